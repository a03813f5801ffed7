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

<img src="doc/figures/rs_engine_place.png" width="600" alt="rs_engine after placement">

*rs_engine after placement (slices as abstracts in the corners, matrix
banks in the spine, stream pins on the south edge), from
`make figures` at commit c6e2b80.*

## Status

The design is **not signed off**. Both levels are synthesized at full
size and placed on their floorplans at the real clock, and the slice has
a clock tree and detailed routing. The top's tree and routing, GDS,
hand-off views, IR drop and a whole `signoff run` are open, and every open
check stands in `signoff/pending` with its reason.

The targets and the measured results are given below. Figures name the
run that made them and the commit of the sources.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 0.937 ns, WNS >= 0 after routing | slice +2.3 ps after the tree on global-route parasitics, routed with 0 router violations; top -2.0 ps (TNS -3.5 ps) at placement, ideal clocks | `make rs_slice-route` (runs/2026-12-25-slice-cts-route.rst); `make rs_engine-check` at c6e2b80 |
| Hold at SS and FF | closed | slice +22.1 ps (SS), +4.4 ps (FF) on global-route parasitics after the tree; top not measured | `make rs_slice-route`; 42ac6b1 plus the stage scripts of the next commit |
| SLVT share | at most 25% of cells | slice 0.4%, top 0.0% at placement | placement reports; c6e2b80 |
| Stream input and output delay | 330 ps | in the SDC; judged only after routing | open |
| Static IR drop at 1.25 x virus power | 3% (0.8% slice, 1.6% top at 1.0 x) | not measured | open |
| tile_cycles | at most 64 | 64.000 | `signoff run --only bench`, test=workload; c6e2b80 |
| solve_cycles (8 erasures, 512 columns) | at most 2,500 | 2,273 (bench, polled over APB, an upper bound); 2,214 in the solver's own simulation | test=workload; c6e2b80 |
| words_per_cycle | recorded | 0.9924 | test=workload; c6e2b80 |
| Slice cells | about 24,000 | 23,557 at synthesis (ROWS = 4), 23,439 placed | synthesis; c6e2b80 |
| Top own cells | about 17,000 | 46,101 at synthesis, 47,487 placed | synthesis; c6e2b80 |
| Slice utilization | 48% | 46.9% (132.3 x 111.2 um) | floorplan check; c6e2b80 |
| Top outline | about 3:2, channels at most 12 um | 353.2 x 235.4 um (1.50:1), channels 10.74 um | floorplan check; c6e2b80 |
| South-edge pin order | byte-interleaved, TUSER and handshakes east | 1,062 pins in order | floorplan check; c6e2b80 |
| Scan | full scan, chains per domain | 10 top chains (8 x 2,469, 723 on apb_pclk), 2 per slice | floorplan check; c6e2b80 |
| Testbench | every run passes | 12 of 12 runs pass at both levels | `signoff run --only lock,design,bench`; 206d67e |
| MBIST of all 24 SRAMs | passes, injected faults reported | passes on RTL with two injected faults; netlist simulation open | test=mbist; c6e2b80 |
| Mutants | 26 of 30 and 14 of 20 caught | rs_slice 27 of 30 and 18 of 20 (206d67e); rs_engine 27 of 30 and 16 of 20 | `signoff run --only mutants`; see runs/2026-12-25-mutants-pivot-map.rst |
| Coverage | 90% of lines and branches | not measured (from RTL freeze on) | open |

The top's own logic is 2.7 times its estimate; the flip-flops of the
512-bit ingress, egress and read-ahead buffer and the solver's
multipliers account for it (runs/2026-12-25-synthesis-sizing.rst).

## Open items and known weaknesses

- The drain of a pass is not overlapped with the next pass, so a pass of
  k tiles and q outputs takes 64 k + 64 q + 11 cycles instead of the
  plan's 64 k + 128. This is an architecture change listed as D1 in
  doc/design_review.rst.
- The rs_engine mutants left seven survivors, which need better tests:
  the merged pass event bit, an SRAM
  chip enable held high, the solver's restore plan, a flush state of the
  descriptor FIFO, the bank command's write bit and the bank-write hold of
  the sequencer, besides the slice's idle-cycle write pair.
- The rs_slice mutants left five survivors, which need better tests: two
  in the March sequencing of rs_mbist (the fault models of the SRAM
  simulation cannot see address order), a MBIST stop condition, and the
  write pair chosen in a cycle without a read, which changes no output.
- The slice's routed timing has been read only on global-route
  parasitics, and its FF hold margin is 4.4 ps. The top's tree and
  routing, GDS, hand-off views, IR drop and the flat timing across the
  hierarchy are not built yet. The clock-tree script does not yet serve
  the top (it expects the SRAM clock pin name on every macro).

## Layout

| Path | Content |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `sim/` | simulation models of the two SRAMs |
| `tb/` | self-checking testbench of `rs_engine` (the slices are tested in place) |
| `model/` | reference model in Python (field, Cauchy matrix, Gauss-Jordan, cycle figures) |
| `constraints/` | SDC per level and mode (func, shift) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | floorplan and scan check, layout pictures |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of flow runs and their records |

## Tools and commands

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off: only `SIGNOFF PASS` signs a level off. It also needs
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus
Verilog, KLayout, Python 3, `jq`, GNU make, and the OpenROAD flow scripts'
ASAP7 platform at `$FLOW_HOME`.

The test command is `.ci/run` (also `make ci`). It runs `signoff run
--only lock,design,bench` at both levels, the slice flow through
placement with the floorplan check, and `signoff run --early` on the
placed slice and on the synthesized top.

Other targets: `make rs_slice-check` and `make rs_engine-check` (synthesis
to placement and the floorplan check), `make figures`, `make signoff`
(every check at both levels), and `python3 -m unittest model.test_model`
for the reference model.
