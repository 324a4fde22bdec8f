// Shifts a random pattern through the top's scan chains, each a top segment, a lockup latch and a tile chain.
`timescale 1ns/1ps
module ddbp_scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int TILE_CHAINS = 4;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA = 256;                  // bits compared on each chain

  // DESIGN
  logic        clk;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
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

  ddbp dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .lite_phase     (1'b0),
    .s_axil_aresetn (1'b0),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .view_tdata     (64'd0),
    .view_tvalid    (1'b0),
    .view_tready    (view_tready),
    .view_tlast     (1'b0),
    .patch_tdata    (patch_tdata),
    .patch_tvalid   (patch_tvalid),
    .patch_tready   (1'b0),
    .patch_tlast    (patch_tlast),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SHIFT CLOCK
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // PATTERN AND CHECK
  int   lengths [CHAINS];
  int   tile_lengths [TILE_CHAINS];
  bit   pattern [CHAINS][MAX_LENGTH + EXTRA];
  int   chain_errors [CHAINS];
  int   errors;
  int   checked;
  int   cycles;
  int   shortest;
  int   longest;

  initial begin
    errors = 0;
    checked = 0;
    cycles = 0;
    shortest = MAX_LENGTH;
    longest = 0;
    for (int port = 0; port < TILE_CHAINS; port++) begin
      int tile_length;
      if (!$value$plusargs($sformatf("tile_length%0d=%%d", port), tile_length)) begin
        $fatal(1, "no +tile_length%0d given", port);
      end
      tile_lengths[port] = tile_length;
    end

    // Chain k runs through tile k / 4 on its chain k % 4. The lockup latch
    // passes the bit while the clock is low, so it adds no cycle.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int top_length;
      if (!$value$plusargs($sformatf("top_length%0d=%%d", chain), top_length)) begin
        $fatal(1, "no +top_length%0d given", chain);
      end
      lengths[chain] = top_length + tile_lengths[chain % TILE_CHAINS];
      if (top_length < 1 || lengths[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d length %0d + %0d out of range", chain, top_length, tile_lengths[chain % TILE_CHAINS]);
      end
      chain_errors[chain] = 0;
      shortest = lengths[chain] < shortest ? lengths[chain] : shortest;
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    cycles = longest + EXTRA;
    foreach (pattern[chain, bit_index]) begin
      pattern[chain][bit_index] = $urandom_range(0, 1);
    end

    // A bit driven at the falling edge of cycle t leaves the last flop after
    // the rising edge of cycle t + length - 1 and is sampled at the next
    // falling edge. Every flop passes on QN, so an odd chain inverts.
    scan_in = 32'd0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = cycle - lengths[chain];
        if (source >= 0 && source < lengths[chain] + EXTRA) begin
          expected = pattern[chain][source] ^ lengths[chain][0];
          checked++;
          if (scan_out[chain] !== expected) begin
            if (errors < 10) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors++;
            chain_errors[chain]++;
          end
        end
        scan_in[chain] = cycle < lengths[chain] + EXTRA ? pattern[chain][cycle] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_errors[chain] != 0) begin
        $display("chain %0d (tile %0d chain %0d, length %0d): %0d bits wrong",
                 chain, chain / TILE_CHAINS, chain % TILE_CHAINS, lengths[chain], chain_errors[chain]);
      end
    end
    $display("%0d chains of %0d to %0d flops, tile chains %0d %0d %0d %0d, %0d bits checked, %0d wrong",
             CHAINS, shortest, longest, tile_lengths[0], tile_lengths[1], tile_lengths[2], tile_lengths[3],
             checked, errors);
    if (errors == 0 && checked >= CHAINS * EXTRA) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
