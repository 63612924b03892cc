// Order queue and victim buffer invariants

  assign credit_exempt = 1'b0;

  // Name the drain state of the original
  logic [3:0] order_count;
  logic [2:0] order_head;
  logic [1:0] victim_count;
  logic       victim_head;
  logic [1:0] victim_ready;
  logic [1:0] s4_capture;
  logic       s2_write;
  logic       s2_marker;
  logic       s3_write;
  logic       s3_marker;
  logic       s3_fill;
  assign order_count = u_gold.u_drain.order_count;
  assign order_head = u_gold.u_drain.order_head;
  assign victim_count = u_gold.u_drain.victim_count;
  assign victim_head = u_gold.u_drain.victim_head;
  assign victim_ready = u_gold.u_drain.victim_ready;
  assign s4_capture = u_gold.u_drain.s4_capture;
  assign s2_write = u_gold.u_lookup.s2_write;
  assign s2_marker = u_gold.u_lookup.s2_marker;
  assign s3_write = u_gold.u_lookup.s3_write;
  assign s3_marker = u_gold.u_lookup.s3_marker;
  assign s3_fill = u_gold.u_lookup.s3_victim || u_gold.u_lookup.s3_write_through;

  // Count the CAPTURE tokens in the order queue
  logic [7:0] capture_token;
  logic [3:0] capture_count;
  for (genvar entry = 0; entry < 8; entry++) begin : g_order_entry
    assign capture_token[entry] = ((3'(entry - order_head) < order_count[2:0]) || (order_count == 4'd8))
                                  && (u_gold.u_drain.g_order[entry].kind == 2'd1);
  end
  always_comb begin
    capture_count = 4'd0;
    for (int entry = 0; entry < 8; entry++) begin
      capture_count = capture_count + {3'd0, capture_token[entry]};
    end
  end

  // Mark the occupied victim entries
  logic [1:0] victim_occupied;
  assign victim_occupied[0] = (victim_count == 2'd2) || ((victim_count == 2'd1) && !victim_head);
  assign victim_occupied[1] = (victim_count == 2'd2) || ((victim_count == 2'd1) && victim_head);

  // Keep the S2 and S3 flags of one operation consistent
  always_comb begin
    assert (!(s2_write && s2_marker));
    assert (!(s3_write && s3_marker));
    assert (!u_gold.u_lookup.s3_mask_write || s3_write);
    assert (!u_gold.u_lookup.s3_victim || s3_write);
    assert (!u_gold.u_lookup.s3_write_through || s3_write);
    assert (!(u_gold.u_lookup.s3_victim && u_gold.u_lookup.s3_write_through));
  end

  // Keep the queues within their reservations
  always_comb begin
    assert (order_count <= 4'd8);
    assert (u_gold.u_drain.order_tail == 3'(order_head + order_count[2:0]));
    assert (victim_count <= 2'd2);
    assert (u_gold.u_drain.victim_tail == (victim_head ^ victim_count[0]));
    assert ({1'b0, order_count} + {4'd0, s2_write || s2_marker} + {4'd0, s3_write || s3_marker} <= 5'd8);
    assert ({1'b0, victim_count} + {2'd0, s2_write} + {2'd0, s3_fill} <= 3'd2);
  end

  // Match each occupied victim entry with one CAPTURE token
  always_comb begin
    assert (capture_count == {2'd0, victim_count});
    assert ((victim_ready & ~victim_occupied) == 2'b00);
    assert ((s4_capture & ~victim_occupied) == 2'b00);
    assert ((s4_capture & victim_ready) == 2'b00);
    assert (s4_capture != 2'b11);
  end

  // Find no ready victim while the order queue is empty, the claim behind the mutant
  always_comb begin
    assert (!((order_count == 4'd0) && victim_ready[victim_head]));
  end
