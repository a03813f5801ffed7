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
rs_engine final layout of commit 62f8321 (slices as abstracts in the
corners, matrix banks in the spine, stream pins on the south edge). Both
are drawn by `make figures`.*

## Status

The design is **not signed off**. The RTL is frozen at commit 4412629
(doc/specification.rst, section 13), and changed once since, for a
report: the egress output gate no longer takes `m_axis_tready` into its
enable. The top outline from the floorplan is 353.214 x 235.44 um, a die
area of 83,161 um2.

- rs_slice is **signed off**: `signoff run signoff/rs_slice.toml` gave
  `SIGNOFF PASS rs_slice` on the layout of commit 1a184e3, and the run is
  recorded in runs/signoff.csv (runs/2026-12-25-slice-eco-margins.rst).
  It is built to GDS and hand-off views by `make rs_slice-views`.
- rs_engine is **routed to GDS and views but not signed off**. Its route
  (2b034b5, 12 threads) ended with no router violation; the ECO then
  repaired slew, setup and hold on the extracted parasitics and routed
  the top again along the kept guides (62f8321,
  runs/2026-12-25-top-route-eco.rst). `signoff run
  signoff/rs_engine.toml` on that layout, with the sign-off
  configuration of 061a941, gave `SIGNOFF OPEN`: 25 checks pass, among
  them gate-level simulation of the final netlist (with MBIST), equivalence,
  RTL match, crossings, routing, DRC, LVS, the grid, power and levels,
  and these stay open: setup -2.0 ps at one endpoint (SS, func), 4 pins
  0.4 to 0.7 ps over the 320 ps slew limit at FF, static IR drop 2.34%
  (VDD) and 2.30% (VSS) against the top's 1.6%, skew of 78 ps at 8 of
  1,618 port registers against 46.9 ps, a clock-pin slew of 69.2 ps at
  8 registers of the read-ahead buffer against 60 ps, and the record
  row, which only a passing run writes.
- Every miss stands in `signoff/pending` with its figure.

The targets and the measured results are given below. Figures name the
run that made them and the commit of the sources.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 0.937 ns, WNS >= 0 | slice +16.1 ps; top -2.0 ps at one endpoint (func) | `signoff run` rs_slice at 1a184e3; `signoff run` rs_engine on the layout of 62f8321 |
| Hold at SS and FF | closed | slice +4.2 ps (worst of SS and FF); top +21.7 ps (SS), +3.8 ps (FF), the same in flat timing with the four slices | same runs; `make flat` on the layout of 62f8321 |
| SLVT share | at most 25% of cells | slice 1.0% of cells (0.8% of cell area); top 0.8% of cells (0.6% of cell area) | `make report-<level>` (scripts/final_report.tcl); slice 1a184e3, top 62f8321 |
| Stream input and output delay | 330 ps | in the SDC; sign-off's sdc and constrained checks pass on the routed top, and its port-register skew is 78 ps at 8 of 1,618 port registers (limit 46.9 ps) | `signoff run` rs_engine on the layout of 62f8321 |
| Static IR drop at 1.25 x virus power | 3% (0.8% slice, 1.6% top at 1.0 x) | slice 0.427% (2.99 mV); top 2.34% on VDD, 2.30% on VSS (16.4 mV); both at the SRAM power of the power row | `signoff run`, ir; rs_slice at 1a184e3, rs_engine on the layout of 62f8321 |
| Power in the virus window (TT) | recorded | slice 37.46 mW; top 206.1 mW, each slice counted with its own run; both with each SRAM at the Liberty's 3.0 mW, not review R9's 1.8 and 0.7 mW | `signoff run`, power; same runs |
| tile_cycles | at most 64 | 64 | `signoff run`, bench, test=workload; ac6f53f |
| solve_cycles (8 erasures, 512 columns) | at most 2,500 | 2,272 (bench, polled over APB, an upper bound); 2,214 in the solver's own simulation | test=workload; ac6f53f |
| words_per_cycle | recorded | 0.9924 | test=workload; ac6f53f |
| Slice cells | about 24,000 | 23,553 at synthesis (ROWS = 4), 26,807 in the final layout | `signoff run` and `make report-rs_slice`; 1a184e3 |
| Top own cells | about 17,000 | 46,732 at synthesis; 57,527 in the final layout | `signoff run` and `make report-rs_engine`; 62f8321 |
| Top utilization | recorded | 63.2% of the rows in the final layout (353.21 x 235.44 um) | `make report-rs_engine`; 62f8321 |
| Slice utilization | 48% | 50.7% of the rows in the final layout (132.3 x 111.24 um) | `make report-rs_slice`; 1a184e3 |
| Top outline | about 3:2, channels at most 12 um | 353.21 x 235.44 um (1.500:1), channels 10.74 um | floorplan check; 6443100 and later |
| South-edge pin order | byte-interleaved, TUSER and handshakes east | 1,062 pins in order on the final top | `make report-rs_engine` (floorplan check); 62f8321 |
| Clock-pin slew, slice tree | 60 ps at TT | 49.5 ps | `make report-rs_slice`; 1a184e3 |
| Clock-pin slew, top | 60 ps at TT at the registers (sign-off) | 69.2 ps at 8 registers of the read-ahead buffer; up to 197.7 ps at four leaf-buffer inputs of core_clk | `signoff run` clocks and `make report-rs_engine`; 62f8321 |
| Scan | full scan, chains per domain | 2 slice chains of 1,243 and 10 top chains (2,468 to 2,469, and 723 on apb_pclk), each shifted through in simulation on the final netlists | `make scan-<level>` (scripts/scan_shift.sh); slice 1a184e3, top 62f8321 |
| Testbench | every run passes | 12 of 12 runs pass at both levels, on RTL and on each level's synthesized and final netlists (gatesim, three random starts and all ones; at the top the slices run as RTL) | `signoff run` rs_slice at 1a184e3, rs_engine on the layout of 62f8321 |
| MBIST of all 24 SRAMs | passes, injected faults reported | passes on RTL with stuck-at and coupling faults, on the slice's final netlist, and on the top's final netlist with the slices as RTL (gatesim) | test=mbist*; `signoff run` rs_slice at 1a184e3, rs_engine on the layout of 62f8321 |
| Mutants | 26 of 30 and 14 of 20 caught | rs_slice 29 of 30 and 19 of 20; rs_engine 28 of 30 and 17 of 20 | `signoff run` rs_slice at 1a184e3, rs_engine on the layout of 62f8321 |
| Coverage | 90% of lines and branches | rs_slice 100% and 100%; rs_engine 99.29% and 98.92% | same runs |

