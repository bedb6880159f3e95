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

  import comparison::below;

  // ties go to the lower index
  // Every key is compared with every other, and the valid bits enter only
  // after the comparators, because they arrive last. A tree of smaller
  // selects would put a comparator behind the valid bits at every level.

  logic [COUNT-1:0] wins [COUNT];

  for (genvar i = 0; i < COUNT; i++) begin : row
    for (genvar j = 0; j < COUNT; j++) begin : column
      if (j < i) begin : lower
        assign wins[i][j] = below(16'(keys[KEY_WIDTH*i +: KEY_WIDTH]), 16'(keys[KEY_WIDTH*j +: KEY_WIDTH]));
      end else if (j > i) begin : upper
        assign wins[i][j] = !below(16'(keys[KEY_WIDTH*j +: KEY_WIDTH]), 16'(keys[KEY_WIDTH*i +: KEY_WIDTH]));
      end else begin : self
        assign wins[i][j] = 1'b1;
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

endmodule
