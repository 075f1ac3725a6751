=======================================
Record 5: Clock tree, routing and GDS
=======================================

1. Run
======

The layout flow was extended from placement through the clock trees,
post-tree repair, global and detailed routing, antenna repair and the GDS
merge, and run on the netlist of commit ``7e77b0f`` with the flow of commit
``63a6f82``. Eight groups of the sign-off command (slack, electrical, clocks,
placement, routing, antenna, grid, macros) were run on the first routed
layouts while the flow was built. The whole sign-off run on the final layout
is Record 6.

2. Findings and fixes
=====================

Global routing first overflowed by 3,782 tracks after the tree. The channel
between ``accum_ram1`` and ``accum_ram2`` holds the write ports of both banks,
and the placer had filled it with both banks' update logic (2,296 cells), so
337 nets entered it through its 80 um west mouth. The overflow by each
change is given below.

===================================================  ==================
Change                                               Overflow (tracks)
===================================================  ==================
None (0.45 and 0.35 held back on met1 and met2)      3,782
Write channel widened alone                          3,250
Cell density cap of 10% in the write channel alone   1,933
0.20 held back on met1 and met2 alone                816
All three                                            41
Cap of 5%, 30% caps in 30 um strips beside the       0
macro faces, 0.15 on met2
===================================================  ==================

The netlist of commit ``7e77b0f`` then left one gcell edge over at the centre
column's west face. Wider and lower caps beside the faces (40 um at 20%)
moved it inside the column, and holding back 0.15 and 0.10 on met1 and met2
cleared it. Global routing ends with no overflow and the tightest area at
106% of what detailed routing can fill.

The first sign-off of a routed layout failed the electrical check on one pin
(0.542 ns against the 0.5 ns limit of the SDC). A 20% margin in repair moved
the miss to two pins at 0.593 ns, on a net that crossed the centre column
on 1.1 mm of met2 and met3 from one inverter. A wire-length limit of 600 um
in repair cleared it.

Hold repair at the global route stage added six overflowed edges on its
incremental reroute, so hold is now padded at the tree stage, with 0.2 ns
kept at the fast corner.

3. Result
=========

The figures of the final layout, from the flow's own extraction, are given
below.

================================  ==========================================
Figure                            Value
================================  ==========================================
Die                               2910.4 x 2078.1 um
Starting utilization              45.02%
Cells after placement             34,702 (macros included, taps left out)
Cells after the tree and repair   41,544
Setup WNS, slow, 13.157 ns        +1.934 ns
Setup WNS, slow, 12.658 ns        +1.659 ns
Hold WNS, fast                    +0.142 ns
clk insertion delay, slow         4.32 to 4.67 ns (spread 0.355 ns)
SRAM clock pins against the mean  -0.135 to +0.137 ns, slow corner
Accumulator loop, 13.157 ns       +2.319 ns
Scatter queues, 13.157 ns         +3.155 ns
Global route overflow             0
Detailed route violations         0
Antenna violations                0
Time, netlist to GDS              2 min 40 s on 4 threads
================================  ==========================================

The tree and its repair add about 6,700 cells: the clock buffers, about
5,000 setup and slew buffers from three repair passes, and 2,190 hold
buffers, most of them on the shift paths between scan flops.

4. Not run
==========

DRC, LVS, power and IR drop were not run in these trials. The margin to
overflow is thin: a new netlist can move a single edge over capacity.
