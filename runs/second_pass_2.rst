Second pass, run 2: the frozen RTL to GDS and the whole sign-off run
=====================================================================

The RTL of commit 907c798 (the skid gate change that the first pass asked for) carried from synthesis to GDS on 8
threads with the flow of commit 684b91d: the north pins within 10 um of the edge's middle, the leaf-slew and
port-register clock passes, SRAM taps with repeaters, and a slew margin of 15% for ``repair_design``. Timing uses the
flow's variant of ``func.sdc`` (``scan_en`` free with its setup cut) until the sign-off run, which uses its two modes.
The excerpts in ``second_pass_2/`` are copied from the flow's logs.

Floorplan
---------

Synthesis gave 70,476 cells (9,206 um2; 10.1% SLVT), so the floorplan script made a core of 267.246 x 178.200 um at
45.99% and 1.500, and a die of 271.566 x 182.520 um. This outline is the one the specification now states. The
floorplan and scan check on the globally placed database passes 26 of 26 items, the pins among them: ``clk`` at the
middle of the north edge and the other north pins within 10 um of it. The same check fails the first pass's database on
20 north pins (its ``clk`` at x = 205.6 um).

Clock tree
----------

Our own pass after the tree builder (``clock_tree_passes.txt``): 50 leaf groups rebuffered for slew, branch balance
toward the 75th percentile in 8 rounds, then the new port-register pass, which moved 46 port registers one net up the
tree and left all 512 of them within 19.2 ps of the mean arrival (window 25 ps)::

   Registers after the tree: 12346 registers, slow late 392.6 to 501.0 ps (mean 454.9), fast early 205.8 to 256.2 ps (mean 231.2)
   Registers after branch balance: 12346 registers, slow late 435.7 to 514.1 ps (mean 467.0), fast early 224.9 to 266.2 ps (mean 236.8)
   Port registers within 19.2 ps of the mean arrival (window 25 ps)

The SRAM taps (R12) came out within 40 +- 11 ps of their driving registers for eight of the ten macros; two missed:
``u_right_ram_1`` is 11.5 ps late and ``u_left_ram_2`` only 10.1 ps early at SS, because the tap's step limit ran out
before the arrival reached its goal. Hold repair covers their inputs instead. After repair at both corners the tree
stage ended at +3.2 ps setup and +6.9 ps hold (10 ps margins), with 9,310 hold buffers. The stage took 929 s.

Global route
------------

No overflow; M7 is 1.45% used because of the bands (``global_route_congestion.txt``)::

   M2              947427        263385           27.80%             0 /  0 /  0
   M7              440071          6399            1.45%             0 /  0 /  0
   Total          5523857        939483           17.01%             0 /  0 /  0

After the stage's repair (``global_route_timing.txt``): setup -0.6 ps at one endpoint (``u_candidate_select`` to
``u_slice_1/ram_addr[0]``), hold -11.2 ps at one. The port-to-clock-gate enables that failed in the first pass are
gone with the RTL change. Hold repair stopped on ``u_plane_writer.return_data[214]/SI`` (RSZ-0064): it inserted
about 800 buffers over 700 iterations without moving that endpoint. Its launching flop ``return_data[86]`` hangs on
the gated tree of plane macro 0 and the capturing one on that of plane macro 1, 62 ps later at FF. On a copy of this
database one BUFx2 right in front of the pin (``insert_buffer -load_pins``) took it to +3.8 ps. Cell area 24,141 um2
(51% of the core with the macros). The stage took 845 s.

Routed
------

Detailed routing converged to no violation in 102 minutes, at a 34 GB peak (28,245 violations after the first
iteration, 3,549, 2,477, 79, 14, 14, then 0), with no antenna fault and 845,477 vias. The flow's final report, with
its own extraction and both corners loaded (``final_timing.txt``)::

   worst slack max 9.1
   worst slack min -13.0
   Setup failing endpoints: 0
   Hold failing endpoints: 4

