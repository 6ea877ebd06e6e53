// TLP former. We read the crossing FIFO through port B ahead of the output, take
// the slot address and payload size of each frame from its control word, and send
// every committed piece as one Memory Write TLP on pw_. A TLP starts only when its
// piece is committed, so it never waits on the core side once started. pw_ready only
// feeds its own register, and pw_ comes from a two-entry output stage that holds the
// offered beat and the one after it. The frame start pointer, its piece count and the
// sent count survive a lone pcie reset, after which the current frame is sent again
// from its first TLP.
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
  reg  [63:0] beat_data;
  reg         former_idle_q;

  // output stage
  reg         pw_ready_q;
  reg         offered;
  reg  [63:0] current_data;
  reg         current_sop;
  reg         current_eop;
  reg         current_empty;
  reg         current_valid;
  reg         current_frame_end;
  reg  [63:0] upcoming_data;
  reg         upcoming_sop;
  reg         upcoming_eop;
  reg         upcoming_empty;
  reg         upcoming_valid;
  reg         upcoming_frame_end;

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

  // next beat, taken unless the output stage is full
  wire        take = pw_ready_q | ~offered | ~upcoming_valid;
  wire        buffer_any = (buffer_count != 3'd0);
  wire [63:0] buffer_head = buffer_data[buffer_read];
  wire        load_start = take & (phase == PHASE_START) & can_start;
  wire        load_beat1 = take & (phase == PHASE_BEAT1) & (tlp_4dw | buffer_any);
  wire        load_data = take & (phase == PHASE_DATA) & buffer_any;
  wire        load_tail = take & (phase == PHASE_TAIL);
  wire        load_end = load_tail | (load_data & tlp_4dw & (words_left == 6'd1));
  wire        descriptor_pop = load_beat1 & new_frame;
  wire        pop = (load_beat1 & ~tlp_4dw) | load_data;
  wire        push = issue3 & ~issue_ctrl3;

  wire        beat_valid = load_start | load_beat1 | load_data | load_tail;
  wire        beat_sop = load_start;
  wire        beat_eop = load_end;
  wire        beat_empty = load_tail;
  wire        beat_frame_end = load_end & tlp_last;

  always @(*) begin
    case (phase)
      PHASE_START: beat_data = {32'h0000_00FF, start_dw0};
      PHASE_BEAT1: beat_data = tlp_4dw ? {tlp_low, tlp_high} : {buffer_head[31:0], tlp_low};
      PHASE_DATA: beat_data = tlp_4dw ? buffer_head : {buffer_head[31:0], carry};
      default: beat_data = {32'd0, carry};
    endcase
  end

  // A header that was taken but not yet offered is withdrawn when the refusal
  // arrives, so no TLP starts on pw_ after it. The stage is full then, so the former
  // still waits for beat 1 of that TLP and only has to go back to PHASE_START.
  wire        withdraw = refuse_pcie & ~pw_ready_q & offered & upcoming_sop;

  // pw_ready_q tells a cycle late whether the beat offered before was accepted
  wire        frame_sent = pw_ready_q & offered & current_frame_end & warn_n;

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
      if (descriptor_pop) begin
        descriptor_slot0 <= descriptor_slot1;
        descriptor_words0 <= descriptor_words1;
      end
      if (ctrl_arrival) begin
        if ((descriptor_count == 2'd0) || ((descriptor_count == 2'd1) && descriptor_pop)) begin
          descriptor_slot0 <= xb_dout[63:11];
          descriptor_words0 <= arrival_words;
        end else begin
          descriptor_slot1 <= xb_dout[63:11];
          descriptor_words1 <= arrival_words;
        end
      end
      descriptor_count <= descriptor_count + {1'b0, ctrl_arrival} - {1'b0, descriptor_pop};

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
      former_idle_q <= 1'b0;
    end else if (!run) begin
      out_piece <= frame_piece;
    end else begin
      if (load_start) begin
        phase <= PHASE_BEAT1;
        out_slot <= start_slot;
        tlp_4dw <= start_4dw;
        tlp_last <= start_last;
        tlp_low <= start_low;
        tlp_high <= start_slot[52:21];
        words_left <= start_count;
      end

      // The frame moves on with beat 1, not with the header, so that a header still
      // waiting in the output stage can be withdrawn. It also keeps out_words and
      // out_piece on the previous frame until that frame's last beat is counted, which
      // happens at the latest in the cycle that beat 1 is taken.
      if (load_beat1) begin
        out_active <= ~tlp_last;
        next_offset <= start_offset + {2'd0, start_count};
        out_piece <= out_piece + 9'd1;
        if (new_frame) begin
          out_words <= descriptor_words0;
        end
        if (tlp_4dw) begin
          phase <= PHASE_DATA;
        end else begin
          carry <= buffer_head[63:32];
          words_left <= words_left - 6'd1;
          phase <= (words_left == 6'd1) ? PHASE_TAIL : PHASE_DATA;
        end
      end

      if (load_data) begin
        words_left <= words_left - 6'd1;
        if (tlp_4dw) begin
          if (words_left == 6'd1) begin
            phase <= PHASE_START;
          end
        end else begin
          carry <= buffer_head[63:32];
          if (words_left == 6'd1) begin
            phase <= PHASE_TAIL;
          end
        end
      end

      if (load_tail || withdraw) begin
        phase <= PHASE_START;
      end

      former_idle_q <= refuse_pcie & ~tlp_busy & ~current_valid & ~issue1 & ~issue2 & ~issue3;
    end
  end

  // output stage
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pw_ready_q <= 1'b0;
      offered <= 1'b0;
      current_data <= 64'd0;
      current_sop <= 1'b0;
      current_eop <= 1'b0;
      current_empty <= 1'b0;
      current_valid <= 1'b0;
      current_frame_end <= 1'b0;
      upcoming_data <= 64'd0;
      upcoming_sop <= 1'b0;
      upcoming_eop <= 1'b0;
      upcoming_empty <= 1'b0;
      upcoming_valid <= 1'b0;
      upcoming_frame_end <= 1'b0;
    end else begin
      pw_ready_q <= pw_ready;
      offered <= pw_valid;

      // keep the offered beat, or fill both entries when nothing was offered
      if (!pw_valid) begin
        current_data <= beat_data;
        current_sop <= beat_sop;
        current_eop <= beat_eop;
        current_empty <= beat_empty;
        current_valid <= beat_valid;
        current_frame_end <= beat_frame_end;
      end else if (pw_ready_q) begin
        current_data <= upcoming_data;
        current_sop <= upcoming_sop;
        current_eop <= upcoming_eop;
        current_empty <= upcoming_empty;
        current_valid <= upcoming_valid;
        current_frame_end <= upcoming_frame_end;
      end

      if (take) begin
        upcoming_data <= beat_data;
        upcoming_sop <= beat_sop;
        upcoming_eop <= beat_eop;
        upcoming_empty <= beat_empty;
        upcoming_valid <= beat_valid;
        upcoming_frame_end <= beat_frame_end;
      end else if (withdraw) begin
        upcoming_sop <= 1'b0;
        upcoming_valid <= 1'b0;
      end
    end
  end

  assign sent_gray = sent_gray_q;
  assign xb_men = xb_men_q;
  assign xb_ren = xb_men_q;
  assign xb_addr = xb_addr_q;

  // outputs straight from the stage, selected by the registered ready
  assign pw_data = pw_ready_q ? upcoming_data : current_data;
  assign pw_sop = pw_ready_q ? upcoming_sop : current_sop;
  assign pw_eop = pw_ready_q ? upcoming_eop : current_eop;
  assign pw_empty = pw_ready_q ? upcoming_empty : current_empty;
  assign pw_valid = pw_ready_q ? upcoming_valid : current_valid;
  assign former_idle = former_idle_q;

endmodule
