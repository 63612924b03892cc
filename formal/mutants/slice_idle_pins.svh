// Idle pin invariants

  assign credit_exempt = 1'b0;

  // Name the operations in each stage
  logic s2_operation;
  logic s2_token;
  logic s3_operation;
  logic s3_token;
  assign s2_operation = u_gold.u_lookup.s2_write || u_gold.u_lookup.s2_marker || u_gold.u_lookup.s2_drain;
  assign s2_token = u_gold.u_lookup.s2_write || u_gold.u_lookup.s2_marker;
  assign s3_operation = u_gold.u_lookup.s3_write || u_gold.u_lookup.s3_marker || u_gold.u_lookup.s3_drain;
  assign s3_token = u_gold.u_lookup.s3_write || u_gold.u_lookup.s3_marker;

  // Keep the S3 flags of a write under s3_write
  always_comb begin
    assert (!u_gold.u_lookup.s3_mask_write || u_gold.u_lookup.s3_write);
    assert (!u_gold.u_lookup.s3_victim || u_gold.u_lookup.s3_write);
    assert (!u_gold.u_lookup.s3_write_through || u_gold.u_lookup.s3_write);
    assert (!u_gold.u_lookup.s3_tag_write || u_gold.u_lookup.s3_write);
  end

  // Hold the S2 address registers equal while S2 holds an operation
  always_comb begin
    if (s2_operation) begin
      assert (u_gold.u_lookup.s2_set == u_mutant.u_lookup.s2_set);
      assert (u_gold.u_line_state.set_select == u_mutant.u_line_state.set_select);
    end
    if (s2_token) begin
      assert (u_gold.u_lookup.s2_tag == u_mutant.u_lookup.s2_tag);
      assert (u_gold.u_lookup.s2_buf == u_mutant.u_lookup.s2_buf);
    end
    if (s2_operation && s3_operation) begin
      assert (u_gold.u_lookup.s2_same_s3 == u_mutant.u_lookup.s2_same_s3);
    end
    if (s2_operation && u_gold.u_merge.s4_mask_write) begin
      assert (u_gold.u_lookup.s2_same_s4 == u_mutant.u_lookup.s2_same_s4);
    end
  end

  // Hold the S3 address registers equal while S3 holds an operation
  always_comb begin
    if (s3_operation) begin
      assert (u_gold.u_lookup.s3_way == u_mutant.u_lookup.s3_way);
      assert (u_gold.u_lookup.s3_set == u_mutant.u_lookup.s3_set);
      assert (u_gold.u_lookup.s3_old_tag == u_mutant.u_lookup.s3_old_tag);
    end
    if (s3_token) begin
      assert (u_gold.u_lookup.s3_tag == u_mutant.u_lookup.s3_tag);
    end
    if (u_gold.u_lookup.s3_tag_write) begin
      assert (u_gold.u_lookup.s3_row == u_mutant.u_lookup.s3_row);
    end
    if (u_gold.u_lookup.s3_drain || u_gold.u_lookup.s3_victim) begin
      assert (u_gold.u_lookup.stored_select == u_mutant.u_lookup.stored_select);
    end
  end

  // Hold the S4 address registers equal while S4 holds a mask write or a drain read
  always_comb begin
    if (u_gold.u_merge.s4_mask_write) begin
      assert (u_gold.u_merge.s4_way == u_mutant.u_merge.s4_way);
      assert (u_gold.u_merge.s4_set == u_mutant.u_merge.s4_set);
    end
    if (u_gold.u_drain.s4_drain) begin
      assert (u_gold.u_drain.s4_drain_addr == u_mutant.u_drain.s4_drain_addr);
    end
  end
