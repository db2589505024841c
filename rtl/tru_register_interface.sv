// Register port, cfg_clk side

module tru_register_interface (
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         core_reset_seen_n,

  // register master
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // handshake to the core clock side
  output logic         request,
  output logic         request_write,
  output logic [5:0]   request_addr,
  output logic [31:0]  request_wdata,
  input  logic         done,
  input  logic [31:0]  done_rdata,

  // link with the core clock side
  output logic         interface_ready,
  input  logic         port_ready
);

  logic  core_alive_first;
  logic  core_alive;
  logic  port_lost;
  logic  clear_n;
  logic  port_ready_seen;
  logic  port_ready_was_low;
  logic  linked;
  logic  handshake_rst_n;
  logic  req_in;
  logic  done_seen;
  logic  ack_hold;
  logic  answered;
  logic  raise;

  // Retime the core reset through two plain flops, so that only a
  // synchronous edge reaches the handshake.
  always_ff @(posedge cfg_clk) begin
    core_alive_first <= core_reset_seen_n;
    core_alive <= core_alive_first;
  end

  // Take a fall of port_ready as a clear too, because with test_mode high a
  // core reset pulse between two cfg_clk edges never reaches core_alive.
  always_ff @(posedge cfg_clk) begin
    port_lost <= linked && !port_ready_seen;
  end

  assign clear_n = cfg_rst_n && core_alive && !port_lost;

  // report the end of the clear to the core clock side
  always_ff @(posedge cfg_clk) begin
    interface_ready <= clear_n;
  end

  // Keep this synchronizer out of the clear, so that a low seen here is
  // always one that the core clock side drove.
  tru_sync #(
    .WIDTH (1)
  ) u_port_ready_sync (
    .clk      (cfg_clk),
    .rst_n    (1'b1),
    .async_in (port_ready),
    .sync_out (port_ready_seen)
  );

  // Link only on port_ready seen high after a low seen out of the clear, so
  // that a high left over from before a reset is never taken as ready. The
  // core clock side drops port_ready while it sees this side in its clear,
  // and raises it again only after this side has left the clear. Forget
  // any earlier low in the clear, because a link on a high from before that
  // drop would be cleared again by the drop, over and over.
  always_ff @(posedge cfg_clk) begin
    if (!clear_n) begin
      port_ready_was_low <= 1'b0;
    end else if (!port_ready_seen) begin
      port_ready_was_low <= 1'b1;
    end else if (linked) begin
      port_ready_was_low <= 1'b0;
    end
  end

  // open the handshake
  always_ff @(posedge cfg_clk) begin
    linked <= clear_n && port_ready_seen && (linked || port_ready_was_low);
  end

  assign handshake_rst_n = clear_n && linked;

  // register the request pin
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      req_in <= 1'b0;
    end else begin
      req_in <= cfg_req;
    end
  end

  // Load the fields only as the request rises, so that they stay as they
  // are until the next one, also when a clear drops the request.
  always_ff @(posedge cfg_clk) begin
    if (raise) begin
      request_write <= cfg_write;
      request_addr <= cfg_addr;
      request_wdata <= cfg_wdata;
    end
  end

  // synchronize the done
  tru_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .async_in (done),
    .sync_out (done_seen)
  );

  // four-phase handshake on both sides
  assign raise = handshake_rst_n && req_in && !answered && !ack_hold && !request && !done_seen;

  always_ff @(posedge cfg_clk) begin
    if (!handshake_rst_n) begin
      request <= 1'b0;
      ack_hold <= 1'b0;
    end else begin
      if (raise) begin
        request <= 1'b1;
      end
      if (request && done_seen) begin
        request <= 1'b0;
        ack_hold <= 1'b1;
      end
      if (ack_hold && !req_in && !done_seen) begin
        ack_hold <= 1'b0;
      end
    end
  end

  // Remember an acknowledged access until its request falls, so that a
  // clear in between does not serve it again.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      answered <= 1'b0;
    end else if (handshake_rst_n && request && done_seen) begin
      answered <= 1'b1;
    end else if (!req_in) begin
      answered <= 1'b0;
    end
  end

  // capture the read word with the acknowledge
  always_ff @(posedge cfg_clk) begin
    if (!handshake_rst_n) begin
      cfg_rdata <= '0;
    end else if (request && done_seen) begin
      cfg_rdata <= done_rdata;
    end
  end

  // Gate the acknowledge with the cfg_clk reset, which asserts at once.
  assign cfg_ack = ack_hold && cfg_rst_n;

endmodule
