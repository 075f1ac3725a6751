=====================================
Record 1: Trial synthesis of the tile
=====================================

1. Run
======

The first whole RTL was synthesized flat at the slow corner for 12.658 ns,
with the scatter queue depth at its planned 16 and then at 8, 24 and 32.
The RTL had not been committed yet. It is the RTL of commit ``71ad1cc``
before the scatter queues were rebuilt (Record 3).

2. Result
=========

The cell counts by depth are given below. The slack is the synthesis timing
report's, with ideal clocks and wire load by fan-out.

=====  ======  =========  ===================  ===================
Depth  Cells   Registers  WNS at 13.157 (ns)   WNS at 12.658 (ns)
=====  ======  =========  ===================  ===================
8      20,176  n/a        n/a                  -1.87
16     24,315  6,716      -1.42                -1.92
24     27,739  n/a        n/a                  -1.70
32     32,050  8,508      -1.37                -1.87
=====  ======  =========  ===================  ===================

At depth 16 the integrate unit held 14,538 cells, the sweep unit 8,936 and
the ring and its handshake about 720. Synthesis's own layout estimate met
12.658 ns by 0.13 ns while the timing report missed it, because synthesis
leaves the buffering of 29 high-fanout nets to layout.

Every depth missed on the same path, from a lane's pending flag to the room
flags and the stored words of a bank queue, about 29 gates deep:

::

    Endpoint ...g_queue[3].u_queue.room3   slack -1.372   Startpoint ...g_lane[0].u_lane.pending
    Endpoint ...g_queue[3].u_queue.room4   slack -1.325
    Endpoint ...g_queue[1].u_queue.g_place[27].stored[7]  slack -1.207

3. Diagnosis and action
=======================

Each queue place chose its entry with an offset that was counted from the
grants, and the grants waited on the room flags, so the lane rotation, the
grant, the offset count, the place select and the count update ran in one
chain. The queues were rebuilt (Record 3). The cell counts show that the
depth moves the size by about 500 cells per place of the four queues, which
set the choice of depth (Record 4).

4. Not run
==========

No hold analysis, placement or equivalence check was made on this netlist.
