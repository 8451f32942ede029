diff -ru a/rtl/mmu_ahb.sv b/rtl/mmu_ahb.sv
--- a/rtl/mmu_ahb.sv	2026-12-21 13:54:59.239681890 +0000
+++ b/rtl/mmu_ahb.sv	2026-12-21 13:54:59.433644275 +0000
@@ -38,10 +38,17 @@
     WAIT
   } bus_state_t;
 
+  // Identification register
+  localparam logic [15:0] PART_NUMBER    = 16'h464D;
+  localparam logic [7:0]  REVISION_MAJOR = 8'd1;
+  localparam logic [7:0]  REVISION_MINOR = 8'd1;
+  localparam logic [31:0] IDENTIFICATION = {PART_NUMBER, REVISION_MAJOR, REVISION_MINOR};
+
   bus_state_t  state;
   logic        take;
   logic        map_table;
   logic        map_bist;
+  logic        map_ident;
   logic        bad;
   logic        low_write;
   logic        phase_write;
@@ -81,7 +88,8 @@
   assign take      = hsel && hready && htrans[1];
   assign map_table = haddr[11:8] == 4'h0;
   assign map_bist  = haddr[11:3] == 9'h020;
-  assign bad       = hsize != 3'd2 || haddr[1:0] != 2'd0 || !(map_table || map_bist);
+  assign map_ident = haddr[11:2] == 10'h042;
+  assign bad       = hsize != 3'd2 || haddr[1:0] != 2'd0 || !(map_table || map_bist || map_ident);
   assign low_write = map_table && !haddr[2] && hwrite;
 
   // TABLE_HI write without a matching low half
@@ -122,6 +130,8 @@
             state     <= ERROR;
             hreadyout <= 1'b0;
             hresp     <= 1'b1;
+          end else if (take && map_ident) begin
+            hrdata <= hwrite ? 32'd0 : IDENTIFICATION;
           end else if (take && low_write) begin
             low_pending <= 1'b1;
           end else if (take) begin
