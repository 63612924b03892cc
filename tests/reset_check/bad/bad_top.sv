// Reset structure that the check must refuse

module bad_top (
  input  logic clk,
  input  logic mrst_n,
  input  logic test_mode,
  input  logic d,
  output logic q,
  output logic r
);

  logic meta_n;
  logic sync_n;
  logic rst_n;

  // synchronizer that clears asynchronously
  always_ff @(posedge clk or negedge mrst_n) begin
    if (!mrst_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  assign rst_n = test_mode ? mrst_n : sync_n;

  // register reset from the synchronizer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q <= 1'b0;
    end else begin
      q <= d;
    end
  end

  // register that samples the pin itself
  always_ff @(posedge clk) begin
    r <= d && mrst_n;
  end

endmodule
