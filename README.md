# Mealhada-RSE

Mealhada-RSE is the GF(2^16) Reed-Solomon erasure engine of a storage DPU,
implemented in ASAP7 at 1.067 GHz (0.937 ns). It encodes and reconstructs
stripes of up to 512 strips, of which up to 8 are parity, over
GF((2^8)^2) with a Cauchy parity matrix. Strips arrive as 4 KB tiles on a
512-bit AXI4-Stream at one word per cycle. The top level `rs_engine`
holds the ingress and egress, the coefficient broadcast with its
read-ahead buffer, the sequencer, the Gauss-Jordan matrix solver with
eight 128x64 matrix banks, the APB4 register file and MBIST. Four
hardened column slices `rs_slice` each hold 8 lanes x 4 rows of GF(2^16)
multiply-accumulate over four 64x256 accumulator banks.

<img src="doc/figures/rs_slice_7_final.png" width="420" alt="rs_slice, final layout">
<img src="doc/figures/rs_engine_7_final.png" width="420" alt="rs_engine, final layout">

*Left: rs_slice final layout of commit 1a184e3 (four accumulator banks at
the corners, ports on the east edge, which faces the top's spine). Right:
rs_engine final layout of commit fb8101a (slices as abstracts in the
corners, matrix banks in the spine, stream pins on the south edge). Both
are drawn by `make figures`.*

## Status

The design is **not signed off**. The RTL is frozen at commit 4412629
(doc/specification.rst, section 13), and changed once since, for a
report: the egress output gate no longer takes `m_axis_tready` into its
enable. The top outline from the floorplan is 353.214 x 235.44 um, a die
area of 83,161 um2.

- rs_slice is **signed off**: `signoff run signoff/rs_slice.toml` gave
  `SIGNOFF PASS rs_slice` on the layout of commit 1a184e3, with each SRAM
  at the specification's 1.8 mW (sign-off configuration of 7c2c4de), and
  the run is recorded in runs/signoff.csv
  (runs/2026-12-26-top-tree-grid.rst). It is built to GDS and hand-off
  views by `make rs_slice-views`, and a rebuild of its tree, route and
  ECO with the current scripts gave the same layout line for line.
- rs_engine is **routed to GDS and views but not signed off**. It was
  rebuilt from its grid stage with a wider M8/M9 mesh and 35 bumps,
  repeaters on long clock wires, a tie cell for each constant load, its
  own feeds for port registers far from the mean arrival, and a hold
  mend by threshold voltage after the ECO (layout of fb8101a,
  runs/2026-12-26-top-tree-grid.rst). `signoff run
  signoff/rs_engine.toml` on that layout gave `SIGNOFF OPEN`: 28
  checks pass, among them setup and hold at every corner and mode,
  slew and capacitance, static IR drop (1.21% on VDD, 1.40% on VSS
  against 1.6%), port-register skew, gate-level simulation of the final
  netlist (with MBIST), equivalence, RTL match, crossings, routing, DRC,
  LVS, the grid, power and levels. Open are the clock-pin slew of 64.0 ps
  at TT at 4 of 12,996 registers of the read-ahead buffer (60 ps
  allowed) and the record row, which only a passing run writes.
- Every miss stands in `signoff/pending` with its figure.

The static IR drop of the last sign-off runs, red at each map's worst
point: top VDD and VSS (doc/figures/rs_engine_ir_vdd.png and _vss.png,
layout of fb8101a, worst 8.47 and 9.83 mV in the spine near (208, 167) um;
each slice is drawn as the one point of its instance), and slice VDD and
VSS (doc/figures/rs_slice_ir_vdd.png and _vss.png, layout of 1a184e3,
worst 2.85 and 2.99 mV). They are drawn by `make ir-maps`.

The targets and the measured results are given below. Figures name the
run that made them and the commit of the sources.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 0.937 ns, WNS >= 0 | slice +16.1 ps; top +18.6 ps | `signoff run` rs_slice at 1a184e3; `signoff run` rs_engine on the layout of fb8101a |
| Hold at SS and FF | closed | slice +4.2 ps (worst of SS and FF); top +27.0 ps (SS), +4.6 ps (FF); flat timing with the four slices passes (func +0.5 ps setup at SS, +2.6 ps hold at FF; shift passes) | same runs; `make flat` on the layout of fb8101a |
| SLVT share | at most 25% of cells | slice 1.0% of cells (0.8% of cell area); top 0.8% of cells (0.6% of cell area) | `make report-<level>` (scripts/final_report.tcl); slice 1a184e3, top fb8101a |
| Stream input and output delay | 330 ps | in the SDC; sign-off's sdc, constrained and port-register skew checks pass on the routed top (worst port register 40.5 ps from the mean, limit 46.9 ps) | `signoff run` rs_engine on the layout of fb8101a |
| Static IR drop at 1.25 x virus power | 3% (0.8% slice, 1.6% top at 1.0 x) | slice 0.427% (2.99 mV); top 1.21% on VDD, 1.40% on VSS (9.8 mV); both with each SRAM at the specification's estimate | `signoff run`, ir; rs_slice at 1a184e3 (configuration of 7c2c4de), rs_engine on the layout of fb8101a |
| Power in the virus window (TT) | recorded | slice 25.46 mW; top 133.8 mW, each slice counted with its own run; each SRAM at the specification's 1.8 or 0.7 mW (review R9) | `signoff run`, power; same runs |
| tile_cycles | at most 64 | 64 | `signoff run`, bench, test=workload; ac6f53f |
| solve_cycles (8 erasures, 512 columns) | at most 2,500 | 2,272 (bench, polled over APB, an upper bound); 2,214 in the solver's own simulation | test=workload; ac6f53f |
| words_per_cycle | recorded | 0.9924 | test=workload; ac6f53f |
| Slice cells | about 24,000 | 23,553 at synthesis (ROWS = 4), 26,807 in the final layout | `signoff run` and `make report-rs_slice`; 1a184e3 |
| Top own cells | about 17,000 | 46,732 at synthesis; 56,132 in the final layout | `signoff run` and `make report-rs_engine`; fb8101a |
| Top utilization | recorded | 62.5% of the rows in the final layout (353.21 x 235.44 um) | `make report-rs_engine`; fb8101a |
| Slice utilization | 48% | 50.7% of the rows in the final layout (132.3 x 111.24 um) | `make report-rs_slice`; 1a184e3 |
| Top outline | about 3:2, channels at most 12 um | 353.21 x 235.44 um (1.500:1), channels 10.74 um | floorplan check; 6443100 and later |
| South-edge pin order | byte-interleaved, TUSER and handshakes east | 1,062 pins in order on the final top | `make report-rs_engine` (floorplan check); fb8101a |
| Clock-pin slew, slice tree | 60 ps at TT | 49.5 ps | `make report-rs_slice`; 1a184e3 |
| Clock-pin slew, top | 60 ps at TT at the registers (sign-off) | 64.0 ps at 4 registers of the read-ahead buffer; at every tree pin up to 95.2 ps (the root buffer's input from the port), 45 of 14,320 pins over 60 ps | `signoff run` clocks and `make report-rs_engine`; fb8101a |
| Scan | full scan, chains per domain | 2 slice chains of 1,243 and 10 top chains (2,468 to 2,469, and 723 on apb_pclk), each shifted through in simulation on the final netlists | `make scan-<level>` (scripts/scan_shift.sh); slice 1a184e3, top fb8101a |
| Testbench | every run passes | 12 of 12 runs pass at both levels, on RTL and on each level's synthesized and final netlists (gatesim, three random starts and all ones; at the top the slices run as RTL) | `signoff run` rs_slice at 1a184e3, rs_engine on the layout of fb8101a |
| MBIST of all 24 SRAMs | passes, injected faults reported | passes on RTL with stuck-at and coupling faults, on the slice's final netlist, and on the top's final netlist with the slices as RTL (gatesim) | test=mbist*; `signoff run` rs_slice at 1a184e3, rs_engine on the layout of fb8101a |
| Mutants | 26 of 30 and 14 of 20 caught | rs_slice 29 of 30 and 19 of 20; rs_engine 28 of 30 and 17 of 20 | `signoff run` rs_slice at 1a184e3, rs_engine on the layout of fb8101a |
| Coverage | 90% of lines and branches | rs_slice 100% and 100%; rs_engine 99.29% and 98.92% | same runs |

The top's own logic is 2.7 times its estimate; the flip-flops of the
512-bit ingress, egress and read-ahead buffer and the solver's
multipliers account for it (runs/2026-12-25-synthesis-sizing.rst).

## Open items and known weaknesses

- The drain of a pass is not overlapped with the next pass, so a pass of
  k tiles and q outputs takes 64 k + 64 q + 11 cycles instead of the
  plan's 64 k + 128. This is an architecture change listed as D1 in
  doc/design_review.rst.
- The top's clock-pin slew is 64.0 ps at TT at 4 registers of the
  read-ahead buffer (60 ps allowed). They hang on a leaf buffer of one
  entry's gated tree, whose gate the tree stage moves onto a grid to
  relieve the array's density. A stronger or SLVT leaf there, swapped on
  the routed database, is the next step; it was not tried.
- The project's own clock-slew bar of 60 ps at every tree pin
  (`make report-rs_engine`) fails at 45 of 14,320 pins, the worst
  95.2 ps at the root buffer's input, fed by the port over about 117 um.
  Repeaters on that wire delay only the gated trees, which the tree had
  balanced against the register tree (113.7 ps of imbalance in a trial),
  so the port's own net is left as the tree builder made it. The other
  pins over the bar are leaf-buffer inputs of the register tree at 70 to
  77 ps, within 75 um of their driver, where the repeaters do not act.
- The top's port-register feeds are built in the ECO, on the extracted
  arrivals, since no leaf of the register tree lies near the egress
  registers but the late ones; the tree stage itself leaves 8 port
  registers up to 66.5 ps from the mean.
- The slices are not clocked with the top's registers: in flat timing
  at SS the bottom slices' registers come 97 and 106 ps after the top's
  mean and the top slices' 29 and 21 ps before it (layout of fb8101a),
  since the slice trunk from the north-edge port is longer than the
  balance target and its repeaters lengthen the run to the bottom row.
  Flat timing passes, with +0.5 ps of setup at SS.
- Mutant survivors that are judged equivalent or out of reach: the
  slice's idle-cycle write pair, an SRAM chip enable held high (its read
  data is not captured), the solver's restore read in a write phase
  without a write, the flush handshake's WAIT state (reached only with
  APB resets shorter than the specified 9 cycles) and the sequencer's
  one-cycle hold after a bank write, which the interface does not bound.
