=========================================
Neurosynaptic Core Tile Integration Notes
=========================================

1. The tile as a block
======================

The neurosynaptic core tile (``neuro_tile``) is a hard block of sky130hd
cells and nine SRAM macros. Its die is 2910.88 um by 2078.08 um, and its
core runs from (11.04, 10.88) um to (2899.84, 2067.20) um. The outline is
fixed in the flow settings and does not move when a cell changes
(Specification, section 8.1). The tile routes on met1 to met5, with met5 as its top layer. Its signal pins lie on
the west, east and north edges, and its supply pins are met5 straps across
the core. Its ports, packets and registers are given in the Neurosynaptic
Core Tile Interface.

2. Pins
=======

The pin order is the file ``flow/pin_order.txt``, which holds one signal
pin a line with its edge, layer, order along the edge and position. The
floorplan places every pin exactly where the file puts it, so the file is
the source of the pin placement and is handed to chip integration as it
stands. Its column header and first line are shown below.

::

   # pin                edge   layer   order  position (um)
     west_data[0]       west   met3        1         949.62

A signal pin is a rectangle 0.3 um wide and 1.0 um deep at the die edge,
centred on a routing track. The order counts from 1 along each edge, from
south to north on the west and east edges and from west to east on the
north edge. The position is the pin centre along the edge, measured from
the die origin (y on the west and east edges, x on the north edge). Within
a group the pins stand 8 tracks apart and follow the dictionary order of
their names. The floorplan stops where a position is off the tracks of its
layer or where the order does not follow the positions.

2.1 West and east edges
-----------------------

The mesh ports sit on met3 at a pitch of 5.44 um, as given below.

=====  =====  ===============================================  ==============
Edge   Layer  Pins, south to north                             y (um)
=====  =====  ===============================================  ==============
West   met3   ``west_data[0]`` to ``west_data[31]``,           949.62 to
              ``west_ready``, ``west_valid``                   1129.14
East   met3   ``east_data[0]`` to ``east_data[31]``,           949.62 to
              ``east_ready``, ``east_valid``                   1129.14
=====  =====  ===============================================  ==============

The west group mirrors the east group in order and height. Each ``west_``
pin lies on the same met3 track as the ``east_`` pin of the same name, so
where tiles and routers abut in a row, ``east_data[k]``, ``east_valid`` and
``east_ready`` of one block meet ``west_data[k]``, ``west_valid`` and
``west_ready`` of the next without a jog. All 34 pairs of the present
floorplan are at equal heights, and the floorplan check confirms this on
every run.

2.2 North edge
--------------

The clocks, resets, ring ports and scan ports sit on met2 at a pitch of
3.68 um, in ten groups. The groups are given below from west to east.

=====  ====================================================  ==================
Group  Pins, west to east                                    x (um)
=====  ====================================================  ==================
1      ``scan_in[0]``, ``scan_out[0]``                       204.93 to 208.61
2      ``scan_in[1]``, ``scan_out[1]``                       621.23 to 624.91
3      ``ring_in_data[0]`` to ``ring_in_data[7]``,           829.61 to 859.05
       ``ring_in_valid``
4      ``scan_in[2]``, ``scan_out[2]``                       1037.53 to 1041.21
5      ``clk``, ``ring_clk``, ``ring_rst_n``, ``rst_n``,     1327.79 to 1349.87
       ``scan_en``, ``scan_in[7]``, ``scan_out[7]``
6      ``scan_in[3]``, ``scan_out[3]``                       1570.21 to 1573.89
7      ``scan_in[4]``, ``scan_out[4]``                       1869.67 to 1873.35
8      ``ring_out_data[0]`` to ``ring_out_data[7]``,         2051.83 to 2081.27
       ``ring_out_valid``
9      ``scan_in[5]``, ``scan_out[5]``                       2285.97 to 2289.65
10     ``scan_in[6]``, ``scan_out[6]``                       2702.27 to 2705.95
=====  ====================================================  ==================

