Units and their interfaces
==========================

The top level ``teide_sgw`` instantiates the units below, the SRAM wrappers
of the link, configuration, state, ring and crossing memories, the second
``crc32p4`` (the recheck) and the MBIST wiring. The eight bank wrappers sit
inside ``packet_buffer``. Every signal that leaves a unit is driven by a
register, except the ready signals of the handshakes named below, which may
come from a register and a single gate, and ``pw_``, which comes from the
former's output stage through a 2:1 multiplexer.

Conventions
-----------

- Core-domain units use ``clk`` and the active-low ``rst_n`` (asynchronous
  clear, released and asserted in step with ``clk``). Pcie-domain units likewise.
- A read presented on an SRAM port in cycle c (``men`` and ``ren`` high) returns
  its word on ``dout`` in cycle c + 2: the macro is read at the end of c and the
  wrapper's capture register is loaded at the end of c + 1.
- ``x_valid``/``x_ready`` handshakes transfer when both are high. A unit
  without ``x_ready`` takes every beat.

Reset control
-------------

``reset_control`` holds both ``reset_sync`` instances and the joint-reset
handshake.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``core_rst_n``, ``core_warn_n``
     - out
     - Core domain reset, and the same one cycle earlier. Units that commit
       words to the crossing or write an SRAM stop doing so while
       ``core_warn_n`` is low.
   * - ``pcie_rst_n``, ``pcie_warn_n``
     - out
     - Pcie domain reset and warning.
   * - ``core_xing_clear``, ``pcie_xing_clear``
     - out
     - Synchronous clear of the state kept through a lone reset (pointers,
       frame sizes in flight, the builder's open-frame record and ring record,
       the configuration record ring and the synchronizers of the other side's
       pointers).
   * - ``core_in_reset_pcie``
     - out
     - The core domain is in reset, synchronized to ``pcie_clk`` (for ``cr_ready``).

Joint reset: the core side sets a request when its synchronized pin and the
synchronized pcie pin are both asserted. The pcie side synchronizes the request,
clears its crossing state while it sees it, and answers with an acknowledge.
The core side clears its crossing state while the request is set, drops the
request once it sees the acknowledge and its own pin is released, and leaves
reset when the acknowledge has fallen again. The pcie side stays in reset while
it sees the request or holds the acknowledge. The request and acknowledge flops
have no asynchronous reset, so a short overlap of the pins can never clear one
side alone. Their next state is a function of synchronized inputs that settles
to a known value while both pins are low.

Ingress and check (core)
------------------------

``ingress_port`` registers the ``ing_`` ports and feeds ``frame_parser``.
Nothing behind it ever stalls, so it needs no skid buffer, and ``ing_tready``
is a register whose input sees ``ing_tvalid`` and ``ing_tlast`` through a few
gates so that it can fall in the cycle after a last beat. ``frame_parser``
realigns the stored stream and extracts the E2E fields. ``crc32p4`` (first
instance, inside the parser) runs over the stored stream a cycle ahead of
``st_``, so that a last beat left over after ``ing_tlast`` still has its CRC by
the verdict. ``st_first`` follows the first accepted beat by three cycles (a
one-beat frame), four (untagged) or five (tagged). ``e2e_checker`` reads the configuration and state SRAMs at the first
stored beat, checks at the last, writes the state and drives ``vd_``.
``config_unit`` holds the records of a configuration frame and applies them at
its verdict. These units share signals among themselves as they choose.

To the buffer (``st_``, data frames only, no ready):

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``st_valid``, ``st_data[63:0]``, ``st_first``, ``st_last``
     - One stored beat per cycle. Beat 0 carries ``st_first``. Lanes beyond the
       payload are zero.
   * - ``st_stream[5:0]``, ``st_enabled``, ``st_quota[7:0]``
     - With ``st_first``: the stream, its enable and quota as configured at
       that cycle, including configuration frames that reached their verdict.
   * - ``adm_valid``, ``adm_ok`` (from the buffer)
     - One cycle after ``st_first``: whether the frame was admitted. An
       unadmitted frame's beats are ignored by the buffer.
   * - ``fin_valid``, ``fin_code[3:0]``, ``fin_length[10:0]``,
       ``fin_counter[15:0]``, ``fin_crc[31:0]``
     - In the verdict cycle of each admitted frame, in order: verdict code,
       stored payload length P, E2E counter and received CRC.

Ring-table writes to the builder: ``cfgr_valid``, ``cfgr_ready``,
``cfgr_stream[5:0]``, ``cfgr_data[63:0]``.

SRAM ports (to wrappers at the top): ``conf_men``, ``conf_wen``,
``conf_ren``, ``conf_addr[5:0]``, ``conf_din[63:0]``, ``conf_dout[63:0]`` and
the same with ``state_``.

Buffer and release (core)
-------------------------

``buffer_manager`` keeps the free-page bitmap, the page reservation, the link
table (page links in words 0 to 127, descriptors at word 128 + 3p for a frame
whose first page is p) and bank striping: stored beat b of a frame lies in page
b / 32 of its page list, and beat k of page p is in bank (p + k) mod 8 at word
4p + k / 8. ``packet_buffer`` holds the eight bank wrappers, one two-beat write
buffer per bank, and gives each cycle's bank to the egress read first.
``release_scoreboard`` holds the entries, per-stream credit, frame and page
counts, admission and the age matrix. It counts the stored beats of the
admitted frame itself and returns its unused pages at its last stored beat, so
the next frame's admission sees them. ``egress_reader`` follows a released
frame's descriptor and links and frees each page after its last beat.

