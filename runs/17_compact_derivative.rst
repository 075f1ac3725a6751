=============================================================
Record 17: The compact derivative on a 55% outline
=============================================================

1. Settings per configuration, and the base unchanged
=====================================================

The floorplan stage and the project's floorplan check took the outline,
the macro columns, the channel shares, the target utilization, the pin file
and the placement density from the shared flow settings, fixed to the
base's 45% outline. They now come from one settings file per
configuration, ``flow/layouts/NAME.tcl``, which the shared settings source
last and which the make variable ``PNR_LAYOUT`` names (Specification,
section 15.2). The base's file holds its values as they were. Its name and
content join every stage's stamp, and the pin file that it names is the
floorplan's input and the hand-off's pin view. The floorplan check holds
its own table of targets (45% for the base, 55% for the compact and its
compared arrangements), and the utilization check's bad input is each
configuration's core made 46 um narrower.

The base was rebuilt from a clean checkout of ``fa19ae5``, which holds
the settings files, the crossing caps and the compact's rules, with
``make pnr-fix``: its synthesized netlist (``4bf44bd0...``) and routed DEF
(``aac04afe...``) are byte-identical to release 1.4's. The revision's,
the grade's and the derivative's files are compared in the release runs
(section 8).

2. Channel areas
================

``make channel-areas`` runs ``scripts/channel_areas.py`` on a stage's DEF:
it groups the macros into columns, cuts the core into the vertical
channels between the columns and the gaps between stacked macros, and
counts each standard cell's area (taps, fill, decap and diodes left out)
in the channel that holds its centre. On the base's placed DEF
(``build/pnr/4_scan.def``) at its density of 0.25, the channels hold:

=====================================  ==========  ===========  ======  ==============
Base channel                           Area (mm2)  Cells (mm2)  Fill    At 0.25 (mm2)
=====================================  ==========  ===========  ======  ==============
West (ingress)                         0.4039      0.0017       0.4%    0.0068
Lane channel                           0.7785      0.1609       20.7%   0.6437
Update channel (banks to state)        0.6054      0.0750       12.4%   0.3001
East (egress)                          0.3566      0.0188       5.3%    0.0753
Axon map to ``synapse_ram0``           0.1432      0.0171       11.9%   0.0684
Synapse read channel                   0.1444      0.0211       14.6%   0.0843
Bank read channels and write channel   0.1691      0.0287       17%     0.1145
State read channel                     0.2893      0.0641       22.1%   0.2562
Other gaps and edges                   0.7704      0.0099       1.3%    0.0396
All cells                                          0.3972
=====================================  ==========  ===========  ======  ==============

The lane channel alone holds 0.161 mm2 of cells, which at the base's
density needs 0.64 mm2 of rows. On the compact core the rows outside the
macro halos hold about 2.44 mm2 and the cells after the tree about 0.49
mm2, a fifth. The three columns of 683.10 um leave 556.14 um of width for
four vertical channels, 280.14 um beyond their minimums. A lane channel
that held the lanes and queues at 0.25 beside the west column would need
about 350 um over the core's height, which leaves the bank block's own
channel near its 72 um minimum. The placement density was therefore set
to 0.30 for the compact's rows, and the shares were compared at global
route (section 3).

3. Arrangements compared at global route
========================================

Eight arrangements of the same macro grid (Specification, section 15.3)
were laid out to the route stage, each on the base's layer adjustments,
and their global routes, slacks after the tree at 12.658 ns at ss, the
worst half-cycle read from an SRAM at ss on the route stage's extraction,
and channel fill were collected by ``make compare-compact`` on a clean
checkout of ``f047e2c`` (``build/compared/comparison.txt``). Each
arrangement's settings are in ``flow/layouts/compared``; all use the
crossing caps of 10% where the bank block's read and update channels cross
its middle channel. Shares are west, lane, bank block and east; the west
column's shares are its north, axon-to-synapse, synapse read and south
channels.

=====================  ==============  ======  ======  =========  =====  =====  ======  ======  ======  ======
Arrangement            Shares          Lane    Bank    Tightest   Over   Edges  Accum.  Scatt.  Lanes   SRAM
                       (west col.)     (um)    block              100%          loop                    read
                                               (um)
