..
   ==========================================================================
   2026-12-28-release-1.0-baseline.rst -- release 1.0 baseline for the clock and hold rebuild
   ==========================================================================

==============================================================================
Run record: release 1.0 baseline of hold cells, clock tree, power and run time
==============================================================================

Release 1.1 will rebuild the top's clock tree and its hold repair. This
record gives the figures of release 1.0 (the layouts of e23fc40, stated
at 1e7563d) that 1.1 is compared against, measured in the build folder
that holds those layouts and with the scripts that 1.1 will run. No
flow stage and no sign-off ran for it. The final report
(scripts/final_report.tcl, ``make report-<level>``) now also counts the
hold and clock-tree cells and splits sign-off's power, and the Makefile's
stage runner now keeps each stage's wall time and peak memory.

1. What is measured
===================

Every figure except the stage times is read by the final report from
the level's final database (build/<level>/7_final.odb) and from the
level's last sign-off run (build/signoff/<level>), which is the run of
``make signoff`` at 1e7563d (runs/2026-12-27-make-signoff.rst).

* Hold cells are the buffers that repair_timing adds for hold, which it
  names ``hold<N>``. Every hold repair of the flow is one of these
  (5_cts, 6_route, 7_eco and the final stage's final_repair.tcl). The
  kit's HB delay cells are counted with them wherever they are used off
  the clock network. The other delay buffers that the flow inserts
  (``delaybuf_*`` of the tree builder, ``clock_trunk_delay*``,
  ``clock_delay_*``, ``port_delay_*`` and ``port_final_*``) sit on the
  clock network and count as clock-tree cells. In 1.0 no hold buffer
  lies on the clock network and no HB cell is used.
* Clock-tree cells are the buffers, inverters and clock gates (masters
  BUF, INV, CKINV and ICG) whose input lies on a clock's network, walked
  from its port as in flow/cts_reports.tcl. The tree builder's dummy
  loads (``clkload*``) are among them.
* Power is sign-off's virus-window power at TT. Its run writes one row
  per leaf instance into power/instances.tsv. The level total that it
  states also counts each SRAM at the specification's estimate (1.8 mW
  for a 64x256 bank, 0.7 mW for a 128x64 bank), and at the top each
  slice at the total of the slice's own run. Neither is in the rows, so
  the report adds both and requires the sum to equal the stated total
  within 0.005 mW. The macro rows hold only the switching power of the
  nets that the macros drive, and the slices' rows are zero.
* The clock network's power is the total (internal, switching and
  leakage) of the clock-tree cells' rows. A cell's switching power
  includes the charging of the net that it drives, so the tree's wires
  and the clock pins of registers and banks are in it. The registers'
  own internal power on the clock edge is not. The share is that power
  over the level total stated by sign-off. Sign-off's own clock group
  (``clock_power_mw`` in report.json) gives the same figure at both
  levels.
* The register spread and the tree-pin slew come from the report's
  existing tables, on sign-off's extracted parasitics at SS, TT and FF.
  The 60 ps bar on every tree pin is now judged at SS, TT and FF at the
  top, and at TT alone at the slice, whose SS and FF figures are listed.

2. Commands
===========

Both reports ran on main at 6f40a5e with the changes that this record
comes with (scripts/final_report.tcl, Makefile, .ci/run), in the build
folder of the 1.0 layouts:

=======================================  ==========  ==========================================
Command                                  Time        Result
=======================================  ==========  ==========================================
``make report-rs_slice THREADS=4``       88 s        FINAL REPORT PASS (func and shift),
                                                     CHECK FLOORPLAN PASS, exit 0
``make report-rs_engine THREADS=4``      191 s       FINAL REPORT FAIL (func and shift) on
                                                     clock-slew/core_clk/SS, CHECK FLOORPLAN
                                                     PASS, exit 2
=======================================  ==========  ==========================================

One mode of the top's report, run alone under GNU time with its summary
in a scratch folder, took 76 s with a peak resident memory of 3.3 GB
(3,293,564 kB). The top's lines in the func mode, which the shift mode
repeats, are:

