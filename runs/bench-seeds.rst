Bench seeds: a configuration frame stepped a data stream's counter
===================================================================

Sign-off runs each of the twelve bench runs of design.json at seed 1 only.
We ran every run at seeds 2 to 40 on the bench and RTL of 25be8fc (the
bench built as sign-off builds it, ``+seed=N``, core_clk 8.474 ns; the ratio
run without ``+pcie_ns=9.5`` in that first sweep). 465 of 468 runs passed.
``verdicts`` failed at seeds 8, 19 and 28, each time the same way:

::

    ERROR 50729.6 ns: bench: scenario wants PASS for frame 71 (stream 44,  100 bytes) but the reference allows COUNTER_JUMP
    ERROR 50729.6 ns: verdict COUNTER_JUMP for frame 71 (stream 44,  100 bytes), scenario expects PASS

The RTL and the bench's reference model agree, and the scenario was wrong.
``new_config`` builds a configuration frame with ``new_frame`` on a random
``tuser`` stream, and ``new_frame`` steps that stream's data counter
(``host_counter``) although the frame carries the configuration counter. At
seed 8 the configuration frame of ``enable(u, 0, 0)`` drew stream 44 and
stepped it by 3, so the next data frame of stream 44 went out with counter
0x75a3 against a stored 0x759f, a delta of 4 over a window of 3. A debug copy
of the bench (not committed) showed it:

::

    debug 8037.6 ns: DUT state write stream 44 counter 0x759f
    debug 8122.3 ns: config frame 40 on tuser stream 44 moves host_counter[44] 0x759f -> 0x75a2
    debug 50729.6 ns: frame 71 stream 44 counter 0x75a3 ref_last_counter 0x759f delta 4 ref_max_delta 3 ref_valid 1

Configuration frames are checked only against the configuration stream's
state (doc/interface.rst), which the RTL does. 858630f puts the data counter
back in ``new_config``. The random draws keep their order, so every seed
sends the same frames as before, and the seed-1 logs of all twelve runs are
the same as before apart from paths and run time.

.. list-table::
   :header-rows: 1

   * - Runs
     - bench of 25be8fc
     - bench of 858630f
   * - verdicts, seeds 1 to 60
     - 8, 19 and 28 fail
     - all pass
   * - all twelve runs, seeds 2 to 30 (``make bench-seeds``'s script, ratio with ``+pcie_ns=9.5``)
     - 345 of 348 pass
     - 348 of 348 pass

``make bench-seeds`` (scripts/bench_seeds.py) now runs every run of
design.json at seeds 2 to 11 on the bench that ``make signoff-function``
builds, and CI calls it. ``make bench-seeds-bad`` shows the script failing on
a stand-in bench (tests/cases/bench_seeds_bad.sh) that fails every run at
seed 3 and prints no verdict in the ratio run at seed 4. Seeds above 60 were
not run, nor any seed of the unit benches.
