// Frame parser: finds the E2E header, realigns the stored stream and applies
// the length rules. Each stored beat is cut from the current and previous
// input beat at a two- or six-byte offset, and a leftover beat goes out in
// the idle cycle after tlast. The first CRC sits inside the parser and takes
// each beat in the cycle it is formed, one cycle ahead of st_, which is what
// lets it finish before the verdict when a frame ends with a leftover beat.
module frame_parser (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         ip_valid,
  input  wire         ip_first,
  input  wire         ip_last,
  input  wire [63:0]  ip_data,
  input  wire [7:0]   ip_keep,
  input  wire [7:0]   ip_user,

  input  wire [63:0]  cu_enable,
  input  wire [511:0] cu_quota,
  input  wire [2:0]   cu_read,
  input  wire [7:0]   cu_waiting,
  input  wire [15:0]  cu_entry_target,
  input  wire [47:0]  cu_entry_stream,
  input  wire [71:0]  cu_entry_control,

  output reg          st_valid,
  output reg  [63:0]  st_data,
  output reg          st_first,
  output reg          st_last,
  output reg  [5:0]   st_stream,
  output reg          st_enabled,
  output reg  [7:0]   st_quota,
  output reg          fp_cfg_valid,

  output reg          fp_done,
  output reg          fp_config,
  output reg          fp_trunc,
  output reg          fp_len_err,
  output reg          fp_runt,
  output reg  [10:0]  fp_length,
  output reg  [15:0]  fp_counter,
  output reg  [31:0]  fp_data_id,
  output reg  [31:0]  fp_rx_crc,
  output wire         fp_crc_valid,
  output wire [31:0]  fp_crc
);

  // byte 1,522 lies in lane 1 of beat 190
  localparam [7:0] CUT_BEAT = 8'd190;

  reg         open_q;
  reg  [7:0]  count_q;
  reg         vlan_q;
  reg  [5:0]  stream_q;
  reg  [63:0] prev_q;
  reg         head_done_q;
  reg         tail_done_q;
  reg  [11:0] remain_q;
  reg         remain_last_q;
  reg  [17:0] rest_q;
  reg         length_short_q;
  reg         head_last_q;
  reg  [11:0] head_remain_q;
  reg         flush_q;
  reg         flush_head_q;
  reg         flush_blank_q;
  reg         flush_close_q;

  // what the next beat of the frame will do
  reg         next_length_q;
  reg         next_head_q;
  reg         next_body_q;
  reg         next_late_q;
  reg         next_cut_q;

  // input beat
  wire       first_in = ip_valid & ip_first;
  wire       more_in = ip_valid & ~ip_first & open_q;
  wire       beat_in = first_in | more_in;
  wire [7:0] index = first_in ? 8'd0 : count_q;
  wire       head_done = ~first_in & head_done_q;
  wire       tail_done = ~first_in & tail_done_q;

  // lanes up to the first cleared tkeep bit
  wire [7:0] keep_run;
  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_keep
      assign keep_run[lane] = &ip_keep[lane:0];
    end
  endgenerate

  wire [3:0] keep_lanes = {keep_run[7],
                          keep_run[3] & ~keep_run[7],
                          (keep_run[1] & ~keep_run[3]) | (keep_run[5] & ~keep_run[7]),
                          (keep_run[0] & ~keep_run[1]) | (keep_run[2] & ~keep_run[3]) |
                          (keep_run[4] & ~keep_run[5]) | (keep_run[6] & ~keep_run[7])};

  wire       cut = more_in & next_cut_q & ~(ip_last & ~keep_run[2]);
  wire       end_beat = beat_in & (ip_last | cut);
  wire [7:0] lane_valid = cut ? 8'h03 : (ip_last ? keep_run : 8'hFF);
  wire [3:0] lanes = cut ? 4'd2 : (ip_last ? keep_lanes : 4'd8);

  reg [63:0] current;
  integer i;
  always @(*) begin
    for (i = 0; i < 8; i = i + 1) begin
      current[8 * i +: 8] = (beat_in && lane_valid[i]) ? ip_data[8 * i +: 8] : 8'd0;
    end
  end

  // TPID in lanes 4 and 5 of beat 1
  wire [15:0] tpid = {ip_data[39:32], ip_data[47:40]};
  wire        vlan_seen = (keep_run[5] | ~ip_last) & (tpid == 16'h8100 || tpid == 16'h88A8);
  wire        vlan = (index == 8'd1) ? vlan_seen : (index != 8'd0) & vlan_q;

  // Length, in beat 1 lanes 6 and 7 or beat 2 lanes 2 and 3
  wire        length_here = (index == 8'd1) ? ~vlan_seen : (more_in & next_length_q);
  wire [15:0] length_in = (index == 8'd1) ? {ip_data[55:48], ip_data[63:56]} : {ip_data[23:16], ip_data[31:24]};
  wire [15:0] payload_in = length_in - 16'd12;
  wire        short_in = length_in <= 16'd12;
  wire [17:0] rest_in = {2'b00, length_in} - ((index == 8'd1) ? 18'd2 : 18'd6);
  wire [11:0] remain_in = short_in ? 12'd0 : ((payload_in[15:12] != 4'd0) ? 12'hFFF : payload_in[11:0]);

  // Realignment windows over {current, previous}. The CRC gets the raw
  // current beat, since it masks lanes past in_bytes itself; st_ gets the
  // masked one.
  wire [127:0] pair_raw = {ip_data, prev_q};
  wire [127:0] pair = {current, prev_q};

  // emission this cycle
  wire head_now = more_in & next_head_q;
  wire body_now = more_in & next_body_q;
  wire flush_body = flush_q & ~flush_head_q;
  wire emit = head_now | body_now | flush_q;
  wire is_head = head_now | (flush_q & flush_head_q);
  wire wide = is_head ^ vlan_q;
  wire [63:0] crc_window = wide ? pair_raw[111:48] : pair_raw[79:16];
  wire [63:0] window = wide ? pair[111:48] : pair[79:16];
  wire [63:0] data_window = vlan ? pair[111:48] : pair[79:16];

  // header fields in the head window
  wire [15:0] head_counter = {window[23:16], window[31:24]};
  wire [31:0] head_data_id = {window[39:32], window[47:40], window[55:48], window[63:56]};

  // payload lanes left in this beat
  reg [63:0] body_data;
  always @(*) begin
    for (i = 0; i < 8; i = i + 1) begin
      body_data[8 * i +: 8] = (remain_q > i[11:0]) ? window[8 * i +: 8] : 8'd0;
    end
  end

  wire [63:0] beat_out = is_head ? ((flush_q & flush_blank_q) ? 64'd0 : window)
                                  : ((flush_q & flush_close_q) ? 64'd0 : body_data);
  wire        done_by_length = is_head ? head_last_q : remain_last_q;
  wire [11:0] remain_body = remain_last_q ? 12'd0 : remain_q - 12'd8;

  // Bytes for the CRC. A beat that ends by running out of input before the
  // Length does gets LENGTH_ERROR, so its CRC is never used and the count
  // can come from the Length alone.
  wire [3:0] crc_bytes = (is_head | ~remain_last_q) ? 4'd8 : remain_q[3:0];

  // what is left over at the end beat
  wire lanes_over = ~cut & (vlan_q ? keep_run[6] : keep_run[2]);
  wire head_pending = ~head_done & ~head_now;
  wire body_pending = (head_done | head_now) & ~tail_done & ~((head_now | body_now) & done_by_length) &
                      next_late_q & more_in & lanes_over;
  // A frame that ends right after its head went out, with no lanes left for a
  // body beat (a runt missing part of its CRC field, or a Length beyond the
  // bytes received), still needs a last beat. It gets a blank one.
  wire close_pending = head_done & ~tail_done & ~head_now & ~body_now & ~body_pending;
  wire flush_next = end_beat & (head_pending | body_pending | close_pending);
  wire emit_last = flush_q | done_by_length | (end_beat & ~flush_next);

  // Length rules at the end beat. rest_q counts down the bytes the Length
  // asks for beyond the beats seen so far, and goes negative over padding.
  wire [7:0]  index_next = index + 8'd1;
  wire [10:0] total = lanes[3] ? {index_next, 3'd0} : {index, lanes[2:0]};
  wire [10:0] header_end = vlan ? 11'd30 : 11'd26;
  wire        runt = (index < 8'd3) | ((index == 8'd3) & (lanes < (vlan ? 4'd6 : 4'd2)));
  wire [10:0] received = total - header_end;
  wire        over = ~rest_q[17] & ((rest_q[16:4] != 13'd0) | (rest_q[3:0] > lanes));
  wire [10:0] payload = (runt | length_short_q) ? 11'd0 : (over ? received : head_remain_q[10:0]);

  // next beat of the frame
  wire head_done_after = head_done | head_now;
  wire tail_done_after = tail_done | ((head_now | body_now) & emit_last);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      count_q <= 8'd0;
      vlan_q <= 1'b0;
      stream_q <= 6'd0;
      prev_q <= 64'd0;
      head_done_q <= 1'b0;
      tail_done_q <= 1'b0;
      remain_q <= 12'd0;
      remain_last_q <= 1'b0;
      rest_q <= 18'd0;
      length_short_q <= 1'b0;
      head_last_q <= 1'b0;
      head_remain_q <= 12'd0;
      flush_q <= 1'b0;
      flush_head_q <= 1'b0;
      flush_blank_q <= 1'b0;
      flush_close_q <= 1'b0;
      next_length_q <= 1'b0;
      next_head_q <= 1'b0;
      next_body_q <= 1'b0;
      next_late_q <= 1'b0;
      next_cut_q <= 1'b0;
    end else begin
      if (beat_in) begin
        open_q <= ~end_beat;
        count_q <= index_next;
        prev_q <= current;
        vlan_q <= vlan;
        head_done_q <= head_done_after;
        tail_done_q <= tail_done_after;
        next_length_q <= (index == 8'd1) & vlan_seen;
        next_head_q <= ((index == 8'd1) & ~vlan_seen) | ((index == 8'd2) & vlan_q);
        next_body_q <= (index >= 8'd3) & head_done_after & ~tail_done_after;
        next_late_q <= index >= 8'd2;
        next_cut_q <= index == CUT_BEAT - 8'd1;
      end else if (flush_q) begin
        head_done_q <= 1'b1;
        tail_done_q <= 1'b1;
      end
      if (first_in) begin
        stream_q <= ip_user[5:0];
      end

      if (beat_in & length_here) begin
        rest_q <= rest_in;
        length_short_q <= length_in < 16'd12;
        head_last_q <= short_in;
        head_remain_q <= remain_in;
      end else if (beat_in) begin
        rest_q <= rest_q - 18'd8;
      end
      if (head_now) begin
        remain_q <= head_remain_q;
        remain_last_q <= head_remain_q <= 12'd8;
      end else if (body_now | flush_body) begin
        remain_q <= remain_body;
        remain_last_q <= remain_body <= 12'd8;
      end

      // leftover beat for the idle cycle
      flush_q <= flush_next;
      if (end_beat) begin
        flush_head_q <= head_pending;
        flush_blank_q <= vlan ? (index < 8'd2) : (index < 8'd1);
        flush_close_q <= close_pending;
      end
    end
  end

  // Enable and quota of the stream: the newest stream control record still
  // waiting in the configuration unit, else its flops
  reg  [7:0] control_match;
  reg  [7:0] control_by_age;
  reg  [7:0] control_newer;
  reg  [7:0] control_pick_by_age;
  reg  [7:0] control_pick;
  reg  [15:0] control_turn;
  reg  [15:0] pick_turn;
  always @(*) begin
    for (i = 0; i < 8; i = i + 1) begin
      control_match[i] = cu_waiting[i] & (cu_entry_target[2 * i +: 2] == 2'd3) &
                         (cu_entry_stream[6 * i +: 6] == stream_q);
    end
    control_turn = {control_match, control_match} >> cu_read;
    control_by_age = control_turn[7:0];
    for (i = 0; i < 8; i = i + 1) begin
      control_newer[i] = |(control_by_age >> (i + 1));
    end
    control_pick_by_age = control_by_age & ~control_newer;
    pick_turn = {control_pick_by_age, control_pick_by_age} >> (4'd8 - {1'b0, cu_read});
    control_pick = pick_turn[7:0];
  end

  // one-hot pick, so an OR per bit selects the record
  wire [8:0] control_flops = {cu_enable[stream_q], cu_quota[8 * stream_q +: 8]};
  wire [8:0] control_record;
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin : g_control
      wire [7:0] column;
      for (lane = 0; lane < 8; lane = lane + 1) begin : g_entry
        assign column[lane] = cu_entry_control[9 * lane + bit_index];
      end
      assign control_record[bit_index] = |(column & control_pick);
    end
  endgenerate
  wire [8:0] control_value = (|control_pick) ? control_record : control_flops;

  // stored beats and frame fields
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_valid <= 1'b0;
      st_data <= 64'd0;
      st_first <= 1'b0;
      st_last <= 1'b0;
      st_stream <= 6'd0;
      st_enabled <= 1'b0;
      st_quota <= 8'd0;
      fp_cfg_valid <= 1'b0;
      fp_done <= 1'b0;
      fp_config <= 1'b0;
      fp_trunc <= 1'b0;
      fp_len_err <= 1'b0;
      fp_runt <= 1'b0;
      fp_length <= 11'd0;
      fp_counter <= 16'd0;
      fp_data_id <= 32'd0;
      fp_rx_crc <= 32'd0;
    end else begin
      st_valid <= emit & ~fp_config;
      fp_cfg_valid <= emit & fp_config;
      if (emit) begin
        st_data <= beat_out;
        st_first <= is_head;
        st_last <= emit_last;
      end else begin
        st_first <= 1'b0;
        st_last <= 1'b0;
      end
      if (is_head) begin
        st_stream <= stream_q;
        st_enabled <= control_value[8];
        st_quota <= control_value[7:0];
      end

      if (first_in) begin
        fp_config <= ip_user[7];
      end
      if (head_now) begin
        fp_counter <= head_counter;
        fp_data_id <= head_data_id;
      end
      if (beat_in && index == 8'd3) begin
        fp_rx_crc <= {data_window[39:32], data_window[47:40], data_window[55:48], data_window[63:56]};
      end
      fp_done <= end_beat;
      if (end_beat) begin
        fp_trunc <= cut;
        fp_len_err <= runt | length_short_q | over;
        fp_runt <= runt;
        fp_length <= payload;
      end
    end
  end

  crc32p4 u_crc (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(emit),
    .in_first(is_head),
    .in_last(emit_last),
    .in_bytes(crc_bytes),
    .in_data(crc_window),
    .out_valid(fp_crc_valid),
    .out_crc(fp_crc)
  );

endmodule
