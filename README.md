# stettler

`stettler` is the temporal PatchMatch stereo disparity engine of the Stettler-SME depth-vision SoC, hardened as one
flat ASAP7 block with a single clock `clk` at 1.125 GHz (889 ps at SS) and ten fakeram macros. It takes rectified left
and right luma and the previous frame's planes over AXI4-Stream, scores eight candidate planes per pixel with a slanted
3 x 5 window cost (`WINDOW_WIDTH` 3), one candidate a cycle, and streams out each pixel's winning plane and cost in
raster order.

<img src="runs/closure_5/routed.png" width="420" alt="routed stettler (run 5; the hold ECO of run 6 changed no geometry): right-row macros on the south edge, left-row macros north-west, plane macros north-east, clock and scan pins at the middle of the north edge">

**The design is not signed off.** The delivered layout is release 1.1, commit f0d5b20 (RTL frozen at 907c798): the
routed database of the closure pass's run 5 (flow of commit b8c22d3) with the hold ECO of run 6 (commit 0249a15),
which swapped eight cells to the RVT flavour of the same footprint and changed no wire (runs/, Hold ECO, run 6). The
`signoff` command's verdict on its configuration (`signoff/stettler.toml`) is **SIGNOFF PASS** (run 6: 28 groups,
and 30 with `--release`). Our own power-up test, `tests/reset/power_up.sh`, fails on its RTL in 4 of its 5 states
(pending row `power_up`), and `make signoff` runs that test and fails. With release 1.1 an SoC must discard the first
frame after power-up and after every scan shift (doc/, integration notes).

Release 1.2 mends that fault as a functional ECO on release 1.1's placement and clock tree. Its RTL patch
(`eco/rtl.patch`) makes a frame start drop every left-row and plane-row read in flight, and the patched copy passes
the power-up test in all five states, the formal `power_up` task without the legal-limits assumption, the bench,
coverage and mutants. Release 1.2 has no signed-off database yet (pending row `patch_eco`).

## Targets and results

Every layout and sign-off figure below is from run 6's sign-off run of commit f0d5b20 on the ECO database, but for the
DRC seeds of run 8 on the same GDS. Run 7 (make eco at commit 14246d9) rebuilt that database on another machine from
the same commits and got the same routing (540,018 um of wire, 832,278 vias) and the same eight hold swaps. Figures
that rest on the typical-only SRAM models (macro timing, power, IR drop) are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup after routing, both modes, SS/TT/FF | >= 0 | +2.2 ps worst (`func`, SS; `signoff` slack, extracted) | Run 6, f0d5b20 |
| Hold, both modes, SS/TT/FF | >= 0 | +3.0 ps at FF, +10.4 ps at TT, +11.4 ps at SS (`signoff` slack, extracted) | Run 6, f0d5b20 |
| Final netlist against the RTL | equal (`signoff` rtl, equiv) | equal: every register, output and macro input | Run 6, f0d5b20 |
| Gate-level simulation | every bench run passes | 20 of 20 items pass on the final netlist | Run 6, f0d5b20 |
| Slew, capacitance | Liberty's limits | within them (`signoff` electrical) | Run 6, f0d5b20 |
| Clock-pin slew at TT, port-register skew | <= 60 ps, 5% of the period | 53.5 ps; within both at every corner and mode (`signoff` clocks) | Run 6, f0d5b20 |
| Clock skew, insertion at each corner | reported | SS 70.3 ps, 360.5 to 430.8 ps; TT 54.7 ps, 263.4 to 318.2 ps; FF 48.0 ps, 208.9 to 256.9 ps (own report, routed) | Run 6, f0d5b20 |
| SRAM clock lead | about 40 ps, hold met by buffers where short | mean 34.1 ps at SS over the ten macros, 17.0 ps least; 20.5 ps mean at FF, 7.7 ps least (own report); SRAM input hold met | Run 6, f0d5b20 |
| Compare-select loop, worst reg-to-reg | report at each hand-off | +118.7 ps at SS, logic depth 13 (own report, routed) | Run 6, f0d5b20 |
| Routing DRC and antennas | none | 0 (`signoff` drc on 107 of 532 windows, default seed), 0 router violations, 0 antenna faults; `signoff` drc with 4 further seeds on the same GDS: 0 each, about 242 distinct windows in all (own estimate) | Run 6, f0d5b20; seeds: run 8 |
| Routing layers | signals M1 to M7, M7 bands free, M8 and M9 power | 0 global-route overflow, M7 1.22% used; `signoff` routing passes | Run 6, f0d5b20 |
| Static IR drop | <= 2% per rail | 1.09% VSS, 1.04% VDD | Run 6, f0d5b20 |
| Power on the workload | reported | 72.59 mW at TT, 48.59 mW of it in the macros | Run 6, f0d5b20 |
| Scan shift, 16 chains | every chain returns its pattern | every chain passes on the routed netlist (own check) | Run 6, f0d5b20 |
| Cycles per pixel, 1024 wide | <= 9 | 8.058 (1024 x 17 frame) | Run 6, f0d5b20 (RTL bench) |
| Issue-to-winner latency | <= 17 cycles | 11 | Run 6, f0d5b20 (RTL bench) |
| Cells | 100,000 (150,000 at synthesis) | 71,529 at synthesis, 77,110 in the final netlist | Run 6, f0d5b20 |
| Starting utilization, aspect | 46%, 1.5:1 | 46.23%, 1.500 (core 267.246 x 178.200 um, die 271.566 x 182.520 um = 49,566 um2) | Run 6, f0d5b20 |
| Final utilization | reported | 49.76% (cells and macros over the core), cell area +18.1% since synthesis | Run 6, f0d5b20 |
| SLVT share | <= 28% of cells | 4.75% of 77,110 cells (and 8 RVT cells from the hold ECO) | Run 6, f0d5b20 |
| Line and branch coverage | >= 90% | `signoff` coverage passes | Run 6, f0d5b20 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 (`signoff` mutants); all six survivors proved invisible at the ports by our own proofs | Run 6, f0d5b20; Mutants |

