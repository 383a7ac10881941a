// Payload byte packer

module tse_byte_packer (
  input  logic [127:0] seq,
  input  logic [4:0]   bytes,
  output logic [127:0] data
);

  // Send the inverted sequence in bytes below the count, stuff 0x00 above
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      data[127 - 8*b -: 8] = (5'(b) < bytes) ? ~seq[127 - 8*b -: 8] : 8'h00;
    end
  end

endmodule
