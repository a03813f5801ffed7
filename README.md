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

*rs_engine, signed-off final layout of commit e23fc40 (build from an
empty folder): the four slices as abstracts in the corners, the eight
matrix banks in the spine, stream pins on the south edge. Drawn by
scripts/picture.tcl (`make figures`); the slice's own layout is
doc/figures/rs_slice_7_final.png.*

## Status

**Release 1.0** is the layout of commit e23fc40, signed off at both
levels: `SIGNOFF PASS rs_slice` and `SIGNOFF PASS rs_engine`, and the
same under the release bars (`signoff run signoff/<level>.toml
--release`). The commit that states it is the one that carries this
README; it changes only documents, `signoff/pending` and
`runs/signoff.csv` against e23fc40. The RTL is frozen at commit 4412629
(doc/specification.rst, section 13). Release 1.0's RTL holds one change
since, for a report: the egress output gate no longer takes
`m_axis_tready` into its enable.

**The read-ahead fill mend is not in a signed-off layout.** Since release
1.0 the RTL changed once more, for a failing test (bcfb481): the
read-ahead buffer's fill keeps the release pass's erased-strip rule. In
release 1.0's RTL a release pass with a job of the other kind queued
behind it fills its buffer by that job's rule, so window tiles after the
next load add nothing and its outputs are wrong; the bench's window run
now has cases for it, which fail on 1.0's RTL and pass on bcfb481's.
`make signoff` at bcfb481 (runs/2026-12-28-fill-rule-layout.rst, 14,728
s, from a build folder emptied at the start) built the layout with the
mend: `SIGNOFF PASS rs_slice` (the slice's layout is unchanged, and passes
`--release` too), but `SIGNOFF FAIL rs_engine` on clock slew at TT (74.7
ps at a read-ahead buffer register's clock pin, 6 register pins over 60
ps) and on the recorded wire length, and the top's final report fails on
tree pins over 60 ps at SS, TT and FF (77.6, 74.7 and 74.6 ps). Every
other own check passed on it: scan shift at both levels, the reset check,
flat timing (hold at FF +10.2 ps), the views check and MBIST on the whole
engine. Its top reads setup +21.1 ps at SS and hold +7.7 ps, 133.45 mW in
the virus window and 53,229 cells. The three misses stand in
`signoff/pending`. Commit 9e28314 mends the slow ingress stage-1 tree at
the tree stage (worst tree pin 50.4 ps there, against 72.3 ps in that
run) and is not yet routed; the read-ahead buffer leaf that fails at TT is
not shown to be mended by it. Until a layout with the mend passes, the
signed-off layout is release 1.0's, without the mend; no ECO script or
patch is involved, and `make` at e23fc40 rebuilds release 1.0. The top outline is 353.214 x 235.44 um, a die area of 83,161 um2
(goal at most 83,170), and the slice's 132.3 x 111.24 um (14,717 um2,
goal at most 14,720).

`make signoff` ran once, uninterrupted, at commit 1e7563d, on a checkout
with no local change, in the build from an empty folder that made the
layouts of e23fc40 (runs/2026-12-27-make-signoff.rst): every flow stage
read up to date (the stamps compare content), `SIGNOFF PASS rs_slice`
(29 passed) and `SIGNOFF PASS rs_engine` (30 passed, record 22 of 22),
and every own check passed: both levels' final reports and floorplan
checks, scan shift at both levels, the reset check, flat timing in both
modes, the views check and MBIST on the whole engine (6 of 6 cases).
Exit status 0, 4,391 s.

The layouts come from that build at commit e23fc40
(runs/2026-12-27-top-final-flow.rst): `make signoff` at e23fc40 ran the
top's new final stage in the flow (12,942 s; only the final stages'
inputs had changed; stamps compare content); that run was stopped at the
top's sign-off, which read "nothing fails under the pending row: remove
the row" at slack and electrical, the rows were removed (d324c63), and
`signoff run signoff/rs_engine.toml --record` wrote the top's row in
runs/signoff.csv. `signoff run --release` passed at both levels on the
same layouts.

**Release 1.1** (in progress) rebuilds the top's clock tree and hold
repair on the frozen RTL. Until it is signed off, release 1.0 above is
the signed-off state, and no layout of 1.1 is finished or signed off.
The 1.0 figures that 1.1 is compared against are in
runs/2026-12-28-release-1.0-baseline.rst. Landed so far:

- The IR maps carry a scale in mV and in percent of the supply, and the
  reference model's figures use its pipeline latency of 12.
