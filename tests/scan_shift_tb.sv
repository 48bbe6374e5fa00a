`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 256;   // checked at each scan output
  localparam real PERIOD_NS = 10.0;    // shift mode: all clocks at 100 MHz

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) clk = !clk;

  // The three domains shift on one clock, with their resets released.
  aod dut (
    .clk         (clk),
    .bus_clk     (clk),
    .rng_clk     (clk),
    .rst_n       (1'b1),
    .bus_rst_n   (1'b1),
    .rng_rst_n   (1'b1),
    .fft_valid   (1'b0),
    .fft_ready   (),
    .fft_bin     ('0),
    .fft_tone    ('0),
    .fft_sym     ('0),
    .res_valid   (),
    .res_ready   (1'b0),
    .res_az      (),
    .res_el      (),
    .res_pwr_man (),
    .res_pwr_exp (),
    .res_flags   (),
    .bus_i_valid (1'b0),
    .bus_i_data  ('0),
    .bus_o_valid (),
    .bus_o_data  (),
    .rng_i_valid (1'b0),
    .rng_i_data  ('0),
    .rng_o_valid (),
    .rng_o_data  (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Chain c gets bit c of a 16-bit LFSR, one step a shift.
  function automatic logic [15:0] next_pattern(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  int length [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  logic [CHAINS-1:0] sent [];

  initial begin
    int longest = 0;
    logic [15:0] pattern = 16'hACE1;
    logic expected;

    // CHAIN LENGTHS
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $display("FAIL chain %0d: no length given (+length%0d=N)", c, c);
        $finish;
      end
      longest = (length[c] > longest) ? length[c] : longest;
      errors[c] = 0;
      first_error[c] = -1;
    end
    sent = new[longest + PATTERN_BITS];

    // SHIFT
    // Every SDFH stores SI and drives QN, so a chain of odd length inverts.
    for (int shift = 0; shift < longest + PATTERN_BITS; shift++) begin
      @(negedge clk);
      scan_in = pattern;
      sent[shift] = pattern;
      pattern = next_pattern(pattern);
      @(posedge clk);
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        if (shift + 1 >= length[c] && shift + 1 < length[c] + PATTERN_BITS) begin
          expected = sent[shift + 1 - length[c]][c] ^ length[c][0];
          if (scan_out[c] !== expected) begin
            if (errors[c] == 0) first_error[c] = shift + 1;
            errors[c]++;
          end
        end
      end
    end

    // VERDICT
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] == 0)
        $display("PASS chain %0d: %0d pattern bits out after exactly %0d shifts", c, PATTERN_BITS, length[c]);
      else
        $display("FAIL chain %0d: %0d of %0d bits wrong after %0d shifts, first at shift %0d",
                 c, errors[c], PATTERN_BITS, length[c], first_error[c]);
    end
    $finish;
  end

endmodule