=====================  ==============  ======  ======  =========  =====  =====  ======  ======  ======  ======
a, wide lane channel   10 70 10 10     268     100     124%       1.8%   208    +2.586  +2.704  +4.397  +2.751
                       (0 1 1 2)
b, bank block          10 35 45 10     170     198     109%       1.2%   5      +2.168  +2.674  +2.041  +2.268
                       (0 1 1 2)
c, synapse channels    5 40 45 10      184     198     107%       0.6%   1      +2.901  +2.996  +4.179  +3.044
                       (0 2 2 1)
c at density 0.25      as c            184     198     107%       0.8%   7      +2.356  +2.319  +2.519  +2.174
d, lane wider          2 55 33 10      226     164     110%       0.6%   7      +2.100  +0.734  +3.283  +3.272
                       (0 2 2 1)
e, south channel off   2 55 33 10      226     164     116%       1.2%   5      +2.700  +3.067  +4.373  +3.388
                       (0 1 1 0)
f, edges narrow        1 60 35 4       240     170     107%       0.5%   6      +2.702  +3.260  +3.123  +3.165
                       (0 2 2 1)
g, face strips 20 um   as c            184     198     108%       0.7%   4      +2.796  +2.868  +4.059  +3.624
=====================  ==============  ======  ======  =========  =====  =====  ======  ======  ======  ======

Tightest is the tightest area of global routing against what detailed
routing can fill, Over the share of the die above 100%, Edges the gcell
edges over their adjusted capacity after the route stage's repair. The
slacks are the worst path into the bank sum registers (accumulator loop),
into the scatter queues (where ``word_request`` and ``word_advance`` end)
and into the lanes, and the worst read from an SRAM output in func mode.
The fetch's worst path was +2.580 to +3.624 ns in every arrangement.
Every arrangement routed in detail without a violation.

What the runs showed, and the choice:

* a, the wide lane channel of R40, holds the lanes and queues at 25% fill
  beside the west column, but its bank block channel of 100 um carries the
  accumulate loops' and update pipelines' wires between the bank columns
  and overflows along its whole height (208 edges, 124%).
* b widens the bank block channel to 198 um: the overflow there is gone,
  and the tightest area moves to the lane channel where the channel
  between the axon map and ``synapse_ram0`` opens onto it.
* c moves the west column's spare height from its south channel, which
  held 2% of cells, into the two synapse channels, whose mouths onto the
  lane channel were b's tightest: 107% with one edge over. The tightest
  area is then in the lane channel beside ``synapse_ram0``, in the
  scatter queue storage (flops and ``a22o`` row selects).
* The base's density of 0.25 spreads the cells further, keeps 107% with
  seven edges, lowers every slack, and took the core reset tree to 7.73 ns,
  over its 7.5 ns bound (the comparison ran it at the derivative's 8.5 ns).
* d, e and f give the lane channel more width from the other channels:
  the tightest area moves to the synapse read channel's mouth (d, 110%),
  to the bank block channel (e, 116%) or stays at 107% with six edges (f).
* g halves the face strips beside the macros, since the tightest area of
  c lay just outside the 40 um strip along ``synapse_ram0``: 108%, with
  the tightest area moved to the bank block's crossing with the update
  channel.

Arrangement c is chosen: the fewest overflowing edges, the tightest area
shared with f at 107%, and the best or near-best slack in every class. It
is the compact's settings (``flow/layouts/neuro_tile_compact.tcl``). No
arrangement reached the base's 105%; that target stays open (section 9).

Two larger outlines
-------------------

After the release runs, arrangement c was laid out to the route stage on
two larger outlines, 1.4 times as wide as tall with the same margins, set
for starting utilizations of 54% and 53%
(``flow/layouts/compared/h_outline_54.tcl`` and ``h_outline_53.tcl``, each
with a pin file made by ``scripts/compact_pins.py`` for its outline). They
ask whether an outline a little larger than 55% reaches the base's 105%.
``make compare-compact-h_outline_54`` and ``make
compare-compact-h_outline_53`` ran side by side, each in a clone of
``f8bd2ee`` with no local change (``runs/17_outlines.txt``). A first try
on ``059c59f`` stopped twice: the 54% outline's channel report found no
placement density in its settings file, and the 53% outline's core reset
tree reached 7.502 ns, over the bound of 7.5 ns, so it is compared at the
derivative's 8.5 ns, as c at density 0.25 was. The placeable widths are
those beside ``synapse_ram0``'s east face (the lane channel) and
``accum_ram0``'s east face (the bank block's channel), from each floorplan
report.

