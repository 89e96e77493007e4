==========================
Stettler-SME specification
==========================

Design
------

Stettler-SME refines a stereo disparity field by temporal PatchMatch. Every pixel of a frame gets eight candidate
planes, each candidate is scored with a slanted 5-row window cost between the rectified left and right images, and the
cheapest is kept. The block, ``stettler``, is hardened as one flat ASAP7 block with a single clock ``clk`` at 1.125 GHz
(889 ps) and ten SRAM macros. The SoC carries two instances, one for each stereo camera pair.

Ports, stream formats, the frame protocol, the reset and the bit-exact function are defined in the Stettler-SME
interface. This document gives the micro-architecture, its budgets and the physical plan. Where the two overlap, the
interface is the definition.

The data flows through these units (instance names as in the RTL):

- ``u_left_skid``, ``u_right_skid`` and ``u_plane_skid`` are registered skid buffers on the three input streams, and
  ``u_disp_skid`` on the result stream. No ``tready`` is combinational from another port.
- ``u_config`` runs the frame protocol and latches the frame's width, height, motion offset and LFSR seed.
- ``u_left_writer`` stores left rows in six slots over three 256x64 macros, and ``u_left_window`` supplies the
  5 x ``WINDOW_WIDTH`` left window of the pixel being issued.
- ``u_right_writer`` builds 32-pixel words at 16-pixel steps from ``s_right`` and writes them into five 64x256 macros,
  one image row per macro.
- ``u_reprojector`` moves each previous-frame plane by the motion offset and makes three perturbation planes per pixel
  from a 32-bit LFSR.
- ``u_sequencer`` runs each row as a red pass (x + y even) and a lagging black pass and issues one candidate per cycle.
  ``u_candidate_select`` builds each candidate and re-expresses it at the scored pixel.
- ``u_slice_0`` to ``u_slice_4`` (``row_slice``) each own one right-row macro and compute one window row's cost.
- ``u_window_sum`` adds the five row sums, and ``u_compare_select`` keeps the running minimum.
- ``u_plane_writer`` packs winners into the two 256x128 plane macros, and ``u_reorder`` returns results to raster order.
- ``u_reset`` is the reset tree.

The block processes one frame at a time. A pixel is issued only when every input it needs is present and its result
has a reserved slot in ``u_reorder``, so nothing after issue ever stalls and the latency is fixed. Each pixel's eight
candidates are issued in eight consecutive cycles, in the fixed order of the interface, section Candidates, because ties
keep the earlier candidate.

The window has 5 rows and ``WINDOW_WIDTH`` columns. ``WINDOW_WIDTH`` is odd and allowed from 3 to 7, with
throughput unchanged. It was planned at 5 against an estimate of 50,000 cells. Trial synthesis gave 70,686 cells at
width 3, 87,535 at 5 and 104,393 at 7 (runs/, Trial synthesis), so the design uses width 3, the nearest, and the
planned size is corrected to about 71,000 cells. Figures below are given for width 3 where they depend on it, with
other widths in parentheses where useful. The specification's cell limit is 100,000, with 1.5 times that allowed at
synthesis, because synthesis settings alone move the count by half.

Pipeline and latency
--------------------

Every candidate passes the same stages, one per cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Cycle
     - Stage
     - Unit
   * - 0
     - issue, candidate select into the candidate register
     - sequencer, candidate select
   * - 1
     - re-expression at the scored pixel into the broadcast register
     - candidate select
   * - 2
     - per-row disparities, sample positions and word address into the macro address registers
     - row slices
   * - 3
     - right-row macro read, ``rd_out`` captured at the macro pins
     - macros, row slices
   * - 4, 5
     - span shift and sample select
     - row slices
   * - 6
     - interpolation
     - row slices
   * - 7
     - absolute difference, rounding and truncation
     - row slices
   * - 8
     - row sum register
     - row slices
   * - 9
     - window sum register
     - window sum
   * - 10
     - compare-select into the winner register
     - compare-select
   * - 11
     - winner in the winner store, readable by its neighbours
     - plane row writer

A winner is readable once it is in the store that candidate select reads, which is the red winner buffer for the black
pixels beside it and the plane row writer's packing register until its word is written. A pixel's winner is readable
11 cycles after its last candidate is issued, against the requirement's bound of 17. The 6 spare cycles are kept for wire stages in the gather
network where placement shows a need, most likely one ahead of cycle 2 for the broadcast to the slices. The latency is
seen at the ports as the distance between a pixel's ``evt_issue_last`` and ``evt_winner`` pulses (the interface,
section Event outputs).

