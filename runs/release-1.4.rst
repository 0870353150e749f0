Release 1.4
===========

Release 1.4 is commit 07c0362. It holds the six levels of release 1.3 (the
base with spare cells, revision A, revision B, revision A on metal alone, the
950 MHz speed grade and the compact derivative) and the 64 KB derivative
``mou_64k``, and was signed off from a fresh clone as a new user would run it.
Release 1.3 stays buildable at its commit, a705d77.

The run
-------

The repository was cloned at commit 07c0362 into a folder beside the working
copy, with an empty build folder (a link to a new, empty cache folder) and an
empty ``HOME``, and ``make signoff`` ran there with the pinned 8 threads. It
rebuilt all seven levels from the RTL to GDS, gathered and checked the views
of each, ran the project's own checks (the base's, the grade's and both
derivatives'), the revisions' checks, the patch proof's test, the deep row
model, and the full sign-off of each level one after another. It ended with
exit 0 after 140 minutes. Beside its first 19 minutes ran the CI run
of the closure record (``runs/64k-closure.rst``, CI).

The final DEFs and GDS files have the same SHA-256 as the working copy's, and
the six released levels have those of release 1.3:

====================== ================== ================== ==================
Layout                 clone (SHA-256)    working copy       release 1.3
====================== ================== ================== ==================
mou DEF                4158bec20716       4158bec20716       4158bec20716
mou_eco_a DEF          b1d869abf668       b1d869abf668       b1d869abf668
mou_eco_b DEF          818655138d2b       818655138d2b       818655138d2b
mou_eco_a_metal DEF    984314e98538       984314e98538       984314e98538
mou_950 DEF            7b237a78597f       7b237a78597f       7b237a78597f
mou_compact DEF        83424c95a377       83424c95a377       83424c95a377
mou_64k DEF            a142392a9e19       a142392a9e19       \-
mou GDS                4dfabd207c6a       4dfabd207c6a       4dfabd207c6a
mou_eco_a_metal GDS    2bdbf9591c03       2bdbf9591c03       2bdbf9591c03
mou_950 GDS            019139655984       019139655984       019139655984
mou_compact GDS        f57206bce253       f57206bce253       f57206bce253
mou_64k GDS            7ce26a71f000       7ce26a71f000       \-
====================== ================== ================== ==================

The derivative's synthesized netlist in the clone has the SHA-1 of the
netlist freeze's (8e49211e0767), and the base's that of release 1.3
(728c2ddd4290).

Checks on the way, all passed:

* views of the seven levels (``views-check: PASS`` for each): the hand-off
  constraints agree with the source constraints on every port in both modes,
  and the models agree with flat timing within 10 ps at SS, TT and FF, the
  reset ports included;
* own checks of the base, the grade and both derivatives, with their failing
  cases;
* each revision, the grade and both derivatives: the final netlist EQUIVALENT
  to its RTL;
* the deep row model (``make model-deep``): pass in 750 s, 5,793,748 states;
* the GDS comparison of the metal-only revision and its failing case.

Sign-off, from the clone's reports:

=========================== ============ ============ ============ ============ ============ ============ ============
Figure                      base         revision A   revision B   A on metal   950 MHz      compact      64 KB
=========================== ============ ============ ============ ============ ============ ============ ============
verdict                     SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS
checks passed               29           30           30           30           30           30           29
setup slack, func SS        +51.1 ps     +51.1 ps     +50.4 ps     +53.6 ps     +22.6 ps     +54.7 ps     +46.1 ps
hold slack, FF              +10.4 ps     +10.7 ps     +10.7 ps     +10.4 ps     +13.7 ps     +8.2 ps      +11.3 ps
shift setup slack           +862.4 ps    +862.4 ps    +902.4 ps    +862.4 ps    +742.9 ps    +872.1 ps    +850.1 ps
worst IR drop               1.96%        1.96%        1.96%        1.96%        1.73%        1.36%        1.79%
die area                    38,183 um2   38,183 um2   38,183 um2   38,183 um2   38,183 um2   31,254 um2   65,449 um2
workload, accesses/cycle    1.9115       1.9115       1.905        1.9115       1.9115       1.9115       1.8905
=========================== ============ ============ ============ ============ ============ ============ ============

The record check passed in every run against ``runs/signoff.csv``. The
figures of the six released levels are release 1.3's. The base's frozen
check is not applicable, since it has no start, and neither is the 64 KB
derivative's, whose 8-bit index ports differ from the base's; its pin order
is held by the project's floorplan check.

Release bars and CI
-------------------

``signoff run signoff/mou_64k.toml --release`` in the working copy, on the
layout that the clone rebuilt bit for bit, gave SIGNOFF PASS with 29 checks
passed (``runs/64k-closure.rst``, Sign-off). The release bars of the six
released levels are those of the releases whose layouts these are.

CI from a fresh clone of 07c0362 with ``HOME`` unset ran ``.ci/run`` in
1,115 s beside the release run: ``28 passed, 0 failed``, with no check moved
out of CI.
