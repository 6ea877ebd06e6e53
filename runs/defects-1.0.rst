Release 1.0 defects: mends and their tests
==========================================

Four defects of release 1.0's RTL (1784e26) lost or corrupted data when the
block was used as the interface says. Each is mended in the RTL (652a34f,
cc4e3cb) and has a directed test in the testbench (3bb8dab) that fails on
1784e26's RTL and passes on the mended one.

Causes and mends
----------------

Configuration records after a lone core reset
   The records of a frame that got CONFIG_APPLIED leave the configuration
   unit's eight-entry ring one a cycle after the pass, and ring records wait
   again in the builder's record register. A core reset cleared the ring
   pointers, the drain register and the builder's register, so records not
   yet written were lost although the verdict had reported them applied. The
   ring, its pointers and the drain register are now kept through a lone core
   reset and cleared only by a joint reset, and so is the builder's record
   register. The drain is offered from the second cycle out of reset, because
   the checker's ready follows ``core_warn_n``, which rises a cycle before its
   write register leaves reset. Control records (target 3) still in the ring
   at the reset are dropped and hidden from the parser's lookup, since the
   reset clears enables and quotas.

Page return behind a frame of the same stream
   The unused pages of an admitted frame reached the scoreboard about seven
   cycles after its last beat (a cycle in the buffer manager, a registered
   ``frm_last_valid``, a held return, and a further cycle when a first beat
   took the shared port). The scoreboard now counts the stored beats of the
   admitted frame itself and applies the return, to the stream's page count
   and to the pool, in the cycle of the last stored beat. The next frame's
   first stored beat comes a cycle later at the earliest and sees it. The
   first version worked out the return from that beat's own count and made
   the admission feed the arithmetic, and its placement had st_first to a
   stream's ``pages_q`` at -1.142 ns after repair (r37's first start). The
   return is now worked out a beat ahead, and a one-beat frame's reserve and
   return are one constant (one page).

Credit at the first edge of a pcie reset
   A credit taken at the first ``pcie_clk`` edge that samples a falling
   ``pcie_rst_n`` was written into the credit FIFO in the next cycle, while
   ``pcie_warn_n`` was still high. A taken credit now waits two cycles and is
   written only while ``pcie_warn_n`` is high, so credits of the first three
   edges are all dropped. The FIFO's room check counts the extra stage. No
   other port keeps a transfer of those cycles: a frame whose last beat is
   accepted then gets its verdict after the domain has entered reset, and the
   former sends its current frame again after a pcie reset.

MBIST with frames crossing
   The core MBIST controller cleared ``func_block`` when it started the pcie
   controller, so the builder wrote port A of the crossing SRAMs while their
   port B was marched. The core controller now keeps ``func_block`` high until
   the pcie run is done.

The interface already gave the rules that the mends meet. The documents now
say what the units keep through a lone core reset, where the return is taken,
when a credit enters the FIFO (about five ``core_clk`` cycles to the counter,
from four) and how long the core MBIST block lasts.

Tests
-----

Each test is called at the end of an existing run. The full bench was built
by hand with the sign-off bench's compile command, once with 1784e26's RTL and
once with the mended RTL, and every run was started with seed 1.

.. list-table::
   :header-rows: 1

   * - Run
     - Test
     - 1784e26's RTL
     - Mended RTL
   * - reset_core
     - eight stream configurations (case A) and seven rings (case B) applied,
       then ``core_rst_n`` falls d = 0 to 12 cycles after ``vd_valid`` for 8 to
       11 cycles; the host enables again and sends one frame a stream
     - BENCH FAIL, 81 errors: case A loses records for d = 0 to 5, case B for
       d = 0 to 11
     - BENCH PASS
   * - backpressure
     - quota 2: frame B two and three cycles behind a one-page frame A of
       P = 186, 37, 41 and 66 (tagged); quota 4: twelve 64-byte frames at line
       rate with credit
     - BENCH FAIL, 15 errors: B refused at spacing 2 for every A, 6 of 12 of
       the train refused
     - BENCH PASS
   * - reset_pcie
     - two frames waiting on stream 6, one credit taken at edge 0, 1, 2 or 3
       after ``pcie_rst_n`` falls 100 ps after an edge, offered again after the
       reset when it was taken after the fall
     - BENCH FAIL, 2 errors: edge 1 writes both frames (one into a slot
       without credit)
     - BENCH PASS
   * - mbist
     - MBIST started once the first TLP of two 1,500-byte frames is on
       ``pw_``, behind a first frame of 1,000, 64, 150, 1,200 and 1,400 bytes
     - BENCH FAIL, 4 errors: ``mbist_fail`` 0xC000 behind 64, 150, 1,200 and
       1,400 bytes
     - BENCH PASS

The other eight runs pass on both. Weaknesses of the tests:

- The case's own 1,000-byte first frame does not make 1784e26 fail in this
  bench. A sweep of first-frame sizes failed only up to about 150 to 200 bytes
  and from about 1,150 bytes on, and the cause of the difference was not
  found. The four other sizes catch the defect.
- Frame B three cycles behind A was never refused on 1784e26 in a sweep of P
  from 33 to 56, tagged and untagged, and at P = 186. Only spacing 2 catches
  the defect there.
- The pair uses stream 16 and the train stream 17, not the case's stream 12,
  because stream 12 holds ring credit in the backpressure run.
- Case A loses one stream more than the case lists from d = 2 on, and stream
  7 is still lost at d = 5.

The bench's host now offers a credit taken in the first three cycles of a
pcie reset again only once the pin is high, and no longer allows the block to
keep such a credit anywhere in the random runs.

Function checks
---------------

``signoff run --only lock,design,bench,mutants,coverage -j 3`` on the files of
3bb8dab (the four tests and the quota test below) gave bench 16 of 16,
coverage 11 of 11 and mutants 2 of 2. The mended RTL changes the draw. The
first draw on the mended RTL, with the bench before the quota test, left two
control mutants of the new control-record gate alive (94 and 104: the quota
of stream 42 or 40 taken from the ring's head entry in every cycle). The
config run now ends with every stream in turn at a quota of one page, behind a
record queue filled with stream configurations whose low value byte is 0x40
or more. A hand-made copy of the mutant for stream 40 fails it ("quota: stream
40 took a second frame with a quota of one page"), and the draw then caught
19 of 20 control mutants and 26 of 30 over all modules. The survivors are
listed in mutants-survivors.rst.
