Mutants
=======

``signoff run signoff/stettler.toml --only mutants`` at the default draw. The figures below are from the RTL of
commit 9017d48 and were repeated unchanged on the head of ``main`` with the bench of this record.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
   * - all modules
     - 27 of 30 (1 more proved equivalent, 1 set aside)
     - 26 of 30
   * - control logic
     - 17 of 20
     - 14 of 20

Two survivors of the first run got better tests. A stuck bit 14 of the result sequence counter needs a frame of more
than 16,384 pixels, so the workload frame grew from 1024 x 10 to 1024 x 17. An inverted row compare in the left
window buffer only refetches words and costs throughput (8.870 cycles per pixel), so stall-free runs with rows of 512
or more now assert the specification's 8 + 1/16.

Survivors
---------

Six survivors remain, five of them in the left window buffer. ``signoff``'s own proof, on the whole block from a
start of zeros, decided none of them within its time limit, and ``signoff`` has no way to take a proof of ours, so
all six still count as survivors in its figures (the run above, repeated with this record's bench: 27 of 30 and 17 of
20, the same six). We wrote a proof for each in ``formal/`` (SymbiYosys, ``sby -f FILE TASK`` from ``formal/``), and
all of them are finished. Each proof shows, in every reachable state of the unmutated design, that the mutated
expression never changes the next state of the register it feeds, or that the register it changes is never read
while it differs. The mutant then runs through the same states and shows the same ports.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Survivor
     - Proof
     - Result
   * - 29, ``row_slice.sv:288``, ``column_sum[18]`` stuck at 0 in the test for a sum above 4095 (``u_slice_3``,
       column 2)
     - ``row_sum.sby``, task ``proof`` (smtbmc z3)
     - proved, no assumption: ``successful proof by k-induction``, ``DONE (PASS, rc=0)``, 2 s
   * - 26, ``left_window_buffer.sv:203``, ``word_new != word_low`` stuck at 0 in the black pass's flag clear
     - ``window_buffer.sby``, task ``word`` (smtbmc z3, depth 12)
     - proved under the assumptions below: ``successful proof by k-induction``, ``DONE (PASS, rc=0)``, 12 s
   * - 22 and 99, ``left_window_buffer.sv:116``, ``left_row > row`` stuck at 1 in the written test of window row 1
       (black and red pass)
     - ``window_buffer.sby``, task ``rows`` (smtbmc yices, depth 4)
     - proved under the assumptions below: ``successful proof by k-induction``, ``DONE (PASS, rc=0)``, 89 s
   * - 93, ``left_window_buffer.sv:167``, the red pass's row slots loaded in every cycle instead of at a retarget
     - ``window_buffer.sby``, task ``slot`` (smtbmc yices, depth 4)
     - proved under the assumptions below: ``successful proof by k-induction``, ``DONE (PASS, rc=0)``, 64 s
   * - 94, ``left_window_buffer.sv:252``, the black pass's high word of window row 4 loaded on every black high
       return
     - ``window_buffer.sby``, task ``high_word`` (smtbmc yices, depth 4)
     - proved under the assumptions below: ``successful proof by k-induction``, ``DONE (PASS, rc=0)``, 84 s

The times are wall-clock times of one run each. A proof runs its base case and its induction step on one thread
each.

Survivor 29 needs no assumption. The check holds for every value of the slice's registers: a column sum is
16 c + a i + b j + 8, at most 65,520 + 256 + 1,023 + 8 = 66,807 and at least -1,272, so bit 18 is set only for a
negative sum, where bit 19 already clears ``above``. The control task probes bit 16, which a large offset sets, and
fails as it must.

The left window buffer proofs run on ``u_config``, ``u_sequencer``, ``u_left_writer`` and ``u_left_window`` with
their reset tree and clock gates, under ``multiclock on`` with the project's model of the kit's gate. Every other
input of these four units is free, and so are the sequencer's readiness terms that rest on its sequence counters,
which only adds behaviour. The ``word`` task also frees the left writer's outputs and the window ready flags. The
checks start at edge 3 of a power-up reset of exactly 4 edges, from an arbitrary state. They assume exactly this:

- ``rst_n`` is low for the first 4 edges, the interface's minimum.
- ``frame_done`` (the last result of a frame on ``m_disp``) comes only in the frame state with both passes done. The
  bench asserts the port form of it in every run: a frame's last result is transferred only after one
  ``evt_issue_last`` pulse for each of its pixels. That a pulse follows the pick of its pixel is read from the RTL,
  not proved.
- The power-up values of ``u_config.frame_height`` (8 to 1,024) and ``u_config.last_row`` (at most 1,023) are legal.
  Nothing in the RTL makes them so, which is a fault of the frozen RTL (below).
- For survivors 93 and 94 the shadow registers that stand for the mutant start equal to the design's own.

No assumption was added to close the open proofs. Induction needs lemmas, which the tasks prove together with the
check:

- the power-up sequence: the proof's reset counter against its first step, the reset port and leaves held during the
  reset, and the frame limits legal from the first step on;
- the pass pointers against the buffer's targets, the reset leaves equal after the reset, the frame limits and the
  left writer's progress during a frame;
- the reads in flight: at most one read of a pass in each stage of the macro pipeline (issue, wait, return), on a
  window row of 0 to 4, and exactly one read in flight for each pending flag;
- the window flags: a word that is pending, fetched or available has been written, a ready window is whole, a done
  pass keeps its window, and every return outside a retarget answers a pending read.

For survivors 22 and 99 the check allows the mutant's ``available_low`` to differ while row 1's word is already
fetched, because ``available_low`` is read only through ``want_low``, which the fetched flag masks.

