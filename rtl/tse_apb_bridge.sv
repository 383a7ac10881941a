// APB to core bridge

module tse_apb_bridge #(
  parameter int LANES = 4
) (
  input                  pclk,
  input                  apb_rst_pclk,
  input                  core_rst_pclk,
  input                  clk,
  input                  apb_rst_clk,
  input                  core_rst_clk,
  input                  scan_en,
  input                  start,
  input  [15:0]          start_addr,
  input                  start_write,
  input  [31:0]          start_wdata,
  output                 idle,
  output                 done,
  output [31:0]          done_rdata,
  output                 done_err,
  output [LANES-1:0]     reg_req,
  output                 reg_write,
  output [13:0]          reg_addr,
  output [31:0]          reg_wdata,
  input  [LANES-1:0]     reg_ack,
  input  [32*LANES-1:0]  reg_rdata,
  input  [LANES-1:0]     reg_err
);

  // ---------------------------------------------------------------
  // APB half
  // ---------------------------------------------------------------

  wire apb_half_rst = apb_rst_pclk | core_rst_pclk;

  logic        req;
  logic        req_tag;
  logic [15:0] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        ack_seen;
  logic        ack;
  logic        ack_tag;
  logic        ack_tag_seen;
  logic [31:0] ack_rdata;
  logic        ack_err;

  tse_sync #(.WIDTH(2)) u_ack_sync (
    .clk(pclk),
    .d({ack, ack_tag}),
    .q({ack_seen, ack_tag_seen})
  );

  // Raise a request only once the last acknowledge has fallen.
  assign idle = ~req & ~ack_seen & ~apb_half_rst;
  assign done = req & ack_seen & (ack_tag_seen == req_tag);
  assign done_rdata = ack_rdata;
  assign done_err = ack_err;

  // Toggle the tag as the request falls, so that it is stable long before the next rise.
  always_ff @(posedge pclk) begin
    if (apb_half_rst) begin
      req <= 1'b0;
      req_tag <= 1'b0;
    end else if (done) begin
      req <= 1'b0;
      req_tag <= ~req_tag;
    end else if (start & idle) begin
      req <= 1'b1;
    end
  end

  wire hold_clk;
  tse_clock_gate u_gate_hold (.clk(pclk), .enable(start | apb_half_rst), .test_enable(scan_en), .gated_clk(hold_clk));

  always_ff @(posedge hold_clk) begin
    hold_addr <= start_addr;
    hold_write <= start_write;
    hold_wdata <= start_wdata;
  end

  // ---------------------------------------------------------------
  // Core half
  // ---------------------------------------------------------------

  wire core_half_rst = core_rst_clk | apb_rst_clk;

  logic             req_seen;
  logic             req_tag_seen;
  logic             executing;
  logic             lane_busy;
  logic [1:0]       lane_q;
  logic [LANES-1:0] lane_req;
  logic             write_q;
  logic [13:0]      addr_q;
  logic [31:0]      wdata_q;

  tse_sync #(.WIDTH(2)) u_req_sync (
    .clk(clk),
    .d({req, req_tag}),
    .q({req_seen, req_tag_seen})
  );

  // Execute each request once, and only after the lane answered the last one.
  wire execute = req_seen & ~ack & ~executing & ~lane_busy & ~core_half_rst;

  // Select the lane of the request and its answer
  wire [1:0] lane_sel = hold_addr[15:14];

  logic [LANES-1:0] lane_start;
  logic             lane_ack;
  logic             lane_err;
  logic [31:0]      lane_rdata;

  always_comb begin
    lane_start = '0;
    lane_ack = 1'b0;
    lane_err = 1'b0;
    lane_rdata = 32'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_start[lane] = execute & (lane_sel == 2'(lane));
      if (lane_q == 2'(lane)) begin
        lane_ack = reg_ack[lane];
        lane_err = reg_err[lane];
        lane_rdata = reg_rdata[32*lane +: 32];
      end
    end
  end

  // Answer only the request that is still raised with the tag it was executed under.
  wire answer = executing & lane_ack & req_seen & (req_tag_seen == ack_tag);

  always_ff @(posedge clk) begin
    if (core_half_rst) begin
      ack <= 1'b0;
      ack_tag <= 1'b0;
      executing <= 1'b0;
    end else begin
      if (execute) begin
        ack_tag <= req_tag_seen;
      end

      if (execute) begin
        executing <= 1'b1;
      end else if (lane_ack) begin
        executing <= 1'b0;
      end

      if (answer) begin
        ack <= 1'b1;
      end else if (~req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // Either reset clears this flag, because the lanes abandon a waiting access on an APB reset too.
  always_ff @(posedge clk) begin
    if (core_half_rst) begin
      lane_busy <= 1'b0;
      lane_req <= '0;
    end else begin
      lane_req <= lane_start;
      if (execute) begin
        lane_busy <= 1'b1;
      end else if (lane_ack) begin
        lane_busy <= 1'b0;
      end
    end
  end

  // Request fields, taken from the APB half while its request is raised
  wire request_clk;
  tse_clock_gate u_gate_request (.clk(clk), .enable(execute | core_rst_clk), .test_enable(scan_en), .gated_clk(request_clk));

  always_ff @(posedge request_clk) begin
    lane_q <= lane_sel;
    write_q <= hold_write;
    addr_q <= hold_addr[13:0];
    wdata_q <= hold_wdata;
  end

  // Response, held from the acknowledge until the next answer
  // The gate is not forced on in reset as the others are. These registers have no reset, and the APB half can still
  // take the answer in the cycles before it sees a core reset.
  wire response_clk;
  tse_clock_gate u_gate_response (.clk(clk), .enable(answer), .test_enable(scan_en), .gated_clk(response_clk));

  always_ff @(posedge response_clk) begin
    ack_rdata <= lane_rdata;
    ack_err <= lane_err;
  end

  assign reg_req = lane_req;
  assign reg_write = write_q;
  assign reg_addr = addr_q;
  assign reg_wdata = wdata_q;

endmodule
