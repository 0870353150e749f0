950 MHz speed grade (level mou_950)
===================================

The grade is the base's RTL and function laid out again at a 1.052 ns core
period, on the base's outline and pins (specification, Speed grade). It is
built by ``make grade-final`` into ``build/mou_950`` with the grade's
constraints (``constraints/func_950.sdc``, ``constraints/shift_950.sdc``) and
its settings (``flow/settings_950.tcl``), which the stage scripts read after
the base's. Every run below used 8 threads. The base's layout rebuilt to the
same final DEF (sha256 4158bec2) after each change to the stage scripts.

Starting point
--------------

The base's routed layout of release 1.1 was timed under the grade's
constraints without a layout run: ``make report-groups
GROUPS_SDC_func=constraints/func_950.sdc GROUPS_REPORTS=build/mou/reports_950``
(router's timing on the flow's parasitics), and a sign-off run of the same
layout under the grade's limits (``--only timing`` and ``--only ir``):

========================= ========== ========= ==============================================================
Path group                Setup      Failing   Worst path
========================= ========== ========= ==============================================================
issue-to-hit              -18.6 ps   39        ``is0_addr[36]`` to ``u_alias.group_store_q[0][1]``
issue-to-buffer           -5.1 ps    5         ``is1_addr[4]`` to ``u_store_buffer.hit_q[1][25]``
hit-to-flags              -6.1 ps    4         ``hw1_hit`` to ``u_store_buffer.entry_committed_q[5]``
hit-to-gates              -4.8 ps    24        ``hw0_hit`` to ``u_alias.g_entry[36].u_clock_gate.u_icg/ENA``
into-macros               -6.5 ps    2         ``u_store_buffer.tail_q[2]`` to ``u_store_data.g_copy[1].u_low.u_macro/raddr_in[0]``
commit-to-flags           +7.4 ps    0         ``cm_rollback`` to ``u_store_buffer.entry_committed_q[7]``
hit-to-trap               +36.8 ps   0         ``u_alias.group_load_load_q[1][0]`` to ``tr_trap[1]``
load-data-out             +108.8 ps  0
all                       -18.6 ps   74
========================= ========== ========= ==============================================================

Hold met at FF everywhere (+10.6 ps). Sign-off's timing of the same layout::

    FAIL  slack        35 of 36 items passed, 136 s
            fail setup/func/SS: -0.013155 ns (at least 0), is0_addr[36] to u_alias.group_store_q[0][1]$_SDFF_PP0_/D; 42 of 14576 endpoints miss, by 0.1793 ns in all

and its drop at the grade's macro powers::

    FAIL  ir           0 of 2 items passed, 437 s
            fail drop/VDD: 2.0874 % (at most 2), 14.6 mV at u_store_data.g_copy[0].u_high.u_macro (83.888, 79.968)
            fail drop/VSS: 2.187 % (at most 2), 15.3 mV at macro_clock_buffer_21 (106.056, 66.42)

The issue compare's worst path spent 235 ps of its 520 ps in six buffers and
inverters between the port and the compare gates, and its capture register was
clocked 45 ps before the mean arrival that the input budget counts from. The
groups issue-to-buffer, hit-to-flags and hit-to-gates and the overall group
were added to the report for this table, with the count of failing endpoints.

Attempt 1: the base's flow at the grade's period
------------------------------------------------

Synthesis at 1.052 ns (35,296 cells against the base's 35,345, a few more LVT
and SLVT cells) and the base's flow unchanged, except M6 straps three times as
wide for the drop. Router's timing after the final route: -31.7 ps, total
negative slack -2.73 ns; sign-off's timing -33.4 ps on 179 endpoints, with the
clocks check passing.

==================== ======== ======================================================================
Group                Setup    Limited by
==================== ======== ======================================================================
issue-to-hit         -32.8    address fan-out (18 buffers on one bit), capture clocked 41 ps early
issue-to-buffer      -28.8    address fan-out, capture clocked 55 ps early
hit-to-gates         -31.9    gate clocked 105 ps before the mean, RVT gate setup of 66 ps
hit-to-flags         -19.7    logic after ``hw1_hit``, capture clocked 44 ps early
hit-to-trap          +2.9
into-macros          +61.5
==================== ======== ======================================================================

