Protocol models
===============

Two Murphi models check the ordering and replay rules of the memory-ordering
unit, and a third checks the rows of the 64 KB derivative's data array. They were written beside the RTL, from the plan and the interface
document. The message model follows the
requests between the issue port, the tag block, the commit unit, the store
buffer, the drain and the L2 interface, one message at a time. The pipeline
model follows the unit cycle by cycle from t to t+5 with its alias table,
store-buffer entries, store-data rows, bank use and drain. Both are kept at the
smallest size at which requests collide, and both check ownership, data, order
and progress.

Running the models
------------------

You run them all with ``make model`` from the top of the repository. The target
needs the Debian package ``rumur`` and a C compiler, and fails at once with a
message when ``rumur`` is missing. It installs nothing. For each model it
generates the checker in C, compiles it with ``cc -std=c11 -O2 -mcx16`` and runs
it on four threads with a limit of 300 s. A model fails when the checker reports
an error or runs past the limit. Checkers and logs are placed in
``build/model``, and a failing model leaves its counterexample trace in its log.
The target is not part of CI.

Message model
-------------

``model/mou_messages.m`` holds two lines (addresses) of one index in two ways, an
L2 copy of each line, a store buffer of two entries and one modelled doubleword
per line, whose value is one bit. A store always writes the complement of the
value its program order expects, so a lost, stale, doubled or reordered store
always shows. Every core clock is one rule. In it the hit way of the previous
bundle arrives, the commit unit answers, and the next bundle (an optional load
and an optional store, each to either address) is offered and taken or stalled.
The tag block looks the bundle up when it is taken and reports in the next
clock. The tag block, the L2, the drain, fills and evictions act between clocks.

The receivers follow the protocol states. A hit way with no bundle issued in the
previous cycle, a load response with no load in flight, a fill beat for a way
that is not filling or out of order, and eviction data without an accepted
request each end the check with an error. So does a trap or conflict message
that the commit unit's state does not expect.

Ghost state holds the committed and the program-order value of each address and
the program number (modulo two) of every bundle. The checks are:

================================ ======================================================================
Check                            Rule
================================ ======================================================================
load data                        a hit load of a live bundle returns the youngest older store over memory
memory                           for each address, youngest committed buffered store, else the line in
                                 the array, else L2, equals the committed value (order, no loss, no
                                 dropped store)
line ownership                   a buffered store with a known way keeps its line present or leaving
                                 in that way until it drains
eviction                         an eviction is never accepted while a store to its line is buffered
fill                             a fill beat is never accepted over a buffered store to its way
program order                    live bundles complete in program order across replays and rollbacks
trapped region                   a region that holds a trapped bundle is never committed
buffer order                     committed entries are older than gated ones
fills and evictions complete     from every state, with no new bundles, victims or traps, every open
                                 fill and eviction completes
regions complete                 from every state, with no new work, the buffer empties, the replay ends
                                 and no rollback stays owed
================================ ======================================================================

The two progress checks use a freeze rule. Once it fires, the core offers only a
held or replayed bundle, no trap is raised, the tag block chooses no victim and
requests a fill only for the address that the held bundle needs. The commit
unit may then only commit a finished region, or roll back after a trap or while
``tr_conflict`` is high. A deadlock that only a new event would break therefore
fails the check.

The model leaves out the alias tables (any live bundle may trap), byte masks
(stores write the whole doubleword), bank arbitration, the drain's read and
write as separate steps (each drain is one step), the other doublewords of a
line, more than one fill or eviction at a time, four beats (a fill has two), the
APB side and resets.

Pipeline model
--------------

``model/mou_pipeline.m`` is one rule per clock. It holds three alias entries,
two store-buffer entries with their rows (two data lanes and a forward mask),
two doublewords in banks 0 and 1, the write register of t+2, the load stages t+1
and t+2, the drain with two entries in flight, and the masks for commit,
rollback and miss. Slot 0 carries loads and slot 1 a load or a store, always to
doubleword 0. A load reads all its lanes. Alias numbers rotate by two for each
live bundle, slot 0 taking the first number. The rule takes the offered bundle,
the commit unit's command and the tag block's hit result for the bundle taken in
the previous cycle.

