// Descriptor pin registers

module ure_top_descriptor_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_sync_n,
  input  logic        scan_en,
  input  logic        init_done,

  // south pins
  input  logic        pin_valid,
  input  logic [63:0] pin_data,
  output logic        pin_ready,

  // partition
  input  logic        partition_ready,
  output logic        partition_valid,
  output logic [63:0] partition_data
);

  logic data_clk;

  // Copy the partition's ready one cycle later.
  // The synchronizer output clears it a cycle ahead of the reset register, so that
  // ready falls within three cycles of the reset pin.
  always_ff @(posedge clk) begin
    if (!rst_n || !reset_sync_n) begin
      pin_ready <= 1'b0;
    end else begin
      pin_ready <= partition_ready & init_done;
    end
  end

  // Present each transfer to the partition for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partition_valid <= 1'b0;
    end else begin
      partition_valid <= pin_valid & pin_ready;
    end
  end

  // Capture data while ready is high
  ure_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (pin_ready),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    partition_data <= pin_data;
  end

endmodule
