Memory-ordering unit specification
==================================

The memory-ordering unit (``mou``) sits between the two memory slots of a
binary-translating VLIW core and its 32 KB L1 data array. It holds the alias
registers that catch reordered accesses, a gated store buffer that keeps the
stores of an uncommitted region, and the data array itself. Every cycle it takes
a bundle of up to two accesses, at most one of them a store, and returns load
data exactly five cycles after the address. Each of the chip's eight cores has
one copy. Its neighbours are the issue unit (west), the tag block (west, one
cycle behind the issue), the commit unit (east) and the L2 interface (north).

The behaviour at the ports and registers is given in the interface document,
and this specification refers to it rather than repeating it. This document
describes how the block meets it: the pipeline, the units, the clocks and
resets, the floorplan, the power grid and the timing budgets.

Parameters
----------

================= ======= ==================================================
Name              Value   Meaning
================= ======= ==================================================
ALIAS_ENTRIES     64      alias entries; 32 to 64, set from trial synthesis
buffer entries    32      store-buffer entries, fixed
banks x ways      4 x 4   data array macros, one ``fakeram_256x64`` each
store-data copies 3       slot 0, slot 1 and drain, two ``fakeregfile_32x46`` each
drain in flight   4       store-buffer entries between drain read and write
urgency bound     16      cycles a drain, fill or eviction waits before it is urgent
================= ======= ==================================================

Pipeline
--------

t is the cycle in which the bundle is at the ports. Every stage boundary is a
register.

======= ==================================================================================
Cycle   Work
======= ==================================================================================
t       Both addresses go from the ports to the alias compares (doubleword equal, masks
        intersect) and to the 32 store-buffer compares (doubleword equal). The alias
        window is decoded, hits are qualified by class and ORed in groups of eight
        entries, and the partial ORs are registered. Store-buffer hits are registered
        per entry. The store data is shifted to its byte lanes and registered with its
        mask. A store takes the tail entry. Bank bits of the two loads are compared.
t+1     ``tr_trap`` is driven from the registered partial ORs (two gate levels). The hit
        way and hit are registered; a miss takes effect. Banks are arbitrated, and a
        load launches the read of the four macros of its bank. The youngest older
        matching store entry is selected and its row read from the slot's store-data
        copy. A store reads the row of its own youngest older match from its slot's copy
        (that slot has no load in the bundle).
t+2     The way is selected from the four macro outputs and registered. A store merges
        its bytes over the older row (masks ORed) and writes the row to all three copies
        at its entry. A load captures the forwarded row, taking it from the write
        register when the row was written in the cycle of its read.
t+3     Forwarded bytes replace array bytes, then the result is aligned and extended.
t+4     Spare stage. A load that lost its bank to the other slot reads in t+2 and skips it.
t+5     ``ld_valid``, ``ld_miss`` and ``ld_data`` are driven from registers.
======= ==================================================================================

The forward and merge source is the youngest older entry with the same
doubleword, whatever its mask. Because every store merges the row of its own
youngest older match, that entry's row holds every buffered byte of the
doubleword, and a load needs one read. The mask only selects bytes.

Bundle state and cancellation
-----------------------------

A small control unit registers, for the bundle taken in t, whether it was taken,
its slot kinds and banks, and whether it is live. In t+1 it computes:

* ``miss_effective``: bundle t was taken and live, a valid slot had ``hw_hit``
  low, and ``cm_rollback`` is low
* ``commit_effective``: ``cm_commit`` high, ``cm_rollback`` low, no trap driven
  in this cycle and no ``miss_effective``
* ``clear``: ``commit_effective`` or ``cm_rollback``

A bundle taken in t+1 is live unless ``miss_effective`` is high in t+1. The
liveness and miss of every bundle travel down the load pipe with its loads to
give ``ld_miss`` in t+5.

``cm_commit``, ``cm_rollback`` and the hit inputs arrive 650 ps into the cycle,
which leaves about 490 ps. They are used only as late selects into flip-flops:
entry flags, pointers, alias valid bits and the registered hit masks.

Alias registers
---------------

Each entry holds the doubleword (37 bits), byte mask, set-by-store bit and valid
bit. The 46 data bits of an entry share a clock gate whose enable is the decoded
set request of either slot. The valid bits are plain flip-flops.

