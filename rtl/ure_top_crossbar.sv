// Slice request crossbar

module ure_top_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             slot_odd,

  // partition request ports
  input  logic [3:0]       request_valid,
  input  logic [3:0][9:0]  request_slice,
  input  logic [3:0][15:0] request_length,
  input  logic [3:0][3:0]  request_slot,
  output logic [3:0]       request_credit,

  // maintenance operation, one bank at a time
  input  logic [3:0]       maintenance_request,
  input  logic [7:0]       maintenance_index,
  input  logic             maintenance_mark,
  output logic [3:0]       bank_waiting,

  // grants, one per bank
  output logic [3:0]       grant_valid,
  output logic [3:0]       grant_maintenance,
  output logic [3:0][1:0]  grant_partition,
  output logic [3:0][7:0]  grant_index,
  output logic [3:0][15:0] grant_length,
  output logic [3:0][3:0]  grant_slot
);

  logic [3:0][3:0]       queue_request;
  logic [3:0][3:0][7:0]  queue_index;
  logic [3:0][3:0][15:0] queue_length;
  logic [3:0][3:0][3:0]  queue_slot;
  logic [3:0][3:0]       queue_grant;
  logic [3:0][3:0]       queue_marked;
  logic [3:0]            marked_any;

  logic [3:0][1:0]       last_granted;
  logic [3:0][3:0][1:0]  candidate;
  logic [3:0][1:0]       winner;
  logic [3:0]            winner_found;
  logic [3:0][3:0]       partition_grant;

  // Queue requests per partition
  for (genvar partition = 0; partition < 4; partition++) begin : gen_queue
    ure_top_request_queue u_queue (
      .clk            (clk),
      .rst_n          (rst_n),
      .request_valid  (request_valid[partition]),
      .request_slice  (request_slice[partition]),
      .request_length (request_length[partition]),
      .request_slot   (request_slot[partition]),
      .credit         (request_credit[partition]),
      .bank_request   (queue_request[partition]),
      .bank_index     (queue_index[partition]),
      .bank_length    (queue_length[partition]),
      .bank_slot      (queue_slot[partition]),
      .bank_grant     (queue_grant[partition]),
      .mark           (maintenance_mark),
      .bank_marked    (queue_marked[partition])
    );
  end

  // Register the banks with marked requests left
  // Every bank counts as waiting while the mark is high, because the tags it
  // sets reach this register one edge later.
  always_comb begin
    marked_any = 4'd0;
    for (int partition = 0; partition < 4; partition++) begin
      marked_any = marked_any | queue_marked[partition];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_waiting <= 4'd0;
    end else begin
      bank_waiting <= marked_any | {4{maintenance_mark}};
    end
  end

  // Rotate the search to start after the last partition granted
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int step = 0; step < 4; step++) begin
        candidate[bank][step] = last_granted[bank] + 2'd1 + step[1:0];
      end
    end
  end

  // Pick the first requesting partition in that order
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      winner[bank] = last_granted[bank];
      winner_found[bank] = 1'b0;
      for (int step = 0; step < 4; step++) begin
        if (!winner_found[bank] && queue_request[candidate[bank][step]][bank]) begin
          winner[bank] = candidate[bank][step];
          winner_found[bank] = 1'b1;
        end
      end
    end
  end

  // Grant at odd edges only. A maintenance operation takes the slot, and the
  // partition requests wait in their queues for the next one.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int partition = 0; partition < 4; partition++) begin
        partition_grant[bank][partition] = slot_odd & ~maintenance_request[bank]
                                         & winner_found[bank] & (winner[bank] == partition[1:0]);
        queue_grant[partition][bank] = partition_grant[bank][partition];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!rst_n) begin
        last_granted[bank] <= 2'd3;
      end else if (|partition_grant[bank]) begin
        last_granted[bank] <= winner[bank];
      end
    end
  end

  // Select the granted request for each bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      grant_valid[bank] = slot_odd & (maintenance_request[bank] | winner_found[bank]);
      grant_maintenance[bank] = maintenance_request[bank];
      grant_partition[bank] = winner[bank];
      grant_index[bank] = maintenance_request[bank] ? maintenance_index : 8'd0;
      grant_length[bank] = 16'd0;
      grant_slot[bank] = 4'd0;
      for (int partition = 0; partition < 4; partition++) begin
        grant_index[bank] = grant_index[bank] | ({8{partition_grant[bank][partition]}} & queue_index[partition][bank]);
        grant_length[bank] = grant_length[bank] | ({16{partition_grant[bank][partition]}} & queue_length[partition][bank]);
        grant_slot[bank] = grant_slot[bank] | ({4{partition_grant[bank][partition]}} & queue_slot[partition][bank]);
      end
    end
  end

endmodule
