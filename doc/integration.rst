Memory-ordering unit integration notes
======================================

The memory-ordering unit (``mou``) is a flat hard block of 275.13 um by
138.78 um, and the chip carries eight copies of it, one beside each core's
issue unit, tag block, commit unit and L2 interface. It is delivered in four
revisions: the base, revision A, revision B and revision A on metal alone. They share the outline, the
pins, the clock tree and the power grid, so one floorplan of the chip serves
all four. Every figure below names the run that produced it.

Views
-----

``make views`` gathers the base's views into
``build/mou/views``, and ``REVISION=mou_eco_a`` or ``mou_eco_b`` gathers a
revision's into its own build folder. The views are read from the revision's
final layout and never rebuild it.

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

======== ====== ================== ================== ==========================
Revision Corner clk, early, late   pclk, early, late  Run
======== ====== ================== ================== ==========================
base     SS     208.7, 247.9       57.4, 67.3         views check of the base
base     FF     133.2, 156.0       34.0, 39.3         views check of the base
A        SS     208.7, 247.9       57.4, 67.3         views check of revision A
A        FF     133.2, 156.0       34.0, 39.3         views check of revision A
B        SS     208.7, 248.0       58.8, 69.3         views check of revision B
B        FF     133.2, 156.1       35.0, 40.6         views check of revision B
======== ====== ================== ================== ==========================

Revision A's constraint files are the base's, byte for byte. In revision B the
APB budgets count from one of the new ``DRAIN_THRESHOLD`` registers
(``u_apb.threshold_apb[0]``), which the clock reaches 1.0 to 2.0 ps later than
the base's reference.

``make views-check`` times the routed block flat and its model under those
budgets, at SS and FF. For each group of ports below it takes the worst setup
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
================ ========================================================== =====

Every pair agreed within 0.6 ps on the base and within 0.7 ps on revisions A
and B, except at the hit-way inputs (see Timing at the ports). The comparison
is in the run record of the hand-off views.

The other ports are not compared. The model cannot represent the bound on the
resets (``rst_n``, ``presetn``), a maximum delay from the pin that ignores
clock latency and has no hold check. It turns that bound into a setup arc
against the clock pin, which takes off the insertion delay of the
synchronizer's first register. In the base at SS, ``rst_n`` then reads
203.4 ps and ``presetn`` 45.8 ps more slack through the model than in the
block. Take that much off the reset pins' slack in your top's timing, or
time them flat with the netlist and SPEF. ``scan_en`` and ``scan_mode`` are
held at 0 in the functional mode and have no timed path. The remaining data
and scan ports are in no group, and a trial that grouped them agreed within
0.7 ps.

Outline and pins
----------------

The outline is 275.13 um by 138.78 um (38,183 um2). The abstract blocks M1 to
M8 over all of it, so your routes cross the block on M9 alone. Signal pins
sit on the edges that face the block's neighbours:

====== ===== ========================================================== ================
Edge   Layer Ports                                                      Span (um)
====== ===== ========================================================== ================
west   M4    ``is0_*``, ``is1_*``, ``is_stall``, ``hw0_*``, ``hw1_*``   y 46.8 to 96.7
south  M5    ``ld0_*``, ``ld1_*``, ``sd_data``, ``clk``                 x 107.1 to 185.5
north  M5    ``fl_*``, ``ev_*``                                         x 160.2 to 206.0
east   M4    ``cm_*``, ``tr_*``, APB, ``pclk``, resets, scan            y 61.3 to 81.2
====== ===== ========================================================== ================

On the east edge, ``pwdata[31:2]`` are not read by the base and revision A,
and their pins are spread along the edge (y 2.0 to 135.9 um). Revision B reads
``pwdata[4:2]`` into ``DRAIN_THRESHOLD`` through these same pins, which sit
near the north-east corner (y 135.1 to 135.5 um), about 53 um above the
registers that take them. ``scan_in`` sits at the north-east corner (y 136.0 to 136.7 um).

