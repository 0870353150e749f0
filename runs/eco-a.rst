Change order A on the routed base
=================================

Revision ``mou_eco_a`` drops the load-load class from the trap (specification,
Change order A). ``make eco-final-mou_eco_a`` built it from the routed base of
commit b040c2a with the patch and stage scripts of commit 5bb6407, and
``signoff run signoff/mou_eco_a.toml -j 5 --record`` judged it.

What changed
------------

The RTL patch removes one term from the trap OR of each slot. The new
netlist differed from the base's final netlist at 86 endpoints: the two trap
ports, and 84 register inputs of the alias file and the store buffer that the
trap reaches through the commit's cancel term (the valid bits, the clear
register, the commit pointer and the committed flags). The patch script found
three nets of the base whose replacement by the new logic mends them all::

    eco_patch:   net6175 of the start takes the new logic of tr_trap[0], which mends 1 endpoints
    eco_patch:   net6176 of the start takes the new logic of tr_trap[1], which mends 1 endpoints
    eco_patch:   net8071 of the start takes the new logic of _20590_, which mends 84 endpoints
    eco_patch: the edited netlist is proved equal to the new one, registers paired by name
    eco_patch: 3 gates and 0 registers added, 5 gates removed, 3 pins of kept cells connected anew

Each slot's old trap OR (an AO32 of the three class terms and an inverter)
gave way to one AOI21 of the store and load-store terms, placed where the old
gate stood, and the commit's cancel term takes a NOR2 of the two new trap
nets. The load-load group registers and their counter path are untouched, so
TRAP_LOAD_LOAD still counts. No timing repair was needed after global
routing, so no start cell was resized or moved, and 15 nets were routed again
with no router violation.

Earlier patches
---------------

The first patches mended each differing endpoint on its own, copying the new
netlist's logic down to nets that the base already had. That rebuilt the
commit's cancel term for each of the 84 registers: 69 gates added and 74
removed, and after timing repair 134 cells added and 84 resized, with the trap
ports 20 ps slower than the base. One of those patches had been checked by
simulation with ``scan_mode`` held low, and the equivalence checker, which
leaves it free, found six commit-pointer registers that differ with it high
(``NOT-EQUIVALENT``). The patch script now leaves ``scan_mode`` free, proves
every patch by a combinational equivalence check before layout, and looks for
single replacement nets first, which gave the patch above.

Slack on the changed paths
--------------------------

============================================ ============ ============
Path (func, SS setup)                        base         revision A
============================================ ============ ============
``tr_trap`` ports, router's timing           +73.7 ps     +94.2 ps
hit flip-flops to ``tr_trap`` (group report) +78.6 ps     +99.0 ps
``cm_*`` to flags (group report)             +98.1 ps     +98.1 ps
worst of the block, router's timing          +41.0 ps     +41.0 ps
worst hold, router's timing (FF)             +9.3 ps      +9.3 ps
============================================ ============ ============

The trap path lost a gate level: the class group register, AND4, AO32 and the
repair's inverter pair now reach the AOI21 and the port buffer, where the base
went through a second AO32 and an inverter. The tightest path of the block
stays the issue compare into the class group registers (+41.3 ps in the group
report), which the change does not touch.

Sign-off
--------

The full run passed, with the record written to ``runs/signoff.csv`` under
``mou_eco_a``::

    PASS  frozen       5 of 5 items passed
            ports, pins, pin_order, outline, clock_tree: 0 changes
    PASS  equiv        6 of 6 items passed
    PASS  goals        3 of 3 items passed
            eco_instances 3 (at most 300)
    SIGNOFF PASS mou_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================== ============ ============
Figure                          base         revision A
=============================== ============ ============
cells added / removed           \-           3 / 5
cells resized / moved           \-           0 / 0
nets routed again               \-           15
setup slack, func SS            +49.2 ps     +49.2 ps
hold slack, FF                  +9.1 ps      +9.1 ps
static IR drop, VDD / VSS       1.87 / 1.93% 1.87 / 1.93%
DRC beyond stock (79 windows)   0            0
coverage, lines / branches      98.0 / 97.6% 98.0 / 97.6%
mutants, all / control          100 / 90%    96.7 / 85%
workload, accesses per cycle    1.91         1.91
power (workload)                121.9 mW     121.9 mW
=============================== ============ ============

