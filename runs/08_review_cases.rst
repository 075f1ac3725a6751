===============================================
Record 8: Cases of the second review, new base
===============================================

1. Cases
========

A second reading of the plan gave four cases (Design Review, R15 to R18).
Each was first run on the design as it stood at commit ``4f3c08d``, with a
test or check added for it. The results are given below.

=====  ==========================================  =====================  ===========================
Case   Test or check                               Design as it stood     Action
=====  ==========================================  =====================  ===========================
R15    bench run test=forwarding, both halves of    pass                   none, already handled
       one word at bank distances 1 to 6
R16    bench run test=decay, the worked cases of    fail                   loss rounded away from zero
       the specification, section 6
R17    reset timing check (a), rst_n reaches only   fail                   assertion synchronized,
       the first synchronizer stage                                        reset branch to the SRAM
                                                                           select registers
R18    two-tile ring simulation, 17 checks          pass                   none, already handled
=====  ==========================================  =====================  ===========================

The forwarding run was also run on a copy of the bank that forwards only on
a match of word and half, the fault that R15 describes. Five runs failed on
the SRAM wrapper's same-word assertion, the forwarding run among them::

    fail run/test=forwarding: %Error: nt_sram_512x32.v:40: Assertion failed in
    neuro_tile_tb.dut.u_integrate.accum_ram0.same_word_access

The decay run on the update pipeline of ``4f3c08d`` failed at the first
worked case, u = 9 with du = 410, which kept its value::

    fail run/test=decay: BENCH FAIL read 7:32 gave 20024009, expected
    20020008

The reset timing check on the routed layout of Record 7 reached the SRAM
pins from ``rst_n`` through the clear pins::

    FAIL  (a) rst_n reaches first stage only 0 first stage D, 336 SRAM input
              and 7318 other register pins
          reached u_integrate.accum_ram0.u_macro/csb0
          reached u_integrate.accum_ram0.u_macro/web0

The ring stage forwards a RESPONSE whatever its hop count, so the two-tile
simulation passed on the RTL as it stood, with 17 checks for two tiles and
23 for three. A copy of the ring stage that consumes a RESPONSE like a
command fails 7 of the 17 checks, since the second tile answers
BAD_OPCODE in place of the first tile's response.

2. RTL changes
==============

Two RTL changes follow from the cases, each with its reason in its commit.
The loss of a positive current or voltage is now (x * d + 4095) >>> 12. The
rounding bit is formed at stage 3 from the operands, so no adder of the
update pipelines is lengthened. The core reset synchronizer samples
``rst_n`` in both directions. The SRAM wrappers' same-word assertion skips
unknown enables, which now occur after power-up until the reset takes
effect.

3. Layout
=========

The first layout of the new netlist overflowed global routing by 8 gcell
edges, 7 of them at the west mouth of the write channel between
``accum_ram1`` and ``accum_ram2``. The reasons found and the fixes are given
below, each judged at global route.

* The scan-stage repair, with every path met at +0.359 ns, resized 12,840
  cells and added 7,091 buffers (removing 3,104), which added 5% of wire.
  The same stage of Record 7 had started at +0.642 ns and added 630. The
  stage now repairs failing paths only.
* The bank configuration capture registers, which take ``dout0`` in the
  write channel, sat west of the centre column, and their outputs ran east
  again through the same channel. An exclusive fence five rows deep along
  each ``dout0`` face now holds them, as the floorplan asks.
* The accumulate loops of banks 0 and 1 packed the west end of their read
  channel. The target density is now 0.25.
* On global routes two SRAM mask pins at 0.55 ns made repair_design buffer
  55 nets, which overflowed the channel mouth again. Slew misses there now
  go to the fix stage.

The nets that cross the west mouth of the write channel, counted on the
global route guides, are given below.

==============================================  =====  =====  ============
Layout                                          West   East   Both mouths
==============================================  =====  =====  ============
Record 7 (passed with no overflow)              234    157    59
New netlist, flow of Record 7 (8 edges over)    261    175    55
New netlist, capture fences (0 edges over)      202    167    50
==============================================  =====  =====  ============

