Protocol models
===============

Two Murphi models check the parts of Teide-SGW where requests from different
units or clock domains meet. ``model/release.m`` follows a frame from admission
through release, the crossing FIFO and the TLP former to the host slot, with
credit coming back and with every kind of reset. ``model/checker.m`` follows the
E2E checker and the configuration unit cycle by cycle and checks that every
verdict uses the state and configuration that a strictly sequential checker
would use. Both models are checked exhaustively by rumur at the smallest size
at which the requests still collide. ``model/run_models.sh`` builds and runs
them, and the ``model`` target of the project Makefile calls it.

Release model
-------------

The model has one process per unit that takes part in a release. In the core
domain these are the ingress and checker (admission at the first stored beat,
page stores, last beat, verdicts in ingress order), the release scoreboard, the
egress reader with the TLP builder, and the credit counters. In the pcie domain
they are the TLP former and the credit port. The host and the reset pins make
up the environment. The host reads its slots in order at any time and returns
one credit for each slot it reads.

The two domains talk only through the signals of ``doc/units.rst``. The committed
piece count goes to the pcie side and the sent frame count comes back, each
stepping by one. The credit FIFO carries credit to the core, and the joint-reset
request and acknowledge cross as well. A count and the handshake bit that
travels with it are sampled together. The core clears its crossing state from
the cycle after it sets the request, so the pcie side never sees a cleared count
before the request. The acknowledge is raised with the pcie side's clear, which
gives the same guarantee in the other direction. With two-flop synchronizers
the skew between bits is one cycle, so this ordering is what the design must
keep.

Counts are held relative to the point where they matter, which removes pointer
wrap from the model without losing any interleaving. Crossing words are
numbered from the core's free pointer, pieces from the former's frame start,
and write counts from the count the host expects next. A frame the host already
has, resent after a pcie reset, therefore carries write count -1.

.. list-table:: Release model sizes
   :header-rows: 1

   * - Parameter
     - Model
     - Design
   * - Streams
     - 2
     - 64
   * - Scoreboard entries
     - 2
     - ``SCOREBOARD_ENTRIES``
   * - Pages, reservation per frame
     - 4 (3 with resets), 2
     - 128, 6
   * - Pages per frame, TLP pieces per frame
     - 1 or 2, equal
     - 1 to 6 each
   * - Page quota
     - 3
     - 0 to 255
   * - Ring slots, credit counter limit
     - 2, 4
     - 1 to 128, 255
   * - Crossing FIFO
     - 4 words (piece 0 two words, piece 1 one)
     - 256 words
   * - Credit FIFO
     - 2 entries behind a one-entry port register
     - 8 entries

The uncovered share scales with the sizes. A frame may be admitted uncovered
when fewer than half of the entries are uncovered and uncovered frames hold at
most half of the pages less one reservation (58 of 128 in the design). At four
pages this allows one uncovered frame at a time. At three pages it allows none.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Meaning
   * - ``no page owned twice and none lost``
     - Every page is free or held by exactly the entry, released frame or open
       frame that wrote it, and the free pages cover every reservation.
   * - ``no crossing word owned twice``
     - The words the core counts as taken are exactly the words in use. The
       builder never writes a used word, and the core frees only words behind
       the former's frame start.
   * - ``credit conserved``
     - For each stream, credit counter, credit in flight, credit the host still
       owes, frames released but not yet at the host, and slots the host holds
       add up to the ring size. During a reset, and after a core reset until
       the host has returned its credit, they may add up to less, never more.
   * - ``progress while frames are in flight``
     - While any frame is in the scoreboard, the egress, the builder, the
       crossing or on its way to the host, some rule other than admission or a
       pin assertion is enabled.
   * - ``work drains`` (liveness)
     - From every reachable state a state without frames in flight can be
       reached. Checked only without resets, because a joint reset would
       satisfy it trivially.
   * - Assertions in the rules
     - A message that its receiver does not expect stops the run. These are a
       verdict for a frame still being received or for no frame, two pages at
       one place of a frame, a page free for a page the frame does not hold, a
       sent count beyond the frames handed
       over, a word freed while the former may still read it, a former that
       reads an uncommitted word or a word of another frame, a host piece for a
       frame it does not expect, a slot written before the host read it, a
       frame that overtakes an older frame of its stream at the builder, an
       ABORTED header with no core reset before it, and a joint reset that
       cleared one side only.

A frame reaches the host whole because every word the former sends must be the
next word of the frame named by its control word, and the host takes a frame
only at its header. It arrives once because the host takes a header only with
the write count it expects. A frame resent after a pcie reset carries a write
count the host already has, and the host ignores it. Rumur's own deadlock
detection stays on as well.

