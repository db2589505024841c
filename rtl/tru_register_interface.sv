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
  input  logic [31:0]  done_rdata
);

  logic  core_alive_first;
  logic  core_alive;
  logic  handshake_rst_n;
  logic  req_in;
  logic  done_seen;
  logic  ack_hold;

  // Retime the core reset through two plain flops, so that only a
  // synchronous edge reaches the handshake.
  always_ff @(posedge cfg_clk) begin
    core_alive_first <= core_reset_seen_n;
    core_alive <= core_alive_first;
  end

  assign handshake_rst_n = cfg_rst_n && core_alive;

  // register the request pin
  always_ff @(posedge cfg_clk) begin
    if (!handshake_rst_n) begin
      req_in <= 1'b0;
    end else begin
      req_in <= cfg_req;
    end
  end

  // Hold the fields from the cycle the request is raised internally, so
  // that they are stable before the core clock side can see it.
  always_ff @(posedge cfg_clk) begin
    if (!request) begin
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
    .rst_n    (handshake_rst_n),
    .async_in (done),
    .sync_out (done_seen)
  );

  // four-phase handshake on both sides
  always_ff @(posedge cfg_clk) begin
    if (!handshake_rst_n) begin
      request <= 1'b0;
      ack_hold <= 1'b0;
    end else begin
      if (req_in && !ack_hold && !request && !done_seen) begin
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
