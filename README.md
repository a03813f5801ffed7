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

*rs_engine, signed-off final layout of commit 2830b6a: the four slices as
abstracts in the corners, the eight matrix banks in the spine, stream
pins on the south edge. Drawn by scripts/picture.tcl (`make figures`);
the slice's own layout is doc/figures/rs_slice_7_final.png.*

## Status

**The signed-off layout is that of commit 2830b6a**, at both levels:
`SIGNOFF PASS rs_slice` (29 passed) and `SIGNOFF PASS rs_engine` (29
passed), and the same under the release bars (`signoff run
signoff/<level>.toml --release`), and `git checkout 2830b6a && make
signoff` rebuilds it. Since 2830b6a the flow has changed once, in the
top's tree stage (5249ede), which now removes the two clock buffers that
it left without load in that layout (see the weaknesses below). No
layout with that change is signed off yet, so `make signoff` at this
commit builds a top other than the signed-off one. Every other change
since 2830b6a is to documents, `signoff/pending`, `runs/`, the pictures
in doc/figures and the retired scripts in flow/retired, which no stage
reads.

The RTL is frozen at commit 4412629 (doc/specification.rst, section 13)
and holds two changes since, each entered with its reason in that
section's table: the egress output gate no longer takes `m_axis_tready`
into its enable, and the read-ahead buffer's fill keeps the release
pass's erased-strip rule (bcfb481). The second mends outputs that were
wrong when a release pass had a job of the other kind queued behind it;
the bench's window run has cases for it, which fail on the RTL before
the mend and pass on it. The signed-off layout holds both.

`make signoff THREADS=8` at 2830b6a (runs/2026-12-29-top-clock-eco.rst,
section 4) built the top's ECO, final stage, GDS and views, and read
every other stage of both levels up to date (the stamps compare content).
The other stages were made in the same build folder by `make signoff`
at bcfb481, which began by emptying it
(runs/2026-12-28-fill-rule-layout.rst), and the top's tree and route by
`make rs_engine-route` at 9e28314 (section 3 of the record); the slice's
tree stage and ECO ran again on the way and gave byte-identical
databases. So the layouts have not yet been built from an empty folder
in one `make signoff`. In the run at 2830b6a the top's sign-off failed
only where `signoff/pending` still listed clock slew, which then passed
(sign-off asks for such a row to be removed), and on the record of
release 1.0's wire length, and every own check passed: both levels'
final reports (no top tree pin over 60 ps at SS, TT or FF) and
floorplan checks, scan shift at both levels, the reset check, flat
timing in both modes, the views check and MBIST on the whole engine (6
of 6 cases). With the rows removed,
`signoff run signoff/rs_engine.toml --record` passed and wrote the top's
row in runs/signoff.csv, and `signoff run --release` passed at both
levels on the same layouts.

The top's clock tree was rebuilt for this layout. The tree stage
balances the registers into a window and gives the ingress stages' gated
trees a level more (flow/cts_balance.tcl, flow/cts_levels.tcl), and the
ECO reads the routed, extracted layout, puts repeaters on tree nets that
came out of routing slow (flow/eco_clock.tcl, 10 repeaters on 6 nets),
repairs setup and hold, and routes every signal net again in one
attempt. The top outline is 353.214 x 235.44 um, a die area of 83,161
um2 (goal at most 83,170), and the slice's 132.3 x 111.24 um (14,717 um2,
goal at most 14,720).

Release 1.0, the layout of e23fc40, was signed off before the read-ahead
fill mend and is superseded by it. `git checkout e23fc40 && make signoff`
rebuilds it; flow/retired keeps the three scripts of its flow that the
current flow no longer runs (the ECO's port balance and the final
stage's port and clock steps), as they stand at e23fc40.

Closed:

- Both levels signed off (above). Top: setup +21.3 ps at SS, hold +24.9
  ps at SS and +8.4 ps at FF, port-register skew 37.5 ps at SS (limit
  46.85 ps), clock-pin slew 51.6 ps at TT at the registers, IR drop
  1.059% on VDD and 1.217% on VSS at 1.0 x (limit 1.6%), DRC and LVS
  clean.
- Flat timing of the top with the four slices: setup +13.4 ps at SS,
  hold +8.6 ps at FF (bar +5 ps in both modes); the slices' registers
  within +5.4 to +13.9 ps of the top's register mean at SS and +10.3 to
  +17.8 ps at FF (bar 25 ps).
- The top's final report: no tree pin over 60 ps at SS, TT or FF (worst
  56.9, 52.2 and 51.5 ps, the first two at the slice branch buffer
  `u_slice2_clkbuf/A`), 3,318 hold cells (target at most 3,457, half
  of release 1.0's 6,915), clock network 6.25 mW, 4.7% of the level's
  power.
- The top's clock distribution was designed from the floorplan (root by
  the port, trunk to a tap between the slices, an H to the slice pins;
  runs/2026-12-26-top-clock-distribution.rst).
