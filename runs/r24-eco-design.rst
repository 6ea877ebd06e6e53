r24: design repair in the ECO, tried on r22's routed database
=============================================================

r21's sign-off counted 193 slew and 34 capacitance misses at the slow
corner. The repair at global route had met the limits on its own estimates,
and the ECO after routing repaired only setup and hold. We tried
``repair_design`` ahead of the ECO's timing repair on a copy of r22's
5_3_fillcell.odb (``make eco`` with ``ECO_SKIP_ROUTE=1``, 4 threads), so the
figures after the repair take the extracted parasitics for the nets that did
not change and estimates for those that did. The ECO now logs the counts of
the timer (FLW-0987).

.. list-table::
   :header-rows: 1

   * - r22's routed database
     - Slew misses (pins)
     - Capacitance misses
     - Cells added
     - Nets to route again
   * - before the ECO (extracted)
     - 84
     - 10
     -
     -
   * - ECO as in r22 (setup and hold only)
     - not counted
     - not counted
     - 89 delay cells
     - 216
   * - ECO with repair_design
     - 48
     - 9
     - 89 delay cells, 55 buffers
     - 341
   * - ECO with repair_design, slew and capacitance margins of 20%
     - 47
     - 5
     - 93 delay cells, 113 buffers
     - 531

Setup and hold after the repair were the same in the three ECOs: -0.362 ns
at the slow corner on one endpoint (u_xing_hi.a_fail_q, the compare path
that 1d43130 shortens) and +0.080 ns hold at the fast corner.

The ECO keeps ``repair_design`` without margins, since the margins doubled
the nets to route again for four more capacitance pins. Most of the slew
misses left are SRAM BIST inputs with the macro's 0.60 ns limit
(A_BIST_WEN of banks 0 and 1 at 1.11 ns, A_BIST_ADDR[5] of both crossing
SRAMs at 1.08 ns), behind channel buffers that stood at the mouth of their
channel, up to 780 um from the pins; 1d43130 puts those buffers beside the
pins. The capacitance misses left are 0.30 to 0.33 pF on a 0.30 pF limit.

Not run: the ECO's detailed route and an extraction after it with this
change, and sign-off. The call ``sta::max_fanout_violation_count`` crashed
openroad on this database (signal 11 in CheckFanouts), so fanout is not
counted in the log.