The worst setup and hold paths of the block are the base's, which the change
does not touch. Two mutants that the base's draw did not pick survived here: a
byte lane of the overlap test (mutant 30) and one entry number that slot 0
never sets (mutant 90). Both came from tests that relied on load-load traps,
which revision A no longer raises. The alias run now sweeps every entry number
and byte lane with classes that trap in every revision (commit fc996e0), and
the release run of this revision catches 100% and 90% of its mutants
(``runs/release-1.0.rst``). Mutants 94 and 99 survive in
the base too (test plan, mutants).

Own checks (``make eco-checks-mou_eco_a``): the macros and the power grid
equal the base's (22 macros, 39,795 VDD and 40,328 VSS grid shapes), the clock
report passes in both modes, the scan shift runs through all eight chains, no
control output is unknown after reset, and the equivalence checker proves the
final netlist equal to the revision's RTL (EQUIVALENT in 68 s).

On the release 1.1 base
-----------------------

The stage ran again, unchanged but for the patch script's loop fix, on the
base with spare cells (``runs/base-1.1.rst``), with the scripts of commit
af754c1. ``signoff run signoff/mou_eco_a.toml -j 8 --record`` gave SIGNOFF
PASS, 29 checks passed.

On the new base the first replacement of the commit's cancel term read the
net that it replaced, and the patch script stopped on a loop of 148 gates. In
a second try that kept the replacement off that net's fan-out, it rebuilt the
term from new gates (6 added, 29 start cells resized by repair, the trap path
+56.6 ps). The script now leaves the gates that build a replacement on the
old net, which gave the three gates of release 1.0 again::

    eco_patch:   net6175 of the start takes the new logic of tr_trap[0], which mends 1 endpoints
    eco_patch:   net6176 of the start takes the new logic of tr_trap[1], which mends 1 endpoints
    eco_patch:   _07911_ of the start takes the new logic of _20590_, which mends 84 endpoints
    eco_patch: 3 gates and 0 registers added, 2 gates removed, 6 pins of kept cells connected anew

=================================== ============== ==============
Figure                              release 1.0    release 1.1
=================================== ============== ==============
cells added / removed               3 / 5          4 / 2
cells resized / moved               0 / 0          1 / 0
eco_instances (sign-off)            3              5
nets routed again (sign-off)        15             15
trap path, router's timing, start   +73.7 ps       +78.6 ps
trap path, router's timing, final   +94.2 ps       +93.1 ps
setup slack, func SS (sign-off)     +49.2 ps       +51.1 ps
hold slack, FF (sign-off)           +9.1 ps        +10.7 ps
static IR drop, VDD / VSS           1.87 / 1.93%   1.87 / 1.96%
mutants, all / control              100 / 90%      100 / 90%
=================================== ============== ==============

The patch removed two gates where it had removed five, and repair after global
routing added one buffer and resized one cell. The final netlist's shares are 79.5% RVT, 5.0% LVT and
15.5% SLVT (``make report-vt-final``). The own checks passed as before, and
the final netlist was proved equal to the revision's RTL.

Excerpt of the sign-off run's summary (``signoff run signoff/mou_eco_a.toml --record``)::

    PASS  slack        36 of 36 items passed, 201 s
    PASS  frozen       5 of 5 items passed, 208 s
    PASS  ir           2 of 2 items passed, 849 s
    PASS  drc          3 of 3 items passed, 1025 s
    PASS  mutants      2 of 2 items passed, 1042 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS mou_eco_a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Proof of the patch
------------------

The equivalence checker now proves each patch before layout, in place of the
open logic optimizer's ``cec``. The patch script writes the new netlist and
the edited start netlist as combinational Verilog of library cells, with
registers and macros cut into inputs and outputs (``eco/new.v`` and
``eco/edited.v`` in the revision's build folder), and hands them to the
command that ``PATCH_PROVER`` names in ``tools/tools.mk``. The stage fails
unless the checker answers with one verdict line that says equivalent. In a
rerun of ``make eco-final`` the checker proved the 8,717 cut outputs of
revision A equal in 3.4 s (revision B, 8,733 outputs in 3.4 s), where ``cec``
had taken 34 s, and the patches and final DEFs of both revisions kept their
sha256 sums. ``make eco-proof-test`` changes the AND2 ``_37660_`` of the
edited netlist of revision A into an OR2 and passes only if the checker
refuses it, which it did (NOT-EQUIVALENT in 2.6 s, log
``build/mou_eco_a/logs/eco_proof_test.log``).
