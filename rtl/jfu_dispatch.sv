// Crossbar from the head beat to the four partitions, with sub-bank credits and group slots.
module jfu_dispatch
  import jfu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [1:0]                        mode,

  input  logic                              b_valid,
  input  logic                              b_config,
  input  logic [LANES-1:0]                  h_valid,
  input  logic [LANES-1:0][PART_W-1:0]      h_part,
  input  logic [LANES-1:0][SUB_W-1:0]       h_sub,
  input  logic [LANES-1:0][WORD_W-1:0]      h_word,
  input  logic [LANES-1:0][KEY_W-1:0]       h_data,
  input  logic [LANES-1:0][5:0]             l_bit,
  input  logic [LANES-1:0]                  l_grp,
  input  logic                              new0,
  input  logic                              has1,
  input  logic                              close0,
  input  logic                              last0,
  input  logic                              close1,
  input  logic                              last1,
  input  logic                              zero_word,
  output logic                              s2_done,

  output logic                              pkt_valid,
  input  logic                              pkt_done,

  input  logic                              can_open,
  input  logic [$clog2(SLOTS)-1:0]          tail_slot,
  output logic                              open,
  output logic                              close_a_valid,
  output logic [$clog2(SLOTS)-1:0]          close_a_slot,
  output logic                              close_a_last,
  output logic                              close_b_valid,
  output logic [$clog2(SLOTS)-1:0]          close_b_slot,
  output logic                              close_b_last,
  output logic [PARTS-1:0]                  sent_valid,
  output logic [PARTS-1:0][$clog2(SLOTS)-1:0] sent_slot,

  output logic [PARTS-1:0]                  req_valid,
  output logic [PARTS-1:0][1:0]             req_op,
  output logic [PARTS-1:0][SUB_W-1:0]       req_sub,
  output logic [PARTS-1:0][WORD_W-1:0]      req_word,
  output logic [PARTS-1:0][KEY_W-1:0]       req_data,
  output logic [PARTS-1:0][TAG_W-1:0]       req_tag,
  input  logic [PARTS-1:0][2*SUBS-1:0]      crd_return,
  output logic                              credits_home
);

  localparam int SLOT_W = $clog2(SLOTS);

  // LOCAL MODE
  // The mode is copied here to cut its fan-out. It changes only while a packet holds the head.
  logic probe;

  always_ff @(posedge clk) begin
    if (!rst_n)
      probe <= 1'b0;
    else
      probe <= (mode == MODE_PROBE);
  end

  // HEAD BEAT STATE
  // Lanes already sent and the new slot, if one was opened, while the beat stays at the head.
  logic [LANES-1:0]  sent_lanes;
  logic              slot_taken;
  logic [SLOT_W-1:0] taken_slot;
  logic [SLOT_W-1:0] open_slot;
  logic              pkt_flagged;

  // CREDIT LOOKUP
  logic [PARTS-1:0][SUBS-1:0] has_credit;
  logic [LANES-1:0]           credit_ok;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lookup
    assign credit_ok[lane] = has_credit[h_part[lane]][h_sub[lane]];
  end

  // LANE SELECT
  // A beat that needs a new slot waits for it as a whole. Each partition takes its lowest
  // eligible lane.
  logic                        need_slot;
  logic                        go;
  logic [LANES-1:0]            pending;
  logic [LANES-1:0]            eligible;
  logic [LANES-1:0]            grant;
  logic                        finish;
  logic [PARTS-1:0][LANES-1:0] select;
  logic [SLOT_W-1:0]           new_slot;
  logic [LANES-1:0][SLOT_W-1:0] lane_slot;

  assign need_slot = (new0 | has1 | zero_word) & !slot_taken;
  assign go = b_valid & !pkt_flagged & (!need_slot | can_open);
  assign pending = h_valid & ~sent_lanes;
  assign eligible = go ? (pending & credit_ok) : '0;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      grant[lane] = eligible[lane];
      for (int lower = 0; lower < lane; lower++)
        if (eligible[lower] && h_part[lower] == h_part[lane])
          grant[lane] = 1'b0;
    end
  end

  always_comb begin
    for (int part = 0; part < PARTS; part++)
      for (int lane = 0; lane < LANES; lane++)
        select[part][lane] = grant[lane] & (h_part[lane] == PART_W'(part));
  end

  // The beat is done when every pending lane has a credit and no two of them share a partition.
  // This is the same as every pending lane being granted, and shallower.
  logic shared;

  always_comb begin
    shared = 1'b0;
    for (int lane = 1; lane < LANES; lane++)
      for (int lower = 0; lower < lane; lower++)
        if (pending[lower] && pending[lane] && h_part[lower] == h_part[lane])
          shared = 1'b1;
  end

  assign finish = go & !shared & ((pending & ~credit_ok) == '0);
  assign s2_done = !b_valid | (b_config ? pkt_done : finish);

  // SLOTS
  assign new_slot = slot_taken ? taken_slot : tail_slot;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_slot
    assign lane_slot[lane] = (l_grp[lane] | new0) ? new_slot : open_slot;
  end

  assign open = go & need_slot;
  assign close_a_valid = finish & (close0 | zero_word);
  assign close_a_slot = (new0 | zero_word) ? new_slot : open_slot;
  assign close_a_last = last0 | zero_word;
  assign close_b_valid = finish & close1;
  assign close_b_slot = new_slot;
  assign close_b_last = last1;
  assign pkt_valid = b_valid & b_config & pkt_flagged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_lanes <= '0;
      slot_taken <= 1'b0;
      pkt_flagged <= 1'b0;
    end
    else if (s2_done) begin
      sent_lanes <= '0;
      slot_taken <= 1'b0;
      pkt_flagged <= 1'b0;
    end
    else begin
      sent_lanes <= sent_lanes | grant;
      slot_taken <= slot_taken | open;
      pkt_flagged <= pkt_flagged | (finish & b_config);
    end
  end

  always_ff @(posedge clk) begin
    if (open)
      taken_slot <= tail_slot;
  end

  // The slot of a group left open by this beat becomes the open slot once the beat is done.
  always_ff @(posedge clk) begin
    if (!rst_n)
      open_slot <= '0;
    else if (finish & (new0 | has1))
      open_slot <= new_slot;
  end

  // CROSSBAR
  logic [PARTS-1:0]               load;
  logic [PARTS-1:0][SUB_W-1:0]    pick_sub;
  logic [PARTS-1:0][WORD_W-1:0]   pick_word;
  logic [PARTS-1:0][KEY_W-1:0]    pick_data;
  logic [PARTS-1:0][TAG_W-1:0]    pick_tag;

  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      load[part] = |select[part];
      pick_sub[part] = '0;
      pick_word[part] = '0;
      pick_data[part] = '0;
      pick_tag[part] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (select[part][lane]) begin
          pick_sub[part] = pick_sub[part] | h_sub[lane];
          pick_word[part] = pick_word[part] | h_word[lane];
          pick_data[part] = pick_data[part] | h_data[lane];
          pick_tag[part] = pick_tag[part] | {lane_slot[lane], l_bit[lane]};
        end
      end
    end
  end

  logic [1:0] operation;

  assign operation = probe ? OP_TEST : OP_SET;
  assign sent_valid = probe ? load : '0;

  for (genvar part = 0; part < PARTS; part++) begin : g_part
    logic              valid;
    logic              op;
    logic [SUB_W-1:0]  sub;
    logic [WORD_W-1:0] word;
    logic [KEY_W-1:0]  data;
    logic [TAG_W-1:0]  tag;
    logic              clk_req;

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid <= 1'b0;
      else
        valid <= load[part];
    end

    jfu_clock_gate u_gate_req (
      .clk       (clk),
      .enable    (load[part]),
      .scan_en   (scan_en),
      .gated_clk (clk_req)
    );

    always_ff @(posedge clk_req) begin
      op <= operation[0];
      sub <= pick_sub[part];
      word <= pick_word[part];
      data <= pick_data[part];
      tag <= pick_tag[part];
    end

    // Bit 1 of the operation is reserved and constant, so it is not registered.
    assign req_valid[part] = valid;
    assign req_op[part] = {operation[1], op};
    assign req_sub[part] = sub;
    assign req_word[part] = word;
    assign req_data[part] = data;
    assign req_tag[part] = tag;
    assign sent_slot[part] = pick_tag[part][TAG_W-1 -: SLOT_W];
  end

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

  // CREDIT COUNTERS
  // A send is taken off its counter from the output registers one edge later, and the lookup
  // subtracts it meanwhile, so the lane select does not feed the counters. A counter takes the
  // partition's crd_return register directly.
  logic [PARTS-1:0][SUBS-1:0][CRD_W-1:0] credit;
  logic                                  all_home;

  for (genvar part = 0; part < PARTS; part++) begin : g_credit_part
    for (genvar sub = 0; sub < SUBS; sub++) begin : g_credit_sub
      logic           sent;
      logic [1:0]     returned;
      logic [CRD_W:0] sum;

      assign sent = req_valid[part] & (req_sub[part] == SUB_W'(sub));
      assign returned = crd_return[part][2*sub +: 2];
      assign sum = (CRD_W + 1)'(credit[part][sub]) + (CRD_W + 1)'(returned)
                 - (CRD_W + 1)'(sent);
      assign has_credit[part][sub] = (credit[part][sub] > CRD_W'(sent));

      always_ff @(posedge clk) begin
        if (!rst_n)
          credit[part][sub] <= CRD_W'(QUEUE_DEPTH);
        else
          credit[part][sub] <= sum[CRD_W-1:0];
      end

      // A negative count wraps above the range, so one bound covers both directions.
      a_credit_range: assert property (@(posedge clk)
        disable iff (!reset_seen || rst_n !== 1'b1)
        sum <= (CRD_W + 1)'(QUEUE_DEPTH));
    end
  end

  always_comb begin
    all_home = (req_valid == '0);
    for (int part = 0; part < PARTS; part++)
      for (int sub = 0; sub < SUBS; sub++)
        if (credit[part][sub] != CRD_W'(QUEUE_DEPTH))
          all_home = 1'b0;
  end

  // Registered for timing. While a packet waits at the head nothing is sent, so the counters
  // can only rise and a reading one cycle old is still true.
  always_ff @(posedge clk) begin
    if (!rst_n)
      credits_home <= 1'b1;
    else
      credits_home <= all_home;
  end

  // CHECKS
  a_home_at_packet: assert property (@(posedge clk)
    disable iff (!reset_seen || rst_n !== 1'b1)
    !pkt_done || all_home);

  a_no_send_under_packet: assert property (@(posedge clk)
    disable iff (!reset_seen || rst_n !== 1'b1)
    !(b_valid && b_config) || (load == '0));

endmodule
