// Settings handshake from hclk to mclk

module wcc_cdc_settings (
  input  logic hclk,
  input  logic hclk_rst_n,
  input  logic mclk,
  input  logic mclk_rst_n,
  input  logic scan_en,
  input  logic ctrl_enable,
  input  logic ctrl_one_way,
  input  logic ctrl_write,
  input  logic mclk_running,
  output logic busy,
  output logic settings_valid,
  output logic cfg_enable,
  output logic cfg_one_way
);

  logic       resend;
  logic       start;
  logic       req_q;
  logic       req_sync;
  logic       ack_q;
  logic       ack_sync;
  logic       armed;
  logic       load;
  logic       hold_clk;
  logic [1:0] hold_q;

  // send again after a CTRL write, after the hclk reset and while mclk is in reset
  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      resend <= 1'b1;
    end else begin
      resend <= (resend && !start) || ctrl_write || !mclk_running;
    end
  end

  // start only once the last acknowledge reads idle
  // The reset term keeps the holding register still through an hclk reset, while mclk may
  // still load from a request raised just before it.
  assign start = hclk_rst_n && resend && !req_q && !ack_sync && mclk_running;

  // Drop a request while mclk is in reset. The mclk side ignores a request that was up before
  // its reset, so such a request is never answered and the settings are sent again.
  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= mclk_running && (start || (req_q && !ack_sync));
    end
  end

  // hold the settings while the request is up
  wcc_clock_gate u_hold_gate (
    .clk         (hclk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  // The holding register has no reset because an hclk reset must never change it while mclk may sample it.
  always_ff @(posedge hold_clk) begin
    hold_q <= {ctrl_one_way, ctrl_enable};
  end

  // report a transfer that is due or in flight, and the mclk reset as STATUS shows it
  assign busy = resend || req_q || ack_sync || ctrl_write || !mclk_running;

  // synchronize the request into mclk
  wcc_sync u_req_sync (
    .clk (mclk),
    .d   (req_q),
    .q   (req_sync)
  );

  // Answer only a request raised after the mclk reset. One that is still up from before the
  // reset may carry settings older than CTRL, so it must be seen low once first.
  assign load = armed && req_sync && !ack_q;

  always_ff @(posedge mclk) begin
    if (!mclk_rst_n) begin
      armed          <= 1'b0;
      ack_q          <= 1'b0;
      settings_valid <= 1'b0;
      cfg_enable     <= 1'b1;
      cfg_one_way    <= 1'b0;
    end else begin
      armed          <= armed || !req_sync;
      ack_q          <= armed && req_sync;
      settings_valid <= settings_valid || load;
      cfg_enable     <= load ? hold_q[0] : cfg_enable;
      cfg_one_way    <= load ? hold_q[1] : cfg_one_way;
    end
  end

  // synchronize the acknowledge back into hclk
  wcc_sync u_ack_sync (
    .clk (hclk),
    .d   (ack_q),
    .q   (ack_sync)
  );

endmodule
