// Canopy-TSE top-level testbench

// Configuration under test
// The three-lane block is the default, and the derivative's design file sets both for four lanes.
`ifndef TSE_LANES
`define TSE_LANES 3
`endif
`ifndef TSE_TOP
`define TSE_TOP canopy_tse
`endif

module canopy_tse_tb;
  timeunit 1ns;
  timeprecision 100fs;

  localparam int LANES = `TSE_LANES;
  localparam int LAST = LANES - 1;
  localparam int SCAN_CHAINS = 2 * LANES + 2;
  localparam int CHANNELS = 128;
  localparam int SLOTS = 80;
  localparam int LATENCY = 7;
  localparam int HISTORY = 4096;
  localparam int APB_TIMEOUT = 400;

  // lane register offsets
  localparam logic [13:0] REG_CTRL = 14'h000;
  localparam logic [13:0] REG_STATUS = 14'h004;
  localparam logic [13:0] REG_SEED = 14'h00C;
  localparam logic [13:0] REG_SWAP = 14'h010;
  localparam logic [13:0] REG_GEN_STAGE_CH = 14'h014;
  localparam logic [13:0] REG_GEN_STAGE_LO = 14'h018;
  localparam logic [13:0] REG_GEN_STAGE_HI = 14'h01C;
  localparam logic [13:0] REG_CHK_STAGE_CH = 14'h020;
  localparam logic [13:0] REG_CHK_STAGE_LO = 14'h024;
  localparam logic [13:0] REG_CHK_STAGE_HI = 14'h028;
  localparam logic [13:0] REG_RESTART = 14'h02C;
  localparam logic [13:0] REG_GEN_FRAME_NO = 14'h030;
  localparam logic [13:0] REG_CHK_FRAME_NO = 14'h034;
  localparam logic [13:0] REG_CM_ERR_COUNT = 14'h038;
  localparam logic [13:0] REG_SYNC_LOSS_COUNT = 14'h03C;
  localparam logic [13:0] REG_IN_SYNC = 14'h040;
  localparam logic [13:0] REG_RING_CTRL = 14'h050;
  localparam logic [13:0] REG_RING_PTR = 14'h054;
  localparam logic [13:0] REG_SHADOW_CAL = 14'h100;
  localparam logic [13:0] REG_ACTIVE_CAL = 14'h400;
  localparam logic [13:0] REG_GEN_RATE = 14'h0800;
  localparam logic [13:0] REG_CHK_RATE = 14'h0C00;
  localparam logic [13:0] REG_GEN_STATE = 14'h1000;
  localparam logic [13:0] REG_CHK_STATE = 14'h1400;
  localparam logic [13:0] REG_ERR_BITS = 14'h1800;
  localparam logic [13:0] REG_ERR_BITS_CLR = 14'h1C00;
  localparam logic [13:0] REG_RING = 14'h2000;

  // global registers in lane 0
  localparam logic [15:0] REG_ID = 16'h3F00;
  localparam logic [15:0] REG_CONFIG = 16'h3F04;
  localparam logic [15:0] REG_SCRATCH = 16'h3F08;
  localparam logic [15:0] REG_CORE_STATUS = 16'h3F0C;
  localparam logic [31:0] ID_VALUE = 32'h5453_4501;

  // ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic frame_pulse = 1'b0;
  wire [128*LANES-1:0] gen_data;
  wire [7*LANES-1:0] gen_channel;
  wire [LANES-1:0] gen_valid;
  wire [LANES-1:0] gen_frame_start;
  wire [16*LANES-1:0] gen_cm;
  logic [LANES-1:0] mux_hold = '0;
  logic [128*LANES-1:0] chk_data = '0;
  logic [7*LANES-1:0] chk_channel = '0;
  logic [LANES-1:0] chk_valid = '0;
  logic [LANES-1:0] chk_frame_start = '0;
  logic [16*LANES-1:0] chk_cm = '0;
  logic [15:0] apb_addr = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  `TSE_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .frame_pulse(frame_pulse),
    .gen_data(gen_data),
    .gen_channel(gen_channel),
    .gen_valid(gen_valid),
    .gen_frame_start(gen_frame_start),
    .gen_cm(gen_cm),
    .mux_hold(mux_hold),
    .chk_data(chk_data),
    .chk_channel(chk_channel),
    .chk_valid(chk_valid),
    .chk_frame_start(chk_frame_start),
    .chk_cm(chk_cm),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "";
  string case_name = "";
  int errors = 0;
  real clk_period = 0.6779;
  real pclk_period = 4.0;

  // clocks
  // Each domain samples the outputs and drives the inputs 20 ps (clk) or 100 ps (pclk) before
  // a rising edge, which stays free of races in zero-delay netlists.
  event clk_sample;
  event pclk_sample;
  int clk_edges = 0;
  int pclk_edges = 0;

  // Reset pins at the latest edges of each clock, bit 0 at the last edge. Counting the first edge
  // that samples a pin low as edge 1, the registers outside the lanes take their reset at edge 3 and
  // the lanes at edge 4, and they leave it at the same edges counted from the first high sample. So
  // after the last edge the lanes hold their reset values when bit 3 is set, the registers outside
  // them when bit 2 is set, and a lane ignores its inputs at the next edge when bit 2 is set.
  // test_mode holds every synchronizer output inactive, so a low pin is not counted while test_mode
  // is high. The bench changes test_mode only while both pins have been high for several edges.
  bit [7:0] core_low = '0;
  bit [7:0] core_low_pclk = '0;
  bit [7:0] apb_low = '0;
  bit apb_known = 1'b0;
  int presetn_falls = 0;

  // times of the last and the next rising edge of each clock
  realtime clk_rose = -1.0;
  realtime clk_due = -1.0;
  realtime pclk_rose = -1.0;
  realtime pclk_due = -1.0;

  initial begin
    int period_tenths;
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.6779;
    period_tenths = $rtoi(clk_period * 10000.0 + 0.5);
    high = (period_tenths / 2) / 10000.0;
    low = (period_tenths - period_tenths / 2) / 10000.0;
    forever begin
      #(low - 0.02);
      clk_due = $realtime + 0.02;
      ->clk_sample;
      #(0.02);
      clk = 1'b1;
      clk_edges = clk_edges + 1;
      clk_rose = $realtime;
      core_low = {core_low[6:0], rst_n !== 1'b1 && test_mode !== 1'b1};
      #(high);
      clk = 1'b0;
    end
  end

  // pclk starts at a random phase, so runs cross the domains differently
  initial begin
    #(0.05 + ($urandom % 3900) * 0.001);
    forever begin
      #(pclk_period / 2.0 - 0.1);
      pclk_due = $realtime + 0.1;
      ->pclk_sample;
      #(0.1);
      pclk = 1'b1;
      pclk_edges = pclk_edges + 1;
      pclk_rose = $realtime;
      core_low_pclk = {core_low_pclk[6:0], rst_n !== 1'b1 && test_mode !== 1'b1};
      apb_low = {apb_low[6:0], presetn !== 1'b1 && test_mode !== 1'b1};
      if (apb_low[1:0] == 2'b01)
        presetn_falls++;
      #(pclk_period / 2.0);
      pclk = 1'b0;
    end
  end

  // failure reporting
  bit run_over = 1'b0;

  task automatic finish_run();
    if (run_over)
      return;
    run_over = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  task automatic fail(input string message);
    if (run_over)
      return;
    errors = errors + 1;
    $display("ERROR at %0.3f ns (clk edge %0d): %s", $realtime, clk_edges, message);
    if (errors >= 10) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  // stop a run that hangs
  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = 400;
    #(limit_us * 1000.0);
    errors = errors + 1;
    $display("ERROR: watchdog expired after %0d us", limit_us);
    finish_run();
  end

  function automatic logic [15:0] lane_reg(input int lane, input logic [13:0] offset);
    return {lane[1:0], offset};
  endfunction

  function automatic logic [63:0] rate_entry(input int words, input int q, input int r, input int cm_base, input int frac);
    return {7'd0, frac[15:0], cm_base[15:0], r[9:0], q[4:0], words[9:0]};
  endfunction

  // generator model and scoreboard

  typedef struct {
    int edge_no;
    logic [15:0] addr;
    logic [31:0] data;
  } effect_t;

  effect_t effects[$];

  bit rst_history[HISTORY];
  bit pulse_history[HISTORY];
  bit scoreboard_on = 1'b0;
  int model_edge = -1000;

  // lane state
  logic [31:0] m_ctrl[LANES];
  logic [30:0] m_seed[LANES];
  bit m_pending[LANES];
  bit m_in_frame[LANES];
  int m_pos[LANES];
  int m_frame_len[LANES];
  int m_swap_state[LANES];
  logic [31:0] m_stage_ch[LANES];
  logic [63:0] m_stage_rate[LANES];
  bit m_stage_accepted[LANES];
  int m_stage_busy[LANES];
  logic [31:0] m_holding[LANES];
  logic [7:0] m_shadow[LANES][SLOTS];
  logic [7:0] m_active[LANES][SLOTS];
  int m_frames[LANES];
  bit m_overrun[LANES];
  bit m_rate_error[LANES];

  // channel state
  logic [63:0] m_rate[LANES][CHANNELS];
  logic [30:0] m_prbs[LANES][CHANNELS];
  logic [9:0] m_acc[LANES][CHANNELS];
  bit m_d[LANES][CHANNELS];
  bit m_d_next[LANES][CHANNELS];
  logic [15:0] m_cn[LANES][CHANNELS];
  bit m_restart[LANES][CHANNELS];
  bit m_restart_reset[LANES][CHANNELS];
  bit m_seen[LANES][CHANNELS];
  int m_words[LANES][CHANNELS];
  int m_bytes[LANES][CHANNELS];
  int m_cm_due[LANES][CHANNELS];
  int m_cm_sent[LANES][CHANNELS];
  bit m_clipped[LANES][CHANNELS];
  int m_min_bytes[LANES][CHANNELS];
  int m_total_words[LANES][CHANNELS];
  int m_last_word[LANES][CHANNELS];

  // expected output word of the current edge
  bit x_valid[LANES];
  bit x_start[LANES];
  logic [6:0] x_channel[LANES];
  logic [15:0] x_cm[LANES];
  logic [127:0] x_data[LANES];
  int x_bytes[LANES];
  int x_pos[LANES];
  int frames_checked[LANES];

  // sequence bits of one word from its start state
  function automatic logic [127:0] prbs_word(input logic [30:0] start, input int bytes);
    logic [127:0] word;
    logic [30:0] state;
    logic bit_u;
    word = '0;
    state = start;
    for (int i = 0; i < 8 * bytes; i++) begin
      bit_u = state[27] ^ state[30];
      state = {state[29:0], bit_u};
      word[127 - i] = ~bit_u;
    end
    return word;
  endfunction

  // state after a word of the given length
  function automatic logic [30:0] prbs_jump(input logic [30:0] start, input int bytes);
    logic [30:0] state;
    logic bit_u;
    state = start;
    for (int i = 0; i < 8 * bytes; i++) begin
      bit_u = state[27] ^ state[30];
      state = {state[29:0], bit_u};
    end
    return state;
  endfunction

  task automatic model_reset_lane(input int lane);
    m_ctrl[lane] = '0;
    m_seed[lane] = '0;
    m_pending[lane] = 1'b0;
    m_in_frame[lane] = 1'b0;
    m_pos[lane] = 0;
    m_swap_state[lane] = 0;
    m_stage_ch[lane] = '0;
    m_stage_accepted[lane] = 1'b0;
    m_stage_busy[lane] = 0;
    m_frames[lane] = 0;
    m_overrun[lane] = 1'b0;
    m_rate_error[lane] = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      m_shadow[lane][slot][7] = 1'b0;
      m_active[lane][slot][7] = 1'b0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      m_restart[lane][c] = 1'b1;
      m_restart_reset[lane][c] = 1'b1;
      m_seen[lane][c] = 1'b0;
      m_cm_due[lane][c] = -1;
      m_cm_sent[lane][c] = -1;
    end
  endtask

  // apply a register write that ended OKAY
  task automatic model_write(input logic [15:0] addr, input logic [31:0] data);
    int lane;
    int offset;
    int index;
    lane = addr[15:14];
    offset = addr[13:0];
    if (offset == REG_CTRL)
      m_ctrl[lane] = data;
    else if (offset == REG_STATUS) begin
      if (data[8]) m_rate_error[lane] = 1'b0;
      if (data[9]) m_overrun[lane] = 1'b0;
    end
    else if (offset == REG_SEED)
      m_seed[lane] = data[30:0];
    else if (offset == REG_SWAP) begin
      if (data[0] && m_swap_state[lane] == 0)
        m_swap_state[lane] = 1;
    end
    else if (offset == REG_GEN_STAGE_CH)
      m_stage_ch[lane] = data;
    else if (offset == REG_GEN_STAGE_LO)
      m_stage_rate[lane][31:0] = data;
    else if (offset == REG_GEN_STAGE_HI)
      m_stage_rate[lane][63:32] = data;
    else if (offset == REG_RESTART) begin
      if (data[8])
        m_restart[lane][data[6:0]] = 1'b1;
    end
    else if (offset >= REG_SHADOW_CAL && offset < REG_SHADOW_CAL + 4 * SLOTS)
      m_shadow[lane][(offset - REG_SHADOW_CAL) / 4] = data[7:0];
    else if (offset >= REG_GEN_RATE && offset < REG_GEN_RATE + 8 * CHANNELS) begin
      index = (offset - REG_GEN_RATE) / 8;
      if (offset[2] == 1'b0)
        m_holding[lane] = data;
      else
        m_rate[lane][index] = {data, m_holding[lane]};
    end
    else if (offset >= REG_CHK_RATE && offset < REG_CHK_RATE + 8 * CHANNELS) begin
      if (offset[2] == 1'b0)
        m_holding[lane] = data;
    end
  endtask

  function automatic int frame_words_of(input logic [31:0] ctrl);
    return (ctrl[25:16] == 0) ? 1024 : int'(ctrl[25:16]);
  endfunction

  // start of a frame at issue time: swap and staging
  task automatic model_frame_start(input int lane);
    logic [7:0] entry;
    if (m_stage_busy[lane] > 0) begin
      m_stage_busy[lane] = m_stage_busy[lane] - 1;
      if (m_stage_busy[lane] == 0)
        m_stage_ch[lane][31] = 1'b0;
    end
    if (m_swap_state[lane] == 2) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        entry = m_active[lane][slot];
        m_active[lane][slot] = m_shadow[lane][slot];
        m_shadow[lane][slot] = entry;
      end
      if (m_stage_accepted[lane]) begin
        m_rate[lane][m_stage_ch[lane][6:0]] = m_stage_rate[lane];
        m_stage_accepted[lane] = 1'b0;
        m_stage_busy[lane] = 1;
      end
      m_swap_state[lane] = 0;
    end
    else if (m_swap_state[lane] == 1) begin
      m_swap_state[lane] = 2;
      m_stage_accepted[lane] = m_stage_ch[lane][31];
    end
    m_frames[lane] = m_frames[lane] + 1;
    m_frame_len[lane] = frame_words_of(m_ctrl[lane]);
    m_in_frame[lane] = 1'b1;
    m_pos[lane] = 0;
    for (int c = 0; c < CHANNELS; c++)
      m_seen[lane][c] = 1'b0;
  endtask

  // Fields out of agreement map a byte count other than Cm, which is not checked.
  function automatic bit rate_agrees(input logic [63:0] rate);
    return int'(rate[14:10]) * int'(rate[9:0]) + int'(rate[24:15]) == int'(rate[40:25]);
  endfunction

  // end of a frame: byte counts against the Cm that each channel announced
  task automatic model_frame_end(input int lane);
    int words_due;
    for (int c = 0; c < CHANNELS; c++) begin
      if (m_seen[lane][c]) begin
        words_due = m_rate[lane][c][9:0];
        if (m_words[lane][c] == words_due && !m_clipped[lane][c] && m_cm_due[lane][c] >= 0
            && rate_agrees(m_rate[lane][c])) begin
          frames_checked[lane] = frames_checked[lane] + 1;
          if (m_bytes[lane][c] != m_cm_due[lane][c])
            fail($sformatf("lane %0d channel %0d: frame carried %0d bytes but Cm %0d was announced", lane, c, m_bytes[lane][c], m_cm_due[lane][c]));
        end
        m_cm_due[lane][c] = m_cm_sent[lane][c];
      end
      else begin
        m_cm_due[lane][c] = -1;
      end
      m_cm_sent[lane][c] = -1;
    end
  endtask

  // one word of a channel at issue time
  task automatic model_word(input int lane, input int c);
    logic [63:0] rate;
    logic [63:0] cn_rate;
    int words;
    int q;
    int r;
    int q_frame;
    int r_frame;
    int sum;
    int bytes;
    logic [16:0] cn_sum;
    rate = m_rate[lane][c];
    cn_rate = rate;
    if (m_stage_accepted[lane] && m_stage_ch[lane][6:0] == c)
      cn_rate = m_stage_rate[lane];

    if (!m_seen[lane][c]) begin
      m_seen[lane][c] = 1'b1;
      m_words[lane][c] = 0;
      m_bytes[lane][c] = 0;
      m_acc[lane][c] = '0;
      m_clipped[lane][c] = 1'b0;
      if (m_restart[lane][c]) begin
        m_prbs[lane][c] = (m_seed[lane] == 0) ? 31'h7FFF_FFFF : m_seed[lane];
        if (m_restart_reset[lane][c]) begin
          m_d[lane][c] = 1'b0;
          m_d_next[lane][c] = 1'b0;
          m_cn[lane][c] = '0;
        end
        m_restart[lane][c] = 1'b0;
        m_restart_reset[lane][c] = 1'b0;
      end
      m_d[lane][c] = m_d_next[lane][c];
      cn_sum = {1'b0, m_cn[lane][c]} + {1'b0, cn_rate[56:41]};
      m_cn[lane][c] = cn_sum[15:0];
      m_d_next[lane][c] = cn_sum[16];
    end

    words = rate[9:0];
    q = rate[14:10];
    r = rate[24:15] + m_d[lane][c];
    q_frame = q;
    r_frame = r % 1024;
    if (r == words) begin
      r_frame = 0;
      q_frame = q + 1;
    end
    sum = (m_acc[lane][c] + r_frame) % 2048;
    if (sum >= words) begin
      bytes = q_frame + 1;
      m_acc[lane][c] = sum - words;
    end
    else begin
      bytes = q_frame;
      m_acc[lane][c] = sum;
    end
    if (bytes > 16) begin
      bytes = 16;
      m_clipped[lane][c] = 1'b1;
      m_rate_error[lane] = 1'b1;
    end

    x_valid[lane] = 1'b1;
    x_channel[lane] = c[6:0];
    x_bytes[lane] = bytes;
    x_data[lane] = prbs_word(m_prbs[lane][c], bytes);
    m_prbs[lane][c] = prbs_jump(m_prbs[lane][c], bytes);
    x_cm[lane] = cn_rate[40:25] + m_d_next[lane][c];
    m_cm_sent[lane][c] = x_cm[lane];
    m_words[lane][c] = m_words[lane][c] + 1;
    m_bytes[lane][c] = m_bytes[lane][c] + bytes;
    m_total_words[lane][c] = m_total_words[lane][c] + 1;
    m_last_word[lane][c] = model_edge;
    if (bytes < m_min_bytes[lane][c])
      m_min_bytes[lane][c] = bytes;
  endtask

  // advance the model by one issue edge
  task automatic model_issue(input int issue);
    logic [7:0] entry;
    bit start;
    bit pulse;
    model_edge = issue;
    while (effects.size() > 0 && effects[0].edge_no <= issue) begin
      model_write(effects[0].addr, effects[0].data);
      void'(effects.pop_front());
    end
    for (int lane = 0; lane < LANES; lane++) begin
      x_valid[lane] = 1'b0;
      x_start[lane] = 1'b0;
      x_channel[lane] = '0;
      x_cm[lane] = '0;
      x_data[lane] = '0;
      x_bytes[lane] = 0;
      x_pos[lane] = -1;
      if (issue < 1 || !rst_history[issue % HISTORY]) begin
        model_reset_lane(lane);
        continue;
      end
      pulse = pulse_history[(issue - 1) % HISTORY] && rst_history[(issue - 1) % HISTORY];
      start = m_ctrl[lane][0] && m_pending[lane] && (!m_in_frame[lane] || m_pos[lane] == m_frame_len[lane] - 1);
      if (pulse && m_pending[lane] && !start)
        m_overrun[lane] = 1'b1;
      m_pending[lane] = pulse || (m_pending[lane] && !start);
      if (m_in_frame[lane] && m_pos[lane] == m_frame_len[lane] - 1) begin
        model_frame_end(lane);
        m_in_frame[lane] = 1'b0;
      end
      if (start) begin
        model_frame_start(lane);
        x_start[lane] = 1'b1;
      end
      else if (m_in_frame[lane])
        m_pos[lane] = m_pos[lane] + 1;
      if (m_in_frame[lane]) begin
        x_pos[lane] = m_pos[lane];
        entry = m_active[lane][m_pos[lane] % SLOTS];
        if (entry[7])
          model_word(lane, entry[6:0]);
      end
    end
  endtask

  // core-side driver: pulses, loopback, checks

  // traffic schedule
  bit traffic_on = 1'b0;
  int traffic_base = 0;
  int pulse_period = 0;
  int pulse_first = 0;
  int pulse_last = -1;
  bit pulse_extra[int];
  int loop_delay = 2;
  bit random_inputs = 1'b0;
  bit random_hold = 1'b0;

  // loopback state
  logic [127:0] line_data[LANES][256];
  logic [6:0] line_channel[LANES][256];
  bit line_valid[LANES][256];
  bit line_start[LANES][256];
  logic [15:0] line_cm[LANES][256];
  int line_bytes[LANES][256];
  int line_pos[LANES][256];
  logic [15:0] cm_seen[LANES][CHANNELS];
  logic [15:0] cm_prev[LANES][CHANNELS];
  int recv_frames[LANES];

  // case records
  bit case_mode = 1'b0;
  int case_cycles = 0;
  logic [152:0] case_expect[longint];
  logic [127:0] case_mask[longint];
  logic [15:0] case_cm[longint];
  bit case_pulse[int];
  bit case_checking = 1'b0;

  // injected errors
  bit inject_armed[LANES];
  int inject_channel[LANES];
  int expect_err_bits[LANES][CHANNELS];

  // Bursts of errored words. The first word is taken at frame word burst_start, and each of the
  // burst_left words after it exactly the next gap of the list after the word before, at edge
  // burst_next. Every lane reads the one gap list, because Verilator shares the queues of an
  // array of queues.
  int burst_gap_list[5] = '{1, 2, 3, 4, 5};
  int burst_left[LANES];
  int burst_start[LANES];
  int burst_next[LANES];

  typedef struct {
    int lane;
    logic [63:0] entry;
    int frame;
  } event_t;

  event_t expect_events[$];

  // rate statistics
  int stat_gen_words[LANES];
  int stat_chk_words[LANES];
  int stat_cycles = 0;
  bit stat_on = 1'b0;
  int first_pulse_edge = -1;
  int first_start_edge[LANES];

  // sampled outputs
  logic [127:0] s_data[LANES];
  logic [6:0] s_channel[LANES];
  logic s_valid[LANES];
  logic s_start[LANES];
  logic [15:0] s_cm[LANES];

  function automatic bit pulse_at(input int edge_no);
    int t;
    if (!traffic_on)
      return 1'b0;
    t = edge_no - traffic_base;
    if (case_mode)
      return case_pulse.exists(t);
    if (pulse_extra.exists(t))
      return 1'b1;
    if (pulse_period > 0 && t >= pulse_first && (pulse_last < 0 || t <= pulse_last))
      return ((t - pulse_first) % pulse_period) == 0;
    return 1'b0;
  endfunction

  task automatic check_outputs(input int edge_no);
    int issue;
    bit reset_near;
    issue = edge_no - LATENCY - 1;
    reset_near = 1'b0;
    for (int k = issue; k <= edge_no; k++)
      if (k < 1 || !rst_history[k % HISTORY])
        reset_near = 1'b1;
    model_issue(issue);
    if (!scoreboard_on)
      return;

    for (int lane = 0; lane < LANES; lane++) begin
      if (reset_near)
        continue;
      if (s_start[lane] !== x_start[lane] || s_valid[lane] !== x_valid[lane] || s_channel[lane] !== x_channel[lane]) begin
        fail($sformatf("lane %0d: got frame_start %b valid %b channel %0d, expected %b %b %0d (frame word %0d)",
                       lane, s_start[lane], s_valid[lane], s_channel[lane], x_start[lane], x_valid[lane], x_channel[lane], x_pos[lane]));
        continue;
      end
      if (s_cm[lane] !== x_cm[lane])
        fail($sformatf("lane %0d channel %0d: gen_cm %0d, expected %0d", lane, x_channel[lane], s_cm[lane], x_cm[lane]));
      if (s_data[lane] !== x_data[lane])
        fail($sformatf("lane %0d channel %0d: gen_data %h, expected %h (%0d payload bytes)", lane, x_channel[lane], s_data[lane], x_data[lane], x_bytes[lane]));
    end
  endtask

  task automatic check_case_edge(input int t);
    longint key;
    logic [152:0] expected;
    logic [152:0] seen;
    for (int lane = 0; lane < LANES; lane++) begin
      key = longint'(lane) * 64'h1_0000_0000 + t;
      // Look up the key only when it exists: reading a missing key would add it with a random value.
      expected = '0;
      if (case_expect.exists(key))
        expected = case_expect[key];
      seen = {s_start[lane], s_valid[lane], s_channel[lane], s_cm[lane], s_data[lane]};
      if (seen !== expected) begin
        errors = errors + 1;
        $display("ERROR: case %s, lane %0d, traffic edge %0d: gen outputs differ", case_name, lane, t);
        $display("  got      fs %b valid %b channel %h cm %h data %h", seen[152], seen[151], seen[150:144], seen[143:128], seen[127:0]);
        $display("  expected fs %b valid %b channel %h cm %h data %h", expected[152], expected[151], expected[150:144], expected[143:128], expected[127:0]);
        finish_run();
      end
    end
  endtask

  always @(clk_sample) begin : core_side
    int edge_no;
    int t;
    int slot;
    int read_slot;
    longint key;
    logic [127:0] data;
    logic [15:0] cm;
    bit loop_live;
    edge_no = clk_edges + 1;
    t = edge_no - traffic_base;
    loop_live = traffic_on && (!case_mode || t >= 0);
    rst_history[edge_no % HISTORY] = !core_low[2];

    // sample the generator outputs of this edge
    for (int lane = 0; lane < LANES; lane++) begin
      s_data[lane] = gen_data[128*lane +: 128];
      s_channel[lane] = gen_channel[7*lane +: 7];
      s_valid[lane] = gen_valid[lane];
      s_start[lane] = gen_frame_start[lane];
      s_cm[lane] = gen_cm[16*lane +: 16];
    end

    // nothing leaves the generator while the lanes are held in reset
    if (core_low[3])
      for (int lane = 0; lane < LANES; lane++)
        if (s_valid[lane] !== 1'b0 || s_start[lane] !== 1'b0 || s_data[lane] !== '0 || s_channel[lane] !== '0 || s_cm[lane] !== '0)
          fail($sformatf("lane %0d: generator sends valid %b frame_start %b channel %h cm %h during rst_n",
                         lane, s_valid[lane], s_start[lane], s_channel[lane], s_cm[lane]));

    if (case_checking && traffic_on && t >= 0 && t < case_cycles)
      check_case_edge(t);
    check_outputs(edge_no);

    // latency and rate figures
    for (int lane = 0; lane < LANES; lane++)
      if (s_start[lane] === 1'b1 && first_start_edge[lane] < 0 && first_pulse_edge >= 0)
        first_start_edge[lane] = edge_no;
    if (stat_on) begin
      stat_cycles = stat_cycles + 1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (s_valid[lane] === 1'b1)
          stat_gen_words[lane] = stat_gen_words[lane] + 1;
        if (chk_valid[lane] === 1'b1)
          stat_chk_words[lane] = stat_chk_words[lane] + 1;
      end
    end

    // drive the inputs of this edge
    frame_pulse = pulse_at(edge_no);
    pulse_history[edge_no % HISTORY] = frame_pulse;
    if (frame_pulse && first_pulse_edge < 0)
      first_pulse_edge = edge_no;
    if (random_hold)
      mux_hold = $urandom;

    slot = edge_no % 256;
    read_slot = (edge_no - loop_delay + 256) % 256;
    for (int lane = 0; lane < LANES; lane++) begin
      line_data[lane][slot] = loop_live ? s_data[lane] : '0;
      line_channel[lane][slot] = loop_live ? s_channel[lane] : '0;
      line_valid[lane][slot] = loop_live ? s_valid[lane] : 1'b0;
      line_start[lane][slot] = loop_live ? s_start[lane] : 1'b0;
      line_cm[lane][slot] = loop_live ? s_cm[lane] : '0;
      line_bytes[lane][slot] = x_bytes[lane];
      line_pos[lane][slot] = x_pos[lane];
    end

    // Fill the checker inputs with frame starts and valid words of random content at the edges that
    // the lanes take in reset. No counter or event may show them.
    if (core_low[2]) begin
      for (int lane = 0; lane < LANES; lane++)
        chk_data[128*lane +: 128] = {$urandom, $urandom, $urandom, $urandom};
      chk_channel = {$urandom};
      chk_valid = '1;
      chk_frame_start = '1;
      chk_cm = {$urandom, $urandom};
    end
    else if (random_inputs) begin
      chk_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                  $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      chk_channel = {$urandom};
      chk_valid = $urandom;
      chk_frame_start = $urandom & $urandom & $urandom;
      chk_cm = {$urandom, $urandom};
      frame_pulse = ($urandom % 23) == 0;
      pulse_history[edge_no % HISTORY] = frame_pulse;
    end
    else begin
      for (int lane = 0; lane < LANES; lane++) begin
        data = line_data[lane][read_slot];
        if (line_start[lane][read_slot] === 1'b1) begin
          recv_frames[lane] = recv_frames[lane] + 1;
          for (int c = 0; c < CHANNELS; c++)
            cm_prev[lane][c] = cm_seen[lane][c];
        end
        cm = cm_prev[lane][line_channel[lane][read_slot]];
        if (line_valid[lane][read_slot] === 1'b1)
          cm_seen[lane][line_channel[lane][read_slot]] = line_cm[lane][read_slot];
        if (case_mode) begin
          key = longint'(lane) * 64'h1_0000_0000 + t;
          if (case_mask.exists(key))
            data = data ^ case_mask[key];
          if (case_cm.exists(key))
            cm = case_cm[key];
        end
        else if (burst_next[lane] > 0 && edge_no == burst_next[lane]) begin
          if (line_valid[lane][read_slot] === 1'b1 && line_channel[lane][read_slot] == inject_channel[lane]
              && line_bytes[lane][read_slot] >= 2)
            inject_error(lane, read_slot, edge_no, data);
          else begin
            fail($sformatf("lane %0d: no word of channel %0d for the burst at edge %0d", lane, inject_channel[lane], edge_no));
            burst_left[lane] = 0;
            burst_next[lane] = 0;
            inject_armed[lane] = 1'b0;
          end
        end
        else if (inject_armed[lane] && burst_next[lane] == 0 && line_valid[lane][read_slot] === 1'b1
                 && line_channel[lane][read_slot] == inject_channel[lane] && line_bytes[lane][read_slot] >= 2
                 && (burst_left[lane] == 0 || line_pos[lane][read_slot] == burst_start[lane])) begin
          inject_error(lane, read_slot, edge_no, data);
        end
        chk_data[128*lane +: 128] = data;
        chk_channel[7*lane +: 7] = line_channel[lane][read_slot];
        chk_valid[lane] = line_valid[lane][read_slot];
        chk_frame_start[lane] = line_start[lane][read_slot];
        chk_cm[16*lane +: 16] = cm;
      end
    end
  end

  // flip a few payload bits of one looped-back word and book the event
  task automatic inject_error(input int lane, input int read_slot, input int edge_no, inout logic [127:0] data);
    int bytes;
    int flips;
    int position;
    logic [127:0] mask;
    event_t booked;
    bytes = line_bytes[lane][read_slot];
    mask = '0;
    flips = 0;
    for (int i = 0; i < 3; i++) begin
      position = 127 - ($urandom % (8 * bytes));
      if (!mask[position]) begin
        mask[position] = 1'b1;
        flips = flips + 1;
      end
    end
    data = data ^ mask;

    // keep a burst armed until its last word
    if (burst_left[lane] > 0) begin
      burst_next[lane] = edge_no + burst_gap_list[$size(burst_gap_list) - burst_left[lane]];
      burst_left[lane]--;
    end
    else begin
      burst_next[lane] = 0;
      inject_armed[lane] = 1'b0;
    end
    expect_err_bits[lane][inject_channel[lane]] += flips;
    booked.lane = lane;
    booked.entry = {32'd0, 6'd0, 10'(line_pos[lane][read_slot]), 1'b0, 7'(inject_channel[lane]), 8'(flips)};
    booked.frame = recv_frames[lane];
    expect_events.push_back(booked);
  endtask

  // apb master

  int apb_transfers = 0;
  int apb_setup_edge = 0;
  int apb_waits = 0;

  // APB outputs low during presetn, and apb_rdata zero outside the last cycle of a read that ends OKAY
  always @(pclk_sample) begin : apb_monitor
    if (apb_low[2]) begin
      apb_known = 1'b1;
      if (apb_ready !== 1'b0 || apb_slverr !== 1'b0 || apb_rdata !== '0)
        fail($sformatf("APB outputs not low during presetn: ready %b slverr %b rdata %h", apb_ready, apb_slverr, apb_rdata));
    end
    else if (apb_known) begin
      if (apb_rdata !== '0 && !(apb_sel && apb_enable && apb_ready === 1'b1 && !apb_write && apb_slverr === 1'b0))
        fail($sformatf("apb_rdata is %h outside the last cycle of a read", apb_rdata));
    end
  end

  // an access that the pclk domain cannot answer alone
  function automatic bit needs_core(input logic [15:0] addr);
    return addr[1:0] == 2'd0 && int'(addr[15:14]) < LANES && addr[13:8] != 6'h3F;
  endfunction

  // One transfer; completed is 0 when presetn abandons it. A transfer that is under way when
  // presetn falls goes on until the slave takes the reset, since its phases at the first two edges
  // are taken as in normal operation.
  task automatic apb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit completed);
    int waits;
    int falls;
    rdata = '0;
    slverr = 1'b0;
    completed = 1'b0;
    @(negedge pclk);
    if (!presetn)
      return;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = write ? wdata : $urandom;
    apb_setup_edge = pclk_edges + 1;
    falls = presetn_falls;
    @(negedge pclk);
    apb_enable = 1'b1;
    waits = 0;
    forever begin
      @(pclk_sample);
      if (apb_low[2] && presetn_falls != falls)
        break;
      if (apb_ready === 1'b1) begin
        completed = 1'b1;
        rdata = apb_rdata;
        slverr = apb_slverr;
        if (apb_slverr !== 1'b0 && apb_slverr !== 1'b1)
          fail($sformatf("apb_slverr unknown at %h", addr));
        // the answer was registered while rst_n held the pclk side of the bridge in reset
        if (needs_core(addr) && core_low_pclk[2] && apb_slverr !== 1'b1)
          fail($sformatf("%s at %h ended OKAY while rst_n held the core", write ? "write" : "read", addr));
        break;
      end
      waits = waits + 1;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB transfer at %h never ends", addr));
        break;
      end
    end
    apb_transfers = apb_transfers + 1;
    apb_waits = waits;
    if (!completed) begin
      apb_sel = 1'b0;
      apb_enable = 1'b0;
      return;
    end
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    if (completed && slverr && rdata !== '0)
      fail($sformatf("PSLVERR at %h returned %h instead of 0", addr, rdata));
  endtask

  int effect_edge = -1;

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    effect_t item;
    apb_transfer(1'b1, addr, data, rdata, slverr, completed);
    if (!completed)
      fail($sformatf("write %h at %h abandoned", data, addr));
    else if (slverr != expect_error)
      fail($sformatf("write %h at %h ended with PSLVERR %b, expected %b", data, addr, slverr, expect_error));
    if (completed && !slverr) begin
      item.edge_no = (effect_edge >= 0) ? effect_edge : clk_edges + 1;
      item.addr = addr;
      item.data = data;
      effects.push_back(item);
    end
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
    bit slverr;
    bit completed;
    apb_transfer(1'b0, addr, '0, data, slverr, completed);
    if (!completed)
      fail($sformatf("read at %h abandoned", addr));
    else if (slverr != expect_error)
      fail($sformatf("read at %h ended with PSLVERR %b, expected %b", addr, slverr, expect_error));
  endtask

  task automatic reg_check(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read %h at %h, expected %h (mask %h)", data, addr, expected, mask));
  endtask

  task automatic reg_read64(input logic [15:0] addr, output logic [63:0] data);
    reg_read(addr, data[31:0]);
    reg_read(addr + 16'd4, data[63:32]);
  endtask

  task automatic write_rate(input int lane, input logic [13:0] base, input int c, input logic [63:0] value);
    reg_write(lane_reg(lane, base + 14'(8 * c)), value[31:0]);
    reg_write(lane_reg(lane, base + 14'(8 * c + 4)), value[63:32]);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // resets

  // pclk edges before rst_n last rose
  int rise_pclk_edges = 0;

  // Change the reset pins and test_mode away from any clock edge. A change in the same time step as
  // an edge would race the first synchronizer stage against the bench's own count of edges.
  task automatic wait_clear_of_edges();
    while ($realtime - clk_rose < 0.002 || $realtime - pclk_rose < 0.002
           || (clk_due >= $realtime && clk_due - $realtime < 0.002)
           || (pclk_due >= $realtime && pclk_due - $realtime < 0.002))
      #(0.005);
  endtask

  task automatic drive_resets(input logic core_pin, input logic apb_pin);
    wait_clear_of_edges();
    if (core_pin === 1'b1 && rst_n !== 1'b1)
      rise_pclk_edges = pclk_edges;
    rst_n = core_pin;
    presetn = apb_pin;
  endtask

  task automatic drive_test_mode(input logic value);
    wait_clear_of_edges();
    test_mode = value;
  endtask

  // hold a reset low until it has covered the given edges of both clocks, and then for up to
  // extra_ns more
  task automatic pulse_reset(input bit core, input bit apb, input int clk_cycles, input int pclk_cycles,
                             input int extra_ns = 0);
    int clk_start;
    int pclk_start;
    drive_resets(core ? 1'b0 : rst_n, apb ? 1'b0 : presetn);
    clk_start = clk_edges;
    pclk_start = pclk_edges;
    while (clk_edges - clk_start < clk_cycles || pclk_edges - pclk_start < pclk_cycles)
      #(0.05);
    #(0.01 + ($urandom % 100) * 0.001);
    if (extra_ns > 0)
      #(($urandom % (extra_ns * 1000)) * 0.001);
    drive_resets(core ? 1'b1 : rst_n, apb ? 1'b1 : presetn);
  endtask

  // pclk edge of a setup phase, counted from the first edge that samples rst_n high as edge 1
  function automatic int core_release_edge(input int edge_no);
    return edge_no - rise_pclk_edges;
  endfunction

  // Wait until a transfer started now has its setup phase at the third pclk edge after rst_n rose,
  // where the pclk side has left the core reset.
  task automatic wait_core_released();
    wait (pclk_edges >= rise_pclk_edges + 2);
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      reg_read(REG_CORE_STATUS, data);
      tries = tries + 1;
    end while (data[0] !== 1'b0 && tries < 50);
    if (data[0] !== 1'b0)
      fail("CORE_STATUS shows the core held in reset long after rst_n");
  endtask

  // lane plans

  localparam int PLAN_CHANNELS = 8;
  int plan_slots[PLAN_CHANNELS] = '{1, 2, 3, 5, 8, 13, 16, 32};
  int plan_q[PLAN_CHANNELS] = '{16, 5, 0, 15, 7, 12, 4, 9};
  int plan_r[PLAN_CHANNELS] = '{0, 1, 2, 4, 3, 11, 0, 17};
  int plan_frac[PLAN_CHANNELS] = '{0, 16'h8000, 16'h4000, 16'hC000, 16'h1234, 16'hFFFF, 16'h0001, 16'h5555};
  int plan_channel[LANES][PLAN_CHANNELS];
  logic [63:0] plan_rate[LANES][PLAN_CHANNELS];
  logic [7:0] plan_calendar[LANES][SLOTS];
  logic [30:0] plan_seed[LANES];
  int frame_words = 80;

  task automatic make_plan();
    int order[$];
    int pick;
    int swap_with;
    int temp;
    int words;
    for (int lane = 0; lane < LANES; lane++) begin
      order.delete();
      for (int k = 0; k < PLAN_CHANNELS; k++) begin
        plan_channel[lane][k] = (17 * k + 29 * lane + 3) % CHANNELS;
        words = plan_slots[k] * frame_words / SLOTS;
        plan_rate[lane][k] = rate_entry(words, plan_q[k], plan_r[k], plan_q[k] * words + plan_r[k],
                                        (plan_frac[k] == 0) ? 0 : (plan_frac[k] ^ (lane * 16'h0111)) & 16'hFFFF);
        for (int s = 0; s < plan_slots[k]; s++)
          order.push_back(k);
      end

      // lane 0 keeps each channel in one block, the others are shuffled
      if (lane != 0) begin
        for (int i = SLOTS - 1; i > 0; i--) begin
          swap_with = (i * 37 + lane * 11 + 7) % (i + 1);
          temp = order[i];
          order[i] = order[swap_with];
          order[swap_with] = temp;
        end
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        pick = order[slot];
        plan_calendar[lane][slot] = {1'b1, 7'(plan_channel[lane][pick])};
      end
    end
    for (int lane = 0; lane < LANES; lane++)
      plan_seed[lane] = (lane == 0) ? 31'h0 : (lane == 1) ? 31'h1 : 31'h5A5A_5A5A ^ 31'($urandom);
  endtask

  task automatic program_rates(input int lane);
    for (int k = 0; k < PLAN_CHANNELS; k++) begin
      write_rate(lane, REG_GEN_RATE, plan_channel[lane][k], plan_rate[lane][k]);
      write_rate(lane, REG_CHK_RATE, plan_channel[lane][k], plan_rate[lane][k]);
    end
  endtask

  task automatic program_calendar(input int lane);
    for (int slot = 0; slot < SLOTS; slot++)
      reg_write(lane_reg(lane, REG_SHADOW_CAL + 14'(4 * slot)), {24'd0, plan_calendar[lane][slot]});
    reg_write(lane_reg(lane, REG_SWAP), 32'h1);
  endtask

  // program every lane and start back-to-back frames; the first frame is idle while the swap waits
  task automatic start_traffic(input bit rates);
    for (int lane = 0; lane < LANES; lane++) begin
      if (rates)
        program_rates(lane);
      program_calendar(lane);
      reg_write(lane_reg(lane, REG_SEED), {1'b0, plan_seed[lane]});
      reg_write(lane_reg(lane, REG_CTRL), {6'd0, 10'(frame_words), 14'd0, 2'b01});
    end
    wait_clk(4);
    for (int lane = 0; lane < LANES; lane++)
      for (int c = 0; c < CHANNELS; c++) begin
        m_min_bytes[lane][c] = 99;
        m_total_words[lane][c] = 0;
      end
    @(clk_sample);
    traffic_base = clk_edges + 8;
    pulse_first = 0;
    pulse_period = frame_words;
    pulse_last = -1;
    traffic_on = 1'b1;
  endtask

  // enable the checkers in the first frame that carries words
  task automatic enable_checkers();
    wait (clk_edges > traffic_base + frame_words + LATENCY + loop_delay + 8);
    for (int lane = 0; lane < LANES; lane++)
      reg_write(lane_reg(lane, REG_CTRL), {6'd0, 10'(frame_words), 14'd0, 2'b11});
  endtask

  // let the last frame out and drain the loopback
  task automatic stop_traffic();
    int t;
    t = clk_edges - traffic_base;
    pulse_last = t - ((t - pulse_first) % pulse_period);
    wait (clk_edges > traffic_base + pulse_last + frame_words + LATENCY + loop_delay + 40);
  endtask

  // checker results of a clean loopback with the injected errors
  task automatic check_checkers();
    logic [31:0] data;
    logic [63:0] entry;
    logic [63:0] event_entry;
    int frame_no;
    int events;
    logic [31:0] sync_word[4];
    for (int lane = 0; lane < LANES; lane++) begin
      $display("checking the checker of lane %0d", lane);
      reg_check(lane_reg(lane, REG_CM_ERR_COUNT), 32'd0);
      reg_check(lane_reg(lane, REG_SYNC_LOSS_COUNT), 32'd0);
      reg_check(lane_reg(lane, REG_GEN_FRAME_NO), m_frames[lane], 32'hFFFF);
      reg_check(lane_reg(lane, REG_STATUS), {22'd0, m_overrun[lane], m_rate_error[lane], 6'd0, m_stage_ch[lane][31], m_swap_state[lane] != 0}, 32'h0303);
      // The count may start at reset or at chk_enable, so a few frames of slack are allowed.
      reg_read(lane_reg(lane, REG_CHK_FRAME_NO), data);
      frame_no = data[15:0];
      if (frame_no > recv_frames[lane] || frame_no < recv_frames[lane] - 3)
        fail($sformatf("lane %0d: CHK_FRAME_NO %0d, %0d frame starts were received", lane, frame_no, recv_frames[lane]));

      for (int i = 0; i < 4; i++)
        sync_word[i] = '0;
      for (int k = 0; k < PLAN_CHANNELS; k++) begin
        int c;
        c = plan_channel[lane][k];
        reg_read64(lane_reg(lane, REG_ERR_BITS + 14'(8 * c)), entry);
        if (entry !== err_base[lane][c] + 64'(expect_err_bits[lane][c]))
          fail($sformatf("lane %0d channel %0d: ERR_BITS %h, expected %h", lane, c, entry, err_base[lane][c] + 64'(expect_err_bits[lane][c])));
        if (m_min_bytes[lane][c] >= 4 && m_total_words[lane][c] >= 12)
          sync_word[c / 32][c % 32] = 1'b1;
      end
      for (int i = 0; i < 4; i++) begin
        reg_read(lane_reg(lane, REG_IN_SYNC + 14'(4 * i)), data);
        if ((data & sync_word[i]) !== sync_word[i])
          fail($sformatf("lane %0d: IN_SYNC%0d is %h, channels %h should be in sync", lane, i, data, sync_word[i]));
      end

      events = 0;
      foreach (expect_events[i])
        if (expect_events[i].lane == lane)
          events++;
      reg_check(lane_reg(lane, REG_RING_PTR), events, 32'hFFFF_01FF);
      events = 0;
      foreach (expect_events[i]) begin
        if (expect_events[i].lane != lane)
          continue;
        event_entry = expect_events[i].entry;
        event_entry[47:32] = 16'(frame_no - (recv_frames[lane] - expect_events[i].frame));
        reg_read64(lane_reg(lane, REG_RING + 14'(8 * events)), entry);
        if (entry !== event_entry)
          fail($sformatf("lane %0d: RING[%0d] is %h, expected %h", lane, events, entry, event_entry));
        events++;
      end

      // contexts of the stopped lane
      for (int k = 0; k < PLAN_CHANNELS; k++) begin
        int c;
        logic [63:0] expected;
        c = plan_channel[lane][k];
        if (m_total_words[lane][c] == 0)
          continue;
        expected = {5'd0, m_cn[lane][c], m_d_next[lane][c], m_d[lane][c], m_acc[lane][c], m_prbs[lane][c]};
        reg_read64(lane_reg(lane, REG_GEN_STATE + 14'(8 * c)), entry);
        if (entry !== expected)
          fail($sformatf("lane %0d channel %0d: GEN_STATE %h, expected %h", lane, c, entry, expected));
        if (sync_word[c / 32][c % 32]) begin
          expected = {21'd0, 1'b0, m_d[lane][c], m_acc[lane][c], m_prbs[lane][c]};
          reg_read64(lane_reg(lane, REG_CHK_STATE + 14'(8 * c)), entry);
          if (entry !== expected)
            fail($sformatf("lane %0d channel %0d: CHK_STATE %h, expected %h", lane, c, entry, expected));
        end
      end
    end
  endtask

  // runs

  // Power-up resets, each at its minimum length. Together, both are low from time 0. Split, the
  // design runs from its random start until presetn alone and then rst_n alone reset it.
  string power_up = "";

  task automatic initial_reset();
    logic [31:0] data;
    logic [31:0] scratch;
    if (!$value$plusargs("power_up=%s", power_up))
      power_up = (test_name == "resets") ? "split" : "together";
    if (power_up == "split") begin
      rst_n = 1'b1;
      presetn = 1'b1;
      scoreboard_on = 1'b0;
      wait_pclk(2 + $urandom % 6);
      #(($urandom % 4000) * 0.001);
      $display("power-up: presetn alone at its minimum length");
      pulse_reset(1'b0, 1'b1, 3, 3);
      reg_check(REG_SCRATCH, 32'd0);
      scratch = $urandom;
      reg_write(REG_SCRATCH, scratch);
      #(($urandom % 4000) * 0.001);
      $display("power-up: rst_n alone at its minimum length");
      pulse_reset(1'b1, 1'b0, 32, 3);
      scoreboard_on = 1'b1;
      wait_core_released();
      reg_check(lane_reg(0, REG_CTRL), 32'd0);
      reg_check(REG_SCRATCH, scratch);
    end
    else begin
      rst_n = 1'b0;
      presetn = 1'b0;
      fork
        begin
          wait (clk_edges >= 32 && pclk_edges >= 3);
          #(0.01 + ($urandom % 100) * 0.001);
          drive_resets(1'b1, presetn);
        end
        begin
          wait (clk_edges >= 3 && pclk_edges >= 3);
          #(0.01 + ($urandom % 100) * 0.001);
          drive_resets(rst_n, 1'b1);
        end
      join
      reg_check(REG_SCRATCH, 32'd0);
      wait_core_released();
    end
    reg_read(REG_CONFIG, data);
    if (data[3:0] != LANES || data[15:8] != SCAN_CHAINS) begin
      fail($sformatf("the bench is built for %0d lanes and %0d scan chains, CONFIG reads %h", LANES, SCAN_CHAINS, data));
      finish_run();
    end
    reg_check(REG_CORE_STATUS, 32'd0, 32'h1);

    // the checker inputs of the reset left no trace
    for (int lane = 0; lane < LANES; lane++) begin
      reg_check(lane_reg(lane, REG_CHK_FRAME_NO), 32'd0, 32'hFFFF);
      reg_check(lane_reg(lane, REG_RING_PTR), 32'd0, 32'hFFFF_01FF);
    end
    wait_clk(140);
  endtask

  // plan channels whose checker rates are read under load
  int live_reads[4] = '{0, 2, 5, 7};

  task automatic run_workload();
    int lowest;
    real rate;
    real lowest_rate;
    int latency;
    $display("workload: programming %0d lanes", LANES);
    make_plan();
    random_hold = 1'b1;
    start_traffic(1'b1);
    enable_checkers();

    // book an early error, soon after the channels first reach sync
    wait (clk_edges > traffic_base + 5 * frame_words + 20);
    for (int lane = 0; lane < LANES; lane++) begin
      inject_channel[lane] = plan_channel[lane][5];
      inject_armed[lane] = 1'b1;
    end

    // time out a read of an unused context while every slot is taken, and serve a live one
    begin
      realtime started;
      logic [31:0] data;
      started = $realtime;
      reg_read(lane_reg(1, REG_GEN_STATE + 14'(8 * spare_channel(1, 0))), data, 1'b1);
      if ($realtime - started < 1024 * clk_period)
        fail($sformatf("deferred read ended after %0.1f ns, before 1024 clk cycles", $realtime - started));
      reg_read(lane_reg(LAST, REG_CHK_STATE + 14'(8 * spare_channel(LAST, 1))), data, 1'b1);
      reg_read(lane_reg(LAST, REG_GEN_STATE + 14'(8 * plan_channel[LAST][6])), data);
      reg_read(lane_reg(0, REG_CHK_STATE + 14'(8 * plan_channel[0][7])), data);
    end

    // book one errored word a lane once the channels are in sync
    wait (clk_edges > traffic_base + 12 * frame_words);
    stat_on = 1'b1;
    for (int round = 0; round < 3; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        inject_channel[lane] = plan_channel[lane][4 + (round + lane) % 4];
        inject_armed[lane] = 1'b1;
      end
      wait_clk(5 * frame_words + 13);
    end

    // read entries of live channels at full load, where every read shares a cycle with a word
    $display("workload: reading live rate and context entries");
    for (int lane = 0; lane < LANES; lane++) begin
      int c;
      logic [63:0] entry;
      foreach (live_reads[i]) begin
        c = plan_channel[lane][live_reads[i]];
        reg_check(lane_reg(lane, REG_CHK_RATE + 14'(8 * c)), plan_rate[lane][live_reads[i]][31:0]);
      end
      reg_check(lane_reg(lane, REG_CHK_RATE + 14'(8 * c + 4)), plan_rate[lane][live_reads[3]][63:32]);
      for (int k = 1; k < PLAN_CHANNELS; k += 5) begin
        c = plan_channel[lane][k];
        reg_check(lane_reg(lane, REG_GEN_RATE + 14'(8 * c)), plan_rate[lane][k][31:0]);
        reg_check(lane_reg(lane, REG_GEN_RATE + 14'(8 * c + 4)), plan_rate[lane][k][63:32]);
      end
      reg_read64(lane_reg(lane, REG_GEN_STATE + 14'(8 * plan_channel[lane][3])), entry);
      reg_read64(lane_reg(lane, REG_CHK_STATE + 14'(8 * plan_channel[lane][4])), entry);
    end

    wait (clk_edges > traffic_base + 60 * frame_words);
    stat_on = 1'b0;
    $display("workload: %0d frames sent, stopping", m_frames[0]);
    stop_traffic();

    lowest_rate = 1.0e9;
    for (int lane = 0; lane < LANES; lane++) begin
      lowest = (stat_gen_words[lane] < stat_chk_words[lane]) ? stat_gen_words[lane] : stat_chk_words[lane];
      rate = 128.0 * lowest / stat_cycles / clk_period;
      if (rate < lowest_rate)
        lowest_rate = rate;
      if (first_start_edge[lane] < 0)
        fail($sformatf("lane %0d never started a frame", lane));
    end
    latency = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (first_start_edge[lane] - first_pulse_edge - 3 > latency)
        latency = first_start_edge[lane] - first_pulse_edge - 3;
    $display("FIGURE lane_gbps %0.2f", lowest_rate);
    $display("FIGURE gen_latency %0d", latency);
    if (latency != LATENCY)
      fail($sformatf("generator latency %0d, expected %0d", latency, LATENCY));

    check_checkers();

    // read and clear one counter
    begin
      int c;
      c = plan_channel[0][4];
      reg_check(lane_reg(0, REG_ERR_BITS_CLR + 14'(8 * c)), expect_err_bits[0][c]);
      reg_check(lane_reg(0, REG_ERR_BITS_CLR + 14'(8 * c + 4)), 32'd0);
      reg_check(lane_reg(0, REG_ERR_BITS + 14'(8 * c)), 32'd0);
    end
    $display("workload: %0d frames and %0d frame byte counts checked on lane 0", m_frames[0], frames_checked[0]);
  endtask

  // registers that rst_n clears
  task automatic check_core_reset_values(input int lane);
    reg_check(lane_reg(lane, REG_CTRL), 32'd0);
    reg_check(lane_reg(lane, REG_STATUS), 32'd0, 32'h0707);
    reg_check(lane_reg(lane, REG_SEED), 32'd0);
    reg_check(lane_reg(lane, REG_GEN_FRAME_NO), 32'd0, 32'hFFFF);
    reg_check(lane_reg(lane, REG_CHK_FRAME_NO), 32'd0, 32'hFFFF);
    reg_check(lane_reg(lane, REG_CM_ERR_COUNT), 32'd0);
    reg_check(lane_reg(lane, REG_SYNC_LOSS_COUNT), 32'd0);
    for (int i = 0; i < 4; i++)
      reg_check(lane_reg(lane, REG_IN_SYNC + 14'(4 * i)), 32'd0);
    reg_check(lane_reg(lane, REG_RING_PTR), 32'd0, 32'hFFFF_01FF);
    reg_check(lane_reg(lane, REG_GEN_STAGE_CH), 32'd0, 32'h8000_0000);
    reg_check(lane_reg(lane, REG_CHK_STAGE_CH), 32'd0, 32'h8000_0000);
    for (int slot = 0; slot < SLOTS; slot += 13) begin
      reg_check(lane_reg(lane, REG_ACTIVE_CAL + 14'(4 * slot)), 32'd0, 32'h80);
      reg_check(lane_reg(lane, REG_SHADOW_CAL + 14'(4 * slot)), 32'd0, 32'h80);
    end
  endtask

  task automatic clear_checker_expectations();
    expect_events.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      recv_frames[lane] = 0;
      for (int c = 0; c < CHANNELS; c++)
        expect_err_bits[lane][c] = 0;
    end
  endtask

  // stop the pulses after the next one
  task automatic hold_pulses();
    int t;
    t = clk_edges - traffic_base;
    pulse_last = t - ((t - pulse_first) % pulse_period) + pulse_period;
  endtask

  task automatic inject_round(input int round);
    for (int lane = 0; lane < LANES; lane++) begin
      inject_channel[lane] = plan_channel[lane][4 + (round + lane) % 4];
      inject_armed[lane] = 1'b1;
    end
    wait_clk(3 * frame_words);
  endtask

  // random register writes that leave the rate memories and staging alone
  bit random_stop = 1'b0;
  int random_done = 0;

  task automatic random_apb();
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    logic [13:0] offset;
    logic [31:0] data;
    int lane;
    random_done = 0;
    while (!random_stop) begin
      lane = $urandom % LANES;
      data = $urandom;
      case ($urandom % 12)
        0: offset = REG_CTRL;
        1: offset = REG_SEED;
        2: offset = REG_SWAP;
        3: offset = REG_RESTART;
        4: offset = REG_SHADOW_CAL + 14'(4 * ($urandom % SLOTS));
        5: offset = REG_RING_CTRL;
        6: offset = REG_RING_PTR;
        7: offset = REG_STATUS;
        8: begin offset = REG_GEN_STAGE_CH; data[31] = 1'b0; end
        9: begin offset = REG_CHK_STAGE_CH; data[31] = 1'b0; end
        10: offset = REG_ERR_BITS + 14'(8 * ($urandom % CHANNELS));
        default: offset = REG_GEN_STATE + 14'(8 * ($urandom % CHANNELS));
      endcase
      if (offset == REG_CTRL)
        data[25:16] = 10'(16 + $urandom % 64);
      if (offset >= REG_ERR_BITS || offset >= REG_GEN_STATE && offset < REG_CHK_STATE)
        apb_transfer(1'b0, lane_reg(lane, offset), '0, rdata, slverr, completed);
      else if ($urandom % 4 == 0)
        apb_transfer(1'b1, REG_SCRATCH, data, rdata, slverr, completed);
      else
        apb_transfer(1'b1, lane_reg(lane, offset), data, rdata, slverr, completed);
    end
    random_done = 1;
  endtask

  // a short workload with one errored word a lane, from a core that has just left reset
  task automatic short_workload();
    clear_checker_expectations();
    start_traffic(1'b0);
    enable_checkers();
    wait (clk_edges > traffic_base + 8 * frame_words);
    inject_round(3);
    stop_traffic();
    check_checkers();
    traffic_on = 1'b0;
  endtask

  // one reset at its minimum length from a random state
  task automatic minimum_reset(input bit core, input bit apb);
    logic [31:0] value;
    random_stop = 1'b0;
    scoreboard_on = 1'b0;
    traffic_on = 1'b0;
    random_inputs = 1'b1;
    fork
      random_apb();
      begin
        wait_clk(150 + $urandom % 200);
        random_stop = 1'b1;
        #(($urandom % 4000) * 0.001);
        pulse_reset(core, apb, core ? 32 : 3, 3);
      end
    join
    wait (random_done == 1);
    random_inputs = 1'b0;
    chk_data = '0;
    chk_valid = '0;
    chk_frame_start = '0;
    chk_cm = '0;
    chk_channel = '0;
    frame_pulse = 1'b0;
    for (int i = 0; i < HISTORY; i++)
      pulse_history[i] = 1'b0;

    // served again, the core from its third pclk cycle
    if (apb)
      reg_check(REG_SCRATCH, 32'd0);
    if (core)
      wait_core_released();
    value = {1'b0, 31'($urandom)};
    reg_write(lane_reg(1, REG_SEED), value);
    reg_check(lane_reg(1, REG_SEED), value);
    reg_check(REG_ID, ID_VALUE);
    reg_write(lane_reg(1, REG_RING_CTRL), 32'h1);
    reg_check(lane_reg(1, REG_RING_CTRL), 32'h1, 32'h1);
    reg_write(lane_reg(1, REG_RING_CTRL), 32'h0);
    reg_write(lane_reg(1, REG_SEED), 32'd0);

    // fully working after a core reset
    if (core) begin
      reg_check(REG_CORE_STATUS, 32'd0, 32'h1);
      wait_clk(140);
      for (int lane = 0; lane < LANES; lane++)
        check_core_reset_values(lane);
      scoreboard_on = 1'b1;
      short_workload();
    end
  endtask

  // a channel that no lane plan uses
  function automatic int spare_channel(input int lane, input int index);
    int c;
    bit used;
    c = 127 - index;
    do begin
      used = 1'b0;
      for (int k = 0; k < PLAN_CHANNELS; k++)
        if (plan_channel[lane][k] == c)
          used = 1'b1;
      if (used)
        c = (c + 127) % CHANNELS;
    end while (used);
    return c;
  endfunction

  // The first access after a reset, started 0 to 4 pclk cycles after the pin rises, and the pin
  // released at any phase of pclk. After presetn alone it is served at once. After rst_n it may end
  // with PSLVERR only while its setup phase comes before the third pclk edge that samples the pin high.
  task automatic first_access(input bit core, input bit apb);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    bit write;
    int lane;
    int earliest;
    int setup;
    earliest = 99;
    for (int delay = 4; delay >= 0; delay--) begin
      for (int kind = 0; kind < 2; kind++) begin
        lane = (delay + kind) % LANES;
        write = (kind == 0);
        old_value = {1'b0, 31'($urandom)};
        new_value = {1'b0, 31'($urandom)};
        reg_write(lane_reg(lane, REG_SEED), old_value);
        if (core)
          old_value = 32'd0;
        #(($urandom % 4000) * 0.001);
        pulse_reset(core, apb, core ? 32 : 3, 3, 4);
        repeat (delay) @(negedge pclk);
        apb_transfer(write, lane_reg(lane, REG_SEED), new_value, rdata, slverr, completed);
        setup = core_release_edge(apb_setup_edge);
        if (!completed)
          fail($sformatf("first access %0d pclk cycles after the reset was abandoned", delay));
        else if (slverr && (!core || setup >= 3))
          fail($sformatf("first %s with its setup at pclk edge %0d after rst_n rose ended with PSLVERR", write ? "write" : "read", setup));
        else if (!slverr && !write && rdata !== old_value)
          fail($sformatf("first read %0d pclk cycles after the reset returned %h, expected %h", delay, rdata, old_value));
        if (completed && !slverr && core && setup < earliest)
          earliest = setup;
        if (!completed || slverr || !write)
          new_value = old_value;
        if (core)
          wait_core_released();
        reg_check(lane_reg(lane, REG_SEED), new_value);
      end
    end
    reg_write(lane_reg(0, REG_SEED), 32'd0);
    if (core)
      $display("resets: earliest core access served with its setup at pclk edge %0d after rst_n rose", earliest);
  endtask

  // Sweep one reset over the clk cycles of a core-register write, from its setup phase until the
  // four-phase handshake of the bridge is back to idle.
  task automatic reset_sweep(input bit core, input bit apb);
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] entry;
    int lane;
    int c;
    int okay_count;
    int error_count;
    int abandoned_count;
    int start_edge;
    int positions;
    int read_errors;
    logic [31:0] seed;
    okay_count = 0;
    error_count = 0;
    abandoned_count = 0;
    read_errors = 0;

    // length of the handshake: the transfer, and about 4 pclk cycles for the request and
    // acknowledge to fall
    fork
      apb_transfer(1'b1, lane_reg(0, REG_SEED), 32'h1, rdata, slverr, completed);
      begin
        wait (apb_sel === 1'b1);
        start_edge = clk_edges;
      end
    join
    positions = clk_edges - start_edge + $rtoi(4 * pclk_period / clk_period) + 2;

    for (int position = 0; position < positions; position++) begin
      lane = position % LANES;
      c = spare_channel(lane, position);
      old_value = {7'd0, 25'($urandom), $urandom};
      new_value = {7'd0, 25'($urandom), $urandom};
      if (core) begin
        write_rate(lane, REG_GEN_RATE, c, old_value);
        reg_write(lane_reg(lane, REG_GEN_RATE + 14'(8 * c)), new_value[31:0]);
      end
      else begin
        old_value = {32'd0, 1'b0, old_value[30:0]};
        new_value = {32'd0, 1'b0, new_value[30:0]};
        reg_write(lane_reg(lane, REG_SEED), old_value[31:0]);
      end
      fork
        begin
          if (core)
            apb_transfer(1'b1, lane_reg(lane, REG_GEN_RATE + 14'(8 * c + 4)), new_value[63:32], rdata, slverr, completed);
          else
            apb_transfer(1'b1, lane_reg(lane, REG_SEED), new_value[31:0], rdata, slverr, completed);
        end
        begin
          wait (apb_sel === 1'b1);
          repeat (position) @(posedge clk);
          #(($urandom % 600) * 0.001);
          pulse_reset(core, apb, core ? 32 : 3, 3);
        end
      join

      // check the ending of the transfer
      if (!completed) begin
        abandoned_count++;
        if (!apb)
          fail($sformatf("rst_n at position %0d abandoned the transfer", position));
      end
      else if (slverr)
        error_count++;
      else
        okay_count++;
      // The first access after the reset is served; the written value is either old or new.
      if (core) begin
        wait_core_released();
        reg_read64(lane_reg(lane, REG_GEN_RATE + 14'(8 * c)), entry);
        if (completed && !slverr && entry !== new_value)
          fail($sformatf("write ended OKAY but GEN_RATE reads %h, expected %h (position %0d)", entry, new_value, position));
        else if (entry !== new_value && entry !== old_value)
          fail($sformatf("GEN_RATE reads %h, neither old %h nor new %h (position %0d)", entry, old_value, new_value, position));
        new_value = ~new_value & 64'h01FF_FFFF_FFFF_FFFF;
        write_rate(lane, REG_GEN_RATE, c, new_value);
        reg_read64(lane_reg(lane, REG_GEN_RATE + 14'(8 * c)), entry);
        if (entry !== new_value)
          fail($sformatf("GEN_RATE reads %h after a later write of %h (position %0d)", entry, new_value, position));
      end
      else begin
        reg_read(lane_reg(lane, REG_SEED), entry[31:0]);
        if (completed && !slverr && entry[31:0] !== new_value[31:0])
          fail($sformatf("write ended OKAY but SEED reads %h, expected %h (position %0d)", entry[31:0], new_value[31:0], position));
        else if (entry[31:0] !== new_value[31:0] && entry[31:0] !== old_value[31:0])
          fail($sformatf("SEED reads %h, neither old nor new (position %0d)", entry[31:0], position));
        reg_write(lane_reg(lane, REG_SEED), 32'h2468_ACE1 + position);
        reg_check(lane_reg(lane, REG_SEED), 32'h2468_ACE1 + position);
      end
      reg_check(REG_ID, ID_VALUE);
      if (apb)
        reg_check(REG_SCRATCH, 32'd0);

      // the same position over a read of a known value and over a write that the lane refuses
      if (core && !apb) begin
        seed = {1'b0, 31'h2FDD_5865 ^ 31'(position << 8)};
        reg_write(lane_reg(lane, REG_SEED), seed);
        for (int kind = 0; kind < 2; kind++) begin
          fork
            begin
              if (kind == 0)
                apb_transfer(1'b0, lane_reg(lane, REG_SEED), '0, rdata, slverr, completed);
              else
                apb_transfer(1'b1, lane_reg(lane, REG_GEN_FRAME_NO), seed, rdata, slverr, completed);
            end
            begin
              wait (apb_sel === 1'b1);
              repeat (position) @(posedge clk);
              #(($urandom % 600) * 0.001);
              pulse_reset(1'b1, 1'b0, 32, 3);
            end
          join
          if (!completed)
            fail($sformatf("rst_n at position %0d abandoned the %s", position, kind ? "write" : "read"));
          else if (kind == 0 && !slverr && rdata !== seed)
            fail($sformatf("read of SEED ended OKAY with %h, expected %h or PSLVERR (position %0d)", rdata, seed, position));
          else if (kind == 1 && !slverr)
            fail($sformatf("write to GEN_FRAME_NO ended OKAY (position %0d)", position));
          else if (kind == 0 && slverr)
            read_errors++;
          wait_core_released();
        end
      end
    end
    $display("resets: sweep of %0d positions, %0d OKAY, %0d PSLVERR, %0d abandoned", positions, okay_count, error_count, abandoned_count);
    if (core && !apb)
      $display("resets: reads of SEED over the same positions, %0d with PSLVERR", read_errors);
  endtask

  // Every slot is taken and the frames run back to back, so a read of an unused context waits for its limit.
  // presetn abandons it, and the next access to the lane must not wait behind it.
  localparam int FIRST_ACCESS_WAITS = 10;

  task automatic presetn_over_deferred_read();
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    int normal;
    $display("resets: presetn while a read of an unused context waits");
    reg_check(lane_reg(LAST, REG_CTRL), {6'd0, 10'(frame_words), 14'd0, 2'b11});
    normal = apb_waits;
    fork
      apb_transfer(1'b0, lane_reg(LAST, REG_GEN_STATE + 14'(8 * spare_channel(LAST, 0))), '0, rdata, slverr, completed);
      begin
        wait (apb_sel === 1'b1);
        @(posedge pclk);
        repeat (100) @(posedge clk);
        pulse_reset(1'b0, 1'b1, 3, 3);
      end
    join
    if (completed)
      fail("the read of an unused context ended before presetn");
    reg_check(lane_reg(LAST, REG_CTRL), {6'd0, 10'(frame_words), 14'd0, 2'b11});
    $display("resets: CTRL read with %0d wait states after presetn, %0d before", apb_waits, normal);
    if (apb_waits > FIRST_ACCESS_WAITS)
      fail($sformatf("the first access after presetn took %0d wait states, at most %0d expected", apb_waits, FIRST_ACCESS_WAITS));
  endtask

  // memory and register contents that rst_n keeps
  task automatic check_core_kept(input int lane, input int reset_edge, input logic [63:0] ring[6], input int ring_entries);
    logic [63:0] entry;
    logic [63:0] expected;
    logic [31:0] data;
    int c;
    int contexts;
    int in_active;
    int in_shadow;
    for (int k = 0; k < PLAN_CHANNELS; k++) begin
      c = plan_channel[lane][k];
      reg_read64(lane_reg(lane, REG_GEN_RATE + 14'(8 * c)), entry);
      if (entry !== plan_rate[lane][k])
        fail($sformatf("lane %0d channel %0d: GEN_RATE %h after rst_n, expected %h", lane, c, entry, plan_rate[lane][k]));
      reg_read64(lane_reg(lane, REG_CHK_RATE + 14'(8 * c)), entry);
      if (entry !== plan_rate[lane][k])
        fail($sformatf("lane %0d channel %0d: CHK_RATE %h after rst_n, expected %h", lane, c, entry, plan_rate[lane][k]));
      reg_read64(lane_reg(lane, REG_ERR_BITS + 14'(8 * c)), entry);
      if (entry !== err_base[lane][c])
        fail($sformatf("lane %0d channel %0d: ERR_BITS %h after rst_n, expected %h", lane, c, entry, err_base[lane][c]));
    end
    // A core reset makes the first bank active again, so the written channel fields may show in
    // either view.
    in_active = 0;
    in_shadow = 0;
    for (int slot = 0; slot < SLOTS; slot += 7) begin
      reg_read(lane_reg(lane, REG_ACTIVE_CAL + 14'(4 * slot)), data);
      if (data[7:0] == (plan_calendar[lane][slot] & 8'h7F))
        in_active++;
      reg_read(lane_reg(lane, REG_SHADOW_CAL + 14'(4 * slot)), data);
      if (data[7:0] == (plan_calendar[lane][slot] & 8'h7F))
        in_shadow++;
    end
    if (in_active != (SLOTS + 6) / 7 && in_shadow != (SLOTS + 6) / 7)
      fail($sformatf("lane %0d: neither calendar bank kept the written channels (%0d and %0d of %0d slots)",
                     lane, in_active, in_shadow, (SLOTS + 6) / 7));
    for (int i = 0; i < ring_entries; i++) begin
      reg_read64(lane_reg(lane, REG_RING + 14'(8 * i)), entry);
      if (entry !== ring[i])
        fail($sformatf("lane %0d: RING[%0d] %h after rst_n, %h before", lane, i, entry, ring[i]));
    end

    // contexts of channels whose last word was written back well before the reset
    contexts = 0;
    for (int k = 0; k < PLAN_CHANNELS; k++) begin
      c = plan_channel[lane][k];
      if (m_last_word[lane][c] > reset_edge - 30)
        continue;
      contexts++;
      expected = {5'd0, m_cn[lane][c], m_d_next[lane][c], m_d[lane][c], m_acc[lane][c], m_prbs[lane][c]};
      reg_read64(lane_reg(lane, REG_GEN_STATE + 14'(8 * c)), entry);
      if (entry !== expected)
        fail($sformatf("lane %0d channel %0d: GEN_STATE %h after rst_n, expected %h", lane, c, entry, expected));
      if (m_min_bytes[lane][c] >= 4 && m_total_words[lane][c] >= 12) begin
        expected = {21'd0, 1'b0, m_d[lane][c], m_acc[lane][c], m_prbs[lane][c]};
        reg_read64(lane_reg(lane, REG_CHK_STATE + 14'(8 * c)), entry);
        if (entry !== expected)
          fail($sformatf("lane %0d channel %0d: CHK_STATE %h after rst_n, expected %h", lane, c, entry, expected));
      end
    end
    if (contexts == 0)
      fail($sformatf("lane %0d: no context was quiet before rst_n", lane));
    $display("resets: lane %0d kept its rates, calendar, %0d ring entries and %0d contexts", lane, ring_entries, contexts);
  endtask

  task automatic run_resets();
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    int reset_edge;
    logic [63:0] entry;
    logic [63:0] ring[LANES][6];
    int ring_entries[LANES];
    int events;
    $display("resets: programming %0d lanes", LANES);
    make_plan();
    start_traffic(1'b1);
    enable_checkers();
    reg_write(REG_SCRATCH, 32'h5CA7_C4ED);
    wait (clk_edges > traffic_base + 10 * frame_words);
    inject_round(0);

    // presetn alone, with a deferred read waiting; the core keeps running through it
    $display("resets: presetn alone in mid-traffic");
    fork
      apb_transfer(1'b0, lane_reg(LAST, REG_GEN_STATE + 14'(8 * plan_channel[LAST][7])), '0, rdata, slverr, completed);
      begin
        wait (apb_sel === 1'b1);
        wait_pclk(1);
        pulse_reset(1'b0, 1'b1, 3, 5);
      end
    join
    reg_check(REG_SCRATCH, 32'd0);
    reg_check(lane_reg(0, REG_CTRL), {6'd0, 10'(frame_words), 14'd0, 2'b11});
    reg_check(REG_CORE_STATUS, 32'd0);
    presetn_over_deferred_read();
    for (int lane = 0; lane < LANES; lane++) begin
      reg_check(lane_reg(lane, REG_SEED), {1'b0, plan_seed[lane]});
      for (int slot = 0; slot < SLOTS; slot += 11)
        reg_check(lane_reg(lane, REG_ACTIVE_CAL + 14'(4 * slot)), plan_calendar[lane][slot], 32'hFF);
    end
    inject_round(1);

    // assert both pins under test_mode in mid-traffic
    // test_mode rises before the pins fall and falls only after both synchronizers have taken the
    // pins high again, so no reset may reach any register and the traffic goes on unbroken.
    $display("resets: both pins low under test_mode in mid-traffic");
    reg_write(REG_SCRATCH, 32'h7E57_0DE5);
    drive_test_mode(1'b1);
    wait_pclk(2);
    pulse_reset(1'b1, 1'b1, 40, 6);
    wait_pclk(3);
    wait_clk(4);
    drive_test_mode(1'b0);
    reg_check(REG_SCRATCH, 32'h7E57_0DE5);
    reg_check(REG_CORE_STATUS, 32'd0);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_check(lane_reg(lane, REG_CTRL), {6'd0, 10'(frame_words), 14'd0, 2'b11});
      reg_check(lane_reg(lane, REG_SEED), {1'b0, plan_seed[lane]});
      for (int slot = 0; slot < SLOTS; slot += 17)
        reg_check(lane_reg(lane, REG_ACTIVE_CAL + 14'(4 * slot)), plan_calendar[lane][slot], 32'hFF);
    end
    wait_clk(2 * frame_words);

    // the checkers counted through presetn and test_mode; event frame numbers are left out under load
    $display("resets: the checkers after presetn alone and under test_mode");
    for (int lane = 0; lane < LANES; lane++) begin
      reg_check(lane_reg(lane, REG_CM_ERR_COUNT), 32'd0);
      reg_check(lane_reg(lane, REG_SYNC_LOSS_COUNT), 32'd0);
      for (int k = 0; k < PLAN_CHANNELS; k++) begin
        int c;
        c = plan_channel[lane][k];
        reg_read64(lane_reg(lane, REG_ERR_BITS + 14'(8 * c)), entry);
        if (entry !== err_base[lane][c] + 64'(expect_err_bits[lane][c]))
          fail($sformatf("lane %0d channel %0d: ERR_BITS %h after presetn, expected %h", lane, c, entry, err_base[lane][c] + 64'(expect_err_bits[lane][c])));
      end
      events = 0;
      foreach (expect_events[i]) begin
        if (expect_events[i].lane != lane)
          continue;
        reg_read64(lane_reg(lane, REG_RING + 14'(8 * events)), entry);
        if ((entry & ~64'h0000_FFFF_0000_0000) !== expect_events[i].entry)
          fail($sformatf("lane %0d: RING[%0d] is %h after presetn, expected %h", lane, events, entry, expect_events[i].entry));
        if (events < 6)
          ring[lane][events] = entry;
        events++;
      end
      ring_entries[lane] = (events < 6) ? events : 6;
      reg_check(lane_reg(lane, REG_RING_PTR), events, 32'hFFFF_01FF);
    end

    // rst_n alone in mid-frame, with a core write waiting
    $display("resets: rst_n alone in mid-traffic");
    reg_write(REG_SCRATCH, 32'h600D_F00D);
    hold_pulses();
    wait (clk_edges - traffic_base == pulse_last + frame_words / 2);
    reset_edge = clk_edges;
    fork
      apb_transfer(1'b1, lane_reg(LAST, REG_RING_CTRL), 32'h1, rdata, slverr, completed);
      begin
        wait (apb_sel === 1'b1);
        wait_pclk(1);
        drive_resets(1'b0, presetn);
      end
    join
    if (!completed || !slverr)
      fail("a core write waiting when rst_n asserted did not end with PSLVERR");
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_CORE_STATUS, 32'h1, 32'h1);
    reg_read(lane_reg(0, REG_CTRL), rdata, 1'b1);
    reg_write(lane_reg(1, REG_SEED), 32'h77, 1'b1);
    reg_read(lane_reg(LAST, REG_GEN_RATE + 14'(8 * plan_channel[LAST][1])), rdata, 1'b1);
    wait_clk(40);
    drive_resets(1'b1, presetn);
    wait_core_released();
    reg_check(lane_reg(1, REG_SEED), 32'd0);
    wait_core_ready();
    wait_clk(140);
    clear_checker_expectations();
    for (int lane = 0; lane < LANES; lane++) begin
      check_core_reset_values(lane);
      check_core_kept(lane, reset_edge, ring[lane], ring_entries[lane]);
    end
    reg_check(REG_SCRATCH, 32'h600D_F00D);

    // traffic again after the core reset
    $display("resets: traffic after rst_n");
    start_traffic(1'b0);
    enable_checkers();
    wait (clk_edges > traffic_base + 10 * frame_words);
    inject_round(1);
    wait_clk(2 * frame_words);
    stop_traffic();
    check_checkers();
    traffic_on = 1'b0;

    // the first access after each reset
    $display("resets: first access after rst_n");
    first_access(1'b1, 1'b0);
    $display("resets: first access after presetn");
    first_access(1'b0, 1'b1);
    $display("resets: first access after both");
    first_access(1'b1, 1'b1);

    // minimum lengths from a random state
    $display("resets: rst_n at its minimum length");
    minimum_reset(1'b1, 1'b0);
    $display("resets: presetn at its minimum length");
    minimum_reset(1'b0, 1'b1);
    $display("resets: both at their minimum lengths");
    minimum_reset(1'b1, 1'b1);

    // each cycle of a bridge transfer
    $display("resets: rst_n over a core write");
    reset_sweep(1'b1, 1'b0);
    $display("resets: presetn over a core write");
    reset_sweep(1'b0, 1'b1);
    $display("resets: both over a core write");
    reset_sweep(1'b1, 1'b1);

    // traffic once more
    $display("resets: traffic after the sweeps");
    clear_checker_expectations();
    start_traffic(1'b0);
    enable_checkers();
    wait (clk_edges > traffic_base + 8 * frame_words);
    stop_traffic();
    check_checkers();
  endtask

  // Counter entries that the register-file model loads after each clearing sweep, from the file
  // named by +regfile_preload=TEXT:FILE
  logic [63:0] err_base[LANES][CHANNELS];
  int preload_channels[$];

  task automatic read_preload();
    string setting;
    string path;
    string line;
    int fd;
    int split;
    int address;
    logic [63:0] value;
    if (!$value$plusargs("regfile_preload=%s", setting))
      return;
    split = -1;
    for (int i = 0; i < setting.len(); i++)
      if (split < 0 && setting[i] == ":")
        split = i;
    path = setting.substr(split + 1, setting.len() - 1);
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open the preload file %s", path));
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      if ($sscanf(line, "@%h %h", address, value) == 2 && address >= 0 && address < CHANNELS) begin
        for (int lane = 0; lane < LANES; lane++)
          err_base[lane][address] = value;
        preload_channels.push_back(address);
      end
    end
    $fclose(fd);
  endtask

  // bursts of err_carry, by the bit that their first word carries into
  int burst_carries[2] = '{53, 63};

  // bit that the next count carries into, 64 where it wraps
  function automatic int carry_bit(input logic [63:0] value);
    int b;
    b = 0;
    while (b < 64 && value[b] === 1'b1)
      b++;
    return b;
  endfunction

  // carries of the 64-bit error counters, from entries preloaded a few counts below them
  task automatic run_err_carry();
    logic [63:0] entry;
    logic [63:0] expected;
    int targets[LANES][PLAN_CHANNELS];
    int target_count[LANES];
    int next[LANES];
    int c;
    bit waiting;
    bit burst_on[LANES][CHANNELS];
    int burst_slot[LANES][CHANNELS];
    int slot;
    bit fits;
    bit found;
    if (preload_channels.size() == 0) begin
      fail("err_carry needs +regfile_preload");
      return;
    end

    // start from a core reset, whose clearing sweep brings the preload
    $display("err_carry: %0d preloaded entries a lane", preload_channels.size());
    traffic_on = 1'b0;
    pulse_reset(1'b1, 1'b0, 32, 3);
    wait_core_released();
    wait_core_ready();
    wait_clk(140);
    clear_checker_expectations();
    for (int lane = 0; lane < LANES; lane++)
      foreach (preload_channels[i]) begin
        c = preload_channels[i];
        reg_read64(lane_reg(lane, REG_ERR_BITS + 14'(8 * c)), entry);
        if (entry !== err_base[lane][c])
          fail($sformatf("lane %0d channel %0d: ERR_BITS %h before traffic, preloaded %h", lane, c, entry, err_base[lane][c]));
      end

    // Push each preloaded plan channel of a lane up by at least 8 errored bits, one word at a time
    // or in one burst. A burst has at most two errored words in a row, so that the channels stay in
    // sync.
    make_plan();
    start_traffic(1'b1);
    enable_checkers();
    for (int lane = 0; lane < LANES; lane++) begin
      next[lane] = 0;
      target_count[lane] = 0;
      for (int k = 0; k < PLAN_CHANNELS; k++)
        foreach (preload_channels[i])
          if (preload_channels[i] == plan_channel[lane][k] && plan_q[k] >= 4) begin
            targets[lane][target_count[lane]] = plan_channel[lane][k];
            target_count[lane]++;
          end
      if (target_count[lane] == 0)
        fail($sformatf("lane %0d: no preloaded entry belongs to a plan channel", lane));
    end

    // Place a burst on the entries one count below a carry into bit 53 or 63. Its first word makes
    // the carry, and the words after it come 1, 2, 3, 4 and 5 cycles after the one before, so that
    // each reads the entry from another in-flight stage or from the memory just written.
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < CHANNELS; k++)
        burst_on[lane][k] = 1'b0;
      foreach (burst_carries[b]) begin
        found = 1'b0;
        for (int t = 0; t < target_count[lane] && !found; t++) begin
          c = targets[lane][t];
          if (carry_bit(err_base[lane][c]) != burst_carries[b])
            continue;
          for (int start = 0; start < SLOTS && !found; start++) begin
            slot = start;
            fits = plan_calendar[lane][slot] == {1'b1, 7'(c)};
            foreach (burst_gap_list[g]) begin
              slot = (slot + burst_gap_list[g]) % SLOTS;
              fits = fits && plan_calendar[lane][slot] == {1'b1, 7'(c)};
            end
            if (fits) begin
              burst_on[lane][c] = 1'b1;
              burst_slot[lane][c] = start;
              found = 1'b1;
            end
          end
        end
        if (!found)
          fail($sformatf("lane %0d: no preloaded entry one count below a carry into bit %0d has the slots of a burst",
                         lane, burst_carries[b]));
      end
    end

    wait (clk_edges > traffic_base + 6 * frame_words);
    $display("err_carry: injecting errored words");
    do begin
      waiting = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (inject_armed[lane]) begin
          waiting = 1'b1;
          continue;
        end
        for (int tries = 0; tries < target_count[lane]; tries++) begin
          c = targets[lane][next[lane]];
          next[lane] = (next[lane] + 1) % target_count[lane];
          if (expect_err_bits[lane][c] < 8) begin
            inject_channel[lane] = c;
            if (burst_on[lane][c] && expect_err_bits[lane][c] == 0) begin
              $display("err_carry: lane %0d channel %0d: burst from slot %0d across the carry into bit %0d",
                       lane, c, burst_slot[lane][c], carry_bit(err_base[lane][c]));
              burst_start[lane] = burst_slot[lane][c];
              burst_left[lane] = $size(burst_gap_list);
            end
            inject_armed[lane] = 1'b1;
            waiting = 1'b1;
            break;
          end
        end
      end
      wait_clk(12);
      if (clk_edges > traffic_base + 60 * frame_words) begin
        fail("err_carry: the errored words were not all sent");
        break;
      end
    end while (waiting);
    stop_traffic();
    check_checkers();

    // every preloaded entry of every lane, read over both halves
    for (int lane = 0; lane < LANES; lane++)
      foreach (preload_channels[i]) begin
        c = preload_channels[i];
        expected = err_base[lane][c] + 64'(expect_err_bits[lane][c]);
        reg_read64(lane_reg(lane, REG_ERR_BITS + 14'(8 * c)), entry);
        if (entry !== expected)
          fail($sformatf("lane %0d channel %0d: ERR_BITS %h, expected %h", lane, c, entry, expected));
        if (expect_err_bits[lane][c] > 0) begin
          $display("err_carry: lane %0d channel %0d: %h + %0d = %h", lane, c, err_base[lane][c], expect_err_bits[lane][c], entry);
          if (((err_base[lane][c] ^ expected) >> 3) == 0)
            fail($sformatf("lane %0d channel %0d: %0d errored bits did not reach a carry", lane, c, expect_err_bits[lane][c]));
          if (burst_on[lane][c] && ((err_base[lane][c] ^ expected) >> carry_bit(err_base[lane][c])) != 1)
            fail($sformatf("lane %0d channel %0d: the burst did not carry into bit %0d", lane, c, carry_bit(err_base[lane][c])));
        end
      end

    // read and clear an entry above bit 31
    for (int lane = 0; lane < LANES; lane++) begin
      c = targets[lane][0];
      expected = err_base[lane][c] + 64'(expect_err_bits[lane][c]);
      reg_check(lane_reg(lane, REG_ERR_BITS_CLR + 14'(8 * c)), expected[31:0]);
      reg_check(lane_reg(lane, REG_ERR_BITS_CLR + 14'(8 * c + 4)), expected[63:32]);
      reg_check(lane_reg(lane, REG_ERR_BITS + 14'(8 * c)), 32'd0);
      reg_check(lane_reg(lane, REG_ERR_BITS + 14'(8 * c + 4)), 32'd0);
    end
  endtask

  // core reset between two steps, so that the next starts from cold contexts and empty calendars
  task automatic restart_core();
    traffic_on = 1'b0;
    pulse_extra.delete();
    pulse_period = 0;
    pulse_reset(1'b1, 1'b0, 32, 3);
    wait_core_released();
    wait_core_ready();
    wait_clk(140);
    for (int lane = 0; lane < LANES; lane++) begin
      recv_frames[lane] = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        cm_seen[lane][c] = '0;
        cm_prev[lane][c] = '0;
      end
    end
  endtask

  // start pulses at the given traffic edges, or every period edges from edge 0
  task automatic start_pulses(input int period, input int last);
    @(clk_sample);
    traffic_base = clk_edges + 8;
    pulse_first = 0;
    pulse_period = period;
    pulse_last = last;
    traffic_on = 1'b1;
  endtask

  // CTRL.frame_words written in mid-frame, shorter on lane 0 and longer on the last lane
  task automatic run_frame_length();
    int starts[LANES][4];
    int count[LANES];
    int lengths[2];
    restart_core();
    reg_write(lane_reg(0, REG_CTRL), {6'd0, 10'd200, 14'd0, 2'b01});
    reg_write(lane_reg(LAST, REG_CTRL), {6'd0, 10'd200, 14'd0, 2'b01});
    for (int lane = 0; lane < LANES; lane++)
      count[lane] = 0;

    // one pulse starts the frame, the next waits for its end and the third for the end of the second
    pulse_extra[0] = 1'b1;
    pulse_extra[10] = 1'b1;
    pulse_extra[215] = 1'b1;
    start_pulses(0, -1);
    fork
      repeat (1100) begin
        @(clk_sample);
        for (int lane = 0; lane < LANES; lane++)
          if (gen_frame_start[lane] === 1'b1 && count[lane] < 4) begin
            starts[lane][count[lane]] = clk_edges;
            count[lane]++;
          end
      end
      begin
        wait (clk_edges >= traffic_base + 60);
        reg_write(lane_reg(0, REG_CTRL), {6'd0, 10'd30, 14'd0, 2'b01});
        reg_write(lane_reg(LAST, REG_CTRL), {6'd0, 10'd400, 14'd0, 2'b01});
        if (clk_edges >= traffic_base + 190)
          fail("the CTRL writes did not end within the first frame");
      end
    join
    traffic_on = 1'b0;

    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != 0 && lane != LAST) begin
        if (count[lane] != 0)
          fail($sformatf("lane %0d started a frame while disabled", lane));
        continue;
      end
      lengths[0] = 200;
      lengths[1] = (lane == 0) ? 30 : 400;
      if (count[lane] != 3)
        fail($sformatf("lane %0d started %0d frames, expected 3", lane, count[lane]));
      else if (starts[lane][1] - starts[lane][0] != lengths[0] || starts[lane][2] - starts[lane][1] != lengths[1])
        fail($sformatf("lane %0d: frames of %0d and %0d words after frame_words changed in mid-frame, expected %0d and %0d",
                       lane, starts[lane][1] - starts[lane][0], starts[lane][2] - starts[lane][1], lengths[0], lengths[1]));
      reg_check(lane_reg(lane, REG_GEN_FRAME_NO), 32'd3, 32'hFFFF);
    end
  endtask

  // one lane looped back on r = 1023, where a frame with d = 1 wraps r' to 0
  task automatic run_rate_limit();
    logic [63:0] rate;
    restart_core();
    for (int k = 0; k < 4; k++) begin
      if (k == 0)
        rate = rate_entry(20, 3, 1023, 70, 16'hFFFF);
      else
        rate = rate_entry(20, 4 + k, 2 * k, 20 * (4 + k) + 2 * k, 16'h1111 * k);
      write_rate(0, REG_GEN_RATE, 10 + k, rate);
      write_rate(0, REG_CHK_RATE, 10 + k, rate);
    end
    for (int slot = 0; slot < SLOTS; slot++)
      reg_write(lane_reg(0, REG_SHADOW_CAL + 14'(4 * slot)), 32'h80 | (10 + slot % 4));
    reg_write(lane_reg(0, REG_SWAP), 32'h1);
    reg_write(lane_reg(0, REG_CTRL), {6'd0, 10'd80, 14'd0, 2'b11});
    start_pulses(80, 31 * 80);
    wait (clk_edges > traffic_base + 32 * 80 + LATENCY + loop_delay + 40);
    traffic_on = 1'b0;

    // The first frame of each channel after the cold start carries a Cm that the checker has not seen.
    reg_check(lane_reg(0, REG_ERR_BITS + 14'(8 * 10)), 32'd0);
    reg_check(lane_reg(0, REG_ERR_BITS + 14'(8 * 10 + 4)), 32'd0);
    reg_check(lane_reg(0, REG_SYNC_LOSS_COUNT), 32'd0);
    reg_check(lane_reg(0, REG_CM_ERR_COUNT), 32'd4);
    reg_check(lane_reg(0, REG_IN_SYNC), 32'h0000_3C00, 32'h0000_3C00);
  endtask

  // a second live resize, staged in frame f + 1 of the first and refused, then staged once the first is done
  task automatic run_second_resize();
    int channel[2] = '{40, 41};
    logic [63:0] old_rate[2];
    logic [63:0] new_rate[2];
    int length;
    length = 800;
    old_rate[0] = rate_entry(20, 6, 10, 130, 16'h4000);
    old_rate[1] = rate_entry(20, 7, 10, 150, 16'h2000);
    new_rate[0] = rate_entry(30, 6, 20, 200, 16'h8000);
    new_rate[1] = rate_entry(30, 7, 20, 230, 16'hC000);
    restart_core();
    for (int k = 0; k < 2; k++) begin
      write_rate(0, REG_GEN_RATE, channel[k], old_rate[k]);
      write_rate(0, REG_CHK_RATE, channel[k], old_rate[k]);
    end
    for (int slot = 0; slot < 4; slot++)
      reg_write(lane_reg(0, REG_SHADOW_CAL + 14'(4 * slot)), 32'h80 | channel[slot / 2]);
    reg_write(lane_reg(0, REG_SWAP), 32'h1);
    reg_write(lane_reg(0, REG_CTRL), {6'd0, 10'(length), 14'd0, 2'b11});
    start_pulses(length, 9 * length);

    // first resize: requested in frame 3, accepted at frame f = 4, the checker armed in it
    wait (clk_edges > traffic_base + 2 * length + 20);
    for (int slot = 0; slot < 5; slot++)
      reg_write(lane_reg(0, REG_SHADOW_CAL + 14'(4 * slot)), 32'h80 | channel[(slot / 2) % 2]);
    reg_write(lane_reg(0, REG_GEN_STAGE_LO), new_rate[0][31:0]);
    reg_write(lane_reg(0, REG_GEN_STAGE_HI), new_rate[0][63:32]);
    reg_write(lane_reg(0, REG_GEN_STAGE_CH), 32'h8000_0000 | channel[0]);
    reg_write(lane_reg(0, REG_SWAP), 32'h1);
    wait (clk_edges > traffic_base + 3 * length + 40);
    reg_check(lane_reg(0, REG_STATUS), 32'h3, 32'h7);
    reg_write(lane_reg(0, REG_CHK_STAGE_LO), new_rate[0][31:0]);
    reg_write(lane_reg(0, REG_CHK_STAGE_HI), new_rate[0][63:32]);
    reg_write(lane_reg(0, REG_CHK_STAGE_CH), 32'h8000_0000 | channel[0]);

    // frame f + 1: the shadow calendar, now the old active one, is open again, the staging registers and SWAP are not
    wait (clk_edges > traffic_base + 4 * length + 40);
    reg_check(lane_reg(0, REG_STATUS), 32'h2, 32'h7);
    reg_write(lane_reg(0, REG_SHADOW_CAL + 14'(4 * 4)), 32'h80 | channel[0]);
    reg_write(lane_reg(0, REG_SHADOW_CAL + 14'(4 * 5)), 32'h80 | channel[1]);
    reg_write(lane_reg(0, REG_GEN_STAGE_LO), new_rate[1][31:0], 1'b1);
    reg_write(lane_reg(0, REG_GEN_STAGE_HI), new_rate[1][63:32], 1'b1);
    reg_write(lane_reg(0, REG_GEN_STAGE_CH), 32'h8000_0000 | channel[1], 1'b1);
    reg_write(lane_reg(0, REG_SWAP), 32'h1, 1'b1);
    reg_check(lane_reg(0, REG_GEN_STAGE_CH), 32'h8000_0000 | channel[0], 32'h8000_007F);
    reg_check(lane_reg(0, REG_GEN_STAGE_LO), new_rate[0][31:0]);
    reg_check(lane_reg(0, REG_STATUS), 32'h2, 32'h7);
    if (clk_edges > traffic_base + 5 * length)
      fail("the writes of frame f + 1 ran into frame f + 2");

    // second resize, a few cycles after gen_stage_busy fell at the start of frame f + 2
    wait (clk_edges > traffic_base + 5 * length + 20);
    reg_check(lane_reg(0, REG_STATUS), 32'h0, 32'h7);
    reg_check(lane_reg(0, REG_GEN_STAGE_CH), channel[0], 32'h8000_007F);
    reg_write(lane_reg(0, REG_GEN_STAGE_LO), new_rate[1][31:0]);
    reg_write(lane_reg(0, REG_GEN_STAGE_HI), new_rate[1][63:32]);
    reg_write(lane_reg(0, REG_GEN_STAGE_CH), 32'h8000_0000 | channel[1]);
    reg_write(lane_reg(0, REG_SWAP), 32'h1);
    wait (clk_edges > traffic_base + 6 * length + 40);
    reg_check(lane_reg(0, REG_STATUS), 32'h3, 32'h7);
    reg_write(lane_reg(0, REG_CHK_STAGE_LO), new_rate[1][31:0]);
    reg_write(lane_reg(0, REG_CHK_STAGE_HI), new_rate[1][63:32]);
    reg_write(lane_reg(0, REG_CHK_STAGE_CH), 32'h8000_0000 | channel[1]);

    // both resized channels, with the byte counts and gen_cm on the scoreboard
    wait (clk_edges > traffic_base + 10 * length + LATENCY + loop_delay + 40);
    traffic_on = 1'b0;
    for (int k = 0; k < 2; k++) begin
      reg_check(lane_reg(0, REG_GEN_RATE + 14'(8 * channel[k])), new_rate[k][31:0]);
      reg_check(lane_reg(0, REG_GEN_RATE + 14'(8 * channel[k] + 4)), new_rate[k][63:32]);
      reg_check(lane_reg(0, REG_CHK_RATE + 14'(8 * channel[k])), new_rate[k][31:0]);
      reg_check(lane_reg(0, REG_CHK_RATE + 14'(8 * channel[k] + 4)), new_rate[k][63:32]);
      reg_check(lane_reg(0, REG_ERR_BITS + 14'(8 * channel[k])), 32'd0);
    end
    reg_check(lane_reg(0, REG_GEN_STAGE_CH), channel[1], 32'h8000_007F);
    reg_check(lane_reg(0, REG_STATUS), 32'h0, 32'h0707);
    reg_check(lane_reg(0, REG_CM_ERR_COUNT), 32'd2);
    reg_check(lane_reg(0, REG_SYNC_LOSS_COUNT), 32'd0);
    reg_check(lane_reg(0, REG_IN_SYNC + 14'(4 * (channel[0] / 32))), 32'h3 << (channel[0] % 32), 32'h3 << (channel[0] % 32));
    reg_check(lane_reg(0, REG_GEN_FRAME_NO), 32'd10, 32'hFFFF);
  endtask

  // staging writes and SWAP refused, and the staged channel and rate kept
  task automatic check_staging_refused(input int lane, input int channel, input logic [63:0] rate);
    reg_write(lane_reg(lane, REG_GEN_STAGE_LO), ~rate[31:0], 1'b1);
    reg_write(lane_reg(lane, REG_GEN_STAGE_HI), rate[63:32] ^ 32'h01FF_FFFF, 1'b1);
    reg_write(lane_reg(lane, REG_GEN_STAGE_CH), 32'h8000_0000 | 32'(channel ^ 1), 1'b1);
    reg_write(lane_reg(lane, REG_SWAP), 32'h1, 1'b1);
    reg_check(lane_reg(lane, REG_GEN_STAGE_LO), rate[31:0]);
    reg_check(lane_reg(lane, REG_GEN_STAGE_HI), rate[63:32]);
    reg_check(lane_reg(lane, REG_GEN_STAGE_CH), 32'h8000_0000 | 32'(channel), 32'h8000_007F);
  endtask

  int commit_channel[LANES];
  logic [63:0] commit_rate[LANES];

  task automatic run_apb();
    logic [31:0] data;
    logic [63:0] value_a;
    logic [63:0] value_b;
    logic [63:0] value_c;
    logic [63:0] value_d;
    logic [63:0] staged;
    logic [63:0] chk_staged;
    logic [63:0] entry;
    logic [15:0] unmapped[$];
    logic [15:0] read_only[$];

    $display("apb: identity and reset values");
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_CONFIG, {16'd0, 8'(SCAN_CHAINS), 4'd0, 4'(LANES)}, 32'h0000_FF0F);
    reg_check(REG_CORE_STATUS, 32'd0, 32'h1);
    reg_check(REG_SCRATCH, 32'd0);
    for (int lane = 0; lane < LANES; lane++)
      check_core_reset_values(lane);
    reg_check(lane_reg(LAST, REG_SWAP), 32'd0);

    $display("apb: register fields");
    reg_write(REG_SCRATCH, 32'hFFFF_FFFF);
    reg_check(REG_SCRATCH, 32'hFFFF_FFFF);
    reg_write(REG_SCRATCH, 32'hA5C3_5A3C);
    reg_check(REG_SCRATCH, 32'hA5C3_5A3C);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(lane_reg(lane, REG_CTRL), 32'hFFFF_FFFF);
      reg_check(lane_reg(lane, REG_CTRL), 32'h03FF_0003, 32'h03FF_0003);
      reg_write(lane_reg(lane, REG_CTRL), 32'h0000_0000);
      reg_check(lane_reg(lane, REG_CTRL), 32'h0, 32'h03FF_0003);
      reg_write(lane_reg(lane, REG_SEED), 32'hFFFF_FFFF);
      reg_check(lane_reg(lane, REG_SEED), 32'h7FFF_FFFF, 32'h7FFF_FFFF);
      reg_write(lane_reg(lane, REG_SEED), 32'h1234_5678 + lane);
      reg_check(lane_reg(lane, REG_SEED), 32'h1234_5678 + lane, 32'h7FFF_FFFF);
      reg_write(lane_reg(lane, REG_GEN_STAGE_CH), 32'h0000_007F);
      reg_check(lane_reg(lane, REG_GEN_STAGE_CH), 32'h0000_007F, 32'h8000_007F);
      reg_write(lane_reg(lane, REG_GEN_STAGE_LO), 32'hDEAD_BEEF ^ lane);
      reg_check(lane_reg(lane, REG_GEN_STAGE_LO), 32'hDEAD_BEEF ^ lane);
      reg_write(lane_reg(lane, REG_GEN_STAGE_HI), 32'h0155_AA55 ^ lane);
      reg_check(lane_reg(lane, REG_GEN_STAGE_HI), 32'h0155_AA55 ^ lane, 32'h01FF_FFFF);
      reg_write(lane_reg(lane, REG_CHK_STAGE_CH), 32'h0000_0055);
      reg_check(lane_reg(lane, REG_CHK_STAGE_CH), 32'h0000_0055, 32'h8000_007F);
      reg_write(lane_reg(lane, REG_CHK_STAGE_LO), 32'h1357_9BDF ^ lane);
      reg_check(lane_reg(lane, REG_CHK_STAGE_LO), 32'h1357_9BDF ^ lane);
      reg_write(lane_reg(lane, REG_CHK_STAGE_HI), 32'h00AA_55AA ^ lane);
      reg_check(lane_reg(lane, REG_CHK_STAGE_HI), 32'h00AA_55AA ^ lane, 32'h01FF_FFFF);
      reg_write(lane_reg(lane, REG_RING_CTRL), 32'h1);
      reg_check(lane_reg(lane, REG_RING_CTRL), 32'h1, 32'h1);
      reg_write(lane_reg(lane, REG_RING_CTRL), 32'h0);
      reg_check(lane_reg(lane, REG_RING_CTRL), 32'h0, 32'h1);
      reg_write(lane_reg(lane, REG_RING_PTR), 32'hFFFF_FFFF);
      reg_check(lane_reg(lane, REG_RING_PTR), 32'h0, 32'hFFFF_01FF);
      reg_write(lane_reg(lane, REG_SHADOW_CAL + 14'(4 * (7 + lane))), 32'hFF);
      reg_check(lane_reg(lane, REG_SHADOW_CAL + 14'(4 * (7 + lane))), 32'hFF, 32'hFF);
      reg_write(lane_reg(lane, REG_SHADOW_CAL + 14'(4 * (7 + lane))), 32'h00);
      reg_write(lane_reg(lane, REG_STATUS), 32'hFFFF_FFFF);
      reg_check(lane_reg(lane, REG_STATUS), 32'h0, 32'h0707);
    end

    $display("apb: error cases");
    unmapped = '{16'h0001, 16'h0002, 16'h0003, 16'h3F01, 16'h3F0A, 16'h0008, 16'h0058, 16'h00FC,
                 16'h0240, 16'h03FC, 16'h0540, 16'h07FC, 16'h2800, 16'h3EFC, 16'h3F10, 16'h3FFC,
                 16'h7F00, 16'h7F08, 16'hBF04, 16'hFF0C, 16'h4008, 16'h8240, 16'hE800};
    for (int lane = LANES; lane < 4; lane++) begin
      unmapped.push_back(lane_reg(lane, REG_CTRL));
      unmapped.push_back(lane_reg(lane, REG_SEED));
      unmapped.push_back(lane_reg(lane, REG_GEN_RATE + 14'h8));
      unmapped.push_back(lane_reg(lane, 14'h3F08));
    end
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, 1'b1);
      reg_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    read_only = '{REG_ID, REG_CONFIG, REG_CORE_STATUS,
                  lane_reg(1, REG_GEN_FRAME_NO), lane_reg(1, REG_CHK_FRAME_NO), lane_reg(LAST, REG_CM_ERR_COUNT),
                  lane_reg(LAST, REG_SYNC_LOSS_COUNT), lane_reg(LAST, REG_IN_SYNC), lane_reg(LAST, REG_IN_SYNC + 14'hC),
                  lane_reg(0, REG_ACTIVE_CAL + 14'(4 * 5)), lane_reg(1, REG_ACTIVE_CAL + 14'(4 * 79)),
                  lane_reg(0, REG_GEN_STATE + 14'(8 * 3)), lane_reg(0, REG_GEN_STATE + 14'(8 * 3 + 4)),
                  lane_reg(1, REG_CHK_STATE + 14'(8 * 127)), lane_reg(LAST, REG_ERR_BITS + 14'(8 * 9)),
                  lane_reg(LAST, REG_ERR_BITS_CLR + 14'(8 * 9)), lane_reg(LAST, REG_RING + 14'(8 * 255 + 4))};
    foreach (read_only[i])
      reg_write(read_only[i], 32'hFFFF_FFFF, 1'b1);
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_CONFIG, {16'd0, 8'(SCAN_CHAINS), 4'd0, 4'(LANES)}, 32'h0000_FF0F);
    reg_check(lane_reg(0, REG_ACTIVE_CAL + 14'(4 * 5)), 32'h0, 32'h80);
    reg_check(lane_reg(1, REG_GEN_FRAME_NO), 32'h0, 32'hFFFF);
    reg_check(lane_reg(0, REG_CTRL), 32'h0, 32'h03FF_0003);

    $display("apb: 64-bit entries");
    value_a = 64'h01AB_CDEF_1234_5678;
    value_b = 64'h0087_6543_2109_8765;
    value_c = 64'h0111_2222_3333_4444;
    value_d = 64'h0055_6677_8899_AABB;
    write_rate(0, REG_GEN_RATE, 10, value_a);
    write_rate(0, REG_CHK_RATE, 11, value_b);
    write_rate(1, REG_GEN_RATE, 10, value_c);
    reg_check(lane_reg(0, REG_GEN_RATE + 14'(8 * 10)), value_a[31:0]);
    reg_check(lane_reg(0, REG_GEN_RATE + 14'(8 * 10 + 4)), value_a[63:32]);
    reg_check(lane_reg(0, REG_CHK_RATE + 14'(8 * 11)), value_b[31:0]);
    reg_check(lane_reg(0, REG_GEN_RATE + 14'(8 * 10)), value_a[31:0]);
    reg_check(lane_reg(0, REG_CHK_RATE + 14'(8 * 11 + 4)), value_a[63:32]);
    reg_check(lane_reg(1, REG_GEN_RATE + 14'(8 * 10)), value_c[31:0]);
    reg_check(lane_reg(0, REG_ERR_BITS + 14'(8 * 40 + 4)), value_a[63:32]);
    reg_check(lane_reg(1, REG_RING + 14'(8 * 3 + 4)), value_c[63:32]);
    reg_write(lane_reg(0, REG_GEN_RATE + 14'(8 * 10)), value_d[31:0]);
    reg_check(lane_reg(0, REG_GEN_RATE + 14'(8 * 10)), value_a[31:0]);
    reg_write(lane_reg(0, REG_GEN_RATE + 14'(8 * 10 + 4)), value_d[63:32]);
    reg_check(lane_reg(0, REG_GEN_RATE + 14'(8 * 10)), value_d[31:0]);
    reg_check(lane_reg(0, REG_GEN_RATE + 14'(8 * 10 + 4)), value_d[63:32]);
    reg_check(lane_reg(0, REG_CHK_RATE + 14'(8 * 11)), value_b[31:0]);
    reg_check(lane_reg(0, REG_CHK_RATE + 14'(8 * 11 + 4)), value_b[63:32]);
    reg_check(lane_reg(LAST, REG_ERR_BITS + 14'(8 * 11)), 32'd0);
    reg_check(lane_reg(LAST, REG_ERR_BITS + 14'(8 * 11 + 4)), 32'd0);

    $display("apb: calendar swap and staging");
    // set up lane 0 with channel 5 in four slots and a staged channel 9
    for (int slot = 0; slot < 4; slot++)
      reg_write(lane_reg(0, REG_SHADOW_CAL + 14'(4 * slot)), 32'h80 | 5);
    for (int slot = 20; slot < 23; slot++)
      reg_write(lane_reg(0, REG_SHADOW_CAL + 14'(4 * slot)), 32'h80 | 9);

    // give the last lane a channel whose words would need 17 bytes
    for (int slot = 0; slot < 2; slot++)
      reg_write(lane_reg(LAST, REG_SHADOW_CAL + 14'(4 * (70 + slot))), 32'h80 | 100);

    // program the rates, stage channel 9 and request the swaps
    write_rate(0, REG_GEN_RATE, 5, rate_entry(4, 6, 1, 25, 16'h3000));
    write_rate(0, REG_GEN_RATE, 9, rate_entry(3, 16, 0, 48, 0));
    write_rate(LAST, REG_GEN_RATE, 100, rate_entry(2, 17, 0, 34, 0));
    write_rate(0, REG_CHK_RATE, 5, rate_entry(4, 6, 1, 25, 16'h3000));
    write_rate(0, REG_CHK_RATE, 9, rate_entry(3, 16, 0, 48, 0));
    write_rate(LAST, REG_CHK_RATE, 100, rate_entry(2, 17, 0, 34, 0));
    staged = rate_entry(3, 10, 2, 32, 16'h8000);
    reg_write(lane_reg(0, REG_GEN_STAGE_LO), staged[31:0]);
    reg_write(lane_reg(0, REG_GEN_STAGE_HI), staged[63:32]);
    reg_write(lane_reg(0, REG_GEN_STAGE_CH), 32'h8000_0009);
    reg_write(lane_reg(0, REG_SEED), 32'h0BAD_CAFE);
    reg_write(lane_reg(LAST, REG_SEED), 32'h0);
    reg_write(lane_reg(0, REG_SWAP), 32'h1);
    reg_write(lane_reg(LAST, REG_SWAP), 32'h1);
    reg_check(lane_reg(0, REG_STATUS), 32'h1, 32'h0705);
    reg_check(lane_reg(LAST, REG_STATUS), 32'h1, 32'h0705);

    // refuse the writes that a pending swap locks
    reg_write(lane_reg(0, REG_SHADOW_CAL + 14'(4 * 3)), 32'h80 | 77, 1'b1);
    reg_write(lane_reg(0, REG_GEN_STAGE_CH), 32'h8000_0001, 1'b1);
    reg_write(lane_reg(0, REG_GEN_STAGE_LO), 32'h0, 1'b1);
    reg_write(lane_reg(0, REG_GEN_STAGE_HI), 32'h0, 1'b1);
    reg_write(lane_reg(0, REG_SWAP), 32'h1, 1'b1);
    reg_write(lane_reg(LAST, REG_SHADOW_CAL + 14'(4 * 71)), 32'h0, 1'b1);
    reg_check(lane_reg(0, REG_SHADOW_CAL + 14'(4 * 3)), 32'h80 | 5, 32'hFF);
    reg_check(lane_reg(0, REG_GEN_STAGE_LO), staged[31:0]);
    reg_check(lane_reg(0, REG_GEN_STAGE_CH), 32'h8000_0009, 32'h8000_007F);
    reg_check(lane_reg(LAST, REG_SHADOW_CAL + 14'(4 * 71)), 32'h80 | 100, 32'hFF);

    // checker staging waits for a received frame start
    chk_staged = rate_entry(6, 3, 5, 23, 0);
    reg_write(lane_reg(0, REG_CHK_STAGE_LO), chk_staged[31:0]);
    reg_write(lane_reg(0, REG_CHK_STAGE_HI), chk_staged[63:32]);
    reg_write(lane_reg(0, REG_CHK_STAGE_CH), 32'h8000_0014);
    reg_check(lane_reg(0, REG_STATUS), 32'h5, 32'h0705);
    reg_write(lane_reg(0, REG_CHK_STAGE_LO), 32'h0, 1'b1);
    reg_write(lane_reg(0, REG_CHK_STAGE_CH), 32'h0, 1'b1);
    reg_check(lane_reg(0, REG_CHK_STAGE_LO), chk_staged[31:0]);

    // idle lanes are enabled too, so that every lane sees the pulses the same way
    for (int lane = 0; lane < LANES; lane++)
      reg_write(lane_reg(lane, REG_CTRL), {6'd0, 10'd80, 14'd0, 1'(lane == 0 || lane == LAST), 1'b1});
    frame_words = 80;
    wait_clk(4);
    @(clk_sample);
    traffic_base = clk_edges + 8;
    pulse_first = 0;
    pulse_period = frame_words;
    pulse_last = 8 * frame_words;
    pulse_extra[3 * frame_words + 10] = 1'b1;
    pulse_extra[3 * frame_words + 20] = 1'b1;
    traffic_on = 1'b1;

    // check the staging busy in the frame after the swap
    wait (clk_edges > traffic_base + frame_words + 30);
    reg_check(lane_reg(0, REG_STATUS), 32'h2, 32'h3);

    // restart channel 5 in mid-frame
    wait (clk_edges == traffic_base + 5 * frame_words + 20);
    reg_write(lane_reg(0, REG_RESTART), 32'h0000_0105);
    wait (clk_edges > traffic_base + 9 * frame_words + LATENCY + 40);

    $display("apb: results of the swap");
    for (int slot = 0; slot < 4; slot++)
      reg_check(lane_reg(0, REG_ACTIVE_CAL + 14'(4 * slot)), 32'h80 | 5, 32'hFF);
    reg_check(lane_reg(0, REG_ACTIVE_CAL + 14'(4 * 21)), 32'h80 | 9, 32'hFF);
    reg_check(lane_reg(0, REG_ACTIVE_CAL + 14'(4 * 30)), 32'h00, 32'h80);
    reg_check(lane_reg(0, REG_SHADOW_CAL + 14'(4 * 2)), 32'h00, 32'h80);
    reg_check(lane_reg(0, REG_GEN_RATE + 14'(8 * 9)), staged[31:0]);
    reg_check(lane_reg(0, REG_GEN_RATE + 14'(8 * 9 + 4)), staged[63:32]);
    reg_check(lane_reg(0, REG_GEN_STAGE_CH), 32'h0000_0009, 32'h8000_007F);
    reg_check(lane_reg(0, REG_CHK_STAGE_CH), 32'h0000_0014, 32'h8000_007F);
    reg_check(lane_reg(0, REG_CHK_RATE + 14'(8 * 20)), chk_staged[31:0]);
    reg_check(lane_reg(0, REG_CHK_RATE + 14'(8 * 20 + 4)), chk_staged[63:32]);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_check(lane_reg(lane, REG_STATUS), {22'd0, m_overrun[lane], m_rate_error[lane], 8'd0}, 32'h0307);
      reg_check(lane_reg(lane, REG_GEN_FRAME_NO), m_frames[lane], 32'hFFFF);
    end
    if (!m_overrun[0] || !m_rate_error[LAST])
      fail("the scenario did not raise pulse_overrun and gen_rate_error");
    reg_write(lane_reg(0, REG_STATUS), 32'h0000_0100);
    reg_check(lane_reg(0, REG_STATUS), 32'h0000_0200, 32'h0307);
    reg_write(lane_reg(0, REG_STATUS), 32'h0000_0200);
    reg_check(lane_reg(LAST, REG_STATUS), 32'h0000_0700, 32'h0707);
    reg_write(lane_reg(LAST, REG_STATUS), 32'h0000_0700);
    reg_check(lane_reg(0, REG_STATUS), 32'h0, 32'h0307);
    reg_check(lane_reg(LAST, REG_STATUS), 32'h0, 32'h0707);
    foreach (plan_q[k]) begin
      int c;
      c = (k == 0) ? 5 : 9;
      if (k > 1)
        break;
      entry = {5'd0, m_cn[0][c], m_d_next[0][c], m_d[0][c], m_acc[0][c], m_prbs[0][c]};
      reg_check(lane_reg(0, REG_GEN_STATE + 14'(8 * c)), entry[31:0]);
      reg_check(lane_reg(0, REG_GEN_STATE + 14'(8 * c + 4)), entry[63:32]);
    end

    // Frames of 400 words keep each step of the commit open long enough for three writes.
    $display("apb: rate writes against a staged commit");
    frame_words = 400;
    for (int lane = 0; lane < LANES; lane++) begin
      commit_channel[lane] = (lane == 0) ? 9 : (lane == LAST) ? 100 : 10 + lane;
      commit_rate[lane] = rate_entry(5, 7, 3, 38, 16'h2222 + lane);
      reg_write(lane_reg(lane, REG_GEN_STAGE_LO), commit_rate[lane][31:0]);
      reg_write(lane_reg(lane, REG_GEN_STAGE_HI), commit_rate[lane][63:32]);
      reg_write(lane_reg(lane, REG_GEN_STAGE_CH), 32'h8000_0000 | commit_channel[lane]);
      write_rate(lane, REG_GEN_RATE, commit_channel[lane], rate_entry(4, 2, 1, 9, lane));
      reg_write(lane_reg(lane, REG_CTRL), {6'd0, 10'(frame_words), 14'd0, 2'b11});
      reg_write(lane_reg(lane, REG_SWAP), 32'h1);
    end

    $display("apb: staging writes refused while the swaps are pending");
    for (int lane = 0; lane < LANES; lane++)
      check_staging_refused(lane, commit_channel[lane], commit_rate[lane]);

    @(clk_sample);
    traffic_base = clk_edges + 8;
    pulse_extra.delete();
    pulse_first = 0;
    pulse_period = frame_words;
    pulse_last = 2 * frame_words;

    // refused while the swap is pending, and then while the staged rate is committed
    wait (clk_edges > traffic_base + 20);
    for (int lane = 0; lane < LANES; lane++)
      reg_write(lane_reg(lane, REG_GEN_RATE + 14'(8 * commit_channel[lane] + 4)), 32'h0, 1'b1);
    wait (clk_edges > traffic_base + frame_words + 10);
    for (int lane = 0; lane < LANES; lane++)
      reg_write(lane_reg(lane, REG_GEN_RATE + 14'(8 * commit_channel[lane] + 4)), 32'h0, 1'b1);
    for (int lane = 0; lane < LANES; lane++)
      reg_check(lane_reg(lane, REG_STATUS), 32'h2, 32'h7);

    // open again once the staging valid bit has cleared
    wait (clk_edges > traffic_base + 2 * frame_words + 10);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_check(lane_reg(lane, REG_GEN_STAGE_CH), commit_channel[lane], 32'h8000_007F);
      reg_check(lane_reg(lane, REG_GEN_RATE + 14'(8 * commit_channel[lane])), commit_rate[lane][31:0]);
      reg_check(lane_reg(lane, REG_GEN_RATE + 14'(8 * commit_channel[lane] + 4)), commit_rate[lane][63:32]);
      write_rate(lane, REG_GEN_RATE, commit_channel[lane], commit_rate[lane] ^ 64'h0000_0200_0000_0000);
    end
    wait (clk_edges > traffic_base + 3 * frame_words + LATENCY + 40);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_check(lane_reg(lane, REG_STATUS), 32'h0, 32'h7);
      reg_check(lane_reg(lane, REG_GEN_RATE + 14'(8 * commit_channel[lane])), commit_rate[lane][31:0]);
      reg_check(lane_reg(lane, REG_GEN_RATE + 14'(8 * commit_channel[lane] + 4)), commit_rate[lane][63:32] ^ 32'h0000_0200);
      reg_check(lane_reg(lane, REG_GEN_FRAME_NO), m_frames[lane], 32'hFFFF);
    end

    $display("apb: frame length written in mid-frame");
    run_frame_length();
    $display("apb: loopback with r at its limit");
    run_rate_limit();
    $display("apb: a second resize while the first is busy");
    run_second_resize();
  endtask

  // replay a case file of the reference model
  typedef struct {
    int cycle;
    logic [15:0] addr;
    logic [31:0] data;
  } case_write_t;

  task automatic run_case();
    int fd;
    string line;
    string tag;
    string path;
    int count;
    int lane;
    int cycle;
    logic [31:0] addr;
    logic [31:0] data;
    logic [127:0] wide;
    logic [31:0] fs;
    logic [31:0] valid;
    logic [31:0] channel;
    logic [31:0] cm;
    int records;
    int case_lanes;
    case_write_t setup[$];
    case_write_t live[$];
    case_write_t reads[$];
    case_write_t item;
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    effect_t effect;

    path = {"tests/cases/", case_name, ".case"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    // Read the records. A case without a LANES record is one of three lanes, as the released cases are.
    records = 0;
    case_lanes = 3;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      count = $sscanf(line, "%s", tag);
      if (count < 1)
        continue;
      records++;
      if (tag == "T")
        count = $sscanf(line, "%s %d", tag, case_cycles);
      else if (tag == "D")
        count = $sscanf(line, "%s %d", tag, loop_delay);
      else if (tag == "LANES")
        count = $sscanf(line, "%s %d", tag, case_lanes);
      else if (tag == "W") begin
        count = $sscanf(line, "%s %h %h", tag, addr, data);
        item.cycle = 0;
        item.addr = addr[15:0];
        item.data = data;
        setup.push_back(item);
      end
      else if (tag == "P") begin
        count = $sscanf(line, "%s %d", tag, cycle);
        case_pulse[cycle] = 1'b1;
      end
      else if (tag == "A") begin
        count = $sscanf(line, "%s %d %h %h", tag, cycle, addr, data);
        item.cycle = cycle;
        item.addr = addr[15:0];
        item.data = data;
        live.push_back(item);
      end
      else if (tag == "X") begin
        count = $sscanf(line, "%s %h %d %h", tag, lane, cycle, wide);
        case_mask[longint'(lane) * 64'h1_0000_0000 + cycle] = wide;
      end
      else if (tag == "C") begin
        count = $sscanf(line, "%s %h %d %h", tag, lane, cycle, cm);
        case_cm[longint'(lane) * 64'h1_0000_0000 + cycle] = cm[15:0];
      end
      else if (tag == "G") begin
        count = $sscanf(line, "%s %h %d %h %h %h %h %h", tag, lane, cycle, fs, valid, channel, cm, wide);
        if (count != 8)
          fail($sformatf("%s: short G record: %s", path, line));
        case_expect[longint'(lane) * 64'h1_0000_0000 + cycle] = {fs[0], valid[0], channel[6:0], cm[15:0], wide};
      end
      else if (tag == "R" || tag == "RE") begin
        if (tag == "R")
          count = $sscanf(line, "%s %h %h", tag, addr, data);
        else begin
          count = $sscanf(line, "%s %h", tag, addr);
          data = '0;
        end
        item.cycle = (tag == "RE") ? 1 : 0;
        item.addr = addr[15:0];
        item.data = data;
        reads.push_back(item);
      end
      else
        fail($sformatf("%s: unknown record %s", path, tag));
    end
    $fclose(fd);
    if (loop_delay < 1 || loop_delay > 250)
      fail($sformatf("%s: loopback delay %0d out of range", path, loop_delay));
    if (case_lanes != LANES) begin
      fail($sformatf("%s is a case of %0d lanes, and the bench is built for %0d", path, case_lanes, LANES));
      return;
    end
    $display("case %s: %0d records, %0d cycles, delay %0d, %0d setup writes, %0d live writes, %0d expected words",
             case_name, records, case_cycles, loop_delay, setup.size(), live.size(), case_expect.size());

    foreach (setup[i])
      reg_write(setup[i].addr, setup[i].data);
    wait_clk(64);
    @(clk_sample);
    traffic_base = clk_edges + 2;
    traffic_on = 1'b1;
    case_checking = 1'b1;

    foreach (live[i]) begin
      wait (clk_edges >= traffic_base + live[i].cycle);
      apb_transfer(1'b1, live[i].addr, live[i].data, rdata, slverr, completed);
      if (completed && !slverr) begin
        effect.edge_no = traffic_base + live[i].cycle + 40;
        if (effect.edge_no <= model_edge)
          $display("note: live write at traffic edge %0d took longer than its landing time", live[i].cycle);
        effect.addr = live[i].addr;
        effect.data = live[i].data;
        effects.push_back(effect);
      end
    end
    wait (clk_edges >= traffic_base + case_cycles + 64);
    case_checking = 1'b0;
    $display("case %s: traffic checked, final reads", case_name);
    foreach (reads[i]) begin
      if (reads[i].cycle == 1)
        reg_read(reads[i].addr, rdata, 1'b1);
      else
        reg_check(reads[i].addr, reads[i].data);
    end
  endtask

  // both resets between two cases, so that each starts as the model does
  task automatic next_case();
    traffic_on = 1'b0;
    case_checking = 1'b0;
    case_expect.delete();
    case_mask.delete();
    case_cm.delete();
    case_pulse.delete();
    effects.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      recv_frames[lane] = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        cm_seen[lane][c] = '0;
        cm_prev[lane][c] = '0;
      end
    end
    wait_clk(8);
    pulse_reset(1'b1, 1'b1, 64, 4);
    wait_pclk(3);
    wait_core_ready();
    wait_clk(140);
  endtask

  // run the cases that +case= names, one or several separated by commas
  task automatic run_cases();
    string names[$];
    string list;
    int from;
    list = case_name;
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > from)
          names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    foreach (names[i]) begin
      if (i > 0)
        next_case();
      case_name = names[i];
      run_case();
      if (errors > 0)
        break;
    end
    if (names.size() > 1)
      $display("%0d cases run", names.size());
  endtask

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      model_reset_lane(lane);
      first_start_edge[lane] = -1;
      recv_frames[lane] = 0;
      inject_armed[lane] = 1'b0;
      stat_gen_words[lane] = 0;
      stat_chk_words[lane] = 0;
      frames_checked[lane] = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        cm_seen[lane][c] = '0;
        cm_prev[lane][c] = '0;
        expect_err_bits[lane][c] = 0;
        err_base[lane][c] = '0;
        m_rate[lane][c] = '0;
        m_min_bytes[lane][c] = 99;
        m_total_words[lane][c] = 0;
        m_last_word[lane][c] = -1000;
      end
    end
    for (int i = 0; i < HISTORY; i++) begin
      rst_history[i] = 1'b0;
      pulse_history[i] = 1'b0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    if (case_name != "")
      case_mode = 1'b1;
    scoreboard_on = 1'b1;
    read_preload();

    initial_reset();
    if (case_mode)
      run_cases();
    else begin
      // +test= may list several tests, run in turn
      string name;
      name = "";
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i < test_name.len() && test_name[i] != ",") begin
          name = {name, test_name.substr(i, i)};
          continue;
        end
        if (name == "workload")
          run_workload();
        else if (name == "resets")
          run_resets();
        else if (name == "apb")
          run_apb();
        else if (name == "err_carry")
          run_err_carry();
        else
          fail($sformatf("no run selected (test '%s')", name));
        name = "";
      end
    end
    $display("%0d APB transfers, %0d clk cycles", apb_transfers, clk_edges);
    finish_run();
  end

endmodule