Setup meets (+9.1 ps at SS). Hold misses at four endpoints, worst the same scan link at -13.0 ps. Sixteen pins in
``u_slice_2`` are over the 320 ps slew limit at SS, worst 326.9 ps, on four nets that the 15% margin at global
route did not cover. The flow's vectorless drop at the slow corner (99.7 mW) is 18.9 mV on VDD and 16.7 mV on VSS.

ECO stage
---------

``make eco`` on this database found those misses and repaired them on the fresh extraction: 4 buffers on the slow
nets, 5 hold buffers (worst hold then +0.3 ps), 9 cells placed and 17 nets to route again. Its detailed route
then reported 956,834 violations at 30% of its first iteration, at 37.8 GB and rising, and was stopped. Its cause is
not known: the routing that the stage left in place had no violation. On the first pass's database the same stage had
reached 10% of that iteration with none before it was stopped for memory. So the ECO stage is not part of the hand-off;
the views, the sign-off run and the own checks read the routed database as it is, with its misses.

Own clock report on the routed database
---------------------------------------

``scripts/report_clock.tcl`` at TT with the flow's extraction, OCV derates off (``routed_clock_func_TT.txt``)::

   LATENCY AT REGISTER CLOCK PINS
     min           271.9  u_slice_2/x_3\[2\]$_DFF_P_/CLK
     mean          290.9
     max           350.2  u_candidate_select.g_above\[1\].planes_high\[13\]$_DFF_P_/CLK
     skew           78.3
   lead over the driving registers: min -0.5, mean 30.3, max 43.7
   register clock pins  max   105.5  u_right_writer.low_half\[33\]$_DFF_P_/CLK

The worst leaves are the right-row writer's (``clknet_4_6_0_u_right_writer.low_clk``: nine registers at x = 17 to 20
um, their buffer at x = 56.8 um). The tree builder put that leaf buffer at its cluster's centre, which fell on right-row
macro 0, and legalization pushed it into the next channel, so its wire crosses the macro. The placement estimate did
not show it, so the leaf-slew pass, which works on that estimate, left it alone.

Sign-off run
------------

``make signoff SIGNOFF_ARGS=--record`` on this database ran end to end: the views (each Liberty view in a session with
one corner), ``signoff run`` on 8 threads (25 minutes) and ``make own-checks``. The tool's verdict lines
(``signoff_run.txt``, the notes shortened)::

   PASS  lock, size, structure, bench, design, placement, crossings, equiv, coverage, parasitics, corners, lvs,
         grid, gatesim, power, macros, exceptions, constrained, sdc, mutants, ir, drc, routing, goals
   OPEN  electrical   11 of 13 items passed
   OPEN  slack        32 of 36 items passed
   OPEN  clocks       8 of 10 items passed
   FAIL  rtl          4 of 6 items passed
   N/A   frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL stettler (not signed off): 24 passed; failed: rtl; open: slack, clocks, electrical

Figures from the run: setup +9.1 ps (``func``, SS), hold -13.0 ps (FF), clock latency 388 ps at SS (mean), clock skew
95.9 ps, clock-pin slew 105.5 ps at TT, power 72.8 mW on the workload (48.6 mW of it in the macros), IR drop 1.31%
(9.2 mV), 0 DRC violations (98,901 markers of rules that stock blocks break too, not judged), 0 router violations,
539,879 um of wire, 81,393 placed cells, utilization 50.7%. ``runs/signoff.csv`` holds the recorded figures.

The misses, each in ``signoff/pending``:

- slack: hold at FF misses by 13.0 ps on ``u_plane_writer.return_data[86]`` to ``return_data[214]/SI``, in both
  modes (the SI pin keeps its hold check with ``scan_en`` held), four endpoints in all; at TT by 0.04 ps on the same
  link.
