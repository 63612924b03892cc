// Top reset timing of the slice input credit

module top_reset (
  input logic         mclk,
  input logic         hclk,
  input logic         mrst_n,
  input logic         hrst_n,
  input logic [35:0]  scan_in,
  input logic         st0_valid,
  input logic [34:0]  st0_addr,
  input logic [255:0] st0_data,
  input logic [31:0]  st0_be,
  input logic [3:0]   st0_buf,
  input logic         st1_valid,
  input logic [34:0]  st1_addr,
  input logic [255:0] st1_data,
  input logic [31:0]  st1_be,
  input logic [3:0]   st1_buf,
  input logic         stf_valid,
  input logic [3:0]   stf_buf,
  input logic [7:0]   dr_credit,
  input logic         ahb_hsel,
  input logic [11:0]  ahb_haddr,
  input logic [1:0]   ahb_htrans,
  input logic         ahb_hwrite,
  input logic [2:0]   ahb_hsize,
  input logic [2:0]   ahb_hburst,
  input logic [3:0]   ahb_hprot,
  input logic [31:0]  ahb_hwdata,
  input logic         ahb_hready
);

  // Top with its slices as boxes, in the functional mode
  wcc_top u_top (
    .mclk       (mclk),
    .hclk       (hclk),
    .mrst_n     (mrst_n),
    .hrst_n     (hrst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (scan_in),
    .st0_valid  (st0_valid),
    .st0_addr   (st0_addr),
    .st0_data   (st0_data),
    .st0_be     (st0_be),
    .st0_buf    (st0_buf),
    .st1_valid  (st1_valid),
    .st1_addr   (st1_addr),
    .st1_data   (st1_data),
    .st1_be     (st1_be),
    .st1_buf    (st1_buf),
    .stf_valid  (stf_valid),
    .stf_buf    (stf_buf),
    .dr0_credit (dr_credit[0]),
    .dr1_credit (dr_credit[1]),
    .dr2_credit (dr_credit[2]),
    .dr3_credit (dr_credit[3]),
    .dr4_credit (dr_credit[4]),
    .dr5_credit (dr_credit[5]),
    .dr6_credit (dr_credit[6]),
    .dr7_credit (dr_credit[7]),
    .ahb_hsel   (ahb_hsel),
    .ahb_haddr  (ahb_haddr),
    .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite),
    .ahb_hsize  (ahb_hsize),
    .ahb_hburst (ahb_hburst),
    .ahb_hprot  (ahb_hprot),
    .ahb_hwdata (ahb_hwdata),
    .ahb_hready (ahb_hready)
  );

  // Hold mrst_n low for the specification's minimum of 8 mclk cycles once it falls
  logic [3:0] low_cycles = 4'd0;
  always_ff @(posedge mclk) begin
    if (mrst_n) begin
      low_cycles <= 4'd0;
    end else if (low_cycles != 4'd15) begin
      low_cycles <= low_cycles + 4'd1;
    end
  end

  always_comb begin
    if (low_cycles != 4'd0 && low_cycles < 4'd8) begin
      assume (!mrst_n);
    end
  end

  // Check each slice's reset against its tap
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    logic reset_q = 1'b0;
    logic reset_qq = 1'b0;
    always_ff @(posedge mclk) begin
      reset_q <= !u_top.slice_reset_n[slice];
      reset_qq <= reset_q;
    end

    // Keep the slice's pins idle while the slice is in reset
    always_comb begin
      if (!u_top.slice_reset_n[slice]) begin
        assert (!u_top.slice_wr_valid[slice] && !u_top.slice_fl_valid[slice]);
      end
    end

    // Hold the tap in reset in the cycle after the slice's first reset edge
    // The tap's credit flop samples the slice's wr_credit at the next edge, so it drops
    // the one value in which the mutant differs.
    always_comb begin
      if (reset_q && !reset_qq) begin
        assert (!u_top.mclk_reset_n);
      end
    end
  end

endmodule
