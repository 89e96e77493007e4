# stettler

`stettler` is the temporal PatchMatch stereo disparity engine of the Stettler-SME depth-vision SoC, hardened as one
flat ASAP7 block with a single clock `clk` at 1.125 GHz (889 ps at SS) and ten fakeram macros. It takes rectified left
and right luma and the previous frame's planes over AXI4-Stream, scores eight candidate planes per pixel with a slanted
3 x 5 window cost (`WINDOW_WIDTH` 3), one candidate a cycle, and streams out each pixel's winning plane and cost in
raster order.


<img src="runs/function_eco_9/routed.png" width="420" alt="routed stettler, release 1.2 (run 9): right-row macros on the south edge, left-row and plane macros along the north edge, clock and scan pins at the middle of the north edge">

The delivered layout is **release 1.2**, and it is signed off. One `make signoff HANDOFF_RELEASE=1.2` at commit
cfef3cf gave **SIGNOFF PASS** from the ECO's sign-off configuration (`signoff/stettler_patch.toml`: 29 groups passed;
antenna, rebuilt, levels, faults and record not applicable), and all 15 of our own checks passed, the power-up test
on the patched RTL among them (runs/, Functional ECO, run 9). Every stage that it read had been built on this machine
from an empty build folder, by `make eco` and `make patch-eco` with the same stage inputs. `make signoff` in a fresh
clone of commit 7fd774e, whose build folder linked to that build so that no stage was redone, gave SIGNOFF PASS
again (29 passed, the lock group not applicable in the clone, the record group passing) with all 15 own checks.

Release 1.2 is a functional ECO of release 1.1 (commit f0d5b20: run 5's routed database with run 6's hold ECO, RTL
frozen at 907c798). Its RTL patch (`eco/rtl.patch`, applied by make to a copy) makes a frame start drop every
left-row and plane-row read in flight, which mends release 1.1's power-up fault: after power-up or a scan shift, a
read made before the first frame could be taken into it. The patch went into release 1.1's placement and clock tree
as 18 new cells beside their registers, with 17 old gates removed, no existing cell moved, and every signal net routed
again from release 1.1's global route (38,537 nets rerouted, 0 router violations). Release 1.1's eight RVT hold swaps
stay, and the hold repair on the patch's own extraction swapped three more cells.

## Targets and results

Every figure below is from run 9's sign-off run of commit cfef3cf on release 1.2's database, its own checks and its
views. Figures that rest on the typical-only SRAM models (macro timing, power, IR drop) are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup after routing, both modes, SS/TT/FF | >= 0 | +9.3 ps worst (`func`, SS; `signoff` slack, extracted) | Run 9, cfef3cf |
| Hold, both modes, SS/TT/FF | >= 0 | +3.1 ps at FF, +9.3 ps at TT, +13.6 ps at SS (`signoff` slack, extracted) | Run 9, cfef3cf |
| Final netlist against the RTL | equal (`signoff` rtl, equiv) | equal to the patched RTL and its synthesis: every register, output and macro input | Run 9, cfef3cf |
| Gate-level simulation | every bench run passes | 20 of 20 items pass on the final netlist | Run 9, cfef3cf |
| Slew, capacitance | Liberty's limits | within them (`signoff` electrical) | Run 9, cfef3cf |
| Clock-pin slew at TT, port-register skew | <= 60 ps, 5% of the period | 53.0 ps; port skew 35.1 ps at SS in `func` (limit 44.45 ps), within both at every corner and mode (`signoff` clocks) | Run 9, cfef3cf |
| Clock skew, insertion at each corner | reported | SS 71.0 ps, 360.9 to 431.9 ps; TT 55.2 ps, 264.0 to 319.2 ps; FF 47.4 ps, 209.4 to 256.9 ps (own report, routed) | Run 9, cfef3cf |
| SRAM clock lead | about 40 ps, hold met by buffers where short | mean 34.3 ps at SS over the ten macros, 17.9 ps least; 20.8 ps mean at FF, 8.1 ps least (own report); SRAM input hold met | Run 9, cfef3cf |
| Compare-select loop, worst reg-to-reg | report at each hand-off | +116.7 ps at SS, logic depth 13 (own report, routed) | Run 9, cfef3cf |
| Routing DRC and antennas | none | 0 (`signoff` drc on 107 of 532 windows, default seed), 0 router violations, 0 antenna faults | Run 9, cfef3cf |
| Routing layers | signals M1 to M7, M7 bands free, M8 and M9 power | no net above M7, 0 signal shapes in the M7 bands (own floorplan check); `signoff` routing passes | Run 9, cfef3cf |
| Static IR drop | <= 2% per rail | 1.09% VSS, 1.05% VDD | Run 9, cfef3cf |
| Power on the workload | reported | 72.58 mW at TT, 48.59 mW of it in the macros | Run 9, cfef3cf |
| Scan shift, 16 chains | every chain returns its pattern | every chain passes on the routed netlist (own check) | Run 9, cfef3cf |
| Cycles per pixel, 1024 wide | <= 9 | 8.058 (1024 x 17 frame) | Run 9, cfef3cf (RTL bench) |
| Issue-to-winner latency | <= 17 cycles | 11 | Run 9, cfef3cf (RTL bench) |
| Cells | 100,000 (150,000 at synthesis) | 71,658 at synthesis of the patched RTL, 77,111 in the final netlist | Run 9, cfef3cf |
| Starting utilization, aspect | 46%, 1.5:1 | 46.23%, 1.500 (core 267.246 x 178.200 um, die 271.566 x 182.520 um = 49,566 um2) | Run 9, cfef3cf |
| Final utilization | reported | 49.76% (cells and macros over the core), cell area +18.1% since synthesis | Run 9, cfef3cf |
| SLVT share | <= 28% of cells | 4.75% of 77,111 cells (and 11 RVT cells from the hold repairs) | Run 9, cfef3cf |
| Line and branch coverage | >= 90% | 99.78% and 99.75% (`signoff` coverage) | Run 9, cfef3cf |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 (`signoff` mutants); the six survivors are release 1.1's, whose own proofs ran on the frozen RTL | Run 9, cfef3cf; Mutants |
| ECO targets | cells added <= 36, removed <= 17, moved 0, resized <= 10, nets rerouted <= 79,000 | 18, 17, 0, 3, 38,537 (`signoff` frozen and goals) | Run 9, cfef3cf |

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
- The power-up fault of release 1.1: in release 1.2 a frame start drops every left-row and plane-row read in
  flight, and `tests/reset/power_up.sh` passes on the delivered RTL in all five states. It fails on the frozen RTL
  in four, and on the left-row part of the patch alone in one (runs/, Functional ECO, run 9).
