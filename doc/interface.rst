Memory-ordering unit interface
==============================

The memory-ordering unit (``mou``) takes a bundle of up to two memory accesses
in every cycle, at most one of them a store. It checks both accesses against
the alias registers, holds stores in a gated store buffer until their region
commits, and returns load data exactly five cycles after the address. This
document gives what you see at the ports and registers, fully enough to verify
the block from. The internal design is in the specification.

Conventions
-----------

Cycle t is the cycle in which a bundle is at the issue ports. Every signal is
sampled at the rising edge of its clock (``clk`` for everything except the APB,
which uses ``pclk``). "Asserted" means high. ``N`` is the parameter
``ALIAS_ENTRIES`` (32 to 64, see the specification for the value in use).

An address is a 40-bit byte address. The doubleword of an address is
``addr[39:3]``, its bank ``addr[4:3]``, its line index ``addr[12:6]`` and its
macro row ``{addr[12:6], addr[5]}`` (the 64 KB derivative differs, see its
section). Lines are 64 bytes. Memory is little
endian.

Ports
-----

Issue, west edge
~~~~~~~~~~~~~~~~

Each slot s (0 and 1) has its own set, prefixed ``is0_`` and ``is1_``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - is<s>_valid
     - in
     - 1
     - the slot holds an access
   * - is<s>_store
     - in
     - 1
     - the access is a store (else a load)
   * - is<s>_size
     - in
     - 2
     - 0 byte, 1 halfword, 2 word, 3 doubleword
   * - is<s>_signed
     - in
     - 1
     - a load is sign extended (else zero extended)
   * - is<s>_addr
     - in
     - 40
     - byte address, aligned to the size
   * - is<s>_alias_set
     - in
     - 1
     - write alias entry ``alias_num`` with this access
   * - is<s>_alias_check
     - in
     - 1
     - check this access against the alias window
   * - is<s>_alias_num
     - in
     - 6
     - alias number of this access
   * - is<s>_alias_base
     - in
     - 6
     - oldest alias number still live
   * - is_stall
     - out
     - 1
     - the bundle offered in this cycle is not taken
   * - hw<s>_hit
     - in
     - 1
     - tag result of slot s of bundle t, in t+1
   * - hw<s>_way
     - in
     - 2
     - hit way of slot s of bundle t, in t+1

Load and store data, south edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ld<s>_valid
     - out
     - 1
     - response of the load of slot s of bundle t, in t+5
   * - ld<s>_miss
     - out
     - 1
     - the response carries no data (miss or cancelled)
   * - ld<s>_data
     - out
     - 64
     - loaded value, right aligned and extended
   * - sd_data
     - in
     - 64
     - data of the store of bundle t, right aligned, in t
   * - clk
     - in
     - 1
     - core clock, 850 MHz

Line fill and eviction, north edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - fl_valid
     - in
     - 1
     - a fill beat is offered
   * - fl_index
     - in
     - 7
     - line index of the beat
   * - fl_way
     - in
     - 2
     - way of the beat
   * - fl_beat
     - in
     - 2
     - beat number (bytes 16*beat to 16*beat+15 of the line)
   * - fl_data
     - in
     - 128
     - beat data, the lower doubleword in bits 63:0
   * - fl_ready
     - out
     - 1
     - the block takes a beat in this cycle
   * - ev_req_valid
     - in
     - 1
     - an eviction request is offered
   * - ev_req_index
     - in
     - 7
     - line index to evict
   * - ev_req_way
     - in
     - 2
     - way to evict
   * - ev_req_ready
     - out
     - 1
     - the block takes a request in this cycle
   * - ev_valid
     - out
     - 1
     - an eviction beat is offered
   * - ev_beat
     - out
     - 2
     - its beat number
   * - ev_data
     - out
     - 128
     - its data, the lower doubleword in bits 63:0
   * - ev_ready
     - in
     - 1
     - the L2 interface takes the beat in this cycle

