Change order A on metal alone
=============================

Revision ``mou_eco_a_metal`` carries change order A on the routed base of
release 1.1 without touching a base layer (specification, Spare cells). It
uses the same RTL patch and bench as revision A. ``make
eco-final-mou_eco_a_metal`` built it with the scripts of commit 2f1766b, and
``signoff run signoff/mou_eco_a_metal.toml -j 7 --record`` gave SIGNOFF PASS,
29 checks passed and 5 not applicable.

This record replaces the first build of the revision (scripts of commit
af754c1), which also signed off but changed 12 masks; its figures stand in the
last section for comparison.

What changed
------------

The patch script gives the same patch as for revision A, proved equal to the
new netlist before layout: two AOI21 gates drive the two trap outputs' buffers
in place of the inverters ``_36339_`` and ``_36350_``, and a NOR2 of the two
AOI21 outputs drives the B inputs of the AO32 gates ``_36338_`` and
``_36349_``. On metal that patch moves the trap nets ``net6175`` and
``net6176`` to new drivers, and the router then takes their wires off whole,
up to M6.

The revision therefore takes a mapping onto spares written by hand
(``eco/a_metal/patch.tcl``), with the same function. The two inverters stay,
and so do their output nets and wires; each inverter's input comes from a spare
AO21 with the AOI21's three inputs, since an AO21 followed by an inverter is an
AOI21. The NOR2 of the two AOI21 outputs is the AND of the two AO21 outputs,
in a spare AND3 whose C input doubles B. No gate is left unread. The
equivalence check of the final netlist against revision A's RTL proves the
mapping (below). The stage gave each gate the nearest free spare of its
function::

    eco: 3 cells wanted, 0 gates left in place unread, 18 pins to connect
    eco: eco_a_metal_cell_1 (AO21x1_ASAP7_75t_SL) takes spare_05_AO21_1 (AO21x1_ASAP7_75t_SL), 11.6 um from its place
    eco: eco_a_metal_cell_2 (AO21x1_ASAP7_75t_SL) takes spare_10_AO21_1 (AO21x1_ASAP7_75t_SL), 16.4 um from its place
    eco: eco_a_metal_cell_3 (AND3x1_ASAP7_75t_SL) takes spare_05_AND3_1 (AND3x1_ASAP7_75t_SL), 11.6 um from its place

The inverters' old inputs, ``_07912_`` and ``_07922_``, keep their other reader
and lose only the inverter.

How the stage keeps the upper layers
------------------------------------

The stage (``flow/eco_metal.tcl``) routes the change on M2 to M4:

* Every touched net whose base wire stays within M2 to M4, and every new net,
  is held to those layers for both routers.
* The four group-register outputs that the AO21 inputs join (``net8567``,
  ``net8566``, ``net1583``, ``net6792``) run on M6 and M7 in the base. Held to
  M2 to M4 they would be routed again whole; left free, the router drops each
  new pin straight down from the M6 trunk above the spare. Instead each net's
  new pin is routed first on an anchor net of its own, held to M2 to M4,
  together with the net's base pin nearest to it::

    eco: net8567 reaches level 7; its 1 new pins are routed first with _36338_/A2 (10.4 um away) on eco_anchor_0
    eco: net8566 reaches level 6; its 1 new pins are routed first with _51320_/A (10.1 um away) on eco_anchor_1
    eco: net1583 reaches level 7; its 1 new pins are routed first with _36349_/A1 (16.2 um away) on eco_anchor_2
    eco: net6792 reaches level 7; its 1 new pins are routed first with _36349_/A2 (16.2 um away) on eco_anchor_3
    eco: 13 nets held to M2-M4, 4 anchor nets
    eco: first: 0 router violations

