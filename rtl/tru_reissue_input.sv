// Reissue input stage

module tru_reissue_input (
  input  logic                clk,
  input  logic                rst_n,

  // from the slice
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [3:0][63:0]    in_data,
  input  logic [61:0]         in_desc,

  // to the arbiter
  output logic                head_valid,
  input  logic                head_taken,
  output logic [3:0][63:0]    head_data,
  output logic [61:0]         head_desc
);

  logic              skid_empty;
  logic [3:0][63:0]  skid_data;
  logic [61:0]       skid_desc;
  logic              take;
  logic              head_free;
  logic              head_load;
  logic              skid_load;

  // The ready to the slice is the skid entry's empty flag, a flop, so the
  // slice sees no logic behind it.
  assign in_ready = skid_empty;
  assign take = in_valid && skid_empty;
  assign head_free = !head_valid || head_taken;
  assign head_load = head_free && (!skid_empty || take);
  assign skid_load = take && !head_free;

  // track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_empty <= 1'b1;
    end else begin
      if (head_free) begin
        head_valid <= !skid_empty || take;
      end
      if (head_free) begin
        skid_empty <= 1'b1;
      end else if (take) begin
        skid_empty <= 1'b0;
      end
    end
  end

  // Keep one register for each lane, so that synthesis can share a clock
  // gate between them.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (head_load) begin
        head_data[lane] <= skid_empty ? in_data[lane] : skid_data[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (skid_load) begin
        skid_data[lane] <= in_data[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_desc <= skid_empty ? in_desc : skid_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_desc <= in_desc;
    end
  end

endmodule
