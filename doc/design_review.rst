==========================
Stettler-SME design review
==========================

The plan was worked through concrete cases, and every fault that a case could show is listed here with its fix, or the
reason for none, and the test or run that covers it. No requirement was eased to make a case pass. The fixes are part
of the Stettler-SME specification and the Stettler-SME interface, and the bench run names are those of the testbench.

Severity is one of three grades.

- Serious means wrong results, a hang, or a sign-off check that cannot pass.
- Minor means a fault confined to part of the parameter range, or a figure that would be misread.
- Note means a cost or a margin that the plan had to account for.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R1
     - Neighbour planes were scored at their own pixel's disparity. Pixel (300, 101) takes the winner a = 0, b = 64,
       c = 320 from the pixel above and samples at 20.0 pixels instead of 20.25, so slanted surfaces never spread.
     - serious
     - Candidate select re-expresses every neighbour's plane at the scored pixel, in one extra pipeline cycle, and the
       winner keeps the re-expressed plane.
     - ``+test=workload`` and ``+test=borders`` (slanted fields, both slope signs up to 255 and -256), mutants in the
       re-expression adder
   * - R2
     - Slice j was fixed over macro j, but row r lives in macro r mod 5. At y = 8 the slice over macro 0 holds row 10,
       so it applies b x (-2) with the wrong left row. Routing every macro to every slice needs 1,280 wires where only
       731 M6 tracks cross the macro row.
     - serious
     - Slice k is bound to macro k and derives its window row from each candidate's y, because rows overlap. The plane
       macro of the row above is chosen per pixel from the row's parity.
     - ``+test=sizes`` (at least ten rows with b nonzero, so every rotation and row overlap occurs), global route
       estimate in runs/, Placement 1 (no overflow). The routed congestion map is still to come.
   * - R3
     - The last right-row word was never written. At width 1024 word 63 needs pixel 1039, so red pixel (1010, 0) at
       zero disparity waits for it forever.
     - serious
     - The writer writes the last word at the row's last beat, filling the pixels past the row with copies of the last
       pixel, which also gives the right-edge clamp.
     - ``+test=borders`` (right border with small disparity, widths 64 and 1024)
   * - R4
     - The in-place release rule never freed words 46 to 62 at width 1024, nor any word at width 256 or less, so the
       block hung at row 3. At a frame change the new rows also landed on the old frame's last rows.
     - serious
     - A word is released when the last pass that reads the old row has passed it or has finished that row. Frames do
       not overlap (R13, R14). Narrow rows lose a few cycles a row, which the specification derives.
     - ``+test=sizes`` (widths 64 and 256, heights 11 and 13, frames back to back), ``+test=stalls``
   * - R5
     - ``scan_en`` was held by case analysis in both modes, so no path from it was timed, which the sign-off
       constraint checks reject.
     - serious
     - ``func`` holds ``scan_en`` at 0. ``shift`` leaves it free with its 4 ns budget and times shift and capture
       paths at 10 ns.
     - sign-off timing in ``func`` and ``shift``, scan shift simulation through every chain, planned
   * - R6
     - A control register behind a stopped clock gate never sees the synchronous reset, for example a
       configuration-valid flag when no configuration beat arrives during the reset, and keeps its power-up value.
     - serious
     - No reset state sits behind a clock gate unless the leaf reset is ORed into the gate's enable.
     - ``+test=idle``, four-state reset simulation with idle inputs, planned, gate-level runs from random starts
       at sign-off
   * - R7
     - With a registered reset tree and registered ``tready``, ``tready`` stayed high for d + 1 cycles after ``rst_n``
       fell, and a beat could be accepted on the edge that clears its skid buffer.
     - serious
     - Each ``tready`` is ANDed with the inverse of its own skid buffer's leaf reset. The interface states the edge at
       which the reset takes effect and its minimum length of 4 edges.
     - ``+test=resets`` (reset in mid-traffic on every stream, no transfer while in reset, a transfer in the first cycle
       after)
   * - R8
     - At width 7 the window sum reaches 1085. Saturating before the compare makes 1085 and 1030 tie at 1023, and the
       earlier, worse candidate wins.
     - minor
     - The compare uses the unsaturated sum, whose width follows ``WINDOW_WIDTH``. Only the output cost saturates.
     - reference model self-check ``wide winner`` at width 7 (1,085 against 1,060, seen to fail with a saturating
       compare), run in CI. The bench runs width 3, where the sum stays below 466.
   * - R9
     - A zero LFSR seed locks the LFSR at zero, so a red pixel's three perturbations are equal.
     - minor
     - A zero seed is replaced by 32'h1D87_2B41.
     - ``+test=config`` (seed 0)
   * - R10
     - A plane word holds four winners and the macro has no write mask, so black pixel 1's winner reaches the plane
       macro 27 cycles after its last issue. An event fired at compare-select would read 10 cycles and hide that.
     - minor
     - A winner is readable once it is in the store that candidate select reads, the red winner buffer or the packing
       register until its word is written, and ``evt_winner`` fires there.
     - ``+test=workload`` (latency of every pixel, red and black, the largest reported as ``winner_latency``)
   * - R11
     - The sign-off size check allows 1.5 times ``cells``, so the limit of 100,000 admits 150,000 synthesized cells.
     - minor
     - None. The limit is twice the estimate on purpose, because synthesis settings alone move the count by half.
       ``WINDOW_WIDTH`` is still set to come nearest the estimate of 50,000.
     - runs/, Trial synthesis (70,686 cells at width 3, 87,535 at 5, 104,393 at 7)
   * - R12
     - The fakeram inputs need 50 ps of hold at every corner. Five buffers on each of about 1,800 inputs would add about
       9,000 cells.
     - note
     - The macros' clock pins are tapped about 40 ps ahead of the registers that drive them, and hold buffers take only
       what remains.
     - clock tree run record (runs/), with macro clock arrival against the driving registers, hold buffer count and
       macro input hold slack at FF, planned
   * - R13
     - Frame A is 1024 x 768 and frame B 640 x 480. B's luma can arrive while B's configuration still waits behind A's
       last planes, so the writer cuts B's rows at 1024 pixels and all of B is misaligned. An early configuration can
       also change the width under A's unfinished pixels.
     - serious
     - The block processes one frame at a time. Luma ``tready`` stays low until the frame's configuration is accepted,
       and the next configuration is accepted only after the frame's last result has been transferred.
     - ``+test=config`` (size changes between frames, luma offered before the configuration), ``+test=sizes``,
       ``+test=stalls``
   * - R14
     - With row counters running freely across frames, a 768-row frame leaves the next frame's row 0 in right macro 3,
       while the slices derive the window row from the frame's y. Slice 3 then drops row 0 as outside the image and
       slice 0 compares left row 0 with right row 2.
     - serious
     - Every row counter restarts at 0 when a frame starts. Frames never overlap, so frame row r is always in right
       macro r mod 5 and left slot r mod 6.
     - ``+test=sizes`` (back-to-back frames with heights that are not multiples of 5 or 6), ``+test=config``
   * - R15
     - A reset between the two luma streams' first beats of a frame leaves one stream a frame ahead of the other for
       good. Nothing in the streams identifies a frame, and the plane stream can slip in the same way.
     - serious
     - None in the block. The interface requires every source to restart at a frame boundary after a reset, and the
       block does not realign sources that do not.
     - ``+test=resets`` (reset between the two luma start beats, sources restart, the next frame is checked bit for bit)
   * - R16
     - Candidates whose source pixel lies outside the frame were undefined (the three above candidates in row 0, and
       neighbours at x = 0 and x = W - 1). Skipping them, filling them with perturbations, or reading the plane macro,
       which in row 0 still holds the previous frame's last row, give different winners that then spread down the frame.
     - serious
     - Such a candidate is the pixel's own reprojected plane, not re-expressed. All eight slots are still issued, and
       the tie rule keeps the duplicate from winning.
     - ``+test=borders``, and the reference model's definition in the interface, section Candidates

