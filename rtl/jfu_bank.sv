// Filter partition of eight sub-banks behind registered ports.
module jfu_bank
  import jfu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        scan_in,
  output logic [3:0]        scan_out,

  input  logic              req_valid,
  input  logic [1:0]        req_op,        // bit 1 reserved
  input  logic [SUB_W-1:0]  req_sub,
  input  logic [WORD_W-1:0] req_word,
  input  logic [63:0]       req_data,
  input  logic [TAG_W-1:0]  req_tag,

  output logic              rsp_valid,
  output logic              rsp_hit,
  output logic [TAG_W-1:0]  rsp_tag,
  output logic [2*SUBS-1:0] crd_return,

  input  logic              clear,
  output logic              idle
);

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESET
  // rst_n passes two registers here. The port registers leave reset at the
  // first edge after rst_n is sampled high and the rest of the partition at
  // the second, so a request captured at the first such edge reaches a live
  // sub-bank. The top reset tree counts these two stages.
  logic reset_port_n;
  logic reset_core_n;

  always_ff @(posedge clk) begin
    reset_port_n <= rst_n;
    reset_core_n <= reset_port_n;
  end

  // PORT REGISTERS
  // A request that meets rst_n low is dropped, because the partition is then in reset. The
  // top can still send one at its first reset edge.
  logic              port_valid;
  logic              port_test;
  logic [SUB_W-1:0]  port_sub;
  logic [WORD_W-1:0] port_word;
  logic [63:0]       port_data;
  logic [TAG_W-1:0]  port_tag;
  logic              port_clear;
  logic              port_clk;

  always_ff @(posedge clk) begin
    if (!reset_port_n) begin
      port_valid <= 1'b0;
      port_clear <= 1'b0;
    end
    else begin
      port_valid <= req_valid && rst_n;
      port_clear <= clear;
    end
  end

  jfu_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (req_valid),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_test <= req_op[0];
    port_sub <= req_sub;
    port_word <= req_word;
    port_data <= req_data;
    port_tag <= req_tag;
  end

  // CLEAR ENGINE
  logic              clearing;
  logic [WORD_W-1:0] clear_word;

  always_ff @(posedge clk) begin
    if (!reset_core_n) begin
      clearing <= 1'b0;
      clear_word <= '0;
    end
    else if (port_clear) begin
      clearing <= 1'b1;
      clear_word <= '0;
    end
    else if (clearing) begin
      clearing <= clear_word != '1;
      clear_word <= clear_word + 1'b1;
    end
  end

  // SUB-BANKS
  logic [SUBS-1:0]            hit_valid;
  logic [SUBS-1:0]            hit;
  logic [SUBS-1:0][TAG_W-1:0] hit_tag;
  logic [SUBS-1:0][1:0]       retired;
  logic [SUBS-1:0]            busy;

  for (genvar sub = 0; sub < SUBS; sub++) begin : sub_bank
    jfu_subbank u_subbank (
      .clk        (clk),
      .rst_n      (reset_core_n),
      .scan_en    (scan_en),
      .load       (port_valid && port_sub == SUB_W'(sub)),
      .load_test  (port_test),
      .load_word  (port_word),
      .load_data  (port_data),
      .load_tag   (port_tag),
      .clearing   (clearing),
      .clear_word (clear_word),
      .hit_valid  (hit_valid[sub]),
      .hit        (hit[sub]),
      .hit_tag    (hit_tag[sub]),
      .retired    (retired[sub]),
      .busy       (busy[sub])
    );
  end

  // RESULT ARBITER
  // Under the port contract every test issues as it arrives, so at most one
  // hit register is valid in a cycle, and an empty one holds zero.
  logic             result_hit;
  logic [TAG_W-1:0] result_tag;

  always_comb begin
    result_hit = 1'b0;
    result_tag = '0;
    for (int sub = 0; sub < SUBS; sub++) begin
      result_hit = result_hit | hit[sub];
      result_tag = result_tag | hit_tag[sub];
    end
  end

  // RESULT PORT
  // Once a reset has passed, rsp_hit and rsp_tag are zero whenever rsp_valid
  // is low, so they need no reset.
  always_ff @(posedge clk) begin
    if (!reset_core_n)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= |hit_valid;
  end

  always_ff @(posedge clk) begin
    rsp_hit <= result_hit;
    rsp_tag <= result_tag;
  end

  // CREDIT PORT
  always_ff @(posedge clk) begin
    if (!reset_core_n)
      crd_return <= '0;
    else
      crd_return <= retired;
  end

  // PORT CONTRACT
  jfu_bank_contract u_contract (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_op     (req_op),
    .req_sub    (req_sub),
    .req_tag    (req_tag),
    .rsp_valid  (rsp_valid),
    .rsp_tag    (rsp_tag),
    .crd_return (crd_return),
    .clear      (clear),
    .idle       (idle)
  );

  // IDLE PORT
  // idle resets high. A low left over from reset could be taken for the low
  // half of the clear handshake.
  always_ff @(posedge clk) begin
    if (!reset_core_n)
      idle <= 1'b1;
    else
      idle <= !(port_valid || port_clear || clearing || rsp_valid || (|busy));
  end

endmodule
