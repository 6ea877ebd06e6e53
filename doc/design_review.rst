Teide-SGW design review
=======================

The plan was reviewed against the block's targets by working concrete cases
through it: area and pin counts against the floorplan, budgets across clock
boundaries and corners, the clock and power plans, and the design's own
hazards. Each row below is a fault shown with its failing case. R1 to R14
come from the review of the first plan and C1 to C6 from a second review of
the specification that followed. C7 and C8 record the failing cases that two
further decisions of the specification answer. The last column names the run
that must show each case handled. Results are recorded in runs/ as the runs
are made.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A core reset alone clears the commit pointer at 200 (Gray 0x0AC) in one
       step, and the pcie synchronizer can catch 248, so the former sends 48
       unwritten words. A pcie reset alone that empties the FIFO loses frames
       whose credit and ring slots are already spent, leaving holes in the
       host rings.
     - high
     - Crossing pointers and their synchronizers survive a lone reset and are
       cleared only by a joint reset (C5). A lone core reset ends the frame
       being handed over as ABORTED (C7), and a lone pcie reset resends the
       current frame from its first TLP.
     - ``+test=reset_core``, ``+test=reset_pcie``, ``+test=reset_joint``,
       ``make model`` (release.m)
   * - R2
     - Three streams, each with a quota of eight frames, stop returning
       credit. Their 1,522-byte frames take 126 of the 127 data pages, the
       22nd waits forever for five more, and ``ing_tready`` stays low for all
       streams, configuration included.
     - high
     - Admission at the first beat needs an entry and six free pages, quota
       counts pages, and a frame that fails admission gets NO_ROOM and is
       dropped, not stalled. Configuration frames are not buffered (R14).
     - ``+test=backpressure``, ``make model`` (release.m)
   * - R3
     - With one four-beat write queue for all banks, egress draining 64-byte
       frames during a long ingress frame grows the queue at each page change
       to 21 beats. The overflow drops ``ing_tready``, and 7.5 Gb/s leaves
       0.7% of the cycles for that.
     - high
     - Each bank has its own two-beat write buffer, written in any cycle in
       which the egress reads another bank.
     - ``+test=workload`` (egress draining during long ingress frames, a
       buffer overflow is an error)
   * - R4
     - A 64-byte frame committed whole moves the word pointer from 1 to 8
       (Gray 0001 to 1100). A synchronizer sampling mid-change can read 1101
       (9), and the former sends a stale word.
     - high
     - Each Gray count that crosses steps by one: pieces committed (C2) and
       frames sent. The former takes sizes from the control word.
     - ``+test=ratio`` (both clock ratios, each Gray count checked for one
       bit per step), ``make model`` (release.m)
   * - R5
     - ``mbist_start`` rises while the former sends a frame. March data goes
       out on ``pw_`` under a good header, the BIST enables switch while the
       functional ports are active, and later frames go to host address 0
       from zeroed tables.
     - medium
     - Ports are refused and functional macro enables held low from a cycle
       before to a cycle after the BIST enables change. A joint reset is
       required after ``mbist_done``.
     - ``+test=mbist``
   * - R6
     - After power-up a frame of stream 9 in the first cycle with
       ``ing_tready`` high reads configuration, state and ring words that were
       never written. Simulation shows X on ``vd_code`` and ``pw_``, silicon a
       random configuration.
     - medium
     - Enable and state-valid flags in flops cleared by the core reset,
       UNCONFIGURED for a stream not enabled, and any counter accepted by the
       first frame after configuration.
     - ``+test=config``, ``+test=reset_core`` (a frame in the first cycle after
       reset), the four-state reset simulation
   * - R7
     - A 2,100-byte frame or a missing ``ing_tlast`` needs 262 crossing words,
       more than 256, and egress stops for all streams. Above 2,067 bytes a
       frame overruns its slot, and a 20-byte frame has a negative payload
       length.
     - medium
     - The parser cuts each frame at 1,522 bytes (TRUNCATED, C6) and always
       stores beat 0.
     - ``+test=frames``
   * - R8
     - A 1,299-byte frame is sent as six TLPs with the header in the first.
       The host can read the new header about 1.1 us before the last payload
       byte lands, and the recheck status does not exist yet when the header
       is written.
     - high
     - The header is the last word of the frame in the crossing FIFO and the
       last address of the slot (C1).
     - ``+test=frames``, the fault simulation under tests/fault/ (a bank word
       corrupted between the two CRCs clears the recheck bit)
   * - R9
     - The two crossing SRAMs side by side, flush east, cover 1,406 um of the
       width and leave 310 um of spine for the vertical routes to the north
       pins.
     - medium
     - The two are stacked over the east column facing a 70 um channel, with
       the ring table under the stack.
     - placement run (north band congestion), scripts/check_floorplan.tcl
   * - R10
     - The middle banks of each column meet at their non-pin edges and the
       south bank is flush with the edge, so points on that seam and along the
       south edge are 191 um from any row. The platform's 40 um halo would
       also fill the channels.
     - medium
     - Strips of rows 20 um high under the south banks and between the pairs,
       halos of 2 to 5 um, spare groups on a 180 um grid, each in the row
       piece nearest its grid point (strips and channels in the columns).
       The strips are blocked for placement except around those groups.
     - scripts/check_decap_spares.tcl (farthest point of the core from a
       spare group) on the final layout of the sign-off run
   * - R11
     - The north order must follow the host-interface block's port list,
       which is not among the project's documents, so the LEF built on it may
       not abut.
     - medium
     - The order is kept in flow/pin_order.txt, marked provisional in the
       plan and the integration notes, and chip integration confirms it.
     - scripts/check_floorplan.tcl (placed pins against the file). The
       confirmation is open.
   * - R12
     - All fourteen macros under MBIST at once draw about 100 mW of SRAM power
       against about 40 mW in the workload run, on which the IR target is
       set.
     - low
     - MBIST runs in four core groups and one pcie group, none above about
       35 mW (estimate).
     - power script of the next stage, with the MBIST run's activity
   * - R13
     - Budget figures off by one: a 64-byte frame leaves three spare write
       cycles, not four, and the egress has two or three spare cycles, not
       exactly two.
     - low
     - Corrected.
     - derivations in "Teide-SGW design plan"
   * - R14
     - A configuration frame that changes stream 5's Data ID applies only when
       egress reads it out of the buffer, about 200 cycles later behind a
       1,522-byte frame. About 21 good 64-byte frames of stream 5 get
       DATA_ID_ERROR, and with ``pw_ready`` low the change waits as long as the
       back-pressure lasts.
     - medium
     - Configuration frames are not buffered. ``config_unit`` applies their
       records at the verdict in ingress order, with forwarding into the
       checker, and a ring entry changes only while its stream is disabled
       and drained.
     - ``+test=config`` (a change followed two cycles later by a frame of that
       stream, with ``pw_ready`` low)

