// Testbench cases and functions

package tru_tb_pkg;

  localparam int MAX_INSTS = 1024;
  localparam int MAX_FEEDBACK = 4096;
  localparam int MAX_PHASES = 16;
  localparam int META_WORDS = 3 + MAX_PHASES;

  localparam int FLAG_ORDERED = 1;
  localparam int FLAG_HOLD = 2;
  localparam int FLAG_HOLD_ALL = 4;

  // pipe return order
  localparam int ORDER_RANDOM = 0;
  localparam int ORDER_FIFO = 1;
  localparam int ORDER_SPREAD = 2;
  localparam int ORDER_LIFO = 3;

  // register map
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_CTRL = 6'h01;
  localparam logic [5:0] REG_FLUSH = 6'h02;
  localparam logic [5:0] REG_STATUS = 6'h03;
  localparam logic [5:0] REG_FB_BASE_LO = 6'h04;
  localparam logic [5:0] REG_FB_BASE_HI = 6'h05;
  localparam logic [5:0] REG_FB_SIZE = 6'h06;
  localparam logic [5:0] REG_FB_WPTR = 6'h07;
  localparam logic [5:0] REG_DROP_RETURN = 6'h08;
  localparam logic [5:0] REG_DROP_FEEDBACK = 6'h09;
  localparam logic [5:0] REG_PARKED = 6'h0A;
  localparam logic [5:0] REG_FB_LOST = 6'h0B;
  localparam logic [31:0] ID_VALUE = 32'h54520001;

  // cases from the reference model
  logic [31:0]  meta_words [0:META_WORDS-1];
  logic [31:0]  inst_words [0:MAX_INSTS-1];
  logic [127:0] quad_words [0:MAX_INSTS*8-1];
  logic [167:0] lane_words [0:MAX_INSTS*32-1];
  logic [63:0]  feedback_words [0:MAX_FEEDBACK-1];

  bit failed = 1'b0;

  function automatic void load_cases(string name);
    string prefix = {"tests/cases/", name};
    $readmemh({prefix, ".meta.hex"}, meta_words);
    $readmemh({prefix, ".insts.hex"}, inst_words);
    $readmemh({prefix, ".quads.hex"}, quad_words);
    $readmemh({prefix, ".lanes.hex"}, lane_words);
    $readmemh({prefix, ".feedback.hex"}, feedback_words);
  endfunction

  // Print the reason before $error, because $error ends the run.
  function automatic void fail(string reason);
    failed = 1;
    $display("BENCH FAIL %s", reason);
    if (!$test$plusargs("keep_going")) begin
      $error("%s", reason);
    end
  endfunction

  // case fields
  function automatic int inst_count();
    return int'(meta_words[0]);
  endfunction

  function automatic int feedback_count();
    return int'(meta_words[1]);
  endfunction

  function automatic int phase_count();
    return int'(meta_words[2]);
  endfunction

  function automatic int phase_first(int phase);
    return int'(meta_words[3+phase][23:12]);
  endfunction

  function automatic int phase_size(int phase);
    return int'(meta_words[3+phase][11:0]);
  endfunction

  function automatic logic [1:0] phase_ctrl(int phase);
    return meta_words[3+phase][25:24];
  endfunction

  function automatic int inst_subcore(int inst);
    return int'(inst_words[inst][1:0]);
  endfunction

  function automatic logic [7:0] inst_dest(int inst);
    return inst_words[inst][15:8];
  endfunction

  function automatic logic [7:0] inst_flags(int inst);
    return inst_words[inst][23:16];
  endfunction

  function automatic logic [63:0] quad_desc(int inst, int quad);
    return quad_words[inst*8+quad][63:0];
  endfunction

  function automatic logic [3:0] quad_active(int inst, int quad);
    return quad_words[inst*8+quad][51:48];
  endfunction

  // expected reissue: {valid, number, final, lod, mask} in nibbles
  function automatic logic [19:0] quad_reissue(int inst, int quad, int number);
    return quad_words[inst*8+quad][64+20*number +: 20];
  endfunction

  function automatic int quad_reissue_count(int inst, int quad);
    int count = 0;
    for (int number = 0; number < 3; number++) begin
      if (quad_reissue(inst, quad, number)[16]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic [7:0] lane_clamp(int inst, int lane, int sample);
    return lane_words[inst*32+lane][136+8*sample +: 8];
  endfunction

  function automatic logic lane_mask(int inst, int lane);
    return lane_words[inst*32+lane][132];
  endfunction

  function automatic logic [1:0] lane_code(int inst, int lane);
    return lane_words[inst*32+lane][129:128];
  endfunction

  function automatic logic [63:0] lane_coordinates(int inst, int lane);
    return lane_words[inst*32+lane][127:64];
  endfunction

  function automatic logic [63:0] lane_data(int inst, int lane);
    return lane_words[inst*32+lane][63:0];
  endfunction

  // Texel data, the same mix as the reference model
  function automatic logic [63:0] texel(logic [19:0] handle, logic [63:0] coordinates,
                                        logic [3:0] level);
    logic [63:0] x;
    x = coordinates;
    x ^= 64'(handle) * 64'h9E3779B97F4A7C15;
    x ^= 64'(level) * 64'hD6E8FEB86659FD93;
    x ^= x >> 31;
    x = x * 64'hBF58476D1CE4E5B9;
    x ^= x >> 29;
    return x;
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  // Cases built by the bench, after the model's phases

  // Lanes of each quad, lane i in bits 4i+3:4i: 0 for a resident lane, 1 to 4
  // for a lane that misses in tile column 0 to 3. Single lanes come first,
  // then groups, and last every tile alone in lane 1 and in each lane of a
  // full quad.
  localparam int FOUR_TILE_QUADS = 32;
  localparam logic [15:0] FOUR_TILE_LANES [FOUR_TILE_QUADS] = '{
    16'h1000, 16'h1000, 16'h1000, 16'h1000, 16'h0002, 16'h0003, 16'h0004, 16'h0001,
    16'h0010, 16'h0020, 16'h0030, 16'h0040, 16'h0100, 16'h0200, 16'h0300, 16'h0400,
    16'h0021, 16'h4320, 16'h4321, 16'h3344, 16'h2000, 16'h3000, 16'h4000, 16'h0001,
    16'h0010, 16'h0020, 16'h0030, 16'h0040, 16'h4321, 16'h1234, 16'h2143, 16'h3412
  };

  // FP32 (2t+1)/16, the centre of tile t with eight tiles across
  localparam logic [31:0] TILE_CENTRE [8] = '{
    32'h3D800000, 32'h3E400000, 32'h3EA00000, 32'h3EE00000,
    32'h3F100000, 32'h3F300000, 32'h3F500000, 32'h3F700000
  };

  // Append a phase in which sub-core N names four tiles, columns 0 to 3 of
  // row N, and return its number. The phase runs with reissue disabled, so
  // a missing lane ends as zero with code 10. Its clamp, 0xF0, stays within
  // max_lod 15, so the lane is never beyond the maximum LOD. Each quad gives
  // one record per distinct tile of its missing lanes, at floor(req_lod).
  function automatic int add_four_tile_phase();
    int phase = phase_count();
    int first = inst_count();
    int records = feedback_count();
    logic [3:0] minimum [4][4];

    // check room after the model's cases
    if (phase >= MAX_PHASES || first + 4 * (FOUR_TILE_QUADS / 8) > MAX_INSTS
        || records + 16 > MAX_FEEDBACK) begin
      fail($sformatf("no room for the four-tile phase after %0d phases, %0d instructions, %0d records",
                     phase, first, records));
      return phase;
    end

    for (int subcore = 0; subcore < 4; subcore++) begin
      logic [19:0] handle = 20'h9C600 | 20'(subcore);
      for (int c = 0; c < 4; c++) begin
        minimum[subcore][c] = 4'hF;
      end
      for (int n = 0; n < FOUR_TILE_QUADS / 8; n++) begin
        int inst = inst_count();

        // descriptor and lanes of each quad
        inst_words[inst] = {8'(phase), 8'(FLAG_ORDERED), 8'(16 * subcore + n), 8'(subcore)};
        for (int q = 0; q < 8; q++) begin
          logic [15:0] lanes = FOUR_TILE_LANES[8 * n + q];
          logic [3:0] level = 4'(1 + (7 * (8 * n + q) + 3 * subcore) % 12);
          logic [63:0] desc;
          desc = {12'(subcore + 1), 4'hF, level, 4'(q), 4'd15, 4'd7, 4'd7, 4'd10, 4'd10, handle};
          quad_words[inst * 8 + q] = {64'd0, desc};
          for (int i = 0; i < 4; i++) begin
            int tile = int'(lanes[4 * i +: 4]);
            logic [31:0] u = TILE_CENTRE[tile == 0 ? 4 + i : tile - 1];
            logic [31:0] v = TILE_CENTRE[subcore];
            if (tile != 0) begin
              lane_words[inst * 32 + q * 4 + i] = {32'hF0F0F0F0, 3'd0, 1'b1, 2'd0, 2'b10, v, u,
                                                   64'd0};
              if (level < minimum[subcore][tile - 1]) begin
                minimum[subcore][tile - 1] = level;
              end
            end else begin
              lane_words[inst * 32 + q * 4 + i] = {32'd0, 3'd0, 1'b1, 2'd0, 2'b00, v, u,
                                                   texel(handle, {v, u}, level)};
            end
          end
        end
        meta_words[0] = 32'(inst + 1);
      end

      // smallest level of each tile
      for (int c = 0; c < 4; c++) begin
        feedback_words[records] = {8'(phase), 4'd0, minimum[subcore][c], 12'd0, handle, 8'(c),
                                   8'(subcore)};
        records++;
      end
    end

    meta_words[1] = 32'(records);
    meta_words[2] = 32'(phase + 1);
    meta_words[3 + phase] = {6'd0, 2'b01, 12'(first), 12'(inst_count() - first)};
    return phase;
  endfunction

endpackage
