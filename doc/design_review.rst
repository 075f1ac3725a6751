===========================
Design Review of the Plan
===========================

The plan was reviewed against the requirements alone before design work
began, in three passes: ordinary operation, then limits, errors and mode
changes, then budgets. Concrete cases were worked through it step by step
(area and pin counts, timing budgets across boundaries and corners, clocks,
power and the design's own hazards), and only faults that could be shown were
kept. Each finding is listed below with its failing case, its severity, the
fix now in the design and the test or run that covers it, followed by the
lesser doubts.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Spikes of a recurrent network return to the tile's west port while the
       FIFO is closed for the sweep, the routers fill, ``east_ready`` falls
       and a sweep that waits for egress room never ends.
     - High
     - The sweep never waits for the east port. Spikes that meet a full
       egress queue go to a 512-bit pending vector, the FIFO resumes after the
       sweep's last write, and the next sweep waits for the barrier.
     - bench run test=east_stall
   * - R2
     - With updates A, X, Y, B to one bank and A and B on one word, B's read
       is latched on the edge of A's write and A's sum is no longer held at
       B's add, so A's update is lost.
     - High
     - Forwarding from the sum register and two delayed copies (distances 1,
       2 and 3), youngest first. No read is issued for an update that
       matches one of the three before it, and the copies hold whole words.
     - bench run test=forwarding
   * - R3
     - The router drops ``east_ready`` in the cycle of a presentation, and a
       tile that sees ready through a flop overwrites the packet or presents
       it twice.
     - High
     - ``east_ready`` drives the east register's load enable and the egress
       pop directly (6.8 ns at 76 MHz). ``west_ready`` comes from a flop over
       a two-entry input buffer.
     - bench run test=handshake
   * - R4
     - A ring reset of one stage in mid-packet leaves a fragment that the
       next stages complete with bytes of the following packet, and after the
       reset a data byte is taken as a header.
     - High
     - Framing by valid. Short packets are discarded, and a stage leaving
       reset waits for valid low.
     - bench run test=ring_reset
   * - R5
     - Shifting a chain moves a 0 into the core reset synchronizer, which
       resets the core domain and clears the chains in mid-shift.
     - High
     - The reset synchronizer flops stay out of the chains.
     - scan shift simulation (``make scan-shift``)
   * - R6
     - Both compartments of a pair spike, and with one spike per packet the
       second leaves 10 cycles after the read.
     - Medium
     - One packet carries a pair, with a two-bit spike mask.
     - bench run test=all_spike
   * - R7
     - The sweep latches the read and the clear of one word on one edge,
       which the macro leaves undefined.
     - Medium
     - Each bank clears in the cycle after its read. The SRAM wrapper asserts
       against a read and a write of one address on one edge.
     - wrapper assertion, live in all bench runs
   * - R8
     - A read for tile 2 is followed by a write for tile 6, and the response
       of tile 2 must enter the ring while the write passes its stage, so one
       packet is lost.
     - Medium
     - Every command gets a response, and the ring carries one command at a
       time.
     - bench run test=ring
   * - R9
     - Compartments 0 to 99 spike, and with one spike per packet and a credit
       rule the sweep slows to the egress rate and takes about 314 cycles.
     - Medium
     - Pair packets and the pending vector make the sweep independent of the
       number of spikes.
     - bench run test=workload (``sweep_cycles``), bench run test=all_spike
   * - R10
     - In scan shift mode all ports had 40% of 40 ns (16 ns), easier than
       the specification's 45% (18 ns) for mesh ports and 20 ns for ring
       ports.
     - Medium
     - The constraints keep 45% and 20 ns in both modes.
     - sign-off constraint check, functional and shift modes
   * - R11
     - Trial synthesis picks a queue depth of 8, at which the sustained rate
       falls to about 2.2 updates per cycle, under the limit of 2.5.
     - Medium
     - The depth is set between the lowest depth measured at 2.5 or more and
       32.
     - Record 4, bench run test=workload at depths 8 to 32
   * - R12
     - Some port 1 address pins and the 1 kbyte macro's ``clk0`` lie on the
       bottom face, facing pairs leave the 72-pin faces at the column ends
       without a channel, and ``dout0`` (27.6 fF) has no capture distance.
     - Medium
     - Pin faces are taken from the LEF, each face with pins has a 60 um
       channel, and capture flops sit within 100 um of ``dout0`` and
       ``dout1``.
     - floorplan check (``make check-floorplan``), sign-off electrical check
   * - R13
     - An early SRAM clock helps the half-cycle reads, which have about 5 ns
       of slack, and takes time from the accumulator loop and the scatter
       advance, which set the clock.
     - Medium
     - SRAM clock pins are balanced to the flops, the loop uses a prefix
       adder, and the two loops are named as the limiting paths.
     - sign-off timing, slow corner, at 13.157 ns and 12.658 ns
   * - R14
     - The core was sized from synthesized cells and macros, while the
       sign-off figure also counts taps and scan flops, so the placed
       utilization came out near 46.7%.
     - Medium
     - Utilization is measured as the sign-off check measures it, after the
       scan swap and taps and before repair, for a core of about 6.1 mm2.
     - floorplan check (``make check-floorplan``), Record 2
   * - L1
     - Two entries of one word meet on one compartment and slot while the
       partial sum saturates.
     - Low
     - None. The order is free, because it shows only at saturation with
       weights of both signs.
     - bench run test=forwarding
   * - L2
     - A dense run passes compartment 511.
     - Low
     - The compartment is (first + e) mod 512 and continues at 0.
     - bench run test=lists
   * - L3
     - After a core reset the accumulators still hold partial sums of the
       step that was cut.
     - Low
     - The master writes CONTROL.clear, or all accumulator words, before it
       sets run.
     - bench run test=core_reset
   * - L4
     - The core reset is asserted while a packet is presented on the east
       port.
     - Low
     - ``east_valid`` and ``east_data`` are cleared at the second rising
       edge of ``clk`` after ``rst_n`` falls, and the packet is lost.
     - bench run test=core_reset
   * - L5
     - A spike from another tile reaches the tile after the barrier that
       should have followed it.
     - Low
     - None in the tile. It counts each spike before a barrier in the current
       step and sends its spikes ahead of its barrier, and merging the
       barriers is the mesh's task.
     - bench run test=east_stall, bench run test=random +seed=2
   * - L6
     - A 10% derate on the typical-only SRAM view may be optimistic at the
       slow corner.
     - Low
     - The SRAMs are timed on slow and fast views estimated from the
       standard cells' scaling between corners, with the 10% derate on top
       (Specification, section 9.4). The half-cycle reads keep 4.45 ns for
       the wire at 76 MHz.
     - sign-off timing, slow corner; ``make sram-paths`` (Record 13)
   * - L7
     - The 3% IR-drop limit must cover both the chip grid and the tile grid,
       whose drops add.
     - Low
     - The tile takes 2% and the chip grid 1%, as the project's assumption,
       measured from the points where the chip grid joins the tile.
     - sign-off IR-drop check

Second reading
==============

A later reading of the plan and the requirements, with no run, gave the
cases below. Each one holds for the plan as written. The table gives the
state of the design when the case was run and the test that now shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R15
     - Updates to slots 2 and 3 of one compartment share an accumulator word.
       The second one's read is latched on the edge of the first one's
       write, and forwarding that also compares the half finds no match, so
       the second weight is added to undefined data.
     - High
     - Already in the design since R2. The bank reads, adds and writes whole
       words and forwards on the word address alone, at distances 1 to 3.
     - bench run test=forwarding (both halves of one word at bank
       distances 1 to 6, either half first, all four banks), wrapper
       assertion
   * - R16
     - A positive current or voltage whose loss truncates to 0 never decays
       (u stays at 9 with du = 410), so one input of 100 makes a compartment
       with dv = 41 and threshold 500 spike about every 75 steps for ever.
     - High
     - The loss of a positive value is rounded up, so both signs decay to 0
       and a decay of 0 still holds the value. Specification, section 6,
       and the reference model were changed with the RTL.
     - bench run test=decay
   * - R17
     - The core reset falls just before a clock edge while an SRAM write is
       latched. Address, data and enables clear at different times inside the
       macro's setup and hold window, and a state word that the reset must
       keep is overwritten.
     - High
     - The core reset is synchronized on assertion too, and the synchronized
       reset gates both chip selects of every SRAM wrapper, so the selects
       rise on a data path that sign-off times. The first fix, a bounded
       reset branch to the select registers, timed through their clear
       pins by an own check, was replaced by the gates (R19).
     - sign-off timing of the select gates, four-state reset simulation
       (``make reset-x``)
   * - R18
     - A response written with hop count 0 is consumed by the next tile as a
       command, so the master never sees the first tile's response.
     - High
     - Already in the design. A RESPONSE is forwarded unchanged whatever its
       hop count (Interface, section 4.2).
     - two-tile ring simulation (``make ring-pair``)

Reading of the reset change
===========================

The change that makes the synchronized core reset gate the SRAM selects
(R17) was read by one reader who had not made it, with the requirements,
the reset sections of the Specification and the Interface, and the change.
The clock edges of each case were worked through by hand, and the layout
of Record 8 was timed with the clear arcs enabled for the figures below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R19
     - ``rst_n`` falls well before an edge, or inside the first flop's window
       so that E0 moves one edge later. At E0 an accumulator write, a sweep
       read, a configuration write and a read and write of one word are
       latched while the registers behind them start to clear.
     - High
     - Already in the design. E0 is an ordinary edge at every SRAM pin,
       because the select gates see the reset fall only after it. The
       selects rise on a timed path before E1 and stay high up to the release
       edge. One word is never read and written on one edge (R7, R15). On
       the layout of Record 8 the clear arcs reach an SRAM input with a hold
       slack of +0.84 ns at the fast corner (``accum_ram2`` ``din0``).
     - four-state reset simulation (``make reset-x``), sign-off timing of
       the select paths, reset timing check (b) for the hold at E0
   * - R20
     - A core reset while the east port presents a packet and the west
       router offers one. On the layout of Record 8 the clear arcs reach
       ``east_data[13]`` 9.7 ns, ``west_ready`` 8.8 ns and ``east_valid``
       8.5 ns after E0, where 6.56 ns is left at 12.658 ns. The routers
       sample them changing at E1 and can take a partly cleared packet or
       send a west packet into the reset.
     - High
     - Fixed. The synchronized reset gates the 34 mesh outputs as it gates
       the SRAM selects, so they fall on data paths that sign-off times
       against the port budgets and are low at E1. The ports still change
       at the second edge, as the documents give.
     - sign-off timing of the mesh outputs, reset timing check (b) for the
       hold at E0, four-state reset simulation
   * - R21
     - The synchronizer rises at edge R while a ring command waits. The
       registers leave their clear at different times before R+1, and a
       select could open on a partly released enable.
     - Medium
     - Already in the design. Every enable comes from a register that is
       still cleared at R (``cfg_valid``, ``acc_clear``, ``stage_valid``,
       ``sweep_read`` and the valids), so all selects stay high at R+1, and
       recovery and removal are timed. ``core_alive`` rises at R+1 at the
       earliest, so a command reaches an SRAM at R+4 or later, and run is
       clear until the master sets it.
     - bench run test=core_reset (a command in the first cycle after the
       release, writes across it), sign-off timing
   * - R22
     - Power-up with ``rst_n`` low and every core register unknown.
     - Medium
     - Already in the design. Until E0 the synchronizer output is unknown
       and the SRAMs may be written, as the specification allows. From E0
       the selects are high whatever the enables hold, and at the release
       the enables are cleared.
     - four-state reset simulation of the RTL and the netlist (``make
       reset-x``)
   * - R23
     - ``rst_n`` is low at one rising edge only, fewer than the three
       allowed.
     - Low
     - Already in the design. The synchronizer stretches the sample to one
       whole cycle, the selects are high at the release edge and every clear
       pin is held for about a period, so the core is reset completely. A
       pulse that no edge samples cleanly gives one cycle or none, so the
       minimum stays at three edges.
     - not run, the four-state simulation stops at three edges
   * - R24
     - Scan shift and capture with ``rst_n`` held at 1.
     - Low
     - The gates pass the enables as before, so the shifted enable registers
       write random words into every SRAM. The Integration Notes, section 7,
       now say that the SRAM contents are undefined after a scan test and
       are loaded again over the ring.
     - scan shift simulation, unchanged
   * - R25
     - A build from this checkout still splits the 26 SRAM-side clear pins
       into a branch bounded at 5.0 ns, which the Specification, section
       9.2, no longer describes, and the section cites a Record 9 that does
       not exist.
     - Low
     - Fixed. Section 9.2 landed with the flow change that replaces the
       branch by buffer trees for both resets, and with Record 9. The
       assertion needs no bound through the clear pins, since the gates of
       R17 and R20 carry it.
     - reset timing check, sign-off timing

Reading of the 95 MHz grade
===========================

The grade's ECO (the stage, its sign-off configuration, the make rules
and the runs of Record 14) was read against the ECO rules of the
requirements and the grade's own terms before its record run. Each row
names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R26
     - The stage's extraction and sign-off's read the same layout
       differently (on the base at 13.157 ns the stage read setup
       +1.925 ns and sign-off +1.921 ns, Record 13), so a round
       that the stage finds met at zero slack can fail at sign-off.
     - High
     - Fixed. Repair aims at a setup margin of 0.05 ns on the stage's
       extraction, a round counts as met only at that margin, and each
       round's DEF is timed by sign-off's timing check in a run of its own
       before it counts. At 10.526 ns the stage read the frozen base at
       -0.340 ns and sign-off at -0.129 ns; after round 1, +0.092 and
       +0.240 ns (Record 14, section 3).
     - ECO summary; ``signoff run --only timing`` on ``round_1.def``
   * - R27
     - The grade's first release run is made before its figures are in
       ``runs/signoff.csv``, so its record check has no row to compare, or
       compares with figures of another commit.
     - Medium
     - Fixed in the order of the runs: the grade's views are committed, one
       run with ``--record`` renews its rows and they are committed, and the
       release run is made on that commit.
     - record and release runs of Record 14
   * - R28
     - The ECO adds or resizes cells on paths from the second reset stage,
       which changes the hold at the first reset edge through the clear pins.
       Sign-off does not time that edge.
     - Medium
     - Fixed. ``make signoff-eco95`` runs the reset timing check on the ECO
       database with its own SPEF at 10.526 ns.
     - reset timing check on the grade (``check-reset-timing`` with
       ``RESET_TIMING_DB``)
   * - R29
     - The 4% bound was held on each kind of change alone (3,619 each) and
       counted tap cells in the base, so an ECO could have made 14,476
       changes, over eight times 4% of the real instances.
     - High
     - Fixed. The base counts 42,746 instances other than tap, fill and
       decap cells (``build/pnr/7_fix.odb``), so 1,709 changes of all kinds
       together. The stage stops a round past that sum, and sign-off has a
       goal on the sum besides the four kinds, in both ECO configurations.
     - sign-off goals ``cells_*`` and ``cells_changed``; ``make
       eco-limit-fails``
   * - R30
     - The ECO's incremental routing offers every track, and the router's
       congestion report on a routed database holds the markers of the
       database's earlier route, so the stage's own congestion check cannot
       show that the changes crowd the gcells below ``synapse_ram1``, where
       the base's global route was tightest (105%).
     - Medium
     - Fixed. The grade's and the base's layouts are routed globally again
       with the base's layer adjustments, in sessions that write no
       database, and their edges are compared one by one in that area and a
       ring of three gcells; an edge with more overflow than the base's
       fails.
     - ``make eco95-congestion``; ``make eco-congestion-fails``

