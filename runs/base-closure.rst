Closure of the base layout
==========================

The base was signed off on a layout whose outline followed from the netlist.
Before the change orders start from it, the outline is fixed, the build is
shown to repeat, the grid's via over the store-data pins is mended, and the
stall figure that change order B is judged against is recorded. The full
sign-off then ran again on the result.

Fixed outline
-------------

The floorplan takes the die from the settings (275.13 um by 138.78 um, 38,183
um2) instead of sizing it from the synthesized netlist, and the floorplan
check holds the die to those figures. The specification's limits now carry
the die-area goal of at most 38,200 um2. The outline is the one that the
netlist had given, so the layout did not move.

Repeated build
--------------

``make final`` ran twice from empty build folders (``build/mou`` and
``build/mou_repeat``) at commit b040c2a with 8 threads. Both gave the same
files:

========================= ==================================================================
File                      SHA-256
========================= ==================================================================
``synth/mou.v``           ``77f17e50bcd543881d9361ec36998078dcf01a339383f89dc83b9e2db44f8fac``
``final/mou.def``         ``a4fc985e27d9b2a2213426dea7a0daeebb66a6f40266b186ba94eda9298c538a``
``final/mou.v``           ``4297b0136782e0015fa9680dbdf5d1eee9ff75e5af3ba81eb234fd579b7e5751``
``final/mou.gds``         ``19f8971e4b4373fee47aeb5d8c5de4fa43c91ff9c917f8590c88f6146982f60f``
========================= ==================================================================

The GDS differed at first in the time stamps of its library header. The
stream script now writes none, and the second pair of builds agreed. The
change-order scripts find every object by name or by query (macros by master,
registers by name, clock leaves as tree buffers that drive registers, the
nearest register of a chain by distance), so they take nothing from one
build's numbering.

Via over the store-data pins
----------------------------

A whole-die run of the deck's M4.W.3 rule on the earlier layout found 1,452
markers, all on the M4 pads of the grid's via4 over the six store-data
macros. The rule bars M4 shapes whose vertical width is an even multiple of
24 nm. Those macros' supply pins are 96 nm tall, and the grid script joined
them to their 216 nm M5 straps with a generated power via, whose M4 pad filled
the whole pin height (216 nm by 96 nm). The data macros' pins are as tall, but
their straps are narrower and got a pair of plain vias with a 24 nm pad, which
the rule passes. The cause was the grid script's via choice, so the fix is
there: the store-data straps now use single-row pairs of the plain via too.

========================================== ============ ============
Figure                                     before       after
========================================== ============ ============
M4.W.3 markers, whole die                  1,452        0
static IR drop, VDD                        1.75%        1.87%
static IR drop, VSS                        1.93%        1.93%
setup slack, func SS (sign-off)            +49.2 ps     +49.2 ps
========================================== ============ ============

The plain vias have fewer cuts than the generated ones, so the VDD drop at
the worst store-data macro rose by 0.12 points and stays under the limit of
2%.

The flow's KLayout deck, cut to its metal and via rules (V0 to V9 and M1 to
M9) and run in tiles of 20 um over the whole die of the new base GDS (SHA-256
above), took 31 minutes on 4 threads. Every marker it left lies in a rule that
stock blocks break too, which sign-off does not judge:

============================================ ========
Rule                                         Markers
============================================ ========
V7.M8.AUX.2, V6.M7.AUX.2, V5.M6.AUX.2,       351,712
V4.M5.AUX.2, V2.M3.AUX.2 (grid via arrays)
M4.S.3, M4.S.4, M4.S.5, M5.S.5               6,390
M1.S.2 (the deck prints no name for it)      6,614
V0.S.1, V1.S.4                               435
M4.W.3 and every other rule                  0
============================================ ========

The deck's front-end rules (wells, fins, gates, diffusion) were not run over
the whole die. Sign-off runs them on its sampled windows.

Stall figure of the store stream
--------------------------------

The store-every-bundle run offers a load and a store in every bundle. On the
base RTL it reaches 1.295 accesses per cycle with 1,410 stall cycles in its
measurement window, all of them buffer-full stalls, and no run of stalls is
longer than 4 cycles (``make perf``, the performance run of the testbench
plan). Change order B is judged against these figures.

Sign-off
--------

``signoff run signoff/mou.toml -j 8 --record`` on the layout built at b040c2a
(RTL of the freeze) took 14 minutes::

    PASS  drc          3 of 3 items passed
            note: the deck ran on 79 of the die's 392 windows; --seed draws others
    PASS  ir           2 of 2 items passed
            drop/VDD  1.871 % (at most 2), 13.1 mV at u_store_data.g_copy[0].u_high.u_macro
            drop/VSS  1.9331 % (at most 2), 13.5 mV at rebuffer4223
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS mou: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recorded figures are the same as those of the earlier pass, so
``runs/signoff.csv`` did not change. The worst path of each group is in the
path-group record.
