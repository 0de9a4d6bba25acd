// Verdict skid buffer and pin registers

module ure_top_verdict_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_sync_n,
  input  logic        scan_en,

  // partition
  input  logic        partition_valid,
  input  logic [31:0] partition_data,
  output logic        partition_ready,

  // south pins
  output logic        pin_valid,
  output logic [31:0] pin_data,
  input  logic        pin_ready
);

  logic [1:0]  held_count;
  logic [31:0] held_data0;
  logic [31:0] held_data1;
  logic        write_pointer;
  logic        read_pointer;
  logic        pin_free;
  logic        pin_load;
  logic        pop;
  logic        push;
  logic        held_any;
  logic [1:0]  count_if_free;
  logic [1:0]  count_if_held;
  logic        write_if_free;
  logic [2:0]  committed;
  logic        pin_clk;
  logic        entry0_clk;
  logic        entry1_clk;

  // Free the pin register when it is empty or transfers at this edge
  // The ready pin arrives late in the cycle, so every term that it steers is
  // formed from registers and the partition's valid first, and pin_free only
  // selects between them.
  assign pin_free = ~pin_valid | pin_ready;
  assign held_any = held_count != 2'd0;
  assign pin_load = pin_free & (held_any | partition_valid);

  // Steer the incoming verdict past the buffer when both are empty
  assign pop = pin_free & held_any;
  assign push = partition_valid & ~(pin_free & ~held_any);

  // Pin valid, cleared early on reset like the descriptor ready
  always_ff @(posedge clk) begin
    if (!rst_n || !reset_sync_n) begin
      pin_valid <= 1'b0;
    end else if (pin_free) begin
      pin_valid <= pin_load;
    end
  end

  ure_clock_gate u_pin_gate (
    .clk       (clk),
    .enable    (pin_load),
    .scan_en   (scan_en),
    .gated_clk (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= (held_count != 2'd0) ? (read_pointer ? held_data1 : held_data0) : partition_data;
  end

  // Two-entry buffer with read and write pointers
  // A free pin register takes the oldest held verdict, so the count falls by
  // one unless a new verdict is held in its place; an empty buffer passes the
  // new verdict straight to the pin register. A busy pin register leaves the
  // buffer to hold the new verdict. The partition's ready credit keeps the
  // count at two or less.
  assign count_if_free = held_any ? held_count - 2'd1 + {1'b0, partition_valid} : 2'd0;
  assign count_if_held = held_count + {1'b0, partition_valid};
  assign write_if_free = write_pointer ^ (partition_valid & held_any);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      held_count <= pin_free ? count_if_free : count_if_held;
      write_pointer <= pin_free ? write_if_free : (write_pointer ^ partition_valid);
      read_pointer <= read_pointer ^ pop;
    end
  end

  // Write every incoming verdict at the write pointer; only a push keeps it.
  // This keeps the pin ready input off the buffer's data path.
  ure_clock_gate u_entry0_gate (
    .clk       (clk),
    .enable    (partition_valid & ~write_pointer),
    .scan_en   (scan_en),
    .gated_clk (entry0_clk)
  );

  always_ff @(posedge entry0_clk) begin
    held_data0 <= partition_data;
  end

  ure_clock_gate u_entry1_gate (
    .clk       (clk),
    .enable    (partition_valid & write_pointer),
    .scan_en   (scan_en),
    .gated_clk (entry1_clk)
  );

  always_ff @(posedge entry1_clk) begin
    held_data1 <= partition_data;
  end

  // Count every verdict that can still arrive: the one on the wire and one the
  // partition may raise at this edge. Pin drains are left out so that ready
  // depends on registers only, which still sustains one verdict every two cycles.
  assign committed = {2'b00, pin_valid} + {1'b0, held_count} + {2'b00, partition_valid} + {2'b00, partition_ready};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partition_ready <= 1'b0;
    end else begin
      partition_ready <= (committed <= 3'd2);
    end
  end

endmodule
