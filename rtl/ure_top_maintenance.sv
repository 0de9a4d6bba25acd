// Maintenance controller

module ure_top_maintenance (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               slot_odd,
  input  logic               init_done,
  input  logic [47:0]        timestamp,

  // request from the fabric domain, held while the request is high
  input  logic               fabric_request,
  input  logic [1:0]         fabric_kind,
  input  logic [1:0]         fabric_level,
  input  logic [1:0]         fabric_stream,
  input  logic [9:0]         fabric_index,
  input  logic [47:0]        fabric_threshold,
  output logic               busy,
  output logic [127:0]       result,

  // partitions
  output logic [3:0]         partition_valid,
  output logic [1:0]         operation,
  output logic [1:0]         level,
  output logic [9:0]         index,
  output logic [47:0]        threshold,
  output logic               filter_hold,
  input  logic [3:0]         partition_rvalid,
  input  logic [3:0][31:0]   partition_rdata,
  input  logic [3:0]         partition_done,

  // crossbar queues
  output logic               queue_mark,
  input  logic [3:0]         bank_waiting,

  // slice banks
  output logic [3:0]         bank_request,
  input  logic [3:0]         bank_done,
  input  logic [3:0][127:0]  bank_entry
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_TIMESTAMP = 2'd3;
  localparam logic [1:0] LEVEL_SLICE = 2'd3;

  // Raise the queue mark four edges after the filter hold.
  // A gate decides with the old filter no later than the edge that raises
  // the hold, and its request is in a crossbar queue one edge after that.
  localparam logic [1:0] HOLD_CYCLES = 2'd3;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PARTITION,
    STATE_RELEASE,
    STATE_HOLD,
    STATE_QUEUE_WAIT,
    STATE_BANK,
    STATE_BANK_WAIT,
    STATE_FINISH
  } state_t;

  state_t     state;
  logic       request_seen;
  logic [1:0] stream;
  logic [1:0] hold_count;
  logic       take;
  logic       beat;
  logic       bank_load;
  logic       result_load;
  logic       result_clk;
  logic       field_clk;

  // Synchronize the fabric request
  ure_sync u_request_sync (
    .clk      (clk),
    .async_in (fabric_request),
    .sync_out (request_seen)
  );

  assign take = (state == STATE_IDLE) & request_seen & init_done;
  assign beat = (state == STATE_PARTITION) & partition_rvalid[stream];
  assign bank_load = (state == STATE_BANK_WAIT) & bank_done[index[1:0]];

  // Take the held request fields
  ure_clock_gate u_field_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (field_clk)
  );

  always_ff @(posedge field_clk) begin
    operation <= fabric_kind;
    level <= fabric_level;
    stream <= fabric_stream;
    index <= fabric_index;
    threshold <= fabric_threshold;
  end

  // Sequence the operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      busy <= 1'b0;
      partition_valid <= 4'd0;
      filter_hold <= 1'b0;
      queue_mark <= 1'b0;
      bank_request <= 4'd0;
      hold_count <= 2'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (take) begin
            busy <= 1'b1;
            if (fabric_kind == KIND_TIMESTAMP) begin
              state <= STATE_FINISH;
            end else if (fabric_level != LEVEL_SLICE) begin
              partition_valid <= 4'd1 << fabric_stream;
              state <= STATE_PARTITION;
            end else if (fabric_kind == KIND_READ) begin
              bank_request <= 4'd1 << fabric_index[1:0];
              state <= STATE_BANK;
            end else begin
              filter_hold <= 1'b1;
              hold_count <= 2'd0;
              state <= STATE_HOLD;
            end
          end
        end

        STATE_PARTITION: begin
          if (partition_done[stream]) begin
            partition_valid <= 4'd0;
            state <= STATE_RELEASE;
          end
        end

        STATE_RELEASE: begin
          if (!partition_done[stream]) begin
            state <= STATE_FINISH;
          end
        end

        STATE_HOLD: begin
          hold_count <= hold_count + 2'd1;
          if (hold_count == HOLD_CYCLES) begin
            queue_mark <= 1'b1;
            state <= STATE_QUEUE_WAIT;
          end
        end

        // Let every marked request of the bank go first.
        // The report seen with the mark high is older than the tags, so it is
        // skipped. The crossbar then shows every bank waiting until the tags
        // reach its register.
        STATE_QUEUE_WAIT: begin
          queue_mark <= 1'b0;
          if (!queue_mark && !bank_waiting[index[1:0]]) begin
            bank_request <= 4'd1 << index[1:0];
            state <= STATE_BANK;
          end
        end

        // The crossbar grants a maintenance request at the next odd edge
        STATE_BANK: begin
          if (slot_odd) begin
            bank_request <= 4'd0;
            state <= STATE_BANK_WAIT;
          end
        end

        // Release the filters once the bank has committed the operation.
        // Every earlier response of the bank was registered at an earlier even edge,
        // so it has reached its partition before the partition sees the hold fall.
        STATE_BANK_WAIT: begin
          if (bank_done[index[1:0]]) begin
            filter_hold <= 1'b0;
            state <= STATE_FINISH;
          end
        end

        STATE_FINISH: begin
          if (!request_seen) begin
            busy <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Hold the result for the fabric domain
  assign result_load = (take & (fabric_kind == KIND_TIMESTAMP)) | beat | (bank_load & (operation == KIND_READ));

  ure_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_load),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (take) begin
      result <= {80'd0, timestamp};
    end else if (beat) begin
      result <= {partition_rdata[stream], result[127:32]};
    end else begin
      result <= bank_entry[index[1:0]];
    end
  end

endmodule