The model is run twice. The first run has no resets and checks liveness. The
second run lets either pin be asserted at any time, any number of times, and
uses three pages to stay within five minutes. A trial run of an earlier
version of the model with four pages and resets explored 40.6 million states in
339 s, over that limit.

What it leaves out
~~~~~~~~~~~~~~~~~~

- Frames that are not admitted (NO_ROOM, UNCONFIGURED) and verdict codes,
  because they change nothing in the release path. Release is checked
  whatever the verdict.
- Timing. Ingress takes one frame at a time and at most two frames wait for a
  verdict, which is all that the nine-cycle rule means for release.
- Configuration frames, apart from the host enabling a stream. The quota is
  fixed.
- The egress reader's depth. The model releases a frame only into an empty
  egress reader, while the design's reader holds up to four released frames.
- MBIST, power-up (the model starts after a joint reset with every stream
  enabled and the host about to return its credit) and the TLP format.
- Four pages together with resets, and three scoreboard entries. At three
  entries and six pages the liveness pass did not end within five minutes in a
  trial run of an earlier version.

Checker model
-------------

One rule firing is one ``core_clk`` cycle. Its parameters are the ingress event
of the cycle (idle, first beat of a data or configuration frame, last beat, or
a one-beat data frame) and, in a verdict cycle, the outcome. A data verdict
leaves the state alone or writes one of two values. A configuration verdict is
CONFIG_REJECTED or applies one or two records, each writing a configuration
word or setting an enable. Events are seen at the checker, so the port latency
in front of it drops out.

The tables are the configuration SRAM, the state SRAM, the state-valid flags,
the enable flags and the configuration unit's records not yet written. Both
SRAMs are single-port. A read presented in cycle c is captured from ``dout`` at
the end of cycle c + 2. At the first beat of a data frame the checker reads the
stream's configuration and state words. A state write at a verdict in the same
cycle goes first, and the state read follows in the next cycle. The
configuration unit writes its records one per cycle, in record order, in cycles
where the checker does not read the configuration SRAM. Every write to either
SRAM is forwarded to any frame of that stream in the checker. A read already
returned is patched, and a read in flight takes the forwarded value when it
returns. At a verdict, records not yet written are looked up and the newest one
for the stream wins. The state-valid flag is read from its flops at the verdict.

First beats are at least four cycles apart in the model (nine in the design),
one idle cycle follows each last beat, and the verdict comes five cycles after
the last beat. Four cycles is the smallest spacing that, like nine, keeps at
most two frames in the checker. It still lets the next frame's first beat land
two or more cycles after the previous last beat, so the previous verdict can
fall after the reads have returned, while they are in flight, in the read
cycle, or before it. The design allows up to eight records, and a frame
can then reach its verdict with records still waiting. The model has at most
two records and lets the configuration unit hold them for any number of cycles
while no configuration frame is in the checker, which covers that case.

A ghost copy of the tables follows the sequential meaning, in which each frame
is checked after every frame before it in ingress order has had its verdict. At
each data verdict the model asserts that the read has returned and that the
enable the frame saw at its first beat, the configuration word and (if the
state is valid) the state word equal the ghost values. It also asserts that
neither SRAM port is used twice in a cycle and that the records never overflow
the configuration unit. Two invariants compare the tables with the ghost: the
flags and state words in every state, the configuration words once no records
wait.

.. list-table:: Checker model sizes
   :header-rows: 1

   * - Parameter
     - Model
     - Design
   * - Streams
     - 2
     - 64
   * - Values of a configuration or state word
     - 2
     - 2^64
   * - Records per configuration frame
     - 1 or 2 (targets 1 and 3)
     - 1 to 8 (targets 1 to 4)
   * - Cycles between first beats
     - 4 or more
     - 9 or more

Two values per word are enough because the model picks every written value
freely, so a stale read is caught whenever the newer write changed the word.
Left out are the E2E checks themselves (the outcome is a free choice), target 2
(ring) and target 4 (CONFIG_DATA_ID), the configuration stream's own state, the
tick counter, resets and MBIST.

Running the models
------------------

