==========================================
Record 7: Post-route fix and base sign-off
==========================================

1. Run
======

The layout flow of commit ``b312ebc`` was run from synthesis to GDS on the
RTL of commit ``7e77b0f``, with the new post-route fix stage (7_fix), and the
whole sign-off command judged it with ``--record``. The layout was built in
a working build folder with the same make rules as ``make signoff``.
``make signoff`` was then run from a clean checkout of commit ``401fc7a``: it
rebuilt every stage to GDS, passed the floorplan and scan check, the scan
shift and reset simulations, and ended in SIGNOFF PASS with 30 checks
passed, the record check against ``runs/signoff.csv`` among them.

2. Fix stage
============

The fix stage extracts the routed layout with the sign-off rules, and its
changes on this layout are given below.

================================================  =======
Change                                            Count
================================================  =======
and2_0 swapped for and2_1 (npc.2, Record 6)       77
Buffer added for slew (pin over 0.45 ns)          1
Diodes added at gates within a tenth of a limit   111
Nets routed again                                 325
================================================  =======

After the stage no pin is over 0.45 ns, and neither the router nor
OpenROAD's antenna check of the DEF finds a violation. Eleven antenna ratios
stay above 90% of their limits, the worst at 399.6 against 400 on met1.

3. Result
=========

The sign-off run ends in SIGNOFF PASS. Its figures are given below.

=================================  ===========================================
Figure                             Value
=================================  ===========================================
Setup slack, ss 100 C, 13.157 ns   +2.402 ns (func), +10.448 ns (shift)
Hold slack, ff -40 C               +0.141 ns (func and shift)
Setup at 12.658 ns, flow's own     +1.796 ns
extraction
Accumulator loop, 13.157 ns        +2.295 ns (flow's own extraction)
Scatter queues, 13.157 ns          +3.328 ns (flow's own extraction)
clk insertion delay, slow          4.70 ns, skew 0.290 ns, port skew 0.130 ns
Clock slew at registers, typical   116 ps
Cells after placement              30,934 (floorplan check)
Cells routed                       41,574
Utilization, routed                47.3%
Power, workload                    128.0 mW, of which 106.1 mW in the SRAMs
Static IR drop                     0.91% (16.3 mV), against the tile's 2%
DRC, LVS, router violations        0, pass, 0
Coverage, lines and branches       100%, 100%
Mutants caught                     30 of 30, 19 of 20 in control logic
=================================  ===========================================

The verdict lines of the report:

::

    PASS  slack        48 of 48 items passed, 295 s
    PASS  electrical   19 of 19 items passed, 290 s
    PASS  antenna      1 of 1 items passed, 344 s
    PASS  ir           2 of 2 items passed, 803 s
    PASS  lvs          11 of 11 items passed, 1401 s
    PASS  drc          3 of 3 items passed, 2535 s
    N/A   record       15 figures were written to runs/signoff.csv
    SIGNOFF PASS neuro_tile: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

The project's own checks passed on the same layout: the floorplan and scan
check (79 and 89 items), the scan shift simulation of all eight chains on
the routed netlist, and the four-state reset simulation of the RTL and the
synthesized netlist.

4. Open and not run
===================

The cell count misses the plan: 30,934 after placement and 41,574 routed,
against about 35,000 (signoff/pending). The SRAM timing and power rest on a
typical-only Liberty view and are estimates. Density rules were not checked.
The 79 MHz revision is not made yet.
