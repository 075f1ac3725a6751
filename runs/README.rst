===========
Run Records
===========

Every run that decided something about the tile is listed in the table
below, in the order it was made. Timing is the worst setup slack at the
slow corner (ss, 1.60 V, 100 C) at 13.157 ns unless the column says
otherwise. Synthesis slack comes from the timing report with ideal clocks
and wire load by fan-out, before any repair, and is pessimistic against
placement. Placement slack is taken after placement repair with ideal
clocks. Hold, overflow and DRC are given only where the stage produced
them. Each run names the commit of its sources; a run made on files not
yet committed names the commit that first held them.

.. list-table::
   :header-rows: 1
   :widths: 6 10 12 9 9 7 10 6 14 17

   * - Run
     - Sources
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow (tracks)
     - DRC
     - Size
     - Record
   * - 1
     - RTL before ``71ad1cc``
     - synthesis
     - -1.42
     - -15.6
     - n/a
     - n/a
     - n/a
     - 24,315 cells, depth 16
     - Record 1
   * - 2
     - RTL before ``71ad1cc``
     - placement
     - +1.46
     - 0
     - not run
     - 3,160 (estimate)
     - n/a
     - 45.0% start
     - Record 2
   * - 3
     - ``71ad1cc``
     - synthesis
     - -0.31
     - -3.18
     - n/a
     - n/a
     - n/a
     - 25,629 cells, depth 32
     - Record 3
   * - 4
     - ``71ad1cc``
     - bench, workload
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - depths 8 to 32
     - Record 4
   * - 5
     - ``63a6f82``
     - GDS
     - +1.93
     - 0
     - +0.14
     - 0
     - 0 (router)
     - 41,544 cells
     - Record 5
   * - 6A
     - ``63a6f82``
     - sign-off
     - +1.93
     - 0
     - +0.14
     - 0
     - 2 (npc.2)
     - 41,535 cells
     - Record 6
   * - 6B
     - ``4d999a7``
     - sign-off
     - +2.40
     - 0
     - +0.14
     - 0
     - 6 (npc.2)
     - 41,461 cells
     - Record 6
   * - 7
     - ``b312ebc``
     - sign-off
     - +2.40
     - 0
     - +0.14
     - 0
     - 0
     - 41,574 cells
     - Record 7
   * - 8
     - ``1f87a27``
     - sign-off
     - +1.33
     - 0
     - +0.17
     - 0
     - 0
     - 43,448 cells
     - Record 8
   * - 9
     - ``fe83f40``
     - sign-off
     - +1.92
     - 0
     - +0.05
     - 1 over adjusted capacity, free tracks
     - 0
     - 42,737 cells
     - Record 9
   * - 10
     - ``fe83f40``
     - sign-off, 79 MHz revision
     - +1.65 at 12.658 ns
     - 0
     - +0.05
     - the base's layout
     - 0
     - 42,737 cells, 0 changed
     - Record 10
   * - 11A
     - ``bdf01f4``
     - ECO trial at 10.5 ns
     - +0.019 at 10.5 ns (flow's extraction)
     - n/a
     - +0.074 (flow's extraction)
     - 1 edge over adjusted capacity, beside the base's
     - 0 (router)
     - 12 resized, 2 moved
     - Record 11
   * - 11B
     - ``6e718c5``
     - release runs, both revisions
     - +1.92; +1.65 at 12.658 ns
     - 0
     - +0.05
     - as 9 and 10
     - 0
     - 42,737 cells
     - Record 11
   * - 12
     - ``8af2871``
     - release runs of release 1.0, both revisions
     - +1.92; +1.65 at 12.658 ns
     - 0
     - +0.05
     - as 9 and 10
     - 0
     - 42,737 cells
     - Record 12
   * - 13
     - ``77d8144``
     - record and release runs of release 1.1, both revisions, SRAMs on their corner views
     - +1.92; +1.65 at 12.658 ns
     - 0
     - +0.05
     - as 9 and 10
     - 0
     - 42,737 cells
     - Record 13
   * - 14
     - ``58b583e``, ``7328cc5``
     - the 95 MHz grade by ECO, its record run, and the release runs of release 1.2, all three configurations
     - +0.24 at 10.526 ns (-0.13 before the ECO); +1.92; +1.65 at 12.658 ns
     - 0 (-0.65 before the ECO)
     - +0.05
     - 1 edge one track over the base's below ``synapse_ram1``
     - 0
     - 42,737 cells, 15 changes
     - Record 14
   * - 15
     - ``c58b155``, ``56625d7``
     - the low-power derivative from synthesis to GDS, its record run, and the release runs of release 1.3, all four configurations
     - +1.86 at 12.658 ns (derivative); base, revision and grade as 14
     - 0
     - +0.05
     - 0 at the end of global routing, tightest area 105%
     - 0
     - 42,218 cells, 18 SRAM clock gates
     - Record 15
   * - 16
     - ``e5a92c3``, ``8faf3e4``
     - spare clusters in the 79 MHz revision, its record run, the metal-only trial with its sign-off, and the release runs of release 1.4, all four configurations
     - +1.65 at 12.658 ns (revision with spares); trial -1.51 at 12.658 ns; base, grade and derivative as 15
     - 0 (trial: 46 endpoints)
     - +0.05
     - 0 edges worse than the base's below ``synapse_ram1`` (revision)
     - 0
     - 43,408 placed cells, 671 of them spare, diode and tie cells
     - Record 16
   * - 17
     - ``f047e2c``, ``877de53``, ``ef1a43a``, ``f8bd2ee``
     - eight arrangements of the compact derivative at global route, the compact from synthesis to GDS with its spares, its record run, the release runs of release 1.5, all five configurations, and the chosen arrangement on outlines set for 54% and 53% (108% at global route)
     - +2.55 at 12.658 ns (compact); base, revision, grade and derivative as 16
     - 0
     - +0.05
     - 1 edge at the end of the route stage's repair, tightest area 107% (compact)
     - 0
     - 43,760 placed cells, 517 of them spare cells (compact)
     - Record 17
   * - 18
     - ``b78fab8``, ``1ae1ce2``, ``50c7037``, ``20d7057``
     - the mended RTL laid out afresh in all five configurations (given up), then the ring reset mend by wiring in every fix stage, the views, the record runs and the release runs of release 1.6, all five configurations
     - base, revision, grade, derivative and compact as 17
     - 0
     - +0.05
     - new layouts: tightest areas 110% (base), 111% (derivative); mended: as 17, and 1 edge worse than the base's below ``synapse_ram1`` (revision)
     - 0
     - as 17; the mend adds no cell
     - Record 18
