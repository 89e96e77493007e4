Functional ECO, run 8: the route in the edit session, and the fallback reroute (release 1.2, not signed off)
============================================================================================================

Run 7 put release 1.2's patch into release 1.1's routed database, and its incremental detailed route stopped with
DRT-1231 in three attempts. This run tried the approach that run 7's record pointed to, and then the fallback that
the ECO's targets allow for, with ``make patch-eco`` of commit 8277b0a with the rebuild mode (attempt 4) and of
commit 5bad679 (the fallback's first run). The patch (``eco/rtl.patch``), the cone copy and its edit are those of
run 7: 9 changed points, 10 cells added, 9 removed, 23 nets changed. Release 1.1 (f0d5b20) stays the signed-off
hand-off. Excerpts are in ``function_eco_8/``.

Attempt 4: the route rebuilt in the edit session
------------------------------------------------

The flow's antenna repair after detailed routing (``detail_route.tcl`` of the installed flow) calls the router again
on a routed block only in the session that routed it, where the router keeps its own model of the wiring. The ECO
notes of ``signoff help closing`` destroy the wires of the touched nets and of any net that stops the router with
DRT-1231, which run 7's attempt 2 did. So ``flow/patch_eco.tcl`` at ``ECO_ROUTE_MODE=rebuild`` read the flow's
global route (``5_1_grt.odb`` of the base run), routed it in the same session with the flow's arguments
(``-droute_end_iter 64 -verbose 1 -drc_report_iter_step 5``, from the same variables as the flow's step) and thread
count (8), ran the flow's antenna loop, and then applied the edit and rerouted the changed nets in that session.

The route ended with 0 violations after 6,675 s, and its first 9 progress lines, read 25 minutes in, equal the
flow's. The edit and the placement went as in run 7 (10 cells added, 9 removed, largest move 0.540 um, none of the
83,503 kept cells moved), and the wires of the 13 changed nets that had wires were removed. The global router's
``-end_incremental`` call then crashed with signal 11 in five threads (``function_eco_8/route_rebuild_crash.txt``),
after 1 h 51 min 32 s of wall time at a peak of 33.1 GB. In that session the global router had last been used by the
flow's ``repair_antennas`` and ``check_antennas`` after the detailed route. Why its incremental update then crashes
was not traced further: the stage log holds only addresses.

That makes four well-founded attempts at an incremental route, each failed, so the stage went over to the fallback.

The fallback: every signal net routed again on release 1.1's placement and tree
-------------------------------------------------------------------------------

At ``ECO_ROUTE_MODE=once`` the session reads the same global route, whose placement and clock tree are release
1.1's, applies the edit and the placement with every existing cell locked, lets the global router route the changed
nets incrementally, and runs one detailed route with the flow's arguments on 8 threads, which routes every signal net
from the guides. Release 1.1's eight hold swaps to RVT are applied in the session as well. Its bound was written in
run 7 before it ran, and is now the goal in ``signoff/stettler_patch.toml``: ``nets_rerouted`` at most 79,000,
cells added, removed and moved bounded as before, and only M8, M9 and V7 to V9 frozen.

The fallback's first run (commit 5bad679, ``function_eco_8/fallback_route_1.txt``):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Wire (um)
     - Vias
   * - 0
     - 28,879 (release 1.1's route: 28,342)
     - 542,769
     - 854,980
   * - 1
     - 3,594 (3,483)
     - 540,328
     - 833,896
   * - 2
     - 2,306 (2,167)
     - 540,002
     - 831,377
   * - 3
     - 53 (50)
     - 540,023
     - 831,615
   * - 4
     - 0 (3, and 0 after the 6th)
     - 540,024
     - 831,631

The route converged to 0 violations in 7,159 s, with 0 antenna violations and no repair round, at a peak of 33.9 GB
(2 h 0 min for the session). Release 1.1's route has 540,018 um and 832,278 vias. The session then stopped at the
first hold swap, which it made after the route: ``swapMaster`` threw ``map::at`` from inside the routers' callbacks,
and the routed database was never written. The swaps now come right after the database is read, before either
router is started. A test session of that part then stopped at the seventh swap: the swap list has the timer's
names, and ``right_write_data[241]$_DFF_P_`` is ``right_write_data\[241\]$_DFF_P_`` in the database. The stage now
tries the escaped name too, and the test session applied all eight swaps.

The stage also has two stamps now, one for the edit and the route and one for the stages after it (fill, final
report, hold repair and its checks, GDS), so that a failure after the route does not cost the route again.

DRC on further seeds
--------------------

``signoff`` runs the kit's deck on 107 of the die's 532 windows. With no release 1.2 GDS, its ``drc`` group ran on
release 1.1's GDS with four further seeds, each with its own ``--out`` (``signoff run signoff/stettler.toml --only
drc --seed N -j 7``, ``function_eco_8/drc_seeds_1_1.txt``):

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows
     - Result
     - Wall time
   * - 1
     - 107
     - pass: 0 violations, the GDS equal to the database
     - 724 s
   * - 2
     - 107
     - pass
     - 801 s
   * - 3
     - 107
     - pass
     - 795 s
   * - 4
     - 107
     - pass
     - 764 s

``scripts/drc_windows.py`` places each sampled window by the extents of its routing shapes. By that estimate the
four seeds drew 242 distinct windows of the 532, and any two of them shared 38 to 47. The default seed's windows are
not in the count, since no folder of a default-seed drc run with its window files was at hand. The script fails on a
folder without window files, as seen once.

Release 1.1's configuration, run again
--------------------------------------

A whole ``signoff run signoff/stettler.toml -j 6`` on release 1.1's databases ran beside the fallback's route, with
its process marked as the first one for the kernel to end. At 1,449 s the kernel ended it for memory (its own
process held 10.9 GB, the router 27 GB). By then 25 groups had passed and 2 were not applicable (rebuilt, antenna),
as in run 6: lock, size, structure, design, bench, coverage, equiv, frozen, placement, crossings, lvs, rtl, power,
grid, gatesim, electrical, parasitics, corners, slack, ir, macros, exceptions, constrained, clocks and sdc. Mutants,
routing, drc, goals and record had not finished, and the run has no verdict. Release 1.1's verdict is still run 6's.

The stages after the route, on a stand-in
-----------------------------------------

None of the stages after the route had run on the patch variant, so the recipe's commands were run once in two
scratch variants (``patchtest`` and ``patchtest_final``) with release 1.1's own ``5_2_route.odb`` (the base run's,
before its hold swaps) in place of the ECO's route: the fill and the final report (622 s), the hold repair at FF in
``func`` and its six corner and mode checks (158 s), and the final report and GDS of the release variant (602 s,
``function_eco_8/stand_in.txt``). The hold repair swapped the same eight cells as release 1.1's hold ECO, with the
same slacks, and every check passed. The last step first failed with STA-0340 because the commands ran in one
shell, where the repair session's flow variables stayed set; run in a shell of its own, as make runs each recipe
line, it passed. The stand-in is release 1.1's route, so its figures say nothing about the
patch.

