Memory-ordering unit integration notes
======================================

The memory-ordering unit (``mou``) is a flat hard block of 275.13 um by
138.78 um, and the chip carries eight copies of it, one beside each core's
issue unit, tag block, commit unit and L2 interface. It is delivered in four
revisions: the base, revision A, revision B and revision A on metal alone. They share the outline, the
pins, the clock tree and the power grid, so one floorplan of the chip serves
all four. A 950 MHz speed grade with the same outline and pins has a section of
its own at the end. Every figure below names the run that produced it.

Views
-----

``make views`` gathers the base's views into ``build/mou/views``, and
``REVISION=mou_eco_a``, ``mou_eco_b`` or ``mou_eco_a_metal`` gathers a
revision's into its own build folder. The views are read from the revision's
final layout. Make runs the layout stages again first when their sources are
newer, so give ``-o`` for the final DEF and GDS to read a released layout as it
stands.

=================== ==========================================================
File                Content
=================== ==========================================================
``mou.gds``         layout, with the SRAM macros as black boxes
``mou.lef``         abstract: pins, and obstructions on M1 to M8 over the whole
                    outline
``mou_SS.lib``      timing model at SS, 0.63 V, 100 C
``mou_TT.lib``      timing model at TT
``mou_FF.lib``      timing model at FF
``mou.v``           final netlist, without fill and tap cells
``mou.spef``        parasitics of the final layout
``mou_func.sdc``    constraints of the functional mode
``mou_shift.sdc``   constraints of the scan shift mode
``MANIFEST``        SHA-256 of each file above, for ``sha256sum -c MANIFEST``
=================== ==========================================================

Times are in ps and loads in fF in every file. Each model was written with its
corner alone loaded, from the functional constraints without the port drivers,
so your own driver at a pin is counted once. The models' delay arcs are
nominal and their setup and hold arcs already hold the block's 5% derate.
Apply that derate (0.95 early, 1.05 late) to the model's delays at the top,
as the check below does, and the model gives the block's own slack.

The constraint files stand alone and need none of the sign-off installation.
Their port budgets count from the clock arrival at one register of the block
(the ``-reference_pin`` of each port delay), which lies near the mean arrival
of the tree. Through the model that register is hidden, so you add its
arrival to each budget to get the budget at the ``clk`` pin. An input's late
budget takes the late arrival, and its early budget the early one. An
output's late budget takes off the early arrival, and its early budget the
late one.

========== ====== ================== ================== =========================
Revision   Corner clk, early, late   pclk, early, late  Run
========== ====== ================== ================== =========================
base       SS     209.3, 248.6       56.5, 66.3         views check of the base
base       FF     133.6, 156.0       33.6, 38.9         views check of the base
A          SS     209.3, 248.6       56.5, 66.3         views check of A
A          FF     133.6, 156.0       33.6, 38.9         views check of A
B          SS     209.4, 248.6       58.0, 68.2         views check of B
B          FF     133.6, 156.0       34.4, 39.9         views check of B
A on metal SS     209.3, 248.6       56.5, 66.3         views check of A on metal
A on metal FF     133.6, 156.0       33.6, 38.9         views check of A on metal
========== ====== ================== ================== =========================

The arrivals are the ``budgets:`` lines that ``make views-check`` writes to
``logs/model_SS.log`` and ``logs/model_FF.log`` in the views folder, on the
layouts of commit d940106 (run record of the RTL faults, section Hand-off
views). The constraint files of revisions A and A on metal are the base's,
byte for byte, and count from ``u_alias.g_entry[17].dword_q[30]`` and
``u_apb.mode_value[0]``. In revision B the ``clk`` budgets count from
``u_alias.g_entry[17].dword_q[29]``, which the clock reaches 0.1 ps later
(early) and at the same time (late) as the base's reference at SS. The
``pclk`` budgets count from ``u_apb.counter_select[0]``, which the clock
reaches 1.5 ps (early) and 1.9 ps (late) later than the base's reference at
SS.

``make views-check`` times the routed block flat and its model under those
budgets, at SS, TT and FF. For each group of ports below it takes the worst setup
and the worst hold slack, and it fails when the model's differs from the
block's by more than 10 ps.

================ ========================================================== =====
Group            Ports                                                      Clock
================ ========================================================== =====
issue address in ``is0_addr``, ``is1_addr``                                 clk
hit way in       ``hw0_way``, ``hw1_way``                                   clk
load data out    ``ld0_data``, ``ld1_data``                                 clk
trap out         ``tr_trap``                                                clk
fill in          ``fl_valid``, ``fl_index``, ``fl_way``, ``fl_beat``,       clk
                 ``fl_data``
stall out        ``is_stall``                                               clk
fill ready out   ``fl_ready``                                               clk
APB in           ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``   pclk
APB out          ``prdata``, ``pready``, ``pslverr``                        pclk
core reset in    ``rst_n``                                                  clk
APB reset in     ``presetn``                                                pclk
================ ========================================================== =====

On the layouts of commit d940106 every pair agreed within 0.7 ps in every
revision, except at the hit-way inputs (see Timing at the ports). The
comparison is in the run record of the RTL faults, section Hand-off views.

The resets are compared against their clock, not against the sign-off's
bound on them. That bound is a maximum delay from the pin that ignores clock
latency and has no hold check, and the model turns it into a setup arc
against the clock pin, which takes off the insertion delay of the
synchronizer's first register. The check therefore drops the bound on both
sides and times each reset to its clock. In the base at SS, ``rst_n`` reads
981.9 ps that way, against 824.1 ps under the sign-off's bound (views check
and ``check/source_func.slacks`` of the base). Under that bound a model read
198.2 ps (``rst_n``) and 45.7 ps (``presetn``) more slack than the block in a
trial on the release 1.1 layouts (run record of the hand-off views, section
TT models and the resets); the trial was not repeated on the delivered
layouts. If your top times the bound, time the reset pins flat with the
netlist and SPEF, not through the model. ``scan_en`` and ``scan_mode`` are
held at 0 in the functional mode and have no timed path. The remaining data and scan ports are in no group,
and a trial on the release 1.0 layouts that grouped them agreed within
0.7 ps.

