module demod_engine
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // line shift from the frame sequencer, in cycle F + 5
  input  logic        line_shift,
  input  logic [19:0] line_older [BRANCHES],
  input  logic [19:0] line_newer [BRANCHES],
  input  logic [3:0]  line_present,

  // combined symbol, valid in cycle c0
  output logic        combined_valid,
  output logic [11:0] combined_i,
  output logic [11:0] combined_q,
  output logic [3:0]  combined_present,

  // rotated-back error and window control, valid in cycle c0 + 5
  input  logic        error_valid,
  input  logic [11:0] error_i,
  input  logic [11:0] error_q,
  input  logic [4:0]  error_shift,
  input  logic [3:0]  adapt_mask,
  input  logic        restore,

  // restore values of slot k, in cycle c0 + 9 + k
  input  logic [31:0] restore_value [TILES],

  // window values of slot k, visible in cycle c0 + 10 + k
  output logic        window_valid,
  output logic [3:0]  window_slot,
  output logic [31:0] window_value [TILES],

  // configuration tap access
  input  logic        tap_select_write,
  input  logic [1:0]  tap_branch,
  input  logic [3:0]  tap_index,
  input  logic        tap_load_write,
  input  logic [31:0] tap_load_value,
  output logic [31:0] tap_captured,
  output logic        tap_load_pending
);

  // frame sequence
  logic [1:0] shift_count;
  logic [3:0] present_mask;
  logic       mac_valid;
  logic [3:0] mac_slot;
  logic       mac_first;
  logic       mac_last;
  logic [1:0] symbol_tag;
  logic [3:0] symbol_present;
  logic [3:0] combine_delay;

  assign mac_first = mac_valid && mac_slot == 4'd0;
  assign mac_last = mac_valid && mac_slot == 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_count <= '0;
      present_mask <= '0;
      mac_valid <= 1'b0;
      mac_slot <= '0;
      symbol_tag <= '0;
      symbol_present <= '0;
      combine_delay <= '0;
    end else begin
      if (line_shift) begin
        shift_count <= shift_count + 2'd1;
        present_mask <= line_present;
      end
      if (line_shift) begin
        mac_valid <= 1'b1;
        mac_slot <= '0;
      end else if (mac_valid) begin
        mac_valid <= !mac_last;
        mac_slot <= mac_slot + 4'd1;
      end
      if (mac_last) begin
        symbol_tag <= shift_count;
        symbol_present <= present_mask;
      end
      combine_delay <= {combine_delay[2:0], mac_last};
    end
  end

  // error capture
  logic [11:0] error_i_1;
  logic [11:0] error_q_1;
  logic [4:0]  step_1;
  logic [3:0]  adapt_1;
  logic        restore_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_i_1 <= '0;
      error_q_1 <= '0;
      step_1 <= '0;
      adapt_1 <= '0;
      restore_1 <= 1'b0;
    end else if (error_valid) begin
      error_i_1 <= error_i;
      error_q_1 <= error_q;
      step_1 <= (error_shift > 5'd23) ? 5'd23 : error_shift;
      adapt_1 <= adapt_mask;
      restore_1 <= restore;
    end
  end

  // update read sequence
  // The sample that formed symbol n at tap p has moved on by two positions
  // for every frame started since, so the shift count of the frame is kept
  // with the symbol and compared with the running count at each read.
  logic [3:0] start_delay;
  logic       read_start;
  logic       read_valid;
  logic [3:0] read_slot;
  logic [1:0] read_tag;
  logic [2:0] read_position;
  logic [3:0] read_slot_next;
  logic [1:0] read_tag_next;
  logic [1:0] read_shifts_next;

  // The back end returns the error of every combined symbol exactly five cycles after it, so
  // the reads start four cycles after the combined output, one cycle ahead of the error.
  // This gives the tap step and the window select a cycle each.
  assign read_start = start_delay[3];
  assign read_slot_next = read_start ? 4'd0 : read_slot + 4'd1;
  assign read_tag_next = read_start ? symbol_tag : read_tag;
  assign read_shifts_next = shift_count + 2'(line_shift) - read_tag_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
      read_valid <= 1'b0;
      read_slot <= '0;
      read_tag <= '0;
      read_position <= '0;
    end else begin
      start_delay <= {start_delay[2:0], combined_valid};
      if (read_start) begin
        read_valid <= 1'b1;
      end else if (read_valid && read_slot == 4'd15) begin
        read_valid <= 1'b0;
      end
      read_slot <= read_slot_next;
      read_tag <= read_tag_next;
      read_position <= 3'(read_slot_next[1:0]) + {read_shifts_next, 1'b0};
    end
  end

  // update pipeline control
  // Step, adapt and restore are taken from the error capture in the product cycle of each
  // slot, which ends before the next symbol's capture can replace them.
  logic       product_valid;
  logic [3:0] product_slot;
  logic       shift_valid;
  logic [3:0] shift_slot;
  logic [4:0] shift_step;
  logic       shift_adapt;
  logic       shift_restore;
  logic       add_valid;
  logic [3:0] add_slot;
  logic       add_adapt;
  logic       add_restore;
  logic       write_valid;
  logic [3:0] write_slot;
  logic       write_adapt;
  logic       write_restore;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_slot <= '0;
      shift_valid <= 1'b0;
      shift_slot <= '0;
      shift_step <= '0;
      shift_adapt <= 1'b0;
      shift_restore <= 1'b0;
      add_valid <= 1'b0;
      add_slot <= '0;
      add_adapt <= 1'b0;
      add_restore <= 1'b0;
      write_valid <= 1'b0;
      write_slot <= '0;
      write_adapt <= 1'b0;
      write_restore <= 1'b0;
    end else begin
      product_valid <= read_valid;
      product_slot <= read_slot;
      shift_valid <= product_valid;
      shift_slot <= product_slot;
      shift_step <= step_1;
      shift_adapt <= adapt_1[product_slot[3:2]];
      shift_restore <= restore_1;
      add_valid <= shift_valid;
      add_slot <= shift_slot;
      add_adapt <= shift_adapt;
      add_restore <= shift_restore;
      write_valid <= add_valid;
      write_slot <= add_slot;
      write_adapt <= add_adapt;
      write_restore <= add_restore;
    end
  end

  // configuration tap load
  logic        load_pending;
  logic [1:0]  load_branch;
  logic [3:0]  load_index;
  logic [31:0] load_value;
  logic        load_hit;
  logic [TILES-1:0] write_load;

  assign load_hit = load_pending && write_valid && write_slot == {load_branch, load_index[1:0]};
  assign tap_load_pending = load_pending;

  always_comb begin
    for (int j = 0; j < TILES; j++) begin
      write_load[j] = load_hit && load_index[3:2] == 2'(j);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      load_branch <= '0;
      load_index <= '0;
      load_value <= '0;
    end else if (tap_load_write) begin
      load_pending <= 1'b1;
      load_branch <= tap_branch;
      load_index <= tap_index;
      load_value <= tap_load_value;
    end else if (load_hit) begin
      load_pending <= 1'b0;
    end
  end

  // tiles and line tail
  logic [19:0] line [TILES + 1][BRANCHES][4];
  logic [19:0] shift_older [TILES + 1][BRANCHES];
  logic [19:0] shift_newer [TILES + 1][BRANCHES];
  logic signed [30:0] partial_i [TILES];
  logic signed [30:0] partial_q [TILES];
  logic [1:0]         partial_carry_i [TILES];
  logic [1:0]         partial_carry_q [TILES];

  always_comb begin
    for (int b = 0; b < BRANCHES; b++) begin
      shift_older[0][b] = line_present[b] ? line_older[b] : 20'd0;
      shift_newer[0][b] = line_present[b] ? line_newer[b] : 20'd0;
      for (int j = 1; j <= TILES; j++) begin
        shift_older[j][b] = line[j - 1][b][3];
        shift_newer[j][b] = line[j - 1][b][2];
      end
    end
  end

  for (genvar j = 0; j < TILES; j++) begin : g_tile
    demod_tile #(
      .INDEX (j)
    ) u_tile (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_mode     (scan_mode),
      .line_shift    (line_shift),
      .shift_older   (shift_older[j]),
      .shift_newer   (shift_newer[j]),
      .line          (line[j]),
      .next_line     (line[j + 1]),
      .mac_first     (mac_first),
      .mac_slot      (mac_slot),
      .present       (present_mask),
      .partial_i     (partial_i[j]),
      .partial_q     (partial_q[j]),
      .partial_carry_i (partial_carry_i[j]),
      .partial_carry_q (partial_carry_q[j]),
      .read_branch   (read_slot[3:2]),
      .read_position (read_position),
      .error_i       (error_i_1),
      .error_q       (error_q_1),
      .step          (shift_step),
      .step_slot     (shift_slot),
      .shift_adapt   (shift_adapt),
      .write_valid   (write_valid),
      .write_slot    (write_slot),
      .write_adapt   (write_adapt),
      .write_restore (write_restore),
      .write_load    (write_load[j]),
      .load_value    (load_value),
      .restore_value (restore_value[j]),
      .window_value  (window_value[j])
    );
  end

  demod_line u_tail (
    .clk      (clk),
    .rst_n    (rst_n),
    .shift    (line_shift),
    .in_older (shift_older[TILES]),
    .in_newer (shift_newer[TILES]),
    .sample   (line[TILES])
  );

  // combined symbol
  demod_combiner u_combiner (
    .clk              (clk),
    .rst_n            (rst_n),
    .capture          (combine_delay[3]),
    .present          (symbol_present),
    .partial_i        (partial_i),
    .partial_q        (partial_q),
    .partial_carry_i  (partial_carry_i),
    .partial_carry_q  (partial_carry_q),
    .combined_valid   (combined_valid),
    .combined_i       (combined_i),
    .combined_q       (combined_q),
    .combined_present (combined_present)
  );

  // update window outputs and tap capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_slot <= '0;
    end else begin
      window_valid <= write_valid;
      window_slot <= write_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_captured <= '0;
    end else if (tap_select_write) begin
      tap_captured <= '0;
    end else if (window_valid && window_slot == {tap_branch, tap_index[1:0]}) begin
      for (int j = 0; j < TILES; j++) begin
        if (tap_index[3:2] == 2'(j)) begin
          tap_captured <= window_value[j];
        end
      end
    end
  end

endmodule