The scan pairs of chains 0 to 6 run from west to east in chain order, so
that each chain takes the flops of one slice of the core (Specification,
section 10). The ring input group lies in the west half of the edge and the
ring output group in the east half. The clocks and resets enter near the
middle.

3. Supplies
===========

The tile has one supply, ``VPWR``, and one ground, ``VGND``. The SRAMs'
``vccd1`` and ``vssd1`` connect to them inside the tile. The grid layers are
given below.

=====  ==============  ==========  ===============  ===============================
Layer  Direction       Width (um)  Pitch (um)       Use
=====  ==============  ==========  ===============  ===============================
met1   west to east    0.48        2.72 (rows)      Rails of the standard cells
met4   south to north  1.60        27.60 per net    Straps, stopped at the macro
                                                    halos
met5   west to east    1.60        27.20 per net    Straps and supply pins, run over
                                                    the macros onto their met4 rings
=====  ==============  ==========  ===============  ===============================

The met5 straps of ``VPWR`` and ``VGND`` alternate 13.6 um apart and run the
whole core width, from x = 11.04 um to x = 2899.84 um. There are 75 straps
of ``VPWR``, centred at y = 38.08 + 27.2 n um (n = 0 to 74), and 76 of
``VGND``, centred at y = 24.48 + 27.2 n um (n = 0 to 75).

The chip grid is expected to join the tile on these met5 straps. The
tile's IR-drop check feeds each rail at 12 points, given below, and the
chip grid must reach the tile at those points or closer together.

=====  ===================================  ===============================
Rail   Strap                                x of the feed points (um)
=====  ===================================  ===============================
VPWR   y = 2050.88 (north) and 38.08        200, 700, 1200, 1700, 2200, 2700
       (south)
VGND   y = 2037.28 (north) and 24.48        200, 700, 1200, 1700, 2200, 2700
       (south)
=====  ===================================  ===============================

With the workload's activity (129.2 mW at 76 MHz) the base's own static
drop from those points is 0.91% on ``VPWR`` (16.4 mV) and 0.89% on
``VGND``, worst over ``synapse_ram0`` (sign-off of Record 9, read again in
the release runs of Record 12). The 79 MHz revision draws 131.4 mW and
drops 0.93% (16.7 mV) on ``VPWR`` (sign-off of Record 10). The limit of 3%
is split between the chip grid (1%, up to the feed points) and the tile
grid (2%) as given in the Specification, section 11. The SRAM currents rest
on the typical Liberty view and are estimates.

4. Clocks
=========

The tile takes two clocks at the periods of the Specification, section 2.
They are asynchronous, and the tile needs no phase relation between them.
``ring_clk`` may be stopped while no ring packet is under way and no command
is outstanding. The core runs on. A ring reset, however, takes effect only
on a running ``ring_clk`` (section 5). Each clock has a separate tree inside
the tile, as given below.

============  ==============================================  ==================
Clock         Sinks                                           Tree
============  ==============================================  ==================
``clk``       Core flops, clock gates, 18 SRAM clock pins     One tree, SRAM
                                                              clock pins
                                                              balanced with the
                                                              flops
``ring_clk``  Ring stage flops                                One tree
============  ==============================================  ==================

Each tree starts at a ``sky130_fd_sc_hd__clkbuf_16`` root buffer, which is
placed two rows below the north edge of the core under its clock pin, and
is built from the clkbuf_4, clkbuf_8 and clkbuf_16 cells with a skew bound
of 0.15 ns. The clock gates are not cloned. Clock nets route on met3 to
met5. The insertion delays of the frozen base are given below, from the
clock tree stage's report of its estimates (Record 9). They are the same in
the 79 MHz revision, whose ECO keeps the trees. The Liberty views give the
clock tree path of each arc (section 8).