In the SS model every pin presents at most 6 fF, except these:

=============== ============== ==============
Pin             Base and A     B
=============== ============== ==============
``hw0_way[0]``  28.7 fF        28.7 fF
``hw0_way[1]``  26.6 fF        26.6 fF
``hw1_way[0]``  25.7 fF        25.7 fF
``hw1_way[1]``  29.2 fF        29.2 fF
``scan_mode``   10.6 fF        10.8 fF
=============== ============== ==============

Each ``hw*_way`` input drives about 140 um of wire inside the block.

Clock
-----

``clk`` enters on M5 at the south edge, at x = 140.03 um, in the middle of the
10 um pin channel between the two southern macros of bank 1 (x 135.0 to
145.0 um). ``pclk`` enters on M4 at the east edge, at y = 72.20 um. The ``clk`` pin presents 3.7 fF at SS and
4.2 fF at FF.

The spine sees the block's insertion delay from the ``clk`` pin to its
registers and macros. The port budgets count from the mean arrival at the
registers on port paths, so balance the neighbours' clocks to that mean.

======== ====== =================== ===================== =============== ==================
Revision Corner clk insertion (ps)  port registers, mean  pclk insertion  Run
======== ====== =================== ===================== =============== ==================
base     SS     183.1 to 267.8      229.6                 57.1 to 67.8    views clock report
base     FF     122.0 to 181.3      145.1                 33.7 to 39.8    views clock report
A        SS     183.1 to 267.8      229.6                 57.1 to 67.8    views clock report
A        FF     122.0 to 181.3      145.1                 33.7 to 39.8    views clock report
B        SS     183.2 to 267.8      229.7                 57.3 to 73.7    views clock report
B        FF     122.0 to 181.3      145.2                 33.8 to 43.3    views clock report
======== ====== =================== ===================== =============== ==================

The specification holds the insertion to at most 350 ps at SS, to match the
other blocks on the same spine. The revisions keep the base's tree, and
revision A reads the base's figures. Revision B hangs its new flip-flops on
existing leaves. The six on ``clk`` move its figures by at most 0.1 ps. The
ten on ``pclk`` raise its latest arrival to 73.7 ps at SS (at
``u_apb.threshold_value[4]``) and the mean arrival at the APB port registers
from 62.3 to 64.3 ps. The full sign-off run of the rebuilt base read a mean
arrival of 227.9 ps at SS and a skew of 48.0 ps.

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
figure the worst of SS and FF, in the views run of the base:

====================== ============= ================== ============ ==================
Ports                  Setup (ps)    at                 Hold (ps)    at
====================== ============= ================== ============ ==================
issue in               41.0          ``is0_addr[36]``   9.3          ``is1_addr[35]``
hit way and hit in     83.5          ``hw0_hit``        23.8         ``hw1_way[0]``
commit in              67.9          ``cm_rollback``    26.0         ``cm_rollback``
store data in          436.3         ``sd_data[22]``    13.9         ``sd_data[25]``
fill and eviction in   232.2         ``fl_valid``       15.2         ``fl_data[67]``
``is_stall`` out       131.7         ``is_stall``       129.9        ``is_stall``
load out               160.6         ``ld1_data[14]``   36.9         ``ld0_data[50]``
fill and eviction out  76.2          ``fl_ready``       59.5         ``ev_data[93]``
trap out               73.7          ``tr_trap[1]``     85.6         ``tr_conflict``
APB in                 5386.8        ``paddr[11]``      14.8         ``paddr[2]``
====================== ============= ================== ============ ==================

Revision A reads the same slacks except at the trap outputs, whose path lost
a gate. In revision B the other rows move by less than 1 ps, and these differ
from the base:

