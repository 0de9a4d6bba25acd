// Scan chain shift check

module ure_scan_chain_check (
  input  logic strobe,
  input  logic run,
  input  int   chain,
  input  int   length,
  input  logic inverted,
  input  logic scan_out,
  output logic scan_in,
  output int   compared,
  output int   errors,
  output logic done
);

  localparam int PATTERN_BITS = 112;

  int   window;
  logic expected;

  // Give each chain its own random word
  function automatic logic [63:0] random_word(input int index);
    logic [63:0] value;
    value = 64'h9e37_79b9_7f4a_7c15 * (64'(index) + 64'd1);
    value = (value ^ (value >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    value = (value ^ (value >> 27)) * 64'h94d0_49bb_1331_11eb;
    return value ^ (value >> 31);
  endfunction

  // Build the pattern: alternating bits, a walking one, a walking zero, a random word
  function automatic logic pattern_bit(input int index);
    logic [63:0] word;
    word = random_word(chain);
    if (index < 16) begin
      return index[0];
    end else if (index < 32) begin
      return index == 16 + (chain % 16);
    end else if (index < 48) begin
      return index != 32 + (chain % 16);
    end else if (index < PATTERN_BITS) begin
      return word[index - 48];
    end
    return 1'b0;
  endfunction

  // Compare the output, then apply the next input bit
  // The bit applied in window w leaves the chain in window w + length.
  always @(posedge strobe) begin
    if (run && !done) begin
      if (window >= length) begin
        expected = pattern_bit(window - length) ^ inverted;
        compared <= compared + 1;
        if (scan_out !== expected) begin
          if (errors < 4) begin
            $display("scan: chain %0d: window %0d: scan_out %b, expected %b (pattern bit %0d)",
                     chain, window, scan_out, expected, window - length);
          end
          errors <= errors + 1;
        end
      end
      scan_in <= pattern_bit(window);
      window <= window + 1;
      if (window + 1 >= length + PATTERN_BITS) begin
        done <= 1'b1;
      end
    end
  end

  initial begin
    window = 0;
    compared = 0;
    errors = 0;
    done = 1'b0;
    scan_in = 1'b0;
  end

endmodule
