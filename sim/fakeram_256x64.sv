// Simulation model of fakeram_256x64

module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [255:0];

  // Read the old word on every access; scramble the output when idle so
  // that logic which relies on a held read word fails in simulation.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {8{8'ha5}};
    end
  end

endmodule
