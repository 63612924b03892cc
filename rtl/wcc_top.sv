// Write-combining cache top level

module wcc_top #(
  parameter int FLUSH_DEPTH = 8
) (
  input  logic         mclk,
  input  logic         hclk,
  input  logic         mrst_n,
  input  logic         hrst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,
  input  logic         st0_valid,
  output logic         st0_ready,
  input  logic [34:0]  st0_addr,
  input  logic [255:0] st0_data,
  input  logic [31:0]  st0_be,
  input  logic [3:0]   st0_buf,
  input  logic         st1_valid,
  output logic         st1_ready,
  input  logic [34:0]  st1_addr,
  input  logic [255:0] st1_data,
  input  logic [31:0]  st1_be,
  input  logic [3:0]   st1_buf,
  input  logic         stf_valid,
  input  logic [3:0]   stf_buf,
  output logic         stf_ready,
  output logic         stf_ack,
  output logic [3:0]   stf_ack_buf,
  output logic         dr0_valid,
  output logic [25:0]  dr0_addr,
  output logic [511:0] dr0_data,
  output logic [63:0]  dr0_mask,
  input  logic         dr0_credit,
  output logic         dr1_valid,
  output logic [25:0]  dr1_addr,
  output logic [511:0] dr1_data,
  output logic [63:0]  dr1_mask,
  input  logic         dr1_credit,
  output logic         dr2_valid,
  output logic [25:0]  dr2_addr,
  output logic [511:0] dr2_data,
  output logic [63:0]  dr2_mask,
  input  logic         dr2_credit,
  output logic         dr3_valid,
  output logic [25:0]  dr3_addr,
  output logic [511:0] dr3_data,
  output logic [63:0]  dr3_mask,
  input  logic         dr3_credit,
  output logic         dr4_valid,
  output logic [25:0]  dr4_addr,
  output logic [511:0] dr4_data,
  output logic [63:0]  dr4_mask,
  input  logic         dr4_credit,
  output logic         dr5_valid,
  output logic [25:0]  dr5_addr,
  output logic [511:0] dr5_data,
  output logic [63:0]  dr5_mask,
  input  logic         dr5_credit,
  output logic         dr6_valid,
  output logic [25:0]  dr6_addr,
  output logic [511:0] dr6_data,
  output logic [63:0]  dr6_mask,
  input  logic         dr6_credit,
  output logic         dr7_valid,
  output logic [25:0]  dr7_addr,
  output logic [511:0] dr7_data,
  output logic [63:0]  dr7_mask,
  input  logic         dr7_credit,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp
);

  logic         mclk_reset_n;
  logic         hclk_reset_n;
  logic [7:0]   slice_reset_early_n;
  logic [7:0]   slice_reset_n;
  logic         mclk_running_q;
  logic         mclk_running;

  logic         ctrl_enable;
  logic         ctrl_one_way;
  logic         ctrl_write;
  logic         settings_busy;
  logic         settings_valid;
  logic         cfg_enable;
  logic         cfg_one_way;
  logic         port_enable;

  logic [1:0]   write_accept;
  logic [1:0]   write_event;
  logic [1:0]   head_valid;
  logic [7:0]   head_slice0;
  logic [7:0]   head_slice1;
  logic [1:0]   grant;
  logic [7:0]   launch0_slice;
  logic         launch0_half;
  logic [5:0]   launch0_set;
  logic [19:0]  launch0_tag;
  logic [3:0]   launch0_buf;
  logic [31:0]  launch0_be;
  logic [255:0] launch0_data;
  logic [7:0]   launch1_slice;
  logic         launch1_half;
  logic [5:0]   launch1_set;
  logic [19:0]  launch1_tag;
  logic [3:0]   launch1_buf;
  logic [31:0]  launch1_be;
  logic [255:0] launch1_data;

  logic         flush_pending;
  logic [3:0]   flush_buf;
  logic [1:0]   flush_count0;
  logic [1:0]   flush_count1;
  logic         flush_issue;
  logic         marker_valid;
  logic [3:0]   marker_buf;

  logic         slice_wr_valid  [8];
  logic         slice_wr_half   [8];
  logic [5:0]   slice_wr_set    [8];
  logic [19:0]  slice_wr_tag    [8];
  logic [3:0]   slice_wr_buf    [8];
  logic [31:0]  slice_wr_be     [8];
  logic [255:0] slice_wr_data   [8];
  logic         slice_fl_valid  [8];
  logic [3:0]   slice_fl_buf    [8];
  logic [7:0]   slice_wr_credit;
  logic [7:0]   slice_fl_done;
  logic [7:0]   slice_ev_full;
  logic [7:0]   slice_ev_partial;
  logic [7:0]   tap_credit;
  logic [7:0]   tap_done;
  logic [7:0]   tap_full;
  logic [7:0]   tap_partial;

  logic [31:0]  count_writes;
  logic [31:0]  count_full_drains;
  logic [31:0]  count_partial_drains;
  logic [31:0]  count_flushes;

  // synchronize the resets
  wcc_reset_sync u_mclk_reset_sync (
    .clk       (mclk),
    .rst_in_n  (mrst_n),
    .test_mode (test_mode),
    .rst_out_n (mclk_reset_n)
  );

  wcc_reset_sync u_hclk_reset_sync (
    .clk       (hclk),
    .rst_in_n  (hrst_n),
    .test_mode (test_mode),
    .rst_out_n (hclk_reset_n)
  );

  // pipeline the mclk reset to every slice through two stages
  always_ff @(posedge mclk) begin
    slice_reset_early_n <= {8{mclk_reset_n}};
    slice_reset_n       <= slice_reset_early_n;
  end

  // show the mclk reset in hclk
  always_ff @(posedge mclk) begin
    if (!mclk_reset_n) begin
      mclk_running_q <= 1'b0;
    end else begin
      mclk_running_q <= 1'b1;
    end
  end

  wcc_sync u_mclk_running_sync (
    .clk (hclk),
    .d   (mclk_running_q),
    .q   (mclk_running)
  );

  // register block
  wcc_ahb_regs #(
    .FLUSH_DEPTH (FLUSH_DEPTH)
  ) u_ahb_regs (
    .clk            (hclk),
    .rst_n          (hclk_reset_n),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr[11:2]),
    .htrans_active  (ahb_htrans[1]),
    .hwrite         (ahb_hwrite),
    .hwdata         (ahb_hwdata[1:0]),
    .hready         (ahb_hready),
    .hreadyout      (ahb_hreadyout),
    .hrdata         (ahb_hrdata),
    .ctrl_enable    (ctrl_enable),
    .ctrl_one_way   (ctrl_one_way),
    .ctrl_write     (ctrl_write),
    .settings_busy  (settings_busy),
    .mclk_running   (mclk_running),
    .writes         (count_writes),
    .full_drains    (count_full_drains),
    .partial_drains (count_partial_drains),
    .flushes        (count_flushes)
  );

  // The response is always OKAY, so it is a constant rather than a register.
  assign ahb_hresp = 1'b0;

  // settings into mclk
  wcc_cdc_settings u_cdc_settings (
    .hclk           (hclk),
    .hclk_rst_n     (hclk_reset_n),
    .mclk           (mclk),
    .mclk_rst_n     (mclk_reset_n),
    .scan_en        (scan_en),
    .ctrl_enable    (ctrl_enable),
    .ctrl_one_way   (ctrl_one_way),
    .ctrl_write     (ctrl_write),
    .mclk_running   (mclk_running),
    .busy           (settings_busy),
    .settings_valid (settings_valid),
    .cfg_enable     (cfg_enable),
    .cfg_one_way    (cfg_one_way)
  );

  // accept only once settings have arrived and enable the ports
  assign port_enable = settings_valid && cfg_enable;

  // counters into hclk
  wcc_cdc_counters u_cdc_counters (
    .mclk           (mclk),
    .mclk_rst_n     (mclk_reset_n),
    .hclk           (hclk),
    .hclk_rst_n     (hclk_reset_n),
    .scan_en        (scan_en),
    .mclk_running   (mclk_running),
    .write_events   (write_event),
    .full_events    (tap_full),
    .partial_events (tap_partial),
    .flush_event    (stf_ack),
    .writes         (count_writes),
    .full_drains    (count_full_drains),
    .partial_drains (count_partial_drains),
    .flushes        (count_flushes)
  );

  // stream port 0
  wcc_port u_port0 (
    .clk          (mclk),
    .rst_n        (mclk_reset_n),
    .scan_en      (scan_en),
    .enable       (port_enable),
    .st_valid     (st0_valid),
    .st_ready     (st0_ready),
    .st_addr      (st0_addr[34:5]),
    .st_data      (st0_data),
    .st_be        (st0_be),
    .st_buf       (st0_buf),
    .accept       (write_accept[0]),
    .accept_event (write_event[0]),
    .head_valid   (head_valid[0]),
    .head_slice   (head_slice0),
    .grant        (grant[0]),
    .launch_slice (launch0_slice),
    .launch_half  (launch0_half),
    .launch_set   (launch0_set),
    .launch_tag   (launch0_tag),
    .launch_buf   (launch0_buf),
    .launch_be    (launch0_be),
    .launch_data  (launch0_data)
  );

  // stream port 1
  wcc_port u_port1 (
    .clk          (mclk),
    .rst_n        (mclk_reset_n),
    .scan_en      (scan_en),
    .enable       (port_enable),
    .st_valid     (st1_valid),
    .st_ready     (st1_ready),
    .st_addr      (st1_addr[34:5]),
    .st_data      (st1_data),
    .st_be        (st1_be),
    .st_buf       (st1_buf),
    .accept       (write_accept[1]),
    .accept_event (write_event[1]),
    .head_valid   (head_valid[1]),
    .head_slice   (head_slice1),
    .grant        (grant[1]),
    .launch_slice (launch1_slice),
    .launch_half  (launch1_half),
    .launch_set   (launch1_set),
    .launch_tag   (launch1_tag),
    .launch_buf   (launch1_buf),
    .launch_be    (launch1_be),
    .launch_data  (launch1_data)
  );

  // arbiter
  wcc_xbar_arb u_xbar_arb (
    .clk           (mclk),
    .rst_n         (mclk_reset_n),
    .head_valid    (head_valid),
    .head_slice0   (head_slice0),
    .head_slice1   (head_slice1),
    .credit        (tap_credit),
    .flush_pending (flush_pending),
    .flush_buf     (flush_buf),
    .flush_count0  (flush_count0),
    .flush_count1  (flush_count1),
    .grant         (grant),
    .flush_issue   (flush_issue),
    .marker_valid  (marker_valid),
    .marker_buf    (marker_buf)
  );

  // flush queue
  wcc_flush_queue #(
    .FLUSH_DEPTH (FLUSH_DEPTH)
  ) u_flush_queue (
    .clk            (mclk),
    .rst_n          (mclk_reset_n),
    .scan_en        (scan_en),
    .enable         (port_enable),
    .stf_valid      (stf_valid),
    .stf_buf        (stf_buf),
    .stf_ready      (stf_ready),
    .write_accept   (write_accept),
    .pending        (flush_pending),
    .pending_buf    (flush_buf),
    .pending_count0 (flush_count0),
    .pending_count1 (flush_count1),
    .issue          (flush_issue),
    .done           (tap_done),
    .stf_ack        (stf_ack),
    .stf_ack_buf    (stf_ack_buf)
  );

  // tap above slice 0
  wcc_xbar_tap u_tap0 (
    .clk           (mclk),
    .rst_n         (mclk_reset_n),
    .scan_en       (scan_en),
    .select0       (launch0_slice[0]),
    .launch0_half  (launch0_half),
    .launch0_set   (launch0_set),
    .launch0_tag   (launch0_tag),
    .launch0_buf   (launch0_buf),
    .launch0_be    (launch0_be),
    .launch0_data  (launch0_data),
    .select1       (launch1_slice[0]),
    .launch1_half  (launch1_half),
    .launch1_set   (launch1_set),
    .launch1_tag   (launch1_tag),
    .launch1_buf   (launch1_buf),
    .launch1_be    (launch1_be),
    .launch1_data  (launch1_data),
    .marker_valid  (marker_valid),
    .marker_buf    (marker_buf),
    .wr_valid      (slice_wr_valid[0]),
    .wr_half       (slice_wr_half[0]),
    .wr_set        (slice_wr_set[0]),
    .wr_tag        (slice_wr_tag[0]),
    .wr_buf        (slice_wr_buf[0]),
    .wr_be         (slice_wr_be[0]),
    .wr_data       (slice_wr_data[0]),
    .fl_valid      (slice_fl_valid[0]),
    .fl_buf        (slice_fl_buf[0]),
    .wr_credit     (slice_wr_credit[0]),
    .fl_done       (slice_fl_done[0]),
    .ev_full       (slice_ev_full[0]),
    .ev_partial    (slice_ev_partial[0]),
    .credit        (tap_credit[0]),
    .done          (tap_done[0]),
    .full_event    (tap_full[0]),
    .partial_event (tap_partial[0])
  );

  // tap above slice 1
  wcc_xbar_tap u_tap1 (
    .clk           (mclk),
    .rst_n         (mclk_reset_n),
    .scan_en       (scan_en),
    .select0       (launch0_slice[1]),
    .launch0_half  (launch0_half),
    .launch0_set   (launch0_set),
    .launch0_tag   (launch0_tag),
    .launch0_buf   (launch0_buf),
    .launch0_be    (launch0_be),
    .launch0_data  (launch0_data),
    .select1       (launch1_slice[1]),
    .launch1_half  (launch1_half),
    .launch1_set   (launch1_set),
    .launch1_tag   (launch1_tag),
    .launch1_buf   (launch1_buf),
    .launch1_be    (launch1_be),
    .launch1_data  (launch1_data),
    .marker_valid  (marker_valid),
    .marker_buf    (marker_buf),
    .wr_valid      (slice_wr_valid[1]),
    .wr_half       (slice_wr_half[1]),
    .wr_set        (slice_wr_set[1]),
    .wr_tag        (slice_wr_tag[1]),
    .wr_buf        (slice_wr_buf[1]),
    .wr_be         (slice_wr_be[1]),
    .wr_data       (slice_wr_data[1]),
    .fl_valid      (slice_fl_valid[1]),
    .fl_buf        (slice_fl_buf[1]),
    .wr_credit     (slice_wr_credit[1]),
    .fl_done       (slice_fl_done[1]),
    .ev_full       (slice_ev_full[1]),
    .ev_partial    (slice_ev_partial[1]),
    .credit        (tap_credit[1]),
    .done          (tap_done[1]),
    .full_event    (tap_full[1]),
    .partial_event (tap_partial[1])
  );

  // tap above slice 2
  wcc_xbar_tap u_tap2 (
    .clk           (mclk),
    .rst_n         (mclk_reset_n),
    .scan_en       (scan_en),
    .select0       (launch0_slice[2]),
    .launch0_half  (launch0_half),
    .launch0_set   (launch0_set),
    .launch0_tag   (launch0_tag),
    .launch0_buf   (launch0_buf),
    .launch0_be    (launch0_be),
    .launch0_data  (launch0_data),
    .select1       (launch1_slice[2]),
    .launch1_half  (launch1_half),
    .launch1_set   (launch1_set),
    .launch1_tag   (launch1_tag),
    .launch1_buf   (launch1_buf),
    .launch1_be    (launch1_be),
    .launch1_data  (launch1_data),
    .marker_valid  (marker_valid),
    .marker_buf    (marker_buf),
    .wr_valid      (slice_wr_valid[2]),
    .wr_half       (slice_wr_half[2]),
    .wr_set        (slice_wr_set[2]),
    .wr_tag        (slice_wr_tag[2]),
    .wr_buf        (slice_wr_buf[2]),
    .wr_be         (slice_wr_be[2]),
    .wr_data       (slice_wr_data[2]),
    .fl_valid      (slice_fl_valid[2]),
    .fl_buf        (slice_fl_buf[2]),
    .wr_credit     (slice_wr_credit[2]),
    .fl_done       (slice_fl_done[2]),
    .ev_full       (slice_ev_full[2]),
    .ev_partial    (slice_ev_partial[2]),
    .credit        (tap_credit[2]),
    .done          (tap_done[2]),
    .full_event    (tap_full[2]),
    .partial_event (tap_partial[2])
  );

  // tap above slice 3
  wcc_xbar_tap u_tap3 (
    .clk           (mclk),
    .rst_n         (mclk_reset_n),
    .scan_en       (scan_en),
    .select0       (launch0_slice[3]),
    .launch0_half  (launch0_half),
    .launch0_set   (launch0_set),
    .launch0_tag   (launch0_tag),
    .launch0_buf   (launch0_buf),
    .launch0_be    (launch0_be),
    .launch0_data  (launch0_data),
    .select1       (launch1_slice[3]),
    .launch1_half  (launch1_half),
    .launch1_set   (launch1_set),
    .launch1_tag   (launch1_tag),
    .launch1_buf   (launch1_buf),
    .launch1_be    (launch1_be),
    .launch1_data  (launch1_data),
    .marker_valid  (marker_valid),
    .marker_buf    (marker_buf),
    .wr_valid      (slice_wr_valid[3]),
    .wr_half       (slice_wr_half[3]),
    .wr_set        (slice_wr_set[3]),
    .wr_tag        (slice_wr_tag[3]),
    .wr_buf        (slice_wr_buf[3]),
    .wr_be         (slice_wr_be[3]),
    .wr_data       (slice_wr_data[3]),
    .fl_valid      (slice_fl_valid[3]),
    .fl_buf        (slice_fl_buf[3]),
    .wr_credit     (slice_wr_credit[3]),
    .fl_done       (slice_fl_done[3]),
    .ev_full       (slice_ev_full[3]),
    .ev_partial    (slice_ev_partial[3]),
    .credit        (tap_credit[3]),
    .done          (tap_done[3]),
    .full_event    (tap_full[3]),
    .partial_event (tap_partial[3])
  );

  // tap above slice 4
  wcc_xbar_tap u_tap4 (
    .clk           (mclk),
    .rst_n         (mclk_reset_n),
    .scan_en       (scan_en),
    .select0       (launch0_slice[4]),
    .launch0_half  (launch0_half),
    .launch0_set   (launch0_set),
    .launch0_tag   (launch0_tag),
    .launch0_buf   (launch0_buf),
    .launch0_be    (launch0_be),
    .launch0_data  (launch0_data),
    .select1       (launch1_slice[4]),
    .launch1_half  (launch1_half),
    .launch1_set   (launch1_set),
    .launch1_tag   (launch1_tag),
    .launch1_buf   (launch1_buf),
    .launch1_be    (launch1_be),
    .launch1_data  (launch1_data),
    .marker_valid  (marker_valid),
    .marker_buf    (marker_buf),
    .wr_valid      (slice_wr_valid[4]),
    .wr_half       (slice_wr_half[4]),
    .wr_set        (slice_wr_set[4]),
    .wr_tag        (slice_wr_tag[4]),
    .wr_buf        (slice_wr_buf[4]),
    .wr_be         (slice_wr_be[4]),
    .wr_data       (slice_wr_data[4]),
    .fl_valid      (slice_fl_valid[4]),
    .fl_buf        (slice_fl_buf[4]),
    .wr_credit     (slice_wr_credit[4]),
    .fl_done       (slice_fl_done[4]),
    .ev_full       (slice_ev_full[4]),
    .ev_partial    (slice_ev_partial[4]),
    .credit        (tap_credit[4]),
    .done          (tap_done[4]),
    .full_event    (tap_full[4]),
    .partial_event (tap_partial[4])
  );

  // tap above slice 5
  wcc_xbar_tap u_tap5 (
    .clk           (mclk),
    .rst_n         (mclk_reset_n),
    .scan_en       (scan_en),
    .select0       (launch0_slice[5]),
    .launch0_half  (launch0_half),
    .launch0_set   (launch0_set),
    .launch0_tag   (launch0_tag),
    .launch0_buf   (launch0_buf),
    .launch0_be    (launch0_be),
    .launch0_data  (launch0_data),
    .select1       (launch1_slice[5]),
    .launch1_half  (launch1_half),
    .launch1_set   (launch1_set),
    .launch1_tag   (launch1_tag),
    .launch1_buf   (launch1_buf),
    .launch1_be    (launch1_be),
    .launch1_data  (launch1_data),
    .marker_valid  (marker_valid),
    .marker_buf    (marker_buf),
    .wr_valid      (slice_wr_valid[5]),
    .wr_half       (slice_wr_half[5]),
    .wr_set        (slice_wr_set[5]),
    .wr_tag        (slice_wr_tag[5]),
    .wr_buf        (slice_wr_buf[5]),
    .wr_be         (slice_wr_be[5]),
    .wr_data       (slice_wr_data[5]),
    .fl_valid      (slice_fl_valid[5]),
    .fl_buf        (slice_fl_buf[5]),
    .wr_credit     (slice_wr_credit[5]),
    .fl_done       (slice_fl_done[5]),
    .ev_full       (slice_ev_full[5]),
    .ev_partial    (slice_ev_partial[5]),
    .credit        (tap_credit[5]),
    .done          (tap_done[5]),
    .full_event    (tap_full[5]),
    .partial_event (tap_partial[5])
  );

  // tap above slice 6
  wcc_xbar_tap u_tap6 (
    .clk           (mclk),
    .rst_n         (mclk_reset_n),
    .scan_en       (scan_en),
    .select0       (launch0_slice[6]),
    .launch0_half  (launch0_half),
    .launch0_set   (launch0_set),
    .launch0_tag   (launch0_tag),
    .launch0_buf   (launch0_buf),
    .launch0_be    (launch0_be),
    .launch0_data  (launch0_data),
    .select1       (launch1_slice[6]),
    .launch1_half  (launch1_half),
    .launch1_set   (launch1_set),
    .launch1_tag   (launch1_tag),
    .launch1_buf   (launch1_buf),
    .launch1_be    (launch1_be),
    .launch1_data  (launch1_data),
    .marker_valid  (marker_valid),
    .marker_buf    (marker_buf),
    .wr_valid      (slice_wr_valid[6]),
    .wr_half       (slice_wr_half[6]),
    .wr_set        (slice_wr_set[6]),
    .wr_tag        (slice_wr_tag[6]),
    .wr_buf        (slice_wr_buf[6]),
    .wr_be         (slice_wr_be[6]),
    .wr_data       (slice_wr_data[6]),
    .fl_valid      (slice_fl_valid[6]),
    .fl_buf        (slice_fl_buf[6]),
    .wr_credit     (slice_wr_credit[6]),
    .fl_done       (slice_fl_done[6]),
    .ev_full       (slice_ev_full[6]),
    .ev_partial    (slice_ev_partial[6]),
    .credit        (tap_credit[6]),
    .done          (tap_done[6]),
    .full_event    (tap_full[6]),
    .partial_event (tap_partial[6])
  );

  // tap above slice 7
  wcc_xbar_tap u_tap7 (
    .clk           (mclk),
    .rst_n         (mclk_reset_n),
    .scan_en       (scan_en),
    .select0       (launch0_slice[7]),
    .launch0_half  (launch0_half),
    .launch0_set   (launch0_set),
    .launch0_tag   (launch0_tag),
    .launch0_buf   (launch0_buf),
    .launch0_be    (launch0_be),
    .launch0_data  (launch0_data),
    .select1       (launch1_slice[7]),
    .launch1_half  (launch1_half),
    .launch1_set   (launch1_set),
    .launch1_tag   (launch1_tag),
    .launch1_buf   (launch1_buf),
    .launch1_be    (launch1_be),
    .launch1_data  (launch1_data),
    .marker_valid  (marker_valid),
    .marker_buf    (marker_buf),
    .wr_valid      (slice_wr_valid[7]),
    .wr_half       (slice_wr_half[7]),
    .wr_set        (slice_wr_set[7]),
    .wr_tag        (slice_wr_tag[7]),
    .wr_buf        (slice_wr_buf[7]),
    .wr_be         (slice_wr_be[7]),
    .wr_data       (slice_wr_data[7]),
    .fl_valid      (slice_fl_valid[7]),
    .fl_buf        (slice_fl_buf[7]),
    .wr_credit     (slice_wr_credit[7]),
    .fl_done       (slice_fl_done[7]),
    .ev_full       (slice_ev_full[7]),
    .ev_partial    (slice_ev_partial[7]),
    .credit        (tap_credit[7]),
    .done          (tap_done[7]),
    .full_event    (tap_full[7]),
    .partial_event (tap_partial[7])
  );

  // slice 0
  wcc_slice u_slice0 (
    .mclk        (mclk),
    .rst_n       (slice_reset_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .wr_valid    (slice_wr_valid[0]),
    .wr_half     (slice_wr_half[0]),
    .wr_set      (slice_wr_set[0]),
    .wr_tag      (slice_wr_tag[0]),
    .wr_buf      (slice_wr_buf[0]),
    .wr_data     (slice_wr_data[0]),
    .wr_be       (slice_wr_be[0]),
    .wr_credit   (slice_wr_credit[0]),
    .fl_valid    (slice_fl_valid[0]),
    .fl_buf      (slice_fl_buf[0]),
    .fl_done     (slice_fl_done[0]),
    .dr_valid    (dr0_valid),
    .dr_addr     (dr0_addr),
    .dr_data     (dr0_data),
    .dr_mask     (dr0_mask),
    .dr_credit   (dr0_credit),
    .cfg_one_way (cfg_one_way),
    .ev_full     (slice_ev_full[0]),
    .ev_partial  (slice_ev_partial[0])
  );

  // slice 1
  wcc_slice u_slice1 (
    .mclk        (mclk),
    .rst_n       (slice_reset_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .wr_valid    (slice_wr_valid[1]),
    .wr_half     (slice_wr_half[1]),
    .wr_set      (slice_wr_set[1]),
    .wr_tag      (slice_wr_tag[1]),
    .wr_buf      (slice_wr_buf[1]),
    .wr_data     (slice_wr_data[1]),
    .wr_be       (slice_wr_be[1]),
    .wr_credit   (slice_wr_credit[1]),
    .fl_valid    (slice_fl_valid[1]),
    .fl_buf      (slice_fl_buf[1]),
    .fl_done     (slice_fl_done[1]),
    .dr_valid    (dr1_valid),
    .dr_addr     (dr1_addr),
    .dr_data     (dr1_data),
    .dr_mask     (dr1_mask),
    .dr_credit   (dr1_credit),
    .cfg_one_way (cfg_one_way),
    .ev_full     (slice_ev_full[1]),
    .ev_partial  (slice_ev_partial[1])
  );

  // slice 2
  wcc_slice u_slice2 (
    .mclk        (mclk),
    .rst_n       (slice_reset_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .wr_valid    (slice_wr_valid[2]),
    .wr_half     (slice_wr_half[2]),
    .wr_set      (slice_wr_set[2]),
    .wr_tag      (slice_wr_tag[2]),
    .wr_buf      (slice_wr_buf[2]),
    .wr_data     (slice_wr_data[2]),
    .wr_be       (slice_wr_be[2]),
    .wr_credit   (slice_wr_credit[2]),
    .fl_valid    (slice_fl_valid[2]),
    .fl_buf      (slice_fl_buf[2]),
    .fl_done     (slice_fl_done[2]),
    .dr_valid    (dr2_valid),
    .dr_addr     (dr2_addr),
    .dr_data     (dr2_data),
    .dr_mask     (dr2_mask),
    .dr_credit   (dr2_credit),
    .cfg_one_way (cfg_one_way),
    .ev_full     (slice_ev_full[2]),
    .ev_partial  (slice_ev_partial[2])
  );

  // slice 3
  wcc_slice u_slice3 (
    .mclk        (mclk),
    .rst_n       (slice_reset_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .wr_valid    (slice_wr_valid[3]),
    .wr_half     (slice_wr_half[3]),
    .wr_set      (slice_wr_set[3]),
    .wr_tag      (slice_wr_tag[3]),
    .wr_buf      (slice_wr_buf[3]),
    .wr_data     (slice_wr_data[3]),
    .wr_be       (slice_wr_be[3]),
    .wr_credit   (slice_wr_credit[3]),
    .fl_valid    (slice_fl_valid[3]),
    .fl_buf      (slice_fl_buf[3]),
    .fl_done     (slice_fl_done[3]),
    .dr_valid    (dr3_valid),
    .dr_addr     (dr3_addr),
    .dr_data     (dr3_data),
    .dr_mask     (dr3_mask),
    .dr_credit   (dr3_credit),
    .cfg_one_way (cfg_one_way),
    .ev_full     (slice_ev_full[3]),
    .ev_partial  (slice_ev_partial[3])
  );

  // slice 4
  wcc_slice u_slice4 (
    .mclk        (mclk),
    .rst_n       (slice_reset_n[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16]),
    .wr_valid    (slice_wr_valid[4]),
    .wr_half     (slice_wr_half[4]),
    .wr_set      (slice_wr_set[4]),
    .wr_tag      (slice_wr_tag[4]),
    .wr_buf      (slice_wr_buf[4]),
    .wr_data     (slice_wr_data[4]),
    .wr_be       (slice_wr_be[4]),
    .wr_credit   (slice_wr_credit[4]),
    .fl_valid    (slice_fl_valid[4]),
    .fl_buf      (slice_fl_buf[4]),
    .fl_done     (slice_fl_done[4]),
    .dr_valid    (dr4_valid),
    .dr_addr     (dr4_addr),
    .dr_data     (dr4_data),
    .dr_mask     (dr4_mask),
    .dr_credit   (dr4_credit),
    .cfg_one_way (cfg_one_way),
    .ev_full     (slice_ev_full[4]),
    .ev_partial  (slice_ev_partial[4])
  );

  // slice 5
  wcc_slice u_slice5 (
    .mclk        (mclk),
    .rst_n       (slice_reset_n[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20]),
    .wr_valid    (slice_wr_valid[5]),
    .wr_half     (slice_wr_half[5]),
    .wr_set      (slice_wr_set[5]),
    .wr_tag      (slice_wr_tag[5]),
    .wr_buf      (slice_wr_buf[5]),
    .wr_data     (slice_wr_data[5]),
    .wr_be       (slice_wr_be[5]),
    .wr_credit   (slice_wr_credit[5]),
    .fl_valid    (slice_fl_valid[5]),
    .fl_buf      (slice_fl_buf[5]),
    .fl_done     (slice_fl_done[5]),
    .dr_valid    (dr5_valid),
    .dr_addr     (dr5_addr),
    .dr_data     (dr5_data),
    .dr_mask     (dr5_mask),
    .dr_credit   (dr5_credit),
    .cfg_one_way (cfg_one_way),
    .ev_full     (slice_ev_full[5]),
    .ev_partial  (slice_ev_partial[5])
  );

  // slice 6
  wcc_slice u_slice6 (
    .mclk        (mclk),
    .rst_n       (slice_reset_n[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24]),
    .wr_valid    (slice_wr_valid[6]),
    .wr_half     (slice_wr_half[6]),
    .wr_set      (slice_wr_set[6]),
    .wr_tag      (slice_wr_tag[6]),
    .wr_buf      (slice_wr_buf[6]),
    .wr_data     (slice_wr_data[6]),
    .wr_be       (slice_wr_be[6]),
    .wr_credit   (slice_wr_credit[6]),
    .fl_valid    (slice_fl_valid[6]),
    .fl_buf      (slice_fl_buf[6]),
    .fl_done     (slice_fl_done[6]),
    .dr_valid    (dr6_valid),
    .dr_addr     (dr6_addr),
    .dr_data     (dr6_data),
    .dr_mask     (dr6_mask),
    .dr_credit   (dr6_credit),
    .cfg_one_way (cfg_one_way),
    .ev_full     (slice_ev_full[6]),
    .ev_partial  (slice_ev_partial[6])
  );

  // slice 7
  wcc_slice u_slice7 (
    .mclk        (mclk),
    .rst_n       (slice_reset_n[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28]),
    .wr_valid    (slice_wr_valid[7]),
    .wr_half     (slice_wr_half[7]),
    .wr_set      (slice_wr_set[7]),
    .wr_tag      (slice_wr_tag[7]),
    .wr_buf      (slice_wr_buf[7]),
    .wr_data     (slice_wr_data[7]),
    .wr_be       (slice_wr_be[7]),
    .wr_credit   (slice_wr_credit[7]),
    .fl_valid    (slice_fl_valid[7]),
    .fl_buf      (slice_fl_buf[7]),
    .fl_done     (slice_fl_done[7]),
    .dr_valid    (dr7_valid),
    .dr_addr     (dr7_addr),
    .dr_data     (dr7_data),
    .dr_mask     (dr7_mask),
    .dr_credit   (dr7_credit),
    .cfg_one_way (cfg_one_way),
    .ev_full     (slice_ev_full[7]),
    .ev_partial  (slice_ev_partial[7])
  );

  // The chains of the top's own registers are stitched by the flow.
  assign scan_out[35:32] = 4'd0;

endmodule