For each slot and entry, cycle t forms: entry valid, in the slot's window, doubleword equal and masks intersecting, and not
being written by the other slot in this bundle. The three class terms of each
entry are ORed over groups of eight entries and registered, with the cross-slot
term (the other slot's set, in the window, overlapping) as one more input. In
t+1 the group ORs of each slot, masked by bundle liveness and ``TRAP_ENABLE``,
give ``tr_trap``. Partial ORs keep the t+1 path to two gate levels and the wire,
which leaves room for the first change order.

A bundle cancelled in its issue cycle writes no entry: ``miss_effective`` gates
the set enables of the entries' clock gates, within the same budget as the
entry flags. The message and pipeline models showed why it must not write and
clear later: the clear would also remove an entry that an older live bundle set
under the same number. A clear in cycle c
clears every valid bit except those set in c, and the registered hits of the
bundle taken in c against stored entries are forced to zero. Its cross-slot
term stands, because the other slot's set in c survives the clear. The per-class hit counts of each cycle go
to the counters.

Store buffer
------------

Thirty-two entries in flip-flops, each with valid, committed, doubleword and
way. The byte mask lives in the store-data row, where the merge and the drain
need it. Head, tail, commit and drain pointers are 6-bit counters with a wrap
bit, and the occupancy is registered. A store taken in t is written at the tail
at the end of t, each entry's payload behind its own clock gate. Its way is
filled in from ``hw_way`` at the end of t+1, so the only entry without a way is
the store whose hit way arrives in the current cycle.

The entries form a ring from head (oldest) to tail. In t each slot's doubleword
is compared with every entry, and the valid hits are registered. In t+1 the hits
are masked with the entries dropped in t, and the youngest hit before the tail is
picked with a priority search over the ring. That entry number addresses the
slot's store-data copy.

Drops. A rollback sets the tail to the commit pointer (the oldest gated entry)
and clears the valid bits of every gated entry. A ``miss_effective`` moves the tail back over the
store of bundle t and does not write the store of t+1. A store taken in the cycle
of a rollback is written at the new tail. The store-data write of a dropped
store is cancelled.

Commit marks every valid entry committed. The drain takes committed entries in
order from the drain pointer, and an entry is freed, and the head advances, when
its write to the array is done. Entries stay valid, and keep forwarding, until
then.

Blocking checks. Every cycle the index and way of the waiting fill beat and of
the open eviction request are compared with every valid entry, and with the
store whose hit way arrives in this cycle, at that way, unless the miss or
rollback of this cycle drops it. A match holds the request; a match with a gated
entry, or 32 gated entries, raises ``tr_conflict`` in the next cycle, when
``CONFLICT_ENABLE`` is set. A commit in the cycle of the cause clears it one
cycle later, in x+2. The buffer is full for issue when its occupancy after
this cycle leaves no entry for the next bundle's store, and ``is_stall`` is then
raised for the next cycle.

Store data
----------

Each copy is a pair of ``fakeregfile_32x46`` macros at 32 rows: the low one holds
data bits 45:0, the high one data bits 63:46 and the eight forward-mask bits.
All three copies are written together by the store that leaves t+2, so a
row is written once per store. Slot copies are read in t+1 by their slot; the
drain copy is read by the drain. A one-entry write register keeps the last row
written, with its entry number, so that a read in the same cycle as the write
sees the new row one cycle later.

Data array and bank arbitration
-------------------------------

Bank b holds the doublewords with ``addr[4:3] = b``, four macros, one per way, at
row ``{index, addr[5]}``. A load claims all four macros of its bank. A drain
read or write claims one macro (its entry's bank and way), a fill beat one way of
two banks, and an eviction beat one way of two banks. Each macro serves one
operation a cycle, in this order:

1. a load delayed by one cycle (the second load of a same-bank pair)
2. the loads of the bundle taken in the previous cycle
3. urgent requesters (drain write, drain read, fill, eviction, in that order)
4. the drain write, the drain read, the fill beat, the eviction read, in that
   order, on macros still free

So two drain operations, or a drain and a fill, can use different ways of one
bank in the same cycle. A requester that has waited 16 cycles is urgent:
``is_stall`` is raised in the next cycle and stays high while any requester is
urgent, so that no bundle claims banks and the urgent one is served by the
second cycle. Only the first urgent requester in the fixed order moves ahead of
the others, which keeps the grant logic short for ``fl_ready``; two requesters
are seldom urgent at once, and each is served within a few cycles either way.
The drain is also ranked first when the occupancy is above a constant (31, so
only a full buffer); it raises no extra stall, because a full buffer already
stalls issue. A load already taken is never displaced. The cycle model showed that claiming whole banks for the drain costs
about 0.1 accesses per cycle on the workload, which is why macros are claimed
one by one.

Wait bounds. A requester that asks in every cycle from cycle r on is urgent in
r+16, and ``is_stall`` is high from r+17 for as long as it stays urgent. The
last bundle that can claim banks is the one taken in r+16. Its loads read in
r+17 and its delayed load in r+18, so no load holds a macro from r+19. The
first urgent requester in the fixed order is then granted at once. Each urgent
requester ahead of it is granted at most once before it, since a grant clears
that requester's count and 16 cycles do not pass again. A full buffer also
ranks the drain first, but no store is taken during the stall, so that lasts
only until the first drain write, with at most two drain reads before it.
Revision B's threshold adds stalls and keeps the order, so the bounds hold in
every revision.

=========== =============================================== ===========
Requester   Grants that can go ahead of it from r+19        Granted by
=========== =============================================== ===========
drain write none                                            r+19
drain read  a drain write                                   r+20
fill        two drain reads and a drain write               r+22
eviction    those of the fill, and the fill                 r+23
=========== =============================================== ===========

A committed store drains in buffer order. The store committed in cycle c asks
for its read from the latest of c+2, the cycle after the read of the store
before it, and the cycle after the write of the fourth store before it, which
frees its slot. It asks for its write from the later of two cycles after its
read and the cycle after the write of the store before it. With the grant
bounds above, a store with no undrained store ahead of it is read by c+22 and
written by c+43. Each undrained store ahead of it adds at most 21 cycles, so
with k of them it is written by c+43+21k, at most c+694 since k is at most 31.
A gated store has no bound. It holds what waits on it until the commit unit
commits or rolls back, and ``tr_conflict`` asks for the rollback.

An eviction request taken in cycle a asks for its first read from max(a, s)+2,
where s is the last cycle in which a store to its line is buffered (the
store's drain write, or the cycle that drops it). Each read shows as
``ev_valid`` two cycles after its grant, so beat 0 is offered by max(a, s)+27,
at best in a+4. Each later beat is asked for in the cycle after the previous
beat is taken, and is offered within 26 cycles of that transfer, at best 3. The
end of the request then depends on ``ev_ready``.

The drain write shows at no port, and a load returns the same bytes before and
after it. You see its end through the requests that wait for it, with s at
most the store's bound above. An eviction of the store's line offers beat 0 by
max(a, s)+27, and a fill beat of the line, taken in a, is written (``fl_ready``
high) by max(a, s)+24, since it asks for its write from max(a, s)+2. The write
also frees the store's entry and so ends a stall for a full buffer, but
``is_stall`` does not tell that stall from the others.

Drain
-----

The drain keeps up to four committed entries in flight between array read and
write, in buffer order, and one more in a register ahead of them. The entry at
the drain pointer is read from the drain copy when it is handed over, and waits
in that register until its macro is free for the array read. The row's
forward-masked bytes are merged over the doubleword read, and the result is
written back at least two cycles after the read, in a later free cycle of that
macro. Writes leave in
buffer order, so two entries in flight on one doubleword stay correct: the
younger row already holds the older one's bytes. The drain may read one entry and
write another in the same cycle. The cycle model (see Performance) sets the
depth of four.

Load pipe
---------

In t+2 the way is selected from the four macro outputs with the registered hit
way, and the forwarded row is captured. In t+3 each byte whose forward-mask bit
is set takes the forwarded byte, then the doubleword is shifted down by
``addr[2:0]`` and extended to 64 bits. t+4 holds it, and t+5 drives the ports.
A delayed load enters t+2 one cycle late and skips the spare stage.

L2 interface
------------

A fill beat is held in one register until its two macros are free and no store
blocks it, and is then written, at the earliest two cycles after its transfer.
``fl_ready`` is high while that register is empty or being written. An eviction
request is held in its own register while a store blocks it. Once its first
beat has been read, stores no longer hold it: the tag block's miss rule keeps
new stores off the victim line. Its beats are read two macros at a time, in
order, into an output register that holds each beat until ``ev_ready``, at best
one beat every three cycles. ``ev_req_ready`` is high while no request is open.

Loads of a cancelled bundle do not read the array; they still answer in t+5
with ``ld_miss``.

APB and crossings
-----------------

The APB side (``pclk``) holds ID, MODE and STATUS and the transfer state. MODE
reaches the core by a toggle handshake: the APB side holds MODE steady, flips a
request bit, and the core side, seeing the synchronized request change, loads
its copy and returns the toggle as acknowledge. A MODE write ends when the
acknowledge returns. Counter reads use a second toggle pair: the core side
copies the three counters into a snapshot register on the request and returns
the acknowledge, and the APB side reads the snapshot, which is steady by then.

Each side receives the other's reset state through a synchronizer. When the
core reset ends, or the APB reset ends, the APB side sends MODE again, so the
copies agree whatever the toggle parity was. While the core is in reset, the
APB side ends counter reads at once with ``pslverr``, and ends a waiting one the
same way. The core side does not load MODE while its own reset is asserted, and
tracks the request toggle then so that no stale request remains.

The synchronizers (``mou_sync``) and reset synchronizers (``mou_reset_sync``)
are two flip-flops each. Every crossing is one of: a toggle bit into a
synchronizer, or data (MODE, snapshot) that is steady while the synchronized
toggle that qualifies it changes.

Clocks and resets
-----------------

============ ========= ============================== ===================================
Clock        Period    Domain                          Notes
============ ========= ============================== ===================================
clk          1.176 ns  everything but the APB side     root at the south edge
pclk         10 ns     APB registers and transfer      asynchronous to clk
both, shift  10 ns     scan shift                      ``scan_en`` high
============ ========= ============================== ===================================

Each reset is asynchronous at the port and synchronized in its own domain by
``mou_reset_sync``. All other flip-flops have a synchronous reset, because the
kit's scan flip-flops have no asynchronous one. The minimum lengths are given in
the interface document: 48 ``clk`` cycles cover the synchronizer and the
longest pipeline and drain state; four ``pclk`` cycles let the other domain's
synchronizer see the reset. The data array and store-data macros are not reset,
since a reset makes every row unreachable: the buffer is empty and the tag block
starts empty.

``is_stall`` comes from a flip-flop that the synchronized core reset sets and
that stays set for two cycles after it, so that no bundle is taken before every
unit has left reset.

Scan
----

Every flip-flop but the first stage of each reset synchronizer is a scan
flip-flop. Eight chains: seven in the ``clk`` domain and one in the ``pclk``
domain, balanced in length within each domain and stitched by placement. In
``scan_mode`` the reset synchronizers are bypassed, and every clock gate takes
``scan_en`` on its test enable. The scan ports are present in the RTL, with
``scan_out`` tied low until the flow stitches the chains.

Floorplan
---------

The die is a rectangle twice as wide as tall, sized for 45% utilization of the
synthesized netlist. The first estimate was 284 um by 142 um.

* West band, about 80 um: alias registers and store-buffer compares, beside the
  issue and hit-way pins.
* Data array, east of it: four bank columns. In each column two macros face each
  other across a vertical pin channel (the left one mirrored), in a north row and
  a south row.
* Central horizontal channel between the macro rows: bank datapath, way select,
  merge, alignment and the six store-data macros, beside the store-buffer logic.
* East band: APB, counters, crossings, commit capture and trap drivers.
* Pins: issue and hit way west; load and store data south; fill and eviction
  north over the channels and the west band; commit, trap, APB and scan east.

Macro pins sit on the left edge in M4, so each pin channel must leave room for
hold buffers (about five an input) and the macro outputs. Channel mouths get
soft placement blockages.

Power grid
----------

M1 and M2 rails, an M5 and M6 mesh over cells and macros (the macro supply pins
are M4 strips), M7 straps and block supply pins on M8. The M6 straps are 0.576 um
wide at a 3.6 um pitch. The static IR drop limit is 2% per rail at the targets'
corner, SS 0.63 V 100 C (12.6 mV), with 2.5 mW on every 256x64 macro and 0.4 mW
on every 32x46. The macro array draws about twice the die average, so its straps
and feed points are sized for that. The analysis feeds the pins at points, as
the core grid will.

Timing budgets
--------------

At SS, 0.63 V, 100 C, with 5% OCV and 35 ps setup uncertainty:

====================================== ==========================================
Path                                   Budget
====================================== ==========================================
issue port to hit flip-flops           1176 - 530 - 35 = 611 ps, less setup
hit flip-flops to ``tr_trap``          1176 - 650 - 35 = 491 ps
``cm_`` and ``hw_`` to flags           491 ps, less setup
arbitration to macro inputs            about 650 to 750 ps with hold buffers
macro read to way-select register      240 ps derated access, then about 860 ps
fill and eviction ports                1176 - 410 - 35 = 731 ps
``is_stall``                           output budget 650 ps, driven from a flip-flop
APB ports                              4 ns against ``pclk``
====================================== ==========================================

The budgets not given by the requirements are the specification's: ``is_stall``
gets 650 ps because the issue unit holds the bundle in the same cycle, the APB
ports 4 ns because the peripheral bridge registers both ways, and the scan and
shift-mode ports those of the constraints file for that mode.

Performance
-----------

The sustained workload is the bank-spread stream: every bundle holds two
accesses on different banks, every second bundle one store, a commit every 16
bundles, all hits. It must show at least 1.8 accesses per cycle. A cycle model
of the arbitration and drain rules above, run before the drain RTL, gives the
figures in the bank model document; a drain with one entry in flight does not
reach the target, which is why four are kept in flight.

Verification
------------

The testbench is self-checking against a reference model written from the
interface document, at most twelve runs and under 40 s together. An assertion
holds every load to t+5 on every run. The run ``+test=workload`` prints
``FIGURE accesses_per_cycle``; a second run offers a store in every bundle and
prints its own figure.

RTL freeze
----------

The RTL is frozen at commit 05af03d, with ``ALIAS_ENTRIES`` at 64. The frozen
netlist synthesized to 35,323 cells, and 45% starting utilization gave a die of
275.13 um by 138.78 um (38,183 um2) with a core of 272.97 um by 136.62 um
(sign-off run recorded as the sign-off pass of the base layout). The
floorplan fixes the outline at these figures rather than deriving it from the
netlist, and the specification's limits hold the die to at most 38,200 um2.
With its two faults mended (commits 0e69716 and d894310) the RTL synthesizes
to 35,428 cells (the base's sign-off run on the layout of commit d940106). Change orders after the freeze leave this RTL as it is and apply as
patches to a copy.

Change orders
-------------

Two change orders follow the freeze. Each is delivered as a revision of its own
beside the base: ``mou_eco_a`` carries change order A, and ``mou_eco_b``
carries A and B. Each starts from the routed database of the revision before
it, keeps the macros, pins, outline, clock tree and power grid, and adds,
resizes or moves at most 300 instances. A third revision, ``mou_eco_a_metal``,
carries change order A on metal alone, on the base's own cells or its spare
cells (see Spare cells). The RTL change of each is a patch under
``eco/``, applied to a copy of the frozen RTL.

======== ======================= ============================================
Revision Start                   Change
======== ======================= ============================================
base     RTL at the freeze       none
A        routed base             load-load overlaps no longer trap
B        routed revision A       ``DRAIN_THRESHOLD`` register for the drain
A metal  routed base             change order A in spare cells and metal
======== ======================= ============================================

Each revision is built as a stage of its own on the routed database of its
start (``make eco-final``):

1. The patched sources are synthesized with the base's synthesis script.
2. The new netlist is compared with the start's final netlist. Nets of the two
   are matched by their values over random cycles, and the endpoints whose
   logic differs (register data, clock-gate enables, macro inputs, output
   ports) are found. The first new nets that the start lacks are set in turn
   in place of the start's nets of the changed cones that differ from them in
   the fewest cycles, and the replacement that mends the most endpoints and
   breaks none is kept, until no replacement helps. Endpoints still wrong are
   then mended one by one: a gate of the start with the new gate's function
   gets its differing inputs connected anew, or the logic is copied from the
   new netlist down to nets that the start already has. Gates that no longer
   drive anything are removed. The edited netlist is then proved equal to the
   new one by a combinational equivalence check, with registers paired by
   name, before any layout work.
3. On the start's database the new cells are placed beside the cells that they
   connect to, with every start cell locked, and new registers take the scan
   twin of their flip-flop, the nearest leaf of their clock's tree that has
   fewer than 20 sinks, and a place in the scan chain ahead of the nearest
   register of their clock that is not a synchronizer stage, whose branch of
   the ``scan_en`` tree they share.
4. The changed nets are routed globally, slew and fanout of the new nets are
   repaired, timing is repaired a few cells at a time, and the nets whose pins
   changed are routed again in detail. Fill is placed again and the final
   database, DEF, netlist, SPEF and GDS are written in the revision's build
   folder.

Change order A
~~~~~~~~~~~~~~

A load no longer traps on an entry that a load set. In t+1 the trap of slot s
is the OR of the store and load-store class terms only. The load-load group
ORs and the cross-slot load-load term stay, because they still feed the
counter, so ``TRAP_LOAD_LOAD`` keeps counting such overlaps although they no
longer trap. A store over an entry that a load set is of class store and still
traps. The ports, the register map and the other outputs are unchanged. At the
gates the trap OR loses one input, so the tightest path of the block gets
shorter, and the load-load terms lose one of their two loads.

Change order B
~~~~~~~~~~~~~~

The drain is ranked first at the macros while the buffer holds more entries
than a programmable threshold. The base ranks it first only when the buffer is
full (occupancy above 31), and a full buffer stalls issue. The commit unit
then sees long runs of stalls on store-heavy code. Revision B starts the drain
earlier and stalls issue for a cycle or two at a time instead.

Register. ``DRAIN_THRESHOLD`` at 0x008 holds 5 bits and resets to 24. It is
written and read over APB like MODE, and the upper bits read as zero. Writes
take the MODE path to the core: the APB side keeps the written value for reads,
and a held copy, loaded together with the held MODE when a handshake starts, is
what the core side loads on the synchronized request toggle. A write to either
register starts one handshake that carries both values, and the write ends when
the acknowledge returns. While the core is in reset a write ends at once, and
the core takes the value when the APB side sends MODE again after the core
reset ends.

Core copy. The core holds ``drain_threshold`` in five flip-flops, which return
to 24 in the core reset and while the APB side is in reset, as the MODE copy
returns to its reset value. Between the end of either reset and the arrival of
the resent values, a few cycles of each clock, the core
uses 24.

Arbitration. A flip-flop registers ``occupancy > drain_threshold`` each cycle,
so the comparison adds no gate to the path into ``is_stall``. While it is set,
a drain read or write whose macro is claimed by a load raises ``is_stall`` in
the next cycle. The following bundle then claims no bank, and the drain takes
its macro ahead of later loads. The drain's rank among the other requesters is
the base's: it is urgent only with a full buffer, so a fill or eviction that has
waited 16 cycles is still served by the second cycle at any threshold.

A load already taken is never displaced and still answers in t+5. At 31 the
flag is set only with a full buffer, and then issue is already stalled, so no
load claims a bank and the revision behaves exactly as the base. At 0 every
drain operation that meets a load stalls issue, which slows loads on
store-heavy code but never starves them, because a stall leaves the next cycle
free of new claims. Gated stores make no drain request, so they never stall
issue. The workload must still reach 1.8 accesses per cycle at the reset value.

Handshake. MODE and DRAIN_THRESHOLD share one handshake, and one handshake is
open at a time. A write, or the end of either reset, marks the values as
pending. A handshake starts only when none is open, and loads the held copies
with the values of that cycle. A write ends only once a handshake that started
after it has been acknowledged, so a write that meets the resend after a reset
waits for a second handshake and the core ends up with the written value.

Cells. The change adds ten ``pclk`` flip-flops (written and held copies), six
``clk`` flip-flops (the core copy and the registered comparison), the address
decode and read mux of the new register, a 6-bit comparator and a few gates at
the stall. A review of this plan found the faults listed as B1 to B5 in the
design review, and the plan above includes their fixes. The new flip-flops are clocked from existing leaves of their
clock's tree and join existing scan chains of their clock domain.

Spare cells
-----------

A change that comes after the base's front-end masks are released can only
rewire cells that are already there. The base therefore carries spare cells,
placed before the clock tree and routing, with their inputs tied low through
tie cells of their own and their outputs open. Synthesis never sees them, and
they are held against timing repair.

Kinds and count. The kinds are the gates that the two change orders used,
matched by function: A used AOI21 and NOR2, B used 27 kinds of gate and 16
flip-flops. Inverters and buffers serve repair and hold, and a scan flip-flop
serves a change that adds state. The count is set by the spacing below, and it
holds every kind at least as often as B used it, the most-used kinds twice
over.

============== ===================================================== ======
Island         Cells                                                 Count
============== ===================================================== ======
full           3 INVx1, 2 BUFx2, BUFx4, NAND2x1, NOR2x2, AND3x1,     14
               AND4x1, AND5x1, OR2x2, OR4x1, OR5x1, AOI21x1,
               OAI21x1, OAI22x1, AO21x1, AO32x1, AO221x1, AO331x1,
               AO332x1, OA21x2, OA22x2, OA211x2, OA331x1, OA332x1,
               SDFHx1; gates in SLVT
common         2 INVx1, BUFx2, NAND2x1, NOR2x2, AOI21x1, OAI21x1,     16
               OAI22x1, AO21x1, AO32x1, AO221x1, SDFHx1, and three
               of the 13 rare kinds in turn; gates in RVT
============== ===================================================== ======

That is 632 spares (74 inverters, 58 buffers, 30 flip-flops, 30 of each
common gate and 17 or 18 of each rare one) and 111 tie cells, together 1.69% of the
base's 43,914 cells and 1.30% of its cell area (``make report-spares`` on the
base's layout of commit d940106). The gates of the full islands
are SLVT because the logic beside them holds the block's tightest paths. Their
leakage is a few microwatts in all.

Placement. Islands are added after global placement and the scan stitch. The
units that late changes touch are found by query: the alias compare-to-trap
logic is the fan-in cone of the alias group and pair registers and of the
``tr_trap`` port drivers, and the bank arbitration is the fan-in cone of the
arbiter's registers and of the data macros' ``ce_in`` and ``we_in`` pins. Ten
full islands cover the first and four the second, each at the point of those
cells farthest from any island, then moved to the middle of the cells nearest
to it. Sixteen common islands cover the rest of the rows the same way.

========================================================= ========= ========
Distance to the nearest spare of each kind                Limit     Base
========================================================= ========= ========
from a cell of the alias compare-to-trap logic            30 um     25.7 um
from a cell of the bank arbitration                       30 um     19.7 um
from any point of the rows, common kinds                  35 um     33.5 um
from any point of the rows, rare kinds                    80 um     82.2 um
========================================================= ========= ========

``make report-spares`` measures these on the final layout and fails over a
limit, for a missing kind, or for a free spare whose inputs have left its tie
net. The base figures come from its layout of commit d940106, on which a row
point lies 82.2 um from the nearest OA332, over the rare kinds' limit; that
miss is open.

Spare flip-flops. They stay off the clock tree and the scan chains, clock, data,
scan input and enable tied low. On a leaf, 30 flip-flops would load the tree
and switch their clock pins every cycle for nothing. Change order B showed
that a new register finds a leaf with room and a chain within a few microns,
so a later use costs two more wires on metal. The scan trace allows them off
the chains by name (``spare_*``), and only while their clock is tied.

Metal-only revision. ``mou_eco_a_metal`` carries change order A on the
routed base without adding, removing, moving or resizing any cell, fill
included. A mapping written for the change and the base layout gives the
edits. On the base of this RTL each slot's trap complement is one AO32 of its
three class terms, and change order A drops the load-load term, so each
AO32's load-load input takes another of its own terms: two pins move and no
gate is added. A gate that a mapping does add takes the nearest free spare of
its kind. The change routes on M2 to M4: nets that stay within them are held to them,
and the new pins of a net whose wire reaches higher are first routed on an
anchor net with that net's nearest pin, after which the net's base wire is
rebuilt whole and the anchor's wire joins it. The revision changes at most the
masks of V1, M2, V2, M3, V3 and M4 (on this base V1, M2, V2 and M3), and keeps the base layers, V4 to V8 and M5 to
M9. The drawn M1 is unchanged as well, but each new V1 via brings its own M1
landing inside a pin, so the sign-off configuration does not hold M1. ``make
gds-layers`` compares the two GDS files and fails if any layer outside V1 to
V3 and M2 to M4 differs.


Speed grade
-----------

The 950 MHz speed grade, level ``mou_950``, is the same unit closed at a
shorter core period. It drops into the base's place on the spine, so it keeps
the base's outline, pins, pin order and edges, and its macros, grid,
placement and clock tree are its own. The 850 MHz base and its revisions stay
as released.

Function. The grade carries the base's function, the only one approved for
every part: it traps on any overlap, and APB address 0x008 is unmapped.
Change order A still waits for approval and B is built on A. Both can later go
onto the grade's routed database through the change-order stages.

=========================================== ====================================
Target                                      Grade
=========================================== ====================================
``clk`` in mode ``func``                    950 MHz (1.052 ns)
``pclk``; scan shift in mode ``shift``      100 MHz asynchronous; 100 MHz
Setup; hold                                 SS 0.63 V 100 C, 5% OCV; FF
Clock uncertainty, setup and hold           35 ps, 8 ps
Static IR drop per rail                     2%, with 2.80 mW per active 256x64
                                            and 0.45 mW per 32x46 macro
Clock insertion delay                       at most 350 ps
SLVT cells in the final netlist             at most 28%
Outline                                     275.13 x 138.78 um, as the base
Signal routing                              M2 to M7; M8 supply pins as the base
Scan, clock gating, spare cells             as the base
Workload on the bank-spread stream          at least 1.8 accesses per cycle
=========================================== ====================================

Port budgets keep their share of the period. Every func-mode budget on
``clk`` scales by 1.052/1.176, rounded up to the next picosecond. The APB
ports and the ``pclk`` scan chain keep 4 ns, and every shift-mode budget stays
at 4 ns.

=================================================== ========== ==========
Port                                                850 MHz    950 MHz
=================================================== ========== ==========
inputs ``is0_*``, ``is1_*``                         530 ps     475 ps
inputs ``hw0_*``, ``hw1_*``, ``cm_*``               650 ps     582 ps
inputs ``sd_*``                                     470 ps     421 ps
inputs ``fl_*``, ``ev_*``                           410 ps     367 ps
outputs ``ld0_*``, ``ld1_*``                        590 ps     528 ps
outputs ``tr_*``; ``is_stall``                      650 ps     582 ps
outputs ``fl_*``, ``ev_*``                          410 ps     367 ps
``clk`` scan ports, func mode                       400 ps     358 ps
=================================================== ========== ==========

Clock skew. Useful skew is allowed on internal registers and the macros,
within the insertion bound and with hold closed at FF. Registers on port paths,
the alias class group flip-flops among them, stay within sign-off's clock window
around the mean arrival and take no offsets. The group flip-flops capture the
issue compare and launch the trap outputs, so skew there only moves slack
between the two.

Starting point. The base's routed layout of release 1.1, timed under the
grade's constraints, misses setup by 18.6 ps on 74 endpoints and meets hold. Sign-off's
timing of the same layout gives -13.2 ps on 42 endpoints, and its drop at the
grade's powers is 2.09% on VDD and 2.19% on VSS.

========================= ========== ========= ========================================
Path group                Setup      Failing   Worst path
========================= ========== ========= ========================================
issue-to-hit              -18.6 ps   39        ``is0_addr[36]`` to a store group flop
issue-to-buffer           -5.1 ps    5         ``is1_addr[4]`` to a store-buffer hit flop
hit-to-flags              -6.1 ps    4         ``hw1_hit`` to a committed flag
hit-to-gates              -4.8 ps    24        ``hw0_hit`` to an alias clock-gate enable
into-macros               -6.5 ps    2         store-buffer tail to a store-data read address
commit-to-flags           +7.4 ps    0
hit-to-trap               +36.8 ps   0
load-data-out             +108.8 ps  0
========================= ========== ========= ========================================

Plan. The misses are all on paths from input ports, plus two macro addresses.

* Issue compare into the group flip-flops and the store-buffer hit flops. Each
  issue address bit drives about 325 gates of the alias and store-buffer
  compares, spread over 170 um of the west band and the central channel. The
  repair's buffering took about 230 ps of the 520 ps that the compare has, and
  nine levels of compare and OR logic take the rest. The fix splits each net of
  an issue input's buffer cone that drives 32 gates or more into groups of at
  most 24 loads by location, each behind one SLVT buffer at its centre, before
  the spare cells and the placement's repair. A net whose groups outnumber six
  gets region buffers over them.
* Hit ports into the alias clock-gate enables. A gate is clocked about 100 ps
  before its registers, since two tree levels stand behind it, and the RVT
  gate asks 57 to 70 ps of setup at SS. The fix is the SLVT gate (34 to 49 ps).
  The registers behind the gates capture the issue ports, so they stay in the
  port window and the gate's clock cannot move later.
* Hit and commit ports into the store-buffer flags. Logic depth after the hit
  port. The repair at the grade's period closes it once the trees above free
  the rows around it.
* Paths into the macros. The 40-load address nets cross the macro rows, and
  the macro setup is the typical view's with a 10% derate. Synthesis and
  repair at the grade's period are the fix, with the macros' clock arrival in
  reserve as useful skew.
* Hit to trap. The partial ORs to ``tr_trap`` and the 582 ps output budget.
  No fix beyond the repair, and the group flip-flops stay at the mean so that
  the issue compare's fix does not take from it.
* Grid. The base's. The drop peaks in the central channel, where the six
  store-data macros (about 5 mW each in the analysis) stand between two feed
  points of each rail, and at the clock buffers there. The M6 straps of
  0.576 um, the widest under the kit's 640 nm limit, at a pitch of 3.6 um
  spread the macros' current along M6 to the feed points, and the M5 mesh of
  2.7 um puts a strap pair within 1.35 um of every clock buffer.
* Pins. The floorplan places every signal pin where the base's final layout
  has it, read from that layout.
* Spare cells. The plan is the base's: the same 30 islands, kinds and counts,
  and the same spacing limits. The islands are placed after the routed
  repair, and the full route that follows wires them. Placed after global
  placement, as in the base, they missed the limits in every trial, because
  the routed repair adds about 1,200 hold buffers and moves cells along late
  paths after that, some of them in the alias and arbitration cones.
* Hold. The full route after the routed repair moved the worst hold by up to
  10 ps, so the grade's routed repair keeps 12 ps of hold in place of 4.

The settings of the grade are read after the base's (``make grade-TARGET``),
so the base rebuilds unchanged. Its run record gives each attempt and its
result.

Compact derivative
------------------

The compact derivative, level ``mou_compact``, is the same unit on a smaller
slot of the spine: a core twice as wide as tall at 55% starting utilization
of the frozen netlist. It carries the base's function, clocks, modes, port
budgets, grid limit, macro powers and spare plan, and keeps the base's ports
and their order along each edge. Its outline, macro places, grid, placement
and clock tree are its own. The released levels stay as they are.

=========================================== ====================================
Target                                      Compact derivative
=========================================== ====================================
``clk`` in mode ``func``                    850 MHz (1.176 ns)
``pclk``; scan shift in mode ``shift``      100 MHz asynchronous; 100 MHz
Setup; hold                                 SS 0.63 V 100 C, 5% OCV; FF
Clock uncertainty, setup and hold           35 ps, 8 ps
Edges                                       issue and hit way west; load and
                                            store data south; fill and evict
                                            north; commit, trap, APB and scan
                                            east
Port budgets                                the base's: ``is_stall`` 650 ps,
                                            the ``clk`` scan ports 400 ps, the
                                            APB ports and the ``pclk`` chain
                                            4 ns in ``func``, every port 4 ns
                                            in ``shift``, the rest as Timing
                                            budgets
Static IR drop per rail                     2%, with 2.5 mW per 256x64
                                            and 0.4 mW per 32x46 macro
Clock insertion delay                       at most 350 ps
SLVT cells in the final netlist             at most 28%
Core                                        at most 30,480 um2, width within
                                            0.6 um of twice the height
Die                                         at most 249.2 x 125.8 um and
                                            31,350 um2
Signal routing                              M2 to M7; M8 supply pins
Scan, clock gating, spare cells             as the base, islands placed before
                                            the clock tree
Workload on the bank-spread stream          at least 1.8 accesses per cycle
=========================================== ====================================

Outline. The floorplan derives the core from the netlist, and stops if that
core would exceed the slot's 30,480 um2. The frozen netlist's cells and
macros take 16,762 um2, so 55% gives at most 30,476 um2. Twice as
wide as tall, that is a core height of 123.44 um, which rounds down to 457
rows of 0.27 um: a core of 246.78 x 123.39 um (30,450 um2, 55.05%). The base's
margin of four rows on every side gives a die of 248.94 x 125.55 um.

Where the base's cells stand. The table counts the base's final layout
(release 1.2, ``flow/area_table.py`` on its final DEF and its routed
database's guides) by region. Density is cell area over the region's row
area; usage is global-route guide length over the track length of the
region, with the supply metal not taken off.

==================== ======== ======== ======= ====== ====== ====== ====== ======
Region               Rows     Cells    Density GR M3  GR M4  GR M5  GR M6  GR M7
==================== ======== ======== ======= ====== ====== ====== ====== ======
west band, 69.8 um   9,373    2,729    29.1%   38.5%  29.8%  16.1%  15.9%  8.3%
central channel      7,764    2,870    37.0%   48.6%  43.8%  24.0%  30.7%  13.9%
pin channels 0 to 3  500-546  43-159   9-29%   17-64% 15-34% 15-52% 12-28% 7-32%
column gaps          none     none     --      2-7%   3-10%  3-13%  21-37% 3-5%
east band, 17.4 um   2,173    176      8.1%    7.8%   5.1%   1.6%   1.3%   0.6%
over the macros      none     none     --      0      0.3%   6.3%   26.1%  5.8%
==================== ======== ======== ======= ====== ====== ====== ====== ======

All cells take 6,141 um2: 5,363 of logic, 388 of repair buffers, 118 of
hold buffers, 135 of clock tree, 81 of spares and 56 of port buffers. The
hold buffers in a pin channel take at most 11 um2, about 126 BUFx2 for the
296 macro inputs that the channel serves, so hold does not size the pin
channels. Their routing does: channel 2 uses 64% of M3 and 52% of M5.

Which regions cannot keep the base's arrangement. The two macro rows take 84
um of the 123.39 um core height, which leaves 39.39 um for the central
channel, against 52.56 um in the base. The base stacks the store-data macros
in two rows with a halo between and around them, 41.6 um in all, which no
longer fits. The base's macro array is 185.76 um wide, with 4 um gaps between
bank columns, and would leave 61 um for both bands, against 87 um now.

Floorplan. Each choice and the figure behind it:

* Data macros. Two rows flush with the south and north core edges, four bank
  columns, each a facing pair around a 10 um pin channel, as in the base.
  The columns now stand back to back with no gap. The base's gaps held no
  rows, and their only busy layer was M6 (21% to 37%), which runs over the
  macros as well. The array is then 173.76 um wide, 12 um less.
* Pin channels stay 10 um wide. At the base's usage, 8 um would put M3 of
  channel 2 near 80% and M5 near 65% before any detour.
* Store-data macros. The low and high macro of each copy stand on top of
  each other with no gap (33.6 um), pins facing west toward the store
  buffer, each copy behind its own 10 um pin channel. Two copies stand in the
  west band's south-west corner and one in its north-west corner, beside the
  macro rows and against the array's halo, where the base's west band held
  no cells. In the central channel the stacks would leave 2.9 um of channel
  on each side, against about 780 wires that cross the base's channel at a
  store-data copy.
* East band 12 um. The base's east band held 176 um2 at 8%. With its halo,
  10 um of rows hold that at 14%.
* West band 61.03 um, the rest. Beside the stacks, the base's west band
  cells (2,729 um2) stand at about 44% of the band's rows.
* Central channel. 35.4 um of rows between the halos over the array's
  173.76 um, about 6,150 um2. The base's 2,870 um2 of channel cells stand at
  47% of that.
* Placement density 0.60 and soft blockages at the mouths of every pin
  channel, as in the base.
* Pins. Every signal pin keeps its edge and its order along it. Its place is
  the base's, scaled along the edge by the ratio of the die's sides (0.9048
  along the south and north edges, 0.9047 along the west and east edges) and
  snapped to the track of its layer, two tracks apart at least. Pins that the
  base has at that spacing cannot close up, so each such run is centred on
  its scaled places, and every pin stays 2 um from the die's corners.
* Grid. The base's rails, M7 and M8, an M5 mesh at 5.4 um and the speed
  grade's M6 straps (0.576 um at a 3.6 um pitch). The block's M8 pins are fed where the core
  grid's straps cross them, every 43.2 um along each pin as in the base: 66
  points on VDD and 60 on VSS, against 72 and 78 in the base, for the same
  macro power, about 30% more current a point on VSS. The base's grid gave
  1.96% on VSS with 78 points, and the grade's M6 took about 0.4 points off
  that on a grid model. The drop is judged by sign-off's own analysis on the
  first routed layout, and the grid is changed only from what its map
  shows.
* Spare cells. The base's 30 islands, kinds and counts, and its limits (30 um
  from every alias-trap and bank-arbitration cell to an island of every kind,
  35 um from any row point to the common kinds and 80 um to the rare kinds),
  placed after global placement and before the clock tree.

The derivative's settings are read after the base's, and its floorplan
script is its own (``make compact-TARGET``), so the released levels rebuild
unchanged. Its run record gives each floorplan tried and what it gained.

64 KB derivative
----------------

The 64 KB derivative, level ``mou_64k``, gives each core of the chip's server
part a 64 KB L1 data array: four ways of 16 KB, in sixteen single-port
``fakeram_256x128`` macros (16.72 x 84 um, 128-bit words, no write mask). It
carries the base's function, register map, latencies, alias file, store
buffer, store-data copies, APB, scan and clock gating. Its outline, floorplan,
grid, placement and clock tree are its own. The released levels stay as they
are, and their layouts rebuild unchanged.

Configuration. The top takes the parameter ``ARRAY_KB``. Its default is the
macro ``MOU_ARRAY_KB`` where that is defined, and 32 otherwise, so every
released level builds as before. The define comes from one place for each
consumer: the derivative's file list (synthesis, the equivalence reference and
the project's own netlist simulations) and its design description (the
testbench, coverage and mutants). The testbench reads the same macro to size
its line-state model, and overrides no parameter. Its runs of the top index
bit fail on a 32 KB array, so a run that loses the define fails.

Every instance, register and net of the base keeps its name and scope, so
the released netlists stay byte for byte those of release 1.3. Widths follow
derived parameters, the derivative's logic sits only in scopes of its own, and
its data wrapper is chosen by a generate loop whose count is zero in the base,
which adds no scope around the base's macros. The patches of change orders A
and B apply to the parameterized sources without fuzz, and the derivative's
macro derate stands in its own constraints.

================================ ==================== ====================
Figure                           Base (32)            Derivative (64)
================================ ==================== ====================
sets of 64-byte lines per way    128                  256
line index                       ``addr[12:6]``       ``addr[13:6]``
``fl_index``, ``ev_req_index``   7 bits               8 bits
data macro                       ``fakeram_256x64``   ``fakeram_256x128``
macro row                        ``{index, addr[5]}`` ``index``
doublewords in a row             1                    2, half ``addr[5]``
================================ ==================== ====================

Row layout. Bank b and way w stay in macro 4b + w, and the bank is still
``addr[4:3]``, because the interface gives each access's bank as those bits
and the issue side spreads bundles by them. A line holds two doublewords of
each bank, at ``addr[5]`` 0 and 1, and a row holds exactly these two: half 0
(bits 63:0) takes the doubleword with ``addr[5]`` low, half 1 (bits 127:64)
the other. Both halves of a row then belong to one line, so the rules that
work on lines (a buffered store holds the fill and eviction of its line, and
the tag block's miss rule) cover whole rows. Taking the half from an index bit
instead would put two lines in a row, and a fill of one would then have to be
ordered against the stores, drains and loads of the other, which no line rule
covers. The choice costs loads nothing, since a load reads one row either way.

Load path. A load reads the four macros of its bank at row ``index`` in t+1,
as in the base. In t+2 each macro's 128-bit output is cut to the half that the
load's registered ``addr[5]`` selects, and the registered hit way then selects
one of the four. The half select is a 2:1 multiplexer in front of the way
select, driven from a register, and the load still answers in t+5, forwarding
included.

Drain. Every write of less than a row is a read-modify-write of the whole row,
since the macro has no write mask. The drain reads the row of its entry's
macro, merges the entry's forward-masked bytes over the half that ``addr[5]``
selects, keeps the other half as read, and writes the 128-bit row back at
least two cycles after the read, in buffer order, with up to four entries in
flight as in the base. An entry costs two macro cycles, as in the base. The
read of an entry waits while an entry in flight (read and not yet written)
holds the same macro and row and the other half, because the younger write
would otherwise put back the half that the older one changed. The wait is
computed from the next cycle's entries in flight and registered into the read
request, as the drain's other conditions are, so it adds nothing to the grant
logic that ends at ``fl_ready``. Two entries on
the same half are the same doubleword, and the base's rule already covers
them: the younger store-data row holds the older one's bytes, and both read
the same other half. That rests on the tag block's rule that a line is
evicted, and its stores drained, before its way is filled again.

Fill. A beat carries doublewords ``2*beat`` and ``2*beat+1`` of its line: banks
``{beat[0], 0}`` and ``{beat[0], 1}``, half ``beat[1]``, one way. The block
still holds one beat at a time. The beat first reads the rows of its two macros
in one request, then writes both rows at least two cycles after the read, with
its own half replaced and the other half as read: two macro cycles a macro, 16
a line, against 8 in the base. The read or write phase of the held beat is a
register, so the fill's request stays a register output. The beat waits before
its read, and again before its write, while a buffered store targets its line,
as the base's write did. If the check finds such a store after the beat's read,
the beat reads again once the store is gone, since the store's drain may have
changed the row in between. Under the tag block's miss rule for victim lines no
store can target the line after the read, so the re-read is a guard that normal
operation never takes. ``fl_ready`` keeps its meaning, so the next beat is
taken in the cycle in which the held one is written. As in the base, a beat
first waits one cycle for its registered store check. A beat taken in c then
reads in c+2 at the earliest and writes in c+4, so the best rate is one beat
every four cycles and a line every 16, against two and 8 in the base. Gathering
beat pairs into whole rows was rejected: the interface fixes neither the order
of a line's beats nor that one fill ends before the next starts, so it would
need a line buffer for every open fill and still a read-modify-write for a lone
beat.

Eviction. Each beat reads its two macros at row ``index`` and keeps half
``beat[1]`` in the 128-bit output register. A line costs 8 macro reads, as in
the base, and the best rate stays one beat every three cycles. Reading each
row once would halve the reads, for 256 more bits of beat storage.

Cost on the workload. The derivative's workload run gives 1.8905 accesses a
cycle against the base's 1.9115, and the store stream 1.277 against 1.295
(the testbench's workload and store-stream runs on the RTL of the netlist
freeze). The workload's stores spread over 16 lines, so two entries in
flight seldom share a row and the other-half wait seldom holds the drain.
Streams whose stores fall on few rows pay more, since a younger store then
often meets an older one on the other half of its row. The stream
has no fills, so the fill's doubled macro cycles do not show in the figure.

Arbitration. The order is the base's. The fill's read and its write are both
the fill in that order, and each request counts its own wait toward the
urgency bound.

Wait bounds. The grant bounds are the base's, and so are the eviction's: beat
0 by max(a, s)+27 and each later beat within 26 cycles of the transfer before
it. A drain read also waits while an older entry in flight on the other half of
its row is unwritten. It asks for nothing meanwhile, so that wait does not
count toward urgency, and it asks from the cycle after that write. A store can
then follow the write of the store before it by 42 cycles (one to ask, 20 for
its read, two to merge and 19 for its write), so each undrained store ahead
adds at most 42 cycles, and a store with k of them is written by c+43+42k, at
most c+1345. A fill beat asks twice, for its read from max(a, s)+2 and for its
write two cycles after the read's grant, so it is written by max(a, s)+48. A
store to its line found after the read makes s later and sends the beat back
to its read. The ports show these waits as in the base.

Row hazards. Two accesses that share a row but not a doubleword are ordered
as follows. Only the drain's other-half wait is new; the rest follows from the
line rules.

=============================================== ==================================================
Pair on one row                                 Outcome
=============================================== ==================================================
drain and a drain of the other half in flight   the younger read waits for the older write
drain and a fill beat of the other half         the beat waits before its read and its write until
                                                the store has drained, and reads again if the
                                                store came after its read
drain and an eviction of the line               the eviction waits before its first read, as in
                                                the base
drain and a load of the other half              the load reads a half that the drain keeps as read
fill beat and the next beat of the same row     the next beat is taken as the held one is written
                                                and reads after that write
fill or eviction and a load                     as in the base: the load reads the row as it
                                                stands, and the tag block decides its hit
=============================================== ==================================================

Power. The static drop takes 5.0 mW for every 256x128 macro (the 256x64's
2.5 mW scaled by the word width, an estimate until the macro has power views)
and 0.4 mW for every 32x46: 82.4 mW of macros against the base's 42.4. The
block's M8 supply pins are fed where the core grid's straps cross them, every
43.2 um along each pin, as in the base.

=========================================== ====================================
Target                                      64 KB derivative
=========================================== ====================================
``clk`` in mode ``func``                    850 MHz (1.176 ns)
``pclk``; scan shift in mode ``shift``      100 MHz asynchronous; 100 MHz
Setup; hold                                 SS 0.63 V 100 C, 5% OCV; also FF
Clock uncertainty, setup and hold           35 ps, 8 ps
Edges                                       issue and hit way west; load and
                                            store data south; fill and evict
                                            north; commit, trap, APB and scan
                                            east
Port budgets                                the base's: ``is_stall`` 650 ps,
                                            the ``clk`` scan ports 400 ps, the
                                            APB ports and the ``pclk`` chain
                                            4 ns in ``func``, every port 4 ns
                                            in ``shift``, the rest as Timing
                                            budgets
Static IR drop per rail                     2%, with the powers above
Clock insertion delay                       at most 350 ps
SLVT cells in the final netlist             at most 28%
Core                                        twice as wide as tall, within
                                            0.6 um, at 45% starting utilization
                                            of the derivative's netlist
Signal routing                              M1 to M7, no router or DRC marker
Scan, clock gating                          as the base
Spare cells                                 the base's kinds and limits (30 um
                                            from every alias-trap and
                                            bank-arbitration cell to an island
                                            of every kind, 35 um from any row
                                            point to the common kinds, 80 um to
                                            the rare kinds), islands placed
                                            after global placement and before
                                            the clock tree, counted for the
                                            derivative's rows
Workload on the bank-spread stream          at least 1.8 accesses per cycle
Planned size                                80,000 cells, twice an estimate of
                                            about 40,000
=========================================== ====================================

The caps on the core's and the die's area follow from the derivative's netlist
at its freeze, as the base's outline did.

Verification. The derivative's testbench is the base's, sized by the define,
with one more run (``+test=rows``) in its design description. That run covers
stores and loads on both halves of rows in the top sets (index bit 7 high),
fills and evictions of those sets, a drain's read-modify-write while the other
half of its row is filled, evicted, drained or loaded, and the pipeline
model's counterexamples replayed at the ports. The other runs draw their
indexes over all 256 sets.

Floorplan of the 64 KB derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sixteen data macros stand in one row against the north core edge, in
eight facing pairs back to back, and every standard cell stands in the band
south of the row or in the pin channels between the pairs. The derivative's
first netlist has 41,352 cells, with 5,780.5 um2 of cells and 23,084.5 um2 of
macros. At 45% starting utilization the floorplan derives a core of
358.02 x 179.01 um (663 rows, 45.04%, width less twice height 0.000 um), and
the base's margin of four rows gives a die of 360.18 x 181.17 um (65,254
um2). These figures follow the netlist until its freeze.

The choices below were judged at placement, with ideal clocks and the
placement's parasitic estimate, setup at SS and hold at FF. The study ran on a
stand-in netlist (the base's netlist with the 256x128 macros and its 4,913.7
um2 of cells, core 352.62 x 176.31 um), and the chosen floorplan then ran on
the derivative's netlist. The trials, with the worst slack, the total negative
slack and the failing endpoints over all paths:

===== ============================================= ========== =========== ======= ===================
Trial Floorplan                                     Worst      Total       Failing Worst group
===== ============================================= ========== =========== ======= ===================
1     row north, read data toward the band,         -66.6 ps   -948.7 ps   57      into the macros
      store data against the row, density 0.60
2     as 1, address and clock toward the band       -37.7 ps   -233.3 ps   24      issue to hit
3     as 2, store data against the row at 40%       refused                        grid (PSM-0069)
4     as 2, store data against the south edge       -25.7 ps   -63.5 ps    6       commit to flags
5     as 4, density 0.45                            -157.0 ps  -895.7 ps   34      eviction data select
6     as 4, density 0.75                            -5.5 ps    -6.9 ps     2       commit to flags
7     as 4, soft aprons 10 um deep at the mouths    -64.5 ps   -995.1 ps   41      into the macros
8     as 4, row south and band north                -89.0 ps   -958.0 ps   37      load way select
9     as 4, density 0.85                            -31.8 ps   -223.5 ps   21      eviction data select
10    as 6, row across the middle, two bands        -41.4 ps   -118.8 ps   6       commit to flags
11    as 6, no rows in the pin channels             -128.0 ps  -4,148.0 ps 129     counters
12    as 6, channels held to 15% density            refused                        placement (DPL-0033)
===== ============================================= ========== =========== ======= ===================

Each choice and the figure behind it:

* Arrangement. Two rows of eight, as in the base, take 168 um of the
  179.01 um core height and leave 11 um between the rows, 7 um of rows inside
  the halos. That gap would be the only mouth of every pin channel, and the
  bank datapath and store-data macros that the base keeps in its central
  channel would have no room, so it was not placed. One row of sixteen takes
  267.52 um of macros and gives the rest of the core width to eight pin
  channels. Against the north edge (trial 6) the load-data and store-data
  pins stay on the band, and the worst slack was -5.5 ps. Against the
  south edge (trial 8) the load pipe's select of the row's read data missed
  by 89.0 ps, and across the middle (trial 10) the cells split into two bands
  of about 42 um and commit to flags missed by 41.4 ps.
* Orientation. Each macro's address, controls and clock face the band (R180
  for the left macro of a pair, MX for the right). With the read data facing
  the band instead (trial 1), the paths into the macros missed by 66.6 ps.
  Turned (trial 2), they met with 17.9 ps, while the slack out of the macros
  fell from 401.5 to 231.9 ps. The macro clock pins then sit at the channel
  mouths.
* Pin channels of 11.29 um, which is all the width that the row leaves (10.58
  um on the stand-in). Each channel serves the 534 signal pins of two macros
  through one mouth, where the base's busiest channel served 556 pins of four
  macros through two half-channels. Across the mouth the channel has about 675
  vertical tracks on M3, M5 and M7 after the supply straps, and about 506 after
  the router's 25% reserve. The rest leave over the macros on M5 and M7, which
  the macros do not block (about 400 tracks a macro after the reserve). The
  derivative's placed channels hold 8 to 166 um2 of cells (1% to 27% of their
  rows), against 43 to 159 um2 in the base's final layout of release 1.2. The mouths of
  channels 3 to 5, and the tracks over pairs 4 and 5 that the fill and
  eviction pins share, are the first thing to judge at global route, with a
  map of the edges over the router's adjusted capacity for every floorplan.