Specification decisions
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With the header first in address order, even in the TLP sent last, a
       host polling it can see the new header while the rest of that TLP still
       holds the previous lap's bytes, because PCIe does not make a multi-DW
       write atomic.
     - high
     - Header in the slot's last 8 bytes, payload right-aligned against it,
       TLPs in increasing address order with Relaxed Ordering clear.
     - ``+test=frames``, ``+test=workload`` (slot layout, address order,
       header written last)
   * - C2
     - With whole-frame commits a 1,522-byte frame holds 189 of the 256 words
       until it is sent, the builder can write only 67 words of the next, and
       large frames run at about 62% of line rate.
     - high
     - Commits one TLP piece at a time with a Gray count of pieces, a Gray
       count of frames sent coming back, and the word counts of up to 16
       frames in flight.
     - ``+test=workload`` (1,522-byte frames at line rate), ``+test=ratio``
   * - C3
     - A stream whose host stops returning credit sends 64-byte frames. Within
       its quota, 32 of them take all scoreboard entries, and each other
       stream gets NO_ROOM until that credit returns.
     - medium
     - An uncovered frame is admitted only while uncovered frames hold fewer
       than half of the entries and at most 58 pages before it.
     - ``+test=backpressure``, ``make model`` (release.m)
   * - C4
     - A core reset asserted asynchronously clears the builder's address
       register inside the setup window of a crossing SRAM write, and a word of
       a committed frame, which survives the reset, is overwritten. The ring
       table's write count can be hit the same way.
     - high
     - Assertion synchronized in each domain (two flops, then a register), and
       the warning cycle before the domain reset blocks commits and SRAM
       writes.
     - ``+test=reset_core``, ``+test=reset_pcie`` (reset asserted in each
       cycle of a crossing transfer)
   * - C5
     - The two reset pins overlap for a few nanoseconds. One domain's clear
       sees the overlap and the other's does not, only one side's pointers are
       cleared, and the former sends stale words.
     - high
     - Crossing pointers cleared only through a request and acknowledge
       between the domains, whose flops have no asynchronous reset.
     - ``+test=reset_joint`` (overlaps from none to beyond eight cycles, at
       each offset of one pin against the other)
   * - C6
     - A 64-byte frame with 8 bytes of E2E data carries 30 bytes of padding.
       Checking to the end of the frame gives each such frame CRC_ERROR and
       stores the padding. A frame cut at 1,522 bytes also looked like a
       sender's bad Length.
     - high
     - The stream ends at the E2E Length and the padding is discarded. Length
       below 12 or beyond the received bytes is LENGTH_ERROR, and a cut frame
       gets TRUNCATED.
     - ``+test=frames``, ``+test=verdicts``
   * - C7
     - A lone core reset comes after two pieces of a six-piece frame were
       handed over. The former waits for the rest forever, and the host's slot
       does not get its header.
     - high
     - After the reset the builder completes the open frame with zero payload
       and a slot header with code ABORTED.
     - ``+test=reset_core``
   * - C8
     - Two-beat runts arrive with only the idle cycle between them, one every
       three cycles. Three or more frames are then between their state read
       at the first beat and their state write at the verdict, beyond the one
       forwarding path of the checker.
     - medium
     - ``ing_tready`` keeps first beats at least nine cycles apart as well as
       enforcing the idle cycle, so at most two frames are in the checker.
     - ``+test=frames`` (runt bursts), ``make model`` (checker.m)

Figures checked and found to hold in the review of the first plan: the macro
area of 1.62 mm2 and the 2.50 by 1.67 mm core at 54%, the bank striping and
word mapping, the link table split, the verdict in cycle 5, the pcie-side
margin of 0.41% at 1,299 bytes, the SRAM capture slack at the slow corner, 183
north pins at a 13.7 um pitch, the channel tracks, the IR scaling to 1.6%, the
16 ``mbist_fail`` bits, the scan chains by clock, and the range of the sizing
parameter.