Not done
--------

- The fallback's second run, with the stage of commit ec4b24c (the swaps first, two stamps), applied all eight swaps
  and the edit, and the kernel ended it for memory (signal 9) after 37 min 54 s of the session at 30.7 GB resident,
  at 90% of the router's first pass with 14,940 violations, as in the first run at that point. Beside it ran a CI
  run and a whole sign-off run of release 1.1's configuration, which a dry run of make signoff had started: make
  runs a recipe line that calls ``$(MAKE)`` even under ``-n``, and that recipe's line also holds the ``signoff run``
  command. The sign-off run's result was lost when a second such dry run emptied its folder, and the CI run was
  repeated. So there is still no ECO database, no extraction of it, no hold repair or timing after the patch, no
  compare-select report, no frozen figures (cells, nets rerouted) and no sign-off run of the ECO configuration.
  Release 1.1 (f0d5b20) stays the signed-off hand-off, and its views are the ones delivered.
- The sign-off ``equiv`` and ``rtl`` groups have not checked the cone copy, which rests on signatures so far.
- The DRC seeds ran on release 1.1's GDS, since release 1.2 has none.
- The whole run of release 1.1's configuration was ended for memory before its verdict (above).
- The crash of the global router's incremental update after a detailed route in the same session was not traced
  to its cause, and the rebuild mode stays in ``flow/patch_eco.tcl`` as the record of attempt 4, not as a working
  path.
