// Slice request queue of one partition

module ure_top_request_queue (
  input  logic            clk,
  input  logic            rst_n,

  // partition request port
  input  logic            request_valid,
  input  logic [9:0]      request_slice,
  input  logic [15:0]     request_length,
  input  logic [3:0]      request_slot,
  output logic            credit,

  // oldest request for each bank
  output logic [3:0]      bank_request,
  output logic [3:0][7:0] bank_index,
  output logic [3:0][15:0] bank_length,
  output logic [3:0][3:0] bank_slot,
  input  logic [3:0]      bank_grant,

  // requests ahead of a slice write
  input  logic            mark,
  output logic [3:0]      bank_marked
);

  logic [1:0]       held_valid;
  logic [1:0][9:0]  held_slice;
  logic [1:0][15:0] held_length;
  logic [1:0][3:0]  held_slot;
  logic [1:0]       held_marked;
  logic             older0;

  logic [3:0] match0;
  logic [3:0] match1;
  logic [3:0] match_incoming;
  logic [3:0] pick0;
  logic [3:0] pick1;
  logic [3:0] pick_incoming;
  logic       leave0;
  logic       leave1;
  logic       leave_incoming;
  logic       write0;
  logic       write1;
  logic       store0;
  logic       store1;
  logic [1:0] leave_count;
  logic [1:0] left_count;
  logic [1:0] credit_total;
  logic [1:0] credit_pending;

  // Match each request to its bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      match0[bank] = held_valid[0] & (held_slice[0][1:0] == bank[1:0]);
      match1[bank] = held_valid[1] & (held_slice[1][1:0] == bank[1:0]);
      match_incoming[bank] = request_valid & (request_slice[1:0] == bank[1:0]);
    end
  end

  // Offer the oldest request of this partition to each bank.
  // The partition holds at most two requests, so the incoming one is offered only
  // when no held request targets the same bank.
  assign pick0 = match0 & (~match1 | {4{older0}});
  assign pick1 = match1 & (~match0 | {4{~older0}});
  assign pick_incoming = match_incoming & ~match0 & ~match1;
  assign bank_request = match0 | match1 | match_incoming;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_index[bank] = ({8{pick0[bank]}} & held_slice[0][9:2])
                       | ({8{pick1[bank]}} & held_slice[1][9:2])
                       | ({8{pick_incoming[bank]}} & request_slice[9:2]);
      bank_length[bank] = ({16{pick0[bank]}} & held_length[0])
                        | ({16{pick1[bank]}} & held_length[1])
                        | ({16{pick_incoming[bank]}} & request_length);
      bank_slot[bank] = ({4{pick0[bank]}} & held_slot[0])
                      | ({4{pick1[bank]}} & held_slot[1])
                      | ({4{pick_incoming[bank]}} & request_slot);
    end
  end

  // Remove granted requests
  assign leave0 = |(pick0 & bank_grant);
  assign leave1 = |(pick1 & bank_grant);
  assign leave_incoming = |(pick_incoming & bank_grant);

  // Write every incoming request into a free entry and keep it if it lost.
  // The data enables leave out the grant to keep the arbiter off their path.
  assign write0 = request_valid & ~held_valid[0];
  assign write1 = request_valid & held_valid[0];
  assign store0 = write0 & ~leave_incoming;
  assign store1 = write1 & ~leave_incoming;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 2'b00;
      held_marked <= 2'b00;
      older0 <= 1'b0;
    end else begin
      held_valid[0] <= (held_valid[0] & ~leave0) | store0;
      held_valid[1] <= (held_valid[1] & ~leave1) | store1;
      held_marked[0] <= mark | (held_marked[0] & ~write0);
      held_marked[1] <= mark | (held_marked[1] & ~write1);
      if (store0) begin
        older0 <= 1'b0;
      end else if (store1) begin
        older0 <= 1'b1;
      end
    end
  end

  // Report the banks that still hold a marked request
  // The mark tags both entries, and a tag counts only while its entry is
  // valid. A free entry loses its tag when it is written, so the tags stay
  // off the grant path.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_marked[bank] = (held_marked[0] & match0[bank]) | (held_marked[1] & match1[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (write0) begin
      held_slice[0] <= request_slice;
      held_length[0] <= request_length;
      held_slot[0] <= request_slot;
    end
    if (write1) begin
      held_slice[1] <= request_slice;
      held_length[1] <= request_length;
      held_slot[1] <= request_slot;
    end
  end

  // Return one credit per cycle for each request that left, a cycle after the grant.
  // Two requests can leave at one odd edge, so the second credit follows a cycle later.
  assign leave_count = {1'b0, leave0} + {1'b0, leave1} + {1'b0, leave_incoming};
  assign credit_total = credit_pending + left_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_count <= 2'd0;
      credit <= 1'b0;
      credit_pending <= 2'd0;
    end else begin
      left_count <= leave_count;
      credit <= credit_total != 2'd0;
      credit_pending <= credit_total - {1'b0, credit_total != 2'd0};
    end
  end

endmodule
