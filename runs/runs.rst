Runs
====

One row for each run that decided something. Timing is at SS (0.63 V, 100 C) with the SDC's derates and uncertainty
in ``func``, with ideal clocks and estimated wires before the clock tree and propagated clocks after it. Hold is at
FF, before repair at placement and after it from the clock tree on. Area is the logic cell area without taps, fill and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC count
     - Cell area (um2)
   * - `Trial synthesis <trial_synthesis.rst>`_
     - 1ef3c8c
     - synthesis, widths 3, 5 and 7
     - not timed
     - not timed
     - not timed
     - none
     - not routed
     - 9,230 at width 3
   * - `Placement 1 <placement_1.rst>`_
     - 68e1ddf
     - detailed placement
     - +39.5
     - 0
     - -17.6
     - 0 (global route estimate)
     - not routed
     - 10,083
   * - `First pass, run 1 <first_pass_1.rst>`_
     - 5468c01
     - GDS (global route figures, then routed)
     - -33.7 at global route, +11.3 routed
     - -65.2 at global route, 0 routed
     - +7.8 at global route, -2.2 routed
     - 0
     - 0 (router's check)
     - 11,410 at global route
   * - `Second pass, run 2 <second_pass_2.rst>`_
     - 684b91d (flow), RTL 907c798
     - GDS and a whole sign-off run (SIGNOFF FAIL)
     - -0.6 at global route, +9.1 routed (sign-off, SS)
     - -0.6 at global route, 0 routed
     - -11.2 at global route, -13.0 routed (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     - 11,445 at global route, 11,259 routed (sign-off's count)
   * - `Trial run 3 <trial_run_3.rst>`_
     - trial hooks on 890d150, RTL 907c798
     - GDS, no sign-off run
     - -1.1 at global route, +13.7 routed (flow)
     - -1.1 at global route, 0 routed
     - +9.0 at global route, -20.3 routed (flow, FF)
     - 0
     - 0 (router's check)
     - not read
   * - `Closure pass, run 4 <closure_4.rst>`_ and `Release 1.0 <release_1_0.rst>`_
     - b178554 (flow 8b3e137), RTL 907c798
     - GDS and a whole sign-off run (not signed off)
     - +6.7 at global route, +3.5 routed (sign-off, SS)
     - 0 at global route, 0 routed
     - +7.9 at global route, -11.3 routed (sign-off, FF)
     - 0
     - 0 (sign-off drc, 107 of 532 windows)
     - 11,054 at global route, 10,867 routed (sign-off's count)
   * - `Closure pass, run 5 <closure_5.rst>`_
     - d4f1022 (flow b8c22d3), RTL 907c798
     - GDS and a whole sign-off run (not signed off)
     - +9.0 at global route, +2.2 routed (sign-off, SS)
     - 0 at global route, 0 routed
     - +10.0 at global route with the flow's margins, -4.0 routed (sign-off, FF)
     - 0
     - 0 (sign-off drc, 107 of 532 windows)
     - not read at global route, 11,001 routed (sign-off's count)
   * - `Hold ECO, run 6 <hold_eco_6.rst>`_
     - f0d5b20 (ECO of 0249a15 on run 5's routed database), RTL 907c798
     - GDS of the ECO variant and whole sign-off runs of 0249a15 and f0d5b20 (SIGNOFF PASS), release 1.1
     - +2.2 routed (sign-off, SS)
     - 0 routed
     - +3.0 routed (sign-off, FF)
     - 0 (no wire changed)
     - 0 (sign-off drc, 107 of 532 windows)
     - 11,001 routed (sign-off's count)
   * - `Functional ECO, run 7 <function_eco_7.rst>`_
     - ae065d1 (attempt 1) and 95a748a (attempt 3, attempt 2 without its guide setting), on release 1.1's rebuilt
       routed database, RTL 907c798 with eco/rtl.patch
     - edit and placement; the incremental detailed route stopped with DRT-1231 in all three attempts (not signed off)
     - not timed (no routed ECO database)
     - not timed
     - not timed
     - not reported by the incremental global route
     - 496 to 1,107 in the router's first pass
     - not read (10 cells added and 9 removed by the edit)
   * - `Functional ECO, run 8 <function_eco_8.rst>`_
     - 5bad679 (the fallback's first run; attempt 4 with the same rebuild mode before its commit) and ec4b24c (its
       second run), from the base run's global route, RTL 907c798 with eco/rtl.patch
     - attempt 4: route rebuilt, edit placed, crash in the global router; fallback: every signal net routed to 0
       violations, then a stop at a hold swap before the database was written; second run ended for memory during
       the route (not signed off)
     - not timed (no routed ECO database)
     - not timed
     - not timed
     - not reported by the incremental global route
     - 0 router violations after the fallback's route, 0 antenna violations; sign-off drc not run on it
     - not read
   * - `Functional ECO, run 9 <function_eco_9.rst>`_ and release 1.2
     - cfef3cf (patch route of 5b3a6b4), from release 1.1's global route rebuilt at f0d5b20's stages, RTL 907c798
       with eco/rtl.patch
     - every signal net routed on release 1.1's placement and tree, fill, hold repair, GDS and a whole sign-off run
       (SIGNOFF PASS, release 1.2)
     - +9.3 routed (sign-off, SS)
     - 0 routed
     - +3.1 routed (sign-off, FF)
     - not reported by the incremental global route
     - 0 (sign-off drc, 107 of 532 windows), 0 router violations
     - 11,001 routed (sign-off's count)
