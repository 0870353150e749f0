Release 1.0
===========

Release 1.0 is commit 910a136. It holds the base, revision A and revision B,
and was signed off from a fresh clone as a new user would run it.

The run
-------

The repository was cloned at commit 51312fa into a folder beside the working
copy, with an empty build folder (a link to a new, empty cache folder) and an
empty ``HOME``, and ``make signoff`` ran there with the pinned 8 threads:

========================================= ======== ===============================
Step                                      Time     Result
========================================= ======== ===============================
base, RTL to GDS                          1.2 min  final DEF as in the working copy
revision A, stage on the routed base      3.8 min  3 cells added, 5 removed
revision B, stage on revision A           4.2 min  114 cells added, 2 resized
views of the three revisions, own checks  5.4 min  all passed
========================================= ======== ===============================

The final DEF of every revision, and the base's GDS, had the same SHA-256 as
the layouts signed off in the working copy (base ``a4fc985e``, A
``3cc404de``, B ``a36151d2``; base GDS ``19f8971e``), so the builds repeat
across clones as well as within one.

The first sign-off run of the base was then stopped. A run of the release bars
in the working copy had shown that ``runs/signoff.csv`` lacked the base's row
for the store-stream stall count, which the bench prints since the stall figure
was added, so the record check would have failed. Commit 910a136 adds the row,
and also lets ``make signoff`` run the timing-model check of each revision. The
same clone was checked out at 910a136, and ``make signoff`` ran again. It found
every stage up to date by the content of its inputs, rebuilt no layout, ran the
views' model checks, the own checks of the three revisions and the full
sign-off of each:

=============================== ============ ============ ============
Figure                          base         revision A   revision B
=============================== ============ ============ ============
verdict                         SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS
checks passed                   29           30           30
setup slack, func SS            +49.2 ps     +49.2 ps     +48.7 ps
hold slack, FF                  +9.1 ps      +9.1 ps      +9.2 ps
shift setup slack               +865.3 ps    +865.3 ps    +897.7 ps
IR drop, worst rail             1.93%        1.93%        1.93%
DRC beyond stock                0            0            0
lines / branches covered        98.0 / 97.6% 98.0 / 97.6% 98.1 / 97.6%
mutants, all / control          100 / 90%    100 / 90%    100 / 90%
workload, accesses per cycle    1.9115       1.9115       1.905
cells added + resized + moved   \-           3            116
power (workload)                121.9 mW     121.9 mW     121.9 mW
=============================== ============ ============ ============

The second pass took 58 minutes, and ``make signoff`` ended with exit 0. With
the first pass's 16 minutes to the first sign-off run, the whole release took
74 minutes of build and check time. Every figure equals the README's, which
came from the working copy's runs, except revision A's mutants: the working
copy's run of A came before the entry and lane sweeps of the alias run and
caught 96.7% and 85%, and the release run catches 100% and 90%. The record
check passed in all three runs (every main figure within 2% of
``runs/signoff.csv``).

Continuous integration
----------------------

``.ci/run`` in another fresh clone of 51312fa, with ``HOME`` unset, passed in
641 s: ``11 passed, 0 failed`` (the base's and both revisions' benches with
mutants, the flow through placement, the floorplan, placement and SLVT checks
with their failing cases, equivalence of the placed netlist with its failing
case, and the early sign-off). A second fresh clone, of commit 3a08880 after
the release record, passed the same way in 527 s.

Release bars
------------

``signoff run signoff/<revision>.toml --release`` (the target ``make
signoff-release`` runs it after the same builds) ran in the working copy on
the layouts whose DEFs the release run reproduced, one revision after
another:

========== ============================================================================
Revision   Verdict
========== ============================================================================
base       SIGNOFF PASS mou: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
A          SIGNOFF PASS mou_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
B          SIGNOFF PASS mou_eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
========== ============================================================================

Nothing is open: ``signoff/pending`` does not exist in any revision. The first
release-bar run of the base, before commit 910a136, failed only the record
check, on the missing row described above.