============  ======  ====================  ===============  ======
Clock         Corner  Mean insertion (ns)   Range (ns)       Spread
============  ======  ====================  ===============  ======
``clk``       ss      4.32                  4.25 to 4.39     0.14
``clk``       ff      1.72                  1.63 to 1.79     0.16
``ring_clk``  ss      1.45                  1.45 to 1.46     0.01
``ring_clk``  ff      0.58                  0.58 to 0.59     0.01
============  ======  ====================  ===============  ======

The clock gates take ``scan_en`` as their test enable, so a high
``scan_en`` opens all of them.

The low-power derivative clocks each SRAM port through a gate of its own,
whose test enable is tied low, so ``scan_en`` does not open those 18
gates. Its tree is built without the SRAM gates, which are then joined to
it where their SRAM pins come nearest the flops' mean, and its insertion
delays are shorter, as given below from its tree stage (Record 15,
section 4.1). A chip that uses the derivative must balance its top-level
clock to these figures, or take them from the derivative's Liberty views.

============  ======  ====================  ===============  ======
Clock         Corner  Mean insertion (ns)   Range (ns)       Spread
============  ======  ====================  ===============  ======
``clk``       ss      3.65                  3.60 to 3.86     0.26
``clk``       ff      1.45                  1.40 to 1.55     0.15
``ring_clk``  ss      1.51                  1.50 to 1.51     0.01
``ring_clk``  ff      0.60                  0.59 to 0.60     0.01
============  ======  ====================  ===============  ======

5. Resets
=========

Each clock domain has a reset pin, as given below.

==============  ============  ======================  =========================
Reset           Domain        Assertion               Release
==============  ============  ======================  =========================
``rst_n``       ``clk``       Second rising edge of   Second rising edge of
                              ``clk`` after           ``clk`` after ``rst_n``
                              ``rst_n`` falls         rises
``ring_rst_n``  ``ring_clk``  Second rising edge of   Second rising edge of
                              ``ring_clk`` after      ``ring_clk`` after
                              ``ring_rst_n`` falls    ``ring_rst_n`` rises
==============  ============  ======================  =========================

Both resets pass through two-flop synchronizers inside the tile, which sample
them on rising edges of their clock in both directions, so the chip can drive
them from its reset logic without synchronizing them. From the edge at which a
reset takes effect, the synchronized core reset holds every SRAM select off
and the mesh outputs low along timed data paths, and the synchronized ring
reset clears the registers behind ``ring_out_valid`` and ``ring_out_data``
on paths launched at that edge. Every output therefore changes only just
after a rising edge of its clock, in a reset as at any other time, and no
SRAM latches an access and no mesh transfer takes place while the registers
clear. Each clock must run while its reset pin is low, for at least three
rising edges, and the outputs of its domain clear at the second of them.

At power-up, and after a scan test, the ring reset must take effect before
the core reset is released: ``ring_clk`` must run with ``ring_rst_n`` low for
at least three rising edges before ``rst_n`` rises. Until the ring reset
takes effect the ring stage's request and command word to the core are
undefined, and a running core could execute a command that no master sent.

Each domain can be reset alone while the other runs on, and the ports in
each case are given in the Interface, section 6. After a core reset the west
port stays closed until the ring master sets CONTROL.run.

6. Port timing
==============

Each budget below is the part of the period that the chip may use outside
the tile. The budgets count from the mean arrival of the clock at the tile's
registers, so the insertion delay of the tile's tree is charged to neither
side, and the chip tree must deliver ``clk`` and ``ring_clk`` to the tile's
pins early by that delay. The budgets in the three timing cases are given
below.

===================================  ============  =================  ========  ========  ========  ========
Ports                                Clock         Rule               76 MHz    79 MHz    95 MHz    Shift
===================================  ============  =================  ========  ========  ========  ========
``west_*``, ``east_*``               ``clk``       45% of the period  5.921 ns  5.696 ns  4.737 ns  18.0 ns
``ring_in_*``, ``ring_out_*``        ``ring_clk``  20 ns              20.0 ns   20.0 ns   20.0 ns   20.0 ns
``scan_in[0:6]``, ``scan_out[0:6]``  ``clk``       45% of the period  5.921 ns  5.696 ns  4.737 ns  18.0 ns
``scan_in[7]``, ``scan_out[7]``      ``ring_clk``  45% of the period  22.5 ns   22.5 ns   22.5 ns   18.0 ns
===================================  ============  =================  ========  ========  ========  ========

