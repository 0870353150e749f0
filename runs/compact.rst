Compact derivative (level mou_compact)
======================================

The derivative is the base's RTL, function, constraints and spare plan laid
out on a slot 18% smaller: a core twice as wide as tall at 55% starting
utilization (specification, Compact derivative). It is built by ``make
compact-final`` into ``build/mou_compact`` with its own floorplan script
(``flow/floorplan_compact.tcl``) and settings (``flow/settings_compact.tcl``),
which the other stage scripts read after the base's. Its synthesis output is
identical to the base's netlist. Every run below used 8 threads.

Where the base's cells stand
----------------------------

``flow/area_table.py`` on the base's final DEF of release 1.2, with the
global-route guides of its routed database (``flow/dump_guides.tcl``).
Density is cell area over the region's row area. Usage is guide length over
the track length of the region, with the supply metal not taken off.

==================== ====== ======= ===== ====== ==== ===== ===== ====== ===== ===== ===== ===== =====
Region               Rows   Logic   Port  Repair Hold Clock Spare Cells  Dens. GR M3 GR M4 GR M5 GR M6
==================== ====== ======= ===== ====== ==== ===== ===== ====== ===== ===== ===== ===== =====
west band (69.8 um)  9,373  2,407   13    172    37   74    26    2,729  29.1% 38.5% 29.8% 16.1% 15.9%
central channel      7,764  2,569   0     160    56   54    31    2,870  37.0% 48.6% 43.8% 24.0% 30.7%
pin channel 0        500    26      2     5      5    0     4     43     8.6%  17.8% 14.6% 14.7% 13.5%
pin channel 1        546    77      10    15     6    1     4     114    20.9% 37.4% 29.0% 26.1% 28.1%
pin channel 2        546    91      25    27     11   2     4     159    29.2% 63.5% 33.8% 51.5% 26.2%
pin channel 3        546    35      0     6      3    1     4     49     9.0%  16.6% 17.3% 16.4% 11.8%
column gaps          0      0       0     0      0    0     0     0      --    2-7%  3-10% 3-13% 21-37%
east band (17.4 um)  2,173  157     5     3      0    3     7     176    8.1%  7.8%  5.1%  1.6%  1.3%
over the macros      0      0       0     0      0    0     0     0      --    0     0.3%  6.3%  26.1%
all                  21,448 5,363   56    388    118  135   81    6,141  28.6%
==================== ====== ======= ===== ====== ==== ===== ===== ====== ===== ===== ===== ===== =====

Areas in um2. The regions that cannot keep the base's arrangement are the
central channel, which loses 13.2 um of height (52.56 to 39.39 um) so that
the store-data macros' two rows with halos (41.6 um) no longer fit, and the
two bands together, which the base's 185.76 um array would leave at 61 um
against 87 um. The column gaps held no rows and carried only M6, which also
runs over the macros, so the columns can stand back to back. Hold buffers
take at most 11 um2 of a pin channel, about 126 for the 296 macro inputs that
it serves, so routing (M3 and M5 in channel 2), not hold, sets the channels'
width. The plan drawn from this table is in the specification, section
Compact derivative, and its review in the design review, section Compact
derivative's floorplan plan.

Floorplan 1: stacks in the central channel (not placed)
-------------------------------------------------------

The first plan stacked each store-data copy's two macros at the west end of
the central channel, as the base does in two rows. The floorplan built
(core 246.78 x 123.39 um, 457 rows, 55.05%, width less twice height 0.000 um;
die 248.94 x 125.55 um) and left 2.88 um of channel beside each stack. The
review counted about 780 wires that cross the base's channel at a store-data
copy against about 650 tracks that such a cut would offer (finding F1), so
this floorplan was changed before any placement.

Floorplan 2: stacks in the west band's corners
----------------------------------------------

The stacks moved to the west band beside the macro rows, against the array's
halo: copies 0 and 1 in the south-west corner, copy 2 in the north-west. The
review's other fixes went in at the same time: the slot's cap on the core
(F4) and pin runs centred on their scaled places and kept 2 um from the
corners (F5).

Floorplan log::

    floorplan: cells 4913.7 um2, macros 11848.7 um2, core 246.78 x 123.39 um (457 rows), utilization 55.05%, width less twice height -0.000 um
    floorplan: die 248.94 x 125.55 um, 31254 um2
    floorplan: west band 61.03 um, array 62.11 to 235.87 um, east band 11.99 um
    floorplan: 125 pins on the left edge, at most 0.20 um from their scaled places
    floorplan: 107 pins on the right edge, at most 0.38 um from their scaled places
    floorplan: 197 pins on the bottom edge, at most 0.34 um from their scaled places
    floorplan: 284 pins on the top edge, at most 0.97 um from their scaled places