There are two start states, so that the run stays within its limit. From the
data start state bundles carry no alias fields. From the alias start state they
carry alias set and check fields (an empty window, a window of one entry and a
window of all other entries) and no data path runs.

The checks are:

================================ ======================================================================
Check                            Rule
================================ ======================================================================
load timing                      slot 0 is never delayed, a delayed load keeps its bank in t+2, and every
                                 load has read the array by the end of t+2 (t+3 to t+5 are a fixed delay)
load data                        forwarded row over the array read equals the youngest older stores over
                                 memory for every load that does not miss
merged rows                      each written row holds the youngest older stores of its lanes
drain                            only committed entries drain, writes follow buffer order, bytes outside
                                 the forward mask are not stale, bytes inside are the committed stores'
drain bound                      a committed head entry waits at most three cycles for its bank
traps                            ``tr_trap`` in t+1 equals the window rule, computed entry by entry on a
                                 reference table that holds only the entries of live bundles
================================ ======================================================================

The model leaves out fills, evictions and the tag block (the hit way is the
line's own), stores in slot 0, stores to a second doubleword, loads of part of
a doubleword, alignment and sign extension, both slots setting one alias number,
commit and rollback in one cycle, and the APB side. With two buffer entries the
three-store case of review finding R1 is left to the testbench. The drain keeps
two entries in flight rather than four.

Results
-------

These figures come from ``make model`` on four threads.

================ ======== ============= ========= ==========================================
Model            Result   States        Time      Note
================ ======== ============= ========= ==========================================
message model    pass     1,566,304     79 s
pipeline model   fail     233,769       28 s      first alias rule: ``tr_trap differs from
                                                  the window rule``
pipeline model   pass     465,456       124 s     alias rule adopted below (commit d1bd421)
================ ======== ============= ========= ==========================================

Each check was also seen to fail on a copy with one rule broken. In the message
model these were an eviction accepted over a buffered store, a fill beat
accepted over one, a lookup that hits a leaving line, a store whose unknown way
is ignored, no drop on a miss, a late miss of a cancelled bundle that still
acts, a miss that acts in a rollback cycle, a commit despite a trap, a drain of
gated stores, a store hit that does not mark the line dirty, and no
``tr_conflict`` for an eviction or for a full buffer. The last two failed the
progress checks. In the pipeline model these were no bypass from the write
register, no stall after a delayed load, no urgent drain, a dropped store's
write register kept, an empty window decoded as full, a trap from a cancelled
bundle, entries of a cancelled bundle kept, and no drop on a miss. None of these
copies is kept in the repository.

Counterexample
--------------

The pipeline model failed on the first rule, under which entries set by a cancelled bundle were
written, kept out of compares for one cycle and then cleared. When the
cancelled bundle t+1 sets a number that an older live bundle had set, the clear
removes the older entry. The re-issued bundle t then checks a window that holds
that number and finds nothing, where the window rule finds the older entry. The
search runs on four threads and may report a different trace of the same kind
on each run. The last one, with three alias entries:

===== ============================================================ ==================================
Cycle Bundle                                                       Effect
===== ============================================================ ==================================
1     slot 1 load                                                  numbers 0 and 1, nothing set
2     slot 1 store of lane 0, sets number 0                        entry 0 holds the store
3     slot 0 load, sets number 1                                   entry 1 holds the load
4     slot 1 load, number 1, checks number 0                       overlaps entry 0
5     hit result of cycle 4 is a miss, slot 1 load sets number 0   bundle 5 cancelled, entry 0
                                                                   overwritten, ``tr_trap[1]`` high
6     bundle 4 again                                               entry 0 cleared before it compares
7                                                                  ``tr_trap[1]`` low, rule says high
===== ============================================================ ==================================

The first issue of t traps, so the core rolls the region back and no wrong data
is committed. The re-issue of t still gives a ``tr_trap`` and trap counts that
differ from the rule. With 48 entries the case needs a window that covers the
numbers of the next bundle, that is, a region that has wrapped the numbers.

The proposed rule is that a bundle cancelled in its issue cycle writes no alias
entry. The effective miss of the previous bundle arrives in that cycle and gates
the set enables, as ``cm_commit`` and ``cm_rollback`` gate the entry flags within
the same 491 ps budget. The one-cycle mask and the clear for entries of a
cancelled bundle then go away. The specification and the RTL took this rule,
and the pipeline model in the repository models it.

Decisions taken in the models
-----------------------------

The plan leaves these open. The models take them as follows, and the
specification should state them.

=== ========================================================================================
No. Decision
=== ========================================================================================
1   ``is_stall`` for a full buffer stalls only a bundle that holds a store, from the
    occupancy at the clock edge. A stalled load-only bundle behind a buffer of gated stores
    would hold the region open with no ``tr_conflict``.
2   The tag block marks a line dirty when a store hits it, because the unit has no port
    that reports a drained write. A clean victim is released without an eviction.
3   The tag block's miss rule covers a clean victim as well, from its choice until its
    fill ends.
4   The first fill beat into a victim way arrives no earlier than two cycles after the
    victim is chosen, so a load that hit in t reads the same line in t+1 or t+2.
5   The commit unit commits only when no replay is owed and no bundle is held at the port,
    and rolls back after a trap or while ``tr_conflict`` is high.
6   After a miss of t the core offers t and then the cancelled t+1 unchanged, unless it
    rolls back. With any other next bundle the present alias rule loses an older entry in
    more cases than the counterexample above.
7   A bundle held at the port in a rollback cycle and not taken is dropped by the core.
8   The drain writes an entry back only after the store's own row write in t+2, which
    holds because the commit that opens the entry comes at the earliest in the store's t+1.
9   With an urgency bound of one cycle, a committed head entry waits at most three cycles
    for its bank in the model, the bound plus two.
=== ========================================================================================

Testbench cases
---------------

Each case below comes from a trace of the models, the counterexample first.

=== ============================================================ ==================================================
No. Stimulus                                                     Expected outcome
=== ============================================================ ==================================================
1   Alias entry n set by a store. Bundle t checks a window that  ``tr_trap`` high after each issue of t, and the
    holds n and the numbers of t+1. Bundle t+1 sets n.           class counted each time (after the rule change)
    ``hw_hit`` low for t.
2   Gated store to a line, eviction request for its way, then a  ``tr_conflict`` high while the request waits,
    load that misses on that line, replayed.                     rollback, eviction accepted, fill, replay hits
3   Buffer full of gated stores, a store offered.                ``is_stall`` high, ``tr_conflict`` high, then
                                                                 rollback and the store taken
4   Store taken in c, eviction request for its index in c+1.     request waits until the store drains or is dropped
5   Fill beat for a way that holds a buffered store.             beat waits until the store drains
6   Victim chosen in the cycle after a store to that line is     store hits, line dirty, eviction waits for the
    taken.                                                       drain
7   Miss of t with a store in t and in t+1, and a load of that   both stores dropped, re-issued load returns the
    doubleword in t+1.                                           older value
8   Miss of t, then a miss for the cancelled t+1.                second miss ignored, re-issued t completes, then
                                                                 t+1
9   Miss reported in a rollback cycle.                           miss ignored, no replay
10  Trap reported in a commit cycle.                             commit and its alias clear cancelled
11  Store, then a load of the same doubleword in the next        load gets the store's bytes from the write
    bundle.                                                      register
12  Rollback in the issue cycle of a store whose youngest older  dropped store's row never merged or written
    match is gated.
13  Two loads of one bank in a bundle.                           slot 1 reads in t+2, ``is_stall`` high in t+1,
                                                                 both answer in t+5
14  Loads on the drain's bank in every bundle with committed     drain turns urgent, ``is_stall`` raised ahead,
    stores.                                                      head waits at most the bound plus two
15  Check with ``alias_base`` equal to ``alias_num`` over an     no trap
    overlapping entry.
16  Bundle cancelled by a miss, with an alias check that         no ``tr_trap``
    overlaps.
=== ============================================================ ==================================================

Row model of the 64 KB array
----------------------------

In the 64 KB derivative a row of a ``fakeram_256x128`` macro holds two
doublewords of one line, and the macro has no write mask. Every drain entry and
every fill beat therefore reads the whole row and writes it back at least two
cycles later, with the other half as read. ``model/mou_rows.m`` checks the
rules that keep these read-modify-writes in order. It follows one row of one
macro (bank 0, way 0) cycle by cycle, with everything that reads or writes it:

* the drain, with three buffer entries and two in flight (four of each in the
  deep run), which reads in buffer order and writes back in the same order
* fill beats for either half, each held until it is read and then written
* an eviction of the line, which reads beats 0 and 2 into its output register
* loads of either half, and loads of other rows that take the macro for a cycle
* commit and rollback, and the tag block's victim, either evicted and then
  filled or, as a clean line is, filled without an eviction

Each doubleword has two byte lanes of one bit. A store writes the complement
of the bytes it covers and a fill beat the complement of its half, so a lost or
stale byte always shows. The fill's and the eviction's store checks are
registered as in the RTL. A store of bundle x is seen from x+1, the cycle of
its hit way, and the check acts on the beat or request in x+2. Each clock is
one rule, which chooses the access, the commit unit's command, the tag block's
or L2's action and the grant of the macro. The grant may go to any requester
that is ready, except that a drain operation is never left waiting on a free
macro, because it needs no other bank. The arbitration's fixed order, its
urgency rule and ``is_stall`` are all cases of this freedom.

To keep the run short, every value of a doubleword is shifted so that its
reference is zero (switch ``NORMALIZE``). Every rule gives the same result when
all data of a doubleword is XORed with one value, so this only merges
equivalent states.

The checks are:

================================ ======================================================================
Check                            Rule
================================ ======================================================================
row                              after every drain or fill write, and in every state, the row equals a
                                 reference that applies the drained stores' bytes and the filled halves
                                 in the order of their writes
load                             the forwarded row of the youngest older store of the half, over the
                                 array, equals the program-order value of the half
eviction                         each beat read of the line equals the array with every store still
                                 buffered for the line applied in order
``fl_ready``                     whenever ``fl_ready`` is high, every beat taken so far has been written
drain-out                        from every state, with no new accesses or victims, a commit for every
                                 gated store, a fixed grant order and a prompt L2, the buffer empties
                                 and every fill and eviction ends within 40 cycles
================================ ======================================================================

The drain-out rule runs the cycle in a loop from the current state and then
puts the state back, so it adds no states. The longest drain-out takes 25 to
28 cycles, since a bound of 24 fails and one of 28 passes.

Fill rule
~~~~~~~~~

A fill beat waits before its read and before its write while a buffered store
targets its line. If the check finds such a store after the beat's read, the
beat goes back to its read, keeping its own half, and reads the row again once
no store targets the line. The interface requires every access to a clean
victim to miss from its choice until its fill has ended (decision 3), so under
its rules no store targets the line after the read and no beat goes back.

The model is run both ways. ``mou_rows`` keeps the clean-victim miss rule of
the testbench's tag block (switch ``CLEAN_VICTIM_MISSES``), under which no beat
ever goes back. ``mou_rows_clean_hits`` is the same source with that switch
off, so a clean victim hits until its fill has ended and the re-read acts. That
copy checks the order of the writes to a row, which the re-read keeps. It does
not check that a store to the old line reaches memory, which no design can
ensure without the rule.

Rule switches
~~~~~~~~~~~~~

Each rule of the design has a switch, and every switch is on in the design. The
copy with a switch turned off must fail with the check given for it.

============================= ======================================================== ===========================
Switch                        Rule                                                     Check that fails without it
============================= ======================================================== ===========================
``DRAIN_OTHER_HALF_STALL``    a drain read waits while an entry in flight holds the    row (drain write)
                              other half of its row
``FILL_WAITS_FOR_STORES``     the fill's store check, before and after the read        row (fill write)
``FILL_REREAD_ON_STORE``      a beat that meets a store after its read reads again     row (drain write), with
                                                                                       ``CLEAN_VICTIM_MISSES``
                                                                                       also off
``FILL_WRITE_AFTER_READ``     a beat is written two or more cycles after its own read  row (fill write)
``FILL_READY_AT_WRITE``       ``fl_ready`` stays low until the held beat is written    ``fl_ready``
``EVICTION_WAITS_FOR_STORES`` the eviction's first read waits for stores to the line   eviction
============================= ======================================================== ===========================

With the tag block's miss rule in place, the re-read never acts, so its copy
also turns ``CLEAN_VICTIM_MISSES`` off. Either switch turned off alone passes.

Running the row model
~~~~~~~~~~~~~~~~~~~~~

You run the row model with ``make model``, which runs ``mou_rows`` and
``mou_rows_clean_hits`` after the other two models, with the same settings. A
model in ``MODELS`` can name another source (``MODEL_SOURCE_<name>``), the
switches to turn off in its copy (``MODEL_OFF_<name>``) and constants to set in
it (``MODEL_SET_<name>``, each as ``NAME=VALUE``).

``make model-faults`` builds a copy of the row model for each switch in
``MODEL_FAULTS``, with that switch and those in ``MODEL_ALSO_OFF_<switch>``
turned off. It runs each copy on one thread and without the data shift, so that the trace is the shortest one and shows the
values as written. The target fails when a copy passes, fails with another
check, runs past 300 s or names a switch that the model lacks. The traces are
placed in ``build/model/faults/mou_rows_<switch>.log``.

Four entries in flight
~~~~~~~~~~~~~~~~~~~~~~

The drain keeps up to four entries in flight, and the deep run checks the row
model at that depth. You start it with::

    make model-deep

It runs ``mou_rows_deep`` through ``make model`` on four threads. This is a copy
of ``model/mou_rows.m`` with ``ENTRIES`` and ``IN_FLIGHT`` set to 4 and
``CLEAN_VICTIM_MISSES`` turned off. A miss on a clean victim acts as a load of
another row or as no access at all, so the copy without the miss rule covers
the one with it, and only that copy is run.

The run takes about 13 minutes, which is too long for the 300 s limit of ``make
model`` and for CI. It is therefore a step of the full sign-off run, with a
limit of its own of 1500 s (``MODEL_DEEP_LIMIT``). That is twice the time that
it took beside place and route runs, so a busier machine still passes and a
hung run still ends. The target fails when ``rumur`` or ``cc`` is missing, when
a constant or switch is not in the model, when the checker reports an error and
when the run passes its limit. The log is placed in
``build/model/mou_rows_deep.log``.

Compared with the deep run, ``make model`` leaves out a fourth buffer entry and
the third and fourth entries in flight, that is, every drain read made while two
or three older entries still wait for their writes. Both runs leave out buffers
of more than four entries. An entry that waits because four are already in
flight is therefore never checked.

These figures were taken on four threads, with place and route runs holding the
load average between 5 and 13. The first row is ``make model-deep``, and the
others are copies made by hand with the same settings. The third is the copy
that took 726 s on three threads when four entries were first tried.

=============== =============== ================= ========= ========= ======
Buffer entries  In flight       Clean-victim miss Result    States    Time
=============== =============== ================= ========= ========= ======
4               4               off               pass      5,793,748 767 s
4               4               on                pass      1,074,386 122 s
4               2               off               pass      3,805,396 484 s
3               3               off               pass      451,696   46 s
3               3               on                pass      81,530    7 s
=============== =============== ================= ========= ========= ======

With ``FILL_REREAD_ON_STORE`` also turned off
(``MODEL_OFF_mou_rows_deep="CLEAN_VICTIM_MISSES FILL_REREAD_ON_STORE"``), the
deep run fails with the row check on a drain write after 64 s of checking. With
``MODEL_DEEP_LIMIT=20`` it fails as a run past its limit.

What the row model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* other rows, banks and ways, the second macro of a beat (which appears only
  as a beat left waiting), the beats of the other bank pair and fills of other
  lines
* buffers of more than four entries, and in ``make model`` more than three
  entries or more than two in flight
* the store's way arriving in t+1 as a separate event, stores without a way,
  misses, replays, cancelled bundles, the alias file, traps and ``tr_conflict``
* the drain's hand-off register and the store-data copies (a store's merged row
  is formed in its issue cycle)