Inside the tile, the paths from the west pins to the input buffer and from
the flops of ``west_ready``, ``east_valid`` and ``east_data`` to their pins
therefore have 13.157 - 5.921 - 0.4 = 6.8 ns at 76 MHz (6.56 ns at 79 MHz,
5.39 ns at 95 MHz), less the delay or setup of the flop. The ring ports keep
50 - 20 - 0.4 = 29.6 ns inside the tile.

``east_ready`` is the only input that is used combinationally. It drives the
load enable of the 33 flops of the east register and the pops of the egress
queue and the pending-vector buffer in the cycle of the transfer, so that the
router can drop it in the cycle of a presentation. Its path inside the tile
has the same budget of 6.8 ns at 76 MHz (6.56 ns at 79 MHz, 5.39 ns at
95 MHz) for the buffer tree and the enable logic.

All outputs come from flops, and the mesh outputs pass an AND gate with the
synchronized core reset on the way (section 5). The
constraints drive the inputs from a ``sky130_fd_sc_hd__buf_4``, load the mesh
outputs with 20 fF and the ring and scan outputs with 10 fF, and hold all nets
to a transition of 0.5 ns. ``rst_n``, ``ring_rst_n`` and ``scan_en`` belong to
no clock. In functional mode their arrival is bounded to 12.658 ns, and they
have no hold check.

The worst port slacks of the flat tile inside these budgets are given
below for each revision, from its routed layout and SPEF in the read-back
of its views (section 8; mesh ports Record 9, ring ports Record 11). The
two revisions share one layout, so only the mesh setup slacks differ, by
the budgets' share of the shorter period; the ring ports keep their 20 ns
budgets on the 50 ns ``ring_clk`` in both.

===============  =======  ==============  ==============  ==============  ==============
Ports            Check    76 MHz, ss      76 MHz, ff      79 MHz, ss      79 MHz, ff
===============  =======  ==============  ==============  ==============  ==============
west inputs      setup    +3.200 ns       +5.763 ns       +2.925 ns       +5.489 ns
west inputs      hold     +0.586 ns       +0.115 ns       +0.586 ns       +0.115 ns
east inputs      setup    +1.921 ns       +5.370 ns       +1.647 ns       +5.096 ns
east inputs      hold     +0.773 ns       +0.194 ns       +0.773 ns       +0.194 ns
west outputs     setup    +2.369 ns       +5.310 ns       +2.095 ns       +5.035 ns
west outputs     hold     +1.546 ns       +0.479 ns       +1.546 ns       +0.479 ns
east outputs     setup    +3.147 ns       +5.598 ns       +2.872 ns       +5.324 ns
east outputs     hold     +1.143 ns       +0.356 ns       +1.143 ns       +0.356 ns
ring inputs      setup    +22.393 ns      +27.195 ns      +22.393 ns      +27.195 ns
ring inputs      hold     +1.206 ns       +0.355 ns       +1.206 ns       +0.355 ns
ring outputs     setup    +27.643 ns      +28.978 ns      +27.643 ns      +28.978 ns
ring outputs     hold     +1.196 ns       +0.360 ns       +1.196 ns       +0.360 ns
===============  =======  ==============  ==============  ==============  ==============

The 95 MHz grade has a layout of its own, 13 resized and 2 moved cells away
from the base's. Its port slacks in the same read-back of its views
(Record 14) are given below.

