module ingress_queue (
  input  logic        clock,
  input  logic        reset,

  input  logic        ing_valid,
  input  logic [31:0] ing_desc,
  output logic        ready,
  output logic [23:0] ing_free,

  input  logic [11:0] egress_enable,

  input  logic        pop_valid,
  input  logic [23:0] pop_select,
  output logic        load_valid,
  output logic [4:0]  load_queue,
  output logic [8:0]  load_size,
  output logic [3:0]  load_info,
  output logic [11:0] refill_valid,
  output logic [8:0]  refill_size,
  output logic [3:0]  refill_info,
  output logic [16:0] pop_handle,

  output logic        return_valid,
  output logic [1:0]  return_class,
  output logic [8:0]  return_size,
  output logic        return_urgent,
  input  logic        return_ready,
  output logic        drop,
  output logic        flush_busy
);

  // match phase, in step with the matcher
  // Pops read the SRAM in phase 0 only. Flushes and advance reads use phase 1.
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

  function automatic logic [4:0] encode(input logic [23:0] select);
    logic [4:0] result;
    result = 5'd0;
    for (int q = 0; q < 24; q++) begin
      result = result | ({5{select[q]}} & 5'(q));
    end
    return result;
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
  logic [23:0] popped_select;
  logic [23:0] popped;

  always_ff @(posedge clock) begin
    if (reset) begin
      popped_valid <= 1'b0;
    end else begin
      popped_valid <= pop_valid;
    end
  end

  always_ff @(posedge clock) begin
    popped_select <= pop_select;
  end

  assign popped = popped_valid ? popped_select : 24'd0;

  // input register
  logic        held_valid;
  logic [31:0] held;
  logic [3:0]  held_egress;
  logic [1:0]  held_class;
  logic [8:0]  held_size;
  logic        held_reserved;
  logic        held_invalid;
  logic        held_slot;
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
  assign held_slot = !held_reserved && held_egress <= 4'd11;
  assign held_queue = held_class == 2'd1 ? {1'b0, held_egress} + 5'd12 : {1'b0, held_egress};
  assign held_count = count_of(held_select, counts);
  assign held_popped = (held_select & popped) != 24'd0;

  // The enable can fall while a descriptor is held, so the disabled case is
  // taken from the current enables and not loaded at take.
  assign held_drop = held_reserved || held_invalid || (held_select & ~{enabled, enabled}) != 24'd0;

  // drop and flush returns
  logic       drop_hold_valid;
  logic [1:0] drop_hold_class;
  logic [8:0] drop_hold_size;
  logic       flush_hold_valid;
  logic [1:0] flush_hold_class;
  logic [8:0] flush_hold_size;
  logic       drop_taken;
  logic       flush_taken;
  logic       drop_waiting;

  assign return_valid = drop_hold_valid || flush_hold_valid;
  assign return_class = drop_hold_valid ? drop_hold_class : flush_hold_class;
  assign return_size = drop_hold_valid ? drop_hold_size : flush_hold_size;
  assign drop_taken = drop_hold_valid && return_ready;
  assign flush_taken = !drop_hold_valid && flush_hold_valid && return_ready;

  // A drop that has waited one cycle behind an earlier drop return takes the
  // next return slot, so its ing_free pulse stays within four cycles.
  assign return_urgent = drop_waiting && drop_hold_valid;

  // leave the input register
  assign held_room = held_count[2] == 1'b0 || held_popped;
  assign enqueue = held_valid && !held_drop && held_room;
  assign drop_leave = held_valid && held_drop && (held_reserved || !drop_hold_valid || return_ready);
  assign held_leaves = enqueue || drop_leave;

  logic        take;
  logic        held_valid_next;
  logic [4:0]  incoming_queue;
  logic [23:0] incoming_select;

  assign take = ing_valid && ready;
  assign held_valid_next = take || (held_valid && !held_leaves);
  assign incoming_queue = ing_desc[5:4] == 2'd1 ? {1'b0, ing_desc[3:0]} + 5'd12 : {1'b0, ing_desc[3:0]};

  always_comb begin
    for (int q = 0; q < 24; q++) begin
      incoming_select[q] = incoming_queue == 5'(q);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
    end
  end

  // queue select and static drop cases decoded at take
  always_ff @(posedge clock) begin
    if (take) begin
      held <= ing_desc;
      held_select <= incoming_select;
      held_reserved <= ing_desc[5:4] == 2'd3;
      held_invalid <= ing_desc[3:0] > 4'd11 || ing_desc[14:6] > 9'd256;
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
      drop_waiting <= 1'b0;
    end else begin
      drop <= drop_leave;
      drop_waiting <= held_valid && held_drop && !held_reserved && !drop_leave;
    end
  end

  // enqueue position
  // A P/C descriptor is stamped with the pair's NP enqueue number in bits
  // [2:0], in place of the egress that its queue already implies.
  logic [1:0]  new_slot;
  logic [5:0]  new_word;
  logic [2:0]  position;
  logic [2:0]  stamp;
  logic [31:0] stamped;

  assign new_slot = pointer_of(held_select, pointers) + held_count[1:0];
  assign new_word = {held_queue, new_slot[0]};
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
  // A flush read is chosen in phase 0 and made from registers in phase 1.
  logic [11:0] flush_request;
  logic        flush_active;
  logic        flush_settle;
  logic [3:0]  flush_egress;
  logic        flush_non_posted;
  logic        flush_want;
  logic        flush_read;
  logic        flush_reading;
  logic [4:0]  flush_queue;
  logic [23:0] flush_select;
  logic [1:0]  flush_pointer;
  logic [3:0]  flush_first;
  logic        flush_queue_empty;

  assign flush_queue = flush_non_posted ? {1'b0, flush_egress} + 5'd12 : {1'b0, flush_egress};
  assign flush_select = decode(flush_queue);
  assign flush_pointer = pointer_of(flush_select, pointers);
  assign flush_queue_empty = count_of(flush_select, counts) == 3'd0;
  assign flush_want = flush_active && !flush_settle && !phase && !flush_queue_empty && !flush_hold_valid && !flush_reading;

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

  // SRAM write register and buffer
  // In phase 0 only an entry two places behind its queue's head can share a
  // word with the pop read. It is written in phase 1 unless the buffer holds
  // another such entry, and then phase 1 reads its word in advance for a pop.
  logic        write_valid;
  logic [5:0]  write_address;
  logic        write_high;
  logic        write_low;
  logic [31:0] write_data;
  logic        buffer_valid;
  logic [4:0]  buffer_queue;
  logic [1:0]  buffer_slot;
  logic [1:0]  buffer_ahead;
  logic [31:0] buffer_data;
  logic        buffer_popped;
  logic        write_from_new;
  logic        write_from_buffer;
  logic        buffer_load;
  logic        advance_next;
  logic        advance;
  logic        protect;

  // An entry with two or three ahead at the end of phase 0 may be in the
  // head word at the next pop read, depending on the pop now in progress.
  always_comb begin
    if (!phase) begin
      write_from_new = enqueue && (!buffer_valid || (position[1] && !buffer_ahead[1]));
      write_from_buffer = buffer_valid && !write_from_new;
      buffer_load = enqueue && buffer_valid && !write_from_new;
      advance_next = enqueue && buffer_valid && position[1] && buffer_ahead[1];
    end else begin
      write_from_new = enqueue && !buffer_valid && position != 3'd2;
      write_from_buffer = buffer_valid;
      buffer_load = enqueue && (buffer_valid || position == 3'd2);
      advance_next = 1'b0;
    end
  end

  assign buffer_popped = (popped & decode(buffer_queue)) != 24'd0;

  always_ff @(posedge clock) begin
    if (reset) begin
      write_valid <= 1'b0;
      buffer_valid <= 1'b0;
      advance <= 1'b0;
      protect <= 1'b0;
    end else begin
      write_valid <= write_from_new || write_from_buffer;
      buffer_valid <= phase ? buffer_load : buffer_valid && enqueue;
      advance <= advance_next;
      protect <= phase && advance && buffer_ahead - {1'b0, buffer_popped} == 2'd2;
    end
  end

  always_ff @(posedge clock) begin
    if (write_from_new) begin
      write_address <= new_word;
      write_data <= stamped;
    end else if (write_from_buffer) begin
      write_address <= {buffer_queue, buffer_slot[0]};
      write_data <= buffer_data;
    end
  end

  // The mask has a register for each half, to bound its fanout. It loads
  // at every edge, so no enable feeds back from the 32-pin net.
  always_ff @(posedge clock) begin
    write_high <= write_from_new ? new_slot[1] : buffer_slot[1];
    write_low <= write_from_new ? !new_slot[1] : !buffer_slot[1];
  end

  always_ff @(posedge clock) begin
    if (buffer_load) begin
      buffer_queue <= held_queue;
      buffer_slot <= new_slot;
      buffer_ahead <= position[1:0];
      buffer_data <= stamped;
    end
  end

  // SRAM read port
  logic        read_enable;
  logic [5:0]  read_address;
  logic [4:0]  pop_queue;
  logic [1:0]  pop_pointer;
  logic        pop_hit;
  logic        early_read;
  logic [5:0]  early_address;
  logic        early_half;
  // bit 3 of each half is the zero bit of the stamp
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // the pop comes one-hot, so the look-ups need no decode
  assign pop_queue = encode(pop_select);
  assign pop_pointer = pointer_of(pop_select, pointers);
  assign pop_hit = protect && (pop_select & decode(write_address[5:1])) != 24'd0;

  always_comb begin
    if (phase) begin
      read_enable = early_read;
      read_address = early_address;
    end else begin
      read_enable = pop_valid && !pop_hit;
      read_address = {pop_queue, pop_pointer[0]};
    end
  end

  // phase-1 read, advance read first
  // The address and half hold through the next phase 0, which takes the data.
  always_ff @(posedge clock) begin
    if (reset) begin
      early_read <= 1'b0;
      flush_read <= 1'b0;
    end else begin
      early_read <= advance_next || flush_want;
      flush_read <= flush_want && !advance_next;
    end
  end

  always_ff @(posedge clock) begin
    if (!phase) begin
      early_address <= advance_next ? new_word : {flush_queue, flush_pointer[0]};
      early_half <= advance_next ? !new_slot[1] : flush_pointer[1];
    end
  end

  descriptor_ram ram (
    .clock(clock),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .write_enable(write_valid),
    .write_address(write_address),
    .write_data({write_data, write_data}),
    .write_mask({{32{write_high}}, {32{write_low}}})
  );

  // read data selects
  // Selects for a pop's read data are registered in the pop cycle, so the
  // read data passes one and-or on its way out. A refill whose slot is not
  // yet written is taken from the write that holds it.
  logic        advance_taken;
  logic        new_match;
  logic        buffer_match;
  logic        pending;
  logic        suppressed;
  logic        handle_high;
  logic        handle_low;
  logic        refill_high;
  logic        refill_low;
  logic        refill_pending;
  logic [13:0] pending_entry;
  logic [16:0] advance_handle;

  assign advance_taken = pop_valid && pop_hit;
  assign new_match = enqueue && new_word == read_address && new_slot[1] != pop_pointer[1];
  assign buffer_match = buffer_valid && {buffer_queue, buffer_slot[0]} == read_address && buffer_slot[1] != pop_pointer[1];
  assign pending = advance_taken || new_match || buffer_match;

  always_ff @(posedge clock) begin
    if (reset) begin
      suppressed <= 1'b0;
    end else begin
      suppressed <= advance_taken;
    end
  end

  always_ff @(posedge clock) begin
    if (!phase) begin
      handle_high <= !advance_taken && pop_pointer[1];
      handle_low <= !advance_taken && !pop_pointer[1];
      refill_high <= !pending && !pop_pointer[1];
      refill_low <= !pending && pop_pointer[1];
      refill_pending <= pending;
    end
  end

  always_ff @(posedge clock) begin
    if (!phase) begin
      if (advance_taken) begin
        pending_entry <= {write_data[14:4], write_data[2:0]};
      end else if (new_match) begin
        pending_entry <= {stamped[14:4], stamped[2:0]};
      end else begin
        pending_entry <= {buffer_data[14:4], buffer_data[2:0]};
      end
    end
  end

  always_ff @(posedge clock) begin
    if (protect) begin
      advance_handle <= early_half ? read_data[63:47] : read_data[31:15];
    end
  end

  // refill fields: size, class and stamp
  logic [14:4] flush_entry;
  logic [13:0] refill_entry;

  assign flush_entry = early_half ? read_data[46:36] : read_data[14:4];
  assign pop_handle = ({17{handle_high}} & read_data[63:47]) | ({17{handle_low}} & read_data[31:15]) | ({17{suppressed}} & advance_handle);
  assign refill_entry = ({14{refill_high}} & {read_data[46:36], read_data[34:32]})
                      | ({14{refill_low}} & {read_data[14:4], read_data[2:0]})
                      | ({14{refill_pending}} & pending_entry);

  assign refill_size = refill_entry[13:5];
  assign refill_info = popped_select[23:12] != 12'd0 ? 4'd0 : {refill_entry[4:3] == 2'd2, refill_entry[2:0]};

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
      flush_hold_class <= flush_entry[5:4];
      flush_hold_size <= flush_entry[14:6];
    end
  end

  // counts and pointers
  logic [23:0] entered;
  logic [23:0] left;
  logic [23:0] full_after;
  logic [23:0] deep_after;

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
    assign deep_after[q] = count_next >= 3'd3;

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

  // refill valid, one register for the two queues of each egress
  // The count test is made one edge ahead, on the counts that the popped
  // queue will hold when its pop is seen. Each register drives only the two
  // summaries in its egress's slice of the matcher, across the die.
  logic [23:0] refill_due;

  assign refill_due = pop_select & deep_after;

  always_ff @(posedge clock) begin
    if (reset) begin
      refill_valid <= 12'd0;
    end else begin
      refill_valid <= {12{pop_valid}} & (refill_due[11:0] | refill_due[23:12]);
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

  // slot returns
  // A queue can free two slots in one cycle (a drop with a pop or a flush
  // read), and sends one pulse per cycle. The rest waits in a count that
  // never exceeds two.
  logic [23:0] released;
  logic [23:0] dropped;

  assign released = (pop_valid ? pop_select : 24'd0) | (flush_read ? flush_select : 24'd0);
  assign dropped = drop_leave && held_slot ? held_select : 24'd0;

  for (genvar q = 0; q < 24; q++) begin : slot
    logic [1:0] owed;
    logic [2:0] total;

    assign total = {1'b0, owed} + {2'd0, released[q]} + {2'd0, dropped[q]};

    always_ff @(posedge clock) begin
      if (reset) begin
        owed <= 2'd0;
        ing_free[q] <= 1'b0;
      end else begin
        owed <= total == 3'd0 ? 2'd0 : 2'(total - 3'd1);
        ing_free[q] <= total != 3'd0;
      end
    end
  end

  // ready, registered from the next state
  // the value is formed apart for a descriptor being taken and for the held
  // one, and take selects last, to keep ing_valid and ing_desc off the held
  // mux. the held value starts from the select and flags loaded at take. the
  // incoming egress is decoded with compares, because resource sharing would
  // put a shift behind a mux on take.
  logic        drop_hold_next;
  logic [11:0] posted_accept;
  logic [11:0] non_posted_accept;

  assign drop_hold_next = (drop_leave && !held_reserved) || (drop_hold_valid && !drop_taken);

  // outcome by egress, a drop if disabled
  for (genvar e = 0; e < 12; e++) begin : accept
    assign posted_accept[e] = egress_enable[e] ? !full_after[e] : !drop_hold_next;
    assign non_posted_accept[e] = egress_enable[e] ? !full_after[e + 12] : !drop_hold_next;
  end

  function automatic logic ready_after(input logic [14:0] entry, input logic [11:0] posted, input logic [11:0] non_posted,
                                       input logic drop_busy);
    logic [11:0] port;
    logic        result;
    for (int e = 0; e < 12; e++) begin
      port[e] = entry[3:0] == 4'(e);
    end
    if (entry[5:4] == 2'd3) begin
      result = 1'b1;
    end else if (entry[3:0] > 4'd11 || entry[14:6] > 9'd256) begin
      result = !drop_busy;
    end else if (entry[5:4] == 2'd1) begin
      result = (port & non_posted) != 12'd0;
    end else begin
      result = (port & posted) != 12'd0;
    end
    return result;
  endfunction

  always_ff @(posedge clock) begin
    if (reset) begin
      ready <= 1'b0;
    end else if (take) begin
      ready <= ready_after(ing_desc[14:0], posted_accept, non_posted_accept, drop_hold_next);
    end else if (!held_valid || held_leaves) begin
      ready <= 1'b1;
    end else begin
      ready <= held_reserved || (held_invalid ? !drop_hold_next : (held_select & {non_posted_accept, posted_accept}) != 24'd0);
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