Outline and pins
----------------

The outline is 275.13 um by 138.78 um (38,183 um2). The abstract blocks M1 to
M8 over all of it, so your routes cross the block on M9 alone. The abstract of
the layouts of commit d940106 is the same file in all four revisions, and the
positions below are read from it. The pins are placed from the netlist at each
layout of the base, so take them from the abstract that comes with the
views. Signal pins sit on the edges that face the block's neighbours:

====== ===== ========================================================== ================
Edge   Layer Ports                                                      Span (um)
====== ===== ========================================================== ================
west   M4    ``is0_*``, ``is1_*``, ``is_stall``, ``hw0_*``, ``hw1_*``   y 49.6 to 96.5
south  M5    ``ld0_*``, ``ld1_*``, ``sd_data``, ``clk``                 x 114.2 to 165.8
north  M5    ``fl_*``, ``ev_*``                                         x 162.8 to 206.1
east   M4    ``cm_*``, ``tr_*``, APB, ``pclk``, resets, scan            y 61.8 to 82.8
====== ===== ========================================================== ================

On the east edge, ``pwdata[31:2]`` are not read by the base and revisions A
and A on metal, and their pins are spread along the edge (y 2.0 to 135.9 um).
Revision B reads ``pwdata[4:2]`` into ``DRAIN_THRESHOLD`` through these same
pins, which sit near the north-east corner (y 135.1 to 135.5 um), 54 to 57 um
above the registers that take them (``u_apb.threshold_value``, placed at
y 78.3 to 80.7 um in the final DEF). ``scan_in`` sits at the north-east
corner (y 136.0 to 136.7 um).

In the SS models of the layouts of commit d940106 every input pin presents at
most 6.0 fF, except these:

=================== ====================== ==============
Pin                 Base, A and A on metal B
=================== ====================== ==============
``hw0_way[0]``      21.5 fF                21.5 fF
``hw0_way[1]``      22.0 fF                22.0 fF
``hw1_way[0]``      21.3 fF                21.3 fF
``hw1_way[1]``      19.7 fF                19.7 fF
``fl_data[46]``     19.1 fF                19.1 fF
``fl_data[56]``     20.4 fF                20.4 fF
``ev_req_way[0]``   19.3 fF                19.3 fF
``cm_commit``       16.5 fF                16.8 fF
``scan_en``         12.2 fF                12.2 fF
``scan_mode``       11.3 fF                12.4 fF
``is0_addr[34]``    7.5 fF                 7.5 fF
=================== ====================== ==============

Each ``hw*_way`` input drives 94 to 112 um of wire inside the block, to a
buffer at x = 89.0 to 94.2 um (final DEF of the base, commit d940106; the same
in every revision).

Clock
-----

``clk`` enters on M5 at the south edge, at x = 140.03 um, in the middle of the
10 um pin channel between the two southern macros of bank 1 (x 135.0 to
145.0 um). ``pclk`` enters on M4 at the east edge, at y = 71.24 um. In the
base's models the ``clk`` pin presents 2.6 fF at SS and 3.1 fF at FF, and the
``pclk`` pin 3.3 fF and 3.8 fF (3.2 fF and 3.7 fF in revision B).

The spine sees the block's insertion delay from the ``clk`` pin to its
registers and macros. The port budgets count from the mean arrival at the
registers on port paths, so balance the neighbours' clocks to that mean.

========== ====== =================== ===================== =============== ===================
Revision   Corner clk insertion (ps)  port registers, mean  pclk insertion  Run
========== ====== =================== ===================== =============== ===================
base       SS     188.3 to 270.2      231.3                 56.1 to 66.9    views clock report
base       FF     120.8 to 181.5      147.2                 33.2 to 39.5    views clock report
A          SS     188.3 to 270.2      231.3                 56.1 to 66.9    views clock report
A          FF     120.8 to 181.5      147.2                 33.2 to 39.5    views clock report
B          SS     188.3 to 270.3      231.3                 56.1 to 69.8    views clock report
B          FF     120.8 to 181.5      147.2                 33.3 to 41.2    views clock report
A on metal SS     188.3 to 270.2      231.3                 56.1 to 66.9    views clock report
A on metal FF     120.8 to 181.5      147.2                 33.2 to 39.5    views clock report
========== ====== =================== ===================== =============== ===================

The figures are the ``clock:`` lines of ``make views-clock`` on the layouts of
commit d940106 (``logs/clock_func_slow.log`` and ``logs/clock_func_fast.log``
in the views folder; run record of the RTL faults, section Hand-off views).
The shift mode reads the same. The port registers on ``clk`` lie within
24.8 ps of their mean at SS and 15.9 ps at FF.

The specification holds the insertion to at most 350 ps at SS, to match the
other blocks on the same spine. The revisions keep the base's tree, and
revisions A and A on metal read the base's figures. Revision B hangs its new
flip-flops on existing leaves. The six on ``clk`` move its latest arrival by
0.1 ps. The ten on ``pclk`` raise its latest arrival to 69.8 ps at SS (at
``u_apb.threshold_value[3]``) and the mean arrival at the APB port registers
from 61.3 to 62.7 ps. The base's sign-off run reads a mean arrival of
227.5 ps at its port registers at SS, with the farthest 23.1 ps from it (its
``port_skew`` item; run record of the RTL faults, section Hand-off views).

Timing at the ports
-------------------

In the functional mode the neighbours get these budgets, counted from the mean
register arrival of ``clk`` (or of ``pclk`` for the APB). For an input it is
the time after the edge by which the pin must be reached. For an output it is
the time that the top may spend from the pin to the next capturing edge. Early
budgets are 0 ps throughout.

