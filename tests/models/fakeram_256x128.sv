// Behavioural model of the 256x128 SRAM macro

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];

  // Read before write, as the macro's timing view states
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

  // Preload counts at one address when a run asks for it
  // The testbench names the time, the address and bits 79:0, and keeps the
  // engine idle then, so the write at a falling edge meets no access.
  int preload_ns;
  int preload_address;
  logic [79:0] preload_counts;

  initial begin
    if ($value$plusargs("sram_preload_ns=%d", preload_ns) && $value$plusargs("sram_preload_address=%d", preload_address)
        && $value$plusargs("sram_preload_counts=%h", preload_counts)) begin
      #(preload_ns * 1.0);
      @(negedge clk);
      mem[preload_address][79:0] <= preload_counts;
    end
  end

endmodule
