// Checker event ring

module tse_err_ring (
  input         clk,
  input         rst,
  input         scan_en,
  input         event_valid,
  input  [63:0] event_data,
  input         freeze,
  input         clear,
  input         rd_req,
  input  [7:0]  rd_index,
  input         rd_abort,
  output        rd_ack,
  output [63:0] rd_data,
  output [7:0]  ptr,
  output        wrapped,
  output [15:0] dropped
);

  logic [7:0]  write_ptr;
  logic        wrap_flag;
  logic [15:0] drop_count;

  logic        write_valid;
  logic [7:0]  write_addr;
  logic [63:0] write_data;

  logic        request_issued;
  logic        read_pending;
  logic        read_ack;
  logic [63:0] read_data;

  logic [63:0] mem_rd_data;

  // pointer, wrap flag and dropped count
  wire event_write = event_valid & ~freeze;
  wire event_drop = event_valid & freeze;

  wire pointer_clk;
  tse_clock_gate u_gate_pointer (.clk(clk), .enable(event_valid | clear | rst), .test_enable(scan_en), .gated_clk(pointer_clk));

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      write_ptr <= 8'd0;
      wrap_flag <= 1'b0;
      drop_count <= 16'd0;
    end else begin
      if (event_write) begin
        write_ptr <= write_ptr + 8'd1;
      end
      if (event_write & (write_ptr == 8'd255)) begin
        wrap_flag <= 1'b1;
      end else if (clear) begin
        wrap_flag <= 1'b0;
      end
      if (clear) begin
        drop_count <= {15'd0, event_drop};
      end else begin
        drop_count <= drop_count + {15'd0, event_drop & ~&drop_count};
      end
    end
  end

  assign ptr = write_ptr;
  assign wrapped = wrap_flag;
  assign dropped = drop_count;

  // write register beside the macro
  wire write_clk;
  tse_clock_gate u_gate_write (.clk(clk), .enable(event_valid | write_valid | rst), .test_enable(scan_en), .gated_clk(write_clk));

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= event_write;
    end
  end

  always_ff @(posedge write_clk) begin
    write_addr <= write_ptr;
    write_data <= event_data;
  end

  // software read in an edge without an event write
  wire read_issue = rd_req & ~request_issued & ~rd_abort & ~write_valid;

  wire request_clk;
  tse_clock_gate u_gate_request (.clk(clk), .enable(rd_req | request_issued | read_pending | read_ack | rst), .test_enable(scan_en), .gated_clk(request_clk));

  always_ff @(posedge request_clk) begin
    if (rst) begin
      request_issued <= 1'b0;
      read_pending <= 1'b0;
      read_ack <= 1'b0;
    end else begin
      read_pending <= read_issue;
      read_ack <= read_pending & ~rd_abort;
      if (rd_abort | read_ack) begin
        request_issued <= 1'b0;
      end else if (read_issue) begin
        request_issued <= 1'b1;
      end
    end
  end

  wire read_data_clk;
  tse_clock_gate u_gate_read_data (.clk(clk), .enable(read_pending | rst), .test_enable(scan_en), .gated_clk(read_data_clk));

  always_ff @(posedge read_data_clk) begin
    read_data <= mem_rd_data;
  end

  assign rd_ack = read_ack;
  assign rd_data = read_data;

  // ring memory
  wire mem_en = write_valid | read_issue;
  wire [7:0] mem_addr = write_valid ? write_addr : rd_index;

  tse_ram_1p_256x64 u_ring (
    .clk(clk),
    .en(mem_en),
    .we(write_valid),
    .addr(mem_addr),
    .wdata(write_data),
    .rdata(mem_rd_data)
  );

endmodule