======================================================= ========= ==========
Ports                                                   Direction Late (ps)
======================================================= ========= ==========
``is0_*``, ``is1_*``                                    in        530
``hw0_*``, ``hw1_*``, ``cm_*``                          in        650
``sd_data``                                             in        470
``fl_valid``, ``fl_index``, ``fl_way``, ``fl_beat``,    in        410
``fl_data``, ``ev_req_*``, ``ev_ready``
``is_stall``                                            out       650
``ld0_*``, ``ld1_*``                                    out       590
``fl_ready``, ``ev_req_ready``, ``ev_valid``,           out       410
``ev_beat``, ``ev_data``
``tr_*``                                                out       650
APB ports, ``scan_in[7]``, ``scan_out[7]`` (``pclk``)   both      4000
``scan_in[6:0]``, ``scan_out[6:0]``                     both      400
======================================================= ========= ==========

In the shift mode every port has 4000 ps against its own clock, at a period of
10 ns.

The block keeps this slack at its ports under the hand-off constraints, each
figure the worst of SS and FF. The figures come from ``make views`` on the
base of commit d940106, which writes the slack of every port to
``check/source_func.slacks`` in the views folder (the router's parasitics):

====================== ============= ==================== ============ ======================
Ports                  Setup (ps)    at                   Hold (ps)    at
====================== ============= ==================== ============ ======================
issue in               53.2          ``is0_addr[12]``     14.9         ``is0_addr[39]``
hit way and hit in     46.7          ``hw1_hit``          42.3         ``hw1_way[1]``
commit in              52.7          ``cm_rollback``      34.3         ``cm_rollback``
store data in          436.8         ``sd_data[58]``      14.8         ``sd_data[44]``
fill and eviction in   183.5         ``fl_valid``         21.3         ``fl_data[103]``
``is_stall`` out       135.5         ``is_stall``         120.7        ``is_stall``
load out               150.5         ``ld0_data[0]``      35.2         ``ld1_miss``
fill and eviction out  146.4         ``fl_ready``         65.4         ``ev_data[11]``
trap out               102.1         ``tr_trap[1]``       74.0         ``tr_conflict``
APB in                 5390.4        ``paddr[11]``        15.0         ``pwdata[0]``
APB out                5504.1        ``prdata[17]``       52.2         ``prdata[19]``
====================== ============= ==================== ============ ======================

Revision A on metal reads the same slacks except at the trap outputs, and
revision A also at the hit inputs and the eviction data's hold. In revision B
the ``clk`` budgets count from a register that the clock reaches within
0.1 ps of the base's reference, and the ``pclk`` budgets from one 1.5 to
1.9 ps later (see Views). Its own logic and repairs move every row, the issue
inputs most: its new stall logic lies on the path from ``is0_addr[3]``
to ``is_stall``'s register. These differ from the base, in the views runs of
each revision:

====================== ========== ========== ==================== ========= ======================
Ports                  Revision   Setup (ps) at                   Hold (ps) at
====================== ========== ========== ==================== ========= ======================
hit way and hit in     A          45.9       ``hw1_hit``          42.3      ``hw1_way[1]``
fill and eviction out  A          146.4      ``fl_ready``         65.8      ``ev_data[11]``
trap out               A          73.2       ``tr_trap[0]``       74.0      ``tr_conflict``
trap out               A on metal 89.7       ``tr_trap[0]``       74.0      ``tr_conflict``
issue in               B          33.9       ``is0_addr[3]``      10.6      ``is0_addr[3]``
hit way and hit in     B          45.3       ``hw1_hit``          42.3      ``hw1_way[1]``
commit in              B          52.7       ``cm_rollback``      34.1      ``cm_rollback``
store data in          B          436.8      ``sd_data[58]``      14.9      ``sd_data[44]``
fill and eviction in   B          183.7      ``fl_valid``         20.8      ``fl_data[103]``
``is_stall`` out       B          134.9      ``is_stall``         122.3     ``is_stall``
load out               B          150.4      ``ld0_data[0]``      35.2      ``ld1_miss``
fill and eviction out  B          142.8      ``fl_ready``         66.0      ``ev_data[11]``
trap out               B          72.6       ``tr_trap[0]``       74.9      ``tr_conflict``
APB in                 B          5372.5     ``paddr[11]``        10.9      ``pwdata[1]``
APB out                B          5434.5     ``prdata[17]``       51.3      ``prdata[19]``
====================== ========== ========== ==================== ========= ======================

These are the router's timing. The sign-off's own timing of revision B gives
the path from ``is0_addr[3]`` +56.6 ps at SS, since its parasitics of the
same wires are lower and its reference register is clocked 2.3 ps earlier;
plan with the figures above.

Hold is the margin to watch. The constraints already take 8 ps of hold
uncertainty. The flow repairs hold with 10 ps of extra margin after the clock
tree, 8 ps on the global routes and 4 ps after detailed routing, so that what
routing and extraction change later does not undo the repair. The revisions
keep the base's margin, and revision B's new paths were repaired up to it. The
worst hold slack left in the block lies at FF between two of its own
registers in every revision:

========== ================ ================ ====================================
Revision   Router's timing  Sign-off         Runs
========== ================ ================ ====================================
base       +9.8 ps          +9.3 ps          views run and sign-off run, d940106
A          +9.8 ps          +9.3 ps          views run and sign-off run, d940106
B          +9.8 ps          +9.3 ps          views run and sign-off run, d940106
A on metal +9.8 ps          +9.3 ps          views run and sign-off run, d940106
========== ================ ================ ====================================

The router's timing is the worst hold that ``make views`` reports for the
source constraints (``logs/sdc_func.log``), and the sign-off figures are those
of the full sign-off runs on the layouts of commit d940106 (run record of the
RTL faults, section Sign-off). In every revision the sign-off's hold report
finds the path from ``u_alias.group_load_store_q[0][6]`` to the scan input of
``u_alias.group_load_store_q[0][0]``.

At the ports the worst hold lies at FF on ``sd_data[44]``, 14.8 ps, in the
base and revisions A and A on metal, and on ``is0_addr[3]``, 10.6 ps, in
revision B. Because the early budgets are 0 ps, the hold slack at a port is
what your skew between the launching neighbour and the block may use, beyond
that 8 ps. The tables above give it for each group of ports. For the APB it
is 15.0 ps at ``pwdata[0]`` in the base and revisions A and A on metal, and
10.9 ps at ``pwdata[1]`` in revision B.

In every revision the four ``hw*_way`` inputs read 4.4 ps (FF) to 4.9 ps (SS)
more hold slack through the model than the block has, and up to 7.2 ps less
setup slack (TT), in ``make views-check`` on the layouts of commit d940106.
Their long wires inside the block are lumped into the pin load. Keep 6 ps of
hold slack at these pins in your top's timing, or time them flat with the
netlist and SPEF.

Power
-----

The supply pins are horizontal M8 straps of the abstract, 1.6 um wide, from
x = 1.08 um to 274.05 um. The 12 VDD straps are centred at y = 9.18 um and every 10.8 um up to 127.98 um. The 13 VSS straps are centred
at y = 3.78 um and every 10.8 um up to 133.38 um.

The static IR analysis fed each rail at the points where your grid's M9 straps
are expected to cross these pins, every 43.2 um along each pin, with VSS
offset by half a pitch from VDD:

==== ================================================ ========================
Rail x of the feed points (um)                        Points
==== ================================================ ========================
VDD  21.6, 64.8, 108.0, 151.2, 194.4, 237.6            72, on each of 12 straps
VSS  43.2, 86.4, 129.6, 172.8, 216.0, 259.2            78, on each of 13 straps
==== ================================================ ========================

Put a VDD strap of the chip grid over each VDD feed column and a VSS strap over
each VSS one. With fewer crossings, or at other places, the block's own drop
grows and must be analysed again.

The drop limit is 2% of the supply per rail at the targets' corner, SS 0.63 V
100 C (12.6 mV), for the block and the chip grid together. The sign-off of the
base reads 1.544% (9.73 mV) on VDD and 1.731% (10.9 mV) on VSS inside the
block, both at store-data macros (run record of the RTL faults, section
Sign-off). That leaves the chip grid 0.456% (2.9 mV) on VDD and 0.269% (1.7 mV)
on VSS from the bumps to the feed points. These figures are estimates, because
the SRAM macros have typical views only and their power is the specification's
budget of 2.5 mW for each 256x64 and 0.4 mW for each 32x46 macro. The revisions
keep the base's grid and macros (no grid shape lost or added). Their sign-off
runs read 1.544% and 1.731% in revision A, 1.543% and 1.731% in revision B, and
1.544% and 1.731% in revision A on metal.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low, asserted asynchronously, and taken through a two-stage
synchronizer in their own domain, so a change takes effect at the second
rising edge of the domain's clock.

======== ================================================= ======================
Reset    Minimum length                                    At the nominal clocks
======== ================================================= ======================
rst_n    48 ``clk`` cycles and 4 ``pclk`` cycles            56.4 ns
presetn  4 ``pclk`` cycles                                 40 ns
======== ================================================= ======================

Both clocks must run during reset. No order is required between the two
resets. Assert both at power-up and release them in either order. A core
reset alone loses the buffered stores and all alias state, so ``rst_n`` must
come with a reset of the core. After either reset ends, the core takes MODE
(and, in revision B, DRAIN_THRESHOLD) from the APB side again, within 10
``pclk`` cycles (100 ns). ``is_stall`` stays high for two ``clk`` cycles after
the core reset ends, and a counter read while the core is in reset ends with
``pslverr``.

Scan
----

Every flip-flop except the first stage of each reset synchronizer and the 30
spare flip-flops is on one of eight chains. The chain trace of the final
netlists of commit d940106 (``tests/trace_chains.py`` with the spares left
unchained)
found 6,502 flip-flops on the chains in the base and revisions A and A on
metal, and 6,518 in revision B:

===== ======== ====================== ============ ============
Chain Clock    Base, A and A on metal B            ``scan_out``
===== ======== ====================== ============ ============
0     ``clk``  921                    921          inverted
1     ``clk``  922                    922          true
2     ``clk``  921                    921          inverted
3     ``clk``  921                    921          inverted
4     ``clk``  921                    927          inverted
5     ``clk``  922                    922          true
6     ``clk``  921                    921          inverted
7     ``pclk`` 53                     63           inverted
===== ======== ====================== ============ ============

Chain i enters at ``scan_in[i]`` and leaves at ``scan_out[i]``. The last
column tells whether a bit arrives at ``scan_out[i]`` as it was shifted in or
inverted, and it is the same in every revision. Revision B puts its six new
``clk`` flip-flops on chain 4 and its ten new ``pclk`` flip-flops on chain 7,
so build the patterns of each revision from its own netlist.

A shift through every chain of each revision's final netlist passed in the
simulator on these layouts (``make scan-shift`` and the change orders' checks;
run record of the RTL faults, section Hand-off views). Shift with
``scan_mode`` and ``scan_en`` high and both clocks at 10 ns (100 MHz). With
``scan_mode`` high the reset synchronizers are bypassed, so both resets act at
once. The shift-mode constraints give every port 4 ns against its clock, which
the tester must meet. Hold both scan controls low in functional operation.

Registers
---------

The registers are reached over APB in the ``pclk`` domain at these byte
addresses. Their behaviour is given in the Registers section of the
memory-ordering unit interface.

======= =============== ==== ========== ========= ========= =========
Address Name            Kind Reset      Base      A         B
======= =============== ==== ========== ========= ========= =========
0x000   ID              RO   0x4D4F5501 yes       yes       yes
0x004   MODE            RW   0x00000003 yes       yes       yes
0x008   DRAIN_THRESHOLD RW   0x00000018 unmapped  unmapped  yes
0x010   TRAP_STORE      RO   0          yes       yes       yes
0x014   TRAP_LOAD_STORE RO   0          yes       yes       yes
0x018   TRAP_LOAD_LOAD  RO   0          yes       yes       yes
0x01C   STATUS          RO   0          yes       yes       yes
======= =============== ==== ========== ========= ========= =========

ID is the same in every revision. Software can tell revision B by reading
0x008, which ends with ``pslverr`` in the base and revision A. Revision A
cannot be told from the base by its registers.

Victim lines
------------

Once an eviction has read its first beat, buffered stores no longer hold it
back, because the tag block keeps new stores off the victim line. From the cycle in which
``ev_req_valid`` rises for a line until the fill of that line's way has ended,
every access to the victim line must miss. A clean victim is filled without an
eviction request, and from the cycle in which it is chosen until the fill of its
way has ended, every access to the victim line must miss too. A store that hit
the old line would be lost, since a clean line is not written back, and it
would drain into the new one. The fill of a way may start only
after the eviction of that way has ended. A fill has ended in the first cycle
after the transfer of its last beat in which ``fl_ready`` is high, and accesses
to the new line may hit from then on. The testbench holds the tag block and
the L2 interface to these rules, which the Fill and eviction section of the
memory-ordering unit interface gives in full.

Changes between revisions
-------------------------

The revisions keep the outline, every pin, the clock tree and the power grid,
so the abstract (the same file in all four revisions) and the chip's wiring
stay valid. The behaviour at the ports changes as follows:

========== =================================================================
Revision   Change at the ports
========== =================================================================
A          A load whose only overlaps are with entries set by loads no longer
           raises ``tr_trap``, and ``TRAP_LOAD_LOAD`` still counts it.
B          As A. The drain is ranked first while the buffer holds more entries
           than ``DRAIN_THRESHOLD`` (0x008, reset 24). ``is_stall`` can then
           rise for a cycle when a drain found its macro taken by a load.
A on metal As A, on metal alone.
========== =================================================================

The commit unit sees fewer traps from revision A on, and the issue unit sees
short stalls in revision B in place of the long stalls of a full buffer. Use
each revision's own models and constraints, since the new logic moves the
timing at ``tr_trap`` (A and A on metal) and at ``is_stall``, ``fl_ready`` and
the APB ports (B), and revision B's budgets count from other reference
registers.

Spare cells and late changes
----------------------------

The base carries 632 spare cells in 30 islands, and a fourth revision,
``mou_eco_a_metal``, carries change order A on metal alone. The figures in the
sections above come from the layouts of commit d940106 (final DEF SHA-256
``d077c325`` for the base, ``69f62ec4`` for A, ``57a9a9dc`` for B and
``a3603f15`` for A on metal), except where a figure names a release 1.0 or 1.1
run.
The outline, pins, pin order, clock tree and power grid are unchanged by the
spares, so your floorplan stands.

Where the spares are. Fourteen full islands (every kind, gates in SLVT) sit in
the cells of the alias compare-to-trap logic and the bank arbitration, and
sixteen common islands (the common kinds and three rare ones, gates in RVT)
cover the rest of the rows. ``build/mou/reports/spares.csv`` gives each
island's middle, and the specification's Spare cells section the kinds and
counts. Instances are named ``spare_NN_KIND_N`` (for example
``spare_05_AOI21_1``), their tie cells ``spare_NN_tie_N`` and the tie nets
``spare_NN_low_N``. A later metal change finds a free spare as one whose
output is open and whose inputs are all on a ``spare_*_low_*`` net; ``make
report-spares`` lists the free ones by kind. The 30 spare flip-flops
(``spare_NN_SDFH_1``) are off the clock tree and the scan chains, clock tied
low; using one means wiring its clock to a nearby leaf with fewer than 20
sinks and putting it into a chain, both on metal.

Masks of the metal-only revision. Against the base it changes four masks:
V1, M2, V2 and M3. Every front-end layer, every cell and the fill, M1, V3 to
V8 and M4 to M9 stay (``make gds-layers-mou_eco_a_metal`` on the layouts of
commit d940106; run record of the RTL faults, section Change order A on
metal).

Which revision to take. A and A on metal do the same thing at the ports and
registers, and pass the same bench. If change order A is approved before the
base's front-end masks are released, take revision A, the change made in the
netlist. On these layouts both meet timing: revision A's trap outputs keep
+73.2 ps and A on metal's +89.7 ps (router's timing, views runs of commit
d940106). If the approval comes after that, take ``mou_eco_a_metal`` with the
base's masks and its own V1 to M3. Revision B builds on revision A, not on
the metal-only revision.

