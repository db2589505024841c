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

  // slot drained into the output register, and slot freed by its last beat
  input  logic             drained_valid,
  input  logic [3:0]       drained_slot,
  input  logic             free_valid,
  input  logic [3:0]       free_slot,

  // quad in the return input register
  input  logic [3:0]       lookup_slot,
  input  logic [2:0]       lookup_quad,
  output logic             lookup_waiting,
  output logic [1:0]       lookup_count,
  output logic [3:0]       lookup_lod,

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

  logic [SLOTS-1:0]     slot_active_q;
  logic [SLOTS-1:0]     drained_q;
  logic [7:0]           dest_q [SLOTS];
  logic [QUADS_ALL-1:0] waiting_q;
  logic [QUADS_ALL-1:0] parked_q;
  logic [1:0]           count_q [QUADS_ALL];
  logic [3:0]           lod_q [QUADS_ALL];
  logic [3:0]           mask_q [QUADS_ALL];
  logic [3:0]           active_q [QUADS_ALL];
  logic [7:0]           codes_q [QUADS_ALL];

  logic                 parked_any_q;
  logic [3:0]           parked_slot_q;
  logic [2:0]           parked_quad_q;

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

    assign finished[s] = slot_active_q[s] && !drained_q[s] && !(|waiting_q[QUADS*s +: QUADS]);

    // per-quad state
    for (genvar q = 0; q < QUADS; q++) begin : g_quad
      localparam int I = QUADS * s + q;
      logic quad_beat;
      logic quad_result;
      logic quad_unpark;

      assign quad_beat = beat_hit && (beat_quad == 3'(q));
      assign quad_result = result_valid && (result_slot == 4'(s)) && (result_quad == 3'(q));
      assign quad_unpark = unpark_valid && (unpark_slot == 4'(s)) && (unpark_quad == 3'(q));

      // A slot is freed only when no quad waits, so only the lane mask
      // needs clearing. Codes are read only for active lanes.
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          waiting_q[I] <= 1'b0;
        end else if (quad_beat) begin
          waiting_q[I] <= 1'b1;
        end else if (quad_result) begin
          waiting_q[I] <= result_reissue;
        end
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

  // look up the quad in the return input register
  logic lookup_hit;

  always_comb begin
    lookup_waiting = 1'b0;
    lookup_count = 2'd0;
    lookup_lod = 4'd0;
    for (int i = 0; i < QUADS_ALL; i++) begin
      lookup_hit = ({lookup_slot, lookup_quad} == 7'(i));
      lookup_waiting = lookup_waiting | (lookup_hit & waiting_q[i] & slot_active_q[i/QUADS]);
      lookup_count = lookup_count | (count_q[i] & {2{lookup_hit}});
      lookup_lod = lookup_lod | (lod_q[i] & {4{lookup_hit}});
    end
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
