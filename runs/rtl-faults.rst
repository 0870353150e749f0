RTL faults and the drop at SS: every level laid out again
=========================================================

Two RTL faults were mended in every level, and the static drop is now judged
at the targets' corner, SS 0.63 V 100 C, where 2% is 12.6 mV. Each level was
laid out again from the mended RTL with the scripts and settings of commit
d940106, and each gave ``SIGNOFF PASS`` in a full sign-off run with
``--record`` (table below).

The faults
----------

A replayed store miss held a fill beat or an eviction request for ever. The
store buffer compared the store whose hit way arrived in a cycle with the
waiting beat's or request's line even when the miss or rollback of that cycle
dropped it. The registered check then held the request, the replayed store
held it again two cycles later, and the replayed bundle's load took the
beat's banks in between. The same term raised ``tr_conflict`` for a store that
was being dropped. The arriving store now counts only when it is kept (commits
0e69716 and d894310). The second commit gates each entry's compare rather than
the two OR results, so that the lines that the 64 KB derivative's locked
mutant ``fill_check_ignores_committed`` matches keep their form; with the
first form that mutant no longer applied.

The control outputs reached their reset values one ``clk`` or ``pclk`` edge
late. The registers behind ``is_stall``, ``ld<s>_valid``, ``tr_trap``,
``tr_conflict``, ``fl_ready``, ``ev_req_ready``, ``ev_valid``, ``pready``,
``pslverr`` and ``prdata`` reset synchronously on the synchronizers' output,
so they changed at the third edge after the reset fell, and a transfer offered
in the cycle before was taken and lost. These ports are now gated by the
synchronized resets directly.

Bench
-----

New directed cases (commit 32dd558), run on the RTL before and after the mend:

============================== ============================================ ==========
Case                           Before the mend (aaffe5b)                    Mended
============================== ============================================ ==========
fill_evict, replayed store     beat 0 not written while the store missed    pass
on a line being filled         each replay; tr_conflict high 12 cycles
fill_evict, replayed store     beat 0 never offered; tr_conflict high 14    pass
on a line under eviction       cycles
reset_core, outputs from the   is_stall low, ld_valid, ev_valid,            pass
second ``clk`` edge            fl_ready and ev_req_ready high between
                               edges 2 and 3
reset_apb, outputs from the    pready high and prdata at the ID between     pass
second ``pclk`` edge           edges 2 and 3
============================== ============================================ ==========

The same errors came at 64 KB, and in Verilator. On the mended RTL every run
passes: 11 of 11 at 32 KB, 12 of 12 at 64 KB, 11 and 12 for revisions A and B,
in the simulator and in Verilator. The four-state power-up check on the APB
outputs cannot fail in RTL simulation, since an unknown reset takes the
registers' normal branch; the power-up case catches the fault through an ID
read offered during the reset. The netlist reset simulation (``make
reset-x``) passes on every level.

The 64 KB fill's double reads (about 3.6% of beats in fill_evict, listed as
open before) came from the same term. A count of reads and beats in a scratch
copy of the RTL (not committed) gave 2,180 reads for 2,104 beats in
fill_evict before the mend and 2,184 for 2,184 after. Only the rows run still
reads 12 beats twice, in the replays that let a clean victim's old line hit on
purpose.

The drop at SS
--------------

The power and ir steps of the sign-off, at SS, on the layout of release 1.5's
scripts with the mended RTL and on trials:

================================= =============== ================================
Layout                            VDD / VSS       Worst
================================= =============== ================================
base, M6 0.288 um at 5.4 um       2.31% / 2.33%   store-data macros
base, M6 0.576 um at 3.6 um       1.56% / 1.75%   store-data macros
  (first form of the mend)
base, the same, final RTL         1.66% / 2.02%   macro clock buffer, VSS
950 MHz, M5 at 5.4 um             1.74% / 2.06%   clock buffer, VSS
950 MHz, M5 at 2.7 um             1.73% / 1.93%   (first form of the mend)
64 KB, M5 at 5.4 um               2.26% VDD       macro clock buffer
64 KB, M5 at 2.7 um               2.18% VDD       store-data macro
  (first form of the mend)
64 KB, store-data straps at       2.01% VDD       store-data macro
0.72 um, three via columns
64 KB, store-data straps of       1.95% / 1.48%   store-data macro
0.408 um, four via columns
compact (unchanged grid)          1.68% / 1.61%   (first form of the mend)
low-power at SS                   1.04% / 0.98%   (first form of the mend)
================================= =============== ================================

