package pricer_model;

  // SIZES
  localparam int CONTRACTS = 40;
  localparam int BANKS = 10;
  localparam int LEVELS = 16;
  localparam int STRATEGIES = 24;
  localparam int MIN_LEGS = 4;
  localparam int MAX_LEGS = 20;
  localparam int WALK_RECORDS = 16;

  // Windows for the versions a walk may have read, counted back from its first record. An update accepted
  // earlier than the window must be written before the walk starts, holds for a protected strategy included.
  localparam longint EARLIEST_EFFECT = 2;       // an update cannot reach a record sooner
  localparam longint LADDER_WINDOW = 1000;      // widest; plus the cycles of output stall before the record
  localparam longint DEFINITION_WINDOW = 1500;  // a register write, or a reset release, to the shadow copy
  localparam int MATCH_LIMIT = 20000;           // combinations tried for one walk
  localparam int OPTION_LIMIT = 32;             // distinct versions of one leg in one search
  localparam int LADDER_RING = 64;              // versions kept per ladder
  localparam int SHADOW_RING = 32;              // versions kept per definition

  // FORMATS
  typedef bit [15:0][63:0] ladder_t;            // level L = {price, qty}
  typedef bit [14:0] definition_t;              // {enable, tick_log2, leg_count, first_leg}
  typedef bit [75:0] record_t;                  // imp_data layout
  typedef bit [76:0] update_t;                  // upd_data layout

  localparam bit [31:0] DEFINITION_MASK = 32'h8007_1F3F;
`ifdef IMPLIED_PRICER_RECT
  localparam bit [31:0] ID_VALUE = 32'h4952_0500;
`else
  localparam bit [31:0] ID_VALUE = 32'h4950_0400;
