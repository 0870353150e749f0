Hand-off views
==============

The views of the base are gathered by ``make views`` into
``build/mou/views``, and those of a revision by ``make views
REVISION=mou_eco_a`` (or ``mou_eco_b``) into its own build folder. ``make
views-check`` and ``make views-test`` check them. The runs of the base used
``TOOL_THREADS=4`` and those of the revisions ``TOOL_THREADS=2``.

Base
----

The base views come from ``build/mou/final``, the layout whose DEF (SHA-256
``a4fc985e``) passed the full sign-off run of the rebuilt base with ``SIGNOFF
PASS``. Make was given ``-o build/mou/final/mou.def -o build/mou/final/mou.gds``,
so that it could not rebuild the layout while that sign-off run read it. ``make
views`` took 67 s for the abstract, three models, two constraint files, the
copies and the sums.

Constraints
~~~~~~~~~~~

Each mode's constraints were written by the router's ``write_sdc`` from the
routed layout and its SPEF, and read back in a fresh session without the
sign-off budget procs::

    handoff: func source constraints, worst setup 41.0 ps, worst hold 9.3 ps
    handoff check: func pass, 713 ports, setup and hold slacks within 0.000 ps of the source constraints
    handoff: shift source constraints, worst setup 862.6 ps, worst hold 9.3 ps
    handoff check: shift pass, 713 ports, setup and hold slacks within 0.000 ps of the source constraints

The port budgets keep the reference pin that the source constraints chose from
both corners, ``u_alias.g_entry[36].dword_q[14]$_DFF_P_/CLK`` for ``clk`` and
``u_apb.prdata[10]$_DFF_P_/CLK`` for ``pclk``. Sign-off reads the constraints
one corner at a time and chose other registers. In the router's timing their
arrivals lie within 1 ps of the hand-off reference:

====== ======================================== ============== ==============
Corner Reference                                Early (ps)     Late (ps)
====== ======================================== ============== ==============
SS     hand-off, ``u_alias.g_entry[36]...``     208.7          247.9
SS     sign-off, ``u_alias.g_entry[16]...``     208.3          247.2
FF     hand-off, ``u_alias.g_entry[36]...``     133.2          156.0
FF     sign-off, ``u_load_pipe.valid4_q[1]...`` 134.2          155.1
====== ======================================== ============== ==============

Models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

For the comparison, each reference arrival is folded into the port delays, so
that the budgets stand against the clock port as a top sees them. The routed
block (netlist and SPEF) and the model in a wrapper of the same ports are then
timed under those budgets, each at one corner. The figures are the worst slack
over each group of ports, in ps, and the tolerance is 10 ps.

=================== ===== ======= ======= ======= ======= ======= =======
Path                Check SS flat SS mod. SS diff FF flat FF mod. FF diff
=================== ===== ======= ======= ======= ======= ======= =======
issue address in    setup 41.0    41.0    +0.0    284.5   284.5   +0.0
issue address in    hold  34.1    34.1    +0.0    9.3     9.4     +0.0
hit way in          setup 91.7    82.8    -8.9    261.1   254.4   -6.7
hit way in          hold  53.4    60.1    +6.7    23.8    29.2    +5.5
load data out       setup 149.9   149.5   -0.3    365.8   365.7   -0.2
load data out       hold  78.6    78.6    -0.0    30.4    30.5    +0.0
trap out            setup 63.0    62.7    -0.3    259.6   259.4   -0.2
trap out            hold  182.0   181.7   -0.3    84.3    84.2    -0.1
fill in             setup 232.2   232.4   +0.1    483.6   483.7   +0.1
fill in             hold  58.5    58.5    -0.0    15.2    15.2    -0.0
=================== ===== ======= ======= ======= ======= ======= =======

::

    model check: SS pass, every pair within 10.0 ps
    model check: FF pass, every pair within 10.0 ps
    views-check: PASS mou

The same port sets the worst slack in the model and in the block for every
pair. The output slacks here are about 10 ps below those under the hand-off
constraints (load data out 149.9 against 160.6 ps at SS), because a budget
against the clock port gets no credit for the clock path that the launching
register shares with the reference register.

Clock
~~~~~

``make views-clock`` runs the clock report on the revision's layout, in both
modes at both corners. The shift mode gives the same lines::

    clock: func slow clk insertion 183.1 to 267.8 ps at 6478 pins (28 of macros), latest u_store_buffer.g_entry[3].dword_q[35]$_DFF_P_/CLK
    clock: func slow pclk insertion 57.1 to 67.8 ps at 54 pins (0 of macros), latest u_apb.u_mode_acknowledge_sync.stage1_q$_DFF_P_/CLK
    clock: func slow clk port registers 5244, arrival 198.9 to 247.6 ps, mean 229.6 ps, farthest 30.7 ps from it
    clock: func fast clk insertion 122.0 to 181.3 ps at 6478 pins (28 of macros), latest u_array.g_bank[0].g_way[0].u_ram.u_macro/clk
    clock: func fast pclk insertion 33.7 to 39.8 ps at 54 pins (0 of macros), latest u_apb.u_mode_acknowledge_sync.stage1_q$_DFF_P_/CLK
    clock: func fast clk port registers 5244, arrival 131.7 to 157.7 ps, mean 145.1 ps, farthest 13.4 ps from it
    views-clock: PASS mou

Cause and fix
~~~~~~~~~~~~~

The first comparison took the derates out of the model's session, on the
view that the model already held them. The outputs then read 18 to 30 ps
better through the model. The model's clock-to-output arcs turned out to be
nominal (593 ps to ``tr_trap[1]`` against 622 ps derated in the block, a
ratio of 1.05), while its setup and hold arcs already hold the derate. The
model session now applies the budgets' derates as a top would, and the
outputs agree within 0.3 ps.