Commit unit, APB, scan and reset, east edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - cm_commit
     - in
     - 1
     - commit every access taken before this cycle
   * - cm_rollback
     - in
     - 1
     - roll back every access taken before this cycle
   * - tr_trap
     - out
     - 2
     - bit s: slot s of bundle t overlaps an alias entry, in t+1
   * - tr_conflict
     - out
     - 1
     - request to roll the region back
   * - pclk
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to clk
   * - presetn
     - in
     - 1
     - APB reset, active low, asynchronous
   * - psel, penable, pwrite
     - in
     - 1
     - APB controls
   * - paddr
     - in
     - 12
     - byte address
   * - pwdata
     - in
     - 32
     - write data
   * - prdata
     - out
     - 32
     - read data
   * - pready
     - out
     - 1
     - transfer ends
   * - pslverr
     - out
     - 1
     - transfer failed
   * - scan_en
     - in
     - 1
     - shift enable (0 in functional operation)
   * - scan_mode
     - in
     - 1
     - test mode (0 in functional operation)
   * - scan_in
     - in
     - 8
     - chain inputs
   * - scan_out
     - out
     - 8
     - chain outputs
   * - rst_n
     - in
     - 1
     - core reset, active low, asynchronous

A transfer on a valid and ready pair takes place at a rising edge at which both
are high. ``fl_ready``, ``ev_req_ready`` and ``ev_valid`` never depend on the
valid or ready input of the same pair in the same cycle. Once ``ev_valid`` is
asserted, it and ``ev_beat`` and ``ev_data`` hold until the beat is taken.

Issue
-----

A bundle is offered in every cycle in which ``is0_valid`` or ``is1_valid`` is
high. It is taken when ``is_stall`` is low in that cycle. A bundle that is not
taken has no effect at all, and the core offers it again. ``is_stall`` depends
only on the block's own state, never on the issue inputs of the same cycle.
At most one slot holds a store, and ``sd_data`` belongs to that store. An access
lies in one doubleword: ``addr`` is a multiple of ``2**size``. Its byte mask has
bit i set for each byte ``addr[2:0] <= i < addr[2:0] + 2**size`` of the
doubleword. A store writes byte k of ``sd_data`` to byte ``addr[2:0] + k``.

``is_stall`` is asserted for these reasons, and may be asserted for no other:

* the core logic is in reset, or left it in one of the last two cycles
* both slots of the bundle taken in the previous cycle were loads of one bank
  (the second load reads one cycle late)
* the store buffer could not take another store
* in the previous cycle a drain, fill or eviction had waited too long for a
  bank
* in revision B only, in cycle c-1 a drain operation found its macro claimed by
  a load, and in cycle c-2 the buffer held more entries than the core's copy of
  ``DRAIN_THRESHOLD`` (24 after either reset until the APB side sends the
  register again)

A taken bundle is live unless the previous bundle missed (see Miss and replay).

Loads
-----

Every load of a taken bundle gives exactly one response, in cycle t+5, with
``ld<s>_valid`` asserted. No other cycle has ``ld<s>_valid`` asserted.
``ld<s>_miss`` is asserted when any valid access of bundle t had ``hw<s>_hit``
low in t+1, or bundle t was cancelled by a miss. With ``ld<s>_miss`` low the
response carries data: each byte of the access is taken from the youngest store
of an earlier bundle to that byte that is still buffered in t+1, else from the
data array at the line index of the address and the way ``hw<s>_way``. The
bytes are aligned to bit 0 and extended with zeros, or with the sign of the top
byte when ``is<s>_signed`` is set (a doubleword is not extended). With
``ld<s>_miss`` high, ``ld<s>_data`` is not specified.

A store of the same bundle is never forwarded to a load of that bundle: the
load sees memory as it was before its bundle.

A store is buffered from the cycle after it is taken until it has been written
into the data array. Stores that are dropped (rollback, miss) are no longer
buffered from the cycle after the drop. A store's bytes are in the data array,
at its line index and the way ``hw<s>_way`` reported for it, once it has
drained. Each load therefore returns the bytes that the program order of the
live, not dropped stores gives over the array's line contents.

Alias registers
---------------

The alias file has ``N`` entries, each holding a doubleword, a byte mask, a
set-by-store bit and a valid bit. After reset every entry is invalid.

Set. A taken slot with ``alias_set`` (and ``valid``) writes entry
``alias_num`` with its doubleword, byte mask and set-by-store = ``store``, and
makes it valid, at the end of cycle t. When both slots set the same number,
slot 1's values are written.

