// Fallback queue and reissue output

module tru_fallback_issue
  import tru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // result stage
  input  logic         result_request,
  input  logic [3:0]   result_slot,
  input  logic [2:0]   result_quad,
  input  logic [3:0]   result_lod,
  input  logic [3:0]   result_mask,
  input  logic [1:0]   result_number,
  input  logic [255:0] result_data,
  input  logic [63:0]  result_descriptor,
  output logic         result_park,

  // descriptor memory
  input  logic         descriptor_free,
  output logic         descriptor_read,
  output logic [6:0]   descriptor_address,
  input  logic [63:0]  descriptor,

  // parked quads in staging
  input  logic         parked_any,
  input  logic [3:0]   parked_slot,
  input  logic [2:0]   parked_quad,
  output logic         park_request,
  output logic         park_bank,
  output logic [5:0]   park_address,
  input  logic         park_grant,
  input  logic [255:0] staging_data0,
  input  logic [255:0] staging_data1,
  output logic         unpark_valid,

  // tracker state of the quad being read out
  output logic         readout_parked,
  output logic [3:0]   readout_slot,
  output logic [2:0]   readout_quad,
  input  logic [3:0]   readout_lod,
  input  logic [3:0]   readout_mask,
  input  logic [1:0]   readout_number,

  // reissue pins
  output logic         rsq_valid,
  input  logic         rsq_ready,
  output logic [255:0] rsq_data,
  output logic [61:0]  rsq_desc,
  output logic         evt_parked
);

  localparam int DEPTH = 64;

  // With eight slots or fewer the queue holds every quad in flight, so a
  // quad is never parked and the parking path is left out.
  localparam bit PARKING = (SLOTS * QUADS) > DEPTH;

  logic [6:0]   tag_q [DEPTH];
  logic [5:0]   write_pointer_q;
  logic [5:0]   read_pointer_q;
  logic [6:0]   fill_q;
  logic         queue_empty;
  logic         queue_full;
  logic [6:0]   head_tag;
  logic [5:0]   next_pointer;
  logic [5:0]   launch_pointer;
  logic         queued;
  logic         ahead;
  logic         arriving;
  logic [5:0]   readout_pointer_q;

  logic         load_ready;
  logic         ready_seen_q;
  logic         hint;
  logic         bypass;
  logic         queue_write;
  logic         queue_launch;
  logic         park_launch;
  logic         launch;
  logic         land;
  logic         queue_pop;
  logic [255:0] coordinate_data;

  logic         readout_q;
  logic         readout_parked_q;
  logic [3:0]   readout_slot_q;
  logic [2:0]   readout_quad_q;

  logic         rsq_valid_q;
  logic [255:0] rsq_data_q;
  logic [61:0]  rsq_desc_q;
  logic         parked_q;

  logic [255:0] source_data;
  logic [3:0]   source_lod;
  logic [3:0]   source_mask;
  logic [1:0]   source_number;
  logic [3:0]   source_slot;
  logic [2:0]   source_quad;
  // the sizes and active lanes of the descriptor are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  source_descriptor;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [255:0] masked_data;
  logic [61:0]  assembled_desc;

  assign queue_empty = (fill_q == 7'd0);
  assign queue_full = (fill_q == 7'(DEPTH));

  // the output register takes a reissue when empty or being taken
  assign load_ready = !rsq_valid_q || rsq_ready;

  // load a landing readout first, or let a result bypass an empty queue
  assign arriving = readout_q && (readout_parked_q || (readout_pointer_q == read_pointer_q));
  assign land = arriving && load_ready;
  assign bypass = result_request && queue_empty && !readout_q && load_ready;
  assign queue_write = result_request && !bypass && !queue_full;
  assign result_park = PARKING && result_request && !bypass && queue_full;
  assign queue_pop = land && !readout_parked_q;
  assign unpark_valid = land && readout_parked_q;

  // Start a readout when the output is likely to take it. The next queue
  // entry is read while the previous one lands; if that landing is refused,
  // the read behind it is dropped and the head is read again, so that the
  // reissue port's ready stays out of the SRAM address path.
  assign hint = !rsq_valid_q || ready_seen_q;
  assign ahead = readout_q && !readout_parked_q && (readout_pointer_q == read_pointer_q);
  assign next_pointer = read_pointer_q + 6'd1;
  assign launch_pointer = ahead ? next_pointer : read_pointer_q;
  assign head_tag = tag_q[launch_pointer];
  assign queued = ahead ? (fill_q > 7'd1) : !queue_empty;
  assign queue_launch = !(readout_q && readout_parked_q) && hint && queued && !result_request && descriptor_free;
  assign park_request = !readout_q && hint && queue_empty && parked_any && descriptor_free;
  assign park_launch = park_request && park_grant;
  assign launch = queue_launch || park_launch;

  assign park_bank = parked_quad[0];
  assign park_address = {parked_slot, parked_quad[2:1]};
  assign descriptor_read = launch;
  assign descriptor_address = queue_launch ? head_tag : {parked_slot, parked_quad};

  tru_sram_64x256 u_fallback_coords (
    .clk        (clk),
    .enable     (queue_write || queue_launch),
    .write      (queue_write),
    .address    (queue_write ? write_pointer_q : launch_pointer),
    .write_data (result_data),
    .read_data  (coordinate_data)
  );

  // queue tags and pointers
  always_ff @(posedge clk) begin
    if (queue_write) begin
      tag_q[write_pointer_q] <= {result_slot, result_quad};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 6'd0;
    end else if (queue_write) begin
      write_pointer_q <= write_pointer_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer_q <= 6'd0;
    end else if (queue_pop) begin
      read_pointer_q <= read_pointer_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= 7'd0;
    end else if (queue_write != queue_pop) begin
      fill_q <= queue_write ? fill_q + 7'd1 : fill_q - 7'd1;
    end
  end

  // readout in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_q <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      readout_q <= launch;
      ready_seen_q <= rsq_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      readout_parked_q <= park_launch;
      readout_pointer_q <= launch_pointer;
      {readout_slot_q, readout_quad_q} <= descriptor_address;
    end
  end

  assign readout_parked = readout_q && readout_parked_q;
  assign readout_slot = readout_slot_q;
  assign readout_quad = readout_quad_q;

  // assemble the reissue from the landing readout or the result stage
  always_comb begin
    if (readout_q) begin
      if (!readout_parked_q) begin
        source_data = coordinate_data;
      end else if (readout_quad_q[0]) begin
        source_data = staging_data1;
      end else begin
        source_data = staging_data0;
      end
      source_lod = readout_lod;
      source_mask = readout_mask;
      source_number = readout_number;
      source_slot = readout_slot_q;
      source_quad = readout_quad_q;
      source_descriptor = descriptor;
    end else begin
      source_data = result_data;
      source_lod = result_lod;
      source_mask = result_mask;
      source_number = result_number;
      source_slot = result_slot;
      source_quad = result_quad;
      source_descriptor = result_descriptor;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      masked_data[64*lane +: 64] = source_mask[lane] ? source_data[64*lane +: 64] : 64'd0;
    end
  end

  always_comb begin
    assembled_desc = '0;
    assembled_desc[RSQ_HANDLE_LO +: 20] = source_descriptor[DESC_HANDLE_LO +: 20];
    assembled_desc[RSQ_SAMPLER_LO +: 12] = source_descriptor[DESC_SAMPLER_LO +: 12];
    assembled_desc[RSQ_LOD_LO +: 4] = source_lod;
    assembled_desc[RSQ_MASK_LO +: 4] = source_mask;
    assembled_desc[RSQ_NUMBER_LO +: 2] = source_number;
    assembled_desc[RSQ_MAX_LOD_LO +: 4] = source_descriptor[DESC_MAX_LOD_LO +: 4];
    assembled_desc[RSQ_REQ_LOD_LO +: 8] = source_descriptor[DESC_REQ_LOD_LO +: 8];
    assembled_desc[RSQ_SLOT_LO +: 4] = source_slot;
    assembled_desc[RSQ_QUAD_LO +: 3] = source_quad;
    assembled_desc[RSQ_FINAL_BIT] = (source_number == 2'(MAX_REISSUES))
                                    || (source_lod == source_descriptor[DESC_MAX_LOD_LO +: 4]);
  end

  // reissue output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsq_valid_q <= 1'b0;
      parked_q <= 1'b0;
    end else begin
      rsq_valid_q <= land || bypass || (rsq_valid_q && !rsq_ready);
      parked_q <= result_park;
    end
  end

  always_ff @(posedge clk) begin
    if (land || bypass) begin
      rsq_data_q <= masked_data;
      rsq_desc_q <= assembled_desc;
    end
  end

  assign rsq_valid = rsq_valid_q;
  assign rsq_data = rsq_data_q;
  assign rsq_desc = rsq_desc_q;
  assign evt_parked = parked_q;

endmodule