The ``control`` task holds five checks that must be false (a needed word that is written, a retarget within the same
word, the red row slots at every cycle, the black high word while another row's high word returns, and two black
reads in flight at once), and bounded model checking (smtbmc z3, depth 60) fails every one of them, as it must:
``DONE (FAIL, rc=0)`` under ``expect fail`` in 76 s. The check on reads in flight fails last, at step 31.

The arguments behind the lemmas are these. A pass is picked only when its window is whole, so every row up to
min(y + 2, last row) is written, and the next pixel lies in row y or y + 1. Row y - 1 of the next pixel is therefore
written before the buffer can ask for it (22 and 99). The pass slot changes only with the row, which causes a
retarget that reloads the row slots in the cycle when requests are held off, and a pass that is done or waits for
its first retarget makes no request (93).

For survivor 94 the argument is the order of the black pass's reads. Low words are requested before high words and
lower rows before higher ones, a row is written before every row below it, and all three macros return in grant
order, so the high word of window row 4 is the last high return before the window is taken. A high word that is not
needed lies outside the frame and is masked by the row slice. The ``high_word`` task keeps every lemma of the
``rows`` task and adds these for the black pass:

- no read is pending in a retarget, and a word that is fetched or available is needed;
- while row 4's high word is available, every needed high word of a lower row is available, and while it is pending
  or fetched, every needed lower high word is fetched or pending;
- no other black high read is younger in the pipeline than row 4's, and none is pending once row 4's is fetched;
- the mutant's high word of row 4 differs only while that word is not fetched, and its low word of row 4 (taken from
  the high word in a retarget that moves the window by one word) only while the low word is not fetched.

Closing the induction
~~~~~~~~~~~~~~~~~~~~~

The earlier runs stopped undecided. Tasks ``rows`` and ``slot`` (smtbmc z3, depth 12) passed the base case and were
still in the induction step at step 3 of 12 after 40 minutes, and ``high_word`` ran 59 minutes of abc pdr. We
repeated ``rows`` and ``slot`` with smtbmc yices at depth 12, with the same result after 45 minutes, and stopped them.
Two things were in the way:

- The writer progress lemma multiplied the left writer's row counts by the row length, and the slot lemmas took a
  32-bit modulo. With them yices had no answer after 10 minutes even at depth 4. The lemma now steps the written
  position on by each beat in the write and progress registers, and the slot lemmas take the modulo on 11 and 4
  bits.
- The power-up limits were assumed only in the first step, so an induction trace could start inside the reset with
  illegal limits, and nothing tied a read in the macro pipeline to its pending flag. The lemmas on the power-up
  sequence and on the reads in flight remove both counterexamples.

With these changes the induction of all three tasks closes at depth 4 (2 clock cycles). We also ran the three tasks
with smtbmc z3 in place of yices, with the same files otherwise, and each gave ``DONE (PASS, rc=0)`` (``rows`` in 12
minutes, ``slot`` in 16 and ``high_word`` in 18), so the results do not rest on one solver. The tasks keep yices
because it is about ten times faster here. The tasks that were finished before (``word``, ``power_up``, ``control``
and ``row_sum.sby``) were rerun on the new files with the results given here. The new lemmas are deleted in ``word``,
``power_up`` and ``control``, so these tasks check what they checked before, and ``control`` has one more check.

Power-up fault
--------------

Without the third assumption the ``power_up`` task fails, as expected (``failed assertion
window_buffer_proof.\g_return[0].needed_return_pending``, ``DONE (FAIL, rc=0)`` under ``expect fail``, 233 s of abc
pdr), with a return that sets a needed word's flag without a pending read. The frame limits (``frame_height``,
``last_row``) and the left writer's progress (``left_row``, ``left_beat``) are not reset. With a power-up ``last_row`` of 2045 or more, the reset target
(y = 2047) has window rows inside the frame that count as written, so both passes read the left-row macros after the
reset, before any configuration. ``frame_start`` clears the pending flags but not the read pipeline, so a read still
in flight when the first frame starts sets an ok flag of the first target, and that word is never fetched again.

``tests/reset/power_up.sh`` shows it at the ports. It runs the bench's ``+test=config +seed=5 +gaps=20 +stall=20``
from that state, with ``last_row`` and ``left_row`` at 2047 and the red pass's row slots on no macro. The two stray
plane beats of that case start the first frame while the black pass's read of row 2047 is in flight:

::

   ERROR cycle 170 segment 0: result 1 (pixel 1 of segment): got data 000000188127fe07 last 0 user 0, expected data 000000024127fe07 last 0 user 0
   ERROR cycle 174 segment 0: result 3 (pixel 3 of segment): got data 000000194143fbfe last 0 user 0, expected data 000000038143fbfe last 0 user 0
   POWER-UP FAIL: +test=config +seed=5 +gaps=20 +stall=20

The same run with a power-up ``last_row`` of 1023 passes. Random starts rarely reach such a state, and the
random-start runs and ``signoff``'s gate-level runs pass. The RTL is frozen, so the fault stays open. Resetting the
frame limits, or clearing the read pipeline at ``frame_start``, would remove it.

Unchecked
---------

- ``signoff`` still counts the six as survivors, because it has no way to register our proofs. The bars pass without
  them.
- The link from the bench's port check to the ``frame_done`` assumption rests on results leaving only after their
  pixels are issued, which the bench checks by results, not by proof.
- The proofs are at ``WINDOW_WIDTH`` 3, the width built, and use the project's simulation model of the clock gate.
- The left window buffer proofs check nothing before edge 3 of the power-up reset, where the interface leaves every
  output undefined.
- ``tests/reset/random_start.sh`` is part of ``make ci`` (step ``reset-random-start``). ``tests/reset/power_up.sh``
  runs in ``make ci`` on the patched copy of release 1.2 only, because it fails on the frozen RTL and is a listed
  miss there.
