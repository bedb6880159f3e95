module matcher #(
  parameter int TAG_WIDTH = 10
) (
  input  logic          clock,
  input  logic          reset,
  input  logic [11:0]   ingress_reset,
  input  logic [11:0]   egress_reset,
  input  logic          test_mode,

  input  logic [11:0]   load_valid,
  input  logic [59:0]   load_queue,
  input  logic [107:0]  load_size,
  input  logic [47:0]   load_info,
  input  logic [143:0]  refill_valid,
  input  logic [107:0]  refill_size,
  input  logic [47:0]   refill_info,
  output logic [11:0]   pop_valid,
  output logic [287:0]  pop_select,

  output logic [11:0]   accept_valid,
  output logic [47:0]   accept_ingress,
  output logic [23:0]   accept_class,
  output logic [107:0]  accept_size,
  input  logic [11:0]   below_limit,

  input  logic [11:0]   update_valid,
  input  logic [23:0]   update_class,
  input  logic [143:0]  update_header,
  input  logic [191:0]  update_data,
  output logic [11:0]   update_error,

  input  logic [11:0]   egress_enable,
  input  logic [575:0]  weights,
  input  logic [11:0]   weight_write_valid,
  input  logic [3:0]    weight_write_ingress,
  input  logic          credit_write_valid,
  input  logic [3:0]    credit_write_egress,
  input  logic [1:0]    credit_write_class,
  input  logic [11:0]   credit_write_header,
  input  logic [15:0]   credit_write_data,
  input  logic [35:0]   credit_read,
  output logic [359:0]  credit_values
);

  import comparison::below;

  localparam int RELATIVE_WIDTH = TAG_WIDTH - 1;
  localparam int KEY_WIDTH = RELATIVE_WIDTH + 1;

  // phase 0 grants, phase 1 accepts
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

  // head summaries, by ingress and queue
  logic        head_valid [12][24];
  logic [8:0]  head_size [12][24];
  logic        head_completion [12][12];
  logic        head_blocking [12][12];

  // grant registers, by egress
  logic                      grant_valid [12];
  logic [11:0]               grant_target [12];
  logic [11:0]               grant_request [12];
  logic [23:0]               grant_select [12];
  logic                      grant_non_posted [12];
  logic                      grant_completion [12];
  logic [8:0]                grant_size [12];
  logic [3:0]                grant_weight [12];
  logic [RELATIVE_WIDTH-1:0] grant_relative [12];
  logic                      grant_declined [12];
  logic                      grant_passed [12];

  // accept state, by ingress and egress
  logic [11:0] declined [12];
  logic [11:0] accept_passed [12];

  // accept results, by egress
  logic        accepted [12];

  // pops and pop registers, one-hot by ingress and queue
  logic [23:0] popping [12];
  logic [23:0] popped [12];
  logic        previous_valid [12];
  logic [23:0] previous_popped [12];

  for (genvar i = 0; i < 12; i++) begin : ingress
    logic [4:0] loaded_queue;
    logic [2:0] non_posted_granted [12];

    assign loaded_queue = load_queue[5*i +: 5];
    assign pop_select[24*i +: 24] = popped[i];

    always_ff @(posedge clock) begin
      if (ingress_reset[i]) begin
        previous_valid[i] <= 1'b0;
      end else begin
        previous_valid[i] <= pop_valid[i];
      end
    end

    always_ff @(posedge clock) begin
      previous_popped[i] <= popped[i];
    end

    // NP grant number of each pair, modulo 8, cleared while the egress is down
    for (genvar e = 0; e < 12; e++) begin : pair
      always_ff @(posedge clock) begin
        if (ingress_reset[i] || !enabled[e]) begin
          non_posted_granted[e] <= 3'd0;
        end else if (popping[i][e + 12]) begin
          non_posted_granted[e] <= non_posted_granted[e] + 3'd1;
        end
      end
    end

    for (genvar q = 0; q < 24; q++) begin : queue
      logic pop;
      logic load;
      logic refill;

      if (q < 12) begin : posted_pop
        assign popping[i][q] = accepted[q] && grant_select[q][i];
      end else begin : non_posted_pop
        assign popping[i][q] = accepted[q - 12] && grant_select[q - 12][i + 12];
      end

      assign pop = popping[i][q];
      assign load = load_valid[i] && loaded_queue == q;
      assign refill = refill_valid[12*i + q % 12] && previous_valid[i] && previous_popped[i][q];

      // A P/C entry holds its completion flag and the NP enqueue number of
      // the pair when it arrived. While that number equals the pair's NP
      // grant number, the P/C head is older than the NP head and blocks it.
      if (q < 12) begin : posted
        logic [12:0] head;

        queue_summary #(
          .INFO_WIDTH(4)
        ) summary (
          .clock(clock),
          .reset(ingress_reset[i]),
          .test_mode(test_mode),
          .enabled(enabled[q]),
          .pop(pop),
          .load(load),
          .load_entry({load_info[4*i +: 4], load_size[9*i +: 9]}),
          .refill(refill),
          .refill_entry({refill_info[4*i +: 4], refill_size[9*i +: 9]}),
          .head_valid(head_valid[i][q]),
          .head(head)
        );

        assign head_completion[i][q] = head[12];
        assign head_blocking[i][q] = head_valid[i][q] && head[11:9] == non_posted_granted[q];
        assign head_size[i][q] = head[8:0];
      end else begin : non_posted
        queue_summary #(
          .INFO_WIDTH(0)
        ) summary (
          .clock(clock),
          .reset(ingress_reset[i]),
          .test_mode(test_mode),
          .enabled(enabled[q - 12]),
          .pop(pop),
          .load(load),
          .load_entry(load_size[9*i +: 9]),
          .refill(refill),
          .refill_entry(refill_size[9*i +: 9]),
          .head_valid(head_valid[i][q]),
          .head(head_size[i][q])
        );
      end
    end
  end

  for (genvar e = 0; e < 12; e++) begin : egress
    logic [2:0]                   header_available;
    logic [2:0]                   data_large;
    logic [23:0]                  data_low;
    logic [12*RELATIVE_WIDTH-1:0] relative_tag;
    logic [11:0]                  active;
    logic [11:0]                  eligible;
    logic [11:0]                  non_posted_taken;
    logic [12*KEY_WIDTH-1:0]      keys;
    logic [12*(RELATIVE_WIDTH+17)-1:0] candidates;
    logic                         found;
    logic [RELATIVE_WIDTH+16:0]   best;
    logic [11:0]                  chosen;
    logic [11:0]                  passed;
    logic [11:0]                  passed_next;
    logic [11:0]                  posted_last;
    logic [11:0]                  masked;
    logic [1:0]                   grant_class;
    logic [3:0]                   grant_ingress;

    // eligibility of each pair
    for (genvar i = 0; i < 12; i++) begin : pair
      logic       completion;
      logic [8:0] posted_size;
      logic [8:0] non_posted_size;
      logic       posted_header;
      logic       posted_large;
      logic [7:0] posted_low;
      logic       posted_credit;
      logic       non_posted_credit;
      logic       posted_ok;
      logic       non_posted_ok;
      logic       take_non_posted;

      assign completion = head_completion[i][e];
      assign posted_size = head_size[i][e];
      assign non_posted_size = head_size[i][e + 12];
      assign posted_header = completion ? header_available[2] : header_available[0];
      assign posted_large = completion ? data_large[2] : data_large[0];
      assign posted_low = completion ? data_low[23:16] : data_low[7:0];
      assign posted_credit = posted_header && (posted_large || (!posted_size[8] && !below(16'(posted_low), 16'(posted_size[7:0]))));
      assign non_posted_credit = header_available[1] && (data_large[1] || (!non_posted_size[8] && !below(16'(data_low[15:8]), 16'(non_posted_size[7:0]))));
      assign posted_ok = head_valid[i][e] && posted_credit && !masked[i];
      assign non_posted_ok = head_valid[i][e + 12] && !head_blocking[i][e] && non_posted_credit && !masked[i];
      assign take_non_posted = non_posted_ok && (!posted_ok || posted_last[i]);
      assign non_posted_taken[i] = take_non_posted;
      assign active[i] = (head_valid[i][e] && posted_credit) || (head_valid[i][e + 12] && non_posted_credit);
      assign eligible[i] = posted_ok || non_posted_ok;

      assign keys[KEY_WIDTH*i +: KEY_WIDTH] = {relative_tag[RELATIVE_WIDTH*i +: RELATIVE_WIDTH], passed[i]};
      assign candidates[(RELATIVE_WIDTH+17)*i +: RELATIVE_WIDTH+17] = {declined[i][e], accept_passed[i][e], relative_tag[RELATIVE_WIDTH*i +: RELATIVE_WIDTH], weights[4*(12*e+i) +: 4], take_non_posted, !take_non_posted && completion, take_non_posted ? non_posted_size : posted_size};
    end

    // least tag among the eligible pairs
    minimum_select #(
      .COUNT(12),
      .KEY_WIDTH(KEY_WIDTH),
      .DATA_WIDTH(RELATIVE_WIDTH + 17)
    ) least (
      .valid(eligible),
      .keys(keys),
      .data(candidates),
      .found(found),
      .selected(best),
      .chosen(chosen)
    );

    // The accept reads its own copy of the target, cleared without a grant,
    // so that the target's loads in the egress stay off the accept.
    always_ff @(posedge clock) begin
      if (egress_reset[e]) begin
        grant_valid[e] <= 1'b0;
        grant_request[e] <= 12'd0;
      end else begin
        grant_valid[e] <= !phase && found && enabled[e] && below_limit[e];
        grant_request[e] <= !phase && enabled[e] && below_limit[e] ? chosen : 12'd0;
      end
    end

    // The grant fields are used in the accept cycle only, so they load at
    // every edge and need no enable. The target ingress's declined bit and
    // pointer bit for this egress ride along, which is safe because both
    // change only at accept edges. The queue select is formed from the
    // one-hot choice ahead of the data select, so each pop is one gate after
    // the accept.
    always_ff @(posedge clock) begin
      grant_target[e] <= chosen;
      grant_select[e] <= {chosen & non_posted_taken, chosen & ~non_posted_taken};
      grant_weight[e] <= best[14:11];
      grant_non_posted[e] <= best[10];
      grant_completion[e] <= best[9];
      grant_size[e] <= best[8:0];
      grant_relative[e] <= best[RELATIVE_WIDTH+14:15];
      grant_passed[e] <= best[RELATIVE_WIDTH+15];
      grant_declined[e] <= best[RELATIVE_WIDTH+16];
    end

    // The rotating pointer is kept as the set of pairs it has passed, so
    // the grant key needs no compare. Next, one past the granted pair.
    always_comb begin
      passed_next = 12'd0;
      for (int i = 0; i < 11; i++) begin
        for (int j = 0; j < 11; j++) begin
          if (j >= i) begin
            passed_next[i] = passed_next[i] | grant_target[e][j];
          end
        end
      end
    end

    // match state, updated at the end of the accept cycle
    always_ff @(posedge clock) begin
      if (egress_reset[e]) begin
        passed <= 12'd0;
        posted_last <= 12'd0;
        masked <= 12'd0;
      end else begin
        if (accepted[e]) begin
          passed <= passed_next;
        end
        for (int i = 0; i < 12; i++) begin
          if (accepted[e] && grant_target[e][i]) begin
            posted_last[i] <= !grant_non_posted[e];
          end
        end
        if (phase) begin
          masked <= grant_valid[e] && !accepted[e] ? grant_target[e] : 12'd0;
        end
      end
    end

    assign grant_class = grant_non_posted[e] ? 2'd1 : {grant_completion[e], 1'b0};

    // the ingress number is encoded from the target, off the grant select
    always_comb begin
      grant_ingress = 4'd0;
      for (int i = 0; i < 12; i++) begin
        grant_ingress = grant_ingress | ({4{grant_target[e][i]}} & 4'(i));
      end
    end

    always_ff @(posedge clock) begin
      if (egress_reset[e]) begin
        accept_valid[e] <= 1'b0;
      end else begin
        accept_valid[e] <= accepted[e];
      end
    end

    // dispatch reads these only with accept_valid
    always_ff @(posedge clock) begin
      accept_ingress[4*e +: 4] <= grant_ingress;
      accept_class[2*e +: 2] <= grant_class;
      accept_size[9*e +: 9] <= grant_size[e];
    end

    // Port expressions and output slices go through local signals, which
    // Icarus needs for the four-state run.
    logic        weight_written;
    logic        credit_written;
    logic [35:0] header_count;
    logic [47:0] data_count;
    logic [2:0]  header_unlimited;
    logic [2:0]  data_unlimited;
    logic        update_overflow;

    // the pair restarts one edge after its weight changes, as when both
    // came from the access edge
    always_ff @(posedge clock) begin
      if (egress_reset[e]) begin
        weight_written <= 1'b0;
      end else begin
        weight_written <= weight_write_valid[e];
      end
    end

    assign credit_written = credit_write_valid && credit_write_egress == 4'(e);
    assign update_error[e] = update_overflow;

    service_tags #(
      .TAG_WIDTH(TAG_WIDTH)
    ) tags (
      .clock(clock),
      .reset(egress_reset[e]),
      .enabled(enabled[e]),
      .weight_write(weight_written),
      .weight_write_ingress(weight_write_ingress),
      .grant_target(grant_target[e]),
      .grant_weight(grant_weight[e]),
      .grant_size(grant_size[e]),
      .accepted(accepted[e]),
      .active(active),
      .relative_tag(relative_tag)
    );

    credit_tracker credits (
      .clock(clock),
      .reset(egress_reset[e]),
      .enabled(egress_enable[e]),
      .write_valid(credit_written),
      .write_class(credit_write_class),
      .write_header(credit_write_header),
      .write_data(credit_write_data),
      .update_valid(update_valid[e]),
      .update_class(update_class[2*e +: 2]),
      .update_header(update_header[12*e +: 12]),
      .update_data(update_data[16*e +: 16]),
      .charge(accepted[e]),
      .charge_class(grant_class),
      .charge_size(grant_size[e]),
      .header_available(header_available),
      .data_large(data_large),
      .data_low(data_low),
      .header_count(header_count),
      .data_count(data_count),
      .header_infinite(header_unlimited),
      .data_infinite(data_unlimited),
      .update_error(update_overflow)
    );

    // credit read-back
    // The counters' only load outside the credit loop is this register, so
    // they are placed in their own slice and not drawn towards the register
    // port. It holds zero unless the decoded address is a CREDIT address of
    // this egress, so the register port ORs the twelve slots.
    logic [29:0] credit_value;
    logic [29:0] credit_held;

    always_comb begin
      credit_value = 30'd0;
      for (int c = 0; c < 3; c++) begin
        credit_value = credit_value | ({data_unlimited[c], header_unlimited[c], data_count[16*c +: 16], header_count[12*c +: 12]}
                                       & {30{credit_read[3*e+c]}});
      end
    end

    always_ff @(posedge clock) begin
      credit_held <= credit_value;
    end

    assign credit_values[30*e +: 30] = credit_held;
  end

  // accept
  // An egress declined by its target ingress is preferred until its grant is
  // taken, then the greatest lag (the least relative tag), then the ingress's
  // rotating pointer, then the lower egress. Two declined egresses are
  // ordered by the pointer alone, because an egress that is never accepted
  // never moves its virtual time, and a lag order between them can pass it
  // over for ever. Two grants compete only when they address the same
  // ingress, so each pair of egresses is compared once for the whole match,
  // and every comparison waits only on registers.
  logic offering [12];

  for (genvar e = 0; e < 12; e++) begin : offer
    assign offering[e] = grant_valid[e] && enabled[e];
  end

  // wins[e][f] for e below f: the grant of e is taken over that of f when
  // both address the same ingress
  logic [11:0] wins [12];
  logic [11:0] beats [12];
  logic [11:0] competes [12];

  for (genvar e = 0; e < 12; e++) begin : rival
    for (genvar f = 0; f < 12; f++) begin : other
      if (e < f) begin : lower
        logic ahead;
        logic equal;
        logic tie_won;
        logic by_lag;

        assign ahead = below(16'(grant_relative[e]), 16'(grant_relative[f]));
        assign equal = grant_relative[e] == grant_relative[f];
        assign tie_won = grant_passed[e] <= grant_passed[f];
        assign by_lag = ahead || (equal && tie_won);
        assign wins[e][f] = grant_declined[e] != grant_declined[f] ? grant_declined[e] : (grant_declined[e] ? tie_won : by_lag);
      end else begin : upper
        assign wins[e][f] = 1'b0;
      end

      if (f == e) begin : self
        assign beats[e][f] = 1'b1;
        assign competes[e][f] = 1'b0;
      end else begin : pair
        assign beats[e][f] = e < f ? wins[e][f] : !wins[f][e];
        assign competes[e][f] = enabled[f] && |(grant_request[e] & grant_request[f]);
      end
    end
  end

  for (genvar e = 0; e < 12; e++) begin : decision
    assign accepted[e] = offering[e] && &(beats[e] | ~competes[e]);
  end

  for (genvar i = 0; i < 12; i++) begin : choice
    logic [11:0] offered;
    logic        found;

    // An ingress with any grant addressed to it accepts exactly one, so the
    // pop valid is formed from the offers alone.
    for (genvar e = 0; e < 12; e++) begin : grant
      assign offered[e] = enabled[e] && grant_request[e][i];
    end

    assign found = |offered;

    always_ff @(posedge clock) begin
      if (ingress_reset[i]) begin
        pop_valid[i] <= 1'b0;
      end else begin
        pop_valid[i] <= found;
      end
    end

    always_ff @(posedge clock) begin
      popped[i] <= popping[i];
    end

    // The pointer and the declined set are taken from the pop register and
    // the offers of the last accept edge, and held from the cycle after.
    // The accept then loads no register of its own here, and both are ready
    // early in the grant cycle that reads them.
    logic [11:0] taken;
    logic [11:0] offered_last;
    logic [11:0] last_accepted;
    logic [11:0] last_held;
    logic [11:0] declined_held;

    assign taken = popped[i][11:0] | popped[i][23:12];

    always_ff @(posedge clock) begin
      if (ingress_reset[i]) begin
        offered_last <= 12'd0;
      end else begin
        offered_last <= offered;
      end
    end

    assign last_accepted = pop_valid[i] ? taken : last_held;

    always_ff @(posedge clock) begin
      if (ingress_reset[i]) begin
        last_held <= 12'd0;
      end else begin
        last_held <= last_accepted;
      end
    end

    // set passed by the pointer
    always_comb begin
      accept_passed[i] = 12'd0;
      for (int e = 0; e < 11; e++) begin
        for (int j = 0; j < 11; j++) begin
          if (j >= e) begin
            accept_passed[i][e] = accept_passed[i][e] | last_accepted[j];
          end
        end
      end
    end

    for (genvar e = 0; e < 12; e++) begin : refusal
      assign declined[i][e] = offered_last[e] ? !taken[e] : declined_held[e];

      always_ff @(posedge clock) begin
        if (ingress_reset[i] || !enabled[e]) begin
          declined_held[e] <= 1'b0;
        end else begin
          declined_held[e] <= declined[i][e];
        end
      end
    end
  end

endmodule
