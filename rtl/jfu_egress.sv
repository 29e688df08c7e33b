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
  logic                    older_valid;    // oldest word waiting ahead of the FIFO
  word_t                   older_word;
  logic                    newer_valid;    // the word behind it
  word_t                   newer_word;
  logic [FIFO_W:0]         stored;         // FIFO entries written and not yet read
  logic                    fifo_empty;     // stored is zero
  logic [FIFO_W-1:0]       write_pointer;
  logic [FIFO_W-1:0]       read_pointer;
  logic                    read_pending;   // rd_out carries an entry this cycle
  logic [FRONT_W:0]        front_count;
  logic [FRONT_W-1:0]      front_head;
  logic [FRONT_W-1:0]      front_tail;
  word_t [FRONT_DEPTH-1:0] front;
  logic [ROW_W-1:6]        row_group;      // out_row of the next bitmap word, in groups

  // FIFO READ DATA
  logic [127:0] read_data;
  logic         read_pair;
  word_t        read_first;
  word_t        read_second;
  logic [1:0]   read_count;

  assign read_pair = read_data[127];
  assign read_first = read_pair ? unpack_short(read_data[SHORT_W-1:0]) : word_t'(read_data[$bits(word_t)-1:0]);
  assign read_second = unpack_short(read_data[2*SHORT_W-1:SHORT_W]);
  assign read_count = read_pending ? (read_pair ? 2'd2 : 2'd1) : 2'd0;

  // FIFO ACCESS
  // An entry is written only from the two staging registers and a read is
  // decided on registered state, so neither the packer mux nor out_ready
  // reaches the SRAM pins. A short word is a closing bitmap word of at most
  // 56 rows, and two of them share an entry.
  logic path_clear;
  logic forward;
  logic older_short;
  logic newer_short;
  logic fifo_write;
  logic write_pair;
  logic fifo_read;

  assign path_clear = !read_pending && fifo_empty;
  assign forward = path_clear && (front_count != (FRONT_W+1)'(FRONT_DEPTH));
  assign older_short = !older_word.kind && older_word.last && (older_word.bitmap[63:56] == '0);
  assign newer_short = !newer_word.kind && newer_word.last && (newer_word.bitmap[63:56] == '0);
  assign fifo_write = !forward && older_valid && newer_valid;
  assign write_pair = fifo_write && older_short && newer_short;

  // The words of a read land one edge later, so a read needs room for two
  // more beside any read still in flight. An empty output register takes one
  // word this cycle whatever out_ready does.
  logic [FRONT_W+1:0] front_demand;

  assign front_demand = (FRONT_W+2)'(front_count) + (FRONT_W+2)'(read_count)
                        - (FRONT_W+2)'(!out_valid && ((front_count != '0) || read_pending));
  assign fifo_read = !fifo_write && !fifo_empty && (front_demand <= (FRONT_W+2)'(FRONT_DEPTH - 2));

  // STAGING
  logic older_forward;
  logic incoming_forward;
  logic older_leaves;
  logic older_from_newer;
  logic older_load;
  logic older_valid_next;
  logic newer_valid_next;

  assign older_forward = forward && older_valid;
  assign incoming_forward = forward && !older_valid && pw_valid;
  assign older_leaves = older_forward || (fifo_write && !write_pair);

  always_comb begin
    older_valid_next = older_valid;
    newer_valid_next = newer_valid;
    older_from_newer = 1'b0;
    older_load = 1'b0;
    if (write_pair) begin
      older_valid_next = 1'b0;
      newer_valid_next = 1'b0;
    end
    else if (older_leaves) begin
      older_valid_next = newer_valid;
      older_from_newer = newer_valid;
      newer_valid_next = 1'b0;
    end
    if (pw_valid && !incoming_forward) begin
      if (!older_valid_next) begin
        older_valid_next = 1'b1;
        older_load = 1'b1;
      end
      else begin
        newer_valid_next = 1'b1;
      end
    end
  end

  // Both gates open on any word offered, to keep the late placement decision
  // off the gate enables. The newer register either takes the word or is
  // empty afterwards, and the older one keeps its word through the mux.
  logic older_clk;
  logic newer_clk;

  jfu_clock_gate u_older_gate (
    .clk       (clk),
    .enable    (pw_valid || newer_valid),
    .scan_en   (scan_en),
    .gated_clk (older_clk)
  );

  jfu_clock_gate u_newer_gate (
    .clk       (clk),
    .enable    (pw_valid),
    .scan_en   (scan_en),
    .gated_clk (newer_clk)
  );

  always_ff @(posedge older_clk) begin
    if (older_from_newer) begin
      older_word <= newer_word;
    end
    else if (older_load) begin
      older_word <= incoming;
    end
  end

  always_ff @(posedge newer_clk) begin
    newer_word <= incoming;
  end

  // NEW WORDS FOR THE OUTPUT SIDE
  logic [1:0] new_count;
  word_t      new_first;
  word_t      new_second;

  always_comb begin
    new_count = read_count;
    new_first = read_first;
    new_second = read_second;
    if (older_forward) begin
      new_count = 2'd1;
      new_first = older_word;
    end
    else if (incoming_forward) begin
      new_count = 2'd1;
      new_first = incoming;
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
      older_valid <= 1'b0;
      newer_valid <= 1'b0;
      stored <= '0;
      fifo_empty <= 1'b1;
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
      older_valid <= older_valid_next;
      newer_valid <= newer_valid_next;
      read_pending <= fifo_read;
      if (fifo_write) begin
        stored <= stored + 1'b1;
        fifo_empty <= 1'b0;
        write_pointer <= write_pointer + 1'b1;
      end
      if (fifo_read) begin
        stored <= stored - 1'b1;
        fifo_empty <= stored == (FIFO_W+1)'(1);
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
  // With bit 127 set an entry holds two short words, each kept as
  // {count[5:0], bitmap[55:0]}, the older in bits 61:0 and the newer in bits
  // 123:62. With bit 127 clear it holds one word {kind, last, count, bitmap}
  // in bits 72:0.
  logic [127:0]      write_data;
  logic [FIFO_W-1:0] fifo_address;

  assign write_data = write_pair ? {1'b1, 3'd0, newer_word.count[5:0], newer_word.bitmap[55:0],
                                   older_word.count[5:0], older_word.bitmap[55:0]}
                                 : {55'd0, older_word};
  assign fifo_address = fifo_write ? write_pointer : read_pointer;

  // A read is decided on the high SRAM's own read data (read_pair), so the clock enable
  // stands on registered state alone: a write, or any stored entry that a read could take.
  logic fifo_clock_enable;

  assign fifo_clock_enable = fifo_write || !fifo_empty;

  jfu_sram u_fifo_low (
    .clk          (clk),
    .clock_enable (fifo_clock_enable),
    .scan_en      (scan_en),
    .ce           (fifo_write || fifo_read),
    .we           (fifo_write),
    .addr         (fifo_address),
    .wdata        (write_data[63:0]),
    .rdata        (read_data[63:0])
  );

  jfu_sram u_fifo_high (
    .clk          (clk),
    .clock_enable (fifo_clock_enable),
    .scan_en      (scan_en),
    .ce           (fifo_write || fifo_read),
    .we           (fifo_write),
    .addr         (fifo_address),
    .wdata        (write_data[127:64]),
    .rdata        (read_data[127:64])
  );

  // INVARIANTS
  always @(posedge clk) begin
    if (!reset) begin
      assert (!newer_valid || older_valid);
      assert (fifo_empty == (stored == '0));
      assert (!(pw_valid && older_valid && newer_valid && !older_leaves && !write_pair));
      assert (!fifo_write || (stored < (FIFO_W+1)'(FIFO_ENTRIES)));
      assert ((front_count + (FRONT_W+1)'(push_count)) <= ((FRONT_W+1)'(FRONT_DEPTH) + (FRONT_W+1)'(out_load && from_front)));
    end
  end

endmodule
