===============================================
Record 15: The low-power derivative at 79 MHz
===============================================

1. The derivative and its rules
===============================

All 18 SRAM port clocks of the base run on ``clk`` in every cycle, and the
kit's Liberty charges each port's clock 27.6 pJ a cycle on a 512x32 macro
and 19.2 pJ on a 256x32 macro, selected or not. The derivative
``neuro_tile_lp`` gates each port's clock with its own clock gate, enabled
by the port's select, and is a new layout from the same RTL, outline, pins
and floorplan, closed at 12.658 ns (Specification, section 13). Its target
is power over the workload's operating window at least 12 mW below the
79 MHz revision's on the same window and period.

The define ``NT_SRAM_CLOCK_GATING`` reaches synthesis, the equivalence
reference and the simulations through ``RTL_DEFINES``, and the sign-off
design file ``design_lp.json`` sets it for the design and the bench. The
derivative is built in ``build/lp`` (``make pnr-lp``) with the SRAM corner
views in every stage and a repair period of 12.658 ns, and signed off by
``make signoff-lp`` against ``signoff/neuro_tile_lp.toml``.

2. The revision before any change
=================================

The workload run was measured on the RTL at 12.658 ns with the ring at
50 ns (``make workload-window``, a probe beside the bench that reads the
ports and the SRAM selects). The memories are loaded over the ring from
979 ns to 1,422,029 ns. The first spike packet is taken on the west port
at 1,422,741.213 ns and the last barrier leaves east at 1,488,360.285 ns,
so the operating window is 65,619.1 ns (5,185 clk edges), 4.36% of the
1,505,030.9 ns run. The ring polls the status register inside the window
and reads the states back after it, for the last 1.1% of the run. Each
port's share of selected edges is given below, over the window and over
the run. The gating does not change the selects, and the run with the
define gives the same table.

==============  ====  ============  ==========  ============  =======
Macro           Port  Window edges  Window (%)  Run edges     Run (%)
==============  ====  ============  ==========  ============  =======
axon_map_ram    0     0             0.00        256           0.22
axon_map_ram    1     1,720         33.17       1,720         1.45
synapse_ram0    0     0             0.00        512           0.43
synapse_ram0    1     3,440         66.35       3,440         2.89
synapse_ram1    0     0             0.00        512           0.43
synapse_ram1    1     3,440         66.35       3,440         2.89
accum_ram0      0     4,127         79.59       4,639         3.90
accum_ram0      1     4,071         78.51       4,071         3.42
accum_ram1      0     3,747         72.27       4,259         3.58
accum_ram1      1     3,715         71.65       3,715         3.12
accum_ram2      0     4,179         80.60       4,691         3.95
accum_ram2      1     4,146         79.96       4,146         3.49
accum_ram3      0     3,755         72.42       4,267         3.59
accum_ram3      1     3,720         71.75       3,720         3.13
state_ram0      0     1,024         19.75       1,288         1.08
state_ram0      1     1,024         19.75       1,024         0.86
state_ram1      0     1,024         19.75       1,288         1.08
state_ram1      1     1,024         19.75       1,024         0.86
==============  ====  ============  ==========  ============  =======

The revision's layout of release 1.2 (sources ``7328cc5``, ``build/eco``)
was then measured by sign-off's power check alone, each run with its own
output folder (``make power-eco79-window``): once over the window
(``signoff/neuro_tile_eco79_window.toml``, the revision's configuration
with ``from_ns`` and ``to_ns``) and once over the whole run with the
released configuration unchanged::

    PASS  power        4 of 4 items passed, 226 s
            note: activity is counted from 1.42274e+06 to 1.48836e+06 ns of the run's 1.50503e+06
    figures: power_mw=146.19

    PASS  power        4 of 4 items passed, 242 s
    figures: power_mw=131.35

The nine macros' internal power in ``power/instances.tsv`` is their clock
pins' energy alone: 4.364 mW for each 512x32 macro and 3.030 mW for each
256x32 macro (two ports at 27.6 or 19.2 pJ and 79 MHz), 35.27 mW in all,
over the window and over the run. The 8 mW per macro for the array and
its grid (72 mW) come on top. The derivative's goal is therefore
146.19 - 12 = 134.19 mW over the window.

