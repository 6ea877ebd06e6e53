// TLP former. We read the crossing FIFO through port B ahead of the output, take
// the slot address and payload size of each frame from its control word, and send
// every committed piece as one Memory Write TLP on pw_. A TLP starts only when its
// piece is committed, so it never waits on the core side once started. The frame
// start pointer, its piece count and the sent count survive a lone pcie reset, after
// which the current frame is sent again from its first TLP.
module tlp_former (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        warn_n,
  input  wire        xing_clear,
  input  wire        func_block,

  input  wire [8:0]  commit_gray,
  output wire [4:0]  sent_gray,

  output wire        xb_men,
  output wire        xb_ren,
  output wire [7:0]  xb_addr,
  input  wire [63:0] xb_dout,

  output wire [63:0] pw_data,
  output wire        pw_sop,
  output wire        pw_eop,
  output wire        pw_empty,
  output wire        pw_valid,
  input  wire        pw_ready,

  input  wire        refuse_pcie,
  output wire        former_idle
);

  localparam [1:0] PHASE_START = 2'd0;
  localparam [1:0] PHASE_BEAT1 = 2'd1;
  localparam [1:0] PHASE_DATA = 2'd2;
  localparam [1:0] PHASE_TAIL = 2'd3;
  localparam [2:0] BUFFER_DEPTH = 3'd6;

  // crossing state, cleared only by xing_clear
  reg  [7:0]  frame_pointer;
  reg  [8:0]  frame_piece;
  reg  [4:0]  sent_count;
  reg  [4:0]  sent_gray_q;

  reg         run;

  // reader
  reg  [7:0]  read_pointer;
  reg  [8:0]  read_piece;
  reg  [8:0]  read_piece_after;
  reg  [8:0]  committed;
  reg         read_in_frame;
  reg         read_known;
  reg  [5:0]  read_left;
  reg  [8:0]  read_data_left;
  reg         issue1;
  reg         issue2;
  reg         issue3;
  reg         issue_ctrl1;
  reg         issue_ctrl2;
  reg         issue_ctrl3;
  reg         xb_men_q;
  reg  [7:0]  xb_addr_q;

  // frame descriptors from control words
  reg  [1:0]  descriptor_count;
  reg  [52:0] descriptor_slot0;
  reg  [52:0] descriptor_slot1;
  reg  [7:0]  descriptor_words0;
  reg  [7:0]  descriptor_words1;

  // data words ahead of the output
  reg  [63:0] buffer_data [0:5];
  reg  [2:0]  buffer_count;
  reg  [2:0]  buffer_read;
  reg  [2:0]  buffer_write;

  // output
  reg  [1:0]  phase;
  reg         out_active;
  reg  [52:0] out_slot;
  reg  [7:0]  out_words;
  reg  [7:0]  next_offset;
  reg  [8:0]  out_piece;
  reg         tlp_4dw;
  reg         tlp_last;
  reg  [31:0] tlp_low;
  reg  [31:0] tlp_high;
  reg  [5:0]  words_left;
  reg  [31:0] carry;
  reg  [63:0] pw_data_q;
  reg         pw_sop_q;
  reg         pw_eop_q;
  reg         pw_empty_q;
  reg         pw_valid_q;
  reg         pw_frame_end_q;
  reg         former_idle_q;

  function [8:0] from_gray9;
    input [8:0] value;
    integer i;
    begin
      from_gray9[8] = value[8];
      for (i = 7; i >= 0; i = i - 1) begin
        from_gray9[i] = from_gray9[i + 1] ^ value[i];
      end
    end
  endfunction

  function [2:0] buffer_step;
    input [2:0] value;
    begin
      buffer_step = (value == 3'd5) ? 3'd0 : value + 3'd1;
    end
  endfunction

  // pieces committed by the builder
  wire [8:0] commit_gray_pcie;

  sync_cell #(.WIDTH(9)) u_commit_sync (
    .clk(clk),
    .d(commit_gray),
    .q(commit_gray_pcie)
  );

  // decoded a cycle late to keep the Gray chain off the read decision
  always @(posedge clk) begin
    committed <= from_gray9(commit_gray_pcie);
  end

  // reader position, including a control word arriving this cycle
  wire        ctrl_arrival = issue3 & issue_ctrl3;
  wire [7:0]  arrival_words = xb_dout[7:0];
  wire        taken_first = (read_left == 6'd0);
  wire        arrival_frame_done = ctrl_arrival & taken_first & (arrival_words == 8'd0);
  wire        arrival_piece_done = ctrl_arrival & taken_first & (arrival_words[4:0] == 5'd0) &
                                   (arrival_words != 8'd0);
  wire        advance_piece = arrival_frame_done | arrival_piece_done;
  wire        known_now = read_known | ctrl_arrival;
  wire        in_frame_now = read_in_frame & ~arrival_frame_done;
  wire [8:0]  piece_now = advance_piece ? read_piece_after : read_piece;
  wire [5:0]  left_now = ~ctrl_arrival ? read_left :
                         (arrival_piece_done ? 6'd32 : {1'b0, arrival_words[4:0]} + 6'd1 - {5'd0, taken_first});
  wire [8:0]  data_left_now = ctrl_arrival ? ({1'b0, arrival_words} + 9'd1 - {8'd0, taken_first}) : read_data_left;
  wire        left_one = ctrl_arrival ? (~arrival_piece_done & (arrival_words[4:0] == {4'd0, taken_first})) :
                         (read_left == 6'd1);
  wire        data_one = ctrl_arrival ? (arrival_words == {7'd0, taken_first}) : (read_data_left == 9'd1);
  wire [5:0]  left_after = ~ctrl_arrival ? read_left - 6'd1 :
                           (arrival_piece_done ? 6'd31 : {1'b0, arrival_words[4:0]} - {5'd0, taken_first});
  wire [8:0]  data_left_after = ctrl_arrival ? ({1'b0, arrival_words} - {8'd0, taken_first}) : read_data_left - 9'd1;

  wire        piece_ready = advance_piece ? (committed != read_piece_after) : (committed != read_piece);
  wire        tlp_busy = (phase != PHASE_START);
  wire        reader_on = run & ~func_block & (~refuse_pcie | tlp_busy);
  wire [2:0]  inflight_data = {2'd0, issue1 & ~issue_ctrl1} + {2'd0, issue2 & ~issue_ctrl2} +
                              {2'd0, issue3 & ~issue_ctrl3};
  wire [1:0]  inflight_ctrl = {1'b0, issue1 & issue_ctrl1} + {1'b0, issue2 & issue_ctrl2} +
                              {1'b0, issue3 & issue_ctrl3};
  wire        data_room = ({1'b0, buffer_count} + {1'b0, inflight_data}) < {1'b0, BUFFER_DEPTH};
  wire        descriptor_room = ({1'b0, descriptor_count} + {1'b0, inflight_ctrl}) < 3'd2;
  wire        issue_ctrl = reader_on & ~in_frame_now & piece_ready & descriptor_room;
  wire        issue_data = reader_on & in_frame_now & piece_ready & data_room & (known_now | (read_left != 6'd0));
  wire        issue = issue_ctrl | issue_data;

  // next TLP
  wire        new_frame = ~out_active;
  wire [52:0] start_slot = new_frame ? descriptor_slot0 : out_slot;
  wire [7:0]  start_offset = new_frame ? (8'd255 - descriptor_words0) : next_offset;
  wire [5:0]  start_count = new_frame ? (6'd1 + {1'b0, descriptor_words0[4:0]}) : 6'd32;
  wire        start_last = new_frame ? (descriptor_words0[7:5] == 3'd0) : (next_offset == 8'd224);
  wire        start_4dw = (start_slot[52:21] != 32'd0);
  wire        can_start = run & ~refuse_pcie & (out_active | (descriptor_count != 2'd0)) &
                          (committed != out_piece) & (buffer_count != 3'd0);
  wire [31:0] start_dw0 = {2'b01, start_4dw, 5'd0, 14'd0, 3'd0, start_count, 1'b0};
  wire [31:0] start_low = {start_slot[20:0], start_offset, 3'd0};

  wire        advance = ~pw_valid_q | pw_ready;
  wire        buffer_any = (buffer_count != 3'd0);
  wire [63:0] buffer_head = buffer_data[buffer_read];
  wire        load_start = advance & (phase == PHASE_START) & can_start;
  wire        load_beat1 = advance & (phase == PHASE_BEAT1) & (tlp_4dw | buffer_any);
  wire        load_data = advance & (phase == PHASE_DATA) & buffer_any;
  wire        load_tail = advance & (phase == PHASE_TAIL);
  wire        pop = (load_beat1 & ~tlp_4dw) | load_data;
  wire        push = issue3 & ~issue_ctrl3;
  wire        frame_sent = pw_valid_q & pw_ready & pw_eop_q & pw_frame_end_q & warn_n;

  // crossing state
  always @(posedge clk) begin
    if (xing_clear) begin
      frame_pointer <= 8'd0;
      frame_piece <= 9'd0;
      sent_count <= 5'd0;
      sent_gray_q <= 5'd0;
    end else if (frame_sent) begin
      frame_pointer <= frame_pointer + out_words + 8'd2;
      frame_piece <= out_piece;
      sent_count <= sent_count + 5'd1;
      sent_gray_q <= (sent_count + 5'd1) ^ ((sent_count + 5'd1) >> 1);
    end
  end

  // reader
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      read_pointer <= 8'd0;
      read_piece <= 9'd0;
      read_piece_after <= 9'd1;
      read_in_frame <= 1'b0;
      read_known <= 1'b0;
      read_left <= 6'd0;
      read_data_left <= 9'd0;
      issue1 <= 1'b0;
      issue2 <= 1'b0;
      issue3 <= 1'b0;
      issue_ctrl1 <= 1'b0;
      issue_ctrl2 <= 1'b0;
      issue_ctrl3 <= 1'b0;
      xb_men_q <= 1'b0;
      xb_addr_q <= 8'd0;
    end else if (!run) begin
      run <= 1'b1;
      read_pointer <= frame_pointer;
      read_piece <= frame_piece;
      read_piece_after <= frame_piece + 9'd1;
    end else begin
      issue1 <= issue;
      issue2 <= issue1;
      issue3 <= issue2;
      issue_ctrl1 <= issue_ctrl;
      issue_ctrl2 <= issue_ctrl1;
      issue_ctrl3 <= issue_ctrl2;
      xb_men_q <= issue;
      if (issue) begin
        xb_addr_q <= read_pointer;
        read_pointer <= read_pointer + 8'd1;
      end

      if (issue_ctrl) begin
        read_in_frame <= 1'b1;
        read_known <= 1'b0;
        read_left <= 6'd1;
        read_piece <= piece_now;
        read_piece_after <= piece_now + 9'd1;
      end else if (issue_data && known_now) begin
        read_known <= 1'b1;
        read_data_left <= data_left_after;
        if (data_one) begin
          read_in_frame <= 1'b0;
          read_piece <= read_piece_after;
          read_piece_after <= read_piece_after + 9'd1;
        end else if (left_one) begin
          read_piece <= read_piece_after;
          read_piece_after <= read_piece_after + 9'd1;
          read_left <= 6'd32;
        end else begin
          read_piece <= piece_now;
          read_piece_after <= piece_now + 9'd1;
          read_left <= left_after;
        end
      end else if (issue_data) begin
        read_left <= 6'd0;
      end else begin
        read_in_frame <= in_frame_now;
        read_known <= known_now;
        read_piece <= piece_now;
        read_piece_after <= piece_now + 9'd1;
        read_left <= left_now;
        read_data_left <= data_left_now;
      end
    end
  end

  // descriptors and data words
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_count <= 2'd0;
      descriptor_slot0 <= 53'd0;
      descriptor_slot1 <= 53'd0;
      descriptor_words0 <= 8'd0;
      descriptor_words1 <= 8'd0;
      buffer_count <= 3'd0;
      buffer_read <= 3'd0;
      buffer_write <= 3'd0;
    end else begin
      if (load_start && new_frame) begin
        descriptor_slot0 <= descriptor_slot1;
        descriptor_words0 <= descriptor_words1;
      end
      if (ctrl_arrival) begin
        if ((descriptor_count == 2'd0) || ((descriptor_count == 2'd1) && load_start && new_frame)) begin
          descriptor_slot0 <= xb_dout[63:11];
          descriptor_words0 <= arrival_words;
        end else begin
          descriptor_slot1 <= xb_dout[63:11];
          descriptor_words1 <= arrival_words;
        end
      end
      descriptor_count <= descriptor_count + {1'b0, ctrl_arrival} - {1'b0, load_start & new_frame};

      if (pop) begin
        buffer_read <= buffer_step(buffer_read);
      end
      if (push) begin
        buffer_write <= buffer_step(buffer_write);
      end
      buffer_count <= buffer_count + {2'd0, push} - {2'd0, pop};
    end
  end

  always @(posedge clk) begin
    if (push) begin
      buffer_data[buffer_write] <= xb_dout;
    end
  end

  // beats out
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_START;
      out_active <= 1'b0;
      out_slot <= 53'd0;
      out_words <= 8'd0;
      next_offset <= 8'd0;
      out_piece <= 9'd0;
      tlp_4dw <= 1'b0;
      tlp_last <= 1'b0;
      tlp_low <= 32'd0;
      tlp_high <= 32'd0;
      words_left <= 6'd0;
      carry <= 32'd0;
      pw_data_q <= 64'd0;
      pw_sop_q <= 1'b0;
      pw_eop_q <= 1'b0;
      pw_empty_q <= 1'b0;
      pw_valid_q <= 1'b0;
      pw_frame_end_q <= 1'b0;
      former_idle_q <= 1'b0;
    end else if (!run) begin
      out_piece <= frame_piece;
    end else begin
      if (advance) begin
        pw_valid_q <= load_start | load_beat1 | load_data | load_tail;
        pw_sop_q <= load_start;
        pw_eop_q <= 1'b0;
        pw_empty_q <= 1'b0;
        pw_frame_end_q <= 1'b0;
      end

      if (load_start) begin
        pw_data_q <= {32'h0000_00FF, start_dw0};
        phase <= PHASE_BEAT1;
        out_active <= ~start_last;
        out_slot <= start_slot;
        next_offset <= start_offset + {2'd0, start_count};
        out_piece <= out_piece + 9'd1;
        tlp_4dw <= start_4dw;
        tlp_last <= start_last;
        tlp_low <= start_low;
        tlp_high <= start_slot[52:21];
        words_left <= start_count;
        if (new_frame) begin
          out_words <= descriptor_words0;
        end
      end

      if (load_beat1) begin
        if (tlp_4dw) begin
          pw_data_q <= {tlp_low, tlp_high};
          phase <= PHASE_DATA;
        end else begin
          pw_data_q <= {buffer_head[31:0], tlp_low};
          carry <= buffer_head[63:32];
          words_left <= words_left - 6'd1;
          phase <= (words_left == 6'd1) ? PHASE_TAIL : PHASE_DATA;
        end
      end

      if (load_data) begin
        words_left <= words_left - 6'd1;
        if (tlp_4dw) begin
          pw_data_q <= buffer_head;
          if (words_left == 6'd1) begin
            pw_eop_q <= 1'b1;
            pw_frame_end_q <= tlp_last;
            phase <= PHASE_START;
          end
        end else begin
          pw_data_q <= {buffer_head[31:0], carry};
          carry <= buffer_head[63:32];
          if (words_left == 6'd1) begin
            phase <= PHASE_TAIL;
          end
        end
      end

      if (load_tail) begin
        pw_data_q <= {32'd0, carry};
        pw_eop_q <= 1'b1;
        pw_empty_q <= 1'b1;
        pw_frame_end_q <= tlp_last;
        phase <= PHASE_START;
      end

      former_idle_q <= refuse_pcie & ~tlp_busy & ~pw_valid_q & ~issue1 & ~issue2 & ~issue3;
    end
  end

  assign sent_gray = sent_gray_q;
  assign xb_men = xb_men_q;
  assign xb_ren = xb_men_q;
  assign xb_addr = xb_addr_q;
  assign pw_data = pw_data_q;
  assign pw_sop = pw_sop_q;
  assign pw_eop = pw_eop_q;
  assign pw_empty = pw_empty_q;
  assign pw_valid = pw_valid_q;
  assign former_idle = former_idle_q;

endmodule
