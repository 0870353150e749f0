Placement of the trial netlist
==============================

The trial netlist was placed at SS with scan flip-flops, the RTL's 96 clock
gates, 5% OCV and 35 ps uncertainty, with ideal clocks, by ``make place``. The
target for this stage was a worst setup slack no worse than -59 ps (5% of the
period), with long paths fixed in the RTL.

Runs
----

========================= ============ ======== ========== ===============================
RTL                       alias size   cells    worst      worst path
========================= ============ ======== ========== ===============================
before commit 0761285     48           31,917   -39.6 ps   ``hw1_way`` to ``tr_conflict``
d1bd421                   64           35,281   -63.1 ps   ``hw1_hit`` to the alias class
                                                           group flip-flops
05af03d                   64           35,281   -37.6 ps   ``hw0_hit`` to
                                                           ``u_control.trap_live_q``
========================= ============ ======== ========== ===============================

Cause and fix
-------------

With 64 alias entries the placed design missed the target by 4 ps. The worst
paths ran from ``hw1_hit`` (650 ps into the cycle) through the effective miss
and the effective commit to ``clear``, which masked the 2 x 8 x 3 class group
flip-flops of the alias file in the issue cycle::

    Startpoint: hw1_hit (input port clocked by clk)
    Endpoint: u_alias.group_load_store_q[0][0]$_SDFF_PP0_
                                    -63.13   slack (VIOLATED)

The clear is now registered and masks the group ORs in t+1 instead. That puts
one AND gate on the trap path, which had 49 ps to spare and keeps 52 ps. The
bench passed unchanged.

Paths by group (commit 05af03d)
-------------------------------

================================ ========= ===================================================
Group                            slack     path
================================ ========= ===================================================
issue port to hit flip-flops     -19.8 ps  ``is0_addr[11]`` to ``u_alias.group_load_load_q``
hit flip-flops to ``tr_trap``    +52.4 ps  ``u_alias.group_load_load_q`` to ``tr_trap[0]``
``cm_`` to flags                 +17.2 ps  ``cm_rollback`` to ``u_store_buffer.tail_q[5]``
into the macros                  +125.0 ps ``u_fill.fill_claim`` to bank 0, way 0
out of the macros                +453.4 ps bank 0, way 2 to ``u_drain.slot_data_q``
================================ ========= ===================================================

The trap path (design review R9) keeps 52 ps, so the first change order, which
removes an input of its OR, has room. The macro paths (R10) carry the 10% derate
of the typical-only views and keep well over 100 ps. The remaining misses
close in the clock tree stage's repair, as the routed runs show.

Utilization and threshold voltages
----------------------------------

From ``make report-vt`` on the placed design of commit 05af03d::

    vt: cells 40538, RVT 33879 (83.6%), LVT 3666 (9.0%), SLVT 2993 (7.4%)
    utilization: 47.8% (cells 5777.0 um2, taps 186.3 um2, macros 11848.7 um2, core 37293.2 um2)
    floorplan: cells 4913.7 um2, macros 11848.7 um2, core 272.97 x 136.62 um, utilization 44.9%

The SLVT share (7.4%) is well inside the 28% limit. The starting utilization is
44.9% against the 45% target.

Picture
-------

``doc/images/mou_placed.png`` shows the placed design of commit 05af03d (the
flow's placement picture at 900 pixels): the alias registers and store-buffer
compares in the west band, the bank datapath and store-data macros in the
central channel, and the APB side in the east band.
