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

Own checks on these layouts: views-check PASS for all eight levels; eco-checks
(frozen, clock, SLVT, scan shift, reset-X, final equivalence), eco-proof-test,
check-frozen-test and gds-layers-test PASS; the low-power revision's gate
activity and its test, and macro-clock-slew-test, PASS; ``make model-deep``
passes in 999 s with 5,793,748 states. report-spares fails in the base, the
grade, the compact derivative and the low-power revision, and reset-x-test
fails (What is open).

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
* The integration notes' clock and port figures of each level, and the
  specification's result figures, name the runs before the mend and were not
  measured again. The 64 KB derivative's congestion was not counted again.
* The hand-off views were written and checked for every level (``make views
  views-check``: PASS), but no release was cut from this commit.
