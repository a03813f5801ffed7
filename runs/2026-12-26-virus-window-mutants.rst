..
   ==========================================================================
   2026-12-26-virus-window-mutants.rst -- SRAM accesses and mutant survivors
   ==========================================================================

=====================================================================
Run record: SRAM accesses in the power window and mutant survivors
=====================================================================

This record follows runs/2026-12-25-mutants-pivot-map.rst. All runs were
made on the RTL and SRAM models as they stand at 2dcdb03, with the
testbench of this change. The bench runs were made with Verilator 5.046,
and the sign-off runs with ``signoff run ... --only design,bench,mutants
-j 2``.

1. SRAM accesses in the power window
====================================

The sustained workload checked that tiles stream and that elimination
runs through the power window, but it did not check the specification's
power virus, which has every SRAM accessed in every cycle. The testbench
now keeps the chip enable of each of the 24 SRAMs at every core_clk edge,
and the workload counts for each SRAM the cycles of the window in which
its enable is high. An accumulator bank must be enabled in every cycle of
the window. A matrix bank must be enabled in at least 256 of every 262
cycles, because the solver reads and writes each of its 128 words once in
every elimination step (specification, section 4.4: "Each bank alternates
reading and writing its words and runs 2 multiply-accumulates per cycle
... so a word of 4 symbols takes 2 cycles") and a further step takes 258
to 262 cycles (the solve time table of section 4.4). The specification
gave no share for the matrix banks, so one sentence with it was added to
section 9.3.

The testbench cannot read the enables itself. Sign-off does not let the
bench reach inside the design, and it refused a monitor bound into the
SRAM models::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 2 places where the bench reaches inside the
            design: tb/rs_engine_tb.sv:231 bind fakeram7_64x256,
            tb/rs_engine_tb.sv:232 bind fakeram7_128x64

The enables are therefore reported by the SRAM simulation models, which
are files of the bench, through two functions of the bench package
(``sram_register`` with the model's ``%m`` once, and ``sram_sample`` with
``ce_in`` at every clock edge). The calls stand in the models
(sim/fakeram7_64x256.sv and sim/fakeram7_128x64.sv) under
``RS_TB_SRAM_TRACE``, which the bench defines in designs/\*.json, so that
the other simulations of the netlists (scan shift, reset check, engine
MBIST) need no bench package. A workload run in which no model reports,
or in which fewer than 24 models are placed, fails. Built without the
define, the workload run failed as it should::

    check failed: power window: the SRAM models report no chip enables (RS_TB_SRAM_TRACE undefined)
    BENCH FAIL

``signoff run --only design,bench,gatesim`` then passed at both levels
(design 14 of 14, bench 16 and 15 items, gatesim 24 of 24 on the
synthesized and final netlists of fb8101a and 1a184e3), with the counts
made on RTL and on every netlist. The
workload (seed 3) gave the following counts over the window of cycles
65,247 to 66,847 (1,601 cycles, 61,136 to 62,636 ns).

====================================  =======  ======  =======
SRAM                                  Enabled  Needed  Share
====================================  =======  ======  =======
u_slice0 to 3, u_bank0 to 3 (16)      1,601    1,601   100.00%
u_solver.u_bank0                      1,588    1,564   99.19%
u_solver.u_bank1 to 5 and 7           1,589    1,564   99.25%
u_solver.u_bank6                      1,590    1,564   99.31%
====================================  =======  ======  =======

A matrix bank is idle for two cycles between steps, so its steps take 258
cycles in the window. The window starts 64 cycles after the last matrix
word, after the solve's opening sweep and first pivot, so it needed no
change.

The check was seen to fail once. In a scratch copy the window was moved
300 cycles earlier, over the end of the matrix load, which takes input
cycles from the tiles and holds back elimination::

    u_slice0.u_bank0     1473     1601   92.00%
    u_solver.u_bank0     1462     1564   91.32%
    check failed: power window: u_slice0.u_bank0 enabled in 1473 of 1601 cycles, needs 1601
    check failed: power window: u_solver.u_bank0 enabled in 1462 of 1601 cycles, needs 1564
    24 checks failed in run workload
    BENCH FAIL

On the top's final netlist (layout of fb8101a, the netlist of its
sign-off gate simulation) the SRAM instances carry flattened names such as
``u_u_solver.u_bank0.u_sram.u_macro``. The bench places each model by the
slice and bank numbers in its name, notes that it did so, and gave the
same counts there. A model set that cannot be placed in this way fails
the run.

2. Hold of the sequencer after a bank write
===========================================

Control mutant 108 (rs_sequencer.v:208, ``'bank_state != BANK_CLOSE'``
stuck at 1 in ``bank_write_hold``) survived because the interface did not
say how long an APB bank write holds back other work. The hold begins in
the cycle in which the write request reaches the sequencer and ends with
the solver's grant five cycles later, so it lasts 6 cycles. The mutant
keeps it one cycle longer, until the request falls. A matrix load whose
first word reaches the head of the input in the second cycle of the hold
waits 5 cycles, and one whose first word is there in the first cycle
refuses the write and waits 1 cycle.