It gained on the macro paths and lost on every input path, since the new
placement spread the compares further from the pins.

The plan (specification, Speed grade) was written from this table and read
against the limits before the next attempts (design review, Speed grade plan).

Attempt 2: fan-out trees and SLVT clock gates
---------------------------------------------

After global placement, every net of an issue or hit-way input's buffer cone
that drives 32 gates or more is split by location into groups of at most 24
loads, each behind a BUFx6f SLVT at its centre: 213 nets and 428 leaf buffers.
The 96 clock gates go to ICGx1 SLVT before placement. The pins are placed where
the base's final layout has them (the first build had 664 of 713 elsewhere).

=========================== ========= =========
Router's timing             Attempt 1 Attempt 2
=========================== ========= =========
clock tree stage, setup     -32.9 ps  +9.8 ps
global route, after repair  -50.9 ps  +7.0 ps
final route, setup          -31.7 ps  +26.4 ps
final route, hold           +11.2 ps  +11.0 ps
=========================== ========= =========

Sign-off of this layout: setup +33.1 ps, hold +10.7 ps, IR 1.44% on VDD and
1.63% on VSS, every timing, clock and structure check passing, and two
failures::

    FAIL  drc          3 of 4 items passed, 984 s
            fail rule/M6.W.2: 52 of 'Max. vertical width of M6 : 640nm' at (137.01, 60.99) in mou, ...
    ERROR record       0 of 1 items passed, 0 s

The own spare check failed as well: a bank-arbitration cell stood 37 to 40 um
from the nearest spare of six rare kinds, against 30 um.

Attempt 3: a legal grid, hold margin and late spare islands
-----------------------------------------------------------

Grid. The kit's deck allows M6 up to 640 nm wide. A model of the grid (the
power grid rebuilt on the base's routed layout, the sign-off's instance powers
of the 850 MHz run scaled by 1.12 and its feed points, solved by the router's
drop analysis) compared variants. It read 2.27% on VSS for the base grid where
the sign-off read 2.19%, and was pessimistic by 0.2 to 0.4 points on the grids
that sign-off later ran.

============================================= ============ ============
Grid variant (model, scale 1.12)              VSS          VDD
============================================= ============ ============
base grid                                     2.265%       2.318%
M6 0.576 um, pitch 5.4 um                     2.068%
M6 0.864 um, pitch 5.4 um (attempts 1 and 2)  1.816%       1.858%
M6 0.576 um and M7 pitch 2.7 um               1.841%       1.890%
M6 0.576 um, M5 0.408 um                      1.926%       2.062%
M6 0.576 um, pitch 3.6 um (chosen)            1.811%       1.848%
M6 0.576 um, pitch 2.7 um                     1.708%       1.761%
============================================= ============ ============

The chosen grid carries the same metal per micron on M6 as attempt 2's, within
the deck's width limit. M7 straps of 1.0 um read lower still but break M7.W.2.

Spare cells. The base places its 30 islands after global placement. In the
grade, the routed repair adds about 1,200 hold buffers and moves cells along
late paths after that, and some land in the alias and arbitration cones far
from any island. The trials, each a full build with ``make report-spares``:

=========================================================== ============= ============ ==========
Islands (alias / arbitration) and what they cover           Alias         Arbitration  Rows, rare
=========================================================== ============= ============ ==========
10 / 4, cones, before the fan-out trees (attempt 2)         24.9 um       40.3 um      77.2 um
10 / 4, cones, after the trees (6 threads)                  31.4 um       28.1 um      77.2 um
10 / 4, after the trees and output buffers (6 threads)      25.8 um       24.1 um      76.8 um
10 / 4, after the trees and all port buffers                              32.2 um
9 / 5, as above                                             26.0 um       50.9 um      78.4 um
10 / 6, as above                                            30.7 um       40.4 um      78.9 um
10 / 4, cones, ports and macro pins                         28.2 um       32.5 um      83.4 um
11 / 6, as above                                            31.6 um       24.8 um      78.7 um
10 / 4, cones, ports, the way to them, macro pins           26.4 um       33.2 um      80.5 um
10 / 6, as above                                            25.4 um       30.4 um      75.6 um
10 / 5, cones, ports and the way to them                    25.0 um       53.8 um      79.6 um
10 / 4, cones, placed after the routed repair (chosen)      25.4 um       21.8 um      79.4 um
=========================================================== ============= ============ ==========

