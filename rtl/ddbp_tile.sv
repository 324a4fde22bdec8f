// Backprojector tile holding LANES merge lanes behind registered pins.
module ddbp_tile #(
  parameter int LANES = ddbp_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  tile_id,
  input  logic        bc_valid,
  input  logic [6:0]  bc_addr,
  input  logic [63:0] bc_data,
  input  logic        geo_valid,
  input  logic [6:0]  geo_row,
  input  logic [30:0] geo_start,
  input  logic [19:0] geo_step,
  input  logic [23:0] geo_inv,
  input  logic        geo_reverse,
  input  logic        seq_start,
  input  logic        seq_half,
  input  logic        seq_first,
  input  logic [15:0] seq_b128,
  output logic        seq_done,
  input  logic        drn_valid,
  input  logic [6:0]  drn_row,
  input  logic [5:0]  drn_word,
  output logic [63:0] drn_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // PIN REGISTERS
  // The tile number is registered like the other pins so that its input
  // budget does not run into the wide row decode.
  logic        reset_n;
  logic [2:0]  tile_id_q;
  logic        bc_valid_q;
  logic [6:0]  bc_addr_q;
  logic [63:0] bc_data_q;
  logic        geo_valid_q;
  logic [6:0]  geo_row_q;
  logic [30:0] geo_start_q;
  logic [19:0] geo_step_q;
  logic [23:0] geo_inv_q;
  logic        geo_reverse_q;
  logic        seq_start_q;
  logic        seq_half_q;
  logic        seq_first_q;
  logic [15:0] seq_b128_q;
  logic        drn_valid_q;
  logic [6:0]  drn_row_q;
  logic [5:0]  drn_word_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    tile_id_q <= tile_id;
    bc_valid_q <= bc_valid;
    bc_addr_q <= bc_addr;
    bc_data_q <= bc_data;
    geo_valid_q <= geo_valid;
    geo_row_q <= geo_row;
    geo_start_q <= geo_start;
    geo_step_q <= geo_step;
    geo_inv_q <= geo_inv;
    geo_reverse_q <= geo_reverse;
    seq_start_q <= seq_start;
    seq_half_q <= seq_half;
    seq_first_q <= seq_first;
    seq_b128_q <= seq_b128;
    drn_valid_q <= drn_valid;
    drn_row_q <= drn_row;
    drn_word_q <= drn_word;
  end

  // SCAN
  // Chains are stitched after synthesis, scan_in stays unread until then.
  assign scan_out = 4'd0;

  // ROW DECODE
  // Patch row r lives in tile r / (4 LANES), lane (r / 4) mod LANES, local row r mod 4.
  logic [4:0] geo_group;
  logic [4:0] drn_group;
  logic       geo_here;
  logic       drn_here;

  assign geo_group = geo_row_q[6:2];
  assign drn_group = drn_row_q[6:2];
  assign geo_here = geo_group / 5'(LANES) == {2'd0, tile_id_q};
  assign drn_here = drn_group / 5'(LANES) == {2'd0, tile_id_q};

  // LANES
  logic [LANES-1:0]            lane_busy;
  logic [LANES-1:0][1:0][63:0] lane_bank_data;
  logic [LANES-1:0]            drain_lane;
  logic                        drain_bank;
  logic [LANES-1:0][63:0]      drain_lane_word;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic       geometry_write;
    logic       drain_select;
    logic [1:0] drain_read;

    assign geometry_write = geo_valid_q && geo_here && geo_group % 5'(LANES) == 5'(lane);
    assign drain_select = drn_valid_q && drn_here && drn_group % 5'(LANES) == 5'(lane);
    assign drain_read = {drain_select && drn_row_q[1], drain_select && !drn_row_q[1]};

    ddbp_lane u_lane (
      .clk              (clk),
      .reset_n          (reset_n),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .window_write     (bc_valid_q),
      .window_address   (bc_addr_q),
      .window_data      (bc_data_q),
      .geometry_write   (geometry_write),
      .geometry_row     (geo_row_q[1:0]),
      .geometry_start   (geo_start_q),
      .geometry_step    (geo_step_q),
      .geometry_inverse (geo_inv_q),
      .geometry_reverse (geo_reverse_q),
      .start            (seq_start_q),
      .half             (seq_half_q),
      .first            (seq_first_q),
      .last_boundary    (seq_b128_q),
      .busy             (lane_busy[lane]),
      .drain_read       (drain_read),
      .drain_address    ({drn_row_q[0], drn_word_q}),
      .bank_data        (lane_bank_data[lane])
    );

    always_ff @(posedge clk) begin
      drain_lane[lane] <= drain_select;
    end

    assign drain_lane_word[lane] = drain_lane[lane] ? lane_bank_data[lane][drain_bank] : 64'd0;
  end

  // DRAIN DATA
  logic [63:0] drain_word;

  always_ff @(posedge clk) begin
    drain_bank <= drn_row_q[1];
  end

  always_comb begin
    drain_word = 64'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      drain_word = drain_word | drain_lane_word[lane];
    end
  end

  always_ff @(posedge clk) begin
    drn_data <= drain_word;
  end

  // DONE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seq_done <= 1'b1;
    end else begin
      seq_done <= !seq_start_q && !(|lane_busy);
    end
  end

endmodule