===============  =======  ==============  ==============
Ports            Check    95 MHz, ss      95 MHz, ff
===============  =======  ==============  ==============
west inputs      setup    +1.754 ns       +4.316 ns
west inputs      hold     +0.580 ns       +0.114 ns
east inputs      setup    +0.478 ns       +3.924 ns
east inputs      hold     +0.772 ns       +0.193 ns
west outputs     setup    +0.924 ns       +3.863 ns
west outputs     hold     +1.545 ns       +0.479 ns
east outputs     setup    +1.711 ns       +4.153 ns
east outputs     hold     +1.141 ns       +0.356 ns
ring inputs      setup    +22.414 ns      +27.197 ns
ring inputs      hold     +1.193 ns       +0.354 ns
ring outputs     setup    +27.644 ns      +28.978 ns
ring outputs     hold     +1.196 ns       +0.360 ns
===============  =======  ==============  ==============

7. Scan
=======

The tile has eight scan chains of mux-D scan flops, stitched in the layout.
Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The chains of the frozen
base are given below, from the scan stage's report of the release run of
Record 12. The 79 MHz revision and the 95 MHz grade keep every flop and
the chain order.

=======  ============  =================================
Chain    Clock         Flops
=======  ============  =================================
0 to 6   ``clk``       1,103 or 1,104 each, 7,722 in all
7        ``ring_clk``  105
=======  ============  =================================

In shift mode ``scan_en`` is 1, both clock pins carry the shift clock of the
Specification, section 2, and ``rst_n`` and ``ring_rst_n`` are held at 1.
The reset synchronizers are not in the chains (Specification, section 10),
so the resets must stay inactive for the shift to hold. ``scan_en`` also
opens the clock gates, so gated flops shift as well. In functional mode
``scan_en`` is treated as static. It must change only while both clocks are
stopped between shift and capture.

The SRAM selects follow the shifted registers, so a scan test writes
arbitrary words into every SRAM. Their contents are undefined after a scan
test and must be loaded again over the ring.

The RTL leaves ``scan_in`` unconnected and ties ``scan_out`` to 0, so only
the layout netlist carries the chains. A chip simulation on the RTL sees
``scan_out`` low.

8. Hand-off views
=================

The views for the chip come from the routed database of each revision and
are rebuilt from the sources by the Makefile. ``make views`` builds those
of the base into ``build/pnr/views``, ``make signoff-eco`` builds those of
the 79 MHz revision into ``build/eco/views``, and ``make signoff-eco95``
those of the 95 MHz grade into ``build/eco95/views``; ``make signoff-lp``
builds those of the low-power derivative into ``build/lp/pnr/views``. Each
view is given below. The text views are committed under ``views/base``,
``views/eco79``, ``views/eco95`` and ``views/lp``, with each ECO's change
lists and summary, and sign-off holds them equal to the views that the
build writes again.

=========  ====================================================  ==========  ==========
View       Content                                               File        Committed
=========  ====================================================  ==========  ==========
GDS        Routed layout merged with the cell and SRAM layouts   ``.gds``    no
LEF        Abstract with outline, pins, supply straps and        ``.lef``    yes
           obstructions
Liberty    Timing model at ss (1.60 V, 100 C), tt (1.80 V,       ``.lib``    yes
           25 C) and ff (1.95 V, -40 C)
Netlist    Routed Verilog with the scan chains, without and      ``.v``      no
           with supply pins
SPEF       Parasitics at the maximum, nominal and minimum RC     ``.spef``   no
SDC        Constraints of the functional and the shift mode,     ``.sdc``    yes
           written out after reading
Pin order  Edge, layer, order and position of every signal pin   ``.txt``    yes
           (section 2)
=========  ====================================================  ==========  ==========

The SRAM macros are timed in the ss and ff views on estimated Liberty views,
since the kit gives them a typical view only. The estimates scale the
typical tables by the ratios of the kit's standard cells between corners,
2.283 for delays at ss and 0.558 at ff, with a 10% derate on the macros on
top (Specification, section 9.4). The ss view of each revision therefore
gives ``clk`` a minimum pulse width of 2.86 ns, set by the SRAMs' slow view,
and the paths from the SRAM outputs are timed with an access time of up to
1.21 ns. These views should be written again from characterized SRAM views
when such views exist.

