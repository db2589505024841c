// LOD decision

module tru_lod_decision
  import tru_pkg::*;
(
  input  logic        reissue_enable,
  input  logic        first,
  input  logic [3:0]  active,
  input  logic [3:0]  resident,
  input  logic [31:0] clamp,
  input  logic [3:0]  req_level,
  input  logic [3:0]  max_lod,
  input  logic [3:0]  last_lod,
  input  logic [1:0]  count,
  output logic        reissue,
  output logic [3:0]  lod,
  output logic [3:0]  mask,
  output logic [1:0]  number,
  output logic [3:0]  resolve,
  output logic [7:0]  codes
);

  logic [3:0] missing;
  logic [4:0] ceiling [4];
  logic [4:0] largest;
  logic [4:0] last_step;
  logic [3:0] req_step;
  logic [3:0] step;
  logic [4:0] largest_below;
  logic [4:0] limit;
  logic       above_step;
  logic       capped;
  logic       exhausted;

  assign missing = active & ~resident;

  // round each clamp up to a whole level
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      ceiling[lane] = {1'b0, clamp[8*lane+4 +: 4]} + {4'b0, |clamp[8*lane +: 4]};
    end
  end

  // take the coarsest level among the missing lanes
  always_comb begin
    largest = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (missing[lane] && ceiling[lane] > largest) begin
        largest = ceiling[lane];
      end
    end
  end

  // The descriptor arrives late from its SRAM, so the compares against it
  // run in parallel. previous + 1 never exceeds max_lod when the quad is
  // reissued, so only the largest clamp level needs capping.
  assign limit = {1'b0, max_lod};
  assign last_step = {1'b0, last_lod} + 5'd1;
  assign req_step = req_level + 4'd1;
  assign largest_below = largest - 5'd1;
  assign step = first ? req_step : last_step[3:0];
  assign above_step = first ? ((largest != 5'd0) && (largest_below > {1'b0, req_level})) : (largest > last_step);
  assign capped = (largest >= limit);
  assign exhausted = first ? (req_level >= max_lod) : (last_lod >= max_lod);

  // pick min(max(largest, previous + 1), max_lod)
  always_comb begin
    if (capped) begin
      lod = max_lod;
    end else if (above_step) begin
      lod = largest[3:0];
    end else begin
      lod = step;
    end
  end

  // decide for the whole quad
  assign reissue = (|missing) && reissue_enable && !exhausted && (count != 2'(MAX_REISSUES));
  assign mask = missing;
  assign number = count + 2'd1;

  // code the lanes that end with this return
  assign resolve = (active & resident) | (reissue ? 4'b0000 : missing);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (active[lane] && resident[lane]) begin
        codes[2*lane +: 2] = first ? CODE_RESIDENT : CODE_FALLBACK;
      end else begin
        codes[2*lane +: 2] = CODE_ZERO;
      end
    end
  end

endmodule
