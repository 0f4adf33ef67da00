module demod_frontend
  import demod_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        xpol_active,
  input  logic        clk_xpol,
  input  logic        xpol_write_rst_n,
  input  logic        xpol_running,

  input  logic        cp_main_valid,
  input  logic [19:0] cp_main_data,
  input  logic        cp_div_valid,
  input  logic [19:0] cp_div_data,
  input  logic        xp_main_valid,
  input  logic [19:0] xp_main_data,
  input  logic        xp_div_valid,
  input  logic [19:0] xp_div_data,

  // configuration
  input  logic [3:0]  branch_enable,
  input  logic [8:0]  delay [BRANCHES],
  input  logic signed [9:0] delay_negative [BRANCHES],
  input  logic [3:0]  delay_write,
  input  logic [7:0]  starve_periods,
  input  logic [3:0]  events_clear,

  // line shift to the engine, in cycle F + 5
  output logic        line_shift,
  output logic [19:0] line_older [BRANCHES],
  output logic [19:0] line_newer [BRANCHES],
  output logic [3:0]  line_present,

  // status
  output logic [3:0]  run_mask,
  output logic [3:0]  fill_mask,
  output logic [15:0] symbol_count,
  output logic [7:0]  drop_count [BRANCHES],
  output logic [7:0]  starved_count [BRANCHES],
  output logic [7:0]  overflow_count [BRANCHES]
);

  logic [2:0]  arrival_count [BRANCHES];
  logic [1:0]  room;
  logic [1:0]  filling;
  logic [3:0]  shed;
  logic [1:0]  write_ready;
  logic [3:0]  drop_change;
  logic [3:0]  discard_all;
  logic [3:0]  take;
  logic [8:0]  skip [BRANCHES];

  logic        write_enable [BRANCHES];
  logic [7:0]  write_addr [BRANCHES];
  logic [31:0] write_data [BRANCHES];
  logic        read_enable [BRANCHES];
  logic [7:0]  read_addr [BRANCHES];
  logic [31:0] read_data [BRANCHES];

  // co-polar buffers
  demod_align_buffer u_cp_main (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .in_valid       (cp_main_valid),
    .in_data        (cp_main_data),
    .room           (room[0]),
    .filling        (filling[0]),
    .write_ready    (write_ready[0]),
    .discard_all    (discard_all[0]),
    .take           (take[0]),
    .skip           (skip[0]),
    .shed           (shed[0]),
    .arrival_count  (arrival_count[0]),
    .drop_change    (drop_change[0]),
    .drop_count     (drop_count[0]),
    .write_enable   (write_enable[0]),
    .write_addr     (write_addr[0]),
    .write_data     (write_data[0]),
    .read_enable    (read_enable[0]),
    .read_addr      (read_addr[0]),
    .read_data      (read_data[0][19:0]),
    .sample_older   (line_older[0]),
    .sample_newer   (line_newer[0])
  );

  demod_align_buffer u_cp_div (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .in_valid       (cp_div_valid),
    .in_data        (cp_div_data),
    .room           (room[1]),
    .filling        (filling[1]),
    .write_ready    (write_ready[1]),
    .discard_all    (discard_all[1]),
    .take           (take[1]),
    .skip           (skip[1]),
    .shed           (shed[1]),
    .arrival_count  (arrival_count[1]),
    .drop_change    (drop_change[1]),
    .drop_count     (drop_count[1]),
    .write_enable   (write_enable[1]),
    .write_addr     (write_addr[1]),
    .write_data     (write_data[1]),
    .read_enable    (read_enable[1]),
    .read_addr      (read_addr[1]),
    .read_data      (read_data[1][19:0]),
    .sample_older   (line_older[1]),
    .sample_newer   (line_newer[1])
  );

  // cross-polar buffers
  demod_align_fifo u_xp_main (
    .clk_xpol       (clk_xpol),
    .xpol_rst_n     (xpol_write_rst_n),
    .running        (xpol_running),
    .in_valid       (xp_main_valid),
    .in_data        (xp_main_data),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .discard_all    (discard_all[2]),
    .take           (take[2]),
    .skip           (skip[2]),
    .shed           (shed[2]),
    .arrival_count  (arrival_count[2]),
    .drop_change    (drop_change[2]),
    .drop_count     (drop_count[2]),
    .write_enable   (write_enable[2]),
    .write_addr     (write_addr[2]),
    .write_data     (write_data[2]),
    .read_enable    (read_enable[2]),
    .read_addr      (read_addr[2]),
    .read_data      (read_data[2][19:0]),
    .sample_older   (line_older[2]),
    .sample_newer   (line_newer[2])
  );

  demod_align_fifo u_xp_div (
    .clk_xpol       (clk_xpol),
    .xpol_rst_n     (xpol_write_rst_n),
    .running        (xpol_running),
    .in_valid       (xp_div_valid),
    .in_data        (xp_div_data),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .discard_all    (discard_all[3]),
    .take           (take[3]),
    .skip           (skip[3]),
    .shed           (shed[3]),
    .arrival_count  (arrival_count[3]),
    .drop_change    (drop_change[3]),
    .drop_count     (drop_count[3]),
    .write_enable   (write_enable[3]),
    .write_addr     (write_addr[3]),
    .write_data     (write_data[3]),
    .read_enable    (read_enable[3]),
    .read_addr      (read_addr[3]),
    .read_data      (read_data[3][19:0]),
    .sample_older   (line_older[3]),
    .sample_newer   (line_newer[3])
  );

  // alignment srams
  demod_sram_2p u_align_cp_main (
    .write_clk    (clk_core),
    .write_rst_n  (core_rst_n),
    .write_enable (write_enable[0]),
    .write_addr   (write_addr[0]),
    .write_data   (write_data[0]),
    .read_clk     (clk_core),
    .read_rst_n   (core_rst_n),
    .read_enable  (read_enable[0]),
    .read_addr    (read_addr[0]),
    .read_data    (read_data[0])
  );

  demod_sram_2p u_align_cp_div (
    .write_clk    (clk_core),
    .write_rst_n  (core_rst_n),
    .write_enable (write_enable[1]),
    .write_addr   (write_addr[1]),
    .write_data   (write_data[1]),
    .read_clk     (clk_core),
    .read_rst_n   (core_rst_n),
    .read_enable  (read_enable[1]),
    .read_addr    (read_addr[1]),
    .read_data    (read_data[1])
  );

  // a write that the buffer has counted completes through a cross-polar reset
  demod_sram_2p u_align_xp_main (
    .write_clk    (clk_xpol),
    .write_rst_n  (xpol_write_rst_n),
    .write_enable (write_enable[2]),
    .write_addr   (write_addr[2]),
    .write_data   (write_data[2]),
    .read_clk     (clk_core),
    .read_rst_n   (core_rst_n),
    .read_enable  (read_enable[2]),
    .read_addr    (read_addr[2]),
    .read_data    (read_data[2])
  );

  demod_sram_2p u_align_xp_div (
    .write_clk    (clk_xpol),
    .write_rst_n  (xpol_write_rst_n),
    .write_enable (write_enable[3]),
    .write_addr   (write_addr[3]),
    .write_data   (write_data[3]),
    .read_clk     (clk_core),
    .read_rst_n   (core_rst_n),
    .read_enable  (read_enable[3]),
    .read_addr    (read_addr[3]),
    .read_data    (read_data[3])
  );

  demod_sequencer u_sequencer (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .xpol_active    (xpol_active),
    .branch_enable  (branch_enable),
    .delay          (delay),
    .delay_negative (delay_negative),
    .delay_write    (delay_write),
    .starve_periods (starve_periods),
    .events_clear   (events_clear),
    .arrival_count  (arrival_count),
    .room           (room),
    .accept_fill    (filling),
    .drop_change    (drop_change),
    .write_ready    (write_ready),
    .discard_all    (discard_all),
    .take           (take),
    .skip           (skip),
    .shed           (shed),
    .line_shift     (line_shift),
    .line_present   (line_present),
    .run_mask       (run_mask),
    .fill_mask      (fill_mask),
    .symbol_count   (symbol_count),
    .starved_count  (starved_count),
    .overflow_count (overflow_count)
  );

endmodule
