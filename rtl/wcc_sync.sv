// Two-stage synchronizer

module wcc_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // The stages have no reset, so that right after a reset of their own domain they show the
  // other domain's level and not a reset value.
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
