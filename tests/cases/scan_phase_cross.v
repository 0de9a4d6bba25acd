// Bad input: chain 1 runs from a test_phase0 flop into a test_phase1 flop
module scan_phase_cross (phase0, phase1, scan_en, scan_in, data, scan_out);
  input phase0;
  input phase1;
  input scan_en;
  input [1:0] scan_in;
  input data;
  output [1:0] scan_out;
  wire link0;
  wire link1;
  wire repeated;
  SDFHx1_ASAP7_75t_R chain0_first (.CLK(phase0), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(link0));
  SDFHx1_ASAP7_75t_R chain0_last (.CLK(phase0), .D(data), .SE(scan_en), .SI(link0), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R chain1_first (.CLK(phase0), .D(data), .SE(scan_en), .SI(scan_in[1]), .QN(link1));
  BUFx2_ASAP7_75t_R chain1_repeater (.A(link1), .Y(repeated));
  SDFHx1_ASAP7_75t_R chain1_last (.CLK(phase1), .D(data), .SE(scan_en), .SI(repeated), .QN(scan_out[1]));
endmodule
