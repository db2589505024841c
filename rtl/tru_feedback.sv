// Feedback records and coalescing queue

module tru_feedback
  import tru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_fb_enable,

  // result stage
  input  logic         result_valid,
  input  logic         result_first,
  input  logic [3:0]   result_missing,
  // only the handle, sizes and requested level, and the upper half of
  // each coordinate, decide a record
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] result_data,
  input  logic [63:0]  result_descriptor,
  /* verilator lint_on UNUSEDSIGNAL */

  // record port
  output logic         fbr_valid,
  input  logic         fbr_ready,
  output logic [FBR_W-1:0] fbr_record,
  output logic [2:0]   evt_drop_feedback
);

  localparam int PLACES = 4;

  logic [7:0]  tile_x [4];
  logic [7:0]  tile_y [4];
  logic [3:0]  record_lanes;

  logic [3:0]  lanes_q;
  logic [7:0]  tile_x_q [4];
  logic [7:0]  tile_y_q [4];
  logic [19:0] handle_q;
  logic [3:0]  lod_q;

  logic [PLACES-1:0] place_valid_q;
  logic [19:0]       place_handle_q [PLACES];
  logic [7:0]        place_x_q [PLACES];
  logic [7:0]        place_y_q [PLACES];
  logic [3:0]        place_lod_q [PLACES];
  logic [1:0]        turn_q;

  logic [3:0]        distinct;
  logic [PLACES-1:0] leaving;
  logic              leave_any;
  logic [1:0]        leave_index;
  logic [PLACES-1:0] held;
  logic [PLACES-1:0] same_handle;
  logic [PLACES-1:0] lowered;
  logic [3:0]        unmatched;
  logic [PLACES-1:0] taken;
  logic [1:0]        taken_by [PLACES];
  logic [2:0]        dropped;
  logic              placed;

  logic              fbr_valid_q;
  logic [FBR_W-1:0]  fbr_record_q;
  logic [2:0]        dropped_q;

  // tile of every lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    tru_tile_index u_tile_x (
      .coordinate   (result_data[64*lane+16 +: 16]),
      .texture_log2 (result_descriptor[DESC_TEX_W_LO +: 4]),
      .tile_log2    (result_descriptor[DESC_TILE_W_LO +: 4]),
      .tile         (tile_x[lane])
    );

    tru_tile_index u_tile_y (
      .coordinate   (result_data[64*lane+48 +: 16]),
      .texture_log2 (result_descriptor[DESC_TEX_H_LO +: 4]),
      .tile_log2    (result_descriptor[DESC_TILE_H_LO +: 4]),
      .tile         (tile_y[lane])
    );
  end

  assign record_lanes = (result_valid && result_first && ctl_fb_enable) ? result_missing : 4'b0000;

  // record stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_q <= 4'b0000;
    end else begin
      lanes_q <= record_lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (|record_lanes) begin
      for (int lane = 0; lane < 4; lane++) begin
        tile_x_q[lane] <= tile_x[lane];
        tile_y_q[lane] <= tile_y[lane];
      end
      handle_q <= result_descriptor[DESC_HANDLE_LO +: 20];
      lod_q <= result_descriptor[DESC_REQ_LOD_LO+4 +: 4];
    end
  end

  // keep the first lane of each distinct tile
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      distinct[i] = lanes_q[i];
      for (int j = 0; j < 4; j++) begin
        if ((j < i) && lanes_q[j] && (tile_x_q[j] == tile_x_q[i]) && (tile_y_q[j] == tile_y_q[i])) begin
          distinct[i] = 1'b0;
        end
      end
    end
  end

  // send one place to the output register when it is empty, in turn
  always_comb begin
    leaving = '0;
    leave_any = 1'b0;
    leave_index = turn_q;
    for (int k = PLACES - 1; k >= 0; k--) begin
      if (place_valid_q[2'(turn_q + 2'(k))]) begin
        leave_index = 2'(turn_q + 2'(k));
      end
    end
    if (!fbr_valid_q && (|place_valid_q)) begin
      leave_any = 1'b1;
      leaving[leave_index] = 1'b1;
    end
  end

  assign held = place_valid_q & ~leaving;

  // merge records into held places for the same tile
  always_comb begin
    lowered = '0;
    unmatched = distinct;
    for (int p = 0; p < PLACES; p++) begin
      same_handle[p] = held[p] && (place_handle_q[p] == handle_q);
      for (int i = 0; i < 4; i++) begin
        if (distinct[i] && same_handle[p] && (place_x_q[p] == tile_x_q[i]) && (place_y_q[p] == tile_y_q[i])) begin
          lowered[p] = 1'b1;
          unmatched[i] = 1'b0;
        end
      end
    end
  end

  // give other records free places in lane order, and drop the rest
  always_comb begin
    taken = '0;
    dropped = 3'd0;
    for (int p = 0; p < PLACES; p++) begin
      taken_by[p] = 2'd0;
    end
    for (int i = 0; i < 4; i++) begin
      placed = 1'b0;
      if (unmatched[i]) begin
        for (int p = 0; p < PLACES; p++) begin
          if (!placed && !held[p] && !taken[p]) begin
            taken[p] = 1'b1;
            taken_by[p] = 2'(i);
            placed = 1'b1;
          end
        end
        if (!placed) begin
          dropped = dropped + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid_q <= '0;
      turn_q <= 2'd0;
    end else begin
      place_valid_q <= held | taken;
      if (leave_any) begin
        turn_q <= leave_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PLACES; p++) begin
      if (taken[p]) begin
        place_handle_q[p] <= handle_q;
        place_x_q[p] <= tile_x_q[taken_by[p]];
        place_y_q[p] <= tile_y_q[taken_by[p]];
        place_lod_q[p] <= lod_q;
      end else if (lowered[p] && (lod_q < place_lod_q[p])) begin
        place_lod_q[p] <= lod_q;
      end
    end
  end

  // record output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fbr_valid_q <= 1'b0;
      dropped_q <= 3'd0;
    end else begin
      fbr_valid_q <= leave_any || (fbr_valid_q && !fbr_ready);
      dropped_q <= dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (leave_any) begin
      fbr_record_q[FBR_HANDLE_LO +: 20] <= place_handle_q[leave_index];
      fbr_record_q[FBR_TILE_X_LO +: 8] <= place_x_q[leave_index];
      fbr_record_q[FBR_TILE_Y_LO +: 8] <= place_y_q[leave_index];
      fbr_record_q[FBR_LOD_LO +: 4] <= place_lod_q[leave_index];
    end
  end

  assign fbr_valid = fbr_valid_q;
  assign fbr_record = fbr_record_q;
  assign evt_drop_feedback = dropped_q;

endmodule
