// Self-checking top-level testbench of teide_sgw
`timescale 1ns/1ps

`include "teide_sgw_tb_pkg.svh"

module teide_sgw_tb;
  import teide_sgw_tb_pkg::*;

  localparam int LONE      = 0;
  localparam int JOINT     = 1;
  localparam int AMBIGUOUS = 2;

  localparam int PW_HIGH   = 0;
  localparam int PW_RANDOM = 1;
  localparam int PW_LOW    = 2;
  localparam int PW_BURSTS = 3;
  localparam int PW_TOGGLE = 4;
  localparam int PW_SWEEP  = 5;
  localparam int PW_PULSE  = 6;

  localparam int TLP_MAX_BEATS = 34;

  localparam int SIZE_MIX    = 0;
  localparam int SIZE_SMALL  = 1;

  // Device ports

  logic        core_clk = 1'b0;
  logic        pcie_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        pcie_rst_n = 1'b0;

  logic [63:0] ing_tdata = '0;
  logic [7:0]  ing_tkeep = '0;
  logic [7:0]  ing_tuser = '0;
  logic        ing_tlast = 1'b0;
  logic        ing_tvalid = 1'b0;
  wire         ing_tready;

  wire         vd_valid;
  wire  [5:0]  vd_stream;
  wire  [3:0]  vd_code;

  logic        cr_valid = 1'b0;
  logic [5:0]  cr_stream = '0;
  logic [7:0]  cr_count = '0;
  wire         cr_ready;

  wire  [63:0] pw_data;
  wire         pw_sop;
  wire         pw_eop;
  wire         pw_empty;
  wire         pw_valid;
  logic        pw_ready = 1'b0;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  logic        mbist_start = 1'b0;
  wire         mbist_done;
  wire  [15:0] mbist_fail;

  teide_sgw dut (
    .core_clk    (core_clk),
    .pcie_clk    (pcie_clk),
    .core_rst_n  (core_rst_n),
    .pcie_rst_n  (pcie_rst_n),
    .ing_tdata   (ing_tdata),
    .ing_tkeep   (ing_tkeep),
    .ing_tuser   (ing_tuser),
    .ing_tlast   (ing_tlast),
    .ing_tvalid  (ing_tvalid),
    .ing_tready  (ing_tready),
    .vd_valid    (vd_valid),
    .vd_stream   (vd_stream),
    .vd_code     (vd_code),
    .cr_valid    (cr_valid),
    .cr_stream   (cr_stream),
    .cr_count    (cr_count),
    .cr_ready    (cr_ready),
    .pw_data     (pw_data),
    .pw_sop      (pw_sop),
    .pw_eop      (pw_eop),
    .pw_empty    (pw_empty),
    .pw_valid    (pw_valid),
    .pw_ready    (pw_ready),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // Run settings

  string       test_name = "workload";
  int          seed = 1;
  real         core_period = 8.474;
  real         pcie_period = 8.0;
  tb_random    rng;

  int          errors = 0;
  int          error_lines = 0;
  bit          trace = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (error_lines < 60) begin
      error_lines++;
      $display("ERROR %0.1f ns: %s", $realtime, message);
    end else if (error_lines == 60) begin
      error_lines++;
      $display("ERROR further errors are counted but not printed");
    end
  endfunction

  // Printed even past the cap, since the errors a directed case causes can
  // use up the printed lines before its own finding
  function automatic void fail_case(string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.1f ns: %s", $realtime, message);
  endfunction

  // Clocks

  initial begin : core_clock
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : pcie_clock
    #(1.3);
    forever begin
      #(pcie_period / 2.0);
      pcie_clk = ~pcie_clk;
    end
  end

  // Reference model of the configuration and per-stream state

  bit          ref_enable [64];
  logic [7:0]  ref_quota [64];
  logic [31:0] ref_data_id [64];
  logic [15:0] ref_max_delta [64];
  logic [15:0] ref_timeout [64];
  bit          ref_valid [64];
  logic [15:0] ref_last_counter [64];
  longint      ref_last_cycle [64];
  tb_ring      ref_ring [64];
  logic [31:0] ref_config_id = '0;
  bit          ref_config_valid = 1'b0;
  logic [15:0] ref_config_last = '0;

  tb_ring      rings [$];
  int          ring_sequence = 0;

  // Admission bounds. Counts are upper bounds: a frame is held from its first
  // beat until its slot header reaches the host or it is refused.
  int          entries_low = 16;
  int          held_frames = 0;
  int          held_pages = 0;
  int          held_stream_frames [64];
  int          held_stream_pages [64];
  int          admitted_total [64];

  typedef struct {
    realtime     time_ns;
    int          count;
  } credit_record_t;

  credit_record_t credit_log [64][$];

  // Host side

  tb_frame     arrivals [64][$];
  logic [31:0] host_memory [logic [63:0]];
  int          host_credit [64];
  int          host_slack [64];
  bit          auto_credit [64];
  int          credit_delay = 20;
  int          slots_done = 0;
  int          slots_aborted = 0;
  int          frames_lost = 0;
  int          restarts = 0;
  realtime     last_arrival_ns = 0;

  typedef struct {
    logic [5:0]  stream;
    int          count;
    realtime     due_ns;
  } credit_item_t;

  credit_item_t credit_due [$];
  credit_item_t credit_queue [$];
  credit_item_t credit_retry [$];

  // Host's own copy of what it configured

  logic [31:0] host_data_id [64];
  logic [15:0] host_max_delta [64];
  logic [15:0] host_timeout [64];
  logic [7:0]  host_quota [64];
  int          host_ring_log2 [64];
  bit          host_ring_high [64];
  logic [15:0] host_counter [64];
  logic [31:0] host_config_id = '0;
  logic [15:0] host_config_counter = '0;
  int          ring_region = 0;

  // Ingress driver and verdict queue

  tb_frame     send_queue [$];
  tb_frame     tx;
  int          tx_beat = 0;
  int          tx_pause = 0;
  longint      tx_last_end = -100;
  int          drive_tail = -1;
  bit          random_keep = 1'b0;
  bit          traffic_on = 1'b0;
  int          traffic_streams [$];
  int          traffic_size = SIZE_MIX;
  int          traffic_vlan = 50;
  int          frame_sequence = 0;

  tb_frame     verdict_queue [$];
  int          code_histogram [16];
  int          latency_max = 0;
  bit          no_room_is_error = 1'b0;

  // Core domain state seen by the checks

  longint      cyc = 0;
  int          core_low = 0;
  longint      core_fall = 1;
  longint      core_rise = -1;
  bit          core_wait_ready = 1'b1;
  longint      core_ready_deadline = 1000;
  int          core_reset_kind = JOINT;
  bit          joint_pending = 1'b0;
  longint      last_first = -100;
  longint      last_tlast = -100;
  bit          in_frame = 1'b0;
  int          ready_errors = 0;
  bit          refused = 1'b0;
  longint      mbist_sample = -1;
  realtime     core_reset_from_ns = 0;
  realtime     core_reset_until_ns = 1.0e12;

  bit          measuring = 1'b0;
  longint      offered_cycles = 0;
  longint      accepted_beats = 0;
  longint      verdicts_seen = 0;

  // Pcie domain state

  longint      pcyc = 0;
  int          pcie_low = 0;
  longint      pcie_fall = 1;
  longint      pcie_rise = -1;
  int          pcie_reset_kind = JOINT;
  bit          pw_prev_valid = 1'b0;
  bit          pw_prev_ready = 1'b0;
  logic [66:0] pw_prev_beat = '0;
  logic [2:0]  ready_history = '0;
  int          pw_mode = PW_HIGH;
  int          ready_percent = 70;
  int          burst_left = 0;
  bit          burst_high = 1'b1;
  int          sweep_turn [2][TLP_MAX_BEATS + 1];
  int          sweep_target = -1;
  bit          eop_taken = 1'b0;
  bit          credit_busy = 1'b0;
  logic [5:0]  credit_stream_driven = '0;
  int          credit_count_driven = 0;
  bit          pcie_refused = 1'b0;
  realtime     mbist_start_ns = 0;
  realtime     last_credit_ns = -1.0;

  bit          tlp_active = 1'b0;
  realtime     last_beat_ns = 0;
  logic [31:0] tlp_words [$];
  longint      tlps_seen = 0;

  // Open TLP, beat by beat
  int          tlp_beats = 0;
  int          tlp_total = 0;
  int          tlp_header = 0;
  int          tlp_length = 0;
  logic [63:0] tlp_address = '0;
  tb_frame     tlp_frame;
  logic [63:0] tlp_slot = '0;
  int          tlp_slot_count = 0;
  bit          tlp_reported = 1'b0;
  logic [66:0] last_taken = '0;
  bit          last_taken_valid = 1'b0;

  // pw_ready low seen at each beat position
  int          low_at_beat [TLP_MAX_BEATS];
  int          low_at_sop = 0;
  int          low_at_eop = 0;
  int          low_after_eop = 0;
  int          low_at_start = 0;
  int          single_high_taken = 0;
  int          single_low_at_beat [TLP_MAX_BEATS];
  int          single_low_at_eop = 0;
  int          single_low_after_eop = 0;
  int          position_before = -1;
  bit          eop_before = 1'b0;
  bit          after_eop_before = 1'b0;
  longint      beats_taken = 0;
  longint      beats_compared = 0;

  tb_frame     slot_frame;
  tb_ring      slot_ring;
  logic [63:0] slot_next = '0;
  bit          slot_resend = 1'b0;
  bit          slot_must_restart = 1'b0;
  bit          slot_may_restart = 1'b0;
  tb_frame     last_done;
  bit          resend_window = 1'b0;
  realtime     resend_since_ns = 0;

  function automatic void init_model();
    for (int s = 0; s < 64; s++) begin
      ref_enable[s] = 0;
      ref_quota[s] = 0;
      ref_data_id[s] = 0;
      ref_max_delta[s] = 0;
      ref_timeout[s] = 0;
      ref_valid[s] = 0;
      ref_last_counter[s] = 0;
      ref_last_cycle[s] = 0;
      held_stream_frames[s] = 0;
      held_stream_pages[s] = 0;
      admitted_total[s] = 0;
      host_credit[s] = 0;
      host_slack[s] = 0;
      auto_credit[s] = 1;
      host_data_id[s] = 0;
      host_max_delta[s] = 1;
      host_timeout[s] = 0;
      host_quota[s] = 0;
      host_ring_log2[s] = 4;
      host_ring_high[s] = 0;
      host_counter[s] = 0;
    end
    for (int c = 0; c < 16; c++) code_histogram[c] = 0;
    for (int k = 0; k < TLP_MAX_BEATS; k++) begin
      low_at_beat[k] = 0;
      single_low_at_beat[k] = 0;
    end
    for (int n = 0; n <= TLP_MAX_BEATS; n++) begin
      sweep_turn[0][n] = 0;
      sweep_turn[1][n] = 0;
    end
  endfunction

  // Reference: verdict of a frame

  function automatic int timeout_state(longint gap, logic [15:0] limit);
    longint low_ticks;
    longint high_ticks;
    // the tick phase is unknown, so a gap can read as either neighbour
    low_ticks = (gap - 2) / 1024;
    high_ticks = (gap + 2 + 1023) / 1024;
    if (low_ticks > limit) return 2;
    if (high_ticks > limit) return 1;
    return 0;
  endfunction

  function automatic bit admission_sure(tb_frame f);
    if (!f.snap_valid) return 0;
    if (!f.snap_entries_ok || !f.snap_pages_ok) return 0;
    if (f.snap_stream_pages >= ref_quota[f.stream]) return 0;
    return f.snap_cover_ok || f.snap_share_ok;
  endfunction

  function automatic logic [15:0] allowed_codes(tb_frame f, output logic [3:0] e2e);
    logic [31:0] want_id;
    logic [15:0] window;
    logic [15:0] limit;
    bit          valid;
    logic [15:0] last;
    longint      last_cycle;
    logic [15:0] delta;
    logic [15:0] mask;
    bit          maybe_timeout;
    if (f.config_frame) begin
      want_id = ref_config_id;
      window = 15;
      limit = 0;
      valid = ref_config_valid;
      last = ref_config_last;
      last_cycle = 0;
    end else begin
      want_id = ref_data_id[f.stream];
      window = ref_max_delta[f.stream];
      limit = ref_timeout[f.stream];
      valid = ref_valid[f.stream];
      last = ref_last_counter[f.stream];
      last_cycle = ref_last_cycle[f.stream];
    end
    maybe_timeout = 0;
    e2e = CODE_PASS;
    delta = f.counter - last;
    if (f.truncated) e2e = CODE_TRUNCATED;
    else if (f.length_bad) e2e = CODE_LENGTH_ERROR;
    else if (!f.crc_ok) e2e = CODE_CRC_ERROR;
    else if (f.data_id != want_id) e2e = CODE_DATA_ID_ERROR;
    else if (valid && delta == 0) e2e = CODE_REPEAT;
    else if (valid && delta > window) e2e = CODE_JUMP;
    else if (valid && limit != 0) begin
      case (timeout_state(cyc - last_cycle, limit))
        2: e2e = CODE_TIMEOUT;
        1: maybe_timeout = 1;
        default: ;
      endcase
    end
    mask = '0;
    if (f.config_frame) begin
      mask[(e2e == CODE_PASS && f.records_ok) ? CODE_APPLIED : CODE_REJECTED] = 1;
      // ring records that find the queue full reject the frame
      if (f.queue_may_fill) mask[CODE_REJECTED] = 1;
    end else if (!ref_enable[f.stream]) begin
      mask[CODE_UNCONFIGURED] = 1;
    end else begin
      if (!f.must_no_room) begin
        mask[e2e] = 1;
        if (maybe_timeout) mask[CODE_TIMEOUT] = 1;
      end
      if (f.must_no_room || (!f.must_admit && !admission_sure(f))) mask[CODE_NO_ROOM] = 1;
    end
    return mask;
  endfunction

  function automatic string mask_names(logic [15:0] mask);
    string text;
    text = "";
    for (int c = 0; c < 16; c++) begin
      if (mask[c]) text = {text, (text == "") ? "" : " or ", code_name(c[3:0])};
    end
    return text;
  endfunction

  function automatic tb_ring make_ring(logic [5:0] stream, logic [63:0] value);
    tb_ring ring;
    ring = new;
    ring.id = ring_sequence++;
    ring.stream = stream;
    ring.base = {value[63:11], 11'd0};
    ring.size = 1 << value[10:8];
    ring.count = value[7:0];
    rings.push_back(ring);
    return ring;
  endfunction

  function automatic void apply_records(tb_frame f);
    logic [7:0]  target;
    logic [5:0]  index;
    logic [63:0] value;
    for (int r = 0; r < f.record_count(); r++) begin
      target = f.record_target(r);
      index = f.record_index(r);
      value = f.record_value(r);
      case (target)
        8'd1: begin
          ref_data_id[index] = value[31:0];
          ref_max_delta[index] = value[47:32];
          ref_timeout[index] = value[63:48];
          ref_valid[index] = 0;
        end
        8'd2: ref_ring[index] = make_ring(index, value);
        8'd3: begin
          ref_quota[index] = value[7:0];
          ref_enable[index] = value[8];
          ref_valid[index] = 0;
        end
        8'd4: ref_config_id = value[31:0];
        default: ;
      endcase
    end
  endfunction

  // Admission bookkeeping

  function automatic int credit_floor(logic [5:0] stream);
    int total;
    total = 0;
    foreach (credit_log[stream][i]) begin
      // a credit reaches the counter about five cycles after it is taken
      if (credit_log[stream][i].time_ns < $realtime - 30.0 * core_period) begin
        total += credit_log[stream][i].count;
      end
    end
    return total;
  endfunction

  function automatic void take_snapshot(tb_frame f);
    logic [5:0] s;
    s = f.stream;
    f.snap_valid = 1;
    f.snap_entries_ok = held_frames < entries_low;
    f.snap_pages_ok = held_pages + 6 <= PAGES;
    f.snap_share_ok = 2 * held_frames < entries_low && held_pages <= 58;
    f.snap_stream_pages = held_stream_pages[s];
    f.snap_cover_ok = held_stream_frames[s] < credit_floor(s) - admitted_total[s];
    f.counted = 1;
    held_frames++;
    held_pages += f.pages();
    held_stream_frames[s]++;
    held_stream_pages[s] += f.pages();
    admitted_total[s]++;
  endfunction

  function automatic void release_count(tb_frame f);
    if (!f.counted) return;
    f.counted = 0;
    held_frames--;
    held_pages -= f.pages();
    held_stream_frames[f.stream]--;
    held_stream_pages[f.stream] -= f.pages();
  endfunction

  // Verdict handling

  function automatic void take_verdict(tb_frame f, logic [5:0] stream, logic [3:0] code);
    logic [15:0] mask;
    logic [3:0]  e2e;
    int          latency;
    f.verdict_seen = 1;
    f.code = code;
    verdicts_seen++;
    latency = int'(cyc - f.cut_cycle);
    if (latency > latency_max) latency_max = latency;
    if (latency != 5) begin
      fail($sformatf("verdict of %s came %0d cycles after its last beat, not 5", f.describe(), latency));
    end
    if (stream != f.tuser[5:0]) begin
      fail($sformatf("vd_stream %0d for %s", stream, f.describe()));
    end
    mask = allowed_codes(f, e2e);
    if (f.want >= 0 && !mask[f.want]) begin
      fail($sformatf("bench: scenario wants %s for %s but the reference allows %s",
                     code_name(f.want[3:0]), f.describe(), mask_names(mask)));
    end
    if (!mask[code]) begin
      fail($sformatf("verdict %s for %s, expected %s", code_name(code), f.describe(), mask_names(mask)));
    end else if (f.want >= 0 && code != f.want[3:0]) begin
      fail($sformatf("verdict %s for %s, scenario expects %s", code_name(code), f.describe(),
                     code_name(f.want[3:0])));
    end
    code_histogram[code]++;
    if (trace) $display("trace %0.1f ns: verdict %s for %s, P %0d", $realtime, code_name(code), f.describe(), f.payload);
    if (no_room_is_error && code == CODE_NO_ROOM) begin
      fail($sformatf("%s dropped with NO_ROOM", f.describe()));
    end

    if (f.config_frame) begin
      if (e2e == CODE_PASS || e2e == CODE_JUMP) begin
        ref_config_valid = 1;
        ref_config_last = f.counter;
      end
      if (code == CODE_APPLIED) apply_records(f);
      return;
    end

    if (code == CODE_PASS || code == CODE_JUMP || code == CODE_TIMEOUT) begin
      ref_valid[f.stream] = 1;
      ref_last_counter[f.stream] = f.counter;
      ref_last_cycle[f.stream] = cyc;
    end
    if (code == CODE_UNCONFIGURED || code == CODE_NO_ROOM) begin
      release_count(f);
      admitted_total[f.stream]--;
    end
    if (code_stored(code)) begin
      f.ring = ref_ring[f.stream];
      arrivals[f.stream].push_back(f);
    end
  endfunction

  function automatic void verdict_step();
    tb_frame f;
    // outputs mean nothing until the reset has acted
    if (cyc < 4) return;
    if (vd_valid) begin
      if (verdict_queue.size() == 0) begin
        fail($sformatf("vd_valid with no frame waiting (stream %0d, %s)", vd_stream, code_name(vd_code)));
      end else begin
        f = verdict_queue.pop_front();
        take_verdict(f, vd_stream, vd_code);
      end
    end
    // a verdict more than four cycles late is taken as missing
    while (verdict_queue.size() > 0 && verdict_queue[0].due_cycle + 4 < cyc) begin
      f = verdict_queue.pop_front();
      if (!f.verdict_optional) fail($sformatf("no verdict for %s", f.describe()));
    end
  endfunction

  // Core reset model

  function automatic void core_pin_fall();
    foreach (verdict_queue[i]) begin
      if (verdict_queue[i].due_cycle >= cyc) verdict_queue[i].verdict_optional = 1;
    end
    drive_tail = (tx != null) ? rng.range(0, 3) : -1;
    send_queue.delete();
  endfunction

  function automatic int uncertain_count(int stream);
    int total;
    total = 0;
    foreach (arrivals[stream][i]) if (arrivals[stream][i].uncertain) total++;
    return total;
  endfunction

  function automatic void core_logic_reset();
    int recent;
    while (verdict_queue.size() > 0 && verdict_queue[verdict_queue.size() - 1].due_cycle >= cyc) begin
      void'(verdict_queue.pop_back());
    end
    for (int s = 0; s < 64; s++) begin
      ref_enable[s] = 0;
      ref_quota[s] = 0;
      ref_valid[s] = 0;
      held_stream_frames[s] = 0;
      held_stream_pages[s] = 0;
      admitted_total[s] = 0;
      recent = 0;
      foreach (credit_log[s][i]) begin
        if (credit_log[s][i].time_ns > $realtime - 40.0 * core_period) recent += credit_log[s][i].count;
      end
      credit_log[s].delete();
      foreach (arrivals[s][i]) begin
        arrivals[s][i].uncertain = 1;
        arrivals[s][i].counted = 0;
      end
      host_credit[s] = 0;
      host_slack[s] = uncertain_count(s) + recent;
    end
    ref_config_id = 0;
    ref_config_valid = 0;
    held_frames = 0;
    held_pages = 0;
    last_first = -100;
    last_tlast = -100;
    in_frame = 0;
    refused = 0;
    mbist_sample = -1;
    core_wait_ready = 1;
    core_ready_deadline = 64'h7FFF_FFFF_FFFF;
    core_reset_from_ns = $realtime;
    core_reset_until_ns = 1.0e12;
    if (core_reset_kind == JOINT) joint_pending = 1;
  endfunction

  function automatic void drop_uncertain();
    for (int s = 0; s < 64; s++) begin
      for (int i = arrivals[s].size() - 1; i >= 0; i--) begin
        if (arrivals[s][i].uncertain && !(slot_frame != null && slot_frame == arrivals[s][i])) begin
          frames_lost++;
          arrivals[s].delete(i);
        end
      end
    end
  endfunction

  function automatic void core_reset_step();
    if (!core_rst_n) begin
      if (core_low == 0) begin
        core_fall = cyc;
        core_pin_fall();
      end
      core_low++;
      if (core_low == 4) core_logic_reset();
    end else if (core_low != 0) begin
      core_low = 0;
      core_rise = cyc;
      core_ready_deadline = cyc + 3 + ((core_reset_kind == LONE) ? 6 : 160);
      core_reset_until_ns = $realtime + 2.0 * core_period;
    end
  endfunction

  function automatic bit core_in_reset();
    if (cyc < core_fall + 3) return 0;
    return core_low != 0 || cyc <= core_rise + 3;
  endfunction

  // Ingress checks

  function automatic void ready_step();
    bit expected;
    if (cyc < 4) return;
    if (core_in_reset()) begin
      if (ing_tready) fail("ing_tready high while the core domain is in reset");
      if (vd_valid) fail("vd_valid high while the core domain is in reset");
      return;
    end
    if (core_low != 0) return;
    if (refused) begin
      if (cyc >= mbist_sample + 4 && ing_tready) fail("ing_tready high after mbist_start");
      return;
    end
    if (core_wait_ready) begin
      if (!ing_tready) begin
        if (cyc > core_ready_deadline) begin
          fail($sformatf("ing_tready still low %0d cycles after core_rst_n rose", cyc - core_rise));
          core_wait_ready = 0;
        end
        return;
      end
      core_wait_ready = 0;
      if (joint_pending) begin
        joint_pending = 0;
        drop_uncertain();
      end
    end
    expected = in_frame ? 1'b1 : (cyc >= last_tlast + 2 && cyc >= last_first + 9);
    if (ing_tready !== expected && ready_errors < 10) begin
      ready_errors++;
      fail($sformatf("ing_tready %0b, expected %0b (%0s, %0d cycles since the last first beat, %0d since the last tlast)",
                     ing_tready, expected, in_frame ? "inside a frame" : "between frames",
                     cyc - last_first, cyc - last_tlast));
    end
  endfunction

  function automatic void accept_step();
    bit accepted;
    accepted = ing_tvalid && ing_tready;
    if (measuring && ing_tvalid) begin
      offered_cycles++;
      if (accepted) accepted_beats++;
    end
    if (!accepted || tx == null) return;
    if (tx_beat == 0) begin
      tx.first_cycle = cyc;
      last_first = cyc;
      in_frame = 1;
      if (!tx.config_frame) take_snapshot(tx);
    end
    if (tx_beat == tx.cut_index && core_low == 0) begin
      tx.cut_cycle = cyc;
      tx.due_cycle = cyc + 5;
      verdict_queue.push_back(tx);
    end
    if (tx_beat == tx.beats - 1) begin
      last_tlast = cyc;
      tx_last_end = cyc;
      in_frame = 0;
      tx = null;
      drive_tail = -1;
    end else begin
      tx_beat++;
      tx_pause = tx.beat_gap;
    end
  endfunction

  // Ingress driver

  function automatic void drive_beat();
    logic [63:0] data;
    logic [7:0]  keep;
    int          index;
    int          last_bytes;
    bit          last;
    for (int lane = 0; lane < 8; lane++) begin
      index = 8 * tx_beat + lane;
      data[8 * lane +: 8] = (index < tx.octets.size()) ? tx.octets[index] : rng.range(0, 255);
    end
    last = tx_beat == tx.beats - 1;
    last_bytes = tx.octets.size() - 8 * tx_beat;
    if (last) keep = 8'((1 << last_bytes) - 1);
    else keep = random_keep ? 8'(rng.range(0, 255)) : 8'hFF;
    ing_tvalid <= 1'b1;
    ing_tdata <= data;
    ing_tkeep <= keep;
    ing_tlast <= last;
    ing_tuser <= (tx_beat == 0 || !random_keep) ? tx.tuser : 8'(rng.range(0, 255));
  endfunction

  function automatic void drive_idle();
    ing_tvalid <= 1'b0;
    ing_tdata <= {rng.bits32(), rng.bits32()};
    ing_tkeep <= 8'(rng.range(0, 255));
    ing_tuser <= 8'(rng.range(0, 255));
    ing_tlast <= rng.chance(50);
  endfunction

  function automatic void drive_step();
    if (drive_tail == 0) begin
      tx = null;
      drive_tail = -1;
      tx_last_end = -100;
    end else if (drive_tail > 0) begin
      drive_tail--;
    end
    if (tx == null && send_queue.size() > 0 && cyc >= 4) begin
      if (cyc + 1 >= tx_last_end + send_queue[0].gap + 1 && cyc + 1 >= send_queue[0].not_before) begin
        tx = send_queue.pop_front();
        tx.first_cycle = -1;
        tx_beat = 0;
        tx_pause = 0;
      end
    end
    if (tx != null && tx_pause > 0) begin
      tx_pause--;
      drive_idle();
    end else if (tx != null) begin
      drive_beat();
    end else begin
      drive_idle();
    end
  endfunction

  // MBIST port checks

  function automatic void mbist_step();
    if (mbist_start && mbist_sample < 0 && !core_in_reset()) begin
      mbist_sample = cyc;
      refused = 1;
      pcie_refused = 1;
      mbist_start_ns = $realtime;
    end
  endfunction

  function automatic void core_step();
    cyc++;
    core_reset_step();
    mbist_step();
    ready_step();
    accept_step();
    verdict_step();
    if (traffic_on && send_queue.size() < 2) send(traffic_frame());
    drive_step();
  endfunction

  always @(posedge core_clk) core_step();

  // Pcie side: TLPs into host memory

  function automatic tb_ring find_ring(logic [63:0] address);
    foreach (rings[i]) if (rings[i].holds(address)) return rings[i];
    return null;
  endfunction

  function automatic tb_frame match_slot(tb_ring ring, logic [63:0] address);
    int s;
    tb_frame f;
    logic [63:0] first;
    s = ring.stream;
    if (trace) $display("trace %0.1f ns: slot starts at 0x%0h, ring %0d count %0d", $realtime, address, ring.id, ring.count);
    while (arrivals[s].size() > 0) begin
      f = arrivals[s][0];
      first = ring.slot_address() + 2040 - 8 * f.words();
      // A frame in doubt must also match its first payload word (or zeros of a
      // completion), since the next frame of its stream can take the same slot.
      if (f.ring == ring && address == first && (!f.uncertain || f.words() == 0 || opens_slot(f, address))) return f;
      // a frame cut by a core reset before any of it was sent: the slot may
      // be completed with its header alone
      if (f.uncertain && f.ring == ring && address == ring.slot_address() + 2040) begin
        f.cut_short = 1;
        return f;
      end
      if (!f.uncertain) begin
        fail($sformatf("slot write at 0x%0h for stream %0d, expected %s at 0x%0h (ring %0d, count %0d)",
                       address, s, f.describe(), first, ring.id, ring.count));
        // Resynchronise on the frame and write count the slot fits, so that
        // one fault is reported once: frames before it are missing and a
        // count that moved on means slots were written for nothing.
        for (int skip = 0; skip <= 3; skip++) begin
          for (int i = 0; i < arrivals[s].size(); i++) begin
            if (arrivals[s][i].ring == ring && address ==
                ring.base + 64'((ring.count + skip) % ring.size) * 2048 + 2040 - 8 * arrivals[s][i].words()) begin
              if (skip > 0) fail($sformatf("stream %0d: write count moved from %0d to %0d", s, ring.count,
                                           (ring.count + skip) % 256));
              ring.count = (ring.count + skip) % 256;
              f = arrivals[s][i];
              repeat (i) begin
                fail($sformatf("%s (%s) missing: the slot went to %s", arrivals[s][0].describe(),
                               code_name(arrivals[s][0].code), f.describe()));
                release_count(arrivals[s][0]);
                void'(arrivals[s].pop_front());
              end
              return arrivals[s][0];
            end
          end
        end
        return null;
      end
      // lost in a reset: everything after it in its stream is lost too
      lose_frame(f);
      void'(arrivals[s].pop_front());
    end
    fail($sformatf("slot write at 0x%0h for stream %0d with no frame outstanding", address, s));
    return null;
  endfunction

  function automatic bit opens_slot(tb_frame f, logic [63:0] address);
    logic [31:0] word;
    logic [31:0] expected;
    word = host_memory[address];
    for (int i = 0; i < 4; i++) expected[8 * i +: 8] = f.slot_byte(i);
    return word == expected || word == 0;
  endfunction

  // A frame lost in a lone reset never used its slot, so the host gives the
  // credit back. After a joint reset the ring is configured afresh instead.
  function automatic void lose_frame(tb_frame f);
    credit_item_t item;
    frames_lost++;
    if (auto_credit[f.stream] && f.ring == ref_ring[f.stream]) begin
      item.stream = f.stream;
      item.count = 1;
      item.due_ns = $realtime;
      credit_due.push_back(item);
    end
  endfunction

  function automatic logic [7:0] memory_byte(logic [63:0] address);
    logic [31:0] word;
    if (!host_memory.exists({address[63:2], 2'b00})) return 8'hxx;
    word = host_memory[{address[63:2], 2'b00}];
    return word[8 * address[1:0] +: 8];
  endfunction

  function automatic void check_slot(tb_frame f, bit repeat_write);
    logic [63:0] header;
    logic [63:0] slot;
    logic [63:0] start;
    logic [3:0]  code;
    logic [7:0]  got;
    int          bytes;
    int          first_bad;
    int          bad;
    slot = f.slot;
    header = {host_memory[slot + 2044], host_memory[slot + 2040]};
    if (trace) begin
      $display("trace %0.1f ns: slot 0x%0h count %0d for %s, header 0x%016h%s", $realtime, slot, f.slot_count,
               f.describe(), header, repeat_write ? ", again" : "");
    end
    code = header[43:40];
    bytes = 8 * f.words();
    start = slot + 2040 - bytes;
    if (header[15:11] != 0 || header[39:38] != 0 || header[47:45] != 0 || header[63:56] != 0) begin
      fail($sformatf("slot header 0x%016h of %s has reserved bits set", header, f.describe()));
    end
    if (header[37:32] != f.stream) begin
      fail($sformatf("slot header stream %0d for %s", header[37:32], f.describe()));
    end
    if (header[55:48] != 8'(f.slot_count)) begin
      fail($sformatf("slot header write count %0d for %s, expected %0d", header[55:48], f.describe(),
                     f.slot_count % 256));
    end
    if (f.cut_short && code != CODE_ABORTED) begin
      fail($sformatf("slot of %s completed early with code %s, not ABORTED", f.describe(), code_name(code)));
    end
    if (code == CODE_ABORTED) begin
      if (!f.uncertain) fail($sformatf("ABORTED slot for %s without a core reset", f.describe()));
      if (!repeat_write) slots_aborted++;
      if (f.cut_short) return;
      first_bad = bytes;
      for (int i = 0; i < bytes; i++) begin
        if (memory_byte(start + i) !== f.slot_byte(i)) begin
          first_bad = i;
          break;
        end
      end
      for (int i = first_bad; i < bytes; i++) begin
        if (memory_byte(start + i) !== 8'h00) begin
          fail($sformatf("ABORTED slot of %s: byte %0d is 0x%0h, neither the frame's nor zero",
                         f.describe(), i, memory_byte(start + i)));
          break;
        end
      end
      return;
    end
    if (header[10:0] != 11'(f.payload)) begin
      fail($sformatf("slot header length %0d for %s, expected %0d", header[10:0], f.describe(), f.payload));
    end
    // a runt reports its counter as zero
    if (header[31:16] != (f.runt ? 16'h0000 : f.counter)) begin
      fail($sformatf("slot header counter 0x%0h for %s, expected 0x%0h", header[31:16], f.describe(),
                     f.runt ? 16'h0000 : f.counter));
    end
    if (code != f.code) begin
      fail($sformatf("slot header code %s for %s, its verdict was %s", code_name(code), f.describe(),
                     code_name(f.code)));
    end
    if (!f.runt && header[44] != f.crc_ok) begin
      fail($sformatf("slot header recheck %0b for %s, expected %0b", header[44], f.describe(), f.crc_ok));
    end
    bad = 0;
    for (int i = 0; i < bytes; i++) begin
      got = memory_byte(start + i);
      if (got !== f.slot_byte(i)) begin
        if (bad == 0) begin
          fail($sformatf("slot of %s: payload byte %0d is 0x%0h, expected 0x%0h (P %0d)", f.describe(), i,
                         got, f.slot_byte(i), f.payload));
        end
        bad++;
      end
    end
  endfunction

  function automatic void slot_complete();
    tb_frame f;
    credit_item_t item;
    f = slot_frame;
    slot_frame = null;
    last_done = f;
    f.done_time_ns = $realtime;
    last_arrival_ns = $realtime;
    if (slot_resend) begin
      check_slot(f, 1);
      return;
    end
    check_slot(f, 0);
    slots_done++;
    f.arrived = 1;
    slot_ring.count = (slot_ring.count + 1) % 256;
    if (arrivals[f.stream].size() > 0 && arrivals[f.stream][0] == f) void'(arrivals[f.stream].pop_front());
    else fail($sformatf("bench: %s finished but is not at the head of its stream", f.describe()));
    release_count(f);
    if (auto_credit[f.stream]) begin
      item.stream = f.stream;
      item.count = 1;
      item.due_ns = $realtime + rng.range(0, credit_delay) * pcie_period;
      credit_due.push_back(item);
    end
  endfunction

  function automatic void slot_tlp(logic [63:0] address, int length);
    tb_ring ring;
    int remaining;
    int boundary;
    // taken as a joint reset: the slot in progress is abandoned
    if (slot_frame != null && slot_may_restart && !slot_must_restart && address != slot_frame.first_address &&
        address != slot_next && !(slot_frame.uncertain && address == slot_frame.slot + 2040 && slot_next < address)) begin
      slot_frame = null;
      slot_may_restart = 0;
      resend_window = 0;
    end
    if (slot_frame == null) begin
      if (resend_window && last_done != null && address == last_done.first_address &&
          last_done.done_time_ns >= resend_since_ns) begin
        // the former sends the frame again after a pcie reset
        slot_frame = last_done;
        slot_ring = last_done.ring;
        slot_resend = 1;
        restarts++;
      end else begin
        ring = find_ring(address);
        if (ring == null) begin
          fail($sformatf("TLP to 0x%0h, outside every ring", address));
          resend_window = 0;
          return;
        end
        slot_frame = match_slot(ring, address);
        if (slot_frame == null) begin
          resend_window = 0;
          return;
        end
        slot_ring = ring;
        slot_resend = 0;
        slot_frame.slot = ring.slot_address();
        slot_frame.slot_count = ring.count;
        slot_frame.first_address = address;
        host_credit[ring.stream]--;
        if (host_credit[ring.stream] < -host_slack[ring.stream]) begin
          fail($sformatf("stream %0d wrote a slot without ring credit", ring.stream));
          host_credit[ring.stream] = 0;
        end
      end
      slot_next = slot_frame.first_address;
    end else if ((slot_must_restart || slot_may_restart) && address == slot_frame.first_address) begin
      slot_next = slot_frame.first_address;
      restarts++;
    end else if (slot_frame.uncertain && address == slot_frame.slot + 2040 && slot_next < address) begin
      // completed after a core reset with the header alone
      slot_frame.cut_short = 1;
      slot_next = address;
    end else if (slot_must_restart) begin
      fail($sformatf("after a pcie reset the TLP went to 0x%0h, not back to the start 0x%0h of %s",
                     address, slot_frame.first_address, slot_frame.describe()));
    end
    slot_must_restart = 0;
    slot_may_restart = 0;
    resend_window = 0;
    if (address != slot_next) begin
      fail($sformatf("TLP at 0x%0h, expected 0x%0h next for %s", address, slot_next, slot_frame.describe()));
    end
    remaining = int'((slot_frame.slot + 2048 - address) / 4);
    boundary = int'((256 - address[7:0]) / 4);
    if (length != ((remaining < boundary) ? remaining : boundary)) begin
      fail($sformatf("TLP at 0x%0h of %s has %0d DWs, expected %0d", address, slot_frame.describe(), length,
                     (remaining < boundary) ? remaining : boundary));
    end
    slot_next = address + 4 * length;
    if (slot_next >= slot_frame.slot + 2048) slot_complete();
  endfunction

  function automatic void take_tlp();
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [63:0] address;
    int          header_words;
    int          length;
    dw0 = tlp_words[0];
    dw1 = tlp_words[1];
    tlps_seen++;
    if (dw0[31:29] == 3'b010) header_words = 3;
    else if (dw0[31:29] == 3'b011) header_words = 4;
    else begin
      fail($sformatf("TLP with Fmt %03b", dw0[31:29]));
      return;
    end
    length = (dw0[9:0] == 0) ? 1024 : int'(dw0[9:0]);
    if (dw0[28:10] != 0) fail($sformatf("TLP DW0 0x%08h: Type or attribute bits set", dw0));
    if (dw1 != {24'd0, (length == 1) ? 4'b0000 : 4'b1111, 4'b1111}) begin
      fail($sformatf("TLP DW1 0x%08h, expected requester, tag zero and byte enables 0x%02h", dw1,
                     (length == 1) ? 8'h0F : 8'hFF));
    end
    if (tlp_words.size() != header_words + length) begin
      fail($sformatf("TLP of Length %0d with a %0d-DW header carried %0d DWs", length, header_words,
                     tlp_words.size()));
      return;
    end
    if (header_words == 3) begin
      address = {32'd0, tlp_words[2]};
    end else begin
      address = {tlp_words[2], tlp_words[3]};
      if (tlp_words[2] == 0) fail("4DW TLP header for an address below 4 GB");
    end
    if (address[1:0] != 0) fail($sformatf("TLP address 0x%0h has bits 1:0 set", address));
    address[1:0] = 2'b00;
    for (int i = 0; i < length; i++) host_memory[address + 4 * i] = tlp_words[header_words + i];
    slot_tlp(address, length);
  endfunction

  // Frame whose slot a TLP writes, or null where a reset leaves it in doubt
  // (the slot checks judge those)
  function automatic tb_frame tlp_target(logic [63:0] address, output logic [63:0] slot, output int count);
    tb_ring ring;
    tb_frame f;
    slot = '0;
    count = 0;
    if (slot_must_restart || slot_may_restart || resend_window) return null;
    if (slot_frame != null) begin
      if (slot_frame.uncertain || address != slot_next) return null;
      slot = slot_frame.slot;
      count = slot_frame.slot_count;
      return slot_frame;
    end
    ring = find_ring(address);
    if (ring == null || arrivals[ring.stream].size() == 0) return null;
    f = arrivals[ring.stream][0];
    if (f.uncertain || f.ring != ring) return null;
    slot = ring.slot_address();
    if (address != slot + 2040 - 8 * f.words()) return null;
    count = ring.count;
    return f;
  endfunction

  // One DW of a slot as the host must receive it
  function automatic logic [31:0] slot_word(tb_frame f, logic [63:0] slot, int count, logic [63:0] address,
                                            output logic [31:0] mask);
    logic [63:0] header;
    logic [31:0] word;
    int          offset;
    int          start;
    offset = int'(address - slot);
    start = 2040 - 8 * f.words();
    mask = '1;
    if (offset < start || offset >= 2048) begin
      mask = '0;
      return '0;
    end
    if (offset >= 2040) begin
      header = {8'd0, 8'(count), 3'd0, f.crc_ok, f.code, 2'd0, f.stream, f.runt ? 16'h0000 : f.counter, 5'd0,
                11'(f.payload)};
      if (offset == 2040) return header[31:0];
      // the recheck bit of a runt is not predicted
      if (f.runt) mask[12] = 1'b0;
      return header[63:32];
    end
    for (int b = 0; b < 4; b++) word[8 * b +: 8] = f.slot_byte(offset - start + b);
    return word;
  endfunction

  // Beat j of the open TLP, from beat 1 on, as the reference sends it
  function automatic logic [63:0] reference_beat(int j, output logic [63:0] mask);
    logic [63:0] beat;
    logic [31:0] word;
    logic [31:0] word_mask;
    int          d;
    beat = '0;
    mask = '0;
    for (int half = 0; half < 2; half++) begin
      d = 2 * j + half;
      word = '0;
      word_mask = '0;
      if (d >= tlp_header + tlp_length) begin
        // unused half, judged on its own
      end else if (d >= tlp_header) begin
        word = slot_word(tlp_frame, tlp_slot, tlp_slot_count, tlp_address + 64'(4 * (d - tlp_header)),
                         word_mask);
      end else if (d == 2) begin
        word = (tlp_header == 3) ? tlp_address[31:0] : tlp_address[63:32];
        word_mask = '1;
      end else if (d == 3) begin
        word = tlp_address[31:0];
        word_mask = '1;
      end
      beat[32 * half +: 32] = word;
      mask[32 * half +: 32] = word_mask;
    end
    return beat;
  endfunction

  // Each accepted beat must be the next beat of the reference TLP: a beat
  // taken twice or lost shows at that beat, not only in the slot.
  function automatic void check_beat(logic [66:0] beat);
    logic [63:0] expected;
    logic [63:0] mask;
    logic [63:0] following;
    logic [63:0] following_mask;
    int          j;
    j = tlp_beats;
    if (tlp_total == 0 || tlp_reported) return;
    if (pw_eop && j < tlp_total - 1) begin
      tlp_reported = 1;
      fail($sformatf("pw_eop on beat %0d of a TLP whose Length of %0d DWs needs %0d beats, so a beat was lost",
                     j, tlp_length, tlp_total));
      return;
    end
    if (!pw_eop && j == tlp_total - 1) begin
      tlp_reported = 1;
      fail($sformatf("beat %0d, the last of a TLP of %0d DWs, without pw_eop: a beat taken twice or a TLP too long",
                     j, tlp_length));
      return;
    end
    if (j == 1) begin
      tlp_address = (tlp_header == 3) ? {32'd0, pw_data[31:0]} : {pw_data[31:0], pw_data[63:32]};
      tlp_address[1:0] = 2'b00;
      tlp_frame = tlp_target(tlp_address, tlp_slot, tlp_slot_count);
    end
    if (j == 0 || tlp_frame == null) return;
    beats_compared++;
    expected = reference_beat(j, mask);
    if ((pw_data & mask) == (expected & mask)) return;
    tlp_reported = 1;
    following = (j + 1 < tlp_total) ? reference_beat(j + 1, following_mask) : '0;
    if (last_taken_valid && beat == last_taken) begin
      fail($sformatf("beat %0d of the TLP at 0x%0h for %s repeats beat %0d: one beat was taken twice", j,
                     tlp_address, tlp_frame.describe(), j - 1));
    end else if (j + 1 < tlp_total && (pw_data & mask & following_mask) == (following & mask & following_mask)) begin
      fail($sformatf("beat %0d of the TLP at 0x%0h for %s holds beat %0d: beat %0d was lost", j, tlp_address,
                     tlp_frame.describe(), j + 1, j));
    end else begin
      fail($sformatf("beat %0d of the TLP at 0x%0h for %s is 0x%016h, expected 0x%016h (mask 0x%016h)", j,
                     tlp_address, tlp_frame.describe(), pw_data, expected, mask));
    end
  endfunction

  function automatic void tlp_open();
    logic [31:0] dw0;
    dw0 = pw_data[31:0];
    case (dw0[31:29])
      3'b010: tlp_header = 3;
      3'b011: tlp_header = 4;
      default: tlp_header = 0;
    endcase
    tlp_length = (dw0[9:0] == 0) ? 1024 : int'(dw0[9:0]);
    tlp_total = (tlp_header == 0) ? 0 : (tlp_header + tlp_length + 1) / 2;
    tlp_beats = 0;
    tlp_frame = null;
    tlp_reported = 0;
  endfunction

  function automatic void pw_beat();
    logic [66:0] beat;
    beat = {pw_sop, pw_eop, pw_empty, pw_data};
    last_beat_ns = $realtime;
    if (pw_sop) begin
      if (tlp_active && last_taken_valid && beat == last_taken) fail("first beat of a TLP taken twice");
      else if (tlp_active) fail("pw_sop inside a TLP");
      tlp_words.delete();
      tlp_active = 1;
      tlp_open();
    end else if (!tlp_active) begin
      if (last_taken_valid && beat == last_taken) begin
        fail($sformatf("last beat of the TLP at 0x%0h taken twice", tlp_address));
      end else begin
        fail("pw_ beat outside a TLP");
      end
      last_taken = beat;
      last_taken_valid = 1;
      return;
    end
    beats_taken++;
    check_beat(beat);
    tlp_words.push_back(pw_data[31:0]);
    if (!pw_eop && pw_empty) fail("pw_empty on a beat that is not the last");
    if (pw_empty && pw_data[63:32] != 0) begin
      fail($sformatf("pw_data[63:32] is 0x%08h on a beat with pw_empty", pw_data[63:32]));
    end
    if (!pw_eop || !pw_empty) tlp_words.push_back(pw_data[63:32]);
    tlp_beats++;
    last_taken = beat;
    last_taken_valid = 1;
    if (pw_eop) begin
      tlp_active = 0;
      take_tlp();
    end
  endfunction

  // Pcie reset model

  function automatic void pcie_logic_reset();
    tlp_active = 0;
    tlp_frame = null;
    last_taken_valid = 0;
    eop_taken = 0;
    pcie_refused = 0;
    if (pcie_reset_kind == LONE) begin
      if (slot_frame != null) slot_must_restart = 1;
      resend_window = 1;
      resend_since_ns = $realtime - 8.0 * pcie_period;
    end else if (pcie_reset_kind == AMBIGUOUS) begin
      if (slot_frame != null) slot_may_restart = 1;
      resend_window = 1;
      resend_since_ns = $realtime - 8.0 * pcie_period;
      for (int s = 0; s < 64; s++) foreach (arrivals[s][i]) arrivals[s][i].uncertain = 1;
    end else begin
      if (slot_frame != null) frames_lost++;
      slot_frame = null;
      last_done = null;
      slot_must_restart = 0;
      slot_may_restart = 0;
      resend_window = 0;
      for (int s = 0; s < 64; s++) foreach (arrivals[s][i]) arrivals[s][i].uncertain = 1;
      joint_pending = 1;
    end
  endfunction

  function automatic void pcie_reset_step();
    if (!pcie_rst_n) begin
      if (pcie_low == 0) pcie_fall = pcyc;
      pcie_low++;
      if (pcie_low == 4) pcie_logic_reset();
    end else if (pcie_low != 0) begin
      pcie_low = 0;
      pcie_rise = pcyc;
    end
  endfunction

  function automatic bit pcie_in_reset();
    if (pcyc < pcie_fall + 3) return 0;
    return pcie_low != 0 || pcyc <= pcie_rise + 3;
  endfunction

  function automatic void pcie_checks();
    logic [66:0] beat;
    bit core_resetting;
    beat = {pw_sop, pw_eop, pw_empty, pw_data};
    if (pcyc < 4) return;
    if (pcie_in_reset()) begin
      if (pw_valid) fail("pw_valid high while the pcie domain is in reset");
      if (cr_ready) fail("cr_ready high while the pcie domain is in reset");
      return;
    end
    core_resetting = $realtime >= core_reset_from_ns + 4.0 * pcie_period && $realtime <= core_reset_until_ns;
    if (core_resetting && cr_ready) fail("cr_ready high while the core domain is in reset");
    if (pcie_refused && $realtime > mbist_start_ns + 8.0 * pcie_period + 2.0 * core_period) begin
      if (cr_ready) fail("cr_ready high after mbist_start");
      if (pw_valid && pw_sop && !tlp_active) fail("TLP started after mbist_start");
    end
    if (pcie_low == 0 && pw_prev_valid && !pw_prev_ready && pcyc > pcie_rise + 5) begin
      if (!pw_valid) fail("pw_valid fell before pw_ready");
      else if (beat != pw_prev_beat) fail("pw_ beat changed while pw_ready was low");
    end
    // A TLP is whole in the crossing before it starts, so no cycle with
    // pw_ready high may pass without a beat, whatever pw_ready did before.
    if (pcie_low == 0 && tlp_active && !pw_valid && pw_ready && pcyc > pcie_rise + 5) begin
      fail($sformatf("idle cycle inside a TLP while pw_ready was high (after beat %0d of %0d, pw_ready %03b)",
                     tlp_beats, tlp_total, ready_history));
    end
  endfunction

  // Back-pressure by beat position. A single low cycle is counted at the
  // next edge, once pw_ready is seen high again.
  function automatic void ready_coverage();
    int k;
    k = !pw_valid ? -1 : (tlp_active && !pw_sop) ? tlp_beats : 0;
    if (k >= TLP_MAX_BEATS) k = TLP_MAX_BEATS - 1;
    if (pcyc < 4 || pcie_low != 0 || pcie_in_reset()) begin
      position_before = -1;
      eop_before = 0;
      after_eop_before = 0;
      return;
    end
    if (ready_history == 3'b101) begin
      if (position_before >= 0) single_low_at_beat[position_before]++;
      if (eop_before) single_low_at_eop++;
      if (after_eop_before) single_low_after_eop++;
    end
    position_before = k;
    eop_before = pw_valid && pw_eop;
    after_eop_before = eop_taken;
    if (pw_ready) return;
    if (eop_taken) low_after_eop++;
    if (ready_history[2:1] == 2'b01 && pw_prev_valid) single_high_taken++;
    if (k < 0) return;
    low_at_beat[k]++;
    if (pw_sop) low_at_sop++;
    if (pw_eop) low_at_eop++;
    if (pw_sop && !(pw_prev_valid && !pw_prev_ready)) low_at_start++;
  endfunction

  function automatic void credit_step();
    credit_item_t item;
    credit_record_t taken;
    if (cr_valid && cr_ready && credit_busy) begin
      credit_busy = 0;
      last_credit_ns = $realtime;
      if (pcie_low != 0) begin
        // Taken in the three cycles after the pin fell, so discarded. The host
        // offers it again once the pin is high.
        credit_retry.push_back('{stream: credit_stream_driven, count: credit_count_driven, due_ns: 0});
      end else if (core_low != 0 || core_in_reset() || core_wait_ready) begin
        host_credit[credit_stream_driven] += credit_count_driven;
        host_slack[credit_stream_driven] += credit_count_driven;
      end else begin
        host_credit[credit_stream_driven] += credit_count_driven;
        taken.time_ns = $realtime;
        taken.count = credit_count_driven;
        credit_log[credit_stream_driven].push_back(taken);
      end
    end
    while (pcie_low == 0 && credit_retry.size() > 0) credit_queue.push_front(credit_retry.pop_back());
    for (int i = 0; i < credit_due.size(); i++) begin
      if (credit_due[i].due_ns <= $realtime) begin
        item = credit_due[i];
        credit_due.delete(i);
        i--;
        if (credit_queue.size() > 0 && credit_queue[credit_queue.size() - 1].stream == item.stream &&
            credit_queue[credit_queue.size() - 1].count < 8) begin
          credit_queue[credit_queue.size() - 1].count += item.count;
        end else begin
          credit_queue.push_back(item);
        end
      end
    end
    if (!credit_busy && credit_queue.size() > 0 && pcyc >= 4) begin
      item = credit_queue.pop_front();
      credit_busy = 1;
      credit_stream_driven = item.stream;
      credit_count_driven = item.count;
    end
    if (credit_busy) begin
      cr_valid <= 1'b1;
      cr_stream <= credit_stream_driven;
      cr_count <= 8'(credit_count_driven);
    end else begin
      cr_valid <= 1'b0;
      cr_stream <= 6'(rng.range(0, 63));
      cr_count <= 8'(rng.range(0, 255));
    end
  endfunction

  function automatic void ready_drive();
    bit ready;
    case (pw_mode)
      PW_HIGH: ready = 1;
      PW_LOW: ready = 0;
      PW_RANDOM: ready = rng.chance(ready_percent);
      PW_TOGGLE: ready = !ready_history[0];
      PW_SWEEP: begin
        ready = 1;
        if (sweep_target >= 0 && sweep_target == tlp_beats) begin
          ready = 0;
          sweep_target = -1;
        end
      end
      PW_PULSE: begin
        if (burst_left <= 0) begin
          burst_left = rng.range(3, 24);
          ready = 1;
        end else begin
          burst_left--;
          ready = 0;
        end
      end
      default: begin
        if (burst_left <= 0) begin
          burst_high = !burst_high;
          burst_left = burst_high ? rng.range(100, 800) : rng.range(200, 2000);
        end
        burst_left--;
        ready = burst_high;
      end
    endcase
    pw_ready <= ready;
    ready_history <= {ready_history[1:0], ready};
  endfunction

  // One low cycle for each TLP, at one of beats 1 to n - 1 or in the cycle
  // after its last beat (where the next TLP would start), in turn for each
  // header size and beat count n
  function automatic void sweep_plan();
    int n;
    int format;
    n = (tlp_total > TLP_MAX_BEATS) ? TLP_MAX_BEATS : tlp_total;
    format = (tlp_header == 4) ? 1 : 0;
    if (n < 2) return;
    sweep_target = 1 + sweep_turn[format][n] % n;
    sweep_turn[format][n]++;
  endfunction

  function automatic void pcie_step();
    bit taken;
    pcyc++;
    pcie_reset_step();
    pcie_checks();
    ready_coverage();
    taken = pw_valid && pw_ready && !pcie_in_reset() && pcyc >= 4;
    if (taken) pw_beat();
    eop_taken = taken && pw_eop;
    if (taken && pw_sop && tlp_active && pw_mode == PW_SWEEP) sweep_plan();
    pw_prev_valid = pw_valid;
    pw_prev_ready = pw_ready;
    pw_prev_beat = {pw_sop, pw_eop, pw_empty, pw_data};
    credit_step();
    ready_drive();
  endfunction

  always @(posedge pcie_clk) pcie_step();

  // Frame generators

  function automatic tb_frame new_frame(int stream, int bytes, bit vlan);
    tb_frame f;
    logic [15:0] ethertype;
    f = new;
    f.id = frame_sequence++;
    f.stream = stream[5:0];
    f.tuser = {1'b0, rng.chance(50) ? 1'b1 : 1'b0, stream[5:0]};
    f.gen_header = vlan ? 18 : 14;
    for (int i = 0; i < bytes; i++) f.octets.push_back(8'(rng.range(0, 255)));
    if (bytes >= 14) begin
      if (vlan) begin
        ethertype = rng.chance(50) ? 16'h8100 : 16'h88A8;
      end else begin
        ethertype = 16'(rng.range(16'h0600, 16'hFFFF));
        if (ethertype == 16'h8100 || ethertype == 16'h88A8) ethertype = 16'h88B5;
      end
      f.octets[12] = ethertype[15:8];
      f.octets[13] = ethertype[7:0];
    end
    if (vlan && bytes >= 18 && rng.chance(50)) begin
      f.octets[16] = 8'h88;
      f.octets[17] = 8'hB5;
    end
    f.gen_length = (bytes - f.gen_header > 65535) ? 16'hFFFF : 16'(bytes - f.gen_header);
    if (bytes - f.gen_header < 12) f.gen_length = 12;
    f.gen_data_id = host_data_id[stream];
    host_counter[stream] += 16'(rng.chance(80) ? 1 : rng.range(1, (host_max_delta[stream] == 0) ? 1
                                                                  : host_max_delta[stream]));
    f.gen_counter = host_counter[stream];
    f.build();
    return f;
  endfunction

  function automatic tb_frame new_config(logic [127:0] records[$]);
    tb_frame f;
    bit vlan;
    int header;
    int stream;
    logic [15:0] counter;
    logic [7:0] record_byte;
    vlan = rng.chance(30);
    header = vlan ? 18 : 14;
    // new_frame steps the data counter of the drawn stream, but the frame
    // carries the configuration counter. Put the data counter back.
    stream = rng.range(0, 63);
    counter = host_counter[stream];
    f = new_frame(stream, header + 12 + 16 * records.size(), vlan);
    host_counter[stream] = counter;
    f.config_frame = 1;
    f.tuser[7] = 1'b1;
    foreach (records[r]) begin
      for (int i = 0; i < 16; i++) begin
        record_byte = records[r][127 - 8 * i -: 8];
        // reserved bytes 2 to 7 carry noise
        if (i >= 2 && i < 8) record_byte = 8'(rng.range(0, 255));
        f.octets[header + 12 + 16 * r + i] = record_byte;
      end
    end
    f.gen_length = 16'(12 + 16 * records.size());
    f.gen_data_id = host_config_id;
    host_config_counter++;
    f.gen_counter = host_config_counter;
    f.build();
    return f;
  endfunction

  function automatic logic [127:0] record(int target, int index, logic [63:0] value);
    return {8'(target), 8'(index), 48'd0, value};
  endfunction

  function automatic int size_pick(int mix);
    case (mix)
      SIZE_SMALL: return rng.range(64, 200);
      default: begin
        case (rng.range(0, 9))
          0, 1, 2: return rng.range(64, 128);
          3, 4, 5, 6: return rng.range(129, 800);
          7, 8: return rng.range(801, 1521);
          default: return 1522;
        endcase
      end
    endcase
  endfunction

  function automatic tb_frame traffic_frame();
    int stream;
    stream = traffic_streams[rng.range(0, traffic_streams.size() - 1)];
    return new_frame(stream, size_pick(traffic_size), rng.chance(traffic_vlan));
  endfunction

  function automatic void send(tb_frame f);
    f.parse();
    f.first_cycle = -1;
    send_queue.push_back(f);
  endfunction

  // Test helpers

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Conditions on class handles stay in functions: Verilator 5.046 misreads a
  // handle compared with null inside a task that waits, when the condition
  // also holds a task argument.
  function automatic bit sending();
    return send_queue.size() > 0 || tx != null;
  endfunction

  function automatic bit slot_open();
    return slot_frame != null && !slot_may_restart;
  endfunction

  function automatic bit mid_frame();
    return tx != null && tx_beat >= 2 && tx_beat < tx.beats - 1;
  endfunction

  function automatic bit abandoned(tb_frame f, int guard);
    return f.first_cycle < 0 && tx != f && send_queue.size() == 0 && guard > 200;
  endfunction

  task automatic wait_sent();
    while (sending()) @(posedge core_clk);
  endtask

  task automatic wait_verdict(tb_frame f);
    int guard;
    guard = 0;
    while (!f.verdict_seen && guard < 20000) begin
      @(posedge core_clk);
      guard++;
      if (abandoned(f, guard)) break;
      if (f.cut_cycle >= 0 && cyc > f.due_cycle + 6) break;
    end
    if (!f.verdict_seen) fail($sformatf("gave up waiting for the verdict of %s", f.describe()));
  endtask

  task automatic send_wait(tb_frame f);
    send(f);
    wait_verdict(f);
  endtask

  function automatic int pending_frames(bit certain_only);
    int total;
    total = 0;
    for (int s = 0; s < 64; s++) begin
      foreach (arrivals[s][i]) if (!certain_only || !arrivals[s][i].uncertain) total++;
    end
    return total;
  endfunction

  // Wait until every frame the host expects has arrived, or until nothing
  // has arrived for a while.
  task automatic wait_drain(int quiet_cycles = 6000);
    realtime mark;
    wait_sent();
    cycles(12);
    mark = $realtime;
    while (pending_frames(1) > 0 || slot_open()) begin
      @(posedge core_clk);
      if (last_arrival_ns > mark) mark = last_arrival_ns;
      if ($realtime - mark > quiet_cycles * core_period) begin
        fail($sformatf("%0d frames never reached the host%s", pending_frames(1),
                       slot_open() ? ", one slot left incomplete" : ""));
        for (int s = 0; s < 64; s++) begin
          foreach (arrivals[s][i]) begin
            if (!arrivals[s][i].uncertain && i < 2) begin
              $display("  waiting: %s, %s, ring %0d count %0d", arrivals[s][i].describe(),
                       code_name(arrivals[s][i].code), arrivals[s][i].ring.id, arrivals[s][i].ring.count);
            end
          end
        end
        break;
      end
    end
    // frames left in doubt by a reset may still be on their way
    while ($realtime - last_beat_ns < 300.0 * pcie_period && $realtime - mark < quiet_cycles * core_period) begin
      @(posedge core_clk);
    end
  endtask

  // Wait for the arrivals of one stream only
  task automatic wait_stream(int stream, int quiet_cycles = 4000);
    realtime mark;
    mark = $realtime;
    while (arrivals[stream].size() > 0) begin
      @(posedge core_clk);
      if (last_arrival_ns > mark) mark = last_arrival_ns;
      if ($realtime - mark > quiet_cycles * core_period) begin
        fail($sformatf("stream %0d: %0d frames never reached the host", stream, arrivals[stream].size()));
        break;
      end
    end
  endtask

  function automatic logic [63:0] ring_value(int stream, int count);
    logic [63:0] base;
    ring_region++;
    if (host_ring_high[stream]) base = 64'h0000_0042_0000_0000 + 64'(ring_region) * 64'h40000;
    else base = 64'h1000_0000 + 64'(ring_region) * 64'h40000;
    return base | (64'(host_ring_log2[stream]) << 8) | 64'(count[7:0]);
  endfunction

  function automatic void plan_stream(int stream, int ring_log2, int quota, int max_delta, int timeout = 0);
    host_data_id[stream] = rng.bits32();
    host_max_delta[stream] = 16'(max_delta);
    host_timeout[stream] = 16'(timeout);
    host_quota[stream] = 8'(quota);
    host_ring_log2[stream] = ring_log2;
    host_ring_high[stream] = rng.chance(50);
    host_counter[stream] = 16'(rng.range(0, 65535));
  endfunction

  // Send records in frames of at most eight and wait for CONFIG_APPLIED
  task automatic apply(logic [127:0] records[$], int first_gap = 1, longint not_before = -1);
    logic [127:0] chunk[$];
    tb_frame f;
    tb_frame frames[$];
    while (records.size() > 0) begin
      chunk.delete();
      while (records.size() > 0 && chunk.size() < 8) chunk.push_back(records.pop_front());
      f = new_config(chunk);
      f.want = CODE_APPLIED;
      if (frames.size() == 0) begin
        f.gap = first_gap;
        f.not_before = not_before;
      end
      frames.push_back(f);
      send(f);
    end
    foreach (frames[i]) wait_verdict(frames[i]);
  endtask

  function automatic void queue_credit(int stream, int count);
    while (count > 0) begin
      credit_queue.push_back('{stream: 6'(stream), count: (count > 255) ? 255 : count, due_ns: 0});
      count -= 255;
    end
  endfunction

  // Stream configuration, ring and enable for each stream, then ring credit
  task automatic configure(int streams[$], bit rings_too = 1, bit set_config_id = 0);
    logic [127:0] records[$];
    logic [31:0] new_id;
    if (set_config_id) begin
      new_id = rng.bits32();
      records.push_back(record(4, 0, {32'd0, new_id}));
    end
    foreach (streams[i]) begin
      records.push_back(record(1, streams[i], {host_timeout[streams[i]], host_max_delta[streams[i]],
                                               host_data_id[streams[i]]}));
      if (rings_too) records.push_back(record(2, streams[i], ring_value(streams[i], rng.range(0, 255))));
      records.push_back(record(3, streams[i], {55'd0, 1'b1, host_quota[streams[i]]}));
    end
    if (set_config_id) apply_with_id(records, -1);
    else apply(records);
    if (rings_too) begin
      foreach (streams[i]) queue_credit(streams[i], 1 << host_ring_log2[streams[i]]);
    end
  endtask

  task automatic enable(int stream, bit on, int quota);
    logic [127:0] records[$];
    host_quota[stream] = 8'(quota);
    records.push_back(record(3, stream, {55'd0, on, 8'(quota)}));
    apply(records);
  endtask

  task automatic power_up(int streams[$]);
    logic [127:0] records[$];
    tb_frame f;
    core_rst_n <= 1'b0;
    pcie_rst_n <= 1'b0;
    core_reset_kind = JOINT;
    pcie_reset_kind = JOINT;
    // The first configuration frame waits at the port from inside the reset,
    // so it is offered in the first cycle after the reset ends.
    foreach (streams[i]) begin
      records.push_back(record(1, streams[i], {host_timeout[streams[i]], host_max_delta[streams[i]],
                                               host_data_id[streams[i]]}));
    end
    fork
      begin
        repeat (20) @(posedge core_clk);
        core_rst_n <= 1'b1;
      end
      begin
        repeat (22) @(posedge pcie_clk);
        pcie_rst_n <= 1'b1;
      end
      begin
        repeat (8) @(posedge core_clk);
        apply(records, 0, 12);
      end
    join
    configure(streams, 1, 1);
  endtask

  // Host after a lone core reset: enables, CONFIG_DATA_ID and ring credit
  // again, in one frame of at most eight records
  function automatic tb_frame recovery_frame(int streams[$], longint not_before);
    logic [127:0] records[$];
    logic [31:0] new_id;
    tb_frame f;
    int credit;
    host_config_id = 0;
    new_id = rng.bits32();
    // eight enables fill the frame, and CONFIG_DATA_ID then stays at zero
    if (streams.size() < 8) records.push_back(record(4, 0, {32'd0, new_id}));
    else new_id = 0;
    foreach (streams[i]) records.push_back(record(3, streams[i], {55'd0, 1'b1, host_quota[streams[i]]}));
    if (records.size() > 8) fail("bench: recovery needs more than eight records");
    credit_due.delete();
    credit_queue.delete();
    credit_retry.delete();
    foreach (streams[i]) begin
      credit = (1 << host_ring_log2[streams[i]]) - uncertain_count(streams[i]);
      if (credit > 0) queue_credit(streams[i], credit);
    end
    f = new_config(records);
    f.want = CODE_APPLIED;
    f.gap = 0;
    f.not_before = not_before;
    send(f);
    host_config_id = new_id;
    return f;
  endfunction

  task automatic recover_core(int streams[$], longint not_before);
    tb_frame f;
    f = recovery_frame(streams, not_before);
    wait_verdict(f);
  endtask

  // The first record sets CONFIG_DATA_ID, which applies from the next frame
  task automatic apply_with_id(logic [127:0] records[$], longint not_before);
    logic [31:0] new_id;
    new_id = records[0][31:0];
    if (records.size() > 8) begin
      logic [127:0] head[$];
      for (int i = 0; i < 8; i++) head.push_back(records.pop_front());
      apply(head, 0, not_before);
      host_config_id = new_id;
      apply(records);
    end else begin
      apply(records, 0, not_before);
      host_config_id = new_id;
    end
  endtask

  // Host after a joint reset: every stream and ring again
  task automatic recover_joint(int streams[$], longint not_before);
    logic [127:0] records[$];
    host_config_id = 0;
    credit_due.delete();
    credit_queue.delete();
    credit_retry.delete();
    records.push_back(record(4, 0, {32'd0, rng.bits32()}));
    foreach (streams[i]) begin
      records.push_back(record(1, streams[i], {host_timeout[streams[i]], host_max_delta[streams[i]],
                                               host_data_id[streams[i]]}));
      records.push_back(record(2, streams[i], ring_value(streams[i], rng.range(0, 255))));
      records.push_back(record(3, streams[i], {55'd0, 1'b1, host_quota[streams[i]]}));
    end
    apply_with_id(records, not_before);
    foreach (streams[i]) queue_credit(streams[i], 1 << host_ring_log2[streams[i]]);
  endtask

  task automatic core_reset(int length, int kind = LONE);
    core_reset_kind = kind;
    core_rst_n <= 1'b0;
    repeat (length) @(posedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  task automatic pcie_reset(int length, int kind = LONE);
    pcie_reset_kind = kind;
    pcie_rst_n <= 1'b0;
    repeat (length) @(posedge pcie_clk);
    pcie_rst_n <= 1'b1;
  endtask

  function automatic int positions_hit(int counts[TLP_MAX_BEATS]);
    int hit;
    hit = 0;
    for (int k = 0; k < TLP_MAX_BEATS; k++) if (counts[k] > 0) hit++;
    return hit;
  endfunction

  task automatic finish_test();
    traffic_on = 0;
    pw_mode = PW_HIGH;
    for (int s = 0; s < 64; s++) begin
      if (!auto_credit[s]) auto_credit[s] = 1;
    end
    wait_drain();
    cycles(20);
    if (verdict_queue.size() > 0) fail($sformatf("%0d frames still wait for a verdict", verdict_queue.size()));
    if (tlp_active) fail("a TLP is still open at the end");
    $display("summary: %0d verdicts, %0d slots, %0d ABORTED slots, %0d frames lost in resets, %0d frames sent again, %0d TLPs",
             verdicts_seen, slots_done, slots_aborted, frames_lost, restarts, tlps_seen);
    $display("verdicts: PASS %0d, CRC %0d, LENGTH %0d, TRUNCATED %0d, DATA_ID %0d, REPEAT %0d, JUMP %0d, TIMEOUT %0d",
             code_histogram[0], code_histogram[1], code_histogram[2], code_histogram[3], code_histogram[4],
             code_histogram[5], code_histogram[6], code_histogram[7]);
    $display("verdicts: UNCONFIGURED %0d, NO_ROOM %0d, APPLIED %0d, REJECTED %0d",
             code_histogram[8], code_histogram[9], code_histogram[10], code_histogram[11]);
    $display("pw_: %0d beats taken, %0d of them after the first compared with the reference", beats_taken,
             beats_compared);
    $display("pw_ready low: %0d of %0d beat positions, first beat %0d, last beat %0d, after the last beat %0d, %s %0d",
             positions_hit(low_at_beat), TLP_MAX_BEATS, low_at_sop, low_at_eop, low_after_eop,
             "first cycle of a TLP", low_at_start);
    $display("pw_ready low for one cycle: %0d of %0d beat positions, last beat %0d, after the last beat %0d",
             positions_hit(single_low_at_beat), TLP_MAX_BEATS, single_low_at_eop, single_low_after_eop);
    $display("pw_ready high for one cycle: %0d beats taken", single_high_taken);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Frames with a chosen counter step and faults

  function automatic tb_frame mk(int stream, int bytes, bit vlan = 0, int delta = 1);
    tb_frame f;
    logic [15:0] previous;
    previous = host_counter[stream];
    f = new_frame(stream, bytes, vlan);
    host_counter[stream] = previous + 16'(delta);
    f.gen_counter = host_counter[stream];
    f.build();
    return f;
  endfunction

  function automatic tb_frame wanting(tb_frame f, int code);
    f.want = code;
    return f;
  endfunction

  function automatic void flip_crc(tb_frame f);
    f.gen_crc_flip = 32'h1 << rng.range(0, 31);
    f.build();
  endfunction

  function automatic void set_data_id(tb_frame f, logic [31:0] value);
    f.gen_data_id = value;
    f.build();
  endfunction

  function automatic void set_length(tb_frame f, int value);
    f.gen_length = 16'(value);
    f.build();
  endfunction

  task automatic start(int streams[$], int ring_log2, int quota, int max_delta, int timeout = 0);
    foreach (streams[i]) plan_stream(streams[i], ring_log2, quota, max_delta, timeout);
    power_up(streams);
  endtask

  task automatic send_all(tb_frame frames[$]);
    foreach (frames[i]) send(frames[i]);
    foreach (frames[i]) wait_verdict(frames[i]);
  endtask

  // Leading admitted frames of a list, and whether any came after a refusal
  function automatic int admitted_run(tb_frame frames[$], output bit later);
    int run;
    bit refused_seen;
    run = 0;
    later = 0;
    refused_seen = 0;
    foreach (frames[i]) begin
      if (frames[i].code == CODE_NO_ROOM) refused_seen = 1;
      else if (refused_seen) later = 1;
      else run++;
    end
    return run;
  endfunction

  // workload: line-rate mixed traffic

  task automatic test_workload();
    int streams[$] = '{0, 5, 9, 17, 23, 31, 40, 47, 58, 63};
    real gbps;
    foreach (streams[i]) plan_stream(streams[i], 5, 64, 16, (i % 3 == 0) ? 400 : 0);
    power_up(streams);
    no_room_is_error = 1;
    pw_mode = PW_HIGH;
    credit_delay = 30;
    traffic_streams = streams;
    traffic_size = SIZE_MIX;
    traffic_vlan = 50;
    measuring = 1;
    traffic_on = 1;
    for (int i = 0; i < 60; i++) begin
      cycles(700);
      // a zero credit has no effect
      if (i % 8 == 3) credit_queue.push_back('{stream: 6'(streams[i % 10]), count: 0, due_ns: 0});
    end
    traffic_on = 0;
    wait_sent();
    measuring = 0;
    gbps = (offered_cycles == 0) ? 0.0 : 64.0 * accepted_beats / (offered_cycles * core_period);
    $display("FIGURE ingress_gbps %0.3f", gbps);
    $display("FIGURE verdict_cycles %0d", latency_max);
    if (gbps < 7.5) note($sformatf("ingress %0.3f Gb/s is below the 7.5 Gb/s goal", gbps));
  endtask

  // verdicts: every code, precedence, forwarding and padding

  task automatic test_verdicts();
    int a = 3;
    int t = 12;
    int q = 20;
    int u = 33;
    int b = 44;
    int streams[$] = '{3, 12, 20, 33, 44};
    tb_frame f;
    tb_frame list[$];
    logic [127:0] records[$];
    logic [31:0] old_id;
    logic [31:0] new_id;
    plan_stream(a, 4, 40, 4);
    plan_stream(t, 4, 40, 100, 1);
    plan_stream(q, 4, 0, 10);
    plan_stream(u, 4, 0, 10);
    plan_stream(b, 4, 40, 3);
    host_ring_high[b] = 1;
    power_up(streams);
    enable(u, 0, 0);
    pw_mode = PW_RANDOM;

    // data codes in order on stream a, which checks a window of 4
    list.push_back(wanting(mk(a, 100, 0, 1234), CODE_PASS));
    list.push_back(wanting(mk(a, 64, 1, 1), CODE_PASS));
    list.push_back(wanting(mk(a, 300, 0, 4), CODE_PASS));
    list.push_back(wanting(mk(a, 80, 0, 5), CODE_JUMP));
    list.push_back(wanting(mk(a, 90, 1, 1), CODE_PASS));
    list.push_back(wanting(mk(a, 90, 0, 0), CODE_REPEAT));
    f = mk(a, 200, 0, 1);
    flip_crc(f);
    list.push_back(wanting(f, CODE_CRC_ERROR));
    f = mk(a, 200, 1, 0);
    set_data_id(f, ~host_data_id[a]);
    list.push_back(wanting(f, CODE_DATA_ID_ERROR));
    f = mk(a, 120, 0, 0);
    set_length(f, 8);
    list.push_back(wanting(f, CODE_LENGTH_ERROR));
    f = mk(a, 120, 0, 0);
    set_length(f, 120 - 14 + 20);
    list.push_back(wanting(f, CODE_LENGTH_ERROR));
    list.push_back(wanting(mk(a, 20, 0, 0), CODE_LENGTH_ERROR));
    list.push_back(wanting(mk(a, 28, 1, 0), CODE_LENGTH_ERROR));
    list.push_back(wanting(mk(a, 1600, 0, 0), CODE_TRUNCATED));
    // padding after the E2E data is not stored
    f = mk(a, 64, 0, 1);
    set_length(f, 20);
    list.push_back(wanting(f, CODE_PASS));
    // precedence
    f = mk(a, 100, 0, 1);
    set_data_id(f, host_data_id[a] ^ 32'h100);
    flip_crc(f);
    list.push_back(wanting(f, CODE_CRC_ERROR));
    f = mk(a, 100, 0, -1);
    set_data_id(f, host_data_id[a] ^ 32'h8000);
    list.push_back(wanting(f, CODE_DATA_ID_ERROR));
    f = mk(a, 100, 0, 0);
    set_length(f, 500);
    flip_crc(f);
    list.push_back(wanting(f, CODE_LENGTH_ERROR));
    f = mk(a, 1700, 1, 0);
    set_data_id(f, 32'h0BAD_0BAD);
    flip_crc(f);
    list.push_back(wanting(f, CODE_TRUNCATED));
    list.push_back(wanting(mk(a, 64, 0, 1), CODE_PASS));
    send_all(list);
    list.delete();

    // forwarding: back-to-back frames of one stream at line rate
    list.push_back(wanting(mk(b, 64, 0, 77), CODE_PASS));
    list.push_back(wanting(mk(b, 64, 0, 1), CODE_PASS));
    list.push_back(wanting(mk(b, 64, 1, 1), CODE_PASS));
    list.push_back(wanting(mk(b, 64, 0, 0), CODE_REPEAT));
    list.push_back(wanting(mk(b, 64, 0, 3), CODE_PASS));
    list.push_back(wanting(mk(b, 64, 0, 4), CODE_JUMP));
    list.push_back(wanting(mk(b, 64, 1, 1), CODE_PASS));
    f = mk(b, 64, 0, 1);
    flip_crc(f);
    list.push_back(wanting(f, CODE_CRC_ERROR));
    list.push_back(wanting(mk(b, 64, 0, 1), CODE_PASS));
    list.push_back(wanting(mk(a, 64, 0, 1), CODE_PASS));
    list.push_back(wanting(mk(b, 64, 0, 1), CODE_PASS));
    list.push_back(wanting(mk(a, 64, 0, 0), CODE_REPEAT));
    list.push_back(wanting(mk(b, 64, 0, 0), CODE_REPEAT));
    list.push_back(wanting(mk(b, 64, 1, 1), CODE_PASS));
    send_all(list);
    list.delete();

    // a configuration record applies to the frame right behind it
    records.delete();
    host_data_id[b] = rng.bits32();
    records.push_back(record(1, b, {host_timeout[b], host_max_delta[b], host_data_id[b]}));
    records.push_back(record(4, 0, {32'd0, host_config_id}));
    records.push_back(record(3, u, {55'd0, 1'b1, 8'd20}));
    f = new_config(records);
    list.push_back(wanting(f, CODE_APPLIED));
    f = mk(b, 64, 0, 999);
    f.gap = 1;
    list.push_back(wanting(f, CODE_PASS));
    f = mk(u, 64, 0, 5);
    f.gap = 0;
    list.push_back(wanting(f, CODE_PASS));
    send_all(list);
    list.delete();
    enable(u, 0, 0);

    // timeout of one tick on stream t
    send_all('{wanting(mk(t, 100, 0, 1), CODE_PASS)});
    send_all('{wanting(mk(t, 100, 0, 1), CODE_PASS)});
    cycles(2200);
    send_all('{wanting(mk(t, 100, 1, 1), CODE_TIMEOUT)});
    send_all('{wanting(mk(t, 100, 0, 1), CODE_PASS)});
    cycles(2200);
    send_all('{wanting(mk(t, 100, 0, 150), CODE_JUMP)});
    send_all('{wanting(mk(t, 100, 0, 1), CODE_PASS)});

    // refused streams: UNCONFIGURED comes before NO_ROOM and before E2E checks
    f = mk(u, 100, 0, 1);
    list.push_back(wanting(f, CODE_UNCONFIGURED));
    f = mk(u, 100, 0, 1);
    flip_crc(f);
    list.push_back(wanting(f, CODE_UNCONFIGURED));
    f = mk(q, 100, 0, 1);
    f.must_no_room = 1;
    list.push_back(wanting(f, CODE_NO_ROOM));
    f = mk(q, 1600, 0, 1);
    f.must_no_room = 1;
    list.push_back(wanting(f, CODE_NO_ROOM));
    send_all(list);
    list.delete();

    // configuration frames that are rejected
    records.delete();
    records.push_back(record(3, u, {55'd0, 1'b1, 8'd20}));
    records.push_back(record(0, 1, 64'd0));
    list.push_back(wanting(new_config(records), CODE_REJECTED));
    list.push_back(wanting(mk(u, 64, 0, 1), CODE_UNCONFIGURED));
    records.delete();
    records.push_back(record(5, 1, 64'd0));
    list.push_back(wanting(new_config(records), CODE_REJECTED));
    records.delete();
    records.push_back(record(2, 64, 64'd0));
    list.push_back(wanting(new_config(records), CODE_REJECTED));
    records.delete();
    records.push_back(record(4, 1, 64'd0));
    list.push_back(wanting(new_config(records), CODE_REJECTED));
    records.delete();
    records.push_back(record(4, 0, {32'd0, host_config_id}));
    f = new_config(records);
    f.octets.push_back(8'h55);
    f.octets.push_back(8'h66);
    f.octets.push_back(8'h77);
    f.octets.push_back(8'h88);
    set_length(f, 12 + 20);
    list.push_back(wanting(f, CODE_REJECTED));
    records.delete();
    f = new_config(records);
    list.push_back(wanting(f, CODE_REJECTED));
    records.delete();
    for (int i = 0; i < 9; i++) records.push_back(record(4, 0, {32'd0, host_config_id}));
    list.push_back(wanting(new_config(records), CODE_REJECTED));
    // twenty records, well past the limit of eight
    records.delete();
    for (int i = 0; i < 20; i++) records.push_back(record(3, u, {55'd0, 1'b1, 8'd20}));
    list.push_back(wanting(new_config(records), CODE_REJECTED));
    list.push_back(wanting(mk(u, 64, 0, 1), CODE_UNCONFIGURED));
    records.delete();
    records.push_back(record(4, 0, {32'd0, host_config_id}));
    f = new_config(records);
    flip_crc(f);
    list.push_back(wanting(f, CODE_REJECTED));
    f = new_config(records);
    set_data_id(f, ~host_config_id);
    list.push_back(wanting(f, CODE_REJECTED));
    host_config_counter--;
    f = new_config(records);
    host_config_counter--;
    list.push_back(wanting(new_config(records), CODE_APPLIED));
    list.push_back(wanting(f, CODE_REJECTED));
    send_all(list);
    list.delete();

    // a new CONFIG_DATA_ID applies from the next configuration frame
    old_id = host_config_id;
    new_id = rng.bits32();
    records.delete();
    records.push_back(record(4, 0, {32'd0, new_id}));
    list.push_back(wanting(new_config(records), CODE_APPLIED));
    records.delete();
    records.push_back(record(3, u, {55'd0, 1'b1, 8'd20}));
    list.push_back(wanting(new_config(records), CODE_REJECTED));
    host_config_id = new_id;
    records.delete();
    records.push_back(record(3, u, {55'd0, 1'b0, 8'd0}));
    list.push_back(wanting(new_config(records), CODE_APPLIED));
    list.push_back(wanting(mk(u, 64, 0, 1), CODE_UNCONFIGURED));
    send_all(list);
    list.delete();
    if (old_id == new_id) note("bench: CONFIG_DATA_ID drew the same value twice");

    // A counter jump rejects a configuration frame but, as for data streams,
    // still moves the configuration stream's state.
    records.delete();
    records.push_back(record(4, 0, {32'd0, host_config_id}));
    host_config_counter += 15;
    list.push_back(wanting(new_config(records), CODE_REJECTED));
    list.push_back(wanting(new_config(records), CODE_APPLIED));
    send_all(list);
    list.delete();

    // A short frame that starts as the frame in front writes its state. Its
    // own state read waits a cycle and returns in its fp_done cycle.
    send_wait(wanting(mk(b, 100, 0, 1), CODE_PASS));
    list.push_back(mk(a, 100, 0, 2));
    f = wanting(mk(b, 30, 0, 1), CODE_PASS);
    f.gap = 2;
    list.push_back(f);
    send_all(list);
    list.delete();

    // random faults on three streams, every code decided by the reference
    for (int i = 0; i < 400; i++) begin
      int stream;
      stream = (i % 3 == 0) ? a : ((i % 3 == 1) ? b : t);
      f = fault_frame(stream);
      if (rng.chance(3)) begin
        // configuration in the middle: a new window and Data ID
        host_data_id[stream] = rng.bits32();
        host_max_delta[stream] = 16'(rng.range(1, 6));
        records.delete();
        records.push_back(record(1, stream, {host_timeout[stream], host_max_delta[stream], host_data_id[stream]}));
        records.push_back(record(4, 0, {32'd0, host_config_id}));
        send(new_config(records));
      end
      if (rng.chance(1)) cycles(2100);
      send(f);
      if (send_queue.size() > 4) wait_sent();
    end
    wait_sent();

    for (int c = 0; c < 12; c++) begin
      if (code_histogram[c] == 0) fail($sformatf("verdict %s never seen", code_name(c[3:0])));
    end
  endtask

  // A data frame with a random fault, or none
  function automatic tb_frame fault_frame(int stream);
    tb_frame f;
    int window;
    int kind;
    window = host_max_delta[stream];
    kind = rng.range(0, 99);
    if (kind < 40) f = mk(stream, size_pick(SIZE_MIX), rng.chance(50), rng.range(1, window));
    else if (kind < 50) f = mk(stream, size_pick(SIZE_SMALL), rng.chance(50), 0);
    else if (kind < 58) f = mk(stream, size_pick(SIZE_SMALL), rng.chance(50), window + rng.range(1, 30));
    else if (kind < 66) begin
      f = mk(stream, size_pick(SIZE_MIX), rng.chance(50), 1);
      flip_crc(f);
    end else if (kind < 74) begin
      f = mk(stream, size_pick(SIZE_SMALL), rng.chance(50), 1);
      set_data_id(f, rng.bits32());
    end else if (kind < 80) begin
      f = mk(stream, size_pick(SIZE_SMALL), rng.chance(50), 1);
      set_length(f, rng.range(0, 11));
    end else if (kind < 86) begin
      f = mk(stream, size_pick(SIZE_SMALL), rng.chance(50), 1);
      set_length(f, f.octets.size() + rng.range(1, 400));
    end else if (kind < 89) begin
      f = mk(stream, rng.range(14, 29), 0, 1);
    end else if (kind < 93) begin
      f = mk(stream, rng.range(1523, 2000), rng.chance(50), 1);
      if (rng.chance(50)) flip_crc(f);
    end else begin
      // padding behind the E2E data
      f = mk(stream, rng.range(64, 300), rng.chance(50), 1);
      set_length(f, rng.range(12, f.octets.size() - f.gen_header));
    end
    return f;
  endfunction

  // backpressure: credit starvation, quota, buffer and scoreboard limits

  task automatic test_backpressure();
    int x = 10;
    int x2 = 11;
    int q = 12;
    int y = 13;
    int z = 14;
    int s = 60;
    int x3 = 15;
    int streams[$] = '{10, 11, 12, 13, 14, 15, 60};
    int starved[$] = '{10, 11, 12, 15};
    int share;
    int expected;
    int run;
    int stuck;
    int admitted;
    bit later;
    tb_frame f;
    tb_frame list[$];
    tb_frame others[$];
    foreach (streams[i]) plan_stream(streams[i], 5, 255, 1000);
    plan_stream(q, 5, 3, 1000);
    plan_stream(y, 7, 255, 1000);
    plan_stream(s, 7, 255, 1000);
    power_up('{y, z});
    foreach (starved[i]) auto_credit[starved[i]] = 0;
    auto_credit[s] = 0;
    configure_quiet('{x, x2, q, x3, s});
    pw_mode = PW_HIGH;

    // uncovered share: x has no credit while y and z flow
    for (int i = 0; i < 30; i++) begin
      list.push_back(mk(x, rng.range(64, 200), rng.chance(50), 1));
      f = mk((i % 2) ? y : z, rng.range(64, 300), rng.chance(50), 1);
      f.must_admit = 1;
      others.push_back(f);
      send(list[i]);
      send(f);
    end
    foreach (list[i]) wait_verdict(list[i]);
    share = admitted_run(list, later);
    if (later) fail("stream without credit admitted again after NO_ROOM while its frames still wait");
    if (share < 8 || share > 24) fail($sformatf("uncovered share of %0d frames, outside 8 to 24", share));
    else entries_low = (2 * share - 1 < 16) ? 16 : 2 * share - 1;
    $display("uncovered share %0d frames: scoreboard holds %0d or %0d entries", share, 2 * share - 1, 2 * share);
    wait_stream(y);
    wait_stream(z);
    if (arrivals[x].size() != share) fail($sformatf("stream %0d without credit: %0d of %0d frames left",
                                                  x, arrivals[x].size(), share));
    queue_credit(x, 32);
    auto_credit[x] = 1;
    wait_stream(x);
    list.delete();

    // 58 pages for uncovered frames
    expected = (share < 10) ? share : 10;
    if (share <= 10) note($sformatf("58-page limit not reached: the share of %0d frames binds first", share));
    for (int i = 0; i < 14; i++) begin
      list.push_back(mk(x2, 1522, rng.chance(50), 1));
      send(list[i]);
      if (i % 3 == 0) begin
        f = mk(y, 100, 0, 1);
        f.must_admit = 1;
        send(f);
      end
    end
    foreach (list[i]) wait_verdict(list[i]);
    run = admitted_run(list, later);
    if (later) fail("uncovered 1522-byte frame admitted after NO_ROOM");
    if (run != expected) fail($sformatf("%0d uncovered 1522-byte frames admitted, expected %0d", run, expected));
    queue_credit(x2, 32);
    auto_credit[x2] = 1;
    wait_drain();
    list.delete();

    // page quota of three on q, which has no credit
    for (int i = 0; i < 6; i++) begin
      f = mk(q, 100, 0, 1);
      if (i < 3) f.must_admit = 1;
      else f.must_no_room = 1;
      send(f);
      f = mk(y, 150, 1, 1);
      f.must_admit = 1;
      send(f);
    end
    wait_sent();
    cycles(400);
    if (arrivals[q].size() != 3) fail($sformatf("stream %0d at its quota: %0d frames waiting, expected 3",
                                               q, arrivals[q].size()));
    queue_credit(q, 32);
    auto_credit[q] = 1;
    wait_drain();
    f = mk(q, 100, 0, 1);
    f.must_admit = 1;
    send_wait(f);

    // long stretches of pw_ready low
    traffic_streams = '{y, z, q};
    traffic_size = SIZE_MIX;
    pw_mode = PW_BURSTS;
    traffic_on = 1;
    cycles(7000);
    traffic_on = 0;
    pw_mode = PW_HIGH;
    wait_drain();

    // scoreboard full: share frames without credit, then two-page frames
    // with credit while pw_ready is low
    list.delete();
    for (int i = 0; i < share; i++) list.push_back(mk(x3, 100, 0, 1));
    send_all(list);
    run = admitted_run(list, later);
    if (run != share) fail($sformatf("%0d frames without credit admitted, %0d before", run, share));
    pw_mode = PW_LOW;
    cycles(20);
    list.delete();
    for (int i = 0; i < 40; i++) begin
      f = mk(y, 530, 0, 1);
      send_wait(f);
      list.push_back(f);
      if (f.code == CODE_NO_ROOM) break;
    end
    run = admitted_run(list, later);
    for (int i = 0; i < 2; i++) begin
      f = mk(y, 530, 0, 1);
      f.must_no_room = 1;
      send_wait(f);
    end
    $display("scoreboard full after %0d frames with credit behind %0d without", run, share);
    // Frames past the scoreboard may wait in the crossing (at most 16), the
    // builder and the egress reader, so only the lower bound is tight.
    if (run < share - 1 || run > share + 18) begin
      fail($sformatf("scoreboard took %0d frames behind %0d uncovered ones, expected %0d to %0d",
                     run, share, share - 1, share + 18));
    end
    pw_mode = PW_HIGH;
    wait_stream(y);
    queue_credit(x3, 32);
    auto_credit[x3] = 1;
    wait_drain();

    // buffer full with 1522-byte frames
    if (entries_low >= 24) begin
      pw_mode = PW_LOW;
      cycles(20);
      list.delete();
      for (int i = 0; i < 30; i++) begin
        f = mk(y, 1522, 0, 1);
        send_wait(f);
        list.push_back(f);
        if (f.code == CODE_NO_ROOM) break;
      end
      run = admitted_run(list, later);
      for (int i = 0; i < 2; i++) begin
        f = mk(y, 64, 0, 1);
        f.must_no_room = 1;
        send_wait(f);
      end
      $display("buffer full after %0d frames of 1522 bytes", run);
      if (run < 21 || run > 23) fail($sformatf("buffer took %0d frames of 1522 bytes, expected 21 to 23", run));
      pw_mode = PW_HIGH;
      wait_drain();
    end else begin
      note($sformatf("buffer-full case not run: with %0d entries the scoreboard fills first", entries_low));
    end

    // ring credit saturates at 255
    queue_credit(s, 200);
    queue_credit(s, 200);
    queue_credit(s, 100);
    cycles(200);
    list.delete();
    for (int i = 0; i < 258; i++) begin
      f = mk(s, 64, 0, 1);
      f.gap = 1;
      list.push_back(f);
      send(f);
    end
    wait_sent();
    foreach (list[i]) wait_verdict(list[i]);
    cycles(3000);
    admitted = 0;
    foreach (list[i]) if (list[i].code != CODE_NO_ROOM) admitted++;
    stuck = (admitted > 255) ? admitted - 255 : 0;
    if (arrivals[s].size() != stuck) begin
      fail($sformatf("stream %0d with credit 255: %0d of %0d frames waiting, expected %0d", s,
                     arrivals[s].size(), admitted, stuck));
    end
    queue_credit(s, 8);
    auto_credit[s] = 1;
    wait_drain();

    quota_behind_frame();
  endtask

  // Quota right behind a frame of the same stream

  // Frame A of one page ends with a partial stored beat inside its last wire
  // beat, and frame B of its stream starts 2 or 3 cycles after A's last beat.
  // A's five unused pages are back by then, so B finds one page held against
  // a quota of 2. The stream has no credit, so nothing leaves the buffer.
  task automatic quota_behind_frame();
    int pair = 16;
    int train = 17;
    // payload of A and whether it is tagged
    int payloads[$] = '{186, 37, 41, 66};
    bit vlan[$] = '{0, 0, 0, 1};
    tb_frame first;
    tb_frame second;
    tb_frame list[$];
    int refused;
    string missed;
    plan_stream(pair, 5, 2, 1000);
    plan_stream(train, 5, 4, 1000);
    auto_credit[pair] = 0;
    configure_quiet('{pair});
    configure('{train});
    pw_mode = PW_HIGH;
    cycles(100);

    missed = "";
    foreach (payloads[i]) begin
      for (int spacing = 2; spacing <= 3; spacing++) begin
        first = wanting(mk(pair, (vlan[i] ? 18 : 14) + 12 + payloads[i], vlan[i], 1), CODE_PASS);
        first.must_admit = 1;
        second = wanting(mk(pair, 14 + 12 + 40, 0, 1), CODE_PASS);
        second.must_admit = 1;
        second.gap = spacing - 1;
        send_all('{first, second});
        if (second.first_cycle - first.cut_cycle != spacing) begin
          fail($sformatf("bench: frame B started %0d cycles after A's last beat, not %0d",
                         second.first_cycle - first.cut_cycle, spacing));
        end
        if (second.code == CODE_NO_ROOM) begin
          fail_case($sformatf("stream %0d with quota 2 refused %s with NO_ROOM %0d cycles behind %s (P %0d), which holds one page",
                              pair, second.describe(), spacing, first.describe(), payloads[i]));
          missed = {missed, $sformatf(" %0d/%0d", payloads[i], spacing)};
        end
        queue_credit(pair, arrivals[pair].size());
        wait_stream(pair);
      end
    end

    // Twelve 64-byte frames at line rate against a quota of 4, with credit.
    // A frame leaves the quota at its release, five cycles after its last
    // beat, so no more than two frames are ever held.
    list.delete();
    for (int i = 0; i < 12; i++) begin
      list.push_back(wanting(mk(train, 64, 0, 1), CODE_PASS));
      list[i].must_admit = 1;
    end
    send_all(list);
    refused = 0;
    foreach (list[i]) if (list[i].code == CODE_NO_ROOM) refused++;
    if (refused > 0) begin
      fail_case($sformatf("stream %0d with quota 4: %0d of 12 frames of 64 bytes at line rate got NO_ROOM",
                          train, refused));
    end
    wait_drain();
    $display("quota behind a frame: NO_ROOM for P/spacing%s, %0d of 12 in the quota-4 train",
             (missed == "") ? " none" : missed, refused);
  endtask

  // Configure streams without returning credit
  task automatic configure_quiet(int streams[$]);
    logic [127:0] records[$];
    foreach (streams[i]) begin
      records.push_back(record(1, streams[i], {host_timeout[streams[i]], host_max_delta[streams[i]],
                                               host_data_id[streams[i]]}));
      records.push_back(record(2, streams[i], ring_value(streams[i], rng.range(0, 255))));
      records.push_back(record(3, streams[i], {55'd0, 1'b1, host_quota[streams[i]]}));
    end
    apply(records);
  endtask

  // config: changes mid-traffic, each with a frame right behind

  task automatic change(logic [127:0] records[$], tb_frame follow[$], int config_want = CODE_APPLIED,
                        int beat_gap = 0);
    tb_frame f;
    int background = 38;
    pw_mode = PW_HIGH;
    wait_drain();
    pw_mode = PW_LOW;
    send(mk(background, rng.range(64, 300), rng.chance(50), 1));
    send(mk(background, rng.range(64, 300), rng.chance(50), 1));
    // at least eight beats, so the frame behind is not held by the nine-cycle rule
    while (records.size() < 3) records.push_back(record(4, 0, {32'd0, host_config_id}));
    f = new_config(records);
    f.want = config_want;
    f.beat_gap = beat_gap;
    send(f);
    foreach (follow[i]) begin
      follow[i].gap = 1;
      send(follow[i]);
    end
    send(mk(background, rng.range(64, 300), rng.chance(50), 1));
    wait_sent();
    wait_verdict(f);
    foreach (follow[i]) wait_verdict(follow[i]);
    cycles(150);
  endtask

  task automatic test_config();
    int a = 4;
    int b = 8;
    int c = 15;
    int d = 16;
    int e = 27;
    int g = 50;
    int streams[$] = '{4, 8, 15, 16, 27, 38};
    logic [127:0] records[$];
    tb_frame f;
    tb_frame follow[$];
    logic [31:0] first_id;
    logic [31:0] new_id;
    logic [15:0] counter_base;
    foreach (streams[i]) plan_stream(streams[i], 4, 30, 10);
    plan_stream(g, 4, 30, 10);
    power_up(streams);

    // new Data ID: the frame behind uses it
    host_data_id[a] = rng.bits32();
    records.delete();
    records.push_back(record(1, a, {host_timeout[a], host_max_delta[a], host_data_id[a]}));
    follow.delete();
    follow.push_back(wanting(mk(a, 100, 0, 333), CODE_PASS));
    change(records, follow);

    // disable, then enable with a quota
    records.delete();
    records.push_back(record(3, b, {55'd0, 1'b0, 8'd30}));
    follow.delete();
    follow.push_back(wanting(mk(b, 100, 1, 1), CODE_UNCONFIGURED));
    change(records, follow);
    records.delete();
    records.push_back(record(3, b, {55'd0, 1'b1, 8'd30}));
    follow.delete();
    follow.push_back(wanting(mk(b, 100, 0, 50), CODE_PASS));
    change(records, follow);

    // quota zero refuses the next frame, a quota again admits it
    records.delete();
    records.push_back(record(3, c, {55'd0, 1'b1, 8'd0}));
    follow.delete();
    f = mk(c, 100, 0, 1);
    f.must_no_room = 1;
    follow.push_back(wanting(f, CODE_NO_ROOM));
    change(records, follow);
    records.delete();
    records.push_back(record(3, c, {55'd0, 1'b1, 8'd30}));
    follow.delete();
    f = mk(c, 100, 0, 1);
    f.must_admit = 1;
    follow.push_back(wanting(f, CODE_PASS));
    change(records, follow);

    // narrower window, and the stream's state starts afresh
    host_max_delta[d] = 2;
    records.delete();
    records.push_back(record(1, d, {host_timeout[d], host_max_delta[d], host_data_id[d]}));
    follow.delete();
    follow.push_back(wanting(mk(d, 64, 0, 5000), CODE_PASS));
    follow.push_back(wanting(mk(d, 64, 0, 3), CODE_JUMP));
    follow.push_back(wanting(mk(d, 64, 0, 2), CODE_PASS));
    change(records, follow);

    // new CONFIG_DATA_ID: the configuration frame behind uses it
    first_id = host_config_id;
    new_id = rng.bits32();
    host_config_id = new_id;
    // the frame behind is built first, so its counter skips the one in front
    counter_base = host_config_counter;
    host_config_counter = counter_base + 1;
    host_data_id[a] = rng.bits32();
    follow.delete();
    begin
      logic [127:0] second[$];
      second.push_back(record(1, a, {host_timeout[a], host_max_delta[a], host_data_id[a]}));
      f = new_config(second);
      follow.push_back(wanting(f, CODE_APPLIED));
    end
    follow.push_back(wanting(mk(a, 100, 1, 7), CODE_PASS));
    host_config_id = first_id;
    host_config_counter = counter_base;
    records.delete();
    repeat (3) records.push_back(record(4, 0, {32'd0, new_id}));
    change(records, follow);
    host_config_id = new_id;
    host_config_counter = counter_base + 2;

    // new ring for a stream with nothing outstanding
    records.delete();
    records.push_back(record(2, e, ring_value(e, rng.range(0, 255))));
    follow.delete();
    f = mk(e, 700, 0, 1);
    f.must_admit = 1;
    follow.push_back(wanting(f, CODE_PASS));
    change(records, follow);

    // two records for one stream: the later one wins
    first_id = rng.bits32();
    host_data_id[a] = rng.bits32();
    records.delete();
    records.push_back(record(1, a, {host_timeout[a], host_max_delta[a], first_id}));
    records.push_back(record(1, a, {host_timeout[a], host_max_delta[a], host_data_id[a]}));
    follow.delete();
    follow.push_back(wanting(mk(a, 100, 0, 9), CODE_PASS));
    f = mk(a, 100, 0, 1);
    set_data_id(f, first_id);
    follow.push_back(wanting(f, CODE_DATA_ID_ERROR));
    change(records, follow);

    // a rejected frame changes nothing
    records.delete();
    records.push_back(record(1, a, {host_timeout[a], host_max_delta[a], rng.bits32()}));
    records.push_back(record(7, a, 64'd0));
    follow.delete();
    follow.push_back(wanting(mk(a, 100, 0, 1), CODE_PASS));
    change(records, follow, CODE_REJECTED);

    // a new stream: configuration, ring and enable in one frame
    records.delete();
    records.push_back(record(1, g, {host_timeout[g], host_max_delta[g], host_data_id[g]}));
    records.push_back(record(2, g, ring_value(g, rng.range(0, 255))));
    records.push_back(record(3, g, {55'd0, 1'b1, host_quota[g]}));
    queue_credit(g, 1 << host_ring_log2[g]);
    follow.delete();
    f = mk(g, 200, 1, 1);
    f.must_admit = 1;
    follow.push_back(wanting(f, CODE_PASS));
    follow.push_back(wanting(mk(g, 64, 0, 1), CODE_PASS));
    change(records, follow);

    // idle cycles between the beats of a configuration frame
    host_data_id[a] = rng.bits32();
    records.delete();
    records.push_back(record(1, a, {host_timeout[a], host_max_delta[a], host_data_id[a]}));
    follow.delete();
    follow.push_back(wanting(mk(a, 100, 0, 1), CODE_PASS));
    change(records, follow, CODE_APPLIED, 1);

    queue_full_probe();
    pw_mode = PW_HIGH;
    wait_drain();

    quota_every_stream();
  endtask

  // Each stream in turn with a quota of one page, so the second of two frames
  // right behind each other is refused. The record queue is filled first with
  // stream configurations whose low value byte is 0x40 or more, so a quota
  // taken from a stale queue entry would let the second frame in.
  task automatic quota_every_stream();
    int streams[$];
    logic [127:0] records[$];
    tb_frame frames[$];
    tb_frame f;

    lone_core_reset(streams, 8, 0);
    traffic_on = 0;
    for (int s = 0; s < 64; s++) begin
      plan_stream(s, 1, 1, 16);
      streams.push_back(s);
    end
    configure_quiet(streams);

    for (int s = 0; s < 8; s++) begin
      host_data_id[s][7:0] = 8'h40 + 8'(s);
      records.push_back(record(1, s, {host_timeout[s], host_max_delta[s], host_data_id[s]}));
    end
    apply(records);

    // seven streams at a time, within the share of uncovered frames
    for (int base = 0; base < 64; base += 7) begin
      frames.delete();
      for (int s = base; s < base + 7 && s < 64; s++) begin
        f = wanting(mk(s, 64), CODE_PASS);
        f.must_admit = 1;
        frames.push_back(f);
        f = wanting(mk(s, 64), CODE_NO_ROOM);
        f.must_no_room = 1;
        f.gap = 1;
        frames.push_back(f);
      end
      send_all(frames);
      for (int i = 1; i < frames.size(); i += 2) begin
        if (frames[i].code != CODE_NO_ROOM) begin
          fail($sformatf("quota: stream %0d took a second frame with a quota of one page (code %0d)",
                         base + i / 2, frames[i].code));
        end
      end
      for (int s = base; s < base + 7 && s < 64; s++) queue_credit(s, 1);
      wait_drain();
    end
  endtask

  // Two frames of eight ring records back to back while the builder is busy
  // with a backlog of empty frames, which slows the queue's drain. The second
  // frame may then find the queue full and be rejected, and the slots of two
  // of its streams show whether its records took effect.
  task automatic queue_full_probe();
    int d = 40;
    int idle[$] = '{41, 42, 43, 44, 45, 46, 47, 48};
    logic [127:0] records[$];
    tb_frame first;
    tb_frame second;
    int applied;
    int rejected;
    plan_stream(d, 6, 255, 10);
    foreach (idle[i]) plan_stream(idle[i], 3, 20, 10);
    configure('{d});
    applied = 0;
    rejected = 0;
    for (int round = 0; round < 3; round++) begin
      pw_mode = PW_HIGH;
      wait_drain();
      pw_mode = PW_LOW;
      for (int i = 0; i < 40; i++) send(mk(d, 26, 0, 1));
      records.delete();
      foreach (idle[i]) records.push_back(record(2, idle[i], ring_value(idle[i], rng.range(0, 255))));
      first = wanting(new_config(records), CODE_APPLIED);
      records.delete();
      foreach (idle[i]) records.push_back(record(2, idle[i], ring_value(idle[i], rng.range(0, 255))));
      second = new_config(records);
      second.queue_may_fill = 1;
      send(first);
      send(second);
      while (first.first_cycle < 0) @(posedge core_clk);
      cycles(10 * round);
      pw_mode = PW_HIGH;
      wait_verdict(second);
      if (second.code == CODE_APPLIED) applied++;
      else rejected++;
    end
    $display("queue probe: second frame applied %0d times, rejected %0d times", applied, rejected);

    // frames on the first and last ring written
    pw_mode = PW_HIGH;
    wait_drain();
    configure('{idle[0], idle[7]}, 0);
    queue_credit(idle[0], 8);
    queue_credit(idle[7], 8);
    cycles(100);
    for (int i = 0; i < 3; i++) begin
      send(mk(idle[0], 100, 0, 1));
      send(mk(idle[7], 100, 0, 1));
    end
    wait_drain();
  endtask

  // reset_core: lone core resets in mid-traffic

  task automatic traffic_setup(int streams[$], int ring_log2);
    foreach (streams[i]) plan_stream(streams[i], ring_log2, 40, 20);
    power_up(streams);
    traffic_streams = streams;
    traffic_size = SIZE_MIX;
    credit_delay = 10;
    traffic_on = 1;
  endtask

  task automatic wait_credit_taken();
    realtime mark;
    int guard;
    mark = last_credit_ns;
    guard = 0;
    while (last_credit_ns == mark && guard < 3000) begin
      @(posedge core_clk);
      guard++;
    end
  endtask

  task automatic wait_stored_verdict();
    longint mark;
    int guard;
    mark = verdicts_seen;
    guard = 0;
    while (guard < 3000) begin
      @(posedge core_clk);
      guard++;
      if (verdicts_seen != mark && pending_frames(0) > 0) break;
    end
  endtask

  task automatic wait_mid_frame();
    int guard;
    guard = 0;
    while (!mid_frame() && guard < 3000) begin
      @(posedge core_clk);
      guard++;
    end
  endtask

  task automatic lone_core_reset(int streams[$], int length, bit offer_inside);
    tb_frame f;
    bit queued;
    traffic_on = 0;
    core_reset_kind = LONE;
    core_rst_n <= 1'b0;
    queued = 0;
    repeat (length) begin
      @(posedge core_clk);
      // after the reset model has acted, so that the host sees the frames in doubt
      if (offer_inside && core_low >= 5 && !queued) begin
        f = recovery_frame(streams, -1);
        queued = 1;
      end
    end
    core_rst_n <= 1'b1;
    if (!queued) begin
      @(posedge core_clk);
      @(posedge core_clk);
      // first offered in the first cycle out of reset
      f = recovery_frame(streams, core_rise + 3);
    end
    wait_verdict(f);
    traffic_on = 1;
  endtask

  task automatic test_reset_core();
    int streams[$] = '{1, 6, 13, 22, 37, 49, 55};
    int kind;
    int offset;
    traffic_setup(streams, 6);
    for (int i = 0; i < 64; i++) begin
      kind = i % 4;
      pw_mode = (i % 8 < 4) ? PW_RANDOM : PW_HIGH;
      cycles(rng.range(150, 450));
      case (kind)
        0: begin
          wait_credit_taken();
          cycles((i / 4) % 8);
        end
        1: begin
          pw_mode = PW_HIGH;
          wait_stored_verdict();
          offset = 2 * (i / 4) + rng.range(0, 1);
          cycles(offset);
        end
        2: wait_mid_frame();
        default: begin
          pw_mode = PW_LOW;
          cycles(rng.range(0, 100));
        end
      endcase
      lone_core_reset(streams, (i % 3 == 0) ? 8 : rng.range(8, 16), i % 2);
      pw_mode = PW_RANDOM;
    end
    traffic_on = 0;
    records_before_reset();
    records_cut_by_reset();
  endtask

  // Records of a frame with CONFIG_APPLIED, then a lone core reset

  // The pin falls just after the edge that is delay cycles past the one
  // that samples vd_valid high, and stays low for 8 to 11 cycles. The host
  // then enables the streams again and returns each ring's size.
  task automatic config_then_reset(int streams[$], logic [127:0] records[$], int delay);
    tb_frame f;
    f = wanting(new_config(records), CODE_APPLIED);
    send(f);
    while (f.first_cycle < 0) @(posedge core_clk);
    @(negedge core_clk);
    while (!vd_valid) @(negedge core_clk);
    repeat (delay + 1) @(posedge core_clk);
    core_reset_kind = LONE;
    core_rst_n <= 1'b0;
    repeat (8 + delay % 4) @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(posedge core_clk);
    @(posedge core_clk);
    f = recovery_frame(streams, core_rise + 3);
    wait_verdict(f);
    // credit in the counters first, so that the frames behind are covered
    cycles(100);
  endtask

  function automatic bit all_arrived(tb_frame frames[$]);
    foreach (frames[i]) if (!frames[i].arrived) return 0;
    return 1;
  endfunction

  task automatic wait_arrived(tb_frame frames[$], int quiet_cycles);
    realtime mark;
    mark = $realtime;
    while (!all_arrived(frames) && $realtime - mark < quiet_cycles * core_period) begin
      @(posedge core_clk);
      if (last_arrival_ns > mark) mark = last_arrival_ns;
    end
  endtask

  task automatic records_before_reset();
    int streams[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int ringed[$] = '{0, 1, 2, 3, 4, 5, 6};
    logic [127:0] records[$];
    tb_frame list[$];
    string missed;
    string delays_a;
    string delays_b;
    pw_mode = PW_HIGH;
    wait_drain();
    foreach (streams[i]) plan_stream(streams[i], 2, 8, 20);
    configure(streams);
    cycles(100);
    delays_a = "";
    delays_b = "";

    // stream configurations: a new Data ID for each of the eight streams
    for (int delay = 0; delay <= 12; delay++) begin
      records.delete();
      foreach (streams[i]) begin
        host_data_id[streams[i]] = rng.bits32();
        records.push_back(record(1, streams[i], {host_timeout[streams[i]], host_max_delta[streams[i]],
                                                 host_data_id[streams[i]]}));
      end
      config_then_reset(streams, records, delay);
      list.delete();
      foreach (streams[i]) list.push_back(wanting(mk(streams[i], 100, rng.chance(50), 1), CODE_PASS));
      send_all(list);
      missed = "";
      foreach (list[i]) begin
        if (list[i].code == CODE_DATA_ID_ERROR) missed = {missed, $sformatf(" %0d", list[i].stream)};
      end
      if (missed != "") begin
        fail_case($sformatf("core reset %0d cycles after CONFIG_APPLIED: the stream configuration records of streams%s were lost (DATA_ID_ERROR)",
                            delay, missed));
        delays_a = {delays_a, $sformatf(" %0d", delay)};
      end
      wait_arrived(list, 1500);
    end

    // rings: new base, size and write count for seven streams
    for (int delay = 0; delay <= 12; delay++) begin
      records.delete();
      foreach (ringed[i]) begin
        host_ring_log2[ringed[i]] = rng.range(1, 4);
        records.push_back(record(2, ringed[i], ring_value(ringed[i], rng.range(0, 255))));
      end
      config_then_reset(streams, records, delay);
      list.delete();
      foreach (ringed[i]) list.push_back(wanting(mk(ringed[i], 100, rng.chance(50), 1), CODE_PASS));
      send_all(list);
      wait_arrived(list, 1500);
      missed = "";
      foreach (list[i]) begin
        if (!list[i].arrived) missed = {missed, $sformatf(" %0d", list[i].stream)};
      end
      if (missed != "") begin
        fail_case($sformatf("core reset %0d cycles after CONFIG_APPLIED: the ring records of streams%s were lost, their frames never reached the new rings",
                            delay, missed));
        delays_b = {delays_b, $sformatf(" %0d", delay)};
      end
      // frames written elsewhere would hold up the next round
      foreach (ringed[i]) begin
        while (arrivals[ringed[i]].size() > 0) begin
          release_count(arrivals[ringed[i]][0]);
          void'(arrivals[ringed[i]].pop_front());
        end
      end
    end
    $display("records before a core reset: stream configurations lost at delays%s, rings at delays%s",
             (delays_a == "") ? " none" : delays_a, (delays_b == "") ? " none" : delays_b);
  endtask

  // Records of a frame whose verdict a lone core reset cuts off

  function automatic bit last_beat_offered(tb_frame f);
    return tx == f && ing_tvalid && ing_tready && ing_tlast;
  endfunction

  // The pin falls at the negedge before the edge that is to sample it first,
  // offset cycles after cycle L, which takes the frame's last beat. The
  // verdict is due at L + 5 and the domain enters reset three cycles after
  // the sampling edge, so the verdict must come for an offset of 3 and must
  // not come for less. Returns after two edges with the pin high, so that
  // core_rise is known.
  task automatic cut_config(logic [127:0] records[$], int offset, output bit applied);
    tb_frame f;
    longint last;
    longint fall_at;
    longint pulse_cycle;
    int length;
    int pulses;
    int guard;
    f = wanting(new_config(records), CODE_APPLIED);
    send(f);
    length = rng.range(8, 11);
    pulses = 0;
    pulse_cycle = -1;

    // what the port shows at a negedge is taken by the next edge
    guard = 0;
    @(negedge core_clk);
    while (!last_beat_offered(f) && guard < 3000) begin
      @(negedge core_clk);
      guard++;
    end
    if (guard >= 3000) fail_case($sformatf("bench: the last beat of %s was never offered", f.describe()));
    last = cyc + 1;
    fall_at = last + offset - 1;

    // pin low for length edges, vd_valid watched throughout
    core_reset_kind = LONE;
    while (cyc < fall_at + length) begin
      if (cyc == fall_at) core_rst_n <= 1'b0;
      if (vd_valid) begin
        pulses++;
        pulse_cycle = cyc + 1;
      end
      @(negedge core_clk);
    end
    core_rst_n <= 1'b1;
    @(posedge core_clk);
    @(posedge core_clk);

    if (core_fall != last + offset || (offset > 0 && f.cut_cycle != last)) begin
      fail_case($sformatf("bench: core_rst_n first sampled low at cycle %0d and the last beat taken at %0d, intended L + %0d with L = %0d",
                          core_fall, f.cut_cycle, offset, last));
    end
    if (offset >= 3) begin
      if (!f.verdict_seen || pulses != 1 || pulse_cycle != last + 5) begin
        fail_case($sformatf("core reset sampled first at L + %0d (L = %0d): %0d vd_valid pulses, the last at cycle %0d, but the verdict due at L + 5 comes before reset entry",
                            offset, last, pulses, pulse_cycle));
      end
    end else if (pulses != 0 || f.verdict_seen) begin
      fail_case($sformatf("core reset sampled first at L + %0d (L = %0d): vd_valid at cycle %0d, but the verdict was due after reset entry",
                          offset, last, pulse_cycle));
    end
    applied = f.verdict_seen && f.code == CODE_APPLIED;
  endtask

  // A string ternary comes out padded with spaces to the longer text
  function automatic string outcome(bit applied);
    string text;
    text = "no verdict";
    if (applied) text = "CONFIG_APPLIED given";
    return text;
  endfunction

  // The records must take effect exactly when CONFIG_APPLIED came. The host
  // keeps its old settings otherwise, since vd_ is its only confirmation.
  task automatic records_cut_by_reset();
    int streams[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int ringed[$] = '{0, 1, 2, 3, 4, 5, 6};
    logic [127:0] records[$];
    logic [31:0] new_id [8];
    int old_log2 [8];
    logic [63:0] ring_base [8];
    int slots [8];
    logic [63:0] value;
    tb_frame list[$];
    bit applied;
    string wrong;
    string offsets_a;
    string offsets_b;
    pw_mode = PW_HIGH;
    wait_drain();
    foreach (streams[i]) plan_stream(streams[i], 2, 8, 20);
    configure(streams);
    cycles(100);
    offsets_a = "";
    offsets_b = "";

    // stream configurations: a new Data ID for each of the eight streams
    for (int offset = 0; offset <= 3; offset++) begin
      records.delete();
      foreach (streams[i]) begin
        new_id[i] = rng.bits32();
        records.push_back(record(1, streams[i], {host_timeout[streams[i]], host_max_delta[streams[i]], new_id[i]}));
      end
      cut_config(records, offset, applied);
      if (applied) begin
        foreach (streams[i]) host_data_id[streams[i]] = new_id[i];
      end
      recover_core(streams, core_rise + 3);
      cycles(100);

      list.delete();
      foreach (streams[i]) list.push_back(wanting(mk(streams[i], 100, rng.chance(50), 1), CODE_PASS));
      send_all(list);
      wrong = "";
      foreach (list[i]) begin
        if (!list[i].verdict_seen || list[i].code != CODE_PASS) begin
          wrong = {wrong, $sformatf(" %0d (%s)", list[i].stream,
                                    list[i].verdict_seen ? code_name(list[i].code) : "no verdict")};
        end
      end
      if (wrong != "") begin
        fail_case($sformatf("core reset sampled first at L + %0d, %s: frames with the %s Data IDs failed on streams%s",
                            offset, outcome(applied), applied ? "new" : "old", wrong));
        offsets_a = {offsets_a, $sformatf(" L+%0d", offset)};
      end
      wait_arrived(list, 1500);
    end

    // rings: new base, size and write count for seven streams
    foreach (ringed[i]) begin
      ring_base[i] = ref_ring[ringed[i]].base;
      slots[i] = ref_ring[ringed[i]].size;
    end
    for (int offset = 0; offset <= 3; offset++) begin
      records.delete();
      foreach (ringed[i]) begin
        old_log2[i] = host_ring_log2[ringed[i]];
        host_ring_log2[ringed[i]] = rng.range(1, 4);
        records.push_back(record(2, ringed[i], ring_value(ringed[i], rng.range(0, 255))));
      end
      cut_config(records, offset, applied);
      foreach (ringed[i]) begin
        if (applied) begin
          value = records[i][63:0];
          ring_base[i] = {value[63:11], 11'd0};
          slots[i] = 1 << value[10:8];
        end else begin
          host_ring_log2[ringed[i]] = old_log2[i];
        end
      end
      recover_core(streams, core_rise + 3);
      cycles(100);

      list.delete();
      foreach (ringed[i]) list.push_back(wanting(mk(ringed[i], 100, rng.chance(50), 1), CODE_PASS));
      send_all(list);
      wait_arrived(list, 1500);
      wrong = "";
      foreach (list[i]) begin
        if (!list[i].arrived) begin
          wrong = {wrong, $sformatf(" %0d (never arrived)", list[i].stream)};
        end else if (list[i].slot < ring_base[i] || list[i].slot >= ring_base[i] + 64'(slots[i]) * 2048) begin
          wrong = {wrong, $sformatf(" %0d (slot 0x%0h)", list[i].stream, list[i].slot)};
        end
      end
      if (wrong != "") begin
        fail_case($sformatf("core reset sampled first at L + %0d, %s: frames missed the %s rings on streams%s",
                            offset, outcome(applied), applied ? "new" : "old", wrong));
        offsets_b = {offsets_b, $sformatf(" L+%0d", offset)};
      end
      // frames written elsewhere would hold up the next round
      foreach (ringed[i]) begin
        while (arrivals[ringed[i]].size() > 0) begin
          release_count(arrivals[ringed[i]][0]);
          void'(arrivals[ringed[i]].pop_front());
        end
      end
    end
    $display("configuration frames cut off by a core reset: stream configurations wrong at%s, rings at%s",
             (offsets_a == "") ? " none" : offsets_a, (offsets_b == "") ? " none" : offsets_b);
  endtask

  // reset_pcie: lone pcie resets in mid-traffic

  task automatic test_reset_pcie();
    int streams[$] = '{2, 11, 19, 28, 35, 46, 61};
    int kind;
    int guard;
    int mark;
    traffic_setup(streams, 6);
    for (int i = 0; i < 60; i++) begin
      kind = i % 5;
      pw_mode = PW_RANDOM;
      cycles(rng.range(150, 450));
      case (kind)
        0: begin
          wait_credit_taken();
          repeat ((i / 5) % 8) @(posedge pcie_clk);
        end
        1: begin
          pw_mode = PW_HIGH;
          guard = 0;
          while (!tlp_active && guard < 3000) begin
            @(posedge pcie_clk);
            guard++;
          end
          repeat (rng.range(0, 6)) @(posedge pcie_clk);
        end
        2: begin
          pw_mode = PW_LOW;
          guard = 0;
          while (!pw_valid && guard < 3000) begin
            @(posedge pcie_clk);
            guard++;
          end
          repeat (rng.range(0, 20)) @(posedge pcie_clk);
        end
        3: begin
          // around the end of a frame, when the sent count crosses back
          pw_mode = PW_HIGH;
          mark = slots_done;
          guard = 0;
          while (slots_done == mark && guard < 3000) begin
            @(posedge pcie_clk);
            guard++;
          end
          repeat ((i / 5) % 8) @(posedge pcie_clk);
        end
        default: ;
      endcase
      @(posedge pcie_clk);
      // a credit waits at the port through the reset
      if (credit_queue.size() == 0) credit_queue.push_back('{stream: 6'(streams[i % 7]), count: 0, due_ns: 0});
      pcie_reset((i % 3 == 0) ? 8 : rng.range(8, 20), LONE);
      pw_mode = PW_RANDOM;
    end
    traffic_on = 0;
    credit_around_pcie_reset();
  endtask

  // Credit accepted around a lone pcie reset

  function automatic bit credit_idle();
    return credit_due.size() == 0 && credit_queue.size() == 0 && credit_retry.size() == 0 && !credit_busy;
  endfunction

  // Stream 6 has a ring of two slots and two frames waiting, and one credit
  // is accepted at a chosen pcie_clk edge. Edge 1 is the first to sample the
  // pin low, since the pin falls 100 ps after edge 0. A credit of edges 1 to
  // 3 is offered again after the reset and one of edge 0 is kept, so exactly
  // one frame must be written either way.
  task automatic credit_around_pcie_reset();
    int stream = 6;
    int edges[$] = '{0, 1, 2, 3};
    tb_frame list[$];
    longint taken;
    int written;
    string kept;
    pw_mode = PW_HIGH;
    wait_drain();
    plan_stream(stream, 1, 8, 20);
    auto_credit[stream] = 0;
    configure_quiet('{stream});
    kept = "";
    foreach (edges[e]) begin
      list.delete();
      for (int i = 0; i < 2; i++) list.push_back(wanting(mk(stream, rng.range(64, 300), 0, 1), CODE_PASS));
      send_all(list);
      while (!credit_idle()) @(posedge pcie_clk);
      cycles(100);
      if (arrivals[stream].size() != 2) begin
        fail($sformatf("bench: stream %0d holds %0d frames before the pcie reset, not 2", stream,
                       arrivals[stream].size()));
      end

      @(negedge pcie_clk);
      fork
        begin
          repeat (edges[e]) @(negedge pcie_clk);
          credit_queue.push_back('{stream: 6'(stream), count: 1, due_ns: 0});
          @(negedge pcie_clk);
          while (credit_busy) @(negedge pcie_clk);
          taken = pcyc;
        end
        begin
          repeat (2) @(posedge pcie_clk);
          #0.1;
          pcie_reset_kind = LONE;
          pcie_rst_n <= 1'b0;
          repeat (8 + e) @(posedge pcie_clk);
          pcie_rst_n <= 1'b1;
        end
      join
      if (taken - pcie_fall + 1 != edges[e]) begin
        fail($sformatf("bench: credit taken at edge %0d after pcie_rst_n fell, not at edge %0d",
                       taken - pcie_fall + 1, edges[e]));
      end
      while (!credit_idle()) @(posedge pcie_clk);
      cycles(600);

      written = 2 - arrivals[stream].size();
      if (written != 1) begin
        fail_case($sformatf("credit of stream %0d accepted at pcie_clk edge %0d after pcie_rst_n fell: %0d frames written for one credit, expected exactly 1",
                            stream, edges[e], written));
        if (written == 2) kept = {kept, $sformatf(" %0d", edges[e])};
      end
      if (arrivals[stream].size() > 0) queue_credit(stream, arrivals[stream].size());
      wait_stream(stream);
    end
    $display("credit around a pcie reset: kept in the reset at edges%s", (kept == "") ? " none" : kept);
  endtask

  // reset_joint: joint resets, also with a short overlap

  task automatic joint_reset(int streams[$], int variant);
    int overlap;
    bit long_overlap;
    traffic_on = 0;
    long_overlap = variant != 3;
    core_reset_kind = long_overlap ? JOINT : AMBIGUOUS;
    pcie_reset_kind = long_overlap ? JOINT : AMBIGUOUS;
    case (variant)
      0: fork
        core_reset(10, core_reset_kind);
        pcie_reset(10, pcie_reset_kind);
      join
      1: fork
        core_reset(16, core_reset_kind);
        begin
          #(3.0 * core_period);
          pcie_reset(16, pcie_reset_kind);
        end
      join
      2: fork
        pcie_reset(16, pcie_reset_kind);
        begin
          #(5.0 * pcie_period);
          core_reset(16, core_reset_kind);
        end
      join
      3: begin
        overlap = rng.range(1, 7);
        fork
          core_reset(8, core_reset_kind);
          begin
            #((8 - overlap) * core_period);
            pcie_reset(8, pcie_reset_kind);
          end
        join
      end
      // the shortest overlap that is still joint: 8.5 core cycles, 9 pcie cycles
      4: fork
        core_reset(9, core_reset_kind);
        pcie_reset(10, pcie_reset_kind);
      join
      default: fork
        core_reset(rng.range(16, 30), core_reset_kind);
        begin
          #(rng.range(0, 40) * 1.0);
          pcie_reset(rng.range(12, 30), pcie_reset_kind);
        end
      join
    endcase
    @(posedge core_clk);
    @(posedge core_clk);
    recover_joint(streams, (variant % 2) ? -1 : core_rise + 3);
    traffic_on = 1;
  endtask

  // In test_mode the reset pins clear the domains straight away, with no
  // synchronizer cycles. The pins are held until test_mode is low again and
  // then released as a joint reset.
  task automatic test_mode_reset(int streams[$]);
    traffic_on = 0;
    pw_mode = PW_HIGH;
    wait_drain();
    cycles(20);
    core_reset_kind = JOINT;
    pcie_reset_kind = JOINT;
    test_mode <= 1'b1;
    cycles(4);

    // pcie pin first, since a core reset also drops cr_ready
    @(posedge pcie_clk);
    if (!cr_ready) fail("cr_ready low in test_mode before any reset pin fell");
    #(pcie_period / 4.0);
    pcie_rst_n <= 1'b0;
    #1.0;
    if (cr_ready) fail("cr_ready still high 1 ns after pcie_rst_n fell in test_mode");
    @(posedge core_clk);
    if (!ing_tready) fail("ing_tready low in test_mode before core_rst_n fell");
    #(core_period / 4.0);
    core_rst_n <= 1'b0;
    #1.0;
    if (ing_tready) fail("ing_tready still high 1 ns after core_rst_n fell in test_mode");
    cycles(12);
    test_mode <= 1'b0;
    fork
      repeat (12) @(posedge core_clk);
      repeat (12) @(posedge pcie_clk);
    join
    core_rst_n <= 1'b1;
    pcie_rst_n <= 1'b1;
    @(posedge core_clk);
    @(posedge core_clk);
    recover_joint(streams, core_rise + 3);
    traffic_on = 1;
    cycles(2000);
    traffic_on = 0;
  endtask

  task automatic test_reset_joint();
    int streams[$] = '{0, 14, 21, 33, 42, 50, 63};
    traffic_setup(streams, 5);
    for (int i = 0; i < 30; i++) begin
      pw_mode = (i % 3 == 0) ? PW_LOW : PW_RANDOM;
      cycles(rng.range(200, 600));
      if (i % 6 == 5) wait_mid_frame();
      joint_reset(streams, i % 6);
      pw_mode = PW_RANDOM;
    end
    test_mode_reset(streams);
  endtask

  // mbist: a run from an idle block, then MBIST in mid-traffic, a joint reset
  // and traffic again

  // Run length from an idle block, as given to the chip team for test time.
  // The pcie controller's part crosses the clocks twice, which adds a cycle
  // at some phases of the two clocks. Nothing else may move it, so the run is
  // repeated with mbist_start rising one cycle later each time.
  localparam int MBIST_IDLE_CYCLES = 20391;
  localparam int MBIST_PHASE_CYCLES = 1;

  task automatic idle_mbist(int delay);
    int count;
    core_rst_n <= 1'b0;
    pcie_rst_n <= 1'b0;
    core_reset_kind = JOINT;
    pcie_reset_kind = JOINT;
    fork
      begin
        repeat (20) @(posedge core_clk);
        core_rst_n <= 1'b1;
      end
      begin
        repeat (22) @(posedge pcie_clk);
        pcie_rst_n <= 1'b1;
      end
    join
    repeat (delay) @(posedge core_clk);
    if (mbist_done) fail("mbist_done high before any MBIST run");
    @(negedge core_clk);
    mbist_start <= 1'b1;
    count = 0;
    while (!mbist_done && count < 100000) begin
      @(negedge core_clk);
      count++;
    end
    $display("MBIST from idle, %0d cycles after reset: done after %0d cycles", delay, count);
    if (!mbist_done) fail("mbist_done never rose in the run from idle");
    else if (count < MBIST_IDLE_CYCLES || count > MBIST_IDLE_CYCLES + MBIST_PHASE_CYCLES)
      fail($sformatf("MBIST from idle took %0d cycles, not %0d to %0d", count, MBIST_IDLE_CYCLES,
                     MBIST_IDLE_CYCLES + MBIST_PHASE_CYCLES));
    if (mbist_fail != 16'd0) fail($sformatf("mbist_fail 0x%04h with fault-free macros", mbist_fail));
    mbist_start <= 1'b0;
    repeat (20) @(posedge core_clk);
    if (mbist_done) fail("mbist_done still high 20 cycles after mbist_start fell");
  endtask

  task automatic test_mbist();
    int streams[$] = '{3, 17, 26, 44, 52, 59};
    int guard;
    logic [15:0] fail_bits;
    for (int delay = 80; delay < 88; delay++) idle_mbist(delay);
    traffic_setup(streams, 5);
    pw_mode = PW_RANDOM;
    cycles(1500);
    if (mbist_done) fail("mbist_done high before any MBIST run");
    wait_mid_frame();
    mbist_start <= 1'b1;
    traffic_on = 0;
    // MBIST overwrites the buffer, so nothing outstanding has to arrive
    for (int s = 0; s < 64; s++) foreach (arrivals[s][i]) arrivals[s][i].uncertain = 1;
    guard = 0;
    while (!mbist_done && guard < 2000000) begin
      @(posedge core_clk);
      guard++;
    end
    if (!mbist_done) begin
      fail("mbist_done never rose");
    end else begin
      $display("MBIST done after %0d cycles", guard);
      fail_bits = mbist_fail;
      if (fail_bits != 0) fail($sformatf("mbist_fail 0x%04h with fault-free macros", fail_bits));
      for (int i = 0; i < 40; i++) begin
        @(posedge core_clk);
        if (!mbist_done) fail("mbist_done fell while mbist_start was high");
        if (mbist_fail != fail_bits) fail("mbist_fail changed while mbist_done was high");
      end
    end
    mbist_start <= 1'b0;
    guard = 0;
    while (mbist_done && guard < 20) begin
      @(posedge core_clk);
      guard++;
    end
    if (mbist_done) fail("mbist_done still high 20 cycles after mbist_start fell");
    // the ports stay refused until the next reset
    cycles(200);
    core_reset_kind = JOINT;
    pcie_reset_kind = JOINT;
    fork
      core_reset(12, JOINT);
      pcie_reset(12, JOINT);
    join
    @(posedge core_clk);
    @(posedge core_clk);
    recover_joint(streams, core_rise + 3);
    traffic_on = 1;
    cycles(4000);
    traffic_on = 0;
    mbist_crossing(streams);
  endtask

  // MBIST with frames crossing

  task automatic restart_joint(int streams[$]);
    core_reset_kind = JOINT;
    pcie_reset_kind = JOINT;
    fork
      core_reset(12, JOINT);
      pcie_reset(12, JOINT);
    join
    @(posedge core_clk);
    @(posedge core_clk);
    recover_joint(streams, core_rise + 3);
    cycles(100);
  endtask

  // From a joint reset, a first frame moves the crossing FIFO's pointers on
  // by its size. Two 1,500-byte frames follow, and mbist_start rises once
  // the first TLP of the first one is on pw_, with pw_ready high throughout.
  // The sizes of the first frames spread the pointers over the FIFO.
  task automatic mbist_crossing(int streams[$]);
    int stream = streams[0];
    int sizes[$] = '{1000, 64, 150, 1200, 1400};
    tb_frame list[$];
    int guard;
    string failed;
    failed = "";
    pw_mode = PW_HIGH;
    foreach (sizes[i]) begin
      wait_drain();
      restart_joint(streams);
      send_wait(mk(stream, sizes[i], 0, 1));
      wait_stream(stream);
      list.delete();
      for (int k = 0; k < 2; k++) list.push_back(mk(stream, 1500, 0, 1));
      send_all(list);
      @(negedge pcie_clk);
      guard = 0;
      while (!(pw_valid && pw_sop) && guard < 5000) begin
        @(negedge pcie_clk);
        guard++;
      end
      if (guard == 5000) fail("bench: no TLP of the 1,500-byte frames reached pw_");
      @(negedge core_clk);
      mbist_start <= 1'b1;
      // MBIST overwrites the buffer and the crossing, so nothing outstanding has to arrive
      for (int s = 0; s < 64; s++) foreach (arrivals[s][j]) arrivals[s][j].uncertain = 1;
      guard = 0;
      while (!mbist_done && guard < 100000) begin
        @(posedge core_clk);
        guard++;
      end
      if (!mbist_done) begin
        fail($sformatf("mbist_done never rose in the run behind a first frame of %0d bytes", sizes[i]));
      end else if (mbist_fail != 16'd0) begin
        fail_case($sformatf("MBIST started with frames crossing, behind a first frame of %0d bytes: mbist_fail 0x%04h with fault-free macros",
                            sizes[i], mbist_fail));
        failed = {failed, $sformatf(" %0d", sizes[i])};
      end
      mbist_start <= 1'b0;
      cycles(20);
      if (mbist_done) fail("mbist_done still high 20 cycles after mbist_start fell");
      cycles(200);
    end
    $display("MBIST with frames crossing: fail bits set behind first frames of%s bytes",
             (failed == "") ? " no" : failed);
    restart_joint(streams);
  endtask

  // frames: runts, oversize and missing tlast among good traffic

  // A train of 1,299-byte frames at line rate. At this size the reader has
  // two spare cycles per frame and the former 5.7 ns, so the egress keeps up
  // only if it prefetches descriptors and links and sends TLPs back to back.
  // The delay from a frame's last beat to the end of its slot must then not
  // grow along the train. Eight pcie beats are allowed for the clock phase and
  // the TLP framing.
  task automatic line_rate_train(int streams[$]);
    tb_frame train[$];
    real delay[$];
    real growth;
    pw_mode = PW_HIGH;
    foreach (streams[i]) auto_credit[streams[i]] = 1;
    for (int i = 0; i < 48; i++) begin
      train.push_back(mk(streams[i % streams.size()], 1299, 0, 1));
      send(train[i]);
    end
    wait_drain();
    foreach (train[i]) delay.push_back(train[i].done_time_ns - train[i].cut_cycle * core_period);
    growth = delay[47] - delay[8];
    $display("line-rate train: delay %0.1f ns at frame 8, %0.1f ns at frame 47", delay[8], delay[47]);
    if (growth > 8.0 * pcie_period)
      fail($sformatf("line-rate train: egress delay grew by %0.1f ns over 39 frames of 1,299 bytes", growth));
  endtask

  task automatic test_frames();
    int streams[$] = '{2, 7, 19, 30, 51, 62};
    int runts[$] = '{1, 5, 8, 13, 14, 17, 20, 25};
    int vlan_runts[$] = '{16, 18, 22, 29};
    int oversize[$] = '{1523, 1524, 1530, 1600, 2400, 4000};
    tb_frame f;
    tb_frame tail;
    tb_frame list[$];
    int s;
    foreach (streams[i]) plan_stream(streams[i], 4, 40, 50);
    foreach (streams[i]) host_ring_high[streams[i]] = i % 2;
    power_up(streams);
    random_keep = 1;
    pw_mode = PW_RANDOM;
    foreach (runts[i]) begin
      s = streams[i % 6];
      send(mk(s, rng.range(64, 600), rng.chance(50), 1));
      send(wanting(mk(s, runts[i], 0, 1), CODE_LENGTH_ERROR));
    end
    foreach (vlan_runts[i]) begin
      s = streams[i % 6];
      f = mk(s, vlan_runts[i], 0, 1);
      f.octets[12] = 8'h81;
      f.octets[13] = 8'h00;
      send(wanting(f, CODE_LENGTH_ERROR));
      send(mk(s, rng.range(64, 600), rng.chance(50), 1));
    end
    // shortest frames with no data: P is 0 and the slot is the header alone
    send(wanting(mk(streams[0], 26, 0, 1), CODE_PASS));
    send(wanting(mk(streams[1], 30, 1, 1), CODE_PASS));
    send(wanting(mk(streams[2], 1522, 0, 1), CODE_PASS));
    send(wanting(mk(streams[3], 1522, 1, 1), CODE_PASS));
    foreach (oversize[i]) begin
      s = streams[i % 6];
      send(wanting(mk(s, oversize[i], rng.chance(50), 1), CODE_TRUNCATED));
      send(mk(s, rng.range(64, 1522), rng.chance(50), 1));
    end
    // oversize with a short E2E length
    f = mk(streams[4], 1700, 0, 1);
    set_length(f, 200);
    send(wanting(f, CODE_TRUNCATED));
    // a frame without tlast runs into the next one
    f = mk(streams[5], 700, 0, 1);
    tail = mk(streams[5], 900, 1, 0);
    foreach (tail.octets[i]) f.octets.push_back(tail.octets[i]);
    send(wanting(f, CODE_TRUNCATED));
    send(mk(streams[5], 64, 0, 1));
    f = mk(streams[0], 1200, 1, 1);
    tail = mk(streams[0], 1200, 0, 0);
    foreach (tail.octets[i]) f.octets.push_back(tail.octets[i]);
    send(wanting(f, CODE_TRUNCATED));
    wait_sent();

    // sizes around the 256-byte TLP boundaries
    for (int i = 0; i < 48; i++) begin
      s = streams[i % 6];
      send(mk(s, 26 + 8 * rng.range(0, 188) + rng.range(0, 7), 0, 1));
    end
    traffic_streams = streams;
    traffic_size = SIZE_MIX;
    traffic_on = 1;
    cycles(4000);
    traffic_on = 0;
    wait_sent();

    // a data frame in the first cycle after a core reset
    core_reset(8, LONE);
    @(posedge core_clk);
    @(posedge core_clk);
    f = wanting(mk(streams[2], 100, 0, 1), CODE_UNCONFIGURED);
    f.not_before = core_rise + 3;
    send(f);
    recover_core(streams, -1);
    for (int i = 0; i < 20; i++) send(mk(streams[i % 6], rng.range(64, 1522), rng.chance(50), 1));
    wait_sent();
    line_rate_train(streams);
    page_reuse(streams[0]);
  endtask

  // One short frame at a time on an idle buffer, so that each frame takes the
  // page the one before it freed and a bank is written twice in a row at one
  // address. The gap before each frame varies, which moves the egress read
  // against the write buffer's cycles.
  task automatic page_reuse(int stream);
    tb_frame f;
    pw_mode = PW_HIGH;
    auto_credit[stream] = 1;
    wait_drain();
    for (int i = 0; i < 32; i++) begin
      f = wanting(mk(stream, rng.range(64, 110), 0, 1), CODE_PASS);
      send(f);
      wait_drain();
      cycles(i % 8);
    end
  endtask

  // ratio: the crossing with pcie_clk slower and faster than core_clk

  task automatic credit_probe(int stream);
    tb_frame list[$];
    tb_frame f;
    int credit;
    int admitted;
    int waiting;
    auto_credit[stream] = 0;
    wait_drain();
    cycles(200);
    credit = host_credit[stream];
    for (int i = 0; i < credit + 2; i++) begin
      f = mk(stream, rng.range(64, 200), 0, 1);
      list.push_back(f);
      send(f);
    end
    foreach (list[i]) wait_verdict(list[i]);
    cycles(1500);
    admitted = 0;
    foreach (list[i]) if (list[i].code != CODE_NO_ROOM) admitted++;
    waiting = (admitted > credit) ? admitted - credit : 0;
    if (arrivals[stream].size() != waiting) begin
      fail($sformatf("stream %0d with %0d credits: %0d of %0d frames waiting, expected %0d", stream, credit,
                     arrivals[stream].size(), admitted, waiting));
    end
    if (waiting > 0) begin
      queue_credit(stream, 1);
      cycles(800);
      if (arrivals[stream].size() != waiting - 1) begin
        fail($sformatf("stream %0d: one credit moved %0d frames", stream, waiting - arrivals[stream].size()));
      end
    end
    queue_credit(stream, 8);
    auto_credit[stream] = 1;
    wait_stream(stream);
  endtask

  // A TLP that becomes ready while the last beat of the one before waits for
  // pw_ready must be offered in the cycle after that beat is accepted.
  task automatic held_last_beat(int stream);
    tb_frame f;
    int guard;
    wait_drain();
    pw_mode = PW_LOW;
    send_wait(mk(stream, 64, 0, 1));
    guard = 0;
    @(negedge pcie_clk);
    while (!(pw_valid && pw_eop && !pw_ready) && guard < 2000) begin
      pw_mode = PW_HIGH;
      @(negedge pcie_clk);
      pw_mode = PW_LOW;
      repeat (3) @(negedge pcie_clk);
      guard++;
    end
    if (guard == 2000) fail("no last beat waited for pw_ready");
    f = mk(stream, 64, 0, 1);
    send_wait(f);
    cycles(400);
    @(negedge pcie_clk);
    pw_mode = PW_HIGH;
    while (!(pw_valid && pw_ready)) @(negedge pcie_clk);
    @(negedge pcie_clk);
    if (!(pw_valid && pw_sop)) fail("idle beat before a ready TLP after the last beat before it waited for pw_ready");
    wait_stream(stream);
  endtask

  task automatic test_ratio();
    int streams[$] = '{5, 18, 29, 36, 47, 58};
    real periods[$];
    periods.push_back(pcie_period);
    periods.push_back(8.0);
    periods.push_back(14.0);
    traffic_setup(streams, 5);
    traffic_on = 0;
    foreach (periods[p]) begin
      pcie_period = periods[p];
      $display("pcie_clk period %0.3f ns", pcie_period);
      pw_mode = PW_HIGH;
      traffic_on = 1;
      cycles(5000);
      traffic_on = 0;
      credit_probe(streams[p]);
    end
  endtask

  // ready: pw_ready patterns against every beat of a TLP

  // twice round the beats of a full TLP for each header size
  function automatic bit sweep_done();
    return sweep_turn[0][TLP_MAX_BEATS] >= 2 * TLP_MAX_BEATS && sweep_turn[1][TLP_MAX_BEATS] >= 2 * TLP_MAX_BEATS;
  endfunction

  task automatic test_ready();
    int streams[$] = '{4, 13, 22, 37, 45, 62};
    int percents[$] = '{10, 50, 90};
    longint mark;
    int guard;
    string missing;
    traffic_setup(streams, 5);
    cycles(300);

    // random at three densities
    pw_mode = PW_RANDOM;
    foreach (percents[i]) begin
      ready_percent = percents[i];
      repeat (2500) @(posedge pcie_clk);
    end
    ready_percent = 70;

    // toggling, then single high cycles in long low stretches
    pw_mode = PW_TOGGLE;
    repeat (2000) @(posedge pcie_clk);
    pw_mode = PW_PULSE;
    burst_left = 0;
    repeat (4000) @(posedge pcie_clk);

    // one low cycle per TLP, swept over its beats
    pw_mode = PW_SWEEP;
    sweep_target = -1;
    mark = tlps_seen;
    guard = 0;
    while (!sweep_done() && guard < 40000) begin
      @(posedge pcie_clk);
      guard++;
    end
    if (!sweep_done()) begin
      fail($sformatf("sweep unfinished after %0d TLPs: %0d and %0d full TLPs with 3DW and 4DW headers",
                     tlps_seen - mark, sweep_turn[0][TLP_MAX_BEATS], sweep_turn[1][TLP_MAX_BEATS]));
    end
    $display("sweep: %0d TLPs", tlps_seen - mark);
    traffic_on = 0;
    pw_mode = PW_HIGH;
    wait_drain();

    missing = "";
    for (int k = 0; k < TLP_MAX_BEATS; k++) begin
      if (low_at_beat[k] == 0) missing = {missing, $sformatf(" %0d", k)};
    end
    if (missing != "") fail($sformatf("pw_ready never low at beat positions%s", missing));
    missing = "";
    for (int k = 0; k < TLP_MAX_BEATS; k++) begin
      if (single_low_at_beat[k] == 0) missing = {missing, $sformatf(" %0d", k)};
    end
    if (missing != "") fail($sformatf("pw_ready never low for a single cycle at beat positions%s", missing));
    if (single_low_at_eop == 0) fail("pw_ready never low for a single cycle on a last beat");
    if (single_low_after_eop == 0) fail("pw_ready never low for a single cycle after a last beat");
    if (low_at_start == 0) fail("pw_ready never low in the first cycle of a TLP");
    if (single_high_taken == 0) fail("no beat taken in a one-cycle high of pw_ready");
  endtask

  // stall: stalled streams fill the buffer while others flow

  task automatic test_stall();
    int stalled[$] = '{3, 7, 9};
    int flowing[$] = '{20, 21};
    int streams[$] = '{3, 7, 9, 20, 21};
    tb_frame f;
    foreach (streams[i]) plan_stream(streams[i], 5, 255, 1000);
    power_up(flowing);
    foreach (stalled[i]) auto_credit[stalled[i]] = 0;
    configure_quiet(stalled);
    pw_mode = PW_HIGH;
    for (int i = 0; i < 60; i++) begin
      if (i % 2 == 0) begin
        send(mk(stalled[(i / 2) % 3], 1522, rng.chance(50), 1));
      end else begin
        f = mk(flowing[(i / 2) % 2], rng.chance(50) ? 1522 : size_pick(SIZE_MIX), rng.chance(50), 1);
        f.must_admit = 1;
        send(f);
      end
    end
    wait_sent();
    cycles(500);
    foreach (flowing[i]) wait_stream(flowing[i]);
    // the stalled streams drain while long frames keep arriving
    foreach (stalled[i]) begin
      queue_credit(stalled[i], 32);
      auto_credit[stalled[i]] = 1;
    end
    for (int i = 0; i < 50; i++) begin
      send(mk(streams[i % 5], 1522, rng.chance(50), 1));
    end
    wait_sent();
    held_last_beat(20);

    // exact ring credit on a flowing stream
    credit_probe(21);
  endtask

  // Main

  initial begin : main
    string name;
    real value;
    init_model();
    if ($value$plusargs("test=%s", name)) test_name = name;
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("period_ns=%f", value)) core_period = value;
    if ($value$plusargs("pcie_ns=%f", value)) pcie_period = value;
    rng = new(longint'(seed) * 64'd1000003 + longint'(test_name.len()) * 64'd7919 + longint'(test_name[0]));
    $display("teide_sgw_tb: test %s, seed %0d, core_clk %0.3f ns, pcie_clk %0.3f ns", test_name, seed,
             core_period, pcie_period);
    if (crc32p4_check() != 32'h1697D06A) fail("bench: CRC-32P4 of 123456789 is not 0x1697D06A");
    case (test_name)
      "workload":     test_workload();
      "verdicts":     test_verdicts();
      "backpressure": test_backpressure();
      "config":       test_config();
      "reset_core":   test_reset_core();
      "reset_pcie":   test_reset_pcie();
      "reset_joint":  test_reset_joint();
      "mbist":        test_mbist();
      "frames":       test_frames();
      "ratio":        test_ratio();
      "stall":        test_stall();
      "ready":        test_ready();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_test();
  end

  function automatic logic [31:0] crc32p4_check();
    byte unsigned text[$];
    string digits;
    digits = "123456789";
    for (int i = 0; i < digits.len(); i++) text.push_back(digits[i]);
    return crc32p4(text, text.size());
  endfunction

  // Watchdog: every run ends well inside this
  initial begin : watchdog
    real limit_us;
    limit_us = 4000.0;
    if ($value$plusargs("limit_us=%f", limit_us)) ;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
