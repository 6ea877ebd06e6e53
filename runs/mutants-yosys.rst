Mutants: the bench failed on the RTL as Yosys reads it
======================================================

``signoff run signoff/teide_sgw.toml --only mutants`` first runs every bench
run with no mutant on the RTL as Yosys reads it, flattened and without delays.
At commit 1abafcf eleven of thirteen runs failed there, while all passed on
the RTL as written:

::

   error run: with no mutant on, run test=workload of teide_sgw_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL (531 errors), after:
   ERROR 14291.4 ns: frame 26 (stream 23,  165 bytes) dropped with NO_ROOM

The first guess, a race at the latch-based clock gates, was wrong: keeping the
modules with clock gates out of the mutation changed nothing. Comparing the
bench on the RTL as written with the bench on a Yosys netlist that keeps its
signal names found the first signal to differ: slot 1 of the egress reader's
request tags and of the buffer manager's link-read address queue. Yosys writes
a store through a variable part-select (``read_addr[9*read_tail +: 9] <=
...``) as a select with a negative start index, and Verilator drops the
in-range bits of such a select. Descriptor words were then read from wrong
addresses, pages were never freed, and the scoreboard filled. Six stores in
``buffer_manager.v`` and ``egress_reader.v`` now use constant selects inside a
loop over the four slots; the behaviour is unchanged.

With that change the check judges mutants:

::

   OPEN  mutants      1 of 2 items passed, 273 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

The control-logic draw passed already. The bench then gained directed checks
for four of the survivors: idle cycles inside frames, with a configuration
record whose index bit 3 flipped in the gap (mutant 29); a frame whose state
read is pushed back a cycle by a verdict write (mutant 8); an exact probe of
how many frames stream 21 releases for its credit (mutant 24). The clock
gate's test enable stuck at 0 (mutant 0) is set aside by the [[inserted]]
entry that holds scan_en at 0, and its replacement was caught.

::

   all:     86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 85 % (at least 70), 17 of 20 caught (5 others proved equivalent)

Four survivors of the draw over all modules remain, each argued from the RTL
and not proved:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test at the ports catches it
   * - 5, a page's allocation condition inverted
     - The page is never freed only when all 127 other pages are in use at
       once, but 16 entries, the release register and four frames in the
       egress reader hold at most 126.
   * - 9, the configuration unit's apply flag
     - The checker reads it only in the cycle after ``check_q``, where the
       mutant gives the same value.
   * - 18, crossing port A's MBIST fail flag stuck at 0
     - It rises only on a defect in the macro, which the kit model has none
       of. tests/fault/ plants such defects in a model of its own.
   * - 20, the pcie-side functional block of crossing port B
     - Redundant: the pcie MBIST starts only after the former is refused and
       idle, and the former's own gate already stops its reads.

Control-logic survivors 95, 101 and 110 were not looked at.