- The errors run slows core_clk to 13.3 ns for six bank command series,
  below the nominal rate, to show the bank command crossing at a slow
  core clock.
- The slice's tree, routing and ECO stamps predate later script changes
  that the slice takes no part in, so a clean make runs those three slice
  stages again (about an hour and a half on 4 threads). Run again from the
  slice's placed database with the scripts of 6a6a60d, they gave the
  signed-off layout exactly: equal timing reports, equal router passes
  and a DEF equal line for line (runs/2026-12-26-top-tree-grid.rst,
  section 7). The final stage's stamp is stale too since its hold step
  (fb8101a); that step moves nothing on the slice's ECO database, and the
  slice's final stage itself was not run again.

## Layout

| Path | Content |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `sim/` | simulation models of the two SRAMs |
| `tb/` | self-checking testbench of `rs_engine` (the slices are tested in place) |
| `model/` | reference model in Python (field, Cauchy matrix, Gauss-Jordan, cycle figures) |
| `constraints/` | SDC per level and mode (func, shift) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | own checks (floorplan, scan shift, reset X check, flat timing, final-layout report), layout pictures |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of flow runs and their records |

## Tools and commands

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off: only `SIGNOFF PASS` signs a level off. It also needs
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus
Verilog, KLayout, Python 3, Tcl (`tclsh`), `jq`, GNU make, and the
OpenROAD flow scripts' ASAP7 platform at `$FLOW_HOME`.

