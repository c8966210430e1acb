`timescale 1ns/1ps

module scan_shift_tb;
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;
  logic [30:0] pattern [16];
  int          core_cycles;
  int          ring_cycles;
  int          core_window;
  int          ring_window;
  int          window;
  bit          core_done = 1'b0;
  bit          ring_done = 1'b0;
  string       trace_name;
  int          trace;

  hagetmau_ecu dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .ring_clk   (ring_clk),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // The ring clock runs at 13 ns against the 10 ns shift period, with edges
  // that never meet a core edge, so a flop on the wrong clock shows as a wrong length.
  always #5.0 core_clk = ~core_clk;

  initial begin
    #1.2;
    forever #6.5 ring_clk = ~ring_clk;
  end

  `include "scan_shift_flops.svh"

  function automatic logic [30:0] step(logic [30:0] value);
    return {value[29:0], value[30] ^ value[27]};
  endfunction

  initial begin
    if (!$value$plusargs("core_cycles=%d", core_cycles) || !$value$plusargs("ring_cycles=%d", ring_cycles) ||
        !$value$plusargs("trace=%s", trace_name) || !$value$plusargs("core_window=%d", core_window) ||
        !$value$plusargs("ring_window=%d", ring_window) || !$value$plusargs("window=%d", window))
      $fatal(1, "need +core_cycles, +ring_cycles, +trace, +core_window, +ring_window and +window");
    trace = $fopen(trace_name, "w");
    if (trace == 0)
      $fatal(1, "cannot write %s", trace_name);

    for (int chain = 0; chain < 16; chain++) begin
      pattern[chain] = 31'h2545f491 + 31'h01d3a7c5 * chain;
      scan_in[chain] = pattern[chain][30];
    end
  end

  // sample at the falling edge what the rising edge produced, then apply the next bit
  initial begin
    #0.1;
    for (int cycle = 0; cycle < core_cycles; cycle++) begin
      @(negedge core_clk);
      $fdisplay(trace, "core %0d %b %b", cycle, scan_in, scan_out);
      if (cycle >= core_window && cycle < core_window + window)
        dump_core_flops(cycle);
      for (int chain = 0; chain < 15; chain++) begin
        pattern[chain] = step(pattern[chain]);
        scan_in[chain] = pattern[chain][30];
      end
    end
    core_done = 1'b1;
  end

  initial begin
    #0.1;
    for (int cycle = 0; cycle < ring_cycles; cycle++) begin
      @(negedge ring_clk);
      $fdisplay(trace, "ring %0d %b %b", cycle, scan_in, scan_out);
      if (cycle >= ring_window && cycle < ring_window + window)
        dump_ring_flops(cycle);
      pattern[15] = step(pattern[15]);
      scan_in[15] = pattern[15][30];
    end
    ring_done = 1'b1;
  end

  initial begin
    wait (core_done && ring_done);
    $fclose(trace);
    $display("done core %0d ring %0d", core_cycles, ring_cycles);
    $finish;
  end
endmodule