- The final report counts hold cells, clock-tree cells and the clock
  network's share of sign-off's power, and applies the 60 ps tree-pin
  bar to the top at SS, TT and FF. Under that bar the 1.0 top misses at
  SS (9 tree pins over 60 ps, worst 63.9 ps), so `make signoff` on the
  1.0 layout now fails at `report-rs_engine`; the item stands in
  `signoff/pending`.
- The stage runner keeps each stage's wall time and peak memory
  (`make stage-times`).
- The top's tree stage balances its registers into a window, clocks the
  stream capture registers about 15 ps and the matrix banks about 30 ps
  ahead of the mean, and runs its slew rounds in new sessions
  (flow/cts_balance.tcl, runs/2026-12-28-top-tree-balance.rst). On
  release 1.0's placement, the registers' spread at SS went from 107 to
  57 to 60 ps and the stage's hold buffers from 5,919 to 3,034 on
  placement parasitics. Routed at 12 threads (1:02 of router time against
  2:15 at 8), the tree of trial P read setup +13.2 ps at SS and hold -1.5
  ps at FF on extraction, a spread of 72.3 ps at SS, and 10 tree pins
  over 60 ps at SS (worst 109.1 ps, the ingress trees' middle nets).
- The top's tree stage gives the ingress stages' r2 and r3 gated trees a
  level more (flow/cts_levels.tcl), sizes slow clock gates up, balances
  the stream capture registers with the others, and repairs slew after
  the chain order; every hold repair of the top may use the kit's HB
  delay cells. On 1.0's placement (trial R,
  runs/2026-12-28-top-tree-levels.rst): tree stage 1,784 hold cells,
  51,444 cells, spread 49.8 ps at SS; routed at 14 threads in 3,419 s,
  extracted worst tree pin 61.0 ps at SS (2 pins over 60 ps, slice
  branch buffers), 53.9 at TT, 51.0 at FF, but a register spread of
  70.5 ps at SS (target 60); after the ECO (840 cells, one DRT-1231
  retry, 4,781 s) setup +20.6 ps at SS, hold +6.0 ps at FF, 2,748 hold
  cells (target 3,457). The final stage and sign-off did not run on it.
- The top's ECO repairs on the route's extraction and routes only the
  nets that it changes (mode 2); the port balance, the ECO's clock splits
  and the final stage's port and clock steps left the flow. On trial P's
  route it added 550 cells, and its route stopped twice with DRT-1231 at
  pins of nets that it did not touch, with no change of placement around
  them, before the third attempt routed clean: setup +19.6 ps at SS, hold
  +6.7 ps at FF, 7,033 s (runs/2026-12-28-top-eco-one-route.rst). The
  final stage did not run on it.

Closed:

- Both levels signed off (above). Top: setup +24.7 ps at SS, hold +30.6
  ps at SS and +9.9 ps at FF, port-register skew 42.7 ps at SS (limit
  46.85 ps), clock-pin slew 50.2 ps at TT, IR drop 1.211% on VDD and
  1.399% on VSS at 1.0 x (limit 1.6%), DRC and LVS clean.
- The top's final stage of release 1.0 (flow/final*.tcl at e23fc40)
  closes in the flow: clock repeaters on the slow routed gated-tree nets
  (flow/final_clock.tcl, no longer in main,
  chains at steps of at most 45 um since e23fc40) took the tree pins over
  60 ps at TT from 8 (213.2 ps) to 0 (58.4 ps) and hold at FF before the
  final repair from -42.1 to -3.7 ps; the final repair (316 cells, 631
  nets) routed in its first attempt with the two nets without pin access
  carried from the clock step, and left hold at FF at +9.9 ps.
- Flat timing of the top with the four slices: setup +16.1 ps at SS,
  hold +9.9 ps at FF (bar +5 ps in both modes); the slices' registers
  within +14.8 to +19.2 ps of the top's register mean at SS and +12.3 to
  +16.9 ps at FF (bar 25 ps).
- The top's clock distribution was designed from the floorplan (root by
  the port, trunk to a tap between the slices, an H to the slice pins;
  runs/2026-12-26-top-clock-distribution.rst).
- Scan shift through every chain, the four-state reset check, the
  floorplan checks of both levels, both levels' final reports (every
  tree pin at TT within 60 ps), the views' read-back and MBIST over APB
  on the whole engine's final netlists (6 of 6 cases) pass.
