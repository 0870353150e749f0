Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and who reported only faults they could show with a
failing case. A second reading of the plan added four cases (S1 to S4). Every
row below was fixed in the plan or in the interface document, and names the test
or run that covers it. Run names are those of the test plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Stores to bytes 0-3, then 4-7, then 0-1 of one doubleword, then a
       doubleword load. Choosing the forward source by intersecting masks left
       bytes 4-7 out of the third store's row.
     - The merge and forward source is the youngest older entry with the same
       doubleword, whatever its mask.
     - run ``test=forward``; pipeline model
   * - R2
     - high
     - A miss in t is seen in t+1, after t+1 was taken. Stores of t and t+1 stay
       buffered, the core re-issues them, and stores are buffered twice.
     - A miss is a replay point: stores of t and t+1 are dropped in t+1 and the
       core offers t again.
     - run ``test=miss``; message model
   * - R3
     - high
     - A store's way arrives in t+1; an eviction request in t+1 compares a
       stale way and the store later drains into another line. A fill into a
       clean victim way holding a buffered store was not held.
     - Fills and evictions wait on buffered stores to their index and way; an
       entry without its way matches every way; the incoming hit way is
       compared too.
     - run ``test=fill_evict``; message model
   * - R4
     - high
     - Gated stores to all four ways of an index and a load miss in that index
       in the same region deadlock; a region of 33 stores hangs with
       ``is_stall`` high.
     - ``tr_conflict`` asks for a rollback; a region holds at most 32 stores.
     - run ``test=fill_evict``; message model (deadlock)
   * - R5
     - high
     - A bundle taken in a rollback cycle compares against entries that the
       rollback drops, forwards rolled-back data and merges it into memory.
     - Registered hits are masked with the entries dropped or cleared in the
       issue cycle; a store taken then goes to the new tail.
     - run ``test=commit_edge``
   * - R6
     - high
     - With the buffer full, an urgent drain takes a load's bank twice and the
       load leaves in t+6.
     - A delayed load outranks every requester; urgent requesters take banks
       by raising ``is_stall`` ahead.
     - t+5 assertion on every run
   * - R7
     - high
     - A drain with one entry in flight models at 1.70 to 1.82 accesses per
       cycle on the workload stream.
     - Four entries in flight; the cycle model must show at least 1.9.
     - bank cycle model; run ``test=workload`` and its goal
   * - R8
     - high
     - ``is_stall`` fell with ``rst_n`` before the logic left reset; an APB read
       during core reset hung; after an even number of MODE writes a core reset
       left the two copies apart.
     - ``is_stall`` from a flip-flop set by the synchronized reset; each domain
       sees the other's reset; core-side reads end with ``pslverr``; MODE is
       sent again after either reset.
     - runs ``test=reset_core`` and ``test=reset_apb``
   * - R9
     - medium
     - A flat 48-input OR from the hit flip-flops to ``tr_trap`` uses about
       435 of 491 ps and leaves the first change order no room.
     - Class-qualified partial ORs are registered in t.
     - placed timing report of the trap path (trial netlist run record)
   * - R10
     - low
     - The macro read budget used the typical access time and had no input
       side.
     - Budget corrected to 240 ps derated, input side added.
     - placed timing report of the macro paths (trial netlist run record)
   * - S1
     - high
     - A late miss of bundle c-1 arriving with a rollback in c dropped the store
       of the first bundle after the rollback; the late miss of a cancelled
       bundle dropped the re-issued store.
     - A miss takes effect only for a live bundle and without a rollback in the
       same cycle.
     - run ``test=miss``
   * - S2
     - high
     - A commit in c covered a bundle whose trap or miss appeared only in c, so
       a trapping store was committed, or a replayed store fell into the next
       region and was lost on its rollback.
     - A trap or an effective miss in c cancels the commit of c, alias clear
       included.
     - run ``test=commit_edge``
   * - S3
     - high
     - A store that hit the victim line after its eviction was accepted was
       buffered, drained into the evicted copy and overwritten by the fill.
     - The tag block reports a miss on the victim line from the eviction
       request until the fill ends (integration rule in the interface
       document).
     - run ``test=fill_evict`` (the bench's tag model keeps the rule)
   * - S4
     - medium
     - After a miss of t, the re-issued t trapped on an entry set by the
       cancelled t+1, which reused a number that t's window still covered.
     - A bundle cancelled by a miss writes no alias entry. Invalidating its
       entries a cycle later, as first proposed, also erased entries of older
       bundles under the same numbers; the pipeline model found that.
     - run ``test=miss``
   * - B1
     - medium
     - Change order B, first plan: with the threshold at 0 and 30 committed
       stores on the two macros of a fill beat that had waited 16 cycles, the
       pressed drain stayed the first urgent requester and the fill was written
       about 30 cycles late, with ``is_stall`` high throughout.
     - The threshold drives only the new stall. The drain's urgency keeps the
       base rule (full buffer), so a waited fill is served by the second cycle.
     - revision B run ``test=fill_evict`` at threshold 0 (fill liveness), and
       the watchdog on every run
   * - B2
     - high
     - Change order B, first plan: a write that met the MODE resend after a
       reset could end on the resend's acknowledge, leaving the core with the
       old value while reads returned the new one.
     - One handshake at a time. A write or the end of a reset marks the values
       pending, and a write ends only after a handshake that started after it.
       The base RTL already works this way; the plan and the interface document
       now say so.
     - revision B run ``test=reset_apb`` and ``test=reset_core`` (a write in
       each ``pclk`` cycle around the resend, core copy checked through its
       effect)
   * - B3
     - low
     - Change order B, first plan: "urgent" for the pressed drain could be read
       as starting the 16-cycle stall, which the interface document does not
       allow.
     - Removed with B1: the threshold does not make the drain urgent.
     - covered by the B1 fix; no separate test
   * - B4
     - low
     - Change order B, first plan: the new ``is_stall`` reason named no cycle,
       and a stall with 26 entries just after a core reset, while the core copy
       was still 24, fitted no stated reason.
     - The reason names cycles c-2 and c-1 and the core's copy, which is 24
       after either reset until the resend arrives.
     - revision B run ``test=reset_core``
   * - B5
     - low
     - Change order B, first plan: at threshold 31 the registered flag ranked
       the drain first one cycle later than the base, so ``fl_ready`` moved by a
       cycle.
     - Removed with B1. At 31 the new stall never fires, because a full buffer
       already stalls issue, so revision B at 31 behaves as the base.
     - revision B run ``test=store_every_bundle`` at threshold 31 against the
       base figures

Speed grade plan
----------------

The plan of the 950 MHz speed grade (specification, Speed grade) was read
against its limits before the layout attempts that followed its first run. The
reader had the requirements, the limits, the constraints, the specification,
the grade's settings and the flow scripts, and the reports of the runs made so
far.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - M6 straps of 0.864 um break the kit deck's M6.W.2 (640 nm at most),
       52 markers in the sign-off's DRC, and the drop of 1.63% counted on them.
     - M6 straps of 0.576 um at a 3.6 um pitch, the same metal per micron.
     - the grade's sign-off run, checks drc and ir
   * - P2
     - medium
     - The denser M6 blocks about 35% of the M6 tracks, against 11% in the
       base, and M6 is the only horizontal signal layer over the data macros.
     - Kept over the whole die. The grade's route ends with no violations and
       no overflow. A denser M6 over the central channel alone was not tried.
     - the grade's route log; sign-off check routing
   * - P3
     - high
     - The spare spacing check fails on the grade: repair and hold buffers of
       the arbitration and trap paths stand 31 to 40 um from the nearest
       island of some kinds, against 30 um.
     - The islands of the base's plan are placed after the routed repair, on
       the cones as they end, and the full route that follows wires them. Ten
       other placements were tried (run record of the speed grade, Attempt 3).
     - ``make grade-report-spares``
   * - P4
     - medium
     - On a clean checkout ``make grade-place`` stops: the grade's floorplan
       reads the base's final layout, which nothing in the grade's targets
       builds.
     - Every grade target first makes the base's layout.
     - CI from a fresh clone
   * - P5
     - low
     - The plan described trees from the ports with region buffers, but the
       step splits the nets of each input's buffer cone as synthesis and the
       placer left them, and adds leaf buffers only.
     - The plan now says what the step does. The run record gives the buffer
       count.
     - the grade's place log
   * - P6
     - low
     - The plan said that the SLVT clock gate lets the tree clock it later, but
       the registers behind the alias gates capture issue ports and must stay
       in the port window.
     - Struck. The SLVT gate is kept for its shorter setup alone.
     - sign-off check clocks on the grade
   * - P7
     - low
     - The SLVT limit of 28% was printed but never compared.
     - The Vt report fails over 28%; ``make report-vt-test`` shows it failing
       at a limit of 10%.
     - ``make report-vt-final``, ``make report-vt-test``
   * - P8
     - low
     - The grade had no row in the sign-off record.
     - A recorded sign-off run of the grade.
     - sign-off check record
   * - P9
     - low
     - The shift-mode bound of the crossings is the functional one, 1176 ps in
       the base's shift constraints, and the grade's functional bound is
       1052 ps.
     - The grade's own shift constraints, with 1052 ps.
     - sign-off checks sdc and constrained on the grade

Compact derivative's limits
---------------------------

The compact derivative's limits were read against the requirements before
they were locked. Their findings and fixes stand in the limits, and each is
covered by a run of the derivative.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - A goal on the die's area alone passed a 300 x 104 um die, a 2:1 die
       1.4 um wider than the slot, and any pin order.
     - The limits bound the core's area, its width against twice its height,
       and the die's width, height and area, and keep the ports and the pin
       order of the base's final layout.
     - sign-off checks goals and frozen on the derivative
   * - C2
     - medium
     - A 2:1 ratio held on the die fails every die with the four-row margin.
     - The ratio is held on the core, the die bounded by its sides.
     - sign-off check goals on the derivative
   * - C3
     - medium
     - The budgets of ``is_stall``, the APB ports, the ``pclk`` chain and the
       ``clk`` scan ports were left to the configuration.
     - The limits hold them. The port driver and load stay in the
       configuration.
     - sign-off checks sdc and constrained on the derivative
   * - C4
     - medium
     - A miss of the derivative, such as a drop of 2.05%, could have gone out
       as pending in a release.
     - Any miss after three floorplans is listed with its best figure and the
       smallest outline that closes, and no release is cut.
     - the derivative's sign-off record
   * - C5
     - low
     - The spare target allowed late islands and kept its limits in flow
       settings only.
     - The limits are figures in the specification, the islands go in before
       the clock tree, and the report's failing case runs on the derivative.
     - ``make compact-report-spares``, ``make compact-report-spares-test``

Compact derivative's floorplan plan
-----------------------------------

The floorplan plan (specification, Compact derivative) was read against the
derivative's limits before its first placement. The reader had the
requirements, the limits, the plan, the base's scripts, run records and
picture, the base's area table and the macro views.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - high
     - Store-data stacks at the channel's west end leave 2.9 um of channel on
       each side. On the base's routed layout about 780 wires cross the
       channel at a store-data copy, against about 650 tracks that such a cut
       would offer on M2, M4 and M6.
     - The stacks stand in the west band's corners beside the macro rows, two
       south and one north, against the array's halo, pins west, each behind
       its own pin channel. The central channel keeps its full height.
     - ``make compact-check-floorplan``; the derivative's global route
   * - F2
     - high
     - VSS loses 23% of its feed points (78 to 60), VDD 8% (72 to 66), for the
       same power. Scaled from the base's 1.96%, VSS comes near 2%. The plan
       counted 78 points on each rail in the base.
     - The grid is judged by sign-off's own drop analysis on the placed
       layout before detailed routing, and the derivative's own 126 feed
       points stand in its configuration, written from its floorplan. The
       counts are corrected.
     - sign-off check ir on the derivative
   * - F3
     - medium
     - The base's 2,870 um2 of channel cells on about 5,075 um2 of channel
       rows is 57%, not the 46% that the plan gave with the pin channels.
     - With F1 the channel keeps about 6,150 um2 of rows (47%), and the west
       band about 44%. The densities are measured after placement.
     - the derivative's area table
   * - F4
     - low
     - A netlist 0.35% larger gives 458 rows, a core of 30,584 um2 and a die
       over 249.2 x 125.8 um, and the project's own check still passes.
     - The floorplan stops when the netlist needs more core than the slot's
       30,480 um2.
     - ``make compact-floorplan-slot-test``
   * - F5
     - low
     - Pins at the minimum pitch in the base cannot scale closer, so runs drift
       up to 1.5 um from their scaled places, and two end pins come within
       2 um of the corners.
     - Each crowded run is centred on its scaled places and held 2 um from the
       corners. The floorplan log gives the largest drift of each edge.
     - the derivative's floorplan log; sign-off check frozen

64 KB derivative's limits
-------------------------

The 64 KB derivative's limits and scope were read against the requirements,
the released limits, the testbench's stream, the bank cycle model and the
flow's routing settings before they were locked. The outline's caps were then
taken out of the first lock, to join it from the derivative's own netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - high
     - Core and die caps fixed before the RTL, from 5,600 um2 of cells. The
       datapath that widens (the drain's other half, write data, load and
       eviction selection over 128-bit words) is about 650 um2. At 15% growth
       a correct netlist needs 63,856 um2 of core at 45% against a 63,800 cap.
     - Only the 2:1 core is locked now. The caps join the limits from the
       derivative's netlist at its freeze. The planned size is 80,000 cells.
     - the derivative's floorplan check; sign-off check goals once the caps
       are locked
   * - D2
     - high
     - Bank bits left free. With the bank on ``addr[5:4]`` and the half on
       ``addr[3]``, the stream (banks spread on ``addr[4:3]``) falls to 1.84
       accesses per cycle in the bank cycle model, about 1.75 on the RTL.
     - The bank stays ``addr[4:3]`` and the stream stays as it is.
     - the derivative's workload run and its goal
   * - D3
     - medium
     - Detailed routing gated on no edge over the router's 25% adjusted
       capacity would have stopped the base (81 edges) and the compact (267).
     - Routing needs no overflow against the real capacity, with the 25%
       adjustment kept. Edges over the adjusted capacity are mapped for each
       floorplan and fixed at their cause.
     - the derivative's run record, for each floorplan
   * - D4
     - low
     - The CI time was quoted at 814 s where the release recorded 952 s, and
       which check may leave CI past 20 minutes was left open.
     - Both figures are given. The derivative's placed-netlist equivalence,
       then its placement, may move to the full run, with its early sign-off
       on the synthesized netlist. The testbench with mutants stays in CI.
     - the CI log of the landing
   * - D5
     - low
     - Feed points written every 21.6 um would meet the drop limit with no
       change to the block.
     - The M8 pins are fed only where the chip grid's straps cross them, every
       43.2 um, and the integration notes give that pitch.
     - the derivative's sign-off configuration and drop record

64 KB derivative's specification
--------------------------------

The derivative's sections of the specification and the interface document
were read against the requirements, the locked limits and the base's RTL before
the derivative's RTL was written. Every finding was fixed in those sections
before the RTL started.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - The change-order revisions are built by patching the live sources, and
       the patches anchor on lines that the derivative widens (the reference
       model's held fill index, the arbiter's ports). A hunk would fail or
       apply with fuzz, unreported.
     - The patches apply without fuzz, and the build applies them with no
       fuzz allowed. Every released netlist is compared with release 1.3's.
     - ``make eco-sources-mou_eco_a`` and ``-mou_eco_b``; the netlist
       comparison in the derivative's run record
   * - S2
     - medium
     - A generate ``if`` around the base's macros or logic renames every
       instance under it, so every released netlist and layout changes. The
       base's macro derate names only its own macros.
     - The base keeps every name and scope. The derivative's logic stands in
       scopes of its own, its wrapper behind a generate loop whose count is
       zero in the base, and its derate in its own constraints.
     - the netlist comparison
   * - S3
     - medium
     - A run that loses ``MOU_ARRAY_KB`` builds the 32 KB array, and the
       derivative's checks would pass on it.
     - The define comes from the derivative's file list and design
       description. Its synthesis stops without the 256x128 macros, and its
       top-index-bit runs fail on a 32 KB array.
     - the derivative's testbench run on the base's RTL, which must fail
   * - S4
     - medium
     - A combinational other-half compare ahead of the drain's read request
       adds four or five levels to the grant logic that ends at ``fl_ready``,
       which had 125 ps of slack on the base.
     - The wait is computed from the next cycle's entries in flight and
       registered, and the fill's phase is a register.
     - the derivative's placed timing of ``fl_ready``
   * - S5
     - medium
     - The interface stated the new cases by macro row without defining the
       row for the derivative.
     - The interface defines it: row ``addr[13:6]``, doubleword ``addr[5]``.
     - the testbench's row cases
   * - S6
     - low
     - The fill's rate was given as three cycles a beat; with the registered
       store check a beat takes four (16 a line, against 8).
     - Both documents give four cycles a beat.
     - the derivative's fill run
   * - S7
     - low
     - The interface's hazard table named committed stores as dropped, and
       gave an internal order in place of an outcome at the ports.
     - Buffered stores; outcomes as loads see them.
     - the derivative's row run
   * - S8
     - low
     - The targets left out the edges, the scan and shift budgets as numbers,
       and the planned size.
     - Added to the targets table.
     - sign-off checks sdc, constrained and the floorplan check
   * - S9
     - low
     - The other-half wait's cost on the workload was not stated. A quick
       cycle model showed none on the bank-spread stream, and a cost on
       streams whose stores fall on one line.
     - The section states the cost and its reason.
     - ``make perf`` for the derivative beside the base's
   * - S10
     - low
     - No place for the model's findings, what it leaves out, or the
       derivative's runs; the same-half argument rests on a tag-block rule
       left unstated.
     - A verification paragraph and the model's findings in the section, and
       the rule stated.
     - ``make model``; the derivative's run list

64 KB derivative's floorplan plan
---------------------------------

The floorplan plan (specification, Floorplan of the 64 KB derivative) was read
against the requirements, the limits and the flow scripts after the first
trial placement and before any other layout work.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - The clock tree script hangs every macro clock pin on a buffer beside
       the nearest register leaf, with fixed cells, so the planned buffers at
       the macros' own pins could not be built, and the store-data pins would
       get BUFx6f (71.5 ps of slew at SS in the plan's model).
     - The macro buffering becomes a setting whose default is the base's, and
       the base's layout is rebuilt unchanged.
     - the derivative's tree, with the macro clock-pin slew at SS, TT and FF;
       the base's final DEF compared
   * - P2
     - medium
     - A BUFx12 at the store-data macros took the base's drop to 2.07%.
     - BUFx12f stays only if the first drop map shows the stacks under 2%.
     - sign-off check ir on the derivative
   * - P3
     - high
     - Each pin channel serves 534 pins through one mouth with about 506
       tracks after the router's reserve, the fill and eviction pins share
       the tracks over pairs 4 and 5, and no trial was routed.
     - Every floorplan is globally routed before the tree, with its map of
       edges over the adjusted capacity, and hot spots are fixed at their
       cause.
     - the derivative's run record
   * - P4
     - high
     - Fill and eviction inputs cross 84 um of macro where no buffer can
       stand, and ``fl_valid`` to the fill data missed by 86.2 ps.
     - The fill data register loads whenever the block can take a beat.
     - the derivative's fill group after the tree
   * - P5
     - medium
     - The plan left the macros' clock arrival open, with +83.0 ps into the
       macros and +68.8 ps out of them, and hold buffers crowding the
       channels.
     - The macro branches are held near the mean register arrival, and hold
       buffers are counted per channel.
     - the derivative's tree and its hold repair
   * - P6
     - medium
     - Hit to trap missed by 20.4 ps across about 278 um.
     - Placement moves the trap reduction east if repair does not close it.
     - the derivative's hit-to-trap group after the tree
   * - P7
     - medium
     - The floorplan check, the group report, the frozen check and the area
       table knew only the 256x64 macro, and a bare derivative target
       rebuilt the whole base.
     - They take the level's macro list, with the base's as the default.
     - ``make k64-check-floorplan`` and its failing case
   * - P8
     - medium
     - The settings held 28 row islands (35.5 um to the common kinds) and no
       1 um grid halo at the store-data stacks.
     - 32 row islands and the halo, as the plan states.
     - ``make k64-report-spares``; the floorplan log
   * - P9
     - low
     - The end macros of the row stand 25 to 42 um from the nearest feed
       column of one rail.
     - The drop map is read at both ends of the row as well as at the stacks.
     - sign-off check ir on the derivative
   * - P10
     - low
     - The density rested on one placement a value.
     - 0.60 and 0.75 are compared again at global route.
     - the derivative's run record

64 KB derivative's testbench reading
------------------------------------

The testbench change (the size parameter, the derivative's rows run, its
targeted mutants and the per-beat fill timer) was read against the
specification by an engineer who wrote neither the testbench change nor the
RTL. Each weakness below was answered in the testbench, except where the fix
column says otherwise, and the testbench is frozen from commit 31f0692.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Weakness
     - Fix
     - Covered by
   * - R1
     - high
     - No run could tell whether a fill beat reads again after a store that
       comes after its read: the only such store hit the beat's own half. A
       fill block that never read again passed all twelve runs.
     - Stores to the other half of the beat's row after its read, with loads
       before and after the partner beat.
     - ``rows``; mutant ``fill_not_read_again``
   * - R2
     - high
     - ``tr_conflict`` was not required while a beat waits on a gated store
       before its write.
     - A gated store taken after the beat's transfer counts as a cause.
     - ``rows``
   * - R3
     - high
     - No urgency bound was checked: the fill timer allowed 600 cycles, and a
       fill that became urgent after 128 cycles passed.
     - Each fill beat with no store on its line is written within 44 cycles
       (40 under load). The specification derives the drain and eviction
       wait bounds, and every run at both sizes checks them at the ports:
       each eviction beat on ``ev_valid`` and each fill write by its due
       cycle, counted from the drain bound of the last store to its line
       where one waits, since the drain itself shows at no port. The
       urgency cases of ``fill_evict`` hold a committed store and an
       eviction behind loads that only urgency gets past. In the fill case
       the loads go on through the commit, so the drain read waits for
       urgency. In the eviction case they pause until the commit, so the
       drain write waits.
     - ``rows``, ``fill_evict``, ``miss``; mutants ``fill_urgent_after_128``,
       ``drain_never_urgent``, ``drain_read_never_urgent`` and
       ``evict_never_urgent`` (``make k64-mutants``, and
       ``make base-mutants`` at 32 KB)
   * - R4
     - medium
     - The rows cases were noted whether or not their timing window was
       reached.
     - Each case is noted only from evidence at the ports, and the run fails
       when a window is not reached.
     - ``rows``
   * - R5
     - medium
     - The targeted mutant check counted a compile error or a time-out as a
       catch.
     - A mutant is caught only by a check's failure; a copy that does not
       build fails the target.
     - ``make k64-mutants``
   * - R6
     - medium
     - The workload figure was measured on an RTL that broke the revised fill
       rule.
     - Measured again on the RTL of the freeze: 1.8905.
     - the derivative's sign-off bench run
   * - R7
     - low
     - The test plan claimed that every run draws lines over all 256 sets.
     - The plan names the runs that reach index bit 7.
     - the test plan
   * - R8
     - low
     - The tightened conflict check applies at 32 KB too, so the released
       levels' runs check more than before.
     - Kept: their logs, coverage and mutant verdicts are unchanged.
     - the base's sign-off bench run
   * - R9
     - low
     - A fill write is timed from the beat's transfer, not from its read.
     - Left: the read is not visible at the ports, so a late read followed
       too soon by the write shows only through data. No port shows it:
       ``fl_ready`` stays low from the transfer to the write, and a load
       sees the row the same before and after the read. The wait bound
       times the read and the write together, 48 cycles from the transfer
       or from the last store to the line.
     - open
   * - R10
     - low
     - A fill written ahead of a committed but undrained store is seen only
       through data.
     - A write within three cycles of the commit of a store to its line is an
       error; a later one still shows only through data.
     - ``rows``

64 KB derivative's closure
--------------------------

The derivative's outline caps and its closure job were read against the
requirements, the first pass's run record and figures, and the
specification's pin plan before the caps were locked.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - The core cap of 64,380 um2 was looser than its own formula (28,968.7 /
       0.45 = 64,374.9 um2) and had no lower bound, so a 665-row core at
       44.997% with a ratio of -0.54 um, or a 600-row core at 55%, passed
       every locked goal.
     - The core area lies between 63,668 and 64,375 um2 (45.5% to 45.0% of the
       frozen netlist's cells and macros).
     - sign-off goals of the closure run (``runs/64k-closure.rst``, goals 8 of
       8)
   * - E2
     - high
     - The grade and revisions A, B and A on metal were not rebuilt after the
       first pass changed shared scripts, so a mismatch would first show in a
       three-hour release run.
     - The six released levels are rebuilt and compared with release 1.3's
       record first, and again after every change to a shared script.
       Derivative-only changes stay in its settings.
     - ``make layouts`` from fresh clones of e83d575 and 2c797c2, DEFs and
       GDS equal to release 1.3's (``runs/64k-closure.rst``, The released
       levels)
   * - E3
     - medium
     - The frozen netlist rule held only the released netlists, and the
       urgency check had no stated bound to judge the frozen RTL by.
     - The derivative's synthesized netlist stays byte-identical to commit
       99a237f's unless a failing test, finding or report calls for a change.
       The drain and eviction wait bounds are written in the specification
       before the check. A failing run stays in as a listed miss.
     - the base's and the derivative's bench runs with the wait-bound checks
       (no miss); sign-off's equivalence and size checks on the frozen
       netlist (42,132 cells)
   * - E4
     - medium
     - Planning the north pins from the data flow could reorder them against
       the specification, no check compared order on the derivative, and
       "keep the better" did not say better by what.
     - The order is kept and only span and spacing change. The floorplan
       check compares the order on every edge with the base's and is seen to
       fail on a swapped pair. A plan is kept only with fewer edges over the
       adjusted capacity after the tree and no loss in any group.
     - ``make k64-floorplan-broken-test``; the route trial after the tree
       (``runs/64k-closure.rst``, North-edge congestion)
   * - E5
     - medium
     - The 726 s four-entry row model in CI would take CI past 20 minutes,
       and ``make model``'s five-minute limit would fail it.
     - It runs as ``make model-deep`` in the full sign-off run under its own
       limit, and CI stays within 20 minutes.
     - ``make model-deep`` (767 s); the CI log of the landing

64 KB derivative's wait-bound checks reading
--------------------------------------------

The testbench's drain and eviction wait-bound checks were read against the
specification's wait bounds and the frozen RTL by an engineer who wrote
neither, with throwaway faults in copies of the RTL and the bench. Every bound
was found to hold in the RTL, and none too tight.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - W1
     - high
     - The drain read's urgency was never exercised: the case that holds a
       store behind loads started its loads after the commit, so the drain
       read was granted at once in c+2 and only the drain write waited. A
       drain read that is never urgent passed every run at both sizes.
     - The fill case keeps loads on banks 2 and 3 through the commit, so its
       drain read waits for urgency; the eviction case still holds the
       write. A mutant without the drain read's urgency joins the targeted
       mutants at both sizes.
     - fill_evict; ``make k64-mutants``, ``make base-mutants``
   * - W2
     - medium
     - An eviction beat or fill write one cycle past its due passed, since
       the wait was closed before its due was tested.
     - The due is tested where the beat or write is taken.
     - a bench copy with each due lowered to a slack of -1 fails
   * - W3
     - medium
     - The derivative's older fill timer (44 cycles, 40 under load) is tighter
       than the written bound of 48 (42 alone), so it could fail a correct
       design.
     - Left as it is, since the bench takes additions only in this job; the
       new check times the same beats at 48. Listed in the test plan.
     - open
   * - W4
     - low
     - A beat or write still awaited when a run ends passed.
     - It is an error at the end of the run.
     - every run
   * - W5
     - low
     - The summary line counted every computed drain due as timed, though
       six runs have no fill or eviction behind a committed store.
     - The line gives the dues computed and, apart, those seen at the ports.
     - every run's summary line
   * - W6
     - info
     - The sign-off's mutant table names a different catching run from one
       run to the next, with the same verdicts.
     - Compare verdicts, not catching runs.
     - the closure run record

The fixes were read again by another engineer, who wrote neither them nor
the RTL, with a probe in a copy of the arbiter (the drain read now asks from
c+2, is urgent in c+18 and is granted in c+20), the dues' edges (slack 0
passes, -1 fails) and 112 extra seeded runs. Nothing had to change before the
release:

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - X1
     - low
     - At the ports the fill case looks the same whether its drain read
       waits or not, so a later change of its stimulus that let the read
       through at once would still note the case. Only the mutant without the
       drain read's urgency guards that wait.
     - Not changed. Noting the case only when ``is_stall`` rises within 19
       cycles of the commit would guard it.
     - open; ``make base-mutants`` and ``make k64-mutants`` in CI
   * - X2
     - info
     - The W1 fix changed the stimulus of an existing case instead of adding
       one. The fill case no longer shows a drain write waiting for urgency;
       the eviction case still does and still catches the drain mutant.
     - None needed; no released figure moved.
     - the closure run record

