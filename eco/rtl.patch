diff -ru a/rtl/ahb_slave.sv b/rtl/ahb_slave.sv
--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -43,7 +43,8 @@
   input  logic        response_error
 );
 
-  localparam logic [31:0] Identity = 32'h4243_0100 + 32'(LANES);
+  localparam logic [7:0]  Revision = 8'h02;
+  localparam logic [31:0] Identity = {16'h4243, Revision, 8'(LANES)};
 
   typedef enum logic [1:0] {
     READY,
diff -ru a/rtl/antshrike_bc.sv b/rtl/antshrike_bc.sv
--- a/rtl/antshrike_bc.sv
+++ b/rtl/antshrike_bc.sv
@@ -69,6 +69,7 @@
   logic [LANES-1:0]       lane_rsp_error;
   logic [LANES-1:0][31:0] lane_rsp_data;
   logic [LANES-1:0]       lane_busy;
+  logic [LANES-1:0]       lane_set_ready;
   logic [LANES-1:0]       lane_call_valid;
   logic [LANES-1:0]       lane_call_ready;
   logic [LANES-1:0]       lane_call_hdr;
@@ -150,6 +151,7 @@
       .rsp_error  (lane_rsp_error[i]),
       .rsp_data   (lane_rsp_data[i]),
       .busy       (lane_busy[i]),
+      .set_ready  (lane_set_ready[i]),
       .call_valid (lane_call_valid[i]),
       .call_ready (lane_call_ready[i]),
       .call_hdr   (lane_call_hdr[i]),
@@ -237,7 +239,8 @@
     .lane_rsp_valid (lane_rsp_valid),
     .lane_rsp_error (lane_rsp_error),
     .lane_rsp_data  (lane_rsp_data),
-    .lane_busy      (lane_busy)
+    .lane_busy      (lane_busy),
+    .lane_set_ready (lane_set_ready)
   );
 
 endmodule
diff -ru a/rtl/control_hub.sv b/rtl/control_hub.sv
--- a/rtl/control_hub.sv
+++ b/rtl/control_hub.sv
@@ -33,7 +33,8 @@
   input  logic [LANES-1:0]       lane_rsp_valid,
   input  logic [LANES-1:0]       lane_rsp_error,
   input  logic [LANES-1:0][31:0] lane_rsp_data,
-  input  logic [LANES-1:0]       lane_busy
+  input  logic [LANES-1:0]       lane_busy,
+  input  logic [LANES-1:0]       lane_set_ready
 );
 
   logic              fabric_reset;
@@ -167,6 +168,7 @@
     .response_error    (response_error),
     .enable            (enable),
     .busy              (lane_busy),
+    .set_ready         (lane_set_ready),
     .cfg_valid         (cfg_valid),
     .cfg_op            (cfg_op),
     .cfg_lane          (cfg_lane),
diff -ru a/rtl/core_registers.sv b/rtl/core_registers.sv
--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -29,6 +29,7 @@
   // lanes
   output logic [LANES-1:0] enable,
   input  logic [LANES-1:0] busy,
+  input  logic [LANES-1:0] set_ready,
 
   // configuration bus
   output logic             cfg_valid,
@@ -53,7 +54,7 @@
   logic              command_local;
   logic              command_write;
   logic [LANES-1:0]  command_enable;
-  logic [LANES-1:0]  status;
+  logic [2*LANES-1:0] status;
   logic [31:0]       refused;
   logic [31:0]       local_data;
 
@@ -142,7 +143,7 @@
     if (rst)
       status <= '0;
     else
-      status <= busy;
+      status <= {set_ready, busy};
   end
 
   always_ff @(posedge clk) begin
@@ -155,7 +156,7 @@
   always_comb begin
     local_data = '0;
     if (cfg_index[0])
-      local_data = 32'(status);
+      local_data = 32'(status[LANES-1:0]) | (32'(status[2*LANES-1:LANES]) << 8);
     if (cfg_index[1])
       local_data = 32'(enable);
     if (cfg_index[2])
diff -ru a/rtl/lane.sv b/rtl/lane.sv
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -22,6 +22,7 @@
   output logic         rsp_error,
   output logic [31:0]  rsp_data,
   output logic         busy,
+  output logic         set_ready,
   output logic         call_valid,
   input  logic         call_ready,
   output logic         call_hdr,
@@ -29,7 +30,6 @@
 );
 
   logic         start;
-  logic         set_ready;
   logic         fill_half;
   logic         fill_write;
   logic [7:0]   fill_address;
