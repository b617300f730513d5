// Reset synchronizer with asynchronous assertion and two-stage release.
module btx_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  btx_sync #(
    .STAGES(2),
    .WIDTH (1)
  ) u_sync (
    .clk  (clk),
    .rst_n(rst_n_in),
    .clear(1'b0),
    .d    (1'b1),
    .q    (released)
  );

  // Scan shift drives the pin straight through so that every flop is controllable.
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
