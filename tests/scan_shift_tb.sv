// Shifts a known pattern through every scan chain of a placed or routed netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 4;
`endif
  localparam int PATTERN = 256;                // checked bits a chain

  // CLOCK
  // Shift mode runs at 100 MHz.
  logic clk = 1'b0;
  always #5 clk = ~clk;

  // DESIGN
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  jfu_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (1'b0),
    .in_ready      (),
    .in_config     (1'b0),
    .in_lane_valid (4'b0),
    .in_key        (256'b0),
    .in_addr       (52'b0),
    .in_last       (1'b0),
    .out_valid     (),
    .out_ready     (1'b1),
    .out_kind      (),
    .out_bitmap    (),
    .out_row       (),
    .out_count     (),
    .out_last      ()
  );
`else
  jfu_bank dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .req_valid  (1'b0),
    .req_op     (2'b0),
    .req_sub    (3'b0),
    .req_word   (8'b0),
    .req_data   (64'b0),
    .req_tag    (10'b0),
    .rsp_valid  (),
    .rsp_hit    (),
    .rsp_tag    (),
    .crd_return (),
    .clear      (1'b0),
    .idle       ()
  );
`endif

  // CHAIN LENGTHS
  // The stitching step cuts the scan flops of a level into equal strips by count, chain c
  // taking flops c*N/K up to (c+1)*N/K. A top chain passes partition chains 2*(c%2) and
  // 2*(c%2)+1 before its own strip.
  function automatic int strip(int count, int chains, int chain);
    return (chain + 1) * count / chains - chain * count / chains;
  endfunction

  int bank_flops;
  int top_flops;
  int length [CHAINS];
  int longest;

  // PATTERN
  // Each chain gets its own 16-bit LFSR sequence, so a link into another chain is seen too.
  logic stimulus [CHAINS][];

  function automatic logic lfsr_bit(ref logic [15:0] state);
    logic bit_out;
    bit_out = state[0];
    state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
    return bit_out;
  endfunction

  // SHIFT AND COMPARE
  // The input of cycle t is captured at edge t and leaves the chain's last QN after edge
  // t+L-1, so it is seen at the falling edge of cycle t+L. SDFHx1 has QN only, so every
  // stage inverts and a chain of odd length returns the complement.
  int errors [CHAINS];
  int first_error [CHAINS];
  int failed;

  initial begin
    if (!$value$plusargs("bank_flops=%d", bank_flops))
      $fatal(1, "SCAN FAIL: no +bank_flops given");
`ifdef SCAN_TOP
    if (!$value$plusargs("top_flops=%d", top_flops))
      $fatal(1, "SCAN FAIL: no +top_flops given");
`endif

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
`ifdef SCAN_TOP
      length[chain] = strip(bank_flops, 4, 2 * (chain % 2)) + strip(bank_flops, 4, 2 * (chain % 2) + 1)
                      + strip(top_flops, CHAINS, chain);
`else
      length[chain] = strip(bank_flops, CHAINS, chain);
`endif
      if (length[chain] < 1)
        $fatal(1, "SCAN FAIL: chain %0d has no flops", chain);
      if (length[chain] > longest)
        longest = length[chain];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state;
      state = 16'hACE1 ^ (16'h1F35 * (chain + 1));
      stimulus[chain] = new[length[chain] + PATTERN];
      for (int t = 0; t < length[chain] + PATTERN; t++)
        stimulus[chain][t] = lfsr_bit(state);
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int start;
        start = cycle - length[chain];
        if (start >= 0 && start < PATTERN) begin
          if (scan_out[chain] !== (stimulus[chain][start] ^ length[chain][0])) begin
            if (errors[chain] == 0)
              first_error[chain] = cycle;
            errors[chain]++;
          end
        end
        if (cycle < length[chain] + PATTERN)
          scan_in[chain] = stimulus[chain][cycle];
        else
          scan_in[chain] = 1'b0;
      end
    end
    @(negedge clk);

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("SCAN chain %0d length %0d: %0d bits out as shifted in", chain, length[chain], PATTERN);
      end
      else begin
        $display("SCAN chain %0d length %0d: %0d of %0d bits wrong, first at cycle %0d", chain,
                 length[chain], errors[chain], PATTERN, first_error[chain]);
        failed++;
      end
    end
    if (failed)
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
