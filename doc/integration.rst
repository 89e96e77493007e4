==============================
Stettler-SME integration notes
==============================

``stettler`` is the PatchMatch stereo disparity engine, hardened as one flat ASAP7 block with a single clock ``clk``
at 1.125 GHz (889 ps at SS) and ten SRAM macros. The SoC places two instances, one for each stereo camera pair, and
the camera-to-encoder buses cross over both on reserved M7 tracks. These notes give what the SoC needs to place the
instances and to close timing, power and test around them. Ports, protocols and the reset are defined in the
Stettler-SME interface, and the physical plan in the Stettler-SME specification.

The delivered layout is release 1.2, and it is signed off. Release 1.2 is a functional ECO on the placement and clock
tree of release 1.1 (commit f0d5b20): a frame start drops every read in flight, which mends release 1.1's power-up
fault, with 18 cells added and 17 removed and every signal net routed again. Its sign-off run (``make signoff`` at
commit cfef3cf, runs/, Functional ECO, run 9) gave SIGNOFF PASS, and every own check passed. The section Measured
figures gives that run's figures. Figures that rest on the typical-only SRAM models are estimates.

Hand-off views
--------------

``make views`` writes the views from the hand-off database, and reads each back against that database before it
passes (the views check, ``scripts/check_views.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - View
     - Contents
   * - ``stettler.gds``
     - the layout, the hand-off database's stream
   * - ``stettler.lef``
     - abstract: pins, supply pins on M8 and M9, obstructions on M1 to M7 with the M7 bands left free
   * - ``stettler_slow.lib``, ``stettler_fast.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each written with one corner loaded
   * - ``stettler.v``
     - the routed netlist, without taps and fillers. It uses cells of all three of the kit's flavours: LVT as the
       base, SLVT (4.75% of the cells) and 11 RVT cells from the hold repairs, so flat timing and stream-out at the SoC
       need the kit's RVT Liberty, LEF and GDS beside the LVT and SLVT ones.
   * - ``stettler_slow.spef``, ``stettler_fast.spef``
     - extracted parasitics. ASAP7 has one extraction rule set, so both files hold the same extraction.
   * - ``stettler_func.sdc``, ``stettler_shift.sdc``
     - the block's constraints of each mode, as the timer wrote them after reading the block's own SDC

The timing models contain no driving cell, no load and no derate of the block's constraints, so the SoC's own
drivers, loads and derates apply to them. We sign the block off with 5% derates on cells and nets, and the SoC should
apply the same to the models' arcs. The models also contain no case analysis, so they keep the ``scan_en`` and
``scan_in`` arcs for the SoC's shift mode.

Outline and placement
---------------------

The die is 271.566 x 182.520 um with its origin at the lower-left corner, around a core of 267.246 x 178.200 um at
(2.16, 2.16). The outline is fixed since RTL freeze.

The block may be placed in R0 or MX only. The luma ports must face the rectifier on the west and the plane and result
ports the memory-fabric port on the east, which rules out MY and R180. MX moves the clock, reset and scan pins to the
south edge and mirrors the M8 straps, and leaves the pins on the west and east edges, the M7 bands and the M9 supply
pins where they were in x.

The placement must keep the block's grids on the SoC's:

- the block's x offset puts its M7 bands on the SoC's bus grid (section M7 reservation),
- the M4 pins on the west and east edges land on the SoC's M4 tracks (48 nm pitch), and the M5 pins on the north edge
  on its M5 tracks (48 nm),
- the M9 supply pins line up with the SoC's M9 straps (section Supply).

Pins
----

Every signal pin sits on the die edge, 0.084 um deep, and neighbouring pins are 0.192 um apart, every fourth track.
The table gives where each port group lies, measured along the edge from its south or west end, in the delivered LEF
(``scripts/pin_spans.py``). Bit 0 of each bus is nearest that end, and single ports follow in the order listed.

.. list-table::
   :header-rows: 1
   :widths: 10 8 38 20 24

   * - Edge
     - Layer
     - Ports, from south to north or west to east
     - Span (um)
     - Bit order
   * - west
     - M4
     - ``s_right_tdata[63:0]``
     - 65.244 to 77.340
     - ascending
   * - west
     - M4
     - ``s_right_tlast``, ``tready``, ``tuser``, ``tvalid``
     - 77.532 to 78.108
     -
   * - west
     - M4
     - ``s_left_tdata[63:0]``
     - 123.420 to 135.516
     - ascending
   * - west
     - M4
     - ``s_left_tlast``, ``tready``, ``tuser``, ``tvalid``
     - 135.708 to 136.284
     -
   * - east
     - M4
     - ``m_disp_tdata[63:0]``
     - 51.036 to 63.132
     - ascending
   * - east
     - M4
     - ``s_plane_tdata[63:0]``
     - 63.324 to 75.420
     - ascending
   * - east
     - M4
     - ``s_plane_tuser[1:0]``
     - 75.612 to 75.804
     - ascending
   * - east
     - M4
     - ``evt_issue_last``, ``evt_winner``, ``m_disp_tlast``, ``m_disp_tready``, ``m_disp_tuser``,
       ``m_disp_tvalid``, ``s_plane_tlast``, ``s_plane_tready``, ``s_plane_tvalid``
     - 75.996 to 77.532
     -
   * - north
     - M5
     - ``scan_in[15:0]``
     - 130.908 to 133.788
     - ascending
   * - north
     - M5
     - ``rst_n``, ``scan_en``
     - 133.980 to 134.172
     -
   * - north
     - M5
     - ``clk``
     - 136.668
     -
   * - north
     - M5
     - ``scan_out[15:0]``
     - 142.812 to 145.692
     - ascending

The interface ignores ``s_left_tlast``, ``s_right_tlast``, ``s_plane_tlast`` and ``s_plane_tuser[1]``, which connect
to nothing inside. ``m_disp_tdata[63:39]`` are zero in every result beat (bit 39 is zero at ``WINDOW_WIDTH`` 3). They
come from flip-flops that synthesis keeps, whose next state is zero.

M7 reservation
--------------

M7 runs vertically at a 64 nm pitch, and one track in three is reserved for the camera-to-encoder buses. The
reservation is a set of bands over the full die height.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Band
     - Value
   * - origin of band 0, from the die's origin
     - 2.032 um (M7 tracks 32 to 63 of each 96, the first track at 0.016 um)
   * - width
     - 2.048 um, 32 tracks
   * - pitch
     - 6.144 um, 96 tracks
   * - count
     - 44, the last from 266.224 to 268.272 um

Band n covers x from 2.032 + 6.144n to 4.080 + 6.144n um in block coordinates, as the Stettler-SME specification,
section Routing layers, places them. The views check reads the 44 bands back from the release LEF.

No signal or strap of the block lies in a band. The LEF covers M7 everywhere else, and leaves each band free by a
further 0.056 um on each side, so that the SoC's wires on the band's outer tracks keep the wide-metal spacing that
the kit asks from an obstruction. M1 to M6 are covered over the whole block apart from the pin openings.

The buses cross an instance on M7 inside the bands, from the south edge to the north edge, and must stay on M7 over
the block because M6 below and M8 above are the block's. With two instances in a row, both must be placed with their
bands on the same 6.144 um grid, which the SoC sets by each instance's x offset.

Supply
------

The block is fed from the top. Its supply pins are the M9 straps, and the M8 straps are pins as well.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Layer
     - Net
     - Straps
   * - M9
     - VSS
     - 22, 1.6 um wide, vertical from y = 2.151 to 180.369 um, at x = 3.36 + 12.288k um
   * - M9
     - VDD
     - 22, 1.6 um wide, at x = 9.504 + 12.288k um
   * - M8
     - VSS
     - 17, 1.6 um wide, horizontal from x = 3.36 to 269.344 um, at y = 3.36 + 10.8k um
   * - M8
     - VDD
     - 16, 1.6 um wide, from x = 6.352 to 269.152 um, at y = 8.76 + 10.8k um

The SoC's M9 grid should land on every M9 pin. The static drop inside the block, from the M9 pins to the cells, is
given in the section Measured figures. It was analysed with the M9 pins as ideal sources, so the SoC's own drop to
those pins adds to it, and the block's share of the SoC's drop budget is that figure (2% at most by the block's
limit). The analysis takes the standard cells' power from the workload run. Each macro gets the power that the
Stettler-SME specification, section Power grid, sets for it (1.5 mW for each 64x256 and 256x64, 2.5 mW for each
256x128) on top of the 3.16 mW that its typical-only Liberty gives on the workload. The macro powers assumed are in the
section Measured figures. They rest on abstract models, so the drop is an estimate.

Clock
-----

``clk`` enters at the middle of the north edge on M5, and the tree is built for SS. The block's registers see the
clock one insertion delay after the pin. The SoC must deliver ``clk`` to each instance early by that delay, so that
the block's registers line up with the SoC registers that talk to it. The two instances are identical, so their
trees match and the SoC's branches to the two ``clk`` pins should match too. The insertion delay at SS and FF, with
its spread over the registers, is in the section Measured figures.

Port timing is budgeted in the Stettler-SME interface, section Port timing, with every delay counted from the mean
clock arrival at the block's registers. The models count from the ``clk`` pin instead and contain the insertion delay,
so the mean arrival M of the corner converts them. An input's setup arc plus M is the time the input takes inside the
block, its hold arc less M is the hold it needs after the mean arrival, and an output's clock-to-output arc less M is
its delay after the mean arrival. At SS, before derates, with M = 384.7 ps (own clock report, run 9), the largest
setup at the luma inputs (28.9 ps, ``s_left_tvalid``) takes 413.6 ps inside against the 534 ps that the 355 ps budget
leaves, and the largest clock-to-output apart from ``scan_out`` (666.1 ps, ``m_disp_tlast``) comes 281.4 ps after the
mean arrival against the 444 ps that the 445 ps budget leaves. Every port is registered at the edge, and no
port path goes through a macro.

The models hold a setup and a hold arc to ``clk`` at every input and a clock-to-output arc at every output, apart
from the 29 ports of the section Pins. ``scan_en`` fans out to every scan flip-flop and clock gate, and needs about
2.5 ns of setup at SS, which the shift mode's 10 ns period covers.

Reset
-----

``rst_n`` is synchronous to ``clk`` and active low, and must stay low for at least 4 consecutive rising edges of
``clk``. The reset takes effect at the third edge. From then on every ``tready``, ``m_disp_tvalid`` and both event
outputs are low. ``s_plane_tready`` rises after the second edge at which ``rst_n`` is high again, so the first
transfer, a configuration beat, can complete at the third. The Stettler-SME interface, section Reset, gives each
port's state edge by edge and how sources must restart. The reset acts only while ``clk`` runs.

Scan
----

The 12,346 scan flip-flops are stitched into 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Ten chains hold 772
flip-flops and six hold 771. The scan flip-flops have only an inverting output, so a bit that passes n cells leaves
at ``scan_out`` inverted n times, and the test program takes each chain's parity into account.

- Functional mode: ``scan_en`` must be held low. The block's ``func`` constraints hold it at 0 by case analysis.
- Shift mode: ``scan_en`` high, ``clk`` at 100 MHz (10 ns). The ``shift`` constraints budget 4 ns outside the block on
  every port, and time shift and capture paths at that period.

Clock gates pass the clock while ``scan_en`` is high, so every register shifts.

Typical-only SRAM models
------------------------

The ten fakeram macros have timing and power views at the typical corner only, and an abstract layout. We time them
at SS and FF with 10% derates instead of 5%. Every figure that depends on them is an estimate:

- the block's internal setup and hold through the macros (the read at cycle 3 and the macro inputs' 50 ps hold),
- the SRAM clock taps, planned to lead their driving registers by 40 ps. Run 9's clock report gives a lead of 17.9 to
  44.4 ps at SS, mean 34.3 ps, with six of the ten macros under 40 ps (17.9, 18.6, 23.0, 35.5, 36.6 and 39.0 ps),
