Change order B on the routed revision A
=======================================

Revision ``mou_eco_b`` adds DRAIN_THRESHOLD (specification, Change order B)
on top of revision A. Its plan was reviewed first; the five faults that the
review found (B1 to B5 in the design review) were fixed in the plan and the
RTL patch before any layout work. The stage ran on the routed revision A with
the scripts of commit d81c596, and ``signoff run signoff/mou_eco_b.toml -j 6
--record`` judged it.

What changed
------------

The new netlist differed from revision A's final netlist at six endpoints
(the APB read data bits 0, 2, 3 and 4, ``pslverr`` and the ``is_stall``
register) and had 16 registers that revision A lacks: the written and held
copies of the register on ``pclk`` (10), the core copy (5) and the registered
threshold compare (1). Two nets of revision A took the new logic, each
mending one endpoint, and the rest was copied from the new netlist down to
nets that revision A already has::

    eco_patch: the edited netlist is proved equal to the new one, registers paired by name
    eco_patch: 90 gates and 16 registers added, 25 gates removed, 17 pins of kept cells connected anew

The new registers took the scan twin of their flip-flop and were hung on the
nearest clock leaf with fewer than 20 sinks: nine on one ``pclk`` leaf, which
then has 20, and one on another, and the six ``clk`` registers on three
``clk`` leaves. Each went into
the scan chain ahead of its nearest register of the same clock and took the
``scan_en`` branch of that register, so chain 4 grew from 921 to 927
registers and chain 7 from 53 to 63. Three of the ``pwdata`` ports that the
block now reads (bits 2 to 4) got an input buffer each, as every port has. No
clock buffer was added.

=============================== ============
Stage figure                    revision B
=============================== ============
cells added by the patch        106
cells added by repair           8
start cells resized             2
cells removed                   25
nets routed again               259
router violations               0
=============================== ============

Slack on the changed paths
--------------------------

