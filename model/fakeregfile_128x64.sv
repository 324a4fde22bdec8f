// Behavioural model of the fakeregfile_128x64 two-port register file, for simulation only.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];

  // Edge bookkeeping for collisions. Whichever port runs second at a shared
  // edge sees the other's record and overrides the read data with X. The
  // records use blocking assignments so that the second port sees them in the
  // same time step, and real time so that no timescale rounds two edges together.
  realtime    read_time;
  realtime    write_time;
  logic       read_seen;
  logic       write_seen;
  logic [6:0] read_word;
  logic [6:0] write_word;

  initial begin
    read_seen = 1'b0;
    write_seen = 1'b0;
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time = $realtime;
      write_word = waddr_in;
      write_seen = 1'b1;
      if (read_seen && read_time == $realtime && read_word == waddr_in) begin
        rdata_out <= 'x;
      end
    end
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      read_time = $realtime;
      read_word = raddr_in;
      read_seen = 1'b1;
      if (write_seen && write_time == $realtime && write_word == raddr_in) begin
        rdata_out <= 'x;
      end
    end
  end

endmodule