* Taking the anchor pin off a net makes the router trim the net's wire to that
  pin, which reached M5. So each net's base wire, saved as its list of wire
  operations before the edit (``flow/wire_edit.tcl``), is rebuilt whole; the
  anchor's wire joins it, less the vias that stand within 100 nm of the net's
  own via of the same kind (on the anchor pin), and the pins join the net
  again. A second route mends the joint on the pin::

    eco: eco_anchor_0 joins net8567, whose start wire is whole again; 2 vias of the anchor's wire dropped
    eco: eco_anchor_1 joins net8566, whose start wire is whole again; 0 vias of the anchor's wire dropped
    eco: eco_anchor_2 joins net1583, whose start wire is whole again; 2 vias of the anchor's wire dropped
    eco: eco_anchor_3 joins net6792, whose start wire is whole again; 2 vias of the anchor's wire dropped
    eco: joined: 0 router violations
    eco: 0 wiring faults
    eco: no cell added, removed, moved or resized

* The stage stops on any wiring fault (opens, dead ends, rings, loose joints).
  Seen failing: with the second route left out of a copy of the stage, the
  count was 25 and the stage stopped with
  ``eco: the wiring has 25 opens, dead ends or loose joints``.

Masks
-----

``make gds-layers-mou_eco_a_metal`` compares the two GDS files with V1 to V3
and M2 to M4 allowed (74 s on 8 threads)::

    layers: 41 moved, 1 replaced, 0 removed, 83 added
    layers: M2 drawing 20/0 differs, XOR area 0.468108 um2 in 43 polygons, ...
    layers: V1 drawing 21/0 differs, XOR area 0.018792 um2 in 58 polygons, ...
    layers: M4 drawing 40/0 differs, XOR area 1.45483 um2 in 26 polygons, ...
    layers: PASS, 6 layers differ, all allowed: M2 drawing 20/0, V1 drawing 21/0, V2 drawing 25/0, M3 drawing 30/0, V3 drawing 35/0, M4 drawing 40/0

All 125 instance changes are via cells. The change alters **6 masks: V1, M2,
V2, M3, V3 and M4**. No front-end layer, no cell, no fill or tap cell, and
none of M1, V4 to V8 or M5 to M9 differs.

Sign-off's frozen check now holds V4 to V8 and M5 to M9 as well as the base
layers, ports, pins, pin order, outline and clock tree, on the base's DEF.
Items of its report (``build/signoff/mou_eco_a_metal/report.json``)::

    frozen base_layers 0 changes
    frozen ports 0 changes
    frozen pins 0 changes
    frozen pin_order 0 changes
    frozen outline 0 changes
    frozen clock_tree 0 changes
    frozen layer/M5 0 changes
    frozen layer/M6 0 changes
    frozen layer/M7 0 changes
    frozen layer/M8 0 changes
    frozen layer/M9 0 changes
    frozen layer/V4 0 changes
    frozen layer/V5 0 changes
    frozen layer/V6 0 changes
    frozen layer/V7 0 changes
    frozen layer/V8 0 changes

and its figures: 0 cells added, removed, resized or moved, 14 nets routed
again, ``eco_instances`` 0.

M1 stays out of the held layers: each new V1 via brings its own M1 landing
inside a pin, which sign-off counts as an M1 change, although the GDS
comparison finds no M1 shape changed.

Timing
------

Changed paths, router's timing on the extracted layout (``make report-groups
GROUPS_BUILD=build/mou_eco_a_metal``, hit-to-trap group):

=============================== ========== ========== ============ ============
Path                            base 1.1   revision A A on metal,  A on metal,
                                                      first build  this build
=============================== ========== ========== ============ ============
hit flops to ``tr_trap``, SS    +92.8 ps   +93.4 ps   +65.7 ps     +50.3 ps
setup
hit flops to ``tr_trap``, FF    +134.1 ps  +132.8 ps  +137.7 ps    +144.5 ps
hold
issue compare, SS setup         +50.4 ps   +50.4 ps   +50.4 ps     +50.4 ps
=============================== ========== ========== ============ ============

