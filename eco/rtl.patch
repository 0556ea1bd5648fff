diff -ruN a/rtl/ahb_regs.v b/rtl/ahb_regs.v
--- a/rtl/ahb_regs.v	2026-12-26 11:55:53.567673615 +0000
+++ b/rtl/ahb_regs.v	2026-12-26 11:56:16.097429786 +0000
@@ -22,10 +22,13 @@
     output wire [4:0]  copy_index,
     output wire [14:0] copy_entry,
     input  wire        copy_busy,
-    input  wire        core_ready
+    input  wire        core_ready,
+
+    // DROP NOTICE
+    input  wire        drop_seen
 );
 
-    localparam [31:0] IDENTITY = 32'h4950_0100;
+    localparam [31:0] IDENTITY = 32'h4950_0101;
     localparam [4:0]  LAST_DEFINITION = 5'd23;
 
     // ADDRESS PHASE DECODE
@@ -42,7 +45,7 @@
     assign address_definition = (ahb_haddr[11:7] == 5'd0) & (ahb_haddr[6:2] <= LAST_DEFINITION) & (ahb_haddr[1:0] == 2'd0);
     assign address_identity = ahb_haddr == 12'h100;
     assign address_status = ahb_haddr == 12'h104;
-    assign access_error = ~size_word | ~(address_definition | ((address_identity | address_status) & ~ahb_hwrite));
+    assign access_error = ~size_word | ~(address_definition | address_status | (address_identity & ~ahb_hwrite));
     assign definition_write = address_definition & ahb_hwrite;
 
     // WRITE DATA CHECK
@@ -170,6 +173,33 @@
     assign copy_index = write_copy ? write_index : resend_index;
     assign copy_entry = write_copy ? commit_entry : resend_entry;
 
+    // DROPPED FLAG
+    // A STATUS write has no wait state, so its data is taken in its only data cycle
+    reg  status_write_phase;
+    reg  dropped;
+    wire dropped_clear;
+    wire dropped_next;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            status_write_phase <= 1'b0;
+        end else begin
+            status_write_phase <= transfer & address_status & ahb_hwrite & size_word;
+        end
+    end
+
+    // A notice and a clear in the same cycle leave the flag set
+    assign dropped_clear = status_write_phase & ahb_hwdata[3];
+    assign dropped_next = drop_seen | (dropped & ~dropped_clear);
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            dropped <= 1'b0;
+        end else begin
+            dropped <= dropped_next;
+        end
+    end
+
     // READ DATA
     reg  [14:0] read_entry;
     wire [31:0] status;
@@ -184,7 +214,8 @@
         end
     end
 
-    assign status = {29'd0, resend_active, copy_busy, ~core_ready};
+    // A read in the data cycle of a clear returns the cleared flag
+    assign status = {28'd0, dropped_next, resend_active, copy_busy, ~core_ready};
 
     always @(posedge clk) begin
         if (!rst_n) begin
diff -ruN a/rtl/drop_crossing.v b/rtl/drop_crossing.v
--- a/rtl/drop_crossing.v	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/drop_crossing.v	2026-12-26 11:56:15.859265676 +0000
@@ -0,0 +1,75 @@
+// Notice of dropped updates from the core to the fabric by a four-phase handshake.
+module drop_crossing (
+    // CORE SIDE
+    input  wire clk_core,
+    input  wire core_rst_n,
+    input  wire drop,            // an update was dropped in the cycle before
+
+    // FABRIC SIDE
+    input  wire clk_fabric,
+    input  wire fabric_rst_n,
+    output wire drop_seen        // high for one fabric cycle for each notice
+);
+
+    // CORE NOTICE
+    reg  notice;
+    reg  pending;
+    wire seen_sync;
+    wire idle;
+    wire launch;
+
+    // A new notice starts only once the last one's acknowledge has fallen
+    assign idle = ~notice & ~seen_sync;
+    assign launch = idle & (pending | drop);
+
+    always @(posedge clk_core) begin
+        if (!core_rst_n) begin
+            notice <= 1'b0;
+        end else if (launch) begin
+            notice <= 1'b1;
+        end else if (seen_sync) begin
+            notice <= 1'b0;
+        end
+    end
+
+    // A drop while a notice is in flight waits for the next one
+    always @(posedge clk_core) begin
+        if (!core_rst_n) begin
+            pending <= 1'b0;
+        end else if (launch) begin
+            pending <= 1'b0;
+        end else if (drop) begin
+            pending <= 1'b1;
+        end
+    end
+
+    // FABRIC ACKNOWLEDGE
+    wire notice_sync;
+    reg  seen;
+
+    sync_2ff u_sync_notice (
+        .clk   (clk_fabric),
+        .rst_n (fabric_rst_n),
+        .d     (notice),
+        .q     (notice_sync)
+    );
+
+    always @(posedge clk_fabric) begin
+        if (!fabric_rst_n) begin
+            seen <= 1'b0;
+        end else begin
+            seen <= notice_sync;
+        end
+    end
+
+    // Only the rise of the notice sets the flag, so a notice that a core reset cuts short sets nothing
+    assign drop_seen = notice_sync & ~seen;
+
+    sync_2ff u_sync_seen (
+        .clk   (clk_core),
+        .rst_n (core_rst_n),
+        .d     (seen),
+        .q     (seen_sync)
+    );
+
+endmodule
diff -ruN a/rtl/implied_pricer.v b/rtl/implied_pricer.v
--- a/rtl/implied_pricer.v	2026-12-26 11:55:53.567863088 +0000
+++ b/rtl/implied_pricer.v	2026-12-26 11:56:16.115265672 +0000
@@ -76,6 +76,7 @@
     wire [9:0]  q_full;
     wire [9:0]  bank_clear_active;
     wire        clear_active;
+    wire        ingest_dropped;
 
     assign clear_active = |bank_clear_active;
 
@@ -93,7 +94,8 @@
         .q_level      (q_level),
         .q_price      (q_price),
         .q_qty        (q_qty),
-        .q_full       (q_full)
+        .q_full       (q_full),
+        .update_dropped (ingest_dropped)
     );
 
     // LADDER BANKS
@@ -119,6 +121,7 @@
     wire [19:0]  bank_done_row;
     wire [9:0]   bank_done_side;
     wire [79:0]  hold_mask;
+    wire [9:0]   bank_dropped;
 
     genvar b;
     generate
@@ -159,7 +162,8 @@
                 .done_row             (bank_done_row[2 * b +: 2]),
                 .done_side            (bank_done_side[b]),
                 .clear_active         (bank_clear_active[b]),
-                .hold_mask            (hold_mask)
+                .hold_mask            (hold_mask),
+                .update_dropped       (bank_dropped[b])
             );
         end
     endgenerate