==================== ============================= ===========================
Pair at SS           derates off, model minus flat derates on, model minus flat
==================== ============================= ===========================
load data out, setup +28.7 ps                      -0.3 ps
load data out, hold  +17.6 ps                      -0.0 ps
trap out, setup      +30.0 ps                      -0.3 ps
trap out, hold       +22.7 ps                      -0.3 ps
hit way in, setup    -5.9 ps                       -8.9 ps
hit way in, hold     +9.5 ps                       +6.7 ps
==================== ============================= ===========================

That run also failed the hit-way pairs at a tolerance of 5 ps. The four
``hw*_way`` pins each drive a wire of about 140 um from the west edge to a
repair buffer near x = 141 um (``rebuffer557`` to ``rebuffer560``), so the
model gives them pin loads of 25.7 to 29.2 fF, against at most 6 fF on any
other pin. The model lumps that load onto the port's driver, which is then
slower than under the wire's resistance in the block. Setup reads up to 8.9 ps
worse through the model and hold up to 6.7 ps better. The tolerance was set to
10 ps to take this in, and the integration notes ask for that hold margin at
the hit-way ports.

A first writer read the constraints before the parasitics, as the clock
report does. The budget procs then chose the clock pin of a store-data macro
(``u_store_data.g_copy[1].u_high.u_macro/rclk``, late arrival 257.3 ps at SS)
and the budgets moved by 10 ps from sign-off's. The writer now reads the SPEF
first, as the route stage does before its last timing, and the reference is a
register.

Failing cases
~~~~~~~~~~~~~

``make views-test`` gives each check a bad input. They are the functional
constraints with the budget procs sourced after the clocks, the same with the
late budget of ``is0_addr[5]`` moved from 530 to 550 ps, and the FF model
timed against the layout at SS::

    handoff check: FAIL func line 19 needs the sign-off budget procs: source /opt/signoff/sdc.tcl
    handoff check: FAIL func the session holds the budget proc at_mean_arrival after the constraints
    handoff check: FAIL func 1 port slacks differ from the source constraints by more than 0.05 ps, first is0_addr[5] setup 75.523193 against 55.523193 ps
    model check:   load data out      hold        78.6     -51.7     -130.3  ld0_data[50] / ld0_data[50]  FAIL
    model check: FAIL SS, 10 of 10 pairs outside 10.0 ps
    views-test: PASS, the checks refused the sourced budget procs, the moved budget and the FF model at SS

What went unchecked
~~~~~~~~~~~~~~~~~~~

The TT model was written but not compared, and the models are of the
functional mode alone. The flat figures are the router's timing, which read
setup +41.0 ps at SS where sign-off read +49.2 ps on the same layout, and hold
+9.3 ps at FF where sign-off read +9.1 ps. The abstract was linked with the
model in the check, so their pins agree, but no top has routed to it. Its
obstructions cover M1 to M8 over the whole outline, over the M8 supply pins
too, and a top grid's vias onto those pins were not tried.

Revision A
----------

The views of revision A come from ``build/mou_eco_a/final`` (DEF SHA-256
``3cc404de``), built by the change-order stage of commit 5bb6407. ``make
views views-check views-clock REVISION=mou_eco_a`` read the layout without
rebuilding it, and ``sha256sum -c MANIFEST`` passed on the nine files.

Constraints
~~~~~~~~~~~

::

    handoff: func source constraints, worst setup 41.0 ps, worst hold 9.3 ps
    handoff check: func pass, 713 ports, setup and hold slacks within 0.000 ps of the source constraints
    handoff: shift source constraints, worst setup 862.6 ps, worst hold 9.3 ps
    handoff check: shift pass, 713 ports, setup and hold slacks within 0.000 ps of the source constraints

The reference pins and their arrivals are the base's, and both constraint
files have the base's SHA-256.

Models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Slacks in ps, with a tolerance of 10 ps:

=================== ===== ======= ======= ======= ======= ======= =======
Path                Check SS flat SS mod. SS diff FF flat FF mod. FF diff
=================== ===== ======= ======= ======= ======= ======= =======
issue address in    setup 41.0    41.0    +0.0    284.5   284.5   +0.0
issue address in    hold  34.1    34.1    +0.0    9.3     9.4     +0.0
hit way in          setup 91.7    82.8    -8.9    261.1   254.4   -6.7
hit way in          hold  53.4    60.1    +6.7    23.8    29.2    +5.5
load data out       setup 149.9   149.5   -0.3    365.8   365.7   -0.2
load data out       hold  78.6    78.6    -0.0    30.4    30.5    +0.0
trap out            setup 83.5    82.8    -0.7    256.8   256.6   -0.2
trap out            hold  178.4   178.4   -0.0    84.1    84.0    -0.1
fill in             setup 232.2   232.4   +0.1    483.6   483.7   +0.1
fill in             hold  58.5    58.5    -0.0    15.2    15.2    -0.0
=================== ===== ======= ======= ======= ======= ======= =======

::

    model check: SS pass, every pair within 10.0 ps
    model check: FF pass, every pair within 10.0 ps
    views-check: PASS mou_eco_a

Only the trap rows differ from the base. The trap OR lost its load-load input,
so the trap outputs gained 20.5 ps of setup slack at SS (63.0 to 83.5 ps) and
their worst port moved from ``tr_trap[1]`` to ``tr_trap[0]``. At FF the trap
rows moved by less than 3 ps. The model follows the block within 0.7 ps on
these rows, and the same port is the worst in both for every pair.

Clock
~~~~~