3. The base unchanged
=====================

Without the define the wrappers elaborate as before, and the flow's new
steps act only where an SRAM clock gate exists. Release 1.2's commit
``7328cc5`` and the head with the derivative (``22b2061``) were each
cloned afresh, with ``build/`` empty, and built with ``make pnr-fix``. The
two synthesized netlists and the two routed DEFs were compared with
``cmp`` and are byte-identical::

    4bf44bd0694fe5872409691bf3593efcc017d1eee250e7fdb9eb168862ed6932  build/synth/neuro_tile.v
    aac04afebe7fa60465c8a86cbcd2935e188270183ee9e2fdf1ca936c185b0341  build/pnr/neuro_tile.def

The revision and the grade start from that DEF by the ECO stage, which
did not change.

4. Layout
=========

Synthesis with the define gives 24,193 cells against the base's 25,619
(synthesis report),
with 152 clock gates (``sdlclkp``) against 134, the 18 SRAM port gates
more. The rest of the netlist is mapped afresh and differs. Each SRAM gate
is placed just outside its macro's halo across from the clock pin that it
drives, and legalized with the other cells.

4.1 Clock tree
--------------

In the first build the gates stayed in the tree while it was built. The
tree builder balanced the SRAM pins behind them with the flops (within
-0.11 to +0.14 ns at ss), but it took 1,431 buffers on ``clk`` for it,
against the base's 832, at a latency of 5.17 to 5.34 ns against 4.18 to
4.56 ns::

    [INFO CTS-0018]     Created 1431 clock buffers.
    [INFO CTS-0901]  Latency 5167.5 - 5337.5 ps, skew 170.0 ps, largest slew at a register 162.5 ps, wire 281016 um

Those buffers would have cost part of the saving, so the gates now leave
the tree while it is built, and each gate's clock pin is joined afterwards
to the net, among those that ``clk`` reaches through buffers alone, whose
arrival with the gate's delay comes nearest the flops' mean at ss; ten
nets are tried in turn and each is timed with the gate on it. The first
such attempt also offered nets behind other clock gates and nets of data
buffers that the clock trace walked through a flop, and was corrected
before any result was kept. The tree then has 974 buffers on ``clk``::

    [INFO CTS-0018]     Created 974 clock buffers.
    [INFO CTS-0901]  Latency 3598.9 - 3721.5 ps, skew 122.6 ps, largest slew at a register 188.9 ps, wire 273548 um

The flops' arrival and the SRAM clock pins against the flops' mean are
given below at the tree stage (placement estimates) and after routing,
from each stage's clock report.

=====================  ========  ===============  ===============  ================
Figure                 Corner    Base, tree       Derivative,      Derivative,
                                 stage            tree stage       routed
=====================  ========  ===============  ===============  ================
Flop mean (ns)         ss        4.322            3.648            3.557
Flop spread (ns)       ss        0.137            0.256            0.414
Flop mean (ns)         ff        1.718            1.450            1.414
SRAM pins to mean      ss        -0.060 to        +0.033 to        -0.064 to
(ns)                             +0.088           +0.219           +0.261
Clock buffers (clk     -         856              998              998
and ring_clk)
=====================  ========  ===============  ===============  ================

After routing the base's SRAM pins read -0.122 to +0.106 ns against the
mean. When each gate was joined, its SRAM pin read +0.037 to +0.226 ns
against the mean, and 15 of 18 lay within 0.14 ns. At the end of the tree
stage, after the repairs, 13 lie within it. ``state_ram1`` port 0
(+0.219 ns), ``synapse_ram1`` port 0 (+0.216 ns), ``accum_ram3`` port 1
(+0.208 ns), ``accum_ram2`` port 1 (+0.207 ns) and ``state_ram0`` port 0
(+0.177 ns) are later. For the first three no earlier trunk net runs near
the gate. The two accumulator ports share one tap net and moved from
+0.06 and +0.04 ns when joined to their final figures during the stage's
repairs, which were not traced.

