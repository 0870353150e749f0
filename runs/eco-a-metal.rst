Change order A on metal alone
=============================

Revision ``mou_eco_a_metal`` carries change order A on the routed base of
release 1.1 without touching a base layer (specification, Spare cells). It
uses the same RTL patch and bench as revision A. ``make
eco-final-mou_eco_a_metal`` built it with the scripts of commit af754c1, and
``signoff run signoff/mou_eco_a_metal.toml -j 7 --record`` gave SIGNOFF PASS,
29 checks passed and 5 not applicable.

What changed
------------

The patch script gave the same patch as for revision A: two AOI21 gates for
the trap ORs and a NOR2 for the commit's cancel term, proved equal to the new
netlist before layout. The metal-only stage (``flow/eco_metal.tcl``) gave each
gate the nearest free spare of its function::

    eco: 3 cells wanted, 2 gates left in place unread, 17 pins to connect
    eco: eco_a_metal_cell_2 (AOI21x1_ASAP7_75t_SL) takes spare_05_AOI21_1 (AOI21x1_ASAP7_75t_SL), 13.1 um from its place
    eco: eco_a_metal_cell_4 (AOI21x1_ASAP7_75t_SL) takes spare_10_AOI21_1 (AOI21x1_ASAP7_75t_SL), 17.2 um from its place
    eco: eco_a_metal_cell_6 (NOR2x2_ASAP7_75t_SL) takes spare_05_NOR2_1 (NOR2x2_ASAP7_75t_SL), 11.8 um from its place
    eco: 13 nets routed again
    eco: 0 router violations
    eco: no cell added, removed, moved or resized

The two gates that A no longer needs (the old trap ORs) stay placed with their
inputs connected; their outputs drive nets that nothing reads. Leaving them
connected keeps every input driven, and cutting their inputs would only have
changed more wires.

Sign-off's frozen check, on the base's DEF::

    frozen base_layers 0 changes
    frozen ports 0 changes
    frozen pins 0 changes
    frozen pin_order 0 changes
    frozen outline 0 changes
    frozen clock_tree 0 changes
    frozen layer/M8 0 changes
    frozen layer/M9 0 changes
    frozen layer/V7 0 changes
    frozen layer/V8 0 changes

and its figures: 0 cells added, removed, resized or moved, 13 nets routed
again, ``eco_instances`` 0.

Masks
-----

``make gds-layers-mou_eco_a_metal`` compares the two GDS files with V1 to V6
and M2 to M7 allowed (79 s)::

    layers: 50 moved, 0 replaced, 0 removed, 54 added
    layers: M2 drawing 20/0 differs, XOR area 0.216864 um2 in 34 polygons, ...
    layers: V1 drawing 21/0 differs, XOR area 0.021708 um2 in 67 polygons, ...
    layers: M7 drawing 70/0 differs, XOR area 1.57363 um2 in 4 polygons, ...
    layers: PASS, 12 layers differ, all allowed: M2 drawing 20/0, V1 drawing 21/0, V2 drawing 25/0, M3 drawing 30/0, V3 drawing 35/0, M4 drawing 40/0, V4 drawing 45/0, M5 drawing 50/0, V5 drawing 55/0, M6 drawing 60/0, V6 drawing 65/0, M7 drawing 70/0

All 104 instance changes are via cells. No standard cell, fill or tap cell
changed, and no front-end layer, M1, V7, V8, M8 or M9 differs. The change
alters 12 masks: V1 to V6 and M2 to M7.

That is more than a metal change should need. The router routes each changed
net whole again, so a net that ran on M7 before changes M7 even where its new
branch lies on M2. The nets that the spares' inputs join (the group-register
outputs ``net1583``, ``net6792``, ``net8566`` and ``net8567``) and the old trap
net ``net6175`` all ran up to M6 or M7 in the base. A first run with the new
global routes held to M2 to M4 and the router limited to them left 86,757
router violations, since every upper wire of the other nets counted as one;
with the router on the whole stack, the new trap nets also went up to M7. An
edit that kept the old wires and only added branches and cut vias at the
departed pins would hold M5 to M7. It was not written.

M1. Sign-off's layer check first held M1 too and failed it: each new V1 via
brings its own M1 landing, inside a pin (12 vias, for example ``net1583
(VIA12 new at 203.445 59.013)``). The GDS comparison finds no M1 shape
changed, since the landings lie within the pins' M1. M1 was taken off the
held layers, with that reason in the configuration.

Timing
------

Changed paths, router's timing on the extracted layout (``make report-groups
GROUPS_BUILD=...``, hit-to-trap group):

============================== ============ ============ ============
Path                           base 1.1     revision A   A on metal
============================== ============ ============ ============
hit flops to ``tr_trap``, SS   +92.8 ps     +93.4 ps     +65.7 ps
setup
hit flops to ``tr_trap``, FF   +134.1 ps    +132.8 ps    +137.7 ps
hold
issue compare, SS setup        +50.4 ps     +50.4 ps     +50.4 ps
============================== ============ ============ ============

The spares stand 12 to 17 um from where revision A placed its gates, and the
SLVT AOI21x1 and NOR2x2 drive the longer wires to the trap ports' buffers, so
the trap path keeps 27.7 ps less than in revision A. It is not the tightest
path of the block; the issue compare and the clock-gate enables are, and
neither changed. No spare swap or rewiring was needed.

Sign-off figures: setup +51.1 ps (func SS), hold +10.4 ps (FF), shift setup
+862.4 ps, static IR drop 1.87% (VDD) and 1.96% (VSS), DRC 0 beyond the stock
rules on the 79 sampled windows, mutants 100% and 90%.

Own checks (``make eco-checks-mou_eco_a_metal``): the macros and the power
grid equal the base's, the clock report passes, the scan shift runs through
all eight chains with the 30 spare flip-flops off them, no control output is
unknown after reset, the equivalence checker proves the final netlist equal
to revision A's RTL (EQUIVALENT in 8 s), and the GDS comparison above passes.
The final netlist's shares are the base's: 79.5% RVT, 5.0% LVT, 15.5% SLVT.

Not done
--------

The wire-preserving edit named above. The spare flip-flops were not used, so
the stage's path for a change that adds state (a spare flop wired onto a leaf
and into a chain on metal) exists only as an error message.

Excerpt of the sign-off run's summary (``signoff run signoff/mou_eco_a_metal.toml --record``)::

    PASS  slack        36 of 36 items passed, 156 s
    PASS  frozen       10 of 10 items passed, 162 s
    PASS  ir           2 of 2 items passed, 771 s
    PASS  drc          3 of 3 items passed, 827 s
    PASS  mutants      2 of 2 items passed, 859 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS mou_eco_a_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
