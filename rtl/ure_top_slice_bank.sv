// Slice counter bank

module ure_top_slice_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         slot_odd,

  // grant from the crossbar
  input  logic         grant_valid,
  input  logic         grant_maintenance,
  input  logic [1:0]   grant_partition,
  input  logic [7:0]   grant_index,
  input  logic [15:0]  grant_length,
  input  logic [3:0]   grant_slot,

  // maintenance operation, held until done
  input  logic [1:0]   maintenance_op,
  input  logic [47:0]  maintenance_threshold,
  output logic         maintenance_done,
  output logic [127:0] entry,

  // response lane of this bank into each partition
  output logic [3:0]   response_valid,
  output logic [3:0]   response_slot,
  output logic         response_forward,
  output logic         response_over,

  output logic         init_done
);

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_CLEAR = 2'd1;
  localparam logic [1:0] OP_THRESHOLD = 2'd2;

  localparam logic [127:0] INIT_ENTRY = {48'hFFFF_FFFF_FFFF, 80'd0};

  logic         request_valid;
  logic         request_maintenance;
  logic [1:0]   request_partition;
  logic [7:0]   request_index;
  logic [15:0]  request_length;
  logic [3:0]   request_slot;

  logic         lookup_valid;
  logic         lookup_maintenance;
  logic         lookup_forward;
  logic         lookup_forward_over;
  logic [1:0]   lookup_partition;
  logic [7:0]   lookup_index;
  logic [15:0]  lookup_length;
  logic [3:0]   lookup_slot;
  logic [127:0] lookup_data;

  logic         result_valid;
  logic [7:0]   result_index;

  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [127:0] sram_read_data;

  logic         init_active;
  logic [7:0]   init_address;

  logic         request_clk;
  logic         lookup_clk;
  logic         data_clk;
  logic         result_clk;

  logic [127:0] base;
  logic [47:0]  base_bytes;
  logic [31:0]  base_packets;
  logic [47:0]  base_threshold;
  logic         over_before;
  logic [48:0]  byte_sum;
  logic [47:0]  saturated_bytes;
  logic [49:0]  partial_sum;
  logic [48:0]  partial_carry;
  logic [49:0]  margin_after;
  logic         over_after;
  logic [127:0] next_entry;

  // Request stage, loaded at odd edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (slot_odd) begin
      request_valid <= grant_valid;
    end
  end

  ure_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (slot_odd),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_maintenance <= grant_maintenance;
    request_partition <= grant_partition;
    request_index <= grant_index;
    request_length <= grant_length;
    request_slot <= grant_slot;
  end

  // SRAM port registers: read at even edges, write at odd edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= 8'd0;
    end else if (init_active) begin
      sram_enable <= 1'b1;
      sram_write <= 1'b1;
      sram_address <= init_address;
    end else if (slot_odd) begin
      sram_enable <= grant_valid;
      sram_write <= 1'b0;
      sram_address <= grant_index;
    end else begin
      sram_enable <= lookup_valid & ~(lookup_maintenance & (maintenance_op == OP_READ));
      sram_write <= 1'b1;
      sram_address <= lookup_index;
    end
  end

  ure_sram_256x128 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_enable),
    .we      (sram_write),
    .addr    (sram_address),
    .wdata   (entry),
    .rdata   (sram_read_data)
  );

  // Write every entry after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_address <= 8'd0;
      init_done <= 1'b0;
    end else begin
      if (init_address == 8'd255) begin
        init_active <= 1'b0;
      end
      if (init_active) begin
        init_address <= init_address + 8'd1;
      end
      init_done <= ~init_active;
    end
  end

  // Lookup stage, loaded at odd edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (slot_odd) begin
      lookup_valid <= request_valid;
    end
  end

  ure_clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (slot_odd),
    .scan_en   (scan_en),
    .gated_clk (lookup_clk)
  );

  // Forward from the previous slot, whose write comes after this read.
  // Compare the forwarded entry a cycle early to keep the select out of the compare path.
  always_ff @(posedge lookup_clk) begin
    lookup_maintenance <= request_maintenance;
    lookup_forward <= result_valid & (result_index == request_index);
    lookup_forward_over <= entry[47:0] >= entry[127:80];
    lookup_partition <= request_partition;
    lookup_index <= request_index;
    lookup_length <= request_length;
    lookup_slot <= request_slot;
  end

  ure_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (slot_odd & request_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    lookup_data <= sram_read_data;
  end

  // Select the latest value of the entry
  assign base = lookup_forward ? entry : lookup_data;
  assign base_bytes = base[47:0];
  assign base_packets = base[79:48];
  assign base_threshold = base[127:80];

  // Compare the count before this request
  assign over_before = lookup_forward ? lookup_forward_over : (lookup_data[47:0] >= lookup_data[127:80]);

  // Add the length, saturating the byte count
  assign byte_sum = {1'b0, base_bytes} + {33'd0, lookup_length};
  assign saturated_bytes = byte_sum[47:0] | {48{byte_sum[48]}};

  // Compare the count after this request in parallel with the add.
  // The sign of bytes + length - threshold comes from a carry-save row ahead of one carry chain.
  assign partial_sum = {2'b00, base_bytes} ^ {34'd0, lookup_length} ^ ~{2'b00, base_threshold};
  assign partial_carry = ({1'b0, base_bytes} & {33'd0, lookup_length})
                       | ({1'b0, base_bytes} & ~{1'b0, base_threshold})
                       | ({33'd0, lookup_length} & ~{1'b0, base_threshold});
  assign margin_after = partial_sum + {partial_carry, 1'b1};
  assign over_after = ~margin_after[49];

  // Build the entry to write back
  always_comb begin
    if (!lookup_maintenance) begin
      if (over_before) begin
        next_entry = base;
      end else begin
        next_entry = {base_threshold, base_packets + 32'd1, saturated_bytes};
      end
    end else begin
      case (maintenance_op)
        OP_CLEAR:     next_entry = {base_threshold, 80'd0};
        OP_THRESHOLD: next_entry = {maintenance_threshold, base[79:0]};
        default:      next_entry = base;
      endcase
    end
  end

  // Result stage, loaded at even edges; reset loads the initial entry for the SRAM writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (!slot_odd) begin
      result_valid <= lookup_valid;
    end
  end

  ure_clock_gate u_result_gate (
    .clk       (clk),
    .enable    ((~slot_odd & lookup_valid) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      entry <= INIT_ENTRY;
    end else begin
      entry <= next_entry;
    end
  end

  always_ff @(posedge result_clk) begin
    result_index <= lookup_index;
  end

  // Respond on the lane of the requesting partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 4'd0;
      maintenance_done <= 1'b0;
    end else if (!slot_odd) begin
      response_valid <= (lookup_valid & ~lookup_maintenance) ? (4'd1 << lookup_partition) : 4'd0;
      maintenance_done <= lookup_valid & lookup_maintenance;
    end else begin
      response_valid <= 4'd0;
      maintenance_done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!slot_odd) begin
      response_slot <= lookup_slot;
      response_forward <= ~over_before;
      response_over <= over_after;
    end
  end

endmodule