============================================ ============ ============
Path (func, SS setup, router's timing)       revision A   revision B
============================================ ============ ============
into the ``is_stall`` register               +102.5 ps    +88.1 ps
worst of the block                           +41.0 ps     +40.9 ps
worst hold (FF)                              +9.3 ps      +9.4 ps
============================================ ============ ============

The stall term joins the register's early inputs, so the late ``cm_rollback``
path into ``is_stall`` gains no gate. Repair of the new nets' slew added four
buffers and resized two inverters. The new APB path from ``pwdata[1]``, which
the block did not read before, met hold by 5.7 ps after global routing. The
stage keeps the start's hold margin (+9.3 ps) on new paths, so four hold
buffers went in there.

Stall figures of the store stream
---------------------------------

``make perf`` on the RTL of each revision (the store-every-bundle stream):

=============================== ========== ========== ============ ============
Figure                          base       A          B at 24      B at 16
=============================== ========== ========== ============ ============
accesses per cycle              1.295      1.295      1.283        1.275
stall cycles                    1,410      1,410      1,434        1,450
buffer-full stall cycles        1,410      1,410      839          921
longest run of stalls           4          4          4            4
=============================== ========== ========== ============ ============

On this stream revision B turns 40% of the buffer-full stalls into short drain
stalls, but it neither shortens the runs of stalls nor raises throughput: a
store in every bundle asks for more drain bandwidth than the macros have, and
the stalls move rather than vanish. The workload stays at 1.91 accesses per
cycle at the reset value, where the buffer never rises above the threshold.

Earlier runs
------------

The first sign-off run of this revision failed ``parasitics``: 43 nets had no
or partial parasitics, all on pins of the new registers. Their names had been
written into the database without the escaped brackets that the netlist
reader gives the start's registers, so timing and extraction took them for bus
bits. The stage now escapes them. The hand-off views of the next build showed
the ``scan_en`` port loaded with 32.2 fF instead of 1.4 fF, because the new
registers' scan enables hung on the port net itself. They now take the
``scan_en`` branch of their chain neighbour. The run after that met hold by
only 6.5 ps on the new APB path, which led to the hold step above. These runs
were stopped and are not in ``runs/signoff.csv``.

Sign-off
--------

The full run passed, with the record written to ``runs/signoff.csv`` under
``mou_eco_b``::

    PASS  frozen       6 of 6 items passed
            note: clock_tree: frozen.except allows 16 changes
    PASS  parasitics   3 of 3 items passed
    PASS  goals        3 of 3 items passed
            eco_instances 116 (at most 300)
    SIGNOFF PASS mou_eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================== ============ ============
Figure                          revision A   revision B
=============================== ============ ============
cells added / removed           3 / 5        114 / 25
cells resized / moved           0 / 0        2 / 0
nets routed again               15           295
setup slack, func SS            +49.2 ps     +48.7 ps
hold slack, FF                  +9.1 ps      +9.2 ps
shift setup slack               +865.3 ps    +897.7 ps
static IR drop, VDD / VSS       1.87 / 1.93% 1.87 / 1.93%
DRC beyond stock (79 windows)   0            0
coverage, lines / branches      98.0 / 97.6% 98.1 / 97.6%
mutants, all / control          96.7 / 85%   100 / 90%
workload, accesses per cycle    1.91         1.91 (1.905)
power (workload)                121.9 mW     121.9 mW
cells synthesized               35,313       35,411
=============================== ============ ============

The two control mutants that survive are those of the base (test plan,
mutants). Sign-off counts 295 nets routed again, against the stage's 259: it
also counts nets whose wires the router moved while routing the others.

Own checks: the macros and the power grid equal revision A's, the clock report
passes in both modes, the scan shift runs through all eight chains on B's
netlist, no control output is unknown after reset, and the equivalence checker
proves the final netlist equal to the revision's RTL (EQUIVALENT in 7 s).

On the release 1.1 base
-----------------------

The stage ran again on revision A of the spare base (``runs/eco-a.rst``), with
the scripts of commit af754c1. ``signoff run signoff/mou_eco_b.toml -j 8
--record`` gave SIGNOFF PASS, 29 checks passed. The patch is the one of
release 1.0 in size: 91 gates and 16 registers added, 25 gates removed, and a
proof of the edited netlist against the new one before layout. The 16
registers again found clock leaves with room (nine on one ``pclk`` leaf, six
``clk`` leaves for the others) and chains 4 and 7 again grew to 927 and 63.

=================================== ============== ==============
Figure                              release 1.0    release 1.1
=================================== ============== ==============
cells added / removed               114 / 25       118 / 25
cells resized / moved (sign-off)    2 / 0          10 / 2
eco_instances (sign-off)            116            130
nets routed again (sign-off)        295            320
into ``is_stall``, router, start    +102.5 ps      +85.1 ps
into ``is_stall``, router, final    +88.1 ps       +64.0 ps
setup slack, func SS (sign-off)     +48.7 ps       +50.4 ps
hold slack, FF (sign-off)           +9.2 ps        +10.7 ps
shift setup slack                   +897.7 ps      +902.4 ps
static IR drop, VDD / VSS           1.87 / 1.93%   1.87 / 1.96%
mutants, all / control              100 / 90%      100 / 90%
=================================== ============== ==============

Repair after global routing resized ten start cells this time, among them two
hold buffers and one port buffer, where it resized two before.
Two of them, ``_37038_`` (AND5x1 to AND5x2) and ``rebuffer9352`` (BUFx3 to
BUFx4f), were also moved by a row when the new cells were legalized,
which sign-off counts as moved. The count stays far inside the limit of 300.
The path into ``is_stall`` keeps +64.0 ps, less than in release 1.0; it is
not the block's worst path, and why it lost 24 ps more than before was not
traced. The final
netlist's shares are 79.4% RVT, 5.0% LVT and 15.6% SLVT. The own checks
(frozen macros and grid, clock report, scan shift, reset X, equivalence of the
final netlist with the revision's RTL) passed.

Excerpt of the sign-off run's summary (``signoff run signoff/mou_eco_b.toml --record``)::

    PASS  slack        36 of 36 items passed, 232 s
    PASS  frozen       6 of 6 items passed, 289 s
    PASS  ir           2 of 2 items passed, 858 s
    PASS  drc          3 of 3 items passed, 980 s
    PASS  mutants      2 of 2 items passed, 1010 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS mou_eco_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