* loads and stores in one bundle, the delayed second load of a bank, alignment
  and extension (every load reads a whole half)
* the eviction's output timing, bytes 2 to 7 of each doubleword, resets, APB
  and scan

Row model results
~~~~~~~~~~~~~~~~~

These figures come from ``make model`` on four threads and ``make
model-faults`` on one thread, while place and route runs kept the machine's load
average between 6 and 9. The whole ``make model`` target took 3 min 52 s,
generation and compiling included, and ``make model-faults`` took 58 s. At a
load average of 10 to 18, ``make model`` took 4 min 36 s.

======================================== ========================== ========= ======
Run                                      Result                     States    Time
======================================== ========================== ========= ======
``mou_rows``                             pass                       74,582    7 s
``mou_rows_clean_hits``                  pass                       414,292   42 s
``DRAIN_OTHER_HALF_STALL`` off           fails, row (6 cycles)      54,377    6 s
``FILL_WAITS_FOR_STORES`` off            fails, row (7 cycles)      104,598   12 s
``FILL_WRITE_AFTER_READ`` off            fails, row (4 cycles)      1,975     0 s
``FILL_READY_AT_WRITE`` off              fails, ``fl_ready``        1,964     0 s
                                         (4 cycles)
``EVICTION_WAITS_FOR_STORES`` off        fails, eviction (4 cycles) 2,004     0 s
``FILL_REREAD_ON_STORE`` and             fails, row (7 cycles)      204,442   27 s
``CLEAN_VICTIM_MISSES`` off
======================================== ========================== ========= ======

