// Join filter unit: west entry, crossbar, east exit and the four filter partitions.
module jfu_top
  import jfu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out,

  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic                     in_config,
  input  logic [LANES-1:0]         in_lane_valid,
  input  logic [LANES*KEY_W-1:0]   in_key,
  input  logic [LANES*ADDR_W-1:0]  in_addr,
  input  logic                     in_last,

  output logic                     out_valid,
  input  logic                     out_ready,
  output logic                     out_kind,
  output logic [63:0]              out_bitmap,
  output logic [ROW_W-1:0]         out_row,
  output logic [6:0]               out_count,
  output logic                     out_last
);

  localparam int SLOT_W = $clog2(SLOTS);

  // SCAN
  // The chains are stitched after placement. Until then scan_in has no load and the partition
  // scan inputs are tied low.
  assign scan_out = '0;

  // CONTROL
  logic                 rst_core_n;
  logic [PARTS-1:0]     bank_rst_n;
  logic                 io_hold;
  logic                 released;
  logic [1:0]           mode;
  logic [KEY_W-1:0]     seed;
  logic                 pkt_valid;
  logic                 pkt_done;
  logic                 credits_home;
  logic [PARTS-1:0]     bank_idle;
  logic                 quiet;
  logic                 clear;
  logic                 clearing;
  logic                 can_readback;
  logic [31:0]          rb_min0;
  logic [31:0]          rb_max0;
  logic [31:0]          rb_min1;
  logic [31:0]          rb_max1;
  logic                 rb_valid;
  logic [63:0]          rb_word;

  // Lanes 0 and 1 of a packet carry its payload in their raw key.
  logic [LANES-1:0][KEY_W-1:0] h_data;

  jfu_control u_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .rst_core_n   (rst_core_n),
    .bank_rst_n   (bank_rst_n),
    .io_hold      (io_hold),
    .released     (released),
    .mode         (mode),
    .seed         (seed),
    .pkt_valid    (pkt_valid),
    .pkt_opcode   (h_data[0][3:0]),
    .pkt_mode     (h_data[0][9:8]),
    .pkt_seed     (h_data[1]),
    .pkt_done     (pkt_done),
    .credits_home (credits_home),
    .bank_idle    (bank_idle),
    .quiet        (quiet),
    .clear        (clear),
    .clearing     (clearing),
    .can_readback (can_readback),
    .rb_min0      (rb_min0),
    .rb_max0      (rb_max0),
    .rb_min1      (rb_min1),
    .rb_max1      (rb_max1),
    .rb_valid     (rb_valid),
    .rb_word      (rb_word)
  );

  // INGRESS
  logic [LANES-1:0][KEY_W-1:0]  s0_key;
  logic [LANES-1:0][ADDR_W-1:0] s0_addr;
  logic [LANES-1:0]             s0_lane_valid;
  logic                         s0_packet;
  logic                         s2_done;
  logic                         adv1;
  logic                         adv2;
  logic                         s0_new;
  logic [LANES-1:0]             s0_rows;
  logic                         s0_close;
  logic                         b_valid;
  logic                         b_config;
  logic [LANES-1:0][5:0]        l_bit;
  logic [LANES-1:0]             l_grp;
  logic                         new0;
  logic                         has1;
  logic                         close0;
  logic                         last0;
  logic                         close1;
  logic                         last1;
  logic                         zero_word;

  jfu_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .io_hold       (io_hold),
    .released      (released),
    .pkt_done      (pkt_done),
    .mode          (mode),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_config     (in_config),
    .in_lane_valid (in_lane_valid),
    .in_key        (in_key),
    .in_addr       (in_addr),
    .in_last       (in_last),
    .s0_key        (s0_key),
    .s0_addr       (s0_addr),
    .s0_lane_valid (s0_lane_valid),
    .s0_packet     (s0_packet),
    .s2_done       (s2_done),
    .adv1          (adv1),
    .adv2          (adv2),
    .s0_new        (s0_new),
    .s0_rows       (s0_rows),
    .s0_close      (s0_close),
    .b_valid       (b_valid),
    .b_config      (b_config),
    .l_bit         (l_bit),
    .l_grp         (l_grp),
    .new0          (new0),
    .has1          (has1),
    .close0        (close0),
    .last0         (last0),
    .close1        (close1),
    .last1         (last1),
    .zero_word     (zero_word)
  );

  // HASH LANES
  logic [LANES-1:0]             h_valid;
  logic [LANES-1:0][PART_W-1:0] h_part;
  logic [LANES-1:0][SUB_W-1:0]  h_sub;
  logic [LANES-1:0][WORD_W-1:0] h_word;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hash
    jfu_hash u_hash (
      .clk        (clk),
      .rst_n      (rst_core_n),
      .scan_en    (scan_en),
      .adv1       (adv1),
      .adv2       (adv2),
      .key        (s0_key[lane]),
      .addr       (s0_addr[lane]),
      .lane_valid (s0_lane_valid[lane]),
      .seed       (seed),
      .mode       (mode),
      .packet     ((lane < 2) ? s0_packet : 1'b0),
      .h_valid    (h_valid[lane]),
      .h_part     (h_part[lane]),
      .h_sub      (h_sub[lane]),
      .h_word     (h_word[lane]),
      .h_data     (h_data[lane])
    );
  end

  // MIN AND MAX
  jfu_minmax u_minmax (
    .clk     (clk),
    .rst_n   (rst_core_n),
    .scan_en (scan_en),
    .capture (s0_new),
    .rows    (s0_rows),
    .close   (s0_close),
    .keys    (s0_key),
    .rb_min0 (rb_min0),
    .rb_max0 (rb_max0),
    .rb_min1 (rb_min1),
    .rb_max1 (rb_max1)
  );

  // DISPATCH
  logic                           can_open;
  logic [SLOT_W-1:0]              tail_slot;
  logic                           open;
  logic                           close_a_valid;
  logic [SLOT_W-1:0]              close_a_slot;
  logic                           close_a_last;
  logic                           close_b_valid;
  logic [SLOT_W-1:0]              close_b_slot;
  logic                           close_b_last;
  logic [PARTS-1:0]               sent_valid;
  logic [PARTS-1:0][SLOT_W-1:0]   sent_slot;
  logic [PARTS-1:0]               req_valid;
  logic [PARTS-1:0][1:0]          req_op;
  logic [PARTS-1:0][SUB_W-1:0]    req_sub;
  logic [PARTS-1:0][WORD_W-1:0]   req_word;
  logic [PARTS-1:0][KEY_W-1:0]    req_data;
  logic [PARTS-1:0][TAG_W-1:0]    req_tag;
  logic [PARTS-1:0][2*SUBS-1:0]   crd_return;

  jfu_dispatch u_dispatch (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .mode          (mode),
    .b_valid       (b_valid),
    .b_config      (b_config),
    .h_valid       (h_valid),
    .h_part        (h_part),
    .h_sub         (h_sub),
    .h_word        (h_word),
    .h_data        (h_data),
    .l_bit         (l_bit),
    .l_grp         (l_grp),
    .new0          (new0),
    .has1          (has1),
    .close0        (close0),
    .last0         (last0),
    .close1        (close1),
    .last1         (last1),
    .zero_word     (zero_word),
    .s2_done       (s2_done),
    .pkt_valid     (pkt_valid),
    .pkt_done      (pkt_done),
    .can_open      (can_open),
    .tail_slot     (tail_slot),
    .open          (open),
    .close_a_valid (close_a_valid),
    .close_a_slot  (close_a_slot),
    .close_a_last  (close_a_last),
    .close_b_valid (close_b_valid),
    .close_b_slot  (close_b_slot),
    .close_b_last  (close_b_last),
    .sent_valid    (sent_valid),
    .sent_slot     (sent_slot),
    .req_valid     (req_valid),
    .req_op        (req_op),
    .req_sub       (req_sub),
    .req_word      (req_word),
    .req_data      (req_data),
    .req_tag       (req_tag),
    .crd_return    (crd_return),
    .credits_home  (credits_home)
  );

  // PARTITIONS
  logic [PARTS-1:0]              rsp_valid;
  logic [PARTS-1:0]              rsp_hit;
  logic [PARTS-1:0][TAG_W-1:0]   rsp_tag;

  jfu_bank u_bank0 (
    .clk        (clk),
    .rst_n      (bank_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (4'b0),
    .scan_out   (),
    .req_valid  (req_valid[0]),
    .req_op     (req_op[0]),
    .req_sub    (req_sub[0]),
    .req_word   (req_word[0]),
    .req_data   (req_data[0]),
    .req_tag    (req_tag[0]),
    .rsp_valid  (rsp_valid[0]),
    .rsp_hit    (rsp_hit[0]),
    .rsp_tag    (rsp_tag[0]),
    .crd_return (crd_return[0]),
    .clear      (clear),
    .idle       (bank_idle[0])
  );

  jfu_bank u_bank1 (
    .clk        (clk),
    .rst_n      (bank_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (4'b0),
    .scan_out   (),
    .req_valid  (req_valid[1]),
    .req_op     (req_op[1]),
    .req_sub    (req_sub[1]),
    .req_word   (req_word[1]),
    .req_data   (req_data[1]),
    .req_tag    (req_tag[1]),
    .rsp_valid  (rsp_valid[1]),
    .rsp_hit    (rsp_hit[1]),
    .rsp_tag    (rsp_tag[1]),
    .crd_return (crd_return[1]),
    .clear      (clear),
    .idle       (bank_idle[1])
  );

  jfu_bank u_bank2 (
    .clk        (clk),
    .rst_n      (bank_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (4'b0),
    .scan_out   (),
    .req_valid  (req_valid[2]),
    .req_op     (req_op[2]),
    .req_sub    (req_sub[2]),
    .req_word   (req_word[2]),
    .req_data   (req_data[2]),
    .req_tag    (req_tag[2]),
    .rsp_valid  (rsp_valid[2]),
    .rsp_hit    (rsp_hit[2]),
    .rsp_tag    (rsp_tag[2]),
    .crd_return (crd_return[2]),
    .clear      (clear),
    .idle       (bank_idle[2])
  );

  jfu_bank u_bank3 (
    .clk        (clk),
    .rst_n      (bank_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (4'b0),
    .scan_out   (),
    .req_valid  (req_valid[3]),
    .req_op     (req_op[3]),
    .req_sub    (req_sub[3]),
    .req_word   (req_word[3]),
    .req_data   (req_data[3]),
    .req_tag    (req_tag[3]),
    .rsp_valid  (rsp_valid[3]),
    .rsp_hit    (rsp_hit[3]),
    .rsp_tag    (rsp_tag[3]),
    .crd_return (crd_return[3]),
    .clear      (clear),
    .idle       (bank_idle[3])
  );

  // PACKER
  logic        eg_release;
  logic        pw_valid;
  logic        pw_kind;
  logic [63:0] pw_bitmap;
  logic [6:0]  pw_count;
  logic        pw_last;

  jfu_packer u_packer (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .open          (open),
    .close_a_valid (close_a_valid),
    .close_a_slot  (close_a_slot),
    .close_a_last  (close_a_last),
    .close_b_valid (close_b_valid),
    .close_b_slot  (close_b_slot),
    .close_b_last  (close_b_last),
    .sent_valid    (sent_valid),
    .sent_slot     (sent_slot),
    .tail_slot     (tail_slot),
    .can_open      (can_open),
    .rsp_valid     (rsp_valid),
    .rsp_hit       (rsp_hit),
    .rsp_tag       (rsp_tag),
    .rb_valid      (rb_valid),
    .rb_word       (rb_word),
    .can_readback  (can_readback),
    .quiet         (quiet),
    .eg_release    (eg_release),
    .pw_valid      (pw_valid),
    .pw_kind       (pw_kind),
    .pw_bitmap     (pw_bitmap),
    .pw_count      (pw_count),
    .pw_last       (pw_last)
  );

  // EGRESS
  jfu_egress u_egress (
    .clk        (clk),
    .rst_n      (rst_n),
    .io_hold    (io_hold),
    .scan_en    (scan_en),
    .pw_valid   (pw_valid),
    .pw_kind    (pw_kind),
    .pw_bitmap  (pw_bitmap),
    .pw_count   (pw_count),
    .pw_last    (pw_last),
    .eg_release (eg_release),
    .out_ready  (out_ready),
    .out_valid  (out_valid),
    .out_kind   (out_kind),
    .out_bitmap (out_bitmap),
    .out_row    (out_row),
    .out_count  (out_count),
    .out_last   (out_last)
  );

  // CHECKS
  a_closed_while_clearing: assert property (@(posedge clk)
    disable iff (rst_n !== 1'b1 || io_hold !== 1'b0)
    !clearing || !in_ready);

endmodule