* Channel blockages. Soft blockages 10 um deep at both ends of every channel,
  as in the base. Aprons 10 um deep in front of the mouths cost 39 ps of worst
  slack (trial 7 against 4). Without rows in the channels, their cells moved
  into the band and the worst slack fell by 122.5 ps (trial 11 against 6). A
  15% density cap in the channels failed the placement check (trial 12).
* Store data. Three stacks against the south core edge from x = 154.28 um,
  each copy's low and high macros stacked without a gap (33.6 um) with a 10 um
  pin channel to the west, pins facing the store buffer (x 122 to 163 um). The
  store-data pins start at 140.27 um on the same edge. Against the row (trial
  3), the stacks stood in front of the mouth of channel 3 and cut its first row
  off the grid, so the floorplan refuses stacks that face a mouth. Against
  the edge the worst slack went from -37.7 to -25.7 ps and the total from
  -233.3 to -63.5 ps (trial 4 against 2).
* Placement density 0.75 for the first trial. At 0.45, 0.60, 0.75 and 0.85
  (trials 5, 4, 6 and 9) the worst slack was -157.0, -25.7, -5.5 and -31.8
  ps. At 0.45 and at 0.85 the worst path was the eviction's select of the
  row's read data. One run a value swings as much as these differences, and
  the denser placement packs cells at the channel mouths, so 0.60 and 0.75
  are compared again at global route before the density is fixed.
