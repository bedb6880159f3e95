package comparison;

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

endpackage
