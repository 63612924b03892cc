// Mask read invariants

  assign credit_exempt = 1'b0;

  // Keep the S3 flags of a write under s3_write
  always_comb begin
    assert (!u_gold.u_lookup.s3_mask_write || u_gold.u_lookup.s3_write);
    assert (!u_gold.u_lookup.s3_victim || u_gold.u_lookup.s3_write);
    assert (!u_gold.u_lookup.s3_write_through || u_gold.u_lookup.s3_write);
  end

  // Hold equal mask read data whenever S3 holds a write or a drain read
  // The mutant also reads the mask macro in idle cycles, so its read data differs
  // in the cycles after them, which no operation uses.
  always_comb begin
    if (u_gold.u_lookup.s3_write || u_gold.u_lookup.s3_drain) begin
      assert (u_gold.u_mask.read_data == u_mutant.u_mask.read_data);
    end
  end