* Pins. Every signal pin keeps its edge and its place in the base's order
  along it. Its place is the base's, scaled by 1.3091 along the south and north
  edges and by 1.3054 along the west and east, on its layer's tracks and at
  least two tracks apart. On the west and east edges the runs stay beside the
  band (y at most 94.04 um), and the east run, which the scale would spread
  over 176 um, is closed up to fit. The new bits ``fl_index[7]`` and
  ``ev_req_index[7]`` stand next to bit 6 of their buses on the north edge.

  ====== ====== ===== ================================ ==================================
  Edge   Layer  Pins  First pin (um along the edge)    Last pin (um along the edge)
  ====== ====== ===== ================================ ==================================
  west   M4     125   28.860, ``is1_addr[16]``         94.044, ``is0_addr[19]``
  south  M5     197   140.268, ``sd_data[0]``          242.844, ``ld0_valid``
  north  M5     286   209.772, ``fl_index[1]``         269.724, ``fl_data[125]``
  east   M4     107   2.028, ``pwdata[10]``            94.044, ``scan_in[7]``
  ====== ====== ===== ================================ ==================================

  ``clk`` enters the south edge at 183.32 um, near the die's centre.

Where the cells go. Placed cell area by function, each unnamed cell counted
for the unit of the nearest registers that it feeds (``flow/area_table.py
--functions``), with the centroid and the span in x of the middle 80% of the
area:

================================ ============== ============== ========================= =========================
Function                         Base, placed   Derivative,    Base centroid, x span     Derivative centroid,
                                                placed                                   x span
================================ ============== ============== ========================= =========================
load pipe                        519 um2        698 um2        164, 51 um; 139 to 189    191, 58 um; 161 to 218
drain, fill and eviction         1,085 um2      1,967 um2      181, 77 um; 141 to 205    187, 92 um; 118 to 248
store buffer and store data      1,238 um2      1,231 um2      133, 73 um; 94 to 165     141, 50 um; 122 to 163
alias file                       2,622 um2      2,632 um2      37, 70 um; 10 to 64       82, 55 um; 55 to 109
arbitration, control, array      198 um2        211 um2        236, 71 um; 166 to 272    291, 55 um; 150 to 357
spares                           81 um2         145 um2
the rest                         113 um2        173 um2        172, 78 um; 59 to 271     209, 93 um; 111 to 354
all                              5,858 um2      7,057 um2
================================ ============== ============== ========================= =========================

The derivative's cells take 7,057 um2, 20% more than the base's at the same
stage. Drain, fill and eviction grow by 81% and the load pipe by 34%, while
the store buffer and the alias file stay within 1%. The band holds 32,292 um2
of rows and the channels 4,861 um2, so the cells fill 19% of the rows (the
base 27% at the same stage). Utilization after placement is 47.7%. The alias
file stands at the west end of the cell area beside the issue pins, the store
buffer and the store-data stacks east of it, the load pipe and the drain,
fill and eviction logic under the middle of the row and in channels 1 to 6,
and the APB and the core registers with their counters at the east edge
beside their pins.

