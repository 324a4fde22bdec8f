// Event counters, sticky error bits and the last started view number on clk.
module ddbp_status (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        lite_edge,

  input  logic [3:0]  error_clear,
  input  logic        counter_clear,

  input  logic        early,
  input  logic        missing,
  input  logic        header,
  input  logic        first_open,
  input  logic        view_dropped,
  input  logic        view_finished,
  input  logic        patch_sent,
  input  logic        view_started,
  input  logic [15:0] view_number,

  output logic [3:0]  error,
  output logic [31:0] dropped,
  output logic [31:0] views,
  output logic [31:0] patches,
  output logic [15:0] last_view
);

  logic [3:0]  error_set;
  logic [3:0]  error_cleared;
  logic        counters_cleared;
  logic [31:0] dropped_next;
  logic [31:0] views_next;
  logic [31:0] patches_next;

  // Register writes act only at a core edge that is also a lite edge.
  assign error_cleared = lite_edge ? error_clear : 4'd0;
  assign counters_cleared = lite_edge && counter_clear;

  // ERROR
  // A new error wins over a write of one to the same bit.
  assign error_set = {first_open, header, missing, early};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error <= 4'd0;
    end else begin
      error <= (error & ~error_cleared) | error_set;
    end
  end

  // COUNTERS
  // Each counter keeps its successor in a second register, so an event only
  // selects between registers and patch_tready stays off any carry chain.
  // The successor is refreshed one edge after the count changes. This is
  // enough because two events of one kind never fall on consecutive edges
  // (drops are three edges apart at least). The clear acts first, so an event
  // at the clearing edge leaves a count of one.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dropped <= 32'd0;
      views <= 32'd0;
      patches <= 32'd0;
    end else if (counters_cleared) begin
      dropped <= {31'd0, view_dropped};
      views <= {31'd0, view_finished};
      patches <= {31'd0, patch_sent};
    end else begin
      if (view_dropped) begin
        dropped <= dropped_next;
      end
      if (view_finished) begin
        views <= views_next;
      end
      if (patch_sent) begin
        patches <= patches_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dropped_next <= 32'd1;
      views_next <= 32'd1;
      patches_next <= 32'd1;
    end else if (counters_cleared) begin
      dropped_next <= view_dropped ? 32'd2 : 32'd1;
      views_next <= view_finished ? 32'd2 : 32'd1;
      patches_next <= patch_sent ? 32'd2 : 32'd1;
    end else begin
      dropped_next <= dropped + 32'd1;
      views_next <= views + 32'd1;
      patches_next <= patches + 32'd1;
    end
  end

  // LAST VIEW
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_view <= 16'd0;
    end else if (view_started) begin
      last_view <= view_number;
    end
  end

endmodule