Without the data shift, ``mou_rows_clean_hits`` passes with 6,628,672 states in
889 s on three threads, which is too long for ``make model``.

The copy without the re-read and without the miss rule gives this trace. The
line becomes a clean victim and fill beat 0 (half 0) is taken. A store to half
0 still hits the old line in the next cycle, and it is committed in the cycle
in which the beat reads the row, before the beat's check has seen it. The drain
reads the row, the beat is written, and the drain then writes half 0 merged
over the old half 0 that it read, so the beat's half is lost. With the re-read,
the check sees the store in the cycle of the beat's read, and the beat goes
back in the next cycle, as the drain reads. It reads the row again two cycles
after the drain's write and is written two cycles after that, so the row holds
the filled half, as in the base.

Timing models of the hand-off views
-----------------------------------

The hand-off views of each level hold a timing model of the block at SS, TT
and FF (``mou_SS.lib``, ``mou_TT.lib`` and ``mou_FF.lib``), each written from
the routed layout with its corner alone loaded. At TT the cells are the kit's
typical NLDM libraries of the RVT, LVT and SLVT cells. The SRAM macros have a
typical view only, which is read at every corner under the constraints'
derate of 0.90 and 1.10, as the layout stages read it.

``make views-check`` holds each model to flat timing of the routed block. The
port budgets of the functional constraints are first moved to the clock port,
by adding the arrival at the reference register of each budget. The block
(netlist and SPEF) and the model in a wrapper of the same ports are then timed
under the same budgets and derates, one corner at a time. For each group of
ports the check takes the worst setup and the worst hold slack on both sides,
and it fails when they differ by more than 10 ps. The tolerance is the same
at every corner. It covers the hit-way inputs, whose 140 um nets the model
lumps into a pin load on the port's driver, which moves that driver's delay
by up to 9 ps.

