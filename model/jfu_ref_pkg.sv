// Reference model of the join filter unit, at the level of accepted beats and output words.
package jfu_ref_pkg;

  import jfu_pkg::*;

  // BEAT AND WORD
  typedef struct packed {
    logic                          config_beat;
    logic [LANES-1:0]              lane_valid;
    logic [LANES-1:0][KEY_W-1:0]   key;
    logic [LANES-1:0][ADDR_W-1:0]  addr;
    logic                          last;
  } beat_t;

  typedef struct packed {
    logic        kind;
    logic [63:0] bitmap;
    logic [31:0] row;
    logic [6:0]  count;
    logic        last;
  } word_t;

  localparam int FILTER_WORDS = PARTS * SUBS * WORDS;

  class jfu_ref;

    // STATE
    logic [63:0]     filter [FILTER_WORDS];
    logic [1:0]      mode;
    logic [63:0]     seed;
    int unsigned     batch_rows;           // rows since the batch start
    logic [63:0]     group_bits;           // hits of the open group
    logic [31:0]     gather_min [2];
    logic [31:0]     gather_max [2];
    logic [31:0]     closed_min [2];
    logic [31:0]     closed_max [2];

    // EXPECTED OUTPUT
    word_t           expected [$];
    longint          stamp [$];            // cycle of the beat that made each word due
    longint          now;

    // HASH TABLES
    logic [63:0]     rows [HASH_W];
    logic [63:0]     address_basis [ADDR_W];
    logic [63:0]     hash_basis [HASH_W];

    function new();
      for (int j = 0; j < HASH_W; j++)
        rows[j] = hash_row(j);
      solve_address_basis();
      solve_hash_basis();
      now = 0;
      reset();
    endfunction

    function void reset();
      foreach (filter[index])
        filter[index] = '0;
      mode = MODE_BUILD;
      seed = '0;
      batch_rows = 0;
      group_bits = '0;
      restart_gather();
      for (int column = 0; column < 2; column++) begin
        closed_min[column] = '1;
        closed_max[column] = '0;
      end
      expected.delete();
      stamp.delete();
    endfunction

    // HASH
    function logic [HASH_W-1:0] hash_with(logic [63:0] key, logic [63:0] hash_seed);
      logic [HASH_W-1:0] value;
      for (int j = 0; j < HASH_W; j++)
        value[j] = ^((key ^ hash_seed) & rows[j]);
      return value;
    endfunction

    function logic [HASH_W-1:0] hash(logic [63:0] key);
      return hash_with(key, seed);
    endfunction

    function logic [ADDR_W-1:0] address_with(logic [63:0] key, logic [63:0] hash_seed);
      logic [HASH_W-1:0] value;
      value = hash_with(key, hash_seed);
      return value[ADDR_W-1:0];
    endfunction

    function logic [63:0] mask_with(logic [63:0] key, logic [63:0] hash_seed);
      logic [HASH_W-1:0] value;
      logic [63:0] result;
      value = hash_with(key, hash_seed);
      result = '0;
      for (int k = 0; k < 8; k++)
        result[value[13 + 6 * k +: 6]] = 1'b1;
      return result;
    endfunction

    // Probe outcome of a key under the current seed and filter.
    function bit lookup(logic [63:0] key);
      logic [63:0] mask;
      mask = mask_with(key, seed);
      return (filter[address_with(key, seed)] & mask) == mask;
    endfunction

    // ADDRESS FIELDS
    static function logic [1:0] part_of(logic [ADDR_W-1:0] address);
      return address[1:0];
    endfunction

    static function logic [2:0] sub_of(logic [ADDR_W-1:0] address);
      return address[4:2];
    endfunction

    static function logic [7:0] word_of(logic [ADDR_W-1:0] address);
      return address[12:5];
    endfunction

    static function logic [ADDR_W-1:0] address_of(int part, int sub, int word);
      return {word[7:0], sub[2:0], part[1:0]};
    endfunction

    // KEY SEARCH
    typedef logic [63:0] basis_t [HASH_W];

    // Gaussian elimination over GF(2) on the first `bits` hash rows. Entry j of the result
    // is a key difference whose image has bit j set and every other of those bits clear.
    function basis_t solve_basis(int bits);
      logic [HASH_W-1:0] image [KEY_W];
      logic [63:0] delta [KEY_W];
      logic [HASH_W-1:0] swap_image;
      logic [63:0] swap_delta;
      basis_t basis;
      for (int i = 0; i < KEY_W; i++) begin
        delta[i] = 64'd1 << i;
        image[i] = '0;
        for (int j = 0; j < bits; j++)
          image[i][j] = rows[j][i];
      end

      for (int bit_index = 0; bit_index < bits; bit_index++) begin
        int pivot;
        pivot = -1;
        for (int i = bit_index; i < KEY_W; i++)
          if (pivot < 0 && image[i][bit_index])
            pivot = i;
        if (pivot < 0)
          $fatal(1, "hash rows leave hash bit %0d unreachable", bit_index);
        swap_image = image[pivot];
        swap_delta = delta[pivot];
        image[pivot] = image[bit_index];
        delta[pivot] = delta[bit_index];
        image[bit_index] = swap_image;
        delta[bit_index] = swap_delta;
        for (int i = 0; i < KEY_W; i++)
          if (i != bit_index && image[i][bit_index]) begin
            image[i] ^= image[bit_index];
            delta[i] ^= delta[bit_index];
          end
      end

      for (int j = 0; j < HASH_W; j++)
        basis[j] = (j < bits) ? delta[j] : '0;
      return basis;
    endfunction

    function void solve_address_basis();
      basis_t basis;
      basis = solve_basis(ADDR_W);
      for (int bit_index = 0; bit_index < ADDR_W; bit_index++)
        address_basis[bit_index] = basis[bit_index];
    endfunction

    // The 61 rows are independent, so every hash value has a key. With all bits solved, a
    // probe can be aimed at chosen bits of a chosen word.
    function void solve_hash_basis();
      hash_basis = solve_basis(HASH_W);
      for (int j = 0; j < HASH_W; j++)
        if (hash_with(hash_basis[j], '0) != (HASH_W'(1) << j))
          $fatal(1, "hash basis vector %0d has the wrong image", j);
    endfunction

    // The hash is linear in the key, so a key is moved onto any word address by XORing in
    // basis vectors whose images are the unit vectors of the 13 address bits. The seed
    // cancels out of the difference.
    function logic [63:0] key_at(logic [ADDR_W-1:0] address, logic [63:0] start,
                                 logic [63:0] hash_seed);
      logic [ADDR_W-1:0] difference;
      logic [63:0] key;
      key = start;
      difference = address_with(start, hash_seed) ^ address;
      for (int bit_index = 0; bit_index < ADDR_W; bit_index++)
        if (difference[bit_index])
          key ^= address_basis[bit_index];
      return key;
    endfunction

    // A key with the given hash under the given seed.
    function logic [63:0] key_of_hash(logic [HASH_W-1:0] value, logic [63:0] hash_seed);
      logic [63:0] key;
      key = hash_seed;
      for (int j = 0; j < HASH_W; j++)
        if (value[j])
          key ^= hash_basis[j];
      return key;
    endfunction

    // A key on the given word whose mask is exactly the given one, which must have one to
    // eight bits set. Unused bit positions repeat the lowest bit.
    function logic [63:0] mask_key(logic [ADDR_W-1:0] address, logic [63:0] mask,
                                   logic [63:0] hash_seed);
      logic [HASH_W-1:0] value;
      int position [8];
      int count;
      count = 0;
      for (int bit_index = 63; bit_index >= 0; bit_index--)
        if (mask[bit_index]) begin
          if (count == 8)
            $fatal(1, "mask %016h has more than eight bits", mask);
          position[count] = bit_index;
          count++;
        end
      if (count == 0)
        $fatal(1, "empty mask");
      for (int k = count; k < 8; k++)
        position[k] = position[count - 1];
      value[ADDR_W-1:0] = address;
      for (int k = 0; k < 8; k++)
        value[13 + 6 * k +: 6] = 6'(position[k]);
      return key_of_hash(value, hash_seed);
    endfunction

    // MIN AND MAX
    function void restart_gather();
      for (int column = 0; column < 2; column++) begin
        gather_min[column] = '1;
        gather_max[column] = '0;
      end
    endfunction

    function void gather(logic [63:0] key);
      for (int column = 0; column < 2; column++) begin
        logic [31:0] value;
        value = key[32 * column +: 32];
        if (value < gather_min[column])
          gather_min[column] = value;
        if (value > gather_max[column])
          gather_max[column] = value;
      end
    endfunction

    // OUTPUT WORDS
    function void emit(logic kind, logic [63:0] bitmap, logic [31:0] row, logic last);
      word_t word;
      word.kind = kind;
      word.bitmap = bitmap;
      word.row = row;
      word.count = (kind == 1'b1) ? 7'd0 : 7'($countones(bitmap));
      word.last = last;
      expected.push_back(word);
      stamp.push_back(now);
    endfunction

    // BATCH CLOSE
    // Shared by in_last and by a mode packet that changes the mode while rows are held.
    function void close_batch(bit beat_had_rows);
      if (mode == MODE_PROBE) begin
        if (batch_rows % 64 != 0)
          emit(1'b0, group_bits, 32'(batch_rows / 64 * 64), 1'b1);
        else if (!beat_had_rows)
          emit(1'b0, 64'd0, 32'(batch_rows), 1'b1);
      end
      for (int column = 0; column < 2; column++) begin
        closed_min[column] = gather_min[column];
        closed_max[column] = gather_max[column];
      end
      restart_gather();
      batch_rows = 0;
      group_bits = '0;
    endfunction

    // BEATS
    function void step(beat_t beat);
      if (beat.config_beat)
        step_packet(beat);
      else if (mode == MODE_MERGE)
        step_merge(beat);
      else
        step_rows(beat);
    endfunction

    function void step_merge(beat_t beat);
      for (int lane = 0; lane < LANES; lane++)
        if (beat.lane_valid[lane])
          filter[beat.addr[lane]] |= beat.key[lane];
    endfunction

    function void step_rows(beat_t beat);
      int last_lane;
      last_lane = -1;
      for (int lane = 0; lane < LANES; lane++)
        if (beat.lane_valid[lane])
          last_lane = lane;

      for (int lane = 0; lane < LANES; lane++) begin
        if (!beat.lane_valid[lane])
          continue;
        gather(beat.key[lane]);
        if (mode == MODE_BUILD) begin
          filter[address_with(beat.key[lane], seed)] |= mask_with(beat.key[lane], seed);
          batch_rows++;
        end
        else begin
          group_bits[batch_rows % 64] = lookup(beat.key[lane]);
          batch_rows++;
          if (batch_rows % 64 == 0) begin
            emit(1'b0, group_bits, 32'(batch_rows - 64), beat.last && lane == last_lane);
            group_bits = '0;
          end
        end
      end

      if (beat.last)
        close_batch(last_lane >= 0);
    endfunction

    function void step_packet(beat_t beat);
      logic [3:0] opcode;
      logic [1:0] new_mode;
      opcode = beat.key[0][3:0];
      new_mode = beat.key[0][9:8];
      case (opcode)
        CFG_MODE: begin
          if (new_mode != 2'd3 && new_mode != mode) begin
            if (batch_rows > 0)
              close_batch(1'b0);
            mode = new_mode;
          end
        end
        CFG_SEED: seed = beat.key[1];
        CFG_CLEAR: begin
          foreach (filter[index])
            filter[index] = '0;
        end
        CFG_READBACK: begin
          emit(1'b1, {closed_max[0], closed_min[0]}, 32'd0, 1'b0);
          emit(1'b1, {closed_max[1], closed_min[1]}, 32'd1, 1'b1);
        end
        default: ;
      endcase
    endfunction

  endclass

endpackage
