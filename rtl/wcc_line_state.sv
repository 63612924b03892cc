// Line state flops

module wcc_line_state (
  input  logic            clk,
  input  logic            rst_n,

  // S1 set, read in S2
  input  logic [5:0]      read_set,
  output logic [1:0]      way_valid,
  output logic [1:0]      way_pending,
  output logic [1:0][3:0] way_buf,

  // S2 allocation
  input  logic            alloc_valid,
  input  logic            alloc_way,
  input  logic [3:0]      alloc_buf,

  // S2 flush marker
  input  logic            mark_valid,
  input  logic [3:0]      mark_buf,
  output logic [127:0]    mark_lines,

  // S3 full line and drain read
  input  logic            full_valid,
  input  logic            drain_free,
  input  logic            s3_way,
  input  logic [5:0]      s3_set,

  // line released by a full-line read
  input  logic            read_free,
  input  logic            read_free_way,
  input  logic [5:0]      read_free_set
);

  logic [127:0]      valid;
  logic [127:0]      pending;
  logic [127:0][3:0] line_buf;
  logic [63:0]       set_select;

  // Decode the S1 set into a one-hot S2 select
  always_ff @(posedge clk) begin
    for (int set = 0; set < 64; set++) begin
      set_select[set] <= (read_set == 6'(set));
    end
  end

  // Read both ways of the S2 set
  always_comb begin
    way_valid = 2'b0;
    way_pending = 2'b0;
    way_buf = '0;
    for (int way = 0; way < 2; way++) begin
      for (int set = 0; set < 64; set++) begin
        way_valid[way] = way_valid[way] | (valid[64*way + set] & set_select[set]);
        way_pending[way] = way_pending[way] | (pending[64*way + set] & set_select[set]);
        way_buf[way] = way_buf[way] | (line_buf[64*way + set] & {4{set_select[set]}});
      end
    end
  end

  // Decode the updates of this edge
  logic [127:0] alloc_lines;
  logic [127:0] s3_lines;
  logic [127:0] full_lines;
  logic [127:0] free_lines;
  logic [127:0] read_lines;
  for (genvar line = 0; line < 128; line++) begin : g_decode
    localparam logic       WAY = 1'(line / 64);
    localparam logic [5:0] SET = 6'(line % 64);
    assign alloc_lines[line] = alloc_valid & (alloc_way == WAY) & set_select[SET];
    assign s3_lines[line] = (s3_way == WAY) & (s3_set == SET);
    assign read_lines[line] = read_free & (read_free_way == WAY) & (read_free_set == SET);
  end
  assign full_lines = s3_lines & {128{full_valid}};
  assign free_lines = (s3_lines & {128{drain_free}}) | read_lines;

  // Mark the open lines of the marker's buffer, less the line that S3 makes full
  always_comb begin
    for (int line = 0; line < 128; line++) begin
      mark_lines[line] = mark_valid & valid[line] & ~pending[line] & (line_buf[line] == mark_buf) & ~full_lines[line];
    end
  end

  // Update valid and pending
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      pending <= '0;
    end else begin
      valid <= alloc_lines | (valid & ~free_lines);
      pending <= ~alloc_lines & ~free_lines & (pending | mark_lines | full_lines);
    end
  end

  // Record the buffer of each new line, qualified by its valid flag
  always_ff @(posedge clk) begin
    for (int line = 0; line < 128; line++) begin
      if (alloc_lines[line]) begin
        line_buf[line] <= alloc_buf;
      end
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

  // Pending implies valid
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (pending & ~valid) == 128'b0);

  // Two updates never touch one line at one edge
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    ((alloc_lines & (mark_lines | full_lines | free_lines)) == 128'b0)
    && ((mark_lines & (full_lines | free_lines)) == 128'b0)
    && ((full_lines & free_lines) == 128'b0)
    && ((s3_lines & {128{drain_free}} & read_lines) == 128'b0));

  // Only pending lines are released
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (free_lines & ~pending) == 128'b0);
`endif

endmodule
