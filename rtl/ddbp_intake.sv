// View stream intake with the header check, the error rules and the window broadcast.
module ddbp_intake (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        rst_n,          // raw port, for view_tready only
  input  logic        enable,

  input  logic [63:0] view_tdata,
  input  logic        view_tvalid,
  output logic        view_tready,
  input  logic        view_tlast,

  input  logic        free_half,
  output logic        bc_valid,
  output logic [6:0]  bc_addr,
  output logic [63:0] bc_data,

  output logic        position_strobe,  // beat 1 is in bc_data
  output logic        slope_strobe,     // beat 2 is in bc_data

  output logic        item_waiting,
  output logic        item_view,        // 0 for a patch action
  output logic        item_first,
  output logic        item_last,
  output logic [15:0] item_b128,
  output logic [15:0] item_number,
  input  logic        item_take,

  output logic        early,
  output logic        missing,
  output logic        header_error,
  output logic        view_dropped
);

  localparam int FINAL_BEAT = 66;
  localparam int FIRST_WINDOW_BEAT = 3;
  localparam logic signed [7:0] ROW_COUNT = 8'(ddbp_pkg::ROWS);

  logic       moved;
  logic [6:0] beat_index;       // index of the next beat of the view
  logic       discarding;
  logic       header_expected;

  logic       beat_valid;
  logic       beat_last;
  logic       kind_header;
  logic       kind_position;
  logic       kind_slope;
  logic       kind_final;
  logic       kind_discard;

  logic       view_first;
  logic       view_last;
  logic       view_complete;

  logic signed [31:0]  slope;         // dstep
  logic                position_ok;
  logic                check_product_valid;
  logic signed [38:0]  slope_product;
  logic signed [31:0]  first_step;
  logic                check_sum_valid;
  logic signed [41:0]  last_sum;
  logic                first_positive;
  logic                first_negative;
  logic signed [33:0]  last_step;
  logic                last_positive;
  logic                last_negative;
  logic                header_ok;
  logic                header_legal;

  // BEAT REGISTERS
  // The data and TLAST ports go straight into their registers, and the data
  // register also drives the broadcast bus.
  assign moved = view_tvalid && view_tready;
  assign header_expected = beat_index == 7'd0 && !discarding;

  always_ff @(posedge clk) begin
    if (moved) begin
      bc_data <= view_tdata;
      beat_last <= view_tlast;
      kind_header <= header_expected;
      kind_position <= beat_index == 7'd1;
      kind_slope <= beat_index == 7'd2;
      kind_final <= beat_index == 7'(FINAL_BEAT);
      kind_discard <= discarding;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_index <= 7'd0;
      discarding <= 1'b0;
    end else begin
      beat_valid <= moved;
      if (moved) begin
        if (view_tlast) begin
          beat_index <= 7'd0;
          discarding <= 1'b0;
        end else if (beat_index == 7'(FINAL_BEAT)) begin
          beat_index <= 7'd0;
          discarding <= 1'b1;
        end else if (!discarding) begin
          beat_index <= beat_index + 7'd1;
        end
      end
    end
  end

  // READY
  // Every beat after TLAST is taken for a header, so view_tready drops for
  // one edge after any TLAST and for one more while that beat is decided.
  always_ff @(posedge clk) begin
    if (moved) begin
      view_tready <= rst_n && reset_n && !view_tlast;
    end else begin
      view_tready <= rst_n && reset_n && (!header_expected || (enable && !item_waiting && !(beat_valid && beat_last)));
    end
  end

  // BROADCAST
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= moved && !discarding && beat_index >= 7'(FIRST_WINDOW_BEAT);
    end
  end

  always_ff @(posedge clk) begin
    if (moved) begin
      bc_addr <= {free_half, 6'(beat_index - 7'(FIRST_WINDOW_BEAT))};
    end
  end

  assign slope = bc_data[63:32];
  assign position_strobe = beat_valid && kind_position;
  assign slope_strobe = beat_valid && kind_slope;

  // HEADER CHECK
  // step(R-1) is formed exactly from du_col and dstep over two stages, and the
  // verdict is ready two edges after beat 2 is decided, long before beat 66.
  always_ff @(posedge clk) begin
    if (position_strobe) begin
      position_ok <= (bc_data[31:28] == 4'h0 || bc_data[31:28] == 4'hF) && (bc_data[63:54] == 10'h000 || bc_data[63:54] == 10'h3FF);
    end
    if (slope_strobe) begin
      first_step <= signed'(bc_data[31:0]);
      slope_product <= ROW_COUNT * 39'(slope) - 39'(slope);
    end
    if (check_product_valid) begin
      last_step <= last_sum[41:8];
      first_positive <= first_step >= 32'sd1024 && first_step < 32'sd1048576;
      first_negative <= first_step <= -32'sd1024 && first_step > -32'sd1048576;
    end
    if (check_sum_valid) begin
      header_legal <= header_ok;
    end
  end

  assign last_sum = 42'(signed'({first_step, 8'h80})) + 42'(slope_product);
  assign last_positive = last_step >= 34'sd1024 && last_step < 34'sd1048576;
  assign last_negative = last_step <= -34'sd1024 && last_step > -34'sd1048576;
  assign header_ok = position_ok && ((first_positive && last_positive) || (first_negative && last_negative));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_product_valid <= 1'b0;
      check_sum_valid <= 1'b0;
      header_error <= 1'b0;
    end else begin
      check_product_valid <= slope_strobe;
      check_sum_valid <= check_product_valid;
      header_error <= check_sum_valid && !header_ok;
    end
  end

  // VIEW ERRORS
  // The flags of a view dropped at its own header beat come from that beat.
  assign view_first = kind_header ? bc_data[16] : item_first;
  assign view_last = kind_header ? bc_data[17] : item_last;

  assign early = beat_valid && beat_last && !kind_final && !kind_discard;
  assign missing = beat_valid && kind_final && !beat_last;
  assign view_complete = beat_valid && kind_final && beat_last;
  assign view_dropped = early || missing || (view_complete && !header_legal);

  // WAITING ITEM
  // A header is taken only while nothing waits, so the header fields can be
  // held here from beat 0 until the sequencer takes the item.
  always_ff @(posedge clk) begin
    if (beat_valid && kind_header) begin
      item_number <= bc_data[15:0];
      item_first <= bc_data[16];
      item_last <= bc_data[17];
      item_b128 <= bc_data[47:32];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      item_waiting <= 1'b0;
      item_view <= 1'b0;
    end else if (view_complete && header_legal) begin
      item_waiting <= 1'b1;
      item_view <= 1'b1;
    end else if (view_dropped && (view_first || view_last)) begin
      item_waiting <= 1'b1;
      item_view <= 1'b0;
    end else if (item_take) begin
      item_waiting <= 1'b0;
    end
  end

endmodule