The worst trap path now runs through ``spare_10_AO21_1``, 16.4 um from where
revision A placed its gate, over M2 to M4 wire to the inverter ``_36350_``
and the AND3 (77.5 ps for the AO21 at three loads). It keeps 43 ps less than
revision A, about as much as the issue compare (+50.4 ps), which was the
tightest group before. It passes, so no spare swap or rewiring was made. The first build kept
15 ps more on this path with its upper-layer wires; fewer masks cost that much.

Sign-off figures: setup +53.6 ps (func SS, ``hw0_hit`` to an
alias entry's clock-gate enable), hold +10.4 ps (FF), output setup to
``tr_trap[1]`` +86.4 ps (SS, against the sign-off port budget), shift setup
+862.4 ps, static IR drop 1.87% (VDD) and 1.96% (VSS), DRC 0 beyond the stock
rules on the 79 sampled windows, the GDS traced to the cells' pins (lvs, 7 of
7), mutants 100% and 90%. The record rows of the revision in
``runs/signoff.csv`` were renewed: setup 0.053643 ns (was 0.051144), wire
518,396 um (was 518,372).

Own checks (``make eco-checks-mou_eco_a_metal``): the macros and the power
grid equal the base's, the clock report passes, the scan shift runs through
all eight chains with the 30 spare flip-flops off them, no control output is
unknown after reset, the equivalence checker proves the final netlist equal
to revision A's RTL (EQUIVALENT in 6 s), and the GDS comparison above passes.
The final netlist's shares are the base's: 79.5% RVT, 5.0% LVT, 15.5% SLVT.

How the method was found
------------------------

Each trial below ran a working copy of the stage on 4 threads from the base
and compared GDS layers. None of these copies is in the repository.

* Without destroying wires by script, the incremental global route itself
  takes off the wires of nets whose pins change: the same 12 masks.
* Holding every touched net to M2 to M4 routed the group-register outputs again
  whole on low layers: still 12 masks, and the stage's own timing of the trap
  path fell to +26.3 ps.
* Cutting M5 to M7 capacity over the spares' region for the global router
  changed little (still 12 masks); adding M2 to M4 route guides to the
  database changed nothing (the same DEF).
* With the computed patch, anchors and held layers: 10 to 12 masks. The trap
  nets lose their drivers, and the router took their wires off or rerouted
  them through M5 to M7 when they joined again. The hand mapping keeps them.
* Anchors without rebuilding the base wire: 9 masks, since trimming the
  anchor pin's branch reached M5.
* Anchors with M2 and M3 alone: 10 masks; the second route reworked a stack up
  to M6 to mend the joints.

Not done
--------

* The mapping onto spares is written by hand for this change. The stage maps a
  computed patch gate by gate, which keeps fewer wires.
* The anchor joint relies on the router's second route staying local; on M2 to
  M3 it did not. A change with other nets may need the layers or the reach
  looked at again.
* The AND3 doubles the input from ``spare_10_AO21_1``, the farther AO21, which
  sits on the worst trap path; doubling the nearer one's input instead would
  take that load off it. It was not tried.
* The spare flip-flops were not used, so the stage's path for a change that
  adds state (a spare flop wired onto a leaf and into a chain on metal) exists
  only as an error message.

First build, for comparison (scripts of commit af754c1): the computed patch on
spares spare_05_AOI21_1, spare_10_AOI21_1 and spare_05_NOR2_1, the old
inverters left in place unread, 13 nets routed again whole; 12 masks (V1 to
V6, M2 to M7); trap path +65.7 ps SS, +137.7 ps FF hold; SIGNOFF PASS with
setup +51.1 ps and hold +10.4 ps.

Excerpt of the sign-off run's summary (``signoff run signoff/mou_eco_a_metal.toml --record``)::

    PASS  slack        36 of 36 items passed, 220 s
    PASS  frozen       16 of 16 items passed, 264 s
    PASS  lvs          7 of 7 items passed, 407 s
    PASS  ir           2 of 2 items passed, 880 s
    PASS  drc          3 of 3 items passed, 1135 s
    PASS  mutants      2 of 2 items passed, 1165 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS mou_eco_a_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
