// Input credit reset invariants

  // Track the first cycle of each slice reset
  logic reset_q = 1'b0;
  logic reset_qq = 1'b0;
  always_ff @(posedge mclk) begin
    reset_q <= !rst_n;
    reset_qq <= reset_q;
  end

  // Exempt the input credit in the cycle after the first reset edge
  // The top's tap credit flop samples that cycle while the top is still in reset.
  assign credit_exempt = reset_q && !reset_qq;

  // Keep the pins idle while the slice is in reset
  // The top's tap valid flags are reset two cycles ahead of the slice, and no port is
  // ready until the settings arrive after the reset has ended.
  always_comb begin
    if (!rst_n) begin
      assume (!wr_valid && !fl_valid);
    end
  end

  // Keep the input buffer empty after a reset edge
  always_comb begin
    if (reset_q) begin
      assert (u_gold.u_input.count == 3'd0);
    end
  end
