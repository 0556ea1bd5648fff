diff -ruN a/tests/unit/tb_fabric.sv b/tests/unit/tb_fabric.sv
--- a/tests/unit/tb_fabric.sv	2026-12-26 22:27:44.224583252 +0000
+++ b/tests/unit/tb_fabric.sv	2026-12-26 23:15:03.900124871 +0000
@@ -206,11 +206,22 @@
     integer    status_reads;
     integer    dropped_reads;
 
+    // SECOND DROP FLAG MODEL
+    // Set by a notice while the flag is set and not cleared at that edge, and
+    // cleared by a STATUS write with bit 4; a set wins over its own clear
+    reg        model_again;
+    reg        model_again_next;
+    reg        again_clear;
+    reg        data_again;
+    integer    again_reads;
+
     initial begin
         model_dropped = 0;
+        model_again = 0;
         drop_percent = 0;
         status_reads = 0;
         dropped_reads = 0;
+        again_reads = 0;
         drop_seen = 0;
     end
 
@@ -297,15 +308,20 @@
                 $display("%t read %h got %h expected %h", $realtime, data_addr, hrdata, word_of(model[data_addr[6:2]]));
                 fail("definition read data");
             end
-            if (data_addr == 12'h100 && hrdata != 32'h4950_0200) fail("identity");
+            if (data_addr == 12'h100 && hrdata != 32'h4950_0201) fail("identity");
             if (data_addr == 12'h104) begin
                 status_reads = status_reads + 1;
                 if (data_dropped) dropped_reads = dropped_reads + 1;
-                if (hrdata[31:4] != 0) fail("STATUS bits 31:4 not zero");
+                if (data_again) again_reads = again_reads + 1;
+                if (hrdata[31:5] != 0) fail("STATUS bits 31:5 not zero");
                 if (hrdata[3] != data_dropped) begin
                     $display("%t status %h, dropped expected %0d", $realtime, hrdata, data_dropped);
                     fail("STATUS.dropped");
                 end
+                if (hrdata[4] != data_again) begin
+                    $display("%t status %h, dropped_again expected %0d", $realtime, hrdata, data_again);
+                    fail("STATUS.dropped_again");
+                end
                 if (expect_status_valid && hrdata[2:0] != expect_status[2:0]) begin
                     $display("%t status %h expected %h", $realtime, hrdata, expect_status);
                     fail("status");
@@ -317,8 +333,12 @@
     always @(posedge clk_fabric) begin
         // a STATUS write clears in its only data cycle, which ends at this edge
         status_clear = hreadyout && data_valid && is_status_write(data_write, data_addr, data_size) && data_data[3];
+        again_clear = hreadyout && data_valid && is_status_write(data_write, data_addr, data_size) && data_data[4];
         model_dropped_next = fabric_rst_n && (drop_seen || (model_dropped && !status_clear));
+        model_again_next = fabric_rst_n && ((drop_seen && model_dropped && !status_clear)
+                                            || (model_again && !again_clear));
         model_dropped = model_dropped_next;
+        model_again = model_again_next;
         if (!fabric_rst_n) begin
             if (address_valid || data_valid) abandoned = abandoned + 1;
             expect_ready = 0;
@@ -347,6 +367,7 @@
                 data_data = address_data;
                 data_waits = 0;
                 data_dropped = model_dropped_next;
+                data_again = model_again_next;
                 hwdata <= address_write ? address_data : $urandom;
                 -> address_accepted;
             end else begin
@@ -659,6 +680,81 @@
         settle_and_compare("dropped flag fabric reset");
         if (last_rdata[3] !== 1'b0) fail("flag not cleared by the fabric reset");
 
+        $display("%t PHASE %0s", $realtime, "Second drop flag");
+        // Set by a second notice, and each bit cleared alone or both by one write
+        push(1, 12'h104, 3'b010, 32'h0000_0018);
+        drain();
+        for (step = 0; step < 2; step = step + 1) begin
+            pulse_drop_seen();
+            push(0, 12'h104, 3'b010, 0);
+            drain();
+            if (last_rdata[4:3] !== {1'(step), 1'b1}) fail("first and second notices after a clear");
+        end
+        push(1, 12'h104, 3'b010, 32'hFFFF_FFEF);
+        push(0, 12'h104, 3'b010, 0);
+        drain();
+        if (last_rdata[4:3] !== 2'b10) fail("a clear of bit 3 alone");
+        pulse_drop_seen();
+        push(0, 12'h104, 3'b010, 0);
+        drain();
+        if (last_rdata[4:3] !== 2'b11) fail("a notice after a clear of bit 3 alone with bit 4 set");
+        push(1, 12'h104, 3'b010, 32'hFFFF_FFF7);
+        push(0, 12'h104, 3'b010, 0);
+        drain();
+        if (last_rdata[4:3] !== 2'b01) fail("a clear of bit 4 alone");
+        pulse_drop_seen();
+        push(0, 12'h104, 3'b010, 0);
+        drain();
+        if (last_rdata[4:3] !== 2'b11) fail("a notice after a clear of bit 4 alone");
+        // A read in the data phase of a clear of both returns both cleared
+        push(1, 12'h104, 3'b010, 32'h0000_0018);
+        push(0, 12'h104, 3'b010, 0);
+        drain();
+        if (last_rdata[4:3] !== 2'b00) fail("read in the data phase of a clear of both bits");
+        // A notice at the edge of a clear: of bit 3 with the flag set, it is the first drop after the clear; of bit 4,
+        // the set wins; of both, only bit 3 is set
+        for (step = 0; step < 3; step = step + 1) begin
+            pulse_drop_seen();
+            push(1, 12'h104, 3'b010, step == 0 ? 32'h0000_0008 : step == 1 ? 32'h0000_0010 : 32'h0000_0018);
+            push(0, 12'h104, 3'b010, 0);
+            @(address_accepted);
+            @(negedge clk_fabric);
+            drop_seen = 1'b1;
+            @(negedge clk_fabric);
+            drop_seen = 1'b0;
+            drain();
+            if (last_rdata[4:3] !== (step == 1 ? 2'b11 : 2'b01)) fail("a notice at the edge of a clear");
+            if (step == 0) begin
+                pulse_drop_seen();
+                push(0, 12'h104, 3'b010, 0);
+                drain();
+                if (last_rdata[4:3] !== 2'b11) fail("a notice after one at the edge of a clear of bit 3");
+            end
+            push(1, 12'h104, 3'b010, 32'h0000_0018);
+            drain();
+        end
+        // A read whose address phase ends at the second set edge returns bit 4
+        pulse_drop_seen();
+        push(0, 12'h104, 3'b010, 0);
+        @(negedge clk_fabric);
+        while (!(hsel && htrans[1])) @(negedge clk_fabric);
+        drop_seen = 1'b1;
+        @(negedge clk_fabric);
+        drop_seen = 1'b0;
+        drain();
+        if (last_rdata[4:3] !== 2'b11) fail("read at the second set edge did not return bit 4");
+        // A core reset keeps both bits, a fabric reset clears both
+        core_reset_pulse(CORE_RESET_CYCLES);
+        settle_and_compare("second drop flag core reset");
+        push(0, 12'h104, 3'b010, 0);
+        drain();
+        if (last_rdata[4:3] !== 2'b11) fail("core reset changed the flags");
+        fabric_reset_pulse(FABRIC_RESET_CYCLES);
+        queue_head = queue_tail;
+        push(0, 12'h104, 3'b010, 0);
+        settle_and_compare("second drop flag fabric reset");
+        if (last_rdata[4:3] !== 2'b00) fail("flags not cleared by the fabric reset");
+
         $display("%t PHASE %0s", $realtime, "Back-to-back writes");
         // Back-to-back writes hold the bus while a copy is in flight
         max_write_waits = 0;
@@ -777,8 +873,11 @@
 
         $display("completed %0d transfers, %0d abandoned by reset, %0d OKAY writes, %0d ERROR, %0d copies, %0d def_update",
                  completed, abandoned, okay_writes, error_count, copies, updates);
-        $display("%0d STATUS reads checked, %0d of them with the dropped flag set", status_reads, dropped_reads);
+        $display("%0d STATUS reads checked, %0d of them with the dropped flag set, %0d with the second drop flag set",
+                 status_reads, dropped_reads, again_reads);
         if (dropped_reads < 10 || status_reads - dropped_reads < 10) fail("too few STATUS reads with the flag set or clear");
+        if (again_reads < 10 || status_reads - again_reads < 10)
+            fail("too few STATUS reads with the second drop flag set or clear");
         if (errors == 0 && checker_errors == 0) $display("UNIT PASS");
         else $error("UNIT FAIL: %0d bench errors, %0d protocol errors", errors, checker_errors);
         $finish;