Grid. The base's rails, M5 mesh (2.7 um), M6 straps (0.576 um at a 3.6 um
pitch), M7 straps and M8 supply pins. The store-data macros take straps of
0.408 um with up to four vias onto each M4 pin strip, since most of the drop at
a stack lies between the macro's pin strips and the straps above them. A 256x128 macro draws 5.0 mW
on 1,404.5 um2, the same density as a 256x64's 2.5 mW on 702.2 um2, so the
array's straps need nothing more per unit area. The feed points are the chip
grid's, every 43.2 um along each M8 pin: 128 on VDD and 136 on VSS, against 72
and 78 in the base. Over the row, 56 VDD points (7 straps in 8 columns) carry
the 80 mW of data macros, 1.43 mW a point, against 32 points and 1.25 mW in
the base. The store-data stacks, where the base and the compact derivative
read their worst drop, straddle the VSS column at x = 172.8 um between the VDD
columns at 151.2 and 194.4 um, so each stack has a VDD column within 18 um and
a VSS column within 14 um of its edge. Above each stack one row's VSS rail
has no via up for two strap pitches (three rails in all). A store-data grid
halo of 1 um in place of 2 um clears that on the stand-in, so the store-data
grid takes that halo. The drop is judged by
sign-off's analysis on the first routed layout, and the grid changes only from
what its map shows.

