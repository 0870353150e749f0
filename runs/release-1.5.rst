Release 1.5
===========

Release 1.5 is commit 049bcf0. It holds the seven levels of release 1.4 (the
base with spare cells, revision A, revision B, revision A on metal, the
950 MHz speed grade, the compact derivative and the 64 KB derivative) and the
low-power revision ``mou_lp``, and was signed off from a fresh clone as a new
user would run it. Release 1.4 stays buildable at its commit, 07c0362.

The run
-------

The machine of this run was new and had no ``rumur``. In the working copy
``make prerequisites`` failed in 1.8 s and named it (``MISSING rumur: not on
PATH, Debian package rumur``); the distribution's package was installed, and
the check then found all 37 prerequisites.

The repository was cloned at commit 049bcf0 into a folder beside the working
copy, with an empty build folder (a link to a new, empty cache folder) and an
empty ``HOME``, and ``make signoff`` ran there with the pinned 8 threads. It
checked the prerequisites first (``prerequisites: PASS, 37 found``), rebuilt
all eight levels from the RTL to GDS, gathered and checked the views of each,
ran the project's own checks (the base's, the grade's, both derivatives' and
the low-power revision's), the revisions' checks, the patch proof's test, the
deep row model, and the full sign-off of each level one after another. It
ended with exit 0 after 164 minutes. Nothing else ran on the
machine beside it.

The final DEFs and GDS files of the seven released levels have those of
release 1.4, and the low-power revision's have those of its recorded layout
(``lp.rst``):

====================== ================== ==================================
Layout                 clone (SHA-256)    release 1.4, or the recorded run
====================== ================== ==================================
mou DEF                4158bec20716       4158bec20716
mou_eco_a DEF          b1d869abf668       b1d869abf668
mou_eco_b DEF          818655138d2b       818655138d2b
mou_eco_a_metal DEF    984314e98538       984314e98538
mou_950 DEF            7b237a78597f       7b237a78597f
mou_compact DEF        83424c95a377       83424c95a377
mou_64k DEF            a142392a9e19       a142392a9e19
mou_lp DEF             9bd4e6c1fb3f       9bd4e6c1fb3f (``lp.rst``)
mou GDS                4dfabd207c6a       4dfabd207c6a
mou_eco_a_metal GDS    2bdbf9591c03       2bdbf9591c03
mou_950 GDS            019139655984       019139655984
mou_compact GDS        f57206bce253       f57206bce253
mou_64k GDS            7ce26a71f000       7ce26a71f000
mou_lp GDS             d7a856ca9d4e       d7a856ca9d4e (``lp.rst``)
====================== ================== ==================================

The synthesized netlists in the clone have the SHA-1 of release 1.4's:
728c2ddd4290 for the base and the compact derivative, 380a531538cc for
revision A and A on metal, 927cfa8bd464 for revision B, 13bce2e277b2 for the
grade and 8e49211e0767 for the 64 KB derivative. The low-power revision's is
41820fae0478, as in its run record.

Checks on the way, all passed:

* the prerequisites of ``make signoff``, 37 found;
* views of the eight levels (``views-check: PASS`` for each): the hand-off
  constraints agree with the source constraints on every port in both modes,
  and the models agree with flat timing within 10 ps at SS, TT and FF, the
  reset ports included;
* own checks of the base, the grade, both derivatives and the low-power
  revision (``lp-checks: PASS``, its 28 gated clock pins following their
  enables), with their failing cases (``lp-gate-activity-test`` and
  ``macro-clock-slew-test`` among them);
* each revision, the grade, both derivatives and the low-power revision: the
  final netlist EQUIVALENT to its RTL;
* the deep row model (``make model-deep``): pass in 802 s, 5,793,748 states;
* the GDS comparison of the metal-only revision and its failing case.

Sign-off, from the clone's reports:

=========================== ============ ============ ============ ============ ============ ============ ============ ============
Figure                      base         revision A   revision B   A on metal   950 MHz      compact      64 KB        low-power
=========================== ============ ============ ============ ============ ============ ============ ============ ============
verdict                     SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS
checks passed               29           30           30           30           30           30           29           30
setup slack, func SS        +51.1 ps     +51.1 ps     +50.4 ps     +53.6 ps     +22.6 ps     +54.7 ps     +46.1 ps     +39.3 ps
hold slack, FF              +10.4 ps     +10.7 ps     +10.7 ps     +10.4 ps     +13.7 ps     +8.2 ps      +11.3 ps     +8.2 ps
shift setup slack           +862.4 ps    +862.4 ps    +902.4 ps    +862.4 ps    +742.9 ps    +872.1 ps    +850.1 ps    +864.6 ps
worst IR drop               1.96%        1.96%        1.96%        1.96%        1.73%        1.36%        1.79%        0.95%
power on the workload, TT   121.9 mW     121.9 mW     121.9 mW     121.9 mW     136.7 mW     122.3 mW     170.2 mW     81.2 mW
die area                    38,183 um2   38,183 um2   38,183 um2   38,183 um2   38,183 um2   31,254 um2   65,449 um2   38,183 um2
workload, accesses/cycle    1.9115       1.9115       1.905        1.9115       1.9115       1.9115       1.8905       1.9115
=========================== ============ ============ ============ ============ ============ ============ ============ ============

The record check passed in every run against ``runs/signoff.csv``. The
figures of the seven released levels are release 1.4's, and the low-power
revision's those of its recorded run. The base's frozen check is not
applicable, since it has no start, and neither is the 64 KB derivative's,
whose 8-bit index ports differ from the base's; its pin order is held by the
project's floorplan check. Power and the drop rest on the kit's macro models
and the limits' per-macro budgets, so they are estimates; the low-power
revision's saving on the macro clock pins is an upper bound (``lp.rst``).

The low-power revision's run in the clone, from its log::

    PASS  equiv        6 of 6 items passed, 97 s
    PASS  frozen       4 of 4 items passed, 158 s
    PASS  clocks       16 of 16 items passed, 412 s
    PASS  gatesim      22 of 22 items passed, 636 s
    PASS  power        4 of 4 items passed, 651 s
    PASS  drc          3 of 3 items passed, 738 s
    PASS  ir           2 of 2 items passed, 779 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS mou_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release bars and CI
-------------------

``signoff run signoff/mou_lp.toml --release``, on the layout that the clone
rebuilt bit for bit, gave SIGNOFF PASS with 30 checks passed (``lp.rst``,
Sign-off). The release bars of the seven released levels are those of the
releases whose layouts these are.

CI from a fresh clone of 049bcf0 with ``HOME`` unset ran ``.ci/run`` in
555 s after the release run, alone on the machine: ``35 passed, 0 failed``,
with no check moved out of CI. The base's layout took about 83 s and the four
lanes side by side 472 s; the longest lane was the three revisions' sign-off
benches (154, 166 and 152 s).