The clock report reads the base's figures in both modes::

    clock: func slow clk insertion 183.1 to 267.8 ps at 6478 pins (28 of macros), latest u_store_buffer.g_entry[3].dword_q[35]$_DFF_P_/CLK
    clock: func slow pclk insertion 57.1 to 67.8 ps at 54 pins (0 of macros), latest u_apb.u_mode_acknowledge_sync.stage1_q$_DFF_P_/CLK
    clock: func slow clk port registers 5244, arrival 198.9 to 247.6 ps, mean 229.6 ps, farthest 30.7 ps from it
    clock: func fast clk insertion 122.0 to 181.3 ps at 6478 pins (28 of macros), latest u_array.g_bank[0].g_way[0].u_ram.u_macro/clk
    clock: func fast pclk insertion 33.7 to 39.8 ps at 54 pins (0 of macros), latest u_apb.u_mode_acknowledge_sync.stage1_q$_DFF_P_/CLK
    clock: func fast clk port registers 5244, arrival 131.7 to 157.7 ps, mean 145.1 ps, farthest 13.4 ps from it
    views-clock: PASS mou_eco_a

The revision's own checks passed on the same layout. The macros and the
power grid equal the base's, a shift ran through all eight chains, no control
output was unknown after reset, and the equivalence checker proved the final
netlist equal to the revision's RTL in 73 s.

What went unchecked
~~~~~~~~~~~~~~~~~~~

``make views-test`` was not run on the revision. Its cases drive the same
check scripts that refused the bad inputs on the base. The TT model was
written but not compared, and the revision's own sign-off is not part of this
record. Commits f552a46, 9e965e1 and d81c596 changed the change-order script
after this layout was built, so the next ``make eco-final`` runs revision A's
stage again. The first two only escape brackets in the names of new cells and
take a new register's scan enable from its chain neighbour, and none of
revision A's three new cells has a bracket in its name or is a register. The
third mends hold on the new paths where they fall below the start's worst
hold, and revision A ends at the base's +9.3 ps. The same layout is expected
but was not checked.

Revision B
----------

The views of revision B come from ``build/mou_eco_b/final`` (DEF SHA-256
``a36151d2``), built by the change-order stage of commit d81c596 on revision
A's layout. That stage escapes the brackets in the new registers' instance
names, as the start's registers have them (``u_apb.threshold_value\[1\]`` in
the DEF), and takes the scan enable of each new register from the ``scan_en``
branch of the register that it goes ahead of in the chain. It also mends hold
on the new paths up to the start's worst hold slack. ``make views views-check
views-clock REVISION=mou_eco_b`` streamed the GDS again from that DEF and then
read the layout without rebuilding it. ``sha256sum -c MANIFEST`` passed on the
nine files.

Constraints
~~~~~~~~~~~

::

    handoff: func source constraints, worst setup 40.9 ps, worst hold 9.4 ps
    handoff check: func pass, 713 ports, setup and hold slacks within 0.000 ps of the source constraints
    handoff: shift source constraints, worst setup 892.0 ps, worst hold 9.4 ps
    handoff check: shift pass, 713 ports, setup and hold slacks within 0.000 ps of the source constraints

The worst hold slack lies on the base's worst port again, ``is1_addr[35]`` at
FF, and is 0.1 ps above the base's. The new APB paths keep at least 13.7 ps,
at ``pwdata[2]`` into ``u_apb.threshold_value[2]``. The budgets count from
``u_alias.g_entry[36].dword_q[11]$_DFF_P_/CLK`` for ``clk`` and from
``u_apb.threshold_apb[0]$_DFFE_PP_/CLK``, a new register, for ``pclk``:

====== ======= ================= =================
Corner Clock   base and A (ps)   B (ps)
====== ======= ================= =================
SS     clk     208.7, 247.9      208.7, 248.0
SS     pclk    57.4, 67.3        58.8, 69.3
FF     clk     133.2, 156.0      133.2, 156.1
FF     pclk    34.0, 39.3        35.0, 40.6
====== ======= ================= =================

Each pair is the early and the late arrival at the reference.

Models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Slacks in ps, with a tolerance of 10 ps:

=================== ===== ======= ======= ======= ======= ======= =======
Path                Check SS flat SS mod. SS diff FF flat FF mod. FF diff
=================== ===== ======= ======= ======= ======= ======= =======
issue address in    setup 40.9    40.9    +0.0    284.5   284.5   +0.0
issue address in    hold  34.1    34.2    +0.0    9.4     9.4     +0.0
hit way in          setup 92.1    83.3    -8.9    261.4   254.6   -6.8
hit way in          hold  53.5    60.2    +6.7    23.8    29.3    +5.5
load data out       setup 149.4   149.1   -0.3    365.6   365.4   -0.2
load data out       hold  78.5    78.5    +0.0    30.4    30.4    +0.0
trap out            setup 82.6    82.0    -0.7    256.3   256.1   -0.2
trap out            hold  179.3   179.3   -0.0    84.6    84.4    -0.1
fill in             setup 232.7   232.8   +0.1    483.9   484.0   +0.1
fill in             hold  57.9    57.9    -0.0    14.9    14.8    -0.0
=================== ===== ======= ======= ======= ======= ======= =======

::

    model check: SS pass, every pair within 10.0 ps
    model check: FF pass, every pair within 10.0 ps
    views-check: PASS mou_eco_b

Every row lies within 1 ps of revision A's, and the same port is the worst in
the model and in the block for every pair.

Clock
~~~~~