=============  =================  =====  =====  =====  =========  =====  =====  ======  ======  ======  ======
Outline        Die (um)           Start  Lane   Bank   Tightest   Over   Edges  Accum.  Scatt.  Lanes   SRAM
                                  util.  (um)   block             100%          loop                    read
                                                (um)
=============  =================  =====  =====  =====  =========  =====  =====  ======  ======  ======  ======
c, 55%         2627.52 x 1876.80  55.06  172.0  186.3  107%       0.6%   1      +2.901  +2.996  +4.179  +3.044
c, 54%         2654.20 x 1895.84  53.98  182.6  198.2  108%       0.5%   1      +2.671  +2.751  +3.618  +3.181
c, 53%         2677.20 x 1912.16  53.08  192.2  208.3  108%       0.7%   6      +2.799  +2.934  +3.513  +3.394
=============  =================  =====  =====  =====  =========  =====  =====  ======  ======  ======  ======

The larger outlines give each channel 10 to 20 um more and do not lower
the tightest area. At 54% it stays where c has it, in the lane channel
at x 814 to 842 um beside ``synapse_ram0``, at 108%; at 53% it moves
into the bank block, at (1697.4, 717.6) to (1725.0, 745.2) um, with six
edges over. Within two points of utilization, the outline's area is not
what holds the compact above 105%, so the 55% outline, which signs off,
is kept and the target stays open with its figures (section 9). What
holds it there was not isolated beyond the tightest areas named here.

4. The compact through the stages
=================================

``make pnr-compact`` runs every stage with ``PNR_LAYOUT=neuro_tile_compact``
in ``build/compact``, repairs at 12.658 ns and times the SRAMs on their
corner views. The figures below come from the record run on a clean
checkout of ``877de53`` (section 7), whose layout stages gave the same
files as the working runs. The base's figures are release 1.4's.

===========================================  ===================  ===================
Figure                                       Base                 Compact
===========================================  ===================  ===================
Starting utilization                         45.02%               55.06%
Global route, tightest area                  105%                 107%
Share of the die above 100%                  0.1%                 0.6%
Gcell edges over capacity after repair       1                    1
Setup on global routes, repair period        +1.759 ns at 13.157  +2.559 ns at 12.658
Clock buffers (``clk``), levels              832, 10 to 15        1,512, 17 to 21
Tree builder's latency and skew (``clk``)    4.18 to 4.56 ns,     5.66 to 5.76 ns,
                                             375 ps               99 ps
Flop spread at ss, tree stage / routed       0.137 / 0.328 ns     0.096 / 0.332 ns
SRAM clock pins to the flops' mean at ss,    -0.060 to +0.088 /   -0.045 to +0.037 /
tree stage / routed                          -0.122 to +0.106 ns  -0.108 to +0.078 ns
Fix stage at 12.658 ns, setup at ss / hold   +1.650 / +0.074 ns   +2.633 / +0.060 ns
at ff
Detailed routing violations, antennas        0, 0                 0, 0
Antenna ratios at 90% of the limit or more   8                    7
Routed cells (origin report)                 42,737               43,243
===========================================  ===================  ===================

The compact's tightest area lies in the lane channel beside
``synapse_ram0``, from (814.2, 1062.6) to (841.8, 1090.2) um, in the
scatter queues' storage.

