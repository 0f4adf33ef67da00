module demod_registers
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_strobe,
  input  logic [7:0]  write_address,
  input  logic [15:0] write_data,
  input  logic [7:0]  read_address,
  output logic [15:0] read_value,
  output logic        read_needs_escape,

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

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_VERSION = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_SYMBOLS = 8'h03;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_MU = 8'h05;
  localparam logic [7:0] ADDR_CARRIER_GAIN = 8'h06;
  localparam logic [7:0] ADDR_TIMING_GAIN = 8'h07;
  localparam logic [7:0] ADDR_LOCK_THRESHOLD = 8'h08;
  localparam logic [7:0] ADDR_FADE_THRESHOLD = 8'h09;
  localparam logic [7:0] ADDR_MONITOR = 8'h0A;
  localparam logic [7:0] ADDR_ACQ_TIMEOUT = 8'h0B;
  localparam logic [7:0] ADDR_HOLD = 8'h0C;
  localparam logic [7:0] ADDR_SAVE_INTERVAL = 8'h0D;
  localparam logic [7:0] ADDR_STARVE = 8'h0E;
  localparam logic [7:0] ADDR_ACQ_LEVEL = 8'h0F;
  localparam logic [7:0] ADDR_ERROR_POWER = 8'h1C;
  localparam logic [7:0] ADDR_CARRIER_FREQ = 8'h1D;
  localparam logic [7:0] ADDR_TIMING_INTEG = 8'h1E;
  localparam logic [7:0] ADDR_SNAPSHOT = 8'h1F;
  localparam logic [7:0] ADDR_TAP_SELECT = 8'h20;
  localparam logic [7:0] ADDR_TAP_I = 8'h21;
  localparam logic [7:0] ADDR_TAP_Q = 8'h22;
  localparam logic [7:0] ADDR_TAP_LOAD = 8'h23;

  logic [4:0]  mu_field;
  logic [15:0] save_field;
  logic [15:0] hold_field;
  logic [15:0] tap_i;
  logic [15:0] tap_q;
  logic [2:0]  order_written;
  logic [3:0]  centre_written;
  logic [8:0]  delay_written;

  function automatic logic strobe(input logic [7:0] address);
    return write_strobe && write_address == address;
  endfunction

  // clamps
  always_comb begin
    if (write_data[7:5] == 3'd0)
      order_written = 3'd1;
    else if (write_data[7:5] > 3'd5)
      order_written = 3'd5;
    else
      order_written = write_data[7:5];

    if (write_data[11:8] > 4'd8)
      centre_written = 4'd8;
    else
      centre_written = write_data[11:8];

    if (write_data[8:0] > 9'd256)
      delay_written = 9'd256;
    else
      delay_written = write_data[8:0];
  end

  // write strobes
  always_comb begin
    for (int b = 0; b < BRANCHES; b++) begin
      delay_write[b] = strobe(8'h10 + 8'(b));
      events_clear[b] = strobe(8'h18 + 8'(b));
    end
  end

  // always_comb, not assign: strobe() reads the write port from the module, which an assign
  // would not be sensitive to in an event-driven simulator
  always_comb begin
    restore_command = strobe(ADDR_CTRL) && write_data[4];
    carrier_freq_write = strobe(ADDR_CARRIER_FREQ);
    timing_integ_write = strobe(ADDR_TIMING_INTEG);
    tap_select_write = strobe(ADDR_TAP_SELECT);
    tap_load_write = strobe(ADDR_TAP_LOAD);
  end
  assign write_value = write_data;
  assign tap_load_value = {tap_i, tap_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_enable <= 4'hF;
      order <= 3'd5;
      adapt <= 1'b1;
      mu_field <= 5'd12;
      carrier_kp <= 5'd8;
      carrier_ki <= 5'd14;
      timing_tp <= 5'd6;
      timing_ti <= 5'd12;
      lock_threshold <= 16'd64;
      fade_threshold <= 16'd512;
      acq_level <= 10'd682;
      average_shift <= 4'd4;
      restore_age <= 4'd0;
      centre_gain <= 4'd0;
      acquire_timeout <= 16'd0;
      hold_field <= 16'd256;
      save_field <= 16'd1024;
      starve_periods <= 8'd8;
      for (int b = 0; b < BRANCHES; b++) begin
        delay[b] <= '0;
        delay_negative[b] <= '0;
      end
      tap_branch <= '0;
      tap_index <= '0;
      tap_i <= '0;
      tap_q <= '0;
    end else begin
      if (strobe(ADDR_CTRL)) begin
        branch_enable <= write_data[3:0];
        order <= order_written;
        adapt <= write_data[8];
      end
      if (strobe(ADDR_MU))
        mu_field <= write_data[4:0];
      if (strobe(ADDR_CARRIER_GAIN)) begin
        carrier_kp <= write_data[4:0];
        carrier_ki <= write_data[12:8];
      end
      if (strobe(ADDR_TIMING_GAIN)) begin
        timing_tp <= write_data[4:0];
        timing_ti <= write_data[12:8];
      end
      if (strobe(ADDR_LOCK_THRESHOLD))
        lock_threshold <= write_data;
      if (strobe(ADDR_FADE_THRESHOLD))
        fade_threshold <= write_data;
      if (strobe(ADDR_MONITOR)) begin
        average_shift <= write_data[3:0];
        restore_age <= write_data[7:4];
        centre_gain <= centre_written;
      end
      if (strobe(ADDR_ACQ_TIMEOUT))
        acquire_timeout <= write_data;
      if (strobe(ADDR_HOLD))
        hold_field <= write_data;
      if (strobe(ADDR_SAVE_INTERVAL))
        save_field <= write_data;
      if (strobe(ADDR_STARVE))
        starve_periods <= write_data[7:0];
      if (strobe(ADDR_ACQ_LEVEL))
        acq_level <= write_data[9:0];
      // the sequencer starts a restarted branch from the negated delay, which is kept ready here
      for (int b = 0; b < BRANCHES; b++)
        if (delay_write[b]) begin
          delay[b] <= delay_written;
          delay_negative[b] <= -$signed({1'b0, delay_written});
        end
      if (tap_select_write) begin
        tap_branch <= write_data[1:0];
        tap_index <= write_data[5:2];
      end
      if (strobe(ADDR_TAP_I))
        tap_i <= write_data;
      if (strobe(ADDR_TAP_Q))
        tap_q <= write_data;
    end
  end

  // fields whose zero is taken as one
  assign mu = mu_field == 5'd0 ? 5'd1 : mu_field;
  assign hold_symbols = hold_field == 16'd0 ? 16'd1 : hold_field;
  assign save_interval = save_field == 16'd0 ? 16'd1 : save_field;

  // read multiplexer
  always_comb begin
    read_value = 16'd0;
    case (read_address)
      ADDR_ID:             read_value = 16'hD3A0;
      ADDR_VERSION:        read_value = {8'h01, 8'(TAPS)};
      ADDR_STATUS:         read_value = {5'd0, tap_load_pending, fill_mask, run_mask, state};
      ADDR_SYMBOLS:        read_value = symbol_count;
      ADDR_CTRL:           read_value = {7'd0, adapt, order, 1'b0, branch_enable};
      ADDR_MU:             read_value = {11'd0, mu_field};
      ADDR_CARRIER_GAIN:   read_value = {3'd0, carrier_ki, 3'd0, carrier_kp};
      ADDR_TIMING_GAIN:    read_value = {3'd0, timing_ti, 3'd0, timing_tp};
      ADDR_LOCK_THRESHOLD: read_value = lock_threshold;
      ADDR_FADE_THRESHOLD: read_value = fade_threshold;
      ADDR_MONITOR:        read_value = {4'd0, centre_gain, restore_age, average_shift};
      ADDR_ACQ_TIMEOUT:    read_value = acquire_timeout;
      ADDR_HOLD:           read_value = hold_field;
      ADDR_SAVE_INTERVAL:  read_value = save_field;
      ADDR_STARVE:         read_value = {8'd0, starve_periods};
      ADDR_ACQ_LEVEL:      read_value = {6'd0, acq_level};
      8'h10:               read_value = {7'd0, delay[0]};
      8'h11:               read_value = {7'd0, delay[1]};
      8'h12:               read_value = {7'd0, delay[2]};
      8'h13:               read_value = {7'd0, delay[3]};
      8'h14:               read_value = {8'd0, drop_count[0]};
      8'h15:               read_value = {8'd0, drop_count[1]};
      8'h16:               read_value = {8'd0, drop_count[2]};
      8'h17:               read_value = {8'd0, drop_count[3]};
      8'h18:               read_value = {overflow_count[0], starved_count[0]};
      8'h19:               read_value = {overflow_count[1], starved_count[1]};
      8'h1A:               read_value = {overflow_count[2], starved_count[2]};
      8'h1B:               read_value = {overflow_count[3], starved_count[3]};
      ADDR_ERROR_POWER:    read_value = error_level;
      ADDR_CARRIER_FREQ:   read_value = carrier_freq;
      ADDR_TIMING_INTEG:   read_value = timing_integ;
      ADDR_SNAPSHOT:       read_value = {7'd0, snapshot_valid, snapshot_newest};
      ADDR_TAP_SELECT:     read_value = {10'd0, tap_index, tap_branch};
      ADDR_TAP_I:          read_value = tap_captured[31:16];
      ADDR_TAP_Q:          read_value = tap_captured[15:0];
      ADDR_TAP_LOAD:       read_value = {15'd0, tap_load_pending};
      default:             read_value = 16'd0;
    endcase
  end

  // escape check per source, so that it runs beside the multiplexer and not behind it
  function automatic logic special(input logic [15:0] value);
    return value == CFG_SYNC || value == CFG_ESC;
  endfunction

  always_comb begin
    read_needs_escape = 1'b0;
    case (read_address)
      ADDR_SYMBOLS:        read_needs_escape = special(symbol_count);
      ADDR_LOCK_THRESHOLD: read_needs_escape = special(lock_threshold);
      ADDR_FADE_THRESHOLD: read_needs_escape = special(fade_threshold);
      ADDR_ACQ_TIMEOUT:    read_needs_escape = special(acquire_timeout);
      ADDR_HOLD:           read_needs_escape = special(hold_field);
      ADDR_SAVE_INTERVAL:  read_needs_escape = special(save_field);
      8'h18:               read_needs_escape = special({overflow_count[0], starved_count[0]});
      8'h19:               read_needs_escape = special({overflow_count[1], starved_count[1]});
      8'h1A:               read_needs_escape = special({overflow_count[2], starved_count[2]});
      8'h1B:               read_needs_escape = special({overflow_count[3], starved_count[3]});
      ADDR_ERROR_POWER:    read_needs_escape = special(error_level);
      ADDR_CARRIER_FREQ:   read_needs_escape = special(carrier_freq);
      ADDR_TIMING_INTEG:   read_needs_escape = special(timing_integ);
      ADDR_TAP_I:          read_needs_escape = special(tap_captured[31:16]);
      ADDR_TAP_Q:          read_needs_escape = special(tap_captured[15:0]);
      default:             read_needs_escape = 1'b0;
    endcase
  end

endmodule
