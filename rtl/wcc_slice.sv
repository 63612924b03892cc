// Write-combining cache slice

module wcc_slice (
  input  logic         mclk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // write and flush marker in
  input  logic         wr_valid,
  input  logic         wr_half,
  input  logic [5:0]   wr_set,
  input  logic [19:0]  wr_tag,
  input  logic [3:0]   wr_buf,
  input  logic [255:0] wr_data,
  input  logic [31:0]  wr_be,
  output logic         wr_credit,
  input  logic         fl_valid,
  input  logic [3:0]   fl_buf,
  output logic         fl_done,

  // drain out
  output logic         dr_valid,
  output logic [25:0]  dr_addr,
  output logic [511:0] dr_data,
  output logic [63:0]  dr_mask,
  input  logic         dr_credit,

  // settings and events
  input  logic         cfg_one_way,
  output logic         ev_full,
  output logic         ev_partial
);

  // Leave the scan outputs to chain stitching
  assign scan_out = 4'b0;

  // S1 candidate
  logic         candidate_valid;
  logic         candidate_marker;
  logic         candidate_half;
  logic [5:0]   candidate_set;
  logic [19:0]  candidate_tag;
  logic [3:0]   candidate_buf;
  logic [255:0] candidate_data;
  logic [31:0]  candidate_be;
  logic         issue_input;
  logic         issue_drain;
  logic         drain_way;
  logic [5:0]   drain_set;
  logic [5:0]   s1_set;

  // S2 operation
  logic            s2_write;
  logic            s2_marker;
  logic            s2_drain;
  logic [3:0]      s2_buf;
  logic            alloc_valid;
  logic            alloc_way;
  logic [1:0]      way_valid;
  logic [1:0]      way_pending;
  logic [1:0][3:0] way_buf;
  logic [127:0]    mark_lines;

  // S3 operation
  logic         s3_write;
  logic         s3_marker;
  logic         s3_drain;
  logic         s3_victim;
  logic         s3_write_through;
  logic         s3_mask_write;
  logic         s3_way;
  logic [5:0]   s3_set;
  logic [19:0]  s3_tag;
  logic [19:0]  s3_old_tag;
  logic [2:0]   merge_select;
  logic [2:0]   stored_select;
  logic         s3_full;
  logic [63:0]  s3_stored;
  logic [63:0]  s3_enables;
  logic         s3_half;
  logic [255:0] s3_data;

  // S4 line
  logic         s4_mask_write;
  logic         s4_way;
  logic [63:0]  s4_mask;

  // line released by a full-line read
  logic         read_free;
  logic         read_free_way;
  logic [5:0]   read_free_set;

  // macro pins
  logic         tag_read_enable;
  logic [5:0]   tag_read_addr;
  logic [63:0]  tag_read_data;
  logic         tag_write_enable;
  logic [5:0]   tag_write_addr;
  logic [63:0]  tag_write_data;
  logic         mask_read_enable;
  logic [6:0]   mask_read_addr;
  logic [63:0]  mask_read_data;
  logic         mask_write_enable;
  logic [6:0]   mask_write_addr;
  logic [63:0]  mask_write_data;
  logic         data_read_enable;
  logic [6:0]   data_read_addr;
  logic [511:0] data_read_data;
  logic [7:0]   data_write_enable;
  logic [6:0]   data_write_addr;
  logic [255:0] data_write_data;
  logic [255:0] data_write_mask;

  // Input buffer
  wcc_slice_in u_input (
    .clk              (mclk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .wr_valid         (wr_valid),
    .wr_half          (wr_half),
    .wr_set           (wr_set),
    .wr_tag           (wr_tag),
    .wr_buf           (wr_buf),
    .wr_data          (wr_data),
    .wr_be            (wr_be),
    .fl_valid         (fl_valid),
    .fl_buf           (fl_buf),
    .wr_credit        (wr_credit),
    .issue            (issue_input),
    .candidate_valid  (candidate_valid),
    .candidate_marker (candidate_marker),
    .candidate_half   (candidate_half),
    .candidate_set    (candidate_set),
    .candidate_tag    (candidate_tag),
    .candidate_buf    (candidate_buf),
    .candidate_data   (candidate_data),
    .candidate_be     (candidate_be)
  );

  // Register the allocation setting
  // The setting comes from the register block at the west end of the row, so it gets a full
  // cycle to arrive and takes effect one cycle later.
  logic one_way;

  always_ff @(posedge mclk) begin
    if (!rst_n) begin
      one_way <= 1'b0;
    end else begin
      one_way <= cfg_one_way;
    end
  end

  // Lookup
  wcc_lookup u_lookup (
    .clk              (mclk),
    .rst_n            (rst_n),
    .cfg_one_way      (one_way),
    .issue_input      (issue_input),
    .issue_drain      (issue_drain),
    .candidate_marker (candidate_marker),
    .candidate_set    (candidate_set),
    .candidate_tag    (candidate_tag),
    .candidate_buf    (candidate_buf),
    .drain_way        (drain_way),
    .drain_set        (drain_set),
    .s1_set           (s1_set),
    .tag_read_enable  (tag_read_enable),
    .tag_read_addr    (tag_read_addr),
    .tag_read_data    (tag_read_data),
    .tag_write_enable (tag_write_enable),
    .tag_write_addr   (tag_write_addr),
    .tag_write_data   (tag_write_data),
    .way_valid        (way_valid),
    .way_pending      (way_pending),
    .way_buf          (way_buf),
    .mask_read_enable (mask_read_enable),
    .mask_read_addr   (mask_read_addr),
    .s3_full          (s3_full),
    .s4_mask_write    (s4_mask_write),
    .s4_way           (s4_way),
    .s2_write         (s2_write),
    .s2_marker        (s2_marker),
    .s2_drain         (s2_drain),
    .s2_buf           (s2_buf),
    .alloc_valid      (alloc_valid),
    .alloc_way        (alloc_way),
    .s3_write         (s3_write),
    .s3_marker        (s3_marker),
    .s3_drain         (s3_drain),
    .s3_victim        (s3_victim),
    .s3_write_through (s3_write_through),
    .s3_mask_write    (s3_mask_write),
    .s3_way           (s3_way),
    .s3_set           (s3_set),
    .s3_tag           (s3_tag),
    .s3_old_tag       (s3_old_tag),
    .merge_select     (merge_select),
    .stored_select    (stored_select)
  );

  // Line state
  wcc_line_state u_line_state (
    .clk           (mclk),
    .rst_n         (rst_n),
    .read_set      (s1_set),
    .way_valid     (way_valid),
    .way_pending   (way_pending),
    .way_buf       (way_buf),
    .alloc_valid   (alloc_valid),
    .alloc_way     (alloc_way),
    .alloc_buf     (s2_buf),
    .mark_valid    (s2_marker),
    .mark_buf      (s2_buf),
    .mark_lines    (mark_lines),
    .full_valid    (s3_full),
    .drain_free    (s3_drain),
    .s3_way        (s3_way),
    .s3_set        (s3_set),
    .read_free     (read_free),
    .read_free_way (read_free_way),
    .read_free_set (read_free_set)
  );

  // Merge
  wcc_merge u_merge (
    .clk               (mclk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .issue_write       (issue_input & ~candidate_marker),
    .candidate_half    (candidate_half),
    .candidate_be      (candidate_be),
    .candidate_data    (candidate_data),
    .s2_write          (s2_write),
    .s3_mask_write     (s3_mask_write),
    .s3_drain          (s3_drain),
    .s3_way            (s3_way),
    .s3_set            (s3_set),
    .merge_select      (merge_select),
    .stored_select     (stored_select),
    .mask_read_data    (mask_read_data),
    .mask_write_enable (mask_write_enable),
    .mask_write_addr   (mask_write_addr),
    .mask_write_data   (mask_write_data),
    .data_write_enable (data_write_enable),
    .data_write_addr   (data_write_addr),
    .data_write_data   (data_write_data),
    .data_write_mask   (data_write_mask),
    .s3_full           (s3_full),
    .s3_stored         (s3_stored),
    .s3_enables        (s3_enables),
    .s3_half           (s3_half),
    .s3_data           (s3_data),
    .s4_mask_write     (s4_mask_write),
    .s4_way            (s4_way),
    .s4_mask           (s4_mask)
  );

  // Drain
  wcc_drain u_drain (
    .clk              (mclk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .candidate_valid  (candidate_valid),
    .candidate_marker (candidate_marker),
    .issue_input      (issue_input),
    .issue_drain      (issue_drain),
    .drain_way        (drain_way),
    .drain_set        (drain_set),
    .s2_write         (s2_write),
    .s2_marker        (s2_marker),
    .s2_drain         (s2_drain),
    .mark_lines       (mark_lines),
    .s3_write         (s3_write),
    .s3_marker        (s3_marker),
    .s3_drain         (s3_drain),
    .s3_victim        (s3_victim),
    .s3_write_through (s3_write_through),
    .s3_full          (s3_full),
    .s3_way           (s3_way),
    .s3_set           (s3_set),
    .s3_tag           (s3_tag),
    .s3_old_tag       (s3_old_tag),
    .s3_stored        (s3_stored),
    .s3_enables       (s3_enables),
    .s3_half          (s3_half),
    .s3_data          (s3_data),
    .s4_mask          (s4_mask),
    .data_read_enable (data_read_enable),
    .data_read_addr   (data_read_addr),
    .data_read_data   (data_read_data),
    .read_free        (read_free),
    .read_free_way    (read_free_way),
    .read_free_set    (read_free_set),
    .dr_valid         (dr_valid),
    .dr_addr          (dr_addr),
    .dr_data          (dr_data),
    .dr_mask          (dr_mask),
    .dr_credit        (dr_credit),
    .fl_done          (fl_done),
    .ev_full          (ev_full),
    .ev_partial       (ev_partial)
  );

  // Tag macro
  wcc_sram_64x64 u_tag (
    .clk          (mclk),
    .read_enable  (tag_read_enable),
    .read_addr    (tag_read_addr),
    .read_data    (tag_read_data),
    .write_enable (tag_write_enable),
    .write_addr   (tag_write_addr),
    .write_data   (tag_write_data),
    .write_mask   ({64{1'b1}})
  );

  // Mask macro
  wcc_sram_128x64 u_mask (
    .clk          (mclk),
    .read_enable  (mask_read_enable),
    .read_addr    (mask_read_addr),
    .read_data    (mask_read_data),
    .write_enable (mask_write_enable),
    .write_addr   (mask_write_addr),
    .write_data   (mask_write_data),
    .write_mask   ({64{1'b1}})
  );

  // Data macros, bytes 8k to 8k+7 of the line in Dk
  wcc_sram_128x64 u_data0 (
    .clk          (mclk),
    .read_enable  (data_read_enable),
    .read_addr    (data_read_addr),
    .read_data    (data_read_data[63:0]),
    .write_enable (data_write_enable[0]),
    .write_addr   (data_write_addr),
    .write_data   (data_write_data[63:0]),
    .write_mask   (data_write_mask[63:0])
  );

  wcc_sram_128x64 u_data1 (
    .clk          (mclk),
    .read_enable  (data_read_enable),
    .read_addr    (data_read_addr),
    .read_data    (data_read_data[127:64]),
    .write_enable (data_write_enable[1]),
    .write_addr   (data_write_addr),
    .write_data   (data_write_data[127:64]),
    .write_mask   (data_write_mask[127:64])
  );

  wcc_sram_128x64 u_data2 (
    .clk          (mclk),
    .read_enable  (data_read_enable),
    .read_addr    (data_read_addr),
    .read_data    (data_read_data[191:128]),
    .write_enable (data_write_enable[2]),
    .write_addr   (data_write_addr),
    .write_data   (data_write_data[191:128]),
    .write_mask   (data_write_mask[191:128])
  );

  wcc_sram_128x64 u_data3 (
    .clk          (mclk),
    .read_enable  (data_read_enable),
    .read_addr    (data_read_addr),
    .read_data    (data_read_data[255:192]),
    .write_enable (data_write_enable[3]),
    .write_addr   (data_write_addr),
    .write_data   (data_write_data[255:192]),
    .write_mask   (data_write_mask[255:192])
  );

  wcc_sram_128x64 u_data4 (
    .clk          (mclk),
    .read_enable  (data_read_enable),
    .read_addr    (data_read_addr),
    .read_data    (data_read_data[319:256]),
    .write_enable (data_write_enable[4]),
    .write_addr   (data_write_addr),
    .write_data   (data_write_data[63:0]),
    .write_mask   (data_write_mask[63:0])
  );

  wcc_sram_128x64 u_data5 (
    .clk          (mclk),
    .read_enable  (data_read_enable),
    .read_addr    (data_read_addr),
    .read_data    (data_read_data[383:320]),
    .write_enable (data_write_enable[5]),
    .write_addr   (data_write_addr),
    .write_data   (data_write_data[127:64]),
    .write_mask   (data_write_mask[127:64])
  );

  wcc_sram_128x64 u_data6 (
    .clk          (mclk),
    .read_enable  (data_read_enable),
    .read_addr    (data_read_addr),
    .read_data    (data_read_data[447:384]),
    .write_enable (data_write_enable[6]),
    .write_addr   (data_write_addr),
    .write_data   (data_write_data[191:128]),
    .write_mask   (data_write_mask[191:128])
  );

  wcc_sram_128x64 u_data7 (
    .clk          (mclk),
    .read_enable  (data_read_enable),
    .read_addr    (data_read_addr),
    .read_data    (data_read_data[511:448]),
    .write_enable (data_write_enable[7]),
    .write_addr   (data_write_addr),
    .write_data   (data_write_data[255:192]),
    .write_mask   (data_write_mask[255:192])
  );

  // Assertions, for simulation only. They wait for the slice's first reset: the top's two
  // reset pipeline stages to the slice have no reset of their own, so rst_n is unknown for
  // the first two mclk edges after power-up (specification, section Resets).
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;
  always @(posedge mclk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A write issued in S1 writes its data macros at the end of S3, unless it writes through
  assert property (@(posedge mclk) disable iff (!rst_n || !reset_seen)
    (s3_write & ~s3_write_through) == ((data_write_enable != 8'b0) & $past(issue_input & ~candidate_marker, 2)));
`endif

endmodule
