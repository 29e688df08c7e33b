// Self-checking partition testbench of the filter bank, driven at its ports.
`timescale 1ns / 1ps

interface jfu_bank_bench_if (input logic clk);

  import jfu_pkg::*;

  logic              rst_n = 1'b0;
  logic              req_valid = 1'b0;
  logic [1:0]        req_op = '0;
  logic [SUB_W-1:0]  req_sub = '0;
  logic [WORD_W-1:0] req_word = '0;
  logic [63:0]       req_data = '0;
  logic [TAG_W-1:0]  req_tag = '0;
  logic              rsp_valid;
  logic              rsp_hit;
  logic [TAG_W-1:0]  rsp_tag;
  logic [2*SUBS-1:0] crd_return;
  logic              clear = 1'b0;
  logic              idle;

endinterface

module jfu_bank_tb;

  import jfu_pkg::*;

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
  jfu_bank_bench_if bus (clk);
  logic [3:0] scan_out;

  jfu_bank dut (
    .clk        (clk),
    .rst_n      (bus.rst_n),
    .scan_en    (1'b0),
    .scan_in    (4'h0),
    .scan_out   (scan_out),
    .req_valid  (bus.req_valid),
    .req_op     (bus.req_op),
    .req_sub    (bus.req_sub),
    .req_word   (bus.req_word),
    .req_data   (bus.req_data),
    .req_tag    (bus.req_tag),
    .rsp_valid  (bus.rsp_valid),
    .rsp_hit    (bus.rsp_hit),
    .rsp_tag    (bus.rsp_tag),
    .crd_return (bus.crd_return),
    .clear      (bus.clear),
    .idle       (bus.idle)
  );

  // PORT CONTRACT
  jfu_bank_contract u_contract (
    .clk        (clk),
    .rst_n      (bus.rst_n),
    .req_valid  (bus.req_valid),
    .req_op     (bus.req_op),
    .req_sub    (bus.req_sub),
    .req_tag    (bus.req_tag),
    .rsp_valid  (bus.rsp_valid),
    .rsp_tag    (bus.rsp_tag),
    .crd_return (bus.crd_return),
    .clear      (bus.clear),
    .idle       (bus.idle)
  );

  // BENCH
  class bench;

    // LIMITS
    localparam realtime DRIVE_DELAY = 50ps;
    localparam int CLEAR_EDGES = WORDS;      // a clear writes one word of every sub-bank per cycle
    localparam int CREDIT_EDGES = 3;         // port register, sub-bank input, retire
    localparam int RESULT_EDGES = 4;         // port register, sub-bank input, issue, hit register
    localparam int HISTORY = 8;
    localparam int WINDOW = 32;              // plan entries searched for a request that can go
    localparam int QUIET_LIMIT = 600;        // edges without any progress while work is out
    localparam int EDGE_LIMIT = 60000;
    localparam int ERROR_LIMIT = 10;
    localparam int TAGS = 1 << TAG_W;
    localparam int RESET_GRACE = 2;          // edges of a reset whose outputs may still carry work

    // REQUESTS
    typedef struct packed {
      logic              test;
      logic [SUB_W-1:0]  sub;
      logic [WORD_W-1:0] word;
      logic [63:0]       data;
      logic [7:0]        gap;                // idle cycles ahead of the request when sent in order
    } request_t;

    typedef struct packed {
      logic [TAG_W-1:0]  tag;
      logic              hit;
      logic [WORD_W-1:0] word;
      logic [31:0]       edge_sent;
    } test_t;

    virtual jfu_bank_bench_if bus;
    string       test_name = "";
    int          errors = 0;
    logic [63:0] random_state = '0;
    longint      edge_now = 0;               // the last rising edge, whose outputs are read now

    // FILTER MODEL
    logic [63:0] words [SUBS][WORDS];        // bits known to be set
    bit          known [SUBS][WORDS];        // the word is exactly words[][], not a lower bound
    int          set_epoch [SUBS][WORDS];    // epoch of the last set sent to the word
    int          epoch [SUBS];               // moves on whenever the sub-bank is seen empty
    bit          touched [SUBS];             // a set was sent in the current epoch
    int          watched [$];                // sub-bank * WORDS + word, set since the last clear
    bit          is_watched [SUBS][WORDS];

    // CREDITS AND RESULTS
    int          credits [SUBS];
    longint      sent [SUBS];
    longint      returned [SUBS];
    longint      sent_history [HISTORY][SUBS];       // after edge e, at e % HISTORY
    longint      returned_history [HISTORY][SUBS];
    longint      tests_sent = 0;
    longint      results = 0;
    longint      tests_history [HISTORY];
    longint      results_history [HISTORY];
    test_t       waiting [SUBS][$];
    int          tag_owner [TAGS];           // sub-bank of an unanswered tag, or -1

    // SUB-BANK PIPELINE
    typedef struct packed {
      logic              valid;
      logic              test;
      logic [SUB_W-1:0]  sub;
      logic [WORD_W-1:0] word;
    } slot_t;

    slot_t       port_next = '0;             // request offered for the coming edge
    slot_t       port_slot = '0;
    slot_t       input_slot [SUBS];
    slot_t       queue_slots [SUBS][$];
    slot_t       write_slot [SUBS];          // set that issued at the last edge
    int          retire_due [SUBS];          // retired at the last edge
    int          credit_due [SUBS];          // retired at the edge before, credited now

    // PLAN
    request_t    plan [$];
    bit          in_order = 1'b1;

    // KIND OF REQUEST
    bit          kind_known = 1'b0;          // a request was sent since the last reset
    bit          last_test = 1'b0;
    bit          drained = 1'b1;             // every credit home and idle high since the last request
    bit          contract_kept = 1'b1;       // cleared only by the contract cases

    // RESET AND CLEAR
    int          reset_edges_left = 0;
    bit          rst_sampled = 1'b0;         // rst_n at the last edge
    int          low_edges = 0;              // edges in a row with rst_n low
    longint      reset_edge = 0;             // first edge of the last reset
    longint      first_request_edge = 0;
    bit          clear_next = 1'b0;
    longint      clear_edge = -1000;
    bit          clearing = 1'b0;            // from the clear until idle is seen low and high again
    bit          clear_seen_low = 1'b0;
    bit          idle_now = 1'b0;

    // FIGURES
    longint      requests_sent = 0;
    int          double_credits = 0;
    int          full_credit_sends = 0;
    bit          full_seen [SUBS];           // every credit of the sub-bank was out at once
    int          quiet_edges = 0;

    function new(virtual jfu_bank_bench_if bus_handle);
      bus = bus_handle;
      foreach (words[sub, word]) begin
        words[sub][word] = '0;
        known[sub][word] = 1'b0;
        set_epoch[sub][word] = -1;
        is_watched[sub][word] = 1'b0;
      end
      foreach (epoch[sub]) begin
        epoch[sub] = 0;
        touched[sub] = 1'b0;
      end
      foreach (tag_owner[tag])
        tag_owner[tag] = -1;
      reset_counts();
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

    function logic [63:0] random_bits(int count);
      logic [63:0] value;
      value = '0;
      for (int index = 0; index < count; index++)
        value |= 64'd1 << random_below(64);
      return value;
    endfunction

    function logic [63:0] random_data();
      case (random_below(4))
        0: return random_bits(1 + random_below(8));
        1: return random64() & random64();
        2: return random64();
        default: return random_bits(1);
      endcase
    endfunction

    // A non-empty part of value, or value itself when it is zero.
    function logic [63:0] part_of(logic [63:0] value);
      logic [63:0] part;
      int bit_index;
      part = value & random64();
      if (part == '0 && value != '0) begin
        bit_index = random_below(64);
        while (!value[bit_index])
          bit_index = (bit_index + 1) % 64;
        part[bit_index] = 1'b1;
      end
      return part;
    endfunction

    // REPORTING
    task finish_bench();
      $display("FIGURE cycles %0d", edge_now);
      $display("FIGURE bank_requests %0d", requests_sent);
      $display("FIGURE bank_full_credit_sends %0d", full_credit_sends);
      $display("FIGURE bank_subbanks_full %0d", full_seen.sum() with (int'(item)));
      $display("FIGURE bank_double_credit_cycles %0d", double_credits);
      if (errors == 0)
        $display("BENCH PASS");
      else begin
        $display("BENCH FAIL");
        $error("%s: %0d errors", test_name, errors);
      end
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

    // STATE AT RESET
    function void reset_counts();
      foreach (credits[sub]) begin
        credits[sub] = QUEUE_DEPTH;
        sent[sub] = 0;
        returned[sub] = 0;
        waiting[sub].delete();
      end
      foreach (sent_history[index, sub]) begin
        sent_history[index][sub] = 0;
        returned_history[index][sub] = 0;
      end
      foreach (tests_history[index]) begin
        tests_history[index] = 0;
        results_history[index] = 0;
      end
      tests_sent = 0;
      results = 0;
      kind_known = 1'b0;
      drained = 1'b1;
      empty_pipeline();
    endfunction

    // Words with a set in flight, or all of them in a clear, are unknown after a reset.
    task reset_state();
      foreach (words[sub, word]) begin
        if (clearing || clear_next || dirty(sub, word)) begin
          words[sub][word] = '0;
          known[sub][word] = 1'b0;
        end
      end
      foreach (epoch[sub]) begin
        epoch[sub]++;
        touched[sub] = 1'b0;
      end
      foreach (tag_owner[tag])
        tag_owner[tag] = -1;
      reset_counts();
      plan.delete();
      clear_next = 1'b0;
      clearing = 1'b0;
      clear_edge = -1000;
    endtask

    // Follows every request from the port register to the edge that retires it, by issue or
    // by merge. A test issues as it arrives, because none is sent while a set is in flight.
    task step_pipeline();
      for (int sub = 0; sub < SUBS; sub++) begin
        slot_t arriving;
        slot_t issuing;
        bit writing;
        bit merged;
        credit_due[sub] = retire_due[sub];
        retire_due[sub] = 0;
        arriving = input_slot[sub];
        writing = write_slot[sub].valid;
        issuing = '0;

        if (!writing) begin
          if (queue_slots[sub].size() > 0)
            issuing = queue_slots[sub].pop_front();
          else if (arriving.valid) begin
            issuing = arriving;
            arriving = '0;
          end
        end

        if (arriving.valid) begin
          merged = 1'b0;
          if (!arriving.test) begin
            foreach (queue_slots[sub][index])
              if (!queue_slots[sub][index].test && queue_slots[sub][index].word == arriving.word)
                merged = 1'b1;
            if (issuing.valid && !issuing.test && issuing.word == arriving.word)
              merged = 1'b1;
            if (writing && write_slot[sub].word == arriving.word)
              merged = 1'b1;
          end
          if (merged)
            retire_due[sub]++;
          else
            queue_slots[sub].push_back(arriving);
        end

        if (issuing.valid)
          retire_due[sub]++;
        write_slot[sub] = issuing.valid && !issuing.test ? issuing : '0;
        input_slot[sub] = port_slot.valid && int'(port_slot.sub) == sub ? port_slot : '0;
      end
      port_slot = port_next;
      port_next = '0;
    endtask

    function void empty_pipeline();
      port_next = '0;
      port_slot = '0;
      foreach (input_slot[sub]) begin
        input_slot[sub] = '0;
        write_slot[sub] = '0;
        queue_slots[sub].delete();
        retire_due[sub] = 0;
        credit_due[sub] = 0;
      end
    endfunction

    function bit dirty(int sub, int word);
      return touched[sub] && set_epoch[sub][word] == epoch[sub];
    endfunction

    // OUTPUTS
    task read_credits();
      for (int sub = 0; sub < SUBS; sub++) begin
        int count;
        count = int'(bus.crd_return[2*sub +: 2]);
        if (count != credit_due[sub])
          fail($sformatf("sub-bank %0d returned %0d credits, the pipeline retired %0d at edge %0d",
                         sub, count, credit_due[sub], edge_now - 1));
        if (count == 0)
          continue;
        quiet_edges = 0;
        if (count == 3)
          fail($sformatf("crd_return of sub-bank %0d is 3", sub));
        if (count == 2)
          double_credits++;
        returned[sub] += count;
        credits[sub] += count;
        if (returned[sub] > sent_history[(edge_now - CREDIT_EDGES) % HISTORY][sub])
          fail($sformatf("sub-bank %0d returned %0d credits, %0d requests sent by edge %0d",
                         sub, returned[sub],
                         sent_history[(edge_now - CREDIT_EDGES) % HISTORY][sub],
                         edge_now - CREDIT_EDGES));
      end
    endtask

    task read_result();
      int sub;
      int place;
      test_t wanted;
      if (bus.rsp_valid !== 1'b1)
        return;
      quiet_edges = 0;
      if ($isunknown({bus.rsp_hit, bus.rsp_tag})) begin
        fail($sformatf("unknown result: hit %b tag %h", bus.rsp_hit, bus.rsp_tag));
        return;
      end
      sub = tag_owner[bus.rsp_tag];
      if (sub < 0) begin
        fail($sformatf("result with tag %h, which no unanswered test carries", bus.rsp_tag));
        return;
      end

      place = 0;
      while (waiting[sub][place].tag != bus.rsp_tag)
        place++;
      wanted = waiting[sub][place];
      if (place != 0)
        fail($sformatf("sub-bank %0d result out of order: tag %h before tag %h", sub,
                       bus.rsp_tag, waiting[sub][0].tag));
      if (bus.rsp_hit != wanted.hit)
        fail($sformatf("sub-bank %0d word %0d tag %h: hit %b, expected %b (test sent at edge %0d)",
                       sub, wanted.word, wanted.tag, bus.rsp_hit, wanted.hit, wanted.edge_sent));
      if (edge_now - wanted.edge_sent != RESULT_EDGES)
        fail($sformatf("tag %h returned %0d edges after its request, not %0d", wanted.tag,
                       edge_now - wanted.edge_sent, RESULT_EDGES));

      waiting[sub].delete(place);
      tag_owner[bus.rsp_tag] = -1;
      results++;
    endtask

    // A test without its result when it is due counts as answered, so that one lost result
    // is reported once.
    task check_missing();
      for (int sub = 0; sub < SUBS; sub++)
        while (waiting[sub].size() > 0 && edge_now - waiting[sub][0].edge_sent >= RESULT_EDGES) begin
          fail($sformatf("sub-bank %0d tag %h: no result %0d edges after its request", sub,
                         waiting[sub][0].tag, RESULT_EDGES));
          tag_owner[waiting[sub][0].tag] = -1;
          void'(waiting[sub].pop_front());
          results++;
        end
    endtask

    // idle at edge k reflects the cycle before it. A request sent at edge e is held until the
    // cycle before its credit is seen, a set that issued until its write, and a test until its
    // result has left the port.
    task check_idle(bit writing);
      bit busy;
      bit empty;
      longint previous;
      longint earlier;
      previous = (edge_now - 1) % HISTORY;
      earlier = (edge_now - 2) % HISTORY;
      busy = 1'b0;
      empty = 1'b1;
      for (int sub = 0; sub < SUBS; sub++) begin
        if (sent_history[previous][sub] > returned[sub])
          busy = 1'b1;
        if (sent_history[previous][sub] != returned_history[previous][sub])
          empty = 1'b0;
      end
      if (writing || tests_history[previous] > results_history[earlier])
        busy = 1'b1;
      if (tests_history[previous] != results_history[earlier])
        empty = 1'b0;
      if (edge_now > clear_edge && edge_now <= clear_edge + CLEAR_EDGES + 1)
        busy = 1'b1;
      if (edge_now - 1 >= clear_edge && edge_now - 1 <= clear_edge + CLEAR_EDGES)
        empty = 1'b0;

      if (busy && bus.idle !== 1'b0)
        fail($sformatf("idle %b with work in the partition (clear captured at edge %0d)",
                       bus.idle, clear_edge));
      if (empty && bus.idle !== 1'b1)
        fail($sformatf("idle %b with nothing held in the cycle before", bus.idle));
    endtask

    task check_in_reset();
      if (bus.idle !== 1'b1)
        fail($sformatf("idle %b during reset", bus.idle));
      if (bus.rsp_valid !== 1'b0 || bus.crd_return !== '0)
        fail($sformatf("rsp_valid %b crd_return %h during reset", bus.rsp_valid,
                       bus.crd_return));
    endtask

    // CYCLE
    // Inputs change shortly after the rising edge, as a top register would drive them, and
    // outputs are read there. Driven at the falling edge, the first request after an idle
    // cycle was taken with the fields of the cycle before in Verilator, though not in the
    // four-state simulator. Only a rising edge counts, because from a random or all-ones start
    // the interface's copy of the clock falls at time 0.
    task cycle();
      longint now;
      bit outputs_read;
      bit writing;
      @(posedge bus.clk);
      #(DRIVE_DELAY);
      edge_now++;
      now = edge_now % HISTORY;
      for (int sub = 0; sub < SUBS; sub++)
        sent_history[now][sub] = sent[sub];
      tests_history[now] = tests_sent;
      writing = 1'b0;
      foreach (write_slot[sub])
        writing |= write_slot[sub].valid;
      step_pipeline();

      outputs_read = edge_now >= reset_edge + RESET_GRACE && rst_sampled;
      if (edge_now < reset_edge + RESET_GRACE)
        ;
      else if (!rst_sampled)
        check_in_reset();
      else begin
        if ($isunknown({bus.rsp_valid, bus.crd_return, bus.idle}))
          fail($sformatf("unknown output: rsp_valid %b crd_return %h idle %b", bus.rsp_valid,
                         bus.crd_return, bus.idle));
        read_credits();
        read_result();
        check_missing();
        check_idle(writing);
      end
      for (int sub = 0; sub < SUBS; sub++)
        returned_history[now][sub] = returned[sub];
      results_history[now] = results;
      idle_now = bus.idle === 1'b1;

      // A sub-bank seen empty has written every set sent to it.
      for (int sub = 0; sub < SUBS; sub++)
        if (touched[sub] && returned[sub] == sent[sub]) begin
          epoch[sub]++;
          touched[sub] = 1'b0;
        end

      if (clearing && edge_now > clear_edge) begin
        if (!idle_now)
          clear_seen_low = 1'b1;
        else if (clear_seen_low)
          clearing = 1'b0;
      end

      // A request of the other kind than the last may go from here.
      if (outputs_read && idle_now && !clearing && !work_out())
        drained = 1'b1;

      // WATCHDOG
      quiet_edges++;
      if (!rst_sampled || !(work_out() || plan.size() > 0))
        quiet_edges = 0;
      if (quiet_edges > QUIET_LIMIT) begin
        fail($sformatf("no progress for %0d edges: %0d requests planned, %0d tests unanswered, credits %s, clearing %b",
                       quiet_edges, plan.size(), tests_sent - results, credit_text(), clearing));
        finish_bench();
      end
      if (edge_now > EDGE_LIMIT) begin
        fail($sformatf("run exceeded %0d edges", EDGE_LIMIT));
        finish_bench();
      end

      drive();
    endtask

    function bit work_out();
      for (int sub = 0; sub < SUBS; sub++)
        if (returned[sub] != sent[sub])
          return 1'b1;
      return tests_sent != results || clearing || clear_next;
    endfunction

    function string credit_text();
      string text;
      text = "";
      for (int sub = 0; sub < SUBS; sub++)
        text = {text, $sformatf("%0d", credits[sub])};
      return text;
    endfunction

    // DRIVE
    task drive();
      bit rst_next;
      int pick;

      rst_next = reset_edges_left == 0;
      if (reset_edges_left > 0)
        reset_edges_left--;
      if (!rst_next) begin
        if (low_edges == 0)
          reset_edge = edge_now + 1;
        low_edges++;
      end
      else if (low_edges > 0) begin
        low_edges = 0;
        first_request_edge = edge_now + 2;
      end

      bus.rst_n = rst_next;
      bus.clear = 1'b0;
      bus.req_valid = 1'b0;
      bus.req_op = {1'b0, random64() % 2 == 0};
      bus.req_sub = SUB_W'(random64());
      bus.req_word = WORD_W'(random64());
      bus.req_data = random64();
      bus.req_tag = TAG_W'(random64());

      if (!rst_next || edge_now + 1 < first_request_edge) begin
        if (!rst_next) begin
          bus.req_valid = chance(70);
          reset_state();
        end
      end
      else if (clear_next) begin
        bus.clear = 1'b1;
        clear_next = 1'b0;
        clear_edge = edge_now + 1;
        clearing = 1'b1;
        clear_seen_low = 1'b0;
        quiet_edges = 0;
        foreach (words[sub, word]) begin
          words[sub][word] = '0;
          known[sub][word] = 1'b1;
          is_watched[sub][word] = 1'b0;
        end
        watched.delete();
      end
      else if (!clearing || !contract_kept) begin
        pick = choose();
        if (pick >= 0) begin
          send(plan[pick]);
          plan.delete(pick);
        end
      end
      rst_sampled = rst_next;
    endtask

    function bit can_send(request_t request);
      if (!contract_kept)
        return 1'b1;
      return credits[request.sub] > 0 && (!kind_known || request.test == last_test || drained);
    endfunction

    // In order, only the head may go, after its gap. Otherwise the first request that can go,
    // keeping the order within each sub-bank.
    function int choose();
      bit blocked [SUBS];
      int limit;
      if (plan.size() == 0)
        return -1;
      if (in_order) begin
        if (plan[0].gap > 0) begin
          plan[0].gap--;
          return -1;
        end
        return can_send(plan[0]) ? 0 : -1;
      end
      foreach (blocked[sub])
        blocked[sub] = 1'b0;
      limit = plan.size() < WINDOW ? plan.size() : WINDOW;
      for (int index = 0; index < limit; index++) begin
        if (blocked[plan[index].sub])
          continue;
        if (can_send(plan[index]))
          return index;
        blocked[plan[index].sub] = 1'b1;
      end
      return -1;
    endfunction

    task send(request_t request);
      int sub;
      int word;
      sub = int'(request.sub);
      word = int'(request.word);
      bus.req_valid = 1'b1;
      bus.req_op = request.test ? OP_TEST : OP_SET;
      bus.req_sub = request.sub;
      bus.req_word = request.word;
      bus.req_data = request.data;
      if (credits[sub] == 1) begin
        full_credit_sends++;
        full_seen[sub] = 1'b1;
      end
      credits[sub]--;
      sent[sub]++;
      requests_sent++;
      port_next = '{valid: 1'b1, test: request.test, sub: request.sub, word: request.word};
      quiet_edges = 0;
      kind_known = 1'b1;
      last_test = request.test;
      drained = 1'b0;

      if (request.test) begin
        test_t entry;
        logic [TAG_W-1:0] tag;
        if (!known[sub][word] && (request.data & ~words[sub][word]) != '0)
          fail($sformatf("bench: test of sub-bank %0d word %0d has no defined outcome", sub,
                         word));
        tag = TAG_W'(random64());
        while (tag_owner[tag] >= 0)
          tag++;
        entry.tag = tag;
        entry.hit = (words[sub][word] & request.data) == request.data;
        entry.word = request.word;
        entry.edge_sent = 32'(edge_now + 1);
        waiting[sub].push_back(entry);
        tag_owner[tag] = sub;
        tests_sent++;
        bus.req_tag = tag;
      end
      else begin
        if (!is_watched[sub][word])
          watched.push_back(sub * WORDS + word);
        is_watched[sub][word] = 1'b1;
        words[sub][word] |= request.data;
        set_epoch[sub][word] = epoch[sub];
        touched[sub] = 1'b1;
      end
    endtask

    // SEQUENCE HELPERS
    task add(bit test, int sub, int word, logic [63:0] data, int gap = 0);
      request_t request;
      request.test = test;
      request.sub = SUB_W'(sub);
      request.word = WORD_W'(word);
      request.data = data;
      request.gap = 8'(gap);
      plan.push_back(request);
    endtask

    task cycles(int count);
      repeat (count)
        cycle();
    endtask

    task flush();
      while (plan.size() > 0)
        cycle();
    endtask

    // Every request sent, every credit home, every result taken and idle high.
    task settle();
      flush();
      while (work_out() || !idle_now)
        cycle();
    endtask

    task start_clear();
      settle();
      clear_next = 1'b1;
    endtask

    task clear_filter();
      start_clear();
      settle();
    endtask

    // Returns when the next drive falls on the first edge that may carry a request.
    task reset_unit(int edges);
      reset_edges_left = edges;
      cycle();
      while (reset_edges_left > 0 || low_edges > 0 || edge_now + 2 < first_request_edge)
        cycle();
    endtask

    // The head of the plan must go at the first edge after a reset that takes requests.
    task send_first();
      longint count;
      count = requests_sent;
      cycle();
      if (requests_sent != count + 1 || edge_now + 1 != first_request_edge)
        fail("bench: no request at the first edge after the reset");
    endtask

    // Distinct words of one sub-bank.
    function void pick_words(int count, ref int list [$]);
      list.delete();
      while (list.size() < count) begin
        int word;
        bit seen;
        word = random_below(WORDS);
        seen = 1'b0;
        foreach (list[index])
          if (list[index] == word)
            seen = 1'b1;
        if (!seen)
          list.push_back(word);
      end
    endfunction

    // Tests that read a settled word back: all its bits together, part of them, and zero bits
    // alone, which hit if a bit was set in error. A negative count probes every zero bit.
    task probe_word(int sub, int word, int zero_probes = 2);
      logic [63:0] value;
      value = words[sub][word];
      if (value != '0)
        add(1'b1, sub, word, value);
      if (value != '0)
        add(1'b1, sub, word, part_of(value));
      if (!known[sub][word])
        return;
      if (zero_probes < 0) begin
        for (int bit_index = 0; bit_index < 64; bit_index++)
          if (!value[bit_index])
            add(1'b1, sub, word, 64'd1 << bit_index);
        return;
      end
      for (int count = 0; count < zero_probes && value != '1; count++) begin
        logic [63:0] mask;
        mask = random_bits(1);
        while ((mask & value) != '0)
          mask = {mask[62:0], mask[63]};
        add(1'b1, sub, word, mask);
      end
      if (value != '1 && value != '0)
        add(1'b1, sub, word, part_of(value) | (random_bits(1) & ~value) | random_bits(1));
    endtask

    task probe_watched(int zero_probes = 2);
      int list [$];
      settle();
      list = watched;
      foreach (list[index])
        probe_word(list[index] / WORDS, list[index] % WORDS, zero_probes);
      settle();
    endtask

    // A burst to one sub-bank: sets to distinct words, then tests, some of words with a set
    // still in flight and some of words without one, followed by a set to such a word.
    task burst(int sub, int sets, int tests);
      int list [$];
      logic [63:0] planned [$];
      pick_words(sets + 2, list);
      for (int index = 0; index < sets + 2; index++)
        planned.push_back(words[sub][list[index]]);
      for (int index = 0; index < sets; index++) begin
        logic [63:0] data;
        data = random_data();
        planned[index] |= data;
        add(1'b0, sub, list[index], data);
      end
      for (int index = 0; index < tests; index++) begin
        int pick;
        pick = random_below(sets + 2);
        if (chance(60) && planned[pick] != '0)
          add(1'b1, sub, list[pick], part_of(planned[pick]));
        else
          add(1'b1, sub, list[pick], random_data());
        if (pick >= sets && chance(30)) begin
          logic [63:0] data;
          data = random_data();
          planned[pick] |= data;
          add(1'b0, sub, list[pick], data);
        end
      end
    endtask

    // WORKLOAD
    // The heaviest load that the top puts on one partition is a request in every cycle to
    // sub-bank n % 8 at cycle n, from spread build and probe beats and from the merge of a
    // whole filter in address order. Phases are separated by a drain, as a mode packet does.
    task stream(string name, output real start_ns, output real end_ns);
      longint first_sent;
      longint first_edge;
      real rate;
      first_sent = requests_sent;
      first_edge = -1;
      start_ns = 0.0;
      while (plan.size() > 0) begin
        cycle();
        if (first_edge < 0 && requests_sent > first_sent) begin
          first_edge = edge_now;
          start_ns = $realtime;
        end
      end
      end_ns = $realtime;
      rate = real'(requests_sent - first_sent) / real'(edge_now - first_edge + 1);
      $display("FIGURE %s_requests_per_cycle %.2f", name, rate);
      if (rate < 0.995)
        fail($sformatf("%s: %.3f requests per cycle, wanted 1.00", name, rate));
    endtask

    task run_workload();
      localparam int BUILD_SETS = 2400;
      localparam int PROBE_TESTS = 2400;
      int          built_word [SUBS][$];
      logic [63:0] built_mask [SUBS][$];
      real         activity_start;
      real         activity_end;
      real         phase_start;

      in_order = 1'b1;

      // build
      for (int index = 0; index < BUILD_SETS; index++) begin
        int sub;
        int word;
        logic [63:0] mask;
        sub = index % SUBS;
        word = random_below(WORDS);
        mask = random_bits(8);
        built_word[sub].push_back(word);
        built_mask[sub].push_back(mask);
        add(1'b0, sub, word, mask);
      end
      stream("build", activity_start, activity_end);
      settle();

      // merge
      for (int index = 0; index < SUBS * WORDS; index++)
        add(1'b0, index % SUBS, index / SUBS, random64() & random64() & random64());
      stream("merge", phase_start, activity_end);
      settle();

      // probe, half of it on built keys
      for (int index = 0; index < PROBE_TESTS; index++) begin
        int sub;
        int pick;
        sub = index % SUBS;
        pick = random_below(built_word[sub].size());
        if (chance(50))
          add(1'b1, sub, built_word[sub][pick], built_mask[sub][pick]);
        else
          add(1'b1, sub, random_below(WORDS), random_bits(8));
      end
      stream("probe", phase_start, activity_end);
      settle();
      $display("FIGURE activity_start_ns %.1f", activity_start);
      $display("FIGURE activity_end_ns %.1f", activity_end);
    endtask

    // QUEUES
    // Each burst holds sets and then tests of their words. The bench waits for a drain at every
    // change of kind, so tests find their sub-banks empty.
    task run_queues();
      int leads [4] = '{5, 3, 1, 0};
      in_order = 1'b0;

      // one sub-bank at a time
      for (int sub = 0; sub < SUBS; sub++)
        for (int variant = 0; variant < 4; variant++) begin
          burst(sub, 1 + (sub + variant) % 5, 4 + variant * 3);
          settle();
          probe_watched();
        end

      // bursts to all eight sub-banks back to back, with 5, 3, 1 and 0 sets ahead
      for (int round = 0; round < 8; round++) begin
        for (int index = 0; index < SUBS; index++) begin
          int sub;
          sub = (index + round) % SUBS;
          burst(sub, leads[(index + round / 2) % 4], 6 + random_below(6));
        end
        if (round % 2 == 1)
          probe_watched();
      end

      // A set in every cycle to distinct words of one sub-bank runs out of credits, since the
      // sub-bank writes one word per two cycles. A test in every cycle follows, spread over that
      // sub-bank and the next two, and the first test goes at the first edge after the drain.
      in_order = 1'b1;
      for (int first = 0; first < SUBS; first++) begin
        int list [$];
        logic [63:0] planned [$];
        pick_words(2 * QUEUE_DEPTH + 2, list);
        foreach (list[index]) begin
          planned.push_back(words[first][list[index]] | random_data());
          add(1'b0, first, list[index], planned[index]);
        end
        for (int count = 0; count < 3 * list.size(); count++) begin
          int sub;
          int word;
          sub = (first + count % 3) % SUBS;
          if (sub == first) begin
            word = list[count / 3];
            add(1'b1, sub, word, chance(50) ? part_of(planned[count / 3]) : random_bits(2));
          end
          else begin
            word = random_below(WORDS);
            add(1'b1, sub, word, chance(50) ? part_of(words[sub][word]) : random_bits(2));
          end
        end
        settle();
      end

      // Tests of two sub-banks in alternate cycles, for every ordered pair, so that every hit
      // register empties while another takes a result.
      for (int one = 0; one < SUBS; one++)
        for (int other = 0; other < SUBS; other++) begin
          if (other == one)
            continue;
          for (int count = 0; count < 4; count++) begin
            int sub;
            int word;
            sub = count % 2 == 0 ? one : other;
            word = random_below(WORDS);
            add(1'b1, sub, word, chance(50) ? part_of(words[sub][word]) : random_bits(1));
          end
        end
      settle();
      in_order = 1'b0;

      // sets, then tests of the same words, in every sub-bank at once
      for (int round = 0; round < 4; round++) begin
        int list [$];
        for (int sub = 0; sub < SUBS; sub++) begin
          pick_words(2, list);
          for (int count = 0; count < 3; count++)
            add(1'b0, sub, list[count % 2], random_data());
          for (int count = 0; count < 10; count++)
            add(1'b1, sub, list[count % 2], chance(50) ? part_of(words[sub][list[count % 2]])
                                                          : random_data());
        end
        probe_watched(1);
      end
      clear_filter();
      foreach (full_seen[sub])
        if (!full_seen[sub])
          fail($sformatf("sub-bank %0d never had all %0d credits out", sub, QUEUE_DEPTH));
    endtask

    // MERGES
    // Sets to one word meet the first set in the queue, as it issues and in its pending write.
    task run_merges();
      in_order = 1'b1;
      for (int sub = 0; sub < SUBS; sub++) begin
        for (int ahead = 0; ahead < 4; ahead++)
          for (int gap = 0; gap < 6; gap++) begin
            int list [$];
            logic [63:0] total;
            pick_words(4, list);
            for (int index = 0; index < ahead; index++)
              add(1'b0, sub, list[index + 1], random_data());
            total = random_data();
            add(1'b0, sub, list[0], total);
            begin
              logic [63:0] data;
              data = random_data();
              total |= data;
              add(1'b0, sub, list[0], data, gap);
              if (gap % 2 == 0) begin
                data = random_data();
                total |= data;
                add(1'b0, sub, list[0], data, random_below(3));
              end
            end
            if (chance(50))
              add(1'b1, sub, list[0], total | words[sub][list[0]]);
            settle();
            probe_word(sub, list[0], -1);
            if (ahead > 0)
              probe_word(sub, list[1], 1);
          end

        // the review case: X, then K1 and K2 to one word, K2 as K1 issues or a cycle later
        for (int ahead = 0; ahead < 4; ahead++)
          for (int late = 0; late < 2; late++) begin
            int list [$];
            pick_words(ahead + 2, list);
            for (int index = 0; index < ahead; index++)
              add(1'b0, sub, list[index + 2], random_data());
            add(1'b0, sub, list[1], random_data());
            add(1'b0, sub, list[0], random_bits(4));
            add(1'b0, sub, list[0], random_bits(4), late);
            settle();
            probe_word(sub, list[0], 4);
            probe_word(sub, list[1], 1);
          end

        // sets in every cycle to one word behind sets to others, which retire at once
        for (int ahead = 0; ahead < 4; ahead++) begin
          int list [$];
          pick_words(ahead + 1, list);
          for (int index = 1; index <= ahead; index++)
            add(1'b0, sub, list[index], random_data());
          for (int count = 0; count < 2 * QUEUE_DEPTH + 2; count++)
            add(1'b0, sub, list[0], random_bits(2));
          settle();
          probe_word(sub, list[0], -1);
        end

        // sets in every cycle to two and three words
        for (int spread = 2; spread <= 3; spread++) begin
          int list [$];
          pick_words(spread, list);
          for (int count = 0; count < 2 * QUEUE_DEPTH + 2; count++)
            add(1'b0, sub, list[count % spread], random_bits(2));
          add(1'b1, sub, list[0], words[sub][list[0]] | random_bits(1));
          settle();
          foreach (list[index])
            probe_word(sub, list[index], 3);
        end
        settle();
      end

      // tests and sets in turn, each after a drain
      in_order = 1'b0;
      for (int round = 0; round < 40; round++) begin
        int sub;
        int list [$];
        sub = random_below(SUBS);
        pick_words(2, list);
        for (int count = 0; count < 4; count++)
          add(1'b0, sub, list[random_below(2)], random_data());
        settle();
        for (int count = 0; count < 3; count++) begin
          add(1'b1, sub, list[count % 2], part_of(words[sub][list[count % 2]]));
          add(1'b0, sub, list[count % 2], random_data());
        end
        settle();
        probe_word(sub, list[0]);
        probe_word(sub, list[1]);
      end
      if (double_credits == 0)
        fail("no cycle returned two credits of one sub-bank");
      clear_filter();
    endtask

    // CLEAR
    task fill(int per_sub);
      in_order = 1'b0;
      for (int sub = 0; sub < SUBS; sub++) begin
        add(1'b0, sub, 0, random_data());
        add(1'b0, sub, WORDS - 1, random_data());
        for (int count = 0; count < per_sub; count++)
          add(1'b0, sub, random_below(WORDS), random_data());
      end
      settle();
    endtask

    task run_clear();
      int list [$];
      logic [63:0] old_values [$];

      // a clear on an idle partition, then tests of every word set before it
      fill(12);
      probe_watched(1);
      list = watched;
      foreach (list[index])
        old_values.push_back(words[list[index] / WORDS][list[index] % WORDS]);
      clear_filter();
      foreach (list[index]) begin
        add(1'b1, list[index] / WORDS, list[index] % WORDS, old_values[index]);
        add(1'b1, list[index] / WORDS, list[index] % WORDS, '0);
      end
      settle();

      // sets and tests from the first cycle after idle rises
      start_clear();
      for (int sub = 0; sub < SUBS; sub++) begin
        logic [63:0] data;
        data = random_data();
        add(1'b0, sub, WORDS - 1, data);
        add(1'b1, sub, WORDS - 1, data);
        add(1'b1, sub, 0, random_bits(1));
      end
      settle();
      probe_watched();

      // two clears back to back, the second as soon as idle rises
      fill(4);
      start_clear();
      cycle();
      while (clearing)
        cycle();
      clear_next = 1'b1;
      settle();
      foreach (list[index])
        add(1'b1, list[index] / WORDS, list[index] % WORDS, random_bits(1));
      settle();

      // mixed traffic after the clear, then a last clear
      for (int round = 0; round < 6; round++)
        burst(random_below(SUBS), 1 + random_below(4), 4 + random_below(6));
      probe_watched();
      clear_filter();
      for (int sub = 0; sub < SUBS; sub++)
        for (int count = 0; count < 4; count++)
          add(1'b1, sub, random_below(WORDS), random_bits(1 + random_below(3)));
      settle();
    endtask

    // RESET
    task run_reset();
      int list [$];

      // a reset with nothing in flight keeps the words, and requests offered during it are not
      // taken
      for (int pulse = 1; pulse <= 4; pulse += 3) begin
        fill(6);
        probe_watched(1);
        list = watched;
        reset_unit(pulse);
        add(1'b1, list[0] / WORDS, list[0] % WORDS, words[list[0] / WORDS][list[0] % WORDS]);
        send_first();
        foreach (list[index])
          probe_word(list[index] / WORDS, list[index] % WORDS, 3);
        settle();
      end

      // reset in mid-traffic, then a set at the first edge allowed and a test of it
      for (int pulse = 2; pulse <= 5; pulse += 3) begin
        for (int sub = 0; sub < SUBS; sub++)
          burst(sub, 1 + random_below(5), 6 + random_below(6));
        cycles(40 + random_below(20));
        if (plan.size() == 0)
          fail("bench: traffic ended before the reset");
        reset_unit(pulse);
        begin
          logic [63:0] data;
          int sub;
          int word;
          sub = random_below(SUBS);
          word = random_below(WORDS);
          data = random_data();
          add(1'b0, sub, word, data);
          add(1'b1, sub, word, data);
        end
        send_first();
        settle();
        clear_filter();
        for (int sub = 0; sub < SUBS; sub++)
          burst(sub, 2, 4);
        probe_watched();
      end

      // a reset in the middle of a clear stops it, so idle stays high after the reset
      fill(4);
      start_clear();
      cycles(120);
      if (!clearing)
        fail("bench: clear ended before the reset");
      reset_unit(3);
      cycles(8);
      clear_next = 1'b1;
      settle();
      for (int sub = 0; sub < SUBS; sub++) begin
        add(1'b1, sub, 0, random_bits(1));
        add(1'b1, sub, WORDS - 1, random_bits(1));
      end
      settle();
      // a clear at the first edge after a reset
      reset_unit(2);
      clear_next = 1'b1;
      cycle();
      if (clear_edge != first_request_edge)
        fail("bench: no clear at the first edge after the reset");
      settle();
      for (int sub = 0; sub < SUBS; sub++)
        burst(sub, 2, 3);
      probe_watched();
    endtask

    // RANDOM
    task run_random();
      int pool [SUBS][$];
      foreach (pool[sub])
        pick_words(4, pool[sub]);

      for (int step = 0; step < 150; step++) begin
        int choice;
        choice = random_below(100);
        in_order = chance(30);
        if (choice < 60) begin
          int count;
          count = chance(30) ? SUBS : 1 + random_below(3);
          for (int index = 0; index < count; index++) begin
            int sub;
            sub = random_below(SUBS);
            for (int item = 0; item < 2 + random_below(10); item++) begin
              int word;
              word = chance(70) ? pool[sub][random_below(4)] : random_below(WORDS);
              if (chance(45))
                add(1'b0, sub, word, random_data(), in_order && chance(20) ? random_below(4) : 0);
              else if (chance(60))
                add(1'b1, sub, word, part_of(words[sub][word]));
              else
                add(1'b1, sub, word, chance(5) ? '0 : random_data());
            end
          end
        end
        else if (choice < 75)
          probe_watched(1);
        else if (choice < 80)
          clear_filter();
        else if (choice < 83) begin
          settle();
          reset_unit(1 + random_below(4));
        end
        else
          cycles(random_below(12));
        while (plan.size() > 48)
          cycle();
      end
      probe_watched();
    endtask

    // CONTRACT CASES
    // Each case breaks one rule of the port contract on a settled partition. The checker on the
    // partition ports must stop the run, so a case that reaches its end has failed.
    task run_contract();
      int list [$];
      contract_kept = 1'b0;
      in_order = 1'b1;
      pick_words(2 * QUEUE_DEPTH + 2, list);
      case (test_name)
        "contract_test_behind_set": begin
          add(1'b0, 2, list[0], random_data());
          add(1'b0, 2, list[1], random_data());
          add(1'b1, 2, list[2], random_bits(1));
        end
        "contract_test_into_write": begin
          add(1'b0, 2, list[0], random_data());
          add(1'b1, 2, list[1], random_bits(1));
        end
        // In a partition that queued the test behind the set, its result and that of the test
        // to sub-bank 5 would both be due at the result port in one cycle.
        "contract_results_together": begin
          add(1'b0, 2, list[0], random_data());
          add(1'b1, 2, list[1], random_bits(1));
          add(1'b1, 5, list[1], random_bits(1));
        end
        "contract_set_after_test": begin
          add(1'b1, 2, list[0], random_bits(1));
          add(1'b0, 5, list[1], random_data());
        end
        "contract_clear_busy": begin
          add(1'b0, 2, list[0], random_data());
          flush();
          clear_next = 1'b1;
        end
        "contract_request_in_clear": begin
          start_clear();
          add(1'b0, 2, list[0], random_data());
        end
        "contract_credit_overflow":
          foreach (list[index])
            add(1'b0, 2, list[index], random_data());
        // a request with random fields at the second edge of a reset and at the first edge after it
        "contract_request_in_reset": begin
          reset_edges_left = 4;
          for (int count = 0; count < 5; count++) begin
            cycle();
            if (count == 1 || count == 4)
              bus.req_valid = 1'b1;
          end
        end
      endcase
      flush();
      cycles(4 * RESULT_EDGES);
      fail("bench: the order outside the port contract was not reported");
      finish_bench();
    endtask

    // MAIN
    task run();
      int seed_value;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "queues";
      if (!$value$plusargs("seed=%d", seed_value))
        seed_value = 1;
      random_state = 64'(seed_value) ^ {32'hBA4C_0000, 32'(test_name.len())};
      for (int index = 0; index < test_name.len(); index++)
        random_state = random_state * 64'd31 + 64'(test_name[index]);
      $display("%s: seed %0d, QUEUE_DEPTH %0d", test_name, seed_value, QUEUE_DEPTH);

      // the filter is unknown after power-up until the first clear
      reset_unit(8);
      clear_next = 1'b1;
      settle();

      case (test_name)
        "workload": run_workload();
        "queues": run_queues();
        "merges": run_merges();
        "clear": run_clear();
        "reset": run_reset();
        "random": run_random();
        "contract_test_behind_set", "contract_test_into_write", "contract_results_together",
        "contract_set_after_test", "contract_clear_busy", "contract_request_in_clear",
        "contract_credit_overflow", "contract_request_in_reset": run_contract();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      settle();
      cycles(32);
      for (int sub = 0; sub < SUBS; sub++)
        if (credits[sub] != QUEUE_DEPTH)
          fail($sformatf("sub-bank %0d holds %0d credits at the end, not %0d", sub,
                         credits[sub], QUEUE_DEPTH));
      finish_bench();
    endtask

  endclass

  initial begin
    bench test_bench;
    test_bench = new(bus);
    test_bench.run();
  end

endmodule
