=================================================
Record 13: The SRAMs at the slow and fast corners
=================================================

1. Corner views of the macros
=============================

The kit holds one Liberty view of each SRAM master, at 1.80 V and 25 C.
Until release 1.0 the flow and sign-off timed the macros at ss and ff on
that view, with a 10% derate. ``scripts/sram_corner_views.py`` (commit
``fb0dd89``) now derives a slow and a fast view of each master from it, and
``make`` writes them into ``build/synth/views/corners``. The ratios are
measured on the kit's standard cells: the delay and transition tables of
``dfxtp_1`` (CLK to Q), ``buf_4``, ``nand2_1`` (A and B) and ``inv_2`` at
ss, tt and ff, interpolated at input transitions of 0.01 and 0.04 ns and
loads of 1.7, 6.9 and 27.6 fF, which is the range of the SRAM's own tables.
The ss library has an index grid of its own, so the tables are
interpolated rather than read at shared grid points. Sixty samples of each
kind give the spread below, and each view takes the end of the spread that
makes it slower (ss) or faster (ff).

==================  ================  ==============  ===================================
Ratio to tt         Spread            Applied         Extreme taken
==================  ================  ==============  ===================================
ss delay            1.375 to 2.283    2.283           ``nand2_1`` A to Y, fall, 27.6 fF
ss transition       1.351 to 2.376    2.376           ``nand2_1`` A to Y, fall, 1.7 fF
ff delay            0.558 to 0.800    0.558           ``inv_2`` A to Y, fall, 0.04 ns
ff transition       0.589 to 0.920    0.589           ``nand2_1`` B to Y, fall, 1.7 fF
==================  ================  ==============  ===================================

Setup checks, minimum pulse widths and minimum periods are multiplied by
the slow delay ratio in the slow view and kept in the fast view. A hold
check becomes the larger of its typical value and the scaled one, so no
hold is made smaller. Power tables stay at typical, and each view says so
in its header. The main values of the views are given below.

==================================  ==================  ==================  ==================
Value (ns)                          Typical             Slow                Fast
==================================  ==================  ==================  ==================
Clock to ``dout``, 1 KB master      0.339 to 0.484      0.774 to 1.105      0.189 to 0.270
Clock to ``dout``, 2 KB master      0.383 to 0.529      0.874 to 1.208      0.214 to 0.295
Setup of every input                0.103               0.235               0.103
Hold of every input                 -0.056              -0.056              -0.031
Minimum pulse width, 1 KB / 2 KB    0.896 / 0.978       2.044 / 2.233       0.896 / 0.978
Minimum period, 1 KB / 2 KB         1.791 / 1.956       4.089 / 4.465       1.791 / 1.956
==================================  ==================  ==================  ==================

The generator stops on a typical view that lacks a table it needs. Given a
copy of the 1 KB view without the ``fall_transition`` table of ``dout0``,
it wrote nothing and exited with 1::

    sram_corner_views: error: .../no_fall_transition.lib:156: pin dout0[31:0], arc from clk0 (falling_edge): no fall_transition table

2. Where the views are used
===========================

Sign-off takes each macro's Liberty by role: the slow and fast views as
the generator wrote them, and the kit's typical view (commit ``090697d``).
The flow's run-time copies drop the 0.04 ns transition limit of the address
and mask pins, as before. Synthesis reads the slow views, and its netlist
is the same as before. The ECO stage, the reports, the hand-off views and
their read-back, the reset hold check and ``make sram-paths`` time the
macros on the slow view at ss and the fast view at ff.

The stages that built the frozen base, floorplan to fix, keep the typical
view at both corners. A build of commit ``090697d`` in which those stages
also took the corner views placed one more cell in the scan stage's repair,
and the layout then drifted further at each stage, as the DEF counts below
show. That layout would no longer be the frozen base, which changes only
through the ECO stage and only where timing fails.

=============  ===============  =======================
Stage          Frozen base      On the corner views
=============  ===============  =======================
Scan           80,619           80,620
Clock tree     89,702           90,080
Route          483,029          483,338
Fix            483,612          483,856
=============  ===============  =======================

With the typical view kept in those stages, a build of the same commit gave
DEFs of the scan, clock tree, route and fix stages equal byte for byte to
those of the release run of Record 12. The 10% derate on the macros stays,
as the margin of an estimated view: the standard cells' own ratios at ss
spread from 1.38 to 2.28, and nothing shows that the SRAM's sense path
scales as logic does.

