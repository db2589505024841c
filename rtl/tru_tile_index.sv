// Tile index of one FP32 coordinate

module tru_tile_index (
  input  logic [31:16] coordinate,
  input  logic [3:0]  texture_log2,
  input  logic [3:0]  tile_log2,
  output logic [7:0]  tile
);

  logic [4:0] difference;
  logic [3:0] scale;
  logic [7:0] exponent;
  logic [8:0] shifted_exponent;
  logic [2:0] position;
  logic [7:0] significand;

  // tiles across the texture, as a power of two from 0 to 8
  assign difference = {1'b0, texture_log2} - {1'b0, tile_log2};

  always_comb begin
    if (difference[4]) begin
      scale = 4'd0;
    end else if (difference[3:0] > 4'd8) begin
      scale = 4'd8;
    end else begin
      scale = difference[3:0];
    end
  end

  // u * 2**scale lies in [2**position, 2**(position+1)) when below 1.0
  assign exponent = coordinate[30:23];
  assign shifted_exponent = {1'b0, exponent} + {5'd0, scale};
  assign position = shifted_exponent[2:0] + 3'd1;
  assign significand = {1'b1, coordinate[22:16]};

  always_comb begin
    if (coordinate[31]) begin
      tile = 8'd0;
    end else if (exponent >= 8'd127) begin
      tile = 8'((9'd1 << scale) - 9'd1);
    end else if (shifted_exponent < 9'd127) begin
      tile = 8'd0;
    end else begin
      tile = significand >> (3'd7 - position);
    end
  end

endmodule