Each timing view is written in a session with only its own corner loaded,
because with several corners loaded a fast view takes the slow
clock-to-output delays and hides hold misses at the chip level. The timing
views are written from the constraints without their ``set_driving_cell``
line, which the model would otherwise count into every arc. The ss view
pairs with the maximum RC, tt with the nominal and ff with the minimum.

``make check-views`` reads the views back as the chip would. A top that
only instances the tile is timed from the Liberty and LEF with the mesh
and ring budgets of section 6, and its port slacks are compared group by
group (mesh and ring inputs and outputs, setup and hold) with the flat
timing of the routed tile at ss and ff. They must agree within 20 ps.
``make check-views-fails`` writes a fast view on the slow RC, which the
comparison must fail. The top takes the clock arrival at each clock's
budget register from the flat run, since the Liberty gives only the clock
tree path of each arc. Scan ports are not compared, and the Liberty views
model the functional mode only.

9. Revisions
============

The tile is delivered in two revisions, one speed grade, one low-power
derivative and one compact derivative, as given below.

========  ==================  ===================================  ==========================
Revision  Core clock          Made by                              For
========  ==================  ===================================  ==========================
Base      76 MHz (13.157 ns)  The whole flow                       First tapeout
ECO       79 MHz (12.658 ns)  Timing ECO on the routed base, with  Next stepping, once the
                              61 spare clusters                    mesh router is approved at
                                                                   79 MHz
Grade     95 MHz (10.526 ns)  Timing ECO on the routed base, 13    A mesh at 95 MHz
                              resizes and 2 moves
Low       79 MHz (12.658 ns)  The whole flow with the SRAM port    The stepping after the
power                         clocks gated, a new layout on the    first tapeout, at 76 or
                              same outline, pins and floorplan     79 MHz
Compact   79 MHz (12.658 ns)  The whole flow on the base's         A cost-down die, 18.5%
                              netlist, a smaller outline and its   smaller a tile
                              own pins, with 47 spare clusters
========  ==================  ===================================  ==========================

The ECO resizes, adds and moves standard cells only, so all three share
the outline, the pins, the supply straps, the macro placement and the clock
tree. Each has a GDS, netlist, SPEF and Liberty views of its own. The ECO
revision is constrained with ``CLK_PERIOD`` at 12.658 ns and the 79 MHz
budgets of section 6, the grade at 10.526 ns and the 95 MHz budgets. The
rules of the ECO are given in the Specification, section 12.

The low-power derivative has the base's outline, pins, supply straps and
macro placement, but its own netlist, placement and clock tree, and is
constrained as the ECO revision, at 12.658 ns with the 79 MHz budgets. Its
ports behave as the base's. It draws 128.55 mW over the workload's spike
window against the revision's 146.19 mW (Specification, section 13;
Record 15).

10. Metal fixes on the 79 MHz revision
======================================

The 79 MHz revision holds 61 clusters of spare cells, 671 cells in all,
for a change of function made in metal alone (Specification, section 14).
The base, the grade and the low-power derivative hold none. The spare list
``views/eco79/spare_cells.tsv`` gives each spare's cluster, instance, cell,
lower-left corner, orientation, tie cell and tie net, and is written by
the ECO stage. Every spare input is tied to its cluster's ``LO`` net and
every spare output is open. The tie cell's ``HI`` output is free.

A fix takes, for each new gate, a spare of the needed kind from the list,
usually the nearest to the pins that the gate joins. It disconnects the
spare's inputs from the tie net, joins them and the output to the nets of
the fix, and moves the sink pins that the fix takes over. The nets whose
pins change, the tie net included, are then routed again, and the other
wires stay. An antenna ratio is cured by a metal bridge or by one of the
cluster's two spare diodes, never by a new cell. Every cell then stays in
its place, fill included, and a stepping remakes only the layers that the
new wires and contacts touch. Routed on met1 to met3, a fix changes the
li1, mcon, met1, via, met2, via2 and met3 masks, since every new contact to
a cell pin is an mcon with its li1 enclosure. The views of the fixed
revision must then be written again, and its netlist proved against the
changed RTL.