3. Timing with the corner views
===============================

``make sram-paths-typical`` and ``make sram-paths`` time a routed layout
with the typical view and with the corner views, on the flow's sign-off
extraction. The worst path of each class in both modes is given below, for
the frozen base at 13.157 ns and the revision at 12.658 ns, before
(typical) and after (corner). The layouts are those of the release runs of
Record 12, and shift mode times both clocks at 40 ns.

======  ======  =====  ===========  ==========  ==========  ==========  ==========
Mode    Corner  Check  Class        Base,       Base,       Revision,   Revision,
                                    typical     corner      typical     corner
======  ======  =====  ===========  ==========  ==========  ==========  ==========
func    ss      setup  from SRAM    +3.603      +3.035      +3.353      +2.785
func    ss      setup  into SRAM    +4.727      +4.595      +4.228      +4.096
func    ss      setup  register     +2.291      +2.291      +1.792      +1.792
func    ss      setup  clock gate   +5.056      +5.056      +4.557      +4.557
func    ss      setup  from inputs  +1.925      +1.925      +1.650      +1.650
func    ss      setup  to outputs   +2.159      +2.159      +1.884      +1.884
func    ss      hold   from SRAM    +6.630      +7.042      +6.381      +6.793
func    ss      hold   into SRAM    +0.739      +0.739      +0.739      +0.739
func    ss      hold   register     +0.370      +0.370      +0.370      +0.370
func    ss      hold   clock gate   +1.737      +1.737      +1.737      +1.737
func    ss      hold   from inputs  +0.359      +0.359      +0.359      +0.359
func    ss      hold   to outputs   +0.866      +0.866      +0.866      +0.866
func    ff      setup  from SRAM    +5.042      +5.233      +4.793      +4.983
func    ff      setup  into SRAM    +10.000     +10.000     +9.501      +9.501
func    ff      setup  register     +9.524      +9.524      +9.025      +9.025
func    ff      setup  clock gate   +10.153     +10.153     +9.681      +9.681
func    ff      setup  from inputs  +5.366      +5.366      +5.092      +5.092
func    ff      setup  to outputs   +5.237      +5.237      +4.963      +4.963
func    ff      hold   from SRAM    +6.775      +6.634      +6.525      +6.385
func    ff      hold   into SRAM    +0.263      +0.238      +0.263      +0.238
func    ff      hold   register     +0.074      +0.074      +0.074      +0.074
func    ff      hold   clock gate   +0.530      +0.530      +0.530      +0.530
func    ff      hold   from inputs  +0.087      +0.087      +0.087      +0.087
func    ff      hold   to outputs   +0.249      +0.249      +0.249      +0.249
shift   ss      setup  from SRAM    +17.024     +16.456     +17.024     +16.456
shift   ss      setup  into SRAM    +31.570     +31.438     +31.570     +31.438
shift   ss      setup  register     +10.629     +10.629     +10.629     +10.629
shift   ss      setup  clock gate   +31.899     +31.899     +31.899     +31.899
shift   ss      setup  from inputs  +12.393     +12.393     +12.393     +12.393
shift   ss      setup  to outputs   +16.923     +16.923     +16.923     +16.923
shift   ss      hold   from SRAM    +20.052     +20.464     +20.052     +20.464
shift   ss      hold   into SRAM    +0.739      +0.739      +0.739      +0.739
shift   ss      hold   register     +0.370      +0.370      +0.370      +0.370
shift   ss      hold   clock gate   +1.737      +1.737      +1.737      +1.737
shift   ss      hold   from inputs  +0.359      +0.359      +0.359      +0.359
shift   ss      hold   to outputs   +0.866      +0.866      +0.866      +0.866
shift   ff      setup  from SRAM    +18.464     +18.654     +18.464     +18.654
shift   ff      setup  into SRAM    +36.843     +36.843     +36.843     +36.843
shift   ff      setup  register     +12.041     +12.041     +12.041     +12.041
shift   ff      setup  clock gate   +37.023     +37.023     +37.023     +37.023
shift   ff      setup  from inputs  +17.195     +17.195     +17.195     +17.195
shift   ff      setup  to outputs   +18.942     +18.942     +18.942     +18.942
shift   ff      hold   from SRAM    +20.196     +20.056     +20.196     +20.056
shift   ff      hold   into SRAM    +0.263      +0.238      +0.263      +0.238
shift   ff      hold   register     +0.074      +0.074      +0.074      +0.074
shift   ff      hold   clock gate   +0.530      +0.530      +0.530      +0.530
shift   ff      hold   from inputs  +0.087      +0.087      +0.087      +0.087
shift   ff      hold   to outputs   +0.249      +0.249      +0.249      +0.249
======  ======  =====  ===========  ==========  ==========  ==========  ==========

