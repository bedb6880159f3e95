module credit_tracker (
  input  logic        clock,
  input  logic        reset,

  input  logic        enabled,
  input  logic        write_valid,
  input  logic [1:0]  write_class,
  input  logic [11:0] write_header,
  input  logic [15:0] write_data,

  input  logic        update_valid,
  input  logic [1:0]  update_class,
  input  logic [11:0] update_header,
  input  logic [15:0] update_data,

  input  logic        charge,
  input  logic [1:0]  charge_class,
  input  logic [8:0]  charge_size,

  output logic [2:0]  header_available,
  output logic [2:0]  data_large,
  output logic [23:0] data_low,
  output logic [35:0] header_count,
  output logic [47:0] data_count,
  output logic [2:0]  header_infinite,
  output logic [2:0]  data_infinite,
  output logic        update_error
);

  // UpdateFC, registered again at the tracker and dropped if the egress goes
  // down before it is added
  // A credit write shares this register. It is taken only while the egress
  // is disabled, when updates are ignored, so the two never meet. It lands
  // one cycle later than an update would, which no access can observe.
  logic        added_valid;
  logic        added_load;
  logic [1:0]  added_class;
  logic [11:0] added_header;
  logic [15:0] added_data;
  logic        loading;

  assign loading = write_valid && !enabled && write_class != 2'd3;

  always_ff @(posedge clock) begin
    if (reset) begin
      added_valid <= 1'b0;
      added_load <= 1'b0;
    end else begin
      added_valid <= (update_valid && enabled && update_class != 2'd3) || loading;
      added_load <= loading;
    end
  end

  always_ff @(posedge clock) begin
    added_class <= ({2{loading}} & write_class) | ({2{update_valid}} & update_class);
    added_header <= ({12{loading}} & write_header) | ({12{update_valid}} & update_header);
    added_data <= ({16{loading}} & write_data) | ({16{update_valid}} & update_data);
  end

  logic [11:0] header [3];
  logic [15:0] data [3];
  logic [2:0]  added_here;
  logic [2:0]  charged_here;
  logic [2:0]  loaded_here;

  // one-hot class selects
  for (genvar c = 0; c < 3; c++) begin : select
    assign added_here[c] = added_valid && added_class == c && (added_load || enabled);
    assign charged_here[c] = charge_class == c;
    assign loaded_here[c] = added_valid && added_load && added_class == c;
  end

  // The update adds on one counter and the charge subtracts on one, chained
  // when both fall on the same class. A credit write adds to zero.
  logic [11:0] header_old;
  logic [15:0] data_old;
  logic [12:0] header_added;
  logic [16:0] data_added;

  always_comb begin
    header_old = 12'd0;
    data_old = 16'd0;
    for (int c = 0; c < 3; c++) begin
      if (added_class == 2'(c) && !added_load) begin
        header_old = header_old | header[c];
        data_old = data_old | data[c];
      end
    end
  end

  assign header_added = {1'b0, header_old} + {1'b0, added_header};
  assign data_added = {1'b0, data_old} + {1'b0, added_data};

  // Each class forms its own charged count, so the class of the charge only
  // selects among finished results.
  logic [12:0] header_charged [3];
  logic [16:0] data_charged [3];

  for (genvar c = 0; c < 3; c++) begin : charged
    logic        same_class;
    logic [12:0] header_base;
    logic [16:0] data_base;

    assign same_class = added_valid && added_class == c;
    assign header_base = same_class ? header_added : {1'b0, header[c]};
    assign data_base = same_class ? data_added : {1'b0, data[c]};
    assign header_charged[c] = header_base - 13'd1;
    assign data_charged[c] = data_base - {8'd0, charge_size};
  end

  // saturate at the top, an increment past it is counted
  logic [11:0] header_after_add;
  logic [15:0] data_after_add;

  assign header_after_add = header_added[12] ? 12'hfff : header_added[11:0];
  assign data_after_add = data_added[16] ? 16'hffff : data_added[15:0];

  // Every counter and flag is formed for both outcomes of the accept, which
  // arrives late, and the charge picks one at the end. The class of the
  // charge is known early from the grant register.
  logic overflow_kept;
  logic overflow_charged;

  always_comb begin
    overflow_kept = 1'b0;
    overflow_charged = 1'b0;
    for (int c = 0; c < 3; c++) begin
      if (added_here[c] && !added_load) begin
        if ((!header_infinite[c] && header_added[12]) || (!data_infinite[c] && data_added[16])) begin
          overflow_kept = 1'b1;
        end
        if (!header_infinite[c] && (charged_here[c] ? header_charged[c][12] : header_added[12])) begin
          overflow_charged = 1'b1;
        end
        if (!data_infinite[c] && (charged_here[c] ? data_charged[c][16] : data_added[16])) begin
          overflow_charged = 1'b1;
        end
      end
    end
  end

  for (genvar c = 0; c < 3; c++) begin : class_
    logic        header_add;
    logic        data_add;
    logic [11:0] header_kept;
    logic [15:0] data_kept;
    logic [11:0] header_charged_next;
    logic [15:0] data_charged_next;
    logic        available_kept;
    logic        available_charged;
    logic        large_kept;
    logic        large_charged;
    logic [11:0] header_after_charge;
    logic [15:0] data_after_charge;

    assign header_after_charge = header_charged[c][12] ? 12'hfff : header_charged[c][11:0];
    assign data_after_charge = data_charged[c][16] ? 16'hffff : data_charged[c][15:0];

    // infinite counters are never charged and ignore updates
    assign header_add = loaded_here[c] || (added_here[c] && !header_infinite[c]);
    assign data_add = loaded_here[c] || (added_here[c] && !data_infinite[c]);
    assign header_kept = header_add ? header_after_add : header[c];
    assign data_kept = data_add ? data_after_add : data[c];

    always_comb begin
      header_charged_next = header_kept;
      data_charged_next = data_kept;
      if (charged_here[c] && !loaded_here[c]) begin
        if (!header_infinite[c]) begin
          header_charged_next = header_after_charge;
        end else begin
          header_charged_next = header[c];
        end
        if (!data_infinite[c]) begin
          data_charged_next = data_after_charge;
        end else begin
          data_charged_next = data[c];
        end
      end
    end

    // reset is folded into the selects
    always_ff @(posedge clock) begin
      if (reset) begin
        header[c] <= 12'd0;
        data[c] <= 16'd0;
      end else if (charge) begin
        header[c] <= header_charged_next;
        data[c] <= data_charged_next;
      end else begin
        header[c] <= header_kept;
        data[c] <= data_kept;
      end
    end

    // flags for the next grant cycle
    always_comb begin
      if (loaded_here[c]) begin
        available_kept = 1'b1;
        large_kept = added_data == 16'd0 || added_data[15:8] != 8'd0;
      end else begin
        available_kept = header_infinite[c] || header_kept != 12'd0;
        large_kept = data_infinite[c] || data_kept[15:8] != 8'd0;
      end
      if (charged_here[c] && !loaded_here[c]) begin
        available_charged = header_infinite[c] || header_after_charge != 12'd0;
        large_charged = data_infinite[c] || data_after_charge[15:8] != 8'd0;
      end else begin
        available_charged = available_kept;
        large_charged = large_kept;
      end
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        header_available[c] <= 1'b0;
        data_large[c] <= 1'b0;
      end else if (charge) begin
        header_available[c] <= available_charged;
        data_large[c] <= large_charged;
      end else begin
        header_available[c] <= available_kept;
        data_large[c] <= large_kept;
      end
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        header_infinite[c] <= 1'b0;
        data_infinite[c] <= 1'b0;
      end else if (loaded_here[c]) begin
        header_infinite[c] <= added_header == 12'd0;
        data_infinite[c] <= added_data == 16'd0;
      end
    end

    assign data_low[8*c +: 8] = data[c][7:0];
    assign header_count[12*c +: 12] = header[c];
    assign data_count[16*c +: 16] = data[c];
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      update_error <= 1'b0;
    end else if (charge) begin
      update_error <= overflow_charged;
    end else begin
      update_error <= overflow_kept;
    end
  end

endmodule
