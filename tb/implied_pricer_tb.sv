`timescale 1ns/1ps

module implied_pricer_tb;

  import pricer_model::*;
  import bench_plan::*;

  // RESET AND TIMING FIGURES OF THE SPECIFICATION
  localparam int CORE_SEEN_BY_FABRIC = 8;       // fabric cycles for the fabric to see the core reset change
  localparam int COPY_SETTLE = 64;              // fabric cycles after which a definition copy is done
  localparam int RESEND_SETTLE = 1200;          // fabric cycles after which the copy of all 24 is done
  localparam int CLEAR_LIMIT = 1000;            // core cycles from a core reset release to upd_ready
  localparam int QUIET_CYCLES = 240;            // core cycles without a record that count as quiescence

  // CLOCKS
  real core_period_ns = 1.2412;
  real fabric_period_ns = 2.5;
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.2412;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // The fabric clock starts at an offset so that its edges do not line up with the core's
  initial begin
    #0.377;
    forever #(fabric_period_ns / 2.0) clk_fabric = ~clk_fabric;
  end

  // DEVICE UNDER TEST
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic upd_valid = 1'b0;
  logic [76:0] upd_data = '0;
  wire upd_ready;
  wire imp_valid;
  wire [75:0] imp_data;
  logic imp_ready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  implied_pricer dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_data(upd_data),
    .imp_valid(imp_valid),
    .imp_ready(imp_ready),
    .imp_data(imp_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit checking = 1'b0;                          // outputs are judged once the first reset has acted

  ahb_checker #(.RESET_GRACE(FABRIC_RESET_GRACE), .ID_ADDRESS(ID_ADDRESS), .STATUS_ADDRESS(STATUS_ADDRESS),
                .ID_VALUE(ID_VALUE)) u_ahb_checker (
    .clk(clk_fabric),
    .rst_n(rst_fabric_n),
    .enabled(checking),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hburst(ahb_hburst),
    .hprot(ahb_hprot),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp)
  );

  // RUN STATE
  // Loop bounds held in variables, so that the loops are not unrolled at every call site
  int contract_count = CONTRACTS;
  int strategy_count = STRATEGIES;
  int leg_limit = MAX_LEGS;
  int level_count = LEVELS;
  pricer_reference model;
  string test = "workload";
  longint cycle = 0;                            // core cycles
  longint fabric_cycle = 0;
  int failures = 0;
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(int n);
    if (n <= 1) return 0;
    return int'(random32() % n);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  bit finished = 1'b0;
  bit give_up = 1'b0;                           // enough failures: the run ends at the next core edge

  function automatic void fail(string message);
    if (finished) return;
    failures++;
    $display("BENCH FAIL [%s] cycle %0d: %s", test, cycle, message);
    if (failures >= 12) give_up = 1'b1;
  endfunction

  // CORE RESET VIEW
  int core_low_cycles = 0;                      // consecutive core cycles with rst_core_n low
  longint core_release_cycle = 0;
  int fabric_low_cycles = 0;
  longint fabric_release_cycle = 0;
  longint fabric_core_low_since = 0;            // fabric cycle at which the core reset was last seen low
  longint fabric_core_high_since = 0;
  bit core_pin_low_at_fabric = 1'b1;
  bit clear_watch = 1'b0;                       // from a core reset until upd_ready first rises after it

  // UPDATE DRIVER
  update_t update_queue[$];
  int offer_interval = 0;
  int offer_interval_high = 0;                  // above offer_interval: a random interval per offer
  longint next_offer = 0;
  int stream_remaining = 0;
  int stream_contracts[$];                      // empty: every contract
  int stream_malformed_percent = 0;
  bit stream_top_only = 1'b0;
  int accepted_count = 0;
  longint last_accept_cycle = -100000;
  longint upd_stalled_since = 0;

  // UPDATE INTERVAL MONITOR
  bit interval_active = 1'b0;
  int interval_accepts = 0;
  longint interval_first = 0;
  longint interval_last = 0;
  real update_interval = 0.0;
  bit update_interval_measured = 1'b0;

  // LATENCY MONITOR
  bit latency_enabled = 1'b0;
  bit latency_armed = 1'b0;
  bit latency_side = 1'b0;
  int latency_contract = 0;
  longint latency_start = 0;
  int latency_largest = 0;
  int latency_count = 0;
  int latency_by_action[3];

  // RECORD MONITOR
  bit imp_ready_random = 1'b0;
  int imp_ready_low_percent = 0;
  int imp_ready_low_longest = 20;               // core cycles
  longint imp_ready_low_until = -1;
  longint last_ready_low_cycle = -100000;
  longint ready_low_count = 0;
  longint ready_low_total[1024];
  longint last_record_cycle = -100000;
  bit previous_stalled = 1'b0;
  logic [75:0] previous_data = '0;
  int records_seen = 0;

  bit walk_open[2];
  int walk_strategy[2];
  record_t walk_records[2][WALK_RECORDS];      // fixed arrays: see the note on queues in the model
  longint walk_times[2][WALK_RECORDS];
  bit walk_other_open[2][WALK_RECORDS];
  int walk_length[2];
  longint walk_first_cycle[2];
  bit walk_ready_dropped[2];
  int complete_walks[STRATEGIES][2];
  int cut_walks = 0;
  int empty_walks = 0;

  // WALK ORDER MONITOR
  int last_taken[2];                            // strategy of the latest walk started on each side
  bit order_marked[2];
  int order_expected[2][STRATEGIES];
  int order_expected_count[2];
  int order_seen[2][64];
  int order_seen_count[2];

  // OUTPUT ORDER MONITOR
  int ready_low_run = 0;                        // core cycles with imp_ready low, up to the previous cycle
  bit alternation_armed = 1'b0;
  bit alternation_capturing = 1'b0;
  int alternation_count = 0;
  bit alternation_sides[2 * OUT_DEPTH];
  longint alternation_cycles[2 * OUT_DEPTH];

  // DIRTY MONITOR
  longint walk_due[STRATEGIES][2];              // acceptance cycle of an update still waiting for its walk, or -1
  int accepts_marked = 0;

  // SHADOW MONITOR
  // While STATUS.resend reads 1 after a core reset, the copy of DEF[23] has not started, so the core still holds
  // strategy 23 disabled and its walks are single empty records
  bit shadow_watch = 1'b0;
  int shadow_strategy = 0;
  int shadow_walks = 0;

  // PROTECTION MONITOR
  bit protection_watch = 1'b0;
  int protection_strategy = 0;
  int cuts_in_a_row[2];
  int protection_cuts[2];
  int protection_completes[2];

  // SINGLE WALKER INTERVAL MONITOR
  bit solo_marked[2];
  int solo_walks[2];
  int solo_largest[2];

  // LEVEL INTERVAL MONITOR
  int level_interval_largest = 0;
  int level_interval_count = 0;
  int qualified_walks_by_legs[MAX_LEGS + 1];

  // AHB DRIVER
  typedef struct {
    bit select;
    bit [1:0] trans;
    bit write;
    bit [11:0] addr;
    bit [2:0] size;
    bit [2:0] burst;
    bit [31:0] data;
    bit in_reset;                               // issued while the fabric reset is asserted
    bit poll;                                   // a STATUS read of the poll, not from the queue
    bit flag_must;                              // STATUS.dropped must read 1 after the address phase
    bit flag_may;                               // STATUS.dropped may read 1
    bit again_must;                             // the same for STATUS.dropped_again
    bit again_may;
    bit again_settled;                          // no notice of a drop is still awaited
    longint address_edge;                       // fabric cycle whose edge ends the address phase
    longint address_ps;
  } transfer_t;

  transfer_t ahb_queue[$];
  bit ahb_pipelined = 1'b0;
  bit ahb_issue_in_reset = 1'b0;
  bit ahb_address_active = 1'b0;
  transfer_t ahb_address_phase;
  bit ahb_data_active = 1'b0;
  transfer_t ahb_data_phase;
  int ahb_waits = 0;
  bit ahb_data_core_reset = 1'b0;               // the core reset was seen low as the data phase began
  longint ahb_copy_event = -100000;             // fabric cycle of the last event that starts a copy
  longint ahb_resend_event = -100000;
  int ahb_completed = 0;
  int ahb_errors_seen = 0;
  bit [31:0] ahb_last_read = '0;
  bit ahb_last_error = 1'b0;
  bit first_access_pending = 1'b0;
  transfer_t first_access;

  // FABRIC RESET AROUND A DEFINITION WRITE
  bit reset_write_armed = 1'b0;
  transfer_t reset_write;
  int reset_write_offset = 0;
  longint reset_write_drive_edge = -1;          // fabric cycle at which the write's address phase is driven
  longint reset_write_reset_edge = -1;          // fabric cycle after which rst_fabric_n falls

  // SETTLED DEFINITIONS
  // A definition whose write came before a STATUS read with bits 2 to 0 at 0 has reached the core
  longint definition_write_edge[STRATEGIES];    // fabric cycle of the latest write, completed or cut by a reset
  longint idle_status_edge = -1;                // address edge of the latest such STATUS read since the last reset
  longint reset_seen_edge = 0;                  // latest fabric edge with either reset pin low

  // DROPPED FLAG MONITOR
  localparam longint ISOLATION_PS = 100_000;    // a drop this long after the latest one finds the crossing idle
  localparam longint RESET_QUIET_PS = 100_000;  // and this long after either reset pin was low
  localparam longint LEVEL_WAIT_PS = 2_500_000; // a level drop behind a busy bank is judged within this
  localparam int BANK_IDLE_CYCLES = 200;        // a bank with no applied update for this long is idle
  localparam int HOLD_CYCLES = 2000;            // when none of them was on a ladder of an enabled strategy
  localparam longint OPEN_QUIET_PS = 150_000;   // a drop this long after either reset pin was low, on an idle
                                                // crossing, starts its own notice
  localparam int FREE_LOG_LIMIT = 40;           // free outcomes of the second drop flag reported one by one
  typedef struct {
    longint due;                                // core cycle whose edge ends the drop's core cycle
    longint take_ps;
    bit timed;
  } drop_pending_t;
  drop_flag_reference flag_model;
  drop_pending_t drop_pending[$];
  longint bank_applied[BANKS];
  longint bank_write_take[BANKS];               // take of a change that found the bank idle and its port free
  longint bank_hold_risk[BANKS];                // latest update or definition change that a hold may delay
  bit strategies_enabled = 1'b0;
  bit contract_covered[CONTRACTS];              // an enabled definition has a leg on the contract
  longint contract_covered_last[CONTRACTS];
  int level_drops_timed_beside_walks = 0;
  longint core_edge_ps = 0;
  longint core_period_ps = 0;
  longint fabric_period_ps = 0;
  longint last_fabric_ps = -1;
  longint previous_active_ps = -1;             // latest fabric edge out of reset
  longint last_drop_late_ps = -1_000_000_000;
  longint last_reset_low_ps = 0;
  longint last_core_reset_effect_ps = -1;
  longint last_drop_ps = -1;                   // end of the latest timed drop's core cycle
  bit last_drop_isolated = 1'b0;
  int flag_low_edges = 0;
  bit flag_reset_acted = 1'b0;
  longint flag_release_edge = -100;
  bit fabric_in_reset_edge = 1'b0;
  bit status_poll = 1'b0;
  int clear_period = 0;
  longint next_periodic_clear = 0;
  longint clear_target = -1;                   // fabric cycle at which a scheduled clear ends its data phase
  bit [31:0] clear_data = 32'h8;
  longint last_clear_edge = -100;
  longint last_status_edge = -100;
  longint poll_run_start_ps = 0;
  bit last_status_read = 1'b0;
  int status_reads = 0;
  int status_reads_set = 0;
  int clears_done = 0;
  int clears_in_drop_cycle = 0;
  int clears_at_notice_edge = 0;
  int reads_after_clear = 0;
  int first_reads_after_reset = 0;
  int held_through_reset = 0;
  bit last_status_resend = 1'b0;
  longint figure_drops[$];                     // ends of timed drops' core cycles, waiting for the flag
  longint drop_flag_largest_ps = 0;
  int drop_flag_count = 0;

  // SECOND DROP FLAG MONITOR
  int again_reads = 0;
  int again_reads_set = 0;
  int again_required = 0;
  int again_barred = 0;
  int again_free = 0;
  int again_free_settled = 0;
  bit again_free_open = 1'b0;                   // the latest read was in a free outcome already reported
  bit last_again_read = 1'b0;
  bit last_again_must = 1'b0;
  bit last_again_may = 1'b0;
  int clears_dropped_only = 0;
  int clears_again_only = 0;
  int clears_both = 0;
  int drops_behind_write = 0;
  int core_resets_with_again = 0;
  int fabric_resets_with_again = 0;

  // CHECKS OF THE PORTS WHILE THE CORE IS IN RESET
  function automatic void check_core_reset_ports();
    if (core_low_cycles > CORE_RESET_GRACE) begin
      if (upd_ready !== 1'b0) fail("upd_ready is not low while the core is in reset");
      if (imp_valid !== 1'b0) fail("imp_valid is not low while the core is in reset");
    end
  endfunction

  // UPDATE GENERATOR
  function automatic int stream_contract();
    if (stream_contracts.size() == 0) return random_below(CONTRACTS);
    return stream_contracts[random_below(stream_contracts.size())];
  endfunction

  function automatic bit [31:0] level_price(int contract, bit side, int level);
    bit [31:0] base;
    base = 32'd1_000_000 + 32'(contract) * 32'd10_000;
    if (side == 1'b0) return base - 32'(level) * 32'd8 - 32'(random_below(8));
    return base + 32'd100 + 32'(level) * 32'd8 + 32'(random_below(8));
  endfunction

  function automatic update_t malformed_update(int contract, bit side);
    int count;
    count = ladder_count(model.ladders[contract][side]);
    case (random_below(6))
      0: return make_update(2'd0, side, 40 + random_below(24), random_below(16), level_price(0, side, 0), 32'd5);
      1: return make_update(2'd3, side, contract, random_below(16), level_price(contract, side, 0), 32'd5);
      2: if (count < 15) return make_update(2'd0, side, contract, random_range(count + 1, 15),
                                            level_price(contract, side, 3), 32'd7);
         else return make_update(2'd1, side, contract, 0, level_price(contract, side, 0), 32'd0);
      3: if (count < 16) return make_update(2'd1, side, contract, random_range(count, 15),
                                            level_price(contract, side, 3), 32'd7);
         else return make_update(2'd0, side, contract, 0, level_price(contract, side, 0), 32'd0);
      4: if (count < 16) return make_update(2'd2, side, contract, random_range(count, 15), 32'd0, 32'd0);
         else return make_update(2'd3, side, contract, 0, 32'd0, 32'd0);
      default: return make_update(random_below(2), side, contract, random_below(count + 1),
                                  level_price(contract, side, 0), 32'd0);
    endcase
  endfunction

  // A valid update on the model's current ladder, every action at every level
  function automatic update_t stream_update();
    int contract;
    bit side;
    int count;
    int choice;
    int level;
    bit [31:0] qty;
    contract = stream_contract();
    side = random_below(2);
    count = ladder_count(model.ladders[contract][side]);
    if (random_below(100) < stream_malformed_percent) return malformed_update(contract, side);
    qty = 32'(random_range(1, 100_000));
    choice = random_below(100);
    if (count <= 4) choice = 0;
    else if (count == 16 && choice < 40) choice = 40 + random_below(60);
    if (choice < 40) begin
      level = stream_top_only ? 0 : random_below(count + 1);
      return make_update(2'd0, side, contract, level, level_price(contract, side, level), qty);
    end
    level = stream_top_only ? 0 : random_below(count);
    if (choice < 72) return make_update(2'd1, side, contract, level, level_price(contract, side, level), qty);
    return make_update(2'd2, side, contract, level, 32'd0, 32'd0);
  endfunction

  // WALK CLOSING
  function automatic void report_walk(int side, string reason);
    record_t expected[$];
    $display("  walk of strategy %0d side %0d, first record at cycle %0d: %s", walk_strategy[side], side,
             walk_first_cycle[side], reason);
    for (int s = 0; s < walk_length[side]; s++)
      $display("    seen     %s at cycle %0d", record_text(walk_records[side][s]), walk_times[side][s]);
    if (walk_strategy[side] < STRATEGIES) begin
      record_t observed[$];
      model.latest_walk(walk_strategy[side], side, expected);
      foreach (expected[s]) $display("    latest   %s", record_text(expected[s]));
      for (int s = 0; s < walk_length[side]; s++) observed.push_back(walk_records[side][s]);
      model.report_versions(side, walk_strategy[side], observed,
                            walk_length[side] > 0 && record_last(walk_records[side][walk_length[side] - 1]),
                            walk_first_cycle[side]);
    end
  endfunction

  // Cycles of output stall before a walk's first record, which widen its ladder window
  function automatic longint walk_stall(longint first);
    longint back;
    back = first - 400;
    if (back < 0) back = 0;
    if (first - back >= 1024) back = first - 1023;
    return ready_low_total[first % 1024] - ready_low_total[back % 1024];
  endfunction

  function automatic void close_walk(int side, bit complete);
    int advances[$];
    string reason;
    bit matched;
    bit single;
    int legs;
    record_t observed[$];
    for (int s = 0; s < walk_length[side]; s++) observed.push_back(walk_records[side][s]);
    matched = model.match_walk(side, walk_strategy[side], observed, complete, walk_first_cycle[side],
                               walk_stall(walk_first_cycle[side]), advances, legs, reason);
    if (!matched) begin
      fail($sformatf("%s walk of strategy %0d on side %0d does not match the model: %s",
                     complete ? "complete" : "cut", walk_strategy[side], side, reason));
      report_walk(side, reason);
    end
    else if (complete) begin
      complete_walks[walk_strategy[side]][side]++;
      if (walk_first_cycle[side] > walk_due[walk_strategy[side]][side]) walk_due[walk_strategy[side]][side] = -1;
      if (solo_marked[side] && walk_length[side] > 1) begin
        bit alone;
        alone = !walk_ready_dropped[side] && last_ready_low_cycle < walk_first_cycle[side] - 32;
        for (int s = 0; s < walk_length[side]; s++) if (walk_other_open[side][s]) alone = 1'b0;
        if (alone) begin
          solo_walks[side]++;
          for (int s = 1; s < walk_length[side]; s++) begin
            int interval;
            interval = int'(walk_times[side][s] - walk_times[side][s - 1]);
            if (interval > solo_largest[side]) solo_largest[side] = interval;
          end
        end
      end
      if (walk_length[side] == 1 && record_qty(walk_records[side][0]) == 32'h0) empty_walks++;
      single = 1'b1;
      foreach (advances[s]) if (advances[s] > 1) single = 1'b0;
      if (single && !walk_ready_dropped[side] && last_ready_low_cycle < walk_first_cycle[side] - 32
          && walk_length[side] > 1) begin
        bit counted;
        counted = 1'b0;
        for (int s = 1; s < walk_length[side]; s++) begin
          if (walk_other_open[side][s - 1] && walk_other_open[side][s]) begin
            int interval;
            interval = int'(walk_times[side][s] - walk_times[side][s - 1]);
            if (interval > level_interval_largest) level_interval_largest = interval;
            level_interval_count++;
            counted = 1'b1;
          end
        end
        if (counted && legs <= MAX_LEGS) qualified_walks_by_legs[legs]++;
      end
    end
    else cut_walks++;

    // a cut walk protects its strategy when it is the only one enabled, so the next walk completes
    if (protection_watch && walk_strategy[side] == protection_strategy) begin
      if (complete) begin
        protection_completes[side]++;
        cuts_in_a_row[side] = 0;
      end
      else begin
        protection_cuts[side]++;
        cuts_in_a_row[side]++;
        if (cuts_in_a_row[side] == 2)
          fail($sformatf("two walks of strategy %0d on side %0d cut in a row, the second one while protected",
                         protection_strategy, side));
      end
    end
    walk_open[side] = 1'b0;
    walk_length[side] = 0;
  endfunction

  // Set at each clock edge. In this simulator $realtime inside an expression gives whole time units, so it is
  // first copied to a real.
  real now_ns = 0.0;
  longint time_ps = 0;

  function automatic longint now_ps();
    return time_ps;
  endfunction

  // A drop's core cycle is the one after the take in ingest, the second after it in an idle bank. A bank is idle
  // when no update reached it for a while and none of them can have been held for a protected strategy, which
  // holds only ladders that an enabled definition covers.
  function automatic void note_drop(int outcome);
    drop_pending_t d;
    int bank;
    int contract;
    contract = update_contract(upd_data);
    bank = contract % BANKS;
    if (outcome == 2) begin
      // a change is one write, 4 cycles from its decision to upd_done with the port free, and the entry behind
      // it is decided in the upd_done cycle
      if (update_action(upd_data) == 2'd1 && !strategies_enabled && !walk_open[0] && !walk_open[1]
          && cycle - bank_hold_risk[bank] > HOLD_CYCLES && cycle - bank_applied[bank] > BANK_IDLE_CYCLES)
        bank_write_take[bank] = cycle;
      else bank_write_take[bank] = -100000;
      bank_applied[bank] = cycle;
      if (contract_covered[contract] || cycle - contract_covered_last[contract] <= HOLD_CYCLES)
        bank_hold_risk[bank] = cycle;
      return;
    end
    d.take_ps = now_ps();
    if (outcome == 0) begin
      d.due = cycle + 1;
      d.timed = 1'b1;
    end
    else if (bank_write_take[bank] == cycle - 2) begin
      d.due = cycle + 3;
      d.timed = 1'b1;
      drops_behind_write++;
    end
    else begin
      d.due = cycle + 2;
      d.timed = cycle - bank_hold_risk[bank] > HOLD_CYCLES && cycle - bank_applied[bank] > BANK_IDLE_CYCLES;
      if (d.timed && strategies_enabled) level_drops_timed_beside_walks++;
    end
    drop_pending.push_back(d);
  endfunction

  function automatic void stamp_drops();
    while (drop_pending.size() > 0 && drop_pending[0].due <= cycle) begin
      drop_pending_t d;
      longint late;
      bit isolated;
      bit withdrawn;
      d = drop_pending.pop_front();
      late = d.timed ? now_ps() : now_ps() + LEVEL_WAIT_PS;
      withdrawn = last_core_reset_effect_ps >= d.take_ps;
      isolated = d.timed && now_ps() - last_drop_late_ps > ISOLATION_PS && now_ps() - last_reset_low_ps > RESET_QUIET_PS;
      flag_model.add_drop(now_ps(), late, core_period_ps, d.timed, isolated, withdrawn,
                          now_ps() - last_reset_low_ps > OPEN_QUIET_PS, now_ps() - last_reset_low_ps <= OPEN_QUIET_PS);
      if (late > last_drop_late_ps) last_drop_late_ps = late;
      if (d.timed && !withdrawn) begin
        figure_drops.push_back(now_ps());
        last_drop_ps = now_ps();
        last_drop_isolated = isolated;
      end
    end
  endfunction

  function automatic void take_record(record_t r);
    int side;
    side = record_side(r);
    records_seen++;
    last_record_cycle = cycle;
    if (record_first(r)) begin
      if (walk_open[side]) close_walk(side, 1'b0);
      if (shadow_watch && last_status_resend && record_strategy(r) == shadow_strategy) begin
        shadow_walks++;
        if (!record_last(r) || record_qty(r) != 32'h0)
          fail($sformatf("strategy %0d walked with a definition before its copy after the core reset: %s",
                         shadow_strategy, record_text(r)));
      end
      if (record_level(r) != 0) fail($sformatf("first record with level %0d: %s", record_level(r), record_text(r)));
      walk_open[side] = 1'b1;
      walk_strategy[side] = record_strategy(r);
      last_taken[side] = record_strategy(r);
      if (order_marked[side] && order_seen_count[side] < 64) begin
        order_seen[side][order_seen_count[side]] = record_strategy(r);
        order_seen_count[side]++;
      end
      walk_first_cycle[side] = cycle;
      walk_ready_dropped[side] = 1'b0;
    end
    else begin
      if (!walk_open[side]) begin
        fail($sformatf("record without an open walk on its side: %s", record_text(r)));
        return;
      end
      if (record_strategy(r) != walk_strategy[side] || walk_length[side] >= WALK_RECORDS
          || record_level(r) != record_level(walk_records[side][walk_length[side] - 1]) + 1) begin
        fail($sformatf("record out of sequence in the walk of strategy %0d: %s", walk_strategy[side], record_text(r)));
        report_walk(side, "sequence");
        walk_open[side] = 1'b0;
        walk_length[side] = 0;
        return;
      end
    end
    walk_records[side][walk_length[side]] = r;
    walk_times[side][walk_length[side]] = cycle;
    walk_other_open[side][walk_length[side]] = walk_open[1 - side];
    walk_length[side]++;
    model.book_record(r);
    if (record_last(r)) close_walk(side, 1'b1);
  endfunction

  // CORE MONITOR AND DRIVERS
  always @(posedge clk_core) begin
    bit accepted;
    bit delivered;
    now_ns = $realtime;
    time_ps = longint'(now_ns * 1000.0);

    // reset pin
    if (rst_core_n !== 1'b1) begin
      core_low_cycles++;
      if (core_low_cycles == 1 && checking) model.core_reset_asserted(cycle);
      if (core_low_cycles > CORE_RESET_GRACE) clear_watch = 1'b1;
      last_reset_low_ps = now_ps();
      // the core's registers are reset from the third edge: notices in flight may be withdrawn
      if (core_low_cycles == 3) begin
        if (flag_model.must_again) core_resets_with_again++;
        flag_model.core_reset_effect(fabric_in_reset_edge);
        last_core_reset_effect_ps = now_ps();
      end
    end
    else if (core_low_cycles > 0) begin
      core_low_cycles = 0;
      core_release_cycle = cycle;
      for (int side = 0; side < 2; side++) if (walk_open[side]) close_walk(side, 1'b0);
      for (int side = 0; side < 2; side++) last_taken[side] = strategy_count - 1;
      model.core_reset_released(cycle);
      latency_armed = 1'b0;
      previous_stalled = 1'b0;
    end
    if (checking) check_core_reset_ports();

    // every ladder is busy until the post-reset clear ends, and upd_ready rises with its end, so no walk gives a
    // record before that
    if (checking && clear_watch && core_low_cycles == 0) begin
      if (imp_valid === 1'b1 && upd_ready !== 1'b1)
        fail($sformatf("imp_valid high %0d cycles after the core reset, before upd_ready rose at the end of the clear",
                       cycle - core_release_cycle));
      if (upd_ready === 1'b1) clear_watch = 1'b0;
    end
    if (core_edge_ps > 0) core_period_ps = now_ps() - core_edge_ps;
    core_edge_ps = now_ps();
    stamp_drops();

    // update link
    accepted = checking && upd_valid === 1'b1 && upd_ready === 1'b1;
    if (accepted) begin
      accepted_count++;
      if (core_low_cycles == 0) begin
        int outcome;
        outcome = model.accept_update(upd_data, cycle);
        note_drop(outcome);
        if (outcome == 2) begin
          for (int i = 0; i < strategy_count; i++)
            if (walk_due[i][update_side(upd_data)] < 0
                && covers(definition_of_register(model.registers[i]), update_contract(upd_data)))
              walk_due[i][update_side(upd_data)] = cycle;
        end
        if (interval_active) begin
          if (interval_accepts == 0) interval_first = cycle;
          interval_last = cycle;
          interval_accepts++;
        end
        if (latency_armed) begin
          latency_armed = 1'b0;
        end
        if (latency_enabled && outcome == 2 && update_level(upd_data) == 0 && !walk_open[0] && !walk_open[1]
            && cycle - last_record_cycle > 48 && cycle - last_accept_cycle > 48 && imp_ready === 1'b1
            && update_queue.size() == 0) begin
          bit covered;
          covered = 1'b0;
          for (int i = 0; i < strategy_count; i++)
            if (covers(definition_of_register(model.registers[i]), update_contract(upd_data))) covered = 1'b1;
          if (covered) begin
            latency_armed = 1'b1;
            latency_side = update_side(upd_data);
            latency_contract = update_contract(upd_data);
            latency_start = cycle;
            latency_by_action[update_action(upd_data)]++;
          end
        end
      end
      last_accept_cycle = cycle;
    end
    if (upd_valid === 1'b1 && !accepted && core_low_cycles == 0) begin
      if (cycle - upd_stalled_since > 4000 && cycle - core_release_cycle > CLEAR_LIMIT)
        fail("upd_ready has been low for 4000 cycles with an update offered");
    end
    else upd_stalled_since = cycle;

    // latency of an isolated top-level update
    if (latency_armed && imp_valid === 1'b1 && imp_data[75] == latency_side && imp_data[65]) begin
      int index;
      index = int'(imp_data[74:70]);
      if (index < STRATEGIES && covers(definition_of_register(model.registers[index]), latency_contract)) begin
        int latency;
        latency = int'(cycle - latency_start);
        latency_count++;
        if (latency > latency_largest) latency_largest = latency;
        latency_armed = 1'b0;
      end
    end
    if (latency_armed && cycle - latency_start > LATENCY_LIMIT) begin
      fail($sformatf("no first record on side %0d within %0d cycles of the update to contract %0d accepted at cycle %0d",
                     latency_side, LATENCY_LIMIT, latency_contract, latency_start));
      latency_armed = 1'b0;
    end

    // implied link
    if (checking && core_low_cycles == 0 && previous_stalled) begin
      if (imp_valid !== 1'b1 || imp_data !== previous_data)
        fail("imp_valid or imp_data changed while imp_ready was low");
    end
    delivered = checking && imp_valid === 1'b1 && imp_ready === 1'b1;
    if (checking && imp_valid === 1'b1 && $isunknown(imp_data)) fail("imp_data unknown with imp_valid high");
    if (delivered) take_record(imp_data);

    // the records that follow a long stall, which filled both buffers
    if (delivered && alternation_armed && !alternation_capturing && ready_low_run >= LONG_STALL - 8) begin
      alternation_capturing = 1'b1;
      alternation_count = 0;
    end
    if (delivered && alternation_capturing && alternation_count < 2 * OUT_DEPTH) begin
      alternation_sides[alternation_count] = imp_data[75];
      alternation_cycles[alternation_count] = cycle;
      alternation_count++;
    end
    if (imp_ready !== 1'b1) ready_low_run++;
    else ready_low_run = 0;
    previous_stalled = checking && imp_valid === 1'b1 && imp_ready !== 1'b1;
    previous_data = imp_data;
    if (checking && $isunknown({upd_ready, imp_valid}) && core_low_cycles == 0) fail("upd_ready or imp_valid unknown");

    // drive the next update
    if (upd_valid !== 1'b1 || accepted) begin
      if (cycle >= next_offer && (update_queue.size() > 0 || stream_remaining > 0)) begin
        update_t next;
        if (update_queue.size() > 0) next = update_queue.pop_front();
        else begin
          next = stream_update();
          stream_remaining--;
        end
        upd_valid <= 1'b1;
        upd_data <= next;
        // a fixed interval is a schedule, as a source with its own buffer keeps it; a random one is a gap
        if (offer_interval_high > offer_interval) next_offer = cycle + random_range(offer_interval, offer_interval_high);
        else next_offer = next_offer + offer_interval;
      end
      else upd_valid <= 1'b0;
    end

    // drive imp_ready
    if (imp_ready !== 1'b1) begin
      last_ready_low_cycle = cycle;
      ready_low_count++;
    end
    ready_low_total[cycle % 1024] = ready_low_count;
    if (imp_ready !== 1'b1) for (int side = 0; side < 2; side++) if (walk_open[side]) walk_ready_dropped[side] = 1'b1;
    if (cycle + 1 < imp_ready_low_until) imp_ready <= 1'b0;
    else if (imp_ready_random) begin
      if (imp_ready === 1'b1 && random_below(100) < imp_ready_low_percent) begin
        imp_ready_low_until = cycle + 1 + random_range(1, imp_ready_low_longest);
        imp_ready <= 1'b0;
      end
      else imp_ready <= 1'b1;
    end
    else imp_ready <= 1'b1;

    cycle++;
  end

  // AHB MASTER
  // Transfers of the plan still to complete; the STATUS poll does not count
  function automatic bit ahb_busy();
    return ahb_queue.size() > 0 || (ahb_address_active && !ahb_address_phase.poll)
           || (ahb_data_active && !ahb_data_phase.poll);
  endfunction

  // A leg newly covered may hold an update already queued in its bank. An update accepted while a leg is covered, or
  // soon after, while the core may still hold the old definition, is judged at its acceptance.
  function automatic void note_enabled();
    bit covered[CONTRACTS];
    strategies_enabled = 1'b0;
    for (int c = 0; c < contract_count; c++) covered[c] = 1'b0;
    for (int i = 0; i < strategy_count; i++) begin
      if (model.registers[i][31]) strategies_enabled = 1'b1;
      for (int c = 0; c < contract_count; c++) if (covers(definition_of_register(model.registers[i]), c)) covered[c] = 1'b1;
    end
    for (int c = 0; c < contract_count; c++) begin
      if (contract_covered[c]) contract_covered_last[c] = cycle;
      if (covered[c] && !contract_covered[c]) bank_hold_risk[c % BANKS] = cycle;
      contract_covered[c] = covered[c];
    end
  endfunction

  function automatic bit fabric_quiet();
    return fabric_cycle - ahb_copy_event > COPY_SETTLE && fabric_cycle - ahb_resend_event > RESEND_SETTLE;
  endfunction

  // Time of the edge that ends fabric cycle n
  function automatic longint address_ps_of(longint n);
    return flag_model.fabric_first_ps + n * fabric_period_ps;
  endfunction

  // STATUS.dropped_again against the flag model. Where drops may have shared a notice, or a notice may have come on
  // either side of a clear, the outcome is free, and the first read of each such outcome after the last notice is
  // reported.
  function automatic void judge_again(transfer_t t, logic again);
    again_reads++;
    if (again === 1'b1) again_reads_set++;
    last_again_read = again === 1'b1;
    last_again_must = t.again_must;
    last_again_may = t.again_may;
    if (t.again_must) again_required++;
    if (!t.again_may) again_barred++;
    if (t.again_must && again !== 1'b1)
      fail($sformatf("STATUS.dropped_again reads 0 at fabric cycle %0d after two drops with notices of their own",
                     t.address_edge));
    if (!t.again_may && again !== 1'b0)
      fail($sformatf("STATUS.dropped_again reads 1 at fabric cycle %0d with no second notice that may have set it",
                     t.address_edge));
    if (t.address_edge == flag_release_edge + RESUME_EDGE && again !== 1'b0)
      fail("STATUS.dropped_again is not 0 in the first cycle after the fabric reset");
    if (t.again_may && !t.again_must) begin
      again_free++;
      if (t.again_settled && !again_free_open) begin
        again_free_settled++;
        if (again_free_settled <= FREE_LOG_LIMIT)
          $display("dropped again: free at fabric cycle %0d, as drops may have shared a notice or met a clear; reads %0d",
                   t.address_edge, again === 1'b1);
      end
      again_free_open = t.again_settled;
    end
    else again_free_open = 1'b0;
  endfunction

  // STATUS.dropped against the flag model, and the figure: reads in every cycle from before a drop, no clear
  function automatic void judge_dropped(transfer_t t, logic dropped);
    status_reads++;
    if (dropped === 1'b1) status_reads_set++;
    last_status_read = dropped === 1'b1;
    if (t.flag_must && dropped !== 1'b1)
      fail($sformatf("%s %0d, %0d fabric cycles or more after a drop and no clear since",
                     "STATUS.dropped reads 0 at fabric cycle", t.address_edge, FLAG_BOUND_FABRIC));
    if (!t.flag_may && dropped !== 1'b0)
      fail($sformatf("%s %0d with no drop that may have set it since the last clear or reset",
                     "STATUS.dropped reads 1 at fabric cycle", t.address_edge));
    if (t.address_edge == last_clear_edge) reads_after_clear++;
    if (t.address_edge == flag_release_edge + RESUME_EDGE) begin
      first_reads_after_reset++;
      if (dropped !== 1'b0) fail("STATUS.dropped is not 0 in the first cycle after the fabric reset");
    end
    if (t.address_edge != last_status_edge + 1) poll_run_start_ps = t.address_ps;
    last_status_edge = t.address_edge;
    for (int i = figure_drops.size() - 1; i >= 0; i--) begin
      longint first_edge;
      first_edge = flag_model.third_edge_after(figure_drops[i], 1'b0) - 2 * fabric_period_ps;
      if (poll_run_start_ps > first_edge || t.address_ps - figure_drops[i] > 4 * FLAG_BOUND_FABRIC * fabric_period_ps)
        figure_drops.delete(i);
      else if (dropped === 1'b1 && t.address_ps > figure_drops[i]) begin
        if (t.address_ps - figure_drops[i] > drop_flag_largest_ps) drop_flag_largest_ps = t.address_ps - figure_drops[i];
        drop_flag_count++;
        figure_drops.delete(i);
      end
    end
  endfunction

  function automatic void complete_transfer(transfer_t t, logic response, logic [31:0] rdata, int waits, bit core_reset);
    int index;
    bit expect_error;
    bit definition;
    ahb_completed++;
    ahb_last_error = response;
    if (response) ahb_errors_seen++;
    if (t.in_reset) return;
    definition = t.addr < 12'h060 && t.addr[1:0] == 2'b00 && t.size == 3'd2;
    index = int'(t.addr[6:2]);
    expect_error = 1'b0;
    if (t.size != 3'd2) expect_error = 1'b1;
    else if (definition) expect_error = t.write && !register_valid(t.data);
    else if (t.addr == ID_ADDRESS) expect_error = t.write;
    else if (t.addr == STATUS_ADDRESS) expect_error = 1'b0;
    else expect_error = 1'b1;
    if (response !== expect_error) begin
      fail($sformatf("AHB %s of 0x%03h size %0d data 0x%08h: response %s, expected %s", t.write ? "write" : "read",
                     t.addr, t.size, t.data, response ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
      return;
    end
    if (definition && t.write) begin
      // one wait state, then OKAY or the two-cycle ERROR; more only behind a copy in flight
      if (core_reset || fabric_quiet()) begin
        if (waits != (expect_error ? 2 : 1))
          fail($sformatf("AHB definition write to 0x%03h took %0d cycles with HREADYOUT low, expected %0d%s", t.addr,
                         waits, expect_error ? 2 : 1, core_reset ? " (core in reset)" : ""));
      end
      else if (waits < (expect_error ? 2 : 1))
        fail($sformatf("AHB definition write to 0x%03h without its wait state", t.addr));
      if (!expect_error) begin
        void'(model.register_write(index, t.data, cycle));
        definition_write_edge[index] = fabric_cycle;
        note_enabled();
        if (!core_reset) ahb_copy_event = fabric_cycle;
      end
    end
    else if (expect_error) begin
      if (waits < 1 || waits > 2) fail($sformatf("AHB ERROR to 0x%03h with %0d low cycles", t.addr, waits));
    end
    else if (t.write) begin
      // STATUS: OKAY with no wait state; bits 3 and 4 clear the flags
      if (waits != 0) fail($sformatf("AHB STATUS write took %0d wait states", waits));
      if (t.data[STATUS_DROPPED] && t.data[STATUS_DROPPED_AGAIN]) clears_both++;
      else if (t.data[STATUS_DROPPED]) clears_dropped_only++;
      else if (t.data[STATUS_DROPPED_AGAIN]) clears_again_only++;
      if (t.data[STATUS_DROPPED]) begin
        clears_done++;
        if (last_drop_ps >= 0 && address_ps_of(fabric_cycle) >= last_drop_ps
            && address_ps_of(fabric_cycle) - fabric_period_ps < last_drop_ps) clears_in_drop_cycle++;
        if (last_drop_isolated && last_drop_ps >= 0
            && address_ps_of(fabric_cycle) == flag_model.third_edge_after(last_drop_ps + core_period_ps, 1'b0))
          clears_at_notice_edge++;
      end
    end
    else if (!t.write) begin
      bit [31:0] expected;
      ahb_last_read = rdata;
      if (waits > 2) fail($sformatf("AHB read of 0x%03h took %0d wait states", t.addr, waits));
      if ($isunknown(rdata)) fail($sformatf("AHB read of 0x%03h returned unknown bits", t.addr));
      if (definition) begin
        expected = model.registers[index];
        if (rdata !== expected) fail($sformatf("AHB read of definition %0d: 0x%08h, expected 0x%08h", index, rdata,
                                               expected));
      end
      else if (t.addr == ID_ADDRESS) begin
        if (rdata !== ID_VALUE) fail($sformatf("AHB read of the ID register: 0x%08h", rdata));
      end
      else begin
        if (rdata[31:5] !== 27'h0) fail($sformatf("AHB STATUS 0x%08h has reserved bits set", rdata));
        judge_dropped(t, rdata[STATUS_DROPPED]);
        judge_again(t, rdata[STATUS_DROPPED_AGAIN]);
        last_status_resend = rdata[2];
        if (rdata[2:0] == 3'b000 && t.address_edge > reset_seen_edge && t.address_edge > idle_status_edge)
          idle_status_edge = t.address_edge;
        if (core_pin_low_at_fabric && fabric_cycle - fabric_core_low_since > CORE_SEEN_BY_FABRIC && rdata[0] !== 1'b1)
          fail("AHB STATUS bit 0 low while the core is in reset");
        // after a fabric reset bit 0 stays high until the fabric sees the core running again
        if (!core_pin_low_at_fabric && fabric_cycle - fabric_core_high_since > CORE_SEEN_BY_FABRIC
            && fabric_cycle - fabric_release_cycle > CORE_SEEN_BY_FABRIC && rdata[0] !== 1'b0)
          fail("AHB STATUS bit 0 high with the core out of reset");
        if (t.address_edge == fabric_release_cycle + RESUME_EDGE && fabric_release_cycle > 0 && !core_pin_low_at_fabric
            && fabric_cycle - fabric_core_high_since > CORE_SEEN_BY_FABRIC && rdata !== 32'h5)
          fail($sformatf("AHB STATUS 0x%08h in the first cycle after the fabric reset, expected 0x00000005", rdata));
        if (!core_pin_low_at_fabric && fabric_quiet() && rdata[2:1] !== 2'b00)
          fail($sformatf("AHB STATUS 0x%08h shows a copy long after the last write", rdata));
      end
    end
  endfunction

  function automatic bit definition_write(transfer_t t);
    return t.select && t.trans[1] && t.write && t.addr < 12'h060 && t.addr[1:0] == 2'b00 && t.size == 3'd2;
  endfunction

  // A definition write in its address or data phase when the fabric reset arrives
  function automatic void cut_write(bit active, transfer_t t);
    if (!active || t.in_reset || !definition_write(t)) return;
    model.cut_write(int'(t.addr[6:2]), t.data, cycle);
    definition_write_edge[t.addr[6:2]] = fabric_cycle;
  endfunction

  // Settled definitions stay in the core until the fabric reset ends. A walk that started before the latest copy
  // arrived gives its first record within a few tens of cycles unless the output stalls, so the STATUS read must be
  // 16 fabric cycles old and imp_ready high for 200 cycles.
  function automatic void pin_settled_definitions();
    if (core_pin_low_at_fabric || idle_status_edge <= reset_seen_edge || fabric_cycle - idle_status_edge < 16
        || cycle - last_ready_low_cycle < 200) return;
    for (int i = 0; i < strategy_count; i++) if (definition_write_edge[i] < idle_status_edge) model.pin_definition(i, cycle);
  endfunction

  function automatic void drive_address(transfer_t t);
    ahb_hsel <= t.select;
    ahb_htrans <= t.trans;
    ahb_hwrite <= t.write;
    ahb_haddr <= t.addr;
    ahb_hsize <= t.size;
    ahb_hburst <= t.burst;
    ahb_hprot <= 4'(random_below(16));
  endfunction

  function automatic void drive_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
  endfunction

  // The fabric's registers are reset from the third edge with the pin low to the fourth with it high
  function automatic void flag_edge();
    bit clear;
    bit clear_again;
    bit status_write;
    longint now;
    now = now_ps();
    if (last_fabric_ps < 0) flag_model.fabric_first_ps = now;
    else if (fabric_period_ps == 0) begin
      fabric_period_ps = now - last_fabric_ps;
      flag_model.fabric_period_ps = fabric_period_ps;
    end
    last_fabric_ps = now;
    if (rst_fabric_n !== 1'b1) begin
      last_reset_low_ps = now;
      flag_low_edges++;
      if (flag_low_edges >= 3) flag_reset_acted = 1'b1;
      fabric_in_reset_edge = flag_low_edges >= 3;
    end
    else begin
      if (flag_low_edges > 0) flag_release_edge = fabric_cycle;
      flag_low_edges = 0;
      fabric_in_reset_edge = flag_reset_acted && fabric_cycle <= flag_release_edge + 3;
      if (fabric_cycle >= flag_release_edge + 3) flag_reset_acted = 1'b0;
    end
    status_write = rst_fabric_n === 1'b1 && ahb_hready === 1'b1 && ahb_data_active && ahb_data_phase.write
                   && !ahb_data_phase.in_reset && ahb_data_phase.addr == STATUS_ADDRESS && ahb_data_phase.size == 3'd2
                   && ahb_hresp === 1'b0;
    clear = status_write && ahb_data_phase.data[STATUS_DROPPED];
    clear_again = status_write && ahb_data_phase.data[STATUS_DROPPED_AGAIN];
    if (clear || clear_again) last_clear_edge = fabric_cycle;
    if (fabric_in_reset_edge) begin
      if (flag_low_edges == 3 && flag_model.must_again) fabric_resets_with_again++;
      flag_model.fabric_edge(now, clear, clear_again, 1'b1, previous_active_ps);
      if (flag_low_edges == 3) for (int i = 0; i < flag_model.drop_count; i++) if (flag_model.drops[i].certain)
        held_through_reset++;
    end
    else begin
      flag_model.fabric_edge(now, clear, clear_again, 1'b0, previous_active_ps);
      previous_active_ps = now;
    end
  endfunction

  function automatic transfer_t status_transfer(bit write, bit [31:0] data);
    transfer_t t;
    t.select = 1'b1;
    t.trans = 2'b10;
    t.write = write;
    t.addr = STATUS_ADDRESS;
    t.size = 3'd2;
    t.burst = 3'd0;
    t.data = data;
    t.in_reset = 1'b0;
    t.poll = !write;
    return t;
  endfunction

  function automatic transfer_t definition_transfer(int index, bit [31:0] data);
    transfer_t t;
    t = status_transfer(1'b1, data);
    t.addr = 12'(index * 4);
    return t;
  endfunction

  always @(posedge clk_fabric) begin
    now_ns = $realtime;
    time_ps = longint'(now_ns * 1000.0);
    flag_edge();

    // core reset as the fabric sees it
    if (rst_core_n !== 1'b1) begin
      if (!core_pin_low_at_fabric) fabric_core_low_since = fabric_cycle;
      core_pin_low_at_fabric = 1'b1;
    end
    else begin
      if (core_pin_low_at_fabric) begin
        fabric_core_high_since = fabric_cycle;
        ahb_resend_event = fabric_cycle;
      end
      core_pin_low_at_fabric = 1'b0;
    end

    if (rst_fabric_n !== 1'b1) begin
      bit driven;
      fabric_low_cycles++;
      driven = 1'b0;
      if (reset_write_drive_edge == fabric_cycle) begin
        drive_address(reset_write);
        if (reset_write.write) ahb_hwdata <= reset_write.data;
        cut_write(1'b1, reset_write);
        reset_write_drive_edge = -1;
        driven = 1'b1;
      end
      // the slave still takes an address phase at this edge, so its write data follows
      if (ahb_address_active && ahb_address_phase.write) ahb_hwdata <= ahb_address_phase.data;
      if (fabric_low_cycles == 1 && checking) begin
        cut_write(ahb_address_active, ahb_address_phase);
        cut_write(ahb_data_active, ahb_data_phase);
        pin_settled_definitions();
        model.fabric_reset_asserted(cycle);
        note_enabled();
      end
      if (driven) ahb_queue.delete();
      else if (ahb_issue_in_reset && ahb_queue.size() > 0) begin
        transfer_t t;
        t = ahb_queue.pop_front();
        t.in_reset = 1'b1;
        drive_address(t);
        if (t.write) ahb_hwdata <= t.data;
      end
      else begin
        ahb_queue.delete();
        drive_idle();
      end
      ahb_address_active = 1'b0;
      ahb_data_active = 1'b0;
      ahb_waits = 0;
    end
    else begin
      if (fabric_low_cycles > 0) begin
        fabric_low_cycles = 0;
        fabric_release_cycle = fabric_cycle;
        ahb_resend_event = fabric_cycle;
        if (checking) model.fabric_reset_released(cycle);
      end
      if (ahb_hready === 1'b1) begin
        if (ahb_data_active) complete_transfer(ahb_data_phase, ahb_hresp, ahb_hrdata, ahb_waits, ahb_data_core_reset);
        ahb_data_active = ahb_address_active;
        ahb_data_phase = ahb_address_phase;
        ahb_data_phase.flag_must = flag_model.must;
        ahb_data_phase.flag_may = flag_model.may;
        ahb_data_phase.again_must = flag_model.must_again;
        ahb_data_phase.again_may = flag_model.may_again;
        ahb_data_phase.again_settled = flag_model.drop_count == 0;
        ahb_data_phase.address_edge = fabric_cycle;
        ahb_data_phase.address_ps = now_ps();
        ahb_data_core_reset = core_pin_low_at_fabric && fabric_cycle - fabric_core_low_since > CORE_SEEN_BY_FABRIC;
        ahb_waits = 0;
        if (ahb_data_active && ahb_data_phase.write) ahb_hwdata <= ahb_data_phase.data;
        else ahb_hwdata <= random32();
        // the first transfer after the fabric reset is presented in the cycle after its fourth edge
        if (first_access_pending && fabric_cycle - fabric_release_cycle + 1 >= RESUME_EDGE && !ahb_data_active) begin
          drive_address(first_access);
          ahb_address_phase = first_access;
          ahb_address_active = 1'b1;
          first_access_pending = 1'b0;
        end
        // a definition write with the fabric reset placed around it, from an idle bus
        else if (reset_write_armed && !ahb_data_active && ahb_queue.size() == 0
                 && fabric_cycle - fabric_release_cycle + 1 >= RESUME_EDGE) begin
          reset_write_armed = 1'b0;
          if (reset_write_offset >= 0) begin
            drive_address(reset_write);
            ahb_address_phase = reset_write;
            ahb_address_active = 1'b1;
            reset_write_reset_edge = fabric_cycle + reset_write_offset;
          end
          else begin
            reset_write_drive_edge = fabric_cycle - reset_write_offset;
            reset_write_reset_edge = fabric_cycle;
            drive_idle();
            ahb_address_active = 1'b0;
          end
        end
        // a clear scheduled to end its data phase at a given edge, or one every clear_period cycles
        else if (fabric_cycle - fabric_release_cycle + 1 >= RESUME_EDGE
                 && ((clear_target >= 0 && fabric_cycle + 2 >= clear_target)
                     || (clear_period > 0 && fabric_cycle >= next_periodic_clear))) begin
          transfer_t t;
          bit scheduled;
          if (clear_target >= 0 && fabric_cycle + 2 > clear_target)
            fail($sformatf("the clear scheduled for fabric cycle %0d could not be issued", clear_target));
          scheduled = clear_target >= 0 && fabric_cycle + 2 >= clear_target;
          if (scheduled) clear_target = -1;
          else next_periodic_clear = fabric_cycle + clear_period;
          // a scheduled clear writes its bits 3 and 4 as given, a periodic one clears bit 3 and bit 4 at random
          if (scheduled) t = status_transfer(1'b1, clear_data | (random32() & ~STATUS_FLAG_BITS));
          else t = status_transfer(1'b1, (32'h1 << STATUS_DROPPED) | (random32() & ~(32'h1 << STATUS_DROPPED)));
          drive_address(t);
          ahb_address_phase = t;
          ahb_address_active = 1'b1;
        end
        else if (ahb_queue.size() > 0 && (ahb_pipelined || !ahb_data_active || status_poll)
                 && (fabric_cycle - fabric_release_cycle + 1 >= RESUME_EDGE || ahb_issue_in_reset)) begin
          transfer_t t;
          t = ahb_queue.pop_front();
          t.in_reset = fabric_cycle - fabric_release_cycle + 1 < RESUME_EDGE;
          t.poll = 1'b0;
          drive_address(t);
          ahb_address_phase = t;
          ahb_address_active = t.select && t.trans[1];
        end
        else if (status_poll && fabric_cycle - fabric_release_cycle + 1 >= RESUME_EDGE) begin
          transfer_t t;
          t = status_transfer(1'b0, 32'h0);
          drive_address(t);
          ahb_address_phase = t;
          ahb_address_active = 1'b1;
        end
        else begin
          drive_idle();
          ahb_address_active = 1'b0;
        end
      end
      else ahb_waits++;
    end
    if (reset_write_reset_edge == fabric_cycle) begin
      fabric_reset_request = FABRIC_RESET_MINIMUM;
      reset_write_reset_edge = -1;
    end
    if (rst_core_n !== 1'b1 || rst_fabric_n !== 1'b1) reset_seen_edge = fabric_cycle;
    fabric_cycle++;
  end

  step_t plan[$];
  int core_reset_request = 0;                   // length in core cycles of a requested core reset
  int fabric_reset_request = 0;
  int marked_walks[2];
  int records_before = 0;
  int starvation_bid = 0;
  int starvation_offer = 0;

  // RUN TIME ACTIONS
  function automatic void apply_setting(int setting, int value, int more);
    case (setting)
      SET_OFFER_INTERVAL: begin
        offer_interval = value;
        next_offer = cycle;
      end
      SET_OFFER_HIGH: offer_interval_high = value;
      SET_STREAM: begin
        stream_remaining = value;
        next_offer = cycle;
      end
      SET_MALFORMED: stream_malformed_percent = value;
      SET_INTERVAL_ACTIVE: interval_active = value != 0;
      SET_LATENCY: latency_enabled = value != 0;
      SET_READY_RANDOM: begin
        imp_ready_random = value != 0;
        imp_ready_low_percent = value;
        imp_ready_low_longest = (more > 0) ? more : 20;
      end
      SET_PIPELINED: ahb_pipelined = value != 0;
      SET_ISSUE_IN_RESET: ahb_issue_in_reset = value != 0;
      SET_STATUS_POLL: status_poll = value != 0;
      SET_CLEAR_PERIOD: begin
        clear_period = value;
        next_periodic_clear = fabric_cycle;
      end
      SET_STREAM_CONTRACTS: begin
        stream_contracts.delete();
        for (int c = value; c <= more; c++) stream_contracts.push_back(c);
      end
      default: fail($sformatf("unknown setting %0d", setting));
    endcase
  endfunction

  function automatic void queue_update(bit [1:0] action, bit side, int contract, int level, bit [31:0] price,
                                       bit [31:0] qty);
    update_queue.push_back(make_update(action, side, contract, level, price, qty));
  endfunction

  function automatic void run_call(int what, bit [31:0] x, bit [31:0] y);
    case (what)
      CALL_START: begin
        checking = 1'b1;
        model.core_reset_asserted(cycle);
        model.fabric_reset_asserted(cycle);
        core_low_cycles = 1;
      end

      // every ladder filled to 16 levels with quantities far apart, so that walks advance one leg a step
      CALL_THROUGHPUT_LADDERS: begin
        for (int c = 0; c < contract_count; c++) begin
          for (int side = 0; side < 2; side++) begin
            int count;
            count = ladder_count(model.ladders[c][side]);
            for (int level = 0; level < level_count; level++)
              queue_update((level < count) ? 2'd1 : 2'd0, side, c, level, level_price(c, side, level),
                           32'(random_range(1, 1_000_000)));
          end
        end
      end
      CALL_CHECK_THROUGHPUT: begin
        if (qualified_walks_by_legs[4] == 0 || qualified_walks_by_legs[20] == 0)
          fail($sformatf("throughput: %0d walks of 4 legs and %0d of 20 legs qualified", qualified_walks_by_legs[4],
                         qualified_walks_by_legs[20]));
      end

      // contract above 39, reserved action, zero quantity, level gaps, on a leg of strategy 0
      CALL_MALFORMED: begin
        records_before = records_seen;
        for (int side = 0; side < 2; side++) begin
          int count;
          count = ladder_count(model.ladders[1][side]);
          queue_update(2'd0, side, 40, 0, 32'd5, 32'd5);
          queue_update(2'd1, side, 63, 0, 32'd5, 32'd5);
          queue_update(2'd3, side, 1, 0, 32'd5, 32'd5);
          queue_update(2'd3, side, 1, 2, 32'd5, 32'd0);
          queue_update(2'd0, side, 1, 0, 32'd5, 32'd0);
          queue_update(2'd1, side, 1, 0, 32'd5, 32'd0);
          if (count < 15) queue_update(2'd0, side, 1, count + 1, 32'd5, 32'd5);
          if (count < 14) queue_update(2'd0, side, 1, 15, 32'd5, 32'd5);
          if (count < 16) queue_update(2'd1, side, 1, count, 32'd5, 32'd5);
          if (count < 16) queue_update(2'd2, side, 1, count, 32'd5, 32'd5);
          if (count < 16) queue_update(2'd1, side, 1, 15, 32'd5, 32'd5);
          if (count < 16) queue_update(2'd2, side, 1, 15, 32'd5, 32'd5);
        end
      end
      CALL_CHECK_MALFORMED: begin
        if (records_seen != records_before)
          fail($sformatf("%0d records after updates that must be dropped", records_seen - records_before));
        if (model.updates_dropped_port + model.updates_dropped_level < 16)
          fail("the malformed updates were not all offered");
      end

      // empties the bid ladder of contract 2
      CALL_HALF_MOVED_CLEAR: begin
        for (int level = ladder_count(model.ladders[2][0]) - 1; level >= 0; level--)
          queue_update(2'd2, 1'b0, 2, level, 32'd0, 32'd0);
      end

      CALL_CHECK_LATENCY: begin
        if (latency_count < int'(x)) fail($sformatf("latency measured on %0d updates only", latency_count));
      end
      CALL_CHECK_OFFER_ROUNDING: begin
        if (model.book_size[1] == 0 || record_price(model.books[1][0]) != 32'd104)
          fail("the offer of legs 100, 100, 100 and 101 at a tick of 4 is not 104");
      end
      CALL_MARK_STARVATION: begin
        starvation_bid = complete_walks[0][0];
        starvation_offer = complete_walks[0][1];
      end
      CALL_CHECK_STARVATION: begin
        $display("starvation: %0d bid and %0d offer walks of the 20-leg strategy completed during the stream",
                 complete_walks[0][0] - starvation_bid, complete_walks[0][1] - starvation_offer);
        if (complete_walks[0][0] - starvation_bid < int'(x) || complete_walks[0][1] - starvation_offer < int'(x))
          fail("the 20-leg strategy was starved by updates on its legs");
      end
      CALL_FIRST_ACCESS: begin
        first_access.select = 1'b1;
        first_access.trans = 2'b10;
        first_access.write = 1'b1;
        first_access.addr = x[11:0];
        first_access.size = 3'd2;
        first_access.burst = 3'd0;
        first_access.data = y;
        first_access.in_reset = 1'b0;
        first_access.poll = 1'b0;
        first_access_pending = 1'b1;
      end
      CALL_CLEAR_AHB_QUEUE: ahb_queue.delete();

      // a clear whose data phase ends x fabric edges from now, of bit 3 or of the bits that y gives
      CALL_SCHEDULE_CLEAR: begin
        clear_target = fabric_cycle + longint'(x);
        clear_data = (y != 0) ? y & STATUS_FLAG_BITS : 32'h1 << STATUS_DROPPED;
      end
      CALL_CHECK_FLAG: begin
        if (status_reads == 0) fail("no STATUS read to check the dropped flag");
        else if (last_status_read != x[0])
          fail($sformatf("STATUS.dropped read %0d, expected %0d (%s)", last_status_read, x[0],
                         x[0] ? "a drop must set it" : "nothing may set it"));
      end
      // the latest read of the second drop flag, which the flag model must also have demanded
      CALL_CHECK_AGAIN: begin
        if (again_reads == 0) fail("no STATUS read to check the second drop flag");
        else if (last_again_read != x[0])
          fail($sformatf("STATUS.dropped_again read %0d, expected %0d", last_again_read, x[0]));
        else if (x[0] ? !last_again_must : last_again_may)
          fail($sformatf("STATUS.dropped_again read %0d as expected, but the flag model left it free", x[0]));
      end
      CALL_CHECK_AGAIN_CASES: begin
        $display("dropped again: %0d drops found the crossing idle, %0d drops in the core cycle of the one before",
                 flag_model.drops_opening, flag_model.drops_in_one_cycle);
        $display("dropped again: %0d level drops timed behind a change", drops_behind_write);
        $display("dropped again: %0d notices surely set it, %0d of them at a clear of bit 4", flag_model.sets_again,
                 flag_model.sets_again_at_clear);
        $display("dropped again: %0d notices at a clear of bit 3 with the flag set", flag_model.notices_at_clear);
        $display("dropped again: clears of bit 3 alone %0d, of bit 4 alone %0d, of both %0d", clears_dropped_only,
                 clears_again_only, clears_both);
        $display("dropped again: %0d core and %0d fabric resets with it set, %0d free outcomes", core_resets_with_again,
                 fabric_resets_with_again, again_free_settled);
        if (flag_model.drops_opening == 0 || flag_model.drops_in_one_cycle == 0 || drops_behind_write == 0
            || flag_model.sets_again == 0 || flag_model.sets_again_at_clear == 0 || flag_model.notices_at_clear == 0
            || clears_dropped_only == 0 || clears_again_only == 0 || clears_both == 0 || core_resets_with_again == 0
            || fabric_resets_with_again == 0 || again_free_settled == 0)
          fail("the drops run did not reach every case of the second drop flag");
      end
      CALL_CHECK_FLAG_SEEN: begin
        $display("dropped flag: %0d of %0d STATUS reads returned it, %0d drops", status_reads_set, status_reads,
                 flag_model.drops_seen);
        if (status_reads_set == 0) fail("STATUS.dropped was never seen set");
      end
      CALL_MARK_SHADOW: begin
        shadow_watch = 1'b1;
        shadow_strategy = int'(x);
        shadow_walks = 0;
      end
      CALL_CHECK_SHADOW: begin
        $display("shadow: %0d walks of strategy %0d while STATUS.resend read 1", shadow_walks, shadow_strategy);
        if (shadow_walks == 0)
          fail($sformatf("no walk of strategy %0d was seen during the copy of all 24", shadow_strategy));
        shadow_watch = 1'b0;
      end
      CALL_CHECK_DROPS: begin
        $display("drops: %0d drops, %0d timed, %0d on an idle crossing, %0d withdrawn by a core reset",
                 flag_model.drops_seen, flag_model.drops_timed, flag_model.drops_isolated, flag_model.drops_withdrawn);
        $display("drops: %0d held through a fabric reset, %0d first reads after a fabric reset", held_through_reset,
                 first_reads_after_reset);
        $display("drops: %0d STATUS reads, %0d clears, %0d in the drop's fabric cycle, %0d at the notice edge",
                 status_reads, clears_done, clears_in_drop_cycle, clears_at_notice_edge);
        $display("drops: %0d reads in the data phase of a clear", reads_after_clear);
        $display("drops: %0d level drops timed in an idle bank while a strategy was enabled",
                 level_drops_timed_beside_walks);
        if (flag_model.drops_isolated == 0 || clears_in_drop_cycle == 0 || clears_at_notice_edge == 0
            || reads_after_clear == 0 || first_reads_after_reset == 0 || held_through_reset == 0
            || flag_model.drops_withdrawn == 0 || drop_flag_count == 0 || level_drops_timed_beside_walks == 0)
          fail("the drops run did not reach every case of the dropped flag");
        if (flag_model.overflows > 0) fail("more drops in flight than the flag model holds");
      end
      CALL_MARK_ACCEPTS: accepts_marked = accepted_count;
      CALL_CHECK_ACCEPTS: begin
        $display("%0d updates accepted during the output stall", accepted_count - accepts_marked);
        if (accepted_count - accepts_marked < int'(x))
          fail($sformatf("%0d updates accepted during a long output stall, expected at least %0d",
                         accepted_count - accepts_marked, x));
      end

      // every ladder cut to its level 0, so that walks are one record long
      CALL_SHALLOW_LADDERS: begin
        for (int c = 0; c < contract_count; c++) begin
          for (int side = 0; side < 2; side++) begin
            int count;
            count = ladder_count(model.ladders[c][side]);
            if (count == 0) queue_update(2'd0, side, c, 0, level_price(c, side, 0), 32'd100);
            for (int level = count - 1; level >= 1; level--) queue_update(2'd2, side, c, level, 32'd0, 32'd0);
          end
        end
      end

      // new quantities from the whole 32-bit range at every level of the contracts x to y, prices kept
      CALL_WIDE_QUANTITIES: begin
        for (int c = int'(x); c <= int'(y); c++) begin
          for (int side = 0; side < 2; side++) begin
            int count;
            count = ladder_count(model.ladders[c][side]);
            for (int level = 0; level < count; level++)
              queue_update(2'd1, side, c, level, model.ladders[c][side][level][63:32], random32() | 32'h1);
          end
        end
      end
      CALL_MARK_PROTECTION: begin
        protection_watch = 1'b1;
        protection_strategy = int'(x);
        for (int side = 0; side < 2; side++) begin
          cuts_in_a_row[side] = 0;
          protection_cuts[side] = 0;
          protection_completes[side] = 0;
        end
      end
      CALL_CHECK_PROTECTION: begin
        $display("protection: strategy %0d, %0d complete and %0d cut walks on the bid side, %0d and %0d on the offer side",
                 protection_strategy, protection_completes[0], protection_cuts[0], protection_completes[1],
                 protection_cuts[1]);
        protection_watch = 1'b0;
      end

      // every level of the contracts x to y on both sides with the same quantity
      CALL_DEEP_LADDERS: begin
        for (int c = int'(x); c <= int'(y); c++) begin
          for (int side = 0; side < 2; side++) begin
            int count;
            count = ladder_count(model.ladders[c][side]);
            for (int level = 0; level < level_count; level++)
              queue_update((level < count) ? 2'd1 : 2'd0, side, c, level, level_price(c, side, level), 32'd7);
          end
        end
      end

      // walks of one side while the other side and the update engines are idle
      CALL_MARK_SOLO: begin
        solo_marked[x[0]] = 1'b1;
        solo_walks[x[0]] = 0;
        solo_largest[x[0]] = 0;
      end
      CALL_CHECK_SOLO: begin
        $display("side %0d walking alone: %0d walks, largest interval %0d cycles", x[0], solo_walks[x[0]],
                 solo_largest[x[0]]);
        if (solo_walks[x[0]] == 0) fail($sformatf("no walk on side %0d alone was measured", x[0]));
        else if (solo_largest[x[0]] > 2 * LEVEL_INTERVAL_GOAL)
          fail($sformatf("side %0d walking alone took %0d cycles for a level, with a free port cycle for every fetch",
                         x[0], solo_largest[x[0]]));
        solo_marked[x[0]] = 1'b0;
      end

      // round robin: the dirty strategies covering contract x, in index order after the last one taken
      CALL_MARK_ORDER: begin
        for (int side = 0; side < 2; side++) begin
          order_marked[side] = 1'b1;
          order_seen_count[side] = 0;
          order_expected_count[side] = 0;
          for (int k = 1; k <= strategy_count; k++) begin
            int index;
            index = (last_taken[side] + k) % strategy_count;
            if (covers(definition_of_register(model.registers[index]), int'(x))) begin
              order_expected[side][order_expected_count[side]] = index;
              order_expected_count[side]++;
            end
          end
        end
      end
      CALL_CHECK_ORDER: begin
        for (int side = 0; side < 2; side++) begin
          bit same;
          string seen_text;
          string expected_text;
          same = order_seen_count[side] == order_expected_count[side];
          seen_text = "";
          expected_text = "";
          for (int k = 0; k < order_seen_count[side]; k++) begin
            seen_text = $sformatf("%s %0d", seen_text, order_seen[side][k]);
            if (k < order_expected_count[side] && order_seen[side][k] != order_expected[side][k]) same = 1'b0;
          end
          for (int k = 0; k < order_expected_count[side]; k++)
            expected_text = $sformatf("%s %0d", expected_text, order_expected[side][k]);
          if (!same) fail($sformatf("walks on side %0d in the order%s, expected%s", side, seen_text, expected_text));
          order_marked[side] = 1'b0;
        end
      end

      // after the stall the buffers alternate, one record a cycle
      CALL_ARM_ALTERNATION: begin
        alternation_armed = 1'b1;
        alternation_capturing = 1'b0;
        alternation_count = 0;
      end
      CALL_CHECK_ALTERNATION: begin
        bit alternating;
        string text;
        alternating = alternation_count == 2 * OUT_DEPTH;
        text = "";
        for (int k = 0; k < alternation_count; k++) begin
          text = $sformatf("%s %0d@%0d", text, alternation_sides[k], alternation_cycles[k]);
          if (k > 0 && (alternation_sides[k] == alternation_sides[k - 1]
                        || alternation_cycles[k] != alternation_cycles[k - 1] + 1)) alternating = 1'b0;
        end
        $display("records after a stall of %0d cycles (side@cycle):%s", LONG_STALL, text);
        if (!alternating) fail("after a long stall the records of the two sides did not alternate one a cycle");
        alternation_armed = 1'b0;
        alternation_capturing = 1'b0;
      end
      default: fail($sformatf("unknown call %0d", what));
    endcase
  endfunction

  // RESETS
  // Asserted and released on falling edges
  initial begin
    forever begin
      @(negedge clk_core);
      if (core_reset_request > 0) begin
        rst_core_n = 1'b0;
        repeat (core_reset_request) @(negedge clk_core);
        rst_core_n = 1'b1;
        core_reset_request = 0;
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk_fabric);
      if (fabric_reset_request > 0) begin
        rst_fabric_n = 1'b0;
        repeat (fabric_reset_request) @(negedge clk_fabric);
        rst_fabric_n = 1'b1;
        fabric_reset_request = 0;
      end
    end
  end

  // PLAN RUNNER
  task automatic run_plan();
    while (plan.size() > 0 && !finished) begin
      step_t s;
      longint start;
      s = plan.pop_front();
      start = cycle;
      case (s.kind)
        STEP_SEND: queue_update(s.a[1:0], s.b[0], s.c, s.d, s.x, s.y);
        STEP_AHB: begin
          transfer_t t;
          t.write = s.a[0];
          t.size = s.b[2:0];
          t.select = s.c[0];
          t.trans = s.d[1:0];
          t.burst = s.e[2:0];
          t.addr = s.x[11:0];
          t.data = s.y;
          t.in_reset = 1'b0;
          ahb_queue.push_back(t);
        end
        STEP_DRAIN: begin
          while (update_queue.size() > 0 || stream_remaining > 0 || upd_valid === 1'b1) begin
            @(posedge clk_core);
            if (cycle - start > 200_000) begin
              fail($sformatf("updates not taken (%s)", s.label));
              break;
            end
          end
        end
        STEP_AHB_DRAIN: begin
          while (ahb_busy()) begin
            @(posedge clk_fabric);
            if (cycle - start > 50_000) begin
              fail("AHB transfers not completed");
              break;
            end
          end
          @(posedge clk_fabric);
        end

        // nothing offered, definitions copied, no record for QUIET_CYCLES: then every book is compared
        STEP_QUIESCE: begin
          while (update_queue.size() > 0 || stream_remaining > 0 || upd_valid === 1'b1 || ahb_busy()
                 || cycle - start < QUIET_CYCLES
                 || cycle - last_record_cycle < QUIET_CYCLES || cycle - last_accept_cycle < QUIET_CYCLES
                 || walk_open[0] || walk_open[1] || imp_valid === 1'b1) begin
            @(posedge clk_core);
            if (cycle - start > 100_000) begin
              fail($sformatf("no quiescence (%s)", s.label));
              break;
            end
          end
          check_books(s.label);
        end
        STEP_CYCLES: repeat (s.a) @(posedge clk_core);
        STEP_FABRIC_CYCLES: repeat (s.a) @(posedge clk_fabric);
        STEP_READY: begin
          while (upd_ready !== 1'b1) begin
            @(posedge clk_core);
            if (cycle - start > CLEAR_LIMIT + CORE_RESET_MINIMUM) begin
              fail($sformatf("upd_ready not high %0d cycles after %s", CLEAR_LIMIT, s.label));
              break;
            end
          end
        end
        STEP_RESET: begin
          if (s.a[0]) core_reset_request = s.b;
          if (s.a[1]) fabric_reset_request = s.c;
        end
        STEP_WAIT_RESETS: begin
          while (core_reset_request > 0 || fabric_reset_request > 0) @(posedge clk_core);
          @(posedge clk_core);
        end
        STEP_SET: apply_setting(s.a, s.b, s.c);
        STEP_CALL: run_call(s.a, s.x, s.y);
        STEP_MARK_WALKS: begin
          marked_walks[0] = complete_walks[s.a][0];
          marked_walks[1] = complete_walks[s.a][1];
        end
        STEP_WAIT_WALKS: begin
          while (complete_walks[s.a][0] <= marked_walks[0] || complete_walks[s.a][1] <= marked_walks[1]) begin
            @(posedge clk_core);
            if (cycle - start > 20_000) begin
              fail($sformatf("walks of strategy %0d did not come", s.a));
              break;
            end
          end
        end
        STEP_SETTLE: begin
          while (cycle - last_record_cycle < 64 || walk_open[0] || walk_open[1]) @(posedge clk_core);
        end
        STEP_STALL: imp_ready_low_until = cycle + s.a;
        STEP_WAIT_COPIES: begin
          longint since;
          since = fabric_cycle;
          while (idle_status_edge < since) begin
            if (!ahb_busy()) begin
              transfer_t t;
              t = status_transfer(1'b0, 32'h0);
              t.poll = 1'b0;
              ahb_queue.push_back(t);
            end
            @(posedge clk_fabric);
            if (cycle - start > 20_000) begin
              fail("STATUS did not show every copy done");
              break;
            end
          end
        end
        STEP_RESET_AROUND_WRITE: begin
          reset_write = definition_transfer(s.b, s.y);
          reset_write_offset = s.a;
          reset_write_armed = 1'b1;
          while (reset_write_armed || reset_write_reset_edge >= 0 || reset_write_drive_edge >= 0
                 || fabric_reset_request > 0) begin
            @(posedge clk_fabric);
            if (cycle - start > 5_000) begin
              fail("the fabric reset around a definition write did not happen");
              break;
            end
          end
          @(posedge clk_core);
        end
        STEP_WAIT_OPEN: begin
          while (!(walk_open[0] && walk_open[1])) begin
            @(posedge clk_core);
            if (cycle - start > 5_000) begin
              fail("no walks open on both sides");
              break;
            end
          end
        end
        default: fail("unknown step");
      endcase
    end
  endtask

  function automatic void check_books(string where);
    int wrong;
    wrong = 0;
    for (int i = 0; i < strategy_count; i++) begin
      for (int side = 0; side < 2; side++) begin
        record_t expected[$];
        bit same;
        int x;
        model.final_book(i, side, expected);
        x = i * 2 + side;
        same = model.book_complete[x] && expected.size() == model.book_size[x];
        for (int s = 0; s < expected.size() && same; s++) if (expected[s] != model.books[x][s]) same = 1'b0;
        if (!same) begin
          string state;
          if (model.book_complete[x]) state = "";
          else state = ", last walk incomplete";
          wrong++;
          fail($sformatf("book of strategy %0d side %0d after %s differs from the model (%0d levels, expected %0d%s)", i,
                         side, where, model.book_size[x], expected.size(), state));
          for (int s = 0; s < model.book_size[x]; s++) $display("    book     %s", record_text(model.books[x][s]));
          foreach (expected[s]) $display("    model    %s", record_text(expected[s]));
        end
      end
    end
    $display("books checked after %s at cycle %0d: %0d of 48 differ", where, cycle, wrong);

    // every applied update on a leg of an enabled strategy is followed by a complete walk of it
    for (int i = 0; i < strategy_count; i++) begin
      for (int side = 0; side < 2; side++) begin
        if (walk_due[i][side] >= 0) begin
          fail($sformatf("no complete walk of strategy %0d on side %0d after the update on its leg accepted at cycle %0d",
                         i, side, walk_due[i][side]));
          walk_due[i][side] = -1;
        end
      end
    end
  endfunction

  // FIGURES AND VERDICT
  bit figures_judged = 1'b0;

  function automatic real drop_flag_cycles();
    return real'(drop_flag_largest_ps) / real'(fabric_period_ps);
  endfunction

  // The figures are requirements, so a run that measures one over its goal fails
  function automatic void judge_figures();
    figures_judged = 1'b1;
    if (level_interval_count > 0 && level_interval_largest > LEVEL_INTERVAL_GOAL)
      fail($sformatf("level interval of %0d cycles, goal %0d", level_interval_largest, LEVEL_INTERVAL_GOAL));
    if (update_interval_measured && update_interval > real'(UPDATE_INTERVAL_GOAL))
      fail($sformatf("update interval of %.3f cycles, goal %0d", update_interval, UPDATE_INTERVAL_GOAL));
    if (test == "drops" && drop_flag_count == 0) fail("drop_flag_fabric_cycles was not measured");
    if (drop_flag_count > 0 && drop_flag_largest_ps > longint'(FLAG_BOUND_FABRIC) * fabric_period_ps)
      fail($sformatf("dropped flag %.2f fabric cycles after the drop, bound %0d", drop_flag_cycles(), FLAG_BOUND_FABRIC));
    if (latency_count > 0 && latency_largest > LATENCY_GOAL)
      fail($sformatf("top-level latency of %0d cycles, goal %0d", latency_largest, LATENCY_GOAL));
    else if (latency_count > 0 && latency_largest > LATENCY_BUDGET)
      fail($sformatf("top-level latency of %0d cycles, over the specification's worst case of %0d without contention",
                     latency_largest, LATENCY_BUDGET));
  endfunction

  function automatic void finish_run();
    if (finished) return;
    if (!figures_judged) judge_figures();
    finished = 1'b1;
    $display("summary [%s]: %0d cycles, %0d updates accepted (%0d dropped at the port, %0d by the level rule), %0d records",
             test, cycle, model.updates_accepted, model.updates_dropped_port, model.updates_dropped_level, records_seen);
    $display("summary [%s]: %0d walks matched, %0d cut walks matched as prefixes, %0d empty, largest search %0d",
             test, model.walks_matched, model.prefixes_matched, empty_walks, model.largest_search);
    $display("summary [%s]: %0d AHB transfers, %0d ERROR responses, %0d AHB protocol errors", test, ahb_completed,
             ahb_errors_seen, u_ahb_checker.errors);
    if (level_interval_count > 0) begin
      $display("level interval: %0d intervals over %0d walks of 4 legs and %0d of 20 legs", level_interval_count,
               qualified_walks_by_legs[4], qualified_walks_by_legs[20]);
      $display("FIGURE level_interval_cycles %0d", level_interval_largest);
    end
    if (update_interval_measured) begin
      $display("update interval: %0d updates accepted from cycle %0d to %0d", interval_accepts, interval_first,
               interval_last);
      $display("FIGURE update_interval_cycles %.3f", update_interval);
    end
    if (latency_count > 0) begin
      $display("latency: %0d isolated level-0 updates (%0d new, %0d change, %0d delete)", latency_count,
               latency_by_action[0], latency_by_action[1], latency_by_action[2]);
      $display("FIGURE top_latency_cycles %0d", latency_largest);
    end
    if (flag_model.drops_seen > 0 || status_reads > 0) begin
      $display("summary [%s]: %0d drops (%0d timed), %0d STATUS reads (%0d with the flag), %0d clears", test,
               flag_model.drops_seen, flag_model.drops_timed, status_reads, status_reads_set, clears_done);
      $display("summary [%s]: second drop flag read %0d times, %0d set, %0d required, %0d barred, %0d free", test,
               again_reads, again_reads_set, again_required, again_barred, again_free);
    end
    // the figure is the drops run's, and other runs only hold their drops to its goal
    if (drop_flag_count > 0) begin
      $display("dropped flag: %0d drops measured with STATUS read in every cycle, largest %.2f fabric cycles",
               drop_flag_count, drop_flag_cycles());
      if (test == "drops") $display("FIGURE drop_flag_fabric_cycles %.2f", drop_flag_cycles());
    end
    if (failures == 0 && u_ahb_checker.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures + u_ahb_checker.errors);
    $finish;
  endfunction

  always @(posedge clk_core) if (give_up) finish_run();

  // WATCHDOG
  initial begin
    longint limit;
    if (!$value$plusargs("watchdog_cycles=%d", limit)) limit = 600_000;
    repeat (limit) @(posedge clk_core);
    fail($sformatf("watchdog: the run did not finish within %0d core cycles", limit));
    finish_run();
  end

  // MAIN
  initial begin
    int seed;
    test_plan tests;
    model = new();
    flag_model = new();
    for (int b = 0; b < BANKS; b++) begin
      bank_applied[b] = -100000;
      bank_hold_risk[b] = -100000;
      bank_write_take[b] = -100000;
    end
    for (int c = 0; c < CONTRACTS; c++) begin
      contract_covered[c] = 1'b0;
      contract_covered_last[c] = -100000;
    end
    for (int i = 0; i < STRATEGIES; i++) definition_write_edge[i] = -100000;
    for (int i = 0; i < STRATEGIES; i++) begin
      complete_walks[i][0] = 0;
      complete_walks[i][1] = 0;
    end
    for (int i = 0; i <= MAX_LEGS; i++) qualified_walks_by_legs[i] = 0;
    for (int i = 0; i < 3; i++) latency_by_action[i] = 0;
    walk_open[0] = 1'b0;
    walk_open[1] = 1'b0;
    for (int i = 0; i < STRATEGIES; i++) begin
      walk_due[i][0] = -1;
      walk_due[i][1] = -1;
    end
    for (int side = 0; side < 2; side++) begin
      last_taken[side] = strategy_count - 1;
      order_marked[side] = 1'b0;
      order_seen_count[side] = 0;
      order_expected_count[side] = 0;
      solo_marked[side] = 1'b0;
      solo_walks[side] = 0;
      solo_largest[side] = 0;
    end
    walk_length[0] = 0;
    walk_length[1] = 0;
    for (int i = 0; i < 1024; i++) ready_low_total[i] = 0;
    void'($value$plusargs("test=%s", test));
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    for (int i = 0; i < 8; i++) void'(random32());
    $display("run [%s] seed %0d, core period %.4f ns, fabric period %.4f ns", test, seed, core_period_ns,
             fabric_period_ns);
    tests = new(seed);
    case (test)
      "workload": tests.plan_workload();
      "throughput": tests.plan_throughput();
      "latency": tests.plan_latency();
      "shifts": tests.plan_shifts();
      "backpressure": tests.plan_backpressure();
      "prices": tests.plan_prices();
      "ahb": tests.plan_ahb();
      "resets": tests.plan_resets($test$plusargs("short"));
      "starvation": tests.plan_starvation();
      "random": tests.plan_random();
      "drops": tests.plan_drops();
      default: fail($sformatf("unknown test %s", test));
    endcase
    plan = tests.steps;
    run_plan();
    if (interval_accepts >= 2) begin
      update_interval = real'(interval_last - interval_first) / real'(interval_accepts - 1);
      update_interval_measured = 1'b1;
    end
    finish_run();
  end

endmodule
