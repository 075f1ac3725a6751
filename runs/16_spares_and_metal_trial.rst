============================================================
Record 16: Spare cells in the revision, a metal-only trial
============================================================

1. The spares and their rules
=============================

The 79 MHz revision is the next stepping, and a late change of function
must be possible in metal alone there. The revision's ECO stage now places
clusters of spare cells after its timing rounds (Specification, section 14).
Each cluster holds an inverter, NAND2, NOR2, NAND4, AOI21, OAI21, MUX2 and
XOR2, two ``diode_2`` and a ``conb_1`` tie, 11 cells, with drive 1 cells,
and the stronger drives in the lane channel and in the read channel between
the synapse SRAMs. The ECO adds no flop, so the spares are combinational.
The base, the 95 MHz grade and the low-power derivative carry no spares and
are rebuilt unchanged (section 6).

2. Count and spread
===================

``make spare-plan`` runs ``scripts/spare_plan.py`` on the base's routed DEF
and a global route of the whole core with the base's layer adjustments.
The rows outside the macro halos hold 3.5303 mm2, and the two gcells
outside the macros that the route fills above 95% take 0.0001 mm2 of it,
which leaves 3.5302 mm2 free. The search keeps the fewest clusters from a greedy cover and
eight lattice starts, each improved by merging, moving and dropping
clusters; no plan at the reach used can have fewer than 30 clusters.

The first plan brought every logic cell within 300 um of a cluster and
made strong only the clusters of the lane channel. It gave 37 clusters
(10 strong) of 11 cells, 407 cells. The metal-only trial (section 5) then
found the lanes' entry logic in the read channel between the synapse
SRAMs, outside that channel: three of the four lanes took spares 441 to
583 um from their pins, drive 1 cells drove the long wires with slews up
to 1.81 ns, and the worst lane path ended at -6.705 ns. The one revisit of
the channel clusters counted the read channel with the lane channel, gave
both the stronger drives, and asked every logic cell there to lie within
150 um of a cluster. The plan and the check of the revision's DEF then give
the following figures.

==========================================  =============  ==============
Figure                                      First plan     Revision
==========================================  =============  ==============
Clusters (strong)                           37 (10)        61 (35)
Spare, diode and tie cells, of 854          407            671
Logic cells over their limit                0              0
Farthest logic cell                         289.8 um       296.7 um
99th percentile                             276.0 um       276.0 um
Median                                      151.8 um       117.3 um
Farthest cell in the two channels           (no limit)     138.0 um
Spares' move in legalizing, at most         25.1 um        22.8 um
==========================================  =============  ==============

The revision's figures are from ``make spare-check`` on its DEF, which
places each cluster at the mean of its cells. ``make spare-check-fails``
takes cluster ``c00`` out of that DEF and must fail::

    spare_plan: FAIL, 413 logic cells over the limit (300 um, 150 um in the channels) from a cluster
    spare-check-fails: PASS, the check failed the layout without cluster c00

The 671 cells leave 1,038 of the 1,709 changes allowed to the revision
for later rounds and fixes.

3. Placement, routing and congestion
====================================

The spare step legalized the spares alone into the sites that fill had
held, with every other cell locked, and no cell of the base moved. The
stage's change limit, register and clock-net checks passed again after
it, the 61 tie nets routed without a DRC or antenna violation, and fill
was placed again. The stage's summary reads::

    round added removed resized moved changes  share   nets   drc antenna  result
    1         0       0       0     0       0  0.00%      0     -       -  timing met at 12.658 ns, nothing changed
    spares   671       0       0     0     671  1.57%     61     0       0  61 spare clusters, 671 changes since the base

``make eco79-congestion`` routed the revision and the base again with the
base's adjustments and compared their 715 gcell edges below
``synapse_ram1``::

    demand: higher than the base's on 122 edges, lower on 127
    edges at or over capacity: 255 in the base, 252 in the layout
    edges worse than the base's (more overflow): 0
    compare_congestion: PASS, 0 edges worse than the base's, 0 edges in one table only

No edge is worse, so no cluster had to move and no edge needed tracing.
The first plan's layout also compared with no edge worse.
``make eco79-congestion-fails`` adds three tracks of demand to every edge
of the revision's table and fails on 534 edges, as it must.

4. The revision
===============