``bash model/run_models.sh`` generates C with rumur into
``build/model/rumur/``, compiles each verifier with
``cc -O2 -mcx16 -lpthread``, runs it under a five-minute limit and keeps the log
next to it. A run passes only with exit status 0 and ``No error found`` in the
log. A missing tool, a time-out or any error fails the script. The figures below
are from one run on a 15-thread machine with rumur v2025.02.02 and gcc 12.4.
The whole script, with the bad inputs below, took 1 minute 46 seconds.
``release_resets`` used 487 s of processor time in a separate run, so on a
machine with fewer than two free hardware threads it passes the five-minute
limit and the script fails.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Time
   * - ``release``
     - no resets, liveness
     - 695,737
     - 21 s
   * - ``release_resets``
     - reset pins free, three pages
     - 6,035,104
     - 39 s
   * - ``checker``
     - as above
     - 207,030
     - 5 s

The script then derives bad inputs from the models, each by replacing a piece
of text, and every bad input must fail with its own error. Between them they
make every check written in the two models fail once. A replacement that does
not match exactly once fails the script. The bad inputs run in parallel, each
on one thread, because with several threads rumur may report a different first
error from run to run. The exception is ``overwrite_after_core_reset``, whose
error lies about forty steps deep and needs all threads to be found within five
minutes. For ``former_never_counts`` the script turns off rumur's stutter
detection, which would otherwise report the loop before the liveness check.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Change
     - Error
   * - ``no_reservation``
     - admission needs one free page instead of a reservation
     - ``no page owned twice and none lost``
   * - ``page_part_lost``
     - every page of a frame is recorded as its first
     - page owned twice
   * - ``wrong_page_freed``
     - the builder frees the page after the one it has finished
     - page free for a page the frame does not hold
   * - ``verdict_before_last_beat``
     - a verdict may come while the frame is still being received
     - verdict for a frame still being received
   * - ``verdict_counted_twice``
     - a last beat makes two verdicts due
     - verdict without a frame
   * - ``younger_first``
     - the per-stream condition of eligibility is reversed
     - frame overtakes an older frame of its stream
   * - ``uncommitted_piece``
     - the former sends a piece it has not seen committed
     - frame does not start with a control word
   * - ``second_piece_uncommitted``
     - the builder's commit covers only the first piece
     - former reads an uncommitted word
   * - ``second_piece_misplaced``
     - the former reads the second piece one word early
     - word of another frame
   * - ``open_words_uncounted``
     - the core does not count the open frame's words
     - ``no crossing word owned twice``
   * - ``sent_count_jumps``
     - the sent count steps by two
     - sent count beyond the frames handed over
   * - ``frame_start_kept``
     - the former does not move its frame start
     - word freed while the former may still read it
   * - ``write_count_kept``
     - write counts in the crossing do not follow the host
     - piece of a frame the host does not expect
   * - ``every_header_aborted``
     - the builder marks every frame ABORTED
     - ABORTED header without a core reset
   * - ``former_never_counts``
     - the former starts its frame again instead of counting it
     - ``work drains`` violated
   * - ``credit_before_drain``
     - the host returns credit right after a core reset
     - ``credit conserved``
   * - ``overwrite_after_core_reset``
     - as above, with the credit check off
     - slot overwritten before the host read it
   * - ``credit_kept_in_core_reset``
     - a core reset keeps the credit FIFO
     - ``credit conserved``
   * - ``credit_lost_in_pcie_reset``
     - the host does not return a credit lost in a pcie reset
     - ``credit conserved``
   * - ``request_without_ack``
     - the core drops the request without the acknowledge
     - one side cleared the crossing alone
   * - ``no_aborted_completion``
     - the builder does not complete an aborted frame
     - ``progress while frames are in flight``
   * - ``no_stall_after_config``
     - ingress does not wait for a configuration verdict
     - enable differs from the sequential meaning
   * - ``verdict_too_early``
     - the verdict comes one cycle after the last beat
     - read not back by the verdict
   * - ``no_forward_in_flight``
     - no forwarding to a read in flight
     - stale state
   * - ``no_forward_returned``
     - no forwarding to a returned read
     - stale state
   * - ``no_record_lookup``
     - no lookup of records not yet written
     - stale configuration
   * - ``oldest_record_wins``
     - the lookup takes the oldest record
     - stale configuration
   * - ``no_forward_config_write``
     - configuration SRAM writes are not forwarded
     - stale configuration
   * - ``record_keeps_valid``
     - a configuration word record leaves the state valid
     - ``flags and state words match the sequential meaning``
   * - ``record_written_wrong``
     - the configuration unit writes the wrong word
     - ``configuration words match once the records are written``
   * - ``records_held_through_config``
     - records may wait while a configuration frame is in the checker
     - configuration records overflow
   * - ``state_read_not_held``
     - the state read does not wait for the verdict's write
     - state SRAM port used twice in a cycle
   * - ``config_write_not_held``
     - the configuration unit does not wait for the checker's read
     - configuration SRAM port used twice in a cycle

