// PRBS31 sequence expansion

module tse_prbs_expand (
  input  logic [30:0]  state,
  output logic [127:0] seq
);

  // Return the state taps of every sequence bit x[0..158], x[i] = state[30-i] for i < 31
  function automatic logic [159*31-1:0] build_taps();
    logic [159*31-1:0] taps;
    taps = '0;
    for (int i = 0; i < 31; i++) begin
      taps[31*i + (30 - i)] = 1'b1;
    end
    for (int i = 31; i < 159; i++) begin
      taps[31*i +: 31] = taps[31*(i-31) +: 31] ^ taps[31*(i-28) +: 31];
    end
    return taps;
  endfunction

  localparam logic [159*31-1:0] TAPS = build_taps();

  // Reduce each of the next 128 bits to its own XOR tree
  always_comb begin
    for (int j = 0; j < 128; j++) begin
      seq[127 - j] = ^(state & TAPS[31*(31 + j) +: 31]);
    end
  end

endmodule
