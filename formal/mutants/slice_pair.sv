// Slice equivalence miter

module slice_pair (
  input logic         mclk,
  input logic         rst_n,
  input logic [3:0]   scan_in,
  input logic         wr_valid,
  input logic         wr_half,
  input logic [5:0]   wr_set,
  input logic [19:0]  wr_tag,
  input logic [3:0]   wr_buf,
  input logic [255:0] wr_data,
  input logic [31:0]  wr_be,
  input logic         fl_valid,
  input logic [3:0]   fl_buf,
  input logic         dr_credit,
  input logic         cfg_one_way,
  input logic         idle_half,
  input logic [5:0]   idle_set,
  input logic [19:0]  idle_tag,
  input logic [3:0]   idle_buf,
  input logic [255:0] idle_data,
  input logic [31:0]  idle_be,
  input logic [3:0]   idle_fl_buf
);

  // Drive the pins of the second copy
  // With IDLE_PINS the second copy sees its own free values on the write and marker
  // pins in every cycle in which neither valid is high, as a tap register that loads
  // in idle cycles would show them.
  logic         pins_valid;
  logic         mutant_half;
  logic [5:0]   mutant_set;
  logic [19:0]  mutant_tag;
  logic [3:0]   mutant_buf;
  logic [255:0] mutant_data;
  logic [31:0]  mutant_be;
  logic [3:0]   mutant_fl_buf;
  assign pins_valid = wr_valid | fl_valid;
`ifdef IDLE_PINS
  assign mutant_half = pins_valid ? wr_half : idle_half;
  assign mutant_set = pins_valid ? wr_set : idle_set;
  assign mutant_tag = pins_valid ? wr_tag : idle_tag;
  assign mutant_buf = pins_valid ? wr_buf : idle_buf;
  assign mutant_data = pins_valid ? wr_data : idle_data;
  assign mutant_be = pins_valid ? wr_be : idle_be;
  assign mutant_fl_buf = pins_valid ? fl_buf : idle_fl_buf;
`else
  assign mutant_half = wr_half;
  assign mutant_set = wr_set;
  assign mutant_tag = wr_tag;
  assign mutant_buf = wr_buf;
  assign mutant_data = wr_data;
  assign mutant_be = wr_be;
  assign mutant_fl_buf = fl_buf;
