// Return decision and result stages

module tru_return_pipe
  import tru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_reissue_enable,

  // head leaving the FIFO
  input  logic         head_go,
  input  logic         head_merge,
  input  logic [3:0]   head_slot,
  input  logic [2:0]   head_quad,
  input  logic [255:0] head_data,
  input  logic [3:0]   head_resident,
  input  logic [3:0]   head_active,
  input  logic [31:0]  head_clamp,
  input  logic [1:0]   head_count,
  input  logic [3:0]   head_lod,

  // descriptor read in the head's cycle
  input  logic [63:0]  descriptor,

  // decision stage lanes for the staging merge
  output logic [255:0] decide_data,
  output logic [3:0]   decide_active,

  // result stage
  output logic         result_valid,
  output logic [3:0]   result_slot,
  output logic [2:0]   result_quad,
  output logic         result_first,
  output logic [255:0] result_data,
  output logic [3:0]   result_missing,
  output logic         result_reissue,
  output logic [3:0]   result_lod,
  output logic [3:0]   result_mask,
  output logic [1:0]   result_number,
  output logic [3:0]   result_resolve,
  output logic [7:0]   result_codes,
  output logic [63:0]  result_descriptor
);

  logic         decide_valid_q;
  logic         decide_merge_q;
  logic [3:0]   decide_slot_q;
  logic [2:0]   decide_quad_q;
  logic [255:0] decide_data_q;
  logic [3:0]   decide_resident_q;
  logic [3:0]   decide_active_q;
  logic [31:0]  decide_clamp_q;
  logic [1:0]   decide_count_q;
  logic [3:0]   decide_lod_q;

  logic         reissue;
  logic [3:0]   lod;
  logic [3:0]   mask;
  logic [1:0]   number;
  logic [3:0]   resolve;
  logic [7:0]   codes;

  logic         result_valid_q;
  logic [3:0]   result_slot_q;
  logic [2:0]   result_quad_q;
  logic         result_first_q;
  logic [255:0] result_data_q;
  logic [3:0]   result_missing_q;
  logic         result_reissue_q;
  logic [3:0]   result_lod_q;
  logic [3:0]   result_mask_q;
  logic [1:0]   result_number_q;
  logic [3:0]   result_resolve_q;
  logic [7:0]   result_codes_q;
  logic [63:0]  result_descriptor_q;

  // decision stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid_q <= 1'b0;
    end else begin
      decide_valid_q <= head_go;
    end
  end

  always_ff @(posedge clk) begin
    if (head_go) begin
      decide_merge_q <= head_merge;
      decide_slot_q <= head_slot;
      decide_quad_q <= head_quad;
      decide_data_q <= head_data;
      decide_resident_q <= head_resident;
      decide_active_q <= head_active;
      decide_clamp_q <= head_clamp;
      decide_count_q <= head_count;
      decide_lod_q <= head_lod;
    end
  end

  assign decide_data = decide_data_q;
  assign decide_active = decide_active_q;

  // decide the fallback beside the descriptor memory
  tru_lod_decision u_lod_decision (
    .reissue_enable (ctl_reissue_enable),
    .first          (!decide_merge_q),
    .active         (decide_active_q),
    .resident       (decide_resident_q),
    .clamp          (decide_clamp_q),
    .req_level      (descriptor[DESC_REQ_LOD_LO+4 +: 4]),
    .max_lod        (descriptor[DESC_MAX_LOD_LO +: 4]),
    .last_lod       (decide_lod_q),
    .count          (decide_count_q),
    .reissue        (reissue),
    .lod            (lod),
    .mask           (mask),
    .number         (number),
    .resolve        (resolve),
    .codes          (codes)
  );

  // result stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= decide_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_valid_q) begin
      result_slot_q <= decide_slot_q;
      result_quad_q <= decide_quad_q;
      result_first_q <= !decide_merge_q;
      result_data_q <= decide_data_q;
      result_missing_q <= decide_active_q & ~decide_resident_q;
      result_reissue_q <= reissue;
      result_lod_q <= lod;
      result_mask_q <= mask;
      result_number_q <= number;
      result_resolve_q <= resolve;
      result_codes_q <= codes;
      result_descriptor_q <= descriptor;
    end
  end

  assign result_valid = result_valid_q;
  assign result_slot = result_slot_q;
  assign result_quad = result_quad_q;
  assign result_first = result_first_q;
  assign result_data = result_data_q;
  assign result_missing = result_missing_q;
  assign result_reissue = result_reissue_q;
  assign result_lod = result_lod_q;
  assign result_mask = result_mask_q;
  assign result_number = result_number_q;
  assign result_resolve = result_resolve_q;
  assign result_codes = result_codes_q;
  assign result_descriptor = result_descriptor_q;

endmodule
