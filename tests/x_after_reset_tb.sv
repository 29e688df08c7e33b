// Four-state run from an unknown start: no control output may be unknown once reset has acted.
`timescale 1ns / 1ps

module x_after_reset_tb;

  import jfu_pkg::*;

  localparam int RESET_CYCLES = 8;             // more than the six registers of the reset tree
  localparam int RUN_CYCLES = 600;             // past the post-reset clear of 258 cycles and its handshake

  // CLOCK
  logic clk = 1'b0;
  always begin
    #0.445 clk = 1'b1;
    #0.444 clk = 1'b0;
  end

  // DESIGN
  // Data inputs stay unknown while in_valid is low, as the scan engine may leave them.
  logic                     rst_n = 1'b0;
  logic                     in_valid = 1'b0;
  logic                     in_config = 1'bx;
  logic [LANES-1:0]         in_lane_valid = 'x;
  logic [LANES*KEY_W-1:0]   in_key = 'x;
  logic [LANES*ADDR_W-1:0]  in_addr = 'x;
  logic                     in_last = 1'bx;
  logic                     out_ready = 1'b1;
  logic                     in_ready;
  logic                     out_valid;
  logic [7:0]               scan_out;

  jfu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (8'bx),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_config     (in_config),
    .in_lane_valid (in_lane_valid),
    .in_key        (in_key),
    .in_addr       (in_addr),
    .in_last       (in_last),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_kind      (),
    .out_bitmap    (),
    .out_row       (),
    .out_count     (),
    .out_last      ()
  );

  // PARTITION OUTPUTS
  logic [PARTS-1:0]           bank_rsp_valid;
  logic [PARTS-1:0]           bank_idle;
  logic [PARTS-1:0][2*SUBS-1:0] bank_crd_return;

  assign bank_rsp_valid = {dut.u_bank3.rsp_valid, dut.u_bank2.rsp_valid, dut.u_bank1.rsp_valid, dut.u_bank0.rsp_valid};
  assign bank_idle = {dut.u_bank3.idle, dut.u_bank2.idle, dut.u_bank1.idle, dut.u_bank0.idle};
  assign bank_crd_return = {dut.u_bank3.crd_return, dut.u_bank2.crd_return, dut.u_bank1.crd_return,
                            dut.u_bank0.crd_return};

  // CHECK
  // in_ready and out_valid must be known from the first edge that samples rst_n low, and
  // the partition outputs from the first edge that samples it high again.
  int unknown;
  int first_ready;

  task automatic expect_known(string name, logic [63:0] value, int width, int cycle);
    logic [63:0] mask;
    mask = (width == 64) ? '1 : ((64'd1 << width) - 1);
    if ($isunknown(value & mask)) begin
      if (unknown < 10)
        $display("X-CHECK cycle %0d: %s is %b", cycle, name, value[15:0]);
      unknown++;
    end
  endtask

  initial begin
    unknown = 0;
    first_ready = -1;

    for (int cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES - 1)
        rst_n = 1'b1;
      expect_known("in_ready", in_ready, 1, cycle);
      expect_known("out_valid", out_valid, 1, cycle);
      if (cycle >= RESET_CYCLES) begin
        for (int part = 0; part < PARTS; part++) begin
          expect_known($sformatf("u_bank%0d.rsp_valid", part), bank_rsp_valid[part], 1, cycle);
          expect_known($sformatf("u_bank%0d.idle", part), bank_idle[part], 1, cycle);
          expect_known($sformatf("u_bank%0d.crd_return", part), bank_crd_return[part], 2 * SUBS, cycle);
        end
      end
      if (first_ready < 0 && in_ready === 1'b1)
        first_ready = cycle;
    end

    if (first_ready < 0)
      $error("X-CHECK FAIL: in_ready never rose, so the run did not pass the post-reset clear");
    else
      $display("X-CHECK in_ready rose %0d cycles after rst_n was sampled high", first_ready - RESET_CYCLES);
    if (unknown)
      $error("X-CHECK FAIL: %0d unknown control outputs after reset", unknown);
    else if (first_ready >= 0)
      $display("X-CHECK PASS: in_ready, out_valid and every partition rsp_valid, idle and crd_return known for %0d cycles",
               RESET_CYCLES + RUN_CYCLES);
    $finish;
  end

endmodule
