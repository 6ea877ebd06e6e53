Teide-SGW design plan
=====================

Teide-SGW is the safety gateway between the zone switch and the PCIe
controller of the zonal controller. It takes Ethernet frames on a 64-bit
AXI4-Stream, checks the AUTOSAR E2E Profile 4 protection of each frame against
the state of its stream, keeps the frame in a 32 KB page buffer until the
verdict is known, and writes it into a per-stream ring of 2 KB slots in host
memory as PCIe posted writes. Configuration arrives in band, as frames on a
reserved stream. The block runs on core_clk (118 MHz, 8.474 ns) except for the
TLP former and the credit port, which run on the PCIe controller's pcie_clk
(125 MHz, 8.0 ns). It is built in IHP SG13G2 as one flat level, ``teide_sgw``,
with 14 SRAM macros and, at 16 scoreboard entries, 55,713 standard cells after
synthesis and 80,348 in the final layout of run r22 (see Scoreboard size).

The ports, the configuration packet, the slot format and the outcome wherever
two requests meet are given in "Teide-SGW interface". The signals between units
are given in "Units and their interfaces".

Data flow
---------

We follow one data frame through the block. The ingress port registers each
beat and passes it through a two-entry skid buffer to the parser. The parser
finds the E2E header at byte 14, or at byte 18 behind a VLAN tag, and realigns
the frame into the stored stream: Length, Counter and Data ID in stored beat 0,
then the data from beat 1. The stream ends at the E2E Length. The first
CRC-32P4 engine runs over the stored stream at one beat per cycle.

At the first stored beat the checker reads the stream's configuration and state
words, and the buffer decides admission. An admitted frame's beats go to the
banks as they arrive. Five cycles after the last beat the checker has compared
the CRC, Data ID, length, counter window and deadline, drives ``vd_``, and hands
the verdict and the descriptor fields to the buffer.

The scoreboard keeps the frame until its stream has ring credit and no older
frame of that stream is waiting, and then releases it. The egress reader
follows the frame's descriptor and page links, streams the stored beats to the
TLP builder and frees each page after its last beat. A second CRC-32P4 sees the
same beats, and its result goes into the slot header, which tells the host
whether the frame still matches its received CRC after its time in the buffer.
The builder reads the stream's ring entry, writes a control word, the payload
and the slot header into the crossing FIFO, and advances the ring's write
count. On the pcie side the TLP former cuts each slot into Memory Write TLPs of
at most 256 bytes on ``pw_``.

Credit comes back on ``cr_`` in the pcie domain and crosses to the
scoreboard's per-stream counters through an eight-entry flop FIFO.
Configuration frames take the same path as data frames up to the checker.
``config_unit`` keeps their records as the parser delivers them and applies
them at a passing verdict. A configuration therefore does not wait behind the
buffer or behind PCIe back-pressure.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
     - Placed in
   * - ``ingress_port``
     - core
     - ``ing_`` port registers, skid buffer, ``ing_tready`` pacing
     - north band, under the ingress pins
   * - ``frame_parser``
     - core
     - VLAN detection, E2E fields, realignment, length rules
     - northwest
   * - ``crc32p4`` (check)
     - core
     - CRC-32P4 at 64 bits a beat, a partial last beat in the next cycle
     - northwest
   * - ``e2e_checker``
     - core
     - configuration and state reads, checks, state write, ``vd_``
     - northwest, above the configuration and state SRAMs
   * - ``config_unit``
     - core
     - records of a configuration frame, applied at its verdict
     - northwest
   * - ``buffer_manager``
     - core
     - free pages, reservation, page links, descriptors, bank striping
     - spine, under the link table
   * - ``packet_buffer``
     - core
     - bank wrappers, per-bank write buffers, bank arbitration
     - bank channels, arbitration in the spine
   * - ``release_scoreboard``
     - core
     - entries, age matrix, credit counters, per-stream counts, admission
     - spine
   * - ``egress_reader``
     - core
     - descriptor and link walk, page freeing
     - upper spine
   * - ``crc32p4`` (recheck)
     - core
     - CRC-32P4 over the egress beats
     - upper spine
   * - ``tlp_builder``
     - core
     - ring entry, control word, slot header, crossing FIFO writes and
       piece commits
     - rows between the ring table and the crossing SRAMs, and the crossing
       channel
   * - ``tlp_former``
     - pcie
     - TLPs from the crossing FIFO onto ``pw_``
     - crossing channel
   * - ``credit_crossing``
     - pcie to core
     - ``cr_`` port registers and the credit FIFO
     - north channel above the crossing SRAMs
   * - ``mbist_controller`` (core)
     - core
     - March C- over four groups, the ``mbist_`` pins
     - south end of the spine, beside the test pins
   * - ``mbist_controller`` (pcie)
     - pcie
     - March C- over port B of the crossing SRAMs
     - crossing channel
   * - ``reset_control``
     - both
     - reset synchronizers, warning cycle, joint-reset handshake
     - north band, beside the reset pins

Kit cells and macros are instantiated only inside the wrappers ``sram_*``,
``clock_gate``, ``sync_cell`` and ``reset_sync``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Clock
   * - packet banks
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 8
     - 784.48 x 191.34
     - core
   * - link table
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 1
     - 416.64 x 191.34
     - core
   * - stream configuration, stream state, ring table
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 3
     - 784.48 x 64.36
     - core
   * - crossing FIFO, low and high 32 bits
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2
     - 702.83 x 136.97
     - port A core (write), port B pcie (read)

Packet banks
~~~~~~~~~~~~

A page is 32 beats (256 bytes), and the 128 pages make the 32 KB buffer. Each
page spreads over all eight banks, four words in each. Beat k of page p is
stored in bank (p + k) mod 8 at word 4p + k / 8. Consecutive beats of a frame
therefore walk across the banks one per cycle, on the ingress side and on the
egress side alike.

When the ingress and the egress need the same bank in one cycle, the egress
read wins and the ingress beat waits in that bank's write buffer. Both sides
step one bank per cycle. In the next cycle the egress has moved on and the
buffered beat is written. The offset between the two walks changes only at a
page or frame boundary, where either side can jump to any bank, the one it just
used included, and each bank's buffer holds two beats for that case. A single
buffer shared by all banks would not drain, since the egress blocks a different
bank in each cycle and the backlog grows at each page change. An overflow of a
bank write buffer is an error in the testbench.

