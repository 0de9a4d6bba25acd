// Capture testbench of the slave's multiplexed flops

`timescale 1ns / 1ps

module ure_top_capture_tb;

  localparam int CHAINS = 40;
  localparam int FIRST = 32;
  localparam int OWN = 8;
  localparam int DOMAINS = 4;
  localparam int MAX_LENGTH = 1024;
  localparam int TARGETS = 3;
  localparam int PATTERNS = 4;

  // Flops under test and their values in each pattern
  // Pattern 0 loads reset_hold with 1, so the slave is in reset and its next
  // ready and response are 1 and 0 whatever its state. The others load
  // reset_hold with 0 and set the state: IDLE with the bus idle (ready 1,
  // response 0), IDLE with an address phase (ready 0, response 0), and WAIT
  // with the core unavailable (response 1, ready kept). The reset pin is low
  // through patterns 1 and 3, which must not set or clear any of the three
  // in test mode.
  localparam string TARGET_NAME [TARGETS] = '{
    "u_ahb_slave.reset_hold$_DFF_PP1_",
    "u_ahb_slave.ready$_DFF_PP1_",
    "u_ahb_slave.hresp$_DFF_PP0_"
  };
  localparam logic RESET_VALUE [TARGETS] = '{1'b1, 1'b1, 1'b0};
  localparam logic PIN_RESET_N [PATTERNS] = '{1'b1, 1'b0, 1'b1, 1'b0};
  localparam logic BACKGROUND [PATTERNS] = '{1'b0, 1'b1, 1'b0, 1'b0};
  localparam logic ADDRESS_PHASE [PATTERNS] = '{1'b0, 1'b0, 1'b1, 1'b0};
  localparam logic [2:0] STATE [PATTERNS] = '{3'd0, 3'd0, 3'd0, 3'd3};
  localparam logic LOADED [PATTERNS][TARGETS] = '{
    '{1'b1, 1'b0, 1'b1}, '{1'b0, 1'b0, 1'b1}, '{1'b0, 1'b1, 1'b1}, '{1'b0, 1'b0, 1'b0}
  };
  localparam logic EXPECTED [PATTERNS][TARGETS] = '{
    '{1'b0, 1'b1, 1'b0}, '{1'b1, 1'b1, 1'b0}, '{1'b0, 1'b0, 1'b0}, '{1'b1, 1'b0, 1'b1}
  };
  localparam string STATE_PREFIX = "u_ahb_slave.state[";

  logic test_clk;
  logic test_mode;
  logic scan_en;
  logic fabric_rst_n;
  logic ahb_hsel;
  logic [1:0] ahb_htrans;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  int   edges;

  // Probes of each flop and its multiplexer, in TARGET_NAME order
  logic [TARGETS-1:0] probe_functional;
  logic [TARGETS-1:0] probe_scan;
  logic [TARGETS-1:0] probe_enable;
  logic [TARGETS-1:0] probe_data;
  logic [TARGETS-1:0] probe_state_n;
  `include "capture_probes.svh"

  // Chain map from the trace
  int   length [OWN];
  logic inverted [OWN];
  logic inversions [OWN][MAX_LENGTH];
  logic held [OWN][MAX_LENGTH];
  int   state_bit [OWN][MAX_LENGTH];
  logic value [OWN][MAX_LENGTH];
  int   target_chain [TARGETS];
  int   target_position [TARGETS];
  int   longest;

  // Results
  int   failures [TARGETS];
  int   telling [TARGETS];

  // Block netlist with the functional clocks stopped and the bus idle
  ure_top dut (
    .core_clk        (1'b0),
    .fabric_clk      (1'b0),
    .test_clk        (test_clk),
    .core_rst_n      (1'b1),
    .fabric_rst_n    (fabric_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .test_phase0_out (),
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
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (17'd0),
    .ahb_htrans      (ahb_htrans),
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

  always @(posedge test_clk) begin
    if (test_mode) begin
      edges = edges + 1;
    end
  end

  // Bound the run
  initial begin
    #200us;
    $display("capture: FAIL: time-out");
    $finish;
  end

  // Wait for the falling test clock edge after phase 3
  // This is the only point at which scan_en may change, and scan_out then
  // holds what the last phase 0 edge shifted.
  task automatic next_strobe();
    do begin
      @(negedge test_clk);
    end while (edges % DOMAINS != 0);
  endtask

  // Read the chains and the map of their flops
  task automatic read_map(input string chains_path, input string map_path);
    int file;
    int port;
    int chain_length;
    int chain_inverted;
    int position;
    int flop_inversions;
    string name;
    string prefix;
    for (int chain = 0; chain < OWN; chain++) begin
      length[chain] = -1;
      for (int index = 0; index < MAX_LENGTH; index++) begin
        inversions[chain][index] = 1'bx;
        held[chain][index] = 1'b0;
        state_bit[chain][index] = -1;
      end
    end
    for (int target = 0; target < TARGETS; target++) begin
      target_chain[target] = -1;
      target_position[target] = -1;
    end

    file = $fopen(chains_path, "r");
    if (file == 0) begin
      $display("capture: FAIL: cannot read %s", chains_path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d", port, chain_length, chain_inverted) == 3) begin
      if (port >= FIRST && port < FIRST + OWN) begin
        length[port - FIRST] = chain_length;
        inverted[port - FIRST] = chain_inverted[0];
      end
    end
    $fclose(file);

    prefix = STATE_PREFIX;
    file = $fopen(map_path, "r");
    if (file == 0) begin
      $display("capture: FAIL: cannot read %s", map_path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d %s", port, position, flop_inversions, name) == 4) begin
      if (port < FIRST || port >= FIRST + OWN || position < 0 || position >= MAX_LENGTH) begin
        $display("capture: FAIL: map line out of range: %0d %0d %s", port, position, name);
        $finish;
      end
      inversions[port - FIRST][position] = flop_inversions[0];
      for (int target = 0; target < TARGETS; target++) begin
        if (name == TARGET_NAME[target]) begin
          target_chain[target] = port - FIRST;
          target_position[target] = position;
          held[port - FIRST][position] = 1'b1;
        end
      end
      if (name.len() > prefix.len() && name.substr(0, prefix.len() - 1) == prefix) begin
        held[port - FIRST][position] = 1'b1;
        state_bit[port - FIRST][position] = name.substr(prefix.len(), name.len() - 1).atoi();
      end
    end
    $fclose(file);

    // Check the map against the chains and the probes
    longest = 0;
    for (int chain = 0; chain < OWN; chain++) begin
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("capture: FAIL: chain %0d has no usable traced length", FIRST + chain);
        $finish;
      end
      for (int index = 0; index < length[chain]; index++) begin
        if (inversions[chain][index] === 1'bx) begin
          $display("capture: FAIL: chain %0d has no flop at position %0d in the map", FIRST + chain, index);
          $finish;
        end
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    for (int target = 0; target < TARGETS; target++) begin
      if (target_chain[target] < 0) begin
        $display("capture: FAIL: %s is not in the map", TARGET_NAME[target]);
        $finish;
      end
      if (PROBE_NAME[target] != TARGET_NAME[target]) begin
        $display("capture: FAIL: probe %0d is of %s, not %s", target, PROBE_NAME[target], TARGET_NAME[target]);
        $finish;
      end
      $display("capture: %s is flop %0d of %0d on chain %0d", TARGET_NAME[target], target_position[target],
               length[target_chain[target]], FIRST + target_chain[target]);
    end
  endtask

  // Choose every flop's load for one pattern
  // The flop ahead of each target is loaded so that the target's scan input
  // differs from its expected capture, and a multiplexer stuck on the scan
  // input is seen.
  task automatic plan_pattern(input int pattern, output logic capture_in [OWN]);
    for (int chain = 0; chain < OWN; chain++) begin
      capture_in[chain] = 1'b0;
      for (int index = 0; index < length[chain]; index++) begin
        value[chain][index] = state_bit[chain][index] >= 0 ? STATE[pattern][state_bit[chain][index]]
                              : BACKGROUND[pattern];
      end
    end
    for (int target = 0; target < TARGETS; target++) begin
      value[target_chain[target]][target_position[target]] = LOADED[pattern][target];
    end
    for (int target = 0; target < TARGETS; target++) begin
      int chain;
      int position;
      chain = target_chain[target];
      position = target_position[target];
      if (position == 0) begin
        capture_in[chain] = ~EXPECTED[pattern][target] ^ inversions[chain][0];
      end else if (!held[chain][position - 1]) begin
        value[chain][position - 1] = ~EXPECTED[pattern][target] ^ inversions[chain][position]
                                     ^ inversions[chain][position - 1];
      end
    end
  endtask

  // Run one pattern: load, capture, unload
  task automatic run_pattern(input int pattern);
    logic capture_in [OWN];
    logic loaded [TARGETS];
    logic functional [TARGETS];
    logic data [TARGETS];
    logic scan [TARGETS];
    logic captured [TARGETS];
    logic unloaded [TARGETS];
    logic expected_out;
    int   unload_at [TARGETS];

    plan_pattern(pattern, capture_in);

    // Load with scan_en high
    next_strobe();
    fabric_rst_n = PIN_RESET_N[pattern];
    ahb_hsel = ADDRESS_PHASE[pattern];
    ahb_htrans = ADDRESS_PHASE[pattern] ? 2'b10 : 2'b00;
    for (int shift = 0; shift < longest; shift++) begin
      if (shift > 0) begin
        next_strobe();
      end
      scan_en = 1'b1;
      for (int chain = 0; chain < OWN; chain++) begin
        int position;
        position = longest - 1 - shift;
        scan_in[FIRST + chain] = position < length[chain]
                                 ? value[chain][position] ^ inversions[chain][position] : 1'b0;
      end
    end
    $display("capture: pattern %0d: loaded in %0d shifts, reset pin %b, slave state %0d, address phase %b", pattern,
             longest, fabric_rst_n, STATE[pattern], ADDRESS_PHASE[pattern]);

    // Lower scan_en for one capture pulse
    next_strobe();
    for (int target = 0; target < TARGETS; target++) begin
      loaded[target] = ~probe_state_n[target];
    end
    scan_en = 1'b0;
    for (int chain = 0; chain < OWN; chain++) begin
      scan_in[FIRST + chain] = capture_in[chain];
    end
    #0.5;
    for (int target = 0; target < TARGETS; target++) begin
      functional[target] = probe_functional[target];
      data[target] = probe_data[target];
      scan[target] = probe_scan[target];
      if (probe_enable[target] !== 1'b0) begin
        $display("capture: pattern %0d: %s: scan enable at the multiplexer is %b in capture", pattern,
                 TARGET_NAME[target], probe_enable[target]);
        failures[target]++;
      end
    end

    // Raise scan_en after the four phases and unload
    next_strobe();
    scan_en = 1'b1;
    for (int target = 0; target < TARGETS; target++) begin
      captured[target] = ~probe_state_n[target];
      unload_at[target] = length[target_chain[target]] - 1 - target_position[target];
      unloaded[target] = 1'bx;
    end
    for (int chain = 0; chain < OWN; chain++) begin
      scan_in[FIRST + chain] = 1'b0;
    end
    for (int shift = 0; shift < longest; shift++) begin
      if (shift > 0) begin
        next_strobe();
      end
      for (int target = 0; target < TARGETS; target++) begin
        if (shift == unload_at[target]) begin
          unloaded[target] = scan_out[FIRST + target_chain[target]];
        end
      end
    end

    // Judge each flop
    for (int target = 0; target < TARGETS; target++) begin
      int   chain;
      int   position;
      logic fine;
      chain = target_chain[target];
      position = target_position[target];
      expected_out = EXPECTED[pattern][target] ^ inversions[chain][position] ^ inverted[chain];
      fine = loaded[target] === LOADED[pattern][target] && functional[target] === EXPECTED[pattern][target]
             && data[target] === functional[target] && captured[target] === EXPECTED[pattern][target]
             && unloaded[target] === expected_out;
      if (!fine) begin
        failures[target]++;
      end
      if (LOADED[pattern][target] !== EXPECTED[pattern][target] && scan[target] !== EXPECTED[pattern][target]) begin
        telling[target]++;
      end
      $display("capture: pattern %0d: %s: chain %0d flop %0d: loaded %b (want %b), D %b, functional %b (want %b), scan input %b, captured %b, scan_out[%0d] after %0d shifts %b (want %b): %s",
               pattern, TARGET_NAME[target], FIRST + chain, position, loaded[target], LOADED[pattern][target],
               data[target], functional[target], EXPECTED[pattern][target], scan[target], captured[target],
               FIRST + chain, unload_at[target], unloaded[target], expected_out, fine ? "pass" : "FAIL");
    end
  endtask

  initial begin
    string chains_path;
    string map_path;
    int passed;
    edges = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    fabric_rst_n = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    scan_in = '0;
    for (int target = 0; target < TARGETS; target++) begin
      failures[target] = 0;
      telling[target] = 0;
    end
    if (!$value$plusargs("chains=%s", chains_path) || !$value$plusargs("map=%s", map_path)) begin
      $display("capture: FAIL: no +chains=FILE or +map=FILE");
      $finish;
    end
    read_map(chains_path, map_path);

    // Pulse the reset pin in functional mode
    // Each flop must take its reset value from the pin alone.
    repeat (2) @(negedge test_clk);
    fabric_rst_n = 1'b0;
    repeat (2) @(negedge test_clk);
    for (int target = 0; target < TARGETS; target++) begin
      logic state;
      state = ~probe_state_n[target];
      $display("capture: reset pin: %s holds %b (want %b): %s", TARGET_NAME[target], state,
               RESET_VALUE[target], state === RESET_VALUE[target] ? "pass" : "FAIL");
      if (state !== RESET_VALUE[target]) begin
        failures[target]++;
      end
    end
    fabric_rst_n = 1'b1;

    // Let the divider clear, then enter test mode at a falling edge
    repeat (8) @(negedge test_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    $display("capture: test mode entered at %0t ps", $time);

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      run_pattern(pattern);
    end

    // A flop passes when every pattern passed and one of them told its
    // functional input from both its loaded value and its scan input
    passed = 0;
    for (int target = 0; target < TARGETS; target++) begin
      if (failures[target] == 0 && telling[target] > 0) begin
        passed++;
      end else if (failures[target] == 0) begin
        $display("capture: %s: no pattern told its functional input from its load and scan input: FAIL",
                 TARGET_NAME[target]);
      end
      $display("capture: %s: %s", TARGET_NAME[target],
               (failures[target] == 0 && telling[target] > 0) ? "pass" : "FAIL");
    end
    $display("capture: %0d flops passed, %0d failed", passed, TARGETS - passed);
    $finish;
  end

endmodule
