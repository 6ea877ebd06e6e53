Teide-SGW interface
===================

Teide-SGW receives Ethernet frames on a 64-bit AXI4-Stream, checks their
AUTOSAR E2E Profile 4 protection against per-stream state, reports a verdict
for every frame, and writes each stored frame into a ring of 2 KB slots in host
memory as PCIe Memory Write TLPs. This page gives what is seen at the ports,
the configuration packet, the slot the host receives and the rules wherever two
requests meet. It is the reference for the testbench and the reference model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 118 MHz (8.474 ns). Ingress, verdict, MBIST and all of the buffer.
   * - ``pcie_clk``
     - in
     - 125 MHz (8.0 ns), asynchronous to ``core_clk``. Credit return and posted writes.
   * - ``core_rst_n``
     - in
     - Active-low reset of the core domain, asynchronous to both clocks.
   * - ``pcie_rst_n``
     - in
     - Active-low reset of the pcie domain, asynchronous to both clocks.

Both clocks must run while either reset is asserted. In scan shift both clocks
run at 25 MHz (40 ns).

Ports
-----

Every output is driven by a register and every input is captured by a register
before it is used. Byte lane *n* of a data bus is bits ``8n+7:8n``, and lane 0
holds the byte that comes first on the wire or sits at the lowest address.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Port
     - Dir
     - Description
   * - ingress
     - core
     - ``ing_tdata[63:0]``
     - in
     - Frame bytes, lane 0 first.
   * -
     -
     - ``ing_tkeep[7:0]``
     - in
     - Valid lanes. Read on the last beat only, where it must be contiguous from
       lane 0 and not zero. Every other beat counts as eight bytes.
   * -
     -
     - ``ing_tuser[7:0]``
     - in
     - Read on the first beat of a frame: ``[5:0]`` stream index, ``[7]``
       configuration frame. ``[6]`` is ignored.
   * -
     -
     - ``ing_tlast``
     - in
     - Last beat of a frame.
   * -
     -
     - ``ing_tvalid``
     - in
     - Beat offered.
   * -
     -
     - ``ing_tready``
     - out
     - Beat accepted when high together with ``ing_tvalid``.
   * - verdict
     - core
     - ``vd_valid``
     - out
     - One-cycle pulse, one per frame, in ingress order.
   * -
     -
     - ``vd_stream[5:0]``
     - out
     - ``ing_tuser[5:0]`` of the frame.
   * -
     -
     - ``vd_code[3:0]``
     - out
     - Verdict code (see below).
   * - credit return
     - pcie
     - ``cr_valid``
     - in
     - Credit offered.
   * -
     -
     - ``cr_stream[5:0]``
     - in
     - Stream whose ring slots were freed.
   * -
     -
     - ``cr_count[7:0]``
     - in
     - Number of slots freed (0 is allowed and has no effect).
   * -
     -
     - ``cr_ready``
     - out
     - Credit accepted when high together with ``cr_valid``.
   * - posted writes
     - pcie
     - ``pw_data[63:0]``
     - out
     - TLP beat, two DWs: bits ``31:0`` are the earlier DW.
   * -
     -
     - ``pw_sop``
     - out
     - First beat of a TLP.
   * -
     -
     - ``pw_eop``
     - out
     - Last beat of a TLP.
   * -
     -
     - ``pw_empty``
     - out
     - On the last beat: bits ``63:32`` hold no DW. Zero on other beats.
   * -
     -
     - ``pw_valid``
     - out
     - Beat offered. Once high it stays high, with the beat unchanged, until
       ``pw_ready`` is high.
   * -
     -
     - ``pw_ready``
     - in
     - Beat accepted when high together with ``pw_valid``. Goes straight into
       one register and drives nothing else.
   * - scan
     - core, pcie
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     - in
     - Scan test. ``test_mode`` and ``scan_en`` are low in functional use.
   * -
     -
     - ``scan_out[7:0]``
     - out
     - Scan chain outputs.
   * - MBIST
     - core
     - ``mbist_start``
     - in
     - Memory test request, a level. Low in functional use.
   * -
     -
     - ``mbist_done``
     - out
     - Both MBIST controllers have finished. Stays high until ``mbist_start``
       falls.
   * -
     -
     - ``mbist_fail[15:0]``
     - out
     - One bit per macro port, valid while ``mbist_done`` is high.

