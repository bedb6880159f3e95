module queue_summary #(
  parameter int INFO_WIDTH = 1
) (
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  test_mode,

  input  logic                  enabled,
  input  logic                  pop,
  input  logic                  load,
  input  logic [INFO_WIDTH+8:0] load_entry,
  input  logic                  refill,
  input  logic [INFO_WIDTH+8:0] refill_entry,

  output logic                  head_valid,
  output logic [INFO_WIDTH+8:0] head
);

  // two entries held in place, the pointer names the head
  logic                  pointer;
  logic [1:0]            valid;
  logic                  next_valid;
  logic                  write;
  logic                  occupied;
  logic                  pointer_next;
  logic                  place;
  logic [1:0]            stored;
  logic [INFO_WIDTH+8:0] written;

  assign head_valid = valid[pointer];
  assign next_valid = valid[!pointer];

  // a new entry goes to the first free place after the pop
  assign write = load || refill;
  assign occupied = pop ? next_valid : head_valid;
  assign pointer_next = pointer ^ (pop && next_valid);
  assign place = occupied ? !pointer_next : pointer_next;
  assign written = ({(INFO_WIDTH+9){refill}} & refill_entry) | ({(INFO_WIDTH+9){load}} & load_entry);

  // The pointer is kept in both polarities so that the head select is a
  // single and-or level.
  logic [1:0] selected;

  always_ff @(posedge clock) begin
    if (reset) begin
      pointer <= 1'b0;
      selected <= 2'b01;
    end else begin
      pointer <= pointer_next;
      selected <= {pointer_next, !pointer_next};
    end
  end

  for (genvar k = 0; k < 2; k++) begin : slot
    logic                  gated_clock;
    logic [INFO_WIDTH+8:0] entry;

    assign stored[k] = write && place == k;

    // a disabled egress discards its loads and refills
    always_ff @(posedge clock) begin
      if (reset || !enabled) begin
        valid[k] <= 1'b0;
      end else if (stored[k]) begin
        valid[k] <= 1'b1;
      end else if (pop && pointer == k) begin
        valid[k] <= 1'b0;
      end
    end

    clock_gate gate (
      .clock(clock),
      .enable(stored[k]),
      .test_enable(test_mode),
      .gated_clock(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      entry <= written;
    end
  end

  assign head = ({(INFO_WIDTH+9){selected[1]}} & slot[1].entry) | ({(INFO_WIDTH+9){selected[0]}} & slot[0].entry);

endmodule
