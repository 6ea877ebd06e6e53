// RM_IHPSG13_1P_64x64_c2_bm_bist with read capture and MBIST compare
module sram_64x64 (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        men,
  input  wire        wen,
  input  wire        ren,
  input  wire [5:0] addr,
  input  wire [63:0] din,
  input  wire [63:0] bm,
  output wire [63:0] dout,

  input  wire        bist_en,
  input  wire        bist_men,
  input  wire        bist_wen,
  input  wire        bist_ren,
  input  wire [5:0] bist_addr,
  input  wire [63:0] bist_din,
  input  wire        cmp_en,
  input  wire        cmp_bit,
  input  wire        fail_clear,
  output wire        fail
);

  wire [63:0] macro_dout;
  reg  [63:0] dout_q;
  reg        fail_q;
  reg        cmp_en_q;
  reg        cmp_bit_q;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM(bm),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM({64{1'b1}})
  );

  // read capture beside the pins
  always @(posedge clk) begin
    dout_q <= macro_dout;
  end

  assign dout = dout_q;

  // The expected bit comes from the far MBIST controller one cycle early and
  // is registered here, so the compare is local to the macro. Kept, because
  // synthesis would otherwise merge the fourteen equal registers into one.
  (* keep *)
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_en_q <= 1'b0;
      cmp_bit_q <= 1'b0;
    end else begin
      cmp_en_q <= cmp_en;
      cmp_bit_q <= cmp_bit;
    end
  end

  // sticky compare result
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else if (fail_clear) begin
      fail_q <= 1'b0;
    end else if (cmp_en_q && (dout_q != {64{cmp_bit_q}})) begin
      fail_q <= 1'b1;
    end
  end

  assign fail = fail_q;

endmodule
