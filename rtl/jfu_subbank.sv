// Filter sub-bank with its request queue, same-word merge, read-modify-write and mask test.
module jfu_subbank
  import jfu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              load,          // port register holds a request for this sub-bank
  input  logic              load_test,
  input  logic [WORD_W-1:0] load_word,
  input  logic [63:0]       load_data,
  input  logic [TAG_W-1:0]  load_tag,

  input  logic              clearing,
  input  logic [WORD_W-1:0] clear_word,

  output logic              hit_valid,
  output logic              hit,
  output logic [TAG_W-1:0]  hit_tag,

  output logic [1:0]        retired,       // requests retired at the last edge, by issue or merge
  output logic              busy
);

  // INPUT REGISTER
  logic              arrival_valid;
  logic              arrival_test;
  logic [WORD_W-1:0] arrival_word;
  logic [63:0]       arrival_data;
  logic [TAG_W-1:0]  arrival_tag;
  logic              arrival_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      arrival_valid <= 1'b0;
    else
      arrival_valid <= load;
  end

  jfu_clock_gate u_arrival_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_test <= load_test;
    arrival_word <= load_word;
    arrival_data <= load_data;
    arrival_tag <= load_tag;
  end

  // QUEUE STATE
  // The queue holds sets only. Under the port contract a test always finds the
  // queue empty and the SRAM free, and issues from the input register.
  logic [QUEUE_DEPTH-1:0]             entry_valid;
  logic [QUEUE_DEPTH-1:0][WORD_W-1:0] entry_word;
  logic [QUEUE_DEPTH-1:0][63:0]       entry_data;
  logic [QUEUE_DEPTH-1:0]             head;          // one-hot
  logic [QUEUE_DEPTH-1:0]             tail;          // one-hot

  // PENDING ACCESS STATE
  logic              pending_write;        // set read at the last edge, written at the next
  logic              pending_test;         // test read at the last edge
  logic [WORD_W-1:0] pending_word;
  logic [63:0]       pending_mask;
  logic [TAG_W-1:0]  pending_tag;

  // QUEUE HEAD
  // Valid entries always run from the head, so head_valid is taken as the OR
  // of the valid bits to keep the head multiplexer out of the issue decision.
  logic              head_valid;
  logic [WORD_W-1:0] head_word;
  logic [63:0]       head_data;

  assign head_valid = |entry_valid;

  always_comb begin
    head_word = '0;
    head_data = '0;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      head_word = head_word | (head[index] ? entry_word[index] : '0);
      head_data = head_data | (head[index] ? entry_data[index] : '0);
    end
  end

  // ISSUE SELECTION
  logic              candidate_valid;
  logic              candidate_test;
  logic [WORD_W-1:0] candidate_word;
  logic [63:0]       candidate_data;
  logic              memory_free;
  logic              issue;
  logic              issue_arrival;
  logic              dequeue;

  assign candidate_valid = head_valid || arrival_valid;
  assign candidate_test = !head_valid && arrival_test;
  assign candidate_word = head_valid ? head_word : arrival_word;
  assign candidate_data = head_valid ? head_data : arrival_data;

  // A clear runs only while the partition is idle, so it never has to hold
  // back an issue. It takes the memory port below by priority.
  assign memory_free = !pending_write;

  assign issue = memory_free && candidate_valid;
  assign issue_arrival = issue && !head_valid;
  assign dequeue = issue && head_valid;

  // SAME-WORD MERGE
  logic                   arrival_set;
  logic [QUEUE_DEPTH-1:0] match_entry;
  logic                   match_pending;
  logic                   match_issue;
  logic                   merged;
  logic                   enqueue;

  assign arrival_set = arrival_valid && !arrival_test;

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : entry_match
    assign match_entry[index] = arrival_set && entry_valid[index] && entry_word[index] == arrival_word;
  end

  assign match_pending = arrival_set && pending_write && pending_word == arrival_word;
  assign match_issue = |(head & match_entry);
  assign merged = match_pending || (|match_entry);

  // A test that cannot issue as it arrives lies outside the port contract. It is
  // dropped rather than queued, so that it never writes its mask as a set.
  assign enqueue = arrival_set && !merged && !issue_arrival;

  // QUEUE ENTRIES
  logic [QUEUE_DEPTH-1:0] entry_load;

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : queue_entry
    logic              entry_clk;
    logic [WORD_W-1:0] stored_word;
    logic [63:0]       stored_data;

    assign entry_load[index] = (enqueue && tail[index]) || match_entry[index];

    jfu_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load[index]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_word <= arrival_word;
      stored_data <= arrival_data | (match_entry[index] ? stored_data : '0);
    end

    assign entry_word[index] = stored_word;
    assign entry_data[index] = stored_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head <= QUEUE_DEPTH'(1);
      tail <= QUEUE_DEPTH'(1);
    end
    else begin
      entry_valid <= (entry_valid & ~(dequeue ? head : '0)) | (enqueue ? tail : '0);
      if (dequeue)
        head <= {head[QUEUE_DEPTH-2:0], head[QUEUE_DEPTH-1]};
      if (enqueue)
        tail <= {tail[QUEUE_DEPTH-2:0], tail[QUEUE_DEPTH-1]};
    end
  end

  // PENDING ACCESS
  logic pending_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write <= 1'b0;
      pending_test <= 1'b0;
    end
    else begin
      pending_write <= issue && !candidate_test;
      pending_test <= issue && candidate_test;
    end
  end

  jfu_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_word <= candidate_word;
    pending_mask <= candidate_data | (match_issue ? arrival_data : '0);
    pending_tag <= arrival_tag;
  end

  // MEMORY
  logic              memory_ce;
  logic              memory_we;
  logic [WORD_W-1:0] memory_addr;
  logic [63:0]       memory_wdata;
  logic [63:0]       memory_rdata;
  logic [63:0]       write_mask;
  logic              memory_clock_enable;

  // The clock enable is the same set of cycles as memory_ce, written from registers alone, so
  // that the gate's enable never waits on the issue decision.
  assign memory_clock_enable = clearing || pending_write || arrival_valid || head_valid;
  assign memory_ce = clearing || pending_write || issue;
  assign memory_we = clearing || pending_write;
  assign memory_addr = clearing ? clear_word : (pending_write ? pending_word : candidate_word);

  // Merge loop. Only the OR and the registered write qualifier lie between
  // rdata and wdata, and a clear writes zero through the qualifier. Hold
  // delay for wdata belongs on write_mask and pending_write, never after
  // the gate.
  assign write_mask = pending_mask | (match_pending ? arrival_data : '0);
  assign memory_wdata = (memory_rdata | write_mask) & {64{pending_write}};

  jfu_sram u_sram (
    .clk          (clk),
    .clock_enable (memory_clock_enable),
    .scan_en      (scan_en),
    .ce           (memory_ce),
    .we           (memory_we),
    .addr         (memory_addr),
    .wdata        (memory_wdata),
    .rdata        (memory_rdata)
  );

  // HIT REGISTER
  // Results never wait, because at most one result per cycle is due in the
  // partition. The register is zero when it holds no result, so the result
  // arbiter is an OR.
  logic result_valid;
  logic result_hit;
  logic [TAG_W-1:0] result_tag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= pending_test;
  end

  always_ff @(posedge clk) begin
    result_hit <= pending_test && (&(memory_rdata | ~pending_mask));
    result_tag <= pending_test ? pending_tag : '0;
  end

  assign hit_valid = result_valid;
  assign hit = result_hit;
  assign hit_tag = result_tag;

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n)
      retired <= '0;
    else
      retired <= {1'b0, issue} + {1'b0, merged};
  end

  assign busy = arrival_valid || (|entry_valid) || pending_write || pending_test || result_valid;

  // CHECK ENABLE
  // The checks start once rst_n has been low for eight edges in a row. Power-up values in the
  // reset tree can pass for a shorter reset, while a reset of the unit holds rst_n low here for
  // at least 16 edges. Only assertions read these two variables, so synthesis removes them.
  bit [7:0] reset_low = '0;     // rst_n low at each of the last eight edges
  bit       reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_low <= {reset_low[6:0], !rst_n};
    reset_seen <= reset_seen || (&reset_low);
  end

  // INVARIANTS
  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(enqueue && |(entry_valid & tail)));
      assert (!(arrival_valid && clearing));
      assert (!(arrival_valid && arrival_test && !issue_arrival));
      for (int first = 0; first < QUEUE_DEPTH; first++) begin
        assert (!(pending_write && entry_valid[first] && entry_word[first] == pending_word));
        for (int second = first + 1; second < QUEUE_DEPTH; second++) begin
          assert (!(entry_valid[first] && entry_valid[second] && entry_word[first] == entry_word[second]));
        end
      end
    end
  end

endmodule
