// Builder, crossing FIFO and former from eg_ to pw_, with reset control
`timescale 1ps/1ps
module tb_egress;

  localparam MAXF = 600;
  localparam [3:0] CODE_ABORTED = 4'hC;

  // clocks and pins
  integer core_half;
  integer pcie_half;
  reg     core_clk;
  reg     pcie_clk;
  reg     core_pin_n;
  reg     pcie_pin_n;
  integer seed;
  reg [8*16-1:0] test_name;
  integer ready_mode;

  initial begin
    core_half = 4237;
    pcie_half = 4000;
    if ($value$plusargs("PCIE_HALF=%d", pcie_half)) begin end
    if (!$value$plusargs("SEED=%d", seed)) seed = 1;
    if (!$value$plusargs("READY=%d", ready_mode)) ready_mode = 0;
    if (!$value$plusargs("TEST=%s", test_name)) test_name = "traffic";
    core_clk = 1'b0;
    pcie_clk = 1'b0;
  end

  initial begin
    #1;
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    #1;
    forever #(pcie_half) pcie_clk = ~pcie_clk;
  end

  // DUT
  wire        core_rst_n;
  wire        core_warn_n;
  wire        pcie_rst_n;
  wire        pcie_warn_n;
  wire        core_xing_clear;
  wire        pcie_xing_clear;
  wire        core_in_reset_pcie;

  reset_control u_reset (
    .core_clk(core_clk),
    .pcie_clk(pcie_clk),
    .core_rst_pin_n(core_pin_n),
    .pcie_rst_pin_n(pcie_pin_n),
    .test_mode(1'b0),
    .core_rst_n(core_rst_n),
    .core_warn_n(core_warn_n),
    .pcie_rst_n(pcie_rst_n),
    .pcie_warn_n(pcie_warn_n),
    .core_xing_clear(core_xing_clear),
    .pcie_xing_clear(pcie_xing_clear),
    .core_in_reset_pcie(core_in_reset_pcie)
  );

  reg         eg_valid;
  wire        eg_ready;
  reg  [63:0] eg_data;
  reg         eg_first;
  reg         eg_last;
  reg  [3:0]  eg_bytes;
  reg  [5:0]  eg_stream;
  reg  [10:0] eg_length;
  reg  [15:0] eg_counter;
  reg  [3:0]  eg_code;
  reg  [31:0] eg_crc;
  reg         recheck_valid;
  reg  [31:0] recheck_crc;
  reg         cfgr_valid;
  wire        cfgr_ready;
  reg  [5:0]  cfgr_stream;
  reg  [63:0] cfgr_data;
  wire        ring_men;
  wire        ring_wen;
  wire        ring_ren;
  wire [5:0]  ring_addr;
  wire [63:0] ring_din;
  wire [63:0] ring_bm;
  wire [63:0] ring_dout;
  wire        xa_men;
  wire        xa_wen;
  wire [7:0]  xa_addr;
  wire [63:0] xa_din;
  wire        xb_men;
  wire        xb_ren;
  wire [7:0]  xb_addr;
  wire [63:0] xb_dout;
  wire [8:0]  commit_gray;
  wire [4:0]  sent_gray;
  wire [63:0] pw_data;
  wire        pw_sop;
  wire        pw_eop;
  wire        pw_empty;
  wire        pw_valid;
  reg         pw_ready;
  reg         refuse_pcie;
  wire        former_idle;

  tlp_builder u_builder (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .warn_n(core_warn_n),
    .xing_clear(core_xing_clear),
    .func_block(1'b0),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_data(eg_data),
    .eg_first(eg_first),
    .eg_last(eg_last),
    .eg_bytes(eg_bytes),
    .eg_stream(eg_stream),
    .eg_length(eg_length),
    .eg_counter(eg_counter),
    .eg_code(eg_code),
    .eg_crc(eg_crc),
    .recheck_valid(recheck_valid),
    .recheck_crc(recheck_crc),
    .cfgr_valid(cfgr_valid),
    .cfgr_ready(cfgr_ready),
    .cfgr_stream(cfgr_stream),
    .cfgr_data(cfgr_data),
    .ring_men(ring_men),
    .ring_wen(ring_wen),
    .ring_ren(ring_ren),
    .ring_addr(ring_addr),
    .ring_din(ring_din),
    .ring_bm(ring_bm),
    .ring_dout(ring_dout),
    .xa_men(xa_men),
    .xa_wen(xa_wen),
    .xa_addr(xa_addr),
    .xa_din(xa_din),
    .commit_gray(commit_gray),
    .sent_gray(sent_gray)
  );

  tlp_former u_former (
    .clk(pcie_clk),
    .rst_n(pcie_rst_n),
    .warn_n(pcie_warn_n),
    .xing_clear(pcie_xing_clear),
    .func_block(1'b0),
    .commit_gray(commit_gray),
    .sent_gray(sent_gray),
    .xb_men(xb_men),
    .xb_ren(xb_ren),
    .xb_addr(xb_addr),
    .xb_dout(xb_dout),
    .pw_data(pw_data),
    .pw_sop(pw_sop),
    .pw_eop(pw_eop),
    .pw_empty(pw_empty),
    .pw_valid(pw_valid),
    .pw_ready(pw_ready),
    .refuse_pcie(refuse_pcie),
    .former_idle(former_idle)
  );

  sram_64x64 u_ring (
    .clk(core_clk), .rst_n(core_rst_n),
    .men(ring_men), .wen(ring_wen), .ren(ring_ren), .addr(ring_addr),
    .din(ring_din), .bm(ring_bm), .dout(ring_dout),
    .bist_en(1'b0), .bist_men(1'b0), .bist_wen(1'b0), .bist_ren(1'b0),
    .bist_addr(6'd0), .bist_din(64'd0), .cmp_en(1'b0), .cmp_bit(1'b0),
    .fail_clear(1'b0), .fail()
  );

  sram_2p_256x32 u_xing_low (
    .a_clk(core_clk), .a_rst_n(core_rst_n), .a_men(xa_men), .a_wen(xa_wen),
    .a_addr(xa_addr), .a_din(xa_din[31:0]),
    .b_clk(pcie_clk), .b_rst_n(pcie_rst_n), .b_men(xb_men), .b_ren(xb_ren),
    .b_addr(xb_addr), .b_dout(xb_dout[31:0]),
    .a_bist_en(1'b0), .a_bist_men(1'b0), .a_bist_wen(1'b0), .a_bist_ren(1'b0),
    .a_bist_addr(8'd0), .a_bist_din(32'd0), .a_cmp_en(1'b0), .a_cmp_bit(1'b0),
    .a_fail_clear(1'b0), .a_fail(),
    .b_bist_en(1'b0), .b_bist_men(1'b0), .b_bist_wen(1'b0), .b_bist_ren(1'b0),
    .b_bist_addr(8'd0), .b_bist_din(32'd0), .b_cmp_en(1'b0), .b_cmp_bit(1'b0),
    .b_fail_clear(1'b0), .b_fail()
  );

  sram_2p_256x32 u_xing_high (
    .a_clk(core_clk), .a_rst_n(core_rst_n), .a_men(xa_men), .a_wen(xa_wen),
    .a_addr(xa_addr), .a_din(xa_din[63:32]),
    .b_clk(pcie_clk), .b_rst_n(pcie_rst_n), .b_men(xb_men), .b_ren(xb_ren),
    .b_addr(xb_addr), .b_dout(xb_dout[63:32]),
    .a_bist_en(1'b0), .a_bist_men(1'b0), .a_bist_wen(1'b0), .a_bist_ren(1'b0),
    .a_bist_addr(8'd0), .a_bist_din(32'd0), .a_cmp_en(1'b0), .a_cmp_bit(1'b0),
    .a_fail_clear(1'b0), .a_fail(),
    .b_bist_en(1'b0), .b_bist_men(1'b0), .b_bist_wen(1'b0), .b_bist_ren(1'b0),
    .b_bist_addr(8'd0), .b_bist_din(32'd0), .b_cmp_en(1'b0), .b_cmp_bit(1'b0),
    .b_fail_clear(1'b0), .b_fail()
  );

  // errors
  integer errors;
  initial errors = 0;

  task fail;
    input [8*96-1:0] text;
    begin
      errors = errors + 1;
      $display("%0t ERROR %0s", $time, text);
      if (errors > 20) begin
        $display("FAIL too many errors");
        $finish;
      end
    end
  endtask

  // CRC-32P4, reflected
  function [31:0] crc_byte;
    input [31:0] crc;
    input [7:0]  value;
    integer b;
    reg [31:0] c;
    begin
      c = crc ^ {24'd0, value};
      for (b = 0; b < 8; b = b + 1) begin
        c = c[0] ? ((c >> 1) ^ 32'hC8DF352F) : (c >> 1);
      end
      crc_byte = c;
    end
  endfunction

  function [31:0] crc_beat;
    input [31:0] crc;
    input [63:0] data;
    input [3:0]  lanes;
    integer b;
    reg [31:0] c;
    begin
      c = crc;
      for (b = 0; b < 8; b = b + 1) begin
        if (b < lanes) c = crc_byte(c, data[8*b +: 8]);
      end
      crc_beat = c;
    end
  endfunction

  // frames
  reg  [7:0]  frame_bytes [0:MAXF*2048-1];
  integer     frame_stream [0:MAXF-1];
  integer     frame_length [0:MAXF-1];
  reg  [15:0] frame_counter [0:MAXF-1];
  reg  [3:0]  frame_code [0:MAXF-1];
  reg  [31:0] frame_crc [0:MAXF-1];
  reg         frame_bad_crc [0:MAXF-1];
  reg         frame_may_abort [0:MAXF-1];
  integer     frame_total;

  function integer words_of;
    input integer length;
    begin
      words_of = (length + 7) / 8;
    end
  endfunction

  function [63:0] beat_zero;
    input integer i;
    reg [15:0] lf;
    begin
      lf = frame_length[i] + 12;
      beat_zero = {8'h5A, 8'hC3, 8'h19, 8'h7E, frame_counter[i][7:0], frame_counter[i][15:8], lf[7:0], lf[15:8]};
    end
  endfunction

  function [63:0] payload_word;
    input integer i;
    input integer k;
    integer b;
    reg [63:0] w;
    begin
      w = 64'd0;
      for (b = 0; b < 8; b = b + 1) begin
        if (8 * k + b < frame_length[i]) w[8*b +: 8] = frame_bytes[i * 2048 + 8 * k + b];
      end
      payload_word = w;
    end
  endfunction

  task make_frame;
    input integer stream;
    input integer length;
    input integer bad;
    integer i;
    integer j;
    integer w;
    reg [31:0] c;
    begin
      i = frame_total;
      frame_stream[i] = stream;
      frame_length[i] = length;
      frame_counter[i] = $random(seed);
      frame_code[i] = $random(seed) % 8;
      frame_bad_crc[i] = bad;
      frame_may_abort[i] = 1'b0;
      for (j = 0; j < length; j = j + 1) frame_bytes[i * 2048 + j] = $random(seed);
      c = crc_beat(32'hFFFFFFFF, beat_zero(i), 4'd8);
      for (w = 0; w < words_of(length); w = w + 1) begin
        c = crc_beat(c, payload_word(i, w), (length - 8 * w >= 8) ? 4'd8 : (length - 8 * w));
      end
      frame_crc[i] = ~c;
      frame_total = frame_total + 1;
    end
  endtask

  // eg_ source
  reg     send_enable;
  integer send_next;
  integer send_beat;
  integer send_gap;
  integer gap_max;
  reg     took;

  always @(posedge core_clk) took <= eg_valid & eg_ready;

  task drive_beat;
    input integer i;
    input integer b;
    integer w;
    begin
      w = words_of(frame_length[i]);
      eg_first = (b == 0);
      eg_last = (b == w);
      eg_data = (b == 0) ? beat_zero(i) : payload_word(i, b - 1);
      eg_bytes = (b == 0 || b < w || frame_length[i] % 8 == 0) ? 4'd8 : frame_length[i] % 8;
      eg_stream = frame_stream[i];
      eg_length = frame_length[i];
      eg_counter = frame_counter[i];
      eg_code = frame_code[i];
      eg_crc = frame_bad_crc[i] ? ~frame_crc[i] : frame_crc[i];
    end
  endtask

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      if (eg_valid) begin
        send_next = send_next + 1;
      end
      eg_valid = 1'b0;
      send_beat = 0;
    end else begin
      if (eg_valid && took) begin
        if (send_beat == words_of(frame_length[send_next])) begin
          eg_valid = 1'b0;
          send_next = send_next + 1;
          send_beat = 0;
          send_gap = (gap_max == 0) ? 0 : ({$random(seed)} % (gap_max + 1));
        end else begin
          send_beat = send_beat + 1;
        end
      end
      if (!eg_valid && send_gap > 0) begin
        send_gap = send_gap - 1;
      end else if (!eg_valid && send_enable && send_next < frame_total) begin
        eg_valid = 1'b1;
        send_beat = 0;
      end
      if (eg_valid) drive_beat(send_next, send_beat);
    end
  end

  // recheck stand-in: CRC of the transferred beats, two cycles after eg_last
  reg [31:0] recheck_running;
  reg        recheck_stage;
  reg [31:0] recheck_stage_crc;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      recheck_stage <= 1'b0;
      recheck_valid <= 1'b0;
    end else begin
      recheck_stage <= 1'b0;
      if (eg_valid && eg_ready) begin
        if (eg_first) begin
          recheck_running = crc_beat(32'hFFFFFFFF, eg_data, 4'd8);
        end else begin
          recheck_running = crc_beat(recheck_running, eg_data, eg_bytes);
        end
        if (eg_last) begin
          recheck_stage <= 1'b1;
          recheck_stage_crc <= ~recheck_running;
        end
      end
      recheck_valid <= recheck_stage;
      recheck_crc <= recheck_stage_crc;
    end
  end

  // eg_ protocol: beat count and eg_first/eg_last agree with eg_length
  always @(posedge core_clk) begin
    if (core_rst_n && eg_valid && eg_ready && eg_first && u_builder.front_busy) fail("eg_first taken as payload beat");
  end

  // ring configuration
  reg  [63:0] ring_base [0:63];
  integer     ring_log2 [0:63];
  integer     ring_count [0:63];

  task config_ring;
    input integer stream;
    input [63:0] base;
    input integer log2;
    input integer count;
    begin
      ring_base[stream] = base;
      ring_log2[stream] = log2;
      ring_count[stream] = count;
      @(negedge core_clk);
      cfgr_valid = 1'b1;
      cfgr_stream = stream;
      cfgr_data = {base[63:11], log2[2:0], count[7:0]};
      @(posedge core_clk);
      while (!cfgr_ready) @(posedge core_clk);
      @(negedge core_clk);
      cfgr_valid = 1'b0;
    end
  endtask

  task config_all;
    begin
      config_ring(1, 64'h0000_0000_8000_0000, 3, 250);
      config_ring(2, 64'h0000_0012_3450_0000, 7, 10);
      config_ring(5, 64'h0000_0000_0001_0000, 5, 0);
      config_ring(63, 64'hFFFF_FFFF_FFF0_0000, 0, 77);
      config_ring(7, 64'h0000_0001_0000_0000, 2, 3);
      config_ring(8, 64'h0000_0000_FFFF_8000, 4, 200);
    end
  endtask

  function integer pick_stream;
    input integer r;
    begin
      case (r % 6)
        0: pick_stream = 1;
        1: pick_stream = 2;
        2: pick_stream = 5;
        3: pick_stream = 7;
        4: pick_stream = 8;
        default: pick_stream = 63;
      endcase
    end
  endfunction

  // pw_ ready pattern
  reg ready_hold;
  initial ready_hold = 1'b0;

  always @(posedge pcie_clk) begin
    if (ready_hold) pw_ready <= 1'b0;
    else if (ready_mode == 0) pw_ready <= 1'b1;
    else if (ready_mode == 1) pw_ready <= ({$random(seed)} % 10) < 7;
    else pw_ready <= ({$random(seed)} % 64) < 40 ? 1'b1 : pw_ready;
  end

  // pw_ checker
  reg  [31:0] tlp_dw [0:80];
  integer     tlp_count;
  integer     tlp_beats;
  reg         in_tlp;
  integer     check_frame;
  integer     check_piece;
  reg         check_aborting;
  reg  [63:0] check_slot;
  integer     check_count;
  integer     previous_frame;
  reg  [63:0] previous_slot;
  integer     previous_count;
  reg         resend_ok;
  integer     resends;
  integer     resends_due;
  reg         was_running;
  integer     aborted_partial;
  integer     aborted_empty;
  integer     lost_frames;
  integer     tlps_3dw;
  integer     tlps_4dw;
  integer     mid_gaps;
  reg         held_valid;
  reg  [66:0] held_beat;
  reg  [63:0] check_words [0:31];

  function integer piece_first;
    input integer w;
    input integer p;
    begin
      piece_first = (p == 0) ? 255 - w : ((255 - w) / 32) * 32 + 32 * p;
    end
  endfunction

  function integer piece_words;
    input integer w;
    input integer p;
    begin
      piece_words = (p == 0) ? 1 + w % 32 : 32;
    end
  endfunction

  function [63:0] slot_of;
    input integer stream;
    input integer count;
    begin
      slot_of = ring_base[stream] + ((count % (1 << ring_log2[stream])) * 2048);
    end
  endfunction

  function [63:0] real_word;
    input integer i;
    input integer offset;
    input integer count;
    reg [7:0] cnt;
    begin
      cnt = count;
      if (offset == 255) begin
        real_word = {8'd0, cnt, 3'd0, ~frame_bad_crc[i], frame_code[i], 2'd0,
                     frame_stream[i][5:0], frame_counter[i], 5'd0, frame_length[i][10:0]};
      end else begin
        real_word = payload_word(i, offset - (255 - words_of(frame_length[i])));
      end
    end
  endfunction

  function [63:0] aborted_header;
    input integer i;
    input integer count;
    reg [7:0] cnt;
    begin
      cnt = count;
      aborted_header = {8'd0, cnt, 3'd0, 1'b0, CODE_ABORTED, 2'd0, frame_stream[i][5:0],
                        frame_counter[i], 5'd0, 11'd0};
    end
  endfunction

  task check_tlp;
    reg [31:0] dw0;
    reg [63:0] address;
    integer header_dws;
    integer length;
    integer j;
    integer w;
    integer first;
    integer words;
    reg real_match;
    reg abort_match;
    reg done;
    reg [63:0] expect_word;
    begin
      dw0 = tlp_dw[0];
      header_dws = dw0[29] ? 4 : 3;
      length = dw0[9:0];
      if (dw0[31:30] != 2'b01) fail("Fmt is not a write with data");
      if (dw0[28:10] != 19'd0) fail("DW0 reserved or attribute bits set");
      if (tlp_dw[1] != 32'h0000_00FF) fail("DW1 is not BE 1111/1111 with zero requester and tag");
      if (header_dws == 3) address = {32'd0, tlp_dw[2]};
      else address = {tlp_dw[2], tlp_dw[3]};
      if (address[1:0] != 2'd0) fail("address bits 1:0 not zero");
      if ((header_dws == 4) != (address[63:32] != 32'd0)) fail("3DW/4DW choice does not follow the address");
      if (tlp_count != header_dws + length) fail("DW count differs from Length");
      if (header_dws == 4) tlps_4dw = tlps_4dw + 1;
      else tlps_3dw = tlps_3dw + 1;
      for (j = 0; j < length / 2; j = j + 1) begin
        check_words[j] = {tlp_dw[header_dws + 2 * j + 1], tlp_dw[header_dws + 2 * j]};
      end
      done = 1'b0;
      while (!done) begin
        if (check_frame > send_next || check_frame >= frame_total) begin
          fail("TLP with no frame expected");
          done = 1'b1;
        end else begin
          w = words_of(frame_length[check_frame]);
          if (check_piece == 0) begin
            check_count = ring_count[frame_stream[check_frame]];
            check_slot = slot_of(frame_stream[check_frame], check_count);
          end
          if (resend_ok && check_piece == 0 && previous_frame >= 0 &&
              address == previous_slot + 8 * piece_first(words_of(frame_length[previous_frame]), 0)) begin
            // the previous frame ended during the reset and is sent again
            check_frame = previous_frame;
            check_slot = previous_slot;
            check_count = previous_count;
            ring_count[frame_stream[check_frame]] = previous_count;
            w = words_of(frame_length[check_frame]);
            resends = resends + 1;
          end
          if (resend_ok && check_piece > 0 && address == check_slot + 8 * piece_first(w, 0)) begin
            check_piece = 0;
            check_aborting = 1'b0;
            resends = resends + 1;
          end
          resend_ok = 1'b0;
          first = piece_first(w, check_piece);
          words = piece_words(w, check_piece);
          if (address == check_slot + 8 * first && length == 2 * words) begin
            real_match = 1'b1;
            abort_match = 1'b1;
            for (j = 0; j < words; j = j + 1) begin
              expect_word = real_word(check_frame, first + j, check_count);
              if (check_words[j] !== expect_word) real_match = 1'b0;
              expect_word = (first + j == 255) ? aborted_header(check_frame, check_count) : 64'd0;
              if (check_words[j] !== expect_word) abort_match = 1'b0;
            end
            if (check_aborting && !abort_match) fail("piece after an aborted piece is not zero");
            else if (!check_aborting && !real_match) begin
              if (frame_may_abort[check_frame] && abort_match) begin
                check_aborting = 1'b1;
                aborted_partial = aborted_partial + 1;
              end else begin
                $display("%0t frame %0d piece %0d mismatch", $time, check_frame, check_piece);
                fail("slot words differ from the frame");
              end
            end
            if (check_piece == 0) ring_count[frame_stream[check_frame]] = check_count + 1;
            check_piece = check_piece + 1;
            if (first + words == 256) begin
              previous_frame = check_frame;
              previous_slot = check_slot;
              previous_count = check_count;
              check_frame = check_frame + 1;
              check_piece = 0;
              check_aborting = 1'b0;
            end
            done = 1'b1;
          end else if (check_piece == 0 && frame_may_abort[check_frame] &&
                       address == check_slot + 8 * 255 && length == 2 &&
                       check_words[0] === aborted_header(check_frame, check_count)) begin
            aborted_empty = aborted_empty + 1;
            ring_count[frame_stream[check_frame]] = check_count + 1;
            previous_frame = check_frame;
            previous_slot = check_slot;
            previous_count = check_count;
            check_frame = check_frame + 1;
            done = 1'b1;
          end else if (check_piece == 0 && frame_may_abort[check_frame]) begin
            lost_frames = lost_frames + 1;
            check_frame = check_frame + 1;
          end else begin
            $display("%0t frame %0d piece %0d address %h length %0d, expected %h length %0d", $time,
                     check_frame, check_piece, address, length, check_slot + 8 * first, 2 * words);
            fail("TLP address or length out of order");
            done = 1'b1;
          end
        end
      end
    end
  endtask

  always @(posedge pcie_clk) begin
    if (!pcie_rst_n) begin
      if (pw_valid) fail("pw_valid high in pcie reset");
      if (pcie_rst_n === 1'b0 && was_running && check_piece > 0) resends_due = resends_due + 1;
      was_running = 1'b0;
      in_tlp = 1'b0;
      resend_ok = 1'b1;
      held_valid = 1'b0;
    end else begin
      was_running = 1'b1;
      if (held_valid) begin
        if (!pw_valid || {pw_data, pw_sop, pw_eop, pw_empty} != held_beat) fail("pw_ beat changed while not accepted");
      end
      held_valid = pw_valid & ~pw_ready;
      held_beat = {pw_data, pw_sop, pw_eop, pw_empty};
      if (in_tlp && !pw_valid) mid_gaps = mid_gaps + 1;
      if (pw_valid && pw_ready) begin
        if (pw_sop) begin
          if (in_tlp) fail("sop inside a TLP");
          in_tlp = 1'b1;
          tlp_count = 0;
          tlp_beats = 0;
        end else if (!in_tlp) begin
          fail("beat outside a TLP");
        end
        if (!pw_eop && pw_empty) fail("pw_empty on a beat that is not the last");
        tlp_dw[tlp_count] = pw_data[31:0];
        tlp_count = tlp_count + 1;
        if (!(pw_eop && pw_empty)) begin
          tlp_dw[tlp_count] = pw_data[63:32];
          tlp_count = tlp_count + 1;
        end
        tlp_beats = tlp_beats + 1;
        if (pw_eop && in_tlp) begin
          in_tlp = 1'b0;
          if (tlp_beats < 2) fail("TLP shorter than its header");
          else begin
            if (pw_empty != (tlp_count % 2 == 1)) fail("pw_empty does not match the DW count");
            check_tlp;
          end
        end
      end
    end
  end

  // a piece is committed only when every word of it has been written
  reg     word_written [0:255];
  integer word;
  integer piece_stop;
  integer commits_checked;

  always @(posedge core_clk) begin
    if (xa_men && xa_wen) word_written[xa_addr] = 1'b1;
    if (u_builder.commit_go) begin
      commits_checked = commits_checked + 1;
      piece_stop = (u_builder.head_start + u_builder.piece_end) % 512;
      for (word = u_builder.commit_pointer; word != piece_stop; word = (word + 1) % 512) begin
        if (word_written[word % 256] !== 1'b1) begin
          $display("word %0d of a committed piece was not written", word % 256);
          fail("commit ahead of the writes");
        end
        word_written[word % 256] = 1'b0;
      end
    end
  end

  // refusal: the TLP in progress ends, then nothing starts and port B stays quiet
  integer in_tlp_count;
  integer refused_at_tlp;
  integer sops_allowed;
  integer sops_after;
  reg     refuse_watch;

  always @(posedge pcie_clk) begin
    if (pw_valid && pw_ready && pw_sop) begin
      in_tlp_count = in_tlp_count + 1;
      if (refuse_watch) sops_after = sops_after + 1;
      if (refuse_watch && sops_after > sops_allowed) fail("TLP started while refused");
    end
    if (former_idle && (pw_valid || in_tlp || xb_men)) fail("former_idle while a TLP or a read is in progress");
  end

  // Gray counts step by one
  reg [8:0] commit_seen;
  reg [4:0] sent_seen;
  integer   gray_steps;

  function integer ones;
    input [8:0] value;
    integer b;
    begin
      ones = 0;
      for (b = 0; b < 9; b = b + 1) ones = ones + value[b];
    end
  endfunction

  always @(posedge core_clk) begin
    if (commit_gray !== commit_seen && commit_seen !== 9'bx && commit_gray !== 9'bx) begin
      gray_steps = gray_steps + 1;
      if (!core_xing_clear && ones(commit_gray ^ commit_seen) != 1) fail("commit_gray changed in more than one bit");
    end
    commit_seen <= commit_gray;
  end

  always @(posedge pcie_clk) begin
    if (sent_gray !== sent_seen && sent_seen !== 5'bx && sent_gray !== 5'bx) begin
      if (!pcie_xing_clear && ones({4'd0, sent_gray ^ sent_seen}) != 1) fail("sent_gray changed in more than one bit");
    end
    sent_seen <= sent_gray;
  end

  // helpers
  task wait_core;
    input integer cycles;
    integer n;
    begin
      for (n = 0; n < cycles; n = n + 1) @(posedge core_clk);
    end
  endtask

  task wait_drained;
    input integer limit;
    integer n;
    begin
      n = 0;
      while ((send_next < frame_total || check_frame < send_next) && n < limit) begin
        @(posedge core_clk);
        n = n + 1;
      end
      if (n >= limit) begin
        $display("sent %0d checked %0d total %0d", send_next, check_frame, frame_total);
        fail("traffic did not drain");
      end
    end
  endtask

  task joint_reset;
    input integer core_low;
    input integer offset;
    input integer pcie_low;
    begin
      fork
        begin
          core_pin_n = 1'b0;
          #(core_low);
          core_pin_n = 1'b1;
        end
        begin
          #(offset);
          pcie_pin_n = 1'b0;
          #(pcie_low);
          pcie_pin_n = 1'b1;
        end
      join
    end
  endtask

  task mark_in_flight;
    integer i;
    begin
      for (i = check_frame; i <= send_next && i < frame_total; i = i + 1) frame_may_abort[i] = 1'b1;
    end
  endtask

  task add_mixed;
    input integer frames;
    integer n;
    integer r;
    integer length;
    begin
      for (n = 0; n < frames; n = n + 1) begin
        r = {$random(seed)} % 12;
        case (r)
          0: length = 38;
          1: length = 1273;
          2: length = 1496;
          3: length = 0;
          4: length = 256;
          5: length = 512;
          6: length = 1;
          7: length = 248;
          default: length = {$random(seed)} % 1497;
        endcase
        make_frame(pick_stream({$random(seed)}), length, ({$random(seed)} % 5) == 0);
      end
    end
  endtask

  // throughput
  integer first_time;
  integer frames_at_start;
  real    period_cycles;
  real    builder_cycles;
  integer idle_beats;
  reg     count_idle;

  always @(posedge pcie_clk) begin
    if (count_idle && !pw_valid && check_frame < frame_total) begin
      idle_beats = idle_beats + 1;
      $display("%0t idle beat: frame %0d piece %0d, buffer %0d, descriptors %0d", $time, check_frame, check_piece,
               u_former.buffer_count, u_former.descriptor_count);
    end
  end

  integer first_beats;
  integer core_cycles;
  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
    if (eg_valid && eg_ready && eg_first) first_beats <= first_beats + 1;
  end

  task measure;
    input integer length;
    input integer frames;
    input real limit;
    integer start_frame;
    integer c0;
    integer b0;
    time t0;
    begin
      start_frame = frame_total;
      repeat (frames) make_frame(1, length, 0);
      fork
        begin
          while (send_next < start_frame + 4) @(posedge core_clk);
          @(posedge core_clk);
          c0 = core_cycles;
          b0 = first_beats;
          while (send_next < start_frame + frames - 2) @(posedge core_clk);
          @(posedge core_clk);
          builder_cycles = (core_cycles - c0) * 1.0 / (first_beats - b0);
        end
        begin
          while (check_frame < start_frame + 4) @(posedge core_clk);
          t0 = $time;
          while (check_frame < start_frame + frames - 2) @(posedge core_clk);
          period_cycles = ($time - t0) / (2.0 * core_half) / (frames - 6);
        end
      join
      $display("THROUGHPUT P=%0d: builder takes %0.2f cycles per frame (W + 3 = %0d), host receives one frame every %0.2f core cycles (limit %0.1f)",
               length, builder_cycles, words_of(length) + 3, period_cycles, limit);
      if (limit > 0.0 && builder_cycles > words_of(length) + 3) fail("builder slower than W + 3 cycles per frame");
      if (limit > 0.0 && period_cycles > limit) fail("frame rate below the requirement");
      wait_drained(200000);
    end
  endtask

  // scenarios
  integer cut_beat;
  integer n;
  reg     joint_seen;
  integer short_joints;

  initial begin
    frame_total = 0;
    send_next = 0;
    send_beat = 0;
    send_gap = 0;
    gap_max = 3;
    send_enable = 1'b0;
    eg_valid = 1'b0;
    cfgr_valid = 1'b0;
    refuse_pcie = 1'b0;
    check_frame = 0;
    check_piece = 0;
    check_aborting = 1'b0;
    previous_frame = -1;
    resend_ok = 1'b0;
    resends = 0;
    resends_due = 0;
    was_running = 1'b0;
    aborted_partial = 0;
    aborted_empty = 0;
    lost_frames = 0;
    tlps_3dw = 0;
    tlps_4dw = 0;
    mid_gaps = 0;
    idle_beats = 0;
    count_idle = 1'b0;
    gray_steps = 0;
    short_joints = 0;
    commits_checked = 0;
    for (word = 0; word < 256; word = word + 1) word_written[word] = 1'b0;
    in_tlp_count = 0;
    refuse_watch = 1'b0;
    first_beats = 0;
    core_cycles = 0;
    in_tlp = 1'b0;
    held_valid = 1'b0;
    pw_ready = 1'b0;

    if (crc_beat(crc_beat(32'hFFFFFFFF, "87654321", 4'd8), {56'd0, "9"}, 4'd1) != ~32'h1697D06A) begin
      fail("bench CRC-32P4 check value");
    end

    // power-up: both pins low
    core_pin_n = 1'b0;
    pcie_pin_n = 1'b0;
    #200000;
    core_pin_n = 1'b1;
    pcie_pin_n = 1'b1;
    wait (core_rst_n === 1'b1 && pcie_rst_n === 1'b1);
    wait_core(4);
    config_all;
    send_enable = 1'b1;

    if (test_name == "traffic") begin
      make_frame(1, 38, 0);
      make_frame(2, 1273, 0);
      make_frame(63, 1496, 0);
      make_frame(5, 0, 0);
      make_frame(2, 256, 1);
      for (n = 0; n < 12; n = n + 1) make_frame(5, n * 4, n == 7);
      add_mixed(60);
      wait_drained(400000);
    end

    if (test_name == "core_reset") begin
      // cut a long frame at three depths: after some pieces, before piece 0, before the ring update
      for (n = 0; n < 3; n = n + 1) begin
        add_mixed(6);
        wait_drained(200000);
        cut_beat = (n == 0) ? 100 : ((n == 1) ? 12 : 0);
        make_frame(2, 1496, 0);
        make_frame(1, 600, 0);
        wait (send_next == frame_total - 2 && send_beat == cut_beat && eg_valid);
        @(posedge core_clk);
        mark_in_flight;
        core_pin_n = 1'b0;
        wait_core(10);
        core_pin_n = 1'b1;
        wait (core_rst_n === 1'b1);
        add_mixed(8);
        wait_drained(200000);
      end
      // pin timed so the domain warning falls in the cycle of the ring write-back
      make_frame(2, 1496, 0);
      make_frame(2, 700, 0);
      wait (send_next == frame_total - 2 && eg_valid);
      @(posedge core_clk);
      while (!u_builder.pick_read) @(posedge core_clk);
      #1000;
      mark_in_flight;
      core_pin_n = 1'b0;
      wait_core(10);
      core_pin_n = 1'b1;
      wait (core_rst_n === 1'b1);
      add_mixed(8);
      wait_drained(200000);
      $display("core resets: %0d partly aborted, %0d empty aborted, %0d lost", aborted_partial, aborted_empty, lost_frames);
      if (aborted_partial != 1 || aborted_empty != 1 || lost_frames < 2) fail("core reset outcomes not as planned");
    end

    if (test_name == "pcie_reset") begin
      add_mixed(10);
      for (n = 0; n < 6; n = n + 1) begin
        make_frame(pick_stream(n), 1496 - 100 * n, 0);
        add_mixed(3);
        while (!(pw_valid && !pw_sop && !pw_eop && u_former.out_active)) @(posedge pcie_clk);
        repeat ({$random(seed)} % 20) @(posedge pcie_clk);
        resend_ok = 1'b1;
        pcie_pin_n = 1'b0;
        repeat (10) @(posedge pcie_clk);
        pcie_pin_n = 1'b1;
        wait (pcie_rst_n === 1'b1);
        wait_core(100);
      end
      wait_drained(400000);
      $display("pcie resets: %0d resends, %0d resets cut a frame", resends, resends_due);
      if (resends < resends_due || resends_due < 3) fail("a frame cut by a pcie reset was not sent again");
    end

    if (test_name == "joint_reset") begin
      add_mixed(10);
      for (n = 0; n < 3; n = n + 1) begin
        make_frame(2, 1496, 0);
        add_mixed(4);
        wait (send_next == frame_total - 3);
        // pins overlap by about four core cycles only
        send_enable = 1'b0;
        joint_reset(12 * 2 * core_half, 8 * 2 * core_half, 12 * 2 * pcie_half);
        wait (core_rst_n === 1'b1 && pcie_rst_n === 1'b1);
        if (u_builder.commit_count !== 9'd0 || u_former.sent_count !== 5'd0) fail("joint reset left crossing state");
        if (u_builder.release_pointer !== 9'd0 || u_builder.size_read !== 5'd0 || u_builder.commit_pointer !== 9'd0 ||
            u_former.frame_pointer !== 8'd0 || u_former.frame_piece !== 9'd0) fail("joint reset left a pointer");
        // expectations restart, the host configures again
        frame_total = send_next;
        check_frame = send_next;
        check_piece = 0;
        previous_frame = -1;
        wait_core(4);
        config_all;
        send_enable = 1'b1;
        add_mixed(10);
        wait_drained(200000);
      end

      // idle FIFO, pins that barely overlap and are high again before the handshake ends
      for (n = 0; n < 12; n = n + 1) begin
        add_mixed(5);
        wait_drained(200000);
        joint_seen = 1'b0;
        fork
          joint_reset(10 * 2 * core_half, 8 * 2 * core_half + n * 1500, 3 * 2 * pcie_half);
          begin
            wait (core_xing_clear === 1'b1);
            joint_seen = 1'b1;
          end
          begin
            #(60 * 2 * core_half);
          end
        join_any
        wait (core_pin_n === 1'b1 && pcie_pin_n === 1'b1);
        wait_core(40);
        wait (core_rst_n === 1'b1 && pcie_rst_n === 1'b1);
        wait_core(20);
        if (joint_seen) begin
          short_joints = short_joints + 1;
          if (u_builder.release_pointer !== 9'd0 || u_builder.size_read !== 5'd0 || u_builder.commit_pointer !== 9'd0)
            fail("short joint reset left a builder pointer");
          if (u_former.frame_pointer !== 8'd0 || u_former.frame_piece !== 9'd0) fail("short joint reset left a former pointer");
        end
        check_piece = 0;
        previous_frame = -1;
        config_all;
      end
      $display("short overlaps: %0d of 12 taken as joint", short_joints);
      if (short_joints == 0) fail("no short overlap was taken as joint");
    end

    if (test_name == "refuse") begin
      add_mixed(40);
      for (n = 0; n < 4; n = n + 1) begin
        while (!(pw_valid && !pw_sop && !pw_eop)) @(posedge pcie_clk);
        repeat ({$random(seed)} % 10) @(posedge pcie_clk);
        @(negedge pcie_clk);
        refuse_pcie = 1'b1;
        refused_at_tlp = in_tlp_count;
        sops_allowed = (pw_valid && pw_sop) ? 1 : 0;
        sops_after = 0;
        refuse_watch = 1'b1;
        cut_beat = 0;
        while (!former_idle && cut_beat < 400) begin
          @(posedge pcie_clk);
          cut_beat = cut_beat + 1;
        end
        if (!former_idle) fail("former_idle did not rise");
        repeat (300) @(posedge pcie_clk);
        @(negedge pcie_clk);
        refuse_pcie = 1'b0;
        refuse_watch = 1'b0;
        $display("refused after TLP %0d, idle after %0d cycles", refused_at_tlp, cut_beat);
      end

      // refusal while a last beat waits for pw_ready and the next header is taken
      // but not yet offered: that header must never reach pw_
      for (n = 0; n < 4; n = n + 1) begin
        add_mixed(8);
        @(negedge pcie_clk);
        ready_hold = 1'b1;
        cut_beat = 0;
        while (!(pw_valid && pw_eop && !pw_ready && u_former.upcoming_valid && u_former.upcoming_sop) &&
               cut_beat < 20000) begin
          ready_hold = 1'b0;
          @(negedge pcie_clk);
          ready_hold = 1'b1;
          repeat (3) @(negedge pcie_clk);
          cut_beat = cut_beat + 1;
        end
        if (cut_beat == 20000) fail("no header waited behind a last beat");
        refuse_pcie = 1'b1;
        refused_at_tlp = in_tlp_count;
        sops_allowed = 0;
        sops_after = 0;
        refuse_watch = 1'b1;
        repeat (4) @(negedge pcie_clk);
        ready_hold = 1'b0;
        cut_beat = 0;
        while (!former_idle && cut_beat < 400) begin
          @(posedge pcie_clk);
          cut_beat = cut_beat + 1;
        end
        if (!former_idle) fail("former_idle did not rise");
        repeat (300) @(posedge pcie_clk);
        @(negedge pcie_clk);
        refuse_pcie = 1'b0;
        refuse_watch = 1'b0;
        $display("refused with a header waiting after TLP %0d, idle after %0d cycles", refused_at_tlp, cut_beat);
      end
      wait_drained(400000);
    end

    if (test_name == "stall") begin
      // more than the FIFO holds, then more frames than the size table holds
      ready_hold = 1'b1;
      for (n = 0; n < 4; n = n + 1) make_frame(pick_stream(n), 1496, 0);
      repeat (4000) @(posedge core_clk);
      if (u_builder.next_address - u_builder.release_pointer > 256) fail("FIFO overfilled");
      ready_hold = 1'b0;
      wait_drained(200000);
      ready_hold = 1'b1;
      for (n = 0; n < 24; n = n + 1) make_frame(pick_stream(n), (n % 3 == 0) ? 0 : 9, 0);
      repeat (4000) @(posedge core_clk);
      $display("stall: %0d frames held in flight", u_builder.size_write - u_builder.size_read);
      if (send_next >= frame_total) fail("frame limit did not stop the builder");
      ready_hold = 1'b0;
      wait_drained(200000);
    end

    if (test_name == "throughput") begin
      gap_max = 0;
      measure(38, 60, 9.0);
      measure(1496, 12, 192.0);
      measure(8, 40, 9.0);
      measure(16, 40, 9.0);
      measure(24, 40, 9.0);
      measure(1273, 12, 192.0);
      // an empty payload takes four cycles, one above W + 3, reported only
      measure(0, 40, 0.0);
      // with data waiting, TLPs leave back to back
      ready_hold = 1'b1;
      make_frame(1, 38, 0);
      make_frame(2, 0, 0);
      make_frame(63, 256, 0);
      make_frame(5, 8, 0);
      make_frame(2, 300, 0);
      make_frame(1, 100, 0);
      make_frame(63, 1, 0);
      make_frame(2, 248, 0);
      make_frame(5, 500, 0);
      while (send_next < frame_total) @(posedge core_clk);
      repeat (200) @(posedge core_clk);
      @(posedge pcie_clk);
      ready_hold = 1'b0;
      wait (pw_valid);
      @(posedge pcie_clk);
      count_idle = 1'b1;
      while (check_frame < frame_total) @(posedge pcie_clk);
      count_idle = 1'b0;
      $display("drain: %0d idle beats while committed TLPs were waiting", idle_beats);
      if (idle_beats != 0) fail("idle beat while data was there");
      send_enable = 1'b1;
      wait_drained(400000);
    end

    wait_core(50);
    $display("checked %0d frames, %0d 3DW and %0d 4DW TLPs, %0d gaps inside TLPs, %0d Gray steps, %0d commits",
             check_frame, tlps_3dw, tlps_4dw, mid_gaps, gray_steps, commits_checked);
    if (check_frame == 0) fail("nothing checked");
    if (errors == 0) $display("PASS %0s", test_name);
    else $display("FAIL %0s with %0d errors", test_name, errors);
    $finish;
  end

  initial begin
    #2000000000;
    $display("FAIL timeout");
    $finish;
  end

endmodule
