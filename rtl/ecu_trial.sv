module ecu_trial
  import ecu_pkg::*;
#(
  parameter int ENGINES = 8
) (
  input  logic             clk,
  input  logic             reset,

  // lines that need trials, in hold-buffer order
  input  logic             verdict_valid,
  input  logic             verdict_trial,
  input  logic [5:0]       verdict_entry,

  // syndrome store
  output logic [5:0]       store_entry,
  input  logic [63:0]      store_syndrome,
  output logic [5:0]       store_residual_entry,
  input  logic [55:0]      store_residual,
  output logic [5:0]       key_entry,
  input  logic [5:0]       entry_key_id,

  // key reads
  output logic             hi_request,
  output logic [5:0]       hi_key_id,
  input  logic             hi_grant,
  output logic             lo_request,
  output logic [5:0]       lo_key_id,
  output logic [5:0]       lo_entry,
  input  logic             lo_grant,
  input  logic [255:0]     hi_data,
  input  logic [255:0]     lo_data,

  // correction slots
  input  logic             result_valid,
  input  logic             result_corrected,
  input  logic             correction_pop,

  // candidate select
  output logic             select_valid,
  output logic [5:0]       select_entry,
  output logic [5:0]       select_key_id,
  output logic [63:0]      select_syndrome,
  output logic [55:0]      select_residual,
  output logic [7:0][55:0] select_hash,

  output logic             busy
);
  localparam int PASSES = 8 / ENGINES;
  localparam int LENGTH = 8 * PASSES;

  // powers: 0 not read, 1 read data arriving, 2 in the power register
  localparam logic [1:0] POWER_NONE = 2'd0;
  localparam logic [1:0] POWER_ARRIVING = 2'd1;
  localparam logic [1:0] POWER_HELD = 2'd2;

  logic [63:0][5:0] queue;
  logic [5:0]       queue_write;
  logic [5:0]       queue_read;
  logic [6:0]       queue_count;
  logic             push;
  logic             load_next;

  logic             next_valid;
  logic [5:0]       next_entry;
  logic [5:0]       next_key;
  logic [1:0]       next_hi;
  logic [1:0]       next_lo;

  logic             current_active;
  logic [5:0]       current_entry;
  logic [5:0]       current_key;
  logic [1:0]       current_lo;
  logic [3:0]       count;
  logic [2:0]       word;
  logic             pass;
  logic [63:0]      current_syndrome;
  logic             step;
  logic             finish;
  logic             start;
  logic             lo_for_current;
  logic             lo_for_next;

  logic             hi_arriving;
  logic             lo_arriving;
  logic [255:0]     power_hi;
  logic [255:0]     power_lo;
  logic [63:0]      power;

  logic             pass_done;
  logic             pass_done_index;
  logic             finish_valid;
  logic [5:0]       finish_entry;
  logic [5:0]       finish_key;
  logic [2:0]       reserved;

  logic [ENGINES-1:0][PASSES-1:0][55:0] engine_hash;

  // queue of entries
  assign push = verdict_valid && verdict_trial;
  assign load_next = (!next_valid || start) && queue_count != '0;

  always_ff @(posedge clk) begin
    if (push)
      queue[queue_write] <= verdict_entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (push)
        queue_write <= queue_write + 6'd1;
      if (load_next)
        queue_read <= queue_read + 6'd1;
      queue_count <= queue_count + 7'(push) - 7'(load_next);
    end
  end

  assign key_entry = queue[queue_read];

  // next line, whose powers are read during the current one
  always_ff @(posedge clk) begin
    if (reset)
      next_valid <= 1'b0;
    else if (load_next)
      next_valid <= 1'b1;
    else if (start)
      next_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load_next) begin
      next_entry <= key_entry;
      next_key <= entry_key_id;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || load_next)
      next_hi <= POWER_NONE;
    else if (hi_grant)
      next_hi <= POWER_ARRIVING;
    else if (next_hi == POWER_ARRIVING)
      next_hi <= POWER_HELD;
  end

  always_ff @(posedge clk) begin
    if (reset || load_next)
      next_lo <= POWER_NONE;
    else if (lo_grant && lo_for_next)
      next_lo <= POWER_ARRIVING;
    else if (next_lo == POWER_ARRIVING)
      next_lo <= POWER_HELD;
  end

  // current line, one word per cycle
  assign word = count[2:0];
  assign pass = PASSES > 1 && count[3];
  assign step = current_active && (!word[2] || current_lo == POWER_HELD);
  assign finish = step && count == 4'(LENGTH - 1);
  assign start = next_valid && next_hi != POWER_NONE && !finish_valid && reserved < 3'(CORRECTIONS) && (!current_active || finish);

  always_ff @(posedge clk) begin
    if (reset)
      current_active <= 1'b0;
    else if (start)
      current_active <= 1'b1;
    else if (finish)
      current_active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start)
      count <= '0;
    else if (step)
      count <= count + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current_entry <= next_entry;
      current_key <= next_key;
      current_syndrome <= store_syndrome;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      current_lo <= POWER_NONE;
    else if (start)
      current_lo <= (lo_grant && lo_for_next) || next_lo == POWER_ARRIVING ? POWER_ARRIVING : next_lo;
    else if (lo_grant && lo_for_current)
      current_lo <= POWER_ARRIVING;
    else if (current_lo == POWER_ARRIVING)
      current_lo <= POWER_HELD;
  end

  // power reads, the high half first
  // each half of the power register is overwritten only after the current line's last use of it
  assign hi_request = next_valid && next_hi == POWER_NONE && (!current_active || count >= 4'(LENGTH - 5));
  assign hi_key_id = next_key;

  assign lo_for_current = current_active && current_lo == POWER_NONE;
  assign lo_for_next = !lo_for_current && next_valid && next_hi != POWER_NONE && next_lo == POWER_NONE && (!current_active || finish);
  assign lo_request = lo_for_current || lo_for_next;
  assign lo_key_id = lo_for_current ? current_key : next_key;
  assign lo_entry = lo_for_current ? current_entry : next_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      hi_arriving <= 1'b0;
      lo_arriving <= 1'b0;
    end else begin
      hi_arriving <= hi_grant;
      lo_arriving <= lo_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (hi_arriving)
      power_hi <= hi_data;
    if (lo_arriving)
      power_lo <= lo_data;
  end

  // word w takes H^(8-w)
  assign power = word[2] ? power_lo[64*(3 - int'(word[1:0])) +: 64] : power_hi[64*(3 - int'(word[1:0])) +: 64];

  // engines
  always_ff @(posedge clk) begin
    if (reset)
      pass_done <= 1'b0;
    else
      pass_done <= step && word == 3'd7;
  end

  always_ff @(posedge clk)
    pass_done_index <= pass;

  for (genvar j = 0; j < ENGINES; j++) begin : gen_engine
    ecu_trial_engine #(
      .ENGINES (ENGINES),
      .INDEX   (j)
    ) u_engine (
      .clk             (clk),
      .step            (step),
      .first_word      (word == 3'd0),
      .pass            (pass),
      .low_nibble      (current_syndrome[8*word +: 4]),
      .high_nibble     (current_syndrome[8*word + 4 +: 4]),
      .power           (power),
      .pass_done       (pass_done),
      .pass_done_index (pass_done_index),
      .hash            (engine_hash[j])
    );
  end

  for (genvar d = 0; d < 8; d++) begin : gen_device
    assign select_hash[d] = engine_hash[d % ENGINES][d / ENGINES];
  end

  // the finished line reads its residual back for the select
  always_ff @(posedge clk) begin
    if (reset) begin
      finish_valid <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      finish_valid <= finish;
      select_valid <= finish_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      finish_entry <= current_entry;
      finish_key <= current_key;
    end
  end

  // The syndrome store has one read address for each of its reads, so that
  // no late control selects the address of a 64-row read across the die.
  // The start reads the next line's syndrome, the select reads the finished
  // line's residual, and the select's syndrome is the one that the line
  // started with, which its entry keeps until the line leaves.
  assign store_entry = next_entry;
  assign store_residual_entry = finish_entry;

  always_ff @(posedge clk) begin
    if (finish)
      select_syndrome <= current_syndrome;
  end

  always_ff @(posedge clk) begin
    if (finish_valid) begin
      select_entry <= finish_entry;
      select_key_id <= finish_key;
      select_residual <= store_residual;
    end
  end

  // a line holds a correction slot from its start until it leaves or fails
  always_ff @(posedge clk) begin
    if (reset)
      reserved <= '0;
    else
      reserved <= reserved + 3'(start) - 3'(result_valid && !result_corrected) - 3'(correction_pop);
  end

  assign busy = current_active || next_valid || queue_count != '0 || finish_valid || select_valid;
endmodule