The drop at a clock buffer is local: within 2 um of the worst cell the drop
falls by 4 to 6 mV, since the buffer's current runs along the M1 and M2 rails
to the nearest M5 strap pair. At a store-data macro most of the drop lies
between the macro's M4 pin strips and the straps above them. A second set of
M8 straps was also tried on the base; the grid generator did not build it, so
that trial says nothing about M8.

The base and the levels built on its floorplan (revisions A, B and A on metal,
and the low-power revision) now have M6 straps of 0.576 um at 3.6 um and an M5
mesh of 2.7 um. The 64 KB derivative adds store-data straps of 0.408 um with
up to four vias onto each pin strip. The compact derivative keeps its grid.

Change order A on metal
-----------------------

The hand-made mapping of release 1.5 names that base's instances and nets. It
stays in the tree as ``eco/a_metal/patch_release_1.5.tcl`` and runs at commit
049bcf0. On the new base the computed patch placed two AO21 and two NOR2
spares about 140 um from the group register logic and missed setup by 102 ps
on M2 to M4. The new mapping adds no gate: each slot's trap complement is one
AO32 of its three class terms, and revision A drops the load-load term, so the
AO32's load-load input takes another of its own terms. A first mapping that
moved the wrong input of slot 1 was refused by the equivalence check of the
final netlist (NOT-EQUIVALENT). On the final base the stage changed M2, V1, V2
and M3 (``make gds-layers-mou_eco_a_metal``: PASS), the final netlist is
equivalent to revision A's RTL, and the changed endpoints keep +99.5 ps at SS in
the stage's timing.

The route stage now mends slew on the final wires (commit d940106). The
base's full run on its layout with the 2.7 um mesh failed the electrical check with two pins
at 333 ps against the 320 ps limit at SS, on a net that the full route after
the routed repair had laid longer than the repair saw. The stage resizes or
buffers only the nets over their limit and routes those again; on the base
it resized one cell, and on every other level it changed nothing, so the
950 MHz, compact and 64 KB layouts stayed bit for bit the same.

Sign-off
--------

Each row is ``signoff run signoff/NAME.toml -j 3 --record`` or ``-j 4
--record`` on the layouts of commit d940106, 35 to 52 minutes each with two or
three runs side by side; the records are in ``runs/signoff.csv``. The low-power
revision's power and drop are at TT, where its goal is set, and the last row is
``signoff run signoff/mou_lp_ss.toml -j 4 --record`` on the same layout, with the
drop and the power at SS (28 minutes). Setup is at SS, hold at FF, the 950 MHz grade
at 1.052 ns.

===================== ====================== ========== ========= ========== ================== ========== ===
Level                 Verdict, checks passed Setup (ps) Hold (ps) Shift (ps) Drop VDD / VSS (%) Power (mW) DRC
===================== ====================== ========== ========= ========== ================== ========== ===
base                  PASS, 28               +50.3      +9.3      +867.9     1.54 / 1.73        120.7      0
revision A            PASS, 29               +49.9      +9.3      +867.9     1.54 / 1.73        120.7      0
revision B            PASS, 29               +50.0      +9.3      +908.2     1.54 / 1.73        120.7      0
A on metal            PASS, 29               +50.3      +9.3      +867.9     1.54 / 1.73        120.7      0
950 MHz               PASS, 29               +20.7      +3.6      +740.9     1.72 / 1.94        134.6      0
compact               PASS, 29               +49.4      +6.1      +865.4     1.66 / 1.60        120.5      0
64 KB                 PASS, 28               +40.1      +10.9     +841.4     1.95 / 1.48        167.3      0
low-power             PASS, 29               +28.5      +10.6     +870.7     0.50 / 0.67        81.4       0
low-power, drop at SS PASS, 29               +28.5      +10.6     +870.7     0.61 / 0.82        79.6       0
===================== ====================== ========== ========= ========== ================== ========== ===

Last lines of the runs, and the drop items of the base and the 64 KB
derivative (``report.json`` of each run)::

    SIGNOFF PASS mou: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mou_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mou_eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mou_eco_a_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mou_950: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mou_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mou_64k: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mou_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mou_lp_ss: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    mou      drop/VDD 1.544 % (at most 2), 9.73 mV at u_store_data.g_copy[0].u_low.u_macro (83.888, 59.088)
    mou      drop/VSS 1.7314 % (at most 2), 10.9 mV at u_store_data.g_copy[1].u_high.u_macro (99.968, 79.2)
    mou_64k  drop/VDD 1.9519 % (at most 2), 12.3 mV at u_store_data.g_copy[1].u_low.u_macro (173.614, 9.648)
    mou_64k  drop/VSS 1.481 % (at most 2), 9.33 mV at u_store_data.g_copy[2].u_low.u_macro (189.694, 8.88)

