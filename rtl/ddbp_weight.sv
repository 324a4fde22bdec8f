// Overlap weighting in four stages, two multiplies each split over two cycles.
module ddbp_weight (
  input  logic               clk,
  input  logic               reset_n,
  input  logic [15:0]        length,
  input  logic [23:0]        inverse,
  input  logic signed [15:0] sample,
  input  logic               contributes,
  input  logic               close,
  input  logic [8:0]         location,
  output logic signed [24:0] contribution,
  output logic               close_out,
  output logic [8:0]         location_out,
  output logic               closing        // a close in any stage
);

  logic [2:0]      contributes_stage;
  logic [3:0]      close_stage;
  logic [2:0][8:0] location_stage;

  // FRACTION, PARTIAL PRODUCTS
  logic [27:0]        product_low;
  logic [27:0]        product_high;
  logic signed [15:0] sample_1;

  always_ff @(posedge clk) begin
    product_low <= length * inverse[11:0];
    product_high <= length * inverse[23:12];
    sample_1 <= sample;
  end

  // FRACTION, ROUND AND SATURATE
  logic [39:0]        product;
  logic [15:0]        fraction;
  logic signed [15:0] sample_2;

  assign product = {product_high, 12'd0} + {12'd0, product_low} + 40'd512;

  always_ff @(posedge clk) begin
    if (|product[39:26]) begin
      fraction <= 16'hffff;
    end else begin
      fraction <= product[25:10];
    end
    sample_2 <= sample_1;
  end

  // CONTRIBUTION, PARTIAL PRODUCTS
  logic [23:0]        partial_low;
  logic signed [24:0] partial_high;

  always_ff @(posedge clk) begin
    partial_low <= fraction * sample_2[7:0];
    partial_high <= $signed({1'b0, fraction}) * $signed(sample_2[15:8]);
  end

  // CONTRIBUTION, ROUND
  logic signed [32:0] scaled;

  assign scaled = {partial_high, 8'd0} + $signed({9'd0, partial_low}) + 33'sd64;

  // Zero is forced after the multiplies so that stale row values in their
  // operands never reach the open sum.
  always_ff @(posedge clk) begin
    if (contributes_stage[2]) begin
      contribution <= scaled[31:7];
    end else begin
      contribution <= 25'sd0;
    end
  end

  // SIDEBAND
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      contributes_stage <= 3'd0;
      close_stage <= 4'd0;
    end else begin
      contributes_stage <= {contributes_stage[1:0], contributes};
      close_stage <= {close_stage[2:0], close};
    end
    location_stage <= {location_stage[1:0], location};
    location_out <= location_stage[2];
  end

  assign close_out = close_stage[3];
  assign closing = |close_stage;

endmodule
