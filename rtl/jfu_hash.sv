// One lane of the seeded key hash, split over pipeline stages 1 and 2.
module jfu_hash
  import jfu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              adv1,
  input  logic              adv2,
  input  logic [KEY_W-1:0]  key,
  input  logic [ADDR_W-1:0] addr,
  input  logic              lane_valid,
  input  logic [KEY_W-1:0]  seed,
  input  logic [1:0]        mode,
  input  logic              packet,
  output logic              h_valid,
  output logic [PART_W-1:0] h_part,
  output logic [SUB_W-1:0]  h_sub,
  output logic [WORD_W-1:0] h_word,
  output logic [KEY_W-1:0]  h_data
);

  localparam int HALF = KEY_W / 2;
  localparam int POSITIONS = 8;
  localparam int POS_W = 6;

  function automatic logic [HASH_W-1:0][KEY_W-1:0] hash_matrix();
    for (int row = 0; row < HASH_W; row++)
      hash_matrix[row] = hash_row(row);
  endfunction

  localparam logic [HASH_W-1:0][KEY_W-1:0] MATRIX = hash_matrix();

  // LOCAL MODE
  // The mode is copied next to the lane to cut its fan-out. It is stable for cycles before a
  // beat uses it.
  logic merge;

  always_ff @(posedge clk) begin
    if (!rst_n)
      merge <= 1'b0;
    else
      merge <= (mode == MODE_MERGE);
  end

  // STAGE 1
  // Each hash bit is registered as the parities of the two key halves, and stage 2 joins them.
  // A merge word or a packet needs no hash, so its key and address take the low bits instead.
  localparam int RAW_W = KEY_W + ADDR_W;

  logic [KEY_W-1:0]    mixed;
  logic [2*HASH_W-1:0] parities;
  logic                raw;

  assign mixed = key ^ seed;
  assign raw = packet | merge;

  always_comb begin
    for (int row = 0; row < HASH_W; row++) begin
      parities[row] = ^(mixed[HALF-1:0] & MATRIX[row][HALF-1:0]);
      parities[HASH_W + row] = ^(mixed[KEY_W-1:HALF] & MATRIX[row][KEY_W-1:HALF]);
    end
  end

  logic                s1_valid;
  logic                s1_packet;
  logic                s1_raw;
  logic [2*HASH_W-1:0] s1_bits;
  logic                clk_s1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_packet <= 1'b0;
    end
    else if (adv1) begin
      s1_valid <= lane_valid;
      s1_packet <= packet;
    end
  end

  jfu_clock_gate u_gate_s1 (
    .clk       (clk),
    .enable    (adv1 & (lane_valid | packet)),
    .scan_en   (scan_en),
    .gated_clk (clk_s1)
  );

  always_ff @(posedge clk_s1) begin
    s1_raw <= raw;
    s1_bits[2*HASH_W-1:RAW_W] <= parities[2*HASH_W-1:RAW_W];
    s1_bits[RAW_W-1:0] <= raw ? {addr, key} : parities[RAW_W-1:0];
  end

  // STAGE 2
  logic [HASH_W-1:0] hash;
  logic [KEY_W-1:0]  mask;
  logic [KEY_W-1:0]  raw_key;
  logic [ADDR_W-1:0] raw_addr;
  logic              clk_s2;

  assign hash = s1_bits[HASH_W-1:0] ^ s1_bits[2*HASH_W-1:HASH_W];
  assign raw_key = s1_bits[KEY_W-1:0];
  assign raw_addr = s1_bits[RAW_W-1:KEY_W];

  always_comb begin
    mask = '0;
    for (int position = 0; position < POSITIONS; position++)
      mask[hash[ADDR_W + POS_W * position +: POS_W]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      h_valid <= 1'b0;
    else if (adv2)
      h_valid <= s1_valid;
  end

  jfu_clock_gate u_gate_s2 (
    .clk       (clk),
    .enable    (adv2 & (s1_valid | s1_packet)),
    .scan_en   (scan_en),
    .gated_clk (clk_s2)
  );

  always_ff @(posedge clk_s2) begin
    if (s1_raw) begin
      h_part <= raw_addr[PART_W-1:0];
      h_sub <= raw_addr[PART_W +: SUB_W];
      h_word <= raw_addr[PART_W + SUB_W +: WORD_W];
      h_data <= raw_key;
    end
    else begin
      h_part <= hash[PART_W-1:0];
      h_sub <= hash[PART_W +: SUB_W];
      h_word <= hash[PART_W + SUB_W +: WORD_W];
      h_data <= mask;
    end
  end

endmodule
