=============================================================
Record 18: Ring reset taken on a clock edge, mended by wiring
=============================================================

1. The fault and the change of RTL
==================================

The ring reset synchronizer asserted through its flops' clear pins, so a
fall of ``ring_rst_n`` cleared the ring stage and ``ring_out_valid`` and
``ring_out_data`` at once, at a time unrelated to ``ring_clk``. The next
tile samples its ring input on ``ring_clk`` with no synchronizer, and a
reset inside that tile's setup window could let it take a command with a
wrong byte and answer OK (design review, R43). The RTL now samples
``ring_rst_n`` on a ``ring_clk`` edge in both directions, as the core reset
already did, and ``nt_reset_sync`` loses the parameter that chose
asynchronous assertion, which neither instance used any more. The ring
outputs come straight from the ring stage's registers, which the
synchronized ring reset clears through their clear pins on a path launched
at the edge at which it takes effect.

The first version also ANDed ``ring_out`` with the synchronized ring reset,
as the mesh outputs are with the core's. It was dropped with the change of
layout method below, because the mend of the layouts adds no cell.

2. New layouts against a mend by wiring
=======================================

The mended RTL was first laid out afresh (``b78fab8``, with the AND gates),
each configuration from synthesis. Every cell moved, and the layouts came
out worse than release 1.5 in the figures below, so these layouts were
given up.

==========================================  ==============  =====================
Figure                                      Release 1.5     New layout of ``b78fab8``
==========================================  ==============  =====================
Base, global route, tightest area           105%            110%
Derivative, global route, tightest area     105%            111%
Compact, global route, tightest area        107%            110%
Grade, setup at 10.526 ns before the ECO    -0.340 ns       -1.094 ns
Grade, changes of its ECO round 1           15              1,809, over the 1,692 allowed
==========================================  ==============  =====================

The grade's ECO stage stopped on its change limit, so the grade could not be
made from such a base. The compact's fix stage stopped too, on a flow fault
(section 4).

The change is therefore made in every layout by wiring alone, after its
fix stage's repair rounds (Specification, section 12.2). The layouts are
built from the RTL of release 1.5, which ``eco/frozen.mk`` makes from
``rtl/`` by taking out ``eco/ring_reset.patch``. Its synthesis gave the
release's netlists byte for byte (base ``4bf44bd0694fe587``, derivative
``8860d92a940352a4``), and the base's routed DEF before the fix stage was
byte-identical to that of a build of ``d0fa3f1`` (``2a9578b726fbdf8f``).
The fix stage then feeds the buffered ``ring_rst_n`` to the first flop's
data pin and the tie cell's constant one to both flops' clear pins::

    ring reset mend: net24245 to u_ring_reset.reset_stage1_n$_DFF_PN0_/D, net13 from u_ring_reset.reset_stage1_n$_DFF_PN0__13/HI to the clear pins of both flops
    fix: 82 cells resized, 4 buffers and 686 diodes added, 717 nets rerouted in 2 rounds
    fix: 0 pins over 0.45 ns, 0 antenna and 0 DRC violations

The base's final DEF was compared by hand with that of the build of
``d0fa3f1``, whose sha256 is release 1.5's ``aac04afe...``. The 46 lines of
``diff`` are the two nets alone, ``net13`` and ``net24245``, with their
pins and their wires on li1, met1 and met2. No flow step repeats that
comparison (design review, R45). The derivative and the compact were mended
in the same way (``net29851`` and ``net72`` are their reset nets), and the
revision and the grade were made from the mended base by their ECO stages.
The grade's ECO summary came out identical to release 1.5's: 13 cells
resized and 2 moved, setup -0.340 ns before and +0.092 ns after round 1.

The views were written again (``1ae1ce2``). Only the Liberty views change:
``ring_rst_n`` has setup arcs to ``ring_clk`` where it had recovery arcs,
and a few ring arcs move by picoseconds. The message of ``1ae1ce2`` says
setup and hold arcs; the views carry setup arcs alone, since the
constraints take no hold check on the resets.

3. Checks of the change
=======================

The reset timing check gained items (d) to (f): ``ring_rst_n`` must reach
the first flop of its synchronizer and nothing else once the clear arcs are
followed, and hold at ff and setup at ss are judged from the second flop to
the ring ports through those arcs. On the placed layouts:

==========================================  ===============================  ===============================
Item                                        ``d0fa3f1``, no mend             Mended placed base
==========================================  ===============================  ===============================
(d) ``ring_rst_n`` reaches the first stage  FAIL, 127 register pins and the  pass, 1 first stage D pin
only                                        9 ring outputs
(e) hold to the ring ports                  +1.201 ns                        +1.201 ns
(f) setup to the ring ports                 +24.799 ns                       +24.803 ns
==========================================  ===============================  ===============================

