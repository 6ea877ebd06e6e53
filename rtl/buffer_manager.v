// Page allocation, link table and descriptors of the packet buffer.
// Stored beats are delayed one cycle to meet the scoreboard's admission. An
// admitted frame takes the lowest free page at beats 0, 32, 64 and so on,
// links each new page behind the previous one and sends every beat to its
// striped bank. The descriptor is written at the verdict, and only then is the
// frame reported ready. The link SRAM port serves link writes first, then
// descriptor writes, then egress reads.
module buffer_manager (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        func_block,

  input  wire        st_valid,
  input  wire [63:0] st_data,
  input  wire        st_first,
  input  wire        st_last,
  input  wire [5:0]  st_stream,

  input  wire        adm_valid,
  input  wire        adm_ok,
  input  wire [5:0]  adm_entry,

  input  wire        fin_valid,
  input  wire [3:0]  fin_code,
  input  wire [10:0] fin_length,
  input  wire [15:0] fin_counter,
  input  wire [31:0] fin_crc,

  output reg         frm_last_valid,
  output reg  [5:0]  frm_last_entry,
  output reg  [5:0]  frm_last_stream,
  output reg  [6:0]  frm_last_page,
  output reg  [2:0]  frm_last_pages,
  output reg         frm_ready_valid,
  output reg  [5:0]  frm_ready_entry,

  output reg         wr_valid,
  output reg  [2:0]  wr_bank,
  output reg  [8:0]  wr_addr,
  output reg  [63:0] wr_data,

  input  wire        page_free_valid,
  input  wire [6:0]  page_free_page,

  input  wire        lk_req_valid,
  input  wire [8:0]  lk_req_addr,
  output reg         lk_rsp_valid,
  output reg  [31:0] lk_rsp_data,

  output wire        link_men,
  output reg         link_wen,
  output reg         link_ren,
  output reg  [8:0]  link_addr,
  output reg  [31:0] link_din,
  input  wire [31:0] link_dout,

  output reg         manager_error
);

  localparam PAGES = 128;
  localparam MAX_BEATS = 8'd192;

  genvar level;
  genvar node;
  integer k;
  integer slot;

  // Stored beat, one cycle behind the st_ port
  reg        beat_valid;
  reg        beat_first;
  reg        beat_last;
  reg [63:0] beat_data;
  reg [5:0]  beat_stream;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      beat_data <= 64'd0;
      beat_stream <= 6'd0;
    end else begin
      beat_valid <= st_valid;
      beat_first <= st_valid & st_first;
      beat_last <= st_valid & st_last;
      if (st_valid) begin
        beat_data <= st_data;
      end
      if (st_valid & st_first) begin
        beat_stream <= st_stream;
      end
    end
  end

  // Free pages and the lowest one, a binary tree of seven levels
  reg  [PAGES-1:0] page_free;
  wire [6:0]       lowest_free;
  wire [255:1]     tree_any;
  wire [7*256-1:7] tree_index;

  generate
    for (node = 0; node < PAGES; node = node + 1) begin : leaf
      assign tree_any[PAGES + node] = page_free[node];
      assign tree_index[7*(PAGES + node) +: 7] = 7'd0;
    end
    for (level = 0; level < 7; level = level + 1) begin : tree_level
      for (node = (PAGES >> (level + 1)); node < (PAGES >> level); node = node + 1) begin : tree_node
        wire low = tree_any[2*node];
        assign tree_any[node] = low | tree_any[2*node + 1];
        assign tree_index[7*node +: 7] = low ? tree_index[7*(2*node) +: 7]
                                             : (tree_index[7*(2*node + 1) +: 7] | (7'd1 << level));
      end
    end
  endgenerate

  assign lowest_free = tree_index[13:7];

  // Frame being stored
  reg        frame_on;
  reg [7:0]  frame_beats;
  reg [6:0]  frame_page;
  reg [6:0]  frame_first_page;
  reg [5:0]  frame_entry;
  reg [5:0]  frame_stream;

  wire       store_on = beat_first ? (adm_valid & adm_ok) : frame_on;
  wire [7:0] beat_index = beat_first ? 8'd0 : frame_beats;
  wire       beat_store = beat_valid & store_on & (beat_index < MAX_BEATS);
  wire       page_start = beat_store & (beat_index[4:0] == 5'd0);
  wire [6:0] beat_page = page_start ? lowest_free : frame_page;
  wire [6:0] first_page = beat_first ? lowest_free : frame_first_page;
  wire [5:0] entry_now = beat_first ? adm_entry : frame_entry;
  wire [5:0] stream_now = beat_first ? beat_stream : frame_stream;
  wire       frame_end = beat_valid & store_on & beat_last;
  wire [7:0] stored_beats = beat_store ? beat_index + 8'd1 : beat_index;
  wire [2:0] stored_pages = stored_beats[7:5] + {2'd0, stored_beats[4:0] != 5'd0};

  // Link write of a page behind the previous one
  reg        link_write_valid;
  reg [6:0]  link_write_page;
  reg [6:0]  link_write_next;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_on <= 1'b0;
      frame_beats <= 8'd0;
      frame_page <= 7'd0;
      frame_first_page <= 7'd0;
      frame_entry <= 6'd0;
      frame_stream <= 6'd0;
      page_free <= {PAGES{1'b1}};
      wr_valid <= 1'b0;
      wr_bank <= 3'd0;
      wr_addr <= 9'd0;
      wr_data <= 64'd0;
      frm_last_valid <= 1'b0;
      frm_last_entry <= 6'd0;
      frm_last_stream <= 6'd0;
      frm_last_page <= 7'd0;
      frm_last_pages <= 3'd0;
    end else begin
      if (beat_valid) begin
        frame_on <= store_on & ~beat_last;
        frame_beats <= stored_beats;
        frame_page <= beat_page;
        frame_first_page <= first_page;
        frame_entry <= entry_now;
        frame_stream <= stream_now;
      end

      for (k = 0; k < PAGES; k = k + 1) begin
        if (page_start && (lowest_free == k[6:0])) begin
          page_free[k] <= 1'b0;
        end else if (page_free_valid && (page_free_page == k[6:0])) begin
          page_free[k] <= 1'b1;
        end
      end

      wr_valid <= beat_store;
      if (beat_store) begin
        wr_bank <= beat_page[2:0] + beat_index[2:0];
        wr_addr <= {beat_page, beat_index[4:3]};
        wr_data <= beat_data;
      end

      frm_last_valid <= frame_end;
      if (frame_end) begin
        frm_last_entry <= entry_now;
        frm_last_stream <= stream_now;
        frm_last_page <= first_page;
        frm_last_pages <= stored_pages;
      end
    end
  end

  // Frames stored and waiting for their verdict, two deep ({entry, page, beats})
  reg  [1:0]  stored_valid;
  reg  [20:0] stored_slot0;
  reg  [20:0] stored_slot1;
  reg         stored_head;
  reg         stored_tail;
  wire [20:0] stored_now = stored_head ? stored_slot1 : stored_slot0;
  wire [5:0]  stored_entry = stored_now[20:15];
  wire [6:0]  stored_page = stored_now[14:8];
  wire [7:0]  stored_count = stored_now[7:0];

  // Verdicts waiting for their frame, two deep
  reg  [1:0]  verdict_valid;
  reg  [62:0] verdict_slot0;
  reg  [62:0] verdict_slot1;
  reg         verdict_head;
  reg         verdict_tail;

  // Descriptor writer
  reg  [1:0] desc_step;
  wire       desc_ready = stored_valid[stored_head] & verdict_valid[verdict_head];
  wire       desc_go = desc_ready & ~link_write_valid;
  wire       desc_done = desc_go & (desc_step == 2'd2);
  wire [62:0] verdict_now = verdict_head ? verdict_slot1 : verdict_slot0;
  wire [8:0] desc_base = 9'd128 + {1'b0, stored_page, 1'b0} + {2'b00, stored_page};
  wire [8:0] desc_addr = desc_base + {7'd0, desc_step};
  reg  [31:0] desc_word;

  always @(*) begin
    case (desc_step)
      2'd0: desc_word = {verdict_now[62:59], verdict_now[58:48], 1'b0, verdict_now[47:32]};
      2'd1: desc_word = verdict_now[31:0];
      default: desc_word = {24'd0, stored_count};
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_valid <= 2'b00;
      stored_slot0 <= 21'd0;
      stored_slot1 <= 21'd0;
      stored_head <= 1'b0;
      stored_tail <= 1'b0;
      verdict_valid <= 2'b00;
      verdict_slot0 <= 63'd0;
      verdict_slot1 <= 63'd0;
      verdict_head <= 1'b0;
      verdict_tail <= 1'b0;
      desc_step <= 2'd0;
      frm_ready_valid <= 1'b0;
      frm_ready_entry <= 6'd0;
      manager_error <= 1'b0;
    end else begin
      if (frame_end) begin
        stored_valid[stored_tail] <= 1'b1;
        if (stored_tail) begin
          stored_slot1 <= {entry_now, first_page, stored_beats};
        end else begin
          stored_slot0 <= {entry_now, first_page, stored_beats};
        end
        stored_tail <= ~stored_tail;
      end

      if (fin_valid) begin
        verdict_valid[verdict_tail] <= 1'b1;
        if (verdict_tail) begin
          verdict_slot1 <= {fin_code, fin_length, fin_counter, fin_crc};
        end else begin
          verdict_slot0 <= {fin_code, fin_length, fin_counter, fin_crc};
        end
        verdict_tail <= ~verdict_tail;
      end

      if (desc_go) begin
        desc_step <= desc_done ? 2'd0 : desc_step + 2'd1;
      end

      if (desc_done) begin
        stored_valid[stored_head] <= 1'b0;
        stored_head <= ~stored_head;
        verdict_valid[verdict_head] <= 1'b0;
        verdict_head <= ~verdict_head;
      end

      frm_ready_valid <= desc_done;
      if (desc_done) begin
        frm_ready_entry <= stored_entry;
      end

      // A push into an occupied slot loses a frame or a verdict, and a page
      // taken from an empty pool breaks the reservation
      if ((frame_end & stored_valid[stored_tail]) | (fin_valid & verdict_valid[verdict_tail])
          | (page_start & ~tree_any[1])) begin
        manager_error <= 1'b1;
      end
    end
  end

  // Egress read requests, four deep
  reg  [35:0] read_addr;
  reg  [1:0]  read_head;
  reg  [2:0]  read_count;
  wire        read_go = (read_count != 3'd0) & ~link_write_valid & ~desc_ready;
  wire [1:0]  read_tail = read_head + read_count[1:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= 36'd0;
      read_head <= 2'd0;
      read_count <= 3'd0;
    end else begin
      // Constant slot selects only. Yosys writes a variable part-select
      // store as a select with a negative start, and the simulator of the
      // sign-off checks then drops its in-range bits.
      for (slot = 0; slot < 4; slot = slot + 1) begin
        if (lk_req_valid && (read_tail == slot[1:0])) begin
          read_addr[9*slot +: 9] <= lk_req_addr;
        end
      end
      if (read_go) begin
        read_head <= read_head + 2'd1;
      end
      read_count <= read_count + {2'd0, lk_req_valid} - {2'd0, read_go};
    end
  end

  // Link SRAM port
  reg        link_active;
  reg  [2:0] read_pipe;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_write_valid <= 1'b0;
      link_write_page <= 7'd0;
      link_write_next <= 7'd0;
      link_active <= 1'b0;
      link_wen <= 1'b0;
      link_ren <= 1'b0;
      link_addr <= 9'd0;
      link_din <= 32'd0;
      read_pipe <= 3'd0;
      lk_rsp_valid <= 1'b0;
      lk_rsp_data <= 32'd0;
    end else begin
      if (page_start & (beat_index != 8'd0)) begin
        link_write_valid <= 1'b1;
        link_write_page <= frame_page;
        link_write_next <= lowest_free;
      end else begin
        link_write_valid <= 1'b0;
      end

      link_active <= link_write_valid | desc_ready | read_go;
      link_wen <= link_write_valid | desc_ready;
      link_ren <= ~link_write_valid & ~desc_ready & read_go;
      if (link_write_valid) begin
        link_addr <= {2'b00, link_write_page};
        link_din <= {25'd0, link_write_next};
      end else if (desc_ready) begin
        link_addr <= desc_addr;
        link_din <= desc_word;
      end else if (read_go) begin
        link_addr <= read_addr[9*read_head +: 9];
      end

      read_pipe <= {read_pipe[1:0], read_go};
      lk_rsp_valid <= read_pipe[2];
      if (read_pipe[2]) begin
        lk_rsp_data <= link_dout;
      end
    end
  end

  // The enable is gated after its register so that it falls with func_block,
  // one cycle before the BIST enables rise.
  assign link_men = link_active & ~func_block;

endmodule