Red-to-black lag
~~~~~~~~~~~~~~~~

A black pixel's last candidate is its red-right neighbour's winner, so that winner must be readable by the cycle in
which the black pixel's slot 7 is issued. Red and black pixels alternate in the issue order, 8 cycles each. If black
pixel x comes n pixel slots after red pixel x + 1, its slot 7 is issued 8n cycles after the red pixel's slot 7, and we
need 8n >= 11. Since n is odd in an alternating order, the smallest lag is n = 3, which leaves 13 cycles of margin. In
the issue order, black pixel x follows red pixel x + 3 directly::

   ... R(x+1)  B(x-2)  R(x+3)  B(x)  R(x+5)  B(x+2) ...

The same lag holds for any latency up to 24 cycles, so adding wire stages up to the bound of 17 does not change it.
The red-left candidate (slot 6) comes from a red pixel issued two slots earlier still. At the end of a row the last
black pixels issue back to back without a gap, because each is at least 16 cycles behind the red pixel it needs, and at
the start of a row the first red pixels run ahead until the first black pixel is ready.

Throughput
----------

Each of the five right-row macros is read in every issue cycle, once for each candidate. A right-row word write
therefore needs a cycle with no issue (a bubble), in which its address and data reach the macro at the stage where a
read address would, so reads and writes keep issue order. A row of W pixels brings W/16 word writes, so the cost is
1/16 cycle per pixel at every width.

At W = 1024 that is 64 bubbles per row, and a pixel takes 8 + 64/1024 = 8.06 cycles against the limit of 9, a margin
of 10%. Left-row and plane-row traffic uses other macros and hides under the issue cycles.

Rows overlap at their boundary. The red head of row y + 1 needs word 0 of row y + 3, which overwrites row y - 2 in
place, and row y - 2 is last read by row y. Word k of the old row is released once every pixel of row y that can still
be issued lies beyond 16k + 291, or row y is fully issued. At widths above about 290 pixels the next row's head
therefore starts while the current row's tail is still being issued, and no cycle is lost. A narrower row must wait
until the row above is fully issued and the first write bubble has passed, which costs a few cycles a row. At W = 64 a
row takes 8 x 64 + 4 = 516 cycles against 576 at the limit, so the release may take up to 60 cycles a row before the
limit is at risk. We expect about 8.1 cycles per pixel there.

Because frames do not overlap, each frame starts with a fill and ends with a drain. Row 0 can start once rows 0 and 1
and the first word of row 2 of ``s_right`` have arrived, W/4 + 4 beats. With no pixel issued, ``s_right`` is taken at
about 2 beats in 9 cycles, because the writer holds one word until its write bubble reaches the macro, so at W = 1024
the first pixel is issued about 1,170 cycles after the configuration beat and the last result leaves about 22 cycles
after the last issue, under 0.02% of the frame. A bench run of a 1024 x 8 frame with every stream offered in every
cycle gave 1,172 and 22 cycles (runs/, Functional ECO, run 9).

The frame rate follows from these figures.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity (1024 x 768 at 120 frames/s, 1.125 GHz)
     - Value
   * - pixels per frame
     - 786,432
   * - cycles per frame period
     - 9,375,000
   * - cycles per pixel available
     - 11.92
   * - busy cycles per frame at 8.06 cycles per pixel
     - 6,340,608 (67.6% of the period)
   * - blanking margin at 8.06 cycles per pixel
     - 3,034,392 cycles (2.70 ms, 32%)
   * - busy cycles per frame at the limit of 9
     - 7,077,888 (75.5% of the period)
   * - highest frame rate at 8.06 cycles per pixel
     - 177 frames/s

At 8.06 cycles per pixel the streams are lightly loaded. ``s_left`` and ``s_right`` carry one beat per 8 pixels (one
every 64.5 cycles), ``s_plane`` one beat per 2 pixels (one every 16.1 cycles) and ``m_disp`` one beat per pixel.

The testbench reports two figures from the run ``+test=workload``, a 1024-pixel-wide frame with no starvation and no
back-pressure.

