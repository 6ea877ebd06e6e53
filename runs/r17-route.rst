r17: r14's global route routed again with decap before routing (stopped)
=========================================================================

r17 resumed r14's build (4a30ce7, placed, tree built and globally routed) at
df6442d: ``make route finish gds`` then the sign-off targets. Decap went in
before detailed routing in about seven free sites of ten (flow/decap.tcl)::

   [INFO FLW-0990] Decap before routing: 74288 cells kept, 37143 taken out for diodes, 38177 fill cells taken out.

Detailed routing ran on ten threads. The first two iterations left 75,844 and
39,858 violations, within 0.2% of r14's 75,823 and 39,784 on the same global
route (r14 had decap in every free site).

It was stopped in the third iteration: a timing report of r14's global route
(an openroad script on 5_1_grt.odb, 4 threads) showed that its -4.576 ns came
from nets that no step had repaired at global-route parasitics (287 pins over
the slew limit, 6.2 ns on an a21oi_1 driving 0.48 pF to a tlp_builder
register 470 um away), so its sign-off would have measured a layout that the
flow had not repaired. r18 routes the same placement after a repair at global
route instead (runs/r18-signoff.rst).
