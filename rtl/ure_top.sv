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

  logic         test_phase0;
  logic         test_phase1;
  logic         test_phase2;
  logic         test_phase3;
  logic         core_domain_clk;
  logic         partition1_clk;
  logic         partition2_clk;
  logic         partition3_clk;
  logic         fabric_domain_clk;

  logic         core_reset_sync_n;
  logic         core_reset_n;
  logic         slot_odd;
  logic [47:0]  timestamp;
  logic         init_done;
  logic [3:0]   bank_init_done;
  logic [3:0]   partition_init_done;

  logic [3:0]         link_desc_valid;
  logic [3:0][63:0]   link_desc_data;
  logic [3:0]         link_desc_ready;
  logic [3:0]         link_verdict_valid;
  logic [3:0][31:0]   link_verdict_data;
  logic [3:0]         link_verdict_ready;

  logic [3:0]         slice_request_valid;
  logic [3:0][9:0]    slice_request_slice;
  logic [3:0][15:0]   slice_request_length;
  logic [3:0][3:0]    slice_request_slot;
  logic [3:0]         slice_request_credit;

  logic [3:0]         grant_valid;
  logic [3:0]         grant_maintenance;
  logic [3:0][1:0]    grant_partition;
  logic [3:0][7:0]    grant_index;
  logic [3:0][15:0]   grant_length;
  logic [3:0][3:0]    grant_slot;

  logic [3:0][3:0]    bank_response_valid;
  logic [3:0][3:0]    bank_response_slot;
  logic [3:0]         bank_response_forward;
  logic [3:0]         bank_response_over;
  logic [3:0]         bank_maintenance_done;
  logic [3:0][127:0]  bank_entry;

  logic [3:0][3:0]    response_valid;
  logic [15:0]        response_slot;
  logic [3:0]         response_forward;
  logic [3:0]         response_over;

  logic               fabric_request;
  logic [1:0]         fabric_kind;
  logic [1:0]         fabric_level;
  logic [1:0]         fabric_stream;
  logic [9:0]         fabric_index;
  logic [47:0]        fabric_threshold;
  logic               core_busy;
  logic [127:0]       core_result;

  logic [3:0]         maintenance_valid;
  logic [1:0]         maintenance_operation;
  logic [1:0]         maintenance_level;
  logic [9:0]         maintenance_index;
  logic [47:0]        maintenance_threshold;
  logic               maintenance_filter_hold;
  logic [3:0]         maintenance_rvalid;
  logic [3:0][31:0]   maintenance_rdata;
  logic [3:0]         maintenance_done;
  logic [3:0]         maintenance_bank_request;
  logic               maintenance_queue_mark;
  logic [3:0]         bank_waiting;

  // Divide the test clock into the shift phases
  ure_top_test_clocks u_test_clocks (
    .test_clk        (test_clk),
    .test_mode       (test_mode),
    .test_phase0     (test_phase0),
    .test_phase1     (test_phase1),
    .test_phase2     (test_phase2),
    .test_phase3     (test_phase3),
    .test_phase0_out (test_phase0_out)
  );

  // Select the clock of each domain
  ure_clock_mux u_clock_mux0 (
    .func_clk  (core_clk),
    .test_clk  (test_phase0),
    .test_mode (test_mode),
    .clk_out   (core_domain_clk)
  );

  ure_clock_mux u_clock_mux1 (
    .func_clk  (core_clk),
    .test_clk  (test_phase1),
    .test_mode (test_mode),
    .clk_out   (partition1_clk)
  );

  ure_clock_mux u_clock_mux2 (
    .func_clk  (core_clk),
    .test_clk  (test_phase2),
    .test_mode (test_mode),
    .clk_out   (partition2_clk)
  );

  ure_clock_mux u_clock_mux3 (
    .func_clk  (core_clk),
    .test_clk  (test_phase3),
    .test_mode (test_mode),
    .clk_out   (partition3_clk)
  );

  ure_clock_mux u_clock_mux_fabric (
    .func_clk  (fabric_clk),
    .test_clk  (test_phase0),
    .test_mode (test_mode),
    .clk_out   (fabric_domain_clk)
  );

  // Synchronize the core reset; this register resets the core logic and every partition
  ure_sync u_core_reset_sync (
    .clk      (core_domain_clk),
    .async_in (core_rst_n),
    .sync_out (core_reset_sync_n)
  );

  always_ff @(posedge core_domain_clk) begin
    core_reset_n <= core_reset_sync_n;
  end

  // Toggle the slot parity, released with the partitions
  always_ff @(posedge core_domain_clk) begin
    if (!core_reset_n) begin
      slot_odd <= 1'b0;
    end else begin
      slot_odd <= ~slot_odd;
    end
  end

  // Count core cycles for the timestamp
  always_ff @(posedge core_domain_clk) begin
    if (!core_reset_n) begin
      timestamp <= 48'd0;
    end else begin
      timestamp <= timestamp + 48'd1;
    end
  end

  // Collect initialization of every bank and partition
  always_ff @(posedge core_domain_clk) begin
    if (!core_reset_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= (&bank_init_done) & (&partition_init_done);
    end
  end

  // Register the descriptor links
  ure_top_descriptor_link u_descriptor_link0 (
    .clk             (core_domain_clk),
    .rst_n           (core_reset_n),
    .reset_sync_n    (core_reset_sync_n),
    .scan_en         (scan_en),
    .init_done       (init_done),
    .pin_valid       (desc0_valid),
    .pin_data        (desc0_data),
    .pin_ready       (desc0_ready),
    .partition_ready (link_desc_ready[0]),
    .partition_valid (link_desc_valid[0]),
    .partition_data  (link_desc_data[0])
  );

  ure_top_descriptor_link u_descriptor_link1 (
    .clk             (core_domain_clk),
    .rst_n           (core_reset_n),
    .reset_sync_n    (core_reset_sync_n),
    .scan_en         (scan_en),
    .init_done       (init_done),
    .pin_valid       (desc1_valid),
    .pin_data        (desc1_data),
    .pin_ready       (desc1_ready),
    .partition_ready (link_desc_ready[1]),
    .partition_valid (link_desc_valid[1]),
    .partition_data  (link_desc_data[1])
  );

  ure_top_descriptor_link u_descriptor_link2 (
    .clk             (core_domain_clk),
    .rst_n           (core_reset_n),
    .reset_sync_n    (core_reset_sync_n),
    .scan_en         (scan_en),
    .init_done       (init_done),
    .pin_valid       (desc2_valid),
    .pin_data        (desc2_data),
    .pin_ready       (desc2_ready),
    .partition_ready (link_desc_ready[2]),
    .partition_valid (link_desc_valid[2]),
    .partition_data  (link_desc_data[2])
  );

  ure_top_descriptor_link u_descriptor_link3 (
    .clk             (core_domain_clk),
    .rst_n           (core_reset_n),
    .reset_sync_n    (core_reset_sync_n),
    .scan_en         (scan_en),
    .init_done       (init_done),
    .pin_valid       (desc3_valid),
    .pin_data        (desc3_data),
    .pin_ready       (desc3_ready),
    .partition_ready (link_desc_ready[3]),
    .partition_valid (link_desc_valid[3]),
    .partition_data  (link_desc_data[3])
  );

  // Register the verdict links
  ure_top_verdict_link u_verdict_link0 (
    .clk             (core_domain_clk),
    .rst_n           (core_reset_n),
    .reset_sync_n    (core_reset_sync_n),
    .scan_en         (scan_en),
    .partition_valid (link_verdict_valid[0]),
    .partition_data  (link_verdict_data[0]),
    .partition_ready (link_verdict_ready[0]),
    .pin_valid       (verdict0_valid),
    .pin_data        (verdict0_data),
    .pin_ready       (verdict0_ready)
  );

  ure_top_verdict_link u_verdict_link1 (
    .clk             (core_domain_clk),
    .rst_n           (core_reset_n),
    .reset_sync_n    (core_reset_sync_n),
    .scan_en         (scan_en),
    .partition_valid (link_verdict_valid[1]),
    .partition_data  (link_verdict_data[1]),
    .partition_ready (link_verdict_ready[1]),
    .pin_valid       (verdict1_valid),
    .pin_data        (verdict1_data),
    .pin_ready       (verdict1_ready)
  );

  ure_top_verdict_link u_verdict_link2 (
    .clk             (core_domain_clk),
    .rst_n           (core_reset_n),
    .reset_sync_n    (core_reset_sync_n),
    .scan_en         (scan_en),
    .partition_valid (link_verdict_valid[2]),
    .partition_data  (link_verdict_data[2]),
    .partition_ready (link_verdict_ready[2]),
    .pin_valid       (verdict2_valid),
    .pin_data        (verdict2_data),
    .pin_ready       (verdict2_ready)
  );

  ure_top_verdict_link u_verdict_link3 (
    .clk             (core_domain_clk),
    .rst_n           (core_reset_n),
    .reset_sync_n    (core_reset_sync_n),
    .scan_en         (scan_en),
    .partition_valid (link_verdict_valid[3]),
    .partition_data  (link_verdict_data[3]),
    .partition_ready (link_verdict_ready[3]),
    .pin_valid       (verdict3_valid),
    .pin_data        (verdict3_data),
    .pin_ready       (verdict3_ready)
  );

  // Grant slice requests to the banks
  ure_top_crossbar u_crossbar (
    .clk                 (core_domain_clk),
    .rst_n               (core_reset_n),
    .slot_odd            (slot_odd),
    .request_valid       (slice_request_valid),
    .request_slice       (slice_request_slice),
    .request_length      (slice_request_length),
    .request_slot        (slice_request_slot),
    .request_credit      (slice_request_credit),
    .maintenance_request (maintenance_bank_request),
    .maintenance_index   (maintenance_index[9:2]),
    .maintenance_mark    (maintenance_queue_mark),
    .bank_waiting        (bank_waiting),
    .grant_valid         (grant_valid),
    .grant_maintenance   (grant_maintenance),
    .grant_partition     (grant_partition),
    .grant_index         (grant_index),
    .grant_length        (grant_length),
    .grant_slot          (grant_slot)
  );

  // Slice banks, interleaved by slice bits 1:0
  ure_top_slice_bank u_bank0 (
    .clk                   (core_domain_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .slot_odd              (slot_odd),
    .grant_valid           (grant_valid[0]),
    .grant_maintenance     (grant_maintenance[0]),
    .grant_partition       (grant_partition[0]),
    .grant_index           (grant_index[0]),
    .grant_length          (grant_length[0]),
    .grant_slot            (grant_slot[0]),
    .maintenance_op        (maintenance_operation),
    .maintenance_threshold (maintenance_threshold),
    .maintenance_done      (bank_maintenance_done[0]),
    .entry                 (bank_entry[0]),
    .response_valid        (bank_response_valid[0]),
    .response_slot         (bank_response_slot[0]),
    .response_forward      (bank_response_forward[0]),
    .response_over         (bank_response_over[0]),
    .init_done             (bank_init_done[0])
  );

  ure_top_slice_bank u_bank1 (
    .clk                   (core_domain_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .slot_odd              (slot_odd),
    .grant_valid           (grant_valid[1]),
    .grant_maintenance     (grant_maintenance[1]),
    .grant_partition       (grant_partition[1]),
    .grant_index           (grant_index[1]),
    .grant_length          (grant_length[1]),
    .grant_slot            (grant_slot[1]),
    .maintenance_op        (maintenance_operation),
    .maintenance_threshold (maintenance_threshold),
    .maintenance_done      (bank_maintenance_done[1]),
    .entry                 (bank_entry[1]),
    .response_valid        (bank_response_valid[1]),
    .response_slot         (bank_response_slot[1]),
    .response_forward      (bank_response_forward[1]),
    .response_over         (bank_response_over[1]),
    .init_done             (bank_init_done[1])
  );

  ure_top_slice_bank u_bank2 (
    .clk                   (core_domain_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .slot_odd              (slot_odd),
    .grant_valid           (grant_valid[2]),
    .grant_maintenance     (grant_maintenance[2]),
    .grant_partition       (grant_partition[2]),
    .grant_index           (grant_index[2]),
    .grant_length          (grant_length[2]),
    .grant_slot            (grant_slot[2]),
    .maintenance_op        (maintenance_operation),
    .maintenance_threshold (maintenance_threshold),
    .maintenance_done      (bank_maintenance_done[2]),
    .entry                 (bank_entry[2]),
    .response_valid        (bank_response_valid[2]),
    .response_slot         (bank_response_slot[2]),
    .response_forward      (bank_response_forward[2]),
    .response_over         (bank_response_over[2]),
    .init_done             (bank_init_done[2])
  );

  ure_top_slice_bank u_bank3 (
    .clk                   (core_domain_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .slot_odd              (slot_odd),
    .grant_valid           (grant_valid[3]),
    .grant_maintenance     (grant_maintenance[3]),
    .grant_partition       (grant_partition[3]),
    .grant_index           (grant_index[3]),
    .grant_length          (grant_length[3]),
    .grant_slot            (grant_slot[3]),
    .maintenance_op        (maintenance_operation),
    .maintenance_threshold (maintenance_threshold),
    .maintenance_done      (bank_maintenance_done[3]),
    .entry                 (bank_entry[3]),
    .response_valid        (bank_response_valid[3]),
    .response_slot         (bank_response_slot[3]),
    .response_forward      (bank_response_forward[3]),
    .response_over         (bank_response_over[3]),
    .init_done             (bank_init_done[3])
  );

  // Gather the response lanes of each partition, lane b from bank b
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int partition = 0; partition < 4; partition++) begin
        response_valid[partition][bank] = bank_response_valid[bank][partition];
      end
      response_slot[4 * bank +: 4] = bank_response_slot[bank];
      response_forward[bank] = bank_response_forward[bank];
      response_over[bank] = bank_response_over[bank];
    end
  end

  // Serve the AHB-Lite bus on the fabric clock
  ure_top_ahb_slave u_ahb_slave (
    .clk            (fabric_domain_clk),
    .fabric_rst_n   (fabric_rst_n),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hrdata         (ahb_hrdata),
    .hreadyout      (ahb_hreadyout),
    .hresp          (ahb_hresp),
    .core_request   (fabric_request),
    .core_kind      (fabric_kind),
    .core_level     (fabric_level),
    .core_stream    (fabric_stream),
    .core_index     (fabric_index),
    .core_threshold (fabric_threshold),
    .core_busy      (core_busy),
    .core_result    (core_result),
    .core_init_done (init_done)
  );

  // Carry out bus operations in the core domain
  ure_top_maintenance u_maintenance (
    .clk              (core_domain_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .slot_odd         (slot_odd),
    .init_done        (init_done),
    .timestamp        (timestamp),
    .fabric_request   (fabric_request),
    .fabric_kind      (fabric_kind),
    .fabric_level     (fabric_level),
    .fabric_stream    (fabric_stream),
    .fabric_index     (fabric_index),
    .fabric_threshold (fabric_threshold),
    .busy             (core_busy),
    .result           (core_result),
    .partition_valid  (maintenance_valid),
    .operation        (maintenance_operation),
    .level            (maintenance_level),
    .index            (maintenance_index),
    .threshold        (maintenance_threshold),
    .filter_hold      (maintenance_filter_hold),
    .partition_rvalid (maintenance_rvalid),
    .partition_rdata  (maintenance_rdata),
    .partition_done   (maintenance_done),
    .queue_mark       (maintenance_queue_mark),
    .bank_waiting     (bank_waiting),
    .bank_request     (maintenance_bank_request),
    .bank_done        (bank_maintenance_done),
    .bank_entry       (bank_entry)
  );

  // Partitions, one per stream
  ure_partition u_part0 (
    .clk             (core_domain_clk),
    .rst_n           (core_reset_n),
    .desc_valid      (link_desc_valid[0]),
    .desc_data       (link_desc_data[0]),
    .desc_ready      (link_desc_ready[0]),
    .verdict_valid   (link_verdict_valid[0]),
    .verdict_data    (link_verdict_data[0]),
    .verdict_ready   (link_verdict_ready[0]),
    .slreq_valid     (slice_request_valid[0]),
    .slreq_slice     (slice_request_slice[0]),
    .slreq_length    (slice_request_length[0]),
    .slreq_slot      (slice_request_slot[0]),
    .slreq_credit    (slice_request_credit[0]),
    .slrsp_valid     (response_valid[0]),
    .slrsp_slot      (response_slot),
    .slrsp_forward   (response_forward),
    .slrsp_over      (response_over),
    .mnt_valid       (maintenance_valid[0]),
    .mnt_op          (maintenance_operation),
    .mnt_level       (maintenance_level),
    .mnt_index       (maintenance_index[8:0]),
    .mnt_threshold   (maintenance_threshold),
    .mnt_rvalid      (maintenance_rvalid[0]),
    .mnt_rdata       (maintenance_rdata[0]),
    .mnt_done        (maintenance_done[0]),
    .mnt_filter_hold (maintenance_filter_hold),
    .mnt_init_done   (partition_init_done[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0])
  );

  ure_partition u_part1 (
    .clk             (partition1_clk),
    .rst_n           (core_reset_n),
    .desc_valid      (link_desc_valid[1]),
    .desc_data       (link_desc_data[1]),
    .desc_ready      (link_desc_ready[1]),
    .verdict_valid   (link_verdict_valid[1]),
    .verdict_data    (link_verdict_data[1]),
    .verdict_ready   (link_verdict_ready[1]),
    .slreq_valid     (slice_request_valid[1]),
    .slreq_slice     (slice_request_slice[1]),
    .slreq_length    (slice_request_length[1]),
    .slreq_slot      (slice_request_slot[1]),
    .slreq_credit    (slice_request_credit[1]),
    .slrsp_valid     (response_valid[1]),
    .slrsp_slot      (response_slot),
    .slrsp_forward   (response_forward),
    .slrsp_over      (response_over),
    .mnt_valid       (maintenance_valid[1]),
    .mnt_op          (maintenance_operation),
    .mnt_level       (maintenance_level),
    .mnt_index       (maintenance_index[8:0]),
    .mnt_threshold   (maintenance_threshold),
    .mnt_rvalid      (maintenance_rvalid[1]),
    .mnt_rdata       (maintenance_rdata[1]),
    .mnt_done        (maintenance_done[1]),
    .mnt_filter_hold (maintenance_filter_hold),
    .mnt_init_done   (partition_init_done[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8])
  );

  ure_partition u_part2 (
    .clk             (partition2_clk),
    .rst_n           (core_reset_n),
    .desc_valid      (link_desc_valid[2]),
    .desc_data       (link_desc_data[2]),
    .desc_ready      (link_desc_ready[2]),
    .verdict_valid   (link_verdict_valid[2]),
    .verdict_data    (link_verdict_data[2]),
    .verdict_ready   (link_verdict_ready[2]),
    .slreq_valid     (slice_request_valid[2]),
    .slreq_slice     (slice_request_slice[2]),
    .slreq_length    (slice_request_length[2]),
    .slreq_slot      (slice_request_slot[2]),
    .slreq_credit    (slice_request_credit[2]),
    .slrsp_valid     (response_valid[2]),
    .slrsp_slot      (response_slot),
    .slrsp_forward   (response_forward),
    .slrsp_over      (response_over),
    .mnt_valid       (maintenance_valid[2]),
    .mnt_op          (maintenance_operation),
    .mnt_level       (maintenance_level),
    .mnt_index       (maintenance_index[8:0]),
    .mnt_threshold   (maintenance_threshold),
    .mnt_rvalid      (maintenance_rvalid[2]),
    .mnt_rdata       (maintenance_rdata[2]),
    .mnt_done        (maintenance_done[2]),
    .mnt_filter_hold (maintenance_filter_hold),
    .mnt_init_done   (partition_init_done[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16])
  );

  ure_partition u_part3 (
    .clk             (partition3_clk),
    .rst_n           (core_reset_n),
    .desc_valid      (link_desc_valid[3]),
    .desc_data       (link_desc_data[3]),
    .desc_ready      (link_desc_ready[3]),
    .verdict_valid   (link_verdict_valid[3]),
    .verdict_data    (link_verdict_data[3]),
    .verdict_ready   (link_verdict_ready[3]),
    .slreq_valid     (slice_request_valid[3]),
    .slreq_slice     (slice_request_slice[3]),
    .slreq_length    (slice_request_length[3]),
    .slreq_slot      (slice_request_slot[3]),
    .slreq_credit    (slice_request_credit[3]),
    .slrsp_valid     (response_valid[3]),
    .slrsp_slot      (response_slot),
    .slrsp_forward   (response_forward),
    .slrsp_over      (response_over),
    .mnt_valid       (maintenance_valid[3]),
    .mnt_op          (maintenance_operation),
    .mnt_level       (maintenance_level),
    .mnt_index       (maintenance_index[8:0]),
    .mnt_threshold   (maintenance_threshold),
    .mnt_rvalid      (maintenance_rvalid[3]),
    .mnt_rdata       (maintenance_rdata[3]),
    .mnt_done        (maintenance_done[3]),
    .mnt_filter_hold (maintenance_filter_hold),
    .mnt_init_done   (partition_init_done[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24])
  );

  // Top chains are stitched after synthesis
  assign scan_out[39:32] = 8'd0;

endmodule