What the models found
---------------------

Five counterexamples came from behaviour that the specification either gets
wrong or leaves open. The models now contain the decision taken for each, and
the matching bad input reproduces the failure.

Configuration frame followed by a data frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``interface.rst`` says that a data frame whose first beat follows a
configuration frame's last beat is checked, admitted and sent with that
configuration applied. But the records take effect at the verdict, five cycles
after the last beat, while the next first beat may come two cycles after it.
Admission reads the enable and quota at the first beat. With a configuration
frame of six beats (the shortest) starting in cycle 0, its last beat is in
cycle 5 and its verdict in cycle 10, while the next first beat is allowed in
cycle 9. The model's sequence (``no_stall_after_config``) runs as follows.

#. Cycle 0: first beat of a configuration frame. Cycle 2: its last beat.
#. Cycle 4: a one-beat data frame of stream 1. It reads enable = 1.
#. Cycle 7: configuration verdict. Record 1 writes stream 1's configuration
   word, record 2 disables stream 1.
#. Cycle 9: data verdict. The frame was admitted, but taken in order it
   follows the configuration frame and should be UNCONFIGURED.

Two ways out were weighed: hold ``ing_tready`` low from the cycle after a
configuration frame's last beat until its verdict, or make the records take
effect before the next frame can read them. The model checks the first. The
RTL takes the second: a configuration frame's pass or fail is known at the end
of its last beat + 3, because the parser's CRC runs a cycle ahead of the stored
stream, and enable, quota, CONFIG_DATA_ID and the configuration words take
effect there. The earliest next first beat is at last beat + 2, and its
``st_first`` comes three or more cycles later, so it sees them. The model has
not been rerun with that variant. The unit bench of the checker and the
testbench run ``+test=config`` cover it instead.

Configuration writes after the verdict
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``interface.rst`` forwards every configuration write to later frames in the
checker and looks up records not yet written at a verdict. If the forwarded
write is the record taking effect at the configuration verdict, one case is
missed. A frame that reads the SRAM after that verdict but before the record
reaches the SRAM gets the old word. If the record is written before this
frame's verdict, the lookup no longer finds it either. The model's sequence
(``no_forward_config_write``) needs no held records, so it happens with the
design's own timing.

#. Cycle v: configuration verdict with two records for stream 1, which holds
   word 0. Record 1 writes word 0, record 2 writes word 1.
#. Cycle v + 1: a one-beat data frame of stream 1. The checker reads the
   configuration SRAM and the configuration unit waits.
#. Cycles v + 2 and v + 3: the two records are written. The frame's read
   returns word 0 at v + 3.
#. Cycle v + 6: data verdict with nothing left to look up. It uses word 0, the
   newest word is 1.

Decision: every write of the configuration unit into the configuration SRAM is
forwarded like a state write, to frames whose read has returned and to frames
whose read is in flight. The lookup at the verdict is still needed because with
eight records some are still waiting at the verdict. ``interface.rst`` must say
"configuration SRAM write" where it says "configuration write".

Host credit after a lone core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a lone core reset, ``interface.rst`` says only that the host must enable
its streams and return its credit again. The pcie side keeps sending the frames
already handed over, including the open frame completed with ABORTED, and each
of them already holds a slot. A host that returns its free slots at once
hands out those slots a second time. Sequence (``credit_before_drain``, ring of
two slots):

#. The host has returned both credits. A frame of stream 1 is released and the
   builder starts it, which takes a write count.
#. A lone core reset clears the credit counter. The open frame is still to be
   completed and sent.
#. The host sees the reset and returns two credits, because it holds no slot.
   Credit 2 plus one frame on its way now exceeds the ring.

With the credit check off (``overwrite_after_core_reset``), the model goes on
to write a frame into a slot that the host still holds. Decision: after a lone
core reset the host returns credit for a stream only once every frame handed
over before the reset has arrived, and then returns the number of its free
slots, not the ring size. ``interface.rst`` must state this host procedure and
a time within which the crossing drains while ``pw_ready`` is high.

Credit in flight across a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two more cases concern credit that has been accepted but has not reached its
counter when a reset comes.

#. A credit still in the credit FIFO at a lone core reset, if kept, is added
   after the reset on top of the credit the host returns again
   (``credit_kept_in_core_reset``). Decision: while the core domain is in
   reset, the credit FIFO's read side follows its write side, so everything in
   it is dropped. ``cr_ready`` is low by then, so nothing new enters.