.. code-block:: text

   FAIL  clock-slew/core_clk/SS worst 63.9 ps at clkbuf_repeater_10/A, 9 of 14361 pins over 60 ps
   PASS  clock-slew/core_clk/TT worst 58.4 ps at clkbuf_repeater_10/A, 0 of 14361 pins over 60 ps
   PASS  clock-slew/core_clk/FF worst 56.5 ps at clkbuf_repeater_10/A, 0 of 14361 pins over 60 ps
   PASS  clock-slew/apb_clk/SS worst 48.4 ps at clkbuf_0_apb_pclk/A, 0 of 824 pins over 60 ps
   PASS  power/table        256313 rows, 0 of 256313 instances without a row, 0 rows of no instance, unparsed none
   PASS  power/total        134.41 mW stated by sign-off, 134.41 mW summed (rows 26.97 mW, 8 x fakeram7_128x64 at 0.7 mW, 4 x rs_slice at 25.46 mW)
         hold-cells         6915 cells (hold<N> buffers and HB delay cells), 504.1 um2, 5.4% of the cell area
         clock-cells/core_clk 1706 buffers, 257 inverters and 113 clock gates, 409.5 um2, 5.977 mW (4.45% of the level)
         clock-cells/apb_clk 73 buffers, 24 inverters and 4 clock gates, 18.5 um2, 0.032 mW (0.02% of the level)
         clock-power        6.008 mW in 2177 tree cells, 4.47% of the level's 134.41 mW, 22.4% of its standard cells' 26.83 mW

         power, TT, virus window                           mW share (%)
         standard cells (rows)                         26.829     19.96
         macro and block rows                           0.140      0.10
         SRAM estimates                                 5.600      4.17
         hardened blocks, own runs                    101.844     75.77
         level total                                  134.413    100.00
         clock network (tree cells)                     6.008      4.47
         sign-off's clock group (clock_power_mw)        6.008      4.47

   FINAL REPORT FAIL (1 failed)

The slice's lines:

.. code-block:: text

         clock-slew/core_clk/SS worst 62.3 ps at clkbuf_0_core_clk/A, 1 of 2758 pins over 60 ps, judged at TT only
   PASS  clock-slew/core_clk/TT worst 49.5 ps at word_data\[125\]$_DFF_P_/CLK, 0 of 2758 pins over 60 ps
   PASS  power/total        25.46 mW stated by sign-off, 25.46 mW summed (rows 18.26 mW, 4 x fakeram7_64x256 at 1.8 mW)
         hold-cells         3074 cells (hold<N> buffers and HB delay cells), 224.3 um2, 6.1% of the cell area
         clock-power        1.906 mW in 268 tree cells, 7.49% of the level's 25.46 mW, 10.5% of its standard cells' 18.08 mW
   FINAL REPORT PASS

The top's failure is the 1.0 tree as it was signed off: the same 9 tree
pins over 60 ps at SS were listed, not judged, before this change
(runs/2026-12-27-make-signoff.rst). With the bar at all three corners,
``make report-rs_engine``, and so ``make signoff``, fail on the 1.0
layout until the rebuilt tree meets it.

3. Figures
==========

The hold buffers were also counted by name in each stage's database of
the same build (5_cts.odb, 6_route.odb, 7_eco.odb and 7_final.odb, in a
session of their own), to give the stage that added them. The figures
of 1.0 are given in the following table, with each share taken of the
level total. Source R is the report runs of section 2 and D the
per-stage count. The sources of the stage times are named in section 4.

====  ==============================================  ============================  ================================  ======
Item  Figure                                          rs_slice                      rs_engine                         Source
====  ==============================================  ============================  ================================  ======
a     hold buffers (hold<N>) in the final layout      3,074                         6,915                             R
a     added at 5_cts, 6_route, 7_eco, 7_final         3,064, 10, 0, 0               5,919, 342, 340, 314              D
a     hold buffer area                                224.3 um2 (6.1% of cells)     504.1 um2 (5.4% of cells)         R
a     HB delay cells                                  0                             0                                 R
a     hold buffer power                               2.593 mW (10.19%)             2.139 mW (1.59%)                  R
b     clock-tree cells, core_clk                      268: 222 buffers, 40          2,076: 1,706 buffers, 257         R
                                                      inverters, 6 gates            inverters, 113 gates
