64 KB derivative: closure under the locked outline
==================================================

The 64 KB derivative ``mou_64k`` (specification, 64 KB derivative) passed
sign-off on its first pass (``runs/64k-first-pass.rst``) on a core of 358.56 x
179.28 um. Its limits now also cap the outline: a core area between 63,668
and 64,375 um2, a core width within 0.6 um of twice its height, and a die of
at most 361.0 x 181.7 um and 65,600 um2. The same outline lies within them.
This record closes the derivative under those caps and fixes at their cause
the four things that the first pass left open. The netlist is the frozen one
of commit 99a237f, unchanged.

The released levels
-------------------

The first pass changed scripts that the released levels share (the macro
list and the macro clock buffering), and rebuilt only the base and the
compact derivative. Before any other change, a fresh clone of e83d575 with an
empty build folder ran ``make layouts`` (the base, revisions A, B and A on
metal, the grade and the compact derivative). Its final DEFs and GDS equal
release 1.3's record (``runs/release-1.3.rst``). The run was stopped once by a
restart of the shell and resumed from its stamps.

This job changed three shared scripts again: the routing stage (two settings,
both off in the base), the view scripts (which now read a level's own
settings) and the floorplan check. A second fresh clone, of 2c797c2, ran
``make layouts`` once more, in 30 minutes at 8 threads, and all six layouts
came out the same:

====================== ============ ============ ============
Layout (SHA-256)       release 1.3  e83d575      2c797c2
====================== ============ ============ ============
mou DEF                4158bec20716 4158bec20716 4158bec20716
mou_eco_a DEF          b1d869abf668 b1d869abf668 b1d869abf668
mou_eco_b DEF          818655138d2b 818655138d2b 818655138d2b
mou_eco_a_metal DEF    984314e98538 984314e98538 984314e98538
mou_950 DEF            7b237a78597f 7b237a78597f 7b237a78597f
mou_compact DEF        83424c95a377 83424c95a377 83424c95a377
mou GDS                4dfabd207c6a 4dfabd207c6a 4dfabd207c6a
mou_eco_a_metal GDS    2bdbf9591c03 2bdbf9591c03 2bdbf9591c03
mou_950 GDS            019139655984 019139655984 019139655984
mou_compact GDS        f57206bce253 f57206bce253 f57206bce253
====================== ============ ============ ============

Hold
----

The first pass's final layout had 2,680 hold buffers against the base's
1,509. Its routed repair padded every path to 12 ps, because on an earlier
netlist the full route after that repair had moved one fill data register's
scan input from +5.9 to -1.6 ps.

To see what moves, a trial of the frozen netlist with the base's routed
margin of 4 ps wrote, for every endpoint within 25 ps of a hold miss, the
worst path's slack, its launch clock arrival, its data arrival, the capture
clock delay and the pessimism removal, once right after the routed repair and
once on the final extracted wires. 2,894 endpoints had the same start point
in both:

=================================== =========== ======== ============ ============
Change from the repair to the final Mean        Sd       Least        Most
=================================== =========== ======== ============ ============
hold slack                          -0.02 ps    0.70 ps  -3.77 ps     +3.63 ps
launch clock arrival                +2.63 ps    0.75 ps  -0.27 ps     +5.26 ps
capture clock arrival               +2.96 ps    0.78 ps  -0.05 ps     +5.37 ps
data path (arrival less launch)     +0.00 ps    0.14 ps  -1.50 ps     +5.99 ps
skew, launch less capture                       0.63 ps  -3.73 ps     +2.73 ps
=================================== =========== ======== ============ ============

The data paths hardly move; the clock does. The full route destroys and
routes again every net, the clock nets too, and the new clock wires move the
registers' arrivals by about 3 ps and the skew of a launch and capture pair
by up to 3.7 ps. The endpoints that moved most are scan inputs of store
buffer and alias entries fed straight from a neighbour's output, whose hold
rests mostly on that skew. On this netlist no endpoint moved by more than 3.8
ps, and none ended under +11.7 ps. The first pass's 7.5 ps move was seen on
the netlist before the fill beat's wait and was not measured again.