Port timing
~~~~~~~~~~~

Inputs are budgeted from the mean clock arrival at the port registers. The
ingress inputs arrive up to 3.4 ns after the clock edge. Credit inputs and
``pw_ready`` arrive up to 3.2 ns after, and every verdict and posted-write
output must be captured 3.2 ns before the next edge by the neighbour. Test and
MBIST pins have half the period of their clock. Ports are driven by
``sg13g2_buf_4`` and loaded with 15 fF.

On the posted-write port, ``pw_ready`` goes straight into one register, and
every ``pw_`` output comes from the two registers of the former's output stage
through a 2:1 multiplexer that this register selects. One stage register holds
the beat offered in the previous cycle and the other the beat after it. The
second goes out when ``pw_ready`` was high at the last edge, and the first is
offered again when it was low. The former thus learns a cycle late whether a
beat was accepted, and still offers one beat in every cycle while ``pw_ready``
stays high.

Ingress
-------

A frame runs from the destination address to the end of the payload, without
FCS, and holds at most 1,522 bytes. ``ing_tready`` is registered. It is low
while the core domain is in reset, while ``mbist_start`` is high, after an MBIST
run until the next core reset, and in the following cycles, which keep the
checker at one frame every nine cycles:

- the cycle after a beat with ``ing_tlast`` is accepted (one idle cycle between
  frames), and
- until nine cycles have passed since the previous frame's first beat was
  accepted.

It is high in every other cycle. A frame of 64 bytes or more therefore never
waits at line rate, and shorter frames wait for the rest of their nine-cycle
slot. The sender must keep a beat
offered until it is accepted.

Frame parsing
~~~~~~~~~~~~~

Bytes 12 and 13 hold the TPID or EtherType. If they are 0x8100 or 0x88A8, a
VLAN tag is present and the E2E header starts at byte 18, otherwise at byte 14.
The E2E header is big-endian:

.. list-table::
   :header-rows: 1

   * - Offset
     - Field
     - Bits
   * - 0
     - Length: E2E header (12 bytes) plus data
     - 16
   * - 2
     - Counter
     - 16
   * - 4
     - Data ID
     - 32
   * - 8
     - CRC-32P4
     - 32
   * - 12
     - Data, Length − 12 bytes
     -

Bytes after the data, such as Ethernet padding, are discarded. The payload
length is P = Length − 12.

The checked and stored stream is the Length, Counter and Data ID fields (eight
bytes, stored beat 0) followed by the P data bytes from stored beat 1 on, in
wire order. Lanes of the last stored beat beyond P are stored as zero. CRC-32P4
(polynomial 0xF4ACFB13, reflected, initial value and final XOR 0xFFFFFFFF,
check value 0x1697D06A over the ASCII string 123456789) is computed over the
8 + P bytes of this stream and compared with the received CRC field.

Length rules, in order:

1. Frames longer than 1,522 bytes, or without ``ing_tlast`` by byte 1,522, are
   cut at byte 1,522 and get TRUNCATED. Their remaining beats are accepted and
   discarded up to ``ing_tlast``. The verdict follows the cut.
2. A frame shorter than h + 12 bytes (h is 14 or 18), whose E2E header is
   therefore incomplete, is a runt. It stores beat 0 with the header bytes that
   arrived and zeros for the rest, P is 0, and it gets LENGTH_ERROR.
3. If Length is below 12, P is 0 and the frame gets LENGTH_ERROR.
4. If Length − 12 is more than the data bytes received (R), the R bytes are
   stored, P is R, and the frame gets LENGTH_ERROR.

For a truncated frame the stored data ends at the cut or at Length − 12,
whichever comes first.

Verdicts
--------

