// Lite clock and the reset pipelines of the block.
module ddbp_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic lite_phase,
  input  logic s_axil_aresetn,
  input  logic scan_en,
  output logic lite_clk,
  output logic lite_edge,      // the next core edge is also a lite edge
  output logic core_reset_n,   // rst_n after the entry register
  output logic tile_reset_n,   // second stage, to every tile
  output logic lite_reset_n    // s_axil_aresetn after its entry register
);

  // LITE CLOCK
  // The phase register has no reset because the lite clock must keep
  // running through both resets.
  always_ff @(posedge clk) begin
    lite_edge <= lite_phase;
  end

  ddbp_clock_gate u_lite_gate (
    .clk         (clk),
    .enable      (lite_edge),
    .test_enable (scan_en),
    .gated_clk   (lite_clk)
  );

  // CORE RESET
  always_ff @(posedge clk) begin
    core_reset_n <= rst_n;
    tile_reset_n <= core_reset_n;
  end

  // LITE RESET
  always_ff @(posedge lite_clk) begin
    lite_reset_n <= s_axil_aresetn;
  end

endmodule
