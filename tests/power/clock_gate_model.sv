// Behavioural model of the kit's ICGx1_ASAP7_75t_L for the RTL bench.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_q;

  always_latch begin
    if (!CLK)
      open_q = ENA || SE;
  end

  assign GCLK = CLK && open_q;

endmodule
