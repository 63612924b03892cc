// Synchronizer model with a metastable first stage

`timescale 1ps/1ps

module wcc_sync (
  input  logic clk,
`ifdef CDC_SYNC_RESET_PORT
  input  logic rst_n,
`endif
  input  logic d,
  output logic q
);

  logic        meta;
  realtime     window = 40.0;
  realtime     last_change = -1.0e9;
  realtime     last_sample = -1.0e9;
  integer      state;
  int unsigned metastable_count = 0;

  // seed from the run's seed and the instance path
  initial begin : seed_from_path
    string       path;
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("meta_window=%f", window));
    path = $sformatf("%m");
    for (int k = 0; k < path.len(); k++) seed = seed * 31 + path[k];
    state = seed;
  end

  // A first stage that samples within the window after d changed takes a random value. A change
  // in the same time step as the sampling edge counts as inside the window, whichever event runs
  // first.
  always @(d) begin
    last_change = $realtime;
    if (last_sample == $realtime) begin
      meta <= 1'($random(state));
      metastable_count++;
    end
  end

  always @(posedge clk) begin
`ifdef CDC_SYNC_RESET_PORT
    if (!rst_n) begin
      meta <= 1'b0;
      q    <= 1'b0;
    end else
`endif
    begin
      last_sample = $realtime;
      if ($realtime - last_change < window) begin
        meta <= 1'($random(state));
        metastable_count++;
      end else begin
        meta <= d;
      end
      q <= meta;
    end
  end

endmodule
