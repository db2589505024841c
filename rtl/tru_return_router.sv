// Return router

module tru_return_router
  import tru_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // texture return pins
  input  logic                ret_valid,
  input  logic [255:0]        ret_data,
  input  logic [3:0]          ret_resident,
  input  logic [3:0]          ret_active,
  input  logic [31:0]         ret_clamp,
  input  logic [TAG_W-1:0]    ret_tag,

  // one stage under each slice
  output logic [3:0]          slice_valid,
  output logic [3:0][255:0]   slice_data,
  output logic [3:0][3:0]     slice_resident,
  output logic [3:0][3:0]     slice_active,
  output logic [3:0][31:0]    slice_clamp,
  output logic [3:0][3:0]     slice_slot,
  output logic [3:0][2:0]     slice_quad
);

  logic               pin_valid;
  logic [255:0]       pin_data;
  logic [3:0]         pin_resident;
  logic [3:0]         pin_active;
  logic [31:0]        pin_clamp;
  logic [TAG_W-1:0]   pin_tag;
  logic [3:0]         target;

  // register the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= ret_data;
    pin_resident <= ret_resident;
    pin_active <= ret_active;
    pin_clamp <= ret_clamp;
    pin_tag <= ret_tag;
  end

  // decode the sub-core
  always_comb begin
    for (int k = 0; k < SUBCORES; k++) begin
      target[k] = pin_valid && (pin_tag[8:7] == 2'(k));
    end
  end

  // stage under each slice
  for (genvar k = 0; k < SUBCORES; k++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_valid[k] <= 1'b0;
      end else begin
        slice_valid[k] <= target[k];
      end
    end

    always_ff @(posedge clk) begin
      if (target[k]) begin
        slice_data[k] <= pin_data;
        slice_resident[k] <= pin_resident;
        slice_active[k] <= pin_active;
        slice_clamp[k] <= pin_clamp;
        slice_slot[k] <= pin_tag[6:3];
        slice_quad[k] <= pin_tag[2:0];
      end
    end
  end

endmodule
