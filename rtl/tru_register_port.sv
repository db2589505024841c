// Register port, core clock side

module tru_register_port
  import tru_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cfg_reset_seen_n,

  // handshake from the cfg_clk side
  input  logic               request,
  input  logic               request_write,
  input  logic [5:0]         request_addr,
  input  logic [31:0]        request_wdata,
  output logic               done,
  output logic [31:0]        done_rdata,

  // link with the cfg_clk side
  output logic               port_ready,
  input  logic               interface_ready,

  // slice events
  input  logic [3:0]         evt_drop_return,
  input  logic [3:0][2:0]    evt_drop_feedback,
  input  logic [3:0]         evt_parked,

  // slice control
  output logic               ctl_fb_enable,
  output logic               ctl_reissue_enable,

  // feedback writer
  output logic               flush_start,
  input  logic               flush_busy,
  output logic [36:0]        list_base,
  output logic [23:0]        list_wptr,
  output logic               list_full,
  input  logic               list_written,
  input  logic               list_lost
);

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_FLUSH = 6'h02;
  localparam logic [5:0] ADDR_STATUS = 6'h03;
  localparam logic [5:0] ADDR_FB_BASE_LO = 6'h04;
  localparam logic [5:0] ADDR_FB_BASE_HI = 6'h05;
  localparam logic [5:0] ADDR_FB_SIZE = 6'h06;
  localparam logic [5:0] ADDR_FB_WPTR = 6'h07;
  localparam logic [5:0] ADDR_DROP_RETURN = 6'h08;
  localparam logic [5:0] ADDR_DROP_FEEDBACK = 6'h09;
  localparam logic [5:0] ADDR_PARKED = 6'h0a;
  localparam logic [5:0] ADDR_FB_LOST = 6'h0b;
  localparam logic [31:0] UNIT_ID = 32'h5452_0001;

  logic               cfg_alive_first;
  logic               cfg_alive;
  logic               clear_n;
  logic               interface_ready_seen;
  logic               interface_was_cleared;
  logic               handshake_rst_n;
  logic               request_seen;
  logic               pending;
  logic               access_write;
  logic [5:0]         access_addr;
  logic [31:0]        access_wdata;
  logic               write_strobe;
  logic [31:0]        read_value;

  logic [1:0]         ctrl;
  logic [23:0]        fb_size;
  logic [3:0]         drop_return_in;
  logic [3:0][2:0]    drop_feedback_in;
  logic [3:0]         parked_in;
  logic [2:0]         drop_return_sum;
  logic [4:0]         drop_feedback_sum;
  logic [2:0]         parked_sum;
  logic               lost_in;
  logic [31:0]        drop_return_count;
  logic [31:0]        drop_feedback_count;
  logic [31:0]        parked_count;
  logic [31:0]        lost_count;

  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [4:0] step);
    logic [32:0] total;
    total = {1'b0, count} + 33'(step);
    saturating_add = total[32] ? 32'hffff_ffff : total[31:0];
  endfunction

  // Retime the cfg_clk reset through two plain flops, so that only a
  // synchronous edge reaches the handshake.
  always_ff @(posedge clk) begin
    cfg_alive_first <= cfg_reset_seen_n;
    cfg_alive <= cfg_alive_first;
  end

  assign clear_n = rst_n && cfg_alive;

  // Keep both synchronizers out of the clear, so that after it they show
  // the cfg_clk side as it is and not a low made up by the reset.
  tru_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_seen)
  );

  tru_sync #(
    .WIDTH (1)
  ) u_interface_ready_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (interface_ready),
    .sync_out (interface_ready_seen)
  );

  // note a clear of the cfg_clk side
  always_ff @(posedge clk) begin
    if (!interface_ready_seen) begin
      interface_was_cleared <= 1'b1;
    end else if (port_ready) begin
      interface_was_cleared <= 1'b0;
    end
  end

  // Keep port_ready low after a clear until the cfg_clk side has been seen
  // in its own clear and out of it again, with the request low. That side
  // learns of a core reset up to three cfg_clk cycles late, and may raise a
  // request or capture done_rdata until then. Drop port_ready also while
  // that side is seen in its clear, because with test_mode high a cfg_clk
  // reset pulse between two clk edges never reaches cfg_alive, and that
  // side links again only on a fall and rise of port_ready.
  always_ff @(posedge clk) begin
    if (!clear_n || !interface_ready_seen) begin
      port_ready <= 1'b0;
    end else if (interface_was_cleared && interface_ready_seen && !request_seen) begin
      port_ready <= 1'b1;
    end
  end

  assign handshake_rst_n = clear_n && port_ready;

  // take the held fields once the request is seen
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      pending <= 1'b0;
      done <= 1'b0;
    end else begin
      if (request_seen && !done && !pending) begin
        pending <= 1'b1;
      end
      if (pending) begin
        pending <= 1'b0;
        done <= 1'b1;
      end
      if (done && !request_seen) begin
        done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handshake_rst_n && request_seen && !done && !pending) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  assign write_strobe = pending && access_write;

  // The read word is held through a core reset, so that an acknowledge
  // already on its way to cfg_clk carries the word that was read.
  always_ff @(posedge clk) begin
    if (pending) begin
      done_rdata <= access_write ? '0 : read_value;
    end
  end

  // read multiplexer
  always_comb begin
    case (access_addr)
      ADDR_ID: read_value = UNIT_ID;
      ADDR_CTRL: read_value = {30'd0, ctrl};
      ADDR_STATUS: read_value = {30'd0, list_full, flush_busy};
      ADDR_FB_BASE_LO: read_value = list_base[31:0];
      ADDR_FB_BASE_HI: read_value = {27'd0, list_base[36:32]};
      ADDR_FB_SIZE: read_value = {8'd0, fb_size};
      ADDR_FB_WPTR: read_value = {8'd0, list_wptr};
      ADDR_DROP_RETURN: read_value = drop_return_count;
      ADDR_DROP_FEEDBACK: read_value = drop_feedback_count;
      ADDR_PARKED: read_value = parked_count;
      ADDR_FB_LOST: read_value = lost_count;
      default: read_value = '0;
    endcase
  end

  // control and list registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl <= 2'b11;
      list_base <= '0;
      fb_size <= '0;
    end else if (write_strobe) begin
      if (access_addr == ADDR_CTRL) begin
        ctrl <= access_wdata[1:0];
      end
      if (access_addr == ADDR_FB_BASE_LO) begin
        list_base[31:0] <= access_wdata;
      end
      if (access_addr == ADDR_FB_BASE_HI) begin
        list_base[36:32] <= access_wdata[4:0];
      end
      if (access_addr == ADDR_FB_SIZE) begin
        fb_size <= access_wdata[23:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_wptr <= '0;
    end else if (write_strobe && access_addr == ADDR_FB_WPTR) begin
      list_wptr <= access_wdata[23:0];
    end else if (list_written) begin
      list_wptr <= list_wptr + 24'd1;
    end
  end

  assign ctl_fb_enable = ctrl[0];
  assign ctl_reissue_enable = ctrl[1];
  assign list_full = list_wptr == fb_size;
  assign flush_start = write_strobe && access_addr == ADDR_FLUSH && access_wdata[0];

  // register the events under each slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_return_in <= '0;
      drop_feedback_in <= '0;
      parked_in <= '0;
      lost_in <= 1'b0;
    end else begin
      drop_return_in <= evt_drop_return;
      drop_feedback_in <= evt_drop_feedback;
      parked_in <= evt_parked;
      lost_in <= list_lost;
    end
  end

  // add up each cycle's events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_return_sum <= '0;
      drop_feedback_sum <= '0;
      parked_sum <= '0;
    end else begin
      drop_return_sum <= 3'(drop_return_in[0]) + 3'(drop_return_in[1]) + 3'(drop_return_in[2]) + 3'(drop_return_in[3]);
      drop_feedback_sum <= 5'(drop_feedback_in[0]) + 5'(drop_feedback_in[1]) + 5'(drop_feedback_in[2]) + 5'(drop_feedback_in[3]);
      parked_sum <= 3'(parked_in[0]) + 3'(parked_in[1]) + 3'(parked_in[2]) + 3'(parked_in[3]);
    end
  end

  // count, with a clearing write ahead of any event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_return_count <= '0;
      drop_feedback_count <= '0;
      parked_count <= '0;
      lost_count <= '0;
    end else begin
      if (write_strobe && access_addr == ADDR_DROP_RETURN) begin
        drop_return_count <= '0;
      end else begin
        drop_return_count <= saturating_add(drop_return_count, 5'(drop_return_sum));
      end
      if (write_strobe && access_addr == ADDR_DROP_FEEDBACK) begin
        drop_feedback_count <= '0;
      end else begin
        drop_feedback_count <= saturating_add(drop_feedback_count, drop_feedback_sum);
      end
      if (write_strobe && access_addr == ADDR_PARKED) begin
        parked_count <= '0;
      end else begin
        parked_count <= saturating_add(parked_count, 5'(parked_sum));
      end
      if (write_strobe && access_addr == ADDR_FB_LOST) begin
        lost_count <= '0;
      end else begin
        lost_count <= saturating_add(lost_count, 5'(lost_in));
      end
    end
  end

endmodule
