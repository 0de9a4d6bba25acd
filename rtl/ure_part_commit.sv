// Ordered commit

module ure_part_commit #(
  parameter int WINDOW = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     slot_odd,

  // window state
  input  logic [WINDOW-1:0]        entry_live,
  input  logic [WINDOW-1:0]        entry_known,
  input  logic [WINDOW-1:0]        entry_forward,
  input  logic [WINDOW-1:0][15:0]  entry_length,
  input  logic [WINDOW-1:0][12:0]  entry_tag,
  input  logic [WINDOW-1:0][8:0]   entry_flow_index,
  input  logic [WINDOW-1:0][7:0]   entry_group_index,
  input  logic [WINDOW-1:0][7:0]   entry_session_index,
  input  logic [WINDOW-1:0][79:0]  entry_flow,
  input  logic [WINDOW-1:0][79:0]  entry_group,
  input  logic [WINDOW-1:0][127:0] entry_session,

  // slice responses
  input  logic [3:0]               response_valid,
  input  logic [15:0]              response_slot,
  input  logic [3:0]               response_forward,

  // verdict link
  input  logic                     verdict_ready,
  output logic                     verdict_valid,
  output logic [31:0]              verdict_data,

  // commit to the counter levels
  output logic                     commit_fire,
  output logic                     commit_forward,
  output logic [WINDOW-1:0]        commit_select,
  output logic                     committed,
  output logic [79:0]              prep_flow,
  output logic [79:0]              prep_group,
  output logic [127:0]             prep_session,
  output logic [79:0]              head_flow,
  output logic [79:0]              head_group,
  output logic [79:0]              head_session,
  output logic [15:0]              head_length,
  output logic [8:0]               prep_flow_index,
  output logic [7:0]               prep_group_index,
  output logic [7:0]               prep_session_index
);

  logic [3:0]   head_slot;
  logic         prep_clock;
  logic         prep_live;
  logic [12:0]  prep_tag;
  logic [15:0]  prep_length;
  logic [127:0] head_entry;
  logic [12:0]  head_tag;
  logic [8:0]   head_flow_index;
  logic [7:0]   head_group_index;
  logic [7:0]   head_session_index;
  logic         head_live;
  logic         head_known;
  logic         head_forward;
  logic         lane_known;
  logic         lane_forward;
  logic         known_now;
  logic         session_over;

  // Select the oldest entry
  always_comb begin
    head_flow = '0;
    head_group = '0;
    head_entry = '0;
    head_length = '0;
    head_tag = '0;
    head_flow_index = '0;
    head_group_index = '0;
    head_session_index = '0;
    head_live = 1'b0;
    head_known = 1'b0;
    head_forward = 1'b0;
    for (int slot = 0; slot < WINDOW; slot++) begin
      if (commit_select[slot]) begin
        head_flow = head_flow | entry_flow[slot];
        head_group = head_group | entry_group[slot];
        head_entry = head_entry | entry_session[slot];
        head_length = head_length | entry_length[slot];
        head_tag = head_tag | entry_tag[slot];
        head_flow_index = head_flow_index | entry_flow_index[slot];
        head_group_index = head_group_index | entry_group_index[slot];
        head_session_index = head_session_index | entry_session_index[slot];
        head_live = head_live | entry_live[slot];
        head_known = head_known | entry_known[slot];
        head_forward = head_forward | entry_forward[slot];
      end
    end
  end

  assign head_session = head_entry[79:0];

  // Capture the oldest entry at odd edges
  // Its bases are final here, because the commit just before it has already
  // been snooped into them.
  ure_clock_gate u_prep_gate (
    .clk       (clk),
    .enable    (slot_odd),
    .scan_en   (scan_en),
    .gated_clk (prep_clock)
  );

  always_ff @(posedge prep_clock) begin
    prep_flow <= head_flow;
    prep_group <= head_group;
    prep_session <= head_entry;
    prep_length <= head_length;
    prep_tag <= head_tag;
    prep_flow_index <= head_flow_index;
    prep_group_index <= head_group_index;
    prep_session_index <= head_session_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep_live <= 1'b0;
    end else if (slot_odd) begin
      prep_live <= head_live;
    end
  end

  // Take a verdict that is only on the lanes so far
  always_comb begin
    lane_known = 1'b0;
    lane_forward = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (response_valid[lane] && response_slot[4*lane +: 4] == head_slot) begin
        lane_known = 1'b1;
        lane_forward = response_forward[lane];
      end
    end
  end

  assign known_now = head_known | lane_known;
  assign commit_forward = head_forward | lane_forward;

  // Commit at even edges while the verdict link has room
  assign commit_fire = ~slot_odd & prep_live & known_now & verdict_ready;

  // Compare the final session count with its threshold
  assign session_over = prep_session[47:0] >= prep_session[127:80];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= commit_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_fire) begin
      verdict_data <= {prep_length, prep_tag, ~session_over & ~commit_forward, session_over, commit_forward};
    end
  end

  // Mark the entry that waits for its write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed <= 1'b0;
    end else if (!slot_odd) begin
      committed <= commit_fire;
    end
  end

  // Advance in arrival order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_select <= WINDOW'(1);
      head_slot <= 4'd0;
    end else if (commit_fire) begin
      commit_select <= {commit_select[WINDOW-2:0], commit_select[WINDOW-1]};
      if (head_slot == 4'(WINDOW - 1)) begin
        head_slot <= 4'd0;
      end else begin
        head_slot <= head_slot + 4'd1;
      end
    end
  end

endmodule
