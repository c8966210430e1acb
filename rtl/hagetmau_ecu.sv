module hagetmau_ecu
  import ecu_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // controller
  input  logic         rd_valid,
  input  logic         rd_last,
  input  logic [255:0] rd_data,
  input  logic [63:0]  rd_ecc,
  output logic         rd_credit,

  // aes
  input  logic         pad_valid,
  input  logic [5:0]   pad_key_id,
  input  logic [55:0]  pad_data,
  input  logic         key_valid,
  input  logic [5:0]   key_id,
  input  logic [511:0] key_data,
  output logic         key_ready,

  // decrypt
  output logic         line_valid,
  output logic         line_last,
  output logic [255:0] line_data,
  output logic         line_corrected,
  output logic         line_poison,

  // ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic core_run;
  logic ring_run;
  logic core_run_ring;
  logic ring_run_core;
  logic core_reset;
  logic ring_reset;
  logic core_reset_ring;
  logic ring_reset_core;
  logic test_enable;

  // ingress
  logic         hold_full;
  logic         alloc_valid;
  logic [5:0]   alloc_entry;
  logic         alloc_bist;
  logic         hold_low_write;
  logic         hold_high_write;
  logic [5:0]   hold_write_entry;
  logic         line_hi_read;
  logic         line_lo_read;
  logic [5:0]   line_read_key_id;
  logic         open_key_valid;
  logic [5:0]   open_key_id;
  logic         closed_key_valid;
  logic [5:0]   closed_key_id;
  logic         beat_valid;
  logic         beat_first;
  logic [255:0] beat_data;
  logic [5:0]   line_entry;
  logic [5:0]   line_key_id;
  logic [55:0]  line_tag_pad;
  logic         line_syndrome_zero;
  logic         line_bist;
  logic         line_framing;
  logic         line_missing_pad;
  logic         line_pending_key;
  logic         line_unloaded_key;
  logic         syndrome_write;
  logic [63:0]  syndrome;
  logic         ingress_idle;
  logic         ingress_unmarked;

  // keys
  logic [63:0]  keys_loaded;
  logic         key_pending;
  logic [5:0]   key_pending_id;
  logic         key_busy;
  logic         key_hi_ce;
  logic         key_hi_we;
  logic [5:0]   key_hi_addr;
  logic [255:0] key_hi_wdata;
  logic [255:0] key_hi_rdata;
  logic         key_lo_ce;
  logic         key_lo_we;
  logic [5:0]   key_lo_addr;
  logic [255:0] key_lo_wdata;
  logic [255:0] key_lo_rdata;

  // main mac
  logic         residual_write;
  logic [5:0]   residual_entry;
  logic [55:0]  residual;
  logic         verdict_valid;
  logic [5:0]   verdict_entry;
  logic         verdict_final;
  logic         verdict_poison;
  logic         verdict_trial;

  // syndrome store
  logic [5:0]       store_entry;
  logic [5:0]       store_residual_entry;
  logic [63:0]      store_syndrome;
  logic [55:0]      store_residual;
  logic [5:0]       store_key_entry;
  logic [5:0]       store_key_id;
  logic [63:0][5:0] entry_key_id;

  // trial bank and select
  logic             trial_hi_request;
  logic [5:0]       trial_hi_key_id;
  logic             trial_hi_grant;
  logic             trial_lo_request;
  logic [5:0]       trial_lo_key_id;
  logic [5:0]       trial_lo_entry;
  logic             trial_lo_grant;
  logic             trial_busy;
  logic             select_valid;
  logic [5:0]       select_entry;
  logic [5:0]       select_key_id;
  logic [63:0]      select_syndrome;
  logic [55:0]      select_residual;
  logic [7:0][55:0] select_hash;
  logic             result_valid;
  logic [5:0]       result_entry;
  logic             result_corrected;
  logic [2:0]       result_device;
  logic [63:0]      result_syndrome;

  // hold buffer
  logic         correction_pop;
  logic         hold_low_read;
  logic [5:0]   hold_low_entry;
  logic         hold_high_read;
  logic [5:0]   hold_high_entry;
  logic [255:0] hold_low_data;
  logic [255:0] hold_high_data;
  logic         release_clean;
  logic         release_corrected;
  logic         release_poisoned;
  logic         hold_empty;
  logic         core_quiet;

  // events
  logic [2:0]       event_valid;
  logic [2:0][18:0] event_data;

  // ring, log and bist
  logic [14:0]  bist_status;
  logic         bist_start;
  logic         log_read;
  logic         log_read_high;
  logic         log_read_done;
  logic         log_read_error;
  logic [31:0]  log_read_data;
  logic [8:0]   log_status;
  logic         log_clear;
  logic         log_ram_ce;
  logic         log_ram_we;
  logic [6:0]   log_ram_addr;
  logic [63:0]  log_ram_wdata;
  logic [63:0]  log_ram_rdata;
  logic         bist_running;
  logic         bist_finish;
  logic         bist_select;
  logic         bist_key_ce;
  logic         bist_key_we;
  logic [5:0]   bist_key_addr;
  logic         bist_key_compare;
  logic         bist_hold_wen;
  logic [5:0]   bist_hold_waddr;
  logic         bist_hold_ren;
  logic [5:0]   bist_hold_raddr;
  logic         bist_hold_compare;
  logic         bist_log_ce;
  logic         bist_log_we;
  logic [6:0]   bist_log_addr;
  logic         bist_log_compare;
  logic         bist_data;
  logic         bist_expect;
  logic [10:0]  bist_mismatch;

  // resets, each synchronized into both clocks
  ecu_sync u_core_reset_sync (
    .clk      (core_clk),
    .async_in (core_rst_n),
    .sync_out (core_run)
  );

  ecu_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .async_in (ring_rst_n),
    .sync_out (ring_run)
  );

  ecu_sync u_core_reset_ring_sync (
    .clk      (ring_clk),
    .async_in (core_rst_n),
    .sync_out (core_run_ring)
  );

  ecu_sync u_ring_reset_core_sync (
    .clk      (core_clk),
    .async_in (ring_rst_n),
    .sync_out (ring_run_core)
  );

  assign core_reset = !core_run;
  assign ring_reset = !ring_run;
  assign core_reset_ring = !core_run_ring;
  assign ring_reset_core = !ring_run_core;

  assign test_enable = scan_en || test_mode;

  // ingress and syndrome
  ecu_ingress u_ingress (
    .clk                (core_clk),
    .reset              (core_reset),
    .rd_valid           (rd_valid),
    .rd_last            (rd_last),
    .rd_data            (rd_data),
    .rd_ecc             (rd_ecc),
    .pad_valid          (pad_valid),
    .pad_key_id         (pad_key_id),
    .pad_data           (pad_data),
    .keys_loaded        (keys_loaded),
    .key_pending        (key_pending),
    .key_pending_id     (key_pending_id),
    .bist_running       (bist_running),
    .bist_finish        (bist_finish),
    .hold_full          (hold_full),
    .alloc_valid        (alloc_valid),
    .alloc_entry        (alloc_entry),
    .alloc_bist         (alloc_bist),
    .hold_low_write     (hold_low_write),
    .hold_high_write    (hold_high_write),
    .hold_write_entry   (hold_write_entry),
    .key_hi_read        (line_hi_read),
    .key_lo_read        (line_lo_read),
    .key_read_id        (line_read_key_id),
    .open_key_valid     (open_key_valid),
    .open_key_id        (open_key_id),
    .closed_key_valid   (closed_key_valid),
    .closed_key_id      (closed_key_id),
    .beat_valid         (beat_valid),
    .beat_first         (beat_first),
    .beat_data          (beat_data),
    .line_entry         (line_entry),
    .line_key_id        (line_key_id),
    .line_tag_pad       (line_tag_pad),
    .line_syndrome_zero (line_syndrome_zero),
    .line_bist          (line_bist),
    .line_framing       (line_framing),
    .line_missing_pad   (line_missing_pad),
    .line_pending_key   (line_pending_key),
    .line_unloaded_key  (line_unloaded_key),
    .syndrome_write     (syndrome_write),
    .syndrome           (syndrome),
    .event_valid        (event_valid[0]),
    .event_data         (event_data[0]),
    .idle               (ingress_idle),
    .unmarked           (ingress_unmarked)
  );

  // key store
  ecu_keys u_keys (
    .clk              (core_clk),
    .reset            (core_reset),
    .key_valid        (key_valid),
    .key_id           (key_id),
    .key_data         (key_data),
    .key_ready        (key_ready),
    .loaded           (keys_loaded),
    .pending          (key_pending),
    .pending_id       (key_pending_id),
    .busy             (key_busy),
    .line_hi_read     (line_hi_read),
    .line_lo_read     (line_lo_read),
    .line_key_id      (line_read_key_id),
    .open_key_valid   (open_key_valid),
    .open_key_id      (open_key_id),
    .closed_key_valid (closed_key_valid),
    .closed_key_id    (closed_key_id),
    .needed_set       (syndrome_write),
    .needed_set_entry (line_entry),
    .verdict_valid    (verdict_valid),
    .verdict_trial    (verdict_trial),
    .verdict_entry    (verdict_entry),
    .entry_key_id     (entry_key_id),
    .trial_hi_request (trial_hi_request),
    .trial_hi_key_id  (trial_hi_key_id),
    .trial_hi_grant   (trial_hi_grant),
    .trial_lo_request (trial_lo_request),
    .trial_lo_key_id  (trial_lo_key_id),
    .trial_lo_entry   (trial_lo_entry),
    .trial_lo_grant   (trial_lo_grant),
    .bist_running     (bist_running),
    .bist_accept      (bist_start && hold_empty),
    .bist_finish      (bist_finish),
    .hi_ce            (key_hi_ce),
    .hi_we            (key_hi_we),
    .hi_addr          (key_hi_addr),
    .hi_wdata         (key_hi_wdata),
    .lo_ce            (key_lo_ce),
    .lo_we            (key_lo_we),
    .lo_addr          (key_lo_addr),
    .lo_wdata         (key_lo_wdata)
  );

  ecu_sram_key u_key_hi (
    .clk           (core_clk),
    .ce            (key_hi_ce),
    .we            (key_hi_we),
    .addr          (key_hi_addr),
    .wdata         (key_hi_wdata),
    .rdata         (key_hi_rdata),
    .bist_select   (bist_select),
    .bist_ce       (bist_key_ce),
    .bist_we       (bist_key_we),
    .bist_addr     (bist_key_addr),
    .bist_data     (bist_data),
    .bist_compare  (bist_key_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[MACRO_KEY_HI])
  );

  ecu_sram_key u_key_lo (
    .clk           (core_clk),
    .ce            (key_lo_ce),
    .we            (key_lo_we),
    .addr          (key_lo_addr),
    .wdata         (key_lo_wdata),
    .rdata         (key_lo_rdata),
    .bist_select   (bist_select),
    .bist_ce       (bist_key_ce),
    .bist_we       (bist_key_we),
    .bist_addr     (bist_key_addr),
    .bist_data     (bist_data),
    .bist_compare  (bist_key_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[MACRO_KEY_LO])
  );

  // main mac pipeline
  ecu_mac u_mac (
    .clk                (core_clk),
    .reset              (core_reset),
    .beat_valid         (beat_valid),
    .beat_first         (beat_first),
    .beat_data          (beat_data),
    .line_entry         (line_entry),
    .line_key_id        (line_key_id),
    .line_tag_pad       (line_tag_pad),
    .line_syndrome_zero (line_syndrome_zero),
    .line_bist          (line_bist),
    .line_framing       (line_framing),
    .line_missing_pad   (line_missing_pad),
    .line_pending_key   (line_pending_key),
    .line_unloaded_key  (line_unloaded_key),
    .key_hi_data        (key_hi_rdata),
    .key_lo_data        (key_lo_rdata),
    .residual_write     (residual_write),
    .residual_entry     (residual_entry),
    .residual           (residual),
    .verdict_valid      (verdict_valid),
    .verdict_entry      (verdict_entry),
    .verdict_final      (verdict_final),
    .verdict_poison     (verdict_poison),
    .verdict_trial      (verdict_trial),
    .event_valid        (event_valid[1]),
    .event_data         (event_data[1])
  );

  // syndrome store
  ecu_syndrome_store u_store (
    .clk                 (core_clk),
    .test_enable         (test_enable),
    .syndrome_write      (syndrome_write),
    .syndrome_entry      (line_entry),
    .syndrome            (syndrome),
    .key_id              (line_key_id),
    .residual_write      (residual_write),
    .residual_entry      (residual_entry),
    .residual            (residual),
    .read_entry          (store_entry),
    .read_syndrome       (store_syndrome),
    .residual_read_entry (store_residual_entry),
    .read_residual       (store_residual),
    .key_read_entry      (store_key_entry),
    .read_key_id         (store_key_id),
    .entry_key_id        (entry_key_id)
  );

  // trial bank
  ecu_trial #(
    .ENGINES (ENGINES)
  ) u_trial (
    .clk                  (core_clk),
    .reset                (core_reset),
    .verdict_valid        (verdict_valid),
    .verdict_trial        (verdict_trial),
    .verdict_entry        (verdict_entry),
    .store_entry          (store_entry),
    .store_syndrome       (store_syndrome),
    .store_residual_entry (store_residual_entry),
    .store_residual       (store_residual),
    .key_entry            (store_key_entry),
    .entry_key_id         (store_key_id),
    .hi_request           (trial_hi_request),
    .hi_key_id            (trial_hi_key_id),
    .hi_grant             (trial_hi_grant),
    .lo_request           (trial_lo_request),
    .lo_key_id            (trial_lo_key_id),
    .lo_entry             (trial_lo_entry),
    .lo_grant             (trial_lo_grant),
    .hi_data              (key_hi_rdata),
    .lo_data              (key_lo_rdata),
    .result_valid         (result_valid),
    .result_corrected     (result_corrected),
    .correction_pop       (correction_pop),
    .select_valid         (select_valid),
    .select_entry         (select_entry),
    .select_key_id        (select_key_id),
    .select_syndrome      (select_syndrome),
    .select_residual      (select_residual),
    .select_hash          (select_hash),
    .busy                 (trial_busy)
  );

  // candidate select
  ecu_select u_select (
    .clk              (core_clk),
    .reset            (core_reset),
    .valid            (select_valid),
    .entry            (select_entry),
    .key_id           (select_key_id),
    .syndrome         (select_syndrome),
    .residual         (select_residual),
    .hash             (select_hash),
    .result_valid     (result_valid),
    .result_entry     (result_entry),
    .result_corrected (result_corrected),
    .result_device    (result_device),
    .result_syndrome  (result_syndrome),
    .event_valid      (event_valid[2]),
    .event_data       (event_data[2])
  );

  // hold buffer, output and credits
  ecu_hold u_hold (
    .clk               (core_clk),
    .reset             (core_reset),
    .alloc_valid       (alloc_valid),
    .alloc_entry       (alloc_entry),
    .alloc_bist        (alloc_bist),
    .full              (hold_full),
    .verdict_valid     (verdict_valid),
    .verdict_entry     (verdict_entry),
    .verdict_final     (verdict_final),
    .verdict_poison    (verdict_poison),
    .result_valid      (result_valid),
    .result_entry      (result_entry),
    .result_corrected  (result_corrected),
    .result_device     (result_device),
    .result_syndrome   (result_syndrome),
    .correction_pop    (correction_pop),
    .low_read          (hold_low_read),
    .low_entry         (hold_low_entry),
    .high_read         (hold_high_read),
    .high_entry        (hold_high_entry),
    .low_data          (hold_low_data),
    .high_data         (hold_high_data),
    .line_valid        (line_valid),
    .line_last         (line_last),
    .line_data         (line_data),
    .line_corrected    (line_corrected),
    .line_poison       (line_poison),
    .rd_credit         (rd_credit),
    .release_clean     (release_clean),
    .release_corrected (release_corrected),
    .release_poisoned  (release_poisoned),
    .ingress_idle      (ingress_idle),
    .ingress_unmarked  (ingress_unmarked),
    .trial_busy        (trial_busy),
    .key_busy          (key_busy),
    .hold_empty        (hold_empty),
    .core_quiet        (core_quiet)
  );

  // hold regfiles, words 0 to 3 with beat 0 and 4 to 7 with beat 1
  ecu_sram_hold u_hold_0 (
    .clk           (core_clk),
    .wen           (hold_low_write),
    .waddr         (hold_write_entry),
    .wdata         (beat_data[63:0]),
    .ren           (hold_low_read),
    .raddr         (hold_low_entry),
    .rdata         (hold_low_data[63:0]),
    .bist_select   (bist_select),
    .bist_wen      (bist_hold_wen),
    .bist_waddr    (bist_hold_waddr),
    .bist_ren      (bist_hold_ren),
    .bist_raddr    (bist_hold_raddr),
    .bist_data     (bist_data),
    .bist_compare  (bist_hold_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[MACRO_HOLD_0 + 0])
  );

  ecu_sram_hold u_hold_1 (
    .clk           (core_clk),
    .wen           (hold_low_write),
    .waddr         (hold_write_entry),
    .wdata         (beat_data[127:64]),
    .ren           (hold_low_read),
    .raddr         (hold_low_entry),
    .rdata         (hold_low_data[127:64]),
    .bist_select   (bist_select),
    .bist_wen      (bist_hold_wen),
    .bist_waddr    (bist_hold_waddr),
    .bist_ren      (bist_hold_ren),
    .bist_raddr    (bist_hold_raddr),
    .bist_data     (bist_data),
    .bist_compare  (bist_hold_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[MACRO_HOLD_0 + 1])
  );

  ecu_sram_hold u_hold_2 (
    .clk           (core_clk),
    .wen           (hold_low_write),
    .waddr         (hold_write_entry),
    .wdata         (beat_data[191:128]),
    .ren           (hold_low_read),
    .raddr         (hold_low_entry),
    .rdata         (hold_low_data[191:128]),
    .bist_select   (bist_select),
    .bist_wen      (bist_hold_wen),
    .bist_waddr    (bist_hold_waddr),
    .bist_ren      (bist_hold_ren),
    .bist_raddr    (bist_hold_raddr),
    .bist_data     (bist_data),
    .bist_compare  (bist_hold_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[MACRO_HOLD_0 + 2])
  );

  ecu_sram_hold u_hold_3 (
    .clk           (core_clk),
    .wen           (hold_low_write),
    .waddr         (hold_write_entry),
    .wdata         (beat_data[255:192]),
    .ren           (hold_low_read),
    .raddr         (hold_low_entry),
    .rdata         (hold_low_data[255:192]),
    .bist_select   (bist_select),
    .bist_wen      (bist_hold_wen),
    .bist_waddr    (bist_hold_waddr),
    .bist_ren      (bist_hold_ren),
    .bist_raddr    (bist_hold_raddr),
    .bist_data     (bist_data),
    .bist_compare  (bist_hold_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[MACRO_HOLD_0 + 3])
  );

  ecu_sram_hold u_hold_4 (
    .clk           (core_clk),
    .wen           (hold_high_write),
    .waddr         (hold_write_entry),
    .wdata         (beat_data[63:0]),
    .ren           (hold_high_read),
    .raddr         (hold_high_entry),
    .rdata         (hold_high_data[63:0]),
    .bist_select   (bist_select),
    .bist_wen      (bist_hold_wen),
    .bist_waddr    (bist_hold_waddr),
    .bist_ren      (bist_hold_ren),
    .bist_raddr    (bist_hold_raddr),
    .bist_data     (bist_data),
    .bist_compare  (bist_hold_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[MACRO_HOLD_0 + 4])
  );

  ecu_sram_hold u_hold_5 (
    .clk           (core_clk),
    .wen           (hold_high_write),
    .waddr         (hold_write_entry),
    .wdata         (beat_data[127:64]),
    .ren           (hold_high_read),
    .raddr         (hold_high_entry),
    .rdata         (hold_high_data[127:64]),
    .bist_select   (bist_select),
    .bist_wen      (bist_hold_wen),
    .bist_waddr    (bist_hold_waddr),
    .bist_ren      (bist_hold_ren),
    .bist_raddr    (bist_hold_raddr),
    .bist_data     (bist_data),
    .bist_compare  (bist_hold_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[MACRO_HOLD_0 + 5])
  );

  ecu_sram_hold u_hold_6 (
    .clk           (core_clk),
    .wen           (hold_high_write),
    .waddr         (hold_write_entry),
    .wdata         (beat_data[191:128]),
    .ren           (hold_high_read),
    .raddr         (hold_high_entry),
    .rdata         (hold_high_data[191:128]),
    .bist_select   (bist_select),
    .bist_wen      (bist_hold_wen),
    .bist_waddr    (bist_hold_waddr),
    .bist_ren      (bist_hold_ren),
    .bist_raddr    (bist_hold_raddr),
    .bist_data     (bist_data),
    .bist_compare  (bist_hold_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[MACRO_HOLD_0 + 6])
  );

  ecu_sram_hold u_hold_7 (
    .clk           (core_clk),
    .wen           (hold_high_write),
    .waddr         (hold_write_entry),
    .wdata         (beat_data[255:192]),
    .ren           (hold_high_read),
    .raddr         (hold_high_entry),
    .rdata         (hold_high_data[255:192]),
    .bist_select   (bist_select),
    .bist_wen      (bist_hold_wen),
    .bist_waddr    (bist_hold_waddr),
    .bist_ren      (bist_hold_ren),
    .bist_raddr    (bist_hold_raddr),
    .bist_data     (bist_data),
    .bist_compare  (bist_hold_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[MACRO_HOLD_0 + 7])
  );

  // register ring
  ecu_ring u_ring (
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset),
    .core_reset_ring   (core_reset_ring),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .ring_reset_core   (ring_reset_core),
    .keys_loaded       (keys_loaded),
    .release_clean     (release_clean),
    .release_corrected (release_corrected),
    .release_poisoned  (release_poisoned),
    .bist_status       (bist_status),
    .bist_start        (bist_start),
    .log_read          (log_read),
    .log_read_high     (log_read_high),
    .log_read_done     (log_read_done),
    .log_read_error    (log_read_error),
    .log_read_data     (log_read_data),
    .log_status        (log_status),
    .log_clear         (log_clear)
  );

  // error log
  ecu_log u_event_log (
    .clk          (core_clk),
    .reset        (core_reset),
    .event_valid  (event_valid),
    .event_data   (event_data),
    .read         (log_read),
    .read_high    (log_read_high),
    .read_done    (log_read_done),
    .read_error   (log_read_error),
    .read_data    (log_read_data),
    .status       (log_status),
    .clear        (log_clear),
    .bist_running (bist_running),
    .bist_finish  (bist_finish),
    .ram_ce       (log_ram_ce),
    .ram_we       (log_ram_we),
    .ram_addr     (log_ram_addr),
    .ram_wdata    (log_ram_wdata),
    .ram_rdata    (log_ram_rdata)
  );

  ecu_sram_log u_log (
    .clk           (core_clk),
    .ce            (log_ram_ce),
    .we            (log_ram_we),
    .addr          (log_ram_addr),
    .wdata         (log_ram_wdata),
    .rdata         (log_ram_rdata),
    .bist_select   (bist_select),
    .bist_ce       (bist_log_ce),
    .bist_we       (bist_log_we),
    .bist_addr     (bist_log_addr),
    .bist_data     (bist_data),
    .bist_compare  (bist_log_compare),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[MACRO_LOG])
  );

  // memory bist
  ecu_bist u_bist (
    .clk          (core_clk),
    .reset        (core_reset),
    .start        (bist_start),
    .hold_empty   (hold_empty),
    .core_quiet   (core_quiet),
    .running      (bist_running),
    .finish       (bist_finish),
    .status       (bist_status),
    .select       (bist_select),
    .key_ce       (bist_key_ce),
    .key_we       (bist_key_we),
    .key_addr     (bist_key_addr),
    .key_compare  (bist_key_compare),
    .hold_wen     (bist_hold_wen),
    .hold_waddr   (bist_hold_waddr),
    .hold_ren     (bist_hold_ren),
    .hold_raddr   (bist_hold_raddr),
    .hold_compare (bist_hold_compare),
    .log_ce       (bist_log_ce),
    .log_we       (bist_log_we),
    .log_addr     (bist_log_addr),
    .log_compare  (bist_log_compare),
    .data         (bist_data),
    .expected     (bist_expect),
    .mismatch     (bist_mismatch)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