Clock tree. The register tree stays the base's. Its sinks lie within 228.7 um
of the clock pin for 99% of them, against 225.5 um in the base, whose
insertion at SS was 183.1 to 267.8 ps in release 1.0. The farthest are eviction and fill data
registers in the channels near the north edge, 276.8 um away against 229.5 um
in the base, which adds about 25 ps at the top of the range. The macros get a
buffer at their own clock pins instead of beside the nearest register leaf,
since the nearest register to the mouths of channels 0 and 7 stands 48 um
away. A model on the derivative's placement, with a trunk of BUFx16f from the
clock pin along the band's top edge and a repeater at each channel mouth,
gives these figures:

============================================== ================== ========= ========= =========
Macro clock pins                               Arrival at SS      Slew, SS  Slew, TT  Slew, FF
============================================== ================== ========= ========= =========
data macros, a BUFx12 at each pin              153.4 to 232.2 ps  26.5 ps   20.2 ps   17.1 ps
store-data macros, a BUFx6f at each macro      149.0 to 153.8 ps  71.5 ps   49.5 ps   37.6 ps
store-data macros, a BUFx12f at each macro     134.7 to 141.1 ps  41.0 ps   29.7 ps   23.9 ps
============================================== ================== ========= ========= =========

The store-data macros take a BUFx12f each at their pins, which keeps their
slew at 41.0 ps against the compact derivative's 116.7 ps. In the base a
BUFx12 on a channel row took the drop to 2.07%, so the BUFx12f stays only if
the first drop map shows the stacks under 2% on both rails, with BUFx6f as
the fallback. The tree builder's macro buffering becomes a setting (buffer at
the macro's own pin or beside the nearest leaf, its cell, a trunk), whose
default is the base's. The model's macro
arrivals lie below the base's register insertion. An early macro clock takes
setup from the paths into the macros (+83.0 ps at placement) and gives it to
the paths out of them (+68.8 ps), and costs hold on the read data, so the
macro branches are held near the mean register arrival, and the hold buffers
of each pin channel are counted on the first tree. The macro clock-pin slew is
reported at SS, TT and FF on the first tree.

Spare cells. The base's kinds and limits, islands placed after global
placement and before the clock tree. The rows now include the pin channels,
whose far ends lie up to 86 um from the band, so a turn of three rare kinds
an island left a point of the rows 107 um from some rare kinds on the
stand-in whatever the count. Every row island therefore carries all 13 rare
kinds. Measured on the derivative's placement:

======================== ========== ============ ============= ===========
Islands (alias,          Alias      Arbitration  Common kinds  Rare kinds
arbitration, rows)       (30 um)    (30 um)      (35 um)       (80 um)
======================== ========== ============ ============= ===========
11, 4, 28                27.1 um    20.0 um      35.5 um       35.4 um
11, 4, 30                27.1 um    19.8 um      31.2 um       31.3 um
11, 4, 32                27.1 um    19.8 um      30.7 um       30.5 um
10, 4, 32                28.0 um    19.7 um      30.3 um       30.1 um
======================== ========== ============ ============= ===========

The plan is 11 alias, 4 arbitration and 32 row islands: 1,220 spares with
about 230 tie cells, 2.8% of the cells, with at least 2.9 um left under each
limit for the moves of the later repairs.

Timing on the derivative's netlist at placement, against the base's at the
same stage:

================== ============== =========== =====================================================
Group              Derivative     Base        Derivative's worst path
================== ============== =========== =====================================================
issue to hit       -5.5 ps        -19.9 ps    ``is0_addr[23]`` to an alias group flip-flop
issue to buffer    -2.7 ps        -13.7 ps    ``is1_valid`` to ``u_store_buffer.occupancy[4]``
hit to trap        -20.4 ps       +52.4 ps    an alias group flip-flop to ``tr_trap[0]``
commit to flags    +9.4 ps        +17.2 ps    ``cm_rollback`` to ``u_store_buffer.occupancy[3]``
hit to flags       +18.1 ps       -37.6 ps    ``hw1_hit`` to ``u_store_buffer.occupancy[3]``
into the macros    +83.0 ps       +125.2 ps   ``u_control.bundle_live_q`` to a macro's ``wd_in``
out of the macros  +68.8 ps       +453.4 ps   bank 3 way 3 ``rd_out[65]`` to a load slot's ``array_q``
fill and eviction  -86.2 ps       +172.4 ps   ``fl_valid`` to ``u_fill.fill_data[141]``
load data out      +349.7 ps      +214.1 ps
all                -86.2 ps       -37.6 ps    total -714.1 ps, 31 endpoints (base -512.6 ps, 58)
hold at FF         +4.9 ps        +8.6 ps
================== ============== =========== =====================================================

The base closed from -37.6 ps at this stage. Two paths are the derivative's
own. ``fl_valid`` reaches the 256 fill data flip-flops (128 in the base),
which stand from x = 139 to 289 um (the middle 80%), through eleven gates, one
of them a repair buffer with a fanout of 11. The read data of bank 3 way 3, at
the far end of the east channel, travel about 260 um to a load slot's
``array_q`` through the half and way selects, which leaves 68.8 ps. Both are
for the RTL to shorten while a change is cheap. Hit to trap runs from the
alias file (centroid x = 82 um) to the trap pins at the east edge (x = 360
um), 40 um farther than in the base.

Paths across the die. Every fill and eviction port crosses 84 um of macro
before the first buffer can stand, so those inputs arrive late in the band.
The fill's data register therefore loads whenever the block can take a beat,
not on the late ``fl_valid``. Hit to trap crosses about 278 um from the alias
file to the east edge. If it still misses after the tree and repair, the trap
reduction is placed toward the east edge by placement, and the RTL stays as
it is.

