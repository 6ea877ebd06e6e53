// Teide-SGW top level
module teide_sgw (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        pcie_clk,
  input  wire        pcie_rst_n,

  input  wire [63:0] ing_tdata,
  input  wire [7:0]  ing_tkeep,
  input  wire [7:0]  ing_tuser,
  input  wire        ing_tlast,
  input  wire        ing_tvalid,
  output wire        ing_tready,

  output wire        vd_valid,
  output wire [5:0]  vd_stream,
  output wire [3:0]  vd_code,

  input  wire        cr_valid,
  input  wire [5:0]  cr_stream,
  input  wire [7:0]  cr_count,
  output wire        cr_ready,

  output wire [63:0] pw_data,
  output wire        pw_sop,
  output wire        pw_eop,
  output wire        pw_empty,
  output wire        pw_valid,
  input  wire        pw_ready,

  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out,

  input  wire        mbist_start,
  output wire        mbist_done,
  output wire [15:0] mbist_fail
);

  localparam SCOREBOARD_ENTRIES = 16;

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // resets
  wire core_rst_int_n;
  wire core_warn_n;
  wire pcie_rst_int_n;
  wire pcie_warn_n;
  wire core_xing_clear;
  wire pcie_xing_clear;
  wire core_in_reset_pcie;

  reset_control u_reset_control (
    .core_clk(core_clk),
    .pcie_clk(pcie_clk),
    .core_rst_pin_n(core_rst_n),
    .pcie_rst_pin_n(pcie_rst_n),
    .test_mode(test_mode),
    .core_rst_n(core_rst_int_n),
    .core_warn_n(core_warn_n),
    .pcie_rst_n(pcie_rst_int_n),
    .pcie_warn_n(pcie_warn_n),
    .core_xing_clear(core_xing_clear),
    .pcie_xing_clear(pcie_xing_clear),
    .core_in_reset_pcie(core_in_reset_pcie)
  );

  // MBIST, core and pcie controllers
  wire [13:0] bist_en;
  wire [13:0] bist_men;
  wire [13:0] cmp_en;
  wire        bist_wen;
  wire        bist_ren;
  wire [8:0]  bist_addr;
  wire        bist_bit;
  wire        cmp_bit;
  wire        fail_clear;
  wire [13:0] macro_fail;
  wire        core_refuse;
  wire        func_block;
  wire        remote_start;
  wire        remote_start_pcie;
  wire        core_refuse_pcie;
  wire        pcie_done;
  wire        pcie_done_core;
  wire [3:0]  pcie_fail_out;
  wire [1:0]  pcie_fail_core;
  wire        former_idle;
  wire        former_idle_core;

  mbist_controller #(
    .MACROS(14),
    .GROUPS(4),
    .MACRO_GROUP({3'd3, 3'd3, 3'd2, 3'd2, 3'd2, 3'd2, 3'd1, 3'd1, 3'd1, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0}),
    .MACRO_DEPTH({4'd8, 4'd8, 4'd6, 4'd6, 4'd6, 4'd9, 4'd9, 4'd9, 4'd9, 4'd9, 4'd9, 4'd9, 4'd9, 4'd9}),
    .REMOTE(1)
  ) u_core_mbist (
    .clk(core_clk),
    .rst_n(core_rst_int_n),
    .start(mbist_start),
    .refuse_in(1'b0),
    .idle(former_idle_core),
    .refuse(core_refuse),
    .func_block(func_block),
    .remote_start(remote_start),
    .remote_done(pcie_done_core),
    .remote_fail(pcie_fail_core),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .cmp_en(cmp_en),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_bit(bist_bit),
    .cmp_bit(cmp_bit),
    .fail_clear(fail_clear),
    .fail(macro_fail),
    .done(mbist_done),
    .fail_out(mbist_fail)
  );

  wire [1:0] pcie_bist_en;
  wire [1:0] pcie_bist_men;
  wire [1:0] pcie_cmp_en;
  wire       pcie_bist_wen;
  wire       pcie_bist_ren;
  wire [8:0] pcie_bist_addr;
  wire       pcie_bist_bit;
  wire       pcie_cmp_bit;
  wire       pcie_fail_clear;
  wire [1:0] pcie_macro_fail;
  wire       pcie_refuse;
  wire       pcie_func_block;

  mbist_controller #(
    .MACROS(2),
    .GROUPS(1),
    .MACRO_GROUP({3'd0, 3'd0}),
    .MACRO_DEPTH({4'd8, 4'd8}),
    .REMOTE(0)
  ) u_pcie_mbist (
    .clk(pcie_clk),
    .rst_n(pcie_rst_int_n),
    .start(remote_start_pcie),
    .refuse_in(core_refuse_pcie),
    .idle(1'b1),
    .refuse(pcie_refuse),
    .func_block(pcie_func_block),
    .remote_start(),
    .remote_done(1'b0),
    .remote_fail(2'b00),
    .bist_en(pcie_bist_en),
    .bist_men(pcie_bist_men),
    .cmp_en(pcie_cmp_en),
    .bist_wen(pcie_bist_wen),
    .bist_ren(pcie_bist_ren),
    .bist_addr(pcie_bist_addr),
    .bist_bit(pcie_bist_bit),
    .cmp_bit(pcie_cmp_bit),
    .fail_clear(pcie_fail_clear),
    .fail(pcie_macro_fail),
    .done(pcie_done),
    .fail_out(pcie_fail_out)
  );

  // MBIST handshakes between the domains
  sync_cell u_sync_refuse (
    .clk(pcie_clk),
    .d(core_refuse),
    .q(core_refuse_pcie)
  );

  sync_cell u_sync_remote_start (
    .clk(pcie_clk),
    .d(remote_start),
    .q(remote_start_pcie)
  );

  sync_cell u_sync_remote_done (
    .clk(core_clk),
    .d(pcie_done),
    .q(pcie_done_core)
  );

  sync_cell #(.WIDTH(2)) u_sync_remote_fail (
    .clk(core_clk),
    .d(pcie_fail_out[1:0]),
    .q(pcie_fail_core)
  );

  sync_cell u_sync_former_idle (
    .clk(core_clk),
    .d(former_idle),
    .q(former_idle_core)
  );

  // ingress port
  wire        ip_valid;
  wire        ip_first;
  wire        ip_last;
  wire [63:0] ip_data;
  wire [7:0]  ip_keep;
  wire [7:0]  ip_user;

  ingress_port u_ingress_port (
    .clk(core_clk),
    .rst_n(core_rst_int_n),
    .refuse(core_refuse),
    .ing_tdata(ing_tdata),
    .ing_tkeep(ing_tkeep),
    .ing_tuser(ing_tuser),
    .ing_tlast(ing_tlast),
    .ing_tvalid(ing_tvalid),
    .ing_tready(ing_tready),
    .ip_valid(ip_valid),
    .ip_first(ip_first),
    .ip_last(ip_last),
    .ip_data(ip_data),
    .ip_keep(ip_keep),
    .ip_user(ip_user)
  );

  // parser, CRC and checker
  wire [63:0]  cu_enable;
  wire [511:0] cu_quota;
  wire [2:0]   cu_read;
  wire [7:0]   cu_waiting;
  wire [15:0]  cu_entry_target;
  wire [47:0]  cu_entry_stream;
  wire [71:0]  cu_entry_control;
  wire         fp_runt;
  wire         st_valid;
  wire [63:0]  st_data;
  wire         st_first;
  wire         st_last;
  wire [5:0]   st_stream;
  wire         st_enabled;
  wire [7:0]   st_quota;
  wire         fp_cfg_valid;
  wire         fp_done;
  wire         fp_config;
  wire         fp_trunc;
  wire         fp_len_err;
  wire [10:0]  fp_length;
  wire [15:0]  fp_counter;
  wire [31:0]  fp_data_id;
  wire [31:0]  fp_rx_crc;
  wire         fp_crc_valid;
  wire [31:0]  fp_crc;

  frame_parser u_frame_parser (
    .clk(core_clk),
    .rst_n(core_rst_int_n),
    .ip_valid(ip_valid),
    .ip_first(ip_first),
    .ip_last(ip_last),
    .ip_data(ip_data),
    .ip_keep(ip_keep),
    .ip_user(ip_user),
    .cu_enable(cu_enable),
    .cu_quota(cu_quota),
    .cu_read(cu_read),
    .cu_waiting(cu_waiting),
    .cu_entry_target(cu_entry_target),
    .cu_entry_stream(cu_entry_stream),
    .cu_entry_control(cu_entry_control),
    .st_valid(st_valid),
    .st_data(st_data),
    .st_first(st_first),
    .st_last(st_last),
    .st_stream(st_stream),
    .st_enabled(st_enabled),
    .st_quota(st_quota),
    .fp_cfg_valid(fp_cfg_valid),
    .fp_done(fp_done),
    .fp_config(fp_config),
    .fp_trunc(fp_trunc),
    .fp_len_err(fp_len_err),
    .fp_runt(fp_runt),
    .fp_length(fp_length),
    .fp_counter(fp_counter),
    .fp_data_id(fp_data_id),
    .fp_rx_crc(fp_rx_crc),
    .fp_crc_valid(fp_crc_valid),
    .fp_crc(fp_crc)
  );

  wire         adm_valid;
  wire         adm_ok;
  wire [5:0]   adm_entry;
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
  wire         fin_valid;
  wire [3:0]   fin_code;
  wire [10:0]  fin_length;
  wire [15:0]  fin_counter;
  wire [31:0]  fin_crc;

  e2e_checker u_e2e_checker (
    .clk(core_clk),
    .rst_n(core_rst_int_n),
    .warn_n(core_warn_n),
    .ip_valid(ip_valid),
    .ip_first(ip_first),
    .ip_user(ip_user),
    .st_valid(st_valid),
    .st_first(st_first),
    .st_enabled(st_enabled),
    .adm_valid(adm_valid),
    .adm_ok(adm_ok),
    .fp_done(fp_done),
    .fp_trunc(fp_trunc),
    .fp_len_err(fp_len_err),
    .fp_runt(fp_runt),
    .fp_length(fp_length),
    .fp_counter(fp_counter),
    .fp_data_id(fp_data_id),
    .fp_rx_crc(fp_rx_crc),
    .fp_crc_valid(fp_crc_valid),
    .fp_crc(fp_crc),
    .cu_applied(cu_applied),
    .cu_clear(cu_clear),
    .cu_clear_mask(cu_clear_mask),
    .cu_hit(cu_hit),
    .cu_word(cu_word),
    .cw_valid(cw_valid),
    .cw_stream(cw_stream),
    .cw_data(cw_data),
    .cw_ready(cw_ready),
    .ec_key(ec_key),
    .conf_men(conf_men),
    .conf_wen(conf_wen),
    .conf_ren(conf_ren),
    .conf_addr(conf_addr),
    .conf_din(conf_din),
    .conf_dout(conf_dout),
    .state_men(state_men),
    .state_wen(state_wen),
    .state_ren(state_ren),
    .state_addr(state_addr),
    .state_din(state_din),
    .state_dout(state_dout),
    .vd_valid(vd_valid),
    .vd_stream(vd_stream),
    .vd_code(vd_code),
    .fin_valid(fin_valid),
    .fin_code(fin_code),
    .fin_length(fin_length),
    .fin_counter(fin_counter),
    .fin_crc(fin_crc)
  );

  wire        cfgr_valid;
  wire        cfgr_ready;
  wire [5:0]  cfgr_stream;
  wire [63:0] cfgr_data;

  config_unit u_config_unit (
    .clk(core_clk),
    .rst_n(core_rst_int_n),
    .xing_clear(core_xing_clear),
    .scan_en(scan_en),
    .st_data(st_data),
    .st_first(st_first),
    .fp_cfg_valid(fp_cfg_valid),
    .fp_done(fp_done),
    .fp_config(fp_config),
    .fp_trunc(fp_trunc),
    .fp_len_err(fp_len_err),
    .fp_length(fp_length),
    .fp_counter(fp_counter),
    .fp_data_id(fp_data_id),
    .fp_rx_crc(fp_rx_crc),
    .fp_crc_valid(fp_crc_valid),
    .fp_crc(fp_crc),
    .ec_key(ec_key),
    .cw_ready(cw_ready),
    .cfgr_ready(cfgr_ready),
    .cu_enable(cu_enable),
    .cu_quota(cu_quota),
    .cu_read(cu_read),
    .cu_waiting(cu_waiting),
    .cu_entry_target(cu_entry_target),
    .cu_entry_stream(cu_entry_stream),
    .cu_entry_control(cu_entry_control),
    .cu_applied(cu_applied),
    .cu_clear(cu_clear),
    .cu_clear_mask(cu_clear_mask),
    .cu_hit(cu_hit),
    .cu_word(cu_word),
    .cw_valid(cw_valid),
    .cw_stream(cw_stream),
    .cw_data(cw_data),
    .cfgr_valid(cfgr_valid),
    .cfgr_stream(cfgr_stream),
    .cfgr_data(cfgr_data)
  );

  // stream configuration and state SRAMs
  sram_64x64 u_conf_sram (
    .clk(core_clk),
    .rst_n(core_rst_int_n),
    .men(conf_men & ~func_block),
    .wen(conf_wen),
    .ren(conf_ren),
    .addr(conf_addr),
    .din(conf_din),
    .bm({64{1'b1}}),
    .dout(conf_dout),
    .bist_en(bist_en[9]),
    .bist_men(bist_men[9]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[5:0]),
    .bist_din({64{bist_bit}}),
    .cmp_en(cmp_en[9]),
    .cmp_bit(cmp_bit),
    .fail_clear(fail_clear),
    .fail(macro_fail[9])
  );

  sram_64x64 u_state_sram (
    .clk(core_clk),
    .rst_n(core_rst_int_n),
    .men(state_men & ~func_block),
    .wen(state_wen),
    .ren(state_ren),
    .addr(state_addr),
    .din(state_din),
    .bm({64{1'b1}}),
    .dout(state_dout),
    .bist_en(bist_en[10]),
    .bist_men(bist_men[10]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[5:0]),
    .bist_din({64{bist_bit}}),
    .cmp_en(cmp_en[10]),
    .cmp_bit(cmp_bit),
    .fail_clear(fail_clear),
    .fail(macro_fail[10])
  );

  // buffer and release
  wire         frm_last_valid;
  wire [5:0]   frm_last_entry;
  wire [5:0]   frm_last_stream;
  wire [6:0]   frm_last_page;
  wire [2:0]   frm_last_pages;
  wire         frm_ready_valid;
  wire [5:0]   frm_ready_entry;
  wire         wr_valid;
  wire [2:0]   wr_bank;
  wire [8:0]   wr_addr;
  wire [63:0]  wr_data;
  wire         page_free_valid;
  wire [6:0]   page_free_page;
  wire         lk_req_valid;
  wire [8:0]   lk_req_addr;
  wire         lk_rsp_valid;
  wire [31:0]  lk_rsp_data;
  wire         link_men;
  wire         link_wen;
  wire         link_ren;
  wire [8:0]   link_addr;
  wire [31:0]  link_din;
  wire [31:0]  link_dout;
  wire         manager_error;
  wire         rd_valid;
  wire [2:0]   rd_bank;
  wire [8:0]   rd_addr;
  wire [511:0] bank_dout;
  wire         wb_overflow;
  wire         rel_ready;
  wire         rel_valid;
  wire [5:0]   rel_stream;
  wire [6:0]   rel_page;
  wire         cred_valid;
  wire [5:0]   cred_stream;
  wire [7:0]   cred_count;

  release_scoreboard #(
    .SCOREBOARD_ENTRIES(SCOREBOARD_ENTRIES)
  ) u_release_scoreboard (
    .clk(core_clk),
    .rst_n(core_rst_int_n),
    .scan_en(scan_en),
    .st_valid(st_valid),
    .st_first(st_first),
    .st_last(st_last),
    .st_stream(st_stream),
    .st_enabled(st_enabled),
    .st_quota(st_quota),
    .adm_valid(adm_valid),
    .adm_ok(adm_ok),
    .adm_entry(adm_entry),
    .cred_valid(cred_valid),
    .cred_stream(cred_stream),
    .cred_count(cred_count),
    .frm_last_valid(frm_last_valid),
    .frm_last_entry(frm_last_entry),
    .frm_last_stream(frm_last_stream),
    .frm_last_page(frm_last_page),
    .frm_last_pages(frm_last_pages),
    .frm_ready_valid(frm_ready_valid),
    .frm_ready_entry(frm_ready_entry),
    .page_free_valid(page_free_valid),
    .rel_ready(rel_ready),
    .rel_valid(rel_valid),
    .rel_stream(rel_stream),
    .rel_page(rel_page)
  );

  buffer_manager u_buffer_manager (
    .clk(core_clk),
    .rst_n(core_rst_int_n),
    .func_block(func_block),
    .st_valid(st_valid),
    .st_data(st_data),
    .st_first(st_first),
    .st_last(st_last),
    .st_stream(st_stream),
    .adm_valid(adm_valid),
    .adm_ok(adm_ok),
    .adm_entry(adm_entry),
    .fin_valid(fin_valid),
    .fin_code(fin_code),
    .fin_length(fin_length),
    .fin_counter(fin_counter),
    .fin_crc(fin_crc),
    .frm_last_valid(frm_last_valid),
    .frm_last_entry(frm_last_entry),
    .frm_last_stream(frm_last_stream),
    .frm_last_page(frm_last_page),
    .frm_last_pages(frm_last_pages),
    .frm_ready_valid(frm_ready_valid),
    .frm_ready_entry(frm_ready_entry),
    .wr_valid(wr_valid),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .page_free_valid(page_free_valid),
    .page_free_page(page_free_page),
    .lk_req_valid(lk_req_valid),
    .lk_req_addr(lk_req_addr),
    .lk_rsp_valid(lk_rsp_valid),
    .lk_rsp_data(lk_rsp_data),
    .link_men(link_men),
    .link_wen(link_wen),
    .link_ren(link_ren),
    .link_addr(link_addr),
    .link_din(link_din),
    .link_dout(link_dout),
    .manager_error(manager_error)
  );

  sram_512x32 u_link_sram (
    .clk(core_clk),
    .rst_n(core_rst_int_n),
    .men(link_men),
    .wen(link_wen),
    .ren(link_ren),
    .addr(link_addr),
    .din(link_din),
    .dout(link_dout),
    .bist_en(bist_en[8]),
    .bist_men(bist_men[8]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({32{bist_bit}}),
    .cmp_en(cmp_en[8]),
    .cmp_bit(cmp_bit),
    .fail_clear(fail_clear),
    .fail(macro_fail[8])
  );

  packet_buffer u_packet_buffer (
    .clk(core_clk),
    .rst_n(core_rst_int_n),
    .scan_en(scan_en),
    .func_block(func_block),
    .wr_valid(wr_valid),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_valid(rd_valid),
    .rd_bank(rd_bank),
    .rd_addr(rd_addr),
    .bank_dout(bank_dout),
    .bist_en(bist_en[7:0]),
    .bist_men(bist_men[7:0]),
    .cmp_en(cmp_en[7:0]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_bit(bist_bit),
    .cmp_bit(cmp_bit),
    .fail_clear(fail_clear),
    .bank_fail(macro_fail[7:0]),
    .wb_overflow(wb_overflow)
  );

  wire        eg_valid;
  wire        eg_ready;
  wire [63:0] eg_data;
  wire        eg_first;
  wire        eg_last;
  wire [3:0]  eg_bytes;
  wire [5:0]  eg_stream;
  wire [10:0] eg_length;
  wire [15:0] eg_counter;
  wire [3:0]  eg_code;
  wire [31:0] eg_crc;

  egress_reader u_egress_reader (
    .clk(core_clk),
    .rst_n(core_rst_int_n),
    .scan_en(scan_en),
    .rel_valid(rel_valid),
    .rel_stream(rel_stream),
    .rel_page(rel_page),
    .rel_ready(rel_ready),
    .lk_req_valid(lk_req_valid),
    .lk_req_addr(lk_req_addr),
    .lk_rsp_valid(lk_rsp_valid),
    .lk_rsp_data(lk_rsp_data),
    .rd_valid(rd_valid),
    .rd_bank(rd_bank),
    .rd_addr(rd_addr),
    .bank_dout(bank_dout),
    .page_free_valid(page_free_valid),
    .page_free_page(page_free_page),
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
    .eg_crc(eg_crc)
  );

  // recheck CRC on the way out of the buffer
  wire        recheck_valid;
  wire [31:0] recheck_crc;

  crc32p4 u_recheck_crc (
    .clk(core_clk),
    .rst_n(core_rst_int_n),
    .in_valid(eg_valid & eg_ready),
    .in_first(eg_first),
    .in_last(eg_last),
    .in_bytes(eg_bytes),
    .in_data(eg_data),
    .out_valid(recheck_valid),
    .out_crc(recheck_crc)
  );

  // TLP builder, ring table and crossing FIFO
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
  wire [8:0]  commit_gray;
  wire [4:0]  sent_gray;

  tlp_builder u_tlp_builder (
    .clk(core_clk),
    .rst_n(core_rst_int_n),
    .warn_n(core_warn_n),
    .xing_clear(core_xing_clear),
    .func_block(func_block),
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

  sram_64x64 u_ring_sram (
    .clk(core_clk),
    .rst_n(core_rst_int_n),
    .men(ring_men & ~func_block),
    .wen(ring_wen),
    .ren(ring_ren),
    .addr(ring_addr),
    .din(ring_din),
    .bm(ring_bm),
    .dout(ring_dout),
    .bist_en(bist_en[11]),
    .bist_men(bist_men[11]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[5:0]),
    .bist_din({64{bist_bit}}),
    .cmp_en(cmp_en[11]),
    .cmp_bit(cmp_bit),
    .fail_clear(fail_clear),
    .fail(macro_fail[11])
  );

  wire        xb_men;
  wire        xb_ren;
  wire [7:0]  xb_addr;
  wire [63:0] xb_dout;

  sram_2p_256x32 u_xing_lo (
    .a_clk(core_clk),
    .a_rst_n(core_rst_int_n),
    .a_men(xa_men & ~func_block),
    .a_wen(xa_wen),
    .a_addr(xa_addr),
    .a_din(xa_din[31:0]),
    .b_clk(pcie_clk),
    .b_rst_n(pcie_rst_int_n),
    .b_men(xb_men & ~pcie_func_block),
    .b_ren(xb_ren),
    .b_addr(xb_addr),
    .b_dout(xb_dout[31:0]),
    .a_bist_en(bist_en[12]),
    .a_bist_men(bist_men[12]),
    .a_bist_wen(bist_wen),
    .a_bist_ren(bist_ren),
    .a_bist_addr(bist_addr[7:0]),
    .a_bist_din({32{bist_bit}}),
    .a_cmp_en(cmp_en[12]),
    .a_cmp_bit(cmp_bit),
    .a_fail_clear(fail_clear),
    .a_fail(macro_fail[12]),
    .b_bist_en(pcie_bist_en[0]),
    .b_bist_men(pcie_bist_men[0]),
    .b_bist_wen(pcie_bist_wen),
    .b_bist_ren(pcie_bist_ren),
    .b_bist_addr(pcie_bist_addr[7:0]),
    .b_bist_din({32{pcie_bist_bit}}),
    .b_cmp_en(pcie_cmp_en[0]),
    .b_cmp_bit(pcie_cmp_bit),
    .b_fail_clear(pcie_fail_clear),
    .b_fail(pcie_macro_fail[0])
  );

  sram_2p_256x32 u_xing_hi (
    .a_clk(core_clk),
    .a_rst_n(core_rst_int_n),
    .a_men(xa_men & ~func_block),
    .a_wen(xa_wen),
    .a_addr(xa_addr),
    .a_din(xa_din[63:32]),
    .b_clk(pcie_clk),
    .b_rst_n(pcie_rst_int_n),
    .b_men(xb_men & ~pcie_func_block),
    .b_ren(xb_ren),
    .b_addr(xb_addr),
    .b_dout(xb_dout[63:32]),
    .a_bist_en(bist_en[13]),
    .a_bist_men(bist_men[13]),
    .a_bist_wen(bist_wen),
    .a_bist_ren(bist_ren),
    .a_bist_addr(bist_addr[7:0]),
    .a_bist_din({32{bist_bit}}),
    .a_cmp_en(cmp_en[13]),
    .a_cmp_bit(cmp_bit),
    .a_fail_clear(fail_clear),
    .a_fail(macro_fail[13]),
    .b_bist_en(pcie_bist_en[1]),
    .b_bist_men(pcie_bist_men[1]),
    .b_bist_wen(pcie_bist_wen),
    .b_bist_ren(pcie_bist_ren),
    .b_bist_addr(pcie_bist_addr[7:0]),
    .b_bist_din({32{pcie_bist_bit}}),
    .b_cmp_en(pcie_cmp_en[1]),
    .b_cmp_bit(pcie_cmp_bit),
    .b_fail_clear(pcie_fail_clear),
    .b_fail(pcie_macro_fail[1])
  );

  // TLP former and credit return, pcie side
  tlp_former u_tlp_former (
    .clk(pcie_clk),
    .rst_n(pcie_rst_int_n),
    .warn_n(pcie_warn_n),
    .xing_clear(pcie_xing_clear),
    .func_block(pcie_func_block),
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
    .refuse_pcie(pcie_refuse),
    .former_idle(former_idle)
  );

  credit_crossing u_credit_crossing (
    .pcie_clk(pcie_clk),
    .pcie_rst_n(pcie_rst_int_n),
    .pcie_warn_n(pcie_warn_n),
    .pcie_xing_clear(pcie_xing_clear),
    .core_in_reset_pcie(core_in_reset_pcie),
    .refuse_pcie(pcie_refuse),
    .cr_valid(cr_valid),
    .cr_stream(cr_stream),
    .cr_count(cr_count),
    .cr_ready(cr_ready),
    .core_clk(core_clk),
    .core_rst_n(core_rst_int_n),
    .core_warn_n(core_warn_n),
    .core_xing_clear(core_xing_clear),
    .cred_valid(cred_valid),
    .cred_stream(cred_stream),
    .cred_count(cred_count)
  );

endmodule
