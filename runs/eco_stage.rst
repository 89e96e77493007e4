ECO stage: routing the repaired nets, and the memory of detailed routing
=======================================================================

The ECO stage (``make eco``) repairs the last misses on the routed database of the second pass with a fresh
extraction and zero margins: slew buffers, hold buffers, and a delay buffer in front of any hold endpoint that
``repair_timing`` leaves. On that database it finds 16 slew pins over 320 ps and a hold miss of -13.0 ps at FF,
and repairs them with 4 slew buffers and 5 hold buffers (9 cells placed, worst hold then +0.3 ps). In the second
pass its detailed route reported 956,834 violations at 30% of its first pass, at 37.8 GB and rising, and was
stopped. We looked for the cause, changed how the stage hands the changed nets to the router, and looked into why
the full detailed route of this design peaks at 34 GB. The stage does not converge yet.

What the router was given
-------------------------

The stage read ``6_final.odb``, removed its 755,123 fillers and deleted the wires of the 17 nets that it changed.
The database still held the guides that global routing had stored for every net (758,111 guides on 82,852 nets),
and ``global_route -end_incremental`` only rewrote those of the changed nets. The router read all of them
(``Number of guides: 758146``) and track-assigned every net, 345,500 vertical and 247,112 horizontal wires, as many
as in the full route.

The router reads the existing wires back as each net's own routing and marks those nets as routed. Its first three
passes then run in the incremental mode, in which it routes only the nets without wires. From its source, it still adds the
track-assigned wires of every net with guides to that net, so in the second pass every kept net also got a second,
unconnected set of wires.

Changes to the stage
--------------------

- The stage reads ``5_2_route.odb``, the routed database before the fillers.
- After ``global_route -end_incremental``, every net that keeps its wires loses its guides, and the stage stops if
  a changed net with more than one pin has none. The router then reads 459 guides and track-assigns 211 vertical
  and 161 horizontal wires.
- The stage runs as two sessions, ``ECO_STEP=repair`` and ``ECO_STEP=route``. The route session loads no libraries
  before routing, so the router starts at 1.4 GB instead of 4.3 GB.
- The die and the gcell grid are narrowed to the changed nets' guides and 10 um while the router runs, and put back
  after it. Here that window is 245.67 x 132.81 um, 66% of the die, because the changed nets lie in four groups
  from one corner to the other.
- The router is stepped by hand (``detailed_route -single_step_dr``, ``drt::step_dr``). One incremental pass with
  the costs and 7-gcell clips of its own first pass routes the nets without wires, and up to 14 repair passes with
  the costs of its fourth pass on follow. Its own schedule would sweep the window three times. The stage stops if
  violations remain, reports how many kept nets still have their wires, and writes an antenna report.

What the router still does
--------------------------

The route session on the repaired database (4 threads, window of 66% of the die) read 459 guides and laid 372
track wires, so the overlaid track wires are gone. With its first pass in clips of 28 gcells, tried to save memory,
it still reported 599,871 violations after its first batch and 1,602,903 at 80%, at 11.8 GB, and was stopped. The
markers sit on kept nets (``_00182_`` on M3, for example). That is 18 per square micron of the window, and the
second pass's 956,834 on the whole die are 19, so in both runs the router flagged about all the kept wiring that
it met, once with the overlaid tracks and once with the large clips.

A probe without either shows how the router behaves otherwise. On the unchanged routed database, one net
(``_05885_``) lost its wires and kept its guides, every other net lost its guides, and the router ran in a window of 17.1 x 21.7 um with the stage's steps
and the usual clips of 7 gcells (``window_probe``)::

   [INFO DRT-0199]   Number of violations = 23.
   Viol/Layer          M1     M2
   Metal Spacing       10     13

The 23 markers are Metal Spacing on M1 and M2, and we did not locate them. The first repair pass (guides
tiles) left 23, and the second (stubborn tiles) had not finished after several minutes at 5 GB when
we stopped it for time, so even this one-net case did not reach zero, and the kept-wire check after routing never
ran. The peak up to then was 5.4 GB, the first pass itself 2.4 GB.