- the power and the static IR drop, whose macro share comes from the macros' Liberty and the specification's figures.

The port arcs of the models do not depend on the macros, because no port path reaches one.

Open misses
-----------

The hand-off database has no open miss: ``signoff`` passed every group on it, every own check passed, and the pending
list is empty.

The worst hold slack at FF is +3.1 ps (run 9, ``u_slice_0/left_4[1]``, inside the block). The scan inputs had +3.0 ps
at FF in release 1.1 and were not read apart in run 9, so the SoC's scan drivers should be taken to have little
margin against the budget of the Stettler-SME interface, section Port timing, at FF.

Measured figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Figure
     - Value
     - Source
   * - register clock arrival at SS, min / mean / max (skew)
     - 360.9 / 384.7 / 431.9 ps (71.0 ps)
     - own clock report, run 9
   * - register clock arrival at TT, min / mean / max (skew)
     - 264.0 / 282.7 / 319.2 ps (55.2 ps)
     - own clock report, run 9
   * - register clock arrival at FF, min / mean / max (skew)
     - 209.4 / 225.6 / 256.9 ps (47.4 ps)
     - own clock report, run 9
   * - insertion delay of ``clk`` in the SS model, as the views check prints it (min rise, min fall, max rise, max fall)
     - 280.8 / 314.6 / 389.7 / 421.0 ps
     - views of run 9
   * - insertion delay of ``clk`` in the FF model, same order
     - 174.3 / 180.7 / 240.5 / 252.0 ps
     - views of run 9
   * - largest setup / hold at the inputs, SS model
     - 28.9 ps (``s_left_tvalid``) / 279.2 ps (``m_disp_tready``)
     - views of run 9, ``scripts/report_model_arcs.py``
   * - largest clock-to-output at 4 fF, SS model, apart from ``scan_out`` (``scan_out``)
     - 666.1 ps (``m_disp_tlast``) (681.8 ps, ``scan_out[2]``)
     - views of run 9, ``scripts/report_model_arcs.py``
   * - largest setup / hold at the inputs, FF model
     - 11.5 ps (``s_left_tvalid``) / 163.9 ps (``m_disp_tready``)
     - views of run 9, ``scripts/report_model_arcs.py``
   * - largest clock-to-output at 4 fF, FF model, apart from ``scan_out`` (``scan_out``)
     - 383.6 ps (``m_disp_tlast``) (398.2 ps, ``scan_out[2]``)
     - views of run 9, ``scripts/report_model_arcs.py``
   * - static IR drop, VSS / VDD (0.70 V, workload)
     - 1.09% (7.65 mV) / 1.05% (7.32 mV), estimate
     - sign-off, run 9
   * - power on the workload at TT, of it in the macros
     - 72.58 mW, 48.59 mW, estimate
     - sign-off, run 9
   * - macro power in the drop analysis, 64x256 and 256x64 / 256x128
     - 4.66 / 5.66 mW each, estimate
     - sign-off configuration (Liberty's 3.16 mW plus the specification's figure)
   * - setup / hold slack, worst over both modes and corners
     - +9.3 ps (SS) / +3.1 ps (FF)
     - sign-off, run 9

The setup and hold values of the models exclude the ``scan_en`` and ``scan_in`` arcs, and the clock-to-output values
give ``scan_out`` apart, since these matter in the shift mode only. The largest ``scan_en`` setup is 2,579.6 ps at SS and 1,516.7 ps at FF (views of run 9).
