module demod_timing_loop
  import demod_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               window_valid,
  input  logic [3:0]         window_slot,
  input  logic [31:0]        window_value [TILES],
  input  logic               shift_step,
  input  logic               sum_step,
  input  logic               carry_step,
  input  logic               update_step,
  input  logic               hold,
  input  logic [4:0]         gain_p,
  input  logic [4:0]         gain_i,
  input  logic [3:0]         centre_gain,
  input  logic signed [25:0] timing_error,
  input  logic               integrator_write,
  input  logic [15:0]        write_value,
  output logic [15:0]        integrator_high,
  output logic [15:0]        steer_word
);

  logic signed [20:0] slot_sum;
  logic signed [20:0] slot_term;
  logic               slot_valid;
  logic [1:0]         slot_index;
  logic signed [20:0] centre_sum;
  logic [2:0]         centre_shift;
  logic signed [27:0] centre_term;
  logic signed [28:0] integral_term;
  logic signed [25:0] proportional_term;
  logic [16:0]        integral_low;
  logic [1:0]         control_carry;
  logic [15:0]        control_max;
  logic [15:0]        control_min;
  logic [31:0]        integrator;

  logic [16:0]        integral_low_loop;
  logic [16:0]        integral_low_write;
  logic [17:0]        control_low_loop;
  logic [17:0]        control_low_write;
  logic signed [17:0] integral_high;
  logic               integral_above;
  logic               integral_below;
  logic [31:0]        integral_loop;
  logic signed [18:0] control_high;
  logic [15:0]        control_loop;
  logic signed [16:0] control_written;
  logic [15:0]        control_write;
  logic [31:0]        written;
  logic [31:0]        integral_next;
  logic [15:0]        control_next;

  function automatic logic [16:0] magnitude(input logic [15:0] value);
    if (value[15])
      return 17'd0 - {1'b1, value};
    else
      return {1'b0, value};
  endfunction

  function automatic logic [15:0] saturate_high(input logic signed [18:0] value);
    if (value > 19'sd32767)
      return 16'h7fff;
    else if (value < -19'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  // Branch 0 tap magnitudes in pairs about the middle tap, the early one counted positive.
  // The middle tap and tap 0, which has no partner, are left out.
  always_comb begin
    slot_sum = '0;
    for (int j = 0; j < TILES; j++) begin
      if (4 * j + int'(window_slot[1:0]) > 0 && 4 * j + int'(window_slot[1:0]) < TAPS / 2)
        slot_sum = slot_sum + 21'(magnitude(window_value[j][31:16])) + 21'(magnitude(window_value[j][15:0]));
      else if (4 * j + int'(window_slot[1:0]) > TAPS / 2)
        slot_sum = slot_sum - 21'(magnitude(window_value[j][31:16])) - 21'(magnitude(window_value[j][15:0]));
    end
  end

  // Branch 0 fills slots 0 to 3, so the sum of a window is complete from its
  // slot 5 until slot 1 of the next window, which covers c0 + 8.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_term <= '0;
      slot_valid <= 1'b0;
      slot_index <= '0;
    end else begin
      slot_term <= slot_sum;
      slot_valid <= window_valid && window_slot < 4'd4;
      slot_index <= window_slot[1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      centre_sum <= '0;
    else if (slot_valid && slot_index == 2'd0)
      centre_sum <= slot_term;
    else if (slot_valid)
      centre_sum <= centre_sum + slot_term;
  end

  // loop terms, c0 + 8 and c0 + 9
  assign centre_shift = 3'(centre_gain - 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_term <= '0;
      integral_term <= '0;
      proportional_term <= '0;
    end else if (shift_step) begin
      centre_term <= (centre_gain == 4'd0) ? 28'sd0 : 28'(centre_sum) <<< centre_shift;
      integral_term <= 29'(timing_error >>> gain_i);
      proportional_term <= timing_error >>> gain_p;
    end else if (sum_step) begin
      integral_term <= integral_term + 29'(centre_term);
    end
  end

  // Low halves and saturated control limits, c0 + 10. A write in this cycle
  // leaves zero low bits in the integrator, which the low sums anticipate.
  // The write strobe arrives late, so it selects between finished sums.
  assign integral_low_loop = 17'(integrator[15:0]) + 17'(integral_term[15:0]);
  assign integral_low_write = 17'(integral_term[15:0]);
  assign control_low_loop = 18'(integrator[15:0]) + 18'(integral_term[15:0]) + 18'(proportional_term[15:0]);
  assign control_low_write = 18'(integral_term[15:0]) + 18'(proportional_term[15:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral_low <= '0;
      control_carry <= '0;
      control_max <= '0;
      control_min <= '0;
    end else if (carry_step) begin
      integral_low <= integrator_write ? integral_low_write : integral_low_loop;
      control_carry <= integrator_write ? control_low_write[17:16] : control_low_loop[17:16];
      control_max <= proportional_term[25] ? 16'(27'sh7fff + ((27'(proportional_term) + 27'sh0ffff) >>> 16)) : 16'h7fff;
      control_min <= proportional_term[25] ? 16'h8000 : 16'(27'sh8000 + (27'(proportional_term) >>> 16));
    end
  end

  // integrator and steering word, c0 + 11
  assign integral_high = 18'(signed'(integrator[31:16])) + 18'(signed'(integral_term[28:16])) + 18'(integral_low[16]);
  assign integral_above = integral_high > 18'sd32767;
  assign integral_below = integral_high < -18'sd32768;

  always_comb begin
    if (integral_above)
      integral_loop = 32'h7fff_ffff;
    else if (integral_below)
      integral_loop = 32'h8000_0000;
    else
      integral_loop = {integral_high[15:0], integral_low[15:0]};
  end

  assign control_high = 19'(signed'(integrator[31:16])) + 19'(signed'(integral_term[28:16])) + 19'(signed'(proportional_term[25:16])) + 19'(control_carry);

  always_comb begin
    if (integral_above)
      control_loop = control_max;
    else if (integral_below)
      control_loop = control_min;
    else
      control_loop = saturate_high(control_high);
  end

  // a configuration write wins over the loop
  assign written = {write_value, 16'd0};
  assign control_written = 17'(signed'(write_value)) + 17'(signed'(proportional_term[25:16]));
  assign control_write = saturate_high(19'(control_written));

  always_comb begin
    if (integrator_write) begin
      integral_next = written;
      control_next = hold ? write_value : control_write;
    end else if (hold) begin
      integral_next = integrator;
      control_next = integrator[31:16];
    end else begin
      integral_next = integral_loop;
      control_next = control_loop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= '0;
      steer_word <= '0;
    end else if (update_step) begin
      integrator <= integral_next;
      steer_word <= control_next;
    end else if (integrator_write) begin
      integrator <= written;
    end
  end

  assign integrator_high = integrator[31:16];

endmodule
