// Slot calendar

module tse_calendar (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       advance,
  input  logic       swap,
  input  logic       wr_en,
  input  logic [6:0] wr_index,
  input  logic [7:0] wr_data,
  input  logic [6:0] slot,
  output logic [7:0] slot_entry,
  output logic [7:0] first_active,
  output logic [7:0] first_shadow,
  input  logic [6:0] rd_index,
  output logic [7:0] rd_shadow,
  output logic [7:0] rd_active
);

  localparam int SLOTS = 80;

  logic [SLOTS-1:0][7:0] bank_a;
  logic [SLOTS-1:0][7:0] bank_b;
  logic                  active_b;
  logic                  write_gate_en;
  logic                  write_clk;
  logic                  write_en;
  logic [6:0]            write_index;
  logic [7:0]            write_data;
  logic                  bank_gate_en;
  logic                  select_gate_en;
  logic                  bank_clk;
  logic                  select_clk;
  logic [7:0]            slot_a;
  logic [7:0]            slot_b;
  logic                  rd_in_range;

  // Register the shadow write, so that its decode starts from a flop
  assign write_gate_en = wr_en | write_en | rst;

  tse_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_gate_en),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_en <= 1'b0;
    end else begin
      write_en <= wr_en;
    end
  end

  always_ff @(posedge write_clk) begin
    write_index <= wr_index;
    write_data  <= wr_data;
  end

  // Gate the banks and the bank select
  assign bank_gate_en   = write_en | rst;
  assign select_gate_en = advance | rst;

  tse_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_gate_en),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  tse_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_gate_en),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  // Write the shadow bank, clear valid bits on reset
  always_ff @(posedge bank_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (rst) begin
        bank_a[i][7] <= 1'b0;
        bank_b[i][7] <= 1'b0;
      end else if (write_en && write_index == 7'(i)) begin
        if (active_b) begin
          bank_a[i] <= write_data;
        end else begin
          bank_b[i] <= write_data;
        end
      end
    end
  end

  // Exchange banks
  always_ff @(posedge select_clk) begin
    if (rst) begin
      active_b <= 1'b0;
    end else if (swap) begin
      active_b <= ~active_b;
    end
  end

  // Read the slot of the next word from both banks
  assign slot_a     = (slot < 7'(SLOTS)) ? bank_a[slot] : 8'd0;
  assign slot_b     = (slot < 7'(SLOTS)) ? bank_b[slot] : 8'd0;
  assign slot_entry = active_b ? slot_b : slot_a;

  // Read slot 0 of both banks for a frame start
  assign first_active = active_b ? bank_b[0] : bank_a[0];
  assign first_shadow = active_b ? bank_a[0] : bank_b[0];

  // Read for software
  assign rd_in_range = (rd_index < 7'(SLOTS));
  assign rd_active   = !rd_in_range ? 8'd0 : (active_b ? bank_b[rd_index] : bank_a[rd_index]);
  assign rd_shadow   = !rd_in_range ? 8'd0 : (active_b ? bank_a[rd_index] : bank_b[rd_index]);

endmodule