b     clock-tree cell area, core_clk                  50.4 um2                      409.5 um2                         R
b     clock-tree cells, apb_clk                       --                            101: 73, 24, 4; 18.5 um2          R
c     level total, TT, virus window                   25.46 mW                      134.41 mW                         R
c     of which rows of instances.tsv                  18.26 mW                      26.97 mW                          R
c     of which SRAM estimates                         7.20 mW (4 x 1.8)             5.60 mW (8 x 0.7)                 R
c     of which slices at their own total              --                            101.84 mW (4 x 25.46)             R
c     clock network power and share                   1.906 mW, 7.49%               6.008 mW, 4.47% (core_clk         R
                                                                                    5.977, apb_clk 0.032)
d     register spread, core_clk, SS and FF            55.6 ps, 35.7 ps              108.5 ps, 69.3 ps                 R
d     worst tree pin, SS, TT and FF                   62.3, 49.5, 48.5 ps           63.9, 58.4, 56.5 ps               R
d     tree pins over 60 ps, SS, TT and FF             1, 0, 0 (judged at TT)        9, 0, 0 (judged at all)           R
d     final report                                    PASS                          FAIL (core_clk at SS)             R
e     stage times and peak memory                     section 4                     section 4
====  ==============================================  ============================  ================================  ======

For the whole engine, with each slice's own figures counted four times,
the hold buffers number 19,211 and draw 12.51 mW (9.3% of 134.41 mW),
and the clock networks draw 13.63 mW (10.1%). The final repair's 316
cells on the top are its 314 hold buffers and two slew buffers.

4. Stage times and peak memory
==============================

1.0 was built from an empty folder in parts. The build began at
1126c78, was taken on at 5abb0bd (the slice's ECO, the top's route and
ECO) and finished at e23fc40 (both final stages, the top's GDS, abstract
and views), and the stages that did not change read up to date from
then on. Each stage's time below is that of the run that made its 1.0
output. The runner of those runs printed only a wall time ("done in"),
to the console, so a figure exists only where that console output, a
record, or the tool's own log kept one:

* M: ``make signoff`` at e23fc40, its console output
  (runs/2026-12-27-top-final-flow.rst gives the two final stages).
* P: runs/2026-12-27-top-port-balance.rst (5abb0bd).
* Y: Yosys's closing line in build/<level>/logs/1_synth.log
  (``time: 46.76s ... MEM: 161.13 MB peak``).
* L: from the creation of build/<level>/logs/<stage>.log to the write
  of build/<level>/stamps/<stage>, for a stage that ran once in this
  build (its log was created as the stage before it finished, and its
  stamp has not been written since). On the top's ECO this gives
  10,205 s, as the record P does, and on synthesis it agrees with Y.
* C: the CI run at 1e7563d (``.ci/run``), which builds the slice to
  placement and the top's synthesis in a new folder from the same
  inputs. Its times are listed where the 1.0 build's are not.
* DRT: the detailed router's ``DRT-0267 ... peak`` lines in
  build/<level>/logs/<stage>.log, the largest of the stage's lines.
  This is the peak of the routing session alone, so the stage's peak is
  at least that.

The stage times of 1.0 are given in the following table.

================  =====================  ====================  ======================  ====================
Stage             rs_slice time          rs_slice peak         rs_engine time          rs_engine peak
================  =====================  ====================  ======================  ====================
1_synth           47 s (Y; C 40 s)       161 MB (Y)            62 s (Y; C 53 s)        283 MB (Y)
2_floorplan       12 s (L; C 10 s)       missing               22 s (L)                missing
3_pdn             25 s (L; C 20 s)       missing               97 s (L)                missing
4_place           122 s (L; C 83 s)      missing               564 s (L)               missing
check_floorplan   missing (C 12 s)       missing               missing                 missing
5_cts             121 s (L)              missing               359 s (L)               missing
6_route           1,479 s (L)            at least 16,530 MB    8,610 s (P)             at least 26,405 MB
                                         (DRT)                                         (DRT)
