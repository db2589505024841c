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

endpackage