``make check-reset-timing-fails`` now requires (b), (e) and (f) to fail with
5 ns of hold and 30 ns of setup uncertainty, and (d) to fail on the placed
layout without the mend. CI runs the check and both bad inputs on the mended
placed layout (``4_mend``), and proves its netlist against ``rtl/``::

    Verdict: EQUIVALENT (exit 0): ... boxes, compared at their pins alone: 9

The testbench's ring monitor and ring_reset run now require ``ring_out`` as
usual up to the second ``ring_clk`` edge after ``ring_rst_n`` falls, 0 from
the third, no change of ``ring_out`` between edges in a ring reset, and the
reset moved away from edges and held for three. The two-tile testbench cuts
a forwarded WRITE of TILE_ID in tile A at four points, the last 0.95 of a
cycle after byte 7, just before tile B takes d[7:0]. On the RTL of
``d0fa3f1``::

    BENCH FAIL ring_out changed between ring_clk edges in a ring reset: valid 0 data 00 (at 68659.1 ns)
    FAIL tile 0 out changed between edges, first 0.30 cycles after one (1 changes)

On the mended RTL all twelve runs, the two-tile test (21 checks) and the
mutant bars pass (30 of 30 and 19 of 20 caught).

The four-state reset simulation sampled the ring ports from the first
``ring_clk`` edge and failed on the mended RTL (``ring_out_valid`` unknown
in 1 sample), since the ring domain now enters reset at the second edge. It
samples from the second edge now, as for the core, and a copy of the RTL
without the reset of ``ring_out_valid`` fails (unknown in 5 samples).

The reading of the change (design review, R43 to R45) found that a
``ring_clk`` started after the core has left reset lets an undefined ring
request reach the core (R44). The documents now require the ring reset to
take effect before ``rst_n`` rises. No testbench runs that order.

4. Stale congestion markers
===========================

The compact's new layout stopped in its fix stage::

    Error: fix.tcl, 347 global route leaves 3 gcell edges over capacity, 1 accepted before, see build/compact/pnr/reports/7_congestion.rpt

Its second round's incremental route had stored no congestion markers and
written the first round's three into its report, and the check counted them
without the first round's finding that all three had free tracks. The check
now keeps that finding for the stage's own report, and otherwise the count
against the accepted edges decides (``cd3992c``). No released layout
changes with it.

5. Record runs
==============

Each configuration's make target ran with ``SIGNOFF_FLAGS=--record`` on a
clean clone, with ``build/`` empty and an empty environment: the base on
``1ae1ce2``, the others on ``50c7037``, whose sources differ from it in the
revision's make target alone. The clones stood outside the folder that
holds the lock's copy, so the lock check had nothing to compare (N/A), and
a record run counts its record check as not applicable. A first run of the
revision, with four runs side by side, was killed for memory in its
sign-off run; it was run again with two at a time.

========================  =======  ======================================================================================
Make target               Minutes  Verdict of the sign-off run
========================  =======  ======================================================================================
``make signoff``          17       SIGNOFF PASS neuro_tile: 29 passed; not applicable: lock, frozen, levels, faults, record
``make signoff-eco``      17       SIGNOFF PASS neuro_tile_eco79: 30 passed; not applicable: lock, levels, faults, record
``make signoff-eco95``    16       SIGNOFF PASS neuro_tile_eco95: 30 passed; not applicable: lock, levels, faults, record
``make signoff-lp``       18       SIGNOFF PASS neuro_tile_lp: 29 passed; not applicable: lock, frozen, levels, faults, record
``make signoff-compact``  15       SIGNOFF PASS neuro_tile_compact: 29 passed; not applicable: lock, frozen, levels, faults, record
========================  =======  ======================================================================================

The revision's and the compact's targets failed after their PASS: the
revision's on the congestion comparison (section 6), the compact's on the
views' read-back of ``east_ready``'s hold at ss (0.956 ns flat, 0.901 ns
from the views), as in release 1.5. The grade's comparison passed, so its
target ended with exit 0.

The figures against release 1.5's rows in ``runs/signoff.csv`` are given
below. Slacks, power and areas are those of release 1.5 within the last
digit. The timed endpoints fall by one and the excepted ones by two in
every configuration: the first flop's clear pin, with its recovery and
removal checks, is tied off, and its data pin is now a timed endpoint.
The synthesized count is that of the sign-off's reference netlist, the
synthesis of ``rtl/``, where release 1.5's was the layouts' own netlist;
the layouts' netlist still counts 25,610 cells (24,184 for the
derivative).

==========================  =================  =================  ================  =================
Figure                      Base               Revision           Grade             Derivative
==========================  =================  =================  ================  =================
Setup slack (ns)            +1.921, same       +1.646, same       +0.240, same      +1.864, same
Hold slack (ns)             +0.048, same       +0.048, same       +0.048, same      +0.050, same
Power (mW)                  129.15, same       131.36, same       143.18, same      128.55, same
Timed endpoints             45,062 (45,063)    45,062 (45,063)    45,062 (45,063)   45,086 (45,087)
Excepted endpoints          16,292 (16,294)    16,292 (16,294)    16,292 (16,294)   16,268 (16,270)
Synthesized cells           24,422 (25,610)    24,422 (25,610)    24,422 (25,610)   24,337 (24,184)
==========================  =================  =================  ================  =================

