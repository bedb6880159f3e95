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
  logic [INFO_WIDTH+8:0] written;

  assign head_valid = valid[pointer];
  assign next_valid = valid[!pointer];
  assign write = load || refill;
  assign written = ({(INFO_WIDTH+9){refill}} & refill_entry) | ({(INFO_WIDTH+9){load}} & load_entry);

  // A new entry goes to the first free place after the pop. With a pop that
  // is the old head's place, without one the place after a valid head. Both
  // are formed ahead, because the pop arrives last.
  logic place_kept;

  assign place_kept = head_valid ? !pointer : pointer;

  // The pointer is kept in both polarities so that the head select is a
  // single and-or level.
  logic [1:0] selected;

  always_ff @(posedge clock) begin
    if (reset) begin
      pointer <= 1'b0;
      selected <= 2'b01;
    end else if (pop) begin
      pointer <= pointer ^ next_valid;
      selected <= {pointer ^ next_valid, !(pointer ^ next_valid)};
    end
  end

  for (genvar k = 0; k < 2; k++) begin : slot
    logic                  stored;
    logic                  stored_popped;
    logic                  stored_kept;
    logic                  valid_popped;
    logic                  valid_kept;
    logic                  gated_clock;
    logic [INFO_WIDTH+8:0] entry;

    assign stored_popped = write && pointer == k;
    assign stored_kept = write && place_kept == k;
    assign stored = pop ? stored_popped : stored_kept;

    // a disabled egress discards its loads and refills
    assign valid_popped = stored_popped || (valid[k] && pointer != k);
    assign valid_kept = stored_kept || valid[k];

    always_ff @(posedge clock) begin
      if (reset || !enabled) begin
        valid[k] <= 1'b0;
      end else if (pop) begin
        valid[k] <= valid_popped;
      end else begin
        valid[k] <= valid_kept;
      end
    end

    clock_gate gate (
      .clock(clock),
      .enable(stored),
      .test_enable(test_mode),
      .gated_clock(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      entry <= written;
    end
  end

  assign head = ({(INFO_WIDTH+9){selected[1]}} & slot[1].entry) | ({(INFO_WIDTH+9){selected[0]}} & slot[0].entry);

endmodule
