// Feedback writer

module tru_feedback_writer
  import tru_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // slice feedback ports
  input  logic [3:0]           slice_valid,
  output logic [3:0]           slice_ready,
  input  logic [3:0][FBR_W-1:0] slice_record,

  // control and list registers
  input  logic                 flush_start,
  output logic                 flush_busy,
  input  logic [36:0]          list_base,
  input  logic [23:0]          list_wptr,
  input  logic                 list_full,
  output logic                 list_written,
  output logic                 list_lost,

  // cache banks
  output logic [1:0]           bank_enable,
  output logic [1:0]           bank_write,
  output logic [1:0][7:0]      bank_address,
  output logic [1:0][63:0]     bank_write_data,
  input  logic [1:0][63:0]     bank_read_data,

  // L1 writes
  output logic                 l1_valid,
  input  logic                 l1_ready,
  output logic [36:0]          l1_addr,
  output logic [63:0]          l1_data
);

  localparam int ENTRIES = 4;
  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    DRAIN,
    WALK,
    FINISH
  } phase_t;

  phase_t                       phase;
  logic                         flush_pending;
  logic [8:0]                   walk_index;

  logic [3:0]                   hold_valid;
  logic [3:0][FBR_W-1:0]        hold_record;
  logic [3:0]                   hold_mask;
  logic [3:0]                   hold_pick;
  logic [3:0]                   hold_choice;
  logic                         take_valid;
  logic [FBR_W-1:0]             take_record;
  logic                         in_take;
  logic                         in_consume;
  logic                         in_valid;
  logic [FBR_W-1:0]             in_record;

  logic [ENTRIES-1:0]           entry_valid;
  logic [ENTRIES-1:0][FBR_W-1:0] entry_record;
  logic [ENTRIES-1:0]           entry_mask;
  logic [ENTRIES-1:0]           entry_bank;
  logic [ENTRIES-1:0]           entry_ready;
  logic [ENTRIES-1:0]           entry_choice;
  logic [ENTRIES-1:0]           entry_match;
  logic [ENTRIES-1:0]           entry_free;
  logic [ENTRIES-1:0]           entry_alloc;
  logic [ENTRIES-1:0]           entry_valid_next;
  logic                         buffer_room;

  logic                         space_ok;
  logic [1:0]                   bank_ok;
  logic                         record_issue;
  logic                         walk_issue;
  logic                         issue;
  logic [FBR_W-1:0]             issue_record;
  logic [8:0]                   issue_index;

  logic                         s1_valid;
  logic                         s1_flush;
  logic [FBR_W-1:0]             s1_record;
  logic [8:0]                   s1_index;
  logic                         s2_valid;
  logic                         s2_flush;
  logic [FBR_W-1:0]             s2_record;
  logic [8:0]                   s2_index;
  logic [FBR_W:0]               s2_read;
  logic [FBR_W:0]               s2_stored;
  logic                         s2_same;
  logic                         s2_evict;
  logic [FBR_W:0]               s2_word;
  logic                         last_valid;
  logic [8:0]                   last_index;
  logic [FBR_W:0]               last_word;

  logic [QUEUE_DEPTH-1:0][FBR_W-1:0] queue_record;
  logic [1:0]                   queue_head;
  logic [1:0]                   queue_tail;
  logic [2:0]                   queue_count;
  logic                         queue_push;
  logic                         queue_pop;
  logic                         out_free;
  logic                         out_load;
  logic [FBR_W-1:0]             head_record;
  logic [1:0][63:0]             unused_read;

  // Spread neighbouring tiles over both banks and mix in the handle.
  function automatic logic [8:0] cache_index(input logic [3:0] tile_y, input logic [4:0] tile_x, input logic [8:0] handle);
    cache_index = {tile_y, tile_x} ^ handle;
  endfunction

  function automatic logic [FBR_W-1:0] lower_lod(input logic [FBR_W-1:0] held, input logic [3:0] lod);
    lower_lod = held;
    if (lod < held[FBR_LOD_LO +: 4]) begin
      lower_lod[FBR_LOD_LO +: 4] = lod;
    end
  endfunction

  // hold one record per slice
  assign slice_ready = ~hold_valid & {4{phase != DRAIN}};

  // The held record is picked from flops alone; whether the input
  // register takes it (in_take) gates only its enable, not its data.
  always_comb begin
    hold_pick = '0;
    for (int k = SUBCORES - 1; k >= 0; k--) begin
      if (hold_valid[k]) begin
        hold_pick = 4'b0001 << k;
      end
    end
    for (int k = SUBCORES - 1; k >= 0; k--) begin
      if (hold_valid[k] && hold_mask[k]) begin
        hold_pick = 4'b0001 << k;
      end
    end
    hold_choice = hold_pick & {4{in_take}};
    take_valid = hold_choice != '0;
    take_record = '0;
    for (int k = 0; k < SUBCORES; k++) begin
      take_record = take_record | ({FBR_W{hold_pick[k]}} & hold_record[k]);
    end
  end

  // Register the chosen record before it meets the buffer, so that the
  // merge compare starts from flops. A free place guarantees that the
  // registered record leaves this cycle, so a new one may follow it.
  assign in_take = !in_valid || buffer_room;
  assign in_consume = in_valid && ((entry_match != '0) || buffer_room);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (in_take) begin
      in_valid <= take_valid;
    end else if (in_consume) begin
      in_valid <= 1'b0;
    end
  end

  // The record loads whenever the register may take one; without a valid
  // record it loads zero (hold_pick is then empty), which nothing reads,
  // since every use of in_record is qualified by in_valid. The enable
  // (in_take) thus comes from two flops: with take_valid in it, the path
  // from hold_mask through the pick into the enable of the record's clock
  // gates was the top's worst setup path in runs T21 to T23 (-196.3 ps in
  // T23, runs/top_t23.rst), since a gate is clocked ahead of its flops.
  always_ff @(posedge clk) begin
    if (in_take) begin
      in_record <= take_record;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
      hold_mask <= '1;
    end else begin
      hold_valid <= (hold_valid & ~hold_choice) | (slice_valid & slice_ready);
      if (take_valid) begin
        hold_mask <= ~((hold_choice << 1) - 4'b0001);
      end
    end
  end

  for (genvar k = 0; k < SUBCORES; k++) begin : g_hold
    always_ff @(posedge clk) begin
      if (slice_valid[k] && slice_ready[k]) begin
        hold_record[k] <= slice_record[k];
      end
    end
  end

  // pick a buffered record whose bank can read
  assign space_ok = (3'(queue_count) + 3'(s1_valid) + 3'(s2_valid)) < 3'(QUEUE_DEPTH);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_ok[b] = !(s2_valid && (s2_index[0] == 1'(b)));
    end
    for (int e = 0; e < ENTRIES; e++) begin
      entry_bank[e] = entry_record[e][FBR_TILE_X_LO] ^ entry_record[e][FBR_HANDLE_LO];
      entry_ready[e] = entry_valid[e] && bank_ok[entry_bank[e]];
    end
    entry_choice = '0;
    if (space_ok && (phase == IDLE || phase == DRAIN)) begin
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (entry_ready[e]) begin
          entry_choice = 4'b0001 << e;
        end
      end
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (entry_ready[e] && entry_mask[e]) begin
          entry_choice = 4'b0001 << e;
        end
      end
    end
    record_issue = entry_choice != '0;
    walk_issue = (phase == WALK) && space_ok && bank_ok[walk_index[0]];
    issue = record_issue || walk_issue;
    issue_record = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      issue_record = issue_record | ({FBR_W{entry_choice[e]}} & entry_record[e]);
    end
    issue_index = walk_issue ? walk_index : cache_index(issue_record[FBR_TILE_Y_LO +: 4], issue_record[FBR_TILE_X_LO +: 5], issue_record[FBR_HANDLE_LO +: 9]);
  end

  // merge or place the incoming record. buffer_room is registered from
  // the buffer's next state, so that it equals entry_valid != '1 in every
  // cycle from reset on (reset gives 1 and '0, and both load from
  // entry_valid_next), while the input register's enable starts from a
  // flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_room <= 1'b1;
    end else begin
      buffer_room <= entry_valid_next != '1;
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_match[e] = entry_valid[e] && !entry_choice[e] && entry_record[e][FBR_LOD_LO-1:0] == in_record[FBR_LOD_LO-1:0];
    end
    entry_free = ~entry_valid;
    entry_alloc = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (entry_free[e]) begin
        entry_alloc = 4'b0001 << e;
      end
    end
    if (!in_valid || entry_match != '0) begin
      entry_alloc = '0;
    end
    entry_valid_next = (entry_valid & ~entry_choice) | entry_alloc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_mask <= '1;
    end else begin
      entry_valid <= entry_valid_next;
      if (record_issue) begin
        entry_mask <= ~((entry_choice << 1) - 4'b0001);
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (entry_alloc[e]) begin
        entry_record[e] <= in_record;
      end else if (in_valid && entry_match[e]) begin
        entry_record[e] <= lower_lod(entry_record[e], in_record[FBR_LOD_LO +: 4]);
      end
    end
  end

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_flush <= walk_issue;
    s1_record <= issue_record;
    s1_index <= issue_index;
    s2_flush <= s1_flush;
    s2_record <= s1_record;
    s2_index <= s1_index;
    s2_read <= bank_read_data[s1_index[0]][FBR_W:0];
  end

  assign unused_read = bank_read_data;

  // update stage, taking the write of the cycle before on the same index
  always_comb begin
    s2_stored = (last_valid && last_index == s2_index) ? last_word : s2_read;
    s2_same = s2_stored[FBR_W] && s2_stored[FBR_LOD_LO-1:0] == s2_record[FBR_LOD_LO-1:0];
    if (s2_flush) begin
      s2_word = '0;
      s2_evict = s2_stored[FBR_W];
    end else begin
      s2_word = {1'b1, s2_same ? lower_lod(s2_stored[FBR_W-1:0], s2_record[FBR_LOD_LO +: 4]) : s2_record};
      s2_evict = s2_stored[FBR_W] && !s2_same;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_index <= s2_index;
    last_word <= s2_word;
  end

  // drive the banks
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_enable[b] = 1'b0;
      bank_write[b] = 1'b0;
      bank_address[b] = issue_index[8:1];
      bank_write_data[b] = '0;
      if (phase == CLEAR) begin
        bank_enable[b] = 1'b1;
        bank_write[b] = 1'b1;
        bank_address[b] = walk_index[7:0];
      end else if (s2_valid && s2_index[0] == 1'(b)) begin
        bank_enable[b] = 1'b1;
        bank_write[b] = 1'b1;
        bank_address[b] = s2_index[8:1];
        bank_write_data[b] = 64'(s2_word);
      end else if (issue && issue_index[0] == 1'(b)) begin
        bank_enable[b] = 1'b1;
      end
    end
  end

  // queue evictions for L1
  assign queue_push = s2_valid && s2_evict;
  assign head_record = queue_record[queue_head];
  assign out_free = !l1_valid || l1_ready;
  assign out_load = (queue_count != '0) && !list_full && out_free;
  assign queue_pop = (queue_count != '0) && (list_full || out_free);
  assign list_written = out_load;
  assign list_lost = queue_pop && list_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_record[queue_tail] <= s2_stored[FBR_W-1:0];
    end
  end

  // output register at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
    end else if (out_free) begin
      l1_valid <= (queue_count != '0) && !list_full;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      l1_addr <= list_base + 37'(list_wptr);
      l1_data <= {list_wptr, head_record};
    end
  end

  // clear after reset and walk on a flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= CLEAR;
      walk_index <= '0;
      flush_pending <= 1'b0;
    end else begin
      if (flush_start && phase != DRAIN) begin
        flush_pending <= 1'b1;
      end
      case (phase)
        CLEAR: begin
          walk_index <= walk_index + 9'd1;
          if (walk_index[7:0] == 8'hff) begin
            walk_index <= '0;
            phase <= IDLE;
          end
        end
        IDLE: begin
          if (flush_pending || flush_start) begin
            flush_pending <= 1'b0;
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (hold_valid == '0 && !in_valid && entry_valid == '0 && !s1_valid && !s2_valid) begin
            walk_index <= '0;
            phase <= WALK;
          end
        end
        WALK: begin
          if (walk_issue) begin
            walk_index <= walk_index + 9'd1;
            if (walk_index == 9'h1ff) begin
              phase <= FINISH;
            end
          end
        end
        FINISH: begin
          if (!s1_valid && !s2_valid && queue_count == '0 && !l1_valid) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign flush_busy = flush_pending || phase == DRAIN || phase == WALK || phase == FINISH;

endmodule
