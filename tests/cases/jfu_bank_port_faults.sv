// Filter partition with one fault at its output ports, chosen by +fault, around a renamed copy.
module jfu_bank
  import jfu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        scan_in,
  output logic [3:0]        scan_out,

  input  logic              req_valid,
  input  logic [1:0]        req_op,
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

  localparam int FAULTY_RESULT = 20;
  localparam int FAULTY_RETURN = 30;

  logic              core_rsp_valid;
  logic              core_rsp_hit;
  logic [TAG_W-1:0]  core_rsp_tag;
  logic [2*SUBS-1:0] core_crd_return;
  logic              core_idle;

  jfu_bank_core u_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .req_valid  (req_valid),
    .req_op     (req_op),
    .req_sub    (req_sub),
    .req_word   (req_word),
    .req_data   (req_data),
    .req_tag    (req_tag),
    .rsp_valid  (core_rsp_valid),
    .rsp_hit    (core_rsp_hit),
    .rsp_tag    (core_rsp_tag),
    .crd_return (core_crd_return),
    .clear      (clear),
    .idle       (core_idle)
  );

  // FAULT SELECTION
  // extra_credit: the first single credit of sub-bank 0 from its 30th return on becomes two
  // wrong_tag: bit 3 of the tag of the 20th result is inverted
  // late_result: the 20th result leaves one edge late
  string fault = "";

  initial
    if (!$value$plusargs("fault=%s", fault))
      fault = "";

  // COUNTS
  int               results = 0;
  int               returns = 0;
  bit               credit_added = 1'b0;
  logic             late_valid = 1'b0;
  logic             late_hit;
  logic [TAG_W-1:0] late_tag;
  logic             faulty_result;
  logic             faulty_return;

  assign faulty_result = core_rsp_valid === 1'b1 && results == FAULTY_RESULT - 1;
  assign faulty_return = core_crd_return[1:0] == 2'd1 && returns >= FAULTY_RETURN - 1 && !credit_added;

  always @(posedge clk) begin
    if (core_rsp_valid === 1'b1)
      results <= results + 1;
    if (core_crd_return[1:0] != 2'd0)
      returns <= returns + 1;
    if (fault == "extra_credit" && faulty_return)
      credit_added <= 1'b1;
    late_valid <= fault == "late_result" && faulty_result;
    late_hit <= core_rsp_hit;
    late_tag <= core_rsp_tag;
  end

  // OUTPUTS
  always_comb begin
    rsp_valid = core_rsp_valid;
    rsp_hit = core_rsp_hit;
    rsp_tag = core_rsp_tag;
    crd_return = core_crd_return;
    idle = core_idle;
    if (fault == "extra_credit" && faulty_return)
      crd_return[1:0] = 2'd2;
    if (fault == "wrong_tag" && faulty_result)
      rsp_tag[3] = !core_rsp_tag[3];
    if (fault == "late_result" && faulty_result)
      rsp_valid = 1'b0;
    if (late_valid) begin
      rsp_valid = 1'b1;
      rsp_hit = late_hit;
      rsp_tag = late_tag;
    end
  end

endmodule