Link table
~~~~~~~~~~

Words 0 to 127 hold the next-page link of each page. Words 128 + 3p to
130 + 3p hold the three descriptor words of the frame whose first page is p, so
page 127's last descriptor word is word 511. Per frame the ingress side writes
one link for each page after the first and three descriptor words, and the
egress side reads the same number. That is 6 accesses in the 9 cycles of a
64-byte frame and 16 in the 192 cycles of a 1,522-byte frame, well within the
single port.

Stream tables
~~~~~~~~~~~~~

The configuration, state and ring SRAMs hold one 64-bit word per stream,
addressed by the stream index. Their fields are given in "Teide-SGW interface",
section Configuration. No reset clears them. The enable, quota and state-valid
flag of each stream are kept in flops that a core reset does clear, and a word
that has not been written since power-up is not taken as valid. The checker
reads the configuration and state words at the first stored beat and writes the
state at the verdict. The builder reads the ring word at the start of a frame
and writes back only the write count under the bit mask, and a ring write from
a configuration frame in the same cycle keeps its base and size.

Crossing FIFO
~~~~~~~~~~~~~

The two 256x32 two-port macros form one FIFO of 256 words of 64 bits. The
builder writes port A on core_clk and the former reads port B on pcie_clk. For
one frame the FIFO holds a control word (slot address bits 63:11 and W), then
the W payload words and the slot header, which is also their order in the
slot.

SRAM outputs
~~~~~~~~~~~~

The kit's Liberty at the slow corner (1.08 V, 125 C) gives a read access of
6.4 to 6.5 ns for the 512-word macros at the clock slews and loads we expect
(6.7 ns at the far corner of the table), and 5.2 to 5.3 ns for the 64- and
256-word macros. What is left of the period after the access, 5% OCV on the
macro's delay, the setup uncertainty and the 0.19 ns setup of
``sg13g2_dfrbp_1``, is:

.. list-table::
   :header-rows: 1

   * - Macro
     - Read access (ns)
     - Left (ns)
   * - 512x64, core
     - 6.47
     - 8.474 - 0.25 - 1.05 x 6.47 - 0.19 = 1.24
   * - 512x32, core
     - 6.43
     - 1.28
   * - 64x64, core
     - 5.20
     - 2.57
   * - 256x32 port B, pcie
     - 5.31
     - 8.0 - 0.24 - 1.05 x 5.31 - 0.19 = 2.00

About 1.2 to 1.3 ns after a bank or link read leaves no room for logic, so
each SRAM output is captured in a flop beside its pin (the wrapper's ``dout``
register) and used in the next cycle. A read presented in cycle c is therefore
available in cycle c + 2. The capture flops sit in the channel rows within a
few tens of microns of the pins, and the clock tree balances them with the
macro clock pins. ``A_DLY`` and ``B_DLY`` are tied to 1 and the functional bit
masks are all ones, except the ring table's.

Ingress and check
-----------------

Line rate
~~~~~~~~~

The ingress takes one 64-bit beat per core cycle, 64 bits / 8.474 ns =
7.55 Gb/s, against the target of 7.5 Gb/s. The margin is 0.7%. Over the
workload run the block may refuse at most about one offered beat in 144. The
switch leaves one idle cycle after each frame, and a frame of L bytes takes
ceil(L / 8) + 1 cycles: nine for 64 bytes, 192 for 1,522 bytes. The workload
run's ``FIGURE ingress_gbps`` counts the accepted beats over the cycles in which
a beat was offered. Its sender leaves the idle cycle as the switch does, and the
figure reads 7.55 Gb/s only if no offered beat is refused.

Pacing
~~~~~~

``ing_tready`` enforces the idle cycle after each last beat and keeps the first
beats of two frames at least nine cycles apart. A frame of 64 bytes or more is
not held back by the second rule at line rate. For shorter frames it bounds the
work in the checker. If frame A has its last beat in cycle t, its verdict is in
cycle t + 5. The next frame B starts in cycle t + 2 at the earliest, and a
third frame C nine cycles after B, in cycle t + 11 or later. At most two frames
are in the checker at once, and the checker needs one forwarding path between
them.

Frame end and length
~~~~~~~~~~~~~~~~~~~~

The stored and checked stream ends at the E2E Length, P = Length - 12, and
anything after it is discarded. A minimum-size Ethernet frame carrying a short
E2E message has padding after the data (a Length of 20 in a 64-byte frame
leaves 30 bytes of padding). The sender's CRC covers only the Length bytes, so
a stream that ran to the end of the frame would fail the CRC and put the
padding into the slot. A Length below 12 or beyond the received bytes is a
LENGTH_ERROR. A frame cut at 1,522 bytes (too long, or no ``ing_tlast``) gets
its own code, TRUNCATED. The host can then tell a framing fault on the switch
side from a sender's bad Length. The cut also bounds each frame to its 2 KB
slot and to the crossing FIFO.

Verdict
~~~~~~~

The last beat is accepted in cycle 0.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - port register
   * - 2
     - realignment into the stored stream
   * - 3
     - CRC of the last full beat
   * - 4
     - partial bytes of the last beat and final XOR
   * - 5
     - CRC compare, Data ID, length, counter window and deadline, verdict
       register driving ``vd_``

``vd_valid`` is high in cycle 5, one cycle inside the bound of six. The
workload run reports the largest distance as ``FIGURE verdict_cycles``, and
with no contention it must read 5.

Check hazard
~~~~~~~~~~~~

A frame's state is read at its first stored beat and written at its verdict.
The next frame of the same stream can have its first beat two cycles after the
last beat of the previous one, before that write. Every state or configuration
write at a verdict is therefore also applied to the captured copy of a later
frame of that stream still in the checker ("Teide-SGW interface", section
Where requests meet). With at most two frames in the checker this is one
bypass, and the per-beat CRC update and the window check stay one cycle each.

Buffer and release
------------------

Pages and reservation
~~~~~~~~~~~~~~~~~~~~~

A stored frame takes 1 + ceil(P / 8) beats. The largest frame has
P = 1,522 - 26 = 1,496 bytes, 188 beats, and needs six pages (188 / 32 =
5.9). An admitted frame reserves six pages at its first beat and cannot run
out of pages halfway, and the pages it did not use return at its last
beat. Pages run out before entries: 32 entries of largest frames would need
192 pages, and at most 21 such frames (126 pages) fit before the next one finds
fewer than six free.

