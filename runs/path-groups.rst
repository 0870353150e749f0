Path groups of the routed base layout
=====================================

The routed base layout of ``mou`` (``build/mou/final``, built from commit
b040c2a) was timed group by group with ``make report-groups``. Setup is timed
at SS and hold at FF, in the ``func`` and ``shift`` modes, each corner in a
session of its own on the layout's SPEF. Every group reports its worst path,
and the excerpts are in ``build/mou/reports/groups.rpt``.

Running the report
------------------

You run it on another layout by naming its build folder, for example ``make
report-groups GROUPS_BUILD=build/mou_eco_a``. The folder must hold
``final/mou.odb`` and ``final/mou.spef``, or make stops. The four sessions
run in the order func SS, func FF, shift SS, shift FF, and each mode's FF
session prints one line per group::

    groups: func/issue-to-hit setup 41.3 hold 41.7

Groups
------

================= ================================== ============================================
Group             From                               To
================= ================================== ============================================
issue-to-hit      ports ``is0_*``, ``is1_*``         the 48 class group flip-flops of the alias
                                                     file (``u_alias.group_*_q*``)
hit-to-trap       the class group flip-flops         ``tr_trap[1:0]``
commit-to-flags   ports ``cm_*``                     every flip-flop outside the macros
into-macros       any start                          every input pin of the 16 ``fakeram_256x64``
                                                     and 6 ``fakeregfile_32x46`` instances that
                                                     carries no clock
out-of-macros     through the macro outputs          any end
load-data-out     any start                          ports ``ld0_*``, ``ld1_*``
apb               ``pclk``                           ``pclk``
crossings         ``clk`` or ``pclk``                the other clock
================= ================================== ============================================

The APB group is every path that starts and ends on ``pclk``. It contains the
APB ports and the APB registers, and also ``scan_in[7]`` and ``scan_out[7]``,
whose chain runs on ``pclk``. The crossings are timed for setup only, under
the ``set_max_delay -ignore_clock_latency`` bound of 1176 ps that both modes
set. Their hold is false by the constraints, so the report shows it as
untimed. Any other group that matches no object or no timed path fails the
report.

Results
-------

Worst slack in ps, from ``make -f flow/reports.mk report-groups
TOOL_THREADS=2`` (about 4 s a session):

================= ============ =========== ============ ===========
Group             func setup   func hold   shift setup  shift hold
================= ============ =========== ============ ===========
issue-to-hit      +41.3        +41.7       +5395.3      +41.7
hit-to-trap       +78.6        +122.4      +5552.6      +122.4
commit-to-flags   +98.1        +27.1       +5572.1      +27.1
into-macros       +65.3        +21.2       +8889.3      +21.2
out-of-macros     +367.5       +192.8      +9191.5      +192.8
load-data-out     +160.2       +37.6       +5574.2      +37.6
apb               +5386.8      +13.2       +5386.8      +13.2
crossings         +862.6       untimed     +862.6       untimed
================= ============ =========== ============ ===========

Every group meets in both modes. The hold figures are the same in both modes,
because the paths, the clock trees and the minimum port delays are the same.
The shift mode times the same setup paths against its 10 ns period and its
4 ns port budgets.

Tightest paths
--------------

The tightest setup path is the issue compare into the alias group
flip-flops. The address arrives 530 ps after the clock at the reference
register and takes 495 ps to the flip-flop, whose capture clock comes 58 ps
before the reference's::

    Startpoint: is0_addr[36] (input port clocked by clk)
    Endpoint: u_alias.group_load_load_q[0][5]$_SDFF_PP0_
    Fanout  Delay   Time   Description
            247.6  247.6   clock network delay (propagated)
            530.0  777.6 v input external delay
         1    7.6  785.2 v is0_addr[36] (in)
         2   26.3  811.5 v input5696/Y (BUFx3_ASAP7_75t_SL)
         4   20.2  831.7 ^ rebuffer3610/Y (INVx4_ASAP7_75t_SL)
         3   23.6  855.3 v rebuffer4574/Y (INVx1_ASAP7_75t_SL)
        40   50.5  905.8 v rebuffer5014/Y (BUFx3_ASAP7_75t_SL)
         1   68.1  973.9 v _58577_/Y (AO32x1_ASAP7_75t_R)
         1   59.5 1033.4 v _58582_/Y (OR4x1_ASAP7_75t_R)
         1   41.0 1074.4 v _58583_/Y (AO21x1_ASAP7_75t_R)
         1   28.2 1102.6 v _58584_/Y (OR3x1_ASAP7_75t_SL)
         1   36.0 1138.6 v _58619_/Y (OR4x1_ASAP7_75t_SL)
         3   48.4 1187.0 v _58620_/Y (AO331x1_ASAP7_75t_SL)
         1   28.3 1215.3 v _62762_/Y (OA22x2_ASAP7_75t_SL)
         1   21.6 1236.9 v _62768_/Y (AND5x1_ASAP7_75t_SL)
         1   25.0 1261.9 v _62769_/Y (OA332x1_ASAP7_75t_SL)
         1   10.3 1272.2 ^ _62770_/Y (INVx1_ASAP7_75t_SL)
                  1272.3   data arrival time
           1176.0 1176.0   clock clk (rise edge)
            189.5 1365.5   clock network delay (propagated)
            -35.0 1330.5   clock uncertainty
            -17.0 1313.5   library setup time
                    41.3   slack (MET)

