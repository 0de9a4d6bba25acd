// AHB-Lite register slave

module ure_top_ahb_slave (
  input  logic         clk,
  input  logic         fabric_rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // AHB-Lite
  input  logic         hsel,
  input  logic [16:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  // request to the core domain
  output logic         core_request,
  output logic [1:0]   core_kind,
  output logic [1:0]   core_level,
  output logic [1:0]   core_stream,
  output logic [9:0]   core_index,
  output logic [47:0]  core_threshold,
  input  logic         core_busy,
  input  logic [127:0] core_result,
  input  logic         core_init_done
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_CLEAR = 2'd1;
  localparam logic [1:0] KIND_THRESHOLD = 2'd2;
  localparam logic [1:0] KIND_TIMESTAMP = 2'd3;

  localparam logic [1:0] LEVEL_FLOW = 2'd0;
  localparam logic [1:0] LEVEL_RATING_GROUP = 2'd1;
  localparam logic [1:0] LEVEL_SESSION = 2'd2;
  localparam logic [1:0] LEVEL_SLICE = 2'd3;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_ERROR,
    STATE_WAIT,
    STATE_REQUEST,
    STATE_RELEASE
  } state_t;

  state_t       state;
  logic         reset_n;
  logic         core_running;
  logic         busy_seen;
  logic         busy_seen_before;
  logic         init_seen;
  logic         core_available;
  logic         settled;
  logic [1:0]   settle_count;

  logic         address_phase;
  logic [16:0]  access_address;
  logic         access_write;
  logic [2:0]   access_size;

  logic         region_flow;
  logic         region_rating_group;
  logic         region_session;
  logic         region_slice;
  logic         region_status;
  logic         region_entry;
  logic [1:0]   word;
  logic         transfer_error;
  logic         snapshot_hit;
  logic         immediate;
  logic [31:0]  immediate_data;
  logic [1:0]   access_kind;
  logic [1:0]   access_level;
  logic [1:0]   access_stream;
  logic [9:0]   access_index;
  logic         status_clear;
  logic         stage_write;
  logic         complete;
  logic         entry_complete;

  logic [15:0]  staged_threshold;
  logic         core_reset_seen;
  logic [15:0]  timestamp_high;
  logic         snapshot_valid;
  logic [12:0]  snapshot_tag;
  logic [127:0] snapshot;
  logic         snapshot_clk;
  logic         field_clk;

  // Synchronize the fabric reset.
  // The synchronizer output resets the slave directly, so that it takes an address
  // phase from the third edge after the reset pin rises.
  ure_sync u_reset_sync (
    .clk      (clk),
    .async_in (fabric_rst_n),
    .sync_out (reset_n)
  );

  // Synchronize the core state
  ure_sync u_core_reset_sync (
    .clk      (clk),
    .async_in (core_rst_n),
    .sync_out (core_running)
  );

  ure_sync u_busy_sync (
    .clk      (clk),
    .async_in (core_busy),
    .sync_out (busy_seen)
  );

  ure_sync u_init_sync (
    .clk      (clk),
    .async_in (core_init_done),
    .sync_out (init_seen)
  );

  assign core_available = core_running & init_seen;

  // Keep busy one cycle longer. Busy and init done fall at one core edge on a core
  // reset, so two low samples of busy always show the reset through init done too.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_seen_before <= 1'b1;
    end else begin
      busy_seen_before <= busy_seen;
    end
  end

  // Wait for busy to settle after a fabric reset.
  // A request cut short by the reset can still raise busy a few cycles later,
  // so busy must stay low for four cycles before the first request.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settled <= 1'b0;
      settle_count <= 2'd0;
    end else if (!settled) begin
      if (busy_seen) begin
        settle_count <= 2'd0;
      end else if (settle_count == 2'd3) begin
        settled <= 1'b1;
      end else begin
        settle_count <= settle_count + 2'd1;
      end
    end
  end

  // Register the address phase.
  // The fields load in every ready cycle because the slave holds ready low until it
  // has finished with them.
  assign address_phase = hsel & hready & htrans[1];

  always_ff @(posedge clk) begin
    if (hready) begin
      access_address <= haddr;
      access_write <= hwrite;
      access_size <= hsize;
    end
  end

  // Decode the region
  assign region_flow = access_address[16:15] == 2'b00;
  assign region_rating_group = access_address[16:14] == 3'b010;
  assign region_session = access_address[16:14] == 3'b011;
  assign region_slice = access_address[16:14] == 3'b100;
  assign region_status = (access_address[16:14] == 3'b101) & (access_address[13:4] == 10'd0);
  assign region_entry = region_flow | region_rating_group | region_session | region_slice;
  assign word = access_address[3:2];

  // Find transfers that get an ERROR response
  always_comb begin
    transfer_error = 1'b0;
    if ((access_size != 3'd2) || (access_address[1:0] != 2'd0)) begin
      transfer_error = 1'b1;
    end else if (!region_entry && !region_status) begin
      transfer_error = 1'b1;
    end else if (access_write && region_status && (word != 2'd0)) begin
      transfer_error = 1'b1;
    end else if (access_write && region_entry && (word == 2'd1)) begin
      transfer_error = 1'b1;
    end else if (access_write && (region_flow || region_rating_group) && (word != 2'd0)) begin
      transfer_error = 1'b1;
    end
  end

  // Locate the entry
  always_comb begin
    if (region_flow) begin
      access_level = LEVEL_FLOW;
      access_stream = access_address[14:13];
      access_index = {1'b0, access_address[12:4]};
    end else if (region_rating_group) begin
      access_level = LEVEL_RATING_GROUP;
      access_stream = access_address[13:12];
      access_index = {2'b00, access_address[11:4]};
    end else if (region_session) begin
      access_level = LEVEL_SESSION;
      access_stream = access_address[13:12];
      access_index = {2'b00, access_address[11:4]};
    end else begin
      access_level = LEVEL_SLICE;
      access_stream = 2'd0;
      access_index = access_address[13:4];
    end
  end

  // Choose the core operation
  always_comb begin
    if (region_status) begin
      access_kind = KIND_TIMESTAMP;
    end else if (!access_write) begin
      access_kind = KIND_READ;
    end else if (word == 2'd0) begin
      access_kind = KIND_CLEAR;
    end else begin
      access_kind = KIND_THRESHOLD;
    end
  end

  // Serve status words, staging and snapshot hits without the core
  assign snapshot_hit = snapshot_valid & (snapshot_tag == access_address[16:4]);
  assign status_clear = region_status & access_write;
  assign stage_write = region_entry & access_write & (word == 2'd2);

  always_comb begin
    immediate = 1'b0;
    immediate_data = 32'd0;
    if (region_status) begin
      immediate = access_write | (word != 2'd1);
      case (word)
        2'd0:    immediate_data = {30'd0, core_reset_seen, init_seen};
        2'd2:    immediate_data = {16'd0, timestamp_high};
        default: immediate_data = 32'd0;
      endcase
    end else if (stage_write) begin
      immediate = 1'b1;
    end else if (!access_write && (word != 2'd0) && snapshot_hit) begin
      immediate = 1'b1;
      immediate_data = snapshot[32 * word +: 32];
    end
  end

  // Finish a core operation after busy falls
  assign complete = (state == STATE_RELEASE) & ~busy_seen & ~busy_seen_before & core_available;
  assign entry_complete = complete & (core_kind == KIND_READ);

  // Run the transfer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      hreadyout <= 1'b0;
      hresp <= 1'b0;
      core_request <= 1'b0;
    end else begin
      case (state)
        STATE_DECODE: begin
          if (transfer_error || (!immediate && !core_available)) begin
            hresp <= 1'b1;
            state <= STATE_ERROR;
          end else if (immediate) begin
            hreadyout <= 1'b1;
            state <= STATE_IDLE;
          end else begin
            state <= STATE_WAIT;
          end
        end

        STATE_ERROR: begin
          hreadyout <= 1'b1;
          state <= STATE_IDLE;
        end

        STATE_WAIT: begin
          if (!core_available) begin
            hresp <= 1'b1;
            state <= STATE_ERROR;
          end else if (settled && !busy_seen) begin
            core_request <= 1'b1;
            state <= STATE_REQUEST;
          end
        end

        STATE_REQUEST: begin
          if (!core_available) begin
            core_request <= 1'b0;
            hresp <= 1'b1;
            state <= STATE_ERROR;
          end else if (busy_seen) begin
            core_request <= 1'b0;
            state <= STATE_RELEASE;
          end
        end

        STATE_RELEASE: begin
          if (!core_available) begin
            hresp <= 1'b1;
            state <= STATE_ERROR;
          end else if (complete) begin
            hreadyout <= 1'b1;
            state <= STATE_IDLE;
          end
        end

        default: begin
          hresp <= 1'b0;
          if (address_phase) begin
            hreadyout <= 1'b0;
            state <= STATE_DECODE;
          end else begin
            hreadyout <= 1'b1;
          end
        end
      endcase
    end
  end

  // Return read data
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hrdata <= 32'd0;
    end else if ((state == STATE_DECODE) && immediate) begin
      hrdata <= immediate_data;
    end else if (complete) begin
      if (core_kind == KIND_TIMESTAMP) begin
        hrdata <= core_result[31:0];
      end else begin
        hrdata <= core_result[32 * word +: 32];
      end
    end
  end

  // Load the request fields only when the request rises, so that they never change
  // while the core may still take a request cut short by a fabric reset
  ure_clock_gate u_field_gate (
    .clk       (clk),
    .enable    ((state == STATE_WAIT) & settled & ~busy_seen),
    .scan_en   (scan_en),
    .gated_clk (field_clk)
  );

  // The master holds the write data through the wait states
  always_ff @(posedge field_clk) begin
    core_kind <= access_kind;
    core_level <= access_level;
    core_stream <= access_stream;
    core_index <= access_index;
    core_threshold <= {hwdata, staged_threshold};
  end

  // Stage the low threshold bits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staged_threshold <= 16'd0;
    end else if ((state == STATE_DECODE) && !transfer_error && stage_write) begin
      staged_threshold <= hwdata[31:16];
    end
  end

  // Keep the core reset seen until software clears it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_reset_seen <= 1'b0;
    end else if (!core_running || !init_seen) begin
      core_reset_seen <= 1'b1;
    end else if ((state == STATE_DECODE) && !transfer_error && status_clear && hwdata[1]) begin
      core_reset_seen <= 1'b0;
    end
  end

  // Keep the upper timestamp bits of the last timestamp read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      timestamp_high <= 16'd0;
    end else if (complete && (core_kind == KIND_TIMESTAMP)) begin
      timestamp_high <= core_result[47:32];
    end
  end

  // Snapshot the whole entry on every entry read from the core.
  // Drop the snapshot after a clear or threshold write, and while the core is
  // in reset or initializing, so that no later word shows an entry that has
  // since been written.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snapshot_valid <= 1'b0;
    end else if (!core_available) begin
      snapshot_valid <= 1'b0;
    end else if (entry_complete) begin
      snapshot_valid <= 1'b1;
    end else if (complete && ((core_kind == KIND_CLEAR) || (core_kind == KIND_THRESHOLD))) begin
      snapshot_valid <= 1'b0;
    end
  end

  ure_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (entry_complete),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= core_result;
    snapshot_tag <= access_address[16:4];
  end

endmodule
