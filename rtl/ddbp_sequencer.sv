// View starts, the patch-open bit and the order of drains.
module ddbp_sequencer (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        item_waiting,
  input  logic        item_view,
  input  logic        item_first,
  input  logic        item_last,
  input  logic [15:0] item_b128,
  output logic        item_take,
  input  logic        rows_ready,

  input  logic [ddbp_pkg::TILES-1:0] seq_done,
  output logic        seq_start,
  output logic        seq_half,
  output logic        seq_first,
  output logic [15:0] seq_b128,

  input  logic        drain_busy,
  output logic        drain_start,

  output logic        view_running,
  output logic        patch_open,
  output logic        view_started,
  output logic        view_finished,
  output logic        first_open
);

  // seq_done can stay high for three edges after a start while the tiles
  // take it in, and one more in the top register.
  localparam logic [2:0] DONE_HOLD = 3'd6;

  logic       tiles_done;
  logic [2:0] hold_count;
  logic       running_last;

  logic       tiles_idle;
  logic       free;
  logic       last_drain;
  logic       item_ready;
  logic       first_drain;
  logic       action_taken;
  logic       action_drain;

  // TILE DONE
  always_ff @(posedge clk) begin
    tiles_done <= &seq_done;
  end

  // DECISIONS
  // A finishing view and the next start can share an edge.
  assign tiles_idle = tiles_done && hold_count == 3'd0;
  assign free = tiles_idle && !drain_busy;
  assign view_finished = view_running && tiles_idle;
  assign last_drain = free && view_finished && running_last;
  assign item_ready = free && !last_drain && item_waiting;

  assign first_drain = item_ready && item_view && item_first && patch_open;
  assign view_started = item_ready && item_view && !(item_first && patch_open) && rows_ready;
  assign action_taken = item_ready && !item_view;
  assign action_drain = action_taken && patch_open;

  assign drain_start = last_drain || first_drain || action_drain;
  assign first_open = first_drain || (action_drain && item_first);
  assign item_take = view_started || action_taken;

  // STATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      view_running <= 1'b0;
      patch_open <= 1'b0;
      hold_count <= 3'd0;
      running_last <= 1'b0;
    end else begin
      if (view_started) begin
        view_running <= 1'b1;
        running_last <= item_last;
      end else if (view_finished) begin
        view_running <= 1'b0;
      end

      if (view_started) begin
        patch_open <= 1'b1;
      end else if (drain_start) begin
        patch_open <= 1'b0;
      end

      if (view_started) begin
        hold_count <= DONE_HOLD;
      end else if (hold_count != 3'd0) begin
        hold_count <= hold_count - 3'd1;
      end
    end
  end

  // START BUS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seq_start <= 1'b0;
      seq_half <= 1'b0;
    end else begin
      seq_start <= view_started;
      if (view_started) begin
        seq_half <= !seq_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (view_started) begin
      seq_first <= !patch_open;
      seq_b128 <= item_b128;
    end
  end

endmodule
