// Two-word prefetch queue that streams the view's window words to the merge.
module ddbp_prefetch (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start,
  input  logic        half,
  output logic        read_enable,
  output logic [6:0]  read_address,
  input  logic [63:0] read_data,
  input  logic        pop,
  output logic [63:0] head,
  output logic        head_valid
);

  logic [8:0]  read_count;                // window words read in this view, 4 rows of 64
  logic        read_half;
  logic        landing;                   // a read was made at the last edge
  logic [63:0] second;
  logic        second_valid;

  // READ COUNTER
  // Reads run ahead on free slots alone and wrap from word 63 of one row to
  // word 0 of the next, so the merge compare stays off this path.
  logic [1:0] credits;

  assign credits = {1'b0, head_valid} + {1'b0, second_valid} + {1'b0, landing};
  assign read_enable = !read_count[8] && credits < 2'd2;
  assign read_address = {read_half, read_count[5:0]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_count <= 9'h100;
      landing <= 1'b0;
    end else if (start) begin
      read_count <= 9'h000;
      landing <= 1'b0;
    end else begin
      if (read_enable) begin
        read_count <= read_count + 9'd1;
      end
      landing <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_half <= half;
    end
  end

  // QUEUE
  logic [63:0] kept_head;
  logic        kept_head_valid;
  logic        kept_second_valid;

  assign kept_head = pop ? second : head;
  assign kept_head_valid = pop ? second_valid : head_valid;
  assign kept_second_valid = pop ? 1'b0 : second_valid;

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= kept_head_valid || landing;
      second_valid <= kept_second_valid || (landing && kept_head_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (landing && !kept_head_valid) begin
      head <= read_data;
    end else begin
      head <= kept_head;
    end
    if (landing && kept_head_valid) begin
      second <= read_data;
    end
  end

endmodule
