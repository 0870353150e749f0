Low-power revision: gated macro clocks on the base's slot
=========================================================

The low-power revision ``mou_lp`` (specification, Low-power revision) is the
base with a clock gate in front of each of its 28 macro clock pins, on the
base's die, pins and pin order. Its recorded full sign-off run gives
``SIGNOFF PASS`` with 81.219 mW on the workload at TT against the goal of
88.0 mW (the base: 121.898 mW), setup +39.3 ps at SS and hold +8.2 ps at FF.
The layout was built with the scripts and settings of commit b1488f7, and
the sign-off ran on it with ``--record``. Power and the drop rest on the kit's macro models and the
limits' per-macro budgets, so they are estimates. The saving on a macro clock
pin rests on the model drawing its full 1.345 pJ on every edge. A real macro
draws less while it is deselected, so that part of the saving is an upper
bound.

RTL configuration
-----------------

The define ``MOU_LOW_POWER`` selects the configuration (commit 49bb756). The
seven released levels were synthesized again from the changed RTL, and each
netlist was compared byte for byte with release 1.4's:

==================== ============= =============
Level                Release 1.4   This RTL
==================== ============= =============
mou, mou_compact     728c2ddd4290  728c2ddd4290
mou_eco_a, A metal   380a531538cc  380a531538cc
mou_eco_b            927cfa8bd464  927cfa8bd464
mou_950              13bce2e277b2  13bce2e277b2
mou_64k              8e49211e0767  8e49211e0767
mou_lp               (new)         41820fae0478
==================== ============= =============

