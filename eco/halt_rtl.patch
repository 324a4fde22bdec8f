--- a/rtl/ddbp.sv
+++ b/rtl/ddbp.sv
@@ -63,6 +63,8 @@
 
   // REGISTERS
   logic        enable;
+  logic        halt;
+  logic        header_enable;
   logic [3:0]  error_clear;
   logic        counter_clear;
   logic [3:0]  status;
@@ -73,6 +75,8 @@
   logic [15:0] last_view;
 
   ddbp_axil u_axil (
+    .clk            (clk),
+    .lite_edge      (lite_edge),
     .lite_clk       (lite_clk),
     .lite_reset_n   (lite_reset_n),
     .s_axil_aresetn (s_axil_aresetn),
@@ -94,6 +98,7 @@
     .s_axil_rvalid  (s_axil_rvalid),
     .s_axil_rready  (s_axil_rready),
     .enable         (enable),
+    .halt           (halt),
     .error_clear    (error_clear),
     .counter_clear  (counter_clear),
     .status         (status),
@@ -104,6 +109,9 @@
     .last_view      (last_view)
   );
 
+  // With HALT set, a sticky error holds back the next header as ENABLE = 0 does.
+  assign header_enable = enable && !(halt && error != 4'd0);
+
   // INTAKE
   logic        bc_valid;
   logic [6:0]  bc_addr;
@@ -131,7 +139,7 @@
     .clk             (clk),
     .reset_n         (core_reset_n),
     .rst_n           (rst_n),
-    .enable          (enable),
+    .enable          (header_enable),
     .view_tdata      (view_tdata),
     .view_tvalid     (view_tvalid),
     .view_tready     (view_tready),
--- a/rtl/ddbp_axil.sv
+++ b/rtl/ddbp_axil.sv
@@ -1,5 +1,7 @@
 // AXI4-Lite slave with the register map and the lite-domain control register.
 module ddbp_axil (
+  input  logic        clk,
+  input  logic        lite_edge,      // the next core edge is also a lite edge
   input  logic        lite_clk,
   input  logic        lite_reset_n,
   input  logic        s_axil_aresetn,
@@ -23,6 +25,7 @@
   input  logic        s_axil_rready,
 
   output logic        enable,
+  output logic        halt,
   output logic [3:0]  error_clear,    // applied on clk at the next lite edge
   output logic        counter_clear,  // applied on clk at the next lite edge
 
@@ -59,6 +62,7 @@
   logic       write_address_accept;
   logic       write_data_accept;
   logic       write_fire;
+  logic       control_write;
   logic       write_address_next;
   logic       write_data_next;
   logic       write_response_next;
@@ -110,17 +114,32 @@
   end
 
   // CONTROL REGISTER
+  assign control_write = write_fire && write_word == WORD_CTRL && write_low_byte;
+
   always_ff @(posedge lite_clk) begin
     if (!lite_reset_n) begin
       enable <= 1'b1;
-    end else if (write_fire && write_word == WORD_CTRL && write_low_byte) begin
+    end else if (control_write) begin
       enable <= write_bits[0];
     end
   end
 
+  // HALT is held on clk and loads only at a core edge that is also a lite
+  // edge, so that a spare flop without a reset pin can hold it. It follows
+  // the lite reset and keeps its value through a core reset, as ENABLE does.
+  always_ff @(posedge clk) begin
+    if (lite_edge) begin
+      if (!lite_reset_n) begin
+        halt <= 1'b0;
+      end else if (control_write) begin
+        halt <= write_bits[2];
+      end
+    end
+  end
+
   // Strobes for the registers held on clk
   assign error_clear = (write_fire && write_word == WORD_ERROR && write_low_byte) ? write_bits : 4'd0;
-  assign counter_clear = write_fire && write_word == WORD_CTRL && write_low_byte && write_bits[1];
+  assign counter_clear = control_write && write_bits[1];
 
   // REVISION
   ddbp_revision u_revision (
@@ -157,7 +176,7 @@
     case (read_word)
       WORD_ID:        read_value = {BLOCK_ID, revision};
       WORD_CONFIG:    read_value = BLOCK_CONFIG;
-      WORD_CTRL:      read_value = {31'd0, enable};
+      WORD_CTRL:      read_value = {29'd0, halt, 1'b0, enable};
       WORD_STATUS:    read_value = {28'd0, status};
       WORD_ERROR:     read_value = {28'd0, error};
       WORD_DROPPED:   read_value = dropped;
--- a/rtl/ddbp_revision.sv
+++ b/rtl/ddbp_revision.sv
@@ -1,6 +1,6 @@
 // Revision field of the ID register, one pair of tie cells a bit.
 module ddbp_revision #(
-  parameter logic [7:0] REVISION = 8'h01
+  parameter logic [7:0] REVISION = 8'h02
 ) (
   output logic [7:0] revision
 );