First pass and netlist freeze of the 64 KB derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first full pass changed the plan in three places, each from a figure of
its run record (64 KB derivative's first full pass):

* Placement. The reviewed floorplan could not be routed: logic drawn into pin
  channels 3 to 5 by the north edge's pins left 13,451 gcell edges short of
  free tracks at global route. Soft blockages now cover each pin channel's
  whole length, so that only repair, hold and clock buffers stand there, and
  the density is 0.60. Global route then has no edge over the real capacity
  and 1,018 edges over the router's adjusted capacity, each by about a track,
  under the fill and eviction pins. At 0.75 with the same blockages the paths
  into the macros missed by 125.8 ps at global route.
* Macro clocks. Each macro clock pin has its own buffer at the pin, BUFx12 on
  the data macros and BUFx12f on the store data, fed from the nearest register
  leaf. The macros arrive 6.6 to 36.1 ps after the register mean at SS, with
  28.5 ps of slew on the data macros and 46.6 ps on the store data. A trunk
  along the band spread the macros over 76 ps and was not kept.
* Hold. The routed repair keeps 12 ps of hold, as the speed grade does. With
  the base's 4 ps the final route left a scan input at -1.6 ps.

Netlist freeze. The derivative's RTL is frozen at commit 99a237f. Its
synthesized netlist has 42,132 cells (42,025 without buffers and ties), 7,139
of them registers, with 5,884.2 um2 of cells and 23,084.5 um2 of macros
(sixteen of 1,404.48 um2 and six of 102.14 um2). At 45% starting utilization
the floorplan derives a core of 358.56 x 179.28 um (664 rows, 64,283 um2,
45.06%, width less twice height 0.000 um), and four rows of margin give a die
of 360.72 x 181.44 um (65,449 um2). These are the figures from which the
outline's caps are to be locked. Changes after the freeze go through change
orders, as for the base.

Low-power revision
------------------

The low-power revision, level ``mou_lp``, replaces the base in its slot on the
spine. Function, latencies, register map, ports, pins and pin order, outline,
scan and the spare plan are the base's, and so are its limits, with one goal
added: at most 88.0 mW on the sustained workload at the typical corner. The
base signs off at 121.9 mW. Almost all of the saving comes from the macros'
clock pins. The kit's macro models draw 1.345 pJ on every clock edge, with or
without an access, so an ungated clock pin costs 2.29 mW at 850 MHz however
little its macro is used. The revision stops each macro clock in the cycles
in which its macro or port neither reads nor writes.

Configuration. The top takes the parameter ``LOW_POWER``, whose default is the
macro ``MOU_LOW_POWER`` where that is defined and 0 otherwise. The revision's
file list and its design description define it, as the 64 KB derivative does
``MOU_ARRAY_KB``. The two macro wrappers take a parameter ``GATED`` and a test
enable. With ``GATED`` set, a clock gate of the clock-gate wrapper (ICG, test
enable on ``scan_en``) stands in a scope of its own in front of the macro's
clock pin. Without it the pin takes ``clk`` as before, so every released
netlist stays byte for byte that of release 1.4. The gates only exist with
the 32 KB array, and the top stops elaboration if both defines are given.

Read data. The project's simulation models hold a macro's read data after a
clock edge without a read. The kit's rule is stricter: read data are valid
only in the cycle after a read edge, and after any later edge without a read
they are unknown (the kit's 256x64 model puts the written row's old data on
them after a write edge). With the clock stopped there is no edge, so the
data are held. The design must use read data only in the cycle after their
read. The base configuration's testbench runs once with models that drive
read data unknown after every edge without a read, write edges included. If
every run passes, no consumer uses held data, and stopping a clock changes no
specified port value. One value that the interface leaves unspecified does
change: a cancelled load takes the array output without a read, so its
``ld_data`` under ``ld_miss`` is unknown in that run and held data with the
gates. The run relies on the testbench's four-state compares of ``ld_data``
and ``ev_data``, and an unknown that reaches a branch condition inside the
RTL shows only where it reaches a compared port bit.

Gates. Each enable is the signal that the macro port already samples, so a
gate passes exactly the edges at which its port reads or writes. A data
macro's enable is the bank arbitration's grant of that cycle, formed from
registered requests with no port input in it. A store-data write port is
enabled by the store's second beat, and a read port by the buffered match of
its load slot (copies 0 and 1) or by the drain's hand-off (copy 2). Each of a
32x46's two ports has a gate of its own, on each of the two macros of a copy.

=================================== ====== ================== ============== ==========
Gated clock pins                    Gates  Enable             Duty, workload Saving
=================================== ====== ================== ============== ==========
data macros, way 0 of each bank     4      ``ce_in``          0.547 to 0.560 4.10 mW
data macros, ways 1 to 3            12     ``ce_in``          0.317 to 0.343 18.47 mW
load copies, read clocks            4      ``ren_in``         0.168, 0.169   7.62 mW
drain copy, read clocks             2      ``ren_in``         0.438          2.58 mW
store data, write clocks            6      ``wen_in``         0.438          7.74 mW
all                                 28                                       40.51 mW
=================================== ====== ================== ============== ==========

The duty is the fraction of time the enable is high in the sign-off's own
simulation of the base's netlist on the workload, and the saving is
2.29 mW times one less the duty for each pin. Loads read all four ways of
their bank, while drain, fill and eviction enable one way, which the workload's
lines hit in way 0. The saving on a clock pin rests on the model drawing its
full energy on every edge. A real macro draws less while it is deselected, so
this part of the saving is an upper bound and an estimate.

Power by group. The base's sign-off run of release 1.4 on the workload at TT,
by instance, from which the revision was planned:

=========================================== ========== ============
Group                                       Base       Expected
=========================================== ========== ============
data macros (model, 16)                     38.95 mW   16.38 mW
store-data macros (model, 6)                28.33 mW   10.39 mW
the limits' macro budgets (2.5 and 0.4 mW)  42.40 mW   42.40 mW
clock tree cells and their wires            1.87 mW    1.62 mW
registers                                   3.52 mW    3.52 mW
clock gates                                 0.03 mW    0.04 mW
hold buffers                                0.17 mW    0.17 mW
other logic                                 6.63 mW    6.63 mW
total                                       121.90 mW  81.15 mW
=========================================== ========== ============

Each group holds its cells' leakage (2.84 mW in the macros, 0.10 mW in the
cells). The 22 macro clock buffers draw 0.44 mW, and gated they switch only
with their gates, which takes about 0.25 mW off the tree. The expected total
of about 81 mW leaves 7 mW under the goal. Without the load copies' read
gates it would be 88.8 mW, and without the write gates 88.9 mW, so the goal
fails if either kind of gate stays open. The project's own checks compare
each gated pin's toggle rate in the sign-off's power files with its enable's
duty, which also finds a single gate left open.

Logic power. The registers draw 3.52 mW, mostly on their clock pins. The
4,128 alias and store-buffer entry registers are already gated and draw
0.61 mW. The 1,363 registers with an enable draw 1.51 mW, so gating them could
save about 1 mW, and the clock tree cells about 1.6 mW all told. Each new
gate is a branch that the tree builder balances coarsely against the free
ones, with skew against the margins of the base's groups. Since the macro
gates alone leave 7 mW of margin, the revision takes no logic measure. Cell
leakage is 0.1 mW at TT, so a change of threshold saves nothing on the goal,
and hold is repaired at the base's 4 ps margin already.

Place of the gates in the tree. In the base each macro clock pin hangs on its
own buffer (BUFx12 for a data macro, one BUFx6f for both pins of a 32x46),
placed beside the nearest register leaf and fed from that leaf's input net.
On the base's final layout of release 1.4, from which the revision was
planned:

============================================ ================ ================
Base, final layout                           SS               FF
============================================ ================ ================
macro clock pins' arrival                    239.2 to 266.5   157.6 to 182.5
register mean arrival                        253.2 ps         161.6 ps
pin less the buffer's input                  40.5 to 68.0 ps  24.9 to 47.7 ps
pin less the input of the leaf's parent      75.4 to 102.7 ps 47.0 to 71.2 ps
worst setup at ``ce_in``                     +172.8 ps
worst setup at a drain-copy ``ren_in``       +199.1 ps
worst setup at a load-copy ``ren_in``        +511.2 ps
worst setup at ``wen_in``                    +532.1 ps
worst hold at a macro input                                   +21.5 ps
============================================ ================ ================

A gate fed where the base's buffer is fed adds its own delay, about 38 ps at
SS and 19 ps at FF, to every macro pin. That takes the worst macro-input hold
at FF from +21.5 ps to about +2.5 ps, under the routed margin of 4 ps, and
the repair would add hold buffers in pin channels where routing is already
short. The revision feeds each gate one level earlier, from the input net of
the leaf's parent buffer, and places it beside that parent, so that the gate
stands in for the parent's stage on the macro's branch. The enable must then
settle when the gate is clocked, 75 to 103 ps before the pin at SS, and the
gate's setup replaces the macro's 50 ps. Each gate drives its pin's own
buffer, a BUFx12 for a data macro and a BUFx6f for each 32x46 port, so that a
buffer drives one 25 fF pin. The 60 ps slew limit at TT and the 350 ps
insertion limit apply at the buffered pins. The tree builder's macro handling
for gated pins is a setting that is off in the released levels.

The first layout put the buffers beside the leaves, as the base does. Two
data macros, whose nearest leaf stands 72 to 82 um from the pin, then had
71.5 ps of slew at TT, as the base's own buffers had (70.6 ps in release
1.4), so each gated pin's buffer now stands at the pin. The gate then drives the wire from
the parent to the pin. An ICGx4 in SLVT does so, where an ICGx2 put the
farthest pins 12 ps later at SS and cost the issue paths 21 ps. On the layout
of commit d940106 the data macro pins arrive within -9.8 to +37.7 ps of the
register mean at SS and the store-data pins within +4.7 to +28.6 ps, with at
most 19.6 and 26.6 ps of slew at TT (``make lp-report-macro-clock``), and the
insertion is 190.5 to 283.5 ps (``make views-clock REVISION=mou_lp``). The
worst gate enable keeps +119.1 ps of setup at SS and the worst macro input
+24.1 ps of hold at FF (``make lp-report-groups``, the router's parasitics).
The plan's reading found that the gates' clock pins load the tree's feed nets
after the tree is built. On the revision's own tree of commit d940106 the port
registers lie within 27.5 ps of their mean at SS (the base's 24.8 ps), and the
layout has 1,455 hold buffers against the base's 1,683 (views clock reports,
and the hold repair's cells in the power split of the sign-off runs).

Spare cells. The base's plan, kinds and limits. Placed after global
placement, as in the base, the bank arbitration's islands missed their 30 um
limit by up to 5.0 um for 13 rare kinds on the revision's placement, and the
alias file's by up to 1.4 um for 6. The islands are placed after the routed
repair instead, as the speed grade's are. On the layout of commit d940106 the
bank arbitration's cells still lie up to 33.9 um from an island of every
kind, over the 30 um limit (``make lp-report-spares``); that miss is open.

The revision reports the macro clock arrival against the register mean, the
clock-pin slew at SS, TT and FF and the insertion delay, and judges each gate
kind at the tree with the workload's activity and the router's power report
before routing. A measure stays only if that run shows its gain. The figure
at the tree scales each gated branch by its enable's duty, so it is an
estimate that cannot miss a wrong or stuck gate. The sign-off's power step,
run on copies of the final layout with each kind of gate held open, gives the
measured gain, and the own checks compare each gated pin's simulated toggle
rate with its enable's duty.

=========================================== ===========================
Target                                      Low-power revision
=========================================== ===========================
power on the workload at TT                 at most 88.0 mW
everything else                             the base's, with its die,
                                            ports, pins and pin order
=========================================== ===========================
