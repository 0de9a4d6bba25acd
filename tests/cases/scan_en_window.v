// Bad input for the scan_en window check: scan_en reaches the phase 0
// flop through 30 delay cells, more than the 2.5 ns from phase 3 to phase 0,
// and the phase 3 flop directly, so no change time meets both.
module scan_en_window (phase0, phase1, phase2, phase3, scan_en, scan_in, data, scan_out);
  input phase0;
  input phase1;
  input phase2;
  input phase3;
  input scan_en;
  input [3:0] scan_in;
  input data;
  output [3:0] scan_out;
  wire [30:0] delayed;
  assign delayed[0] = scan_en;
  HB4xp67_ASAP7_75t_R delay0 (.A(delayed[0]), .Y(delayed[1]));
  HB4xp67_ASAP7_75t_R delay1 (.A(delayed[1]), .Y(delayed[2]));
  HB4xp67_ASAP7_75t_R delay2 (.A(delayed[2]), .Y(delayed[3]));
  HB4xp67_ASAP7_75t_R delay3 (.A(delayed[3]), .Y(delayed[4]));
  HB4xp67_ASAP7_75t_R delay4 (.A(delayed[4]), .Y(delayed[5]));
  HB4xp67_ASAP7_75t_R delay5 (.A(delayed[5]), .Y(delayed[6]));
  HB4xp67_ASAP7_75t_R delay6 (.A(delayed[6]), .Y(delayed[7]));
  HB4xp67_ASAP7_75t_R delay7 (.A(delayed[7]), .Y(delayed[8]));
  HB4xp67_ASAP7_75t_R delay8 (.A(delayed[8]), .Y(delayed[9]));
  HB4xp67_ASAP7_75t_R delay9 (.A(delayed[9]), .Y(delayed[10]));
  HB4xp67_ASAP7_75t_R delay10 (.A(delayed[10]), .Y(delayed[11]));
  HB4xp67_ASAP7_75t_R delay11 (.A(delayed[11]), .Y(delayed[12]));
  HB4xp67_ASAP7_75t_R delay12 (.A(delayed[12]), .Y(delayed[13]));
  HB4xp67_ASAP7_75t_R delay13 (.A(delayed[13]), .Y(delayed[14]));
  HB4xp67_ASAP7_75t_R delay14 (.A(delayed[14]), .Y(delayed[15]));
  HB4xp67_ASAP7_75t_R delay15 (.A(delayed[15]), .Y(delayed[16]));
  HB4xp67_ASAP7_75t_R delay16 (.A(delayed[16]), .Y(delayed[17]));
  HB4xp67_ASAP7_75t_R delay17 (.A(delayed[17]), .Y(delayed[18]));
  HB4xp67_ASAP7_75t_R delay18 (.A(delayed[18]), .Y(delayed[19]));
  HB4xp67_ASAP7_75t_R delay19 (.A(delayed[19]), .Y(delayed[20]));
  HB4xp67_ASAP7_75t_R delay20 (.A(delayed[20]), .Y(delayed[21]));
  HB4xp67_ASAP7_75t_R delay21 (.A(delayed[21]), .Y(delayed[22]));
  HB4xp67_ASAP7_75t_R delay22 (.A(delayed[22]), .Y(delayed[23]));
  HB4xp67_ASAP7_75t_R delay23 (.A(delayed[23]), .Y(delayed[24]));
  HB4xp67_ASAP7_75t_R delay24 (.A(delayed[24]), .Y(delayed[25]));
  HB4xp67_ASAP7_75t_R delay25 (.A(delayed[25]), .Y(delayed[26]));
  HB4xp67_ASAP7_75t_R delay26 (.A(delayed[26]), .Y(delayed[27]));
  HB4xp67_ASAP7_75t_R delay27 (.A(delayed[27]), .Y(delayed[28]));
  HB4xp67_ASAP7_75t_R delay28 (.A(delayed[28]), .Y(delayed[29]));
  HB4xp67_ASAP7_75t_R delay29 (.A(delayed[29]), .Y(delayed[30]));
  SDFHx1_ASAP7_75t_R flop0 (.CLK(phase0), .D(data), .SE(delayed[30]), .SI(scan_in[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R flop1 (.CLK(phase1), .D(data), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R flop2 (.CLK(phase2), .D(data), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R flop3 (.CLK(phase3), .D(data), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
endmodule
