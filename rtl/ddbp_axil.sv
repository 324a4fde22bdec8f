// AXI4-Lite slave with the register map and the lite-domain control register.
module ddbp_axil (
  input  logic        lite_clk,
  input  logic        lite_reset_n,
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

  output logic        enable,
  output logic [3:0]  error_clear,    // applied on clk at the next lite edge
  output logic        counter_clear,  // applied on clk at the next lite edge

  input  logic [3:0]  status,
  input  logic [3:0]  error,
  input  logic [31:0] dropped,
  input  logic [31:0] views,
  input  logic [31:0] patches,
  input  logic [15:0] last_view
);

  localparam logic [9:0] WORD_ID        = 10'd0;
  localparam logic [9:0] WORD_CONFIG    = 10'd1;
  localparam logic [9:0] WORD_CTRL      = 10'd2;
  localparam logic [9:0] WORD_STATUS    = 10'd3;
  localparam logic [9:0] WORD_ERROR     = 10'd4;
  localparam logic [9:0] WORD_DROPPED   = 10'd5;
  localparam logic [9:0] WORD_VIEWS     = 10'd6;
  localparam logic [9:0] WORD_PATCHES   = 10'd7;
  localparam logic [9:0] WORD_LAST_VIEW = 10'd8;

  localparam logic [23:0] BLOCK_ID = 24'h0DDB00;
  localparam logic [31:0] BLOCK_CONFIG = {16'd0, 8'(ddbp_pkg::ROWS), 4'(ddbp_pkg::LANES), 4'(ddbp_pkg::TILES)};

  logic       port_ready;       // both reset stages released
  logic       write_address_full;
  logic [9:0] write_word;
  logic       write_data_full;
  logic [3:0] write_bits;       // no writable field lies above bit 3
  logic       write_low_byte;
  logic       read_address_full;
  logic [9:0] read_word;

  logic       write_address_accept;
  logic       write_data_accept;
  logic       write_fire;
  logic       write_address_next;
  logic       write_data_next;
  logic       write_response_next;
  logic       read_address_accept;
  logic       read_response_next;
  logic [31:0] read_value;
  logic [7:0]  revision;         // ID bits 7:0, from tie cells

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  assign port_ready = s_axil_aresetn && lite_reset_n;

  // WRITE CHANNELS
  assign write_address_accept = s_axil_awvalid && s_axil_awready;
  assign write_data_accept = s_axil_wvalid && s_axil_wready;
  assign write_fire = write_address_full && write_data_full && lite_reset_n;

  assign write_address_next = write_address_accept || (write_address_full && !write_fire);
  assign write_data_next = write_data_accept || (write_data_full && !write_fire);
  assign write_response_next = write_fire || (s_axil_bvalid && !s_axil_bready);

  always_ff @(posedge lite_clk) begin
    if (!lite_reset_n) begin
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
    end else begin
      write_address_full <= write_address_next;
      write_data_full <= write_data_next;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (write_address_accept) begin
      write_word <= s_axil_awaddr[11:2];
    end
    if (write_data_accept) begin
      write_bits <= s_axil_wdata[3:0];
      write_low_byte <= s_axil_wstrb[0];
    end
  end

  // The raw reset port is part of each handshake register so that the
  // outputs drop at the first lite edge that samples it low.
  always_ff @(posedge lite_clk) begin
    s_axil_awready <= port_ready && !write_address_next && !write_response_next;
    s_axil_wready <= port_ready && !write_data_next && !write_response_next;
    s_axil_bvalid <= port_ready && write_response_next;
  end

  // CONTROL REGISTER
  always_ff @(posedge lite_clk) begin
    if (!lite_reset_n) begin
      enable <= 1'b1;
    end else if (write_fire && write_word == WORD_CTRL && write_low_byte) begin
      enable <= write_bits[0];
    end
  end

  // Strobes for the registers held on clk
  assign error_clear = (write_fire && write_word == WORD_ERROR && write_low_byte) ? write_bits : 4'd0;
  assign counter_clear = write_fire && write_word == WORD_CTRL && write_low_byte && write_bits[1];

  // REVISION
  ddbp_revision u_revision (
    .revision (revision)
  );

  // READ CHANNEL
  assign read_address_accept = s_axil_arvalid && s_axil_arready;
  assign read_response_next = (read_address_full && lite_reset_n) || (s_axil_rvalid && !s_axil_rready);

  always_ff @(posedge lite_clk) begin
    if (!lite_reset_n) begin
      read_address_full <= 1'b0;
    end else begin
      read_address_full <= read_address_accept;
    end
  end

  always_ff @(posedge lite_clk) begin
    s_axil_arready <= port_ready && !read_address_accept && !read_response_next;
    s_axil_rvalid <= port_ready && read_response_next;
  end

  always_ff @(posedge lite_clk) begin
    if (read_address_accept) begin
      read_word <= s_axil_araddr[11:2];
    end
    if (read_address_full) begin
      s_axil_rdata <= read_value;
    end
  end

  always_comb begin
    case (read_word)
      WORD_ID:        read_value = {BLOCK_ID, revision};
      WORD_CONFIG:    read_value = BLOCK_CONFIG;
      WORD_CTRL:      read_value = {31'd0, enable};
      WORD_STATUS:    read_value = {28'd0, status};
      WORD_ERROR:     read_value = {28'd0, error};
      WORD_DROPPED:   read_value = dropped;
      WORD_VIEWS:     read_value = views;
      WORD_PATCHES:   read_value = patches;
      WORD_LAST_VIEW: read_value = {16'd0, last_view};
      default:        read_value = 32'd0;
    endcase
  end

endmodule