The low-power derivative (the SRAM wrappers under the define, the make
variable that carries it, the layout steps for the gates, its sign-off
configuration and the runs of Record 15) was checked by the tests and runs
that each row names.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R31
     - The define reaches the derivative's synthesis but not the
       equivalence reference or a simulation, so a check passes on the
       base's wrappers while the layout carries the gates, or the other way
       round.
     - High
     - Fixed. One make variable, ``RTL_DEFINES``, carries the define to
       synthesis, to the reference and to every simulation, and
       ``design_lp.json`` sets it for sign-off's design and bench.
     - The derivative's netlist holds 152 clock gates against the base's
       134; equivalence, sign-off ``equiv`` and ``rtl``, and the reset and
       ring-pair simulations pass on it (Record 15, section 5)
   * - R32
     - The wrapper edit or the flow's new gate steps change the base, whose
       netlist and DEF must stay byte-identical, or the ECO configurations
       built from it.
     - High
     - Fixed. Without the define the wrappers elaborate as before, and the
       new flow steps act only where an SRAM clock gate exists.
     - Byte comparison of the base rebuilt from clean checkouts of
       ``7328cc5`` and ``22b2061`` (Record 15, section 3), then the release
       runs of the three released configurations
   * - R33
     - Power judged over the whole workload run is mostly the ring load at
       50 ns, when hardly any SRAM port is selected, so it shows a saving
       that the operating tile never has.
     - Medium
     - Fixed. Power is taken over the spike window, from the first spike
       packet on the west port to the last barrier sent east, on both the
       revision and the derivative, and the goal is the revision's window
       figure less 12 mW.
     - ``make workload-window``; the window figures of Record 15, sections
       2 and 6, and the derivative's sign-off ``power``
   * - R34
     - The gates add 0.18 to 0.32 ns ahead of each SRAM clock pin, so a
       derivative closed at 76 MHz alone, or with its SRAM pins left late,
       misses 79 MHz or hold into the SRAMs.
     - High
     - Fixed. The derivative is repaired and signed off at 12.658 ns, and
       each gate is joined to the clock tree where its SRAM pin comes
       nearest the flops' mean.
     - The derivative's sign-off at 12.658 ns; hold into the SRAM inputs
       at ff in ``make sram-paths`` (Record 15, section 4.2)
   * - R35
     - The trial's zero test lands on each lane's request term, which feeds
       the lane's request flops and every queue's ``lane_offset`` through
       the scatter's advance logic, so rebuilding the zero flag from the
       word bits through spares eats the 2.1 ns of slack there.
     - High
     - Open. The paths through each lane's cut point are timed before and
       after on the sign-off extraction. The first plan's spares stood 440
       to 580 um from three of the lanes, with drive 1 cells, and the
       worst lane ended at -6.705 ns. The one revisit of the channel
       clusters gave the read channel between the synapse SRAMs, where the
       lanes' entry logic is placed, the stronger drives and a reach of
       150 um, and the worst lane then ended at -1.824 ns, with lane 3 at
       +0.452 ns. The weight bits reach the new gates about 2.2 ns after
       ``entry_valid`` reaches the cut, so the miss stays, and is listed.
     - The trial's path table and its timing at sign-off (Record 16,
       section 5)
   * - R36
     - About 50 clusters on a grid cannot bring every logic cell near a
       spare in channels of 70 to 600 um, and a count that does breaks
       the 2% share.
     - Medium
     - Fixed. ``scripts/spare_plan.py`` chooses the fewest clusters by wire
       length around the macros from the base's DEF, at most 854 cells.
     - ``make spare-plan``, ``make spare-check`` and ``make
       spare-check-fails`` (Record 16, section 2)
   * - R37
     - The stage routes with every track offered, so its own figures
       cannot pass the base's 105% whatever the spares do.
     - Medium
     - Fixed. The revision and the base are routed again with the base's
       adjustments and their edges below ``synapse_ram1`` compared, with a
       bad-input run.
     - ``make eco79-congestion`` and ``make eco79-congestion-fails``
       (Record 16, section 3)
   * - R38
     - The trial's change written into the frozen RTL would change the
       base's netlist and fail the revision's ``rtl`` check.
     - Medium
     - Fixed. The change is a patch in ``eco/`` applied to a copy under
       ``build/trial`` with its own design file and synthesis folder.
     - ``make trial-rtl-check``, the byte comparison of the base and the
       trial's ``equiv`` and ``rtl`` (Record 16, sections 4 and 5)
   * - R39
     - New nets into spare inputs can break antenna rules, and the
       stage's only cure inserts diodes, which a metal-only change may not.
     - Medium
     - Fixed. Each cluster holds two spare diodes, and the trial's routing
       cures antennas by metal bridges or a spare diode, never a new cell.
     - The trial's antenna check and its ``frozen`` check with the base
       layers kept (Record 16, section 5)

