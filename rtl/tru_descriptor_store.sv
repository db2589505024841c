// Descriptor store with write buffer

module tru_descriptor_store
  import tru_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // issue pins
  input  logic        iss_valid,
  output logic        iss_ready,
  input  logic [3:0]  iss_slot,
  input  logic [2:0]  iss_quad,
  input  logic        iss_last,
  input  logic [63:0] iss_desc,
  input  logic [7:0]  iss_dest,

  // accepted beat
  output logic        beat_valid,
  output logic [3:0]  beat_slot,
  output logic [2:0]  beat_quad,
  output logic        beat_last,
  output logic [3:0]  beat_active,
  output logic [7:0]  beat_dest,

  // reads: the return head first, then the reissue readout
  output logic        read_blocked,
  input  logic        head_read,
  input  logic [6:0]  head_address,
  output logic        other_free,
  input  logic        other_read,
  input  logic [6:0]  other_address,
  output logic [63:0] read_data
);

  localparam int WAIT_LIMIT = 4;

  typedef struct packed {
    logic        valid;
    logic [6:0]  address;
    logic [63:0] data;
    logic [2:0]  waited;
  } entry_t;

  logic        iss_valid_q;
  logic        ready_seen_q;
  logic [3:0]  iss_slot_q;
  logic [2:0]  iss_quad_q;
  logic        iss_last_q;
  logic [63:0] iss_desc_q;
  logic [7:0]  iss_dest_q;
  logic        ready_q;
  logic [6:0]  beat_address;

  entry_t      buffer_q [2];
  entry_t      kept [2];
  entry_t      buffer_next [2];
  entry_t      incoming;
  logic        force_q;

  logic        port_read;
  logic [6:0]  read_address;
  logic        do_write;
  logic        direct;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] sram_data;

  logic        forward_hit;
  logic [63:0] forward_data;
  logic        forward_q;
  logic [63:0] forward_data_q;

  // issue register at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid_q <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      iss_valid_q <= iss_valid;
      ready_seen_q <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (iss_valid) begin
      iss_slot_q <= iss_slot;
      iss_quad_q <= iss_quad;
      iss_last_q <= iss_last;
      iss_desc_q <= iss_desc;
      iss_dest_q <= iss_dest;
    end
  end

  assign beat_valid = iss_valid_q && ready_seen_q;
  assign beat_slot = iss_slot_q;
  assign beat_quad = iss_quad_q;
  assign beat_last = iss_last_q;
  assign beat_active = iss_desc_q[DESC_ACTIVE_LO +: 4];
  assign beat_dest = iss_dest_q;
  assign beat_address = {iss_slot_q, iss_quad_q};

  // arbitrate the port: forced write, head read, readout, then buffered write
  assign read_blocked = force_q;
  assign other_free = !force_q && !head_read;
  assign port_read = head_read || other_read;
  assign read_address = head_read ? head_address : other_address;

  assign do_write = force_q || (!port_read && (buffer_q[0].valid || beat_valid));
  assign direct = do_write && !buffer_q[0].valid;
  assign write_address = buffer_q[0].valid ? buffer_q[0].address : beat_address;
  assign write_data = buffer_q[0].valid ? buffer_q[0].data : iss_desc_q;

  tru_sram_128x64 u_descriptors (
    .clk        (clk),
    .enable     (port_read || do_write),
    .write      (do_write),
    .address    (port_read ? read_address : write_address),
    .write_data (write_data),
    .read_data  (sram_data)
  );

  // shift out the written entry, then append the new beat
  always_comb begin
    incoming.valid = beat_valid && !direct;
    incoming.address = beat_address;
    incoming.data = iss_desc_q;
    incoming.waited = 3'd1;

    if (do_write && buffer_q[0].valid) begin
      kept[0] = buffer_q[1];
      kept[1] = '0;
    end else begin
      kept[0] = buffer_q[0];
      kept[1] = buffer_q[1];
    end

    for (int i = 0; i < 2; i++) begin
      if (kept[i].valid && kept[i].waited != 3'd7) begin
        kept[i].waited = kept[i].waited + 3'd1;
      end
    end

    buffer_next[0] = kept[0];
    buffer_next[1] = kept[1];
    if (!kept[0].valid) begin
      buffer_next[0] = incoming;
    end else if (!kept[1].valid) begin
      buffer_next[1] = incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_q[0].valid <= 1'b0;
      buffer_q[1].valid <= 1'b0;
      force_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      buffer_q[0].valid <= buffer_next[0].valid;
      buffer_q[1].valid <= buffer_next[1].valid;
      force_q <= buffer_next[0].valid && (buffer_next[0].waited >= 3'(WAIT_LIMIT));
      ready_q <= !buffer_next[1].valid && !(buffer_next[0].valid && ready_q);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (buffer_next[i].valid) begin
        buffer_q[i].address <= buffer_next[i].address;
        buffer_q[i].data <= buffer_next[i].data;
        buffer_q[i].waited <= buffer_next[i].waited;
      end
    end
  end

  assign iss_ready = ready_q;

  // forward a buffered beat to a read of its address, youngest first
  always_comb begin
    forward_hit = 1'b0;
    forward_data = buffer_q[0].data;
    if (buffer_q[0].valid && buffer_q[0].address == read_address) begin
      forward_hit = 1'b1;
    end
    if (buffer_q[1].valid && buffer_q[1].address == read_address) begin
      forward_hit = 1'b1;
      forward_data = buffer_q[1].data;
    end
    if (beat_valid && beat_address == read_address) begin
      forward_hit = 1'b1;
      forward_data = iss_desc_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_q <= 1'b0;
    end else begin
      forward_q <= port_read && forward_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (port_read && forward_hit) begin
      forward_data_q <= forward_data;
    end
  end

  assign read_data = forward_q ? forward_data_q : sram_data;

  // a forced write never meets a read, and a beat always finds a place
  always_comb begin
    assert (!rst_n || !(force_q && port_read));
    assert (!rst_n || !(incoming.valid && kept[0].valid && kept[1].valid));
  end

endmodule
