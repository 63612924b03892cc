// Slice input buffer

module wcc_slice_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // write and flush marker pins
  input  logic         wr_valid,
  input  logic         wr_half,
  input  logic [5:0]   wr_set,
  input  logic [19:0]  wr_tag,
  input  logic [3:0]   wr_buf,
  input  logic [255:0] wr_data,
  input  logic [31:0]  wr_be,
  input  logic         fl_valid,
  input  logic [3:0]   fl_buf,
  output logic         wr_credit,

  // S1 candidate, the buffer head or the pins when the buffer is empty
  input  logic         issue,
  output logic         candidate_valid,
  output logic         candidate_marker,
  output logic         candidate_half,
  output logic [5:0]   candidate_set,
  output logic [19:0]  candidate_tag,
  output logic [3:0]   candidate_buf,
  output logic [255:0] candidate_data,
  output logic [31:0]  candidate_be
);

  localparam int DEPTH = 4;

  logic         entry_marker [DEPTH];
  logic         entry_half [DEPTH];
  logic [5:0]   entry_set [DEPTH];
  logic [19:0]  entry_tag [DEPTH];
  logic [3:0]   entry_buf [DEPTH];
  logic [255:0] entry_data [DEPTH];
  logic [31:0]  entry_be [DEPTH];
  logic [1:0]   head;
  logic [1:0]   tail;
  logic [2:0]   count;

  // Merge the write and marker pins
  logic       pin_valid;
  logic [3:0] pin_buf;
  assign pin_valid = wr_valid | fl_valid;
  assign pin_buf = fl_valid ? fl_buf : wr_buf;

  // Bypass the buffer when it is empty
  logic empty;
  assign empty = (count == 3'd0);
  assign candidate_valid = ~empty | pin_valid;
  assign candidate_marker = empty ? fl_valid : entry_marker[head];
  assign candidate_half = empty ? wr_half : entry_half[head];
  assign candidate_set = empty ? wr_set : entry_set[head];
  assign candidate_tag = empty ? wr_tag : entry_tag[head];
  assign candidate_buf = empty ? pin_buf : entry_buf[head];
  assign candidate_data = empty ? wr_data : entry_data[head];
  assign candidate_be = empty ? wr_be : entry_be[head];

  // Queue what arrives and does not issue at once
  logic push;
  logic pop;
  assign push = pin_valid & ~(empty & issue);
  assign pop = ~empty & issue;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         entry_clock;
    logic         marker;
    logic         half;
    logic [5:0]   set;
    logic [19:0]  tag;
    logic [3:0]   buffer;
    logic [255:0] data;
    logic [31:0]  be;
    wcc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (tail == 2'(entry))),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      marker <= fl_valid;
      half <= wr_half;
      set <= wr_set;
      tag <= wr_tag;
      buffer <= pin_buf;
      data <= wr_data;
      be <= wr_be;
    end

    assign entry_marker[entry] = marker;
    assign entry_half[entry] = half;
    assign entry_set[entry] = set;
    assign entry_tag[entry] = tag;
    assign entry_buf[entry] = buffer;
    assign entry_data[entry] = data;
    assign entry_be[entry] = be;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      head <= head + {1'b0, pop};
      tail <= tail + {1'b0, push};
      count <= count + {2'b0, push} - {2'b0, pop};
    end
  end

  // Return one input credit per issued entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_credit <= 1'b0;
    end else begin
      wr_credit <= issue;
    end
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

  // The top never sends a write and a marker together, nor past its credits
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(wr_valid & fl_valid));

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(push & (count == 3'(DEPTH))));

  // Issue needs a candidate
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !issue || candidate_valid);
`endif

endmodule
