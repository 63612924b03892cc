// Buffer ID invariants

  assign credit_exempt = 1'b0;

  // Keep the input buffer's pointers consistent
  logic [1:0] input_head;
  logic [2:0] input_count;
  assign input_head = u_gold.u_input.head;
  assign input_count = u_gold.u_input.count;
  always_comb begin
    assert (u_gold.u_input.tail == 2'(input_head + input_count[1:0]));
  end

  // Hold the buffer ID of each queued entry with bit 0 inverted in the mutant
  // An entry counts as queued from its push to its issue. A count above 4 only
  // follows a push past the credits, and every entry has then been written.
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry_buffer
    logic queued;
    assign queued = (2'(entry - input_head) < input_count) || (input_count > 3'd4);
    always_comb begin
      if (queued) begin
        assert (u_mutant.u_input.g_entry[entry].buffer == (u_gold.u_input.g_entry[entry].buffer ^ 4'b0001));
      end
    end
  end

  // Hold the S2 buffer ID inverted likewise while S2 holds a write or a marker
  always_comb begin
    if (u_gold.u_lookup.s2_write || u_gold.u_lookup.s2_marker) begin
      assert (u_mutant.u_lookup.s2_buf == (u_gold.u_lookup.s2_buf ^ 4'b0001));
    end
  end

  // Hold the buffer of each valid line inverted likewise
  for (genvar line = 0; line < 128; line++) begin : g_line_buffer
    always_comb begin
      if (u_gold.u_line_state.valid[line]) begin
        assert (u_mutant.u_line_state.line_buf[line] == (u_gold.u_line_state.line_buf[line] ^ 4'b0001));
      end
    end
  end

  // Keep the registered set decode one-hot or empty
  logic [63:0] set_select;
  assign set_select = u_gold.u_line_state.set_select;
  always_comb begin
    assert ((set_select & (set_select - 64'd1)) == 64'd0);
  end
