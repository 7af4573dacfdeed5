--- a/rtl/ahb_regs.v
+++ b/rtl/ahb_regs.v
@@ -31,7 +31,7 @@
   localparam [2:0] INDEX_COUNTS = 3'd5;
   localparam [2:0] INDEX_REVISION = 3'd6;
 
-  localparam [7:0] METAL_REVISION = 8'd0;
+  localparam [7:0] METAL_REVISION = 8'd1;
 
   localparam [2:0] INDEX_CONFIG = 3'd0;
   localparam [2:0] INDEX_THRESHOLD = 3'd1;
@@ -73,12 +73,14 @@
   wire address_carrier_space = haddr[11:7] == 5'b00010 && !haddr[5];
   wire address_carrier = haddr[6];
   wire carrier_register = address_carrier_space && !(haddr[4] && haddr[3]);
+  wire global_register = address_global && !(haddr[4] && haddr[3] && haddr[2]);
+  wire unmapped = !(global_register || carrier_register);
 
   // a COMMIT in its data phase already locks the carrier for the transfer behind it
   wire commit_write = data_write && data_global && data_index == INDEX_COMMIT;
   wire [1:0] locked = cfg_pending | ({2{commit_write}} & hwdata[1:0]);
 
-  wire refuse = access && (!word_size || (hwrite && carrier_register && locked[address_carrier]));
+  wire refuse = access && (!word_size || unmapped || (hwrite && carrier_register && locked[address_carrier]));
 
   always @(posedge hclk) begin
     if (!hresetn) begin
