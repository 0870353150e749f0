Runs
====

Each row is a run that decided something. Its record, where it has one, says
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
   * - low-power revision, gated macro clocks (81.219 mW on the workload)
     - b1488f7
     - sign-off
     - +39.3
     - 0
     - +8.2
     - 0
     - 0
     - 43,516 / 6,134
     - lp.rst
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
   * - release 1.5, fresh clone, the seven levels of release 1.4 and the low-power revision
     - 049bcf0
     - sign-off
     - +22.6 (grade) to +54.7
     - 0
     - +8.2
     - 0
     - 0
     - DEFs and GDS equal release 1.4's and the low-power revision's recorded layout
     - release-1.5.rst
   * - RTL faults mended and the drop judged at SS, every level laid out again
     - d940106
     - sign-off
     - +20.7 (grade) to +50.3
     - 0
     - +3.6 (grade) to +10.6
     - 0
     - 0
     - drop at SS 1.94% at most
     - rtl-faults.rst

Figures of the released levels
------------------------------

The README_ gives the main targets of every level. The table below holds
all figures of the released levels at 32 KB. Each column comes from the full
sign-off run of that revision on the spare base, recorded in
``runs/signoff.csv`` under its name: the base in ``base-1.1.rst`` (layout
built with the scripts of commit 3307931), A, B and A on metal in
``eco-a.rst``, ``eco-b.rst`` (stage scripts of commit af754c1) and
``eco-a-metal.rst`` (stage scripts of commit 2f1766b), the 950 MHz grade in
``grade-950.rst`` (stage scripts and settings of commit cfe227b), whose limits
are the grade's (1.052 ns, budgets scaled), and the compact derivative in
``compact.rst`` (stage scripts and settings of commit 6a97d89), whose limits
lock its slot. Release 1.0's figures are in ``release-1.0.rst`` and the
earlier records. The fresh-clone release run of commit 4c1489d gave the same
verdicts and sign-off figures (``release-1.1.rst``). A row that names another
run says so.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Base
     - Revision A
     - Revision B
     - A on metal
     - 950 MHz grade
     - Compact derivative
   * - sign-off verdict
     - ``SIGNOFF PASS``
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - setup slack, core clock, SS 0.63 V 100 C, 5% OCV
     - 1.176 ns, 35 ps uncertainty
     - +51.1 ps
     - +51.1 ps
     - +50.4 ps
     - +53.6 ps
     - +22.6 ps at 1.052 ns
     - +54.7 ps
   * - hold slack at FF
     - 8 ps uncertainty
     - +10.4 ps
     - +10.7 ps
     - +10.7 ps
     - +10.4 ps
     - +13.7 ps
     - +8.2 ps
   * - scan shift, setup slack
     - 10 ns
     - +862.4 ps
     - +862.4 ps
     - +902.4 ps
     - +862.4 ps
     - +742.9 ps
     - +872.1 ps
   * - trap path, router's timing at SS (``make report-groups``)
     - met
     - +92.8 ps
     - +93.4 ps
     - +90.6 ps
     - +50.3 ps
     - +52.5 ps
     - +58.3 ps
   * - static IR drop per rail, VDD / VSS (estimate)
     - 2%
     - 1.87% / 1.96%
     - 1.87% / 1.96%
     - 1.87% / 1.96%
     - 1.87% / 1.96%
     - 1.41% / 1.73% (2.80 and 0.45 mW macros)
     - 1.36% / 1.31%
   * - die area
     - 38,200 um2
     - 38,183 um2
     - 38,183 um2
     - 38,183 um2
     - 38,183 um2
     - 38,183 um2, outline and pins of the base
     - 31,254 um2 against its own 31,350 um2 (248.94 x 125.55 um, core
       30,450 um2 at 55.05%)
   * - cells added + resized + moved by the change order
     - 300
     - \-
     - 5 (4 added, 1 resized; 2 removed)
     - 130 (118 added, 10 resized, 2 moved; 25 removed)
     - 0 (3 spares wired, 14 nets routed again)
     - \-
     - \-
   * - masks changed against the base
     - metal only for A on metal
     - \-
     - all
     - all
     - 6: V1, M2, V2, M3, V3, M4 (``make gds-layers``)
     - \-
     - \-
   * - spare cells (``make report-spares``)
     - reported
     - 632 and 111 ties, 1.71% of cells, 1.31% of cell area
     - as the base
     - as the base
     - 3 taken
     - 632 and 111 ties, placed after the routed repair, 1.64% of cells
     - 632 and 111 ties, placed before the clock tree, 1.67% of cells
   * - DRC beyond stock blocks (79 of 392 windows)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0 (65 of 325 windows)
   * - workload, accesses per cycle
     - 1.8
     - 1.91
     - 1.91
     - 1.91 (1.905)
     - 1.91
     - 1.91
     - 1.91
   * - store in every bundle: accesses per cycle, buffer-full stall cycles
       (``make perf``, RTL, release 1.0 records)
     - reported
     - 1.295, 1,410
     - 1.295, 1,410
     - 1.283, 839 at the reset value 24; 1.275, 921 at 16
     - as A
     - as the base
     - as the base
   * - coverage, lines and branches
     - 90%
     - 98.0%, 97.6%
     - 98.0%, 97.6%
     - 98.1%, 97.6%
     - 98.0%, 97.6%
     - as the base
     - as the base
   * - mutants caught, all and control
     - 85%, 70%
     - 100%, 90%
     - 100%, 90%
     - 100%, 90%
     - 100%, 90%
     - 100%, 90%
     - 100%, 90%
   * - SLVT share of the final netlist's cells (``make report-vt-final``)
     - 28%
     - 15.5%
     - 15.5%
     - 15.6%
     - 15.5%
     - 17.7%
     - 7.1%
   * - cells synthesized
     - about 48,000 (estimate)
     - 35,323
     - 35,313
     - 35,411
     - 35,313
     - 35,274
     - 35,323


