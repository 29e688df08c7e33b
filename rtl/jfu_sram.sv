// Single-port 256 x 64 memory of the kit behind its own clock gate.
module jfu_sram (
  input  logic        clk,
  input  logic        clock_enable,  // registered state only, a superset of ce
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // CLOCK GATE
  // The gate drives the one macro clock pin alone. The size stands in for the pin's load and
  // is chosen again by the clock-tree stage, so the general clock gate wrapper is not used.
  logic memory_clk;

  ICGx3_ASAP7_75t_R u_gate (
    .CLK  (clk),
    .ENA  (clock_enable),
    .SE   (scan_en),
    .GCLK (memory_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (memory_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // ENABLE COVERS EVERY ACCESS
  always @(posedge clk) begin
    if (ce)
      assert (clock_enable);
  end

endmodule
