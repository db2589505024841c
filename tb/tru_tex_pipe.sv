// Texture pipe agent

module tru_tex_pipe
  import tru_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // texture return
  output logic         ret_valid,
  output logic [255:0] ret_data,
  output logic [3:0]   ret_resident,
  output logic [3:0]   ret_active,
  output logic [31:0]  ret_clamp,
  output logic [8:0]   ret_tag,
  input  logic         ret_credit,

  // reissue
  input  logic         rsq_valid,
  output logic         rsq_ready,
  input  logic [255:0] rsq_data,
  input  logic [63:0]  rsq_desc,

  // instructions sent by the sub-cores
  input  logic [3:0]   issued,
  input  int           issued_inst [4],
  input  logic [3:0]   issued_slot [4],
  input  logic [2:0]   issued_quad [4],

  // test control
  input  int           order,
  input  int           gap_percent,
  input  int           rsq_stall_percent,
  input  logic         rsq_hold,
  input  logic         hold_results,
  input  logic         release_held,
  input  logic         clear_stats,
  input  logic         inject,
  input  logic [8:0]   inject_tag,
  input  logic [3:0]   inject_active
);

  typedef struct packed {
    int          inst;
    logic [1:0]  subcore;
    logic [3:0]  slot;
    logic [2:0]  quad;
    int          sample;
    logic [3:0]  lod;
    logic [3:0]  active;
    longint      ready;
    logic        held;
    logic        injected;
    logic        last_beat;
  } work_t;

  localparam int LOG_SIZE = 8192;

  longint      cycle;
  longint      credits [$];
  work_t       work [$];
  work_t       results [$];
  int          inject_pending;
  int          slot_inst [4][16];
  logic [3:0]  last_slot [4];

  // per quad of every instruction
  int          returns_sent [MAX_INSTS*8];
  longint      first_return [MAX_INSTS*8];
  int          reissues_seen [MAX_INSTS*8];

  // statistics for the test program
  int          credit_count;
  int          max_credits;
  int          returns;
  int          injected;
  int          reissues;
  int          reissues_checked;
  longint      first_reissue;
  longint      last_reissue;
  longint      return_log [LOG_SIZE];
  int          lone_latency_max;
  int          lone_latency_min;
  int          lone_count;
  int          next_to_last_beat_hits;
  int          spread_next;
  bit          verbose;
  logic        rsq_held;
  logic [319:0] rsq_held_payload;

  // Check a reissue against the model and queue its result
  function automatic void take_reissue();
    logic [1:0]  subcore = rsq_desc[63:62];
    logic [3:0]  slot = rsq_desc[57:54];
    logic [2:0]  quad = rsq_desc[60:58];
    int          inst = slot_inst[subcore][slot];
    int          index;
    int          number;
    logic [19:0] expected;
    logic [63:0] desc;
    work_t       result;
    if (inst < 0) begin
      fail($sformatf("reissue for sub-core %0d slot %0d, which has no instruction", subcore, slot));
      return;
    end
    index = inst * 8 + quad;
    number = reissues_seen[index];
    desc = quad_desc(inst, quad);
    if (desc[51:48] == 4'd0) begin
      fail($sformatf("reissue for inst %0d quad %0d, which was not issued", inst, quad));
      return;
    end
    if (number >= 3 || !quad_reissue(inst, quad, number)[16]) begin
      fail($sformatf("inst %0d quad %0d: reissue %0d not expected (desc %h)", inst, quad,
                     number + 1, rsq_desc));
      return;
    end
    if (returns_sent[index] != number + 1) begin
      fail($sformatf("inst %0d quad %0d: reissue %0d before the result of the last sample",
                     inst, quad, number + 1));
      return;
    end
    expected = quad_reissue(inst, quad, number);
    if (rsq_desc[19:0] !== desc[19:0] || rsq_desc[31:20] !== desc[63:52]
        || rsq_desc[45:42] !== desc[39:36] || rsq_desc[53:46] !== desc[47:40]) begin
      fail($sformatf("inst %0d quad %0d: reissue descriptor %h does not carry issue descriptor %h",
                     inst, quad, rsq_desc, desc));
    end
    if (rsq_desc[35:32] !== expected[7:4] || rsq_desc[39:36] !== expected[3:0]
        || rsq_desc[41:40] !== expected[13:12] || rsq_desc[61] !== expected[8]) begin
      fail($sformatf("inst %0d quad %0d: reissue lod %0d mask %b number %0d final %0d, expected lod %0d mask %b number %0d final %0d",
                     inst, quad, rsq_desc[35:32], rsq_desc[39:36], rsq_desc[41:40], rsq_desc[61],
                     expected[7:4], expected[3:0], expected[13:12], expected[8]));
    end
    for (int i = 0; i < 4; i++) begin
      logic [63:0] want = expected[i] ? lane_coordinates(inst, quad * 4 + i) : 64'd0;
      if (rsq_data[64*i +: 64] !== want) begin
        fail($sformatf("inst %0d quad %0d lane %0d: reissue data %h, expected %h", inst, quad, i,
                       rsq_data[64*i +: 64], want));
      end
    end
    if (number == 0) begin
      int quads = 0;
      for (int q = 0; q < 8; q++) begin
        quads += (quad_active(inst, q) != 0);
      end
      if (quads == 1) begin
        int latency = int'(cycle - first_return[index]);
        lone_latency_max = (lone_count == 0 || latency > lone_latency_max) ? latency : lone_latency_max;
        lone_latency_min = (lone_count == 0 || latency < lone_latency_min) ? latency : lone_latency_min;
        lone_count++;
      end
    end
    reissues_seen[index] = number + 1;
    reissues++;
    reissues_checked++;
    if (reissues == 1) begin
      first_reissue = cycle;
    end
    last_reissue = cycle;

    result.inst = inst;
    result.subcore = subcore;
    result.slot = slot;
    result.quad = quad;
    result.sample = number + 1;
    result.lod = expected[7:4];
    result.active = expected[3:0];
    result.ready = cycle + 1;
    result.held = 1'b0;
    result.injected = 1'b0;
    result.last_beat = 1'b0;
    if (hold_results) begin
      results.push_back(result);
    end else begin
      work.push_back(result);
    end
  endfunction

  // Queue the first returns of an instruction, with the last beat's quad last
  function automatic void take_instruction(int subcore, int inst, logic [3:0] slot,
                                           logic [2:0] last_quad);
    int hold_quad = -1;
    work_t entry;
    slot_inst[subcore][slot] = inst;
    last_slot[subcore] = slot;
    if ((inst_flags(inst) & FLAG_HOLD) != 0) begin
      for (int q = 0; q < 8; q++) begin
        if (quad_active(inst, q) != 0) begin
          hold_quad = q;
        end
      end
    end
    for (int n = 0; n < 9; n++) begin
      int q = (n < 8) ? n : int'(last_quad);
      if (quad_active(inst, q) == 0 || (n < 8 && q == int'(last_quad))) begin
        continue;
      end
      returns_sent[inst * 8 + q] = 0;
      reissues_seen[inst * 8 + q] = 0;
      entry.inst = inst;
      entry.subcore = 2'(subcore);
      entry.slot = slot;
      entry.quad = 3'(q);
      entry.sample = 0;
      entry.lod = quad_desc(inst, q)[47:44];
      entry.active = quad_active(inst, q);
      entry.ready = cycle + 1;
      entry.held = (q == hold_quad) || ((inst_flags(inst) & FLAG_HOLD_ALL) != 0);
      entry.injected = 1'b0;
      entry.last_beat = (n == 8);
      work.push_back(entry);
    end
  endfunction

  // Pick the next return among the quads that may go in the next cycle
  function automatic int pick();
    int eligible [$];
    for (int n = 0; n < work.size(); n++) begin
      if (work[n].ready <= cycle + 1 && !work[n].held) begin
        eligible.push_back(n);
      end
    end
    if (eligible.size() == 0) begin
      return -1;
    end
    case (order)
      ORDER_FIFO: return eligible[0];
      ORDER_LIFO: return eligible[eligible.size() - 1];
      ORDER_SPREAD: begin
        for (int step = 0; step < 4; step++) begin
          int subcore = (spread_next + step) % 4;
          foreach (eligible[k]) begin
            if (int'(work[eligible[k]].subcore) == subcore) begin
              spread_next = (subcore + 1) % 4;
              return eligible[k];
            end
          end
        end
        return eligible[0];
      end
      default: return eligible[$urandom_range(eligible.size() - 1)];
    endcase
  endfunction

  // Drive one quad as the texture pipe samples it
  function automatic void drive(work_t entry);
    logic [63:0]  desc;
    logic [255:0] data;
    logic [3:0]   resident;
    logic [31:0]  clamp;
    data = {random64(), random64(), random64(), random64()};
    resident = 4'($urandom);
    clamp = $urandom;
    if (!entry.injected) begin
      desc = quad_desc(entry.inst, entry.quad);
      for (int i = 0; i < 4; i++) begin
        int lane = entry.quad * 4 + i;
        logic [7:0] lane_level;
        if (!entry.active[i]) begin
          continue;
        end
        lane_level = lane_clamp(entry.inst, lane, entry.sample);
        resident[i] = ({entry.lod, 4'd0} >= lane_level);
        if (resident[i]) begin
          data[64*i +: 64] = texel(desc[19:0], lane_coordinates(entry.inst, lane), entry.lod);
        end else begin
          data[64*i +: 64] = lane_coordinates(entry.inst, lane);
          clamp[8*i +: 8] = lane_level;
        end
      end
      if (entry.sample == 0) begin
        first_return[entry.inst * 8 + entry.quad] = cycle + 1;
      end
      returns_sent[entry.inst * 8 + entry.quad]++;
      returns++;
      if (returns <= LOG_SIZE) begin
        return_log[returns - 1] = cycle + 1;
      end
    end else begin
      injected++;
    end
    if (verbose) begin
      $display("[%0d] drive inst %0d sub-core %0d slot %0d quad %0d sample %0d lod %0d active %b%s",
               cycle + 1, entry.inst, entry.subcore, entry.slot, entry.quad, entry.sample,
               entry.lod, entry.active, entry.injected ? " injected" : "");
    end
    ret_valid <= 1'b1;
    ret_data <= data;
    ret_resident <= resident;
    ret_active <= entry.active;
    ret_clamp <= clamp;
    ret_tag <= {entry.subcore, entry.slot, entry.quad};
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (clear_stats) begin
      returns = 0;
      injected = 0;
      reissues = 0;
      lone_latency_max = 0;
      lone_latency_min = 0;
      lone_count = 0;
      next_to_last_beat_hits = 0;
      max_credits = credit_count;
    end
    if (!rst_n) begin
      credits.delete();
      work.delete();
      results.delete();
      inject_pending = 0;
      credit_count = 0;
      rsq_held = 1'b0;
      for (int s = 0; s < 4; s++) begin
        for (int n = 0; n < 16; n++) begin
          slot_inst[s][n] = -1;
        end
      end
      ret_valid <= 1'b0;
      rsq_ready <= 1'b1;
    end else begin

      if (verbose) begin
        $display("[%0d] credit %b ret %b tag %h active %b | rsq %b/%b %h", cycle, ret_credit,
                 ret_valid, ret_tag, ret_active, rsq_valid, rsq_ready, rsq_desc);
      end

      // credit pulse, usable four cycles later
      if (ret_credit) begin
        credits.push_back(cycle + 4);
        credit_count = credits.size();
        if (credit_count > max_credits) begin
          max_credits = credit_count;
        end
        if (credit_count > 12) begin
          fail($sformatf("texture pipe holds %0d credits, more than 12", credit_count));
        end
      end

      // hold check on the reissue port
      if (rsq_held && !(rsq_valid && {rsq_data, rsq_desc} == rsq_held_payload)) begin
        fail("reissue changed or withdrawn before transfer");
      end
      rsq_held = rsq_valid && !rsq_ready;
      rsq_held_payload = {rsq_data, rsq_desc};

      if (rsq_valid && rsq_ready) begin
        take_reissue();
      end

      for (int s = 0; s < 4; s++) begin
        if (issued[s] && verbose) begin
          $display("[%0d] issued sub-core %0d inst %0d slot %0d last quad %0d", cycle, s,
                   issued_inst[s], issued_slot[s], issued_quad[s]);
        end
        if (issued[s]) begin
          take_instruction(s, issued_inst[s], issued_slot[s], issued_quad[s]);
        end
      end

      // releases
      if (release_held) begin
        foreach (work[n]) begin
          work[n].held = 1'b0;
        end
      end
      if (!hold_results) begin
        while (results.size() > 0) begin
          work_t entry;
          entry = results.pop_front();
          entry.ready = cycle + 1;
          work.push_back(entry);
        end
      end
      if (inject) begin
        inject_pending++;
      end

      // return in the next cycle when a credit allows
      if (credits.size() > 0 && credits[0] <= cycle + 1 && inject_pending > 0) begin
        work_t entry;
        entry.injected = 1'b1;
        entry.subcore = inject_tag[8:7];
        entry.slot = inject_tag[6:3];
        entry.quad = inject_tag[2:0];
        entry.active = inject_active;
        inject_pending--;
        void'(credits.pop_front());
        drive(entry);
      end else if (credits.size() > 0 && credits[0] <= cycle + 1 && pick() >= 0
                   && !(gap_percent > 0 && $urandom_range(99) < gap_percent)) begin
        int n;
        work_t entry;
        n = pick();
        entry = work[n];
        work.delete(n);
        if (entry.last_beat && entry.ready == cycle + 1) begin
          next_to_last_beat_hits++;
        end
        void'(credits.pop_front());
        drive(entry);
      end else begin
        ret_valid <= 1'b0;
        ret_data <= {random64(), random64(), random64(), random64()};
        ret_resident <= 4'($urandom);
        ret_active <= 4'($urandom);
        ret_clamp <= $urandom;
        ret_tag <= 9'($urandom);
      end
      credit_count = credits.size();

      rsq_ready <= !rsq_hold && ((rsq_stall_percent == 0) || ($urandom_range(99) >= rsq_stall_percent));
    end
  end

  // a quad on the return port always has an active lane
  always @(posedge clk) begin
    if (rst_n && ret_valid) begin
      if (ret_active == 4'd0) begin
        fail("texture pipe returned a quad with no active lane");
      end
    end
  end

  initial begin
    cycle = 0;
    credit_count = 0;
    max_credits = 0;
    returns = 0;
    injected = 0;
    reissues = 0;
    reissues_checked = 0;
    lone_latency_max = 0;
    lone_latency_min = 0;
    lone_count = 0;
    next_to_last_beat_hits = 0;
    spread_next = 0;
    verbose = $test$plusargs("verbose");
    ret_valid = 1'b0;
    rsq_ready = 1'b1;
    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < 16; n++) begin
        slot_inst[s][n] = -1;
      end
    end
  end

endmodule
