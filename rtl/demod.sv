module demod
  import demod_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        cp_main_valid,
  input  logic [19:0] cp_main_data,
  input  logic        cp_div_valid,
  input  logic [19:0] cp_div_data,

  input  logic        clk_xpol,
  input  logic        rst_xpol_n,
  input  logic        xp_main_valid,
  input  logic [19:0] xp_main_data,
  input  logic        xp_div_valid,
  input  logic [19:0] xp_div_data,

  input  logic        cfg_in_valid,
  input  logic [15:0] cfg_in_data,
  output logic        cfg_in_ready,
  output logic        cfg_out_valid,
  output logic [15:0] cfg_out_data,
  input  logic        cfg_out_ready,

  output logic [15:0] steer_word,
  output logic        soft_valid,
  output logic [23:0] soft_data,

  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        scan_mode
);

  // resets
  logic core_rst_n;
  logic xpol_rst_n;
  logic xpol_write_rst_n;
  logic xpol_running;
  logic xpol_active;

  demod_reset_sync u_reset_core (
    .clk         (clk_core),
    .async_rst_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_rst_n)
  );

  // Only a core reset clears the cross-polar write side, because the core keeps counting
  // its pointers through a cross-polar reset.
  demod_reset_sync u_reset_xpol_write (
    .clk         (clk_xpol),
    .async_rst_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_n       (xpol_write_rst_n)
  );

  // The cross-polar reset stops the cross-polar input registers through a synchronizer, so
  // that the pointers behind them never see it between clock edges. The reset synchronizer
  // in front holds it for two clk_xpol edges after the pin rises, so even a short pulse
  // stops the inputs for long enough that the core sees it too.
  demod_reset_sync u_reset_xpol (
    .clk         (clk_xpol),
    .async_rst_n (rst_xpol_n),
    .scan_mode   (scan_mode),
    .rst_n       (xpol_rst_n)
  );

  demod_sync #(.WIDTH(1)) u_sync_xpol_running (
    .clk      (clk_xpol),
    .rst_n    (xpol_write_rst_n),
    .async_in (xpol_rst_n),
    .sync_out (xpol_running)
  );

  // The core sees the cross-polar inputs stopped through a synchronizer as well. Its flops
  // have no reset, so the view holds across a core reset.
  demod_sync #(.WIDTH(1)) u_sync_xpol_reset (
    .clk      (clk_core),
    .rst_n    (1'b1),
    .async_in (xpol_running),
    .sync_out (xpol_active)
  );

  // frame sequencer to engine
  logic        line_shift;
  logic [19:0] line_older [BRANCHES];
  logic [19:0] line_newer [BRANCHES];
  logic [3:0]  line_present;

  // engine and back end
  logic        combined_valid;
  logic [11:0] combined_i;
  logic [11:0] combined_q;
  logic [3:0]  combined_present;
  logic        error_valid;
  logic [11:0] error_i;
  logic [11:0] error_q;
  logic [4:0]  error_shift;
  logic [3:0]  adapt_mask;
  logic        restore;
  logic [31:0] restore_value [TILES];
  logic        window_valid;
  logic [3:0]  window_slot;
  logic [31:0] window_value [TILES];

  // configuration
  logic [3:0]  branch_enable;
  logic [8:0]  delay [BRANCHES];
  logic signed [9:0] delay_negative [BRANCHES];
  logic [3:0]  delay_write;
  logic [7:0]  starve_periods;
  logic [3:0]  events_clear;
  logic [3:0]  run_mask;
  logic [3:0]  fill_mask;
  logic [15:0] symbol_count;
  logic [7:0]  drop_count [BRANCHES];
  logic [7:0]  starved_count [BRANCHES];
  logic [7:0]  overflow_count [BRANCHES];
  logic [2:0]  order;
  logic        adapt;
  logic [4:0]  mu;
  logic [4:0]  carrier_kp;
  logic [4:0]  carrier_ki;
  logic [4:0]  timing_tp;
  logic [4:0]  timing_ti;
  logic [15:0] lock_threshold;
  logic [9:0]  acq_level;
  logic [15:0] fade_threshold;
  logic [3:0]  average_shift;
  logic [3:0]  restore_age;
  logic [3:0]  centre_gain;
  logic [15:0] acquire_timeout;
  logic [15:0] hold_symbols;
  logic [15:0] save_interval;
  logic        restore_command;
  logic        carrier_freq_write;
  logic        timing_integ_write;
  logic [15:0] write_value;
  logic [1:0]  state;
  logic [15:0] error_level;
  logic [15:0] carrier_freq;
  logic [15:0] timing_integ;
  logic [3:0]  snapshot_newest;
  logic [4:0]  snapshot_valid;
  logic        tap_select_write;
  logic [1:0]  tap_branch;
  logic [3:0]  tap_index;
  logic        tap_load_write;
  logic [31:0] tap_load_value;
  logic [31:0] tap_captured;
  logic        tap_load_pending;

  demod_frontend u_frontend (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .xpol_active     (xpol_active),
    .clk_xpol        (clk_xpol),
    .xpol_write_rst_n (xpol_write_rst_n),
    .xpol_running    (xpol_running),
    .cp_main_valid   (cp_main_valid),
    .cp_main_data    (cp_main_data),
    .cp_div_valid    (cp_div_valid),
    .cp_div_data     (cp_div_data),
    .xp_main_valid   (xp_main_valid),
    .xp_main_data    (xp_main_data),
    .xp_div_valid    (xp_div_valid),
    .xp_div_data     (xp_div_data),
    .branch_enable   (branch_enable),
    .delay           (delay),
    .delay_negative  (delay_negative),
    .delay_write     (delay_write),
    .starve_periods  (starve_periods),
    .events_clear    (events_clear),
    .line_shift      (line_shift),
    .line_older      (line_older),
    .line_newer      (line_newer),
    .line_present    (line_present),
    .run_mask        (run_mask),
    .fill_mask       (fill_mask),
    .symbol_count    (symbol_count),
    .drop_count      (drop_count),
    .starved_count   (starved_count),
    .overflow_count  (overflow_count)
  );

  demod_engine u_engine (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .line_shift       (line_shift),
    .line_older       (line_older),
    .line_newer       (line_newer),
    .line_present     (line_present),
    .combined_valid   (combined_valid),
    .combined_i       (combined_i),
    .combined_q       (combined_q),
    .combined_present (combined_present),
    .error_valid      (error_valid),
    .error_i          (error_i),
    .error_q          (error_q),
    .error_shift      (error_shift),
    .adapt_mask       (adapt_mask),
    .restore          (restore),
    .restore_value    (restore_value),
    .window_valid     (window_valid),
    .window_slot      (window_slot),
    .window_value     (window_value),
    .tap_select_write (tap_select_write),
    .tap_branch       (tap_branch),
    .tap_index        (tap_index),
    .tap_load_write   (tap_load_write),
    .tap_load_value   (tap_load_value),
    .tap_captured     (tap_captured),
    .tap_load_pending (tap_load_pending)
  );

  demod_backend u_backend (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .combined_valid     (combined_valid),
    .combined_i         (combined_i),
    .combined_q         (combined_q),
    .combined_present   (combined_present),
    .error_valid        (error_valid),
    .error_i            (error_i),
    .error_q            (error_q),
    .error_shift        (error_shift),
    .adapt_mask         (adapt_mask),
    .restore            (restore),
    .restore_value      (restore_value),
    .window_valid       (window_valid),
    .window_slot        (window_slot),
    .window_value       (window_value),
    .order              (order),
    .adapt              (adapt),
    .mu                 (mu),
    .carrier_kp         (carrier_kp),
    .carrier_ki         (carrier_ki),
    .timing_tp          (timing_tp),
    .timing_ti          (timing_ti),
    .lock_threshold     (lock_threshold),
    .acq_level          (acq_level),
    .fade_threshold     (fade_threshold),
    .average_shift      (average_shift),
    .restore_age        (restore_age),
    .centre_gain        (centre_gain),
    .acquire_timeout    (acquire_timeout),
    .hold_symbols       (hold_symbols),
    .save_interval      (save_interval),
    .restore_command    (restore_command),
    .carrier_freq_write (carrier_freq_write),
    .timing_integ_write (timing_integ_write),
    .write_value        (write_value),
    .soft_valid         (soft_valid),
    .soft_data          (soft_data),
    .steer_word         (steer_word),
    .state              (state),
    .error_level        (error_level),
    .carrier_freq       (carrier_freq),
    .timing_integ       (timing_integ),
    .snapshot_newest    (snapshot_newest),
    .snapshot_valid     (snapshot_valid)
  );

  demod_config u_config (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .cfg_in_valid       (cfg_in_valid),
    .cfg_in_data        (cfg_in_data),
    .cfg_in_ready       (cfg_in_ready),
    .cfg_out_valid      (cfg_out_valid),
    .cfg_out_data       (cfg_out_data),
    .cfg_out_ready      (cfg_out_ready),
    .branch_enable      (branch_enable),
    .delay              (delay),
    .delay_negative     (delay_negative),
    .delay_write        (delay_write),
    .starve_periods     (starve_periods),
    .events_clear       (events_clear),
    .run_mask           (run_mask),
    .fill_mask          (fill_mask),
    .symbol_count       (symbol_count),
    .drop_count         (drop_count),
    .starved_count      (starved_count),
    .overflow_count     (overflow_count),
    .order              (order),
    .adapt              (adapt),
    .mu                 (mu),
    .carrier_kp         (carrier_kp),
    .carrier_ki         (carrier_ki),
    .timing_tp          (timing_tp),
    .timing_ti          (timing_ti),
    .lock_threshold     (lock_threshold),
    .acq_level          (acq_level),
    .fade_threshold     (fade_threshold),
    .average_shift      (average_shift),
    .restore_age        (restore_age),
    .centre_gain        (centre_gain),
    .acquire_timeout    (acquire_timeout),
    .hold_symbols       (hold_symbols),
    .save_interval      (save_interval),
    .restore_command    (restore_command),
    .carrier_freq_write (carrier_freq_write),
    .timing_integ_write (timing_integ_write),
    .write_value        (write_value),
    .state              (state),
    .error_level        (error_level),
    .carrier_freq       (carrier_freq),
    .timing_integ       (timing_integ),
    .snapshot_newest    (snapshot_newest),
    .snapshot_valid     (snapshot_valid),
    .tap_select_write   (tap_select_write),
    .tap_branch         (tap_branch),
    .tap_index          (tap_index),
    .tap_load_write     (tap_load_write),
    .tap_load_value     (tap_load_value),
    .tap_captured       (tap_captured),
    .tap_load_pending   (tap_load_pending)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