The limits are 30 um from the cones and 80 um from any row point for the rare
kinds. Two trials ran at 6 threads, whose layouts differ from those at 8; one
of them passed, and the same plan at 8 threads did not. The arbitration
figure of the fourth row was read from the failure lines alone.

The cells that missed were hold buffers near the fill inputs and the south
macros' pins, and repair buffers on the trap wires at the east edge. In the
chosen step the routed repair's hold pass runs first, then ``flow/spares.tcl``
places the base's plan (30 islands, 632 spares, 111 tie cells) on the cones as
they end, and the full route that follows wires them.

Hold. The full route after the routed repair moved the worst hold, at the fill
data inputs, by up to 10 ps: two builds ended at +0.9 ps and -1.9 ps with the
base's margin of 4 ps. The grade's routed repair keeps 12 ps.

================================ ========== ==========
Router's timing, final route     Setup      Hold
================================ ========== ==========
attempt 2                        +26.4 ps   +11.0 ps
attempt 3                        +19.9 ps   +14.5 ps
================================ ========== ==========

Result
------

The full sign-off of the final layout, ``signoff run signoff/mou_950.toml
--record`` (rows ``mou_950`` of ``runs/signoff.csv``), gave SIGNOFF PASS with
29 checks passed and 5 not applicable. The layout was built from the stage
scripts and settings of commit cfe227b (final DEF sha256 7b237a78). Excerpt::

    PASS  frozen       4 of 4 items passed, 236 s
    PASS  slack        36 of 36 items passed, 261 s
    PASS  clocks       16 of 16 items passed, 701 s
    PASS  ir           2 of 2 items passed, 860 s
    PASS  drc          3 of 3 items passed, 1086 s
    PASS  mutants      2 of 2 items passed, 1100 s
    figures: ... power_mw=136.71 period_ns=1.052 setup_slack_ns=0.022601 hold_slack_ns=0.01366 ...
    SIGNOFF PASS mou_950: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============================================== ============================ ============
Figure (sign-off)                              Limit                        Grade
============================================== ============================ ============
setup slack, func SS                           1.052 ns, 35 ps uncertainty  +22.6 ps
hold slack, func FF                            8 ps uncertainty             +13.7 ps
static IR drop VDD / VSS                       2%                           1.41 / 1.73%
clock latency (mean), skew, port skew          350 ps insertion             220 / 28 / 13 ps
placed cells, cell area                        reported                     45,199, 6,285 um2
power, workload at TT                          reported                     136.7 mW
die area                                       38,200 um2                   38,183 um2
workload, accesses per cycle                   1.8                          1.91
DRC beyond stock rules (79 of 392 windows)     0                            0
============================================== ============================ ============

The worst points of the drop (``make report-ir``, from the sign-off's voltage
files)::

    ir: VDD worst drop 9.89 mV, 1.413% of 0.7 V, 567846 points
    ir: VDD 1.413% at (83.89, 59.09) M1 u_store_data.g_copy\[0\].u_low.u_macro
    ir: VDD 1.400% at (83.89, 79.97) M1 u_store_data.g_copy\[0\].u_high.u_macro
    ir: VSS worst drop 12.09 mV, 1.728% of 0.7 V, 567846 points
    ir: VSS 1.728% at (106.49, 66.42) M1 macro_clock_buffer_19
    ir: VSS 1.631% at (110.48, 78.30) M1 macro_clock_buffer_18

Both rails still peak at the store-data macros in the central channel, now
0.59 and 0.27 points under the limit. In the coarse map of 20 um bins every bin
over 1% lies in that part of the channel.

.. image:: ../doc/images/mou_950_layout.png
   :alt: routed layout of the 950 MHz grade, the base's outline and pins