Admission drops a frame rather than stall. A frame that finds no entry, fewer
than six free pages, a full quota or a full uncovered share gets NO_ROOM and
nothing of it is stored, while ingress moves on for the other streams and for
configuration.

Quotas
~~~~~~

A frame is admitted while its stream holds fewer pages than its quota, and then
reserves six. A stream with quota q therefore holds at most q + 5 pages.
Because a full buffer drops rather than stalls, the quotas may add up to more
than 128 pages. Streams then share the free pages in arrival order, and a
stream can be refused while it is below its quota. If q + 5 summed over all
streams is at most 128, a stream below its quota always finds six free pages. A
stream with quota 0 is refused all frames. A stream that sends 1,522-byte
frames needs a quota of at least 7 to hold two of them at a time, and 6n - 5
for n.

Uncovered share
~~~~~~~~~~~~~~~

A frame is covered when its stream's frames already in the scoreboard are
fewer than its ring credit. Without a limit, a stream whose host has stopped
returning credit could fill the scoreboard with small frames. Thirty-two
64-byte frames take all 32 entries but only 32 pages, well inside a quota of
40, and all other streams then get NO_ROOM until that host returns credit.

An uncovered frame is therefore admitted only while uncovered frames hold fewer
than half of the entries and at most 58 pages before it, which is 64 with its
own reservation, half of the 128. Covered traffic always keeps at least half of
the entries and half of the pages against uncovered frames. An entry keeps the
mark it got at admission until it is released.

Scoreboard size
~~~~~~~~~~~~~~~

``SCOREBOARD_ENTRIES`` is the sizing parameter, 32 as planned and 16 to 48
allowed. The first estimate of the block was about 31,000 standard cells, and
the first synthesis was to pick the entry count nearest that figure. No count
in the range comes near it. The first synthesis, at 32 entries, had 60,016
logic cells (r1) and the next, at 16, had 54,908 (r2), both counted as in
runs/, macros included. The count is therefore 16, the nearest, and the size of
the block is the one measured at 16 entries in run r22:

.. list-table::
   :header-rows: 1

   * - Netlist of r22
     - Standard cells
     - What is counted
   * - synthesized (``1_2_yosys.v``)
     - 55,713
     - Every standard cell except the 63,373 buffers and delay cells that the
       flow removes at the floorplan (RSZ-0026) and the two tie cells. 10,971
       of them are flops. Sign-off's size check reads the same figure. The
       table in runs/ lists 55,761, which also counts the 14 macros, 32 delay
       cells and the two ties.
   * - final (``6_final.odb`` and ``6_final.v``)
     - 80,348
     - Every standard cell except 185,255 fill, 77,207 decap and 755 antenna
       diode cells (the kit has no tap cell). It adds the clock tree, the
       repair, hold and channel buffers, 4,097 tie cells and the 2,992 spare
       cells and their ties.

