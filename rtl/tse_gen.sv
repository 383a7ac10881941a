// Lane generator

module tse_gen (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         frame_pulse,
  input  logic         gen_enable,
  input  logic [9:0]   frame_words,
  input  logic [30:0]  seed,
  input  logic         cal_wr_en,
  input  logic [6:0]   cal_wr_index,
  input  logic [7:0]   cal_wr_data,
  input  logic [6:0]   cal_rd_index,
  output logic [7:0]   cal_rd_shadow,
  output logic [7:0]   cal_rd_active,
  input  logic         swap_request,
  output logic         swap_pending,
  input  logic         stage_valid,
  input  logic [6:0]   stage_ch,
  input  logic [63:0]  stage_rate,
  output logic         stage_busy,
  output logic         stage_clear,
  input  logic         restart_req,
  input  logic [6:0]   restart_ch,
  input  logic         rate_wr_req,
  input  logic [6:0]   rate_wr_ch,
  input  logic [63:0]  rate_wr_data,
  output logic         rate_wr_ack,
  input  logic         rd_req,
  input  logic         rd_sel,
  input  logic [6:0]   rd_ch,
  input  logic         rd_abort,
  output logic         rd_ack,
  output logic [63:0]  rd_data,
  output logic         rate_error_set,
  output logic         pulse_overrun_set,
  output logic [15:0]  frame_no,
  output logic [127:0] gen_data,
  output logic [6:0]   gen_channel,
  output logic         gen_valid,
  output logic         gen_frame_start,
  output logic [15:0]  gen_cm
);

  localparam logic [1:0] STAGE_IDLE     = 2'd0;
  localparam logic [1:0] STAGE_ACCEPTED = 2'd1;
  localparam logic [1:0] STAGE_APPLIED  = 2'd2;

  // G0 frame control

  logic        g0_advance;
  logic        g0_gate_en;
  logic        g0_clk;
  logic        pending;
  logic        overrun;
  logic        g0_active;
  logic        g0_last;
  logic        g0_start;
  logic        g0_valid;
  logic [6:0]  g0_ch;
  logic [9:0]  g0_word;
  logic [6:0]  g0_slot;
  logic        swap_requested;
  logic        swap_accepted;
  logic [1:0]  stage_phase;
  logic        stage_clear_q;
  logic [15:0] frame_count;
  logic        commit_wait;
  logic        commit_now;

  logic [9:0]  last_word;
  logic        frame_free;
  logic        frame_begin;
  logic        frame_continue;
  logic [6:0]  slot_next;
  logic [9:0]  word_next;
  logic        swap_accept;
  logic        swap_apply;
  logic        stage_take;
  logic [7:0]  slot_entry;
  logic [7:0]  first_active;
  logic [7:0]  first_shadow;
  logic [7:0]  entry_next;

  assign g0_advance = 1'b1;
  assign g0_gate_en = g0_advance | rst;

  tse_clock_gate u_g0_gate (
    .clk         (clk),
    .enable      (g0_gate_en),
    .test_enable (scan_en),
    .gated_clk   (g0_clk)
  );

  // Decide whether the next edge starts a frame
  assign frame_free     = ~g0_active | g0_last;
  assign frame_begin    = frame_free & pending & gen_enable;
  assign frame_continue = g0_active & ~g0_last;
  assign slot_next      = (g0_slot == 7'd79) ? 7'd0 : (g0_slot + 7'd1);
  assign word_next      = frame_begin ? 10'd0 : (g0_word + 10'd1);

  // Accept a swap at one frame start and apply it at the next
  assign swap_accept = frame_begin & swap_requested;
  assign swap_apply  = frame_begin & swap_accepted;
  assign stage_take  = swap_accept & stage_valid & (stage_phase == STAGE_IDLE);

  // Read the calendar entry of the next word
  tse_calendar u_calendar (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .advance      (g0_advance),
    .swap         (swap_apply),
    .wr_en        (cal_wr_en),
    .wr_index     (cal_wr_index),
    .wr_data      (cal_wr_data),
    .slot         (slot_next),
    .slot_entry   (slot_entry),
    .first_active (first_active),
    .first_shadow (first_shadow),
    .rd_index     (cal_rd_index),
    .rd_shadow    (cal_rd_shadow),
    .rd_active    (cal_rd_active)
  );

  always_comb begin
    if (frame_begin) begin
      entry_next = swap_apply ? first_shadow : first_active;
    end else begin
      entry_next = slot_entry;
    end
  end

  // Track the pending pulse, the frame and the swap
  // The length is taken only at a frame start, so word 0 compares with the CTRL field while last_word loads.
  always_ff @(posedge g0_clk) begin
    if (rst) begin
      pending        <= 1'b0;
      overrun        <= 1'b0;
      g0_active      <= 1'b0;
      g0_last        <= 1'b0;
      g0_start       <= 1'b0;
      g0_valid       <= 1'b0;
      g0_word        <= 10'd0;
      g0_slot        <= 7'd0;
      last_word      <= 10'd1023;
      swap_requested <= 1'b0;
      swap_accepted  <= 1'b0;
      stage_phase    <= STAGE_IDLE;
      stage_clear_q  <= 1'b0;
      frame_count    <= 16'd0;
      commit_wait    <= 1'b0;
      commit_now     <= 1'b0;
    end else begin
      pending        <= frame_pulse | (pending & ~frame_begin);
      overrun        <= frame_pulse & pending & ~frame_begin;
      g0_active      <= frame_begin | frame_continue;
      g0_last        <= frame_begin ? (frame_words == 10'd1) : (word_next == last_word);
      g0_start       <= frame_begin;
      g0_valid       <= (frame_begin | frame_continue) & entry_next[7];
      g0_word        <= word_next;
      g0_slot        <= frame_begin ? 7'd0 : slot_next;
      swap_requested <= (swap_requested & ~swap_accept) | swap_request;
      swap_accepted  <= (swap_accepted & ~swap_apply) | swap_accept;
      stage_clear_q  <= frame_begin & (stage_phase == STAGE_APPLIED);
      commit_wait    <= frame_begin & (stage_phase == STAGE_ACCEPTED);
      commit_now     <= commit_wait;
      if (frame_begin) begin
        last_word   <= frame_words - 10'd1;
        frame_count <= frame_count + 16'd1;
        if (stage_phase == STAGE_ACCEPTED) begin
          stage_phase <= STAGE_APPLIED;
        end else if (stage_take) begin
          stage_phase <= STAGE_ACCEPTED;
        end else begin
          stage_phase <= STAGE_IDLE;
        end
      end
    end
  end

  always_ff @(posedge g0_clk) begin
    g0_ch <= entry_next[6:0];
  end

  // Capture the staged channel when the swap is accepted
  logic        stage_gate_en;
  logic        stage_clk;
  logic [6:0]  staged_ch;
  logic [63:0] staged_rate;

  assign stage_gate_en = (g0_advance & stage_take) | rst;

  tse_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_gate_en),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged_ch   <= stage_ch;
    staged_rate <= stage_rate;
  end

  assign swap_pending      = swap_requested | swap_accepted;
  assign stage_busy        = (stage_phase != STAGE_IDLE);
  assign stage_clear       = stage_clear_q;
  assign pulse_overrun_set = overrun;
  assign frame_no          = frame_count;

  // Restart and cold flags, first-word bitmap

  logic         flag_gate_en;
  logic         flag_clk;
  logic [127:0] restart_pending;
  logic [127:0] cold;
  logic [127:0] seen;
  logic [127:0] g0_hot;
  logic [127:0] restart_hot;
  logic         g0_first;
  logic         g0_restart;
  logic         g0_cold;
  logic [127:0] take_hot;

  assign g0_hot      = g0_valid ? (128'd1 << g0_ch) : 128'd0;
  assign restart_hot = restart_req ? (128'd1 << restart_ch) : 128'd0;

  // Look up the word's own channel flags
  assign g0_first   = g0_valid & (g0_start | ~seen[g0_ch]);
  assign g0_restart = g0_first & restart_pending[g0_ch];
  assign g0_cold    = g0_restart & cold[g0_ch];
  assign take_hot   = g0_restart ? g0_hot : 128'd0;

  assign flag_gate_en = g0_active | restart_req | rst;

  tse_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (flag_gate_en),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  // Set every flag on reset, clear a flag when its restart is taken
  always_ff @(posedge flag_clk) begin
    if (rst) begin
      restart_pending <= '1;
      cold            <= '1;
    end else begin
      restart_pending <= (restart_pending & ~take_hot) | restart_hot;
      cold            <= cold & ~take_hot;
    end
  end

  // G1 read address

  logic       g1_gate_en;
  logic       g1_clk;
  logic       g1_active;
  logic       g1_valid;
  logic       g1_start;
  logic [6:0] g1_ch;
  logic       g1_first;
  logic       g1_restart;
  logic       g1_cold;
  logic       g1_stage_accepted;
  logic       g1_stage_applied;
  logic       g0_staged;
  logic       g0_stage_accepted;
  logic       g0_stage_applied;

  assign g1_gate_en        = g0_active | g1_active | rst;
  assign g0_staged         = g0_valid & (g0_ch == staged_ch);
  assign g0_stage_accepted = g0_staged & (stage_phase == STAGE_ACCEPTED);
  assign g0_stage_applied  = g0_staged & (stage_phase == STAGE_APPLIED);

  tse_clock_gate u_g1_gate (
    .clk         (clk),
    .enable      (g1_gate_en),
    .test_enable (scan_en),
    .gated_clk   (g1_clk)
  );

  always_ff @(posedge g1_clk) begin
    if (rst) begin
      g1_active         <= 1'b0;
      g1_valid          <= 1'b0;
      g1_start          <= 1'b0;
      g1_first          <= 1'b0;
      g1_restart        <= 1'b0;
      g1_cold           <= 1'b0;
      g1_stage_accepted <= 1'b0;
      g1_stage_applied  <= 1'b0;
      seen              <= '0;
    end else begin
      g1_active         <= g0_active;
      g1_valid          <= g0_valid;
      g1_start          <= g0_active & g0_start;
      g1_first          <= g0_first;
      g1_restart        <= g0_restart;
      g1_cold           <= g0_cold;
      g1_stage_accepted <= g0_stage_accepted;
      g1_stage_applied  <= g0_stage_applied;
      if (g0_active) begin
        seen <= (g0_start ? 128'd0 : seen) | g0_hot;
      end
    end
  end

  always_ff @(posedge g1_clk) begin
    g1_ch <= g0_ch;
  end

  // Generator memories and software access

  logic        rate_rd_en;
  logic [6:0]  rate_rd_addr;
  logic [63:0] rate_rd_data;
  logic        rate_mem_wr_en;
  logic [6:0]  rate_mem_wr_addr;
  logic [63:0] rate_mem_wr_data;
  logic        state_rd_en;
  logic [6:0]  state_rd_addr;
  logic [63:0] state_rd_data;
  logic        state_wr_en;
  logic [6:0]  state_wr_addr;
  logic [63:0] state_wr_data;

  logic        g3_valid;
  logic [6:0]  g3_ch;
  logic [58:0] g3_ctx;

  logic        state_hit;
  logic        rate_forward;
  logic        traffic_rate_rd;
  logic        traffic_state_rd;
  logic        rd_capture;
  logic        rd_capture_state;
  logic        rd_ack_q;
  logic [63:0] rd_data_q;
  logic        rd_open;
  logic        sw_state_wb;
  logic        sw_state_rd;
  logic        sw_rate_rd;
  logic        state_sw_issue;
  logic        rate_rd_want;
  logic        rate_meet;
  logic        g1_forward;
  logic [63:0] g1_forward_data;
  logic        late_forward;
  logic [63:0] late_forward_data;
  logic [63:0] gm_rate;

  // Give the rate write port to the staged commit first
  assign rate_mem_wr_en   = commit_now | rate_wr_req;
  assign rate_mem_wr_addr = commit_now ? staged_ch : rate_wr_ch;
  assign rate_mem_wr_data = commit_now ? staged_rate : rate_wr_data;
  assign rate_wr_ack      = rate_wr_req & ~commit_now;

  // Skip the state read that meets its own write-back, the bypass covers it
  assign state_hit        = g3_valid & (g3_ch == g1_ch);
  assign traffic_state_rd = g1_valid & ~state_hit;

  // Forward a rate write to the G1 word's entry, and take nothing from the memory for an applied staged rate
  assign rate_forward    = g1_valid & ~g1_stage_applied & rate_mem_wr_en & (rate_mem_wr_addr == g1_ch);
  assign traffic_rate_rd = g1_valid & ~g1_stage_applied & ~rate_forward;

  // Serve a software read at the channel's word, its write-back or a cycle without a word; the state address then follows g1_valid alone
  assign rd_open        = rd_req & ~rd_capture & ~rd_ack_q & ~rd_abort;
  assign sw_state_wb    = rd_open & rd_sel & state_wr_en & (state_wr_addr == rd_ch);
  assign sw_state_rd    = rd_open & rd_sel & ~sw_state_wb & (traffic_state_rd ? (g1_ch == rd_ch) : ~g1_valid);
  assign sw_rate_rd     = rd_open & ~rd_sel & (traffic_rate_rd ? (g1_ch == rd_ch) : (~g1_valid & ~(rate_mem_wr_en & (rate_mem_wr_addr == rd_ch))));
  assign state_sw_issue = sw_state_rd & ~traffic_state_rd;

  // Read the rate memory from G0, a cycle ahead of the state memory, so that the rate terms get a cycle of their own.
  // A cycle without a G0 word reads the software channel ahead of its request, because a software rate read issues only when G1 is empty.
  // rd_ch and rd_sel must therefore be stable for a cycle before rd_req rises.
  assign rate_rd_addr = g0_valid ? g0_ch : rd_ch;
  assign rate_rd_want = g0_valid ? ~g0_stage_applied : ~rd_sel;
  assign rate_meet    = rate_mem_wr_en & (rate_mem_wr_addr == rate_rd_addr);
  assign rate_rd_en   = rate_rd_want & ~rate_meet;

  assign state_rd_en   = traffic_state_rd | state_sw_issue;
  assign state_rd_addr = g1_valid ? g1_ch : rd_ch;

  // Write back the loop result one edge after the G3 register
  assign state_wr_en   = g3_valid;
  assign state_wr_addr = g3_ch;
  assign state_wr_data = {5'd0, g3_ctx};

  tse_ram_2p_128x64 u_rate (
    .clk     (clk),
    .rd_en   (rate_rd_en),
    .rd_addr (rate_rd_addr),
    .rd_data (rate_rd_data),
    .wr_en   (rate_mem_wr_en),
    .wr_addr (rate_mem_wr_addr),
    .wr_data (rate_mem_wr_data)
  );

  tse_ram_2p_128x64 u_state (
    .clk     (clk),
    .rd_en   (state_rd_en),
    .rd_addr (state_rd_addr),
    .rd_data (state_rd_data),
    .wr_en   (state_wr_en),
    .wr_addr (state_wr_addr),
    .wr_data (state_wr_data)
  );

  // Hold a rate write that met the read for one cycle
  // The flag is clocked on every write and in the cycle after, so it clears by itself.
  logic forward_gate_en;
  logic forward_clk;

  assign forward_gate_en = rate_mem_wr_en | g1_forward | rst;

  tse_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (forward_gate_en),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    if (rst) begin
      g1_forward <= 1'b0;
    end else begin
      g1_forward <= rate_meet;
    end
  end

  always_ff @(posedge forward_clk) begin
    g1_forward_data <= rate_mem_wr_data;
  end

  // Register the rate beside the memory, with the newest write or an applied staged rate in place of the read data
  // Take the staged rate that this edge loads, because a frame start at this edge can already stage the next channel.
  logic        rate_gate_en;
  logic        rate_clk;
  logic        rate_from_memory;
  logic [63:0] staged_rate_next;
  logic [63:0] rate_override;

  assign late_forward      = rate_forward | g1_forward;
  assign late_forward_data = rate_forward ? rate_mem_wr_data : g1_forward_data;
  assign staged_rate_next  = stage_gate_en ? stage_rate : staged_rate;
  assign rate_from_memory  = ~g1_stage_applied & ~late_forward;
  assign rate_override     = g1_stage_applied ? staged_rate_next : late_forward_data;
  assign rate_gate_en      = g1_active | rd_req | rst;

  tse_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (rate_gate_en),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    gm_rate <= rate_from_memory ? rate_rd_data : rate_override;
  end

  // Return the software read
  logic rd_gate_en;
  logic rd_clk;

  assign rd_gate_en = rd_req | rd_capture | rd_ack_q | rst;

  tse_clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (rd_gate_en),
    .test_enable (scan_en),
    .gated_clk   (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    if (rst) begin
      rd_capture       <= 1'b0;
      rd_capture_state <= 1'b0;
      rd_ack_q         <= 1'b0;
    end else begin
      rd_capture       <= sw_state_rd | sw_rate_rd;
      rd_capture_state <= rd_sel;
      rd_ack_q         <= sw_state_wb | (rd_capture & ~rd_abort);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (sw_state_wb) begin
      rd_data_q <= state_wr_data;
    end else if (rd_capture) begin
      rd_data_q <= rd_capture_state ? state_rd_data : gm_rate;
    end
  end

  assign rd_ack  = rd_ack_q;
  assign rd_data = rd_data_q;

  // Memory read edge

  logic        gm_gate_en;
  logic        gm_clk;
  logic        gm_active;
  logic        gm_valid;
  logic        gm_start;
  logic [6:0]  gm_ch;
  logic        gm_first;
  logic        gm_restart;
  logic        gm_cold;
  logic        gm_stage_accepted;
  logic        gm_stage_applied;

  assign gm_gate_en = g1_active | gm_active | rst;

  tse_clock_gate u_gm_gate (
    .clk         (clk),
    .enable      (gm_gate_en),
    .test_enable (scan_en),
    .gated_clk   (gm_clk)
  );

  always_ff @(posedge gm_clk) begin
    if (rst) begin
      gm_active         <= 1'b0;
      gm_valid          <= 1'b0;
      gm_start          <= 1'b0;
      gm_first          <= 1'b0;
      gm_restart        <= 1'b0;
      gm_cold           <= 1'b0;
      gm_stage_accepted <= 1'b0;
      gm_stage_applied  <= 1'b0;
    end else begin
      gm_active         <= g1_active;
      gm_valid          <= g1_valid;
      gm_start          <= g1_start;
      gm_first          <= g1_first;
      gm_restart        <= g1_restart;
      gm_cold           <= g1_cold;
      gm_stage_accepted <= g1_stage_accepted;
      gm_stage_applied  <= g1_stage_applied;
    end
  end

  always_ff @(posedge gm_clk) begin
    gm_ch <= g1_ch;
  end

  // G2 read data, staging overrides, rate terms, bypass selects

  logic        g2_gate_en;
  logic        g2_clk;
  logic        g2_active;
  logic        g2_valid;
  logic        g2_start;
  logic [6:0]  g2_ch;
  logic        g2_first;
  logic [58:0] g2_ctx_mem;
  logic [30:0] g2_seed;
  logic [15:0] g2_frac;
  logic [15:0] g2_cm_base;
  logic [1:0]  g2_full;
  logic [19:0] g2_r_prime;
  logic [21:0] g2_threshold;
  logic [19:0] g2_wrap_add;
  logic [14:0] g2_bytes_option;
  logic [2:0]  g2_over_option;
  logic [4:0]  g2_sel_state;
  logic [3:0]  g2_sel_acc;
  logic [3:0]  g2_sel_d;
  logic [3:0]  g2_sel_d_next;
  logic [3:0]  g2_sel_cn;

  logic        g4_valid;
  logic [6:0]  g4_ch;

  logic [15:0]  rate_cm_base;
  logic [15:0]  rate_frac;
  logic [81:0]  rate_terms;
  logic [2:0]   match;
  logic [3:0]   pick;

  assign g2_gate_en = gm_active | g2_active | rst;

  tse_clock_gate u_g2_gate (
    .clk         (clk),
    .enable      (g2_gate_en),
    .test_enable (scan_en),
    .gated_clk   (g2_clk)
  );

  // Return r', W - r', r' - W and the byte counts for d = 0 and d = 1
  function automatic logic [81:0] word_terms(input logic [63:0] rate);
    logic [9:0]      words;
    logic [4:0]      q;
    logic [9:0]      r;
    logic [10:0]     r_inc;
    logic [1:0]      full;
    logic [1:0][9:0] r_prime;
    logic [2:0][5:0] q_option;
    logic [2:0]      over;
    logic [14:0]     bytes;
    words    = rate[9:0];
    q        = rate[14:10];
    r        = rate[24:15];
    r_inc    = {1'b0, r} + 11'd1;
    full[0]  = (r == words);
    full[1]  = (r_inc == {1'b0, words});
    r_prime[0] = full[0] ? 10'd0 : r;
    r_prime[1] = full[1] ? 10'd0 : r_inc[9:0];
    for (int k = 0; k < 3; k++) begin
      q_option[k]     = {1'b0, q} + 6'(k);
      over[k]         = (q_option[k] > 6'd16);
      bytes[5*k +: 5] = over[k] ? 5'd16 : q_option[k][4:0];
    end
    return {over, bytes,
            (r_prime[1] - words), (r_prime[0] - words),
            ({1'b0, words} - {1'b0, r_prime[1]}), ({1'b0, words} - {1'b0, r_prime[0]}),
            r_prime[1], r_prime[0], full};
  endfunction

  assign rate_terms = word_terms(gm_rate);

  // Take cm_base and frac from the staging once the swap is accepted
  always_comb begin
    if (gm_stage_applied | gm_stage_accepted) begin
      rate_cm_base = staged_rate[40:25];
      rate_frac    = staged_rate[56:41];
    end else begin
      rate_cm_base = gm_rate[40:25];
      rate_frac    = gm_rate[56:41];
    end
  end

  // Find the newest in-flight word of the same channel
  assign match[0] = g2_valid & (g2_ch == gm_ch);
  assign match[1] = g3_valid & (g3_ch == gm_ch);
  assign match[2] = g4_valid & (g4_ch == gm_ch);
  assign pick[0]  = match[0];
  assign pick[1]  = ~match[0] & match[1];
  assign pick[2]  = ~match[0] & ~match[1] & match[2];
  assign pick[3]  = ~(|match);

  always_ff @(posedge g2_clk) begin
    if (rst) begin
      g2_active <= 1'b0;
      g2_valid  <= 1'b0;
      g2_start  <= 1'b0;
    end else begin
      g2_active <= gm_active;
      g2_valid  <= gm_valid;
      g2_start  <= gm_start;
    end
  end

  always_ff @(posedge g2_clk) begin
    g2_ch           <= gm_ch;
    g2_first        <= gm_first;
    g2_ctx_mem      <= state_rd_data[58:0];
    g2_seed         <= (seed == 31'd0) ? 31'h7FFFFFFF : seed;
    g2_frac         <= rate_frac;
    g2_cm_base      <= rate_cm_base;
    g2_full         <= rate_terms[1:0];
    g2_r_prime      <= rate_terms[21:2];
    g2_threshold    <= rate_terms[43:22];
    g2_wrap_add     <= rate_terms[63:44];
    g2_bytes_option <= rate_terms[78:64];
    g2_over_option  <= rate_terms[81:79];
    g2_sel_state    <= gm_restart ? 5'b10000 : {1'b0, pick};
    g2_sel_acc      <= gm_first ? 4'd0 : pick;
    g2_sel_d        <= gm_first ? 4'd0 : pick;
    g2_sel_d_next   <= (gm_first & ~gm_cold) ? pick : 4'd0;
    g2_sel_cn       <= gm_cold ? 4'd0 : pick;
  end

  // G3 loop

  logic        g3_gate_en;
  logic        g3_clk;
  logic        g3_active;
  logic        g3_start;
  logic [30:0] g3_start_state;
  logic [4:0]  g3_bytes;
  logic        g3_rate_error;
  logic [15:0] g3_cm_base;
  logic [58:0] g4_ctx;
  logic [58:0] g5_ctx;
  logic [58:0] loop_ctx;
  logic [30:0] loop_start_state;
  logic [4:0]  loop_bytes;
  logic        loop_rate_error;

  assign g3_gate_en = g2_active | g3_active | rst;

  tse_clock_gate u_g3_gate (
    .clk         (clk),
    .enable      (g3_gate_en),
    .test_enable (scan_en),
    .gated_clk   (g3_clk)
  );

  tse_gen_loop u_loop (
    .ctx_g3       (g3_ctx),
    .ctx_g4       (g4_ctx),
    .ctx_g5       (g5_ctx),
    .ctx_mem      (g2_ctx_mem),
    .seed         (g2_seed),
    .sel_state    (g2_sel_state),
    .sel_acc      (g2_sel_acc),
    .sel_d        (g2_sel_d),
    .sel_d_next   (g2_sel_d_next),
    .sel_cn       (g2_sel_cn),
    .first        (g2_first),
    .frac         (g2_frac),
    .full         (g2_full),
    .r_prime      (g2_r_prime),
    .threshold    (g2_threshold),
    .wrap_add     (g2_wrap_add),
    .bytes_option (g2_bytes_option),
    .over_option  (g2_over_option),
    .ctx_next     (loop_ctx),
    .state_start  (loop_start_state),
    .bytes        (loop_bytes),
    .rate_error   (loop_rate_error)
  );

  always_ff @(posedge g3_clk) begin
    if (rst) begin
      g3_active <= 1'b0;
      g3_valid  <= 1'b0;
      g3_start  <= 1'b0;
    end else begin
      g3_active <= g2_active;
      g3_valid  <= g2_valid;
      g3_start  <= g2_start;
    end
  end

  always_ff @(posedge g3_clk) begin
    g3_ch          <= g2_ch;
    g3_ctx         <= loop_ctx;
    g3_start_state <= loop_start_state;
    g3_bytes       <= loop_bytes;
    g3_rate_error  <= loop_rate_error;
    g3_cm_base     <= g2_cm_base;
  end

  assign rate_error_set = g3_valid & g3_rate_error;

  // G4 sequence expansion

  logic         g4_gate_en;
  logic         g4_clk;
  logic         g4_active;
  logic         g4_start;
  logic [127:0] g4_seq;
  logic [4:0]   g4_bytes;
  logic [15:0]  g4_cm;
  logic [127:0] expand_seq;

  assign g4_gate_en = g3_active | g4_active | rst;

  tse_clock_gate u_g4_gate (
    .clk         (clk),
    .enable      (g4_gate_en),
    .test_enable (scan_en),
    .gated_clk   (g4_clk)
  );

  tse_prbs_expand u_expand (
    .state (g3_start_state),
    .seq   (expand_seq)
  );

  always_ff @(posedge g4_clk) begin
    if (rst) begin
      g4_active <= 1'b0;
      g4_valid  <= 1'b0;
      g4_start  <= 1'b0;
    end else begin
      g4_active <= g3_active;
      g4_valid  <= g3_valid;
      g4_start  <= g3_start;
    end
  end

  always_ff @(posedge g4_clk) begin
    g4_ch    <= g3_ch;
    g4_ctx   <= g3_ctx;
    g4_seq   <= expand_seq;
    g4_bytes <= g3_bytes;
    g4_cm    <= g3_cm_base + {15'd0, g3_ctx[42]};
  end

  // G5 byte packer

  logic         g5_gate_en;
  logic         g5_clk;
  logic         g5_active;
  logic         g5_valid;
  logic         g5_start;
  logic [6:0]   g5_ch;
  logic [127:0] g5_data;
  logic [15:0]  g5_cm;
  logic [127:0] packed_data;

  assign g5_gate_en = g4_active | g5_active | rst;

  tse_clock_gate u_g5_gate (
    .clk         (clk),
    .enable      (g5_gate_en),
    .test_enable (scan_en),
    .gated_clk   (g5_clk)
  );

  tse_byte_packer u_packer (
    .seq   (g4_seq),
    .bytes (g4_bytes),
    .data  (packed_data)
  );

  always_ff @(posedge g5_clk) begin
    if (rst) begin
      g5_active <= 1'b0;
      g5_valid  <= 1'b0;
      g5_start  <= 1'b0;
    end else begin
      g5_active <= g4_active;
      g5_valid  <= g4_valid;
      g5_start  <= g4_start;
    end
  end

  always_ff @(posedge g5_clk) begin
    g5_ch   <= g4_ch;
    g5_ctx  <= g4_ctx;
    g5_data <= packed_data;
    g5_cm   <= g4_cm;
  end

  // G6 output registers

  logic g6_gate_en;
  logic g6_clk;
  logic g6_active;

  assign g6_gate_en = g5_active | g6_active | rst;

  tse_clock_gate u_g6_gate (
    .clk         (clk),
    .enable      (g6_gate_en),
    .test_enable (scan_en),
    .gated_clk   (g6_clk)
  );

  always_ff @(posedge g6_clk) begin
    if (rst) begin
      g6_active       <= 1'b0;
      gen_valid       <= 1'b0;
      gen_frame_start <= 1'b0;
    end else begin
      g6_active       <= g5_active;
      gen_valid       <= g5_valid;
      gen_frame_start <= g5_start;
    end
  end

  // Drive zeros for idle words and through reset
  logic g5_send;

  assign g5_send = g5_valid & ~rst;

  always_ff @(posedge g6_clk) begin
    gen_data    <= g5_send ? g5_data : 128'd0;
    gen_channel <= g5_send ? g5_ch : 7'd0;
    gen_cm      <= g5_send ? g5_cm : 16'd0;
  end

endmodule
