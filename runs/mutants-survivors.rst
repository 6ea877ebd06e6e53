Mutant survivors after release 1.0
==================================

The mutants group of r36's ``make release`` passed with seven survivors
(runs/r36-signoff.rst). Three of them, 95, 101 and 109 in the control-logic
draw, had not been looked at before. We added two checks to the top-level
testbench for them. The RTL, the draw and every other bench run are unchanged.

MBIST run length (mutant 101)
-----------------------------

Mutant 101 forces the ``STATE_LEAD`` match of the core MBIST controller on for
``wait_count``. Reading the mutated netlist shows that the counter then also
counts down in the idle and wait states, so the lead before the first BIST
enable lasts 1 to 8 cycles instead of 2, depending on how many cycles passed
since reset. Only the run length changes, and the old ``mbist`` run started
MBIST only once, in mid-traffic, where its length was not checked.

The ``mbist`` run now starts with eight MBIST runs from an idle block, each
after a joint reset, with ``mbist_start`` rising 80 to 87 cycles after the
reset. Each must end after 20,391 or 20,392 ``core_clk`` cycles, counted as the
netlist MBIST simulation counts them. 20,391 is the figure the integration
notes give from that simulation. A first version required exactly 20,391 and
failed on the unchanged RTL with 20,392 at the later start times. Sixteen start
times (80 to 95) gave 20,391 twice and 20,392 fourteen times, because the pcie
controller's part crosses the clocks twice and its length in core cycles
depends on their phase. The window therefore allows that one cycle.

Egress at line rate (mutant 95)
-------------------------------

Mutant 95 drops ``~link_sent`` from ``link_go`` in the egress reader, so a
page's link is requested again in every cycle until the page ends, and the
descriptor requests of the next frames wait behind them. Every frame still
arrives intact. Only the reader's prefetch, which the plan relies on for line
rate at the tightest frame sizes, is lost. Built by hand with this change, the
``workload`` run delivered 571 slots instead of 599 in the same time and still
passed.

The ``frames`` run now ends with a train of 48 frames of 1,299 bytes at line
rate, with ``pw_ready`` held high and prompt ring credit. At this size the
reader has two spare cycles per frame and the former 5.7 ns, so the delay from
a frame's last beat to the end of its slot must not grow along the train. The
check allows eight pcie beats (64 ns) for the clock phase and the TLP framing.

.. list-table::
   :header-rows: 1

   * - RTL
     - Delay at frame 8
     - Delay at frame 47
     - Change
   * - unchanged
     - 6,428.0 ns
     - 6,204.3 ns
     - -223.7 ns
   * - mutant 95, built by hand
     - 6,428.0 ns
     - 6,668.3 ns
     - +240.3 ns, BENCH FAIL

The unchanged RTL shrinks the delay by 5.7 ns per frame, which is the former's
margin in the plan.

Result
------

``make signoff-function`` (lock, design, bench, coverage and mutants) on the
new bench:

::

   PASS  bench        16 of 16 items passed, 133 s
   PASS  coverage     11 of 11 items passed, 156 s
   PASS  mutants      2 of 2 items passed, 372 s
           pass all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
           pass control: 95 % (at least 70), 19 of 20 caught (5 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - r36 release (bench of 1784e26)
     - New bench
   * - Control draw caught
     - 17 of 20 (85%)
     - 19 of 20 (95%), 95 by ``frames``, 101 by ``mbist``
   * - Whole draw caught
     - 26 of 30 (86.667%)
     - 26 of 30 (86.667%)
   * - Lines, branches
     - 99.618%, 99.630%
     - 99.618%, 99.630%
   * - Simulation time of the runs
     - 10.1 s
     - 20.3 s

Still open
----------

Mutant 109 enables bank 6's slot 0 clock gate on every push to its write
buffer. Slot 0 is then overwritten when a beat goes to slot 1, which only
matters when the buffer takes a second beat while it still holds one. That
needs the ingress and the egress reader to stay on the same bank for the same
two cycles, at a page or frame boundary of each. We built a copy of
rtl/packet_buffer.v that prints every push (not committed) and ran the twelve
bench runs on it with the new bench, under the seed that sign-off uses. The
write buffers took 16,627 first beats (4,260 of them in ``workload``), and no
bank buffer ever held two beats.
The second slot of every bank's write buffer is therefore never used by the
bench.

A second copy also printed each cycle in which the ingress writes, or the
reader reads, the bank of the cycle before. Both happen (48 and 120 times in
``workload``), but never on one bank in the same two cycles. A scratch bench
run (not committed) then sent trains of 40 frames of one size over six
streams, for every size from 26 to 1,516 bytes and idle gaps of one to three
cycles, with ``pw_ready`` high. The trains wrote 1,056,229 beats through the
write buffers, with 3,870 repeats on each side, and again no buffer took a
second beat. That run stopped without a message at 1,517 bytes, so the
sizes from 1,517 to 1,522 were not swept. The second slot can be reached
only by lining up an ingress repeat and a reader repeat on one bank, which
depends on the free pages and on the reader's backlog. No directed test for
it has been written, so mutant 109 stays a survivor and the second slot
stays untested.

Survivors 6, 10, 18 and 20 of the whole draw are argued in
runs/mutants-yosys.rst (drawn there as 5, 9, 18 and 20), not proved.

After the release 1.0 mends
---------------------------

The mends of runs/defects-1.0.rst change the RTL, so the draw changes with
it. ``signoff run --only lock,design,bench,mutants,coverage -j 3`` on the
files of 3bb8dab:

::

   PASS  bench        16 of 16 items passed, 285 s
   PASS  coverage     11 of 11 items passed, 288 s
   PASS  mutants      2 of 2 items passed, 887 s

The report reads "95 % (at least 70), 19 of 20 caught (5 others proved
equivalent)" for the control draw and "86.667 % (at least 85), 26 of 30 caught
(1 others proved equivalent, 1 set aside)" for the whole draw. Two control mutants of the new gate
of control records (94 and 104) survived the bench before the quota test of
the config run, which now catches them (runs/defects-1.0.rst). The
survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Known
   * - 111 (control)
     - bank 6's slot 0 clock gate enabled on every push
     - the old 109 under a new number, still open as above
   * - 28 (all)
     - bank 4's write buffer count bit 0 stuck at 1 in its held flag
     - also needs a second beat in a write buffer, which no run gives
   * - 6, 18, 20 (all)
     - free-page clear inverted, port A fail flop of the low crossing SRAM
       stuck at 0, port B enable of the low crossing SRAM stuck on
     - the old 6, 18 and 20, argued in runs/mutants-yosys.rst, not proved