7_eco             1,772 s (P)            at least 12,156 MB    10,205 s (P, L)         at least 26,670 MB
                                         (DRT)                                         (DRT)
7_final           162 s (M)              missing               12,942 s (M)            at least 27,688 MB
                                                                                       (DRT)
7_gds             6 s (L)                missing               11 s (M)                missing
abstract          53 s (M)               missing               108 s (M)               missing
views             0 s (M)                missing               1 s (M)                 missing
================  =====================  ====================  ======================  ====================

Missing for 1.0 are the peak memory of every stage but synthesis, and
the full peak of the routing stages, because the runner measured no
memory and OpenROAD logs no memory figure beyond its router's lines.
The floorplan check did not run as a stage at either level in this
build (the final report's floorplan check reads the final database
instead), so it has no 1.0 figure. The
figures marked L rest on file times, not on a printed measurement, and
hold only for a stage that ran once.

From now on each stage writes build/<level>/logs/<stage>.time (GNU time:
wall seconds and the peak resident memory of the largest process of the
stage, nested sessions included), prints both in its "done in" line, and
``make stage-times`` lists the last run of every stage. The record
needs the ``time`` package, which .ci/run installs. The stage's stamp
hash does not include its command, so no stage runs again for this
change; in a scratch copy a stamp written by the old runner read up to
date under the new one. There the runner also ran stand-ins of yosys,
openroad and klayout through the real synthesis, tree, ECO and GDS
commands (quotes, assignments, two sessions in a row), a stand-in stage
whose nested process took 600 MB next to one of 300 MB read a peak of
612 MB, and a failed stage kept its record with the exit status.

5. The report on bad input
==========================

The report was run on the slice with scratch copies of its sign-off
folder (the parasitics linked, power/instances.tsv changed) and its
summary written to a scratch folder. Each case failed:

.. code-block:: text

   instances.tsv cut inside line 46,105:
   FAIL  power/table        46103 rows, 108336 of 154439 instances without a row, 0 rows of no instance, unparsed line 46105 has no end, line 46105
   instances.tsv cut after line 100,000:
   FAIL  power/table        99999 rows, 54440 of 154439 instances without a row, 0 rows of no instance, unparsed none
   a field of line 5 made "1.62e-9x":
   FAIL  power/table        154438 rows, 1 of 154439 instances without a row, 0 rows of no instance, unparsed line 5
   instances.tsv missing:
   FAIL  power/table        <scratch>/rs_slice/power/instances.tsv is missing
   TT.spef missing:
   FAIL  parasitics/TT      <scratch>/rs_slice/parasitics/TT.spef is missing

   each case: FINAL REPORT FAIL (1 failed), exit status 1

A missing report.json fails the sum in the same way, whether it is the
level's own (the slice, with the file taken out of its scratch copy) or
that of a hardened block (the top, with no slice run beside its scratch
copy):

.. code-block:: text

   FAIL  power/total        <scratch>/rs_slice/report.json is missing
   FAIL  power/rs_slice     no estimate and no run of its own: <scratch>/rs_slice/report.json is missing

6. What failed or went unchecked
================================

* The top's final report fails on the 1.0 layout (9 tree pins over
  60 ps at SS, worst 63.9 ps at ``clkbuf_repeater_10/A``), so ``make
  signoff`` as now written fails on release 1.0. The README and
  signoff/pending still describe the old bar.
* The new stage runner has not timed a real flow stage: no stage ran
  for this record. Its first real figures will come from the 1.1 build.
* Most 1.0 stage peaks are missing (section 4), and the router's peak
  lines are a lower bound of their stages' peaks.
* runs/index.rst gets no row: its columns are timing, overflow, DRC and
  area, none of which this run measured.