::

    clock: func slow clk insertion 183.2 to 267.8 ps at 6484 pins (28 of macros), latest u_store_buffer.g_entry[3].dword_q[35]$_DFF_P_/CLK
    clock: func slow pclk insertion 57.3 to 73.7 ps at 64 pins (0 of macros), latest u_apb.threshold_value[4]$_DFFE_PP_/CLK
    clock: func slow clk port registers 5250, arrival 198.9 to 247.6 ps, mean 229.7 ps, farthest 30.8 ps from it
    clock: func slow pclk port registers 57, arrival 62.2 to 67.8 ps, mean 64.3 ps, farthest 3.5 ps from it
    clock: func fast clk insertion 122.0 to 181.3 ps at 6484 pins (28 of macros), latest u_array.g_bank[0].g_way[0].u_ram.u_macro/clk
    clock: func fast pclk insertion 33.8 to 43.3 ps at 64 pins (0 of macros), latest u_apb.threshold_value[4]$_DFFE_PP_/CLK
    clock: func fast clk port registers 5250, arrival 131.7 to 157.7 ps, mean 145.2 ps, farthest 13.5 ps from it
    clock: func fast pclk port registers 57, arrival 36.4 to 40.1 ps, mean 37.9 ps, farthest 2.3 ps from it
    views-clock: PASS mou_eco_b

The shift mode gives the same lines. Nine of the ten new ``pclk`` registers
hang on one leaf (``clknet_leaf_4_pclk``), and the ``pclk`` figures move most:

================================== ============== ==============
Figure                             base and A     B
================================== ============== ==============
``clk`` sinks                      6,478          6,484
``pclk`` sinks                     54             64
``clk`` insertion, SS              183.1 to 267.8 183.2 to 267.8
``pclk`` insertion, SS             57.1 to 67.8   57.3 to 73.7
``pclk`` insertion, FF             33.7 to 39.8   33.8 to 43.3
``pclk`` port registers, SS mean   62.3           64.3
================================== ============== ==============

The revision's own checks passed on the same layout. The 22 macros and the
power grid equal revision A's, a shift ran through all eight chains (chain 4
now 927 flip-flops and chain 7 now 63), no control output was unknown after
reset, and the equivalence checker proved the final netlist equal to the
revision's RTL in 12 s.

Cause and fix
~~~~~~~~~~~~~

The views were first gathered from a layout (DEF SHA-256 ``805c8076``) that
the stage of commit f552a46 had built. That stage connected the scan enable of
the 16 new registers straight to the ``scan_en`` port net, where the start's
registers are fed through the scan-enable buffers, so the SS model gave
``scan_en`` a pin load of 32.2 fF against 1.4 fF in the base and revision A.
The stage of 9e965e1 hangs each new register on the branch of its chain
neighbour. In the new netlist the ten ``pclk`` registers share one branch and
the six ``clk`` registers three others, and the port keeps its base load.

The layout of that stage (DEF ``e5005222``) met hold by only 6.5 ps at FF,
from ``pwdata[1]`` into ``u_apb.threshold_value[1]``, against 9.3 ps in the
start, because the stage of 9e965e1 repaired hold only where the slack was
negative. The stage of d81c596 mends every end that falls below the start's
worst hold, to that margin. On the rebuilt layout it found the path into
``u_apb.threshold_value[1]`` at 5.7 ps after the global route and added four
hold buffers::

    eco: start, worst setup 41.0 ps, worst hold 9.3 ps
    eco: global route, worst setup 31.0 ps, worst hold 5.7 ps
    eco: after repair, 114 cells added in all, 2 start cells resized, worst setup 31.0 ps, worst hold 10.4 ps
    eco: final, worst setup 40.9 ps, total negative slack 0.0 ps, worst hold 9.4 ps

=================================== ============ ============ ============
Figure                              ``805c8076`` ``e5005222`` ``a36151d2``
=================================== ============ ============ ============
``scan_en`` pin load, SS model      32.2 fF      1.4 fF       1.4 fF
``scan_en`` pin load, FF model      34.4 fF      1.6 fF       1.6 fF
worst hold at FF                    6.4 ps       6.5 ps       9.4 ps
hold at ``pwdata[1]``, FF           6.4 ps       6.5 ps       17.0 ps
trap out setup, SS flat             81.6 ps      82.6 ps      82.6 ps
trap out setup, hand-off            92.3 ps      93.4 ps      93.4 ps
``pclk`` latest arrival, SS         73.8 ps      73.7 ps      73.7 ps
=================================== ============ ============ ============

Between the first two layouts the trap figures moved by up to 1.1 ps and
every other by at most 0.4 ps. On the third layout the worst hold went back
to ``is1_addr[35]``. The APB inputs' worst hold rose to 13.7 ps at
``pwdata[2]``, and their worst setup slack fell from 5378.7 to 5377.1 ps.
Every other slack or arrival that this record and the integration notes quote
moved by 0.2 ps or less, and the ``scan_mode`` pin load at SS rose from 10.7
to 10.8 fF.

What went unchecked
~~~~~~~~~~~~~~~~~~~

``make views-test`` was not run on the revision, and the TT model was not
compared. The model check's groups hold neither ``is_stall``, ``fl_ready`` nor
the APB ports, where the change's logic lies, so the model was not compared
with flat timing there. Its hand-off constraints cover them, and the hand-off
check above agreed on all 713 ports. The references were not compared with
sign-off's choice on this layout. The stage's stamp
(``build/mou_eco_b/stamps/eco.sha``) still lists the change-order script of
5bb6407, so the next ``make eco-final`` runs revision B's stage again and its
views must then be gathered again. The revision's own sign-off is not part of
this record.

Stall, fill-ready and APB ports
-------------------------------

The model check first compared five groups of ports. ``is_stall``,
``fl_ready`` and the APB ports (``psel``, ``penable``, ``pwrite``, ``paddr``,
``pwdata``, ``prdata``, ``pready`` and ``pslverr``) lay in none of them, so no
model had been held to flat timing there, although revision B's logic sits
behind ``fl_ready`` and the APB ports.