The compact derivative (the settings per configuration, its floorplan,
pin file and views pin check, its spare step, its sign-off configuration
and the runs of Record 17) was checked by the tests and runs that each row
names.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R40
     - The scatter queues do not fit in the channel between the bank
       columns, and spill into the channel mouths where the base
       overflowed.
     - High
     - Fixed. Each channel's cell area was worked out from the base's
       placed DEF (``scripts/channel_areas.py``), eight arrangements were
       laid out to global route on the base's layer adjustments, among
       them one with a wide lane channel of 268 um beside the west column,
       and the crossings of the bank block's channels get a density cap of
       10%. The chosen arrangement gives the lane channel 184 um and the
       bank block's channel 198 um. Its tightest area is 107%, against the
       base's 105%: that target is missed, and listed.
     - ``make compare-compact`` and its table (Record 17, sections 2 and
       3); the compact's route stage
   * - R41
     - The floorplan stage and the floorplan check are fixed to the base's
       45% outline.
     - Medium
     - Fixed. Each configuration's die, core, target, macro grid, channel
       shares, pin file and placement density stand in
       ``flow/layouts/NAME.tcl``, named by ``PNR_LAYOUT``; the floorplan
       check holds its own table of targets, and the utilization check's
       bad input is each configuration's own core made narrower.
     - ``make check-floorplan`` on the base and the compact, ``make
       pnr-compact-place`` with ``check-utilization-fails`` in CI, and the
       byte comparison of the released configurations (Record 17, section
       1)
   * - R42
     - The compact's hand-off would carry the base's pin order file and
       still pass.
     - Medium
     - Fixed. The settings' ``pin_order_file`` is the floorplan's input
       and the views' pin view, and ``scripts/check_views_pins.py`` checks
       that view pin by pin against the views' abstract.
     - ``make check-views-pins`` and ``make check-views-pins-fails`` with
       the base's file, in ``make signoff-compact`` and, on the committed
       views, in CI (Record 17, section 6)

