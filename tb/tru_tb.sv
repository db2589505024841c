// Texture residency unit testbench

`timescale 1ns/1ps

module tru_tb;
  import tru_tb_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic test_mode = 1'b0;
  real  period_ns = 0.943;
  real  cfg_period_ns = 5.0;

  // unit ports
  logic [8:0]   scan_out;
  logic         ret_valid;
  logic [255:0] ret_data;
  logic [3:0]   ret_resident;
  logic [3:0]   ret_active;
  logic [31:0]  ret_clamp;
  logic [8:0]   ret_tag;
  logic         ret_credit;
  logic         rsq_valid;
  logic         rsq_ready;
  logic [255:0] rsq_data;
  logic [63:0]  rsq_desc;
  logic         l1_valid;
  logic         l1_ready;
  logic [36:0]  l1_addr;
  logic [63:0]  l1_data;
  logic         cfg_req;
  logic         cfg_write;
  logic [5:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  logic         iss_valid [4];
  logic         iss_ready [4];
  logic [3:0]   iss_slot [4];
  logic [2:0]   iss_quad [4];
  logic         iss_last [4];
  logic [63:0]  iss_desc [4];
  logic [7:0]   iss_dest [4];
  logic         rf_valid [4];
  logic         rf_ready [4];
  logic [511:0] rf_data [4];
  logic [7:0]   rf_mask [4];
  logic [15:0]  rf_codes [4];
  logic [1:0]   rf_beat [4];
  logic [7:0]   rf_dest [4];
  logic [3:0]   rf_slot [4];
  logic         rf_last [4];
  logic [31:0]  rf_pred [4];

  // agent control
  logic [3:0]   start = '0;
  int           first = 0;
  int           count = 0;
  int           rf_stall_percent = 0;
  int           issue_gap_percent = 0;
  logic         serial = 1'b0;
  logic [3:0]   issued;
  int           issued_inst [4];
  logic [3:0]   issued_slot [4];
  logic [2:0]   issued_quad [4];
  int           done_count [4];
  int           in_flight [4];
  int           beats_checked [4];

  int           order = ORDER_RANDOM;
  int           gap_percent = 0;
  int           rsq_stall_percent = 0;
  logic         rsq_hold = 1'b0;
  logic         hold_results = 1'b0;
  logic         release_held = 1'b0;
  logic         clear_stats = 1'b0;
  logic         inject = 1'b0;
  logic [8:0]   inject_tag = '0;
  logic [3:0]   inject_active = '0;

  int           l1_stall_percent = 0;
  logic         l1_hold_off = 1'b0;
  logic         set_list = 1'b0;
  logic [36:0]  list_base = '0;
  logic [23:0]  list_size = '0;
  logic [23:0]  list_pointer = '0;

  logic         access_go = 1'b0;
  logic         access_write = 1'b0;
  logic [5:0]   access_addr = '0;
  logic [31:0]  access_wdata = '0;
  logic         access_done;
  logic [31:0]  access_rdata;

  string        test;
  int           seed;
  longint       watchdog_cycles = 400000;
  logic [1:0]   ctrl_value;
  int           drops_sent;

  // ports driven by the test program instead of the agents
  logic         manual = 1'b0;
  logic         agent_rst_n;
  logic         agent_ret_valid;
  logic [255:0] agent_ret_data;
  logic [3:0]   agent_ret_resident;
  logic [3:0]   agent_ret_active;
  logic [31:0]  agent_ret_clamp;
  logic [8:0]   agent_ret_tag;
  logic         agent_rsq_ready;
  logic         agent_iss_valid [4];
  logic [3:0]   agent_iss_slot [4];
  logic [2:0]   agent_iss_quad [4];
  logic         agent_iss_last [4];
  logic [63:0]  agent_iss_desc [4];
  logic [7:0]   agent_iss_dest [4];
  logic         agent_rf_ready [4];
  logic         manual_ret_valid = 1'b0;
  logic [255:0] manual_ret_data = '0;
  logic [3:0]   manual_ret_resident = '0;
  logic [3:0]   manual_ret_active = '0;
  logic [31:0]  manual_ret_clamp = '0;
  logic [8:0]   manual_ret_tag = '0;
  logic         manual_rsq_ready = 1'b1;
  logic         manual_iss_valid [4] = '{default: 1'b0};
  logic [3:0]   manual_iss_slot [4] = '{default: '0};
  logic [2:0]   manual_iss_quad [4] = '{default: '0};
  logic         manual_iss_last [4] = '{default: 1'b0};
  logic [63:0]  manual_iss_desc [4] = '{default: '0};
  logic [7:0]   manual_iss_dest [4] = '{default: '0};
  logic         manual_rf_ready [4] = '{default: 1'b1};
  logic         cfg_abort = 1'b0;

  // Unit under test
  tru dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      (9'd0),
    .scan_out     (scan_out),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data),
    .ret_resident (ret_resident),
    .ret_active   (ret_active),
    .ret_clamp    (ret_clamp),
    .ret_tag      (ret_tag),
    .ret_credit   (ret_credit),
    .rsq_valid    (rsq_valid),
    .rsq_ready    (rsq_ready),
    .rsq_data     (rsq_data),
    .rsq_desc     (rsq_desc),
    .l1_valid     (l1_valid),
    .l1_ready     (l1_ready),
    .l1_addr      (l1_addr),
    .l1_data      (l1_data),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .iss0_valid   (iss_valid[0]),
    .iss0_ready   (iss_ready[0]),
    .iss0_slot    (iss_slot[0]),
    .iss0_quad    (iss_quad[0]),
    .iss0_last    (iss_last[0]),
    .iss0_desc    (iss_desc[0]),
    .iss0_dest    (iss_dest[0]),
    .rf0_valid    (rf_valid[0]),
    .rf0_ready    (rf_ready[0]),
    .rf0_data     (rf_data[0]),
    .rf0_mask     (rf_mask[0]),
    .rf0_codes    (rf_codes[0]),
    .rf0_beat     (rf_beat[0]),
    .rf0_dest     (rf_dest[0]),
    .rf0_slot     (rf_slot[0]),
    .rf0_last     (rf_last[0]),
    .rf0_pred     (rf_pred[0]),
    .iss1_valid   (iss_valid[1]),
    .iss1_ready   (iss_ready[1]),
    .iss1_slot    (iss_slot[1]),
    .iss1_quad    (iss_quad[1]),
    .iss1_last    (iss_last[1]),
    .iss1_desc    (iss_desc[1]),
    .iss1_dest    (iss_dest[1]),
    .rf1_valid    (rf_valid[1]),
    .rf1_ready    (rf_ready[1]),
    .rf1_data     (rf_data[1]),
    .rf1_mask     (rf_mask[1]),
    .rf1_codes    (rf_codes[1]),
    .rf1_beat     (rf_beat[1]),
    .rf1_dest     (rf_dest[1]),
    .rf1_slot     (rf_slot[1]),
    .rf1_last     (rf_last[1]),
    .rf1_pred     (rf_pred[1]),
    .iss2_valid   (iss_valid[2]),
    .iss2_ready   (iss_ready[2]),
    .iss2_slot    (iss_slot[2]),
    .iss2_quad    (iss_quad[2]),
    .iss2_last    (iss_last[2]),
    .iss2_desc    (iss_desc[2]),
    .iss2_dest    (iss_dest[2]),
    .rf2_valid    (rf_valid[2]),
    .rf2_ready    (rf_ready[2]),
    .rf2_data     (rf_data[2]),
    .rf2_mask     (rf_mask[2]),
    .rf2_codes    (rf_codes[2]),
    .rf2_beat     (rf_beat[2]),
    .rf2_dest     (rf_dest[2]),
    .rf2_slot     (rf_slot[2]),
    .rf2_last     (rf_last[2]),
    .rf2_pred     (rf_pred[2]),
    .iss3_valid   (iss_valid[3]),
    .iss3_ready   (iss_ready[3]),
    .iss3_slot    (iss_slot[3]),
    .iss3_quad    (iss_quad[3]),
    .iss3_last    (iss_last[3]),
    .iss3_desc    (iss_desc[3]),
    .iss3_dest    (iss_dest[3]),
    .rf3_valid    (rf_valid[3]),
    .rf3_ready    (rf_ready[3]),
    .rf3_data     (rf_data[3]),
    .rf3_mask     (rf_mask[3]),
    .rf3_codes    (rf_codes[3]),
    .rf3_beat     (rf_beat[3]),
    .rf3_dest     (rf_dest[3]),
    .rf3_slot     (rf_slot[3]),
    .rf3_last     (rf_last[3]),
    .rf3_pred     (rf_pred[3])
  );

  // Port owners
  // The agents stay in reset while the test program drives the ports, so
  // that they neither drive nor check anything.
  assign agent_rst_n = rst_n && !manual;
  assign ret_valid = manual ? manual_ret_valid : agent_ret_valid;
  assign ret_data = manual ? manual_ret_data : agent_ret_data;
  assign ret_resident = manual ? manual_ret_resident : agent_ret_resident;
  assign ret_active = manual ? manual_ret_active : agent_ret_active;
  assign ret_clamp = manual ? manual_ret_clamp : agent_ret_clamp;
  assign ret_tag = manual ? manual_ret_tag : agent_ret_tag;
  assign rsq_ready = manual ? manual_rsq_ready : agent_rsq_ready;

  for (genvar n = 0; n < 4; n++) begin : g_owner
    assign iss_valid[n] = manual ? manual_iss_valid[n] : agent_iss_valid[n];
    assign iss_slot[n] = manual ? manual_iss_slot[n] : agent_iss_slot[n];
    assign iss_quad[n] = manual ? manual_iss_quad[n] : agent_iss_quad[n];
    assign iss_last[n] = manual ? manual_iss_last[n] : agent_iss_last[n];
    assign iss_desc[n] = manual ? manual_iss_desc[n] : agent_iss_desc[n];
    assign iss_dest[n] = manual ? manual_iss_dest[n] : agent_iss_dest[n];
    assign rf_ready[n] = manual ? manual_rf_ready[n] : agent_rf_ready[n];
  end

  // Agents
  for (genvar n = 0; n < 4; n++) begin : g_subcore
    tru_subcore_agent #(.ID(n)) u_agent (
      .clk               (clk),
      .rst_n             (agent_rst_n),
      .iss_valid         (agent_iss_valid[n]),
      .iss_ready         (iss_ready[n]),
      .iss_slot          (agent_iss_slot[n]),
      .iss_quad          (agent_iss_quad[n]),
      .iss_last          (agent_iss_last[n]),
      .iss_desc          (agent_iss_desc[n]),
      .iss_dest          (agent_iss_dest[n]),
      .rf_valid          (rf_valid[n]),
      .rf_ready          (agent_rf_ready[n]),
      .rf_data           (rf_data[n]),
      .rf_mask           (rf_mask[n]),
      .rf_codes          (rf_codes[n]),
      .rf_beat           (rf_beat[n]),
      .rf_dest           (rf_dest[n]),
      .rf_slot           (rf_slot[n]),
      .rf_last           (rf_last[n]),
      .rf_pred           (rf_pred[n]),
      .start             (start[n]),
      .first             (first),
      .count             (count),
      .rf_stall_percent  (rf_stall_percent),
      .issue_gap_percent (issue_gap_percent),
      .serial            (serial),
      .issued            (issued[n]),
      .issued_inst       (issued_inst[n]),
      .issued_slot       (issued_slot[n]),
      .issued_quad       (issued_quad[n]),
      .done_count        (done_count[n]),
      .in_flight         (in_flight[n]),
      .beats_checked     (beats_checked[n])
    );
  end

  tru_tex_pipe u_pipe (
    .clk               (clk),
    .rst_n             (agent_rst_n),
    .ret_valid         (agent_ret_valid),
    .ret_data          (agent_ret_data),
    .ret_resident      (agent_ret_resident),
    .ret_active        (agent_ret_active),
    .ret_clamp         (agent_ret_clamp),
    .ret_tag           (agent_ret_tag),
    .ret_credit        (ret_credit),
    .rsq_valid         (rsq_valid),
    .rsq_ready         (agent_rsq_ready),
    .rsq_data          (rsq_data),
    .rsq_desc          (rsq_desc),
    .issued            (issued),
    .issued_inst       (issued_inst),
    .issued_slot       (issued_slot),
    .issued_quad       (issued_quad),
    .order             (order),
    .gap_percent       (gap_percent),
    .rsq_stall_percent (rsq_stall_percent),
    .rsq_hold          (rsq_hold),
    .hold_results      (hold_results),
    .release_held      (release_held),
    .clear_stats       (clear_stats),
    .inject            (inject),
    .inject_tag        (inject_tag),
    .inject_active     (inject_active)
  );

  tru_l1_agent u_l1 (
    .clk           (clk),
    .rst_n         (agent_rst_n),
    .l1_valid      (l1_valid),
    .l1_ready      (l1_ready),
    .l1_addr       (l1_addr),
    .l1_data       (l1_data),
    .stall_percent (l1_stall_percent),
    .hold_off      (l1_hold_off),
    .set_list      (set_list),
    .base          (list_base),
    .size          (list_size),
    .write_pointer (list_pointer)
  );

  tru_cfg_master u_cfg (
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .go        (access_go),
    .write     (access_write),
    .addr      (access_addr),
    .wdata     (access_wdata),
    .abort     (cfg_abort),
    .done      (access_done),
    .rdata     (access_rdata)
  );

  // Clocks
  realtime clk_last_edge = 0.0;
  realtime clk_half = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
      clk_half = $realtime - clk_last_edge;
      clk_last_edge = $realtime;
    end
  end

  initial begin
    #(1.3);
    forever begin
      #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
    end
  end

  // Handshake outputs stay low while rst_n is low
  function automatic void check_quiet(string when);
    logic busy = ret_credit || rsq_valid || l1_valid;
    for (int n = 0; n < 4; n++) begin
      busy |= rf_valid[n] || iss_ready[n];
    end
    if (busy !== 1'b0) begin
      fail($sformatf("handshake output high with rst_n low (%s): credit %b rsq %b l1 %b rf %b%b%b%b iss_ready %b%b%b%b",
                     when, ret_credit, rsq_valid, l1_valid, rf_valid[0], rf_valid[1], rf_valid[2],
                     rf_valid[3], iss_ready[0], iss_ready[1], iss_ready[2], iss_ready[3]));
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      check_quiet("clock edge");
    end
  end

  always @(negedge rst_n) begin
    #0.02;
    if (!rst_n) begin
      check_quiet("falling edge");
    end
  end

  always @(negedge cfg_rst_n) begin
    #0.02;
    if (!cfg_rst_n && cfg_ack) begin
      fail("cfg_ack high after cfg_rst_n fell");
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (u_pipe.cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
    end
  end

  // ------------------------------------------------------------------
  // Ports driven by the test program

  typedef struct packed {
    longint       cycle;
    logic [63:0]  desc;
    logic [255:0] data;
  } reissue_t;

  typedef struct packed {
    logic [511:0] data;
    logic [7:0]   mask;
    logic [15:0]  codes;
    logic [1:0]   beat;
    logic [7:0]   dest;
    logic [3:0]   slot;
    logic         last;
    logic [31:0]  pred;
  } beat_t;

  longint       port_cycle = 0;
  int           port_credits = 0;
  longint       credit_cycles [$];
  longint       return_cycles [$];
  realtime      return_times [$];
  longint       offer_cycles [$];
  logic [63:0]  offer_descs [$];
  reissue_t     reissues_taken [$];
  beat_t        beats_taken [4][$];
  logic         offer_open = 1'b0;

  // Log what crosses the ports on each rising clk edge
  always @(posedge clk) begin
    if (manual) begin
      port_cycle++;
      if (ret_valid) begin
        if (port_credits == 0) begin
          fail($sformatf("cycle %0d: return driven without a credit", port_cycle));
        end
        port_credits--;
        return_cycles.push_back(port_cycle);
        return_times.push_back($realtime);
      end
      if (ret_credit) begin
        port_credits++;
        credit_cycles.push_back(port_cycle);
        if (port_credits > 12) begin
          fail($sformatf("cycle %0d: texture pipe holds %0d credits, more than 12", port_cycle,
                         port_credits));
        end
      end
      if (rsq_valid && !offer_open) begin
        offer_cycles.push_back(port_cycle);
        offer_descs.push_back(rsq_desc);
      end
      offer_open = rsq_valid && !rsq_ready;
      if (rsq_valid && rsq_ready) begin
        reissues_taken.push_back({port_cycle, rsq_desc, rsq_data});
      end
      for (int n = 0; n < 4; n++) begin
        if (rf_valid[n] && rf_ready[n]) begin
          beats_taken[n].push_back({rf_data[n], rf_mask[n], rf_codes[n], rf_beat[n], rf_dest[n],
                                    rf_slot[n], rf_last[n], rf_pred[n]});
        end
      end
    end
  end

  // A core reset loses the credits held, and the unit grants a new pool.
  always @(negedge rst_n) begin
    port_credits = 0;
    offer_open = 1'b0;
  end

  // Wait, then step 1 ps off a clk edge. A reset edge at the very instant
  // of a clk edge would act before or after it by simulator order alone.
  task automatic wait_off_clk_edge(real delay);
    realtime since;
    #(delay);
    since = $realtime - clk_last_edge;
    if (since < 0.0005 || (since > clk_half - 0.0005 && since < clk_half + 0.0005)) begin
      #0.001;
    end
  endtask

  // count cfg_clk edges and log each rising acknowledge
  int           cfg_edge_count = 0;
  realtime      ack_times [$];
  int           ack_edges [$];
  logic [31:0]  ack_data [$];

  always @(posedge cfg_clk) begin
    cfg_edge_count++;
  end

  always @(posedge cfg_ack) begin
    int      edge_number;
    realtime rise;
    edge_number = cfg_edge_count;
    rise = $realtime;
    #0.05;
    ack_times.push_back(rise);
    ack_edges.push_back(edge_number);
    ack_data.push_back(cfg_rdata);
  end

  // ------------------------------------------------------------------
  // Register accesses
  //
  // Tasks are inlined at every call, and each call with timing controls
  // grows the test coroutine and its compile time. Accesses and phase
  // steps are therefore served by processes and started by small tasks.

  task automatic reg_access(logic write, logic [5:0] addr, logic [31:0] wdata,
                            output logic [31:0] rdata);
    access_write = write;
    access_addr = addr;
    access_wdata = wdata;
    access_go = 1'b1;
    wait (access_done);
    rdata = access_rdata;
    access_go = 1'b0;
    wait (!access_done);
  endtask

  task automatic reg_write(logic [5:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read(logic [5:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic reg_expect(logic [5:0] addr, logic [31:0] value, string what);
    logic [31:0] rdata;
    reg_access(1'b0, addr, 32'd0, rdata);
    if (rdata !== value) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, rdata, value));
    end
  endtask

  // ------------------------------------------------------------------
  // Phase steps

  localparam int STEP_RUN = 1;
  localparam int STEP_FINISH = 2;
  localparam int STEP_SETTLED = 3;
  localparam int STEP_COUNTERS = 4;
  localparam int STEP_FEEDBACK = 5;
  localparam int STEP_FLUSH = 6;
  localparam int STEP_LIST = 7;

  logic         step_go = 1'b0;
  logic         step_done = 1'b0;
  int           step_code;
  int           step_phase;
  int           step_args [4];
  int           step_results [2];
  logic [36:0]  step_base;
  int           entry_mark;

  task automatic step(int code, int phase, int arg0 = 0, int arg1 = 0, int arg2 = 0,
                      int arg3 = 0);
    step_code = code;
    step_phase = phase;
    step_args[0] = arg0;
    step_args[1] = arg1;
    step_args[2] = arg2;
    step_args[3] = arg3;
    step_go = 1'b1;
    wait (step_done);
    step_go = 1'b0;
    wait (!step_done);
  endtask

  task automatic cycles(int number);
    repeat (number) @(negedge clk);
  endtask

  function automatic longint now();
    return u_pipe.cycle;
  endfunction

  function automatic int done_total();
    return done_count[0] + done_count[1] + done_count[2] + done_count[3];
  endfunction

  function automatic int phase_instructions(int phase, logic [3:0] subcores);
    int total = 0;
    for (int inst = phase_first(phase); inst < phase_first(phase) + phase_size(phase); inst++) begin
      if (subcores[inst_subcore(inst)]) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic int phase_reissues(int phase, int subcore);
    int total = 0;
    for (int inst = phase_first(phase); inst < phase_first(phase) + phase_size(phase); inst++) begin
      if (subcore < 0 || inst_subcore(inst) == subcore) begin
        for (int q = 0; q < 8; q++) begin
          total += quad_reissue_count(inst, q);
        end
      end
    end
    return total;
  endfunction

  // Parking is possible only where a slice gets more reissues than its queue holds
  function automatic int park_limit(int phase);
    int total = 0;
    for (int s = 0; s < 4; s++) begin
      int reissues = phase_reissues(phase, s);
      if (reissues > 64) begin
        total += reissues - 64;
      end
    end
    return total;
  endfunction

  function automatic int steady_rate();
    int total = u_pipe.returns;
    int low = total / 8;
    int high = total - total / 8 - 1;
    longint span = u_pipe.return_log[high] - u_pipe.return_log[low];
    if (total < 16 || span <= 0) begin
      return 0;
    end
    return int'(((high - low) * 1000 + span / 2) / span);
  endfunction

  // A lone quad is valid on rsq_valid 8 cycles after its return
  task automatic check_lone_latency(int phase);
    $display("[%0d] phase %0d: fallback latency of %0d lone quads %0d to %0d cycles", now(), phase,
             u_pipe.lone_count, u_pipe.lone_latency_min, u_pipe.lone_latency_max);
    if (u_pipe.lone_count > 0 && (u_pipe.lone_latency_min != 8 || u_pipe.lone_latency_max != 8)) begin
      fail($sformatf("phase %0d: lone quads reissued %0d to %0d cycles after their return, not 8",
                     phase, u_pipe.lone_latency_min, u_pipe.lone_latency_max));
    end
  endtask

  task automatic pulse_clear_stats();
    @(negedge clk);
    clear_stats = 1'b1;
    @(negedge clk);
    clear_stats = 1'b0;
  endtask

  task automatic pulse_release();
    @(negedge clk);
    release_held = 1'b1;
    @(negedge clk);
    release_held = 1'b0;
  endtask

  task automatic inject_return(logic [1:0] subcore, logic [3:0] slot, logic [2:0] quad,
                               logic [3:0] active);
    @(negedge clk);
    inject_tag = {subcore, slot, quad};
    inject_active = active;
    inject = 1'b1;
    @(negedge clk);
    inject = 1'b0;
    drops_sent++;
  endtask

  task automatic wait_done(int target, int limit);
    longint begin_cycle = now();
    while (done_total() < target && now() - begin_cycle <= limit) begin
      @(negedge clk);
    end
    if (done_total() < target) begin
      fail($sformatf("%0d instructions still open after %0d cycles", target - done_total(), limit));
    end
  endtask

  task automatic wait_reissues(int target);
    while (u_pipe.reissues < target && now() < watchdog_cycles) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_returns(int target);
    while (u_pipe.returns < target && now() < watchdog_cycles) begin
      @(negedge clk);
    end
  endtask

  // Start a phase's instructions on the chosen sub-cores
  task automatic do_start(int phase, logic [3:0] subcores);
    if (phase_ctrl(phase) != ctrl_value) begin
      reg_write(REG_CTRL, {30'd0, phase_ctrl(phase)});
      ctrl_value = phase_ctrl(phase);
    end
    $display("[%0d] phase %0d: %0d instructions on sub-cores %b, CTRL %b", now(), phase,
             phase_instructions(phase, subcores), subcores, phase_ctrl(phase));
    @(negedge clk);
    first = phase_first(phase);
    count = phase_size(phase);
    start = subcores;
    @(negedge clk);
    start = '0;
  endtask

  // Every expected reissue seen and every credit back
  task automatic do_settled(int phase);
    longint begin_cycle = now();
    for (int inst = phase_first(phase); inst < phase_first(phase) + phase_size(phase); inst++) begin
      for (int q = 0; q < 8; q++) begin
        if (u_pipe.reissues_seen[inst * 8 + q] != quad_reissue_count(inst, q)) begin
          fail($sformatf("inst %0d quad %0d: %0d reissues seen, %0d expected", inst, q,
                         u_pipe.reissues_seen[inst * 8 + q], quad_reissue_count(inst, q)));
        end
      end
    end
    while (u_pipe.credit_count != 12 && now() - begin_cycle < 200) begin
      @(negedge clk);
    end
    if (u_pipe.credit_count != 12) begin
      fail($sformatf("phase %0d: %0d of 12 credits back at idle", phase, u_pipe.credit_count));
    end
  endtask

  // Read a counter, then clear it with a write
  task automatic take_counter(logic [5:0] addr, output logic [31:0] value);
    logic [31:0] after;
    reg_read(addr, value);
    if (value != 0) begin
      reg_write(addr, $urandom);
      reg_read(addr, after);
      if (after != 0) begin
        fail($sformatf("counter %h reads %h after a clearing write", addr, after));
      end
    end
  endtask

  task automatic do_counters(int phase, int drops, int parked_min, int parked_max);
    logic [31:0] drop_count;
    logic [31:0] parked;
    reg_read(REG_DROP_RETURN, drop_count);
    reg_read(REG_PARKED, parked);
    if (drop_count != drops) begin
      fail($sformatf("phase %0d: DROP_RETURN %0d, the bench sent %0d returns to drop", phase,
                     drop_count, drops));
    end
    if (int'(parked) < parked_min || int'(parked) > parked_max) begin
      fail($sformatf("phase %0d: PARKED %0d, expected %0d to %0d", phase, parked, parked_min,
                     parked_max));
    end
    for (int n = 0; n < 2; n++) begin
      logic [5:0] addr = (n == 0) ? REG_DROP_RETURN : REG_PARKED;
      if ((n == 0 ? drop_count : parked) != 0) begin
        reg_write(addr, $urandom);
        reg_read(addr, parked);
        if (parked != 0) begin
          fail($sformatf("counter %h reads %h after a clearing write", addr, parked));
        end
      end
    end
  endtask

  task automatic do_flush(bit l1_held);
    logic [31:0] status;
    longint begin_cycle = now();
    reg_write(REG_FLUSH, 32'd1);
    if (l1_held) begin
      reg_read(REG_STATUS, status);
      if (!status[0]) begin
        fail("STATUS.flush_busy low while a flush waits on L1");
      end
      reg_read(REG_FLUSH, status);
      if (status != 0) begin
        fail($sformatf("FLUSH reads %h", status));
      end
      // a second flush while busy joins it or follows it
      reg_write(REG_FLUSH, 32'd1);
      @(negedge clk);
      l1_hold_off = 1'b0;
    end
    do begin
      reg_read(REG_STATUS, status);
    end while (status[0] && now() - begin_cycle < 20000);
    if (status[0]) begin
      fail("flush still busy after 20000 cycles");
    end
  endtask

  // Compare the list entries written in a phase with the model's minima
  localparam int FEEDBACK_LOSSY = 1;
  localparam int FEEDBACK_DROPPED = 2;

  task automatic do_feedback(int phase, int mode, bit flush_first);
    logic [3:0]  expected [logic [35:0]];
    logic        single [logic [35:0]];
    logic [3:0]  found [logic [35:0]];
    logic [31:0] value;
    logic [35:0] key;
    int          dropped;
    int          lost;
    int          exact;
    bit          lossy;

    if (flush_first) begin
      do_flush(1'b0);
    end
    reg_read(REG_FB_WPTR, value);
    if (value !== {8'd0, u_l1.next_index}) begin
      fail($sformatf("FB_WPTR %h after flush, the list has %h", value, u_l1.next_index));
    end
    take_counter(REG_DROP_FEEDBACK, value);
    dropped = int'(value);
    lossy = (mode == FEEDBACK_LOSSY);
    take_counter(REG_FB_LOST, value);
    lost = int'(value);

    for (int n = 0; n < feedback_count(); n++) begin
      if (int'(feedback_words[n][63:56]) == phase) begin
        key = {feedback_words[n][35:16], feedback_words[n][15:8], feedback_words[n][7:0]};
        expected[key] = feedback_words[n][51:48];
        single[key] = feedback_words[n][52];
      end
    end

    for (int n = entry_mark; n < u_l1.entry_count; n++) begin
      logic [63:0] entry = u_l1.entries[n];
      key = {entry[19:0], entry[27:20], entry[35:28]};
      if (!expected.exists(key)) begin
        fail($sformatf("phase %0d: list entry %h names a tile that no quad requested", phase, entry));
      end else if (entry[39:36] < expected[key]) begin
        fail($sformatf("phase %0d: list entry %h has lod %0d below the minimum %0d", phase, entry,
                       entry[39:36], expected[key]));
      end
      if (!found.exists(key) || entry[39:36] < found[key]) begin
        found[key] = entry[39:36];
      end
    end

    // A sub-core that names one tile never fills its slice queue, so that
    // tile stays exact whatever the others drop.
    exact = 0;
    if (!lossy && lost == 0) begin
      foreach (expected[k]) begin
        if ((dropped != 0 || mode == FEEDBACK_DROPPED) && !single[k]) begin
          continue;
        end
        exact++;
        if (!found.exists(k)) begin
          fail($sformatf("phase %0d: tile %h (lod %0d) missing from the list", phase, k, expected[k]));
        end else if (found[k] != expected[k]) begin
          fail($sformatf("phase %0d: tile %h listed with lod %0d, minimum is %0d", phase, k,
                         found[k], expected[k]));
        end
      end
    end
    // A lone tile hits its own cache entry every time, so it is listed once.
    if (!lossy && lost == 0 && expected.size() == 1 && u_l1.entry_count - entry_mark != 1) begin
      fail($sformatf("phase %0d: one tile listed %0d times", phase, u_l1.entry_count - entry_mark));
    end
    $display("[%0d] phase %0d feedback: %0d tiles, %0d entries, %0d dropped, %0d lost, %0d minima exact and the rest as bounds",
             now(), phase, expected.size(), u_l1.entry_count - entry_mark, dropped, lost, exact);
    step_results[0] = dropped;
    step_results[1] = lost;
    entry_mark = u_l1.entry_count;
  endtask

  task automatic do_list(logic [36:0] base, int size, int pointer);
    reg_write(REG_FB_BASE_LO, base[31:0]);
    reg_write(REG_FB_BASE_HI, {27'd0, base[36:32]});
    reg_write(REG_FB_SIZE, size);
    reg_write(REG_FB_WPTR, pointer);
    @(negedge clk);
    list_base = base;
    list_size = 24'(size);
    list_pointer = 24'(pointer);
    set_list = 1'b1;
    @(negedge clk);
    set_list = 1'b0;
  endtask

  // Serve the phase steps
  always begin
    wait (step_go);
    case (step_code)
      STEP_RUN: begin
        int target;
        target = done_total() + phase_instructions(step_phase, 4'(step_args[0]));
        do_start(step_phase, 4'(step_args[0]));
        wait_done(target, 20000 + 200 * phase_size(step_phase));
      end
      STEP_FINISH: begin
        cycles(40);
        do_settled(step_phase);
        do_counters(step_phase, step_args[0], step_args[1],
                    step_args[2] < 0 ? park_limit(step_phase) : step_args[2]);
        do_feedback(step_phase, step_args[3], 1'b1);
      end
      STEP_SETTLED: do_settled(step_phase);
      STEP_COUNTERS: do_counters(step_phase, step_args[0], step_args[1], step_args[2]);
      STEP_FEEDBACK: do_feedback(step_phase, step_args[0], step_args[1] != 0);
      STEP_FLUSH: do_flush(step_args[0] != 0);
      STEP_LIST: do_list(step_base, step_args[0], step_args[1]);
      default: do_start(step_phase, 4'(step_args[0]));
    endcase
    step_done = 1'b1;
    wait (!step_go);
    step_done = 1'b0;
  end

  // short names for the runs
  task automatic run_phase(int phase, logic [3:0] subcores = 4'hF);
    step(STEP_RUN, phase, int'(subcores));
  endtask

  task automatic start_phase(int phase, logic [3:0] subcores = 4'hF);
    step(0, phase, int'(subcores));
  endtask

  task automatic finish_phase(int phase, int drops = 0, int parked_min = 0, int parked_max = -1,
                              int feedback_mode = 0);
    step(STEP_FINISH, phase, drops, parked_min, parked_max, feedback_mode);
  endtask

  task automatic program_list(logic [36:0] base, int size, int pointer);
    step_base = base;
    step(STEP_LIST, 0, size, pointer);
  endtask

  task automatic random_stalls();
    @(negedge clk);
    order = ORDER_RANDOM;
    rsq_stall_percent = 30;
    rf_stall_percent = 30;
    l1_stall_percent = 20;
    issue_gap_percent = 20;
  endtask

  // The design's assertions are off until power_up's resets have reached
  // every register. In gate simulation the top's per-slice reset copies
  // start from random values, so a slice can see its reset high with
  // random state before the first clock edge, and an immediate assertion
  // in the slot tracker fired at time 0 (sign-off's gatesim of the
  // synthesized top, random start 2, run T33).
  initial begin
    $assertoff;
  end

  // Bring both domains out of reset and set up the list
  // The resets fall after time zero, so that flops with an asynchronous
  // reset see an edge.
  task automatic power_up();
    #0.1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cycles(10);
    // the resets have reached every register: the design's assertions
    // judge from here on (see the initial block below)
    $asserton;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    // let the cache clear itself before traffic
    cycles(300);
    ctrl_value = 2'b11;
    entry_mark = 0;
    program_list(37'h1F_2345_6000, 32'h4000, 0);
  endtask

  // ------------------------------------------------------------------
  // Runs

  task automatic test_workload();
    int return_rate [2];
    int reissue_rate;
    int target;
    int reissues;
    longint span;

    // all resident, spread over the four sub-cores, then one sub-core in quad order
    for (int phase = 0; phase < 2; phase++) begin
      @(negedge clk);
      order = phase == 0 ? ORDER_SPREAD : ORDER_FIFO;
      pulse_clear_stats();
      run_phase(phase);
      return_rate[phase] = steady_rate();
      $display("[%0d] phase %0d: %0d returns, %0d quads per 1000 cycles in steady state", now(),
               phase, u_pipe.returns, return_rate[phase]);
      finish_phase(phase);
    end

    // reissue burst with results held back until it has left
    @(negedge clk);
    order = ORDER_SPREAD;
    hold_results = 1'b1;
    pulse_clear_stats();
    reissues = phase_reissues(2, -1);
    target = done_total() + phase_size(2);
    start_phase(2);
    wait_reissues(reissues);
    span = u_pipe.last_reissue - u_pipe.first_reissue + 1;
    reissue_rate = int'((longint'(u_pipe.reissues) * 1000 + span / 2) / span);
    $display("[%0d] phase 2: burst of %0d reissues in %0d cycles", now(), u_pipe.reissues, span);
    @(negedge clk);
    hold_results = 1'b0;
    wait_done(target, 20000);
    finish_phase(2);

    // lone quads, one at a time
    @(negedge clk);
    order = ORDER_FIFO;
    serial = 1'b1;
    pulse_clear_stats();
    for (int s = 0; s < 4; s++) begin
      run_phase(3, 4'(1 << s));
      cycles(30);
    end
    check_lone_latency(3);
    if (u_pipe.lone_count != phase_size(3)) begin
      fail($sformatf("fallback latency measured on %0d quads, expected %0d", u_pipe.lone_count,
                     phase_size(3)));
    end
    finish_phase(3);

    // mixed traffic
    @(negedge clk);
    serial = 1'b0;
    order = ORDER_RANDOM;
    run_phase(4);
    finish_phase(4);

    // one quad per cycle, for returns and for the reissue burst
    if (return_rate[0] < 1000 || return_rate[1] < 1000 || reissue_rate < 1000) begin
      fail($sformatf("below one quad per cycle: returns %0d and %0d, reissues %0d per 1000 cycles",
                     return_rate[0], return_rate[1], reissue_rate));
    end
    $display("FIGURE return_quads_per_kcycle %0d",
             return_rate[0] < return_rate[1] ? return_rate[0] : return_rate[1]);
    $display("FIGURE reissue_quads_per_kcycle %0d", reissue_rate);
    $display("FIGURE fallback_latency_cycles %0d", u_pipe.lone_latency_max);
    $display("FIGURE cycles %0d", now());
  endtask

  task automatic test_random();
    random_stalls();
    for (int phase = 0; phase < phase_count(); phase++) begin
      @(negedge clk);
      order = (phase == 0) ? ORDER_RANDOM : (phase == 1) ? ORDER_LIFO : (phase == 2) ? ORDER_FIFO : ORDER_SPREAD;
      run_phase(phase);
      finish_phase(phase);
    end
  endtask

  task automatic test_directed();
    int target;
    logic [3:0] slot;
    logic [31:0] status;
    logic [31:0] pointer;
    int written;

    // DR-1: tile-straddling quad
    order = ORDER_FIFO;
    run_phase(0);
    finish_phase(0);

    // DR-3: a return in the cycle after the last descriptor beat
    @(negedge clk);
    order = ORDER_LIFO;
    serial = 1'b1;
    pulse_clear_stats();
    for (int s = 0; s < 4; s++) begin
      run_phase(1, 4'(1 << s));
      cycles(10);
    end
    if (u_pipe.next_to_last_beat_hits < phase_size(1)) begin
      fail($sformatf("only %0d of %0d instructions had a return in the cycle after the last beat",
                     u_pipe.next_to_last_beat_hits, phase_size(1)));
    end
    check_lone_latency(1);
    finish_phase(1);

    // DR-7: returns to a quad not waiting, to another sub-core's idle slot and to an idle slot
    @(negedge clk);
    order = ORDER_FIFO;
    pulse_clear_stats();
    drops_sent = 0;
    target = done_total() + 1;
    start_phase(2);
    wait_returns(1);
    cycles(20);
    slot = u_pipe.last_slot[0];
    inject_return(2'd0, slot, 3'd0, 4'hF);
    inject_return(2'd1, slot, 3'd0, 4'h5);
    cycles(30);
    if (done_total() >= target) begin
      fail("held instruction finished before its last quad returned");
    end
    pulse_release();
    wait_done(target, 2000);
    cycles(10);
    inject_return(2'd0, slot, 3'd1, 4'h3);
    inject_return(2'd3, 4'd15, 3'd7, 4'h8);
    finish_phase(2, drops_sent);

    // DR-8: eight reissue results merged into bank 0 back to back
    @(negedge clk);
    serial = 1'b0;
    hold_results = 1'b1;
    pulse_clear_stats();
    target = done_total() + phase_size(3);
    start_phase(3);
    wait_reissues(8);
    cycles(20);
    hold_results = 1'b0;
    wait_done(target, 2000);
    if (u_pipe.return_log[u_pipe.returns - 1] - u_pipe.return_log[u_pipe.returns - 8] != 7) begin
      fail("the eight reissue results did not return on consecutive cycles");
    end
    finish_phase(3);

    // flush with L1 held off
    @(negedge clk);
    order = ORDER_RANDOM;
    run_phase(4);
    cycles(60);
    step(STEP_SETTLED, 4);
    step(STEP_COUNTERS, 4, 0, 0, park_limit(4));
    @(negedge clk);
    l1_hold_off = 1'b1;
    cycles(5);
    step(STEP_FLUSH, 4, 1);
    step(STEP_FEEDBACK, 4, 0, 0);

    // list full and lost records
    reg_read(REG_FB_WPTR, pointer);
    reg_write(REG_FB_SIZE, pointer + 3);
    @(negedge clk);
    list_size = 24'(pointer + 3);
    list_base = u_l1.list_base;
    list_pointer = pointer[23:0];
    set_list = 1'b1;
    @(negedge clk);
    set_list = 1'b0;
    written = u_l1.entry_count;
    run_phase(5);
    cycles(40);
    step(STEP_SETTLED, 5);
    step(STEP_FEEDBACK, 5, 0, 1);
    written = u_l1.entry_count - written;
    reg_read(REG_STATUS, status);
    if (written != 3 || !status[1] || step_results[1] == 0) begin
      fail($sformatf("list of 3 entries: %0d written, list_full %0d, FB_LOST %0d", written,
                     status[1], step_results[1]));
    end
    if (step_results[0] == 0 && 3 + step_results[1] < 16) begin
      fail($sformatf("16 tiles gave 3 entries and %0d lost records", step_results[1]));
    end
    reg_write(REG_FB_SIZE, pointer + 4096);
    reg_read(REG_STATUS, status);
    if (status[1]) begin
      fail("STATUS.list_full still set after FB_SIZE was raised");
    end
    @(negedge clk);
    list_size = 24'(pointer + 4096);
    list_pointer = u_l1.next_index;
    set_list = 1'b1;
    @(negedge clk);
    set_list = 1'b0;

    // DR-3 under load: newest quads first while fallback reads fill the descriptor memory
    @(negedge clk);
    order = ORDER_LIFO;
    for (int s = 0; s < 4; s++) begin
      run_phase(6, 4'(1 << s));
    end
    finish_phase(6);

    // lone quads whose descriptor reads meet the next instruction's beats
    @(negedge clk);
    order = ORDER_FIFO;
    pulse_clear_stats();
    for (int s = 0; s < 4; s++) begin
      int lone = u_pipe.lone_count;
      target = done_total() + 2;
      start_phase(7, 4'(1 << s));
      while (u_pipe.lone_count == lone && now() < watchdog_cycles) begin
        @(negedge clk);
      end
      pulse_release();
      wait_done(target, 2000);
    end
    check_lone_latency(7);
    finish_phase(7);
  endtask

  task automatic test_feedback();
    int rate [2];
    int reference;
    logic [31:0] value;
    int phase;
    int target;
    longint released;

    // same-tile bursts merge without a drop
    order = ORDER_SPREAD;
    for (int phase = 0; phase < 2; phase++) begin
      run_phase(phase);
      finish_phase(phase, 0, 0, 0);
      if (step_results[0] != 0) begin
        fail($sformatf("phase %0d: %0d records of one tile dropped", phase, step_results[0]));
      end
    end

    // the same quads with feedback off give the reference return rate
    @(negedge clk);
    order = ORDER_SPREAD;
    pulse_clear_stats();
    run_phase(7);
    reference = steady_rate();
    $display("[%0d] phase 7: %0d returns per 1000 cycles with feedback off", now(), reference);
    finish_phase(7, 0, 0, 0);

    // DR-2: return rate with L1 open, then with L1 held off
    for (int phase = 2; phase < 4; phase++) begin
      @(negedge clk);
      l1_hold_off = (phase == 3);
      pulse_clear_stats();
      run_phase(phase);
      rate[phase - 2] = steady_rate();
      $display("[%0d] phase %0d: %0d returns per 1000 cycles with L1 %s", now(), phase,
               rate[phase - 2], l1_hold_off ? "held off" : "open");
      cycles(40);
      @(negedge clk);
      l1_hold_off = 1'b0;
      finish_phase(phase, 0, 0, 0);
      if (phase == 3 && step_results[0] == 0) begin
        fail("DROP_FEEDBACK did not move while L1 was held off");
      end
    end
    // Records never hold up returns, whether L1 takes them or not.
    if (rate[0] * 100 < reference * 98 || rate[1] * 100 < reference * 98) begin
      fail($sformatf("returns per 1000 cycles: %0d with feedback off, %0d with L1 open, %0d with L1 held off",
                     reference, rate[0], rate[1]));
    end

    // sparse records over shared cache entries, returns at half rate
    @(negedge clk);
    order = ORDER_RANDOM;
    gap_percent = 50;
    run_phase(4);
    finish_phase(4, 0, 0, 0);
    gap_percent = 0;

    // With L1 held off, the other sub-cores fill the cache and the top's
    // buffer with their tiles first, so that sub-core 0's single tile then
    // waits in its slice queue, where it must merge.
    @(negedge clk);
    order = ORDER_SPREAD;
    l1_hold_off = 1'b1;
    run_phase(5, 4'b1110);
    cycles(40);
    reg_read(REG_DROP_FEEDBACK, value);
    if (value == 0) begin
      fail("phase 5: no record dropped while three slices were flooded");
    end
    reg_write(REG_DROP_FEEDBACK, 32'd0);
    run_phase(5, 4'b0001);
    cycles(40);
    reg_read(REG_DROP_FEEDBACK, value);
    if (value != 0) begin
      fail($sformatf("phase 5: %0d records of a single-tile stream dropped", value));
    end
    @(negedge clk);
    l1_hold_off = 1'b0;
    finish_phase(5, 0, 0, 0, FEEDBACK_DROPPED);

    // several tiles a quad at a low return rate
    @(negedge clk);
    order = ORDER_RANDOM;
    gap_percent = 90;
    run_phase(6);
    finish_phase(6, 0, 0, 0);
    gap_percent = 0;

    // Four tiles per slice right after a reset, while the cache clears
    // itself and records wait in the buffers. A slice whose records name
    // four tiles always finds a match or a free place, so none may drop.
    // Sub-core 2 starts after the others have filled the top's buffer, so
    // that its first records meet empty places behind a full output.
    phase = add_four_tile_phase();

    // reset, then start at once
    @(negedge clk);
    rst_n = 1'b0;
    cycles(10);
    rst_n = 1'b1;
    released = now();
    ctrl_value = 2'b11;
    order = ORDER_FIFO;
    target = done_total() + phase_size(phase);
    start_phase(phase, 4'b1011);

    // sub-core 2 last
    cycles(60);
    start_phase(phase, 4'b0100);
    wait_done(target, 2000);
    $display("[%0d] phase %0d: four tiles per slice done %0d cycles after the reset", now(), phase,
             now() - released);

    // the traffic must fit in the cache clear
    if (now() - released > 256) begin
      fail($sformatf("phase %0d took %0d cycles, longer than the cache clear after a reset", phase,
                     now() - released));
    end

    // list every tile at its smallest level
    program_list(37'h03_0000_4000, 32'h1000, 0);
    entry_mark = u_l1.entry_count;
    finish_phase(phase, 0, 0, 0);
    if (step_results[0] != 0) begin
      fail($sformatf("phase %0d: %0d records dropped with four tiles per slice", phase,
                     step_results[0]));
    end
  endtask

  task automatic test_park();
    int target;
    int sent;
    logic [31:0] parked;

    // DR-6: reissue port held until the fallback queue overflows
    @(negedge clk);
    order = ORDER_FIFO;
    rsq_hold = 1'b1;
    pulse_clear_stats();
    sent = 0;
    for (int inst = phase_first(0); inst < phase_first(0) + phase_size(0); inst++) begin
      for (int q = 0; q < 8; q++) begin
        sent += (quad_active(inst, q) != 0);
      end
    end
    // A sub-core holds at most SLOTS instructions, so only that many quads
    // can wait against the queue; with eight slots none can park.
    if (sent > tru_pkg::SLOTS * 8) begin
      sent = tru_pkg::SLOTS * 8;
    end
    target = done_total() + phase_size(0);
    start_phase(0);
    wait_returns(sent);
    cycles(40);
    reg_read(REG_PARKED, parked);
    $display("[%0d] phase 0: %0d quads parked of %0d held against the queue", now(), parked, sent);
    if (int'(parked) > sent - 64 || int'(parked) < sent - 64 - 8) begin
      fail($sformatf("PARKED %0d with %0d quads held against a 64-entry queue", parked, sent));
    end
    @(negedge clk);
    rsq_hold = 1'b0;
    wait_done(target, 20000);
    finish_phase(0, 0, int'(parked), sent - 64);

    // heavy reissue traffic with a mostly stalled port
    @(negedge clk);
    order = ORDER_SPREAD;
    rsq_stall_percent = 80;
    run_phase(1);
    finish_phase(1);

    random_stalls();
    rsq_stall_percent = 60;
    run_phase(2);
    finish_phase(2);
  endtask

  // Every sub-core offers a register-write beat that it does not take, and
  // nothing else moves
  function automatic bit beats_held();
    bit held = u_pipe.work.size() == 0 && u_pipe.results.size() == 0 && u_pipe.credit_count == 12
               && !rsq_valid && !l1_valid;
    for (int n = 0; n < 4; n++) begin
      held &= rf_valid[n] && !rf_ready[n];
    end
    return held;
  endfunction

  // A register access with a reset pulse on one domain part-way through
  realtime reset_fall;
  realtime reset_rise;

  task automatic access_across_reset(bit core, bit write, logic [5:0] addr, logic [31:0] wdata,
                                     int delay, output logic [31:0] rdata, input bit drop = 0);
    fork
      reg_access(write, addr, wdata, rdata);
      begin
        wait (cfg_req === 1'b1);
        if (core) begin
          cycles(delay);
          reset_fall = $realtime;
          // Hold the reset past the three cfg_clk cycles in which an
          // acknowledge of an access completed before it may still show.
          rst_n = 1'b0;
          cycles(25);
          reset_rise = $realtime;
          rst_n = 1'b1;
        end else begin
          #(delay * period_ns);
          reset_fall = $realtime;
          cfg_rst_n = 1'b0;
          if (drop) begin
            inject_return(2'd3, 4'd7, 3'd0, 4'hF);
          end
          #(3 * cfg_period_ns);
          reset_rise = $realtime;
          cfg_rst_n = 1'b1;
        end
      end
    join
    if (u_cfg.ack_time > reset_rise && u_cfg.ack_time - reset_rise > 20 * cfg_period_ns) begin
      fail($sformatf("access held across a reset served %0.1f ns after the reset ended",
                     u_cfg.ack_time - reset_rise));
    end
  endtask

  task automatic test_reset();
    logic [31:0] rdata;
    logic [31:0] expected;
    int target;

    // DR-4: rst_n alone during a read and during a write, then cfg_rst_n alone
    for (int n = 0; n < 48; n++) begin
      bit core = (n < 24);
      int delay = n % 24;
      logic [31:0] value = core ? 32'hA5A50000 + n : 32'h0BADF000 + n;
      reg_write(REG_FB_BASE_LO, value);
      access_across_reset(core, 1'b0, REG_FB_BASE_LO, 32'd0, delay, rdata);
      expected = (!core || u_cfg.ack_time < reset_rise) ? value : 32'd0;
      if (rdata !== expected) begin
        fail($sformatf("read across %s (delay %0d): %h, expected %h", core ? "rst_n" : "cfg_rst_n",
                       delay, rdata, expected));
      end
      access_across_reset(core, 1'b1, REG_FB_SIZE, 32'h55 + n, delay, rdata);
      expected = (core && u_cfg.ack_time < reset_rise) ? 32'd0 : 32'h55 + n;
      reg_read(REG_FB_SIZE, rdata);
      if (rdata !== expected) begin
        fail($sformatf("write across %s (delay %0d): FB_SIZE %h, expected %h",
                       core ? "rst_n" : "cfg_rst_n", delay, rdata, expected));
      end
    end
    // A read held across cfg_rst_n is performed again after it: a counter
    // raised during the reset shows the new value.
    for (int delay = 0; delay < 12; delay++) begin
      logic [31:0] previous;
      reg_read(REG_DROP_RETURN, previous);
      access_across_reset(1'b0, 1'b0, REG_DROP_RETURN, 32'd0, delay, rdata, 1'b1);
      expected = (u_cfg.ack_time < reset_fall) ? previous : previous + 1;
      if (rdata !== expected) begin
        fail($sformatf("DROP_RETURN read across cfg_rst_n (delay %0d): %0d, expected %0d", delay,
                       rdata, expected));
      end
    end
    reg_write(REG_DROP_RETURN, 32'd0);
    $display("[%0d] register accesses across rst_n and cfg_rst_n done", now());

    // an access in the first cycle after each reset ends
    reg_write(REG_FB_SIZE, 32'h4000);
    @(negedge clk);
    rst_n = 1'b0;
    cycles(6);
    rst_n = 1'b1;
    reg_expect(REG_FB_SIZE, 32'd0, "first access after rst_n");
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    #(2 * cfg_period_ns);
    cfg_rst_n = 1'b1;
    reg_write(REG_FB_SIZE, 32'h4000);
    reg_expect(REG_FB_SIZE, 32'h4000, "first access after cfg_rst_n");
    // STATUS.list_full follows FB_WPTR equal to FB_SIZE, both zero after rst_n
    @(negedge clk);
    rst_n = 1'b0;
    cycles(6);
    rst_n = 1'b1;
    for (int addr = 0; addr < 12; addr++) begin
      reg_expect(6'(addr), addr == 0 ? ID_VALUE : (addr == 1 ? 32'd3 : (addr == 3 ? 32'd2 : 32'd0)),
                 "register after rst_n");
    end
    reg_expect(REG_CTRL, 32'd3, "CTRL after reset");
    ctrl_value = 2'b11;
    program_list(37'h1F_2345_6000, 32'h4000, 0);
    entry_mark = u_l1.entry_count;

    // rst_n alone in mid-traffic
    random_stalls();
    start_phase(0);
    cycles(300);
    if (in_flight[0] + in_flight[1] + in_flight[2] + in_flight[3] == 0) begin
      fail("no traffic in flight when rst_n fell");
    end
    $display("[%0d] rst_n pulse in mid-traffic", now());
    @(negedge clk);
    rst_n = 1'b0;
    cycles(5);
    rst_n = 1'b1;

    // Offer beats from the first cycle after the reset, while the unit may still be
    // in reset, with the list left full (FB_SIZE zero) so every record is lost.
    fork
      reg_expect(REG_ID, ID_VALUE, "first access after rst_n in traffic");
      run_phase(1);
    join
    cycles(40);
    step(STEP_SETTLED, 1);
    step(STEP_COUNTERS, 1, 0, 0, park_limit(1));
    // Only entries written before the reset count: the cache is cleared with it.
    step(STEP_FEEDBACK, 0, 1, 1);
    if (step_results[0] + step_results[1] == 0) begin
      fail("records after rst_n neither dropped nor lost with the list full");
    end
    ctrl_value = 2'b11;
    program_list(37'h0A_0000_0100, 32'h4000, 0);
    entry_mark = u_l1.entry_count;

    // cfg_rst_n alone in mid-traffic, with a read held across it
    target = done_total() + phase_size(2);
    start_phase(2);
    cycles(200);
    $display("[%0d] cfg_rst_n pulse in mid-traffic", now());
    access_across_reset(1'b0, 1'b0, REG_FB_BASE_LO, 32'd0, 3, rdata);
    if (rdata !== 32'h00000100) begin
      fail($sformatf("FB_BASE_LO reads %h across cfg_rst_n in traffic", rdata));
    end
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    #(2 * cfg_period_ns);
    cfg_rst_n = 1'b1;
    reg_expect(REG_FB_SIZE, 32'h4000, "first access after cfg_rst_n in traffic");
    wait_done(target, 40000);
    finish_phase(2);

    // With test_mode high, rst_n reaches the top directly and each slice one
    // clk edge later, through its own copy. A pulse over a single edge must
    // keep held register-write beats off the ports until the slices have
    // taken the reset.

    // hold back a register-write beat on every sub-core
    @(negedge clk);
    rsq_stall_percent = 0;
    l1_stall_percent = 0;
    issue_gap_percent = 0;
    rf_stall_percent = 100;
    start_phase(1);
    begin
      longint begin_cycle = now();
      while (!beats_held() && now() - begin_cycle < 4000) begin
        @(negedge clk);
      end
    end
    cycles(50);
    if (!beats_held()) begin
      fail("register-write beats not held on all four sub-cores with the rest of the unit idle");
    end

    // pulse rst_n over one edge
    $display("[%0d] rst_n pulse over one clk edge with test_mode high", now());
    test_mode = 1'b1;
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    cycles(30);
    test_mode = 1'b0;

    // traffic after the pulse
    rf_stall_percent = 0;
    ctrl_value = 2'b11;
    program_list(37'h0C_0000_0000, 32'h4000, 0);
    entry_mark = u_l1.entry_count;
    random_stalls();
    run_phase(1);
    finish_phase(1);
  endtask

  // ------------------------------------------------------------------
  // Runs that drive the ports cycle by cycle

  localparam logic [63:0] QUAD_DESC = 64'h5A5F106448804321;
  localparam logic [7:0]  SLOT_DEST = 8'h5C;

  logic [63:0] want_data [32];
  logic [1:0]  want_code [32];
  logic [31:0] want_mask;
  logic        streaming = 1'b0;

  function automatic void mark_ports();
    credit_cycles.delete();
    return_cycles.delete();
    return_times.delete();
    offer_cycles.delete();
    offer_descs.delete();
    reissues_taken.delete();
    for (int n = 0; n < 4; n++) begin
      beats_taken[n].delete();
    end
  endfunction

  // Reissue descriptor of a decision on a quad issued with QUAD_DESC
  function automatic logic [63:0] reissue_word(logic [1:0] subcore, logic [3:0] slot,
                                               logic [2:0] quad, logic [3:0] lod, logic [3:0] mask,
                                               logic [1:0] number);
    logic final_sample = (number == 2'd3) || (lod == QUAD_DESC[39:36]);
    return {subcore, final_sample, quad, slot, QUAD_DESC[47:40], QUAD_DESC[39:36], number, mask, lod,
            QUAD_DESC[63:52], QUAD_DESC[19:0]};
  endfunction

  // Lane words: a texel unique to each return, or FP32 u and v of a missing lane
  function automatic logic [63:0] texel_word(int sample, int lane);
    return {16'hD0D0, 16'(sample), 16'(lane), 16'h7E7E};
  endfunction

  function automatic logic [63:0] coordinate_word(int lane);
    return {32'h3F000000 | 32'(lane << 12), 32'h3E800000 | 32'(lane << 12)};
  endfunction

  function automatic logic [255:0] return_data(int sample, logic [3:0] resident);
    logic [255:0] data;
    for (int i = 0; i < 4; i++) begin
      data[64*i +: 64] = resident[i] ? texel_word(sample, i) : coordinate_word(i);
    end
    return data;
  endfunction

  // Drive one return for one cycle, from the next falling clk edge unless clk is low
  task automatic put_return(logic [8:0] tag, logic [3:0] active, logic [3:0] resident,
                            logic [31:0] clamp, logic [255:0] data);
    if (clk) begin
      @(negedge clk);
    end
    manual_ret_valid = 1'b1;
    manual_ret_tag = tag;
    manual_ret_active = active;
    manual_ret_resident = resident;
    manual_ret_clamp = clamp;
    manual_ret_data = data;
    @(negedge clk);
    manual_ret_valid = 1'b0;
  endtask

  // Issue two quads of one slot with QUAD_DESC, quads 2 and 6 unless given,
  // the last beat on the second
  task automatic issue_two_quads(int subcore, logic [3:0] slot, logic [2:0] first_quad = 3'd2,
                                 logic [2:0] second_quad = 3'd6);
    for (int n = 0; n < 2; n++) begin
      @(negedge clk);
      manual_iss_valid[subcore] = 1'b1;
      manual_iss_slot[subcore] = slot;
      manual_iss_quad[subcore] = (n == 0) ? first_quad : second_quad;
      manual_iss_last[subcore] = (n == 1);
      manual_iss_desc[subcore] = QUAD_DESC;
      manual_iss_dest[subcore] = SLOT_DEST;
      while (!iss_ready[subcore]) begin
        @(negedge clk);
      end
    end
    @(negedge clk);
    manual_iss_valid[subcore] = 1'b0;
  endtask

  // Reset the core domain and wait for the credit pool
  task automatic restart();
    longint begin_cycle;
    @(negedge clk);
    manual_rsq_ready = 1'b1;
    rst_n = 1'b0;
    cycles(10);
    rst_n = 1'b1;
    begin_cycle = now();
    while (port_credits != 12 && now() - begin_cycle < 200) begin
      @(negedge clk);
    end
    if (port_credits != 12) begin
      fail($sformatf("%0d of 12 credits granted after rst_n", port_credits));
    end
    cycles(10);
    clear_lanes();
  endtask

  // Reset the lanes wanted to inactive
  function automatic void clear_lanes();
    for (int lane = 0; lane < 32; lane++) begin
      want_data[lane] = 64'd0;
      want_code[lane] = 2'b10;
    end
    want_mask = '0;
  endfunction

  function automatic void want_lanes(int quad, logic [3:0] lanes, int sample, logic [1:0] code);
    for (int i = 0; i < 4; i++) begin
      if (lanes[i]) begin
        want_data[4 * quad + i] = texel_word(sample, i);
        want_code[4 * quad + i] = code;
        want_mask[4 * quad + i] = 1'b1;
      end
    end
  endfunction

  // Compare the slot's four register-write beats with the lanes wanted
  task automatic check_slot(int subcore, logic [3:0] slot, string what);
    longint begin_cycle = now();
    logic [31:0] predicate;
    while (beats_taken[subcore].size() < 4 && now() - begin_cycle < 300) begin
      @(negedge clk);
    end
    if (beats_taken[subcore].size() != 4) begin
      fail($sformatf("%s: %0d register-write beats of slot %0d, expected 4", what,
                     beats_taken[subcore].size(), slot));
      return;
    end
    for (int lane = 0; lane < 32; lane++) begin
      predicate[lane] = want_mask[lane] && !want_code[lane][1];
    end
    for (int b = 0; b < 4; b++) begin
      beat_t beat = beats_taken[subcore][b];
      if (beat.beat != 2'(b) || beat.slot != slot || beat.dest != SLOT_DEST || beat.last != (b == 3)
          || beat.pred !== ((b == 3) ? predicate : 32'd0)) begin
        fail($sformatf("%s: beat %0d of slot %0d dest %h last %0d pred %h, expected beat %0d of slot %0d dest %h pred %h",
                       what, beat.beat, beat.slot, beat.dest, beat.last, beat.pred, b, slot,
                       SLOT_DEST, (b == 3) ? predicate : 32'd0));
      end
      for (int i = 0; i < 8; i++) begin
        int lane = 8 * b + i;
        if (beat.mask[i] !== want_mask[lane] || beat.codes[2*i +: 2] !== want_code[lane]
            || beat.data[64*i +: 64] !== want_data[lane]) begin
          fail($sformatf("%s: lane %0d mask %0d code %b data %h, expected mask %0d code %b data %h",
                         what, lane, beat.mask[i], beat.codes[2*i +: 2], beat.data[64*i +: 64],
                         want_mask[lane], want_code[lane], want_data[lane]));
        end
      end
    end
    $display("[%0d] %s: slot %0d written, predicate %h", now(), what, slot, predicate);
  endtask

  // Each credit in order, from min to max cycles after its return
  function automatic void check_credits(string what, int first, int count, int minimum,
                                        int maximum);
    for (int k = first; k < first + count; k++) begin
      longint delay;
      if (k >= credit_cycles.size() || k >= return_cycles.size()) begin
        fail($sformatf("%s: %0d credits for %0d returns", what, credit_cycles.size(),
                       return_cycles.size()));
        return;
      end
      delay = credit_cycles[k] - return_cycles[k];
      if (delay < minimum || delay > maximum) begin
        fail($sformatf("%s: credit of return %0d in cycle %0d, %0d cycles after it, expected %0d to %0d",
                       what, k, credit_cycles[k] - return_cycles[0], delay, minimum, maximum));
      end
    end
  endfunction

  // Reissues offered and taken since the mark, against those expected
  function automatic void check_reissues(string what, int offers, int taken, logic [63:0] desc);
    for (int k = offers; k < offer_descs.size(); k++) begin
      fail($sformatf("%s: rsq_valid rose in cycle %0d with rsq_desc %h, no reissue expected", what,
                     offer_cycles[k] - return_cycles[0], offer_descs[k]));
    end
    for (int k = 0; k < offer_descs.size() && k < offers; k++) begin
      if (offer_descs[k] !== desc) begin
        fail($sformatf("%s: rsq_desc %h offered, expected %h", what, offer_descs[k], desc));
      end
    end
    if (offer_descs.size() < offers) begin
      fail($sformatf("%s: %0d reissues offered, expected %0d", what, offer_descs.size(), offers));
    end
    if (reissues_taken.size() != taken) begin
      string descs = "";
      foreach (reissues_taken[k]) begin
        descs = {descs, $sformatf(" %h", reissues_taken[k].desc)};
      end
      fail($sformatf("%s: %0d reissues left (%s ), expected %0d", what, reissues_taken.size(),
                     descs, taken));
    end
  endfunction

  task automatic expect_drops(string what, int drops);
    logic [31:0] value;
    reg_read(REG_DROP_RETURN, value);
    $display("[%0d] %s: DROP_RETURN %0d", now(), what, value);
    if (value !== drops) begin
      fail($sformatf("%s: DROP_RETURN %0d, expected %0d", what, value, drops));
    end
    @(negedge clk);
  endtask

  // A second return for quad 2 of sub-core 1's slot 2, gap cycles behind
  // the return or reissue result that finished the quad
  task automatic drop_after_finish(bit by_reissue, int gap);
    localparam logic [8:0] TAG = {2'd1, 4'd2, 3'd2};
    string what = $sformatf("%s, second return %0d cycles behind",
                            by_reissue ? "quad 2 finished by a reissue result" : "quad 2 finished by its return",
                            gap);
    int finishing;
    $display("[%0d] %s", now(), what);
    restart();
    issue_two_quads(1, 4'd2);
    cycles(2);
    mark_ports();

    // finish quad 2, then return it once more
    if (by_reissue) begin
      put_return(TAG, 4'hF, 4'h7, 32'h25000000, return_data(1, 4'h7));
      while (reissues_taken.size() == 0 && port_cycle - return_cycles[0] < 40) begin
        @(negedge clk);
      end
      check_reissues({what, ", first return"}, 1, 1, reissue_word(1, 2, 2, 3, 4'b1000, 1));
      if (reissues_taken.size() > 0 && reissues_taken[0].data !== {coordinate_word(3), 192'd0}) begin
        fail($sformatf("%s: rsq_data %h, expected the coordinates of lane 3 alone", what,
                       reissues_taken[0].data));
      end
      cycles(2);
      put_return(TAG, 4'h8, 4'h8, 32'd0, return_data(2, 4'h8));
      want_lanes(2, 4'h7, 1, 2'b00);
      want_lanes(2, 4'h8, 2, 2'b01);
    end else begin
      put_return(TAG, 4'hF, 4'hF, 32'd0, return_data(1, 4'hF));
      want_lanes(2, 4'hF, 1, 2'b00);
    end
    finishing = return_cycles.size() - 1;
    cycles(gap - 1);
    put_return(TAG, by_reissue ? 4'h8 : 4'hF, by_reissue ? 4'h0 : 4'h4, 32'h30303030,
               return_data(3, by_reissue ? 4'h0 : 4'h4));
    cycles(40);

    // check reissues, credits and the drop count
    check_reissues(what, by_reissue, by_reissue, reissue_word(1, 2, 2, 3, 4'b1000, 1));
    if (!by_reissue && gap > 1) begin
      check_credits(what, 0, 2, 6, 6);
    end else begin
      check_credits(what, 0, finishing + 2, 6, 8);
    end
    if (credit_cycles.size() == finishing + 2) begin
      $display("[%0d] %s: returns in cycles 0 and %0d, credits in cycles %0d and %0d, %0d reissues offered",
               now(), what, return_cycles[finishing + 1] - return_cycles[finishing],
               credit_cycles[finishing] - return_cycles[finishing],
               credit_cycles[finishing + 1] - return_cycles[finishing], offer_cycles.size());
    end
    expect_drops(what, 1);

    // finish the slot with quad 6
    put_return({2'd1, 4'd2, 3'd6}, 4'hF, 4'hF, 32'd0, return_data(4, 4'hF));
    want_lanes(6, 4'hF, 4, 2'b00);
    check_slot(1, 4'd2, what);
  endtask

  // A return for quad 2 of sub-core 2's slot 3 while its reissue is queued
  task automatic drop_while_queued();
    localparam logic [8:0] TAG = {2'd2, 4'd3, 3'd2};
    string what = "quad 2 queued for reissue";
    logic [63:0] reissue = reissue_word(2, 3, 2, 3, 4'b1100, 1);
    $display("[%0d] %s, second return 40 cycles behind", now(), what);
    restart();
    @(negedge clk);
    manual_rsq_ready = 1'b0;
    issue_two_quads(2, 4'd3);
    cycles(2);
    mark_ports();

    // return lanes 2 and 3 missing, then once more while the reissue waits
    put_return(TAG, 4'hF, 4'h3, 32'h25250000, return_data(1, 4'h3));
    cycles(39);
    put_return(TAG, 4'hF, 4'hE, 32'h30303030, return_data(2, 4'hE));
    cycles(30);
    check_reissues(what, 1, 0, reissue);
    check_credits(what, 0, 2, 6, 8);
    expect_drops(what, 1);

    // raise rsq_ready and expect one reissue
    @(negedge clk);
    manual_rsq_ready = 1'b1;
    cycles(30);
    $display("[%0d] %s: %0d reissues left after rsq_ready rose", now(), what,
             reissues_taken.size());
    check_reissues({what, ", rsq_ready high"}, 1, 1, reissue);
    if (reissues_taken.size() > 0 && reissues_taken[0].data !== {coordinate_word(3), coordinate_word(2), 128'd0}) begin
      fail($sformatf("%s: rsq_data %h, expected the coordinates of lanes 2 and 3", what,
                     reissues_taken[0].data));
    end

    // return the reissue result, then finish the slot with quad 6
    put_return(TAG, 4'hC, 4'hC, 32'd0, return_data(3, 4'hC));
    cycles(30);
    check_reissues({what, ", reissue result"}, 1, 1, reissue);
    expect_drops({what, ", reissue result"}, 1);
    put_return({2'd2, 4'd3, 3'd6}, 4'hF, 4'hF, 32'd0, return_data(4, 4'hF));
    want_lanes(2, 4'h3, 1, 2'b00);
    want_lanes(2, 4'hC, 3, 2'b01);
    want_lanes(6, 4'hF, 4, 2'b00);
    check_slot(2, 4'd3, what);
  endtask

  // Wait for the reissues taken since the mark to reach a count
  task automatic wait_reissues_taken(int taken);
    longint begin_cycle = now();
    while (reissues_taken.size() < taken && now() - begin_cycle < 40) begin
      @(negedge clk);
    end
  endtask

  // A reissue result for quad 3 of sub-core 0's slot 6, one cycle behind the
  // return of quad 6, that misses again. Its LOD is looked up while quad 6
  // leaves the FIFO.
  task automatic reissue_behind_return();
    localparam logic [8:0] TAG = {2'd0, 4'd6, 3'd3};
    string what = "reissue result of quad 3 one cycle behind the return of quad 6";
    logic [63:0] first_reissue = reissue_word(0, 6, 3, 3, 4'b1000, 1);
    logic [63:0] second_reissue = reissue_word(0, 6, 3, 4, 4'b1000, 2);
    $display("[%0d] %s", now(), what);
    restart();
    issue_two_quads(0, 4'd6, 3'd3, 3'd6);
    cycles(2);
    mark_ports();

    // miss lane 3 at clamp 2.3125, reissued at LOD 3
    put_return(TAG, 4'hF, 4'h7, 32'h25000000, return_data(1, 4'h7));
    wait_reissues_taken(1);
    check_reissues({what, ", first return"}, 1, 1, first_reissue);
    cycles(2);
    mark_ports();

    // return quad 6, then the reissue result missing lane 3 again at clamp 3.0
    put_return({2'd0, 4'd6, 3'd6}, 4'hF, 4'hF, 32'd0, return_data(2, 4'hF));
    put_return(TAG, 4'h8, 4'h0, 32'h30000000, return_data(3, 4'h0));
    wait_reissues_taken(1);
    check_reissues(what, 1, 1, second_reissue);
    if (reissues_taken.size() > 0) begin
      $display("[%0d] %s: second reissue lod %0d mask %b number %0d", now(), what,
               reissues_taken[0].desc[35:32], reissues_taken[0].desc[39:36],
               reissues_taken[0].desc[41:40]);
      if (reissues_taken[0].data !== {coordinate_word(3), 192'd0}) begin
        fail($sformatf("%s: rsq_data %h, expected the coordinates of lane 3 alone", what,
                       reissues_taken[0].data));
      end
    end
    check_credits(what, 0, 2, 6, 8);

    // finish quad 3 with the second reissue's result
    cycles(2);
    put_return(TAG, 4'h8, 4'h8, 32'd0, return_data(4, 4'h8));
    cycles(30);
    check_reissues({what, ", second reissue result"}, 1, 1, second_reissue);
    expect_drops(what, 0);
    want_lanes(3, 4'h7, 1, 2'b00);
    want_lanes(3, 4'h8, 4, 2'b01);
    want_lanes(6, 4'hF, 2, 2'b00);
    check_slot(0, 4'd6, what);
  endtask

  // A return one cycle behind a taken return of sub-core 0, while slot 3
  // waits: first for slot 4's finished quad 6, which is dropped, then for
  // slot 3's waiting quad 1, which is taken
  task automatic stray_behind_taken();
    string what = "finished quad 6 returned one cycle behind quad 2";
    string other = "waiting quad 1 returned one cycle behind quad 5";
    logic [63:0] reissue = reissue_word(0, 3, 1, 3, 4'b1100, 1);
    $display("[%0d] %s, slot 3 waiting", now(), what);
    restart();
    issue_two_quads(0, 4'd4);
    issue_two_quads(0, 4'd3, 3'd1, 3'd5);
    cycles(2);
    mark_ports();

    // finish quad 6 of slot 4
    put_return({2'd0, 4'd4, 3'd6}, 4'hF, 4'hF, 32'd0, return_data(1, 4'hF));
    cycles(10);

    // take quad 2, with a return for the finished quad 6 right behind it
    put_return({2'd0, 4'd4, 3'd2}, 4'hF, 4'hF, 32'd0, return_data(2, 4'hF));
    put_return({2'd0, 4'd4, 3'd6}, 4'hF, 4'h4, 32'h30303030, return_data(3, 4'h4));
    cycles(40);
    check_reissues(what, 0, 0, 64'd0);
    check_credits(what, 0, 3, 6, 8);
    expect_drops(what, 1);
    want_lanes(6, 4'hF, 1, 2'b00);
    want_lanes(2, 4'hF, 2, 2'b00);
    check_slot(0, 4'd4, what);

    // take quad 5 of slot 3, with a return for its waiting quad 1 right behind
    $display("[%0d] %s", now(), other);
    clear_lanes();
    mark_ports();
    put_return({2'd0, 4'd3, 3'd5}, 4'hF, 4'hF, 32'd0, return_data(4, 4'hF));
    put_return({2'd0, 4'd3, 3'd1}, 4'hF, 4'h3, 32'h25250000, return_data(5, 4'h3));
    wait_reissues_taken(1);
    check_reissues(other, 1, 1, reissue);
    if (reissues_taken.size() > 0 && reissues_taken[0].data !== {coordinate_word(3), coordinate_word(2), 128'd0}) begin
      fail($sformatf("%s: rsq_data %h, expected the coordinates of lanes 2 and 3", other,
                     reissues_taken[0].data));
    end
    check_credits(other, 0, 2, 6, 8);

    // finish quad 1 of slot 3 with its reissue result
    cycles(2);
    put_return({2'd0, 4'd3, 3'd1}, 4'hC, 4'hC, 32'd0, return_data(6, 4'hC));
    cycles(30);
    check_reissues({other, ", reissue result"}, 1, 1, reissue);
    expect_drops(other, 1);
    want_lanes(5, 4'hF, 4, 2'b00);
    want_lanes(1, 4'h3, 5, 2'b00);
    want_lanes(1, 4'hC, 6, 2'b01);
    check_slot(0, 4'd3, other);
  endtask

  task automatic test_drops();
    for (int gap = 1; gap <= 3; gap++) begin
      drop_after_finish(1'b0, gap);
    end
    for (int gap = 1; gap <= 2; gap++) begin
      drop_after_finish(1'b1, gap);
    end
    drop_while_queued();
    stray_behind_taken();
    reissue_behind_return();
  endtask

  // A read of CTRL with an rst_n pulse after the clk side has read it
  task automatic read_across_pulse(real offset, real width, output int in_window);
    logic [31:0] rdata;
    realtime     request_time;
    realtime     fall;
    int          fall_edge;
    string       acks = "";
    reg_write(REG_CTRL, 32'd2);
    ack_times.delete();
    ack_edges.delete();
    ack_data.delete();
    fork
      reg_read(REG_CTRL, rdata);
      begin
        wait (cfg_req === 1'b1);
        request_time = $realtime;
        wait_off_clk_edge(offset);
        fall = $realtime;
        fall_edge = cfg_edge_count;
        rst_n = 1'b0;
        wait_off_clk_edge(width);
        rst_n = 1'b1;
      end
    join

    // An acknowledge before the hold starts carries the word read before the
    // reset. A later one comes from the access served again, which reads the
    // reset value.
    in_window = 0;
    foreach (ack_times[k]) begin
      int          after = ack_edges[k] - fall_edge;
      bit          early = (ack_times[k] < fall) || (after <= 3);
      logic [31:0] want = early ? 32'd2 : 32'd3;
      in_window += early;
      acks = {acks, $sformatf(" at %0.1f ns (edge %0d after the fall) data %h", ack_times[k] - request_time,
                              after, ack_data[k])};
      if (ack_data[k] !== want) begin
        fail($sformatf("%0.1f ns rst_n pulse %0.1f ns after the request: acknowledge %0.1f ns after the request, %0d cfg_clk edges after the fall, with cfg_rdata %h, expected %h",
                       width, offset, ack_times[k] - request_time, after, ack_data[k], want));
      end
    end
    $display("[%0d] %0.1f ns rst_n pulse %0.1f ns after a read of CTRL: acknowledge%s, read %h",
             now(), width, offset, acks, rdata);
    cycles(30);
  endtask

  // Drops on slots 8 to 15, one a cycle while streaming is set
  task automatic stream_drops();
    int n = 0;
    @(negedge clk);
    while (streaming) begin
      if (port_credits > 0) begin
        put_return({2'(n), 4'(8 + n % 8), 3'(n % 8)}, 4'hF, 4'hF, 32'd0, return_data(n, 4'hF));
        n++;
      end else begin
        @(negedge clk);
      end
    end
  endtask

  // A clearing write to DROP_RETURN under a stream of drops, with or
  // without a cfg_rst_n pulse that also drops the request
  task automatic clear_across_pulse(real offset, real width, bit pulse, output int count,
                                    output int after_pulse);
    logic [31:0] value;
    realtime     request_time;
    realtime     fall;
    mark_ports();
    streaming = 1'b1;
    fork
      stream_drops();
      begin
        cycles(20);
        fork
          reg_write(REG_DROP_RETURN, 32'd0);
          begin
            wait (cfg_req === 1'b1);
            request_time = $realtime;
            wait_off_clk_edge(offset);
            fall = $realtime;
            if (pulse) begin
              cfg_rst_n = 1'b0;
              cfg_abort = 1'b1;
              wait_off_clk_edge(width);
              cfg_rst_n = 1'b1;
              cfg_abort = 1'b0;
            end
          end
        join
        #(request_time + 80.0 - $realtime);
        streaming = 1'b0;
      end
    join
    cycles(30);
    reg_read(REG_DROP_RETURN, value);
    count = int'(value);
    after_pulse = 0;
    foreach (return_times[k]) begin
      after_pulse += (return_times[k] > fall);
    end
  endtask

  // rising clk edges, to place a pulse against them
  realtime clk_rise = 0.0;

  always @(posedge clk) begin
    clk_rise = $realtime;
  end

  // A write of CTRL dropped by a cfg_rst_n pulse just after a cfg_clk edge
  // early in its handshake, then a read and a write that are each served once
  task automatic write_across_pulse(int edges, real offset, real width, output bit taken);
    logic [31:0] rdata;
    realtime     launch;
    realtime     fall;
    realtime     rise;
    bit          in_flight;
    int          fall_edge;
    string       acks = "";
    string       note = "";
    // start from CTRL at 3
    reg_write(REG_CTRL, 32'd3);
    ack_times.delete();
    ack_edges.delete();
    ack_data.delete();
    // The request goes to the clk side on the second cfg_clk edge after
    // cfg_req rises. A clk edge between that edge and the fall may take the
    // write before the reset reaches the clk side, and the write then counts
    // as performed before the reset. Otherwise it must never be performed.
    fork
      reg_write(REG_CTRL, 32'd1);
      begin
        wait (cfg_req === 1'b1);
        repeat (edges) @(posedge cfg_clk);
        launch = $realtime;
        wait_off_clk_edge(offset);
        fall = $realtime;
        fall_edge = cfg_edge_count;
        in_flight = (edges >= 2) && (clk_rise > launch);
        cfg_rst_n = 1'b0;
        cfg_abort = 1'b1;
        wait_off_clk_edge(width);
        rise = $realtime;
        cfg_rst_n = 1'b1;
        cfg_abort = 1'b0;
      end
    join

    // The read starts on the first cfg_clk edge after the reset ends.
    reg_read(REG_CTRL, rdata);
    taken = (rdata === 32'd1);
    foreach (ack_times[k]) begin
      acks = {acks, $sformatf(" at edge %0d after the fall with data %h", ack_edges[k] - fall_edge, ack_data[k])};
    end
    if (in_flight) begin
      note = taken ? ", taken on a clk edge before the fall" : ", clk edge before the fall";
    end
    $display("[%0d] %0.1f ns cfg_rst_n pulse %0.1f ns after cfg_clk edge %0d of a write of CTRL%s: acknowledge%s",
             now(), width, offset, edges, note, acks);
    if (ack_times.size() != 1) begin
      fail($sformatf("%0.1f ns cfg_rst_n pulse %0.1f ns after cfg_clk edge %0d of a dropped write: %0d acknowledges where the next read expects one:%s",
                     width, offset, edges, ack_times.size(), acks));
    end else if (ack_times[0] - rise > 20 * cfg_period_ns) begin
      fail($sformatf("%0.1f ns cfg_rst_n pulse %0.1f ns after cfg_clk edge %0d of a dropped write: the next read served %0.1f ns after the reset ended",
                     width, offset, edges, ack_times[0] - rise));
    end
    if (rdata !== 32'd3 && !(in_flight && taken)) begin
      fail($sformatf("%0.1f ns cfg_rst_n pulse %0.1f ns after cfg_clk edge %0d of a dropped write of 1, with no clk edge between: CTRL reads %h, expected 3",
                     width, offset, edges, rdata));
    end

    // check that a write after the reset takes effect once
    ack_times.delete();
    reg_write(REG_CTRL, 32'd2);
    reg_read(REG_CTRL, rdata);
    if (ack_times.size() != 2 || rdata !== 32'd2) begin
      fail($sformatf("%0.1f ns cfg_rst_n pulse %0.1f ns after cfg_clk edge %0d of a dropped write: a write of 2 and a read of CTRL gave %0d acknowledges and read %h",
                     width, offset, edges, ack_times.size(), rdata));
    end
  endtask

  // Pulse offsets after a clearing write's request, in ns, densest where the
  // clk side comes out of the handshake reset before cfg_clk drops the request
  localparam real CLEAR_OFFSETS [8] = '{17.1, 19.5, 19.8, 20.1, 20.4, 20.7, 21.6, 23.1};

  // Pulse widths in ns for dropped writes, mostly shorter than a clk cycle
  localparam int  WRITE_STEPS = 14;
  localparam real WRITE_WIDTHS [8] = '{0.1, 0.3, 0.6, 0.2, 1.0, 0.4, 2.0, 0.5};

  task automatic test_reset_pulses();
    int trials = 0;
    int early = 0;

    // pulse rst_n during reads of CTRL
    for (int step = 0; step < 11; step++) begin
      for (int w = 0; w < 4; w++) begin
        real width = (w == 0) ? 0.3 : (w == 1) ? 1.0 : (w == 2) ? 2.0 : 4.0;
        int  in_window;

        // shift the request against clk by 0.285 ns a cfg_clk cycle
        repeat (trials % 4) @(posedge cfg_clk);
        read_across_pulse(14.2 + step, width, in_window);
        trials++;
        early += in_window;
      end
    end
    $display("[%0d] %0d reads across an rst_n pulse, %0d acknowledges before the hold", now(), trials,
             early);

    // pulse cfg_rst_n after clearing writes, each beside a run without a pulse
    for (int step = 0; step < 8; step++) begin
      for (int w = 0; w < 2; w++) begin
        real offset = CLEAR_OFFSETS[step];
        real width = (w == 0) ? 0.3 : 1.0;
        int  reference;
        int  count;
        int  after_pulse;
        clear_across_pulse(offset, width, 1'b0, reference, after_pulse);
        clear_across_pulse(offset, width, 1'b1, count, after_pulse);
        $display("[%0d] %0.1f ns cfg_rst_n pulse %0.1f ns after a clearing write: DROP_RETURN %0d, %0d without the pulse, %0d drops sent after it",
                 now(), width, offset, count, reference, after_pulse);
        if (count < after_pulse || count < reference - 2) begin
          fail($sformatf("%0.1f ns cfg_rst_n pulse %0.1f ns after a clearing write: DROP_RETURN %0d, but %0d drops came after the pulse and %0d counted without it, so the write cleared it twice",
                         width, offset, count, after_pulse, reference));
        end
      end
    end

    // pulse cfg_rst_n just after the early edges of writes of CTRL
    trials = 0;
    early = 0;
    for (int step = 0; step < WRITE_STEPS; step++) begin
      for (int edges = 0; edges < 3; edges++) begin
        real offset = 0.1 + 0.1 * (step % 6);
        real width = WRITE_WIDTHS[(step + edges) % 8];
        bit  taken;

        // shift the request against clk by 0.285 ns a cfg_clk cycle
        repeat (step % 7) @(posedge cfg_clk);
        write_across_pulse(edges, offset, width, taken);
        trials++;
        early += taken;
      end
    end
    reg_write(REG_CTRL, 32'd3);
    $display("[%0d] %0d writes of CTRL dropped by a cfg_rst_n pulse, %0d taken before the reset", now(),
             trials, early);
  endtask

  // register, value written, value read back
  localparam int RW_CHECKS = 14;
  localparam logic [69:0] RW_TABLE [RW_CHECKS] = '{
    {REG_CTRL, 32'hFFFFFFFF, 32'h00000003},
    {REG_CTRL, 32'hFFFFFFFE, 32'h00000002},
    {REG_CTRL, 32'h00000001, 32'h00000001},
    {REG_CTRL, 32'h00000000, 32'h00000000},
    {REG_FB_BASE_LO, 32'hFFFFFFFF, 32'hFFFFFFFF},
    {REG_FB_BASE_LO, 32'h5A5AA5A5, 32'h5A5AA5A5},
    {REG_FB_BASE_HI, 32'hFFFFFFFF, 32'h0000001F},
    {REG_FB_BASE_HI, 32'h0000000A, 32'h0000000A},
    {REG_FB_SIZE, 32'hFFFFFFFF, 32'h00FFFFFF},
    {REG_FB_SIZE, 32'h00A55A5A, 32'h00A55A5A},
    {REG_FB_WPTR, 32'hFFFFFFFF, 32'h00FFFFFF},
    {REG_FB_WPTR, 32'h00001234, 32'h00001234},
    {REG_ID, 32'h00000000, ID_VALUE},
    {REG_FLUSH, 32'h00000000, 32'h00000000}
  };

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] expected [12];
    int target;
    logic [3:0] slot;

    // reset values, after a reset of both domains
    @(negedge clk);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cycles(10);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cycles(300);
    // STATUS.list_full is set, because FB_WPTR and FB_SIZE both reset to zero.
    expected = '{ID_VALUE, 32'd3, 32'd0, 32'd2, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
    for (int addr = 0; addr < 12; addr++) begin
      reg_read(6'(addr), value);
      if (value !== expected[addr]) begin
        fail($sformatf("register %h reset value %h, expected %h", addr, value, expected[addr]));
      end
    end

    // read and write, read-only, write-only
    for (int n = 0; n < RW_CHECKS; n++) begin
      reg_write(RW_TABLE[n][69:64], RW_TABLE[n][63:32]);
      reg_read(RW_TABLE[n][69:64], value);
      if (value !== RW_TABLE[n][31:0]) begin
        fail($sformatf("register %h written %h reads %h, expected %h", RW_TABLE[n][69:64],
                       RW_TABLE[n][63:32], value, RW_TABLE[n][31:0]));
      end
    end
    for (int n = 0; n < 2; n++) begin
      reg_write(REG_FB_WPTR, n == 0 ? 32'h00A55A5A : 32'h00001234);
      reg_read(REG_STATUS, status);
      if (status[1] != (n == 0)) begin
        fail($sformatf("STATUS.list_full %0d with FB_WPTR %s FB_SIZE", status[1],
                       n == 0 ? "equal to" : "below"));
      end
    end
    reg_read(REG_STATUS, status);
    if (status != 0) begin
      fail($sformatf("STATUS %h with FB_WPTR below FB_SIZE and no flush", status));
    end
    reg_write(REG_STATUS, 32'hFFFFFFFF);
    reg_read(REG_STATUS, value);
    if (value !== status) begin
      fail($sformatf("STATUS changed by a write: %h, was %h", value, status));
    end

    // unused addresses
    for (int addr = 12; addr < 64; addr++) begin
      reg_write(6'(addr), 32'hFFFFFFFF);
    end
    for (int addr = 12; addr < 64; addr++) begin
      reg_read(6'(addr), value);
      if (value != 0) begin
        fail($sformatf("unused address %h reads %h", addr, value));
      end
    end
    expected = '{ID_VALUE, 32'd0, 32'd0, 32'd0, 32'h5A5AA5A5, 32'h0A, 32'h00A55A5A, 32'h1234,
                 32'd0, 32'd0, 32'd0, 32'd0};
    for (int addr = 0; addr < 12; addr++) begin
      reg_read(6'(addr), value);
      if (value !== expected[addr]) begin
        fail($sformatf("register %h reads %h after writes to unused addresses, expected %h", addr,
                       value, expected[addr]));
      end
    end

    // counter clear: raise DROP_RETURN with returns to idle slots
    program_list(37'h00_0000_0800, 32'h100, 0);
    reg_write(REG_CTRL, 32'd3);
    ctrl_value = 2'b11;
    order = ORDER_FIFO;
    drops_sent = 0;
    target = done_total() + 1;
    start_phase(0);
    wait_returns(1);
    cycles(20);
    slot = u_pipe.last_slot[1];
    inject_return(2'd1, slot, 3'd0, 4'hF);
    inject_return(2'd0, slot, 3'd0, 4'hF);
    inject_return(2'd2, 4'd7, 3'd5, 4'h1);
    cycles(30);
    pulse_release();
    wait_done(target, 2000);
    cycles(40);
    reg_expect(REG_DROP_RETURN, 32'd3, "DROP_RETURN after three dropped returns");
    finish_phase(0, 3);
    reg_expect(REG_DROP_RETURN, 32'd0, "DROP_RETURN after a clearing write");
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    string name;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    name = test;
    if ($value$plusargs("seed=%d", seed)) begin
      name = $sformatf("%s_%0d", test, seed);
    end else begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("test %s, cases tests/cases/%s, clk %0.3f ns", test, name, period_ns);
    manual = (test == "drops" || test == "reset_pulses");
    if (!manual) begin
      load_cases(name);
      if (phase_count() == 0) begin
        fail($sformatf("no cases read for %s", name));
      end
    end

    power_up();
    reg_expect(REG_ID, ID_VALUE, "ID");

    case (test)
      "workload":  test_workload();
      "random":    test_random();
      "directed":  test_directed();
      "feedback":  test_feedback();
      "drops":     test_drops();
      "reset_pulses": test_reset_pulses();
      "park":      test_park();
      "reset":     test_reset();
      "registers": test_registers();
      default:     fail($sformatf("unknown test %s", test));
    endcase

    cycles(20);
    begin
      $display("[%0d] %0d instructions finished, %0d register-write beats, %0d reissues and %0d list entries checked, %0d register accesses",
               now(), done_total(), beats_checked[0] + beats_checked[1] + beats_checked[2] + beats_checked[3],
               u_pipe.reissues_checked, u_l1.entry_count, u_cfg.accesses);
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