Cause
~~~~~

Only the check's list of groups kept these ports out. The budget step already
folds the reference arrival of ``pclk`` as well as that of ``clk`` into the
port delays (1418 of them), so ``is_stall`` keeps its late budget of 650 ps
and the APB ports their 4000 ps against the 10 ns ``pclk``, as the
functional constraints and the sign-off configuration give them. Every model
holds ``pclk`` as a clock, with setup and hold arcs to the APB inputs that the
block reads and clock-to-output arcs to ``prdata``, ``pready`` and
``pslverr``. ``is_stall`` and ``fl_ready`` have clock-to-output arcs from
``clk``. No model holds an arc from an input to an output, and flat timing
finds no path from an input port to an output port. These ports can therefore
be compared like the five groups before them.

Fix
~~~

The check compares four more groups, at SS and FF with the same tolerance of
10 ps:

============== ============================================================ ======
Group          Ports                                                        Clock
============== ============================================================ ======
stall out      ``is_stall``                                                 clk
fill ready out ``fl_ready``                                                 clk
APB in         ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``     pclk
APB out        ``prdata``, ``pready``, ``pslverr``                          pclk
============== ============================================================ ======

The block does not read ``pwdata[31:2]`` in the base and revision A, nor
``pwdata[31:5]`` in revision B. These bits have no timed path and add nothing
to the APB in group.

Results
~~~~~~~

``make views-check`` and ``make views-test`` ran for the base and with
``REVISION=mou_eco_a`` and ``REVISION=mou_eco_b``, on the release 1.0
layouts (final DEF SHA-256 ``a4fc985e``, ``3cc404de`` and ``a36151d2``) and
their release views, with the pinned 8 threads. Make was given ``-o`` for the
revision's final DEF and for the four views that the check reads
(``mou_func.sdc``, ``mou.lef``, ``mou_SS.lib``, ``mou_FF.lib``). The checkout
is newer than these files, and without ``-o`` make would have written the
views again. ``sha256sum -c MANIFEST`` passed on the nine files of every
revision before and after the runs. Each ``views-check`` took 6 s and each
``views-test`` 11 s.

The new groups of the base, in ps. Revision A reads the same figures:

============== ===== ======= ======= ======= ======= ======= =======
Path           Check SS flat SS mod. SS diff FF flat FF mod. FF diff
============== ===== ======= ======= ======= ======= ======= =======
stall out      setup 121.0   120.6   -0.4    290.5   290.3   -0.2
stall out      hold  237.7   237.7   -0.0    123.5   123.3   -0.2
fill ready out setup 65.5    65.0    -0.6    378.1   377.9   -0.2
fill ready out hold  146.6   146.4   -0.1    68.4    68.4    -0.0
APB in         setup 5386.8  5386.8  -0.0    5693.3  5693.3  +0.0
APB in         hold  44.4    44.4    -0.0    14.8    14.8    -0.1
APB out        setup 5776.9  5776.5  -0.4    5878.4  5878.1  -0.3
APB out        hold  106.0   106.1   +0.1    45.7    45.7    +0.1
============== ===== ======= ======= ======= ======= ======= =======

Revision B:

============== ===== ======= ======= ======= ======= ======= =======
Path           Check SS flat SS mod. SS diff FF flat FF mod. FF diff
============== ===== ======= ======= ======= ======= ======= =======
stall out      setup 120.4   120.0   -0.4    290.2   290.0   -0.2
stall out      hold  238.2   238.2   -0.0    123.7   123.5   -0.2
fill ready out setup 52.0    51.6    -0.4    369.0   368.8   -0.3
fill ready out hold  147.1   146.9   -0.1    68.7    68.7    -0.0
APB in         setup 5377.1  5377.1  -0.0    5689.6  5689.7  +0.0
APB in         hold  41.6    41.6    -0.0    13.7    13.6    -0.1
APB out        setup 5778.1  5777.7  -0.4    5879.3  5879.1  -0.3
APB out        hold  108.5   108.6   +0.1    45.8    45.9    +0.1
============== ===== ======= ======= ======= ======= ======= =======

::

    model check: SS pass, every pair within 10.0 ps
    model check: FF pass, every pair within 10.0 ps
    views-check: PASS mou_eco_b

The model follows the block within 0.6 ps on every new pair, and the same port
is the worst in both for every pair. On the APB the worst setup is at
``paddr[11]`` and ``prdata[23]`` in every revision. The worst hold is at
``paddr[2]`` and ``pslverr`` in the base and revision A, and at ``pwdata[2]``
and ``prdata[18]`` in revision B. Revision B's new logic takes 13.5 ps of
setup slack from ``fl_ready`` at SS (65.5 to 52.0 ps), and its model shows
the same loss. The five older groups read the figures of the tables above,
pair for pair, in all three revisions.

Failing case
~~~~~~~~~~~~

``make views-test`` now also copies the SS model with every delay table of
its clock-to-output arcs from ``pclk`` raised by 20 ps, twice the tolerance,
and times that copy against the SS layout. It must fail on the APB outputs,
setup and hold, and on no other pair. On the base::

    broken model: build/mou/views/check/broken_apb_SS.lib, 140 delay tables of 35 outputs clocked by pclk raised by 20 ps
    model check:   APB out            setup     5776.9    5755.5      -21.4  prdata[23] / prdata[23]  FAIL
    model check:   APB out            hold       106.0     125.1      +19.1  pslverr / pslverr  FAIL
    model check: FAIL SS, 2 of 18 pairs outside 10.0 ps
    views-test: PASS, the checks refused the sourced budget procs, the moved budget, the FF model at SS and the model with slow APB outputs

