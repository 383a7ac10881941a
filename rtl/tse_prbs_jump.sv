// PRBS31 byte jumps

module tse_prbs_jump (
  input  logic [30:0]       state,
  output logic [17*31-1:0]  jumps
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

  // Form the state after 8*k steps, bit 30-i of it being x[8*k+i]
  always_comb begin
    for (int k = 0; k < 17; k++) begin
      for (int i = 0; i < 31; i++) begin
        jumps[31*k + (30 - i)] = ^(state & TAPS[31*(8*k + i) +: 31]);
      end
    end
  end

endmodule
