// Slice request and response link

module ure_part_slice_link (
  input  logic        clk,
  input  logic        rst_n,

  // request from the gate
  input  logic        gate_send,
  input  logic [3:0]  gate_slot,
  input  logic [9:0]  request_slice,
  input  logic [15:0] request_length,
  output logic        credit_available,

  // request port
  output logic        slreq_valid,
  output logic [9:0]  slreq_slice,
  output logic [15:0] slreq_length,
  output logic [3:0]  slreq_slot,
  input  logic        slreq_credit,

  // response lanes
  input  logic [3:0]  slrsp_valid,
  input  logic [15:0] slrsp_slot,
  input  logic [3:0]  slrsp_forward,
  input  logic [3:0]  slrsp_over,
  output logic [3:0]  response_valid,
  output logic [15:0] response_slot,
  output logic [3:0]  response_forward,
  output logic [3:0]  response_over
);

  logic [1:0] credits;

  // Register the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slreq_valid <= 1'b0;
    end else begin
      slreq_valid <= gate_send;
    end
  end

  always_ff @(posedge clk) begin
    if (gate_send) begin
      slreq_slice <= request_slice;
      slreq_length <= request_length;
      slreq_slot <= gate_slot;
    end
  end

  // Count request credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'd2;
    end else begin
      credits <= credits - 2'(gate_send) + 2'(slreq_credit);
    end
  end

  assign credit_available = credits != 2'd0;

  // Register the response lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 4'd0;
    end else begin
      response_valid <= slrsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_slot <= slrsp_slot;
    response_forward <= slrsp_forward;
    response_over <= slrsp_over;
  end

endmodule
