// AHB-Lite register block

module wcc_ahb_regs #(
  parameter int FLUSH_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hsel,
  input  logic [11:2] haddr,
  input  logic        htrans_active,
  input  logic        hwrite,
  input  logic [1:0]  hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        ctrl_enable,
  output logic        ctrl_one_way,
  output logic        ctrl_write,
  input  logic        settings_busy,
  input  logic        mclk_running,
  input  logic [31:0] writes,
  input  logic [31:0] full_drains,
  input  logic [31:0] partial_drains,
  input  logic [31:0] flushes
);

  localparam logic [9:0]  ID_WORD             = 10'h000;
  localparam logic [9:0]  CTRL_WORD           = 10'h001;
  localparam logic [9:0]  STATUS_WORD         = 10'h002;
  localparam logic [9:0]  PARAM_WORD          = 10'h003;
  localparam logic [9:0]  WRITES_WORD         = 10'h004;
  localparam logic [9:0]  FULL_DRAINS_WORD    = 10'h005;
  localparam logic [9:0]  PARTIAL_DRAINS_WORD = 10'h006;
  localparam logic [9:0]  FLUSHES_WORD        = 10'h007;
  localparam logic [31:0] ID_VALUE            = 32'h5743_0100;
  localparam logic [31:0] PARAM_VALUE         = {16'd0, 4'd8, 4'd4, 8'(FLUSH_DEPTH)};

  logic        transfer;
  logic        read;
  logic [1:0]  ctrl_value;
  logic [31:0] read_value;

  // decode the address phase
  assign transfer = hsel && hready && htrans_active;
  assign read = transfer && !hwrite;

  // forward CTRL data to a read in the cycle after its write
  assign ctrl_value = ctrl_write ? hwdata : {ctrl_one_way, ctrl_enable};

  // select the read data
  always_comb begin
    case (haddr)
      ID_WORD:             read_value = ID_VALUE;
      CTRL_WORD:           read_value = {30'd0, ctrl_value};
      STATUS_WORD:         read_value = {30'd0, !mclk_running, settings_busy};
      PARAM_WORD:          read_value = PARAM_VALUE;
      WRITES_WORD:         read_value = writes;
      FULL_DRAINS_WORD:    read_value = full_drains;
      PARTIAL_DRAINS_WORD: read_value = partial_drains;
      FLUSHES_WORD:        read_value = flushes;
      default:             read_value = 32'd0;
    endcase
  end

  // write CTRL in its data phase, register the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hreadyout    <= 1'b0;
      hrdata       <= 32'd0;
      ctrl_write   <= 1'b0;
      ctrl_enable  <= 1'b1;
      ctrl_one_way <= 1'b0;
    end else begin
      hreadyout    <= 1'b1;
      hrdata       <= read ? read_value : 32'd0;
      ctrl_write   <= transfer && hwrite && (haddr == CTRL_WORD);
      ctrl_enable  <= ctrl_write ? hwdata[0] : ctrl_enable;
      ctrl_one_way <= ctrl_write ? hwdata[1] : ctrl_one_way;
    end
  end

endmodule
