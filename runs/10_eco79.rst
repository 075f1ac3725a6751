============================================
Record 10: The 79 MHz revision by timing ECO
============================================

1. The ECO round
================

``make pnr-eco`` started from the routed base of Record 9 and timed it at
12.658 ns on the flow's sign-off extraction (maximum RC at ss, minimum at
ff), in both modes, with the mesh budgets at 45% of that period
(5.696 ns). The base has 90,489 instances, fill and decap left out, so the
limit of 4% is 3,619. The round's summary is given below.

=========  =====  =======  ==========  ==========  =========  =========  =====  ====
Database   Mode   Period   Setup, ss   Setup, ff   Hold, ss   Hold, ff   Slew   Cap
=========  =====  =======  ==========  ==========  =========  =========  =====  ====
base       func   13.157   +1.925      +5.042      +0.359     +0.074     0      0
base       func   12.658   +1.650      +4.793      +0.359     +0.074     0      0
base       shift  40.000   +10.629     +12.041     +0.359     +0.074     0      0
=========  =====  =======  ==========  ==========  =========  =========  =====  ====

Nothing fails at 12.658 ns, so round 1 changed nothing: its change list
holds the header alone, no net was routed again, and the revision's DEF is
the base's. OpenROAD's antenna check of the revision reads no violation,
with the base's eight ratios at 90% or more. No change was added for
margin. The stage stops a round that would pass its limit, and ``make
eco-limit-fails`` shows it on a bad input, one round at 10.5 ns with a
limit of 0.01%::

    Error: eco.tcl, 547 eco: round 1 would change 12 instances, over the limit of 9 (0.01% of 90489)
    eco-limit-fails: PASS, the round stopped on the change limit

2. Hand-off views
=================

``make views`` wrote the views of both revisions, and ``make check-views``
read each back at ss and ff. The worst slack of each mesh port group in
the top that reads only the Liberty and LEF, against the routed tile's flat
timing, is given below (the difference in parentheses).

=============  =====  ====================  ====================  ====================  ====================
Ports          Check  Base, ss              Base, ff              79 MHz, ss            79 MHz, ff
=============  =====  ====================  ====================  ====================  ====================
west inputs    setup  +3.199 (-0.001)       +5.762 (-0.001)       +2.924 (-0.001)       +5.488 (-0.001)
west inputs    hold   +0.585 (-0.001)       +0.115 (0.000)        +0.585 (-0.001)       +0.115 (0.000)
east inputs    setup  +1.923 (+0.001)       +5.371 (0.000)        +1.648 (+0.001)       +5.096 (0.000)
east inputs    hold   +0.771 (-0.002)       +0.194 (0.000)        +0.771 (-0.002)       +0.194 (0.000)
west outputs   setup  +2.362 (-0.008)       +5.307 (-0.002)       +2.087 (-0.008)       +5.033 (-0.002)
west outputs   hold   +1.546 (0.000)        +0.479 (-0.001)       +1.546 (0.000)        +0.479 (-0.001)
east outputs   setup  +3.144 (-0.003)       +5.597 (-0.001)       +2.869 (-0.003)       +5.323 (-0.001)
east outputs   hold   +1.145 (+0.003)       +0.355 (-0.001)       +1.145 (+0.003)       +0.355 (-0.001)
=============  =====  ====================  ====================  ====================  ====================

Every group agrees within 8 ps, against the tolerance of 20 ps. A fast
view written on the slow RC (``make check-views-fails``) failed all eight
comparisons, by 43 to 203 ps::

    FAIL  west_outputs setup  flat   5.310  views   5.106  difference -0.203 ns
    check-views-fails: PASS, the check failed the fast view on the slow SPEF

3. Sign-off
===========

``make signoff-all SIGNOFF_FLAGS=--record`` on the clean checkout of
commit ``fe83f40`` (Record 9) went on, after the base, to the revision:
the ECO stage, its GDS, the scan shift of its netlist (all eight chains),
its views and their read-back, and its whole sign-off run at 12.658 ns,
which ended in::

    OPEN  frozen       0 of 1 items passed, 29 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  drc          3 of 3 items passed, 2523 s
    OPEN  goals        5 of 9 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN neuro_tile_eco79 (not signed off): 29 passed; open: frozen, goals; not applicable: levels, faults, record

Every check that can judge the revision passed. The frozen check stops on
a final layout equal to its start, which is what an ECO that changes
nothing leaves, so it gives no verdict and none of the figures
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
that four goals bound. Both stand in ``signoff/pending`` with reasons that
start with ``tool:``, and the ECO stage's change list, from its own
comparison of the databases by instance, master and location, stands in
for them (empty). The other goals, the period of 12.658 ns among them,
passed. The worst paths at 12.658 ns from the sign-off timing are given
below; hold and the shift mode are those of the base, whose layout this is.

=====  ======  =====  =========  ==================================  ========================================
Mode   Corner  Check  Slack      Start                               End
=====  ======  =====  =========  ==================================  ========================================
func   ss      setup  +1.647 ns  ``east_ready``                      ``u_sweep.u_egress.buffer[28]``
func   ff      setup  +4.765 ns  ``u_sweep.state_ram1``              ``u_sweep.state_capture1[11]``
func   ss      hold   +0.393 ns  ``scan_in[6]``                      ``u_sweep.u_pipe0.write_data[30]``
func   ff      hold   +0.048 ns  ``west_data[30]``                   ``u_integrate.u_ingress.buffer[1][8]``
shift  ss      setup  +10.65 ns  ``u_config.response_rdata[26]``     ``u_ring.taken_rdata[26]``
shift  ff      hold   +0.048 ns  ``west_data[30]``                   ``u_integrate.u_ingress.buffer[1][8]``
=====  ======  =====  =========  ==================================  ========================================

The workload's power at 12.658 ns is 131.4 mW and the static drop 0.93%
(16.7 mV) on ``VPWR``. ``runs/signoff.csv`` holds the figures of both
names.

The ECO stage then headed its change list and summary with their make
target, and both joined the revision's committed views. ``make
signoff-eco`` on the same checkout, brought to commit ``177047a``, made
the revision again (the base's stages did not run, their inputs being
unchanged), passed ``make eco-limit-fails``, the scan shift and the
read-back of the views, and ended its whole sign-off run in::

    PASS  rebuilt      9 of 9 items passed, 1 s
    OPEN  frozen       0 of 1 items passed, 22 s
    PASS  drc          3 of 3 items passed, 2701 s
    OPEN  goals        5 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN neuro_tile_eco79 (not signed off): 30 passed; open: frozen, goals; not applicable: levels, faults

with the same figures.

4. Not run or open
==================

* The revision's sign-off is OPEN on the two ``tool:`` rows above, so
  release 1.0 is not declared and no release run was made.
* The change list is empty, so the ECO's repair, incremental routing and
  antenna repair have run only once, at 11.6 ns on the base of Record 8
  while the stage was written (8 cells resized and 2 moved, 16 nets
  routed again, no DRC or antenna violation, and the frozen check passed
  all six kept items on that result), not on the frozen base.