Descriptor words: word 0 ``{code[3:0], length[10:0], 1'b0, counter[15:0]}``,
word 1 the received CRC, word 2 the stored beat count.

To the builder (``eg_``):

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``eg_valid``, ``eg_ready``, ``eg_data[63:0]``, ``eg_first``, ``eg_last``,
       ``eg_bytes[3:0]``
     - One stored beat per transfer, beat 0 first. ``eg_bytes`` is the number of
       valid lanes (1 to 8), below 8 only on the last beat.
   * - ``eg_stream[5:0]``, ``eg_length[10:0]``, ``eg_counter[15:0]``,
       ``eg_code[3:0]``, ``eg_crc[31:0]``
     - Frame fields, valid with ``eg_first`` and held to ``eg_last``.

Credit from the crossing: ``cred_valid``, ``cred_stream[5:0]``,
``cred_count[7:0]`` (no ready, one per cycle at most).

Link SRAM port: ``link_men``, ``link_wen``, ``link_ren``, ``link_addr[8:0]``,
``link_din[31:0]``, ``link_dout[31:0]``. The bank wrappers' BIST signals pass
through ``packet_buffer`` (see MBIST).

Egress and pcie side
--------------------

``tlp_builder`` (core) takes ``eg_`` beats, reads and advances the ring entry,
writes the crossing FIFO and commits it one TLP piece at a time. ``crc32p4``
(second instance, at the top) sees every ``eg_`` transfer, and its result goes
to the builder for the slot header's recheck bit. ``tlp_former`` (pcie) reads
the FIFO and drives ``pw_``. ``credit_crossing`` registers ``cr_`` and moves
credits into the core domain through an eight-entry flop FIFO with Gray
pointers. A taken credit is written two cycles after it is taken, and only
while ``pcie_warn_n`` is high, so a credit taken at any of the three edges
after ``pcie_rst_n`` falls is dropped.

The former registers ``pw_ready`` and drives ``pw_`` from a two-entry output
stage.

.. list-table::
   :header-rows: 1

   * - Register
     - Holds
   * - ``pw_ready_q``
     - ``pw_ready`` of the previous cycle. It selects the entry on ``pw_``.
   * - ``offered``
     - ``pw_valid`` of the previous cycle
   * - ``current_*``
     - The beat offered in the previous cycle. When nothing was offered, the
       next beat, which ``upcoming_*`` then holds as well.
   * - ``upcoming_*``
     - The beat after the one offered in the previous cycle

A beat was accepted when ``pw_ready_q`` and ``offered`` are both high. The
stage takes a new beat from the former unless it is full, which is the case
when a beat was offered, not accepted and ``upcoming_*`` is valid. A frame is
counted as sent (``sent_count``) in the cycle after its last beat was accepted.
The former moves its frame state (``out_active``, ``out_piece``, ``out_words``,
the next TLP offset and the descriptor) on when it takes beat 1 of a TLP rather
than the header. A header that waits in ``upcoming_*`` without having been
offered can then be dropped when ``refuse_pcie`` rises, and the former goes
back to the start of that TLP.

Crossing FIFO words, in order for one frame: a control word, the W payload
words, then the slot header. The control word holds the slot address bits 63:11
in bits 63:11 and W in bits 7:0. Pieces are the TLPs: piece 0 holds the control word and the words of the
first TLP, and every later piece 32 words, the last ending with the header.

Crossing signals (each through ``sync_cell``):

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``commit_gray[8:0]``
     - core
     - Gray count of pieces committed
   * - ``sent_gray[4:0]``
     - pcie
     - Gray count of frames sent in full
   * - credit FIFO pointers
     - both
     - Gray, four bits each

The core keeps the word count of each frame in flight (at most 16 frames) to
know the free space. Both Gray counts step by one.

SRAM ports: ring ``ring_men``, ``ring_wen``, ``ring_ren``,
``ring_addr[5:0]``, ``ring_din[63:0]``, ``ring_bm[63:0]``, ``ring_dout[63:0]``;
crossing port A (core) ``xa_men``, ``xa_wen``, ``xa_addr[7:0]``,
``xa_din[63:0]``; crossing port B (pcie) ``xb_men``, ``xb_ren``,
``xb_addr[7:0]``, ``xb_dout[63:0]``.

MBIST
-----

``mbist_controller`` runs March C- with solid backgrounds over a set of macros
in groups. The core instance has fourteen macro ports in four groups, the pcie
instance two in one group. Per macro m: ``bist_en[m]``, ``bist_men[m]`` and
``cmp_en[m]``; shared by all: ``bist_wen``, ``bist_ren``, ``bist_addr[8:0]``,
``bist_bit`` (the background, replicated over the data width), ``cmp_bit`` and
``fail_clear``; back: ``fail[m]``. A macro of fewer words gets ``bist_men`` only
while the address is inside it. The wrappers compare the captured word with
``cmp_bit`` replicated, in the cycle ``cmp_en`` is high, two cycles after the
read. ``func_block`` holds every functional macro enable low from one cycle
before the BIST enables rise to one cycle after they fall, and ``refuse`` refuses
the ports. The core instance keeps ``func_block`` high until the pcie instance
is done, because the core side writes port A of the crossing SRAMs that the
pcie instance tests on port B.
