// Patch drain: bank reads over the drn_ bus and the patch stream.
module ddbp_drain (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        rst_n,          // raw port, for patch_tvalid only

  input  logic        start,
  output logic        busy,           // bank reads are still to be issued
  output logic        running,        // busy, or a beat has not moved yet

  output logic        drn_valid,
  output logic [6:0]  drn_row,
  output logic [5:0]  drn_word,
  input  logic [ddbp_pkg::TILES-1:0][63:0] drn_data,

  output logic [63:0] patch_tdata,
  output logic        patch_tvalid,
  input  logic        patch_tready,
  output logic        patch_tlast,
  output logic        patch_sent
);

  // Every read holds a place from its issue until its beat moves. The reply
  // is written into the buffer five edges after the issue, and eight places
  // plus the output register cover that loop at one beat a cycle.
  localparam int DEPTH = 8;
  localparam logic [3:0] CAPACITY = 4'(DEPTH + 1);

  logic [6:0]  row;
  logic [5:0]  word;
  logic        issue;
  logic        issue_last;
  logic [3:0]  pending;

  logic        request_last;
  logic [2:0]  flight_valid;
  logic [2:0]  flight_last;
  logic        reply_valid;
  logic        reply_last;
  logic [63:0] tile_word;
  logic [63:0] reply_word;

  logic [64:0] buffer [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  buffer_count;
  logic        moved;
  logic        output_load;

  // BANK READS
  assign issue = busy && pending < CAPACITY;
  assign issue_last = row == 7'(ddbp_pkg::ROWS - 1) && word == 6'd63;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      row <= 7'd0;
      word <= 6'd0;
    end else if (start) begin
      busy <= 1'b1;
      row <= 7'd0;
      word <= 6'd0;
    end else if (issue) begin
      busy <= !issue_last;
      word <= word + 6'd1;
      if (word == 6'd63) begin
        row <= row + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drn_valid <= 1'b0;
    end else begin
      drn_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      drn_row <= row;
      drn_word <= word;
      request_last <= issue_last;
    end
  end

  // REPLY
  // drn_data holds the word three edges after the request, and the OR of the
  // tiles goes straight into a register because the tile pins leave it 40% of
  // the period.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flight_valid <= 3'd0;
      reply_valid <= 1'b0;
    end else begin
      flight_valid <= {flight_valid[1:0], drn_valid};
      reply_valid <= flight_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    flight_last <= {flight_last[1:0], request_last};
    reply_last <= flight_last[2];
  end

  always_comb begin
    tile_word = 64'd0;
    for (int tile = 0; tile < ddbp_pkg::TILES; tile++) begin
      tile_word = tile_word | drn_data[tile];
    end
  end

  always_ff @(posedge clk) begin
    reply_word <= tile_word;
  end

  // BUFFER
  assign moved = patch_tvalid && patch_tready;
  assign output_load = (!patch_tvalid || patch_tready) && buffer_count != 4'd0;
  assign patch_sent = moved && patch_tlast;

  always_ff @(posedge clk) begin
    if (reply_valid) begin
      buffer[write_pointer] <= {reply_last, reply_word};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      buffer_count <= 4'd0;
      pending <= 4'd0;
    end else begin
      if (reply_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (output_load) begin
        read_pointer <= read_pointer + 3'd1;
      end
      buffer_count <= buffer_count + 4'(reply_valid) - 4'(output_load);
      pending <= pending + 4'(issue) - 4'(moved);
    end
  end

  // PATCH STREAM
  always_ff @(posedge clk) begin
    patch_tvalid <= rst_n && reset_n && (buffer_count != 4'd0 || (patch_tvalid && !patch_tready));
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      patch_tdata <= buffer[read_pointer][63:0];
    end
  end

  // The last flag is reset with the stream, so that no control output is
  // unknown after reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      patch_tlast <= 1'b0;
    end else if (output_load) begin
      patch_tlast <= buffer[read_pointer][64];
    end
  end

  assign running = busy || pending != 4'd0;

endmodule
