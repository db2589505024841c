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

endmodule
