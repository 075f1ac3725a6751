========================================
Record 9: Closure and freeze of the base
========================================

1. Changes
==========

A reading of Record 8 for the hand-off left seven items: a fixed outline,
the reset distribution, the origin of the buffers, routing room for the
ECO, the pin order as a file, the planned size and the assertion of the
core reset. Each change below names its reason.

===============================  ==========================================  ==========================
Change                           Reason                                      Commit
===============================  ==========================================  ==========================
Select and mesh output gates     R17, R19 to R25 (Design Review): the        ``23974c1``
on the synchronized core reset   assertion reached the SRAM selects and the
(RTL)                            mesh outputs only through clear pins,
                                 which sign-off does not time
Fixed die and core, pin order    The outline moved with every cell           ``0783aac``
file
Reset trees for both resets      The core reset's recovery check was the     ``78d5547``, ``0b63f24``
                                 worst setup path (Record 8)
Cell origin report               Item 3 of the reading                       ``f786686``
Hold margin 0.10 ns              2,041 hold buffers on shift paths served    ``598a733``
                                 only the margin
Routing with free tracks         One edge one track over its adjusted        ``8e25391``, ``a9eb8d2``
accepted, antenna repair to the  capacity stopped the route stage; 136
margin                           ratios at 90% before the fix stage
===============================  ==========================================  ==========================

The gates make the synchronized core reset a data input of both chip
selects of every SRAM wrapper and of the 34 mesh outputs, so the selects
rise and the ports fall on paths that sign-off times, settled before the
edge after the reset takes effect (Specification, section 2). The reading
of the change found the mesh outputs settling 8.5 to 9.7 ns after that
edge through the clear pins on the layout of Record 8, where 6.56 ns was
left at 12.658 ns (R20), which the same gates fix. The testbench runs,
coverage and mutants passed on the changed RTL, with the same survivor as
before, and so did the four-state reset simulation and the two-tile ring.
The project's reset timing check now judges only what sign-off cannot
see, the hold at E0 through the clear pins to every SRAM input and mesh
output (+0.536 ns at the fast corner on the routed base).

2. Where the cells come from
============================

The report stage ``make pnr-origins`` puts every routed cell in one class,
from the step lists that the repair steps now write and from the names.
The table gives the base of Record 8 (rebuilt at ``c736f14``) and the
frozen base. Fill, decap, tap cells and macros are left out.

=========================  ===========  ===========  ==========================================
Class                      Record 8     Record 9     Cause
=========================  ===========  ===========  ==========================================
Synthesis                  23,510       24,119       The logic; synthesis of the new RTL gave
                                                     25,610 cells, 1,311 more inverters
Timing-driven placement    9,182        10,364       The tree stage's placement buffers for
                                                     slew and load, with timing met; about 700
                                                     on the configuration data bus
Placement repair           2,061        2,645        Slew and load after scan stitching
Setup                      3,060        1,356        Buffer trees swapped for others; serves
                                                     margin and saves cells overall
Hold                       2,221        40           2,041 on shift paths across clock leaves
Slew, capacitance, wire    1,087        1,576        Limits at the tree stage and on the
length                                               sign-off extraction
Clock tree                 1,345        856
Scan-enable tree           385          493
Reset trees                201          371          Chain before, trees now
Antenna cells              263          782          Diodes to the margin (section 5)
Other                      133          135          Port buffers, tie cells
Total                      43,448       42,737
=========================  ===========  ===========  ==========================================

Three cuts were tried on the base of Record 8 and judged at global route
and after the fix stage. The hold margin of 0.10 ns in place of 0.20 ns
removed 2,087 hold cells with no violation, and was kept. Setup repair
with few cells in the tree stage added 1,206 cells and left -0.042 ns at
global route, and no buffering in the tree stage's placement overflowed
global routing on 26 edges. Both were dropped. A scan chain order that
follows the clock leaves was not tried, since at 0.10 ns only 125 hold
cells were left on shift paths. The timing-driven placement stays the
largest class, and its cause, buffering for limits with timing met, is
open.

3. Reset trees
==============

Both resets now leave their synchronizers through buffer trees built after
the clock trees and kept from every later repair (Specification, section
9.2). The figures below come from the clock tree stage, on placement
estimates at 13.157 ns.

=====  =======  ======  =====  ============  ===========  ===========
Reset  Buffers  Stages  Pins   Latest at ss  Recovery     Removal
                                             ss / ff      ss / ff
=====  =======  ======  =====  ============  ===========  ===========
core   364      19      2,222  6.12 ns       6.88 / 10.4  2.37 / 0.94
ring   5        4       21     2.08 ns       47.9 / 48.9  0.97 / 0.38
=====  =======  ======  =====  ============  ===========  ===========

The bound of 7.5 ns on the latest arrival was seen to stop the stage when
set to 5.5 ns on an earlier tree (latest arrival 6.653 ns). After the fix
stage, the worst recovery slack at 12.658 ns on the flow's sign-off
extraction is +6.264 ns, and the worst setup path is a data path, from
``east_ready`` to the egress buffer, at +1.650 ns.

4. Routing room
===============

The tightest area of global routing reads 105% of what detailed routing
can fill, at (869.4, 303.6) to (897.0, 331.2) um, below the south-east
corner of ``synapse_ram1``. One gcell edge there stays one track over its
adjusted capacity, with free tracks, and detailed routing leaves no
violation. The 95% asked for is not reached. Record 8 read 101% in the
write channel of the centre column; with the new netlist that channel
eased and the corner of the west column became the tightest place. The
wires there run between the logic south of the west column and the
scatter queues in the west channel, and turn the macro's corner in the
gcell row that the macro's bottom edge partly blocks. Placement with its
routability aim on was tried and read 107% at the same corner. The
congestion map of the tree stage's layout, from OpenROAD's own router, is
``doc/images/congestion.png``.

