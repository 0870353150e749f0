Fresh-clone rebuild of the 1.1 layouts
======================================

This is not the release 1.1 record (``runs/release-1.1.rst``). A fresh clone of commit 9464734 was made,
with an empty build folder and an empty ``HOME``. In it, ``make layouts``
rebuilt the base, revision A, revision B and revision A on metal alone from
the RTL to GDS. It took 12 minutes, with CI's run of the same commit going
beside it, and exited 0. The final DEFs equal the working copy's, on which
the four recorded sign-off runs were made:

=================== ================== ==================
Revision            clone (SHA-256)    working copy
=================== ================== ==================
mou                 4158bec207169e84   4158bec207169e84
mou_eco_a           b1d869abf6683797   b1d869abf6683797
mou_eco_b           818655138d2b27f7   818655138d2b27f7
mou_eco_a_metal     2d05e32791c708c4   2d05e32791c708c4
=================== ================== ==================

The rest of ``make signoff`` has not been run in a fresh clone: the views,
the own checks and the four sign-off runs. Together they take about an hour
and a half, which this session no longer had.

CI (``.ci/run``) passed on the same commit from a fresh clone with an empty
``HOME``, in 718 s, with 12 passed and 0 failed. That includes the bench and
mutants of the metal-only revision. The run of the commit before it failed
check-floorplan, which refused the spare flip-flops as scan flops on no chain;
commit 9464734 fixed that.