The top's own logic is 2.7 times its estimate; the flip-flops of the
512-bit ingress, egress and read-ahead buffer and the solver's
multipliers account for it (runs/2026-12-25-synthesis-sizing.rst).

## Open items and known weaknesses

- The drain of a pass is not overlapped with the next pass, so a pass of
  k tiles and q outputs takes 64 k + 64 q + 11 cycles instead of the
  plan's 64 k + 128. This is an architecture change listed as D1 in
  doc/design_review.rst.
- The top misses setup by 2.0 ps at one endpoint and the slew limit by
  under 1 ps at four pins after its ECO. A further ECO round with a
  larger setup margin at the top, or the sizing of the path's two
  single-drive gates, is needed; each round routes the whole top again
  (about 95 minutes of detailed routing), since routing only the changed
  nets stopped on an untouched pin (DRT-1231).
- The top's static IR drop is 2.34% (VDD) and 2.30% (VSS) against its
  1.6% share; its grid above M6 needs more straps or feed points, which
  means a new grid stage and everything after it.
- Review finding R9 is not met at either level: sign-off's
  power/instances.tsv gives each SRAM the kit Liberty's own power (3.04 mW
  for each 64x256 in the slice run of 1a184e3, 3.02 mW for each 128x64
  in the top run on 62f8321) instead of the 1.8 and 0.7 mW that R9 asks
  for, since the build-time SRAM views without power groups are not made
  yet. The slice's power, IR and sign-off pass therefore count that
  power, and so do the top's.
- The top's clock tree leaves 8 port registers of the egress up to 78 ps
  from the mean (limit 46.9 ps), 8 registers of the read-ahead buffer
  at 69.2 ps of clock slew (limit 60 ps), and four leaf buffers of
  core_clk with about 200 ps at their inputs (the project's own 60 ps
  bar, which `make report-rs_engine` fails).
- The slice's pins are clocked 56 ps after the top's balance target
  (219 ps against 163 ps at SS, 1c563f7), since the slice trunk alone is
  longer than the target.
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
  section 7).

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
| `make sram-views` | the SRAM Liberty views without power that sign-off reads (`build/sram/`), so that each SRAM counts at the specification's estimate |

`python3 -m unittest model.test_model` runs the reference model's tests.
