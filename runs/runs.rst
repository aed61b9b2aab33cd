Runs
====

One row per run that reached a stage. Setup figures are at the slow corner in
func mode; before the clock tree they use ideal clocks and placement parasitics.
Records of the runs that decided something are in the files named in the last
column. `releases.rst <releases.rst>`_ says what each release changed and which runs made it.
Runs r07 (``r07_closure``) and r08 (``r08_release_1_0_1``) made sign-off runs on
the release-1 layouts only, so they have no rows of their own. Run r09 (``r09_release_1_1``)
rebuilt the ECO of both levels with spare cells; its frozen layouts are release 1's. Run r10
(``r10_release_1_2``) made the metal fix of the ECO top on its spares; its other layouts are
release 1.1's. Run r11 (``r11_release_1_2_clean``) repeated r10's ``make signoff`` from a clean
checkout with the same figures, run r12 (``r12_release_1_3``) made release 1.3's metal fix, and
run r13 (``r13_release_1_3_clean``) rebuilt and signed off release 1.3 from a clean checkout. ``signoff.csv`` holds the main figures of the last recorded sign-off run
of each level, as ``signoff run --record`` writes them, and the sign-off
command's record check compares every later run with it. ``reports/`` holds
excerpts of the sign-off, flat timing and tree reports, each headed by the
command that wrote it. The flat timing and tree reports are those of the latest
layouts, and the file's history in the repository holds the earlier ones.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - before 28e9e8f
     - lane, D = 4
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 1,422,836
     - r01_first_synthesis
   * - synth-5
     - 0924502
     - lane, D = 1
     - synthesis
     - -1.079 (ideal, before repair)
     - not recorded
     - not timed
     - n/a
     - n/a
     - 1,133,524
     - r01_first_synthesis
   * - place-1
     - before 28e9e8f
     - lane, D = 4
     - placement
     - +0.008
     - 0
     - not timed
     - not routed
     - not routed
     - 1,636,044 (cells and SRAMs)
     - r02_first_placement
   * - place-1
     - before 28e9e8f
     - top, D = 4
     - placement
     - +0.202
     - 0
     - not timed
     - not routed
     - not routed
     - not recorded
     - r02_first_placement
   * - place-3
     - 5c61cdc
     - lane, D = 1
     - placement
     - +0.176
     - 0
     - not timed
     - not routed
     - not routed
     - 1,377,388 (cells and SRAMs)
     - r02_first_placement
   * - place-3
     - 5c61cdc
     - top, D = 1
     - placement
     - +0.382
     - 0
     - not timed
     - not routed
     - not routed
     - 10,608,000 core, 87.4% used
     - r02_first_placement
   * - route-1
     - 5b3058d
     - lane, D = 1
     - final (GDS)
     - +0.488
     - 0
     - +0.092
     - 0
     - 0
     - 2,136,000 core
     - r03_first_route
   * - route-1
     - 5b3058d
     - top, D = 1
     - final (GDS)
     - +0.478
     - 0
     - +0.104
     - 0
     - 0
     - 10,608,000 core
     - r03_first_route
   * - route-2
     - 8a8a6ef
     - lane, D = 1
     - final (GDS), whole sign-off run
     - +0.471
     - 0
     - +0.089
     - 0
     - 0
     - 1,464,362 (cells and SRAMs, 69%)
     - r04_signoff
   * - route-2
     - 8a8a6ef
     - top, D = 1
     - final (GDS), whole sign-off run
     - +0.431
     - 0
     - +0.092
     - 0
     - 0
     - 10,675,018 die
     - r04_signoff
   * - route-3
     - a3c2e29
     - lane, D = 1
     - final (GDS), whole sign-off run
     - +0.476
     - 0
     - +0.098
     - 0
     - 0
     - 1,455,865 (cells and SRAMs, 68%)
     - r05_wire_estimates
   * - route-3
     - a3c2e29
     - top, D = 1
     - final (GDS), whole sign-off run
     - +0.555
     - 0
     - +0.089
     - 0
     - 0
     - 10,675,018 die
     - r05_wire_estimates
   * - release-1
     - 7dcfa48
     - lane, D = 1
     - final (GDS), whole sign-off run
     - +0.483
     - 0
     - +0.098
     - 0
     - 0
     - 1,456,563 (cells and SRAMs, 68%)
     - r06_release
   * - release-1
     - 7dcfa48
     - top, D = 1
     - final (GDS), whole sign-off run
     - +0.473
     - 0
     - +0.106
     - 0
     - 0
     - 10,675,018 die
     - r06_release
   * - release-1 ECO
     - 7dcfa48
     - lane, D = 1, kit update
     - ECO, final (GDS), whole sign-off run
     - +0.479
     - 0
     - +0.100
     - 0
     - 0
     - 1,492,008 (cells and SRAMs, 70%)
     - r06_release
   * - release-1 ECO
     - 7dcfa48
     - top, D = 1, kit update
     - ECO, final (GDS), whole sign-off run
     - +0.459
     - 0
     - +0.109
     - 0
     - 0
     - 10,675,018 die
     - r06_release
   * - release-1.1 ECO
     - f56ca42
     - lane, D = 1, kit update, spares
     - ECO, final (GDS), whole sign-off run
     - +0.457
     - 0
     - +0.100
     - 0
     - 0
     - 1,510,647 (cells and SRAMs, 71%)
     - r09_release_1_1
   * - release-1.1 ECO
     - f56ca42
     - top, D = 1, kit update, spares
     - ECO, final (GDS), whole sign-off run
     - +0.420
     - 0
     - +0.092
     - 0
     - 0
     - 10,675,018 die
     - r09_release_1_1
   * - release-1.2 metal fix
     - 1b51536
     - top, D = 1, metal fix of the release-1.1 ECO top
     - metal fix, final (GDS), whole sign-off run
     - +0.420
     - 0
     - +0.093
     - 0
     - 0
     - 10,675,018 die
     - r10_release_1_2
   * - release-1.3 metal fix
     - fc7d0a4
     - top, D = 1, metal fix of the release-1.1 ECO top (releases 1.2 and 1.3)
     - metal fix, final (GDS), whole sign-off run
     - +0.420
     - 0
     - +0.094
     - 0
     - 0
     - 10,675,018 die
     - r12_release_1_3
