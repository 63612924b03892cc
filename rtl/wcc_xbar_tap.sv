// Crossbar tap above one slice

module wcc_xbar_tap (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         select0,
  input  logic         launch0_half,
  input  logic [5:0]   launch0_set,
  input  logic [19:0]  launch0_tag,
  input  logic [3:0]   launch0_buf,
  input  logic [31:0]  launch0_be,
  input  logic [255:0] launch0_data,
  input  logic         select1,
  input  logic         launch1_half,
  input  logic [5:0]   launch1_set,
  input  logic [19:0]  launch1_tag,
  input  logic [3:0]   launch1_buf,
  input  logic [31:0]  launch1_be,
  input  logic [255:0] launch1_data,
  input  logic         marker_valid,
  input  logic [3:0]   marker_buf,
  output logic         wr_valid,
  output logic         wr_half,
  output logic [5:0]   wr_set,
  output logic [19:0]  wr_tag,
  output logic [3:0]   wr_buf,
  output logic [31:0]  wr_be,
  output logic [255:0] wr_data,
  output logic         fl_valid,
  output logic [3:0]   fl_buf,
  input  logic         wr_credit,
  input  logic         fl_done,
  input  logic         ev_full,
  input  logic         ev_partial,
  output logic         credit,
  output logic         done,
  output logic         full_event,
  output logic         partial_event
);

  logic       tap_clk;
  logic [3:0] buffer_id;

  // load the output register only for a write or a marker to this slice
  wcc_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (select0 || select1 || marker_valid),
    .test_enable (scan_en),
    .gclk        (tap_clk)
  );

  // select launch 1, launch 0 or the marker
  always_ff @(posedge tap_clk) begin
    wr_half   <= select1 ? launch1_half : launch0_half;
    wr_set    <= select1 ? launch1_set : launch0_set;
    wr_tag    <= select1 ? launch1_tag : launch0_tag;
    wr_be     <= select1 ? launch1_be : launch0_be;
    wr_data   <= select1 ? launch1_data : launch0_data;
    buffer_id <= marker_valid ? marker_buf : (select1 ? launch1_buf : launch0_buf);
  end

  // The write and the marker never meet, so one buffer register drives both buffer pins.
  assign wr_buf = buffer_id;
  assign fl_buf = buffer_id;

  // register the valid flags and the slice pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid      <= 1'b0;
      fl_valid      <= 1'b0;
      credit        <= 1'b0;
      done          <= 1'b0;
      full_event    <= 1'b0;
      partial_event <= 1'b0;
    end else begin
      wr_valid      <= select0 || select1;
      fl_valid      <= marker_valid;
      credit        <= wr_credit;
      done          <= fl_done;
      full_event    <= ev_full;
      partial_event <= ev_partial;
    end
  end

  // Assertions, for simulation only. They wait for the first reset, since the reset
  // synchronizer samples its pin and rst_n is unknown for the first edges after power-up.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // check that launches never share a slice or meet a marker
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(select0 && select1));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !marker_valid || !(select0 || select1));
`endif

endmodule
