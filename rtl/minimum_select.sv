module minimum_select #(
  parameter int COUNT = 12,
  parameter int KEY_WIDTH = 8,
  parameter int DATA_WIDTH = 4
) (
  input  logic [COUNT*KEY_WIDTH-1:0]  keys,
  input  logic [COUNT*DATA_WIDTH-1:0] data,
  output logic [KEY_WIDTH-1:0]        key,
  output logic [DATA_WIDTH-1:0]       selected
);

  // ties go to the lower index
  // Up to four keys are compared all against all, so a twelve-way choice is
  // two comparator levels deep instead of four.
  if (COUNT <= 4) begin : matrix
    logic [COUNT-1:0] winner;

    always_comb begin
      for (int i = 0; i < COUNT; i++) begin
        winner[i] = 1'b1;
        for (int j = 0; j < COUNT; j++) begin
          if (j < i && !(keys[KEY_WIDTH*i +: KEY_WIDTH] < keys[KEY_WIDTH*j +: KEY_WIDTH])) begin
            winner[i] = 1'b0;
          end
          if (j > i && keys[KEY_WIDTH*j +: KEY_WIDTH] < keys[KEY_WIDTH*i +: KEY_WIDTH]) begin
            winner[i] = 1'b0;
          end
        end
      end
    end

    always_comb begin
      key = '0;
      selected = '0;
      for (int i = 0; i < COUNT; i++) begin
        key = key | ({KEY_WIDTH{winner[i]}} & keys[KEY_WIDTH*i +: KEY_WIDTH]);
        selected = selected | ({DATA_WIDTH{winner[i]}} & data[DATA_WIDTH*i +: DATA_WIDTH]);
      end
    end
  end else begin : groups
    localparam int GROUPS = (COUNT + 3) / 4;

    logic [GROUPS*KEY_WIDTH-1:0]  group_keys;
    logic [GROUPS*DATA_WIDTH-1:0] group_data;

    for (genvar g = 0; g < GROUPS; g++) begin : group
      localparam int SIZE = COUNT - 4*g < 4 ? COUNT - 4*g : 4;

      minimum_select #(
        .COUNT(SIZE),
        .KEY_WIDTH(KEY_WIDTH),
        .DATA_WIDTH(DATA_WIDTH)
      ) least (
        .keys(keys[KEY_WIDTH*4*g +: KEY_WIDTH*SIZE]),
        .data(data[DATA_WIDTH*4*g +: DATA_WIDTH*SIZE]),
        .key(group_keys[KEY_WIDTH*g +: KEY_WIDTH]),
        .selected(group_data[DATA_WIDTH*g +: DATA_WIDTH])
      );
    end

    minimum_select #(
      .COUNT(GROUPS),
      .KEY_WIDTH(KEY_WIDTH),
      .DATA_WIDTH(DATA_WIDTH)
    ) final_ (
      .keys(group_keys),
      .data(group_data),
      .key(key),
      .selected(selected)
    );
  end

endmodule
