// Tag lookup and allocation

module wcc_lookup (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            cfg_one_way,

  // S1 issue
  input  logic            issue_input,
  input  logic            issue_drain,
  input  logic            candidate_marker,
  input  logic [5:0]      candidate_set,
  input  logic [19:0]     candidate_tag,
  input  logic [3:0]      candidate_buf,
  input  logic            drain_way,
  input  logic [5:0]      drain_set,
  output logic [5:0]      s1_set,

  // tag macro
  output logic            tag_read_enable,
  output logic [5:0]      tag_read_addr,
  input  logic [63:0]     tag_read_data,
  output logic            tag_write_enable,
  output logic [5:0]      tag_write_addr,
  output logic [63:0]     tag_write_data,

  // line state of the S2 set
  input  logic [1:0]      way_valid,
  input  logic [1:0]      way_pending,
  input  logic [1:0][3:0] way_buf,

  // mask macro read
  output logic            mask_read_enable,
  output logic [6:0]      mask_read_addr,

  // S3 full forward and S4 mask write
  input  logic            s3_full,
  input  logic            s4_mask_write,
  input  logic            s4_way,

  // S2 operation
  output logic            s2_write,
  output logic            s2_marker,
  output logic            s2_drain,
  output logic [3:0]      s2_buf,
  output logic            alloc_valid,
  output logic            alloc_way,

  // S3 operation
  output logic            s3_write,
  output logic            s3_marker,
  output logic            s3_drain,
  output logic            s3_victim,
  output logic            s3_write_through,
  output logic            s3_mask_write,
  output logic            s3_way,
  output logic [5:0]      s3_set,
  output logic [19:0]     s3_tag,
  output logic [19:0]     s3_old_tag,
  output logic [2:0]      merge_select,
  output logic [2:0]      stored_select
);

  // Choice bits of one lookup
  localparam int CHOICE_WAY = 0;
  localparam int CHOICE_HIT = 1;
  localparam int CHOICE_ALLOC = 2;
  localparam int CHOICE_VICTIM = 3;
  localparam int CHOICE_THROUGH = 4;

  logic [5:0]  s2_set;
  logic [19:0] s2_tag;
  logic        s2_drain_way;
  logic        s2_same_s3;
  logic        s2_same_s4;
  logic        s3_tag_write;
  logic [40:0] s3_row;

  // Decide hit, allocation and victim for a given set of usable ways
  function automatic logic [4:0] choose(
    input logic [1:0] usable,
    input logic [1:0] valid,
    input logic [1:0] equal,
    input logic [1:0] same_buffer,
    input logic       older,
    input logic       one_way
  );
    logic [1:0] hit;
    logic       any_hit;
    logic       same_hit;
    logic       miss_way;
    logic       miss_room;
    logic       miss_victim;
    logic [4:0] result;
    hit = usable & equal;
    any_hit = hit[0] | hit[1];
    same_hit = (hit[0] & same_buffer[0]) | (hit[1] & same_buffer[1]);
    if (one_way) begin
      miss_way = 1'b0;
      miss_room = ~valid[0] | usable[0];
      miss_victim = valid[0];
    end else if (!valid[0]) begin
      miss_way = 1'b0;
      miss_room = 1'b1;
      miss_victim = 1'b0;
    end else if (!valid[1]) begin
      miss_way = 1'b1;
      miss_room = 1'b1;
      miss_victim = 1'b0;
    end else begin
      miss_way = usable[1] & (older | ~usable[0]);
      miss_room = usable[0] | usable[1];
      miss_victim = 1'b1;
    end
    result[CHOICE_WAY] = any_hit ? hit[1] : miss_way;
    result[CHOICE_HIT] = same_hit;
    result[CHOICE_ALLOC] = (any_hit & ~same_hit) | (~any_hit & miss_room);
    result[CHOICE_VICTIM] = (any_hit & ~same_hit) | (~any_hit & miss_room & miss_victim);
    result[CHOICE_THROUGH] = ~any_hit & ~miss_room;
    return result;
  endfunction

  // Select the S1 set and read the tag row
  assign s1_set = issue_drain ? drain_set : candidate_set;
  assign tag_read_enable = issue_input | issue_drain;
  assign tag_read_addr = s1_set;

  // Load the S2 operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_write <= 1'b0;
      s2_marker <= 1'b0;
      s2_drain <= 1'b0;
      s2_same_s3 <= 1'b0;
      s2_same_s4 <= 1'b0;
    end else begin
      s2_write <= issue_input & ~candidate_marker;
      s2_marker <= issue_input & candidate_marker;
      s2_drain <= issue_drain;
      s2_same_s3 <= (s1_set == s2_set);
      s2_same_s4 <= (s1_set == s3_set);
    end
  end

  // Load the S2 address, qualified by the flags above
  always_ff @(posedge clk) begin
    s2_set <= s1_set;
    s2_tag <= candidate_tag;
    s2_buf <= candidate_buf;
    s2_drain_way <= drain_way;
  end

  // Bypass the tag row that S3 writes at this edge
  logic        row_bypass;
  logic [40:0] row;
  assign row_bypass = s2_same_s3 & s3_tag_write;
  assign row = row_bypass ? s3_row : tag_read_data[40:0];

  // Compare both ways
  logic [1:0] tag_equal;
  logic [1:0] same_buffer;
  logic [1:0] open_way;
  logic [1:0] full_match;
  assign tag_equal[0] = (row[19:0] == s2_tag);
  assign tag_equal[1] = (row[39:20] == s2_tag);
  assign same_buffer[0] = (way_buf[0] == s2_buf);
  assign same_buffer[1] = (way_buf[1] == s2_buf);
  assign open_way = way_valid & ~way_pending;
  assign full_match[0] = s2_same_s3 & s3_mask_write & ~s3_way;
  assign full_match[1] = s2_same_s3 & s3_mask_write & s3_way;

  // Decide for both values of the late S3 full flag, then select
  logic [4:0] choice_open;
  logic [4:0] choice_full;
  logic [4:0] choice;
  assign choice_open = choose(open_way, way_valid, tag_equal, same_buffer, row[40], cfg_one_way);
  assign choice_full = choose(open_way & ~full_match, way_valid, tag_equal, same_buffer, row[40], cfg_one_way);
  assign choice = s3_full ? choice_full : choice_open;

  // Resolve the S2 line
  logic s2_way;
  assign alloc_valid = s2_write & choice[CHOICE_ALLOC];
  assign alloc_way = choice[CHOICE_WAY];
  assign s2_way = s2_drain ? s2_drain_way : choice[CHOICE_WAY];

  // Read the stored mask of the S2 line
  assign mask_read_enable = s2_write | s2_drain;
  assign mask_read_addr = {s2_way, s2_set};

  // Write the tag row of a new line
  logic [40:0] new_row;
  assign new_row = alloc_way ? {1'b0, s2_tag, row[19:0]} : {1'b1, row[39:20], s2_tag};
  assign tag_write_enable = alloc_valid;
  assign tag_write_addr = s2_set;
  assign tag_write_data = {23'b0, new_row};

  // Match the S2 line against the lines that S4 and S5 will hold
  logic match_s4;
  logic match_s5;
  logic merge_hit;
  assign match_s4 = s2_same_s3 & s3_mask_write & (s2_way == s3_way);
  assign match_s5 = s2_same_s4 & s4_mask_write & (s2_way == s4_way);
  assign merge_hit = s2_write & choice[CHOICE_HIT];

  // Load the S3 control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_write <= 1'b0;
      s3_marker <= 1'b0;
      s3_drain <= 1'b0;
      s3_victim <= 1'b0;
      s3_write_through <= 1'b0;
      s3_mask_write <= 1'b0;
      s3_tag_write <= 1'b0;
      merge_select <= 3'b0;
      stored_select <= 3'b0;
    end else begin
      s3_write <= s2_write;
      s3_marker <= s2_marker;
      s3_drain <= s2_drain;
      s3_victim <= s2_write & choice[CHOICE_VICTIM];
      s3_write_through <= s2_write & choice[CHOICE_THROUGH];
      s3_mask_write <= s2_write & ~choice[CHOICE_THROUGH];
      s3_tag_write <= alloc_valid;
      merge_select[0] <= merge_hit & match_s4;
      merge_select[1] <= merge_hit & ~match_s4 & match_s5;
      merge_select[2] <= merge_hit & ~match_s4 & ~match_s5;
      stored_select[0] <= match_s4;
      stored_select[1] <= ~match_s4 & match_s5;
      stored_select[2] <= ~match_s4 & ~match_s5;
    end
  end

  // Load the S3 address and the bypass row
  always_ff @(posedge clk) begin
    s3_way <= s2_way;
    s3_set <= s2_set;
    s3_tag <= s2_tag;
    s3_old_tag <= s2_way ? row[39:20] : row[19:0];
    s3_row <= new_row;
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

  // A write never hits or allocates the line that S3 makes full
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(s2_write & ~choice[CHOICE_THROUGH] & s3_full & s2_same_s3 & s3_mask_write & (s2_way == s3_way)));

  // At most one usable way holds the tag
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(s2_write & open_way[0] & open_way[1] & tag_equal[0] & tag_equal[1]));
`endif

endmodule