5. Antennas
===========

Record 8 left five ratios at 90% of their limits or more, although the
router's repair aims 30% below them. Three causes were found. The router's
own check credits a driver's diffusion to a gate that only a higher layer
joins to it, so it sees such nets far from their limits. The fix stage
took only the ratios at 90% or more from OpenROAD's check. A diode that
legalization moved into the next row was joined over met2, so the gate's
met1 had no credit for it (``rebuffer21266``, 391 of 400 with its diode).
On long met4 wires to the SRAM inputs the limit already counts diffusion,
and one diode raises it by only 174. The fix stage now takes every ratio
within the margin, places each diode in its gate's row on the side of the
pin, and gives a gate with diffusion counted the diodes that its ratio
needs. The results are given below.

==================================  ==========  ==========
Ratios on OpenROAD's check          At 90%      At 70%
==================================  ==========  ==========
Global route, before the fix stage  142         528
Record 8, after the fix stage       5           not counted
Record 9, after the fix stage       8           26
==================================  ==========  ==========

The eight that remain are three clock leaves and five signal nets, none
over its limit. Their rerouting in the fix stage brought them there, and
the fix stage does not check them again.

6. Sign-off
===========

``make signoff-all SIGNOFF_FLAGS=--record`` ran on a clean checkout of
commit ``fe83f40`` beside the lock. It rebuilt the base from the RTL to
GDS, passed the project's own checks on the routed layout (floorplan 80
and placed 90 checks, scan shift of all eight chains, the four-state reset
simulation of the RTL and the netlist, the reset hold check at +0.521 ns,
the two-tile ring) and the read-back of the views at ss and ff (8 of 8
each), and ended the base's whole sign-off run in::

    PASS  drc          3 of 3 items passed, 2782 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS neuro_tile: 30 passed; not applicable: frozen, levels, faults, record

Its figures are in ``runs/signoff.csv``. The layout is the same as that of
the build in the working tree, byte for byte in its DEF. The worst paths of
each mode and corner at 13.157 ns are given below, from the sign-off
timing. Shift mode times both clocks at 40 ns.

=====  ======  =====  =========  ===============================  ======================================
Mode   Corner  Check  Slack      Start                            End
=====  ======  =====  =========  ===============================  ======================================
func   ss      setup  +1.921 ns  ``east_ready``                   ``u_sweep.u_egress.buffer[28]``
func   ff      setup  +5.015 ns  ``u_sweep.state_ram1``           ``u_sweep.state_capture1[11]``
func   ss      hold   +0.393 ns  ``scan_in[6]``                   ``u_sweep.u_pipe0.write_data[30]``
func   ff      hold   +0.048 ns  ``west_data[30]``                ``u_integrate.u_ingress.buffer[1][8]``
shift  ss      setup  +10.65 ns  ``u_config.response_rdata[26]``  ``u_ring.taken_rdata[26]``
shift  ff      setup  +12.04 ns  ``u_config.response_rdata[26]``  ``u_ring.taken_rdata[26]``
shift  ss      hold   +0.393 ns  ``scan_in[6]``                   ``u_sweep.u_pipe0.write_data[30]``
shift  ff      hold   +0.048 ns  ``west_data[30]``                ``u_integrate.u_ingress.buffer[1][8]``
=====  ======  =====  =========  ===============================  ======================================

The shift-mode setup paths end on the bound of the ring crossing.

At 12.658 ns the ECO stage times the same layout on the flow's sign-off
extraction (maximum RC at ss, minimum at ff) in its first round. In
functional mode the worst setup path is ``east_ready`` to
``u_sweep.u_egress.buffer[28]`` at +1.650 ns (ss) and +4.793 ns (ff), and
the worst hold path runs from ``u_sweep.u_profile_table.g_profile[11].decay[12]``
to ``u_sweep.u_pipe1.current_decay_s2[6]`` at +0.074 ns (ff) and +0.359 ns
(ss). In shift mode setup is +10.629 ns (ss) and +12.041 ns (ff), with the
same hold. The worst recovery slack is +6.264 ns. Nothing fails, so the
round changed nothing.

The figures that moved against Record 8 are given below.

=================================  ======================  ======================
Figure                             Record 8                Record 9
=================================  ======================  ======================
Setup slack, ss, 13.157 ns         +1.333 ns (reset        +1.921 ns (data,
                                   recovery)               ``east_ready``)
Hold slack, ff                     +0.101 ns               +0.048 ns
Setup at 12.658 ns, flow's own     +0.659 ns (reset        +1.650 ns (data),
extraction                         recovery)               recovery +6.264 ns
clk insertion delay, ss            4.73 ns                 4.32 ns, spread 0.14 ns
Cells after synthesis              23,849                  25,610
Cells after placement              31,274                  32,867
Cells routed                       43,448                  42,737
Power, workload                    131.2 mW                129.2 mW
Static IR drop                     0.92%                   0.91% (16.4 mV)
DRC, LVS, router violations        0, pass, 0              0, pass, 0
Antenna ratios at 90% or more      5                       8
Tightest global-route area         101%                    105%
=================================  ======================  ======================

CI (``.ci/run``) on a clean checkout of commit ``fe83f40`` passed its 14
steps in 6 minutes 15 seconds.

7. Not run or open
==================

* The 95% bound on global-route crowding is not met (section 4).
* The eight antenna ratios at 90% or more are not repaired again after
  the fix stage's reroute (section 5).
* The scan chain order by clock leaf was not tried (section 2).
* The hold slack at ff fell from +0.101 ns to +0.048 ns with the lower hold
  margin. It passes, and no margin is asked for.
* The sign-off of the 79 MHz revision from the same checkout is given in
  Record 10.