.. list-table::
   :header-rows: 1

   * - Run (4 threads)
     - Window
     - First pass clips
     - Guides read
     - Violations
     - Peak (GB)
   * - Second pass, stage as it was (8 threads)
     - whole die
     - 7
     - 758,146
     - 956,834 at 30%, stopped
     - 37.8, stopped
   * - Stage, one session
     - whole die
     - 7
     - 459
     - 10% not reached
     - 12.8, stopped
   * - Stage, one session
     - whole die
     - 28
     - 459
     - 0 at 10%
     - 12.9, stopped
   * - Stage, one session
     - 66% of the die
     - 7
     - 459
     - 10% not reached
     - 10.0, stopped
   * - Stage, one session
     - 66% of the die
     - 28
     - 459
     - 0 at 20%
     - 13.1, stopped
   * - Stage, route session
     - 66% of the die
     - 28
     - 459
     - 1,602,903 at 80%, stopped
     - 11.8, stopped
   * - Probe, one net
     - 0.75% of the die
     - 7
     - 5
     - 23 after the first pass
     - 2.4 in the first pass, 5.4 later

So the stage now hands the router only the changed nets, and the first pass with the router's own clips leaves
few violations where we could run it, though not none. With 28-gcell clips the incremental pass misjudges or
damages kept wiring, which we did not work out, so the stage keeps the usual 7. We could not run the whole stage
with 7-gcell clips on its window within 12 GB. From the table, that pass needs 13 to 15 GB on 4 threads there,
the route session starting at 1.4 GB. The stage therefore produced no database, and the timing after it (the
flow's final report, or OpenSTA on a fresh extraction) was not run.

Commands, all in our own build folder on copies of the second pass's databases, with the variables of
``FLOW_VARIANT=eco`` and ``BASE_RESULTS`` pointing at the copies::

   openroad -threads 4 -exit eco_probe.tcl                 (the repair session's code, to 6_0_eco_unrouted.odb)
   ECO_STEP=route openroad -threads 4 -exit flow/eco.tcl   (route session on that database)
   openroad -threads 4 -exit window_probe.tcl              (one net, 5_2_route.odb)
   openroad -threads 2 -exit drt_probe.tcl                 (detailed_route on 5_1_grt.odb, for the memory)

Every run was watched by sampling the resident size of its process group every 5 s and stopped above 12 GB.

Memory of detailed routing
--------------------------

The full detailed route of the second pass (8 threads, 81,393 cells, 87,795 instances with taps and macros)
reached 10.0 GB at 10% of its first pass, 20.6 GB at 20% and 23.2 GB at 30%, then climbed slowly to 29.4 GB at the
end of that pass and peaked at 33.2 GB in the second (34.0 GB maximum resident size). It converged in 102 minutes.

The router cuts the die into clips of 7 gcells. The gcells are 0.57 um (476 x 320 of them), so a clip is 3.99 um
wide and the router reads 2 um around it, four times its own area. The die holds 3,128 clips, and the router
runs them in four checkerboard batches of 782. From the router's source, all clips of a batch stay in memory with
their nets and their design-rule engine, which holds every shape around the clip, until the whole batch is written
back. The steep rise up to 25% is the first batch. Later batches reuse that memory.

Our measurements agree with that reading:

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - At the first pass's start (GB)
     - At 10% (GB)
     - Stopped at (GB)
   * - Full route, second pass
     - 8
     - 3.1
     - 10.0
     - peak 33.2, converged
   * - Full route from ``5_1_grt.odb``, router only
     - 2
     - 1.9
     - 7.9
     - 12.6, before 20%
   * - ECO, whole die, clips of 7, 17 nets to route
     - 4
     - 4.5
     - not reached
     - 12.8, 80 s into the pass
   * - ECO, whole die, clips of 28
     - 4
     - 4.5
     - 10.0
     - 12.9, near 18%
   * - ECO, whole die, clips of 56
     - 4
     - 4.5
     - not reached
     - 10.7, 5 s into the pass
   * - ECO, window of 66% of the die, clips of 7
     - 4
     - 4.5
     - not reached
     - 10.0, 75 s into the pass

- The growth up to 10% is 6.9 GB on 8 threads and 6.0 GB on 2, so the thread count is a small part of it.
- The incremental pass of the ECO routes 17 nets and grows as fast as the full route, so the memory is in the
  clips that the router visits, not in the routing work.
- Larger clips read less of their neighbours, but each thread's grid graph grows with the clip, and 56 gcells took
  6 GB in the first seconds.

What a clip holds is mostly fixed shapes. The router's region query has 3,630,653 shapes on V1 and 1,733,897 on
M1, the M1 and M2 rails with their via arrays along every row and the cells' pins. The platform's own grid
connects M1 and M2 the same way. Our M7 straps and the M8 and M9 grid add 80,388 cuts on V6, 211,092 on V7 and
142,296 on V8, under a tenth of the total, and the M7 reservation bands are 44 obstructions. Neither the bands nor
the upper grid explain the peak. We expect a design of this die area to need about as much on this platform,
but did not run one.

We found no setting that cuts the memory without changing the result. Fewer threads save about 0.15 GB each and
make the route slower. This version's ``detailed_route`` has no option for the batch size or for the clip
halo. The glibc arena limit (``MALLOC_ARENA_MAX``) would not change the routing and might lower the resident size
if part of it is fragmentation, but we did not test it. Larger gcells or clips, a sparser M1 to M2 via connection
or a smaller die would cut the memory and change the result. So the DETAILED ROUTE settings stay as they are, and
a full route of this die needs about 34 GB.

Not confirmed: which part of a clip dominates (its nets or its design-rule engine) was read from the source and
not measured, and the split between rail vias, pins and wires was not measured either.

Not checked
-----------

- The stage as a whole (both sessions, then ``do-6_final.sdc do-6_report do-gds``) has not run to the end, so
  there is no timing, DRC or antenna figure after the ECO, and the check that untouched nets keep their wires
  never ran. ``ECO_STEP=repair`` itself did not run either. Its code ran as a copy cut before the routing window,
  which wrote the database that the route session read.
- Why 28-gcell clips in the incremental pass report violations on kept wiring was not worked out.
- The stage's two stops (a changed net without a guide, violations left after routing) were not seen to fail.
- The memory of the 7-gcell pass on the stage's window (13 to 15 GB) is an estimate from the runs above.
- Whether ``global_route -end_incremental`` rerouted exactly the nets that the stage changed was checked only as
  far as every changed net with more than one pin has guides.
- The repair session warns that it has no estimated parasitics (EST-0027), so ``repair_design`` and
  ``repair_timing`` judge new nets without wires. The extraction after routing is meant to catch that.

A probe then measured the rail vias' share on the platform's example design, gcd, placed in a 124.2 um square die
so that its 453 rails are 122 um long, routed on 4 threads with the stock grid and with the M1 to M2 connection
thinned by ``-cut_pitch`` along the rail (the first value; ``{0 0.54}`` leaves one cut a rail). Each figure is one run,
made while this block's route shared the machine, so the times are rough.

.. list-table::
   :header-rows: 1

   * - M1 to M2 connection
     - V1 cuts on the supplies
     - Router's V1 region query
     - Detailed-route peak (MB)
     - Detailed-route time
     - Worst IR drop VDD (mV)
   * - stock, 36 nm pitch
     - 1,535,670
     - 1,536,051
     - 2,976
     - 3 min 40 s
     - 4.26
   * - ``-cut_pitch {0.144 0}``
     - 384,144
     - 384,525
     - 2,055
     - 2 min 50 s
     - not run
   * - ``-cut_pitch {0.54 0}``
     - 102,378
     - 102,759
     - 1,849
     - 2 min 34 s
     - 6.06

The routing came out the same in all three (80, 12, 7 and 0 violations, 4,004 um of wire, 3,072 vias). The peak
falls in a straight line with the cut count, about 0.79 KB a cut on 4 threads, most of it built up during the first
iteration. Scaled to this block's 3.6 million cuts, thinning to 0.54 um would save about 2.7 GB of its 30 to 33 GB,
which is an estimate and was not run. By that estimate the rail vias are a small share of the peak, and the rest
of it is not explained. The drop rose by
42% on gcd, and the block's much higher current density would have to be checked before its grid changes. The ASAP7
deck was not run to completion on either gcd layout, and its V1 section has no density or cut-count rule.

The stage replaced
------------------

``make eco`` no longer inserts buffers or reroutes. From commit 0249a15 it mends hold misses by swapping cells on
their paths to the RVT flavour of the same footprint, with no wire changed (runs/, Hold ECO, run 6). The rerouting
stage described above is in the repository's history up to commit 948ac36, and it still does not converge on this
block. A miss that needs new cells, such as a setup or slew miss on the routed database, has no working ECO.
