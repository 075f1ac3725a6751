=========================================
Record 14: The 95 MHz speed grade by ECO
=========================================

1. The grade and its rules
==========================

The grade is a third configuration of the tile at 10.526 ns (95 MHz) at
ss, 1.60 V, 100 C, made from the frozen base's routed database
(``build/pnr/7_fix.odb``, the layout of release 1.1) by the ECO stage alone
(Specification, section 12.1). The stage is the one of the 79 MHz revision,
with the configuration's name and period as settings (commits ``9dba5f1``
and ``10a3e9b``). What changed in it:

* The base is counted without tap, fill and decap cells. A script that
  counted the masters of ``build/pnr/7_fix.odb`` found 42,746 such
  instances, the nine macros among them (47,743 taps and 393,123 fill and
  decap cells besides), so 4% is 1,709. The stage stops a round whose
  changes since the base, all kinds together, pass 1,709; a cell that is
  resized and moved counts twice. The 79 MHz revision takes the same count,
  and its sign-off configuration the same goals (it changes nothing, so its
  figures stay 0 and its ``tool:`` rows stay).
* Setup is repaired to a margin of 0.05 ns on the stage's extraction, and
  a round counts as met only at that margin, with hold at 0.
* Each round writes its DEF (``build/eco95/round_N.def``), which is timed
  by sign-off's timing check in a run of its own
  (``signoff run signoff/neuro_tile_eco95.toml -D def_file=... --only
  timing --out ...``) before the round counts.
* Each changed cell is listed with the class, end and slack of the worst
  setup path at ss through its outputs right after repair, in the classes
  of ``make sram-paths``.

