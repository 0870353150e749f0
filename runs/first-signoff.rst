First full sign-off of the routed layout
========================================

``signoff run signoff/mou.toml -j 8 --record`` on the layout that ``make
final`` built from commit 05af03d (64 alias entries, 35,323 synthesized cells,
routed with no router violations). The run took 15 minutes. Its figures are in
``runs/signoff.csv``.

Verdict
-------

``SIGNOFF FAIL``: 26 checks passed, two failed (crossings, drc), six were not
applicable (frozen, antenna, rebuilt, levels, faults, record).

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 106 crossings with no [[crossing]] entry
    FAIL  drc          3 of 4 items passed
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
            the direction perpendicular to the M1 length' at (33.70, 81.67) in mou
            note: the deck ran on 79 of the die's 392 windows; --seed draws others

Figures
-------

============================== ================================= =================
Figure                         Value                             Limit
============================== ================================= =================
setup slack, func SS           +49.2 ps                          0
hold slack, func FF            +9.5 ps                           0
setup and hold, shift          +864.9 ps, +9.5 ps                0
clock latency (mean, SS)       227 ps; own script: 182 to 266 ps 350 ps
clock skew, port skew          47.1 ps, 28.5 ps
clock pin slew at TT           32.5 ps                           60 ps
static IR drop                 VDD 1.75%, VSS 1.93%              2%
power (workload)               121.9 mW, of it macros 109.7 mW
router violations              0
DRC markers beyond stock       1                                 0
lines, branches covered        98.0%, 97.1%                      90%
mutants caught                 90% (all), 85% (control)          85%, 70%
die                            275.13 x 138.78 um (38,183 um2)
placed cells, utilization      42,702, 48.5%
============================== ================================= =================

The IR drop and power are estimates: the SRAM models are typical only, and
their power is that of their Liberty and of the limits' budget per macro. The
macro timing paths are also estimates on the typical views, derated by 10%.

Causes and what followed
------------------------

The crossings had no entries yet. The configuration now lists both reset
synchronizers, the reset states passed between the domains, the four handshake
toggles, and MODE and the counter snapshot as qualified data; ``--only
crossings`` then passed (8 of 8 items).

The DRC marker is one via that the deck refuses and the router accepted. It is
being cleared at its cause; until then it stands in ``signoff/pending``.

The six surviving mutants are within the bars, and each is getting a better
test.
