// Return input register, FIFO and credits

module tru_return_fifo
  import tru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // return pins
  input  logic         ret_valid,
  input  logic [255:0] ret_data,
  input  logic [3:0]   ret_resident,
  input  logic [3:0]   ret_active,
  input  logic [31:0]  ret_clamp,
  input  logic [3:0]   ret_slot,
  input  logic [2:0]   ret_quad,
  output logic         ret_credit,
  output logic         evt_drop_return,

  // slot tracker state of the quads that can be at the head next cycle
  output logic [3:0]   kept_slot,
  output logic [2:0]   kept_quad,
  input  logic         kept_waiting,
  input  logic [1:0]   kept_count,
  input  logic [3:0]   kept_lod,
  output logic [3:0]   behind_slot,
  output logic [2:0]   behind_quad,
  input  logic         behind_waiting,
  input  logic [1:0]   behind_count,
  input  logic [3:0]   behind_lod,

  // resources taken ahead of the head
  input  logic [1:0]   bank_blocked,
  input  logic         descriptor_blocked,

  // head of the FIFO
  output logic         head_go,
  output logic         head_merge,
  output logic         head_read,
  output logic [3:0]   head_slot,
  output logic [2:0]   head_quad,
  output logic [255:0] head_data,
  output logic [3:0]   head_resident,
  output logic [3:0]   head_active,
  output logic [31:0]  head_clamp,
  output logic [1:0]   head_count,
  output logic [3:0]   head_lod
);

  localparam int ENTRY_W = 256 + 32 + 4 + 4 + 4 + 3 + 1;
  localparam int FILL_W = $clog2(CREDITS + 1);

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  clamp;
    logic [3:0]   resident;
    logic [3:0]   active;
    logic [3:0]   slot;
    logic [2:0]   quad;
    logic         read;
  } entry_t;

  logic              in_valid_q;
  logic [255:0]      in_data_q;
  logic [3:0]        in_resident_q;
  logic [3:0]        in_active_q;
  logic [31:0]       in_clamp_q;
  logic [3:0]        in_slot_q;
  logic [2:0]        in_quad_q;
  entry_t            in_entry;

  logic [ENTRY_W-1:0] fifo_q [CREDITS];
  logic [CREDITS-1:0] write_select_q;
  logic [CREDITS-1:0] read_select_q;
  logic [FILL_W-1:0]  fill_q;
  logic               fifo_empty;
  logic [ENTRY_W-1:0] fifo_head;
  entry_t             head;
  logic               head_valid;
  logic [CREDITS-1:0] second_select;
  logic [6:0]         second_tag;
  logic [6:0]         pin_tag;
  logic               second_same;
  logic               head_waiting_next;
  logic               head_waiting_q;
  logic [1:0]         head_count_q;
  logic [3:0]         head_lod_q;
  // only the tag of the entry behind the head is read
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t             stored;
  /* verilator lint_on UNUSEDSIGNAL */

  logic               pop;
  logic               push;
  logic               pop_fifo;

  logic               credit_q;
  logic               drop_q;

  // input register at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ret_valid) begin
      in_data_q <= ret_data;
      in_resident_q <= ret_resident;
      in_active_q <= ret_active;
      in_clamp_q <= ret_clamp;
      in_slot_q <= ret_slot;
      in_quad_q <= ret_quad;
    end
  end

  always_comb begin
    in_entry.data = in_data_q;
    in_entry.clamp = in_clamp_q;
    in_entry.resident = in_resident_q;
    in_entry.active = in_active_q;
    in_entry.slot = in_slot_q;
    in_entry.quad = in_quad_q;
    in_entry.read = |(in_active_q & ~in_resident_q);
  end

  // select the head from the FIFO or, when it is empty, the input register
  assign fifo_empty = (fill_q == '0);

  always_comb begin
    fifo_head = '0;
    for (int i = 0; i < CREDITS; i++) begin
      fifo_head = fifo_head | (fifo_q[i] & {ENTRY_W{read_select_q[i]}});
    end
  end

  assign head = fifo_empty ? in_entry : entry_t'(fifo_head);
  assign head_valid = fifo_empty ? in_valid_q : 1'b1;

  // find the quads that can be at the head next cycle
  assign second_select = {read_select_q[CREDITS-2:0], read_select_q[CREDITS-1]};
  assign pin_tag = {ret_slot, ret_quad};

  always_comb begin
    second_tag = 7'd0;
    for (int i = 0; i < CREDITS; i++) begin
      stored = entry_t'(fifo_q[i]);
      second_tag = second_tag | ({stored.slot, stored.quad} & {7{second_select[i]}});
    end
    if (fill_q == FILL_W'(1)) begin
      second_tag = in_valid_q ? {in_slot_q, in_quad_q} : pin_tag;
    end else if (fill_q == '0) begin
      second_tag = pin_tag;
    end
  end

  assign {kept_slot, kept_quad} = head_valid ? {head.slot, head.quad} : pin_tag;
  assign {behind_slot, behind_quad} = second_tag;
  assign second_same = (second_tag == {head.slot, head.quad});

  // Judge the next head against the tracker one cycle ahead, so that the
  // verdict is a register in the pop path. The tracker's answer already
  // counts this cycle's reissue pulse, and a return that follows one taken
  // now for the same quad finds it deciding.
  assign head_waiting_next = pop ? (behind_waiting && !(head_waiting_q && second_same)) : kept_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_waiting_q <= 1'b0;
    end else begin
      head_waiting_q <= head_waiting_next;
    end
  end

  always_ff @(posedge clk) begin
    head_count_q <= pop ? behind_count : kept_count;
    head_lod_q <= pop ? behind_lod : kept_lod;
  end

  // pop when the head's bank and descriptor port are free, or to drop it
  assign pop = head_valid
            && (!head_waiting_q
                || (!bank_blocked[head.quad[0]] && !(head.read && descriptor_blocked)));
  assign push = in_valid_q && !(fifo_empty && pop);
  assign pop_fifo = pop && !fifo_empty;

  assign head_go = pop && head_waiting_q;
  assign head_merge = (head_count_q != 2'd0);
  assign head_read = head.read;
  assign head_slot = head.slot;
  assign head_quad = head.quad;
  assign head_data = head.data;
  assign head_resident = head.resident;
  assign head_active = head.active;
  assign head_clamp = head.clamp;
  assign head_count = head_count_q;
  assign head_lod = head_lod_q;

  // FIFO storage
  always_ff @(posedge clk) begin
    for (int i = 0; i < CREDITS; i++) begin
      if (push && write_select_q[i]) begin
        fifo_q[i] <= ENTRY_W'(in_entry);
      end
    end
  end

  // one-hot pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select_q <= CREDITS'(1);
    end else if (push) begin
      write_select_q <= {write_select_q[CREDITS-2:0], write_select_q[CREDITS-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select_q <= CREDITS'(1);
    end else if (pop_fifo) begin
      read_select_q <= {read_select_q[CREDITS-2:0], read_select_q[CREDITS-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= '0;
    end else if (push != pop_fifo) begin
      fill_q <= push ? fill_q + 1'b1 : fill_q - 1'b1;
    end
  end

  // Return one credit for each quad that leaves. The top grants the pool
  // after reset, so the slice owes nothing then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q <= 1'b0;
    end else begin
      drop_q <= pop && !head_waiting_q;
    end
  end

  // a return without a credit would overrun the FIFO
  always_comb begin
    assert (!rst_n || !(push && !pop_fifo && (fill_q == FILL_W'(CREDITS))));
  end

  assign ret_credit = credit_q;
  assign evt_drop_return = drop_q;

endmodule
