// Lane checker

module tse_chk (
  input          clk,
  input          rst,
  input          scan_en,
  input  [127:0] chk_data,
  input  [6:0]   chk_channel,
  input          chk_valid,
  input          chk_frame_start,
  input  [15:0]  chk_cm,
  input          chk_enable,
  input          stage_armed,
  input  [6:0]   stage_ch,
  input  [63:0]  stage_rate,
  output         stage_clear,
  input          resync_req,
  input  [6:0]   resync_ch,
  input          rate_wr_req,
  input  [6:0]   rate_wr_ch,
  input  [63:0]  rate_wr_data,
  output         rate_wr_ack,
  input          rd_req,
  input  [2:0]   rd_sel,
  input  [7:0]   rd_index,
  input          rd_abort,
  output         rd_ack,
  output [63:0]  rd_data,
  input          ring_freeze,
  input          ring_clear,
  output [7:0]   ring_ptr,
  output         ring_wrapped,
  output [15:0]  ring_dropped,
  output [127:0] in_sync,
  output [31:0]  cm_err_count,
  output [31:0]  sync_loss_count,
  output [15:0]  frame_no,
  output         rate_error_set
);

  // C0 port registers
  logic         c0_valid;
  logic         c0_frame_start;
  logic [127:0] c0_data;
  logic [6:0]   c0_channel;
  logic [15:0]  c0_cm;

  wire c0_clk;
  tse_clock_gate u_gate_c0 (.clk(clk), .enable(chk_valid | chk_frame_start | c0_valid | c0_frame_start | rst), .test_enable(scan_en), .gated_clk(c0_clk));

  always_ff @(posedge c0_clk) begin
    if (rst) begin
      c0_valid <= 1'b0;
      c0_frame_start <= 1'b0;
    end else begin
      c0_valid <= chk_valid;
      c0_frame_start <= chk_frame_start;
    end
  end

  always_ff @(posedge c0_clk) begin
    c0_data <= chk_data;
    c0_channel <= chk_channel;
    c0_cm <= chk_cm;
  end

  // received frame tracking
  logic        active;
  logic [15:0] frame_count;
  logic [9:0]  word_position;
  logic        sweep_busy;

  wire frame_clk;
  wire frame_gate_en = c0_frame_start | (word_position != 10'd1023) | (active & ~chk_enable) | rst;
  tse_clock_gate u_gate_frame (.clk(clk), .enable(frame_gate_en), .test_enable(scan_en), .gated_clk(frame_clk));

  always_ff @(posedge frame_clk) begin
    if (rst) begin
      active <= 1'b0;
      frame_count <= 16'd0;
      word_position <= 10'd1023;
    end else begin
      if (~chk_enable) begin
        active <= 1'b0;
      end else if (c0_frame_start) begin
        active <= ~sweep_busy;
      end
      if (c0_frame_start) begin
        frame_count <= frame_count + 16'd1;
        word_position <= 10'd0;
      end else begin
        word_position <= word_position + {9'd0, ~&word_position};
      end
    end
  end

  assign frame_no = frame_count;

  // C1 word register and first-word bitmap
  logic         c1_valid;
  logic         c1_first;
  logic [127:0] c1_data;
  logic [6:0]   c1_channel;
  logic [15:0]  c1_cm;
  logic [127:0] seen;
  logic         commit_valid;
  logic         stage_clear_pulse;
  logic [6:0]   commit_channel;
  logic [63:0]  commit_rate;

  wire c0_process = c0_valid & chk_enable & (c0_frame_start ? ~sweep_busy : active);
  wire [127:0] c0_onehot = {127'd0, 1'b1} << c0_channel;

  wire c1_clk;
  wire commit_clk;
  wire c1_gate_en = c0_valid | c0_frame_start | c1_valid | commit_valid | stage_clear_pulse | rst;
  wire commit_take = c0_frame_start & stage_armed;
  tse_clock_gate u_gate_c1 (.clk(clk), .enable(c1_gate_en), .test_enable(scan_en), .gated_clk(c1_clk));
  tse_clock_gate u_gate_commit (.clk(clk), .enable(commit_take | rst), .test_enable(scan_en), .gated_clk(commit_clk));

  always_ff @(posedge c1_clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
      c1_first <= 1'b0;
      seen <= 128'd0;
      commit_valid <= 1'b0;
      stage_clear_pulse <= 1'b0;
    end else begin
      c1_valid <= c0_process;
      c1_first <= c0_frame_start | ~seen[c0_channel];
      if (c0_frame_start) begin
        seen <= c0_process ? c0_onehot : 128'd0;
      end else if (c0_process) begin
        seen <= seen | c0_onehot;
      end
      commit_valid <= commit_take;
      stage_clear_pulse <= commit_take;
    end
  end

  always_ff @(posedge c1_clk) begin
    c1_data <= c0_data;
    c1_channel <= c0_channel;
    c1_cm <= c0_cm;
  end

  always_ff @(posedge commit_clk) begin
    commit_channel <= stage_ch;
    commit_rate <= stage_rate;
  end

  assign stage_clear = stage_clear_pulse;

  // C1m read stage registers
  logic         c1m_valid;
  logic         c1m_first;
  logic         c1m_from_c3;
  logic         c1m_from_c4;
  logic         c1m_rate_override;
  logic [127:0] c1m_data;
  logic [6:0]   c1m_channel;
  logic [15:0]  c1m_cm;
  logic [15:0]  c1m_cm_less_one;
  logic [9:0]   c1m_position;
  logic [15:0]  c1m_frame_no;
  logic [40:0]  c1m_override_rate;

  // later stage registers that feed the bypass
  logic         c2_valid;
  logic [6:0]   c2_channel;
  logic         c3_valid;
  logic [6:0]   c3_channel;
  logic [30:0]  c3_state;
  logic [9:0]   c3_acc;
  logic         c3_d;
  logic         c3_cm_err;
  logic         c4_valid;
  logic [6:0]   c4_channel;
  logic [30:0]  c4_state;
  logic [9:0]   c4_acc;
  logic         c4_d;
  logic         c4_cm_err;

  // rate memory, write port owned by software and the staging commit
  logic [63:0] rate_rd_data;
  logic        ctx_issued;

  wire        rate_wr_en = commit_valid | rate_wr_req;
  wire [6:0]  rate_wr_addr = commit_valid ? commit_channel : rate_wr_ch;
  wire [63:0] rate_wr_word = commit_valid ? commit_rate : rate_wr_data;
  assign rate_wr_ack = rate_wr_req & ~commit_valid;

  // Take the written rate when a word reads its own entry at the write edge, because the macro gives no data then.
  wire rate_collide = c1_valid & rate_wr_en & (rate_wr_addr == c1_channel);

  wire ctx_ready = rd_req & ~ctx_issued & ~rd_abort;
  wire rate_read_req = ctx_ready & (rd_sel == 3'd0);
  wire state_read_req = ctx_ready & (rd_sel == 3'd1);
  wire rate_sw_idle = rate_read_req & ~c1_valid & ~(rate_wr_en & (rate_wr_addr == rd_index[6:0]));
  wire rate_sw_shared = rate_read_req & c1_valid & ~rate_collide & (c1_channel == rd_index[6:0]);
  wire rate_sw_issue = rate_sw_idle | rate_sw_shared;

  wire       rate_rd_en = (c1_valid & ~rate_collide) | rate_sw_idle;
  wire [6:0] rate_rd_addr = c1_valid ? c1_channel : rd_index[6:0];

  tse_ram_2p_128x64 u_rate (
    .clk(clk),
    .rd_en(rate_rd_en),
    .rd_addr(rate_rd_addr),
    .rd_data(rate_rd_data),
    .wr_en(rate_wr_en),
    .wr_addr(rate_wr_addr),
    .wr_data(rate_wr_word)
  );

  // state memory, written back from C3
  logic [63:0] state_rd_data;

  wire        state_wr_en = c3_valid;
  wire [63:0] state_wr_data = {21'd0, c3_cm_err, c3_d, c3_acc, c3_state};
  wire        state_collide = c3_valid & (c3_channel == c1_channel);
  wire        state_sw_idle = state_read_req & ~c1_valid & ~(c3_valid & (c3_channel == rd_index[6:0]));
  wire        state_sw_write_back = state_read_req & c3_valid & (c3_channel == rd_index[6:0]);

  wire       state_rd_en = (c1_valid & ~state_collide) | state_sw_idle;
  wire [6:0] state_rd_addr = c1_valid ? c1_channel : rd_index[6:0];

  tse_ram_2p_128x64 u_state (
    .clk(clk),
    .rd_en(state_rd_en),
    .rd_addr(state_rd_addr),
    .rd_data(state_rd_data),
    .wr_en(state_wr_en),
    .wr_addr(c3_channel),
    .wr_data(state_wr_data)
  );

  // C1m registers
  wire c1m_clk;
  tse_clock_gate u_gate_c1m (.clk(clk), .enable(c1_valid | c1m_valid | rst), .test_enable(scan_en), .gated_clk(c1m_clk));

  always_ff @(posedge c1m_clk) begin
    if (rst) begin
      c1m_valid <= 1'b0;
      c1m_first <= 1'b0;
      c1m_from_c3 <= 1'b0;
      c1m_from_c4 <= 1'b0;
      c1m_rate_override <= 1'b0;
    end else begin
      c1m_valid <= c1_valid;
      c1m_first <= c1_first;
      c1m_from_c3 <= c1_valid & c2_valid & (c1_channel == c2_channel);
      c1m_from_c4 <= c1_valid & c3_valid & (c1_channel == c3_channel);
      c1m_rate_override <= rate_collide;
    end
  end

  always_ff @(posedge c1m_clk) begin
    c1m_data <= c1_data;
    c1m_channel <= c1_channel;
    c1m_cm <= c1_cm;
    c1m_cm_less_one <= c1_cm - 16'd1;
    c1m_position <= word_position;
    c1m_frame_no <= frame_count;
    c1m_override_rate <= rate_wr_word[40:0];
  end

  // sync flags and run counters
  logic [127:0] sync_flag;
  logic [2:0]   run_count [128];
  logic         sync_update;
  logic         sync_next;
  logic         c4_errored;
  logic         c4_zero_start;
  logic         c4_has_bytes;
  logic         c4_sync;

  assign in_sync = sync_flag;

  // The loop reads the flag a cycle early, so the value written at the C2 edge is forwarded here.
  logic c1m_sync;
  always_comb begin
    if (resync_req & (resync_ch == c1m_channel)) begin
      c1m_sync = 1'b0;
    end else if (sync_update & (c4_channel == c1m_channel)) begin
      c1m_sync = sync_next;
    end else begin
      c1m_sync = sync_flag[c1m_channel];
    end
  end

  // C2 memory data registers and bypass selects
  logic         c2_first;
  logic         c2_sync;
  logic         c2_frame_bypass;
  logic         c2_bypass_1;
  logic         c2_wrap_0;
  logic         c2_wrap_1;
  logic         c2_zero_1;
  logic [16:0]  c2_q_pick;
  logic [127:0] c2_data;
  logic [9:0]   c2_position;
  logic [15:0]  c2_frame_no;
  logic [10:0]  c2_offset;
  logic [10:0]  c2_neg_words;
  logic [4:0]   c2_q;
  logic [9:0]   c2_r;
  logic [30:0]  c2_state;
  logic [9:0]   c2_acc;
  logic         c2_d;
  logic         c2_cm_err;

  wire [40:0] c1m_rate = c1m_rate_override ? c1m_override_rate : rate_rd_data[40:0];
  wire [15:0] c1m_cm_base = c1m_rate[40:25];
  wire        cm_equal = (c1m_cm == c1m_cm_base);
  wire        cm_above = (c1m_cm_less_one == c1m_cm_base);
  // Words two and three ahead are taken here, so the loop keeps one bypass level.
  logic [42:0] c1m_context;
  always_comb begin
    if (c1m_from_c3) begin
      c1m_context = {c3_cm_err, c3_d, c3_acc, c3_state};
    end else if (c1m_from_c4) begin
      c1m_context = {c4_cm_err, c4_d, c4_acc, c4_state};
    end else begin
      c1m_context = state_rd_data[42:0];
    end
  end

  // decode q and the wrap of r + d before the loop
  logic [16:0] c1m_q_pick;
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      c1m_q_pick[k] = (c1m_rate[14:10] == k[4:0]);
    end
    c1m_q_pick[16] = (c1m_rate[14:10] >= 5'd16);
  end

  // r - W gives both wraps (r + d == W) and the offset of the carry compare
  // r' keeps 10 bits as in the generator, so r = 1023 with d = 1 gives r' = 0 as a wrap does, but without q + 1.
  wire [10:0] c1m_offset = {1'b0, c1m_rate[24:15]} - {1'b0, c1m_rate[9:0]};
  wire [10:0] c1m_neg_words = 11'd0 - {1'b0, c1m_rate[9:0]};
  wire        c1m_wrap_0 = (c1m_offset == 11'd0);
  wire        c1m_wrap_1 = (c1m_offset == 11'h7FF);
  wire        c1m_zero_1 = c1m_wrap_1 | (c1m_rate[24:15] == 10'h3FF);

  wire c2_clk;
  tse_clock_gate u_gate_c2 (.clk(clk), .enable(c1m_valid | c2_valid | rst), .test_enable(scan_en), .gated_clk(c2_clk));

  always_ff @(posedge c2_clk) begin
    if (rst) begin
      c2_valid <= 1'b0;
      c2_first <= 1'b0;
      c2_frame_bypass <= 1'b0;
      c2_bypass_1 <= 1'b0;
      c2_sync <= 1'b0;
    end else begin
      c2_valid <= c1m_valid;
      c2_first <= c1m_first;
      c2_frame_bypass <= c1m_valid & c2_valid & (c1m_channel == c2_channel) & ~c1m_first;
      c2_bypass_1 <= c1m_valid & c2_valid & (c1m_channel == c2_channel);
      c2_sync <= c1m_sync;
    end
  end

  always_ff @(posedge c2_clk) begin
    c2_channel <= c1m_channel;
    c2_data <= c1m_data;
    c2_position <= c1m_position;
    c2_frame_no <= c1m_frame_no;
    c2_wrap_0 <= c1m_wrap_0;
    c2_wrap_1 <= c1m_wrap_1;
    c2_zero_1 <= c1m_zero_1;
    c2_q_pick <= c1m_q_pick;
    c2_offset <= c1m_offset;
    c2_neg_words <= c1m_neg_words;
    c2_q <= c1m_rate[14:10];
    c2_r <= c1m_rate[24:15];
    c2_state <= c1m_context[30:0];
    c2_acc <= c1m_first ? 10'd0 : c1m_context[40:31];
    c2_d <= c1m_first ? (~cm_equal & cm_above) : c1m_context[41];
    c2_cm_err <= c1m_first ? (~cm_equal & ~cm_above) : c1m_context[42];
  end

  // C3 loop: take the newest context in flight
  // The frame fields were already set for a first word in C2, so their select also excludes it.
  wire [30:0] bypass_state = c2_bypass_1 ? c3_state : c2_state;
  wire [9:0]  loop_acc = c2_frame_bypass ? c3_acc : c2_acc;
  wire        loop_d = c2_frame_bypass ? c3_d : c2_d;
  wire        loop_cm_err = c2_frame_bypass ? c3_cm_err : c2_cm_err;
  wire       loop_sync = c2_sync;

  // shift the decoded q by the wrap for the byte counts q' and q' + 1, clamped to 16
  wire        loop_wrap = loop_d ? c2_wrap_1 : c2_wrap_0;
  wire [16:0] pick_plus_0 = c2_q_pick;
  wire [16:0] pick_plus_1 = {c2_q_pick[16] | c2_q_pick[15], c2_q_pick[14:0], 1'b0};
  wire [16:0] pick_plus_2 = {|c2_q_pick[16:14], c2_q_pick[13:0], 2'b00};
  wire [16:0] loop_pick_low = loop_wrap ? pick_plus_1 : pick_plus_0;
  wire [16:0] loop_pick_high = loop_wrap ? pick_plus_2 : pick_plus_1;
  wire [5:0]  loop_q_prime = {1'b0, c2_q} + {5'd0, loop_wrap};

  // Compare by the sign of acc + r' - W, with r - W taken from C2, to keep one adder in the loop.
  wire        loop_zero = loop_d ? c2_zero_1 : c2_wrap_0;
  wire [9:0]  r_prime = loop_zero ? 10'd0 : c2_r;
  wire        r_carry_in = ~loop_zero & loop_d;
  wire [10:0] compare_offset = loop_zero ? c2_neg_words : c2_offset;
  wire [11:0] acc_minus_words = {2'b00, loop_acc} + {compare_offset[10], compare_offset} + {11'd0, r_carry_in};
  wire [9:0]  acc_plus_r = loop_acc + r_prime + {9'd0, r_carry_in};
  wire        loop_carry = ~acc_minus_words[11];
  wire [9:0]  loop_acc_next = loop_carry ? acc_minus_words[9:0] : acc_plus_r;

  // jump all 17 byte counts from the bypassed state
  logic [17*31-1:0] jumps;

  tse_prbs_jump u_jump (
    .state(bypass_state),
    .jumps(jumps)
  );

  // select the jump and the received-bit load for both byte counts
  logic [30:0] jump_low;
  logic [30:0] jump_high;
  logic [30:0] load_low;
  logic [30:0] load_high;

  always_comb begin
    jump_low = 31'd0;
    jump_high = 31'd0;
    load_low = 31'd0;
    load_high = 31'd0;
    for (int k = 0; k <= 16; k++) begin
      jump_low = jump_low | ({31{loop_pick_low[k]}} & jumps[31*k +: 31]);
      jump_high = jump_high | ({31{loop_pick_high[k]}} & jumps[31*k +: 31]);
    end
    for (int k = 4; k <= 16; k++) begin
      load_low = load_low | ({31{loop_pick_low[k]}} & ~c2_data[128-8*k +: 31]);
      load_high = load_high | ({31{loop_pick_high[k]}} & ~c2_data[128-8*k +: 31]);
    end
  end

  // Out of sync, a word of 4 bytes or more reloads the state from its own last 31 payload bits.
  wire        keep_jump_low = loop_sync | (|loop_pick_low[3:0]);
  wire        keep_jump_high = loop_sync | (|loop_pick_high[3:0]);
  wire [30:0] next_low = keep_jump_low ? jump_low : load_low;
  wire [30:0] next_high = keep_jump_high ? jump_high : load_high;
  wire [30:0] loop_next_state = loop_carry ? next_high : next_low;

  wire [5:0] byte_count = loop_q_prime + {5'd0, loop_carry};
  wire [4:0] loop_bytes = (byte_count > 6'd16) ? 5'd16 : byte_count[4:0];
  wire       loop_rate_error = (byte_count > 6'd16);

  // C3 loop result registers
  logic         c3_first;
  logic         c3_sync;
  logic         c3_rate_error;
  logic [30:0]  c3_start;
  logic [4:0]   c3_bytes;
  logic [127:0] c3_data;
  logic [9:0]   c3_position;
  logic [15:0]  c3_frame_no;

  wire c3_clk;
  tse_clock_gate u_gate_c3 (.clk(clk), .enable(c2_valid | c3_valid | rst), .test_enable(scan_en), .gated_clk(c3_clk));

  always_ff @(posedge c3_clk) begin
    if (rst) begin
      c3_valid <= 1'b0;
      c3_first <= 1'b0;
      c3_rate_error <= 1'b0;
    end else begin
      c3_valid <= c2_valid;
      c3_first <= c2_valid & c2_first;
      c3_rate_error <= c2_valid & loop_rate_error;
    end
  end

  always_ff @(posedge c3_clk) begin
    c3_channel <= c2_channel;
    c3_state <= loop_next_state;
    c3_acc <= loop_acc_next;
    c3_d <= loop_d;
    c3_cm_err <= loop_cm_err;
    c3_sync <= loop_sync;
    c3_start <= bypass_state;
    c3_bytes <= loop_bytes;
    c3_data <= c2_data;
    c3_position <= c2_position;
    c3_frame_no <= c2_frame_no;
  end

  // Cm error count and rate error pulse
  logic [31:0] cm_error_total;
  logic        rate_error_pulse;

  wire cm_error_word = c3_valid & c3_first & c3_cm_err;
  wire status_clk;
  tse_clock_gate u_gate_status (.clk(clk), .enable(cm_error_word | c3_rate_error | rate_error_pulse | rst), .test_enable(scan_en), .gated_clk(status_clk));

  always_ff @(posedge status_clk) begin
    if (rst) begin
      cm_error_total <= 32'd0;
      rate_error_pulse <= 1'b0;
    end else begin
      rate_error_pulse <= c3_rate_error;
      cm_error_total <= cm_error_total + {31'd0, cm_error_word & ~&cm_error_total};
    end
  end

  assign cm_err_count = cm_error_total;
  assign rate_error_set = rate_error_pulse;

  // C4 expand the expected sequence and compare the payload bytes
  logic [127:0] expected;

  tse_prbs_expand u_expand (
    .state(c3_start),
    .seq(expected)
  );

  logic [127:0] payload_mask;
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      payload_mask[127-8*b -: 8] = {8{(c3_bytes > b[4:0])}};
    end
  end

  // The line carries the inverted sequence bit.
  wire [127:0] bit_errors = (c3_data ^ ~expected) & payload_mask;

  logic [127:0] c4_bit_errors;
  logic [9:0]   c4_position;
  logic [15:0]  c4_frame_no;

  wire c4_clk;
  tse_clock_gate u_gate_c4 (.clk(clk), .enable(c3_valid | c4_valid | rst), .test_enable(scan_en), .gated_clk(c4_clk));

  always_ff @(posedge c4_clk) begin
    if (rst) begin
      c4_valid <= 1'b0;
    end else begin
      c4_valid <= c3_valid;
    end
  end

  always_ff @(posedge c4_clk) begin
    c4_channel <= c3_channel;
    c4_state <= c3_state;
    c4_acc <= c3_acc;
    c4_d <= c3_d;
    c4_cm_err <= c3_cm_err;
    c4_bit_errors <= bit_errors;
    c4_errored <= |bit_errors;
    c4_zero_start <= (c3_start == 31'd0);
    c4_has_bytes <= (c3_bytes != 5'd0);
    c4_sync <= c3_sync;
    c4_position <= c3_position;
    c4_frame_no <= c3_frame_no;
  end

  // C5 sync update
  assign sync_update = c4_valid & c4_has_bytes;
  wire       sync_now = sync_flag[c4_channel];
  wire [2:0] run_now = run_count[c4_channel];

  logic [2:0] run_next;

  always_comb begin
    sync_next = sync_now;
    run_next = 3'd0;
    if (c4_cm_err) begin
      sync_next = 1'b0;
    end else if (sync_now) begin
      if (c4_errored) begin
        if (run_now == 3'd7) begin
          sync_next = 1'b0;
        end else begin
          run_next = run_now + 3'd1;
        end
      end
    end else if (~c4_errored & ~c4_zero_start) begin
      if (run_now == 3'd3) begin
        sync_next = 1'b1;
      end else begin
        run_next = run_now + 3'd1;
      end
    end
  end

  wire resync_same = resync_req & (resync_ch == c4_channel);
  wire loss_by_word = sync_update & sync_now & ~sync_next & ~resync_same;
  wire loss_by_resync = resync_req & sync_flag[resync_ch];
  wire [127:0] resync_onehot = {127'd0, 1'b1} << resync_ch;
  wire [127:0] update_onehot = {127'd0, 1'b1} << c4_channel;

  wire sync_clk;
  tse_clock_gate u_gate_sync (.clk(clk), .enable(sync_update | resync_req | rst), .test_enable(scan_en), .gated_clk(sync_clk));

  always_ff @(posedge sync_clk) begin
    for (int i = 0; i < 128; i++) begin
      if (rst | (resync_req & resync_onehot[i])) begin
        sync_flag[i] <= 1'b0;
        run_count[i] <= 3'd0;
      end else if (sync_update & update_onehot[i]) begin
        sync_flag[i] <= sync_next;
        run_count[i] <= run_next;
      end
    end
  end

  // count flags that fell, a cycle after the fall
  logic [31:0] sync_loss_total;
  logic        loss_word;
  logic        loss_resync;

  wire [1:0]  loss_step = {1'b0, loss_word} + {1'b0, loss_resync};
  wire [32:0] loss_sum = {1'b0, sync_loss_total} + {31'd0, loss_step};

  wire loss_clk;
  tse_clock_gate u_gate_loss (.clk(clk), .enable(loss_by_word | loss_by_resync | loss_word | loss_resync | rst), .test_enable(scan_en), .gated_clk(loss_clk));

  always_ff @(posedge loss_clk) begin
    if (rst) begin
      sync_loss_total <= 32'd0;
      loss_word <= 1'b0;
      loss_resync <= 1'b0;
    end else begin
      loss_word <= loss_by_word;
      loss_resync <= loss_by_resync;
      sync_loss_total <= loss_sum[31:0] | {32{loss_sum[32]}};
    end
  end

  assign sync_loss_count = sync_loss_total;

  // C5 first popcount stage
  logic        c5_count_valid;
  logic [4:0]  c5_partial [8];
  logic [6:0]  c5_channel;
  logic [9:0]  c5_position;
  logic [15:0] c5_frame_no;

  logic [4:0] partial [8];
  for (genvar g = 0; g < 8; g++) begin : g_partial
    tse_popcount u_popcount (
      .bits(c4_bit_errors[16*g +: 16]),
      .count(partial[g])
    );
  end

  wire c4_counted = c4_valid & c4_sync & ~c4_cm_err & c4_errored;

  wire c5_clk;
  tse_clock_gate u_gate_c5 (.clk(clk), .enable(c4_counted | c5_count_valid | rst), .test_enable(scan_en), .gated_clk(c5_clk));

  always_ff @(posedge c5_clk) begin
    if (rst) begin
      c5_count_valid <= 1'b0;
    end else begin
      c5_count_valid <= c4_counted;
    end
  end

  always_ff @(posedge c5_clk) begin
    c5_channel <= c4_channel;
    c5_position <= c4_position;
    c5_frame_no <= c4_frame_no;
    for (int g = 0; g < 8; g++) begin
      c5_partial[g] <= partial[g];
    end
  end

  // C6 errored-bit total
  logic        c6_valid;
  logic [7:0]  c6_bits;
  logic [6:0]  c6_channel;
  logic [9:0]  c6_position;
  logic [15:0] c6_frame_no;

  wire [5:0] sum_pair_0 = {1'b0, c5_partial[0]} + {1'b0, c5_partial[1]};
  wire [5:0] sum_pair_1 = {1'b0, c5_partial[2]} + {1'b0, c5_partial[3]};
  wire [5:0] sum_pair_2 = {1'b0, c5_partial[4]} + {1'b0, c5_partial[5]};
  wire [5:0] sum_pair_3 = {1'b0, c5_partial[6]} + {1'b0, c5_partial[7]};
  wire [6:0] sum_half_0 = {1'b0, sum_pair_0} + {1'b0, sum_pair_1};
  wire [6:0] sum_half_1 = {1'b0, sum_pair_2} + {1'b0, sum_pair_3};
  wire [7:0] sum_total = {1'b0, sum_half_0} + {1'b0, sum_half_1};

  wire c6_clk;
  tse_clock_gate u_gate_c6 (.clk(clk), .enable(c5_count_valid | c6_valid | rst), .test_enable(scan_en), .gated_clk(c6_clk));

  always_ff @(posedge c6_clk) begin
    if (rst) begin
      c6_valid <= 1'b0;
    end else begin
      c6_valid <= c5_count_valid;
    end
  end

  always_ff @(posedge c6_clk) begin
    c6_bits <= sum_total;
    c6_channel <= c5_channel;
    c6_position <= c5_position;
    c6_frame_no <= c5_frame_no;
  end

  // error counters
  logic        counter_ack;
  logic [63:0] counter_data;

  wire counter_req = rd_req & ((rd_sel == 3'd2) | (rd_sel == 3'd3));

  tse_err_counter u_counter (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .word_valid(c6_valid),
    .word_channel(c6_channel),
    .word_bits(c6_bits),
    .rd_req(counter_req),
    .rd_clear(rd_sel == 3'd3),
    .rd_channel(rd_index[6:0]),
    .rd_abort(rd_abort),
    .rd_ack(counter_ack),
    .rd_data(counter_data),
    .sweep_busy(sweep_busy)
  );

  // event ring
  logic        ring_ack;
  logic [63:0] ring_data;

  wire [63:0] event_word = {16'd0, c6_frame_no, 6'd0, c6_position, 1'b0, c6_channel, c6_bits};
  wire        ring_req = rd_req & (rd_sel == 3'd4);

  tse_err_ring u_ring (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .event_valid(c6_valid),
    .event_data(event_word),
    .freeze(ring_freeze),
    .clear(ring_clear),
    .rd_req(ring_req),
    .rd_index(rd_index),
    .rd_abort(rd_abort),
    .rd_ack(ring_ack),
    .rd_data(ring_data),
    .ptr(ring_ptr),
    .wrapped(ring_wrapped),
    .dropped(ring_dropped)
  );

  // rate and state reads for software
  logic        ctx_pending;
  logic        ctx_ack;
  logic [63:0] ctx_data;

  wire ctx_issue = rate_sw_issue | state_sw_idle | state_sw_write_back;

  wire ctx_clk;
  tse_clock_gate u_gate_ctx (.clk(clk), .enable(rd_req | ctx_issued | ctx_pending | ctx_ack | rst), .test_enable(scan_en), .gated_clk(ctx_clk));

  always_ff @(posedge ctx_clk) begin
    if (rst) begin
      ctx_issued <= 1'b0;
      ctx_pending <= 1'b0;
      ctx_ack <= 1'b0;
    end else begin
      ctx_pending <= rate_sw_issue | state_sw_idle;
      ctx_ack <= (ctx_pending & ~rd_abort) | state_sw_write_back;
      if (rd_abort | ctx_ack) begin
        ctx_issued <= 1'b0;
      end else if (ctx_issue) begin
        ctx_issued <= 1'b1;
      end
    end
  end

  // Remember which memory the pending read uses; only one request is open at a time.
  logic ctx_from_state;

  always_ff @(posedge ctx_clk) begin
    ctx_data <= ctx_pending ? (ctx_from_state ? state_rd_data : rate_rd_data) : state_wr_data;
    ctx_from_state <= state_sw_idle;
  end

  assign rd_ack = ctx_ack | counter_ack | ring_ack;
  assign rd_data = counter_ack ? counter_data : (ring_ack ? ring_data : ctx_data);

endmodule
