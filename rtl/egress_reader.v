// Reads released frames out of the packet buffer.
// Up to four released frames are held, and their descriptors are fetched as
// soon as they arrive, so the next frame is ready when the current one ends.
// The read engine issues one bank read per cycle while the output queue has
// room for every read in flight, follows the page links and frees each page
// after its last read. Beats arrive three cycles after their read and pass
// through a four-entry queue to the eg_ register.
module egress_reader (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         rel_valid,
  input  wire [5:0]   rel_stream,
  input  wire [6:0]   rel_page,
  output reg          rel_ready,

  output reg          lk_req_valid,
  output reg  [8:0]   lk_req_addr,
  input  wire         lk_rsp_valid,
  input  wire [31:0]  lk_rsp_data,

  output reg          rd_valid,
  output reg  [2:0]   rd_bank,
  output reg  [8:0]   rd_addr,
  input  wire [511:0] bank_dout,

  output reg          page_free_valid,
  output reg  [6:0]   page_free_page,

  output reg          eg_valid,
  input  wire         eg_ready,
  output reg  [63:0]  eg_data,
  output reg          eg_first,
  output reg          eg_last,
  output reg  [3:0]   eg_bytes,
  output reg  [5:0]   eg_stream,
  output reg  [10:0]  eg_length,
  output reg  [15:0]  eg_counter,
  output reg  [3:0]   eg_code,
  output reg  [31:0]  eg_crc
);

  localparam CAPACITY = 3'd5;

  genvar e;
  integer slot;

  // Released frames
  reg  [2:0]  alloc_ptr;
  reg  [2:0]  request_ptr;
  reg  [1:0]  request_word;
  reg  [2:0]  read_ptr;
  reg  [2:0]  out_ptr;
  reg  [3:0]  desc_ok;
  reg  [23:0] frame_stream;
  reg  [27:0] frame_page;
  reg  [31:0] frame_beats;
  wire [127:0] frame_word;
  wire [127:0] frame_crc;

  // Link reads in flight (tag {link, frame, word})
  reg  [19:0] tag;
  reg  [1:0]  tag_head;
  reg  [2:0]  tag_count;
  wire [1:0]  tag_tail = tag_head + tag_count[1:0];
  wire [4:0]  tag_now = tag[5*tag_head +: 5];
  wire        rsp_link = lk_rsp_valid & tag_now[4];
  wire        rsp_desc = lk_rsp_valid & ~tag_now[4];

  // Read engine
  reg         busy;
  reg  [6:0]  read_page;
  reg  [7:0]  read_beat;
  reg  [7:0]  read_final;
  reg  [7:0]  emit_final;
  reg  [3:0]  final_bytes;
  reg  [6:0]  next_page;
  reg         next_valid;
  reg         link_want;
  reg         link_sent;

  // Output
  reg  [2:0]  slots_used;
  wire        pop = eg_valid & eg_ready;
  reg  [2:0]  beat_valid;
  reg  [8:0]  beat_bank;
  reg  [2:0]  beat_first;
  reg  [2:0]  beat_last;
  reg  [2:0]  beat_drop;
  reg  [11:0] beat_bytes;
  wire        arrive = beat_valid[2] & ~beat_drop[2];
  wire [63:0] arrive_data = bank_dout[64*beat_bank[8:6] +: 64];
  wire [69:0] arrive_beat = {beat_first[2], beat_last[2], beat_bytes[11:8], arrive_data};
  wire [279:0] queue_beat;
  reg  [1:0]  queue_head;
  reg  [1:0]  queue_tail;
  reg  [2:0]  queue_count;
  wire        out_free = ~eg_valid | eg_ready;
  wire        from_queue = out_free & (queue_count != 3'd0);
  wire        from_arrival = out_free & (queue_count == 3'd0) & arrive;
  wire        queue_push = arrive & ~from_arrival;
  wire [69:0] out_beat = from_queue ? queue_beat[70*queue_head +: 70] : arrive_beat;
  wire        out_load = from_queue | from_arrival;
  wire        out_first = out_load & out_beat[69];
  wire [2:0]  out_ptr_next = out_ptr + {2'd0, out_first};
  wire [31:0] out_word = frame_word[32*out_ptr[1:0] +: 32];

  // Descriptor of the frame to load
  wire [1:0]  load_frame = read_ptr[1:0];
  wire [31:0] load_word = frame_word[32*load_frame +: 32];
  wire [10:0] load_length = load_word[27:17];
  wire [8:0]  load_emit = {1'b0, load_length[10:3]} + {8'd0, load_length[2:0] != 3'd0} + 9'd1;
  wire [7:0]  load_beats = frame_beats[8*load_frame +: 8];
  wire        load_whole = load_emit <= {1'b0, load_beats};
  wire [7:0]  load_emit_final = load_whole ? load_emit[7:0] - 8'd1 : load_beats - 8'd1;
  wire [3:0]  load_bytes = (load_whole && (load_length[2:0] != 3'd0)) ? {1'b0, load_length[2:0]} : 4'd8;

  // Read issue. A third read of one bank in a row waits a cycle, so that an
  // ingress beat held for that bank is written before its buffer can fill.
  wire        page_end = read_beat[4:0] == 5'd31;
  wire        beat_final = read_beat == read_final;
  wire        room = (slots_used - {2'd0, pop}) < CAPACITY;
  wire [2:0]  read_bank = read_page[2:0] + read_beat[2:0];
  wire        bank_third = beat_valid[0] & beat_valid[1] & (read_bank == beat_bank[2:0])
                           & (read_bank == beat_bank[5:3]);
  wire        issue = busy & room & ~bank_third & ~(page_end & ~beat_final & ~next_valid);
  wire        load = (read_ptr != alloc_ptr) & desc_ok[load_frame] & (~busy | (issue & beat_final));

  // Link request issue
  wire        tag_room = (tag_count != 3'd4) | lk_rsp_valid;
  wire        link_go = tag_room & link_want & ~link_sent;
  wire        desc_go = tag_room & ~link_go & (request_ptr != alloc_ptr);
  wire [6:0]  request_page = frame_page[7*request_ptr[1:0] +: 7];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_ptr <= 3'd0;
      request_ptr <= 3'd0;
      request_word <= 2'd0;
      read_ptr <= 3'd0;
      desc_ok <= 4'd0;
      rel_ready <= 1'b1;
      frame_stream <= 24'd0;
      frame_page <= 28'd0;
      frame_beats <= 32'd0;
      tag <= 20'd0;
      tag_head <= 2'd0;
      tag_count <= 3'd0;
      lk_req_valid <= 1'b0;
      lk_req_addr <= 9'd0;
    end else begin
      // Slot stores use constant selects. Yosys writes a variable
      // part-select store as a select with a negative start, and the
      // simulator of the sign-off checks then drops its in-range bits.
      for (slot = 0; slot < 4; slot = slot + 1) begin
        if (rel_valid && (alloc_ptr[1:0] == slot[1:0])) begin
          frame_stream[6*slot +: 6] <= rel_stream;
          frame_page[7*slot +: 7] <= rel_page;
        end
      end
      if (rel_valid) begin
        desc_ok[alloc_ptr[1:0]] <= 1'b0;
        alloc_ptr <= alloc_ptr + 3'd1;
      end
      rel_ready <= (alloc_ptr + {2'd0, rel_valid} - out_ptr_next) != 3'd4;

      for (slot = 0; slot < 4; slot = slot + 1) begin
        if (rsp_desc && (tag_now[1:0] == 2'd2) && (tag_now[3:2] == slot[1:0])) begin
          frame_beats[8*slot +: 8] <= lk_rsp_data[7:0];
        end
      end
      if (rsp_desc && (tag_now[1:0] == 2'd2)) begin
        desc_ok[tag_now[3:2]] <= 1'b1;
      end

      lk_req_valid <= link_go | desc_go;
      for (slot = 0; slot < 4; slot = slot + 1) begin
        if (tag_tail == slot[1:0]) begin
          if (link_go) begin
            tag[5*slot +: 5] <= 5'b10000;
          end else if (desc_go) begin
            tag[5*slot +: 5] <= {1'b0, request_ptr[1:0], request_word};
          end
        end
      end
      if (link_go) begin
        lk_req_addr <= {2'b00, read_page};
      end else if (desc_go) begin
        lk_req_addr <= 9'd128 + {1'b0, request_page, 1'b0} + {2'b00, request_page} + {7'd0, request_word};
        request_word <= (request_word == 2'd2) ? 2'd0 : request_word + 2'd1;
        if (request_word == 2'd2) begin
          request_ptr <= request_ptr + 3'd1;
        end
      end
      if (lk_rsp_valid) begin
        tag_head <= tag_head + 2'd1;
      end
      tag_count <= tag_count + {2'd0, link_go | desc_go} - {2'd0, lk_rsp_valid};

      if (load) begin
        read_ptr <= read_ptr + 3'd1;
      end
    end
  end

  // Descriptor words, each written once per frame
  generate
    for (e = 0; e < 4; e = e + 1) begin : desc
      wire       word_clk;
      wire       crc_clk;
      reg [31:0] word_q;
      reg [31:0] crc_q;

      clock_gate u_word_gate (
        .clk(clk),
        .enable(rsp_desc & (tag_now[3:2] == e) & (tag_now[1:0] == 2'd0)),
        .scan_en(scan_en),
        .gclk(word_clk)
      );

      always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
          word_q <= 32'd0;
        end else begin
          word_q <= lk_rsp_data;
        end
      end

      clock_gate u_crc_gate (
        .clk(clk),
        .enable(rsp_desc & (tag_now[3:2] == e) & (tag_now[1:0] == 2'd1)),
        .scan_en(scan_en),
        .gclk(crc_clk)
      );

      always @(posedge crc_clk or negedge rst_n) begin
        if (!rst_n) begin
          crc_q <= 32'd0;
        end else begin
          crc_q <= lk_rsp_data;
        end
      end

      assign frame_word[32*e +: 32] = word_q;
      assign frame_crc[32*e +: 32] = crc_q;
    end
  endgenerate

  // Read engine and its pipeline
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      read_page <= 7'd0;
      read_beat <= 8'd0;
      read_final <= 8'd0;
      emit_final <= 8'd0;
      final_bytes <= 4'd8;
      next_page <= 7'd0;
      next_valid <= 1'b0;
      link_want <= 1'b0;
      link_sent <= 1'b0;
      rd_valid <= 1'b0;
      rd_bank <= 3'd0;
      rd_addr <= 9'd0;
      page_free_valid <= 1'b0;
      page_free_page <= 7'd0;
      beat_valid <= 3'd0;
      beat_bank <= 9'd0;
      beat_first <= 3'd0;
      beat_last <= 3'd0;
      beat_drop <= 3'd0;
      beat_bytes <= {3{4'd8}};
    end else begin
      // Bank read and its tags
      rd_valid <= issue;
      if (issue) begin
        rd_bank <= read_bank;
        rd_addr <= {read_page, read_beat[4:3]};
      end
      beat_valid <= {beat_valid[1:0], issue};
      beat_bank <= {beat_bank[5:0], read_bank};
      beat_first <= {beat_first[1:0], read_beat == 8'd0};
      beat_last <= {beat_last[1:0], read_beat == emit_final};
      beat_drop <= {beat_drop[1:0], read_beat > emit_final};
      beat_bytes <= {beat_bytes[7:0], (read_beat == emit_final) ? final_bytes : 4'd8};

      page_free_valid <= issue & (page_end | beat_final);
      if (issue) begin
        page_free_page <= read_page;
      end

      if (rsp_link) begin
        next_page <= lk_rsp_data[6:0];
        next_valid <= 1'b1;
      end

      if (link_go) begin
        link_sent <= 1'b1;
      end

      if (load) begin
        busy <= 1'b1;
        read_page <= frame_page[7*load_frame +: 7];
        read_beat <= 8'd0;
        read_final <= load_beats - 8'd1;
        emit_final <= load_emit_final;
        final_bytes <= load_bytes;
        next_valid <= 1'b0;
        link_want <= load_beats > 8'd32;
        link_sent <= 1'b0;
      end else if (issue) begin
        if (beat_final) begin
          busy <= 1'b0;
        end else begin
          read_beat <= read_beat + 8'd1;
          if (page_end) begin
            read_page <= next_page;
            next_valid <= 1'b0;
            link_want <= (read_final - read_beat) > 8'd32;
            link_sent <= 1'b0;
          end
        end
      end
    end
  end

  generate
    for (e = 0; e < 4; e = e + 1) begin : queue
      wire       slot_clk;
      reg [69:0] slot_q;

      clock_gate u_slot_gate (
        .clk(clk),
        .enable(queue_push & (queue_tail == e)),
        .scan_en(scan_en),
        .gclk(slot_clk)
      );

      always @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_q <= 70'd0;
        end else begin
          slot_q <= arrive_beat;
        end
      end

      assign queue_beat[70*e +: 70] = slot_q;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      slots_used <= 3'd0;
      out_ptr <= 3'd0;
      eg_valid <= 1'b0;
      eg_data <= 64'd0;
      eg_first <= 1'b0;
      eg_last <= 1'b0;
      eg_bytes <= 4'd8;
      eg_stream <= 6'd0;
      eg_length <= 11'd0;
      eg_counter <= 16'd0;
      eg_code <= 4'd0;
      eg_crc <= 32'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (from_queue) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, from_queue};
      slots_used <= slots_used + {2'd0, issue} - {2'd0, pop} - {2'd0, beat_valid[2] & beat_drop[2]};

      if (out_free) begin
        eg_valid <= out_load;
      end
      if (out_load) begin
        eg_data <= out_beat[63:0];
        eg_first <= out_beat[69];
        eg_last <= out_beat[68];
        eg_bytes <= out_beat[67:64];
      end
      if (out_first) begin
        eg_stream <= frame_stream[6*out_ptr[1:0] +: 6];
        eg_length <= out_word[27:17];
        eg_counter <= out_word[15:0];
        eg_code <= out_word[31:28];
        eg_crc <= frame_crc[32*out_ptr[1:0] +: 32];
      end
      out_ptr <= out_ptr_next;
    end
  end

endmodule
