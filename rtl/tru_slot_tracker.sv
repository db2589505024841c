// Slot tracker

module tru_slot_tracker
  import tru_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // accepted descriptor beat
  input  logic             beat_valid,
  input  logic [3:0]       beat_slot,
  input  logic [2:0]       beat_quad,
  input  logic             beat_last,
  input  logic [3:0]       beat_active,
  input  logic [7:0]       beat_dest,

  // return taken at the FIFO's head
  input  logic             taken_valid,
  input  logic [3:0]       taken_slot,
  input  logic [2:0]       taken_quad,

  // outcome of a return
  input  logic             result_valid,
  input  logic [3:0]       result_slot,
  input  logic [2:0]       result_quad,
  input  logic             result_reissue,
  input  logic             result_park,
  input  logic [3:0]       result_lod,
  input  logic [3:0]       result_mask,
  input  logic [1:0]       result_number,
  input  logic [3:0]       result_resolve,
  input  logic [7:0]       result_codes,

  // parked quad sent
  input  logic             unpark_valid,
  input  logic [3:0]       unpark_slot,
  input  logic [2:0]       unpark_quad,

  // reissue handed to the top, and one taken at the unit's reissue pins
  input  logic             handed_valid,
  input  logic [3:0]       handed_slot,
  input  logic [2:0]       handed_quad,
  input  logic             sent_valid,

  // slot drained into the output register, and slot freed by its last beat
  input  logic             drained_valid,
  input  logic [3:0]       drained_slot,
  input  logic             free_valid,
  input  logic [3:0]       free_slot,

  // quads that can be at the return FIFO's head next cycle
  input  logic [3:0]       kept_slot,
  input  logic [2:0]       kept_quad,
  output logic             kept_waiting,
  output logic [1:0]       kept_count,
  output logic [3:0]       kept_lod,
  input  logic [3:0]       behind_slot,
  input  logic [2:0]       behind_quad,
  output logic             behind_waiting,
  output logic [1:0]       behind_count,
  output logic [3:0]       behind_lod,

  // quad being reissued from the queue or its parked copy
  input  logic [3:0]       reissue_slot,
  input  logic [2:0]       reissue_quad,
  output logic [3:0]       reissue_lod,
  output logic [3:0]       reissue_mask,
  output logic [1:0]       reissue_number,

  // beat being drained
  input  logic [3:0]       drain_slot,
  input  logic [1:0]       drain_beat,
  output logic [7:0]       drain_active,
  output logic [15:0]      drain_codes,
  output logic [31:0]      drain_pred,
  output logic [7:0]       drain_dest,
  output logic [SLOTS-1:0] finished,

  // lowest-index parked quad, not the one being read
  input  logic             exclude_valid,
  input  logic [3:0]       exclude_slot,
  input  logic [2:0]       exclude_quad,
  output logic             parked_any,
  output logic [3:0]       parked_slot,
  output logic [2:0]       parked_quad
);

  localparam int QUADS_ALL = SLOTS * QUADS;

  // The top holds at most five of one slice's reissues between their
  // handover and the pulse's arrival here. Its input stage, spare entry and
  // pin register hold four and the pulse takes three cycles, but a transfer
  // at the pins empties the spare entry, so they are never all full at once.
  localparam int SENT_DEPTH = 5;
  localparam int SENT_FILL_W = $clog2(SENT_DEPTH + 1);

  typedef enum logic [1:0] {
    IDLE,
    WAITING,
    DECIDING,
    PENDING
  } quad_state_t;

  logic [SLOTS-1:0]     slot_active_q;
  logic [SLOTS-1:0]     drained_q;
  logic [7:0]           dest_q [SLOTS];
  quad_state_t          state_q [QUADS_ALL];
  logic [QUADS_ALL-1:0] idle;
  logic [QUADS_ALL-1:0] expecting;
  logic [QUADS_ALL-1:0] parked_q;
  logic [1:0]           count_q [QUADS_ALL];
  logic [3:0]           lod_q [QUADS_ALL];
  logic [3:0]           mask_q [QUADS_ALL];
  logic [3:0]           active_q [QUADS_ALL];
  logic [7:0]           codes_q [QUADS_ALL];

  logic                 parked_any_q;
  logic [3:0]           parked_slot_q;
  logic [2:0]           parked_quad_q;

  logic [6:0]              sent_tag_q [SENT_DEPTH];
  logic [SENT_DEPTH-1:0]   sent_write_q;
  logic [SENT_DEPTH-1:0]   sent_read_q;
  logic [SENT_FILL_W-1:0]  sent_fill_q;
  logic [6:0]              sent_head;

  // per-slot state
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic clear;
    logic beat_hit;

    assign clear = free_valid && (free_slot == 4'(s));
    assign beat_hit = beat_valid && (beat_slot == 4'(s));

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        slot_active_q[s] <= 1'b0;
      end else if (beat_hit && beat_last) begin
        slot_active_q[s] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        drained_q[s] <= 1'b0;
      end else if (drained_valid && (drained_slot == 4'(s))) begin
        drained_q[s] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (beat_hit) begin
        dest_q[s] <= beat_dest;
      end
    end

    assign finished[s] = slot_active_q[s] && !drained_q[s] && (&idle[QUADS*s +: QUADS]);

    // per-quad state
    for (genvar q = 0; q < QUADS; q++) begin : g_quad
      localparam int I = QUADS * s + q;
      logic quad_beat;
      logic quad_taken;
      logic quad_result;
      logic quad_unpark;
      logic quad_sent;

      assign quad_beat = beat_hit && (beat_quad == 3'(q));
      assign quad_taken = taken_valid && (taken_slot == 4'(s)) && (taken_quad == 3'(q));
      assign quad_result = result_valid && (result_slot == 4'(s)) && (result_quad == 3'(q));
      assign quad_unpark = unpark_valid && (unpark_slot == 4'(s)) && (unpark_quad == 3'(q));
      assign quad_sent = sent_valid && (sent_head == 7'(I));

      // A decided reissue stays pending, queued, parked or in the top's
      // buffers, until the unit's pins take it. A slot is freed only when
      // every quad is idle, so only the lane mask needs clearing. Codes are
      // read only for active lanes.
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          state_q[I] <= IDLE;
        end else begin
          case (state_q[I])
            IDLE: begin
              if (quad_beat) begin
                state_q[I] <= WAITING;
              end
            end
            WAITING: begin
              if (quad_taken) begin
                state_q[I] <= DECIDING;
              end
            end
            DECIDING: begin
              if (quad_result) begin
                state_q[I] <= result_reissue ? PENDING : IDLE;
              end
            end
            default: begin
              if (quad_sent) begin
                state_q[I] <= WAITING;
              end
            end
          endcase
        end
      end

      // judge a return by the state after this cycle's reissue pulse
      assign idle[I] = (state_q[I] == IDLE);
      assign expecting[I] = slot_active_q[s] && ((state_q[I] == WAITING) || quad_sent);

      // a taken return finds its quad waiting, a result finds it deciding
      // and a pulse finds it pending
      always_comb begin
        assert (!rst_n || !quad_taken || ((state_q[I] == WAITING) && slot_active_q[s]));
        assert (!rst_n || !quad_result || (state_q[I] == DECIDING));
        assert (!rst_n || !quad_sent || (state_q[I] == PENDING));
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          parked_q[I] <= 1'b0;
        end else if (quad_unpark) begin
          parked_q[I] <= 1'b0;
        end else if (quad_result) begin
          parked_q[I] <= result_park;
        end
      end

      always_ff @(posedge clk) begin
        if (quad_beat) begin
          count_q[I] <= 2'd0;
        end else if (quad_result && result_reissue) begin
          count_q[I] <= result_number;
        end
      end

      always_ff @(posedge clk) begin
        if (quad_result && result_reissue) begin
          lod_q[I] <= result_lod;
          mask_q[I] <= result_mask;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
          active_q[I] <= 4'b0000;
        end else if (quad_beat) begin
          active_q[I] <= beat_active;
        end
      end

      for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        always_ff @(posedge clk) begin
          if (quad_result && result_resolve[lane]) begin
            codes_q[I][2*lane +: 2] <= result_codes[2*lane +: 2];
          end
        end
      end
    end
  end

  // look up the quads that can be at the head next cycle
  logic kept_hit;
  logic behind_hit;

  always_comb begin
    kept_waiting = 1'b0;
    kept_count = 2'd0;
    kept_lod = 4'd0;
    behind_waiting = 1'b0;
    behind_count = 2'd0;
    behind_lod = 4'd0;
    for (int i = 0; i < QUADS_ALL; i++) begin
      kept_hit = ({kept_slot, kept_quad} == 7'(i));
      kept_waiting = kept_waiting | (kept_hit & expecting[i]);
      kept_count = kept_count | (count_q[i] & {2{kept_hit}});
      kept_lod = kept_lod | (lod_q[i] & {4{kept_hit}});
      behind_hit = ({behind_slot, behind_quad} == 7'(i));
      behind_waiting = behind_waiting | (behind_hit & expecting[i]);
      behind_count = behind_count | (count_q[i] & {2{behind_hit}});
      behind_lod = behind_lod | (lod_q[i] & {4{behind_hit}});
    end
  end

  // reissues handed to the top, oldest first
  always_ff @(posedge clk) begin
    for (int i = 0; i < SENT_DEPTH; i++) begin
      if (handed_valid && sent_write_q[i]) begin
        sent_tag_q[i] <= {handed_slot, handed_quad};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_write_q <= SENT_DEPTH'(1);
    end else if (handed_valid) begin
      sent_write_q <= {sent_write_q[SENT_DEPTH-2:0], sent_write_q[SENT_DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_read_q <= SENT_DEPTH'(1);
    end else if (sent_valid) begin
      sent_read_q <= {sent_read_q[SENT_DEPTH-2:0], sent_read_q[SENT_DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_fill_q <= '0;
    end else if (handed_valid != sent_valid) begin
      sent_fill_q <= handed_valid ? sent_fill_q + 1'b1 : sent_fill_q - 1'b1;
    end
  end

  always_comb begin
    sent_head = 7'd0;
    for (int i = 0; i < SENT_DEPTH; i++) begin
      sent_head = sent_head | (sent_tag_q[i] & {7{sent_read_q[i]}});
    end
  end

  // every pulse has its reissue in the list, and the list never overflows
  always_comb begin
    assert (!rst_n || !(sent_valid && (sent_fill_q == '0)));
    assert (!rst_n || !(handed_valid && !sent_valid && (sent_fill_q == SENT_FILL_W'(SENT_DEPTH))));
  end

  // look up the quad being reissued
  logic reissue_hit;

  always_comb begin
    reissue_lod = 4'd0;
    reissue_mask = 4'd0;
    reissue_number = 2'd0;
    for (int i = 0; i < QUADS_ALL; i++) begin
      reissue_hit = ({reissue_slot, reissue_quad} == 7'(i));
      reissue_lod = reissue_lod | (lod_q[i] & {4{reissue_hit}});
      reissue_mask = reissue_mask | (mask_q[i] & {4{reissue_hit}});
      reissue_number = reissue_number | (count_q[i] & {2{reissue_hit}});
    end
  end

  // look up the slot being drained
  logic [31:0] slot_active_lanes;
  logic [63:0] slot_codes;
  logic        drain_hit;

  always_comb begin
    slot_active_lanes = '0;
    slot_codes = '0;
    drain_dest = '0;
    for (int s = 0; s < SLOTS; s++) begin
      drain_hit = (drain_slot == 4'(s));
      for (int q = 0; q < QUADS; q++) begin
        slot_active_lanes[4*q +: 4] = slot_active_lanes[4*q +: 4] | (active_q[QUADS*s+q] & {4{drain_hit}});
        slot_codes[8*q +: 8] = slot_codes[8*q +: 8] | (codes_q[QUADS*s+q] & {8{drain_hit}});
      end
      drain_dest = drain_dest | (dest_q[s] & {8{drain_hit}});
    end
  end

  assign drain_active = slot_active_lanes[8*drain_beat +: 8];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      drain_codes[2*lane +: 2] = drain_active[lane] ? slot_codes[16*drain_beat+2*lane +: 2] : CODE_ZERO;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      drain_pred[lane] = slot_active_lanes[lane] && !slot_codes[2*lane+1];
    end
  end

  // pick a parked quad for the next readout
  logic [QUADS_ALL-1:0] parked_open;
  logic                 pick_any;
  logic [6:0]           pick_index;

  always_comb begin
    parked_open = parked_q;
    for (int i = 0; i < QUADS_ALL; i++) begin
      if (exclude_valid && ({exclude_slot, exclude_quad} == 7'(i))) begin
        parked_open[i] = 1'b0;
      end
    end
  end

  // find the first parked quad per slot, then the first slot
  logic [SLOTS-1:0] slot_parked;
  logic [2:0]       first_quad [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_parked[s] = |parked_open[QUADS*s +: QUADS];
      first_quad[s] = 3'd0;
      for (int q = QUADS - 1; q >= 0; q--) begin
        if (parked_open[QUADS*s+q]) begin
          first_quad[s] = 3'(q);
        end
      end
    end
  end

  always_comb begin
    pick_any = |slot_parked;
    pick_index = 7'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_parked[s]) begin
        pick_index = {4'(s), first_quad[s]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked_any_q <= 1'b0;
    end else begin
      parked_any_q <= pick_any;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_any) begin
      {parked_slot_q, parked_quad_q} <= pick_index;
    end
  end

  assign parked_any = parked_any_q;
  assign parked_slot = parked_slot_q;
  assign parked_quad = parked_quad_q;

endmodule
