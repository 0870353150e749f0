Runs
====

Each row is a run that decided something; its record, where it has one, says
what failed, why, and what followed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells / area (um2)
     - Record
   * - trial synthesis, 32 to 64 alias entries
     - 0761285
     - synthesis
     - met (estimate)
     - 0
     - 
     - 
     - 
     - 27,378 to 35,746
     - trial-synthesis.rst
   * - first placement, 48 entries
     - before 0761285
     - placement
     - -39.6
     - -73.5
     - 
     - 
     - 
     - 31,917 / 
     - placement.rst
   * - placement, 64 entries
     - d1bd421
     - placement
     - -63.1
     - -1322.5
     - 
     - 
     - 
     - 35,281
     - placement.rst
   * - placement, clear masked in t+1
     - 05af03d
     - placement
     - -37.6
     - -512.5
     - 
     - 
     - 
     - 40,538 placed / 5,777
     - placement.rst
   * - first route, 48 entries
     - before 0761285
     - final
     - +12.9
     - 0
     - -14.6 (FF)
     - 0
     - 0 router
     - 
     - (hold at port registers; port nets re-buffered)
   * - route, IR and scan_en slew
     - 0761285
     - final
     - +44.7
     - 0
     - +9.1
     - 0
     - 0 router
     - 38,639 / 5,450
     - (scan_en slew 372 ps, IR 5.1%; grid pitches halved)
   * - first full sign-off
     - 05af03d
     - sign-off
     - +49.2
     - 0
     - +9.5
     - 0
     - 1 deck, 0 router
     - 42,702 placed / 6,061
     - first-signoff.rst
   * - sign-off pass, routing from M2
     - deb309f
     - sign-off
     - +49.2
     - 0
     - +9.1
     - 0
     - 0
     - 42,703 placed / 6,061
     - signoff-pass.rst
   * - base closure, fixed outline, via fix
     - b040c2a
     - sign-off
     - +49.2
     - 0
     - +9.1
     - 0
     - 0
     - 42,703 placed / 6,061
     - base-closure.rst
   * - path groups of the routed base
     - b040c2a
     - final
     - +41.3 (router)
     - 0
     - +13.2 (APB)
     - 
     - 
     - 
     - path-groups.rst
   * - change order A, first patch (cones copied)
     - 4676577
     - eco
     - +14.3 (router)
     - 0
     - +10.6
     - 0
     - 0 router
     - 134 added, 84 resized
     - (replaced by the next run; eco-a.rst)
   * - change order A, replacement nets
     - 5bb6407
     - sign-off
     - +49.2
     - 0
     - +9.1
     - 0
     - 0
     - 3 added, 5 removed
     - eco-a.rst
   * - change order B, first run
     - 507b31b
     - sign-off (stopped)
     - 
     - 
     - 
     - 
     - 
     - 106 added
     - (43 nets with partial parasitics; eco-b.rst)
   * - change order B, hold margin kept
     - d81c596
     - sign-off
     - +48.7
     - 0
     - +9.2
     - 0
     - 0
     - 114 added, 2 resized, 25 removed
     - eco-b.rst
   * - hand-off views, three revisions
     - d81c596
     - views
     - 
     - 
     - 
     - 
     - 
     - 
     - views.rst
   * - release 1.0, fresh clone
     - 910a136
     - sign-off, three revisions
     - +49.2 / +49.2 / +48.7
     - 0
     - +9.1 / +9.1 / +9.2
     - 0
     - 0
     - 3 and 116 changed by A and B
     - release-1.0.rst
   * - base with spare cells, issue compare to LVT, smaller store-data clock buffers
     - 3307931
     - sign-off
     - +51.1
     - 0
     - +10.4
     - 0
     - 0
     - 43,559 placed / 6,141
     - base-1.1.rst
   * - change order A on the 1.1 base
     - af754c1
     - sign-off
     - +51.1
     - 0
     - +10.7
     - 0
     - 0
     - 4 added, 1 resized, 2 removed
     - eco-a.rst
   * - change order B on the 1.1 revision A
     - af754c1
     - sign-off
     - +50.4
     - 0
     - +10.7
     - 0
     - 0
     - 118 added, 10 resized, 2 moved, 25 removed
     - eco-b.rst
   * - change order A on metal alone, first build (12 masks)
     - af754c1
     - sign-off
     - +51.1
     - 0
     - +10.4
     - 0
     - 0
     - 0 changed, 13 nets routed again
     - eco-a-metal.rst
   * - fresh-clone rebuild of the four 1.1 layouts
     - 9464734
     - final, four revisions
     - 
     - 
     - 
     - 
     - 
     - DEFs equal the working copy's
     - rebuild-1.1.rst
   * - change order A on metal alone, spare mapping and anchors (6 masks)
     - 2f1766b
     - sign-off
     - +53.6
     - 0
     - +10.4
     - 0
     - 0
     - 0 changed, 14 nets routed again
     - eco-a-metal.rst
   * - release 1.1, fresh clone, four revisions
     - 4c1489d
     - sign-off
     - +50.4 (B) to +53.6
     - 0
     - +10.4
     - 0
     - 0
     - DEFs equal the working copy's
     - release-1.1.rst
   * - 950 MHz grade: base 1.1 layout under the grade's constraints
     - 5cb235b
     - sign-off timing
     - -13.2 (router -18.6)
     - -179.3
     - +10.4
     - 
     - 
     - IR 2.09 / 2.19%
     - grade-950.rst
   * - 950 MHz grade, attempt 1: base flow at 1.052 ns
     - 5cb235b with uncommitted settings
     - sign-off timing
     - -33.4 (router -31.7)
     - -2603
     - +10.5
     - 0
     - 
     - 35,296 synthesized
     - grade-950.rst
   * - 950 MHz grade, attempt 2: fan-out trees, SLVT gates, base pins
     - between 5cb235b and cfe227b, uncommitted
     - sign-off
     - +33.1
     - 0
     - +10.7
     - 0
     - 52 (M6.W.2)
     - 44,300 / 6,222
     - grade-950.rst
   * - 950 MHz grade, attempt 3: legal M6, hold margin, late spares
     - cfe227b
     - sign-off
     - +22.6
     - 0
     - +13.7
     - 0
     - 0
     - 45,199 / 6,285
     - grade-950.rst
   * - release 1.2, fresh clone, four revisions and the 950 MHz grade
     - aaf0f49
     - sign-off
     - +22.6 (grade) to +53.6
     - 0
     - +10.4
     - 0
     - 0
     - DEFs equal the working copy's and release 1.1's
     - release-1.2.rst
   * - compact derivative, floorplan 2 (stacks in the west band)
     - 6a97d89
     - sign-off
     - +54.7
     - 0
     - +8.2
     - 0
     - 0
     - 44,598 / 6,264
     - compact.rst
   * - release 1.3, fresh clone, five released levels and the compact derivative
     - a705d77
     - sign-off
     - +22.6 (grade) to +54.7
     - 0
     - +8.2
     - 0
     - 0
     - DEFs equal the working copy's and release 1.2's
     - release-1.3.rst
   * - 64 KB derivative, first full pass (floorplan 3, netlist freeze)
     - 99a237f
     - sign-off
     - +48.6
     - 0
     - +9.4
     - 0
     - 0
     - 55,804 / 7,624
     - 64k-first-pass.rst
   * - 64 KB derivative, closure under the locked outline (clock routes kept, final hold check)
     - f7b405d
     - sign-off
     - +46.1
     - 0
     - +11.3
     - 0
     - 0
     - 54,196 / 7,504
     - 64k-closure.rst
   * - release 1.4, fresh clone, the six levels of release 1.3 and the 64 KB derivative
     - 07c0362
     - sign-off
     - +22.6 (grade) to +54.7
     - 0
     - +8.2
     - 0
     - 0
     - DEFs and GDS equal the working copy's and release 1.3's
     - release-1.4.rst