IR drop, power and the paths into and out of the SRAMs rest on the SRAMs'
typical-only models and are estimates. The SLVT share was quoted before from
the base's placement (7.4%). The final netlists hold the clock tree, the
repairs and the SLVT spares, and the figures above are those.

Figures of the 64 KB derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's closure (``64k-closure.rst``: RTL of commit 99a237f, stage
scripts and settings of commit f7b405d, sign-off of the layout built there)
against its locked limits, which now cap its core and die, beside its first
pass (``64k-first-pass.rst``):

================================== ======================= ================= ==========================
Target                             Limit                   First pass        Closure
================================== ======================= ================= ==========================
sign-off verdict                   ``SIGNOFF PASS``        PASS              PASS, 29 checks
setup, SS; hold, FF                0; 0                    +48.6; +9.4 ps    +46.1; +11.3 ps
shift-mode setup, SS               0                       +848.7 ps         +850.1 ps
static drop, VDD / VSS             2%                      1.789% / 1.316%   1.788% / 1.316%
core area                          63,668 to 64,375 um2    64,283 um2        64,283 um2 (358.56 x
                                                                             179.28 um)
core width less twice its height   within 0.6 um           0.000 um          0.000 um
die                                361.0 x 181.7 um,       360.72 x 181.44   same
                                   65,600 um2              um, 65,449 um2
starting utilization               45% (own check)         45.06%            45.06%
hold buffers (own report)          reported                2,680, 204 um2    1,072, 84 um2
clock insertion, SS                at most 350 ps          183.7 to 262.3 ps 183.8 to 264.7 ps
SLVT share of the final netlist    at most 28%             10.7%             11.0%
spares                             30, 30, 35, 80 um       28.7, 28.2, 29.4, same
                                                           29.5 um