The tightest hold path overall is the APB chain's scan input in the
functional mode, one buffer from the port::

    Startpoint: scan_in[7] (input port clocked by pclk)
    Endpoint: u_apb.prdata[28]$_DFF_P_
    Fanout  Delay   Time   Description
             34.1   34.1   clock network delay (propagated)
              0.0   34.1 v input external delay
         1    3.0   37.0 v scan_in[7] (in)
         1   18.5   55.5 v input5809/Y (BUFx2_ASAP7_75t_R)
              7.6   63.1 v u_apb.prdata[28]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                    63.1   data arrival time
             39.1   39.1   clock network delay (propagated)
              8.0   47.1   clock uncertainty
              2.9   50.0   library hold time
                    13.2   slack (MET)

The next one is the fill data into a data array macro, whose typical-only
view carries a hold time of 50 ps::

    Startpoint: u_fill.fill_data[120]$_DFFE_PP_
    Endpoint: u_array.g_bank[3].g_way[1].u_ram.u_macro
    Fanout  Delay   Time   Description
            137.7  137.7   clock network delay (propagated)
         3   43.9  181.6 ^ u_fill.fill_data[120]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
         1   17.2  198.8 ^ hold9968/Y (BUFx2_ASAP7_75t_R)
         5    7.3  206.2 v _38628_/Y (INVx3_ASAP7_75t_R)
         1   33.5  239.7 v _39542_/Y (AO32x1_ASAP7_75t_R)
              1.6  241.3 v u_array.g_bank[3].g_way[1].u_ram.u_macro/wd_in[56] (fakeram_256x64)
                   241.3   data arrival time
            175.8  175.8   clock network delay (propagated)
              8.0  183.8   clock uncertainty
            -13.7  170.1   clock reconvergence pessimism
             50.0  220.1   library hold time
                    21.2   slack (MET)

On the issue compare, the next try is to move its two RVT cells (``_58577_``
and ``_58582_``, 128 ps together) to LVT and to split the 40-load net of
``rebuffer5014`` in the routed repair. The hit-to-trap paths start at the same
flip-flops and keep 78.6 ps, so they do not limit that change.

Comparison with sign-off
------------------------

Sign-off's timing of the same layout lists four of these paths among its
worst:

=============================================== ============ ============
Path                                            this report  sign-off
=============================================== ============ ============
``is0_addr[36]`` to the alias group, func setup +41.3 ps     +49.2 ps
``paddr[11]`` to ``u_apb.state[0]``, setup      +5386.8 ps   +5391.4 ps
crossing to ``u_apb.prdata[1]``, setup          +862.6 ps    +865.3 ps
``scan_in[7]`` to ``u_apb.prdata[28]``, hold    +13.2 ps     +13.6 ps
=============================================== ============ ============

The report reads the router's SPEF, which puts about 4% more load
capacitance on the issue compare's nets than sign-off's own extraction (up
to 11% on one net). Its figures are therefore a few picoseconds pessimistic,
8 ps on the issue compare.

The report reads the SPEF before the constraints. The port budgets count from
the register nearest the mean clock arrival, and that register is chosen when
the constraints are read. With the constraints read first, the choice was made
without parasitics and fell on a macro clock pin 29 ps later than the mean,
and the issue compare showed +31.5 ps.

What the groups leave out
-------------------------

