`timescale 1ns/1ps

module reset_x_tb;

  import aod_pkg::*;

  localparam real RESET_NS = 60.0;     // above the 40 ns minimum
  localparam real RUN_NS = 200.0;
  localparam int SETTLE_CYCLES = 4;    // the reset takes effect two cycles in

  // CLOCKS
  logic clk = 1'b0;
  logic bus_clk = 1'b0;
  logic rng_clk = 1'b0;

  always #0.4464285 clk = !clk;
  always #0.5 bus_clk = !bus_clk;
  always #5.0 rng_clk = !rng_clk;

  // DESIGN
  // The registers and the SRAMs' contents start unknown, and each domain's
  // inputs are unknown while its reset is low, since the block ignores them
  // then. Idle inputs alone would let an unreset register load a known value
  // through the else branch of its reset while the reset itself is unknown.
  logic rst_n = 1'b0;
  logic bus_rst_n = 1'b0;
  logic rng_rst_n = 1'b0;
  logic fft_ready;
  logic res_valid;
  logic bus_o_valid;
  logic rng_o_valid;
  logic [SCAN_CHAINS-1:0] scan_out;

  wire         fft_valid = rst_n ? 1'b0 : 1'bx;
  wire [47:0]  fft_bin = rst_n ? '0 : 'x;
  wire [9:0]   fft_tone = rst_n ? '0 : 'x;
  wire [2:0]   fft_sym = rst_n ? '0 : 'x;
  wire         res_ready = rst_n ? 1'b0 : 1'bx;
  wire         bus_i_valid = bus_rst_n ? 1'b0 : 1'bx;
  wire [255:0] bus_i_data = bus_rst_n ? '0 : 'x;
  wire         rng_i_valid = rng_rst_n ? 1'b0 : 1'bx;
  wire [15:0]  rng_i_data = rng_rst_n ? '0 : 'x;

  aod dut (
    .clk         (clk),
    .bus_clk     (bus_clk),
    .rng_clk     (rng_clk),
    .rst_n       (rst_n),
    .bus_rst_n   (bus_rst_n),
    .rng_rst_n   (rng_rst_n),
    .fft_valid   (fft_valid),
    .fft_ready   (fft_ready),
    .fft_bin     (fft_bin),
    .fft_tone    (fft_tone),
    .fft_sym     (fft_sym),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_az      (),
    .res_el      (),
    .res_pwr_man (),
    .res_pwr_exp (),
    .res_flags   (),
    .bus_i_valid (bus_i_valid),
    .bus_i_data  (bus_i_data),
    .bus_o_valid (bus_o_valid),
    .bus_o_data  (),
    .rng_i_valid (rng_i_valid),
    .rng_i_data  (rng_i_data),
    .rng_o_valid (rng_o_valid),
    .rng_o_data  (),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // MONITORS
  // Each domain's control outputs are sampled just before every edge of its
  // clock, from SETTLE_CYCLES after its reset is asserted to the end.
  int core_cycles = 0;                 // every reset is asserted from the start
  int bus_cycles = 0;
  int ring_cycles = 0;
  int core_unknown = 0;
  int bus_unknown = 0;
  int ring_unknown = 0;
  int scan_unknown = 0;
  int core_checks = 0;
  int bus_checks = 0;
  int ring_checks = 0;
  real core_first = -1.0;
  real bus_first = -1.0;
  real ring_first = -1.0;

  always @(negedge rst_n) core_cycles = 0;
  always @(negedge bus_rst_n) bus_cycles = 0;
  always @(negedge rng_rst_n) ring_cycles = 0;

  always @(posedge clk) begin
    core_cycles++;
    if (core_cycles > SETTLE_CYCLES) begin
      core_checks++;
      if ($isunknown({fft_ready, res_valid})) begin
        if (core_unknown == 0) core_first = $realtime;
        core_unknown++;
      end
      if ($isunknown(scan_out)) scan_unknown++;
    end
  end

  always @(posedge bus_clk) begin
    bus_cycles++;
    if (bus_cycles > SETTLE_CYCLES) begin
      bus_checks++;
      if ($isunknown(bus_o_valid)) begin
        if (bus_unknown == 0) bus_first = $realtime;
        bus_unknown++;
      end
    end
  end

  always @(posedge rng_clk) begin
    ring_cycles++;
    if (ring_cycles > SETTLE_CYCLES) begin
      ring_checks++;
      if ($isunknown(rng_o_valid)) begin
        if (ring_unknown == 0) ring_first = $realtime;
        ring_unknown++;
      end
    end
  end

  task automatic report(string domain, string outputs, int unknown, int checks, real first);
    if (checks == 0)
      $display("FAIL reset %s: %s never checked", domain, outputs);
    else if (unknown == 0)
      $display("PASS reset %s: %s known at all %0d samples from reset on", domain, outputs, checks);
    else
      $display("FAIL reset %s: %s unknown at %0d of %0d samples, first at %0.3f ns",
               domain, outputs, unknown, checks, first);
  endtask

  // SEQUENCE
  // All resets from the unknown start, then each domain's reset alone while
  // the other two run.
  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    bus_rst_n = 1'b1;
    rng_rst_n = 1'b1;
    #(RUN_NS);

    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    #(RUN_NS);

    bus_rst_n = 1'b0;
    #(RESET_NS);
    bus_rst_n = 1'b1;
    #(RUN_NS);

    rng_rst_n = 1'b0;
    #(RESET_NS);
    rng_rst_n = 1'b1;
    #(RUN_NS);

    report("clk", "fft_ready, res_valid", core_unknown, core_checks, core_first);
    report("bus_clk", "bus_o_valid", bus_unknown, bus_checks, bus_first);
    report("rng_clk", "rng_o_valid", ring_unknown, ring_checks, ring_first);
    report("scan", "scan_out", scan_unknown, core_checks, -1.0);
    if (core_unknown + bus_unknown + ring_unknown + scan_unknown > 0)
      $error("control outputs unknown after reset");
    $finish;
  end

endmodule