The figures are SHA-1 of ``build/LEVEL/synth/mou.v``. The revision's netlist
has 35,284 cells, 124 of them ICGx1 (the base's 96 and the 28 new gates). It is
equivalent to the configuration's RTL after synthesis, placement and on the
final layout (``make lp-equiv-synth lp-equiv lp-equiv-final``, 4 s each), and
the sign-off's own equivalence passes. The change orders' patches apply to
the changed sources with offsets and no fuzz.

The locked bench runs on the revision's RTL through ``make lp-bench``, which
gives the file lists and the base's 11 runs on the command line: 11 of 11
pass. The sign-off's bench, coverage and mutants of the recorded run give
the base's figures: workload 1.9115 accesses per cycle, lines 98.04% and
branches 97.62% (the base 98.03% and 97.60%), mutants 100% and control
mutants 90% (the base's two survivors).

Read data
---------

``make xmodel-bench`` runs the base configuration's 11 runs with models of
the kit's rule (``tests/models``), which drive read data unknown after every
clock edge without a read: 11 of 11 pass, so no consumer uses held data.
The models fail the project's own holding models in their self-test
(``make xmodel-model-test``), and a copy of the RTL whose load slot 0 takes
its row a cycle late fails the bench with them (``make xmodel-bench-test``,
0 of 11 runs pass, 209 ``ld0_data`` errors). That copy also fails with the
holding models in 10 of 11 runs, so it shows the models at work more than it
shows a case that only they catch.

Enable duty
-----------

``make lp-duty-revision`` runs the workload on the revision's RTL with a
monitor bound into the macro wrappers. The duty is the fraction of rising
edges of ``clk`` at which the enable is high. The edges are those that reach
the macro's clock pin through its gate, over the whole run, and the last
column is the sign-off's toggle rate at that pin over twice the clock
frequency:

========================== ===== ======== ======== ========== ========
Macro port                 Pins  Window   Run      Edges, RTL Sign-off
========================== ===== ======== ======== ========== ========
bank 0, way 0              1     0.6030   0.5574   0.5580     0.5574
bank 0, ways 1 to 3        3     0.3777   0.3431   0.3437     0.3431
bank 1, way 0              1     0.5905   0.5471   0.5477     0.5471
bank 1, ways 1 to 3        3     0.3445   0.3165   0.3172     0.3165
bank 2, way 0              1     0.5920   0.5502   0.5508     0.5502
bank 2, ways 1 to 3        3     0.3560   0.3263   0.3269     0.3263
bank 3, way 0              1     0.5985   0.5603   0.5609     0.5603
bank 3, ways 1 to 3        3     0.3555   0.3273   0.3279     0.3273
load copy 0, read          2     0.1913   0.1679   0.1681     0.1679
load copy 1, read          2     0.1918   0.1694   0.1696     0.1694
drain copy 2, read         2     0.4750   0.4376   0.4382     0.4376
store data, write          6     0.4780   0.4376   0.4380     0.4376
========================== ===== ======== ======== ========== ========

The window is the bench's measuring window of 4,000 cycles and the run all
4,824 cycles. Each row holds for every pin that it counts: both macros of a
copy and all three ways 1 to 3 of a bank have the same duty.

The load copies' read enables are the buffered matches: 765 and 767 of the
4,000 window cycles, 810 and 817 of the run's. Loads read all four ways of
their bank, while drain, fill and eviction enable one way, which the
workload's lines hit in way 0. The RTL counts three more edges than enabled
cycles at the data macros, from the cycles before reset, when the enable is
unknown. The sign-off's activity covers the whole run, as its ``[power]``
table sets no window.

Power by group
--------------

From the sign-off runs, by ``make power-breakdown`` (``flow/power_breakdown.py``),
in mW at TT:

========================================= ========= =========== ========
Group                                     Base      Revision    Change
========================================= ========= =========== ========
data macros (16, model)                   36.889    14.366      -22.523
store-data macros, read clock and port    13.770    3.589       -10.181
store-data macros, write clock and port   13.782    6.064       -7.718
clock tree cells and their wires          1.834     1.549       -0.285
clock gates (ICG)                         0.031     0.120       +0.089
registers                                 3.519     3.508       -0.011
hold buffers                              0.173     0.081       -0.092
other logic                               6.563     6.627       +0.064
leakage, standard cells                   0.102     0.079       -0.023
leakage, macros                           2.836     2.836       0
the limits' macro budgets (2.5, 0.4 mW)   42.400    42.400      0
total (``power_mw``)                      121.898   81.219      -40.679
========================================= ========= =========== ========

The macro clock pins drew 64.0 mW in the base (28 pins at 2.287 mW) and draw
23.6 mW in the revision. The gates draw 0.120 mW with the base's 96, and the
28 macro buffers switch only when their gates open.

Each kind of gate was judged twice. At the tree, the router's power report on
the workload's activity (``flow/report_power.tcl`` on ``cts.odb``, with the
base's sign-off activity and each gated branch scaled by its enable's duty,
an estimate that shows each kind's saving by construction) gave the first
column. On the final layout, the sign-off's own power step ran on copies with
each kind's enables tied high (``make lp-measures``), which simulates the
gated netlist again:

==================================== ================ ================
Gates held open                      At the tree      Sign-off
==================================== ================ ================
none                                 80.850 mW        81.219 mW
data macros (16)                     103.619 mW       103.94 mW
store-data write (6)                 88.648 mW        88.996 mW
load-copy read (4)                   88.535 mW        88.887 mW
drain-copy read (2)                  83.449 mW        83.811 mW
all (the base's clocking)            121.700 mW       121.898 mW (base)
==================================== ================ ================

Every kind shows its gain and is kept. Without the write gates or without
the load-copy read gates the total is over the goal, so the goal needs both,
as the limits say. With one data macro's gate held open the total is
82.795 mW and still passes the goal, and the own check finds it (Own checks).

Gates in the tree
-----------------

The clock tree stage takes the 28 gates off the clock net before the tree is
built, and then hangs each one on the input net of the parent of the leaf
nearest its macro pin, beside that parent, driving the pin's own buffer. The
layouts below were judged at the tree and then routed:

=============================== ============= ============ ============ ========== =========
Layout                          Slew at TT,   Data pins    Worst setup, Hold       Spare
                                worst pin     from the     SS, flow     buffers    limits
                                              mean, SS
=============================== ============= ============ ============ ========== =========
buffers beside the leaf, ICGx2  71.5 ps       -6.7, +31.1  +31.2 ps     2,408      missed
buffers at the pin, ICGx2       19.8 ps       -0.0, +48.7  +27.1 ps     2,304      missed
buffers at the pin, ICGx4       19.2 ps       -4.3, +36.6  +43.3 ps     2,229      missed
the same, spares after repair   19.1 ps       -10.0, +20.8 +32.2 ps     1,298      met
=============================== ============= ============ ============ ========== =========

Beside the leaf, the two macros of bank 0 whose leaf stands 72 to 82 um from
the pin had 71.5 ps of slew at TT, over the 60 ps limit. The base's own
buffers give 70.6 ps there, and the sign-off's slew check covers only the
registers' clock pins, so ``make macro-clock-slew-test`` now shows the limit
failing on the base's layout (8 pins over 60 ps at TT, its two data macros
and its six shared store-data buffers). At the pin, an ICGx2 drives the long
wire slowly: the farthest pins came 12 ps later and the issue paths lost
21 ps against an ICGx4. The last row is the final layout (Spare cells).

On the final layout, from ``make lp-report-macro-clock``:

========== ================ ====================== ====================== ===========
Corner     Register mean    Data macros, from      Store data, from the   Slew, data /
                            the mean               mean                   store data
========== ================ ====================== ====================== ===========
SS         240.2 ps         -10.0 to +20.8 ps      -7.7 to +4.0 ps        26.1 / 37.9 ps
TT         187.1 ps         -4.3 to +20.7 ps       -5.3 to +4.3 ps        19.1 / 26.4 ps
FF         159.5 ps         -0.4 to +21.3 ps       -3.8 to +5.1 ps        15.9 / 20.3 ps
========== ================ ====================== ====================== ===========

The base's data macros arrive +5.9 to +29.2 ps after its register mean at SS
and its store data +27.1 to +33.1 ps, with 70.6 and 78.0 ps of slew at TT.
The insertion at SS is 195.5 to 278.7 ps (the base's 185.8 to 270.9 ps),
under the 350 ps limit, and the port registers lie within 18.7 ps of their
mean at SS (the base's 31.6 ps). The gates' clock pins load the tree's feed
nets after the tree is built (design review G3). On this tree the sign-off's
clock skew is 32.8 ps and its port skew 17.0 ps, against the base's 45.4 ps
and 29.5 ps.

Spare cells
-----------

The base's plan places the spare islands after global placement. On the
revision's placement the bank arbitration's islands then missed their 30 um
limit by up to 5.0 um for 13 rare kinds, and the alias file's by up to 1.4 um
for 6 (``make lp-report-spares`` on the ICGx4 layout). Placed after the
routed repair, as in the speed grade, every island and row limit is met. Placed
before global routing instead, the limits were met too, with the worst setup
at +33.7 ps and hit-to-trap at +63.5 ps. The final layout places them after
the repair. Its issue-to-hit group keeps +34.4 ps against the base's +50.4 ps,
since the islands beside the alias file's cones stand there after the issue
paths' repair.

Timing
------

Worst path of each report group on the final layout (``make lp-report-groups``,
func mode, setup at SS and hold at FF, the router's parasitics), against the
base's:

================= ============ ============ ============ ============
Group             Setup, base  Setup        Hold, base   Hold
================= ============ ============ ============ ============
issue-to-hit      +50.4 ps     +34.4 ps     +42.7 ps     +27.0 ps
issue-to-buffer   +63.9 ps     +52.1 ps     +15.7 ps     +18.4 ps
hit-to-trap       +92.8 ps     +102.1 ps    +134.1 ps    +110.8 ps
commit-to-flags   +63.4 ps     +84.2 ps     +34.7 ps     +40.3 ps
hit-to-flags      +49.9 ps     +69.6 ps     +33.2 ps     +14.4 ps
hit-to-gates      +51.2 ps     +64.9 ps     +125.2 ps    +123.7 ps
into-macros       +117.5 ps    +164.7 ps    +21.5 ps     +16.9 ps
into-macro-gates  (none)       +126.5 ps    (none)       +133.5 ps
out-of-macros     +392.8 ps    +455.9 ps    +202.5 ps    +190.7 ps
load-data-out     +170.8 ps    +182.5 ps    +37.5 ps     +41.7 ps
apb               +5388.9 ps   +5392.2 ps   +14.8 ps     +13.8 ps
all               +49.9 ps     +34.4 ps     +10.6 ps     +8.9 ps
================= ============ ============ ============ ============

The worst gate enable (``into-macro-gates``) runs from the drain's write claim
to bank 1 way 2's gate. Shift mode gives +859.9 ps of setup. The sign-off's
own figures are +39.3 ps of setup at SS, +8.2 ps of hold at FF and +864.6 ps
in shift.

Drop
----

The static drop is 0.800% on VDD and 0.949% on VSS (the base's 1.87% and
1.96%), with the limits' budgets for every macro. The worst points are
around the store-data stacks of the central channel:

==== ========= ===================== ==================================
Net  Drop      At (um)               Cell
==== ========= ===================== ==================================
VDD  0.800%    121.66, 55.35         logic beside copy 2
VDD  0.788%    89.26, 70.47          a repair buffer beside copy 0
VSS  0.949%    106.27, 63.18         a filler beside copy 1
VSS  0.934%    116.05, 58.32         ``u_store_data.g_copy[2].u_low``
==== ========= ===================== ==================================

Own checks
----------

``make lp-checks`` on the final layout: the floorplan check (slot, 713 pins
in the base's order on every edge, 8 scan chains), clock insertion and port
registers in both modes at SS and FF, the macro clock report with the 60 ps
limit at TT, SLVT 9.7% of the placed cells and 9.5% of the final ones
(limit 28%), the base's spare plan within its limits, scan shift through all
8 chains, no unknown control output after reset, and the final netlist
EQUIVALENT to the RTL. ``make lp-gate-activity`` compares each gated pin's
toggle rate in a sign-off power run with its enable's duty from the RTL
(within 0.02 of the cycles) and each macro's internal power with that duty
(within 0.05): all 28 pins follow their enables. On a copy with bank 1 way 2's
enable tied high it fails (``make lp-gate-activity-test``: the pin has edges
in 1.0000 of the cycles against a duty of 0.3165, at 82.795 mW). On the
base's run it reports 50 misses. The views (GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF, SDC of both modes) agree with flat timing (``make views
views-check REVISION=mou_lp``).

Released levels
---------------

The clock tree stage, the settings and the stamp rule changed. The base was
rebuilt after each change and its final DEF stayed 4158bec20716. A rebuild of
revisions A, B and A on metal, the grade and both derivatives (``make
eco-final grade-final compact-final k64-final``, 12 minutes) gave their
release 1.4 DEFs, b1d869abf668, 818655138d2b, 984314e98538, 7b237a78597f,
83424c95a377 and a142392a9e19.

Sign-off
--------

From the recorded run (``signoff run signoff/mou_lp.toml --record``)::

    PASS  equiv        6 of 6 items passed, 121 s
    PASS  frozen       4 of 4 items passed, 123 s
    PASS  slack        36 of 36 items passed, 140 s
    PASS  clocks       16 of 16 items passed, 400 s
    PASS  power        4 of 4 items passed, 456 s
    PASS  ir           2 of 2 items passed, 615 s
    PASS  drc          3 of 3 items passed, 717 s
    PASS  mutants      2 of 2 items passed, 740 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... synth_cells=35284 die_area_um2=38183 ... power_mw=81.219 period_ns=1.176
      setup_slack_ns=0.039343 hold_slack_ns=0.008249 ...
    SIGNOFF PASS mou_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release bars (``signoff run signoff/mou_lp.toml --release``, on the same
layout) give ``SIGNOFF PASS mou_lp: 30 passed``.

Not run or open
---------------

* The saving on the macro clock pins rests on the kit's models, which draw
  their full energy on every edge, and the drop on the limits' budgets.
* The workload's activity covers the whole run, reset and tail included.
* No logic measure was taken: the enabled registers draw 1.51 mW and the
  clock tree 1.55 mW, and the goal holds without them.

.. image:: ../doc/images/mou_lp_layout.png
   :alt: routed layout of mou_lp on the base's slot

The picture is the final layout, drawn by ``make doc-picture-lp``.