================ ========================================================== =====
Group            Ports                                                      Clock
================ ========================================================== =====
issue address in ``is0_addr``, ``is1_addr``                                 clk
hit way in       ``hw0_way``, ``hw1_way``                                   clk
load data out    ``ld0_data``, ``ld1_data``                                 clk
trap out         ``tr_trap``                                                clk
fill in          ``fl_valid``, ``fl_index``, ``fl_way``, ``fl_beat``,       clk
                 ``fl_data``
stall out        ``is_stall``                                               clk
fill ready out   ``fl_ready``                                               clk
APB in           ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``   pclk
APB out          ``prdata``, ``pready``, ``pslverr``                        pclk
core reset in    ``rst_n``                                                  clk
APB reset in     ``presetn``                                                pclk
================ ========================================================== =====

Resets
~~~~~~

Each reset enters a two-stage synchronizer in its own domain. The constraints
bound it by a maximum delay of one period of that clock which ignores clock
latency, and they have no hold check on it. The model cannot carry such a
bound. It holds a setup arc from the reset pin to the clock pin, which takes
off the clock insertion at the synchronizer's first register, and under the
bound it reads that much more slack than the block. The check therefore drops
the two bounds from the budgets that both timings read, and times each reset
as a setup path to its clock. A reset's hold pair passes when neither side
times a hold path, and fails when one side does.

