// Usage rollup partition

module ure_partition #(
  parameter int WINDOW = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // descriptor link
  input  logic         desc_valid,
  input  logic [63:0]  desc_data,
  output logic         desc_ready,

  // verdict link
  output logic         verdict_valid,
  output logic [31:0]  verdict_data,
  input  logic         verdict_ready,

  // slice requests
  output logic         slreq_valid,
  output logic [9:0]   slreq_slice,
  output logic [15:0]  slreq_length,
  output logic [3:0]   slreq_slot,
  input  logic         slreq_credit,

  // slice responses, one lane per bank
  input  logic [3:0]   slrsp_valid,
  input  logic [15:0]  slrsp_slot,
  input  logic [3:0]   slrsp_forward,
  input  logic [3:0]   slrsp_over,

  // maintenance
  input  logic         mnt_valid,
  input  logic [1:0]   mnt_op,
  input  logic [1:0]   mnt_level,
  input  logic [8:0]   mnt_index,
  input  logic [47:0]  mnt_threshold,
  output logic         mnt_rvalid,
  output logic [31:0]  mnt_rdata,
  output logic         mnt_done,
  input  logic         mnt_filter_hold,
  output logic         mnt_init_done,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