Low-power revision's job and limits
-----------------------------------

The low-power revision's job and limits were read against the requirements,
the base's specification and RTL, the clock tree stage, the kit's macro, gate
and buffer models and the sign-off's power, frozen and lock rules before the
limits were locked. The limits and the job were changed before the work began.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - high
     - An x1 clock gate on a 25 fF macro pin gives 357 ps of slew at SS and
       220 ps at TT and about 140 ps more insertion. The clock tree stage
       hangs each macro pin on a buffer fed from a leaf below the pin's net,
       which a gated net lacks, and shares one buffer between a 32x46's two
       clocks.
     - Each gate drives its pin through its own buffer, read and write clocks
       apart. The stage's handling of gated pins is a setting, off in the
       released levels. The slew and insertion limits apply at the buffered
       pin.
     - the revision's macro clock report at SS, TT and FF with the 60 ps limit
       at TT (``make lp-checks``); the released levels' DEFs rebuilt unchanged
       (the revision's run record, Released levels)
   * - L2
     - medium-high
     - A goal of 95.0 mW counted only the data and store-data write gates, so
       all load-copy read gates or all write gates stuck open still passed,
       and a stuck-open gate changes no function.
     - The goal is 88.0 mW. The project's own check compares each gated pin's
       toggle rate in the sign-off's files with its enable's duty and is seen
       to fail with one enable tied high.
     - sign-off goals of the recorded run; ``make lp-gate-activity`` and
       ``make lp-gate-activity-test``; ``make lp-measures``
   * - L3
     - medium
     - The gate's delay comes out of the macro-input hold at FF or out of the
       enable's setup, depending on where the gate is fed.
     - The plan derives the gate's place, with the enable setup at the gate
       and the macro-input hold at FF, and keeps the routed hold margin of
       4 ps.
     - the report groups ``into-macros`` and ``into-macro-gates`` at SS and
       FF in the run record
   * - L4
     - medium
     - The kit's macro models make read data unknown after every edge
       without a read, while the project's models hold it. Equivalence of the
       revision with its own RTL says nothing about a consumer of held data.
     - The specification states the kit's rule, and the base configuration's
       bench runs once with models that drive read data unknown after every
       edge without a read.
     - ``make xmodel-bench`` (11 of 11 runs pass), ``make xmodel-model-test``
       and ``make xmodel-bench-test``
   * - L5
     - medium
     - The locked bench's make file runs nothing for ``REVISION=mou_lp`` and
       still prints "0 passed, 0 failed", and a parameter alone can never be
       selected in it.
     - The configuration is selected by a define named in the design file.
       The own target gives the file lists and runs on the command line and
       fails unless every run of the base's list ran and passed.
     - ``make lp-bench`` (11 of 11), the sign-off's bench and mutants of the
       recorded run, ``lp-bench-signoff`` in CI

Low-power revision's plan
-------------------------

The plan (specification, Low-power revision) was read by another engineer
against the requirements, the job and the base's design before the RTL, with
a trial on a copy of the base's final layout that inserted the 28 gates as
planned. The figures of the trial were placement estimates on the base's
tree. The revision builds its own tree, so the runs named below give its
figures.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - medium-high
     - The plan did not budget the macro-input hold at FF for the chosen
       place. A gate beside the leaf's parent drives the whole wire from the
       parent to the buffer, which took the two pins with the base's worst
       hold (+21.5 ps) 15.9 ps later at FF in the trial.
     - The gate is an ICGx4, and the revision's worst macro-input hold at FF
       is reported and held to the 4 ps margin.
     - report group ``into-macros`` at FF in the run record (Timing)
   * - G2
     - medium-high
     - The base's macro buffers stand beside their leaves, and two data
       macros had 72.0 ps and 66.8 ps of clock-pin slew at TT, over the 60 ps
       limit that applies at the revision's buffered pins. The sign-off's
       slew check covers only the registers' clock pins.
     - Each gated pin's buffer stands at the pin. The macro clock report
       takes a slew limit, applied at TT in the revision's own checks, and is
       seen to fail on the base's layout (8 pins over 60 ps).
     - ``make lp-checks`` (report-macro-clock with the limit,
       ``macro-clock-slew-test``)
   * - G3
     - medium
     - The gates load the tree's feed nets after the tree is built, which
       moves the registers' arrival and skew.
     - Judged on the revision's own tree. The register spread and the port
       registers' spread are reported, and the hold buffers are counted
       against the base's: 1,298 against 1,509, with the port registers
       within 18.7 ps of their mean at SS (the base's 31.6 ps).
     - the run record (Gates in the tree, Timing)
   * - G4
     - medium
     - The gate's setup is larger for the slow enables than the plan took,
       and the enable wire now runs to the gate, so the trial kept only
       40 ps at the worst gate enable.
     - The gates' enables are a report group of their own, timed at SS and FF.
     - report group ``into-macro-gates`` in the run record (Timing)
   * - G5
     - low-medium
     - The plan left out the job's fallback, an earlier superset enable.
     - Not needed: every gate enable meets its setup with margin. The
       fallback for a data macro would be its bank's registered requests
       before the grant, at 2.29 mW times the added duty on each of its pins.
     - report group ``into-macro-gates``
   * - G6
     - medium
     - A power report at the tree that scales each gated branch by the
       enable duty shows each kind's saving by construction.
     - The figure at the tree is stated as an estimate. The enables' duty is
       compared with the edges that reach each pin in the gated RTL, and the
       sign-off's simulated toggle rates are compared with the duty in the
       own checks. Each kind of gate is also held open in a copy of the final
       layout and run through the sign-off's power step.
     - ``make lp-duty-revision``, ``make lp-gate-activity``, ``make
       lp-measures``
   * - G7
     - low-medium
     - The gate enables were in no report group but "all".
     - Report group ``into-macro-gates``, present where macro gates exist.
     - the groups report of the revision
   * - G8
     - low
     - One buffer for each store-data port moves those pins earlier, against
       the read-address setup.
     - The store-data arrival is reported against the register mean, and the
       ``into-macros`` group is timed at SS.
     - the macro clock report and the groups report in the run record
   * - G9
     - low
     - The plan's power table had no read and write rows for the store data
       and no leakage row, and took the gates' own power as 0.01 mW.
     - The breakdown has those rows and takes the gates' power from the
       sign-off's per-instance file.
     - ``make power-breakdown`` on the recorded run, in the run record
   * - G10
     - low
     - The kit's 256x64 model puts the written row's old data on the read
       data after a write edge, and a cancelled load captures the array
       output without a read: with unknown data its ``ld_data`` is unknown
       under ``ld_miss``, which the interface leaves unspecified.
     - The specification words the rule as "no specified port value
       changes", and names the cancelled-load case and the write edge. The
       strict models drive read data unknown after every edge without a read,
       write edges included.
     - ``make xmodel-bench``; specification, Low-power revision
