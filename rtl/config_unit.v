// Configuration unit: collects the records of a configuration frame, checks
// the frame against the configuration stream and applies it. Stream
// configuration, ring and stream control records wait in an eight-entry ring
// and leave it one a cycle, oldest first: to the checker for the
// configuration SRAM, to the builder, or into the enable and quota flops.
// The checker and the parser find a passed frame's records in the ring from
// the cycle after the pass, but they leave it only once the frame's verdict
// is on vd_, so a lone core reset that cuts the verdict off also drops them.
// The ring and the drain register are kept through a lone core reset, so the
// records of a frame that got its verdict still reach their tables, and only
// control records are dropped.
module config_unit (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         xing_clear,
  input  wire         scan_en,

  input  wire [63:0]  st_data,
  input  wire         st_first,
  input  wire         fp_cfg_valid,

  input  wire         fp_done,
  input  wire         fp_config,
  input  wire         fp_trunc,
  input  wire         fp_len_err,
  input  wire [10:0]  fp_length,
  input  wire [15:0]  fp_counter,
  input  wire [31:0]  fp_data_id,
  input  wire [31:0]  fp_rx_crc,
  input  wire         fp_crc_valid,
  input  wire [31:0]  fp_crc,

  input  wire [5:0]   ec_key,
  input  wire         cw_ready,
  input  wire         cfgr_ready,

  output reg  [63:0]  cu_enable,
  output reg  [511:0] cu_quota,
  output wire [2:0]   cu_read,
  output wire [7:0]   cu_waiting,
  output wire [15:0]  cu_entry_target,
  output wire [47:0]  cu_entry_stream,
  output wire [71:0]  cu_entry_control,
  output reg          cu_applied,
  output reg          cu_clear,
  output wire [63:0]  cu_clear_mask,
  output reg          cu_hit,
  output reg  [63:0]  cu_word,

  output wire         cw_valid,
  output wire [5:0]   cw_stream,
  output wire [63:0]  cw_data,
  output wire         cfgr_valid,
  output wire [5:0]   cfgr_stream,
  output wire [63:0]  cfgr_data
);

  localparam [7:0] TARGET_STREAM = 8'd1;
  localparam [7:0] TARGET_RING = 8'd2;
  localparam [7:0] TARGET_CONTROL = 8'd3;
  localparam [7:0] TARGET_REGISTER = 8'd4;
  localparam [15:0] CONFIG_WINDOW = 16'd15;

  // frame collection
  reg  [4:0]  beat_q;
  reg  [7:0]  target_q;
  reg  [7:0]  index_q;
  reg         bad_q;
  reg         overflow_q;
  reg  [63:0] clear_q;
  reg  [31:0] shadow_id_q;
  reg         dirty_id_q;

  // checks
  reg         crc_seen_q;
  reg  [31:0] crc_q;
  reg         check_q;
  reg         settle_q;
  reg         pass_pre_q;
  reg         update_pre_q;
  reg  [15:0] delta_q;
  reg  [15:0] counter_q;
  reg  [31:0] config_id_q;
  reg  [15:0] config_counter_q;
  reg         config_known_q;

  // record ring
  reg  [3:0]  read_q;
  reg  [3:0]  commit_q;
  reg  [3:0]  write_q;
  reg  [7:0]  collected_q;
  reg  [7:0]  waiting_q;
  reg         passed_q;
  reg         verdict_q;
  reg  [3:0]  passed_write_q;
  reg  [3:0]  verdict_write_q;
  reg  [7:0]  passed_entries_q;
  reg  [7:0]  verdict_entries_q;
  reg         cw_valid_q;
  reg         cfgr_valid_q;
  reg  [5:0]  drain_stream_q;
  reg  [63:0] drain_value_q;
  reg  [7:0]  control_live_q;
  reg         out_of_reset_q;

  // record halves
  wire head_beat = fp_cfg_valid & st_first;
  wire body_beat = fp_cfg_valid & ~st_first;
  wire value_half = body_beat & ~beat_q[0];
  wire in_range = beat_q <= 5'd16;
  wire [63:0] value = {st_data[7:0], st_data[15:8], st_data[23:16], st_data[31:24],
                       st_data[39:32], st_data[47:40], st_data[55:48], st_data[63:56]};
  wire [5:0] stream = index_q[5:0];
  wire [63:0] stream_hit = 64'd1 << stream;
  wire by_stream = (target_q == TARGET_STREAM) | (target_q == TARGET_RING) | (target_q == TARGET_CONTROL);
  wire known = by_stream ? (index_q < 8'd64) : ((target_q == TARGET_REGISTER) & (index_q == 8'd0));
  wire record = value_half & in_range & known;
  wire record_queued = record & by_stream;
  wire record_register = record & (target_q == TARGET_REGISTER);
  wire ring_full = (write_q[3] != read_q[3]) & (write_q[2:0] == read_q[2:0]);
  wire store_load = record_queued & ~ring_full;

  // E2E checks against the configuration stream, the counter difference
  // taken at fp_done and compared in the next cycle
  wire [15:0] delta = fp_counter - config_counter_q;
  wire        id_ok = fp_data_id == config_id_q;
  wire        length_ok = ~fp_trunc & ~fp_len_err;
  wire        form_ok = (fp_length[3:0] == 4'd0) & (fp_length >= 11'd16) & (fp_length <= 11'd128);
  wire        window_ok = ~config_known_q | ((delta_q != 16'd0) & (delta_q <= CONFIG_WINDOW));
  wire        accept_ok = ~config_known_q | (delta_q != 16'd0);

  // CRC of the frame, from the CRC unit or captured earlier
  wire [31:0] crc_value = fp_crc_valid ? fp_crc : crc_q;
  wire        crc_ok = (fp_crc_valid | crc_seen_q) & (crc_value == fp_rx_crc);
  wire        pass = check_q & pass_pre_q & window_ok & crc_ok & ~bad_q & ~overflow_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q <= 5'd0;
      target_q <= 8'd0;
      index_q <= 8'd0;
      bad_q <= 1'b0;
      overflow_q <= 1'b0;
      clear_q <= 64'd0;
      shadow_id_q <= 32'd0;
      dirty_id_q <= 1'b0;
    end else begin
      if (head_beat) begin
        beat_q <= 5'd1;
        bad_q <= 1'b0;
        overflow_q <= 1'b0;
        clear_q <= 64'd0;
        dirty_id_q <= 1'b0;
      end else if (body_beat) begin
        if (beat_q != 5'd31) begin
          beat_q <= beat_q + 5'd1;
        end
        if (beat_q[0]) begin
          target_q <= st_data[7:0];
          index_q <= st_data[15:8];
        end else if (in_range & ~known) begin
          bad_q <= 1'b1;
        end
      end
      if (record_queued & ring_full) begin
        overflow_q <= 1'b1;
      end
      if (record & ((target_q == TARGET_STREAM) | (target_q == TARGET_CONTROL))) begin
        clear_q <= clear_q | stream_hit;
      end
      if (record_register) begin
        shadow_id_q <= value[31:0];
        dirty_id_q <= 1'b1;
      end
    end
  end

  // frame checks and the configuration stream
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_seen_q <= 1'b0;
      crc_q <= 32'd0;
      check_q <= 1'b0;
      settle_q <= 1'b0;
      pass_pre_q <= 1'b0;
      update_pre_q <= 1'b0;
      delta_q <= 16'd0;
      counter_q <= 16'd0;
      config_id_q <= 32'd0;
      config_counter_q <= 16'd0;
      config_known_q <= 1'b0;
      cu_applied <= 1'b0;
      cu_clear <= 1'b0;
    end else begin
      if (fp_crc_valid) begin
        crc_seen_q <= 1'b1;
        crc_q <= fp_crc;
      end else if (head_beat) begin
        crc_seen_q <= 1'b0;
      end

      check_q <= fp_done & fp_config;
      settle_q <= check_q;
      if (fp_done & fp_config) begin
        pass_pre_q <= length_ok & form_ok & id_ok;
        update_pre_q <= length_ok & id_ok;
        counter_q <= fp_counter;
        delta_q <= delta;
      end
      if (check_q) begin
        update_pre_q <= update_pre_q & accept_ok;
      end

      // Lookups find the records from the cycle after the pass, two cycles
      // before vd_valid, so a frame that starts right after this one sees
      // them with its first stored beat.
      if (check_q) begin
        cu_applied <= pass;
      end
      cu_clear <= pass;
      if (pass & dirty_id_q) begin
        config_id_q <= shadow_id_q;
      end

      // The configuration stream keeps its counter on PASS and on a jump,
      // like a data stream, so one lost frame does not lock it out.
      if (settle_q & update_pre_q & crc_ok) begin
        config_counter_q <= counter_q;
        config_known_q <= 1'b1;
      end
    end
  end

  // ring entries, each on its own gated clock
  wire [15:0]  entry_target;
  wire [47:0]  entry_stream;
  wire [511:0] entry_value;

  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : g_entry
      wire       entry_clk;
      reg [1:0]  entry_target_q;
      reg [5:0]  entry_stream_q;
      reg [63:0] entry_value_q;

      clock_gate u_gate (
        .clk(clk),
        .enable(store_load & (write_q[2:0] == e)),
        .scan_en(scan_en),
        .gclk(entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_target_q <= target_q[1:0];
        entry_stream_q <= stream;
        entry_value_q <= value;
      end

      assign entry_target[2 * e +: 2] = entry_target_q;
      assign entry_stream[6 * e +: 6] = entry_stream_q;
      assign entry_value[64 * e +: 64] = entry_value_q;
    end
  endgenerate

  // A passed frame's records are committed at the edge that samples its
  // verdict on vd_valid, two cycles after the pass. verdict_q is high with
  // vd_valid, and a core reset clears both.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passed_q <= 1'b0;
      verdict_q <= 1'b0;
    end else begin
      passed_q <= pass;
      verdict_q <= passed_q;
    end
  end

  always @(posedge clk) begin
    passed_write_q <= write_q;
    passed_entries_q <= collected_q;
    verdict_write_q <= passed_write_q;
    verdict_entries_q <= passed_entries_q;
  end

  // records for the lookups, and the write pointer after the last pass
  wire [7:0] visible = waiting_q | (passed_q ? passed_entries_q : 8'd0) |
                       (verdict_q ? verdict_entries_q : 8'd0);
  wire [3:0] last_pass = pass ? write_q :
                         passed_q ? passed_write_q :
                         verdict_q ? verdict_write_q : commit_q;

  // ring pointers
  wire [1:0]  head_target = entry_target[2 * read_q[2:0] +: 2];
  wire [5:0]  head_stream = entry_stream[6 * read_q[2:0] +: 6];
  wire [63:0] head_value = entry_value[64 * read_q[2:0] +: 64];
  wire        committed_left = read_q != commit_q;
  wire        drain_take = out_of_reset_q & ((cw_valid_q & cw_ready) | (cfgr_valid_q & cfgr_ready));
  wire        drain_free = ~(cw_valid_q | cfgr_valid_q) | drain_take;
  wire        pop = drain_free & committed_left;
  wire [7:0]  read_hit = 8'd1 << read_q[2:0];
  wire [7:0]  write_hit = 8'd1 << write_q[2:0];

  // Kept through a lone core reset. The next head beat moves the write
  // pointer back to the last passed frame, or to the last commit if a reset
  // cut that frame's verdict off.
  always @(posedge clk) begin
    if (xing_clear) begin
      read_q <= 4'd0;
      commit_q <= 4'd0;
      write_q <= 4'd0;
      collected_q <= 8'd0;
      waiting_q <= 8'd0;
    end else begin
      if (pop) begin
        read_q <= read_q + 4'd1;
      end
      if (verdict_q) begin
        commit_q <= verdict_write_q;
      end
      if (head_beat | (check_q & ~pass)) begin
        write_q <= last_pass;
      end else if (store_load) begin
        write_q <= write_q + 4'd1;
      end

      // entries by state, for the lookups
      if (head_beat | check_q) begin
        collected_q <= 8'd0;
      end else if (store_load) begin
        collected_q <= collected_q | write_hit;
      end
      waiting_q <= (waiting_q | (verdict_q ? verdict_entries_q : 8'd0)) & ~(pop ? read_hit : 8'd0);
    end
  end

  // Leaving the ring: a control record goes straight into the flops, the
  // others through the drain register, which is kept through a lone reset.
  always @(posedge clk) begin
    if (xing_clear) begin
      cw_valid_q <= 1'b0;
      cfgr_valid_q <= 1'b0;
      drain_stream_q <= 6'd0;
      drain_value_q <= 64'd0;
    end else begin
      if (pop) begin
        cw_valid_q <= head_target == TARGET_STREAM[1:0];
        cfgr_valid_q <= head_target == TARGET_RING[1:0];
        drain_stream_q <= head_stream;
        drain_value_q <= head_value;
      end else if (drain_take) begin
        cw_valid_q <= 1'b0;
        cfgr_valid_q <= 1'b0;
      end
    end
  end

  // A core reset clears the enables and quotas, so the control records
  // loaded before it must not set them again. The drain is offered only from
  // the second cycle out of reset, since the checker takes a record as soon
  // as its warning ends, a cycle before its write register leaves reset.
  integer s;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_live_q <= 8'd0;
      out_of_reset_q <= 1'b0;
      cu_enable <= 64'd0;
      cu_quota <= 512'd0;
    end else begin
      out_of_reset_q <= 1'b1;
      if (store_load) begin
        control_live_q <= control_live_q | write_hit;
      end
      for (s = 0; s < 64; s = s + 1) begin
        if (pop && control_live_q[read_q[2:0]] && head_target == TARGET_CONTROL[1:0] &&
            head_stream == s[5:0]) begin
          cu_enable[s] <= head_value[8];
          cu_quota[8 * s +: 8] <= head_value[7:0];
        end
      end
    end
  end

  // stale control records hidden from the parser's lookup
  wire [7:0] control_stale;

  generate
    for (e = 0; e < 8; e = e + 1) begin : g_stale
      assign control_stale[e] = (entry_target[2 * e +: 2] == TARGET_CONTROL[1:0]) & ~control_live_q[e];
    end
  endgenerate

  assign cu_read = read_q[2:0];
  assign cu_waiting = visible & ~control_stale;
  assign cu_entry_target = entry_target;
  assign cu_entry_stream = entry_stream;
  assign cu_clear_mask = clear_q;
  assign cw_valid = cw_valid_q & out_of_reset_q;
  assign cw_stream = drain_stream_q;
  assign cw_data = drain_value_q;
  assign cfgr_valid = cfgr_valid_q & out_of_reset_q;
  assign cfgr_stream = drain_stream_q;
  assign cfgr_data = drain_value_q;

  generate
    for (e = 0; e < 8; e = e + 1) begin : g_control
      assign cu_entry_control[9 * e +: 9] = entry_value[64 * e +: 9];
    end
  endgenerate

  // Newest stream configuration still waiting in the ring, for the frame the
  // checker decides next. Matches are lined up by age from the read pointer
  // and the newest is taken. The drain register needs no search: cw_ready is
  // low only in the cycle a first beat leaves the ingress port, so a record
  // that reaches the drain register is written, and copied into the checker,
  // before that frame's precheck.
  reg  [7:0]  match;
  reg  [7:0]  by_age;
  reg  [7:0]  newer;
  reg  [7:0]  pick_by_age;
  reg  [7:0]  pick;
  reg  [15:0] turn;
  reg  [15:0] pick_turn;
  integer a;

  always @(*) begin
    for (a = 0; a < 8; a = a + 1) begin
      match[a] = visible[a] & (entry_target[2 * a +: 2] == TARGET_STREAM[1:0]) &
                 (entry_stream[6 * a +: 6] == ec_key);
    end
    turn = {match, match} >> read_q[2:0];
    by_age = turn[7:0];
    for (a = 0; a < 8; a = a + 1) begin
      newer[a] = |(by_age >> (a + 1));
    end
    pick_by_age = by_age & ~newer;
    pick_turn = {pick_by_age, pick_by_age} >> (4'd8 - {1'b0, read_q[2:0]});
    pick = pick_turn[7:0];
  end

  // one-hot pick, so an OR per bit selects the word
  wire [63:0] pick_value;
  genvar word_bit;
  generate
    for (word_bit = 0; word_bit < 64; word_bit = word_bit + 1) begin : g_word
      wire [7:0] column;
      for (e = 0; e < 8; e = e + 1) begin : g_column
        assign column[e] = entry_value[64 * e + word_bit];
      end
      assign pick_value[word_bit] = |(column & pick);
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cu_hit <= 1'b0;
      cu_word <= 64'd0;
    end else begin
      cu_hit <= |match;
      cu_word <= pick_value;
    end
  end

endmodule