- electrical: 16 pins in ``u_slice_2`` over the 320 ps slew limit at FF, worst 326.9 ps.
- clocks: clock-pin slew at TT 105.5 ps against 60 ps, 80 of 12,346 register clock pins over, all on the leaves
  described above. The port-register skew, which failed in the first pass, passes at every corner.
- rtl: 231 registers' next states differ from the RTL, 3,791 more are unmatched, and two macro inputs
  (``u_plane_ram_*/we_in``) differ. The layout is of the current RTL, so this is not the stale-layout case that the
  first pass's record assumed. The differing registers are the sequencer's pass counters (``pass_seq``,
  ``pass_base``, ``pass_x``, ``pass_y``, ``pass_slot``) and the registers computed from them. An own probe with
  Yosys on ``rtl/sequencer.sv`` alone (read_slang, then ``synth``, against the same RTL after ``proc`` and ``opt``)
  shows the same set: ``equiv_simple`` fails on exactly these registers, and ``equiv_induct`` then proves all 380
points. Cut down step by step, the register-by-register failure appears with Yosys's flip-flop enable and reset
extraction (``opt_dff``) and is gone with ``opt_dff -nodffe -nosdff``. So the synthesized sequencer is proved equal
to its RTL by induction, and a register-by-register proof fails on it after that extraction; why the extraction changes
the next-state functions that such a proof sees was not worked out. That probe covers the sequencer alone; the
  plane macros' write enables, the reprojector's ``stage*_deltas`` (present only in the RTL) and the unmatched
  registers elsewhere were not analysed. Gate-level simulation of all ten bench runs passes on the routed netlist.

Own checks (``make own-checks``), all 13 pass:

.. list-table::
   :header-rows: 1

   * - Corner
     - Latency min / mean / max (ps)
     - Skew (ps)
     - SRAM clock lead min / mean / max (ps)
     - Worst register clock-pin slew (ps)
   * - SS
     - 371.1 / 395.6 / 468.5
     - 97.4
     - -8.1 / 36.7 / 51.4
     - 108.6
   * - TT
     - 271.9 / 290.9 / 350.2
     - 78.3
     - -0.5 / 30.3 / 43.7
     - 105.5
   * - FF
     - 216.3 / 232.3 / 282.8
     - 66.5
     - 3.5 / 26.6 / 39.2
     - 105.8

- scan shift: all 16 chains of the routed netlist return their pattern (``routed_scan_shift.txt``).
- four-state reset on the RTL with idle inputs: no control output unknown after reset.
- floorplan and scan: 26 of 26 items.
- utilization: 45.99% at the start, 50.30% final (cells and macros), cell area +22.3% since synthesis
  (``utilization.txt``).
- SLVT share: 4.36% of 81,393 cells (``threshold_voltage.txt``).
- compare-select loop: worst reg-to-reg slack +238.0 ps at SS, ``u_compare_select.winner_sum[0]`` to
  ``winner_plane[20]`` (``compare_select.txt``).

The SRAM clock lead (R12) is under 40 ps at two macros, as the tree stage foresaw (``u_right_ram_1`` -8.1 ps at SS).

.. image:: second_pass_2/routed.png
   :width: 600

Run times on 8 threads: synthesis 195 s, floorplan 48 s, global placement 355 s, detailed placement 114 s, clock tree
929 s, global route 845 s, detailed route 6,169 s (34 GB peak), finish and GDS 370 s.

Weaknesses found and not yet mended
-----------------------------------

- Scan chains are stitched by location only, so 9,310 hold buffers (about 11% of the cells) went in at the clock
  tree stage, most on scan links between clock branches, and the one hold miss is such a link.
- The leaf-slew pass judges slew on the placement estimate, which did not see the right-row leaves; the SRAM tap step
  limit left two macros without their lead.
- The ECO stage does not converge in detailed routing on this design, so the last violations cannot be mended on the
  routed database yet.
- The rtl check fails; the probe locates the sequencer's part of it at ``opt_dff``'s extraction, and the rest is
  not analysed.
