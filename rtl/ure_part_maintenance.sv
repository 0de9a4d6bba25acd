// Maintenance and SRAM initialization

module ure_part_maintenance (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         slot_odd,

  // request
  input  logic         mnt_valid,
  input  logic [1:0]   mnt_op,
  input  logic [1:0]   mnt_level,
  output logic         mnt_rvalid,
  output logic [31:0]  mnt_rdata,
  output logic         mnt_done,
  output logic         mnt_init_done,

  // intake
  input  logic         desc_valid,
  input  logic         drained,
  output logic         intake_hold,

  // counter levels
  output logic         maintain_read,
  output logic         maintain_clear,
  output logic [2:0]   maintain_load,
  input  logic [127:0] flow_entry,
  input  logic [127:0] group_entry,
  input  logic [127:0] session_entry,

  // initialization
  output logic         init_active,
  output logic [7:0]   init_address
);

  typedef enum logic [3:0] {
    IDLE,
    RESERVE,
    READ_WAIT,
    READ_ISSUED,
    READ_CAPTURE,
    READ_BEATS,
    DRAIN,
    WRITE_ISSUED,
    WRITE_CAPTURE,
    WRITE_STORE,
    WRITE_FINISH,
    DONE
  } state_t;

  state_t       state;
  logic [1:0]   beat;
  logic [127:0] buffer;
  logic [127:0] selected_entry;
  logic         buffer_load;
  logic         buffer_clock;
  logic [2:0]   level_select;

  // Write all entries after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_address <= 8'd0;
    end else if (init_active) begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'd255) begin
        init_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mnt_init_done <= 1'b0;
    end else if (!init_active) begin
      mnt_init_done <= 1'b1;
    end
  end

  // Decode the level
  assign level_select[0] = mnt_level == 2'd0;
  assign level_select[1] = mnt_level == 2'd1;
  assign level_select[2] = mnt_level[1];

  // Drive the intake and the SRAM ports
  // A read holds the ready of one odd edge, so the read slot four edges later
  // is free even under full traffic.
  assign intake_hold = (state == RESERVE) | (state == DRAIN) | (state == WRITE_ISSUED) | (state == WRITE_CAPTURE) | (state == WRITE_STORE) | (state == WRITE_FINISH);
  assign maintain_read = ~slot_odd & ~desc_valid & ((state == READ_WAIT) | ((state == DRAIN) & drained));
  assign maintain_clear = mnt_op == 2'd1;
  assign maintain_load = (state == WRITE_CAPTURE) ? level_select : 3'd0;

  // Sequence the operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      mnt_rvalid <= 1'b0;
      mnt_done <= 1'b0;
      beat <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (mnt_valid && mnt_init_done) begin
            if (mnt_op == 2'd0) begin
              state <= RESERVE;
            end else begin
              state <= DRAIN;
            end
          end
        end
        RESERVE: begin
          if (slot_odd) begin
            state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (maintain_read) begin
            state <= READ_ISSUED;
          end
        end
        READ_ISSUED: begin
          state <= READ_CAPTURE;
        end
        READ_CAPTURE: begin
          mnt_rvalid <= 1'b1;
          beat <= 2'd0;
          state <= READ_BEATS;
        end
        READ_BEATS: begin
          beat <= beat + 2'd1;
          if (beat == 2'd3) begin
            mnt_rvalid <= 1'b0;
            mnt_done <= 1'b1;
            state <= DONE;
          end
        end
        DRAIN: begin
          if (maintain_read) begin
            state <= WRITE_ISSUED;
          end
        end
        WRITE_ISSUED: begin
          state <= WRITE_CAPTURE;
        end
        WRITE_CAPTURE: begin
          state <= WRITE_STORE;
        end
        WRITE_STORE: begin
          state <= WRITE_FINISH;
        end
        WRITE_FINISH: begin
          mnt_done <= 1'b1;
          state <= DONE;
        end
        DONE: begin
          if (!mnt_valid) begin
            mnt_done <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Return the entry word by word
  always_comb begin
    selected_entry = session_entry;
    if (level_select[0]) begin
      selected_entry = flow_entry;
    end else if (level_select[1]) begin
      selected_entry = group_entry;
    end
  end

  assign buffer_load = (state == READ_CAPTURE) | (state == READ_BEATS);

  ure_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (buffer_load),
    .scan_en   (scan_en),
    .gated_clk (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    if (state == READ_CAPTURE) begin
      buffer <= selected_entry;
    end else begin
      buffer <= {32'd0, buffer[127:32]};
    end
  end

  assign mnt_rdata = buffer[31:0];

endmodule