The worst setup from an SRAM output runs from ``state_ram0`` ``dout0[9]``
to ``u_sweep.state_capture0[9]``, a half-cycle path from the falling edge.
The worst hold into an SRAM input runs from
``u_integrate.u_bank2.sweep_clear_half`` to ``accum_ram2`` ``wmask0[0]``.
The classes that do not touch an SRAM pin keep their figures, and the
worst setup and hold of the tile stay those of the ports and registers.
Nothing fails in either revision.

The sign-off's own timing of the same layout, whose extraction differs a
little from the flow's, moves in the same way, as given below for the base
(the release run of Record 12 before, that of section 5 after).

======================================  ==========  ==========
Worst path (sign-off, func)             Typical     Corner
======================================  ==========  ==========
Setup from an SRAM output, ss           +3.557      +3.009
Setup into an SRAM input, ss            +4.902      +4.770
Setup into an SRAM input, ff            +10.062     +10.062
Hold into an SRAM input, ff             +0.230      +0.205
Setup of the tile, ss                   +1.921      +1.921
Hold of the tile, ff                    +0.048      +0.048
======================================  ==========  ==========

4. What changed in the layouts
==============================

Nothing failed, so neither layout changed. The ECO stage timed the frozen
base at 12.658 ns on the corner views, found timing met and changed
nothing, as in Record 10::

    round 1: timing met at 12.658 ns on the sign-off extraction, nothing changed
    eco: 1 rounds, 0 instances touched of 90489

The revision's layout therefore still equals its start, and the two
``tool:`` rows of its frozen check stay. The hand-off views were written
again (commit ``55c4bc9``). In the ss Liberty of both revisions ``clk``
now has a minimum pulse width of 2.86 ns in place of 1.61 ns, from the
SRAMs' slow view, and the written SDC names the corner libraries in its
derates. The tt and ff Liberty views, the LEF and the pin order are
unchanged. The read-back passed 12 comparisons at each corner for both
revisions.

5. Record and release runs
==========================

Both configurations ran in full on a clean checkout of commit ``77d8144``
with ``build/`` empty, once with ``SIGNOFF_FLAGS=--record`` and once with
``SIGNOFF_FLAGS=--release``, in two checkouts side by side (96 and 110
minutes). Whole sign-off runs are usually made one at a time on this
machine for memory's sake. These two used at most about 20 GB of its 47 GB
together. Sign-off refuses the two flags in one run ("CI and releases
compare figures with the record; write it in a run of your own"), and a
first attempt with both stopped at once. The record run ended in::

    SIGNOFF PASS neuro_tile: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN neuro_tile_eco79 (not signed off): 29 passed; open: frozen, goals; not applicable: levels, faults, record

It wrote 15 figures of each configuration to ``runs/signoff.csv``, and the
file came out unchanged: no recorded figure moved with the corner views.
The release runs ended in::

    SIGNOFF PASS neuro_tile: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF FAIL neuro_tile_eco79 (not signed off): 30 passed; failed: frozen, goals; not applicable: levels, faults

The revision failed only its frozen check and the four ``cells_*`` goals,
the two ``tool:`` rows, as in Record 12::

    ERROR frozen       0 of 1 items passed, 34 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    ERROR goals        5 of 9 items passed, 0 s

In both release runs the committed views equalled those built again
(``rebuilt`` 7 of 7 and 9 of 9), DRC and LVS passed, and the record check
compared all 17 figures. The figures are those of Record 12: setup +1.921 ns
and +1.646 ns at ss, hold +0.048 ns at ff, 129.1 and 131.4 mW, IR drop
0.91% and 0.93%, 42,737 placed cells. The base's routed DEF is byte for
byte that of Record 12. The revision's worst SRAM paths in its release run
read +2.760 ns of setup from an SRAM output at ss, +4.271 ns into an SRAM
input at ss, +9.563 ns at ff, and +0.205 ns of hold into an SRAM input at
ff.

6. Not run or open
==================

* The corner views are estimates from the standard cells' scaling, not a
  characterization of the macros, and their power tables are typical.
* The stages of the frozen base time the macros on the typical view (see
  section 2). A new base would take the corner views in every stage.
