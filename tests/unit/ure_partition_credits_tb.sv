// Partition slice credits at WINDOW = 8

`timescale 1ns/1ps

module ure_partition_credits_tb;

  localparam int WINDOW = 8;
  localparam int FILL_CYCLES = 100;
  localparam int MEASURE_CYCLES = 2000;
  localparam int DRAIN_LIMIT = 2000;
  localparam int ROUND_TRIP_FREE = 13;

  // Lost grants per request in each phase, one lost grant first
  localparam int PHASES = 4;
  localparam int PHASE_LOST [PHASES] = '{1, 0, 2, 3};

  typedef struct {
    logic [12:0] tag;
    logic [9:0]  slice;
    logic [15:0] length;
    longint      accept_cycle;
  } descriptor_t;

  typedef struct {
    longint     edge_number;
    logic [1:0] bank;
    logic [3:0] slot;
  } event_t;

  logic clk = 0;
  logic rst_n = 0;

  logic        desc_valid = 0;
  logic [63:0] desc_data = '0;
  logic        desc_ready;
  logic        verdict_valid;
  logic [31:0] verdict_data;
  logic        verdict_ready = 1;
  logic        slreq_valid;
  logic [9:0]  slreq_slice;
  logic [15:0] slreq_length;
  logic [3:0]  slreq_slot;
  logic        slreq_credit = 0;
  logic [3:0]  slrsp_valid = '0;
  logic [15:0] slrsp_slot = '0;
  logic [3:0]  slrsp_forward = '0;
  logic [3:0]  slrsp_over = '0;
  logic        mnt_rvalid;
  logic [31:0] mnt_rdata;
  logic        mnt_done;
  logic        mnt_init_done;
  logic [7:0]  scan_out;

  ure_partition #(
    .WINDOW (WINDOW)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .desc_ready      (desc_ready),
    .verdict_valid   (verdict_valid),
    .verdict_data    (verdict_data),
    .verdict_ready   (verdict_ready),
    .slreq_valid     (slreq_valid),
    .slreq_slice     (slreq_slice),
    .slreq_length    (slreq_length),
    .slreq_slot      (slreq_slot),
    .slreq_credit    (slreq_credit),
    .slrsp_valid     (slrsp_valid),
    .slrsp_slot      (slrsp_slot),
    .slrsp_forward   (slrsp_forward),
    .slrsp_over      (slrsp_over),
    .mnt_valid       (1'b0),
    .mnt_op          (2'd0),
    .mnt_level       (2'd0),
    .mnt_index       (9'd0),
    .mnt_threshold   (48'd0),
    .mnt_rvalid      (mnt_rvalid),
    .mnt_rdata       (mnt_rdata),
    .mnt_done        (mnt_done),
    .mnt_filter_hold (1'b0),
    .mnt_init_done   (mnt_init_done),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  initial forever #0.5 clk = ~clk;

  // Bench state
  longint edge_number = 0;
  logic slot_odd = 0;
  logic pin_ready = 0;
  bit offering = 0;
  int lost = 0;
  int errors = 0;
  longint accepted = 0;
  logic [12:0] next_tag = '0;
  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;
  descriptor_t awaiting_request [$];
  descriptor_t awaiting_verdict [$];
  bit slot_busy [16];
  event_t grants [$];
  event_t responses [$];
  int round_trip_shortest;
  int round_trip_longest;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("credits: ERROR edge %0d: %s", edge_number, message);
  endfunction

  // Top's parity register, cleared in reset like the partition's
  always @(posedge clk)
    slot_odd <= rst_n ? !slot_odd : 1'b0;

  // Descriptor link of the top
  // The strip copies desc_ready at the even edge after the pulse, and the
  // pin transfer at the odd edge after that is presented to the partition
  // until the next edge. Ready is held low until the SRAMs are initialized,
  // so any earlier pulse lapses.
  always @(posedge clk) begin
    edge_number <= edge_number + 1;
    if (!rst_n) begin
      pin_ready <= 1'b0;
      desc_valid <= 1'b0;
    end else begin
      pin_ready <= desc_ready && mnt_init_done;
      if (pin_ready && offering) begin
        descriptor_t item;
        item.tag = next_tag;
        item.slice = 10'(random32());
        item.length = 16'(random32() % 1501);
        item.accept_cycle = edge_number;
        next_tag <= next_tag + 13'd1;
        desc_valid <= 1'b1;
        desc_data <= {item.tag, 9'(random32()), 8'(random32()), 8'(random32()), item.slice, item.length};
        awaiting_request.push_back(item);
        accepted++;
      end else begin
        desc_valid <= 1'b0;
      end
    end
  end

  // Check the parity of every pulse
  always @(posedge clk) begin
    if (rst_n && mnt_init_done) begin
      if (desc_ready && slot_odd)
        fail("desc_ready high before an odd edge, so it was raised at an even one");
      if (verdict_valid && !slot_odd)
        fail("verdict_valid raised at an odd edge");
      if (slreq_valid && !slot_odd)
        fail("slreq_valid raised at an odd edge");
    end
  end

  // Crossbar and bank of the top
  // A request registered at even edge R is granted at R + 1 + 2 * lost, the
  // credit is high for the cycle after the grant and the bank's response is
  // registered three edges after the grant. All requests lose the same number
  // of grants, so no two grants or responses fall on one edge.
  always @(posedge clk) begin
    logic credit;
    logic [3:0] valid;
    logic [15:0] slot;
    credit = 1'b0;
    valid = '0;
    slot = '0;

    if (rst_n && slreq_valid) begin
      event_t grant;
      if (awaiting_request.size() == 0) begin
        fail($sformatf("slice request for slice %0d with no descriptor waiting for one", slreq_slice));
      end else begin
        descriptor_t item;
        item = awaiting_request.pop_front();
        if (slreq_slice != item.slice || slreq_length != item.length)
          fail($sformatf("slice request for slice %0d length %0d, expected slice %0d length %0d (tag %0d)",
                         slreq_slice, slreq_length, item.slice, item.length, item.tag));
        if (int'(slreq_slot) >= WINDOW || slot_busy[slreq_slot])
          fail($sformatf("slice request with slot %0d, which is out of range or already waiting", slreq_slot));
        else
          slot_busy[slreq_slot] = 1;
        awaiting_verdict.push_back(item);
      end
      grant.edge_number = edge_number + 2 * lost;
      grant.bank = slreq_slice[1:0];
      grant.slot = slreq_slot;
      grants.push_back(grant);
    end

    while (grants.size() > 0 && grants[0].edge_number == edge_number) begin
      event_t response;
      response = grants.pop_front();
      if (credit)
        fail("two grants at one edge");
      credit = 1'b1;
      response.edge_number = edge_number + 3;
      responses.push_back(response);
    end

    while (responses.size() > 0 && responses[0].edge_number == edge_number) begin
      event_t response;
      response = responses.pop_front();
      if (valid[response.bank])
        fail($sformatf("two responses on lane %0d at one edge", response.bank));
      valid[response.bank] = 1'b1;
      slot[4 * response.bank +: 4] = response.slot;
      slot_busy[response.slot] = 0;
    end

    slreq_credit <= credit;
    slrsp_valid <= valid;
    slrsp_slot <= slot;
    slrsp_forward <= valid;
    slrsp_over <= '0;
  end

  // Verdict link
  // The partition registers its verdict at edge 12 of the pipeline, so the
  // verdict is first valid at the pin two edges later.
  always @(posedge clk) begin
    if (rst_n && verdict_valid) begin
      if (awaiting_verdict.size() == 0) begin
        fail($sformatf("verdict 0x%h with no descriptor outstanding", verdict_data));
      end else begin
        descriptor_t item;
        int round_trip;
        item = awaiting_verdict.pop_front();
        if (verdict_data[15:3] != item.tag || verdict_data[31:16] != item.length)
          fail($sformatf("verdict tag %0d length %0d, expected tag %0d length %0d", verdict_data[15:3],
                         verdict_data[31:16], item.tag, item.length));
        if (verdict_data[2:0] != 3'b001)
          fail($sformatf("verdict bits 2:0 = %b for tag %0d, expected forwarded", verdict_data[2:0], item.tag));
        round_trip = int'(edge_number + 1 - item.accept_cycle);
        if (round_trip < round_trip_shortest)
          round_trip_shortest = round_trip;
        if (round_trip > round_trip_longest)
          round_trip_longest = round_trip;
      end
    end
  end

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Run one phase and judge its rate
  task automatic run_phase(int lost_grants, output bit passed);
    longint start_count;
    int carried;
    int waited;
    real expected;
    real rate;
    int bound;
    int errors_before;
    string label;

    errors_before = errors;
    lost = lost_grants;
    round_trip_shortest = 1000;
    round_trip_longest = 0;
    label = lost_grants == 1 ? "1 lost grant per request" : $sformatf("%0d lost grants per request", lost_grants);
    $display("credits: %s, offering a descriptor at every ready", label);

    offering = 1;
    wait_cycles(FILL_CYCLES);
    start_count = accepted;
    wait_cycles(MEASURE_CYCLES);
    carried = int'(accepted - start_count);
    offering = 0;

    // drain before the next phase changes the grant delay
    waited = 0;
    while ((awaiting_verdict.size() > 0 || awaiting_request.size() > 0 || grants.size() > 0 || responses.size() > 0)
           && waited < DRAIN_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(20);
    if (awaiting_verdict.size() > 0 || awaiting_request.size() > 0)
      fail($sformatf("%0d descriptors without a request and %0d without a verdict %0d cycles after intake stopped",
                     awaiting_request.size(), awaiting_verdict.size(), DRAIN_LIMIT));

    // bound the rate by min(W / (14 + 2k), 0.5), less one descriptor for the window's edges
    expected = real'(WINDOW) / real'(14 + 2 * lost_grants);
    if (expected > 0.5)
      expected = 0.5;
    bound = int'($floor(expected * MEASURE_CYCLES)) - 1;
    rate = real'(carried) / MEASURE_CYCLES;
    $display("credits: %s, %0d descriptors in %0d cycles (%0.4f per cycle), at least %0d (%0.4f) expected, round trip %0d to %0d cycles",
             label, carried, MEASURE_CYCLES, rate, bound, expected, round_trip_shortest, round_trip_longest);
    if (carried < bound)
      fail($sformatf("%s: %0.4f descriptors per cycle, below %0.4f", label, rate, expected));

    // expect two cycles of round trip for each lost grant and nothing more
    if (round_trip_shortest != ROUND_TRIP_FREE + 2 * lost_grants || round_trip_longest != ROUND_TRIP_FREE + 2 * lost_grants)
      fail($sformatf("%s: round trip %0d to %0d cycles, expected %0d", label, round_trip_shortest, round_trip_longest,
                     ROUND_TRIP_FREE + 2 * lost_grants));
    passed = errors == errors_before;
    $display("credits: %s: %s", label, passed ? "PASS" : "FAIL");
  endtask

  // Watchdog
  initial begin
    #1000000;
    $display("credits: ERROR watchdog: the bench did not finish within 1,000,000 cycles");
    $display("credits: 0 passed, %0d failed", PHASES);
    $fatal(1, "watchdog");
  end

  initial begin
    int passed;
    int failed;
    int waited;
    bit phase_passed;

    // reset and initialization
    $display("credits: partition at WINDOW = %0d, reset and initialization", WINDOW);
    rst_n = 0;
    wait_cycles(10);
    @(negedge clk);
    rst_n = 1;
    waited = 0;
    while (mnt_init_done !== 1'b1 && waited < 1000) begin
      wait_cycles(1);
      waited++;
    end
    if (mnt_init_done !== 1'b1) begin
      $display("credits: ERROR mnt_init_done not raised within 1000 cycles of the reset");
      $display("credits: 0 passed, %0d failed", PHASES);
      $fatal(1, "no initialization");
    end
    $display("credits: initialized after %0d cycles", waited);
    wait_cycles(10);

    passed = 0;
    failed = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      run_phase(PHASE_LOST[phase], phase_passed);
      if (phase_passed)
        passed++;
      else
        failed++;
    end

    $display("credits: %0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1, "partition credit bench failed");
    $finish;
  end

endmodule
