// Lane registers

module tse_lane_regs (
  input          clk,
  input          rst,
  input          apb_rst,
  input          scan_en,

  input          reg_req,
  input          reg_write,
  input  [13:0]  reg_addr,
  input  [31:0]  reg_wdata,
  output         reg_ack,
  output [31:0]  reg_rdata,
  output         reg_err,

  output         gen_enable,
  output [9:0]   frame_words,
  output [30:0]  seed,
  output         cal_wr_en,
  output [6:0]   cal_wr_index,
  output [7:0]   cal_wr_data,
  output [6:0]   cal_rd_index,
  input  [7:0]   cal_rd_shadow,
  input  [7:0]   cal_rd_active,
  output         swap_request,
  input          swap_pending,
  output         gen_stage_valid,
  output [6:0]   gen_stage_ch,
  output [63:0]  gen_stage_rate,
  input          gen_stage_busy,
  input          gen_stage_clear,
  output         restart_req,
  output [6:0]   restart_ch,
  output         gen_rate_wr_req,
  input          gen_rate_wr_ack,
  output         gen_rd_req,
  output         gen_rd_sel,
  output         gen_rd_abort,
  input          gen_rd_ack,
  input  [63:0]  gen_rd_data,
  input          gen_rate_error_set,
  input          pulse_overrun_set,
  input  [15:0]  gen_frame_no,

  output         chk_enable,
  output         chk_stage_armed,
  output [6:0]   chk_stage_ch,
  output [63:0]  chk_stage_rate,
  input          chk_stage_clear,
  output         resync_req,
  output         chk_rate_wr_req,
  input          chk_rate_wr_ack,
  output         chk_rd_req,
  output [2:0]   chk_rd_sel,
  output         chk_rd_abort,
  input          chk_rd_ack,
  input  [63:0]  chk_rd_data,
  output         ring_freeze,
  output         ring_clear,
  input  [7:0]   ring_ptr,
  input          ring_wrapped,
  input  [15:0]  ring_dropped,
  input  [127:0] in_sync,
  input  [31:0]  cm_err_count,
  input  [31:0]  sync_loss_count,
  input  [15:0]  chk_frame_no,
  input          chk_rate_error_set,

  output [6:0]   rd_channel,
  output [7:0]   rd_index,
  output [6:0]   rate_wr_ch,
  output [63:0]  rate_wr_data
);

  // Control page word offsets
  localparam logic [5:0] REG_CTRL          = 6'd0;
  localparam logic [5:0] REG_STATUS        = 6'd1;
  localparam logic [5:0] REG_SEED          = 6'd3;
  localparam logic [5:0] REG_SWAP          = 6'd4;
  localparam logic [5:0] REG_GEN_STAGE_CH  = 6'd5;
  localparam logic [5:0] REG_GEN_STAGE_LO  = 6'd6;
  localparam logic [5:0] REG_GEN_STAGE_HI  = 6'd7;
  localparam logic [5:0] REG_CHK_STAGE_CH  = 6'd8;
  localparam logic [5:0] REG_CHK_STAGE_LO  = 6'd9;
  localparam logic [5:0] REG_CHK_STAGE_HI  = 6'd10;
  localparam logic [5:0] REG_RESTART       = 6'd11;
  localparam logic [5:0] REG_GEN_FRAME_NO  = 6'd12;
  localparam logic [5:0] REG_CHK_FRAME_NO  = 6'd13;
  localparam logic [5:0] REG_CM_ERR_COUNT  = 6'd14;
  localparam logic [5:0] REG_SYNC_LOSS     = 6'd15;
  localparam logic [5:0] REG_IN_SYNC0      = 6'd16;
  localparam logic [5:0] REG_IN_SYNC3      = 6'd19;
  localparam logic [5:0] REG_RING_CTRL     = 6'd20;
  localparam logic [5:0] REG_RING_PTR      = 6'd21;

  // Request handling states
  typedef enum logic [3:0] {
    IDLE,
    DECODE,
    SELECT,
    FETCH,
    EXECUTE,
    READ_WAIT,
    WRITE_WAIT
  } state_t;

  state_t state;

  // Capture the request
  logic        cmd_write;
  logic [13:0] cmd_addr;
  logic [31:0] cmd_wdata;

  wire cmd_clk;
  tse_clock_gate u_gate_cmd (.clk(clk), .enable(reg_req | rst), .test_enable(scan_en), .gated_clk(cmd_clk));

  always_ff @(posedge cmd_clk) begin
    cmd_write <= reg_write;
    cmd_addr <= reg_addr;
    cmd_wdata <= reg_wdata;
  end

  // Decode the offset
  wire [11:0] word = cmd_addr[13:2];
  wire        control_page = cmd_addr[13:8] == 6'd0;
  wire [5:0]  control_index = cmd_addr[7:2];
  wire        control_known = (control_index <= REG_RING_PTR) & (control_index != 6'd2);
  wire        shadow_range = (word >= 12'h040) & (word < 12'h090);
  wire        active_range = (word >= 12'h100) & (word < 12'h150);
  wire        wide_range = (cmd_addr[13:11] == 3'b001) | (cmd_addr[13:11] == 3'b010) | (cmd_addr[13:11] == 3'b011) | (cmd_addr[13:11] == 3'b100);
  wire [6:0]  shadow_index = 7'(word - 12'h040);
  wire [6:0]  active_index = 7'(word - 12'h100);

  // Wide entries: 0x800 gen rate, 0xC00 chk rate, 0x1000 gen state, 0x1400 chk state,
  // 0x1800 counters, 0x1C00 counters with clear, 0x2000 ring
  logic       wide_chk;
  logic [2:0] wide_sel;
  logic       wide_rate;

  always_comb begin
    wide_chk = 1'b1;
    wide_sel = 3'd4;
    wide_rate = 1'b0;
    case (cmd_addr[13:10])
      4'h2: begin
        wide_chk = 1'b0;
        wide_sel = 3'd0;
        wide_rate = 1'b1;
      end
      4'h3: begin
        wide_sel = 3'd0;
        wide_rate = 1'b1;
      end
      4'h4: begin
        wide_chk = 1'b0;
        wide_sel = 3'd1;
      end
      4'h5: wide_sel = 3'd1;
      4'h6: wide_sel = 3'd2;
      4'h7: wide_sel = 3'd3;
      default: wide_sel = 3'd4;
    endcase
  end

  // Decoded request
  logic       dec_control;
  logic       dec_shadow;
  logic       dec_active;
  logic       dec_wide;
  logic       dec_chk;
  logic [2:0] dec_sel;
  logic       dec_rate;
  logic       dec_high;
  logic [5:0] dec_index;
  logic [6:0] cal_index;
  logic [7:0] entry_index;

  wire decode_clk;
  tse_clock_gate u_gate_decode (.clk(clk), .enable((state == DECODE) | rst), .test_enable(scan_en), .gated_clk(decode_clk));

  always_ff @(posedge decode_clk) begin
    if (rst) begin
      dec_control <= '0;
      dec_shadow <= '0;
      dec_active <= '0;
      dec_wide <= '0;
      dec_chk <= '0;
      dec_sel <= '0;
      dec_rate <= '0;
      dec_high <= '0;
      dec_index <= '0;
      cal_index <= '0;
      entry_index <= '0;
    end else begin
      dec_control <= control_page & control_known;
      dec_shadow <= shadow_range;
      dec_active <= active_range;
      dec_wide <= wide_range;
      dec_chk <= wide_chk;
      dec_sel <= wide_sel;
      dec_rate <= wide_rate;
      dec_high <= cmd_addr[2];
      dec_index <= control_index;
      cal_index <= shadow_range ? shadow_index : active_index;
      entry_index <= cmd_addr[10:3];
    end
  end

  // Control and status registers
  logic        ctrl_gen_enable;
  logic        ctrl_chk_enable;
  logic [9:0]  ctrl_frame_words;
  logic [30:0] seed_q;
  logic        sticky_gen_rate;
  logic        sticky_overrun;
  logic        sticky_chk_rate;
  logic        gen_stage_valid_q;
  logic [6:0]  gen_stage_ch_q;
  logic [31:0] gen_stage_lo;
  logic [31:0] gen_stage_hi;
  logic        chk_stage_arm_q;
  logic [6:0]  chk_stage_ch_q;
  logic [31:0] chk_stage_lo;
  logic [31:0] chk_stage_hi;
  logic        freeze_q;
  logic [31:0] high_latch;
  logic [31:0] low_hold;

  // Pulses and held requests to the units
  logic        swap_request_q;
  logic        restart_q;
  logic        resync_q;
  logic [6:0]  restart_ch_q;
  logic        ring_clear_q;
  logic        cal_wr_en_q;
  logic        gen_rd_req_q;
  logic        chk_rd_req_q;
  logic        gen_rate_wr_q;
  logic        chk_rate_wr_q;
  logic [63:0] rate_wr_data_q;
  logic [4:0]  wait_low;
  logic [5:0]  wait_high;

  // Reply
  logic        reply_ack;
  logic        reply_err;
  logic [31:0] reply_data;

  // Classify the request for execution
  wire control_ro = (dec_index >= REG_GEN_FRAME_NO) & (dec_index <= REG_IN_SYNC3);
  wire gen_stage_reg = (dec_index >= REG_GEN_STAGE_CH) & (dec_index <= REG_GEN_STAGE_HI);
  wire chk_stage_reg = (dec_index >= REG_CHK_STAGE_CH) & (dec_index <= REG_CHK_STAGE_HI);
  wire mapped = dec_control | dec_shadow | dec_active | dec_wide;
  wire fixed_err = ~mapped | cmd_write & ((dec_control & control_ro) | dec_active | (dec_wide & ~dec_rate));
  wire swap_guard = cmd_write & dec_shadow;
  wire arm_guard = cmd_write & dec_control & chk_stage_reg;
  wire stage_write = cmd_write & dec_control & ((dec_index == REG_SWAP) | gen_stage_reg);
  wire staged_rate_write = cmd_write & dec_wide & dec_rate & dec_high & ~dec_chk & gen_stage_valid_q & (gen_stage_ch_q == entry_index[6:0]);
  wire rate_guard = stage_write | staged_rate_write;

  logic fixed_err_q;
  logic read_defer_q;
  logic swap_guard_q;
  logic arm_guard_q;
  logic rate_guard_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fixed_err_q <= 1'b0;
      read_defer_q <= 1'b0;
      swap_guard_q <= 1'b0;
      arm_guard_q <= 1'b0;
      rate_guard_q <= 1'b0;
    end else if (state == FETCH) begin
      fixed_err_q <= fixed_err;
      read_defer_q <= dec_wide & ~dec_high & ~cmd_write;
      swap_guard_q <= swap_guard;
      arm_guard_q <= arm_guard;
      rate_guard_q <= rate_guard;
    end
  end

  // Refuse writes that would meet a swap, an armed checker stage or a staged rate
  // The generator's status is taken a cycle late to keep it off the write enables. The staging registers and SWAP
  // stay refused until the first resize has cleared the staging valid bit, so that no second resize is lost to it.
  logic swap_pending_q;
  logic stage_busy_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_pending_q <= 1'b0;
      stage_busy_q <= 1'b0;
    end else begin
      swap_pending_q <= swap_pending;
      stage_busy_q <= gen_stage_busy;
    end
  end

  wire is_write = cmd_write;
  wire exec_err = fixed_err_q | (swap_guard_q & swap_pending_q) | (arm_guard_q & chk_stage_arm_q) | (rate_guard_q & (swap_pending_q | stage_busy_q));

  // Flag the execution cycle from its own register, since it selects every reply bit
  logic executing;

  always_ff @(posedge clk) begin
    if (rst) begin
      executing <= 1'b0;
    end else begin
      executing <= (state == FETCH) & ~apb_rst;
    end
  end

  wire exec_ok = executing & ~exec_err;
  wire control_write = exec_ok & dec_control & is_write;
  wire hold_write = exec_ok & dec_wide & ~dec_high & is_write;

  // Read data of the registers that answer at once
  logic [31:0] control_rdata;
  always_comb begin
    control_rdata = 32'd0;
    case (dec_index)
      REG_CTRL:         control_rdata = {6'd0, ctrl_frame_words, 14'd0, ctrl_chk_enable, ctrl_gen_enable};
      REG_STATUS:       control_rdata = {21'd0, sticky_chk_rate, sticky_overrun, sticky_gen_rate, 5'd0, chk_stage_arm_q, gen_stage_busy, swap_pending};
      REG_SEED:         control_rdata = {1'b0, seed_q};
      REG_GEN_STAGE_CH: control_rdata = {gen_stage_valid_q, 24'd0, gen_stage_ch_q};
      REG_GEN_STAGE_LO: control_rdata = gen_stage_lo;
      REG_GEN_STAGE_HI: control_rdata = gen_stage_hi;
      REG_CHK_STAGE_CH: control_rdata = {chk_stage_arm_q, 24'd0, chk_stage_ch_q};
      REG_CHK_STAGE_LO: control_rdata = chk_stage_lo;
      REG_CHK_STAGE_HI: control_rdata = chk_stage_hi;
      REG_GEN_FRAME_NO: control_rdata = {16'd0, gen_frame_no};
      REG_CHK_FRAME_NO: control_rdata = {16'd0, chk_frame_no};
      REG_CM_ERR_COUNT: control_rdata = cm_err_count;
      REG_SYNC_LOSS:    control_rdata = sync_loss_count;
      REG_IN_SYNC0:     control_rdata = in_sync[31:0];
      6'd17:            control_rdata = in_sync[63:32];
      6'd18:            control_rdata = in_sync[95:64];
      6'd19:            control_rdata = in_sync[127:96];
      REG_RING_CTRL:    control_rdata = {31'd0, freeze_q};
      REG_RING_PTR:     control_rdata = {ring_dropped, 7'd0, ring_wrapped, ring_ptr};
      default:          control_rdata = 32'd0;
    endcase
  end

  // Register the read sources ahead of execution
  // The calendar read is an 80-way select in the generator, so the index is held for two cycles before the sample
  // (a two-cycle path from cal_index to shadow_q and active_q).
  logic [31:0] control_q;
  logic [7:0]  shadow_q;
  logic [7:0]  active_q;

  wire fetch_clk;
  tse_clock_gate u_gate_fetch (.clk(clk), .enable((state == FETCH) | rst), .test_enable(scan_en), .gated_clk(fetch_clk));

  always_ff @(posedge fetch_clk) begin
    control_q <= control_rdata;
    shadow_q <= cal_rd_shadow;
    active_q <= cal_rd_active;
  end

  logic [31:0] immediate_rdata;
  always_comb begin
    immediate_rdata = 32'd0;
    if (dec_control) begin
      immediate_rdata = control_q;
    end else if (dec_shadow) begin
      immediate_rdata = {24'd0, shadow_q};
    end else if (dec_active) begin
      immediate_rdata = {24'd0, active_q};
    end else if (dec_wide) begin
      immediate_rdata = high_latch;
    end
  end

  // Hold each unit request until the unit answers
  // The answers are registered before the sequencer uses them, to keep the units' acknowledge paths short.
  logic read_answered;
  logic write_answered;

  wire start_read = exec_ok & dec_wide & ~dec_high & ~is_write;
  wire start_write = exec_ok & dec_wide & dec_high & is_write;
  wire gen_read_ack = gen_rd_req_q & gen_rd_ack;
  wire chk_read_ack = chk_rd_req_q & chk_rd_ack;
  wire last_wait = (wait_high == 6'd31) & (wait_low == 5'd31);
  wire read_expired = (state == READ_WAIT) & ~read_answered & (wait_high == 6'd32);

  always_ff @(posedge clk) begin
    if (rst) begin
      gen_rd_req_q <= 1'b0;
      chk_rd_req_q <= 1'b0;
      gen_rate_wr_q <= 1'b0;
      chk_rate_wr_q <= 1'b0;
      read_answered <= 1'b0;
      write_answered <= 1'b0;
    end else if (apb_rst) begin
      gen_rd_req_q <= 1'b0;
      chk_rd_req_q <= 1'b0;
      gen_rate_wr_q <= 1'b0;
      chk_rate_wr_q <= 1'b0;
      read_answered <= 1'b0;
      write_answered <= 1'b0;
    end else begin
      gen_rd_req_q <= (start_read & ~dec_chk) | (gen_rd_req_q & ~gen_rd_ack & ~last_wait);
      chk_rd_req_q <= (start_read & dec_chk) | (chk_rd_req_q & ~chk_rd_ack & ~last_wait);
      gen_rate_wr_q <= (start_write & ~dec_chk) | (gen_rate_wr_q & ~gen_rate_wr_ack);
      chk_rate_wr_q <= (start_write & dec_chk) | (chk_rate_wr_q & ~chk_rate_wr_ack);
      read_answered <= gen_read_ack | chk_read_ack;
      write_answered <= (gen_rate_wr_q & gen_rate_wr_ack) | (chk_rate_wr_q & chk_rate_wr_ack);
    end
  end

  // Take the entry as the unit answers
  logic [63:0] entry_q;

  wire entry_clk;
  tse_clock_gate u_gate_entry (.clk(clk), .enable(gen_read_ack | chk_read_ack | rst), .test_enable(scan_en), .gated_clk(entry_clk));

  always_ff @(posedge entry_clk) begin
    entry_q <= dec_chk ? chk_rd_data : gen_rd_data;
  end

  // Count the cycles of a deferred read in two parts, to keep the carry short
  always_ff @(posedge clk) begin
    if (state != READ_WAIT) begin
      wait_low <= 5'd0;
      wait_high <= 6'd0;
    end else begin
      wait_low <= wait_low + 5'd1;
      if (wait_low == 5'd31) begin
        wait_high <= wait_high + 6'd1;
      end
    end
  end

  // Sequence a request
  // An APB reset abandons the request in hand, because the bridge no longer waits for its answer.
  always_ff @(posedge clk) begin
    if (rst | apb_rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= SELECT;
        end
        SELECT: begin
          state <= FETCH;
        end
        FETCH: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (start_read) begin
            state <= READ_WAIT;
          end else if (start_write) begin
            state <= WRITE_WAIT;
          end else begin
            state <= IDLE;
          end
        end
        READ_WAIT: begin
          if (read_answered | read_expired) begin
            state <= IDLE;
          end
        end
        WRITE_WAIT: begin
          if (write_answered) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Answer the request
  // Reads are never refused by the live status, so the read data select needs only registered terms.
  wire immediate_answer = executing & ~start_read & ~start_write;
  wire immediate_read = executing & ~fixed_err_q & ~is_write & ~read_defer_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_ack <= 1'b0;
      reply_err <= 1'b0;
      reply_data <= 32'd0;
    end else if (apb_rst) begin
      reply_ack <= 1'b0;
      reply_err <= 1'b0;
      reply_data <= 32'd0;
    end else begin
      reply_ack <= immediate_answer | read_answered | read_expired | write_answered;
      reply_err <= (executing & exec_err) | read_expired;
      if (immediate_read) begin
        reply_data <= immediate_rdata;
      end else if (read_answered) begin
        reply_data <= entry_q[31:0];
      end else begin
        reply_data <= 32'd0;
      end
    end
  end

  // Latch the high half of each entry read
  wire latch_clk;
  tse_clock_gate u_gate_latch (.clk(clk), .enable(read_answered | hold_write | rst), .test_enable(scan_en), .gated_clk(latch_clk));

  always_ff @(posedge latch_clk) begin
    if (rst) begin
      high_latch <= 32'd0;
      low_hold <= 32'd0;
    end else begin
      if (read_answered) begin
        high_latch <= entry_q[63:32];
      end
      if (hold_write) begin
        low_hold <= cmd_wdata;
      end
    end
  end

  // Rate write data, held until the unit takes it
  wire rate_clk;
  tse_clock_gate u_gate_rate (.clk(clk), .enable(start_write | rst), .test_enable(scan_en), .gated_clk(rate_clk));

  always_ff @(posedge rate_clk) begin
    rate_wr_data_q <= {cmd_wdata, low_hold};
  end

  // Control register writes
  wire write_ctrl = control_write & (dec_index == REG_CTRL);
  wire write_status = control_write & (dec_index == REG_STATUS);
  wire write_seed = control_write & (dec_index == REG_SEED);
  wire write_swap = control_write & (dec_index == REG_SWAP);
  wire write_gen_ch = control_write & (dec_index == REG_GEN_STAGE_CH);
  wire write_gen_lo = control_write & (dec_index == REG_GEN_STAGE_LO);
  wire write_gen_hi = control_write & (dec_index == REG_GEN_STAGE_HI);
  wire write_chk_ch = control_write & (dec_index == REG_CHK_STAGE_CH);
  wire write_chk_lo = control_write & (dec_index == REG_CHK_STAGE_LO);
  wire write_chk_hi = control_write & (dec_index == REG_CHK_STAGE_HI);
  wire write_restart = control_write & (dec_index == REG_RESTART);
  wire write_ring_ctrl = control_write & (dec_index == REG_RING_CTRL);
  wire write_ring_ptr = control_write & (dec_index == REG_RING_PTR);
  wire write_shadow = exec_ok & dec_shadow & is_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_gen_enable <= 1'b0;
      ctrl_chk_enable <= 1'b0;
      ctrl_frame_words <= 10'd0;
      seed_q <= 31'd0;
      freeze_q <= 1'b0;
    end else begin
      if (write_ctrl) begin
        ctrl_gen_enable <= cmd_wdata[0];
        ctrl_chk_enable <= cmd_wdata[1];
        ctrl_frame_words <= cmd_wdata[25:16];
      end
      if (write_seed) begin
        seed_q <= cmd_wdata[30:0];
      end
      if (write_ring_ctrl) begin
        freeze_q <= cmd_wdata[0];
      end
    end
  end

  // Sticky status bits; a new event wins over a clear
  always_ff @(posedge clk) begin
    if (rst) begin
      sticky_gen_rate <= 1'b0;
      sticky_overrun <= 1'b0;
      sticky_chk_rate <= 1'b0;
    end else begin
      sticky_gen_rate <= gen_rate_error_set | sticky_gen_rate & ~(write_status & cmd_wdata[8]);
      sticky_overrun <= pulse_overrun_set | sticky_overrun & ~(write_status & cmd_wdata[9]);
      sticky_chk_rate <= chk_rate_error_set | sticky_chk_rate & ~(write_status & cmd_wdata[10]);
    end
  end

  // Staging registers
  wire stage_clk;
  tse_clock_gate u_gate_stage (.clk(clk), .enable(write_gen_ch | write_gen_lo | write_gen_hi | write_chk_ch | write_chk_lo | write_chk_hi | gen_stage_clear | chk_stage_clear | rst), .test_enable(scan_en), .gated_clk(stage_clk));

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      gen_stage_valid_q <= 1'b0;
      gen_stage_ch_q <= 7'd0;
      gen_stage_lo <= 32'd0;
      gen_stage_hi <= 32'd0;
      chk_stage_arm_q <= 1'b0;
      chk_stage_ch_q <= 7'd0;
      chk_stage_lo <= 32'd0;
      chk_stage_hi <= 32'd0;
    end else begin
      if (write_gen_ch) begin
        gen_stage_valid_q <= cmd_wdata[31];
        gen_stage_ch_q <= cmd_wdata[6:0];
      end else if (gen_stage_clear) begin
        gen_stage_valid_q <= 1'b0;
      end
      if (write_gen_lo) begin
        gen_stage_lo <= cmd_wdata;
      end
      if (write_gen_hi) begin
        gen_stage_hi <= cmd_wdata;
      end
      if (write_chk_ch) begin
        chk_stage_arm_q <= cmd_wdata[31];
        chk_stage_ch_q <= cmd_wdata[6:0];
      end else if (chk_stage_clear) begin
        chk_stage_arm_q <= 1'b0;
      end
      if (write_chk_lo) begin
        chk_stage_lo <= cmd_wdata;
      end
      if (write_chk_hi) begin
        chk_stage_hi <= cmd_wdata;
      end
    end
  end

  // One-cycle pulses to the units
  always_ff @(posedge clk) begin
    if (rst) begin
      swap_request_q <= 1'b0;
      restart_q <= 1'b0;
      resync_q <= 1'b0;
      ring_clear_q <= 1'b0;
      cal_wr_en_q <= 1'b0;
    end else begin
      swap_request_q <= write_swap & cmd_wdata[0];
      restart_q <= write_restart & cmd_wdata[8];
      resync_q <= write_restart & cmd_wdata[9];
      ring_clear_q <= write_ring_ptr;
      cal_wr_en_q <= write_shadow;
    end
  end

  wire pulse_clk;
  tse_clock_gate u_gate_pulse (.clk(clk), .enable(write_restart | write_shadow | rst), .test_enable(scan_en), .gated_clk(pulse_clk));

  logic [7:0] cal_wr_data_q;
  logic [6:0] cal_wr_index_q;

  always_ff @(posedge pulse_clk) begin
    restart_ch_q <= cmd_wdata[6:0];
    cal_wr_data_q <= cmd_wdata[7:0];
    cal_wr_index_q <= cal_index;
  end

  // Outputs
  assign reg_ack = reply_ack;
  assign reg_err = reply_err;
  assign reg_rdata = reply_data;

  assign gen_enable = ctrl_gen_enable;
  assign chk_enable = ctrl_chk_enable;
  assign frame_words = ctrl_frame_words;
  assign seed = seed_q;
  assign cal_wr_en = cal_wr_en_q;
  assign cal_wr_index = cal_wr_index_q;
  assign cal_wr_data = cal_wr_data_q;
  assign cal_rd_index = cal_index;
  assign swap_request = swap_request_q;
  assign gen_stage_valid = gen_stage_valid_q;
  assign gen_stage_ch = gen_stage_ch_q;
  assign gen_stage_rate = {gen_stage_hi, gen_stage_lo};
  assign restart_req = restart_q;
  assign resync_req = resync_q;
  assign restart_ch = restart_ch_q;
  // Withdraw a waiting rate write as the APB reset arrives, so that no unit takes it from then on
  assign gen_rate_wr_req = gen_rate_wr_q & ~apb_rst;
  assign chk_rate_wr_req = chk_rate_wr_q & ~apb_rst;
  assign gen_rd_req = gen_rd_req_q;
  assign chk_rd_req = chk_rd_req_q;
  assign gen_rd_sel = dec_sel[0];
  assign chk_rd_sel = dec_sel;
  assign gen_rd_abort = (read_expired & ~dec_chk) | apb_rst;
  assign chk_rd_abort = (read_expired & dec_chk) | apb_rst;
  assign chk_stage_armed = chk_stage_arm_q;
  assign chk_stage_ch = chk_stage_ch_q;
  assign chk_stage_rate = {chk_stage_hi, chk_stage_lo};
  assign ring_freeze = freeze_q;
  assign ring_clear = ring_clear_q;
  assign rd_channel = entry_index[6:0];
  assign rd_index = entry_index;
  assign rate_wr_ch = entry_index[6:0];
  assign rate_wr_data = rate_wr_data_q;

endmodule
