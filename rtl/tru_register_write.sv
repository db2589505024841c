// Register write arbiter and residency mask builder

module tru_register_write
  import tru_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // slots ready to leave
  input  logic [SLOTS-1:0] finished,

  // tracker state of the beat being drained
  output logic [3:0]       drain_slot,
  output logic [1:0]       drain_beat,
  input  logic [7:0]       drain_active,
  input  logic [15:0]      drain_codes,
  input  logic [31:0]      drain_pred,
  input  logic [7:0]       drain_dest,
  output logic             drained_valid,
  output logic [3:0]       drained_slot,
  output logic             free_valid,
  output logic [3:0]       free_slot,

  // staging reads
  output logic             drain_first,
  output logic             drain_second,
  output logic             drain_second_bank,
  output logic [5:0]       drain_address,
  input  logic [1:0]       drain_grant,
  input  logic [255:0]     staging_data0,
  input  logic [255:0]     staging_data1,

  // register-write pins
  output logic             rf_valid,
  input  logic             rf_ready,
  output logic [511:0]     rf_data,
  output logic [7:0]       rf_mask,
  output logic [15:0]      rf_codes,
  output logic [1:0]       rf_beat,
  output logic [7:0]       rf_dest,
  output logic [3:0]       rf_slot,
  output logic             rf_last,
  output logic [31:0]      rf_pred
);

  typedef enum logic [1:0] {
    IDLE,
    FIRST,
    SECOND,
    WAIT
  } state_t;

  state_t       state_q;
  state_t       state_next;
  logic [3:0]   slot_q;
  logic [1:0]   beat_q;
  logic         wait_second_q;
  logic         wait_bank_q;
  logic [255:0] half_q;
  logic         half_bank_q;

  logic [SLOTS-1:0] candidates;
  logic             pick_any;
  logic [3:0]       pick_slot;

  logic         first_land;
  logic         second_land;
  logic         success;
  logic         request_first;
  logic         request_second;
  logic [3:0]   request_slot;
  logic [1:0]   request_beat;
  logic         granted;

  logic [255:0] half0;
  logic [255:0] half1;
  logic [511:0] beat_data;

  logic         rf_valid_q;
  logic [511:0] rf_data_q;
  logic [7:0]   rf_mask_q;
  logic [15:0]  rf_codes_q;
  logic [1:0]   rf_beat_q;
  logic [7:0]   rf_dest_q;
  logic [3:0]   rf_slot_q;
  logic         rf_last_q;
  logic [31:0]  rf_pred_q;
  logic         free_q;

  // pick the next finished slot after the current one
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      candidates[s] = finished[s] && !((state_q != IDLE) && (slot_q == 4'(s)));
    end
    pick_any = |candidates;
    pick_slot = slot_q;
    for (int k = SLOTS; k >= 1; k--) begin
      if (candidates[(32'(slot_q) + 32'(k)) % SLOTS]) begin
        pick_slot = 4'((32'(slot_q) + 32'(k)) % SLOTS);
      end
    end
  end

  // sequence the two half reads of each beat
  assign first_land = (state_q == WAIT) && !wait_second_q;
  assign second_land = (state_q == WAIT) && wait_second_q;
  assign success = second_land && !rf_valid_q;

  always_comb begin
    request_first = 1'b0;
    request_second = 1'b0;
    request_slot = slot_q;
    request_beat = beat_q;
    case (state_q)
      IDLE: begin
        if (pick_any) begin
          request_first = 1'b1;
          request_slot = pick_slot;
          request_beat = 2'd0;
        end
      end
      FIRST: begin
        request_first = 1'b1;
      end
      SECOND: begin
        request_second = !rf_valid_q;
      end
      default: begin
        if (first_land) begin
          request_second = 1'b1;
        end else if (!success) begin
          request_second = 1'b0;
        end else if (beat_q != 2'd3) begin
          request_first = 1'b1;
          request_beat = beat_q + 2'd1;
        end else if (pick_any) begin
          request_first = 1'b1;
          request_slot = pick_slot;
          request_beat = 2'd0;
        end
      end
    endcase
  end

  assign drain_first = request_first;
  assign drain_second = request_second;
  assign drain_second_bank = first_land ? !wait_bank_q : !half_bank_q;
  assign drain_address = {request_slot, request_beat};
  assign granted = |drain_grant;

  // retry a refused second half only once the output register is empty
  always_comb begin
    if (granted) begin
      state_next = WAIT;
    end else if (request_first) begin
      state_next = FIRST;
    end else if (request_second || (state_q == SECOND) || (second_land && !success)) begin
      state_next = SECOND;
    end else begin
      state_next = IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      slot_q <= 4'd0;
      beat_q <= 2'd0;
      wait_second_q <= 1'b0;
      wait_bank_q <= 1'b0;
    end else begin
      state_q <= state_next;
      if (request_first || request_second) begin
        slot_q <= request_slot;
        beat_q <= request_beat;
      end
      if (granted) begin
        wait_second_q <= request_second;
        wait_bank_q <= drain_grant[1];
      end
    end
  end

  // hold the half that arrives first
  always_ff @(posedge clk) begin
    if (first_land) begin
      half_q <= wait_bank_q ? staging_data1 : staging_data0;
      half_bank_q <= wait_bank_q;
    end
  end

  // build the beat with inactive and code 10 lanes at zero
  assign half0 = half_bank_q ? staging_data0 : half_q;
  assign half1 = half_bank_q ? half_q : staging_data1;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      beat_data[64*lane +: 64] = (drain_active[lane] && !drain_codes[2*lane+1]) ? half0[64*lane +: 64] : 64'd0;
      beat_data[64*(lane+4) +: 64] = (drain_active[lane+4] && !drain_codes[2*(lane+4)+1]) ? half1[64*lane +: 64] : 64'd0;
    end
  end

  assign drain_slot = slot_q;
  assign drain_beat = beat_q;
  assign drained_valid = success && (beat_q == 2'd3);
  assign drained_slot = slot_q;

  // register-write output register, loaded only when empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf_valid_q <= 1'b0;
      free_q <= 1'b0;
    end else begin
      rf_valid_q <= success || (rf_valid_q && !rf_ready);
      free_q <= rf_valid_q && rf_ready && rf_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (success) begin
      rf_data_q <= beat_data;
      rf_mask_q <= drain_active;
      rf_codes_q <= drain_codes;
      rf_beat_q <= beat_q;
      rf_dest_q <= drain_dest;
      rf_slot_q <= slot_q;
      rf_last_q <= (beat_q == 2'd3);
      rf_pred_q <= (beat_q == 2'd3) ? drain_pred : 32'd0;
    end
  end

  // free the slot after its last beat is taken
  assign free_valid = free_q;
  assign free_slot = rf_slot_q;

  assign rf_valid = rf_valid_q;
  assign rf_data = rf_data_q;
  assign rf_mask = rf_mask_q;
  assign rf_codes = rf_codes_q;
  assign rf_beat = rf_beat_q;
  assign rf_dest = rf_dest_q;
  assign rf_slot = rf_slot_q;
  assign rf_last = rf_last_q;
  assign rf_pred = rf_pred_q;

endmodule
