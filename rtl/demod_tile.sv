module demod_tile
  import demod_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,

  input  logic               line_shift,
  input  logic [19:0]        shift_older [BRANCHES],
  input  logic [19:0]        shift_newer [BRANCHES],
  output logic [19:0]        line [BRANCHES][4],
  input  logic [19:0]        next_line [BRANCHES][4],

  input  logic               mac_first,
  input  logic [3:0]         mac_slot,
  input  logic [3:0]         present,
  output logic signed [30:0] partial_i,
  output logic signed [30:0] partial_q,
  output logic [1:0]         partial_carry_i,
  output logic [1:0]         partial_carry_q,

  input  logic [1:0]         read_branch,
  input  logic [2:0]         read_position,
  input  logic [11:0]        error_i,
  input  logic [11:0]        error_q,
  input  logic [4:0]         step,
  input  logic [3:0]         step_slot,
  input  logic               shift_adapt,

  input  logic               write_valid,
  input  logic [3:0]         write_slot,
  input  logic               write_adapt,
  input  logic               write_restore,
  input  logic               write_load,
  input  logic [31:0]        load_value,
  input  logic [31:0]        restore_value,
  output logic [31:0]        window_value
);

  // sample line, positions 4 * INDEX to 4 * INDEX + 3
  demod_line u_line (
    .clk      (clk),
    .rst_n    (rst_n),
    .shift    (line_shift),
    .in_older (shift_older),
    .in_newer (shift_newer),
    .sample   (line)
  );

  // tap bank, slot k holds branch k / 4, tap 4 * INDEX + k % 4
  logic [31:0] tap [16];
  logic [31:0] window_next;
  logic [15:0] tap_write;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      tap_write[k] = write_valid && write_slot == 4'(k) && (write_load || write_restore || write_adapt);
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_tap
    localparam logic [31:0] RESET_VALUE = (k < 4 && 4 * INDEX + k == TAPS / 2) ? 32'h4000_0000 : 32'h0;

    logic        gated_clk;
    logic [31:0] value;

    // the gate stays open in reset so the tap sees its reset at a clock edge even when
    // the reset never has a falling edge, as at power-up with the pin already low
    demod_clock_gate u_gate (
      .clk       (clk),
      .enable    (tap_write[k] | ~rst_n),
      .scan_mode (scan_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= RESET_VALUE;
      end else begin
        value <= window_next;
      end
    end

    assign tap[k] = value;
  end

  // mac operand select
  logic [19:0] mac_sample;

  assign mac_sample = present[mac_slot[3:2]] ? line[mac_slot[3:2]][mac_slot[1:0]] : 20'd0;

  demod_mac u_mac (
    .clk     (clk),
    .rst_n   (rst_n),
    .first   (mac_first),
    .tap     (tap[mac_slot]),
    .sample  (mac_sample),
    .sum_i   (partial_i),
    .sum_q   (partial_q),
    .carry_i (partial_carry_i),
    .carry_q (partial_carry_q)
  );

  // updater operand select, reaching into the next tile for shifted samples
  logic [19:0] reach [BRANCHES][8];
  logic [19:0] update_sample;

  always_comb begin
    for (int b = 0; b < BRANCHES; b++) begin
      for (int p = 0; p < 4; p++) begin
        reach[b][p] = line[b][p];
        reach[b][p + 4] = next_line[b][p];
      end
    end
  end

  assign update_sample = reach[read_branch][read_position];

  // the old tap is read two cycles ahead of its write, when no write to it can intervene
  logic [31:0] update_tap;
  logic [31:0] update_result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_tap <= '0;
    end else begin
      update_tap <= tap[step_slot];
    end
  end

  demod_updater u_updater (
    .clk     (clk),
    .rst_n   (rst_n),
    .sample  (update_sample),
    .error_i (error_i),
    .error_q (error_q),
    .step    (step),
    .adapt   (shift_adapt),
    .tap     (update_tap),
    .result  (update_result)
  );

  // window value
  always_comb begin
    if (write_load) begin
      window_next = load_value;
    end else if (write_restore) begin
      window_next = restore_value;
    end else begin
      window_next = update_result;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_value <= '0;
    end else if (write_valid) begin
      window_value <= window_next;
    end
  end

endmodule
