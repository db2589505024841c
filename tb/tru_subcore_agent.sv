// Sub-core agent

module tru_subcore_agent
  import tru_tb_pkg::*;
#(
  parameter int ID = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  // issue
  output logic         iss_valid,
  input  logic         iss_ready,
  output logic [3:0]   iss_slot,
  output logic [2:0]   iss_quad,
  output logic         iss_last,
  output logic [63:0]  iss_desc,
  output logic [7:0]   iss_dest,

  // register write
  input  logic         rf_valid,
  output logic         rf_ready,
  input  logic [511:0] rf_data,
  input  logic [7:0]   rf_mask,
  input  logic [15:0]  rf_codes,
  input  logic [1:0]   rf_beat,
  input  logic [7:0]   rf_dest,
  input  logic [3:0]   rf_slot,
  input  logic         rf_last,
  input  logic [31:0]  rf_pred,

  // test control
  input  logic         start,
  input  int           first,
  input  int           count,
  input  int           rf_stall_percent,
  input  int           issue_gap_percent,
  input  logic         serial,

  // last beat taken, for the texture pipe
  output logic         issued,
  output int           issued_inst,
  output logic [3:0]   issued_slot,
  output logic [2:0]   issued_quad,

  output int           done_count,
  output int           in_flight,
  output int           beats_checked
);

  int          todo [$];
  logic [15:0] slot_busy;
  logic [15:0] slot_issued;
  int          slot_inst [16];

  logic        issuing;
  int          current;
  logic [3:0]  current_slot;
  int          beat_quads [8];
  int          beat_total;
  int          beat_index;

  logic        rf_open;
  logic [3:0]  rf_open_slot;
  logic [1:0]  rf_next_beat;
  logic        rf_held;
  logic [599:0] rf_held_payload;
  int          ready_low_cycles;
  logic        ready_seen;

  assign issued = iss_valid && iss_ready && iss_last;
  assign issued_inst = current;
  assign issued_slot = iss_slot;
  assign issued_quad = iss_quad;

  function automatic logic [599:0] rf_payload();
    return {rf_data, rf_mask, rf_codes, rf_beat, rf_dest, rf_slot, rf_last, rf_pred};
  endfunction

  // Check one register-write beat against the model
  function automatic void check_beat();
    int inst;
    logic [31:0] predicate;
    if (!slot_busy[rf_slot] || !slot_issued[rf_slot]) begin
      fail($sformatf("sub-core %0d: register write for slot %0d, which has no issued instruction",
                     ID, rf_slot));
      return;
    end
    if (rf_open && (rf_slot != rf_open_slot || rf_beat != rf_next_beat)) begin
      fail($sformatf("sub-core %0d: beat %0d of slot %0d inside slot %0d, expected beat %0d",
                     ID, rf_beat, rf_slot, rf_open_slot, rf_next_beat));
      return;
    end
    if (!rf_open && rf_beat != 0) begin
      fail($sformatf("sub-core %0d: slot %0d starts with beat %0d", ID, rf_slot, rf_beat));
      return;
    end
    inst = slot_inst[rf_slot];
    if (rf_dest != inst_dest(inst)) begin
      fail($sformatf("sub-core %0d slot %0d: dest %h, expected %h", ID, rf_slot, rf_dest,
                     inst_dest(inst)));
    end
    if (rf_last != (rf_beat == 2'd3)) begin
      fail($sformatf("sub-core %0d slot %0d: last %0d on beat %0d", ID, rf_slot, rf_last, rf_beat));
    end
    for (int i = 0; i < 8; i++) begin
      int lane = 8 * rf_beat + i;
      if (rf_mask[i] !== lane_mask(inst, lane)) begin
        fail($sformatf("sub-core %0d inst %0d lane %0d: mask %0d, expected %0d", ID, inst, lane,
                       rf_mask[i], lane_mask(inst, lane)));
      end
      if (rf_codes[2*i +: 2] !== lane_code(inst, lane)) begin
        fail($sformatf("sub-core %0d inst %0d lane %0d: code %b, expected %b", ID, inst, lane,
                       rf_codes[2*i +: 2], lane_code(inst, lane)));
      end
      if (rf_data[64*i +: 64] !== lane_data(inst, lane)) begin
        fail($sformatf("sub-core %0d inst %0d lane %0d: data %h, expected %h", ID, inst, lane,
                       rf_data[64*i +: 64], lane_data(inst, lane)));
      end
    end
    predicate = '0;
    if (rf_beat == 2'd3) begin
      for (int lane = 0; lane < 32; lane++) begin
        predicate[lane] = lane_mask(inst, lane) && !lane_code(inst, lane)[1];
      end
    end
    if (rf_pred !== predicate) begin
      fail($sformatf("sub-core %0d inst %0d beat %0d: predicate %h, expected %h", ID, inst,
                     rf_beat, rf_pred, predicate));
    end
  endfunction

  // Start the next instruction in a free slot
  function automatic void start_instruction();
    int free [$];
    int slot;
    int inst;
    int quads [$];
    for (int s = 0; s < tru_pkg::SLOTS; s++) begin
      if (!slot_busy[s]) begin
        free.push_back(s);
      end
    end
    if (free.size() == 0) begin
      return;
    end
    slot = serial ? free[0] : free[$urandom_range(free.size() - 1)];
    inst = todo.pop_front();
    for (int q = 0; q < 8; q++) begin
      if (quad_active(inst, q) != 0) begin
        quads.push_back(q);
      end
    end
    if ((inst_flags(inst) & FLAG_ORDERED) == 0) begin
      quads.shuffle();
    end
    beat_total = quads.size();
    for (int b = 0; b < beat_total; b++) begin
      beat_quads[b] = quads[b];
    end
    beat_index = 0;
    current = inst;
    current_slot = 4'(slot);
    slot_busy[slot] = 1'b1;
    slot_issued[slot] = 1'b0;
    slot_inst[slot] = inst;
    issuing = 1'b1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      todo.delete();
      slot_busy = '0;
      slot_issued = '0;
      issuing = 1'b0;
      rf_open = 1'b0;
      rf_held = 1'b0;
      in_flight = 0;
      ready_low_cycles = 0;
      ready_seen = 1'b0;
      iss_valid <= 1'b0;
      // keep ready high in reset, so that a transfer during reset would be seen
      rf_ready <= 1'b1;
    end else begin

      // hold check on the register-write port
      if (rf_held && !(rf_valid && rf_payload() == rf_held_payload)) begin
        fail($sformatf("sub-core %0d: register-write beat changed or withdrawn before transfer", ID));
      end
      rf_held = rf_valid && !rf_ready;
      rf_held_payload = rf_payload();

      // register-write beat
      if (rf_valid && rf_ready) begin
        check_beat();
        beats_checked++;
        rf_open = (rf_beat != 2'd3);
        rf_open_slot = rf_slot;
        rf_next_beat = rf_beat + 2'd1;
        if (rf_beat == 2'd3) begin
          slot_busy[rf_slot] = 1'b0;
          done_count <= done_count + 1;
          in_flight--;
        end
      end

      // issue readiness bound
      if (iss_ready) begin
        ready_seen = 1'b1;
        ready_low_cycles = 0;
      end else if (ready_seen) begin
        ready_low_cycles++;
        if (ready_low_cycles > 8) begin
          fail($sformatf("sub-core %0d: iss_ready low for more than 8 cycles", ID));
        end
      end

      // descriptor beat taken
      if (iss_valid && iss_ready) begin
        beat_index++;
        if (iss_last) begin
          slot_issued[current_slot] = 1'b1;
          issuing = 1'b0;
        end
      end

      // new instructions
      if (start) begin
        for (int inst = first; inst < first + count; inst++) begin
          if (inst_subcore(inst) == ID) begin
            todo.push_back(inst);
          end
        end
      end
      if (!issuing && todo.size() > 0 && !(serial && in_flight > 0)) begin
        start_instruction();
        if (issuing) begin
          in_flight++;
        end
      end

      // drive the next beat, with optional gaps between beats
      if (issuing && !(iss_valid && !iss_ready)
          && !(issue_gap_percent > 0 && $urandom_range(99) < issue_gap_percent)) begin
        iss_valid <= 1'b1;
        iss_slot <= current_slot;
        iss_quad <= 3'(beat_quads[beat_index]);
        iss_last <= (beat_index == beat_total - 1);
        iss_desc <= quad_desc(current, beat_quads[beat_index]);
        iss_dest <= inst_dest(current);
      end else if (!(iss_valid && !iss_ready)) begin
        iss_valid <= 1'b0;
        iss_slot <= 4'($urandom);
        iss_quad <= 3'($urandom);
        iss_last <= 1'($urandom);
        iss_desc <= random64();
        iss_dest <= 8'($urandom);
      end

      rf_ready <= (rf_stall_percent == 0) || ($urandom_range(99) >= rf_stall_percent);
    end
  end

  initial begin
    done_count = 0;
    in_flight = 0;
    beats_checked = 0;
    iss_valid = 1'b0;
    rf_ready = 1'b1;
  end

endmodule