Two changes follow, both settings of the routing stage, off in the base and
on in the derivative:

* The clock nets whose pins did not move or change keep their routes through
  the full route after the repair (977 nets). The arrivals then move by +0.5
  and +0.6 ps on average (sd 0.5 and 0.4), the skew by sd 0.41 ps, and the
  worst endpoint by -3.12 ps, against -3.77. What is left comes from the
  signal wires routed again beside the clock wires.
* The final wires get their own hold check. Every endpoint under the base's
  routed margin of 4 ps gets one buffer ahead of it, if its setup slack is 40
  ps or more, and only the nets touched are routed again, up to three rounds.
  The repair's own hold step is not used there: on the extracted wires it
  inserted 1,905 buffers for 5 endpoints under 13 ps. With the check set to
  13 ps as a trial, it buffered those 5 endpoints, routed 10 nets again with
  no router violation, and took the worst hold from +11.7 to +13.3 ps at an
  unchanged setup slack. On the derivative at 4 ps it finds no endpoint.

The blanket margin of 12 ps is gone. ``make k64-report-hold`` on the final
layouts, functional mode:

============================== ================ ================
Figure                         First pass       This record
============================== ================ ================
hold buffers                   2,680            1,072
their area                     204.4 um2        83.6 um2
their leakage, SS              2.748 uW, 0.42%  1.173 uW, 0.18%
their leakage, FF              0.138 uW         0.058 uW
worst hold, FF, router         +9.9 ps          +11.7 ps
worst hold, FF, sign-off       +9.4 ps          +11.3 ps
worst hold, SS, sign-off       +35.8 ps         +28.1 ps
worst setup, SS, sign-off      +48.6 ps         +46.1 ps
============================== ================ ================

The leakage shares are of the standard cells' leakage at that corner, from
the router's power report (``make k64-report-hold``). The base has 1,509 hold
buffers. With the routed margin at 4 ps, the router's worst hold on the final
wires was +11.9 ps with every net routed again and +11.7 ps with the clock
routes kept, on 1,072 hold buffers in both.

North-edge congestion
---------------------

The gcell edges over the router's adjusted capacity (1,012 after the tree)
run down the pin edges of bank 1 way 1 to bank 2 way 2, under the 286 fill and
eviction pins at x 210 to 270 um. The data flow, read from the tree's
placement and its global routes:

* Eviction read data. Each macro's 128 read bits fan out to select cells in
  the band whose median x is 204 to 217 um for all sixteen macros, under
  pairs 3 to 5. These wires run along the row on M6 and come down over pairs
  3 to 5 and through channel 4. The eviction data registers stand at x 188 to
  253 um.
* Fill write data. Each ``fl_data`` bit feeds two fill registers at x 158 to
  255 um, which drive every macro's write data down that macro's own channel.
* Pin wires. 270 of the 286 pin nets start at a port buffer at the top of
  channel 4 (50) or 5 (220). The pins stand over the macros, so most pin wires
  cross a macro's pin edge on M6 to reach their buffer. At bank 2 way 2's pin
  edge, 627 nets cross on M6: 317 read data, 102 write data, 96 port nets and
  109 port buffer and repair nets.

The plan keeps the order of the pins and spreads them, in four runs of 71 or
72, over pin channels 2 to 5, one run across each channel's 11.34 um, so
that every pin stands over the channel that holds its buffer. The span grows
from 60.0 um to 145.5 um (x 107.6 to 253.1 um), centred on the row. It is the
setting ``north_pin_channels {2 3 4 5}`` of ``flow/floorplan_64k.tcl``, off
by default. One trial of each, after the tree (``make k64-route-trial
TRIAL_STAGE=cts``, 8 threads), with slack from ``flow/report_groups.tcl`` on the
tree with the trial's global-route parasitics:

