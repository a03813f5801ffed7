..
   ==========================================================================
   2026-12-25-mutants-pivot-map.rst -- first mutation check at both levels
   ==========================================================================

=======================================
Run record: first mutation check
=======================================

The mutation check was first run with ``signoff run --only mutants`` on
the RTL of commit c6e2b80. Before it draws any mutant, it runs every bench
run on the RTL as Yosys reads it, and there five runs failed, always on
decode outputs past index 0::

    error run: with no mutant on, run test=decode,seed=2 of rs_engine_tb
    does not pass on the RTL as Yosys reads it: BENCH FAIL, after:
    [4747.779 ns] check failed: output data mismatch in pass 2 (strip 2,
    index 1): symbol 0 is 0xb8d7, expected 0x66a7

Traces of the RTL and of the Yosys-read design, compared cycle by cycle,
parted at the first write of ``u_solver.pivot_rows`` (0x8 against 0x0).
The variable part-select write ``pivot_rows[3*prepare_index +: 3]``
becomes a shift by a negative offset in Yosys's output, which Verilator
evaluates wrongly, so the pivot map stayed 0 and every decode output read
matrix row 0. Output 0 and every encode output were right by chance of
that row. The map is now written through eight constant selects (commit
b07fcc9). No other register of the RTL is written through a variable
part-select.

The same check also failed on two reset runs, whose first APB access
after ``apb_presetn`` rose waited one cycle. The interface had promised no
wait state there, which a synchronous-reset design cannot give without
accepting a transfer while its logic is still in reset. The interface was
corrected to allow up to two wait states, and the bench checks that bound
(commit 206d67e).

The results are given in the following table.

=========  ===================  =================  =================
Level      Commit               All (bar 26/30)    Control (bar 14/20)
=========  ===================  =================  =================
rs_slice   206d67e              27 of 30           18 of 20
rs_engine  b07fcc9              26 of 30           16 of 20
rs_engine  168d698              27 of 30           16 of 20
=========  ===================  =================  =================

Survivors, which need better tests: in the slice the idle-cycle write pair
(``write_held``, no effect on the outputs because the location map
records the pair), two steps of the March sequencing in ``rs_mbist`` and a
MBIST stop condition; in the top the merged pass-event bit, an SRAM chip enable stuck at 1, the solver's
restore plan, a flush state of the descriptor FIFO, the bank command's
write bit and the sequencer's bank-write hold. One survivor of the first
top run, bit 6 of ``MBIST_RESULT`` stuck at 0, was answered by a better
test: the fault run with ``+sram_fault=u_bank2.u_macro`` now places the
fault in bank 2 of all four slices and expects bits 2, 6, 10 and 14, which
caught it in the second run. Coverage has not been measured.
