// MBIST controller. A run refuses the functional ports, waits until the functional
// side is idle, blocks the functional macro enables and then runs March C- with
// solid backgrounds over each group of macros in turn. The core instance then
// starts the pcie instance through remote_start, keeps its own macros blocked
// until that run is done and reports both sets of fail bits.
// A macro shallower than its group only sees the addresses inside it.
module mbist_controller #(
  parameter MACROS = 14,
  parameter GROUPS = 4,
  parameter [MACROS*3-1:0] MACRO_GROUP = {MACROS{3'd0}},
  parameter [MACROS*4-1:0] MACRO_DEPTH = {MACROS{4'd9}},
  parameter REMOTE = 0
) (
  input  wire              clk,
  input  wire              rst_n,

  input  wire              start,
  input  wire              refuse_in,
  input  wire              idle,
  output wire              refuse,
  output wire              func_block,

  output wire              remote_start,
  input  wire              remote_done,
  input  wire [1:0]        remote_fail,

  output wire [MACROS-1:0] bist_en,
  output wire [MACROS-1:0] bist_men,
  output wire [MACROS-1:0] cmp_en,
  output wire              bist_wen,
  output wire              bist_ren,
  output wire [8:0]        bist_addr,
  output wire              bist_bit,
  output wire              cmp_bit,
  output wire              fail_clear,
  input  wire [MACROS-1:0] fail,

  output wire              done,
  output wire [MACROS+1:0] fail_out
);

  localparam [3:0] STATE_IDLE = 4'd0;
  localparam [3:0] STATE_WAIT = 4'd1;
  localparam [3:0] STATE_LEAD = 4'd2;
  localparam [3:0] STATE_GROUP = 4'd3;
  localparam [3:0] STATE_MARCH = 4'd4;
  localparam [3:0] STATE_DRAIN = 4'd5;
  localparam [3:0] STATE_GAP = 4'd6;
  localparam [3:0] STATE_TRAIL = 4'd7;
  localparam [3:0] STATE_REMOTE = 4'd8;
  localparam [3:0] STATE_SETTLE = 4'd9;
  localparam [3:0] STATE_DONE = 4'd10;

  function [8:0] group_span;
    input integer group_index;
    integer m;
    reg [9:0] size;
    begin
      group_span = 9'd0;
      for (m = 0; m < MACROS; m = m + 1) begin
        size = (10'd1 << MACRO_DEPTH[m*4 +: 4]) - 10'd1;
        if ((MACRO_GROUP[m*3 +: 3] == group_index[2:0]) && (size[8:0] > group_span)) begin
          group_span = size[8:0];
        end
      end
    end
  endfunction

  reg  [3:0]        state;
  reg  [2:0]        wait_count;
  reg  [2:0]        group;
  reg  [2:0]        element;
  reg               second_op;
  reg  [8:0]        address;
  reg               start_q;
  reg               start_prev;
  reg               refuse_q;
  reg               func_block_q;
  reg               remote_start_q;
  reg               done_q;
  reg  [MACROS+1:0] fail_q;
  reg               fail_clear_q;

  reg  [MACROS-1:0] bist_en_q;
  reg  [MACROS-1:0] bist_men_q;
  reg               bist_wen_q;
  reg               bist_ren_q;
  reg  [8:0]        bist_addr_q;
  reg               bist_bit_q;
  reg               expect_q;
  reg  [MACROS-1:0] cmp_en_q;
  reg               cmp_bit_q;

  // group membership and depth of each macro
  wire [8:0]        span [0:7];
  wire [MACROS-1:0] member;
  wire [MACROS-1:0] in_range;

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : spans
      assign span[g] = group_span(g);
    end
    for (g = 0; g < MACROS; g = g + 1) begin : macros
      assign member[g] = (MACRO_GROUP[g*3 +: 3] == group);
      assign in_range[g] = ((address >> MACRO_DEPTH[g*4 +: 4]) == 9'd0);
    end
  endgenerate

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) down(r0)
  wire       step_read = (element == 3'd5) | ((element != 3'd0) & ~second_op);
  wire       step_write = ~step_read;
  wire       step_expect = (element == 3'd2) | (element == 3'd4);
  wire       step_value = (element == 3'd1) | (element == 3'd3);
  wire       element_end = (element == 3'd0) | (element == 3'd5) | second_op;
  wire       going_down = (element >= 3'd3);
  wire [8:0] last_address = span[group];
  wire       address_end = going_down ? (address == 9'd0) : (address == last_address);
  wire       march_end = element_end & address_end & (element == 3'd5);
  wire       last_group = (group == GROUPS - 1);
  wire       start_rise = start_q & ~start_prev;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      wait_count <= 3'd0;
      group <= 3'd0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 9'd0;
      start_q <= 1'b0;
      start_prev <= 1'b0;
      refuse_q <= 1'b0;
      func_block_q <= 1'b0;
      remote_start_q <= 1'b0;
      done_q <= 1'b0;
      fail_q <= {(MACROS + 2){1'b0}};
      fail_clear_q <= 1'b0;
      bist_en_q <= {MACROS{1'b0}};
      bist_men_q <= {MACROS{1'b0}};
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_addr_q <= 9'd0;
      bist_bit_q <= 1'b0;
      expect_q <= 1'b0;
    end else begin
      start_q <= start;
      start_prev <= start_q;
      refuse_q <= refuse_q | start_q | refuse_in;
      fail_clear_q <= 1'b0;
      bist_men_q <= {MACROS{1'b0}};
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (start_rise) begin
            state <= STATE_WAIT;
          end
        end

        STATE_WAIT: begin
          if (idle) begin
            func_block_q <= 1'b1;
            fail_clear_q <= 1'b1;
            group <= 3'd0;
            wait_count <= 3'd1;
            state <= STATE_LEAD;
          end
        end

        // functional enables go low a full cycle before any BIST enable rises
        STATE_LEAD: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd0) begin
            state <= STATE_GROUP;
          end
        end

        STATE_GROUP: begin
          bist_en_q <= member;
          element <= 3'd0;
          second_op <= 1'b0;
          address <= 9'd0;
          state <= STATE_MARCH;
        end

        STATE_MARCH: begin
          bist_men_q <= member & in_range;
          bist_wen_q <= step_write;
          bist_ren_q <= step_read;
          bist_addr_q <= address;
          bist_bit_q <= step_value;
          expect_q <= step_expect;
          if (!element_end) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!address_end) begin
              address <= going_down ? address - 9'd1 : address + 9'd1;
            end else begin
              element <= element + 3'd1;
              address <= (element >= 3'd2) ? last_address : 9'd0;
            end
          end
          if (march_end) begin
            wait_count <= 3'd3;
            state <= STATE_DRAIN;
          end
        end

        // the last compare is three cycles behind the last operation
        STATE_DRAIN: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd0) begin
            bist_en_q <= {MACROS{1'b0}};
            state <= STATE_GAP;
          end
        end

        STATE_GAP: begin
          if (last_group) begin
            wait_count <= 3'd1;
            state <= STATE_TRAIL;
          end else begin
            group <= group + 3'd1;
            state <= STATE_GROUP;
          end
        end

        STATE_TRAIL: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd0) begin
            fail_q[MACROS-1:0] <= fail;
            if (REMOTE != 0) begin
              remote_start_q <= 1'b1;
              state <= STATE_REMOTE;
            end else begin
              func_block_q <= 1'b0;
              state <= STATE_DONE;
            end
          end
        end

        // The core side writes port A of the crossing SRAMs, so it stays
        // blocked until the remote run on their port B has ended.
        STATE_REMOTE: begin
          if (remote_done) begin
            state <= STATE_SETTLE;
          end
        end

        // fail bits crossed beside done, so we read them one cycle later
        STATE_SETTLE: begin
          func_block_q <= 1'b0;
          fail_q[MACROS+1:MACROS] <= remote_fail;
          state <= STATE_DONE;
        end

        STATE_DONE: begin
          done_q <= 1'b1;
          if (!start_q) begin
            done_q <= 1'b0;
            remote_start_q <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Compare one cycle after each read here and one more in the wrapper
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_en_q <= {MACROS{1'b0}};
      cmp_bit_q <= 1'b0;
    end else begin
      cmp_en_q <= bist_men_q & {MACROS{bist_ren_q}};
      cmp_bit_q <= expect_q;
    end
  end

  assign refuse = refuse_q;
  assign func_block = func_block_q;
  assign remote_start = remote_start_q;
  assign bist_en = bist_en_q;
  assign bist_men = bist_men_q;
  assign cmp_en = cmp_en_q;
  assign bist_wen = bist_wen_q;
  assign bist_ren = bist_ren_q;
  assign bist_addr = bist_addr_q;
  assign bist_bit = bist_bit_q;
  assign cmp_bit = cmp_bit_q;
  assign fail_clear = fail_clear_q;
  assign done = done_q;
  assign fail_out = fail_q;

endmodule
