// Gate fold near saturation

module ure_fold_adder_tb;

  localparam int COUNT = 11;
  localparam logic [47:0] SATURATED = 48'hFFFF_FFFF_FFFF;

  logic [47:0]            base;
  logic [COUNT-1:0][15:0] lengths;
  logic [48:0]            folded;
  logic [48:0]            expected;
  int                     failures = 0;
  int                     carries = 0;

  ure_part_fold_adder #(
    .COUNT (COUNT)
  ) dut (
    .base    (base),
    .lengths (lengths),
    .sum     (folded)
  );

  // Compare one operand set with the plain sum
  task automatic check(input string label);
    expected = {1'b0, base};
    for (int operand = 0; operand < COUNT; operand++) begin
      expected = expected + {33'd0, lengths[operand]};
    end
    #1;
    if (folded !== expected) begin
      failures++;
      $display("fold: %s: base %h gives %h, expected %h", label, base, folded, expected);
    end
    if (expected[48]) begin
      carries++;
    end
  endtask

  initial begin
    $display("fold: session at 0xFFFF_FFFF_FF00 with 1,024 bytes pending");
    base = 48'hFFFF_FFFF_FF00;
    lengths = '0;
    lengths[0] = 16'd1024;
    check("review case");
    if (!folded[48]) begin
      failures++;
      $display("fold: the review case does not carry out, so the gate would see 0x300");
    end

    $display("fold: saturated base, every length from 0 to 4");
    base = SATURATED;
    for (int length = 0; length <= 4; length++) begin
      lengths = '0;
      lengths[COUNT-1] = 16'(length);
      check("saturated");
    end

    $display("fold: every length at its maximum");
    lengths = '{default: 16'hFFFF};
    for (int offset = 0; offset < 64; offset++) begin
      base = SATURATED - 48'(offset * 11'd1000);
      check("full lengths");
    end

    $display("fold: random operands near the top");
    for (int trial = 0; trial < 20000; trial++) begin
      base = SATURATED - 48'($urandom_range(0, 1 << 20));
      for (int operand = 0; operand < COUNT; operand++) begin
        lengths[operand] = 16'($urandom);
      end
      check("random near the top");
    end

    $display("fold: random operands anywhere");
    for (int trial = 0; trial < 20000; trial++) begin
      base = {16'($urandom), 32'($urandom)};
      for (int operand = 0; operand < COUNT; operand++) begin
        lengths[operand] = 16'($urandom);
      end
      check("random");
    end

    $display("fold: %0d sets carried out of 48 bits", carries);
    if (failures == 0) begin
      $display("fold: 1 passed, 0 failed");
    end else begin
      $error("fold: 0 passed, 1 failed (%0d wrong sums)", failures);
    end
    $finish;
  end

endmodule
