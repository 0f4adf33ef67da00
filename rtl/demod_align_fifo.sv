module demod_align_fifo (
  input  logic        clk_xpol,
  input  logic        xpol_rst_n,
  input  logic        running,
  input  logic        in_valid,
  input  logic [19:0] in_data,

  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        discard_all,
  input  logic        take,
  input  logic [8:0]  skip,
  input  logic        shed,
  output logic [2:0]  arrival_count,
  output logic        drop_change,
  output logic [7:0]  drop_count,

  // sram ports, write on clk_xpol and read on clk_core
  output logic        write_enable,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data,
  output logic        read_enable,
  output logic [7:0]  read_addr,
  input  logic [19:0] read_data,

  output logic [19:0] sample_older,
  output logic [19:0] sample_newer
);

  // write side
  localparam int HOLD = 6;

  logic        input_valid;
  logic [19:0] input_data;
  logic [HOLD-1:0] held_valid;
  logic [19:0] held_data [HOLD];
  logic        pending;
  logic [8:0]  write_pointer;
  logic [8:0]  write_gray;
  logic [7:0]  drop_binary;
  logic [7:0]  drop_gray;
  logic [8:0]  released_gray_xpol;
  logic        full;
  logic        drop;

  // read side
  logic [8:0]  write_gray_core;
  logic [8:0]  write_binary_core;
  logic [8:0]  visible_end;
  logic [8:0]  visible_gray;
  logic [7:0]  drop_gray_core;
  logic [7:0]  drop_gray_last;
  logic [8:0]  released_next;
  logic [8:0]  released_gray;
  logic [8:0]  read_front_unused;

  function automatic logic [8:0] gray_to_binary(input logic [8:0] gray);
    logic [8:0] binary;
    for (int i = 0; i < 9; i++)
      binary[i] = ^(gray >> i);
    return binary;
  endfunction

  // input register, stopped by the synchronized cross-polar reset
  always_ff @(posedge clk_xpol or negedge xpol_rst_n) begin
    if (!xpol_rst_n) begin
      input_valid <= 1'b0;
      input_data <= '0;
    end else begin
      input_valid <= in_valid && running;
      input_data <= in_data;
    end
  end

  // The write pointer never leads the synchronized released pointer by more than 256, so
  // the buffer is full exactly when the two differ in the top bit only. In gray code that
  // flips the top two bits, which avoids converting the synchronized pointer.
  assign full = released_gray_xpol == {~write_gray[8:7], write_gray[6:0]};

  // The released pointer reaches this side several cycles after the core has freed words,
  // so samples that meet a full buffer wait in the holding queue, oldest first. A sample that
  // arrives while the queue is full is dropped.
  assign pending = held_valid[0] || input_valid;
  assign write_enable = pending && !full;
  assign drop = held_valid[HOLD-1] && full && input_valid;
  assign write_addr = write_pointer[7:0];
  assign write_data = {12'd0, held_valid[0] ? held_data[0] : input_data};

  // the incremented values are formed from the registers, so the full flag only selects them
  always_ff @(posedge clk_xpol or negedge xpol_rst_n) begin
    if (!xpol_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      held_valid <= '0;
      for (int i = 0; i < HOLD; i++)
        held_data[i] <= '0;
      drop_binary <= '0;
      drop_gray <= '0;
    end else begin
      // holding queue, valid from entry 0 up, refilled behind the sample written
      if (!full && held_valid[0]) begin
        for (int i = 0; i < HOLD - 1; i++)
          held_data[i] <= held_valid[i + 1] ? held_data[i + 1] : input_data;
        held_data[HOLD-1] <= input_data;
        held_valid <= input_valid ? held_valid : held_valid >> 1;
      end else if (full && input_valid && !held_valid[HOLD-1]) begin
        for (int i = 0; i < HOLD; i++)
          if (!held_valid[i])
            held_data[i] <= input_data;
        held_valid <= {held_valid[HOLD-2:0], 1'b1};
      end

      if (write_enable) begin
        write_pointer <= write_pointer + 9'd1;
        write_gray <= (write_pointer + 9'd1) ^ ((write_pointer + 9'd1) >> 1);
      end
      if (drop) begin
        drop_binary <= drop_binary + 8'd1;
        drop_gray <= (drop_binary + 8'd1) ^ ((drop_binary + 8'd1) >> 1);
      end
    end
  end

  demod_sync #(.WIDTH(9)) u_sync_released (
    .clk      (clk_xpol),
    .rst_n    (xpol_rst_n),
    .async_in (released_gray),
    .sync_out (released_gray_xpol)
  );

  // read side
  demod_sync #(.WIDTH(9)) u_sync_write_pointer (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_core)
  );

  demod_sync #(.WIDTH(8)) u_sync_drop (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (drop_gray),
    .sync_out (drop_gray_core)
  );

  // The synchronized pointer and drop count are decoded into registers, so the sequencer
  // and the read side start from flops. This stage is the third clk_core edge of the
  // visibility delay. At most seven samples can become visible in one cycle while clk_xpol
  // is below three times clk_core.
  assign write_binary_core = gray_to_binary(write_gray_core);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      visible_end <= '0;
      visible_gray <= '0;
      arrival_count <= '0;
      drop_gray_last <= '0;
      drop_change <= 1'b0;
      drop_count <= '0;
      released_gray <= '0;
    end else begin
      visible_end <= write_binary_core;
      visible_gray <= write_gray_core;
      arrival_count <= write_binary_core[2:0] - visible_end[2:0];
      drop_gray_last <= drop_gray_core;
      drop_change <= drop_gray_core != drop_gray_last;
      drop_count <= 8'(gray_to_binary({1'b0, drop_gray_core}));
      released_gray <= released_next ^ (released_next >> 1);
    end
  end

  demod_align_read u_read (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .visible_end    (visible_end),
    .visible_gray   (visible_gray),
    .discard_all    (discard_all),
    .take           (take),
    .skip           (skip),
    .shed           (shed),
    .read_enable    (read_enable),
    .read_addr      (read_addr),
    .read_data      (read_data),
    .released_next  (released_next),
    .read_front     (read_front_unused),
    .sample_older   (sample_older),
    .sample_newer   (sample_newer)
  );

endmodule