`endif
  localparam bit [11:0] ID_ADDRESS = 12'h100;
  localparam bit [11:0] STATUS_ADDRESS = 12'h104;
  localparam int STATUS_DROPPED = 3;            // STATUS bit of the dropped flag
  localparam int STATUS_DROPPED_AGAIN = 4;      // STATUS bit of the second drop flag
  localparam bit [31:0] STATUS_FLAG_BITS = (32'h1 << STATUS_DROPPED) | (32'h1 << STATUS_DROPPED_AGAIN);

  // Bound of the dropped flag, from the end of the drop's core cycle
  localparam int FLAG_BOUND_FABRIC = 19;        // fabric cycles

  typedef struct {
    longint cycle;
    ladder_t ladder;
  } ladder_version_t;

  typedef struct {
    longint cycle;
    definition_t definition;
  } definition_version_t;

  // One drop as the flag sees it: the fabric edges, in ps, at which its own notice may set the flag
  typedef struct {
    longint low;
    longint high;
    bit certain;                                // sets the flag in the window, and no clear can have undone it
    bit withdrawn;                              // a core reset took effect while its notice was in flight
    longint early;                              // bounds of the end of the drop's core cycle
    longint late;
    bit opens;                                  // found the crossing idle, so later drops go in later notices
    bit touched;                                // a reset came near it, so the handshake around it may have been long
    bit sourced;                                // an earlier notice surely set bit 3 since its last clear
    bit undone;                                 // a clear of bit 4 may have come after its notice
  } drop_window_t;

  // FIELDS
  function automatic bit [1:0] update_action(update_t u);
    return u[76:75];
  endfunction

  function automatic bit update_side(update_t u);
    return u[74];
  endfunction

  function automatic int update_contract(update_t u);
    return int'(u[73:68]);
  endfunction

  function automatic int update_level(update_t u);
    return int'(u[67:64]);
  endfunction

  function automatic bit [31:0] update_price(update_t u);
    return u[63:32];
  endfunction

  function automatic bit [31:0] update_qty(update_t u);
    return u[31:0];
  endfunction

  function automatic update_t make_update(bit [1:0] action, bit side, int contract, int level, bit [31:0] price,
                                          bit [31:0] qty);
    return {action, side, contract[5:0], level[3:0], price, qty};
  endfunction

  function automatic bit record_side(record_t r);
    return r[75];
  endfunction

  function automatic int record_strategy(record_t r);
    return int'(r[74:70]);
  endfunction

  function automatic int record_level(record_t r);
    return int'(r[69:66]);
  endfunction

  function automatic bit record_first(record_t r);
    return r[65];
  endfunction

  function automatic bit record_last(record_t r);
    return r[64];
  endfunction

  function automatic bit [31:0] record_price(record_t r);
    return r[63:32];
  endfunction

  function automatic bit [31:0] record_qty(record_t r);
    return r[31:0];
  endfunction

  function automatic record_t make_record(bit side, int strategy, int level, bit first, bit last, bit [31:0] price,
                                          bit [31:0] qty);
    return {side, strategy[4:0], level[3:0], first, last, price, qty};
  endfunction

  function automatic string record_text(record_t r);
    return $sformatf("{side %0d strategy %0d level %0d first %0d last %0d price 0x%08h qty %0d}", record_side(r),
                     record_strategy(r), record_level(r), record_first(r), record_last(r), record_price(r),
                     record_qty(r));
  endfunction

  function automatic bit definition_enable(definition_t d);
    return d[14];
  endfunction

  function automatic int definition_tick_log2(definition_t d);
    return int'(d[13:11]);
  endfunction

  function automatic int definition_leg_count(definition_t d);
    return int'(d[10:6]);
  endfunction

  function automatic int definition_first_leg(definition_t d);
    return int'(d[5:0]);
  endfunction

  function automatic definition_t definition_of_register(bit [31:0] w);
    return {w[31], w[18:16], w[12:8], w[5:0]};
  endfunction

  function automatic bit [31:0] register_of_definition(bit enable, int first_leg, int leg_count, int tick_log2);
    bit [31:0] w;
    w = 32'h0;
    w[31] = enable;
    w[18:16] = tick_log2[2:0];
    w[12:8] = leg_count[4:0];
    w[5:0] = first_leg[5:0];
    return w;
  endfunction

  // Valid when disabled, or with 4 to 20 legs that end at contract 39 or below
  function automatic bit register_valid(bit [31:0] w);
    int legs;
    int first;
    if (!w[31]) return 1'b1;
    legs = int'(w[12:8]);
    first = int'(w[5:0]);
    return legs >= MIN_LEGS && legs <= MAX_LEGS && first + legs <= CONTRACTS;
  endfunction

  function automatic bit covers(definition_t d, int contract);
    int first;
    first = definition_first_leg(d);
    return definition_enable(d) && contract >= first && contract < first + definition_leg_count(d);
  endfunction

  // LADDER UPDATES
  function automatic int ladder_count(ladder_t lad);
    for (int i = 0; i < LEVELS; i++) begin
      if (lad[i][31:0] == 32'h0) return i;
    end
    return LEVELS;
  endfunction

  // Dropped at the port: contract above 39, reserved action, new or change without quantity
  function automatic bit dropped_at_port(update_t u);
    if (update_contract(u) >= CONTRACTS) return 1'b1;
    if (update_action(u) == 2'd3) return 1'b1;
    if (update_action(u) != 2'd2 && update_qty(u) == 32'h0) return 1'b1;
    return 1'b0;
  endfunction

  // Returns 0 when the level rule drops the update
  function automatic bit apply_update(ref ladder_t lad, input update_t u);
    int count;
    int level;
    count = ladder_count(lad);
    level = update_level(u);
    case (update_action(u))
      2'd0: begin
        if (level > count) return 1'b0;
        for (int i = LEVELS - 1; i > level; i--) lad[i] = lad[i - 1];
        lad[level] = {update_price(u), update_qty(u)};
        return 1'b1;
      end
      2'd1: begin
        if (level >= count) return 1'b0;
        lad[level] = {update_price(u), update_qty(u)};
        return 1'b1;
      end
      2'd2: begin
        if (level >= count) return 1'b0;
        for (int i = level; i < LEVELS - 1; i++) lad[i] = lad[i + 1];
        lad[LEVELS - 1] = 64'h0;
        return 1'b1;
      end
      default: return 1'b0;
    endcase
  endfunction

  // PRICE RULE
  // Bids round down and offers up to the tick; an offer above 2^32 - 1 is reported as overflow
  function automatic bit [31:0] implied_price(bit [63:0] sum, int legs, int tick_log2, bit side, output bit overflow);
    bit [63:0] tick;
    bit [63:0] quotient;
    tick = 64'd1 << tick_log2;
    if (side == 1'b0) quotient = sum / 64'(legs);
    else quotient = (sum + 64'(legs) * tick - 64'd1) / 64'(legs);
    quotient = quotient & ~(tick - 64'd1);
    overflow = quotient > 64'hFFFF_FFFF;
    return overflow ? 32'hFFFF_FFFF : quotient[31:0];
  endfunction

  // WALK
  // One walk over the legs' ladders; advances[s] counts the legs exhausted by step s
  function automatic void walk(input definition_t d, input bit side, input int strategy,
                               input ladder_t legs[MAX_LEGS], ref record_t records[$], ref int advances[$]);
    int count;
    int tick_log2;
    int level[MAX_LEGS];
    bit [31:0] remaining[MAX_LEGS];
    records.delete();
    advances.delete();
    count = definition_leg_count(d);
    tick_log2 = definition_tick_log2(d);
    if (!definition_enable(d)) begin
      records.push_back(make_record(side, strategy, 0, 1'b1, 1'b1, 32'h0, 32'h0));
      advances.push_back(0);
      return;
    end
    for (int i = 0; i < count; i++) begin
      if (legs[i][0][31:0] == 32'h0) begin
        records.push_back(make_record(side, strategy, 0, 1'b1, 1'b1, 32'h0, 32'h0));
        advances.push_back(0);
        return;
      end
      level[i] = 0;
      remaining[i] = legs[i][0][31:0];
    end
    for (int s = 0; s < WALK_RECORDS; s++) begin
      bit [31:0] least;
      bit [63:0] sum;
      bit overflow;
      bit [31:0] price;
      bit ends;
      int advanced;
      least = 32'hFFFF_FFFF;
      sum = 64'h0;
      ends = (s == WALK_RECORDS - 1);
      advanced = 0;
      for (int i = 0; i < count; i++) begin
        if (remaining[i] < least) least = remaining[i];
        sum = sum + 64'(legs[i][level[i]][63:32]);
      end
      price = implied_price(sum, count, tick_log2, side, overflow);
      for (int i = 0; i < count; i++) begin
        remaining[i] = remaining[i] - least;
        if (remaining[i] == 32'h0) begin
          advanced++;
          if (level[i] == LEVELS - 1) ends = 1'b1;
          else if (legs[i][level[i] + 1][31:0] == 32'h0) ends = 1'b1;
          else begin
            level[i] = level[i] + 1;
            remaining[i] = legs[i][level[i]][31:0];
          end
        end
      end
      records.push_back(make_record(side, strategy, s, s == 0, ends, price, overflow ? 32'h0 : least));
      advances.push_back(advanced);
      if (ends) return;
    end
  endfunction

  // REFERENCE MODEL
  // Histories are fixed rings: this simulator's queues inside unpacked arrays lose entries when written in loops.
  class pricer_reference;

    // ladders after every accepted update, and their recent versions for the version search
    ladder_t ladders[CONTRACTS][2];
    ladder_version_t ladder_ring[CONTRACTS * 2][LADDER_RING];
    int ladder_versions[CONTRACTS * 2];

    // definition registers and the values the core copy may hold
    bit [31:0] registers[STRATEGIES];
    definition_version_t shadow_ring[STRATEGIES][SHADOW_RING];
    int shadow_versions[STRATEGIES];

    // definitions that the core holds while the fabric is in reset: their copies arrived before it
    bit pinned[STRATEGIES];
    definition_t pinned_definition[STRATEGIES];
    longint pinned_since;

    // the trigger block's book per strategy and side, index strategy * 2 + side
    record_t books[STRATEGIES * 2][WALK_RECORDS];
    int book_size[STRATEGIES * 2];
    bit book_complete[STRATEGIES * 2];

    // search scratch
    ladder_t options[MAX_LEGS][OPTION_LIMIT];
    int option_count[MAX_LEGS];
    bit history_short;

    // counters
    int updates_accepted;
    int updates_dropped_port;
    int updates_dropped_level;
    int walks_matched;
    int prefixes_matched;
    int largest_search;

    function new();
      updates_accepted = 0;
      updates_dropped_port = 0;
      updates_dropped_level = 0;
      walks_matched = 0;
      prefixes_matched = 0;
      largest_search = 0;
      history_short = 1'b0;
      for (int i = 0; i < STRATEGIES; i++) begin
        registers[i] = 32'h0;
        shadow_versions[i] = 0;
        push_shadow(i, 0, 15'h0);
        pinned[i] = 1'b0;
      end
      pinned_since = 0;
      for (int x = 0; x < STRATEGIES * 2; x++) begin
        book_size[x] = 0;
        book_complete[x] = 1'b1;
      end
      clear_ladders(0);
    endfunction

    // RESETS
    // The core reset empties every ladder; updates not yet written are lost
    function void clear_ladders(longint cycle);
      for (int x = 0; x < CONTRACTS * 2; x++) begin
        ladders[x / 2][x % 2] = '0;
        ladder_versions[x] = 0;
        push_ladder(x, cycle, '0);
      end
    endfunction

    function void core_reset_asserted(longint cycle);
      for (int i = 0; i < STRATEGIES; i++) begin
        push_shadow(i, cycle, 15'h0);
        pinned[i] = 1'b0;
      end
    endfunction

    // After the core reset every register is copied again
    function void core_reset_released(longint cycle);
      clear_ladders(cycle);
      for (int i = 0; i < STRATEGIES; i++) push_shadow(i, cycle, definition_of_register(registers[i]));
    endfunction

    // The core keeps its definitions through a fabric reset. The disabled ones reach it only by the copies that
    // follow the release.
    function void fabric_reset_asserted(longint cycle);
      for (int i = 0; i < STRATEGIES; i++) registers[i] = 32'h0;
    endfunction

    function void fabric_reset_released(longint cycle);
      for (int i = 0; i < STRATEGIES; i++) begin
        push_shadow(i, cycle, 15'h0);
        pinned[i] = 1'b0;
      end
    endfunction

    // A strategy whose copy has arrived keeps that definition in the core until the fabric reset ends
    function void pin_definition(int index, longint cycle);
      pinned[index] = 1'b1;
      pinned_definition[index] = definition_of_register(registers[index]);
      pinned_since = cycle;
    endfunction

    // A definition write cut by the fabric reset may still have started its copy
    function void cut_write(int index, bit [31:0] data, longint cycle);
      if (register_valid(data)) push_shadow(index, cycle, definition_of_register(data & DEFINITION_MASK));
    endfunction

    function void push_shadow(int index, longint cycle, definition_t d);
      shadow_ring[index][shadow_versions[index] % SHADOW_RING] = '{cycle: cycle, definition: d};
      shadow_versions[index]++;
    endfunction

    function void push_ladder(int x, longint cycle, ladder_t lad);
      ladder_ring[x][ladder_versions[x] % LADDER_RING] = '{cycle: cycle, ladder: lad};
      ladder_versions[x]++;
    endfunction

    // UPDATES
    // Returns 0 dropped at the port, 1 dropped by the level rule, 2 applied
    function int accept_update(update_t u, longint cycle);
      int contract;
      int side;
      bit applied;
      ladder_t lad;
      updates_accepted++;
      if (dropped_at_port(u)) begin
        updates_dropped_port++;
        return 0;
      end
      contract = update_contract(u);
      side = update_side(u);
      lad = ladders[contract][side];
      applied = apply_update(lad, u);
      if (!applied) begin
        updates_dropped_level++;
        return 1;
      end
      ladders[contract][side] = lad;
      push_ladder(contract * 2 + side, cycle, lad);
      return 2;
    endfunction

    // REGISTERS
    // Returns 1 for an OKAY write
    function bit register_write(int index, bit [31:0] data, longint cycle);
      if (!register_valid(data)) return 1'b0;
      registers[index] = data & DEFINITION_MASK;
      push_shadow(index, cycle, definition_of_register(registers[index]));
      return 1'b1;
    endfunction

    // VERSION CANDIDATES
    // Every ladder version, newest first, that the walk whose first record is at first_cycle may have read:
    // those accepted within the window, and the last one before it
    function void ladder_candidates(int contract, bit side, longint first_cycle, longint window, ref ladder_t found[$]);
      int x;
      int oldest;
      longint early;
      longint late;
      bit based;
      found.delete();
      x = contract * 2 + side;
      early = first_cycle - window;
      late = first_cycle - EARLIEST_EFFECT;
      oldest = ladder_versions[x] - LADDER_RING;
      if (oldest < 0) oldest = 0;
      based = 1'b0;
      for (int j = ladder_versions[x] - 1; j >= oldest && !based; j--) begin
        ladder_version_t v;
        bit seen;
        v = ladder_ring[x][j % LADDER_RING];
        if (v.cycle > late) continue;
        if (v.cycle < early) based = 1'b1;
        seen = 1'b0;
        foreach (found[y]) if (found[y] == v.ladder) seen = 1'b1;
        if (!seen) found.push_back(v.ladder);
      end
      if (!based && oldest > 0) history_short = 1'b1;
    endfunction

    function void definition_candidates(int index, longint first_cycle, longint window, ref definition_t found[$]);
      int oldest;
      longint early;
      longint late;
      bit based;
      found.delete();
      if (pinned[index] && first_cycle >= pinned_since) begin
        found.push_back(pinned_definition[index]);
        return;
      end
      early = first_cycle - window - DEFINITION_WINDOW;
      late = first_cycle - EARLIEST_EFFECT;
      oldest = shadow_versions[index] - SHADOW_RING;
      if (oldest < 0) oldest = 0;
      based = 1'b0;
      for (int j = shadow_versions[index] - 1; j >= oldest && !based; j--) begin
        definition_version_t v;
        bit seen;
        v = shadow_ring[index][j % SHADOW_RING];
        if (v.cycle > late) continue;
        if (v.cycle < early) based = 1'b1;
        seen = 1'b0;
        foreach (found[y]) if (found[y] == v.definition) seen = 1'b1;
        if (!seen) found.push_back(v.definition);
      end
      if (!based && oldest > 0) history_short = 1'b1;
    endfunction

    // WALK SEARCH
    // The observed records must equal the walk over some choice of candidate versions, or a strict prefix of
    // it for a cut walk. The windows are tried from the narrowest, so that the usual case of one version per
    // leg is settled first; a match in a narrow window is also one in the wide window.
    function bit match_walk(bit side, int strategy, ref record_t observed[$], input bit complete,
                            input longint first_cycle, input longint stall, ref int advances[$],
                            output int matched_legs, output string reason);
      longint windows[4];
      windows = '{48, 120, 400, LADDER_WINDOW};
      history_short = 1'b0;
      foreach (windows[w]) begin
        bit capped;
        if (search_walk(side, strategy, observed, complete, first_cycle, windows[w] + stall, advances, matched_legs,
                        reason, capped)) begin
          if (complete) walks_matched++;
          else prefixes_matched++;
          return 1'b1;
        end
        if (capped) return 1'b0;
      end
      if (history_short) reason = {reason, "; the version history was too short for the window"};
      return 1'b0;
    endfunction

    function bit search_walk(bit side, int strategy, ref record_t observed[$], input bit complete,
                             input longint first_cycle, input longint window, ref int advances[$],
                             output int matched_legs, output string reason, output bit capped);
      definition_t definitions[$];
      int tried;
      int k;
      bit empty_record;
      k = observed.size();
      advances.delete();
      reason = "";
      tried = 0;
      matched_legs = 0;
      capped = 1'b0;
      if (strategy >= STRATEGIES) begin
        reason = $sformatf("strategy %0d does not exist", strategy);
        return 1'b0;
      end
      definition_candidates(strategy, first_cycle, window, definitions);
      empty_record = k == 1 && complete && observed[0] == make_record(side, strategy, 0, 1'b1, 1'b1, 32'h0, 32'h0);
      foreach (definitions[x]) begin
        definition_t d;
        int legs;
        int first;
        int choice[MAX_LEGS];
        bit possible;
        bit searching;
        d = definitions[x];
        if (!definition_enable(d)) begin
          if (empty_record) begin
            advances.push_back(0);
            return 1'b1;
          end
          continue;
        end
        legs = definition_leg_count(d);
        first = definition_first_leg(d);
        if (legs < MIN_LEGS || legs > MAX_LEGS || first + legs > CONTRACTS) continue;
        possible = 1'b1;
        for (int i = 0; i < legs; i++) begin
          ladder_t raw[$];
          ladder_candidates(first + i, side, first_cycle, window, raw);
          option_count[i] = 0;
          foreach (raw[j]) begin
            ladder_t kept;
            if (empty_record) begin
              if (raw[j][0][31:0] == 32'h0) begin
                advances.push_back(0);
                matched_legs = legs;
                return 1'b1;
              end
              continue;
            end
            if (leg_fits(raw[j], observed, complete, kept)) begin
              bit seen;
              seen = 1'b0;
              for (int y = 0; y < option_count[i]; y++) if (options[i][y] == kept) seen = 1'b1;
              if (!seen && option_count[i] < OPTION_LIMIT) begin
                options[i][option_count[i]] = kept;
                option_count[i]++;
              end
              else if (!seen) begin
                reason = $sformatf("more than %0d candidate versions for contract %0d", OPTION_LIMIT, first + i);
                capped = 1'b1;
                return 1'b0;
              end
            end
          end
          if (option_count[i] == 0) possible = 1'b0;
        end
        if (empty_record || !possible) continue;
        for (int i = 0; i < legs; i++) choice[i] = 0;
        searching = 1'b1;
        while (searching) begin
          ladder_t chosen[MAX_LEGS];
          record_t expected[$];
          int steps[$];
          bit same;
          for (int i = 0; i < MAX_LEGS; i++) chosen[i] = (i < legs) ? options[i][choice[i]] : '0;
          walk(d, side, strategy, chosen, expected, steps);
          tried++;
          same = complete ? (expected.size() == k) : (expected.size() > k);
          for (int s = 0; s < k && same; s++) if (expected[s] != observed[s]) same = 1'b0;
          if (same) begin
            advances = steps;
            matched_legs = legs;
            if (tried > largest_search) largest_search = tried;
            return 1'b1;
          end
          if (tried >= MATCH_LIMIT) begin
            reason = $sformatf("no match within %0d combinations of candidate versions (window %0d cycles)",
                               MATCH_LIMIT, window);
            capped = 1'b1;
            return 1'b0;
          end
          searching = 1'b0;
          for (int i = 0; i < legs && !searching; i++) begin
            if (choice[i] + 1 < option_count[i]) begin
              choice[i]++;
              searching = 1'b1;
            end
            else choice[i] = 0;
          end
        end
      end
      reason = $sformatf("no candidate definition and ladder versions give these records (%0d definitions, %0d tried)",
                         definitions.size(), tried);
      if (tried > largest_search) largest_search = tried;
      return 1'b0;
    endfunction

    // One leg followed alone through the observed step quantities: it must hold at least each step's minimum
    // and must not end the walk early. Levels it never reaches are cleared in kept, so that versions that differ
    // only there count once. An overflow record hides its quantity, so the leg is followed only up to it.
    function bit leg_fits(ladder_t lad, ref record_t observed[$], input bit complete, output ladder_t kept);
      int level;
      bit [31:0] remaining;
      int k;
      int reached;
      k = observed.size();
      kept = lad;
      if (lad[0][31:0] == 32'h0) return 1'b0;
      level = 0;
      reached = 1;
      remaining = lad[0][31:0];
      for (int s = 0; s < k; s++) begin
        bit [31:0] least;
        least = record_qty(observed[s]);
        if (least == 32'h0) return 1'b1;
        if (remaining < least) return 1'b0;
        remaining = remaining - least;
        if (remaining == 32'h0) begin
          if (level == LEVELS - 1 || lad[level + 1][31:0] == 32'h0) begin
            if (!complete || s != k - 1) return 1'b0;
            break;
          end
          level = level + 1;
          remaining = lad[level][31:0];
          if (level + 1 > reached) reached = level + 1;
        end
      end
      for (int j = reached + 1; j < LEVELS; j++) kept[j] = 64'h0;
      return 1'b1;
    endfunction

    // For a failure report: each leg's versions near the walk, and whether a far wider window would match
    function void report_versions(bit side, int strategy, ref record_t observed[$], input bit complete,
                                  input longint first_cycle);
      definition_t d;
      int advances[$];
      int legs;
      string reason;
      bit capped;
      bit wide;
      d = definition_of_register(registers[strategy]);
      for (int i = 0; i < definition_leg_count(d) && definition_first_leg(d) + i < CONTRACTS; i++) begin
        int x;
        int oldest;
        x = (definition_first_leg(d) + i) * 2 + side;
        oldest = ladder_versions[x] - LADDER_RING;
        if (oldest < 0) oldest = 0;
        for (int j = ladder_versions[x] - 1; j >= oldest; j--) begin
          ladder_version_t v;
          v = ladder_ring[x][j % LADDER_RING];
          if (v.cycle < first_cycle - 2000) break;
          $display("    contract %0d version at cycle %0d (%0d before the walk): %0d@%0d %0d@%0d %0d@%0d %0d@%0d ...",
                   definition_first_leg(d) + i, v.cycle, first_cycle - v.cycle, v.ladder[0][63:32], v.ladder[0][31:0],
                   v.ladder[1][63:32], v.ladder[1][31:0], v.ladder[2][63:32], v.ladder[2][31:0], v.ladder[3][63:32],
                   v.ladder[3][31:0]);
        end
      end
      wide = search_walk(side, strategy, observed, complete, first_cycle, 4000, advances, legs, reason, capped);
      $display("    with a window of 4000 cycles: %s", wide ? "matches" : reason);
    endfunction

    // BOOKS
    function void book_record(record_t r);
      int x;
      if (record_strategy(r) >= STRATEGIES) return;
      x = record_strategy(r) * 2 + record_side(r);
      if (record_first(r)) begin
        book_size[x] = 0;
        book_complete[x] = 1'b0;
      end
      if (record_qty(r) != 32'h0 && book_size[x] < WALK_RECORDS) begin
        books[x][book_size[x]] = r;
        book_size[x]++;
      end
      if (record_last(r)) book_complete[x] = 1'b1;
    endfunction

    // The book that the final ladders and registers give
    function void final_book(int index, bit side, ref record_t expected[$]);
      record_t records[$];
      latest_walk(index, side, records);
      expected.delete();
      foreach (records[s]) if (record_qty(records[s]) != 32'h0) expected.push_back(records[s]);
    endfunction

    // The walk over the latest ladders and registers
    function void latest_walk(int index, bit side, ref record_t records[$]);
      ladder_t legs[MAX_LEGS];
      int steps[$];
      definition_t d;
      d = definition_of_register(registers[index]);
      for (int i = 0; i < MAX_LEGS; i++) begin
        int contract;
        contract = definition_first_leg(d) + i;
        legs[i] = (i < definition_leg_count(d) && contract < CONTRACTS) ? ladders[contract][side] : '0;
      end
      walk(d, side, index, legs, records, steps);
    endfunction

  endclass

  // DROPPED FLAG
  // What STATUS.dropped may read at each fabric edge, from the drops and the clears and resets. A drop's own
  // notice is raised after its pulse, so it sets the flag at the third fabric edge after the core cycle that
  // follows the drop or later, and within the bound. A clear at an edge undoes only the sets before that edge.
  //
  // STATUS.dropped_again is set by a notice that arrives while the flag is set and not cleared at that edge. Two
  // drops surely have notices of their own when the second comes after the first's notice has set the flag,
  // when the first found the crossing idle and the second is in a later core cycle, or when they are further
  // apart than the merge window, with no reset near them. Drops in one core cycle share a notice, and so may
  // other drops, where the outcome is free.
  class drop_flag_reference;

    localparam int DROP_LIMIT = 512;
    localparam longint NEVER = 64'sh7FFF_FFFF_FFFF_FFFF;

    drop_window_t drops[DROP_LIMIT];
    int drop_count;
    bit must;                                   // the flag reads 1 after the latest edge
    bit may;                                    // the flag may read 1 after the latest edge
    bit must_again;                             // the same for the second drop flag
    bit may_again;
    longint arrived_early;                      // earliest drop whose notice arrived since the last clear or reset
    longint fabric_first_ps;
    longint fabric_period_ps;
    longint merge_window_ps;
    int drops_seen;
    int drops_timed;                            // drops whose core cycle the bench knows
    int drops_isolated;                         // drops on an idle crossing, with the set edge exact
    int drops_withdrawn;
    int drops_opening;                          // drops that found the crossing idle, with no reset near
    int drops_in_one_cycle;                     // timed drops in the core cycle of the drop before
    int sets_again;                             // notices that surely set the second flag
    int sets_again_at_clear;                    // of them, at the edge of a clear of bit 4
    int notices_at_clear;                       // notices at the edge of a clear of bit 3 with the flag surely set
    int overflows;
    longint last_early;
    bit last_timed;

    function new();
      drop_count = 0;
      must = 1'b0;
      may = 1'b0;
      must_again = 1'b0;
      may_again = 1'b0;
      arrived_early = NEVER;
      fabric_first_ps = 0;
      fabric_period_ps = 2500;
      merge_window_ps = 0;
      drops_seen = 0;
      drops_timed = 0;
      drops_isolated = 0;
      drops_withdrawn = 0;
      drops_opening = 0;
      drops_in_one_cycle = 0;
      sets_again = 0;
      sets_again_at_clear = 0;
      notices_at_clear = 0;
      overflows = 0;
      last_early = -1;
      last_timed = 1'b0;
    endfunction

    // Time of the third fabric edge after t, counting an edge at t itself when loose
    function longint third_edge_after(longint t, bit loose);
      longint k;
      if (t < fabric_first_ps) k = 0;
      else begin
        k = (t - fabric_first_ps) / fabric_period_ps;
        if (!(loose && fabric_first_ps + k * fabric_period_ps == t)) k = k + 1;
      end
      return fabric_first_ps + (k + 2) * fabric_period_ps;
    endfunction

    // The later drop b surely has a notice after the one of the earlier drop a
    function bit apart(drop_window_t a, drop_window_t b);
      if (b.early > a.high) return 1'b1;
      if (a.opens && b.early > a.late) return 1'b1;
      return !a.touched && !b.touched && b.early - a.late > merge_window_ps;
    endfunction

    // A certain notice before the drop's own, since the last clear of bit 3 or reset
    function bit has_source(drop_window_t d, int self);
      if (must) return 1'b1;
      for (int i = 0; i < drop_count; i++) if (i != self && drops[i].certain && apart(drops[i], d)) return 1'b1;
      return 1'b0;
    endfunction

    // early and late bound the end of the drop's core cycle; next is the core period. The merge window is the
    // specification's, 11 core and 8 fabric periods.
    function void add_drop(longint early, longint late, longint core_period, bit timed, bit isolated,
                           bit withdrawn, bit opens, bit touched);
      drop_window_t d;
      drops_seen++;
      if (timed) drops_timed++;
      merge_window_ps = 11 * core_period + 8 * fabric_period_ps;
      d.low = third_edge_after(early + core_period, 1'b1);
      if (timed && isolated && !withdrawn) begin
        d.high = third_edge_after(late + core_period, 1'b0);
        drops_isolated++;
      end
      else d.high = late + longint'(FLAG_BOUND_FABRIC) * fabric_period_ps;
      d.certain = timed && !withdrawn;
      d.withdrawn = withdrawn;
      d.early = early;
      d.late = late;
      d.opens = timed && isolated && !withdrawn && opens;
      d.touched = touched;
      d.undone = 1'b0;
      d.sourced = d.certain && has_source(d, -1);
      if (d.opens) drops_opening++;
      if (withdrawn) drops_withdrawn++;
      if (timed && !withdrawn && last_timed && last_early == early) drops_in_one_cycle++;
      last_timed = timed && !withdrawn;
      last_early = early;
      if (drop_count >= DROP_LIMIT) begin
        overflows++;
        return;
      end
      drops[drop_count] = d;
      drop_count++;
    endfunction

    function void remove(int i);
      drops[i] = drops[drop_count - 1];
      drop_count--;
    endfunction

    // The core reset reached the core's registers: notices in flight may be withdrawn. With the fabric in reset
    // they are withdrawn before the fabric runs again, so they never set the flag.
    function void core_reset_effect(bit fabric_in_reset);
      for (int i = drop_count - 1; i >= 0; i--) begin
        if (fabric_in_reset) remove(i);
        else begin
          if (!drops[i].withdrawn) drops_withdrawn++;
          drops[i].certain = 1'b0;
          drops[i].withdrawn = 1'b1;
        end
      end
    endfunction

    // One rising edge of clk_fabric at time now. clear and clear_again: a STATUS write with bit 3 or bit 4 ends
    // its data phase here. in_reset: the fabric's registers are reset at this edge. previous: the latest earlier
    // edge out of reset.
    function void fabric_edge(longint now, bit clear, bit clear_again, bit in_reset, longint previous);
      longint least;
      longint second;
      int least_index;
      if (!in_reset) begin
        for (int i = 0; i < drop_count; i++) begin
          if (drops[i].certain && drops[i].low == now && drops[i].high == now) begin
            if (clear_again && !clear && drops[i].sourced && !drops[i].undone) sets_again_at_clear++;
            if (clear && must) notices_at_clear++;
          end
        end
      end
      if (clear || in_reset) begin
        for (int i = drop_count - 1; i >= 0; i--) begin
          if (drops[i].high < now || (in_reset && drops[i].withdrawn)) remove(i);
          else begin
            if (drops[i].low <= previous) drops[i].certain = 1'b0;
            // the core holds the notice through a fabric reset, and it is seen within the bound after it
            if (in_reset) begin
              drops[i].touched = 1'b1;
              if (drops[i].low < now + fabric_period_ps + fabric_period_ps / 2)
                drops[i].low = now + fabric_period_ps + fabric_period_ps / 2;
              if (drops[i].high < now + longint'(FLAG_BOUND_FABRIC + 1) * fabric_period_ps)
                drops[i].high = now + longint'(FLAG_BOUND_FABRIC + 1) * fabric_period_ps;
            end
          end
        end
        must = 1'b0;
        may = 1'b0;
        arrived_early = NEVER;
        if (in_reset) begin
          must_again = 1'b0;
          may_again = 1'b0;
        end
        for (int j = 0; j < drop_count; j++) drops[j].sourced = drops[j].certain && has_source(drops[j], j);
      end
      if (clear_again && !in_reset) begin
        must_again = 1'b0;
        may_again = 1'b0;
        for (int j = 0; j < drop_count; j++) if (drops[j].low <= previous) drops[j].undone = 1'b1;
      end
      if (in_reset) return;

      // a notice at this edge may set the second flag when another notice may have come before it since the
      // last clear, from a drop in an earlier core cycle; a clear of bit 3 at this edge prevents it
      if (!clear) begin
        least = NEVER;
        second = NEVER;
        least_index = -1;
        for (int i = 0; i < drop_count; i++) begin
          if (drops[i].low > previous) continue;
          if (drops[i].early < least) begin
            second = least;
            least = drops[i].early;
            least_index = i;
          end
          else if (drops[i].early < second) second = drops[i].early;
        end
        for (int j = 0; j < drop_count; j++) begin
          longint other;
          if (drops[j].low > now) continue;
          other = (j == least_index) ? second : least;
          if (other < drops[j].late || arrived_early < drops[j].late) may_again = 1'b1;
        end
      end

      for (int i = drop_count - 1; i >= 0; i--) begin
        if (drops[i].low <= now) may = 1'b1;
        if (drops[i].high <= now) begin
          drop_window_t arrived;
          arrived = drops[i];
          if (arrived.certain) must = 1'b1;
          if (arrived.certain && arrived.sourced && !arrived.undone) begin
            must_again = 1'b1;
            sets_again++;
          end
          if (arrived.early < arrived_early) arrived_early = arrived.early;
          remove(i);
          if (arrived.certain)
            for (int j = 0; j < drop_count; j++)
              if (!drops[j].sourced && drops[j].certain && apart(arrived, drops[j])) drops[j].sourced = 1'b1;
        end
      end
    endfunction

  endclass

endpackage
