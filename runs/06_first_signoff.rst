===================================
Record 6: First whole sign-off runs
===================================

1. Runs
=======

The whole sign-off command ran twice on routed layouts. Run A judged the
layout of commit ``63a6f82`` (one shared tie cell, channel weights
{0 0 1 0 0}) and run B the layout of commit ``4d999a7`` (a tie cell for
each load, the read channels widened). Both had the RTL of commit
``7e77b0f``.

2. Result
=========

The verdicts by check are given below. Checks that passed in both runs are
grouped in the last row.

==================  ==============================  ==============================
Check               Run A                           Run B
==================  ==============================  ==============================
electrical          4 pins over the 0.5 ns slew     1 pin at 0.518 ns
                    limit, 0.534 ns at the reset
                    synchronizers
antenna             pass                            1 net, ratio 409.2 against 400
                                                    (met4 side area, SRAM input)
drc                 2 npc.2 markers                 6 npc.2 markers
power, ir           not run: the workload clocked   pass, 128.0 mW, drop 0.91%
                    the ring at 10.3 ns
goals               routed cell count over a goal   pass
                    since taken out
record              no runs/signoff.csv yet         no runs/signoff.csv yet
all others          pass                            pass
==================  ==============================  ==============================

Lines from run B's report:

::

    PASS  slack        48 of 48 items passed
    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 1 pins over; worst _18487_/C 0.5178 ns (at most 0.5)
    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net8413 on met4 at
            u_integrate.axon_map_ram.u_macro/din0[16] (ratio 409.20, at most 400.00)
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/npc.2: 6 of 'npc.2 : min. npc spacing ...'

3. Diagnosis and fixes
======================

In run A one tie cell drove both reset synchronizers and multiplier flops
across the tile. Each load now gets its own tie cell (run B). The power run
may not clock the ring faster than its signed-off 50 ns, so the workload
takes the ring period as a plusarg and the power run passes 50 ns.

Every npc.2 marker of both runs lies beside an and2_0. A flipped and2_0 has
an npc edge 0.16 um inside its side, and an abutting buf_1 or o21ai_0 then
leaves a 0.16 um gap. A placement padding on and2_0 moved the global route
into overflow, so the fix stage swaps each and2_0 for the and2_1 of the same
footprint after routing instead (Record 7).

The flow's own slew and antenna checks had passed run B's layout. The
router's antenna check credits a driver's diffusion to a gate that only a
higher layer joins to it, and its timer read the slew pin at 0.50 ns. The
fix stage (Record 7) extracts with the sign-off rules, aims at 0.45 ns, and
takes its antenna list from OpenROAD's check with a margin of a tenth.

4. Not run
==========

Run A's power and IR drop were not judged. Density rules were not checked
by either run, because the configuration does not ask for them.