``vd_valid`` rises exactly five ``core_clk`` cycles after the cycle in which
the last beat of a frame was accepted (the cut beat for a truncated frame), for
every frame, data or configuration. Verdicts leave in ingress order and at
least two cycles apart. A one-beat frame that follows a long one gets its
verdict two cycles after the long frame's.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
     - Stored
   * - 0x0
     - PASS
     - Every check passed.
     - yes
   * - 0x1
     - CRC_ERROR
     - The computed CRC differs from the received one.
     - yes
   * - 0x2
     - LENGTH_ERROR
     - Length field below 12 or beyond the received bytes, or a runt.
     - yes
   * - 0x3
     - TRUNCATED
     - Cut at 1,522 bytes.
     - yes
   * - 0x4
     - DATA_ID_ERROR
     - Data ID differs from the stream's configuration.
     - yes
   * - 0x5
     - COUNTER_REPEAT
     - Counter equal to the last accepted counter.
     - yes
   * - 0x6
     - COUNTER_JUMP
     - Counter advanced by more than the stream's window.
     - yes
   * - 0x7
     - TIMEOUT
     - More ticks since the last accepted frame than the stream's timeout.
     - yes
   * - 0x8
     - UNCONFIGURED
     - The stream is not enabled. Dropped at the first beat.
     - no
   * - 0x9
     - NO_ROOM
     - No scoreboard entry, pages or quota. Dropped at the first beat.
     - no
   * - 0xA
     - CONFIG_APPLIED
     - Configuration frame passed and its writes were applied.
     - no
   * - 0xB
     - CONFIG_REJECTED
     - Configuration frame failed a check or held a bad record.
     - no
   * - 0xC
     - ABORTED
     - Slot header only: a core reset cut the frame while it was being sent.
     - slot

When several checks fail, the first in this order gives the code:
UNCONFIGURED, NO_ROOM, TRUNCATED, LENGTH_ERROR, CRC_ERROR, DATA_ID_ERROR,
COUNTER_REPEAT, COUNTER_JUMP, TIMEOUT. A dropped frame (UNCONFIGURED or
NO_ROOM) never changes the stream's state. The counter and received CRC of a
runt are reported as zero.

Counter window and timeout
~~~~~~~~~~~~~~~~~~~~~~~~~~

For a stream with valid state, delta = (Counter − last counter) mod 65536.
Delta 0 gives COUNTER_REPEAT and delta above the stream's ``max_delta`` gives
COUNTER_JUMP. The first frame after the stream is configured, or after a core
reset, has no valid state and accepts any counter with no timeout check.

A tick counter of 32 bits advances every 1,024 ``core_clk`` cycles. It starts
at zero when the core reset ends, so the tick of a verdict is floor(c / 1,024),
where c counts the cycles to the ``vd_valid`` cycle from the first cycle in
which ``ing_tready`` is high after the reset, where c = 1. A frame of a stream
with valid state and a non-zero ``timeout`` gets TIMEOUT if
(tick at its verdict − tick of the last accepted frame) mod 2^32 exceeds
``timeout``. Gaps of 2^32 ticks (10.3 hours) alias.

The state (last counter, tick) is written at the verdict when the code is PASS,
COUNTER_JUMP or TIMEOUT, and the stream's state then becomes valid. Other codes
leave the state unchanged.

Configuration
-------------

Configuration frames carry ``ing_tuser[7]`` set. They are parsed and checked
like data frames against the configuration stream's own settings: Data ID from
the CONFIG_DATA_ID register, a counter window of 15 and no timeout. They are
never stored or sent to the host, and never get NO_ROOM or UNCONFIGURED.

The data is a list of 1 to 8 records of 16 bytes. A frame whose payload length
is not a multiple of 16, or which holds no record, more than 8 records or a
record with an unknown target or index, gets CONFIG_REJECTED, as does one that
fails any E2E check. A passing frame gets CONFIG_APPLIED and its records take
effect at its verdict, in record order. The configuration stream's counter
state follows the same rule as a data stream's, so a frame that passes its E2E
checks but is rejected for a bad record still moves the counter. Ring records
wait in the configuration unit's eight-entry queue until the builder takes
them, and a frame whose records find that queue full gets CONFIG_REJECTED.
Whether a frame finds the queue full depends on the builder's own ring
accesses, and a host that gets CONFIG_REJECTED sends the frame again.