- ``FIGURE cycles_per_pixel`` is the number of cycles between the 2W-th and the (H - 2)W-th ``evt_issue_last`` pulse,
  divided by the pixels issued in between, so only whole rows in the steady state count. The limit is 9.
- ``FIGURE winner_latency`` is the largest distance in cycles from an ``evt_issue_last`` pulse to the matching
  ``evt_winner`` pulse, pairing the k-th of each. The limit is 17.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 50

   * - Instances
     - Macro
     - Word
     - Contents
   * - ``u_right_ram_0`` to ``_4``
     - fakeram7_64x256
     - 256 bits
     - frame row r in macro r mod 5, word k holds pixels 16k to 16k + 31
   * - ``u_left_ram_0`` to ``_2``
     - fakeram_256x64
     - 64 bits
     - six row slots, frame row r in slot r mod 6, slot s in macro s/2 at address (s mod 2) x 128 + word
   * - ``u_plane_ram_0``, ``_1``
     - fakeram_256x128
     - 128 bits
     - winners of frame row r in macro r mod 2, word m holds pixels 4m to 4m + 3

The bit layout of each word is given in the interface, section Memory layout. Every row counter restarts at 0 when a
frame starts. Frames never overlap, so a new frame's rows only replace rows of a finished frame.

Right rows
~~~~~~~~~~

While row y is scored, the five macros hold rows y - 2 to y + 2, and the incoming row y + 3 overwrites row y - 2 word
by word behind the last pass of row y, under the release rule of the section Throughput. Word k is written once pixels
up to 16k + 31 have arrived. At a row's last beat the last word (k = W/16 - 1) is written with the pixels past the row
filled with copies of the last pixel, which also gives the right-edge clamp. Each macro is read once per candidate
(8 reads per pixel) and written once per 16 pixels of the row it receives. With the write bubbles it is busy in every
cycle.

Left rows
~~~~~~~~~

While row y is scored, five slots hold rows y - 2 to y + 2 and the sixth receives row y + 3. That slot held row y - 3,
whose last reader is row y - 1, so row y + 3 may be written as soon as row y - 1 is fully issued and its left window
fetched, early in row y. Row y + 3 is first needed by row y + 1. The left stream therefore has about a row's time for
every row, and the slots need no word-by-word release, unlike the right rows. Each pass reads every word of the five
window rows once, so the three macros together see 1.25 reads and 0.125 writes per pixel. The busiest macro holds two
window rows and sees at most 0.5 accesses per pixel against 8.06 cycles. A read takes three cycles from grant to the
returned word. A frame start drops every read still in flight, so a read made before the frame, such as one prompted
by power-up limits, never answers a word of it.

Plane rows
~~~~~~~~~~

Row y's winners are written to macro y mod 2, which holds row y - 2, while macro (y - 1) mod 2 holds the row above. Two
macros suffice. Word m of row y is written only after pixels 4m to 4m + 3 of row y have winners, and pixel 4m + 3 of
row y needs the winners of pixels 4m + 2 to 4m + 4 of row y - 1, which include both colours. Both passes of row y - 1
have therefore been issued through pixel 4m + 3 and pixel 4m + 4 is issued too, and these are every pixel of row y - 1
that reads word m of row y - 2. Each pass reads every word of the row above once (0.5 reads per pixel on one macro), and
the packing register writes one word per 4 winners (0.25 writes per pixel on the other). A frame start drops every
read of the row above still in flight, as it does the left-row reads.

One read per window row
~~~~~~~~~~~~~~~~~~~~~~~

Every window row of every candidate is served by a single read of one macro. Along a window row, consecutive columns
differ by a in the disparity's numerator, with a from -256 to 255. After rounding, d16 therefore changes by -16 to 16
from one column to the next, and the clamps only shrink that step. The sample position p16 = 16(x + i) - d16 thus never
decreases and steps by 0 to 32, again shrunk by its clamp. Over the 2h steps of a row (h = (``WINDOW_WIDTH`` - 1)/2)
p16 rises by at most 64h, so all samples, with the extra pixel that interpolation reads, lie within pixels p_first to
p_first + 4h + 1, where p_first is the integer position of the first valid column. That is 6 pixels at width 3, 10 at width 5
and 14 at width 7. Word k = p_first >> 4 starts at or below p_first and ends at 16k + 31 >= p_first + 16, so it covers the row
at every width up to 7 with at least 3 pixels to spare. Since p_first <= W - 1, k <= W/16 - 1 and the word exists.
Columns left out at the image border are left out for every candidate alike, so a border never asks for two words.

