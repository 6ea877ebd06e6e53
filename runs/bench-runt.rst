Testbench: short frames shifted every later slot
================================================

The first sign-off bench run on the whole RTL (commit d3e488b plus the bench,
``signoff run signoff/teide_sgw.toml --only design,bench``) passed 13 of 15
items. Runs ``frames`` and ``verdicts`` failed:

::

   ERROR 5189.3 ns: slot write at 0x10040ff8 for stream 2, expected frame 21
     (stream 2,  545 bytes) at 0x10040df0 (ring 0, count 177)
   ERROR 9909.3 ns: frame 27 (stream 30,  228 bytes) (PASS) missing:
     the slot went to frame 31 (stream 30,  1522 bytes)

A monitor on the internal handshakes showed that frame 19, a 25-byte untagged
runt, produced ``st_first`` with ``st_last`` low and never a last beat, while
the checker still reported its verdict. The buffer manager pairs stored frames
with verdicts in order, so from then on every descriptor belonged to the
frame before. The parser emits the head beat (Length, Counter, Data ID) as
soon as those eight bytes are in. A frame that ended right after that, with
too few lanes left for a body beat, left the stored stream open. This happens
for runts missing part of their CRC field and for frames whose Length is
beyond the bytes received with at most two lanes in the last beat.

The parser now closes such a frame with a blank stored beat (commit 63c4a38).
The second failure was the counter of a runt's slot header: the bench took
the bytes that arrived, the RTL reports zero, as the specification says. The
bench was brought to the specification.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench items passed
     - ingress_gbps
     - verdict_cycles
   * - before
     - 13 of 15
     - 7.553
     - 5
   * - after
     - 15 of 15
     - 7.553
     - 5
