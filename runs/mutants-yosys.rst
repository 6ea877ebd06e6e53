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

The control-logic draw passes. The survivors of the draw over all modules are
a clock gate's test enable stuck at 0, the page bitmap's allocation condition,
the state forwarding select of the checker, the configuration unit's apply
condition, the MBIST fail flag of crossing port A, the pcie-side functional
block of crossing port B, a scoreboard clock-gate enable and one bit of a
configuration record's index. They stand in signoff/pending until the bench
catches them.
