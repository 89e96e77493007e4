======================
Stettler-SME interface
======================

``stettler`` takes three AXI4-Stream inputs, the left luma, the right luma, and the previous frame's planes with an
in-band configuration beat, and returns one AXI4-Stream of results, one pixel per beat. Everything is synchronous to
the rising edge of ``clk``. There are no software-visible registers. A frame needs only its configuration beat and its
own beats, and its results depend on nothing else, neither on earlier frames nor on the contents of memories after a
reset.

A beat is transferred at a rising edge of ``clk`` at which both ``tvalid`` and ``tready`` are high. The block acts
only on transferred beats, so it does not rely on a source holding ``tvalid``. On ``m_disp`` the block holds
``tvalid`` and the beat unchanged until the beat is transferred, except after edge 2 of a reset. Every ``tready`` and every output
comes from a register at the port, ANDed at most with a reset leaf, and no ``tready`` depends on another port in the
same cycle.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``
     - in
     - 1
     - the only clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous to ``clk`` (section Reset)
   * - ``s_left_tdata``
     - in
     - 64
     - eight left luma pixels (section Luma beats)
   * - ``s_left_tvalid``, ``s_left_tready``
     - in, out
     - 1, 1
     - handshake
   * - ``s_left_tuser``
     - in
     - 1
     - first beat of a frame
   * - ``s_left_tlast``
     - in
     - 1
     - last beat of a row
   * - ``s_right_tdata``, ``s_right_tvalid``, ``s_right_tready``, ``s_right_tuser``, ``s_right_tlast``
     - as ``s_left``
     - as ``s_left``
     - the right luma, with the same format and rules as ``s_left``
   * - ``s_plane_tdata``
     - in
     - 64
     - two previous-frame planes, or a configuration beat
   * - ``s_plane_tvalid``, ``s_plane_tready``
     - in, out
     - 1, 1
     - handshake
   * - ``s_plane_tuser``
     - in
     - 2
     - bit 0 flags a configuration beat. Bit 1 marks the first plane beat of a frame and is ignored.
   * - ``s_plane_tlast``
     - in
     - 1
     - ignored
   * - ``m_disp_tdata``
     - out
     - 64
     - one result (section Result beats)
   * - ``m_disp_tvalid``, ``m_disp_tready``
     - out, in
     - 1, 1
     - handshake
   * - ``m_disp_tuser``
     - out
     - 1
     - high on the result of pixel (0, 0), low whenever ``m_disp_tvalid`` is low
   * - ``m_disp_tlast``
     - out
     - 1
     - high on the result of the last pixel of each row (x = W - 1), low whenever ``m_disp_tvalid`` is low
   * - ``evt_issue_last``
     - out
     - 1
     - one-cycle pulse per pixel when its last candidate is issued (section Event outputs)
   * - ``evt_winner``
     - out
     - 1
     - one-cycle pulse per pixel when its winner becomes readable (section Event outputs)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, must be 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs, one per chain
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, one per chain (low in the RTL, driven by the chains after scan insertion)

Port timing
-----------

Budgets are the delay used outside the block, counted from the mean clock arrival at the block's registers. Every
input is driven as by a ``BUFx2_ASAP7_75t_L`` and every output drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Mode
     - Input delay, min and max
     - Output delay, min and max
   * - ``s_left_*``, ``s_right_*``
     - ``func``
     - 0 and 355 ps
     - 0 and 355 ps
   * - ``s_plane_*``, ``m_disp_*``
     - ``func``
     - 0 and 445 ps
     - 0 and 445 ps
   * - every other port but ``clk``
     - ``func``
     - 0 and 445 ps
     - 0 and 445 ps
   * - every port
     - ``shift``
     - 0 and 4 ns
     - 0 and 4 ns

The clock period is 889 ps in ``func`` and 10 ns in ``shift``. In ``func``, ``scan_en`` is 0.

Stream formats
--------------

Luma beats
~~~~~~~~~~

A luma beat carries eight 8-bit pixels of one row. Beat n of a row carries pixel x = 8n + k in bits 8k + 7 to 8k,
k = 0 to 7, so a row of W pixels takes W/8 beats.

Planes and plane beats
~~~~~~~~~~~~~~~~~~~~~~

