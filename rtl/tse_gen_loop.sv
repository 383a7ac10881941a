// Generator context loop

module tse_gen_loop (
  input  logic [58:0] ctx_g3,
  input  logic [58:0] ctx_g4,
  input  logic [58:0] ctx_g5,
  input  logic [58:0] ctx_mem,
  input  logic [30:0] seed,
  input  logic [4:0]  sel_state,
  input  logic [3:0]  sel_acc,
  input  logic [3:0]  sel_d,
  input  logic [3:0]  sel_d_next,
  input  logic [3:0]  sel_cn,
  input  logic        first,
  input  logic [15:0] frac,
  input  logic [1:0]  full,
  input  logic [19:0] r_prime,
  input  logic [21:0] threshold,
  input  logic [19:0] wrap_add,
  input  logic [14:0] bytes_option,
  input  logic [2:0]  over_option,
  output logic [58:0] ctx_next,
  output logic [30:0] state_start,
  output logic [4:0]  bytes,
  output logic        rate_error
);

  logic [3:0][58:0]  source;
  logic [9:0]        acc_start;
  logic              d_word;
  logic              d_next_base;
  logic [15:0]       cn_base;
  logic [3:0][16:0]  cn_step;
  logic [16:0]       cn_sum;
  logic              d_next_word;
  logic [15:0]       cn_word;
  logic [1:0]        reach;
  logic              carry;
  logic              full_word;
  logic [3:0][9:0]   acc_option;
  logic [9:0]        acc_next;
  logic [17*31-1:0]  jumps;
  logic [2:0][16:0]  hot;
  logic [2:0][30:0]  jump_option;
  logic [30:0]       state_next;

  assign source[0] = ctx_g3;
  assign source[1] = ctx_g4;
  assign source[2] = ctx_g5;
  assign source[3] = ctx_mem;

  // Bypass each field with its own one-hot select
  always_comb begin
    state_start = {31{sel_state[4]}} & seed;
    acc_start   = '0;
    d_word      = 1'b0;
    d_next_base = 1'b0;
    cn_base     = '0;
    for (int k = 0; k < 4; k++) begin
      state_start = state_start | ({31{sel_state[k]}} & source[k][30:0]);
      acc_start   = acc_start | ({10{sel_acc[k]}} & source[k][40:31]);
      d_word      = d_word | (sel_d[k] & source[k][41]) | (sel_d_next[k] & source[k][42]);
      d_next_base = d_next_base | (sel_cn[k] & source[k][42]);
      cn_base     = cn_base | ({16{sel_cn[k]}} & source[k][58:43]);
    end
  end

  // Step the Cn accumulator at the first word, adding before the bypass to keep the adder off the select path
  always_comb begin
    cn_sum = {17{~|sel_cn}} & {1'b0, frac};
    for (int k = 0; k < 4; k++) begin
      cn_step[k] = {1'b0, source[k][58:43]} + {1'b0, frac};
      cn_sum     = cn_sum | ({17{sel_cn[k]}} & cn_step[k]);
    end
  end

  assign d_next_word = first ? cn_sum[16] : d_next_base;
  assign cn_word     = first ? cn_sum[15:0] : cn_base;

  // Compare the accumulator against W - r' for both values of d
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      reach[k] = threshold[11*k + 10] | (acc_start >= threshold[11*k +: 10]);
    end
  end

  assign carry     = d_word ? reach[1] : reach[0];
  assign full_word = d_word ? full[1] : full[0];

  // Form all four accumulator results beside the compare
  assign acc_option[0] = acc_start + r_prime[9:0];
  assign acc_option[1] = acc_start + r_prime[19:10];
  assign acc_option[2] = acc_start + wrap_add[9:0];
  assign acc_option[3] = acc_start + wrap_add[19:10];
  assign acc_next      = acc_option[{carry, d_word}];

  // Jump by every byte count from the bypassed state
  tse_prbs_jump u_jump (
    .state (state_start),
    .jumps (jumps)
  );

  // Select the jumps for q, q + 1 and q + 2 bytes
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      hot[k]         = 17'd1 << bytes_option[5*k +: 5];
      jump_option[k] = '0;
      for (int n = 0; n < 17; n++) begin
        jump_option[k] = jump_option[k] | ({31{hot[k][n]}} & jumps[31*n +: 31]);
      end
    end
  end

  // Let the carry make the last choice
  always_comb begin
    if (carry) begin
      state_next = full_word ? jump_option[2] : jump_option[1];
      bytes      = full_word ? bytes_option[14:10] : bytes_option[9:5];
      rate_error = full_word ? over_option[2] : over_option[1];
    end else begin
      state_next = full_word ? jump_option[1] : jump_option[0];
      bytes      = full_word ? bytes_option[9:5] : bytes_option[4:0];
      rate_error = full_word ? over_option[1] : over_option[0];
    end
  end

  assign ctx_next = {cn_word, d_next_word, d_word, acc_next, state_next};

endmodule