- The functional ECO (`make patch-eco`): the edit on release 1.1's global route, one detailed route of every signal
  net on release 1.1's placement and tree (0 violations, 5,339 s and 36.0 GB on 12 threads; run 9, commit 5b3a6b4), the fill, the final
  report, the hold repair with its six corner and mode checks, and the GDS.
- The hand-off views (`make views HANDOFF_RELEASE=1.2`) are built from release 1.2's database and read back: GDS,
  abstract LEF with the M7 bands, Liberty at SS and FF, netlist, SPEF at both corners and both modes' SDC.
- All six mutant survivors have a finished proof in `formal/` on the frozen RTL (runs/, Mutants), though `signoff`
  still counts them.

Open:

- The ECO stage mends hold only where a path has a cell to slow by a flavour swap. A miss that needs new cells and
  new wires has no incremental route: every incremental detailed route tried on this block failed (runs/, ECO stage,
  and Functional ECO, runs 7 and 8), and the functional ECO reroutes every signal net instead. Detailed routing takes
  1.5 to 2 hours and about 35 GB (runs 8 and 9), so only one runs at a time on this machine.
- The flow before the ECO still leaves `scan_in[*]` out of its hold margins, the cause of two of run 5's misses. A
  rerun from the clock tree with them added was not made.
- `signoff drc` ran on 107 of the die's 532 windows of release 1.2's GDS (default seed). Four further seeds ran on
  release 1.1's GDS (runs/, Functional ECO, run 8), not on release 1.2's.
- The mutant survivors' own proofs ran on the frozen RTL. On the patched copy, `make eco-formal` ran the window
  buffer's proof tasks, not the whole set in `formal/`.
- No `make signoff` from a fresh clone has rebuilt the stages (about 5 hours here): the clone's run took them over
  by content hash. `signoff run --release` has not been run on release 1.2's configuration.
- The block holds RVT cells (11 of 77,111 in run 9, commit cfef3cf), so an integrator's flat timing and stream-out need the kit's RVT Liberty
  and GDS beside the LVT and SLVT ones (doc/, integration notes).

`signoff/pending` is empty.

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

It builds every stage from the checkout to GDS, the hold ECO, the functional ECO and the hand-off views, then runs
`signoff run` on the hand-off's configuration and `make own-checks`, and fails if any of them fails. Release 1.2's
database and GDS (`build/flow/results/asap7/stettler/patch_final/`) are the hand-off. Each stage is redone only when
the content of its inputs changes. Other targets, by
stage: `make synth`, `floorplan`, `place`, `cts`, `global_route`, `route`, `final`, `eco`, `views`, and the reports
`place-report`, `images` and `own-checks`. Results are under `build/flow/`, `build/views/`, `build/own/` and
`build/signoff/`. The bench cases in `tests/cases/` are generated by `python3 model/make_cases.py`.
`python3 scripts/report_model_arcs.py` prints the timing models' largest port arcs, as quoted in the integration notes.

The functional ECO of release 1.2 has its own targets: `make eco-rtl` (the patched copy in `build/eco/rtl/`),
`patch-synth`, `patch-eco` (the edit and placement on release 1.1's global route, one detailed route of every signal
net on 12 threads, then fill, final report, hold repair and GDS, with a stamp each for the route and the stages after
it), `signoff-patch`, `eco-tests` and `eco-formal`. `HANDOFF_RELEASE` (1.2 by default) picks the hand-off. At 1.2 the
views, the sign-off configuration (`signoff/stettler_patch.toml`) and the power-up test's RTL come from the
functional ECO, and at 1.1 from release 1.1 (`signoff/stettler.toml` and the frozen RTL). The route modes that the
stage no longer runs are kept in `eco/attempts/`, outside the build: the incremental reroute on release 1.1's routed
database runs at commit 95a748a (`make patch-eco`), and the route rebuilt in the edit session at commit ccb1378
(`make patch-eco PATCH_ROUTE_MODE=rebuild`).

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