The interface (sections 4.3 and 5.4) now states that no pass, matrix load
or elimination starts while a write is made, and bounds both waits at the
stream port: with its words sent without gaps, the third word of a load
held by the write is taken at most 7 cycles after its first, and at most
3 cycles after it when the load refuses the write. The errors run sends a
load's first word 0 to 11 core_clk cycles after the apb_pclk edge that
raises the request, checks each load against its bound, checks the written
word after the load, and fails when the sweep does not reach the 5-cycle
wait. On the RTL it printed ``bank write meeting a load: 8 of 12 writes
made, longest stall 5 cycles``. The mutant, made by hand in a scratch copy
and again in the sign-off run, failed it::

    check failed: matrix load meeting a bank write that was refused: third word 4 cycles after the first, at most 3
    check failed: matrix load meeting a bank write that was made: third word 8 cycles after the first, at most 7
    BENCH FAIL

The bench already holds 12 runs, the most that sign-off takes, so the
sweep is part of the errors run, which grew from 30 us to 33 us.

3. Remaining survivors
======================

The other survivors change no output under the inputs that the interface
allows. The reason for each is given in the following table.

=========  =======================================  ==================================================
Mutant     Change                                   Reason
=========  =======================================  ==================================================
top 9,     rs_slice.v:104, ``write_held``           Equivalent. ``write_held`` picks the pair of an
slice 29,  inverted in ``write_pair``, and          accumulator write only in a cycle with no bank
slice 95   rs_slice.v:378, ``write_held`` stuck     read, when both pairs are free. The location map
           at 1 or inverted                         records the pair written at the same edge, and the
                                                    next read of that word, at least 61 cycles later
                                                    or in the drain after the settle cycles, looks it
                                                    up there. Only the bank that takes the write
                                                    changes.
top 23     rs_sram_64x256.v:14, ``ce`` of           Equivalent. The extra enables are reads, since
           u_slice3.u_bank3 stuck at 1 at the       ``we`` is unchanged and every write already
           macro pin                                enables the bank. The slice captures bank 3's data
                                                    only after a read that it issued itself
                                                    (rs_slice.v:295). After a drain read of rows 0 and
                                                    1, which enables bank 2 alone, the upper half of
                                                    ``read_b`` differs, but that drain selects the
                                                    lower half and makes no write.
top 94     rs_solver.v:185, ``restore_step ==       Equivalent. ``plan_read`` also rises in a write
           RESTORE_LATEST`` stuck at 1 in           phase with no restore pending. Where a write is
           ``plan_read``                            planned it still wins (``port_we``, the address
                                                    mux). Elsewhere, while a sweep fills or empties,
                                                    the banks read again the words that slots 0 and 1
                                                    named in the read phase just before, since the
                                                    slots shift only after a write phase and only the
                                                    solver writes the banks during a solve. The read
                                                    register takes the same value again.
top 97     rs_cdc_flush.v:106, ``state == WAIT``    Unreachable. The APB side is in WAIT with its
           stuck at 0 in ``flushing`` of the APB    synchronized reset released only after a reset
           side                                     shorter than the minimum of the specification,
                                                    section 6.2, which ends the flush before the
                                                    release, or from an illegal state at power-up
                                                    before any reset, when no output is judged.
=========  =======================================  ==================================================

4. Results
==========

The mutation results before and after this change are given in the
following table. The draw is the same, since the RTL did not change.

=========  ======================================  ===============  ===================  ==================
Level      Run                                     All (bar 26/30)  Control (bar 14/20)  Survivors
=========  ======================================  ===============  ===================  ==================
rs_engine  sign-off of the layout of fb8101a       28 of 30         17 of 20             9, 23, 94, 97, 108
rs_engine  this change                             28 of 30         18 of 20             9, 23, 94, 97
rs_slice   sign-off of the layout of 1a184e3       29 of 30         19 of 20             29, 95
rs_slice   this change                             29 of 30         19 of 20             29, 95
=========  ======================================  ===============  ===================  ==================

The top's run read::

    PASS  mutants      2 of 2 items passed, 698 s
    all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    108,control,caught,"test=errors,seed=11","rtl/rs_sequencer.v:208: 'bank_state != BANK_CLOSE' stuck at 1, ..."

and the slice's run::

    PASS  mutants      2 of 2 items passed, 218 s
            note: survivor 29 (all): rtl/rs_slice.v:378: write_held stuck at 1
            note: survivor 95 (control): rtl/rs_slice.v:378: write_held inverted

5. Not done
===========

* The SRAM counts of section 1 do not run in sign-off until the two SRAM
  models report their enables.
* Gate simulation and coverage were not run again. The counts on the
  netlist come from one scratch run of the workload with two stripes.
* The four remaining survivors rest on the arguments above, not on a proof
  or a test.