The reset timing check then failed on the routed layout by 0.62 ns at
12.658 ns. Slew repair had strung all 2,222 clear and preset pins of the
core into one chain of buffers, which reached the registers behind the SRAM
selects 5.2 ns after the edge, and their logic to ``web0`` took 5.2 ns more.
Those 26 pins now have a branch of their own from the synchronizer, with
kept root buffers and a bound of 5.0 ns in every repairing stage. A bound of
4.0 ns was missed after the tree by 0.24 ns, and the repair then resized
about 13,000 cells, which left 326 pins over the slew limit at the fix
stage. At 5.0 ns the bound is met at every stage.

4. Result
=========

The layout was built and judged from a clean worktree of commit
``1f87a27`` with the rules of ``make signoff``: every stage to GDS, the
project's own checks on the routed layout (floorplan and scan check with 79
and 89 items, scan shift through all 8 chains, four-state reset simulation
of the RTL and the netlist, reset timing check, two-tile ring simulation),
then the whole sign-off run with ``--record``. It ended in SIGNOFF PASS with
28 checks passed. The lock check had nothing to compare from that folder,
and the run of ``make signoff`` from a clean checkout in section 6
includes it. Its
figures, with those of Record 7, are given below.

=================================  ======================  ======================
Figure                             Record 7                Record 8
=================================  ======================  ======================
Setup slack, ss 100 C, 13.157 ns   +2.402 ns               +1.333 ns (reset
                                                           recovery), +1.376 ns
                                                           (data, ``east_ready``)
Hold slack, ff -40 C               +0.141 ns               +0.101 ns
Setup at 12.658 ns, flow's own     +1.796 ns               +0.659 ns (reset
extraction                                                 recovery), +1.006 ns
                                                           (accumulator loop)
Reset timing check (b), 12.658 ns  not run                 +2.489 ns at
                                                           ``state_ram1`` csb0
clk insertion delay, slow          4.70 ns, skew 0.290 ns  4.73 ns, skew 0.275 ns
Cells after synthesis (sign-off)   23,683                  23,849
Cells after placement              30,934                  31,274
Cells routed                       41,574                  43,448
Power, workload                    128.0 mW                131.2 mW
Static IR drop                     0.91%                   0.92% (16.6 mV)
DRC, LVS, router violations        0, pass, 0              0, pass, 0
Antenna ratios at 90% or more      11                      5
Coverage, lines and branches       100%, 100%              100%, 100%
Mutants caught                     30 of 30, 19 of 20      30 of 30, 19 of 20
=================================  ======================  ======================

The verdict lines of the report:

::

    PASS  slack        48 of 48 items passed, 323 s
    PASS  electrical   19 of 19 items passed, 317 s
    PASS  ir           2 of 2 items passed, 871 s
    PASS  lvs          11 of 11 items passed, 1633 s
    PASS  drc          3 of 3 items passed, 2748 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS neuro_tile: 28 passed; not applicable: lock, frozen, rebuilt,
    levels, faults, record

The worst setup path is now the release of the core reset to the pending
vector, whose part of the reset tree is still one slow chain of slew
buffers. The worst data path starts at ``east_ready``, whose budget counts
from the clock arrival at the registers. CI on a clean checkout of
``1f87a27`` passed its 13 steps in 7 minutes.

5. Not run and open
===================

The cell count stays missed: 31,274 after placement and 43,448 routed,
against about 35,000 (signoff/pending). The sign-off timer does not time
through clear and preset pins, so the assertion of the core reset is judged
by the project's own check alone, and the rest of the reset tree only by
its recovery and removal checks. A bench-side assertion on SRAM read and
write collisions was written and seen to fail on a forced collision, but
the sign-off bench may not reach inside the design, so it is not kept; the
SRAM wrappers' assertion serves in every run. Global routing of the centre
column reads 101% in its tightest area. The SRAM timing and power rest on
a typical-only Liberty view and are estimates. The 79 MHz revision and the
hand-off views are not made.

6. Clean checkout
=================

``make signoff`` was run from a clean checkout of commit ``cde01d6``, which
holds this record and ``runs/signoff.csv``, in a folder beside the lock. It
rebuilt every stage to GDS, passed the project's own checks on the routed
layout and ended in SIGNOFF PASS with 30 checks passed, lock and record
included, in 50 minutes of sign-off. Its figures equal those of section 4.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS neuro_tile: 30 passed; not applicable: frozen, rebuilt,
    levels, faults
