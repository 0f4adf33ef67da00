module demod_snapshot
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        symbol_start,
  input  logic        second_read_start,
  input  logic        first_read_start,
  input  logic        save_request,
  input  logic [3:0]  save_entry,
  input  logic        restore_request,
  input  logic [3:0]  restore_entry,
  input  logic        window_valid,
  input  logic [3:0]  window_slot,
  input  logic [31:0] window_value [TILES],
  output logic        restore,
  output logic [31:0] restore_value [TILES]
);

  logic [3:0]  restore_entry_symbol;
  logic        save_window;
  logic [3:0]  save_entry_window;
  logic        save_now;
  logic [3:0]  save_entry_now;
  logic [63:0] save_data;
  logic [63:0] save_mask;

  logic        first_busy;
  logic [3:0]  first_slot;
  logic [3:0]  first_entry;
  logic [1:0]  first_branch_d1;
  logic [1:0]  first_branch_d2;
  logic [1:0]  first_branch_d3;

  logic [3:0]  sram_enable;
  logic [3:0]  sram_write;
  logic [5:0]  sram_addr [BRANCHES];
  logic [63:0] sram_write_data [BRANCHES];
  logic [63:0] sram_write_mask [BRANCHES];
  logic [63:0] sram_read_data [BRANCHES];

  // At three tiles an entry is six words: the first tiles of each slot in words 0 to 3,
  // and the third tiles of slots 0 and 1 in word 4 and of slots 2 and 3 in word 5.
  logic        second_read [BRANCHES];
  logic [5:0]  second_read_addr;
  logic        second_write [BRANCHES];
  logic [5:0]  second_write_addr;
  logic [31:0] second_write_data;
  logic        second_write_high;

  function automatic logic [5:0] word_address(input logic [3:0] entry, input logic [1:0] slot, input logic second);
    if (SNAP_WORDS == 4)
      return {entry, slot};
    else if (second)
      return 6'({entry, 2'b00} + {entry, 1'b0} + 6'd4 + {5'd0, slot[1]});
    else
      return 6'({entry, 2'b00} + {entry, 1'b0} + {4'd0, slot});
  endfunction

  // restore of this symbol, as prepared by the previous monitor step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore <= 1'b0;
      restore_entry_symbol <= '0;
    end else if (symbol_start) begin
      restore <= restore_request;
      restore_entry_symbol <= restore_entry;
    end
  end

  // save: the request of the monitor step is held from slot 0 to the end of the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      save_window <= 1'b0;
      save_entry_window <= '0;
    end else if (window_valid && window_slot == 4'd0) begin
      save_window <= save_request;
      save_entry_window <= save_entry;
    end
  end

  assign save_now = window_valid && ((window_slot == 4'd0) ? save_request : save_window);
  assign save_entry_now = (window_slot == 4'd0) ? save_entry : save_entry_window;

  // Two tiles to a word, tile 0 in the low half. A single tile also writes
  // the unused upper half, so that the mask flops in the wrapper stay constant.
  if (TILES == 1) begin : g_save_one
    assign save_data = {32'd0, window_value[0]};
  end else begin : g_save_two
    assign save_data = {window_value[1], window_value[0]};
  end

  assign save_mask = '1;

  // Restore reads: slot k is requested in cycle c0 + 6 + k and reaches the
  // macro one cycle later through the wrapper's input flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_busy <= 1'b0;
      first_slot <= '0;
      first_entry <= '0;
    end else if (first_read_start) begin
      first_busy <= restore;
      first_slot <= '0;
      first_entry <= restore_entry_symbol;
    end else if (first_busy) begin
      first_slot <= first_slot + 4'd1;
      if (first_slot == 4'd15)
        first_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_branch_d1 <= '0;
      first_branch_d2 <= '0;
      first_branch_d3 <= '0;
    end else begin
      first_branch_d1 <= first_slot[3:2];
      first_branch_d2 <= first_branch_d1;
      first_branch_d3 <= first_branch_d2;
    end
  end

  // sram ports: the schedule never puts two requests on one sram in a cycle
  always_comb begin
    for (int b = 0; b < BRANCHES; b++) begin
      sram_enable[b] = 1'b0;
      sram_write[b] = 1'b0;
      sram_addr[b] = word_address(first_entry, first_slot[1:0], 1'b0);
      sram_write_data[b] = save_data;
      sram_write_mask[b] = save_mask;
      if (save_now && window_slot[3:2] == 2'(b)) begin
        sram_enable[b] = 1'b1;
        sram_write[b] = 1'b1;
        sram_addr[b] = word_address(save_entry_now, window_slot[1:0], 1'b0);
      end else if (second_write[b]) begin
        sram_enable[b] = 1'b1;
        sram_write[b] = 1'b1;
        sram_addr[b] = second_write_addr;
        sram_write_data[b] = {second_write_data, second_write_data};
        sram_write_mask[b] = second_write_high ? {32'hffff_ffff, 32'd0} : {32'd0, 32'hffff_ffff};
      end else if (second_read[b]) begin
        sram_enable[b] = 1'b1;
        sram_addr[b] = second_read_addr;
      end else if (first_busy && first_slot[3:2] == 2'(b)) begin
        sram_enable[b] = 1'b1;
      end
    end
  end

  demod_sram_1p u_snap_0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .addr       (sram_addr[0]),
    .write_data (sram_write_data[0]),
    .write_mask (sram_write_mask[0]),
    .read_data  (sram_read_data[0])
  );

  demod_sram_1p u_snap_1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .addr       (sram_addr[1]),
    .write_data (sram_write_data[1]),
    .write_mask (sram_write_mask[1]),
    .read_data  (sram_read_data[1])
  );

  demod_sram_1p u_snap_2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (sram_enable[2]),
    .write      (sram_write[2]),
    .addr       (sram_addr[2]),
    .write_data (sram_write_data[2]),
    .write_mask (sram_write_mask[2]),
    .read_data  (sram_read_data[2])
  );

  demod_sram_1p u_snap_3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (sram_enable[3]),
    .write      (sram_write[3]),
    .addr       (sram_addr[3]),
    .write_data (sram_write_data[3]),
    .write_mask (sram_write_mask[3]),
    .read_data  (sram_read_data[3])
  );

  // restored values of the first word
  for (genvar j = 0; j < TILES && j < 2; j++) begin : g_first_value
    assign restore_value[j] = sram_read_data[first_branch_d3][32 * j +: 32];
  end

  // At three tiles the third tile's word is read four cycles ahead and written
  // four cycles late, so that no sram sees two requests in one cycle.
  if (TILES > 2) begin : g_second_word
    logic        second_busy;
    logic [3:0]  second_slot;
    logic [3:0]  second_entry;
    logic [1:0]  second_branch_d1;
    logic [1:0]  second_branch_d2;
    logic [1:0]  second_branch_d3;
    logic [2:0]  second_high_delay;
    logic [31:0] second_value [4];
    logic [3:0]  delay_valid;
    logic [1:0]  delay_branch [4];
    logic [5:0]  delay_addr [4];
    logic [3:0]  delay_high;
    logic [31:0] delay_data [4];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second_busy <= 1'b0;
        second_slot <= '0;
        second_entry <= '0;
      end else if (second_read_start) begin
        second_busy <= restore;
        second_slot <= '0;
        second_entry <= restore_entry_symbol;
      end else if (second_busy) begin
        second_slot <= second_slot + 4'd1;
        if (second_slot == 4'd15)
          second_busy <= 1'b0;
      end
    end

    assign second_read_addr = word_address(second_entry, second_slot[1:0], 1'b1);

    for (genvar b = 0; b < BRANCHES; b++) begin : g_read
      assign second_read[b] = second_busy && second_slot[3:2] == 2'(b);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second_branch_d1 <= '0;
        second_branch_d2 <= '0;
        second_branch_d3 <= '0;
        second_high_delay <= '0;
        for (int i = 0; i < 4; i++)
          second_value[i] <= '0;
      end else begin
        second_branch_d1 <= second_slot[3:2];
        second_branch_d2 <= second_branch_d1;
        second_branch_d3 <= second_branch_d2;
        second_high_delay <= {second_high_delay[1:0], second_slot[0]};
        second_value[0] <= sram_read_data[second_branch_d3][32 * second_high_delay[2] +: 32];
        for (int i = 1; i < 4; i++)
          second_value[i] <= second_value[i - 1];
      end
    end

    assign restore_value[TILES - 1] = second_value[3];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_valid <= '0;
        delay_high <= '0;
        for (int i = 0; i < 4; i++) begin
          delay_branch[i] <= '0;
          delay_addr[i] <= '0;
          delay_data[i] <= '0;
        end
      end else begin
        delay_valid <= {delay_valid[2:0], save_now};
        delay_high <= {delay_high[2:0], window_slot[0]};
        delay_branch[0] <= window_slot[3:2];
        delay_addr[0] <= word_address(save_entry_now, window_slot[1:0], 1'b1);
        delay_data[0] <= window_value[TILES - 1];
        for (int i = 1; i < 4; i++) begin
          delay_branch[i] <= delay_branch[i - 1];
          delay_addr[i] <= delay_addr[i - 1];
          delay_data[i] <= delay_data[i - 1];
        end
      end
    end

    assign second_write_addr = delay_addr[3];
    assign second_write_data = delay_data[3];
    assign second_write_high = delay_high[3];

    for (genvar b = 0; b < BRANCHES; b++) begin : g_write
      assign second_write[b] = delay_valid[3] && delay_branch[3] == 2'(b);
    end
  end else begin : g_one_word
    assign second_read_addr = '0;
    assign second_write_addr = '0;
    assign second_write_data = '0;
    assign second_write_high = 1'b0;
    for (genvar b = 0; b < BRANCHES; b++) begin : g_none
      assign second_read[b] = 1'b0;
      assign second_write[b] = 1'b0;
    end
  end

endmodule
