..
   ==========================================================================
   2026-12-27-make-signoff.rst -- one uninterrupted make signoff at 1e7563d
   ==========================================================================

==========================================================================
Run record: make signoff at 1e7563d
==========================================================================

This record follows runs/2026-12-27-top-final-flow.rst, whose run of
``make signoff`` at e23fc40 was stopped at the top's sign-off (stale
pending rows) and finished step by step. Here ``make signoff`` ran once,
uninterrupted, at commit 1e7563d, on a checkout with no local change
(the locked limits copied in were equal to the committed ones), in the
build from an empty folder that made the layouts of e23fc40.

1. Run
======

``make signoff`` (THREADS = 4), 19:03 to 20:16 UTC, 4,391 s, exit status
0. The make stamps compare content, and no stage input had changed since
e23fc40 (1e7563d changed only documents, ``signoff/pending`` and
``runs/signoff.csv``), so every flow stage of both levels read "up to
date" and the run was sign-off and the own checks only:

==============================  ==========  ======================================
Step                            Time        Result
==============================  ==========  ======================================
signoff run signoff/rs_slice    672 s       SIGNOFF PASS rs_slice: 29 passed
rs_engine views (beside it)     --          every stage up to date
signoff run signoff/rs_engine   2,756 s     SIGNOFF PASS rs_engine: 30 passed
report-rs_slice, report-rs_     --          FINAL REPORT PASS (func, shift);
engine (with the floorplan                  CHECK FLOORPLAN PASS at both levels
checks)
scan-rs_slice, scan-rs_engine   --          SCAN SHIFT PASS (2 and 10 chains)
xcheck                          --          RESET XCHECK PASS
flat (func, shift)              --          FLAT TIMING PASS in both modes
views-check                     --          VIEWS CHECK PASS at both levels
mbist-engine                    --          MBIST ENGINE PASS: 6 of 6 cases
==============================  ==========  ======================================

The own checks together took 941 s. The top's sign-off compared the
record row of runs/signoff.csv (record 22 of 22) and the slice's its own
(21 of 21); neither row changed.

2. Figures
==========

The figures equal those of the runs of e23fc40, as the layouts are the
same. Excerpts from the run's output and from each level's report.json:

::

   rs_slice   setup/func/SS   +16.1 ps   hold +4.2 ps (worst of SS and FF)
              port skew SS    30.9 ps (at most 46.85)   clock-pin slew TT 49.5 ps
              IR drop         VDD 0.407 %, VSS 0.427 % (at most 0.8)
              power           25.46 mW
   rs_engine  setup/func/SS   +24.7 ps   hold +9.9 ps at FF
              port skew SS    42.7 ps (at most 46.85)   clock-pin slew TT 50.2 ps
              IR drop         VDD 1.211 % at (208.06, 167.67),
                              VSS 1.399 % at clkbuf_3_0__f_u_solver.u_bank5.mac_clk
                              (207.9, 167.4) (at most 1.6)
              power           134.41 mW; cells 56,642; cell area 9,378.5 um2
   final report rs_engine     tree pins at TT worst 58.4 ps (clkbuf_repeater_10/A),
                              0 of 14,361 over 60 ps; at SS 63.9 ps, 9 over (not judged)
   flat timing (func)         setup SS +16.1 ps, hold FF +9.9 ps (bar +5 ps);
                              slices +14.8 to +19.2 ps (SS), +12.3 to +16.9 ps (FF)
                              from the top's register mean (bar 25 ps)

3. What this run does not show
==============================

* It rebuilt nothing: the stages' results are those of the earlier runs
  in the same build (runs/2026-12-27-top-final-flow.rst and the records
  before it). A build of every stage in one run from an empty folder was
  not made at 1e7563d; at e23fc40 the top's final stage alone took
  12,942 s.
* ``signoff run --release`` was not part of this run; it passed at both
  levels on the same layouts after the run of e23fc40.
* The known weaknesses of the README stand unchanged: the tree-pin
  margin of 1.6 ps at TT, the untraced loss of pin access (DRT-1231) in
  the top's clock route, and the 108.5 ps register spread at SS.
