==============================
Record 4: Scatter queue depth
==============================

1. Run
======

The workload run of the testbench was made on copies of the RTL of commit
``71ad1cc`` with ``SCATTER_QUEUE_DEPTH`` set to each depth below, and the
tile was synthesized and placed at depths 24 and 32 with placement repair at
13.157 ns.

2. Result
=========

The sustained rate on uniform random fanout by depth is given below. The
sweep took 270 cycles at every depth.

=====  ==================  ===============  ============
Depth  Updates per cycle   Synthesis cells  Placed cells
=====  ==================  ===============  ============
8      3.525               n/a              n/a
12     3.638               n/a              n/a
16     3.687               n/a              n/a
24     3.723               23,801           34,828
32     3.749               27,223           34,674
=====  ==================  ===============  ============

Depth 4 cannot be built, because the queue's four columns need at least two
rows. The lowest depth measured at 2.5 updates per cycle or more is
therefore 8.

3. Decision
===========

The depth is set between 8 and 32 to come nearest 35,000 cells as placed.
Depth 24 comes within 172 cells and depth 32 within 326, so the depth is 24.
The two counts differ by less than repair moves them between runs, so the
choice rests on this run alone.

The requirements expect 2.2 updates per cycle at depth 8. This scatter
measures 3.5 there, because each queue takes up to four entries in a cycle
and its head leaves every cycle, so the queues rarely fill on random
traffic. The next lower depth than 24 (16) measures 3.69.

4. Not run
==========

The depths were compared at placement only. The count after the clock tree,
hold repair and routing is given in later records.
