// Behavioural RM_IHPSG13_1P_512x32_c2_bm_bist with a read bit stuck at one.
// +stuck_512x32=N picks the data bit (none by default). +stuck_path=TEXT limits
// the fault to instances whose hierarchical name contains TEXT.
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input              A_CLK,
  input              A_MEN,
  input              A_WEN,
  input              A_REN,
  input  [8:0]       A_ADDR,
  input  [31:0]      A_DIN,
  input              A_DLY,
  output [31:0]      A_DOUT,
  input  [31:0]      A_BM,
  input              A_BIST_CLK,
  input              A_BIST_EN,
  input              A_BIST_MEN,
  input              A_BIST_WEN,
  input              A_BIST_REN,
  input  [8:0]       A_BIST_ADDR,
  input  [31:0]      A_BIST_DIN,
  input  [31:0]      A_BIST_BM
);

  reg  [31:0] memory [0:511];
  reg  [31:0] read_q;
  reg  [31:0] stuck_mask;

  wire        bist = A_BIST_EN;
  wire        clk = bist ? A_BIST_CLK : A_CLK;
  wire        men = bist ? A_BIST_MEN : A_MEN;
  wire        wen = bist ? A_BIST_WEN : A_WEN;
  wire        ren = bist ? A_BIST_REN : A_REN;
  wire [8:0] addr = bist ? A_BIST_ADDR : A_ADDR;
  wire [31:0] din = bist ? A_BIST_DIN : A_DIN;
  wire [31:0] bm = bist ? A_BIST_BM : A_BM;

  function automatic bit contains(string text, string part);
    if (part.len() == 0) return 1;
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  initial begin
    int bit_index;
    string path;
    string here;
    stuck_mask = '0;
    path = "";
    here = $sformatf("%m");
    void'($value$plusargs("stuck_path=%s", path));
    if ($value$plusargs("stuck_512x32=%d", bit_index) && contains(here, path)) begin
      stuck_mask[bit_index] = 1'b1;
      $display("fault: %s data bit %0d stuck at 1", here, bit_index);
    end
  end

  always @(posedge clk) begin
    if (men && wen) begin
      memory[addr] <= (memory[addr] & ~bm) | (din & bm);
      if (ren) read_q <= (memory[addr] & ~bm) | (din & bm);
    end else if (men && ren) begin
      read_q <= memory[addr];
    end
  end

  assign A_DOUT = read_q | stuck_mask;

endmodule
