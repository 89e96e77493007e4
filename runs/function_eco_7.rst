Functional ECO, run 7: the frame start drops left-row reads in flight (release 1.2)
==================================================================================

Release 1.1 (commit f0d5b20) had one listed miss, ``tests/reset/power_up.sh``. This run puts the fix into release
1.1's routed database as a functional ECO, with ``make patch-eco`` of commit ae065d1 (attempt 1 of the route) and of
95a748a (attempt 3, and attempt 2 without its guide setting). The frozen RTL (907c798) and every flow script up
to the hold ECO stay as they were. ``make`` rebuilt release 1.1's database from them on this machine before the ECO
ran, and every figure that we compared matched run 5 (71,529 synthesized cells, all 80 lines of
the clock-tree pass excerpt, the global-route passes, 3,483, 2,167, 50, 3, 3 and 0 router violations, 540,018 um of
wire and 832,278 vias), and the hold ECO swapped the same eight cells. Excerpts are in ``function_eco_7/``.

The fault
---------

The frame limits (``u_config.last_row``, ``last_beat``) and the left row writer's progress (``left_row``,
``left_beat``) are not reset. With a power-up ``last_row`` of 2047 and progress past row 2047, the left window
buffer's reset target (row and column 0x7FF) has image row 0 in its window and counts it as written, so the buffer
reads the left-row macros after the reset. A read of that row granted in the cycle before the first frame start, or
in it, returns after the frame's first retarget and is taken as a word of the new target. In the bench's
configuration run four black pixels of the first frame get wrong costs.

The patch
---------

``eco/rtl.patch`` clears the buffer's read pipeline (``issue_valid``, ``wait_valid`` and ``return_valid`` of each of
the three macros) on ``reset | frame_start``. A read made before a frame start then never answers a word of the
frame, whatever the power-up values of the limits and the progress, and no register behind a clock gate changes. The
audit of the other control state that the reset leaves alone found no register whose power-up value can reach a
result on the patched copy (the Stettler-SME specification, section Control state that the reset leaves alone).

The power-up test fails on the frozen RTL and passes on the patched copy:

.. list-table::
   :header-rows: 1

   * - State
     - Frozen RTL
     - Patched copy
   * - ``black_in_flight``
     - FAIL, 4 wrong results
     - PASS
   * - ``red_in_flight``
     - FAIL, 5 wrong results
     - PASS
   * - ``last_row_2045``
     - PASS (the stray words fall in window rows that the first row does not use)
     - PASS
   * - ``grant_at_start``
     - FAIL, 4 wrong results
     - PASS
   * - ``all_high``
     - FAIL, 4 wrong results
     - PASS

On the patched copy the formal ``power_up`` task, which has no legal-limits assumption, passes (abc pdr, 75 s in CI),
and the same proof fails on the frozen RTL (``needed_return_pending`` at step 23, 539 s,
``function_eco_7/formal_power_up_frozen.txt``). The bench, coverage and mutants
pass on the patched copy (``signoff run signoff/stettler_patch.toml --only design,bench,coverage,mutants``), with the
same six mutant survivors as the frozen RTL.

The cone copy and the placement
-------------------------------

``eco/cone_patch.py`` reads the netlist written from release 1.1's database and the patched copy's own synthesis,
with the kit's Liberty functions. Registers are matched by name, with the flip-flop type suffix stripped, and every
net of both netlists gets a signature from 2,048 random patterns of the register states, inputs and macro outputs,
with ``scan_en`` at 0. Signatures are not a proof. The sign-off ``equiv`` and ``rtl`` groups are, and they have not
run on an ECO database yet.

On release 1.1's database (``function_eco_7/cone_patch.txt``):

- 9 of 14,636 compare points changed, the D pins of ``issue_valid[0..2]``, ``return_valid[0..2]`` and the three
  ``wait_valid`` flops (named ``g_macro[m].u_return_gate.enable`` by synthesis, after the net they drive). No clock
  gate enable and no macro input changed, so the clock tree needs no edit.
- 10 cells added (``eco_patch_1`` to ``_10``: five NOR2x1, four AND2x2, one INVx1, all LVT), whose "reset or frame
  start" input comes from two existing nets of that function 11 to 16 um from the flops.
- 9 cells removed, the old D gates (``_72005_`` to ``_72007_``, ``_72031_`` to ``_72033_``, ``_72057_`` to
  ``_72059_``). 23 nets changed pins and 9 nets went with the removed gates.
- Against the frozen RTL's own synthesis the script finds 0 changed points, and against the netlist of the patched
  database again 0. It was seen to fail on a renamed register, a missing Liberty file and an unparsed line.

