// Popcount of sixteen bits

module tse_popcount (
  input  [15:0] bits,
  output [4:0]  count
);

  logic [1:0] pair [8];
  logic [2:0] quad [4];
  logic [3:0] octet [2];

  // add neighbours level by level
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octet[i] = {1'b0, quad[2*i]} + {1'b0, quad[2*i+1]};
    end
  end

  assign count = {1'b0, octet[0]} + {1'b0, octet[1]};

endmodule
