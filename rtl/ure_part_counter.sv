// Counter level update and write register

module ure_part_counter #(
  parameter int          INDEX_BITS  = 8,
  parameter logic [47:0] UPPER_RESET = '0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  slot_odd,

  // commit
  input  logic                  commit_fire,
  input  logic                  commit_forward,
  input  logic                  committed,
  input  logic [79:0]           head_count,
  input  logic [15:0]           head_length,
  input  logic [79:0]           prep_count,
  input  logic [47:0]           prep_upper,
  input  logic [INDEX_BITS-1:0] prep_index,
  output logic [79:0]           commit_count,

  // descriptor read
  input  logic [127:0]          memory_data,
  input  logic [INDEX_BITS-1:0] read_index,
  output logic [79:0]           read_count,

  // maintenance
  input  logic                  maintain_load,
  input  logic                  maintain_clear,
  input  logic [47:0]           maintain_threshold,
  input  logic [INDEX_BITS-1:0] maintain_index,
  output logic [127:0]          maintain_entry,

  // SRAM write
  output logic                  write_pending,
  output logic [INDEX_BITS-1:0] write_index,
  output logic [127:0]          write_entry
);

  logic [48:0]  bytes_sum;
  logic [47:0]  bytes_next;
  logic [31:0]  packets_next;
  logic [127:0] maintained;
  logic         write_clock;
  logic         advance_clock;
  logic [79:0]  advanced_count;

  // Add the descriptor to the oldest entry at odd edges
  // Its base is final one cycle after the commit before it, so the sum is
  // ready for the commit at the next even edge.
  assign bytes_sum = {1'b0, head_count[47:0]} + {33'd0, head_length};
  assign bytes_next = bytes_sum[48] ? '1 : bytes_sum[47:0];
  assign packets_next = head_count[79:48] + 32'd1;

  ure_clock_gate u_advance_gate (
    .clk       (clk),
    .enable    (slot_odd),
    .scan_en   (scan_en),
    .gated_clk (advance_clock)
  );

  always_ff @(posedge advance_clock) begin
    advanced_count <= {packets_next, bytes_next};
  end

  // Select the result
  assign commit_count = commit_forward ? advanced_count : prep_count;

  // Modify the entry for a clear or a threshold write
  assign maintained = maintain_clear ? {memory_data[127:80], 80'd0} : {maintain_threshold, memory_data[79:0]};

  // Hold the result until its write
  // The reset value is what initialization writes to every address.
  ure_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (commit_fire | maintain_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (!rst_n) begin
      write_entry <= {UPPER_RESET, 80'd0};
    end else if (commit_fire) begin
      write_entry <= {prep_upper, commit_count};
      write_index <= prep_index;
    end else begin
      write_entry <= maintained;
      write_index <= maintain_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (!slot_odd) begin
      write_pending <= (commit_fire & commit_forward) | maintain_load;
    end
  end

  // Apply a result that the SRAM has not yet taken
  // A descriptor read misses the commit of the edge before it, and a dropped
  // commit writes nothing but still holds the latest count. A commit never
  // changes the threshold or timestamp bits that the window keeps.
  assign read_count = (committed && write_index == read_index) ? write_entry[79:0] : memory_data[79:0];
  assign maintain_entry = (write_pending && write_index == maintain_index) ? write_entry : memory_data;

endmodule