Word widths
-----------

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - Quantity
     - Range
     - Bits
   * - slopes a, b
     - -256 to 255
     - 9, signed
   * - offset c
     - 0 to 4095
     - 12
   * - reprojection term a dx + b dy
     - -32,640 to 32,768
     - 17, signed
   * - re-expression term a(x - xs) + b(y - ys)
     - -512 to 511
     - 10, signed
   * - disparity numerator 16c + a i + b j
     - -1,280 to 66,800 (width 7)
     - 18, signed
   * - d16 after clamping
     - 0 to 4095
     - 12
   * - p16 before clamping
     - -4,095 to 16,368
     - 15, signed
   * - p16 after clamping
     - 0 to 16(W - 1)
     - 14
   * - p, f
     - 0 to 1023, 0 to 15
     - 10, 4
   * - 16L and R16
     - 0 to 4,080
     - 12
   * - term
     - 0 to 31
     - 5
   * - row sum
     - up to 31 x ``WINDOW_WIDTH`` (217 at width 7)
     - 8
   * - window sum, ``SUM_BITS``
     - up to 465, 775, 1,085 at widths 3, 5, 7
     - 9, 10, 11
   * - output cost
     - 0 to 1023
     - 10
   * - pixel x, y
     - 0 to 1023
     - 10 each
   * - frame width and height
     - 64 to 1024, 8 to 1024
     - 11 each
   * - candidate broadcast (plane, x, y, valid)
     -
     - 51
   * - left window (5 x ``WINDOW_WIDTH`` pixels)
     -
     - 120 at width 3

The compare uses the unsaturated window sum, so saturation can never make two candidates tie. Only the output cost is
saturated at 1023, which can happen at width 7 alone.

Clocking, reset and scan
------------------------

There is one clock, ``clk``, entering at the middle of the north edge. The tree is built for the slow corner with LVT
buffers. Register banks with an enable (pipeline data registers qualified by their valid bit, banks of 8 flip-flops or
more) are gated through ``clock_gate``, a wrapper around the kit's ICG cell whose test enable is ``scan_en``.

The macros' clock pins are taken off the clock net before the tree is built and joined to it afterwards at points about
40 ps earlier than the registers that drive the macros' inputs. The fakeram inputs need 50 ps of hold at every corner,
and buffering that away would cost about five buffers on each of about 1,800 macro inputs. With the early tap the hold
buffers take only what remains, the read path gains 40 ps, and the address and write paths, which have about 700 ps of
slack, give 40 ps.
A tap that the tree leaves short of its lead is allowed. Hold on that macro's inputs is then met by hold buffers
inserted at the clock tree stage, and the read path, which needs no lead, keeps over 500 ps of slack. Sign-off timing
checks both at every corner, so the lead itself is a target for the buffer count, not a limit.

``rst_n`` is synchronous to ``clk``. It is registered once at the port and fanned out through one leaf register per
unit group, placed beside its group, so the tree has depth 2 and every reset path gets a full cycle. The reset takes
effect at the third rising edge, counting the first edge at which ``rst_n`` is low, and ``rst_n`` must stay low for at
least 4 consecutive rising edges (the interface, section Reset). One edge of leaf reset clears every control register,
so the minimum carries three edges of margin. Only control state is reset. Data registers and memories are not, and no
result depends on their contents after a reset. A register bank that holds reset state is never behind a clock gate,
or has its leaf reset ORed into the gate's enable, because a synchronous reset does nothing while the clock is stopped.
Each ``tready`` is its skid buffer's register ANDed with the inverse of that buffer's leaf reset, so no beat is
accepted while the logic behind the port is in reset.

