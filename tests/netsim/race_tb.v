// Two scan flops, the second behind three zero-delay clock buffers
`timescale 1ns/1ps

module race_tb;

  reg  clk = 1'b0;
  reg  scan_in = 1'b0;
  wire clk_1, clk_2, clk_3;
  wire first_q, second_q;

  sg13g2_buf_1 buffer_1 (.A(clk), .X(clk_1));
  sg13g2_buf_1 buffer_2 (.A(clk_1), .X(clk_2));
  sg13g2_buf_1 buffer_3 (.A(clk_2), .X(clk_3));

`ifdef NETSIM_KIT_FLOPS
  sg13g2_sdfrbpq_1 first (.Q(first_q), .CLK(clk), .D(1'b0), .RESET_B(1'b1), .SCD(scan_in), .SCE(1'b1));
  sg13g2_sdfrbpq_1 second (.Q(second_q), .CLK(clk_3), .D(1'b0), .RESET_B(1'b1), .SCD(first_q), .SCE(1'b1));
`else
  netsim_sdfrbpq_1 first (.Q(first_q), .CLK(clk), .D(1'b0), .RESET_B(1'b1), .SCD(scan_in), .SCE(1'b1));
  netsim_sdfrbpq_1 second (.Q(second_q), .CLK(clk_3), .D(1'b0), .RESET_B(1'b1), .SCD(first_q), .SCE(1'b1));
`endif

  always #20 clk = ~clk;

  initial begin
    repeat (2) @(negedge clk);
    scan_in = 1'b1;
    @(negedge clk);
    if (first_q === 1'b1 && second_q === 1'b0) $display("race: one flop per shift, PASS");
    else $display("race: first %b second %b after one shift, FAIL", first_q, second_q);
    $finish;
  end

endmodule
