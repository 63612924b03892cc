// Byte-mask merge and full-line detect

module wcc_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // S1 issue
  input  logic         issue_write,
  input  logic         candidate_half,
  input  logic [31:0]  candidate_be,
  input  logic [255:0] candidate_data,

  // S2 and S3 control
  input  logic         s2_write,
  input  logic         s3_mask_write,
  input  logic         s3_drain,
  input  logic         s3_way,
  input  logic [5:0]   s3_set,
  input  logic [2:0]   merge_select,
  input  logic [2:0]   stored_select,

  // mask macro
  input  logic [63:0]  mask_read_data,
  output logic         mask_write_enable,
  output logic [6:0]   mask_write_addr,
  output logic [63:0]  mask_write_data,

  // data macros, Dj and Dj+4 share the data and mask nets
  output logic [7:0]   data_write_enable,
  output logic [6:0]   data_write_addr,
  output logic [255:0] data_write_data,
  output logic [255:0] data_write_mask,

  // S3 results
  output logic         s3_full,
  output logic [63:0]  s3_stored,
  output logic [63:0]  s3_enables,
  output logic         s3_half,
  output logic [255:0] s3_data,

  // S4 line
  output logic         s4_mask_write,
  output logic         s4_way,
  output logic [63:0]  s4_mask
);

  logic         s2_half;
  logic [31:0]  s2_be;
  logic [255:0] s2_data;
  logic [5:0]   s4_set;
  logic [63:0]  s5_mask;

  // Load the S2 write data
  logic s2_clock;
  wcc_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (issue_write),
    .test_enable (scan_en),
    .gclk        (s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_half <= candidate_half;
    s2_be <= candidate_be;
    s2_data <= candidate_data;
  end

  // Load the S3 write data
  logic s3_clock;
  wcc_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (s2_write),
    .test_enable (scan_en),
    .gclk        (s3_clock)
  );

  // Place the byte enables at their half line one cycle early, so that only the
  // mask macro's read data is late in the full detect.
  always_ff @(posedge s3_clock) begin
    s3_half <= s2_half;
    s3_enables <= s2_half ? {s2_be, 32'b0} : {32'b0, s2_be};
    s3_data <= s2_data;
  end

  // Select the youngest stored mask, one-hot from registered selects
  logic [63:0] merge_base;
  assign merge_base = (s4_mask & {64{merge_select[0]}})
                    | (s5_mask & {64{merge_select[1]}})
                    | (mask_read_data & {64{merge_select[2]}});
  assign s3_stored = (s4_mask & {64{stored_select[0]}})
                   | (s5_mask & {64{stored_select[1]}})
                   | (mask_read_data & {64{stored_select[2]}});

  // Merge and detect a full line
  logic [63:0] merged;
  assign merged = merge_base | s3_enables;
  assign s3_full = s3_mask_write & (&merged);

  // Write the data macros of the write's half
  assign data_write_enable = {{4{s3_mask_write & s3_half}}, {4{s3_mask_write & ~s3_half}}};
  assign data_write_addr = {s3_way, s3_set};
  assign data_write_data = s3_data;
  for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : g_byte_mask
    assign data_write_mask[8*byte_index +: 8] = {8{s3_enables[byte_index] | s3_enables[32 + byte_index]}};
  end

  // Load the S4 control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_mask_write <= 1'b0;
    end else begin
      s4_mask_write <= s3_mask_write;
    end
  end

  // Load the S4 address, qualified by the flag above
  always_ff @(posedge clk) begin
    s4_way <= s3_way;
    s4_set <= s3_set;
  end

  // Load the S4 mask, merged for a write and stored for a drain read
  logic s4_clock;
  wcc_clock_gate u_gate_s4 (
    .clk         (clk),
    .enable      (s3_mask_write | s3_drain),
    .test_enable (scan_en),
    .gclk        (s4_clock)
  );

  always_ff @(posedge s4_clock) begin
    s4_mask <= s3_drain ? s3_stored : merged;
  end

  // Write the merged mask two cycles after its read
  assign mask_write_enable = s4_mask_write;
  assign mask_write_addr = {s4_way, s4_set};
  assign mask_write_data = s4_mask;

  // Hold the written mask one more cycle for the bypass
  logic s5_clock;
  wcc_clock_gate u_gate_s5 (
    .clk         (clk),
    .enable      (s4_mask_write),
    .test_enable (scan_en),
    .gclk        (s5_clock)
  );

  always_ff @(posedge s5_clock) begin
    s5_mask <= s4_mask;
  end

  // Assertions, for simulation only. They wait for the slice's first reset: the top's two
  // reset pipeline stages to the slice have no reset of their own, so rst_n is unknown for
  // the first two mclk edges after power-up (specification, section Resets).
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The merge selects are one-hot or empty
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !((merge_select[0] & merge_select[1]) | (merge_select[0] & merge_select[2]) | (merge_select[1] & merge_select[2])));

  // A full line comes only from a merge with a stored mask
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !s3_full || (merge_select != 3'b0));
`endif

endmodule
