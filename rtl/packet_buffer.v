// Eight 512x64 banks with a two-beat write buffer each.
// The egress read of a bank always goes first. An ingress beat for a bank that
// is being read, or whose buffer still holds older beats, waits in the buffer
// and is written in the next cycle the bank is not read, so ingress never
// stalls. The capture registers of the banks are the read data outputs.
module packet_buffer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         func_block,

  input  wire         wr_valid,
  input  wire [2:0]   wr_bank,
  input  wire [8:0]   wr_addr,
  input  wire [63:0]  wr_data,

  input  wire         rd_valid,
  input  wire [2:0]   rd_bank,
  input  wire [8:0]   rd_addr,
  output wire [511:0] bank_dout,

  input  wire [7:0]   bist_en,
  input  wire [7:0]   bist_men,
  input  wire [7:0]   cmp_en,
  input  wire         bist_wen,
  input  wire         bist_ren,
  input  wire [8:0]   bist_addr,
  input  wire         bist_bit,
  input  wire         cmp_bit,
  input  wire         fail_clear,
  output wire [7:0]   bank_fail,

  output reg          wb_overflow
);

  genvar b;

  wire [7:0] overflow_now;

  generate
    for (b = 0; b < 8; b = b + 1) begin : bank
      wire       read_here = rd_valid & (rd_bank == b);
      wire       write_here = wr_valid & (wr_bank == b);

      // Write buffer
      reg  [1:0] count;
      reg        head;
      reg        tail;
      wire       slot0_clk;
      wire       slot1_clk;
      reg  [8:0] slot0_addr;
      reg  [63:0] slot0_data;
      reg  [8:0] slot1_addr;
      reg  [63:0] slot1_data;

      wire       held = count != 2'd0;
      wire       push = write_here & (read_here | held);
      wire       pop = held & ~read_here;
      wire [8:0] held_addr = head ? slot1_addr : slot0_addr;
      wire [63:0] held_data = head ? slot1_data : slot0_data;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          count <= 2'd0;
          head <= 1'b0;
          tail <= 1'b0;
        end else begin
          count <= count + {1'b0, push} - {1'b0, pop};
          if (push) begin
            tail <= ~tail;
          end
          if (pop) begin
            head <= ~head;
          end
        end
      end

      assign overflow_now[b] = push & ~pop & (count == 2'd2);

      clock_gate u_slot0_gate (
        .clk(clk),
        .enable(push & ~tail),
        .scan_en(scan_en),
        .gclk(slot0_clk)
      );

      always @(posedge slot0_clk or negedge rst_n) begin
        if (!rst_n) begin
          slot0_addr <= 9'd0;
          slot0_data <= 64'd0;
        end else begin
          slot0_addr <= wr_addr;
          slot0_data <= wr_data;
        end
      end

      clock_gate u_slot1_gate (
        .clk(clk),
        .enable(push & tail),
        .scan_en(scan_en),
        .gclk(slot1_clk)
      );

      always @(posedge slot1_clk or negedge rst_n) begin
        if (!rst_n) begin
          slot1_addr <= 9'd0;
          slot1_data <= 64'd0;
        end else begin
          slot1_addr <= wr_addr;
          slot1_data <= wr_data;
        end
      end

      // Macro port
      wire       write_now = ~read_here & (held | write_here);
      wire       macro_men = ~func_block & (read_here | write_now);
      wire [8:0] macro_addr = read_here ? rd_addr : (held ? held_addr : wr_addr);
      wire [63:0] macro_din = held ? held_data : wr_data;

      sram_512x64 u_bank (
        .clk(clk),
        .rst_n(rst_n),
        .men(macro_men),
        .wen(write_now),
        .ren(read_here),
        .addr(macro_addr),
        .din(macro_din),
        .dout(bank_dout[64*b +: 64]),
        .bist_en(bist_en[b]),
        .bist_men(bist_men[b]),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_din({64{bist_bit}}),
        .cmp_en(cmp_en[b]),
        .cmp_bit(cmp_bit),
        .fail_clear(fail_clear),
        .fail(bank_fail[b])
      );
    end
  endgenerate

  // Sticky write buffer overflow, never expected in use
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_overflow <= 1'b0;
    end else if (|overflow_now) begin
      wb_overflow <= 1'b1;
    end
  end

endmodule