- The bench counts every SRAM's enable cycles in the power window and
  fails below the specification's share; all 24 SRAMs meet it on RTL and
  netlists (runs/2026-12-26-virus-window-mutants.rst). The sequencer's
  hold after a bank write is bounded in the interface and tested.
- The drain as built (D1) had its own review; its five findings are in
  doc/design_review.rst, section 2.

Open:

- A signed-off layout with the read-ahead fill mend (above): the top's
  clock slew at TT (sign-off) and its tree pins at SS, TT and FF (own
  bar), with the rows of `signoff/pending`.
- The items under "Open items and known weaknesses" below; none is a
  sign-off miss of release 1.0, whose top misses the final report's
  tree-pin bar at SS (63.9 ps, 9 pins).
- Release 1.1's open targets: the routed register spread (70.5 ps at SS
  on trial R, target 60), two slice branch tree pins at 61.0 and 60.7 ps
  at SS, the ECO's hold result against the final stage's aim (+6.0
  against 7 ps, so the final stage would route again), DRT-1231 on
  untouched pins (one retry on trial R), the final stage and sign-off on
  a 1.1 layout, and a rebuild of both levels with sign-off within six
  hours. Hold cells on trial R (2,748 after the ECO) are within the
  target of 3,457 so far.

The static IR drop of the sign-off runs is recorded in
doc/power_integrity.rst, with the maps doc/figures/<level>_ir_<rail>.png
(`make ir-maps`, the top's from the signed-off run of e23fc40) and each
rail's worst point and what draws the current there (`make ir-report`).

The targets and the measured results are given below. Figures name the
run that made them and the commit of the sources; unless another run is
named, they come from the runs of e23fc40 listed above (the slice's
layout is that of 1a184e3, unchanged since).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 0.937 ns, WNS >= 0 | slice +16.1 ps; top +24.7 ps | `signoff run` of each level; e23fc40 |
| Hold at SS and FF | closed | slice +4.2 ps (worst of SS and FF); top +30.6 ps (SS), +9.9 ps (FF); flat timing with the four slices: +16.1 ps setup at SS, +9.9 ps hold at FF (bar +5 ps) | same runs; `make flat`; e23fc40 |
| SLVT share | at most 25% of cells | slice 1.0% of cells (0.8% of cell area); top 0.9% of cells (0.7% of cell area) | `make report-<level>` (scripts/final_report.tcl); e23fc40 |
| Stream input and output delay | 330 ps | in the SDC; sign-off's sdc and constrained checks pass; port-register skew 42.7 ps at SS (limit 46.85 ps) | `signoff run` rs_engine; e23fc40 |
| Static IR drop at 1.25 x virus power | 3% (0.8% slice, 1.6% top at 1.0 x) | slice 0.427% (2.99 mV); top 1.211% on VDD, 1.399% on VSS (9.80 mV); at 1.25 x the worst sum is 2.28% (VSS); each SRAM at the specification's estimate | `signoff run`, ir; e23fc40; doc/power_integrity.rst |
| Power in the virus window (TT) | recorded | slice 25.46 mW; top 134.4 mW, each slice counted with its own run; each SRAM at the specification's 1.8 or 0.7 mW (review R9) | `signoff run`, power; e23fc40 |
| tile_cycles | at most 64 | 64 | `signoff run`, bench, test=workload; e23fc40 |
| solve_cycles (8 erasures, 512 columns) | at most 2,500 | 2,272 (bench, polled over APB, an upper bound); 2,214 in the solver's own simulation | test=workload; e23fc40 |
| words_per_cycle | recorded | 0.9924 on the sustained stripe; 0.705 on back-to-back 10+4 encodes (908 cycles a pass) | test=workload, test=encode; e23fc40 |
| Slice cells | about 24,000 | 23,553 at synthesis (ROWS = 4), 26,807 in the final layout | `signoff run` and `make report-rs_slice`; e23fc40 |
| Top own cells | about 17,000 | 46,732 at synthesis; 56,642 in the final layout | `signoff run` and `make report-rs_engine`; e23fc40 |
| Top utilization | recorded | 62.8% of the rows in the final layout (353.21 x 235.44 um) | `make report-rs_engine`; e23fc40 |
| Slice utilization | 48% | 50.7% of the rows in the final layout (132.3 x 111.24 um) | `make report-rs_slice`; e23fc40 |
| Top outline | about 3:2, channels at most 12 um | 353.21 x 235.44 um (1.500:1), channels 10.74 um | floorplan check; e23fc40 |
| South-edge pin order | byte-interleaved, TUSER and handshakes east | 1,062 pins in order on the final top | `make report-rs_engine` (floorplan check); e23fc40 |
| Clock-pin slew, slice tree | 60 ps at TT | 49.5 ps | `signoff run` rs_slice; e23fc40 |
| Clock-pin slew, top | 60 ps at TT | 50.2 ps at the registers (sign-off); 58.4 ps at the worst of 14,361 tree pins, none over (own bar; listed at SS: 63.9 ps, 9 pins over, and FF: 56.5 ps) | `signoff run` clocks and `make report-rs_engine`; e23fc40 |
| Slices' clock against the top's registers | within 25 ps (own bar) | +14.8 to +19.2 ps at SS, +12.3 to +16.9 ps at FF | `make flat`; e23fc40 |
| Scan | full scan, chains per domain | 2 slice chains of 1,243 and 10 top chains (2,468 to 2,469, and 723 on apb_pclk), each shifted through in simulation on the final netlists | `make scan-<level>` (scripts/scan_shift.sh); e23fc40 |
| Testbench | every run passes | bench and gatesim pass at both levels, on RTL and on each level's synthesized and final netlists (at the top the slices run as RTL) | `signoff run` of each level; e23fc40 |
| MBIST of all 24 SRAMs | passes, injected faults reported | passes on RTL with stuck-at and coupling faults, on each level's final netlist, and on the whole engine's final netlists with faults placed in chosen banks (6 of 6 cases) | test=mbist*; `signoff run`; `make mbist-engine`; e23fc40 |
| SRAM accesses in the power window | every cycle (accumulator banks), 256 of every 262 cycles (matrix banks) | 1,601 of 1,601 cycles; 1,588 to 1,590 of 1,601 (1,564 needed) | test=workload on RTL and netlists; ff188db |
| Mutants | 26 of 30 and 14 of 20 caught | rs_slice 29 of 30 and 19 of 20; rs_engine 28 of 30 and 18 of 20, the survivors argued equivalent or unreachable | `signoff run`, mutants; e23fc40 |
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
- The ECO's clock splits are judged on placement estimates and routed
  afterwards, so the ingress gated trees came out of routing slow (213.2
  ps at a tree pin) and their registers late; the final stage mends this
  after routing (clock repeaters, then a routed hold repair), at the cost
  of about two hours of incremental routing. Repairing the trees before
  routing would be the better design and was not done. The worst tree
  pin at TT after the repeaters is 58.4 ps, 1.6 ps under the own bar
  (`clkbuf_repeater_10/A`, a net that the repeaters did not touch), and 9
  tree pins are over 60 ps at SS, where the bar is not applied.
- The final stage's incremental routes on the whole top take 24 to 27 GB
  and about 25 minutes a pass, as much as a full route, and the top's
  final stage took 12,942 s. Every route of this ECO database that kept
  the wires of two untouched scan-enable nets stopped with DRT-1231 at
  their pins, in its second or third pass; a new session with those
  nets' wires taken off routes clean (178eb52), and later steps take them
  off from their first attempt (aa9a087), which in the run of e23fc40
  spared the final repair a failed attempt. The router's pin access run
  alone gives both pins an access point, so the loss arises in the
  route's workers; its cause was not traced
  (runs/2026-12-27-top-final-flow.rst, section 2).
- The ECO and the final stage's routing steps repeat the legalization
  code (flow/eco.tcl and flow/final_route.tcl); eco.tcl was left as it
  is, since any change to it reruns the top's ECO.
- Routing every signal net again in the top's ECO cost 86 ps of setup
  against the repair's estimate on b9a07d5; the final stage's
  threshold-voltage swaps (246 cells) recovered it without touching a
  wire. That ECO ran at 7 threads, the rest of the flow at the fixed 8.
- The tree builder's gate trees and register tree keep the builder's own
  balance, so the top's registers spread over 108.5 ps at SS in the
  signed-off layout of e23fc40 (109.0 ps on cfed0cb, 125.8 ps on b9a07d5,
  113.5 ps on fb8101a), and
  the read-ahead buffer's gated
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

The test command is `.ci/run` (also `make ci`). It runs the final
stage's route retry on stand-ins (`make test-final-step`), `signoff run
--only lock,design,bench,mutants,coverage` at both levels, the slice flow
through placement with the floorplan check, and `signoff run --early` on
the placed slice and on the synthesized top.

The flow stages run at a fixed 8 threads (`FLOW_THREADS` in the
Makefile), since placement gives another layout at another thread count;
the top's route and ECO run at a fixed 14 (`ROUTE_THREADS_rs_engine`).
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
