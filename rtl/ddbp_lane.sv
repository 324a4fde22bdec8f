// One merge lane with four patch rows, its window and bank SRAMs and its gated pipeline.
module ddbp_lane (
  input  logic             clk,
  input  logic             reset_n,         // tile's registered reset
  input  logic             scan_en,
  input  logic             test_mode,

  input  logic             window_write,
  input  logic [6:0]       window_address,
  input  logic [63:0]      window_data,

  input  logic             geometry_write,
  input  logic [1:0]       geometry_row,
  input  logic [30:0]      geometry_start,
  input  logic [19:0]      geometry_step,
  input  logic [23:0]      geometry_inverse,
  input  logic             geometry_reverse,

  input  logic             start,
  input  logic             half,
  input  logic             first,
  input  logic [15:0]      last_boundary,
  output logic             busy,

  input  logic [1:0]       drain_read,
  input  logic [6:0]       drain_address,
  output logic [1:0][63:0] bank_data
);

  // NEXT-VIEW ROWS
  // The walk starts are stored with the 2^7 rounding bias already added, so
  // the stepper rounds a boundary by truncation alone.
  logic [3:0][31:0] next_start;
  logic [3:0][19:0] next_step;
  logic [3:0][23:0] next_inverse;
  logic [3:0]       next_reverse;

  always_ff @(posedge clk) begin
    if (geometry_write) begin
      next_start[geometry_row] <= {geometry_start[30], geometry_start} + 32'd128;
      next_step[geometry_row] <= geometry_step;
      next_inverse[geometry_row] <= geometry_inverse;
      next_reverse[geometry_row] <= geometry_reverse;
    end
  end

  // CLOCK GATE
  logic gated_clk;

  ddbp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!reset_n || start || busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // WINDOW SRAM
  logic        window_read;
  logic [6:0]  window_read_address;
  logic [63:0] window_read_data;

  ddbp_sram_2p u_window (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (window_read && !test_mode),
    .read_address  (window_read_address),
    .read_data     (window_read_data),
    .write_enable  (window_write && !test_mode),
    .write_address (window_address),
    .write_data    (window_data),
    .write_mask    ({64{1'b1}})
  );

  // BANK SRAMS
  logic [1:0] bank_read;
  logic [6:0] bank_read_address;
  logic [1:0] bank_write;
  logic [6:0] bank_write_address;
  logic [63:0] bank_write_data;
  logic [1:0] bank_write_half;

  ddbp_sram_2p u_bank0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   ((bank_read[0] || drain_read[0]) && !test_mode),
    .read_address  (drain_read[0] ? drain_address : bank_read_address),
    .read_data     (bank_data[0]),
    .write_enable  (bank_write[0] && !test_mode),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .write_mask    ({{32{bank_write_half[1]}}, {32{bank_write_half[0]}}})
  );

  ddbp_sram_2p u_bank1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   ((bank_read[1] || drain_read[1]) && !test_mode),
    .read_address  (drain_read[1] ? drain_address : bank_read_address),
    .read_data     (bank_data[1]),
    .write_enable  (bank_write[1] && !test_mode),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .write_mask    ({{32{bank_write_half[1]}}, {32{bank_write_half[0]}}})
  );

  // STEP
  logic        voxel_advance;
  logic [15:0] voxel_boundary;
  logic        voxel_valid;

  ddbp_stepper u_stepper (
    .clk            (gated_clk),
    .reset_n        (reset_n),
    .start          (start),
    .row_start      (next_start),
    .row_step       (next_step),
    .advance        (voxel_advance),
    .boundary       (voxel_boundary),
    .boundary_valid (voxel_valid)
  );

  // PREFETCH
  logic        window_pop;
  logic [63:0] window_word;
  logic        window_valid;

  ddbp_prefetch u_prefetch (
    .clk          (gated_clk),
    .reset_n      (reset_n),
    .start        (start),
    .half         (half),
    .read_enable  (window_read),
    .read_address (window_read_address),
    .read_data    (window_read_data),
    .pop          (window_pop),
    .head         (window_word),
    .head_valid   (window_valid)
  );

  // MERGE
  logic        running;
  logic [15:0] step_position;
  logic        step_detector;
  logic [15:0] step_sample;
  logic        step_contributes;
  logic        step_close;
  logic [6:0]  step_voxel;
  logic [1:0]  step_row;

  ddbp_merge u_merge (
    .clk              (gated_clk),
    .reset_n          (reset_n),
    .start            (start),
    .last_boundary    (last_boundary),
    .voxel_boundary   (voxel_boundary),
    .voxel_valid      (voxel_valid),
    .window_word      (window_word),
    .window_valid     (window_valid),
    .voxel_advance    (voxel_advance),
    .window_pop       (window_pop),
    .running          (running),
    .step_position    (step_position),
    .step_detector    (step_detector),
    .step_sample      (step_sample),
    .step_contributes (step_contributes),
    .step_close       (step_close),
    .step_voxel       (step_voxel),
    .step_row         (step_row)
  );

  // OVERLAP
  logic [15:0] overlap_length;
  logic [15:0] overlap_sample;
  logic [23:0] overlap_inverse;
  logic        overlap_contributes;
  logic        overlap_close;
  logic [8:0]  overlap_location;

  ddbp_overlap u_overlap (
    .clk              (gated_clk),
    .reset_n          (reset_n),
    .start            (start),
    .row_inverse      (next_inverse),
    .row_reverse      (next_reverse),
    .step_position    (step_position),
    .step_detector    (step_detector),
    .step_sample      (step_sample),
    .step_contributes (step_contributes),
    .step_close       (step_close),
    .step_voxel       (step_voxel),
    .step_row         (step_row),
    .length           (overlap_length),
    .sample           (overlap_sample),
    .inverse          (overlap_inverse),
    .contributes      (overlap_contributes),
    .close            (overlap_close),
    .location         (overlap_location)
  );

  // WEIGHT
  logic signed [24:0] contribution;
  logic               weight_close;
  logic [8:0]         weight_location;
  logic               weight_closing;

  ddbp_weight u_weight (
    .clk          (gated_clk),
    .reset_n      (reset_n),
    .length       (overlap_length),
    .inverse      (overlap_inverse),
    .sample       (overlap_sample),
    .contributes  (overlap_contributes),
    .close        (overlap_close),
    .location     (overlap_location),
    .contribution (contribution),
    .close_out    (weight_close),
    .location_out (weight_location),
    .closing      (weight_closing)
  );

  // ACCUMULATE
  logic        update_valid;
  logic [31:0] update_value;
  logic [8:0]  update_location;

  ddbp_accumulate u_accumulate (
    .clk             (gated_clk),
    .reset_n         (reset_n),
    .start           (start),
    .contribution    (contribution),
    .close           (weight_close),
    .location        (weight_location),
    .update_valid    (update_valid),
    .update_value    (update_value),
    .update_location (update_location)
  );

  // READ-MODIFY-WRITE
  logic update_pending;

  ddbp_rmw u_rmw (
    .clk             (gated_clk),
    .reset_n         (reset_n),
    .start           (start),
    .first           (first),
    .update_valid    (update_valid),
    .update_value    (update_value),
    .update_location (update_location),
    .read_enable     (bank_read),
    .read_address    (bank_read_address),
    .read_data       (bank_data),
    .write_enable    (bank_write),
    .write_address   (bank_write_address),
    .write_data      (bank_write_data),
    .write_half      (bank_write_half),
    .pending         (update_pending)
  );

  // BUSY
  // Falls at the edge of the last bank write, which the closing gate still clocks.
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else begin
      busy <= start || running || step_close || overlap_close || weight_closing || update_valid || update_pending;
    end
  end

endmodule
