// Canopy-TSE test-signal engine

module canopy_tse #(
  parameter int LANES       = 3,
  parameter int SCAN_CHAINS = 2 * LANES + 2
) (
  input                    clk,
  input                    rst_n,
  input                    pclk,
  input                    presetn,
  input                    frame_pulse,

  output [128*LANES-1:0]   gen_data,
  output [7*LANES-1:0]     gen_channel,
  output [LANES-1:0]       gen_valid,
  output [LANES-1:0]       gen_frame_start,
  output [16*LANES-1:0]    gen_cm,
  input  [LANES-1:0]       mux_hold,

  input  [128*LANES-1:0]   chk_data,
  input  [7*LANES-1:0]     chk_channel,
  input  [LANES-1:0]       chk_valid,
  input  [LANES-1:0]       chk_frame_start,
  input  [16*LANES-1:0]    chk_cm,

  input  [15:0]            apb_addr,
  input                    apb_sel,
  input                    apb_enable,
  input                    apb_write,
  input  [31:0]            apb_wdata,
  output [31:0]            apb_rdata,
  output                   apb_ready,
  output                   apb_slverr,

  input                    scan_en,
  input                    test_mode,
  input  [SCAN_CHAINS-1:0] scan_in,
  output [SCAN_CHAINS-1:0] scan_out
);

  if ((LANES < 2) || (LANES > 4)) begin : g_lanes_check
    $error("canopy_tse: LANES must be 2 to 4");
  end

  // Reset synchronizers, one for each reset in each domain
  wire core_rst;
  wire core_rst_pclk;
  wire apb_rst;
  wire apb_rst_clk;

  tse_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_async(rst_n),
    .test_mode(test_mode),
    .rst(core_rst)
  );

  tse_reset_sync u_core_reset_pclk (
    .clk(pclk),
    .rst_n_async(rst_n),
    .test_mode(test_mode),
    .rst(core_rst_pclk)
  );

  tse_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_n_async(presetn),
    .test_mode(test_mode),
    .rst(apb_rst)
  );

  tse_reset_sync u_apb_reset_clk (
    .clk(clk),
    .rst_n_async(presetn),
    .test_mode(test_mode),
    .rst(apb_rst_clk)
  );

  // Frame pulse port register
  logic frame_pulse_q;

  always_ff @(posedge clk) begin
    frame_pulse_q <= frame_pulse;
  end

  // APB slave and bridge
  wire        core_start;
  wire [15:0] core_addr;
  wire        core_write;
  wire [31:0] core_wdata;
  wire        core_idle;
  wire        core_done;
  wire [31:0] core_rdata;
  wire        core_err;

  tse_regfile #(
    .LANES(LANES),
    .SCAN_CHAINS(SCAN_CHAINS)
  ) u_regfile (
    .pclk(pclk),
    .rst(apb_rst),
    .core_reset(core_rst_pclk),
    .scan_en(scan_en),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .core_start(core_start),
    .core_addr(core_addr),
    .core_write(core_write),
    .core_wdata(core_wdata),
    .core_idle(core_idle),
    .core_done(core_done),
    .core_rdata(core_rdata),
    .core_err(core_err)
  );

  wire [LANES-1:0]    reg_req;
  wire                reg_write;
  wire [13:0]         reg_addr;
  wire [31:0]         reg_wdata;
  wire [LANES-1:0]    reg_ack;
  wire [32*LANES-1:0] reg_rdata;
  wire [LANES-1:0]    reg_err;

  tse_apb_bridge #(
    .LANES(LANES)
  ) u_bridge (
    .pclk(pclk),
    .apb_rst_pclk(apb_rst),
    .core_rst_pclk(core_rst_pclk),
    .clk(clk),
    .apb_rst_clk(apb_rst_clk),
    .core_rst_clk(core_rst),
    .scan_en(scan_en),
    .start(core_start),
    .start_addr(core_addr),
    .start_write(core_write),
    .start_wdata(core_wdata),
    .idle(core_idle),
    .done(core_done),
    .done_rdata(core_rdata),
    .done_err(core_err),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err)
  );

  // Lanes, named one by one so that the layout and scan scripts find them
  tse_lane u_lane_0 (
    .clk(clk),
    .rst(core_rst),
    .apb_rst(apb_rst_clk),
    .scan_en(scan_en),
    .frame_pulse(frame_pulse_q),
    .gen_data(gen_data[128*0 +: 128]),
    .gen_channel(gen_channel[7*0 +: 7]),
    .gen_valid(gen_valid[0]),
    .gen_frame_start(gen_frame_start[0]),
    .gen_cm(gen_cm[16*0 +: 16]),
    .chk_data(chk_data[128*0 +: 128]),
    .chk_channel(chk_channel[7*0 +: 7]),
    .chk_valid(chk_valid[0]),
    .chk_frame_start(chk_frame_start[0]),
    .chk_cm(chk_cm[16*0 +: 16]),
    .reg_req(reg_req[0]),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack[0]),
    .reg_rdata(reg_rdata[32*0 +: 32]),
    .reg_err(reg_err[0])
  );

  tse_lane u_lane_1 (
    .clk(clk),
    .rst(core_rst),
    .apb_rst(apb_rst_clk),
    .scan_en(scan_en),
    .frame_pulse(frame_pulse_q),
    .gen_data(gen_data[128*1 +: 128]),
    .gen_channel(gen_channel[7*1 +: 7]),
    .gen_valid(gen_valid[1]),
    .gen_frame_start(gen_frame_start[1]),
    .gen_cm(gen_cm[16*1 +: 16]),
    .chk_data(chk_data[128*1 +: 128]),
    .chk_channel(chk_channel[7*1 +: 7]),
    .chk_valid(chk_valid[1]),
    .chk_frame_start(chk_frame_start[1]),
    .chk_cm(chk_cm[16*1 +: 16]),
    .reg_req(reg_req[1]),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack[1]),
    .reg_rdata(reg_rdata[32*1 +: 32]),
    .reg_err(reg_err[1])
  );

  if (LANES > 2) begin : g_lane_2
    tse_lane u_lane_2 (
      .clk(clk),
      .rst(core_rst),
      .apb_rst(apb_rst_clk),
      .scan_en(scan_en),
      .frame_pulse(frame_pulse_q),
      .gen_data(gen_data[128*2 +: 128]),
      .gen_channel(gen_channel[7*2 +: 7]),
      .gen_valid(gen_valid[2]),
      .gen_frame_start(gen_frame_start[2]),
      .gen_cm(gen_cm[16*2 +: 16]),
      .chk_data(chk_data[128*2 +: 128]),
      .chk_channel(chk_channel[7*2 +: 7]),
      .chk_valid(chk_valid[2]),
      .chk_frame_start(chk_frame_start[2]),
      .chk_cm(chk_cm[16*2 +: 16]),
      .reg_req(reg_req[2]),
      .reg_write(reg_write),
      .reg_addr(reg_addr),
      .reg_wdata(reg_wdata),
      .reg_ack(reg_ack[2]),
      .reg_rdata(reg_rdata[32*2 +: 32]),
      .reg_err(reg_err[2])
    );
  end

  if (LANES > 3) begin : g_lane_3
    tse_lane u_lane_3 (
      .clk(clk),
      .rst(core_rst),
      .apb_rst(apb_rst_clk),
      .scan_en(scan_en),
      .frame_pulse(frame_pulse_q),
      .gen_data(gen_data[128*3 +: 128]),
      .gen_channel(gen_channel[7*3 +: 7]),
      .gen_valid(gen_valid[3]),
      .gen_frame_start(gen_frame_start[3]),
      .gen_cm(gen_cm[16*3 +: 16]),
      .chk_data(chk_data[128*3 +: 128]),
      .chk_channel(chk_channel[7*3 +: 7]),
      .chk_valid(chk_valid[3]),
      .chk_frame_start(chk_frame_start[3]),
      .chk_cm(chk_cm[16*3 +: 16]),
      .reg_req(reg_req[3]),
      .reg_write(reg_write),
      .reg_addr(reg_addr),
      .reg_wdata(reg_wdata),
      .reg_ack(reg_ack[3]),
      .reg_rdata(reg_rdata[32*3 +: 32]),
      .reg_err(reg_err[3])
    );
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