The reset slacks of the check are therefore not the sign-off figures. In the
base at SS, ``rst_n`` keeps 820.8 ps under the bound and 998.8 ps in the
check, the difference being the first register's clock arrival (213.0 ps)
less the clock uncertainty (35 ps). If your top bounds the reset pins as the
block's constraints do, the model reads 198.2 ps (``rst_n``) and 45.7 ps
(``presetn``) more slack than the block at SS, and 130.3 ps and 28.6 ps at
FF. Time the reset pins against their clocks, as the check does, or take
those figures off.

Running the check
~~~~~~~~~~~~~~~~~

Run the check for each level on its released layout, with ``-o`` for the
final DEF and GDS so that make reads the layout as it stands::

    make -o build/mou/final/mou.def -o build/mou/final/mou.gds views views-check TOOL_THREADS=4
    make -o build/mou_eco_a/final/mou.def -o build/mou_eco_a/final/mou.gds \
        views views-check TOOL_THREADS=4 REVISION=mou_eco_a

Revisions B and A on metal take ``REVISION=mou_eco_b`` and
``REVISION=mou_eco_a_metal``. The 950 MHz grade takes ``REVISION=mou_950
VIEWS_SDC_func=constraints/func_950.sdc VIEWS_SDC_shift=constraints/shift_950.sdc``.
The logs are ``logs/model_SS.log``, ``logs/model_TT.log`` and
``logs/model_FF.log`` in the level's views folder.

