..
   ==========================================================================
   2026-12-26-mbist-engine.rst -- MBIST on the final netlists of both levels
   ==========================================================================

======================================================
Run record: MBIST on the final netlists of both levels
======================================================

The memory test of all 24 SRAMs was simulated on the top's final netlist
with the slice's final netlist in each of the four slice instances, so the
test engines, the APB register file, the result crossing and every SRAM
port ran as laid out. Earlier runs had simulated the top's netlist only
with the slices as RTL. The netlists are the final netlists in the build
folder at commit fbd1cdc, which are those of the top's layout of fb8101a
and the slice's layout of 1a184e3. The run is ``make mbist-engine``
(``scripts/mbist_engine.sh`` and ``tb/mbist_engine_tb.v``).

1. Set-up
=========

The inputs of the simulation are listed in the following table.

=================  ===========================================================
Input              Source
=================  ===========================================================
top netlist        build/rs_engine/7_final.v, sha256 b502bf1ddcad9867,
                   56,132 standard cells, 8 fakeram7_128x64, 4 rs_slice
slice netlist      build/rs_slice/7_final.v, sha256 4e343015a5987b0c,
                   26,807 standard cells, 4 fakeram7_64x256
cell models        the kit's TT Liberty, through scripts/cell_models.sh,
                   without delays
SRAM models        sim/fakeram7_64x256.sv and sim/fakeram7_128x64.sv, the
                   models that sign-off uses, with their fault injection
simulator          Icarus Verilog 13.0 on one thread, Yosys 0.69 for the
                   cell models
=================  ===========================================================

The testbench holds both reset pins low for the specification's minimum
lengths (52 ``core_clk`` and 9 ``apb_pclk`` cycles) and runs the core
clock at 0.937 ns and the APB clock at 10 ns. It reads ``STATUS`` until
``core_reset`` is clear, clears ``EVENT``, writes 1 to ``MBIST_CTRL`` and
reads ``EVENT`` until ``mbist_done`` is set. It then requires
``err_mbist`` and ``STATUS.mbist_busy`` clear, and ``MBIST_RESULT`` equal
to bit 31 plus the expected fail bits. The SRAM models are read through
the hierarchy for two further checks: the banks that hold a fault must be
exactly the expected ones, and every bank must see 10 accesses per word
(640 for a 64x256 bank, 1,280 for a 128x64 bank).

2. Cause and fix
================

The first run started the flip-flops unknown, as four-state simulation
does, and failed before the test could begin::

    MBIST ENGINE CASE FAIL: STATUS.core_reset still 0x000000XX after 50 reads
    MBIST ENGINE CASE FAIL: no EVENT.mbist_done within 10000 core cycles, EVENT 0x0000Xx0X

The request and acknowledge toggles of the queue's reset handshake have
no reset by design (specification, section 6.2), so from an unknown start
they stay unknown, and so do ``STATUS.core_reset`` and every event
carried across. The script therefore gives each flip-flop and clock-gate
latch of the cell models a random value at time 0, as sign-off's netlist
simulation does. With that start the handshake completed within the
minimum reset and every case ran to its verdict.

3. Results
==========

Each case is one simulation from reset. The faults and the outcome of
each case are listed in the following table. A stuck-at fault forces one
read bit to 1. A coupling fault is written as aggressor word, victim
word, bit and kind, where ``rise0`` means that a 0-to-1 write of the
aggressor bit clears the victim bit.

===============  ===================================================  ============================  =======
Case             Faults placed                                        Reported by MBIST_RESULT      Verdict
===============  ===================================================  ============================  =======
clean            none                                                 none (0x80000000)             PASS
stuck_slice      stuck-at, slice 2 bank 1, bit 200                    slice2.bank1 (0x80000200)     PASS
stuck_matrix     stuck-at, matrix bank 6, bit 63                      matrix6 (0x80400000)          PASS
coupling_slice   coupling, slice 0 bank 3, 50 to 5, bit 255, fall1    slice0.bank3 (0x80000008)     PASS
coupling_matrix  coupling, matrix bank 5, 17 to 90, bit 40, rise0     matrix5 (0x80200000)          PASS
several          stuck-at, matrix bank 2, bit 0; coupling, slice 3    slice1.bank2, slice3.bank0,   PASS
                 bank 0, 0 to 63, bit 128, rise1; coupling, slice 1   matrix0, matrix2
                 bank 2, 40 to 39, bit 7, fall0; coupling, matrix     (0x80051040)
                 bank 0, 127 to 0, bit 1, rise0
