Release 1.1
===========

Release 1.1 is commit 4c1489d. It holds the base with spare cells, revision
A, revision B and revision A on metal alone with six masks, and was signed off
from a fresh clone as a new user would run it. Release 1.0 stays buildable at
its commit, 910a136.

The run
-------

The repository was cloned at commit 4c1489d into a folder beside the working
copy, with an empty build folder (a link to a new, empty cache folder) and an
empty ``HOME``, and ``make signoff`` ran there with the pinned 8 threads. It
rebuilt all four revisions from the RTL to GDS, gathered and checked the views
of each, ran the project's own checks and the checks of each revision, and ran
the full sign-off of each revision one after another. It ended with exit 0
after 100 minutes. Beside it ran the working copy's release-bar runs (below),
for most of that time.

The final DEFs, and the GDS files that the metal-only comparison reads, have
the same SHA-256 as the layouts signed off in the working copy:

=================== ================== ==================
Layout              clone (SHA-256)    working copy
=================== ================== ==================
mou DEF             4158bec207169e84   4158bec207169e84
mou_eco_a DEF       b1d869abf6683797   b1d869abf6683797
mou_eco_b DEF       818655138d2b27f7   818655138d2b27f7
mou_eco_a_metal DEF 984314e98538ed6c   984314e98538ed6c
mou GDS             4dfabd207c6af38e   4dfabd207c6af38e
mou_eco_a_metal GDS 2bdbf9591c039eae   2bdbf9591c039eae
=================== ================== ==================

Checks on the way, all passed:

* views of the four revisions: the hand-off constraints agree with the
  source constraints on all 713 ports in both modes (8 of 8), and the models
  agree with flat timing within 10 ps at SS and FF (8 of 8; worst pair the
  hit-way setup, -8.4 ps at SS and -6.1 ps at FF, in every revision);
* own checks: clock report, SLVT shares, spare spacing (``spares: PASS``),
  floorplan, scan shift and four-state reset, each with its failing case;
* each revision: macros and grid as in its start, clock report, scan shift,
  reset, and the final netlist EQUIVALENT to its RTL;
* the GDS comparison of the metal-only revision:
  ``layers: PASS, 6 layers differ, all allowed: M2 drawing 20/0, V1 drawing
  21/0, V2 drawing 25/0, M3 drawing 30/0, V3 drawing 35/0, M4 drawing 40/0``,
  and its failing case.

Sign-off, from the clone's reports:

=============================== ============ ============ ============ ============
Figure                          base         revision A   revision B   A on metal
=============================== ============ ============ ============ ============
verdict                         SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS
checks passed                   29           30           30           30
setup slack, func SS            +51.1 ps     +51.1 ps     +50.4 ps     +53.6 ps
hold slack, FF                  +10.4 ps     +10.7 ps     +10.7 ps     +10.4 ps
shift setup slack               +862.4 ps    +862.4 ps    +902.4 ps    +862.4 ps
IR drop, VDD / VSS              1.87 / 1.96% 1.87 / 1.96% 1.87 / 1.96% 1.87 / 1.96%
DRC beyond stock (79 windows)   0            0            0            0
lines / branches covered        98.0 / 97.6% 98.0 / 97.6% 98.1 / 97.6% 98.0 / 97.6%
mutants, all / control          100 / 90%    100 / 90%    100 / 90%    100 / 90%
workload, accesses per cycle    1.9115       1.9115       1.905        1.9115
cells added + resized + moved   \-           5            130          0
=============================== ============ ============ ============ ============

The record check passed in every run: each main figure lies within 2% of
``runs/signoff.csv``. The base's frozen check is not applicable, since it has
no start; the others keep their frozen items.

A first pass
------------

A first fresh-clone run at commit 33064db, before the metal-only revision was
brought down to six masks, also ended with exit 0 after 94 minutes, with
SIGNOFF PASS for all four revisions (29, 30, 30 and 30 checks passed) and the
final DEFs of the working copy (base ``4158bec2``, A ``b1d869ab``, B
``81865513``, metal-only ``2d05e327``). Its metal-only revision changed 12
masks (``layers: PASS, 12 layers differ``, V1 to V6 and M2 to M7). Commit
4c1489d replaces that revision (``runs/eco-a-metal.rst``); the base, A and B
are the same layouts in both passes.

Continuous integration
----------------------

``.ci/run`` in another fresh clone, of commit ebd2306 (the release plus the
records and the release-bar target's fix), with ``HOME`` unset, passed in
892 s while the release-bar runs went beside it: ``12 passed, 0 failed``,
including the bench and mutants of all four revisions.

Release bars
------------

``make signoff-release`` runs ``signoff run signoff/<revision>.toml
--release`` for each revision after the same builds, in the working copy. Its
first two attempts stopped at once for all four revisions with ``SIGNOFF
ERROR: /var/cache/mou/build/signoff holds files that signoff did not write;
give another --out``: the target passed ``--out
build/signoff/$revision_release``, which the shell read as an unset variable,
so every revision got the shared folder. Commit ebd2306 braces the name. The
release run above does not use this target. The third attempt ran on the
layouts that the release run reproduced, in 82 minutes, and make ended with exit 0:

=========== =========================================================================================
Revision    Verdict
=========== =========================================================================================
base        SIGNOFF PASS mou: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
A           SIGNOFF PASS mou_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
B           SIGNOFF PASS mou_eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
A on metal  SIGNOFF PASS mou_eco_a_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
=========== =========================================================================================

Nothing is open: ``signoff/pending`` does not exist in any revision.