4.2 Reset tree, routing and timing
----------------------------------

The core reset's tree was built with 24 stages on this placement, and its
latest arrival at a clear pin was 7.61 ns at ss from the synchronizer's
clock pin, over the flow's bound of 7.5 ns, which was set when the base's
tree first gave 6.65 ns. Its recovery slack at 12.658 ns is 4.93 ns, so
the derivative's bound is 8.5 ns (``PNR_RESET_TREE_BOUND``). Global routing
overflowed by no track at the end, and its tightest area reads 105%, at
(938.4, 510.6) um, as the base's 105% at (869.4, 303.6) um. The fix stage
leaves no antenna violation and 10 ratios at 90% of their limit or more
(the base 8). Sign-off's timing checks alone on the routed derivative
(``--only slack,electrical,clocks,sdc,constrained,exceptions``) passed::

    figures: period_ns=12.658 setup_slack_ns=1.8642 hold_slack_ns=0.050312 timed_endpoints=45087

The worst paths through the SRAM pins at 12.658 ns (``make sram-paths``
on the derivative's database and on the revision's) are given below.

============================  ===========  ===========
Path, corner                  Revision     Derivative
============================  ===========  ===========
From an SRAM output, ss       +2.785 ns    +2.619 ns
Into an SRAM input, ss        +4.096 ns    +3.450 ns
Into an SRAM input, hold ff   +0.238 ns    +0.101 ns
From an SRAM output, hold ff  +6.385 ns    +6.329 ns
============================  ===========  ===========

Hold into the SRAM inputs at ff is the figure that the late SRAM clock
pins take from. Its worst path on the derivative ends at ``state_ram1``
``din0[9]``, whose clock is 0.219 ns late.

5. Checks of the derivative
===========================

The derivative's own checks were made on its routed database before the
record run, and again inside it.

* Equivalence of the routed netlist with the RTL under the define:
  EQUIVALENT (exit 0).
* Reset timing at 12.658 ns: 3 passed, among them the new item (c), hold
  from the second reset stage to the 18 gate enables, all 18 reached,
  worst +0.712 ns.
* Scan shift through all 8 chains (7,722 and 105 flops): passed.
* Views and read-back: 12 of 12 port groups at ss and at ff.
* Two tiles on the ring: passed.
* Four-state reset simulation of the RTL and the netlist: it failed at
  first, since its probe sampled each macro's ``csb`` on the falling edges
  of the macro's own ``clk0``, which stops in reset once gated, and counted
  1 of 13 reset cycles on every macro. The probe now samples on the tile's
  ``clk``, which the base's ``clk0`` equals, and passes on the derivative
  and the base.
* Function checks with the define (``make function-lp``): bench, coverage
  and mutants passed. One mutant of the 30 drawn over all modules
  survives: ``clk`` inverted at the clock pin of
  ``accum_ram0.u_clock_gate0``. In simulation without delays a port
  clocked on the falling edge reads and writes the same words, and the
  bench may not reach inside the design to see the port clock, so it is
  listed. A mutant that holds ``state_ram0.u_clock_gate0``'s enable at 1
  was set aside by the sign-off command's rule on idle RAM pins. The
  wrappers' assertion on a port clock rising while unselected serves in
  every bench run, but the mutants run without assertions.

6. Before and after
===================

The figures below compare the 79 MHz revision of release 1.2 with the
derivative at 12.658 ns. The power figures come from the runs of
section 2 and the power checks of the derivative (``--only power`` on
``signoff/neuro_tile_lp.toml`` and ``signoff/neuro_tile_lp_run.toml``,
commit ``c58b155``; the record run of section 7 gave the same window
figure). Setup, hold, IR drop and the sign-off cell count are the
revision's release runs of Record 14 and the derivative's record run, the
clock figures the tree stage's reports.

