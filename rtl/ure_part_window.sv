// In-flight window

module ure_part_window #(
  parameter int WINDOW = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // entry write from the intake register
  input  logic                          write_valid,
  input  logic [3:0]                    write_slot,
  input  logic [63:0]                   write_descriptor,

  // counter reads
  input  logic                          read_valid,
  input  logic [3:0]                    read_slot,
  input  logic [79:0]                   read_flow,
  input  logic [79:0]                   read_group,
  input  logic [127:0]                  read_session,

  // commit bus
  input  logic                          commit_fire,
  input  logic [WINDOW-1:0]             commit_select,
  input  logic [79:0]                   commit_flow,
  input  logic [79:0]                   commit_group,
  input  logic [127:0]                  commit_session,

  // gate decision
  input  logic                          gate_fire,
  input  logic                          gate_send,
  input  logic [WINDOW-1:0]             gate_select,

  // slice responses
  input  logic [3:0]                    response_valid,
  input  logic [15:0]                   response_slot,
  input  logic [3:0]                    response_forward,

  // entry state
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
  output logic [WINDOW-1:0][79:0]       entry_group,
  output logic [WINDOW-1:0][127:0]      entry_session
);

  logic [WINDOW-1:0] match_flow;
  logic [WINDOW-1:0] match_group;
  logic [WINDOW-1:0] match_session;

  // Match the new indices against every live entry
  // Every live entry is older than the one being written, and committed
  // entries are left out because their result is already in the base.
  always_comb begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      match_flow[slot] = entry_live[slot] & (entry_flow_index[slot] == write_descriptor[50:42]);
      match_group[slot] = entry_live[slot] & (entry_group_index[slot] == write_descriptor[41:34]);
      match_session[slot] = entry_live[slot] & (entry_session_index[slot] == write_descriptor[33:26]);
    end
  end

  for (genvar slot = 0; slot < WINDOW; slot++) begin : g_entry
    logic              writing;
    logic              committing;
    logic              deciding;
    logic              reading;
    logic              answered;
    logic              answered_forward;
    logic              live;
    logic              gated;
    logic              known;
    logic              forward;
    logic              possible;
    logic [63:0]       descriptor;
    logic [WINDOW-1:0] older_flow;
    logic [WINDOW-1:0] older_group;
    logic [WINDOW-1:0] older_session;
    logic              snoop_flow;
    logic              snoop_group;
    logic              snoop_session;
    logic              descriptor_clock;
    logic              flow_clock;
    logic              group_clock;
    logic              session_clock;
    logic [79:0]       flow_base;
    logic [79:0]       group_base;
    logic [127:0]      session_base;

    assign writing = write_valid & (write_slot == 4'(slot));
    assign committing = commit_fire & commit_select[slot];
    assign deciding = gate_fire & gate_select[slot];
    assign reading = read_valid & (read_slot == 4'(slot));

    // Decode the response lanes
    always_comb begin
      answered = 1'b0;
      answered_forward = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        if (response_valid[lane] && response_slot[4*lane +: 4] == 4'(slot)) begin
          answered = 1'b1;
          answered_forward = response_forward[lane];
        end
      end
    end

    // Hold the descriptor
    ure_clock_gate u_descriptor_gate (
      .clk       (clk),
      .enable    (writing),
      .scan_en   (scan_en),
      .gated_clk (descriptor_clock)
    );

    always_ff @(posedge descriptor_clock) begin
      descriptor <= write_descriptor;
    end

    // Track the entry status
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live <= 1'b0;
        gated <= 1'b0;
        known <= 1'b0;
        forward <= 1'b0;
        possible <= 1'b0;
      end else if (writing) begin
        live <= 1'b1;
        gated <= 1'b0;
        known <= 1'b0;
        forward <= 1'b0;
        possible <= 1'b0;
      end else begin
        if (committing) begin
          live <= 1'b0;
        end
        if (deciding) begin
          gated <= 1'b1;
          known <= ~gate_send;
          possible <= gate_send;
        end
        if (answered) begin
          known <= 1'b1;
          forward <= answered_forward;
          possible <= answered_forward;
        end
      end
    end

    // Link to older entries with the same index
    always_ff @(posedge clk) begin
      if (writing) begin
        older_flow <= match_flow;
        older_group <= match_group;
        older_session <= match_session;
      end else if (commit_fire) begin
        older_flow <= older_flow & ~commit_select;
        older_group <= older_group & ~commit_select;
        older_session <= older_session & ~commit_select;
      end
    end

    // Load the bases
    // A commit of an older entry with the same index wins over the read data
    // that lands on the same edge, because that read cannot have seen it.
    assign snoop_flow = commit_fire & |(older_flow & commit_select);
    assign snoop_group = commit_fire & |(older_group & commit_select);
    assign snoop_session = commit_fire & |(older_session & commit_select);

    ure_clock_gate u_flow_gate (
      .clk       (clk),
      .enable    (snoop_flow | reading),
      .scan_en   (scan_en),
      .gated_clk (flow_clock)
    );

    ure_clock_gate u_group_gate (
      .clk       (clk),
      .enable    (snoop_group | reading),
      .scan_en   (scan_en),
      .gated_clk (group_clock)
    );

    ure_clock_gate u_session_gate (
      .clk       (clk),
      .enable    (snoop_session | reading),
      .scan_en   (scan_en),
      .gated_clk (session_clock)
    );

    always_ff @(posedge flow_clock) begin
      flow_base <= snoop_flow ? commit_flow : read_flow;
    end

    always_ff @(posedge group_clock) begin
      group_base <= snoop_group ? commit_group : read_group;
    end

    always_ff @(posedge session_clock) begin
      session_base <= snoop_session ? commit_session : read_session;
    end

    // Present the entry
    assign entry_live[slot] = live;
    assign entry_gated[slot] = gated;
    assign entry_known[slot] = known;
    assign entry_forward[slot] = forward;
    assign entry_possible[slot] = possible;
    assign entry_length[slot] = descriptor[15:0];
    assign entry_slice[slot] = descriptor[25:16];
    assign entry_session_index[slot] = descriptor[33:26];
    assign entry_group_index[slot] = descriptor[41:34];
    assign entry_flow_index[slot] = descriptor[50:42];
    assign entry_tag[slot] = descriptor[63:51];
    assign entry_older_session[slot] = older_session;
    assign entry_flow[slot] = flow_base;
    assign entry_group[slot] = group_base;
    assign entry_session[slot] = session_base;
  end

endmodule