Check. A taken slot s with ``alias_check`` (and ``valid``) is compared with the
entries whose numbers lie in its window, from ``alias_base`` up to, but not
including, ``alias_num``, counting modulo ``N``: entry k is in the window when
``(k - alias_base) mod N < (alias_num - alias_base) mod N``. A window with
``alias_base`` equal to ``alias_num`` is empty. Numbers at or above ``N`` are
never presented. An entry overlaps the access when it is valid, holds the same
doubleword, and the byte masks intersect. An entry that the other slot of the
same bundle sets counts, with the values that slot writes, when its number is
in the window. The values that an entry held before that write do not count.

Classes. Every overlap falls into one class:

.. list-table::
   :header-rows: 1

   * - Class
     - Access and entry
   * - store
     - a store over any entry
   * - load-store
     - a load over an entry set by a store
   * - load-load
     - a load over an entry set by a load

Trap. ``tr_trap[s]`` is asserted in t+1 when slot s of bundle t overlaps at
least one entry of its window, bundle t is live and the mode bit
``TRAP_ENABLE`` is set, and the overlap is of a class that traps in the
revision:

.. list-table::
   :header-rows: 1

   * - Class
     - Base
     - Revisions A and B
   * - store
     - traps
     - traps
   * - load-store
     - traps
     - traps
   * - load-load
     - traps
     - counted only

A slot that overlaps entries of several classes counts once in each of them,
in the counters below, whether or not ``TRAP_ENABLE`` is set and whether or not
the class traps, provided its bundle is live. In revisions A and B a load whose
only overlaps are of class load-load does not trap, and ``TRAP_LOAD_LOAD``
still counts it.

Commit and rollback
-------------------

``cm_commit`` or ``cm_rollback`` asserted in cycle c acts on every bundle taken
before c. Both at once act as a rollback.

* Rollback drops every store that is still gated, and clears every alias entry
  that the bundle taken in c does not set.
* Commit opens the gate of every buffered store, so that it drains, and clears
  every alias entry that the bundle taken in c does not set.
* A commit is cancelled, alias clear included, when ``tr_trap`` is non-zero in
  c or a miss takes effect in c. The core then rolls back after a trap, or
  presents the commit again after the replay.
* The bundle taken in c sees neither the cleared alias entries nor the dropped
  stores: it does not overlap them, and its loads do not forward from them. Its
  own store is buffered after the stores that survive.

A region holds at most 32 stores, the size of the buffer.

Miss and replay
---------------

The tag block reports ``hw<s>_hit`` and ``hw<s>_way`` for every valid access of
bundle t in t+1 (ignored for invalid slots and for bundles not taken). Bundle t
misses when any of its valid accesses has ``hw<s>_hit`` low. The miss takes
effect in t+1 when bundle t is live and ``cm_rollback`` is low in t+1. Then:

* every store of bundles t and t+1 is dropped
* bundle t+1 is cancelled: its loads respond with ``ld<s>_miss`` high, its
  ``tr_trap`` bits stay low, its hit results are ignored, and it writes no
  alias entry (an entry that an older bundle set under the same number keeps
  its values)
* loads of bundle t respond with ``ld<s>_miss`` high
* the core offers bundle t again next; the alias entries that bundle t set stay

A miss that does not take effect (its bundle was cancelled, or a rollback came
in t+1) changes nothing but ``ld<s>_miss`` of its own loads. So a store taken
in the rollback cycle survives, and a re-issued bundle is not cancelled by the
late miss of a cancelled one.

Fill and eviction
-----------------

A fill beat writes doublewords ``2*beat`` and ``2*beat+1`` of line
``(fl_index, fl_way)``. An accepted beat is written once no buffered store
targets its line, and no sooner than the cycle after it is taken; a store taken
in the cycle before the write does not hold it. A store targets the line of its
index and of the way ``hw<s>_way`` reported for it; a store dropped in the cycle
in which that way arrives targets no line.
``fl_ready`` is asserted while the block holds no unwritten beat, or writes the
one it holds in that cycle. So the beat taken last is in the array, and loads
taken from then on read it, by the first cycle after its transfer in which
``fl_ready`` is high.

