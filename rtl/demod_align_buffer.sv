module demod_align_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [19:0] in_data,

  input  logic        room,
  input  logic        filling,
  input  logic        discard_all,
  input  logic        take,
  input  logic [8:0]  skip,
  input  logic        shed,
  output logic        write_ready,
  output logic [2:0]  arrival_count,
  output logic        drop_change,
  output logic [7:0]  drop_count,

  // sram ports
  output logic        write_enable,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data,
  output logic        read_enable,
  output logic [7:0]  read_addr,
  input  logic [19:0] read_data,

  output logic [19:0] sample_older,
  output logic [19:0] sample_newer
);

  localparam int HOLD = 5;

  logic        input_valid;
  logic [19:0] input_data;
  logic [HOLD-1:0] held_valid;
  logic [19:0] held_data [HOLD];
  logic        pending;
  logic [19:0] pending_data;
  logic [8:0]  write_pointer;
  logic [8:0]  write_pointer_plus;
  logic [8:0]  read_front;
  logic [8:0]  occupied;
  logic        word_free;
  logic [7:0]  drop_count_plus;
  logic        keep;
  logic        drop;
  logic        arrival;
  logic [8:0]  released_unused;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_data <= '0;
    end else begin
      input_valid <= in_valid;
      input_data <= in_data;
    end
  end

  // A sample is written once the count allows or the branch fills, and once the read side
  // has fetched the word that it overwrites, because a write to a word that the sram reads at
  // the same edge corrupts the read. Until then it waits in the holding queue, oldest first and
  // ahead of the input register, and a sample that arrives while the queue is full is dropped.
  assign pending = held_valid[0] || input_valid;
  assign pending_data = held_valid[0] ? held_data[0] : input_data;
  assign occupied = write_pointer - read_front;
  assign word_free = !occupied[8];
  assign keep = room || filling;
  assign write_enable = pending && keep && word_free;
  assign write_ready = pending && word_free;
  assign drop = held_valid[HOLD-1] && !write_enable && input_valid;
  assign write_addr = write_pointer[7:0];
  assign write_data = {12'd0, pending_data};
  assign arrival_count = {2'd0, arrival};
  assign write_pointer_plus = write_pointer + 9'd1;
  assign drop_count_plus = drop_count + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      held_valid <= '0;
      for (int i = 0; i < HOLD; i++)
        held_data[i] <= '0;
      arrival <= 1'b0;
      drop_count <= '0;
      drop_change <= 1'b0;
    end else begin
      write_pointer <= write_enable ? write_pointer_plus : write_pointer;

      // holding queue, valid from entry 0 up, refilled behind the sample written
      if (write_enable && held_valid[0]) begin
        for (int i = 0; i < HOLD - 1; i++)
          held_data[i] <= held_valid[i + 1] ? held_data[i + 1] : input_data;
        held_data[HOLD-1] <= input_data;
        held_valid <= input_valid ? held_valid : held_valid >> 1;
      end else if (!write_enable && input_valid && !held_valid[HOLD-1]) begin
        for (int i = 0; i < HOLD; i++)
          if (!held_valid[i])
            held_data[i] <= input_data;
        held_valid <= {held_valid[HOLD-2:0], 1'b1};
      end

      arrival <= write_enable;
      drop_count <= drop ? drop_count_plus : drop_count;
      drop_change <= drop;
    end
  end

  demod_align_read u_read (
    .clk            (clk),
    .rst_n          (rst_n),
    .visible_end    (write_pointer),
    .visible_gray   (write_pointer ^ (write_pointer >> 1)),
    .discard_all    (discard_all),
    .take           (take),
    .skip           (skip),
    .shed           (shed),
    .read_enable    (read_enable),
    .read_addr      (read_addr),
    .read_data      (read_data),
    .released_next  (released_unused),
    .read_front     (read_front),
    .sample_older   (sample_older),
    .sample_newer   (sample_newer)
  );

endmodule
