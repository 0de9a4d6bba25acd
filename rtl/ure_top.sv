// Usage rollup engine top level

module ure_top (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         test_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out,
  output logic         test_phase0_out,

  // descriptor links
  input  logic         desc0_valid,
  input  logic [63:0]  desc0_data,
  output logic         desc0_ready,
  input  logic         desc1_valid,
  input  logic [63:0]  desc1_data,
  output logic         desc1_ready,
  input  logic         desc2_valid,
  input  logic [63:0]  desc2_data,
  output logic         desc2_ready,
  input  logic         desc3_valid,
  input  logic [63:0]  desc3_data,
  output logic         desc3_ready,

  // verdict links
  output logic         verdict0_valid,
  output logic [31:0]  verdict0_data,
  input  logic         verdict0_ready,
  output logic         verdict1_valid,
  output logic [31:0]  verdict1_data,
  input  logic         verdict1_ready,
  output logic         verdict2_valid,
  output logic [31:0]  verdict2_data,
  input  logic         verdict2_ready,
  output logic         verdict3_valid,
  output logic [31:0]  verdict3_data,
  input  logic         verdict3_ready,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [16:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

endmodule