950 MHz speed grade
-------------------

The speed grade ``mou_950`` is the same unit closed at a 1.052 ns core period
(specification, Speed grade), for the cores that run at 950 MHz. It drops into
the base's place on the spine: its outline, pins, pin order and edges are the
base's, which the sign-off's frozen check holds against the base's final
layout. Its macros, grid, placement and clock tree are its own, so use its own
views, in ``build/mou_950/views`` (``make grade-final``, then ``make views
views-check REVISION=mou_950 VIEWS_SDC_func=constraints/func_950.sdc
VIEWS_SDC_shift=constraints/shift_950.sdc``).

The grade carries the base's function, the only one approved for every part.
It traps on any overlap, and APB address 0x008 is unmapped, as in the base.
Change orders A and B are not in it. They can later go onto the grade's routed
database through the change-order stages, as they went onto the base's. The
grade has the base's spare cells (632 in 30 islands, with the same spacing
limits), so it can also take a change on metal alone.

Timing. The port budgets keep their share of the period (specification, Speed
grade): issue inputs 475 ps, hit-way and commit inputs 582 ps, store data
421 ps, fill and eviction 367 ps each way, load data out 528 ps, traps and
``is_stall`` 582 ps. The APB ports and the ``pclk`` scan chain keep 4 ns.
``mou_func.sdc`` of the grade's views writes them against its own reference
registers:

====== =============================================== ================== ==================
Corner Reference registers                             clk, early, late   pclk, early, late
====== =============================================== ================== ==================
SS     ``u_alias.g_entry[54].dword_q[25]``,            199.2, 238.4       56.7, 66.5
       ``u_apb.prdata[8]``
TT     same                                            155.0, 183.6       41.5, 48.3
FF     same                                            132.3, 156.1       33.7, 39.0
====== =============================================== ================== ==================

The models agree with flat timing of the routed grade within 1.4 ps at SS, TT
and FF at every port group, the resets included (``make views-check``,
``build/mou_950/views/logs``, on the layout of commit d940106). The slack left
at the ports, by the grade's SS and FF model checks:

=================== ============= ============= ===============================
Port group          Setup, SS     Hold, FF      Worst port (setup)
=================== ============= ============= ===============================
issue address in    +11.9 ps      +27.4 ps      ``is1_addr[7]``
hit way in          +61.6 ps      +39.3 ps      ``hw0_way[0]``
load data out       +108.7 ps     +32.8 ps      ``ld0_data[0]``
trap out            +22.9 ps      +41.5 ps      ``tr_trap[0]``
fill in             +138.4 ps     +10.4 ps      ``fl_valid``
``is_stall`` out    +49.1 ps      +124.5 ps     ``is_stall``
APB in              +5445.3 ps    +15.8 ps      ``paddr[7]``
=================== ============= ============= ===============================

