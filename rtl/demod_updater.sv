module demod_updater (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] sample,
  input  logic [11:0] error_i,
  input  logic [11:0] error_q,
  input  logic [4:0]  step,
  input  logic        adapt,
  input  logic [31:0] tap,
  output logic [31:0] result
);

  // operand register
  logic signed [9:0] x_i;
  logic signed [9:0] x_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_i <= '0;
      x_q <= '0;
    end else begin
      x_i <= sample[19:10];
      x_q <= sample[9:0];
    end
  end

  // gradient u = g * conj(x) as a sum and a carry word
  // The sample sign bit weighs -g, which enters as ~g with its +1 in a correction row. The
  // negative product of u_q is taken as ~g * x + x.
  localparam int ROWS = 22;
  localparam int LEVELS = 7;
  localparam int COUNT [LEVELS + 1] = '{22, 15, 10, 7, 5, 4, 3, 2};

  // Rows are not sign extended. Each row keeps its sign bit inverted and the constant
  // row takes away the bias that this adds.
  function automatic logic [22:0] row(input logic select, input logic [11:0] g, input int k);
    logic [11:0] field;
    field = {~(select & g[11]), select ? g[10:0] : 11'd0};
    return 23'(field) << k;
  endfunction

  function automatic logic [ROWS-1:0][22:0] product_rows(input logic [11:0] g_a, input logic [9:0] x_a,
                                                         input logic [11:0] g_b, input logic [9:0] x_b);
    logic [ROWS-1:0][22:0] rows;
    logic [22:0] bias;
    rows = '0;
    bias = '0;
    for (int k = 0; k < 9; k++) begin
      rows[k] = row(x_a[k], g_a, k);
      rows[k + 10] = row(x_b[k], g_b, k);
      bias = bias + (23'd2 << (11 + k));
    end
    rows[9] = row(x_a[9], ~g_a, 9);
    rows[19] = row(x_b[9], ~g_b, 9);
    bias = bias + (23'd2 << 20);
    rows[20] = {12'd0, x_a[9] & x_b[9], x_a[9] ^ x_b[9], 9'd0} - bias;
    return rows;
  endfunction

  function automatic logic [1:0][22:0] compress(input logic [ROWS-1:0][22:0] rows);
    logic [ROWS-1:0][22:0] level;
    logic [ROWS-1:0][22:0] next;
    level = rows;
    for (int l = 0; l < LEVELS; l++) begin
      next = '0;
      for (int t = 0; t < COUNT[l] / 3; t++) begin
        next[2 * t] = level[3 * t] ^ level[3 * t + 1] ^ level[3 * t + 2];
        next[2 * t + 1] = ((level[3 * t] & level[3 * t + 1]) | (level[3 * t] & level[3 * t + 2])
                           | (level[3 * t + 1] & level[3 * t + 2])) << 1;
      end
      for (int r = 3 * (COUNT[l] / 3); r < COUNT[l]; r++)
        next[r - COUNT[l] / 3] = level[r];
      level = next;
    end
    return level[1:0];
  endfunction

  logic [ROWS-1:0][22:0] rows_i;
  logic [ROWS-1:0][22:0] rows_q;
  logic [1:0][22:0]      reduced_i;
  logic [1:0][22:0]      reduced_q;

  always_comb begin
    rows_i = product_rows(error_i, x_i, error_q, x_q);
    rows_q = product_rows(error_q, x_i, ~error_i, x_q);
    rows_q[21] = 23'(x_q);
  end

  assign reduced_i = compress(rows_i);
  assign reduced_q = compress(rows_q);

  // the lower eight bits are added here, the rest in the shift stage
  logic [8:0]  low_i_next;
  logic [8:0]  low_q_next;
  logic [7:0]  low_i;
  logic [7:0]  low_q;
  logic        low_carry_i;
  logic        low_carry_q;
  logic [14:0] sum_i;
  logic [14:0] carry_i;
  logic [14:0] sum_q;
  logic [14:0] carry_q;

  assign low_i_next = {1'b0, reduced_i[0][7:0]} + {1'b0, reduced_i[1][7:0]};
  assign low_q_next = {1'b0, reduced_q[0][7:0]} + {1'b0, reduced_q[1][7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_i <= '0;
      low_q <= '0;
      low_carry_i <= 1'b0;
      low_carry_q <= 1'b0;
      sum_i <= '0;
      carry_i <= '0;
      sum_q <= '0;
      carry_q <= '0;
    end else begin
      low_i <= low_i_next[7:0];
      low_q <= low_q_next[7:0];
      low_carry_i <= low_i_next[8];
      low_carry_q <= low_q_next[8];
      sum_i <= reduced_i[0][22:8];
      carry_i <= reduced_i[1][22:8];
      sum_q <= reduced_q[0][22:8];
      carry_q <= reduced_q[1][22:8];
    end
  end

  // step by right shift, keeping the bit below for the rounding:
  // rnd(u, mu) = (u >>> mu) + u[mu - 1]
  logic signed [22:0] gradient_i;
  logic signed [22:0] gradient_q;
  logic signed [22:0] shifted_i;
  logic signed [22:0] shifted_q;
  logic               round_i;
  logic               round_q;

  assign gradient_i = {sum_i + carry_i + 15'(low_carry_i), low_i};
  assign gradient_q = {sum_q + carry_q + 15'(low_carry_q), low_q};

  // A branch that may not adapt steps by zero, which keeps its tap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted_i <= '0;
      shifted_q <= '0;
      round_i <= 1'b0;
      round_q <= 1'b0;
    end else begin
      shifted_i <= adapt ? gradient_i >>> step : 23'sd0;
      shifted_q <= adapt ? gradient_q >>> step : 23'sd0;
      round_i <= adapt && step != 5'd0 && gradient_i[step - 5'd1];
      round_q <= adapt && step != 5'd0 && gradient_q[step - 5'd1];
    end
  end

  // new tap, saturated and registered
  logic [15:0] next_i;
  logic [15:0] next_q;

  demod_tap_step u_step_i (
    .tap     (tap[31:16]),
    .shifted (shifted_i),
    .round   (round_i),
    .result  (next_i)
  );

  demod_tap_step u_step_q (
    .tap     (tap[15:0]),
    .shifted (shifted_q),
    .round   (round_q),
    .result  (next_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= {next_i, next_q};
    end
  end

endmodule