The revision's layout now differs from its start by the spares alone, so
the frozen check judges it. It passed with the frozen table as it was and
gave ``cells_added`` 549, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0 and ``nets_rerouted`` 126. It counts the spares and ties,
not the 122 spare diodes, where the ECO stage counts 671. An
``except = ["spare*"]`` entry was tried first and failed as matching no
change (``frozen.except names that match no change: spare*``), since the
check sees no change of logic in spares whose outputs are open, so the
table stays without it. The two ``tool:`` rows that the revision carried
in release 1.3 no longer fail and were removed, and ``signoff/pending``
with them.

The netlist of the revision, spares unconnected, was proved against the
frozen RTL by ``make equiv`` and by sign-off's ``equiv`` and ``rtl``. The
scan shift passed through all 8 chains, and the reset timing check passed
on the revision's ECO database, as for the grade. The spike-window power
was measured again by ``make power-eco79-window``. The figures of release
1.3's revision and of the revision with its spares are given below, from
the release run of Record 15 and the record run on ``e5a92c3``.

=====================================  ================  ================
Figure                                 Release 1.3       With spares
=====================================  ================  ================
Placed cells (sign-off)                42,737            43,408
Cell area                              486,807 um2       491,249 um2
Wire length                            3,501,577 um      3,503,549 um
Vias                                   348,042           349,759
Setup at ss, func, 12.658 ns           +1.646475 ns      +1.646418 ns
Setup at ss, shift                     +10.646836 ns     +10.646835 ns
Hold at ff, func and shift             +0.048433 ns      +0.048457 ns
Power, whole run                       131.354 mW        131.355 mW
Power, spike window                    146.19 mW         146.19 mW
Leakage                                0.13512 mW        0.13513 mW
Static IR drop                         16.671 mV         16.672 mV
                                       (0.9262%)         (0.9262%)
Frozen check                           tool: row         passed, 549 added
Sign-off                               FAIL (two tool:   PASS, 31 passed
                                       rows)
=====================================  ================  ================

No logic net changed, so the figures move only by the tie nets' wire and
coupling and the spares' leakage, as expected. Over the spike window the
revision draws 146.188 mW, as before to the hundredth of a milliwatt
(``make power-eco79-window`` on ``8faf3e4``), so the derivative's goal of
134.19 mW stands. The revision's views were
written again and committed with the spare list (``8264dcc``).

5. The metal-only trial
=======================

The trial makes an entry of the synapse unpack lane whose weight is zero
raise no request to the bank queues: a sparse entry with bits [6:3] zero,
or a dense entry with bits [7:3] zero. It is a test of the method and is
not delivered as a revision.

5.1 The patched copy
--------------------

``eco/zero_weight.patch`` adds a ``weight_zero`` term to
``nt_unpack_lane`` and gates ``word_request`` with it. ``make trial-rtl``
copies ``rtl/`` to ``build/trial/rtl``, applies the patch with no fuzz and
writes the copy's design file, and ``make trial-rtl-check`` shows that the
patch applies to a fresh copy and changes that one file. A copy of the
patch with one context line altered fails there. The results on the copy
are given below.

=========================================  ==================  ==================
Figure                                     Frozen RTL          Patched copy
=========================================  ==================  ==================
Locked testbench, all runs                 pass                pass (16 of 16 items)
``updates_per_cycle`` (workload)           3.723               3.924
``sweep_cycles`` (workload)                270                 270
Synthesized cells (synthesis report)       25,619              25,583
Equivalence of its netlist with its RTL    equivalent          equivalent
=========================================  ==================  ==================

Adding zero never changes a sum, so every result of the bench stands. The
workload's updates per cycle, as the bench counts them, rise by 5.4%. The
copy's netlist was also checked once by hand against the frozen RTL, and
the check found them different, so the proof sees the change.

5.2 Cut points and spares
-------------------------

``scripts/trial_cut_points.py`` simulated the revision's netlist against
the equivalence reference of the frozen RTL with 8 runs of 2,048 random
patterns, all 7,834 registers matched by name. Every lane's
``entry_valid`` reaches its request gates through a chain of two
inverters, and every weight bit exists as a net in one polarity or the
other. The change per lane is a NAND4 of four weight bits (any of them
set) and an OAI21 of that, the fifth bit and ``entry_valid``, whose output
replaces the first inverter's output at the second inverter's input. Lane
3 has ``entry_valid`` only in the inverted polarity and takes an inverter
as well. The script applied its proposal to the netlist in memory and
found all 18,883 compare points equal to the patched reference, and it
failed a proposal with one sink pin left on its old net.

