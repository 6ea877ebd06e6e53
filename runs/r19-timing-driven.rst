r19: timing-driven global placement on r14's netlist and floorplan
===================================================================

r19 takes the floorplan and pin placement of r14 (4a30ce7: same RTL, netlist,
core and macros; 3_2_place_iop.odb copied from r14's build) through the flow
of 54c8f9f, whose only change before routing is ``GPL_TIMING_DRIVEN = 1``
(flow/config.mk), with 8 threads. A trial of the same placement on 4 threads
gave the same figures to the picosecond, and its log is the one the commit
message quotes.

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - Stage (slow corner, placement parasitics)
     - r14 (not timing-driven)
     - r19 (timing-driven)
   * - after repair_design, before setup repair: WNS core / pcie (ns)
     - not logged
     - -0.921 / +0.422
   * - after the placement's setup repair (ns)
     - not logged
     - +0.034 / +0.422 (repair took 8 s)
   * - detailed placement: WNS core / pcie (ns)
     - -0.835 / -0.750
     - -0.040 / +0.411
   * - detailed placement: TNS (ns)
     - -335.84
     - -0.35
   * - after the tree and repair (ns)
     - -0.460 / -0.624
     - -0.172 / +0.214
   * - hold buffers after the tree
     - 1,833
     - 2,496
   * - worst hold after the tree (fast, placement parasitics)
     - +0.063
     - +0.079

The placer's own timing weights took out the long fan-out strings that r14's
worst paths went through (u_reset_control.request to the checker's
older_q, five buf_1 in series), and the setup repair after placement had
almost nothing left to do. Placed timing is inside the specification's
window of about 5% of each period (-0.42 / -0.40 ns).

Global route after the tree
---------------------------

Overflow of congestion.rpt in 300 x 200 um bins (x across, y up, um)::

             x 0   300   600   900  1200  1500  1800  2100  2400
   r14  y 1200  19    55    46     0     0     0   116   153    36
        y 1000   8     8    25     0     0     0     0     0     0
        y  800   0     0    81     0     0     0    14     0     0
        y  600   0     0    20     0     0     0     8     0     0
        total 595
   r19  y 1200   0     0     0     0     0     0    35     0     0
        y 1000   0     0    21     0     0     0     0     0     0
        y  800   0     0   155     0     0     0     5     0     0
        y  600   0     0   104     0     0     0     3     0     0
        total 388 (331 after the repair's incremental route)

The northeast over the ring table fell from 311 to 40 and the northwest
tables from 161 to 0, but the west bank channels (x 600 to 900, y 400 to
1100) rose from 101 to 280, most of it horizontal (211), spread over x 620
to 780: the timing-driven placer draws more logic into the channels between
the west banks, whose nets then leave them sideways. The goal of no overflow
hotspot in the bank channels is not met by r19.

Repair at global route
----------------------

At global-route parasitics the worst setup path was -2.125 ns
(u_xing_lo.a_cmp_bit_q to a_fail_q, an MBIST compare), -1.388 ns after the
design repair (132 nets buffered); pcie -0.533 ns. The hold repair at the
fast corner started from -1.843 ns at u_packet_buffer.bank[3].head (its scan
input): the clock arrivals that the tree balanced on placement estimates
spread further on the global routes, as in r18 at
u_config_unit.cu_word[12] (runs/r18-signoff.rst).

Detailed routing
----------------

Ten threads, decap before routing (71,984 cells kept, 35,991 taken out for
the diodes). Violations after each iteration, against r14::

   r14   75,823   39,784   34,198    4,843    2,559    2,076    1,330
   r19   70,370   35,196   31,578    5,908    3,858    3,242    2,844

Detailed routing had not ended at this commit.
