// Segment length, open cell sample and bank location of each merge step.
module ddbp_overlap (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             start,
  input  logic [3:0][23:0] row_inverse,   // next-view rows
  input  logic [3:0]       row_reverse,
  input  logic [15:0]      step_position,
  input  logic             step_detector,
  input  logic [15:0]      step_sample,
  input  logic             step_contributes,
  input  logic             step_close,
  input  logic [6:0]       step_voxel,
  input  logic [1:0]       step_row,
  output logic [15:0]      length,
  output logic [15:0]      sample,
  output logic [23:0]      inverse,
  output logic             contributes,
  output logic             close,
  output logic [8:0]       location       // bank, word, half
);

  logic [3:0][23:0] current_inverse;
  logic [3:0]       current_reverse;
  logic [15:0]      previous_position;
  logic [15:0]      open_sample;

  always_ff @(posedge clk) begin
    if (start) begin
      current_inverse <= row_inverse;
      current_reverse <= row_reverse;
    end
  end

  // SEGMENT
  always_ff @(posedge clk) begin
    previous_position <= step_position;
    if (step_detector) begin
      open_sample <= step_sample;
    end
  end

  always_ff @(posedge clk) begin
    length <= step_position - previous_position;
    sample <= open_sample;
    inverse <= current_inverse[step_row];
  end

  // BANK LOCATION
  logic [6:0] voxel;

  assign voxel = current_reverse[step_row] ? ~step_voxel : step_voxel;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      contributes <= 1'b0;
      close <= 1'b0;
    end else begin
      contributes <= step_contributes;
      close <= step_close;
    end
    location <= {step_row, voxel};
  end

endmodule
