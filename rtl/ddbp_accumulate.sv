// Open voxel sum, handed on with its closing segment when the voxel closes.
module ddbp_accumulate (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               start,
  input  logic signed [24:0] contribution,
  input  logic               close,
  input  logic [8:0]         location,
  output logic               update_valid,
  output logic [31:0]        update_value,
  output logic [8:0]         update_location
);

  logic [31:0] open_sum;
  logic [31:0] sum;

  assign sum = open_sum + {{7{contribution[24]}}, contribution};

  always_ff @(posedge clk) begin
    if (!reset_n || start || close) begin
      open_sum <= 32'd0;
    end else begin
      open_sum <= sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= close;
    end
    update_value <= sum;
    update_location <= location;
  end

endmodule