A trial of the method, ``make eco-metal-trial``, made the lanes skip
entries of weight zero with 9 spares from 5 clusters (Record 16). It is
not delivered.

11. Compact derivative
======================

The compact derivative (``neuro_tile_compact``) is the base's netlist laid
out on a smaller outline, closed at 12.658 ns with the 79 MHz budgets of
section 6 (Specification, section 15). Its ports and their behaviour are
the base's; its outline, pin positions, supply feed points, clock tree and
views are its own, under ``views/compact``. It is not a drop-in for the
base's footprint.

11.1 Outline
------------

The die is 2627.52 um wide and 1876.80 um tall (4.931 mm2, 1.4 to 1), and
its core runs from (11.04, 10.88) um to (2616.48, 1865.92) um. Each compact
tile takes 1.118 mm2 less die than a base tile, 8.94 mm2 for the eight. The tile routes on met1 to
met5, with met5 as its top layer.

11.2 Pins
---------

The pin order is ``flow/pin_order_compact.txt``, handed over as
``views/compact/neuro_tile_pins.txt``. Every pin keeps the base's edge,
layer and order, and the pins of a group keep their spacing. The positions
are these.

====================  ======  =====  =============================  ============================
Group                 Edge    Layer  Base (um)                      Compact (um)
====================  ======  =====  =============================  ============================
West and east mesh    west,   met3   949.62 to 1129.14              848.98 to 1028.50
(34 each)             east
``scan_in[0]``,       north   met2   204.93, 208.61                 185.15, 188.83
``scan_out[0]``
``scan_in[1]``,       north   met2   621.23, 624.91                 560.97, 564.65
``scan_out[1]``
Ring input (9)        north   met2   829.61 to 859.05               748.65 to 778.09
``scan_in[2]``,       north   met2   1037.53, 1041.21               936.33, 940.01
``scan_out[2]``
Clocks, resets,       north   met2   1327.79 to 1349.87             1198.53 to 1220.61
``scan_en``, chain 7
``scan_in[3]``,       north   met2   1570.21, 1573.89               1417.49, 1421.17
``scan_out[3]``
``scan_in[4]``,       north   met2   1869.67, 1873.35               1687.51, 1691.19
``scan_out[4]``
Ring output (9)       north   met2   2051.83 to 2081.27             1852.19 to 1881.63
``scan_in[5]``,       north   met2   2285.97, 2289.65               2063.33, 2067.01
``scan_out[5]``
``scan_in[6]``,       north   met2   2702.27, 2705.95               2439.15, 2442.83
``scan_out[6]``
====================  ======  =====  =============================  ============================

The west and east groups are centred on the compact's edges and each west
pin faces its east pin at one height, so compact tiles and their mesh
routers abut in a row without a jog, as base tiles do; a compact tile and a
base tile do not. The ring input stays over the west half and the ring
output over the east half. The pin view is checked pin by pin against the
abstract (``make check-views-pins``), and the base's pin file fails that
check against the compact's abstract.

11.3 Supply feed points
-----------------------

The base's feed points lie off the compact's die. The chip grid joins the
compact tile on its outermost met5 straps of each net, at five points per
strap, 500 um apart and centred on the die, at x = 313.76, 813.76,
1313.76, 1813.76 and 2313.76 um: VPWR on the straps at y = 1860.48 and
38.08 um, VGND on those at y = 1846.88 and 24.48 um. Static IR drop is
signed off from these points with 8 mW added to each SRAM.

11.4 Spares
-----------

The compact holds 47 spare clusters, 517 cells, listed in
``views/compact/spare_cells.tsv`` with the columns of section 10, and
takes a metal fix as the 79 MHz revision does.

