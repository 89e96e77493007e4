Functional ECO, run 9: the plane-row reads join the patch, and the route runs alone (release 1.2)
=================================================================================================

This run rebuilt release 1.1 from an empty build folder with ``make eco`` and then ran the functional ECO of release 1.2 with
``make patch-eco`` at commit 5b3a6b4, its detailed route on 12 threads with no other large job on the machine, and
signed it off with ``make signoff HANDOFF_RELEASE=1.2`` at commit cfef3cf. Excerpts are in ``function_eco_9/``.

Release 1.1 rebuilt
-------------------

With the build folder empty, ``make eco`` rebuilt release 1.1 from the committed stages, which are unchanged since
f0d5b20. Every figure that run 7 compared came out the same: 71,529 synthesized cells, the hold buffers of the clock
tree and global route steps, 28,342, 3,483, 2,167, 50, 3, 3 and 0 router violations, 540,018 um of wire and 832,278
vias, and the same eight RVT swaps with all six corner and mode checks passing (``function_eco_9/rebuild_1_1.txt``).
The detailed route took 6,508 s on 8 threads, and the whole rebuild 2 h 41 min.

The patch, widened
------------------

The Stettler-SME specification, section Control state that the reset leaves alone, lists one more read pipeline that
power-up state can start before the first frame: the row-above prefetch of candidate select. When the power-up plane
row and word make the row above the reset target count as written, it asks for plane macro 0, and the plane row writer
grants the read. The frozen RTL keeps the writer's read valid bits (``issue_valid``, ``wait_valid``, ``return_valid``)
through the frame start, so a read granted up to that start returns after it. Both passes are then on row 0, which has
no row above, so no result uses the word, but the access is carried into the frame. ``eco/rtl.patch`` now clears those
bits on ``reset | frame_start`` too, as it does the left window buffer's.

The power-up test's ``all_high`` state was meant to make that read, but it never did. A plane write at the first
edge, before the reset, took the plane word from its maximum to 0 and the plane row with it. The state now starts the
plane word one short of its maximum. The bench fails if no plane read is granted in the three cycles up to the first
frame start, or if a plane read granted at or before that start returns after it
(``function_eco_9/power_up.txt``):

.. list-table::
   :header-rows: 1

   * - State
     - Frozen RTL
     - Left-row patch alone (before this run)
     - Patched copy
   * - ``black_in_flight``
     - FAIL, 4 errors
     - PASS
     - PASS
   * - ``red_in_flight``
     - FAIL, 5 errors
     - PASS
     - PASS
   * - ``last_row_2045``
     - PASS
     - PASS
     - PASS
   * - ``grant_at_start``
     - FAIL, 4 errors
     - PASS
     - PASS
   * - ``all_high``
     - FAIL, 6 errors (2 stray plane returns, 4 wrong results)
     - FAIL, 2 stray plane returns
     - PASS

On the patched copy the bench (13 of 13), coverage and mutants (``signoff run signoff/stettler_patch.toml --only
design,bench`` and ``--only coverage,mutants``) pass, and so does the formal task set of the patched copy
(``make eco-formal``: rows, word, slot, high_word, power_up, and control with its expected failure). The cone copy
on the global route found 15 changed points (the nine of run 7 and six in the plane row writer), 18 cells to add, 17
to remove and 46 nets whose pins change. The ECO targets were set from it before the routed database was edited:
at most 36 cells added (the logic and as many antenna diodes), 17 removed, none moved, 10 resized and 79,000 nets
rerouted.

``make own-checks`` now runs the power-up test on the RTL of the hand-off database. With release 1.1's frozen RTL its
line reads ``FAIL power_up: exit status 1, missing 'POWER-UP PASS: rtl'`` (``function_eco_9/own_checks_1_1.txt``, a run
before the database existed, in which the checks that need the database failed as well).

The route, alone on the machine
-------------------------------