The estimate took about a fifth of its 31,000 cells as flops, some 6,200, and
synthesis gives 10,971. The state that the estimate left out does not depend
on the entry count. The per-stream arrays hold 2,112 flops for the 64 streams
(the credit, frame and page counts of the scoreboard, the quota, enable and
clear flags of the configuration unit and the checker's state-valid flags),
and the configuration unit's store of eight records holds 576 more,
each with the counters, selects and compares around it (runs/r1-synth-32.rst).
The netlist is flat, so its combinational cells were not counted by unit, and
their share of the difference was not measured. Nothing was added or removed
to reach a size.

The entry count sets the burst absorbed under PCIe back-pressure, not the
sustained rate. With ``pw_ready`` low and 64-byte frames at line rate, the 16
entries and the 16 frames the crossing FIFO can hold last 32 x 9 = 288 cycles
(2.4 us) before the first NO_ROOM, against 48 x 9 = 432 cycles (3.7 us) at 32
entries. With 1,522-byte frames the pages limit the burst to 21 frames (34 us)
at 32 entries, and at 16 the entries bind first. The age matrix grows with the
square of the entry count (120 flops at 16 entries, as in r22's netlist, 496 at
32 and 1,128 at 48).

Egress
------

Slot layout and TLP order
~~~~~~~~~~~~~~~~~~~~~~~~~

The slot header sits in the slot's last 8 bytes, at offset 2,040, and the
payload is right-aligned against it in whole 8-byte words, from offset
2,040 - 8W with W = ceil(P / 8). The former sends the 8W + 8 bytes as TLPs in
increasing address order with Relaxed Ordering clear, so the header is the last
address written.

PCIe does not make a multi-DW write atomic. If the header sat first in address
order, a host polling it could see the new header while the rest of the same
TLP still held the previous lap's bytes. With Relaxed Ordering clear, the
updates of one write are observed in increasing address order, and later
posted writes after earlier ones (PCI Express Base Specification, Update
Ordering and Granularity Provided by a Write Transaction). A header at the
highest address is seen last.

The layout also suits the builder. The control word can be written as soon as
a frame starts, the header is the last word and needs the recheck status,
which exists only after the last payload word, and the FIFO order is the slot
order. Because the slot ends on a 256-byte boundary, the TLP count is always
ceil((8W + 8) / 256). A 1,522-byte frame (W = 187) starts at offset 544 and is
sent as one TLP of 224 bytes and five of 256.

Builder and crossing
~~~~~~~~~~~~~~~~~~~~

The builder commits the crossing FIFO one TLP piece at a time. The core side
passes ``commit_gray``, a Gray count of pieces that steps by one per commit,
and the former starts a TLP as soon as its whole piece is committed, while the
builder is still writing the rest of the frame. The former takes the piece
sizes from the control word. The pcie side passes back ``sent_gray``, a Gray
count of frames sent in full, and the core keeps the word counts of up to 16
frames in flight to know the free space.

Whole-frame commits would not keep up. A 1,522-byte frame takes W + 2 = 189 of
the 256 words and frees them only when it has been sent. While the former sends
it, the builder can write only 67 words of the next frame, and the former then
waits for the other 122 words before it can start that frame. One frame then
takes 200 x 8.0 + 122 x 8.474 = 2,634 ns against the 192 x 8.474 = 1,627 ns of
its arrival, about 62% of line rate.

Egress, core side
~~~~~~~~~~~~~~~~~

Per frame the builder writes W + 2 words: the control word in the cycle of
stored beat 0, the W payload words, and the header. The recheck CRC finishes
two cycles after the last payload beat. The builder keeps the header's word
free, writes the next frame's control word meanwhile, and fills the header in
when the recheck status is ready. The header's piece commits two cycles late,
and no write cycle is lost. For an untagged frame W <= ceil((L - 26) / 8) <=
ceil(L / 8) - 3, and the W + 2 writes fit into the ceil(L / 8) + 1 ingress
cycles with at least two to spare.

.. list-table::
   :header-rows: 1

   * - L (bytes)
     - W
     - FIFO writes (W + 2)
     - Ingress cycles
     - Spare
   * - 64
     - 5
     - 7
     - 9
     - 2
   * - 1,299
     - 160
     - 162
     - 164
     - 2
   * - 1,522
     - 187
     - 189
     - 192
     - 3

A VLAN tag shortens the payload by four bytes and does not reduce the spare
cycles. The reader uses them to prefetch the next descriptor and each next
page link, and the builder has no structural bubble.

The bank write side has more room. A frame stores 1 + W beats, at least two
fewer than it arrives in: a 64-byte frame arrives in eight beats and stores
six, which leaves three of its nine cycles for the bank write buffers to catch
up, and a 1,522-byte frame leaves four.

Egress, pcie side
~~~~~~~~~~~~~~~~~

A frame is 2W + 2 data DWs in ceil((8W + 8) / 256) TLPs. With a 4DW header
each TLP costs two header beats, and the former needs
(W + 1) + 2 x ceil((8W + 8) / 256) beats of 8.0 ns, against
(ceil(L / 8) + 1) x 8.474 ns for the frame's arrival. Each piece holds a whole
number of 8-byte words and therefore an even number n of data DWs. A 3DW header
then costs the same beats, ceil((3 + n) / 2) = 2 + n / 2, and is never slower.

.. list-table::
   :header-rows: 1

   * - L (bytes)
     - W
     - TLPs
     - Beats
     - Sent (ns)
     - Arrival (ns)
     - Margin
   * - 64
     - 5
     - 1
     - 8
     - 64.0
     - 76.3
     - 16.1%
   * - 1,299
     - 160
     - 6
     - 173
     - 1,384.0
     - 1,389.7
     - 0.41%
   * - 1,522
     - 187
     - 6
     - 200
     - 1,600.0
     - 1,627.0
     - 1.66%

Across 64 to 1,522 bytes the margin dips each time a frame needs one more TLP:
0.87% at 787 bytes (the first with four TLPs), 0.59% at 1,043 (five) and 0.41%
at 1,299 to 1,304 (six), the smallest. A VLAN tag only raises it. At 1,299
bytes the margin is 5.7 ns per frame, less than one pcie beat. The former must
therefore read control words ahead and send back-to-back TLPs with no idle
beat. It is still far above the tolerance of a PCIe reference clock.

Crossing FIFO occupancy
~~~~~~~~~~~~~~~~~~~~~~~

A frame's words return to the builder only when the whole frame has been sent,
so at 1,522 bytes the FIFO holds the frame being sent (189 words) plus what the
builder writes of the next one meanwhile. With piece commits the former trails
the builder by about one piece. Sending the last piece of a frame takes 34 beats
(272 ns), its commit needs up to three pcie cycles to arrive (24 ns), and the
sent count up to three core cycles to return (25 ns). In those 321 ns, 38 core
cycles, the builder writes at most 38 words, and the FIFO peaks near
189 + 38 = 227 words.

If the FIFO does fill, as it will under back-pressure on ``pw_``, the former
still has work. At most one piece is open, up to 33 words (a control word and
32 data words). The frames already sent but not yet reported back hold at most
one 1,522-byte frame and a few words more, because the report takes about
three core cycles. Whenever the builder is held, at least
256 - 33 - 192 = 31 words of committed pieces are waiting for the former. The
limit of 16 frames in flight binds first for small frames (16 x 7 = 112 words
at 64 bytes) and covers the crossing's round trip, about 130 ns or two 64-byte
frames, many times over.

Budget summary
--------------

.. list-table::
   :header-rows: 1

   * - Budget
     - Derived
     - Target
   * - ingress
     - 7.55 Gb/s, one beat per 8.474 ns
     - 7.5 Gb/s
   * - verdict
     - 5 cycles after the last beat
     - at most 6
   * - bank write side
     - at least 3 spare cycles per frame
     - no ingress stall
   * - egress, core side
     - at least 2 spare cycles per frame
     - line rate
   * - egress, pcie side
     - margin 0.41% or more (16.1% at 64 bytes, 1.66% at 1,522)
     - positive at every size
   * - crossing FIFO
     - peak about 227 of 256 words at 1,522 bytes
     - no throughput loss
   * - SRAM capture
     - 1.2 to 1.3 ns left after a 512-word read
     - positive at the slow corner
   * - pages
     - 21 largest frames, six-page reservation
     - no stall, drop on NO_ROOM

Clocks and modes
----------------

core_clk (8.474 ns) clocks everything except the pcie domain and reaches all
fourteen SRAMs' port A. pcie_clk (8.0 ns) clocks the TLP former, the credit
port and its half of the credit FIFO, port B of the crossing SRAMs, the pcie
MBIST controller and the synchronizers of core-side signals. Its tree stays in
the northeast. The two clocks are asynchronous. Clock gates are
``sg13g2_slgcp_1`` behind ``clock_gate`` and are open while ``scan_en`` is
high.

Each signal that crosses between the clocks is a Gray count or a level held
long enough for a two-flop ``sync_cell``: the piece and frame counts of the
crossing FIFO, the credit FIFO pointers (four bits each way), the MBIST start
and results, the reset state and the joint-reset request and acknowledge. The
crossing paths are bounded with ``set_max_delay -ignore_clock_latency`` of
8.0 ns and ``set_false_path -hold``. The bound keeps the bits of one Gray step
within one period of the faster clock, and a receiver cannot see bits of two
steps at once. Hold has no meaning between asynchronous clocks. No multicycle
or false path inside one clock is planned.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
     - Constraints
   * - ``func``
     - core_clk 8.474 ns, pcie_clk 8.0 ns
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_start`` 0
     - constraints/func.sdc
   * - ``shift``
     - both 40 ns (25 MHz)
     - ``test_mode`` 1, ``scan_en`` 1, ``mbist_start`` 0
     - constraints/shift.sdc
   * - ``mbist``
     - as ``func``
     - ``test_mode`` 0, ``scan_en`` 0
     - constraints/mbist.sdc

Setup uncertainty is 250 ps on core_clk and 240 ps on pcie_clk, hold
uncertainty 50 ps on both, in every mode. Setup is signed off at the slow
corner (1.08 V, 125 C) with 5% OCV, hold at the slow and fast corners.

Port budgets
~~~~~~~~~~~~

Inputs are budgeted from the mean clock arrival at the port registers. The
ingress inputs arrive 3.4 ns after the edge, which leaves 8.474 - 3.4 - 0.25 =
4.8 ns for the wire from the pin, the register's setup and any clock skew.
Outputs must be at the pin 3.2 ns before the next edge, which leaves 5.0 ns on
core_clk and 4.6 ns on pcie_clk for the clock latency, the register and the
wire into 15 fF. The port registers sit within about 100 um of their pins, so
both budgets are loose. Test and MBIST pins have half the period (4.2 ns in
``func``, 20 ns in ``shift``).

Resets
------

Assertion and the warning cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset pin is synchronized in its own domain for assertion as well as for
release: two synchronizer flops, then one register that drives the domain
reset. The output of the synchronizer, ``rst_warn_n``, falls one cycle before
the domain reset, and in that cycle the units stop committing to the crossing
and writing the SRAMs.

An asynchronous assertion would clear the builder's address and data
registers at an arbitrary point in the cycle. The crossing SRAM, whose contents
survive a lone core reset, could then see its address change inside the setup
window of a write and overwrite a word of a committed frame. The ring table's
write count, which also survives, could be corrupted the same way, and the
retained ``commit_gray`` register could capture a changing input. With the
assertion synchronized, the clear follows a clock edge as a timed recovery
path, and the warning cycle has already set the enables and commit strobes
idle. No retained flop or SRAM sees its inputs change inside a setup window.
The price is that both clocks must run while a reset is asserted.

Minimum length
~~~~~~~~~~~~~~

A lone reset must last 8 cycles of its own clock ("Teide-SGW interface",
section Resets).

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - pin sampled (the edge may just miss it, or the first flop settle late)
     - 1
   * - synchronizer
     - 2
   * - domain register, after the warning cycle
     - 1
   * - the other domain's view: two synchronizer flops, a sampling cycle and
       the register that acts on it
     - 4
   * - total
     - 8

For a core reset the other domain's view is the pcie side's copy of the core
reset, which drops ``cr_ready``. Four pcie cycles (32.0 ns) fit in four core
cycles (33.9 ns). Nothing on the core side has to see a pcie reset alone, and
its length is kept the same for the joint case. A joint reset needs both pins
low together for 8 cycles of each clock, so that the core side sees both
synchronized pins asserted at once, its copy of the pcie pin taking up to four
core cycles like its own.

A lone core reset also discards the credits accepted before ``cr_ready``
fell for it. A credit accepted in the last pcie cycle before that reaches the
core side about four core cycles later, which can be after a minimum-length
core reset has ended. The credit crossing must therefore recognize such
entries rather than rely on the reset still being asserted. Each credit entry
carries one more bit, the pcie side's count of core resets modulo 2. The core
flips its copy in the warning cycle of a core reset, the pcie side flips
its copy in the cycle it drops ``cr_ready`` for that reset, and the core drops
entries whose bit differs from the core's. Both bits are crossing state and
are cleared only by a joint reset.

What each reset clears
~~~~~~~~~~~~~~~~~~~~~~

The table in "Teide-SGW interface", section Resets, gives what is seen at the
ports. Behind it, a core reset alone clears ``ingress_port``,
``frame_parser``, both ``crc32p4`` instances, ``e2e_checker``, most of
``config_unit``, ``buffer_manager`` (all pages become free), the write buffers of
``packet_buffer``, ``release_scoreboard`` with the credit counters, enables,
quotas and state-valid flags, ``egress_reader``, the core MBIST controller and
most of ``tlp_builder``. It keeps the crossing state: ``commit_gray``, the
synchronized ``sent_gray``, the word counts of the frames in flight, the
builder's open-frame record, the core-side credit FIFO pointer and the
synchronizers of the pcie side's pointers. It also keeps the configuration
unit's record ring and drain register and the builder's ring record not yet
written, so the records of a frame that got CONFIG_APPLIED reach their tables
after the reset. The lookups of the checker and the parser find a passing
frame's records from the cycle after its checks, but the records are committed
to the ring, and may leave it, only at the edge that samples the frame's
CONFIG_APPLIED on ``vd_valid``. A core reset that enters before that edge
clears the verdict and the pending commit together, so the frame's records are
dropped. Control records still in the ring are dropped, because the
reset clears enables and quotas. A pcie reset alone clears
``tlp_former`` and the ``cr_`` port registers, and keeps the former's read
position at the start of its current frame, its count of frames sent, the
pcie-side credit FIFO pointer and the synchronizers of the core's pointers. A
joint reset clears all of this, the retained crossing state included. No reset
clears an SRAM.

A lone core reset can cut off a frame whose first piece has already been
handed over. The pcie side would send that piece and then wait for the rest
forever, and the host's slot would not get its header. After the reset the
builder therefore completes the open frame from its retained record, writing
the remaining payload words as zeros and a slot header with code ABORTED. The
former's protocol and the host ring stay intact.

Joint reset
~~~~~~~~~~~

The crossing pointers are cleared only by a joint reset, through a request and
acknowledge between the domains ("Units and their interfaces", section Reset
control). The request and acknowledge flops have no asynchronous reset. If each
domain cleared its pointers on its view of both pins, a short overlap of the
pins could clear one side and not the other. The two sides would then disagree
on the FIFO's contents, for example the core at 37 committed pieces and the
pcie side at zero, and the former would send 37 pieces of stale words. With the
handshake only the core decides, the pcie side clears only while it sees the
request, and both stay in reset until the acknowledge has come back and fallen.
A short overlap is taken either as two lone resets or as one joint reset, and
both domains agree which.

The handshake lengthens the release. After the later pin rises, the core needs
about three cycles to see its pin, the pcie side three pcie cycles to see the
request fall, and the core three more cycles to see the acknowledge fall, about
ten core cycles in all. After a minimum overlap of eight cycles the request may
still be on its way, which adds about ten more. A host should wait for
``ing_tready`` rather than count cycles.

Floorplan
---------

Outline
~~~~~~~

The macros cover 1.62 mm2, from the SIZE lines of the kit's LEF:

.. list-table::
   :header-rows: 1

   * - Macro
     - Each (um2)
     - Count
     - Total (um2)
   * - 512x64
     - 150,102
     - 8
     - 1,200,819
   * - 512x32
     - 79,720
     - 1
     - 79,720
   * - 64x64
     - 50,489
     - 3
     - 151,467
   * - 256x32, two-port
     - 96,267
     - 2
     - 192,533
   * - all
     -
     - 14
     - 1,624,540

The standard cells were first estimated at 0.63 mm2, about 31,000 cells at
20 um2 on average, which gave a core of about 2,502 by 1,668 um. Synthesis of
the frozen RTL at 16 scoreboard entries gives 55,713 cells of 0.95 mm2
(948,641 um2 without ABC's buffers in the derivation in ``flow/config.mk``),
17 um2 on average, of which 10,971 are flops (see Scoreboard size). At 54%
utilization, counted as cell and macro area over core area before placement
repair, the core is (1.625 + 0.949) / 0.54 = 4.77 mm2. ``flow/size_floorplan.tcl``
computes the outline from the synthesized netlist, with width 1.5 times height
on the site grid: a core of 2,673.60 by 1,784.16 um and a die of 2,692.80 by
1,806.84 um, at 53.94% utilization. The outline is frozen with the RTL, and it
is the one used below. Against the first estimate the macro columns and
channels keep their sizes, and the spine and the north band take up the
difference.

Macro placement
~~~~~~~~~~~~~~~

The positions are those that ``flow/macro_place.tcl`` printed (FLW-0910) in
run r21, less the core origin at (9.60, 11.34) um.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place (core coordinates, um, lower left)
     - Orientation
   * - banks 0 to 3
     - west column, x = 0, y = 22.68, 347.76, 559.44 and 922.32
     - MX, R0, MX, R0
   * - banks 4 to 7
     - east column, x = 1,888.80, same heights
     - MX, R0, MX, R0
   * - stream configuration, stream state
     - x = 0, y = 1,134.00 and 1,270.08
     - MX, MX
   * - ring table
     - x = 1,888.80, y = 1,202.04
     - MX
   * - link table
     - x = 1,128.00, y = 1,134.00
     - R0
   * - crossing, low and high
     - x = 1,970.40, y = 1,338.12 and 1,546.02, 100 um under the north edge
     - MX, R0

The banks fill the south 62% of the core in two columns of 784.48 um. In each
column they pair up with their pin edges facing a horizontal channel (MX
below, R0 above), 133.74 um for the lower pair and 171.54 um for the upper
one, where the capture registers, write buffers, channel buffers and MBIST
compares sit. A strip 20 um high (rounded up to whole
rows) runs under the southmost bank and between the two pairs, whose non-pin
edges would otherwise meet. The strips are blocked for placement except around
the spare-cell groups in them. One column stacks 22.68 + 191.34 + 133.74 +
191.34 + 20.34 + 191.34 + 171.54 + 191.34 = 1,113.66 um, 62% of the height.
Between the columns a spine 1,888.80 - 784.48 = 1,104.32 um wide runs the
full height of the columns. It holds the buffer manager, scoreboard, egress
reader and recheck, with the core MBIST controller at its south end beside the
test pins.

The channels were first planned at 70 um from a count of 174 nets along each
one (see Channel tracks). Global routing of r7 on 73 um channels overflowed
over the banks beside them, and they were widened to 150 um, with the strips
narrowed from 40 to 20 um to give part of the height back. With timing-driven
placement (r19, r20) the channel of the upper pair, which faces the middle of
the spine, drew spine logic in (cell density 0.64 against 0.47 below), 617
nets left it at its mouth against 308, and the overflow of the global route
and most of the detailed router's violations sat at that mouth. Since r21 the
300 um are shared 130 / 170 um (``bank_channels`` in
``flow/macro_place.tcl``), and a soft placement blockage over each bank
channel lets the global placer fill at most 75% of its sites
(``TEIDE_BANK_CHANNEL_DENSITY``, ``flow/rows.tcl``); the legalizer ignores it.
At the first global route of the trial the overflow fell to 31, none of it in
a bank channel (runs/r21-channels.rst).

A net that reaches both channels of a column gets a buffer in each channel,
which drives the pins there. Up to r22 these buffers were put at the mouth of
the channel and stood there in a column of about 130, the detailed router's
worst spot. They now go to the middle of the pins that they drive, which
spreads them along the channel. Each SRAM's sticky MBIST fail flop is placed
beside the capture registers of its port before global placement, because
the placer otherwise drew every core-side fail flop to the MBIST controller,
up to 1.76 mm from its compare logic. Both changes took the first global
route from 29 to 1 overflow (runs/r23-mouth-compare.rst).

The north band above the columns is 670.50 um high. In the northwest the
ingress port, parser, CRC and checker sit under their pins, with the
configuration and state SRAMs stacked below them, flush west, both with their
pins up: the state table's face the checker directly, and the configuration
table's face a 70 um channel under the state table that opens to the spine.
Until r12 the two were paired pin to pin on that channel, and the checker's
nets to the state table crossed over it and came back into the channel from
the spine: the global route of the r10 placement had 436 overflow over the two
tables, the r13 trial with the state table turned had 3 (runs/r13-state-flip.rst). In the
northeast the two crossing SRAMs sit one above the other over the east column
(MX below, R0 above), facing a 70 um channel that holds the builder's write
side and the TLP former, and a 100 um channel along the north edge above them
holds the ``pw_`` and ``cr_`` port registers. The pcie domain stays small and
local. The ring table sits under the stack beside the builder, and the link
table at the top of the spine beside the scoreboard, with its pins facing
south.

The SRAMs block Metal1 to Metal4, and vertical routes go through the spine or
beside a macro. The floorplan script snaps every macro to the row and site
grid. Halos are 2 um at the pin edges and 5 um at the sides, instead of the
platform's 40 um, which would take most of each channel.

Pins
~~~~

The north edge carries all 183 wide-interface pins, the clocks and the resets,
west to east in the order of ``flow/pin_order.txt``. Over the 2,502 um edge the
pitch is 13.7 um, and each group falls over the logic that serves it: the
ingress pins over the northwest, the clocks and resets near the middle, and
``cr_`` and ``pw_`` over the northeast. The order is provisional. The
host-interface block's port list, from which the order must be transcribed, is
not among the project's documents, and chip integration must confirm the order
against it. The 36 test and MBIST pins sit on the south edge under the spine.

Channel tracks
~~~~~~~~~~~~~~

Each bank channel serves two banks. The write buffers sit in the channel, so
one write bus serves both banks, and the two banks' captured read words are
merged there, since the egress reads one bank per cycle.

The plan first counted the nets that run along one bank channel from the
ports of the bank pair:

.. list-table::
   :header-rows: 1

   * - Nets along one bank channel, from the bank pair's ports
     - Count
   * - write data, shared
     - 64
   * - read data, merged
     - 64
   * - addresses, enables and write-buffer controls, 12 per bank
     - 24
   * - MBIST shared (``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_bit``,
       ``cmp_bit``, ``fail_clear``)
     - 14
   * - MBIST per bank (``bist_en``, ``bist_men``, ``cmp_en``, ``fail``)
     - 8
   * - total
     - 174

and sized the channels at 70 um, about 145 horizontal tracks on each of Metal3
and Metal5, on the assumption that long runs could pass over the banks on
Metal5. That was wrong on both counts. The synthesized netlist spreads each
unit's logic over its channel, so the channel carries far more than its
ports: on the r7 tree database, 391 nets crossed the spine end of the channel
under bank 1 and 1,990 nets had every pin inside it. And a route over a bank
has Metal5 only, with no vertical layer to reach it, so the router overflowed
there (23,785 overflow in r7, runs/r7-channels.rst).

The bank channels were then made 152.64 um (``bank_channel`` of 150 um in
``flow/macro_place.tcl``, rounded up to whole rows): 363 horizontal tracks on
each of Metal3 and Metal5 at the 0.42 um pitch, 726 in all, less about 8% under
the Metal5 straps, for the 391 nets through the mouth and the local wiring of
the channel's cells. Since r21 they are 133.74 and 171.54 um (see Macro
placement above): 318 and 408 tracks on each layer. Nets that reach two channels of one column get a buffer at
the spine end of each channel (``flow/channel_buffers.tcl``), so that they run
in the spine and not over the bank between. The SRAM capture flops are placed
beside their pins (``flow/capture_place.tcl``), since a capture flop left to
the placer went to its loads in the spine and its SRAM output net crossed the
channel and the macros (r8, runs/r8-capture.rst).

Spare cells
~~~~~~~~~~~

Spare cells are 2% of the instances, a mix of gates and scan flops with their
inputs tied, in groups placed FIRM at the floorplan, before global placement
(``flow/spares.tcl``). A grid of cells of about 170 um on a side keeps every
point of a cell within about 120 um of its centre, and each group goes to the
row piece nearest its grid point, so that a group over a bank moves to the
strip or channel beside it. On the core that grid is 16 by 11 (167.1 x 162.2
um), 176 groups of 12 gates and scan flops and their five ties
(``sg13g2_tielo`` and ``sg13g2_tiehi``, each driving at most seven inputs),
2,112 spare cells and 2,992 instances with the ties. Until r21 the grid was
180 um, 15 by 10 and 150 groups; with the lower bank channel narrowed to
130 um a point over bank 1 was then 151.22 um from a group, and at 170 um the
farthest point of the same floorplan is 138.37 um from one
(check_decap_spares on the floorplan database). The spare-cell script
(``scripts/check_decap_spares.tcl``) measures the count and the farthest point
of the core from a group on the final layout.

Power grid
----------

The block grid uses three layers. Metal1 carries the follow-pin rails of the
rows. Metal5 carries horizontal straps, 2 um wide, in VDD and VSS pairs at a
75.6 um pitch over the rows and a 30 um pitch over the SRAMs. TopMetal1 carries
vertical straps and the block's VDD and VSS pins. TopMetal2 belongs to the
chip, and the block draws nothing on it.

Three layers alone do not close the grid. The grid generator drops the via
stacks from the Metal1 rails to Metal5 next to every Metal5 strap, which left
rails unconnected, so 1 um Metal4 straps run halfway between the TopMetal1
straps and pick those rails up. With them both supplies check as one piece
(the landing checks of the placement).

Each SRAM has its VDD!, VDDARRAY! and VSS! pins as upright Metal4 stripes. VSS!
spans the whole macro, but VDD! spans only the 38.8 um next to the pin edge
(47.0 um on the two-port macros) and VDDARRAY! the rest. The 30 um pitch puts a
strap of each net over both bands in either orientation.

Taps
~~~~

The chip's TopMetal2 feeds each rail at six taps, three in each of two rows
at a quarter and three quarters of the core height, at a sixth, a half and five
sixths of the width. Since W / 6 = H / 4 = 417 um, the taps sit on a square grid
of 834 um at x = 417, 1,251 and 2,085 um and y = 417 and 1,251 um. They are the
sources of the IR analysis. The TopMetal1 straps come in VDD and VSS pairs on a
pitch of W / 30 (about 83 um), so that a pair is centred under each tap column.

IR budget
~~~~~~~~~

The limit is 2% at 1.25 times the power of the workload run. Static drop scales
with current, which makes it 1.6% at the workload's power, 19.2 mV per rail at
1.20 V. The block is one level, and the chip's drop down to the taps comes
out of the chip's share.

For a first sizing we assume 100 mW in the workload (an estimate, with about
30 to 40 mW in the SRAMs). That is 83 mA per rail and 13.9 mA per tap. A tap's
current runs along its TopMetal1 strap, up to 417 um each way, and spreads
sideways on Metal5 up to 417 um to the next tap column. Taking each path alone
and the load as uniform:

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate
   * - tapped TopMetal1 strap, 10 um wide (2.1 mOhm/um): 6.9 mA each way,
       falling to zero over 417 um
     - 6.9 mA x 2.1 mOhm/um x 208 um = 3.0 mV
   * - Metal5, 2 um straps at 75.6 um per net (0.103 Ohm/sq), 417 um of
       sideways spread
     - 6.8 mV
   * - both
     - about 10 mV of 19.2 mV

The tapped strap is the weak point. At the platform's default of 2.2 um the
same strap alone drops about 14 mV. The TopMetal1 straps are therefore 10 um
wide, which TopMetal1 can afford because no signal uses it, and which also
helps the kit's 25% minimum density of TopMetal1. The Metal1 rails and the
denser straps over the SRAMs lower the sideways term. The drop on the routed
design, with the workload run's activity, is recorded in runs/.

Spare cells are placed before global placement, and hold repair runs after
the tree and again at global-route parasitics. Decap goes in before detailed
routing (``flow/decap.tcl``), where the router routes around it: it fills the
free sites and then every third decap cell is taken out again, so that about
three free sites in ten stay open for the antenna diodes of detailed routing
and for the delay cells of the timing ECO. Fill closes what is left after
those. Decap then covers about two thirds of the sites left free after
routing, above the required half, and the three do not compete late in the
flow. Decap put in after routing would meet the routed Metal1; decap in every
free site left the antenna diodes no room (r14).

Fill
----

The kit's density deck counts drawn metal and filler together, over the
whole die and in 800 x 800 um windows stepped by 400 um (with extra windows
flush with the top and right edges). Its limits, read from the kit's rule
values:

.. list-table::
   :header-rows: 1

   * - Layer
     - Whole die
     - Any window
   * - Metal1 to Metal5
     - 35% to 60% (M1.j, Mn.j, Mn.k)
     - 25% to 75% (MFil.h, MFil.k)
   * - TopMetal1
     - 25% to 70% (TM1.c, TM1.d)
     - none
   * - TopMetal2
     - 25% to 70% (TM2.c, TM2.d)
     - none

TopMetal2 is the chip's, so the block draws none and TM2.c stays open at
the block. The 512x64 SRAMs draw Metal2 and Metal3 over about 38% and 41%
of their area, but the logic between them draws much less, and its routes
leave gaps of a few microns where the platform's fill rules (5 x 2 um
shapes 1.0 um from other metal) find no room. On r21 the deck found Metal2
and Metal3 under 35% over the die, and 14 and 3 windows under 25%.