The test command is `.ci/run` (also `make ci`). It runs `signoff run
--only lock,design,bench,mutants,coverage` at both levels, the slice flow
through placement with the floorplan check, and `signoff run --early` on
the placed slice and on the synthesized top.

Other targets:

| Target | What it does |
|---|---|
| `make <level>-check` | synthesis to placement and the floorplan check |
| `make <level>-views` | the level to GDS and hand-off views: `build/<level>/7_final.{odb,gds,v,spef,sdc}` and `build/<level>/abstract/` (LEF, Liberty at ss, tt and ff) |
| `make signoff` | `signoff run` at both levels, then the own checks below; every check runs once even after a failure |
| `make report-<level>` | SLVT share, utilization, clock arrivals and clock-pin slew on sign-off's parasitics, and the floorplan targets on the final database |
| `make scan-<level>`, `make xcheck` | scan shift through every chain of the final netlists; four-state reset simulation of the top in Icarus |
| `make flat` | flat timing of the top with the four slice copies in OpenSTA, at SS and FF in both modes |
| `make figures` | the layout pictures in doc/figures |
| `make ir-maps` | the static IR drop maps in doc/figures, from each level's last sign-off run |
| `make sram-views` | the SRAM Liberty views without power that sign-off reads (`build/sram/`), so that each SRAM counts at the specification's estimate |

`python3 -m unittest model.test_model` runs the reference model's tests.
