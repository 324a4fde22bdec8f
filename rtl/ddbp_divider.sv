// Radix-4 divider for the inverse width floor(2^33 / divisor).
module ddbp_divider (
  input  logic        clk,
  input  logic        clear,
  input  logic        load,
  input  logic [19:0] divisor,      // at least 2^10
  output logic        busy,
  output logic        finishing,    // quotient is complete and is taken at the next edge
  output logic [23:0] quotient,
  output logic [19:0] divisor_held
);

  localparam int DIGITS = 12;

  logic [3:0]  digit_count;
  logic [19:0] remainder;
  logic [21:0] divisor_triple;
  logic [21:0] shifted;
  logic [22:0] less_one;
  logic [22:0] less_two;
  logic [22:0] less_three;
  logic [1:0]  digit;
  logic [19:0] remainder_next;

  assign finishing = busy && digit_count == 4'(DIGITS);

  // CONTROL
  always_ff @(posedge clk) begin
    if (clear) begin
      busy <= 1'b0;
    end else if (load) begin
      busy <= 1'b1;
    end else if (finishing) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      digit_count <= 4'd0;
    end else if (busy && !finishing) begin
      digit_count <= digit_count + 4'd1;
    end
  end

  // DIGIT STEP
  // The quotient is below 2^24, so the long division starts with the
  // remainder 2^33 / 2^24 and then takes two zero dividend bits a cycle.
  assign shifted = {remainder, 2'b00};
  assign less_one = {1'b0, shifted} - {3'b000, divisor_held};
  assign less_two = {1'b0, shifted} - {2'b00, divisor_held, 1'b0};
  assign less_three = {1'b0, shifted} - {1'b0, divisor_triple};

  always_comb begin
    if (!less_three[22]) begin
      digit = 2'd3;
      remainder_next = less_three[19:0];
    end else if (!less_two[22]) begin
      digit = 2'd2;
      remainder_next = less_two[19:0];
    end else if (!less_one[22]) begin
      digit = 2'd1;
      remainder_next = less_one[19:0];
    end else begin
      digit = 2'd0;
      remainder_next = shifted[19:0];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= 20'd512;
      quotient <= 24'd0;
      divisor_held <= divisor;
      divisor_triple <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
    end else if (busy && !finishing) begin
      remainder <= remainder_next;
      quotient <= {quotient[21:0], digit};
    end
  end

endmodule
