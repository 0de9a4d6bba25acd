// Window, commit and group counter of one partition

module ure_window_set #(
  parameter int WINDOW = 12,
  parameter bit MUTANT = 1'b0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // descriptor link and intake control
  input  logic                          desc_valid,
  input  logic [63:0]                   desc_data,
  input  logic                          init_done,
  input  logic                          intake_hold,
  output logic                          slot_odd,
  output logic                          desc_ready,
  output logic                          drained,
  output logic                          intake_valid,
  output logic [63:0]                   intake_descriptor,
  output logic [3:0]                    alloc_slot,
  output logic                          read_valid,
  output logic [3:0]                    read_slot,

  // results of the other counter levels
  input  logic [79:0]                   flow_read_count,
  input  logic [127:0]                  session_read,
  input  logic [79:0]                   flow_commit,
  input  logic [127:0]                  session_commit,

  // session gate and slice responses
  input  logic                          gate_fire,
  input  logic                          gate_send,
  input  logic [WINDOW-1:0]             gate_select,
  input  logic [3:0]                    response_valid,
  input  logic [15:0]                   response_slot,
  input  logic [3:0]                    response_forward,

  // window state read by the gate, the filter and the slice link
  output logic [WINDOW-1:0]             entry_live,
  output logic [WINDOW-1:0]             entry_gated,
  output logic [WINDOW-1:0]             entry_known,
  output logic [WINDOW-1:0]             entry_forward,
  output logic [WINDOW-1:0]             entry_possible,
  output logic [WINDOW-1:0][15:0]       entry_length,
  output logic [WINDOW-1:0][9:0]        entry_slice,
  output logic [WINDOW-1:0][7:0]        entry_session_index,
  output logic [WINDOW-1:0][7:0]        entry_group_index,
  output logic [WINDOW-1:0][8:0]        entry_flow_index,
  output logic [WINDOW-1:0][12:0]       entry_tag,
  output logic [WINDOW-1:0][WINDOW-1:0] entry_older_session,
  output logic [WINDOW-1:0][79:0]       entry_flow,
  output logic [WINDOW-1:0][127:0]      entry_session,

  // verdict link and commit bus
  input  logic                          verdict_ready,
  output logic                          verdict_valid,
  output logic [31:0]                   verdict_data,
  output logic                          commit_fire,
  output logic                          commit_forward,
  output logic [WINDOW-1:0]             commit_select,
  output logic                          committed,
  output logic [79:0]                   prep_flow,
  output logic [127:0]                  prep_session,
  output logic [79:0]                   head_flow,
  output logic [79:0]                   head_session,
  output logic [15:0]                   head_length,
  output logic [8:0]                    prep_flow_index,
  output logic [7:0]                    prep_group_index,
  output logic [7:0]                    prep_session_index,

  // rating-group counter level
  input  logic [47:0]                   timestamp,
  input  logic [127:0]                  group_memory,
  input  logic                          maintain_load,
  input  logic                          maintain_clear,
  input  logic [47:0]                   maintain_threshold,
  input  logic [7:0]                    maintain_index,
  output logic [127:0]                  group_maintain_entry,
  output logic                          group_write_pending,
  output logic [7:0]                    group_write_index,
  output logic [127:0]                  group_write_entry
);

  logic [WINDOW-1:0][79:0] entry_group;
  logic [79:0]             prep_group;
  logic [79:0]             head_group;
  logic [79:0]             group_commit;
  logic [79:0]             group_read_count;

  // Slot parity as in the partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_odd <= 1'b0;
    end else begin
      slot_odd <= ~slot_odd;
    end
  end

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
    .init_done         (init_done),
    .intake_hold       (intake_hold),
    .committed         (committed),
    .intake_valid      (intake_valid),
    .intake_descriptor (intake_descriptor),
    .alloc_slot        (alloc_slot),
    .read_valid        (read_valid),
    .read_slot         (read_slot),
    .drained           (drained)
  );

  // Window and commit, original or mutated
  if (MUTANT) begin : g_mutant
    ure_part_window_mutant #(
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
      .read_session        (session_read),
      .commit_fire         (commit_fire),
      .commit_select       (commit_select),
      .commit_flow         (flow_commit),
      .commit_group        (group_commit),
      .commit_session      (session_commit),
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

    ure_part_commit_mutant #(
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
  end else begin : g_original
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
      .read_session        (session_read),
      .commit_fire         (commit_fire),
      .commit_select       (commit_select),
      .commit_flow         (flow_commit),
      .commit_group        (group_commit),
      .commit_session      (session_commit),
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
  end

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
    .maintain_load      (maintain_load),
    .maintain_clear     (maintain_clear),
    .maintain_threshold (maintain_threshold),
    .maintain_index     (maintain_index),
    .maintain_entry     (group_maintain_entry),
    .write_pending      (group_write_pending),
    .write_index        (group_write_index),
    .write_entry        (group_write_entry)
  );

endmodule