An eviction request for line ``(ev_req_index, ev_req_way)`` is taken when
``ev_req_ready`` is high, and only one is open at a time. It waits while a
buffered store targets its line, then reads the line and offers its beats in
order 0 to 3 on ``ev_valid``. A store taken in the cycle before its first read
does not hold it. ``ev_req_ready`` is high again once beat 3 is taken. Each
beat carries the array's contents with every store that was buffered to the
line when the request was taken and has not been dropped since.

The tag block and the L2 interface must keep these rules, which the testbench
holds them to:

* from the cycle in which ``ev_req_valid`` rises for a line until the fill of
  that line's way has ended, every access to the victim line misses
* from the cycle in which a clean victim is chosen until the fill of its way
  has ended, every access to the victim line misses
* the fill of a way starts only after the eviction of that way has ended
* a fill has ended in the first cycle after the transfer of its last beat in
  which ``fl_ready`` is high; accesses to the new line may hit from then on

Conflict
--------

``tr_conflict`` asks the commit unit to roll back. It is asserted in cycle x+1
when, in x, a fill beat or eviction request taken before x waits on a gated
store, or all 32 buffer entries hold gated stores, and the mode bit
``CONFLICT_ENABLE`` is set. It stays asserted while the cause lasts. A commit
resolves it too.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - both slots set the same alias number
     - slot 1's values are written
   * - one slot sets an entry in the other's window
     - the other slot sees the new values
   * - a load and a store of one bundle on one doubleword
     - the load does not see the store
   * - a load and a store of one bundle on one bank
     - no stall: the store takes no bank at issue
   * - two loads of one bundle on one bank
     - slot 1 reads a cycle late, ``is_stall`` in t+1, both respond in t+5
   * - a load after stores of several sizes to its doubleword
     - each byte from the youngest store of that byte
   * - drain write and a load of the same row
     - the load sees the store either way
   * - drain, fill or eviction against loads for a bank
     - the load is served first; order among the others is free
   * - commit or rollback in the issue cycle of a bundle
     - the bundle is not covered, and sees the result
   * - commit with a trap or a miss in the same cycle
     - the commit is cancelled
   * - miss and rollback in the same cycle
     - the rollback stands, the miss is ignored
   * - fill beat or eviction on a line with a buffered store
     - it waits until the store has drained or is dropped
   * - fill beat and eviction request in one cycle
     - both are taken; order between them is free
   * - APB access and core reset
     - see the register section

Registers
---------

The registers are reached over APB in the ``pclk`` domain. Every transfer has
a setup phase and at least one access phase. Addresses are byte addresses of
32-bit words.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Kind
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x4D4F5501
     - block identifier
   * - 0x004
     - MODE
     - RW
     - 0x00000003
     - bit 0 TRAP_ENABLE, bit 1 CONFLICT_ENABLE
   * - 0x008
     - DRAIN_THRESHOLD
     - RW
     - 0x00000018
     - revision B only: bits 4:0, the occupancy above which the drain goes first
   * - 0x010
     - TRAP_STORE
     - RO
     - 0
     - overlaps of class store
   * - 0x014
     - TRAP_LOAD_STORE
     - RO
     - 0
     - overlaps of class load-store
   * - 0x018
     - TRAP_LOAD_LOAD
     - RO
     - 0
     - overlaps of class load-load
   * - 0x01C
     - STATUS
     - RO
     - 0
     - bit 0: core out of reset

Bits of MODE above bit 1, and of DRAIN_THRESHOLD above bit 4, read as zero and
are not written. In the base and revision A, 0x008 is an unmapped address. A write to a
read-only register, or any access to another address, ends at once with
``pslverr`` and changes nothing; such a read returns zero.

The counters live in the core domain, count modulo 2**32 and are cleared by the
core reset alone. A counter read asks the core side for a snapshot of all three
counters and ends when it arrives, a few cycles of each clock later. The value
read includes every overlap whose bundle was taken at least three ``clk``
cycles before the read's access phase began, and none whose bundle was taken
more than eight ``clk`` cycles after it began.

MODE is held in the APB domain and copied to the core. A write ends once the
core holds the new value, so the next bundle taken after the transfer ends uses
it. While the core is in reset, as STATUS shows, a MODE write ends at once,
without error, and the core takes the value within 10 ``pclk`` cycles after its
reset ends. In revision B, DRAIN_THRESHOLD is
copied to the core in the same way and with the same timing, and a write to
either register sends both. A write that meets a transfer to the core already
under way, such as the one that follows the end of a reset, ends only after a
second transfer that carries its value.

