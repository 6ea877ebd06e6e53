// Reset synchronizer with synchronized assertion and release.
// The domain reset follows the pin through two synchronizer stages and one
// more register, so rst_warn_n falls one cycle ahead of rst_n. Units use that
// cycle to stop commits and SRAM writes before their state is cleared.
// In test_mode the pin drives the domain reset directly.
module reset_sync (
  input  wire clk,
  input  wire rst_pin_n,
  input  wire hold_n,
  input  wire test_mode,
  output wire rst_warn_n,
  output wire rst_n
);

  wire pin_synced_n;
  reg  domain_rst_n;

  sync_cell u_sync (
    .clk(clk),
    .d(rst_pin_n),
    .q(pin_synced_n)
  );

  assign rst_warn_n = pin_synced_n & hold_n;

  always @(posedge clk) begin
    domain_rst_n <= rst_warn_n;
  end

  assign rst_n = test_mode ? rst_pin_n : domain_rst_n;

endmodule
