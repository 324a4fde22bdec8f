// Two-port 128x64 register-file SRAM with a bit-masked write port and a clock gate on each port.
module ddbp_sram_2p (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // PORT CLOCK GATES
  // Each gate is enabled by the net that also drives its port's enable pin,
  // so a port is clocked exactly at the edges where it reads or writes.
  logic read_clk;
  logic write_clk;

  ddbp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  ddbp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // A port clock edge must come with the port's enable, or in shift. The
  // function cannot show a gate that is held open, so these catch it.
  always @(posedge read_clk) begin
    assert (read_enable || scan_en)
      else $error("ddbp_sram_2p: read port clocked with its enable low");
  end

  always @(posedge write_clk) begin
    assert (write_enable || scan_en)
      else $error("ddbp_sram_2p: write port clocked with its enable low");
  end

  // The macro returns X for a word read and written at one edge.
  always @(posedge clk) begin
    if (read_enable && write_enable) begin
      assert (read_address != write_address)
        else $error("ddbp_sram_2p: word %0d read and written in the same cycle", read_address);
    end
  end

endmodule
