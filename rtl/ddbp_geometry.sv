// Row geometry of the next view, written to the lanes over the geo_ bus.
module ddbp_geometry (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        position_strobe,
  input  logic        slope_strobe,
  input  logic [62:0] header_data,

  output logic        geo_valid,
  output logic [6:0]  geo_row,
  output logic [30:0] geo_start,
  output logic [19:0] geo_step,
  output logic [23:0] geo_inv,
  output logic        geo_reverse,

  output logic        rows_ready
);

  // One divider for each 32 rows keeps the time to the last row the same at
  // every LANES (32 rows of 13 cycles).
  localparam int DIVIDERS = ddbp_pkg::LANES;
  localparam int POINTER_BITS = DIVIDERS > 2 ? 2 : 1;

  logic [30:0] start_sum;       // start(r), Q16.16 modulo 2^31
  logic [30:0] row_pitch;       // du_row
  logic [28:0] magnitude_sum;   // 2^8 x |step(r)| with its rounding, modulo 2^29
  logic [28:0] magnitude_pitch;
  logic        reverse;
  logic        issuing;
  logic [6:0]  next_row;
  logic [POINTER_BITS-1:0] pointer;

  logic [19:0] row_step;
  logic [30:0] row_start;
  logic        issue;
  logic        dividers_clear;

  logic [DIVIDERS-1:0] divider_busy;
  logic [DIVIDERS-1:0] divider_finishing;
  logic [DIVIDERS-1:0] divider_load;
  logic [23:0] divider_quotient [DIVIDERS];
  logic [19:0] divider_step [DIVIDERS];
  logic [6:0]  held_row [DIVIDERS];
  logic [30:0] held_start [DIVIDERS];

  logic        finished;
  logic [6:0]  finished_row;
  logic [30:0] finished_start;
  logic [19:0] finished_step;
  logic [23:0] finished_inv;

  // HEADER
  // A legal header gives every row the sign of du_col.
  always_ff @(posedge clk) begin
    if (position_strobe) begin
      row_pitch <= header_data[62:32];
    end
    if (slope_strobe) begin
      reverse <= header_data[31];
      if (header_data[31]) begin
        magnitude_pitch <= 29'd0 - header_data[60:32];
      end else begin
        magnitude_pitch <= header_data[60:32];
      end
    end
  end

  // ROW ISSUE
  // Rows go to the dividers in turn. A header is accepted only after the
  // previous view has started, so these writes never disturb the rows of a
  // waiting view. A dropped view can still be writing rows when the next
  // header arrives, so beat 1 stops it before start_sum is reloaded. The next
  // view overwrites all of its rows before it starts.
  assign row_step = magnitude_sum[27:8];
  assign row_start = reverse ? start_sum - {4'h0, row_step, 7'h00} : start_sum;
  assign issue = issuing && (!divider_busy[pointer] || divider_finishing[pointer]);
  assign dividers_clear = !reset_n || position_strobe;

  always_ff @(posedge clk) begin
    if (position_strobe) begin
      start_sum <= header_data[30:0];
    end else if (issue) begin
      start_sum <= start_sum + row_pitch;
    end
  end

  // A negative step is walked from its far end, and its magnitude is
  // accumulated directly: -floor(x / 2^8) = floor((2^8 - 1 - x) / 2^8).
  always_ff @(posedge clk) begin
    if (slope_strobe && header_data[31]) begin
      magnitude_sum <= 29'd127 - {header_data[20:0], 8'h00};
    end else if (slope_strobe) begin
      magnitude_sum <= {header_data[20:0], 8'h80};
    end else if (issue) begin
      magnitude_sum <= magnitude_sum + magnitude_pitch;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || position_strobe) begin
      issuing <= 1'b0;
    end else if (slope_strobe) begin
      issuing <= 1'b1;
      next_row <= 7'd0;
      pointer <= '0;
    end else if (issue) begin
      issuing <= next_row != 7'(ddbp_pkg::ROWS - 1);
      next_row <= next_row + 7'd1;
      pointer <= pointer == POINTER_BITS'(DIVIDERS - 1) ? '0 : pointer + 1'b1;
    end
  end

  // DIVIDERS
  for (genvar index = 0; index < DIVIDERS; index++) begin : g_divider
    assign divider_load[index] = issue && pointer == POINTER_BITS'(index);

    ddbp_divider u_divider (
      .clk          (clk),
      .clear        (dividers_clear),
      .load         (divider_load[index]),
      .divisor      (row_step),
      .busy         (divider_busy[index]),
      .finishing    (divider_finishing[index]),
      .quotient     (divider_quotient[index]),
      .divisor_held (divider_step[index])
    );

    always_ff @(posedge clk) begin
      if (divider_load[index]) begin
        held_row[index] <= next_row;
        held_start[index] <= row_start;
      end
    end
  end

  // ROW WRITE
  // Dividers are loaded at different edges and all take 13 cycles, so at
  // most one finishes at an edge.
  always_comb begin
    finished = 1'b0;
    finished_row = 7'd0;
    finished_start = 31'd0;
    finished_step = 20'd0;
    finished_inv = 24'd0;
    for (int index = 0; index < DIVIDERS; index++) begin
      if (divider_finishing[index]) begin
        finished = 1'b1;
        finished_row = held_row[index];
        finished_start = held_start[index];
        finished_step = divider_step[index];
        finished_inv = divider_quotient[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      geo_valid <= 1'b0;
    end else begin
      geo_valid <= finished;
    end
  end

  always_ff @(posedge clk) begin
    if (finished) begin
      geo_row <= finished_row;
      geo_start <= finished_start;
      geo_step <= finished_step;
      geo_inv <= finished_inv;
      geo_reverse <= reverse;
    end
  end

  // The flag rises one edge after the last row is driven. A start issued
  // from it reaches the lanes after the tile has stored that row.
  always_ff @(posedge clk) begin
    if (!reset_n || slope_strobe) begin
      rows_ready <= 1'b0;
    end else if (geo_valid && geo_row == 7'(ddbp_pkg::ROWS - 1)) begin
      rows_ready <= 1'b1;
    end
  end

endmodule
