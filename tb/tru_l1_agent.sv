// L1 agent for feedback list writes

module tru_l1_agent
  import tru_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        l1_valid,
  output logic        l1_ready,
  input  logic [36:0] l1_addr,
  input  logic [63:0] l1_data,

  // test control
  input  int          stall_percent,
  input  logic        hold_off,
  input  logic        set_list,
  input  logic [36:0] base,
  input  logic [23:0] size,
  input  logic [23:0] write_pointer
);

  localparam int LOG_SIZE = 16384;

  logic [36:0] list_base;
  logic [23:0] list_size;
  logic [23:0] next_index;
  logic [63:0] entries [LOG_SIZE];
  int          entry_count;
  logic        held;
  logic [100:0] held_payload;

  always @(posedge clk) begin
    if (set_list) begin
      list_base = base;
      list_size = size;
      next_index = write_pointer;
    end
    if (!rst_n) begin
      held = 1'b0;
      list_base = '0;
      list_size = '0;
      next_index = '0;
      l1_ready <= 1'b1;
    end else begin

      // hold check
      if (held && !(l1_valid && {l1_addr, l1_data} == held_payload)) begin
        fail("L1 write changed or withdrawn before transfer");
      end
      held = l1_valid && !l1_ready;
      held_payload = {l1_addr, l1_data};

      if (l1_valid && l1_ready) begin
        if (next_index == list_size) begin
          fail($sformatf("L1 write at index %0d with the list full (size %0d)", next_index, list_size));
        end
        if (l1_addr !== list_base + 37'(next_index)) begin
          fail($sformatf("L1 write to %h, expected %h (index %0d)", l1_addr,
                         list_base + 37'(next_index), next_index));
        end
        if (l1_data[63:40] !== next_index) begin
          fail($sformatf("L1 entry carries index %h, expected %h", l1_data[63:40], next_index));
        end
        if (entry_count < LOG_SIZE) begin
          entries[entry_count] = l1_data;
        end
        entry_count++;
        next_index++;
      end

      l1_ready <= !hold_off && ((stall_percent == 0) || ($urandom_range(99) >= stall_percent));
    end
  end

  initial begin
    entry_count = 0;
    l1_ready = 1'b1;
  end

endmodule
