// Drain order queue, victim buffer and flush engine

module wcc_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // S1 issue
  input  logic         candidate_valid,
  input  logic         candidate_marker,
  output logic         issue_input,
  output logic         issue_drain,
  output logic         drain_way,
  output logic [5:0]   drain_set,

  // operations in S2
  input  logic         s2_write,
  input  logic         s2_marker,
  input  logic         s2_drain,
  input  logic [127:0] mark_lines,

  // operation in S3
  input  logic         s3_write,
  input  logic         s3_marker,
  input  logic         s3_drain,
  input  logic         s3_victim,
  input  logic         s3_write_through,
  input  logic         s3_full,
  input  logic         s3_way,
  input  logic [5:0]   s3_set,
  input  logic [19:0]  s3_tag,
  input  logic [19:0]  s3_old_tag,
  input  logic [63:0]  s3_stored,
  input  logic [63:0]  s3_enables,
  input  logic         s3_half,
  input  logic [255:0] s3_data,

  // mask of a drain read in S4
  input  logic [63:0]  s4_mask,

  // data macros read
  output logic         data_read_enable,
  output logic [6:0]   data_read_addr,
  input  logic [511:0] data_read_data,

  // line released by a full-line read
  output logic         read_free,
  output logic         read_free_way,
  output logic [5:0]   read_free_set,

  // drain port, flush completion and events
  output logic         dr_valid,
  output logic [25:0]  dr_addr,
  output logic [511:0] dr_data,
  output logic [63:0]  dr_mask,
  input  logic         dr_credit,
  output logic         fl_done,
  output logic         ev_full,
  output logic         ev_partial
);

  localparam int ORDER_DEPTH = 8;
  localparam int DRAIN_CREDITS = 4;
  localparam int DRAIN_WAIT = 4;
  localparam logic [1:0] KIND_FULL = 2'd0;
  localparam logic [1:0] KIND_CAPTURE = 2'd1;
  localparam logic [1:0] KIND_FLUSH = 2'd2;

  logic [1:0]   order_kind [ORDER_DEPTH];
  logic         order_way [ORDER_DEPTH];
  logic [5:0]   order_set [ORDER_DEPTH];
  logic [19:0]  order_tag [ORDER_DEPTH];
  logic [2:0]   order_head;
  logic [2:0]   order_tail;
  logic [3:0]   order_count;

  logic [25:0]  victim_addr [2];
  logic [63:0]  victim_mask [2];
  logic [1:0]   victim_full;
  logic [511:0] victim_data [2];
  logic [1:0]   victim_ready;
  logic         victim_head;
  logic         victim_tail;
  logic [1:0]   victim_count;
  logic [1:0]   fill_entry;
  logic [1:0]   through_entry;
  logic [1:0]   capture_entry;
  logic [1:0]   unload_entry;

  logic [127:0] snapshot [2];
  logic         snapshot_head;
  logic         snapshot_tail;
  logic [1:0]   snapshot_count;

  logic [2:0]   credit;
  logic [2:0]   drain_wait;
  logic         full_inflight;
  logic [25:0]  full_addr;
  logic         s4_drain;
  logic [25:0]  s4_drain_addr;
  logic [1:0]   s4_capture;

  // Decode the order queue head
  logic       order_any;
  logic [1:0] head_kind;
  logic       head_full;
  logic       head_capture;
  logic       head_flush;
  assign order_any = (order_count != 4'd0);
  assign head_kind = order_kind[order_head];
  assign head_full = order_any & (head_kind == KIND_FULL);
  assign head_capture = order_any & (head_kind == KIND_CAPTURE);
  assign head_flush = order_any & (head_kind == KIND_FLUSH);

  // Find the lowest remaining line of the head snapshot
  logic [127:0] remaining;
  logic         candidate_any;
  logic [6:0]   candidate_index;
  assign remaining = snapshot_head ? snapshot[1] : snapshot[0];

  for (genvar level = 0; level < 8; level++) begin : g_find
    logic [(128 >> level)-1:0]      any;
    logic [(128 >> level)-1:0][6:0] index;
    if (level == 0) begin : g_leaf
      assign any = remaining;
      assign index = '0;
    end else begin : g_node
      for (genvar node = 0; node < (128 >> level); node++) begin : g_pair
        assign any[node] = g_find[level-1].any[2*node] | g_find[level-1].any[2*node+1];
        assign index[node] = g_find[level-1].any[2*node] ? g_find[level-1].index[2*node] : (g_find[level-1].index[2*node+1] | 7'(1 << (level-1)));
      end
    end
  end

  assign candidate_any = g_find[7].any[0];
  assign candidate_index = g_find[7].index[0];
  assign drain_way = candidate_index[6];
  assign drain_set = candidate_index[5:0];

  // Check the reservations of the S1 candidate
  logic       s2_token;
  logic       s3_token;
  logic       victim_fill;
  logic [3:0] order_used;
  logic [2:0] victim_used;
  logic [2:0] snapshot_used;
  logic       input_ready;
  logic       credit_any;
  logic       drain_ready;
  logic       wait_over;
  assign s2_token = s2_write | s2_marker;
  assign s3_token = s3_write | s3_marker;
  assign victim_fill = s3_victim | s3_write_through;
  assign order_used = order_count + {3'b0, s2_token} + {3'b0, s3_token};
  assign victim_used = {1'b0, victim_count} + {2'b0, s2_write} + {2'b0, victim_fill};
  assign snapshot_used = {1'b0, snapshot_count} + {2'b0, s2_marker};
  assign input_ready = candidate_valid & (order_used < 4'(ORDER_DEPTH)) & (candidate_marker ? (snapshot_used < 3'd2) : (victim_used < 3'd2));
  assign credit_any = (credit != 3'd0);
  assign drain_ready = head_flush & candidate_any & credit_any;
  assign wait_over = (drain_wait == 3'(DRAIN_WAIT));

  // Give S1 to a drain read when no input can issue or after a bounded wait
  assign issue_drain = drain_ready & (~input_ready | wait_over);
  assign issue_input = input_ready & ~issue_drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_wait <= 3'd0;
    end else if (issue_drain || !drain_ready) begin
      drain_wait <= 3'd0;
    end else if (!wait_over) begin
      drain_wait <= drain_wait + 3'd1;
    end
  end

  // Read a full line when S3 leaves the data read port free
  logic s3_data_read;
  logic full_go;
  assign s3_data_read = s3_victim | s3_drain;
  assign full_go = head_full & ~s3_data_read & credit_any;
  assign data_read_enable = s3_data_read | full_go;
  assign data_read_addr = s3_data_read ? {s3_way, s3_set} : {order_way[order_head], order_set[order_head]};
  assign read_free = full_go;
  assign read_free_way = order_way[order_head];
  assign read_free_set = order_set[order_head];

  // Choose the line that loads the drain register
  logic load_full;
  logic load_drain;
  logic load_capture;
  logic load_line;
  logic from_macro;
  assign load_full = full_inflight;
  assign load_drain = s4_drain;
  assign load_capture = head_capture & victim_ready[victim_head] & credit_any & ~load_full & ~load_drain;
  assign load_line = load_full | load_drain | load_capture;
  assign from_macro = load_full | load_drain;

  // Select by flops only, since the register loads only when load_line is high
  logic [511:0] line_data;
  logic [63:0]  line_mask;
  logic [25:0]  line_addr;
  logic         line_full;
  assign line_data = from_macro ? data_read_data : victim_data[victim_head];
  assign line_mask = load_full ? {64{1'b1}} : (load_drain ? s4_mask : victim_mask[victim_head]);
  assign line_addr = load_full ? full_addr : (load_drain ? s4_drain_addr : victim_addr[victim_head]);
  assign line_full = load_full | (load_drain ? (&s4_mask) : victim_full[victim_head]);

  // Load the drain register, which drives the drain port
  logic drain_clock;
  wcc_clock_gate u_gate_drain (
    .clk         (clk),
    .enable      (load_line),
    .test_enable (scan_en),
    .gclk        (drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    dr_data <= line_data;
    dr_mask <= line_mask;
    dr_addr <= line_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_valid <= 1'b0;
      ev_full <= 1'b0;
      ev_partial <= 1'b0;
    end else begin
      dr_valid <= load_line;
      ev_full <= load_line & line_full;
      ev_partial <= load_line & ~line_full;
    end
  end

  // Complete the head flush once its last drain read has loaded
  logic flush_done;
  assign flush_done = head_flush & ~candidate_any & ~s2_drain & ~s3_drain & ~s4_drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fl_done <= 1'b0;
    end else begin
      fl_done <= flush_done;
    end
  end

  // Count the drain credits, reserved when a line is committed to the port
  logic credit_take;
  assign credit_take = issue_drain | full_go | load_capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 3'(DRAIN_CREDITS);
    end else begin
      credit <= credit + {2'b0, dr_credit} - {2'b0, credit_take};
    end
  end

  // Track the macro reads that load in S4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_inflight <= 1'b0;
      s4_drain <= 1'b0;
      s4_capture <= 2'b0;
    end else begin
      full_inflight <= full_go;
      s4_drain <= s3_drain;
      s4_capture <= {2{s3_victim}} & fill_entry;
    end
  end

  always_ff @(posedge clk) begin
    full_addr <= {order_tag[order_head], order_set[order_head]};
    s4_drain_addr <= {s3_old_tag, s3_set};
  end

  // Push the token of the S3 operation
  logic       order_push;
  logic       order_pop;
  logic [1:0] push_kind;
  assign order_push = s3_full | victim_fill | s3_marker;
  assign order_pop = full_go | load_capture | flush_done;
  assign push_kind = {s3_marker, victim_fill};

  for (genvar entry = 0; entry < ORDER_DEPTH; entry++) begin : g_order
    logic        entry_clock;
    logic [1:0]  kind;
    logic        way;
    logic [5:0]  set;
    logic [19:0] tag;
    wcc_clock_gate u_gate (
      .clk         (clk),
      .enable      (order_push & (order_tail == 3'(entry))),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      kind <= push_kind;
      way <= s3_way;
      set <= s3_set;
      tag <= s3_tag;
    end

    assign order_kind[entry] = kind;
    assign order_way[entry] = way;
    assign order_set[entry] = set;
    assign order_tag[entry] = tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= 3'd0;
      order_tail <= 3'd0;
      order_count <= 4'd0;
    end else begin
      order_head <= order_head + {2'b0, order_pop};
      order_tail <= order_tail + {2'b0, order_push};
      order_count <= order_count + {3'b0, order_push} - {3'b0, order_pop};
    end
  end

  // Fill a victim entry at S3 and its macro data at S4
  logic [25:0]  fill_addr;
  logic [63:0]  fill_mask;
  logic [511:0] through_data;
  assign fill_addr = {s3_write_through ? s3_tag : s3_old_tag, s3_set};
  assign fill_mask = s3_write_through ? s3_enables : s3_stored;
  assign through_data = {s3_half ? s3_data : 256'b0, s3_half ? 256'b0 : s3_data};

  for (genvar entry = 0; entry < 2; entry++) begin : g_victim
    logic         head_clock;
    logic         data_clock;
    logic [25:0]  addr;
    logic [63:0]  mask;
    logic         full;
    logic [511:0] data;
    assign fill_entry[entry] = victim_fill & (victim_tail == 1'(entry));
    assign through_entry[entry] = s3_write_through & (victim_tail == 1'(entry));
    assign capture_entry[entry] = s4_capture[entry];
    assign unload_entry[entry] = load_capture & (victim_head == 1'(entry));

    wcc_clock_gate u_gate_head (
      .clk         (clk),
      .enable      (fill_entry[entry]),
      .test_enable (scan_en),
      .gclk        (head_clock)
    );

    always_ff @(posedge head_clock) begin
      addr <= fill_addr;
      mask <= fill_mask;
      full <= &fill_mask;
    end

    wcc_clock_gate u_gate_data (
      .clk         (clk),
      .enable      (through_entry[entry] | capture_entry[entry]),
      .test_enable (scan_en),
      .gclk        (data_clock)
    );

    always_ff @(posedge data_clock) begin
      data <= capture_entry[entry] ? data_read_data : through_data;
    end

    assign victim_addr[entry] = addr;
    assign victim_mask[entry] = mask;
    assign victim_full[entry] = full;
    assign victim_data[entry] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_ready <= 2'b0;
      victim_head <= 1'b0;
      victim_tail <= 1'b0;
      victim_count <= 2'd0;
    end else begin
      victim_ready <= (victim_ready & ~unload_entry) | through_entry | capture_entry;
      victim_head <= victim_head ^ load_capture;
      victim_tail <= victim_tail ^ victim_fill;
      victim_count <= victim_count + {1'b0, victim_fill} - {1'b0, load_capture};
    end
  end

  // Write a snapshot at the marker's S2 and clear each line as its drain read issues
  logic [127:0] candidate_line;
  for (genvar line = 0; line < 128; line++) begin : g_candidate
    assign candidate_line[line] = (candidate_index == 7'(line));
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_snapshot
    logic         snapshot_clock;
    logic         write_entry;
    logic         clear_entry;
    logic [127:0] lines;
    assign write_entry = s2_marker & (snapshot_tail == 1'(entry));
    assign clear_entry = issue_drain & (snapshot_head == 1'(entry));

    wcc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_entry | clear_entry),
      .test_enable (scan_en),
      .gclk        (snapshot_clock)
    );

    always_ff @(posedge snapshot_clock) begin
      lines <= write_entry ? mark_lines : (lines & ~candidate_line);
    end

    assign snapshot[entry] = lines;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_head <= 1'b0;
      snapshot_tail <= 1'b0;
      snapshot_count <= 2'd0;
    end else begin
      snapshot_head <= snapshot_head ^ flush_done;
      snapshot_tail <= snapshot_tail ^ s2_marker;
      snapshot_count <= snapshot_count + {1'b0, s2_marker} - {1'b0, flush_done};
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

  // The drain register loads at most one line per edge
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(load_full & load_drain) && !(load_capture & from_macro));

  // A victim read lands in exactly one reserved entry
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(s4_capture[0] & s4_capture[1]) && !(through_entry[0] & through_entry[1]));

  // An S3 operation pushes at most one token, always into a reserved slot
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !((s3_full & victim_fill) | (s3_full & s3_marker) | (victim_fill & s3_marker)));

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(order_push & (order_count == 4'(ORDER_DEPTH))));

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(victim_fill & (victim_count == 2'd2)));

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(s2_marker & (snapshot_count == 2'd2)));

  // The controller never returns more credits than it was given
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    credit <= 3'(DRAIN_CREDITS));

  // A capture token always has its victim entry
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !head_capture || (victim_count != 2'd0));
`endif

endmodule