The compact's setup slack (+2.547 ns), hold slack (+0.049 ns) and power
(132.97 mW) are its release 1.5 figures too; its endpoints moved as the
others' did (45,052 and 16,272).

The reset timing check on the routed layouts, from the record runs:

=============  ==================  ==================
Layout         (e) hold, ring      (f) setup, ring
=============  ==================  ==================
Base           +0.906 ns           +25.770 ns
Derivative     +0.909 ns           +25.839 ns
=============  ==================  ==================

6. Misses
=========

The revision's congestion comparison with the base now fails: one met1
gcell edge below ``synapse_ram1``, at (883.2, 338.1) um, takes 22 tracks of
21 in the revision's global route where the base's takes 21 of 21. On
release 1.5's layouts it passed, and the grade failed on the same edge.
With the mend the grade passes (0 of 715 edges worse) and the revision
fails. ``make eco79-congestion-nets`` finds one net that the ECO changed
reaching the area, ``clknet_leaf_0__00621_``, with the same shapes in both
layouts, and the mend's two nets lie about 1.9 mm away. The track comes from the
comparison's fresh global route of each whole layout, whose result on that
full edge moves with changes far from it, as Record 14 found for the
grade. The revision's make target now makes its sign-off run all the same
and fails after it, as the grade's did.

The new layouts of section 2 were given up, and their figures stand only
in this record. No testbench runs a ``ring_clk`` that starts after the
core has left reset (design review, R44). The mend's two nets were compared
by hand on the base alone; for the derivative and the compact only the fix
stage's mend line and its clean checks were read.

7. Release runs
===============

Release 1.6 is ``20d7057``. Each part of ``make signoff-all`` ran with
``SIGNOFF_FLAGS=--release`` on a clean clone of that commit, beside the
folder that holds the lock's copy, with ``build/`` empty and an empty
environment, two at a time: the base beside the revision, the derivative
beside the grade, then the compact.

========================  =======  ==================================================================================
Make target               Minutes  Verdict of the sign-off run
========================  =======  ==================================================================================
``make signoff``          17       SIGNOFF PASS neuro_tile: 31 passed; not applicable: frozen, levels, faults
``make signoff-eco``      19       SIGNOFF PASS neuro_tile_eco79: 32 passed; not applicable: levels, faults
``make signoff-lp``       18       SIGNOFF PASS neuro_tile_lp: 31 passed; not applicable: frozen, levels, faults
``make signoff-eco95``    19       SIGNOFF PASS neuro_tile_eco95: 32 passed; not applicable: levels, faults
``make signoff-compact``  15       SIGNOFF PASS neuro_tile_compact: 31 passed; not applicable: frozen, levels, faults
========================  =======  ==================================================================================

The lock, rebuilt and record checks passed in all five. The revision's
target ended in ``signoff-eco: FAIL, the congestion comparison failed``
and the compact's in ``signoff-compact: FAIL, the views' read-back
failed`` after their PASS (section 6 and Record 17, section 6); the
others ended with exit 0. The base's release run ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  slack        48 of 48 items passed, 90 s
    PASS  routing      5 of 5 items passed, 200 s
    PASS  ir           2 of 2 items passed, 293 s
    PASS  lvs          11 of 11 items passed, 438 s
    PASS  drc          3 of 3 items passed, 816 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=24422 ... power_mw=129.15 period_ns=13.157 setup_slack_ns=1.9209 hold_slack_ns=0.048433 timed_endpoints=45062 ...
    SIGNOFF PASS neuro_tile: 31 passed; not applicable: frozen, levels, faults

The rebuilt files have the sha256 sums below.

=============================  ========================  ==========================================
File                           sha256 (first 16 digits)  Against
=============================  ========================  ==========================================
Base, layouts' netlist         ``4bf44bd0694fe587``      release 1.5: identical
Base, routed DEF               ``f15bb50a6e47023a``      release 1.5 (``aac04afe``): the two nets
Revision, routed DEF           ``312e472fcb52ffc2``      new with the mend
Grade, routed DEF              ``e5ff7343a8fea742``      new with the mend
Derivative, layouts' netlist   ``8860d92a940352a4``      release 1.5: identical
Derivative, routed DEF         ``c31feeae3e3fdef0``      new with the mend
Compact, routed DEF            ``81ad24f19d7a54f1``      new with the mend
=============================  ========================  ==========================================

The base's DEF equals that of the build for the views on ``508768f`` and
that of the fix stage rebuilt after its repeated lines became one proc.
Only the base's DEF was compared with release 1.5's line by line (section
2).
