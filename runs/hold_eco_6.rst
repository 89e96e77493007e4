Hold ECO, run 6: threshold swaps on the routed database of run 5, and sign-off
===============================================================================

The routed database of run 5 (runs/, Closure pass, run 5) missed hold at FF by up to 4.0 ps on three scan endpoints.
This run mends them on that database with the ECO stage of commit 0249a15 (``make eco``, ``flow/eco.tcl``), and signs
the result off with ``make signoff`` from clean clones, first of 0249a15 and then of f0d5b20, whose sign-off
configuration adds a ``[frozen]`` table against run 5's database. The RTL is 907c798, and every stage up to GDS is
run 5's, taken over by content hash. The excerpts below are in ``hold_eco_6/``.

Why the stage swaps flavours
----------------------------

The ECO stage before this one inserted buffers and rerouted their nets, and its detailed route never converged on
this block (runs/, ECO stage). The three misses need 2 to 7 ps each, and each path holds buffers that the flow
inserted for hold (``hold12633``, ``input381``, ``hold14728`` and others, all ``BUFx2_ASAP7_75t_L``). ASAP7's RVT
flavour of a cell has the LVT cell's footprint and pin shapes: the two LEF macros differ only in the threshold
implant layers (``LVTN``, ``LVTP`` against ``RVTN``, ``RVTP``) of the obstruction, which we compared for
``BUFx2``. A swap from LVT to RVT therefore slows the cell by a few picoseconds at FF and moves no cell and no wire,
so the routed wiring and its extraction stay valid and no router runs.

The stage
---------

``make eco`` runs, with the variables of the flow variant ``eco``, which alone adds RVT to ``ASAP7_USE_VT``:

- a repair session at FF in ``func``, with ``scan_en`` held low as sign-off holds it. It reads ``6_final.odb`` and
  ``6_final.spef`` of run 5, adds the RVT LEF, and for each hold endpoint under the target (3 ps) swaps one cell
  at a time on its worst path: buffers and inverters nearest the endpoint first, then the launching flip-flop. A
  swap stays only if the endpoint's hold slack grows, the setup slack through the cell (and into it, for a
  flip-flop) stays above 10 ps and no slew or capacitance violation is added; otherwise it is undone. It writes
  ``6_1_fill.odb`` of the variant and the list of swaps.
- six check sessions, one for each corner (SS, TT, FF) and mode (``func``, ``shift``), each failing on a setup or
  hold miss, a slew or capacitance violation, or a swapped cell with less than 10 ps of setup slack through it.
- the flow's own final report and GDS merge on the variant (``do-6_report do-gds``), whose RVT cells come from the
  platform's RVT GDS.

The views, the sign-off run and the own checks now read the variant's database and GDS.

Each session loads one corner and one mode, as sign-off does. The first trial read the SDC before the parasitics,
and the scan-in endpoints read 7 ps worse than sign-off's (-11.0 against -4.0 ps at FF): the SDC's port budgets count
from the register nearest the registers' mean clock arrival, measured when the SDC is read, and without parasitics
another register was chosen. The stage reads the parasitics first, and its figures before the ECO then equal
sign-off's to 0.1 ps on all three endpoints (``hold_eco_6/eco_repair.txt``). A second trial with buffers alone left
``right_write_data[177]`` at +0.3 ps, under the target, and the stage stopped with its error FLW-0011: that path has
one buffer between two flip-flops. The launching flip-flop became the last candidate after that.

Swaps
-----

Eight cells were swapped (``hold_eco_6/eco_repair.txt``), hold slack at FF in ``func``:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Before (ps)
     - After (ps)
     - Cells swapped to RVT
   * - ``plane_ram_wdata[103]`` SI, from ``scan_in[13]``
     - -4.0
     - +3.5
     - ``hold12633``, ``input381``, ``hold12632`` (``BUFx2``)
   * - ``u_plane_writer.return_high[0]`` SI, from ``scan_in[14]``
     - -3.3
     - +3.0
     - ``hold13934``, ``input382`` (``BUFx2``)
   * - ``right_write_data[177]`` SI, from ``right_write_data[241]``
     - -1.9
     - +7.2
     - ``hold14728`` (``BUFx2``), then the launching flip-flop ``right_write_data[241]`` (``SDFHx1``)
   * - ``u_reprojector.g_entry[4].value[1]`` SI
     - +2.9
     - +5.4
     - ``place10648`` (``BUFx3``)

The setup slack through every swapped cell is at least 316 ps at FF and 225 ps at SS in ``func``. The six checks
passed (``hold_eco_6/eco_checks.txt``): setup +2.2 ps at SS, hold +3.0 ps at FF, +10.4 ps at TT and +11.4 ps at SS,
the same in ``shift``, and no slew or capacitance violation. The stage took 202 s, and the final report and GDS
604 s.

The check sessions were seen to fail on a bad input: given run 5's routed database without the swaps as the ECO
result, the FF ``func`` check stopped with FLW-0013, hold (``hold_eco_6/eco_check_bad_input.txt``).

