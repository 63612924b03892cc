// Stream port with skid buffer

module wcc_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         st_valid,
  output logic         st_ready,
  input  logic [34:5]  st_addr,
  input  logic [255:0] st_data,
  input  logic [31:0]  st_be,
  input  logic [3:0]   st_buf,
  output logic         accept,
  output logic         accept_event,
  output logic         head_valid,
  output logic [7:0]   head_slice,
  input  logic         grant,
  output logic [7:0]   launch_slice,
  output logic         launch_half,
  output logic [5:0]   launch_set,
  output logic [19:0]  launch_tag,
  output logic [3:0]   launch_buf,
  output logic [31:0]  launch_be,
  output logic [255:0] launch_data
);

  localparam int PAYLOAD_WIDTH = 319;

  logic [7:0]               arrival_slice;
  logic [PAYLOAD_WIDTH-1:0] arrival_payload;
  logic [7:0]               skid_slice;
  logic [PAYLOAD_WIDTH-1:0] skid_payload;
  logic [PAYLOAD_WIDTH-1:0] head_payload;
  logic                     skid_valid;
  logic                     head_load;
  logic                     skid_load;
  logic                     head_valid_next;
  logic                     skid_valid_next;
  logic                     head_clk;
  logic                     skid_clk;
  logic                     launch_clk;

  // decode the target slice at arrival
  assign arrival_slice = 8'd1 << st_addr[8:6];
  assign arrival_payload = {st_addr[5], st_addr[14:9], st_addr[34:15], st_buf, st_be, st_data};

  // steer an accepted write to the head or the skid entry
  assign accept = st_valid && st_ready;
  assign head_load = (accept && (!head_valid || grant)) || (grant && skid_valid);
  assign skid_load = accept && head_valid && !grant;
  assign head_valid_next = accept || skid_valid || (head_valid && !grant);
  assign skid_valid_next = !grant && (skid_valid || (accept && head_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      skid_valid   <= 1'b0;
      st_ready     <= 1'b0;
      accept_event <= 1'b0;
    end else begin
      head_valid   <= head_valid_next;
      skid_valid   <= skid_valid_next;
      st_ready     <= enable && !skid_valid_next;
      accept_event <= accept;
    end
  end

  // hold a second write in the skid entry
  wcc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_slice   <= arrival_slice;
    skid_payload <= arrival_payload;
  end

  // refill the head from the skid entry first
  wcc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_slice   <= skid_valid ? skid_slice : arrival_slice;
    head_payload <= skid_valid ? skid_payload : arrival_payload;
  end

  // launch the granted write
  wcc_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (grant),
    .test_enable (scan_en),
    .gclk        (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    {launch_half, launch_set, launch_tag, launch_buf, launch_be, launch_data} <= head_payload;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_slice <= 8'd0;
    end else begin
      launch_slice <= grant ? head_slice : 8'd0;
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

  // grant only a held write, accept only into a free entry
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !grant || head_valid);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !accept || !skid_valid);
`endif

endmodule
