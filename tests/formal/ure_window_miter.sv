// Miter of the original and mutated window and commit

module ure_window_miter #(
  parameter int WINDOW = 12,
  parameter int LINKED = 11
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic desc_valid,
  input  logic [63:0] desc_data,
  input  logic init_done,
  input  logic intake_hold,
  input  logic [79:0] flow_read_count,
  input  logic [127:0] session_read,
  input  logic [79:0] flow_commit,
  input  logic [127:0] session_commit,
  input  logic gate_fire,
  input  logic gate_send,
  input  logic [WINDOW-1:0] gate_select,
  input  logic [3:0] response_valid,
  input  logic [15:0] response_slot,
  input  logic [3:0] response_forward,
  input  logic verdict_ready,
  input  logic [47:0] timestamp,
  input  logic [127:0] group_memory,
  input  logic maintain_load,
  input  logic maintain_clear,
  input  logic [47:0] maintain_threshold,
  input  logic [7:0] maintain_index
);

  logic original_slot_odd;
  logic original_desc_ready;
  logic original_drained;
  logic original_intake_valid;
  logic [63:0] original_intake_descriptor;
  logic [3:0] original_alloc_slot;
  logic original_read_valid;
  logic [3:0] original_read_slot;
  logic [WINDOW-1:0] original_entry_live;
  logic [WINDOW-1:0] original_entry_gated;
  logic [WINDOW-1:0] original_entry_known;
  logic [WINDOW-1:0] original_entry_forward;
  logic [WINDOW-1:0] original_entry_possible;
  logic [WINDOW-1:0][15:0] original_entry_length;
  logic [WINDOW-1:0][9:0] original_entry_slice;
  logic [WINDOW-1:0][7:0] original_entry_session_index;
  logic [WINDOW-1:0][7:0] original_entry_group_index;
  logic [WINDOW-1:0][8:0] original_entry_flow_index;
  logic [WINDOW-1:0][12:0] original_entry_tag;
  logic [WINDOW-1:0][WINDOW-1:0] original_entry_older_session;
  logic [WINDOW-1:0][79:0] original_entry_flow;
  logic [WINDOW-1:0][127:0] original_entry_session;
  logic original_verdict_valid;
  logic [31:0] original_verdict_data;
  logic original_commit_fire;
  logic original_commit_forward;
  logic [WINDOW-1:0] original_commit_select;
  logic original_committed;
  logic [79:0] original_prep_flow;
  logic [127:0] original_prep_session;
  logic [79:0] original_head_flow;
  logic [79:0] original_head_session;
  logic [15:0] original_head_length;
  logic [8:0] original_prep_flow_index;
  logic [7:0] original_prep_group_index;
  logic [7:0] original_prep_session_index;
  logic [127:0] original_group_maintain_entry;
  logic original_group_write_pending;
  logic [7:0] original_group_write_index;
  logic [127:0] original_group_write_entry;

  logic mutant_slot_odd;
  logic mutant_desc_ready;
  logic mutant_drained;
  logic mutant_intake_valid;
  logic [63:0] mutant_intake_descriptor;
  logic [3:0] mutant_alloc_slot;
  logic mutant_read_valid;
  logic [3:0] mutant_read_slot;
  logic [WINDOW-1:0] mutant_entry_live;
  logic [WINDOW-1:0] mutant_entry_gated;
  logic [WINDOW-1:0] mutant_entry_known;
  logic [WINDOW-1:0] mutant_entry_forward;
  logic [WINDOW-1:0] mutant_entry_possible;
  logic [WINDOW-1:0][15:0] mutant_entry_length;
  logic [WINDOW-1:0][9:0] mutant_entry_slice;
  logic [WINDOW-1:0][7:0] mutant_entry_session_index;
  logic [WINDOW-1:0][7:0] mutant_entry_group_index;
  logic [WINDOW-1:0][8:0] mutant_entry_flow_index;
  logic [WINDOW-1:0][12:0] mutant_entry_tag;
  logic [WINDOW-1:0][WINDOW-1:0] mutant_entry_older_session;
  logic [WINDOW-1:0][79:0] mutant_entry_flow;
  logic [WINDOW-1:0][127:0] mutant_entry_session;
  logic mutant_verdict_valid;
  logic [31:0] mutant_verdict_data;
  logic mutant_commit_fire;
  logic mutant_commit_forward;
  logic [WINDOW-1:0] mutant_commit_select;
  logic mutant_committed;
  logic [79:0] mutant_prep_flow;
  logic [127:0] mutant_prep_session;
  logic [79:0] mutant_head_flow;
  logic [79:0] mutant_head_session;
  logic [15:0] mutant_head_length;
  logic [8:0] mutant_prep_flow_index;
  logic [7:0] mutant_prep_group_index;
  logic [7:0] mutant_prep_session_index;
  logic [127:0] mutant_group_maintain_entry;
  logic mutant_group_write_pending;
  logic [7:0] mutant_group_write_index;
  logic [127:0] mutant_group_write_entry;

  // Start both copies from one state, in reset
  // Registers without a reset power up alike in both copies through the
  // start state that the proof's preparation ties. Every assertion is
  // judged from the first edge on, which is a reset edge. Before it, a
  // power-up commit select with several bits set lets a mutated commit fire
  // where the original does not, and registers without a reset take
  // different values. A start from zeros has no such select.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Take descriptors only for an even edge
  // The top presents a descriptor for the even edge three edges after the
  // partition's ready, so the window is written at odd edges only.
  always_comb assume (!desc_valid || !original_slot_odd);

  // Hold functional mode
  // With scan_en high every gated register loads at every edge, which is
  // shift and capture, where the outputs carry scan data instead.
  always_comb assume (!scan_en);

  ure_window_set #(
    .WINDOW (WINDOW),
    .MUTANT (1'b0)
  ) u_original (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .desc_valid           (desc_valid),
    .desc_data            (desc_data),
    .init_done            (init_done),
    .intake_hold          (intake_hold),
    .flow_read_count      (flow_read_count),
    .session_read         (session_read),
    .flow_commit          (flow_commit),
    .session_commit       (session_commit),
    .gate_fire            (gate_fire),
    .gate_send            (gate_send),
    .gate_select          (gate_select),
    .response_valid       (response_valid),
    .response_slot        (response_slot),
    .response_forward     (response_forward),
    .verdict_ready        (verdict_ready),
    .timestamp            (timestamp),
    .group_memory         (group_memory),
    .maintain_load        (maintain_load),
    .maintain_clear       (maintain_clear),
    .maintain_threshold   (maintain_threshold),
    .maintain_index       (maintain_index),
    .slot_odd             (original_slot_odd),
    .desc_ready           (original_desc_ready),
    .drained              (original_drained),
    .intake_valid         (original_intake_valid),
    .intake_descriptor    (original_intake_descriptor),
    .alloc_slot           (original_alloc_slot),
    .read_valid           (original_read_valid),
    .read_slot            (original_read_slot),
    .entry_live           (original_entry_live),
    .entry_gated          (original_entry_gated),
    .entry_known          (original_entry_known),
    .entry_forward        (original_entry_forward),
    .entry_possible       (original_entry_possible),
    .entry_length         (original_entry_length),
    .entry_slice          (original_entry_slice),
    .entry_session_index  (original_entry_session_index),
    .entry_group_index    (original_entry_group_index),
    .entry_flow_index     (original_entry_flow_index),
    .entry_tag            (original_entry_tag),
    .entry_older_session  (original_entry_older_session),
    .entry_flow           (original_entry_flow),
    .entry_session        (original_entry_session),
    .verdict_valid        (original_verdict_valid),
    .verdict_data         (original_verdict_data),
    .commit_fire          (original_commit_fire),
    .commit_forward       (original_commit_forward),
    .commit_select        (original_commit_select),
    .committed            (original_committed),
    .prep_flow            (original_prep_flow),
    .prep_session         (original_prep_session),
    .head_flow            (original_head_flow),
    .head_session         (original_head_session),
    .head_length          (original_head_length),
    .prep_flow_index      (original_prep_flow_index),
    .prep_group_index     (original_prep_group_index),
    .prep_session_index   (original_prep_session_index),
    .group_maintain_entry (original_group_maintain_entry),
    .group_write_pending  (original_group_write_pending),
    .group_write_index    (original_group_write_index),
    .group_write_entry    (original_group_write_entry)
  );

  ure_window_set #(
    .WINDOW (WINDOW),
    .MUTANT (1'b1)
  ) u_mutant (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .desc_valid           (desc_valid),
    .desc_data            (desc_data),
    .init_done            (init_done),
    .intake_hold          (intake_hold),
    .flow_read_count      (flow_read_count),
    .session_read         (session_read),
    .flow_commit          (flow_commit),
    .session_commit       (session_commit),
    .gate_fire            (gate_fire),
    .gate_send            (gate_send),
    .gate_select          (gate_select),
    .response_valid       (response_valid),
    .response_slot        (response_slot),
    .response_forward     (response_forward),
    .verdict_ready        (verdict_ready),
    .timestamp            (timestamp),
    .group_memory         (group_memory),
    .maintain_load        (maintain_load),
    .maintain_clear       (maintain_clear),
    .maintain_threshold   (maintain_threshold),
    .maintain_index       (maintain_index),
    .slot_odd             (mutant_slot_odd),
    .desc_ready           (mutant_desc_ready),
    .drained              (mutant_drained),
    .intake_valid         (mutant_intake_valid),
    .intake_descriptor    (mutant_intake_descriptor),
    .alloc_slot           (mutant_alloc_slot),
    .read_valid           (mutant_read_valid),
    .read_slot            (mutant_read_slot),
    .entry_live           (mutant_entry_live),
    .entry_gated          (mutant_entry_gated),
    .entry_known          (mutant_entry_known),
    .entry_forward        (mutant_entry_forward),
    .entry_possible       (mutant_entry_possible),
    .entry_length         (mutant_entry_length),
    .entry_slice          (mutant_entry_slice),
    .entry_session_index  (mutant_entry_session_index),
    .entry_group_index    (mutant_entry_group_index),
    .entry_flow_index     (mutant_entry_flow_index),
    .entry_tag            (mutant_entry_tag),
    .entry_older_session  (mutant_entry_older_session),
    .entry_flow           (mutant_entry_flow),
    .entry_session        (mutant_entry_session),
    .verdict_valid        (mutant_verdict_valid),
    .verdict_data         (mutant_verdict_data),
    .commit_fire          (mutant_commit_fire),
    .commit_forward       (mutant_commit_forward),
    .commit_select        (mutant_commit_select),
    .committed            (mutant_committed),
    .prep_flow            (mutant_prep_flow),
    .prep_session         (mutant_prep_session),
    .head_flow            (mutant_head_flow),
    .head_session         (mutant_head_session),
    .head_length          (mutant_head_length),
    .prep_flow_index      (mutant_prep_flow_index),
    .prep_group_index     (mutant_prep_group_index),
    .prep_session_index   (mutant_prep_session_index),
    .group_maintain_entry (mutant_group_maintain_entry),
    .group_write_pending  (mutant_group_write_pending),
    .group_write_index    (mutant_group_write_index),
    .group_write_entry    (mutant_group_write_entry)
  );

  // Invariants of the original copy
  // These hold from the first edge on, after the reset. Each is proved
  // together with the outputs.
  logic [WINDOW-1:0] select;
  logic [3:0]        head;
  logic              linked_live;
  logic              prep_live;

  assign select = u_original.commit_select;
  assign head = u_original.g_original.u_commit.head_slot;
  assign linked_live = u_original.entry_live[LINKED];
  assign prep_live = u_original.g_original.u_commit.prep_live;

  always_comb begin
    if (started) begin
      assert (head < 4'(WINDOW));
      assert (select == (WINDOW'(1) << head));
      assert (!u_original.intake_valid || u_original.slot_odd);
      assert (!u_original.read_valid || !u_original.slot_odd);
    end
  end

  // Bound the state that the mutation changes
  // A link that the two copies hold differently points at a slot that
  // commits after the linked entry, or the entry is free. Its base differs only
  // while it is free or its counter read is due at the next edge, and a
  // differing head is never committed.
  logic [WINDOW-1:0] original_links;
  logic [WINDOW-1:0] mutant_links;
  logic [WINDOW-1:0] stale_links;
  logic              base_differs;
  logic              head_differs;

  function automatic logic [3:0] age(input logic [3:0] slot, input logic [3:0] oldest);
    age = (slot >= oldest) ? slot - oldest : slot + 4'(WINDOW) - oldest;
  endfunction

  assign original_links = u_original.g_original.u_window.g_entry[LINKED].older_group;
  assign mutant_links = u_mutant.g_mutant.u_window.g_entry[LINKED].older_group;
  assign stale_links = original_links ^ mutant_links;
  assign base_differs = u_original.g_original.u_window.g_entry[LINKED].group_base
                        != u_mutant.g_mutant.u_window.g_entry[LINKED].group_base;
  assign head_differs = (u_original.g_original.u_commit.prep_group != u_mutant.g_mutant.u_commit.prep_group)
                        || (u_original.u_group_counter.advanced_count != u_mutant.u_group_counter.advanced_count);

  always_comb begin
    if (started) begin
      for (int slot = 0; slot < WINDOW; slot++) begin
        assert (!stale_links[slot] || !linked_live || age(4'(slot), head) > age(4'(LINKED), head));
      end
      assert (!base_differs || !linked_live || (u_original.read_valid && u_original.read_slot == 4'(LINKED)));
      assert (!head_differs || !prep_live);
    end
  end

  // Compare every output that leaves the set
  always_comb begin
    if (started) begin
      assert (original_slot_odd == mutant_slot_odd);
      assert (original_desc_ready == mutant_desc_ready);
      assert (original_drained == mutant_drained);
      assert (original_intake_valid == mutant_intake_valid);
      assert (original_intake_descriptor == mutant_intake_descriptor);
      assert (original_alloc_slot == mutant_alloc_slot);
      assert (original_read_valid == mutant_read_valid);
      assert (original_read_slot == mutant_read_slot);
      assert (original_entry_live == mutant_entry_live);
      assert (original_entry_gated == mutant_entry_gated);
      assert (original_entry_known == mutant_entry_known);
      assert (original_entry_forward == mutant_entry_forward);
      assert (original_entry_possible == mutant_entry_possible);
      assert (original_entry_length == mutant_entry_length);
      assert (original_entry_slice == mutant_entry_slice);
      assert (original_entry_session_index == mutant_entry_session_index);
      assert (original_entry_group_index == mutant_entry_group_index);
      assert (original_entry_flow_index == mutant_entry_flow_index);
      assert (original_entry_tag == mutant_entry_tag);
      assert (original_entry_older_session == mutant_entry_older_session);
      assert (original_entry_flow == mutant_entry_flow);
      assert (original_entry_session == mutant_entry_session);
      assert (original_verdict_valid == mutant_verdict_valid);
      assert (original_verdict_data == mutant_verdict_data);
      assert (original_commit_fire == mutant_commit_fire);
      assert (original_commit_forward == mutant_commit_forward);
      assert (original_commit_select == mutant_commit_select);
      assert (original_committed == mutant_committed);
      assert (original_prep_flow == mutant_prep_flow);
      assert (original_prep_session == mutant_prep_session);
      assert (original_head_flow == mutant_head_flow);
      assert (original_head_session == mutant_head_session);
      assert (original_head_length == mutant_head_length);
      assert (original_prep_flow_index == mutant_prep_flow_index);
      assert (original_prep_group_index == mutant_prep_group_index);
      assert (original_prep_session_index == mutant_prep_session_index);
      assert (original_group_maintain_entry == mutant_group_maintain_entry);
      assert (original_group_write_pending == mutant_group_write_pending);
      assert (original_group_write_index == mutant_group_write_index);
      assert (original_group_write_entry == mutant_group_write_entry);
    end
  end

endmodule
