// Read-modify-write of closed voxels into the two bank SRAMs of a lane.
module ddbp_rmw (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            start,
  input  logic            first,            // no patch open: write without reading
  input  logic            update_valid,
  input  logic [31:0]     update_value,
  input  logic [8:0]      update_location,  // bank, word, half
  output logic [1:0]      read_enable,
  output logic [6:0]      read_address,
  input  logic [1:0][63:0] read_data,
  output logic [1:0]      write_enable,
  output logic [6:0]      write_address,
  output logic [63:0]     write_data,
  output logic [1:0]      write_half,
  output logic            pending           // a close ahead of the write stage
);

  logic        write_only;

  logic        read_valid;
  logic [8:0]  read_location;
  logic [31:0] read_value;
  logic        read_reused;
  logic [31:0] read_forward;

  logic        data_valid;
  logic [8:0]  data_location;
  logic [31:0] data_value;
  logic [31:0] data_own;
  logic [31:0] data_other;

  logic        sum_valid;
  logic [8:0]  sum_location;
  logic [31:0] sum_value;
  logic [31:0] sum_other;

  always_ff @(posedge clk) begin
    if (start) begin
      write_only <= first;
    end
  end

  // READ
  // A close whose word is still between its read and its write takes its
  // half from that earlier read. Reading again would meet the earlier write
  // at the same edge when the two closes are three cycles apart.
  logic        match_read;
  logic        match_data;
  logic        match_sum;
  logic        reuse;
  logic [63:0] update_word;

  assign match_read = read_valid && read_location[8:1] == update_location[8:1];
  assign match_data = data_valid && data_location[8:1] == update_location[8:1];
  assign match_sum = sum_valid && sum_location[8:1] == update_location[8:1];
  assign reuse = match_read || match_data || match_sum;

  assign read_enable[0] = update_valid && !write_only && !reuse && !update_location[8];
  assign read_enable[1] = update_valid && !write_only && !reuse && update_location[8];
  assign read_address = update_location[7:1];

  assign update_word = read_data[update_location[8]];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= update_valid;
    end
    read_location <= update_location;
    read_value <= update_value;
    read_reused <= reuse;
    if (match_read) begin
      read_forward <= update_location[0] ? update_word[63:32] : update_word[31:0];
    end else if (match_data) begin
      read_forward <= data_other;
    end else begin
      read_forward <= sum_other;
    end
  end

  // REGISTER READ DATA
  logic [63:0] read_word;

  assign read_word = read_data[read_location[8]];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
    data_location <= read_location;
    data_value <= read_value;
    if (write_only) begin
      data_own <= 32'd0;
    end else if (read_reused) begin
      data_own <= read_forward;
    end else begin
      data_own <= read_location[0] ? read_word[63:32] : read_word[31:0];
    end
    data_other <= read_location[0] ? read_word[31:0] : read_word[63:32];
  end

  // ADD AND SATURATE
  logic [32:0] total;

  assign total = {data_own[31], data_own} + {data_value[31], data_value};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= data_valid;
    end
    sum_location <= data_location;
    if (total[32] != total[31]) begin
      sum_value <= total[32] ? 32'h8000_0000 : 32'h7fff_ffff;
    end else begin
      sum_value <= total[31:0];
    end
    sum_other <= data_other;
  end

  // WRITE
  assign write_enable[0] = sum_valid && !sum_location[8];
  assign write_enable[1] = sum_valid && sum_location[8];
  assign write_address = sum_location[7:1];
  assign write_data = {sum_value, sum_value};
  assign write_half = {sum_location[0], !sum_location[0]};

  assign pending = read_valid || data_valid;

endmodule