Control state that the reset leaves alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the 12,581 flip-flops of the RTL, 389 are cleared by the reset. Yosys lists the rest (``proc``, ``flatten`` and
``opt_dff`` on the design's sources), and 67 groups of them feed a control signal directly. Each is listed below with
the reason that its power-up value never reaches a result. After a reset the block waits for a configuration with both
passes done and the luma windows closed, and every path to the first frame passes SETUP, which loads the sizes, and
START, which loads the limits and is the frame start.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Registers
     - Loaded or cleared
     - Why the power-up value never reaches a result
   * - ``u_config`` configuration fields, ``width_words``, ``frame_height``, ``frame_seed``
     - configuration beat, SETUP
     - Read by the passes, the luma windows and the LFSR only after the frame start.
   * - ``u_config.last_row``, ``last_beat``, ``u_left_writer.left_row``, ``left_beat``
     - frame start
     - Before the first frame they can make the left window buffer read (``last_row`` of 2045 or more). A frame start
       drops every read in flight.
   * - ``u_config.last_word4``, ``u_plane_writer.plane_row``, ``plane_word``, ``u_candidate_select.g_above[*].word_low``
     - frame start, retarget
     - Before the first frame they can make the row-above prefetch read plane macro 0. A frame start drops every read
       in flight.
   * - ``u_config.last_word16``, ``last_column``, the plane counter, both luma windows' counters
     - frame start
     - Read only with a pick, a load, a luma or plane store or a result handshake, none of which happens before the
       frame start.
   * - ``u_left_writer`` pop position, ``u_right_writer`` progress, ``u_sequencer`` pass pointers and sequence
       numbers, ``u_reprojector`` counts, ``u_reorder`` output position, ``u_plane_writer.plane_seq``
     - frame start
     - Every reader is qualified by ``pass_done``, a luma or plane store or ``output_left``, which the reset sets or
       clears.
   * - ``u_left_window`` ``word_low`` and ``row_slot``
     - retarget
     - No retarget while the passes are done. Before the first frame they only choose which words the stray reads
       fetch, and a row slot of 6 or 7 names no macro.
   * - Macro addresses, write addresses, pipeline tags and data, the reorder store, skid data
     - with their valid bit
     - Each is used only with a valid bit, chip enable or handshake that the reset clears.
   * - ``u_reset`` port and leaf registers
     - none
     - They are the reset. They are unknown for at most two edges after ``rst_n`` falls, which the minimum reset length
       covers.

No register that the reset clears is behind a clock gate. The sizes, the limits and the configuration fields are,
and each of their gates opens only in a state that the reset reaches through a configuration beat.

Scan covers every flip-flop. After the floorplan, a script on the database swaps each DFFHQN flip-flop for the SDFH scan
flip-flop of the same drive, with its scan enable on ``scan_en``. After global placement the flip-flops are stitched by
location into 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, balanced within one flip-flop. The RTL ties
``scan_out`` low and the stitching replaces the ties. SDFH has only a QN output, so a chain inverts at every stage and
a bit that passes n cells leaves at ``scan_out`` inverted n times. The scan shift simulation takes each chain's
parity into account. The clock gates pass the clock while ``scan_en`` is high, so every register shifts. Shift runs at
100 MHz.

There are two timing modes. ``func`` runs at 889 ps and holds ``scan_en`` at 0 by case analysis. ``shift`` runs at
10 ns and leaves ``scan_en`` free with a 4 ns budget, so that it is timed in some mode and both shift and capture paths
are timed at 10 ns.

Timing
------

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, in both modes, with 5% OCV on cells and nets, 10% on
the fakeram views (which are typical-only), and an uncertainty of 27 ps for setup and 8 ps for hold. Figures that rest
on the fakeram views are estimates, and so is every figure below, since none is measured yet.

Stage budget
~~~~~~~~~~~~

A register-to-register stage has the following budget at SS. The flip-flop figures are from the kit's SDFHx1 LVT table
at light load.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - clock period
     - 889
   * - setup uncertainty
     - -27
   * - clock to QN, derated
     - -73
   * - setup
     - -30
   * - clock skew and clock OCV between the two registers
     - -30
   * - left for logic and wires, derated
     - 729
   * - the same, before the 5% derate
     - 694

We plan 12 to 16 simple gate levels per stage, which leaves 150 to 250 ps for wires. The stages whose timing is not
routine are these.

- Cycle 3, the macro read. ``rd_out`` takes 218 ps, 240 ps derated, and the macro clock arrives 40 ps early, so the
  capture register beside the pins has about 600 ps of slack. ``rd_out`` still goes to that register and nowhere else,
  because the pin's output slew grows from 9 ps at 5 fF to 227 ps at 0.5 pF, and because 256 bits of logic beside the
  pins would crowd the channel.
- Macro inputs. The address, write data and enables have the macro's 50 ps setup and lose the 40 ps of the early tap,
  which still leaves about 700 ps for the write mux and the wire. The longest is the write data bus from the right row
  writer at the west edge to ``u_right_ram_4``, about 220 um. For hold at FF the 40 ps tap and the register's clock to
  QN (about 34 ps) against 50 ps of hold and 8 ps of uncertainty leave about 16 ps before wire delay.
- Cycle 2. The broadcast register drives the five slices, up to about 125 um away, and each slice must form the first
  valid column's disparity, its clamped sample position and the word address in the same cycle. Only the word address
  has to be ready at the end of cycle 2, and the other columns' positions may be finished in cycle 3 while the macro is
  read. If placement still shows a miss, a wire stage is added ahead of cycle 2 from the spare latency.
- Cycle 10, the compare-select loop. It holds a compare of the registered, unsaturated sum (9 bits at width 3)
  against the held best, the first-candidate override, and a select buffered to its 39 loads (the 30-bit plane and the
  9-bit sum), with no other logic in that cycle. The table below gives our estimate. The loop cannot be pipelined, so
  it bounds the frequency of the design even where other stages could be split. Its worst register-to-register paths
  at SS with OCV, with slack and logic depth, are reported at every hand-off.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Compare-select loop at SS (estimate)
     - ps
   * - clock to QN of the sum and winner registers
     - 73
   * - 10-bit compare, strictly smaller
     - 150
   * - first-candidate and valid override
     - 30
   * - select buffering to 39 loads, two stages
     - 70
   * - 2:1 select at each winner bit
     - 35
   * - wires
     - 40
   * - setup and setup uncertainty
     - 57
   * - total, against 889
     - 455

The port budgets are given in the interface, section Port timing. Every port is registered at the edge, which leaves
507 ps inside the block on the luma inputs and 417 ps on the east ports after the setup uncertainty.

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT is the base flavour. Flip-flops, clock gates and clock buffers are LVT. SLVT may replace LVT where a path needs it,
first in the compare-select loop and cycle 2, but at most 28% of the standard cells in the routed design may be SLVT
(taps, fillers and decaps are not counted). RVT may be used where slack allows. The SLVT share is measured after
synthesis and after every layout stage.

Floorplan
---------

Core size
~~~~~~~~~

The core is a rectangle 1.5 times as wide as it is high, at a starting utilization of 46%, counted as synthesized
standard-cell area plus macro area over core area. The low figure leaves room for the M7 reservation and the gather
network. The macro area is 12,696 um2 (5 x 33.25 x 46.8, 3 x 16.72 x 42 and 2 x 16.72 x 84 um). The standard-cell
area comes from synthesis, and with it the core, which is frozen with the RTL. Synthesis of the frozen RTL at width 3
gave 9,206 um2 of standard cells (runs/, Second pass, run 2), so the floorplan script's outline is a core of
267.246 x 178.200 um (47,623 um2, 45.99% starting utilization, aspect 1.500) with a 2.16 um margin, and a die of
271.566 x 182.520 um (49,566 um2). The flow takes this core as a fixed size since then. Synthesis that keeps every
register of the RTL (runs/, Closure pass, run 4) gives 9,318 um2 of standard cells, so the
same core starts at 46.23%. With the outline frozen, the floorplan check accepts a starting utilization within half
a point of 46%.

Macro placement
~~~~~~~~~~~~~~~

Every macro has all its signal pins on its west edge on M4, and its pins face the logic that uses them across a
channel. Macros obstruct M1 to M4 only, so M5 to M7 pass over them.

.. list-table::
   :header-rows: 1
   :widths: 28 12 30 30

   * - Instances
     - Orientation
     - Lower-left x
     - Lower-left y
   * - ``u_right_ram_k/u_macro``, k = 0 to 4
     - R0
     - c + k(33.25 + c)
     - 0
   * - ``u_left_ram_k/u_macro``, k = 0 to 2
     - MX
     - 8 + 24.72k
     - H - 42
   * - ``u_plane_ram_0/u_macro``
     - R0
     - W - 41.44
     - H - 84
   * - ``u_plane_ram_1/u_macro``
     - R0
     - W - 16.72
     - H - 84

W and H are the core's width and height in um. Positions are measured from the core's lower-left corner and snapped to
the row and track grid.

- South edge. The five right-row macros sit in one row, flush with the core's bottom edge, each with a pin channel of
  width c on its west side. The channels share what the macros leave of the core width, c = (W - 166.25)/5, about
  20.2 um at the core width of 267.2 um. Slice k sits in channel k and the band directly above macro k, so the 256-bit read bus never
  leaves its slice. Only the candidate broadcast, the left window, the write bus and the 8-bit row sums cross between
  slices. ``u_window_sum`` and ``u_compare_select`` sit above the middle slice.
- North edge, west. The three left-row macros sit flush with the top edge, each with an 8 um channel on its west side.
  They are mirrored (MX), which brings their clock, address and control pins to the bottom, nearer the core. The left
  row writer and the left window buffer sit below them, near the ``s_left`` pins.
- North-east. The two plane macros sit flush with the top edge, the second flush with the east edge, each with an 8 um
  channel on its west side. In R0 their read data pins are at the bottom, facing the sequencer and candidate select,
  which sit between them and the slices.
- East, lower half. Plane input, reprojector, result reorder and the east ports sit above the macro row.
- West, lower half. The right row writer sits beside the ``s_right`` pins, above the macro row, and drives the write
  bus along the top of the macro row.

Every macro has a 2 um standard-cell keep-out on each side that faces the core, so that rows end cleanly beside it and
get their taps.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 38 8 8 30

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span
   * - west
     - ``s_left_*``
     - 68
     - M4
     - from mid-height up to the left-row macros
   * - west
     - ``s_right_*``
     - 68
     - M4
     - from the top of the macro row up to mid-height
   * - east
     - ``s_plane_*``, ``m_disp_*``, ``evt_issue_last``, ``evt_winner``
     - 139
     - M4
     - from the top of the macro row up to the plane macros
   * - north
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 35
     - M5
     - within 10 um of the centre

The east span is about 31 um at the estimated core size, which gives each pin about 0.22 um, more than four M4 tracks.
Bus bits are placed in order.

Routing layers
~~~~~~~~~~~~~~

Signals use M1 to M7. On M7, which runs vertically at a 64 nm pitch, one track in three is reserved for the
camera-to-encoder buses that cross the block. We reserve bands of 32 tracks (2.048 um) at a pitch of 96 tracks
(6.144 um), across the full die height. Band n covers tracks 96n + 32 to 96n + 63, so x runs from 2.032 + 6.144n to
4.080 + 6.144n um from the die's origin, half a pitch either side of its 32 tracks. Neither signals nor power straps use
the bands, and the block's LEF abstract leaves them free. The die of 271.566 um holds 44 bands. Long horizontal buses (the write bus and the
broadcast) run on M4 and M6, and M5 and the free M7 tracks carry the vertical ones.

