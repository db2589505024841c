// Staging banks and bank scheduler

module tru_staging (
  input  logic         clk,
  input  logic         rst_n,

  // first-return write or merge read of the head
  input  logic         head_write,
  input  logic         head_merge,
  input  logic [3:0]   head_slot,
  input  logic [2:0]   head_quad,
  input  logic [255:0] head_data,
  output logic [1:0]   bank_blocked,

  // merge lanes, one cycle after the merge read
  input  logic [255:0] merge_data,
  input  logic [3:0]   merge_active,

  // register-write drain
  input  logic         drain_first,
  input  logic         drain_second,
  input  logic         drain_second_bank,
  input  logic [5:0]   drain_address,
  output logic [1:0]   drain_grant,

  // parked-quad read
  input  logic         park_request,
  input  logic         park_bank,
  input  logic [5:0]   park_address,
  output logic         park_grant,

  output logic [255:0] read_data0,
  output logic [255:0] read_data1
);

  logic         writeback_q;
  logic         writeback_bank_q;
  logic [5:0]   writeback_address_q;

  logic [5:0]   head_address;
  logic [1:0]   head_use;
  logic [1:0]   writeback_use;
  logic [1:0]   busy;
  logic [255:0] merged [2];
  logic [1:0]   park_use;

  logic [1:0]   enable;
  logic [1:0]   write;
  logic [5:0]   address [2];
  logic [255:0] write_data [2];

  assign head_address = {head_slot, head_quad[2:1]};

  // serve each bank in order (merge write-back, head, drain, parked read)
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      head_use[b] = (head_write || head_merge) && (head_quad[0] == b[0]);
      writeback_use[b] = writeback_q && (writeback_bank_q == b[0]);
      busy[b] = head_use[b] || writeback_use[b];
    end
  end

  assign bank_blocked = writeback_use;

  // give the drain's first half whichever bank is free, the second half its own
  always_comb begin
    drain_grant = 2'b00;
    if (drain_first) begin
      if (!busy[0]) begin
        drain_grant[0] = 1'b1;
      end else if (!busy[1]) begin
        drain_grant[1] = 1'b1;
      end
    end else if (drain_second) begin
      drain_grant[drain_second_bank] = !busy[drain_second_bank];
    end
  end

  assign park_grant = park_request && !busy[park_bank] && !drain_grant[park_bank];

  always_comb begin
    park_use = 2'b00;
    park_use[park_bank] = park_grant;
  end

  // Merge a reissue result into the word that the same bank read one cycle
  // before. Each bank merges its own read data, so that neither bank's read
  // bus runs to the other bank's write pins.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      merged[0][64*lane +: 64] = merge_active[lane] ? merge_data[64*lane +: 64] : read_data0[64*lane +: 64];
      merged[1][64*lane +: 64] = merge_active[lane] ? merge_data[64*lane +: 64] : read_data1[64*lane +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_q <= 1'b0;
    end else begin
      writeback_q <= head_merge;
    end
  end

  always_ff @(posedge clk) begin
    if (head_merge) begin
      writeback_bank_q <= head_quad[0];
      writeback_address_q <= head_address;
    end
  end

  // bank ports
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      enable[b] = busy[b] || drain_grant[b] || park_use[b];
      write[b] = writeback_use[b] || (head_use[b] && head_write);
      if (writeback_use[b]) begin
        address[b] = writeback_address_q;
      end else if (head_use[b]) begin
        address[b] = head_address;
      end else if (drain_grant[b]) begin
        address[b] = drain_address;
      end else begin
        address[b] = park_address;
      end
      write_data[b] = writeback_use[b] ? merged[b] : head_data;
    end
  end

  tru_sram_64x256 u_staging_bank0 (
    .clk        (clk),
    .enable     (enable[0]),
    .write      (write[0]),
    .address    (address[0]),
    .write_data (write_data[0]),
    .read_data  (read_data0)
  );

  tru_sram_64x256 u_staging_bank1 (
    .clk        (clk),
    .enable     (enable[1]),
    .write      (write[1]),
    .address    (address[1]),
    .write_data (write_data[1]),
    .read_data  (read_data1)
  );

  // the head never meets a merge write-back in its bank
  always_comb begin
    assert (!rst_n || !(|(head_use & writeback_use)));
  end

endmodule