The picture is drawn by ``make doc-picture-950`` from the grade's final DEF.

Router's timing of the final layout, per group:

``make grade-report-groups``, setup at SS and hold at FF; the whole report is
in ``build/mou_950/reports/groups.rpt``.

==================== ========= ======== ===============================================================
Group                Setup     Hold     Worst setup path
==================== ========= ======== ===============================================================
issue-to-hit         +19.2 ps  +33.9 ps ``is0_addr[22]`` to ``u_alias.group_load_load_q[0][4]``
issue-to-buffer      +43.3 ps  +20.1 ps ``is0_addr[25]`` to ``u_alias.pair_load_load_q[1]``
hit-to-trap          +52.5 ps  +119.4   ``u_alias.group_load_load_q[0][0]`` to ``tr_trap``
commit-to-flags      +34.0 ps  +53.1 ps ``cm_rollback`` to ``u_store_buffer.occupancy[5]``
hit-to-flags         +22.9 ps  +31.8 ps ``hw0_way[0]`` to ``u_store_buffer.tr_conflict``
hit-to-gates         +21.4 ps  +124.9   ``cm_rollback`` to ``u_store_buffer.g_entry[14].u_clock_gate.u_icg``
into-macros          +120.1 ps +25.0 ps ``u_store_buffer.tail_q[1]`` to a store-data read address
out-of-macros        +232.2 ps +186.4
load-data-out        +143.3 ps +46.4 ps
apb                  +5384 ps  +16.9 ps
all                  +19.2 ps  +14.5 ps
==================== ========= ======== ===============================================================

The issue compare now spends 150 ps from the port buffer to the compare gates,
in five stages. Its worst path::

    Startpoint: is0_addr[22] (input port clocked by clk)
    Endpoint: u_alias.group_load_load_q[0][4]$_SDFF_PP0_
            235.0  235.0   clock network delay (propagated)
            475.0  710.0 v input external delay
        1    7.5  717.6 v is0_addr[22] (in)
        1   20.6  738.2 v input6213/Y (BUFx3_ASAP7_75t_SL)
       ...
       24   33.1  887.6 v is0_addr_22__fan2_leaf_15707/Y (BUFx6f_ASAP7_75t_SL)
        1   33.5  921.2 v _56761_/Y (AO32x1_ASAP7_75t_SL)
       ...
        1   36.4 1188.2 ^ _63062_/Y (AO332x1_ASAP7_75t_SL)
            207.1 1259.1   clock network delay (propagated)
            -35.0 1224.1   clock uncertainty
            -16.7 1207.4   library setup time
                   19.2   slack (MET)

Own checks of the final layout (``make grade-checks``, ``make
grade-report-vt-test``). The views of the grade (``make views views-check
views-clock views-test REVISION=mou_950`` with the grade's constraints) passed,
the models within 1.6 ps of flat timing at SS and FF and the hand-off
constraints on all 713 ports (integration notes, 950 MHz speed grade).

============================================= ===============================================
Check                                         Result
============================================= ===============================================
clock insertion, SS (limit 350 ps)            186.2 to 264.7 ps
port registers from the mean arrival, SS, FF  at most 15.5 ps, 12.0 ps
clock slew, SS                                at most 108.4 ps
SLVT share of the final netlist (limit 28%)   17.7% of 45,199 cells (RVT 67.9%, LVT 14.4%)
utilization after placement                   48.0%
scan shift through every chain                PASS, 8 chains (7 x 921 or 922, 1 x 53)
reset with four-state values                  PASS
final netlist against the RTL                 EQUIVALENT in 7 s
spare cells                                   PASS: 632 spares, 111 ties; alias 25.4 um,
                                              arbitration 21.8 um, common 33.4 um, rare 79.4 um
============================================= ===============================================

Not checked
-----------

DRC ran on 79 of the 392 windows, as in every run. IR drop, power and the
macro paths rest on typical-only SRAM views. The grid model above is the
router's drop analysis with the 850 MHz run's powers scaled, not the sign-off;
only the chosen grid and attempt 2's went through sign-off. A denser M6 over
the central channel alone was not tried.
