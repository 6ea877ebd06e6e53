Configuration records of a frame whose verdict a core reset cuts off
====================================================================

The mend of the lost configuration records (652a34f, runs/defects-1.0.rst)
keeps the configuration unit's record ring, its drain register and the
builder's ring record through a lone core reset. It also made a frame whose
verdict never came take effect, which release 1.0 did not do.

Cause
-----

``config_unit`` committed a passing frame's records in the cycle of ``pass``:
the commit pointer took the write pointer and the waiting mask took the
frame's entries. ``e2e_checker`` drives ``vd_valid`` two cycles later. Since
652a34f the ring is cleared only by the joint clear, so a core reset that
entered in those two cycles cleared the verdict but not the commit, and the
records drained to the configuration SRAM and the builder after the reset.
With the pin first sampled at L + 1 or L + 2 after the frame's last beat in
cycle L, the host got no CONFIG_APPLIED but found new Data IDs (case A) and
frames written into rings it had never been told about (case B).

Mend
----

3cb2631 carries a passing frame's write pointer and entry mask through two
stages, ``passed_q`` and ``verdict_q``. Both are cleared by the core reset, as
``vd_valid`` is, and ``verdict_q`` is high exactly in the cycle ``vd_valid``
is. The commit pointer and the waiting mask take the frame at the edge that
samples ``verdict_q``, the edge at which the host samples ``vd_valid``. The
lookups of the checker and the parser see the frame's records from the cycle
after the pass, as before, so a data frame right behind the configuration
frame is still checked with it. The drain pops only committed entries, two
cycles later than before. A head beat or a failed frame moves the write
pointer back to the last pass still in flight, or to the last commit when a
reset dropped that pass.

Records of a frame that got CONFIG_APPLIED still reach their tables whatever
reset follows (``records_before_reset``, unchanged and passing).

Test
----

``records_cut_by_reset`` (b16f1f6) ends the ``reset_core`` run. Streams 0 to 7
are configured afresh. For each case the configuration frame's last beat is
taken in cycle L and ``core_rst_n`` falls so that edge L + 0, 1, 2 or 3 is
the first to sample it low, for 8 to 11 cycles. ``vd_valid`` must come, at
L + 5, only for L + 3. After the recovery of the integration notes the host
sends one frame a stream. Case A (eight target-1 records with new Data IDs)
needs PASS with the Data IDs that CONFIG_APPLIED confirmed, and case B (seven
target-2 records with new bases and sizes) needs each frame in the ring the
host was told about. The bench's own model already applied records only on
CONFIG_APPLIED.

Each build used the sign-off bench's compile command, and every run seed 1.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``reset_core``
   * - 5b15dc5 (before the mend)
     - BENCH FAIL, 34 errors: case A wrong at L + 1 and L + 2 (eight
       DATA_ID_ERROR each), case B wrong at L + 1 and L + 2 (seven frames
       outside every known ring each); L and L + 3 right
   * - 3cb2631
     - BENCH PASS, no case wrong

The timing checks of the test were seen to fail on a scratch build that moved
the pin's fall by a cycle either way (not committed). Simulated time of
``reset_core`` went from 297 to 323 us.

On 3cb2631 with the bench of 5b15dc5 all twelve runs passed, and with b16f1f6
as well. ``make signoff-function`` on b16f1f6:

::

   PASS  bench        16 of 16 items passed
   PASS  coverage     11 of 11 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The draw over all modules holds the same mutant as before the mend at number
11 (``cu_applied`` written in every cycle, not only after ``check_q``). The
checker reads ``cu_applied`` only in the cycle after ``check_q``, where the
mutant gives the same value, and the command proved it equivalent on the RTL
before the mend (its property-directed proof ended in 0.37 s). On 3cb2631 the
same proof was still running at frame 15 when its 29 s CPU limit ended, so the
mutant counts as a survivor, and the draw missed its bar by one.

Survivor 28 (bank 4's write-buffer held flag stuck on) was then answered with
a test. Built by hand with that mutation and a print of the buffer, the bench
showed both slots of bank 4 holding one address with different data in every
run, and the buffer rewriting the older beat in idle cycles. That needs two
writes in a row to one address of a bank, which happens when a short frame
takes the page its predecessor freed. ``page_reuse`` (5f84343) ends the
``frames`` run with 32 frames of 64 to 110 bytes on one stream, each sent
once the one before has arrived. With the mutation, frames 170, 171 and 173
arrived with beat 4 of the frame before (BENCH FAIL); the unchanged RTL
passes all twelve runs, and ``frames`` takes 265 us instead of 168.
``make signoff-function`` on 5f84343:

::

   PASS  bench        16 of 16 items passed, 151 s
   PASS  coverage     11 of 11 items passed, 178 s
   PASS  mutants      2 of 2 items passed, 472 s
           all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
           control: 95 % (at least 70), 19 of 20 caught (5 others proved equivalent)

Lines 99.626%, branches 99.402%. Survivors 6, 11, 18 and 20 of the whole
draw and 111 of the control draw remain.

Not covered
-----------

- The pin first sampled at L - 1 or L - 2 (the last beat taken after the
  fall) is argued, not tested.
- Only seed 1 was run.
- The bench's reset model lets every verdict due at or after the first low
  sample of the pin go missing, although the interface gives those due before
  the domain enters reset, three cycles later. Outside this test a missing
  verdict in those cycles is not flagged. A stricter model passed all twelve
  runs on 3cb2631 in a scratch build, but was never seen to fail on a bad
  input and is not in the bench.
