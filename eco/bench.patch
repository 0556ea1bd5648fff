diff -ruN a/tb/bench_plan.sv b/tb/bench_plan.sv
--- a/tb/bench_plan.sv	2026-12-26 22:27:44.223180318 +0000
+++ b/tb/bench_plan.sv	2026-12-26 23:13:26.501496215 +0000
@@ -35,7 +35,7 @@
     CALL_CHECK_SOLO, CALL_MARK_ORDER, CALL_CHECK_ORDER, CALL_ARM_ALTERNATION, CALL_CHECK_ALTERNATION,
     CALL_MARK_PROTECTION, CALL_CHECK_PROTECTION, CALL_WIDE_QUANTITIES, CALL_MARK_ACCEPTS, CALL_CHECK_ACCEPTS,
     CALL_SHALLOW_LADDERS, CALL_SCHEDULE_CLEAR, CALL_CHECK_FLAG, CALL_CHECK_FLAG_SEEN, CALL_CHECK_DROPS,
-    CALL_MARK_SHADOW, CALL_CHECK_SHADOW
+    CALL_MARK_SHADOW, CALL_CHECK_SHADOW, CALL_CHECK_AGAIN, CALL_CHECK_AGAIN_CASES
   } call_t;
 
   typedef struct {
@@ -168,6 +168,19 @@
       call(CALL_CHECK_FLAG, expected);
     endfunction
 
+    // STATUS writes with bits 3 and 4 as given, the other bits at random
+    function void clear_flags(bit [31:0] bits);
+      ahb_transfer(1'b1, STATUS_ADDRESS, (random32() & ~STATUS_FLAG_BITS) | bits);
+      ahb_drain();
+    endfunction
+
+    function void check_flags(bit dropped, bit again);
+      ahb_transfer(1'b0, STATUS_ADDRESS, 0);
+      ahb_drain();
+      call(CALL_CHECK_FLAG, dropped);
+      call(CALL_CHECK_AGAIN, again);
+    endfunction
+
     // STATUS read until bits 2 to 0 are 0: the core is out of reset and every copy has arrived
     function void wait_copies();
       add_step(STEP_WAIT_COPIES);
@@ -1121,7 +1134,126 @@
         check_flag(1'b1);
         clear_flag();
       end
+
+      // SECOND DROP FLAG
+      // Drops in ingest on the reserved action and on contracts above 39, whose core cycles are known, on an idle
+      // crossing unless said. Two drops far apart set both flags, and each bit clears alone.
+      clear_flags(STATUS_FLAG_BITS);
+      cycles(100);
+      check_flags(1'b0, 1'b0);
+      send(2'd3, 1'b0, 2, 0, 32'd5, 32'd5);
+      cycles(100);
+      check_flags(1'b1, 1'b0);
+      send(2'd0, 1'b1, 44, 0, 32'd5, 32'd5);
+      cycles(100);
+      check_flags(1'b1, 1'b1);
+      clear_flags(32'h1 << STATUS_DROPPED);
+      check_flags(1'b0, 1'b1);
+      send(2'd3, 1'b1, 2, 0, 32'd5, 32'd5);
+      cycles(100);
+      check_flags(1'b1, 1'b1);
+      clear_flags(32'h1 << STATUS_DROPPED_AGAIN);
+      check_flags(1'b1, 1'b0);
+      send(2'd0, 1'b0, 45, 0, 32'd5, 32'd5);
+      cycles(100);
+      check_flags(1'b1, 1'b1);
+      clear_flags(STATUS_FLAG_BITS);
+      check_flags(1'b0, 1'b0);
+
+      // two drops across a clear of bit 3, with bit 4 cleared too or already clear: one notice after the clear
+      for (int both = 0; both < 2; both++) begin
+        send(2'd3, 1'(both), 2, 0, 32'd5, 32'd5);
+        cycles(100);
+        clear_flags(both ? STATUS_FLAG_BITS : 32'h1 << STATUS_DROPPED);
+        send(2'd0, 1'(both), 46, 0, 32'd5, 32'd5);
+        cycles(100);
+        check_flags(1'b1, 1'b0);
+        clear_flags(STATUS_FLAG_BITS);
+        cycles(100);
+      end
+
+      // two drops two core cycles apart: the first one found the crossing idle and started its own notice
+      send(2'd3, 1'b0, 2, 0, 32'd5, 32'd5);
+      send(2'd0, 1'b1, 47, 0, 32'd5, 32'd5);
+      cycles(100);
+      check_flags(1'b1, 1'b1);
+      clear_flags(STATUS_FLAG_BITS);
+
+      // two drops in one core cycle share a notice: a level drop decided behind a change in an idle bank, and a
+      // drop in ingest two takes later
+      for (int side = 0; side < 2; side++)
+        build_ladder(3, side, 4, 32'd1_030_000 + (side ? 32'd100 : 32'd0), 8, 1, 1000);
+      drain("the ladders of contract 3");
+      for (int round = 0; round < 4; round++) begin
+        cycles(300);
+        send(2'd1, 1'(round % 2), 3, 0, 32'd1_030_000 + 32'(round), 32'd9);
+        send(2'd1, 1'(round / 2), 3, 15, 32'd5, 32'd5);
+        send(2'd0, 1'b0, 48, 0, 32'd5, 32'd5);
+        cycles(100);
+        check_flags(1'b1, 1'b0);
+        clear_flags(STATUS_FLAG_BITS);
+      end
+
+      // a notice that sets bit 4 at the edge of a clear of bit 4 leaves it set; a notice at the edge of a clear of
+      // bit 3 is the first drop after that clear, so a later drop sets bit 4 whatever the clear's place
+      cycles(100);
+      send(2'd3, 1'b0, 2, 0, 32'd5, 32'd5);
+      cycles(100);
+      for (int phase = 0; phase < 4; phase++) begin
+        for (int lead = 2; lead <= 8; lead++) begin
+          clear_flags(32'h1 << STATUS_DROPPED_AGAIN);
+          call(CALL_SCHEDULE_CLEAR, lead, 32'h1 << STATUS_DROPPED_AGAIN);
+          cycles(phase);
+          send(2'd3, 1'(lead % 2), 2, 0, 32'd5, 32'd5);
+          cycles(110);
+        end
+      end
+      for (int phase = 0; phase < 4; phase++) begin
+        for (int lead = 2; lead <= 8; lead++) begin
+          clear_flags(32'h1 << STATUS_DROPPED_AGAIN);
+          call(CALL_SCHEDULE_CLEAR, lead, 32'h1 << STATUS_DROPPED);
+          cycles(phase);
+          send(2'd3, 1'(lead % 2), 2, 0, 32'd5, 32'd5);
+          cycles(110);
+          send(2'd0, 1'b1, 49, 0, 32'd5, 32'd5);
+          cycles(110);
+          check_flags(1'b1, 1'b1);
+        end
+      end
+      clear_flags(STATUS_FLAG_BITS);
+
+      // two drops waiting behind a notice in flight may share the next one, so with a clear between the two
+      // notices the second flag is free
+      for (int gap = 2; gap <= 8; gap += 2) begin
+        for (int lead = 6; lead <= 10; lead += 2) begin
+          cycles(100);
+          call(CALL_SCHEDULE_CLEAR, lead, STATUS_FLAG_BITS);
+          send(2'd3, 1'b0, 2, 0, 32'd5, 32'd5);
+          send(2'd0, 1'b1, 50, 0, 32'd5, 32'd5);
+          cycles(gap);
+          send(2'd0, 1'b0, 51, 0, 32'd5, 32'd5);
+          cycles(110);
+          clear_flags(STATUS_FLAG_BITS);
+        end
+      end
+
+      // a core reset keeps both flags, a fabric reset clears both
+      cycles(100);
+      send(2'd3, 1'b0, 2, 0, 32'd5, 32'd5);
+      cycles(100);
+      send(2'd0, 1'b1, 52, 0, 32'd5, 32'd5);
+      cycles(100);
+      check_flags(1'b1, 1'b1);
+      reset(1);
+      wait_resets();
+      check_flags(1'b1, 1'b1);
+      wait_ready("a core reset with both flags set");
+      reset(2);
+      wait_resets();
+      fabric_cycles(10);
+      check_flags(1'b0, 1'b0);
       call(CALL_CHECK_DROPS);
+      call(CALL_CHECK_AGAIN_CASES);
     endfunction
 
   endclass
diff -ruN a/tb/implied_pricer_tb.sv b/tb/implied_pricer_tb.sv
--- a/tb/implied_pricer_tb.sv	2026-12-26 22:27:44.223290223 +0000
+++ b/tb/implied_pricer_tb.sv	2026-12-26 23:15:03.898545755 +0000
@@ -269,6 +269,9 @@
     bit poll;                                   // a STATUS read of the poll, not from the queue
     bit flag_must;                              // STATUS.dropped must read 1 after the address phase
     bit flag_may;                               // STATUS.dropped may read 1
+    bit again_must;                             // the same for STATUS.dropped_again
+    bit again_may;
+    bit again_settled;                          // no notice of a drop is still awaited
     longint address_edge;                       // fabric cycle whose edge ends the address phase
     longint address_ps;
   } transfer_t;
@@ -310,6 +313,9 @@
   localparam longint LEVEL_WAIT_PS = 2_500_000; // a level drop behind a busy bank is judged within this
   localparam int BANK_IDLE_CYCLES = 200;        // a bank with no applied update for this long is idle
   localparam int HOLD_CYCLES = 2000;            // when none of them was on a ladder of an enabled strategy
+  localparam longint OPEN_QUIET_PS = 150_000;   // a drop this long after either reset pin was low, on an idle
+                                                // crossing, starts its own notice
+  localparam int FREE_LOG_LIMIT = 40;           // free outcomes of the second drop flag reported one by one
   typedef struct {
     longint due;                                // core cycle whose edge ends the drop's core cycle
     longint take_ps;
@@ -318,6 +324,7 @@
   drop_flag_reference flag_model;
   drop_pending_t drop_pending[$];
   longint bank_applied[BANKS];
+  longint bank_write_take[BANKS];               // take of a change that found the bank idle and its port free
   longint bank_hold_risk[BANKS];                // latest update or definition change that a hold may delay
   bit strategies_enabled = 1'b0;
   bit contract_covered[CONTRACTS];              // an enabled definition has a leg on the contract
@@ -359,6 +366,24 @@
   longint drop_flag_largest_ps = 0;
   int drop_flag_count = 0;
 
+  // SECOND DROP FLAG MONITOR
+  int again_reads = 0;
+  int again_reads_set = 0;
+  int again_required = 0;
+  int again_barred = 0;
+  int again_free = 0;
+  int again_free_settled = 0;
+  bit again_free_open = 1'b0;                   // the latest read was in a free outcome already reported
+  bit last_again_read = 1'b0;
+  bit last_again_must = 1'b0;
+  bit last_again_may = 1'b0;
+  int clears_dropped_only = 0;
+  int clears_again_only = 0;
+  int clears_both = 0;
+  int drops_behind_write = 0;
+  int core_resets_with_again = 0;
+  int fabric_resets_with_again = 0;
+
   // CHECKS OF THE PORTS WHILE THE CORE IS IN RESET
   function automatic void check_core_reset_ports();
     if (core_low_cycles > CORE_RESET_GRACE) begin
@@ -540,6 +565,12 @@
     contract = update_contract(upd_data);
     bank = contract % BANKS;
     if (outcome == 2) begin
+      // a change is one write, 4 cycles from its decision to upd_done with the port free, and the entry behind
+      // it is decided in the upd_done cycle
+      if (update_action(upd_data) == 2'd1 && !strategies_enabled && !walk_open[0] && !walk_open[1]
+          && cycle - bank_hold_risk[bank] > HOLD_CYCLES && cycle - bank_applied[bank] > BANK_IDLE_CYCLES)
+        bank_write_take[bank] = cycle;
+      else bank_write_take[bank] = -100000;
       bank_applied[bank] = cycle;
       if (contract_covered[contract] || cycle - contract_covered_last[contract] <= HOLD_CYCLES)
         bank_hold_risk[bank] = cycle;
@@ -550,6 +581,11 @@
       d.due = cycle + 1;
       d.timed = 1'b1;
     end
+    else if (bank_write_take[bank] == cycle - 2) begin
+      d.due = cycle + 3;
+      d.timed = 1'b1;
+      drops_behind_write++;
+    end
     else begin
       d.due = cycle + 2;
       d.timed = cycle - bank_hold_risk[bank] > HOLD_CYCLES && cycle - bank_applied[bank] > BANK_IDLE_CYCLES;
@@ -568,7 +604,8 @@
       late = d.timed ? now_ps() : now_ps() + LEVEL_WAIT_PS;
       withdrawn = last_core_reset_effect_ps >= d.take_ps;
       isolated = d.timed && now_ps() - last_drop_late_ps > ISOLATION_PS && now_ps() - last_reset_low_ps > RESET_QUIET_PS;
-      flag_model.add_drop(now_ps(), late, core_period_ps, d.timed, isolated, withdrawn);
+      flag_model.add_drop(now_ps(), late, core_period_ps, d.timed, isolated, withdrawn,
+                          now_ps() - last_reset_low_ps > OPEN_QUIET_PS, now_ps() - last_reset_low_ps <= OPEN_QUIET_PS);
       if (late > last_drop_late_ps) last_drop_late_ps = late;
       if (d.timed && !withdrawn) begin
         figure_drops.push_back(now_ps());
@@ -639,6 +676,7 @@
       last_reset_low_ps = now_ps();
       // the core's registers are reset from the third edge: notices in flight may be withdrawn
       if (core_low_cycles == 3) begin
+        if (flag_model.must_again) core_resets_with_again++;
         flag_model.core_reset_effect(fabric_in_reset_edge);
         last_core_reset_effect_ps = now_ps();
       end
@@ -826,6 +864,38 @@
     return flag_model.fabric_first_ps + n * fabric_period_ps;
   endfunction
 
+  // STATUS.dropped_again against the flag model. Where drops may have shared a notice, or a notice may have come on
+  // either side of a clear, the outcome is free, and the first read of each such outcome after the last notice is
+  // reported.
+  function automatic void judge_again(transfer_t t, logic again);
+    again_reads++;
+    if (again === 1'b1) again_reads_set++;
+    last_again_read = again === 1'b1;
+    last_again_must = t.again_must;
+    last_again_may = t.again_may;
+    if (t.again_must) again_required++;
+    if (!t.again_may) again_barred++;
+    if (t.again_must && again !== 1'b1)
+      fail($sformatf("STATUS.dropped_again reads 0 at fabric cycle %0d after two drops with notices of their own",
+                     t.address_edge));
+    if (!t.again_may && again !== 1'b0)
+      fail($sformatf("STATUS.dropped_again reads 1 at fabric cycle %0d with no second notice that may have set it",
+                     t.address_edge));
+    if (t.address_edge == flag_release_edge + RESUME_EDGE && again !== 1'b0)
+      fail("STATUS.dropped_again is not 0 in the first cycle after the fabric reset");
+    if (t.again_may && !t.again_must) begin
+      again_free++;
+      if (t.again_settled && !again_free_open) begin
+        again_free_settled++;
+        if (again_free_settled <= FREE_LOG_LIMIT)
+          $display("dropped again: free at fabric cycle %0d, as drops may have shared a notice or met a clear; reads %0d",
+                   t.address_edge, again === 1'b1);
+      end
+      again_free_open = t.again_settled;
+    end
+    else again_free_open = 1'b0;
+  endfunction
+
   // STATUS.dropped against the flag model, and the figure: reads in every cycle from before a drop, no clear
   function automatic void judge_dropped(transfer_t t, logic dropped);
     status_reads++;
@@ -898,8 +968,11 @@
       if (waits < 1 || waits > 2) fail($sformatf("AHB ERROR to 0x%03h with %0d low cycles", t.addr, waits));
     end
     else if (t.write) begin
-      // STATUS: OKAY with no wait state; bit 3 clears the flag
+      // STATUS: OKAY with no wait state; bits 3 and 4 clear the flags
       if (waits != 0) fail($sformatf("AHB STATUS write took %0d wait states", waits));
+      if (t.data[STATUS_DROPPED] && t.data[STATUS_DROPPED_AGAIN]) clears_both++;
+      else if (t.data[STATUS_DROPPED]) clears_dropped_only++;
+      else if (t.data[STATUS_DROPPED_AGAIN]) clears_again_only++;
       if (t.data[STATUS_DROPPED]) begin
         clears_done++;
         if (last_drop_ps >= 0 && address_ps_of(fabric_cycle) >= last_drop_ps
@@ -923,8 +996,9 @@
         if (rdata !== ID_VALUE) fail($sformatf("AHB read of the ID register: 0x%08h", rdata));
       end
       else begin
-        if (rdata[31:4] !== 28'h0) fail($sformatf("AHB STATUS 0x%08h has reserved bits set", rdata));
+        if (rdata[31:5] !== 27'h0) fail($sformatf("AHB STATUS 0x%08h has reserved bits set", rdata));
         judge_dropped(t, rdata[STATUS_DROPPED]);
+        judge_again(t, rdata[STATUS_DROPPED_AGAIN]);
         last_status_resend = rdata[2];
         if (rdata[2:0] == 3'b000 && t.address_edge > reset_seen_edge && t.address_edge > idle_status_edge)
           idle_status_edge = t.address_edge;
@@ -982,6 +1056,8 @@
   // The fabric's registers are reset from the third edge with the pin low to the fourth with it high
   function automatic void flag_edge();
     bit clear;
+    bit clear_again;
+    bit status_write;
     longint now;
     now = now_ps();
     if (last_fabric_ps < 0) flag_model.fabric_first_ps = now;
@@ -1002,17 +1078,20 @@
       fabric_in_reset_edge = flag_reset_acted && fabric_cycle <= flag_release_edge + 3;
       if (fabric_cycle >= flag_release_edge + 3) flag_reset_acted = 1'b0;
     end
-    clear = rst_fabric_n === 1'b1 && ahb_hready === 1'b1 && ahb_data_active && ahb_data_phase.write
-            && !ahb_data_phase.in_reset && ahb_data_phase.addr == STATUS_ADDRESS && ahb_data_phase.size == 3'd2
-            && ahb_hresp === 1'b0 && ahb_data_phase.data[STATUS_DROPPED];
-    if (clear) last_clear_edge = fabric_cycle;
+    status_write = rst_fabric_n === 1'b1 && ahb_hready === 1'b1 && ahb_data_active && ahb_data_phase.write
+                   && !ahb_data_phase.in_reset && ahb_data_phase.addr == STATUS_ADDRESS && ahb_data_phase.size == 3'd2
+                   && ahb_hresp === 1'b0;
+    clear = status_write && ahb_data_phase.data[STATUS_DROPPED];
+    clear_again = status_write && ahb_data_phase.data[STATUS_DROPPED_AGAIN];
+    if (clear || clear_again) last_clear_edge = fabric_cycle;
     if (fabric_in_reset_edge) begin
-      flag_model.fabric_edge(now, clear, 1'b1, previous_active_ps);
+      if (flag_low_edges == 3 && flag_model.must_again) fabric_resets_with_again++;
+      flag_model.fabric_edge(now, clear, clear_again, 1'b1, previous_active_ps);
       if (flag_low_edges == 3) for (int i = 0; i < flag_model.drop_count; i++) if (flag_model.drops[i].certain)
         held_through_reset++;
     end
     else begin
-      flag_model.fabric_edge(now, clear, 1'b0, previous_active_ps);
+      flag_model.fabric_edge(now, clear, clear_again, 1'b0, previous_active_ps);
       previous_active_ps = now;
     end
   endfunction
@@ -1105,6 +1184,9 @@
         ahb_data_phase = ahb_address_phase;
         ahb_data_phase.flag_must = flag_model.must;
         ahb_data_phase.flag_may = flag_model.may;
+        ahb_data_phase.again_must = flag_model.must_again;
+        ahb_data_phase.again_may = flag_model.may_again;
+        ahb_data_phase.again_settled = flag_model.drop_count == 0;
         ahb_data_phase.address_edge = fabric_cycle;
         ahb_data_phase.address_ps = now_ps();
         ahb_data_core_reset = core_pin_low_at_fabric && fabric_cycle - fabric_core_low_since > CORE_SEEN_BY_FABRIC;
@@ -1140,11 +1222,15 @@
                  && ((clear_target >= 0 && fabric_cycle + 2 >= clear_target)
                      || (clear_period > 0 && fabric_cycle >= next_periodic_clear))) begin
           transfer_t t;
+          bit scheduled;
           if (clear_target >= 0 && fabric_cycle + 2 > clear_target)
             fail($sformatf("the clear scheduled for fabric cycle %0d could not be issued", clear_target));
-          if (clear_target >= 0 && fabric_cycle + 2 >= clear_target) clear_target = -1;
+          scheduled = clear_target >= 0 && fabric_cycle + 2 >= clear_target;
+          if (scheduled) clear_target = -1;
           else next_periodic_clear = fabric_cycle + clear_period;
-          t = status_transfer(1'b1, clear_data | (random32() & ~(32'h1 << STATUS_DROPPED)));
+          // a scheduled clear writes its bits 3 and 4 as given, a periodic one clears bit 3 and bit 4 at random
+          if (scheduled) t = status_transfer(1'b1, clear_data | (random32() & ~STATUS_FLAG_BITS));
+          else t = status_transfer(1'b1, (32'h1 << STATUS_DROPPED) | (random32() & ~(32'h1 << STATUS_DROPPED)));
           drive_address(t);
           ahb_address_phase = t;
           ahb_address_active = 1'b1;
@@ -1320,10 +1406,10 @@
       end
       CALL_CLEAR_AHB_QUEUE: ahb_queue.delete();
 
-      // a clear whose data phase ends x fabric edges from now
+      // a clear whose data phase ends x fabric edges from now, of bit 3 or of the bits that y gives
       CALL_SCHEDULE_CLEAR: begin
         clear_target = fabric_cycle + longint'(x);
-        clear_data = 32'h1 << STATUS_DROPPED;
+        clear_data = (y != 0) ? y & STATUS_FLAG_BITS : 32'h1 << STATUS_DROPPED;
       end
       CALL_CHECK_FLAG: begin
         if (status_reads == 0) fail("no STATUS read to check the dropped flag");
@@ -1331,6 +1417,31 @@
           fail($sformatf("STATUS.dropped read %0d, expected %0d (%s)", last_status_read, x[0],
                          x[0] ? "a drop must set it" : "nothing may set it"));
       end
+      // the latest read of the second drop flag, which the flag model must also have demanded
+      CALL_CHECK_AGAIN: begin
+        if (again_reads == 0) fail("no STATUS read to check the second drop flag");
+        else if (last_again_read != x[0])
+          fail($sformatf("STATUS.dropped_again read %0d, expected %0d", last_again_read, x[0]));
+        else if (x[0] ? !last_again_must : last_again_may)
+          fail($sformatf("STATUS.dropped_again read %0d as expected, but the flag model left it free", x[0]));
+      end
+      CALL_CHECK_AGAIN_CASES: begin
+        $display("dropped again: %0d drops found the crossing idle, %0d drops in the core cycle of the one before",
+                 flag_model.drops_opening, flag_model.drops_in_one_cycle);
+        $display("dropped again: %0d level drops timed behind a change", drops_behind_write);
+        $display("dropped again: %0d notices surely set it, %0d of them at a clear of bit 4", flag_model.sets_again,
+                 flag_model.sets_again_at_clear);
+        $display("dropped again: %0d notices at a clear of bit 3 with the flag set", flag_model.notices_at_clear);
+        $display("dropped again: clears of bit 3 alone %0d, of bit 4 alone %0d, of both %0d", clears_dropped_only,
+                 clears_again_only, clears_both);
+        $display("dropped again: %0d core and %0d fabric resets with it set, %0d free outcomes", core_resets_with_again,
+                 fabric_resets_with_again, again_free_settled);
+        if (flag_model.drops_opening == 0 || flag_model.drops_in_one_cycle == 0 || drops_behind_write == 0
+            || flag_model.sets_again == 0 || flag_model.sets_again_at_clear == 0 || flag_model.notices_at_clear == 0
+            || clears_dropped_only == 0 || clears_again_only == 0 || clears_both == 0 || core_resets_with_again == 0
+            || fabric_resets_with_again == 0 || again_free_settled == 0)
+          fail("the drops run did not reach every case of the second drop flag");
+      end
       CALL_CHECK_FLAG_SEEN: begin
         $display("dropped flag: %0d of %0d STATUS reads returned it, %0d drops", status_reads_set, status_reads,
                  flag_model.drops_seen);
@@ -1749,9 +1860,12 @@
                latency_by_action[0], latency_by_action[1], latency_by_action[2]);
       $display("FIGURE top_latency_cycles %0d", latency_largest);
     end
-    if (flag_model.drops_seen > 0 || status_reads > 0)
+    if (flag_model.drops_seen > 0 || status_reads > 0) begin
       $display("summary [%s]: %0d drops (%0d timed), %0d STATUS reads (%0d with the flag), %0d clears", test,
                flag_model.drops_seen, flag_model.drops_timed, status_reads, status_reads_set, clears_done);
+      $display("summary [%s]: second drop flag read %0d times, %0d set, %0d required, %0d barred, %0d free", test,
+               again_reads, again_reads_set, again_required, again_barred, again_free);
+    end
     // the figure is the drops run's, and other runs only hold their drops to its goal
     if (drop_flag_count > 0) begin
       $display("dropped flag: %0d drops measured with STATUS read in every cycle, largest %.2f fabric cycles",
@@ -1783,6 +1897,7 @@
     for (int b = 0; b < BANKS; b++) begin
       bank_applied[b] = -100000;
       bank_hold_risk[b] = -100000;
+      bank_write_take[b] = -100000;
     end
     for (int c = 0; c < CONTRACTS; c++) begin
       contract_covered[c] = 1'b0;
diff -ruN a/tb/pricer_model.sv b/tb/pricer_model.sv
--- a/tb/pricer_model.sv	2026-12-26 22:27:44.223768772 +0000
+++ b/tb/pricer_model.sv	2026-12-26 23:15:03.899401374 +0000
@@ -26,10 +26,12 @@
   typedef bit [76:0] update_t;                  // upd_data layout
 
   localparam bit [31:0] DEFINITION_MASK = 32'h8007_1F3F;
-  localparam bit [31:0] ID_VALUE = 32'h4950_0200;
+  localparam bit [31:0] ID_VALUE = 32'h4950_0201;
   localparam bit [11:0] ID_ADDRESS = 12'h100;
   localparam bit [11:0] STATUS_ADDRESS = 12'h104;
   localparam int STATUS_DROPPED = 3;            // STATUS bit of the dropped flag
+  localparam int STATUS_DROPPED_AGAIN = 4;      // STATUS bit of the second drop flag
+  localparam bit [31:0] STATUS_FLAG_BITS = (32'h1 << STATUS_DROPPED) | (32'h1 << STATUS_DROPPED_AGAIN);
 
   // Bound of the dropped flag, from the end of the drop's core cycle
   localparam int FLAG_BOUND_FABRIC = 19;        // fabric cycles
@@ -50,6 +52,12 @@
     longint high;
     bit certain;                                // sets the flag in the window, and no clear can have undone it
     bit withdrawn;                              // a core reset took effect while its notice was in flight
+    longint early;                              // bounds of the end of the drop's core cycle
+    longint late;
+    bit opens;                                  // found the crossing idle, so later drops go in later notices
+    bit touched;                                // a reset came near it, so the handshake around it may have been long
+    bit sourced;                                // an earlier notice surely set bit 3 since its last clear
+    bit undone;                                 // a clear of bit 4 may have come after its notice
   } drop_window_t;
 
   // FIELDS
@@ -734,33 +742,62 @@
   // What STATUS.dropped may read at each fabric edge, from the drops and the clears and resets. A drop's own
   // notice is raised after its pulse, so it sets the flag at the third fabric edge after the core cycle that
   // follows the drop or later, and within the bound. A clear at an edge undoes only the sets before that edge.
+  //
+  // STATUS.dropped_again is set by a notice that arrives while the flag is set and not cleared at that edge. Two
+  // drops surely have notices of their own when the second comes after the first's notice has set the flag,
+  // when the first found the crossing idle and the second is in a later core cycle, or when they are further
+  // apart than the merge window, with no reset near them. Drops in one core cycle share a notice, and so may
+  // other drops, where the outcome is free.
   class drop_flag_reference;
 
     localparam int DROP_LIMIT = 512;
+    localparam longint NEVER = 64'sh7FFF_FFFF_FFFF_FFFF;
 
     drop_window_t drops[DROP_LIMIT];
     int drop_count;
     bit must;                                   // the flag reads 1 after the latest edge
     bit may;                                    // the flag may read 1 after the latest edge
+    bit must_again;                             // the same for the second drop flag
+    bit may_again;
+    longint arrived_early;                      // earliest drop whose notice arrived since the last clear or reset
     longint fabric_first_ps;
     longint fabric_period_ps;
+    longint merge_window_ps;
     int drops_seen;
     int drops_timed;                            // drops whose core cycle the bench knows
     int drops_isolated;                         // drops on an idle crossing, with the set edge exact
     int drops_withdrawn;
+    int drops_opening;                          // drops that found the crossing idle, with no reset near
+    int drops_in_one_cycle;                     // timed drops in the core cycle of the drop before
+    int sets_again;                             // notices that surely set the second flag
+    int sets_again_at_clear;                    // of them, at the edge of a clear of bit 4
+    int notices_at_clear;                       // notices at the edge of a clear of bit 3 with the flag surely set
     int overflows;
+    longint last_early;
+    bit last_timed;
 
     function new();
       drop_count = 0;
       must = 1'b0;
       may = 1'b0;
+      must_again = 1'b0;
+      may_again = 1'b0;
+      arrived_early = NEVER;
       fabric_first_ps = 0;
       fabric_period_ps = 2500;
+      merge_window_ps = 0;
       drops_seen = 0;
       drops_timed = 0;
       drops_isolated = 0;
       drops_withdrawn = 0;
+      drops_opening = 0;
+      drops_in_one_cycle = 0;
+      sets_again = 0;
+      sets_again_at_clear = 0;
+      notices_at_clear = 0;
       overflows = 0;
+      last_early = -1;
+      last_timed = 1'b0;
     endfunction
 
     // Time of the third fabric edge after t, counting an edge at t itself when loose
@@ -774,12 +811,28 @@
       return fabric_first_ps + (k + 2) * fabric_period_ps;
     endfunction
 
-    // early and late bound the end of the drop's core cycle; next is the core period
+    // The later drop b surely has a notice after the one of the earlier drop a
+    function bit apart(drop_window_t a, drop_window_t b);
+      if (b.early > a.high) return 1'b1;
+      if (a.opens && b.early > a.late) return 1'b1;
+      return !a.touched && !b.touched && b.early - a.late > merge_window_ps;
+    endfunction
+
+    // A certain notice before the drop's own, since the last clear of bit 3 or reset
+    function bit has_source(drop_window_t d, int self);
+      if (must) return 1'b1;
+      for (int i = 0; i < drop_count; i++) if (i != self && drops[i].certain && apart(drops[i], d)) return 1'b1;
+      return 1'b0;
+    endfunction
+
+    // early and late bound the end of the drop's core cycle; next is the core period. The merge window is the
+    // specification's, 11 core and 8 fabric periods.
     function void add_drop(longint early, longint late, longint core_period, bit timed, bit isolated,
-                           bit withdrawn);
+                           bit withdrawn, bit opens, bit touched);
       drop_window_t d;
       drops_seen++;
       if (timed) drops_timed++;
+      merge_window_ps = 11 * core_period + 8 * fabric_period_ps;
       d.low = third_edge_after(early + core_period, 1'b1);
       if (timed && isolated && !withdrawn) begin
         d.high = third_edge_after(late + core_period, 1'b0);
@@ -788,7 +841,17 @@
       else d.high = late + longint'(FLAG_BOUND_FABRIC) * fabric_period_ps;
       d.certain = timed && !withdrawn;
       d.withdrawn = withdrawn;
+      d.early = early;
+      d.late = late;
+      d.opens = timed && isolated && !withdrawn && opens;
+      d.touched = touched;
+      d.undone = 1'b0;
+      d.sourced = d.certain && has_source(d, -1);
+      if (d.opens) drops_opening++;
       if (withdrawn) drops_withdrawn++;
+      if (timed && !withdrawn && last_timed && last_early == early) drops_in_one_cycle++;
+      last_timed = timed && !withdrawn;
+      last_early = early;
       if (drop_count >= DROP_LIMIT) begin
         overflows++;
         return;
@@ -815,9 +878,21 @@
       end
     endfunction
 
-    // One rising edge of clk_fabric at time now. clear: a STATUS write with bit 3 ends its data phase here.
-    // in_reset: the fabric's registers are reset at this edge. previous: the latest earlier edge out of reset.
-    function void fabric_edge(longint now, bit clear, bit in_reset, longint previous);
+    // One rising edge of clk_fabric at time now. clear and clear_again: a STATUS write with bit 3 or bit 4 ends
+    // its data phase here. in_reset: the fabric's registers are reset at this edge. previous: the latest earlier
+    // edge out of reset.
+    function void fabric_edge(longint now, bit clear, bit clear_again, bit in_reset, longint previous);
+      longint least;
+      longint second;
+      int least_index;
+      if (!in_reset) begin
+        for (int i = 0; i < drop_count; i++) begin
+          if (drops[i].certain && drops[i].low == now && drops[i].high == now) begin
+            if (clear_again && !clear && drops[i].sourced && !drops[i].undone) sets_again_at_clear++;
+            if (clear && must) notices_at_clear++;
+          end
+        end
+      end
       if (clear || in_reset) begin
         for (int i = drop_count - 1; i >= 0; i--) begin
           if (drops[i].high < now || (in_reset && drops[i].withdrawn)) remove(i);
@@ -825,6 +900,7 @@
             if (drops[i].low <= previous) drops[i].certain = 1'b0;
             // the core holds the notice through a fabric reset, and it is seen within the bound after it
             if (in_reset) begin
+              drops[i].touched = 1'b1;
               if (drops[i].low < now + fabric_period_ps + fabric_period_ps / 2)
                 drops[i].low = now + fabric_period_ps + fabric_period_ps / 2;
               if (drops[i].high < now + longint'(FLAG_BOUND_FABRIC + 1) * fabric_period_ps)
@@ -834,13 +910,58 @@
         end
         must = 1'b0;
         may = 1'b0;
+        arrived_early = NEVER;
+        if (in_reset) begin
+          must_again = 1'b0;
+          may_again = 1'b0;
+        end
+        for (int j = 0; j < drop_count; j++) drops[j].sourced = drops[j].certain && has_source(drops[j], j);
+      end
+      if (clear_again && !in_reset) begin
+        must_again = 1'b0;
+        may_again = 1'b0;
+        for (int j = 0; j < drop_count; j++) if (drops[j].low <= previous) drops[j].undone = 1'b1;
       end
       if (in_reset) return;
+
+      // a notice at this edge may set the second flag when another notice may have come before it since the
+      // last clear, from a drop in an earlier core cycle; a clear of bit 3 at this edge prevents it
+      if (!clear) begin
+        least = NEVER;
+        second = NEVER;
+        least_index = -1;
+        for (int i = 0; i < drop_count; i++) begin
+          if (drops[i].low > previous) continue;
+          if (drops[i].early < least) begin
+            second = least;
+            least = drops[i].early;
+            least_index = i;
+          end
+          else if (drops[i].early < second) second = drops[i].early;
+        end
+        for (int j = 0; j < drop_count; j++) begin
+          longint other;
+          if (drops[j].low > now) continue;
+          other = (j == least_index) ? second : least;
+          if (other < drops[j].late || arrived_early < drops[j].late) may_again = 1'b1;
+        end
+      end
+
       for (int i = drop_count - 1; i >= 0; i--) begin
         if (drops[i].low <= now) may = 1'b1;
         if (drops[i].high <= now) begin
-          if (drops[i].certain) must = 1'b1;
+          drop_window_t arrived;
+          arrived = drops[i];
+          if (arrived.certain) must = 1'b1;
+          if (arrived.certain && arrived.sourced && !arrived.undone) begin
+            must_again = 1'b1;
+            sets_again++;
+          end
+          if (arrived.early < arrived_early) arrived_early = arrived.early;
           remove(i);
+          if (arrived.certain)
+            for (int j = 0; j < drop_count; j++)
+              if (!drops[j].sourced && drops[j].certain && apart(arrived, drops[j])) drops[j].sourced = 1'b1;
         end
       end
     endfunction
