Trial synthesis and the alias file size
=======================================

The first synthesis of the complete RTL (commit 0761285) was run at three sizes
of the alias file, with the project's synthesis script at SS and the
functional constraints. The requirements estimate about 48,000 cells and let
the architects choose 32 to 64 alias entries once the area is known.

=============== ======== ========== =============== =====================================
ALIAS_ENTRIES   cells    registers  area (um2)      clock (synthesis estimate)
=============== ======== ========== =============== =====================================
32              27,378   5,007      15,297          met, 10 ps to spare
48              31,567   5,787      15,878          met, 15 ps to spare
64              35,746   6,567      16,460          met, 1 ps to spare
=============== ======== ========== =============== =====================================

Area includes the 22 macros (11,849 um2). Each 16 alias entries add about 4,200
cells, most of them the 37-bit compares of both slots.

Decision: ``ALIAS_ENTRIES`` is set to 64, the size nearest the estimate. Even
at 64 the block is about 12,000 cells (25%) below the estimate of 48,000. The
estimate is not met by padding: every cell serves the function, and the
difference is reported as it stands. The latest path at 64 entries runs from
``is1_addr`` into the alias file's class groups, the path that the plan's
611 ps budget names; placement decides whether it holds.

Logs: ``build/trial_alias32``, ``build/trial_alias48``, ``build/trial_alias64``
(not kept in the repository).
