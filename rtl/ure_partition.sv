// Usage rollup partition

module ure_partition #(
  parameter int WINDOW = 12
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

  logic                          slot_odd;
  logic [47:0]                   timestamp;

  logic                          intake_valid;
  logic [63:0]                   intake_descriptor;
  logic [3:0]                    alloc_slot;
  logic                          read_valid;
  logic [3:0]                    read_slot;
  logic                          drained;
  logic                          intake_hold;

  logic [WINDOW-1:0]             entry_live;
  logic [WINDOW-1:0]             entry_gated;
  logic [WINDOW-1:0]             entry_known;
  logic [WINDOW-1:0]             entry_forward;
  logic [WINDOW-1:0]             entry_possible;
  logic [WINDOW-1:0][15:0]       entry_length;
  logic [WINDOW-1:0][9:0]        entry_slice;
  logic [WINDOW-1:0][7:0]        entry_session_index;
  logic [WINDOW-1:0][7:0]        entry_group_index;
  logic [WINDOW-1:0][8:0]        entry_flow_index;
  logic [WINDOW-1:0][12:0]       entry_tag;
  logic [WINDOW-1:0][WINDOW-1:0] entry_older_session;
  logic [WINDOW-1:0][79:0]       entry_flow;
  logic [WINDOW-1:0][79:0]       entry_group;
  logic [WINDOW-1:0][127:0]      entry_session;
  logic [WINDOW-1:0][47:0]       entry_session_bytes;
  logic [WINDOW-1:0][47:0]       entry_session_threshold;

  logic                          gate_fire;
  logic                          gate_send;
  logic [WINDOW-1:0]             gate_select;
  logic [3:0]                    gate_slot;
  logic [9:0]                    request_slice;
  logic [15:0]                   request_length;
  logic                          credit_available;
  logic [9:0]                    lookup_slice;
  logic                          lookup_hit;

  logic [3:0]                    response_valid;
  logic [15:0]                   response_slot;
  logic [3:0]                    response_forward;
  logic [3:0]                    response_over;

  logic                          commit_fire;
  logic                          commit_forward;
  logic [WINDOW-1:0]             commit_select;
  logic                          committed;
  logic [79:0]                   prep_flow;
  logic [79:0]                   prep_group;
  logic [127:0]                  prep_session;
  logic [79:0]                   head_flow;
  logic [79:0]                   head_group;
  logic [79:0]                   head_session;
  logic [15:0]                   head_length;
  logic [8:0]                    prep_flow_index;
  logic [7:0]                    prep_group_index;
  logic [7:0]                    prep_session_index;
  logic [79:0]                   flow_commit;
  logic [79:0]                   group_commit;
  logic [79:0]                   session_commit;

  logic [127:0]                  flow_memory;
  logic [127:0]                  group_memory;
  logic [127:0]                  session_memory;
  logic [79:0]                   flow_read_count;
  logic [79:0]                   group_read_count;
  logic [79:0]                   session_read_count;
  logic [127:0]                  flow_maintain_entry;
  logic [127:0]                  group_maintain_entry;
  logic [127:0]                  session_maintain_entry;
  logic                          flow_write_pending;
  logic [8:0]                    flow_write_index;
  logic [127:0]                  flow_write_entry;
  logic                          group_write_pending;
  logic [7:0]                    group_write_index;
  logic [127:0]                  group_write_entry;
  logic                          session_write_pending;
  logic [7:0]                    session_write_index;
  logic [127:0]                  session_write_entry;

  logic                          maintain_read;
  logic                          maintain_clear;
  logic [2:0]                    maintain_load;
  logic                          init_active;
  logic [7:0]                    init_address;

  logic                          flow0_enable;
  logic                          flow0_write;
  logic [7:0]                    flow0_address;
  logic [127:0]                  flow0_rdata;
  logic                          flow1_enable;
  logic                          flow1_write;
  logic [7:0]                    flow1_address;
  logic [127:0]                  flow1_rdata;
  logic                          group_enable;
  logic                          group_write;
  logic [7:0]                    group_address;
  logic [127:0]                  group_rdata;
  logic                          session_enable;
  logic                          session_write;
  logic [7:0]                    session_address;
  logic [127:0]                  session_rdata;
  logic                          flow_read_high;

  // Slot parity, shared with the top and the slice banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_odd <= 1'b0;
    end else begin
      slot_odd <= ~slot_odd;
    end
  end

  // Commit timestamp, kept equal to the top's counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timestamp <= 48'd0;
    end else begin
      timestamp <= timestamp + 48'd1;
    end
  end

  // Intake
  ure_part_intake #(
    .WINDOW (WINDOW)
  ) u_intake (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .slot_odd          (slot_odd),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .desc_ready        (desc_ready),
    .init_done         (mnt_init_done),
    .intake_hold       (intake_hold),
    .committed         (committed),
    .intake_valid      (intake_valid),
    .intake_descriptor (intake_descriptor),
    .alloc_slot        (alloc_slot),
    .read_valid        (read_valid),
    .read_slot         (read_slot),
    .drained           (drained)
  );

  // Window
  ure_part_window #(
    .WINDOW (WINDOW)
  ) u_window (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .write_valid         (intake_valid),
    .write_slot          (alloc_slot),
    .write_descriptor    (intake_descriptor),
    .read_valid          (read_valid),
    .read_slot           (read_slot),
    .read_flow           (flow_read_count),
    .read_group          (group_read_count),
    .read_session        ({session_memory[127:80], session_read_count}),
    .commit_fire         (commit_fire),
    .commit_select       (commit_select),
    .commit_flow         (flow_commit),
    .commit_group        (group_commit),
    .commit_session      ({prep_session[127:80], session_commit}),
    .gate_fire           (gate_fire),
    .gate_send           (gate_send),
    .gate_select         (gate_select),
    .response_valid      (response_valid),
    .response_slot       (response_slot),
    .response_forward    (response_forward),
    .entry_live          (entry_live),
    .entry_gated         (entry_gated),
    .entry_known         (entry_known),
    .entry_forward       (entry_forward),
    .entry_possible      (entry_possible),
    .entry_length        (entry_length),
    .entry_slice         (entry_slice),
    .entry_session_index (entry_session_index),
    .entry_group_index   (entry_group_index),
    .entry_flow_index    (entry_flow_index),
    .entry_tag           (entry_tag),
    .entry_older_session (entry_older_session),
    .entry_flow          (entry_flow),
    .entry_group         (entry_group),
    .entry_session       (entry_session)
  );

  for (genvar slot = 0; slot < WINDOW; slot++) begin : g_session_fields
    assign entry_session_bytes[slot] = entry_session[slot][47:0];
    assign entry_session_threshold[slot] = entry_session[slot][127:80];
  end

  // Session gate
  ure_part_gate #(
    .WINDOW (WINDOW)
  ) u_gate (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .slot_odd                (slot_odd),
    .entry_live              (entry_live),
    .entry_gated             (entry_gated),
    .entry_forward           (entry_forward),
    .entry_possible          (entry_possible),
    .entry_length            (entry_length),
    .entry_slice             (entry_slice),
    .entry_older_session     (entry_older_session),
    .entry_session_bytes     (entry_session_bytes),
    .entry_session_threshold (entry_session_threshold),
    .commit_fire             (commit_fire),
    .commit_select           (commit_select),
    .lookup_slice            (lookup_slice),
    .lookup_hit              (lookup_hit),
    .filter_hold             (mnt_filter_hold),
    .credit_available        (credit_available),
    .gate_fire               (gate_fire),
    .gate_send               (gate_send),
    .gate_select             (gate_select),
    .gate_slot               (gate_slot),
    .request_slice           (request_slice),
    .request_length          (request_length)
  );

  // Over-slice filter
  ure_part_filter #(
    .WINDOW (WINDOW)
  ) u_filter (
    .clk            (clk),
    .rst_n          (rst_n),
    .hold           (mnt_filter_hold),
    .lookup_slice   (lookup_slice),
    .lookup_hit     (lookup_hit),
    .arriving_slot  (slrsp_slot),
    .response_valid (response_valid),
    .response_over  (response_over),
    .entry_slice    (entry_slice)
  );

  // Slice link
  ure_part_slice_link u_slice_link (
    .clk              (clk),
    .rst_n            (rst_n),
    .gate_send        (gate_send),
    .gate_slot        (gate_slot),
    .request_slice    (request_slice),
    .request_length   (request_length),
    .credit_available (credit_available),
    .slreq_valid      (slreq_valid),
    .slreq_slice      (slreq_slice),
    .slreq_length     (slreq_length),
    .slreq_slot       (slreq_slot),
    .slreq_credit     (slreq_credit),
    .slrsp_valid      (slrsp_valid),
    .slrsp_slot       (slrsp_slot),
    .slrsp_forward    (slrsp_forward),
    .slrsp_over       (slrsp_over),
    .response_valid   (response_valid),
    .response_slot    (response_slot),
    .response_forward (response_forward),
    .response_over    (response_over)
  );

  // Ordered commit
  ure_part_commit #(
    .WINDOW (WINDOW)
  ) u_commit (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .slot_odd            (slot_odd),
    .entry_live          (entry_live),
    .entry_known         (entry_known),
    .entry_forward       (entry_forward),
    .entry_length        (entry_length),
    .entry_tag           (entry_tag),
    .entry_flow_index    (entry_flow_index),
    .entry_group_index   (entry_group_index),
    .entry_session_index (entry_session_index),
    .entry_flow          (entry_flow),
    .entry_group         (entry_group),
    .entry_session       (entry_session),
    .response_valid      (response_valid),
    .response_slot       (response_slot),
    .response_forward    (response_forward),
    .verdict_ready       (verdict_ready),
    .verdict_valid       (verdict_valid),
    .verdict_data        (verdict_data),
    .commit_fire         (commit_fire),
    .commit_forward      (commit_forward),
    .commit_select       (commit_select),
    .committed           (committed),
    .prep_flow           (prep_flow),
    .prep_group          (prep_group),
    .prep_session        (prep_session),
    .head_flow           (head_flow),
    .head_group          (head_group),
    .head_session        (head_session),
    .head_length         (head_length),
    .prep_flow_index     (prep_flow_index),
    .prep_group_index    (prep_group_index),
    .prep_session_index  (prep_session_index)
  );

  // Counter levels
  ure_part_counter #(
    .INDEX_BITS  (9),
    .UPPER_RESET (48'd0)
  ) u_flow_counter (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .slot_odd           (slot_odd),
    .commit_fire        (commit_fire),
    .commit_forward     (commit_forward),
    .committed          (committed),
    .prep_count         (prep_flow),
    .prep_upper         (timestamp),
    .head_count         (head_flow),
    .head_length        (head_length),
    .prep_index         (prep_flow_index),
    .commit_count       (flow_commit),
    .memory_data        (flow_memory),
    .read_index         (intake_descriptor[50:42]),
    .read_count         (flow_read_count),
    .maintain_load      (maintain_load[0]),
    .maintain_clear     (maintain_clear),
    .maintain_threshold (mnt_threshold),
    .maintain_index     (mnt_index),
    .maintain_entry     (flow_maintain_entry),
    .write_pending      (flow_write_pending),
    .write_index        (flow_write_index),
    .write_entry        (flow_write_entry)
  );

  ure_part_counter #(
    .INDEX_BITS  (8),
    .UPPER_RESET (48'd0)
  ) u_group_counter (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .slot_odd           (slot_odd),
    .commit_fire        (commit_fire),
    .commit_forward     (commit_forward),
    .committed          (committed),
    .prep_count         (prep_group),
    .prep_upper         (timestamp),
    .head_count         (head_group),
    .head_length        (head_length),
    .prep_index         (prep_group_index),
    .commit_count       (group_commit),
    .memory_data        (group_memory),
    .read_index         (intake_descriptor[41:34]),
    .read_count         (group_read_count),
    .maintain_load      (maintain_load[1]),
    .maintain_clear     (maintain_clear),
    .maintain_threshold (mnt_threshold),
    .maintain_index     (mnt_index[7:0]),
    .maintain_entry     (group_maintain_entry),
    .write_pending      (group_write_pending),
    .write_index        (group_write_index),
    .write_entry        (group_write_entry)
  );

  ure_part_counter #(
    .INDEX_BITS  (8),
    .UPPER_RESET (48'hFFFF_FFFF_FFFF)
  ) u_session_counter (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .slot_odd           (slot_odd),
    .commit_fire        (commit_fire),
    .commit_forward     (commit_forward),
    .committed          (committed),
    .prep_count         (prep_session[79:0]),
    .prep_upper         (prep_session[127:80]),
    .head_count         (head_session),
    .head_length        (head_length),
    .prep_index         (prep_session_index),
    .commit_count       (session_commit),
    .memory_data        (session_memory),
    .read_index         (intake_descriptor[33:26]),
    .read_count         (session_read_count),
    .maintain_load      (maintain_load[2]),
    .maintain_clear     (maintain_clear),
    .maintain_threshold (mnt_threshold),
    .maintain_index     (mnt_index[7:0]),
    .maintain_entry     (session_maintain_entry),
    .write_pending      (session_write_pending),
    .write_index        (session_write_index),
    .write_entry        (session_write_entry)
  );

  // Maintenance and initialization
  ure_part_maintenance u_maintenance (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .slot_odd       (slot_odd),
    .mnt_valid      (mnt_valid),
    .mnt_op         (mnt_op),
    .mnt_level      (mnt_level),
    .mnt_rvalid     (mnt_rvalid),
    .mnt_rdata      (mnt_rdata),
    .mnt_done       (mnt_done),
    .mnt_init_done  (mnt_init_done),
    .desc_valid     (desc_valid),
    .drained        (drained),
    .intake_hold    (intake_hold),
    .maintain_read  (maintain_read),
    .maintain_clear (maintain_clear),
    .maintain_load  (maintain_load),
    .flow_entry     (flow_maintain_entry),
    .group_entry    (group_maintain_entry),
    .session_entry  (session_maintain_entry),
    .init_active    (init_active),
    .init_address   (init_address)
  );

  // SRAM ports
  ure_part_memory u_memory (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .slot_odd              (slot_odd),
    .init_active           (init_active),
    .init_address          (init_address),
    .desc_valid            (desc_valid),
    .desc_indices          (desc_data[50:26]),
    .maintain_read         (maintain_read),
    .maintain_level        (mnt_level),
    .maintain_index        (mnt_index),
    .flow_write_pending    (flow_write_pending),
    .flow_write_index      (flow_write_index),
    .group_write_pending   (group_write_pending),
    .group_write_index     (group_write_index),
    .session_write_pending (session_write_pending),
    .session_write_index   (session_write_index),
    .flow0_enable          (flow0_enable),
    .flow0_write           (flow0_write),
    .flow0_address         (flow0_address),
    .flow1_enable          (flow1_enable),
    .flow1_write           (flow1_write),
    .flow1_address         (flow1_address),
    .group_enable          (group_enable),
    .group_write           (group_write),
    .group_address         (group_address),
    .session_enable        (session_enable),
    .session_write         (session_write),
    .session_address       (session_address),
    .flow_read_high        (flow_read_high)
  );

  // Counter SRAMs
  ure_sram_256x128 u_sram_flow0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (flow0_enable),
    .we      (flow0_write),
    .addr    (flow0_address),
    .wdata   (flow_write_entry),
    .rdata   (flow0_rdata)
  );

  ure_sram_256x128 u_sram_flow1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (flow1_enable),
    .we      (flow1_write),
    .addr    (flow1_address),
    .wdata   (flow_write_entry),
    .rdata   (flow1_rdata)
  );

  ure_sram_256x128 u_sram_group (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (group_enable),
    .we      (group_write),
    .addr    (group_address),
    .wdata   (group_write_entry),
    .rdata   (group_rdata)
  );

  ure_sram_256x128 u_sram_session (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (session_enable),
    .we      (session_write),
    .addr    (session_address),
    .wdata   (session_write_entry),
    .rdata   (session_rdata)
  );

  assign flow_memory = flow_read_high ? flow1_rdata : flow0_rdata;
  assign group_memory = group_rdata;
  assign session_memory = session_rdata;

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

endmodule
