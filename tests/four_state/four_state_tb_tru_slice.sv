// Four-state reset testbench of the slice

`timescale 1ns/1ps

module four_state_tb_tru_slice;

  localparam real PERIOD = 0.943;
  localparam int  RESET_CYCLES = 32;
  localparam int  CYCLES = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2.0) clk = ~clk;

  // Idle inputs: no valid, every sink ready, control at its reset value
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic         ctl_fb_enable = 1'b1;
  logic         ctl_reissue_enable = 1'b1;
  logic         ret_valid = 1'b0;
  logic [255:0] ret_data = '0;
  logic [3:0]   ret_resident = '0;
  logic [3:0]   ret_active = '0;
  logic [31:0]  ret_clamp = '0;
  logic [3:0]   ret_slot = '0;
  logic [2:0]   ret_quad = '0;
  logic         rsq_ready = 1'b1;
  logic         fbr_ready = 1'b1;
  logic         iss_valid = 1'b0;
  logic [3:0]   iss_slot = '0;
  logic [2:0]   iss_quad = '0;
  logic         iss_last = 1'b0;
  logic [63:0]  iss_desc = '0;
  logic [7:0]   iss_dest = '0;
  logic         rf_ready = 1'b1;

  wire         ret_credit;
  wire         rsq_valid;
  wire         fbr_valid;
  wire         rf_valid;
  wire         iss_ready;
  wire         evt_drop_return;
  wire         evt_parked;
  wire [2:0]   evt_drop_feedback;

  tru_slice u_design (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (),
    .ctl_fb_enable      (ctl_fb_enable),
    .ctl_reissue_enable (ctl_reissue_enable),
    .ret_valid          (ret_valid),
    .ret_data           (ret_data),
    .ret_resident       (ret_resident),
    .ret_active         (ret_active),
    .ret_clamp          (ret_clamp),
    .ret_slot           (ret_slot),
    .ret_quad           (ret_quad),
    .ret_credit         (ret_credit),
    .rsq_valid          (rsq_valid),
    .rsq_ready          (rsq_ready),
    .rsq_data           (),
    .rsq_desc           (),
    .fbr_valid          (fbr_valid),
    .fbr_ready          (fbr_ready),
    .fbr_record         (),
    .evt_drop_return    (evt_drop_return),
    .evt_drop_feedback  (evt_drop_feedback),
    .evt_parked         (evt_parked),
    .iss_valid          (iss_valid),
    .iss_ready          (iss_ready),
    .iss_slot           (iss_slot),
    .iss_quad           (iss_quad),
    .iss_last           (iss_last),
    .iss_desc           (iss_desc),
    .iss_dest           (iss_dest),
    .rf_valid           (rf_valid),
    .rf_ready           (rf_ready),
    .rf_data            (),
    .rf_mask            (),
    .rf_codes           (),
    .rf_beat            (),
    .rf_dest            (),
    .rf_slot            (),
    .rf_last            (),
    .rf_pred            ()
  );

  // Checked outputs: the handshakes, the credit and the event pulses that
  // feed the counters. Payload buses may hold X while their valid is low.
  localparam int OUTPUTS = 10;
  wire [OUTPUTS-1:0] control = {evt_drop_feedback, evt_parked, evt_drop_return, iss_ready, rf_valid,
                                fbr_valid, rsq_valid, ret_credit};

  function automatic string output_name(int index);
    case (index)
      0: return "ret_credit";
      1: return "rsq_valid";
      2: return "fbr_valid";
      3: return "rf_valid";
      4: return "iss_ready";
      5: return "evt_drop_return";
      6: return "evt_parked";
      default: return $sformatf("evt_drop_feedback[%0d]", index - 7);
    endcase
  endfunction

  // Sample at every rising edge once the reset has been released
  logic checking = 1'b0;
  int   edges = 0;
  int   unknown [OUTPUTS];

  always @(posedge clk) begin
    if (checking) begin
      edges++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
          unknown[index]++;
          if (unknown[index] <= 3) begin
            $display("four-state: %s is %b at edge %0d after reset", output_name(index), control[index], edges);
          end
        end
      end
    end
  end

`ifdef LEAVE_X
  initial force `LEAVE_X = 'x;
`endif

`ifdef FORCE_X
  initial begin
    wait (checking);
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

    // The slice takes a registered reset, so hold it from time zero and
    // release it between edges
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("four-state: rst_n released at %0.3f ns, checking %0d outputs for %0d cycles", $realtime, OUTPUTS,
             CYCLES);

    repeat (CYCLES) @(posedge clk);
    #(PERIOD / 4.0);
    checking = 1'b0;

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        $display("four-state: %s unknown at %0d of %0d edges, FAIL", output_name(index), unknown[index], edges);
        failed++;
      end else begin
        $display("four-state: %s known at all %0d edges", output_name(index), edges);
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
