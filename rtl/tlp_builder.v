// TLP builder. We take stored frames from the egress reader, look up and advance
// the ring entry of the stream, and write each frame into the crossing FIFO as a
// control word, its payload words and the slot header. Words are committed to the
// pcie side one TLP piece at a time. The commit state, the record of the frame
// being committed and a ring record not yet written survive a lone core reset,
// and a frame that was open at such a reset is finished afterwards with zeros
// and an ABORTED slot header.
module tlp_builder (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        warn_n,
  input  wire        xing_clear,
  input  wire        func_block,

  input  wire        eg_valid,
  output wire        eg_ready,
  input  wire [63:0] eg_data,
  input  wire        eg_first,
  input  wire        eg_last,
  input  wire [3:0]  eg_bytes,
  input  wire [5:0]  eg_stream,
  input  wire [10:0] eg_length,
  input  wire [15:0] eg_counter,
  input  wire [3:0]  eg_code,
  input  wire [31:0] eg_crc,

  input  wire        recheck_valid,
  input  wire [31:0] recheck_crc,

  input  wire        cfgr_valid,
  output wire        cfgr_ready,
  input  wire [5:0]  cfgr_stream,
  input  wire [63:0] cfgr_data,

  output wire        ring_men,
  output wire        ring_wen,
  output wire        ring_ren,
  output wire [5:0]  ring_addr,
  output wire [63:0] ring_din,
  output wire [63:0] ring_bm,
  input  wire [63:0] ring_dout,

  output wire        xa_men,
  output wire        xa_wen,
  output wire [7:0]  xa_addr,
  output wire [63:0] xa_din,

  output wire [8:0]  commit_gray,
  input  wire [4:0]  sent_gray
);

  localparam [3:0] CODE_ABORTED = 4'hC;

  // crossing state, cleared only by xing_clear
  reg         open_frame;
  reg         open_started;
  reg  [3:0]  open_pieces;
  reg  [52:0] open_slot;
  reg  [7:0]  open_count;
  reg  [5:0]  open_stream;
  reg  [15:0] open_counter;
  reg  [8:0]  commit_pointer;
  reg  [8:0]  commit_count;
  reg  [8:0]  commit_gray_q;
  reg  [8:0]  release_pointer;
  reg  [7:0]  size_table [0:15];
  reg  [4:0]  size_write;
  reg  [4:0]  size_read;
  reg  [4:0]  sent_count;

  // frame slots, used alternately by successive frames
  reg         run;
  reg         fixing;
  reg  [1:0]  slot_valid;
  reg  [11:0] slot_stream;
  reg  [21:0] slot_length;
  reg  [15:0] slot_words;
  reg  [31:0] slot_counter;
  reg  [7:0]  slot_code;
  reg  [1:0]  slot_beats_done;
  reg  [1:0]  slot_checked;
  reg  [1:0]  slot_crc_ok;
  reg  [15:0] slot_written;
  reg  [17:0] slot_start;
  reg         head_slot;
  reg         front;
  reg         front_busy;
  reg  [7:0]  front_left;
  reg  [8:0]  next_address;

  // progress of the frame being committed
  reg         ctrl_done;
  reg         header_done;
  reg  [1:0]  slot_asked;
  reg  [8:0]  piece_end;
  reg  [8:0]  piece_need1;
  reg  [8:0]  piece_need2;

  // payload queue
  reg  [1:0]  queue_count;
  reg  [7:0]  queue_address0;
  reg  [7:0]  queue_address1;
  reg  [7:0]  queue_address2;
  reg  [63:0] queue_data0;
  reg  [63:0] queue_data1;
  reg  [63:0] queue_data2;
  reg  [2:0]  queue_slot;

  // recheck delay line
  reg         check_valid1;
  reg         check_valid2;
  reg  [31:0] check_crc1;
  reg  [31:0] check_crc2;
  reg         check_slot1;
  reg         check_slot2;

  // ring port
  reg         ring_men_q;
  reg         ring_wen_q;
  reg         ring_ren_q;
  reg  [5:0]  ring_addr_q;
  reg  [63:0] ring_din_q;
  reg         ring_bm_full;
  reg         ring_read1;
  reg         ring_read2;
  reg         ring_read3;
  reg         ring_tag1;
  reg         ring_tag2;
  reg         ring_tag3;
  reg         ahead_valid;
  reg  [52:0] ahead_address;
  reg  [7:0]  ahead_count;
  reg         config_valid;
  reg  [5:0]  config_stream;
  reg  [63:0] config_data;
  reg         cfgr_ready_q;

  // crossing FIFO port A
  reg         xa_men_q;
  reg  [7:0]  xa_addr_q;
  reg  [63:0] xa_din_q;

  reg         eg_ready_q;

  function [8:0] to_gray9;
    input [8:0] value;
    begin
      to_gray9 = value ^ (value >> 1);
    end
  endfunction

  function [4:0] from_gray5;
    input [4:0] value;
    integer i;
    begin
      from_gray5[4] = value[4];
      for (i = 3; i >= 0; i = i - 1) begin
        from_gray5[i] = from_gray5[i + 1] ^ value[i];
      end
    end
  endfunction

  // frames sent by the former
  wire [4:0] sent_gray_core;

  sync_cell #(.WIDTH(5)) u_sent_sync (
    .clk(clk),
    .d(sent_gray),
    .q(sent_gray_core)
  );

  always @(posedge clk) begin
    sent_count <= from_gray5(sent_gray_core);
  end

  // frame being committed, in the head slot
  wire        head_valid = slot_valid[head_slot];
  wire [5:0]  head_stream = head_slot ? slot_stream[11:6] : slot_stream[5:0];
  wire [10:0] head_length = head_slot ? slot_length[21:11] : slot_length[10:0];
  wire [7:0]  head_words = head_slot ? slot_words[15:8] : slot_words[7:0];
  wire [15:0] head_counter = head_slot ? slot_counter[31:16] : slot_counter[15:0];
  wire [3:0]  head_code = head_slot ? slot_code[7:4] : slot_code[3:0];
  wire        head_beats_done = slot_beats_done[head_slot];
  wire        head_checked = slot_checked[head_slot];
  wire        head_crc_ok = slot_crc_ok[head_slot];
  wire [7:0]  head_written = head_slot ? slot_written[15:8] : slot_written[7:0];
  wire [8:0]  head_start = head_slot ? slot_start[17:9] : slot_start[8:0];

  wire        active = run & warn_n & ~func_block;

  // port A writer
  wire        header_ready = head_valid & open_frame & head_beats_done & head_checked & ~header_done;
  wire        ctrl_ready = head_valid & open_frame & ~ctrl_done;
  wire        queue_any = (queue_count != 2'd0);
  wire        pick_header = active & header_ready;
  wire        pick_ctrl = active & ~header_ready & ctrl_ready;
  wire        pick_payload = active & ~header_ready & ~ctrl_ready & queue_any;
  wire        payload_slot = queue_slot[0];

  wire [8:0]  header_address = head_start + {1'b0, head_words} + 9'd1;
  wire [63:0] header_word = {8'd0, open_count, 3'd0, head_crc_ok, head_code, 2'd0, open_stream,
                             open_counter, 5'd0, head_length};
  wire [63:0] ctrl_word = {open_slot, 3'd0, head_words};

  // piece commit
  // the written prefix is control word, payload words in order, then the header
  wire        payload_complete = (head_written == head_words);
  wire        prefix_reached = (payload_complete & header_done) ? ({1'b0, head_written} >= piece_need2) :
                               ({1'b0, head_written} >= piece_need1);
  wire        last_piece = (open_pieces == 4'd1);
  wire        commit_go = run & warn_n & head_valid & open_frame & ctrl_done & prefix_reached;
  wire        close_go = commit_go & last_piece;

  // ring port
  wire [2:0]  ring_log2 = ring_dout[10:8];
  wire [7:0]  ring_count = ring_dout[7:0];
  wire [7:0]  ring_mask = (8'd1 << ring_log2) - 8'd1;
  wire [52:0] ring_slot = {ring_dout[63:18], ring_dout[17:11] | (ring_count[6:0] & ring_mask[6:0])};
  // The next frame's entry is read once the head frame's write-back is in, and
  // written back when that frame becomes the head.
  wire        next_slot = ~head_slot;
  wire        next_valid = slot_valid[next_slot];
  wire [5:0]  next_stream = next_slot ? slot_stream[11:6] : slot_stream[5:0];
  wire        read_head = head_valid & ~open_frame & ~slot_asked[head_slot];
  wire        read_next = next_valid & open_frame & ~slot_asked[next_slot];
  wire        read_target = read_head ? head_slot : next_slot;
  wire        data_for_head = ring_read3 & (ring_tag3 == head_slot) & ~open_frame;
  wire        data_ahead = ring_read3 & ~data_for_head;
  wire        ahead_for_head = ahead_valid & head_valid & ~open_frame;
  wire        want_writeback = data_for_head | ahead_for_head;
  wire [7:0]  fetched_count = data_for_head ? ring_count : ahead_count;
  wire [52:0] fetched_slot = data_for_head ? ring_slot : ahead_address;
  wire        pick_writeback = active & want_writeback;
  wire        pick_config = active & ~want_writeback & config_valid;
  wire        pick_read = active & ~want_writeback & ~config_valid & (read_head | read_next);
  wire [1:0]  read_mask = pick_read ? (read_target ? 2'b10 : 2'b01) : 2'b00;
  wire        config_take = cfgr_valid & cfgr_ready_q;
  wire        config_valid_next = (config_valid & ~pick_config) | config_take;

  // beats in
  wire        transfer = eg_valid & eg_ready_q;
  wire        first_transfer = transfer & ~front_busy;
  wire        payload_transfer = transfer & front_busy;
  wire [8:0]  used = next_address - release_pointer;
  wire        zero_push = fixing & front_busy & (queue_count != 2'd3) & (used <= 9'd254) & active;
  wire        payload_push = payload_transfer | zero_push;
  wire        fill_slot = ~front;
  wire [11:0] length_round = {1'b0, eg_length} + 12'd7;
  wire [7:0]  first_words = length_round[10:3];
  wire        front_ends = payload_push & (front_left == 8'd1);
  wire        front_busy_next = (front_busy & ~front_ends) | (first_transfer & (first_words != 8'd0));
  wire [1:0]  close_mask = close_go ? (head_slot ? 2'b10 : 2'b01) : 2'b00;
  wire [1:0]  fill_mask = first_transfer ? (fill_slot ? 2'b10 : 2'b01) : 2'b00;
  wire [1:0]  slot_valid_next = (slot_valid & ~close_mask) | fill_mask;
  wire [1:0]  front_mask = front ? 2'b10 : 2'b01;
  wire [1:0]  check_mask = check_valid2 ? (check_slot2 ? 2'b10 : 2'b01) : 2'b00;
  wire        check_ok = recheck_valid & (recheck_crc == check_crc2);
  wire [1:0]  queue_count_next = queue_count + {1'b0, payload_push} - {1'b0, pick_payload};
  wire [4:0]  frames_in_flight = size_write - size_read;
  wire        frame_room = (frames_in_flight <= 5'd13) & (slot_valid_next != 2'b11);
  wire        eg_ready_next = active & ~fixing & (queue_count_next != 2'd3) & (used <= 9'd252) &
                              (front_busy_next | frame_room);

  // Release only out of reset. After a joint reset the synchronized sent count can
  // still hold its old value for a cycle or two once the clear has ended.
  wire        release_go = warn_n & (size_read != sent_count);
  wire [7:0]  release_words = size_table[size_read[3:0]];

  // crossing state
  always @(posedge clk) begin
    if (xing_clear) begin
      open_frame <= 1'b0;
      open_started <= 1'b0;
      open_pieces <= 4'd0;
      commit_pointer <= 9'd0;
      commit_count <= 9'd0;
      commit_gray_q <= 9'd0;
      release_pointer <= 9'd0;
      size_write <= 5'd0;
      size_read <= 5'd0;
    end else begin
      if (pick_writeback) begin
        open_frame <= 1'b1;
        open_started <= 1'b0;
        open_pieces <= 4'd1 + {1'b0, head_words[7:5]};
        open_slot <= fetched_slot;
        open_count <= fetched_count;
        open_stream <= head_stream;
        open_counter <= head_counter;
      end

      // a frame cut before piece 0 is finished as an empty slot
      if (!run && warn_n && open_frame && !open_started) begin
        open_pieces <= 4'd1;
      end

      if (commit_go) begin
        commit_pointer <= head_start + piece_end;
        commit_count <= commit_count + 9'd1;
        commit_gray_q <= to_gray9(commit_count + 9'd1);
        open_pieces <= open_pieces - 4'd1;
        open_started <= 1'b1;
        if (!open_started) begin
          size_write <= size_write + 5'd1;
        end
        if (last_piece) begin
          open_frame <= 1'b0;
        end
      end

      if (release_go) begin
        release_pointer <= release_pointer + {1'b0, release_words} + 9'd2;
        size_read <= size_read + 5'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (!xing_clear && commit_go && !open_started) begin
      size_table[size_write[3:0]] <= head_words;
    end
  end

  // frame slots and the beat front
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      fixing <= 1'b0;
      slot_valid <= 2'b00;
      slot_stream <= 12'd0;
      slot_length <= 22'd0;
      slot_words <= 16'd0;
      slot_counter <= 32'd0;
      slot_code <= 8'd0;
      slot_beats_done <= 2'b00;
      slot_checked <= 2'b00;
      slot_crc_ok <= 2'b00;
      slot_written <= 16'd0;
      slot_start <= 18'd0;
      head_slot <= 1'b0;
      front <= 1'b1;
      front_busy <= 1'b0;
      front_left <= 8'd0;
      next_address <= 9'd0;
      ctrl_done <= 1'b0;
      header_done <= 1'b0;
      slot_asked <= 2'b00;
      piece_end <= 9'd0;
      piece_need1 <= 9'd0;
      piece_need2 <= 9'd0;
    end else if (!run) begin
      run <= 1'b1;
      next_address <= commit_pointer;

      // finish the frame that was open at the reset
      if (open_frame) begin
        fixing <= 1'b1;
        slot_valid <= 2'b01;
        slot_length[10:0] <= 11'd0;
        slot_counter[15:0] <= open_counter;
        slot_stream[5:0] <= open_stream;
        slot_code[3:0] <= CODE_ABORTED;
        slot_checked <= 2'b01;
        slot_crc_ok <= 2'b00;
        slot_written[7:0] <= 8'd0;
        front <= 1'b0;
        slot_asked <= 2'b01;
        if (open_started) begin
          slot_words[7:0] <= {open_pieces[2:0], 5'd0} - 8'd1;
          slot_beats_done <= 2'b00;
          slot_start[8:0] <= commit_pointer - 9'd1;
          front_busy <= 1'b1;
          front_left <= {open_pieces[2:0], 5'd0} - 8'd1;
          ctrl_done <= 1'b1;
          piece_end <= 9'd33;
          piece_need1 <= 9'd32;
          piece_need2 <= 9'd31;
        end else begin
          slot_words[7:0] <= 8'd0;
          slot_beats_done <= 2'b01;
          slot_start[8:0] <= commit_pointer;
          next_address <= commit_pointer + 9'd2;
          piece_end <= 9'd2;
          piece_need1 <= 9'd1;
          piece_need2 <= 9'd0;
        end
      end
    end else begin
      if (first_transfer) begin
        front <= fill_slot;
        front_left <= first_words;
        next_address <= next_address + ((first_words == 8'd0) ? 9'd2 : 9'd1);
        if (fill_slot) begin
          slot_stream[11:6] <= eg_stream;
          slot_length[21:11] <= eg_length;
          slot_words[15:8] <= first_words;
          slot_counter[31:16] <= eg_counter;
          slot_code[7:4] <= eg_code;
          slot_written[15:8] <= 8'd0;
          slot_start[17:9] <= next_address;
        end else begin
          slot_stream[5:0] <= eg_stream;
          slot_length[10:0] <= eg_length;
          slot_words[7:0] <= first_words;
          slot_counter[15:0] <= eg_counter;
          slot_code[3:0] <= eg_code;
          slot_written[7:0] <= 8'd0;
          slot_start[8:0] <= next_address;
        end
      end

      if (payload_push) begin
        front_left <= front_left - 8'd1;
        next_address <= next_address + ((front_left == 8'd1) ? 9'd2 : 9'd1);
      end

      front_busy <= front_busy_next;
      slot_valid <= slot_valid_next;

      slot_beats_done <= (slot_beats_done & ~fill_mask) | (fill_mask & {2{first_words == 8'd0}}) |
                         (front_ends ? front_mask : 2'b00);
      slot_checked <= (slot_checked & ~fill_mask) | check_mask;
      slot_crc_ok <= (slot_crc_ok & ~fill_mask & ~check_mask) | (check_mask & {2{check_ok}});

      if (pick_payload) begin
        if (payload_slot) begin
          slot_written[15:8] <= slot_written[15:8] + 8'd1;
        end else begin
          slot_written[7:0] <= slot_written[7:0] + 8'd1;
        end
      end

      if (pick_header) begin
        header_done <= 1'b1;
      end
      if (pick_ctrl) begin
        ctrl_done <= 1'b1;
      end
      slot_asked <= (slot_asked | read_mask) & ~close_mask;
      if (pick_writeback) begin
        piece_end <= {4'd0, head_words[4:0]} + 9'd2;
        piece_need1 <= {4'd0, head_words[4:0]} + 9'd1;
        piece_need2 <= {4'd0, head_words[4:0]};
      end

      if (commit_go) begin
        piece_end <= piece_end + 9'd32;
        piece_need1 <= piece_need1 + 9'd32;
        piece_need2 <= piece_need2 + 9'd32;
      end
      if (close_go) begin
        head_slot <= ~head_slot;
        ctrl_done <= 1'b0;
        header_done <= 1'b0;
        fixing <= 1'b0;
      end
    end
  end

  // payload queue, head_slot entry first
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_address0 <= 8'd0;
      queue_address1 <= 8'd0;
      queue_address2 <= 8'd0;
      queue_data0 <= 64'd0;
      queue_data1 <= 64'd0;
      queue_data2 <= 64'd0;
      queue_slot <= 3'd0;
    end else begin
      queue_count <= queue_count_next;

      if (pick_payload) begin
        queue_address0 <= queue_address1;
        queue_address1 <= queue_address2;
        queue_data0 <= queue_data1;
        queue_data1 <= queue_data2;
        queue_slot[1:0] <= queue_slot[2:1];
      end

      if (payload_push) begin
        case (queue_count - {1'b0, pick_payload})
          2'd0: begin
            queue_address0 <= next_address[7:0];
            queue_data0 <= fixing ? 64'd0 : eg_data;
            queue_slot[0] <= front;
          end
          2'd1: begin
            queue_address1 <= next_address[7:0];
            queue_data1 <= fixing ? 64'd0 : eg_data;
            queue_slot[1] <= front;
          end
          default: begin
            queue_address2 <= next_address[7:0];
            queue_data2 <= fixing ? 64'd0 : eg_data;
            queue_slot[2] <= front;
          end
        endcase
      end
    end
  end

  // recheck result two cycles after the last beat
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid1 <= 1'b0;
      check_valid2 <= 1'b0;
      check_crc1 <= 32'd0;
      check_crc2 <= 32'd0;
      check_slot1 <= 1'b0;
      check_slot2 <= 1'b0;
    end else begin
      check_valid1 <= transfer & eg_last;
      check_crc1 <= eg_crc;
      check_slot1 <= front_busy ? front : fill_slot;
      check_valid2 <= check_valid1;
      check_crc2 <= check_crc1;
      check_slot2 <= check_slot1;
    end
  end

  // ring table port
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_men_q <= 1'b0;
      ring_wen_q <= 1'b0;
      ring_ren_q <= 1'b0;
      ring_addr_q <= 6'd0;
      ring_din_q <= 64'd0;
      ring_bm_full <= 1'b0;
      ring_read1 <= 1'b0;
      ring_read2 <= 1'b0;
      ring_read3 <= 1'b0;
      ring_tag1 <= 1'b0;
      ring_tag2 <= 1'b0;
      ring_tag3 <= 1'b0;
      ahead_valid <= 1'b0;
      ahead_address <= 53'd0;
      ahead_count <= 8'd0;
      cfgr_ready_q <= 1'b0;
    end else begin
      ring_men_q <= pick_writeback | pick_config | pick_read;
      ring_wen_q <= pick_writeback | pick_config;
      ring_ren_q <= pick_read;
      if (pick_writeback) begin
        ring_addr_q <= head_stream;
        ring_din_q <= {56'd0, fetched_count + 8'd1};
        ring_bm_full <= 1'b0;
      end else if (pick_config) begin
        ring_addr_q <= config_stream;
        ring_din_q <= config_data;
        ring_bm_full <= 1'b1;
      end else if (pick_read) begin
        ring_addr_q <= read_head ? head_stream : next_stream;
      end

      ring_read1 <= pick_read;
      ring_read2 <= ring_read1;
      ring_read3 <= ring_read2;
      ring_tag1 <= read_target;
      ring_tag2 <= ring_tag1;
      ring_tag3 <= ring_tag2;

      if (data_ahead) begin
        ahead_valid <= 1'b1;
        ahead_address <= ring_slot;
        ahead_count <= ring_count;
      end else if (pick_writeback) begin
        ahead_valid <= 1'b0;
      end

      cfgr_ready_q <= active & ~config_valid_next;
    end
  end

  // A ring record taken is written after a lone core reset if it is not
  // written before, because its frame has already been reported applied.
  always @(posedge clk) begin
    if (xing_clear) begin
      config_valid <= 1'b0;
      config_stream <= 6'd0;
      config_data <= 64'd0;
    end else begin
      config_valid <= config_valid_next;
      if (config_take) begin
        config_stream <= cfgr_stream;
        config_data <= cfgr_data;
      end
    end
  end

  // crossing FIFO port A
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xa_men_q <= 1'b0;
      xa_addr_q <= 8'd0;
      xa_din_q <= 64'd0;
      eg_ready_q <= 1'b0;
    end else begin
      xa_men_q <= pick_header | pick_ctrl | pick_payload;
      if (pick_header) begin
        xa_addr_q <= header_address[7:0];
        xa_din_q <= header_word;
      end else if (pick_ctrl) begin
        xa_addr_q <= head_start[7:0];
        xa_din_q <= ctrl_word;
      end else if (pick_payload) begin
        xa_addr_q <= queue_address0;
        xa_din_q <= queue_data0;
      end
      eg_ready_q <= eg_ready_next;
    end
  end

  assign eg_ready = eg_ready_q;
  assign cfgr_ready = cfgr_ready_q;
  assign ring_men = ring_men_q;
  assign ring_wen = ring_wen_q;
  assign ring_ren = ring_ren_q;
  assign ring_addr = ring_addr_q;
  assign ring_din = ring_din_q;
  assign ring_bm = {{56{ring_bm_full}}, {8{ring_wen_q}}};
  assign xa_men = xa_men_q;
  assign xa_wen = xa_men_q;
  assign xa_addr = xa_addr_q;
  assign xa_din = xa_din_q;
  assign commit_gray = commit_gray_q;

endmodule
