module ingress_queue (
  input  logic        clock,
  input  logic        reset,

  input  logic        ing_valid,
  input  logic [31:0] ing_desc,
  output logic        ready,
  output logic [23:0] ing_full,

  input  logic [11:0] egress_enable,

  input  logic        pop_valid,
  input  logic [4:0]  pop_queue,
  output logic        load_valid,
  output logic [4:0]  load_queue,
  output logic [8:0]  load_size,
  output logic [3:0]  load_info,
  output logic        refill_valid,
  output logic [8:0]  refill_size,
  output logic [3:0]  refill_info,
  output logic [31:0] pop_data,

  output logic        return_valid,
  output logic [1:0]  return_class,
  output logic [8:0]  return_size,
  input  logic        return_ready,
  output logic        drop,
  output logic        flush_busy
);

  // match phase, in step with the matcher
  logic phase;

  always_ff @(posedge clock) begin
    if (reset) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  logic [11:0] enabled;

  always_ff @(posedge clock) begin
    if (reset) begin
      enabled <= 12'd0;
    end else begin
      enabled <= egress_enable;
    end
  end

  // queue state
  logic [2:0] count [24];
  logic [1:0] read_pointer [24];

  // NP enqueue number of each pair, modulo 8
  logic [2:0] non_posted_entered [12];

  // Queue numbers are decoded once, and every per-queue look-up is an and-or
  // over the decoded lines.
  function automatic logic [23:0] decode(input logic [4:0] number);
    return 24'(1) << number;
  endfunction

  function automatic logic [2:0] count_of(input logic [23:0] select, input logic [71:0] counts);
    logic [2:0] result;
    result = 3'd0;
    for (int q = 0; q < 24; q++) begin
      result = result | ({3{select[q]}} & counts[3*q +: 3]);
    end
    return result;
  endfunction

  function automatic logic [1:0] pointer_of(input logic [23:0] select, input logic [47:0] pointers);
    logic [1:0] result;
    result = 2'd0;
    for (int q = 0; q < 24; q++) begin
      result = result | ({2{select[q]}} & pointers[2*q +: 2]);
    end
    return result;
  endfunction

  logic [71:0] counts;
  logic [47:0] pointers;

  for (genvar q = 0; q < 24; q++) begin : flat
    assign counts[3*q +: 3] = count[q];
    assign pointers[2*q +: 2] = read_pointer[q];
  end

  // pop seen one cycle late
  logic        popped_valid;
  logic [4:0]  popped_queue;
  logic [23:0] popped;

  always_ff @(posedge clock) begin
    if (reset) begin
      popped_valid <= 1'b0;
    end else begin
      popped_valid <= pop_valid;
    end
  end

  always_ff @(posedge clock) begin
    popped_queue <= pop_queue;
  end

  assign popped = popped_valid ? decode(popped_queue) : 24'd0;

  // input register
  logic        held_valid;
  logic [31:0] held;
  logic [3:0]  held_egress;
  logic [1:0]  held_class;
  logic [8:0]  held_size;
  logic        held_reserved;
  logic        held_drop;
  logic [4:0]  held_queue;
  logic [23:0] held_select;
  logic [2:0]  held_count;
  logic        held_popped;
  logic        held_room;
  logic        enqueue;
  logic        drop_leave;
  logic        held_leaves;

  assign held_egress = held[3:0];
  assign held_class = held[5:4];
  assign held_size = held[14:6];
  assign held_reserved = held_class == 2'd3;
  assign held_queue = held_class == 2'd1 ? {1'b0, held_egress} + 5'd12 : {1'b0, held_egress};
  assign held_select = decode(held_queue);
  assign held_count = count_of(held_select, counts);
  assign held_popped = (held_select & popped) != 24'd0;

  always_comb begin
    held_drop = held_reserved || held_egress > 4'd11 || held_size > 9'd256;
    if (held_egress <= 4'd11 && !enabled[held_egress]) begin
      held_drop = 1'b1;
    end
  end

  // drop and flush returns
  logic       drop_hold_valid;
  logic [1:0] drop_hold_class;
  logic [8:0] drop_hold_size;
  logic       flush_hold_valid;
  logic [1:0] flush_hold_class;
  logic [8:0] flush_hold_size;
  logic       drop_taken;
  logic       flush_taken;

  assign return_valid = drop_hold_valid || flush_hold_valid;
  assign return_class = drop_hold_valid ? drop_hold_class : flush_hold_class;
  assign return_size = drop_hold_valid ? drop_hold_size : flush_hold_size;
  assign drop_taken = drop_hold_valid && return_ready;
  assign flush_taken = !drop_hold_valid && flush_hold_valid && return_ready;

  // leave the input register
  assign held_room = held_count[2] == 1'b0 || held_popped;
  assign enqueue = held_valid && !held_drop && held_room;
  assign drop_leave = held_valid && held_drop && (held_reserved || !drop_hold_valid || return_ready);
  assign held_leaves = enqueue || drop_leave;

  logic        take;
  logic        held_valid_next;
  logic [14:0] held_next;

  assign take = ing_valid && ready;
  assign held_valid_next = take || (held_valid && !held_leaves);
  assign held_next = take ? ing_desc[14:0] : held[14:0];

  always_ff @(posedge clock) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
    end
  end

  always_ff @(posedge clock) begin
    if (take) begin
      held <= ing_desc;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      drop_hold_valid <= 1'b0;
    end else if (drop_leave && !held_reserved) begin
      drop_hold_valid <= 1'b1;
    end else if (drop_taken) begin
      drop_hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (drop_leave && !held_reserved) begin
      drop_hold_class <= held_class;
      drop_hold_size <= held_size;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      drop <= 1'b0;
    end else begin
      drop <= drop_leave;
    end
  end

  // enqueue position
  // A P/C descriptor is stamped with the pair's NP enqueue number in bits
  // [2:0], in place of the egress that its queue already implies.
  logic [1:0]  write_slot;
  logic [2:0]  position;
  logic [2:0]  stamp;
  logic [31:0] stamped;

  assign write_slot = pointer_of(held_select, pointers) + held_count[1:0];
  assign position = held_count - {2'd0, held_popped};
  assign stamp = non_posted_entered[held_egress];
  assign stamped = {held[31:4], 1'b0, stamp};

  // head load message
  always_ff @(posedge clock) begin
    if (reset) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= enqueue && position <= 3'd1;
    end
  end

  // the message fields are read only with load_valid
  always_ff @(posedge clock) begin
    load_queue <= held_queue;
    load_size <= held_size;
    load_info <= held_class == 2'd1 ? 4'd0 : {held_class == 2'd2, stamp};
  end

  // flush sequencing
  logic [11:0] flush_request;
  logic        flush_active;
  logic        flush_settle;
  logic [3:0]  flush_egress;
  logic        flush_non_posted;
  logic        flush_reading;
  logic [4:0]  flush_queue;
  logic [23:0] flush_select;
  logic        flush_read;
  logic [3:0]  flush_first;
  logic        flush_queue_empty;

  assign flush_queue = flush_non_posted ? {1'b0, flush_egress} + 5'd12 : {1'b0, flush_egress};
  assign flush_select = decode(flush_queue);
  assign flush_queue_empty = count_of(flush_select, counts) == 3'd0;
  assign flush_read = flush_active && !flush_settle && phase && !flush_queue_empty && !flush_hold_valid && !flush_reading;

  always_comb begin
    flush_first = 4'd0;
    for (int e = 11; e >= 0; e--) begin
      if (flush_request[e]) begin
        flush_first = 4'(e);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      flush_request <= 12'd0;
      flush_active <= 1'b0;
      flush_settle <= 1'b0;
      flush_non_posted <= 1'b0;
      flush_reading <= 1'b0;
    end else begin
      flush_request <= flush_request | (enabled & ~egress_enable);
      flush_reading <= flush_read;
      flush_settle <= 1'b0;
      if (!flush_active) begin
        if (flush_request != 12'd0) begin
          flush_request[flush_first] <= 1'b0;
          flush_active <= 1'b1;
          flush_settle <= 1'b1;
          flush_non_posted <= 1'b0;
        end
      end else if (!flush_settle && flush_queue_empty && !flush_reading) begin
        if (flush_non_posted) begin
          flush_active <= 1'b0;
        end else begin
          flush_non_posted <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!flush_active) begin
      flush_egress <= flush_first;
    end
  end

  // SRAM read port
  // Pops read at the end of phase 0 and flushes at the end of phase 1, so
  // the address select is the local phase and not the incoming pop.
  logic        read_enable;
  logic [5:0]  read_address;
  logic [1:0]  pop_pointer;
  logic [1:0]  flush_pointer;
  logic        read_half;
  logic [5:0]  read_word;
  logic [63:0] read_data;

  assign pop_pointer = pointer_of(decode(pop_queue), pointers);
  assign flush_pointer = pointer_of(flush_select, pointers);

  always_comb begin
    if (phase) begin
      read_enable = flush_read;
      read_address = {flush_queue, flush_pointer[0]};
    end else begin
      read_enable = pop_valid;
      read_address = {pop_queue, pop_pointer[0]};
    end
  end

  always_ff @(posedge clock) begin
    read_half <= phase ? flush_pointer[1] : pop_pointer[1];
    read_word <= read_address;
  end

  // SRAM write port and write buffer
  // A write never goes to the word being read at the same edge. It waits in
  // the buffer instead, and at most one of the buffer and the new write can
  // hit the word being read, so one entry is enough.
  logic        buffer_valid;
  logic [5:0]  buffer_word;
  logic        buffer_half;
  logic [31:0] buffer_data;
  logic [5:0]  new_word;
  logic        buffer_blocked;
  logic        new_blocked;
  logic        write_buffer;
  logic        write_new;
  logic        write_enable;
  logic [5:0]  write_address;
  logic        write_half;
  logic [31:0] write_entry;

  assign new_word = {held_queue, write_slot[0]};
  assign buffer_blocked = read_enable && buffer_word == read_address;
  assign new_blocked = read_enable && new_word == read_address;
  assign write_buffer = buffer_valid && !buffer_blocked;
  assign write_new = enqueue && !write_buffer && (buffer_valid || !new_blocked);

  assign write_enable = write_buffer || write_new;
  assign write_address = write_buffer ? buffer_word : new_word;
  assign write_half = write_buffer ? buffer_half : write_slot[1];
  assign write_entry = write_buffer ? buffer_data : stamped;

  always_ff @(posedge clock) begin
    if (reset) begin
      buffer_valid <= 1'b0;
    end else if (write_buffer) begin
      buffer_valid <= enqueue;
    end else if (enqueue && !write_new) begin
      buffer_valid <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (enqueue && !write_new) begin
      buffer_word <= new_word;
      buffer_half <= write_slot[1];
      buffer_data <= stamped;
    end
  end

  descriptor_ram ram (
    .clock(clock),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data({write_entry, write_entry}),
    .write_mask({{32{write_half}}, {32{!write_half}}})
  );

  // read data
  logic [13:0] other_half;
  logic [13:0] refill_entry;

  // refill fields: size, class and stamp, bit 3 of the stamp being zero
  assign pop_data = read_half ? read_data[63:32] : read_data[31:0];
  assign other_half = read_half ? {read_data[14:4], read_data[2:0]} : {read_data[46:36], read_data[34:32]};
  assign refill_entry = buffer_valid && buffer_word == read_word && buffer_half != read_half ? {buffer_data[14:4], buffer_data[2:0]} : other_half;

  assign refill_valid = count_of(popped, counts) >= 3'd3;
  assign refill_size = refill_entry[13:5];
  assign refill_info = popped_queue >= 5'd12 ? 4'd0 : {refill_entry[4:3] == 2'd2, refill_entry[2:0]};

  always_ff @(posedge clock) begin
    if (reset) begin
      flush_hold_valid <= 1'b0;
    end else if (flush_reading) begin
      flush_hold_valid <= 1'b1;
    end else if (flush_taken) begin
      flush_hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (flush_reading) begin
      flush_hold_class <= pop_data[5:4];
      flush_hold_size <= pop_data[14:6];
    end
  end

  // counts and pointers
  logic [23:0] entered;
  logic [23:0] left;
  logic [23:0] full_after;
  logic [23:0] three_after;

  assign entered = enqueue ? held_select : 24'd0;
  assign left = popped | (flush_read ? flush_select : 24'd0);

  for (genvar q = 0; q < 24; q++) begin : queue
    logic [2:0] count_next;

    always_comb begin
      count_next = count[q];
      if (entered[q] && !left[q]) begin
        count_next = count[q] + 3'd1;
      end else if (left[q] && !entered[q]) begin
        count_next = count[q] - 3'd1;
      end
    end

    assign full_after[q] = count_next[2];
    assign three_after[q] = count_next == 3'd3;

    always_ff @(posedge clock) begin
      if (reset) begin
        count[q] <= 3'd0;
        read_pointer[q] <= 2'd0;
      end else begin
        count[q] <= count_next;
        read_pointer[q] <= read_pointer[q] + {1'b0, left[q]};
      end
    end
  end

  // NP enqueue numbers, cleared while the egress is down
  for (genvar e = 0; e < 12; e++) begin : ordering
    always_ff @(posedge clock) begin
      if (reset || !enabled[e]) begin
        non_posted_entered[e] <= 3'd0;
      end else if (entered[e + 12]) begin
        non_posted_entered[e] <= non_posted_entered[e] + 3'd1;
      end
    end
  end

  // ready and full, registered from the next state
  logic [3:0]  next_egress;
  logic [1:0]  next_class;
  logic        next_reserved;
  logic        next_drop;
  logic [4:0]  next_queue;
  logic [23:0] next_select;
  logic        next_queued;
  logic        drop_hold_next;

  assign next_egress = held_next[3:0];
  assign next_class = held_next[5:4];
  assign next_reserved = next_class == 2'd3;
  assign next_queue = next_class == 2'd1 ? {1'b0, next_egress} + 5'd12 : {1'b0, next_egress};
  assign next_select = decode(next_queue);
  assign next_queued = held_valid_next && next_egress <= 4'd11 && !next_reserved;
  assign drop_hold_next = (drop_leave && !held_reserved) || (drop_hold_valid && !drop_taken);

  always_comb begin
    next_drop = next_reserved || next_egress > 4'd11 || held_next[14:6] > 9'd256;
    if (next_egress <= 4'd11 && !egress_enable[next_egress]) begin
      next_drop = 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      ready <= 1'b0;
    end else if (!held_valid_next) begin
      ready <= 1'b1;
    end else if (next_drop) begin
      ready <= next_reserved || !drop_hold_next;
    end else begin
      ready <= (next_select & full_after) == 24'd0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      ing_full <= 24'd0;
    end else begin
      ing_full <= full_after | (three_after & (next_queued ? next_select : 24'd0));
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      flush_busy <= 1'b0;
    end else begin
      flush_busy <= (flush_request | (enabled & ~egress_enable)) != 12'd0 || flush_active || flush_read || flush_reading || flush_hold_valid;
    end
  end

endmodule
