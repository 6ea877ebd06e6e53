r20: clock buffers beside their loads (trial at global route, then a run)
==========================================================================

On r19's placement (54c8f9f, timing-driven), the tree step of 8846c69 moves
every tree buffer that drives two or more loads and stands more than 100 um
from their bounding box to the centre of that box, in two passes, with
legalization after each (flow/cts_repair.tcl)::

   [INFO FLW-0958] Clock buffers moved to their loads, pass 1: 229
   [INFO FLW-0958] Clock buffers moved to their loads, pass 2: 3

Why: in r19 the level-7 buffer clkbuf_7_2_0_core_clk_regs stood at
(361, 1221) um, north of a west bank, and its seven leaves at y 794 to 922,
south of it. An SRAM blocks Metal1 to Metal4 and Metal5 runs the other way,
so the net went round the macro: 4.2 mm of guides (Metal2 1.5 mm, Metal3
2.7 mm) and 0.79 pF, and clkbuf_leaf_7 switched 2.6 ns after its driver. The
flops of bank 2 then took their clock 2.3 ns late at the fast corner.

Trial: the tree step of 8846c69 on 4 threads, then the first global route
and an STA of it in one openroad script (not the committed global_route.tcl,
so without its repair), against the same script on r19's tree::

                                   r19 tree       clock buffers moved
   after the tree and repair       -0.172 / +0.214   -0.049 / +0.215 ns (placement parasitics)
   hold buffers of the tree step   2,496             2,555
   at the first global route:
     setup WNS core / pcie (slow)  -2.125 / -0.533   -0.917 / -0.507 ns
     setup TNS (slow)              -513.69           -535.54 ns
     hold WNS (fast)               -2.322            -1.166 ns

The worst setup path of r19 (an MBIST compare across bank 3's clock) went,
and the hold misses that remain are again at the banks' capture flops
(bank 1 dout_q[21] -1.17 ns, bank 2 dout_q[10] -1.01 ns): nets that still
cross a bank, now single-load ones. Not yet done: a tree that gives each
channel between the banks its own branch from the spine.

The run r20
-----------

``make cts grt route finish gds`` and the sign-off targets of 8846c69 on
r19's placement (8 threads, 10 for detailed routing), started at the lowest
priority beside r19. Its tree step gave the trial's figures on 8 threads
(-0.049 / +0.215 ns). Its global route and repair (flow/global_route.tcl)::

                                       r19 (54c8f9f)     r20 (8846c69)
   at global route, setup core / pcie  -2.125 / -0.533   -0.917 / -0.507 ns
   design repair                       156 buffers       137 buffers in 119 nets
   overflow after it                   331               392
   hold repair                         57 min, 11 bufs   37 min, 14 buffers
   after the repair, setup core / pcie -1.382 / +0.009   -0.216 / +0.017 ns
   after the repair, hold (fast)       -1.802            -0.281 ns
   overflow after the last incremental route   not read  490

The worst hold path left is u_config_unit.cu_word[13] (-0.290 ns), where
r18 had its worst too. r20's detailed routing had not ended at this commit.

End of r20
----------

r20's detailed routing, resumed from its saved global route in the next
session (10 threads, 8846c69), counted 66,323, 32,188, 30,511, 5,744,
3,539, 2,915, 2,729 and 2,456 violations after iterations 0 to 7, nearly
r19's course (2,844 after iteration 6), with the same crowding at the mouth
of the upper bank channels. It was stopped there, since r21, with the
channels widened and thinned (runs/r21-channels.rst), had 194 after
iteration 8.
