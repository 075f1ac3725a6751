==========================================
Record 2: First placement on the floorplan
==========================================

1. Run
======

The netlist of Record 1 at depth 16 (24,306 cells, 6,716 flops) was taken
through the floorplan, the power grid, the scan swap, global placement,
scan stitching and placement repair, with repair aimed at 12.658 ns.

2. Result
=========

The floorplan and placement figures are given below.

=================================  ==================================
Item                               Value
=================================  ==================================
Die                                2898.0 x 2072.6 um
Core                               2875.9 x 2050.9 um (ratio 1.40)
Starting utilization               45.02%
Scan chains                        7 of 943 to 944 flops, 1 of 105
Buffers added by repair            about 11,800
WNS at 13.157 / 12.658 ns          +1.460 / +0.961 (sweep multiplier)
Accumulator loop                   +2.850 / +2.351
Scatter queues                     +1.809 / +1.310
Global route estimate overflow     3,160 tracks, 2,297 on met1
=================================  ==================================

The placed slack was about 3 ns better than the synthesis report of the same
netlist, because placement repair buffers the high-fanout nets that
synthesis leaves alone.

3. Diagnosis and action
=======================

The global route estimate overflowed most (128%) inside the write channel
between ``accum_ram1`` and ``accum_ram2``, where the placer had packed the
channel mouth at a target density of 0.55. A target density of 0.30 and soft
blockages 30 um deep at the mouths of the channels between stacked macros
cut the overflow by about three quarters on the same netlist, and were kept.

Repair added many buffers because the first global placement sees
``scan_en`` and the other high-fanout nets unbuffered, and because it aimed
at the 79 MHz period. The base flow now repairs at its own period of
13.157 ns (Record 5).

4. Not run
==========

Hold repair, the clock tree and routing were not run.