=============================================== ================ ================
Figure after the tree                           Present pins     Plan
=============================================== ================ ================
gcell edges over the adjusted capacity          1,012            484
gcell edges over the real capacity              0                0
tracks over on M6                               708              310
hold buffers                                    316              336
worst setup / hold, all groups                  -23.9 / +4.0 ps  -1.9 / +5.6 ps
into-macros setup                               +40.8 ps         +18.3 ps
hit-to-trap setup                               +6.3 ps          -1.9 ps
issue-to-buffer setup / hold                    +4.1 / +13.7 ps  +1.8 / +7.6 ps
hit-to-gates setup                              +21.6 ps         +17.9 ps
hit-to-flags hold                               +29.6 ps         +19.1 ps
=============================================== ================ ================

The plan halves the edges over the adjusted capacity, but it loses setup in
into-macros, hit-to-trap, issue-to-buffer and hit-to-gates and hold in seven
groups, so under the rule it is not kept and the derivative keeps its present
pins. Note that hit-to-trap is an east-edge path that the north pins don't
touch: some of the losses may be the noise of a new placement, which one trial
can't separate from the plan's effect. The edges over the adjusted capacity
all have free tracks in both, and the final route has no violation.

The map of the present pins is ``doc/images/mou_64k_congestion.png`` and the
plan's is ``doc/images/mou_64k_congestion_north_plan.png``: macros in grey,
cell density in blue, and in orange the gcell edges over the adjusted
capacity.

The floorplan check now compares the pin order along every edge with the
base's final DEF, for every level that takes the base's pins, and requires a
port that the base lacks to be a new top bit beside the bit below it
(``fl_index[7]`` and ``ev_req_index[7]``). It passes on the base, the grade,
the compact derivative and the derivative (713 pins and 2 new bits), and
``make k64-floorplan-broken-test`` sees it fail on a copy with ``fl_index[7]``
and ``ev_req_index[7]`` swapped and ``fl_data[49]`` and ``ev_data[8]``
swapped (three misses).

Drain and eviction waits
------------------------

