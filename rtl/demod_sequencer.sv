module demod_sequencer
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        xpol_active,

  input  logic [3:0]  branch_enable,
  input  logic [8:0]  delay [BRANCHES],
  input  logic signed [9:0] delay_negative [BRANCHES],
  input  logic [3:0]  delay_write,
  input  logic [7:0]  starve_periods,
  input  logic [3:0]  events_clear,

  // buffers
  input  logic [2:0]  arrival_count [BRANCHES],
  input  logic [3:0]  drop_change,
  input  logic [1:0]  write_ready,
  output logic [1:0]  room,
  output logic [1:0]  accept_fill,
  output logic [3:0]  discard_all,
  output logic [3:0]  take,
  output logic [8:0]  skip [BRANCHES],
  output logic [3:0]  shed,

  output logic        line_shift,
  output logic [3:0]  line_present,
  output logic [3:0]  run_mask,
  output logic [3:0]  fill_mask,
  output logic [15:0] symbol_count,
  output logic [7:0]  starved_count [BRANCHES],
  output logic [7:0]  overflow_count [BRANCHES]
);

  typedef enum logic [1:0] {
    OFF  = 2'd0,
    FILL = 2'd1,
    RUN  = 2'd2
  } branch_state_t;

  branch_state_t state [BRANCHES];
  logic [11:0] silence_count [BRANCHES];
  logic [11:0] starve_limit;
  // one sample of arrival jitter leaves a branch silent for 22 cycles at most
  localparam logic [11:0] SILENCE_LIMIT = 12'd23;
  logic [3:0]  silent;
  logic [3:0]  quiet;
  logic [3:0]  off;
  logic [3:0]  running;
  logic [3:0]  filling;
  logic [3:0]  leaving_off;
  logic [3:0]  full_run;
  logic [3:0]  starve;
  logic [3:0]  restart_early;
  logic [3:0]  restart;
  logic signed [5:0]  beyond_margin [BRANCHES];
  logic [3:0]  at_capacity;
  logic [3:0]  beyond_capacity;
  logic [3:0]  over_limit;
  logic [3:0]  shed_now;
  logic [3:0]  shed_kept;
  logic [3:0]  capacity_last;
  logic [3:0]  start_at_capacity;
  logic [3:0]  fill_at_capacity;
  logic [3:0]  waited;
  logic        backlog;
  logic [3:0]  run_short;
  logic        trim_first;
  logic        trim_second;
  logic [3:0]  trim;
  logic [3:0]  shed_fill;
  logic [3:0]  shed_trim;
  logic        no_delay_write;
  logic        trial_start [BRANCHES + 1];
  logic [3:0]  trial_present [BRANCHES + 1];
  logic [8:0]  trial_skip [BRANCHES + 1][BRANCHES];
  logic signed [10:0] trial_joined [BRANCHES + 1];

  // the slack register holds the slack without the samples that become visible in this cycle
  logic signed [10:0] slack_base [BRANCHES];
  logic [3:0]  fresh;
  logic signed [11:0] base [BRANCHES];
  logic signed [11:0] slack [BRANCHES];
  logic signed [11:0] slack_taken [BRANCHES];
  logic signed [11:0] slack_shed [BRANCHES];
  logic signed [11:0] ready_base [BRANCHES];
  logic signed [5:0]  ready_margin [BRANCHES];
  logic signed [5:0]  full_margin [BRANCHES];
  logic signed [5:0]  accept_margin [BRANCHES];
  logic signed [5:0]  ready_held [BRANCHES];
  logic signed [5:0]  full_held [BRANCHES];
  logic signed [5:0]  accept_held [BRANCHES];
  logic signed [5:0]  ready_kept [BRANCHES];
  logic signed [5:0]  ready_taken [BRANCHES];
  logic signed [5:0]  full_kept [BRANCHES];
  logic signed [5:0]  accept_kept [BRANCHES];
  logic signed [5:0]  ready_shed [BRANCHES];
  logic signed [5:0]  full_shed [BRANCHES];
  logic signed [5:0]  accept_shed [BRANCHES];
  logic signed [5:0]  full_joined [BRANCHES][BRANCHES];
  logic signed [5:0]  accept_joined [BRANCHES][BRANCHES];
  logic signed [5:0]  ready_next [BRANCHES];
  logic signed [5:0]  full_next [BRANCHES];
  logic signed [5:0]  accept_next [BRANCHES];
  logic [3:0]  reference;
  logic [3:0]  trial_reference [BRANCHES + 1];
  logic signed [11:0] base_difference [BRANCHES][BRANCHES];
  logic signed [5:0]  base_margin [BRANCHES][BRANCHES];
  logic signed [4:0]  arrival_difference [BRANCHES][BRANCHES];
  logic [8:0]  difference [BRANCHES][BRANCHES];
  logic [3:0]  slack_ready;
  logic [3:0]  count_full;
  logic [3:0]  silence_limit;
  logic [3:0]  silence_long;
  logic [3:0]  at_least [BRANCHES];
  logic [3:0]  present;
  logic signed [10:0] slack_joined;
  logic [8:0]  skip_next [BRANCHES];
  logic        spacing_done;
  logic        start;
  logic [4:0]  spacing;
  logic [15:0] symbol_next;
  logic [4:0]  start_delay;
  logic [3:0]  present_mask;

  // three operands reduced by one carry-save level, so each sum is one carry chain
  function automatic logic signed [11:0] sum3(input logic signed [11:0] first,
                                               input logic signed [11:0] second,
                                               input logic signed [11:0] third,
                                               input logic carry_in);
    logic [11:0] partial;
    logic [10:0] carry;
    partial = first ^ second ^ third;
    carry = (first[10:0] & second[10:0]) | (first[10:0] & third[10:0]) | (second[10:0] & third[10:0]);
    return partial + {carry, carry_in};
  endfunction

  // clamp a difference to -16 .. 15, which keeps its sign after adding up to seven arrivals
  function automatic logic signed [5:0] margin(input logic signed [11:0] value);
    if (value > 12'sd15)
      return 6'sd15;
    else if (value < -12'sd16)
      return -6'sd16;
    else
      return value[5:0];
  endfunction

  // a clamped margin reaches zero with the arrivals of this cycle
  function automatic logic reaches(input logic signed [5:0] value, input logic [2:0] arrivals);
    logic [5:0] needed;
    needed = 6'(-value);
    return !value[5] || (needed[5:3] == 3'd0 && arrivals >= needed[2:0]);
  endfunction

  assign starve_limit = {starve_periods, 4'd0};

  // slack of this cycle, a restarted branch starting from minus its delay
  always_comb begin
    for (int b = 0; b < BRANCHES; b++) begin
      base[b] = fresh[b] ? 12'(delay_negative[b]) : 12'(slack_base[b]);
      slack[b] = base[b] + $signed({9'd0, arrival_count[b]});
      slack_taken[b] = base[b] + ($signed({9'd0, arrival_count[b]}) - 12'sd2);
      slack_shed[b] = base[b] + ($signed({9'd0, arrival_count[b]}) - 12'sd1);
    end
  end

  // The arrivals are late, so every comparison is formed from the registers alone and
  // clamped to a few bits, and the arrivals are added to the clamped margin. The margins
  // of the slack register are held in registers of their own, formed from the candidates
  // for its next value, so only a fresh branch computes a margin here.
  always_comb begin
    for (int b = 0; b < BRANCHES; b++) begin
      ready_base[b] = base[b] - 12'sd2;
      ready_margin[b] = fresh[b] ? margin(ready_base[b]) : ready_held[b];
      full_margin[b] = fresh[b] ? -6'sd16 : full_held[b];
      accept_margin[b] = fresh[b] ? -6'sd16 : accept_held[b];
      slack_ready[b] = reaches(ready_margin[b], arrival_count[b]);
      count_full[b] = reaches(full_margin[b], arrival_count[b]);
      beyond_margin[b] = accept_margin[b] - 6'sd1;
      at_capacity[b] = reaches(accept_margin[b], arrival_count[b]);
      beyond_capacity[b] = reaches(beyond_margin[b], arrival_count[b]);
    end
  end

  // the co-polar input registers write while the count is below 260, or in FILL
  assign room = ~beyond_capacity[1:0];
  assign accept_fill = filling[1:0];

  // A branch in FILL keeps at most 259 samples unless it joins. A co-polar one discards its
  // oldest sample as it writes one at 259 or more. The cross-polar write side cannot see the
  // state, so a cross-polar one discards its oldest in the cycle in which its count passes 259.
  assign over_limit = {beyond_capacity[3:2], at_capacity[1:0] & write_ready};
  assign shed_now = filling & ~restart & ~present & over_limit;

  // A branch that holds 259 samples has no room for a larger reference slack. While the running
  // branches hold the backlog of a starvation, each frame start that leaves a FILL or RUN branch
  // at 259 makes them discard two samples, one in each of the next two cycles, in which no frame
  // can start, and so does a FILL branch left at 259 by two frame starts in a row. The test is
  // made in the cycle after the start from registers alone, to keep it off the frame decision.
  // The count is that of the start, because a co-polar branch may discard in the start itself.
  always_comb begin
    for (int b = 0; b < BRANCHES; b++) begin
      start_at_capacity[b] = (filling[b] || running[b]) && !fresh[b] && capacity_last[b];
      fill_at_capacity[b] = filling[b] && !fresh[b] && capacity_last[b];
      run_short[b] = running[b] && ready_margin[b][5];
    end
  end

  assign trim_first = spacing == 5'd1 && running != 4'd0 && run_short == 4'd0
                      && (backlog && start_at_capacity != 4'd0 || (fill_at_capacity & waited) != 4'd0);
  assign trim = trim_first || trim_second ? running : 4'd0;

  // A restart recomputes the margins and a join takes priority, so the slack and margin
  // registers select the shed from the early terms alone.
  assign shed_kept = filling & over_limit | trim;

  // pairwise slack differences
  always_comb begin
    for (int b = 0; b < BRANCHES; b++)
      for (int c = 0; c < BRANCHES; c++) begin
        arrival_difference[b][c] = $signed({2'b00, arrival_count[b]}) - $signed({2'b00, arrival_count[c]});
        base_difference[b][c] = b == c ? 12'sd0 : base[b] - base[c];
        difference[b][c] = 9'(base_difference[b][c]) + 9'(arrival_difference[b][c]);
        base_margin[b][c] = margin(base_difference[b][c]);
        at_least[b][c] = b == c || !(base_margin[b][c] + arrival_difference[b][c] < 6'sd0);
      end
  end

  // branch conditions in this cycle
  always_comb begin
    for (int b = 0; b < BRANCHES; b++) begin
      off[b] = !branch_enable[b] || (b >= 2 && !xpol_active);
      running[b] = !off[b] && state[b] == RUN;
      filling[b] = !off[b] && state[b] == FILL;
      leaving_off[b] = !off[b] && state[b] == OFF;
      quiet[b] = arrival_count[b] == 3'd0;
      silence_limit[b] = silence_count[b] >= starve_limit;
      silence_long[b] = silence_count[b] >= SILENCE_LIMIT;
      silent[b] = quiet[b] && silence_limit[b];
      full_run[b] = running[b] && count_full[b];
    end
  end

  // starvation and restarts
  always_comb begin
    for (int b = 0; b < BRANCHES; b++) begin
      starve[b] = running[b] && starve_periods != 8'd0 && silent[b] && silence_long[b];
      if (running[b] && full_run != 4'd0 && ready_margin[b] < 6'sd0 && quiet[b] && silence_long[b])
        starve[b] = 1'b1;
      restart_early[b] = leaving_off[b] || drop_change[b] || starve[b];
      restart[b] = restart_early[b] || delay_write[b];
    end
  end

  // backlog of a starvation, held until a frame start leaves RUN empty or some branch in it short
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      backlog <= 1'b0;
    else if (starve != 4'd0)
      backlog <= 1'b1;
    else if (spacing == 5'd1 && (running == 4'd0 || run_short != 4'd0))
      backlog <= 1'b0;
  end

  // FILL branches left at 259 by the last frame start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      waited <= '0;
    else
      for (int b = 0; b < BRANCHES; b++)
        if (off[b] || restart[b])
          waited[b] <= 1'b0;
        else if (spacing == 5'd1)
          waited[b] <= fill_at_capacity[b];
  end

  assign spacing_done = spacing == 5'd16;

  // The delay strobes come late from the configuration port, so the frame decision is
  // formed for no delay write and for a write to each branch, and the strobes select
  // one. They decode a single register address, so at most one of them is set.
  always_comb begin
    for (int v = 0; v <= BRANCHES; v++) begin
      logic [3:0] trial_restart;
      logic [3:0] run_kept;
      logic [3:0] fill_kept;
      logic [3:0] candidate;
      logic [3:0] leader;
      logic [3:0] join_frame;
      logic       run_ready;
      logic       fill_ready;

      trial_restart = restart_early;
      if (v < BRANCHES)
        trial_restart[v] = 1'b1;
      run_kept = running & ~trial_restart;
      fill_kept = filling & ~trial_restart;

      // start rule
      run_ready = run_kept != 4'd0 && (run_kept & ~slack_ready) == 4'd0;
      fill_ready = run_kept == 4'd0 && (fill_kept & slack_ready) != 4'd0;
      trial_start[v] = spacing_done && (run_ready || fill_ready);
      candidate = run_kept != 4'd0 ? run_kept : fill_kept & slack_ready;

      // The reference is the lowest-numbered candidate with the least slack. A fill branch
      // joins when its slack reaches that of some candidate, which without running branches
      // is any fill branch that is ready.
      for (int b = 0; b < BRANCHES; b++) begin
        leader[b] = candidate[b];
        join_frame[b] = run_kept == 4'd0 && fill_kept[b] && slack_ready[b];
        for (int c = 0; c < BRANCHES; c++) begin
          if (candidate[c] && c < b && at_least[b][c])
            leader[b] = 1'b0;
          if (candidate[c] && c > b && !at_least[c][b])
            leader[b] = 1'b0;
          if (run_kept[c] && at_least[b][c])
            join_frame[b] = fill_kept[b];
        end
      end

      trial_reference[v] = leader;
      trial_present[v] = trial_start[v] ? (run_kept | join_frame) : 4'd0;

      // A present branch advances its head by two and skips nothing, and a joining branch
      // skips its slack in excess of the reference. The buffers read the skip only with a
      // take, so it is selected by the branch state rather than by the join.
      for (int b = 0; b < BRANCHES; b++) begin
        trial_skip[v][b] = '0;
        for (int c = 0; c < BRANCHES; c++)
          if (!running[b] && leader[c])
            trial_skip[v][b] = trial_skip[v][b] | difference[b][c];
      end

      // a joining branch continues from the reference slack less the two samples taken
      trial_joined[v] = '0;
      for (int c = 0; c < BRANCHES; c++)
        if (leader[c])
          trial_joined[v] = trial_joined[v] | slack_taken[c][10:0];
    end
  end

  // select the decision of this cycle
  always_comb begin
    no_delay_write = delay_write == 4'd0;
    start = no_delay_write && trial_start[BRANCHES];
    present = no_delay_write ? trial_present[BRANCHES] : 4'd0;
    slack_joined = no_delay_write ? trial_joined[BRANCHES] : '0;
    reference = no_delay_write ? trial_reference[BRANCHES] : 4'd0;
    for (int b = 0; b < BRANCHES; b++)
      skip_next[b] = no_delay_write ? trial_skip[BRANCHES][b] : '0;
    for (int v = 0; v < BRANCHES; v++) begin
      start = start | (delay_write[v] && trial_start[v]);
      present = present | (delay_write[v] ? trial_present[v] : 4'd0);
      slack_joined = slack_joined | (delay_write[v] ? trial_joined[v] : '0);
      reference = reference | (delay_write[v] ? trial_reference[v] : 4'd0);
      for (int b = 0; b < BRANCHES; b++)
        skip_next[b] = skip_next[b] | (delay_write[v] ? trial_skip[v][b] : '0);
    end
  end

  // margins of every candidate for the next slack, the delay being unchanged unless a restart follows
  always_comb begin
    for (int b = 0; b < BRANCHES; b++) begin
      ready_kept[b] = margin(12'($signed(slack[b][10:0])) - 12'sd2);
      ready_taken[b] = margin(12'($signed(slack_taken[b][10:0])) - 12'sd2);
      full_kept[b] = margin(sum3(12'($signed(slack[b][10:0])), {3'd0, delay[b]}, -12'sd258, 1'b0));
      accept_kept[b] = margin(sum3(12'($signed(slack[b][10:0])), {3'd0, delay[b]}, -12'sd259, 1'b0));
      ready_shed[b] = margin(12'($signed(slack_shed[b][10:0])) - 12'sd2);
      full_shed[b] = margin(sum3(12'($signed(slack_shed[b][10:0])), {3'd0, delay[b]}, -12'sd258, 1'b0));
      accept_shed[b] = margin(sum3(12'($signed(slack_shed[b][10:0])), {3'd0, delay[b]}, -12'sd259, 1'b0));
      for (int c = 0; c < BRANCHES; c++) begin
        full_joined[b][c] = margin(sum3(12'($signed(slack_taken[c][10:0])), {3'd0, delay[b]}, -12'sd258, 1'b0));
        accept_joined[b][c] = margin(sum3(12'($signed(slack_taken[c][10:0])), {3'd0, delay[b]}, -12'sd259, 1'b0));
      end
    end
  end

  // A joining branch takes the margins of the reference slack. This loop is kept apart from the
  // one above, because a branch can join on the margin of a higher-numbered reference.
  always_comb begin
    for (int b = 0; b < BRANCHES; b++) begin
      ready_next[b] = '0;
      full_next[b] = '0;
      accept_next[b] = '0;
      for (int c = 0; c < BRANCHES; c++)
        if (reference[c]) begin
          ready_next[b] = ready_next[b] | ready_taken[c];
          full_next[b] = full_next[b] | full_joined[b][c];
          accept_next[b] = accept_next[b] | accept_joined[b][c];
        end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BRANCHES; b++) begin
        ready_held[b] <= '0;
        full_held[b] <= '0;
        accept_held[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BRANCHES; b++) begin
        if (present[b] && !running[b]) begin
          ready_held[b] <= ready_next[b];
          full_held[b] <= full_next[b];
          accept_held[b] <= accept_next[b];
        end else if (present[b]) begin
          ready_held[b] <= ready_taken[b];
          full_held[b] <= full_joined[b][b];
          accept_held[b] <= accept_joined[b][b];
        end else if (shed_kept[b]) begin
          ready_held[b] <= ready_shed[b];
          full_held[b] <= full_shed[b];
          accept_held[b] <= accept_shed[b];
        end else begin
          ready_held[b] <= ready_kept[b];
          full_held[b] <= full_kept[b];
          accept_held[b] <= accept_kept[b];
        end
      end
    end
  end

  // slack bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BRANCHES; b++)
        slack_base[b] <= '0;
      fresh <= '1;
    end else begin
      for (int b = 0; b < BRANCHES; b++) begin
        if (off[b] || restart[b])
          slack_base[b] <= '0;
        else if (present[b] && !running[b])
          slack_base[b] <= slack_joined;
        else if (present[b])
          slack_base[b] <= slack_taken[b][10:0];
        else if (shed_kept[b])
          slack_base[b] <= slack_shed[b][10:0];
        else
          slack_base[b] <= slack[b][10:0];
      end

      // a discarded branch reads its delay afresh in the next cycle, which also covers a new delay
      fresh <= off | restart;
    end
  end

  // buffer commands, acted on by the buffers one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_all <= '0;
      take <= '0;
      shed_fill <= '0;
      shed_trim <= '0;
      trim_second <= 1'b0;
      capacity_last <= '0;
      for (int b = 0; b < BRANCHES; b++) begin
        skip[b] <= '0;
      end
    end else begin
      discard_all <= restart | off;
      take <= present;
      shed_fill <= shed_now;
      shed_trim <= trim;
      trim_second <= trim_first;
      capacity_last <= at_capacity;
      for (int b = 0; b < BRANCHES; b++) begin
        skip[b] <= skip_next[b];
      end
    end
  end

  assign shed = shed_fill | shed_trim;

  // branch states and silence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BRANCHES; b++) begin
        state[b] <= OFF;
        silence_count[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BRANCHES; b++) begin
        if (off[b])
          state[b] <= OFF;
        else if (restart[b])
          state[b] <= FILL;
        else if (present[b])
          state[b] <= RUN;

        // a full branch gathers no silence, because its samples may wait to be written
        if (restart[b] || !quiet[b] || at_capacity[b])
          silence_count[b] <= restart[b] ? 12'd0 : 12'd1;
        else if (silence_count[b] != 12'd4095)
          silence_count[b] <= silence_count[b] + 12'd1;
      end
    end
  end

  // event counters, a clear still counts an event of the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BRANCHES; b++) begin
        starved_count[b] <= '0;
        overflow_count[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BRANCHES; b++) begin
        if (events_clear[b])
          starved_count[b] <= {7'd0, starve[b]};
        else if (starve[b] && starved_count[b] != 8'hFF)
          starved_count[b] <= starved_count[b] + 8'd1;

        if (events_clear[b])
          overflow_count[b] <= {7'd0, drop_change[b]};
        else if (drop_change[b] && overflow_count[b] != 8'hFF)
          overflow_count[b] <= overflow_count[b] + 8'd1;
      end
    end
  end

  // frame spacing, count and the line shift five cycles after the start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing <= 5'd16;
      symbol_count <= '0;
      symbol_next <= 16'd1;
      start_delay <= '0;
      present_mask <= '0;
    end else begin
      if (start)
        spacing <= 5'd1;
      else if (!spacing_done)
        spacing <= spacing + 5'd1;

      // the incremented count is held ready, so the start only selects it
      if (start) begin
        symbol_count <= symbol_next;
        symbol_next <= symbol_next + 16'd1;
      end

      // the take register holds the present mask in the cycle after the start
      if (start_delay[0])
        present_mask <= take;

      start_delay <= {start_delay[3:0], start};
    end
  end

  assign line_shift = start_delay[4];
  assign line_present = present_mask;

  always_comb begin
    for (int b = 0; b < BRANCHES; b++) begin
      run_mask[b] = state[b] == RUN;
      fill_mask[b] = state[b] == FILL;
    end
  end

endmodule
