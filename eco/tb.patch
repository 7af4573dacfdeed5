--- a/tb/merlin_prach_tb.sv
+++ b/tb/merlin_prach_tb.sv
@@ -27,7 +27,7 @@
   localparam logic [31:0] STATUS_IDLE  = 32'h00000010;
 
   // metal revision of the layout this bench is for
-  localparam logic [31:0] REVISION_VALUE = 32'h00000000;
+  localparam logic [31:0] REVISION_VALUE = 32'h00000001;
 
   // carrier registers, in address order from 0x100 + 0x40 * carrier
   localparam int CONFIG_REG     = 0;
@@ -729,6 +729,10 @@
     endcase
   endfunction
 
+  function automatic bit register_mapped(input logic [11:0] addr);
+    return addr <= REVISION_ADDR || (addr >= 12'h100 && addr <= 12'h114) || (addr >= 12'h140 && addr <= 12'h154);
+  endfunction
+
   // what software last wrote to the carrier registers
   logic [31:0] shadow [0:1][0:CARRIER_REGS-1];
 
@@ -1124,7 +1128,9 @@
     logic [31:0] data;
     logic [31:0] status;
     logic        error;
-    logic [11:0] unmapped [14];
+    logic [11:0] address;
+    logic [31:0] expected;
+    logic [31:0] marker;
     logic [2:0]  sizes [4];
     int first_accept;
     int last_accept;
@@ -1201,13 +1207,40 @@
       fail($sformatf("REVISION read right behind a write to it: %h, responses %b %b", ahb_rdata[1], ahb_error[0],
                      ahb_error[1]));
 
-    // unmapped addresses, some of them one address bit away from a register
-    unmapped = '{12'h01C, 12'h020, 12'h038, 12'h0FC, 12'h118, 12'h13C, 12'h158, 12'h17C, 12'h180, 12'h1C0,
-                 12'h200, 12'h818, 12'h900, 12'hFFC};
-    foreach (unmapped[i])
-      ahb_write_word(unmapped[i], 32'hFFFFFFFF);
-    foreach (unmapped[i])
-      expect_read(unmapped[i], 32'h0, "unmapped address");
+    // every word of the space, with a mapped transfer right behind each ERROR
+    for (int word = 0; word < 1024; word++) begin
+      address = 12'(word * 4);
+      if (register_mapped(address)) begin
+        case (address)
+          ID_ADDR:         expected = ID_VALUE;
+          STATUS_ADDR:     expected = STATUS_IDLE;
+          IRQ_ENABLE_ADDR: expected = 32'h6;
+          REVISION_ADDR:   expected = REVISION_VALUE;
+          default:         expected = address >= 12'h100 ? shadow[address[6]][address[5:2]] : 32'h0;
+        endcase
+        expect_read(address, expected, "mapped register");
+        continue;
+      end
+      marker = 32'hE5C00000 | 32'(address);
+      // a write that reached COMMIT would show as pending in the STATUS read behind it
+      ahb_count = 0;
+      ahb_queue(1'b1, address, 32'hFFFFFFFF);
+      ahb_queue(1'b0, STATUS_ADDR, 32'h0);
+      ahb_queue(1'b0, address, 32'h0);
+      ahb_queue(1'b1, carrier_addr(0, THRESHOLD_REG), marker);
+      ahb_queue(1'b0, carrier_addr(0, THRESHOLD_REG), 32'h0);
+      ahb_run();
+      shadow_write(carrier_addr(0, THRESHOLD_REG), marker);
+      if (ahb_error[0] !== 1'b1 || ahb_error[2] !== 1'b1)
+        fail($sformatf("unmapped address %h: write response %b, read response %b, expected ERROR to both", address,
+                       ahb_error[0], ahb_error[2]));
+      if (ahb_error[1] !== 1'b0 || ahb_rdata[1] !== STATUS_IDLE)
+        fail($sformatf("STATUS right behind a write to unmapped address %h: %h, response %b", address, ahb_rdata[1],
+                       ahb_error[1]));
+      if (ahb_error[3] !== 1'b0 || ahb_error[4] !== 1'b0 || ahb_rdata[4] !== marker)
+        fail($sformatf("THRESHOLD written right behind a read of unmapped address %h: read back %h, responses %b %b",
+                       address, ahb_rdata[4], ahb_error[3], ahb_error[4]));
+    end
     expect_shadow("after writes to unmapped addresses");
     expect_read(IRQ_ENABLE_ADDR, 32'h6, "IRQ_ENABLE after writes to unmapped addresses");
     expect_read(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS after writes to unmapped addresses");
@@ -1340,6 +1373,11 @@
     wait_irq_status(1, "repetition end of carrier 1");
     expect_read(COUNTS_ADDR, 32'h00010202, "COUNTS after a repetition of carrier 1");
     expect_read(IRQ_STATUS_ADDR, 32'h2, "IRQ_STATUS after a repetition of carrier 1");
+    for (int bit_index = 2; bit_index < 12; bit_index++)
+      if (!register_mapped(IRQ_STATUS_ADDR ^ 12'(1 << bit_index)))
+        expect_write_error(IRQ_STATUS_ADDR ^ 12'(1 << bit_index), 32'hFFFFFFFF, 3'd2,
+                           "write to an unmapped address one bit from IRQ_STATUS");
+    expect_read(IRQ_STATUS_ADDR, 32'h2, "IRQ_STATUS after writes to unmapped addresses one bit from it");
     hclk_step(2);
     if (irq_seen !== 1'b0)
       fail("irq high for a status bit that is not enabled");
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -33,8 +33,9 @@
      - case ``backpressure`` under random ``report_ready`` and input gaps,
        with a stall of 2,500 cycles from the first report beat
    * - ``test=registers``
-     - register map with ``REVISION`` at the layout's metal revision (0),
-       unmapped addresses read as zero, refused transfers, commits to busy
+     - register map with ``REVISION`` at the layout's metal revision (1),
+       every word of the space with each unmapped address refused and the
+       transfer behind it served, refused transfers, commits to busy
        carriers (one of them made during a lone occasion, which must stay
        pending until that occasion's final beat is accepted), interrupts and
        the registers after each reset
