// CRC-32P4 over a 64-bit beat stream, lane 0 first.
// Every beat goes through the full eight-byte update, with lanes at and above
// in_bytes forced to zero. The second cycle removes those trailing zero bytes
// again by running the register backwards, so the partial last beat costs no
// extra update network. in_bytes must be 8 on every beat but the last.
module crc32p4 (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire        in_first,
  input  wire        in_last,
  input  wire [3:0]  in_bytes,
  input  wire [63:0] in_data,
  output wire        out_valid,
  output wire [31:0] out_crc
);

  // 0xF4ACFB13 reflected
  localparam [31:0] POLY = 32'hC8DF352F;

  function [31:0] advance;
    input [31:0] crc;
    input [63:0] data;
    integer i;
    reg [31:0] c;
    begin
      c = crc;
      for (i = 0; i < 64; i = i + 1) begin
        if (c[0] ^ data[i]) begin
          c = (c >> 1) ^ POLY;
        end else begin
          c = c >> 1;
        end
      end
      advance = c;
    end
  endfunction

  // Undo zero-bit steps. A zero step shifts right and folds POLY in when
  // bit 0 was set, and POLY[31] is one, so bit 31 of the result tells.
  function [31:0] rewind;
    input [31:0] crc;
    input integer bits;
    integer i;
    reg [31:0] c;
    begin
      c = crc;
      for (i = 0; i < bits; i = i + 1) begin
        if (c[31]) begin
          c = ((c ^ POLY) << 1) | 32'd1;
        end else begin
          c = c << 1;
        end
      end
      rewind = c;
    end
  endfunction

  // Images of the unit vectors: bits 32m+31:32m are the result for input
  // bit m alone, over {data, crc} for an advance
  function [32*96-1:0] advance_images;
    input dummy;
    integer m;
    reg [95:0] unit;
    begin
      for (m = 0; m < 96; m = m + 1) begin
        unit = 96'd1 << m;
        advance_images[32 * m +: 32] = advance(unit[31:0], unit[95:32]);
      end
    end
  endfunction

  function [32*32-1:0] rewind_images;
    input integer bits;
    integer m;
    begin
      for (m = 0; m < 32; m = m + 1) begin
        rewind_images[32 * m +: 32] = rewind(32'd1 << m, bits);
      end
    end
  endfunction

  // input bits that feed one output bit
  function [95:0] advance_column;
    input [32*96-1:0] images;
    input integer out;
    integer m;
    begin
      for (m = 0; m < 96; m = m + 1) begin
        advance_column[m] = images[32 * m + out];
      end
    end
  endfunction

  function [31:0] rewind_column;
    input [32*32-1:0] images;
    input integer out;
    integer m;
    begin
      for (m = 0; m < 32; m = m + 1) begin
        rewind_column[m] = images[32 * m + out];
      end
    end
  endfunction

  localparam [32*96-1:0] ADVANCE_IMAGES = advance_images(1'b0);
  localparam [32*32-1:0] REWIND_8_IMAGES = rewind_images(8);
  localparam [32*32-1:0] REWIND_16_IMAGES = rewind_images(16);
  localparam [32*32-1:0] REWIND_32_IMAGES = rewind_images(32);

  reg  [31:0] state_q;
  reg         final_q;
  reg  [2:0]  back_q;
  reg         out_valid_q;
  reg  [31:0] out_crc_q;

  // lanes kept
  wire [7:0] lane_keep;
  wire [63:0] data_kept;
  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      assign lane_keep[lane] = in_bytes[3] | (in_bytes[2:0] > lane);
      assign data_kept[8 * lane +: 8] = in_data[8 * lane +: 8] & {8{lane_keep[lane]}};
    end
  endgenerate

  wire [31:0] state_base = in_first ? 32'hFFFFFFFF : state_q;
  wire [95:0] advance_in = {data_kept, state_base};
  wire [31:0] state_next;
  wire [31:0] back_1;
  wire [31:0] back_2;
  wire [31:0] back_4;

  // One reduction per output bit, so synthesis builds balanced trees. The
  // bit-serial functions written out directly map to a chain about three
  // times deeper.
  genvar bit_out;
  generate
    for (bit_out = 0; bit_out < 32; bit_out = bit_out + 1) begin : g_tree
      localparam [95:0] ADVANCE = advance_column(ADVANCE_IMAGES, bit_out);
      localparam [31:0] REWIND_8 = rewind_column(REWIND_8_IMAGES, bit_out);
      localparam [31:0] REWIND_16 = rewind_column(REWIND_16_IMAGES, bit_out);
      localparam [31:0] REWIND_32 = rewind_column(REWIND_32_IMAGES, bit_out);
      assign state_next[bit_out] = ^(advance_in & ADVANCE);
      assign back_1[bit_out] = back_q[0] ? ^(state_q & REWIND_8) : state_q[bit_out];
      assign back_2[bit_out] = back_q[1] ? ^(back_1 & REWIND_16) : back_1[bit_out];
      assign back_4[bit_out] = back_q[2] ? ^(back_2 & REWIND_32) : back_2[bit_out];
    end
  endgenerate

  // zero bytes to take back, 8 bytes counts as none
  wire [2:0] back_next = 3'd0 - in_bytes[2:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= 32'hFFFFFFFF;
      final_q <= 1'b0;
      back_q <= 3'd0;
      out_valid_q <= 1'b0;
      out_crc_q <= 32'd0;
    end else begin
      if (in_valid) begin
        state_q <= state_next;
      end
      final_q <= in_valid & in_last;
      if (in_valid & in_last) begin
        back_q <= back_next;
      end
      out_valid_q <= final_q;
      if (final_q) begin
        out_crc_q <= ~back_4;
      end
    end
  end

  assign out_valid = out_valid_q;
  assign out_crc = out_crc_q;

endmodule
