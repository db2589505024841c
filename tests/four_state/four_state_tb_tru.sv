// Four-state reset testbench of the top

`timescale 1ns/1ps

module four_state_tb_tru;

  localparam real PERIOD = 0.943;
  localparam real CFG_PERIOD = 5.0;
  localparam int  RESET_CYCLES = 32;
  localparam int  CYCLES = 300;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  always #(PERIOD / 2.0) clk = ~clk;
  always #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;

  // Idle inputs: no valid or request, every sink ready, functional mode
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic         ret_valid = 1'b0;
  logic [255:0] ret_data = '0;
  logic [3:0]   ret_resident = '0;
  logic [3:0]   ret_active = '0;
  logic [31:0]  ret_clamp = '0;
  logic [8:0]   ret_tag = '0;
  logic         rsq_ready = 1'b1;
  logic         l1_ready = 1'b1;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [5:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   iss_valid = '0;
  logic [3:0]   iss_last = '0;
  logic [3:0]   rf_ready = '1;

  wire       ret_credit;
  wire       rsq_valid;
  wire       l1_valid;
  wire       cfg_ack;
  wire [3:0] iss_ready;
  wire [3:0] rf_valid;

  tru u_design (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data),
    .ret_resident (ret_resident),
    .ret_active   (ret_active),
    .ret_clamp    (ret_clamp),
    .ret_tag      (ret_tag),
    .ret_credit   (ret_credit),
    .rsq_valid    (rsq_valid),
    .rsq_ready    (rsq_ready),
    .rsq_data     (),
    .rsq_desc     (),
    .l1_valid     (l1_valid),
    .l1_ready     (l1_ready),
    .l1_addr      (),
    .l1_data      (),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (),
    .iss0_valid (iss_valid[0]), .iss0_ready (iss_ready[0]), .iss0_slot ('0), .iss0_quad ('0),
    .iss0_last (iss_last[0]), .iss0_desc ('0), .iss0_dest ('0),
    .rf0_valid (rf_valid[0]), .rf0_ready (rf_ready[0]), .rf0_data (), .rf0_mask (), .rf0_codes (),
    .rf0_beat (), .rf0_dest (), .rf0_slot (), .rf0_last (), .rf0_pred (),
    .iss1_valid (iss_valid[1]), .iss1_ready (iss_ready[1]), .iss1_slot ('0), .iss1_quad ('0),
    .iss1_last (iss_last[1]), .iss1_desc ('0), .iss1_dest ('0),
    .rf1_valid (rf_valid[1]), .rf1_ready (rf_ready[1]), .rf1_data (), .rf1_mask (), .rf1_codes (),
    .rf1_beat (), .rf1_dest (), .rf1_slot (), .rf1_last (), .rf1_pred (),
    .iss2_valid (iss_valid[2]), .iss2_ready (iss_ready[2]), .iss2_slot ('0), .iss2_quad ('0),
    .iss2_last (iss_last[2]), .iss2_desc ('0), .iss2_dest ('0),
    .rf2_valid (rf_valid[2]), .rf2_ready (rf_ready[2]), .rf2_data (), .rf2_mask (), .rf2_codes (),
    .rf2_beat (), .rf2_dest (), .rf2_slot (), .rf2_last (), .rf2_pred (),
    .iss3_valid (iss_valid[3]), .iss3_ready (iss_ready[3]), .iss3_slot ('0), .iss3_quad ('0),
    .iss3_last (iss_last[3]), .iss3_desc ('0), .iss3_dest ('0),
    .rf3_valid (rf_valid[3]), .rf3_ready (rf_ready[3]), .rf3_data (), .rf3_mask (), .rf3_codes (),
    .rf3_beat (), .rf3_dest (), .rf3_slot (), .rf3_last (), .rf3_pred ()
  );

  // Checked outputs: the handshakes and the credit on clk, the acknowledge
  // on cfg_clk. Payload buses and read data may hold X while not valid.
  // The handshakes are gated low from the moment rst_n falls and cfg_ack is
  // low while cfg_rst_n is, so all are checked through the reset too.
  localparam int OUTPUTS = 12;
  wire [OUTPUTS-2:0] control = {rf_valid, iss_ready, l1_valid, rsq_valid, ret_credit};

  function automatic string output_name(int index);
    case (index)
      0: return "ret_credit";
      1: return "rsq_valid";
      2: return "l1_valid";
      3, 4, 5, 6: return $sformatf("iss%0d_ready", index - 3);
      7, 8, 9, 10: return $sformatf("rf%0d_valid", index - 7);
      default: return "cfg_ack";
    endcase
  endfunction

  logic core_checking = 1'b0;
  logic cfg_checking = 1'b0;
  logic released = 1'b0;
  int   core_edges = 0;
  int   cfg_edges = 0;
  int   unknown [OUTPUTS];

  task automatic report(int index, logic value, int edge_count, string clock);
    unknown[index]++;
    if (unknown[index] <= 3 && released) begin
      $display("four-state: %s is %b at %s edge %0d, after reset", output_name(index), value, clock, edge_count);
    end else if (unknown[index] <= 3) begin
      $display("four-state: %s is %b at %s edge %0d, in reset", output_name(index), value, clock, edge_count);
    end
  endtask

  // Sample at every rising edge of each output's clock
  always @(posedge clk) begin
    if (core_checking) begin
      core_edges++;
      for (int index = 0; index < OUTPUTS - 1; index++) begin
        if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
          report(index, control[index], core_edges, "clk");
        end
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_checking) begin
      cfg_edges++;
      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1) begin
        report(OUTPUTS - 1, cfg_ack, cfg_edges, "cfg_clk");
      end
    end
  end

`ifdef LEAVE_X
  initial force `LEAVE_X = 'x;
`endif

`ifdef FORCE_X
  initial begin
    wait (released);
    repeat (10) @(posedge clk);
    #(PERIOD / 4.0);
    $display("four-state: forcing a register to X for one cycle at %0.3f ns", $realtime);
    force `FORCE_X = 'x;
    @(posedge clk);
    #(PERIOD / 4.0);
    release `FORCE_X;
  end
`endif

  initial begin
    int failed;
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
    end

    // Assert both resets after time zero, so that the synchronizers see an
    // edge, and check from the next edge of each clock on
    #(PERIOD / 4.0);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_checking = 1'b1;
    cfg_checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);

    // Release each reset between edges of its clock
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    released = 1'b1;
    $display("four-state: resets released at %0.3f ns, checking %0d outputs for %0d clk cycles", $realtime,
             OUTPUTS, CYCLES);

    repeat (CYCLES) @(posedge clk);
    #(PERIOD / 4.0);
    core_checking = 1'b0;
    cfg_checking = 1'b0;

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        $display("four-state: %s unknown at %0d edges, FAIL", output_name(index), unknown[index]);
        failed++;
      end else begin
        $display("four-state: %s known at all %0d edges", output_name(index),
                 index == OUTPUTS - 1 ? cfg_edges : core_edges);
      end
    end
    if (failed == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL: %0d of %0d outputs", failed, OUTPUTS);
    end
    $finish;
  end

endmodule