Fill therefore comes in two steps. At finish, density_fill fills Metal1,
Metal4, Metal5 and TopMetal1 by the platform's rules (``scripts/fill_rules.py``
leaves out TopMetal2, Metal2 and Metal3). Then ``scripts/fill_active.py``
fills Activ, GatPoly, Metal2 and Metal3 in the GDS, where it sees every
drawn shape. Its metal shapes keep the kit's filler rules:

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
     - Taken as
   * - MFil_a1, MFil_a (rule values)
     - 2 um, 4 um2
     - smallest shape 2 x 2 um
   * - MFil.a2
     - 5 um
     - largest shape 5 x 5 um
   * - MFil_b (rule values)
     - 0.6 um
     - space between shapes, 1.5 um between the 5 um squares
   * - MFil.c
     - 0.42 um
     - space to Metal2 or Metal3 and to the die edge
   * - MFil.d
     - 1.0 um
     - space to TRANS (the block has none)

The kit's layout rules (Rev 0.4) give 1.00 um for the smallest width and
0.42 um for the space, and we keep the larger rule values of the deck's
files. Shapes run from 5 to 2 um across the routing direction in steps of
0.5 um and are 5, 4, 3 or 2 um long, largest first. Each size is set on its
own grid in every pocket that the larger sizes left, so a gap of 2.84 um
between two routes already takes a column of 2 um shapes. On open ground
the 5 um squares alone would fill (5 / 5.6)^2 = 80% at 0.6 um, over the 60%
global limit, and at 1.5 um they fill (5 / 6.5)^2 = 59%. The SRAMs are kept
out whole with 0.42 um around them, since their own gaps take no 2 um
shape.

