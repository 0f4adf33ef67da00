module demod_monitor
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gap_step,
  input  logic        limit_step,
  input  logic        square_step,
  input  logic        step,
  input  logic [11:0] error_i,
  input  logic [11:0] error_q,
  input  logic [3:0]  average_shift,
  input  logic [15:0] lock_threshold,
  input  logic [15:0] fade_threshold,
  input  logic [15:0] acquire_timeout,
  input  logic [15:0] hold_symbols,
  input  logic [15:0] save_interval,
  input  logic [3:0]  restore_age,
  input  logic        restore_command,
  output logic [1:0]  state,
  output logic [15:0] level,
  output logic        save_request,
  output logic        restore_request,
  output logic [3:0]  restore_entry,
  output logic [3:0]  newest,
  output logic [4:0]  valid
);

  localparam logic [1:0] ACQUIRE = 2'd0;
  localparam logic [1:0] TRACK = 2'd1;
  localparam logic [1:0] FADE = 2'd2;
  localparam logic [3:0] ENTRY_LAST = 4'(SNAP_ENTRIES - 1);
  localparam logic [4:0] ENTRY_COUNT = 5'(SNAP_ENTRIES);

  // Booth sign corrections of twelve partial products
  localparam logic [40:0] BIAS = 41'd0 - 41'h0aa_a000;

  logic [14:0][40:0]  power_rows;
  logic [1:0][40:0]   power_reduced;
  logic [40:0]        power_sum;
  logic [40:0]        power_carry;
  logic [40:0]        power_offset;
  logic [38:0]        average_scaled;
  logic [1:0][40:0]   offset_terms;
  logic [16:0]        fade_next;
  logic [30:0]        lock_scaled;
  logic [31:0]        fade_scaled;
  logic               command_pending;
  logic [15:0]        save_count;
  logic [15:0]        acquire_count;
  logic [15:0]        hold_count;

  logic [15:0]        save_before;
  logic [15:0]        acquire_before;
  logic [15:0]        hold_before;
  logic               acquire_enabled;
  logic               save_due;
  logic [15:0]        save_count_next;
  logic               save_now;
  logic [15:0]        save_count_new;
  logic [3:0]         newest_new;
  logic [4:0]         valid_new;
  logic [40:0]        power_total;
  logic [23:0]        average_new;
  logic [23:0]        average;
  logic [15:0]        acquire_count_next;
  logic [15:0]        hold_count_next;
  logic               enter_fade;
  logic               enter_acquire;
  logic [1:0]         state_new;
  logic [3:0]         selected_entry;

  logic               save_ahead;
  logic [15:0]        save_count_ahead;
  logic [3:0]         newest_ahead;
  logic [4:0]         valid_ahead;
  logic               restore_valid_ahead;
  logic [3:0]         entry_ahead;
  logic               acquire_expired;
  logic               hold_expired;
  logic               below_lock;
  logic               above_fade;

  // radix-4 Booth rows of a * b
  function automatic logic [6:0][40:0] booth_rows(input logic [11:0] a, input logic [11:0] b);
    logic [12:0] b_ext;
    logic [12:0] magnitude;
    logic [12:0] partial;
    logic        one;
    logic        two;
    logic        sign;
    logic [6:0][40:0] rows;
    b_ext = {b, 1'b0};
    rows = '0;
    for (int k = 0; k < 6; k++) begin
      one = b_ext[2 * k + 1] ^ b_ext[2 * k];
      two = (b_ext[2 * k + 2] & ~b_ext[2 * k + 1] & ~b_ext[2 * k]) | (~b_ext[2 * k + 2] & b_ext[2 * k + 1] & b_ext[2 * k]);
      sign = b_ext[2 * k + 2];
      magnitude = ({13{one}} & {a[11], a}) | ({13{two}} & {a, 1'b0});
      partial = magnitude ^ {13{sign}};
      rows[k] = 41'({~partial[12], partial[11:0]}) << (2 * k);
      rows[6][2 * k] = sign;
    end
    return rows;
  endfunction

  function automatic logic [1:0][40:0] full_add(input logic [40:0] a, input logic [40:0] b, input logic [40:0] c);
    logic [1:0][40:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // carry-save reduction, 15 rows to 2 in six levels
  function automatic logic [1:0][40:0] reduce(input logic [14:0][40:0] rows);
    logic [9:0][40:0] level1;
    logic [6:0][40:0] level2;
    logic [4:0][40:0] level3;
    logic [3:0][40:0] level4;
    logic [2:0][40:0] level5;
    for (int g = 0; g < 5; g++)
      level1[2 * g +: 2] = full_add(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    for (int g = 0; g < 3; g++)
      level2[2 * g +: 2] = full_add(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    level2[6] = level1[9];
    for (int g = 0; g < 2; g++)
      level3[2 * g +: 2] = full_add(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    level3[4] = level2[6];
    level4[1:0] = full_add(level3[0], level3[1], level3[2]);
    level4[3:2] = level3[4:3];
    level5[1:0] = full_add(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    return full_add(level5[0], level5[1], level5[2]);
  endfunction

  // Sum in three parts, the upper two formed for both carries. The carry-in
  // form and the and-or selects keep synthesis from merging the pairs of adds.
  function automatic logic [40:0] add_split(input logic [40:0] a, input logic [40:0] b);
    logic [14:0] low;
    logic [14:0] middle;
    logic [14:0] middle_carry;
    logic [12:0] high;
    logic [12:0] high_carry;
    logic        carry_middle;
    logic        carry_high;
    low = {1'b0, a[13:0]} + {1'b0, b[13:0]};
    middle = {1'b0, a[27:14]} + {1'b0, b[27:14]};
    middle_carry = 15'(({1'b0, a[27:14], 1'b1} + {1'b0, b[27:14], 1'b1}) >> 1);
    high = a[40:28] + b[40:28];
    high_carry = 13'(({a[40:28], 1'b1} + {b[40:28], 1'b1}) >> 1);
    carry_middle = low[14];
    carry_high = middle[14] | (carry_middle & middle_carry[14]);
    return {(high & {13{!carry_high}}) | (high_carry & {13{carry_high}}),
            (middle[13:0] & {14{!carry_middle}}) | (middle_carry[13:0] & {14{carry_middle}}),
            low[13:0]};
  endfunction

  // Sign of sum + carry - bound, from the carries of three parts. A part
  // carries out of a + b when a > ~b, and out of a + b + 1 when a >= ~b.
  function automatic logic below(input logic [40:0] sum, input logic [40:0] carry, input logic [40:0] bound);
    logic [1:0][40:0] folded;
    logic [40:0]      a;
    logic [40:0]      b;
    logic             carry_middle;
    logic             carry_high;
    logic             carry_sign;
    folded = full_add(sum, carry, ~bound);
    a = folded[0];
    b = folded[1] | 41'd1;
    carry_middle = a[13:0] > ~b[13:0];
    carry_high = (a[27:14] > ~b[27:14]) | (carry_middle & (a[27:14] >= ~b[27:14]));
    carry_sign = (a[39:28] > ~b[39:28]) | (carry_high & (a[39:28] >= ~b[39:28]));
    return a[40] ^ b[40] ^ carry_sign;
  endfunction

  // The step compares and averages p + avg * (2^AVG - 1) instead of p. That sum
  // is below LOCK_THRESHOLD * 2^AVG exactly when level < LOCK_THRESHOLD, reaches
  // (FADE_THRESHOLD + 1) * 2^AVG exactly when level > FADE_THRESHOLD, except
  // that a saturated level never passes 65535, and shifted right by AVG it is
  // the new average. The offset and the scaled thresholds are prepared in
  // c0 + 1 and c0 + 2, so the step has no subtraction of the average.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      average_scaled <= '0;
      fade_next <= '0;
      lock_scaled <= '0;
      fade_scaled <= '0;
      power_offset <= '0;
    end else if (gap_step) begin
      average_scaled <= 39'(average) << average_shift;
      fade_next <= 17'(fade_threshold) + 17'd1;
      lock_scaled <= 31'(lock_threshold) << average_shift;
    end else if (limit_step) begin
      fade_scaled <= 32'(fade_next) << average_shift;
      power_offset <= add_split(offset_terms[0], offset_terms[1]);
    end
  end

  assign offset_terms = full_add(41'(average_scaled), ~41'(average), BIAS + 41'd1);

  // Error power in carry-save form with the offset, loaded in every cycle and
  // used in the step. The monitor errors hold from c0 + 3, so the step sees
  // their power.
  assign power_rows[6:0] = booth_rows(error_i, error_i);
  assign power_rows[13:7] = booth_rows(error_q, error_q);
  assign power_rows[14] = power_offset;
  assign power_reduced = reduce(power_rows);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_sum <= '0;
      power_carry <= '0;
    end else begin
      power_sum <= power_reduced[0];
      power_carry <= power_reduced[1];
    end
  end

  // Counter limits less one, c0 + 1, and the counter compares, c0 + 2. The
  // counters change only in the step, so the compares see their final values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      save_before <= '0;
      acquire_before <= '0;
      hold_before <= '0;
      acquire_enabled <= 1'b0;
      save_due <= 1'b0;
      acquire_expired <= 1'b0;
      hold_expired <= 1'b0;
    end else if (gap_step) begin
      save_before <= (save_interval == 16'd0) ? 16'd0 : save_interval - 16'd1;
      acquire_before <= acquire_timeout - 16'd1;
      hold_before <= (hold_symbols == 16'd0) ? 16'd0 : hold_symbols - 16'd1;
      acquire_enabled <= acquire_timeout != 16'd0;
    end else if (limit_step) begin
      save_due <= save_count >= save_before;
      acquire_expired <= acquire_enabled && acquire_count >= acquire_before;
      hold_expired <= hold_count >= hold_before;
    end
  end

  // snapshot save, in TRACK only
  assign save_count_next = save_count + 16'd1;

  always_comb begin
    save_now = 1'b0;
    save_count_new = '0;
    newest_new = newest;
    valid_new = valid;
    if (state == TRACK) begin
      if (save_due) begin
        save_now = 1'b1;
        newest_new = (valid == 5'd0 || newest == ENTRY_LAST) ? 4'd0 : newest + 4'd1;
        valid_new = (valid == ENTRY_COUNT) ? valid : valid + 5'd1;
      end else begin
        save_count_new = save_count_next;
      end
    end
  end

  // ring position a number of entries before another, the ring size being no power of two at 12 taps
  function automatic logic [3:0] entry_before(input logic [3:0] entry, input logic [3:0] back);
    logic [4:0] difference;
    difference = {1'b0, entry} - {1'b0, back};
    return difference[4] ? 4'(difference + ENTRY_COUNT) : difference[3:0];
  endfunction

  // restore entry, chosen after this step's save
  always_comb begin
    if (valid_new > {1'b0, restore_age})
      selected_entry = entry_before(newest_new, restore_age);
    else
      selected_entry = entry_before(newest_new, 4'(valid_new - 5'd1));
  end

  assign acquire_count_next = (acquire_count == 16'hffff) ? acquire_count : acquire_count + 16'd1;
  assign hold_count_next = (hold_count == 16'hffff) ? hold_count : hold_count + 16'd1;

  // Everything of the step that does not depend on p is prepared in c0 + 3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      save_ahead <= 1'b0;
      save_count_ahead <= '0;
      newest_ahead <= '0;
      valid_ahead <= '0;
      restore_valid_ahead <= 1'b0;
      entry_ahead <= '0;
    end else if (square_step) begin
      save_ahead <= save_now;
      save_count_ahead <= save_count_new;
      newest_ahead <= newest_new;
      valid_ahead <= valid_new;
      restore_valid_ahead <= valid_new != 5'd0;
      entry_ahead <= selected_entry;
    end
  end

  // averaged error power
  assign power_total = add_split(power_sum, power_carry);
  assign average_new = 24'(power_total >> average_shift);

  // level comparisons
  assign below_lock = below(power_sum, power_carry, 41'(lock_scaled));
  assign above_fade = !below(power_sum, power_carry, 41'(fade_scaled)) && fade_threshold != 16'hffff;

  // state change
  always_comb begin
    enter_fade = 1'b0;
    enter_acquire = 1'b0;
    state_new = state;
    if (command_pending) begin
      enter_fade = 1'b1;
    end else begin
      case (state)
        ACQUIRE: begin
          if (below_lock)
            state_new = TRACK;
          else if (acquire_expired)
            enter_fade = 1'b1;
        end
        TRACK: begin
          if (above_fade)
            enter_fade = 1'b1;
        end
        default: begin
          if (hold_expired)
            enter_acquire = 1'b1;
        end
      endcase
    end
    if (enter_fade)
      state_new = FADE;
    if (enter_acquire)
      state_new = ACQUIRE;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      command_pending <= 1'b0;
    else if (restore_command)
      command_pending <= 1'b1;
    else if (step)
      command_pending <= 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ACQUIRE;
      average <= 24'h80_0000;
      save_count <= '0;
      acquire_count <= '0;
      hold_count <= '0;
      newest <= '0;
      valid <= '0;
      save_request <= 1'b0;
      restore_request <= 1'b0;
      restore_entry <= '0;
    end else if (step) begin
      state <= state_new;
      average <= enter_acquire ? 24'h80_0000 : average_new;
      save_count <= save_count_ahead;
      newest <= newest_ahead;
      valid <= valid_ahead;
      save_request <= save_ahead;
      restore_request <= enter_fade && restore_valid_ahead;
      if (enter_fade)
        restore_entry <= entry_ahead;
      if (enter_acquire)
        acquire_count <= '0;
      else if (state == ACQUIRE)
        acquire_count <= acquire_count_next;
      if (enter_fade)
        hold_count <= '0;
      else if (state == FADE)
        hold_count <= hold_count_next;
    end
  end

  assign level = (average > 24'd65535) ? 16'hffff : average[15:0];

endmodule
