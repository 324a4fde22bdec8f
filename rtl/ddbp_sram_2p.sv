// Two-port 128x64 register-file SRAM with a bit-masked write port.
module ddbp_sram_2p (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // The macro returns X for a word read and written at one edge.
  always @(posedge clk) begin
    if (read_enable && write_enable) begin
      assert (read_address != write_address)
        else $error("ddbp_sram_2p: word %0d read and written in the same cycle", read_address);
    end
  end

endmodule
