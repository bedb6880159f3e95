module synchronizer #(
  parameter int STAGES = 2
) (
  input  logic clock,
  input  logic reset,
  input  logic data_in,
  output logic data_out
);

  logic [STAGES-1:0] stages;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      stages <= '0;
    end else begin
      stages <= {stages[STAGES-2:0], data_in};
    end
  end

  assign data_out = stages[STAGES-1];

endmodule
