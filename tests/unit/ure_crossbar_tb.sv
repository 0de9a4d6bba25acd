// Slice request crossbar ahead of a slice write

`timescale 1ns/1ps

module ure_crossbar_tb;

  localparam int PARTITIONS = 4;
  localparam int BANKS = 4;
  localparam int CREDITS = 12;
  localparam int WAIT_LIMIT = 96;
  localparam int AFTER_MARK = 8;
  localparam int HELD_AHEAD = 3;
  localparam int STEP_LIMIT = 400;

  typedef struct {
    logic [9:0]  slice;
    logic [15:0] length;
    logic [3:0]  slot;
    bit          marked;
    longint      arrival;
  } request_t;

  typedef enum {
    CONTROL_IDLE,
    CONTROL_ARMED,
    CONTROL_QUEUE_WAIT,
    CONTROL_BANK,
    CONTROL_DONE
  } control_t;

  logic clk = 0;
  logic rst_n = 0;
  logic slot_odd = 0;

  logic [3:0]       request_valid = '0;
  logic [3:0][9:0]  request_slice = '0;
  logic [3:0][15:0] request_length = '0;
  logic [3:0][3:0]  request_slot = '0;
  logic [3:0]       request_credit;
  logic [3:0]       held_banks = '0;
  logic [3:0]       write_request = '0;
  logic [3:0]       maintenance_request;
  logic [7:0]       maintenance_index = '0;
  logic             maintenance_mark = 0;
  logic [3:0]       bank_waiting;
  logic [3:0]       grant_valid;
  logic [3:0]       grant_maintenance;
  logic [3:0][1:0]  grant_partition;
  logic [3:0][7:0]  grant_index;
  logic [3:0][15:0] grant_length;
  logic [3:0][3:0]  grant_slot;

  assign maintenance_request = held_banks | write_request;

  ure_top_crossbar dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .slot_odd            (slot_odd),
    .request_valid       (request_valid),
    .request_slice       (request_slice),
    .request_length      (request_length),
    .request_slot        (request_slot),
    .request_credit      (request_credit),
    .maintenance_request (maintenance_request),
    .maintenance_index   (maintenance_index),
    .maintenance_mark    (maintenance_mark),
    .bank_waiting        (bank_waiting),
    .grant_valid         (grant_valid),
    .grant_maintenance   (grant_maintenance),
    .grant_partition     (grant_partition),
    .grant_index         (grant_index),
    .grant_length        (grant_length),
    .grant_slot          (grant_slot)
  );

  initial forever #0.5 clk = ~clk;

  // Bench state
  longint edge_number = 0;
  int errors = 0;
  int test_errors = 0;
  string test_name = "";
  bit trace = 0;

  // partitions
  request_t planned [PARTITIONS][$];
  bit streaming [PARTITIONS];
  bit [3:0] send_once = '0;
  bit [3:0] send_after_mark = '0;
  int credits [PARTITIONS];
  int sent [PARTITIONS];
  int granted [PARTITIONS];
  int granted_before [PARTITIONS];
  int returned [PARTITIONS];

  // crossbar model
  request_t waiting [PARTITIONS][BANKS][$];
  logic [1:0] last_granted [BANKS];
  longint last_grant_edge [BANKS];
  int last_grant_partition [BANKS];
  int marked_left [BANKS];
  int marked_previous [BANKS];
  int marked_before [BANKS];

  // maintenance controller
  control_t control = CONTROL_IDLE;
  int write_bank = 0;
  bit trigger_odd = 0;
  longint mark_edge = -1;
  bit mark_odd = 0;
  longint write_edge = -1;
  longint fall_edge [BANKS];
  bit late_reported [BANKS];
  bit waiting_reported [BANKS];
  int marked_at_mark [BANKS];
  int winner = -1;
  int loser = -1;
  bit case_reached = 0;
  longint loser_grant_edge = -1;

  function automatic void fail(string message);
    errors++;
    test_errors++;
    if (test_errors <= 10)
      $display("crossbar: ERROR %s edge %0d: %s", test_name, edge_number, message);
  endfunction

  function automatic request_t make_request(int partition, int bank, int number);
    request_t request;
    request.slice = {8'(partition * 64 + number), 2'(bank)};
    request.length = 16'(partition * 4096 + number + 1);
    request.slot = 4'(number % CREDITS);
    request.marked = 0;
    request.arrival = -1;
    return request;
  endfunction

  function automatic int held_requests(int partition);
    int count = 0;
    for (int bank = 0; bank < BANKS; bank++)
      count += waiting[partition][bank].size();
    return count;
  endfunction

  function automatic bit all_drained();
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (planned[partition].size() > 0 || held_requests(partition) > 0 || returned[partition] != sent[partition])
        return 0;
    end
    return 1;
  endfunction

  function automatic string trace_line(int bank);
    string parity;
    string grant;
    if (slot_odd)
      parity = "odd";
    else
      parity = "even";
    if (grant_valid[bank] !== 1'b1)
      grant = "none";
    else if (grant_maintenance[bank] === 1'b1)
      grant = "slice write";
    else
      grant = $sformatf("partition %0d", grant_partition[bank]);
    return $sformatf("crossbar: trace %s edge %0d (%s): request_valid %b, mark %b, bank %0d grant %s, bank_waiting %b, tagged queued %0d",
                     test_name, edge_number, parity, request_valid, maintenance_mark, bank,
                     grant, bank_waiting, marked_left[bank]);
  endfunction

  // Partitions, crossbar model and maintenance controller, one edge at a time.
  // Every value read here is the one sampled at this edge, and every drive
  // takes effect after it.
  always @(posedge clk) begin
    int credit_in [PARTITIONS];
    int granted_start [PARTITIONS];
    logic [3:0] valid_next;
    logic [3:0][9:0] slice_next;
    logic [3:0][15:0] length_next;
    logic [3:0][3:0] slot_next;
    bit triggered;
    int expected;
    int candidate;

    edge_number++;
    triggered = 0;

    if (rst_n !== 1'b1) begin
      slot_odd <= 1'b0;
      request_valid <= '0;
      maintenance_mark <= 1'b0;
      write_request <= '0;
      control = CONTROL_IDLE;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        credits[partition] = CREDITS;
        sent[partition] = 0;
        granted[partition] = 0;
        granted_before[partition] = 0;
        returned[partition] = 0;
        for (int bank = 0; bank < BANKS; bank++)
          waiting[partition][bank].delete();
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        last_granted[bank] = 2'd3;
        last_grant_edge[bank] = -1;
        last_grant_partition[bank] = -1;
        marked_left[bank] = 0;
        marked_previous[bank] = 0;
        marked_before[bank] = 0;
      end
    end else begin
      slot_odd <= !slot_odd;
      if (trace)
        $display("%s", trace_line(write_bank));

      // Count returned credits
      // A credit seen at this edge was registered at the edge before, so it
      // may only answer a grant at least one edge older than that.
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        granted_start[partition] = granted[partition];
        credit_in[partition] = 0;
        if (request_credit[partition] === 1'b1) begin
          credit_in[partition] = 1;
          if (returned[partition] >= granted_before[partition])
            fail($sformatf("partition %0d: credit returned with no request granted a cycle or more before (%0d granted, %0d returned)",
                           partition, granted_before[partition], returned[partition]));
          returned[partition]++;
        end else if (request_credit[partition] !== 1'b0) begin
          fail($sformatf("partition %0d: request_credit is %b", partition, request_credit[partition]));
        end else if (granted_before[partition] > returned[partition]) begin
          fail($sformatf("partition %0d: no credit in this cycle with %0d owed", partition,
                         granted_before[partition] - returned[partition]));
        end
      end

      // Take the requests sampled at this edge
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (request_valid[partition]) begin
          request_t request;
          request.slice = request_slice[partition];
          request.length = request_length[partition];
          request.slot = request_slot[partition];
          request.marked = 0;
          request.arrival = edge_number;
          waiting[partition][request.slice[1:0]].push_back(request);
        end
      end

      // Check each bank's grant against round robin and request order
      for (int bank = 0; bank < BANKS; bank++) begin
        expected = -1;
        for (int step = 1; step <= PARTITIONS; step++) begin
          candidate = (int'(last_granted[bank]) + step) % PARTITIONS;
          if (expected < 0 && waiting[candidate][bank].size() > 0)
            expected = candidate;
        end

        if (!slot_odd) begin
          if (grant_valid[bank] !== 1'b0)
            fail($sformatf("bank %0d: grant_valid is %b at an even edge", bank, grant_valid[bank]));
        end else if (maintenance_request[bank]) begin
          if (grant_valid[bank] !== 1'b1 || grant_maintenance[bank] !== 1'b1)
            fail($sformatf("bank %0d: maintenance request not granted (grant_valid %b, grant_maintenance %b)",
                           bank, grant_valid[bank], grant_maintenance[bank]));
          else if (grant_index[bank] !== maintenance_index)
            fail($sformatf("bank %0d: maintenance grant for index %h, expected %h", bank, grant_index[bank],
                           maintenance_index));
          if (write_request[bank] && marked_left[bank] > 0)
            fail($sformatf("bank %0d: slice write granted with %0d tagged request%s still queued", bank,
                           marked_left[bank], marked_left[bank] == 1 ? "" : "s"));
        end else if (expected < 0) begin
          if (grant_valid[bank] !== 1'b0)
            fail($sformatf("bank %0d: grant_valid is %b with no request waiting", bank, grant_valid[bank]));
        end else if (grant_valid[bank] !== 1'b1 || grant_maintenance[bank] !== 1'b0) begin
          fail($sformatf("bank %0d: no grant with partition %0d waiting (grant_valid %b, grant_maintenance %b)",
                         bank, expected, grant_valid[bank], grant_maintenance[bank]));
        end else if (grant_partition[bank] !== 2'(expected)) begin
          fail($sformatf("bank %0d: granted partition %0d, round robin after partition %0d gives %0d", bank,
                         grant_partition[bank], last_granted[bank], expected));
        end else begin
          request_t oldest;
          oldest = waiting[expected][bank].pop_front();
          if (grant_index[bank] !== oldest.slice[9:2] || grant_length[bank] !== oldest.length
              || grant_slot[bank] !== oldest.slot)
            fail($sformatf("bank %0d: partition %0d granted index %h length %h slot %0d, its oldest request is index %h length %h slot %0d",
                           bank, expected, grant_index[bank], grant_length[bank], grant_slot[bank],
                           oldest.slice[9:2], oldest.length, oldest.slot));
          if (oldest.marked)
            marked_left[bank]--;
          if (expected == loser && bank == write_bank && oldest.arrival == mark_edge)
            loser_grant_edge = edge_number;
          granted[expected]++;
          last_granted[bank] = 2'(expected);
          last_grant_edge[bank] = edge_number;
          last_grant_partition[bank] = expected;
        end
      end

      // Tag every request left after the mark edge's grants
      if (maintenance_mark === 1'b1) begin
        mark_edge = edge_number;
        mark_odd = slot_odd;
        for (int bank = 0; bank < BANKS; bank++) begin
          marked_left[bank] = 0;
          for (int partition = 0; partition < PARTITIONS; partition++) begin
            for (int entry = 0; entry < waiting[partition][bank].size(); entry++)
              waiting[partition][bank][entry].marked = 1;
            marked_left[bank] += waiting[partition][bank].size();
          end
          marked_at_mark[bank] = marked_left[bank];
          fall_edge[bank] = -1;
          late_reported[bank] = 0;
          waiting_reported[bank] = 0;
        end
        if (loser >= 0)
          case_reached = last_grant_edge[write_bank] == edge_number && last_grant_partition[write_bank] == winner
                         && waiting[loser][write_bank].size() == 1
                         && waiting[loser][write_bank][0].arrival == edge_number;
      end

      // Check bank_waiting against the tags two edges back
      // The register seen now was loaded at the previous edge from the tags
      // left after the edge before that. The register loaded at the mark
      // edge cannot see the tags set there, so it must stand for them.
      if (mark_edge >= 0 && edge_number > mark_edge) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          int required;
          required = edge_number == mark_edge + 1 ? marked_previous[bank] : marked_before[bank];
          if (bank_waiting[bank] !== 1'b1) begin
            if (required > 0 && !waiting_reported[bank]) begin
              fail($sformatf("bank %0d: bank_waiting is %b with %0d tagged request%s still queued", bank,
                             bank_waiting[bank], required, required == 1 ? "" : "s"));
              waiting_reported[bank] = 1;
            end
            if (fall_edge[bank] < 0)
              fall_edge[bank] = edge_number - 1;
          end else if (fall_edge[bank] < 0 && edge_number - 1 - mark_edge > longint'(WAIT_LIMIT) && !late_reported[bank]) begin
            fail($sformatf("bank %0d: bank_waiting still high %0d cycles after the mark at edge %0d", bank,
                           edge_number - 1 - mark_edge, mark_edge));
            late_reported[bank] = 1;
          end
        end
      end

      // Run the maintenance controller's slice write steps
      case (control)
        CONTROL_ARMED: begin
          if (slot_odd == trigger_odd) begin
            triggered = 1;
            maintenance_mark <= 1'b1;
            held_banks <= '0;
            control = CONTROL_QUEUE_WAIT;
          end
        end
        CONTROL_QUEUE_WAIT: begin
          maintenance_mark <= 1'b0;
          if (maintenance_mark !== 1'b1 && bank_waiting[write_bank] !== 1'b1) begin
            write_request[write_bank] <= 1'b1;
            control = CONTROL_BANK;
          end
        end
        CONTROL_BANK: begin
          if (slot_odd) begin
            write_request[write_bank] <= 1'b0;
            write_edge = edge_number;
            control = CONTROL_DONE;
          end
        end
        default: ;
      endcase

      // Send requests at even edges while credits last
      valid_next = '0;
      slice_next = request_slice;
      length_next = request_length;
      slot_next = request_slot;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        bit send;
        send = !slot_odd && planned[partition].size() > 0 && credits[partition] > 0
               && (streaming[partition] || (triggered && send_once[partition])
                   || (send_after_mark[partition] && mark_edge >= 0 && edge_number > mark_edge));
        if (send) begin
          request_t request;
          request = planned[partition].pop_front();
          valid_next[partition] = 1'b1;
          slice_next[partition] = request.slice;
          length_next[partition] = request.length;
          slot_next[partition] = request.slot;
          sent[partition]++;
          send_once[partition] = 1'b0;
          send_after_mark[partition] = 1'b0;
        end
        credits[partition] = credits[partition] - int'(send) + credit_in[partition];
        if (credits[partition] > CREDITS)
          fail($sformatf("partition %0d: %0d credits, more than the %0d it started with", partition,
                         credits[partition], CREDITS));
        if (held_requests(partition) > CREDITS)
          fail($sformatf("partition %0d: %0d requests held in the crossbar", partition, held_requests(partition)));
      end
      request_valid <= valid_next;
      request_slice <= slice_next;
      request_length <= length_next;
      request_slot <= slot_next;

      for (int partition = 0; partition < PARTITIONS; partition++)
        granted_before[partition] = granted_start[partition];
      for (int bank = 0; bank < BANKS; bank++) begin
        marked_before[bank] = marked_previous[bank];
        marked_previous[bank] = marked_left[bank];
      end
    end
  end

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic reset_bench();
    @(negedge clk);
    rst_n = 0;
    test_errors = 0;
    held_banks = '0;
    send_once = '0;
    send_after_mark = '0;
    trace = 0;
    mark_edge = -1;
    write_edge = -1;
    winner = -1;
    loser = -1;
    case_reached = 0;
    loser_grant_edge = -1;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      planned[partition].delete();
      streaming[partition] = 0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      fall_edge[bank] = -1;
      marked_at_mark[bank] = 0;
    end
    wait_cycles(4);
    rst_n = 1;
  endtask

  // Wait until every request is granted and its credit returned
  task automatic drain(bit with_write);
    int waited = 0;
    while (!((!with_write || control == CONTROL_DONE) && all_drained()) && waited < STEP_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    trace = 0;
    if (with_write && control != CONTROL_DONE)
      fail($sformatf("slice write on bank %0d not granted within %0d cycles", write_bank, STEP_LIMIT));
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (held_requests(partition) > 0 || planned[partition].size() > 0)
        fail($sformatf("partition %0d: %0d requests never granted, %0d never sent", partition,
                       held_requests(partition), planned[partition].size()));
      if (granted[partition] != sent[partition] || returned[partition] != sent[partition] || credits[partition] != CREDITS)
        fail($sformatf("partition %0d: %0d sent, %0d granted, %0d credits returned, %0d credits held", partition,
                       sent[partition], granted[partition], returned[partition], credits[partition]));
    end
  endtask

  // Wait for the write to be granted and every request to drain
  task automatic finish_test(int bank);
    string parity;

    drain(1);
    if (fall_edge[bank] < 0)
      fail($sformatf("bank_waiting[%0d] never fell after the mark", bank));
    else if (fall_edge[bank] - mark_edge > longint'(WAIT_LIMIT))
      fail($sformatf("bank_waiting[%0d] fell %0d cycles after the mark, more than %0d", bank,
                     fall_edge[bank] - mark_edge, WAIT_LIMIT));
    if (mark_odd)
      parity = "odd";
    else
      parity = "even";
    $display("crossbar: %s: mark at edge %0d (%s), tagged requests %0d, bank_waiting fell at edge %0d (%0d cycles after the mark, limit %0d), slice write granted at edge %0d",
             test_name, mark_edge, parity, marked_at_mark[bank], fall_edge[bank], fall_edge[bank] - mark_edge, WAIT_LIMIT,
             write_edge);
  endtask

  // Four full queues for one bank, then the mark
  // The bank is held by maintenance grants while the streams fill their
  // queues, and released at the odd edge that raises the mark. The mark edge
  // is then even and grants nothing, which gives the longest wait.
  task automatic run_full_queues(int bank, output bit passed);
    int errors_before = errors;
    int waited = 0;
    bit full = 0;

    test_name = $sformatf("r36 bank %0d", bank);
    $display("crossbar: %s: four streams fill their queues for bank %0d", test_name, bank);
    reset_bench();
    write_bank = bank;
    maintenance_index = 8'(8'h5a + bank);
    held_banks[bank] = 1'b1;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      for (int number = 0; number < CREDITS + AFTER_MARK; number++)
        planned[partition].push_back(make_request(partition, bank, number));
      streaming[partition] = 1;
    end

    // wait for twelve requests in every queue
    while (!full && waited < STEP_LIMIT) begin
      wait_cycles(1);
      waited++;
      full = 1;
      for (int partition = 0; partition < PARTITIONS; partition++)
        full &= waiting[partition][bank].size() == CREDITS;
    end
    if (!full) begin
      fail("the queues did not fill");
    end else begin
      $display("crossbar: %s: 48 requests queued after %0d cycles, raising the mark", test_name, waited);
      trigger_odd = 1;
      control = CONTROL_ARMED;
    end

    finish_test(bank);
    if (full && marked_at_mark[bank] != PARTITIONS * CREDITS)
      fail($sformatf("tagged requests at the mark %0d, the test needs %0d", marked_at_mark[bank], PARTITIONS * CREDITS));
    passed = errors == errors_before;
    $display("crossbar: %s: %s", test_name, passed ? "PASS" : "FAIL");
  endtask

  // A request that loses its bank at the mark edge
  // Two partitions send a request for the bank at the even edge that raises
  // the mark. At the odd mark edge round robin grants the winner's, and the
  // loser's is written into its queue behind requests held for another bank.
  // A third partition's request, sent after the mark, then takes the next
  // grant, so a write that skipped the loser's request would overtake it.
  // Reset starts the search at partition 0, so the three partitions are
  // taken in rising order.
  task automatic run_mark_and_write(int bank, output bit passed);
    int errors_before = errors;
    int other_bank = (bank + 1) % BANKS;
    int waited = 0;
    int first;
    int between;
    int second;

    case (bank)
      0: begin first = 0; between = 1; second = 2; end
      1: begin first = 1; between = 2; second = 3; end
      2: begin first = 0; between = 2; second = 3; end
      default: begin first = 0; between = 1; second = 3; end
    endcase
    test_name = $sformatf("r37 bank %0d", bank);
    $display("crossbar: %s: partition %0d wins the mark edge, partition %0d loses it, partition %0d sends after the mark",
             test_name, first, second, between);
    reset_bench();
    winner = first;
    loser = second;
    write_bank = bank;
    maintenance_index = 8'(8'ha5 + bank);

    // fill the loser's lowest entries with requests for another bank
    held_banks[other_bank] = 1'b1;
    for (int number = 0; number < HELD_AHEAD; number++)
      planned[loser].push_back(make_request(loser, other_bank, number));
    streaming[loser] = 1;
    while (waiting[loser][other_bank].size() < HELD_AHEAD && waited < STEP_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    streaming[loser] = 0;

    // send two requests with the mark and one after it
    planned[winner].push_back(make_request(winner, bank, HELD_AHEAD));
    planned[loser].push_back(make_request(loser, bank, HELD_AHEAD));
    planned[between].push_back(make_request(between, bank, HELD_AHEAD));
    send_once[winner] = 1'b1;
    send_once[loser] = 1'b1;
    send_after_mark[between] = 1'b1;
    trigger_odd = 0;
    trace = 1;
    control = CONTROL_ARMED;

    finish_test(bank);
    if (!case_reached)
      fail($sformatf("the case was not reached: partition %0d's request was not granted at the mark edge %0d, or partition %0d's not written then",
                     winner, mark_edge, loser));
    else if (loser_grant_edge >= 0 && loser_grant_edge <= mark_edge + 2)
      fail($sformatf("the case was not reached: partition %0d's request was granted at edge %0d, ahead of partition %0d's",
                     loser, loser_grant_edge, between));
    $display("crossbar: %s: partition %0d's request written at the mark edge was granted at edge %0d", test_name, loser,
             loser_grant_edge);
    passed = errors == errors_before;
    $display("crossbar: %s: %s", test_name, passed ? "PASS" : "FAIL");
  endtask

  // Credits of four grants at one edge, and two streams on one bank
  // Partition 0 queues three requests for every bank while the banks are
  // held, so that four of its requests leave at each of three odd edges and
  // their credits return one per cycle. Partitions 1 and 2 then share bank 1,
  // so that each is granted at the edge that brings its next request.
  task automatic run_credit_return(output bit passed);
    int errors_before = errors;
    int waited = 0;

    test_name = "credits";
    $display("crossbar: %s: twelve requests of partition 0 over four held banks", test_name);
    reset_bench();
    held_banks = 4'b1111;
    for (int number = 0; number < CREDITS; number++)
      planned[0].push_back(make_request(0, number % BANKS, number));
    streaming[0] = 1;
    while (held_requests(0) < CREDITS && waited < STEP_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    if (held_requests(0) < CREDITS)
      fail($sformatf("partition 0 queued %0d requests, the test needs %0d", held_requests(0), CREDITS));
    held_banks = '0;
    drain(0);
    $display("crossbar: %s: %0d credits returned to partition 0", test_name, returned[0]);

    $display("crossbar: %s: partitions 1 and 2 stream to bank 1", test_name);
    for (int partition = 1; partition <= 2; partition++) begin
      for (int number = 0; number < 2 * CREDITS; number++)
        planned[partition].push_back(make_request(partition, 1, number));
      streaming[partition] = 1;
    end
    drain(0);
    passed = errors == errors_before;
    $display("crossbar: %s: %s", test_name, passed ? "PASS" : "FAIL");
  endtask

  // Watchdog
  initial begin
    #20000;
    $display("crossbar: ERROR watchdog: the bench did not finish within 20,000 cycles");
    $display("crossbar: 0 passed, %0d failed", 2 * BANKS + 1);
    $fatal(1, "watchdog");
  end

  initial begin
    int passed;
    int failed;
    bit test_passed;

    passed = 0;
    failed = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      run_full_queues(bank, test_passed);
      if (test_passed)
        passed++;
      else
        failed++;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      run_mark_and_write(bank, test_passed);
      if (test_passed)
        passed++;
      else
        failed++;
    end
    run_credit_return(test_passed);
    if (test_passed)
      passed++;
    else
      failed++;

    $display("crossbar: %0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1, "crossbar bench failed");
    $finish;
  end

endmodule
