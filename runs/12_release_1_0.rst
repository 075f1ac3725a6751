===========================
Record 12: Release 1.0 runs
===========================

1. Release runs on the release commit
=====================================

The release runs of Record 11 were made on commit ``6e718c5``, and later
commits changed the read-back of the views and added ``make eco-trial``.
``make signoff-all SIGNOFF_FLAGS=--release`` therefore ran again on a clean
checkout of commit ``8af2871``, with ``build/`` empty, so that both
revisions were rebuilt from committed files, with signoff 1.6d and 4
threads for every layout stage. The whole run took 103 minutes. Each
sign-off run ended with its DRC check, 47 and 42 minutes after it began.

The base ended in::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  lvs          11 of 11 items passed, 1789 s
    PASS  drc          3 of 3 items passed, 2807 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS neuro_tile: 31 passed; not applicable: frozen, levels, faults

The revision ended in::

    ERROR frozen       0 of 1 items passed, 29 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  drc          3 of 3 items passed, 2495 s
    ERROR goals        5 of 9 items passed, 0 s
            error cells_added: this run measured no figure cells_added; ... [open: tool: ...]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL neuro_tile_eco79 (not signed off): 30 passed; failed: frozen, goals; not applicable: levels, faults

The ECO stage again found timing met at 12.658 ns and changed nothing
("round 1: timing met at 12.658 ns on the sign-off extraction, nothing
changed"). The revision failed only the frozen check and the four
``cells_*`` goals, which are the two ``tool:`` rows of
``signoff/pending``. Every other check passed, as expected.

The main figures of each revision are given below against
``runs/signoff.csv``.

==========================  ==============  ==============  ==============  ==============
Figure                      Base            signoff.csv     Revision        signoff.csv
==========================  ==============  ==============  ==============  ==============
Setup slack (ns)            +1.920924       +1.92092        +1.646475       +1.64647
Hold slack (ns)             +0.048433       +0.048433       +0.048433       +0.048433
Power (mW)                  129.146         129.146         131.354         131.354
Synthesized cells           25,610          25,610          25,610          25,610
Cell area (um2)             486,807         486,807         486,807         486,807
Wire length (um)            3,501,577       3,501,580       3,501,577       3,501,580
Timed endpoints             45,063          45,063          45,063          45,063
==========================  ==============  ==============  ==============  ==============

Every figure is the one recorded, within the rounding of the file, and the
record check compared all 17 of each. The base's IR drop read 0.91%
(16.4 mV) and the revision's 0.93% (16.7 mV), and both layouts have 42,737
placed cells and no DRC violation. The routed DEF of the base is byte for
byte that of the release runs of Record 11.

2. SRAM timing in release 1.0
=============================

Release 1.0 times the SRAM macros at ss and ff from their typical Liberty
view (1.80 V, 25 C), with derates of 1.10 (late) and 0.90 (early). The
kit's standard cells scale far more than that between corners. The corner
view generator of the follow-on work (``scripts/sram_corner_views.py``,
commit ``fb0dd89``) measured them from the kit's ss, tt and ff libraries,
reading the delay and output transition tables of ``dfxtp_1`` (CLK to Q),
``buf_4``, ``nand2_1`` (A and B) and ``inv_2`` at input transitions of
0.01 and 0.04 ns and loads of 1.7, 6.9 and 27.6 fF. The spread of sixty
samples of each kind is given below.

=============  ================  ================
Ratio to tt    Delay             Transition
=============  ================  ================
ss             1.375 to 2.283    1.351 to 2.376
ff             0.558 to 0.800    0.589 to 0.920
=============  ================  ================

The worst paths through the SRAM pins on the released layout are given
below, from the sign-off's timing reports of the base's release run (func
mode; shift mode has more margin on every class but the hold into the
SRAM inputs, which reads the same).

==================================  =========  ====================================================
Path                                Slack      From and to
==================================  =========  ====================================================
Setup from an SRAM output, ss       +3.557     ``state_ram1`` ``dout0[11]`` to
                                               ``u_sweep.state_capture1[11]``
Setup into an SRAM input, ss        +4.902     ``u_config.cfg_target[1]`` to ``accum_ram3``
                                               ``din0[17]``
Setup into an SRAM input, ff        +10.062    the same
Hold into an SRAM input, ff         +0.230     ``u_sweep.u_pipe1.write_data[4]`` to ``state_ram1``
                                               ``din0[4]``
==================================  =========  ====================================================

The path from an SRAM output is a half-cycle path from the falling edge.
The typical view gives the 2 KB master an access time of at most 0.529 ns,
0.58 ns with the derate. Scaled by the high end of the ss delay ratio it
would be 1.21 ns, 1.33 ns with the derate, so at most 0.75 ns more, which
the margin of +3.557 ns covers. Release 1.0 does not time it so. The hold into the SRAM inputs at ff rests on a
typical hold check of -0.056 ns. The follow-on release deals with these
views (Record 13).

3. Integration notes
====================

The scan chain table of the integration notes gave the chains of Record 2.
It now gives those of the frozen base from the scan stage's report of this
run (1,103 or 1,104 flops in each of chains 0 to 6, 7,722 in all, and 105
in chain 7). The IR-drop figures now name the revision and the run they
come from, and the 79 MHz revision's figures (131.4 mW, 0.93%) were added.

4. Not run or open
==================

* The revision's frozen check and its four ``cells_*`` goals stay
  ``tool:`` rows, so its release run fails on them alone. The ECO stage's
  empty change list stands in.
* The SRAM macros are timed from their typical view in this release
  (section 2).
* The other open items of the README stand as in Record 11: the tightest
  global-route area at 105%, eight antenna ratios at 90% or more, the
  10,364 buffers of the timing-driven placement, the hold of +0.048 ns at
  ff, the equivalent control mutant, and the scan ports and shift mode
  left out of the views read-back.
