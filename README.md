# stettler

`stettler` is the temporal PatchMatch stereo disparity engine of the Stettler-SME depth-vision SoC, hardened as one
flat ASAP7 block with a single clock `clk` at 1.125 GHz (889 ps at SS) and ten fakeram macros. It takes rectified left
and right luma and the previous frame's planes over AXI4-Stream, scores eight candidate planes per pixel with a slanted
3 x 5 window cost (`WINDOW_WIDTH` 3), one candidate a cycle, and streams out each pixel's winning plane and cost in
raster order.

<img src="runs/second_pass_2/routed.png" width="420" alt="routed stettler: right-row macros on the south edge, left-row macros north-west, plane macros north-east, clock and scan pins at the middle of the north edge">

The RTL is frozen at commit 907c798: the layout, the sign-off run and the specification's outline are of that RTL,
and later RTL changes need a reason from a report, a review or a failing test. Layout and sign-off figures come from
the second pass (runs/, Second pass, run 2), built with the flow of commit 684b91d; bench figures from the head of
`main`. The design is not signed off: `make signoff` has run end to end once, with the verdict SIGNOFF FAIL.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup after routing, both modes, SS/TT/FF | >= 0 | +9.1 ps worst (`func`, SS; `signoff` slack, extracted) | runs/, Second pass, run 2 |
| Hold, both modes | >= 0 | -13.0 ps at FF on one scan link, 4 endpoints (`signoff` slack) | runs/, Second pass, run 2 |
| Slew | Liberty's 320 ps | 16 pins in `u_slice_2` over at FF, worst 326.9 ps (`signoff` electrical) | runs/, Second pass, run 2 |
| Port-register skew | 5% of the period (44.45 ps) | within it at SS, TT and FF (`signoff` clocks) | runs/, Second pass, run 2 |
| Clock-pin slew at TT | <= 60 ps | 105.5 ps worst, 80 of 12,346 pins over (`signoff` clocks) | runs/, Second pass, run 2 |
| Clock skew, insertion at each corner | reported | SS 97.4 ps, 371 to 469 ps; TT 78.3 ps, 272 to 350 ps; FF 66.5 ps, 216 to 283 ps (own report, routed) | runs/, Second pass, run 2 |
| SRAM clock lead (R12) | about 40 ps | 36.7 ps mean at SS, -8.1 ps worst (two macros short) | runs/, Second pass, run 2 |
| Compare-select loop, worst reg-to-reg | report at each hand-off | +238.0 ps at SS, routed | runs/, Second pass, run 2 |
| RTL against the final netlist | equal (`signoff` rtl) | fails: 231 registers differ, 3,791 unmatched (see Open) | runs/, Second pass, run 2 |
| Routing DRC and antennas | none | 0 DRC (`signoff` drc), 0 router violations, 0 antennas | runs/, Second pass, run 2 |
| Routing layers | signals M1 to M7, M7 bands free, M8 and M9 power | no global-route overflow, M7 1.45% used; `signoff` routing passes | runs/, Second pass, run 2 |
| Static IR drop | <= 2% per rail | 1.31% (9.2 mV; `signoff`, workload activity, fed at the M9 pins) | runs/, Second pass, run 2 |
| Power on the workload | reported | 72.8 mW, 48.6 mW of it in the macros (`signoff` power) | runs/, Second pass, run 2 |
| Scan shift, 16 chains | every chain returns its pattern | passes on the routed netlist | runs/, Second pass, run 2 |
| Cycles per pixel, 1024 wide | <= 9 | 8.058 (1024 x 17 frame) | bench `+test=workload` |
| Issue-to-winner latency | <= 17 cycles | 11 | bench `+test=workload` |
| Cells | 100,000 (150,000 at synthesis) | 70,476 at synthesis, 81,393 placed and routed | runs/, Second pass, run 2 |
| Starting utilization, aspect | 46%, 1.5:1 | 45.99%, 1.500 (core 267.246 x 178.200 um, die 271.566 x 182.520 um) | runs/, Second pass, run 2 |
| Final utilization | reported | 50.30% (cells and macros over the core) | runs/, Second pass, run 2 |
| SLVT share | <= 28% of cells | 4.36% routed (10.1% at synthesis) | runs/, Second pass, run 2 |
| Line and branch coverage | >= 90% | 99.8% lines, 99.7% branches | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | runs/, Mutants |

