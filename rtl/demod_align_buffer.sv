module demod_align_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [19:0] in_data,

  input  logic        room,
  input  logic        taking,
  input  logic        discard_all,
  input  logic        take,
  input  logic [8:0]  skip,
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

  logic        input_valid;
  logic [19:0] input_data;
  logic [8:0]  write_pointer;
  logic [8:0]  write_pointer_plus;
  logic [7:0]  drop_count_plus;
  logic        drop;
  logic        accept;
  logic        taken_full;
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

  // Write or drop one cycle after capture, as the sequencer's count allows. A frame that
  // takes from a full buffer makes room for the sample, but the word that the next sample
  // would overwrite is then still being read, so that sample is dropped. The frame decision
  // comes late, so it only selects between prepared values.
  assign accept = room && !taken_full || taking;
  assign write_enable = input_valid && accept;
  assign drop = input_valid && !accept;
  assign write_addr = write_pointer[7:0];
  assign write_data = {12'd0, input_data};
  assign arrival_count = {2'd0, arrival};
  assign write_pointer_plus = write_pointer + 9'd1;
  assign drop_count_plus = drop_count + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      taken_full <= 1'b0;
      arrival <= 1'b0;
      drop_count <= '0;
      drop_change <= 1'b0;
    end else begin
      write_pointer <= write_enable ? write_pointer_plus : write_pointer;
      taken_full <= input_valid && taking && !room;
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
    .read_enable    (read_enable),
    .read_addr      (read_addr),
    .read_data      (read_data),
    .released_next  (released_unused),
    .sample_older   (sample_older),
    .sample_newer   (sample_newer)
  );

endmodule
