// Checker error counters

module tse_err_counter (
  input         clk,
  input         rst,
  input         scan_en,
  input         word_valid,
  input  [6:0]  word_channel,
  input  [7:0]  word_bits,
  input         rd_req,
  input         rd_clear,
  input  [6:0]  rd_channel,
  input         rd_abort,
  output        rd_ack,
  output [63:0] rd_data,
  output        sweep_busy
);

  logic        sweep_active;
  logic [6:0]  sweep_index;

  logic        request_issued;
  logic        request_live;

  logic        k0_valid;
  logic        k0_read;
  logic        k0_clear;
  logic [6:0]  k0_channel;
  logic [7:0]  k0_bits;

  logic        k1_valid;
  logic        k1_read;
  logic        k1_clear;
  logic        k1_from_k3;
  logic        k1_from_k4;
  logic [6:0]  k1_channel;
  logic [7:0]  k1_bits;

  logic        k2_valid;
  logic        k2_read;
  logic        k2_clear;
  logic        k2_bypass;
  logic [6:0]  k2_channel;
  logic [7:0]  k2_bits;
  logic [63:0] k2_entry;

  logic        k3_valid;
  logic        k3_read;
  logic [6:0]  k3_channel;
  logic [63:0] k3_value;
  logic [63:0] k3_sum;

  logic        k4_valid;
  logic [63:0] k4_value;

  logic [63:0] mem_rd_data;

  // clear sweep after reset
  wire sweep_clk;
  tse_clock_gate u_gate_sweep (.clk(clk), .enable(sweep_active | rst), .test_enable(scan_en), .gated_clk(sweep_clk));

  always_ff @(posedge sweep_clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_index <= 7'd0;
    end else begin
      sweep_index <= sweep_index + 7'd1;
      if (sweep_index == 7'd127) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign sweep_busy = sweep_active;

  // pick the operation for K0
  wire software_ready = rd_req & ~request_issued & ~sweep_active & ~rd_abort;
  wire software_merge = word_valid & software_ready & (rd_channel == word_channel);
  wire software_alone = ~word_valid & software_ready;
  wire software_take = software_merge | software_alone;
  wire k0_valid_next = word_valid | software_alone;

  // software request state
  wire request_clk;
  tse_clock_gate u_gate_request (.clk(clk), .enable(rd_req | request_issued | request_live | rst), .test_enable(scan_en), .gated_clk(request_clk));

  always_ff @(posedge request_clk) begin
    if (rst) begin
      request_issued <= 1'b0;
      request_live <= 1'b0;
    end else if (rd_abort) begin
      request_issued <= 1'b0;
      request_live <= 1'b0;
    end else if (software_take) begin
      request_issued <= 1'b1;
      request_live <= 1'b1;
    end else if (rd_ack) begin
      request_issued <= 1'b0;
      request_live <= 1'b0;
    end
  end

  // K0 request register
  wire k0_clk;
  tse_clock_gate u_gate_k0 (.clk(clk), .enable(k0_valid_next | k0_valid | rst), .test_enable(scan_en), .gated_clk(k0_clk));

  always_ff @(posedge k0_clk) begin
    if (rst) begin
      k0_valid <= 1'b0;
      k0_read <= 1'b0;
      k0_clear <= 1'b0;
    end else begin
      k0_valid <= k0_valid_next;
      k0_read <= software_take;
      k0_clear <= software_take & rd_clear;
    end
  end

  always_ff @(posedge k0_clk) begin
    k0_channel <= word_valid ? word_channel : rd_channel;
    k0_bits <= word_valid ? word_bits : 8'd0;
  end

  // counter memory
  // Skip the read when K3 writes the same entry at this edge, because the macro gives no data then and K4 supplies the value.
  wire mem_rd_en = k0_valid & ~(k3_valid & (k3_channel == k0_channel));
  wire mem_wr_en = k3_valid | sweep_active;
  wire [6:0] mem_wr_addr = k3_valid ? k3_channel : sweep_index;
  wire [63:0] mem_wr_data = k3_valid ? k3_value : 64'd0;

  tse_ram_2p_128x64 u_counters (
    .clk(clk),
    .rd_en(mem_rd_en),
    .rd_addr(k0_channel),
    .rd_data(mem_rd_data),
    .wr_en(mem_wr_en),
    .wr_addr(mem_wr_addr),
    .wr_data(mem_wr_data)
  );

  // K1 read stage
  wire k1_clk;
  tse_clock_gate u_gate_k1 (.clk(clk), .enable(k0_valid | k1_valid | rst), .test_enable(scan_en), .gated_clk(k1_clk));

  always_ff @(posedge k1_clk) begin
    if (rst) begin
      k1_valid <= 1'b0;
      k1_read <= 1'b0;
      k1_clear <= 1'b0;
      k1_from_k3 <= 1'b0;
      k1_from_k4 <= 1'b0;
    end else begin
      k1_valid <= k0_valid;
      k1_read <= k0_read;
      k1_clear <= k0_clear;
      k1_from_k3 <= k0_valid & k2_valid & (k0_channel == k2_channel);
      k1_from_k4 <= k0_valid & k3_valid & (k0_channel == k3_channel);
    end
  end

  always_ff @(posedge k1_clk) begin
    k1_channel <= k0_channel;
    k1_bits <= k0_bits;
  end

  // Values of two and three operations ahead are taken before the add, so the add keeps one bypass level.
  logic [63:0] k1_entry;
  always_comb begin
    if (k1_from_k3) begin
      k1_entry = k3_value;
    end else if (k1_from_k4) begin
      k1_entry = k4_value;
    end else begin
      k1_entry = mem_rd_data;
    end
  end

  // K2 entry register and bypass select
  wire k2_clk;
  tse_clock_gate u_gate_k2 (.clk(clk), .enable(k1_valid | k2_valid | rst), .test_enable(scan_en), .gated_clk(k2_clk));

  always_ff @(posedge k2_clk) begin
    if (rst) begin
      k2_valid <= 1'b0;
      k2_read <= 1'b0;
      k2_clear <= 1'b0;
      k2_bypass <= 1'b0;
    end else begin
      k2_valid <= k1_valid;
      k2_read <= k1_read;
      k2_clear <= k1_clear;
      k2_bypass <= k1_valid & k2_valid & (k1_channel == k2_channel);
    end
  end

  always_ff @(posedge k2_clk) begin
    k2_channel <= k1_channel;
    k2_bits <= k1_bits;
    k2_entry <= k1_entry;
  end

  // add the word to the newest copy of the entry
  wire [63:0] entry_current = k2_bypass ? k3_value : k2_entry;

  wire [63:0] entry_sum = entry_current + {56'd0, k2_bits};

  // K3 result register, written back at the next edge
  wire k3_clk;
  tse_clock_gate u_gate_k3 (.clk(clk), .enable(k2_valid | k3_valid | rst), .test_enable(scan_en), .gated_clk(k3_clk));

  always_ff @(posedge k3_clk) begin
    if (rst) begin
      k3_valid <= 1'b0;
      k3_read <= 1'b0;
    end else begin
      k3_valid <= k2_valid;
      k3_read <= k2_read;
    end
  end

  always_ff @(posedge k3_clk) begin
    k3_channel <= k2_channel;
    k3_value <= k2_clear ? 64'd0 : entry_sum;
    k3_sum <= entry_sum;
  end

  assign rd_ack = k3_read & request_live;
  assign rd_data = k3_sum;

  // K4 copy for the bypass
  wire k4_clk;
  tse_clock_gate u_gate_k4 (.clk(clk), .enable(k3_valid | k4_valid | rst), .test_enable(scan_en), .gated_clk(k4_clk));

  always_ff @(posedge k4_clk) begin
    if (rst) begin
      k4_valid <= 1'b0;
    end else begin
      k4_valid <= k3_valid;
    end
  end

  always_ff @(posedge k4_clk) begin
    k4_value <= k3_value;
  end

endmodule
