`timescale 1ns/1ps

module reset_x_tb;
  localparam int CORE_OUTPUTS = 7;
  localparam int RING_OUTPUTS = 1;

  logic          core_clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          core_rst_n = 1'b1;
  logic          ring_rst_n = 1'b1;
  wire           rd_credit;
  wire           key_ready;
  wire           line_valid;
  wire           line_last;
  wire   [255:0] line_data;
  wire           line_corrected;
  wire           line_poison;
  wire           ring_out_valid;
  wire   [47:0]  ring_out_data;
  wire   [15:0]  scan_out;
  real           reset_start = 20.25;
  real           reset_length = 50.0;
  real           run_length = 300.0;
  real           release_time;
  real           last_unknown [CORE_OUTPUTS + RING_OUTPUTS];
  int            unknown_samples [CORE_OUTPUTS + RING_OUTPUTS];
  int            samples [CORE_OUTPUTS + RING_OUTPUTS];
  bit            checking = 1'b0;
  int            credits = 0;

  // idle inputs with every valid low and the data unknown, so that a leak shows
  hagetmau_ecu dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rd_valid       (1'b0),
    .rd_last        (1'bx),
    .rd_data        ({256{1'bx}}),
    .rd_ecc         ({64{1'bx}}),
    .rd_credit      (rd_credit),
    .pad_valid      (1'b0),
    .pad_key_id     ({6{1'bx}}),
    .pad_data       ({56{1'bx}}),
    .key_valid      (1'b0),
    .key_id         ({6{1'bx}}),
    .key_data       ({512{1'bx}}),
    .key_ready      (key_ready),
    .line_valid     (line_valid),
    .line_last      (line_last),
    .line_data      (line_data),
    .line_corrected (line_corrected),
    .line_poison    (line_poison),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   ({48{1'bx}}),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ({16{1'bx}}),
    .scan_out       (scan_out)
  );

  // 1 GHz and 100 MHz, with the ring edges off the core grid
  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  function automatic string output_name(int index);
    case (index)
      0: return "rd_credit";
      1: return "key_ready";
      2: return "line_valid";
      3: return "line_last";
      4: return "line_corrected";
      5: return "line_poison";
      6: return "line_data";
      default: return "ring_out_valid";
    endcase
  endfunction

  function automatic bit unknown(int index);
    case (index)
      0: return $isunknown(rd_credit);
      1: return $isunknown(key_ready);
      2: return $isunknown(line_valid);
      3: return $isunknown(line_last);
      4: return $isunknown(line_corrected);
      5: return $isunknown(line_poison);
      6: return $isunknown(line_data);
      default: return $isunknown(ring_out_valid);
    endcase
  endfunction

  // sample in the middle of each cycle of the output's own clock
  task automatic sample(int first, int last);
    for (int index = first; index < last; index++) begin
      if (unknown(index)) begin
        last_unknown[index] = $realtime;
        if (checking)
          unknown_samples[index]++;
      end
      if (checking)
        samples[index]++;
    end
  endtask

  always @(negedge core_clk) begin
    sample(0, CORE_OUTPUTS);
    if (checking && rd_credit === 1'b1)
      credits++;
  end

  always @(negedge ring_clk)
    sample(CORE_OUTPUTS, CORE_OUTPUTS + RING_OUTPUTS);

  initial begin
    void'($value$plusargs("reset_start=%f", reset_start));
    void'($value$plusargs("reset_length=%f", reset_length));
    void'($value$plusargs("run_length=%f", run_length));
    for (int index = 0; index < CORE_OUTPUTS + RING_OUTPUTS; index++) begin
      last_unknown[index] = -1.0;
      unknown_samples[index] = 0;
      samples[index] = 0;
    end

    #(reset_start);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(reset_length);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    release_time = $realtime;
    checking = 1'b1;
    #(run_length);
    checking = 1'b0;

    $display("reset asserted %0.2f ns to %0.2f ns, checked to %0.2f ns", reset_start, release_time, $realtime);
    for (int index = 0; index < CORE_OUTPUTS + RING_OUTPUTS; index++)
      $display("output %s %s samples %0d unknown %0d last_unknown_ns %0.2f", output_name(index),
               index < CORE_OUTPUTS ? "core_clk" : "ring_clk", samples[index], unknown_samples[index],
               last_unknown[index]);
    $display("after reset rd_credit high %0d cycles, key_ready %b", credits, key_ready);
    $display("unchecked ring_out_data unknown_bits %0d", count_unknown(ring_out_data));
    $display("unchecked scan_out unknown_bits %0d", count_unknown(scan_out));
    $display("done");
    $finish;
  end

  function automatic int count_unknown(logic [255:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 256; bit_index++)
      if ($isunknown(value[bit_index]))
        count++;
    return count;
  endfunction
endmodule
