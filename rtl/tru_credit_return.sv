// Return credit counter

module tru_credit_return
  import tru_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  slice_credit,
  output logic        ret_credit
);

  logic [3:0]  credit_in;
  logic [3:0]  pending;
  logic [2:0]  arriving;
  logic        send;

  // stage under each slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= '0;
    end else begin
      credit_in <= slice_credit;
    end
  end

  // count the credits in hand
  always_comb begin
    arriving = 3'(credit_in[0]) + 3'(credit_in[1]) + 3'(credit_in[2]) + 3'(credit_in[3]);
    send = (pending != '0) || (credit_in != '0);
  end

  // Start with the whole pool in hand, so that it is granted as pulses
  // once the reset ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 4'(CREDITS);
      ret_credit <= 1'b0;
    end else begin
      pending <= pending + 4'(arriving) - 4'(send);
      ret_credit <= send;
    end
  end

endmodule
