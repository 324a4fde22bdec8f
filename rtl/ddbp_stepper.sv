// Voxel boundary stepper that walks the lane's rows and keeps the next two boundaries ready.
module ddbp_stepper (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             start,
  input  logic [3:0][31:0] row_start,     // next-view rows, biased by 2^7
  input  logic [3:0][19:0] row_step,
  input  logic             advance,
  output logic [15:0]      boundary,
  output logic             boundary_valid
);

  logic [2:0][31:0] later_start;          // rows 1 to 3 of the running view
  logic [2:0][19:0] later_step;
  logic [31:0]      position;             // x(k) + 2^7 of the boundary made next
  logic [19:0]      step;
  logic [7:0]       index;
  logic [1:0]       row;
  logic             active;
  logic [15:0]      following;
  logic             following_valid;

  // ROUND AND CLAMP
  logic [15:0] rounded;

  always_comb begin
    if (position[31]) begin
      rounded = 16'h0000;
    end else if (|position[30:24]) begin
      rounded = 16'hffff;
    end else begin
      rounded = position[23:8];
    end
  end

  // TWO-ENTRY BOUNDARY QUEUE
  logic shift;
  logic produce;
  logic row_end;

  assign shift = advance || !boundary_valid;
  assign produce = active && (shift || !following_valid);
  assign row_end = (index == 8'd128);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      boundary_valid <= 1'b0;
      following_valid <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      boundary_valid <= 1'b0;
      following_valid <= 1'b0;
    end else begin
      if (shift) begin
        boundary_valid <= following_valid;
      end
      if (produce) begin
        following_valid <= 1'b1;
      end else if (shift) begin
        following_valid <= 1'b0;
      end
      if (produce && row_end && row == 2'd3) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      boundary <= following;
    end
    if (produce) begin
      following <= rounded;
    end
  end

  // WALK
  always_ff @(posedge clk) begin
    if (start) begin
      later_start <= row_start[3:1];
      later_step <= row_step[3:1];
      position <= row_start[0];
      step <= row_step[0];
      index <= 8'd0;
      row <= 2'd0;
    end else if (produce) begin
      if (row_end) begin
        position <= later_start[0];
        step <= later_step[0];
        later_start <= {later_start[2], later_start[2:1]};
        later_step <= {later_step[2], later_step[2:1]};
        index <= 8'd0;
        row <= row + 2'd1;
      end else begin
        position <= position + {12'd0, step};
        index <= index + 8'd1;
      end
    end
  end

endmodule
