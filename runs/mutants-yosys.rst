Mutants: the bench fails on the RTL as Yosys reads it
=====================================================

``signoff run signoff/teide_sgw.toml --only mutants`` (commit 1abafcf and
later, 83 to 93 s) first runs every bench run with no mutant on the RTL as
Yosys reads it, flattened and without delays. Eleven of thirteen runs fail
there, while all pass on the RTL as written:

::

   error run: with no mutant on, run test=workload of teide_sgw_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL (531 errors), after:
   ERROR 14291.4 ns: frame 26 (stream 23,  165 bytes) dropped with NO_ROOM

The admission runs out of room after about 26 frames, so something that the
RTL as written returns (an entry, pages or quota) is not returned in the
flattened version. The first guess was a race at the latch-based clock gates:
the flattened netlist holds lines such as ``always @(posedge _07611_) x <= y``
where ``y`` is a core_clk flop. Keeping ``clock_gate`` and then every module
with gated flops out of the Yosys read ([[mutants.keep]]) changed nothing, so
that is not the cause. The cause is not found yet, and no mutant has been
judged. The check stands in signoff/pending.
