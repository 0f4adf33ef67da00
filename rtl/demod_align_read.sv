module demod_align_read (
  input  logic        clk,
  input  logic        rst_n,

  // visible end of the buffer, one past the newest visible sample, in binary and gray code
  input  logic [8:0]  visible_end,
  input  logic [8:0]  visible_gray,

  // sequencer commands of the previous cycle
  input  logic        discard_all,
  input  logic        take,
  input  logic [8:0]  skip,
  input  logic        shed,

  // sram read port
  output logic        read_enable,
  output logic [7:0]  read_addr,
  input  logic [19:0] read_data,
  output logic [8:0]  released_next,
  output logic [8:0]  read_front,

  output logic [19:0] sample_older,
  output logic [19:0] sample_newer
);

  logic [8:0]  visible_last;
  logic [8:0]  visible_plus_last;
  logic [8:0]  head_last;
  logic [8:0]  head;
  logic [8:0]  head_plus;
  logic [8:0]  advanced_last;
  logic [8:0]  read_pointer;
  logic [8:0]  jump;
  logic        jump_forward;
  logic [2:0]  held;
  logic        advance;
  logic [8:0]  advanced;
  logic [3:0]  head_step_low;
  logic        head_end;
  logic [2:0]  read_lead;
  logic [2:0]  read_lead_next;
  logic [2:0]  held_plus;
  logic        at_end;
  logic        released_behind;
  logic [2:0]  fetch_lead;
  logic [2:0]  fetch_lead_next;
  logic [2:0]  fetch_ahead;
  logic [8:0]  fetch_jump;
  logic [8:0]  read_pointer_plus;
  logic [8:0]  released;
  logic [8:0]  fetch_last;
  logic [8:0]  fetch;
  logic [8:0]  fetch_plus;
  logic        fetch_forward;
  logic        fetch_issue;

  // read pipeline tags: address register, macro and read_data stages
  logic        request_valid;
  logic        request_extra;
  logic [8:0]  request_tag;
  logic        macro_valid;
  logic        macro_extra;
  logic [8:0]  macro_tag;
  logic        data_valid;
  logic        data_extra;
  logic [8:0]  data_tag;

  // four-word register stage, indexed by the low index bits
  logic [19:0] stage_data [4];
  logic [8:0]  stage_tag [4];
  logic [3:0]  stage_valid;

  // frame capture
  logic        older_pending_last;
  logic        newer_pending_last;
  logic [8:0]  older_index_last;
  logic [8:0]  newer_index_last;
  logic        older_pending;
  logic        newer_pending;
  logic [8:0]  older_index;
  logic [8:0]  newer_index;
  logic        older_bypass;
  logic        newer_bypass;
  logic [19:0] sample_older_held;
  logic [19:0] sample_newer_held;
  logic        older_in_stage;
  logic        newer_in_stage;
  logic        older_in_data;
  logic        newer_in_data;
  logic        older_in_flight;
  logic        newer_in_flight;
  logic        older_fetch;
  logic        newer_fetch;
  logic        newer_fetch_later;
  logic        extra_issue;
  logic [8:0]  extra_index;

  // A sum of two registers is compared with a third without a carry chain: bit i of the
  // sum matches when its carry-in equals the carry-out that bit i - 1 gives for the
  // carry-in it needs itself.
  function automatic logic sum_equals(input logic [8:0] first, input logic [8:0] second, input logic [8:0] value);
    logic [8:0] needed;
    logic [8:0] given;
    needed = first ^ second ^ value;
    given = {(first[7:0] ^ second[7:0]) & ~value[7:0] | ~(first[7:0] ^ second[7:0]) & first[7:0], 1'b0};
    return needed == given;
  endfunction

  // the head plus the skip plus a small constant, with the constant folded in by one carry-save level
  function automatic logic [8:0] skip_sum(input logic [1:0] extra);
    logic [8:0] partial;
    logic [8:0] carry;
    partial = head_last ^ skip ^ {7'd0, extra};
    carry = {head_last[7:0] & skip[7:0] | (head_last[7:0] ^ skip[7:0]) & {6'd0, extra}, 1'b0};
    return partial + carry;
  endfunction

  function automatic logic skip_sum_equals(input logic [1:0] extra, input logic [8:0] value);
    logic [8:0] partial;
    logic [8:0] carry;
    partial = head_last ^ skip ^ {7'd0, extra};
    carry = {head_last[7:0] & skip[7:0] | (head_last[7:0] ^ skip[7:0]) & {6'd0, extra}, 1'b0};
    return sum_equals(partial, carry, value);
  endfunction

  // A taken frame moves the head by its skip and two samples, and a shed by one. The head
  // and the word after it are formed directly, so no increment follows an add.
  assign head = discard_all ? visible_last : take ? skip_sum(2'd2) : shed ? head_last + 9'd1 : head_last;
  assign head_plus = discard_all ? visible_plus_last : take ? skip_sum(2'd3) : shed ? head_last + 9'd2 : head_last + 9'd1;

  // The sram read pointer is the advanced pointer of the previous cycle, moved up to the
  // head when a discard has passed it. A discard of a full cross-polar buffer moves the
  // head by 256 words, which sets the top bit of the difference, so the pointer counts as
  // passed unless the head is at most four words behind it. Without a discard the read
  // lead is at most four, so the test reduces to a compare of the head step with the lead.
  assign head_step_low = 4'(skip[2:0]) + 4'd2;
  assign jump = visible_last - advanced_last;
  assign jump_forward = discard_all ? jump != 9'd0 && jump[8:2] != 7'h7F
                      : take ? skip[8:3] != 6'd0 || head_step_low > 4'(read_lead)
                      : shed ? read_lead == 3'd0
                      : read_lead > 3'd4;
  assign read_pointer = jump_forward ? head : advanced_last;
  assign held = jump_forward ? 3'd0 : discard_all ? 3'(-jump[2:0]) : take ? read_lead - head_step_low[2:0]
              : shed ? read_lead - 3'd1 : read_lead;
  assign held_plus = held + 3'd1;
  assign read_pointer_plus = jump_forward ? head_plus : advanced_last + 9'd1;

  // end of the buffer, compared without forming the head
  assign head_end = discard_all ? visible_last == visible_end
                  : take ? skip_sum_equals(2'd2, visible_end)
                  : shed ? head_last + 9'd1 == visible_end
                  : head_last == visible_end;
  assign at_end = jump_forward ? head_end : (advanced_last ^ (advanced_last >> 1)) == visible_gray;
  assign advance = held < 3'd4 && !at_end;
  assign advanced = advance ? read_pointer_plus : read_pointer;
  assign read_lead_next = advance ? held_plus : held;

  // the released pointer trails the read pointer by at most one word per cycle
  assign released_behind = !jump_forward ? released != advanced_last
                         : discard_all ? released != visible_last
                         : take ? !skip_sum_equals(2'd2, released)
                         : shed ? released != head_last + 9'd1
                         : released != head_last;
  assign released_next = released_behind ? released + 9'd1 : released;

  // The co-polar write side takes the rule pointer as its fetched end. Frame reads delay a
  // physical fetch only after a skip of three or more, and a word that the write side may
  // then overwrite is still read at least one edge before it is written.
  assign read_front = advanced_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visible_last <= '0;
      visible_plus_last <= 9'd1;
      head_last <= '0;
      advanced_last <= '0;
      read_lead <= '0;
      released <= '0;
    end else begin
      visible_last <= visible_end;
      visible_plus_last <= visible_end + 9'd1;
      head_last <= head;
      advanced_last <= advanced;
      read_lead <= read_lead_next;
      released <= released_next;
    end
  end

  // physical reads follow the pointer rule, except for two cycles after a frame
  // start that needs samples the rule had not fetched
  assign fetch_jump = visible_last - fetch_last;
  assign fetch_forward = discard_all ? fetch_jump != 9'd0 && fetch_jump[8:2] != 7'h7F
                       : take ? skip[8:3] != 6'd0 || head_step_low > 4'(fetch_lead)
                       : shed ? fetch_lead == 3'd0
                       : fetch_lead > 3'd4;
  assign fetch = fetch_forward ? head : fetch_last;
  assign fetch_plus = fetch_forward ? head_plus : fetch_last + 9'd1;
  assign fetch_ahead = fetch_forward ? 3'd0 : discard_all ? 3'(-fetch_jump[2:0]) : take ? fetch_lead - head_step_low[2:0]
                     : shed ? fetch_lead - 3'd1 : fetch_lead;
  assign fetch_issue = !extra_issue && fetch_ahead != read_lead_next;
  assign fetch_lead_next = fetch_issue ? fetch_ahead + 3'd1 : fetch_ahead;

  assign read_enable = extra_issue || fetch_issue;
  assign read_addr = extra_issue ? extra_index[7:0] : fetch[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_last <= '0;
      fetch_lead <= '0;
      request_valid <= 1'b0;
      request_extra <= 1'b0;
      request_tag <= '0;
      macro_valid <= 1'b0;
      macro_extra <= 1'b0;
      macro_tag <= '0;
      data_valid <= 1'b0;
      data_extra <= 1'b0;
      data_tag <= '0;
    end else begin
      fetch_last <= fetch_issue ? fetch_plus : fetch;
      fetch_lead <= fetch_lead_next;
      request_valid <= read_enable;
      request_extra <= extra_issue;
      request_tag <= extra_issue ? extra_index : fetch;
      macro_valid <= request_valid;
      macro_extra <= request_extra;
      macro_tag <= request_tag;
      data_valid <= macro_valid;
      data_extra <= macro_extra;
      data_tag <= macro_tag;
    end
  end

  // register stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        stage_data[i] <= '0;
        stage_tag[i] <= '0;
      end
      stage_valid <= '0;
    end else begin
      if (discard_all)
        stage_valid <= '0;
      if (data_valid && !data_extra) begin
        stage_data[data_tag[1:0]] <= read_data;
        stage_tag[data_tag[1:0]] <= data_tag;
        stage_valid[data_tag[1:0]] <= 1'b1;
      end
    end
  end

  // frame samples are located in the cycle after the frame start, which is the cycle
  // in which the take command arrives
  assign older_pending = take || older_pending_last;
  assign newer_pending = take || newer_pending_last;
  assign older_index = take ? head_last + skip : older_index_last;
  assign newer_index = take ? skip_sum(2'd1) : newer_index_last;

  // In the check cycle a tag is matched against the previous head plus the skip, which
  // keeps the index adder off the path to the sram address. Every stage word is matched
  // and the index only selects the result.
  function automatic logic older_at(input logic [8:0] tag);
    return take ? sum_equals(head_last, skip, tag) : tag == older_index_last;
  endfunction

  function automatic logic newer_at(input logic [8:0] tag);
    return take ? skip_sum_equals(2'd1, tag) : tag == newer_index_last;
  endfunction

  always_comb begin
    older_in_stage = 1'b0;
    newer_in_stage = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (older_index[1:0] == 2'(i) && stage_valid[i] && older_at(stage_tag[i]))
        older_in_stage = 1'b1;
      if (newer_index[1:0] == 2'(i) && stage_valid[i] && newer_at(stage_tag[i]))
        newer_in_stage = 1'b1;
    end
    older_in_data = data_valid && older_at(data_tag);
    newer_in_data = data_valid && newer_at(data_tag);
    older_in_flight = macro_valid && older_at(macro_tag) || request_valid && older_at(request_tag);
    newer_in_flight = macro_valid && newer_at(macro_tag) || request_valid && newer_at(request_tag);
  end

  assign older_fetch = take && !older_in_stage && !older_in_data && !older_in_flight;
  assign newer_fetch = take && !newer_in_stage && !newer_in_data && !newer_in_flight;

  assign extra_issue = older_fetch || newer_fetch || newer_fetch_later;
  assign extra_index = older_fetch ? older_index : newer_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_pending_last <= 1'b0;
      newer_pending_last <= 1'b0;
      older_index_last <= '0;
      newer_index_last <= '0;
      newer_fetch_later <= 1'b0;
      older_bypass <= 1'b0;
      newer_bypass <= 1'b0;
      sample_older_held <= '0;
      sample_newer_held <= '0;
    end else begin
      newer_fetch_later <= older_fetch && newer_fetch;
      older_bypass <= older_pending && macro_valid && older_at(macro_tag);
      newer_bypass <= newer_pending && macro_valid && newer_at(macro_tag);
      older_index_last <= older_index;
      newer_index_last <= newer_index;

      if (take && older_in_stage) begin
        older_pending_last <= 1'b0;
        sample_older_held <= stage_data[older_index[1:0]];
      end else if (older_pending && older_in_data) begin
        older_pending_last <= 1'b0;
        sample_older_held <= read_data;
      end else begin
        older_pending_last <= older_pending;
      end

      if (take && newer_in_stage) begin
        newer_pending_last <= 1'b0;
        sample_newer_held <= stage_data[newer_index[1:0]];
      end else if (newer_pending && newer_in_data) begin
        newer_pending_last <= 1'b0;
        sample_newer_held <= read_data;
      end else begin
        newer_pending_last <= newer_pending;
      end
    end
  end

  // The second of two extra reads lands in read_data in the cycle of the line shift, so a
  // sample that arrives in that cycle is passed on from read_data directly.
  assign sample_older = older_bypass ? read_data : sample_older_held;
  assign sample_newer = newer_bypass ? read_data : sample_newer_held;

endmodule