The tree builder met its skew bound of 0.15 ns on the compact (99 ps by
its own report) where it reported 375 ps on the base, and built a tree of
21 levels with 1,512 buffers to do so. The flops' spread after routing is
the base's (0.332 against 0.328 ns), and every SRAM clock pin lies within
0.108 ns of the flops' mean after routing, inside the 0.14 ns asked. The
deeper tree adds 1.6 ns of latency and 1.6 mW of clock power (section 7).
One trial on the working tree, not committed and not adopted, set the
tree builder's bound to 0.5 ns for the compact, the room that its report
named: it built 1,460 buffers in 9 to 12 levels with 3.79 to 4.14 ns of
latency and 350 ps of its own skew, and the flops spread over 0.181 ns at
ss at the tree stage, over the 0.15 ns asked; its fix stage then stopped
on three gcell edges over capacity. The buffer count thus follows the
compact's narrower channels more than the bound: the leaf clusters of
the base's wide lane channel (611 leaf buffers) split among more and
narrower channels (1,030).

The cells by origin against the base's (``make pnr-origins``):

=========================  ==========  ==========
Class                      Base        Compact
=========================  ==========  ==========
Synthesis                  24,119      23,978
Timing-driven placement    10,364      9,221
Setup repair               1,356       3,821
Placement repair           2,645       2,007
Clock tree                 856         1,522
Slew repair                1,319       647
Antenna diodes             710         769
Scan-enable tree           493         465
Reset tree                 371         438
Other classes              504         375
Total                      42,737      43,243
=========================  ==========  ==========

Setup repair at 12.658 ns, against the base's 13.157 ns, adds 2,465 cells
more; the shorter wires of the compact need 672 fewer slew buffers.

5. Spares
=========

``make pnr-compact`` plans the clusters with ``scripts/spare_plan.py`` on
the compact's routed DEF and a global route of its whole core with the
base's adjustments, with the limits of the revision (300 um, 150 um in the
lane channel and the synapse read channel) and a budget of 2% of the
compact's own 43,252 instances other than taps, fill and decap, 865 cells.
The plan gives 47 clusters (22 strong) of 11 cells, 517 cells. The ECO
stage at 12.658 ns found timing met on the sign-off extraction and changed
nothing, then placed the clusters: 517 cells added, no start cell moved,
no routing or antenna violation. On the final DEF the farthest logic cell
lies 289.8 um of wire from a cluster (p99 276.0 um), and 138.0 um in the
channels. With cluster ``c00`` taken out, the check fails on 928 cells
over their limit (``make spare-check-compact-fails``). The spare list is
``views/compact/spare_cells.tsv``.

6. Views and the pin check
==========================

The views (``views/compact``) are the abstract, the timing views at the
three corners, both modes' constraints and the pin view, with the
netlists and SPEF in the build. ``make check-views-pins`` finds all 107
pins of the pin view on their edge, layer and position in the abstract
(2627.52 x 1876.80 um); with the base's pin file the same check fails on
all 107 (``make check-views-pins-fails``), and CI runs both on the
committed views.

The read-back of the views against flat timing passes 12 of 12 port
groups at ff and 11 of 12 at ss. At ss the hold slack of ``east_ready``
reads 0.901 ns from the views against 0.956 ns flat, 56 ps apart, over
the 20 ps bound; the views are the more pessimistic. On the other
configurations the same group reads within 2 ps. The worst flat path runs
from ``east_ready`` rising through five cells to
``u_sweep.u_egress.east_data[17]``, captured 5.958 ns after the clock
edge on a 21-level tree. The top's worst path is ``east_ready`` falling,
whose hold constraint in the ss view reads 4.547 ns at the top's slews;
the worst falling path in flat timing (to ``east_data[1]``, +0.979 ns)
amounts to 4.468 ns, so the view's falling hold arc is 79 ps more
pessimistic than the flat paths that it stands for. Why the timing model
writes that arc so was not traced.
The miss is listed; ``make signoff-compact`` runs the sign-off all the same
and fails after it.

7. Record run
=============

