module error_counter (
  input  logic        clock,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        event_pulse,
  input  logic        clear,
  output logic [15:0] count
);

  logic counter_clock;

  clock_gate gate (
    .clock(clock),
    .enable(reset || event_pulse || clear),
    .test_enable(test_mode),
    .gated_clock(counter_clock)
  );

  // a clear keeps an event of the same cycle
  always_ff @(posedge counter_clock) begin
    if (reset) begin
      count <= 16'd0;
    end else if (clear) begin
      count <= {15'd0, event_pulse};
    end else if (count != 16'hffff) begin
      count <= count + 16'd1;
    end
  end

endmodule