routing, DRC                       M1 to M7, no marker     0, 0              0, 0
views against flat timing          10 ps                   not written       within 3.8 ps
workload, accesses per cycle       at least 1.8            1.8905            1.8905 (base 1.9115)
store stream, ``make k64-perf``    reported                1.277, 1,446      1.277, 1,446
coverage, lines and branches       90%                     98.3%, 97.8%      98.3%, 97.8%
mutants, all and control           85%, 70%                30 of 30, 18 of   30 of 30, 18 of 20
                                                           20
targeted mutants (own)             all                     20 of 20          23 of 23
cells synthesized                  80,000 planned          42,132            42,132 (frozen)
================================== ======================= ================= ==========================

Releases
--------

Release 1.5 is commit 049bcf0 and holds the seven levels of release 1.4 and
the low-power revision. On a new machine without ``rumur``, ``make
prerequisites`` named it within two seconds, and it was installed. ``make
signoff`` in a fresh clone, with an empty build folder and an empty ``HOME``,
then rebuilt all eight to GDS with views, own checks and the deep row model
in 164 minutes and gave ``SIGNOFF PASS`` for each. The final DEFs and GDS of
the seven released levels equal release 1.4's, and the low-power revision's
equal its recorded layout (``release-1.5.rst``). The revision also passes the
sign-off's release bars (``lp.rst``).

Release 1.4 is commit 07c0362 and holds the six levels of release 1.3 and
the 64 KB derivative. ``make signoff`` in a fresh clone, with an empty build
folder and an empty ``HOME``, rebuilt all seven to GDS with views, own checks
and the deep row model in 140 minutes and gave ``SIGNOFF PASS`` for each. Its
final DEFs and GDS equal the working copy's, and those of the six released
levels equal release 1.3's (``release-1.4.rst``). The derivative also passes
the sign-off's release bars. The README's figures for the derivative come
from the closure run at commit f7b405d, whose layout the release rebuilt bit
for bit.

Release 1.3 is commit a705d77 and holds the five levels of release 1.2 and
the compact derivative. ``make signoff`` in a fresh clone, with an empty build
folder and an empty ``HOME``, rebuilt all six to GDS with views and own checks
in 117 minutes and gave ``SIGNOFF PASS`` for each. Its final DEFs equal the
working copy's, and those of the five released levels equal release 1.2's
(``release-1.3.rst``). The derivative also passes the sign-off's release
bars.

Release 1.2 is commit aaf0f49 and holds the four levels of release 1.1 and the
950 MHz speed grade. ``make signoff`` in a fresh clone, with an empty build
folder and an empty ``HOME``, rebuilt all five to GDS with views and own checks
in 111 minutes and gave ``SIGNOFF PASS`` for each. Its final DEFs equal the
working copy's, and those of the four 850 MHz levels equal release 1.1's
(``release-1.2.rst``). The grade also passes the sign-off's release bars.

Release 1.1 is commit 4c1489d and holds the spare base, revision A, revision
B and revision A on metal alone with six masks. ``make signoff`` in a fresh
clone, with an empty build folder and an empty ``HOME``, rebuilt all four to
GDS with views and own checks in 100 minutes, gave ``SIGNOFF PASS`` for each,
and its final DEFs equal those of the working copy's sign-off runs quoted
above (``release-1.1.rst``). The views of all four agree with flat timing
within 10 ps at SS and FF. The release bars (``make signoff-release``, fixed
in commit ebd2306) are in the same record.

Release 1.0 is commit 910a136 and holds the base, revision A and revision B
(``release-1.0.rst``). It stays buildable at that commit.

After the 64 KB derivative's work changed shared scripts, the six released
levels were rebuilt from fresh clones of e83d575 and 2c797c2 and gave release
1.3's DEFs and GDS.

Closed work
-----------

Base and change orders
~~~~~~~~~~~~~~~~~~~~~~

* The base carries 632 spare cells in 30 islands, placed before the clock tree,
  tied off and held against repair, and passes the full sign-off again on the
  outline, pins, macros and grid of release 1.0 (``base-1.1.rst``). Every
  cell of the alias compare-to-trap logic has a spare of each kind within
  27.4 um, and every cell of the bank arbitration within 20.4 um.
