// Four-state reset and test-mode entry check

`timescale 1ns/1ps

module ure_xprop_tb;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic test_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;
  logic test_phase0_out;
  logic [3:0] desc_valid = '0;
  logic [3:0] desc_ready;
  logic [3:0] verdict_valid;
  logic [3:0] verdict_ready = '1;
  logic [31:0] verdict_data [4];
  logic ahb_hsel = 1'b0;
  logic [16:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  int errors = 0;

  always #0.4715 core_clk = ~core_clk;
  always #1.0 fabric_clk = ~fabric_clk;
  always #1.25 test_clk = ~test_clk;

  ure_top dut (
    .core_clk        (core_clk),
    .fabric_clk      (fabric_clk),
    .test_clk        (test_clk),
    .core_rst_n      (core_rst_n),
    .fabric_rst_n    (fabric_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .test_phase0_out (test_phase0_out),
    .desc0_valid     (desc_valid[0]),
    .desc0_data      (64'd0),
    .desc0_ready     (desc_ready[0]),
    .desc1_valid     (desc_valid[1]),
    .desc1_data      (64'd0),
    .desc1_ready     (desc_ready[1]),
    .desc2_valid     (desc_valid[2]),
    .desc2_data      (64'd0),
    .desc2_ready     (desc_ready[2]),
    .desc3_valid     (desc_valid[3]),
    .desc3_data      (64'd0),
    .desc3_ready     (desc_ready[3]),
    .verdict0_valid  (verdict_valid[0]),
    .verdict0_data   (verdict_data[0]),
    .verdict0_ready  (verdict_ready[0]),
    .verdict1_valid  (verdict_valid[1]),
    .verdict1_data   (verdict_data[1]),
    .verdict1_ready  (verdict_ready[1]),
    .verdict2_valid  (verdict_valid[2]),
    .verdict2_data   (verdict_data[2]),
    .verdict2_ready  (verdict_ready[2]),
    .verdict3_valid  (verdict_valid[3]),
    .verdict3_data   (verdict_data[3]),
    .verdict3_ready  (verdict_ready[3]),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp)
  );

  // Check that every control output is known
  task automatic check_known(input string when);
    logic [10:0] controls;
    controls = {desc_ready, verdict_valid, ahb_hreadyout, ahb_hresp, test_phase0_out};
    if ($isunknown(controls)) begin
      $display("xprop: unknown control output %s: desc_ready=%b verdict_valid=%b hreadyout=%b hresp=%b phase0=%b",
               when, desc_ready, verdict_valid, ahb_hreadyout, ahb_hresp, test_phase0_out);
      errors++;
    end
  endtask

  // Count rising edges of the forwarded phase
  int phase_edges = 0;
  realtime last_edge = 0;
  realtime phase_period = 0;

  always @(posedge test_phase0_out) begin
    if (test_mode) begin
      if (phase_edges > 0) begin
        phase_period = $realtime - last_edge;
      end
      last_edge = $realtime;
      phase_edges++;
    end
  end

  initial begin
    $display("xprop: holding both resets for 20 core cycles");
    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    check_known("after reset release");
    repeat (400) @(posedge core_clk);
    check_known("after initialization");

    $display("xprop: entering test mode");
    @(negedge test_clk);
    test_mode = 1'b1;
    repeat (2) @(posedge test_clk);
    check_known("right after test-mode entry");
    repeat (40) @(posedge test_clk);
    check_known("in test mode");
    if (phase_edges < 8) begin
      $display("xprop: phase 0 rose %0d times in 40 test clocks, expected 10", phase_edges);
      errors++;
    end
    if (phase_period < 9.99 || phase_period > 10.01) begin
      $display("xprop: phase 0 period %0.3f ns, expected 10 ns", phase_period);
      errors++;
    end

    $display("xprop: leaving test mode");
    @(negedge test_clk);
    test_mode = 1'b0;
    repeat (20) @(posedge core_clk);
    check_known("after test-mode exit");

    if (errors == 0) begin
      $display("xprop: 1 passed, 0 failed");
    end else begin
      $error("xprop: 0 passed, 1 failed (%0d findings)", errors);
    end
    $finish;
  end

endmodule