Stage by stage (router's timing, worst setup / hold):

===================================== ================= ==================================
Stage                                 Derivative        Base (release 1.2)
===================================== ================= ==================================
placement, ideal clocks               +2.8 ps           -37.6 ps
after the tree and its repair         +14.2 / +9.2 ps
global route, before repair           -40.5 / +4.7 ps
global route, after repair            +22.6 / +10.7 ps
gcell edges over the adjusted         267, all with     81, all with free tracks
capacity after repair                 free tracks
first detailed route, extracted       +31.3 / -7.5 ps
final, after the routed repair        +47.5 / +8.3 ps   +51.1 / +10.4 ps (sign-off)
router violations                     0                 0
utilization after placement           58.9%             48.2%
===================================== ================= ==================================

The gcell edges over the router's adjusted capacity lie around pin channel
1 and the middle of the central channel (x 125 to 175 um, y 25 to 100 um)
and at the north edge's fill and evict pins, all with free tracks. Global
route usage of the final layout, same table as above (areas in um2):

==================== ====== ====== ===== ===== ===== ===== =====
Region               Rows   Cells  Dens. GR M3 GR M4 GR M5 GR M6
==================== ====== ====== ===== ===== ===== ===== =====
west band (61.0 um)  6,406  2,839  44.3% 55.1% 40.7% 25.2% 17.3%
central channel      6,206  2,746  44.3% 68.2% 62.1% 28.5% 27.3%
pin channel 0        546    95     17.5% 29.3% 22.8% 22.6% 15.1%
pin channel 1        500    143    28.6% 47.2% 33.1% 32.9% 23.6%
pin channel 2        546    216    39.5% 71.7% 42.4% 50.4% 25.5%
pin channel 3        546    55     10.0% 21.9% 17.0% 17.9% 8.7%
east band (12.0 um)  1,275  170    13.3% 12.3% 7.5%  2.9%  1.1%
over the macros      0      0      --    0     0.5%  7.1%  26.0%
all                  16,026 6,264  39.1%
==================== ====== ====== ===== ===== ===== ===== =====

The central channel's M3 and M4 rose from 49% and 44% to 68% and 62%, and
pin channel 2's M3 from 64% to 72%. The detailed route ended clean at the
first pass, so no further floorplan was needed. The layout closed at this
floorplan, so floorplans three and later were not tried.

Final worst path of every group (``make compact-report-groups``, router's
timing on the final parasitics, setup at SS, hold at FF):

================== ========== ===========================================================================
Group              Setup      Worst setup path
================== ========== ===========================================================================
issue-to-hit       +48.8 ps   ``is1_addr[37]`` to ``u_alias.group_load_store_q[1][2]``
issue-to-buffer    +64.5 ps   ``is0_addr[30]`` to ``u_store_buffer.hit_q[0][6]``
hit-to-trap        +58.3 ps   ``u_alias.group_store_q[1][1]`` to ``tr_trap[1]``
commit-to-flags    +63.7 ps   ``cm_rollback`` to ``u_store_buffer.occupancy[4]``
hit-to-flags       +61.8 ps   ``hw1_hit`` to ``u_store_buffer.occupancy[4]``
hit-to-gates       +75.6 ps   ``cm_rollback`` to ``u_alias.g_entry[48].u_clock_gate.u_icg/ENA``
into-macros        +102.7 ps  ``u_control.delayed_read`` to a data macro's ``addr_in[5]``
out-of-macros      +352.2 ps  store-data read data to store-data write data
load-data-out      +187.1 ps  ``u_load_pipe.g_slot[1].out_data_q[28]`` to ``ld1_data[28]``
apb                +5362.8    ``paddr[11]`` to ``u_apb.prdata[30]``
crossings          +868.4 ps  snapshot to ``u_apb.prdata[1]``
================== ========== ===========================================================================

================== ========= ===========================================================================
Group              Hold      Worst hold path
================== ========= ===========================================================================
issue-to-hit       +28.3 ps  ``is0_alias_check`` to ``u_alias.group_load_store_q[0][0]``
issue-to-buffer    +10.8 ps  ``is0_signed`` to ``u_control.stage_signed[0]``
hit-to-trap        +125.1 ps ``u_alias.group_load_store_q[0][0]`` to ``tr_trap[0]``
commit-to-flags    +21.0 ps  ``cm_rollback`` to ``u_store_buffer.store_entry[4]``
hit-to-flags       +32.2 ps  ``hw1_way[0]`` to ``u_load_pipe.g_slot[1].macro2_q[0]``
hit-to-gates       +123.4 ps ``hw0_hit`` to an alias clock-gate enable
into-macros        +25.8 ps  ``u_fill.fill_data[99]`` to a data macro's ``wd_in[35]``
out-of-macros      +185.1 ps store-data read data to store-data write data
load-data-out      +85.2 ps  ``u_load_pipe.g_slot[0].out_data_q[55]`` to ``ld0_data[55]``
apb                +8.4 ps   ``scan_in[7]`` to ``u_apb.prdata[15]`` (SI)
crossings          untimed
================== ========= ===========================================================================

The shift mode's worst setup is +868.4 ps (a crossing) and its holds are the
func mode's.

Sign-off
--------

``signoff run signoff/mou_compact.toml --record`` on the layout of commit
6a97d89, 12 minutes at 8 threads::

    PASS  slack        36 of 36 items passed, 162 s
    PASS  clocks       16 of 16 items passed, 503 s
    PASS  frozen       2 of 2 items passed, 177 s
    PASS  routing      5 of 5 items passed, 516 s
    PASS  ir           2 of 2 items passed, 663 s
    PASS  drc          3 of 3 items passed, 688 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS mou_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

======================================== ==================================================================
Item                                     Result
======================================== ==================================================================
setup, func, SS                          +54.7 ps, ``is1_addr[37]`` to ``u_alias.group_load_store_q[1][2]``
output setup, func, SS                   +91.4 ps, ``u_alias.group_store_q[1][1]`` to ``tr_trap[1]``
hold, func, FF                           +8.2 ps, ``scan_in[7]`` to ``u_apb.prdata[15]`` (SI)
hold, func, SS                           +28.6 ps
setup, shift, SS                         +872.1 ps
port registers from the mean, SS         20.1 ps (at most 58.8 ps), 5,084 registers
clock slew, TT                           33.4 ps (at most 60 ps)
core area, ratio                         30,450 um2 (at most 30,480), width less twice height 0 um
die                                      248.94 x 125.55 um, 31,254 um2
frozen ports and pin order               0 changes against the base's final DEF
routing                                  0 of 45,680 nets open, 0 shorts, 0 violations, 0 nets above M7
static drop, VDD                         1.357%, 9.5 mV at ``u_store_data.g_copy[0].u_low.u_macro``
static drop, VSS                         1.309%, 9.16 mV at ``u_store_data.g_copy[1].u_high.u_macro``
DRC                                      0 violations of the 258 rules run
workload                                 1.9115 accesses per cycle
======================================== ==================================================================

The drop's worst points (``make report-ir
IR_DIR=build/signoff/mou_compact/ir``) are the store-data stacks in the west
band's south-west corner, fed from the VDD column at x = 21.6 um and the VSS
column at x = 43.2 um, then the stack in the north-west corner:

====== ======== ==================== =======================================
Rail   Drop     Place (um)           Cell
====== ======== ==================== =======================================
VDD    1.357%   40.96, 13.87         store data copy 0, low
VDD    1.332%   40.96, 30.67         store data copy 0, high
VDD    1.231%   51.62, 14.85         a clock leaf buffer beside copy 1
VSS    1.309%   57.04, 29.90         store data copy 1, high
VSS    1.273%   57.04, 111.22        store data copy 2, high
VSS    1.252%   57.04, 13.10         store data copy 1, low
====== ======== ==================== =======================================

The base's grid with the grade's M6 carries the same macro power with 126
feed points at 0.64 to 0.69 points below the limit, so the grid was not
changed further.

Own checks
----------

``make compact-checks`` (4 threads) on the same layout:

=========================================== ================================================
Check                                       Result
=========================================== ================================================
starting utilization and ratio              55.05%, width less twice height 0.000 um
interfaces on their edges                   as planned (``check: floorplan and scan as planned``)
slot cap, failing case                      refused a slot of 30,000 um2
insertion delay, SS                         186.3 to 269.3 ps (limit 350 ps)
port registers from the mean, SS / FF       21.3 / 9.0 ps
clock slew, SS                              116.7 ps at most, at a store-data clock pin
SLVT, placed / final netlist                8.9% / 7.1% of cells (limit 28%)
utilization after placement                 58.9% (detailed placement)
scan shift                                  PASS, 8 chains (921 or 922 flops on clk, 53 on pclk)
reset-X                                     PASS
final netlist against the RTL               EQUIVALENT
spares                                      PASS: alias 26.2 um, arbitration 20.4 um (limit 30),
                                            common kinds 28.5 um (35), rare kinds 71.5 um (80)
spares, failing case                        refused a layout without AO32 and its first island
=========================================== ================================================

The spare islands went in after global placement and before the clock tree,
as in the base: 632 spares in 30 islands with 111 tie cells, 1.67% of the
44,598 cells.

Views
-----

``make views views-check REVISION=mou_compact`` wrote the GDS, LEF, Liberty
at SS, TT and FF, netlist, SPEF and both modes' constraints, and the models
agree with flat timing within 4.4 ps at all three corners (hit-way setup at
SS, -3.6 ps, and hold, +4.4 ps). The handed-off constraints agree with the
source constraints on every port.

What was not done
-----------------

No second or third floorplan was laid out, since the first placed one closed
every target. The grid was not tuned below what the first sign-off showed.
The drop is an estimate on the macros' typical views and power budgets, as
for the other levels.