The check as it stood before, with five groups, passed the same broken model.
The FF model timed against the SS layout still fails, now on 18 of 18 pairs in
the base and revision A and on 17 of 18 in revision B, where the APB input hold
differs by 7.9 ps. ``make views-test`` passed on both revisions as well, which
the earlier runs had not tried.

What is still left out
~~~~~~~~~~~~~~~~~~~~~~

These ports lie in no group:

================================================= =============================================
Ports                                             Why
================================================= =============================================
``rst_n``, ``presetn``                            the model cannot hold their bound
``clk``, ``pclk``                                 clock pins, whose tree arcs in the model the
                                                  check does not compare
``scan_en``, ``scan_mode``                        held at 0 in the functional mode, no timed path
``scan_in``, ``scan_out``                         not grouped
other issue inputs (``valid``, ``store``,         not grouped
``size``, ``signed``, ``alias_*``), ``hw*_hit``,
``cm_*``, ``sd_data``
``ev_*``, ``ld*_valid``, ``ld*_miss``,            not grouped
``tr_conflict``
================================================= =============================================

The resets are bounded by a maximum delay that ignores clock latency and have
no hold check. The model turns that bound into a setup arc against the clock
pin, which subtracts the capture register's clock insertion, so it reads more
slack than the block. With each reset put in a group of its own, the check
read ``rst_n`` 203.4 ps (SS) and 132.4 ps (FF) better through the model and
``presetn`` 45.8 ps and 28.8 ps better, and found no hold pair. The same trial
put the ungrouped data and scan ports into nine more groups, and they agreed
within 0.7 ps at both corners in the base and revision B. The TT model is
still not compared, and the models are of the functional mode alone.

Revision A on metal alone
-------------------------

``make views REVISION=mou_eco_a_metal`` and ``make views-check
REVISION=mou_eco_a_metal`` ran on the revision's final layout with six masks
(stage scripts of commit 2f1766b, final DEF SHA-256 ``984314e9``), with the
nine port groups, and passed at SS and FF. The hand-off check agreed with the
source constraints on all 713 ports in both modes (0.000 ps). The worst
differences between the model and flat timing are those of the hit-way
inputs, as in the other revisions::

    model check:   hit way in         setup       72.0      63.5       -8.4  hw1_way[0] / hw1_way[0]
    model check:   trap out           setup       38.9      38.5       -0.4  tr_trap[1] / tr_trap[1]
    model check:   trap out           hold       216.6     216.5       -0.1  tr_trap[0] / tr_trap[0]
    model check: SS pass, every pair within 10.0 ps

At FF the hit-way setup pair differs by -6.1 ps and every other pair by
0.3 ps or less; the trap pairs read +236.2 / +235.8 ps setup and +99.4 /
+99.6 ps hold. The trap output's setup slack in the model check's flat timing
is 38.9 ps, against 54.2 ps for the first build with 12 masks; that build's
model check also passed. The trap output is the worst setup port of the
revision's flat timing in this check (the block's other paths: 49.4 ps).

The views of all four revisions on the 1.1 layouts were built and checked in
the release runs (Release 1.1 record) and again in the next section.

Release 1.1
-----------

The views of the four release 1.1 layouts were gathered and checked once more,
so that the integration notes could quote them. The final DEFs had the
release's SHA-256 before and after the runs (base ``4158bec2``, A
``b1d869ab``, B ``81865513``, A on metal ``984314e9``). The checkout is newer
than these layouts, since the flow scripts changed after the release, and make
would have run every layout stage again from the floorplan. Each run was
therefore given ``-o`` for the final DEF and GDS, one revision after the
other, with the pinned 8 threads::

    make -o build/mou/final/mou.def -o build/mou/final/mou.gds \
        views views-check views-clock views-test
    make -o build/mou_eco_a/final/mou.def -o build/mou_eco_a/final/mou.gds \
        views views-check views-clock views-test REVISION=mou_eco_a

and the same for ``mou_eco_b`` and ``mou_eco_a_metal``. Each took 83 to 97 s
and ended with exit 0. The logs are in ``logs/`` of each views folder.

Results
~~~~~~~

The views repeated exactly. Every revision's ``MANIFEST`` equals the one that
the working copy held from the release runs, and ``sha256sum -c MANIFEST``
passed on the nine files. The abstract is one file in all four revisions, and
revisions A and A on metal have the base's constraint files.

=========== ============ ============ ============ ==================================
Revision    func setup   func hold    shift setup  hand-off check, both modes
=========== ============ ============ ============ ==================================
base        49.4 ps      10.6 ps      857.8 ps     pass, 713 ports, within 0.000 ps
A           49.4 ps      11.4 ps      857.8 ps     pass, 713 ports, within 0.000 ps
B           52.8 ps      11.4 ps      897.1 ps     pass, 713 ports, within 0.000 ps
A on metal  49.4 ps      10.6 ps      857.8 ps     pass, 713 ports, within 0.000 ps
=========== ============ ============ ============ ==================================

The model check passed at SS and FF in every revision, with all 18 pairs
compared. Outside the hit-way inputs every pair agreed within 0.6 ps (0.7 ps
in revision B). The hit-way pairs read the same in every revision::

    model check:   hit way in         setup       72.0      63.5       -8.4  hw1_way[0] / hw1_way[0]
    model check:   hit way in         hold        62.4      68.2       +5.8  hw0_way[0] / hw0_way[0]
    model check: SS pass, every pair within 10.0 ps
    model check:   hit way in         setup      251.5     245.4       -6.1  hw1_way[0] / hw1_way[0]
    model check:   hit way in         hold        31.7      36.5       +4.9  hw0_way[0] / hw0_way[0]
    model check: FF pass, every pair within 10.0 ps
    views-check: PASS mou

