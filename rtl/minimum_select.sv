module minimum_select #(
  parameter int COUNT = 12,
  parameter int KEY_WIDTH = 8,
  parameter int DATA_WIDTH = 4
) (
  input  logic [COUNT-1:0]            valid,
  input  logic [COUNT*KEY_WIDTH-1:0]  keys,
  input  logic [COUNT*DATA_WIDTH-1:0] data,
  output logic                        found,
  output logic [DATA_WIDTH-1:0]       selected,
  output logic [COUNT-1:0]            chosen
);

  // ties go to the lower index
  // Up to four keys are compared all against all, so a twelve-way choice is
  // two comparator levels deep instead of four. The valid bits only enter
  // after the first comparators, because they arrive last.
  if (COUNT <= 4) begin : matrix
    // a below b, as a balanced tree instead of a carry chain
    function automatic logic below(input logic [15:0] a, input logic [15:0] b);
      logic [15:0] lower;
      logic [15:0] same;
      for (int k = 0; k < 16; k++) begin
        lower[k] = !a[k] && b[k];
        same[k] = a[k] == b[k];
      end
      for (int span = 1; span < 16; span = span * 2) begin
        for (int k = 0; k + span < 16; k = k + 2 * span) begin
          lower[k] = lower[k + span] || (same[k + span] && lower[k]);
          same[k] = same[k + span] && same[k];
        end
      end
      return lower[0];
    endfunction

    logic [COUNT-1:0] wins [COUNT];

    always_comb begin
      for (int i = 0; i < COUNT; i++) begin
        for (int j = 0; j < COUNT; j++) begin
          if (j < i) begin
            wins[i][j] = below(16'(keys[KEY_WIDTH*i +: KEY_WIDTH]), 16'(keys[KEY_WIDTH*j +: KEY_WIDTH]));
          end else if (j > i) begin
            wins[i][j] = !below(16'(keys[KEY_WIDTH*j +: KEY_WIDTH]), 16'(keys[KEY_WIDTH*i +: KEY_WIDTH]));
          end else begin
            wins[i][j] = 1'b1;
          end
        end
      end
    end

    always_comb begin
      for (int i = 0; i < COUNT; i++) begin
        chosen[i] = valid[i];
        for (int j = 0; j < COUNT; j++) begin
          if (j != i && valid[j] && !wins[i][j]) begin
            chosen[i] = 1'b0;
          end
        end
      end
    end

    always_comb begin
      selected = '0;
      for (int i = 0; i < COUNT; i++) begin
        selected = selected | ({DATA_WIDTH{chosen[i]}} & data[DATA_WIDTH*i +: DATA_WIDTH]);
      end
    end

    assign found = |valid;
  end else begin : groups
    localparam int GROUPS = (COUNT + 3) / 4;

    logic [GROUPS-1:0]            group_found;
    logic [GROUPS*KEY_WIDTH-1:0]  group_keys;
    logic [GROUPS*DATA_WIDTH-1:0] group_data;
    logic [4*GROUPS-1:0]          group_chosen;
    logic [GROUPS-1:0]            final_chosen;

    for (genvar g = 0; g < GROUPS; g++) begin : group
      localparam int SIZE = COUNT - 4*g < 4 ? COUNT - 4*g : 4;

      logic [SIZE-1:0]                        members;
      logic [SIZE*(KEY_WIDTH+DATA_WIDTH)-1:0] entries;

      // the group's key rides along with its data
      for (genvar k = 0; k < SIZE; k++) begin : entry
        assign entries[(KEY_WIDTH+DATA_WIDTH)*k +: KEY_WIDTH+DATA_WIDTH] = {keys[KEY_WIDTH*(4*g+k) +: KEY_WIDTH], data[DATA_WIDTH*(4*g+k) +: DATA_WIDTH]};
      end

      minimum_select #(
        .COUNT(SIZE),
        .KEY_WIDTH(KEY_WIDTH),
        .DATA_WIDTH(KEY_WIDTH + DATA_WIDTH)
      ) least (
        .valid(valid[4*g +: SIZE]),
        .keys(keys[KEY_WIDTH*4*g +: KEY_WIDTH*SIZE]),
        .data(entries),
        .found(group_found[g]),
        .selected({group_keys[KEY_WIDTH*g +: KEY_WIDTH], group_data[DATA_WIDTH*g +: DATA_WIDTH]}),
        .chosen(members)
      );

      assign group_chosen[4*g +: 4] = 4'(members);
    end

    minimum_select #(
      .COUNT(GROUPS),
      .KEY_WIDTH(KEY_WIDTH),
      .DATA_WIDTH(DATA_WIDTH)
    ) final_ (
      .valid(group_found),
      .keys(group_keys),
      .data(group_data),
      .found(found),
      .selected(selected),
      .chosen(final_chosen)
    );

    for (genvar i = 0; i < COUNT; i++) begin : member
      assign chosen[i] = final_chosen[i / 4] && group_chosen[i];
    end
  end

endmodule
