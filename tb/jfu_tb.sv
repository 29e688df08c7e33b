// Self-checking top-level testbench of the join filter unit.
`timescale 1ns / 1ps

interface jfu_bench_if (input logic clk);

  import jfu_pkg::*;

  logic                 rst_n = 1'b0;
  logic                 in_valid = 1'b0;
  logic                 in_ready;
  logic                 in_config = 1'b0;
  logic [LANES-1:0]     in_lane_valid = '0;
  logic [LANES*64-1:0]  in_key = '0;
  logic [LANES*13-1:0]  in_addr = '0;
  logic                 in_last = 1'b0;
  logic                 out_valid;
  logic                 out_ready = 1'b0;
  logic                 out_kind;
  logic [63:0]          out_bitmap;
  logic [31:0]          out_row;
  logic [6:0]           out_count;
  logic                 out_last;

endinterface

module jfu_tb;

  import jfu_pkg::*;
  import jfu_ref_pkg::*;

  // CLOCK
  real  period_ns = 0.889;
  int   high_ps = 445;
  int   low_ps = 444;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    high_ps = $rtoi(period_ns * 500.0 + 0.5);
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(low_ps * 1ps) clk = 1'b1;
      #(high_ps * 1ps) clk = 1'b0;
    end
  end

  // DESIGN
  jfu_bench_if bus (clk);
  logic [7:0] scan_out;

  jfu_top dut (
    .clk           (clk),
    .rst_n         (bus.rst_n),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .in_valid      (bus.in_valid),
    .in_ready      (bus.in_ready),
    .in_config     (bus.in_config),
    .in_lane_valid (bus.in_lane_valid),
    .in_key        (bus.in_key),
    .in_addr       (bus.in_addr),
    .in_last       (bus.in_last),
    .out_valid     (bus.out_valid),
    .out_ready     (bus.out_ready),
    .out_kind      (bus.out_kind),
    .out_bitmap    (bus.out_bitmap),
    .out_row       (bus.out_row),
    .out_count     (bus.out_count),
    .out_last      (bus.out_last)
  );

  // BENCH
  // The sequences live in a class because the simulator inlines module tasks at every call.
  class bench;

    // LIMITS
    localparam int CLEAR_EDGES = WORDS;      // a clear writes one word per sub-bank per cycle
    localparam int STALL_LIMIT = 1000;       // edges without a transfer while work is pending
    localparam int EDGE_LIMIT = 60000;
    localparam int ERROR_LIMIT = 10;
    localparam int LATENCY_BOUND = 14;
    localparam real RATE_TOLERANCE = 0.05;

    // BENCH STATE
    virtual jfu_bench_if bus;
    real             period_ns;

    typedef struct packed {
      beat_t       beat;
      logic [15:0] gap;                      // idle cycles before the beat is offered
    } item_t;

    typedef struct packed {
      logic [63:0] key;
      logic [63:0] seed;
    } set_key_t;

    typedef enum int {READY_ALWAYS, READY_NEVER, READY_RANDOM} ready_policy_t;

    jfu_ref          model;
    string           test_name = "";
    int              errors = 0;
    logic [63:0]     random_state = '0;

    item_t           input_queue [$];
    beat_t           current = '0;
    bit              presenting = 1'b0;
    set_key_t        set_keys [$];           // keys built since the last clear or reset
    logic [63:0]     key_seed = '0;           // seed under which queued keys will be hashed

    ready_policy_t   ready_policy = READY_ALWAYS;
    int              ready_percent = 100;
    int              stall_left = 0;
    int              stall_max = 1;

    longint          edge_now = 1;           // number of the coming rising edge
    int              reset_edges_left = 8;
    bit              rst_sampled = 1'b0;     // rst_n at the last edge
    longint          ready_not_before = 0;
    longint          release_edge = 0;
    longint          first_ready_edge = 0;
    bit              packet_taken = 1'b0;
    longint          last_packet_edge = 0;
    bit              out_held = 1'b0;
    word_t           held_word = '0;
    int              stall_edges = 0;

    longint          beats_in = 0;
    longint          words_out = 0;
    bit              logging = 1'b0;
    longint          log_edge [$];
    real             log_start_ns = 0.0;
    int              log_keys [$];
    bit              measuring = 1'b0;
    int              latencies [$];
    longint          last_row_edge = 0;      // edge that accepted the last beat with rows
    int              row_latencies [$];      // the same words counted from that edge
    int              spread_index = 0;       // next beat of the spread pattern
    longint          worst_ready_wait = 0;

    function new(virtual jfu_bench_if bus_handle);
      bus = bus_handle;
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 0.889;
      model = new();
    endfunction

    // RANDOM NUMBERS
    function logic [63:0] random64();
      logic [63:0] value;
      random_state += 64'h9E37_79B9_7F4A_7C15;
      value = random_state;
      value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
      return value ^ (value >> 31);
    endfunction

    function int random_below(int limit);
      return int'(random64() % 64'(limit));
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    // REPORTING
    task finish_bench();
      $display("FIGURE cycles %0d", edge_now);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

    task fail(string message);
      errors++;
      $display("ERROR %s edge %0d: %s", test_name, edge_now, message);
      if (errors >= ERROR_LIMIT) begin
        $display("%s: stopped after %0d errors", test_name, errors);
        finish_bench();
      end
    endtask

    function string word_text(word_t word);
      return $sformatf("kind %0d bitmap %016h row %0d count %0d last %0d",
                       word.kind, word.bitmap, word.row, word.count, word.last);
    endfunction

    // CYCLE
    // Inputs change at the falling edge and outputs are read there, so every value is
    // stable at the rising edge that samples it.
    task check_outputs();
      word_t observed;
      observed = {bus.out_kind, bus.out_bitmap, bus.out_row, bus.out_count, bus.out_last};
      if (edge_now < 2)
        return;

      if ($isunknown(bus.in_ready) || $isunknown(bus.out_valid))
        fail("in_ready or out_valid unknown after reset");

      if (!rst_sampled) begin
        if (bus.in_ready !== 1'b0 || bus.out_valid !== 1'b0)
          fail($sformatf("in_ready %b out_valid %b after an edge with rst_n low",
                         bus.in_ready, bus.out_valid));
        return;
      end

      if (bus.in_ready === 1'b1 && first_ready_edge == 0)
        first_ready_edge = edge_now - 1;
      if (bus.in_ready === 1'b1 && edge_now - 1 < ready_not_before)
        fail($sformatf("in_ready high at edge %0d, before a clear started at edge %0d can end",
                       edge_now - 1, ready_not_before - CLEAR_EDGES));
      if (packet_taken && bus.in_ready === 1'b1)
        fail("in_ready high in the cycle after a packet was accepted");

      if (out_held && (bus.out_valid !== 1'b1 || observed !== held_word))
        fail($sformatf("output changed while stalled: held %s, now valid %b %s",
                       word_text(held_word), bus.out_valid, word_text(observed)));
      if (bus.out_valid === 1'b1 && $isunknown(observed))
        fail($sformatf("unknown bits in an offered word: %s", word_text(observed)));
    endtask

    function bit next_out_ready();
      case (ready_policy)
        READY_ALWAYS: return 1'b1;
        READY_NEVER: return 1'b0;
        default: begin
          if (stall_left > 0) begin
            stall_left--;
            return 1'b0;
          end
          if (!chance(ready_percent)) begin
            stall_left = random_below(stall_max);
            return 1'b0;
          end
          return 1'b1;
        end
      endcase
    endfunction

    task compare_word();
      word_t observed;
      word_t wanted;
      longint due;
      observed = {bus.out_kind, bus.out_bitmap, bus.out_row, bus.out_count, bus.out_last};
      words_out++;
      if (model.expected.size() == 0) begin
        fail($sformatf("unexpected word: %s", word_text(observed)));
        return;
      end
      wanted = model.expected.pop_front();
      due = model.stamp.pop_front();
      if (observed !== wanted)
        fail($sformatf("word mismatch: expected %s, observed %s",
                       word_text(wanted), word_text(observed)));
      if (bus.out_kind == 1'b0 && bus.out_count != 7'($countones(bus.out_bitmap)))
        fail($sformatf("out_count %0d does not match out_bitmap %016h", bus.out_count,
                       bus.out_bitmap));
      if (measuring) begin
        latencies.push_back(int'(edge_now - due));
        row_latencies.push_back(int'(edge_now - last_row_edge));
      end
    endtask

    task accept_beat(beat_t beat);
      model.now = edge_now;
      if (beat.config_beat) begin
        packet_taken = 1'b1;
        last_packet_edge = edge_now;
        if (beat.key[0][3:0] == CFG_CLEAR) begin
          ready_not_before = edge_now + CLEAR_EDGES;
          set_keys.delete();
        end
      end
      else begin
        beats_in++;
        if (beat.lane_valid != '0)
          last_row_edge = edge_now;
        if (logging) begin
          if (log_edge.size() == 0)
            log_start_ns = $realtime;
          log_edge.push_back(edge_now);
          log_keys.push_back($countones(beat.lane_valid));
        end
        if (model.mode == MODE_BUILD)
          for (int lane = 0; lane < LANES; lane++)
            if (beat.lane_valid[lane])
              set_keys.push_back('{key: beat.key[lane], seed: model.seed});
      end
      model.step(beat);
    endtask

    task cycle();
      bit rst_next;
      bit ready_next;
      bit in_transfer;
      bit out_transfer;
      bit dropped;

      // A clock that starts high falls at time 0, before any rising edge. Only a falling edge
      // that follows a rising one ends a cycle.
      @(posedge bus.clk);
      @(negedge bus.clk);
      edge_now++;
      check_outputs();
      packet_taken = 1'b0;

      // DRIVE
      rst_next = (reset_edges_left == 0);
      if (reset_edges_left > 0)
        reset_edges_left--;
      ready_next = next_out_ready();
      if (!presenting && input_queue.size() > 0) begin
        if (input_queue[0].gap > 0)
          input_queue[0].gap--;
        else begin
          current = input_queue.pop_front().beat;
          presenting = 1'b1;
        end
      end

      bus.rst_n = rst_next;
      bus.out_ready = ready_next;
      bus.in_valid = presenting;
      if (presenting) begin
        bus.in_config = current.config_beat;
        bus.in_lane_valid = current.lane_valid;
        bus.in_key = current.key;
        bus.in_addr = current.addr;
        bus.in_last = current.last;
      end

      // TRANSFERS AT THE COMING EDGE
      in_transfer = presenting && bus.in_ready === 1'b1 && rst_next;
      dropped = presenting && bus.in_ready === 1'b1 && !rst_next;
      out_transfer = bus.out_valid === 1'b1 && ready_next;

      if (out_transfer)
        compare_word();
      if (in_transfer)
        accept_beat(current);
      if (dropped) begin
        $display("%s edge %0d: beat offered at the first reset edge is dropped",
                 test_name, edge_now);
      end
      if (in_transfer || dropped)
        presenting = 1'b0;

      out_held = bus.out_valid === 1'b1 && !ready_next && rst_next;
      held_word = {bus.out_kind, bus.out_bitmap, bus.out_row, bus.out_count, bus.out_last};

      // RESET
      if (!rst_next) begin
        model.reset();
        set_keys.delete();
        key_seed = '0;
        out_held = 1'b0;
      end
      if (rst_next && !rst_sampled) begin
        release_edge = edge_now;
        ready_not_before = edge_now + CLEAR_EDGES;
        first_ready_edge = 0;
      end
      rst_sampled = rst_next;

      // WATCHDOG
      if (in_transfer || out_transfer || !rst_next || ready_policy == READY_NEVER)
        stall_edges = 0;
      else if (presenting || input_queue.size() > 0 || model.expected.size() > 0)
        stall_edges++;
      if (stall_edges > STALL_LIMIT) begin
        fail({$sformatf("no transfer for %0d edges with %0d beats and %0d words pending",
                        stall_edges, input_queue.size() + int'(presenting),
                        model.expected.size()),
              $sformatf(", last packet accepted at edge %0d", last_packet_edge)});
        finish_bench();
      end
      if (edge_now > EDGE_LIMIT) begin
        fail($sformatf("run exceeded %0d edges", EDGE_LIMIT));
        finish_bench();
      end
    endtask

    task cycles(int count);
      repeat (count)
        cycle();
    endtask

    // SEQUENCE HELPERS
    task push(beat_t beat, int gap = 0);
      input_queue.push_back('{beat: beat, gap: 16'(gap)});
    endtask

    function beat_t data_beat(logic [LANES-1:0] lanes, logic [LANES-1:0][63:0] keys,
                              bit last);
      beat_t beat;
      beat = '0;
      beat.lane_valid = lanes;
      beat.last = last;
      for (int lane = 0; lane < LANES; lane++)
        beat.key[lane] = lanes[lane] ? keys[lane] : random64();
      return beat;
    endfunction

    function beat_t packet(logic [3:0] opcode, logic [1:0] mode_value,
                           logic [63:0] seed_value);
      beat_t beat;
      beat = '0;
      beat.config_beat = 1'b1;
      beat.lane_valid = 4'(random64());
      beat.last = random64() % 2 == 0;
      beat.key[0] = random64();
      beat.key[0][3:0] = opcode;
      beat.key[0][9:8] = mode_value;
      beat.key[1] = seed_value;
      beat.key[2] = random64();
      beat.key[3] = random64();
      return beat;
    endfunction

    task push_mode(logic [1:0] mode_value, int gap = 0);
      push(packet(CFG_MODE, mode_value, random64()), gap);
    endtask

    task push_seed(logic [63:0] seed_value, int gap = 0);
      push(packet(CFG_SEED, 2'(random64()), seed_value), gap);
      key_seed = seed_value;
    endtask

    task push_clear(int gap = 0);
      push(packet(CFG_CLEAR, 2'(random64()), random64()), gap);
    endtask

    task push_readback(int gap = 0);
      push(packet(CFG_READBACK, 2'(random64()), random64()), gap);
    endtask

    function beat_t empty_last();
      return data_beat(4'b0000, '0, 1'b1);
    endfunction

    // Keys fill beats of four lanes in order; the final beat carries in_last.
    task push_keys(logic [63:0] keys [$], bit last);
      logic [LANES-1:0][63:0] lane_keys;
      logic [LANES-1:0] lanes;
      int count;
      count = 0;
      lanes = '0;
      for (int index = 0; index < keys.size(); index++) begin
        lane_keys[count] = keys[index];
        lanes[count] = 1'b1;
        count++;
        if (count == LANES || index == keys.size() - 1) begin
          push(data_beat(lanes, lane_keys, last && index == keys.size() - 1));
          count = 0;
          lanes = '0;
        end
      end
    endtask

    function logic [63:0] key_at(int part, int sub, int word);
      return model.key_at(jfu_ref::address_of(part, sub, word), random64(), key_seed);
    endfunction

    function logic [63:0] random_key_at(int part, int sub);
      return key_at(part, sub, random_below(WORDS));
    endfunction

    // Lane i of beat b goes to partition (i + b) % 4 and sub-bank b % 8, so every beat
    // reaches four partitions and every sub-bank sees one request in eight cycles.
    function int spread_part(int lane, int index);
      return (lane + index) % PARTS;
    endfunction

    function int spread_sub(int index);
      return index % SUBS;
    endfunction

    function beat_t spread_beat(int index, bit last);
      logic [LANES-1:0][63:0] keys;
      for (int lane = 0; lane < LANES; lane++)
        keys[lane] = random_key_at(spread_part(lane, index), spread_sub(index));
      return data_beat(4'b1111, keys, last);
    endfunction

    function logic [LANES-1:0][63:0] lane_keys_of(beat_t beat);
      return beat.key;
    endfunction

    function beat_t next_spread(bit last);
      spread_index++;
      return spread_beat(spread_index - 1, last);
    endfunction

    // WAITING
    task flush_input();
      while (presenting || input_queue.size() > 0)
        cycle();
    endtask

    task drain(int quiet = 24);
      ready_policy_t saved;
      saved = ready_policy;
      ready_policy = READY_ALWAYS;
      flush_input();
      while (model.expected.size() > 0)
        cycle();
      cycles(quiet);
      ready_policy = saved;
    endtask

    task reset_unit(int edges);
      longint start;
      reset_edges_left = edges;
      cycles(edges + 1);
      start = edge_now;
      while (bus.in_ready !== 1'b1) begin
        cycle();
        if (edge_now - start > 4 * CLEAR_EDGES + 200) begin
          fail("in_ready did not rise after reset");
          finish_bench();
        end
      end
    endtask

    // RATES
    task start_log();
      log_edge.delete();
      log_keys.delete();
      logging = 1'b1;
    endtask

    // Keys accepted after logged beat `first` up to beat `last`, over the edges between them.
    function real logged_rate(int first, int last);
      int keys;
      keys = 0;
      for (int index = first + 1; index <= last; index++)
        keys += log_keys[index];
      return real'(keys) / real'(log_edge[last] - log_edge[first]);
    endfunction

    task require_rate(string name, real rate, real wanted);
      $display("FIGURE %s %.3f", name, rate);
      if (rate < wanted * (1.0 - RATE_TOLERANCE) || rate > wanted * (1.0 + RATE_TOLERANCE))
        fail($sformatf("%s %.3f, wanted %.3f", name, rate, wanted));
    endtask

    task require_full_rate(string name, real rate, real wanted);
      $display("FIGURE %s %.2f", name, rate);
      if (rate < wanted - 0.005)
        fail($sformatf("%s %.3f, wanted %.2f", name, rate, wanted));
    endtask

    // PROBE CHECK
    // Probes every key built since the last clear under its own seed, and as many random
    // keys on the same words. Every built key must hit, and every outcome must match the
    // model, false positives included.
    task probe_check(int extra);
      set_key_t built [$];
      logic [63:0] seeds [$];
      logic [63:0] keys [$];
      logic [63:0] saved_seed;
      flush_input();
      built = set_keys;
      saved_seed = key_seed;

      seeds.push_back(key_seed);
      foreach (built[index]) begin
        bit known;
        known = 1'b0;
        foreach (seeds[seen])
          if (seeds[seen] == built[index].seed)
            known = 1'b1;
        if (!known)
          seeds.push_back(built[index].seed);
      end

      push_mode(MODE_PROBE);
      foreach (seeds[seen]) begin
        keys.delete();
        if (seeds[seen] != key_seed)
          push_seed(seeds[seen]);
        foreach (built[index])
          if (built[index].seed == seeds[seen])
            keys.push_back(built[index].key);
        for (int count = 0; count < extra; count++) begin
          if (keys.size() > 0 && chance(50))
            keys.push_back(model.key_at(model.address_with(keys[random_below(keys.size())],
                                                           seeds[seen]),
                                        random64(), seeds[seen]));
          else
            keys.push_back(random64());
        end
        push_keys(keys, 1'b1);
      end
      if (key_seed != saved_seed)
        push_seed(saved_seed);
      push_mode(MODE_BUILD);
      drain();

      foreach (built[index])
        if ((model.mask_with(built[index].key, built[index].seed)
             & ~model.filter[model.address_with(built[index].key, built[index].seed)]) != '0)
          fail($sformatf("model lost the bits of key %016h", built[index].key));
    endtask

    // WORKLOAD
    task run_workload();
      localparam int BUILD_BEATS = 2400;
      localparam int MERGE_BEATS = 2048;
      localparam int PROBE_BEATS = 2400;
      localparam int RAMP = 64;
      logic [63:0] built [PARTS * SUBS][$];
      real activity_start;
      real activity_end;

      // build
      for (int index = 0; index < BUILD_BEATS; index++) begin
        beat_t beat;
        beat = spread_beat(index, index % 256 == 255 || index == BUILD_BEATS - 1);
        for (int lane = 0; lane < LANES; lane++)
          built[spread_part(lane, index) * SUBS + spread_sub(index)].push_back(beat.key[lane]);
        push(beat);
      end
      start_log();
      flush_input();
      activity_start = log_start_ns;
      require_full_rate("build_keys_per_cycle", logged_rate(RAMP, BUILD_BEATS - RAMP), 4.0);

      // merge
      push_mode(MODE_MERGE);
      for (int index = 0; index < MERGE_BEATS; index++) begin
        beat_t beat;
        beat = data_beat(4'b1111, '0, chance(5));
        for (int lane = 0; lane < LANES; lane++) begin
          beat.addr[lane] = 13'(LANES * index + lane);
          beat.key[lane] = random64() & random64() & random64();
        end
        push(beat);
      end
      start_log();
      flush_input();
      require_full_rate("merge_words_per_cycle", logged_rate(RAMP, MERGE_BEATS - RAMP), 4.0);

      // probe
      push_mode(MODE_PROBE);
      flush_input();
      for (int index = 0; index < PROBE_BEATS; index++) begin
        logic [LANES-1:0][63:0] keys;
        for (int lane = 0; lane < LANES; lane++) begin
          int bucket;
          bucket = spread_part(lane, index) * SUBS + spread_sub(index);
          if (chance(50))
            keys[lane] = built[bucket][random_below(built[bucket].size())];
          else
            keys[lane] = random_key_at(spread_part(lane, index), spread_sub(index));
        end
        push(data_beat(4'b1111, keys, index % 256 == 255 || index == PROBE_BEATS - 1));
      end
      start_log();
      flush_input();
      activity_end = $realtime;
      require_full_rate("probe_keys_per_cycle", logged_rate(RAMP, PROBE_BEATS - RAMP), 4.0);
      $display("FIGURE activity_start_ns %.1f", activity_start);
      $display("FIGURE activity_end_ns %.1f", activity_end);
    endtask

    // LATENCY
    // The nearest and farthest sub-bank by the routed layouts: from the partition ports to
    // the SRAM and back, and from the partition to the east pins (Floorplan and clocking,
    // Nearest and farthest sub-banks). The four copies are one layout turned, so the same two
    // sub-banks are the ends in every partition.
    localparam int NEAREST_SUB = 6;
    localparam int FARTHEST_SUB = 0;

    int              worst_latency = 0;
    int              section_worst = 0;

    function string end_name(int sub);
      return (sub == NEAREST_SUB) ? "nearest" : "farthest";
    endfunction

    // Latencies of the words of one beat sequence, measured on an idle unit.
    task measure(string name, int words);
      drain(16);
      if (latencies.size() != words) begin
        fail($sformatf("%s gave %0d words, not %0d", name, latencies.size(), words));
        return;
      end
      foreach (latencies[index]) begin
        if (latencies[index] > worst_latency)
          worst_latency = latencies[index];
        if (latencies[index] > section_worst)
          section_worst = latencies[index];
        if (latencies[index] > LATENCY_BOUND)
          fail($sformatf("%s: latency %0d cycles exceeds the bound of %0d", name,
                         latencies[index], LATENCY_BOUND));
      end
    endtask

    task run_latency();
      logic [63:0] probe_key [PARTS][SUBS];
      int ends [2];
      string line;

      ends[0] = NEAREST_SUB;
      ends[1] = FARTHEST_SUB;
      for (int part = 0; part < PARTS; part++)
        for (int sub = 0; sub < SUBS; sub++) begin
          logic [ADDR_W-1:0] address;
          probe_key[part][sub] = random_key_at(part, sub);
          address = model.address_with(probe_key[part][sub], key_seed);
          if (jfu_ref::part_of(address) != part || jfu_ref::sub_of(address) != sub)
            fail($sformatf("key %016h hashes to partition %0d sub-bank %0d, not %0d and %0d",
                           probe_key[part][sub], jfu_ref::part_of(address),
                           jfu_ref::sub_of(address), part, sub));
          push(data_beat(4'b0001, {192'd0, probe_key[part][sub]}, 1'b0));
        end
      push_mode(MODE_PROBE);
      drain();

      // nearest and farthest sub-bank, one group each
      measuring = 1'b1;
      section_worst = 0;
      for (int part = 0; part < PARTS; part++)
        foreach (ends[end_index]) begin
          logic [LANES-1:0][63:0] keys;
          int sub;
          int lane;
          string name;
          sub = ends[end_index];
          lane = (part + end_index) % LANES;
          name = $sformatf("partition %0d %s sub-bank %0d", part, end_name(sub), sub);
          keys = '0;
          keys[lane] = probe_key[part][sub];
          latencies.delete();
          push(data_beat(4'(1 << lane), keys, 1'b1));
          measure(name, 1);
          if (latencies.size() == 1)
            $display("latency %s, lane %0d: %0d cycles", name, lane, latencies[0]);
        end
      $display("FIGURE latency_nearest_farthest_cycles %0d", section_worst);

      // every sub-bank, one group each
      section_worst = 0;
      for (int part = 0; part < PARTS; part++) begin
        line = $sformatf("latency partition %0d, sub-banks 0 to 7:", part);
        for (int sub = 0; sub < SUBS; sub++) begin
          logic [LANES-1:0][63:0] keys;
          int lane;
          lane = (part + sub) % LANES;
          keys = '0;
          keys[lane] = probe_key[part][sub];
          latencies.delete();
          push(data_beat(4'(1 << lane), keys, 1'b1));
          measure($sformatf("partition %0d sub-bank %0d", part, sub), 1);
          if (latencies.size() == 1)
            line = {line, $sformatf(" %0d", latencies[0])};
        end
        $display("%s", line);
      end
      $display("FIGURE latency_single_cycles %0d", section_worst);

      // beats that close two groups, ending in the nearest and the farthest sub-bank
      // Rows 62 to 65 of a batch: lanes 0 and 1 close the first group at its 64th row, and
      // in_last closes the second on lane 3. Every lane goes to another partition.
      section_worst = 0;
      for (int part = 0; part < PARTS; part++)
        foreach (ends[end_index]) begin
          logic [LANES-1:0][63:0] keys;
          int sub;
          sub = ends[end_index];
          measuring = 1'b0;
          for (int index = 0; index < 15; index++)
            push(spread_beat(index, 1'b0));
          push(data_beat(4'b0011, {128'd0, random_key_at(0, 1), random_key_at(1, 1)}, 1'b0));
          drain(24);

          measuring = 1'b1;
          latencies.delete();
          for (int lane = 0; lane < LANES; lane++)
            keys[lane] = (lane == LANES - 1) ? probe_key[part][sub]
                                             : random_key_at((part + 1 + lane) % PARTS, sub);
          push(data_beat(4'b1111, keys, 1'b1));
          measure($sformatf("two-group beat ending in partition %0d sub-bank %0d", part, sub), 2);
          if (latencies.size() == 2)
            $display("latency partition %0d %s sub-bank %0d, two groups in one beat: %0d %0d",
                     part, end_name(sub), sub, latencies[0], latencies[1]);
        end
      $display("FIGURE latency_two_group_cycles %0d", section_worst);

      // groups closed by an empty in_last beat right behind their only key
      // The word is due from the empty beat, which the model stamps. The bound also holds
      // from the key, one edge earlier.
      section_worst = 0;
      for (int part = 0; part < PARTS; part++)
        foreach (ends[end_index]) begin
          logic [LANES-1:0][63:0] keys;
          int sub;
          int lane;
          sub = ends[end_index];
          lane = (part + end_index + 2) % LANES;
          keys = '0;
          keys[lane] = probe_key[part][sub];
          latencies.delete();
          row_latencies.delete();
          push(data_beat(4'(1 << lane), keys, 1'b0));
          push(empty_last());
          measure($sformatf("empty in_last after partition %0d sub-bank %0d", part, sub), 1);
          if (latencies.size() != 1)
            continue;
          $display("latency partition %0d %s sub-bank %0d, empty in_last: %0d, from the key %0d",
                   part, end_name(sub), sub, latencies[0], row_latencies[0]);
          if (row_latencies[0] > worst_latency)
            worst_latency = row_latencies[0];
          if (row_latencies[0] > section_worst)
            section_worst = row_latencies[0];
          if (row_latencies[0] > LATENCY_BOUND)
            fail($sformatf("partition %0d sub-bank %0d: %0d cycles from the key exceeds %0d",
                           part, sub, row_latencies[0], LATENCY_BOUND));
        end
      measuring = 1'b0;
      $display("FIGURE latency_empty_last_cycles %0d", section_worst);

      $display("FIGURE latency_cycles %0d", worst_latency);
    endtask

    // COLLISIONS
    // A fresh word of a sub-bank, one the model still holds at zero.
    function int fresh_word(int part, int sub);
      int word;
      for (int attempt = 0; attempt < 4 * WORDS; attempt++) begin
        word = random_below(WORDS);
        if (model.filter[jfu_ref::address_of(part, sub, word)] == '0)
          return word;
      end
      return word;
    endfunction

    task push_single(int lane, logic [63:0] key, int gap = 0);
      logic [LANES-1:0][63:0] keys;
      keys = '0;
      keys[lane] = key;
      push(data_beat(4'(1 << lane), keys, 1'b0), gap);
    endtask

    // PROTOCOL CASES
    // The counterexamples of the protocol models, replayed from lane 0 of consecutive beats
    // on partition 0, sub-bank 5, with keys that hash to the words of each case.
    task run_protocol_cases();
      logic [63:0] keys [$];
      logic [63:0] twin;

      // protocol_r1: same-word sets, then a mode packet that needs every credit home
      for (int index = 0; index < 2 * QUEUE_DEPTH; index++)
        keys.push_back(key_at(0, 5, 'h47));
      foreach (keys[index])
        push_single(0, keys[index]);
      push_mode(MODE_PROBE);
      foreach (keys[index])
        push_single(0, keys[index]);
      push(empty_last());
      push_mode(MODE_BUILD);

      // protocol_r1_count and protocol_r2: X, then K1 and K2 on one word
      keys.delete();
      keys.push_back(key_at(0, 5, 'h10));
      keys.push_back(key_at(0, 5, 'h20));
      for (int attempt = 0; attempt < 64; attempt++) begin
        twin = key_at(0, 5, 'h20);
        if ((model.mask_with(twin, key_seed) & ~model.mask_with(keys[1], key_seed)) != '0)
          break;
      end
      keys.push_back(twin);
      foreach (keys[index])
        push_single(0, keys[index]);
      push_mode(MODE_PROBE);
      push_single(0, keys[2]);
      push_single(0, keys[1]);
      push_single(0, keys[0]);
      push(empty_last());
      push_mode(MODE_BUILD);

      // protocol_queue_full: sets to distinct words until dispatch runs out of credits
      keys.delete();
      for (int word = 0; word < 2 * QUEUE_DEPTH; word++)
        keys.push_back(key_at(0, 5, word));
      foreach (keys[index])
        push_single(0, keys[index]);
      push_mode(MODE_PROBE);
      push_single(0, keys[0]);
      push_single(0, keys[2 * QUEUE_DEPTH - 1]);
      push(empty_last());

      // protocol_drain_after_probe: a test of a zero word, a mode packet, then a set of it
      keys.delete();
      keys.push_back(key_at(0, 5, 'h33));
      push_single(0, keys[0]);
      push_mode(MODE_BUILD);
      push_single(0, keys[0]);
      probe_check(8);
    endtask

    task run_collisions();
      real hot_set_rate;
      real hot_test_rate;
      real credit_rate;
      int word;
      int words [3];

      credit_rate = real'(QUEUE_DEPTH) / real'(CREDIT_LOOP);
      run_protocol_cases();

      // same-word sets every cycle into one sub-bank
      word = fresh_word(1, 3);
      for (int index = 0; index < 4 * QUEUE_DEPTH; index++)
        push_single(index % LANES, key_at(1, 3, word));
      for (int index = 0; index < 3; index++)
        words[index] = fresh_word(1, 5);
      for (int index = 0; index < 6 * QUEUE_DEPTH; index++)
        push_single(0, key_at(1, 5, words[random_below(3)]), chance(25) ? 1 : 0);
      probe_check(24);

      // R1: duplicate keys in adjacent lanes and adjacent beats, then a mode packet
      begin
        logic [63:0] key;
        key = random_key_at(2, 5);
        repeat (3)
          push(data_beat(4'b1111, {4{key}}, 1'b0));
        key = random_key_at(0, 7);
        repeat (2 * QUEUE_DEPTH + 2)
          push_single(0, key);
        for (int part = 0; part < PARTS; part++) begin
          key = random_key_at(part, part);
          push(data_beat(4'b1111, {4{key}}, 1'b0));
          push(data_beat(4'b0011, {2{key, key}}, 1'b0));
        end
      end
      probe_check(16);

      // R2: X, then K1 and K2 on one word, K2 arriving as K1 issues
      for (int variant = 0; variant < 8; variant++) begin
        int part;
        int sub;
        int prefix;
        logic [63:0] first;
        logic [63:0] second;
        logic [63:0] mask;
        part = variant % PARTS;
        sub = (3 * variant + 1) % SUBS;
        prefix = variant % 4;
        flush_input();
        cycles(8);
        for (int index = 0; index < prefix; index++)
          push_single(index % LANES, key_at(part, sub, fresh_word(part, sub)));
        push_single(variant % LANES, key_at(part, sub, fresh_word(part, sub)));
        word = fresh_word(part, sub);
        first = key_at(part, sub, word);
        for (int attempt = 0; attempt < 64; attempt++) begin
          second = key_at(part, sub, word);
          mask = model.mask_with(second, key_seed) & ~model.mask_with(first, key_seed);
          if (mask != '0)
            break;
        end
        push_single((variant + 1) % LANES, first);
        push_single((variant + 2) % LANES, second, variant / 4);
      end
      probe_check(16);

      // all four lanes on one partition
      for (int index = 0; index < 16; index++) begin
        logic [LANES-1:0][63:0] keys;
        for (int lane = 0; lane < LANES; lane++)
          keys[lane] = random_key_at(index % PARTS, (2 * lane + index) % SUBS);
        push(data_beat(4'b1111, keys, 1'b0));
      end
      probe_check(16);

      // random build with duplicate words in two sub-banks
      begin
        int addresses [12];
        for (int index = 0; index < 12; index++)
          addresses[index] = int'(jfu_ref::address_of(3, 2 + index % 2, random_below(WORDS)));
        for (int index = 0; index < 60; index++) begin
          logic [LANES-1:0][63:0] keys;
          for (int lane = 0; lane < LANES; lane++)
            keys[lane] = model.key_at(13'(addresses[random_below(12)]), random64(), key_seed);
          push(data_beat(4'(random_below(15) + 1), keys, 1'b0), chance(20) ? 1 : 0);
        end
      end
      probe_check(24);

      // hot sub-bank, sets to distinct words
      for (int index = 0; index < 160; index++)
        push_single(0, key_at(3, 6, index));
      start_log();
      flush_input();
      logging = 1'b0;
      hot_set_rate = logged_rate(32, 128);
      require_rate("hot_subbank_sets_per_cycle", hot_set_rate,
                   (credit_rate < 0.5) ? credit_rate : 0.5);
      probe_check(16);

      // hot sub-bank, tests
      push_mode(MODE_PROBE);
      flush_input();
      for (int index = 0; index < 240; index++)
        push_single(0, random_key_at(3, 6));
      push(empty_last());
      start_log();
      flush_input();
      logging = 1'b0;
      hot_test_rate = logged_rate(40, 200);
      require_rate("hot_subbank_tests_per_cycle", hot_test_rate,
                   (credit_rate < 1.0) ? credit_rate : 1.0);
      push_mode(MODE_BUILD);
      drain();
    endtask

    // LIMITS
    task run_limits();
      int low_run;
      longint start_edge;
      longint start_words;
      longint start_beats;
      real word_rate;
      real beat_rate;
      beat_t built [$];

      for (int count = 0; count < 64; count++) begin
        built.push_back(spread_beat(count, 1'b0));
        push(built[count]);
      end
      push_mode(MODE_PROBE);
      drain();

      // stall until the output FIFO is full
      // Built keys hit, so their words and the readback words are full and take a FIFO entry
      // each. Fresh keys miss, and their closing words are short and share entries.
      ready_policy = READY_NEVER;
      for (int count = 0; count < 64; count++)
        push(data_beat(4'b1111, lane_keys_of(built[count]), count % 32 == 31));
      push_readback();
      for (int batch = 0; batch < 4; batch++)
        for (int count = 0; count < 16; count++)
          push(next_spread(count == 15));
      low_run = 0;
      start_edge = edge_now;
      while (low_run < 64) begin
        if (input_queue.size() < 4)
          push(next_spread(1'b1));
        cycle();
        low_run = (presenting && bus.in_ready !== 1'b1) ? low_run + 1 : 0;
        if (edge_now - start_edge > 4000) begin
          fail("in_ready never fell with out_ready held low");
          break;
        end
      end
      $display("FIGURE stalled_words_held %0d", model.expected.size());

      // release, one-beat batches every cycle
      ready_policy = READY_ALWAYS;
      cycles(16);
      start_edge = edge_now;
      start_words = words_out;
      start_beats = beats_in;
      repeat (512) begin
        if (input_queue.size() < 4)
          push(next_spread(1'b1));
        cycle();
      end
      word_rate = real'(words_out - start_words) / real'(edge_now - start_edge);
      beat_rate = real'(beats_in - start_beats) / real'(edge_now - start_edge);
      require_full_rate("recovery_words_per_cycle", word_rate, 1.0);
      require_full_rate("recovery_batches_per_cycle", beat_rate, 1.0);
      drain();

      // a readback that finds the output full
      // One-beat batches are offered until OUT_CAPACITY - 1 words are due, so the readback
      // behind them finds no room for its two words and waits in control until words leave.
      ready_policy = READY_NEVER;
      while (model.expected.size() < OUT_CAPACITY - 1) begin
        push(next_spread(1'b1));
        flush_input();
      end
      push_readback();
      flush_input();
      cycles(32);
      ready_policy = READY_ALWAYS;
      drain();

      // one- and two-beat batches back to back
      for (int count = 0; count < 600; count++) begin
        bit two;
        two = chance(50);
        push(next_spread(!two));
        if (two)
          push(next_spread(1'b1));
      end
      start_log();
      flush_input();
      logging = 1'b0;
      require_full_rate("short_batch_keys_per_cycle", logged_rate(32, log_edge.size() - 32), 4.0);
      drain();

      // 64 rows, a 20-cycle gap, then an empty in_last beat
      for (int count = 0; count < 16; count++)
        push(next_spread(1'b0));
      push(empty_last(), 20);
      drain();

      // empty batches
      push(empty_last());
      push(empty_last());
      push(empty_last(), 3);
      drain();

      // an empty in_last beat closes an open group
      push(next_spread(1'b0));
      push(next_spread(1'b0));
      push(data_beat(4'b0110, lane_keys_of(next_spread(1'b0)), 1'b0));
      push(empty_last(), 5);
      push(next_spread(1'b0));
      push(empty_last());
      drain();

      // beats with no valid lane inside a batch, and whole groups
      for (int count = 0; count < 32; count++)
        push(count % 5 == 2 ? data_beat(4'b0000, '0, 1'b0) : next_spread(1'b0));
      push(empty_last());
      for (int count = 0; count < 16; count++)
        push(next_spread(count == 15));
      for (int count = 0; count < 17; count++)
        push(next_spread(count == 16));
      for (int count = 0; count < 40; count++)
        push(data_beat(4'(random_below(16)), lane_keys_of(next_spread(1'b0)), chance(10)));
      push(empty_last());
      drain();

      // random stalls on long batches
      // Batches of 160 rows give words without out_last, whose out_row must advance only when
      // a word is loaded into the output register, not while it waits there.
      ready_policy = READY_RANDOM;
      ready_percent = 60;
      stall_max = 12;
      for (int count = 0; count < 400; count++)
        push(next_spread(count % 40 == 39 || count % 50 == 0));
      push(empty_last());
      flush_input();
      ready_policy = READY_ALWAYS;
      drain();

      // in_last in build and merge mode
      push_mode(MODE_BUILD);
      push(next_spread(1'b1));
      push(empty_last());
      push_readback();
      push_mode(MODE_MERGE);
      push(data_beat(4'b1111, lane_keys_of(next_spread(1'b0)), 1'b1));
      push(empty_last());
      push_readback();
      push_mode(MODE_PROBE);
      push(next_spread(1'b1));
      drain();
    endtask

    // MODES
    task run_modes();
      logic [63:0] seed_a;
      logic [63:0] old_keys [$];
      logic [63:0] new_keys [$];
      logic [63:0] keys [$];

      seed_a = random64();

      // readback after reset
      push_readback();
      drain();

      // build traffic, a seed packet right behind a partly dispatched beat
      for (int count = 0; count < 24; count++)
        push(next_spread(1'b0));
      begin
        logic [LANES-1:0][63:0] lane_keys;
        for (int lane = 0; lane < LANES; lane++) begin
          lane_keys[lane] = random_key_at(2, 2 * lane + 1);
          old_keys.push_back(lane_keys[lane]);
        end
        push(data_beat(4'b1111, lane_keys, 1'b1));
      end
      push_seed(seed_a);
      for (int count = 0; count < 8; count++) begin
        beat_t beat;
        beat = next_spread(count == 7);
        for (int lane = 0; lane < LANES; lane++)
          new_keys.push_back(beat.key[lane]);
        push(beat);
      end
      push_readback();

      // probe under both seeds
      push_mode(MODE_PROBE);
      keys = old_keys;
      keys = {keys, new_keys};
      push_keys(keys, 1'b1);
      push_seed(64'd0);
      push_keys(keys, 1'b1);
      drain();

      // a mode packet right behind a probe beat on one partition
      begin
        logic [LANES-1:0][63:0] lane_keys;
        for (int count = 0; count < 5; count++)
          push(next_spread(1'b0));
        for (int lane = 0; lane < LANES; lane++)
          lane_keys[lane] = (lane < 2) ? old_keys[lane] : random_key_at(2, 2 * lane);
        push(data_beat(4'b1111, lane_keys, 1'b0));
        push_mode(MODE_BUILD);
      end

      // a build beat on one partition right behind, then a mode packet
      begin
        logic [LANES-1:0][63:0] lane_keys;
        for (int lane = 0; lane < LANES; lane++)
          lane_keys[lane] = random_key_at(3, 7 - lane);
        push(data_beat(4'b1111, lane_keys, 1'b0));
        push_mode(MODE_PROBE);
        push(data_beat(4'b1111, lane_keys, 1'b1));
      end
      drain();

      // a readback while a probe group is open
      for (int count = 0; count < 3; count++)
        push(next_spread(1'b0));
      push_readback();
      push(next_spread(1'b0));
      push_seed(seed_a);
      push(next_spread(1'b0));
      push_mode(2'd3);
      push_mode(MODE_PROBE);
      push(packet(4'd0, 2'd2, random64()));
      push(packet(4'd5, 2'd0, random64()));
      push(packet(4'd15, 2'd1, random64()));
      push(next_spread(1'b1));
      push_readback();
      drain();

      // a mode change closes the batch it interrupts
      for (int count = 0; count < 16; count++)
        push(next_spread(1'b0));
      push_mode(MODE_BUILD);
      push_readback();
      push_mode(MODE_PROBE);
      for (int count = 0; count < 18; count++)
        push(next_spread(1'b0));
      push_mode(MODE_MERGE);
      push_readback();
      push_mode(MODE_PROBE);
      push(empty_last());
      push_readback();
      drain();

      // readback of hand-picked columns
      push_mode(MODE_BUILD);
      keys = {64'h0000_0010_FFFF_FF00, 64'h8000_0000_0000_0001, 64'h7FFF_FFFF_1234_5678,
              64'hFFFF_FFFF_0000_0000, 64'h0000_0000_FFFF_FFFF};
      push_keys(keys, 1'b1);
      push_readback();
      drain();

      // merge in mid-traffic, then probe the merged words
      push_mode(MODE_MERGE);
      keys.delete();
      for (int count = 0; count < 40; count++) begin
        beat_t beat;
        beat = data_beat(4'(random_below(16)), '0, chance(30));
        for (int lane = 0; lane < LANES; lane++) begin
          beat.addr[lane] = (count % 4 == 0) ? 13'(count) : 13'(random64());
          beat.key[lane] = random64() & random64();
          if (beat.lane_valid[lane])
            keys.push_back(model.key_at(beat.addr[lane], random64(), key_seed));
        end
        push(beat);
      end
      push_mode(MODE_PROBE);
      push_keys(keys, 1'b1);
      drain();

      // a clear, then builds to word 255 of every sub-bank at once
      push_mode(MODE_BUILD);
      old_keys.delete();
      for (int part = 0; part < PARTS; part++)
        for (int sub = 0; sub < SUBS; sub++)
          old_keys.push_back(key_at(part, sub, WORDS - 1));
      push_keys(old_keys, 1'b1);
      flush_input();
      push_clear();
      new_keys.delete();
      for (int sub = 0; sub < SUBS; sub++) begin
        logic [LANES-1:0][63:0] lane_keys;
        for (int lane = 0; lane < LANES; lane++) begin
          lane_keys[lane] = key_at(lane, sub, WORDS - 1);
          new_keys.push_back(lane_keys[lane]);
        end
        push(data_beat(4'b1111, lane_keys, sub == SUBS - 1));
      end
      flush_input();
      push_mode(MODE_PROBE);
      push_keys(new_keys, 1'b0);
      push_keys(old_keys, 1'b1);
      drain();
      foreach (new_keys[index_new])
        if (!model.lookup(new_keys[index_new]))
          fail("model misses a key built after the clear");

      // a clear while a probe group is open
      push(next_spread(1'b0));
      push_clear();
      push(next_spread(1'b1));
      drain();
    endtask

    // RESET
    task push_word_255(int lanes_first);
      for (int sub = 0; sub < SUBS; sub++) begin
        logic [LANES-1:0][63:0] lane_keys;
        for (int lane = 0; lane < LANES; lane++)
          lane_keys[lane] = key_at((lane + lanes_first) % PARTS, sub, WORDS - 1);
        push(data_beat(4'b1111, lane_keys, sub == SUBS - 1));
      end
    endtask

    task check_first_beat(string name);
      longint wait_edges;
      if (first_ready_edge == 0)
        fail($sformatf("%s: in_ready never rose", name));
      wait_edges = first_ready_edge - release_edge + 1;
      $display("%s: first beat accepted %0d edges after rst_n rose", name, wait_edges);
      if (wait_edges > worst_ready_wait)
        worst_ready_wait = wait_edges;
    endtask

    // Holds rst_n low from the coming edge for the given edges and queues builds at seed 0
    // behind the beat that is on the bus, so that both enter as soon as in_ready rises.
    task reset_in_traffic(string name, int edges);
      reset_edges_left = edges;
      cycle();
      input_queue.delete();
      key_seed = '0;
      push_word_255(edges);
      while (bus.in_ready !== 1'b1 || !rst_sampled)
        cycle();
      cycle();
      check_first_beat(name);
    endtask

    task run_reset();
      // traffic under another seed and mode, then reset with in_valid held high
      for (int count = 0; count < 32; count++)
        push(next_spread(1'b0));
      push_seed(random64());
      push_mode(MODE_PROBE);
      for (int count = 0; count < 200; count++)
        push(next_spread(count % 9 == 8));
      ready_policy = READY_RANDOM;
      ready_percent = 50;
      stall_max = 6;
      while (words_out < 4)
        cycle();
      reset_in_traffic("reset in probe traffic", 5);
      ready_policy = READY_ALWAYS;
      probe_check(32);

      // a one-cycle pulse in mid-probe traffic
      push_mode(MODE_PROBE);
      for (int count = 0; count < 200; count++)
        push(next_spread(count % 5 == 4));
      flush_input();
      for (int count = 0; count < 200; count++)
        push(next_spread(count % 5 == 4));
      cycles(60);
      reset_in_traffic("one-cycle reset pulse", 1);
      probe_check(32);

      // reset while the output is stalled with words stored
      push_mode(MODE_PROBE);
      ready_policy = READY_NEVER;
      for (int count = 0; count < 200; count++)
        push(next_spread(count % 3 == 2));
      cycles(150);
      reset_in_traffic("reset with the output stalled", 3);
      ready_policy = READY_ALWAYS;
      probe_check(32);

      // reset in the middle of a clear
      push_clear();
      for (int count = 0; count < 40; count++)
        push(next_spread(1'b0));
      cycles(100);
      reset_in_traffic("reset during a clear", 2);
      probe_check(32);
      $display("FIGURE reset_to_ready_cycles %0d", worst_ready_wait);
    endtask

    // SUB-BANK SWEEP
    // Merge words go to one sub-bank of every partition at once, lane p to partition p, so
    // the four partitions see the same timing. Merge mode writes any 64-bit value, so the
    // data of each meeting can be chosen bit by bit.
    localparam int SWEEP_GAP = 4;            // idle beats that let a short group drain
    localparam int SWEEP_DRAIN = 16;         // idle beats that let a full queue drain
    localparam int SWEEP_BLOCKER = 0;        // word of the sets that keep the memory busy
    localparam int SWEEP_SECOND = 8'h40;
    localparam int SWEEP_THIRD = 8'h80;

    typedef logic [PARTS-1:0][63:0] lane_data_t;

    bit              sweep_touched [SUBS][WORDS];
    int              sweep_words [SUBS][$];   // words written, in order of first write
    int              sweep_next_fresh = 0;

    function lane_data_t random_lanes();
      lane_data_t data;
      for (int part = 0; part < PARTS; part++)
        data[part] = random64();
      return data;
    endfunction

    task sweep_set(int sub, int word, lane_data_t data, int gap = 0);
      beat_t beat;
      beat = data_beat(4'b1111, data, 1'b0);
      for (int part = 0; part < PARTS; part++)
        beat.addr[part] = jfu_ref::address_of(part, sub, word);
      push(beat, gap);
      if (!sweep_touched[sub][word]) begin
        sweep_touched[sub][word] = 1'b1;
        sweep_words[sub].push_back(word);
      end
    endtask

    // A word of the sub-bank that the sweep has not written yet.
    function int sweep_fresh(int sub);
      while (sweep_touched[sub][sweep_next_fresh]
             || sweep_next_fresh inside {SWEEP_SECOND, SWEEP_THIRD})
        sweep_next_fresh++;
      return sweep_next_fresh;
    endfunction

    task sweep_subbank(int sub);
      lane_data_t data [QUEUE_DEPTH];
      lane_data_t first;
      int word;

      sweep_next_fresh = 0;

      // queue fill
      // The first set issues on arrival and the next 2 x QUEUE_DEPTH queue behind it, since
      // the sub-bank writes one word in two cycles and credits return one request per issue.
      // Enqueues i and i + QUEUE_DEPTH share an entry, so they carry complementary words
      // and data.
      sweep_set(sub, SWEEP_BLOCKER, random_lanes(), SWEEP_DRAIN);
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        data[index] = random_lanes();
        sweep_set(sub, 1 << index, data[index]);
      end
      for (int index = 0; index < QUEUE_DEPTH; index++)
        sweep_set(sub, 8'hFF ^ (1 << index), ~data[index]);

      // merges into the pending write
      first = random_lanes();
      for (int order = 0; order < 2; order++) begin
        word = sweep_fresh(sub);
        sweep_set(sub, word, first, SWEEP_DRAIN);
        sweep_set(sub, word, ~first);
        first = ~first;
      end

      // merges into the issue stage, one for each entry
      // The blocker issues at once, the first twin queues behind its write and issues as
      // the second arrives.
      for (int group = 0; group < QUEUE_DEPTH; group++) begin
        if (group % 2 == 0)
          first = random_lanes();
        else
          first = ~first;
        word = sweep_fresh(sub);
        sweep_set(sub, SWEEP_BLOCKER, random_lanes(), SWEEP_GAP);
        sweep_set(sub, word, first);
        sweep_set(sub, word, ~first);
      end

      // merges into queue entries, at the head and behind it
      // Groups of two and three enqueues alternate, so the merged entry visits every
      // position, and three more enqueues end each round on the entry it started from.
      // The second round merges the complementary data into the same entries.
      for (int group = 0; group < QUEUE_DEPTH; group++)
        data[group] = random_lanes();
      for (int round = 0; round < 2; round++) begin
        for (int group = 0; group < QUEUE_DEPTH; group++) begin
          first = (round == 0) ? data[group] : ~data[group];
          word = sweep_fresh(sub);
          sweep_set(sub, SWEEP_BLOCKER, random_lanes(), SWEEP_GAP);
          sweep_set(sub, SWEEP_SECOND, random_lanes());
          if (group % 2 == 1)
            sweep_set(sub, SWEEP_THIRD, random_lanes());
          sweep_set(sub, word, first);
          sweep_set(sub, word, ~first);
        end
        sweep_set(sub, SWEEP_BLOCKER, random_lanes(), SWEEP_GAP);
        for (int index = 0; index < 3; index++)
          sweep_set(sub, 1 << index, random_lanes());
      end
    endtask

    // Probes that read back every bit of one word: each bit the model holds at zero alone,
    // so that a bit set in error makes it hit, and the bits at one in groups of eight,
    // so that a lost bit makes its group miss.
    function void word_probes(logic [ADDR_W-1:0] address, ref logic [63:0] keys [$]);
      logic [63:0] value;
      logic [63:0] group;
      value = model.filter[address];
      group = '0;
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (!value[bit_index])
          keys.push_back(model.mask_key(address, 64'd1 << bit_index, key_seed));
        else
          group[bit_index] = 1'b1;
        if ($countones(group) == 8 || (bit_index == 63 && group != '0)) begin
          keys.push_back(model.mask_key(address, group, key_seed));
          group = '0;
        end
      end
    endfunction

    task read_back_sweep();
      push_seed(random64());
      push_mode(MODE_PROBE);
      flush_input();
      for (int sub = 0; sub < SUBS; sub++) begin
        logic [63:0] keys [PARTS][$];
        int longest;
        longest = 0;
        for (int part = 0; part < PARTS; part++) begin
          foreach (sweep_words[sub][index])
            word_probes(jfu_ref::address_of(part, sub, sweep_words[sub][index]), keys[part]);
          if (keys[part].size() > longest)
            longest = keys[part].size();
        end
        for (int index = 0; index < longest; index++) begin
          logic [LANES-1:0][63:0] lane_keys;
          logic [LANES-1:0] lanes;
          lanes = '0;
          lane_keys = '0;
          for (int part = 0; part < PARTS; part++)
            if (index < keys[part].size()) begin
              lanes[part] = 1'b1;
              lane_keys[part] = keys[part][index];
            end
          push(data_beat(lanes, lane_keys, index == longest - 1));
        end
      end
      push_mode(MODE_BUILD);
      drain();
    endtask

    task run_subbanks();
      int words;
      push_mode(MODE_MERGE);
      for (int sub = 0; sub < SUBS; sub++) begin
        sweep_subbank(sub);
        flush_input();
      end
      words = 0;
      for (int sub = 0; sub < SUBS; sub++)
        words += sweep_words[sub].size();
      $display("FIGURE subbank_words_read_back %0d", PARTS * words);
      read_back_sweep();
    endtask

    // BACKLOG
    // Merge words go to one sub-bank of all four partitions in every beat, in rounds of the
    // words A, A, B, C, D, E, faster than the sub-bank can write them. The first A of a round
    // then waits in the queue behind D and E, and the second A must merge into its entry.
    // Only the rate shows this at the ports: a set queued again instead costs a sixth write,
    // two more edges a round. Five enqueues a round move the merge through all six entries.
    localparam int BACKLOG_ROUNDS = 40;
    localparam int BACKLOG_RAMP = 8;         // rounds left out while the queue forms
    localparam int BACKLOG_ROUND_EDGES = 10; // five writes of two cycles

    real             backlog_slowest = 0.0;  // edges per round, slowest sub-bank

    task backlog_subbank(int sub);
      int order [6] = '{0, 0, 1, 2, 3, 4};
      int words [5];
      int rounds;
      longint span;

      foreach (words[index]) begin
        int word;
        do
          word = random_below(WORDS);
        while (sweep_touched[sub][word]);
        sweep_touched[sub][word] = 1'b1;
        sweep_words[sub].push_back(word);
        words[index] = word;
      end

      drain(SWEEP_DRAIN);
      for (int round = 0; round < BACKLOG_ROUNDS; round++)
        foreach (order[index])
          sweep_set(sub, words[order[index]], random_lanes());
      start_log();
      flush_input();
      logging = 1'b0;

      // first beat of round BACKLOG_RAMP to first beat of the last round
      rounds = BACKLOG_ROUNDS - 1 - BACKLOG_RAMP;
      span = log_edge[$size(order) * (BACKLOG_ROUNDS - 1)] - log_edge[$size(order) * BACKLOG_RAMP];
      if (real'(span) / real'(rounds) > backlog_slowest)
        backlog_slowest = real'(span) / real'(rounds);
      if (span != longint'(BACKLOG_ROUND_EDGES) * rounds)
        fail($sformatf("sub-bank %0d backlog: %0d rounds of A A B C D E took %0d edges, not %0d",
                       sub, rounds, span, BACKLOG_ROUND_EDGES * rounds));
    endtask

    task run_backlog();
      push_mode(MODE_MERGE);
      for (int sub = 0; sub < SUBS; sub++)
        backlog_subbank(sub);
      $display("FIGURE backlog_round_edges %.2f", backlog_slowest);
      read_back_sweep();
    endtask

    // RANDOM
    task random_data(int mode_value, logic [63:0] pool [$]);
      int rows;
      rows = 1 + random_below(chance(20) ? 200 : 40);
      while (rows > 0) begin
        beat_t beat;
        beat = data_beat(4'(random_below(16)), '0, 1'b0);
        for (int lane = 0; lane < LANES; lane++) begin
          if (mode_value == MODE_MERGE) begin
            beat.addr[lane] = chance(30) ? 13'(pool[random_below(pool.size())]) : 13'(random64());
            beat.key[lane] = random64() & random64();
          end
          else if (chance(25))
            beat.key[lane] = model.key_at(13'(pool[random_below(pool.size())]), random64(),
                                          key_seed);
          else if (chance(15) && set_keys.size() > 0)
            beat.key[lane] = set_keys[random_below(set_keys.size())].key;
          else
            beat.key[lane] = random64();
        end
        rows -= $countones(beat.lane_valid) + 1;
        beat.last = rows <= 0 && chance(80);
        push(beat, chance(10) ? random_below(4) : 0);
      end
    endtask

    task run_random();
      logic [63:0] pool [$];
      logic [63:0] seeds [3];
      int mode_value;

      for (int count = 0; count < 24; count++)
        pool.push_back(64'(jfu_ref::address_of(random_below(2), random_below(3),
                                               random_below(8))));
      seeds[0] = '0;
      seeds[1] = random64();
      seeds[2] = random64();
      mode_value = MODE_BUILD;

      for (int step = 0; step < 160; step++) begin
        int choice;
        choice = random_below(100);
        if (choice < 55)
          random_data(mode_value, pool);
        else if (choice < 70) begin
          int next;
          next = random_below(4);
          push_mode(2'(next), chance(20) ? 2 : 0);
          if (next != 3)
            mode_value = next;
        end
        else if (choice < 76)
          push_seed(seeds[random_below(3)]);
        else if (choice < 79)
          push_clear();
        else if (choice < 86)
          push_readback();
        else if (choice < 88)
          push(packet(4'(5 + random_below(11)), 2'(random64()), random64()));
        else if (choice < 95) begin
          ready_policy = ready_policy_t'(chance(50) ? READY_RANDOM : READY_ALWAYS);
          ready_percent = 30 + random_below(70);
          stall_max = 1 + random_below(30);
        end
        else
          push(empty_last(), random_below(3));
        while (input_queue.size() > 8)
          cycle();
      end
      flush_input();
      ready_policy = READY_ALWAYS;
      drain();
      probe_check(64);
    endtask

    // MAIN
    task run();
      int seed_value;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed_value))
        seed_value = 1;
      random_state = 64'(seed_value) ^ {32'h5EED_0000, 32'(test_name.len())};
      for (int index = 0; index < test_name.len(); index++)
        random_state = random_state * 64'd31 + 64'(test_name[index]);
      $display("%s: seed %0d, period %.3f ns, QUEUE_DEPTH %0d", test_name, seed_value,
               period_ns, QUEUE_DEPTH);

      reset_unit(8);
      case (test_name)
        "workload": run_workload();
        "latency": run_latency();
        "collisions": run_collisions();
        "limits": run_limits();
        "modes": run_modes();
        "reset": run_reset();
        "random": run_random();
        "subbanks": run_subbanks();
        "backlog": run_backlog();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      drain(64);
      if (bus.in_ready !== 1'b1)
        fail("in_ready low at the end of the run");
      finish_bench();
    endtask

  endclass

  initial begin
    bench test_bench;
    test_bench = new(bus);
    test_bench.run();
  end

endmodule
