// Shifts a random pattern through the tile's scan chains and checks each one's length and polarity.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA = 256;                  // bits compared on each chain

  // DESIGN
  logic        clk;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic [63:0] drn_data;
  logic        seq_done;

  ddbp_tile dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .tile_id     (3'd0),
    .bc_valid    (1'b0),
    .bc_addr     (7'd0),
    .bc_data     (64'd0),
    .geo_valid   (1'b0),
    .geo_row     (7'd0),
    .geo_start   (31'd0),
    .geo_step    (20'd0),
    .geo_inv     (24'd0),
    .geo_reverse (1'b0),
    .seq_start   (1'b0),
    .seq_half    (1'b0),
    .seq_first   (1'b0),
    .seq_b128    (16'd0),
    .seq_done    (seq_done),
    .drn_valid   (1'b0),
    .drn_row     (7'd0),
    .drn_word    (6'd0),
    .drn_data    (drn_data),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SHIFT CLOCK
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // PATTERN AND CHECK
  int   lengths [CHAINS];
  bit   pattern [CHAINS][MAX_LENGTH + EXTRA];
  int   errors;
  int   checked;
  int   cycles;

  initial begin
    errors = 0;
    checked = 0;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $fatal(1, "no +length%0d given", chain);
      end
      lengths[chain] = length;
      if (lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d length %0d out of range", chain, lengths[chain]);
      end
      cycles = lengths[chain] + EXTRA > cycles ? lengths[chain] + EXTRA : cycles;
    end
    foreach (pattern[chain, bit_index]) begin
      pattern[chain][bit_index] = $urandom_range(0, 1);
    end

    // A bit driven at the falling edge of cycle t leaves the last flop after
    // the rising edge of cycle t + length - 1 and is sampled at the next
    // falling edge. Every flop passes on QN, so an odd chain inverts.
    scan_in = 4'd0;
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
          end
        end
        scan_in[chain] = cycle < lengths[chain] + EXTRA ? pattern[chain][cycle] : 1'b0;
      end
    end

    $display("chain lengths %0d %0d %0d %0d, %0d bits checked, %0d wrong",
             lengths[0], lengths[1], lengths[2], lengths[3], checked, errors);
    if (errors == 0 && checked >= CHAINS * EXTRA) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
