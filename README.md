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

<img src="doc/figures/rs_engine_7_final.png" width="360" alt="rs_engine, final layout">

*rs_engine, final layout of commit b9a07d5: the four slices as abstracts
in the corners, the eight matrix banks in the spine, stream pins on the
south edge. Drawn by `make figures`; the slice's own layout is
doc/figures/rs_slice_7_final.png.*

## Status

The design is **not signed off**, and release 1.0 has not been made. The
RTL is frozen at commit 4412629 (doc/specification.rst, section 13), and
changed once since, for a report: the egress output gate no longer takes
`m_axis_tready` into its enable. The top outline is 353.214 x 235.44 um,
a die area of 83,161 um2 (goal at most 83,170), and the slice's 132.3 x
111.24 um (14,717 um2, goal at most 14,720).

Closed:

- rs_slice is **signed off**: `signoff run signoff/rs_slice.toml` gave
  `SIGNOFF PASS rs_slice` on the layout of commit 1a184e3 (sign-off
  configuration of 7c2c4de), recorded in runs/signoff.csv. A clean
  build from an empty folder at 1126c78 gave the same layout (database,
  netlist and DEF equal) and `SIGNOFF PASS rs_slice` again, last in
  `make signoff` at 3b685c9 with the locked limits compared.
- The top's clock distribution was redesigned from the floorplan (root
  by the port, trunk to a tap between the slices, an H to the slice pins;
  runs/2026-12-26-top-clock-distribution.rst) and the top rebuilt on it
  to a final layout (b9a07d5; runs/2026-12-26-top-eco-signoff.rst). Its
  sign-off run passes 28 checks, among them setup (+12.9 ps at SS), hold
  (+6.1 ps at FF), IR drop and the clock-pin slew at TT (50.1 ps, was
  64.0 ps). Flat timing of the top with the four slices passes (+5.6 ps
  setup, +6.1 ps hold), with every slice's register mean 12.6 to 20.2 ps
  after the top's (was up to 106 ps off).
- The bench counts every SRAM's enable cycles in the power window and
  fails below the specification's share; all 24 SRAMs meet it on RTL and
  netlists (runs/2026-12-26-virus-window-mutants.rst). The sequencer's
  hold after a bank write is bounded in the interface and tested.
