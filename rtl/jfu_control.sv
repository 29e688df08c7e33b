// Reset root, mode and seed registers, packet execution, drain and clear handshake.
module jfu_control
  import jfu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  output logic                rst_core_n,
  output logic [PARTS-1:0]    bank_rst_n,
  output logic                io_hold,
  output logic                released,

  output logic [1:0]          mode,
  output logic [KEY_W-1:0]    seed,

  input  logic                pkt_valid,
  input  logic [3:0]          pkt_opcode,
  input  logic [1:0]          pkt_mode,
  input  logic [KEY_W-1:0]    pkt_seed,
  output logic                pkt_done,

  input  logic                credits_home,
  input  logic [PARTS-1:0]    bank_idle,
  input  logic                quiet,
  output logic                clear,
  output logic                clearing,

  input  logic                can_readback,
  input  logic [31:0]         rb_min0,
  input  logic [31:0]         rb_max0,
  input  logic [31:0]         rb_min1,
  input  logic [31:0]         rb_max1,
  output logic                rb_valid,
  output logic [63:0]         rb_word
);

  // RESET ROOT
  // These registers are loaded from the pin, not reset. The stretch of 15 cycles outlasts the
  // deepest branch of the tree (six registers to the control state, three to a partition pin
  // plus up to three inside it), so every register has been reset before io_hold falls,
  // whatever the length of the low pulse on rst_n.
  localparam int STRETCH_W = 4;

  logic [STRETCH_W-1:0] stretch;
  logic                 root_n;
  logic                 core_stage_n;
  logic                 bank_stage_n;
  logic [2:0]           control_stage_n;
  logic                 control_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stretch <= '1;
    else if (stretch != 0)
      stretch <= stretch - 1'b1;
  end

  always_ff @(posedge clk) begin
    root_n <= rst_n & (stretch == 0);
    io_hold <= !rst_n | (stretch != 0);
    core_stage_n <= root_n;
    rst_core_n <= core_stage_n;
    bank_stage_n <= root_n;
    bank_rst_n <= {PARTS{bank_stage_n}};
    // Control leaves reset three edges after the partition pins, so its first clear finds the
    // reset registers inside every partition released.
    control_stage_n <= {control_stage_n[1:0], bank_stage_n};
    control_rst_n <= control_stage_n[2];
  end

  // SEQUENCER
  typedef enum logic [2:0] {
    BOOT,
    CLEAR,
    READY,
    READBACK0,
    READBACK1
  } state_t;

  state_t           state;
  logic [PARTS-1:0] seen_low;
  logic             drained;
  logic             execute;            // a packet at the head, with the unit drained

  assign drained = credits_home & (&bank_idle) & quiet;
  assign execute = pkt_valid & !pkt_done & drained;
  assign clearing = (state == BOOT) | (state == CLEAR);

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      state <= BOOT;
      mode <= MODE_BUILD;
      released <= 1'b0;
      clear <= 1'b0;
      seen_low <= '0;
      pkt_done <= 1'b0;
      rb_valid <= 1'b0;
    end
    else begin
      clear <= 1'b0;
      pkt_done <= 1'b0;
      rb_valid <= 1'b0;

      case (state)
        BOOT: begin
          clear <= 1'b1;
          seen_low <= '0;
          state <= CLEAR;
        end

        // The clear has ended once every partition's idle has been seen low and is high again.
        CLEAR: begin
          seen_low <= seen_low | ~bank_idle;
          if ((&seen_low) & (&bank_idle)) begin
            // The post-reset clear ends by setting released, a clear packet with pkt_done.
            released <= 1'b1;
            pkt_done <= released;
            state <= READY;
          end
        end

        READY: begin
          if (execute) begin
            case (pkt_opcode)
              CFG_MODE: begin
                if (pkt_mode != 2'd3)
                  mode <= pkt_mode;
                pkt_done <= 1'b1;
              end
              CFG_SEED: begin
                pkt_done <= 1'b1;
              end
              CFG_CLEAR: begin
                clear <= 1'b1;
                seen_low <= '0;
                state <= CLEAR;
              end
              CFG_READBACK: begin
                state <= READBACK0;
              end
              default: begin
                pkt_done <= 1'b1;
              end
            endcase
          end
        end

        READBACK0: begin
          if (can_readback) begin
            rb_valid <= 1'b1;
            state <= READBACK1;
          end
        end

        READBACK1: begin
          rb_valid <= 1'b1;
          pkt_done <= 1'b1;
          state <= READY;
        end

        default: begin
          state <= READY;
        end
      endcase
    end
  end

  // SEED REGISTER
  logic seed_load;
  logic seed_clk;

  assign seed_load = (state == READY) & execute & (pkt_opcode == CFG_SEED);

  jfu_clock_gate u_seed_gate (
    .clk       (clk),
    .enable    (!control_rst_n | seed_load),
    .scan_en   (scan_en),
    .gated_clk (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    if (!control_rst_n)
      seed <= '0;
    else
      seed <= pkt_seed;
  end

  // READBACK WORD
  logic readback_clk;

  jfu_clock_gate u_readback_gate (
    .clk       (clk),
    .enable    ((state == READBACK0) | (state == READBACK1)),
    .scan_en   (scan_en),
    .gated_clk (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    if (state == READBACK0)
      rb_word <= {rb_max0, rb_min0};
    else
      rb_word <= {rb_max1, rb_min1};
  end

endmodule
