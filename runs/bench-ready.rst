Testbench: back-pressure on every beat of a TLP
===============================================

The setup miss from ``pw_ready`` into ``u_tlp_former.pw_data_q`` (signoff/pending,
slack) is to be removed by taking ``pw_ready`` straight into a flop and driving
``pw_`` from a two-entry skid buffer. Such a buffer loses, repeats or reorders a
beat, or leaves an idle cycle, only under particular patterns of ``pw_ready``.
The testbench drove ``pw_ready`` high, low, random at 70% high and in long
bursts. It judged the port by four rules: the beat is held while ``pw_ready`` is
low, ``pw_valid`` does not fall before ``pw_ready``, no cycle inside a TLP is
idle after three cycles of ``pw_ready`` high, and each TLP matches the host slot
when it ends.

Stimulus
--------

A twelfth run, ``+test=ready``, sends line-rate mixed traffic on six streams and
drives ``pw_ready`` in these patterns, one after the other:

.. list-table::
   :header-rows: 1

   * - Pattern
     - Length
   * - random, 10%, 50% and 90% high
     - 2,500 ``pcie_clk`` cycles each
   * - toggling every cycle
     - 2,000 cycles
   * - one high cycle after 3 to 24 low cycles
     - 4,000 cycles
   * - one low cycle per TLP, swept
     - until every position of a full TLP has been taken twice with each
       header size (278 TLPs)

The sweep puts the low cycle on beat 1 to n − 1 of a TLP of n beats, or in the
cycle after its last beat, where the next TLP would start. It takes these
positions in turn for each header size and beat count. A full TLP (256 bytes)
has 34 beats with either header.

Checks
------

Every accepted beat from beat 1 on is now compared with the same beat of the
reference TLP, built from the frame whose slot the address names (payload bytes
and slot header). A mismatch is reported at that beat and named as a repeat of
the beat before, as the beat after (so one was lost), or as a wrong word.
``pw_eop`` must come on exactly the beat that the Length needs. A first or last
beat that is offered again after it was taken is reported as taken twice.

The idle check fails in any cycle inside a TLP with ``pw_ready`` high and
``pw_valid`` low, whatever ``pw_ready`` did before. The interface allows no
recovery cycle, because a TLP starts only when all of it has been handed over.
Note that an output stage that needs a cycle to refill after ``pw_ready`` rises
fails this check.

On a beat with ``pw_empty``, ``pw_data[63:32]`` must be zero, since unused bits
of a beat are zero. Nothing checked this before.

The bench counts the cycles with ``pw_ready`` low at each beat position (0 to
33), on last beats, in the cycle after a last beat and in the first cycle of a
TLP, and separately the single low cycles and the beats taken in single high
cycles. Every run prints these counts, and run ``ready`` fails when one of them
is zero. They are counters of the bench, because the coverage check of sign-off
counts RTL lines and branches only.

Bad inputs
----------

Each fault was put into a scratch copy of ``tlp_former.v`` outside the
repository and selected by a plusarg. The old bench ran its eleven runs, the new
bench its run ``ready``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Old bench
     - New bench, first lines
   * - beat taken as ``pw_ready`` rises is offered again
     - 8 of 11 runs fail, on the DW count at the end of the TLP
     - ``first beat of a TLP taken twice``, ``last beat of the TLP at ... taken
       twice``, ``beat N of the TLP at ... repeats beat N-1``
   * - held beat replaced in its second low cycle
     - run ``verdicts`` fails (``pw_ beat changed while pw_ready was low``)
     - the same
   * - one idle cycle after the beat taken as ``pw_ready`` rises
     - 11 of 11 runs pass
     - ``idle cycle inside a TLP while pw_ready was high (after beat 7 of 34,
       pw_ready 011)``
   * - one data word skipped after the beat taken as ``pw_ready`` rises
     - 7 of 11 runs fail, on the DW count and the slot
     - ``beat 2 of the TLP at 0x4200107500 for frame 6 (stream 37, 831 bytes)
       holds beat 3: beat 2 was lost``
   * - upper half of an empty last beat not zero
     - 11 of 11 runs pass
     - ``pw_data[63:32] is 0xaa757686 on a beat with pw_empty``

The idle fault was also put into ``rtl/tlp_former.v`` itself for one
``signoff run signoff/teide_sgw.toml --only bench``, which failed 9 of 12 runs
on the idle check (``workload``, ``ratio`` and ``stall`` keep ``pw_ready``
high). The file was then restored with ``git checkout``.

For the counters, a scratch copy of the bench without the random, toggling and
single-high patterns and with a sweep that never drives ``pw_ready`` low failed
run ``ready`` with ``pw_ready never low at beat positions 0 1 2 ... 33`` and five
more such lines. With the sweep alone and its low cycles in place, every one of
the 34 positions had a single low cycle.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Runs
     - Bench items
     - Bench check
     - Simulated
     - ingress_gbps
     - verdict_cycles
   * - before
     - 11
     - 15 of 15
     - 104 s
     - 2,383 us
     - 7.553
     - 5
   * - after
     - 12
     - 16 of 16
     - 112 s
     - 2,574 us
     - 7.553
     - 5

Run ``ready`` simulates 191 us in about 1 s. The bench check's time is mostly
the Verilator build, on a machine shared with a layout run. After the change, ``--only lock,design,bench,mutants,coverage`` passed
with 99.778% of lines, 99.746% of branches, 26 of 30 mutants over all modules
and 17 of 20 in control logic, in 16 minutes (mutants 956 s, coverage 254 s).
That run was not made before the change. The survivors are the seven of the
mutants record (5, 9, 18, 20, 95, 101 and 110), and no mutant was caught first
by run ``ready``, since shorter runs are tried first.

Not checked
-----------

The rule between TLPs, no idle beat while ``pw_ready`` is high and frames are
ready, is not judged cycle by cycle, because whether frames are ready is not
seen at the ports. Only the workload's throughput bounds it. The first beat of
a TLP (DW0 and DW1) is judged when the TLP ends, since the frame is known only
from the address in beat 1. Beats of frames left in doubt by a reset, and the
first TLP after a lone pcie reset, are judged by the slot checks alone. Each
pattern runs from one seed. The skid-buffer RTL has not yet been run with this
bench.