- MBIST over APB on the whole engine as delivered (the top's final
  netlist with the four slices' final netlists) passes clean and reports
  each injected stuck-at and coupling fault in its own bank
  (`make mbist-engine`, runs/2026-12-26-mbist-engine.rst; 6 of 6 cases on
  b9a07d5's top).
- Hand-off views of both levels are built and read back
  (`make <level>-views`, `make views-check`; doc/integration.rst).
- The drain as built (D1) had its own review; its five findings are in
  doc/design_review.rst, section 2, and the specification's figures were
  made consistent with the measured pass latency L = 12.

Open:

- rs_engine is not signed off. Two layouts stand:
  - b9a07d5 (the earlier build): `SIGNOFF OPEN`, the one miss being
    port-register skew at SS (three read-slot registers 57.7 ps before
    the mean against 46.85 ps). Its figures fill the table below.
  - The build from an empty folder, with the scripts of 5abb0bd to
    3b685c9: `make signoff` at 3b685c9 gave `SIGNOFF PASS rs_slice`
    (lock compared, layout equal to 1a184e3's) and, at the top, passes
    every check but two: hold at FF (-21.8 ps, 138 of 27,416 endpoints,
    ingress stage-3 and stage-2 registers) and slew at FF (18 loads of
    one buffer at 329.9 ps against 320 ps). Port-register skew and the
    clock-pin slew now pass there, so the pending row for them is gone.
    Record: runs/2026-12-27-top-final-repair.rst.
- Cause of that hold miss: the ECO's slew splits on the ingress stage-3
  gated tree fed two single-load copies from the tree's first net, whose
  routed wire went from 1.6 kohm and 10 fF to 5.9 kohm and 39 fF, so the
  stage-3 registers come up to 50 ps later than the ECO's hold repair saw
  on its placement estimate.
- The final stage now repairs hold and slew on the routed, extracted
  layout (flow/final_repair.tcl): it moves the late branch's clock
  buffers to SLVT (hold at FF -42.1 to -31.2 ps, no wire changed), adds
  hold buffers (947) and routes only the nets it changed. In both runs
  so far the incremental detailed route stopped after 77 minutes with
  DRT-1231 at two untouched scan-enable pins; the retry that takes their
  nets off did not find their instances (names escaped differently in
  the log), so the step passed on the swaps only. b255dea fixes that
  lookup; the rerun of the top's final stage with it, its sign-off and
  the own checks on it have not run.
- The project's own final report fails its 60 ps tree-pin bar at TT: on
  the empty-folder build 8 of 14,348 pins, worst 213.2 ps at the input of
  the ECO's split buffer `clock_split_500` (on b9a07d5: 5 pins, 90.0 ps).
  The splits put single-load copies beside their load and feed them from
  the parent net; the fix belongs in the tree stage, with the gated trees
  buffered for routed wire, and needs the top rebuilt from the tree.
- The IR hot spot of the top did not move with the rebuild: 1.219% (VDD)
  and 1.403% (VSS) at 1.0 x on b9a07d5, against 1.211% and 1.404% before,
  both inside the limits (doc/power_integrity.rst, section 7). The
  empty-folder build's sign-off passed its IR check; its maps were not
  drawn.
- `make signoff` from the empty-folder build (at 3b685c9) does not pass:
  the top's sign-off and own final report fail as above. Release 1.0 has
  not been made.
- Every miss stands in `signoff/pending` with its figure.

The static IR drop of the last sign-off runs is recorded in
doc/power_integrity.rst, with the maps doc/figures/<level>_ir_<rail>.png
(`make ir-maps`) and each rail's worst point and what draws the current
there (`make ir-report`).

The targets and the measured results are given below. Figures name the
run that made them and the commit of the sources; the rs_engine figures
are those of the layout of b9a07d5 (scripts of b9a07d5, tree and route
of 9663f25's scripts), the rs_slice figures those of 1a184e3.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 0.937 ns, WNS >= 0 | slice +16.1 ps; top +12.9 ps | `signoff run` rs_slice at 1a184e3 (again at 1126c78 from a clean build); `signoff run` rs_engine on the layout of b9a07d5 |
| Hold at SS and FF | closed | slice +4.2 ps (worst of SS and FF); top +25.0 ps (SS), +6.1 ps (FF); flat timing with the four slices: +5.6 ps setup at SS, +6.1 ps hold at FF, above its +5 ps bar | same runs; `make flat` on the layout of b9a07d5 |
| SLVT share | at most 25% of cells | slice 1.0% of cells (0.8% of cell area); top 1.1% of cells (0.8% of cell area) | `make report-<level>` (scripts/final_report.tcl); slice 1a184e3, top b9a07d5 |
| Stream input and output delay | 330 ps | in the SDC; sign-off's sdc and constrained checks pass; port-register skew misses at SS, 3 of 1,618 port registers 57.7 ps from the mean (limit 46.85 ps), passes at TT (42.5 ps) and FF (33.3 ps) | `signoff run` rs_engine on the layout of b9a07d5 |
| Static IR drop at 1.25 x virus power | 3% (0.8% slice, 1.6% top at 1.0 x) | slice 0.427% (2.99 mV); top 1.22% on VDD, 1.40% on VSS (9.8 mV); at 1.25 x the worst sum is 2.29% (VSS); each SRAM at the specification's estimate | `signoff run`, ir; rs_slice at 1a184e3 (configuration of 7c2c4de), rs_engine on the layout of b9a07d5; doc/power_integrity.rst |
| Power in the virus window (TT) | recorded | slice 25.46 mW; top 134.3 mW, each slice counted with its own run; each SRAM at the specification's 1.8 or 0.7 mW (review R9) | `signoff run`, power; same runs |
| tile_cycles | at most 64 | 64 | `signoff run`, bench, test=workload; ac6f53f |
| solve_cycles (8 erasures, 512 columns) | at most 2,500 | 2,272 (bench, polled over APB, an upper bound); 2,214 in the solver's own simulation | test=workload; ac6f53f |
| words_per_cycle | recorded | 0.9924 on the sustained stripe; 0.705 on back-to-back 10+4 encodes (908 cycles a pass) | test=workload, test=encode; sign-off bench of fb8101a |
| Slice cells | about 24,000 | 23,553 at synthesis (ROWS = 4), 26,807 in the final layout | `signoff run` and `make report-rs_slice`; 1a184e3 |
| Top own cells | about 17,000 | 46,732 at synthesis; 56,628 in the final layout | `signoff run` and `make report-rs_engine`; b9a07d5 |
| Top utilization | recorded | 62.8% of the rows in the final layout (353.21 x 235.44 um) | `make report-rs_engine`; b9a07d5 |
| Slice utilization | 48% | 50.7% of the rows in the final layout (132.3 x 111.24 um) | `make report-rs_slice`; 1a184e3 |
| Top outline | about 3:2, channels at most 12 um | 353.21 x 235.44 um (1.500:1), channels 10.74 um | floorplan check; 6443100 and later |
| South-edge pin order | byte-interleaved, TUSER and handshakes east | 1,062 pins in order on the final top | `make report-rs_engine` (floorplan check); b9a07d5 |
| Clock-pin slew, slice tree | 60 ps at TT | 49.5 ps | `make report-rs_slice`; 1a184e3 |
| Clock-pin slew, top | 60 ps at TT at the registers (sign-off) | 50.1 ps at the registers (was 64.0 ps on fb8101a); at every tree pin up to 90.0 ps (the input of an ECO split buffer), 5 of 14,346 pins over 60 ps (own bar; 45 on fb8101a) | `signoff run` clocks and `make report-rs_engine`; b9a07d5 |
| Slices' clock against the top's registers | within 25 ps (own bar) | +15.5 to +20.2 ps at SS, +12.6 to +17.5 ps at FF (was -29.0 to +106.2 ps at SS on fb8101a) | `make flat`; b9a07d5 |
| Scan | full scan, chains per domain | 2 slice chains of 1,243 and 10 top chains (2,468 to 2,469, and 723 on apb_pclk), each shifted through in simulation on the final netlists | `make scan-<level>` (scripts/scan_shift.sh); slice 1a184e3, top b9a07d5 |
| Testbench | every run passes | 12 of 12 runs pass at both levels, on RTL and on each level's synthesized and final netlists (gatesim, three random starts and all ones; at the top the slices run as RTL) | `signoff run` rs_slice at 1a184e3, rs_engine on the layout of b9a07d5 |
| MBIST of all 24 SRAMs | passes, injected faults reported | passes on RTL with stuck-at and coupling faults, on the slice's final netlist, on the top's final netlist with the slices as RTL (gatesim), and on the whole engine's final netlists with faults placed in chosen banks (6 of 6 cases) | test=mbist*; `signoff run` rs_slice at 1a184e3, rs_engine on the layout of b9a07d5; `make mbist-engine` on the netlists of b9a07d5 and 1a184e3 |
| SRAM accesses in the power window | every cycle (accumulator banks), 256 of every 262 cycles (matrix banks) | 1,601 of 1,601 cycles; 1,588 to 1,590 of 1,601 (1,564 needed) | test=workload on RTL and netlists; ff188db |
| Mutants | 26 of 30 and 14 of 20 caught | rs_slice 29 of 30 and 19 of 20; rs_engine 28 of 30 and 18 of 20, the survivors argued equivalent or unreachable | `signoff run --only design,bench,mutants` at ff188db's bench |
| Coverage | 90% of lines and branches | rs_slice 100% and 100%; rs_engine 99.29% and 98.92% | same runs |

The top's own logic is 2.7 times its estimate; the flip-flops of the
512-bit ingress, egress and read-ahead buffer and the solver's
multipliers account for it (runs/2026-12-25-synthesis-sizing.rst).

## Open items and known weaknesses

- The drain of a pass is not overlapped with the next pass, so a pass of
  k tiles and q outputs takes 64 k + 64 q + 12 cycles instead of the
  plan's 64 k + 128, and back-to-back 10+4 encodes run at 0.705 words per
  cycle (0.833 planned; 0.992 on the sustained 504+8 stripe). The review
  of this drain (D1.1) reads it as a failed requirement of one word per
  cycle; the locked target is the tile rate (64 cycles a tile), which is
  met. Whether the short-pass figure meets the customer's one word per
  cycle is an open question for the customer, and the planned overlap of
  the drain is a candidate for a later release.
- The top is not signed off: on the empty-folder build hold at FF and one
  slew limit at FF miss (Status). The ECO's clock splits are judged on
  placement estimates and routed afterwards, so the stage-3 ingress tree
  came out 50 ps later than its hold repair saw.
- The final stage's incremental routes on the whole top take 26 to 27 GB
  and about 25 minutes a pass, as much as a full route, and every one so
  far stopped with DRT-1231 at a pin of a net it had not touched (once at
  a data pin, twice at the same two scan-enable pins). Taking those nets'
  wires off and routing again is the scripted answer (b255dea); a probe
  that took the two nets off up front routed clean (1 h 20 min) and read
  hold at FF +5.9 ps, no slew violator and setup at SS -18.6 ps before
  the final swaps, outside the flow's stamps.
- Flat timing of the empty-folder build reads setup +3.1 ps at SS, below
  the own +5 ps bar (the top alone: +11.2 ps); that path was not read.
- The ECO and the final stage's routing steps repeat the legalization
  code (flow/eco.tcl and flow/final_route.tcl); eco.tcl was left as it
  is, since any change to it reruns the top's ECO.
- Routing every signal net again in the top's ECO cost 86 ps of setup
  against the repair's estimate; the final stage's threshold-voltage
  swaps (246 cells) recovered it without touching a wire. The top's ECO
  ran at 7 threads, the rest of the flow at the fixed 8.
- The tree builder's gate trees and register tree keep the builder's own
  balance, so the top's registers spread over 125.8 ps at SS in the
  final layout (113.5 ps on fb8101a), and the read-ahead buffer's gated
  leaves rely on the splits for their slew.
- The IR hot spot at the solver's bank-5 multiplier clock buffers is
  unchanged by the rebuild (doc/power_integrity.rst, section 7).
- The bench's `words_per_cycle` counts the first stripe's 128 matrix
  words, which come before the cycles it divides by (0.9924 where 0.9918
  would be consistent).
- Mutant survivors argued equivalent or out of reach: the slice's
  idle-cycle write pair, an SRAM chip enable held high (its read data is
  not captured), the solver's restore read without a write, and the flush
  handshake's WAIT state (reached only with APB resets shorter than the
  specified 9 cycles). The arguments are written, not proved.
- The errors run slows core_clk to 13.3 ns for six bank command series,
  below the nominal rate, to show the bank command crossing at a slow
  core clock.
- Figures that rest on the SRAMs' typical-only views (power, IR drop and
  the timing at the banks' pins) are estimates (doc/integration.rst).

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

The flow stages run at a fixed 8 threads (`FLOW_THREADS` in the
Makefile), since placement gives another layout at another thread count;
`THREADS` sets only the sign-off runs and the own checks.

Other targets:

| Target | What it does |
|---|---|
| `make <level>-check` | synthesis to placement and the floorplan check |
| `make <level>-views` | the level to GDS and the hand-off folder `build/<level>/views` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, mode SDCs) |
| `make views-check` | each level's hand-off folder read back in a fresh session |
| `make mbist-engine` | MBIST over APB on the top's final netlist with the four slices' final netlists, clean and with injected faults |
| `make ir-report` | each rail's worst IR drop, its place, what draws the current there, and the 1.25 x figure, from the last sign-off runs |
| `make signoff` | `signoff run` at both levels, then the own checks below, the views check and the engine MBIST run; every check runs once even after a failure |
| `make report-<level>` | SLVT share, utilization, clock arrivals and clock-pin slew on sign-off's parasitics, and the floorplan targets on the final database |
| `make scan-<level>`, `make xcheck` | scan shift through every chain of the final netlists; four-state reset simulation of the top in Icarus |
| `make flat` | flat timing of the top with the four slice copies in OpenSTA, at SS and FF in both modes |
| `make figures` | the layout pictures in doc/figures |
| `make ir-maps` | the static IR drop maps in doc/figures, from each level's last sign-off run |
| `make sram-views` | the SRAM Liberty views without power that sign-off reads (`build/sram/`), so that each SRAM counts at the specification's estimate |

`python3 -m unittest model.test_model` runs the reference model's tests.