#. A credit accepted by the pcie port in the three cycles after the pin of a
   lone pcie reset falls is dropped, as ``interface.rst`` says. If the host does not return it
   again, the stream runs with one credit fewer for good
   (``credit_lost_in_pcie_reset``). Decision: the host returns such a credit
   again after the reset. It knows which credits these are because it drove
   the pin. ``interface.rst`` must say so.

Other decisions
~~~~~~~~~~~~~~~

These points are open in the specification. The models use the choice given
here, which the RTL must follow.

- A stream's page count for its quota includes the reservations of its frames
  being received.
- A frame is covered or uncovered from admission until release. Credit
  arriving later does not change it.
- At a lone core reset, crossing words written but not committed stay, and the
  builder's record keeps its write position. After the reset the builder
  writes the missing words as zeros with an ABORTED header and commits them. A
  frame whose header word was already written keeps that header.
- A frame released but not yet started by the builder is lost at a core reset
  without taking a write count, so the host ring has no hole.
- The host reads an ABORTED slot and returns its credit like any other slot.
- The state-valid flag is read from its flops at the verdict.
- Per-stream order is enforced twice in the release rule. Verdicts come in
  ingress order and the frames of a stream share one credit counter, so
  releasing the oldest eligible frame is already enough, and so is the
  condition that no older frame of the stream is in the scoreboard. Two trial
  runs while the model was written, each with one of the two removed, found no
  error. Either may be dropped from the RTL. ``younger_first`` breaks both at
  once.

Cases for the testbench
-----------------------

Each case comes from a counterexample or a decision above. Cycle numbers count
``core_clk`` cycles at the ingress port.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected outcome
   * - Configuration then data, enable
     - Stream 5 disabled. A configuration frame of six beats enables stream 5
       with quota 8. A well-formed data frame of stream 5 is offered from the
       cycle after its last beat.
     - ``ing_tready`` is low until the cycle after the configuration verdict.
       The data frame is admitted and gets PASS, not UNCONFIGURED.
   * - Configuration then data, disable
     - As above, but stream 5 enabled and the configuration frame disables it.
     - The data frame gets UNCONFIGURED and nothing of it is stored.
   * - Eight records then data
     - A configuration frame with eight target-1 records for stream 5, each
       with a different Data ID, the last one X. A data frame of stream 5 with
       Data ID X at the earliest allowed first beat.
     - PASS. Repeat with the Data ID of record 4, expecting DATA_ID_ERROR.
   * - State forwarding at every spacing
     - Two frames of stream 5 with consecutive counters. The second frame's
       first beat comes 2, 3, 4, 5 and 6 cycles after the first frame's last
       beat, with a first frame long enough for the nine-cycle rule.
     - PASS for the second frame at every spacing. An assertion on the state
       SRAM sees at most one access per cycle, and in the spacing of 5 the read
       follows the write.
   * - Configuration port conflict
     - A configuration frame with eight records, then data frames of other
       streams at the earliest allowed first beats.
     - Every record reaches the configuration SRAM, and an assertion sees at
       most one access per cycle.
   * - Lone core reset during hand-over
     - Stream 5 with a ring of 2. A 1,500-byte frame is being handed over when
       ``core_rst_n`` is held low for 8 cycles.
     - The TLPs already committed are sent, then the rest of the slot is zeros
       with an ABORTED header carrying the next write count. Frames still in
       the buffer never appear.
   * - Host credit after a core reset
     - The case above, with the testbench host returning credit only after the
       ABORTED slot has arrived, and then its number of free slots.
     - No slot is written while the host still holds it, and the stream
       carries on at full ring occupancy.
   * - Credit caught by a core reset
     - A credit return accepted four cycles or fewer before the core domain
       enters reset.
     - The credit is not counted. After the reset a frame is released only
       against credit returned after it.
   * - Credit caught by a pcie reset
     - A credit return accepted in the three cycles after ``pcie_rst_n``
       falls, returned again by the host after the reset.
     - The stream reaches full ring occupancy and no slot is overwritten.
   * - Pcie reset after the last TLP
     - ``pcie_rst_n`` low for 8 cycles, timed so that the pcie domain enters
       reset within two cycles after the last beat of a frame's last TLP is
       accepted.
     - If the frame is sent again, it is sent from its first TLP to the same
       addresses with the same slot header, and the host ignores the repeated
       header because it already has that write count.
   * - Short reset overlaps
     - ``core_rst_n`` held low, then ``pcie_rst_n`` low for 8 cycles with the
       overlap swept from 0 to 10 cycles and on both sides of the start.
     - After both domains leave reset, the crossing pointers are either kept
       on both sides or cleared on both sides, and no TLP is sent from a
       cleared FIFO.