A plane is a 30-bit value with three fields.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - a
     - x slope, signed, in 1/256 pixel per pixel (-256 to 255)
   * - 17:9
     - b
     - y slope, signed, in 1/256 pixel per pixel (-256 to 255)
   * - 29:18
     - c
     - disparity at the plane's own pixel, unsigned, in 1/16 pixel (0 to 4095)

A plane beat carries two pixels' planes in raster order. Beat n of a frame carries pixel 2n in bits 29:0 and pixel
2n + 1 in bits 61:32. Bits 31:30 and 63:62 are ignored. A frame of W x H pixels takes W H/2 plane beats.

Configuration beat
~~~~~~~~~~~~~~~~~~

A configuration beat is a beat on ``s_plane`` with ``tuser[0]`` high, accepted while the block waits for a frame.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - seed
     - LFSR seed for the frame. A seed of 0 is replaced by 32'h1D87_2B41.
   * - 38:32
     - width / 16
     - W = 16 x field, clamped to 64 to 1024. A field below 4 gives 64.
   * - 49:39
     - height
     - H = field, clamped to 8 to 1024.
   * - 56:50
     - dx
     - horizontal motion offset in whole pixels, signed (-64 to 63)
   * - 63:57
     - dy
     - vertical motion offset in whole pixels, signed (-64 to 63)

Result beats
~~~~~~~~~~~~

A result beat carries one pixel's winning plane in bits 29:0, in the plane format above, and its cost in bits 39:30.
The cost is the window sum saturated at 1023. Bits 63:40 are zero. Results leave in raster order.

Frame protocol
--------------

The block processes one frame at a time. It waits for a configuration beat, takes the frame's beats on each stream
by count, and returns to waiting once the frame's last result has been transferred. Row and frame boundaries come from
the configuration alone.

Waiting for a configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the state after a reset and after every frame.

- ``s_plane_tready`` is high. Beats with ``tuser[0]`` low are accepted and discarded. The first beat with ``tuser[0]``
  high is accepted as the configuration, its fields are latched, and the frame starts.
- ``s_left_tready`` and ``s_right_tready`` are low, so a luma source is held at its frame's first beat until that
  frame's configuration has been accepted.
- ``m_disp_tvalid`` is low.

In a frame
~~~~~~~~~~

- ``s_plane``. Exactly W H/2 beats are accepted after the configuration beat and taken as the frame's planes in raster
  order, whatever their ``tuser`` and ``tlast``. After the last of them ``s_plane_tready`` stays low until the frame
  ends.
- ``s_left`` and ``s_right``, each on its own. Beats with ``tuser`` low that arrive before the frame's first beat with
  ``tuser`` high are accepted and discarded. From the first beat with ``tuser`` high on, exactly H W/8 beats are accepted
  and stored in raster order, W/8 to a row, whatever their ``tuser`` and ``tlast``. After the last of them the stream's
  ``tready`` stays low until the frame ends.
- ``m_disp``. Exactly W H results are sent in raster order, with ``tuser`` high on pixel (0, 0) and ``tlast`` high on
  every pixel with x = W - 1.
- The frame ends when its last result is transferred, and one edge later the block returns to waiting for a
  configuration.

Within a frame, any input's ``tready`` may be low in any cycle, because the block holds a stream back until it has room
for its data. Sources may leave gaps of any length, and ``m_disp_tready`` may be low in any cycle.

Misplaced markers and stray beats
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A luma ``tlast`` in the wrong place, or missing, has no effect. Rows are counted in beats.
- A luma ``tuser`` after a frame's first beat with ``tuser`` high has no effect. The beat is stored as pixel data.
- Luma beats with ``tuser`` low before a frame's first beat with ``tuser`` high are discarded.
- Plane beats with ``tuser[0]`` low that arrive while the block waits for a configuration are discarded. This includes
  planes of a frame sent ahead of its configuration.
- A configuration beat that arrives within a frame's W H/2 plane beats is taken as a plane beat, and its data bits are
  read as two planes. It does not change the frame's configuration.
- ``s_plane_tuser[1]`` and ``s_plane_tlast`` are ignored everywhere.

The reference model applies the same rules to lists of beats, so results with misplaced markers are defined bit for bit.

Progress
~~~~~~~~

