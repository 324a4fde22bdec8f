// Ordered merge of the voxel and detector boundaries of one row per 258 steps.
module ddbp_merge (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start,
  input  logic [15:0] last_boundary,      // b[128]
  input  logic [15:0] voxel_boundary,
  input  logic        voxel_valid,
  input  logic [63:0] window_word,
  input  logic        window_valid,
  output logic        voxel_advance,
  output logic        window_pop,
  output logic        running,
  output logic [15:0] step_position,
  output logic        step_detector,
  output logic [15:0] step_sample,
  output logic        step_contributes,
  output logic        step_close,
  output logic [6:0]  step_voxel,
  output logic [1:0]  step_row
);

  logic [15:0] last_detector;
  logic [7:0]  voxel_count;               // boundaries emitted in this row
  logic [7:0]  detector_count;
  logic        voxel_last;                // p(128) is next
  logic        voxel_done;
  logic        detector_last;             // b[128] is next
  logic        detector_done;
  logic [1:0]  row;

  // COMPARE
  logic [15:0] detector_boundary;
  logic [15:0] detector_sample;
  logic        ready;
  logic        detector_first;
  logic        take_detector;
  logic        take_voxel;
  logic        row_end;

  always_comb begin
    if (detector_last) begin
      detector_boundary = last_detector;
    end else if (detector_count[0]) begin
      detector_boundary = window_word[47:32];
    end else begin
      detector_boundary = window_word[15:0];
    end
  end

  assign detector_sample = detector_count[0] ? window_word[63:48] : window_word[31:16];

  assign ready = running && (voxel_done || voxel_valid) && (detector_done || detector_last || window_valid);
  assign detector_first = !detector_done && (voxel_done || detector_boundary <= voxel_boundary);
  assign take_detector = ready && detector_first;
  assign take_voxel = ready && !detector_first;
  assign row_end = (take_detector && detector_last && voxel_done) || (take_voxel && voxel_last && detector_done);

  assign voxel_advance = take_voxel;
  assign window_pop = take_detector && detector_count[0];

  // ROW STATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (row_end && row == 2'd3) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start || row_end) begin
      voxel_count <= 8'd0;
      detector_count <= 8'd0;
      voxel_last <= 1'b0;
      voxel_done <= 1'b0;
      detector_last <= 1'b0;
      detector_done <= 1'b0;
    end else begin
      if (take_voxel) begin
        voxel_count <= voxel_count + 8'd1;
        voxel_last <= (voxel_count == 8'd127);
        voxel_done <= voxel_last;
      end
      if (take_detector) begin
        detector_count <= detector_count + 8'd1;
        detector_last <= (detector_count == 8'd127);
        detector_done <= detector_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      row <= 2'd0;
      last_detector <= last_boundary;
    end else if (row_end) begin
      row <= row + 2'd1;
    end
  end

  // EMIT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_detector <= 1'b0;
      step_contributes <= 1'b0;
      step_close <= 1'b0;
    end else begin
      step_detector <= take_detector;
      step_contributes <= ready && voxel_count != 8'd0 && !voxel_done && detector_count != 8'd0 && !detector_done;
      step_close <= take_voxel && voxel_count != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (ready) begin
      step_position <= take_detector ? detector_boundary : voxel_boundary;
      step_sample <= detector_sample;
      step_voxel <= voxel_count[6:0] - 7'd1;
      step_row <= row;
    end
  end

endmodule