## What is closed and what is open

Closed:

- The specification, interface, integration notes, test plan and review table (doc/), the reference model, the frozen
  RTL at full size, the self-checking bench (all ten runs pass on the RTL, the synthesized and the final netlist),
  coverage and mutants (both in CI), both modes' constraints, and the flow from RTL to GDS with our own synthesis
  script, floorplan, power grid, scan, clock-tree, global-route and hand-off view hooks.
- Equivalence: the synthesized and the final netlist compare equal to the RTL. The six registers of release 1.0 were
  changed by the scan reorder after the tree, which moved a buffer that also drove functional loads onto another flop.
  The reorder no longer does, and `tests/scan/reorder_tail.sh` (in CI) fails on the old walk and passes on the new.
- Power and IR drop are computed, the drop within 2% on both rails.
- Hold at the SRAM inputs and at the stream and result-ready inputs: the flow repairs them with a larger hold
  uncertainty than the SDC's (`flow/hold_margins.tcl`), since they lost up to 20 ps from global route to routing.
- Hold on the routed database: the ECO stage (`make eco`, `flow/eco.tcl`) mended run 5's three FF misses (up to
  -4.0 ps on `scan_in[13]`, `scan_in[14]` and the link `right_write_data[241]` to `right_write_data[177]` SI) by
  swapping eight cells on their paths, seven buffers and the link's launching flip-flop, from LVT to RVT. RVT has
  the same footprint, so no cell moved and no wire changed. The stage repairs at FF in `func` and checks every
  corner in both modes, one session each, and its check was seen to fail on run 5's database.
- Structure: the stale allow entry is gone and the group passes.
- Scan chains are stitched by clock group and reordered after the tree, the clock tree passes `signoff` clocks at
  every corner and mode, and slew passes `signoff` electrical.
- The hand-off views (`make views`) are built from the ECO database and read back: GDS, abstract LEF with the M7
  bands, Liberty at SS and FF, netlist, SPEF at both corners and both modes' SDC.
- All six mutant survivors have a finished proof in `formal/` (runs/, Mutants), though `signoff` still counts them.

Open, each with its row in `signoff/pending` where `signoff` judges it:

- power_up (own): `tests/reset/power_up.sh` fails on the RTL of the delivered database in four of its five
  power-up states. The frozen RTL resets neither the frame limits nor the row writers' progress, so with a power-up
  last row index of 2047 a left-row read in flight at the first frame start is taken into the first frame. A scan
  shift leaves the same state. The patched copy of release 1.2 passes every state.
- patch_eco (own): release 1.2's functional ECO has no signed-off database.
- The ECO stage mends hold only where a path has a cell to slow by a flavour swap. A miss that needs new cells and
  new wires has no working ECO: the rerouting stage tried before does not converge in detailed routing on this block
  (runs/, ECO stage). Detailed routing takes about 4 hours and peaks at 35 GB on 8 threads, so only one runs at a
  time on this machine. A probe put the rail vias' share of that peak at about 2.7 GB, an estimate; the rest is not
  explained.
