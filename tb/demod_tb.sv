module demod_tb;

  localparam int MAX_CORE_CYCLES = 262144;
  localparam int MAX_XPOL_CYCLES = 262144;
  localparam int MAX_REQUESTS = 4096;
  localparam int MAX_SYMBOLS = 16384;
  localparam int MAX_RESPONSES = 8192;
  localparam int PARAM_COUNT = 9;
  localparam int DRIVE_DELAY_PS = 1000;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int MAX_MISMATCHES = 20;

  // ports
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        cp_main_valid = 1'b0;
  logic [19:0] cp_main_data = '0;
  logic        cp_div_valid = 1'b0;
  logic [19:0] cp_div_data = '0;

  logic        clk_xpol = 1'b0;
  logic        rst_xpol_n = 1'b0;
  logic        xp_main_valid = 1'b0;
  logic [19:0] xp_main_data = '0;
  logic        xp_div_valid = 1'b0;
  logic [19:0] xp_div_data = '0;

  logic        cfg_in_valid = 1'b0;
  logic [15:0] cfg_in_data = '0;
  logic        cfg_in_ready;
  logic        cfg_out_valid;
  logic [15:0] cfg_out_data;
  logic        cfg_out_ready = 1'b0;

  logic [15:0] steer_word;
  logic        soft_valid;
  logic [23:0] soft_data;
  logic [7:0]  scan_out;

  demod dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .cp_main_valid (cp_main_valid),
    .cp_main_data  (cp_main_data),
    .cp_div_valid  (cp_div_valid),
    .cp_div_data   (cp_div_data),
    .clk_xpol      (clk_xpol),
    .rst_xpol_n    (rst_xpol_n),
    .xp_main_valid (xp_main_valid),
    .xp_main_data  (xp_main_data),
    .xp_div_valid  (xp_div_valid),
    .xp_div_data   (xp_div_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_ready (cfg_out_ready),
    .steer_word    (steer_word),
    .soft_valid    (soft_valid),
    .soft_data     (soft_data),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .scan_mode     (1'b0)
  );

  // case data
  string       case_name;
  string       case_folder;
  logic [31:0] params [PARAM_COUNT];
  logic [47:0] core_inputs [MAX_CORE_CYCLES];
  logic [43:0] xpol_inputs [MAX_XPOL_CYCLES];
  logic [47:0] requests [MAX_REQUESTS];
  logic [71:0] symbols [MAX_SYMBOLS];
  logic [15:0] responses [MAX_RESPONSES];

  int core_period;
  int xpol_period;
  int xpol_offset;
  int core_cycles;
  int xpol_cycles;
  int request_count;
  int symbol_count;
  int response_count;
  bit workload;

  // progress
  int     next_request;
  longint offer_cycle;
  int     next_symbol;
  int     next_response;
  int     symbols_seen;
  int     first_symbol_cycle;
  int     last_symbol_cycle;
  bit     symbol_since_reset;
  int     mismatches;

  // outputs of the cycle before
  logic        previous_rst_core_n;
  logic [23:0] previous_soft_data;
  logic [15:0] previous_steer_word;
  logic        previous_out_valid;
  logic        previous_out_ready;
  logic [15:0] previous_out_data;

  function automatic void mismatch(int cycle, string text);
    mismatches++;
    $display("MISMATCH cycle %0d: %s", cycle, text);
  endfunction

  // stop at once, because $finish would let the caller run on to the end of the time step
  function automatic void abandon(string text);
    $display("%s", text);
    $display("BENCH FAIL");
    $fatal(1);
  endfunction

  // data lines of a hex file
  function automatic int count_values(string path);
    int    file;
    int    count;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      abandon($sformatf("cannot open %s", path));
    count = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() > 0 && line.getc(0) inside {["0":"9"], ["a":"f"], ["A":"F"]})
        count++;
    end
    $fclose(file);
    return count;
  endfunction

  function automatic void check_count(string file_name, int expected, int limit);
    int found;
    if (expected > limit)
      abandon($sformatf("%s: %0d values exceed the testbench limit of %0d", file_name, expected, limit));
    found = count_values({case_folder, file_name});
    if (found != expected)
      abandon($sformatf("%s holds %0d values, params.hex gives %0d", file_name, found, expected));
  endfunction

  task automatic load_case();
    real period_ns;
    int  period_ps;

    if (!$value$plusargs("case=%s", case_name))
      abandon("no +case=NAME given");
    case_folder = {"tests/cases/", case_name, "/"};

    check_count("params.hex", PARAM_COUNT, PARAM_COUNT);
    $readmemh({case_folder, "params.hex"}, params);
    core_period = params[0];
    xpol_period = params[1];
    xpol_offset = params[2];
    core_cycles = params[3];
    xpol_cycles = params[4];
    request_count = params[5];
    symbol_count = params[6];
    response_count = params[7];
    workload = params[8][0];

    // the drive point must fall inside the high phase of both clocks
    if (core_period <= 2 * DRIVE_DELAY_PS || xpol_period <= 2 * DRIVE_DELAY_PS || xpol_offset < 0)
      abandon("params.hex: clock periods or offset out of range");
    if (core_cycles < 1)
      abandon("params.hex: no core cycles");

    if (!$value$plusargs("period_ns=%f", period_ns))
      abandon("no +period_ns given");
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps > core_period + 1 || period_ps < core_period - 1)
      abandon($sformatf("+period_ns=%0.3f does not match the case's core period of %0d ps", period_ns, core_period));

    check_count("core.hex", core_cycles, MAX_CORE_CYCLES);
    check_count("xpol.hex", xpol_cycles, MAX_XPOL_CYCLES);
    check_count("requests.hex", request_count, MAX_REQUESTS);
    check_count("symbols.hex", symbol_count, MAX_SYMBOLS);
    check_count("responses.hex", response_count, MAX_RESPONSES);
    $readmemh({case_folder, "core.hex"}, core_inputs);
    if (xpol_cycles > 0)
      $readmemh({case_folder, "xpol.hex"}, xpol_inputs);
    if (request_count > 0)
      $readmemh({case_folder, "requests.hex"}, requests);
    if (symbol_count > 0)
      $readmemh({case_folder, "symbols.hex"}, symbols);
    if (response_count > 0)
      $readmemh({case_folder, "responses.hex"}, responses);

    for (int i = 0; i < symbol_count; i++) begin
      if (symbols[i][71:40] >= core_cycles || (i > 0 && symbols[i][71:40] <= symbols[i - 1][71:40]))
        abandon($sformatf("symbols.hex: symbol %0d has cycle %0d out of order or range", i, symbols[i][71:40]));
    end

    $display("case %s: %0d core cycles of %0d ps, %0d xpol cycles of %0d ps from %0d ps, %0d requests, %0d symbols, %0d responses",
             case_name, core_cycles, core_period, xpol_cycles, xpol_period, xpol_offset,
             request_count, symbol_count, response_count);
  endtask

  // clk_core cycle inputs
  function automatic void drive_core(int cycle);
    longint earliest;

    {rst_core_n, cp_main_valid, cp_main_data, cp_div_valid, cp_div_data, cfg_out_ready} = core_inputs[cycle][43:0];

    // a word stays offered through a reset until it is accepted
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    if (next_request < request_count) begin
      earliest = longint'(requests[next_request][47:16]);
      if (longint'(cycle) >= earliest && longint'(cycle) >= offer_cycle) begin
        cfg_in_valid = 1'b1;
        cfg_in_data = requests[next_request][15:0];
      end
    end
  endfunction

  // clk_core cycle outputs, sampled ahead of the edge that ends the cycle
  function automatic void check_core(int cycle);
    logic [31:0] expected_cycle;
    logic [23:0] expected_data;
    logic [15:0] expected_steer;

    // skip cycle 0, because a netlist started from random state may take its reset only at edge 1
    if (cycle == 0) begin
      previous_rst_core_n = 1'b0;
      return;
    end

    if (!rst_core_n && cfg_in_ready)
      mismatch(cycle, "cfg_in_ready is high while rst_core_n is low");

    // holds between symbols and while a response word waits
    if (rst_core_n && previous_rst_core_n) begin
      if (!soft_valid && soft_data != previous_soft_data)
        mismatch(cycle, $sformatf("soft_data changed from %06h to %06h between symbols", previous_soft_data, soft_data));
      if (steer_word != previous_steer_word && !(symbol_since_reset && cycle == last_symbol_cycle + 9))
        mismatch(cycle, $sformatf("steer_word changed from %04h to %04h outside cycle c0 + 12 of a symbol",
                                  previous_steer_word, steer_word));
      if (previous_out_valid && !previous_out_ready && (!cfg_out_valid || cfg_out_data != previous_out_data))
        mismatch(cycle, $sformatf("cfg_out word %04h withdrawn before it was taken", previous_out_data));
    end

    if (cfg_in_valid && cfg_in_ready) begin
      next_request++;
      offer_cycle = longint'(cycle) + 1;
    end

    expected_cycle = next_symbol < symbol_count ? symbols[next_symbol][71:40] : '1;
    expected_data = symbols[next_symbol][39:16];
    expected_steer = symbols[next_symbol][15:0];
    if (soft_valid) begin
      if (symbols_seen == 0)
        first_symbol_cycle = cycle;
      last_symbol_cycle = cycle;
      symbol_since_reset = 1'b1;
      symbols_seen++;
    end
    if (soft_valid && expected_cycle != cycle) begin
      if (next_symbol < symbol_count)
        mismatch(cycle, $sformatf("unexpected symbol soft_data %06h, symbol %0d is due in cycle %0d",
                                  soft_data, next_symbol, expected_cycle));
      else
        mismatch(cycle, $sformatf("unexpected symbol soft_data %06h after all %0d symbols", soft_data, symbol_count));
    end else if (expected_cycle == cycle) begin
      if (!soft_valid)
        mismatch(cycle, $sformatf("symbol %0d missing, expected soft_data %06h", next_symbol, expected_data));
      else if (soft_data != expected_data || steer_word != expected_steer)
        mismatch(cycle, $sformatf("symbol %0d soft_data %06h steer_word %04h, expected %06h %04h",
                                  next_symbol, soft_data, steer_word, expected_data, expected_steer));
      next_symbol++;
    end

    if (cfg_out_valid && cfg_out_ready) begin
      if (next_response >= response_count)
        mismatch(cycle, $sformatf("extra response word %04h after all %0d words", cfg_out_data, response_count));
      else if (cfg_out_data != responses[next_response])
        mismatch(cycle, $sformatf("response word %0d is %04h, expected %04h",
                                  next_response, cfg_out_data, responses[next_response]));
      next_response++;
    end

    if (!rst_core_n)
      symbol_since_reset = 1'b0;
    previous_rst_core_n = rst_core_n;
    previous_soft_data = soft_data;
    previous_steer_word = steer_word;
    previous_out_valid = cfg_out_valid;
    previous_out_ready = cfg_out_ready;
    previous_out_data = cfg_out_data;
  endfunction

  function automatic void finish_run(int cycle);
    real cycles_per_symbol;

    if (cycle < core_cycles) begin
      $display("stopped after %0d mismatches", mismatches);
    end else begin
      if (next_symbol < symbol_count)
        mismatch(cycle, $sformatf("%0d of %0d symbols did not come, the first due in cycle %0d",
                                  symbol_count - next_symbol, symbol_count, symbols[next_symbol][71:40]));
      if (next_response < response_count)
        mismatch(cycle, $sformatf("%0d of %0d response words did not come, the first %04h",
                                  response_count - next_response, response_count, responses[next_response]));
    end

    if (workload) begin
      if (symbols_seen < 2) begin
        mismatch(cycle, "too few symbols for the throughput figure");
      end else begin
        cycles_per_symbol = real'(last_symbol_cycle - first_symbol_cycle) / real'(symbols_seen - 1);
        $display("FIGURE cycles_per_symbol %0.3f", cycles_per_symbol);
      end
    end

    $display("case %s ends in cycle %0d: %0d symbols, %0d of %0d requests accepted, %0d response words, %0d mismatches",
             case_name, cycle, symbols_seen, next_request, request_count, next_response, mismatches);
    if (mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // core clock, stimulus and checks
  task automatic run_core();
    int high = core_period / 2;
    int cycle;

    for (cycle = 0; cycle < core_cycles && mismatches < MAX_MISMATCHES; cycle++) begin
      clk_core = 1'b1;
      #(DRIVE_DELAY_PS * 1ps);
      drive_core(cycle);
      #((high - DRIVE_DELAY_PS) * 1ps);
      check_core(cycle);
      clk_core = 1'b0;
      #((core_period - high) * 1ps);
    end
    finish_run(cycle);
  endtask

  // cross-polar clock and stimulus
  task automatic run_xpol();
    int high = xpol_period / 2;

    #(xpol_offset * 1ps);
    for (int cycle = 0; ; cycle++) begin
      clk_xpol = 1'b1;
      #(DRIVE_DELAY_PS * 1ps);

      // past the end of xpol.hex the reset level stays and no sample is offered
      if (cycle < xpol_cycles) begin
        {rst_xpol_n, xp_main_valid, xp_main_data, xp_div_valid, xp_div_data} = xpol_inputs[cycle][42:0];
      end else begin
        xp_main_valid = 1'b0;
        xp_div_valid = 1'b0;
      end

      #((high - DRIVE_DELAY_PS) * 1ps);
      clk_xpol = 1'b0;
      #((xpol_period - high) * 1ps);
    end
  endtask

  task automatic watchdog();
    #(real'(core_cycles + WATCHDOG_CYCLES) * real'(core_period) * 1ps);
    abandon($sformatf("watchdog expired after %0d core cycles", core_cycles + WATCHDOG_CYCLES));
  endtask

  initial begin
    next_request = 0;
    offer_cycle = 0;
    next_symbol = 0;
    next_response = 0;
    symbols_seen = 0;
    first_symbol_cycle = 0;
    last_symbol_cycle = 0;
    symbol_since_reset = 1'b0;
    mismatches = 0;

    load_case();
    fork
      run_xpol();
      watchdog();
    join_none
    run_core();
  end

endmodule