Results
~~~~~~~

These figures come from the commands above on the release 1.2 layouts. Every
level passed at every corner, with all 22 pairs compared. The table gives the
worst difference of model and flat slack over all pairs, with its group, and
the difference on the setup pair of each reset, in ps. The hold pairs of both
resets were untimed on both sides at every corner.

============== ====== ======================== ============ ========= =========
Level          Corner Worst pair               Model - flat ``rst_n`` ``presetn``
============== ====== ======================== ============ ========= =========
base           SS     hit way in, setup        -8.4         -0.0      -0.0
base           TT     hit way in, setup        -7.4         +0.1      -0.0
base           FF     hit way in, setup        -6.1         +0.1      +0.0
A              SS     hit way in, setup        -8.4         -0.0      -0.0
A              TT     hit way in, setup        -7.4         +0.1      -0.0
A              FF     hit way in, setup        -6.1         +0.1      +0.0
B              SS     hit way in, setup        -8.4         -0.0      -0.0
B              TT     hit way in, setup        -7.4         +0.1      -0.0
B              FF     hit way in, setup        -6.1         +0.1      +0.0
A on metal     SS     hit way in, setup        -8.4         -0.0      -0.0
A on metal     TT     hit way in, setup        -7.4         +0.1      -0.0
A on metal     FF     hit way in, setup        -6.1         +0.1      +0.0
950 MHz grade  SS     fill ready out, setup    -1.6         +0.6      -0.0
950 MHz grade  TT     load data out, setup     -1.2         +0.6      -0.0
950 MHz grade  FF     fill ready out, setup    -1.4         +0.8      +0.0
============== ====== ======================== ============ ========= =========

In the four 850 MHz levels every pair outside the hit-way inputs agrees within
0.7 ps. Their hit-way hold pair reads +5.8 ps at SS, +5.6 ps at TT and
+4.9 ps at FF, so the model gives the hit-way ports less setup and more hold
than the block at every corner. The grade's hit-way pins load its SS model
with 0.7 to 14.9 fF, against 22.6 to 26.3 fF in the other levels, and all its
pairs agree within 1.6 ps.

``make views-test`` gives the check bad inputs, among them the SS model timed
at TT and a TT model whose reset setup arcs are 20 ps slower. The first failed
18 of 22 pairs and the second failed exactly the two reset setup pairs. The
reset pairs alone hardly tell the corners apart (the SS model at TT moved them
by +10.3 ps and -4.9 ps), so the other groups catch a model of the wrong
corner.

The scan, eviction, store-data and remaining issue and commit ports are in no
group, and the clock pins' tree arcs are not compared. The models are of the
functional mode alone.