- The flow before the ECO still leaves `scan_in[*]` out of its hold margins, the cause of two of run 5's misses. A
  rerun from the clock tree with them added was not made.
- The sign-off run took the stages up to the ECO over from the working build by content hash. Its `lock` group was
  not applicable in the clone; the release run in the working checkout passed it.
- The block holds RVT cells now (8 of 77,110), so an integrator's flat timing and stream-out need the kit's RVT
  Liberty and GDS beside the LVT and SLVT ones (doc/, integration notes).

Flat timing across a hierarchy does not apply, because `stettler` is one flat block.

Our own checks beside `signoff` (`make own-checks`): the scan shift simulation through every chain, the four-state
reset simulation with idle inputs on the frozen RTL and on the patched copy, the power-up test on the RTL of the
hand-off database, the floorplan and scan check, the SLVT share, utilization, clock skew, insertion delay and SRAM
clock lead at each corner and mode, and the compare-select path report. Resets from random power-up states
(`tests/reset/random_start.sh`) and the scan reorder's tail test run in CI, and so does the power-up test on the
patched copy.

## Using it

The project needs the machine's EDA tools (Yosys with the SystemVerilog reader, OpenROAD and OpenROAD-flow-scripts with
the ASAP7 platform, Verilator, Icarus Verilog, KLayout, SymbiYosys with Yices and Z3 for `formal/`) and the sign-off command
`signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as signed off.

Test command (what CI runs):

    make ci

It runs the model's self-checks, `signoff run signoff/stettler.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement with its checks, `signoff run --early` on the placed database, and our own floorplan,
scan, four-state reset, random-start reset and threshold-voltage checks and the scan reorder's tail test. On the
patched copy of release 1.2 (`make eco-rtl`) it runs the bench (`signoff/stettler_patch.toml`), the power-up test,
the random-start and four-state resets and the formal `power_up` task. It ends with a passed/failed count.

Sign-off (hours, outside CI):

    make signoff SIGNOFF_ARGS=--record

It builds every stage from the checkout to GDS, the hold ECO and the hand-off views, then runs `signoff run` on the
hand-off's configuration and `make own-checks`, and fails if any of them fails. Release 1.1's database and GDS
(`build/flow/results/asap7/stettler/eco/`) are the hand-off. Each stage is redone only when the content of its inputs
changes. Other targets, by
stage: `make synth`, `floorplan`, `place`, `cts`, `global_route`, `route`, `final`, `eco`, `views`, and the reports
`place-report`, `images` and `own-checks`. Results are under `build/flow/`, `build/views/`, `build/own/` and
`build/signoff/`. The bench cases in `tests/cases/` are generated by `python3 model/make_cases.py`.
`python3 scripts/report_model_arcs.py` prints the timing models' largest port arcs, as quoted in the integration notes.

The functional ECO of release 1.2 has its own targets: `make eco-rtl` (the patched copy in `build/eco/rtl/`),
`patch-synth`, `patch-eco` (the edit and placement on release 1.1's global route, one detailed route of every signal
net on 12 threads, then fill, final report, hold repair and GDS, with a stamp each for the route and the stages after
it), `signoff-patch`, `eco-tests` and `eco-formal`. `HANDOFF_RELEASE=1.2` on make's command line takes the views, the
sign-off configuration (`signoff/stettler_patch.toml`) and the power-up test's RTL from the ECO; the default, 1.1,
keeps release 1.1. The route modes that the stage no longer runs are kept in `eco/attempts/` outside the build: the
incremental reroute on release 1.1's routed database runs at commit 95a748a (`make patch-eco`), and the route rebuilt
in the edit session at commit ccb1378 (`make patch-eco PATCH_ROUTE_MODE=rebuild`).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, and `rtl/models/` with simulation models of the three macros |
| tb/ | the self-checking testbench |
| model/ | the bit-exact reference model and the case generator |
| tests/ | generated bench cases, the scan and reset runs, and simulation models of kit cells |
| formal/ | SymbiYosys proofs for mutant survivors |
| constraints/ | `func.sdc` and `shift.sdc` |
| flow/ | the flow configuration and our own Tcl hooks |
| scripts/ | CI and our own checks |
| signoff/ | the sign-off configurations (release 1.1 and the functional ECO), the locked limits and the pending list |
| eco/ | the functional ECO's RTL and proof patches, its design file, its checks, the cone-copy script and the route modes that the stage no longer runs |
| doc/ | specification, interface, integration notes, test plan and design review |
| runs/ | the run table and a record of each run that decided something |
