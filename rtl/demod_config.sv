module demod_config
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_in_valid,
  input  logic [15:0] cfg_in_data,
  output logic        cfg_in_ready,
  output logic        cfg_out_valid,
  output logic [15:0] cfg_out_data,
  input  logic        cfg_out_ready,

  // frame sequencer
  output logic [3:0]  branch_enable,
  output logic [8:0]  delay [BRANCHES],
  output logic signed [9:0] delay_negative [BRANCHES],
  output logic [3:0]  delay_write,
  output logic [7:0]  starve_periods,
  output logic [3:0]  events_clear,
  input  logic [3:0]  run_mask,
  input  logic [3:0]  fill_mask,
  input  logic [15:0] symbol_count,
  input  logic [7:0]  drop_count [BRANCHES],
  input  logic [7:0]  starved_count [BRANCHES],
  input  logic [7:0]  overflow_count [BRANCHES],

  // back end
  output logic [2:0]  order,
  output logic        adapt,
  output logic [4:0]  mu,
  output logic [4:0]  carrier_kp,
  output logic [4:0]  carrier_ki,
  output logic [4:0]  timing_tp,
  output logic [4:0]  timing_ti,
  output logic [15:0] lock_threshold,
  output logic [9:0]  acq_level,
  output logic [15:0] fade_threshold,
  output logic [3:0]  average_shift,
  output logic [3:0]  restore_age,
  output logic [3:0]  centre_gain,
  output logic [15:0] acquire_timeout,
  output logic [15:0] hold_symbols,
  output logic [15:0] save_interval,
  output logic        restore_command,
  output logic        carrier_freq_write,
  output logic        timing_integ_write,
  output logic [15:0] write_value,
  input  logic [1:0]  state,
  input  logic [15:0] error_level,
  input  logic [15:0] carrier_freq,
  input  logic [15:0] timing_integ,
  input  logic [3:0]  snapshot_newest,
  input  logic [4:0]  snapshot_valid,

  // engine tap access
  output logic        tap_select_write,
  output logic [1:0]  tap_branch,
  output logic [3:0]  tap_index,
  output logic        tap_load_write,
  output logic [31:0] tap_load_value,
  input  logic [31:0] tap_captured,
  input  logic        tap_load_pending
);

  logic        write_strobe;
  logic [7:0]  write_address;
  logic [15:0] write_data;
  logic [7:0]  read_address;
  logic [15:0] read_value;
  logic        read_needs_escape;

  demod_cfg_port u_port (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_ready (cfg_out_ready),
    .write_strobe  (write_strobe),
    .write_address (write_address),
    .write_data    (write_data),
    .read_address  (read_address),
    .read_value    (read_value),
    .read_needs_escape (read_needs_escape)
  );

  demod_registers u_registers (
    .clk                (clk),
    .rst_n              (rst_n),
    .write_strobe       (write_strobe),
    .write_address      (write_address),
    .write_data         (write_data),
    .read_address       (read_address),
    .read_value         (read_value),
    .read_needs_escape  (read_needs_escape),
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

endmodule
