module reset_synchronizer #(
  parameter int STAGES = 3
) (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [STAGES-1:0] stages;

  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[STAGES-2:0], 1'b1};
    end
  end

  // scan drives the reset pin directly, because these flops are not on a chain
  assign reset_out_n = test_mode ? reset_in_n : stages[STAGES-1];

endmodule
