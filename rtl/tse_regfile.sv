// APB slave and global registers

module tse_regfile #(
  parameter int LANES       = 4,
  parameter int SCAN_CHAINS = 2 * LANES + 2
) (
  input         pclk,
  input         rst,
  input         core_reset,
  input         scan_en,
  input  [15:0] apb_addr,
  input         apb_sel,
  input         apb_enable,
  input         apb_write,
  input  [31:0] apb_wdata,
  output [31:0] apb_rdata,
  output        apb_ready,
  output        apb_slverr,
  output        core_start,
  output [15:0] core_addr,
  output        core_write,
  output [31:0] core_wdata,
  input         core_idle,
  input         core_done,
  input  [31:0] core_rdata,
  input         core_err
);

  localparam logic [31:0] ID_VALUE = 32'h5453_4501;
  localparam logic [3:0]  CONFIG_LANES = 4'(LANES);
  localparam logic [7:0]  CONFIG_CHAINS = 8'(SCAN_CHAINS);

  // APB input port registers
  logic        sel_q;
  logic        enable_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge pclk) begin
    if (rst) begin
      sel_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      sel_q <= apb_sel;
      enable_q <= apb_enable;
    end
  end

  always_ff @(posedge pclk) begin
    write_q <= apb_write;
    addr_q <= apb_addr;
    wdata_q <= apb_wdata;
  end

  // Decode the transfer
  wire [1:0]  lane = addr_q[15:14];
  wire [13:0] offset = addr_q[13:0];
  wire        unaligned = addr_q[1:0] != 2'd0;
  wire        lane_missing = 32'(lane) >= LANES;
  wire        global_window = offset[13:8] == 6'h3F;
  wire        global_reg = (lane == 2'd0) & (offset[13:4] == 10'h3F0);
  wire        scratch_reg = global_reg & (offset[3:2] == 2'd2);
  wire        global_ro_write = global_reg & write_q & ~scratch_reg;
  wire        local_err = unaligned | lane_missing | (global_window & ~global_reg) | global_ro_write;
  wire        local_access = local_err | global_window;

  // Track the transfer in hand
  logic ready_q;
  logic slverr_q;
  logic [31:0] rdata_q;
  logic busy;
  logic pending;
  logic answered;

  // A transfer begins at its setup phase, or at an access phase that was not answered (after a reset).
  wire begin_transfer = sel_q & ~ready_q & ~busy & ~(enable_q & answered);

  // Global registers
  logic [31:0] scratch;
  logic [31:0] global_rdata;

  wire scratch_write = begin_transfer & scratch_reg & write_q & ~local_err;

  wire scratch_clk;
  tse_clock_gate u_gate_scratch (.clk(pclk), .enable(scratch_write | rst), .test_enable(scan_en), .gated_clk(scratch_clk));

  always_ff @(posedge scratch_clk) begin
    if (rst) begin
      scratch <= 32'd0;
    end else begin
      scratch <= wdata_q;
    end
  end

  always_comb begin
    case (offset[3:2])
      2'd0: global_rdata = ID_VALUE;
      2'd1: global_rdata = {16'd0, CONFIG_CHAINS, 4'd0, CONFIG_LANES};
      2'd2: global_rdata = scratch;
      default: global_rdata = {31'd0, core_reset};
    endcase
  end

  // Answer and hand core accesses to the bridge
  wire core_begin = begin_transfer & ~local_access;
  assign core_start = (core_begin | pending) & core_idle & ~core_reset;
  assign core_addr = addr_q;
  assign core_write = write_q;
  assign core_wdata = wdata_q;

  always_ff @(posedge pclk) begin
    if (rst) begin
      ready_q <= 1'b0;
      slverr_q <= 1'b0;
      rdata_q <= 32'd0;
      busy <= 1'b0;
      pending <= 1'b0;
      answered <= 1'b0;
    end else begin
      ready_q <= 1'b0;
      slverr_q <= 1'b0;
      rdata_q <= 32'd0;

      if (begin_transfer) begin
        answered <= 1'b1;
      end else if (~sel_q | ~enable_q) begin
        answered <= 1'b0;
      end

      if (begin_transfer & local_access) begin
        ready_q <= 1'b1;
        slverr_q <= local_err;
        if (~local_err & ~write_q) begin
          rdata_q <= global_rdata;
        end
      end else if (begin_transfer & core_reset) begin
        ready_q <= 1'b1;
        slverr_q <= 1'b1;
      end else if (begin_transfer) begin
        busy <= 1'b1;
        pending <= ~core_idle;
      end else if (busy & core_reset) begin
        ready_q <= 1'b1;
        slverr_q <= 1'b1;
        busy <= 1'b0;
        pending <= 1'b0;
      end else if (busy & core_done) begin
        ready_q <= 1'b1;
        slverr_q <= core_err;
        busy <= 1'b0;
        if (~core_err & ~write_q) begin
          rdata_q <= core_rdata;
        end
      end else if (core_start) begin
        pending <= 1'b0;
      end
    end
  end

  assign apb_ready = ready_q;
  assign apb_slverr = slverr_q;
  assign apb_rdata = rdata_q;

endmodule