* Revisions A and B, rebuilt by the same stages on the spare base, pass the
  full sign-off (``eco-a.rst``, ``eco-b.rst``, sections on the 1.1 base).
* Revision A on metal alone passes the full sign-off with no base-layer
  change. Sign-off's frozen check keeps base layers, ports, pins, pin order,
  outline, clock tree, V4 to V8 and M5 to M9, and the GDS comparison finds only
  six masks changed, V1 to V3 and M2 to M4 (``eco-a-metal.rst``). Its final
  netlist is proved equal to revision A's RTL.
* Each revision's final netlist is proved equal to its own RTL, its scan
  chains shift, no control output is unknown after reset, and its macros and
  power grid equal its start's (``make eco-checks``).
* Each change-order patch is proved by the equivalence checker before layout,
  which refuses a patch with one gate changed (``make eco-proof-test``).

Views and notes
~~~~~~~~~~~~~~~

* The timing-model check also holds ``is_stall``, ``fl_ready`` and the APB
  ports to flat timing, within 0.6 ps on the release 1.0 layouts
  (``views.rst``).
* The timing models of every level are compared with flat timing at TT as
  well as SS and FF, and the reset ports' arcs are held to it (``views.rst``).
* The integration notes' figures come from the release 1.1 layouts, or name
  the release 1.0 run that they come from.

950 MHz grade
~~~~~~~~~~~~~

* The 950 MHz speed grade ``mou_950`` passes the full sign-off at 1.052 ns
  with the locked limits and the locked bench (setup +22.6 ps, hold +13.7 ps,
  drop 1.41% / 1.73%), on the base's outline, pins and pin order, which the
  frozen check holds (``grade-950.rst``). Its own checks pass: insertion
  186 to 265 ps, port registers within 15.5 ps of the mean, SLVT 17.7%, scan
  shift, reset, equivalence with the RTL, and the base's spare plan within its
  limits. Its views agree with flat timing within 1.6 ps.
* The plan of the grade was read against its limits, and its nine findings are
  fixed or covered (design review, Speed grade plan).

Compact derivative
~~~~~~~~~~~~~~~~~~

* The compact derivative ``mou_compact`` passes the full sign-off with its
  locked limits and the locked bench on a core of 246.78 x 123.39 um (55.05%,
  twice as wide as tall) and a die of 248.94 x 125.55 um. Setup is +54.7 ps,
  hold +8.2 ps and the drop 1.36% / 1.31% with 126 feed points, with the
  base's ports and pin order (``compact.rst``). It also passes the release
  bars.
* Its own checks pass: insertion 186 to 269 ps, SLVT 7.1%, scan shift, reset,
  equivalence with the RTL, and the base's spare plan placed before the clock
  tree (alias 26.2 um, arbitration 20.4 um, rare kinds 71.5 um). Its views
  agree with flat timing within 4.4 ps at SS, TT and FF.
* Its plan came from a table of the base's cells and routing by region, and
  its review's five findings are fixed (design review, Compact derivative's
  floorplan plan).

64 KB derivative
~~~~~~~~~~~~~~~~

* The 64 KB derivative ``mou_64k`` has its specification and interface
  sections (row = line index, half ``addr[5]``, read-modify-write drain and
  fill, the drain's other-half wait, a fill beat that re-reads after a
  store), reviewed before its RTL (design review, S1 to S10), and a row model
  (``make model``, ``make model-faults``).
* Its RTL is configuration ``ARRAY_KB = 64``, with every released netlist
  byte-identical to release 1.3's. Its parameterized testbench has a ``rows``
  run and 20 targeted mutants and was read by an engineer other than its
  author (R1 to R10). Its floorplan plan was reviewed (P1 to P10).
* Its first full pass gives the figures in the table above, its own checks
  pass (``make k64-checks``: floorplan and its failing case, insertion, SLVT,
  spares, scan shift, reset-X, equivalence of the final netlist), and its
  netlist is frozen at commit 99a237f (specification, First pass and netlist
  freeze of the 64 KB derivative).
