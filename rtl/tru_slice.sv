// Texture residency unit slice

module tru_slice
  import tru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // quasi-static control
  input  logic         ctl_fb_enable,
  input  logic         ctl_reissue_enable,

  // return from the top's router
  input  logic         ret_valid,
  input  logic [255:0] ret_data,
  input  logic [3:0]   ret_resident,
  input  logic [3:0]   ret_active,
  input  logic [31:0]  ret_clamp,
  input  logic [3:0]   ret_slot,
  input  logic [2:0]   ret_quad,
  output logic         ret_credit,

  // reissue to the top's arbiter
  output logic         rsq_valid,
  input  logic         rsq_ready,
  output logic [255:0] rsq_data,
  output logic [61:0]  rsq_desc,
  input  logic         rsq_sent,

  // feedback records to the top's writer
  output logic         fbr_valid,
  input  logic         fbr_ready,
  output logic [39:0]  fbr_record,

  // event pulses
  output logic         evt_drop_return,
  output logic [2:0]   evt_drop_feedback,
  output logic         evt_parked,

  // issue from the sub-core
  input  logic         iss_valid,
  output logic         iss_ready,
  input  logic [3:0]   iss_slot,
  input  logic [2:0]   iss_quad,
  input  logic         iss_last,
  input  logic [63:0]  iss_desc,
  input  logic [7:0]   iss_dest,

  // register write to the sub-core
  output logic         rf_valid,
  input  logic         rf_ready,
  output logic [511:0] rf_data,
  output logic [7:0]   rf_mask,
  output logic [15:0]  rf_codes,
  output logic [1:0]   rf_beat,
  output logic [7:0]   rf_dest,
  output logic [3:0]   rf_slot,
  output logic         rf_last,
  output logic [31:0]  rf_pred
);

  // head of the return FIFO
  logic         head_go;
  logic         head_merge;
  logic         head_read;
  logic [3:0]   head_slot;
  logic [2:0]   head_quad;
  logic [255:0] head_data;
  logic [3:0]   head_resident;
  logic [3:0]   head_active;
  logic [31:0]  head_clamp;
  logic [1:0]   head_count;
  logic [3:0]   head_lod;
  logic [1:0]   bank_blocked;
  logic         descriptor_blocked;

  // tracker lookups for the next head
  logic [3:0]   kept_slot;
  logic [2:0]   kept_quad;
  logic         kept_waiting;
  logic [1:0]   kept_count;
  logic [3:0]   kept_lod;
  logic [3:0]   behind_slot;
  logic [2:0]   behind_quad;
  logic         behind_waiting;
  logic [1:0]   behind_count;
  logic [3:0]   behind_lod;

  // descriptor store
  logic         beat_valid;
  logic [3:0]   beat_slot;
  logic [2:0]   beat_quad;
  logic         beat_last;
  logic [3:0]   beat_active;
  logic [7:0]   beat_dest;
  logic         descriptor_free;
  logic         descriptor_read;
  logic [6:0]   descriptor_address;
  logic [63:0]  descriptor;

  // decision and result stages
  logic [255:0] decide_data;
  logic [3:0]   decide_active;
  logic         result_valid;
  logic [3:0]   result_slot;
  logic [2:0]   result_quad;
  logic         result_first;
  logic [255:0] result_data;
  logic [3:0]   result_missing;
  logic         result_reissue;
  logic [3:0]   result_lod;
  logic [3:0]   result_mask;
  logic [1:0]   result_number;
  logic [3:0]   result_resolve;
  logic [7:0]   result_codes;
  logic [63:0]  result_descriptor;
  logic         result_park;

  // staging
  logic         drain_first;
  logic         drain_second;
  logic         drain_second_bank;
  logic [5:0]   drain_address;
  logic [1:0]   drain_grant;
  logic         park_request;
  logic         park_bank;
  logic [5:0]   park_address;
  logic         park_grant;
  logic [255:0] staging_data0;
  logic [255:0] staging_data1;

  // fallback readout
  logic         parked_any;
  logic [3:0]   parked_slot;
  logic [2:0]   parked_quad;
  logic         unpark_valid;
  logic         readout_parked;
  logic [3:0]   readout_slot;
  logic [2:0]   readout_quad;
  logic [3:0]   readout_lod;
  logic [3:0]   readout_mask;
  logic [1:0]   readout_number;

  // register write
  logic [SLOTS-1:0] finished;
  logic [3:0]   drain_slot;
  logic [1:0]   drain_beat;
  logic [7:0]   drain_active;
  logic [15:0]  drain_codes;
  logic [31:0]  drain_pred;
  logic [7:0]   drain_dest;
  logic         drained_valid;
  logic [3:0]   drained_slot;
  logic         free_valid;
  logic [3:0]   free_slot;

  // quasi-static control and the reissue pulse, registered at the pins
  logic         fb_enable_q;
  logic         reissue_enable_q;
  logic         rsq_sent_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fb_enable_q <= 1'b1;
      reissue_enable_q <= 1'b1;
    end else begin
      fb_enable_q <= ctl_fb_enable;
      reissue_enable_q <= ctl_reissue_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsq_sent_q <= 1'b0;
    end else begin
      rsq_sent_q <= rsq_sent;
    end
  end

  // scan chains are stitched after synthesis
  logic         unused_scan;

  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out = 8'b0;

  tru_return_fifo u_return (
    .clk                (clk),
    .rst_n              (rst_n),
    .ret_valid          (ret_valid),
    .ret_data           (ret_data),
    .ret_resident       (ret_resident),
    .ret_active         (ret_active),
    .ret_clamp          (ret_clamp),
    .ret_slot           (ret_slot),
    .ret_quad           (ret_quad),
    .ret_credit         (ret_credit),
    .evt_drop_return    (evt_drop_return),
    .kept_slot          (kept_slot),
    .kept_quad          (kept_quad),
    .kept_waiting       (kept_waiting),
    .kept_count         (kept_count),
    .kept_lod           (kept_lod),
    .behind_slot        (behind_slot),
    .behind_quad        (behind_quad),
    .behind_waiting     (behind_waiting),
    .behind_count       (behind_count),
    .behind_lod         (behind_lod),
    .bank_blocked       (bank_blocked),
    .descriptor_blocked (descriptor_blocked),
    .head_go            (head_go),
    .head_merge         (head_merge),
    .head_read          (head_read),
    .head_slot          (head_slot),
    .head_quad          (head_quad),
    .head_data          (head_data),
    .head_resident      (head_resident),
    .head_active        (head_active),
    .head_clamp         (head_clamp),
    .head_count         (head_count),
    .head_lod           (head_lod)
  );

  tru_descriptor_store u_descriptor (
    .clk           (clk),
    .rst_n         (rst_n),
    .iss_valid     (iss_valid),
    .iss_ready     (iss_ready),
    .iss_slot      (iss_slot),
    .iss_quad      (iss_quad),
    .iss_last      (iss_last),
    .iss_desc      (iss_desc),
    .iss_dest      (iss_dest),
    .beat_valid    (beat_valid),
    .beat_slot     (beat_slot),
    .beat_quad     (beat_quad),
    .beat_last     (beat_last),
    .beat_active   (beat_active),
    .beat_dest     (beat_dest),
    .read_blocked  (descriptor_blocked),
    .head_read     (head_go && head_read),
    .head_address  ({head_slot, head_quad}),
    .other_free    (descriptor_free),
    .other_read    (descriptor_read),
    .other_address (descriptor_address),
    .read_data     (descriptor)
  );

  tru_staging u_staging (
    .clk               (clk),
    .rst_n             (rst_n),
    .head_write        (head_go && !head_merge),
    .head_merge        (head_go && head_merge),
    .head_slot         (head_slot),
    .head_quad         (head_quad),
    .head_data         (head_data),
    .bank_blocked      (bank_blocked),
    .merge_data        (decide_data),
    .merge_active      (decide_active),
    .drain_first       (drain_first),
    .drain_second      (drain_second),
    .drain_second_bank (drain_second_bank),
    .drain_address     (drain_address),
    .drain_grant       (drain_grant),
    .park_request      (park_request),
    .park_bank         (park_bank),
    .park_address      (park_address),
    .park_grant        (park_grant),
    .read_data0        (staging_data0),
    .read_data1        (staging_data1)
  );

  tru_return_pipe u_pipe (
    .clk                (clk),
    .rst_n              (rst_n),
    .ctl_reissue_enable (reissue_enable_q),
    .head_go            (head_go),
    .head_merge         (head_merge),
    .head_slot          (head_slot),
    .head_quad          (head_quad),
    .head_data          (head_data),
    .head_resident      (head_resident),
    .head_active        (head_active),
    .head_clamp         (head_clamp),
    .head_count         (head_count),
    .head_lod           (head_lod),
    .descriptor         (descriptor),
    .decide_data        (decide_data),
    .decide_active      (decide_active),
    .result_valid       (result_valid),
    .result_slot        (result_slot),
    .result_quad        (result_quad),
    .result_first       (result_first),
    .result_data        (result_data),
    .result_missing     (result_missing),
    .result_reissue     (result_reissue),
    .result_lod         (result_lod),
    .result_mask        (result_mask),
    .result_number      (result_number),
    .result_resolve     (result_resolve),
    .result_codes       (result_codes),
    .result_descriptor  (result_descriptor)
  );

  tru_slot_tracker u_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .beat_valid     (beat_valid),
    .beat_slot      (beat_slot),
    .beat_quad      (beat_quad),
    .beat_last      (beat_last),
    .beat_active    (beat_active),
    .beat_dest      (beat_dest),
    .taken_valid    (head_go),
    .taken_slot     (head_slot),
    .taken_quad     (head_quad),
    .result_valid   (result_valid),
    .result_slot    (result_slot),
    .result_quad    (result_quad),
    .result_reissue (result_reissue),
    .result_park    (result_park),
    .result_lod     (result_lod),
    .result_mask    (result_mask),
    .result_number  (result_number),
    .result_resolve (result_resolve),
    .result_codes   (result_codes),
    .unpark_valid   (unpark_valid),
    .unpark_slot    (readout_slot),
    .unpark_quad    (readout_quad),
    .handed_valid   (rsq_valid && rsq_ready),
    .handed_slot    (rsq_desc[RSQ_SLOT_LO +: 4]),
    .handed_quad    (rsq_desc[RSQ_QUAD_LO +: 3]),
    .sent_valid     (rsq_sent_q),
    .drained_valid  (drained_valid),
    .drained_slot   (drained_slot),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .kept_slot      (kept_slot),
    .kept_quad      (kept_quad),
    .kept_waiting   (kept_waiting),
    .kept_count     (kept_count),
    .kept_lod       (kept_lod),
    .behind_slot    (behind_slot),
    .behind_quad    (behind_quad),
    .behind_waiting (behind_waiting),
    .behind_count   (behind_count),
    .behind_lod     (behind_lod),
    .reissue_slot   (readout_slot),
    .reissue_quad   (readout_quad),
    .reissue_lod    (readout_lod),
    .reissue_mask   (readout_mask),
    .reissue_number (readout_number),
    .drain_slot     (drain_slot),
    .drain_beat     (drain_beat),
    .drain_active   (drain_active),
    .drain_codes    (drain_codes),
    .drain_pred     (drain_pred),
    .drain_dest     (drain_dest),
    .finished       (finished),
    .exclude_valid  (readout_parked),
    .exclude_slot   (readout_slot),
    .exclude_quad   (readout_quad),
    .parked_any     (parked_any),
    .parked_slot    (parked_slot),
    .parked_quad    (parked_quad)
  );

  tru_fallback_issue u_fallback (
    .clk                (clk),
    .rst_n              (rst_n),
    .result_request     (result_valid && result_reissue),
    .result_slot        (result_slot),
    .result_quad        (result_quad),
    .result_lod         (result_lod),
    .result_mask        (result_mask),
    .result_number      (result_number),
    .result_data        (result_data),
    .result_descriptor  (result_descriptor),
    .result_park        (result_park),
    .descriptor_free    (descriptor_free),
    .descriptor_read    (descriptor_read),
    .descriptor_address (descriptor_address),
    .descriptor         (descriptor),
    .parked_any         (parked_any),
    .parked_slot        (parked_slot),
    .parked_quad        (parked_quad),
    .park_request       (park_request),
    .park_bank          (park_bank),
    .park_address       (park_address),
    .park_grant         (park_grant),
    .staging_data0      (staging_data0),
    .staging_data1      (staging_data1),
    .unpark_valid       (unpark_valid),
    .readout_parked     (readout_parked),
    .readout_slot       (readout_slot),
    .readout_quad       (readout_quad),
    .readout_lod        (readout_lod),
    .readout_mask       (readout_mask),
    .readout_number     (readout_number),
    .rsq_valid          (rsq_valid),
    .rsq_ready          (rsq_ready),
    .rsq_data           (rsq_data),
    .rsq_desc           (rsq_desc),
    .evt_parked         (evt_parked)
  );

  tru_feedback u_feedback (
    .clk               (clk),
    .rst_n             (rst_n),
    .ctl_fb_enable     (fb_enable_q),
    .result_valid      (result_valid),
    .result_first      (result_first),
    .result_missing    (result_missing),
    .result_data       (result_data),
    .result_descriptor (result_descriptor),
    .fbr_valid         (fbr_valid),
    .fbr_ready         (fbr_ready),
    .fbr_record        (fbr_record),
    .evt_drop_feedback (evt_drop_feedback)
  );

  tru_register_write u_register_write (
    .clk               (clk),
    .rst_n             (rst_n),
    .finished          (finished),
    .drain_slot        (drain_slot),
    .drain_beat        (drain_beat),
    .drain_active      (drain_active),
    .drain_codes       (drain_codes),
    .drain_pred        (drain_pred),
    .drain_dest        (drain_dest),
    .drained_valid     (drained_valid),
    .drained_slot      (drained_slot),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .drain_first       (drain_first),
    .drain_second      (drain_second),
    .drain_second_bank (drain_second_bank),
    .drain_address     (drain_address),
    .drain_grant       (drain_grant),
    .staging_data0     (staging_data0),
    .staging_data1     (staging_data1),
    .rf_valid          (rf_valid),
    .rf_ready          (rf_ready),
    .rf_data           (rf_data),
    .rf_mask           (rf_mask),
    .rf_codes          (rf_codes),
    .rf_beat           (rf_beat),
    .rf_dest           (rf_dest),
    .rf_slot           (rf_slot),
    .rf_last           (rf_last),
    .rf_pred           (rf_pred)
  );

endmodule
