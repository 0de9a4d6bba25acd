// Counter SRAM ports

module ure_part_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_odd,

  // initialization
  input  logic        init_active,
  input  logic [7:0]  init_address,

  // descriptor read, straight from the partition input
  input  logic        desc_valid,
  input  logic [24:0] desc_indices,

  // maintenance read
  input  logic        maintain_read,
  input  logic [1:0]  maintain_level,
  input  logic [8:0]  maintain_index,

  // result writes
  input  logic        flow_write_pending,
  input  logic [8:0]  flow_write_index,
  input  logic        group_write_pending,
  input  logic [7:0]  group_write_index,
  input  logic        session_write_pending,
  input  logic [7:0]  session_write_index,

  // SRAM controls
  output logic        flow0_enable,
  output logic        flow0_write,
  output logic [7:0]  flow0_address,
  output logic        flow1_enable,
  output logic        flow1_write,
  output logic [7:0]  flow1_address,
  output logic        group_enable,
  output logic        group_write,
  output logic [7:0]  group_address,
  output logic        session_enable,
  output logic        session_write,
  output logic [7:0]  session_address,
  output logic        flow_read_high
);

  logic [8:0] read_flow;
  logic [7:0] read_group;
  logic [7:0] read_session;
  logic       read_any;
  logic       read_flow_level;
  logic       read_group_level;
  logic       read_session_level;

  // Choose the read of the next odd edge
  // A descriptor that arrives takes the slot. A maintenance read only asks
  // for a slot in which none arrives.
  always_comb begin
    if (desc_valid) begin
      read_flow = desc_indices[24:16];
      read_group = desc_indices[15:8];
      read_session = desc_indices[7:0];
      read_any = 1'b1;
      read_flow_level = 1'b1;
      read_group_level = 1'b1;
      read_session_level = 1'b1;
    end else begin
      read_flow = maintain_index;
      read_group = maintain_index[7:0];
      read_session = maintain_index[7:0];
      read_any = maintain_read;
      read_flow_level = maintain_level == 2'd0;
      read_group_level = maintain_level == 2'd1;
      read_session_level = maintain_level[1];
    end
  end

  // Register the SRAM inputs
  // Reads go out at odd edges and writes at even edges. Initialization writes
  // every edge because nothing else runs then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flow0_enable <= 1'b0;
      flow0_write <= 1'b0;
      flow1_enable <= 1'b0;
      flow1_write <= 1'b0;
      group_enable <= 1'b0;
      group_write <= 1'b0;
      session_enable <= 1'b0;
      session_write <= 1'b0;
    end else if (init_active) begin
      flow0_enable <= 1'b1;
      flow0_write <= 1'b1;
      flow1_enable <= 1'b1;
      flow1_write <= 1'b1;
      group_enable <= 1'b1;
      group_write <= 1'b1;
      session_enable <= 1'b1;
      session_write <= 1'b1;
    end else if (!slot_odd) begin
      flow0_enable <= read_any & read_flow_level & ~read_flow[8];
      flow0_write <= 1'b0;
      flow1_enable <= read_any & read_flow_level & read_flow[8];
      flow1_write <= 1'b0;
      group_enable <= read_any & read_group_level;
      group_write <= 1'b0;
      session_enable <= read_any & read_session_level;
      session_write <= 1'b0;
    end else begin
      flow0_enable <= flow_write_pending & ~flow_write_index[8];
      flow0_write <= flow_write_pending & ~flow_write_index[8];
      flow1_enable <= flow_write_pending & flow_write_index[8];
      flow1_write <= flow_write_pending & flow_write_index[8];
      group_enable <= group_write_pending;
      group_write <= group_write_pending;
      session_enable <= session_write_pending;
      session_write <= session_write_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (init_active) begin
      flow0_address <= init_address;
      flow1_address <= init_address;
      group_address <= init_address;
      session_address <= init_address;
    end else if (!slot_odd) begin
      flow0_address <= read_flow[7:0];
      flow1_address <= read_flow[7:0];
      group_address <= read_group;
      session_address <= read_session;
      flow_read_high <= read_flow[8];
    end else begin
      flow0_address <= flow_write_index[7:0];
      flow1_address <= flow_write_index[7:0];
      group_address <= group_write_index;
      session_address <= session_write_index;
    end
  end

endmodule
