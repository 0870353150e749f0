64 KB derivative (level mou_64k): first full pass
=================================================

The derivative lays out its sixteen ``fakeram_256x128`` data macros in one
row against the north core edge, in eight facing pairs, and every standard
cell in the band south of the row (specification, Floorplan of the 64 KB
derivative). It is built by ``make k64-final`` into ``build/mou_64k`` with its
own floorplan script (``flow/floorplan_64k.tcl``) and settings
(``flow/settings_64k.tcl``), which the other stage scripts read after the
base's. The base's final DEF, whose pin order the floorplan takes, is an
order-only input of every ``k64-`` target. A floorplan trial runs in a folder
and with settings of its own (``make k64-place K64_BUILD=build/mou_64k_fp3
K64_SETTINGS=...``). Every run below used 8 threads.

The pass was made with the stage scripts and settings of commit 45c31c2 on
the RTL of commit 99a237f, with the derivative's
shortened paths and the fill beat that waits on stores before its write.
Synthesis gives 42,132 cells (42,025 without buffers and ties), 7,139 of them
registers, with 5,884.2 um2 of cells and 23,084.5 um2 of macros.

Function and the released levels
--------------------------------

The derivative is configuration ``ARRAY_KB = 64`` of the frozen RTL. Every
released level's synthesized netlist was rebuilt from the derivative's sources
after each RTL change, in a fresh clone, and compared with release 1.3's (the
last comparison at commit 99a237f, every change-order patch applied with no
fuzz):

=========================== ============================================ =========
Level                       sha1 of the synthesized netlist              Equal
=========================== ============================================ =========
mou, mou_compact            728c2ddd4290bb54c7fdba9b451ca3d3967d6627     yes
mou_950                     13bce2e277b22704e754d48212f7a259fbe75bc6     yes
mou_eco_a, mou_eco_a_metal  380a531538cc0bd14be08537c4ee8970da6a0f1b     yes
mou_eco_b                   927cfa8bd464cebfcb59700c7193f4b9698a9a95     yes
=========================== ============================================ =========

The stage scripts that the derivative shares with the released levels read
their macro list from a setting whose default is the base's. After the last
change to them the base's final DEF rebuilt to sha256 4158bec207169e84 and the
compact derivative's to 83424c95, as released. The grade and the revisions
were not rebuilt to GDS here.

Testbench and models, on the RTL of the freeze (``signoff run
signoff/mou_64k.toml --only lock,design,bench,coverage,mutants`` and the same
for ``signoff/mou.toml``; ``make k64-mutants``; ``make model``):

================================== ====================== ======================
Figure                             Base (mou)             Derivative
================================== ====================== ======================
runs                               11 pass                12 pass (``rows`` added)
workload, accesses per cycle       1.9115                 1.8905
store stream, accesses per cycle,  1.295, 1,410           1.277, 1,446
buffer-full stall cycles
coverage, lines                    501 of 511             568 of 578 (98.3%)
coverage, branches                 205 of 210             225 of 230 (97.8%)
mutants, all and control           30 of 30, 18 of 20     30 of 30, 18 of 20
targeted mutants (own)             --                     20 of 20 caught
row model                          --                     pass, with and without
                                                          the clean-victim miss
================================== ====================== ======================

The base's coverage moved from 498 of 508 lines and 203 of 208 branches to
501 of 511 and 205 of 210 with the parameterized RTL; with the RTL held, the
bench change leaves every base run log, figure, uncovered point and mutant
verdict as it was. The two control mutants that survive are the base's known
pair (a reset value that no output reads, and an APB state that both resets
keep from being entered).

Where the cells go
------------------

Cell area by function on the final DEF (``flow/area_table.py --functions``),
each unnamed cell counted for the unit of the nearest registers that it
feeds, with the centroid and the span in x of the middle 80% of the area.
The base's column is its final layout.

================================ ========== ============== ========================
Function                         Base       Derivative     Derivative centroid,
                                                           x span (um)