====================== ======== ========== ================== ========= ==================
Ports                  Revision Setup (ps) at                 Hold (ps) at
====================== ======== ========== ================== ========= ==================
trap out               A        94.2       ``tr_trap[0]``     85.6      ``tr_conflict``
trap out               B        93.4       ``tr_trap[0]``     89.1      ``tr_conflict``
fill and eviction out  B        62.7       ``fl_ready``       59.8      ``ev_data[93]``
APB in                 B        5377.1     ``paddr[11]``      13.7      ``pwdata[2]``
====================== ======== ========== ================== ========= ==================

Hold is the margin to watch. The constraints already take 8 ps of hold
uncertainty. The flow repairs hold with 10 ps of extra margin after the clock
tree, 8 ps on the global routes and 4 ps after detailed routing, so that what
routing and extraction change later does not undo the repair. Both revisions
keep the base's margin, and revision B's new paths were repaired up to it. The
worst hold slack left in the block lies at FF on an issue address input in
every revision:

======== ================ ================ ===================================
Revision Router's timing  Sign-off         Runs
======== ================ ================ ===================================
base     +9.3 ps          +9.1 ps          views run of the base, sign-off pass
                                           of the base layout, full sign-off
                                           run of the rebuilt base
A        +9.3 ps          +9.1 ps          views run and sign-off run of
                                           revision A
B        +9.4 ps          not run          views run of revision B
======== ================ ================ ===================================

In the router's timing the worst port is ``is1_addr[35]`` in all three.
Because the early budgets are 0 ps, the hold slack at a port is what your skew
between the launching neighbour and the block may use, beyond that 8 ps. The
tables above give it for each group of ports. For the APB it is 14.8 ps in the
base and revision A, and 13.7 ps in revision B, at ``pwdata[2]`` into
``u_apb.threshold_value[2]``, one of the registers that keep the written
``DRAIN_THRESHOLD``.

In every revision the four ``hw*_way`` inputs read 5.5 ps (FF) to 6.7 ps (SS)
more hold slack through the model than the block has, and up to 8.9 ps less
setup slack. Their long wires inside the block are lumped into the pin load.
Keep 7 ps of hold slack at these pins in your top's timing, or time them flat
with the netlist and SPEF.

Power
-----

The supply pins are horizontal M8 straps, 1.6 um wide, from x = 1.08 um to
274.05 um. The 12 VDD straps are centred at y = 9.18 um and every 10.8 um up
to 127.98 um. The 13 VSS straps are centred at y = 3.78 um and every 10.8 um
up to 133.38 um.

The static IR analysis fed each rail at the points where your grid's M9 straps
are expected to cross these pins, every 43.2 um along each pin, with VSS
offset by half a pitch from VDD:

==== ================================================ ========================
Rail x of the feed points (um)                        Points
==== ================================================ ========================
VDD  21.6, 64.8, 108.0, 151.2, 194.4, 237.6            72, on each of 12 straps
VSS  43.2, 86.4, 129.6, 172.8, 216.0, 259.2            78, on each of 13 straps
==== ================================================ ========================

Put a VDD strap of the chip grid over each VDD feed column and a VSS strap
over each VSS one. With fewer crossings, or at other places, the block's own
drop grows and must be analysed again.

The drop limit is 2% of the supply per rail (14 mV at 0.7 V) for the block
and the chip grid together. The sign-off pass of the base layout read 1.871%
(13.1 mV, at a store-data macro) on VDD and 1.933% (13.5 mV) on VSS inside
the block. That leaves the chip grid 0.129% (0.9 mV) on VDD and 0.067%
(0.5 mV) on VSS from the bumps to the feed points. These figures are
estimates, because the SRAM macros have typical views only and their power is
the specification's budget of 2.5 mW for each 256x64 and 0.4 mW for each
32x46 macro. Revisions A and B keep the base's grid and macros (no grid shape
lost or added), but their own drop is not among the runs quoted here.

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

