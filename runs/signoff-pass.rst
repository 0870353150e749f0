Sign-off pass of the base layout
================================

``signoff run signoff/mou.toml -j 8 --record`` on the layout that ``make
final`` built at commit deb309f (RTL of commit 05af03d, signal routing from
M2). The run took 18 minutes, and its figures replace those of the first
run in ``runs/signoff.csv``.

::

    PASS  crossings    8 of 8 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 79 of the die's 392 windows; --seed draws others
            note: 91735 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS mou: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Cause and fix
-------------

The first run's one DRC marker (V0.M1.AUX.3 at 33.70, 81.67) was a signal wire
that the router had laid on M1 across the M1 stub of a cell pin, which left the
pin's M1 wider than the V0 under it. Detailed routing now starts at M2, inside
the M1 to M7 range of the requirements, and pins keep their M1 access. The
crossings had been listed after the first run.

============================== ================ ================
Figure                         first run        this run
============================== ================ ================
setup slack, func SS           +49.2 ps         +49.2 ps
hold slack, FF                 +9.5 ps          +9.1 ps
DRC markers beyond stock       1                0
stock-rule markers (not judged) 92,042          91,735
static IR drop, VDD / VSS      1.75% / 1.93%    1.75% / 1.93%
mutants, all / control         90% / 85%        100% / 90%
lines, branches covered        98.0%, 97.1%     98.0%, 97.6%
clock latency (mean, SS), skew 227 ps, 47.1 ps  228 ps, 48.0 ps
power (workload)               121.9 mW         121.9 mW
verdict                        SIGNOFF FAIL     SIGNOFF PASS
============================== ================ ================

Repeat from a clean checkout
----------------------------

``make signoff`` in a fresh clone of commit 23bfc79 rebuilt every stage from the RTL
to GDS and the views, ran the project's own checks, and ran the full sign-off:
``SIGNOFF PASS``, with the record check passing (every main figure within 2% of
``runs/signoff.csv``). Lock was not applicable there, because the clone stood
outside the project's folder.

What went unchecked
-------------------

The deck samples 79 of 392 windows of 10 um on each run. Runs with ``--seed
2`` and ``--seed 3`` on a layout built the same way passed drc and routing too.
A whole-die run of the deck's via rules (V0 to V9, in 20 um tiles) found no
V0.M1.AUX.3 after the fix and two before it (the second at 194.18, 88.42, in a
window the first run had not sampled). It also found 1,452 M4.W.3 markers on
the grid's via4 pads over the six register-file macros, inside their M4 pin
shapes; sign-off does not judge them. The deck's transistor and cell-layer
rules were not run over the whole die. IR drop, power and the macro paths rest
on the SRAMs' typical-only views and are estimates. Two control mutants
survive: one changes a reset value that no output reads for a cycle, the other
lies in an APB state that no legal input reaches (test plan, section on
mutants).