===============  ===================================================  ============================  =======

The runner printed these lines::

    netlist build/rs_engine/7_final.v  sha256 b502bf1ddcad9867
    netlist build/rs_slice/7_final.v  sha256 4e343015a5987b0c
    compiled in 38 s
    case clean  expected none  reported none  placed none  span 1280  17 s  PASS
    case stuck_slice  expected slice2.bank1  reported slice2.bank1  placed slice2.bank1  span 1280  17 s  PASS
    case stuck_matrix  expected matrix6  reported matrix6  placed matrix6  span 1280  18 s  PASS
    case coupling_slice  expected slice0.bank3  reported slice0.bank3  placed slice0.bank3  span 1280  18 s  PASS
    case coupling_matrix  expected matrix5  reported matrix5  placed matrix5  span 1280  14 s  PASS
    case several  expected slice1.bank2,slice3.bank0,matrix0,matrix2  reported slice1.bank2,slice3.bank0,matrix0,matrix2  placed slice1.bank2,slice3.bank0,matrix0,matrix2  span 1280  16 s  PASS
    done in 138 s, logs in build/mbist-engine
    MBIST ENGINE PASS: 6 of 6 cases

The figures of the run are given in the following table. The simulated
figures are the same in every case.

=========================================  ====================
Figure                                     Value
=========================================  ====================
simulated time per case                    1,541 ns, about 1,645 core cycles
test span, first to last SRAM access       1,280 core cycles
accesses per 64x256 bank                   640
accesses per 128x64 bank                   1,280
``mbist_done`` read after the start write  1,343 core cycles
compile, cell models included              38 s
one case                                   14 to 18 s
whole run                                  138 s wall, 1.46 GB peak
=========================================  ====================

The span matches the specification's 1,280 cycles for the matrix banks,
with the slices' 640 cycles running alongside. The 63 cycles beyond it
in the done figure are the start and result crossings and the APB
polling. The earlier and present coverage of the memory test is compared
in the following table.

============================  ============================  ============================
Memory test on                before this run               this run
============================  ============================  ============================
RTL, faults injected          passes (bench, test=mbist)    not rerun
slice final netlist           passes (sign-off gatesim)     passes, in all four places
top final netlist             passes, slices as RTL         passes, slices as netlists
fault in one slice alone      not run, a slice fault is     slices 0 to 3 in turn
                              placed in all four slices
============================  ============================  ============================

4. Check seen failing
=====================

The check was run once with a stuck-at fault in slice 2 bank 1 and an
expectation that named slice 1 bank 1, given as a case on the command
line. It failed on both the placement and the report::

    case wrong_bank  expected slice1.bank1  reported slice2.bank1  placed slice2.bank1  span 1280  14 s  FAIL
      faults placed in slice2.bank1, the expectation names slice1.bank1
      reported in slice2.bank1, expected in slice1.bank1
      2 checks failed
    MBIST ENGINE FAIL: 1 of 1 cases

With the slice netlist named by a path that does not exist, it stopped
before compiling with ``MBIST ENGINE FAIL: missing file`` and exit
status 1.

5. Not checked
==============

Every case starts from the same random state, since the models take
their start values from one fixed seed. No run starts from all ones or
from other seeds. The simulation has no delays, so it shows function
only. The SRAM models offer stuck-at-1 on the read port and coupling
between words, so stuck-at-0 faults and coupling within a word were not
injected. March C- with solid backgrounds cannot find the latter. A
refused start and a reset during the test are covered only by the
testbench's runs, on RTL and in sign-off's netlist simulation with the
slices as RTL. ``make own`` and ``make signoff`` do not run this target.