``signoff/neuro_tile_eco95.toml`` signs the grade off at 10.526 ns with the
tile's limits, the same SDC with ``CLK_PERIOD`` 10.526 (mesh budgets
4.737 ns), the SRAM corner views with their 10% derate, a ``[frozen]``
table against the base's DEF (ports, logic, clock tree, pins, pin order,
outline), a goal on each of ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` and on their sum (``cells_changed``)
at 1,709, the power workload at 10.526 ns, and ``views/eco95`` under
``[[rebuilt]]``. The constraints now say why the crossing bound of
12.658 ns is safe at 10.526 ns. That change is a comment, and the base's
DEF rebuilt from it is byte-identical to the frozen base's.

2. The frozen base at 10.526 ns, before repair
==============================================

Two timers read the base's routed layout at 10.526 ns with the SRAM corner
views. Sign-off's timing check (its own extraction; ``--only timing``,
``--out build/eco95/signoff_base``) found one failing item::

    fail setup/func/ss_100C_1v60: -0.12854 ns, u_integrate.u_bank3.add_from_memory
    to u_integrate.u_bank3.sum[28]; 7 of 24225 endpoints miss, by 0.6498 ns in all

All seven endpoints are ``u_bank3.sum[22]``, ``sum[24]`` to ``sum[28]`` and
``sum[30]``, from ``u_bank3.add_from_memory`` (the sign-off run's timing table).
Hold is met (+0.048 ns at ff), and shift mode and the fast corner have no
failing endpoint. The flow's own extraction with the sign-off rules
(``make sram-paths SRAM_PATHS_PERIOD=10.526``) reads the same loop worse,
as below.

======  ======  =====  =================  ==========
Mode    Corner  Check  Failing endpoints  TNS (ns)
======  ======  =====  =================  ==========
func    ss      setup  16                 -3.347
func    ss      hold   0                  0
func    ff      setup  0                  0
func    ff      hold   0                  0
shift   ss, ff  both   0                  0
======  ======  =====  =================  ==========

Fifteen of the sixteen are ``u_bank3.sum[16]`` to ``sum[30]`` from
``u_bank3.add_from_memory`` (-0.340 to -0.049 ns), and one is
``u_bank0.sum[26]`` from ``u_bank0.add_from_sum`` (-0.034 ns). The worst
path of each class in functional mode:

==============  ================  ================  ===============  ===============
Class           Setup at ss (ns)  Setup at ff (ns)  Hold at ss (ns)  Hold at ff (ns)
==============  ================  ================  ===============  ===============
from_sram       +1.719            +3.917            +5.727           +5.319
to_sram         +1.964            +7.369            +0.739           +0.238
reg_to_reg      -0.340            +6.893            +0.370           +0.074
to_clock_gate   +2.425            +7.549            +1.737           +0.530
from_input      +0.478            +3.919            +0.359           +0.087
to_output       +0.712            +3.790            +0.866           +0.249
==============  ================  ================  ===============  ===============

The logic that limits is the accumulator read-modify-write loop: the
32-bit add of a bank from its operand select (``add_from_memory`` or
``add_from_sum``) into ``sum``. The half-cycle SRAM reads (from_sram,
+1.719 ns), every other register path (no failing endpoint lies outside
the banks, so the crossbar to the four banks and the 64-bit synapse words
into the lanes pass), and the mesh ports (from_input +0.478 ns at
``east_ready``, to_output +0.712 ns) all pass. The trial of Record 11 at 10.5 ns, on the typical SRAM view, failed
on the same loop by -0.366 ns.

3. Repair
=========

Attempt 1, round 1 (``make pnr-eco95``): no slew or capacitance limit was
broken, so repair_design did not run, and setup repair to the 0.05 ns
margin sized cells on the loop.

======  =====  ==================================================  =====================
Kind    Cells  Path class and end                                  Cells
======  =====  ==================================================  =====================
resize  7      reg_to_reg, ``u_bank3.sum[28]`` (loop)              ``_21928_``,
                                                                   ``_21941_``,
                                                                   ``_21974_``,
                                                                   ``_21997_``,
                                                                   ``rebuffer9484``,
                                                                   ``rebuffer20768``,
                                                                   ``rebuffer24248``
resize  5      reg_to_reg, ``u_bank0.sum[26]`` (loop)              ``_22494_``,
                                                                   ``_22530_``,
                                                                   ``_22544_``,
                                                                   ``_22549_``,
                                                                   ``load_slew3109``
resize  1      reg_to_reg, ``u_scatter.g_queue[2]``                ``rebuffer14935``
               ``lane_offset[6]`` (crossbar, inside the margin)
move    2      legalization after the resize                       ``_22544_``,
                                                                   ``rebuffer24248``
======  =====  ==================================================  =====================

The round made 15 changes (13 cells resized, 2 of them moved by one row; no
cell added or removed), 0.04% of the base's instances or 0.9% of the limit,
and rerouted 42 nets; detailed routing left 0 DRC violations and the
antenna check 0. The full list is ``views/eco95/round_1_changes.tsv``. The
resizes are drive-strength steps on the loop's carry chain (for example
``nand2_1`` to ``nand2_4``, ``or2_1`` to ``or2_4``, ``buf_2`` to ``buf_6``);
the moves are the legalization of two cells that grew. Repair added no
buffer and split no wire: resizing alone reached the margin.
The stage's figures (``views/eco95/eco_summary.rpt``):

=========  ======  ==========  ==========  =========  =========
Database   Mode    Setup ss    Setup ff    Hold ss    Hold ff
=========  ======  ==========  ==========  =========  =========
base       func    -0.340      +3.790      +0.359     +0.074
round 1    func    +0.092      +3.790      +0.361     +0.074
round 1    shift   +10.629     +12.041     +0.361     +0.074
=========  ======  ==========  ==========  =========  =========

Sign-off's timing check on ``round_1.def`` (``--out
build/eco95_try1/signoff_r1``): all 48 slack items pass, setup +0.240 ns at
ss, hold +0.048 ns at ff (unchanged from the base), 0 failing endpoints.
Here sign-off read the layout kinder than the stage, by 0.211 ns on the
base and 0.148 ns after the round. The second round found timing met at
the margin and changed nothing, so the grade took one round of one
attempt, and no further attempt was needed. The worst path of each class
after the round, on the stage's extraction (``make sram-paths`` on
``build/eco95/eco.odb``): reg_to_reg +0.092 ns at ss, from_sram +1.722,
to_sram +1.976, from_input +0.481, to_output +0.714; hold at ff to_sram
+0.238, reg_to_reg +0.074; no failing endpoint in either mode at either
corner.

4. Congestion on the base's terms
=================================

``make eco95-congestion`` routes the base's and the grade's routed
databases globally again, each in a session that takes their signal wires
off and writes no database, with the base's layer adjustments (met1 0.15,
met2 to met5 0.10), and writes the capacity and demand of every gcell edge
in the area below ``synapse_ram1`` (869 to 897 um by 303 to 345 um) and a
ring of three gcells around it: 143 gcells on each of five layers, 715
edges. The route is the same at 4 and 8 threads and run to run (two runs
of the base compared equal). The comparison fails where an edge has more
overflow (demand over capacity) than the base's.

It fails on the grade, on one edge::

    edges: 715 in the base, 715 in the layout, 715 in both
    demand: higher than the base's on 146 edges, lower on 131
    edges at or over capacity: 255 in the base, 259 in the layout
    highest demand over capacity: 100% in the base, 105% in the layout
    edges worse than the base's (more overflow): 1
      worse met1 horizontal gcell at (883.200, 338.100) um: base 21/21, layout 22/21
    compare_congestion: FAIL, 1 edges worse than the base's, 0 edges in one table only

This is a listed miss of the grade. ``make eco95-congestion-causes`` was
run to find its cause (``build/eco95/reports/congestion_causes.txt``):

* Each of the 13 changed cells was applied alone to the base in a session
  of its own (resize, and move where listed) and the whole layout routed
  again in the same way. Four single changes give the edge 22 of 21 tracks: ``_21928_``,
  ``_22544_``, ``rebuffer20768`` and ``load_slew3109``, 520 to 1,500 um
  from the area. The other nine, ``rebuffer14935`` about 50 um from the
  area among them, leave it at 21.
* Of the 42 nets that the ECO rerouted, one reaches the area and its ring
  (841.8 to 917.7 um by 276.0 to 365.7 um) in the routed DEF:
  ``net22591`` from ``rebuffer14935``, on met3 at y = 276.42 um in the
  ring's southern row and on met4 at x = 911.26 um in its eastern columns,
  on the same tracks as the base's route, which also had a met4 jog of
  0.92 um that the ECO's route has not. No rerouted net has a met1 shape in
  the area.

So the extra track on that edge comes from the global router's
negotiation over the whole layout, which a change far away reorders, and
not from wires that the ECO placed there. The comparison stays as it is
and fails; ``make signoff-eco95`` runs it, makes the sign-off run all the
same, and then fails. ``make eco-congestion-fails`` adds 3 tracks of demand
to every edge of the grade's table, and the comparison fails on 527 edges
as it must.

5. Frozen check against the change list
=======================================

``signoff run signoff/neuro_tile_eco95.toml --only frozen`` on the grade's
DEF against the base's DEF passed all six kept items (ports, logic, clock
tree, pins, pin order, outline: 0 changes each), with the figures below.

===============  ======================  =========================
Figure           Frozen check            ECO stage's change list
===============  ======================  =========================
cells_added      0                       0
cells_removed    0                       0
cells_resized    13                      13
cells_moved      2                       2
nets_rerouted    42                      42 (nets of changed cells)
===============  ======================  =========================

They agree in full. The 79 MHz revision's frozen check, tried again with
the same signoff 1.6d, still stops with "frozen.start is the final layout
itself", so its two ``tool:`` rows stay.

6. Checks on the grade's database
=================================

* Reset timing check on ``build/eco95/eco.odb`` with its SPEF at
  10.526 ns: 2 passed, 0 failed.
* Scan shift simulation of ``build/eco95/eco.v``: all 8 chains passed.
* ``make eco-limit-fails``: at 10.5 ns with a limit of 0.01% (4 changes
  of 42,746) the round stops, "would change the layout 25 times, over the
  limit of 4".
* Hand-off views of the grade, read back against flat timing
  (``make check-views``): 12 of 12 port groups agree at ss and at ff.

7. Record run of the grade
==========================

The grade's views were committed first (``58b583e``). ``make signoff-eco95
SIGNOFF_FLAGS=--record`` then ran on a clean checkout of that commit with
``build/`` empty, in an empty environment with only ``PATH``,
``PDK_ROOT``, ``FLOW_HOME`` and a new ``HOME``. It rebuilt the base and the
grade from the sources; the base's DEF came out as the frozen base's. The
congestion comparison failed as in section 4, the sign-off run went on,
and the target failed after it, as written. The sign-off run took
47 minutes (drc 2,802 s of it) and ended::

    PASS  frozen       6 of 6 items passed, 533 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=143.18 period_ns=10.526 setup_slack_ns=0.23953 hold_slack_ns=0.048433 ... cells_changed=15
    SIGNOFF PASS neuro_tile_eco95: 31 passed; not applicable: levels, faults, record

Its ``runs/signoff.csv`` adds the grade's 16 rows and leaves the base's and
the revision's unchanged; it was committed as ``7328cc5``, the commit of
the release runs below. Figures of the run (``report.json``):

====================================  =========================================
Figure                                Grade, 10.526 ns
====================================  =========================================
Setup slack at ss, func               +0.240 ns (``u_bank3`` loop)
Setup slack at tt / ff, func          +2.950 ns / +3.854 ns
Hold slack at ff / ss                 +0.048 ns / +0.393 ns
Setup from an SRAM output at ss       +1.694 ns (``state_ram1`` ``dout0[11]``)
Setup into an SRAM input at ss        +2.139 ns (``accum_ram3`` ``din0[17]``)
Hold into an SRAM input at ff         +0.205 ns (``state_ram1`` ``din0[4]``)
Power, workload at 10.526 ns          143.2 mW (macros 114.6 mW)
Static IR drop                        1.01% (18.2 mV)
Frozen check                          0 added, 0 removed, 13 resized, 2 moved,
                                      42 nets rerouted; 15 changes of 1,709
====================================  =========================================

The SRAM path slacks are read from the sign-off run's timing tables by the
SRAM pins, as in Record 13. The macros' power rests on their Liberty and
the limits' 8 mW a macro, and is an estimate, as the run notes.

8. Release runs of release 1.2
==============================

The release commit is ``7328cc5``, the commit of the grade's figures. Three
clean checkouts of it, each with ``build/`` empty, ran ``make signoff``,
``make signoff-eco`` and ``make signoff-eco95`` with
``SIGNOFF_FLAGS=--release`` side by side from 21:42, the three parts of
``make signoff-all``. Each rebuilt its configuration from the sources, and
the base's DEF came out byte-identical to the frozen base's in all three.

* The revision's run took 64 minutes and ended as in release 1.1, on its
  two ``tool:`` items alone (the release bars leave nothing open)::

      SIGNOFF FAIL neuro_tile_eco79 (not signed off): 30 passed; failed: frozen, goals; not applicable: levels, faults

  Its goals failed on the four ``cells_*`` figures and their sum
  ``cells_changed``, which the frozen check does not give on an unchanged
  layout. Its record check passed 17 of 17, and all 15 of its figures
  equal ``runs/signoff.csv``, which holds release 1.1's.
* The grade's run took 66 minutes. Its congestion comparison failed as in
  section 4, the sign-off run went on, and the target failed after it::

      SIGNOFF PASS neuro_tile_eco95: 32 passed; not applicable: levels, faults

  Its record check passed 18 of 18, its 16 figures equal those of its
  record run, and its DEF is byte-identical to that of the record run.
* The base's first run took 60 minutes and failed: sign-off's routing
  check stopped on one of its tiles, "openroad exited with -9", and the
  machine's kernel log holds an out-of-memory kill of that process (8.2 GB)
  at that time, with three sign-off runs on the machine. All its other 30
  checks passed. The run was made again alone on a new clean checkout of
  the same commit.

  The second run took 61 minutes, alone, and passed every check, its
  routing check among them (5 of 5)::

      SIGNOFF PASS neuro_tile: 31 passed; not applicable: frozen, levels, faults

  Its record check passed 17 of 17, all 15 of its figures equal
  ``runs/signoff.csv`` (release 1.1's), and its SRAM paths are those of
  release 1.1: setup from an SRAM output at ss +3.009 ns, hold into an SRAM
  input at ff +0.205 ns.

The base's and the revision's figures are therefore those of release 1.1
(Record 13), and their layouts are unchanged. CI (``.ci/run``) passed 14
steps in about 7 minutes on a clean checkout of ``ed9878a``, whose sources
are those of ``7328cc5``.

9. Summary
==========

=================================  ===================================  ===================================
Item                               Before the ECO (frozen base)         After round 1 (the grade)
=================================  ===================================  ===================================
Failing endpoints, sign-off        7 (``u_bank3.sum``), TNS -0.650 ns   0
Worst setup at ss, sign-off        -0.129 ns, ``u_bank3`` loop          +0.240 ns, ``u_bank3`` loop
Failing endpoints, stage           16 (15 ``u_bank3``, 1 ``u_bank0``),  0
                                   TNS -3.347 ns
Worst setup at ss, stage           -0.340 ns                            +0.092 ns
Hold at ff, sign-off               +0.048 ns                            +0.048 ns
Changes                            --                                   13 resized, 2 moved (15 of 1,709)
Frozen check                       --                                   0 added, 0 removed, 13 resized,
                                                                        2 moved, 42 nets (as the list)
=================================  ===================================  ===================================

The stage's comment on its margin repeats the grade's terms, that the
stage reads the base up to 40 ps kinder than sign-off. What was measured
is 4 ps kinder at 13.157 ns (+1.925 against +1.921 ns, Record 13) and, on
the failing loop at 10.526 ns, 211 ps harsher (-0.340 against -0.129 ns).

The three verdict lines of release 1.2, from the release runs on
``7328cc5``::

    SIGNOFF PASS neuro_tile: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF FAIL neuro_tile_eco79 (not signed off): 30 passed; failed: frozen, goals; not applicable: levels, faults
    SIGNOFF PASS neuro_tile_eco95: 32 passed; not applicable: levels, faults