Power grid
~~~~~~~~~~

M8 and M9 carry power from the top, and the block's supply pins are on M9.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - horizontal
     - rails along the standard-cell rows
   * - M5
     - vertical
     - straps 0.12 um wide every 2.16 um
   * - M6
     - horizontal
     - straps 0.288 um wide every 4.32 um
   * - M7
     - vertical
     - one strap 0.544 um wide in the middle of each free gap between bands, VDD and VSS in alternate gaps
   * - M8
     - horizontal
     - straps 1.6 um wide, a VDD and VSS pair every 21.6 um to start with
   * - M9
     - vertical
     - straps 1.6 um wide, a pair every 24.576 um (four band pitches) to start with, carrying the supply pins

Over each macro a macro grid of M5 straps lands on the macro's M4 supply pins and joins the M6 straps. The via arrays
between M6 and M7 and between M8 and M9 are spaced wider than the tool's default to meet the kit's via spacing rules.
The static drop limit is 2% of the supply on each rail, measured from the M9 pins. The analysis takes 1.5 mW for each
64x256 and 256x64 macro and 2.5 mW for each 256x128 (17 mW in all), and the standard cells' power from the activity of
``+test=workload``. The M8 and M9 pitches are starting values, and the first static drop analysis settles them.

Status of the figures
---------------------

The cell count, the core size and the chain length are measured (runs/, Trial synthesis and Placement 1). Latency
(11 cycles) and throughput (8.058 cycles per pixel) are measured by the bench's workload run. The stage timing budgets
are derived, and the placed timing in runs/ is an estimate before the clock tree and routing. Figures that rest on the
SRAM views, which exist only at the typical corner, are estimates.