The base and the 64 KB derivative have no start layout, so their frozen check
does not apply (28 checks). The bench and mutants figures are those of release
1.5: workload 1.9115 accesses a cycle (1.8905 at 64 KB), lines 98.04%, branches
97.62%, mutants 100% and control mutants 90%, the same two survivors.

Own checks on these layouts: views-check PASS for all eight levels (section
Hand-off views); eco-checks
(frozen, clock, SLVT, scan shift, reset-X, final equivalence), eco-proof-test,
check-frozen-test and gds-layers-test PASS; the low-power revision's gate
activity and its test, and macro-clock-slew-test, PASS; ``make model-deep``
passes in 999 s with 5,793,748 states. report-spares fails in the base, the
grade, the compact derivative and the low-power revision, and reset-x-test
fails (What is open).

Hand-off views
--------------

The views of every level were written again from the signed-off layouts and
checked, with ``make views views-check views-clock`` (``k64-`` targets and
the grade's constraints where they apply), four threads each, three levels
side by side, 79 to 102 s a level. Each level's final DEF has the SHA-256
that its sign-off run records among its inputs. The views that the section
above counted for the base, revisions A, B and A on metal and the low-power
revision had been written before the route stage's slew repair of commit
d940106 and read the layouts before it; these replace them. Every level gives
``views-check: PASS`` and ``views-clock: PASS``. Model - flat is the largest
difference between a model's slack and the flat block's over the port groups
at SS, TT and FF; the clock figures are the ``clock:`` lines of the
functional mode:

============ ========= ============== =============== ================ ==============
Level        DEF       Model - flat,  clk insertion,  Port registers,  Farthest from
             SHA-256   all / outside  SS (ps)         mean, SS / FF    the mean,
                       hit way (ps)                   (ps)             SS / FF (ps)
============ ========= ============== =============== ================ ==============
base         d077c325  7.2 / 0.7      188.3 to 270.2  231.3 / 147.2    24.8 / 15.9
revision A   69f62ec4  7.2 / 0.7      188.3 to 270.2  231.3 / 147.2    24.8 / 15.9
revision B   57a9a9dc  7.2 / 0.7      188.3 to 270.3  231.3 / 147.2    24.9 / 16.0
A on metal   a3603f15  7.2 / 0.7      188.3 to 270.2  231.3 / 147.2    24.8 / 15.9
950 MHz      c69db938  1.4 / 0.7      189.0 to 265.0  219.6 / 145.0    21.6 / 22.6
compact      edc53214  7.5 / 0.7      177.2 to 271.5  229.6 / 145.4    35.9 / 21.0
64 KB        7a6f67dc  3.5 / 3.5      185.8 to 260.8  225.9 / 142.0    23.6 / 11.2
low-power    eaf623ca  3.7 / 0.7      190.5 to 283.5  231.3 / 148.1    27.5 / 19.1
============ ========= ============== =============== ================ ==============

The base's ``clock:`` lines at SS::

    clock: func slow clk insertion 188.3 to 270.2 ps at 6478 pins (28 of macros), latest u_store_buffer.g_entry[1].dword_q[29]$_DFF_P_/CLK
    clock: func slow pclk insertion 56.1 to 66.9 ps at 54 pins (0 of macros), latest u_apb.prdata[2]$_DFF_P_/CLK
    clock: func slow clk port registers 5245, arrival 206.5 to 251.1 ps, mean 231.3 ps, farthest 24.8 ps from it
    clock: func slow pclk port registers 48, arrival 60.9 to 61.9 ps, mean 61.3 ps, farthest 0.6 ps from it

The budgets count from these reference registers, at SS (``budgets:`` lines):

============ ============================================ ============= ===================================
Level        ``clk`` reference                            early / late  ``pclk`` reference, early / late
============ ============================================ ============= ===================================
base, A,     ``u_alias.g_entry[17].dword_q[30]``          209.3 / 248.6 ``u_apb.mode_value[0]``, 56.5 / 66.3
A on metal
revision B   ``u_alias.g_entry[17].dword_q[29]``          209.4 / 248.6 ``u_apb.counter_select[0]``,
                                                                        58.0 / 68.2
950 MHz      ``u_alias.g_entry[54].dword_q[25]``          199.2 / 238.4 ``u_apb.prdata[8]``, 56.7 / 66.5
compact      ``u_alias.g_entry[24].mask_q[7]``            207.8 / 250.2 ``u_apb.prdata[14]``, 55.8 / 65.6
64 KB        ``u_store_buffer.g_entry[24].dword_q[25]``   204.8 / 243.3 ``u_apb.prdata[12]``, 55.9 / 65.7
low-power    ``u_alias.g_entry[15].mask_q[2]``            210.7 / 253.4 ``u_apb.prdata[10]``, 57.0 / 66.8
============ ============================================ ============= ===================================

Other figures of these layouts that the integration notes and the
specification give, and where they come from:

* Port slacks under the source constraints (``check/source_func.slacks`` of
  each views folder, the router's parasitics). In revision B the issue inputs
  keep 33.9 ps at ``is0_addr[3]`` against the base's 53.2 ps: the path runs
  through B's new stall logic (``eco_b_cell_174`` to ``178``) to
  ``u_control.is_stall``. The sign-off's timing of the same path reads
  +56.6 ps, with 22.4 ps less arrival, 2.3 ps of it from its own reference
  register; its parasitics of the path's nets are lower (``eco_b_cell_174``
  drives 10.2 fF there against 11.5 fF in the router's).
* The sign-off runs' ``port_skew`` item of the base at SS: mean 227.5 ps over
  5,085 port registers, the latest 23.1 ps after it.
* Pin loads in the SS and FF models (``clk`` 2.6 and 3.1 fF in the base), the
  ``hw*_way`` wires in the base's final DEF (94.4 to 112.2 um, to buffers at
  x = 89.0 to 94.2 um) and the pin places in the abstracts.
* The chain trace of the four 850 MHz revisions' final netlists (6,502 flops,
  6,518 in revision B, the same chain lengths as before). ``make scan-shift``
  passed on the base, and the change orders' checks on A, B and A on metal,
  on these layouts.
