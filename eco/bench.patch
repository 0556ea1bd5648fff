diff -ruN a/tb/ahb_checker.sv b/tb/ahb_checker.sv
--- a/tb/ahb_checker.sv	2026-12-26 13:25:31.666726283 +0000
+++ b/tb/ahb_checker.sv	2026-12-26 13:25:31.669508282 +0000
@@ -1,6 +1,9 @@
 module ahb_checker #(
   parameter int RESET_GRACE = 4,                // fabric cycles from reset assertion to the slave's reset state
-  parameter int WAIT_LIMIT = 256
+  parameter int WAIT_LIMIT = 256,
+  parameter bit [11:0] ID_ADDRESS = 12'h100,
+  parameter bit [11:0] STATUS_ADDRESS = 12'h104,
+  parameter bit [31:0] ID_VALUE = 32'h0
 ) (
   input logic clk,
   input logic rst_n,
@@ -30,6 +33,8 @@
   bit [2:0] held_size = '0;
   bit held_sel = 1'b0;
   int waits = 0;
+  bit [11:0] data_addr = '0;
+  bit [2:0] data_size = '0;
   int errors = 0;
   int transfers = 0;
   int error_responses = 0;
@@ -75,6 +80,25 @@
       end
       previous_error_first <= (hresp === 1'b1 && hreadyout === 1'b0);
 
+      // ID AND STATUS
+      // a STATUS write completes in its first data cycle with OKAY, an ID write gets the two-cycle ERROR, and
+      // the ID reads its value with no wait state
+      if (data_phase && data_size == 3'd2 && data_addr == STATUS_ADDRESS && data_write && waits == 0
+          && !(hreadyout === 1'b1 && hresp === 1'b0)) begin
+        errors <= errors + 1;
+        $error("AHB: STATUS write without a zero-wait OKAY (HREADYOUT %b HRESP %b)", hreadyout, hresp);
+      end
+      if (data_phase && data_size == 3'd2 && data_addr == ID_ADDRESS && data_write && waits == 0
+          && !(hreadyout === 1'b0 && hresp === 1'b1)) begin
+        errors <= errors + 1;
+        $error("AHB: ID write without the first ERROR cycle (HREADYOUT %b HRESP %b)", hreadyout, hresp);
+      end
+      if (data_phase && data_size == 3'd2 && data_addr == ID_ADDRESS && !data_write
+          && !(hreadyout === 1'b1 && hresp === 1'b0 && hrdata === ID_VALUE)) begin
+        errors <= errors + 1;
+        $error("AHB: ID read gave HREADYOUT %b HRESP %b HRDATA 0x%08h", hreadyout, hresp, hrdata);
+      end
+
       // WAIT STATES
       if (hreadyout === 1'b0) begin
         waits <= waits + 1;
@@ -98,6 +122,8 @@
       if (hready === 1'b1) begin
         data_phase <= hsel === 1'b1 && htrans[1] === 1'b1;
         data_write <= hwrite;
+        data_addr <= haddr;
+        data_size <= hsize;
         if (hsel === 1'b1 && htrans[1] === 1'b1) transfers <= transfers + 1;
         if (hresp === 1'b1) error_responses <= error_responses + 1;
       end
diff -ruN a/tb/bench_plan.sv b/tb/bench_plan.sv
--- a/tb/bench_plan.sv	2026-12-26 13:25:31.666805266 +0000
+++ b/tb/bench_plan.sv	2026-12-26 13:25:31.669724954 +0000
@@ -25,7 +25,7 @@
 
   typedef enum int {
     SET_OFFER_INTERVAL, SET_OFFER_HIGH, SET_STREAM, SET_MALFORMED, SET_INTERVAL_ACTIVE, SET_LATENCY,
-    SET_READY_RANDOM, SET_PIPELINED, SET_ISSUE_IN_RESET, SET_STREAM_CONTRACTS
+    SET_READY_RANDOM, SET_PIPELINED, SET_ISSUE_IN_RESET, SET_STREAM_CONTRACTS, SET_STATUS_POLL, SET_CLEAR_PERIOD
   } setting_t;
 
   typedef enum int {
@@ -34,7 +34,8 @@
     CALL_CHECK_STARVATION, CALL_FIRST_ACCESS, CALL_CLEAR_AHB_QUEUE, CALL_DEEP_LADDERS, CALL_MARK_SOLO,
     CALL_CHECK_SOLO, CALL_MARK_ORDER, CALL_CHECK_ORDER, CALL_ARM_ALTERNATION, CALL_CHECK_ALTERNATION,
     CALL_MARK_PROTECTION, CALL_CHECK_PROTECTION, CALL_WIDE_QUANTITIES, CALL_MARK_ACCEPTS, CALL_CHECK_ACCEPTS,
-    CALL_SHALLOW_LADDERS
+    CALL_SHALLOW_LADDERS, CALL_SCHEDULE_CLEAR, CALL_CHECK_FLAG, CALL_CHECK_FLAG_SEEN, CALL_CHECK_DROPS,
+    CALL_MARK_SHADOW, CALL_CHECK_SHADOW
   } call_t;
 
   typedef struct {
@@ -155,6 +156,18 @@
       add_step(STEP_CALL, what, .x(x), .y(y));
     endfunction
 
+    // STATUS writes: bit 3 clears the dropped flag, the other bits are ignored
+    function void clear_flag();
+      ahb_transfer(1'b1, STATUS_ADDRESS, (random32() & ~32'h8) | 32'h8);
+      ahb_drain();
+    endfunction
+
+    function void check_flag(bit expected);
+      ahb_transfer(1'b0, STATUS_ADDRESS, 0);
+      ahb_drain();
+      call(CALL_CHECK_FLAG, expected);
+    endfunction
+
     function void read_back_definitions();
       for (int i = 0; i < STRATEGIES; i++) ahb_transfer(1'b0, 12'(i * 4), 32'h0);
       ahb_drain();
@@ -234,6 +247,8 @@
         end
       end
       drain("the sustained stream");
+      check_flag(1'b1);
+      call(CALL_CHECK_FLAG_SEEN);
       set(SET_INTERVAL_ACTIVE, 0);
       set(SET_READY_RANDOM, 0);
       set(SET_OFFER_INTERVAL, 0);
@@ -396,6 +411,7 @@
       drain("malformed updates");
       cycles(300);
       call(CALL_CHECK_MALFORMED);
+      check_flag(1'b1);
       quiesce("malformed updates");
       plan_cover_phase();
     endfunction
@@ -598,7 +614,11 @@
         ahb_transfer(1'b1, unmapped[x], 32'h8000_0400);
       end
       ahb_transfer(1'b1, ID_ADDRESS, 32'h0);
+      ahb_transfer(1'b1, ID_ADDRESS, 32'hFFFF_FFFF);
       ahb_transfer(1'b1, STATUS_ADDRESS, 32'h7);
+      ahb_transfer(1'b1, STATUS_ADDRESS, 32'hFFFF_FFF7);
+      ahb_transfer(1'b1, STATUS_ADDRESS, 32'hFFFF_FFFF);
+      ahb_transfer(1'b0, STATUS_ADDRESS, 0);
       ahb_transfer(1'b1, 12'h008, 32'h8000_0400, 3'd2, 1'b0);
       ahb_transfer(1'b1, 12'h008, 32'h8000_0400, 3'd2, 1'b1, 2'b00);
       ahb_transfer(1'b1, 12'h008, 32'h8000_0400, 3'd2, 1'b1, 2'b01);
@@ -619,6 +639,11 @@
       write_definition(8, 1'b1, 8, 9, 4);
       ahb_transfer(1'b0, 12'h00C, 0, 3'd1);
       ahb_transfer(1'b0, 12'h004, 0, 3'd2, 1'b1, 2'b11, 3'd1);
+      ahb_transfer(1'b1, STATUS_ADDRESS, 32'h8);
+      ahb_transfer(1'b0, STATUS_ADDRESS, 0);
+      ahb_transfer(1'b1, ID_ADDRESS, 32'h8);
+      ahb_transfer(1'b1, STATUS_ADDRESS, 32'h0);
+      ahb_transfer(1'b0, ID_ADDRESS, 0);
       ahb_drain();
       set(SET_PIPELINED, 0);
       read_back_definitions();
@@ -642,11 +667,33 @@
       quiesce("writes during the core reset");
       ahb_transfer(1'b0, STATUS_ADDRESS, 0);
       ahb_drain();
+
+      // after a core reset a strategy stays disabled in the core until its copy arrives; writes to DEF[0]
+      // during the copy of all 24 are copied between them and hold back the copy of DEF[23]
+      write_definition(23, 1'b1, 0, 4, 0);
+      ahb_drain();
+      quiesce("strategy 23 on contracts 0 to 3");
+      set(SET_STATUS_POLL, 1);
+      reset(1);
+      wait_resets();
+      call(CALL_MARK_SHADOW, 23);
+      for (int i = 0; i < 16; i++) write_definition(0, 1'b1, i % 8, 4, 0);
+      wait_ready("the core reset before the copy of strategy 23");
+      build_book(0, 3, 2, 2, 1000);
+      drain("the legs of strategy 23");
+      for (int side = 0; side < 2; side++) send(2'd1, side, 0, 0, level_price(0, side, 0), 32'd3);
+      drain("an update on a leg of strategy 23");
+      cycles(400);
+      call(CALL_CHECK_SHADOW);
+      ahb_drain();
+      set(SET_STATUS_POLL, 0);
+      quiesce("the copy of strategy 23");
     endfunction
 
     // Each reset alone and together in mid-traffic, in each cycle of a definition transfer
     function void plan_resets(bit short_run);
       start_up();
+      check_flag(1'b0);
       build_book(0, 19, 4, 10, 10_000);
       drain("ladder build");
       define_random_strategies(8, 0, 19);
@@ -678,6 +725,7 @@
         end
         else define_random_strategies(8, 0, 19);
         read_back_definitions();
+        ahb_transfer(1'b0, STATUS_ADDRESS, 0);
         quiesce($sformatf("reset %0d in mid-traffic", kind));
       end
 
@@ -812,6 +860,8 @@
         set(SET_STREAM, 300);
         for (int w = 0; w < 10; w++) begin
           cycles(random_range(20, 200));
+          if (w % 3 == 0) ahb_transfer(1'b0, STATUS_ADDRESS, 0);
+          if (w == 5) ahb_transfer(1'b1, STATUS_ADDRESS, 32'h8);
           if (random_below(4) == 0) ahb_transfer(1'b1, 12'(random_below(24) * 4), random32());
           else write_definition(random_below(24), random_below(5) != 0, random_below(20), random_range(4, 20),
                                 random_below(8));
@@ -837,6 +887,204 @@
       end
     endfunction
 
+    // STATUS.dropped: every malformed class, the clear against the notice, drops in a row, and each reset
+    // with a notice in flight. STATUS is read in every fabric cycle that the plan leaves free.
+    function void plan_drops();
+      start_up();
+      set(SET_STATUS_POLL, 1);
+      check_flag(1'b0);
+
+      // contracts 1 to 9 hold 4 levels a side and contract 10 holds 16; no strategy is enabled, so the banks
+      // are idle and every drop's core cycle is known
+      for (int c = 1; c <= 10; c++) begin
+        for (int side = 0; side < 2; side++)
+          build_ladder(c, side, (c == 10) ? 16 : 4, 32'd1_000_000 + 32'(c) * 32'd10_000 + (side ? 32'd100 : 32'd0), 8,
+                       1, 1000);
+      end
+      drain("the drop ladders");
+      cycles(300);
+      check_flag(1'b0);
+
+      // EACH MALFORMED CLASS
+      for (int side = 0; side < 2; side++) begin
+        for (int kind = 0; kind < 11; kind++) begin
+          case (kind)
+            0: send(2'd0, side, 40, 0, 32'd5, 32'd5);
+            1: send(2'd1, side, 63, 0, 32'd5, 32'd5);
+            2: send(2'd3, side, 2, 0, 32'd5, 32'd5);
+            3: send(2'd0, side, 3, 0, 32'd5, 32'd0);
+            4: send(2'd1, side, 4, 1, 32'd5, 32'd0);
+            5: send(2'd0, side, 5, 5, 32'd5, 32'd5);
+            6: send(2'd0, side, 6, 15, 32'd5, 32'd5);
+            7: send(2'd1, side, 7, 4, 32'd5, 32'd5);
+            8: send(2'd1, side, 8, 15, 32'd5, 32'd5);
+            9: send(2'd2, side, 9, 4, 32'd0, 32'd0);
+            default: send(2'd2, side, 1, 11, 32'd0, 32'd0);
+          endcase
+          cycles(100);
+          check_flag(1'b1);
+          if (kind == 5) begin
+            ahb_transfer(1'b1, STATUS_ADDRESS, 32'hFFFF_FFF7);
+            check_flag(1'b1);
+          end
+          clear_flag();
+          cycles(100);
+          check_flag(1'b0);
+        end
+      end
+
+      // updates that are taken: a new on a full ladder drops its level 15 but is no drop, a delete without
+      // quantity, a new at level 15 of 15
+      send(2'd0, 1'b0, 10, 3, 32'd1_099_990, 32'd9);
+      send(2'd2, 1'b1, 10, 2, 32'd0, 32'd0);
+      send(2'd0, 1'b1, 10, 15, 32'd1_100_300, 32'd9);
+      send(2'd1, 1'b0, 10, 0, 32'd1_100_001, 32'd4);
+      drain("updates that are taken");
+      cycles(100);
+      check_flag(1'b0);
+
+      // CLEAR AGAINST A LONE DROP
+      // before the drop, in its fabric cycle, at the edge of its notice and after it
+      for (int phase = 0; phase < 2; phase++) begin
+        for (int lead = 2; lead <= 22; lead++) begin
+          call(CALL_SCHEDULE_CLEAR, lead);
+          cycles(phase);
+          send(2'd3, 1'(lead % 2), 2, 0, 32'd5, 32'd5);
+          cycles(110);
+          clear_flag();
+        end
+      end
+
+      // A DROP BEHIND A NOTICE IN FLIGHT
+      // the clear undoes the first notice's set, and the second drop's own notice must set the flag again
+      for (int gap = 2; gap <= 24; gap += 2) begin
+        for (int lead = 6; lead <= 12; lead += 2) begin
+          call(CALL_SCHEDULE_CLEAR, lead);
+          send(2'd3, 1'b0, 2, 0, 32'd5, 32'd5);
+          cycles(gap);
+          send(2'd0, 1'b1, 45, 0, 32'd5, 32'd5);
+          cycles(110);
+          clear_flag();
+        end
+      end
+
+      // DROPS EVERY SECOND CORE CYCLE
+      // in ingest and in the banks, alone and under clears every 11, 23 and 29 fabric cycles
+      set(SET_STREAM_CONTRACTS, 1, 9);
+      set(SET_MALFORMED, 100);
+      set(SET_OFFER_INTERVAL, 2);
+      set(SET_STREAM, 120);
+      drain("a burst of drops");
+      cycles(60);
+      check_flag(1'b1);
+      clear_flag();
+      cycles(60);
+      check_flag(1'b0);
+      for (int period = 11; period <= 29; period += 6) begin
+        set(SET_CLEAR_PERIOD, period == 17 ? 23 : period);
+        set(SET_STREAM, 200);
+        drain("drops under clears");
+        set(SET_CLEAR_PERIOD, 0);
+        cycles(60);
+        check_flag(1'b1);
+        clear_flag();
+      end
+      set(SET_MALFORMED, 0);
+      set(SET_OFFER_INTERVAL, 0);
+      set(SET_STREAM_CONTRACTS, 0, -1);
+      cycles(100);
+      check_flag(1'b0);
+
+      // CORE RESET ALONE IN MID-TRAFFIC
+      // the flag keeps its value: set before the reset, and clear with no drop in flight
+      send(2'd3, 1'b0, 2, 0, 32'd5, 32'd5);
+      cycles(100);
+      check_flag(1'b1);
+      for (int flag = 1; flag >= 0; flag--) begin
+        set(SET_STREAM_CONTRACTS, 0, 9);
+        set(SET_OFFER_INTERVAL, 3);
+        set(SET_OFFER_HIGH, 8);
+        set(SET_STREAM, 200);
+        cycles(200);
+        check_flag(1'(flag));
+        reset(1);
+        cycles(80);
+        check_flag(1'(flag));
+        wait_resets();
+        check_flag(1'(flag));
+        // the update offered through the reset was made for the ladders before it, and may now be a drop
+        wait_ready("a core reset in mid-traffic");
+        drain("mid-traffic");
+        cycles(100);
+        clear_flag();
+        cycles(100);
+        check_flag(1'b0);
+      end
+      set(SET_OFFER_INTERVAL, 0);
+      set(SET_OFFER_HIGH, 0);
+      set(SET_STREAM_CONTRACTS, 0, -1);
+
+      // CORE RESET IN EACH CYCLE OF THE NOTICE HANDSHAKE
+      // one drop, or a second one behind its notice; either may be lost, and a lone drop afterwards sets the flag
+      // at its edge
+      for (int offset = 0; offset < 28; offset++) begin
+        send(2'd3, 1'(offset % 2), 2, 0, 32'd5, 32'd5);
+        if (offset % 2 == 1) begin
+          cycles(4);
+          send(2'd0, 1'b0, 47, 0, 32'd5, 32'd5);
+        end
+        drain("a drop before a core reset");
+        cycles(offset);
+        reset(1);
+        wait_resets();
+        clear_flag();
+        wait_ready("a core reset after a drop");
+        check_flag(1'b0);
+        send(2'd0, 1'b0, 50, 0, 32'd5, 32'd5);
+        cycles(60);
+        check_flag(1'b1);
+        clear_flag();
+      end
+
+      // FABRIC RESET ALONE WITH A NOTICE IN FLIGHT
+      // a drop not yet reported before the reset is reported after it, and so is a drop during the reset
+      for (int offset = 0; offset < 28; offset++) begin
+        send(2'd3, 1'(offset % 2), 2, 0, 32'd5, 32'd5);
+        cycles(offset);
+        reset(2);
+        if (offset % 3 == 2) begin
+          fabric_cycles(6 + offset / 3);
+          send(2'd0, 1'b1, 52, 0, 32'd5, 32'd5);
+        end
+        wait_resets();
+        fabric_cycles(40);
+        clear_flag();
+        cycles(100);
+        check_flag(1'b0);
+      end
+
+      // BOTH RESETS IN EACH CYCLE OF THE NOTICE HANDSHAKE
+      // every notice is withdrawn, so the flag reads 0 after both until a new drop
+      for (int offset = 0; offset < 28; offset += 2) begin
+        send(2'd3, 1'(offset % 2), 2, 0, 32'd5, 32'd5);
+        if (offset % 4 == 2) begin
+          cycles(4);
+          send(2'd0, 1'b0, 47, 0, 32'd5, 32'd5);
+        end
+        drain("a drop before both resets");
+        cycles(offset);
+        reset(3);
+        wait_resets();
+        wait_ready("both resets after a drop");
+        check_flag(1'b0);
+        send(2'd0, 1'b1, 50, 0, 32'd5, 32'd5);
+        cycles(60);
+        check_flag(1'b1);
+        clear_flag();
+      end
+      call(CALL_CHECK_DROPS);
+    endfunction
+
   endclass
 
 endpackage
diff -ruN a/tb/implied_pricer_tb.sv b/tb/implied_pricer_tb.sv
--- a/tb/implied_pricer_tb.sv	2026-12-26 13:25:31.666888747 +0000
+++ b/tb/implied_pricer_tb.sv	2026-12-26 13:25:31.669646312 +0000
@@ -88,7 +88,8 @@
 
   bit checking = 1'b0;                          // outputs are judged once the first reset has acted
 
-  ahb_checker #(.RESET_GRACE(FABRIC_RESET_GRACE)) u_ahb_checker (
+  ahb_checker #(.RESET_GRACE(FABRIC_RESET_GRACE), .ID_ADDRESS(ID_ADDRESS), .STATUS_ADDRESS(STATUS_ADDRESS),
+                .ID_VALUE(ID_VALUE)) u_ahb_checker (
     .clk(clk_fabric),
     .rst_n(rst_fabric_n),
     .enabled(checking),
@@ -230,6 +231,13 @@
   longint walk_due[STRATEGIES][2];              // acceptance cycle of an update still waiting for its walk, or -1
   int accepts_marked = 0;
 
+  // SHADOW MONITOR
+  // While STATUS.resend reads 1 after a core reset, the copy of DEF[23] has not started, so the core still holds
+  // strategy 23 disabled and its walks are single empty records
+  bit shadow_watch = 1'b0;
+  int shadow_strategy = 0;
+  int shadow_walks = 0;
+
   // PROTECTION MONITOR
   bit protection_watch = 1'b0;
   int protection_strategy = 0;
@@ -257,6 +265,11 @@
     bit [2:0] burst;
     bit [31:0] data;
     bit in_reset;                               // issued while the fabric reset is asserted
+    bit poll;                                   // a STATUS read of the poll, not from the queue
+    bit flag_must;                              // STATUS.dropped must read 1 after the address phase
+    bit flag_may;                               // STATUS.dropped may read 1
+    longint address_edge;                       // fabric cycle whose edge ends the address phase
+    longint address_ps;
   } transfer_t;
 
   transfer_t ahb_queue[$];
@@ -277,6 +290,58 @@
   bit first_access_pending = 1'b0;
   transfer_t first_access;
 
+  // DROPPED FLAG MONITOR
+  localparam longint ISOLATION_PS = 100_000;    // a drop this long after the latest one finds the crossing idle
+  localparam longint RESET_QUIET_PS = 100_000;  // and this long after either reset pin was low
+  localparam longint LEVEL_WAIT_PS = 2_500_000; // a level drop behind a busy bank is judged within this
+  localparam int BANK_IDLE_CYCLES = 200;        // a bank with no applied update for this long is idle
+  localparam int WALK_IDLE_CYCLES = 2000;       // and no strategy enabled for this long holds a ladder
+  typedef struct {
+    longint due;                                // core cycle whose edge ends the drop's core cycle
+    longint take_ps;
+    bit timed;
+  } drop_pending_t;
+  drop_flag_reference flag_model;
+  drop_pending_t drop_pending[$];
+  longint bank_applied[BANKS];
+  bit strategies_enabled = 1'b0;
+  longint last_enabled_cycle = -100000;
+  longint core_edge_ps = 0;
+  longint core_period_ps = 0;
+  longint fabric_period_ps = 0;
+  longint last_fabric_ps = -1;
+  longint previous_active_ps = -1;             // latest fabric edge out of reset
+  longint last_drop_late_ps = -1_000_000_000;
+  longint last_reset_low_ps = 0;
+  longint last_core_reset_effect_ps = -1;
+  longint last_drop_ps = -1;                   // end of the latest timed drop's core cycle
+  bit last_drop_isolated = 1'b0;
+  int flag_low_edges = 0;
+  bit flag_reset_acted = 1'b0;
+  longint flag_release_edge = -100;
+  bit fabric_in_reset_edge = 1'b0;
+  bit status_poll = 1'b0;
+  int clear_period = 0;
+  longint next_periodic_clear = 0;
+  longint clear_target = -1;                   // fabric cycle at which a scheduled clear ends its data phase
+  bit [31:0] clear_data = 32'h8;
+  longint last_clear_edge = -100;
+  longint last_status_edge = -100;
+  longint poll_run_start_ps = 0;
+  bit last_status_read = 1'b0;
+  int status_reads = 0;
+  int status_reads_set = 0;
+  int clears_done = 0;
+  int clears_in_drop_cycle = 0;
+  int clears_at_notice_edge = 0;
+  int reads_after_clear = 0;
+  int first_reads_after_reset = 0;
+  int held_through_reset = 0;
+  bit last_status_resend = 1'b0;
+  longint figure_drops[$];                     // ends of timed drops' core cycles, waiting for the flag
+  longint drop_flag_largest_ps = 0;
+  int drop_flag_count = 0;
+
   // CHECKS OF THE PORTS WHILE THE CORE IS IN RESET
   function automatic void check_core_reset_ports();
     if (core_low_cycles > CORE_RESET_GRACE) begin
@@ -439,6 +504,57 @@
     walk_length[side] = 0;
   endfunction
 
+  // Set at each clock edge. In this simulator $realtime inside an expression gives whole time units, so it is
+  // first copied to a real.
+  real now_ns = 0.0;
+  longint time_ps = 0;
+
+  function automatic longint now_ps();
+    return time_ps;
+  endfunction
+
+  // A drop's core cycle is the one after the take in ingest, the second after it in an idle bank
+  function automatic void note_drop(int outcome);
+    drop_pending_t d;
+    int bank;
+    bank = update_contract(upd_data) % BANKS;
+    if (outcome == 2) begin
+      bank_applied[bank] = cycle;
+      return;
+    end
+    d.take_ps = now_ps();
+    if (outcome == 0) begin
+      d.due = cycle + 1;
+      d.timed = 1'b1;
+    end
+    else begin
+      d.due = cycle + 2;
+      d.timed = !strategies_enabled && cycle - last_enabled_cycle > WALK_IDLE_CYCLES
+                && cycle - bank_applied[bank] > BANK_IDLE_CYCLES;
+    end
+    drop_pending.push_back(d);
+  endfunction
+
+  function automatic void stamp_drops();
+    while (drop_pending.size() > 0 && drop_pending[0].due <= cycle) begin
+      drop_pending_t d;
+      longint late;
+      bit isolated;
+      bit withdrawn;
+      d = drop_pending.pop_front();
+      late = d.timed ? now_ps() : now_ps() + LEVEL_WAIT_PS;
+      withdrawn = last_core_reset_effect_ps >= d.take_ps;
+      isolated = d.timed && now_ps() - last_drop_late_ps > ISOLATION_PS && now_ps() - last_reset_low_ps > RESET_QUIET_PS;
+      flag_model.add_drop(now_ps(), late, core_period_ps, d.timed, isolated, withdrawn);
+      if (late > last_drop_late_ps) last_drop_late_ps = late;
+      if (d.timed && !withdrawn) begin
+        figure_drops.push_back(now_ps());
+        last_drop_ps = now_ps();
+        last_drop_isolated = isolated;
+      end
+    end
+  endfunction
+
   function automatic void take_record(record_t r);
     int side;
     side = record_side(r);
@@ -446,6 +562,12 @@
     last_record_cycle = cycle;
     if (record_first(r)) begin
       if (walk_open[side]) close_walk(side, 1'b0);
+      if (shadow_watch && last_status_resend && record_strategy(r) == shadow_strategy) begin
+        shadow_walks++;
+        if (!record_last(r) || record_qty(r) != 32'h0)
+          fail($sformatf("strategy %0d walked with a definition before its copy after the core reset: %s",
+                         shadow_strategy, record_text(r)));
+      end
       if (record_level(r) != 0) fail($sformatf("first record with level %0d: %s", record_level(r), record_text(r)));
       walk_open[side] = 1'b1;
       walk_strategy[side] = record_strategy(r);
@@ -483,11 +605,19 @@
   always @(posedge clk_core) begin
     bit accepted;
     bit delivered;
+    now_ns = $realtime;
+    time_ps = longint'(now_ns * 1000.0);
 
     // reset pin
     if (rst_core_n !== 1'b1) begin
       core_low_cycles++;
       if (core_low_cycles == 1 && checking) model.core_reset_asserted(cycle);
+      last_reset_low_ps = now_ps();
+      // the core's registers are reset from the third edge: notices in flight may be withdrawn
+      if (core_low_cycles == 3) begin
+        flag_model.core_reset_effect(fabric_in_reset_edge);
+        last_core_reset_effect_ps = now_ps();
+      end
     end
     else if (core_low_cycles > 0) begin
       core_low_cycles = 0;
@@ -499,6 +629,10 @@
       previous_stalled = 1'b0;
     end
     if (checking) check_core_reset_ports();
+    if (core_edge_ps > 0) core_period_ps = now_ps() - core_edge_ps;
+    core_edge_ps = now_ps();
+    if (strategies_enabled) last_enabled_cycle = cycle;
+    stamp_drops();
 
     // update link
     accepted = checking && upd_valid === 1'b1 && upd_ready === 1'b1;
@@ -507,6 +641,7 @@
       if (core_low_cycles == 0) begin
         int outcome;
         outcome = model.accept_update(upd_data, cycle);
+        note_drop(outcome);
         if (outcome == 2) begin
           for (int i = 0; i < strategy_count; i++)
             if (walk_due[i][update_side(upd_data)] < 0
@@ -627,10 +762,58 @@
   end
 
   // AHB MASTER
+  // Transfers of the plan still to complete; the STATUS poll does not count
+  function automatic bit ahb_busy();
+    return ahb_queue.size() > 0 || (ahb_address_active && !ahb_address_phase.poll)
+           || (ahb_data_active && !ahb_data_phase.poll);
+  endfunction
+
+  function automatic void note_enabled();
+    strategies_enabled = 1'b0;
+    for (int i = 0; i < strategy_count; i++) if (model.registers[i][31]) strategies_enabled = 1'b1;
+    if (strategies_enabled) last_enabled_cycle = cycle;
+  endfunction
+
   function automatic bit fabric_quiet();
     return fabric_cycle - ahb_copy_event > COPY_SETTLE && fabric_cycle - ahb_resend_event > RESEND_SETTLE;
   endfunction
 
+  // Time of the edge that ends fabric cycle n
+  function automatic longint address_ps_of(longint n);
+    return flag_model.fabric_first_ps + n * fabric_period_ps;
+  endfunction
+
+  // STATUS.dropped against the flag model, and the figure: reads in every cycle from before a drop, no clear
+  function automatic void judge_dropped(transfer_t t, logic dropped);
+    status_reads++;
+    if (dropped === 1'b1) status_reads_set++;
+    last_status_read = dropped === 1'b1;
+    if (t.flag_must && dropped !== 1'b1)
+      fail($sformatf("%s %0d, %0d fabric cycles or more after a drop and no clear since",
+                     "STATUS.dropped reads 0 at fabric cycle", t.address_edge, FLAG_BOUND_FABRIC));
+    if (!t.flag_may && dropped !== 1'b0)
+      fail($sformatf("%s %0d with no drop that may have set it since the last clear or reset",
+                     "STATUS.dropped reads 1 at fabric cycle", t.address_edge));
+    if (t.address_edge == last_clear_edge) reads_after_clear++;
+    if (t.address_edge == flag_release_edge + RESUME_EDGE) begin
+      first_reads_after_reset++;
+      if (dropped !== 1'b0) fail("STATUS.dropped is not 0 in the first cycle after the fabric reset");
+    end
+    if (t.address_edge != last_status_edge + 1) poll_run_start_ps = t.address_ps;
+    last_status_edge = t.address_edge;
+    for (int i = figure_drops.size() - 1; i >= 0; i--) begin
+      longint first_edge;
+      first_edge = flag_model.third_edge_after(figure_drops[i], 1'b0) - 2 * fabric_period_ps;
+      if (poll_run_start_ps > first_edge || t.address_ps - figure_drops[i] > 4 * FLAG_BOUND_FABRIC * fabric_period_ps)
+        figure_drops.delete(i);
+      else if (dropped === 1'b1 && t.address_ps > figure_drops[i]) begin
+        if (t.address_ps - figure_drops[i] > drop_flag_largest_ps) drop_flag_largest_ps = t.address_ps - figure_drops[i];
+        drop_flag_count++;
+        figure_drops.delete(i);
+      end
+    end
+  endfunction
+
   function automatic void complete_transfer(transfer_t t, logic response, logic [31:0] rdata, int waits, bit core_reset);
     int index;
     bit expect_error;
@@ -644,7 +827,8 @@
     expect_error = 1'b0;
     if (t.size != 3'd2) expect_error = 1'b1;
     else if (definition) expect_error = t.write && !register_valid(t.data);
-    else if (t.addr == ID_ADDRESS || t.addr == STATUS_ADDRESS) expect_error = t.write;
+    else if (t.addr == ID_ADDRESS) expect_error = t.write;
+    else if (t.addr == STATUS_ADDRESS) expect_error = 1'b0;
     else expect_error = 1'b1;
     if (response !== expect_error) begin
       fail($sformatf("AHB %s of 0x%03h size %0d data 0x%08h: response %s, expected %s", t.write ? "write" : "read",
@@ -662,12 +846,25 @@
         fail($sformatf("AHB definition write to 0x%03h without its wait state", t.addr));
       if (!expect_error) begin
         void'(model.register_write(index, t.data, cycle));
+        note_enabled();
         if (!core_reset) ahb_copy_event = fabric_cycle;
       end
     end
     else if (expect_error) begin
       if (waits < 1 || waits > 2) fail($sformatf("AHB ERROR to 0x%03h with %0d low cycles", t.addr, waits));
     end
+    else if (t.write) begin
+      // STATUS: OKAY with no wait state; bit 3 clears the flag
+      if (waits != 0) fail($sformatf("AHB STATUS write took %0d wait states", waits));
+      if (t.data[STATUS_DROPPED]) begin
+        clears_done++;
+        if (last_drop_ps >= 0 && address_ps_of(fabric_cycle) >= last_drop_ps
+            && address_ps_of(fabric_cycle) - fabric_period_ps < last_drop_ps) clears_in_drop_cycle++;
+        if (last_drop_isolated && last_drop_ps >= 0
+            && address_ps_of(fabric_cycle) == flag_model.third_edge_after(last_drop_ps + core_period_ps, 1'b0))
+          clears_at_notice_edge++;
+      end
+    end
     else if (!t.write) begin
       bit [31:0] expected;
       ahb_last_read = rdata;
@@ -682,11 +879,18 @@
         if (rdata !== ID_VALUE) fail($sformatf("AHB read of the ID register: 0x%08h", rdata));
       end
       else begin
-        if (rdata[31:3] !== 29'h0) fail($sformatf("AHB STATUS 0x%08h has reserved bits set", rdata));
+        if (rdata[31:4] !== 28'h0) fail($sformatf("AHB STATUS 0x%08h has reserved bits set", rdata));
+        judge_dropped(t, rdata[STATUS_DROPPED]);
+        last_status_resend = rdata[2];
         if (core_pin_low_at_fabric && fabric_cycle - fabric_core_low_since > CORE_SEEN_BY_FABRIC && rdata[0] !== 1'b1)
           fail("AHB STATUS bit 0 low while the core is in reset");
+        // after a fabric reset bit 0 stays high until the fabric sees the core running again
         if (!core_pin_low_at_fabric && fabric_cycle - fabric_core_high_since > CORE_SEEN_BY_FABRIC
-            && rdata[0] !== 1'b0) fail("AHB STATUS bit 0 high with the core out of reset");
+            && fabric_cycle - fabric_release_cycle > CORE_SEEN_BY_FABRIC && rdata[0] !== 1'b0)
+          fail("AHB STATUS bit 0 high with the core out of reset");
+        if (t.address_edge == fabric_release_cycle + RESUME_EDGE && fabric_release_cycle > 0 && !core_pin_low_at_fabric
+            && fabric_cycle - fabric_core_high_since > CORE_SEEN_BY_FABRIC && rdata !== 32'h5)
+          fail($sformatf("AHB STATUS 0x%08h in the first cycle after the fabric reset, expected 0x00000005", rdata));
         if (!core_pin_low_at_fabric && fabric_quiet() && rdata[2:1] !== 2'b00)
           fail($sformatf("AHB STATUS 0x%08h shows a copy long after the last write", rdata));
       end
@@ -709,7 +913,63 @@
     ahb_hwrite <= 1'b0;
   endfunction
 
+  // The fabric's registers are reset from the third edge with the pin low to the fourth with it high
+  function automatic void flag_edge();
+    bit clear;
+    longint now;
+    now = now_ps();
+    if (last_fabric_ps < 0) flag_model.fabric_first_ps = now;
+    else if (fabric_period_ps == 0) begin
+      fabric_period_ps = now - last_fabric_ps;
+      flag_model.fabric_period_ps = fabric_period_ps;
+    end
+    last_fabric_ps = now;
+    if (rst_fabric_n !== 1'b1) begin
+      last_reset_low_ps = now;
+      flag_low_edges++;
+      if (flag_low_edges >= 3) flag_reset_acted = 1'b1;
+      fabric_in_reset_edge = flag_low_edges >= 3;
+    end
+    else begin
+      if (flag_low_edges > 0) flag_release_edge = fabric_cycle;
+      flag_low_edges = 0;
+      fabric_in_reset_edge = flag_reset_acted && fabric_cycle <= flag_release_edge + 3;
+      if (fabric_cycle >= flag_release_edge + 3) flag_reset_acted = 1'b0;
+    end
+    clear = rst_fabric_n === 1'b1 && ahb_hready === 1'b1 && ahb_data_active && ahb_data_phase.write
+            && !ahb_data_phase.in_reset && ahb_data_phase.addr == STATUS_ADDRESS && ahb_data_phase.size == 3'd2
+            && ahb_hresp === 1'b0 && ahb_data_phase.data[STATUS_DROPPED];
+    if (clear) last_clear_edge = fabric_cycle;
+    if (fabric_in_reset_edge) begin
+      flag_model.fabric_edge(now, clear, 1'b1, previous_active_ps);
+      if (flag_low_edges == 3) for (int i = 0; i < flag_model.drop_count; i++) if (flag_model.drops[i].certain)
+        held_through_reset++;
+    end
+    else begin
+      flag_model.fabric_edge(now, clear, 1'b0, previous_active_ps);
+      previous_active_ps = now;
+    end
+  endfunction
+
+  function automatic transfer_t status_transfer(bit write, bit [31:0] data);
+    transfer_t t;
+    t.select = 1'b1;
+    t.trans = 2'b10;
+    t.write = write;
+    t.addr = STATUS_ADDRESS;
+    t.size = 3'd2;
+    t.burst = 3'd0;
+    t.data = data;
+    t.in_reset = 1'b0;
+    t.poll = !write;
+    return t;
+  endfunction
+
   always @(posedge clk_fabric) begin
+    now_ns = $realtime;
+    time_ps = longint'(now_ns * 1000.0);
+    flag_edge();
+
     // core reset as the fabric sees it
     if (rst_core_n !== 1'b1) begin
       if (!core_pin_low_at_fabric) fabric_core_low_since = fabric_cycle;
@@ -725,7 +985,10 @@
 
     if (rst_fabric_n !== 1'b1) begin
       fabric_low_cycles++;
-      if (fabric_low_cycles == 1 && checking) model.fabric_reset_asserted(cycle);
+      if (fabric_low_cycles == 1 && checking) begin
+        model.fabric_reset_asserted(cycle);
+        note_enabled();
+      end
       if (ahb_issue_in_reset && ahb_queue.size() > 0) begin
         transfer_t t;
         t = ahb_queue.pop_front();
@@ -751,6 +1014,10 @@
         if (ahb_data_active) complete_transfer(ahb_data_phase, ahb_hresp, ahb_hrdata, ahb_waits, ahb_data_core_reset);
         ahb_data_active = ahb_address_active;
         ahb_data_phase = ahb_address_phase;
+        ahb_data_phase.flag_must = flag_model.must;
+        ahb_data_phase.flag_may = flag_model.may;
+        ahb_data_phase.address_edge = fabric_cycle;
+        ahb_data_phase.address_ps = now_ps();
         ahb_data_core_reset = core_pin_low_at_fabric && fabric_cycle - fabric_core_low_since > CORE_SEEN_BY_FABRIC;
         ahb_waits = 0;
         if (ahb_data_active && ahb_data_phase.write) ahb_hwdata <= ahb_data_phase.data;
@@ -762,15 +1029,37 @@
           ahb_address_active = 1'b1;
           first_access_pending = 1'b0;
         end
-        else if (ahb_queue.size() > 0 && (ahb_pipelined || !ahb_data_active)
+        // a clear scheduled to end its data phase at a given edge, or one every clear_period cycles
+        else if (fabric_cycle - fabric_release_cycle + 1 >= RESUME_EDGE
+                 && ((clear_target >= 0 && fabric_cycle + 2 >= clear_target)
+                     || (clear_period > 0 && fabric_cycle >= next_periodic_clear))) begin
+          transfer_t t;
+          if (clear_target >= 0 && fabric_cycle + 2 > clear_target)
+            fail($sformatf("the clear scheduled for fabric cycle %0d could not be issued", clear_target));
+          if (clear_target >= 0 && fabric_cycle + 2 >= clear_target) clear_target = -1;
+          else next_periodic_clear = fabric_cycle + clear_period;
+          t = status_transfer(1'b1, clear_data | (random32() & ~(32'h1 << STATUS_DROPPED)));
+          drive_address(t);
+          ahb_address_phase = t;
+          ahb_address_active = 1'b1;
+        end
+        else if (ahb_queue.size() > 0 && (ahb_pipelined || !ahb_data_active || status_poll)
                  && (fabric_cycle - fabric_release_cycle + 1 >= RESUME_EDGE || ahb_issue_in_reset)) begin
           transfer_t t;
           t = ahb_queue.pop_front();
           t.in_reset = fabric_cycle - fabric_release_cycle + 1 < RESUME_EDGE;
+          t.poll = 1'b0;
           drive_address(t);
           ahb_address_phase = t;
           ahb_address_active = t.select && t.trans[1];
         end
+        else if (status_poll && fabric_cycle - fabric_release_cycle + 1 >= RESUME_EDGE) begin
+          transfer_t t;
+          t = status_transfer(1'b0, 32'h0);
+          drive_address(t);
+          ahb_address_phase = t;
+          ahb_address_active = 1'b1;
+        end
         else begin
           drive_idle();
           ahb_address_active = 1'b0;
@@ -811,6 +1100,11 @@
       end
       SET_PIPELINED: ahb_pipelined = value != 0;
       SET_ISSUE_IN_RESET: ahb_issue_in_reset = value != 0;
+      SET_STATUS_POLL: status_poll = value != 0;
+      SET_CLEAR_PERIOD: begin
+        clear_period = value;
+        next_periodic_clear = fabric_cycle;
+      end
       SET_STREAM_CONTRACTS: begin
         stream_contracts.delete();
         for (int c = value; c <= more; c++) stream_contracts.push_back(c);
@@ -910,9 +1204,52 @@
         first_access.burst = 3'd0;
         first_access.data = y;
         first_access.in_reset = 1'b0;
+        first_access.poll = 1'b0;
         first_access_pending = 1'b1;
       end
       CALL_CLEAR_AHB_QUEUE: ahb_queue.delete();
+
+      // a clear whose data phase ends x fabric edges from now
+      CALL_SCHEDULE_CLEAR: begin
+        clear_target = fabric_cycle + longint'(x);
+        clear_data = 32'h1 << STATUS_DROPPED;
+      end
+      CALL_CHECK_FLAG: begin
+        if (status_reads == 0) fail("no STATUS read to check the dropped flag");
+        else if (last_status_read != x[0])
+          fail($sformatf("STATUS.dropped read %0d, expected %0d (%s)", last_status_read, x[0],
+                         x[0] ? "a drop must set it" : "nothing may set it"));
+      end
+      CALL_CHECK_FLAG_SEEN: begin
+        $display("dropped flag: %0d of %0d STATUS reads returned it, %0d drops", status_reads_set, status_reads,
+                 flag_model.drops_seen);
+        if (status_reads_set == 0) fail("STATUS.dropped was never seen set");
+      end
+      CALL_MARK_SHADOW: begin
+        shadow_watch = 1'b1;
+        shadow_strategy = int'(x);
+        shadow_walks = 0;
+      end
+      CALL_CHECK_SHADOW: begin
+        $display("shadow: %0d walks of strategy %0d while STATUS.resend read 1", shadow_walks, shadow_strategy);
+        if (shadow_walks == 0)
+          fail($sformatf("no walk of strategy %0d was seen during the copy of all 24", shadow_strategy));
+        shadow_watch = 1'b0;
+      end
+      CALL_CHECK_DROPS: begin
+        $display("drops: %0d drops, %0d timed, %0d on an idle crossing, %0d withdrawn by a core reset",
+                 flag_model.drops_seen, flag_model.drops_timed, flag_model.drops_isolated, flag_model.drops_withdrawn);
+        $display("drops: %0d held through a fabric reset, %0d first reads after a fabric reset", held_through_reset,
+                 first_reads_after_reset);
+        $display("drops: %0d STATUS reads, %0d clears, %0d in the drop's fabric cycle, %0d at the notice edge",
+                 status_reads, clears_done, clears_in_drop_cycle, clears_at_notice_edge);
+        $display("drops: %0d reads in the data phase of a clear", reads_after_clear);
+        if (flag_model.drops_isolated == 0 || clears_in_drop_cycle == 0 || clears_at_notice_edge == 0
+            || reads_after_clear == 0 || first_reads_after_reset == 0 || held_through_reset == 0
+            || flag_model.drops_withdrawn == 0 || drop_flag_count == 0)
+          fail("the drops run did not reach every case of the dropped flag");
+        if (flag_model.overflows > 0) fail("more drops in flight than the flag model holds");
+      end
       CALL_MARK_ACCEPTS: accepts_marked = accepted_count;
       CALL_CHECK_ACCEPTS: begin
         $display("%0d updates accepted during the output stall", accepted_count - accepts_marked);
@@ -1105,7 +1442,7 @@
           end
         end
         STEP_AHB_DRAIN: begin
-          while (ahb_queue.size() > 0 || ahb_address_active || ahb_data_active) begin
+          while (ahb_busy()) begin
             @(posedge clk_fabric);
             if (cycle - start > 50_000) begin
               fail("AHB transfers not completed");
@@ -1117,8 +1454,8 @@
 
         // nothing offered, definitions copied, no record for QUIET_CYCLES: then every book is compared
         STEP_QUIESCE: begin
-          while (update_queue.size() > 0 || stream_remaining > 0 || upd_valid === 1'b1 || ahb_queue.size() > 0
-                 || ahb_address_active || ahb_data_active || cycle - start < QUIET_CYCLES
+          while (update_queue.size() > 0 || stream_remaining > 0 || upd_valid === 1'b1 || ahb_busy()
+                 || cycle - start < QUIET_CYCLES
                  || cycle - last_record_cycle < QUIET_CYCLES || cycle - last_accept_cycle < QUIET_CYCLES
                  || walk_open[0] || walk_open[1] || imp_valid === 1'b1) begin
             @(posedge clk_core);
@@ -1222,6 +1559,10 @@
   // FIGURES AND VERDICT
   bit figures_judged = 1'b0;
 
+  function automatic real drop_flag_cycles();
+    return real'(drop_flag_largest_ps) / real'(fabric_period_ps);
+  endfunction
+
   // The figures are requirements, so a run that measures one over its goal fails
   function automatic void judge_figures();
     figures_judged = 1'b1;
@@ -1229,6 +1570,9 @@
       fail($sformatf("level interval of %0d cycles, goal %0d", level_interval_largest, LEVEL_INTERVAL_GOAL));
     if (update_interval_measured && update_interval > real'(UPDATE_INTERVAL_GOAL))
       fail($sformatf("update interval of %.3f cycles, goal %0d", update_interval, UPDATE_INTERVAL_GOAL));
+    if (test == "drops" && drop_flag_count == 0) fail("drop_flag_fabric_cycles was not measured");
+    if (drop_flag_count > 0 && drop_flag_largest_ps > longint'(FLAG_BOUND_FABRIC) * fabric_period_ps)
+      fail($sformatf("dropped flag %.2f fabric cycles after the drop, bound %0d", drop_flag_cycles(), FLAG_BOUND_FABRIC));
     if (latency_count > 0 && latency_largest > LATENCY_GOAL)
       fail($sformatf("top-level latency of %0d cycles, goal %0d", latency_largest, LATENCY_GOAL));
     else if (latency_count > 0 && latency_largest > LATENCY_BUDGET)
@@ -1261,6 +1605,13 @@
                latency_by_action[0], latency_by_action[1], latency_by_action[2]);
       $display("FIGURE top_latency_cycles %0d", latency_largest);
     end
+    if (flag_model.drops_seen > 0 || status_reads > 0)
+      $display("summary [%s]: %0d drops (%0d timed), %0d STATUS reads (%0d with the flag), %0d clears", test,
+               flag_model.drops_seen, flag_model.drops_timed, status_reads, status_reads_set, clears_done);
+    if (drop_flag_count > 0) begin
+      $display("dropped flag: %0d drops measured with STATUS read in every cycle", drop_flag_count);
+      $display("FIGURE drop_flag_fabric_cycles %.2f", drop_flag_cycles());
+    end
     if (failures == 0 && u_ahb_checker.errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d failures", failures + u_ahb_checker.errors);
     $finish;
@@ -1282,6 +1633,8 @@
     int seed;
     test_plan tests;
     model = new();
+    flag_model = new();
+    for (int b = 0; b < BANKS; b++) bank_applied[b] = -100000;
     for (int i = 0; i < STRATEGIES; i++) begin
       complete_walks[i][0] = 0;
       complete_walks[i][1] = 0;
@@ -1324,6 +1677,7 @@
       "resets": tests.plan_resets($test$plusargs("short"));
       "starvation": tests.plan_starvation();
       "random": tests.plan_random();
+      "drops": tests.plan_drops();
       default: fail($sformatf("unknown test %s", test));
     endcase
     plan = tests.steps;
diff -ruN a/tb/pricer_model.sv b/tb/pricer_model.sv
--- a/tb/pricer_model.sv	2026-12-26 13:25:31.666969277 +0000
+++ b/tb/pricer_model.sv	2026-12-26 13:25:31.669585069 +0000
@@ -26,9 +26,13 @@
   typedef bit [76:0] update_t;                  // upd_data layout
 
   localparam bit [31:0] DEFINITION_MASK = 32'h8007_1F3F;
-  localparam bit [31:0] ID_VALUE = 32'h4950_0100;
+  localparam bit [31:0] ID_VALUE = 32'h4950_0101;
   localparam bit [11:0] ID_ADDRESS = 12'h100;
   localparam bit [11:0] STATUS_ADDRESS = 12'h104;
+  localparam int STATUS_DROPPED = 3;            // STATUS bit of the dropped flag
+
+  // Bound of the dropped flag, from the end of the drop's core cycle
+  localparam int FLAG_BOUND_FABRIC = 19;        // fabric cycles
 
   typedef struct {
     longint cycle;
@@ -40,6 +44,14 @@
     definition_t definition;
   } definition_version_t;
 
+  // One drop as the flag sees it: the fabric edges, in ps, at which its own notice may set the flag
+  typedef struct {
+    longint low;
+    longint high;
+    bit certain;                                // sets the flag in the window, and no clear can have undone it
+    bit withdrawn;                              // a core reset took effect while its notice was in flight
+  } drop_window_t;
+
   // FIELDS
   function automatic bit [1:0] update_action(update_t u);
     return u[76:75];
@@ -685,5 +697,122 @@
     endfunction
 
   endclass
+
+  // DROPPED FLAG
+  // What STATUS.dropped may read at each fabric edge, from the drops and the clears and resets. A drop's own
+  // notice is raised after its pulse, so it sets the flag at the third fabric edge after the core cycle that
+  // follows the drop or later, and within the bound. A clear at an edge undoes only the sets before that edge.
+  class drop_flag_reference;
+
+    localparam int DROP_LIMIT = 512;
+
+    drop_window_t drops[DROP_LIMIT];
+    int drop_count;
+    bit must;                                   // the flag reads 1 after the latest edge
+    bit may;                                    // the flag may read 1 after the latest edge
+    longint fabric_first_ps;
+    longint fabric_period_ps;
+    int drops_seen;
+    int drops_timed;                            // drops whose core cycle the bench knows
+    int drops_isolated;                         // drops on an idle crossing, with the set edge exact
+    int drops_withdrawn;
+    int overflows;
+
+    function new();
+      drop_count = 0;
+      must = 1'b0;
+      may = 1'b0;
+      fabric_first_ps = 0;
+      fabric_period_ps = 2500;
+      drops_seen = 0;
+      drops_timed = 0;
+      drops_isolated = 0;
+      drops_withdrawn = 0;
+      overflows = 0;
+    endfunction
+
+    // Time of the third fabric edge after t, counting an edge at t itself when loose
+    function longint third_edge_after(longint t, bit loose);
+      longint k;
+      if (t < fabric_first_ps) k = 0;
+      else begin
+        k = (t - fabric_first_ps) / fabric_period_ps;
+        if (!(loose && fabric_first_ps + k * fabric_period_ps == t)) k = k + 1;
+      end
+      return fabric_first_ps + (k + 2) * fabric_period_ps;
+    endfunction
+
+    // early and late bound the end of the drop's core cycle; next is the core period
+    function void add_drop(longint early, longint late, longint core_period, bit timed, bit isolated,
+                           bit withdrawn);
+      drop_window_t d;
+      drops_seen++;
+      if (timed) drops_timed++;
+      d.low = third_edge_after(early + core_period, 1'b1);
+      if (timed && isolated && !withdrawn) begin
+        d.high = third_edge_after(late + core_period, 1'b0);
+        drops_isolated++;
+      end
+      else d.high = late + longint'(FLAG_BOUND_FABRIC) * fabric_period_ps;
+      d.certain = timed && !withdrawn;
+      d.withdrawn = withdrawn;
+      if (withdrawn) drops_withdrawn++;
+      if (drop_count >= DROP_LIMIT) begin
+        overflows++;
+        return;
+      end
+      drops[drop_count] = d;
+      drop_count++;
+    endfunction
+
+    function void remove(int i);
+      drops[i] = drops[drop_count - 1];
+      drop_count--;
+    endfunction
+
+    // The core reset reached the core's registers: notices in flight may be withdrawn. With the fabric in reset
+    // they are withdrawn before the fabric runs again, so they never set the flag.
+    function void core_reset_effect(bit fabric_in_reset);
+      for (int i = drop_count - 1; i >= 0; i--) begin
+        if (fabric_in_reset) remove(i);
+        else begin
+          if (!drops[i].withdrawn) drops_withdrawn++;
+          drops[i].certain = 1'b0;
+          drops[i].withdrawn = 1'b1;
+        end
+      end
+    endfunction
+
+    // One rising edge of clk_fabric at time now. clear: a STATUS write with bit 3 ends its data phase here.
+    // in_reset: the fabric's registers are reset at this edge. previous: the latest earlier edge out of reset.
+    function void fabric_edge(longint now, bit clear, bit in_reset, longint previous);
+      if (clear || in_reset) begin
+        for (int i = drop_count - 1; i >= 0; i--) begin
+          if (drops[i].high < now || (in_reset && drops[i].withdrawn)) remove(i);
+          else begin
+            if (drops[i].low <= previous) drops[i].certain = 1'b0;
+            // the core holds the notice through a fabric reset, and it is seen within the bound after it
+            if (in_reset) begin
+              if (drops[i].low < now + fabric_period_ps + fabric_period_ps / 2)
+                drops[i].low = now + fabric_period_ps + fabric_period_ps / 2;
+              if (drops[i].high < now + longint'(FLAG_BOUND_FABRIC + 1) * fabric_period_ps)
+                drops[i].high = now + longint'(FLAG_BOUND_FABRIC + 1) * fabric_period_ps;
+            end
+          end
+        end
+        must = 1'b0;
+        may = 1'b0;
+      end
+      if (in_reset) return;
+      for (int i = drop_count - 1; i >= 0; i--) begin
+        if (drops[i].low <= now) may = 1'b1;
+        if (drops[i].high <= now) begin
+          if (drops[i].certain) must = 1'b1;
+          remove(i);
+        end
+      end
+    endfunction
+
+  endclass
 
 endpackage
