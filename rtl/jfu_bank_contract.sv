// Assertions that hold the ports of a filter partition to its port contract.
module jfu_bank_contract
  import jfu_pkg::*;
(
  input logic              clk,
  input logic              rst_n,
  input logic              req_valid,
  input logic [1:0]        req_op,
  input logic [SUB_W-1:0]  req_sub,
  input logic [TAG_W-1:0]  req_tag,
  input logic              rsp_valid,
  input logic [TAG_W-1:0]  rsp_tag,
  input logic [2*SUBS-1:0] crd_return,
  input logic              clear,
  input logic              idle
);

  // Only the assertions read this module's registers, so synthesis removes it. Every input is
  // read at the edge that takes it. A test taken at edge p gives rsp_valid at edge p+4, which
  // is read here at edge p+5.
  localparam int RESULT_LAG = 5;

  // A request taken at edge p retires at p+2 at the earliest, and its credit is read here at
  // p+4, so credits read at an edge never belong to the requests of the three edges before.
  localparam int CREDIT_LAG = 3;

  // CHECK ENABLE
  // As in the sub-banks, the checks start once rst_n has been low at eight edges in a row,
  // because power-up values can pass for a shorter reset.
  bit [7:0] reset_low = '0;
  bit       armed = 1'b0;

  always @(posedge clk) begin
    reset_low <= {reset_low[6:0], !rst_n};
    armed <= armed || (&reset_low);
  end

  // BOOKKEEPING
  bit [SUBS-1:0][3:0]        outstanding = '0;   // requests without a credit back
  bit                        kind_known = 1'b0;  // a request was sent since the last reset
  bit                        last_test = 1'b0;
  bit                        drained = 1'b1;     // a drain followed the last request or clear
  bit                        clear_wait_low = 1'b0;
  bit                        clear_wait_high = 1'b0;
  bit [RESULT_LAG-1:0]       due = '0;           // a test taken at each of the last edges
  bit [RESULT_LAG-1:0][TAG_W-1:0] due_tag = '0;
  bit [CREDIT_LAG-1:0]       recent = '0;        // a request taken at each of the last edges
  bit [CREDIT_LAG-1:0][SUB_W-1:0] recent_sub = '0;

  always @(posedge clk) begin
    logic                 request;
    logic                 test;
    logic                 settled;
    logic                 home;
    logic                 drain;
    logic                 wait_low;
    logic                 wait_high;
    logic                 credit_fault;
    logic                 return_fault;
    logic [SUBS-1:0][2:0] returned;
    logic [SUBS-1:0][4:0] remaining;
    logic [SUBS-1:0][4:0] eligible;

    // The partition passes rst_n through two registers, so up to three edges into a reset and
    // two edges after it, its outputs can still show work from before.
    settled = rst_n && reset_low[1:0] == '0;
    request = req_valid && rst_n;
    test = req_op[0];

    home = 1'b1;
    credit_fault = 1'b0;
    return_fault = 1'b0;
    for (int sub = 0; sub < SUBS; sub++) begin
      returned[sub] = settled ? 3'(crd_return[2*sub +: 2]) : 3'd0;
      eligible[sub] = 5'(outstanding[sub]);
      for (int stage = 0; stage < CREDIT_LAG; stage++)
        eligible[sub] = eligible[sub] - 5'(recent[stage] && recent_sub[stage] == SUB_W'(sub));
      return_fault = return_fault || (5'(returned[sub]) > eligible[sub]);
      remaining[sub] = 5'(outstanding[sub]) - 5'(returned[sub]) + 5'(request && req_sub == SUB_W'(sub));
      credit_fault = credit_fault || remaining[sub] > 5'(QUEUE_DEPTH);
      home = home && 5'(outstanding[sub]) == 5'(returned[sub]);
    end

    // A clear runs until idle has been seen low and then high, this edge included.
    wait_low = clear_wait_low && !(settled && !idle);
    wait_high = (clear_wait_high || (clear_wait_low && settled && !idle)) && !(settled && idle);

    // A drain: every request sent has its credit back and idle is high, with no clear running.
    drain = settled && home && idle && !wait_low && !wait_high;

    // RULES
    if (armed) begin
      reset_rule: assert (!(req_valid && rst_n && reset_low[0]))
        else $error("port contract, reset rule: request at the first edge after rst_n rises");
      credit_rule: assert (!(rst_n && !return_fault && credit_fault))
        else $error("port contract, credits rule: more than QUEUE_DEPTH requests without a credit back");
      return_rule: assert (!(rst_n && return_fault))
        else $error("port contract, credits rule: more credits returned than requests sent four edges before");
      kind_rule: assert (!(request && kind_known && test != last_test && !(drained || drain)))
        else $error("port contract, one kind rule: request of the other kind with no drain since the last one");
      clear_rule: assert (!(rst_n && clear && !(drained || drain)))
        else $error("port contract, clear rule: clear with no drain since the last request");
      clear_busy_rule: assert (!(request && (clear || wait_low || wait_high)))
        else $error("port contract, clear rule: request before idle was seen low and then high after a clear");
      result_rule: assert (!(settled && rsp_valid != due[RESULT_LAG-1]))
        else $error("port contract, results rule: rsp_valid differs from a test taken four edges before");
      result_tag_rule: assert (!(settled && rsp_valid && due[RESULT_LAG-1] && rsp_tag != due_tag[RESULT_LAG-1]))
        else $error("port contract, results rule: rsp_tag differs from the test taken four edges before");
    end

    // BOOKKEEPING UPDATE
    if (!rst_n) begin
      outstanding <= '0;
      kind_known <= 1'b0;
      drained <= 1'b1;
      clear_wait_low <= 1'b0;
      clear_wait_high <= 1'b0;
      due <= '0;
      recent <= '0;
    end
    else begin
      for (int sub = 0; sub < SUBS; sub++)
        outstanding[sub] <= remaining[sub][3:0];
      if (request) begin
        kind_known <= 1'b1;
        last_test <= test;
      end
      drained <= !request && !clear && (drained || drain);
      clear_wait_low <= clear || wait_low;
      clear_wait_high <= wait_high;
      due <= {due[RESULT_LAG-2:0], request && test};
      due_tag <= {due_tag[RESULT_LAG-2:0], req_tag};
      recent <= {recent[CREDIT_LAG-2:0], request};
      recent_sub <= {recent_sub[CREDIT_LAG-2:0], req_sub};
    end
  end

endmodule
