diff --git a/rtl/lingcod_agg_pkg.sv b/rtl/lingcod_agg_pkg.sv
--- a/rtl/lingcod_agg_pkg.sv
+++ b/rtl/lingcod_agg_pkg.sv
@@ -70,7 +70,7 @@ package lingcod_agg_pkg;
   localparam logic [15:0] REG_NODE_BASE    = 16'h0040;   // 4 words an entry
   localparam logic [15:0] REG_COUNT_BASE   = 16'h0100;
 
-  localparam logic [31:0] ID_VALUE         = 32'h4C47_0100;
+  localparam logic [31:0] ID_VALUE         = 32'h4C47_0101;   // [7:0] metal revision B
 
   localparam int COUNT_TX_FRAMES      = 0;
   localparam int COUNT_TX_NO_MATCH    = 1;
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -311,6 +311,7 @@ module reg_file
   logic [ENTRY_BITS-1:0] entry_read;
   logic [31:0]           read_value;
   logic                  read_mapped;
+  logic                  read_only_write;
   logic                  rdata_clk;
 
   assign entry_read = entry_view[entry];
@@ -340,6 +341,9 @@ module reg_file
     end
   end
 
+  // Revision B answers a write to ID or STATUS with the error status.
+  assign read_only_write = reg_write && (reg_addr == REG_ID || reg_addr == REG_STATUS);
+
   clock_gate u_rdata_gate (
     .clk     (clk),
     .enable  (reg_req),
@@ -357,7 +361,7 @@ module reg_file
       reg_error <= 1'b0;
     end else begin
       reg_ack   <= reg_req;
-      reg_error <= reg_req && !read_mapped;
+      reg_error <= reg_req && (!read_mapped || read_only_write);
     end
   end
 
diff --git a/tb/agg_model.sv b/tb/agg_model.sv
--- a/tb/agg_model.sv
+++ b/tb/agg_model.sv
@@ -541,10 +541,10 @@
 
   localparam bit [31:0] STATUS_IDLE = (32'd64 << 16) | (32'd64 << 9) | 32'd256;
 
-  // Metal revision A: ID ends in the revision, and a write to ID or STATUS
-  // completes as done
-  localparam bit [7:0]  METAL_REVISION  = 8'h00;
-  localparam bit [7:0]  ID_WRITE_STATUS = RING_STATUS_OK;
+  // Metal revision B: ID ends in the revision, and a write to ID or STATUS
+  // ends with the error status
+  localparam bit [7:0]  METAL_REVISION  = 8'h01;
+  localparam bit [7:0]  ID_WRITE_STATUS = RING_STATUS_ERROR;
   localparam bit [31:0] BLOCK_ID        = {24'h4C_4701, METAL_REVISION};
 
   class reg_model;