.. list-table:: Record
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - Target: 1 stream configuration, 2 ring, 3 stream control, 4 global register
   * - 1
     - Index: stream 0 to 63 for targets 1 to 3, register number for target 4
   * - 2 to 7
     - Reserved, ignored
   * - 8 to 15
     - Value, 64 bits, big-endian (byte 8 holds bits 63:56)

.. list-table:: Tables
   :header-rows: 1

   * - Target
     - Held in
     - Value fields
   * - 1, stream configuration
     - config SRAM
     - ``[31:0]`` Data ID, ``[47:32]`` max_delta, ``[63:48]`` timeout in ticks (0: none)
   * - 2, ring
     - ring SRAM
     - ``[63:11]`` ring base address bits 63 to 11, ``[10:8]`` log2 of the ring
       size in slots (1 to 128 slots), ``[7:0]`` write count
   * - 3, stream control
     - flops
     - ``[7:0]`` page quota, ``[8]`` enable
   * - 4, register 0
     - flops
     - ``[31:0]`` CONFIG_DATA_ID, reset value 0x0000_0000

Value bits outside these fields are ignored. A write of target 1 or 3 makes
the stream's state invalid. A write of target 3 sets the stream's enable and
quota at once. The ring base must be a multiple of
2 KB times the ring size. A core reset clears every enable, every state-valid
flag, every quota and CONFIG_DATA_ID, and the configuration stream's state. The
configuration, state and ring SRAMs are not cleared by any reset.

A data frame whose first beat is accepted after a configuration frame's last
beat is checked, admitted and sent with that configuration's records applied.

Buffering and release
---------------------

The buffer holds 128 pages of 32 beats. A stored frame takes 1 + ceil(P / 8)
beats and one page for every 32 of them, at most six.

Admission
~~~~~~~~~

A data frame of an enabled stream is admitted at its first stored beat if all
of these hold, and otherwise gets NO_ROOM and nothing of it is stored:

- a scoreboard entry is free (``SCOREBOARD_ENTRIES`` of them),
- at least six pages are free and not reserved,
- the stream holds fewer pages than its quota, and
- the frame is covered, or uncovered frames hold fewer than half of the entries
  and at most 58 pages.

A frame is covered if its stream's frames already in the scoreboard are fewer
than its ring credit. A frame keeps the mark it got at admission until it is
released, even if credit arrives meanwhile. An admitted frame reserves six pages. The pages it did not
use return at its last beat, and the rest return as the egress reads them. A
stream holds the pages of its frames from admission until they are released.

Release
~~~~~~~

A frame is eligible once its verdict is known, its stream has ring credit, and
no older frame of its stream is still in the scoreboard. In each cycle the
oldest eligible frame is released to the egress, and one ring credit of its
stream is taken in the same cycle. Frames of one stream reach the host in
ingress order. Frames of different streams may overtake each other. The egress
reader takes up to four released frames ahead of the crossing FIFO, so frames
are released, and take their credit, while the FIFO is full.

Credit
~~~~~~

Each stream has a ring-credit counter of eight bits, cleared by a core reset.
A credit return adds ``cr_count`` to it, saturating at 255. The host returns
the ring size after it configures a ring, and each slot it frees afterwards.
A ring write leaves the credit counter unchanged. After moving a ring the host
returns the new ring's size less the credit it has returned for slots it has
not yet received.
``cr_ready`` is low while either domain is in reset, while the eight-entry
credit FIFO is full, while ``mbist_start`` is high and after an MBIST run until
the next reset. A credit return reaches the counter about five ``core_clk``
cycles after it is accepted. Credits accepted before a core reset are dropped
by the core side, even when they reach it after the reset has ended, so the
host returns its credit again after every core reset. A credit accepted in the
three cycles after ``pcie_rst_n`` falls is discarded.

What the host receives
----------------------

The slot of a frame is ring base + (write count mod ring size) × 2,048. The
write count advances by one for every frame sent to the stream, modulo 256,
and is kept in the ring SRAM.

