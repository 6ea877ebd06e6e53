r4: CI run from a clean clone
=============================

A clean clone of commit 82da02b (whose flow.mk still set
MATCH_CELL_FOOTPRINT to 0) with a copy of the locked limits beside it ran
``bash .ci/run`` with an empty HOME and CI=true. It passed (exit 0) in 23 min
20 s of wall time (41 min of processor time): model tests 25 passed, the three
unit bench groups passed, sign-off lock, design and bench passed with mutants
open (signoff/pending), the placement and its landing checks passed in all
three modes, each damaged input was rejected by its own message, the
floorplan check passed, and the early sign-off check passed.

::

   after repair_timing: core_clk worst setup slack -0.331 ns,
     u_packet_buffer.bank[0].u_bank.cmp_bit_q/Q to u_ring_sram.fail_q/D
   after repair_timing: pcie_clk worst setup slack -0.334 ns,
     pw_ready to _211389_/D
   Design area 2853320 um^2 60% utilization.

Both clocks are inside the goal for this stage (-0.42 ns core_clk, -0.40 ns
pcie_clk). The worst core path shows that synthesis merged the fourteen
registered expected bits of the MBIST compare, which are equal, into the one
beside bank 0, so the compare of the ring SRAM again reaches across the die.
The registers are now kept apart with a keep attribute on their process.

Not measured: hold, global-route overflow, the congestion of the bank
channels.

A second clean-clone CI run, on commit b3f49a5 with the flow as committed,
passed in 35 min 24 s (79 min of processor time). Its placement repeated r6
exactly (-0.738 ns after the first repair, the same worst endpoints), all
three modes passed their landing checks, all four damaged inputs and the
swapped pin order were rejected, and the early check passed. Its mutant check
was still open there; the bench's new checks (commit c8d1f2d) made it pass,
26 of 30 and 17 of 20, in a sign-off run of lock, design, bench and mutants on
the tree.
