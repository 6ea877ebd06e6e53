// Reset synchronizers of both domains and the joint-reset handshake. The core side
// raises a request while it sees both pins low, the pcie side acknowledges it, and
// each side clears its crossing state while the handshake runs. The request and
// acknowledge flops have no reset, so the decision is taken in one place and a
// short overlap of the pins is seen by both domains either as two lone resets or
// as one joint reset.
module reset_control (
  input  wire core_clk,
  input  wire pcie_clk,
  input  wire core_rst_pin_n,
  input  wire pcie_rst_pin_n,
  input  wire test_mode,
  output wire core_rst_n,
  output wire core_warn_n,
  output wire pcie_rst_n,
  output wire pcie_warn_n,
  output wire core_xing_clear,
  output wire pcie_xing_clear,
  output wire core_in_reset_pcie
);

  wire core_pin_core_n;
  wire pcie_pin_core_n;
  wire ack_core;
  wire request_pcie;
  wire core_hold_n;
  wire pcie_hold_n;
  reg  request;
  reg  ack;

  sync_cell u_core_pin (
    .clk(core_clk),
    .d(core_rst_pin_n),
    .q(core_pin_core_n)
  );

  sync_cell u_pcie_pin (
    .clk(core_clk),
    .d(pcie_rst_pin_n),
    .q(pcie_pin_core_n)
  );

  sync_cell u_ack_sync (
    .clk(core_clk),
    .d(ack),
    .q(ack_core)
  );

  sync_cell u_request_sync (
    .clk(pcie_clk),
    .d(request),
    .q(request_pcie)
  );

  // Both pins low force the request high whatever its old value, which is what
  // resolves an unknown power-up state in four-state simulation.
  always @(posedge core_clk) begin
    request <= (~core_pin_core_n & ~pcie_pin_core_n) |
               (request & ~(ack_core & core_pin_core_n & pcie_pin_core_n));
  end

  always @(posedge pcie_clk) begin
    ack <= request_pcie;
  end

  // the handshake holds neither domain in scan test
  assign core_hold_n = test_mode | ~(request | ack_core);
  assign pcie_hold_n = test_mode | ~(request_pcie | ack);

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_pin_n(core_rst_pin_n),
    .hold_n(core_hold_n),
    .test_mode(test_mode),
    .rst_warn_n(core_warn_n),
    .rst_n(core_rst_n)
  );

  reset_sync u_pcie_reset (
    .clk(pcie_clk),
    .rst_pin_n(pcie_rst_pin_n),
    .hold_n(pcie_hold_n),
    .test_mode(test_mode),
    .rst_warn_n(pcie_warn_n),
    .rst_n(pcie_rst_n)
  );

  sync_cell u_core_state_sync (
    .clk(pcie_clk),
    .d(~core_rst_n),
    .q(core_in_reset_pcie)
  );

  assign core_xing_clear = request;
  assign pcie_xing_clear = ack;

endmodule