While the core is in reset, as STATUS shows, a counter read ends at once with
``pslverr``. A counter read that is waiting when the core reset begins ends
with ``pslverr``. STATUS, and the ending of counter reads with ``pslverr``,
follow a change of ``rst_n`` within three ``clk`` and three ``pclk`` cycles.

Resets
------

``rst_n`` resets the core domain, ``presetn`` the APB domain. Both are asserted
and released asynchronously, and each reset acts only on its own domain. Each is
taken through a two-stage synchronizer, so it takes effect at the second rising
edge of its clock after the change.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Cleared
   * - rst_n
     - 48 ``clk`` cycles and 4 ``pclk`` cycles
     - alias file, store buffer, pipeline, fill and eviction state, counters, the core copies of MODE and DRAIN_THRESHOLD
   * - presetn
     - 4 ``pclk`` cycles
     - MODE, DRAIN_THRESHOLD, the APB transfer in progress

The clocks run during reset. While the core is in reset, ``is_stall`` is high,
``ld<s>_valid``, ``tr_trap``, ``tr_conflict``, ``fl_ready``, ``ev_req_ready``
and ``ev_valid`` are low, and no transfer is accepted. ``is_stall`` stays high
for two more cycles after the core reset ends, and ``fl_ready`` and
``ev_req_ready`` stay low for one more cycle, so they can be high from the
second cycle after it. The data array and the store-data memories are not
cleared: a load after reset returns what the array holds at its line. While the
APB side is in reset, ``pready`` and ``pslverr`` are low.

A core reset alone loses every buffered store and all alias state; the core
must reset with it. After either reset ends, the core copy of MODE (and in
revision B of DRAIN_THRESHOLD) is loaded again from the APB copy, so the two
agree within 10 ``pclk`` cycles (100 ns) after the reset ends. Until then the
core uses the reset values. An APB reset alone returns MODE (and
DRAIN_THRESHOLD) to its reset value in both copies and ends any transfer in
progress without a response.

Test
----

``scan_mode`` and ``scan_en`` must be low in functional operation. With
``scan_mode`` high the reset synchronizers are bypassed and both resets act
directly. With ``scan_en`` high every flip-flop shifts. Chains 0 to 6 are
clocked by ``clk`` and chain 7 by ``pclk``; each chain enters at ``scan_in[i]``
and leaves at ``scan_out[i]``, and inverts an odd or even number of times as the
scan description lists.

64 KB derivative
----------------

The derivative (level ``mou_64k``) has the ports, widths, edges, registers
and rules above, with these differences. Its line index is ``addr[13:6]``
(256 sets of 64-byte lines per way), and ``fl_index`` and ``ev_req_index``
have 8 bits. A doubleword's bank is still ``addr[4:3]``. The address bits that
the alias registers and store buffer compare are unchanged. A macro row holds
the two doublewords of one bank in one line: row ``addr[13:6]``, with
``addr[5]`` choosing the doubleword.

Each fill beat reads the rows that it changes before it writes them. Its read
comes once no buffered store targets its line, and no sooner than the second
cycle after the beat is taken; a store taken in the cycle before the read does
not hold it. Its write comes once no buffered store targets its line, and no
sooner than two cycles after the read; a store taken in the cycle before the
write does not hold it. ``fl_ready`` keeps its definition, so a line takes at
least four cycles a beat, 16 a line, against two and 8 in the base. Eviction
beats keep their order and their best rate of one every three cycles.

Accesses that share a macro row but not a doubleword never change each
other's data. Their order at the ports:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two stores on the two doublewords of one row, committed together
     - once both have drained, a load of either doubleword returns its own
       store's bytes, and neither store changes the other doubleword
   * - a buffered store and a fill beat of the same line
     - the beat waits until the store has drained or is dropped
   * - a buffered store and an eviction request of its line
     - the eviction waits until the store has drained or is dropped, and its
       beats carry the store
   * - a load of one doubleword while a store of the other drains
     - the load sees its own doubleword's youngest data; the other store does
       not change it
   * - two beats of one line on the same banks (0 and 2, or 1 and 3)
     - each beat's data reaches the array whatever their order
