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

  // slot tracker state of the quad in the input register
  output logic [3:0]   lookup_slot,
  output logic [2:0]   lookup_quad,
  input  logic         lookup_waiting,
  input  logic [1:0]   lookup_count,
  input  logic [3:0]   lookup_lod,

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

  localparam int ENTRY_W = 256 + 32 + 4 + 4 + 4 + 3 + 3 + 2 + 4;
  localparam int FILL_W = $clog2(CREDITS + 1);

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  clamp;
    logic [3:0]   resident;
    logic [3:0]   active;
    logic [3:0]   slot;
    logic [2:0]   quad;
    logic         drop;
    logic         merge;
    logic         read;
    logic [1:0]   count;
    logic [3:0]   lod;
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

  // judge the return against the tracker as it enters
  assign lookup_slot = in_slot_q;
  assign lookup_quad = in_quad_q;

  always_comb begin
    in_entry.data = in_data_q;
    in_entry.clamp = in_clamp_q;
    in_entry.resident = in_resident_q;
    in_entry.active = in_active_q;
    in_entry.slot = in_slot_q;
    in_entry.quad = in_quad_q;
    in_entry.drop = !lookup_waiting;
    in_entry.merge = (lookup_count != 2'd0);
    in_entry.read = |(in_active_q & ~in_resident_q);
    in_entry.count = lookup_count;
    in_entry.lod = lookup_lod;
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

  // pop when the head's bank and descriptor port are free, or to drop it
  assign pop = head_valid
            && (head.drop
                || (!bank_blocked[head.quad[0]] && !(head.read && descriptor_blocked)));
  assign push = in_valid_q && !(fifo_empty && pop);
  assign pop_fifo = pop && !fifo_empty;

  assign head_go = pop && !head.drop;
  assign head_merge = head.merge;
  assign head_read = head.read;
  assign head_slot = head.slot;
  assign head_quad = head.quad;
  assign head_data = head.data;
  assign head_resident = head.resident;
  assign head_active = head.active;
  assign head_clamp = head.clamp;
  assign head_count = head.count;
  assign head_lod = head.lod;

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
      drop_q <= pop && head.drop;
    end
  end

  // a return without a credit would overrun the FIFO
  always_comb begin
    assert (!rst_n || !(push && !pop_fifo && (fill_q == FILL_W'(CREDITS))));
  end

  assign ret_credit = credit_q;
  assign evt_drop_return = drop_q;

endmodule