These are the base's lines. Revision B reads 3.1 to 3.3 ps more slack at SS
and 1.3 to 1.7 ps more at FF on both sides of each pair, with the same
differences. ``make views-test`` refused its four bad inputs in every
revision. On revision A on metal it ran for the first time, and so did
``make views-clock``.

Against the release 1.0 views of the base:

==================================== ===================== =====================
Figure (base)                        release 1.0           release 1.1
==================================== ===================== =====================
worst setup, hand-off constraints    41.0 ps               49.4 ps
worst hold, hand-off constraints     9.3 ps                10.6 ps
worst hold at a port                 9.3 ps, is1_addr[35]  14.1 ps, is0_addr[26]
``clk`` reference, SS early / late   208.7 / 247.9 ps      212.4 / 254.5 ps
``clk`` insertion, SS                183.1 to 267.8 ps     185.8 to 270.9 ps
``clk`` port registers, SS mean      229.6 ps              235.4 ps
``clk`` pin load, SS                 3.7 fF                5.4 fF
``hw*_way`` pin loads, SS            25.7 to 29.2 fF       22.6 to 26.3 fF
hit way, SS, model minus flat        -8.9 / +6.7 ps        -8.4 / +5.8 ps
==================================== ===================== =====================

The issue-compare step of release 1.1 (Base with spare cells) gave the block
8 ps more setup slack. The tree reaches the registers about 3 ps later than
in release 1.0, and the ``clk`` pin load rose by 1.7 fF. Neither was traced
further. The repair buffers behind the ``hw*_way`` pins (``rebuffer557`` to
``rebuffer560``) now stand near x = 122 um, with 137 to 161 um of wire from
the pins.

The worst hold is no longer at a port. The block's worst hold in the router's
timing (10.6 ps) lies between registers, and the worst port, ``is0_addr[26]``
at FF, keeps 14.1 ps. In revision B the budget procs now chose
``u_drain.merge_claim_q[2]$_DFFE_PP_/CLK`` as the ``clk`` reference (a register
of the alias file in release 1.0) and kept ``u_apb.threshold_apb[0]`` for
``pclk``. B's constraint files therefore differ from the base's more than
before, and its port slacks lie 1.3 to 3.4 ps above the base's on the groups
that its logic does not touch::

    budgets: SS reference u_drain.merge_claim_q[2]$_DFFE_PP_/CLK, arrival 215.5 ps early, 251.2 ps late
    budgets: SS reference u_apb.threshold_apb[0]$_DFFE_PP_/CLK, arrival 58.1 ps early, 68.4 ps late

Other figures of the notes were read from these views and layouts. Pin
positions and the supply straps come from the abstract, pin loads from the SS
and FF models, and the slack of each port from ``check/source_func.slacks``
(the worst of SS and FF). The clock figures are the ``clock:`` lines of
``make views-clock``, which the shift mode repeats. The chain lengths come
from ``python3 tests/trace_chains.py build/<revision>/final/mou.v
--unchained 'spare_*'``, which found the table of release 1.0 again with the
30 spare flip-flops off the chains. The sign-off figures (IR drop per rail,
the mean ``clk`` arrival of 234.9 ps at SS, the skew of 45.4 ps and the worst
hold paths) come from the reports of the release-bar runs (Release 1.1,
section Release bars)::

    drop/VDD  1.8711 % (at most 2), 13.1 mV at u_store_data.g_copy[0].u_high.u_macro (83.888, 79.968)
    drop/VSS  1.9591 % (at most 2), 13.7 mV at macro_clock_buffer_21 (106.056, 66.42)

What went unchecked
~~~~~~~~~~~~~~~~~~~

The wire lengths of the ``hw*_way`` nets were summed from the routes of the
final DEF by a short script that is not in the repository. The resets and the
ungrouped data and scan ports are still not compared, so the notes keep the
release 1.0 figures of that trial (section Stall, fill-ready and APB ports)
and say so. The TT models were written but not compared, and the models are
of the functional mode alone.

TT models and the resets
------------------------

The model check compared the models at SS and FF only, although the views
carry a TT model too, and it left out ``rst_n`` and ``presetn``. The
constraints bound each reset by a maximum delay that ignores clock latency,
while the model holds a setup arc from the reset pin to the clock pin, with
the synchronizer's clock insertion already taken off. Under the bound the
model therefore read far more slack than the block (section Stall, fill-ready
and APB ports).

The check now times SS, TT and FF, and it has two more groups, ``core reset
in`` (``rst_n``, clk) and ``APB reset in`` (``presetn``, pclk). The budgets
that both timings read leave out the two latency-free bounds, so each reset is
timed as a setup path to its own clock in the block and in the model alike.
The hold of both resets is false in the constraints. Such a pair passes when
neither side times it, and it would fail if one side did. The TT corner loads
the kit's TT cell libraries and the macros' typical views through the same
corner loader as SS and FF, and the tolerance stays at 10 ps.

Runs
~~~~

Each level ran on its release 1.2 layout (final DEF SHA-256 ``4158bec2`` for
the base, ``b1d869ab`` for A, ``81865513`` for B, ``984314e9`` for A on metal
and ``7b237a78`` for the grade), one after the other, with four threads::

    make -o build/mou/final/mou.def -o build/mou/final/mou.gds views views-check TOOL_THREADS=4
    make -o build/mou/final/mou.def -o build/mou/final/mou.gds views-check views-test TOOL_THREADS=4
    make -o build/mou_eco_a/final/mou.def -o build/mou_eco_a/final/mou.gds \
        views views-check TOOL_THREADS=4 REVISION=mou_eco_a
    make -o build/mou_950/final/mou.def -o build/mou_950/final/mou.gds views views-check TOOL_THREADS=4 \
        REVISION=mou_950 VIEWS_SDC_func=constraints/func_950.sdc VIEWS_SDC_shift=constraints/shift_950.sdc