.. list-table:: Slot
   :header-rows: 1

   * - Slot offset
     - Content
   * - 2,040 − 8W to 2,039
     - Payload, P bytes, then zeros up to 8W bytes (W = ceil(P / 8))
   * - 2,040 to 2,047
     - Slot header

The payload is right-aligned against the slot header, and the slot is written
in increasing address order, so the slot header is the last thing written.

.. list-table:: Slot header, a little-endian 64-bit word
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - P, payload length in bytes
   * - 31:16
     - E2E Counter of the frame
   * - 37:32
     - Stream
   * - 43:40
     - Verdict code
   * - 44
     - Recheck OK: the CRC computed again on the way out of the buffer equals
       the received CRC
   * - 55:48
     - Write count of this slot (before the advance)
   * - others
     - zero

A host knows a slot is new when the header's write count equals the count it
expects. A frame is good when its verdict code is PASS and its recheck bit is
set.

TLPs
~~~~

The 8W + 8 bytes from offset 2,040 − 8W to the end of the slot are split at
every 256-byte address boundary. Each piece is one Memory Write TLP, sent in
increasing address order. The piece count is ceil((8W + 8) / 256).

.. list-table:: TLP header
   :header-rows: 1

   * - Field
     - Value
   * - Fmt
     - 010 (3DW) if address bits 63:32 are zero, else 011 (4DW)
   * - Type
     - 00000 (memory request)
   * - TC, Attr, TH, TD, EP, AT
     - 0 (Relaxed Ordering and No Snoop clear)
   * - Length
     - number of DWs in the piece
   * - Requester ID, Tag
     - 0
   * - First DW BE
     - 1111
   * - Last DW BE
     - 1111 (0000 when Length is 1)

DW0 holds Fmt in bits 31:29, Type in 28:24, and Length in 9:0. DW1 holds the
byte enables, Last DW BE in 7:4 and First DW BE in 3:0. A 3DW header has the
address bits 31:2 in DW2 bits 31:2. A 4DW header has address bits 63:32 in DW2
and bits 31:2 in DW3.

On ``pw_`` the header and data DWs follow each other with no gap: beat 0 is
{DW1, DW0}; with a 3DW header beat 1 is {data DW0, DW2}; with a 4DW header beat
1 is {DW3, DW2} and data starts in beat 2. Data DW bits 7:0 hold the byte at
the lowest address. ``pw_empty`` is set on the last beat when the DW count is
odd, which is the case for every 3DW header and never for a 4DW one. Unused
bits of a beat are zero. TLPs follow each other with no idle beat while
``pw_ready`` is high and frames are ready.

Resets
------

Each reset is asserted and released through a synchronizer in its own domain,
so the logic enters reset three cycles of its clock after the pin falls and
leaves it three cycles after the pin rises. A transfer accepted in those first
three cycles is discarded with everything else in flight. Verdicts due before
the domain enters reset are given.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``core_rst_n`` alone
     - 8 ``core_clk`` cycles
     - ingress, checker, buffer, scoreboard, credit counters, enables, quotas,
       state-valid flags, CONFIG_DATA_ID
     - the crossing FIFO and its pointers: the pcie side goes on sending every
       frame already handed over
   * - ``pcie_rst_n`` alone
     - 8 ``pcie_clk`` cycles
     - TLP former, credit port
     - the crossing FIFO and its pointers: afterwards the former sends its
       current frame again from its first TLP, to the same addresses
   * - both together
     - each as above, overlapping by at least 8 cycles of each clock
     - everything, the crossing FIFO pointers too
     -

The crossing pointers and their synchronizers are cleared only by a joint
reset. When the core domain sees both resets asserted, it asks the pcie domain
to clear its side, and both domains stay in reset until the pcie side has
confirmed and both pins are high. After a joint reset the core domain leaves
reset about 20 ``core_clk`` cycles after the later pin rises. A shorter overlap is taken either as two lone
resets or as a joint reset, and both domains always agree which.

