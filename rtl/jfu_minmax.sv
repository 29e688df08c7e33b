// Minimum and maximum of both key columns over the rows of a batch.
module jfu_minmax
  import jfu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           capture,
  input  logic [LANES-1:0]               rows,
  input  logic                           close,
  input  logic [LANES-1:0][KEY_W-1:0]    keys,
  output logic [31:0]                    rb_min0,
  output logic [31:0]                    rb_max0,
  output logic [31:0]                    rb_min1,
  output logic [31:0]                    rb_max1
);

  localparam int COLUMNS = 2;
  localparam int COL_W = 32;
  localparam int PAIRS = LANES / 2;
  localparam logic [COL_W-1:0] MIN_START = '1;
  localparam logic [COL_W-1:0] MAX_START = '0;

  // LEVEL 1
  // One comparison per lane pair gives both its minimum and its maximum. A lane without a row
  // takes the neutral value of each side.
  logic                                       valid1;
  logic                                       close1;
  logic [COLUMNS-1:0][PAIRS-1:0][COL_W-1:0]   low1;
  logic [COLUMNS-1:0][PAIRS-1:0][COL_W-1:0]   high1;
  logic [COLUMNS-1:0][PAIRS-1:0][COL_W-1:0]   pair_low;
  logic [COLUMNS-1:0][PAIRS-1:0][COL_W-1:0]   pair_high;
  logic                                       take1;
  logic                                       clk_level1;

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        logic [COL_W-1:0] first;
        logic [COL_W-1:0] second;
        logic             first_row;
        logic             second_row;
        logic             first_less;

        first = keys[2*pair][column*COL_W +: COL_W];
        second = keys[2*pair+1][column*COL_W +: COL_W];
        first_row = rows[2*pair];
        second_row = rows[2*pair+1];
        first_less = (first < second);

        if (first_row && second_row) begin
          pair_low[column][pair] = first_less ? first : second;
          pair_high[column][pair] = first_less ? second : first;
        end
        else if (first_row) begin
          pair_low[column][pair] = first;
          pair_high[column][pair] = first;
        end
        else if (second_row) begin
          pair_low[column][pair] = second;
          pair_high[column][pair] = second;
        end
        else begin
          pair_low[column][pair] = MIN_START;
          pair_high[column][pair] = MAX_START;
        end
      end
    end
  end

  assign take1 = capture & ((|rows) | close);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      close1 <= 1'b0;
    end
    else begin
      valid1 <= take1;
      close1 <= take1 & close;
    end
  end

  jfu_clock_gate u_gate_level1 (
    .clk       (clk),
    .enable    (take1),
    .scan_en   (scan_en),
    .gated_clk (clk_level1)
  );

  always_ff @(posedge clk_level1) begin
    low1 <= pair_low;
    high1 <= pair_high;
  end

  // LEVEL 2
  logic                            valid2;
  logic                            close2;
  logic [COLUMNS-1:0][COL_W-1:0]   low2;
  logic [COLUMNS-1:0][COL_W-1:0]   high2;
  logic [COLUMNS-1:0][COL_W-1:0]   beat_low;
  logic [COLUMNS-1:0][COL_W-1:0]   beat_high;
  logic                            clk_level2;

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      beat_low[column] = (low1[column][0] < low1[column][1]) ? low1[column][0] : low1[column][1];
      beat_high[column] = (high1[column][0] > high1[column][1]) ? high1[column][0]
                                                                : high1[column][1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      close2 <= 1'b0;
    end
    else begin
      valid2 <= valid1;
      close2 <= close1;
    end
  end

  jfu_clock_gate u_gate_level2 (
    .clk       (clk),
    .enable    (valid1),
    .scan_en   (scan_en),
    .gated_clk (clk_level2)
  );

  always_ff @(posedge clk_level2) begin
    low2 <= beat_low;
    high2 <= beat_high;
  end

  // RUNNING AND LATCHED VALUES
  // These registers are reset to the start values, so their gated clocks run during reset.
  logic [COLUMNS-1:0][COL_W-1:0] run_low;
  logic [COLUMNS-1:0][COL_W-1:0] run_high;
  logic [COLUMNS-1:0][COL_W-1:0] last_low;
  logic [COLUMNS-1:0][COL_W-1:0] last_high;
  logic [COLUMNS-1:0][COL_W-1:0] next_low;
  logic [COLUMNS-1:0][COL_W-1:0] next_high;
  logic                          clk_run;
  logic                          clk_last;

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      next_low[column] = (low2[column] < run_low[column]) ? low2[column] : run_low[column];
      next_high[column] = (high2[column] > run_high[column]) ? high2[column]
                                                             : run_high[column];
    end
  end

  jfu_clock_gate u_gate_run (
    .clk       (clk),
    .enable    (valid2 | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_run)
  );

  always_ff @(posedge clk_run) begin
    if (!rst_n || close2) begin
      run_low <= {COLUMNS{MIN_START}};
      run_high <= {COLUMNS{MAX_START}};
    end
    else begin
      run_low <= next_low;
      run_high <= next_high;
    end
  end

  jfu_clock_gate u_gate_last (
    .clk       (clk),
    .enable    ((valid2 & close2) | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_last)
  );

  always_ff @(posedge clk_last) begin
    if (!rst_n) begin
      last_low <= {COLUMNS{MIN_START}};
      last_high <= {COLUMNS{MAX_START}};
    end
    else begin
      last_low <= next_low;
      last_high <= next_high;
    end
  end

  assign rb_min0 = last_low[0];
  assign rb_max0 = last_high[0];
  assign rb_min1 = last_low[1];
  assign rb_max1 = last_high[1];

endmodule
