// Tap equivalence miter

module tap_pair (
  input logic         mclk,
  input logic         rst_n,
  input logic         select0,
  input logic         launch0_half,
  input logic [5:0]   launch0_set,
  input logic [19:0]  launch0_tag,
  input logic [3:0]   launch0_buf,
  input logic [31:0]  launch0_be,
  input logic [255:0] launch0_data,
  input logic         select1,
  input logic         launch1_half,
  input logic [5:0]   launch1_set,
  input logic [19:0]  launch1_tag,
  input logic [3:0]   launch1_buf,
  input logic [31:0]  launch1_be,
  input logic [255:0] launch1_data,
  input logic         marker_valid,
  input logic [3:0]   marker_buf,
  input logic         wr_credit,
  input logic         fl_done,
  input logic         ev_full,
  input logic         ev_partial
);

  // Outputs of both copies
  logic         gold_wr_valid;
  logic         gold_wr_half;
  logic [5:0]   gold_wr_set;
  logic [19:0]  gold_wr_tag;
  logic [3:0]   gold_wr_buf;
  logic [31:0]  gold_wr_be;
  logic [255:0] gold_wr_data;
  logic         gold_fl_valid;
  logic [3:0]   gold_fl_buf;
  logic         gold_credit;
  logic         gold_done;
  logic         gold_full_event;
  logic         gold_partial_event;
  logic         mutant_wr_valid;
  logic         mutant_wr_half;
  logic [5:0]   mutant_wr_set;
  logic [19:0]  mutant_wr_tag;
  logic [3:0]   mutant_wr_buf;
  logic [31:0]  mutant_wr_be;
  logic [255:0] mutant_wr_data;
  logic         mutant_fl_valid;
  logic [3:0]   mutant_fl_buf;
  logic         mutant_credit;
  logic         mutant_done;
  logic         mutant_full_event;
  logic         mutant_partial_event;

  // Original tap
  wcc_xbar_tap u_gold (
    .clk           (mclk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .select0       (select0),
    .launch0_half  (launch0_half),
    .launch0_set   (launch0_set),
    .launch0_tag   (launch0_tag),
    .launch0_buf   (launch0_buf),
    .launch0_be    (launch0_be),
    .launch0_data  (launch0_data),
    .select1       (select1),
    .launch1_half  (launch1_half),
    .launch1_set   (launch1_set),
    .launch1_tag   (launch1_tag),
    .launch1_buf   (launch1_buf),
    .launch1_be    (launch1_be),
    .launch1_data  (launch1_data),
    .marker_valid  (marker_valid),
    .marker_buf    (marker_buf),
    .wr_valid      (gold_wr_valid),
    .wr_half       (gold_wr_half),
    .wr_set        (gold_wr_set),
    .wr_tag        (gold_wr_tag),
    .wr_buf        (gold_wr_buf),
    .wr_be         (gold_wr_be),
    .wr_data       (gold_wr_data),
    .fl_valid      (gold_fl_valid),
    .fl_buf        (gold_fl_buf),
    .wr_credit     (wr_credit),
    .fl_done       (fl_done),
    .ev_full       (ev_full),
    .ev_partial    (ev_partial),
    .credit        (gold_credit),
    .done          (gold_done),
    .full_event    (gold_full_event),
    .partial_event (gold_partial_event)
  );

  // Mutated tap
  wcc_xbar_tap_mutant u_mutant (
    .clk           (mclk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .select0       (select0),
    .launch0_half  (launch0_half),
    .launch0_set   (launch0_set),
    .launch0_tag   (launch0_tag),
    .launch0_buf   (launch0_buf),
    .launch0_be    (launch0_be),
    .launch0_data  (launch0_data),
    .select1       (select1),
    .launch1_half  (launch1_half),
    .launch1_set   (launch1_set),
    .launch1_tag   (launch1_tag),
    .launch1_buf   (launch1_buf),
    .launch1_be    (launch1_be),
    .launch1_data  (launch1_data),
    .marker_valid  (marker_valid),
    .marker_buf    (marker_buf),
    .wr_valid      (mutant_wr_valid),
    .wr_half       (mutant_wr_half),
    .wr_set        (mutant_wr_set),
    .wr_tag        (mutant_wr_tag),
    .wr_buf        (mutant_wr_buf),
    .wr_be         (mutant_wr_be),
    .wr_data       (mutant_wr_data),
    .fl_valid      (mutant_fl_valid),
    .fl_buf        (mutant_fl_buf),
    .wr_credit     (wr_credit),
    .fl_done       (fl_done),
    .ev_full       (ev_full),
    .ev_partial    (ev_partial),
    .credit        (mutant_credit),
    .done          (mutant_done),
    .full_event    (mutant_full_event),
    .partial_event (mutant_partial_event)
  );

  // Compare the valid flags and returns in every cycle
  always_comb begin
    assert (gold_wr_valid == mutant_wr_valid);
    assert (gold_fl_valid == mutant_fl_valid);
    assert (gold_credit == mutant_credit);
    assert (gold_done == mutant_done);
    assert (gold_full_event == mutant_full_event);
    assert (gold_partial_event == mutant_partial_event);
  end

  // Compare the write and marker pins whenever either valid is high
  // The slice proof idle_pins shows that the slice ignores these pins otherwise.
  always_comb begin
    if (gold_wr_valid || gold_fl_valid) begin
      assert (gold_wr_half == mutant_wr_half);
      assert (gold_wr_set == mutant_wr_set);
      assert (gold_wr_tag == mutant_wr_tag);
      assert (gold_wr_buf == mutant_wr_buf);
      assert (gold_wr_be == mutant_wr_be);
      assert (gold_wr_data == mutant_wr_data);
      assert (gold_fl_buf == mutant_fl_buf);
    end
  end

endmodule
