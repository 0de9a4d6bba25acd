// Over-slice filter

module ure_part_filter #(
  parameter int WINDOW = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hold,

  // lookup for the gate
  input  logic [9:0]             lookup_slice,
  output logic                   lookup_hit,

  // insertion from the response lanes
  input  logic [15:0]            arriving_slot,
  input  logic [3:0]             response_valid,
  input  logic [3:0]             response_over,
  input  logic [WINDOW-1:0][9:0] entry_slice
);

  localparam int ENTRIES = 8;

  logic [ENTRIES-1:0]      valid;
  logic [ENTRIES-1:0][9:0] slice;
  logic [2:0]              pointer;
  logic [3:0][9:0]         arriving_slice;
  logic [3:0][9:0]         lane_slice;
  logic [3:0]              candidate_valid;
  logic [3:0][9:0]         candidate_slice;
  logic [3:0]              candidate_present;
  logic [3:0]              present;
  logic [3:0]              fresh;
  logic [3:0][2:0]         position;
  logic [2:0]              inserted;

  // Look up the slice at the gate
  always_comb begin
    lookup_hit = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      lookup_hit = lookup_hit | (valid[entry] & (slice[entry] == lookup_slice));
    end
  end

  // Find the slice of each answered slot
  // The slot is taken as it arrives, so the slice is registered together with
  // the response. An answered entry is in flight and keeps its slice.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      arriving_slice[lane] = '0;
      for (int slot = 0; slot < WINDOW; slot++) begin
        if (arriving_slot[4*lane +: 4] == 4'(slot)) begin
          arriving_slice[lane] = arriving_slice[lane] | entry_slice[slot];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_slice <= arriving_slice;
  end

  // Stage the over slices
  // Insertion one cycle late only lets a few more descriptors reach the bank,
  // which gives them the same verdict. A response staged while the hold is
  // high is dropped, so nothing from before a slice write can refill the set.
  // The slices are checked here against the set as it will be after this
  // edge, so the insertion starts from registers.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      present[lane] = 1'b0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        present[lane] = present[lane] | (valid[entry] & (slice[entry] == lane_slice[lane]));
      end
      for (int staged = 0; staged < 4; staged++) begin
        present[lane] = present[lane] | (fresh[staged] & (candidate_slice[staged] == lane_slice[lane]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 4'd0;
    end else begin
      candidate_valid <= response_valid & response_over & {4{~hold}};
    end
  end

  always_ff @(posedge clk) begin
    candidate_slice <= lane_slice;
    candidate_present <= present;
  end

  // Place new over slices round robin
  // Lanes belong to different banks, so two lanes never carry one slice. A
  // slice placed while the hold is high is never valid, because the hold
  // clears every valid bit on the same edge.
  always_comb begin
    inserted = 3'd0;
    for (int lane = 0; lane < 4; lane++) begin
      fresh[lane] = candidate_valid[lane] & ~candidate_present[lane];
      position[lane] = pointer + inserted;
      inserted = inserted + 3'(fresh[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      valid <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (fresh[lane]) begin
          valid[position[lane]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (fresh[lane]) begin
        slice[position[lane]] <= candidate_slice[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 3'd0;
    end else begin
      pointer <= pointer + inserted;
    end
  end

endmodule