The script then measures every metal the way the deck does and writes no
6_filled.gds when any limit above is missed (``make fill-gds-bad`` shows it
failing). The figures of r22's routed database are in runs/r22-fill.rst.

Test
----

Scan
~~~~

Scan uses eight chains of kit scan flops (``sg13g2_sdfrbpq_1``, the Q-only
flop that the flow's scan replacement picks). Chains 0 to 6
hold the core_clk flops and chain 7 the pcie_clk flops. No chain changes
clock, and no lock-up latch is needed between the domains. The chain lengths
come from the scan insertion and are recorded in runs/. Clock gates are open
while ``scan_en`` is high. In ``test_mode`` each ``reset_sync`` passes its
reset pin straight to the domain reset, and the reset pins control all flops
during test. Both clocks shift at 25 MHz, and the test pins are budgeted at half
that period. The SRAMs are not on the chains, but their capture registers are.

MBIST
~~~~~

MBIST covers all fourteen macros through their BIST ports and reports one
``mbist_fail`` bit per macro port. The groups are given in "Teide-SGW
interface", section MBIST. They are sized to keep the SRAM power near the
workload's, from the kit's typical Liberty energies (80 pJ per write and 69 pJ
per read on a 512x64 bank, 26 to 50 pJ on the smaller macros). All figures are
estimates:

.. list-table::
   :header-rows: 1

   * - Group
     - SRAM power (mW)
     - March C- cycles
   * - banks 0 to 3, core
     - 35
     - 5,120
   * - banks 4 to 7, core
     - 35
     - 5,120
   * - link, configuration, state, ring, core
     - 20
     - 5,120
   * - crossing port A, core
     - 7
     - 2,560
   * - crossing port B, pcie
     - 7
     - 2,560
   * - all fourteen at once, for comparison
     - about 100
     -

The workload itself uses about 30 to 40 mW in the SRAMs: two bank accesses per
cycle, one crossing write and one crossing read. March C- takes ten operations
per word, and the smaller macros of a group idle while the address is beyond
them. A run takes about 17,900 core cycles and 2,560 pcie cycles, about
0.17 ms. The figure measured by ``+test=mbist`` is recorded in runs/.
