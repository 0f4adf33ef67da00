module demod_cfg_port
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_in_valid,
  input  logic [15:0] cfg_in_data,
  output logic        cfg_in_ready,
  output logic        cfg_out_valid,
  output logic [15:0] cfg_out_data,
  input  logic        cfg_out_ready,

  // register file
  output logic        write_strobe,
  output logic [7:0]  write_address,
  output logic [15:0] write_data,
  output logic [7:0]  read_address,
  input  logic [15:0] read_value,
  input  logic        read_needs_escape
);

  typedef enum logic [1:0] {
    HUNT    = 2'd0,
    HEADER  = 2'd1,
    ADDRESS = 2'd2,
    DATA    = 2'd3
  } parser_state_t;

  // input queue
  logic [15:0] in_queue [2];
  logic [1:0]  in_sync;
  logic [1:0]  in_escape;
  logic        arriving_sync;
  logic        arriving_escape;
  logic [1:0]  in_count;
  logic [1:0]  in_count_next;
  logic        in_accept;
  logic        in_pop;

  // parser
  parser_state_t parser_state;
  parser_state_t parser_state_next;
  logic        escape;
  logic        escape_next;
  logic [15:0] word;
  logic [15:0] packet_word;
  logic        packet_word_valid;
  logic        header_ok;
  logic        request_read;
  logic [2:0]  request_length;
  logic [7:0]  request_address;
  logic [2:0]  data_index;
  logic        load;
  logic        load_status;
  logic        load_read;
  logic        started;
  logic [7:0]  address;

  // response generator
  logic        generator_busy;
  logic        generator_sync;
  logic [1:0]  generator_step;
  logic [15:0] generator_header;
  logic [15:0] generator_address_word;
  logic [7:0]  generator_register;
  logic [3:0]  generator_left;
  logic        generator_escaped;
  logic [15:0] generator_escaped_word;

  logic        source_busy;
  logic        source_sync;
  logic [1:0]  source_step;
  logic [15:0] source_header;
  logic [15:0] source_address_word;
  logic [7:0]  source_register;
  logic [3:0]  source_left;
  logic        move;
  logic [15:0] move_word;
  logic [15:0] load_word;
  logic [15:0] generator_word;

  // output queue
  logic [15:0] out_queue [32];
  logic [31:0] out_write_select;
  logic [31:0] out_following_select;
  logic [5:0]  out_count;
  logic        out_pop;
  logic [15:0] out_following;
  logic [15:0] out_pop_data;
  logic [15:0] out_idle_data;

  localparam logic [1:0] STEP_HEADER = 2'd0;
  localparam logic [1:0] STEP_ADDRESS = 2'd1;
  localparam logic [1:0] STEP_DATA = 2'd2;

  // step 1: the parser takes one word while the generator is empty
  // The queue is empty in the first cycle after reset, so the pop needs no start flag.
  assign in_pop = !generator_busy && in_count != 2'd0;
  assign word = in_queue[0];

  always_comb begin
    packet_word = word;
    packet_word_valid = 1'b0;
    escape_next = escape;
    if (in_pop) begin
      if (escape) begin
        packet_word = word ^ 16'h0100;
        packet_word_valid = 1'b1;
        escape_next = 1'b0;
      end else if (in_escape[0] && parser_state != HUNT) begin
        escape_next = 1'b1;
      end else if (!in_sync[0] && parser_state != HUNT) begin
        packet_word_valid = 1'b1;
      end
    end
  end

  assign header_ok = packet_word[15:12] == 4'hA
                     && !packet_word[11]
                     && packet_word[6:0] == (7'h7F ^ {2'b00, packet_word[11:10], packet_word[9:7]});

  always_comb begin
    parser_state_next = parser_state;
    load = 1'b0;
    load_read = 1'b0;
    write_strobe = 1'b0;
    if (in_pop && !escape && in_sync[0]) begin
      parser_state_next = HEADER;
    end else if (packet_word_valid) begin
      case (parser_state)
        HEADER: begin
          if (header_ok)
            parser_state_next = ADDRESS;
          else
            parser_state_next = HUNT;
        end
        ADDRESS: begin
          if (packet_word[15:8] != 8'd0) begin
            parser_state_next = HUNT;
          end else if (request_read) begin
            parser_state_next = HEADER;
            load = 1'b1;
            load_read = 1'b1;
          end else begin
            parser_state_next = DATA;
          end
        end
        DATA: begin
          write_strobe = 1'b1;
          if (data_index == request_length) begin
            parser_state_next = HEADER;
            load = 1'b1;
          end
        end
        default: parser_state_next = HUNT;
      endcase
    end
  end

  // The write address is a register of its own, so the register strobes decode flops.
  assign write_address = address;
  assign write_data = packet_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parser_state <= HUNT;
      escape <= 1'b0;
      request_read <= 1'b0;
      request_length <= '0;
      request_address <= '0;
      data_index <= '0;
      address <= '0;
      started <= 1'b0;
    end else begin
      parser_state <= parser_state_next;
      escape <= escape_next;
      started <= 1'b1;
      if (packet_word_valid && parser_state == HEADER) begin
        request_read <= packet_word[10];
        request_length <= packet_word[9:7];
      end
      if (packet_word_valid && parser_state == ADDRESS) begin
        request_address <= packet_word[7:0];
        address <= packet_word[7:0];
        data_index <= '0;
      end
      if (write_strobe) begin
        data_index <= data_index + 3'd1;
        address <= address + 8'd1;
      end
    end
  end

  // the status packet is loaded in the first cycle after reset
  assign load_status = !started;

  always_comb begin
    source_busy = generator_busy;
    source_sync = generator_sync;
    source_step = generator_step;
    source_header = generator_header;
    source_address_word = generator_address_word;
    source_register = generator_register;
    source_left = generator_left;
    if (load_status) begin
      source_busy = 1'b1;
      source_sync = 1'b1;
      source_step = STEP_HEADER;
      source_header = {4'hA, 2'd3, 3'd3, 7'h7F ^ {2'b00, 2'd3, 3'd3}};
      source_address_word = 16'h8000;
      source_register = 8'h00;
      source_left = 4'd4;
    end else if (load) begin
      source_busy = 1'b1;
      source_sync = 1'b0;
      source_step = STEP_HEADER;
      source_header = {4'hA, 1'b1, load_read, request_length, 7'h7F ^ {2'b00, 1'b1, load_read, request_length}};
      source_address_word = {8'd0, load_read ? packet_word[7:0] : request_address};
      source_register = load_read ? packet_word[7:0] : request_address;
      source_left = load_read ? {1'b0, request_length} + 4'd1 : 4'd0;
    end
  end

  // step 2: the generator moves one word while the output queue has room
  // A data word moves only from a busy generator, which no load changes in that cycle, so
  // the read multiplexer is addressed from a flop.
  assign move = source_busy && out_count != 6'd32;
  assign read_address = generator_register;

  always_comb begin
    if (generator_sync)
      generator_word = CFG_SYNC;
    else if (generator_step == STEP_HEADER)
      generator_word = generator_header;
    else if (generator_step == STEP_ADDRESS)
      generator_word = generator_address_word;
    else if (generator_escaped)
      generator_word = generator_escaped_word;
    else if (read_needs_escape)
      generator_word = CFG_ESC;
    else
      generator_word = read_value;
  end

  // a loaded header comes from the request flops
  always_comb begin
    if (load_status)
      load_word = CFG_SYNC;
    else
      load_word = {4'hA, 1'b1, request_read, request_length, 7'h7F ^ {2'b00, 1'b1, request_read, request_length}};
  end

  assign move_word = generator_busy ? generator_word : load_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generator_busy <= 1'b0;
      generator_sync <= 1'b0;
      generator_step <= STEP_HEADER;
      generator_header <= '0;
      generator_address_word <= '0;
      generator_register <= '0;
      generator_left <= '0;
      generator_escaped <= 1'b0;
      generator_escaped_word <= '0;
    end else begin
      generator_busy <= source_busy;
      generator_sync <= source_sync;
      generator_step <= source_step;
      generator_header <= source_header;
      generator_address_word <= source_address_word;
      generator_register <= source_register;
      generator_left <= source_left;
      if (move) begin
        if (source_sync) begin
          generator_sync <= 1'b0;
        end else if (source_step == STEP_HEADER) begin
          generator_step <= STEP_ADDRESS;
        end else if (source_step == STEP_ADDRESS) begin
          generator_step <= STEP_DATA;
          generator_busy <= source_left != 4'd0;
        end else if (!generator_escaped && read_needs_escape) begin
          generator_escaped <= 1'b1;
          generator_escaped_word <= read_value ^ 16'h0100;
        end else begin
          generator_escaped <= 1'b0;
          generator_register <= generator_register + 8'd1;
          generator_left <= generator_left - 4'd1;
          generator_busy <= generator_left != 4'd1;
        end
      end
    end
  end

  // step 3: queue transfers
  assign in_accept = cfg_in_valid && cfg_in_ready;
  assign arriving_sync = cfg_in_data == CFG_SYNC;
  assign arriving_escape = cfg_in_data == CFG_ESC;
  assign in_count_next = in_count - {1'b0, in_pop} + {1'b0, in_accept};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_queue[0] <= '0;
      in_queue[1] <= '0;
      in_sync <= '0;
      in_escape <= '0;
      in_count <= '0;
      cfg_in_ready <= 1'b0;
    end else begin
      in_count <= in_count_next;
      if (in_pop) begin
        in_queue[0] <= in_queue[1];
        in_sync[0] <= in_sync[1];
        in_escape[0] <= in_escape[1];
        if (in_accept) begin
          in_queue[in_count == 2'd2 ? 1 : 0] <= cfg_in_data;
          in_sync[in_count == 2'd2 ? 1 : 0] <= arriving_sync;
          in_escape[in_count == 2'd2 ? 1 : 0] <= arriving_escape;
        end
      end else if (in_accept) begin
        in_queue[in_count[0]] <= cfg_in_data;
        in_sync[in_count[0]] <= arriving_sync;
        in_escape[in_count[0]] <= arriving_escape;
      end
      // step 4
      cfg_in_ready <= in_count_next <= 2'd1;
    end
  end

  // output queue
  // The head is kept in its own register, so the port is driven from a flop. The entry under
  // the write select is written in every cycle. It is free unless the queue is full, and then
  // it is the head, which is never read from the queue again.
  assign out_pop = cfg_out_valid && cfg_out_ready;

  always_comb begin
    out_following = '0;
    for (int i = 0; i < 32; i++)
      out_following = out_following | (out_following_select[i] ? out_queue[i] : 16'd0);
  end

  assign out_pop_data = out_count != 6'd1 ? out_following : move_word;
  assign out_idle_data = out_count == 6'd0 ? move_word : cfg_out_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 32; i++)
        out_queue[i] <= '0;
      out_write_select <= 32'd1;
      out_following_select <= 32'd2;
      out_count <= '0;
      cfg_out_valid <= 1'b0;
      cfg_out_data <= '0;
    end else begin
      for (int i = 0; i < 32; i++)
        if (out_write_select[i])
          out_queue[i] <= move_word;
      if (move)
        out_write_select <= {out_write_select[30:0], out_write_select[31]};
      if (out_pop)
        out_following_select <= {out_following_select[30:0], out_following_select[31]};
      out_count <= out_count + {5'd0, move} - {5'd0, out_pop};
      cfg_out_valid <= move || out_count > 6'd1 || (out_count == 6'd1 && !out_pop);
      cfg_out_data <= out_pop ? out_pop_data : out_idle_data;
    end
  end

endmodule
