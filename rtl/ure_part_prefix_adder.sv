// Parallel prefix adder

module ure_part_prefix_adder #(
  parameter int WIDTH = 49
) (
  input  logic [WIDTH-1:0] left,
  input  logic [WIDTH-1:0] right,
  output logic [WIDTH-1:0] sum
);

  localparam int STAGES = $clog2(WIDTH);

  logic [STAGES:0][WIDTH-1:0] carry_generate;
  logic [STAGES-1:0][WIDTH-1:0] carry_propagate;

  assign carry_generate[0] = left & right;
  assign carry_propagate[0] = left ^ right;

  // Combine spans of doubling distance
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int DISTANCE = 1 << stage;

    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if (position >= DISTANCE) begin : g_combine
        assign carry_generate[stage+1][position] = carry_generate[stage][position] | (carry_propagate[stage][position] & carry_generate[stage][position-DISTANCE]);
      end else begin : g_pass
        assign carry_generate[stage+1][position] = carry_generate[stage][position];
      end

      // The last stage needs no propagate
      if (stage + 1 < STAGES) begin : g_propagate
        if (position >= DISTANCE) begin : g_combine
          assign carry_propagate[stage+1][position] = carry_propagate[stage][position] & carry_propagate[stage][position-DISTANCE];
        end else begin : g_pass
          assign carry_propagate[stage+1][position] = carry_propagate[stage][position];
        end
      end
    end
  end

  assign sum = carry_propagate[0] ^ {carry_generate[STAGES][WIDTH-2:0], 1'b0};

endmodule
