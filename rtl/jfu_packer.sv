// Group slots that gather probe results and release bitmap words in group order.
module jfu_packer
  import jfu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // DISPATCH
  input  logic                                 open,
  input  logic                                 close_a_valid,
  input  logic [$clog2(SLOTS)-1:0]             close_a_slot,
  input  logic                                 close_a_last,
  input  logic                                 close_b_valid,
  input  logic [$clog2(SLOTS)-1:0]             close_b_slot,
  input  logic                                 close_b_last,
  input  logic [PARTS-1:0]                     sent_valid,
  input  logic [PARTS-1:0][$clog2(SLOTS)-1:0]  sent_slot,
  output logic [$clog2(SLOTS)-1:0]             tail_slot,
  output logic                                 can_open,

  // PARTITION RESULTS
  input  logic [PARTS-1:0]                     rsp_valid,
  input  logic [PARTS-1:0]                     rsp_hit,
  input  logic [PARTS-1:0][TAG_W-1:0]          rsp_tag,

  // CONTROL
  input  logic                                 rb_valid,
  input  logic [63:0]                          rb_word,
  output logic                                 can_readback,
  output logic                                 quiet,

  // EGRESS
  input  logic                                 eg_release,
  output logic                                 pw_valid,
  output logic                                 pw_kind,
  output logic [63:0]                          pw_bitmap,
  output logic [6:0]                           pw_count,
  output logic                                 pw_last
);

  localparam int SLOT_W = $clog2(SLOTS);
  localparam int RESERVE_W = $clog2(OUT_CAPACITY + 1);

  // DISPATCH INPUT REGISTER
  // Dispatch drives these from its crossbar select in the cycle it loads its
  // output registers, so they are registered here before any slot logic.
  logic [SLOTS-1:0]             open_select_q;
  logic                         close_a_valid_q;
  logic [SLOT_W-1:0]            close_a_slot_q;
  logic                         close_a_last_q;
  logic                         close_b_valid_q;
  logic [SLOT_W-1:0]            close_b_slot_q;
  logic                         close_b_last_q;
  logic [PARTS-1:0]             sent_valid_q;
  logic [PARTS-1:0][SLOT_W-1:0] sent_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_select_q <= '0;
      close_a_valid_q <= 1'b0;
      close_b_valid_q <= 1'b0;
      sent_valid_q <= '0;
    end
    else begin
      open_select_q <= open ? (SLOTS'(1) << tail_slot) : '0;
      close_a_valid_q <= close_a_valid;
      close_b_valid_q <= close_b_valid;
      sent_valid_q <= sent_valid;
    end
  end

  always_ff @(posedge clk) begin
    close_a_slot_q <= close_a_slot;
    close_a_last_q <= close_a_last;
    close_b_slot_q <= close_b_slot;
    close_b_last_q <= close_b_last;
    sent_slot_q <= sent_slot;
  end

  // RETURN REGISTER
  // The slot field is decoded before the register to keep the slot update,
  // which fans each result out to 64 bitmap bits, inside one cycle.
  logic [PARTS-1:0][SLOTS-1:0] return_select;
  logic [PARTS-1:0]            ret_hit;
  logic [PARTS-1:0][5:0]       ret_bit;

  // Each partition's gate opens for a result and in the cycle after it, which
  // clears the select. The hit and bit are read only under the select, so
  // they hold between results.
  for (genvar p = 0; p < PARTS; p++) begin : g_return
    logic return_clk;

    jfu_clock_gate u_return_gate (
      .clk       (clk),
      .enable    (!rst_n || rsp_valid[p] || (return_select[p] != '0)),
      .scan_en   (scan_en),
      .gated_clk (return_clk)
    );

    always_ff @(posedge return_clk) begin
      if (!rst_n) begin
        return_select[p] <= '0;
      end
      else begin
        return_select[p] <= rsp_valid[p] ? (SLOTS'(1) << rsp_tag[p][TAG_W-1:6]) : '0;
      end
    end

    always_ff @(posedge return_clk) begin
      ret_hit[p] <= rsp_hit[p];
      ret_bit[p] <= rsp_tag[p][5:0];
    end
  end

  // READBACK REGISTER
  logic        rb_valid_q;
  logic        rb_last_q;
  logic        rb_second;          // next readback word is word 1
  logic [63:0] rb_word_q;
  logic        rb_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_valid_q <= 1'b0;
      rb_last_q <= 1'b0;
      rb_second <= 1'b0;
    end
    else begin
      rb_valid_q <= rb_valid;
      if (rb_valid) begin
        rb_last_q <= rb_second;
        rb_second <= !rb_second;
      end
    end
  end

  jfu_clock_gate u_rb_gate (
    .clk       (clk),
    .enable    (rb_valid),
    .scan_en   (scan_en),
    .gated_clk (rb_clk)
  );

  always_ff @(posedge rb_clk) begin
    rb_word_q <= rb_word;
  end

  // SLOT DECODE
  logic [PARTS-1:0][SLOTS-1:0] sent_select;
  logic [PARTS-1:0][SLOTS-1:0] hit_select;
  logic [PARTS-1:0][63:0]      hit_position;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      sent_select[p] = sent_valid_q[p] ? (SLOTS'(1) << sent_slot_q[p]) : '0;
      hit_select[p] = return_select[p] & {SLOTS{ret_hit[p]}};
      hit_position[p] = 64'd1 << ret_bit[p];
    end
  end

  // RING POINTERS
  logic [SLOT_W-1:0] head;
  logic [SLOT_W-1:0] tail;
  logic [SLOT_W:0]   used;
  logic [SLOTS-1:0]  done;
  logic              emit;

  assign emit = done[head] && !rb_valid_q;
  assign tail_slot = tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      used <= '0;
    end
    else begin
      if (emit) begin
        head <= head + 1'b1;
      end
      if (open) begin
        tail <= tail + 1'b1;
      end
      if (open && !emit) begin
        used <= used + 1'b1;
      end
      if (emit && !open) begin
        used <= used - 1'b1;
      end
    end
  end

  // OUTPUT RESERVATIONS
  logic [RESERVE_W-1:0] reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end
    else begin
      reserved <= reserved + RESERVE_W'(open) + RESERVE_W'(rb_valid) - RESERVE_W'(eg_release);
    end
  end

  assign can_open = (used < (SLOT_W+1)'(SLOTS)) && (reserved < RESERVE_W'(OUT_CAPACITY));
  assign can_readback = reserved <= RESERVE_W'(OUT_CAPACITY - 2);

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

  // SLOTS
  logic [SLOTS-1:0][6:0]  awaiting;         // rows sent and not yet returned
  logic [SLOTS-1:0]       closed;
  logic [SLOTS-1:0]       last;
  logic [SLOTS-1:0][63:0] bitmap;
  logic [SLOTS-1:0][6:0]  hits;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        opening;
    logic        emitting;
    logic        close_a_here;
    logic        close_b_here;
    logic [2:0]  sent_rows;
    logic [2:0]  returned_rows;
    logic [2:0]  hit_rows;
    logic [63:0] hit_bits;
    logic [6:0]  awaiting_next;
    logic        closed_next;
    logic        bits_clk;

    assign opening = open_select_q[s];
    assign emitting = emit && (head == SLOT_W'(s));
    assign close_a_here = close_a_valid_q && (close_a_slot_q == SLOT_W'(s));
    assign close_b_here = close_b_valid_q && (close_b_slot_q == SLOT_W'(s));

    always_comb begin
      sent_rows = '0;
      returned_rows = '0;
      hit_rows = '0;
      hit_bits = '0;
      for (int p = 0; p < PARTS; p++) begin
        sent_rows = sent_rows + 3'(sent_select[p][s]);
        returned_rows = returned_rows + 3'(return_select[p][s]);
        hit_rows = hit_rows + 3'(hit_select[p][s]);
        hit_bits = hit_bits | (hit_position[p] & {64{hit_select[p][s]}});
      end
    end

    assign awaiting_next = awaiting[s] + 7'(sent_rows) - 7'(returned_rows);
    assign closed_next = closed[s] || close_a_here || close_b_here;

    // completion state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        awaiting[s] <= '0;
        closed[s] <= 1'b0;
        done[s] <= 1'b0;
      end
      else if (emitting) begin
        closed[s] <= 1'b0;
        done[s] <= 1'b0;
      end
      else begin
        awaiting[s] <= awaiting_next;
        closed[s] <= closed_next;
        done[s] <= closed_next && (awaiting_next == '0);
      end
    end

    always_ff @(posedge clk) begin
      if (close_a_here) begin
        last[s] <= close_a_last_q;
      end
      else if (close_b_here) begin
        last[s] <= close_b_last_q;
      end
    end

    // hit bitmap and count
    jfu_clock_gate u_bits_gate (
      .clk       (clk),
      .enable    (opening || (hit_rows != '0)),
      .scan_en   (scan_en),
      .gated_clk (bits_clk)
    );

    logic [63:0] slot_bitmap;
    logic [6:0]  slot_hits;

    always_ff @(posedge bits_clk) begin
      if (opening) begin
        slot_bitmap <= '0;
        slot_hits <= '0;
      end
      else begin
        slot_bitmap <= slot_bitmap | hit_bits;
        slot_hits <= slot_hits + 7'(hit_rows);
      end
    end

    assign bitmap[s] = slot_bitmap;
    assign hits[s] = slot_hits;

    // A result never arrives for a slot that has no row outstanding, and a
    // slot is free when it is allocated.
    always @(posedge clk) begin
      if (reset_seen && rst_n) begin
        assert ((awaiting[s] + 7'(sent_rows)) >= 7'(returned_rows));
        assert (!opening || ((awaiting[s] == '0) && !closed[s] && !done[s]));
      end
    end
  end

  // WORD TO THE EGRESS
  // Readback words are injected only after a drain, so no completed slot word
  // can be waiting behind them.
  assign pw_valid = rb_valid_q || done[head];
  assign pw_kind = rb_valid_q;
  assign pw_bitmap = rb_valid_q ? rb_word_q : bitmap[head];
  assign pw_count = rb_valid_q ? 7'd0 : hits[head];
  assign pw_last = rb_valid_q ? rb_last_q : last[head];

  // DRAIN STATUS
  logic [SLOTS-1:0] outstanding;
  logic             staged;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      outstanding[s] = awaiting[s] != '0;
    end
  end

  assign staged = (open_select_q != '0) || close_a_valid_q || close_b_valid_q || (sent_valid_q != '0);
  assign quiet = (outstanding == '0) && (done == '0) && !staged && !rb_valid_q;

  // INVARIANTS
  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!open || can_open);
      assert (!rb_valid || ((done == '0) && (outstanding == '0) && !staged));
      assert (!rb_valid || (reserved < RESERVE_W'(OUT_CAPACITY)));
      assert (!eg_release || (reserved != '0));
      assert (reserved <= RESERVE_W'(OUT_CAPACITY));
      assert (used <= (SLOT_W+1)'(SLOTS));
    end
  end

endmodule
