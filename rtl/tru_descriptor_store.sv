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

  // reads for the return head and the reissue readout
  output logic        read_blocked,
  input  logic        head_read,
  input  logic [6:0]  head_address,
  output logic        other_free,
  input  logic        other_read,
  input  logic [6:0]  other_address,
  output logic [63:0] read_data
);

  localparam int WAIT_LIMIT = 4;

  logic        iss_valid_q;
  logic        ready_seen_q;
  logic [3:0]  iss_slot_q;
  logic [2:0]  iss_quad_q;
  logic        iss_last_q;
  logic [63:0] iss_desc_q;
  logic [7:0]  iss_dest_q;
  logic        ready_q;
  logic [6:0]  beat_address;

  // write buffer, oldest entry first
  logic [1:0]  valid_q;
  logic [6:0]  address_q [2];
  logic [63:0] data_q [2];
  logic [2:0]  waited_q [2];
  logic [1:0]  kept_valid;
  logic [6:0]  kept_address [2];
  logic [63:0] kept_data [2];
  logic [2:0]  kept_waited [2];
  logic [1:0]  valid_next;
  logic [6:0]  address_next [2];
  logic [63:0] data_next [2];
  logic [2:0]  waited_next [2];
  logic        incoming;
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

  // give the port to a forced write, a head read, a readout, then a buffered write
  assign read_blocked = force_q;
  assign other_free = !force_q && !head_read;
  assign port_read = head_read || other_read;
  assign read_address = head_read ? head_address : other_address;

  assign do_write = force_q || (!port_read && (valid_q[0] || beat_valid));
  assign direct = do_write && !valid_q[0];
  assign write_address = valid_q[0] ? address_q[0] : beat_address;
  assign write_data = valid_q[0] ? data_q[0] : iss_desc_q;

  tru_sram_128x64 u_descriptors (
    .clk        (clk),
    .enable     (port_read || do_write),
    .write      (do_write),
    .address    (port_read ? read_address : write_address),
    .write_data (write_data),
    .read_data  (sram_data)
  );

  // shift out the written entry, then append the new beat
  assign incoming = beat_valid && !direct;

  always_comb begin
    if (do_write && valid_q[0]) begin
      kept_valid = {1'b0, valid_q[1]};
      kept_address[0] = address_q[1];
      kept_data[0] = data_q[1];
      kept_waited[0] = waited_q[1];
    end else begin
      kept_valid = valid_q;
      kept_address[0] = address_q[0];
      kept_data[0] = data_q[0];
      kept_waited[0] = waited_q[0];
    end
    kept_address[1] = address_q[1];
    kept_data[1] = data_q[1];
    kept_waited[1] = waited_q[1];

    for (int i = 0; i < 2; i++) begin
      if (kept_waited[i] != 3'd7) begin
        kept_waited[i] = kept_waited[i] + 3'd1;
      end
    end

    valid_next = kept_valid;
    for (int i = 0; i < 2; i++) begin
      address_next[i] = kept_address[i];
      data_next[i] = kept_data[i];
      waited_next[i] = kept_waited[i];
    end
    if (incoming && !kept_valid[0]) begin
      valid_next[0] = 1'b1;
      address_next[0] = beat_address;
      data_next[0] = iss_desc_q;
      waited_next[0] = 3'd1;
    end else if (incoming && !kept_valid[1]) begin
      valid_next[1] = 1'b1;
      address_next[1] = beat_address;
      data_next[1] = iss_desc_q;
      waited_next[1] = 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 2'b00;
      force_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      valid_q <= valid_next;
      force_q <= valid_next[0] && (waited_next[0] >= 3'(WAIT_LIMIT));
      ready_q <= !valid_next[1] && !(valid_next[0] && ready_q);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (valid_next[i]) begin
        address_q[i] <= address_next[i];
        data_q[i] <= data_next[i];
        waited_q[i] <= waited_next[i];
      end
    end
  end

  assign iss_ready = ready_q;

  // forward a buffered beat to a read of its address, youngest first
  always_comb begin
    forward_hit = 1'b0;
    forward_data = data_q[0];
    if (valid_q[0] && address_q[0] == read_address) begin
      forward_hit = 1'b1;
    end
    if (valid_q[1] && address_q[1] == read_address) begin
      forward_hit = 1'b1;
      forward_data = data_q[1];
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
    assert (!rst_n || !(incoming && (&kept_valid)));
  end

endmodule