================================ ========== ============== ========================
load pipe                        525 um2    689 um2        207, 35; 181 to 233
drain, fill and eviction         1,096 um2  2,010 um2      204, 62; 155 to 249
store buffer and store data      1,324 um2  1,445 um2      147, 45; 123 to 172
alias file                       2,761 um2  2,847 um2      79, 53; 54 to 104
arbitration, control, array      199 um2    88 um2         177, 64; 117 to 247
spares                           81 um2     158 um2
the rest                         157 um2    388 um2        262, 63; 141 to 357
all                              6,141 um2  7,624 um2
================================ ========== ============== ========================

Drain, fill and eviction grow by 83% and the load pipe by 31%. The table
counts an unnamed cell for the registers that it feeds, and in the derivative
more of the cells around the arbiter feed the drain and the core registers,
so arbitration shrinks and the rest grows. Placement leaves 7,166 um2 of
cells, and the tree, the repairs and 2,680 hold buffers add 458 um2.

Floorplans tried
----------------

Each floorplan was judged at global route, with the router's 25% reserve on
M2 to M7 as the routing stage keeps it, by ``make k64-route-trial``
(``flow/route_trial.tcl``). It routes the placement, or the tree with
``TRIAL_STAGE=cts``, and keeps the result however congested. It reports usage
by layer, the gcell edges over the adjusted capacity and those short of free
tracks (over the real capacity), and the worst path of every group on the
global routes' parasitics. ``flow/congestion_map.py`` draws the edges over the
adjusted capacity over the cell density, orange for one or two tracks over and
red for more, into ``reports/trial_STAGE/congestion.png`` of the build folder.
The router's report lists at most 10,000 edges of each direction. Plans 1 to
4 placed the netlist before the fill beat's wait on stores (41,613 cells); its
placement with the reviewed plan had -2.3 ps at placement.

===== ================================== =========== ================= ============ ===============
Plan  Floorplan                          Over real   Over adjusted     Worst path   Usage, M2 to
                                         capacity    capacity          at GR        M7 (%)
===== ================================== =========== ================= ============ ===============
1     as reviewed: density 0.75, soft    13,451      101,956 tracks    -920.9 ps    23 29 33 33 57
      blockages 10 um deep at both ends  edges       on 63,244 edges                35
      of each pin channel
2     as 1, density 0.60                 2 edges     41,383 tracks     -1,032.6 ps  27 33 37 31 54
                                                     on 26,823 edges                33
3     as 2, soft blockages over the      0           1,047 tracks      -43.4 ps     20 25 31 23 45
      whole length of each channel                   on 1,018 edges                 26
4     as 3, density 0.75                 0           1,238 tracks      -125.8 ps    18 24 31 22 45
                                                     on 1,199 edges                 25
3     after the tree, this pass's        0           1,037 tracks      -21.5 ps     20 25 31 23 46
      netlist                                        on 1,012 edges                 27
===== ================================== =========== ================= ============ ===============

Floorplan 1 could not be routed. Usage in pin channels 3 to 5 reached 124% to
137% on M3 and 100% to 119% on M5, and the tightest gcell, at the pin edge of
channel 4's east macro, asked for 303% of what detailed routing can fill::

    [WARNING GRT-9012] 22% of the die asks for more than detailed routing can fill, up to 303% near
    (208.6, 144.8) um. With 92606 tracks over 115% and 13451 gcell edges short of free tracks (2.1
    tracks a crowded gcell), it is unlikely to close

