// Register master on cfg_clk

module tru_cfg_master
  import tru_tb_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [5:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata,

  // access requests from the test program
  input  logic        go,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [31:0] wdata,
  input  logic        abort,
  output logic        done,
  output logic [31:0] rdata
);

  realtime ack_time;
  int      accesses;
  int      aborted;

  // Four-phase access: the request stays up through any reset until it is
  // acknowledged, unless the test program abandons it with abort.
  task automatic access(input logic is_write, input logic [5:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited = 0;
    @(posedge cfg_clk);
    cfg_write <= is_write;
    cfg_addr <= address;
    cfg_wdata <= data;
    cfg_req <= 1'b1;
    do begin
      @(posedge cfg_clk or posedge abort);
      if (abort) begin
        cfg_req <= 1'b0;
        read_data = 'x;
        aborted++;
        wait (!abort);
        return;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("register access to %h not acknowledged", address));
        return;
      end
    end while (!cfg_ack);
    ack_time = $realtime;
    read_data = cfg_rdata;
    if (is_write && cfg_rdata !== 32'd0) begin
      fail($sformatf("write to %h returned %h on cfg_rdata", address, cfg_rdata));
    end
    cfg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("acknowledge of %h never fell", address));
        return;
      end
    end while (cfg_ack);
    accesses++;
    if ($test$plusargs("verbose")) begin
      $display("[%0t] register %s %h data %h", $realtime, is_write ? "write" : "read", address,
               is_write ? data : read_data);
    end
  endtask

  // Serve one access at a time for the test program
  always begin
    wait (go);
    access(write, addr, wdata, rdata);
    done = 1'b1;
    wait (!go);
    done = 1'b0;
  end

  // Hold cfg_ack low while cfg_rst_n is low, and from the fourth edge after rst_n falls
  int core_reset_edges;

  always @(posedge cfg_clk) begin
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    if (!cfg_rst_n && cfg_ack) begin
      fail("cfg_ack high with cfg_rst_n low");
    end
    if (core_reset_edges >= 4 && cfg_ack) begin
      fail($sformatf("cfg_ack high %0d cfg_clk edges after rst_n fell", core_reset_edges));
    end
  end

  initial begin
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    accesses = 0;
    aborted = 0;
    core_reset_edges = 0;
    done = 1'b0;
  end

endmodule
