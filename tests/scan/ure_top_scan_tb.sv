// Whole-block scan shift testbench

`timescale 1ns / 1ps

module ure_top_scan_tb;

  localparam int CHAINS = 40;
  localparam int DOMAINS = 4;
  localparam int LIMIT = 20000;

  logic test_clk;
  logic test_mode;
  logic scan_en;
  logic run;
  logic strobe;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic test_phase0_out;
  int   length [CHAINS];
  logic inverted [CHAINS];
  int   compared [CHAINS];
  int   errors [CHAINS];
  logic [CHAINS-1:0] done;
  int   edges;
  int   entry_rises [DOMAINS];
  int   rises [DOMAINS];
  int   misplaced [DOMAINS];
  int   phase0_out_rises;
  int   phase0_out_misplaced;

  // Block netlist in shift mode, functional clocks stopped
  ure_top dut (
    .core_clk        (1'b0),
    .fabric_clk      (1'b0),
    .test_clk        (test_clk),
    .core_rst_n      (1'b0),
    .fabric_rst_n    (1'b0),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .test_phase0_out (test_phase0_out),
    .desc0_valid     (1'b0),
    .desc0_data      (64'd0),
    .desc0_ready     (),
    .desc1_valid     (1'b0),
    .desc1_data      (64'd0),
    .desc1_ready     (),
    .desc2_valid     (1'b0),
    .desc2_data      (64'd0),
    .desc2_ready     (),
    .desc3_valid     (1'b0),
    .desc3_data      (64'd0),
    .desc3_ready     (),
    .verdict0_valid  (),
    .verdict0_data   (),
    .verdict0_ready  (1'b0),
    .verdict1_valid  (),
    .verdict1_data   (),
    .verdict1_ready  (1'b0),
    .verdict2_valid  (),
    .verdict2_data   (),
    .verdict2_ready  (1'b0),
    .verdict3_valid  (),
    .verdict3_data   (),
    .verdict3_ready  (1'b0),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (17'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd0),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hrdata      (),
    .ahb_hreadyout   (),
    .ahb_hresp       ()
  );

  // Test clock at 400 MHz
  initial begin
    test_clk = 1'b0;
    forever #1.25 test_clk = ~test_clk;
  end

  // Count test clock edges from test-mode entry
  always @(posedge test_clk) begin
    if (test_mode) begin
      edges = edges + 1;
    end
  end

  // Check that phase k clocks its domain at edges 4m + k + 1 after entry
  // A rise at entry itself is counted apart.
  task automatic note_rise(input int domain);
    if (!test_mode) begin
      return;
    end
    if (edges == 0) begin
      entry_rises[domain]++;
    end else begin
      rises[domain]++;
      if ((edges - 1) % DOMAINS != domain) begin
        if (misplaced[domain] < 4) begin
          $display("scan: domain %0d clock rose at test clock edge %0d after entry", domain, edges);
        end
        misplaced[domain]++;
      end
    end
  endtask

  always @(posedge dut.u_part0.clk) note_rise(0);
  always @(posedge dut.u_part1.clk) note_rise(1);
  always @(posedge dut.u_part2.clk) note_rise(2);
  always @(posedge dut.u_part3.clk) note_rise(3);

  // Phase 0 at the tester pin
  always @(posedge test_phase0_out) begin
    if (test_mode && edges > 0) begin
      phase0_out_rises++;
      if ((edges - 1) % DOMAINS != 0) begin
        phase0_out_misplaced++;
      end
    end
  end

  // Strobe once per phase period, at the falling test clock edge ahead of phase 0
  always @(negedge test_clk) begin
    strobe <= test_mode && (edges % DOMAINS == 0);
  end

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

  initial begin
    string path;
    int file;
    int port;
    int chain_length;
    int chain_inverted;
    int count;
    int faults;
    run = 1'b0;
    strobe = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    edges = 0;
    phase0_out_rises = 0;
    phase0_out_misplaced = 0;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      entry_rises[domain] = 0;
      rises[domain] = 0;
      misplaced[domain] = 0;
    end

    // Read the traced chains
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
    $display("scan: %0d chains, %0d flops", CHAINS, count);

    // Run the test clock in functional mode so that the divider clears
    repeat (8) @(negedge test_clk);

    // Enter shift mode at a falling edge
    $display("scan: test_mode and scan_en raised at %0t ps", $time);
    test_mode = 1'b1;
    scan_en = 1'b1;
    run = 1'b1;
    while (!(&done)) begin
      @(posedge test_clk);
      if (edges > LIMIT * DOMAINS) begin
        $display("scan: FAIL: time-out after %0d phase periods", LIMIT);
        $finish;
      end
    end
    @(negedge test_clk);

    // Report the phases
    faults = 0;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      $display("scan: domain %0d: %0d rises after entry, %0d off phase %0d, %0d at entry itself", domain,
               rises[domain], misplaced[domain], domain, entry_rises[domain]);
      if (misplaced[domain] != 0 || rises[domain] < edges / DOMAINS) begin
        faults++;
      end
    end
    $display("scan: test_phase0_out: %0d rises, %0d off phase 0", phase0_out_rises, phase0_out_misplaced);
    if (phase0_out_misplaced != 0 || phase0_out_rises < edges / DOMAINS) begin
      faults++;
    end
    $display("scan: phases: %s", faults == 0 ? "pass" : "FAIL");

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
    $display("scan: block: %0d passed, %0d failed, phases %s", count, CHAINS - count, faults == 0 ? "pass" : "FAIL");
    $finish;
  end

endmodule
