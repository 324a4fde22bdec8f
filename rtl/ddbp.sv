// Distance-driven backprojector: eight tiles and the logic that feeds and drains them.
module ddbp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lite_phase,

  input  logic        s_axil_aresetn,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic [63:0] view_tdata,
  input  logic        view_tvalid,
  output logic        view_tready,
  input  logic        view_tlast,

  output logic [63:0] patch_tdata,
  output logic        patch_tvalid,
  input  logic        patch_tready,
  output logic        patch_tlast,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  localparam int TILES = ddbp_pkg::TILES;

  // CLOCKS AND RESETS
  logic lite_clk;
  logic lite_edge;
  logic core_reset_n;
  logic tile_reset_n;
  logic lite_reset_n;

  ddbp_clock_reset u_clock_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .lite_phase     (lite_phase),
    .s_axil_aresetn (s_axil_aresetn),
    .scan_en        (scan_en),
    .lite_clk       (lite_clk),
    .lite_edge      (lite_edge),
    .core_reset_n   (core_reset_n),
    .tile_reset_n   (tile_reset_n),
    .lite_reset_n   (lite_reset_n)
  );

  // REGISTERS
  logic        enable;
  logic [3:0]  error_clear;
  logic        counter_clear;
  logic [3:0]  status;
  logic [3:0]  error;
  logic [31:0] dropped;
  logic [31:0] views;
  logic [31:0] patches;
  logic [15:0] last_view;

  ddbp_axil u_axil (
    .lite_clk       (lite_clk),
    .lite_reset_n   (lite_reset_n),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .enable         (enable),
    .error_clear    (error_clear),
    .counter_clear  (counter_clear),
    .status         (status),
    .error          (error),
    .dropped        (dropped),
    .views          (views),
    .patches        (patches),
    .last_view      (last_view)
  );

  // INTAKE
  logic        bc_valid;
  logic [6:0]  bc_addr;
  logic [63:0] bc_data;
  logic        position_strobe;
  logic        slope_strobe;
  logic        item_waiting;
  logic        item_view;
  logic        item_first;
  logic        item_last;
  logic [15:0] item_b128;
  logic [15:0] item_number;
  logic        item_take;
  logic        early;
  logic        missing;
  logic        header_error;
  logic        view_dropped;

  logic        seq_start;
  logic        seq_half;
  logic        seq_first;
  logic [15:0] seq_b128;

  ddbp_intake u_intake (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .rst_n           (rst_n),
    .enable          (enable),
    .view_tdata      (view_tdata),
    .view_tvalid     (view_tvalid),
    .view_tready     (view_tready),
    .view_tlast      (view_tlast),
    .free_half       (!seq_half),
    .bc_valid        (bc_valid),
    .bc_addr         (bc_addr),
    .bc_data         (bc_data),
    .position_strobe (position_strobe),
    .slope_strobe    (slope_strobe),
    .item_waiting    (item_waiting),
    .item_view       (item_view),
    .item_first      (item_first),
    .item_last       (item_last),
    .item_b128       (item_b128),
    .item_number     (item_number),
    .item_take       (item_take),
    .early           (early),
    .missing         (missing),
    .header_error    (header_error),
    .view_dropped    (view_dropped)
  );

  // GEOMETRY
  logic        geo_valid;
  logic [6:0]  geo_row;
  logic [30:0] geo_start;
  logic [19:0] geo_step;
  logic [23:0] geo_inv;
  logic        geo_reverse;
  logic        rows_ready;

  ddbp_geometry u_geometry (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .position_strobe (position_strobe),
    .slope_strobe    (slope_strobe),
    .header_data     (bc_data[62:0]),
    .geo_valid       (geo_valid),
    .geo_row         (geo_row),
    .geo_start       (geo_start),
    .geo_step        (geo_step),
    .geo_inv         (geo_inv),
    .geo_reverse     (geo_reverse),
    .rows_ready      (rows_ready)
  );

  // SEQUENCER
  logic [TILES-1:0] seq_done;
  logic             drain_busy;
  logic             drain_start;
  logic             view_running;
  logic             patch_open;
  logic             view_started;
  logic             view_finished;
  logic             first_open;

  ddbp_sequencer u_sequencer (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .item_waiting  (item_waiting),
    .item_view     (item_view),
    .item_first    (item_first),
    .item_last     (item_last),
    .item_b128     (item_b128),
    .item_take     (item_take),
    .rows_ready    (rows_ready),
    .seq_done      (seq_done),
    .seq_start     (seq_start),
    .seq_half      (seq_half),
    .seq_first     (seq_first),
    .seq_b128      (seq_b128),
    .drain_busy    (drain_busy),
    .drain_start   (drain_start),
    .view_running  (view_running),
    .patch_open    (patch_open),
    .view_started  (view_started),
    .view_finished (view_finished),
    .first_open    (first_open)
  );

  // DRAIN
  logic                    drain_running;
  logic                    drn_valid;
  logic [6:0]              drn_row;
  logic [5:0]              drn_word;
  logic [TILES-1:0][63:0]  drn_data;
  logic                    patch_sent;

  ddbp_drain u_drain (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .rst_n        (rst_n),
    .start        (drain_start),
    .busy         (drain_busy),
    .running      (drain_running),
    .drn_valid    (drn_valid),
    .drn_row      (drn_row),
    .drn_word     (drn_word),
    .drn_data     (drn_data),
    .patch_tdata  (patch_tdata),
    .patch_tvalid (patch_tvalid),
    .patch_tready (patch_tready),
    .patch_tlast  (patch_tlast),
    .patch_sent   (patch_sent)
  );

  // STATUS
  assign status = {item_waiting, drain_running, patch_open, view_running};

  ddbp_status u_status (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .lite_edge     (lite_edge),
    .error_clear   (error_clear),
    .counter_clear (counter_clear),
    .early         (early),
    .missing       (missing),
    .header        (header_error),
    .first_open    (first_open),
    .view_dropped  (view_dropped),
    .view_finished (view_finished),
    .patch_sent    (patch_sent),
    .view_started  (view_started),
    .view_number   (item_number),
    .error         (error),
    .dropped       (dropped),
    .views         (views),
    .patches       (patches),
    .last_view     (last_view)
  );

  // ARM COPIES
  // The window and geometry buses are registered once more for each arm of
  // the L (upper row, lower left, lower right), so that no register drives
  // more than three tiles across the die. The keep stops synthesis from
  // merging the copies back into one.
  localparam int ARMS = 3;
  localparam logic [1:0] TILE_ARM [TILES] = '{2'd0, 2'd1, 2'd2, 2'd0, 2'd1, 2'd2, 2'd0, 2'd2};

  logic        arm_bc_valid    [ARMS];
  logic [6:0]  arm_bc_addr     [ARMS];
  logic [63:0] arm_bc_data     [ARMS];
  logic        arm_geo_valid   [ARMS];
  logic [6:0]  arm_geo_row     [ARMS];
  logic [30:0] arm_geo_start   [ARMS];
  logic [19:0] arm_geo_step    [ARMS];
  logic [23:0] arm_geo_inv     [ARMS];
  logic        arm_geo_reverse [ARMS];

  for (genvar arm = 0; arm < ARMS; arm++) begin : g_arm
    (* keep *)
    always_ff @(posedge clk) begin
      arm_bc_valid[arm] <= bc_valid && core_reset_n;
      arm_bc_addr[arm] <= bc_addr;
      arm_bc_data[arm] <= bc_data;
      arm_geo_valid[arm] <= geo_valid && core_reset_n;
      arm_geo_row[arm] <= geo_row;
      arm_geo_start[arm] <= geo_start;
      arm_geo_step[arm] <= geo_step;
      arm_geo_inv[arm] <= geo_inv;
      arm_geo_reverse[arm] <= geo_reverse;
    end
  end

  // TILES
  for (genvar index = 0; index < TILES; index++) begin : g_tile
    ddbp_tile u_tile (
      .clk         (clk),
      .rst_n       (tile_reset_n),
      .tile_id     (3'(index)),
      .bc_valid    (arm_bc_valid[TILE_ARM[index]]),
      .bc_addr     (arm_bc_addr[TILE_ARM[index]]),
      .bc_data     (arm_bc_data[TILE_ARM[index]]),
      .geo_valid   (arm_geo_valid[TILE_ARM[index]]),
      .geo_row     (arm_geo_row[TILE_ARM[index]]),
      .geo_start   (arm_geo_start[TILE_ARM[index]]),
      .geo_step    (arm_geo_step[TILE_ARM[index]]),
      .geo_inv     (arm_geo_inv[TILE_ARM[index]]),
      .geo_reverse (arm_geo_reverse[TILE_ARM[index]]),
      .seq_start   (seq_start),
      .seq_half    (seq_half),
      .seq_first   (seq_first),
      .seq_b128    (seq_b128),
      .seq_done    (seq_done[index]),
      .drn_valid   (drn_valid),
      .drn_row     (drn_row),
      .drn_word    (drn_word),
      .drn_data    (drn_data[index]),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (scan_in[4*index +: 4]),
      .scan_out    (scan_out[4*index +: 4])
    );
  end

endmodule
