// Reset synchronizer model with a metastable first stage

`timescale 1ps/1ps

module wcc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic        meta_n;
  logic        sync_n;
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

`ifdef CDC_RESET_SYNC_ASYNC
  // Assert both stages at once and release through the first. Only the release is sampled, so
  // only a rise inside the window makes the first stage random.
  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      if ($realtime - last_change < window) begin
        meta_n <= 1'($random(state));
        metastable_count++;
      end else begin
        meta_n <= 1'b1;
      end
      sync_n <= meta_n;
    end
  end

  always @(posedge rst_in_n) last_change = $realtime;
`else
  // sample the pin at both ends of the reset
  always @(rst_in_n) begin
    last_change = $realtime;
    if (last_sample == $realtime) begin
      meta_n <= 1'($random(state));
      metastable_count++;
    end
  end

  always @(posedge clk) begin
    last_sample = $realtime;
    if ($realtime - last_change < window) begin
      meta_n <= 1'($random(state));
      metastable_count++;
    end else begin
      meta_n <= rst_in_n;
    end
    sync_n <= meta_n;
  end
`endif

  assign rst_out_n = test_mode ? rst_in_n : sync_n;

endmodule
