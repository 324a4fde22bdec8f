// Resets the gate-level block from an all-X start and checks that no control output stays unknown.
`timescale 1ns/1ps
module xsim_tb;

  localparam int CORE_RESET_CYCLES = 8;        // core edges that sample rst_n low
  localparam int LITE_RESET_CYCLES = 2;        // lite edges that sample s_axil_aresetn low
  localparam int SETTLE_CYCLES = 40;
  localparam int CHECK_CYCLES = 200;
  localparam int CONTROLS = 12;
  localparam int DATA_OUTPUTS = 3;

  // DESIGN
  logic        clk;
  logic        rst_n;
  logic        lite_phase;
  logic        s_axil_aresetn;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        view_tready;
  logic [63:0] patch_tdata;
  logic        patch_tvalid;
  logic        patch_tlast;
  logic [31:0] scan_out;

  ddbp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lite_phase     (lite_phase),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .view_tdata     (64'd0),
    .view_tvalid    (1'b0),
    .view_tready    (view_tready),
    .view_tlast     (1'b0),
    .patch_tdata    (patch_tdata),
    .patch_tvalid   (patch_tvalid),
    .patch_tready   (1'b1),
    .patch_tlast    (patch_tlast),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (32'd0),
    .scan_out       (scan_out)
  );

  // CORE CLOCK
  // 556 ps high and 555 ps low give the 1.111 ns period at 1 ps resolution.
  initial begin
    clk = 1'b0;
    forever begin
      #0.556 clk = 1'b1;
      #0.555 clk = 1'b0;
    end
  end

  // OUTPUTS UNDER CHECK
  string names [CONTROLS] = '{
    "view_tready", "patch_tvalid", "patch_tlast",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp[0]", "s_axil_bresp[1]",
    "s_axil_arready", "s_axil_rvalid", "s_axil_rresp[0]", "s_axil_rresp[1]"
  };
  logic [CONTROLS-1:0] controls;

  assign controls = {
    s_axil_rresp[1], s_axil_rresp[0], s_axil_rvalid, s_axil_arready,
    s_axil_bresp[1], s_axil_bresp[0], s_axil_bvalid, s_axil_wready, s_axil_awready,
    patch_tlast, patch_tvalid, view_tready
  };

  string data_names [DATA_OUTPUTS] = '{"patch_tdata", "s_axil_rdata", "scan_out"};

  int unknown_cycles [CONTROLS];
  int first_unknown [CONTROLS];
  int data_unknown_cycles [DATA_OUTPUTS];
  int data_unknown_bits [DATA_OUTPUTS];

  function automatic int unknown_bits(input logic [63:0] value, input int width);
    int count = 0;
    for (int index = 0; index < width; index++) begin
      if ($isunknown(value[index])) count++;
    end
    return count;
  endfunction

  // STIMULUS AND CHECK
  // Inputs change at the falling edge, away from the core edges that sample
  // them, and outputs are sampled there too. Core edge n samples lite_phase
  // high for odd n, so the even edges are lite edges.
  int edge_count;
  int errors;

  initial begin
    edge_count = 0;
    forever @(posedge clk) edge_count++;
  end

  initial begin
    int release_edge;
    int bits;

    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    lite_phase = 1'b1;
    release_edge = CORE_RESET_CYCLES > 2 * LITE_RESET_CYCLES ? CORE_RESET_CYCLES : 2 * LITE_RESET_CYCLES;

    while (edge_count < release_edge + SETTLE_CYCLES) begin
      @(negedge clk);
      lite_phase = ~lite_phase;
      if (edge_count == CORE_RESET_CYCLES) rst_n = 1'b1;
      if (edge_count == 2 * LITE_RESET_CYCLES) s_axil_aresetn = 1'b1;
    end
    $display("rst_n low for %0d core edges, s_axil_aresetn low for %0d lite edges, check from core edge %0d",
             CORE_RESET_CYCLES, LITE_RESET_CYCLES, edge_count);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      lite_phase = ~lite_phase;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown_cycles[index] == 0) first_unknown[index] = edge_count;
          unknown_cycles[index]++;
        end
      end
      foreach (data_names[index]) begin
        case (index)
          0: bits = unknown_bits(patch_tdata, 64);
          1: bits = unknown_bits(s_axil_rdata, 32);
          default: bits = unknown_bits(scan_out, 32);
        endcase
        if (bits > 0) data_unknown_cycles[index]++;
        data_unknown_bits[index] = bits;
      end
    end

    errors = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] == 0) begin
        $display("%-16s control  known in all %0d cycles, last value %b", names[index], CHECK_CYCLES, controls[index]);
      end else begin
        $display("%-16s control  unknown in %0d of %0d cycles from core edge %0d, last value %b",
                 names[index], unknown_cycles[index], CHECK_CYCLES, first_unknown[index], controls[index]);
        errors++;
      end
    end
    foreach (data_names[index]) begin
      $display("%-16s data     unknown in %0d of %0d cycles, %0d bits unknown in the last", data_names[index],
               data_unknown_cycles[index], CHECK_CYCLES, data_unknown_bits[index]);
    end

    if (errors == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

endmodule
