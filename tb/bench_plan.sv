package bench_plan;

  import pricer_model::*;

  // RESET AND TIMING FIGURES OF THE SPECIFICATION
  localparam int CORE_RESET_GRACE = 4;          // core cycles from rst_core_n low to the ports' reset state
  localparam int FABRIC_RESET_GRACE = 4;        // fabric cycles from rst_fabric_n low to the slave's reset state
  localparam int CORE_RESET_MINIMUM = 160;      // core cycles
  localparam int FABRIC_RESET_MINIMUM = 16;     // fabric cycles
  localparam int RESUME_EDGE = 4;               // a transfer presented after this edge from the pin's rise is taken
  localparam int LATENCY_LIMIT = 200;           // core cycles to wait for the first record after an update
  localparam int LEVEL_INTERVAL_GOAL = 3;       // core cycles between records of one walk
  localparam int UPDATE_INTERVAL_GOAL = 16;     // core cycles per accepted update
  localparam int LATENCY_GOAL = 24;             // core cycles from a top-level update to the first record
  localparam int LATENCY_BUDGET = 22;           // the specification's worst case without contention
  localparam int LONG_STALL = 100;              // core cycles of imp_ready low that fill both record buffers
  localparam int OUT_DEPTH = 6;                 // record buffer entries a side

  // STEPS
  typedef enum int {
    STEP_SEND, STEP_AHB, STEP_DRAIN, STEP_AHB_DRAIN, STEP_QUIESCE, STEP_CYCLES, STEP_FABRIC_CYCLES, STEP_READY,
    STEP_RESET, STEP_WAIT_RESETS, STEP_SET, STEP_CALL, STEP_MARK_WALKS, STEP_WAIT_WALKS, STEP_SETTLE, STEP_STALL,
    STEP_WAIT_OPEN, STEP_WAIT_COPIES, STEP_RESET_AROUND_WRITE
  } step_kind_t;

  typedef enum int {
    SET_OFFER_INTERVAL, SET_OFFER_HIGH, SET_STREAM, SET_MALFORMED, SET_INTERVAL_ACTIVE, SET_LATENCY,
    SET_READY_RANDOM, SET_PIPELINED, SET_ISSUE_IN_RESET, SET_STREAM_CONTRACTS, SET_STATUS_POLL, SET_CLEAR_PERIOD
  } setting_t;

  typedef enum int {
    CALL_START, CALL_THROUGHPUT_LADDERS, CALL_CHECK_THROUGHPUT, CALL_MALFORMED, CALL_CHECK_MALFORMED,
    CALL_HALF_MOVED_CLEAR, CALL_CHECK_LATENCY, CALL_CHECK_OFFER_ROUNDING, CALL_MARK_STARVATION,
    CALL_CHECK_STARVATION, CALL_FIRST_ACCESS, CALL_CLEAR_AHB_QUEUE, CALL_DEEP_LADDERS, CALL_MARK_SOLO,
    CALL_CHECK_SOLO, CALL_MARK_ORDER, CALL_CHECK_ORDER, CALL_ARM_ALTERNATION, CALL_CHECK_ALTERNATION,
    CALL_MARK_PROTECTION, CALL_CHECK_PROTECTION, CALL_WIDE_QUANTITIES, CALL_MARK_ACCEPTS, CALL_CHECK_ACCEPTS,
    CALL_SHALLOW_LADDERS, CALL_SCHEDULE_CLEAR, CALL_CHECK_FLAG, CALL_CHECK_FLAG_SEEN, CALL_CHECK_DROPS,
    CALL_MARK_SHADOW, CALL_CHECK_SHADOW, CALL_CHECK_AGAIN, CALL_CHECK_AGAIN_CASES
  } call_t;

  typedef struct {
    step_kind_t kind;
    int a;
    int b;
    int c;
    int d;
    int e;
    bit [31:0] x;
    bit [31:0] y;
    string label;
  } step_t;

  // TESTS AS LISTS OF STEPS
  // One process of the bench runs the steps, so that every step that waits is compiled once; the lists are
  // built here, in class methods, which the simulator compiles once each.
  class test_plan;

    step_t steps[$];
    bit [63:0] random_state;

    function new(int seed);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
      for (int i = 0; i < 8; i++) void'(random32());
    endfunction

    function bit [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[47:16];
    endfunction

    function int random_below(int n);
      if (n <= 1) return 0;
      return int'(random32() % n);
    endfunction

    function int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    function bit [31:0] level_price(int contract, bit side, int level);
      bit [31:0] base;
      base = 32'd1_000_000 + 32'(contract) * 32'd10_000;
      if (side == 1'b0) return base - 32'(level) * 32'd8 - 32'(random_below(8));
      return base + 32'd100 + 32'(level) * 32'd8 + 32'(random_below(8));
    endfunction

    function void add_step(step_kind_t kind, int a = 0, int b = 0, int c = 0, int d = 0, int e = 0,
                                     bit [31:0] x = 0, bit [31:0] y = 0, string label = "");
      step_t s;
      s.kind = kind;
      s.a = a;
      s.b = b;
      s.c = c;
      s.d = d;
      s.e = e;
      s.x = x;
      s.y = y;
      s.label = label;
      steps.push_back(s);
    endfunction

    function void send(bit [1:0] action, bit side, int contract, int level, bit [31:0] price, bit [31:0] qty);
      add_step(STEP_SEND, action, side, contract, level, 0, price, qty);
    endfunction

    function void ahb_transfer(bit write, bit [11:0] addr, bit [31:0] data, bit [2:0] size = 3'd2,
                                         bit select = 1'b1, bit [1:0] trans = 2'b10, bit [2:0] burst = 3'd0);
      add_step(STEP_AHB, write, size, select, trans, burst, 32'(addr), data);
    endfunction

    function void write_definition(int index, bit enable, int first, int legs, int tick_log2);
      ahb_transfer(1'b1, 12'(index * 4), register_of_definition(enable, first, legs, tick_log2));
    endfunction

    function void drain(string where);
      add_step(STEP_DRAIN, .label(where));
    endfunction

    function void ahb_drain();
      add_step(STEP_AHB_DRAIN);
    endfunction

    function void quiesce(string where);
      add_step(STEP_QUIESCE, .label(where));
    endfunction

    function void cycles(int n);
      add_step(STEP_CYCLES, n);
    endfunction

    function void fabric_cycles(int n);
      add_step(STEP_FABRIC_CYCLES, n);
    endfunction

    function void wait_ready(string where);
      add_step(STEP_READY, .label(where));
    endfunction

    // which: 1 core, 2 fabric, 3 both; the plan goes on while the resets run
    function void reset(int which, int core_length = CORE_RESET_MINIMUM,
                                  int fabric_length = FABRIC_RESET_MINIMUM);
      add_step(STEP_RESET, which, core_length, fabric_length);
    endfunction

    function void wait_resets();
      add_step(STEP_WAIT_RESETS);
    endfunction

    function void set(setting_t setting, int value, int more = 0);
      add_step(STEP_SET, setting, value, more);
    endfunction

    function void call(call_t what, bit [31:0] x = 0, bit [31:0] y = 0);
      add_step(STEP_CALL, what, .x(x), .y(y));
    endfunction

    // STATUS writes: bit 3 clears the dropped flag, the other bits are ignored
    function void clear_flag();
      ahb_transfer(1'b1, STATUS_ADDRESS, (random32() & ~32'h8) | 32'h8);
      ahb_drain();
    endfunction

    function void check_flag(bit expected);
      ahb_transfer(1'b0, STATUS_ADDRESS, 0);
      ahb_drain();
      call(CALL_CHECK_FLAG, expected);
    endfunction

    // STATUS writes with bits 3 and 4 as given, the other bits at random
    function void clear_flags(bit [31:0] bits);
      ahb_transfer(1'b1, STATUS_ADDRESS, (random32() & ~STATUS_FLAG_BITS) | bits);
      ahb_drain();
    endfunction

    function void check_flags(bit dropped, bit again);
      ahb_transfer(1'b0, STATUS_ADDRESS, 0);
      ahb_drain();
      call(CALL_CHECK_FLAG, dropped);
      call(CALL_CHECK_AGAIN, again);
    endfunction

    // STATUS read until bits 2 to 0 are 0: the core is out of reset and every copy has arrived
    function void wait_copies();
      add_step(STEP_WAIT_COPIES);
    endfunction

    // A definition write with a fabric reset at the minimum length whose registers are first reset offset
    // fabric edges after the edge that ends the write's data phase without a reset (offset -1 cuts the wait state)
    function void reset_around_write(int offset, int index, bit enable, int first, int legs, int tick_log2);
      add_step(STEP_RESET_AROUND_WRITE, offset, index, .y(register_of_definition(enable, first, legs, tick_log2)));
    endfunction

    function void read_back_definitions();
      for (int i = 0; i < STRATEGIES; i++) ahb_transfer(1'b0, 12'(i * 4), 32'h0);
      ahb_drain();
    endfunction

    // Outputs are judged only once the reset has acted, since the run may start from a random state
    function void start_up();
      reset(3);
      cycles(2 * CORE_RESET_GRACE + 4);
      call(CALL_START);
      wait_resets();
      wait_ready("the first reset");
    endfunction

    // Levels from the worst to the best, each a new at level 0
    function void build_ladder(int contract, bit side, int depth, bit [31:0] best, int step, int qty_low,
                                         int qty_high);
      for (int level = depth - 1; level >= 0; level--) begin
        bit [31:0] price;
        price = side ? best + 32'(level * step) : best - 32'(level * step);
        send(2'd0, side, contract, 0, price, 32'(random_range(qty_low, qty_high)));
      end
    endfunction

    function void build_book(int first, int last, int depth_low, int depth_high, int qty_high);
      for (int c = first; c <= last; c++) begin
        for (int side = 0; side < 2; side++) begin
          build_ladder(c, side, random_range(depth_low, depth_high), 32'd1_000_000 + 32'(c) * 32'd10_000
                       + (side ? 32'd100 : 32'd0), 8, 1, qty_high);
        end
      end
    endfunction

    function void define_random_strategies(int count, int contract_low, int contract_high);
      for (int i = 0; i < count; i++) begin
        int legs;
        int first;
        legs = random_range(MIN_LEGS, (contract_high - contract_low + 1 < MAX_LEGS) ? contract_high - contract_low + 1
                                                                                    : MAX_LEGS);
        first = random_range(contract_low, contract_high + 1 - legs);
        write_definition(i, 1'b1, first, legs, random_below(8));
      end
      ahb_drain();
    endfunction

    function void disable_strategies();
      for (int i = 0; i < STRATEGIES; i++) write_definition(i, 1'b0, 0, 0, 0);
      ahb_drain();
    endfunction

    // TESTS
    function void plan_workload();
      int updates;
      if (!$value$plusargs("updates=%d", updates)) updates = 1200;
      start_up();
      build_book(0, 39, 8, 16, 100_000);
      drain("ladder build");
      define_random_strategies(STRATEGIES, 0, 39);
      quiesce("the strategy definitions");

      // sustained stream at one update per 16 cycles, with short output stalls, status polls, read-back and
      // an occasional definition change over the bus
      set(SET_OFFER_INTERVAL, 16);
      set(SET_MALFORMED, 3);
      set(SET_READY_RANDOM, 1, 4);
      set(SET_INTERVAL_ACTIVE, 1);
      set(SET_STREAM, updates);
      for (int chunk = 0; chunk < updates / 100; chunk++) begin
        cycles(1500);
        ahb_transfer(1'b0, STATUS_ADDRESS, 0);
        ahb_transfer(1'b0, 12'(random_below(STRATEGIES) * 4), 0);
        ahb_transfer(1'b0, 12'(random_below(STRATEGIES) * 4), 0);
        if (chunk % 3 == 2) begin
          int legs;
          legs = random_range(MIN_LEGS, MAX_LEGS);
          write_definition(random_below(STRATEGIES), 1'b1, random_below(CONTRACTS + 1 - legs), legs, random_below(8));
        end
      end
      drain("the sustained stream");
      check_flag(1'b1);
      call(CALL_CHECK_FLAG_SEEN);
      set(SET_INTERVAL_ACTIVE, 0);
      set(SET_READY_RANDOM, 0);
      set(SET_OFFER_INTERVAL, 0);
      set(SET_MALFORMED, 0);
      ahb_transfer(1'b0, ID_ADDRESS, 0);
      read_back_definitions();
      quiesce("the sustained stream");

      plan_throughput_phase(6);
      plan_latency_phase();
      quiesce("the latency phase");
    endfunction

    // Walks of 4 and 20 legs on both sides at once, over the same banks
    function void plan_throughput_phase(int rounds);
      disable_strategies();
      quiesce("disabling the strategies");
      call(CALL_THROUGHPUT_LADDERS);
      drain("the throughput ladders");
      write_definition(0, 1'b1, 0, 4, 0);
      write_definition(1, 1'b1, 0, 20, 1);
      write_definition(2, 1'b1, 20, 4, 2);
      write_definition(3, 1'b1, 20, 20, 0);
      ahb_drain();
      quiesce("the throughput set-up");
      for (int round = 0; round < rounds; round++) begin
        int contract;
        contract = (round % 2) ? 0 : 20;
        send(2'd1, 1'b0, contract, 15, level_price(contract, 0, 15), 32'(random_range(1, 1_000_000)));
        send(2'd1, 1'b1, contract, 15, level_price(contract, 1, 15), 32'(random_range(1, 1_000_000)));
        quiesce($sformatf("throughput round %0d", round));
      end
    endfunction

    function void plan_throughput();
      start_up();
      plan_throughput_phase(16);
      call(CALL_CHECK_THROUGHPUT);
      plan_order_phase();
      plan_deep_phase();
    endfunction

    // Walk order of each side, and the output order after a stall that fills both record buffers.
    // Every strategy has 20 legs and covers contract 19, so one update there makes all 24 dirty at once.
    function void plan_order_phase();
      int last_taken[2];
      disable_strategies();
      quiesce("disabling the strategies");
      for (int i = 0; i < STRATEGIES; i++) write_definition(i, 1'b1, i % 20, 20, i % 8);
      ahb_drain();
      quiesce("the order set-up");
      last_taken = '{22, 15};
      foreach (last_taken[x]) begin
        int s;
        s = last_taken[x];
        write_definition(s, 1'b1, s % 20, 20, s % 8);
        ahb_drain();
        quiesce($sformatf("the walk of strategy %0d", s));
        call(CALL_MARK_ORDER, 19);
        send(2'd1, 1'b0, 19, 0, level_price(19, 0, 0), 32'(random_range(1, 1_000_000)));
        send(2'd1, 1'b1, 19, 0, level_price(19, 1, 0), 32'(random_range(1, 1_000_000)));
        quiesce($sformatf("the walks after strategy %0d", s));
        call(CALL_CHECK_ORDER);
      end

      // both walkers run long walks while imp_ready is low, then the buffers drain in turn
      send(2'd1, 1'b0, 19, 0, level_price(19, 0, 0), 32'(random_range(1, 1_000_000)));
      send(2'd1, 1'b1, 19, 0, level_price(19, 1, 0), 32'(random_range(1, 1_000_000)));
      add_step(STEP_WAIT_OPEN);
      cycles(20);
      add_step(STEP_STALL, LONG_STALL);
      call(CALL_ARM_ALTERNATION);
      cycles(LONG_STALL + 40);
      call(CALL_CHECK_ALTERNATION);
      quiesce("the output order after a long stall");

      // updates on every contract cancel walks of 20 legs on both sides while others load
      set(SET_STREAM_CONTRACTS, 0, 39);
      set(SET_OFFER_INTERVAL, 2);
      set(SET_OFFER_HIGH, 10);
      set(SET_STREAM, 500);
      drain("the cancel stream");
      set(SET_OFFER_INTERVAL, 0);
      set(SET_OFFER_HIGH, 0);
      set(SET_STREAM_CONTRACTS, 0, -1);
      quiesce("the cancel stream");
    endfunction

    // Every leg advances at every step: equal quantities on 16 levels, so each slot reaches level 15. Each side
    // walks alone first: the second access of a bank then finds a free port cycle and holds the step one step.
    function void plan_deep_phase();
      int contracts[3];
      disable_strategies();
      quiesce("disabling the strategies");
      call(CALL_DEEP_LADDERS, 0, 29);
      drain("the deep ladders");
      write_definition(0, 1'b1, 0, 20, 0);
      write_definition(1, 1'b1, 5, 20, 1);
      write_definition(2, 1'b1, 10, 20, 0);
      ahb_drain();
      quiesce("the deep set-up");
      contracts = '{0, 12, 25};
      for (int side = 0; side < 2; side++) begin
        call(CALL_MARK_SOLO, side);
        foreach (contracts[x]) begin
          send(2'd1, side, contracts[x], 0, level_price(contracts[x], side, 0), 32'd7);
          quiesce($sformatf("a deep walk on side %0d", side));
        end
        call(CALL_CHECK_SOLO, side);
      end
      foreach (contracts[x]) begin
        send(2'd1, 1'b0, contracts[x], 0, level_price(contracts[x], 0, 0), 32'd7);
        send(2'd1, 1'b1, contracts[x], 0, level_price(contracts[x], 1, 0), 32'd7);
        quiesce("deep walks on both sides");
      end
    endfunction

    // Isolated new, change and delete at level 0 on legs of enabled strategies
    function void plan_latency_phase();
      int contracts[8];
      disable_strategies();
      write_definition(0, 1'b1, 0, 4, 0);
      write_definition(1, 1'b1, 10, 20, 3);
      write_definition(2, 1'b1, 30, 8, 7);
      ahb_drain();
      quiesce("the latency set-up");
      contracts = '{0, 3, 10, 29, 19, 30, 33, 37};
      set(SET_LATENCY, 1);
      foreach (contracts[x]) begin
        for (int side = 0; side < 2; side++) begin
          for (int action = 0; action < 3; action++) begin
            int c;
            c = contracts[x];
            if (action == 0) send(2'd0, side, c, 0, level_price(c, side, 0) + (side ? -32'd1 : 32'd1),
                                  32'(random_range(1, 50_000)));
            else if (action == 1) send(2'd1, side, c, 0, level_price(c, side, 0), 32'(random_range(1, 50_000)));
            else send(2'd2, side, c, 0, 32'd0, 32'd0);
            drain("latency");
            cycles(LATENCY_LIMIT);
            add_step(STEP_SETTLE);
          end
        end
      end
      set(SET_LATENCY, 0);
    endfunction

    function void plan_latency();
      start_up();
      build_book(0, 39, 6, 12, 100_000);
      drain("ladder build");
      plan_latency_phase();
      quiesce("the latency phase");
      call(CALL_CHECK_LATENCY, 48);

      // malformed updates on legs of an enabled strategy give no record
      write_definition(0, 1'b1, 0, 4, 0);
      ahb_drain();
      quiesce("the malformed set-up");
      // STATUS read in every fabric cycle, so that each drop is held to the bound of the dropped flag
      clear_flag();
      set(SET_STATUS_POLL, 1);
      call(CALL_MALFORMED);
      drain("malformed updates");
      cycles(300);
      call(CALL_CHECK_MALFORMED);
      check_flag(1'b1);
      set(SET_STATUS_POLL, 0);
      quiesce("malformed updates");
      plan_cover_phase();
    endfunction

    // Every strategy covers every contract once, and an update there alone must give a walk of each of them
    function void plan_cover_phase();
      call(CALL_SHALLOW_LADDERS);
      drain("shallow ladders");
      for (int half = 0; half < 2; half++) begin
        for (int i = 0; i < STRATEGIES; i++) write_definition(i, 1'b1, half * 20, 20, i % 8);
        ahb_drain();
        quiesce("the cover set-up");
        for (int c = half * 20; c < half * 20 + 20; c++) begin
          send(2'd1, 1'b0, c, 0, level_price(c, 0, 0), 32'(random_range(1, 1000)));
          send(2'd1, 1'b1, c, 0, level_price(c, 1, 0), 32'(random_range(1, 1000)));
          quiesce($sformatf("an update on contract %0d", c));
        end
      end
    endfunction

    // Updates at every level on legs of strategies being walked, and the half-moved ladder case
    function void plan_shifts();
      int updates;
      if (!$value$plusargs("updates=%d", updates)) updates = 1500;
      start_up();
      build_book(0, 19, 8, 16, 100_000);
      drain("ladder build");
      write_definition(0, 1'b1, 0, 6, 0);
      write_definition(1, 1'b1, 2, 4, 0);
      write_definition(2, 1'b1, 6, 14, 2);
      write_definition(3, 1'b1, 0, 20, 1);
      write_definition(4, 1'b1, 12, 5, 0);
      ahb_drain();
      quiesce("the shift set-up");

      // the bid ladder of contract 2 holds 100@5, 99@3, 98@7; strategy 1 covers contracts 2 to 5
      call(CALL_HALF_MOVED_CLEAR);
      send(2'd0, 1'b0, 2, 0, 32'd98, 32'd7);
      send(2'd0, 1'b0, 2, 0, 32'd99, 32'd3);
      send(2'd0, 1'b0, 2, 0, 32'd100, 32'd5);
      quiesce("the half-moved ladder set-up");
      for (int gap = 0; gap < 24; gap++) begin
        send(2'd1, 1'b0, 3, 0, level_price(3, 0, 0), 32'(random_range(1, 100_000)));
        drain("half-moved ladder");
        cycles(gap);
        send(2'd0, 1'b0, 2, gap % 3, 32'd101 - 32'(gap % 3), 32'd4);
        drain("half-moved ladder");
        cycles(80);
        send(2'd2, 1'b0, 2, gap % 3, 32'd0, 32'd0);
        drain("half-moved ladder");
        cycles(80);
      end
      quiesce("the half-moved ladder case");

      // random updates at every level, arriving 2 to 24 cycles apart
      set(SET_STREAM_CONTRACTS, 0, 19);
      set(SET_OFFER_INTERVAL, 2);
      set(SET_OFFER_HIGH, 24);
      set(SET_STREAM, updates);
      drain("the shift stream");
      set(SET_OFFER_INTERVAL, 0);
      set(SET_OFFER_HIGH, 0);
      set(SET_STREAM_CONTRACTS, 0, -1);
      quiesce("the shift stream");
    endfunction

    // imp_ready low for 1 to 20 cycles at every phase of a walk, then at random
    function void plan_backpressure();
      start_up();
      build_book(0, 19, 16, 16, 100_000);
      drain("ladder build");
      write_definition(0, 1'b1, 0, 4, 0);
      write_definition(1, 1'b1, 0, 20, 1);
      write_definition(2, 1'b1, 8, 8, 3);
      ahb_drain();
      quiesce("the back-pressure set-up");
      for (int offset = 0; offset < 72; offset++) begin
        int length;
        length = 1 + (offset * 7) % 20;
        send(2'd1, offset % 2, 8 + offset % 4, 15, level_price(8, offset % 2, 15), 32'(random_range(1, 100_000)));
        drain("back-pressure");
        cycles(offset);
        add_step(STEP_STALL, length);
        cycles(length + 120);
      end
      quiesce("the swept stalls");

      set(SET_READY_RANDOM, 12);
      set(SET_STREAM_CONTRACTS, 0, 19);
      set(SET_OFFER_INTERVAL, 4);
      set(SET_OFFER_HIGH, 20);
      set(SET_STREAM, 600);
      drain("random back-pressure");
      set(SET_READY_RANDOM, 0);
      set(SET_OFFER_INTERVAL, 0);
      set(SET_OFFER_HIGH, 0);
      set(SET_STREAM_CONTRACTS, 0, -1);
      quiesce("random back-pressure");
    endfunction

    // Leg counts 4 to 20, every tick, remainders, the top of the range and offer overflow
    function void plan_prices();
      start_up();
      for (int c = 0; c < 20; c++) begin
        for (int side = 0; side < 2; side++) begin
          for (int level = 15; level >= 0; level--) send(2'd0, side, c, 0, random32(), 32'(random_range(1, 1000)));
        end
      end
      for (int c = 20; c < 40; c++) begin
        for (int side = 0; side < 2; side++) begin
          for (int level = 15; level >= 0; level--)
            send(2'd0, side, c, 0, 32'hFFFF_FFFF - 32'(random_below(level == 0 ? 2 : 400)), 32'(random_range(1, 1000)));
        end
      end
      drain("price ladders");
      quiesce("price ladders");
      for (int legs = MIN_LEGS; legs <= MAX_LEGS; legs++) begin
        for (int tick = 0; tick < 8; tick++) begin
          int index;
          int first;
          index = (legs * 8 + tick) % STRATEGIES;
          first = (tick % 2) ? random_range(20, 40 - legs) : random_range(0, 20 - legs);
          add_step(STEP_MARK_WALKS, index);
          write_definition(index, 1'b1, first, legs, tick);
          ahb_drain();
          add_step(STEP_WAIT_WALKS, index);
        end
      end
      quiesce("the price sweep");

      // offers of 100, 100, 100 and 101 at a tick of 4 give 104; four legs at 0xFFFFFFF0 and a tick of 128 overflow
      for (int c = 24; c < 28; c++) send(2'd1, 1'b1, c, 0, (c == 27) ? 32'd101 : 32'd100, 32'd50);
      for (int c = 24; c < 28; c++) send(2'd1, 1'b0, c, 0, (c == 27) ? 32'd101 : 32'd100, 32'd50);
      for (int c = 20; c < 24; c++) for (int side = 0; side < 2; side++) send(2'd1, side, c, 0, 32'hFFFF_FFF0, 32'd60);
      for (int c = 30; c < 40; c++) for (int side = 0; side < 2; side++) send(2'd1, side, c, 0, 32'hFFFF_FFFF, 32'd70);
      drain("price extremes");
      disable_strategies();
      write_definition(0, 1'b1, 24, 4, 2);
      write_definition(1, 1'b1, 20, 4, 7);
      write_definition(2, 1'b1, 30, 10, 7);
      write_definition(3, 1'b1, 20, 20, 0);
      write_definition(4, 1'b1, 30, 10, 0);
      write_definition(5, 1'b1, 20, 8, 4);
      ahb_drain();
      quiesce("the price extremes");
      call(CALL_CHECK_OFFER_ROUNDING);

      // quantities over the whole 32-bit range, at the prices already in the ladders
      call(CALL_WIDE_QUANTITIES, 0, 39);
      drain("wide quantities");
      disable_strategies();
      write_definition(0, 1'b1, 0, 20, 0);
      write_definition(1, 1'b1, 20, 20, 3);
      write_definition(2, 1'b1, 10, 20, 1);
      write_definition(3, 1'b1, 3, 17, 0);
      write_definition(4, 1'b1, 31, 9, 2);
      ahb_drain();
      quiesce("wide quantities");
    endfunction

    // Register map, sizes, errors, wait states and writes during the core reset
    function void plan_ahb();
      bit [11:0] unmapped[8];
      start_up();
      build_book(0, 19, 4, 8, 1000);
      drain("ladder build");
      ahb_transfer(1'b0, ID_ADDRESS, 0);
      ahb_transfer(1'b0, STATUS_ADDRESS, 0);
      read_back_definitions();

      // valid and out-of-range definitions
      write_definition(0, 1'b1, 0, 4, 0);
      write_definition(1, 1'b1, 16, 4, 7);
      write_definition(2, 1'b1, 0, 20, 3);
      write_definition(3, 1'b1, 20, 20, 5);
      ahb_drain();
      write_definition(4, 1'b1, 0, 3, 0);
      write_definition(4, 1'b1, 0, 21, 0);
      write_definition(4, 1'b1, 0, 0, 0);
      write_definition(4, 1'b1, 0, 31, 0);
      write_definition(4, 1'b1, 21, 20, 0);
      write_definition(4, 1'b1, 37, 4, 0);
      write_definition(4, 1'b1, 63, 4, 0);
      write_definition(0, 1'b1, 38, 4, 0);
      ahb_transfer(1'b1, 12'h014, 32'hFFFF_FFFF);
      ahb_transfer(1'b1, 12'h018, 32'h7FFF_FFFF);
      ahb_transfer(1'b1, 12'h01C, 32'h0005_1234);
      ahb_drain();
      read_back_definitions();

      // sizes, unmapped addresses, read-only registers, unselected and idle transfers
      ahb_transfer(1'b1, 12'h000, 32'h8000_0408, 3'd0);
      ahb_transfer(1'b1, 12'h000, 32'h8000_0408, 3'd1);
      ahb_transfer(1'b1, 12'h000, 32'h8000_0408, 3'd3);
      ahb_transfer(1'b0, 12'h004, 32'h0, 3'd0);
      ahb_transfer(1'b0, 12'h004, 32'h0, 3'd1);
      unmapped = '{12'h060, 12'h064, 12'h0FC, 12'h108, 12'h10C, 12'h200, 12'h800, 12'hFFC};
      foreach (unmapped[x]) begin
        ahb_transfer(1'b0, unmapped[x], 32'h0);
        ahb_transfer(1'b1, unmapped[x], 32'h8000_0400);
      end
      ahb_transfer(1'b1, ID_ADDRESS, 32'h0);
      ahb_transfer(1'b1, ID_ADDRESS, 32'hFFFF_FFFF);
      ahb_transfer(1'b1, STATUS_ADDRESS, 32'h7);
      ahb_transfer(1'b1, STATUS_ADDRESS, 32'hFFFF_FFF7);
      ahb_transfer(1'b1, STATUS_ADDRESS, 32'hFFFF_FFFF);
      ahb_transfer(1'b0, STATUS_ADDRESS, 0);
      ahb_transfer(1'b1, 12'h008, 32'h8000_0400, 3'd2, 1'b0);
      ahb_transfer(1'b1, 12'h008, 32'h8000_0400, 3'd2, 1'b1, 2'b00);
      ahb_transfer(1'b1, 12'h008, 32'h8000_0400, 3'd2, 1'b1, 2'b01);
      ahb_transfer(1'b0, ID_ADDRESS, 0);
      ahb_drain();
      read_back_definitions();

      // back-to-back transfers
      set(SET_PIPELINED, 1);
      write_definition(5, 1'b1, 5, 6, 1);
      write_definition(6, 1'b1, 6, 7, 2);
      write_definition(7, 1'b1, 7, 8, 3);
      ahb_transfer(1'b0, 12'h000, 0);
      ahb_transfer(1'b0, 12'h004, 0);
      ahb_transfer(1'b0, ID_ADDRESS, 0);
      ahb_transfer(1'b1, 12'h060, 32'h0);
      ahb_transfer(1'b0, 12'h008, 0);
      write_definition(8, 1'b1, 8, 9, 4);
      ahb_transfer(1'b0, 12'h00C, 0, 3'd1);
      ahb_transfer(1'b0, 12'h004, 0, 3'd2, 1'b1, 2'b11, 3'd1);
      ahb_transfer(1'b1, STATUS_ADDRESS, 32'h8);
      ahb_transfer(1'b0, STATUS_ADDRESS, 0);
      ahb_transfer(1'b1, ID_ADDRESS, 32'h8);
      ahb_transfer(1'b1, STATUS_ADDRESS, 32'h0);
      ahb_transfer(1'b0, ID_ADDRESS, 0);
      ahb_drain();
      set(SET_PIPELINED, 0);
      read_back_definitions();
      quiesce("register writes");

      // writes during the core reset complete with their one wait state and reach the core after it
      reset(1, 600);
      cycles(40);
      for (int i = 0; i < 8; i++) write_definition(i, 1'b1, i, 4 + i, i);
      ahb_transfer(1'b0, STATUS_ADDRESS, 0);
      write_definition(9, 1'b1, 0, 4, 0);
      ahb_drain();
      wait_resets();
      ahb_transfer(1'b0, STATUS_ADDRESS, 0);
      wait_ready("the core reset");
      set(SET_OFFER_INTERVAL, 16);
      build_book(0, 19, 2, 4, 1000);
      drain("ladder rebuild");
      set(SET_OFFER_INTERVAL, 0);
      read_back_definitions();
      quiesce("writes during the core reset");
      ahb_transfer(1'b0, STATUS_ADDRESS, 0);
      ahb_drain();

      // after a core reset a strategy stays disabled in the core until its copy arrives; writes to DEF[0]
      // during the copy of all 24 are copied between them and hold back the copy of DEF[23]
      write_definition(23, 1'b1, 0, 4, 0);
      ahb_drain();
      quiesce("strategy 23 on contracts 0 to 3");
      set(SET_STATUS_POLL, 1);
      reset(1);
      wait_resets();
      call(CALL_MARK_SHADOW, 23);
      for (int i = 0; i < 16; i++) write_definition(0, 1'b1, i % 8, 4, 0);
      wait_ready("the core reset before the copy of strategy 23");
      build_book(0, 3, 2, 2, 1000);
      drain("the legs of strategy 23");
      for (int side = 0; side < 2; side++) send(2'd1, side, 0, 0, level_price(0, side, 0), 32'd3);
      drain("an update on a leg of strategy 23");
      cycles(400);
      call(CALL_CHECK_SHADOW);
      ahb_drain();
      set(SET_STATUS_POLL, 0);
      quiesce("the copy of strategy 23");
    endfunction

    // Each reset alone and together in mid-traffic, in each cycle of a definition transfer
    function void plan_resets(bit short_run);
      start_up();
      check_flag(1'b0);
      build_book(0, 19, 4, 10, 10_000);
      drain("ladder build");
      define_random_strategies(8, 0, 19);
      quiesce("the reset set-up");

      for (int kind = 1; kind <= 3; kind++) begin
        set(SET_STREAM_CONTRACTS, 0, 19);
        set(SET_OFFER_INTERVAL, 3);
        set(SET_OFFER_HIGH, 12);
        set(SET_STREAM, 400);
        cycles(300);
        for (int i = 0; i < 6; i++) write_definition(i, 1'b1, i, 4 + i, i);
        if (kind != 1) call(CALL_FIRST_ACCESS, 32'h02C, register_of_definition(1'b1, 3, 9, 2));
        reset(kind);
        cycles(12);
        for (int i = 6; i < 10; i++) write_definition(i, 1'b1, i, 5, 0);
        wait_resets();
        ahb_drain();
        wait_ready("a reset in mid-traffic");
        drain("mid-traffic");
        set(SET_OFFER_INTERVAL, 0);
        set(SET_OFFER_HIGH, 0);
        set(SET_STREAM_CONTRACTS, 0, -1);
        if (kind == 1) begin
          set(SET_OFFER_INTERVAL, 16);
          build_book(0, 19, 2, 5, 10_000);
          drain("rebuild");
          set(SET_OFFER_INTERVAL, 0);
        end
        else define_random_strategies(8, 0, 19);
        read_back_definitions();
        ahb_transfer(1'b0, STATUS_ADDRESS, 0);
        quiesce($sformatf("reset %0d in mid-traffic", kind));
      end

      // AHB writes while the fabric is in reset, and up to its fourth edge after the release, take no effect
      reset(2, 0, 40);
      fabric_cycles(FABRIC_RESET_GRACE + 4);
      set(SET_ISSUE_IN_RESET, 1);
      for (int i = 0; i < 4; i++) write_definition(i, 1'b1, 0, 4, 0);
      fabric_cycles(12);
      set(SET_ISSUE_IN_RESET, 0);
      wait_resets();
      call(CALL_CLEAR_AHB_QUEUE);
      read_back_definitions();
      reset(2, 0, FABRIC_RESET_MINIMUM);
      fabric_cycles(FABRIC_RESET_MINIMUM - 6);
      set(SET_ISSUE_IN_RESET, 1);
      for (int i = 0; i < 10; i++) write_definition(i, 1'b1, i, 4, 1);
      fabric_cycles(40);
      set(SET_ISSUE_IN_RESET, 0);
      wait_resets();
      ahb_drain();
      read_back_definitions();
      quiesce("writes during the fabric reset");

      // a reset in each cycle of a definition copy
      disable_strategies();
      for (int offset = 0; offset < (short_run ? 6 : 28); offset++) begin
        write_definition(0, 1'b1, offset % 8, 4 + offset % 5, offset % 8);
        ahb_drain();
        cycles(offset);
        reset(1);
        wait_resets();
        wait_ready("a core reset during a copy");
        set(SET_OFFER_INTERVAL, 4);
        build_book(0, 12, 2, 3, 100);
        drain("rebuild");
        set(SET_OFFER_INTERVAL, 0);
        quiesce($sformatf("a core reset %0d cycles into a copy", offset));
      end
      // strategy 0 is enabled and copied, so the core must keep it through the reset while the copy of
      // strategy 1 is cut (DR-13)
      for (int offset = -1; offset < (short_run ? 3 : 13); offset++) begin
        wait_copies();
        fabric_cycles(20);
        reset_around_write(offset, 1, 1'b1, 4 + (offset + 1) % 4, 4 + (offset + 1) % 6, 7 - (offset + 1) % 8);
        write_definition(0, 1'b1, 0, 5, 1);
        ahb_drain();
        quiesce($sformatf("a fabric reset %0d fabric edges after a write", offset));
      end
      for (int offset = 0; offset < (short_run ? 3 : 8); offset++) begin
        write_definition(2, 1'b1, offset, 4, 0);
        ahb_drain();
        cycles(offset * 3);
        reset(3);
        wait_resets();
        wait_ready("both resets during a copy");
        write_definition(2, 1'b1, offset, 4 + offset, 0);
        ahb_drain();
        set(SET_OFFER_INTERVAL, 4);
        build_book(0, 12, 2, 3, 100);
        drain("rebuild");
        set(SET_OFFER_INTERVAL, 0);
        quiesce($sformatf("both resets %0d cycles into a copy", offset * 3));
      end
    endfunction

    // Sustained updates on the legs of a 20-leg strategy still let its walks complete
    function void plan_starvation();
      start_up();
      build_book(0, 19, 10, 14, 100_000);
      drain("ladder build");
      write_definition(0, 1'b1, 0, 20, 0);
      write_definition(1, 1'b1, 0, 4, 1);
      write_definition(2, 1'b1, 10, 6, 2);
      ahb_drain();
      quiesce("the starvation set-up");
      call(CALL_MARK_STARVATION);
      set(SET_STREAM_CONTRACTS, 0, 19);
      set(SET_OFFER_INTERVAL, 16);
      set(SET_INTERVAL_ACTIVE, 1);
      set(SET_STREAM, 1200);
      drain("the starvation stream");
      set(SET_INTERVAL_ACTIVE, 0);
      call(CALL_CHECK_STARVATION, 5);
      set(SET_OFFER_INTERVAL, 0);
      quiesce("the starvation stream");

      // A denser stream on the legs of the 20-leg strategy alone, which cancels nearly every walk. The first
      // cancelled or skipped walk protects the strategy, so its next walk completes: no two cut walks in a row.
      write_definition(1, 1'b0, 0, 4, 1);
      write_definition(2, 1'b0, 10, 6, 2);
      ahb_drain();
      quiesce("the dense set-up");
      call(CALL_MARK_STARVATION);
      call(CALL_MARK_PROTECTION, 0);
      set(SET_OFFER_INTERVAL, 2);
      set(SET_OFFER_HIGH, 6);
      set(SET_STREAM, 600);
      drain("the dense stream");
      call(CALL_CHECK_STARVATION, 5);
      call(CALL_CHECK_PROTECTION);

      // A walker that waits for an output credit releases its hold, so a long stall of the output link does not
      // stop the updates on the legs of the protected strategy
      set(SET_OFFER_INTERVAL, 4);
      set(SET_OFFER_HIGH, 8);
      set(SET_STREAM, 400);
      cycles(300);
      add_step(STEP_STALL, 700);
      call(CALL_MARK_ACCEPTS);
      cycles(600);
      call(CALL_CHECK_ACCEPTS, 40);
      drain("the stream during an output stall");
      set(SET_OFFER_INTERVAL, 0);
      set(SET_OFFER_HIGH, 0);
      set(SET_STREAM_CONTRACTS, 0, -1);
      quiesce("the stream during an output stall");
    endfunction

    // Everything at random, with definition changes, stalls and resets
    function void plan_random();
      start_up();
      build_book(0, 39, 4, 16, 50_000);
      drain("ladder build");
      define_random_strategies(STRATEGIES, 0, 39);
      quiesce("the random set-up");
      for (int round = 0; round < 6; round++) begin
        set(SET_READY_RANDOM, 6);
        set(SET_OFFER_INTERVAL, 1);
        set(SET_OFFER_HIGH, 12);
        set(SET_MALFORMED, 5);
        set(SET_STREAM, 300);
        for (int w = 0; w < 10; w++) begin
          cycles(random_range(20, 200));
          if (w % 3 == 0) ahb_transfer(1'b0, STATUS_ADDRESS, 0);
          if (w == 5) ahb_transfer(1'b1, STATUS_ADDRESS, 32'h8);
          if (random_below(4) == 0) ahb_transfer(1'b1, 12'(random_below(24) * 4), random32());
          else write_definition(random_below(24), random_below(5) != 0, random_below(20), random_range(4, 20),
                                random_below(8));
        end
        if (round == 2) reset(1, CORE_RESET_MINIMUM + random_below(40));
        if (round == 3) reset(2, 0, FABRIC_RESET_MINIMUM + random_below(10));
        if (round == 4) reset(3);
        wait_resets();
        drain("random stream");
        set(SET_READY_RANDOM, 0);
        set(SET_MALFORMED, 0);
        set(SET_OFFER_INTERVAL, 0);
        set(SET_OFFER_HIGH, 0);
        if (round == 2 || round == 4) begin
          wait_ready("a random reset");
          disable_strategies();
          build_book(0, 39, 4, 12, 50_000);
          drain("ladder rebuild");
        end
        if (round >= 2) define_random_strategies(STRATEGIES, 0, 39);
        read_back_definitions();
        quiesce($sformatf("random round %0d", round));
      end
    endfunction

    // STATUS.dropped: every malformed class, the clear against the notice, drops in a row, and each reset
    // with a notice in flight. STATUS is read in every fabric cycle that the plan leaves free.
    function void plan_drops();
      start_up();
      set(SET_STATUS_POLL, 1);
      check_flag(1'b0);

      // contracts 1 to 9 hold 4 levels a side and contract 10 holds 16; no strategy is enabled, so the banks
      // are idle and every drop's core cycle is known
      for (int c = 1; c <= 10; c++) begin
        for (int side = 0; side < 2; side++)
          build_ladder(c, side, (c == 10) ? 16 : 4, 32'd1_000_000 + 32'(c) * 32'd10_000 + (side ? 32'd100 : 32'd0), 8,
                       1, 1000);
      end
      drain("the drop ladders");
      cycles(300);
      check_flag(1'b0);

      // EACH MALFORMED CLASS
      for (int side = 0; side < 2; side++) begin
        for (int kind = 0; kind < 11; kind++) begin
          case (kind)
            0: send(2'd0, side, 40, 0, 32'd5, 32'd5);
            1: send(2'd1, side, 63, 0, 32'd5, 32'd5);
            2: send(2'd3, side, 2, 0, 32'd5, 32'd5);
            3: send(2'd0, side, 3, 0, 32'd5, 32'd0);
            4: send(2'd1, side, 4, 1, 32'd5, 32'd0);
            5: send(2'd0, side, 5, 5, 32'd5, 32'd5);
            6: send(2'd0, side, 6, 15, 32'd5, 32'd5);
            7: send(2'd1, side, 7, 4, 32'd5, 32'd5);
            8: send(2'd1, side, 8, 15, 32'd5, 32'd5);
            9: send(2'd2, side, 9, 4, 32'd0, 32'd0);
            default: send(2'd2, side, 1, 11, 32'd0, 32'd0);
          endcase
          cycles(100);
          check_flag(1'b1);
          if (kind == 5) begin
            ahb_transfer(1'b1, STATUS_ADDRESS, 32'hFFFF_FFF7);
            check_flag(1'b1);
          end
          clear_flag();
          cycles(100);
          check_flag(1'b0);
        end
      end

      // updates that are taken: a new on a full ladder drops its level 15 but is no drop, a delete without
      // quantity, a new at level 15 of 15
      send(2'd0, 1'b0, 10, 3, 32'd1_099_990, 32'd9);
      send(2'd2, 1'b1, 10, 2, 32'd0, 32'd0);
      send(2'd0, 1'b1, 10, 15, 32'd1_100_300, 32'd9);
      send(2'd1, 1'b0, 10, 0, 32'd1_100_001, 32'd4);
      drain("updates that are taken");
      cycles(100);
      check_flag(1'b0);

      // CLEAR AGAINST A LONE DROP
      // before the drop, in its fabric cycle, at the edge of its notice and after it
      for (int phase = 0; phase < 2; phase++) begin
        for (int lead = 2; lead <= 22; lead++) begin
          call(CALL_SCHEDULE_CLEAR, lead);
          cycles(phase);
          send(2'd3, 1'(lead % 2), 2, 0, 32'd5, 32'd5);
          cycles(110);
          clear_flag();
        end
      end

      // A DROP BEHIND A NOTICE IN FLIGHT
      // the clear undoes the first notice's set, and the second drop's own notice must set the flag again
      for (int gap = 2; gap <= 24; gap += 2) begin
        for (int lead = 6; lead <= 12; lead += 2) begin
          call(CALL_SCHEDULE_CLEAR, lead);
          send(2'd3, 1'b0, 2, 0, 32'd5, 32'd5);
          cycles(gap);
          send(2'd0, 1'b1, 45, 0, 32'd5, 32'd5);
          cycles(110);
          clear_flag();
        end
      end

      // DROPS EVERY SECOND CORE CYCLE
      // in ingest and in the banks, alone and under clears every 11, 23 and 29 fabric cycles
      set(SET_STREAM_CONTRACTS, 1, 9);
      set(SET_MALFORMED, 100);
      set(SET_OFFER_INTERVAL, 2);
      set(SET_STREAM, 120);
      drain("a burst of drops");
      cycles(60);
      check_flag(1'b1);
      clear_flag();
      cycles(60);
      check_flag(1'b0);
      for (int period = 11; period <= 29; period += 6) begin
        set(SET_CLEAR_PERIOD, period == 17 ? 23 : period);
        set(SET_STREAM, 200);
        drain("drops under clears");
        set(SET_CLEAR_PERIOD, 0);
        cycles(60);
        check_flag(1'b1);
        clear_flag();
      end
      set(SET_MALFORMED, 0);
      set(SET_OFFER_INTERVAL, 0);
      set(SET_STREAM_CONTRACTS, 0, -1);
      cycles(100);
      check_flag(1'b0);

      // LEVEL DROPS BESIDE WALKS
      // Strategy 0 walks on contracts 30 to 33 (banks 0 to 3), whose updates may be held. Level drops on banks 5
      // to 9, which get no update that a hold could delay, are judged at their edge and within the bound.
      for (int c = 30; c <= 33; c++) begin
        for (int side = 0; side < 2; side++)
          build_ladder(c, side, 4, 32'd1_000_000 + 32'(c) * 32'd10_000 + (side ? 32'd100 : 32'd0), 8, 1, 1000);
      end
      drain("the walked ladders");
      write_definition(0, 1'b1, 30, 4, 0);
      ahb_drain();
      for (int i = 0; i < 48; i++) begin
        if (i % 8 == 4) clear_flag();
        send(2'd1, 1'(i % 2), 30 + i % 4, i % 3, level_price(30 + i % 4, 1'(i % 2), i % 3), 32'(random_range(1, 1000)));
        send(2'd1, 1'(i / 2 % 2), 5 + i % 5, 15, 32'd5, 32'd5);
        cycles((i % 3 == 0) ? 110 : 12);
      end
      drain("level drops beside walks");
      cycles(60);
      check_flag(1'b1);
      clear_flag();
      write_definition(0, 1'b0, 0, 0, 0);
      ahb_drain();
      quiesce("level drops beside walks");

      // CORE RESET ALONE IN MID-TRAFFIC
      // the flag keeps its value: set before the reset, and clear with no drop in flight
      send(2'd3, 1'b0, 2, 0, 32'd5, 32'd5);
      cycles(100);
      check_flag(1'b1);
      for (int flag = 1; flag >= 0; flag--) begin
        set(SET_STREAM_CONTRACTS, 0, 9);
        set(SET_OFFER_INTERVAL, 3);
        set(SET_OFFER_HIGH, 8);
        set(SET_STREAM, 200);
        cycles(200);
        check_flag(1'(flag));
        reset(1);
        cycles(80);
        check_flag(1'(flag));
        wait_resets();
        check_flag(1'(flag));
        // the update offered through the reset was made for the ladders before it, and may now be a drop
        wait_ready("a core reset in mid-traffic");
        drain("mid-traffic");
        cycles(100);
        clear_flag();
        cycles(100);
        check_flag(1'b0);
      end
      set(SET_OFFER_INTERVAL, 0);
      set(SET_OFFER_HIGH, 0);
      set(SET_STREAM_CONTRACTS, 0, -1);

      // CORE RESET IN EACH CYCLE OF THE NOTICE HANDSHAKE
      // one drop, or a second one behind its notice; either may be lost, and a lone drop afterwards sets the flag
      // at its edge
      for (int offset = 0; offset < 28; offset++) begin
        send(2'd3, 1'(offset % 2), 2, 0, 32'd5, 32'd5);
        if (offset % 2 == 1) begin
          cycles(4);
          send(2'd0, 1'b0, 47, 0, 32'd5, 32'd5);
        end
        drain("a drop before a core reset");
        cycles(offset);
        reset(1);
        wait_resets();
        clear_flag();
        wait_ready("a core reset after a drop");
        check_flag(1'b0);
        send(2'd0, 1'b0, 50, 0, 32'd5, 32'd5);
        cycles(60);
        check_flag(1'b1);
        clear_flag();
      end

      // FABRIC RESET ALONE WITH A NOTICE IN FLIGHT
      // a drop not yet reported before the reset is reported after it, and so is a drop during the reset
      for (int offset = 0; offset < 28; offset++) begin
        send(2'd3, 1'(offset % 2), 2, 0, 32'd5, 32'd5);
        cycles(offset);
        reset(2);
        if (offset % 3 == 2) begin
          fabric_cycles(6 + offset / 3);
          send(2'd0, 1'b1, 52, 0, 32'd5, 32'd5);
        end
        wait_resets();
        fabric_cycles(40);
        clear_flag();
        cycles(100);
        check_flag(1'b0);
      end

      // BOTH RESETS IN EACH CYCLE OF THE NOTICE HANDSHAKE
      // every notice is withdrawn, so the flag reads 0 after both until a new drop
      for (int offset = 0; offset < 28; offset += 2) begin
        send(2'd3, 1'(offset % 2), 2, 0, 32'd5, 32'd5);
        if (offset % 4 == 2) begin
          cycles(4);
          send(2'd0, 1'b0, 47, 0, 32'd5, 32'd5);
        end
        drain("a drop before both resets");
        cycles(offset);
        reset(3);
        wait_resets();
        wait_ready("both resets after a drop");
        check_flag(1'b0);
        send(2'd0, 1'b1, 50, 0, 32'd5, 32'd5);
        cycles(60);
        check_flag(1'b1);
        clear_flag();
      end

      // SECOND DROP FLAG
      // Drops in ingest on the reserved action and on contracts above 39, whose core cycles are known, on an idle
      // crossing unless said. Two drops far apart set both flags, and each bit clears alone.
      clear_flags(STATUS_FLAG_BITS);
      cycles(100);
      check_flags(1'b0, 1'b0);
      send(2'd3, 1'b0, 2, 0, 32'd5, 32'd5);
      cycles(100);
      check_flags(1'b1, 1'b0);
      send(2'd0, 1'b1, 44, 0, 32'd5, 32'd5);
      cycles(100);
      check_flags(1'b1, 1'b1);
      clear_flags(32'h1 << STATUS_DROPPED);
      check_flags(1'b0, 1'b1);
      send(2'd3, 1'b1, 2, 0, 32'd5, 32'd5);
      cycles(100);
      check_flags(1'b1, 1'b1);
      clear_flags(32'h1 << STATUS_DROPPED_AGAIN);
      check_flags(1'b1, 1'b0);
      send(2'd0, 1'b0, 45, 0, 32'd5, 32'd5);
      cycles(100);
      check_flags(1'b1, 1'b1);
      clear_flags(STATUS_FLAG_BITS);
      check_flags(1'b0, 1'b0);

      // two drops across a clear of bit 3, with bit 4 cleared too or already clear: one notice after the clear
      for (int both = 0; both < 2; both++) begin
        send(2'd3, 1'(both), 2, 0, 32'd5, 32'd5);
        cycles(100);
        clear_flags(both ? STATUS_FLAG_BITS : 32'h1 << STATUS_DROPPED);
        send(2'd0, 1'(both), 46, 0, 32'd5, 32'd5);
        cycles(100);
        check_flags(1'b1, 1'b0);
        clear_flags(STATUS_FLAG_BITS);
        cycles(100);
      end

      // two drops two core cycles apart: the first one found the crossing idle and started its own notice
      send(2'd3, 1'b0, 2, 0, 32'd5, 32'd5);
      send(2'd0, 1'b1, 47, 0, 32'd5, 32'd5);
      cycles(100);
      check_flags(1'b1, 1'b1);
      clear_flags(STATUS_FLAG_BITS);

      // two drops in one core cycle share a notice: a level drop decided behind a change in an idle bank, and a
      // drop in ingest two takes later
      for (int side = 0; side < 2; side++)
        build_ladder(3, side, 4, 32'd1_030_000 + (side ? 32'd100 : 32'd0), 8, 1, 1000);
      drain("the ladders of contract 3");
      for (int round = 0; round < 4; round++) begin
        cycles(300);
        send(2'd1, 1'(round % 2), 3, 0, 32'd1_030_000 + 32'(round), 32'd9);
        send(2'd1, 1'(round / 2), 3, 15, 32'd5, 32'd5);
        send(2'd0, 1'b0, 48, 0, 32'd5, 32'd5);
        cycles(100);
        check_flags(1'b1, 1'b0);
        clear_flags(STATUS_FLAG_BITS);
      end

      // a notice that sets bit 4 at the edge of a clear of bit 4 leaves it set; a notice at the edge of a clear of
      // bit 3 is the first drop after that clear, so a later drop sets bit 4 whatever the clear's place
      cycles(100);
      send(2'd3, 1'b0, 2, 0, 32'd5, 32'd5);
      cycles(100);
      for (int phase = 0; phase < 4; phase++) begin
        for (int lead = 2; lead <= 8; lead++) begin
          clear_flags(32'h1 << STATUS_DROPPED_AGAIN);
          call(CALL_SCHEDULE_CLEAR, lead, 32'h1 << STATUS_DROPPED_AGAIN);
          cycles(phase);
          send(2'd3, 1'(lead % 2), 2, 0, 32'd5, 32'd5);
          cycles(110);
        end
      end
      for (int phase = 0; phase < 4; phase++) begin
        for (int lead = 2; lead <= 8; lead++) begin
          clear_flags(32'h1 << STATUS_DROPPED_AGAIN);
          call(CALL_SCHEDULE_CLEAR, lead, 32'h1 << STATUS_DROPPED);
          cycles(phase);
          send(2'd3, 1'(lead % 2), 2, 0, 32'd5, 32'd5);
          cycles(110);
          send(2'd0, 1'b1, 49, 0, 32'd5, 32'd5);
          cycles(110);
          check_flags(1'b1, 1'b1);
        end
      end
      clear_flags(STATUS_FLAG_BITS);

      // two drops waiting behind a notice in flight may share the next one, so with a clear between the two
      // notices the second flag is free
      for (int gap = 2; gap <= 8; gap += 2) begin
        for (int lead = 6; lead <= 10; lead += 2) begin
          cycles(100);
          call(CALL_SCHEDULE_CLEAR, lead, STATUS_FLAG_BITS);
          send(2'd3, 1'b0, 2, 0, 32'd5, 32'd5);
          send(2'd0, 1'b1, 50, 0, 32'd5, 32'd5);
          cycles(gap);
          send(2'd0, 1'b0, 51, 0, 32'd5, 32'd5);
          cycles(110);
          clear_flags(STATUS_FLAG_BITS);
        end
      end

      // a core reset keeps both flags, a fabric reset clears both
      cycles(100);
      send(2'd3, 1'b0, 2, 0, 32'd5, 32'd5);
      cycles(100);
      send(2'd0, 1'b1, 52, 0, 32'd5, 32'd5);
      cycles(100);
      check_flags(1'b1, 1'b1);
      reset(1);
      wait_resets();
      check_flags(1'b1, 1'b1);
      wait_ready("a core reset with both flags set");
      reset(2);
      wait_resets();
      fabric_cycles(10);
      check_flags(1'b0, 1'b0);
      call(CALL_CHECK_DROPS);
      call(CALL_CHECK_AGAIN_CASES);
    endfunction

  endclass

endpackage
