Release 1.2
===========

Release 1.2 is commit aaf0f49. It holds the four levels of release 1.1 (the
base with spare cells, revision A, revision B and revision A on metal alone)
and the 950 MHz speed grade ``mou_950``, and was signed off from a fresh clone
as a new user would run it. Release 1.1 stays buildable at its commit,
4c1489d.

The run
-------

The repository was cloned at commit aaf0f49 into a folder beside the working
copy, with an empty build folder (a link to a new, empty cache folder) and an
empty ``HOME``, and ``make signoff`` ran there with the pinned 8 threads. It
rebuilt all five levels from the RTL to GDS, gathered and checked the views of
each, ran the project's own checks, the grade's, the revisions' and the patch
proof's test, and the full sign-off of each level one after another. It ended
with exit 0 after 111 minutes. Beside it, for most of that time, ran the CI
run below and the grade's release-bar run.

The final DEFs and GDS files have the same SHA-256 as the layouts signed off
in the working copy, and the four 850 MHz levels have those of release 1.1:

=================== ================== ================== ==================
Layout              clone (SHA-256)    working copy       release 1.1
=================== ================== ================== ==================
mou DEF             4158bec20716       4158bec20716       4158bec20716
mou_eco_a DEF       b1d869abf668       b1d869abf668       b1d869abf668
mou_eco_b DEF       818655138d2b       818655138d2b       818655138d2b
mou_eco_a_metal DEF 984314e98538       984314e98538       984314e98538
mou_950 DEF         7b237a78597f       7b237a78597f       \-
mou GDS             4dfabd207c6a       4dfabd207c6a       4dfabd207c6a
mou_eco_a_metal GDS 2bdbf9591c03       2bdbf9591c03       2bdbf9591c03
mou_950 GDS         019139655984       019139655984       \-
=================== ================== ================== ==================

Checks on the way, all passed:

* views of the five levels (``views-check: PASS`` for each): the hand-off
  constraints agree with the source constraints on all 713 ports in both
  modes, and the models agree with flat timing within 10 ps at SS and FF (the
  worst pair is the base's hit-way setup, -8.4 ps);
* own checks of the base and of the grade: clock report (5 of 5 runs),
  SLVT shares under 28% (at most 17.7%, the grade's), spare spacing
  (``spares: PASS`` twice), floorplan, scan shift and four-state reset, and the
  failing cases of the clock, SLVT, spare and drop reports;
* each revision and the grade: clock report, scan shift, reset, and the final
  netlist EQUIVALENT to its RTL (4 of 4); the revisions' macros and grid as in
  their start; the patch proof's test (5 of 5 cases);
* the GDS comparison of the metal-only revision: ``layers: PASS, 6 layers
  differ, all allowed``, and its failing case.

Sign-off, from the clone's reports:

=============================== ============ ============ ============ ============ ============
Figure                          base         revision A   revision B   A on metal   950 MHz
=============================== ============ ============ ============ ============ ============
verdict                         SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS
checks passed                   29           30           30           30           30
core period                     1.176 ns     1.176 ns     1.176 ns     1.176 ns     1.052 ns
setup slack, func SS            +51.1 ps     +51.1 ps     +50.4 ps     +53.6 ps     +22.6 ps
hold slack, FF                  +10.4 ps     +10.7 ps     +10.7 ps     +10.4 ps     +13.7 ps
shift setup slack               +862.4 ps    +862.4 ps    +902.4 ps    +862.4 ps    +742.9 ps
worst IR drop                   1.96%        1.96%        1.96%        1.96%        1.73%
workload, accesses per cycle    1.9115       1.9115       1.905        1.9115       1.9115
=============================== ============ ============ ============ ============ ============

The record check passed in every run, each main figure within 2% of
``runs/signoff.csv``. The base's frozen check is not applicable, since it has
no start. The grade's frozen check holds ports, pins, pin order and outline
against the base's final DEF.

Release bars and CI
-------------------

``signoff run signoff/mou_950.toml --release`` in the working copy gave
SIGNOFF PASS with 30 checks passed, the record among them. The release bars
of the four 850 MHz levels are those of release 1.1, whose layouts these are.

CI from a fresh clone of aaf0f49 with ``HOME`` unset (``.ci/run``): 16 passed,
0 failed, 860 s, including the grade's flow through placement, its floorplan
and SLVT checks and its early sign-off.