No marker, configuration value or data value can hang the block. Within a frame, each input stream is held back only
until the block has room for the stream's next data, and room is freed by processing that needs no further beat from
that same stream. A frame therefore completes once its sources have supplied W H/2 plane beats and H W/8 luma beats on
each stream (counted from that stream's first beat with ``tuser`` high) and ``m_disp`` has taken its W H results.
Nothing else is waited for.

Two conditions on the system follow from processing one frame at a time.

- A frame's configuration beat must not wait for the acceptance of that frame's luma, because the luma is accepted only
  after the configuration.
- The consumer of ``m_disp`` must not wait for the acceptance of the next frame's beats, because the next configuration
  is accepted only after the last result has been transferred.

Each input stream is flow-controlled on its own, and the block may hold one stream back while it waits for another. A
system that feeds two streams from one source must not stall one of them because the block holds the other back.

A luma source that never sends a beat with ``tuser`` high starves its frame. The block then waits, and a reset recovers
it.

Shared resources
----------------

Requests meet on the memories and on the winner store. None of this is visible at the ports except through
throughput, and the table gives the rule for each.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Resource
     - Requests
     - Outcome
   * - right-row macro k
     - reads by row slice k in every issue cycle, writes by the right row writer
     - A write takes a cycle with no issue, so a read and a write never meet in one cycle. Both reach the macro in issue
       order. A word is read only after the current frame's row has written it, and written only after every read of
       the old row's word, so every read returns the row the candidate asks for.
   * - left-row macros
     - writes by the left row writer, reads by the left window buffer
     - Arbitrated cycle by cycle, order free as seen at the ports. A slot is rewritten only after its last reader has
       fetched it, and a row is read only after it has been written, so the order never changes a result.
   * - plane macros
     - writes by the plane row writer, reads by candidate select
     - Arbitrated cycle by cycle, order free as seen at the ports, for the same reason. A word of the row above is
       overwritten only after every pixel that reads it has been issued.
   * - winner store
     - winners entering from compare-select, reads by candidate select
     - A pixel is issued only when every winner it needs is readable, so a read never meets the write of a winner it
       needs.
   * - result slots
     - winners entering, ``m_disp`` leaving
     - A pixel is issued only with a reserved slot, so a winner never waits for ``m_disp``. Results leave in raster
       order.

Event outputs
-------------

``evt_issue_last`` and ``evt_winner`` are registered one-cycle pulses that let the SoC performance monitor and the
testbench see each pixel's latency.

- ``evt_issue_last`` is high for one cycle, in the cycle after the edge that loads a pixel's eighth candidate into the
  candidate register.
- ``evt_winner`` is high for one cycle, in the cycle after the edge that writes the same pixel's winner into the winner
  store. That is the first cycle in which candidate select can read the winner.

Each pixel gives exactly one pulse of each. Pixels are completed in issue order, so the k-th ``evt_winner`` pulse
belongs to the pixel of the k-th ``evt_issue_last`` pulse. The distance between a pixel's two pulses is its
issue-to-winner latency. It is the same for every pixel, 11 cycles in this design, and must never exceed 17. Both
outputs are low during a reset.

Reset
-----

``rst_n`` is synchronous to ``clk`` and is registered once at the port and once more in a leaf register per unit
group. Number the rising edges of ``clk`` from edge 1, the first edge at which ``rst_n`` is low, and from edge R1, the
first edge at which it is high again.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - What happens
   * - 1
     - The port register samples ``rst_n`` low. A transfer at this edge completes.
   * - 2
     - The leaf registers assert the reset. A transfer at this edge still completes.
   * - after 2
     - Every ``tready``, ``m_disp_tvalid``, ``evt_issue_last`` and ``evt_winner`` is low, so no transfer completes at
       edge 3 or later while the reset lasts.
   * - 3 to R2
     - Control state is held at its reset value. The reset has taken effect.
   * - R1
     - The port register samples ``rst_n`` high.
   * - R2
     - The leaf registers release the reset.
   * - R3
     - The first edge at which a transfer can complete. A transfer at this edge is accepted correctly.

``rst_n`` must be low for at least 4 consecutive rising edges, and exactly 4 must work. A shorter pulse is not
supported. A new reset may start at any edge after R1, and its edges are counted afresh, so the block is out of reset
from R2 until the new reset's edge 2.

The reset must work from any start state, including power-up. The testbench applies exactly 4 edges at power-up and at
every reset in traffic. Its sign-off runs on the RTL start from all zeros, so they are not from a random state, and
its runs are repeated from three random states on the RTL (Verilator's random initial values with fixed seeds) and on
both netlists at sign-off (the Stettler-SME test plan, section Resets). These pass.

The reset clears control state only. The frame limits (frame height, last row, column and word indices) and the
progress counters of the row writers and the plane counter keep their power-up values until the first frame starts,
which loads or clears each of them. Until then they can make the left window buffer read the left-row macros. With a
power-up last row index of 2045 or more, rows of the buffer's reset target count as inside the frame and already
written. The row-above prefetch of candidate select can likewise read plane macro 0 before the first frame. Such reads
change no macro and no output. A frame start drops every left-row and plane-row read still in flight, so none of
them answers a word of the frame. Every register shifts while ``scan_en`` is high, so a scan shift leaves the limits
and the progress as arbitrary as power-up, and the same rule covers the first frame after it.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Port
     - From after edge 2 until after R2
     - After the reset
   * - ``s_left_tready``, ``s_right_tready``
     - low
     - low until the first configuration beat is accepted
   * - ``s_plane_tready``
     - low
     - high after R2, waiting for a configuration
   * - ``m_disp_tvalid``
     - low
     - low until the first result of the next frame
   * - ``m_disp_tdata``
     - undefined, with ``tvalid`` low
     - undefined while ``tvalid`` is low
   * - ``m_disp_tuser``, ``m_disp_tlast``
     - low
     - low
   * - ``evt_issue_last``, ``evt_winner``
     - low
     - low until the next frame's pixels are issued
   * - ``scan_out``
     - the last scan cell of each chain (low in the RTL)
     - the same

A reset abandons the frame in progress. Beats accepted before it and results not yet transferred are lost. Data
registers and memories keep whatever they held, and no later result depends on them.

After a reset every source must restart at a frame boundary. The plane source starts with a configuration beat, and
each luma source starts with the frame's first beat, with ``tuser`` high. The block does not realign sources that do
not. A plane source that resumes within a frame is realigned only by the discarding of plane beats while the block waits
for a configuration, and a luma source only by the discarding of beats before a beat with ``tuser`` high. Nothing in
the streams identifies a frame, so a luma source that restarts one frame late stays a frame apart from the other until
the next reset.

Function
--------

This section defines the results bit for bit, and the reference model implements it exactly.

Notation
~~~~~~~~

All arithmetic is on integers without overflow. For a frame of W x H pixels, x runs from 0 to W - 1 and y from 0 to
H - 1. ``L[y][x]`` and ``R[y][x]`` are the 8-bit left and right pixels from the luma streams, ``P[y][x]`` is the
previous-frame plane for pixel (x, y) from the plane stream, and dx, dy and the seed come from the frame's
configuration beat. h = (``WINDOW_WIDTH`` - 1)/2, and ``WINDOW_WIDTH`` is 3 in this design (odd, 3 to 7 as a build parameter).

::

   rhu16(v)    = floor((v + 8) / 16)        v signed, rounds half up
   clamp(v, lo, hi)                          lo if v < lo, hi if v > hi, else v
   clamp9(v)   = clamp(v, -256, 255)
   clamp12(v)  = clamp(v, 0, 4095)

A pixel is red if x + y is even and black otherwise.

Reprojection
~~~~~~~~~~~~

Each previous-frame plane (a, b, c) = ``P[y][x]`` is moved by the frame's motion offset. The slopes are kept::

   own(x, y) = (a, b, clamp12(c - rhu16(a*dx + b*dy)))

Perturbations
~~~~~~~~~~~~~

The LFSR is a 32-bit Galois register that shifts right::

   step(s):  lsb = s & 1;  s = s >> 1;  if lsb: s = s ^ 32'hA300_0000

At the start of each frame the state is the seed, or 32'h1D87_2B41 if the seed is 0. For every pixel in raster order,
whatever its colour, three words are made, with 24 steps in all::

   s = step^8(s); w0 = s
   s = step^8(s); w1 = s
   s = step^8(s); w2 = s

From word w_k, ``da = w[5:0]`` and ``db = w[11:6]`` are signed 6-bit values and ``dc = w[19:12]`` is a signed 8-bit
value. With (a, b, c) = own(x, y), perturbation k of pixel (x, y) is::

   (clamp9(a + da_k), clamp9(b + db_k), clamp12(c + dc_k))

Re-expression
~~~~~~~~~~~~~

A plane's offset is stored relative to its own pixel. A plane (a, b, c) whose source is pixel (xs, ys) is scored at
pixel (x, y) as::

   (a, b, clamp12(c + rhu16(a*(x - xs) + b*(y - ys))))

Sources are always neighbours, with x - xs and y - ys in -1 to 1.

Candidates
~~~~~~~~~~

Every pixel gets eight candidates, in this order.

.. list-table::
   :header-rows: 1
   :widths: 8 34 34 24

   * - Slot
     - Red pixel
     - Black pixel
     - Source pixel
   * - 0
     - own(x, y)
     - own(x, y)
     - (x, y), not re-expressed
   * - 1
     - own(x + 1, y), re-expressed
     - own(x + 1, y), re-expressed
     - (x + 1, y)
   * - 2
     - above-left winner, re-expressed
     - above-left winner, re-expressed
     - (x - 1, y - 1)
   * - 3
     - above winner, re-expressed
     - above winner, re-expressed
     - (x, y - 1)
   * - 4
     - above-right winner, re-expressed
     - above-right winner, re-expressed
     - (x + 1, y - 1)
   * - 5
     - perturbation 0
     - perturbation 0
     - (x, y)
   * - 6
     - perturbation 1
     - red-left winner, re-expressed
     - (x, y) for red, (x - 1, y) for black
   * - 7
     - perturbation 2
     - red-right winner, re-expressed
     - (x, y) for red, (x + 1, y) for black

A winner is the winning plane of that pixel in the current frame, as it was stored, which is already expressed at its
own pixel. The above winners are the final winners of row y - 1. A black pixel's red-left and red-right winners are the
current row's red winners at x - 1 and x + 1.

A candidate whose source pixel (xs, ys) lies outside the frame (xs < 0, xs > W - 1 or ys < 0) is replaced by
own(x, y) and is not re-expressed. All eight slots are still scored. Because ties keep the earlier candidate, such a duplicate of
slot 0 never displaces the winner.

Window cost
~~~~~~~~~~~

For a candidate (a, b, c), already re-expressed, at pixel (x, y), every window position (i, j) with i from -h to h and
j from -2 to 2 gives one term.

::

   valid(i, j) = 0 <= x + i < W  and  0 <= y + j < H
   d16  = clamp(rhu16(16*c + a*i + b*j), 0, 4095)          disparity in 1/16 pixel
   p16  = clamp(16*(x + i) - d16, 0, 16*(W - 1))
   p    = p16 >> 4
   f    = p16 & 15
   R16  = R[y+j][p]*(16 - f) + R[y+j][min(p + 1, W - 1)]*f
   term = min((|16*L[y+j][x+i] - R16| + 8) >> 4, 31)

A position that is not valid contributes 0, for every candidate alike. The window sum S is the sum of the terms over all
valid positions, kept without saturation (at most 465 at width 3, 775 at width 5 and 1,085 at width 7).

Winner and result
~~~~~~~~~~~~~~~~~

The candidate in slot 0 becomes the winner. A later candidate replaces the winner only if its sum is strictly smaller.
After slot 7 the pixel's result is the winner's plane, as scored (that is, re-expressed at the pixel), and the cost
min(S, 1023). The stored winner that neighbours use is the same plane.

Memory layout
-------------

The layout is not visible at the ports. It is given here as the definition that the RTL and the macro models
follow.

- Right-row macro word k holds pixels 16k to 16k + 31 of its row, pixel 16k + n in bits 8n + 7 to 8n. In the last word
  of a row (k = W/16 - 1) the pixels past W - 1 are copies of pixel W - 1.
- Left-row slot s lies in macro s/2 at addresses (s mod 2) x 128 + n, and word n holds pixels 8n to 8n + 7 in the byte
  order of a luma beat.
- Plane macro word m holds pixels 4m to 4m + 3 of its row, pixel 4m + q in bits 32q + 29 to 32q, with bits 32q + 31
  and 32q + 30 zero. Words are always written whole.
- A macro read with ``ce_in`` high and ``we_in`` low at a rising edge shows the word on ``rd_out`` after that edge and
  holds it until the next cycle with ``ce_in`` high. A write with both high writes ``wd_in`` whole, and ``rd_out`` after
  a write is undefined and never used.
