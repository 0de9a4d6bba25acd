// Descriptor intake

module ure_part_intake #(
  parameter int WINDOW = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_odd,

  input  logic        desc_valid,
  input  logic [63:0] desc_data,
  output logic        desc_ready,

  input  logic        init_done,
  input  logic        intake_hold,
  input  logic        committed,

  output logic        intake_valid,
  output logic [63:0] intake_descriptor,
  output logic [3:0]  alloc_slot,
  output logic        read_valid,
  output logic [3:0]  read_slot,
  output logic        drained
);

  localparam int COUNT_BITS = $clog2(WINDOW + 1) + 1;

  logic                  intake_clock;
  logic [COUNT_BITS-1:0] occupied;
  logic                  ready_previous;
  logic                  entry_freed;
  logic [COUNT_BITS-1:0] demand;
  logic [COUNT_BITS-1:0] capacity;

  // Register the descriptor
  ure_clock_gate u_intake_gate (
    .clk       (clk),
    .enable    (desc_valid),
    .scan_en   (scan_en),
    .gated_clk (intake_clock)
  );

  always_ff @(posedge intake_clock) begin
    intake_descriptor <= desc_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
    end else begin
      intake_valid <= desc_valid;
    end
  end

  // Allocate window slots in arrival order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_slot <= 4'd0;
    end else if (intake_valid) begin
      if (alloc_slot == 4'(WINDOW - 1)) begin
        alloc_slot <= 4'd0;
      end else begin
        alloc_slot <= alloc_slot + 4'd1;
      end
    end
  end

  // Track the counter read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= intake_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (intake_valid) begin
      read_slot <= alloc_slot;
    end
  end

  // Count occupied slots
  // A slot stays occupied until the SRAM write that follows its commit, which
  // is always at the even edge after the commit.
  assign entry_freed = committed & ~slot_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else if (intake_valid) begin
      occupied <= occupied + 1'b1;
    end else if (entry_freed) begin
      occupied <= occupied - 1'b1;
    end
  end

  // Raise ready three edges ahead of the intake
  // The descriptor that an odd-edge ready admits is written to the window four
  // edges later. By then every earlier ready has landed, and the committed
  // entry has been freed, so both are counted here.
  assign demand = occupied + COUNT_BITS'(intake_valid) + COUNT_BITS'(ready_previous);
  assign capacity = COUNT_BITS'(WINDOW - 1) + COUNT_BITS'(committed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
      ready_previous <= 1'b0;
    end else begin
      desc_ready <= slot_odd & init_done & ~intake_hold & (demand <= capacity);
      ready_previous <= desc_ready;
    end
  end

  // Report that nothing is held or on its way
  assign drained = (occupied == '0) & ~intake_valid & ~desc_valid & ~desc_ready & ~ready_previous;

endmodule
