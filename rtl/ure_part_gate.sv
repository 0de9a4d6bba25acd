// Session threshold gate

module ure_part_gate #(
  parameter int WINDOW = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          slot_odd,

  // window state
  input  logic [WINDOW-1:0]             entry_live,
  input  logic [WINDOW-1:0]             entry_gated,
  input  logic [WINDOW-1:0]             entry_forward,
  input  logic [WINDOW-1:0]             entry_possible,
  input  logic [WINDOW-1:0][15:0]       entry_length,
  input  logic [WINDOW-1:0][9:0]        entry_slice,
  input  logic [WINDOW-1:0][WINDOW-1:0] entry_older_session,
  input  logic [WINDOW-1:0][47:0]       entry_session_bytes,
  input  logic [WINDOW-1:0][47:0]       entry_session_threshold,
  input  logic                          commit_fire,
  input  logic [WINDOW-1:0]             commit_select,

  // over-slice filter
  output logic [9:0]                    lookup_slice,
  input  logic                          lookup_hit,
  input  logic                          filter_hold,

  // decision
  input  logic                          credit_available,
  output logic                          gate_fire,
  output logic                          gate_send,
  output logic [WINDOW-1:0]             gate_select,
  output logic [3:0]                    gate_slot,
  output logic [9:0]                    request_slice,
  output logic [15:0]                   request_length
);

  logic [WINDOW-1:0]       selected_older;
  logic [WINDOW-1:0]       following_select;
  logic [WINDOW-1:0]       current_older;
  logic [WINDOW-1:0]       following_older;
  logic [WINDOW-1:0]       commit_clear;
  logic [47:0]             selected_bytes;
  logic [47:0]             selected_threshold;
  logic [9:0]              selected_slice;
  logic [15:0]             selected_length;
  logic                    selected_waiting;
  logic [WINDOW-1:0][15:0] settled_lengths;
  logic [WINDOW-1:0][15:0] possible_lengths;
  logic [48:0]             lowest_sum;
  logic [48:0]             highest_sum;
  logic                    fold_start;
  logic                    fold_clock;
  logic                    fold_valid;
  logic                    fold_hit;
  logic [48:0]             fold_lowest;
  logic [48:0]             fold_highest;
  logic [47:0]             fold_threshold;
  logic                    below;
  logic                    over;
  logic                    filter_drop;

  // Register the older entries of the next gate entry
  // The row is taken at even edges for the entry that the gate holds after
  // that edge, so the fold at the odd edge starts from a register. The entry
  // at the gate was written at an odd edge before, and a commit on the same
  // edge leaves the row.
  assign following_select = {gate_select[WINDOW-2:0], gate_select[WINDOW-1]};
  assign commit_clear = commit_fire ? commit_select : '0;

  always_comb begin
    current_older = '0;
    following_older = '0;
    for (int slot = 0; slot < WINDOW; slot++) begin
      if (gate_select[slot]) begin
        current_older = current_older | entry_older_session[slot];
      end
      if (following_select[slot]) begin
        following_older = following_older | entry_older_session[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!slot_odd) begin
      if (gate_fire) begin
        selected_older <= following_older & ~commit_clear;
      end else begin
        selected_older <= current_older & ~commit_clear;
      end
    end
  end

  // Select the entry at the gate
  always_comb begin
    selected_bytes = '0;
    selected_threshold = '0;
    selected_slice = '0;
    selected_length = '0;
    selected_waiting = 1'b0;
    for (int slot = 0; slot < WINDOW; slot++) begin
      if (gate_select[slot]) begin
        selected_bytes = selected_bytes | entry_session_bytes[slot];
        selected_threshold = selected_threshold | entry_session_threshold[slot];
        selected_slice = selected_slice | entry_slice[slot];
        selected_length = selected_length | entry_length[slot];
        selected_waiting = selected_waiting | (entry_live[slot] & ~entry_gated[slot]);
      end
    end
  end

  // Mask the lengths of older entries of the session
  // Settled lengths have come back forwarded. Possible lengths add the ones
  // still waiting for their slice verdict, which the window flags directly.
  always_comb begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      if (selected_older[slot] && entry_forward[slot]) begin
        settled_lengths[slot] = entry_length[slot];
      end else begin
        settled_lengths[slot] = '0;
      end
      if (selected_older[slot] && entry_possible[slot]) begin
        possible_lengths[slot] = entry_length[slot];
      end else begin
        possible_lengths[slot] = '0;
      end
    end
  end

  // Fold lowest and highest counts
  ure_part_fold_adder #(
    .COUNT (WINDOW)
  ) u_lowest (
    .base    (selected_bytes),
    .lengths (settled_lengths),
    .sum     (lowest_sum)
  );

  ure_part_fold_adder #(
    .COUNT (WINDOW)
  ) u_highest (
    .base    (selected_bytes),
    .lengths (possible_lengths),
    .sum     (highest_sum)
  );

  assign lookup_slice = selected_slice;

  // Register the fold at odd edges
  assign fold_start = slot_odd & selected_waiting;

  ure_clock_gate u_fold_gate (
    .clk       (clk),
    .enable    (fold_start),
    .scan_en   (scan_en),
    .gated_clk (fold_clock)
  );

  always_ff @(posedge fold_clock) begin
    fold_lowest <= lowest_sum;
    fold_highest <= highest_sum;
    fold_threshold <= selected_threshold;
    fold_hit <= lookup_hit;
    request_slice <= selected_slice;
    request_length <= selected_length;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= fold_start;
    end
  end

  // Decide at the even edge
  // A carry out of the 49-bit sum means the count saturates, which is over
  // for every threshold.
  assign below = ~fold_highest[48] & (fold_highest[47:0] < fold_threshold);
  assign over = fold_lowest[48] | (fold_lowest[47:0] >= fold_threshold);
  assign filter_drop = fold_hit & ~filter_hold;
  assign gate_send = fold_valid & ~filter_drop & below & credit_available;
  assign gate_fire = gate_send | (fold_valid & (filter_drop | over));

  // Advance in arrival order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_select <= WINDOW'(1);
      gate_slot <= 4'd0;
    end else if (gate_fire) begin
      gate_select <= following_select;
      if (gate_slot == 4'(WINDOW - 1)) begin
        gate_slot <= 4'd0;
      end else begin
        gate_slot <= gate_slot + 4'd1;
      end
    end
  end

endmodule
