Bench: the fill and eviction handshakes in the first cycle after a core reset
=============================================================================

The interface (Resets) keeps ``fl_ready`` and ``ev_req_ready`` low for one
cycle after the core reset ends. The bench checked the other control outputs
in the two cycles after the reset, but not these two, so a fill port whose
running flag reset to 1 (``rtl/mou_fill.sv``, ``running_q <= 1'b1`` in reset)
opened one cycle early and passed every run. Commit 9e7c770 adds the check to
``check_release_outputs`` in ``tb/mou_tb.sv``. It holds at every core reset,
the power-up reset included, and with ``scan_mode`` high. No RTL changed. The
testbench plan describes the check (Checks) and the two new targeted mutants
(Targeted mutants).

Runs
----

All runs are on the tree of commit 9e7c770 unless a row says otherwise.

=========================================== ================================================
Run                                         Result
=========================================== ================================================
``signoff run signoff/mou.toml --only       bench FAIL, 0 of 11 runs passed, each at cycle
design,bench`` on a copy with the fill      51: "fill or eviction request handshake open in
fault                                       the first cycle after the core reset ended,
                                            fl_ready 1 ev_req_ready 0"
the simulator, bench of commit 068c999      fill_evict, reset_core and random pass
with the fill fault
``make -f tb/bench.mk k64-mutants``         25 of 25 caught; ``fill_open_at_reset`` and
                                            ``evict_open_at_reset`` by rows at cycle 51;
                                            unchanged sources pass all 12 runs
``make -f tb/bench.mk base-mutants`` with   5 of 5 caught; both new ones by fill_evict at
the two names added to its list in a        cycle 51; unchanged copy passes all 11 runs
working copy (not kept: the list is locked)
``make bench-signoff``                      lock, design, bench (15 of 15) and mutants
                                            PASS; mutants 30 of 30, control 18 of 20
``make -f tb/bench.mk test-verilator``      11 passed, 0 failed
``make k64-test-verilator``                 12 passed, 0 failed
``signoff run signoff/mou.toml --only       22 of 22 items passed, on the synthesized
gatesim`` after ``make final``              netlist and the final netlist
``.ci/run``, fresh clone, empty ``HOME``    35 passed, 0 failed, 850 s; on commit 98ae86c,
                                            which adds this record, 35 passed, 0 failed,
                                            966 s
=========================================== ================================================

Excerpts of the sign-off reports:

.. code-block:: text

   (fill fault, --only design,bench)
   PASS  design       14 of 14 items passed, 5 s
   FAIL  bench        0 of 11 items passed, 50 s

   (make bench-signoff)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        15 of 15 items passed, 90 s
   PASS  mutants      2 of 2 items passed, 173 s
           note: survivor 93 (control): rtl/mou_store_buffer.sv:253: 'hit_q[1] <= '0' inverted, in the logic of u_store_buffer.hit_q
           note: survivor 98 (control): rtl/mou_apb.sv:191: the case match for 'if (!core_running_sync) begin' stuck at 0, in the logic of u_apb.snapshot_request

   (--only gatesim)
   PASS  gatesim      22 of 22 items passed, 151 s

Open
----

* CI runs the two new patches at 64 KB alone. The base-size mutant list is a
  locked file and names only the three urgency patches, so the 32 KB result
  above comes from one run in a working copy.
* The two patches sit in the folder of the 64 KB targeted mutants, whose
  existing files are locked. ``signoff lock`` passes, since it checks the
  listed files alone.
* Nothing checks that ``fl_ready`` and ``ev_req_ready`` rise in the second
  cycle after the reset. The interface says only that they can be high from
  then, and the check that ``fl_ready`` is high while no beat is held starts
  in the third cycle.
* No layout or full sign-off was run for this change. The figures of the
  levels are those of commit d940106.
