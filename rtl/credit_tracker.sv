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
    assign charged_here[c] = charge && charge_class == c;
    assign loaded_here[c] = added_valid && added_load && added_class == c;
  end

  // The update adds on one counter and the charge subtracts on one, chained
  // when both fall on the same class. A credit write adds to zero.
  logic [11:0] header_old;
  logic [15:0] data_old;
  logic [12:0] header_added;
  logic [16:0] data_added;
  logic [12:0] header_base;
  logic [16:0] data_base;
  logic [12:0] header_charged;
  logic [16:0] data_charged;
  logic        same_class;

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

  assign same_class = added_valid && added_class == charge_class;

  always_comb begin
    header_base = same_class ? header_added : 13'd0;
    data_base = same_class ? data_added : 17'd0;
    for (int c = 0; c < 3; c++) begin
      if (!same_class && charge_class == 2'(c)) begin
        header_base = header_base | {1'b0, header[c]};
        data_base = data_base | {1'b0, data[c]};
      end
    end
  end

  assign header_charged = header_base - 13'd1;
  assign data_charged = data_base - {8'd0, charge_size};

  // saturate at the top, an increment past it is counted
  logic [11:0] header_after_add;
  logic [15:0] data_after_add;
  logic [11:0] header_after_charge;
  logic [15:0] data_after_charge;
  logic        overflow;

  assign header_after_add = header_added[12] ? 12'hfff : header_added[11:0];
  assign data_after_add = data_added[16] ? 16'hffff : data_added[15:0];
  assign header_after_charge = header_charged[12] ? 12'hfff : header_charged[11:0];
  assign data_after_charge = data_charged[16] ? 16'hffff : data_charged[15:0];

  always_comb begin
    overflow = 1'b0;
    for (int c = 0; c < 3; c++) begin
      if (added_here[c] && !added_load) begin
        if (!header_infinite[c] && (charged_here[c] ? header_charged[12] : header_added[12])) begin
          overflow = 1'b1;
        end
        if (!data_infinite[c] && (charged_here[c] ? data_charged[16] : data_added[16])) begin
          overflow = 1'b1;
        end
      end
    end
  end

  for (genvar c = 0; c < 3; c++) begin : class_
    logic        header_charge;
    logic        header_add;
    logic        data_charge;
    logic        data_add;
    logic [11:0] header_next;
    logic [15:0] data_next;

    // infinite counters are never charged and ignore updates
    logic        header_hold;
    logic        data_hold;

    assign header_charge = !reset && charged_here[c] && !header_infinite[c] && !loaded_here[c];
    assign header_add = !reset && (loaded_here[c] || (added_here[c] && !charged_here[c] && !header_infinite[c]));
    assign header_hold = !reset && !header_charge && !header_add;
    assign data_charge = !reset && charged_here[c] && !data_infinite[c] && !loaded_here[c];
    assign data_add = !reset && (loaded_here[c] || (added_here[c] && !charged_here[c] && !data_infinite[c]));
    assign data_hold = !reset && !data_charge && !data_add;

    // The flags for the next grant cycle are formed for both outcomes of
    // the accept, which arrives late, and the charge picks one at the end.
    logic [11:0] header_if_charged;
    logic [11:0] header_if_kept;
    logic [15:8] data_if_charged;
    logic [15:8] data_if_kept;

    assign header_if_charged = header_after_charge;
    assign data_if_charged = data_after_charge[15:8];
    assign header_if_kept = added_here[c] && !header_infinite[c] ? header_after_add : header[c];
    assign data_if_kept = added_here[c] && !data_infinite[c] ? data_after_add[15:8] : data[c][15:8];

    // reset is folded into the selects
    assign header_next = ({12{header_charge}} & header_after_charge)
                       | ({12{header_add}} & header_after_add)
                       | ({12{header_hold}} & header[c]);
    assign data_next = ({16{data_charge}} & data_after_charge)
                     | ({16{data_add}} & data_after_add)
                     | ({16{data_hold}} & data[c]);

    always_ff @(posedge clock) begin
      header[c] <= header_next;
      data[c] <= data_next;
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        header_infinite[c] <= 1'b0;
        data_infinite[c] <= 1'b0;
        header_available[c] <= 1'b0;
        data_large[c] <= 1'b0;
      end else begin
        if (loaded_here[c]) begin
          header_infinite[c] <= added_header == 12'd0;
          data_infinite[c] <= added_data == 16'd0;
          header_available[c] <= 1'b1;
          data_large[c] <= added_data == 16'd0 || added_data[15:8] != 8'd0;
        end else if (charged_here[c]) begin
          header_available[c] <= header_infinite[c] || header_if_charged != 12'd0;
          data_large[c] <= data_infinite[c] || data_if_charged != 8'd0;
        end else begin
          header_available[c] <= header_infinite[c] || header_if_kept != 12'd0;
          data_large[c] <= data_infinite[c] || data_if_kept != 8'd0;
        end
      end
    end

    assign data_low[8*c +: 8] = data[c][7:0];
    assign header_count[12*c +: 12] = header[c];
    assign data_count[16*c +: 16] = data[c];
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      update_error <= 1'b0;
    end else begin
      update_error <= overflow;
    end
  end

endmodule
