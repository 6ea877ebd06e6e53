// Ingress and check units with SRAM models, driven from a stimulus file
// and logged for ingress_check.py
`timescale 1ns/1ps
module tb_ingress;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #4 clk = ~clk;

  // ingress
  reg  [63:0] ing_tdata = 64'd0;
  reg  [7:0]  ing_tkeep = 8'd0;
  reg  [7:0]  ing_tuser = 8'd0;
  reg         ing_tlast = 1'b0;
  reg         ing_tvalid = 1'b0;
  wire        ing_tready;
  reg         refuse = 1'b0;
  reg         warn_n = 1'b1;
  reg         scan_en = 1'b0;

  wire        ip_valid;
  wire        ip_first;
  wire        ip_last;
  wire [63:0] ip_data;
  wire [7:0]  ip_keep;
  wire [7:0]  ip_user;

  wire        st_valid;
  wire [63:0] st_data;
  wire        st_first;
  wire        st_last;
  wire [5:0]  st_stream;
  wire        st_enabled;
  wire [7:0]  st_quota;
  wire        fp_cfg_valid;
  wire        fp_done;
  wire        fp_config;
  wire        fp_trunc;
  wire        fp_len_err;
  wire        fp_runt;
  wire [10:0] fp_length;
  wire [15:0] fp_counter;
  wire [31:0] fp_data_id;
  wire [31:0] fp_rx_crc;
  wire        fp_crc_valid;
  wire [31:0] fp_crc;

  wire [63:0]  cu_enable;
  wire [511:0] cu_quota;
  wire [2:0]   cu_read;
  wire [7:0]   cu_waiting;
  wire [15:0]  cu_entry_target;
  wire [47:0]  cu_entry_stream;
  wire [71:0]  cu_entry_control;
  wire         cu_applied;
  wire         cu_clear;
  wire [63:0]  cu_clear_mask;
  wire         cu_hit;
  wire [63:0]  cu_word;
  wire         cw_valid;
  wire [5:0]   cw_stream;
  wire [63:0]  cw_data;
  wire         cw_ready;
  wire [5:0]   ec_key;
  wire         cfgr_valid;
  wire [5:0]   cfgr_stream;
  wire [63:0]  cfgr_data;
  reg          cfgr_ready = 1'b1;

  reg          adm_valid = 1'b0;
  reg          adm_ok = 1'b0;

  wire         conf_men;
  wire         conf_wen;
  wire         conf_ren;
  wire [5:0]   conf_addr;
  wire [63:0]  conf_din;
  wire [63:0]  conf_dout;
  wire         state_men;
  wire         state_wen;
  wire         state_ren;
  wire [5:0]   state_addr;
  wire [63:0]  state_din;
  wire [63:0]  state_dout;

  wire         vd_valid;
  wire [5:0]   vd_stream;
  wire [3:0]   vd_code;
  wire         fin_valid;
  wire [3:0]   fin_code;
  wire [10:0]  fin_length;
  wire [15:0]  fin_counter;
  wire [31:0]  fin_crc;

  ingress_port u_port (
    .clk(clk), .rst_n(rst_n), .refuse(refuse),
    .ing_tdata(ing_tdata), .ing_tkeep(ing_tkeep), .ing_tuser(ing_tuser),
    .ing_tlast(ing_tlast), .ing_tvalid(ing_tvalid), .ing_tready(ing_tready),
    .ip_valid(ip_valid), .ip_first(ip_first), .ip_last(ip_last),
    .ip_data(ip_data), .ip_keep(ip_keep), .ip_user(ip_user)
  );

  frame_parser u_parser (
    .clk(clk), .rst_n(rst_n),
    .ip_valid(ip_valid), .ip_first(ip_first), .ip_last(ip_last),
    .ip_data(ip_data), .ip_keep(ip_keep), .ip_user(ip_user),
    .cu_enable(cu_enable), .cu_quota(cu_quota), .cu_read(cu_read), .cu_waiting(cu_waiting),
    .cu_entry_target(cu_entry_target), .cu_entry_stream(cu_entry_stream),
    .cu_entry_control(cu_entry_control),
    .st_valid(st_valid), .st_data(st_data), .st_first(st_first), .st_last(st_last),
    .st_stream(st_stream), .st_enabled(st_enabled), .st_quota(st_quota),
    .fp_cfg_valid(fp_cfg_valid), .fp_done(fp_done), .fp_config(fp_config),
    .fp_trunc(fp_trunc), .fp_len_err(fp_len_err), .fp_runt(fp_runt), .fp_length(fp_length),
    .fp_counter(fp_counter), .fp_data_id(fp_data_id), .fp_rx_crc(fp_rx_crc),
    .fp_crc_valid(fp_crc_valid), .fp_crc(fp_crc)
  );

  e2e_checker u_checker (
    .clk(clk), .rst_n(rst_n), .warn_n(warn_n),
    .ip_valid(ip_valid), .ip_first(ip_first), .ip_user(ip_user),
    .st_valid(st_valid), .st_first(st_first), .st_enabled(st_enabled),
    .adm_valid(adm_valid), .adm_ok(adm_ok),
    .fp_done(fp_done), .fp_trunc(fp_trunc), .fp_len_err(fp_len_err), .fp_runt(fp_runt),
    .fp_length(fp_length), .fp_counter(fp_counter), .fp_data_id(fp_data_id),
    .fp_rx_crc(fp_rx_crc), .fp_crc_valid(fp_crc_valid), .fp_crc(fp_crc),
    .cu_applied(cu_applied), .cu_clear(cu_clear), .cu_clear_mask(cu_clear_mask),
    .cu_hit(cu_hit), .cu_word(cu_word), .cw_valid(cw_valid), .cw_stream(cw_stream), .cw_data(cw_data), .cw_ready(cw_ready),
    .ec_key(ec_key),
    .conf_men(conf_men), .conf_wen(conf_wen), .conf_ren(conf_ren),
    .conf_addr(conf_addr), .conf_din(conf_din), .conf_dout(conf_dout),
    .state_men(state_men), .state_wen(state_wen), .state_ren(state_ren),
    .state_addr(state_addr), .state_din(state_din), .state_dout(state_dout),
    .vd_valid(vd_valid), .vd_stream(vd_stream), .vd_code(vd_code),
    .fin_valid(fin_valid), .fin_code(fin_code), .fin_length(fin_length),
    .fin_counter(fin_counter), .fin_crc(fin_crc)
  );

  config_unit u_config (
    .clk(clk), .rst_n(rst_n), .xing_clear(~rst_n), .scan_en(scan_en),
    .st_data(st_data), .st_first(st_first), .fp_cfg_valid(fp_cfg_valid),
    .fp_done(fp_done), .fp_config(fp_config), .fp_trunc(fp_trunc),
    .fp_len_err(fp_len_err), .fp_length(fp_length), .fp_counter(fp_counter),
    .fp_data_id(fp_data_id), .fp_rx_crc(fp_rx_crc),
    .fp_crc_valid(fp_crc_valid), .fp_crc(fp_crc),
    .ec_key(ec_key), .cw_ready(cw_ready), .cfgr_ready(cfgr_ready),
    .cu_enable(cu_enable), .cu_quota(cu_quota), .cu_read(cu_read), .cu_waiting(cu_waiting),
    .cu_entry_target(cu_entry_target), .cu_entry_stream(cu_entry_stream),
    .cu_entry_control(cu_entry_control), .cu_applied(cu_applied),
    .cu_clear(cu_clear), .cu_clear_mask(cu_clear_mask), .cu_hit(cu_hit), .cu_word(cu_word),
    .cw_valid(cw_valid), .cw_stream(cw_stream), .cw_data(cw_data),
    .cfgr_valid(cfgr_valid), .cfgr_stream(cfgr_stream), .cfgr_data(cfgr_data)
  );

  sram_64x64 u_conf_sram (
    .clk(clk), .rst_n(rst_n),
    .men(conf_men), .wen(conf_wen), .ren(conf_ren), .addr(conf_addr),
    .din(conf_din), .bm({64{1'b1}}), .dout(conf_dout),
    .bist_en(1'b0), .bist_men(1'b0), .bist_wen(1'b0), .bist_ren(1'b0),
    .bist_addr(6'd0), .bist_din(64'd0), .cmp_en(1'b0), .cmp_bit(1'b0),
    .fail_clear(1'b0), .fail()
  );

  sram_64x64 u_state_sram (
    .clk(clk), .rst_n(rst_n),
    .men(state_men), .wen(state_wen), .ren(state_ren), .addr(state_addr),
    .din(state_din), .bm({64{1'b1}}), .dout(state_dout),
    .bist_en(1'b0), .bist_men(1'b0), .bist_wen(1'b0), .bist_ren(1'b0),
    .bist_addr(6'd0), .bist_din(64'd0), .cmp_en(1'b0), .cmp_bit(1'b0),
    .fail_clear(1'b0), .fail()
  );

  integer cycle = 0;
  integer log_file;
  integer stim_file;
  reg     last_ready = 1'b0;
  reg     last_refuse = 1'b0;
  reg     room [0:4095];
  integer room_count = 0;
  integer room_next = 0;
  reg     fault_seen = 1'b0;
  reg     done = 1'b0;

  // Buffer stand-in: admission one cycle after st_first
  always @(posedge clk) begin
    if (!rst_n) begin
      adm_valid <= 1'b0;
      adm_ok <= 1'b0;
    end else begin
      adm_valid <= st_valid & st_first;
      if (st_valid & st_first) begin
        adm_ok <= st_enabled & room[room_next];
        room_next <= room_next + 1;
      end
    end
  end

  // event log, sampled at the end of each cycle
  always @(posedge clk) begin
    if (ing_tready !== last_ready) begin
      $fdisplay(log_file, "R %0d %0d", cycle, ing_tready);
      last_ready <= ing_tready;
    end
    if (refuse !== last_refuse) begin
      $fdisplay(log_file, "Q %0d %0d", cycle, refuse);
      last_refuse <= refuse;
    end
    if (rst_n) begin
      if (ing_tvalid && ing_tready) begin
        $fdisplay(log_file, "A %0d %0d", cycle, ing_tlast);
      end
      if (st_valid) begin
        $fdisplay(log_file, "S %0d %016x %0d %0d %0d %0d %0d", cycle, st_data, st_first, st_last,
                  st_stream, st_enabled, st_quota);
      end
      if (vd_valid) begin
        $fdisplay(log_file, "V %0d %0d %0d", cycle, vd_stream, vd_code);
      end
      if (fin_valid) begin
        $fdisplay(log_file, "F %0d %0d %0d %0d %08x", cycle, fin_code, fin_length, fin_counter, fin_crc);
      end
      if (cfgr_valid && cfgr_ready) begin
        $fdisplay(log_file, "G %0d %0d %016x", cycle, cfgr_stream, cfgr_data);
      end
      if (conf_men && conf_wen) begin
        $fdisplay(log_file, "M %0d %0d %016x", cycle, conf_addr, conf_din);
      end
      if (u_checker.fault_q && !fault_seen) begin
        $fdisplay(log_file, "E %0d", cycle);
        fault_seen <= 1'b1;
      end
    end
    cycle <= cycle + 1;
  end

  // Stimulus commands:
  //   B idle data keep user last    beat, offered after idle cycles
  //   N room                        admission answer of the next data frame
  //   K ready                       cfgr_ready level
  //   Q cycles                      refuse for that many cycles
  //   W cycles                      wait
  //   Z cycles                      core reset for that many cycles
  //   T value                       load the tick counter, prescaler at zero
  reg [8*4-1:0] command;
  integer       code;
  integer       idle;
  reg  [63:0]   data;
  reg  [7:0]    keep;
  reg  [7:0]    user;
  integer       last;
  integer       value;
  reg           accepted;
  integer       wait_cycles;
  integer       refuse_left = 0;

  always @(posedge clk) begin
    if (refuse_left > 0) begin
      refuse <= 1'b1;
      refuse_left <= refuse_left - 1;
    end else begin
      refuse <= 1'b0;
    end
  end

  reg [8*256-1:0] stim_name;
  reg [8*256-1:0] log_name;

  initial begin
    if (!$value$plusargs("stim=%s", stim_name) || !$value$plusargs("log=%s", log_name)) begin
      $display("FAIL: +stim and +log are required");
      $finish;
    end
    stim_file = $fopen(stim_name, "r");
    log_file = $fopen(log_name, "w");
    if (stim_file == 0 || log_file == 0) begin
      $display("FAIL: cannot open stimulus or log");
      $finish;
    end

    // admission answers are read ahead, in data frame order
    while (!$feof(stim_file)) begin
      code = $fscanf(stim_file, "%s", command);
      if (code == 1) begin
        if (command == "N") begin
          code = $fscanf(stim_file, "%d\n", value);
          room[room_count] = value;
          room_count = room_count + 1;
        end else if (command == "B") begin
          code = $fscanf(stim_file, "%d %h %h %h %d\n", idle, data, keep, user, last);
        end else begin
          code = $fscanf(stim_file, "%d\n", value);
        end
      end
    end
    code = $rewind(stim_file);

    // with +force_ready the throttle is bypassed, to show the checker's
    // fault flag
    if ($test$plusargs("force_ready")) begin
      force u_port.ready_q = 1'b1;
    end

    // SRAM contents start as known garbage, so a stale word cannot hide
    // behind X
    for (value = 0; value < 64; value = value + 1) begin
      u_conf_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[value] = {$random, $random};
      u_state_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[value] = {$random, $random};
    end

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    $fdisplay(log_file, "Z %0d", cycle);

    while (!$feof(stim_file)) begin
      code = $fscanf(stim_file, "%s", command);
      if (code != 1) begin
        // blank line
      end else if (command == "B") begin
        code = $fscanf(stim_file, "%d %h %h %h %d\n", idle, data, keep, user, last);
        ing_tvalid = 1'b0;
        repeat (idle) @(posedge clk);
        #1;
        ing_tvalid = 1'b1;
        ing_tdata = data;
        ing_tkeep = keep;
        ing_tuser = user;
        ing_tlast = last;
        accepted = 1'b0;
        wait_cycles = 0;
        while (!accepted) begin
          @(posedge clk);
          accepted = ing_tready;
          wait_cycles = wait_cycles + 1;
          if (wait_cycles > 5000) begin
            $display("FAIL tb_ingress: beat not accepted for 5000 cycles at cycle %0d", cycle);
            $fclose(log_file);
            $finish;
          end
        end
        #1;
        ing_tvalid = 1'b0;
        ing_tdata = {$random, $random};
        ing_tlast = $random;
      end else if (command == "N") begin
        code = $fscanf(stim_file, "%d\n", value);
      end else if (command == "K") begin
        code = $fscanf(stim_file, "%d\n", value);
        cfgr_ready = value;
      end else if (command == "Q") begin
        code = $fscanf(stim_file, "%d\n", value);
        refuse_left = value;
      end else if (command == "W") begin
        code = $fscanf(stim_file, "%d\n", value);
        repeat (value) @(posedge clk);
        #1;
      end else if (command == "T") begin
        code = $fscanf(stim_file, "%d\n", value);
        u_checker.tick_q = value;
        u_checker.prescale_q = 10'd0;
        $fdisplay(log_file, "T %0d %0d", cycle, value);
      end else if (command == "Z") begin
        code = $fscanf(stim_file, "%d\n", value);
        warn_n = 1'b0;
        @(posedge clk);
        #1;
        rst_n = 1'b0;
        $fdisplay(log_file, "Y %0d", cycle);
        warn_n = 1'b1;
        repeat (value) @(posedge clk);
        #1;
        rst_n = 1'b1;
        $fdisplay(log_file, "Z %0d", cycle);
      end
    end

    ing_tvalid = 1'b0;
    repeat (40) @(posedge clk);
    $fdisplay(log_file, "X %0d", cycle);
    $fclose(log_file);
    $display("tb_ingress: %0d cycles", cycle);
    $finish;
  end

endmodule
