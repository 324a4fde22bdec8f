// Counts the enabled cycles of each port of one SRAM wrapper after reset.
module port_share_monitor (
  input logic clk,
  input logic reset_n,
  input logic read_enable,
  input logic write_enable
);

  longint run_cycles = 0;
  longint read_cycles = 0;
  longint write_cycles = 0;
  bit     counting = 0;

  // The count opens at the first edge that samples the block's reset high,
  // and stays open through any later reset to the end of the run.
  always @(posedge clk) begin
    if (reset_n)
      counting = 1;
    if (counting) begin
      run_cycles++;
      if (read_enable)
        read_cycles++;
      if (write_enable)
        write_cycles++;
    end
  end

  final $display("PORT SHARE %m %0d %0d %0d", read_cycles, write_cycles, run_cycles);

endmodule

bind ddbp_sram_2p port_share_monitor monitor (
  .clk          (clk),
  .reset_n      (ddbp_tb.rst_n),
  .read_enable  (read_enable),
  .write_enable (write_enable)
);
