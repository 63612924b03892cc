// Event counters and their snapshot into hclk

module wcc_cdc_counters (
  input  logic        mclk,
  input  logic        mclk_rst_n,
  input  logic        hclk,
  input  logic        hclk_rst_n,
  input  logic        scan_en,
  input  logic        mclk_running,
  input  logic [1:0]  write_events,
  input  logic [7:0]  full_events,
  input  logic [7:0]  partial_events,
  input  logic        flush_event,
  output logic [31:0] writes,
  output logic [31:0] full_drains,
  output logic [31:0] partial_drains,
  output logic [31:0] flushes
);

  logic [1:0]   write_increment;
  logic [3:0]   full_increment;
  logic [3:0]   partial_increment;
  logic         flush_increment;
  logic [31:0]  write_count;
  logic [31:0]  full_count;
  logic [31:0]  partial_count;
  logic [31:0]  flush_count;
  logic         req_q;
  logic         req_sync;
  logic         ack_q;
  logic         ack_sync;
  logic         hold_load;
  logic         armed;
  logic [1:0]   idle_count;
  logic         hold_clk;
  logic [127:0] hold_q;
  logic         snapshot_load;
  logic         snapshot_clk;

  // count the set bits
  function automatic logic [3:0] count_ones(input logic [7:0] events);
    logic [3:0] total;
    total = 4'd0;
    for (int k = 0; k < 8; k++) begin
      total = total + {3'd0, events[k]};
    end
    return total;
  endfunction

  // sum the events of one cycle, then count
  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      write_increment   <= 2'd0;
      full_increment    <= 4'd0;
      partial_increment <= 4'd0;
      flush_increment   <= 1'b0;
      write_count       <= 32'd0;
      full_count        <= 32'd0;
      partial_count     <= 32'd0;
      flush_count       <= 32'd0;
    end else begin
      write_increment   <= {1'b0, write_events[0]} + {1'b0, write_events[1]};
      full_increment    <= count_ones(full_events);
      partial_increment <= count_ones(partial_events);
      flush_increment   <= flush_event;
      write_count       <= write_count + {30'd0, write_increment};
      full_count        <= full_count + {28'd0, full_increment};
      partial_count     <= partial_count + {28'd0, partial_increment};
      flush_count       <= flush_count + {31'd0, flush_increment};
    end
  end

  // synchronize the snapshot request into mclk
  wcc_sync u_req_sync (
    .clk (mclk),
    .d   (req_q),
    .q   (req_sync)
  );

  // The reset term keeps the holding register still through an mclk reset, while hclk may
  // still load from an acknowledge raised just before it.
  assign hold_load = mclk_rst_n && armed && req_sync && !ack_q;

  // Answer only a request raised after the mclk reset. One still up from before the reset
  // may already have been answered, and a second answer would start a handshake that hclk
  // does not expect.
  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      armed <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      armed <= armed || !req_sync;
      ack_q <= armed && req_sync;
    end
  end

  // The holding register has no reset because an mclk reset must never change it while hclk may sample it.
  wcc_clock_gate u_hold_gate (
    .clk         (mclk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= {flush_count, partial_count, full_count, write_count};
  end

  // request continuously, load the snapshot on the acknowledge
  wcc_sync u_ack_sync (
    .clk (hclk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  // Wait for three idle acknowledge cycles after the hclk reset before the first request,
  // so that an acknowledge of a request cut short by the reset has passed the synchronizer.
  // Drop the request while mclk is in reset, since the mclk side ignores a request that was
  // up before its reset.
  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      idle_count <= 2'd0;
      req_q      <= 1'b0;
    end else begin
      idle_count <= (idle_count == 2'd3) ? idle_count : (ack_sync ? 2'd0 : idle_count + 2'd1);
      req_q      <= mclk_running && !ack_sync && (idle_count == 2'd3);
    end
  end

  assign snapshot_load = (req_q && ack_sync) || !hclk_rst_n;

  wcc_clock_gate u_snapshot_gate (
    .clk         (hclk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!hclk_rst_n) begin
      {flushes, partial_drains, full_drains, writes} <= 128'd0;
    end else begin
      {flushes, partial_drains, full_drains, writes} <= hold_q;
    end
  end

endmodule
