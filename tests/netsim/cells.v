// Kit flops with a delay on their outputs, for zero-delay netlist simulation
//
// The kit models have no delay from CLK to Q, and the clock reaches the flops
// through different numbers of zero-delay buffers and clock gates. A flop
// behind a deeper tree would then sample the new Q of its neighbour in the
// same time step. Each wrapper delays Q by 100 ps to avoid that race.
`timescale 1ns/1ps
`ifndef NETSIM_Q_DELAY
`define NETSIM_Q_DELAY 0.1
`endif

module netsim_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  wire q_now;
  sg13g2_sdfrbpq_1 flop (.Q(q_now), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #(`NETSIM_Q_DELAY) Q = q_now;
endmodule

module netsim_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  wire q_now;
  sg13g2_sdfrbpq_2 flop (.Q(q_now), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #(`NETSIM_Q_DELAY) Q = q_now;
endmodule

module netsim_sdfrbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input CLK, D, RESET_B, SCD, SCE;
  wire q_now, q_n_now;
  sg13g2_sdfrbp_1 flop (.Q(q_now), .Q_N(q_n_now), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #(`NETSIM_Q_DELAY) Q = q_now;
  assign #(`NETSIM_Q_DELAY) Q_N = q_n_now;
endmodule

module netsim_sdfrbp_2 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input CLK, D, RESET_B, SCD, SCE;
  wire q_now, q_n_now;
  sg13g2_sdfrbp_2 flop (.Q(q_now), .Q_N(q_n_now), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #(`NETSIM_Q_DELAY) Q = q_now;
  assign #(`NETSIM_Q_DELAY) Q_N = q_n_now;
endmodule

module netsim_dfrbpq_1 (Q, CLK, D, RESET_B);
  output Q;
  input CLK, D, RESET_B;
  wire q_now;
  sg13g2_dfrbpq_1 flop (.Q(q_now), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign #(`NETSIM_Q_DELAY) Q = q_now;
endmodule

module netsim_dfrbpq_2 (Q, CLK, D, RESET_B);
  output Q;
  input CLK, D, RESET_B;
  wire q_now;
  sg13g2_dfrbpq_2 flop (.Q(q_now), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign #(`NETSIM_Q_DELAY) Q = q_now;
endmodule

module netsim_dfrbp_1 (Q, Q_N, CLK, D, RESET_B);
  output Q, Q_N;
  input CLK, D, RESET_B;
  wire q_now, q_n_now;
  sg13g2_dfrbp_1 flop (.Q(q_now), .Q_N(q_n_now), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign #(`NETSIM_Q_DELAY) Q = q_now;
  assign #(`NETSIM_Q_DELAY) Q_N = q_n_now;
endmodule

module netsim_dfrbp_2 (Q, Q_N, CLK, D, RESET_B);
  output Q, Q_N;
  input CLK, D, RESET_B;
  wire q_now, q_n_now;
  sg13g2_dfrbp_2 flop (.Q(q_now), .Q_N(q_n_now), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign #(`NETSIM_Q_DELAY) Q = q_now;
  assign #(`NETSIM_Q_DELAY) Q_N = q_n_now;
endmodule
