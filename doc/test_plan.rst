======================
Stettler-SME test plan
======================

``stettler`` is verified at its ports. The self-checking testbench (``tb/stettler_tb.sv``) plays the cases in
``tests/cases/``, which the reference model generates, into the three input streams and compares every result beat
bit for bit with the model's. It also checks the handshake rules, the event pulses, the latency and throughput bounds
and the reset rules of the Stettler-SME interface, and that a frame's last result is transferred only after one
``evt_issue_last`` pulse for each of its pixels. ``signoff`` runs the bench on the RTL (bench, coverage and mutants)
and on the synthesized and final netlists (gatesim). Our own checks and proofs cover what the bench cannot reach.

Bench runs
----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - What it covers
   * - ``+test=workload``
     - one 1024 x 17 frame with no gaps and no back-pressure; prints ``cycles_per_pixel`` and ``winner_latency`` and
       holds them to 9 and 17, and to 8 + 1/16 cycles per pixel for rows of 512 or more
   * - ``+test=stalls``, seeds 1 to 3
     - three frames back to back at widths 64 and 128 under random source gaps, long starvation and ``m_disp``
       back-pressure, in three mixes
   * - ``+test=borders``
     - extreme slopes and offsets, extreme motion offsets and small disparities at the right border, at widths 64
       and 1024
   * - ``+test=sizes``
     - widths 256 and 64 and heights 11 and 13 back to back, so every row rotation and slot reuse occurs
   * - ``+test=config``
     - clamped widths and heights, seeds 0 and extremes, stray luma and plane beats, misplaced markers and a
       configuration beat inside a frame
   * - ``+test=resets``, seeds 6 and 7
     - a reset in mid-traffic on each stream and on ``m_disp``, at a random delay, after an idle frame and between the
       two luma start beats, each followed by a beat offered on every stream in the first cycle after the reset and a
       frame checked bit for bit
   * - ``+test=idle``
     - 400 idle cycles after the power-up reset, in which no output may be active, then a frame

Resets
------

There is one reset and one clock, so a reset is always applied alone and never meets a transfer between clocks.
Every run begins with a power-up reset of exactly 4 edges, the interface's minimum, and every reset in traffic also
lasts exactly 4 edges. From edge 3 of each reset the bench requires every ``tready``, ``m_disp_tvalid`` and both event
pulses to be low, and no transfer to complete.

The start state of the power-up reset depends on where the runs are made.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Where
     - Start state
   * - ``signoff`` bench and coverage
     - all zeros (Verilator without ``+verilator+rand+reset``), so not a random state
   * - ``signoff`` mutants
     - all ones
   * - ``tests/reset/random_start.sh``
     - every bench run from three random states (``+verilator+rand+reset+2`` with ``+verilator+seed+1`` to ``3``),
       memories included
   * - ``signoff`` gatesim (``make signoff``)
     - every bench run on the synthesized and the final netlist, from three random states and from all ones
   * - ``scripts/reset_x.sh``
     - four-state simulation (Icarus) from all-unknown state with idle inputs, requiring every control output to be
       known from edge 3 on
   * - ``tests/reset/power_up.sh``
     - the configuration run from five chosen power-up states of the frame limits, the left writer's progress and the
       left window buffer (below)

The random-start script and the power-up script build the bench with Verilator on their own. The frame limits
(``u_config.last_row``) and the left writer's progress are not reset, so a power-up ``last_row`` of 2045 or more puts
the reset target's window rows inside the frame, and the left window buffer reads the left-row macros after the reset.
The power-up script runs the bench's ``+test=config +seed=5 +gaps=20 +stall=20`` from five such states, each chosen so
that a read is in flight or granted when the first frame starts, and the bench checks at that frame start that the
state's read really is there, so a state whose timing drifts fails instead of passing without its hazard. It also
fails when a plane read granted at or before the first frame start returns after it. ``make own-checks`` runs the
script on the RTL of the hand-off database, and CI on the patched copy.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - State (``+power_up=``)
     - Read at the first frame start
     - Frozen RTL
     - Patched copy
   * - ``black_in_flight``
     - the black pass's read of row 2047 in flight
     - fails
     - passes
   * - ``red_in_flight``
     - the red pass's read in flight
     - fails
     - passes
   * - ``last_row_2045``
     - the smallest bad ``last_row``, black reads of row 2045 in flight
     - passes
     - passes
   * - ``grant_at_start``
     - a black read granted in the frame-start cycle
     - fails
     - passes
   * - ``all_high``
     - reads of both passes, and a row-above prefetch read of plane macro 0 granted in the three cycles up to the
       frame start. Every limit and progress counter is at its maximum but the plane word, which starts one short,
       since a plane write at the first edge, before the reset, moves it on
     - fails
     - passes

With ``last_row`` at 2045 or 2046 only window rows 0 and 1 of the reset target (image rows -2 and -1 of the first
row) lie inside the frame, and no pixel of the first row uses them, so the stray return is not seen at the ports. A
wrong result needs ``last_row`` at 2047 and a read of window row 2 granted in the cycle before the frame start or in
it, which in this run is a frame start 3, 4, 6 or 7 cycles after the reset. The frozen RTL fails, as it should, and
the delivered RTL is the patched copy. ``make ci`` runs the power-up script, the random-start runs, the four-state reset and the bench on
the patched copy of release 1.2, and the random-start runs and the four-state reset on the frozen RTL. Random starts
reach a state of this kind too rarely to show it.

Formal proofs
-------------

The proofs in ``formal/`` answer the mutants that survive the bench, by showing that a mutant changes nothing at the
ports. They run with SymbiYosys from ``formal/`` (``sby -f window_buffer.sby TASK`` and ``sby -f row_sum.sby``), and
each file has a control task that must fail. Every survivor of the bench has a finished proof. The results, the
assumptions and the lemmas are in runs/, Mutants. On the patched copy (``make eco-formal``) the ``power_up`` task,
which drops the legal-limits assumption, must pass, and ``make ci`` runs it. The other proofs are not part of
``make ci``.
