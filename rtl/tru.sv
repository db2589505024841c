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

endmodule
