// Unit testbench of the buffer and release units
`timescale 1ns/1ps

module tb_buffer;

  parameter ENTRIES = 32;

  localparam MAX_FRAMES = 4096;
  localparam MAX_BEATS = 192;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #4.237 clk = ~clk;

  integer cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT ports
  reg         st_valid = 1'b0;
  reg  [63:0] st_data = 64'd0;
  reg         st_first = 1'b0;
  reg         st_last = 1'b0;
  reg  [5:0]  st_stream = 6'd0;
  reg         st_enabled = 1'b0;
  reg  [7:0]  st_quota = 8'd0;
  wire        adm_valid;
  wire        adm_ok;
  wire [5:0]  adm_entry;
  reg         fin_valid = 1'b0;
  reg  [3:0]  fin_code = 4'd0;
  reg  [10:0] fin_length = 11'd0;
  reg  [15:0] fin_counter = 16'd0;
  reg  [31:0] fin_crc = 32'd0;
  wire        eg_valid;
  reg         eg_ready = 1'b1;
  wire [63:0] eg_data;
  wire        eg_first;
  wire        eg_last;
  wire [3:0]  eg_bytes;
  wire [5:0]  eg_stream;
  wire [10:0] eg_length;
  wire [15:0] eg_counter;
  wire [3:0]  eg_code;
  wire [31:0] eg_crc;
  reg         cred_valid = 1'b0;
  reg  [5:0]  cred_stream = 6'd0;
  reg  [7:0]  cred_count = 8'd0;
  reg         func_block = 1'b0;
  reg  [7:0]  bist_en = 8'd0;
  reg  [7:0]  bist_men = 8'd0;
  reg  [7:0]  cmp_en = 8'd0;
  reg         bist_wen = 1'b0;
  reg         bist_ren = 1'b0;
  reg  [8:0]  bist_addr = 9'd0;
  reg         bist_bit = 1'b0;
  reg         cmp_bit = 1'b0;
  reg         fail_clear = 1'b0;
  wire [7:0]  bank_fail;

  wire        link_men;
  wire        link_wen;
  wire        link_ren;
  wire [8:0]  link_addr;
  wire [31:0] link_din;
  wire [31:0] link_dout;
  wire        link_fail;

  wire        frm_last_valid;
  wire [5:0]  frm_last_entry;
  wire [5:0]  frm_last_stream;
  wire [6:0]  frm_last_page;
  wire [2:0]  frm_last_pages;
  wire        frm_ready_valid;
  wire [5:0]  frm_ready_entry;
  wire        wr_valid;
  wire [2:0]  wr_bank;
  wire [8:0]  wr_addr;
  wire [63:0] wr_data;
  wire        rd_valid;
  wire [2:0]  rd_bank;
  wire [8:0]  rd_addr;
  wire [511:0] bank_dout;
  wire        page_free_valid;
  wire [6:0]  page_free_page;
  wire        lk_req_valid;
  wire [8:0]  lk_req_addr;
  wire        lk_rsp_valid;
  wire [31:0] lk_rsp_data;
  wire        rel_valid;
  wire [5:0]  rel_stream;
  wire [6:0]  rel_page;
  wire        rel_ready;
  wire        wb_overflow;
  wire        manager_error;

  release_scoreboard #(
    .SCOREBOARD_ENTRIES(ENTRIES)
  ) u_scoreboard (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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

  buffer_manager u_manager (
    .clk(clk),
    .rst_n(rst_n),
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

  packet_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .func_block(func_block),
    .wr_valid(wr_valid),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_valid(rd_valid),
    .rd_bank(rd_bank),
    .rd_addr(rd_addr),
    .bank_dout(bank_dout),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .cmp_en(cmp_en),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_bit(bist_bit),
    .cmp_bit(cmp_bit),
    .fail_clear(fail_clear),
    .bank_fail(bank_fail),
    .wb_overflow(wb_overflow)
  );

  egress_reader u_reader (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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

  sram_512x32 u_link (
    .clk(clk),
    .rst_n(rst_n),
    .men(link_men),
    .wen(link_wen),
    .ren(link_ren),
    .addr(link_addr),
    .din(link_din),
    .dout(link_dout),
    .bist_en(1'b0),
    .bist_men(1'b0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_addr(9'd0),
    .bist_din(32'd0),
    .cmp_en(1'b0),
    .cmp_bit(1'b0),
    .fail_clear(1'b0),
    .fail(link_fail)
  );

  // Error count and checks
  integer errors = 0;
  reg [8*48-1:0] test_name;

  task fail;
    input [8*120-1:0] message;
    begin
      errors = errors + 1;
      if (errors < 20) begin
        $display("ERROR %0t cycle %0d: %0s", $time, cycle, message);
      end
    end
  endtask

  // Frame store
  reg [5:0]  frame_stream [0:MAX_FRAMES-1];
  reg [10:0] frame_length [0:MAX_FRAMES-1];
  reg [7:0]  frame_stored [0:MAX_FRAMES-1];
  reg [7:0]  frame_emitted [0:MAX_FRAMES-1];
  reg [3:0]  frame_code [0:MAX_FRAMES-1];
  reg [15:0] frame_counter [0:MAX_FRAMES-1];
  reg [31:0] frame_crc [0:MAX_FRAMES-1];
  reg [1:0]  frame_admit [0:MAX_FRAMES-1];
  reg        last_seen [0:MAX_FRAMES-1];
  reg        fin_sent [0:MAX_FRAMES-1];
  reg [63:0] frame_data [0:MAX_FRAMES*MAX_BEATS-1];
  integer    frame_count = 0;
  integer    frames_admitted = 0;
  integer    frames_refused = 0;
  integer    frames_out = 0;
  integer    granted = 0;

  // Expected order per stream
  integer expect_id [0:64*512-1];
  integer expect_head [0:63];
  integer expect_tail [0:63];
  integer s_init;

  initial begin
    for (s_init = 0; s_init < 64; s_init = s_init + 1) begin
      expect_head[s_init] = 0;
      expect_tail[s_init] = 0;
    end
  end

  // Configuration seen by the source
  reg       stream_enabled [0:63];
  reg [7:0] stream_quota [0:63];
  integer   gap_percent = 0;

  initial begin
    for (s_init = 0; s_init < 64; s_init = s_init + 1) begin
      stream_enabled[s_init] = 1'b1;
      stream_quota[s_init] = 8'd255;
    end
  end

  // Build a frame: P payload bytes, stored beats 1 + ceil(P / 8) plus extra
  function integer make_frame;
    input integer stream;
    input integer length;
    input integer extra;
    integer id;
    integer beats;
    integer b;
    integer lane;
    reg [63:0] word;
    begin
      id = frame_count;
      frame_count = frame_count + 1;
      beats = 1 + (length + 7) / 8;
      frame_stream[id] = stream;
      frame_length[id] = length;
      frame_emitted[id] = beats;
      frame_stored[id] = beats + extra;
      frame_code[id] = $random;
      frame_counter[id] = $random;
      frame_crc[id] = $random;
      frame_admit[id] = 2'd0;
      last_seen[id] = 1'b0;
      fin_sent[id] = 1'b0;
      for (b = 0; b < beats + extra; b = b + 1) begin
        word = {$random, $random};
        if (b == beats - 1 && b > 0 && (length % 8) != 0) begin
          for (lane = length % 8; lane < 8; lane = lane + 1) begin
            word[8*lane +: 8] = 8'd0;
          end
        end
        frame_data[id*MAX_BEATS + b] = word;
      end
      make_frame = id;
    end
  endfunction

  // Source: first beats at least nine cycles apart, one idle cycle after a last beat
  integer next_first = 0;
  integer send_id = 0;
  integer first_id = 0;
  integer last_cycle [0:MAX_FRAMES-1];

  task send_frame;
    input integer id;
    integer b;
    begin
      while (cycle < next_first) begin
        @(posedge clk);
      end
      next_first = cycle + 9;
      for (b = 0; b < frame_stored[id]; b = b + 1) begin
        st_valid <= 1'b1;
        st_first <= (b == 0);
        st_last <= (b == frame_stored[id] - 1);
        st_data <= frame_data[id*MAX_BEATS + b];
        st_stream <= (b == 0) ? frame_stream[id] : $random;
        st_enabled <= (b == 0) ? stream_enabled[frame_stream[id]] : $random;
        st_quota <= (b == 0) ? stream_quota[frame_stream[id]] : $random;
        send_id <= id;
        @(posedge clk);
        while (b != frame_stored[id] - 1 && ($random & 32'h7fff_ffff) % 100 < gap_percent) begin
          st_valid <= 1'b0;
          st_first <= 1'b0;
          st_last <= 1'b0;
          st_data <= $random;
          @(posedge clk);
        end
      end
      st_valid <= 1'b0;
      st_first <= 1'b0;
      st_last <= 1'b0;
      @(posedge clk);
      if (next_first < cycle + 1) begin
        next_first = cycle + 1;
      end
    end
  endtask

  // Admission results and verdicts five cycles after the last beat
  integer fin_id [0:15];
  integer fin_due [0:15];
  integer fin_head = 0;
  integer fin_tail = 0;
  integer adm_id = -1;
  reg     fin_force = 1'b0;
  integer fin_delay = 5;
  integer fin_spread = 0;
  integer last_id = -1;

  always @(posedge clk) begin
    if (st_valid && st_first) begin
      adm_id <= send_id;
      last_seen[send_id] = 1'b0;
    end
    if (adm_valid) begin
      if (adm_ok) begin
        frame_admit[adm_id] = 2'd2;
        frames_admitted = frames_admitted + 1;
        expect_id[frame_stream[adm_id]*512 + expect_tail[frame_stream[adm_id]] % 512] = adm_id;
        expect_tail[frame_stream[adm_id]] = expect_tail[frame_stream[adm_id]] + 1;
        if (last_seen[adm_id]) begin
          fin_id[fin_tail % 16] = adm_id;
          fin_due[fin_tail % 16] = last_cycle[adm_id] + fin_delay;
          fin_tail = fin_tail + 1;
        end
      end else begin
        frame_admit[adm_id] = 2'd1;
        frames_refused = frames_refused + 1;
      end
    end
    if (st_valid && st_last) begin
      last_cycle[send_id] = cycle;
      last_seen[send_id] = 1'b1;
      if (frame_admit[send_id] == 2'd2) begin
        fin_id[fin_tail % 16] = send_id;
        fin_due[fin_tail % 16] = cycle + fin_delay
                                 + ((fin_spread > 0) ? ($random & 32'h7fff_ffff) % fin_spread : 0);
        fin_tail = fin_tail + 1;
      end
    end
    fin_valid <= fin_force;
    if (fin_head != fin_tail && fin_due[fin_head % 16] <= cycle + 1) begin
      fin_valid <= 1'b1;
      fin_code <= frame_code[fin_id[fin_head % 16]];
      fin_length <= frame_length[fin_id[fin_head % 16]];
      fin_counter <= frame_counter[fin_id[fin_head % 16]];
      fin_crc <= frame_crc[fin_id[fin_head % 16]];
      fin_sent[fin_id[fin_head % 16]] = 1'b1;
      fin_head = fin_head + 1;
    end
  end

  // Credit port: one return per cycle from a queue, or a forced one
  reg [5:0] credit_queue_stream [0:1023];
  reg [7:0] credit_queue_count [0:1023];
  integer   credit_head = 0;
  integer   credit_tail = 0;
  reg       match_enable = 1'b0;
  reg [5:0] match_stream = 6'd0;
  integer   match_round = 0;
  integer   match_expected = 0;
  integer   coincide = 0;
  reg       host_returns = 1'b0;
  integer   host_delay = 20;
  integer   host_due [0:1023];
  reg [5:0] host_stream [0:1023];
  integer   host_head = 0;
  integer   host_tail = 0;

  task give_credit;
    input integer stream;
    input integer count;
    begin
      credit_queue_stream[credit_tail % 1024] = stream;
      credit_queue_count[credit_tail % 1024] = count;
      credit_tail = credit_tail + 1;
    end
  endtask

  always @(posedge clk) begin
    if (host_head != host_tail && host_due[host_head % 1024] <= cycle) begin
      give_credit(host_stream[host_head % 1024], 1);
      host_head = host_head + 1;
    end
    // A return timed into the update cycle of a grant selected now
    if (u_scoreboard.grant_valid && cred_valid && cred_stream == u_scoreboard.grant_stream) begin
      coincide = coincide + 1;
    end
    cred_valid <= 1'b0;
    if (match_enable && u_scoreboard.select && u_scoreboard.pick_stream == match_stream && match_round < 6) begin
      cred_valid <= 1'b1;
      cred_stream <= match_stream;
      cred_count <= (match_round == 5) ? 8'd0 : 8'd1 + match_round;
      match_expected = match_expected - 1 + ((match_round == 5) ? 0 : 1 + match_round);
      match_round = match_round + 1;
    end else if (credit_head != credit_tail) begin
      cred_valid <= 1'b1;
      cred_stream <= credit_queue_stream[credit_head % 1024];
      cred_count <= credit_queue_count[credit_head % 1024];
      credit_head = credit_head + 1;
    end
  end

  // Builder: eg_ready pattern and frame checks
  integer ready_percent = 100;

  always @(posedge clk) begin
    eg_ready <= (($random & 32'h7fff_ffff) % 100) < ready_percent;
  end

  integer out_id = -1;
  integer out_beat = 0;
  reg [5:0]  hold_stream;
  reg [10:0] hold_length;
  reg [15:0] hold_counter;
  reg [3:0]  hold_code;
  reg [31:0] hold_crc;
  integer last_out_cycle = -100;
  integer max_gap = 0;
  integer gap_checked = 0;
  reg [3:0] expect_bytes;

  always @(posedge clk) begin
    if (rst_n && eg_valid && eg_ready) begin
      if (eg_first) begin
        if (out_id != -1) begin
          fail("eg_first inside a frame");
        end
        if (expect_head[eg_stream] == expect_tail[eg_stream]) begin
          fail("frame out of a stream with no admitted frame waiting");
          out_id = -2;
        end else begin
          out_id = expect_id[eg_stream*512 + expect_head[eg_stream] % 512];
          expect_head[eg_stream] = expect_head[eg_stream] + 1;
          if (eg_length != frame_length[out_id] || eg_counter != frame_counter[out_id]
              || eg_code != frame_code[out_id] || eg_crc != frame_crc[out_id]) begin
            fail("frame fields differ");
          end
          if (gap_checked && cycle - last_out_cycle - 1 > max_gap) begin
            max_gap = cycle - last_out_cycle - 1;
          end
        end
        out_beat = 0;
        hold_stream = eg_stream;
        hold_length = eg_length;
        hold_counter = eg_counter;
        hold_code = eg_code;
        hold_crc = eg_crc;
      end else if (out_id == -1) begin
        fail("beat outside a frame");
      end
      if (out_id >= 0) begin
        if (eg_stream != hold_stream || eg_length != hold_length || eg_counter != hold_counter
            || eg_code != hold_code || eg_crc != hold_crc) begin
          fail("frame fields changed inside a frame");
        end
        if (eg_data !== frame_data[out_id*MAX_BEATS + out_beat]) begin
          fail("beat data differs");
        end
        if (eg_last != (out_beat == frame_emitted[out_id] - 1)) begin
          fail("eg_last on the wrong beat");
        end
        expect_bytes = 4'd8;
        if (out_beat == frame_emitted[out_id] - 1 && (frame_length[out_id] % 8) != 0 && out_beat > 0) begin
          expect_bytes = frame_length[out_id] % 8;
        end
        if (eg_bytes != expect_bytes) begin
          fail("eg_bytes wrong");
        end
      end
      out_beat = out_beat + 1;
      if (eg_last) begin
        if (out_id >= 0) begin
          frames_out = frames_out + 1;
          if (host_returns) begin
            host_due[host_tail % 1024] = cycle + host_delay;
            host_stream[host_tail % 1024] = frame_stream[out_id];
            host_tail = host_tail + 1;
          end
        end
        out_id = -1;
        last_out_cycle = cycle;
      end
    end
  end

  // Invariants
  integer conflicts = 0;
  integer link_collisions = 0;
  integer bank_runs = 0;
  integer bank_waits = 0;
  reg     skipped = 1'b0;
  integer run_bank = -1;
  integer run_length = 0;
  integer max_held = 0;
  integer bank_index;

  reg bad_input = 1'b0;
  integer release_head [0:63];
  integer occupancy;
  integer max_occupancy = 0;
  reg        hold_valid = 1'b0;
  reg [63:0] hold_data;
  reg        hold_last;

  always @(posedge clk) begin
    if (rst_n && !bad_input) begin
      if (rel_valid) begin
        if (release_head[rel_stream] >= expect_tail[rel_stream]) begin
          fail("release of a stream with no admitted frame left");
        end else if (!fin_sent[expect_id[rel_stream*512 + release_head[rel_stream] % 512]]) begin
          fail("frame released before its verdict");
        end
        release_head[rel_stream] = release_head[rel_stream] + 1;
      end
      occupancy = frames_admitted - granted;
      if (occupancy > max_occupancy) begin
        max_occupancy = occupancy;
      end
      if (hold_valid && (!eg_valid || eg_data !== hold_data || eg_last !== hold_last)) begin
        fail("eg_ beat changed before it was taken");
      end
      hold_valid = eg_valid && !eg_ready;
      hold_data = eg_data;
      hold_last = eg_last;
    end
  end

  always @(posedge clk) begin
    if (rst_n && !bad_input) begin
      if (wb_overflow) begin
        fail("write buffer overflow");
      end
      if (manager_error) begin
        fail("buffer manager frame or verdict queue overflow");
      end
      if (wr_valid && rd_valid && wr_bank == rd_bank) begin
        conflicts = conflicts + 1;
      end
      if (u_manager.link_write_valid && u_manager.desc_ready) begin
        link_collisions = link_collisions + 1;
      end
      if (u_reader.busy && u_reader.room && u_reader.bank_third) begin
        bank_waits = bank_waits + 1;
      end
      if (rd_valid) begin
        run_length = (rd_bank == run_bank) ? run_length + 1 : 1;
        run_bank = rd_bank;
        if (run_length == 2) begin
          bank_runs = bank_runs + 1;
        end
        if (run_length > 2) begin
          fail("three reads of one bank in a row");
        end
      end else begin
        run_bank = -1;
      end
      for (bank_index = 0; bank_index < 8; bank_index = bank_index + 1) begin
        if (held_count(bank_index) > max_held) begin
          max_held = held_count(bank_index);
        end
      end
    end
  end

  function integer held_count;
    input integer bank;
    begin
      case (bank)
        0: held_count = u_buffer.bank[0].count;
        1: held_count = u_buffer.bank[1].count;
        2: held_count = u_buffer.bank[2].count;
        3: held_count = u_buffer.bank[3].count;
        4: held_count = u_buffer.bank[4].count;
        5: held_count = u_buffer.bank[5].count;
        6: held_count = u_buffer.bank[6].count;
        default: held_count = u_buffer.bank[7].count;
      endcase
    end
  endfunction

  // Helpers
  task wait_cycles;
    input integer count;
    begin
      repeat (count) @(posedge clk);
    end
  endtask

  task drain;
    input integer limit;
    integer start;
    begin
      start = cycle;
      while (frames_out < frames_admitted && cycle - start < limit) begin
        @(posedge clk);
      end
      if (frames_out != frames_admitted) begin
        fail("frames still in the buffer after the drain limit");
      end
      start = cycle;
      while (u_scoreboard.avail_pages != 8'd128 && cycle - start < 1000) begin
        @(posedge clk);
      end
      wait_cycles(20);
    end
  endtask

  task check_empty;
    integer s;
    begin
      if (u_scoreboard.avail_pages !== 8'd128) begin
        fail("page pool not back to 128");
        $display("  avail_pages %0d", u_scoreboard.avail_pages);
      end
      if (u_manager.page_free !== {128{1'b1}}) begin
        fail("page bitmap not all free");
      end
      if (u_scoreboard.entry_valid !== {ENTRIES{1'b0}}) begin
        fail("scoreboard entries left");
      end
      if (u_scoreboard.uncovered_frames !== 6'd0 || u_scoreboard.uncovered_pages !== 8'd0) begin
        fail("uncovered share not back to zero");
      end
      for (s = 0; s < 64; s = s + 1) begin
        if (stream_pages(s) !== 8'd0 || stream_frames(s) !== 6'd0) begin
          fail("stream page or frame count left");
          $display("  stream %0d pages %0d frames %0d", s, stream_pages(s), stream_frames(s));
        end
      end
    end
  endtask

  function [7:0] stream_pages;
    input integer s;
    begin
      stream_pages = u_scoreboard.pages_all[8*s +: 8];
    end
  endfunction

  function [5:0] stream_frames;
    input integer s;
    begin
      stream_frames = u_scoreboard.frames_all[6*s +: 6];
    end
  endfunction

  function [7:0] stream_credit;
    input integer s;
    begin
      stream_credit = u_scoreboard.credit_all[8*s +: 8];
    end
  endfunction

  task expect_admit;
    input integer id;
    input integer admitted;
    begin
      wait_cycles(2);
      if (frame_admit[id] != (admitted ? 2'd2 : 2'd1)) begin
        fail(admitted ? "frame refused, expected admitted" : "frame admitted, expected NO_ROOM");
        $display("  frame %0d stream %0d", id, frame_stream[id]);
      end
    end
  endtask

  task reset_dut;
    integer s;
    begin
      rst_n = 1'b0;
      wait_cycles(4);
      rst_n = 1'b1;
      for (s = 0; s < 64; s = s + 1) begin
        expect_head[s] = 0;
        expect_tail[s] = 0;
        release_head[s] = 0;
        stream_enabled[s] = 1'b1;
        stream_quota[s] = 8'd255;
      end
      frames_admitted = 0;
      frames_refused = 0;
      frames_out = 0;
      fin_head = 0;
      fin_tail = 0;
      host_head = 0;
      host_tail = 0;
      credit_head = 0;
      credit_tail = 0;
      out_id = -1;
      wait_cycles(4);
    end
  endtask

  // Tests
  integer id;
  integer n;
  integer s;
  integer admitted_count;
  integer stream_a;
  integer stream_b;
  integer length;
  integer rounds;
  integer seed_value;
  reg [8*48-1:0] plus_test;

  reg     age_log = 1'b0;
  integer age_count = 0;
  integer age_stream [0:15];

  always @(posedge clk) begin
    if (rel_valid) begin
      granted = granted + 1;
      if (age_log && (rel_stream == 6'd46 || rel_stream == 6'd47) && age_count < 16) begin
        age_stream[age_count] = rel_stream;
        age_count = age_count + 1;
      end
    end
  end

  initial begin
    granted = 0;
    if (!$value$plusargs("test=%s", plus_test)) begin
      plus_test = "random";
    end
    if ($value$plusargs("seed=%d", seed_value)) begin
      n = $random(seed_value);
    end
    test_name = plus_test;
    reset_dut;

    case (plus_test)
      // Random sizes and streams, random back-pressure, host returns credit
      "random": begin
        gap_percent = 10;
        ready_percent = 70;
        host_returns = 1'b1;
        for (s = 0; s < 8; s = s + 1) begin
          give_credit(s, 3);
        end
        for (n = 0; n < 400; n = n + 1) begin
          id = make_frame(($random & 32'h7fff_ffff) % 8, ($random & 32'h7fff_ffff) % 1497, 0);
          send_frame(id);
        end
        drain(200000);
        check_empty;
        if (frames_admitted < 100) begin
          fail("too few frames admitted for a useful run");
        end
      end

      // Long frames at line rate with the egress reading all the time
      "conflict": begin
        ready_percent = 100;
        for (s = 0; s < 4; s = s + 1) begin
          give_credit(s, 255);
        end
        for (n = 0; n < 120; n = n + 1) begin
          length = (n % 3 == 0) ? 1496 : 600 + ($random & 32'h7fff_ffff) % 897;
          id = make_frame(n % 4, length, 0);
          send_frame(id);
        end
        drain(100000);
        check_empty;
        if (frames_refused != 0) begin
          fail("frame refused at line rate");
        end
        if (conflicts == 0) begin
          fail("no bank conflict seen");
        end
        $display("  bank conflicts %0d, deepest write buffer %0d", conflicts, max_held);
      end

      // Single-beat frames read back to back beside long frames on the ingress
      "banks": begin
        ready_percent = 100;
        host_returns = 1'b1;
        for (s = 0; s < 8; s = s + 1) begin
          give_credit(s, 20);
        end
        max_held = 0;
        for (n = 0; n < 600; n = n + 1) begin
          if (($random & 32'h7fff_ffff) % 4 == 0) begin
            id = make_frame(n % 8, 1000 + ($random & 32'h7fff_ffff) % 497, 0);
          end else begin
            id = make_frame(n % 8, ($random & 32'h7fff_ffff) % 9, 0);
          end
          send_frame(id);
          if (n % 150 == 100) begin
            ready_percent = 0;
          end else if (n % 150 == 130) begin
            ready_percent = 100;
          end
        end
        ready_percent = 100;
        drain(100000);
        check_empty;
        $display("  bank conflicts %0d, same-bank read pairs %0d, deepest write buffer %0d",
                 conflicts, bank_runs, max_held);
      end

      // Three single-beat frames on pages 8, 16 and 24 (all bank 0) read back to back
      "triple": begin
        if (ENTRIES < 32) begin
          skipped = 1'b1;
        end else begin
          ready_percent = 100;
          id = make_frame(12, 1496, 0);
          send_frame(id);
          id = make_frame(12, 312, 0);
          send_frame(id);
          id = make_frame(13, 0, 0);
          send_frame(id);
          id = make_frame(12, 1496, 0);
          send_frame(id);
          id = make_frame(12, 0, 0);
          send_frame(id);
          id = make_frame(13, 0, 0);
          send_frame(id);
          id = make_frame(12, 1496, 0);
          send_frame(id);
          id = make_frame(12, 0, 0);
          send_frame(id);
          id = make_frame(13, 0, 0);
          send_frame(id);
          id = make_frame(14, 1496, 0);
          send_frame(id);
          wait_cycles(20);
          if (u_manager.page_free[31:0] !== 32'h8000_0000) begin
            fail("pages 0 to 30 not held as planned");
          end
          give_credit(13, 3);
          wait_cycles(100);
          if (u_manager.page_free[31:0] !== 32'h8101_0100) begin
            fail("pages 8, 16 and 24 not the only free ones below 31");
          end
          give_credit(14, 1);
          give_credit(15, 3);
          wait_cycles(10);
          bank_waits = 0;
          for (n = 0; n < 3; n = n + 1) begin
            id = make_frame(15, 0, 0);
            send_frame(id);
          end
          wait_cycles(300);
          $display("  reads held back for a third read of one bank %0d", bank_waits);
          if (bank_waits == 0) begin
            fail("no third read of one bank was due");
          end
          give_credit(12, 10);
          drain(20000);
          check_empty;
        end
      end

      // Frames of 64 bytes back to back: no backlog may build up
      "rate": begin
        ready_percent = 100;
        give_credit(1, 255);
        give_credit(2, 255);
        for (n = 0; n < 300; n = n + 1) begin
          id = make_frame(1 + n % 2, 38, 0);
          send_frame(id);
          if (n % 20 == 19) begin
            give_credit(1, 10);
            give_credit(2, 10);
          end
        end
        drain(10000);
        check_empty;
        if (frames_refused != 0) begin
          fail("64-byte frames refused at line rate");
        end
        $display("  most frames in the scoreboard at once %0d", max_occupancy);
        if (max_occupancy > 2) begin
          fail("a backlog built up at one 64-byte frame every nine cycles");
        end
      end

      // A backlog streams out with at most one idle cycle between frames
      "gap": begin
        ready_percent = 0;
        give_credit(3, 255);
        for (n = 0; n < 24; n = n + 1) begin
          id = make_frame(3, 8 + ($random & 32'h7fff_ffff) % 400, 0);
          send_frame(id);
        end
        wait_cycles(400);
        max_gap = 0;
        gap_checked = 1;
        last_out_cycle = cycle;
        ready_percent = 100;
        wait_cycles(2);
        drain(10000);
        $display("  largest idle gap between frames %0d", max_gap);
        if (max_gap > 1) begin
          fail("more than one idle cycle between frames");
        end
        gap_checked = 0;
        check_empty;
      end

      // Page reservation, return at the last beat and the pool limit
      "pages": begin
        ready_percent = 0;
        give_credit(5, 255);
        id = make_frame(5, 100, 0);
        send_frame(id);
        wait_cycles(5);
        if (u_scoreboard.avail_pages != 8'd127) begin
          fail("one-page frame holds other than one page after its last beat");
        end
        // 32 and 64 stored beats fill their pages exactly
        id = make_frame(5, 248, 0);
        send_frame(id);
        wait_cycles(5);
        id = make_frame(5, 504, 0);
        send_frame(id);
        wait_cycles(5);
        if (u_scoreboard.avail_pages != 8'd124) begin
          fail("frames of 32 and 64 beats hold other than one and two pages");
        end
        admitted_count = 0;
        for (n = 0; n < 22; n = n + 1) begin
          // Nineteen full frames, a four-page frame that leaves exactly six free pages, then full frames
          id = make_frame(5, (n == 19) ? 792 : 1496, 0);
          length = frames_admitted - granted;
          rounds = u_scoreboard.avail_pages;
          send_frame(id);
          expect_admit(id, rounds >= 6 && length < ENTRIES);
          if (frame_admit[id] == 2'd2) begin
            admitted_count = admitted_count + 1;
          end
          wait_cycles(3);
          if (n == 19 && ENTRIES >= 32 && u_scoreboard.avail_pages != 8'd6) begin
            fail("pool not at exactly six pages");
          end
        end
        $display("  %0d frames admitted, pool %0d", admitted_count, u_scoreboard.avail_pages);
        if (ENTRIES >= 32 && (admitted_count != 21 || u_scoreboard.avail_pages != 8'd0)) begin
          fail("pool limit not at six free pages");
        end
        ready_percent = 100;
        drain(20000);
        check_empty;
      end

      // Quota of a stream, other streams unaffected
      "quota": begin
        ready_percent = 100;
        stream_quota[9] = 8'd3;
        for (n = 0; n < 5; n = n + 1) begin
          id = make_frame(9, 50, 0);
          send_frame(id);
          expect_admit(id, n < 3);
        end
        if (stream_pages(9) != 8'd3) begin
          fail("stream does not hold three pages");
        end
        id = make_frame(10, 50, 0);
        send_frame(id);
        expect_admit(id, 1);
        stream_quota[11] = 8'd6;
        id = make_frame(11, 1000, 0);
        send_frame(id);
        expect_admit(id, 1);
        for (n = 0; n < 3; n = n + 1) begin
          id = make_frame(11, 10, 0);
          send_frame(id);
          expect_admit(id, n < 2);
        end
        if (stream_pages(11) != 8'd6) begin
          fail("stream does not hold six pages");
        end
        give_credit(9, 10);
        give_credit(10, 10);
        give_credit(11, 10);
        drain(20000);
        check_empty;
        stream_enabled[12] = 1'b0;
        id = make_frame(12, 10, 0);
        send_frame(id);
        expect_admit(id, 0);
      end

      // Uncovered share: entry half and page limit, covered streams still admitted
      "share": begin
        ready_percent = 100;
        for (n = 0; n < ENTRIES / 2 + 2; n = n + 1) begin
          id = make_frame(20, 20, 0);
          send_frame(id);
          expect_admit(id, n < ENTRIES / 2);
        end
        give_credit(21, 100);
        wait_cycles(10);
        id = make_frame(21, 20, 0);
        send_frame(id);
        expect_admit(id, 1);
        give_credit(20, 100);
        drain(20000);
        check_empty;
        // Nine full frames and a four-page frame hold exactly 58 pages
        for (n = 0; n < 12; n = n + 1) begin
          id = make_frame(22, (n == 9) ? 952 : 1496, 0);
          send_frame(id);
          wait_cycles(3);
          expect_admit(id, n < 11 && n < ENTRIES / 2);
          if (n == 9 && ENTRIES >= 32 && u_scoreboard.uncovered_pages != 8'd58) begin
            fail("uncovered pages not at exactly 58");
          end
        end
        $display("  uncovered pages held %0d", u_scoreboard.uncovered_pages);
        give_credit(23, 1);
        wait_cycles(10);
        id = make_frame(23, 1496, 0);
        send_frame(id);
        expect_admit(id, 1);
        give_credit(22, 100);
        drain(20000);
        check_empty;
      end

      // Every entry taken
      "full": begin
        ready_percent = 0;
        for (s = 0; s < 4; s = s + 1) begin
          give_credit(30 + s, 255);
        end
        admitted_count = 0;
        granted = 0;
        for (n = 0; n < ENTRIES + 12; n = n + 1) begin
          id = make_frame(30 + n % 4, 0, 0);
          send_frame(id);
          wait_cycles(2);
          if (frame_admit[id] == 2'd2) begin
            admitted_count = admitted_count + 1;
          end else if (admitted_count - granted != ENTRIES) begin
            fail("frame refused before every entry was taken");
            $display("  admitted %0d granted %0d", admitted_count, granted);
          end
        end
        if (admitted_count - granted != ENTRIES) begin
          fail("scoreboard not full");
        end
        $display("  admitted %0d, released to the reader %0d", admitted_count, granted);
        ready_percent = 100;
        drain(20000);
        check_empty;
      end

      // A stream without credit is passed by the others and keeps its order
      "order": begin
        ready_percent = 100;
        give_credit(41, 255);
        for (n = 0; n < 16; n = n + 1) begin
          id = make_frame((n % 2) ? 41 : 40, ($random & 32'h7fff_ffff) % 200, 0);
          send_frame(id);
        end
        wait_cycles(300);
        if (expect_head[41] != 8) begin
          fail("stream with credit held up");
        end
        if (expect_head[40] != 0) begin
          fail("frame of a stream without credit released");
        end
        give_credit(40, 3);
        wait_cycles(200);
        if (expect_head[40] != 3) begin
          fail("stream released other than its credit");
        end
        give_credit(40, 100);
        drain(20000);
        check_empty;
        if (stream_credit(40) != 8'd95) begin
          fail("credit of stream 40 not 95 after eight frames");
        end
      end

      // Two streams eligible at once: the frame admitted first leaves first
      "age": begin
        ready_percent = 0;
        give_credit(45, 10);
        for (n = 0; n < 6; n = n + 1) begin
          id = make_frame(45, 300, 0);
          send_frame(id);
        end
        wait_cycles(50);
        granted = 0;
        for (n = 0; n < 8; n = n + 1) begin
          id = make_frame((n % 2) ? 47 : 46, 20, 0);
          send_frame(id);
        end
        give_credit(47, 10);
        give_credit(46, 10);
        wait_cycles(50);
        if (granted != 0) begin
          fail("release while the reader was full");
        end
        age_log = 1;
        ready_percent = 100;
        drain(20000);
        age_log = 0;
        for (n = 0; n < 8; n = n + 1) begin
          if (age_stream[n] != ((n % 2) ? 47 : 46)) begin
            fail("release order across streams is not admission order");
          end
        end
        check_empty;
      end

      // A credit return in the same cycle as a grant's debit of the stream
      "credit": begin
        ready_percent = 100;
        for (n = 0; n < 6; n = n + 1) begin
          id = make_frame(50, 40, 0);
          send_frame(id);
        end
        wait_cycles(20);
        if (frames_out != 0) begin
          fail("frame released without credit");
        end
        match_stream = 6'd50;
        match_round = 0;
        match_expected = 1;
        coincide = 0;
        match_enable = 1'b1;
        give_credit(50, 1);
        drain(5000);
        match_enable = 1'b0;
        $display("  coinciding returns %0d, credit %0d, expected %0d", coincide, stream_credit(50), match_expected);
        if (coincide != 6 || stream_credit(50) != match_expected) begin
          fail("credit after coinciding returns and grants");
        end
        give_credit(50, 250);
        wait_cycles(5);
        if (stream_credit(50) != 8'd255) begin
          fail("credit does not saturate at 255");
        end
        check_empty;
      end

      // Verdicts long after the last beat, so descriptor writes meet link writes
      "late": begin
        ready_percent = 90;
        host_returns = 1'b1;
        give_credit(7, 8);
        fin_delay = 25;
        fin_spread = 16;
        link_collisions = 0;
        for (n = 0; n < 200; n = n + 1) begin
          id = make_frame(7, 256 + ($random & 32'h7fff_ffff) % 200, 0);
          send_frame(id);
        end
        drain(50000);
        check_empty;
        $display("  link and descriptor writes met %0d times", link_collisions);
        if (link_collisions == 0) begin
          fail("no descriptor write met a link write");
        end
      end

      // More stored beats than the payload needs: only the payload leaves, every page returns
      "extra": begin
        ready_percent = 80;
        give_credit(60, 50);
        for (n = 0; n < 10; n = n + 1) begin
          id = make_frame(60, ($random & 32'h7fff_ffff) % 300, 1 + ($random & 32'h7fff_ffff) % 40);
          send_frame(id);
        end
        drain(20000);
        check_empty;
      end

      // Bank BIST pass-through and the functional enable block
      "bist": begin
        func_block <= 1'b1;
        wait_cycles(2);
        bist_en <= 8'hff;
        bist_men <= 8'hff;
        bist_wen <= 1'b1;
        bist_addr <= 9'd17;
        bist_bit <= 1'b1;
        wait_cycles(1);
        bist_wen <= 1'b0;
        bist_ren <= 1'b1;
        wait_cycles(1);
        bist_ren <= 1'b0;
        bist_men <= 8'h00;
        cmp_bit <= 1'b1;
        cmp_en <= 8'hff;
        wait_cycles(1);
        cmp_en <= 8'h00;
        wait_cycles(2);
        if (bank_fail != 8'h00) begin
          fail("BIST compare failed on a good word");
        end
        bist_men <= 8'h0f;
        bist_ren <= 1'b1;
        wait_cycles(1);
        bist_ren <= 1'b0;
        bist_men <= 8'h00;
        cmp_bit <= 1'b0;
        cmp_en <= 8'h0f;
        wait_cycles(1);
        cmp_en <= 8'h00;
        wait_cycles(2);
        if (bank_fail != 8'h0f) begin
          fail("BIST compare missed a bad word");
        end
        fail_clear <= 1'b1;
        wait_cycles(1);
        fail_clear <= 1'b0;
        wait_cycles(1);
        if (bank_fail != 8'h00) begin
          fail("fail_clear did not clear");
        end
        bist_en <= 8'h00;
        wait_cycles(1);
        give_credit(1, 10);
        id = make_frame(1, 20, 0);
        send_frame(id);
        wait_cycles(3);
        if (u_buffer.bank[0].macro_men | u_buffer.bank[1].macro_men | u_buffer.bank[2].macro_men
            | u_buffer.bank[3].macro_men | u_manager.link_men) begin
          fail("macro enable high under func_block");
        end
        func_block <= 1'b0;
      end

      // The overflow flags fire on input that breaks their rules
      "selfcheck": begin
        bad_input = 1'b1;
        @(posedge clk);
        force u_buffer.rd_valid = 1'b1;
        force u_buffer.rd_bank = 3'd0;
        force u_buffer.wr_valid = 1'b1;
        force u_buffer.wr_bank = 3'd0;
        wait_cycles(4);
        release u_buffer.rd_valid;
        release u_buffer.rd_bank;
        release u_buffer.wr_valid;
        release u_buffer.wr_bank;
        wait_cycles(1);
        if (wb_overflow !== 1'b1) begin
          fail("write buffer overflow not flagged");
        end
        fin_force = 1'b1;
        wait_cycles(5);
        fin_force = 1'b0;
        wait_cycles(1);
        if (manager_error !== 1'b1) begin
          fail("verdict without a frame not flagged");
        end
        reset_dut;
        bad_input = 1'b0;
        if (wb_overflow !== 1'b0 || manager_error !== 1'b0) begin
          fail("flags not cleared by reset");
        end
        give_credit(1, 10);
        id = make_frame(1, 300, 0);
        send_frame(id);
        drain(2000);
        check_empty;
      end

      default: begin
        fail("unknown test");
      end
    endcase

    if (skipped) begin
      $display("RESULT %0s entries=%0d: SKIP (needs at least 32 entries)", test_name, ENTRIES);
    end else if (errors == 0) begin
      $display("RESULT %0s entries=%0d: PASS (%0d frames in, %0d admitted, %0d out)",
               test_name, ENTRIES, frame_count, frames_admitted, frames_out);
    end else begin
      $display("RESULT %0s entries=%0d: FAIL (%0d errors)", test_name, ENTRIES, errors);
    end
    $finish;
  end

  initial begin
    #(20_000_000);
    $display("RESULT %0s entries=%0d: FAIL (time-out)", test_name, ENTRIES);
    $finish;
  end

endmodule