`endif

  // Outputs of both copies
  logic [3:0]   gold_scan_out;
  logic         gold_wr_credit;
  logic         gold_fl_done;
  logic         gold_dr_valid;
  logic [25:0]  gold_dr_addr;
  logic [511:0] gold_dr_data;
  logic [63:0]  gold_dr_mask;
  logic         gold_ev_full;
  logic         gold_ev_partial;
  logic [3:0]   mutant_scan_out;
  logic         mutant_wr_credit;
  logic         mutant_fl_done;
  logic         mutant_dr_valid;
  logic [25:0]  mutant_dr_addr;
  logic [511:0] mutant_dr_data;
  logic [63:0]  mutant_dr_mask;
  logic         mutant_ev_full;
  logic         mutant_ev_partial;

  // Original slice
  wcc_slice u_gold (
    .mclk        (mclk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     (scan_in),
    .scan_out    (gold_scan_out),
    .wr_valid    (wr_valid),
    .wr_half     (wr_half),
    .wr_set      (wr_set),
    .wr_tag      (wr_tag),
    .wr_buf      (wr_buf),
    .wr_data     (wr_data),
    .wr_be       (wr_be),
    .wr_credit   (gold_wr_credit),
    .fl_valid    (fl_valid),
    .fl_buf      (fl_buf),
    .fl_done     (gold_fl_done),
    .dr_valid    (gold_dr_valid),
    .dr_addr     (gold_dr_addr),
    .dr_data     (gold_dr_data),
    .dr_mask     (gold_dr_mask),
    .dr_credit   (dr_credit),
    .cfg_one_way (cfg_one_way),
    .ev_full     (gold_ev_full),
    .ev_partial  (gold_ev_partial)
  );

  // Second slice, mutated or as written
  wcc_slice_mutant u_mutant (
    .mclk        (mclk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     (scan_in),
    .scan_out    (mutant_scan_out),
    .wr_valid    (wr_valid),
    .wr_half     (mutant_half),
    .wr_set      (mutant_set),
    .wr_tag      (mutant_tag),
    .wr_buf      (mutant_buf),
    .wr_data     (mutant_data),
    .wr_be       (mutant_be),
    .wr_credit   (mutant_wr_credit),
    .fl_valid    (fl_valid),
    .fl_buf      (mutant_fl_buf),
    .fl_done     (mutant_fl_done),
    .dr_valid    (mutant_dr_valid),
    .dr_addr     (mutant_dr_addr),
    .dr_data     (mutant_dr_data),
    .dr_mask     (mutant_dr_mask),
    .dr_credit   (dr_credit),
    .cfg_one_way (cfg_one_way),
    .ev_full     (mutant_ev_full),
    .ev_partial  (mutant_ev_partial)
  );

  // Compare the slice outputs in every cycle
  logic credit_exempt;
  always_comb begin
    assert (gold_scan_out == mutant_scan_out);
    assert (credit_exempt || (gold_wr_credit == mutant_wr_credit));
    assert (gold_fl_done == mutant_fl_done);
    assert (gold_dr_valid == mutant_dr_valid);
    assert (gold_dr_addr == mutant_dr_addr);
    assert (gold_dr_data == mutant_dr_data);
    assert (gold_dr_mask == mutant_dr_mask);
    assert (gold_ev_full == mutant_ev_full);
    assert (gold_ev_partial == mutant_ev_partial);
  end

  // Compare the macro pins
  slice_macro_check #(.ADDR(6)) u_check_tag (
    .gold_ren     (u_gold.u_tag.read_enable),
    .gold_raddr   (u_gold.u_tag.read_addr),
    .gold_wen     (u_gold.u_tag.write_enable),
    .gold_waddr   (u_gold.u_tag.write_addr),
    .gold_wdata   (u_gold.u_tag.write_data),
    .gold_wmask   (u_gold.u_tag.write_mask),
    .mutant_ren   (u_mutant.u_tag.read_enable),
    .mutant_raddr (u_mutant.u_tag.read_addr),
    .mutant_wen   (u_mutant.u_tag.write_enable),
    .mutant_waddr (u_mutant.u_tag.write_addr),
    .mutant_wdata (u_mutant.u_tag.write_data),
    .mutant_wmask (u_mutant.u_tag.write_mask)
  );

  slice_macro_check #(.ADDR(7)) u_check_mask (
    .gold_ren     (u_gold.u_mask.read_enable),
    .gold_raddr   (u_gold.u_mask.read_addr),
    .gold_wen     (u_gold.u_mask.write_enable),
    .gold_waddr   (u_gold.u_mask.write_addr),
    .gold_wdata   (u_gold.u_mask.write_data),
    .gold_wmask   (u_gold.u_mask.write_mask),
    .mutant_ren   (u_mutant.u_mask.read_enable),
    .mutant_raddr (u_mutant.u_mask.read_addr),
    .mutant_wen   (u_mutant.u_mask.write_enable),
    .mutant_waddr (u_mutant.u_mask.write_addr),
    .mutant_wdata (u_mutant.u_mask.write_data),
    .mutant_wmask (u_mutant.u_mask.write_mask)
  );

  // The eight data macros share their read pins, so data 0 stands for the reads
  slice_macro_check #(.ADDR(7)) u_check_data0 (
    .gold_ren     (u_gold.u_data0.read_enable),
    .gold_raddr   (u_gold.u_data0.read_addr),
    .gold_wen     (u_gold.u_data0.write_enable),
    .gold_waddr   (u_gold.u_data0.write_addr),
    .gold_wdata   (u_gold.u_data0.write_data),
    .gold_wmask   (u_gold.u_data0.write_mask),
    .mutant_ren   (u_mutant.u_data0.read_enable),
    .mutant_raddr (u_mutant.u_data0.read_addr),
    .mutant_wen   (u_mutant.u_data0.write_enable),
    .mutant_waddr (u_mutant.u_data0.write_addr),
    .mutant_wdata (u_mutant.u_data0.write_data),
    .mutant_wmask (u_mutant.u_data0.write_mask)
  );

  slice_macro_check #(.ADDR(7)) u_check_data1 (
    .gold_ren     (u_gold.u_data1.read_enable),
    .gold_raddr   (u_gold.u_data1.read_addr),
    .gold_wen     (u_gold.u_data1.write_enable),
    .gold_waddr   (u_gold.u_data1.write_addr),
    .gold_wdata   (u_gold.u_data1.write_data),
    .gold_wmask   (u_gold.u_data1.write_mask),
    .mutant_ren   (u_mutant.u_data1.read_enable),
    .mutant_raddr (u_mutant.u_data1.read_addr),
    .mutant_wen   (u_mutant.u_data1.write_enable),
    .mutant_waddr (u_mutant.u_data1.write_addr),
    .mutant_wdata (u_mutant.u_data1.write_data),
    .mutant_wmask (u_mutant.u_data1.write_mask)
  );

  slice_macro_check #(.ADDR(7)) u_check_data2 (
    .gold_ren     (u_gold.u_data2.read_enable),
    .gold_raddr   (u_gold.u_data2.read_addr),
    .gold_wen     (u_gold.u_data2.write_enable),
    .gold_waddr   (u_gold.u_data2.write_addr),
    .gold_wdata   (u_gold.u_data2.write_data),
    .gold_wmask   (u_gold.u_data2.write_mask),
    .mutant_ren   (u_mutant.u_data2.read_enable),
    .mutant_raddr (u_mutant.u_data2.read_addr),
    .mutant_wen   (u_mutant.u_data2.write_enable),
    .mutant_waddr (u_mutant.u_data2.write_addr),
    .mutant_wdata (u_mutant.u_data2.write_data),
    .mutant_wmask (u_mutant.u_data2.write_mask)
  );

  slice_macro_check #(.ADDR(7)) u_check_data3 (
    .gold_ren     (u_gold.u_data3.read_enable),
    .gold_raddr   (u_gold.u_data3.read_addr),
    .gold_wen     (u_gold.u_data3.write_enable),
    .gold_waddr   (u_gold.u_data3.write_addr),
    .gold_wdata   (u_gold.u_data3.write_data),
    .gold_wmask   (u_gold.u_data3.write_mask),
    .mutant_ren   (u_mutant.u_data3.read_enable),
    .mutant_raddr (u_mutant.u_data3.read_addr),
    .mutant_wen   (u_mutant.u_data3.write_enable),
    .mutant_waddr (u_mutant.u_data3.write_addr),
    .mutant_wdata (u_mutant.u_data3.write_data),
    .mutant_wmask (u_mutant.u_data3.write_mask)
  );

  slice_macro_check #(.ADDR(7)) u_check_data4 (
    .gold_ren     (u_gold.u_data4.read_enable),
    .gold_raddr   (u_gold.u_data4.read_addr),
    .gold_wen     (u_gold.u_data4.write_enable),
    .gold_waddr   (u_gold.u_data4.write_addr),
    .gold_wdata   (u_gold.u_data4.write_data),
    .gold_wmask   (u_gold.u_data4.write_mask),
    .mutant_ren   (u_mutant.u_data4.read_enable),
    .mutant_raddr (u_mutant.u_data4.read_addr),
    .mutant_wen   (u_mutant.u_data4.write_enable),
    .mutant_waddr (u_mutant.u_data4.write_addr),
    .mutant_wdata (u_mutant.u_data4.write_data),
    .mutant_wmask (u_mutant.u_data4.write_mask)
  );

  slice_macro_check #(.ADDR(7)) u_check_data5 (
    .gold_ren     (u_gold.u_data5.read_enable),
    .gold_raddr   (u_gold.u_data5.read_addr),
    .gold_wen     (u_gold.u_data5.write_enable),
    .gold_waddr   (u_gold.u_data5.write_addr),
    .gold_wdata   (u_gold.u_data5.write_data),
    .gold_wmask   (u_gold.u_data5.write_mask),
    .mutant_ren   (u_mutant.u_data5.read_enable),
    .mutant_raddr (u_mutant.u_data5.read_addr),
    .mutant_wen   (u_mutant.u_data5.write_enable),
    .mutant_waddr (u_mutant.u_data5.write_addr),
    .mutant_wdata (u_mutant.u_data5.write_data),
    .mutant_wmask (u_mutant.u_data5.write_mask)
  );

  slice_macro_check #(.ADDR(7)) u_check_data6 (
    .gold_ren     (u_gold.u_data6.read_enable),
    .gold_raddr   (u_gold.u_data6.read_addr),
    .gold_wen     (u_gold.u_data6.write_enable),
    .gold_waddr   (u_gold.u_data6.write_addr),
    .gold_wdata   (u_gold.u_data6.write_data),
    .gold_wmask   (u_gold.u_data6.write_mask),
    .mutant_ren   (u_mutant.u_data6.read_enable),
    .mutant_raddr (u_mutant.u_data6.read_addr),
    .mutant_wen   (u_mutant.u_data6.write_enable),
    .mutant_waddr (u_mutant.u_data6.write_addr),
    .mutant_wdata (u_mutant.u_data6.write_data),
    .mutant_wmask (u_mutant.u_data6.write_mask)
  );

  slice_macro_check #(.ADDR(7)) u_check_data7 (
    .gold_ren     (u_gold.u_data7.read_enable),
    .gold_raddr   (u_gold.u_data7.read_addr),
    .gold_wen     (u_gold.u_data7.write_enable),
    .gold_waddr   (u_gold.u_data7.write_addr),
    .gold_wdata   (u_gold.u_data7.write_data),
    .gold_wmask   (u_gold.u_data7.write_mask),
    .mutant_ren   (u_mutant.u_data7.read_enable),
    .mutant_raddr (u_mutant.u_data7.read_addr),
    .mutant_wen   (u_mutant.u_data7.write_enable),
    .mutant_waddr (u_mutant.u_data7.write_addr),
    .mutant_wdata (u_mutant.u_data7.write_data),
    .mutant_wmask (u_mutant.u_data7.write_mask)
  );

  // Add the invariants and conditions of one proof
`ifdef PIN_BUF
  `include "slice_pin_buf.svh"
`elsif MASK_READ
  `include "slice_mask_read.svh"
`elsif ORDER_ANY
  `include "slice_order_any.svh"
`elsif IDLE_PINS
  `include "slice_idle_pins.svh"
`elsif RESET_CREDIT
  `include "slice_reset_credit.svh"
`else
  assign credit_exempt = 1'b0;
`endif

endmodule

// Macro pin comparison
// Both copies read one free value per macro in each cycle, which stands for any
// contents. That holds only while the copies write alike and read one row whenever
// both read.
module slice_macro_check #(
  parameter int ADDR = 7
) (
  input logic            gold_ren,
  input logic [ADDR-1:0] gold_raddr,
  input logic            gold_wen,
  input logic [ADDR-1:0] gold_waddr,
  input logic [63:0]     gold_wdata,
  input logic [63:0]     gold_wmask,
  input logic            mutant_ren,
  input logic [ADDR-1:0] mutant_raddr,
  input logic            mutant_wen,
  input logic [ADDR-1:0] mutant_waddr,
  input logic [63:0]     mutant_wdata,
  input logic [63:0]     mutant_wmask
);

  always_comb begin
    assert (gold_wen == mutant_wen);
    if (gold_wen) begin
      assert (gold_waddr == mutant_waddr);
      assert (gold_wmask == mutant_wmask);
      assert ((gold_wdata & gold_wmask) == (mutant_wdata & mutant_wmask));
    end
    if (gold_ren && mutant_ren) begin
      assert (gold_raddr == mutant_raddr);
    end
  end

endmodule