A comparison of run 5's ``6_final.odb`` with the variant's, instance by instance (master, location, orientation)
and net by net (wire length and shape count), found the 8 masters changed, no instance moved, added or removed
among 846,397, and no net of 79,062 with a changed wire. That comparison was a script run once and is not in the
repository. Sign-off's ``frozen`` group, with run 5's database as its start, later found the same: logic,
placement, clock tree, pins, pin order, outline and every layer from M1 to M9 and V0 to V9 unchanged, 8 cells
resized and none added, removed or moved, no net rerouted (25 of 25 items). The layout picture of run 5
(``closure_5/routed.png``) therefore stands for this run.

The flow's own final report of the variant gives setup +2.2 ps at its slow corner and hold +3.0 ps at its fast one
(``hold_eco_6/final_timing.txt``).

Sign-off
--------

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` ran in a clean clone of 0249a15 with its ``build`` folder
linked to the flow folder above, so every stage up to the ECO was taken over by content hash. It built the views
from the ECO database (the views check passed every item), ran ``signoff run`` with 12 jobs and ``make
own-checks``, and exited with status 0 after about 51 minutes (``hold_eco_6/signoff_run_0249a15.txt``)::

   SIGNOFF PASS stettler: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``signoff run --release -j 8`` on the same databases, in the working checkout at commit 9c483d0 (records and
documents changed since 0249a15), also passed, 29 groups (``hold_eco_6/release_run_9c483d0.txt``).

The ``[frozen]`` table was then added to the sign-off configuration, so that sign-off itself holds the ECO to the
routed layout. ``make signoff`` in a clean clone of f0d5b20, the same way, and ``signoff run --release -j 4`` in the
working checkout at f0d5b20, side by side, gave (``hold_eco_6/signoff_run.txt``, ``hold_eco_6/release_run.txt``)::

   SIGNOFF PASS stettler: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS stettler: 30 passed; not applicable: antenna, rebuilt, levels, faults

The clones have no lock folder beside them, so ``lock`` was not applicable there, and the release runs in the
working checkout passed it. ``record`` compared the 17 recorded figures with ``runs/signoff.csv`` in the release
runs. This makes commit f0d5b20 release 1.1, which supersedes release 1.0. Every figure below is the same in all
four runs.

.. list-table::
   :header-rows: 1

   * - Group
     - Run 5
     - This run
   * - slack, setup
     - +2.2 ps at SS (``func``)
     - +2.2 ps at SS (``func``), the same path
   * - slack, hold
     - -4.0 ps at FF on 3 endpoints, both modes
     - +3.0 ps at FF (``u_plane_writer.return_high[0]`` SI), +10.4 ps at TT, +11.4 ps at SS, both modes
   * - rtl, equiv, gatesim
     - failed on stale pending rows, passed on a rerun
     - pass (6, 6 and 20 items)
   * - power, ir
     - failed on stale pending rows, passed on a rerun
     - pass: 72.59 mW at TT, the drop within 2% on both rails
   * - lvs, drc, routing, clocks, electrical, structure and the rest
     - pass
     - pass (drc on 107 of 532 windows at the default seed)

The figures written to ``runs/signoff.csv`` are run 5's apart from hold, now +3.0 ps: setup +2.2 ps, 72.59 mW,
11,001 um2 of cell area, 540,018 um of wire, 71,529 synthesized cells, die 49,566 um2, 8.058 cycles per pixel and
a winner latency of 11 cycles.

Own checks
----------

``make own-checks`` passed all 13 in both clones (``hold_eco_6/own_checks.txt``, from f0d5b20), on the ECO database. The scan shift simulation
returned every chain's pattern on the routed netlist with the RVT cells, and the floorplan and scan check passed.
The clock reports equal run 5's to 0.1 ps at every corner (SS 360.5 / 384.7 / 430.8 ps, skew 70.3 ps; TT skew
54.7 ps; FF skew 48.0 ps; SRAM lead 17.0 / 34.1 / 44.1 ps at SS), since no clock cell changed and one swapped
flip-flop's clock pin is the only new load (``hold_eco_6/clock_func_*.txt``). Utilization is 46.23% at the start
and 49.76% final, cell area +18.1% since synthesis. The threshold split is 73,440 LVT, 3,662 SLVT (4.75%) and 8 RVT
of 77,110 cells. The compare-select loop's worst path keeps +118.7 ps at SS with a logic depth of 13
(``hold_eco_6/compare_select.txt``).

The listed own miss was run again on the RTL at commit 27a87ec: ``tests/reset/power_up.sh`` still fails with four
wrong pixels in the first frame (results 1, 3, 5 and 7 of the first segment), as its pending row says. It is not
part of ``make own-checks`` and was not run on the netlists.

What the stage does not do
--------------------------

- It mends hold only where a path has an LVT or SLVT buffer, inverter or launching flip-flop to slow. A miss that
  needs more delay than the swaps give, or a setup or slew miss, still needs new cells and new wires, and the
  rerouting ECO does not converge on this block (runs/, ECO stage).
- The cause of the two scan-in misses is left in the flow: ``flow/hold_margins.tcl`` gives its larger hold
  uncertainty to the clock pins of the registers that capture the stream inputs, ``m_disp_tready`` and ``rst_n``,
  but not ``scan_in[*]``. A rerun from the clock tree with them added was not made, since it takes about six hours.
- The repair times ``func`` at FF alone. The other corners and ``shift`` are checked after it, not repaired, and the
  stage fails rather than mends if they miss.
