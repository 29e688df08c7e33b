// West entry of the beat pipeline, with the input register, skid buffer and row numbering.
module jfu_ingress
  import jfu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           rst_core_n,
  input  logic                           scan_en,
  input  logic                           io_hold,
  input  logic                           released,
  input  logic                           pkt_done,
  input  logic [1:0]                     mode,

  input  logic                           in_valid,
  output logic                           in_ready,
  input  logic                           in_config,
  input  logic [LANES-1:0]               in_lane_valid,
  input  logic [LANES*KEY_W-1:0]         in_key,
  input  logic [LANES*ADDR_W-1:0]        in_addr,
  input  logic                           in_last,

  output logic [LANES-1:0][KEY_W-1:0]    s0_key,
  output logic [LANES-1:0][ADDR_W-1:0]   s0_addr,
  output logic [LANES-1:0]               s0_lane_valid,
  output logic                           s0_packet,

  input  logic                           s2_done,
  output logic                           adv1,
  output logic                           adv2,

  output logic                           s0_new,
  output logic [LANES-1:0]               s0_rows,
  output logic                           s0_close,

  output logic                           b_valid,
  output logic                           b_config,
  output logic [LANES-1:0][5:0]          l_bit,
  output logic [LANES-1:0]               l_grp,
  output logic                           new0,
  output logic                           has1,
  output logic                           close0,
  output logic                           last0,
  output logic                           close1,
  output logic                           last1,
  output logic                           zero_word
);

  localparam int GROUP = 64;
  localparam int POS_W = $clog2(GROUP);

  typedef struct packed {
    logic new0;
    logic has1;
    logic close0;
    logic last0;
    logic close1;
    logic last1;
    logic zero_word;
  } group_flags_t;

  // LOCAL MODE
  // A new mode reaches this copy one edge after it is set, and the first beat under it is
  // accepted one edge later still, since in_ready rises with pkt_done.
  logic [1:0] current_mode;
  logic       probe;
  logic       merge;

  always_ff @(posedge clk) begin
    if (!rst_core_n)
      current_mode <= MODE_BUILD;
    else
      current_mode <= mode;
  end

  assign probe = (current_mode == MODE_PROBE);
  assign merge = (current_mode == MODE_MERGE);

  // ADVANCE
  logic s0_valid;
  logic s1_valid;
  logic skid_valid;
  logic s0_take;

  assign adv2 = s2_done;
  assign adv1 = adv2 | !s1_valid;
  assign s0_take = adv1 | !s0_valid;

  // INPUT REGISTER AND SKID BUFFER
  // The pin reset acts at once here, so a beat offered at the first reset edge is dropped.
  logic port_reset;
  logic accept;
  logic s0_load;
  logic skid_load;
  logic skid_next;
  logic pkt_wait;
  logic pkt_wait_next;

  assign port_reset = !rst_n | io_hold;
  assign accept = in_valid & in_ready;
  assign s0_load = s0_take & (skid_valid | accept);
  assign skid_load = accept & !s0_take;
  assign skid_next = skid_valid ? !s0_take : skid_load;
  assign pkt_wait_next = (pkt_wait & !pkt_done) | (accept & in_config);

  always_ff @(posedge clk) begin
    if (port_reset) begin
      s0_valid <= 1'b0;
      s0_new <= 1'b0;
      skid_valid <= 1'b0;
      pkt_wait <= 1'b0;
      in_ready <= 1'b0;
    end
    else begin
      if (s0_take)
        s0_valid <= skid_valid | accept;
      s0_new <= s0_load;
      skid_valid <= skid_next;
      pkt_wait <= pkt_wait_next;
      in_ready <= released & !skid_next & !pkt_wait_next;
    end
  end

  logic [LANES-1:0]             skid_lanes;
  logic                         skid_config;
  logic                         skid_last;
  logic [LANES-1:0]             s0_lanes;
  logic                         s0_config;
  logic                         s0_last;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [KEY_W-1:0]  skid_key;
    logic [ADDR_W-1:0] skid_addr;
    logic [KEY_W-1:0]  key;
    logic [ADDR_W-1:0] addr;
    logic              clk_skid;
    logic              clk_s0;

    jfu_clock_gate u_gate_skid (
      .clk       (clk),
      .enable    (skid_load),
      .scan_en   (scan_en),
      .gated_clk (clk_skid)
    );

    always_ff @(posedge clk_skid) begin
      skid_key <= in_key[lane*KEY_W +: KEY_W];
      skid_addr <= in_addr[lane*ADDR_W +: ADDR_W];
    end

    jfu_clock_gate u_gate_s0 (
      .clk       (clk),
      .enable    (s0_load),
      .scan_en   (scan_en),
      .gated_clk (clk_s0)
    );

    always_ff @(posedge clk_s0) begin
      if (skid_valid) begin
        key <= skid_key;
        addr <= skid_addr;
      end
      else begin
        key <= in_key[lane*KEY_W +: KEY_W];
        addr <= in_addr[lane*ADDR_W +: ADDR_W];
      end
    end

    assign s0_key[lane] = key;
    assign s0_addr[lane] = addr;
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_lanes <= in_lane_valid;
      skid_config <= in_config;
      skid_last <= in_last;
    end
    if (s0_load) begin
      s0_lanes <= skid_valid ? skid_lanes : in_lane_valid;
      s0_config <= skid_valid ? skid_config : in_config;
      s0_last <= skid_valid ? skid_last : in_last;
    end
  end

  assign s0_lane_valid = (s0_valid & !s0_config) ? s0_lanes : '0;
  assign s0_packet = s0_valid & s0_config;

  // ROW NUMBERING
  // Rows are the valid lanes of build and probe beats. A mode packet that changes the mode
  // while the batch holds rows closes the batch like an empty in_last beat.
  logic [POS_W-1:0]           row_pos;
  logic                       batch_rows;
  logic [LANES-1:0]           rows;
  logic [LANES-1:0][2:0]      offset;
  logic [2:0]                 count;
  logic [POS_W:0]             total;
  logic [LANES-1:0][POS_W:0]  position;
  logic                       has_rows;
  logic                       mode_change;
  logic                       batch_close;
  group_flags_t               flags;

  assign rows = merge ? '0 : s0_lane_valid;
  assign s0_rows = rows;
  assign s0_close = batch_close;

  always_comb begin
    count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      offset[lane] = count;
      count = count + 3'(rows[lane]);
    end
  end

  assign total = {1'b0, row_pos} + (POS_W + 1)'(count);
  assign has_rows = (count != 0);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_position
    assign position[lane] = {1'b0, row_pos} + (POS_W + 1)'(offset[lane]);
  end

  assign mode_change = (s0_key[0][3:0] == CFG_MODE) & (s0_key[0][9:8] != 2'd3)
                     & (s0_key[0][9:8] != current_mode);
  assign batch_close = s0_packet ? (mode_change & batch_rows)
                                 : (s0_valid & s0_last & !merge);

  // GROUP FLAGS
  assign flags.new0 = probe & has_rows & (row_pos == 0);
  assign flags.has1 = probe & (total > (POS_W + 1)'(GROUP));
  assign flags.close0 = probe & ((has_rows & (total >= (POS_W + 1)'(GROUP)))
                                 | (batch_close & (has_rows | (row_pos != 0))));
  assign flags.last0 = flags.close0 & batch_close & !flags.has1;
  assign flags.close1 = flags.has1 & batch_close;
  assign flags.last1 = flags.close1;
  assign flags.zero_word = probe & batch_close & !has_rows & (row_pos == 0);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      row_pos <= '0;
      batch_rows <= 1'b0;
    end
    else if (adv1 & s0_valid) begin
      row_pos <= batch_close ? '0 : total[POS_W-1:0];
      batch_rows <= !batch_close & (batch_rows | has_rows);
    end
  end

  // STAGE 1
  logic                     s1_config;
  logic [LANES-1:0]         s1_rows;
  group_flags_t             s1_flags;
  logic [LANES-1:0][5:0]    s1_bit;
  logic [LANES-1:0]         s1_grp;
  logic                     clk_s1;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      s1_valid <= 1'b0;
      s1_config <= 1'b0;
      s1_flags <= '0;
      s1_rows <= '0;
    end
    else if (adv1) begin
      s1_valid <= s0_valid;
      s1_config <= s0_packet;
      s1_flags <= flags;
      s1_rows <= rows;
    end
  end

  jfu_clock_gate u_gate_s1 (
    .clk       (clk),
    .enable    (adv1 & has_rows & probe),
    .scan_en   (scan_en),
    .gated_clk (clk_s1)
  );

  always_ff @(posedge clk_s1) begin
    for (int lane = 0; lane < LANES; lane++) begin
      s1_bit[lane] <= position[lane][POS_W-1:0];
      s1_grp[lane] <= position[lane][POS_W];
    end
  end

  // STAGE 2
  group_flags_t b_flags;
  logic         clk_s2;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      b_valid <= 1'b0;
      b_config <= 1'b0;
      b_flags <= '0;
    end
    else if (adv2) begin
      b_valid <= s1_valid;
      b_config <= s1_config;
      b_flags <= s1_flags;
    end
  end

  jfu_clock_gate u_gate_s2 (
    .clk       (clk),
    .enable    (adv2 & (|s1_rows) & probe),
    .scan_en   (scan_en),
    .gated_clk (clk_s2)
  );

  always_ff @(posedge clk_s2) begin
    l_bit <= s1_bit;
    l_grp <= s1_grp;
  end

  assign new0 = b_flags.new0;
  assign has1 = b_flags.has1;
  assign close0 = b_flags.close0;
  assign last0 = b_flags.last0;
  assign close1 = b_flags.close1;
  assign last1 = b_flags.last1;
  assign zero_word = b_flags.zero_word;

  // CHECKS
  a_skid_blocks_input: assert property (@(posedge clk) disable iff (port_reset)
    !skid_valid || !in_ready);

  a_packet_alone: assert property (@(posedge clk) disable iff (port_reset)
    !pkt_wait || !in_ready);

endmodule
