// Clock-crossing testbench

`timescale 1ps/1ps

module wcc_cdc_tb;

  localparam int MCLK_PERIOD = 1142;
  localparam int HCLK_PERIOD = 2500;
  localparam int JITTER = 5;
  localparam int MRST_MINIMUM = 8;
  localparam int HRST_MINIMUM = 4;
  localparam int HISTORY = 2048;
  localparam int MAX_REPORTS = 20;
  localparam int BUSY_READS = 100;
  localparam int READY_CYCLES = 400;
  localparam int COUNTER_ROUNDS = 10;
  localparam int SNAPSHOT_CYCLES = 40;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] WRITES = 12'h010;

  // run settings
  int unsigned seed = 1;
  int steps = 40;
  int mrst_cycles = MRST_MINIMUM;
  int hrst_cycles = HRST_MINIMUM;
  integer state;

  function automatic int random_below(int limit);
    int unsigned value;
    value = $random(state);
    return value % limit;
  endfunction

  function automatic int jitter();
    return random_below(2 * JITTER + 1) - JITTER;
  endfunction

  // results
  int errors = 0;
  int mclk_resets = 0;
  int hclk_resets = 0;
  int both_resets = 0;
  int transfer_resets = 0;
  int settings_loads = 0;
  int snapshots = 0;
  int status_reads = 0;
  int status_reset_reads = 0;
  int first_status_checks = 0;
  int quiet_checks = 0;
  realtime settings_margin = 1.0e9;
  realtime counters_margin = 1.0e9;
  realtime last_snapshot = -1.0e9;

  task automatic error(string message);
    errors++;
    if (errors <= MAX_REPORTS) $display("CDC ERROR %0t ps: %s", $realtime, message);
  endtask

  // clocks with jitter on every edge
  logic mclk = 1'b0;
  logic hclk = 1'b0;

  initial begin : mclk_source
    #1;
    #(random_below(MCLK_PERIOD));
    forever begin
      mclk = 1'b1;
      #(MCLK_PERIOD / 2 + jitter());
      mclk = 1'b0;
      #(MCLK_PERIOD - MCLK_PERIOD / 2 + jitter());
    end
  end

  initial begin : hclk_source
    #1;
    #(random_below(HCLK_PERIOD));
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2 + jitter());
      hclk = 1'b0;
      #(HCLK_PERIOD - HCLK_PERIOD / 2 + jitter());
    end
  end

  // reset pins, low from power-up
  logic mrst_n = 1'b0;
  logic hrst_n = 1'b0;

  // stream, flush and drain ports
  logic         st_valid [2];
  logic [34:0]  st_addr [2];
  logic [255:0] st_data [2];
  logic [31:0]  st_be [2];
  logic [3:0]   st_buf [2];
  wire          st0_ready;
  wire          st1_ready;
  logic         stf_valid = 1'b0;
  logic [3:0]   stf_buf = 4'd0;
  wire          stf_ready;
  wire          stf_ack;
  wire  [3:0]   stf_ack_buf;
  wire  [7:0]   dr_valid;
  wire  [25:0]  dr_addr [8];
  wire  [511:0] dr_data [8];
  wire  [63:0]  dr_mask [8];
  logic [7:0]   dr_credit = 8'd0;

  // register bus
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = 12'd0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = 32'd0;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  wire  [35:0]  scan_out;

  wcc_top dut (
    .mclk          (mclk),
    .hclk          (hclk),
    .mrst_n        (mrst_n),
    .hrst_n        (hrst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (36'b0),
    .scan_out      (scan_out),
    .st0_valid     (st_valid[0]),
    .st0_ready     (st0_ready),
    .st0_addr      (st_addr[0]),
    .st0_data      (st_data[0]),
    .st0_be        (st_be[0]),
    .st0_buf       (st_buf[0]),
    .st1_valid     (st_valid[1]),
    .st1_ready     (st1_ready),
    .st1_addr      (st_addr[1]),
    .st1_data      (st_data[1]),
    .st1_be        (st_be[1]),
    .st1_buf       (st_buf[1]),
    .stf_valid     (stf_valid),
    .stf_buf       (stf_buf),
    .stf_ready     (stf_ready),
    .stf_ack       (stf_ack),
    .stf_ack_buf   (stf_ack_buf),
    .dr0_valid     (dr_valid[0]),
    .dr0_addr      (dr_addr[0]),
    .dr0_data      (dr_data[0]),
    .dr0_mask      (dr_mask[0]),
    .dr0_credit    (dr_credit[0]),
    .dr1_valid     (dr_valid[1]),
    .dr1_addr      (dr_addr[1]),
    .dr1_data      (dr_data[1]),
    .dr1_mask      (dr_mask[1]),
    .dr1_credit    (dr_credit[1]),
    .dr2_valid     (dr_valid[2]),
    .dr2_addr      (dr_addr[2]),
    .dr2_data      (dr_data[2]),
    .dr2_mask      (dr_mask[2]),
    .dr2_credit    (dr_credit[2]),
    .dr3_valid     (dr_valid[3]),
    .dr3_addr      (dr_addr[3]),
    .dr3_data      (dr_data[3]),
    .dr3_mask      (dr_mask[3]),
    .dr3_credit    (dr_credit[3]),
    .dr4_valid     (dr_valid[4]),
    .dr4_addr      (dr_addr[4]),
    .dr4_data      (dr_data[4]),
    .dr4_mask      (dr_mask[4]),
    .dr4_credit    (dr_credit[4]),
    .dr5_valid     (dr_valid[5]),
    .dr5_addr      (dr_addr[5]),
    .dr5_data      (dr_data[5]),
    .dr5_mask      (dr_mask[5]),
    .dr5_credit    (dr_credit[5]),
    .dr6_valid     (dr_valid[6]),
    .dr6_addr      (dr_addr[6]),
    .dr6_data      (dr_data[6]),
    .dr6_mask      (dr_mask[6]),
    .dr6_credit    (dr_credit[6]),
    .dr7_valid     (dr_valid[7]),
    .dr7_addr      (dr_addr[7]),
    .dr7_data      (dr_data[7]),
    .dr7_mask      (dr_mask[7]),
    .dr7_credit    (dr_credit[7]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  // Probes into the design. The checks need each domain's synchronized reset, both holding
  // registers with the clocks that load and sample them, and the mclk copy of the settings,
  // none of which reaches a port or register.
  wire         mclk_reset_n        = dut.mclk_reset_n;
  wire         hclk_reset_n        = dut.hclk_reset_n;
  wire         settings_hold_clk   = dut.u_cdc_settings.hold_clk;
  wire [1:0]   settings_hold       = dut.u_cdc_settings.hold_q;
  wire         settings_load       = dut.u_cdc_settings.load;
  wire         settings_valid      = dut.settings_valid;
  wire [1:0]   settings_mclk       = {dut.cfg_one_way, dut.cfg_enable};
  wire [127:0] counters_hold       = dut.u_cdc_counters.hold_q;
  wire         counters_sample_clk = dut.u_cdc_counters.snapshot_clk;

  // samples that the synchronizer models took at random
  function automatic int metastable_samples();
    return dut.u_mclk_reset_sync.metastable_count + dut.u_hclk_reset_sync.metastable_count +
           dut.u_mclk_running_sync.metastable_count +
           dut.u_cdc_settings.u_req_sync.metastable_count + dut.u_cdc_settings.u_ack_sync.metastable_count +
           dut.u_cdc_counters.u_req_sync.metastable_count + dut.u_cdc_counters.u_ack_sync.metastable_count;
  endfunction

  // change times of the holding registers
  realtime settings_hold_change = -1.0e9;
  realtime counters_hold_change = -1.0e9;
  realtime settings_start = -1.0e9;

  always @(settings_hold) settings_hold_change = $realtime;
  always @(counters_hold) counters_hold_change = $realtime;
  always @(posedge settings_hold_clk) settings_start = $realtime;

  // drain credits, held back while the channel side is in reset with mclk
  int  credits_owed [8];
  int  credit_blackout = 0;
  bit  traffic_on = 1'b0;
  bit  counting = 1'b0;

  // Count port events through a copy of the counting pipeline, cleared where the mclk reset takes
  // effect. Writes and drains pass a port or tap register and an increment register before the
  // count, flush acknowledges only the increment register.
  logic [127:0] counts_at_edge [HISTORY];
  int           mclk_edges = 0;
  bit           mclk_in_reset = 1'b1;
  realtime      mclk_reset_taken = -1.0e9;
  realtime      mclk_reset_left = -1.0e9;
  int           write_stage [2];
  int           full_stage [2];
  int           partial_stage [2];
  int           flush_stage;
  logic [31:0]  write_count = '0;
  logic [31:0]  full_count = '0;
  logic [31:0]  partial_count = '0;
  logic [31:0]  flush_count = '0;
  longint       writes_seen = 0;
  longint       full_seen = 0;
  longint       partial_seen = 0;
  longint       flushes_seen = 0;

  always @(posedge mclk) begin : mclk_edge
    bit reset_now;
    int writes;
    int full;
    int partial;
    reset_now = (mclk_reset_n !== 1'b1);
    writes = (st_valid[0] && st0_ready === 1'b1) + (st_valid[1] && st1_ready === 1'b1);
    full = 0;
    partial = 0;
    for (int k = 0; k < 8; k++) begin
      if (dr_valid[k] === 1'b1 && dr_mask[k] === '1) full++;
      if (dr_valid[k] === 1'b1 && dr_mask[k] !== '1) partial++;
    end

    // mark where the reset takes effect and where it ends
    if (reset_now && !mclk_in_reset) begin
      mclk_reset_taken = $realtime;
    end
    if (!reset_now && mclk_in_reset) begin
      mclk_reset_left = $realtime;
    end
    mclk_in_reset = reset_now;

    // advance the copy of the counting pipeline
    if (reset_now) begin
      write_stage = '{0, 0};
      full_stage = '{0, 0};
      partial_stage = '{0, 0};
      flush_stage = 0;
      write_count = '0;
      full_count = '0;
      partial_count = '0;
      flush_count = '0;
    end else begin
      write_count += write_stage[1];
      full_count += full_stage[1];
      partial_count += partial_stage[1];
      flush_count += flush_stage;
      write_stage[1] = write_stage[0];
      full_stage[1] = full_stage[0];
      partial_stage[1] = partial_stage[0];
      write_stage[0] = writes;
      full_stage[0] = full;
      partial_stage[0] = partial;
      flush_stage = (stf_ack === 1'b1);
      if (counting) begin
        writes_seen += writes;
        full_seen += full;
        partial_seen += partial;
        flushes_seen += (stf_ack === 1'b1);
      end
    end
    counts_at_edge[mclk_edges % HISTORY] = {flush_count, partial_count, full_count, write_count};
    mclk_edges++;

    // a settings load must take a settled holding register from a transfer begun after the last reset
    if (settings_load === 1'b1 && !reset_now && counting) begin
      settings_loads++;
      if ($realtime - settings_hold_change < settings_margin) settings_margin = $realtime - settings_hold_change;
      if ($realtime - settings_hold_change < MCLK_PERIOD) begin
        error($sformatf("settings holding register loaded into mclk %0t ps after it changed", $realtime - settings_hold_change));
      end
      if (settings_start < mclk_reset_taken) begin
        error($sformatf("settings from a transfer begun at %0t ps set in mclk after the mclk reset taken at %0t ps",
                        settings_start, mclk_reset_taken));
      end
    end

    // return drain credits, none while the channel side is in reset
    for (int k = 0; k < 8; k++) begin
      if (dr_valid[k] === 1'b1 && credit_blackout == 0) credits_owed[k]++;
    end
    if (mrst_n == 1'b0) begin
      credit_blackout = 8;
      for (int k = 0; k < 8; k++) credits_owed[k] = 0;
    end else if (credit_blackout > 0) begin
      credit_blackout--;
    end
    for (int k = 0; k < 8; k++) begin
      dr_credit[k] <= 1'b0;
      if (credits_owed[k] > 0 && random_below(2) == 0) begin
        dr_credit[k] <= 1'b1;
        credits_owed[k]--;
      end
    end
  end

  // A counter snapshot must take a settled holding register whose four counts come from one
  // mclk edge.
  always @(posedge counters_sample_clk) begin : counters_sample
    bit found;
    if (hclk_reset_n === 1'b1 && counting) begin
      snapshots++;
      last_snapshot = $realtime;
      if ($realtime - counters_hold_change < counters_margin) counters_margin = $realtime - counters_hold_change;
      if ($realtime - counters_hold_change < MCLK_PERIOD) begin
        error($sformatf("counter holding register sampled into hclk %0t ps after it changed (mclk reset taken %0t ps, left %0t ps)",
                        $realtime - counters_hold_change, mclk_reset_taken, mclk_reset_left));
      end
      found = 1'b0;
      for (int k = 1; k <= HISTORY && k <= mclk_edges && !found; k++) begin
        found = (counts_at_edge[(mclk_edges - k) % HISTORY] === counters_hold);
      end
      if (!found) begin
        error($sformatf("counter snapshot %h matches the counts of no recent mclk edge", counters_hold));
      end
    end
  end

  // Offer writes and flushes, each held until it is taken
  task automatic offer_write(int port);
    int tag;
    int set;
    st_valid[port] = random_below(100) < 40;
    tag = random_below(2);
    set = random_below(4);
    st_addr[port] = {19'd0, 1'(tag), 6'(set), 3'(random_below(8)), 1'(random_below(2)), 5'd0};
    for (int w = 0; w < 8; w++) st_data[port][32 * w +: 32] = $random(state);
    st_be[port] = random_below(4) != 0 ? 32'hFFFF_FFFF : $random(state);

    // keep one buffer per line, so that lines can fill before a buffer boundary evicts them
    st_buf[port] = 4'(2 * tag + set % 2);
  endtask

  always @(posedge mclk) begin : stream_source
    bit taken [2];
    bit flush_taken;
    taken[0] = st_valid[0] && st0_ready === 1'b1;
    taken[1] = st_valid[1] && st1_ready === 1'b1;
    flush_taken = stf_valid && stf_ready === 1'b1;
    #100;
    for (int p = 0; p < 2; p++) begin
      if (!st_valid[p] || taken[p]) begin
        if (traffic_on) offer_write(p);
        else st_valid[p] = 1'b0;
      end
    end
    if (!stf_valid || flush_taken) begin
      stf_valid = traffic_on && random_below(100) < 3;
      stf_buf = 4'(random_below(4));
    end
  end

  // register bus master, one transfer at a time
  bit ahb_pause = 1'b0;
  bit ahb_idle = 1'b1;
  bit ahb_writes_on = 1'b0;
  realtime mrst_rise = -1.0e9;

  always @(posedge mrst_n) mrst_rise = $realtime;

  task automatic register_access(logic write, logic [11:0] address, logic [31:0] data, output logic [31:0] value);
    @(posedge hclk);
    #200;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    #200;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'd0;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    value = ahb_hrdata;
    if (!write && address == STATUS) judge_status(value);
  endtask

  // SETTINGS_BUSY must read 1 in every STATUS read that shows MCLK_RESET = 1
  task automatic judge_status(logic [31:0] value);
    if (counting) begin
      status_reads++;
      if (value[1]) status_reset_reads++;
      if (value[1] && !value[0]) error("STATUS reads MCLK_RESET = 1 with SETTINGS_BUSY = 0");
    end
  endtask

  // Reset hclk alone with a STATUS read waiting in its address phase, so that the read is the
  // first access served after the reset. It must show MCLK_RESET = 0 while mclk runs.
  task automatic hclk_reset_then_read(int length);
    logic [31:0] value;
    take_bus();
    fork
      hclk_reset(length);
      begin
        wait (ahb_hreadyout === 1'b0);
        @(negedge hclk);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b0;
        ahb_haddr = STATUS;
        do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
        #200;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
        value = ahb_hrdata;
      end
    join
    judge_status(value);
    if (mrst_n && $realtime - mrst_rise > 60000) begin
      first_status_checks++;
      if (value[1]) error("the first STATUS read after an hclk reset alone shows MCLK_RESET = 1");
    end
    give_bus();
  endtask

  function automatic logic [31:0] ctrl_value();
    return {30'd0, 1'(random_below(2)), 1'(random_below(4) != 0)};
  endfunction

  initial begin : register_master
    logic [31:0] value;
    logic [11:0] address;
    wait (counting);
    forever begin
      if (ahb_pause) begin
        ahb_idle = 1'b1;
        wait (!ahb_pause);
      end
      ahb_idle = 1'b0;

      if (ahb_writes_on && random_below(5) == 0) begin
        register_access(1'b1, CTRL, ctrl_value(), value);
      end else begin
        address = random_below(3) == 0 ? 12'(4 * random_below(8)) : STATUS;
        register_access(1'b0, address, '0, value);
      end
      ahb_idle = 1'b1;
      if (random_below(3) == 0) @(posedge hclk);
    end
  end

  task automatic take_bus();
    ahb_pause = 1'b1;
    wait (ahb_idle);
  endtask

  task automatic give_bus();
    ahb_pause = 1'b0;
  endtask

  // reset pulses, lengths in ps
  task automatic mclk_reset(int length);
    mrst_n = 1'b0;
    #(length);
    mrst_n = 1'b1;
  endtask

  task automatic hclk_reset(int length);
    hrst_n = 1'b0;
    #(length);
    hrst_n = 1'b1;
  endtask

  function automatic int mclk_reset_length(bit longer);
    int length = mrst_cycles * MCLK_PERIOD;
    return longer ? length + random_below(3 * length) : length;
  endfunction

  function automatic int hclk_reset_length(bit longer);
    int length = hrst_cycles * HCLK_PERIOD;
    return longer ? length + random_below(3 * length) : length;
  endfunction

  // Reset during a settings transfer. The reset starts at an offset from the CTRL write that
  // steps through the transfer in 500 ps slots.
  int transfer_slot = 0;

  task automatic reset_in_transfer(bit mclk_side, bit hclk_side);
    logic [31:0] value;
    int offset;
    take_bus();
    register_access(1'b1, CTRL, ctrl_value(), value);
    offset = transfer_slot * 500 + random_below(500);
    transfer_slot = (transfer_slot + 1) % 48;
    transfer_resets++;
    give_bus();
    #(offset);
    fork
      if (mclk_side) mclk_reset(mclk_reset_length(0));
      if (hclk_side) begin
        #(mclk_side ? random_below(mclk_reset_length(0)) : 0);
        hclk_reset(hclk_reset_length(0));
      end
    join
  endtask

  // Once quiet, the settings transfer must end and both domains hold the same settings
  task automatic quiet_check(string where);
    logic [31:0] value;
    logic [127:0] counters;
    int reads;
    int waited;
    int rounds;
    quiet_checks++;
    ahb_writes_on = 1'b0;
    traffic_on = 1'b0;
    take_bus();
    reads = 0;
    do begin
      register_access(1'b0, STATUS, '0, value);
      reads++;
    end while (value[0] !== 1'b0 && reads < BUSY_READS);
    if (value[0] !== 1'b0) begin
      error($sformatf("%s: SETTINGS_BUSY still reads 1 after %0d STATUS reads", where, reads));
    end
    register_access(1'b0, CTRL, '0, value);
    if (settings_valid !== 1'b1 || settings_mclk !== value[1:0]) begin
      error($sformatf("%s: CTRL reads %b but mclk holds %b (valid %b)", where, value[1:0], settings_mclk, settings_valid));
    end
    waited = 0;
    while ((st0_ready !== value[0] || st1_ready !== value[0]) && waited < READY_CYCLES) begin
      @(negedge mclk);
      waited++;
    end
    if (st0_ready !== value[0] || st1_ready !== value[0]) begin
      error($sformatf("%s: CTRL.ENABLE reads %b but the stream ports show ready %b %b", where, value[0], st0_ready, st1_ready));
    end

    // The counter registers must catch up with the counts of the ports. Reads are repeated while
    // the last lines drain.
    rounds = 0;
    do begin
      for (int k = 0; k < 4; k++) begin
        register_access(1'b0, WRITES + 12'(4 * k), '0, value);
        counters[32 * k +: 32] = value;
      end
      rounds++;
    end while (counters !== {flush_count, partial_count, full_count, write_count} &&
               rounds < COUNTER_ROUNDS);
    if ($realtime - last_snapshot > SNAPSHOT_CYCLES * HCLK_PERIOD) begin
      error($sformatf("%s: no counter snapshot for %0d hclk cycles while mclk runs out of reset; the counters read %0d %0d %0d %0d, the ports counted %0d %0d %0d %0d",
                      where, int'(($realtime - last_snapshot) / HCLK_PERIOD), counters[31:0], counters[63:32], counters[95:64],
                      counters[127:96], write_count, full_count, partial_count, flush_count));
    end else if (counters !== {flush_count, partial_count, full_count, write_count}) begin
      error($sformatf("%s: the counters read %0d %0d %0d %0d but the ports counted %0d %0d %0d %0d",
                      where, counters[31:0], counters[63:32], counters[95:64], counters[127:96], write_count, full_count, partial_count,
                      flush_count));
    end
    give_bus();
    ahb_writes_on = 1'b1;
    traffic_on = 1'b1;
  endtask

  // watchdog
  initial begin : watchdog
    void'($value$plusargs("steps=%d", steps));
    #(longint'(steps) * 2_000_000 + 20_000_000);
    error("watchdog: the run did not finish");
    report();
    $finish;
  end

  task automatic report();
    $display("CDC RESULT %s seed %0d mrst %0d hrst %0d: errors %0d, mclk resets %0d, hclk resets %0d, both %0d, in a transfer %0d, quiet checks %0d, settings loads %0d, snapshots %0d, STATUS reads %0d (MCLK_RESET %0d), first reads after hrst %0d, metastable samples %0d, events %0d writes %0d full %0d partial %0d flushes, closest samples %0t ps settings %0t ps counters",
             errors == 0 ? "PASS" : "FAIL", seed, mrst_cycles, hrst_cycles, errors, mclk_resets, hclk_resets, both_resets,
             transfer_resets, quiet_checks, settings_loads, snapshots, status_reads, status_reset_reads, first_status_checks,
             metastable_samples(), writes_seen, full_seen, partial_seen, flushes_seen, settings_margin, counters_margin);
  endtask

  // steps of random resets
  initial begin : reset_steps
    int kind;
    int gap;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("steps=%d", steps));
    void'($value$plusargs("mrst_cycles=%d", mrst_cycles));
    void'($value$plusargs("hrst_cycles=%d", hrst_cycles));
    state = seed;
    for (int p = 0; p < 2; p++) begin
      st_valid[p] = 1'b0;
      st_addr[p] = '0;
      st_data[p] = '0;
      st_be[p] = '0;
      st_buf[p] = '0;
    end
    for (int k = 0; k < 8; k++) credits_owed[k] = 0;
    $display("CDC seed %0d, %0d steps, mrst_n %0d mclk cycles, hrst_n %0d hclk cycles", seed, steps, mrst_cycles, hrst_cycles);

    // power-up with both resets at their minimum
    #(MRST_MINIMUM * MCLK_PERIOD + random_below(5000));
    fork
      #(random_below(5000)) mrst_n = 1'b1;
      #(random_below(5000)) hrst_n = 1'b1;
    join
    #20000;
    counting = 1'b1;
    traffic_on = 1'b1;
    quiet_check("power-up");

    for (int step = 1; step <= steps; step++) begin
      #(random_below(40000));
      kind = random_below(8);
      gap = random_below(2 * mclk_reset_length(0));
      case (kind)
        0: mclk_reset(mclk_reset_length(0));
        1: hclk_reset_then_read(hclk_reset_length(0));
        2: begin
          if (random_below(2)) begin
            fork
              mclk_reset(mclk_reset_length(0));
              begin #(gap); hclk_reset(hclk_reset_length(0)); end
            join
          end else begin
            fork
              hclk_reset(hclk_reset_length(0));
              begin #(gap); mclk_reset(mclk_reset_length(0)); end
            join
          end
        end
        3: reset_in_transfer(1'b1, 1'b0);
        4: reset_in_transfer(1'b0, 1'b1);
        5: reset_in_transfer(1'b1, 1'b1);
        6: mclk_reset(mclk_reset_length(1));
        default: hclk_reset_then_read(hclk_reset_length(1));
      endcase
      mclk_resets += (kind == 0 || kind == 2 || kind == 3 || kind == 5 || kind == 6);
      hclk_resets += (kind == 1 || kind == 2 || kind == 4 || kind == 5 || kind == 7);
      both_resets += (kind == 2 || kind == 5);
      quiet_check($sformatf("step %0d", step));
      if (step % 10 == 0) $display("CDC step %0d of %0d at %0t ps, %0d errors", step, steps, $realtime, errors);
    end

    // every part of the crossing must have been exercised
    if (settings_loads == 0 || snapshots == 0 || status_reset_reads == 0 || first_status_checks == 0 || transfer_resets == 0 ||
        metastable_samples() == 0 || writes_seen == 0 || full_seen == 0 || partial_seen == 0 || flushes_seen == 0) begin
      error("the run did not exercise every part of the crossings");
    end
    report();
    $finish;
  end

endmodule