``make signoff-compact SIGNOFF_FLAGS=--record`` on a clean checkout of
``877de53`` (``build/`` empty, empty environment) rebuilt the compact from
the sources and ran the own checks: equivalence of the spared netlist with
the RTL (EQUIVALENT), the shift simulation of every chain, the reset timing
on its database, the spare check and its bad-input run, the views, the pin
check and its bad-input run, and the read-back (section 6). It ended in::

    SIGNOFF PASS neuro_tile_compact: 30 passed; not applicable: frozen, levels, faults, record
    signoff-compact: FAIL, the views' read-back failed, see build/compact/spares/views/check

The record check wrote 15 figures to ``runs/signoff.csv`` (``6b21fdb``).
Against the 79 MHz revision (release 1.4), which runs the same netlist at
the same period on the base's outline:

===========================================  ===================  ===================
Figure at 12.658 ns                          Revision             Compact
===========================================  ===================  ===================
Die area                                     6.049e6 um2          4.931e6 um2 (-18.5%)
Setup slack at ss                            +1.646 ns            +2.547 ns
Hold slack at ff                             +0.048 ns            +0.049 ns
Power, whole workload run                    131.36 mW            132.97 mW
Clock power, whole run                       11.64 mW             13.23 mW
Power, spike window                          146.19 mW            149.51 mW
Static IR drop, worst rail                   0.93% (16.7 mV)      1.20% (21.5 mV)
Wire length                                  3.504 m              3.632 m
Cell area                                    491,249 um2          493,122 um2
Placed cells                                 43,408               43,760
Clock latency at ss                          4.43 ns              6.01 ns
===========================================  ===================  ===================

The compact draws 1.62 mW more over the whole run, 1.59 mW of it in the
clock tree, and 3.32 mW more over the workload's spike window. The window
is the revision's (``signoff/neuro_tile_compact_window.toml``), since the
compact runs the same netlist at the same period; its power was taken by
``make power-compact-window`` on a working build whose DEF is
byte-identical to the record run's (``8c6ff424...``). Neither figure has a goal. The worst SRAM
paths on the spared database and its sign-off extraction (``make
sram-paths``) are +3.089 ns of setup from an SRAM output at ss and +0.172
ns of hold into an SRAM input at ff. The feed points are the compact's own (Specification, section
15.5), five a strap, against the base's six.

8. Release runs
===============

Release 1.5 is ``ef1a43a``. Each part of ``make signoff-all`` ran with
``SIGNOFF_FLAGS=--release`` on a clean clone of that commit, with
``build/`` an empty folder of its own and an empty environment (``PATH``,
``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE``, a new ``HOME``, ``TMPDIR``),
two at a time: ``make signoff``, ``make signoff-lp`` and ``make
signoff-compact`` one after another, beside ``make signoff-eco`` and then
``make signoff-eco95``. Each run rebuilt its configuration from the
sources. The machine had been replaced since the record run, so nothing
from an earlier build was at hand.

========================  =======  ==================================================================================
Make target               Minutes  Verdict of the sign-off run
========================  =======  ==================================================================================
``make signoff``          57       SIGNOFF PASS neuro_tile: 31 passed; not applicable: frozen, levels, faults
``make signoff-eco``      65       SIGNOFF PASS neuro_tile_eco79: 32 passed; not applicable: levels, faults
``make signoff-lp``       54       SIGNOFF PASS neuro_tile_lp: 31 passed; not applicable: frozen, levels, faults
``make signoff-eco95``    55       SIGNOFF PASS neuro_tile_eco95: 32 passed; not applicable: levels, faults
``make signoff-compact``  44       SIGNOFF PASS neuro_tile_compact: 31 passed; not applicable: frozen, levels, faults
========================  =======  ==================================================================================

Every make target but two ended with exit 0. ``make signoff-eco95``
ended in ``signoff-eco95: FAIL, the congestion comparison failed`` after
its PASS, as in release 1.4 (its listed miss), and ``make
signoff-compact`` in ``signoff-compact: FAIL, the views' read-back
failed`` after its PASS, on the same hold slack of ``east_ready`` at ss
as in the record run (0.956 ns flat, 0.901 ns from the views; section 6).
The record check of each run passed (17 items for the base, the
derivative and the compact, 18 for the revision and the grade): the
first four configurations' figures equal release 1.4's rows in
``runs/signoff.csv``, and the compact's equal its record run on
``877de53``. The compact's record run had counted the record check as
not applicable (30 passed); under ``--release`` it runs, hence 31.

