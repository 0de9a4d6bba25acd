// Partition scan shift testbench

`timescale 1ns / 1ps

module ure_partition_scan_tb;

  localparam int CHAINS = 8;
  localparam int LIMIT = 20000;

  logic clk;
  logic scan_en;
  logic run;
  logic strobe;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  int   length [CHAINS];
  logic inverted [CHAINS];
  int   compared [CHAINS];
  int   errors [CHAINS];
  logic [CHAINS-1:0] done;

  // Partition netlist with its functional inputs held low
  ure_partition dut (
    .clk             (clk),
    .rst_n           (1'b0),
    .desc_valid      (1'b0),
    .desc_data       (64'd0),
    .desc_ready      (),
    .verdict_valid   (),
    .verdict_data    (),
    .verdict_ready   (1'b0),
    .slreq_valid     (),
    .slreq_slice     (),
    .slreq_length    (),
    .slreq_slot      (),
    .slreq_credit    (1'b0),
    .slrsp_valid     (4'd0),
    .slrsp_slot      (16'd0),
    .slrsp_forward   (4'd0),
    .slrsp_over      (4'd0),
    .mnt_valid       (1'b0),
    .mnt_op          (2'd0),
    .mnt_level       (2'd0),
    .mnt_index       (9'd0),
    .mnt_threshold   (48'd0),
    .mnt_rvalid      (),
    .mnt_rdata       (),
    .mnt_done        (),
    .mnt_filter_hold (1'b0),
    .mnt_init_done   (),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Shift phase at 100 MHz
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Apply and strobe scan data at the falling edge, half a period from the rising one
  assign strobe = ~clk;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    ure_scan_chain_check u_check (
      .strobe   (strobe),
      .run      (run),
      .chain    (chain),
      .length   (length[chain]),
      .inverted (inverted[chain]),
      .scan_out (scan_out[chain]),
      .scan_in  (scan_in[chain]),
      .compared (compared[chain]),
      .errors   (errors[chain]),
      .done     (done[chain])
    );
  end

  // Read the traced chains
  initial begin
    string path;
    int file;
    int port;
    int chain_length;
    int chain_inverted;
    int count;
    run = 1'b0;
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      inverted[chain] = 1'b0;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan: FAIL: no +chains=FILE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan: FAIL: cannot read %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d", port, chain_length, chain_inverted) == 3) begin
      if (port >= 0 && port < CHAINS) begin
        length[port] = chain_length;
        inverted[port] = chain_inverted[0];
      end
    end
    $fclose(file);
    count = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $display("scan: FAIL: chain %0d has no traced length", chain);
        $finish;
      end
      count += length[chain];
    end
    $display("scan: %0d chains, %0d flops, shifting with scan_en high", CHAINS, count);

    // Shift from the next falling edge
    @(posedge clk);
    run = 1'b1;
    while (!(&done)) begin
      @(posedge clk);
      if ($time > LIMIT * 10) begin
        $display("scan: FAIL: time-out after %0d shifts", LIMIT);
        $finish;
      end
    end
    @(negedge clk);

    // Report each chain
    count = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d: %0d flops, %s, %0d bits compared, %0d errors, %s", chain, length[chain],
               inverted[chain] ? "inverting" : "non-inverting", compared[chain], errors[chain],
               (errors[chain] == 0 && compared[chain] > 0) ? "pass" : "FAIL");
      if (errors[chain] == 0 && compared[chain] > 0) begin
        count++;
      end
    end
    $display("scan: partition: %0d passed, %0d failed", count, CHAINS - count);
    $finish;
  end

endmodule