The channels held 164 to 218 um2 of cells each (eviction and fill data
registers drawn up by the north edge's pins, and their select logic), against
9 to 45 um2 in channels 0 and 7. Every macro's read and write data then ran
over the row on M6 to those channels and down through them, and on the
detoured routes the paths out of the macros missed by 920.9 ps. Lowering the
density to 0.60 (floorplan 2) spread the band's cells but left the registers
in the channels. The overflow fell to 2 edges over the real capacity, and the
detours grew.

Floorplan 3 keeps global placement out of the pin channels with soft
blockages over their whole length (``mouth_depth`` 42 um, half the macro
height), so that repair, hold and clock buffers may still stand there. The
channels then held 7 to 35 um2 and each macro's wires dropped through its own
channel. No edge was over the real capacity, 1,018 edges were over the
adjusted capacity by about a track each, and the worst path at global route
was -43.4 ps. At density 0.75 (floorplan 4) the band's cells packed under the
middle channels again. 18% more edges were over the adjusted capacity, and
the paths into the macros missed by 125.8 ps against 0.2 ps at 0.60.
Floorplan 3 was kept.

The edges over the adjusted capacity that remain run along the pin edges of
bank 1 way 1, bank 1 way 3, bank 2 way 1 and bank 2 way 2 (x = 119, 164,
208 and 241 um), most of them on the last two. These lie under the 286 fill
and eviction pins of the north edge (x 210 to 270 um), whose wires come down
over pairs 4 and 5 on M5 and M7 and turn into the channels on M6. A few more
lie in the band under the mouths of channels 4 and 5. All have free tracks,
and detailed routing ended with no violation, so they were left as they are.

Global route usage of the final layout by region (``flow/dump_guides.tcl`` on
the routed database, ``flow/area_table.py --guides``; areas in um2):

==================== ====== ===== ========= ====== ====== ====== ====== ======
Region               Rows   Cells Density   GR M3  GR M4  GR M5  GR M6  GR M7
==================== ====== ===== ========= ====== ====== ====== ====== ======
band                 32,491 7,498 23.1%     40.1%  36.6%  20.6%  18.1%  12.0%
pin channel 0        635    8     1.2%      7.7%   7.7%   10.1%  9.9%   8.2%
pin channels 1 to 3  635    13-15 2.0-2.3%  16-31% 13-20% 24-31% 19-23% 20-24%
pin channel 4        635    16    2.6%      43.8%  26.6%  45.7%  25.6%  31.4%
pin channel 5        635    40    6.3%      61.7%  24.4%  60.3%  22.5%  39.8%
pin channel 6        635    14    2.3%      19.7%  11.6%  25.7%  13.6%  18.7%
pin channel 7        635    7     1.1%      7.2%   9.7%   15.1%  10.7%  8.4%
over the data macros 0      0     --        0      0.3%   14.1%  28.7%  16.2%
==================== ====== ===== ========= ====== ====== ====== ====== ======

Worst setup path of each group at global route (SS, in ps; ideal clocks on
the placements, the built tree on the last column):

================ ========= ========== ======== ======== ==========
Group            Plan 1    Plan 2     Plan 3   Plan 4   Plan 3,
                                                        tree
================ ========= ========== ======== ======== ==========
issue-to-hit     +11.8     +20.9      +19.5    -9.3     -21.5
issue-to-buffer  +34.5     +10.1      +17.3    +6.7     +6.4
hit-to-trap      -0.5      +26.5      +42.2    -12.2    +14.1
commit-to-flags  +8.9      +8.0       +12.9    +2.1     +22.3
hit-to-flags     -6.9      -25.8      -17.1    -38.7    -2.0
hit-to-gates     +97.1     +101.3     +139.6   +99.6    +24.0
into-macros      -389.2    -530.6     -0.2     -125.8   +40.8
out-of-macros    -920.9    -1,032.6   +52.6    +104.1   +81.2
fill-and-evict                                          +15.9
load-data-out    +334.0    +298.4     +279.6   +326.4   +222.2
================ ========= ========== ======== ======== ==========

Worst hold at FF at the same stages was +4.4, +0.6, +4.8 and +2.3 ps on the
placements and +4.0 ps on the tree. The routing stage's repair on the global
routes then takes the tree's -21.5 ps to +11.0 ps. The layout picture and the
map of each plan are ``place.png`` and ``reports/trial_place/congestion.png``
in ``build/mou_64k_fp1`` to ``build/mou_64k_fp4``.

Clock tree
----------

The register tree is the base's. The macros' buffering is now a setting of
``flow/cts.tcl``: each macro clock pin gets a buffer of its own beside the
nearest register leaf (the base's default) or at the pin, fed from that
leaf's input net or from a trunk of repeaters, with the buffer masters as
settings. The base's tree rebuilt bit for bit with the defaults. Three
choices were built on floorplan 3, with arrival against the mean register
arrival at SS, clock-pin slew at SS, TT and FF, and hold buffers after the
tree's repair:

========================================= ================ ============== ============== =====
Macro clock buffering                     Data macros      Data macro     Store-data     Hold
                                          against the mean slew (ps)      slew (ps)      buf.
========================================= ================ ============== ============== =====
beside the leaf, BUFx12 and BUFx6f (base) +8.7 to +48.3 ps 94.1/89.4/86.9 86.2/65.3/54.5 372
at the pin, BUFx12 and BUFx12f            +8.5 to +29.1 ps 26.4/19.5/16.3 48.6/37.9/32.6 340
at the pin from a BUFx16f trunk at y 91   -55.1 to +20.8   28.0/21.8/18.7 50.2/39.6/34.4 264
========================================= ================ ============== ============== =====

Beside the leaf, the buffers drive up to 50 um of wire to the pins at the
row's ends, which take 94 ps of slew. The trunk, a chain of eight repeaters
from a head beside the tree's root, spreads the macros over 76 ps and clocks
the store data 41 to 89 ps early. The buffer at the pin keeps them together
and sharp, so the derivative takes it.

The target is the macros' arrival between the registers' mean and 50 ps after
it at SS. At the final layout the paths into the macros have +133.3 ps of
setup and +24.0 ps of hold, and those out of them +182.9 and +191.7 ps. A late
macro clock gives setup to the paths into the macros, the tighter in setup,
and costs hold only on the macros' inputs, where hold repair adds buffers. On
the final layout (``make k64-report-macro-clock``):

============================== ====================== ====================== ======================
Clock pins                     SS                     TT                     FF
============================== ====================== ====================== ======================
registers, arrival             200.5 to 245.5 ps,     152.3 to 192.3 ps,     127.8 to 165.7 ps,
                               mean 226.2 ps          mean 172.0 ps          mean 144.1 ps
data macros, against the mean  +6.6 to +36.1 ps       +5.5 to +33.2 ps       +5.3 to +33.6 ps
data macros, slew              28.5 ps                21.5 ps                18.3 ps
store-data macros, against     +5.4 to +10.7 ps       +4.9 to +11.5 ps       +5.6 to +12.6 ps
the mean
store-data macros, slew        46.6 ps                35.6 ps                30.1 ps
============================== ====================== ====================== ======================

The store-data pins' slew is 46.6 ps at SS, against 116.7 ps on the compact
derivative. The feed wire of bank 0 way 0's buffer, 88.1 um from its leaf, has
the tree's worst slew, 89.9 ps at SS at that buffer's input. Insertion
(``make k64-report-clock``) is 183.7 to 262.3 ps at SS and 118.4 to 177.7 ps
at FF, against the limit of 350 ps. The final layout has 2,680 hold buffers
(the base 1,509). Pin channels 0 to 7 hold 2, 3, 3, 0, 2, 33, 0 and 1 of them,
and the 10 um of band below each mouth 0, 3, 1, 0, 2, 12, 0 and 0.

Stage by stage
--------------

Router's timing, worst setup at SS / worst hold at FF:

===================================== ================== ==================
Stage                                 Derivative         Base
===================================== ================== ==================
placement, ideal clocks               -23.8 ps           -37.6 ps
after the tree and its repair         +10.9 / +10.0 ps   +13.4 / +10.0 ps
global route, before repair           -21.5 / +4.0 ps    -18.8 / -2.9 ps
gcell edges over the adjusted         1,012, all with    94, all with
capacity                              free tracks        free tracks
global route, after repair            +11.0 / +11.6 ps   +26.7 / +10.6 ps
first detailed route, extracted       +38.7 / +7.3 ps    +44.7 / +4.5 ps
final, after the routed repair        +44.5 / +9.9 ps    +49.4 / +10.6 ps
router violations                     0                  0
utilization after placement           47.7%              48.2%
===================================== ================== ==================

The routed repair pads hold with a margin of 12 ps in the derivative, as in
the speed grade. On the netlist before the fill beat's wait, the full route
after that repair moved the worst hold, at a fill data register's scan input,
from +5.9 ps to -1.6 ps with the base's margin of 4 ps. With 12 it ended at
+12.0 ps, for 1,340 more hold buffers.

The fill path and hit to trap, which the floorplan's review asked to judge
after the tree and its repair, are met there (+15.9 ps at ``fl_ready`` and
+14.1 ps at ``tr_trap[1]`` on the global routes), and by +99.8 and +93.7 ps on
the final layout. The trap reduction was therefore left where placement puts
it.

Pictures
--------

``doc/images/mou_64k_layout.png`` is the final layout, drawn by ``make
doc-picture-64k`` from the final DEF. ``doc/images/mou_64k_congestion.png`` is
the map of floorplan 3 after the tree on this pass's netlist, drawn by
``flow/congestion_map.py`` through ``make k64-route-trial TRIAL_STAGE=cts``:
macros in grey, cell density in blue, and in orange the gcell edges over the
router's adjusted capacity, which run down the pin edges of the macros under
the fill and eviction pins and into the band below channels 4 and 5.

Worst path of every group
-------------------------

``make k64-report-groups``, router's timing on the final parasitics:

================ ========== ==================================================================
Group            Setup, SS  Worst setup path
================ ========== ==================================================================
issue-to-hit     +45.0 ps   ``is0_addr[38]`` to ``u_alias.group_load_store_q[0][1]``
issue-to-buffer  +44.5 ps   ``is1_addr[10]`` to ``u_store_buffer.hit_q[1][6]``
hit-to-trap      +93.7 ps   ``u_alias.group_store_q[0][1]`` to ``tr_trap[0]``
commit-to-flags  +69.5 ps   ``cm_rollback`` to ``u_store_buffer.hit_q[1][10]``
hit-to-flags     +53.3 ps   ``hw0_hit`` to ``u_store_buffer.occupancy[4]``
hit-to-gates     +47.8 ps   ``cm_rollback`` to ``u_store_buffer.g_entry[16]`` clock gate ``ENA``
into-macros      +133.3 ps  ``u_control.stage_delayed`` to bank 0 way 1 ``wd_in[39]``
out-of-macros    +182.9 ps  bank 3 way 3 ``rd_out[4]`` to ``u_load_pipe.g_slot[0].array_q[4]``
fill-and-evict   +99.8 ps   ``u_control.stage_delayed`` to ``fl_ready``
load-data-out    +236.6 ps  ``u_load_pipe.g_slot[0].out_data_q[53]`` to ``ld0_data[53]``
apb              +5301.4 ps ``paddr[11]`` to ``u_apb.prdata[27]``
crossings        +844.7 ps  snapshot to ``u_apb.prdata[1]``
================ ========== ==================================================================

================ ========== ==================================================================
Group            Hold, FF   Worst hold path
================ ========== ==================================================================
issue-to-hit     +40.8 ps   ``is0_alias_base[1]`` to ``u_alias.group_load_load_q[0][1]``
issue-to-buffer  +26.9 ps   ``is1_addr[21]`` to ``u_alias.g_entry[30].dword_q[18]``
hit-to-trap      +123.1 ps  ``u_alias.group_load_load_q[1][0]`` to ``tr_trap[1]``
commit-to-flags  +60.5 ps   ``cm_rollback`` to ``u_store_buffer.store_entry[3]``
hit-to-flags     +29.8 ps   ``hw1_way[0]`` to ``u_load_pipe.g_slot[1].macro2_q[0]``
hit-to-gates     +132.5 ps  ``hw0_hit`` to ``u_alias.g_entry[16]`` clock gate ``ENA``
into-macros      +24.0 ps   ``u_fill.fill_data[197]`` to bank 1 way 2 ``wd_in[69]``
out-of-macros    +191.7 ps  store data copy 2 ``rdata_out[18]`` to ``u_drain.next_data_q[18]``
fill-and-evict   +30.5 ps   ``fl_index[4]`` to ``u_fill.fill_index[4]``
load-data-out    +43.4 ps   ``u_load_pipe.g_slot[0].out_miss_q`` to ``ld0_miss``
apb              +15.5 ps   ``pwdata[1]`` to ``u_apb.mode_value[1]``
crossings        untimed
================ ========== ==================================================================

The worst hold of all is +9.9 ps, a scan input in the alias file. The shift
mode's worst setup is +844.7 ps (a crossing) and its holds are the func mode's.

Static drop
-----------

Sign-off's analysis with 5.0 mW for each 256x128 macro and 0.4 mW for each
32x46, fed at the chip grid's points every 43.2 um along the M8 pins (128 on
VDD, 136 on VSS, written by ``flow/feed_points.py`` from the floorplan DEF and
unchanged by the final outline). ``make report-ir
IR_DIR=build/signoff/mou_64k/ir`` gives the worst points, and the same files
read by region give the row's ends:

========================================== ========= ========= ===================================
Place                                      VDD       VSS       Worst point
========================================== ========= ========= ===================================
store-data stacks (x 150 to 200 um)        1.789%    1.316%    VDD at copy 1 low (173.6, 9.6),
                                                               VSS at copy 2 low (189.7, 8.9)
band south edge beside the stacks          1.683%    1.238%    x 164 to 168 um, y 1.4 to 1.6 um
row's west end, bank 0 way 0               0.418%    0.964%    (9.6, 138.5)
row's east end, bank 3 way 3               0.763%    0.325%    (351.1, 138.5)
band away from the stacks                  0.596%    0.872%
========================================== ========= ========= ===================================

The store-data grid keeps 1 um around its macros. At the base's 2 um the
floorplan left the VSS rail above each stack without a via up for two strap
pitches (``PDN-0257``, three rails), and at 1 um it leaves none.

The stacks and the band's south edge beside them, where the store-data
clock buffers (BUFx12f) and the tree's first buffers stand, are the worst
places, as in the base and the compact derivative. Both rails stay under 2%
there, so the store-data macros keep their BUFx12f, with 0.21 points left on
VDD. The row's ends read under 1%, so the grid needs no more straps over the
end pairs.

Sign-off
--------

``signoff run signoff/mou_64k.toml -j 8 --out build/signoff/mou_64k`` on the
layout above, both modes, 25 minutes at 8 threads, failed only on the run
record, since ``runs/signoff.csv`` had no row for the level yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mou_64k: run once with --record, and commit it
    SIGNOFF FAIL mou_64k (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The same run with ``--record`` (``--out build/signoff/mou_64k_record``, 25
minutes, same layout and inputs, beside the own checks) wrote the level's 20
figures to ``runs/signoff.csv`` and passed::

    PASS  slack        36 of 36 items passed, 738 s
    PASS  ir           2 of 2 items passed, 846 s
    PASS  mutants      2 of 2 items passed, 1037 s
    PASS  drc          3 of 3 items passed, 1054 s
    PASS  clocks       16 of 16 items passed, 1140 s
    PASS  routing      5 of 5 items passed, 1480 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mou_64k: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both runs gave the same figures:

======================================== ==================================================================
Item                                     Result
======================================== ==================================================================
setup, func, SS                          +48.6 ps, ``cm_rollback`` to a store-buffer clock gate's ``ENA``
output setup, func, SS                   +121.7 ps, ``u_alias.group_store_q[0][1]`` to ``tr_trap[0]``
hold, func, FF                           +9.4 ps, a scan input in the alias file
hold, func, SS                           +35.8 ps
setup, shift, SS                         +848.7 ps
port registers from the mean, SS / FF    25.9 / 16.6 ps (at most 58.8 ps), 5,225 registers
clock slew, TT                           33.5 ps (at most 60 ps)
ratio                                    width less twice height 0 um
core, die                                358.56 x 179.28 um (64,283 um2), 360.72 x 181.44 um (65,449 um2)
size                                     42,025 cells, buffers and ties aside (80,000 planned)
routing                                  0 of 57,319 nets open, 0 shorts, 0 violations, 0 nets above M7
static drop, VDD                         1.789%, 12.5 mV at store data copy 1, low
static drop, VSS                         1.316%, 9.21 mV at store data copy 2, low
power                                    170.2 mW at TT, 150.3 mW of it in the macros
DRC                                      0 violations of the 258 rules run
coverage, mutants                        98.3% of lines, 97.8% of branches; 30 of 30 and 18 of 20 mutants
workload                                 1.8905 accesses per cycle
======================================== ==================================================================

The first run's one failing class, ``record``, was fixed by the recorded run.
The goals checked are those locked now (the 2:1 core and the workload); the
caps on the core and the die join the limits from the freeze's figures below,
and a run under them is the next step.

Own checks
----------

``make k64-checks`` (check-floorplan, floorplan-broken-test, report-clock,
report-vt, report-vt-final, report-spares, scan-shift, reset-x, equiv-final),
each run whatever the others give:

=========================================== ================================================
Check                                       Result
=========================================== ================================================
starting utilization and ratio              45.06%, width less twice height 0.000 um
macro row, stacks, pins on their edges      as planned (``check: floorplan and scan as planned``)
floorplan, failing case                     refused a core 10 um narrower (utilization 46.36%,
                                            width less twice height -10.000 um) and
                                            ``fl_valid`` on the south edge
insertion delay, SS                         183.7 to 262.3 ps (limit 350 ps)
SLVT, placed / final netlist                10.7% / 10.7% of cells (limit 28%)
spares                                      PASS: alias 28.7 um, arbitration 28.2 um (limit 30),
                                            common kinds 29.4 um (35), rare kinds 29.5 um (80)
scan shift                                  PASS: 1,012 flops on each ``clk`` chain, 53 on
                                            ``pclk``
reset-X                                     PASS: 800 cycles with no unknown control output
final netlist against the RTL               EQUIVALENT
=========================================== ================================================

The spare islands went in after global placement and before the clock tree:
11 alias, 4 arbitration and 32 row islands, 1,220 spares with 235 tie cells,
2.61% of the 55,804 cells.

In the first run of the target, the netlist simulations' testbenches
declared ``fl_index`` and ``ev_req_index`` with 7 bits, and the simulator
stopped on the derivative's 8-bit ports. They are now sized from
``MOU_ARRAY_KB`` (commit 55f9bc5), which the derivative's runs define through
``tests/array_64k.f``, and the whole target passed on the final layout above.
The base's two runs still pass.

The netlist for the outline
---------------------------

==================================== ===========================================
Figure                               Derivative
==================================== ===========================================
synthesized cells                    42,132 (42,025 without buffers and ties)
registers                            7,139
cell area of the netlist             5,884.2 um2
macro area                           23,084.5 um2 (16 of 1,404.48 um2, 6 of 102.14 um2)
core at 45% starting utilization     358.56 x 179.28 um (664 rows), 64,283 um2, 45.06%
die, four rows of margin             360.72 x 181.44 um, 65,449 um2
final layout                         55,804 cells, 7,624 um2 of cells, 48.2% of the core
==================================== ===========================================

What failed or was not done
---------------------------

The first sign-off run failed on its record, as above. Before commit
99a237f the rows run failed on the RTL (a clean victim's fill beat written
between a store's drain read and its write), which the revised fill rule
fixed; floorplan 1 could not be routed. The row's east end, the store-data
stacks and the north
edge's fill and eviction wires were judged on one placement each. The macro
trunk and the clock options were built on floorplan 3 only, before the fill
beat's wait on stores. The drop is an estimate on the macros' typical views
and power budgets, as for the other levels. The netlist changed three times
during this work; each change was taken through the whole flow, and the
figures above are those of commit 99a237f.
