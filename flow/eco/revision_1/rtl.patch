diff --git a/rtl/sre_config_regs.sv b/rtl/sre_config_regs.sv
index 2e31aff..cc1ccf7 100644
--- a/rtl/sre_config_regs.sv
+++ b/rtl/sre_config_regs.sv
@@ -99,6 +99,19 @@ module sre_config_regs
     end
   end
 
+  // Decode ERROR_STATUS a stage early, free-running and inverted, so that
+  // the decode adds nothing to the error paths into the clock gates. It
+  // equals a decode of command_address in every cycle with command_valid
+  // set, and select_status one of select_address in every cycle with
+  // select_valid set.
+  logic command_other;
+  logic select_status;
+
+  always_ff @(posedge clk) begin
+    command_other <= (cmd_address != ADDR_ERROR_STATUS);
+    select_status <= ~command_other;
+  end
+
   // Address decode
   logic is_shadow;
   logic is_status;
@@ -113,8 +126,9 @@ module sre_config_regs
   assign is_status = (command_address >= ADDR_FRAMES_DONE) & (command_address <= ADDR_ACCESS_ERRORS);
   assign is_revision = (command_address == ADDR_REVISION);
   assign is_vector = (command_address[ADDRESS_BITS-1:8] == 2'b01);
-  assign read_error = command_valid & ~command_write & ~(is_shadow | is_status | is_revision | (is_vector & ~command_busy));
-  assign write_error = command_valid & command_write & ~is_shadow;
+  assign read_error = command_valid & ~command_write
+                    & ~(is_shadow | is_status | is_revision | ~command_other | (is_vector & ~command_busy));
+  assign write_error = command_valid & command_write & ~(is_shadow | ~command_other);
   assign read_ok = command_valid & ~command_write & ~read_error;
   assign vector_read = read_ok & is_vector;
 
@@ -287,6 +301,25 @@ module sre_config_regs
     end
   end
 
+  // Error status. Each bit is set by every event that its counter counts,
+  // saturated or not, and a set wins over a clear in the same cycle. The
+  // register is clocked every cycle, as the spare flip-flops of a metal
+  // revision are.
+  logic [2:0] error_status;
+  logic [2:0] error_event;
+  logic [2:0] error_clear;
+
+  assign error_event = {access_error, reload, input_error_add != 2'd0};
+  assign error_clear = {3{command_valid & command_write & ~command_other}} & command_word[2:0];
+
+  always_ff @(posedge clk) begin
+    if (!logic_rst_n) begin
+      error_status <= '0;
+    end else begin
+      error_status <= error_event | (error_status & ~error_clear);
+    end
+  end
+
   // Metal revision, one kept wrapper per bit
   logic [3:0] metal_revision;
 
@@ -356,6 +389,9 @@ module sre_config_regs
     if (select_error | select_vector) begin
       register_value = '0;
     end
+    if (select_status) begin
+      register_value[2:0] = register_value[2:0] | error_status;
+    end
   end
 
   sre_clock_gate u_result_gate (
diff --git a/rtl/sre_pkg.sv b/rtl/sre_pkg.sv
index f78c477..ddf934e 100644
--- a/rtl/sre_pkg.sv
+++ b/rtl/sre_pkg.sv
@@ -48,6 +48,7 @@ package sre_pkg;
   localparam logic [ADDRESS_BITS-1:0] ADDR_CONFIG_ERRORS = 10'h012;
   localparam logic [ADDRESS_BITS-1:0] ADDR_ACCESS_ERRORS = 10'h013;
   localparam logic [ADDRESS_BITS-1:0] ADDR_REVISION = 10'h015;
+  localparam logic [ADDRESS_BITS-1:0] ADDR_ERROR_STATUS = 10'h016;
   localparam logic [ADDRESS_BITS-1:0] ADDR_MATCH_VECTOR = 10'h100;
 
   // reset values of the configuration set
@@ -62,6 +63,6 @@ package sre_pkg;
   // revision fields, the metal revision in bits of sre_metal_bit
   localparam logic [15:0] BLOCK_CODE = 16'h4A53;
   localparam logic [7:0] BASE_LAYER_REVISION = 8'd3;
-  localparam logic [3:0] METAL_REVISION = 4'd0;
+  localparam logic [3:0] METAL_REVISION = 4'd1;
 
 endpackage