- Scan shift through every chain, the four-state reset check, the
  floorplan checks of both levels, both levels' final reports, the
  views' read-back and MBIST over APB on the whole engine's final
  netlists (6 of 6 cases) pass.
- The bench counts every SRAM's enable cycles in the power window and
  fails below the specification's share; all 24 SRAMs meet it on RTL and
  netlists (runs/2026-12-26-virus-window-mutants.rst). The sequencer's
  hold after a bank write is bounded in the interface and tested.
- The drain as built (D1) had its own review; its five findings are in
  doc/design_review.rst, section 2.

Open:

- The top's registers spread over 74.4 ps at SS in the signed-off layout
  (55.5 ps at TT, 44.9 ps at FF), against the target of 60 ps set for
  the rebuilt tree (108.5 ps in release 1.0).
- A rebuild of both levels from an empty folder with sign-off in one run
  within six hours is not shown. The stage times of the runs above add
  up to about 3.8 hours for the flow of both levels, and sign-off with
  the own checks took about 50 minutes more; the top's route (4,277 s) and
  ECO (4,421 s) are most of it.
- A layout at 5249ede (the tree stage without the unloaded buffers) was
  built from 2830b6a's placement and read `SIGNOFF PASS rs_engine` (setup
  +36.5 ps at SS, hold +7.3 ps), but its ECO left two read-ahead buffer
  clock pins at 61.3 ps at SS, over the own final report's 60 ps bar, and
  its own checks did not finish (runs/2026-12-29-top-tree-unloaded.rst).
  It is not signed off.
- The items under "Open items and known weaknesses" below.

