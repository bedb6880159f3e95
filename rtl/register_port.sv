module register_port (
  // the synchronizers take the same resets asynchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic          register_clock,
  input  logic          register_reset,
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [9:0]    reg_addr,
  // no register holds bits 31:28
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  input  logic          clock,
  input  logic          reset,
  input  logic          handshake_reset,
  /* verilator lint_on SYNCASYNCNET */
  input  logic          test_mode,
  input  logic          flush_busy,

  output logic [11:0]   egress_enable_matcher,
  output logic [11:0]   egress_enable_dispatch,
  output logic [143:0]  egress_enable_ingress,
  output logic [575:0]  weights,
  output logic [35:0]   limits,
  output logic [11:0]   weight_write_valid,
  output logic [3:0]    weight_write_ingress,
  output logic          credit_write_valid,
  output logic [3:0]    credit_write_egress,
  output logic [1:0]    credit_write_class,
  output logic [11:0]   credit_write_header,
  output logic [15:0]   credit_write_data,

  output logic [35:0]   credit_read,
  input  logic [359:0]  credit_values,

  input  logic [11:0]   drop,
  input  logic [11:0]   update_error,
  input  logic [11:0]   readout_error
);

  // register clock side
  logic        request_in;
  logic        write_in;
  logic [9:0]  address_in;
  logic [27:0] wdata_in;
  logic        issued;
  logic        request_toggle;
  logic        seen_synchronized;
  logic        seen;
  logic        done;
  logic [31:0] read_data;

  always_ff @(posedge register_clock) begin
    if (register_reset) begin
      request_in <= 1'b0;
    end else begin
      request_in <= reg_req;
    end
  end

  logic request_clock;

  clock_gate request_gate (
    .clock(register_clock),
    .enable(!issued),
    .test_enable(test_mode),
    .gated_clock(request_clock)
  );

  always_ff @(posedge request_clock) begin
    write_in <= reg_write;
    address_in <= reg_addr;
    wdata_in <= reg_wdata[27:0];
  end

  assign done = issued && seen_synchronized == request_toggle;

  always_ff @(posedge register_clock) begin
    if (register_reset) begin
      issued <= 1'b0;
      request_toggle <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (request_in && !issued) begin
        issued <= 1'b1;
        request_toggle <= !request_toggle;
      end else if (done && !request_in) begin
        issued <= 1'b0;
      end
      reg_ack <= request_in && done;
    end
  end

  logic response_clock;

  clock_gate response_gate (
    .clock(register_clock),
    .enable(request_in && done && !reg_ack),
    .test_enable(test_mode),
    .gated_clock(response_clock)
  );

  always_ff @(posedge response_clock) begin
    reg_rdata <= read_data;
  end

  synchronizer #(
    .STAGES(2)
  ) seen_synchronizer (
    .clock(register_clock),
    .reset(register_reset),
    .data_in(seen),
    .data_out(seen_synchronized)
  );

  // core clock side
  logic        request_synchronized;
  logic        captured;
  logic        busy;
  logic        perform;
  logic        write;
  logic [9:0]  address;
  logic [27:0] wdata;

  synchronizer #(
    .STAGES(3)
  ) request_synchronizer (
    .clock(clock),
    .reset(handshake_reset),
    .data_in(request_toggle),
    .data_out(request_synchronized)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= flush_busy;
    end
  end

  // the handshake state answers to the register reset alone, so a core
  // reset neither repeats nor drops an access. an access waits for the end
  // of a core reset and of any flush. busy follows an ENABLE write within
  // two cycles, long before the next request can cross from reg_clk.
  // seen toggles one edge after the access, once read_data holds its value,
  // and no new capture is taken in that cycle because seen is still stale.
  logic capture;
  logic decoded;
  logic gathered;

  // The core reset is asserted asynchronously, so it reaches perform only
  // through this register. Every destination of an access then sees the
  // same perform in a cycle in which the reset arrives.
  logic reset_seen;

  always_ff @(posedge clock) begin
    reset_seen <= reset;
  end

  assign capture = request_synchronized != seen && !captured && !gathered;
  assign perform = decoded && !reset_seen && !busy;

  always_ff @(posedge clock) begin
    if (handshake_reset) begin
      seen <= 1'b0;
      captured <= 1'b0;
      decoded <= 1'b0;
      gathered <= 1'b0;
    end else begin
      gathered <= perform;
      if (gathered) begin
        seen <= !seen;
      end

      if (capture) begin
        captured <= 1'b1;
      end else if (perform) begin
        captured <= 1'b0;
        decoded <= 1'b0;
      end else if (captured) begin
        decoded <= 1'b1;
      end
    end
  end

  // write_in, address_in and wdata_in are loaded only while no request is
  // outstanding and hold until the acknowledge returns, so they have been
  // stable for the two synchronizer cycles before the core samples them.
  // the paths are bounded by set_max_delay instead of timed.
  logic capture_clock;

  clock_gate capture_gate (
    .clock(clock),
    .enable(capture),
    .test_enable(test_mode),
    .gated_clock(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    write <= write_in;
    address <= address_in;
    wdata <= wdata_in;
  end

  // decode
  logic [11:0] egress_select;
  logic [11:0] index_select;
  logic [3:0]  slot_index;
  logic [11:0] slot_select;
  logic        weight_hit;
  logic        credit_hit;
  logic        enable_hit;
  logic        limit_hit;
  logic        drop_hit;
  logic        update_error_hit;
  logic        readout_error_hit;
  logic        write_access;
  logic        credit_address;

  // the egress of a WEIGHT or CREDIT address, or the index of the others
  always_comb begin
    if (address[9:8] == 2'd0) begin
      slot_index = address[7:4];
    end else if (address[9:6] == 4'b0100) begin
      slot_index = address[5:2];
    end else begin
      slot_index = address[3:0];
    end
  end

  assign credit_address = address[9:6] == 4'b0100 && address[5:2] < 4'd12 && address[1:0] != 2'd3;

  logic decode_clock;

  clock_gate decode_gate (
    .clock(clock),
    .enable(captured && !decoded),
    .test_enable(test_mode),
    .gated_clock(decode_clock)
  );

  always_ff @(posedge decode_clock) begin
    egress_select <= 12'd1 << address[7:4];
    index_select <= 12'd1 << address[3:0];
    slot_select <= 12'd1 << slot_index;
    weight_hit <= address[9:8] == 2'd0 && address[7:4] < 4'd12 && address[3:0] < 4'd12;
    credit_hit <= credit_address;
    enable_hit <= address == 10'h140;
    limit_hit <= address[9:4] == 6'h15 && address[3:0] < 4'd12;
    drop_hit <= address[9:4] == 6'h18 && address[3:0] < 4'd12;
    update_error_hit <= address[9:4] == 6'h19 && address[3:0] < 4'd12;
    readout_error_hit <= address[9:4] == 6'h1a && address[3:0] < 4'd12;
  end

  assign write_access = perform && write;

  // enable copies
  // each ingress queue, dispatch and the matcher reads its own copy of
  // ENABLE, written at the same edge, so that the nets across the die end at
  // these registers and not in the logic behind them. keep stops synthesis
  // from merging the equal registers.
  logic [11:0] egress_enable;

  (* keep *)
  always_ff @(posedge clock) begin
    if (reset) begin
      egress_enable <= 12'd0;
      egress_enable_matcher <= 12'd0;
      egress_enable_dispatch <= 12'd0;
      egress_enable_ingress <= 144'd0;
    end else if (write_access && enable_hit) begin
      egress_enable <= wdata[11:0];
      egress_enable_matcher <= wdata[11:0];
      egress_enable_dispatch <= wdata[11:0];
      egress_enable_ingress <= {12{wdata[11:0]}};
    end
  end

  // configuration registers
  logic [3:0] weight [12][12];
  logic [2:0] limit [12];

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int e = 0; e < 12; e++) begin
        limit[e] <= 3'd7;
      end
    end else if (write_access) begin
      for (int e = 0; e < 12; e++) begin
        if (limit_hit && index_select[e]) begin
          limit[e] <= wdata[2:0];
        end
      end
    end
  end

  // A weight is written one edge after the access, from the strobe of its
  // egress. The weights lie in the matcher's slices across the die, and each
  // strobe register drives only the 48 weight bits of its own slice.
  always_ff @(posedge clock) begin
    if (reset) begin
      for (int e = 0; e < 12; e++) begin
        for (int i = 0; i < 12; i++) begin
          weight[e][i] <= 4'd0;
        end
      end
    end else begin
      for (int e = 0; e < 12; e++) begin
        for (int i = 0; i < 12; i++) begin
          if (weight_write_valid[e] && index_select[i]) begin
            weight[e][i] <= wdata[3:0];
          end
        end
      end
    end
  end

  for (genvar e = 0; e < 12; e++) begin : configuration
    assign limits[3*e +: 3] = limit[e];
    for (genvar i = 0; i < 12; i++) begin : pair
      assign weights[4*(12*e+i) +: 4] = weight[e][i];
    end
  end

  // write strobes
  always_ff @(posedge clock) begin
    if (reset) begin
      weight_write_valid <= 12'd0;
      credit_write_valid <= 1'b0;
    end else begin
      weight_write_valid <= {12{write_access && weight_hit}} & egress_select;
      credit_write_valid <= write_access && credit_hit;
    end
  end

  assign weight_write_ingress = address[3:0];
  assign credit_write_egress = address[5:2];
  assign credit_write_class = address[1:0];
  assign credit_write_header = wdata[11:0];
  assign credit_write_data = wdata[27:12];

  // error counts
  logic [11:0] drop_event;
  logic [11:0] update_error_event;
  logic [11:0] readout_error_event;
  logic [15:0] drop_count [12];
  logic [15:0] update_error_count [12];
  logic [15:0] readout_error_count [12];

  always_ff @(posedge clock) begin
    if (reset) begin
      drop_event <= 12'd0;
      update_error_event <= 12'd0;
      readout_error_event <= 12'd0;
    end else begin
      drop_event <= drop;
      update_error_event <= update_error;
      readout_error_event <= readout_error;
    end
  end

  for (genvar k = 0; k < 12; k++) begin : counter
    error_counter drop_counter (
      .clock(clock),
      .reset(reset),
      .test_mode(test_mode),
      .event_pulse(drop_event[k]),
      .clear(write_access && drop_hit && index_select[k]),
      .count(drop_count[k])
    );

    error_counter update_error_counter (
      .clock(clock),
      .reset(reset),
      .test_mode(test_mode),
      .event_pulse(update_error_event[k]),
      .clear(write_access && update_error_hit && index_select[k]),
      .count(update_error_count[k])
    );

    error_counter readout_error_counter (
      .clock(clock),
      .reset(reset),
      .test_mode(test_mode),
      .event_pulse(readout_error_event[k]),
      .clear(write_access && readout_error_hit && index_select[k]),
      .count(readout_error_count[k])
    );
  end

  // credit read select, by egress and class
  // The credit counters are read back through slots in the egress slices of
  // the matcher. These registers select them and drive nothing else, because
  // their fanout into the slices pulls them towards the matcher, and a shared
  // decode register would take the port's write path along.
  always_ff @(posedge decode_clock) begin
    credit_read <= {36{credit_address}} & (36'd1 << (3 * address[5:2] + 32'(address[1:0])));
  end

  // read-back, first stage
  // each slot narrows the registers of one egress, or of one ingress for
  // DROP_COUNT, to the addressed one beside their sources. every slot loads
  // at the edge of the access, so read_data selects among values of that one
  // cycle even if a core reset or a counter event follows.
  logic [15:0] slot [12];

  for (genvar e = 0; e < 12; e++) begin : read_slot
    logic [3:0]  weight_value;
    logic [15:0] slot_value;

    always_comb begin
      weight_value = 4'd0;
      for (int i = 0; i < 12; i++) begin
        weight_value = weight_value | (weight[e][i] & {4{index_select[i]}});
      end

      slot_value = ({12'd0, weight_value} & {16{weight_hit}})
                 | ({15'd0, egress_enable[e]} & {16{enable_hit}})
                 | ({13'd0, limit[e]} & {16{limit_hit}})
                 | (drop_count[e] & {16{drop_hit}})
                 | (update_error_count[e] & {16{update_error_hit}})
                 | (readout_error_count[e] & {16{readout_error_hit}});
    end

    logic        slot_clock;
    logic [15:0] value;

    clock_gate gate (
      .clock(clock),
      .enable(perform),
      .test_enable(test_mode),
      .gated_clock(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      value <= slot_value;
    end

    assign slot[e] = value;
  end

  // read-back, second stage
  // an ENABLE read takes bit 0 of every slot. its address also selects slot
  // 0, whose bit 0 is the same enable.
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    for (int e = 0; e < 12; e++) begin
      read_value[15:0] = read_value[15:0] | (slot[e] & {16{slot_select[e]}});
      read_value[29:0] = read_value[29:0] | credit_values[30*e +: 30];
      read_value[e] = read_value[e] | (slot[e][0] && enable_hit);
    end
  end

  logic read_clock;

  clock_gate read_gate (
    .clock(clock),
    .enable(gathered),
    .test_enable(test_mode),
    .gated_clock(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= read_value;
  end

endmodule