* It passes the full sign-off and its release bars under its locked outline
  caps (``64k-closure.rst``): setup +46.1 ps, hold +11.3 ps, drop 1.788% /
  1.316%, goals 8 of 8 with the core area, ratio and die caps. Its own checks
  pass on the final layout, and its views (GDS, LEF, Liberty at SS, TT and FF,
  netlist, SPEF, hand-off constraints) agree with flat timing within 3.8 ps,
  the reset ports included. The integration notes have its section.
* The routed repair's hold moves were traced to the clock wires, which the
  full route after it laid again. The derivative keeps its clock routes
  there and checks hold on the final wires instead of padding every path by
  12 ps: 1,072 hold buffers (83.6 um2) against 2,680 (204.4 um2).
* The floorplan check compares the pin order on every edge with the base's,
  with a failing case of two swapped pairs. A plan that spread the north
  pins over four pin channels halved the edges over the router's adjusted
  capacity after the tree but lost slack in several groups, and was not kept.
* The row model with four entries all in flight runs in the full sign-off run
  as ``make model-deep`` (767 s, under a 1,500 s limit).

Low-power revision
~~~~~~~~~~~~~~~~~~
* Configuration ``MOU_LOW_POWER`` of the RTL gates each of the 28 macro clock
  pins by the enable that its port samples. The seven released netlists stay
  byte for byte release 1.4's, and the released layouts rebuild unchanged.
* The recorded sign-off gives ``SIGNOFF PASS`` with 81.219 mW on the workload
  against the goal of 88.0 mW (the base 121.898 mW), setup +39.3 ps and hold
  +8.2 ps (``lp.rst``). Each kind of gate held open in a copy of the final
  layout shows its gain through the sign-off's own power step.
* The base's bench passes with models of the kit's read-data rule, so no
  consumer uses held read data. The locked bench passes all 11 of the base's
  runs on the revision's RTL.
* The revision's own checks pass, among them the gated pins' toggle rates
  against their enables' duty, seen to fail with one enable tied high, and a
  60 ps slew limit at TT on every macro clock pin, seen to fail on the base.

Wait bounds
~~~~~~~~~~~

* The drain and eviction wait bounds are in the specification, for the base
  and the derivative, and the bench checks them at the ports on both. The
  frozen RTL meets them. Three mutants that remove the drain's, the drain
  read's and the eviction's urgency are caught at both sizes (``make
  k64-mutants``, ``make base-mutants``). The checks were read by a second
  engineer, and the three gaps found (W1, W2, W4) are closed.

Bench
~~~~~

* The bench holds ``fl_ready`` and ``ev_req_ready`` low in the first cycle
  after each core reset ends, and fails on a fill or eviction port whose
  running flag resets to 1; both such mutants are caught at both sizes, the
  32 KB run made once in a working copy (``reset-release.rst``).

Open items
----------

No sign-off check fails on a released level. ``signoff/pending`` lists the
open items below, one row each with its figure and cause, under keys of the
project's own that name no sign-off check (a row on a check that passes is
refused, as one for the derivative's outline caps was). The list was added
after release 1.4's commit and changes no verdict.

* The grade places its spare islands after the routed repair, because placed
  after global placement, as in the base, they missed the 30 um limit in every
  trial. The islands then stand among routed logic, and a denser M6 over the
  central channel alone, which the review proposed, was not tried.
* The grade's rare spare kinds lie within 79.2 um of every row point against
  the limit of 80 um.
* The metal-only revision takes a mapping written by hand for each base
  layout. On the base of the mended RTL it moves two gate inputs and changes
  V1, M2, V2 and M3. The stage cannot yet wire a spare flip-flop onto a clock
  leaf and a scan chain.
* The spare islands of the layouts of the mended RTL miss the spare plan's
  reach in the base (82.2 um against 80 um), the grade (34.5 um against
  30 um), the compact derivative (41.0 um) and the low-power revision
  (33.9 um).
