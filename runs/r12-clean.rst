r12: make signoff from a clean clone (stopped in detailed routing)
=================================================================

r12 was the first `make signoff` from a clean clone of main (496cb14, the r10
flow with the shift-mode reset constraint changed), 8 threads. It was stopped
in the first iteration of detailed routing, 1 h 45 min in, to free the cores
for r15, once r14 (a clean clone of the changed floorplan, 4a30ce7) had shown
the lower overflow that r12 could not.

Up to there it repeated r10 exactly, which shows that a build from the
committed files gives the same layout at a fixed thread count:

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (resumed build)
     - r12 (clean clone)
   * - placed WNS core / pcie (ns)
     - -0.102 / -0.282
     - -0.102 / -0.282
   * - placed TNS (ns)
     - -10.60
     - -10.60
   * - hold buffers at the tree
     - 1,901
     - 1,901
   * - after the tree and repair, core / pcie (ns)
     - -0.491 / -0.546
     - -0.491 / -0.546
   * - global-route overflow
     - 1,579
     - 1,579

Nothing after global routing was run, so r12 has no sign-off figures. Its
shift-mode constraint (reset pins bound to 40 ns) breaks the locked 8 ns limit
on set_max_delay, which CI's early check showed the same night; 2e466f2
replaced it with case analysis.