Reading of the ring reset change
================================

The change that takes the ring reset on ``ring_clk`` edges in both
directions (Specification, sections 2 and 12.2) was read against the
requirements, the Interface and the Integration Notes before its sign-off
runs. The clock edges of each case were worked through against the RTL, and
the two-tile testbench was run with tile A's reset cut after each of its
bytes 0 to 8 at 0.05, 0.5 and 0.97 of the cycle. The first row is the fault
that the change mends.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R43
     - Tile A forwards a WRITE of TILE_ID to tile B, and A's ``ring_rst_n``
       falls 0.1 ns before the edge at which B takes d[7:0]. A's
       ``ring_out_valid`` and ``ring_out_data`` clear through their clear
       pins at once, inside B's setup window, so B can take the command
       with a wrong byte and answer OK.
     - High
     - Fixed. The ring reset synchronizer samples ``ring_rst_n`` on a
       ``ring_clk`` edge in both directions, so the ring outputs clear only
       on a path launched at an edge. The layouts take it by wiring alone
       in their fix stage.
     - bench run test=ring_reset; ``make ring-pair`` (four cuts in
       mid-cycle); reset timing check items (d) to (f) and its bad inputs
   * - R44
     - ``ring_clk`` starts only after the core has left reset, with
       ``ring_rst_n`` low from power-up. Until the second ``ring_clk`` edge
       the ring stage's request and command word are undefined, and the
       core executes a write of 1 to CONTROL that no master sent, which
       opens the west port.
     - Medium
     - The integrator's order of the resets. At power-up and after a scan
       test ``ring_rst_n`` must be low for three rising edges of a running
       ``ring_clk`` before ``rst_n`` rises (Integration Notes, section 5).
       A clear without a clock on the request would need a new cell in
       every layout.
     - Documents only. The testbenches start both clocks together, so no
       run reaches this case.
   * - R45
     - The Specification, section 12.2, states that the mended base differs
       from release 1.5 in two nets alone, while the fix stage routes the
       whole design again in detail after the mend, and no check compares
       the two.
     - Low
     - The claim rests on a DEF comparison made by hand (Record 18,
       section 2). No flow step repeats it.
     - Record 18