The issue inputs and the trap outputs are the grade's tightest ports, so give
the wires from the issue unit and to the commit unit the same care as for the
base, with about 40 ps less in hand at the issue inputs (router's timing; the
sign-off's timing of the grade keeps +20.7 ps on the same path). Pin loads
differ from the base's. In the grade's SS model, the input pins over 10 fF are
``fl_data[60]`` 25.5 fF, ``hw1_way[0]`` 22.5 fF, ``fl_way[1]`` 18.4 fF,
``fl_data[41]`` 13.9 fF and ``hw0_way[1]`` 10.8 fF.

Clock. Insertion at SS is 189.0 to 265.0 ps, under the spine's 350 ps, and
the registers on port paths lie within 21.6 ps of their mean arrival at SS
and 22.6 ps at FF (``make views-clock`` of the grade, on the layout of commit
d940106). Balance the grade's clock to the mean arrival that its own views
give, not to the base's.

Power. The grade's grid, supply pins and feed points are the base's. With
2.80 mW on each 256x64 macro and 0.45 mW on each 32x46, the static drop at SS
is 1.72% on VDD and 1.94% on VSS (grade's sign-off run, run record of the
RTL faults, section Sign-off).

Compact derivative
------------------

The compact derivative ``mou_compact`` is the same unit on a smaller slot of
the spine (specification, Compact derivative), for the derivative chip whose
cores give the memory-ordering unit 18% less die. Its function, clocks, port
budgets and spare cells are the base's. Its outline, macros, grid, placement
and clock tree are its own, so use its own views, in
``build/mou_compact/views`` (``make compact-final``, then ``make views
views-check REVISION=mou_compact``).

Outline. The die is 248.94 x 125.55 um (31,254 um2) and the core 246.78 x
123.39 um, 1.08 um inside every edge. The LEF obstructs M1 to M8 over the
whole outline, so route nothing of the top over the block below M9.

Pins. Each interface keeps its edge, and every pin keeps its place in the
order of the base's pins along that edge. The places are the base's, scaled
by 0.9048 along the south and north edges and 0.9047 along the west and east
edges, on the same tracks and at least two tracks apart. Where the base's
pins already stood two tracks apart they keep that spacing, so a run of them
drifts up to 0.54 um (north edge) from its scaled place. Take the places
from the derivative's LEF, not from the base's; both are those of the
layouts of commit d940106.

====== ====== ===== ===================================== ===================================== ==========================
Edge   Layer  Pins  First pin (um along the edge)         Last pin (um along the edge)          Interfaces
====== ====== ===== ===================================== ===================================== ==========================
west   M4     125   44.892, ``is0_signed``                87.276, ``is0_addr[26]``              issue, hit way, stall
south  M5     197   103.308, ``sd_data[17]``              150.012, ``ld0_valid``                load data, store data,
                                                                                                ``clk`` at 126.636
north  M5     284   147.324, ``ev_data[44]``              186.540, ``fl_data[124]``             fill, eviction
east   M4     107   2.028, ``pwdata[10]``                 123.516, ``scan_in[7]``               commit, trap, APB, scan,
                                                                                                resets
====== ====== ===== ===================================== ===================================== ==========================

Power. The supply pins are horizontal M8 straps, 1.6 um wide, from
x = 1.08 um to 247.86 um: 11 VDD straps centred at y = 9.18 um and every
10.8 um up to 117.18 um, and 12 VSS straps centred at y = 3.78 um and every
10.8 um up to 122.58 um. The sign-off's drop analysis fed them every 43.2 um
along each pin, as for the base:

==== ================================================ ========================
Rail x of the feed points (um)                        Points
==== ================================================ ========================
VDD  21.6, 64.8, 108.0, 151.2, 194.4, 237.6            66, on each of 11 straps
VSS  43.2, 86.4, 129.6, 172.8, 216.0                   60, on each of 12 straps
==== ================================================ ========================

Put a VDD strap of the chip grid over each VDD feed column and a VSS strap
over each VSS one. The block has no VSS column east of x = 216 um, so bank 3
and the east band are fed from there. The block's grid has the speed grade's
M6 straps (0.576 um at a 3.6 um pitch).

Timing. The port budgets are the base's. ``mou_func.sdc`` of the derivative's
views writes them against its own reference registers, whose arrivals are:

====== =============================================== ================== ==================
Corner Reference registers                             clk, early, late   pclk, early, late
====== =============================================== ================== ==================
SS     ``u_alias.g_entry[24].mask_q[7]``,              207.8, 250.2       55.8, 65.6
       ``u_apb.prdata[14]``
TT     same                                            158.5, 189.2       41.1, 47.9
FF     same                                            132.8, 157.7       33.5, 38.9
====== =============================================== ================== ==================

The models agree with flat timing of the routed derivative within 7.5 ps at
SS, TT and FF at every port group, the resets included, and within 0.7 ps
outside the hit-way inputs (``make views-check REVISION=mou_compact``,
``build/mou_compact/views/logs``, on the layout of commit d940106). The slack
left at the ports:

=================== ============= ============= ===============================
Port group          Setup, SS     Hold, FF      Worst port (setup)
=================== ============= ============= ===============================
issue address in    +43.5 ps      +18.7 ps      ``is0_addr[16]``
hit way in          +134.3 ps     +32.8 ps      ``hw1_way[1]``
load data out       +154.2 ps     +36.9 ps      ``ld0_data[23]``
trap out            +78.3 ps      +82.4 ps      ``tr_trap[0]``
fill in             +193.7 ps     +6.8 ps       ``fl_valid``
``is_stall`` out    +106.4 ps     +117.7 ps     ``is_stall``
APB in              +5384.2 ps    +13.7 ps      ``paddr[11]``
=================== ============= ============= ===============================

The fill inputs keep the least hold, 6.8 ps at ``fl_data[60]``, beyond the
constraints' 8 ps.

Clock. Insertion at SS is 177.2 to 271.5 ps, under the spine's 350 ps, and
the registers on port paths lie within 35.9 ps of their mean arrival at SS
and 21.0 ps at FF (``make views-clock REVISION=mou_compact``, on the layout of
commit d940106). Balance the derivative's clock to the mean arrival that its
own views give.

64 KB derivative
----------------

The 64 KB derivative ``mou_64k`` is the same unit with a 64 KB data array of
sixteen 256x128 macros (specification, 64 KB derivative). Its function,
clocks, port budgets, spare plan and latencies are the base's: a load still
answers in t+5 and a hit way is still taken in t+1. ``fl_index`` and
``ev_req_index`` have 8 bits, since a line index is ``addr[13:6]``. A fill
takes 16 macro cycles a line and at best 4 cycles a beat, against the base's
8 and 2, and an eviction 8 macro reads a line, as in the base. Its outline,
macros, grid, placement and clock tree are its own, so use its own views, in
``build/mou_64k/views`` (``make k64-final``, then ``make k64-views
k64-views-check REVISION=mou_64k VIEWS_SDC_func=constraints/func_64k.sdc
VIEWS_SDC_shift=constraints/shift_64k.sdc``).

Outline. The die is 360.72 x 181.44 um (65,449 um2) and the core 358.56 x
179.28 um, 1.08 um inside every edge. The sixteen data macros stand in one row
against the north core edge, from y = 96.36 um up, with eight pin channels of
11.34 um between facing pairs, and the six store-data macros in three stacks
on the south edge from x = 154.5 um. The LEF obstructs M1 to M8 over the whole
outline, so route nothing of the top over the block below M9.

Pins. Each interface keeps its edge, and every pin keeps its place in the
order of the base's pins along that edge, with the places scaled to the
derivative's die and kept in the band's reach on the west and east edges. The
two ports that differ from the base's take their new top bit beside bit 6 on
the north edge: ``fl_index[7]`` at x = 237.804 um and ``ev_req_index[7]`` at
236.700 um. Take the places from the derivative's LEF, not from the base's;
both are those of the layouts of commit d940106.

====== ====== ===== ===================================== ===================================== ==========================
Edge   Layer  Pins  First pin (um along the edge)         Last pin (um along the edge)          Interfaces
====== ====== ===== ===================================== ===================================== ==========================
west   M4     125   33.084, ``is0_signed``                94.332, ``is0_addr[26]``              issue, hit way, stall
south  M5     197   149.676, ``sd_data[17]``              217.404, ``ld0_valid``                load data, store data,
                                                                                                ``clk`` at 183.612
north  M5     286   213.468, ``ev_data[44]``              270.252, ``fl_data[124]``             fill, eviction
east   M4     107   2.028, ``pwdata[10]``                 94.332, ``scan_in[7]``                commit, trap, APB, scan,
                                                                                                resets
====== ====== ===== ===================================== ===================================== ==========================

Power. The supply pins are horizontal M8 straps, 1.6 um wide, from x = 1.08 um
to 359.64 um: 16 VDD straps centred at y = 9.18 um and every 10.8 um up to
171.18 um, and 17 VSS straps centred at y = 3.78 um and every 10.8 um up to
176.58 um. The sign-off's drop analysis fed them only where the chip grid's
straps cross them, every 43.2 um along each pin, as for the base:

==== ================================================ =========================
Rail x of the feed points (um)                        Points
==== ================================================ =========================
VDD  21.6 and every 43.2 up to 324.0                  128, on each of 16 straps
VSS  43.2 and every 43.2 up to 345.6                  136, on each of 17 straps
==== ================================================ =========================

Put a VDD strap of the chip grid over each VDD feed column and a VSS strap
over each VSS one. A chip grid coarser than 43.2 um is not covered. The
256x128 macro has no power view yet, so the analysis took 5.0 mW for each of
them, the 256x64's 2.5 mW scaled by its word width, and 0.4 mW for each
32x46: this is an estimate. With it the drop at SS is 1.952% on VDD and
1.481% on VSS, at the store-data macros on the south edge, against the limit of
2% (run record of the RTL faults, section Sign-off). Revisit the drop when the macro's own power
view comes.

Timing. The port budgets are the base's. ``mou_func.sdc`` of the derivative's
views writes them against its own reference registers, whose arrivals are:

====== =============================================== ================== ==================
Corner Reference registers                             clk, early, late   pclk, early, late
====== =============================================== ================== ==================
SS     ``u_store_buffer.g_entry[24].dword_q[25]``,     204.8, 243.3       55.9, 65.7
       ``u_apb.prdata[12]``
TT     same                                            155.2, 183.4       41.1, 48.0
FF     same                                            129.7, 152.2       33.6, 38.9
====== =============================================== ================== ==================

The models agree with flat timing of the routed derivative within 3.5 ps at
SS, TT and FF at every port group, the resets included (``make
k64-views-check REVISION=mou_64k ...``, ``build/mou_64k/views/logs``, on the
layout of commit d940106). The slack left at the ports, from the same check:

=================== ============= ============= ===============================
Port group          Setup, SS     Hold, FF      Worst port (setup)
=================== ============= ============= ===============================
issue address in    +48.2 ps      +19.7 ps      ``is1_addr[39]``
hit way in          +116.0 ps     +25.4 ps      ``hw1_way[0]``
load data out       +201.6 ps     +34.3 ps      ``ld1_data[56]``
trap out            +77.9 ps      +68.7 ps      ``tr_trap[0]``
fill in             +159.5 ps     +44.3 ps      ``fl_data[38]``
``is_stall`` out    +116.8 ps     +118.8 ps     ``is_stall``
``fl_ready`` out    +112.0 ps     +96.0 ps      ``fl_ready``
APB in              +5297.2 ps    +16.5 ps      ``paddr[11]``
=================== ============= ============= ===============================

Clock. Insertion at SS is 185.8 to 260.8 ps, under the spine's 350 ps, and
the registers on port paths lie within 23.6 ps of their mean arrival at SS
and 11.2 ps at FF (``make k64-views-clock ...``, on the layout of commit
d940106). Balance the derivative's clock to the mean arrival that its own
views give. The data macros' clock pins are clocked +9.1 to +24.2 ps after
the registers' mean at SS (+11.4 to +26.6 ps at FF), with 27.3 ps of slew,
and the store-data macros +16.5 to +23.4 ps after it, with 45.0 ps (``make
k64-report-macro-clock``, same layout).

Low-power revision
------------------

The low-power revision ``mou_lp`` takes the base's place on the spine with
the base's function, ports, pins, pin order, outline, constraints and port
budgets (specification, Low-power revision). Nothing changes at the ports:
latencies, register map, scan chains and resets are the base's, and the LEF
has the base's pins. Each macro clock pin runs only in the cycles in which
its macro or port reads or writes, so use the revision's own views, in
``build/mou_lp/views`` (``make lp-final``, then ``make views views-check
REVISION=mou_lp``).

Power. The revision draws 81.420 mW on the workload at TT, where its goal of
88.0 mW is set, and 79.648 mW at SS, against the base's 120.717 mW at SS,
with the same per-macro budgets of 2.5 and 0.4 mW added by the analysis. By
group, from the sign-off runs of the layouts of commit d940106 (``mou``,
``mou_lp_ss`` and ``mou_lp``), split by ``flow/power_breakdown.py``:

========================================= ========== ========== ==========
Group                                     Base, SS   Revision,  Revision,
                                                     SS         TT
========================================= ========== ========== ==========
data macros (model)                       36.899 mW  14.382 mW  14.384 mW
store-data macros, read clocks            13.770 mW  3.594 mW   3.595 mW
store-data macros, write clocks           13.782 mW  6.064 mW   6.064 mW
clock tree, gates and registers           4.406 mW   4.187 mW   5.199 mW
other logic and hold buffers              5.875 mW   5.591 mW   6.858 mW
leakage                                   3.587 mW   3.431 mW   2.921 mW
the limits' macro budgets                 42.400 mW  42.400 mW  42.400 mW
========================================= ========== ========== ==========

The saving rests on the kit's macro models, which draw 1.345 pJ on every
clock edge, so it is an estimate and an upper bound for a macro that draws
less while deselected. The power falls most where the macros stand, so the
static drop is 0.61% on VDD and 0.82% on VSS at SS (the base's 1.54% and
1.73%), with the same feed points as the base.

Clock. Insertion at SS is 190.5 to 283.5 ps, under the spine's 350 ps, and
the registers on port paths lie within 27.5 ps of their mean arrival at SS
and 19.1 ps at FF (the base's 24.8 ps at SS), in ``make views-clock
REVISION=mou_lp`` on the layout of commit d940106. The data macros' clock
pins are clocked -9.8 to +37.7 ps from the registers' mean at SS, with at
most 26.6 ps of slew, and the store-data pins +4.7 to +28.6 ps, with at most
38.0 ps (``make lp-report-macro-clock``, same layout). Balance the revision's
clock to the mean arrival that its own views give:

====== =============================================== ================== ==================
Corner Reference registers                             clk, early, late   pclk, early, late
====== =============================================== ================== ==================
SS     ``u_alias.g_entry[15].mask_q[2]``,              210.7, 253.4       57.0, 66.8
       ``u_apb.prdata[10]``
TT     same                                            161.5, 192.9       41.7, 48.5
FF     same                                            135.7, 160.8       33.8, 39.1
====== =============================================== ================== ==================

The models agree with flat timing of the routed revision within 3.7 ps at
SS, TT and FF at every port group, the resets included (``make views
views-check REVISION=mou_lp``, ``build/mou_lp/views/logs``, on the layout of
commit d940106). The slack left at the ports, from the same check:

=================== ============= ============= ===============================
Port group          Setup, SS     Hold, FF      Worst port (setup)
=================== ============= ============= ===============================
issue address in    +24.4 ps      +17.6 ps      ``is0_addr[12]``
hit way in          +71.7 ps      +35.2 ps      ``hw1_way[1]``
load data out       +152.6 ps     +33.9 ps      ``ld0_data[13]``
trap out            +31.1 ps      +62.6 ps      ``tr_trap[1]``
fill in             +186.6 ps     +19.5 ps      ``fl_valid``
``is_stall`` out    +93.6 ps      +119.2 ps     ``is_stall``
``fl_ready`` out    +57.1 ps      +69.3 ps      ``fl_ready``
APB in              +5317.3 ps    +15.4 ps      ``paddr[11]``
=================== ============= ============= ===============================

The issue address inputs, the trap outputs and ``fl_ready`` keep less setup
than in the base (+53.2, +91.8 and +136.1 ps in the base's views check). The
spare islands stand beside the alias file's cones after the last repair (the
revision's run record, Spare cells).