* ``make k64-report-macro-clock``, ``make lp-report-macro-clock``, ``make
  lp-report-groups``, ``make report-spares`` and ``make lp-report-spares``
  (the last two fail on the spare reach listed below, and were run for their
  figures).
* The power split of the base's, the low-power revision's and its SS run's
  reports by ``flow/power_breakdown.py``. The script's title line reads
  "corner TT" for every run, the SS runs included; the figures are the
  runs' own.

The base's pins are placed from the netlist at each layout. The layouts of
the mended RTL therefore place them differently from the layouts before the
mend, although every pin keeps its edge and the derivatives keep the base's
order. ``pclk`` now enters at y = 71.24 um, where the integration notes gave
72.20 um from the release 1.1 layout; the compact derivative's first west pin
is ``is0_signed`` at 44.892 um, where they gave ``is1_addr[16]`` at
42.300 um; and the 64 KB derivative's ``fl_index[7]`` stands at
x = 237.804 um, where they gave 210.396 um. A chip floorplan made from an
earlier abstract must take the new one.

What is open
------------

* The spare islands of the new layouts miss the spare plan's reach, which
  the layouts before the mend met (except the grade's 79.4 um): a row point of
  the base lies 82.2 um from the rarest kinds (limit 80 um), and the
  bank-arbitration cells of the grade, the compact derivative and the
  low-power revision lie up to 34.5, 41.0 and 33.9 um from an island of every
  kind (limit 30 um; the compact's alias-trap cells too). The 64 KB
  derivative meets its plan. Revision A on metal needs no spare. The islands
  were not placed again.
* ``make reset-x-test`` fails. Its broken netlist ties the reset term of the
  register behind ``ev_valid``, but synthesis now takes that register's hold
  term from the gated output, which carries the reset, so ``ev_valid`` stays
  known and the reset-X run passes. The reset-X check itself passes on every
  level and was not seen to fail on a netlist of this RTL.
* The 64 KB derivative's congestion was not counted again.
* The pins of every level stand elsewhere than on the layouts before the
  mend (section Hand-off views), so a chip floorplan made from an earlier
  abstract does not fit these layouts.
* The hand-off views were written and checked for every level (``make views
  views-check``: PASS, section Hand-off views), but no release was cut from
  these layouts.