Every flip-flop except the first stage of each reset synchronizer is on one of
eight chains. The chain trace of the final netlists found 6,502 flip-flops in
the base and revision A and 6,518 in revision B:

===== ======== ================ ============ ============
Chain Clock    Base and A       B            ``scan_out``
===== ======== ================ ============ ============
0     ``clk``  921              921          inverted
1     ``clk``  922              922          true
2     ``clk``  921              921          inverted
3     ``clk``  921              921          inverted
4     ``clk``  921              927          inverted
5     ``clk``  922              922          true
6     ``clk``  921              921          inverted
7     ``pclk`` 53               63           inverted
===== ======== ================ ============ ============

Chain i enters at ``scan_in[i]`` and leaves at ``scan_out[i]``. The last
column tells whether a bit arrives at ``scan_out[i]`` as it was shifted in or
inverted, and it is the same in every revision. Revision B puts its six new
``clk`` flip-flops on chain 4 and its ten new ``pclk`` flip-flops on chain 7,
so build the patterns of each revision from its own netlist.

The base's lengths agree with the place stage's stitching of the same layout,
and a shift through every chain of each revision's final netlist passed in
the simulator. Shift with ``scan_mode`` and ``scan_en`` high and both clocks
at 10 ns (100 MHz). With ``scan_mode`` high the reset synchronizers are
bypassed, so both resets act at once. The shift-mode constraints give every
port 4 ns against its clock, which the tester must meet. Hold both scan
controls low in functional operation.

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
every access to the victim line must miss. The fill of a way may start only
after the eviction of that way has ended. A fill has ended in the first cycle
after the transfer of its last beat in which ``fl_ready`` is high, and accesses
to the new line may hit from then on. The testbench holds the tag block and
the L2 interface to these rules, which the Fill and eviction section of the
memory-ordering unit interface gives in full.

Changes between revisions
-------------------------

The revisions keep the outline, every pin, the clock tree and the power grid,
so the abstract (the same file in all three revisions) and the chip's wiring
stay valid. The behaviour at the ports changes as follows:

======== =================================================================
Revision Change at the ports
======== =================================================================
A        A load whose only overlaps are with entries set by loads no longer
         raises ``tr_trap``, and ``TRAP_LOAD_LOAD`` still counts it.
B        As A. The drain is ranked first while the buffer holds more entries
         than ``DRAIN_THRESHOLD`` (0x008, reset 24). ``is_stall`` can then
         rise for a cycle when a drain found its macro taken by a load.
======== =================================================================

The commit unit sees fewer traps from revision A on, and the issue unit sees
short stalls in revision B in place of the long stalls of a full buffer. Use
each revision's own models and constraints, since the new logic moves the
timing at ``tr_trap`` (A) and at ``fl_ready`` and the APB inputs (B).

Spare cells and late changes
----------------------------

From release 1.1 the base carries 632 spare cells in 30 islands, and a fourth
revision, ``mou_eco_a_metal``, carries change order A on metal alone. The
figures in the sections above come from the release 1.0 layouts; the views of
all four revisions on the spare base were built and checked in the release 1.1
run (``runs/release-1.1.rst``), and the sections above were not measured again
on them. The outline, pins, pin order, clock
tree and power grid are unchanged by the spares, so your floorplan stands.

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

Masks of the metal-only revision. Against the base it changes six masks: V1,
M2, V2, M3, V3 and M4. Every front-end layer, every cell and the fill, M1's
drawn shapes, V4 to V8 and M5 to M9 stay (``runs/eco-a-metal.rst``).

Which revision to take. A and A on metal do the same thing at the ports and
registers, and pass the same bench. If change order A is approved before the
base's front-end masks are released, take revision A: its gates stand where
the logic is, and its trap path keeps +93.4 ps against +50.3 ps (router's
timing). If the approval comes after that, take ``mou_eco_a_metal`` with the
base's masks and its own V1 to M4. Revision B builds on revision A, not on the
metal-only revision.
