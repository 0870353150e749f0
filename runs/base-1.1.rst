Base with spare cells (release 1.1)
===================================

The base was laid out again from the frozen RTL with spare cells, on the
outline, pins, macros and power grid of release 1.0. The layout was built from
the stage scripts of commit 3307931, and the full sign-off ran on it with
``--record`` (``runs/signoff.csv``, rows ``mou``). It gave SIGNOFF PASS, 28
checks passed and 6 not applicable.

Spare cells
-----------

``flow/spares.tcl`` adds 30 islands after the scan stitch (specification, Spare
cells). ``make report-spares`` on the final layout::

    spares: alias_trap has 11260 cells, 10 islands
    spares: bank_arbitration has 470 cells, 4 islands
    spares: 632 free spares of 24 kinds, 0 taken by changes, 111 tie cells; spares and ties are 1.71% of 43559 cells and 1.31% of the cell area
    spares: alias_trap       11370 cells, nearest AND3   at most   27.4 um (limit 30.0) ok
    spares: bank_arbitration   471 cells, nearest AND5   at most   20.4 um (limit 30.0) ok
    spares: rows, 19889 points, nearest AO221  at most   28.9 um (limit 35.0) ok
    spares: rows, 19889 points, nearest OA332  at most   78.4 um (limit 80.0) ok
    spares: PASS

The lines shown are the worst kind of each group. Of the common kinds, every
cell of the alias compare-to-trap logic has one within 23.9 um. The cone of
that logic holds the compares of all 64 entries and reaches the trap drivers
at the east edge, so it spans the die, and ten islands were needed to keep
every kind within 30 um of it. ``make report-spares-test`` removes every AO32
spare and the first island from a copy of the layout, and the report refuses
it for the missing kind and for the distance.

Placement, first try. With four islands per hot unit the alias logic was up to
77 um from the rare kinds, because its cone also holds the trap drivers at the
east edge. The islands are now placed by covering the cells (farthest point
first, then the middle of the nearest cells), which gave the figures above.

Cost in timing and how it was won back
--------------------------------------

With the spares in place, the router's timing of the issue compare fell from
+41.3 ps (release 1.0, path-group record) to +35.4 ps, and the block from
+41.0 to +35.3 ps. The spares were left where they were, and the step that the
path-group record proposed was applied after the routed repair
(``flow/issue_compare.tcl``): RVT cells on the issue compare's paths within
50 ps go to LVT. The other half of that step, putting the loads with slack to
spare of each wide net behind a buffer, was tried in three scratch runs of the
route stage on the same clock-tree database, with the script variant kept
outside the repository. Each lost slack, so it was dropped:

========================================== ================ ===============
Route stage variant                        Cells to LVT     Block setup
========================================== ================ ===============
LVT within 60 ps, 61 nets split            190              +3.1 ps
LVT within 45 ps, 34 nets split            93               -1.2 ps
LVT within 50 ps, 7 nets split             165              +5.0 ps
LVT within 50 ps, no split                 165              +38.2 ps
========================================== ================ ===============

The new buffers lost 33 to 39 ps on paths that were not the issue compare's.
Why was not traced further.

Static IR drop
--------------

The first full sign-off of the spare base failed one item::

    FAIL  ir           1 of 2 items passed, 880 s
            fail drop/VSS: 2.066 % (at most 2), 14.5 mV at macro_clock_buffer_21 (106.056, 66.96)

The nine worst VSS nodes all lie on one row of the 6 um channel between the
store-data macros of copies 1 and 2 (x 105.0 to 111.0 um). Within 12 um of it
the two macros draw 9.4 mW, and three BUFx12 macro clock buffers stand on
those channel rows. In release 1.0 the same buffer stood at the channel's east
side and the drop was 1.93%. The spares draw 4.3 uW in all, so they are not
the cause. The store-data macros' clock buffers are now BUFx6f
(``flow/cts.tcl``). That also moved the tree enough that the issue-compare
step swapped only 7 cells on the next build, and the block's router timing
rose to +49.4 ps. An ``--only ir,slack,clocks`` run
then gave::

    drop/VDD  1.8711 % (at most 2), 13.1 mV at u_store_data.g_copy[0].u_high.u_macro (83.888, 79.968)
    drop/VSS  1.9591 % (at most 2), 13.7 mV at macro_clock_buffer_21 (106.056, 66.42)

The margin on VSS is 0.04 points, and it rests on typical-only SRAM views.

A first run also failed gatesim, equiv, rtl, structure, crossings, power and
parasitics with one cause: each island's tie net had the name of its tie cell
(``spare_00_tie_0``), which the simulator's netlist reader refuses. Tie nets
are now ``spare_NN_low_N``.

Results
-------

============================================== ============ ============
Figure (sign-off)                              Release 1.0  Release 1.1
============================================== ============ ============
setup slack, func SS                           +49.2 ps     +51.1 ps
hold slack, func FF                            +9.1 ps      +10.4 ps
scan shift setup, SS                           +865.3 ps    +862.4 ps
static IR drop VDD / VSS                       1.87 / 1.93% 1.87 / 1.96%
placed cells                                   42,703       43,559
cell area                                      6,061 um2    6,141 um2
leakage power (TT)                             \-           2.94 mW
clock skew / port skew                         48 / 28 ps   45 / 30 ps
DRC beyond stock rules (79 of 392 windows)     0            0
router violations                              0            0
============================================== ============ ============

The worst setup path of the sign-off is now ``hw0_hit`` into the enable of an
alias entry's clock gate, at +51.1 ps; the router's timing of the issue
compare is +50.4 ps (``make report-groups``). A rebuild of the base from the
floorplan stage on gave the same final DEF checksum.

The final netlist's threshold shares (``make report-vt-final``) are 79.5%
RVT, 5.0% LVT and 15.5% SLVT of 43,559 cells. The 7.4% given before came from
the placement of release 1.0, before the clock tree, the repairs and the
spares.

Not checked
-----------

DRC ran on 79 of the 392 windows, as in every run. IR drop, power and the
macro paths rest on typical-only SRAM views. The spare flip-flops were never
clocked in any simulation, since nothing reads them.

Excerpt of the sign-off run's summary (``signoff run signoff/mou.toml --record``)::

    PASS  slack        36 of 36 items passed, 270 s
    PASS  drc          3 of 3 items passed, 1049 s
    PASS  mutants      2 of 2 items passed, 1073 s
    PASS  ir           2 of 2 items passed, 1122 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS mou: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