A core reset alone cuts off any frame being handed over to the pcie side. The
TLPs of it already handed over are sent, and after the reset the core side
completes the slot with a slot header whose code is ABORTED, so the host ring
has no hole. The ABORTED header has P = 0, the recheck bit clear, and the
frame's stream, counter and write count. If no TLP of the frame had been handed
over, the header is the slot's only write. Otherwise the remaining payload
words are written as zeros. Frames still in the buffer are lost, and the host
must enable its streams and return its credit again. The frames handed over
before the reset still hold their slots, so the host waits until they have
arrived (the crossing FIFO drains within about 2.3 us after the core reset
ends while ``pw_ready`` is high) and then returns, for each stream, the number
of slots it has free, not the ring size. After a lone pcie reset the host
returns again any credit accepted in the three ``pcie_clk`` cycles after the
pin fell. Credit accepted before is kept.

After a joint reset, or after power-up, the host must configure every stream
and ring before it sends data.

MBIST
-----

A rising ``mbist_start`` starts a March C- test with solid backgrounds of all
fourteen macros through their BIST ports. First the functional ports are
refused: ``ing_tready`` and ``cr_ready`` go low, and the TLP former finishes
the TLP whose first beat it has already offered and then holds ``pw_valid``
low. Functional macro enables are low for at least one cycle before and after
the BIST enables change. The core controller tests four groups in turn (banks 0
to 3, banks 4 to 7, the link, configuration, state and ring SRAMs, and port A
of both crossing SRAMs), then the pcie controller tests port B of both crossing
SRAMs.

.. list-table:: ``mbist_fail`` bits
   :header-rows: 1

   * - Bits
     - Macro port
   * - 7:0
     - packet banks 0 to 7
   * - 8
     - link table
   * - 9
     - stream configuration
   * - 10
     - stream state
   * - 11
     - ring table
   * - 12, 13
     - crossing FIFO port A, low and high 32 bits
   * - 14, 15
     - crossing FIFO port B, low and high 32 bits

MBIST overwrites every table and the crossing FIFO, so the functional ports
stay refused after a run until the next reset, and a joint reset is required
before traffic. ``mbist_done`` stays high, and ``mbist_fail`` holds its value,
until ``mbist_start`` falls.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Ingress write and egress read of one bank in one cycle
     - The egress read wins. The ingress beat waits in that bank's own
       two-beat write buffer and is written in the next cycle in which the
       egress reads another bank. Ingress never stalls for it.
   * - Egress read of a beat still in a bank write buffer
     - Cannot happen: a frame is released only after its verdict, five cycles
       after its last beat, and a write buffer drains within two cycles.
   * - State write at a verdict and a checker read of the state SRAM in one cycle
     - The write goes first and the read follows in the next cycle.
   * - Checker read of a stream whose state or configuration is written later,
       while its frame is still in the checker
     - Every write to the state or configuration SRAM is also applied to the
       captured copy of any later frame of that stream in the checker, so the
       verdict uses the newest value.
   * - Configuration write and checker read of the configuration SRAM in one cycle
     - The read goes first and the write follows. Records not yet written to
       the SRAM at a frame's verdict are looked up in the configuration unit,
       and the newest record for the stream wins.
   * - Configuration write to the ring table while the builder updates the same
       entry
     - The configuration write goes in first. The builder's write-back changes
       only the write count field, so the entry holds the configuration's base
       and size and the builder's count.
   * - Credit return and a release for one stream in one cycle
     - Both apply: the counter becomes counter + ``cr_count`` − 1, saturating.
   * - Two streams eligible in one cycle
     - The frame admitted first is released first.
   * - Two frames of one stream
     - Released in ingress order, whatever their verdicts.
   * - Crossing FIFO full
     - The builder stops taking beats from the egress reader. Nothing is lost.
   * - Crossing FIFO empty
     - The TLP former waits. It starts a TLP only when all of it has been
       handed over.
   * - Page quota reached
     - The next frame of that stream gets NO_ROOM. Other streams are not
       affected.
   * - Uncovered frames at their share
     - A frame of a stream without enough ring credit gets NO_ROOM while frames
       of streams with credit are admitted.
