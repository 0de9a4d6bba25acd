// Usage rollup engine testbench

`timescale 1ns/1ps

module ure_tb;

  import ure_ref_model::*;

  localparam int STREAMS = 4;
  localparam logic [1:0] TRANS_IDLE = 2'd0;
  localparam logic [1:0] TRANS_BUSY = 2'd1;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;
  localparam int AHB_WAIT_LIMIT = 4000;
  localparam int ROUND_TRIP_LIMIT = 15;
  localparam int ROUND_TRIP_FREE = 13;
  localparam real RATE_TARGET = 1.995;

  // AHB transfer as the bench drives it
  class AhbTransfer;
    logic [16:0] address;
    logic write;
    logic [2:0] size;
    logic [1:0] trans;
    logic select;
    logic [31:0] wdata;
    bit done;
    bit aborted;
    logic response;
    logic [31:0] rdata;
    longint start_ps;
    longint end_ps;
    longint start_cycle;
    longint end_cycle;
    int wait_cycles;

    function new(logic [16:0] address, logic write, logic [2:0] size, logic [31:0] wdata);
      this.address = address;
      this.write = write;
      this.size = size;
      this.wdata = wdata;
      trans = TRANS_NONSEQ;
      select = 1;
      done = 0;
      aborted = 0;
      response = 0;
      rdata = '0;
      start_ps = 0;
      end_ps = 0;
      start_cycle = 0;
      end_cycle = 0;
      wait_cycles = 0;
    endfunction
  endclass

  // Clocks and resets
  real core_period = 0.943;
  logic core_clk = 0;
  logic fabric_clk = 0;
  logic test_clk = 0;
  logic core_rst_n = 0;
  logic fabric_rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;
  logic test_phase0_out;

  // Descriptor and verdict links
  logic desc_valid [STREAMS];
  logic [63:0] desc_data [STREAMS];
  logic desc_ready [STREAMS];
  logic verdict_valid [STREAMS];
  logic [31:0] verdict_data [STREAMS];
  logic verdict_ready [STREAMS];

  // AHB-Lite
  logic ahb_hsel = 0;
  logic [16:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = TRANS_IDLE;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  assign ahb_hready = ahb_hreadyout;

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
    .desc0_data      (desc_data[0]),
    .desc0_ready     (desc_ready[0]),
    .desc1_valid     (desc_valid[1]),
    .desc1_data      (desc_data[1]),
    .desc1_ready     (desc_ready[1]),
    .desc2_valid     (desc_valid[2]),
    .desc2_data      (desc_data[2]),
    .desc2_ready     (desc_ready[2]),
    .desc3_valid     (desc_valid[3]),
    .desc3_data      (desc_data[3]),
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

  // Bench state
  Model model;
  string test_name = "workload";
  int seed = 1;
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;
  longint core_cycle = 0;
  int error_count = 0;
  string first_error = "";
  bit finished = 0;

  Descriptor queued [STREAMS][$];
  Descriptor presented [STREAMS];
  Descriptor outstanding [STREAMS][$];
  int next_number [STREAMS];
  int valid_percent [STREAMS];
  int ready_percent [STREAMS];
  bit ready_hold [STREAMS];
  bit drive_enable = 1;
  bit link_checks = 0;
  longint accept_count [STREAMS];
  longint last_accept_cycle [STREAMS];
  longint verdict_count [STREAMS];

  // Verdict monitor state
  bit verdict_waiting [STREAMS];
  logic [31:0] verdict_first_data [STREAMS];
  longint verdict_first_cycle [STREAMS];
  longint verdict_first_ps [STREAMS];
  logic ready_before [STREAMS];

  // Reset and initialization tracking
  int core_reset_edges = 0;
  bit stream_initializing [STREAMS];
  longint core_release_cycle = 0;
  longint core_fall_ps = 0;
  longint core_rise_ps = 0;
  int fabric_reset_edges = 0;
  int ready_fall_edge = -1;

  // Throughput and latency figures
  longint window_start = 64'h7fff_ffff_ffff;
  longint window_end = 64'h7fff_ffff_ffff;
  longint window_verdicts = 0;
  longint forwarded_count = 0;
  longint session_over_count = 0;
  longint slice_over_count = 0;
  bit latency_on = 0;
  int max_latency = 0;
  int min_latency = 1000;

  // AHB bench state
  AhbTransfer ahb_queue [$];
  AhbTransfer ahb_address_phase;
  AhbTransfer ahb_data_phase;
  logic last_hresp = 0;
  logic last_hreadyout = 1;
  int ready_low_cycles = 0;
  // The snapshot holds no entry (empty), one entry (its id), or may hold any after a failed read or a reset
  localparam int SNAPSHOT_EMPTY = -1;
  localparam int SNAPSHOT_UNKNOWN = -2;
  int snapshot_id = SNAPSHOT_UNKNOWN;
  bit background_reads = 0;
  bit held_write_done = 0;
  bit cut_done = 0;
  longint background_read_count = 0;
  bit early_address = 0;
  longint core_edge_ps = 0;

  // Build objects from plain variables because Verilator passes 0 for a call result given to new
  function automatic AhbTransfer make_transfer(logic [16:0] address, logic write, logic [2:0] size, logic [31:0] wdata);
    AhbTransfer transfer;
    transfer = new(address, write, size, wdata);
    return transfer;
  endfunction

  function automatic AhbEvent make_event(int kind, longint start_ps, longint end_ps, string label);
    AhbEvent item;
    item = new(kind, start_ps, end_ps, label);
    return item;
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial forever #1.0 fabric_clk = ~fabric_clk;

  initial forever #1.25 test_clk = ~test_clk;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // Copy the time into a real first, because the simulator rounds $realtime to whole nanoseconds inside an expression
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Draw random numbers from the bench's own generator so that every simulator repeats a seed
  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // Failure reporting
  int repeats[string];

  // Print a repeated message once, count every one
  function automatic void fail(string message);
    error_count++;
    if (repeats.exists(message)) begin
      repeats[message]++;
      return;
    end
    repeats[message] = 1;
    $display("ERROR cycle %0d: %s", core_cycle, message);
    if (first_error == "")
      first_error = message;
  endfunction

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1;
    $display("SUMMARY entries checked %0d, entries failed %0d, errors %0d", model.checked, model.failed, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_error);
    $finish;
  endtask

  function automatic void phase(string name);
    $display("PHASE %s at cycle %0d", name, core_cycle);
  endfunction

  // Hold a descriptor with a gap until it can be accepted that many cycles after the last one
  function automatic bit spaced(int k);
    return queued[k][0].gap == 0 || core_cycle + 1 >= last_accept_cycle[k] + queued[k][0].gap;
  endfunction

  // Descriptor drivers and verdict monitors
  always @(posedge core_clk) begin
    longint time_ps;
    time_ps = now_ps();
    if (!core_rst_n)
      core_reset_edges++;
    for (int k = 0; k < STREAMS; k++) begin

      // take an accepted descriptor
      if (desc_valid[k] && desc_ready[k] && presented[k] != null) begin
        Descriptor item;
        item = presented[k];
        item.accepted = 1;
        item.accept_cycle = core_cycle;
        item.accept_ps = time_ps;
        outstanding[k].push_back(item);
        model.add_descriptor(item);
        accept_count[k]++;
        last_accept_cycle[k] = core_cycle;
        presented[k] = null;
      end

      // check ready
      if (link_checks) begin
        if (desc_ready[k] && ready_before[k])
          fail($sformatf("stream %0d: desc_ready high in two consecutive cycles", k));
        if (desc_ready[k] && ((!core_rst_n && core_reset_edges > 3) || (core_rst_n && stream_initializing[k] && core_cycle - core_release_cycle < 250)))
          fail($sformatf("stream %0d: desc_ready high during reset or initialization", k));
        if (desc_ready[k] && core_rst_n && stream_initializing[k]) begin
          stream_initializing[k] = 0;
          $display("INFO stream %0d ready after %0d cycles of initialization", k, core_cycle - core_release_cycle);
        end
      end
      ready_before[k] = desc_ready[k];

      // present the next descriptor
      if (presented[k] == null) begin
        if (drive_enable && queued[k].size() > 0 && spaced(k) && random_range(0, 99) < valid_percent[k]) begin
          presented[k] = queued[k].pop_front();
          desc_valid[k] <= 1'b1;
          desc_data[k] <= presented[k].data();
        end else begin
          desc_valid[k] <= 1'b0;
          desc_data[k] <= '0;
        end
      end

      // watch the verdict link
      if (link_checks) begin
        if (verdict_valid[k]) begin
          if ((!core_rst_n && core_reset_edges > 3) || (core_rst_n && stream_initializing[k])) begin
            fail($sformatf("stream %0d: verdict_valid high during reset or initialization", k));
          end else if (outstanding[k].size() == 0) begin
            fail($sformatf("stream %0d: verdict 0x%h with no descriptor outstanding", k, verdict_data[k]));
          end else begin
            if (!verdict_waiting[k]) begin
              verdict_waiting[k] = 1;
              verdict_first_data[k] = verdict_data[k];
              verdict_first_cycle[k] = core_cycle;
              verdict_first_ps[k] = time_ps;
            end else if (verdict_data[k] != verdict_first_data[k]) begin
              fail($sformatf("stream %0d: verdict data changed from 0x%h to 0x%h before the transfer",
                             k, verdict_first_data[k], verdict_data[k]));
            end
            if (verdict_ready[k]) begin
              judge(k, outstanding[k].pop_front());
              verdict_waiting[k] = 0;
            end
          end
        end else if (verdict_waiting[k] && core_rst_n) begin
          fail($sformatf("stream %0d: verdict_valid fell before the transfer", k));
          verdict_waiting[k] = 0;
        end
      end

      // drive verdict ready
      verdict_ready[k] <= !ready_hold[k] && (random_range(0, 99) < ready_percent[k]);
    end
  end

  // Check one verdict against its descriptor
  function automatic void judge(int k, Descriptor item);
    logic [31:0] data;
    int latency;
    data = verdict_first_data[k];
    item.answered = 1;
    item.verdict_cycle = verdict_first_cycle[k];
    item.verdict_ps = verdict_first_ps[k];
    item.forwarded = data[0];
    item.session_over = data[1];
    item.slice_over = data[2];
    verdict_count[k]++;
    if (data[0])
      forwarded_count++;
    if (data[1])
      session_over_count++;
    if (data[2])
      slice_over_count++;
    if (data[15:3] != item.tag[12:0])
      fail($sformatf("stream %0d: verdict tag %0d, expected %0d (%s): lost or reordered verdict",
                     k, data[15:3], item.tag, item.describe()));
    if (data[31:16] != item.length[15:0])
      fail($sformatf("stream %0d: verdict length %0d, expected %0d (%s)", k, data[31:16], item.length, item.describe()));
    if (data[0] != !(data[1] || data[2]))
      fail($sformatf("stream %0d: verdict bits 2:0 = %b are inconsistent (%s)", k, data[2:0], item.describe()));
    if (data[1] && data[2])
      fail($sformatf("stream %0d: slice bit set with session bit (%s)", k, item.describe()));
    latency = int'(item.verdict_cycle - item.accept_cycle);
    if (latency_on) begin
      if (latency > max_latency)
        max_latency = latency;
      if (latency < min_latency)
        min_latency = latency;
      if (latency > ROUND_TRIP_LIMIT)
        fail($sformatf("stream %0d: round trip %0d cycles over the limit of %0d (%s)",
                       k, latency, ROUND_TRIP_LIMIT, item.describe()));
      else if (latency != ROUND_TRIP_FREE)
        fail($sformatf("stream %0d: round trip %0d cycles with a free bank and a decided session, expected %0d (%s)",
                       k, latency, ROUND_TRIP_FREE, item.describe()));
    end
    if (verdict_first_cycle[k] >= window_start && verdict_first_cycle[k] < window_end)
      window_verdicts++;
  endfunction

  // AHB master
  always @(posedge fabric_clk) begin
    longint time_ps;
    time_ps = now_ps();
    if (!fabric_rst_n) begin
      fabric_reset_edges++;
      if (ahb_address_phase != null) begin
        ahb_address_phase.aborted = 1;
        ahb_address_phase = null;
      end
      if (ahb_data_phase != null) begin
        ahb_data_phase.aborted = 1;
        ahb_data_phase = null;
      end
      ahb_hsel <= 1'b0;
      ahb_htrans <= TRANS_IDLE;
      ahb_hwrite <= 1'b0;
    end else begin
      if (fabric_reset_edges > 0)
        $display("INFO fabric reset of %0d edges, ahb_hreadyout low from edge %0d", fabric_reset_edges, ready_fall_edge);
      fabric_reset_edges = 0;
      ready_fall_edge = -1;

      // end the data phase
      if (ahb_data_phase != null) begin
        if (ahb_hreadyout) begin
          ahb_data_phase.done = 1;
          ahb_data_phase.response = ahb_hresp;
          ahb_data_phase.rdata = ahb_hrdata;
          ahb_data_phase.end_ps = time_ps;
          ahb_data_phase.end_cycle = core_cycle;
          if (ahb_data_phase.trans != TRANS_NONSEQ && (ahb_data_phase.wait_cycles > 0 || ahb_hresp))
            fail($sformatf("AHB IDLE or BUSY at 0x%h got a wait state or ERROR", ahb_data_phase.address));
          if (ahb_hresp && !(last_hresp && !last_hreadyout))
            fail($sformatf("AHB ERROR at 0x%h without its first cycle (hresp high, hreadyout low)", ahb_data_phase.address));
          ahb_data_phase = null;
        end else begin
          ahb_data_phase.wait_cycles++;
          if (ahb_data_phase.wait_cycles == AHB_WAIT_LIMIT)
            fail($sformatf("AHB transfer at 0x%h has waited %0d cycles", ahb_data_phase.address, AHB_WAIT_LIMIT));
        end
      end
      if (last_hresp && !last_hreadyout && !(ahb_hresp && ahb_hreadyout))
        fail("AHB ERROR first cycle not followed by its second cycle");

      // bound a low ahb_hreadyout with no transfer in its data phase
      if (ahb_data_phase == null && !ahb_hreadyout) begin
        ready_low_cycles++;
        if (ready_low_cycles == AHB_WAIT_LIMIT)
          fail($sformatf("ahb_hreadyout low for %0d cycles with no transfer waiting", AHB_WAIT_LIMIT));
      end else begin
        ready_low_cycles = 0;
      end

      // move the address phase on
      if (ahb_hreadyout) begin
        if (ahb_address_phase != null) begin
          ahb_data_phase = ahb_address_phase;
          ahb_data_phase.start_ps = time_ps;
          ahb_data_phase.start_cycle = core_cycle;
          ahb_address_phase = null;
        end
        if (ahb_queue.size() > 0) begin
          ahb_address_phase = ahb_queue.pop_front();
          ahb_hsel <= ahb_address_phase.select;
          ahb_htrans <= ahb_address_phase.trans;
          ahb_haddr <= ahb_address_phase.address;
          ahb_hwrite <= ahb_address_phase.write;
          ahb_hsize <= ahb_address_phase.size;
        end else begin
          ahb_hsel <= 1'b0;
          ahb_htrans <= TRANS_IDLE;
          ahb_hwrite <= 1'b0;
        end
        ahb_hwdata <= ahb_data_phase != null ? ahb_data_phase.wdata : 32'h0;
      end else if (early_address && ahb_queue.size() > 0) begin
        // Drive one address while ready is low, which AHB-Lite allows after
        // IDLE, so the slave can take it at its first ready edge.
        early_address = 0;
        ahb_address_phase = ahb_queue.pop_front();
        ahb_hsel <= ahb_address_phase.select;
        ahb_htrans <= ahb_address_phase.trans;
        ahb_haddr <= ahb_address_phase.address;
        ahb_hwrite <= ahb_address_phase.write;
        ahb_hsize <= ahb_address_phase.size;
      end
    end
    last_hresp = ahb_hresp;
    last_hreadyout = ahb_hreadyout;
  end

  // Check ahb_hreadyout between edges, where no edge can race the sample
  always @(negedge fabric_clk) begin
    if (!fabric_rst_n) begin
      if (!ahb_hreadyout && ready_fall_edge < 0)
        ready_fall_edge = fabric_reset_edges;
      if (fabric_reset_edges >= 3 && ahb_hreadyout)
        fail($sformatf("ahb_hreadyout high after %0d fabric_clk edges of a fabric reset", fabric_reset_edges));
    end
  end

  // Test phase 0 at the pin
  longint phase_rise_ps = 0;
  longint phase_fall_ps = 0;
  int phase_rises = 0;
  bit phase_watch = 0;

  always @(posedge test_phase0_out) begin
    if (phase_watch) begin
      if (phase_rises > 0 && (now_ps() - phase_rise_ps < 9990 || now_ps() - phase_rise_ps > 10010))
        fail($sformatf("test_phase0_out period %0d ps, expected 10000", now_ps() - phase_rise_ps));
      phase_rises++;
      phase_rise_ps = now_ps();
    end
  end

  always @(negedge test_phase0_out) begin
    if (phase_watch && phase_rises > 0) begin
      phase_fall_ps = now_ps();
      if (phase_fall_ps - phase_rise_ps < 4990 || phase_fall_ps - phase_rise_ps > 5010)
        fail($sformatf("test_phase0_out high for %0d ps, expected 5000", phase_fall_ps - phase_rise_ps));
    end
  end

  // Entry addresses
  function automatic logic [16:0] entry_address(int level, int stream, int index, int word);
    logic [16:0] address;
    case (level)
      LEVEL_FLOW: address = {2'b00, 2'(stream), 9'(index), 2'(word), 2'b00};
      LEVEL_RATING_GROUP: address = 17'h08000 | {3'b000, 2'(stream), 8'(index), 2'(word), 2'b00};
      LEVEL_SESSION: address = 17'h0C000 | {3'b000, 2'(stream), 8'(index), 2'(word), 2'b00};
      default: address = 17'h10000 | {3'b000, 10'(index), 2'(word), 2'b00};
    endcase
    return address;
  endfunction

  function automatic int entry_id(int level, int stream, int index);
    return model.key(level, stream, index);
  endfunction

  // Run AHB transfers back to back and wait for all of them
  task automatic ahb_run(AhbTransfer transfers[$]);
    bit pending;
    foreach (transfers[i])
      ahb_queue.push_back(transfers[i]);
    do begin
      @(posedge fabric_clk);
      pending = 0;
      foreach (transfers[i])
        if (!transfers[i].done && !transfers[i].aborted)
          pending = 1;
    end while (pending && !finished);
  endtask

  task automatic ahb_single(AhbTransfer transfer);
    AhbTransfer list[$];
    list.push_back(transfer);
    ahb_run(list);
  endtask

  // Read entry words, the first one taking the snapshot
  task automatic read_entry(int level, int stream, int index, int words, bit expect_okay, output bit okay,
                            output logic [127:0] value);
    AhbTransfer list[$];
    AhbEvent read_event;
    int first_word;
    value = '0;
    first_word = -1;
    for (int word = 0; word < 4; word++) begin
      if (words[word]) begin
        AhbTransfer transfer;
        transfer = make_transfer(entry_address(level, stream, index, word), 1'b0, 3'd2, 32'h0);
        if (first_word < 0)
          first_word = word;
        list.push_back(transfer);
      end
    end
    if (first_word > 0 && (snapshot_id == entry_id(level, stream, index) || snapshot_id == SNAPSHOT_UNKNOWN))
      fail("bench: a lone word read of the snapshot entry is ambiguous");
    ahb_run(list);
    okay = 1;
    foreach (list[i])
      if (!list[i].done || list[i].response)
        okay = 0;
    if (!okay) begin
      if (expect_okay)
        fail($sformatf("AHB read of stream %0d %s %0d got ERROR or no response", stream, level_name(level), index));
      snapshot_id = SNAPSHOT_UNKNOWN;
      return;
    end
    snapshot_id = entry_id(level, stream, index);
    read_event = make_event(EVENT_READ, list[0].start_ps, list[0].end_ps,
                     $sformatf("read at cycle %0d", list[0].start_cycle));
    foreach (list[i]) begin
      int word;
      word = int'(list[i].address[3:2]);
      value[32 * word +: 32] = list[i].rdata;
      read_event.value[32 * word +: 32] = list[i].rdata;
      read_event.mask[32 * word +: 32] = '1;
    end
    model.add_event(level, stream, index, read_event);
  endtask

  task automatic read_all(int level, int stream, int index);
    bit okay;
    logic [127:0] value;
    read_entry(level, stream, index, 15, 1, okay, value);
  endtask

  // Times of the last clear transfer
  longint clear_start_ps = 0;
  longint clear_end_ps = 0;

  // Clear an entry through a write of word 0
  task automatic clear_entry(int level, int stream, int index, bit expect_okay, output bit okay);
    AhbTransfer transfer;
    AhbEvent clear_event;
    transfer = make_transfer(entry_address(level, stream, index, 0), 1'b1, 3'd2, random32());
    ahb_single(transfer);
    clear_start_ps = transfer.start_ps;
    clear_end_ps = transfer.done ? transfer.end_ps : NEVER;
    okay = transfer.done && !transfer.response;
    if (okay)
      snapshot_id = SNAPSHOT_EMPTY;
    if (transfer.aborted) begin
      snapshot_id = SNAPSHOT_UNKNOWN;
      clear_event = make_event(EVENT_CLEAR, transfer.start_ps, NEVER, "clear cut by a fabric reset");
      clear_event.optional = 1;
      clear_event.drains = level != LEVEL_SLICE;
      if (transfer.start_ps != 0)
        model.add_event(level, stream, index, clear_event);
      return;
    end
    if (!okay) begin
      if (expect_okay)
        fail($sformatf("AHB clear of stream %0d %s %0d got ERROR", stream, level_name(level), index));
      return;
    end
    clear_event = make_event(EVENT_CLEAR, transfer.start_ps, transfer.end_ps,
                      $sformatf("clear at cycle %0d", transfer.start_cycle));
    clear_event.drains = level != LEVEL_SLICE;
    model.add_event(level, stream, index, clear_event);
  endtask

  task automatic clear(int level, int stream, int index);
    bit okay;
    clear_entry(level, stream, index, 1, okay);
  endtask

  // Write a 48-bit threshold as word 2 then word 3
  task automatic write_threshold(int level, int stream, int index, logic [47:0] threshold);
    AhbTransfer list[$];
    AhbTransfer low;
    AhbTransfer high;
    AhbEvent threshold_event;
    low = make_transfer(entry_address(level, stream, index, 2), 1'b1, 3'd2, {threshold[15:0], 16'(random32())});
    high = make_transfer(entry_address(level, stream, index, 3), 1'b1, 3'd2, threshold[47:16]);
    list.push_back(low);
    list.push_back(high);
    ahb_run(list);
    if (high.done && !high.response)
      snapshot_id = SNAPSHOT_EMPTY;
    if (!low.done || low.response || !high.done || high.response) begin
      fail($sformatf("AHB threshold write of stream %0d %s %0d got ERROR", stream, level_name(level), index));
      return;
    end
    threshold_event = make_event(EVENT_THRESHOLD, high.start_ps, high.end_ps,
                          $sformatf("threshold write at cycle %0d", high.start_cycle));
    threshold_event.threshold = threshold;
    threshold_event.drains = level != LEVEL_SLICE;
    model.add_event(level, stream, index, threshold_event);
  endtask

  // One transfer that must get ERROR and change nothing
  task automatic expect_error(logic [16:0] address, logic write, logic [2:0] size, string what);
    AhbTransfer transfer;
    transfer = make_transfer(address, write, size, random32());
    ahb_single(transfer);
    if (!transfer.done || !transfer.response)
      fail($sformatf("AHB %s at 0x%h (size %0d, write %0d) got OKAY, expected ERROR", what, address, size, write));
  endtask

  // Status word 0 and the timestamp
  // Words 0, 2 and 3 never wait on the core, so only word 1 may get ERROR while the core is in reset or initializing.
  task automatic read_status(output logic [31:0] status, output bit okay);
    AhbTransfer list[$];
    AhbTransfer word0;
    AhbTransfer word1;
    AhbTransfer word2;
    AhbTransfer word3;
    string reason;
    word0 = make_transfer(17'h14000, 1'b0, 3'd2, 32'h0);
    word1 = make_transfer(17'h14004, 1'b0, 3'd2, 32'h0);
    word2 = make_transfer(17'h14008, 1'b0, 3'd2, 32'h0);
    word3 = make_transfer(17'h1400C, 1'b0, 3'd2, 32'h0);
    list.push_back(word0);
    list.push_back(word1);
    list.push_back(word2);
    list.push_back(word3);
    ahb_run(list);
    status = word0.rdata;
    foreach (list[i])
      if (i != 1 && (!list[i].done || list[i].response))
        fail($sformatf("AHB read of status word %0d got ERROR or no response", i));
    if (word3.done && word3.rdata != 0)
      fail($sformatf("status word 3 read 0x%h, expected 0", word3.rdata));
    okay = word0.done && !word0.response && word1.done && !word1.response;
    if (word0.done && !word0.response && word0.rdata[0] && word1.done && word1.response)
      fail("status word 0 showed initialization done, then the timestamp read got ERROR");
    if (!okay || !word2.done || word2.response)
      return;
    if (!model.stamp_read({word2.rdata[15:0], word1.rdata}, word1.start_cycle, word1.end_cycle, reason))
      fail(reason);
    if (word2.rdata[31:16] != 0)
      fail($sformatf("status word 2 bits 31:16 read 0x%h, expected 0", word2.rdata[31:16]));
  endtask

  // One status word 0 read or write, which the core never delays
  task automatic status_word0(logic write, logic [31:0] wdata, output logic [31:0] status);
    AhbTransfer transfer;
    transfer = make_transfer(17'h14000, write, 3'd2, wdata);
    ahb_single(transfer);
    if (!transfer.done || transfer.response)
      fail($sformatf("AHB %s of status word 0 got ERROR or no response", write ? "write" : "read"));
    status = transfer.rdata;
  endtask

  // Background AHB reads of random entries that streams have used
  task automatic background_reader();
    while (!finished) begin
      if (background_reads) begin
        int level;
        int stream;
        int index;
        level = random_range(0, 3);
        stream = random_range(0, 3);
        index = level == LEVEL_SLICE ? random_range(0, 63) : random_range(0, 15);
        read_all(level, stream, index);
        background_read_count++;
      end else begin
        @(posedge fabric_clk);
      end
    end
  endtask

  // Queue one descriptor on a stream
  function automatic Descriptor send(int k, int flow, int rating_group, int session, int slice, int length);
    Descriptor item;
    item = new(k, next_number[k], flow, rating_group, session, slice, length);
    next_number[k]++;
    queued[k].push_back(item);
    return item;
  endfunction

  function automatic void send_void(int k, int flow, int rating_group, int session, int slice, int length);
    Descriptor item;
    item = send(k, flow, rating_group, session, slice, length);
  endfunction

  function automatic bit stream_idle(int k);
    return queued[k].size() == 0 && presented[k] == null && outstanding[k].size() == 0;
  endfunction

  // Queue a descriptor that shares one level's index with others and takes its own index at the other levels
  function automatic Descriptor send_level(int k, int level, int shared, int other, int slice, int length);
    return send(k, level == LEVEL_FLOW ? shared : other, level == LEVEL_RATING_GROUP ? shared : other,
                level == LEVEL_SESSION ? shared : other, slice, length);
  endfunction

  task automatic wait_accepted(Descriptor item, int limit);
    int waited;
    waited = 0;
    while (!item.accepted && waited < limit && !finished) begin
      @(posedge core_clk);
      waited++;
    end
    if (!item.accepted)
      fail($sformatf("stream %0d: descriptor %0d not accepted within %0d cycles", item.stream, item.number, limit));
  endtask

  task automatic wait_answered(Descriptor item, int limit);
    int waited;
    waited = 0;
    while (!item.answered && waited < limit && !finished) begin
      @(posedge core_clk);
      waited++;
    end
    if (!item.answered)
      fail($sformatf("no verdict within %0d cycles for %s", limit, item.describe()));
  endtask

  // Read an entry and compare its counts
  task automatic expect_counts(int level, int stream, int index, longint bytes, longint packets, string what);
    bit okay;
    logic [127:0] value;
    read_entry(level, stream, index, 15, 1, okay, value);
    if (okay && (value[47:0] != 48'(bytes) || value[79:48] != 32'(packets)))
      fail($sformatf("%s: stream %0d %s %0d holds %0d bytes and %0d packets, expected %0d and %0d",
                     what, stream, level_name(level), index, value[47:0], value[79:48], bytes, packets));
  endtask

  // Wait until every queued descriptor has its verdict
  task automatic drain(int limit);
    int waited;
    bit busy;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      busy = 0;
      for (int k = 0; k < STREAMS; k++)
        if (!stream_idle(k))
          busy = 1;
    end while (busy && waited < limit && !finished);
    if (busy) begin
      for (int k = 0; k < STREAMS; k++) begin
        if (!stream_idle(k)) begin
          string oldest;
          oldest = outstanding[k].size() > 0 ? outstanding[k][0].describe() : "none";
          fail($sformatf("stream %0d: %0d queued, %0d without verdict after %0d cycles, oldest %s",
                         k, queued[k].size(), outstanding[k].size(), limit, oldest));
        end
      end
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  task automatic wait_until_ps(longint target);
    if (target > now_ps())
      #(real'(target - now_ps()) / 1000.0);
  endtask

  // Wait for a transfer's data phase, just past the edge that starts it
  task automatic wait_data_phase(AhbTransfer transfer);
    while (transfer.start_ps == 0 && !transfer.aborted && !finished) begin
      @(posedge fabric_clk);
      #0.1;
    end
  endtask

  // Fabric reset at a given time, released just after an edge
  task automatic fabric_reset_at(longint target, int edges);
    wait_until_ps(target);
    fabric_rst_n = 0;
    repeat (edges) @(posedge fabric_clk);
    #0.5;
    fabric_rst_n = 1;
    snapshot_id = SNAPSHOT_UNKNOWN;
  endtask

  // Wait until every stream has raised ready once after a core reset
  task automatic wait_initialized();
    int waited;
    bit busy;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      busy = 0;
      for (int k = 0; k < STREAMS; k++)
        if (stream_initializing[k])
          busy = 1;
    end while (busy && waited < 1000);
    if (busy)
      fail("initialization did not end within 1000 cycles of the core reset release");
  endtask

  // Core reset at the pin, asynchronous to the clock
  task automatic core_reset(int cycles, real offset);
    @(posedge core_clk);
    #(offset);
    core_reset_now(cycles, offset);
  endtask

  task automatic core_reset_now(int cycles, real offset);
    core_rst_n = 0;
    core_fall_ps = now_ps();
    core_reset_edges = 0;
    repeat (cycles) @(posedge core_clk);
    #(offset);
    core_rst_n = 1;
    core_rise_ps = now_ps();
    core_release_cycle = core_cycle;
    snapshot_id = SNAPSHOT_UNKNOWN;

    // every descriptor still in flight is dropped
    for (int k = 0; k < STREAMS; k++) begin
      foreach (outstanding[k][i])
        outstanding[k][i].discarded = 1;
      outstanding[k].delete();
      verdict_waiting[k] = 0;
      stream_initializing[k] = 1;
    end
    void'(model.check_all());
    report_model_failures();
    model.restart(core_release_cycle);
  endtask

  task automatic fabric_reset(int cycles, real offset);
    @(posedge fabric_clk);
    #(offset);
    fabric_rst_n = 0;
    repeat (cycles) @(posedge fabric_clk);
    #(offset);
    fabric_rst_n = 1;
    snapshot_id = SNAPSHOT_UNKNOWN;
  endtask

  int reported_failures = 0;

  function automatic void report_model_failures();
    while (reported_failures < model.failures.size()) begin
      fail(model.failures[reported_failures]);
      reported_failures++;
    end
  endfunction

  // Power-on reset of both domains
  task automatic start_up();
    for (int k = 0; k < STREAMS; k++) begin
      presented[k] = null;
      next_number[k] = 0;
      valid_percent[k] = 100;
      ready_percent[k] = 100;
      ready_hold[k] = 0;
      accept_count[k] = 0;
      last_accept_cycle[k] = 0;
      verdict_count[k] = 0;
      verdict_waiting[k] = 0;
      stream_initializing[k] = 1;
      ready_before[k] = 0;
      desc_valid[k] = 0;
      desc_data[k] = '0;
      verdict_ready[k] = 1;
    end
    core_rst_n = 0;
    fabric_rst_n = 0;
    wait_core(20);
    link_checks = 1;
    wait_core(10);
    fabric_rst_n = 1;
    #0.3;
    core_rst_n = 1;
    core_release_cycle = core_cycle;
    model.restart(core_release_cycle);
    wait_initialized();
    phase("initialized");
  endtask

  // Final checks of a run
  task automatic finish_checks();
    drain(20000);
    phase("reference model check");
    void'(model.check_all());
    report_model_failures();
    $display("INFO verdicts per stream %0d %0d %0d %0d, forwarded %0d, session over %0d, slice over %0d",
             verdict_count[0], verdict_count[1], verdict_count[2], verdict_count[3],
             forwarded_count, session_over_count, slice_over_count);
  endtask

  // Read back a sample of the entries that the run touched
  task automatic read_back(int limit);
    int ids[$];
    int picked;
    picked = 0;
    foreach (model.entries[id])
      ids.push_back(id);
    for (int i = ids.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j = random_range(0, i);
      swap = ids[i];
      ids[i] = ids[j];
      ids[j] = swap;
    end
    foreach (ids[i]) begin
      Entry target;
      if (picked >= limit)
        break;
      target = model.entries[ids[i]];
      read_all(target.level, target.stream, target.index);
      picked++;
    end
    $display("INFO read back %0d entries", picked);
  endtask

  function automatic int random_length();
    int pick;
    pick = random_range(0, 99);
    if (pick < 3)
      return 0;
    if (pick < 40)
      return 64;
    if (pick < 97)
      return random_range(65, 1500);
    return random_range(1501, 9000);
  endfunction

  // Start measuring verdicts once traffic runs
  task automatic open_window(int fill, int length);
    bit running;
    do begin
      @(posedge core_clk);
      running = 0;
      for (int k = 0; k < STREAMS; k++)
        if (accept_count[k] > 0)
          running = 1;
    end while (!running);
    window_verdicts = 0;
    window_start = core_cycle + fill;
    window_end = window_start + length;
  endtask

  // Sustained minimum-size workload
  task automatic test_workload();
    real rate;
    phase("workload traffic, 64-byte descriptors, four banks");
    for (int i = 0; i < 2400; i++)
      for (int k = 0; k < STREAMS; k++)
        send_void(k, random_range(0, 511), random_range(0, 255), random_range(0, 255),
                  (random_range(0, 255) << 2) | k, 64);
    latency_on = 1;
    open_window(300, 4000);

    // Mark the sustained window for the power analysis
    fork
      begin
        wait (core_cycle >= window_start);
        $display("FIGURE workload_start_ns %0d", longint'($realtime));
        wait (core_cycle >= window_end);
        $display("FIGURE workload_end_ns %0d", longint'($realtime));
      end
    join_none
    drain(20000);
    latency_on = 0;
    rate = real'(window_verdicts) / 4000.0;
    $display("FIGURE descriptors_per_cycle %0.4f", rate);
    $display("FIGURE round_trip_cycles %0d", max_latency);
    $display("INFO shortest round trip %0d cycles", min_latency);
    if (rate < RATE_TARGET)
      fail($sformatf("workload rate %0.4f descriptors per cycle, below %0.3f", rate, RATE_TARGET));

    phase("counter read back");
    read_back(48);
    finish_checks();
  endtask

  // Repeated indices and drops in between
  task automatic test_same_index();
    // linked_read counterexample of the pipeline model
    phase("back-to-back descriptors to one flow, rating group, session and slice");
    write_threshold(LEVEL_SESSION, 0, 7, 48'd100000);
    write_threshold(LEVEL_SLICE, 0, 9, 48'd150000);
    for (int i = 0; i < 300; i++)
      for (int k = 0; k < STREAMS; k++)
        send_void(k, 5, 6, 7, 8 + k, random_range(64, 1500));
    drain(10000);
    for (int k = 0; k < STREAMS; k++) begin
      read_all(LEVEL_FLOW, k, 5);
      read_all(LEVEL_RATING_GROUP, k, 6);
      read_all(LEVEL_SESSION, k, 7);
      read_all(LEVEL_SLICE, 0, 8 + k);
    end

    phase("same index 4, 5 and 6 descriptors apart");
    for (int i = 0; i < 240; i++) begin
      send_void(0, 100 + i % 4, 100 + i % 4, 100 + i % 4, ((60 + i % 4) << 2) | 0, random_range(0, 1500));
      send_void(1, 100 + i % 5, 100 + i % 5, 100 + i % 5, ((60 + i % 5) << 2) | 1, random_range(0, 1500));
      send_void(2, 100 + i % 6, 100 + i % 6, 100 + i % 6, ((60 + i % 6) << 2) | 2, random_range(0, 1500));
      send_void(3, 100 + i % 4, 110 + i % 5, 120 + i % 6, ((60 + i % 4) << 2) | 3, random_range(0, 1500));
    end
    drain(10000);
    for (int k = 0; k < STREAMS; k++)
      for (int j = 0; j < 6; j++) begin
        read_all(LEVEL_FLOW, k, 100 + j);
        read_all(LEVEL_RATING_GROUP, k, 100 + j);
        read_all(LEVEL_SESSION, k, 100 + j);
        read_all(LEVEL_SLICE, 0, ((60 + j) << 2) | k);
      end
    for (int j = 0; j < 6; j++) begin
      read_all(LEVEL_RATING_GROUP, 3, 110 + j);
      read_all(LEVEL_SESSION, 3, 120 + j);
    end

    phase("drops by slice and by session in between");
    for (int j = 0; j < 32; j++)
      write_threshold(LEVEL_SLICE, 0, 512 + j, 48'd0);
    write_threshold(LEVEL_SESSION, 0, 150, 48'd0);
    write_threshold(LEVEL_SESSION, 1, 150, 48'd0);
    write_threshold(LEVEL_SESSION, 2, 150, 48'd0);
    write_threshold(LEVEL_SESSION, 3, 150, 48'd0);
    for (int i = 0; i < 200; i++) begin
      for (int k = 0; k < STREAMS; k++) begin
        int pick;
        int spacing;
        int slice;
        int session;
        pick = random_range(0, 9);
        spacing = 3 + k;
        slice = ((130 + i % spacing) << 2) | k;
        session = 140 + i % spacing;
        if (pick < 3)
          slice = 512 + random_range(0, 31);
        else if (pick < 5)
          session = 150;
        send_void(k, 140 + i % spacing, 140 + i % spacing, session, slice, random_range(0, 1500));
      end
    end
    drain(10000);
    for (int k = 0; k < STREAMS; k++)
      for (int j = 0; j < 6; j++) begin
        read_all(LEVEL_FLOW, k, 140 + j);
        read_all(LEVEL_RATING_GROUP, k, 140 + j);
        read_all(LEVEL_SESSION, k, 140 + j);
      end

    // dropped_base counterexample of the pipeline model
    phase("three descriptors, the middle one dropped by its slice, at each level");
    for (int j = 0; j < 12; j++)
      write_threshold(LEVEL_SLICE, 0, 544 + j, 48'd0);
    for (int k = 0; k < STREAMS; k++)
      for (int level = 0; level < 3; level++) begin
        int base;
        base = 200 + 4 * level;
        write_threshold(LEVEL_SESSION, k, base, 48'd1200);
        for (int i = 0; i < 10; i++)
          send_void(k, base, base, base, (70 << 2) | k, 100);
      end
    drain(10000);
    for (int k = 0; k < STREAMS; k++)
      for (int level = 0; level < 3; level++) begin
        int base;
        int shared_flow;
        int shared_group;
        int shared_session;
        base = 200 + 4 * level;
        shared_flow = level == LEVEL_FLOW ? base : base + 1;
        shared_group = level == LEVEL_RATING_GROUP ? base : base + 1;
        shared_session = level == LEVEL_SESSION ? base : base + 1;
        send_void(k, shared_flow, shared_group, shared_session, (71 << 2) | k, 100);
        send_void(k, level == LEVEL_FLOW ? base : base + 2, level == LEVEL_RATING_GROUP ? base : base + 2,
                  level == LEVEL_SESSION ? base : base + 2, 544 + 3 * k + level, 100);
        send_void(k, shared_flow, shared_group, shared_session, (72 << 2) | k, 100);
        send_void(k, level == LEVEL_FLOW ? base : base + 3, level == LEVEL_RATING_GROUP ? base : base + 3,
                  level == LEVEL_SESSION ? base : base + 3, (73 << 2) | k, 100);
      end
    drain(10000);
    for (int k = 0; k < STREAMS; k++)
      for (int level = 0; level < 3; level++)
        read_all(level, k, 200 + 4 * level);
    case_youngest_link();
    case_write_register();
    finish_checks();
  endtask

  // youngest_link counterexample of the pipeline model
  task automatic case_youngest_link();
    Descriptor items[$];
    phase("three descriptors of one index, the first dropped by its slice at the bank");

    // use fresh over slices, so the bank and not the filter drops the first
    for (int j = 0; j < 12; j++)
      write_threshold(LEVEL_SLICE, 0, 560 + j, 48'd0);
    for (int k = 0; k < STREAMS; k++)
      for (int level = 0; level < 3; level++) begin
        int shared;
        shared = 230 + 4 * level;
        items.push_back(send_level(k, level, shared, shared + 1, 560 + 3 * k + level, 100));
        items.push_back(send_level(k, level, shared, shared + 2, (74 << 2) | k, 200));
        items.push_back(send_level(k, level, shared, shared + 3, (75 << 2) | k, 300));
      end
    drain(10000);

    foreach (items[i])
      if (items[i].forwarded != (i % 3 != 0))
        fail($sformatf("youngest_link: forwarded %0d, expected %0d (%s)", items[i].forwarded, i % 3 != 0, items[i].describe()));
    for (int k = 0; k < STREAMS; k++)
      for (int level = 0; level < 3; level++)
        expect_counts(level, k, 230 + 4 * level, 500, 2, "youngest_link");
  endtask

  // write_register counterexample of the pipeline model
  task automatic case_write_register();
    phase("second descriptor of one index accepted 8 to 16 cycles after the first");
    for (int spacing = 8; spacing <= 16; spacing += 2) begin
      Descriptor pairs[$];
      int step;
      step = (spacing - 8) / 2;
      for (int level = 0; level < 3; level++)
        for (int k = 0; k < STREAMS; k++) begin
          Descriptor first;
          Descriptor second;
          first = send_level(k, level, 160 + 5 * level + step, 250, (76 << 2) | k, 100);
          second = send_level(k, level, 160 + 5 * level + step, 251, (77 << 2) | k, 200);
          first.gap = 24;
          second.gap = spacing;
          pairs.push_back(first);
          pairs.push_back(second);
        end
      drain(10000);

      // check the spacing, then both counts
      for (int i = 0; i < pairs.size(); i += 2) begin
        if (pairs[i + 1].accept_cycle - pairs[i].accept_cycle != spacing)
          fail($sformatf("bench: write_register pair accepted %0d cycles apart, meant %0d (%s)",
                         pairs[i + 1].accept_cycle - pairs[i].accept_cycle, spacing, pairs[i + 1].describe()));
        if (!pairs[i].forwarded || !pairs[i + 1].forwarded)
          fail($sformatf("write_register: a descriptor of the pair was dropped (%s)", pairs[i + 1].describe()));
      end
      for (int level = 0; level < 3; level++)
        for (int k = 0; k < STREAMS; k++)
          expect_counts(level, k, 160 + 5 * level + step, 300, 2, $sformatf("write_register, %0d cycles apart", spacing));
      $display("INFO write_register pairs %0d cycles apart checked", spacing);
    end
  endtask

  // Thresholds, session gate and slice filter
  task automatic test_threshold();
    int accepted_before;
    int accepted_after;
    real rate;

    phase("session and slice crossings at full rate");
    for (int k = 0; k < STREAMS; k++) begin
      write_threshold(LEVEL_SESSION, k, 10, 48'(random_range(3000, 20000)));
      write_threshold(LEVEL_SLICE, 0, (20 << 2) | k, 48'(random_range(3000, 20000)));
    end
    for (int i = 0; i < 120; i++)
      for (int k = 0; k < STREAMS; k++) begin
        send_void(k, 10, 10, 10, (30 << 2) | k, random_range(0, 600));
        send_void(k, 11, 11, 11, (20 << 2) | k, random_range(0, 600));
      end
    drain(10000);
    for (int k = 0; k < STREAMS; k++) begin
      read_all(LEVEL_SESSION, k, 10);
      read_all(LEVEL_SLICE, 0, (20 << 2) | k);
    end

    phase("counts equal to the threshold");
    for (int k = 0; k < STREAMS; k++) begin
      write_threshold(LEVEL_SESSION, k, 12, 48'd1000);
      write_threshold(LEVEL_SLICE, 0, (21 << 2) | k, 48'd1000);
    end
    for (int i = 0; i < 12; i++)
      for (int k = 0; k < STREAMS; k++) begin
        send_void(k, 12, 12, 12, (22 << 2) | k, 100);
        send_void(k, 13, 13, 13, (21 << 2) | k, 100);
      end
    drain(10000);

    // forwarded_lowest counterexample of the pipeline model, the first commit held by bank contention
    phase("younger descriptor while an older forwarded one waits for its commit");
    for (int offset = 0; offset < 8; offset++) begin
      write_threshold(LEVEL_SESSION, 0, 40 + offset, 48'd10000);
      for (int i = 0; i < 9; i++)
        send_void(0, 40, 40, 40 + offset, (31 << 2) | 1, 1100);
    end
    drain(10000);
    for (int offset = 0; offset < 8; offset++) begin
      for (int k = 1; k < STREAMS; k++)
        for (int i = 0; i < 40; i++)
          send_void(k, 50, 50, 50, (random_range(32, 200) << 2) | 0, 64);
      for (int i = 0; i < offset; i++)
        send_void(0, 51, 51, 51, (33 << 2) | 2, 64);
      send_void(0, 52, 52, 52, (34 << 2) | 0, 64);
      send_void(0, 53, 53, 40 + offset, (35 << 2) | 1, 200);
      send_void(0, 53, 53, 40 + offset, (36 << 2) | 2, 64);
      send_void(0, 53, 53, 40 + offset, (37 << 2) | 3, 64);
      drain(10000);
      read_all(LEVEL_SESSION, 0, 40 + offset);
    end

    phase("stream rate with its session near threshold and its slice over");
    write_threshold(LEVEL_SLICE, 0, 4, 48'd1000);
    for (int i = 0; i < 16; i++)
      send_void(1, 60, 60, 60, 4, 64);
    write_threshold(LEVEL_SESSION, 0, 30, 48'd10000);
    for (int i = 0; i < 9; i++)
      send_void(0, 61, 61, 30, (101 << 2) | 1, 1100);
    drain(10000);
    for (int i = 0; i < 700; i++)
      send_void(0, random_range(0, 511), 62, 30, 4, 64);
    accepted_before = accept_count[0];
    wait_core(200);
    accepted_before = accept_count[0];
    wait_core(400);
    accepted_after = accept_count[0];
    rate = real'(accepted_after - accepted_before) / 400.0;
    $display("INFO stream 0 rate %0.3f descriptors per cycle with its session near threshold and its slice over", rate);
    if (accepted_after - accepted_before < 196)
      fail($sformatf("stream 0 rate %0.3f with its slice over, expected one descriptor every two cycles", rate));

    phase("slice clears during that traffic");
    for (int k = 1; k < 3; k++) begin
      valid_percent[k] = 70;
      for (int i = 0; i < 500; i++)
        send_void(k, 63, 63, 63, 4, 64);
    end
    for (int i = 0; i < 4; i++) begin
      wait_fabric(random_range(20, 120));
      clear(LEVEL_SLICE, 0, 4);
      read_all(LEVEL_SLICE, 0, 4);
    end
    wait_fabric(50);
    write_threshold(LEVEL_SLICE, 0, 4, 48'd1000000);
    drain(20000);
    valid_percent[1] = 100;
    valid_percent[2] = 100;
    read_all(LEVEL_SLICE, 0, 4);
    read_all(LEVEL_SESSION, 0, 30);
    case_forwarded_lowest();
    case_late_response();
    case_gate_bounds();
    case_filter_positions();
    finish_checks();
  endtask

  // Counts that saturate, from a preload near the top
  // A count near 2^48 takes about 2^32 descriptors at the ports, so the SRAM
  // model preloads address 250 of every SRAM at the time that the run's
  // plusargs give, which must fall after initialization. The session
  // threshold stays at all ones, so the descriptor that saturates the session
  // is forwarded and every later one is over.
  task automatic test_saturation();
    int preload_ns;
    int preload_address;
    logic [79:0] preload_counts;
    Descriptor items [STREAMS][$];
    bit okay;
    logic [127:0] value;

    phase("counts preloaded near the top by the SRAM model");
    if (!$value$plusargs("sram_preload_ns=%d", preload_ns) || !$value$plusargs("sram_preload_address=%d", preload_address)
        || !$value$plusargs("sram_preload_counts=%h", preload_counts) || preload_address != 250) begin
      fail("saturation: the run names no preload of SRAM address 250");
      return;
    end
    if (now_ps() >= 1000 * longint'(preload_ns))
      fail("saturation: the preload time falls before initialization has ended");
    wait_until_ps(1000 * longint'(preload_ns) + 5000);
    model.preload(preload_address, preload_counts);
    report_model_failures();

    // every level of stream 0 and one slice show the preload
    for (int level = 0; level < 4; level++) begin
      read_entry(level, 0, level == LEVEL_SLICE ? 250 << 2 : 250, 15, 1, okay, value);
      if (okay && value[79:0] != preload_counts)
        fail($sformatf("saturation: %s 250 holds 0x%h, so the SRAM model did not take the preload 0x%h",
                       level_name(level), value[79:0], preload_counts));
    end

    phase("saturation with pending lengths");
    for (int k = 0; k < STREAMS; k++)
      for (int i = 0; i < 6; i++)
        items[k].push_back(send(k, 250, 250, 250, (250 << 2) | k, 600));

    // flow 506 sits at the same address of the second flow SRAM
    for (int k = 0; k < STREAMS; k++)
      for (int i = 0; i < 3; i++)
        send_void(k, 506, 251, 251, (251 << 2) | k, 500);
    drain(4000);

    // check the verdicts, then every count at the top with its packets wrapped
    for (int k = 0; k < STREAMS; k++)
      foreach (items[k][i])
        if (items[k][i].forwarded != (i < 2) || items[k][i].session_over != (i >= 2))
          fail($sformatf("saturation: forwarded %0d and session over %0d, expected %0d and %0d (%s)",
                         items[k][i].forwarded, items[k][i].session_over, i < 2, i >= 2, items[k][i].describe()));
    for (int k = 0; k < STREAMS; k++) begin
      expect_counts(LEVEL_FLOW, k, 250, BYTES_MAX, 0, "saturation");
      expect_counts(LEVEL_RATING_GROUP, k, 250, BYTES_MAX, 0, "saturation");
      expect_counts(LEVEL_SESSION, k, 250, BYTES_MAX, 0, "saturation");
      expect_counts(LEVEL_SLICE, 0, (250 << 2) | k, BYTES_MAX, 0, "saturation");
      expect_counts(LEVEL_FLOW, k, 506, BYTES_MAX, 1, "saturation");
    end
    finish_checks();
  endtask

  // forwarded_lowest counterexample of the pipeline model, the first commit held by verdict ready
  task automatic case_forwarded_lowest();
    phase("younger descriptor of a session while verdict ready holds the older one's commit");
    for (int spacing = 2; spacing <= 20; spacing += 2) begin
      int session;
      Descriptor first;
      Descriptor second;
      session = 70 + spacing / 2;
      write_threshold(LEVEL_SESSION, 0, session, 48'd1000);
      send_void(0, 70, 70, session, (38 << 2) | 1, 499);
      send_void(0, 70, 70, session, (38 << 2) | 1, 499);
      drain(2000);

      // fill the skid buffer ahead of the first, so that it cannot commit
      ready_hold[0] = 1;
      for (int i = 0; i < 3; i++)
        send_void(0, 71, 71, 69, (39 << 2) | 2, 64);
      first = send(0, 72, 72, session, (38 << 2) | 1, 2);
      second = send(0, 73, 73, session, (39 << 2) | 3, 64);
      second.gap = spacing;
      wait_accepted(second, 2000);
      wait_core(40);
      ready_hold[0] = 0;
      drain(2000);

      if (second.accept_cycle - first.accept_cycle != spacing)
        fail($sformatf("bench: forwarded_lowest pair accepted %0d cycles apart, meant %0d",
                       second.accept_cycle - first.accept_cycle, spacing));
      if (!first.forwarded)
        fail($sformatf("forwarded_lowest: the descriptor that reaches the threshold was dropped (%s)", first.describe()));
      if (!second.session_over)
        fail($sformatf("forwarded_lowest: descriptor %0d cycles behind one that reached the session threshold was not over (%s)",
                       spacing, second.describe()));
      expect_counts(LEVEL_SESSION, 0, session, 1000, 3, "forwarded_lowest");
    end
  endtask

  // Lengths with every bit position in use
  function automatic int mixed_length();
    int pick;
    pick = random_range(0, 9);
    if (pick < 4)
      return random_range(1, 15);
    if (pick < 8)
      return random_range(16, 2047);
    return random_range(2048, 65535);
  endfunction

  // Session thresholds one byte either side of a running count, decided by the gate's bounds
  task automatic case_gate_bounds();
    phase("session threshold at a running count and one byte above, older lengths in flight or answered");
    for (int trial = 0; trial < 48; trial++) begin
      bit held;
      bit bank_drop;
      int session;
      int count;
      int lengths [STREAMS][$];
      int dropped [STREAMS];
      longint threshold [STREAMS];
      Descriptor items [STREAMS][$];

      // verdicts held in odd trials, so the older lengths come back before the commits
      held = trial % 2;
      bank_drop = (trial / 2) % 2;
      session = 160 + trial;
      count = held ? 12 : 13;

      // draw the lengths and put the threshold at the count before one descriptor, or one byte above
      for (int k = 0; k < STREAMS; k++) begin
        int crossing;
        longint sum;
        crossing = random_range(1, count - 2);
        dropped[k] = bank_drop ? random_range(0, crossing - 1) : -1;
        sum = 0;
        for (int i = 0; i < count; i++) begin
          lengths[k].push_back(mixed_length());
          if (i < crossing && i != dropped[k])
            sum += lengths[k][i];
        end
        threshold[k] = sum + (trial / 4) % 2;
        write_threshold(LEVEL_SESSION, k, session, 48'(threshold[k]));
        if (bank_drop)
          write_threshold(LEVEL_SLICE, 0, 4 * (160 + trial) + k, 48'd0);
      end

      // send the runs back to back, with one descriptor to a slice that the bank finds over in bank-drop trials
      if (held)
        for (int k = 0; k < STREAMS; k++)
          ready_hold[k] = 1;
      for (int i = 0; i < count; i++)
        for (int k = 0; k < STREAMS; k++)
          items[k].push_back(send(k, session, session, session,
                                  i == dropped[k] ? 4 * (160 + trial) + k : (110 << 2) | k, lengths[k][i]));
      if (held) begin
        wait_core(80);
        for (int k = 0; k < STREAMS; k++)
          ready_hold[k] = 0;
      end
      drain(4000);

      // compare every verdict with the running count
      for (int k = 0; k < STREAMS; k++) begin
        longint sum;
        sum = 0;
        foreach (items[k][i]) begin
          bit over;
          bit forward;
          over = sum >= threshold[k];
          forward = !over && i != dropped[k];
          if (items[k][i].session_over != over || items[k][i].forwarded != forward)
            fail($sformatf("gate bounds, trial %0d: session bit %0d and forwarded %0d, expected %0d and %0d at count %0d of threshold %0d (%s)",
                           trial, items[k][i].session_over, items[k][i].forwarded, over, forward, sum, threshold[k],
                           items[k][i].describe()));
          if (forward)
            sum += items[k][i].length;
        end
      end
    end
    $display("INFO gate bounds, 48 trials on each stream checked");
  endtask

  // Over slices of one filter round: A, B with slice bit 3 flipped, and a spacer
  function automatic int filter_slice(int round, int part, int k);
    int row;
    row = 128 + 4 * round + (part == 1 ? 2 : (part == 2 ? 1 : 0));
    return (row << 2) | k;
  endfunction

  // Over slices in every filter position, each at full rate with its session one byte below threshold
  task automatic case_filter_positions();
    int session;
    longint slowest;
    phase("over slices filtered at full rate with the session one byte below threshold, three new slices a round");
    session = 220;
    for (int k = 0; k < STREAMS; k++) begin
      write_threshold(LEVEL_SESSION, k, session, 48'd1000);
      send_void(k, session, session, session, (110 << 2) | k, 999);
    end
    for (int round = 0; round < 8; round++)
      for (int part = 0; part < 3; part++)
        for (int k = 0; k < STREAMS; k++)
          write_threshold(LEVEL_SLICE, 0, filter_slice(round, part, k), 48'd0);
    drain(4000);
    slowest = 0;

    // three new over slices a round move the filter's insertion place through all of it
    for (int round = 0; round < 8; round++) begin
      Descriptor runs [STREAMS][2][$];
      for (int k = 0; k < STREAMS; k++) begin
        for (int part = 0; part < 2; part++)
          for (int i = 0; i < 100; i++)
            runs[k][part].push_back(send(k, session, session, session, filter_slice(round, part, k), 64));
        for (int i = 0; i < 4; i++)
          send_void(k, session, session, session, filter_slice(round, 2, k), 64);
      end
      drain(6000);

      // sixty acceptances well inside each run, one every two cycles
      for (int k = 0; k < STREAMS; k++)
        for (int part = 0; part < 2; part++) begin
          longint cycles;
          cycles = runs[k][part][89].accept_cycle - runs[k][part][30].accept_cycle;
          if (cycles > slowest)
            slowest = cycles;
          if (cycles > 126)
            fail($sformatf("filter round %0d: stream %0d took %0d cycles for 59 descriptors to over slice %0d, expected one every two cycles",
                           round, k, cycles, filter_slice(round, part, k)));
        end
    end
    $display("INFO filter rounds, 16 runs on each stream checked, the slowest took %0d cycles for 59 descriptors", slowest);
  endtask

  // Find where one slice clear falls in a stream's run to that slice, which starts from a count of zero
  function automatic int clear_position(Descriptor items[$], longint threshold, longint start_ps, longint end_ps,
                                        longint read_bytes, longint read_packets);
    for (int cut = 0; cut <= items.size(); cut++) begin
      longint bytes;
      longint packets;
      bit fits;
      bytes = 0;
      packets = 0;
      fits = 1;
      foreach (items[i]) begin
        if (i == cut) begin
          bytes = 0;
          packets = 0;
        end
        if (i < cut && items[i].accept_ps > end_ps)
          fits = 0;
        if (i >= cut && items[i].verdict_ps < start_ps)
          fits = 0;
        if (items[i].forwarded == (bytes >= threshold))
          fits = 0;
        if (items[i].forwarded) begin
          bytes += items[i].length;
          packets++;
        end
      end
      if (cut == items.size()) begin
        bytes = 0;
        packets = 0;
      end
      if (fits && bytes == read_bytes && packets == read_packets)
        return cut;
    end
    return -1;
  endfunction

  // Spell a run's verdicts as f, d and s, with a bar where acceptances pass a time
  function automatic string verdict_pattern(Descriptor items[$], longint mark_ps);
    string pattern;
    bit marked;
    pattern = "";
    marked = 0;
    foreach (items[i]) begin
      if (!marked && items[i].accept_ps > mark_ps) begin
        pattern = {pattern, "|"};
        marked = 1;
      end
      if (items[i].session_over)
        pattern = {pattern, "s"};
      else
        pattern = {pattern, items[i].forwarded ? "f" : "d"};
    end
    return pattern;
  endfunction

  // late_response counterexample of the message model
  task automatic case_late_response();
    int slice;
    slice = (45 << 2) | 0;
    phase("slice clear while one stream crosses the slice threshold at full rate");
    write_threshold(LEVEL_SLICE, 0, slice, 48'd1000);
    for (int delay = 0; delay < 30; delay++) begin
      Descriptor items[$];
      longint start_ps;
      longint end_ps;
      bit okay;
      logic [127:0] value;
      int cut;
      clear(LEVEL_SLICE, 0, slice);
      for (int i = 0; i < 60; i++)
        items.push_back(send(0, 100, 100, 100, slice, 100));

      // clear counted from the sixth acceptance, ahead of the crossing at the tenth
      wait_accepted(items[5], 2000);
      wait_core(delay);
      clear(LEVEL_SLICE, 0, slice);
      start_ps = clear_start_ps;
      end_ps = clear_end_ps;
      drain(4000);
      read_entry(LEVEL_SLICE, 0, slice, 15, 1, okay, value);
      if (!okay)
        continue;
      cut = clear_position(items, 1000, start_ps, end_ps, value[47:0], value[79:48]);
      if (cut < 0)
        fail($sformatf("late_response: no place for the clear %0d cycles after the sixth acceptance fits the count of %0d bytes and the verdicts %s (bar at the end of the clear)",
                       delay, value[47:0], verdict_pattern(items, end_ps)));
      else
        $display("INFO late_response, clear %0d cycles after the sixth acceptance falls before descriptor %0d, %0d counted since",
                 delay, cut + 1, value[79:48]);
    end
  endtask

  // Streams contending for banks and slices
  task automatic test_contention();
    longint start_count [STREAMS];
    longint share [STREAMS];
    longint total;

    phase("four streams on one bank");
    for (int i = 0; i < 400; i++)
      for (int k = 0; k < STREAMS; k++)
        send_void(k, random_range(0, 511), random_range(0, 255), random_range(0, 255),
                  random_range(0, 255) << 2, random_range(64, 1500));

    // measure the share of each stream while the bank is saturated
    wait_core(200);
    for (int k = 0; k < STREAMS; k++)
      start_count[k] = accept_count[k];
    wait_core(1000);
    total = 0;
    for (int k = 0; k < STREAMS; k++) begin
      share[k] = accept_count[k] - start_count[k];
      total += share[k];
    end
    $display("INFO one bank, descriptors accepted in 1000 cycles per stream %0d %0d %0d %0d", share[0], share[1], share[2], share[3]);
    for (int k = 0; k < STREAMS; k++)
      if (share[k] < 100)
        fail($sformatf("stream %0d got %0d of %0d descriptors at a shared bank, not a round-robin share", k, share[k], total));
    if (total < 450)
      fail($sformatf("a saturated bank took %0d descriptors in 1000 cycles, expected one every two cycles", total));
    drain(20000);

    phase("four streams on one slice");
    for (int i = 0; i < 150; i++)
      for (int k = 0; k < STREAMS; k++)
        send_void(k, random_range(0, 511), random_range(0, 255), random_range(0, 255), 12, random_range(0, 1500));
    drain(20000);
    read_all(LEVEL_SLICE, 0, 12);

    phase("four streams crossing one slice threshold");
    write_threshold(LEVEL_SLICE, 0, 13, 48'd60000);
    for (int i = 0; i < 80; i++)
      for (int k = 0; k < STREAMS; k++)
        send_void(k, random_range(0, 511), random_range(0, 255), 20 + k, 13, random_range(200, 1000));
    drain(20000);
    read_all(LEVEL_SLICE, 0, 13);

    phase("random slices");
    for (int i = 0; i < 300; i++)
      for (int k = 0; k < STREAMS; k++)
        send_void(k, random_range(0, 511), random_range(0, 255), random_range(0, 255),
                  random_range(0, 1023), random_range(0, 1500));
    drain(20000);
    case_slice_write_order();
    read_back(40);
    finish_checks();
  endtask

  // Slice clear against descriptors that wait in the crossbar and one that the filter drops, also the clear_order counterexample of the message model
  task automatic case_slice_write_order();
    phase("slice clear behind requests waiting at a contended bank");
    write_threshold(LEVEL_SLICE, 0, 8, 48'd1000);
    for (int delay = 0; delay < 40; delay++)
      slice_write_order_trial(0, delay);

    // X is accepted long before its request at a contended bank, so sweep again from an estimate of that request
    for (int delay = 0; delay < 40; delay++)
      slice_write_order_trial(1, delay);
    drain(20000);
  endtask

  task automatic slice_write_order_trial(bit from_request, int delay);
    Descriptor run[$];
    Descriptor tail[$];
    bit okay;
    bit order_broken;
    logic [127:0] value;
    int forwards;
    int cut;
    string pattern;
    string names[16];
    string origin;

    // keep bank 0 busy from the other three streams
    for (int k = 1; k < STREAMS; k++)
      while (queued[k].size() < 80)
        send_void(k, random_range(0, 511), random_range(0, 255), random_range(0, 255),
                  random_range(16, 215) << 2, random_range(1, 1500));
    clear(LEVEL_SLICE, 0, 8);
    wait_core(30);

    // F1 to F9, X, Y, A and B back to back
    for (int i = 0; i < 13; i++)
      run.push_back(send(0, 91, 91, 91, 8, 100));

    // start the clear from X's acceptance, or from F7's verdict
    // X's request waits for the credit that F8's grant returns. F8 is granted one bank round (8 cycles) after F7, whose
    // verdict reaches the pin 7 cycles after its grant, so X's request leaves about 2 cycles after F7's verdict.
    if (!from_request) begin
      origin = "X's acceptance";
      wait_accepted(run[9], 2000);
      wait_core(delay);
    end else begin
      origin = "X's estimated request";
      wait_answered(run[6], 2000);
      wait_core(2 + delay);
    end
    clear(LEVEL_SLICE, 0, 8);

    // C1 and C2 after the clear
    for (int i = 10; i < 13; i++)
      tail.push_back(run[i]);
    run.push_back(send(0, 91, 91, 91, 8, 100));
    run.push_back(send(0, 91, 91, 91, 8, 100));
    tail.push_back(run[13]);
    tail.push_back(run[14]);
    wait_answered(run[14], 4000);
    read_entry(LEVEL_SLICE, 0, 8, 15, 1, okay, value);

    // F1 to X forwarded
    for (int i = 0; i < 10; i++)
      if (!run[i].forwarded)
        fail($sformatf("slice write order, %0d cycles after %s: descriptor %0d of the run dropped below the threshold (%s)",
                       delay, origin, i + 1, run[i].describe()));

    // drops before forwards from Y on
    order_broken = 0;
    forwards = 0;
    pattern = "";
    foreach (tail[i]) begin
      pattern = {pattern, tail[i].forwarded ? "f" : "d"};
      if (tail[i].forwarded)
        forwards++;
      else if (forwards > 0)
        order_broken = 1;
    end
    if (order_broken)
      fail($sformatf("slice write order, %0d cycles after %s: verdicts of Y, A, B, C1 and C2 are %s, a drop after a forward",
                     delay, origin, pattern));

    // count since the clear
    if (!okay)
      return;
    names = '{"F1", "F2", "F3", "F4", "F5", "F6", "F7", "F8", "F9", "X", "Y", "A", "B", "C1", "C2", "the end"};
    cut = clear_position(run, 1000, clear_start_ps, clear_end_ps, value[47:0], value[79:48]);
    if (cut < 0 || value[127:80] != 1000)
      fail($sformatf("slice write order, %0d cycles after %s: slice 8 holds %0d packets, %0d bytes and threshold %0d, which no place of the clear explains",
                     delay, origin, value[79:48], value[47:0], value[127:80]));
    else
      $display("INFO slice write order, clear %0d cycles after %s falls before %s, Y A B C1 C2 %s",
               delay, origin, names[cut], pattern);
  endtask

  // AHB during traffic, errors and status
  task automatic test_ahb();
    logic [31:0] status;
    bit okay;
    int carry_reads;

    phase("AHB status register");
    read_status(status, okay);
    if (!okay)
      fail("status read got ERROR after initialization");
    if (status[1:0] != 2'b11)
      fail($sformatf("status word 0 read 0x%h, expected initialization done and core reset seen", status));
    begin
      AhbTransfer transfer;
      transfer = make_transfer(17'h14000, 1'b1, 3'd2, 32'h2);
      ahb_single(transfer);
      if (transfer.response)
        fail("status write of bit 1 got ERROR");
    end
    read_status(status, okay);
    if (status[1:0] != 2'b01)
      fail($sformatf("status word 0 read 0x%h after clearing bit 1, expected 0x1", status));

    phase("AHB error responses");
    expect_error(entry_address(LEVEL_SESSION, 1, 3, 0), 1'b0, 3'd0, "byte read");
    expect_error(entry_address(LEVEL_SESSION, 1, 3, 0), 1'b0, 3'd1, "halfword read");
    expect_error(entry_address(LEVEL_SESSION, 1, 3, 0), 1'b0, 3'd3, "doubleword read");
    expect_error(entry_address(LEVEL_SLICE, 0, 9, 2), 1'b1, 3'd0, "byte write");
    expect_error(entry_address(LEVEL_FLOW, 2, 9, 0), 1'b1, 3'd1, "halfword write");
    expect_error(entry_address(LEVEL_SESSION, 1, 3, 3), 1'b1, 3'd3, "doubleword write");
    expect_error(entry_address(LEVEL_FLOW, 2, 9, 1) | 17'h1, 1'b0, 3'd2, "misaligned read");
    expect_error(entry_address(LEVEL_FLOW, 2, 9, 0) | 17'h2, 1'b1, 3'd2, "misaligned write");
    expect_error(entry_address(LEVEL_SLICE, 0, 9, 3) | 17'h3, 1'b0, 3'd2, "misaligned read");
    expect_error(17'h14010, 1'b0, 3'd2, "unmapped read");
    expect_error(17'h14ffc, 1'b1, 3'd2, "unmapped write");
    expect_error(17'h1fffc, 1'b0, 3'd2, "unmapped read");
    expect_error(17'h18000, 1'b1, 3'd2, "unmapped write");
    for (int word = 1; word < 4; word++) begin
      expect_error(entry_address(LEVEL_FLOW, 1, 17, word), 1'b1, 3'd2, "read-only flow word write");
      expect_error(entry_address(LEVEL_RATING_GROUP, 1, 17, word), 1'b1, 3'd2, "read-only rating-group word write");
      expect_error(17'h14000 | 17'(word << 2), 1'b1, 3'd2, "read-only status word write");
    end
    expect_error(entry_address(LEVEL_SESSION, 1, 17, 1), 1'b1, 3'd2, "read-only session word write");
    expect_error(entry_address(LEVEL_SLICE, 0, 17, 1), 1'b1, 3'd2, "read-only slice word write");
    begin
      AhbTransfer list[$];
      AhbTransfer idle;
      AhbTransfer busy;
      idle = make_transfer(17'h00000, 1'b0, 3'd2, 32'h0);
      busy = make_transfer(17'h10000, 1'b1, 3'd2, 32'h0);
      idle.trans = TRANS_IDLE;
      busy.trans = TRANS_BUSY;
      list.push_back(idle);
      list.push_back(busy);
      ahb_run(list);
    end
    read_all(LEVEL_FLOW, 2, 9);
    read_all(LEVEL_SESSION, 1, 3);
    read_all(LEVEL_SLICE, 0, 9);
    read_all(LEVEL_FLOW, 1, 17);
    read_all(LEVEL_RATING_GROUP, 1, 17);
    read_all(LEVEL_SESSION, 1, 17);
    read_all(LEVEL_SLICE, 0, 17);

    phase("snapshot kept until a clear or threshold write of another entry");
    for (int variant = 0; variant < 2; variant++) begin
      int level;
      int index;
      logic [127:0] first;
      logic [127:0] second;
      AhbTransfer lone;
      level = variant == 0 ? LEVEL_SESSION : LEVEL_SLICE;
      index = variant == 0 ? 12 : 48;
      read_entry(level, 0, index, 15, 1, okay, first);
      for (int i = 0; i < 5; i++)
        send_void(0, 12, 12, 12, 48, 100);
      drain(2000);

      // read word 1 alone from the snapshot taken before the traffic
      lone = make_transfer(entry_address(level, 0, index, 1), 1'b0, 3'd2, 32'h0);
      ahb_single(lone);
      if (!lone.done || lone.response)
        fail("AHB read of word 1 of the snapshot entry got ERROR");
      else if (lone.rdata != first[63:32])
        fail($sformatf("word 1 of the snapshot entry read 0x%h, expected the snapshot's 0x%h", lone.rdata, first[63:32]));

      // empty the snapshot through another entry, so word 1 takes a new one
      if (variant == 0)
        clear(LEVEL_FLOW, 0, 13);
      else
        write_threshold(LEVEL_SESSION, 1, 13, 48'd500000);
      read_entry(level, 0, index, 2, 1, okay, second);
      if (okay && second[63:32] == first[63:32])
        fail($sformatf("word 1 of stream 0 %s %0d still read the old snapshot after a %s of another entry",
                       level_name(level), index, variant == 0 ? "clear" : "threshold write"));
    end

    phase("clears and threshold writes during traffic");
    for (int i = 0; i < 700; i++)
      for (int k = 0; k < STREAMS; k++)
        send_void(k, random_range(0, 3), random_range(0, 3), random_range(0, 3),
                  (random_range(0, 3) << 2) | k, random_range(64, 1500));
    wait_core(100);
    for (int round = 0; round < 3; round++) begin
      int k;
      k = random_range(0, 3);
      clear(LEVEL_FLOW, k, random_range(0, 3));
      read_all(LEVEL_FLOW, k, random_range(0, 3));
      clear(LEVEL_RATING_GROUP, k, random_range(0, 3));
      read_all(LEVEL_RATING_GROUP, k, random_range(0, 3));
      write_threshold(LEVEL_SESSION, k, random_range(0, 3), 48'(random_range(20000, 200000)));
      clear(LEVEL_SESSION, k, random_range(0, 3));
      read_all(LEVEL_SESSION, k, random_range(0, 3));
      write_threshold(LEVEL_SLICE, 0, (random_range(0, 3) << 2) | k, 48'(random_range(20000, 200000)));
      clear(LEVEL_SLICE, 0, (random_range(0, 3) << 2) | k);
      read_all(LEVEL_SLICE, 0, (random_range(0, 3) << 2) | k);
    end
    drain(20000);
    for (int k = 0; k < STREAMS; k++)
      for (int j = 0; j < 4; j++) begin
        read_all(LEVEL_FLOW, k, j);
        read_all(LEVEL_RATING_GROUP, k, j);
        read_all(LEVEL_SESSION, k, j);
        read_all(LEVEL_SLICE, 0, (j << 2) | k);
      end

    phase("throughput with AHB reads running");
    for (int i = 0; i < 2400; i++)
      for (int k = 0; k < STREAMS; k++)
        send_void(k, random_range(0, 15), random_range(0, 15), random_range(0, 15),
                  (random_range(0, 15) << 2) | k, 64);
    background_read_count = 0;
    background_reads = 1;
    open_window(300, 4000);
    begin
      longint reads_before;
      longint reads_in_window;
      real rate;
      while (core_cycle < window_start)
        @(posedge core_clk);
      reads_before = background_read_count;
      while (core_cycle < window_end)
        @(posedge core_clk);
      reads_in_window = background_read_count - reads_before + 1;
      background_reads = 0;
      rate = real'(window_verdicts) / 4000.0;
      $display("INFO %0d entry reads in the window, %0.4f descriptors per cycle", reads_in_window, rate);
      if (window_verdicts < 8000 - reads_in_window - 8)
        fail($sformatf("rate %0.4f with %0d entry reads running; each read may take one slot", rate, reads_in_window));
    end
    drain(20000);

    phase("reads across a 2^32-byte carry");
    for (int i = 0; i < 65600; i++)
      send_void(0, 7, 7, 7, 28, 65535);
    carry_reads = 0;
    while (accept_count[0] < 65300)
      @(posedge core_clk);
    while (accept_count[0] < 65560 && !finished) begin
      read_all(LEVEL_SESSION, 0, 7);
      read_all(LEVEL_FLOW, 0, 7);
      read_all(LEVEL_RATING_GROUP, 0, 7);
      read_all(LEVEL_SLICE, 0, 28);
      carry_reads += 4;
    end
    $display("INFO %0d snapshot reads across the carry", carry_reads);
    drain(20000);
    read_all(LEVEL_SESSION, 0, 7);
    read_all(LEVEL_SLICE, 0, 28);
    finish_checks();
  endtask

  // Verdict backpressure
  task automatic random_traffic(int count, int pool);
    for (int i = 0; i < count; i++)
      for (int k = 0; k < STREAMS; k++)
        send_void(k, random_range(0, pool - 1), random_range(0, pool - 1), random_range(0, pool - 1),
                  random_range(0, 4 * pool - 1), random_length());
  endtask

  task automatic test_backpressure();
    int most;
    most = 0;

    phase("long holds of verdict ready");
    for (int k = 0; k < STREAMS; k++)
      write_threshold(LEVEL_SESSION, k, 3, 48'(random_range(20000, 60000)));
    write_threshold(LEVEL_SLICE, 0, 5, 48'd40000);
    random_traffic(600, 8);
    for (int round = 0; round < 6; round++) begin
      int k;
      k = round % STREAMS;
      ready_hold[k] = 1;
      for (int wait_cycle = 0; wait_cycle < random_range(300, 700); wait_cycle++) begin
        @(posedge core_clk);
        if (outstanding[k].size() > most)
          most = outstanding[k].size();
      end
      ready_hold[k] = 0;
    end
    $display("INFO at most %0d descriptors accepted without a verdict while ready was held", most);
    if (most > 40)
      fail($sformatf("stream kept accepting with verdict ready held: %0d outstanding", most));
    drain(20000);

    phase("verdict ready toggled at random");
    ready_percent[0] = 50;
    ready_percent[1] = 20;
    ready_percent[2] = 90;
    ready_percent[3] = 35;
    random_traffic(500, 8);
    drain(40000);

    // give each stream each of the four ready rates in turn
    phase("verdict ready rates rotated across the streams");
    for (int round = 1; round < 4; round++) begin
      int rates [4];
      rates = '{50, 20, 90, 35};
      for (int k = 0; k < STREAMS; k++)
        ready_percent[k] = rates[(k + round) % 4];
      random_traffic(150, 8);
      drain(40000);
    end

    phase("partition write while the verdict link is held");
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    ready_percent[2] = 100;
    ready_percent[3] = 100;
    random_traffic(200, 8);
    wait_core(100);
    ready_hold[2] = 1;
    held_write_done = 0;
    fork
      begin
        clear(LEVEL_SESSION, 2, 3);
        held_write_done = 1;
      end
    join_none
    wait_core(500);
    ready_hold[2] = 0;
    drain(20000);
    while (!held_write_done)
      @(posedge fabric_clk);
    for (int j = 0; j < 8; j++) begin
      read_all(LEVEL_SESSION, 2, j);
      read_all(LEVEL_SLICE, 0, j);
    end
    read_back(30);
    finish_checks();
  endtask

  // Core reset alone during traffic
  task automatic test_core_reset();
    logic [31:0] status;
    bit okay;
    logic [127:0] value;

    for (int round = 0; round < 2; round++) begin
      AhbTransfer waiting;
      AhbTransfer during[$];
      bit during_served[$];
      AhbTransfer after[$];
      bit after_served[$];
      AhbTransfer staging;
      AhbTransfer status_during [4];
      AhbTransfer status_after [4];
      AhbTransfer status_last;
      AhbTransfer high;
      AhbEvent threshold_event;
      logic [15:0] staged;
      logic [31:0] high_word;
      int staged_stream;
      longint release_ps;

      phase($sformatf("core reset %0d in mid-traffic with AHB reads", round));
      write_threshold(LEVEL_SESSION, 1, 200, 48'd5000);
      write_threshold(LEVEL_SLICE, 0, 900, 48'd7000);
      for (int k = 0; k < STREAMS; k++)
        for (int i = 0; i < 10; i++)
          send_void(k, 300, 200, 200, 900 + k, 500);
      random_traffic(400, 8);
      background_reads = 1;
      wait_core(500 + 100 * round);
      background_reads = 0;
      while (ahb_queue.size() != 0 || ahb_address_phase != null || ahb_data_phase != null)
        @(posedge fabric_clk);

      // clear core reset seen before the reset
      status_word0(1'b1, 32'h2, status);
      status_word0(1'b0, 32'h0, status);
      if (status[1:0] != 2'b01)
        fail($sformatf("status word 0 read 0x%h after clearing bit 1, expected 0x1", status));

      // reset while one read waits on the core, with the entry in the snapshot
      read_all(LEVEL_SESSION, 1, 2);
      waiting = make_transfer(entry_address(LEVEL_SESSION, 1, 2, 0), 1'b0, 3'd2, 32'h0);
      ahb_queue.push_back(waiting);
      while (waiting.start_ps == 0)
        @(posedge fabric_clk);
      fork
        core_reset(100, 0.2 + 0.3 * round);
      join_none
      wait_fabric(4);

      // entry and timestamp accesses get ERROR, the status words and the staging write do not
      staged_stream = 2 + round;
      staged = 16'(random32());
      staging = make_transfer(entry_address(LEVEL_SESSION, staged_stream, 210, 2), 1'b1, 3'd2, {staged, 16'(random32())});
      for (int i = 0; i < 3; i++) begin
        during.push_back(make_transfer(entry_address(LEVEL_FLOW, 0, i, 0), 1'b0, 3'd2, 32'h0));
        during_served.push_back(0);
      end
      during.push_back(make_transfer(entry_address(LEVEL_FLOW, 0, 3, 0), 1'b1, 3'd2, 32'h0));
      during_served.push_back(0);
      during.push_back(make_transfer(entry_address(LEVEL_SLICE, 0, 3, 3), 1'b1, 3'd2, 32'h1));
      during_served.push_back(0);
      during.push_back(make_transfer(entry_address(LEVEL_SESSION, 1, 2, 1), 1'b0, 3'd2, 32'h0));
      during_served.push_back(0);
      for (int word = 0; word < 4; word++) begin
        status_during[word] = make_transfer(17'h14000 | 17'(word << 2), 1'b0, 3'd2, 32'h0);
        during.push_back(status_during[word]);
        during_served.push_back(word != 1);
      end
      if (round == 0) begin
        during.push_back(staging);
        during_served.push_back(1);
      end
      ahb_run(during);
      if (waiting.done && !waiting.response && waiting.end_ps > 0)
        $display("INFO the waiting read ended with OKAY before the reset was seen");
      else if (!waiting.done || !waiting.response)
        fail("AHB read waiting on the core at the core reset did not end with ERROR");
      foreach (during[i]) begin
        if (during_served[i] && (!during[i].done || during[i].response))
          fail($sformatf("AHB transfer at 0x%h (write %0d) during the core reset got ERROR, expected OKAY",
                         during[i].address, during[i].write));
        if (!during_served[i] && (!during[i].done || !during[i].response))
          fail($sformatf("AHB transfer at 0x%h (write %0d) during the core reset got OKAY, expected ERROR",
                         during[i].address, during[i].write));
      end
      if (status_during[0].start_ps - core_fall_ps < longint'(20.0 * core_period * 1000.0)
          || (core_rst_n == 1 && during[during.size() - 1].end_ps > core_rise_ps))
        fail("bench: the transfers meant for the core reset did not fall inside it");
      if (status_during[0].rdata[1:0] != 2'b10)
        fail($sformatf("status word 0 read 0x%h during the core reset, expected 0x2", status_during[0].rdata));
      if (status_during[3].rdata != 0)
        fail($sformatf("status word 3 read 0x%h during the core reset, expected 0", status_during[3].rdata));

      // transfers in the first fabric cycle after the release and during initialization
      wait (core_rst_n == 1);
      release_ps = now_ps();
      for (int i = 0; i < 3; i++) begin
        after.push_back(make_transfer(entry_address(LEVEL_SESSION, 1, 2, i), 1'b0, 3'd2, 32'h0));
        after_served.push_back(0);
      end
      for (int word = 0; word < 4; word++) begin
        status_after[word] = make_transfer(17'h14000 | 17'(word << 2), 1'b0, 3'd2, 32'h0);
        after.push_back(status_after[word]);
        after_served.push_back(word != 1);
      end
      after.push_back(make_transfer(entry_address(LEVEL_RATING_GROUP, 1, 2, 0), 1'b1, 3'd2, 32'h0));
      after_served.push_back(0);
      if (round == 1) begin
        after.push_back(staging);
        after_served.push_back(1);
      end

      // write 1 to bit 1 while the core initializes
      after.push_back(make_transfer(17'h14000, 1'b1, 3'd2, 32'h2));
      after_served.push_back(1);
      status_last = make_transfer(17'h14000, 1'b0, 3'd2, 32'h0);
      after.push_back(status_last);
      after_served.push_back(1);
      ahb_run(after);
      foreach (after[i]) begin
        if (after_served[i] && (!after[i].done || after[i].response))
          fail($sformatf("AHB transfer at 0x%h (write %0d) during initialization got ERROR, expected OKAY",
                         after[i].address, after[i].write));
        if (!after_served[i] && (!after[i].done || !after[i].response))
          fail($sformatf("AHB transfer at 0x%h (write %0d) during initialization got OKAY, expected ERROR",
                         after[i].address, after[i].write));
      end
      if (after[0].start_ps - release_ps > 4000)
        fail("bench: the first transfer after the core reset started late");
      if (status_last.end_cycle - core_release_cycle > 200)
        fail("bench: the transfers during initialization ended more than 200 cycles after the release");
      if (status_after[0].rdata[1:0] != 2'b10)
        fail($sformatf("status word 0 read 0x%h during initialization, expected 0x2", status_after[0].rdata));
      if (status_after[3].rdata != 0)
        fail($sformatf("status word 3 read 0x%h during initialization, expected 0", status_after[3].rdata));
      if (status_last.rdata[1:0] != 2'b10)
        fail($sformatf("status word 0 read 0x%h after writing 1 to bit 1 during initialization, expected 0x2",
                       status_last.rdata));
      wait_initialized();

      // the first status read after initialization, then an entry read
      begin
        int tries;
        tries = 0;
        do begin
          read_status(status, okay);
          tries++;
        end while (!okay && tries < 20);
        if (!okay)
          fail("status reads still get ERROR 20 reads after initialization ended");
        if (status[1:0] != 2'b11)
          fail($sformatf("status word 0 read 0x%h after a core reset, expected 0x3", status));
      end
      read_entry(LEVEL_SESSION, 1, 200, 15, 1, okay, value);
      if (okay && value != {48'hffff_ffff_ffff, 32'h0, 48'h0})
        fail($sformatf("session entry not reinitialized after the core reset: 0x%h", value));
      read_entry(LEVEL_SLICE, 0, 900, 15, 1, okay, value);
      if (okay && value != {48'hffff_ffff_ffff, 32'h0, 48'h0})
        fail($sformatf("slice entry not reinitialized after the core reset: 0x%h", value));
      for (int k = 0; k < STREAMS; k++) begin
        read_entry(LEVEL_FLOW, k, 300, 15, 1, okay, value);
        if (okay && value != '0)
          fail($sformatf("flow entry not reinitialized after the core reset: 0x%h", value));
        read_all(LEVEL_RATING_GROUP, k, 200);
        read_all(LEVEL_SESSION, k, 200);
      end

      // complete the threshold staged while the core was away
      high_word = random32();
      high = make_transfer(entry_address(LEVEL_SESSION, staged_stream, 210, 3), 1'b1, 3'd2, high_word);
      ahb_single(high);
      if (!high.done || high.response) begin
        fail("threshold high word write after the core reset got ERROR");
      end else begin
        snapshot_id = SNAPSHOT_EMPTY;
        threshold_event = make_event(EVENT_THRESHOLD, high.start_ps, high.end_ps,
                                     $sformatf("threshold write at cycle %0d, staged during the core reset", high.start_cycle));
        threshold_event.threshold = {high_word, staged};
        threshold_event.drains = 1;
        model.add_event(LEVEL_SESSION, staged_stream, 210, threshold_event);
      end
      read_all(LEVEL_SESSION, staged_stream, 210);

      // traffic resumes with the descriptors presented through the reset
      drain(20000);
      random_traffic(200, 8);
      drain(20000);
      read_back(20);
    end
    case_core_reset_read();
    finish_checks();
  endtask

  // result_data and core_reset_order counterexamples of the message model
  task automatic case_core_reset_read();
    logic [127:0] value;
    bit okay;
    int read_cycles;
    AhbTransfer probe;
    phase("core reset across every fabric cycle of an entry read, in quarters near its end");
    for (int i = 0; i < 3; i++)
      send_void(1, 52, 52, 50, (80 << 2) | 1, 100);
    drain(2000);
    probe = make_transfer(entry_address(LEVEL_SESSION, 1, 50, 0), 1'b0, 3'd2, 32'h0);
    ahb_single(probe);
    read_cycles = probe.wait_cycles;
    snapshot_id = entry_id(LEVEL_SESSION, 1, 50);

    // step the reset by whole fabric cycles, and by quarters around the end of the read
    for (int quarter = 0; quarter < 4 * (read_cycles + 4); quarter++) begin
      AhbTransfer target;
      AhbTransfer later;
      bit okay_seen;
      bit error_after_okay;
      longint ready_cycle;
      int tries;

      if (quarter % 4 != 0 && quarter < 4 * (read_cycles - 3))
        continue;

      // give the entry a known value, then reset the core during its read
      if (quarter > 0) begin
        for (int i = 0; i < 3; i++)
          send_void(1, 52, 52, 50, (80 << 2) | 1, 100);
        drain(2000);
      end
      read_entry(LEVEL_SESSION, 1, 50, 15, 1, okay, value);
      target = make_transfer(entry_address(LEVEL_SESSION, 1, 50, 0), 1'b0, 3'd2, 32'h0);
      ahb_queue.push_back(target);
      wait_data_phase(target);
      wait_until_ps(target.start_ps + 500 * quarter + 200);
      fork
        core_reset_now(10, 0.1);
      join_none
      wait (core_rst_n == 0);
      while (!target.done && !finished)
        @(posedge fabric_clk);
      if (target.response)
        $display("INFO core reset %0d ps into a read of %0d fabric cycles: ERROR", core_fall_ps - target.start_ps, read_cycles);
      else
        $display("INFO core reset %0d ps into a read of %0d fabric cycles: OKAY", core_fall_ps - target.start_ps, read_cycles);
      if (!target.response && target.rdata != value[31:0])
        fail($sformatf("core reset %0d ps into a read: OKAY with 0x%h, expected 0x%h",
                       core_fall_ps - target.start_ps, target.rdata, value[31:0]));
      if (quarter == 0 && !target.response)
        fail("core reset as a read reached the slave: OKAY, expected ERROR because the core cannot have done it");

      // ERROR until initialization ends, then OKAY
      wait (core_rst_n == 1);
      okay_seen = 0;
      error_after_okay = 0;
      ready_cycle = -1;
      tries = 0;
      do begin
        later = make_transfer(entry_address(LEVEL_SESSION, 1, 50, 0), 1'b0, 3'd2, 32'h0);
        ahb_single(later);
        if (!later.response) begin
          if (!okay_seen && later.end_cycle - core_release_cycle < 250)
            fail($sformatf("core reset %0d ps into a read: OKAY %0d cycles after the release, during initialization",
                           core_fall_ps - target.start_ps, later.end_cycle - core_release_cycle));
          if (later.rdata != 0)
            fail($sformatf("core reset %0d ps into a read: the entry read 0x%h after initialization", core_fall_ps - target.start_ps, later.rdata));
          okay_seen = 1;
        end else if (okay_seen) begin
          error_after_okay = 1;
        end
        if (ready_cycle < 0 && !stream_initializing[0] && !stream_initializing[1] && !stream_initializing[2] && !stream_initializing[3])
          ready_cycle = core_cycle;
        tries++;
      end while ((ready_cycle < 0 || core_cycle < ready_cycle + 20) && tries < 1000 && !finished);
      if (error_after_okay)
        fail($sformatf("core reset %0d ps into a read: ERROR after an OKAY during initialization", core_fall_ps - target.start_ps));
      if (later.response)
        fail($sformatf("core reset %0d ps into a read: ERROR 20 cycles after initialization ended", core_fall_ps - target.start_ps));
      snapshot_id = later.response ? SNAPSHOT_UNKNOWN : entry_id(LEVEL_SESSION, 1, 50);
    end
  endtask

  // Fabric reset alone during AHB traffic
  task automatic test_fabric_reset();
    logic [127:0] value;
    bit okay;
    logic [31:0] status;

    phase("staged threshold bits and core reset seen cleared by a fabric reset");
    status_word0(1'b0, 32'h0, status);
    if (status[1:0] != 2'b11)
      fail($sformatf("status word 0 read 0x%h after start-up, expected 0x3", status));
    begin
      AhbTransfer low;
      low = make_transfer(entry_address(LEVEL_SESSION, 0, 5, 2), 1'b1, 3'd2, 32'habcd_0000);
      ahb_single(low);
      if (low.response)
        fail("threshold low word write got ERROR");
    end
    fabric_reset(6, 0.7);
    begin
      AhbTransfer high;
      AhbEvent threshold_event;
      high = make_transfer(entry_address(LEVEL_SESSION, 0, 5, 3), 1'b1, 3'd2, 32'h0000_0001);
      ahb_single(high);
      if (high.response)
        fail("threshold high word write got ERROR");
      snapshot_id = SNAPSHOT_EMPTY;
      threshold_event = make_event(EVENT_THRESHOLD, high.start_ps, high.end_ps, "threshold write after a fabric reset");
      threshold_event.threshold = 48'h0000_0001_0000;
      threshold_event.drains = 1;
      model.add_event(LEVEL_SESSION, 0, 5, threshold_event);
    end
    read_all(LEVEL_SESSION, 0, 5);
    status_word0(1'b0, 32'h0, status);
    if (status[1:0] != 2'b01)
      fail($sformatf("status word 0 read 0x%h after a fabric reset, expected 0x1", status));

    for (int round = 0; round < 4; round++) begin
      AhbTransfer first[$];
      phase($sformatf("fabric reset %0d during AHB traffic", round));
      random_traffic(300, 6);
      for (int j = 0; j < 6; j++)
        send_void(0, 1, 1, 5, 1, 1000);
      wait_core(150);

      // cut a transfer in its data phase
      cut_done = 0;
      fork
        begin
          bit cleared;
          case (round)
            0: read_entry(LEVEL_SESSION, 1, 2, 15, 0, cleared, value);
            1: clear_entry(LEVEL_SESSION, 2, 3, 0, cleared);
            2: clear_entry(LEVEL_SLICE, 0, 5, 0, cleared);
            default: clear_entry(LEVEL_FLOW, 3, 1, 0, cleared);
          endcase
          cut_done = 1;
        end
      join_none
      while (ahb_data_phase == null)
        @(posedge fabric_clk);
      wait_fabric(round == 0 ? 1 : 3);
      fork
        fabric_reset(5, 0.4 + 0.2 * round);
      join_none
      wait (fabric_rst_n == 0);
      while (!cut_done)
        @(posedge fabric_clk);

      // a transfer in the first cycle after the release
      for (int word = 0; word < 4; word++) begin
        AhbTransfer transfer;
        transfer = make_transfer(entry_address(LEVEL_SESSION, round % 4, 2 + round % 2, word), 1'b0, 3'd2, 32'h0);
        first.push_back(transfer);
      end
      wait (fabric_rst_n == 1);
      ahb_run(first);
      begin
        AhbEvent read_event;
        bit all_okay;
        read_event = make_event(EVENT_READ, first[0].start_ps, first[0].end_ps, "read in the first cycle after a fabric reset");
        all_okay = 1;
        foreach (first[i]) begin
          if (!first[i].done || first[i].response)
            all_okay = 0;
          read_event.value[32 * i +: 32] = first[i].rdata;
        end
        read_event.mask = '1;
        if (!all_okay)
          fail("AHB read in the first cycle after a fabric reset did not complete with OKAY");
        else
          model.add_event(LEVEL_SESSION, round % 4, 2 + round % 2, read_event);
        snapshot_id = entry_id(LEVEL_SESSION, round % 4, 2 + round % 2);
      end
      drain(20000);
      read_all(LEVEL_SESSION, 2, 3);
      read_all(LEVEL_SLICE, 0, 5);
      read_all(LEVEL_FLOW, 3, 1);
      read_all(LEVEL_SESSION, 0, 5);
    end
    case_fabric_settle();
    case_fabric_settle_slow_core();
    case_request_data();
    read_back(20);
    finish_checks();
  endtask

  // fabric_settle counterexample of the message model
  task automatic case_fabric_settle();
    logic [127:0] first_value;
    logic [127:0] second_value;
    bit okay;
    int read_cycles;
    AhbTransfer probe;
    phase("fabric reset across every cycle of a read, then a read of another entry");
    write_threshold(LEVEL_SESSION, 1, 20, 48'h1111_2222_3333);
    write_threshold(LEVEL_SESSION, 1, 21, 48'h4444_5555_6666);
    for (int i = 0; i < 3; i++)
      send_void(1, 20, 20, 20, (50 << 2) | 1, 100);
    for (int i = 0; i < 5; i++)
      send_void(1, 21, 21, 21, (51 << 2) | 1, 200);
    drain(2000);
    read_entry(LEVEL_SESSION, 1, 20, 15, 1, okay, first_value);
    read_entry(LEVEL_SESSION, 1, 21, 15, 1, okay, second_value);

    // time one undisturbed read
    probe = make_transfer(entry_address(LEVEL_SESSION, 1, 20, 0), 1'b0, 3'd2, 32'h0);
    ahb_single(probe);
    read_cycles = probe.wait_cycles;
    snapshot_id = entry_id(LEVEL_SESSION, 1, 20);
    $display("INFO an entry read waits %0d fabric cycles", read_cycles);

    // move the reset in quarters of a fabric cycle
    for (int quarter = 0; quarter < 4 * (read_cycles + 3); quarter++) begin
      AhbTransfer first;
      AhbTransfer second[$];
      logic [127:0] seen;
      bit all_okay;
      string first_result;
      string second_result;
      first = make_transfer(entry_address(LEVEL_SESSION, 1, 20, 0), 1'b0, 3'd2, 32'h0);
      ahb_queue.push_back(first);
      wait_data_phase(first);
      fabric_reset_at(first.start_ps + 500 * quarter + 200, 2 + (quarter / 4) % 2);

      // read Y from the first cycle allowed
      for (int word = 0; word < 4; word++)
        second.push_back(make_transfer(entry_address(LEVEL_SESSION, 1, 21, word), 1'b0, 3'd2, 32'h0));
      ahb_run(second);
      all_okay = 1;
      foreach (second[i]) begin
        if (!second[i].done || second[i].response)
          all_okay = 0;
        seen[32 * i +: 32] = second[i].rdata;
      end
      first_result = "cut";
      if (first.done)
        first_result = first.response ? "ERROR" : "OKAY";
      second_result = "ERROR";
      if (all_okay)
        second_result = seen == second_value ? "right" : "wrong";
      $display("INFO fabric_settle, reset %0d ps into the read: first read %s, second read %s",
               500 * quarter + 200, first_result, second_result);
      if (first.done && !first.response && first.rdata != first_value[31:0])
        fail($sformatf("fabric_settle, reset %0d ps into the read: it ended OKAY with 0x%h, expected 0x%h",
                       500 * quarter + 200, first.rdata, first_value[31:0]));
      if (!all_okay)
        fail($sformatf("fabric_settle, reset %0d ps into the read: the next read got ERROR", 500 * quarter + 200));
      else if (seen != second_value)
        fail($sformatf("fabric_settle, reset %0d ps into the read: the next read returned 0x%h, expected 0x%h",
                       500 * quarter + 200, seen, second_value));
      snapshot_id = all_okay ? entry_id(LEVEL_SESSION, 1, 21) : SNAPSHOT_UNKNOWN;
    end
  endtask

  always @(posedge core_clk) core_edge_ps = now_ps();

  // fabric_settle with the core clock slower than the fabric clock
  // A one-edge fabric reset cuts a read in the cycle that hands it over. The
  // core takes it up to three of its cycles later, so busy reaches the slave
  // only after it has left reset. The next read's address is driven during
  // the wait, so the slave reaches its request at the fourth edge after the
  // reset. The read must still return its own entry.
  task automatic case_fabric_settle_slow_core();
    real saved_period;
    real slow_period;
    logic [127:0] first_value;
    logic [127:0] second_value;
    bit okay;
    phase("one-edge fabric reset as a read is handed to a slow core, then a read of another entry");
    write_threshold(LEVEL_SESSION, 1, 22, 48'h7777_8888_9999);
    write_threshold(LEVEL_SESSION, 1, 23, 48'hAAAA_BBBB_CCCC);
    send_void(1, 22, 22, 22, (52 << 2) | 1, 300);
    send_void(1, 23, 23, 23, (53 << 2) | 1, 400);
    drain(2000);
    read_entry(LEVEL_SESSION, 1, 22, 15, 1, okay, first_value);
    read_entry(LEVEL_SESSION, 1, 23, 15, 1, okay, second_value);

    // slow the core clock
    slow_period = 2.5;
    void'($value$plusargs("settle_core_period_ns=%f", slow_period));
    saved_period = core_period;
    core_period = slow_period;
    wait_core(8);
    $display("INFO core period %0.3f ns for the slow-core cases", core_period);

    // step the handover edge through every phase of the core clock
    for (int fall = 0; fall < 2; fall++) begin
      for (int step = 0; step < 5; step++) begin
        AhbTransfer first;
        AhbTransfer second[$];
        logic [127:0] seen;
        longint handover_ps;
        longint catch_ps;
        bit all_okay;
        string first_result;
        string second_result;
        longint period_ps;
        longint offset_ps;
        int waited;

        // issue the read at the fabric edge that puts the first core edge after the handover in this step's fifth of a core cycle
        period_ps = longint'(core_period * 1000.0);
        waited = 0;
        do begin
          @(posedge fabric_clk);
          #0.1;
          handover_ps = now_ps() - 100 + 8000;
          offset_ps = period_ps - (handover_ps - core_edge_ps) % period_ps;
          waited++;
        end while ((offset_ps * 5 / period_ps != step || offset_ps == period_ps) && waited < 200);
        first = make_transfer(entry_address(LEVEL_SESSION, 1, 22, 0), 1'b0, 3'd2, 32'h0);
        ahb_queue.push_back(first);
        wait_data_phase(first);

        // the request rises two edges after the data phase starts
        if (first.start_ps + 4000 != handover_ps)
          fail($sformatf("bench: the read's data phase started at %0d ps, not %0d ps", first.start_ps, handover_ps - 4000));
        handover_ps = first.start_ps + 4000;
        for (int word = 0; word < 4; word++)
          second.push_back(make_transfer(entry_address(LEVEL_SESSION, 1, 23, word), 1'b0, 3'd2, 32'h0));
        fork
          begin
            fabric_reset_at(first.start_ps + 500 + 1000 * fall, 1);
            early_address = 1;
            ahb_run(second);
          end
          begin
            wait_until_ps(handover_ps);
            @(posedge core_clk);
            catch_ps = now_ps() - handover_ps;
          end
        join

        // judge the second read against its own entry
        all_okay = 1;
        foreach (second[i]) begin
          if (!second[i].done || second[i].response)
            all_okay = 0;
          seen[32 * i +: 32] = second[i].rdata;
        end
        first_result = "cut";
        if (first.done)
          first_result = first.response ? "ERROR" : "OKAY";
        second_result = "ERROR";
        if (all_okay)
          second_result = seen == second_value ? "right" : "wrong";
        $display("INFO fabric_settle_slow_core, first core edge %0d ps after the handover: first read %s, second read %s",
                 catch_ps, first_result, second_result);
        if (first.done && !first.response && first.rdata != first_value[31:0])
          fail($sformatf("fabric_settle_slow_core, core edge %0d ps after the handover: the cut read ended OKAY with 0x%h, expected 0x%h",
                         catch_ps, first.rdata, first_value[31:0]));
        if (!all_okay)
          fail($sformatf("fabric_settle_slow_core, core edge %0d ps after the handover: the next read got ERROR", catch_ps));
        else if (seen != second_value)
          fail($sformatf("fabric_settle_slow_core, core edge %0d ps after the handover: the next read returned 0x%h, expected 0x%h",
                         catch_ps, seen, second_value));
        snapshot_id = all_okay ? entry_id(LEVEL_SESSION, 1, 23) : SNAPSHOT_UNKNOWN;
      end
    end

    // restore the core clock
    core_period = saved_period;
    wait_core(8);
  endtask

  // request_data counterexample of the message model
  task automatic case_request_data();
    logic [127:0] zero_values [3];
    bit okay;
    phase("fabric reset in each quarter of the first cycles of a clear");
    send_void(0, 0, 0, 0, 0, 300);
    drain(2000);
    read_entry(LEVEL_FLOW, 0, 0, 15, 1, okay, zero_values[0]);
    read_entry(LEVEL_SESSION, 0, 0, 15, 1, okay, zero_values[1]);
    read_entry(LEVEL_SLICE, 0, 0, 15, 1, okay, zero_values[2]);

    for (int variant = 0; variant < 2; variant++)
      for (int quarter = 0; quarter < 24; quarter++) begin
        int level;
        int index;
        logic [127:0] original;
        logic [127:0] current;
        logic [127:0] zero_current;
        level = variant == 0 ? LEVEL_SESSION : LEVEL_SLICE;
        index = variant == 0 ? 40 : 600;

        // make X nonzero, then cut its clear
        send_void(0, 1, 1, variant == 0 ? 40 : 41, variant == 0 ? 601 : 600, 100);
        drain(2000);
        read_entry(level, 0, index, 15, 1, okay, original);
        cut_done = 0;
        fork
          begin
            bit cleared;
            clear_entry(level, 0, index, 0, cleared);
            cut_done = 1;
          end
        join_none
        while (ahb_data_phase == null) begin
          @(posedge fabric_clk);
          #0.1;
        end
        fabric_reset_at(ahb_data_phase.start_ps + 500 * quarter + 200, 2 + (quarter / 4) % 2);
        while (!cut_done)
          @(posedge fabric_clk);

        // X cleared once or kept, entry 0 of every region kept
        read_entry(level, 0, index, 15, 1, okay, current);
        if (current == original)
          $display("INFO request_data, reset %0d ps into a %s clear: entry kept", 500 * quarter + 200, level_name(level));
        else
          $display("INFO request_data, reset %0d ps into a %s clear: entry cleared", 500 * quarter + 200, level_name(level));
        if (okay && current != original && (current[79:0] != 0 || current[127:80] != original[127:80]))
          fail($sformatf("request_data, reset %0d ps into a %s clear: entry read 0x%h, expected 0x%h or cleared",
                         500 * quarter + 200, level_name(level), current, original));
        for (int region = 0; region < 3; region++) begin
          int zero_level;
          zero_level = region == 0 ? LEVEL_FLOW : (region == 1 ? LEVEL_SESSION : LEVEL_SLICE);
          read_entry(zero_level, 0, 0, 15, 1, okay, zero_current);
          if (okay && zero_current != zero_values[region])
            fail($sformatf("request_data, reset %0d ps into a %s clear: %s entry 0 changed from 0x%h to 0x%h",
                           500 * quarter + 200, level_name(level), level_name(zero_level), zero_values[region], zero_current));
        end
      end
  endtask

  // Test mode and the return to functional mode
  task automatic test_test_mode();
    phase("functional traffic before test mode");
    random_traffic(100, 8);
    drain(10000);
    read_back(10);
    void'(model.check_all());
    report_model_failures();

    phase("phase 0 held low outside test mode");
    repeat (40) begin
      @(posedge test_clk);
      if (test_phase0_out !== 1'b0)
        fail("test_phase0_out not low while test_mode is low");
    end

    phase("test mode, capture, phases at 100 MHz");
    link_checks = 0;
    drive_enable = 0;
    @(posedge test_clk);
    #0.2;
    phase_rises = 0;
    phase_watch = 1;
    test_mode = 1;
    begin
      longint entered_ps;
      entered_ps = now_ps();
      while (phase_rises == 0 && now_ps() - entered_ps < 30000)
        #0.1;
      if (phase_rises == 0)
        fail("test_phase0_out did not rise within 30 ns of test mode");
      else if (phase_rise_ps - entered_ps > 5100)
        fail($sformatf("test_phase0_out first rose %0d ps after test mode, so phase 0 was not the first phase", phase_rise_ps - entered_ps));
      while (now_ps() - entered_ps < 230000)
        #1.0;
      $display("INFO test_phase0_out rose %0d times in 230 ns of test mode", phase_rises);
      if (phase_rises < 22 || phase_rises > 24)
        fail($sformatf("test_phase0_out rose %0d times in 230 ns, expected 23", phase_rises));
    end
    phase_watch = 0;
    test_mode = 0;
    repeat (10) @(posedge test_clk);
    if (test_phase0_out !== 1'b0)
      fail("test_phase0_out not low after test mode ended");

    phase("back to functional mode");
    for (int k = 0; k < STREAMS; k++) begin
      outstanding[k].delete();
      verdict_waiting[k] = 0;
      stream_initializing[k] = 1;
    end
    core_rst_n = 0;
    fabric_rst_n = 0;
    wait_core(20);
    link_checks = 1;
    drive_enable = 1;
    fabric_rst_n = 1;
    #0.3;
    core_rst_n = 1;
    core_release_cycle = core_cycle;
    snapshot_id = SNAPSHOT_UNKNOWN;
    model.restart(core_release_cycle);
    wait_initialized();
    random_traffic(300, 8);
    drain(10000);
    read_back(30);
    finish_checks();
  endtask

  // Random mixed traffic
  task automatic ahb_random_operation();
    int level;
    int stream;
    int index;
    int pick;
    logic [127:0] value;
    bit okay;
    logic [31:0] status;
    level = random_range(0, 3);
    stream = random_range(0, 3);
    index = random_range(0, 7);
    pick = random_range(0, 99);
    if (level == LEVEL_SLICE)
      index = random_range(0, 31);
    if (pick < 40) begin
      read_all(level, stream, index);
    end else if (pick < 48) begin
      int word;
      word = random_range(1, 3);
      if (snapshot_id != entry_id(level, stream, index) && snapshot_id != SNAPSHOT_UNKNOWN)
        read_entry(level, stream, index, 1 << word, 1, okay, value);
    end else if (pick < 62) begin
      clear(level, stream, index);
    end else if (pick < 78) begin
      if (level >= LEVEL_SESSION)
        write_threshold(level, stream, index, 48'(random_range(0, 60000)));
      else
        write_threshold(LEVEL_SESSION, stream, index, 48'(random_range(5000, 60000)));
    end else if (pick < 86) begin
      read_status(status, okay);
      if (!okay || status[0] != 1'b1)
        fail($sformatf("status read 0x%h, okay %0d", status, okay));
    end else if (pick < 94) begin
      expect_error(entry_address(level, stream, index, random_range(0, 3)) | 17'(random_range(1, 3)), 1'b0, 3'd2, "misaligned read");
    end else begin
      expect_error(entry_address(LEVEL_FLOW, stream, index, random_range(1, 3)), 1'b1, 3'd2, "read-only word write");
    end
  endtask

  task automatic test_random();
    phase($sformatf("random mixed traffic, seed %0d", seed));
    for (int j = 0; j < 6; j++)
      write_threshold(LEVEL_SESSION, random_range(0, 3), random_range(0, 7), 48'(random_range(2000, 40000)));
    for (int j = 0; j < 8; j++)
      write_threshold(LEVEL_SLICE, 0, random_range(0, 31), 48'(random_range(4000, 60000)));
    for (int k = 0; k < STREAMS; k++) begin
      valid_percent[k] = random_range(40, 100);
      ready_percent[k] = random_range(50, 100);
    end
    for (int i = 0; i < 1500; i++)
      for (int k = 0; k < STREAMS; k++)
        send_void(k, random_range(0, 7), random_range(0, 7), random_range(0, 7), random_range(0, 31), random_length());
    for (int round = 0; round < 60; round++) begin
      ahb_random_operation();
      if (random_range(0, 9) == 0) begin
        int k;
        k = random_range(0, 3);
        ready_hold[k] = 1;
        wait_core(random_range(50, 300));
        ready_hold[k] = 0;
      end
      if (random_range(0, 9) == 0) begin
        int k;
        k = random_range(0, 3);
        valid_percent[k] = random_range(30, 100);
        ready_percent[k] = random_range(30, 100);
      end
    end
    for (int k = 0; k < STREAMS; k++)
      ready_percent[k] = 100;
    drain(40000);
    read_back(40);
    finish_checks();
  endtask

  // Watchdog
  initial begin
    #3000000.0;
    fail("watchdog: the run did not finish within 3 ms of simulated time");
    finish_bench();
  end

  // Main sequence
  initial begin
    model = new;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    for (int k = 0; k < STREAMS; k++) begin
      desc_valid[k] = 0;
      desc_data[k] = '0;
      verdict_ready[k] = 1;
      presented[k] = null;
    end
    $display("INFO test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    fork
      background_reader();
    join_none
    start_up();
    case (test_name)
      "workload": test_workload();
      "same_index": test_same_index();
      "threshold": test_threshold();
      "contention": test_contention();
      "ahb": test_ahb();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "test_mode": test_test_mode();
      "random": test_random();
      "saturation": test_saturation();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
