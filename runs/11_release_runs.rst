=================================================================
Record 11: Release runs, the ECO's repair path and the ring views
=================================================================

1. The revision's frozen check, tried again
===========================================

The revision's sign-off stopped in its frozen check on a final layout equal
to its start (Record 10). With signoff 1.6d, ``signoff run
signoff/neuro_tile_eco79.toml --only frozen,goals`` on the build of Record
10 stopped in the same way::

    OPEN  frozen       0 of 1 items passed, 28 s
            error run: frozen.start is the final layout itself [open: tool: ...]

The issue of the revision names the base's routed database as the start.
Given ``build/pnr/7_fix.odb`` in place of its DEF, the check stopped before
comparing anything, since its database reader is older than the flow's::

    error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

So the start stays the DEF of that database, and both ``tool:`` rows of
``signoff/pending`` stay, with this second reason added to the first.

2. The ECO's repair path on the frozen base
===========================================

The revision's ECO changed nothing, so its repair, legalization and
incremental routing had run only on the base of Record 8. ``make
eco-trial`` (commit ``bdf01f4``) runs the same stage on the frozen base at
10.5 ns, where timing fails, with the full limit of 4%. It is a trial of
the stage and not a revision: 10.5 ns is no target of the tile, and the
trial has no GDS and no whole sign-off. Its summary:

=========  =====  =======  ==========  ==========  =========  =========  =====  ====
Database   Mode   Period   Setup, ss   Setup, ff   Hold, ss   Hold, ff   Slew   Cap
=========  =====  =======  ==========  ==========  =========  =========  =====  ====
base       func   10.500   -0.366      +3.714      +0.359     +0.074     0      0
round 1    func   10.500   +0.019      +3.714      +0.361     +0.074     0      0
round 1    func   13.157   +1.929      +5.042      +0.361     +0.074     0      0
round 1    shift  40.000   +10.629     +12.041     +0.361     +0.074     0      0
=========  =====  =======  ==========  ==========  =========  =========  =====  ====

Round 1 resized 12 cells, two of which the legalizer moved by one row,
took up the wires of the 36 nets on their pins, and routed them again
with no DRC and no antenna violation. Incremental global routing left one
gcell edge one track over its capacity (vertical, 3 on 2, at 890 to 897
um by 338 to 345 um), beside the edge that the base's route stage accepted
(Record 9, section 4); the stage takes no more such edges than the base
had. Round 2 found timing met and changed
nothing. OpenROAD's antenna check of the result reads the base's figures:
no violation, 8 ratios at 90% or more, 26 at 70% or more. The stage and
the antenna check took about five minutes on 4 threads.

The sign-off's frozen check, run on the trial alone (``signoff run
signoff/neuro_tile_eco79.toml -D eco_dir=build/eco_trial --only
frozen,goals``, with the base's DEF beside it as start), passed all six
kept items (ports, logic, clock tree, pins, pin order, outline) and
counted 0 cells added, 0 removed, 12 resized and 2 moved, as the stage's
own change list does. It counted 37 nets rerouted. A comparison of the
two DEFs' wiring, net by net, finds the same 37: 35 of the 36 that the
stage took up (one came back as it was) and two neighbours that the
router moved. So the stage's change list, which stands in for the frozen
check on the revision, agrees with that check where there is something to
count.

3. The ring ports in the views read-back
========================================

The read-back of the views (Record 10, section 2) compared the mesh ports
only. It now compares the ring ports too: the top takes the clock arrival
at the budget register of each clock from the flat run and gives the ring
ports their 20 ns budgets on ``ring_clk`` (commit ``185ffbb``). ``make
check-views`` on the views of both revisions, in the build of Record 10:

=============  =====  ======================  ======================
Ports          Check  ss (difference)         ff (difference)
=============  =====  ======================  ======================
ring inputs    setup  +22.394 (0.000)         +27.195 (0.000)
ring inputs    hold   +1.204 (-0.001)         +0.355 (0.000)
ring outputs   setup  +27.641 (-0.002)        +28.977 (-0.001)
ring outputs   hold   +1.197 (+0.001)         +0.360 (0.000)
=============  =====  ======================  ======================

The figures are the same for both revisions, whose ring clock keeps its
period. The mesh groups gave the figures of Record 10 again, so each
corner now passes 12 comparisons. The fast view written on the slow RC
(``make check-views-fails``) failed 11 of the 12; the ring inputs' hold
differed by only +6 ps there and passed, so that group alone would not
catch such a view::

    pass  ring_inputs  hold   flat   0.355  views   0.362  difference +0.006 ns
    FAIL  ring_outputs setup  flat  28.978  views  28.904  difference -0.074 ns
    check-views-fails: PASS, the check failed the fast view on the slow SPEF

4. Release runs
===============

``make signoff-all SIGNOFF_FLAGS=--release`` ran on a clean checkout of
commit ``6e718c5``, whose build held the base and revision of Records 9
and 10 (their stages did not run again, their inputs being unchanged). It
ran the own checks of both revisions, the ECO's change limit on its bad
input, the scan shift of both netlists and the read-back of both views
(mesh ports, before section 3 was added), and then the whole sign-off of
each with the release bars. The base ended in::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  drc          3 of 3 items passed, 2444 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS neuro_tile: 31 passed; not applicable: frozen, levels, faults

Its report marks the run as a release run, and its figures are those of
Record 9: setup +1.921 ns at ss, hold +0.048 ns at ff, 129.1 mW, IR drop
0.91% (16.4 mV), no DRC violation, 42,737 routed cells. The record check
compared all 17 figures with ``runs/signoff.csv``.

The revision ended in::

    ERROR frozen       0 of 1 items passed, 36 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  rebuilt      9 of 9 items passed, 4 s
    PASS  drc          3 of 3 items passed, 3310 s
    ERROR goals        5 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL neuro_tile_eco79 (not signed off): 30 passed; failed: frozen, goals; not applicable: levels, faults

With the release bars, a pending row no longer makes a check open, so the
two ``tool:`` rows fail it. Every other check passed with the figures of
Record 10. Release 1.0 needs both configurations to pass, so it is not
declared.

5. Not run or open
==================

* The revision's frozen check stops on its unchanged layout, as above, so
  its sign-off stays OPEN on two ``tool:`` rows, and its release run
  cannot pass.
* The read-back still leaves out the scan ports and the shift mode, for
  which no Liberty view is written.
