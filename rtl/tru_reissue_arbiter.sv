// Reissue arbiter

module tru_reissue_arbiter
  import tru_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // slice reissue ports
  input  logic [3:0]          slice_valid,
  output logic [3:0]          slice_ready,
  input  logic [3:0][255:0]   slice_data,
  input  logic [3:0][61:0]    slice_desc,
  output logic [3:0]          slice_sent,

  // reissue pins
  output logic                rsq_valid,
  input  logic                rsq_ready,
  output logic [255:0]        rsq_data,
  output logic [63:0]         rsq_desc
);

  logic [3:0]              head_valid;
  logic [3:0]              head_taken;
  logic [3:0][255:0]       head_data;
  logic [3:0][61:0]        head_desc;
  logic [3:0]              priority_mask;
  logic [3:0]              masked;
  logic [3:0]              choice;
  logic [1:0]              choice_index;
  logic [255:0]            choice_data;
  logic [61:0]             choice_desc;
  logic                    out_free;
  logic                    out_load;
  logic                    pin_free;
  logic                    spare_full;
  logic [255:0]            spare_data;
  logic [63:0]             spare_desc;
  logic [3:0]              sent_q;

  // input stage under each slice
  for (genvar k = 0; k < SUBCORES; k++) begin : g_input
    tru_reissue_input u_input (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (slice_valid[k]),
      .in_ready   (slice_ready[k]),
      .in_data    (slice_data[k]),
      .in_desc    (slice_desc[k]),
      .head_valid (head_valid[k]),
      .head_taken (head_taken[k]),
      .head_data  (head_data[k]),
      .head_desc  (head_desc[k])
    );
  end

  // pick round robin, starting after the last winner
  always_comb begin
    masked = head_valid & priority_mask;
    choice = '0;
    for (int k = SUBCORES - 1; k >= 0; k--) begin
      if (head_valid[k]) begin
        choice = 4'b0001 << k;
      end
    end
    for (int k = SUBCORES - 1; k >= 0; k--) begin
      if (masked[k]) begin
        choice = 4'b0001 << k;
      end
    end
  end

  always_comb begin
    choice_index = '0;
    choice_data = '0;
    choice_desc = '0;
    for (int k = 0; k < SUBCORES; k++) begin
      if (choice[k]) begin
        choice_index = 2'(k);
      end
      choice_data = choice_data | ({256{choice[k]}} & head_data[k]);
      choice_desc = choice_desc | ({62{choice[k]}} & head_desc[k]);
    end
  end

  // The arbiter takes a head whenever the spare entry is empty, a flop, so
  // rsq_ready reaches only the pin register and the spare entry. Fed to the
  // input stages' load enables, rsq_ready crossed the strip to all four
  // stages behind the pins' 380 ps budget and missed the clock gates'
  // enable setup by 36 ps after the top's clock tree (run T16).
  assign out_free = !spare_full;
  assign out_load = out_free && (head_valid != '0);
  assign head_taken = choice & {4{out_free}};
  assign pin_free = !rsq_valid || rsq_ready;

  // advance the priority past the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= 4'b1111;
    end else if (out_load) begin
      priority_mask <= ~((choice << 1) - 4'b0001);
    end
  end

  // The spare entry holds the winner that finds the pin register stalled,
  // and hands it on first once the pins take their record.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_full <= 1'b0;
    end else if (pin_free) begin
      spare_full <= 1'b0;
    end else if (out_load) begin
      spare_full <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && !pin_free) begin
      spare_data <= choice_data;
      spare_desc[RSQ_SUBCORE_LO +: 2] <= choice_index;
      spare_desc[RSQ_SUBCORE_LO-1:0] <= choice_desc;
    end
  end

  // output register at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsq_valid <= 1'b0;
    end else if (pin_free) begin
      rsq_valid <= spare_full || out_load;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_free && (spare_full || out_load)) begin
      if (spare_full) begin
        rsq_data <= spare_data;
        rsq_desc <= spare_desc;
      end else begin
        rsq_data <= choice_data;
        rsq_desc[RSQ_SUBCORE_LO +: 2] <= choice_index;
        rsq_desc[RSQ_SUBCORE_LO-1:0] <= choice_desc;
      end
    end
  end

  // Tell each slice when the pins take one of its reissues. The pulse is
  // registered at the pins and again under the slice, so that rsq_ready
  // stays out of the strip's long wires.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= '0;
      slice_sent <= '0;
    end else begin
      for (int k = 0; k < SUBCORES; k++) begin
        sent_q[k] <= rsq_valid && rsq_ready && (rsq_desc[RSQ_SUBCORE_LO +: 2] == 2'(k));
      end
      slice_sent <= sent_q;
    end
  end

endmodule