@@ -312,6 +316,21 @@
         .imp_ready           (imp_ready)
     );
 
+    // DROP NOTICE
+    wire drop;
+    wire drop_seen;
+
+    assign drop = ingest_dropped | (|bank_dropped);
+
+    drop_crossing u_drop_crossing (
+        .clk_core     (clk_core),
+        .core_rst_n   (core_rst_n),
+        .drop         (drop),
+        .clk_fabric   (clk_fabric),
+        .fabric_rst_n (fabric_rst_n),
+        .drop_seen    (drop_seen)
+    );
+
     // DEFINITIONS
     wire        copy_start;
     wire [4:0]  copy_index;
@@ -336,7 +355,8 @@
         .copy_index    (copy_index),
         .copy_entry    (copy_entry),
         .copy_busy     (copy_busy),
-        .core_ready    (core_ready)
+        .core_ready    (core_ready),
+        .drop_seen     (drop_seen)
     );
 
     def_crossing u_def_crossing (
diff -ruN a/rtl/ingest.v b/rtl/ingest.v
--- a/rtl/ingest.v	2026-12-26 11:55:53.567967658 +0000
+++ b/rtl/ingest.v	2026-12-26 11:55:53.803170539 +0000
@@ -18,7 +18,9 @@
     output reg  [3:0]  q_level,
     output reg  [31:0] q_price,
     output reg  [31:0] q_qty,
-    input  wire [9:0]  q_full
+    input  wire [9:0]  q_full,
+
+    output reg         update_dropped  // a malformed update left in the cycle before
 );
 
     localparam ACTION_DELETE   = 2'd2;
@@ -123,6 +125,14 @@
     assign zero_quantity = (qty == 32'd0) & (action != ACTION_DELETE);
     assign drop = ~contract_valid | (action == ACTION_RESERVED) | zero_quantity;
 
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            update_dropped <= 1'b0;
+        end else begin
+            update_dropped <= held_valid & drop;
+        end
+    end
+
     // DISPATCH
     // The queue full flag comes back one cycle late, so a bank pushed in the
     // previous cycle takes no push in this one.
diff -ruN a/rtl/ladder_bank.v b/rtl/ladder_bank.v
--- a/rtl/ladder_bank.v	2026-12-26 11:55:53.568023333 +0000
+++ b/rtl/ladder_bank.v	2026-12-26 11:55:57.795970597 +0000
@@ -44,7 +44,9 @@
     output wire [1:0]  done_row,
     output wire        done_side,
     output reg         clear_active,
-    input  wire [79:0] hold_mask
+    input  wire [79:0] hold_mask,
+
+    output reg         update_dropped  // an update was dropped in the cycle before
 );
 
     localparam ACTION_NEW      = 2'd0;
@@ -252,6 +254,15 @@
     assign start       = engine_free & candidate_valid & ~candidate_drop & ~candidate_held;
     assign take        = engine_free & candidate_valid & (candidate_drop | ~candidate_held);
 
+    // On the free clock, as the engine clock may stop after a drop
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            update_dropped <= 1'b0;
+        end else begin
+            update_dropped <= engine_free & candidate_valid & candidate_drop;
+        end
+    end
+
     always @(posedge engine_clk) begin
         if (!rst_n) begin
             entry_valid_first  <= 1'b0;
