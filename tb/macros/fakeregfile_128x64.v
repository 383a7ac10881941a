// Register file model, 128 x 64, one read and one write port

module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // Read, held while not enabled; a write to the same address makes it unknown
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

  // Preload, for runs that start from values no traffic reaches.
  // +regfile_preload=TEXT:FILE selects the instances whose path contains TEXT. Each time such an
  // instance has been written with zeros at every address in order, as a clearing sweep does, it
  // takes the entries of FILE, given as lines "@address value" in hex.
  reg        preload_on;
  reg        preload_valid [0:127];
  reg [63:0] preload_value [0:127];
  reg [7:0]  sweep_next;

  initial begin : read_preload
    string setting;
    string text;
    string path;
    string line;
    string name;
    integer split;
    integer fd;
    integer address;
    reg [63:0] value;
    preload_on = 1'b0;
    for (address = 0; address < 128; address = address + 1)
      preload_valid[address] = 1'b0;
    if ($value$plusargs("regfile_preload=%s", setting)) begin
      split = -1;
      for (integer i = 0; i < setting.len(); i = i + 1)
        if (split < 0 && setting[i] == ":")
          split = i;
      text = (split > 0) ? setting.substr(0, split - 1) : "";
      path = (split > 0) ? setting.substr(split + 1, setting.len() - 1) : setting;
      name = $sformatf("%m");
      for (integer i = 0; i + text.len() <= name.len(); i = i + 1)
        if (text.len() > 0 && name.substr(i, i + text.len() - 1) == text)
          preload_on = 1'b1;
    end
    if (preload_on) begin
      fd = $fopen(path, "r");
      if (fd == 0) begin
        $display("ERROR: %m cannot open the preload file %s", path);
        preload_on = 1'b0;
      end else begin
        while (!$feof(fd)) begin
          line = "";
          if ($fgets(line, fd) == 0)
            break;
          if ($sscanf(line, "@%h %h", address, value) == 2 && address >= 0 && address < 128) begin
            preload_valid[address] = 1'b1;
            preload_value[address] = value;
          end
        end
        $fclose(fd);
      end
    end
  end

  // Write under the bit mask
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
    if (preload_on && wen_in) begin
      if (wdata_in === 64'd0 && waddr_in == 7'd0) begin
        sweep_next <= 8'd1;
      end else if (wdata_in === 64'd0 && {1'b0, waddr_in} == sweep_next) begin
        sweep_next <= (waddr_in == 7'd127) ? 8'd0 : sweep_next + 8'd1;
        if (waddr_in == 7'd127) begin
          for (integer i = 0; i < 128; i = i + 1)
            if (preload_valid[i])
              mem[i] <= preload_value[i];
        end
      end else begin
        sweep_next <= 8'd0;
      end
    end
  end

endmodule