and the same for ``mou_eco_b`` and ``mou_eco_a_metal``. The checkout is newer
than the views, so make wrote the abstract, the three models and the two
constraint files again. Each level took 62 to 67 s, and the base's check and
test together 23 s. Every run ended with exit 0, and make ran no layout stage.
Every ``MANIFEST`` equals the one from before the runs, ``sha256sum -c
MANIFEST`` passed on the nine files of each level, and the final DEF, ODB,
SPEF, netlist and GDS of each level kept their sums.

Results
~~~~~~~

The base at TT::

    budgets: TT reference u_alias.g_entry[35].dword_q[15]$_DFF_P_/CLK, arrival 162.9 ps early, 193.4 ps late
    budgets: TT rst_n timed to its clock, its bound of 1176.0 ps dropped
    model check:   hit way in         setup      190.5     183.1       -7.4  hw1_way[0] / hw1_way[0]
    model check:   hit way in         hold        45.8      51.3       +5.6  hw0_way[0] / hw0_way[0]
    model check:   core reset in      setup     1047.1    1047.2       +0.1  rst_n / rst_n
    model check:   core reset in      hold           -         -          -  untimed in both, as constrained
    model check:   APB reset in       setup     9921.8    9921.8       -0.0  presetn / presetn
    model check: TT pass, every pair within 10.0 ps
    views-check: PASS mou

All five levels passed at all three corners, on 22 pairs each. The worst
difference of model and flat slack, with its pair, and the difference on
each reset's setup pair, in ps:

=================== ====== ===================== ============ ========= ===========
Level               Corner Worst pair            Model - flat ``rst_n`` ``presetn``
=================== ====== ===================== ============ ========= ===========
base, A, A on metal SS     hit way in, setup     -8.4         -0.0      -0.0
base, A, A on metal TT     hit way in, setup     -7.4         +0.1      -0.0
base, A, A on metal FF     hit way in, setup     -6.1         +0.1      +0.0
B                   SS     hit way in, setup     -8.4         -0.0      -0.0
B                   TT     hit way in, setup     -7.4         +0.1      -0.0
B                   FF     hit way in, setup     -6.1         +0.1      +0.0
950 MHz grade       SS     fill ready out, setup -1.6         +0.6      -0.0
950 MHz grade       TT     load data out, setup  -1.2         +0.6      -0.0
950 MHz grade       FF     fill ready out, setup -1.4         +0.8      +0.0
=================== ====== ===================== ============ ========= ===========

The 18 pairs that the check compared before read, at SS and FF, the figures
of the previous runs' logs in every level. Outside the hit-way inputs the
850 MHz levels agree within 0.7 ps at every corner. In the grade the dropped
core bound is 1052 ps, and ``rst_n`` keeps 771.2 ps at SS in the check.

Before and after, on the base. The first column is the reset groups timed
under the constraints' bounds, from budgets written by the former script, in
a trial run by hand (logs in ``build/mou/views_trial``). The second is the
check as it stands:

======================= ==================== ==================
Pair, model - flat      under the bounds     timed to the clock
======================= ==================== ==================
``rst_n`` setup, SS     +198.2 ps, FAIL      -0.0 ps
``presetn`` setup, SS   +45.7 ps, FAIL       -0.0 ps
``rst_n`` setup, FF     +130.3 ps, FAIL      +0.1 ps
``presetn`` setup, FF   +28.6 ps, FAIL       +0.0 ps
corners compared        SS, FF               SS, TT, FF
pairs per corner        18                   22
======================= ==================== ==================

Under the bound the block keeps 820.8 ps on ``rst_n`` at SS and the check now
reads 998.8 ps. The difference is the clock arrival at
``u_core_reset.stage1_q`` (213.0 ps, early) less the clock uncertainty of
35 ps, as ``report_checks -from rst_n`` showed on the check's budgets in a
session of its own.

Failing cases
~~~~~~~~~~~~~

``make views-test`` on the base now also times the SS model at TT and a copy
of the TT model whose four reset setup tables are raised by 20 ps::

    model check:   core reset in      setup     1047.1    1057.4      +10.3  rst_n / rst_n  FAIL
    model check:   APB reset in       setup     9921.8    9916.9       -4.9  presetn / presetn
    model check: FAIL TT, 18 of 22 pairs outside 10.0 ps
    broken model: build/mou/views/check/broken_reset_TT.lib, 4 setup tables of presetn, rst_n raised by 20 ps
    model check:   core reset in      setup     1047.1    1027.2      -19.9  rst_n / rst_n  FAIL
    model check:   APB reset in       setup     9921.8    9901.8      -20.0  presetn / presetn  FAIL
    model check: FAIL TT, 2 of 22 pairs outside 10.0 ps
    views-test: PASS, the checks refused the sourced budget procs, the moved budget, the FF model at SS, the model with slow APB outputs, the SS model at TT and the TT model with slow reset arcs

The reset pairs hardly tell the corners apart, since the data path and the
synchronizer's insertion scale together. The FF model at SS moved them by
-16.6 ps and +9.3 ps. A model of the wrong corner is caught by the other
groups.

What went unchecked
~~~~~~~~~~~~~~~~~~~

No input was seen to fail the hold pairs of the resets, because the
constraints false-path them and no model carries a hold arc there. The
``views-test`` cases ran on the base alone. The flat figures are the
router's timing, not sign-off's, and the TT corner has no sign-off run to
compare with. The scan, eviction, store-data and remaining issue and commit
ports are still in no group, and the models are of the functional mode
alone.
