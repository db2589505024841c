// One registered copy of the core reset, for one slice

// Each slice gets its own copy, placed near its reset pin. The copies are
// separate instances of this module, kept as hierarchy in synthesis, so
// that the equal registers are not merged into one that drives every
// slice.
module tru_reset_copy (
  input  logic clk,
  input  logic rst_n,
  output logic copy_rst_n
);

  always_ff @(posedge clk) begin
    copy_rst_n <= rst_n;
  end

endmodule
