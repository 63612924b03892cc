// Reset synchronizer

module wcc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta_n;
  logic sync_n;

  // Sample the pin at both ends of the reset, so that every register behind the output sees
  // the reset change at a clock edge and none samples the pin itself.
  always_ff @(posedge clk) begin
    meta_n <= rst_in_n;
    sync_n <= meta_n;
  end

  // scan controls the reset pin directly
  assign rst_out_n = test_mode ? rst_in_n : sync_n;

endmodule
