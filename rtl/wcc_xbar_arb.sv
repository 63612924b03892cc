// Crossbar arbiter

module wcc_xbar_arb (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] head_valid,
  input  logic [7:0] head_slice0,
  input  logic [7:0] head_slice1,
  input  logic [7:0] credit,
  input  logic       flush_pending,
  input  logic [3:0] flush_buf,
  input  logic [1:0] flush_count0,
  input  logic [1:0] flush_count1,
  output logic [1:0] grant,
  output logic       flush_issue,
  output logic       marker_valid,
  output logic [3:0] marker_buf
);

  localparam logic [2:0] SLICE_CREDITS = 3'd4;

  logic [2:0] credit_count [8];
  logic [7:0] available;
  logic [7:0] spend;
  logic [1:0] granted0;
  logic [1:0] granted1;
  logic       older0;
  logic       older1;
  logic       request0;
  logic       request1;
  logic       conflict;
  logic       priority1;

  // count a credit that arrives in this cycle as available
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      available[k] = (credit_count[k] != 3'd0) || credit[k];
    end
  end

  // hold back writes younger than the oldest unissued flush
  assign older0 = !flush_pending || (flush_count0 != granted0);
  assign older1 = !flush_pending || (flush_count1 != granted1);

  // grant round-robin on a conflict
  assign request0 = head_valid[0] && older0 && ((head_slice0 & available) != 8'd0);
  assign request1 = head_valid[1] && older1 && ((head_slice1 & available) != 8'd0);
  assign conflict = request0 && request1 && ((head_slice0 & head_slice1) != 8'd0);
  assign grant[0] = request0 && !(conflict && priority1);
  assign grant[1] = request1 && !(conflict && !priority1);

  // issue the marker behind every older write
  assign flush_issue = flush_pending && (flush_count0 == granted0) && (flush_count1 == granted1) && (available == 8'hff);

  // spend and return slice credits
  assign spend = ({8{grant[0]}} & head_slice0) | ({8{grant[1]}} & head_slice1) | {8{flush_issue}};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!rst_n) begin
        credit_count[k] <= SLICE_CREDITS;
      end else begin
        credit_count[k] <= credit_count[k] - {2'd0, spend[k]} + {2'd0, credit[k]};
      end
    end
  end

  // count grants, rotate priority, launch the marker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted0     <= 2'd0;
      granted1     <= 2'd0;
      priority1    <= 1'b0;
      marker_valid <= 1'b0;
    end else begin
      granted0     <= granted0 + {1'b0, grant[0]};
      granted1     <= granted1 + {1'b0, grant[1]};
      priority1    <= conflict ? !priority1 : priority1;
      marker_valid <= flush_issue;
    end
  end

  always_ff @(posedge clk) begin
    marker_buf <= flush_buf;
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

  // check one grant per slice, no write beside a marker and the credit range
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (grant != 2'b11) || ((head_slice0 & head_slice1) == 8'd0));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !flush_issue || (grant == 2'b00));

  for (genvar k = 0; k < 8; k++) begin : g_credit_check
    logic [2:0] count;
    assign count = credit_count[k];
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) count <= SLICE_CREDITS);
  end
`endif

endmodule
