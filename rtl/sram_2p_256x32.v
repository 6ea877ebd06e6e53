// RM_IHPSG13_2P_256x32_c2_bm_bist, port A on the write clock, port B on the read clock
module sram_2p_256x32 (
  input  wire        a_clk,
  input  wire        a_rst_n,
  input  wire        a_men,
  input  wire        a_wen,
  input  wire [7:0]  a_addr,
  input  wire [31:0] a_din,

  input  wire        b_clk,
  input  wire        b_rst_n,
  input  wire        b_men,
  input  wire        b_ren,
  input  wire [7:0]  b_addr,
  output wire [31:0] b_dout,

  input  wire        a_bist_en,
  input  wire        a_bist_men,
  input  wire        a_bist_wen,
  input  wire        a_bist_ren,
  input  wire [7:0]  a_bist_addr,
  input  wire [31:0] a_bist_din,
  input  wire        a_cmp_en,
  input  wire        a_cmp_bit,
  input  wire        a_fail_clear,
  output wire        a_fail,

  input  wire        b_bist_en,
  input  wire        b_bist_men,
  input  wire        b_bist_wen,
  input  wire        b_bist_ren,
  input  wire [7:0]  b_bist_addr,
  input  wire [31:0] b_bist_din,
  input  wire        b_cmp_en,
  input  wire        b_cmp_bit,
  input  wire        b_fail_clear,
  output wire        b_fail
);

  wire [31:0] macro_a_dout;
  wire [31:0] macro_b_dout;
  reg  [31:0] a_dout_q;
  reg  [31:0] b_dout_q;
  reg         a_fail_q;
  reg         b_fail_q;
  reg         a_cmp_en_q;
  reg         a_cmp_bit_q;
  reg         b_cmp_en_q;
  reg         b_cmp_bit_q;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(a_clk),
    .A_MEN(a_men),
    .A_WEN(a_wen),
    .A_REN(1'b0),
    .A_ADDR(a_addr),
    .A_DIN(a_din),
    .A_DLY(1'b1),
    .A_DOUT(macro_a_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(a_clk),
    .A_BIST_EN(a_bist_en),
    .A_BIST_MEN(a_bist_men),
    .A_BIST_WEN(a_bist_wen),
    .A_BIST_REN(a_bist_ren),
    .A_BIST_ADDR(a_bist_addr),
    .A_BIST_DIN(a_bist_din),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(b_clk),
    .B_MEN(b_men),
    .B_WEN(1'b0),
    .B_REN(b_ren),
    .B_ADDR(b_addr),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(macro_b_dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(b_clk),
    .B_BIST_EN(b_bist_en),
    .B_BIST_MEN(b_bist_men),
    .B_BIST_WEN(b_bist_wen),
    .B_BIST_REN(b_bist_ren),
    .B_BIST_ADDR(b_bist_addr),
    .B_BIST_DIN(b_bist_din),
    .B_BIST_BM({32{1'b1}})
  );

  // read capture beside the pins
  always @(posedge a_clk) begin
    a_dout_q <= macro_a_dout;
  end

  always @(posedge b_clk) begin
    b_dout_q <= macro_b_dout;
  end

  assign b_dout = b_dout_q;

  // The expected bits come from the far MBIST controllers one cycle early and
  // are registered here, so the compares are local to the macro. Kept, because
  // synthesis would otherwise merge the equal registers of all macros into one.
  (* keep *)
  always @(posedge a_clk or negedge a_rst_n) begin
    if (!a_rst_n) begin
      a_cmp_en_q <= 1'b0;
      a_cmp_bit_q <= 1'b0;
    end else begin
      a_cmp_en_q <= a_cmp_en;
      a_cmp_bit_q <= a_cmp_bit;
    end
  end

  (* keep *)
  always @(posedge b_clk or negedge b_rst_n) begin
    if (!b_rst_n) begin
      b_cmp_en_q <= 1'b0;
      b_cmp_bit_q <= 1'b0;
    end else begin
      b_cmp_en_q <= b_cmp_en;
      b_cmp_bit_q <= b_cmp_bit;
    end
  end

  // sticky compare results
  always @(posedge a_clk or negedge a_rst_n) begin
    if (!a_rst_n) begin
      a_fail_q <= 1'b0;
    end else if (a_fail_clear) begin
      a_fail_q <= 1'b0;
    end else if (a_cmp_en_q && (a_dout_q != {32{a_cmp_bit_q}})) begin
      a_fail_q <= 1'b1;
    end
  end

  always @(posedge b_clk or negedge b_rst_n) begin
    if (!b_rst_n) begin
      b_fail_q <= 1'b0;
    end else if (b_fail_clear) begin
      b_fail_q <= 1'b0;
    end else if (b_cmp_en_q && (b_dout_q != {32{b_cmp_bit_q}})) begin
      b_fail_q <= 1'b1;
    end
  end

  assign a_fail = a_fail_q;
  assign b_fail = b_fail_q;

endmodule
