// Test clock divider

module ure_top_test_clocks (
  input  logic test_clk,
  input  logic test_mode,
  output logic test_phase0,
  output logic test_phase1,
  output logic test_phase2,
  output logic test_phase3,
  output logic test_phase0_out
);

  logic count0;
  logic count1;

  // Johnson counter, cleared outside test mode so that phase 0 rises first.
  // These two flops stay off the scan chains because they make the shift clocks.
  always_ff @(posedge test_clk) begin
    if (!test_mode) begin
      count0 <= 1'b0;
      count1 <= 1'b0;
    end else begin
      count0 <= ~count1;
      count1 <= count0;
    end
  end

  // Drive each phase from a kit cell so that its generated clock has a cell pin to sit on
  BUFx2_ASAP7_75t_R u_phase0_buffer (
    .A (count0),
    .Y (test_phase0)
  );

  BUFx2_ASAP7_75t_R u_phase1_buffer (
    .A (count1),
    .Y (test_phase1)
  );

  INVx2_ASAP7_75t_R u_phase2_inverter (
    .A (count0),
    .Y (test_phase2)
  );

  INVx2_ASAP7_75t_R u_phase3_inverter (
    .A (count1),
    .Y (test_phase3)
  );

  // Forward phase 0 to the tester
  BUFx2_ASAP7_75t_R u_phase0_out_buffer (
    .A (test_phase0),
    .Y (test_phase0_out)
  );

endmodule