* ``make reset-x-test`` no longer fails on its broken netlist (RTL faults,
  What is open).
* The cell estimate of about 48,000 is not reached: 35,323 cells at 64 alias
  entries in the frozen netlist, 35,428 with the RTL faults mended, at the
  largest alias file that the architects accept. The planned size is
  corrected to the frozen netlist, and the block is not padded.
* The base's pins are placed from its netlist at each layout, so the layouts
  of the mended RTL moved the pins of every level along their edges; a chip
  floorplan made from an earlier abstract does not fit them (RTL faults,
  Hand-off views).
* Two control mutants survive in every revision and in the 64 KB derivative.
  One is a one-cycle reset value that no output reads, and the other an APB
  state that both resets keep from being entered (test plan, mutants). The
  parameterized RTL renumbers them from 94 and 99 to 93 and 98 in the
  sign-off's draw, and the score is unchanged.
* IR drop, power and the SRAM paths are estimates on typical-only SRAM views.
  The DRC deck samples 79 of the die's 392 windows on each run (65 of 325 on
  the compact derivative), and its front-end rules were not run over the
  whole die. The reset ports' model comparison times them to their clock, not
  to the sign-off's latency-free bound, and its hold pairs have no timed path
  to compare.
* The compact derivative was laid out on one floorplan only, since that one
  closed. Its global route has 267 gcell edges over the router's adjusted
  capacity (81 in the base), all with free tracks, around pin channel 1 and
  the middle of the central channel.
* The 64 KB derivative's global route still has about 1,000 gcell edges over
  the router's adjusted capacity (none over the real capacity), under the
  north edge's fill and eviction pins. The plan that halved them lost slack.
  Its macro power is an estimate (5.0 mW per 256x128), and the store-data
  macros leave 0.05 points of drop on VDD at SS.
* No port shows a drain write, so a slow drain that no fill or eviction waits
  on is not seen, and a fill beat's read is not visible at the ports (R9).
* The derivative's older fill timer (44 cycles, 40 under load) is tighter than
  the written bound of 48 cycles and could fail on a correct design. It passes
  on every run and seed.
* Only a mutant guards the fill case's drain-read wait (design review, X1).

CI
--

CI runs ``make check``. It first builds the base's layout, whose pins the
other levels take, and then runs four lanes of steps side by side, each step
with four threads and every step whatever the others give. The steps are the
testbench with mutants through the sign-off command for the base, the three
revisions, the 64 KB derivative and the low-power revision, the 64 KB
derivative's targeted mutants and the base-size wait-bound mutants, the
locked bench on the low-power revision's RTL and the base's bench with the
strict read-data models, and the flow through placement of the base, the
grade and the three derivative levels, each with its floorplan and SLVT
checks, the equivalence of its placed netlist where it has its own RTL, and
its early sign-off. Each lane has a log in ``build/check``, and the run ends
with a line ``N passed, M failed``.

Runs from a fresh clone:

========= ===================== =========== ==========================================
Commit    Result                Time        Notes
========= ===================== =========== ==========================================
aaf0f49   passed                            release 1.2, with the grade's flow
                                            through placement and its early sign-off
a705d77   passed                952 s       release 1.3, with the compact derivative's
                                            flow through placement, floorplan and SLVT
                                            checks and early sign-off
5c2e641   27 passed, 0 failed   973 s       empty ``HOME``, the 64 KB derivative's
                                            seven steps added, no check moved out
07c0362   28 passed, 0 failed   1,115 s     ``HOME`` unset, beside the release run's
                                            layouts, the base-size wait-bound mutants
                                            added, no check moved out
3351012   28 passed, 0 failed   1,017 s     ``HOME`` unset, the open-items list added
0aa9633   35 passed, 0 failed   977 s       ``HOME`` unset, the low-power revision's
                                            bench with mutants, locked bench runs,
                                            placement, floorplan check, placed-netlist
                                            equivalence and early sign-off added, and
                                            the strict read-data models' bench; four
                                            lanes side by side after the base's layout
                                            (about 80 s): the sign-off benches' lane took
                                            896 s, the others 16 to 365 s
