Release 1.3
===========

Release 1.3 is commit a705d77. It holds the five levels of release 1.2 (the
base with spare cells, revision A, revision B, revision A on metal alone and
the 950 MHz speed grade) and the compact derivative ``mou_compact``, and was
signed off from a fresh clone as a new user would run it. Release 1.2 stays
buildable at its commit, aaf0f49.

The run
-------

The repository was cloned at commit a705d77 into a folder beside the working
copy, with an empty build folder (a link to a new, empty cache folder) and an
empty ``HOME``, and ``make signoff`` ran there with the pinned 8 threads. It
rebuilt all six levels from the RTL to GDS, gathered and checked the views of
each, ran the project's own checks, the grade's, the derivative's, the
revisions' and the patch proof's test, and the full sign-off of each level
one after another. It ended with exit 0 after 117 minutes. Beside it, for 16
minutes, ran the CI run below.

The final DEFs and GDS files have the same SHA-256 as the layouts signed off
in the working copy, and the five released levels have those of release 1.2:

====================== ================== ================== ==================
Layout                 clone (SHA-256)    working copy       release 1.2
====================== ================== ================== ==================
mou DEF                4158bec20716       4158bec20716       4158bec20716
mou_eco_a DEF          b1d869abf668       b1d869abf668       b1d869abf668
mou_eco_b DEF          818655138d2b       818655138d2b       818655138d2b
mou_eco_a_metal DEF    984314e98538       984314e98538       984314e98538
mou_950 DEF            7b237a78597f       7b237a78597f       7b237a78597f
mou_compact DEF        83424c95a377       83424c95a377       \-
mou GDS                4dfabd207c6a       4dfabd207c6a       4dfabd207c6a
mou_eco_a_metal GDS    2bdbf9591c03       2bdbf9591c03       2bdbf9591c03
mou_950 GDS            019139655984       019139655984       019139655984
mou_compact GDS        f57206bce253       f57206bce253       \-
====================== ================== ================== ==================

Checks on the way, all passed:

* views of the six levels (``views-check: PASS`` for each): the hand-off
  constraints agree with the source constraints on all 713 ports in both
  modes, and the models agree with flat timing within 10 ps at SS, TT and FF,
  the reset ports included;
* own checks of the base, the grade and the derivative: clock report (6 of 6
  runs), SLVT shares under 28%, spare spacing (``spares: PASS`` three times),
  floorplan, the derivative's slot cap, scan shift and four-state reset, and
  the failing cases of the clock, SLVT, spare, drop, scan-shift and reset
  checks;
* each revision, the grade and the derivative: the final netlist EQUIVALENT
  to its RTL; the revisions' macros and grid as in their start; the patch
  proof's test;
* the GDS comparison of the metal-only revision and its failing case.

Sign-off, from the clone's reports:

=========================== ============ ============ ============ ============ ============ ============
Figure                      base         revision A   revision B   A on metal   950 MHz      compact
=========================== ============ ============ ============ ============ ============ ============
verdict                     SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS
checks passed               29           30           30           30           30           30
core period                 1.176 ns     1.176 ns     1.176 ns     1.176 ns     1.052 ns     1.176 ns
setup slack, func SS        +51.1 ps     +51.1 ps     +50.4 ps     +53.6 ps     +22.6 ps     +54.7 ps
hold slack, FF              +10.4 ps     +10.7 ps     +10.7 ps     +10.4 ps     +13.7 ps     +8.2 ps
shift setup slack           +862.4 ps    +862.4 ps    +902.4 ps    +862.4 ps    +742.9 ps    +872.1 ps
worst IR drop               1.96%        1.96%        1.96%        1.96%        1.73%        1.36%
die area                    38,183 um2   38,183 um2   38,183 um2   38,183 um2   38,183 um2   31,254 um2
workload, accesses/cycle    1.9115       1.9115       1.905        1.9115       1.9115       1.9115
=========================== ============ ============ ============ ============ ============ ============

The record check passed in every run, each main figure within 2% of
``runs/signoff.csv``. The base's frozen check is not applicable, since it has
no start. The grade's frozen check holds ports, pins, pin order and outline
against the base's final DEF, and the derivative's ports and pin order.

Release bars and CI
-------------------

``signoff run signoff/mou_compact.toml --release`` in the working copy gave
SIGNOFF PASS with 30 checks passed, the record among them. The release bars
of the five released levels are those of releases 1.1 and 1.2, whose layouts
these are.

CI from a fresh clone of a705d77 with ``HOME`` unset ran ``.ci/run`` in 952 s:
``20 passed, 0 failed``. That adds the derivative's flow through placement,
its floorplan check, its SLVT report and its early sign-off to the checks of
release 1.2, and no check moved out of CI. The run overlapped the release's
sign-off runs.
