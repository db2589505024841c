// Texture residency unit

module tru
  import tru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  // texture return
  input  logic         ret_valid,
  input  logic [255:0] ret_data,
  input  logic [3:0]   ret_resident,
  input  logic [3:0]   ret_active,
  input  logic [31:0]  ret_clamp,
  input  logic [8:0]   ret_tag,
  output logic         ret_credit,

  // reissue
  output logic         rsq_valid,
  input  logic         rsq_ready,
  output logic [255:0] rsq_data,
  output logic [63:0]  rsq_desc,

  // L1 feedback writes
  output logic         l1_valid,
  input  logic         l1_ready,
  output logic [36:0]  l1_addr,
  output logic [63:0]  l1_data,

  // register port
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // sub-core 0
  input  logic         iss0_valid,
  output logic         iss0_ready,
  input  logic [3:0]   iss0_slot,
  input  logic [2:0]   iss0_quad,
  input  logic         iss0_last,
  input  logic [63:0]  iss0_desc,
  input  logic [7:0]   iss0_dest,
  output logic         rf0_valid,
  input  logic         rf0_ready,
  output logic [511:0] rf0_data,
  output logic [7:0]   rf0_mask,
  output logic [15:0]  rf0_codes,
  output logic [1:0]   rf0_beat,
  output logic [7:0]   rf0_dest,
  output logic [3:0]   rf0_slot,
  output logic         rf0_last,
  output logic [31:0]  rf0_pred,

  // sub-core 1
  input  logic         iss1_valid,
  output logic         iss1_ready,
  input  logic [3:0]   iss1_slot,
  input  logic [2:0]   iss1_quad,
  input  logic         iss1_last,
  input  logic [63:0]  iss1_desc,
  input  logic [7:0]   iss1_dest,
  output logic         rf1_valid,
  input  logic         rf1_ready,
  output logic [511:0] rf1_data,
  output logic [7:0]   rf1_mask,
  output logic [15:0]  rf1_codes,
  output logic [1:0]   rf1_beat,
  output logic [7:0]   rf1_dest,
  output logic [3:0]   rf1_slot,
  output logic         rf1_last,
  output logic [31:0]  rf1_pred,

  // sub-core 2
  input  logic         iss2_valid,
  output logic         iss2_ready,
  input  logic [3:0]   iss2_slot,
  input  logic [2:0]   iss2_quad,
  input  logic         iss2_last,
  input  logic [63:0]  iss2_desc,
  input  logic [7:0]   iss2_dest,
  output logic         rf2_valid,
  input  logic         rf2_ready,
  output logic [511:0] rf2_data,
  output logic [7:0]   rf2_mask,
  output logic [15:0]  rf2_codes,
  output logic [1:0]   rf2_beat,
  output logic [7:0]   rf2_dest,
  output logic [3:0]   rf2_slot,
  output logic         rf2_last,
  output logic [31:0]  rf2_pred,

  // sub-core 3
  input  logic         iss3_valid,
  output logic         iss3_ready,
  input  logic [3:0]   iss3_slot,
  input  logic [2:0]   iss3_quad,
  input  logic         iss3_last,
  input  logic [63:0]  iss3_desc,
  input  logic [7:0]   iss3_dest,
  output logic         rf3_valid,
  input  logic         rf3_ready,
  output logic [511:0] rf3_data,
  output logic [7:0]   rf3_mask,
  output logic [15:0]  rf3_codes,
  output logic [1:0]   rf3_beat,
  output logic [7:0]   rf3_dest,
  output logic [3:0]   rf3_slot,
  output logic         rf3_last,
  output logic [31:0]  rf3_pred
);

  logic                  core_rst_n;
  logic                  cfg_rst_sync_n;
  logic                  core_reset_seen_n;
  logic                  cfg_reset_seen_n;
  logic [3:0]            slice_rst_n;
  logic [3:0]            port_enable;

  logic [3:0]            route_valid;
  logic [3:0][255:0]     route_data;
  logic [3:0][3:0]       route_resident;
  logic [3:0][3:0]       route_active;
  logic [3:0][31:0]      route_clamp;
  logic [3:0][3:0]       route_slot;
  logic [3:0][2:0]       route_quad;
  logic [3:0]            slice_credit;
  logic                  credit_out;

  logic [3:0]            slice_rsq_valid;
  logic [3:0]            slice_rsq_ready;
  logic [3:0][255:0]     slice_rsq_data;
  logic [3:0][61:0]      slice_rsq_desc;
  logic [3:0]            slice_rsq_sent;
  logic                  reissue_valid;

  logic [3:0]            slice_fbr_valid;
  logic [3:0]            slice_fbr_ready;
  logic [3:0][39:0]      slice_fbr_record;
  logic [3:0]            slice_drop_return;
  logic [3:0][2:0]       slice_drop_feedback;
  logic [3:0]            slice_parked;

  logic [3:0]            slice_iss_valid;
  logic [3:0]            slice_iss_ready;
  logic [3:0][3:0]       slice_iss_slot;
  logic [3:0][2:0]       slice_iss_quad;
  logic [3:0]            slice_iss_last;
  logic [3:0][63:0]      slice_iss_desc;
  logic [3:0][7:0]       slice_iss_dest;
  logic [3:0]            slice_rf_valid;
  logic [3:0]            slice_rf_ready;
  logic [3:0][511:0]     slice_rf_data;
  logic [3:0][7:0]       slice_rf_mask;
  logic [3:0][15:0]      slice_rf_codes;
  logic [3:0][1:0]       slice_rf_beat;
  logic [3:0][7:0]       slice_rf_dest;
  logic [3:0][3:0]       slice_rf_slot;
  logic [3:0]            slice_rf_last;
  logic [3:0][31:0]      slice_rf_pred;

  logic [4:0][7:0]       scan_chain;

  logic                  ctl_fb_enable;
  logic                  ctl_reissue_enable;
  logic                  flush_start;
  logic                  flush_busy;
  logic [36:0]           list_base;
  logic [23:0]           list_wptr;
  logic                  list_full;
  logic                  list_written;
  logic                  list_lost;
  logic                  feedback_valid;

  logic [1:0]            bank_enable;
  logic [1:0]            bank_write;
  logic [1:0][7:0]       bank_address;
  logic [1:0][63:0]      bank_write_data;
  logic [1:0][63:0]      bank_read_data;

  logic                  request;
  logic                  request_write;
  logic [5:0]            request_addr;
  logic [31:0]           request_wdata;
  logic                  done;
  logic [31:0]           done_rdata;
  logic                  port_ready;
  logic                  interface_ready;
  logic                  unused_scan;

  // reset synchronizers, own domain
  tru_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  tru_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .async_rst_n (cfg_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (cfg_rst_sync_n)
  );

  // reset synchronizers, other domain
  tru_reset_sync u_core_reset_to_cfg (
    .clk         (cfg_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_reset_seen_n)
  );

  tru_reset_sync u_cfg_reset_to_core (
    .clk         (clk),
    .async_rst_n (cfg_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (cfg_reset_seen_n)
  );

  // copy the core reset under each slice
  tru_reset_copy u_slice_reset0 (.clk(clk), .rst_n(core_rst_n), .copy_rst_n(slice_rst_n[0]));
  tru_reset_copy u_slice_reset1 (.clk(clk), .rst_n(core_rst_n), .copy_rst_n(slice_rst_n[1]));
  tru_reset_copy u_slice_reset2 (.clk(clk), .rst_n(core_rst_n), .copy_rst_n(slice_rst_n[2]));
  tru_reset_copy u_slice_reset3 (.clk(clk), .rst_n(core_rst_n), .copy_rst_n(slice_rst_n[3]));

  // The pass-through ports open only when the slice behind them is out of
  // reset, and close at once when the core reset asserts.
  assign port_enable = slice_rst_n & {4{core_rst_n}};

  // return router
  tru_return_router u_return_router (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ret_valid      (ret_valid),
    .ret_data       (ret_data),
    .ret_resident   (ret_resident),
    .ret_active     (ret_active),
    .ret_clamp      (ret_clamp),
    .ret_tag        (ret_tag),
    .slice_valid    (route_valid),
    .slice_data     (route_data),
    .slice_resident (route_resident),
    .slice_active   (route_active),
    .slice_clamp    (route_clamp),
    .slice_slot     (route_slot),
    .slice_quad     (route_quad)
  );

  tru_credit_return u_credit_return (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .slice_credit (slice_credit),
    .ret_credit   (credit_out)
  );

  assign ret_credit = credit_out && core_rst_n;

  // reissue arbiter
  tru_reissue_arbiter u_reissue_arbiter (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .slice_valid (slice_rsq_valid),
    .slice_ready (slice_rsq_ready),
    .slice_data  (slice_rsq_data),
    .slice_desc  (slice_rsq_desc),
    .slice_sent  (slice_rsq_sent),
    .rsq_valid   (reissue_valid),
    .rsq_ready   (rsq_ready),
    .rsq_data    (rsq_data),
    .rsq_desc    (rsq_desc)
  );

  assign rsq_valid = reissue_valid && core_rst_n;

  // feedback writer and its cache banks
  tru_feedback_writer u_feedback_writer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .slice_valid     (slice_fbr_valid),
    .slice_ready     (slice_fbr_ready),
    .slice_record    (slice_fbr_record),
    .flush_start     (flush_start),
    .flush_busy      (flush_busy),
    .list_base       (list_base),
    .list_wptr       (list_wptr),
    .list_full       (list_full),
    .list_written    (list_written),
    .list_lost       (list_lost),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data),
    .l1_valid        (feedback_valid),
    .l1_ready        (l1_ready),
    .l1_addr         (l1_addr),
    .l1_data         (l1_data)
  );

  assign l1_valid = feedback_valid && core_rst_n;

  tru_sram_256x64 u_feedback_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  tru_sram_256x64 u_feedback_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  // register port
  tru_register_interface u_register_interface (
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_sync_n),
    .core_reset_seen_n (core_reset_seen_n),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .request           (request),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .done              (done),
    .done_rdata        (done_rdata),
    .interface_ready   (interface_ready),
    .port_ready        (port_ready)
  );

  tru_register_port u_register_port (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .cfg_reset_seen_n   (cfg_reset_seen_n),
    .request            (request),
    .request_write      (request_write),
    .request_addr       (request_addr),
    .request_wdata      (request_wdata),
    .done               (done),
    .done_rdata         (done_rdata),
    .port_ready         (port_ready),
    .interface_ready    (interface_ready),
    .evt_drop_return    (slice_drop_return),
    .evt_drop_feedback  (slice_drop_feedback),
    .evt_parked         (slice_parked),
    .ctl_fb_enable      (ctl_fb_enable),
    .ctl_reissue_enable (ctl_reissue_enable),
    .flush_start        (flush_start),
    .flush_busy         (flush_busy),
    .list_base          (list_base),
    .list_wptr          (list_wptr),
    .list_full          (list_full),
    .list_written       (list_written),
    .list_lost          (list_lost)
  );

  // group the sub-core pins
  assign slice_iss_valid = {iss3_valid, iss2_valid, iss1_valid, iss0_valid};
  assign slice_iss_slot = {iss3_slot, iss2_slot, iss1_slot, iss0_slot};
  assign slice_iss_quad = {iss3_quad, iss2_quad, iss1_quad, iss0_quad};
  assign slice_iss_last = {iss3_last, iss2_last, iss1_last, iss0_last};
  assign slice_iss_desc = {iss3_desc, iss2_desc, iss1_desc, iss0_desc};
  assign slice_iss_dest = {iss3_dest, iss2_dest, iss1_dest, iss0_dest};
  assign slice_rf_ready = {rf3_ready, rf2_ready, rf1_ready, rf0_ready};

  assign iss0_ready = slice_iss_ready[0] && port_enable[0];
  assign iss1_ready = slice_iss_ready[1] && port_enable[1];
  assign iss2_ready = slice_iss_ready[2] && port_enable[2];
  assign iss3_ready = slice_iss_ready[3] && port_enable[3];

  assign rf0_valid = slice_rf_valid[0] && port_enable[0];
  assign rf1_valid = slice_rf_valid[1] && port_enable[1];
  assign rf2_valid = slice_rf_valid[2] && port_enable[2];
  assign rf3_valid = slice_rf_valid[3] && port_enable[3];

  assign rf0_data = slice_rf_data[0];
  assign rf0_mask = slice_rf_mask[0];
  assign rf0_codes = slice_rf_codes[0];
  assign rf0_beat = slice_rf_beat[0];
  assign rf0_dest = slice_rf_dest[0];
  assign rf0_slot = slice_rf_slot[0];
  assign rf0_last = slice_rf_last[0];
  assign rf0_pred = slice_rf_pred[0];

  assign rf1_data = slice_rf_data[1];
  assign rf1_mask = slice_rf_mask[1];
  assign rf1_codes = slice_rf_codes[1];
  assign rf1_beat = slice_rf_beat[1];
  assign rf1_dest = slice_rf_dest[1];
  assign rf1_slot = slice_rf_slot[1];
  assign rf1_last = slice_rf_last[1];
  assign rf1_pred = slice_rf_pred[1];

  assign rf2_data = slice_rf_data[2];
  assign rf2_mask = slice_rf_mask[2];
  assign rf2_codes = slice_rf_codes[2];
  assign rf2_beat = slice_rf_beat[2];
  assign rf2_dest = slice_rf_dest[2];
  assign rf2_slot = slice_rf_slot[2];
  assign rf2_last = slice_rf_last[2];
  assign rf2_pred = slice_rf_pred[2];

  assign rf3_data = slice_rf_data[3];
  assign rf3_mask = slice_rf_mask[3];
  assign rf3_codes = slice_rf_codes[3];
  assign rf3_beat = slice_rf_beat[3];
  assign rf3_dest = slice_rf_dest[3];
  assign rf3_slot = slice_rf_slot[3];
  assign rf3_last = slice_rf_last[3];
  assign rf3_pred = slice_rf_pred[3];

  // Chain k runs through the four slices in a row. The top's own flops and
  // chain 8 are stitched by the flow.
  assign scan_chain[0] = scan_in[7:0];
  assign scan_out[7:0] = scan_chain[4];
  assign scan_out[8] = 1'b0;
  assign unused_scan = scan_in[8];

  // slices
  tru_slice u_slice0 (
    .clk                (clk),
    .rst_n              (slice_rst_n[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[0]),
    .scan_out           (scan_chain[1]),
    .ctl_fb_enable      (ctl_fb_enable),
    .ctl_reissue_enable (ctl_reissue_enable),
    .ret_valid          (route_valid[0]),
    .ret_data           (route_data[0]),
    .ret_resident       (route_resident[0]),
    .ret_active         (route_active[0]),
    .ret_clamp          (route_clamp[0]),
    .ret_slot           (route_slot[0]),
    .ret_quad           (route_quad[0]),
    .ret_credit         (slice_credit[0]),
    .rsq_valid          (slice_rsq_valid[0]),
    .rsq_ready          (slice_rsq_ready[0]),
    .rsq_data           (slice_rsq_data[0]),
    .rsq_desc           (slice_rsq_desc[0]),
    .rsq_sent           (slice_rsq_sent[0]),
    .fbr_valid          (slice_fbr_valid[0]),
    .fbr_ready          (slice_fbr_ready[0]),
    .fbr_record         (slice_fbr_record[0]),
    .evt_drop_return    (slice_drop_return[0]),
    .evt_drop_feedback  (slice_drop_feedback[0]),
    .evt_parked         (slice_parked[0]),
    .iss_valid          (slice_iss_valid[0]),
    .iss_ready          (slice_iss_ready[0]),
    .iss_slot           (slice_iss_slot[0]),
    .iss_quad           (slice_iss_quad[0]),
    .iss_last           (slice_iss_last[0]),
    .iss_desc           (slice_iss_desc[0]),
    .iss_dest           (slice_iss_dest[0]),
    .rf_valid           (slice_rf_valid[0]),
    .rf_ready           (slice_rf_ready[0]),
    .rf_data            (slice_rf_data[0]),
    .rf_mask            (slice_rf_mask[0]),
    .rf_codes           (slice_rf_codes[0]),
    .rf_beat            (slice_rf_beat[0]),
    .rf_dest            (slice_rf_dest[0]),
    .rf_slot            (slice_rf_slot[0]),
    .rf_last            (slice_rf_last[0]),
    .rf_pred            (slice_rf_pred[0])
  );

  tru_slice u_slice1 (
    .clk                (clk),
    .rst_n              (slice_rst_n[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[1]),
    .scan_out           (scan_chain[2]),
    .ctl_fb_enable      (ctl_fb_enable),
    .ctl_reissue_enable (ctl_reissue_enable),
    .ret_valid          (route_valid[1]),
    .ret_data           (route_data[1]),
    .ret_resident       (route_resident[1]),
    .ret_active         (route_active[1]),
    .ret_clamp          (route_clamp[1]),
    .ret_slot           (route_slot[1]),
    .ret_quad           (route_quad[1]),
    .ret_credit         (slice_credit[1]),
    .rsq_valid          (slice_rsq_valid[1]),
    .rsq_ready          (slice_rsq_ready[1]),
    .rsq_data           (slice_rsq_data[1]),
    .rsq_desc           (slice_rsq_desc[1]),
    .rsq_sent           (slice_rsq_sent[1]),
    .fbr_valid          (slice_fbr_valid[1]),
    .fbr_ready          (slice_fbr_ready[1]),
    .fbr_record         (slice_fbr_record[1]),
    .evt_drop_return    (slice_drop_return[1]),
    .evt_drop_feedback  (slice_drop_feedback[1]),
    .evt_parked         (slice_parked[1]),
    .iss_valid          (slice_iss_valid[1]),
    .iss_ready          (slice_iss_ready[1]),
    .iss_slot           (slice_iss_slot[1]),
    .iss_quad           (slice_iss_quad[1]),
    .iss_last           (slice_iss_last[1]),
    .iss_desc           (slice_iss_desc[1]),
    .iss_dest           (slice_iss_dest[1]),
    .rf_valid           (slice_rf_valid[1]),
    .rf_ready           (slice_rf_ready[1]),
    .rf_data            (slice_rf_data[1]),
    .rf_mask            (slice_rf_mask[1]),
    .rf_codes           (slice_rf_codes[1]),
    .rf_beat            (slice_rf_beat[1]),
    .rf_dest            (slice_rf_dest[1]),
    .rf_slot            (slice_rf_slot[1]),
    .rf_last            (slice_rf_last[1]),
    .rf_pred            (slice_rf_pred[1])
  );

  tru_slice u_slice2 (
    .clk                (clk),
    .rst_n              (slice_rst_n[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[2]),
    .scan_out           (scan_chain[3]),
    .ctl_fb_enable      (ctl_fb_enable),
    .ctl_reissue_enable (ctl_reissue_enable),
    .ret_valid          (route_valid[2]),
    .ret_data           (route_data[2]),
    .ret_resident       (route_resident[2]),
    .ret_active         (route_active[2]),
    .ret_clamp          (route_clamp[2]),
    .ret_slot           (route_slot[2]),
    .ret_quad           (route_quad[2]),
    .ret_credit         (slice_credit[2]),
    .rsq_valid          (slice_rsq_valid[2]),
    .rsq_ready          (slice_rsq_ready[2]),
    .rsq_data           (slice_rsq_data[2]),
    .rsq_desc           (slice_rsq_desc[2]),
    .rsq_sent           (slice_rsq_sent[2]),
    .fbr_valid          (slice_fbr_valid[2]),
    .fbr_ready          (slice_fbr_ready[2]),
    .fbr_record         (slice_fbr_record[2]),
    .evt_drop_return    (slice_drop_return[2]),
    .evt_drop_feedback  (slice_drop_feedback[2]),
    .evt_parked         (slice_parked[2]),
    .iss_valid          (slice_iss_valid[2]),
    .iss_ready          (slice_iss_ready[2]),
    .iss_slot           (slice_iss_slot[2]),
    .iss_quad           (slice_iss_quad[2]),
    .iss_last           (slice_iss_last[2]),
    .iss_desc           (slice_iss_desc[2]),
    .iss_dest           (slice_iss_dest[2]),
    .rf_valid           (slice_rf_valid[2]),
    .rf_ready           (slice_rf_ready[2]),
    .rf_data            (slice_rf_data[2]),
    .rf_mask            (slice_rf_mask[2]),
    .rf_codes           (slice_rf_codes[2]),
    .rf_beat            (slice_rf_beat[2]),
    .rf_dest            (slice_rf_dest[2]),
    .rf_slot            (slice_rf_slot[2]),
    .rf_last            (slice_rf_last[2]),
    .rf_pred            (slice_rf_pred[2])
  );

  tru_slice u_slice3 (
    .clk                (clk),
    .rst_n              (slice_rst_n[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_chain[3]),
    .scan_out           (scan_chain[4]),
    .ctl_fb_enable      (ctl_fb_enable),
    .ctl_reissue_enable (ctl_reissue_enable),
    .ret_valid          (route_valid[3]),
    .ret_data           (route_data[3]),
    .ret_resident       (route_resident[3]),
    .ret_active         (route_active[3]),
    .ret_clamp          (route_clamp[3]),
    .ret_slot           (route_slot[3]),
    .ret_quad           (route_quad[3]),
    .ret_credit         (slice_credit[3]),
    .rsq_valid          (slice_rsq_valid[3]),
    .rsq_ready          (slice_rsq_ready[3]),
    .rsq_data           (slice_rsq_data[3]),
    .rsq_desc           (slice_rsq_desc[3]),
    .rsq_sent           (slice_rsq_sent[3]),
    .fbr_valid          (slice_fbr_valid[3]),
    .fbr_ready          (slice_fbr_ready[3]),
    .fbr_record         (slice_fbr_record[3]),
    .evt_drop_return    (slice_drop_return[3]),
    .evt_drop_feedback  (slice_drop_feedback[3]),
    .evt_parked         (slice_parked[3]),
    .iss_valid          (slice_iss_valid[3]),
    .iss_ready          (slice_iss_ready[3]),
    .iss_slot           (slice_iss_slot[3]),
    .iss_quad           (slice_iss_quad[3]),
    .iss_last           (slice_iss_last[3]),
    .iss_desc           (slice_iss_desc[3]),
    .iss_dest           (slice_iss_dest[3]),
    .rf_valid           (slice_rf_valid[3]),
    .rf_ready           (slice_rf_ready[3]),
    .rf_data            (slice_rf_data[3]),
    .rf_mask            (slice_rf_mask[3]),
    .rf_codes           (slice_rf_codes[3]),
    .rf_beat            (slice_rf_beat[3]),
    .rf_dest            (slice_rf_dest[3]),
    .rf_slot            (slice_rf_slot[3]),
    .rf_last            (slice_rf_last[3]),
    .rf_pred            (slice_rf_pred[3])
  );

endmodule