* The six cross-slot flip-flops of the alias file (``u_alias.pair_*_q``),
  which also feed ``tr_trap``, are not class group flip-flops. From the issue
  ports they keep +77.8 ps of setup and +24.2 ps of hold, and +105.6 ps
  of setup to ``tr_trap``.
* The commit group ends at flip-flops. ``cm_rollback`` also reaches the enables
  of the store-buffer clock gates, with +68.2 ps of setup at
  ``u_store_buffer.g_entry[24].u_clock_gate.u_icg/ENA``, which is tighter than
  the group's +98.1 ps.
* The worst into-macros setup path ends at a register-file read address
  (+65.3 ps). Into the data arrays the worst is +126.4 ps, at ``addr_in[0]``
  of bank 1, way 1.
* The APB group's worst hold is the scan input. The worst hold on an APB port
  is ``paddr[2]`` to ``u_apb.counter_select[0]``, +14.9 ps at sign-off.

Failing case
------------

``make report-groups-test`` runs the report on two bad inputs. The first,
``tests/cases/groups_no_hit_flops.tcl``, names the hit flip-flops by a pattern
that matches no cell. The second, ``tests/cases/groups_unreached_flops.tcl``,
takes the core reset synchronizer, which no issue port reaches. Both sessions
exit with 1::

    groups: FAIL issue-to-hit, hit flip-flop pattern u_alias.hit_group_*_q* matches nothing
    groups: FAIL func setup issue-to-hit matches no timed path
    report-groups-test: PASS, the report refused a pattern that matches nothing and one that no path reaches

Revisions A and B
-----------------

The same report on the final layouts of revision A (``make report-groups
GROUPS_BUILD=build/mou_eco_a``, stage scripts of commit 5bb6407) and
revision B (``GROUPS_BUILD=build/mou_eco_b``, stage of commit d81c596), in
the functional mode:

================= ========== ========== ========== ========== ========== ==========
Group             base setup A setup    B setup    base hold  A hold     B hold
================= ========== ========== ========== ========== ========== ==========
issue-to-hit      +41.3      +41.3      +41.4      +41.7      +41.7      +40.9
hit-to-trap       +78.6      +99.0      +98.7      +122.4     +123.7     +123.3
commit-to-flags   +98.1      +98.1      +97.7      +27.1      +27.1      +26.1
into-macros       +65.3      +65.3      +64.7      +21.2      +21.2      +21.2
out-of-macros     +367.5     +367.5     +367.6     +192.8     +192.8     +192.7
load-data-out     +160.2     +160.2     +160.2     +37.6      +37.6      +36.6
apb               +5386.8    +5386.8    +5377.1    +13.2      +13.2      +13.7
crossings         +862.6     +862.6     +892.0     untimed    untimed    untimed
================= ========== ========== ========== ========== ========== ==========

Revision A takes the load-load class out of the trap OR. The trap now leaves
through one AOI21 where the base had a second AO32 and an inverter, and the
hit-to-trap group gains 20.4 ps. Its worst path still starts at a load-store
group flip-flop::

    Startpoint: u_alias.group_load_store_q[0][0]$_SDFF_PP0_
    Endpoint: tr_trap[0] (output port clocked by clk)
         2   76.5  319.7 ^ u_alias.group_load_store_q[0][0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
         1   57.7  377.4 ^ _36334_/Y (AND4x1_ASAP7_75t_L)
         1   32.1  409.5 ^ _36336_/Y (AO32x1_ASAP7_75t_SL)
         1   25.5  435.0 v rebuffer1580/Y (INVx3_ASAP7_75t_L)
         2   56.6  491.6 ^ rebuffer1581/Y (INVx3_ASAP7_75t_L)
         2   79.6  571.2 v eco_a_cell_2/Y (AOI21x1_ASAP7_75t_SL)
         1   44.7  615.9 v output6183/Y (BUFx2_ASAP7_75t_SL)

Revision B's new APB register sits in the APB group, whose worst hold is
now ``pwdata[2]`` into ``u_apb.threshold_value[2]`` (+13.7 ps). The worst
crossing path moved from ``snapshot_load_load[1]`` to ``snapshot_store[1]``
into ``u_apb.prdata[1]`` (+892.0 ps), since the read mux of that bit changed. The tightest path of the block stays the issue compare in every
revision; the change orders do not touch it. The next try on it is the one
given above for the base.
