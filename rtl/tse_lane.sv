// Lane: generator, checker and their registers

module tse_lane (
  input          clk,
  input          rst,
  input          apb_rst,
  input          scan_en,
  input          frame_pulse,
  output [127:0] gen_data,
  output [6:0]   gen_channel,
  output         gen_valid,
  output         gen_frame_start,
  output [15:0]  gen_cm,
  input  [127:0] chk_data,
  input  [6:0]   chk_channel,
  input          chk_valid,
  input          chk_frame_start,
  input  [15:0]  chk_cm,
  input          reg_req,
  input          reg_write,
  input  [13:0]  reg_addr,
  input  [31:0]  reg_wdata,
  output         reg_ack,
  output [31:0]  reg_rdata,
  output         reg_err
);

  // Reset copies, one for each unit
  // The core reset reaches every register of the lane, so it is registered once more here to keep its nets within a unit.
  // The APB reset, which makes the lane registers abandon a waiting access, takes the same extra register.
  logic rst_gen;
  logic rst_chk;
  logic rst_regs;
  logic apb_rst_regs;

  always_ff @(posedge clk) begin
    rst_gen <= rst;
    rst_chk <= rst;
    rst_regs <= rst;
    apb_rst_regs <= apb_rst;
  end

  // Generator controls
  wire         gen_enable;
  wire [9:0]   frame_words;
  wire [30:0]  seed;
  wire         cal_wr_en;
  wire [6:0]   cal_wr_index;
  wire [7:0]   cal_wr_data;
  wire [6:0]   cal_rd_index;
  wire [7:0]   cal_rd_shadow;
  wire [7:0]   cal_rd_active;
  wire         swap_request;
  wire         swap_pending;
  wire         gen_stage_valid;
  wire [6:0]   gen_stage_ch;
  wire [63:0]  gen_stage_rate;
  wire         gen_stage_busy;
  wire         gen_stage_clear;
  wire         restart_req;
  wire [6:0]   restart_ch;
  wire         gen_rate_wr_req;
  wire         gen_rate_wr_ack;
  wire         gen_rd_req;
  wire         gen_rd_sel;
  wire         gen_rd_abort;
  wire         gen_rd_ack;
  wire [63:0]  gen_rd_data;
  wire         gen_rate_error_set;
  wire         pulse_overrun_set;
  wire [15:0]  gen_frame_no;

  // Checker controls
  wire         chk_enable;
  wire         chk_stage_armed;
  wire [6:0]   chk_stage_ch;
  wire [63:0]  chk_stage_rate;
  wire         chk_stage_clear;
  wire         resync_req;
  wire         chk_rate_wr_req;
  wire         chk_rate_wr_ack;
  wire         chk_rd_req;
  wire [2:0]   chk_rd_sel;
  wire         chk_rd_abort;
  wire         chk_rd_ack;
  wire [63:0]  chk_rd_data;
  wire         ring_freeze;
  wire         ring_clear;
  wire [7:0]   ring_ptr;
  wire         ring_wrapped;
  wire [15:0]  ring_dropped;
  wire [127:0] in_sync;
  wire [31:0]  cm_err_count;
  wire [31:0]  sync_loss_count;
  wire [15:0]  chk_frame_no;
  wire         chk_rate_error_set;

  // Shared request fields
  wire [6:0]   rd_channel;
  wire [7:0]   rd_index;
  wire [6:0]   rate_wr_ch;
  wire [63:0]  rate_wr_data;

  tse_gen u_gen (
    .clk(clk),
    .rst(rst_gen),
    .scan_en(scan_en),
    .frame_pulse(frame_pulse),
    .gen_enable(gen_enable),
    .frame_words(frame_words),
    .seed(seed),
    .cal_wr_en(cal_wr_en),
    .cal_wr_index(cal_wr_index),
    .cal_wr_data(cal_wr_data),
    .cal_rd_index(cal_rd_index),
    .cal_rd_shadow(cal_rd_shadow),
    .cal_rd_active(cal_rd_active),
    .swap_request(swap_request),
    .swap_pending(swap_pending),
    .stage_valid(gen_stage_valid),
    .stage_ch(gen_stage_ch),
    .stage_rate(gen_stage_rate),
    .stage_busy(gen_stage_busy),
    .stage_clear(gen_stage_clear),
    .restart_req(restart_req),
    .restart_ch(restart_ch),
    .rate_wr_req(gen_rate_wr_req),
    .rate_wr_ch(rate_wr_ch),
    .rate_wr_data(rate_wr_data),
    .rate_wr_ack(gen_rate_wr_ack),
    .rd_req(gen_rd_req),
    .rd_sel(gen_rd_sel),
    .rd_ch(rd_channel),
    .rd_abort(gen_rd_abort),
    .rd_ack(gen_rd_ack),
    .rd_data(gen_rd_data),
    .rate_error_set(gen_rate_error_set),
    .pulse_overrun_set(pulse_overrun_set),
    .frame_no(gen_frame_no),
    .gen_data(gen_data),
    .gen_channel(gen_channel),
    .gen_valid(gen_valid),
    .gen_frame_start(gen_frame_start),
    .gen_cm(gen_cm)
  );

  tse_chk u_chk (
    .clk(clk),
    .rst(rst_chk),
    .scan_en(scan_en),
    .chk_data(chk_data),
    .chk_channel(chk_channel),
    .chk_valid(chk_valid),
    .chk_frame_start(chk_frame_start),
    .chk_cm(chk_cm),
    .chk_enable(chk_enable),
    .stage_armed(chk_stage_armed),
    .stage_ch(chk_stage_ch),
    .stage_rate(chk_stage_rate),
    .stage_clear(chk_stage_clear),
    .resync_req(resync_req),
    .resync_ch(restart_ch),
    .rate_wr_req(chk_rate_wr_req),
    .rate_wr_ch(rate_wr_ch),
    .rate_wr_data(rate_wr_data),
    .rate_wr_ack(chk_rate_wr_ack),
    .rd_req(chk_rd_req),
    .rd_sel(chk_rd_sel),
    .rd_index(rd_index),
    .rd_abort(chk_rd_abort),
    .rd_ack(chk_rd_ack),
    .rd_data(chk_rd_data),
    .ring_freeze(ring_freeze),
    .ring_clear(ring_clear),
    .ring_ptr(ring_ptr),
    .ring_wrapped(ring_wrapped),
    .ring_dropped(ring_dropped),
    .in_sync(in_sync),
    .cm_err_count(cm_err_count),
    .sync_loss_count(sync_loss_count),
    .frame_no(chk_frame_no),
    .rate_error_set(chk_rate_error_set)
  );

  tse_lane_regs u_regs (
    .clk(clk),
    .rst(rst_regs),
    .apb_rst(apb_rst_regs),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .gen_enable(gen_enable),
    .frame_words(frame_words),
    .seed(seed),
    .cal_wr_en(cal_wr_en),
    .cal_wr_index(cal_wr_index),
    .cal_wr_data(cal_wr_data),
    .cal_rd_index(cal_rd_index),
    .cal_rd_shadow(cal_rd_shadow),
    .cal_rd_active(cal_rd_active),
    .swap_request(swap_request),
    .swap_pending(swap_pending),
    .gen_stage_valid(gen_stage_valid),
    .gen_stage_ch(gen_stage_ch),
    .gen_stage_rate(gen_stage_rate),
    .gen_stage_busy(gen_stage_busy),
    .gen_stage_clear(gen_stage_clear),
    .restart_req(restart_req),
    .restart_ch(restart_ch),
    .gen_rate_wr_req(gen_rate_wr_req),
    .gen_rate_wr_ack(gen_rate_wr_ack),
    .gen_rd_req(gen_rd_req),
    .gen_rd_sel(gen_rd_sel),
    .gen_rd_abort(gen_rd_abort),
    .gen_rd_ack(gen_rd_ack),
    .gen_rd_data(gen_rd_data),
    .gen_rate_error_set(gen_rate_error_set),
    .pulse_overrun_set(pulse_overrun_set),
    .gen_frame_no(gen_frame_no),
    .chk_enable(chk_enable),
    .chk_stage_armed(chk_stage_armed),
    .chk_stage_ch(chk_stage_ch),
    .chk_stage_rate(chk_stage_rate),
    .chk_stage_clear(chk_stage_clear),
    .resync_req(resync_req),
    .chk_rate_wr_req(chk_rate_wr_req),
    .chk_rate_wr_ack(chk_rate_wr_ack),
    .chk_rd_req(chk_rd_req),
    .chk_rd_sel(chk_rd_sel),
    .chk_rd_abort(chk_rd_abort),
    .chk_rd_ack(chk_rd_ack),
    .chk_rd_data(chk_rd_data),
    .ring_freeze(ring_freeze),
    .ring_clear(ring_clear),
    .ring_ptr(ring_ptr),
    .ring_wrapped(ring_wrapped),
    .ring_dropped(ring_dropped),
    .in_sync(in_sync),
    .cm_err_count(cm_err_count),
    .sync_loss_count(sync_loss_count),
    .chk_frame_no(chk_frame_no),
    .chk_rate_error_set(chk_rate_error_set),
    .rd_channel(rd_channel),
    .rd_index(rd_index),
    .rate_wr_ch(rate_wr_ch),
    .rate_wr_data(rate_wr_data)
  );

endmodule
