=============================================
Record 3: Scatter queue and update pipe paths
=============================================

1. Run
======

The bank queues, the lanes and the update pipelines were restructured, and
the tile was synthesized again at depth 32 for 12.658 ns. The result is the
RTL of commit ``71ad1cc``.

2. Cause and fix
================

In the old queue every place chose among the four lanes with an offset
counted from the grants (Record 1). In the new queue the places form four
columns, and the up to four entries of one cycle always land in four
different columns, so each column has one 4:1 data select. A lane's offset
is the number of requesting lanes ahead of it in round-robin order, which
does not depend on the room flags, and is held in a register. The count, the
room flags and the occupied flag are prepared for every accepted count and
selected last. Each lane registers a one-hot request for each bank queue.

In the update pipelines, synthesis had built every adder as a near-ripple
chain wherever its own estimate showed spare time, which left no margin in
the timing report. The carry networks are now prefix adders whose nodes are
kept, the decay multiply leaves its product in carry-save form, and the
egress search runs from registers.

A split-carry form of the accumulator loop was tried as well and taken back.
Placement had already shown the plain loop with 2.35 ns to spare at
12.658 ns (Record 2), and the split form had corner cases that no testbench
run reached (two mutants survived in it).

3. Result
=========

The synthesis timing report before and after is given below.

=============================  =================  ================
Figure                         Before             After
=============================  =================  ================
WNS / TNS at 13.157 ns         -1.372 / -256.4    -0.307 / -3.18
WNS / TNS at 12.658 ns         -1.871 / -785.7    -0.806 / -22.19
Worst scatter path, 12.658 ns  -1.87              +1.76
Cells / registers              32,050 / 8,508     25,629 / 8,728
=============================  =================  ================

The "after" column is the scatter change alone. With the update pipe
change the worst sweep path fell to 8.81 ns, and the tile synthesized to
27,223 cells. All eleven testbench runs passed after each change, with 3.75
updates per cycle and a 270-cycle sweep. An equivalence check of the
synthesized netlist against the RTL passed.

4. Not run
==========

Gate-level simulation of these netlists was not run here. The margin of the
update pipelines rests on synthesis keeping the marked adder nodes.
