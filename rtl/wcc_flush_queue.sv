// Flush ordering queue

module wcc_flush_queue #(
  parameter int FLUSH_DEPTH = 16
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       enable,
  input  logic       stf_valid,
  input  logic [3:0] stf_buf,
  output logic       stf_ready,
  input  logic [1:0] write_accept,
  output logic       pending,
  output logic [3:0] pending_buf,
  output logic [1:0] pending_count0,
  output logic [1:0] pending_count1,
  input  logic       issue,
  input  logic [7:0] done,
  output logic       stf_ack,
  output logic [3:0] stf_ack_buf
);

  // size the pointers for a depth of 8 to 32
  localparam int INDEX_WIDTH = (FLUSH_DEPTH > 16) ? 5 : ((FLUSH_DEPTH > 8) ? 4 : 3);
  localparam int COUNT_WIDTH = INDEX_WIDTH + 1;
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(FLUSH_DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] DEPTH = COUNT_WIDTH'(FLUSH_DEPTH);

  logic [1:0]             accepted0;
  logic [1:0]             accepted1;
  logic [1:0]             accepted0_next;
  logic [1:0]             accepted1_next;
  logic                   push;
  logic                   leave;
  logic [INDEX_WIDTH-1:0] tail;
  logic [INDEX_WIDTH-1:0] head;
  logic [INDEX_WIDTH-1:0] issue_index;
  logic [INDEX_WIDTH-1:0] next_issue_index;
  logic [COUNT_WIDTH-1:0] occupancy;
  logic [COUNT_WIDTH-1:0] occupancy_next;
  logic                   next_exists;
  logic                   pending_load;
  logic                   pending_clk;

  logic [FLUSH_DEPTH-1:0] entry_valid;
  logic [FLUSH_DEPTH-1:0] entry_issued;
  logic [7:0]             entry_done   [FLUSH_DEPTH];
  logic [3:0]             entry_buf    [FLUSH_DEPTH];
  logic [1:0]             entry_count0 [FLUSH_DEPTH];
  logic [1:0]             entry_count1 [FLUSH_DEPTH];

  function automatic logic [INDEX_WIDTH-1:0] next_index(input logic [INDEX_WIDTH-1:0] index);
    return (index == LAST_INDEX) ? '0 : index + 1'b1;
  endfunction

  // count writes accepted per port, this cycle's included
  assign accepted0_next = accepted0 + {1'b0, write_accept[0]};
  assign accepted1_next = accepted1 + {1'b0, write_accept[1]};

  // accept a flush, release the oldest entry once every slice is done
  assign push = stf_valid && stf_ready;
  assign leave = entry_valid[head] && (entry_done[head] == 8'hff);
  assign occupancy_next = occupancy + {{(COUNT_WIDTH-1){1'b0}}, push} - {{(COUNT_WIDTH-1){1'b0}}, leave};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted0   <= 2'd0;
      accepted1   <= 2'd0;
      tail        <= '0;
      head        <= '0;
      issue_index <= '0;
      occupancy   <= '0;
      stf_ready   <= 1'b0;
      stf_ack     <= 1'b0;
      stf_ack_buf <= 4'd0;
    end else begin
      accepted0   <= accepted0_next;
      accepted1   <= accepted1_next;
      tail        <= push ? next_index(tail) : tail;
      head        <= leave ? next_index(head) : head;
      issue_index <= issue ? next_issue_index : issue_index;
      occupancy   <= occupancy_next;
      stf_ready   <= enable && (occupancy_next < DEPTH);
      stf_ack     <= leave;
      stf_ack_buf <= leave ? entry_buf[head] : 4'd0;
    end
  end

  // store the entries
  for (genvar i = 0; i < FLUSH_DEPTH; i++) begin : g_entry
    localparam int PREVIOUS = (i == 0) ? FLUSH_DEPTH - 1 : i - 1;

    logic       write;
    logic       at_head;
    logic [7:0] target;
    logic       entry_clk;
    logic       valid_q;
    logic       issued_q;
    logic [7:0] done_q;
    logic [3:0] buf_q;
    logic [1:0] count0_q;
    logic [1:0] count1_q;

    assign write = push && (tail == INDEX_WIDTH'(i));
    assign at_head = (head == INDEX_WIDTH'(i));

    // route each slice's done pulse to its oldest issued entry that lacks it
    assign target = {8{issued_q}} & ~done_q & ({8{at_head}} | entry_done[PREVIOUS]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q  <= 1'b0;
        issued_q <= 1'b0;
        done_q   <= 8'd0;
      end else if (write) begin
        valid_q  <= 1'b1;
        issued_q <= 1'b0;
        done_q   <= 8'd0;
      end else begin
        valid_q  <= valid_q && !(leave && at_head);
        issued_q <= issued_q || (issue && (issue_index == INDEX_WIDTH'(i)));
        done_q   <= done_q | (done & target);
      end
    end

    // record the buffer ID and the write counts
    wcc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      buf_q    <= stf_buf;
      count0_q <= accepted0_next;
      count1_q <= accepted1_next;
    end

    assign entry_valid[i] = valid_q;
    assign entry_issued[i] = issued_q;
    assign entry_done[i] = done_q;
    assign entry_buf[i] = buf_q;
    assign entry_count0[i] = count0_q;
    assign entry_count1[i] = count1_q;
  end

  // keep a copy of the oldest unissued flush for the arbiter
  assign next_issue_index = next_index(issue_index);
  assign next_exists = entry_valid[next_issue_index] && !entry_issued[next_issue_index];
  assign pending_load = issue || (!pending && push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= issue ? (next_exists || push) : (pending || push);
    end
  end

  wcc_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_load),
    .test_enable (scan_en),
    .gclk        (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_buf    <= (issue && next_exists) ? entry_buf[next_issue_index] : stf_buf;
    pending_count0 <= (issue && next_exists) ? entry_count0[next_issue_index] : accepted0_next;
    pending_count1 <= (issue && next_exists) ? entry_count1[next_issue_index] : accepted1_next;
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

  // check the issue index against the pending copy and the tail
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !issue || pending);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) pending || (issue_index == tail));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !push || !entry_valid[tail]);
`endif

endmodule