``flow/patch_eco.tcl`` removes the fillers, starts the incremental global route, applies the edit, places each new
cell at its register and legalises with every existing cell locked. Every new cell moved at most 0.540 um from its
register, and all 83,503 kept cells kept their place, orientation and status.

The incremental route
---------------------

``flow/patch_route.tcl`` removes the wires of the nets whose pins changed, ends the incremental global route and
runs the flow's detailed route (the flow's arguments, 8 threads) on the whole block, whose other nets keep their
wires. The router never finished. Three attempts, each on 8 threads with nothing else large on the machine:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Guides read
     - Violations in the first pass
     - End
     - Wall time, peak memory
   * - 1
     - the changed nets' wires removed (13 of 23 had wires)
     - 745,125
     - 496 at 30%, 795 at 60%
     - DRT-1231 at the SE pins of ``u_slice_1/mask_5[0]`` and ``left_window[23]`` (scan-enable nets ``net10699``,
       ``net10704``), stop at the end of the pass
     - 19 min, 33.5 GB
   * - 2
     - as 1, and the wires of those two nets removed, as the ECO notes of ``signoff help closing`` advise
     - 745,125
     - 508 at 30%, 811 at 60%, 1,101 at 80%
     - DRT-1231 at ``left_ram_addr[8]`` SE and ``u_reprojector.g_entry[1].value[97]`` D, stop at the end of the
       pass
     - 25 min, 33.6 GB
   * - 3
     - as 2, and the guides of all 78,576 nets that keep their wires dropped, against the track-assignment wires
       that the ECO stage record found laid over kept wiring
     - 773
     - 514 at 30%, 812 at 60%, 1,107 at 80%
     - the same two DRT-1231 stops, stop at the end of the pass
     - 28 min, 34.0 GB

Track assignment laid 581,618 wires in attempt 2 and 559 in attempt 3, yet the violations and the stops were the
same, so they do not come from the overlaid tracks. A probe then ran the router on release 1.1's database with no
edit at all (``read_db``, ``remove_fillers``, ``detailed_route -droute_end_iter 1`` on 8 threads,
``function_eco_7/route_no_edit.txt``). It flagged 479 violations at 30% of its first pass and 745 at 60%, and stopped
at exactly the two pins of attempt 1. The violations and the stops therefore come from the router reading back a
routed block in a new session, not from the patch. The database had no violation when its own route ended, and its
wiring passes sign-off's ``routing`` and ``drc`` groups. The router's first pass opens every clip of the die, as in a
full route, which explains the 34 GB whatever the number of nets to route. Where the markers sit was not read,
because a router that stops writes no marker report.

The flow's own antenna repair routes again without this trouble because it stays in the session of the full route,
where the router keeps its own model of the wiring and is told of each change. That points to the next attempt: in
one session, rebuild release 1.1's route from ``5_1_grt.odb`` with the flow's arguments and thread count (which
reproduces it exactly, as this run showed), apply the hold swaps and the edit there, and let the router route the
changed nets incrementally. It costs one full route, 1 h 43 min here. The DEF-based route that ``signoff help
closing`` describes, with every held net made special, is the other candidate.

Not done
--------

- The fallback after three failed attempts, a reroute of every signal net on the frozen placement and tree from the
  existing guides (``ECO_REROUTE_ALL=1`` in ``flow/patch_route.tcl``), was not run. It needs a full detailed route,
  1 h 43 min on this machine for the base run, plus the fill, the final report, the hold repair and its checks and
  the GDS, which did not fit before this record. Its bound is written here before it runs: every signal net may be
  rerouted, so ``nets_rerouted`` up to 79,000 (release 1.1 has 78,591 routed signal nets, and the edit adds 10),
  with cells added, removed and moved bounded as for the incremental route, and layers M1 to M7 no longer frozen.
- So there is no ECO database, no extraction of it, no hold repair or timing after the patch, no compare-select
  report and no sign-off run of the ECO configuration (``signoff/stettler_patch.toml``). Release 1.1 (f0d5b20)
  stays the signed-off hand-off, and its views are the ones delivered.
- The sign-off ``equiv`` and ``rtl`` groups have not checked the cone copy, which rests on signatures so far.
- The ``drc`` group on four further seeds, asked for on the release 1.2 GDS, has no GDS to run on. Two seeds on
  release 1.1's GDS, started with 3 cores each, were stopped after about 30 minutes to free memory and cores for the
  router probe and CI, so no further seed has a result, and DRC still rests on 107 of the 532 windows at the default
  seed.
- The ECO configuration's goals and ``[frozen]`` table were tried on no ECO database. The figure names were read
  from a probe of the ``frozen`` group on two of the base run's databases, and on a small block the group counted
  neither removed fillers as removed cells nor rerouted clock nets as clock-tree changes.