``flow/eco_metal.tcl`` took for each gate the nearest free spare of its
kind to the pins that the gate joins, and used 9 spares from 5 clusters.

====  ====  =======  ===================  ==========  ===============
Lane  Step  Cluster  Cell                 Kind        Distance (um)
====  ====  =======  ===================  ==========  ===============
0     1     c22      ``nand4_2``          NAND4       54
0     2     c26      ``o21ai_2``          OAI21       31
1     1     c25      ``nand4_2``          NAND4       59
1     2     c22      ``o21ai_2``          OAI21       48
2     1     c24      ``nand4_2``          NAND4       61
2     2     c24      ``o21ai_2``          OAI21       165
3     1     c26      ``nand4_2``          NAND4       274
3     2     c21      ``inv_4``            Inverter    91
3     3     c21      ``o21ai_2``          OAI21       135
====  ====  =======  ===================  ==========  ===============

The distance is from the spare to the mean of the pins that it joins. No
tie output and no spare diode was needed.

5.3 Routing and layers
----------------------

The changed nets were routed on met1 to met3 with antennas cured by metal
bridges alone, and the routing ended with no DRC and no antenna
violation (OpenROAD's check of the DEF: 0 violations). No cell was added,
removed or moved, fill included. ``scripts/def_layer_changes.py`` compared
the trial's DEF with the revision's::

    nets: 43361 before, 43370 after, 9 new, 0 gone
    components: 483908 before, 483908 after, 0 changed in master, place or orientation, 0 gone, 0 new
    special nets: unchanged
    layer  nets  shapes added  shapes removed
    li1       41            56              50
    mcon      41            56              50
    met1      41           563             151
    via       40           229              21
    met2      40           535              40
    via2      24           105               3
    met3      24           209               5

A stepping would remake the li1, mcon, met1, via, met2, via2 and met3
masks. li1 and mcon change because every new connection to a cell pin is
an mcon with its li1 enclosure. A first route on every layer had also
changed via3 to met5, and the trial's routing was then held to met1 to
met3.

5.4 Timing of the changed paths
-------------------------------

The worst setup path at ss through each lane's cut pin, on the sign-off
extraction at 12.658 ns, before the change (the revision) and after it,
is given below. All end at the scatter's ``lane_offset`` registers of
queue 2.

====  ===================  ==========  ==========  =============  ==========
Lane  Cut pin              Before      First plan  Revision,      Revision,
                                                   every layer    met1 to met3
====  ===================  ==========  ==========  =============  ==========
0     ``rebuffer23506/A``  +2.628 ns   -1.893 ns   -1.184 ns      -1.154 ns
1     ``rebuffer23504/A``  +2.665 ns   -6.705 ns   -0.889 ns      -0.844 ns
2     ``rebuffer23468/A``  +2.715 ns   -2.115 ns   -2.192 ns      -1.824 ns
3     ``rebuffer23507/A``  +3.145 ns   -1.134 ns   +0.493 ns      +0.452 ns
====  ===================  ==========  ==========  =============  ==========

The first plan's column also took one cluster per lane, and the revision's
columns one spare per gate. Lane 3 meets the +0.05 ns bar and lanes 0 to 2
miss it. Before the change ``entry_valid`` reaches the cut pins at 7.82 to
8.38 ns on these paths, and the request term has about 5.4 ns of scatter
logic ahead of it. The weight bits come from the fetch's word buffer
through 11 to 16 levels of logic and reach the new gates at about 10.0 ns,
some 2.2 ns later, so even gates of no delay would leave lane 0 only
about +0.45 ns. Lane 2's path after the change, in part::

    Startpoint: u_integrate.u_fetch.u_words.read_place[0]$_DFFE_PN1P_
    Endpoint: u_integrate.u_scatter.g_queue[2].u_queue.lane_offset[6]$_DFF_PN0_
       0.079    1.752   12.000 v spare_c24_o21ai/Y (sky130_fd_sc_hd__o21ai_2)
       0.054    0.609   12.610 ^ rebuffer23468/Y (sky130_fd_sc_hd__clkinv_4)
                        17.645   data arrival time
                        -1.824   slack (VIOLATED)

The OAI21 of lane 2 drives 79 fF of wire to its sink. Its paths are listed
as a miss (section 8).

5.5 Sign-off of the trial
-------------------------

``make eco-metal-trial`` on a clean checkout of ``e5a92c3``, ``build/``
empty and an empty environment, built the base and the revision, the
patched copy and its proof, the change, its GDS and the proof of its
routed netlist against the copy (equivalent), and ran the trial's whole
sign-off into ``build/eco_metal/signoff``. It took 55 minutes 40 seconds:
10 minutes to the revision's database, 50 seconds for the cut points,
31 seconds for the change and its routing, 4 minutes for the antenna
check, the layer list and the GDS, and 38 minutes of sign-off. The run
ended in::

    SIGNOFF FAIL neuro_tile_eco79_trial (not signed off): 27 passed; failed: frozen, slack, electrical, record; not applicable: rebuilt, levels, faults

The checks it judged and passed are lock, size, design, structure, bench,
equiv, rtl, crossings, coverage, mutants, gatesim, placement, grid,
macros, antenna, routing, drc, lvs, parasitics, corners, clocks,
exceptions, sdc, constrained, power, ir and goals. The four that failed
did so for these reasons.

* ``frozen``: its table listed li1 to met3, the layers that the change may
  touch, under ``layers``, which names the layers to keep, and the check
  failed each of the seven. Its other six items (base layers, ports, pins,
  pin order, outline and clock tree) passed. With the list corrected to
  via3, met4, via4 and met5 (``54b4d10``), the frozen check alone passed
  10 of 10 items on the same DEF.
* ``slack``: setup at ss in func mode, -1.506 ns on lane 2's path, 46 of
  24,225 endpoints missing.
* ``electrical``: slew over 0.5 ns on 52 pins and capacitance over the
  limit on 4 pins at ss, worst ``spare_c24_o21ai/B1`` at 3.426 ns and its
  driver ``_34039_`` at 72.95 fF against 29.31 fF.
* ``record``: ``runs/signoff.csv`` holds no figures of the trial, which is
  not delivered and was never run with ``--record``.

With the table corrected, ``make eco-metal-trial`` ran again on a clean
checkout of ``1e5105f`` in 61 minutes and ended in::

    SIGNOFF FAIL neuro_tile_eco79_trial (not signed off): 28 passed; failed: slack, electrical, record; not applicable: rebuilt, levels, faults

Its frozen check passed all 10 items there, and the other checks gave
the results of the first run.

``rebuilt`` had no view to compare, since the trial has no hand-off, and
``levels`` and ``faults`` had nothing to judge, as on the revision. Hold
passed (+0.048 ns), and so did the static IR drop (0.926%) and power
(131.35 mW over the whole run).

The lanes' cut pins timed by the flow's timer on sign-off's own
parasitics, which gives lane 2 the -1.506 ns of sign-off's report, read as
follows.

====  ===================  ===============  ===============
Lane  Cut pin              Revision         Trial
====  ===================  ===============  ===============
0     ``rebuffer23506/A``  +2.811 ns        -0.916 ns
1     ``rebuffer23504/A``  +2.893 ns        -0.555 ns
2     ``rebuffer23468/A``  +2.946 ns        -1.506 ns
3     ``rebuffer23507/A``  +3.349 ns        +0.785 ns
====  ===================  ===============  ===============

6. Base, grade and derivative unchanged
=======================================

The base, the grade and the derivative carry no spares, and their build
steps are those of release 1.3. The ECO stage's extraction moved to a
shared file and its spare step runs only when the revision's plan is
given, so the grade's stage runs the same commands. Each was rebuilt on a
clean checkout of ``8faf3e4`` with ``build/`` empty, by its release run,
and compared with ``cmp`` to the files of release 1.3's release runs on
``56625d7``. All are byte-identical.

=========================  ========================  ====================
File                       sha256 (first 16 digits)  Against release 1.3
=========================  ========================  ====================
Base, synthesized netlist  ``4bf44bd0694fe587``      identical
Base, routed DEF           ``aac04afebe7fa604``      identical
Grade, routed DEF          ``d3bdafc1be067092``      identical
Derivative, netlist        ``8860d92a940352a4``      identical
Derivative, routed DEF     ``0000938eb918536c``      identical
=========================  ========================  ====================

The grade shares the base's netlist. The base's netlist and DEF were also
byte-identical in the record and trial checkouts of ``e5a92c3``, and the
revision's DEF was the same in both (sha256 ``2a1191a8375b5b80``).

7. Sign-off runs
================

The revision's views were committed first (``8264dcc``), and its frozen
table and ``signoff/pending`` settled on a run of the frozen check alone
(``e5a92c3``). One run of ``make signoff-eco SIGNOFF_FLAGS=--record`` on a
clean checkout of ``e5a92c3``, with ``build/`` empty and an empty
environment, rebuilt the base and the revision with its spares, made its
own checks and ended::

    PASS  power        4 of 4 items passed, 618 s
    PASS  drc          3 of 3 items passed, 2314 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=25610 ... cell_area_um2=4.9125e+05 wire_length_um=3.5035e+06 power_mw=131.36 period_ns=12.658 setup_slack_ns=1.6464 hold_slack_ns=0.048457 ...
    SIGNOFF PASS neuro_tile_eco79: 31 passed; not applicable: levels, faults, record

It took 54 minutes. Its new rows of ``runs/signoff.csv``, among them
``cells_changed`` 549, were committed alone (``8faf3e4``). The trial's
whole sign-off ran beside it on another clean checkout of ``e5a92c3``
(section 5.5).

The release runs were made on clean checkouts of ``8faf3e4``, each with
``build/`` empty and an empty environment, with
``SIGNOFF_FLAGS=--release``, two at a time: ``make signoff`` and ``make
signoff-lp`` first (48 and 49 minutes), then ``make signoff-eco`` and
``make signoff-eco95`` (62 and 59 minutes). They ended in::

    SIGNOFF PASS neuro_tile: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS neuro_tile_eco79: 32 passed; not applicable: levels, faults
    SIGNOFF PASS neuro_tile_eco95: 32 passed; not applicable: levels, faults
    SIGNOFF PASS neuro_tile_lp: 31 passed; not applicable: frozen, levels, faults

The record checks passed 17 of 17 (base), 18 of 18 (revision), 18 of 18
(grade) and 17 of 17 (derivative), so the base's, the grade's and the
derivative's figures equal release 1.3's and the revision's equal its
record run. The revision now passes every check, its frozen check and its
``cells_*`` goals among them. ``make signoff-eco95`` still ends in a
failure after its sign-off run, as in release 1.3, because the congestion
comparison with the base fails on its one edge. ``make
power-eco79-window`` ran beside the first pair on ``8faf3e4``.

8. What failed or went unchecked
================================

* The trial misses the +0.05 ns bar on lanes 0 to 2: on the flow's
  extraction the worst paths through their cut pins end at -1.154,
  -0.844 and -1.824 ns, and at sign-off the worst setup path is lane 2's,
  ``u_integrate.u_fetch.u_words.read_place[0]`` to
  ``u_integrate.u_scatter.g_queue[2].u_queue.lane_offset[6]``, at
  -1.506 ns with 46 endpoints missing. The weight bits reach the new
  gates about 2.2 ns after ``entry_valid`` reached the cut, so even gates
  of no delay would leave lane 0 about +0.45 ns (section 5.4). The one
  revisit of the channel clusters is spent.
* The trial breaks the slew and capacitance limits on 52 pins at ss: the
  drivers of ``entry_valid`` that the new OAI21 gates read are the
  netlist's own small cells (``_34039_``, a ``nor3_1``, drives 72.95 fF
  against 29.31 fF, with a slew of 3.426 ns at ``spare_c24_o21ai/B1``).
  A metal-only change cannot resize them, and the trial used no spare
  buffer for them.
* The revision's worst SRAM path classes were not read again, and the
  README gives release 1.3's figures for them.
* ``frozen.except = ["spare*"]``, which was asked for, fails on the
  revision as matching no change, since the check finds no change of logic
  in spares whose outputs are open. The revision's frozen table is kept
  without it and passes.
* The frozen check counts 549 cells added, the spares and ties without the
  122 spare diodes, where the ECO stage counts 671.
* The trial's spare choice takes, gate by gate, the nearest free spare of
  its kind to the mean of the pins it joins. It was not tried against a
  choice that weighs the driving cells' strength.
* The sign-off extraction is written out twice, in the base's fix stage
  and in ``flow/extraction.tcl``, because the base's scripts stay as they
  were at the freeze.