The following budgets were recomputed from the plan and found consistent.

- One read per window row covers every candidate (at most 10 pixels at width 5 and 14 at width 7, within the 17 that
  a word always covers).
- The left-slot and plane-macro schedules need no extra storage.
- A pixel takes 8.06 cycles at width 1024.
- The 11-cycle pipeline meets the latency bound of 17.
- The macros and pins fit at a starting utilization of 46%.
- The SRAM read timing, the port budgets and the M7 bands hold.

Functional ECO of release 1.2
-----------------------------

The plan for the functional ECO on release 1.1's routed database was worked through in the same way before the ECO
ran. The fault that it mends is listed first.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E0
     - Power-up ``last_row`` of 2047 and left row writer progress at row 2047. The left window buffer's reset target
       (row and column 0x7FF) has window rows 2045 to 2047 inside the frame and already written, so it reads the
       left-row macros after the reset. If the first frame starts while the read of row 2047 is in flight, the
       return is taken as a word of the frame's first target. In the bench's configuration run four black pixels of
       the first frame are wrong.
     - serious
     - A frame start clears the buffer's read pipeline (``issue_valid``, ``wait_valid`` and ``return_valid`` of each
       macro), so a read made before a frame start never answers a word of the frame. This holds from any power-up
       value of the limits and the progress, and adds one term to nine registers' reset. The limits and the
       progress stay unreset, because every reader loads or clears them at the frame start.
     - ``tests/reset/power_up.sh`` from every listed power-up state (fails on the frozen RTL, passes on the patched
       copy), the formal ``power_up`` task on the patched copy without the legal-limits assumption
   * - E1
     - The ``[frozen]`` placement item counts a removed cell of the start database, so a sweep of dead gates fails it,
       while an ``except`` entry for a new cell matches nothing.
     - serious
     - ``except`` lists the swept cells from the ECO script's own list, with the reason. Goals bound the cells removed
       as well as the cells added.
     - ``signoff run`` frozen group on the ECO database
   * - E2
     - ``last_row`` and ``frame_height`` are clocked through ``u_limit_gate`` and ``u_size_gate``. A reset added only
       in their D cones never loads while the gate is closed, so the netlist keeps the power-up value and ``equiv``
       fails.
     - serious
     - The chosen fix resets no register behind a clock gate, so no gate enable changes. The ECO script compares
       every gate enable of the patched synthesis with the database's and would rebuild a changed one, leaving the
       clock tree as it is.
     - ``signoff run`` equiv and rtl groups, the ECO script's list of changed points
   * - E3
     - CI counts each failed step, so running the power-up test on the frozen RTL, where it must still fail, fails
       every landing. A proof task kept under ``expect fail`` errors once the fix makes it pass.
     - serious
     - CI runs the power-up test, the bench and the reset tests on the patched copy only. ``make own-checks``, and
       so ``make signoff``, runs the power-up test on the RTL of the hand-off database, so it fails while the
       delivered layout has the fault. The patched design's proof task has no ``expect fail`` and lives with the
       patch.
     - ``make ci`` on every landing, the patched design's proof log, the own checks' ``power_up`` line
   * - E4
     - The router also moves neighbouring nets and clock trunks, and clearing a pin-access stop destroys the wires
       of untouched nets, so a rerouted-net bound taken from the changed pins alone fails. Any reroute moves slack
       by several picoseconds against +2.2 ps of setup and +3.0 ps of hold.
     - serious
     - The reroute bound allows for neighbouring and clock nets, and a separate bound is written before any fallback
       runs. The stage ends with the threshold-swap hold repair and the six corner and mode checks on its own
       extraction.
     - The ECO stage log, the frozen figures, ``signoff run`` slack group
   * - E5
     - ``5_2_route.odb`` is the database before the hold ECO's eight RVT swaps. An ECO started there brings back run
       5's three FF hold misses (-4.0, -3.3 and -1.9 ps).
     - serious
     - The ECO's edit starts from the flow's global route, which has release 1.1's placement and tree, with release
       1.1's eight swaps applied in the session before anything else, and the hold ECO's swap runs again after the
       route.
     - ``signoff run`` slack group, and the frozen group against release 1.1's database (both pass on release 1.2,
       run 9); the stage's swap step, seen to fail on an unescaped name and then to apply all eight swaps
   * - E6
     - Power-up plane row and word that make the row above the reset target count as written. The row-above prefetch
       then reads plane macro 0 after the reset, and the plane row writer keeps its read pipeline through the frame
       start, so a read granted up to the first frame start returns after it. Both passes are on row 0 then, which
       has no row above, so no result uses the word, but the access is carried into the frame.
     - moderate
     - A frame start clears the plane row writer's read pipeline in the same way as the left window buffer's (six
       more registers).
     - ``tests/reset/power_up.sh`` state ``all_high``, which fails when a plane read granted at or before the first
       frame start returns after it, and when no such read is made (fails on the frozen RTL and on the patch without
       this fix, passes on the patched copy)