## What is closed and what is open

Closed: the specification, interface and review table (doc/), the reference model, the frozen RTL at full size, the
self-checking bench with all ten runs passing, coverage and mutants (both in CI), both modes' constraints, and the
flow from RTL to GDS with our own floorplan, power grid, scan, clock-tree and hand-off view hooks. `make signoff` has
run end to end on the second pass: 24 of `signoff`'s groups pass, among them equivalence with the synthesized
netlist, crossings, gate-level simulation, placement, macros, grid, routing, DRC, LVS, corners, parasitics, power, IR
drop, SDC, constrained and exceptions, and all 13 of our own checks pass.

Open, each with its row in `signoff/pending` (verdict SIGNOFF FAIL):

- slack: hold at FF misses by 13.0 ps on one scan link between two gated branches of the plane writer, where repair
  at global route stopped.
- electrical: 16 pins in `u_slice_2` up to 326.9 ps against 320 ps.
- clocks: clock-pin slew at TT up to 105.5 ps against 60 ps on the right-row writer's leaves, whose buffers sit
  across a macro from their registers.
- rtl: the comparison of the RTL with the final netlist fails. For the sequencer, an own Yosys probe
  (`scripts/sequencer_induction.sh`) proves the synthesized module equal to its RTL by induction, while a
  register-by-register proof fails on the same registers after Yosys's enable and reset extraction (`opt_dff`); the
  rest of the failing points is not analysed.
- The ECO stage (`make eco`) does not converge in detailed routing on this design, so the routed database is the
  hand-off one and the misses above stand.
- A trial from the clock tree on (runs/, Trial run 3) moved leaf clock buffers beside their registers and widened the
  slew margin at global route; routed hold got worse (-20.3 ps, 39 endpoints), so those hooks are not in the flow.
- Weaknesses: scan chains are stitched by location only (9,310 hold buffers, mostly on scan links across clock
  branches), and two SRAM clock taps miss their 40 ps lead.

Flat timing across a hierarchy does not apply, because `stettler` is one flat block.

Our own checks beside `signoff` (`make own-checks`): the scan shift simulation through every chain, the four-state
reset simulation with idle inputs (also in CI), the floorplan and scan check, the SLVT share, utilization, clock skew,
insertion delay and SRAM clock lead at each corner and mode, and the compare-select path report.

## Using it

The project needs the machine's EDA tools (Yosys with the SystemVerilog reader, OpenROAD and OpenROAD-flow-scripts with
the ASAP7 platform, Verilator, Icarus Verilog, KLayout) and the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS counts as signed off.

Test command (what CI runs):

    make ci

It runs the model's self-checks, `signoff run signoff/stettler.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement with its checks, `signoff run --early` on the placed database, and our own floorplan,
scan, four-state reset and threshold-voltage checks, and ends with a passed/failed count.

Other targets, by stage: `make synth`, `floorplan`, `place`, `cts`, `global_route`, `route`, `final`, `eco`, `views`,
`signoff` (everything from a clean checkout to GDS and views, then `signoff run` and `own-checks`;
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), and the reports `place-report`,
`images` and `own-checks`. Results are under `build/flow/`, `build/views/`, `build/own/` and `build/signoff/`. The bench cases in `tests/cases/` are generated by `python3 model/make_cases.py`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, and `rtl/models/` with simulation models of the three macros |
| tb/ | the self-checking testbench |
| model/ | the bit-exact reference model and the case generator |
| tests/cases/ | generated bench cases |
| constraints/ | `func.sdc` and `shift.sdc` |
| flow/ | the flow configuration and our own Tcl hooks |
| scripts/ | CI and our own checks |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface and design review |
| runs/ | the run table and a record of each run that decided something |