049bcf0   35 passed, 0 failed   555 s       ``HOME`` unset, release 1.5, the same steps
                                            with the lanes balanced by their times,
                                            alone on a new machine: the base's
                                            layout about 83 s, the four lanes 472 s, the
                                            longest the revisions' sign-off benches
2ba86cc   35 passed, 0 failed   1,018 s     empty ``HOME``, the mended RTL and the new
                                            directed cases, beside two or three sign-off
                                            runs; the four lanes took 758 s
9e7c770   35 passed, 0 failed   850 s       empty ``HOME``, the check of the first cycle
                                            after a core reset and two targeted mutants
                                            added
98ae86c   35 passed, 0 failed   966 s       empty ``HOME``, the same steps; run record,
                                            pending rows and README of that check
========= ===================== =========== ==========================================

Make targets
------------

These are the targets that the records name. The README_ lists what ``make
signoff`` needs, and the CI section above gives the steps of ``make check``.

============================ ===============================================================
Target                       What it does
============================ ===============================================================
``make test``                the testbench runs in the simulator (``REVISION=mou_eco_a``
                             or ``mou_eco_b`` for a revision)
``make perf``                the store-stream stall figures of the RTL
``make final``               RTL to routed layout and GDS in ``build/mou/final``
``make eco-final``           revisions A, B and A on metal as scripted stages on the routed base
``make eco-checks``          the own checks of the revisions
``make report-spares``       spare kinds, counts, ties and spacing on the base's final layout
``make gds-layers``          the GDS layers that differ between two layouts (``REVISED_GDS=``)
``make views``               GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the
                             stand-alone SDCs in ``build/mou/views`` (``REVISION=`` for a
                             revision); ``views-check`` holds the models to flat timing
``make report-groups``       the worst path of each path group of a final layout
``make grade-TARGET``        TARGET for the 950 MHz grade in ``build/mou_950``, for example
                             ``grade-final``, ``grade-report-groups``
``make grade-checks``        the own checks of the grade's final layout
``make compact-TARGET``      TARGET for the compact derivative in ``build/mou_compact``, for
                             example ``compact-final``, ``compact-report-spares``
``make compact-checks``      the own checks of the compact derivative's final layout
``make k64-TARGET``          TARGET for the 64 KB derivative in ``build/mou_64k``, for example
                             ``k64-final``, ``k64-report-groups``
``make k64-checks``          the own checks of the 64 KB derivative's final layout
``make k64-test``            the testbench runs of the 64 KB derivative (also ``k64-perf``)
``make k64-mutants``         the 64 KB derivative's targeted mutants, each of which a run
                             must catch (``base-mutants``: the wait-bound mutants at 32 KB)
``make k64-report-hold``     hold buffers by count, area and leakage, and the worst hold
                             (also for the other levels without the prefix)
``make model``               the protocol, pipeline and row models (``model-faults``: each
                             row rule switched off must fail; ``model-deep``: the row model
                             with four entries in flight, in ``make signoff``)
``make report-ir``           worst points and a map of a sign-off run's static drop
``make signoff``             every revision, the grade and both derivatives from a clean
                             checkout to GDS and views, the own checks, the deep row model
                             and the full sign-off of each
``make signoff-release``     the same with the sign-off command's release bars
``make prerequisites``       the check of every tool, module, variable and kit file that
                             ``make signoff`` needs
``make own-checks``          clock insertion and skew, SLVT share, floorplan and scan, scan
                             shift and reset simulations of the base's netlist
``make doc-picture``         the README's picture of the base layout, from its final DEF
                             (``doc-picture-950``, ``doc-picture-compact`` and
                             ``doc-picture-64k`` for the grade and the derivatives)
============================ ===============================================================

.. _README: ../README.rst