The static IR drop of the sign-off runs is recorded in
doc/power_integrity.rst, with the maps doc/figures/<level>_ir_<rail>.png
(`make ir-maps`, the top's from the signed-off run of 2830b6a) and each
rail's worst point and what draws the current there (`make ir-report`).

The targets and the measured results are given below. Figures name the
run that made them and the commit of the sources; unless another run is
named, they come from the runs of 2830b6a listed above (the slice's
layout is that of 1a184e3, unchanged since).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 0.937 ns, WNS >= 0 | slice +16.1 ps; top +21.3 ps | `signoff run` of each level; 2830b6a |
| Hold at SS and FF | closed | slice +4.2 ps (worst of SS and FF); top +24.9 ps (SS), +8.4 ps (FF); flat timing with the four slices: +13.4 ps setup at SS, +8.6 ps hold at FF (bar +5 ps) | same runs; `make flat`; 2830b6a |
| SLVT share | at most 25% of cells | slice 1.0% of cells (0.8% of cell area); top 1.4% of cells (0.9% of cell area) | `make report-<level>` (scripts/final_report.tcl); 2830b6a |
| Stream input and output delay | 330 ps | in the SDC; sign-off's sdc and constrained checks pass; port-register skew 37.5 ps at SS (limit 46.85 ps) | `signoff run` rs_engine; 2830b6a |
| Static IR drop at 1.25 x virus power | 3% (0.8% slice, 1.6% top at 1.0 x) | slice 0.427% (2.99 mV); top 1.059% on VDD, 1.217% on VSS (8.52 mV), both at a slice's supply point; at 1.25 x the worst sum is 2.06% (VSS); each SRAM at the specification's estimate | `signoff run`, ir; 2830b6a; doc/power_integrity.rst |
| Power in the virus window (TT) | recorded | slice 25.46 mW; top 133.4 mW, each slice counted with its own run; each SRAM at the specification's 1.8 or 0.7 mW (review R9) | `signoff run`, power; 2830b6a |
| tile_cycles | at most 64 | 64 | `signoff run`, bench, test=workload; 2830b6a |
| solve_cycles (8 erasures, 512 columns) | at most 2,500 | 2,272 (bench, polled over APB, an upper bound); 2,214 in the solver's own simulation | test=workload; 2830b6a |
| words_per_cycle | recorded | 0.9924 on the sustained stripe; 0.705 on back-to-back 10+4 encodes (908 cycles a pass) | test=workload, test=encode; 2830b6a |
| Slice cells | about 24,000 | 23,553 at synthesis (ROWS = 4), 26,807 in the final layout | `signoff run` and `make report-rs_slice`; 2830b6a |
| Top own cells | about 17,000 | 46,753 at synthesis; 53,144 in the final layout | `signoff run` and `make report-rs_engine`; 2830b6a |
| Top utilization | recorded | 61.9% of the rows in the final layout (353.21 x 235.44 um) | `make report-rs_engine`; 2830b6a |
| Slice utilization | 48% | 50.7% of the rows in the final layout (132.3 x 111.24 um) | `make report-rs_slice`; 2830b6a |
| Top outline | about 3:2, channels at most 12 um | 353.21 x 235.44 um (1.500:1), channels 10.74 um | floorplan check; 2830b6a |
| South-edge pin order | byte-interleaved, TUSER and handshakes east | 1,062 pins in order on the final top | `make report-rs_engine` (floorplan check); 2830b6a |
| Clock-pin slew, slice tree | 60 ps at TT | 49.5 ps | `signoff run` rs_slice; 2830b6a |
| Clock-pin slew, top | 60 ps at TT | 51.6 ps at the registers (sign-off); 52.2 ps at the worst of 14,448 tree pins, none over (own bar, applied at SS, TT and FF: 56.9 and 51.5 ps at SS and FF) | `signoff run` clocks and `make report-rs_engine`; 2830b6a |
| Slices' clock against the top's registers | within 25 ps (own bar) | +5.4 to +13.9 ps at SS, +10.3 to +17.8 ps at FF | `make flat`; 2830b6a |
| Scan | full scan, chains per domain | 2 slice chains of 1,243 and 10 top chains (2,468 to 2,469, and 723 on apb_pclk), each shifted through in simulation on the final netlists | `make scan-<level>` (scripts/scan_shift.sh); 2830b6a |
| Testbench | every run passes | bench and gatesim pass at both levels, on RTL and on each level's synthesized and final netlists (at the top the slices run as RTL) | `signoff run` of each level; 2830b6a |
| MBIST of all 24 SRAMs | passes, injected faults reported | passes on RTL with stuck-at and coupling faults, on each level's final netlist, and on the whole engine's final netlists with faults placed in chosen banks (6 of 6 cases) | test=mbist*; `signoff run`; `make mbist-engine`; 2830b6a |
| SRAM accesses in the power window | every cycle (accumulator banks), 256 of every 262 cycles (matrix banks) | 1,601 of 1,601 cycles; 1,588 to 1,590 of 1,601 (1,564 needed) | test=workload on RTL and netlists; ff188db |
| Mutants | 26 of 30 and 14 of 20 caught | rs_slice 29 of 30 and 19 of 20; rs_engine 28 of 30 and 18 of 20, the survivors argued equivalent or unreachable | `signoff run`, mutants; 2830b6a |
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
- The tree stage judges clock wires on placement estimates, and a few
  tree nets come out of routing 15 to 35 ps slower than any estimate
  shows (runs/2026-12-29-top-clock-eco.rst, section 1). The ECO mends
  them on the routed layout with repeaters, so its route must take up
  the new nets. Which nets come out slow was not found before routing.
- The ECO routes every signal net again, the nets it did not touch on
  the route stage's guides, in one attempt of 65 minutes at 14 threads.
  Incremental routes of the top that kept the wires of untouched nets
  stopped with DRT-1231 at pins of such nets on several builds (twice on
  trial P, once on trial R, in all three attempts at e2f1cd5); the cause
  was not traced. The
  final stage's hold repair still routes incrementally. It runs only
  where hold at FF is under 5 ps, which on 2830b6a it was not (+8.6 ps),
  so that route was not exercised on this layout.
- Routing every signal net again in the ECO cost 26.3 ps of setup at SS
  against the repair's estimate (+22.1 to -4.2 ps); the final stage's
  threshold-voltage swaps (65 cells) took it back to +21.3 ps without
  touching a wire.
- The ECO and the final stage's routing steps repeat the legalization
  code (flow/eco.tcl and flow/final_route.tcl).
- Two BUFx12 of the top's core_clk tree serve no load: `clkbuf_repeater_6`
  drives nothing and `clkbuf_repeater_5` drives only it. The tree stage's
  long-wire repeaters built them as a chain to the clock buffers of
  matrix banks 0 and 4, and the stage's bank step (`hang_banks` in
  flow/cts_balance.tcl) then moved both buffers to earlier nets and left
  the chain in place (runs/2026-12-29-top-clock-eco.rst, section 4). No
  check fails on them. The tree stage of 5249ede removes them (both, in
  a probe of the stage's last session on the same tree), and is not yet
  in a signed-off layout.
- The top's worst IR drop now lies at the slices' supply points, where
  the slices' 25.46 mW each is drawn from the top's grid
  (doc/power_integrity.rst).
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
| `flow/` | Yosys and OpenROAD scripts, one per stage; `flow/retired/` holds release 1.0's scripts that the flow no longer runs |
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