The bench checked the fill's urgency bound but no bound on the drain or the
eviction (design review, 64 KB derivative's testbench reading, R3). The
specification now derives them from the arbitration rules (Data array and
bank arbitration, Wait bounds, and the 64 KB derivative's Arbitration). A
requester that asks from cycle r is granted by r+19 (drain write), r+20
(drain read), r+22 (fill) or r+23 (eviction), in every revision:

============================================= ===================== ===================== =======================
Wait                                          Base                  64 KB derivative      Seen at the ports
============================================= ===================== ===================== =======================
store committed in c, k undrained ahead,      c+43+21k, at most     c+43+42k, at most     through an eviction or
written by                                    c+694                 c+1345                fill of its line
eviction beat 0, request taken in a, s the    max(a, s)+27          same                  ``ev_valid``
last cycle a store to the line is buffered
each later eviction beat, after the transfer  26 cycles             same                  ``ev_valid``
of the one before
fill beat behind a store, written by          max(a, s)+24          max(a, s)+48          ``fl_ready`` with the
                                                                                          beat held
============================================= ===================== ===================== =======================

The bench now times every committed store, eviction beat and fill write
against these bounds on every run at both sizes, and prints a wait-bound line
for each run. Three cases at the end of the fill_evict run hold a store and an
eviction behind loads until only urgency gets them through, seen once through
an eviction and once through a clean refill. The frozen RTL meets every
bound, so there is no listed miss and no RTL change. A probe outside the
repository read the arbiter's requests and grants over the main runs: the
longest waits were 19 (drain write), 19 (drain read), 20 (fill) and 20
(eviction) cycles, and the drain write met its bound exactly.

======================================================= ============================== ==============================
Run                                                     Base                           64 KB derivative
======================================================= ============================== ==============================
testbench, both simulators                              11 of 11 pass                  12 of 12 pass
extra seeds 2 to 9, six runs and the rows run           pass (96 runs at both sizes)   least slack 3 cycles (beat),
                                                                                       2 (fill write)
mutant without the drain's urgency                      caught (``make base-mutants``) caught (``make k64-mutants``)
mutant without the drain read's urgency                 caught                         caught
mutant without the eviction's urgency                   caught                         caught
workload; store stream                                  1.9115; 1.295, 1,410           1.8905; 1.277, 1,446
coverage, lines and branches                            501 of 511, 205 of 210         568 of 578, 225 of 230
sign-off mutants, all and control                       30 of 30, 18 of 20             30 of 30, 18 of 20
targeted mutants                                        3 of 3                         23 of 23 (20 as before)
======================================================= ============================== ==============================

The drain mutant fails on "eviction beat 0 of line 3 way 0 not on ev_valid by
cycle 31775, 69 cycles after the request, a store to the line buffered until
cycle 31748 at the latest", and then on the fill behind its store. The
eviction mutant fails on "eviction beat 0 of line 96 way 0 not on ev_valid by
cycle 26574" in the random part of fill_evict. Before the three cases were
added, the drain mutant passed every run, even with the new checks in place.

The checks were then read against the specification by an engineer who
wrote neither them nor the RTL (design review, 64 KB derivative's wait-bound
checks reading, W1 to W6). Every bound holds in the RTL and none is too
tight, but the case meant to hold the drain read started its loads after the
commit, so only the drain write waited for urgency, and a drain read that is
never urgent passed every run (W1). A beat or fill write one cycle late
passed (W2), and so did one still awaited at the end of a run (W4). The fill
case now keeps loads on banks 2 and 3 through the commit, a third mutant
removes the drain read's urgency alone, the due is tested where the beat or
write is taken, and an open wait fails the run. Each of these was seen to
fail on a bad input: the new mutant at both sizes, a copy of the bench with
its dues lowered to a slack of -1, and runs cut off while a wait was open.

A further reading of the fixes found nothing to change before the release.
It notes that the W1 fix changed an existing case's stimulus rather than
adding a case (X2), and that only the new mutant guards the drain read's
wait, since the fill case looks the same at the ports either way (X1, open).

The released figures come out as recorded (the base's sign-off bench,
coverage and mutants, the derivative's, and the revisions' runs on their
patched copies; verdicts compared, not the run that catches each mutant,
which differs from one sign-off run to the next, W6). Only the fill_evict
run's length moved, by the added cases: base 31,710 to 32,110 cycles,
derivative 32,389 to 32,873, revision A 31,642 to 32,063 and revision B
31,823 to 32,223. Every other run log is the same but for the new summary
lines.

What the checks can't see: no port shows the drain write, so a slow drain that
no fill or eviction of its line waits on passes, and the drain bound with many
stores ahead is loose. A fill beat's read is not visible at the ports, since
``fl_ready`` stays low from the transfer to the write and loads see the row
the same on either side of the read, so R9 stays open. The derivative's older
fill timer (44 cycles, 40 under load) assumed 18 cycles a request, where the
derivation gives up to 22; it is tighter than the written bound of 48 and
could fail on a correct design, although it passes on every run and seed. It
is left as it was, since the bench takes additions only in this job.

Row model with four entries
---------------------------

The row model's run quoted at 726 s was made by hand, and it had four buffer
entries with two of them in flight, not four. The model now has a target of
its own, ``make model-deep``: the row model with four entries, all four in
flight (the drain's real depth), and without the tag block's clean-victim
miss rule, under a limit of 1,500 s. It runs in ``make signoff``, not in CI
or ``make model``. A cut that fits ``make model``'s five minutes was not
taken: ``make model`` already takes 232 s, and the cheapest copy with four in
flight (the miss rule on) takes 122 s alone and drops the clean-hit case, the
only one in which the fill's re-read acts.

==================================================== ======= ============ ==========
Run (4 threads, beside place-and-route runs)         Result  States       Time
==================================================== ======= ============ ==========
``make model-deep``: 4 entries, 4 in flight          pass    5,793,748    767 s
4 entries, 4 in flight, miss rule on (by hand)       pass    1,074,386    122 s
4 entries, 2 in flight (the run quoted at 726 s)     pass    3,805,396    484 s
``make model``, four models                          pass                 232 s
``make model-faults``, six variants                  fail    each with    58 s
                                                             its check
==================================================== ======= ============ ==========

The limit is about twice the time measured at a load average of 13. The
target was seen to fail on a limit of 20 s, with the re-read switched off
(the row check fails after 64 s with a 7-cycle trace), with the checker off
the path and with a constant that the model lacks. That the copy without the
miss rule covers the copy with it rests on reading the model, not on a
proof; both pass. No run has more than four entries, so an entry never waits
because four are already in flight (models document, row model).

The final layout
----------------

``make k64-final`` at commit f7b405d, 8 threads: final DEF SHA-256
a142392a9e19, GDS 7ce26a71f000, from the synthesized netlist of the freeze
(SHA-1 8e49211e0767; no commit since 99a237f touches the RTL, the synthesis
script or the derivative's constraints). The layout picture is
``doc/images/mou_64k_layout.png``.

===================================== ==================== ====================
Figure                                First pass           This record
===================================== ==================== ====================
core, die                             358.56 x 179.28 um,  same
                                      360.72 x 181.44 um
cells (final netlist, no fill, taps)  55,804               54,196
cell area (sign-off)                  7,624 um2            7,503.6 um2
SLVT, final netlist                   10.7%                11.0%
router, worst setup / hold            +44.5 / +9.9 ps      +47.9 / +11.7 ps
router violations                     0                    0
===================================== ==================== ====================

Worst path of every group (``make k64-report-groups``, router's timing on the
final parasitics, functional mode):

================ ========== ========== ==============================================================
Group            Setup, SS  Hold, FF   Worst setup path
================ ========== ========== ==============================================================
issue-to-hit     +49.5 ps   +28.8 ps   ``is0_addr[29]`` to ``u_alias.group_load_load_q[0][0]``
issue-to-buffer  +49.5 ps   +21.3 ps   ``is1_addr[10]`` to ``u_store_buffer.hit_q[1][6]``
hit-to-trap      +97.2 ps   +124.8 ps  ``u_alias.group_store_q[1][6]`` to ``tr_trap[1]``
commit-to-flags  +71.1 ps   +60.0 ps   ``cm_rollback`` to ``u_store_buffer.occupancy[4]``
hit-to-flags     +54.8 ps   +31.1 ps   ``hw0_hit`` to ``u_store_buffer.occupancy[4]``
hit-to-gates     +48.6 ps   +130.0 ps  ``cm_rollback`` to ``u_store_buffer.g_entry[16]`` clock gate
into-macros      +126.7 ps  +22.9 ps   ``u_control.stage_delayed`` to bank 0 way 1 ``wd_in[39]``
out-of-macros    +185.4 ps  +190.7 ps  bank 0 way 1 ``rd_out[31]`` to ``u_drain.slot_data_q[0][31]``
fill-and-evict   +101.5 ps  +26.2 ps   ``u_control.stage_delayed`` to ``fl_ready``
load-data-out    +235.0 ps  +42.4 ps   ``u_load_pipe.g_slot[0].out_data_q[3]`` to ``ld0_data[3]``
apb              +5297.6 ps +15.7 ps   ``paddr[11]`` to ``u_apb.prdata[27]``
crossings        +846.2 ps  untimed    snapshot to ``u_apb.prdata[1]``
================ ========== ========== ==============================================================

The worst hold paths are ``is1_alias_check`` to ``u_alias.group_load_load_q``
(issue-to-hit), ``is1_addr[5]`` to an alias entry (issue-to-buffer), fill data
register 67 to bank 2 way 2 ``wd_in[67]`` (into-macros) and ``fl_index[6]``
to the fill index (fill-and-evict). The worst hold of all, +11.7 ps, is a scan
input in the alias file. The shift mode's worst setup is +846.2 ps (a
crossing), and its holds are the functional mode's.

Macro clocks (``make k64-report-macro-clock``), against the mean arrival of
the 7,107 registers:

=========================== ====================== ====================== ======================
Clock pins                  SS                     TT                     FF
=========================== ====================== ====================== ======================
registers, arrival          200.2 to 248.0 ps,     151.6 to 193.3 ps,     126.9 to 166.0 ps,
                            mean 226.3 ps          mean 171.6 ps          mean 143.4 ps
data macros, from the mean  +6.6 to +38.4 ps       +5.6 to +34.8 ps       +5.4 to +34.3 ps
data macros, slew           28.2 ps                21.0 ps                17.8 ps
store data, from the mean   +6.0 to +10.0 ps       +5.7 to +10.8 ps       +6.4 to +11.9 ps
store data, slew            46.6 ps                35.6 ps                30.1 ps
=========================== ====================== ====================== ======================

Static drop (sign-off's analysis, 5.0 mW for each 256x128 macro and 0.4 mW
for each 32x46, fed every 43.2 um along the M8 pins; ``make k64-report-ir
IR_DIR=build/signoff/mou_64k/ir``):

==== ======== ======================================================= ===================================
Rail Worst    At                                                      Next worst
==== ======== ======================================================= ===================================
VDD  1.788%   store data copy 1 low (173.61, 9.65), 12.5 mV           band edge beside the stacks, 1.670%
                                                                      at (166.21, 1.35)
VSS  1.316%   store data copy 2 low (189.69, 8.88), 9.21 mV           copy 2 high 1.268%, copy 0 low
                                                                      1.257%
==== ======== ======================================================= ===================================

Sign-off
--------

``signoff run signoff/mou_64k.toml -j 8 --out build/signoff/mou_64k`` on the
final layout, both modes, 23 minutes at 8 threads::

    PASS  slack        36 of 36 items passed, 697 s
    PASS  ir           2 of 2 items passed, 1000 s
    PASS  drc          3 of 3 items passed, 1077 s
    PASS  routing      5 of 5 items passed, 1372 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mou_64k: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The same run with ``--record`` (``--out build/signoff/mou_64k_record``, at
commit 63c4bb7 with the testbench's wait-bound checks) renewed the level's 20
figures in ``runs/signoff.csv`` and passed::

    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed, 611 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mou_64k: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release bars (``signoff run signoff/mou_64k.toml -j 8 --release --out
build/signoff/mou_64k_release``, same layout) pass as well, with the same
figures::

    SIGNOFF PASS mou_64k: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals are now eight, with the caps on the core and the die::

    goals | core_area_um2/min | pass | 64283 (at least 63668)
    goals | core_area_um2/max | pass | 64283 (at most 64375)
    goals | core_width_less_twice_height_um/max | pass | 0 (at most 0.6)
    goals | die_width_um | pass | 360.72 (at most 361)
    goals | die_height_um | pass | 181.44 (at most 181.7)
    goals | die_area_um2 | pass | 65449 (at most 65600)

======================================== ==================================================================
Item                                     Result
======================================== ==================================================================
setup, func, SS                          +46.1 ps, ``cm_rollback`` to a store-buffer clock gate's ``ENA``
output setup, func, SS                   +131.2 ps, ``u_control.stage_delayed`` to ``fl_ready``
hold, func, FF                           +11.3 ps, a scan input in the alias file
hold, func, SS                           +28.1 ps
setup, shift, SS                         +850.1 ps
clock slew, TT                           33.6 ps (at most 60 ps)
size                                     42,025 cells, buffers and ties aside (80,000 planned)
routing                                  0 of 55,711 nets open, 0 shorts, 0 violations, 0 nets above M7
static drop                              1.788% VDD, 1.316% VSS
power                                    170.2 mW at TT
DRC                                      0 violations of the 258 rules run
coverage, mutants                        98.27% of lines, 97.83% of branches; 30 of 30 and 18 of 20 mutants
workload                                 1.8905 accesses per cycle
======================================== ==================================================================

Own checks
----------

``make k64-checks`` on the final layout, each check run whatever the others
give:

=========================================== ================================================
Check                                       Result
=========================================== ================================================
starting utilization and ratio              45.06%, width less twice height 0.000 um
macro row, pins on their edges, pin order   as planned; 713 of the base's pins in its order,
                                            and 2 new bits beside their buses
floorplan, failing cases                    refused a core 10 um narrower, ``fl_valid`` on
                                            the south edge, and two swapped pin pairs
insertion delay, SS / FF                    183.8 to 264.7 ps / 117.6 to 177.7 ps (limit
                                            350 ps)
port registers from their mean, SS / FF     28.1 / 17.2 ps, 5,386 registers
SLVT, placed / final netlist                10.7% / 11.0% of cells (limit 28%)
spares                                      PASS: alias 28.7 um, arbitration 28.2 um (limit
                                            30), common kinds 29.4 um (35), rare 29.5 um (80)
scan shift                                  PASS: 1,012 flops on each ``clk`` chain, 53 on
                                            ``pclk``
reset-X                                     PASS: 800 cycles with no unknown control output
final netlist against the RTL               EQUIVALENT
=========================================== ================================================

Views
-----

``make k64-views k64-views-check REVISION=mou_64k
VIEWS_SDC_func=constraints/func_64k.sdc VIEWS_SDC_shift=constraints/shift_64k.sdc``
wrote the GDS, LEF, Liberty at SS, TT and FF (each corner in a session of
its own), netlist, SPEF and the hand-off constraints of both modes. The
hand-off constraints agree with the source constraints on all 715 ports in
both modes, and the models agree with flat timing of the routed block within
3.8 ps at SS, TT and FF at every port group, the reset ports included
(``views-check: PASS mou_64k``)::

    model check:   fill in            setup      440.7     436.8       -3.8  fl_data[1] / fl_data[14]
    model check:   fill in            hold        24.9      25.0       +0.1  fl_index[6] / fl_index[6]
    model check:   core reset in      setup     1093.0    1093.0       +0.0  rst_n / rst_n
    model check:   APB reset in       setup     9934.4    9934.4       +0.0  presetn / presetn
    model check: FF pass, every pair within 10.0 ps

The integration notes' section on the derivative gives its pins, feed points,
reference arrivals and port slack from these views.

CI
--

CI from a fresh clone of 07c0362 with ``HOME`` unset ran ``.ci/run`` in
1,115 s: ``28 passed, 0 failed``. That is the 27 steps of the first pass and
the wait-bound mutants at the base's size (``base-mutants``); no check moved
out of CI. The run overlapped the release run's layouts, so its time is an
upper figure (973 s at the first pass, on an idle machine).

Open
----

* About 1,000 gcell edges stay over the router's adjusted capacity under the
  north pins, all with free tracks; the plan that halved them lost slack.
* The macro power is an estimate (5.0 mW per 256x128 macro), and the
  store-data macros leave 0.21 points of drop on VDD.
* No port shows a drain write, so a slow drain that no fill or eviction
  waits on is not seen; a fill beat's read is not visible at the ports (R9);
  the older fill timer is tighter than the written bound (W3); only a mutant
  guards the fill case's drain-read wait (X1).
* The final hold check found no endpoint under its margin on this netlist,
  so on the derivative it has only been seen to act at a margin of 13 ps.
* The four-entry row model's cover of the copy with the miss rule rests on a
  reading of the model, and no run has more than four entries.