The compact's release run ended::

    PASS  slack        48 of 48 items passed, 213 s
    PASS  ir           2 of 2 items passed, 602 s
    PASS  routing      5 of 5 items passed, 662 s
    PASS  lvs          11 of 11 items passed, 1158 s
    PASS  drc          3 of 3 items passed, 2002 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... die_area_um2=4.9313e+06 ... cell_area_um2=4.9312e+05 wire_length_um=3.6318e+06 power_mw=132.97 period_ns=12.658 setup_slack_ns=2.5469 hold_slack_ns=0.049346 ...
    SIGNOFF PASS neuro_tile_compact: 31 passed; not applicable: frozen, levels, faults

The files of release 1.4's release runs were not on this machine, so the
rebuilt files were compared with the sha256 sums that Records 15 and 16
give for them (all 64 digits for the base's netlist and DEF, the first 16
for the others) and, for the compact, with the record run's DEF on
``877de53``, of which section 7 gives the first eight digits. The
compact's rebuilt DEF has the sha256
``8c6ff424f59fabd3c05b0210e9f7484011df319054f3e3850d957b3dd15fee46``.

=========================  ========================  ======================================
File                       sha256 (first 16 digits)  Against
=========================  ========================  ======================================
Base, synthesized netlist  ``4bf44bd0694fe587``      release 1.4: identical
Base, routed DEF           ``aac04afebe7fa604``      release 1.4: identical
Revision, routed DEF       ``2a1191a8375b5b80``      release 1.4: identical
Grade, routed DEF          ``d3bdafc1be067092``      release 1.4: identical
Derivative, netlist        ``8860d92a940352a4``      release 1.4: identical
Derivative, routed DEF     ``0000938eb918536c``      release 1.4: identical
Compact, routed DEF        ``8c6ff424f59fabd3``      record run on ``877de53``: identical
=========================  ========================  ======================================

The base's, the revision's and the grade's checkouts each rebuilt the
base, and all three gave the same netlist and DEF; the compact's checkout
gave the same netlist. CI passed its 26 steps on a clean checkout of
``ef1a43a`` in 27 minutes, beside the first two release runs.

9. What failed or went unchecked
================================

* Global routing of the compact is tightest at 107% on the base's layer
  adjustments, against the base's 105%, in the lane channel beside
  ``synapse_ram0`` among the scatter queues' storage, with one gcell edge
  over its adjusted capacity after the route stage's repair. None of the
  eight arrangements of section 3 reached 105%, nor did arrangement c on
  outlines set for 54% and 53% (108% on both). The compact's detailed
  routing is clean and its sign-off's routing check passes; the target is
  open.
* The compact's views read the ss hold slack of ``east_ready`` 56 ps
  more pessimistic than flat timing, over the read-back's 20 ps bound
  (section 6). The cause lies in the falling hold arc that the timing
  model writes and was not traced further. ``make signoff-compact`` fails
  on it after its PASS.
* The compact's clock tree is 1,512 buffers deep in 17 to 21 levels and
  costs 1.59 mW more clock power over the whole run than the revision's;
  the one trial with a looser bound stopped on congestion (section 4). No
  other tree was tried.
* The SRAMs are timed on slow and fast views estimated from the kit's
  typical view (Specification, section 9.4), as in every configuration,
  and the compact's IR drop assumes 8 mW per SRAM; both are estimates.
* The repeated-code check on all that changed since release 1.4 lists
  the base's and the compact's settings files, which share their shape by
  design, and eight lines that read the layout in each of the three
  picture scripts. The picture scripts were not merged, since the release
  commit was already in its runs.
* The floorplan check's table of starting utilizations holds 55% for
  every compared arrangement. The outlines at 54% and 53% were not run
  through it; their floorplan stage checked each against its own target.
* The metal-only trial was not run again; its verdict of release 1.4
  stands with its commit ``1e5105f``.
