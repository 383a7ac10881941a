// GMP word step

module tse_gmp_step (
  input  logic [9:0] acc,
  input  logic [9:0] words,
  input  logic [4:0] q,
  input  logic [9:0] r,
  input  logic       d,
  output logic [4:0] q_prime,
  output logic       carry,
  output logic [9:0] acc_next
);

  logic [10:0] r_sum;
  logic        r_full;
  logic [9:0]  r_prime;
  logic [10:0] sum;
  logic [11:0] diff;

  // Fold the frame adjustment into r and q
  assign r_sum   = {1'b0, r} + {10'd0, d};
  assign r_full  = (r_sum == {1'b0, words});
  assign r_prime = r_full ? 10'd0 : r_sum[9:0];
  // Hold q at 31 so that q' + carry still reads as above 16 bytes
  assign q_prime = (r_full & (q != 5'd31)) ? (q + 5'd1) : q;

  // Accumulate and compare against W
  assign sum      = {1'b0, acc} + {1'b0, r_prime};
  assign diff     = {1'b0, sum} - {2'b00, words};
  assign carry    = ~diff[11];
  assign acc_next = carry ? diff[9:0] : sum[9:0];

endmodule
