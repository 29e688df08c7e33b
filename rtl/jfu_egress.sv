// East output port with its bypass, front buffer and the two-SRAM output FIFO.
module jfu_egress
  import jfu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,       // unit pin, not the reset tree
  input  logic             io_hold,
  input  logic             scan_en,

  // PACKER
  input  logic             pw_valid,
  input  logic             pw_kind,
  input  logic [63:0]      pw_bitmap,
  input  logic [6:0]       pw_count,
  input  logic             pw_last,
  output logic             eg_release,

  // EAST PORT
  input  logic             out_ready,
  output logic             out_valid,
  output logic             out_kind,
  output logic [63:0]      out_bitmap,
  output logic [ROW_W-1:0] out_row,
  output logic [6:0]       out_count,
  output logic             out_last
);

  typedef struct packed {
    logic        kind;
    logic        last;
    logic [6:0]  count;
    logic [63:0] bitmap;
  } word_t;

  localparam int FRONT_DEPTH = 4;
  localparam int FRONT_W = $clog2(FRONT_DEPTH);
  localparam int FIFO_W = $clog2(FIFO_ENTRIES);
  localparam int SHORT_W = 62;          // bitmap[55:0] and count[5:0]

  function automatic word_t unpack_short(input logic [SHORT_W-1:0] bits);
    word_t word;
    word.kind = 1'b0;
    word.last = 1'b1;
    word.count = {1'b0, bits[61:56]};
    word.bitmap = {8'd0, bits[55:0]};
    return word;
  endfunction

  logic reset;
  word_t incoming;

  assign reset = !rst_n || io_hold;
  assign incoming = '{kind: pw_kind, last: pw_last, count: pw_count, bitmap: pw_bitmap};

  // STATE
  logic                 stage_valid;    // newest word, held for a partner or a clear path
  word_t                stage_word;
  logic [FIFO_W:0]      stored;         // FIFO entries written and not yet read
  logic [FIFO_W-1:0]    write_pointer;
  logic [FIFO_W-1:0]    read_pointer;
  logic                 read_pending;   // rd_out carries an entry this cycle
  logic [FRONT_W:0]     front_count;
  logic [FRONT_W-1:0]   front_head;
  logic [FRONT_W-1:0]   front_tail;
  word_t [FRONT_DEPTH-1:0] front;
  logic [ROW_W-1:6]     row_group;      // out_row of the next bitmap word, in groups

  // FIFO READ DATA
  logic [127:0] read_data;
  logic         read_pair;
  word_t        read_first;
  word_t        read_second;

  assign read_pair = read_data[127];
  assign read_first = read_pair ? unpack_short(read_data[SHORT_W-1:0]) : word_t'(read_data[$bits(word_t)-1:0]);
  assign read_second = unpack_short(read_data[2*SHORT_W-1:SHORT_W]);

  // PLACEMENT OF NEW WORDS
  // A word moves past the FIFO only when nothing is stored in it or read from
  // it, and only on registered state, so out_ready never reaches the SRAM pins.
  logic  path_clear;
  logic  forward;
  logic  stage_forward;
  logic  incoming_forward;
  logic  write_pair;
  logic  fifo_write;
  logic  fifo_read;
  logic  stage_load;
  logic [1:0] new_count;
  word_t new_first;
  word_t new_second;

  assign path_clear = !read_pending && (stored == '0);
  assign forward = path_clear && (front_count != (FRONT_W+1)'(FRONT_DEPTH));
  assign stage_forward = forward && stage_valid;
  assign incoming_forward = forward && !stage_valid && pw_valid;

  // A short word is a closing bitmap word of at most 56 rows.
  logic stage_short;
  logic incoming_short;

  assign stage_short = !stage_word.kind && stage_word.last && (stage_word.bitmap[63:56] == '0);
  assign incoming_short = !pw_kind && pw_last && (pw_bitmap[63:56] == '0);
  assign fifo_write = !forward && stage_valid && pw_valid;
  assign write_pair = fifo_write && stage_short && incoming_short;
  assign stage_load = pw_valid && !incoming_forward && !write_pair;

  // Two words of a read land one edge after the read, so a read needs room
  // for two more beside any read still in flight.
  assign fifo_read = !fifo_write && (stored != '0)
                     && ((front_count + (FRONT_W+1)'(new_count)) <= (FRONT_W+1)'(FRONT_DEPTH - 2));

  always_comb begin
    new_count = 2'd0;
    new_first = incoming;
    new_second = read_second;
    if (read_pending) begin
      new_count = read_pair ? 2'd2 : 2'd1;
      new_first = read_first;
    end
    else if (stage_forward) begin
      new_count = 2'd1;
      new_first = stage_word;
    end
    else if (incoming_forward) begin
      new_count = 2'd1;
    end
  end

  // OUTPUT REGISTER SOURCE
  logic  release_word;
  logic  out_load;
  logic  from_front;
  logic  take_new;
  word_t out_next;

  assign release_word = out_valid && out_ready;
  assign eg_release = release_word;
  assign from_front = front_count != '0;
  assign out_load = (!out_valid || release_word) && (from_front || (new_count != 2'd0));
  assign take_new = out_load && !from_front;
  assign out_next = from_front ? front[front_head] : new_first;

  // FRONT BUFFER WRITES
  logic [1:0]             push_count;
  word_t                  push_first;
  logic [FRONT_W-1:0]     tail_next;
  logic [FRONT_DEPTH-1:0] front_load;

  assign push_count = new_count - 2'(take_new);
  assign push_first = take_new ? new_second : new_first;
  assign tail_next = front_tail + FRONT_W'(1);

  always_comb begin
    for (int i = 0; i < FRONT_DEPTH; i++) begin
      front_load[i] = ((push_count != 2'd0) && (front_tail == FRONT_W'(i)))
                      || ((push_count == 2'd2) && (tail_next == FRONT_W'(i)));
    end
  end

  for (genvar i = 0; i < FRONT_DEPTH; i++) begin : g_front
    logic entry_clk;

    jfu_clock_gate u_gate (
      .clk       (clk),
      .enable    (front_load[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    word_t entry;

    always_ff @(posedge entry_clk) begin
      entry <= (front_tail == FRONT_W'(i)) ? push_first : new_second;
    end

    assign front[i] = entry;
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      stage_valid <= 1'b0;
      stored <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
      front_count <= '0;
      front_head <= '0;
      front_tail <= '0;
      row_group <= '0;
    end
    else begin
      out_valid <= out_load || (out_valid && !release_word);
      stage_valid <= stage_load || (stage_valid && !stage_forward && !fifo_write);
      read_pending <= fifo_read;
      if (fifo_write) begin
        stored <= stored + 1'b1;
        write_pointer <= write_pointer + 1'b1;
      end
      if (fifo_read) begin
        stored <= stored - 1'b1;
        read_pointer <= read_pointer + 1'b1;
      end
      front_count <= front_count + (FRONT_W+1)'(push_count) - (FRONT_W+1)'(out_load && from_front);
      front_head <= front_head + FRONT_W'(out_load && from_front);
      front_tail <= front_tail + FRONT_W'(push_count);
      if (out_load && !out_next.kind) begin
        row_group <= out_next.last ? '0 : row_group + 1'b1;
      end
    end
  end

  // STAGE REGISTER
  logic stage_clk;

  // The stage register takes every word offered, so its gate does not wait
  // for the pairing decision; stage_valid says whether the word is kept.
  jfu_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (pw_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_word <= incoming;
  end

  // OUTPUT REGISTER
  // A readback word shows its index in out_row (0 or 1, the same as its
  // out_last) and leaves the row count alone.
  logic out_clk;

  jfu_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_kind <= out_next.kind;
    out_last <= out_next.last;
    out_count <= out_next.count;
    out_bitmap <= out_next.bitmap;
    out_row <= out_next.kind ? ROW_W'(out_next.last) : {row_group, 6'd0};
  end

  // OUTPUT FIFO
  // Entry format: bit 127 set holds two short words, the older in bits 61:0;
  // bit 127 clear holds one word in bits 72:0.
  logic [127:0]      write_data;
  logic [FIFO_W-1:0] fifo_address;

  assign write_data = write_pair ? {1'b1, 3'd0, pw_count[5:0], pw_bitmap[55:0], stage_word.count[5:0], stage_word.bitmap[55:0]}
                                 : {55'd0, stage_word};
  assign fifo_address = fifo_write ? write_pointer : read_pointer;

  jfu_sram u_fifo_low (
    .clk   (clk),
    .ce    (fifo_write || fifo_read),
    .we    (fifo_write),
    .addr  (fifo_address),
    .wdata (write_data[63:0]),
    .rdata (read_data[63:0])
  );

  jfu_sram u_fifo_high (
    .clk   (clk),
    .ce    (fifo_write || fifo_read),
    .we    (fifo_write),
    .addr  (fifo_address),
    .wdata (write_data[127:64]),
    .rdata (read_data[127:64])
  );

  // INVARIANTS
  always @(posedge clk) begin
    if (!reset) begin
      assert (!fifo_write || (stored < (FIFO_W+1)'(FIFO_ENTRIES)));
      assert ((front_count + (FRONT_W+1)'(push_count)) <= ((FRONT_W+1)'(FRONT_DEPTH) + (FRONT_W+1)'(out_load && from_front)));
    end
  end

endmodule