The stage of commit 5b3a6b4 keeps the one route that converged in run 8. The session reads the flow's global route of
release 1.1, applies release 1.1's eight RVT swaps first, then the edit, places the new cells with every existing cell
locked, lets the global router route the changed nets incrementally, and runs one detailed route with the flow's
arguments on 12 threads, which routes every signal net from the guides. Nothing else large ran beside it
(``function_eco_9/patch_route.txt``).

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it (run 8's first fallback run, 8 threads)
     - Wire (um)
     - Vias
   * - 0
     - 28,904 (28,879)
     - 542,865
     - 854,951
   * - 1
     - 3,545 (3,594)
     - 540,398
     - 833,574
   * - 2
     - 2,276 (2,306)
     - 540,048
     - 831,625
   * - 3
     - 68 (53)
     - 540,062
     - 831,837
   * - 4 and 5
     - 11 (0 after the 4th)
     - 540,065
     - 831,875
   * - 6
     - 0
     - 540,065
     - 831,874

The detailed route took 5,339 s and the session 1 h 29 min at a peak of 36.0 GB resident, with 0 antenna violations
and no repair round. The 18 new cells moved at most 0.540 um from their loads, and none of the 83,495 kept cells moved.
Release 1.1's route has 540,018 um and 832,278 vias. The fill, the final report with the patch's own extraction, the
hold repair and its checks, and the GDS then took 433, 110 and 407 s.

Timing before and after
-----------------------

The hold repair on the patch's own extraction (``flow/eco.tcl`` at FF in ``func``) swapped three more cells to RVT,
whose hold stood at 1.4 to 2.7 ps, below the repair's margin. Its six check sessions, one a corner and mode, give
(``function_eco_9/eco_checks.txt``, against ``hold_eco_6/eco_checks.txt``):

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup, release 1.1 (ps)
     - Setup, release 1.2 (ps)
     - Hold, release 1.1 (ps)
     - Hold, release 1.2 (ps)
   * - SS, ``func``
     - +2.2
     - +9.3
     - +11.4
     - +13.6
   * - TT, ``func``
     - +131.8
     - +134.4
     - +10.4
     - +9.3
   * - FF, ``func``
     - +189.8
     - +192.5
     - +3.0
     - +3.1
   * - SS, ``shift``
     - +2,863.0
     - +2,861.8
     - +11.4
     - +13.6
   * - TT, ``shift``
     - +3,731.1
     - +3,735.0
     - +10.4
     - +9.3
   * - FF, ``shift``
     - +4,129.3
     - +4,135.5
     - +3.0
     - +3.1

``signoff``'s own slack group gives the same worst figures: setup +9.3 ps at SS and hold +3.1 ps at FF. The
compare-select loop's worst path has +116.7 ps at SS (118.7 ps in release 1.1), at logic depth 13.

Sign-off
--------

A first ``signoff run --only frozen,goals`` on the new database failed the frozen group's placement item on exactly the
17 gates that the edit removes, and nothing else (cells added 18, removed 17, resized 3, moved 0, nets rerouted
38,537, ``function_eco_9/frozen_first.txt``). The ``[frozen]`` table now excepts those 17 by name. ``make signoff HANDOFF_RELEASE=1.2 SIGNOFF_ARGS=--record``
at commit cfef3cf then built the views from the ECO's database and read them back (``function_eco_9/check_views.txt``),
ran the ECO's configuration and the own checks (``function_eco_9/signoff_run.txt``, ``own_checks.txt``), and exited
with status 0::

   SIGNOFF PASS stettler-patch: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``equiv`` and ``rtl`` prove the final netlist equal to the patched synthesis and the patched RTL, and ``gatesim``
passes 20 of 20 runs on both netlists. All 15 own checks pass, the power-up test on the patched copy among them. The
recorded figures are the ``stettler-patch`` rows of ``signoff.csv``. The views' pins match the placed layout's
(``function_eco_9/pin_spans.txt``), and the integration notes' pin table is drawn from them.

Documents
---------

A bench run of a 1024 x 8 frame with every stream offered in every cycle and ``m_disp_tready`` high gave 1,172 cycles
from the configuration beat to the edge that raises the first ``evt_issue_last``, and 22 from the last one to the last
result (``function_eco_9/fill_drain.txt``), where the specification had about 300 cycles in all. Before the first
issue ``s_right`` was taken at 2 beats in 9 cycles. The case and the counting monitor are
``function_eco_9/make_frame.py`` and ``fill_monitor.sv``, run as::

   python3 runs/function_eco_9/make_frame.py model <scratch>/tests/cases
   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module stettler_tb \
     -Mdir <scratch>/obj -o bench tests/models/ICGx1_ASAP7_75t_L.v rtl/models/*.sv <design.json's files> \
     tb/stettler_tb.sv runs/function_eco_9/fill_monitor.sv
   cd <scratch> && ./obj/bench +test=frame_1024x8 +seed=1 +gaps=0 +stall=0 +period_ns=0.889

with ``bind stettler_tb fill_monitor u_fill_monitor ();`` in the monitor's file. The specification's fill and drain
paragraph now gives these figures.

CI
--

``.ci/run`` in a fresh clone with an empty HOME passed 15 of 15 steps on 2943c06 (the patch, the test and the stage
before the release documents) and on 7fd774e (the release commit).

Not done
--------

- ``make signoff`` ran in the working checkout, on stages built there from an empty build folder, and again in a fresh
  clone of 7fd774e whose build folder linked to that build, so that no stage was redone (SIGNOFF PASS, 29 passed, the
  lock group not applicable in the clone, 15 of 15 own checks, ``function_eco_9/signoff_clone.txt``). A run from a
  fresh clone that rebuilds every stage (about 5 hours here) was not made.
- ``signoff drc`` ran on the default seed's 107 windows of release 1.2's GDS. The four further seeds of run 8 ran on
  release 1.1's GDS and were not repeated.
- ``signoff run --release`` was not run on release 1.2's configuration.
- Release 1.1's own configuration (``signoff/stettler.toml``) was not run again. ``make signoff`` now runs the hand-off's
  configuration only.
- The mutant survivors' proofs in ``formal/`` ran on the frozen RTL. On the patched copy only the window buffer's tasks
  ran (``make eco-formal``). The scan inputs' own hold slack at FF was not read apart.