=======================================  ==================  ==================
Figure                                   Revision            Derivative
=======================================  ==================  ==================
Power over the window                    146.19 mW           128.55 mW
Power over the whole run                 131.35 mW           96.78 mW
SRAM clock-pin power, window             35.27 mW            17.84 mW
SRAM clock-pin power, whole run          35.27 mW            0.84 mW
Clock network power, window              12.36 mW            12.23 mW
Clock gates of the SRAM ports, window    none                0.08 mW
Setup at ss (sign-off)                   +1.646 ns           +1.864 ns
Hold at ff (sign-off)                    +0.048 ns           +0.050 ns
Flop mean insertion at ss (tree stage)   4.32 ns             3.65 ns
SRAM pins to the flop mean, ss (tree     -0.06 to +0.09 ns   +0.03 to +0.22 ns
stage)
Clock buffers                            856                 998
Tightest global-route area               105%                105%
Static IR drop                           0.93% (16.7 mV)     0.88% (15.9 mV)
Cells synthesized (sign-off count)       25,610              24,184
Cells routed, without tap, fill, decap   42,746              42,227
and with the 9 macros
=======================================  ==================  ==================

The window saves 17.64 mW, 5.64 mW more than the target, and the SRAM
clock pins account for 17.43 mW of it.

7. Sign-off runs
================

The derivative's text views were committed first (``c58b155``). One run of
``make signoff-lp SIGNOFF_FLAGS=--record`` on a clean checkout of that
commit, with ``build/`` empty and an empty environment, rebuilt the
derivative from synthesis to GDS, made its own checks and ended::

    PASS  power        4 of 4 items passed, 440 s
    PASS  drc          3 of 3 items passed, 2769 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=24184 ... power_mw=128.55 period_ns=12.658 setup_slack_ns=1.8642 hold_slack_ns=0.050312 ...
    SIGNOFF PASS neuro_tile_lp: 30 passed; not applicable: frozen, levels, faults, record

It took 59 minutes. Its IR drop is 0.88% (15.9 mV), its sign-off
``synth_cells`` 24,184, and its clock skew 0.456 ns. Its rows of
``runs/signoff.csv`` were committed alone (``56625d7``), and the release
runs of all four configurations were made on that commit.

The release runs were made on clean checkouts of ``56625d7``, each with
``build/`` empty and an empty environment, with
``SIGNOFF_FLAGS=--release``, two at a time: ``make signoff-lp`` and ``make
signoff`` first (61 and 60 minutes), then ``make signoff-eco`` and ``make
signoff-eco95`` (65 and 68 minutes). They ended in::

    SIGNOFF PASS neuro_tile: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF FAIL neuro_tile_eco79 (not signed off): 30 passed; failed: frozen, goals; not applicable: levels, faults
    SIGNOFF PASS neuro_tile_eco95: 32 passed; not applicable: levels, faults
    SIGNOFF PASS neuro_tile_lp: 31 passed; not applicable: frozen, levels, faults

The derivative's release run read its record figures back (record 17 of
17), among them 128.55 mW over the window. The base's, the revision's and
the grade's record checks passed with 17 of 17, 17 of 17 and 18 of 18
figures, so their figures equal release 1.2's. The revision fails on its
two ``tool:`` rows alone: its frozen check, tried again with signoff 1.6d
on this day, still stops with "frozen.start is the final layout itself",
and its ``cells_*`` goals have no figures. ``make signoff-eco95`` ends in a
failure after its sign-off run, as in release 1.2, because the congestion
comparison with the base still fails on its one edge.

8. What failed or went unchecked
================================

* One make call on the derivative's folders without its settings ran its
  stages again as the base's and broke its layout while two power runs
  read it. Both runs were stopped and discarded, the layout was built
  again with its settings, and the derivative's picture has a target of
  its own (``make pnr-lp-image``) that carries them.
* Five SRAM clock pins of section 4.1 lie 0.18 to 0.22 ns after the
  flops' mean at the end of the tree stage, outside the 0.14 ns of the
  base's spread, and hold into ``state_ram1`` at ff is +0.101 ns on the
  flow's extraction against the revision's +0.238 ns.
* The probe of section 2 counted, on ``accum_ram0`` port 0, 4,641 edges of
  the gated clock against 4,639 selected edges. The two edges were not
  traced.
* The SRAM power is Liberty's clock-pin energy and 8 mW for each macro,
  which the gating does not change. Glitch power is not counted.
