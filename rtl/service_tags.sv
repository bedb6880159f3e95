module service_tags #(
  parameter int TAG_WIDTH = 10
) (
  input  logic                          clock,
  input  logic                          reset,

  input  logic                          enabled,
  input  logic                          weight_write,
  input  logic [3:0]                    weight_write_ingress,

  input  logic [11:0]                   grant_target,
  input  logic [3:0]                    grant_weight,
  input  logic [8:0]                    grant_size,
  input  logic                          accepted,
  input  logic [11:0]                   active,

  output logic [12*(TAG_WIDTH-1)-1:0]   relative_tag
);

  // Tags are held relative to the egress virtual time, offset by an eighth
  // of the tag range. Every tag stays within that eighth behind and one
  // largest increment ahead, which fits in one bit less than the tag.
  localparam int RELATIVE_WIDTH = TAG_WIDTH - 1;
  localparam logic [RELATIVE_WIDTH-1:0] OFFSET = RELATIVE_WIDTH'(1) << (TAG_WIDTH - 3);

  // cost over weight in units of 2^(10 - TAG_WIDTH) credits
  localparam int SCALE_UP = TAG_WIDTH > 10 ? TAG_WIDTH - 10 : 0;
  localparam int SCALE_DOWN = TAG_WIDTH < 10 ? 10 - TAG_WIDTH : 0;
  localparam int REMAINDER_WIDTH = 4 + SCALE_DOWN;
  localparam int QUOTIENT_WIDTH = 9 + SCALE_UP - SCALE_DOWN;
  localparam int SHIFT = QUOTIENT_WIDTH + 4;

  // ceil(2^SHIFT / weight), exact for every quotient below 2^(SHIFT-4)
  function automatic logic [16*(SHIFT+1)-1:0] reciprocals();
    logic [16*(SHIFT+1)-1:0] table_;
    for (int weight = 1; weight <= 16; weight++) begin
      table_[(SHIFT+1)*(weight-1) +: SHIFT+1] = (SHIFT+1)'(((64'd1 << SHIFT) + 64'(weight) - 64'd1) / 64'(weight));
    end
    return table_;
  endfunction

  localparam logic [16*(SHIFT+1)-1:0] RECIPROCAL = reciprocals();

  logic [RELATIVE_WIDTH-1:0]  relative [12];
  logic [REMAINDER_WIDTH-1:0] remainder [12];
  logic                       was_enabled;
  logic [11:0]                was_active;

  always_ff @(posedge clock) begin
    if (reset) begin
      was_enabled <= 1'b0;
      was_active <= 12'd0;
    end else begin
      was_enabled <= enabled;
      was_active <= active;
    end
  end

  // cost of the granted TLP
  logic [4:0]                     weight;
  logic [9:0]                     cost;
  logic [QUOTIENT_WIDTH+1:0]      numerator;

  assign weight = {1'b0, grant_weight} + 5'd1;
  assign cost = {1'b0, grant_size} + 10'd1;
  assign numerator = (QUOTIENT_WIDTH+2)'((11'(cost) << SCALE_UP) >> SCALE_DOWN);

  // stand-in increment, an upper bound of the exact one
  logic [2:0]                 weight_log;
  logic [RELATIVE_WIDTH-1:0]  stand_in;

  always_comb begin
    weight_log = 3'd0;
    for (int bit_ = 1; bit_ < 5; bit_++) begin
      if (weight[bit_]) begin
        weight_log = 3'(bit_);
      end
    end
  end

  assign stand_in = RELATIVE_WIDTH'(numerator >> weight_log) + RELATIVE_WIDTH'(1);

  // quotient of the cost alone, in the accept cycle
  // The multiplier starts from the size register and takes the one credit
  // of the header as an extra row.
  logic [QUOTIENT_WIDTH-1:0]      size_scaled;
  logic                           extra;
  logic [3:0]                     scaled_low;
  logic [SHIFT:0]                 reciprocal;
  logic [QUOTIENT_WIDTH+SHIFT:0]  product;
  logic [QUOTIENT_WIDTH-1:0]      quotient;

  if (SCALE_DOWN > 0) begin : scaled_down
    assign size_scaled = QUOTIENT_WIDTH'(grant_size >> SCALE_DOWN);
    assign extra = grant_size[SCALE_DOWN-1:0] == '1;
  end else begin : scaled_up
    assign size_scaled = QUOTIENT_WIDTH'(grant_size) << SCALE_UP;
    assign extra = 1'b1;
  end

  assign scaled_low = size_scaled[3:0] + (extra ? 4'(1 << SCALE_UP) : 4'd0);
  assign reciprocal = RECIPROCAL[(SHIFT+1)*grant_weight +: SHIFT+1];
  assign product = size_scaled * reciprocal + (extra ? (QUOTIENT_WIDTH+SHIFT+1)'(reciprocal) << SCALE_UP : '0);
  assign quotient = QUOTIENT_WIDTH'(product >> SHIFT);

  // virtual time advance
  logic [RELATIVE_WIDTH-1:0]  served;
  logic [REMAINDER_WIDTH-1:0] served_remainder;
  logic [RELATIVE_WIDTH-1:0]  advance;
  logic [RELATIVE_WIDTH-1:0]  served_base;

  always_comb begin
    served = '0;
    served_remainder = '0;
    for (int i = 0; i < 12; i++) begin
      served = served | ({RELATIVE_WIDTH{grant_target[i]}} & relative[i]);
      served_remainder = served_remainder | ({REMAINDER_WIDTH{grant_target[i]}} & remainder[i]);
    end
  end

  assign advance = served > OFFSET ? served - OFFSET : '0;
  assign served_base = served > OFFSET ? OFFSET : served;

  // weight writes and the enable restart a pair at the virtual time
  logic [11:0] restart;

  for (genvar i = 0; i < 12; i++) begin : line
    assign restart[i] = (enabled && !was_enabled) || (weight_write && weight_write_ingress == 4'(i));
  end

  // increment pipeline, from the end of the accept cycle to the end of the
  // following grant cycle
  logic                         pending_valid;
  logic [11:0]                  pending_target;
  logic [RELATIVE_WIDTH-1:0]    pending_base;
  logic [4:0]                   pending_weight;
  logic [QUOTIENT_WIDTH-1:0]    pending_quotient;
  logic [3:0]                   pending_low;
  logic [REMAINDER_WIDTH-1:0]   pending_remainder;

  // a weight write or enable at the same edge wins over the service
  always_ff @(posedge clock) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= accepted && !(|(restart & grant_target));
    end
  end

  // the pipeline fields are read only with pending_valid
  always_ff @(posedge clock) begin
    pending_target <= grant_target;
    pending_base <= served_base;
    pending_weight <= weight;
    pending_quotient <= quotient;
    pending_low <= scaled_low;
    pending_remainder <= served_remainder;
  end

  // remainder and carry, in the grant cycle
  // The cost remainder is below the weight, so four bits of the product
  // are enough. Both exact tags are formed while the carry settles.
  logic [3:0]                 product_low;
  logic [REMAINDER_WIDTH-1:0] cost_remainder;
  logic [REMAINDER_WIDTH:0]   remainder_sum;
  logic [REMAINDER_WIDTH:0]   divisor;
  logic                       carry;
  logic [REMAINDER_WIDTH-1:0] remainder_next;
  logic [RELATIVE_WIDTH-1:0]  exact_low;
  logic [RELATIVE_WIDTH-1:0]  exact_high;
  logic                       exact_low_below;
  logic                       exact_high_below;

  assign product_low = 4'(pending_quotient[3:0] * pending_weight);

  // below one tag unit the cost passes straight into the remainder
  if (SCALE_DOWN > 0) begin : scaled_remainder
    logic [SCALE_DOWN-1:0] pending_fraction;

    always_ff @(posedge clock) begin
      pending_fraction <= grant_size[SCALE_DOWN-1:0] + 1'b1;
    end

    assign cost_remainder = {pending_low - product_low, pending_fraction};
  end else begin : plain_remainder
    assign cost_remainder = pending_low - product_low;
  end

  assign divisor = (REMAINDER_WIDTH+1)'(pending_weight) << SCALE_DOWN;
  assign remainder_sum = {1'b0, cost_remainder} + {1'b0, pending_remainder};
  assign carry = remainder_sum >= divisor;
  assign remainder_next = REMAINDER_WIDTH'(carry ? remainder_sum - divisor : remainder_sum);
  assign exact_low = pending_base + RELATIVE_WIDTH'(pending_quotient);
  assign exact_high = exact_low + RELATIVE_WIDTH'(1);
  assign exact_low_below = exact_low[RELATIVE_WIDTH-1:RELATIVE_WIDTH-2] == 2'b00;
  assign exact_high_below = exact_high[RELATIVE_WIDTH-1:RELATIVE_WIDTH-2] == 2'b00;

  // stand-in tag of the served pair, at the end of the accept cycle
  logic [RELATIVE_WIDTH-1:0] stand_in_tag;

  assign stand_in_tag = served_base + stand_in;

  // Every tag is formed for both outcomes of the accept, and for both
  // values of the carry, so the late accept and carry only drive the last
  // selects. An accept and a pending exact write never meet, because they
  // fall in opposite phases.
  for (genvar i = 0; i < 12; i++) begin : pair
    logic                      pending_here;
    logic [RELATIVE_WIDTH:0]   difference;
    logic                      behind;
    logic                      below;
    logic                      moved_below;
    logic [RELATIVE_WIDTH-1:0] kept;
    logic [RELATIVE_WIDTH-1:0] kept_low;
    logic [RELATIVE_WIDTH-1:0] kept_high;
    logic [RELATIVE_WIDTH-1:0] moved;
    logic                      start;
    logic                      idle;

    assign pending_here = pending_valid && pending_target[i];
    assign start = reset || restart[i];
    // A pair that turns active in an accept cycle was not part of the match
    // that moves the virtual time, so it counts as idle for that cycle too.
    assign idle = !active[i] || !was_active[i];

    // a tag that falls an eighth behind stays there
    assign difference = {1'b0, relative[i]} - {1'b0, advance};
    assign behind = difference[RELATIVE_WIDTH];

    // idle and credit-stalled pairs are raised to the virtual time
    assign below = relative[i][RELATIVE_WIDTH-1:RELATIVE_WIDTH-2] == 2'b00;
    assign moved_below = behind || difference[RELATIVE_WIDTH-1:RELATIVE_WIDTH-2] == 2'b00;

    // without an accept
    always_comb begin
      if (start || (idle && below)) begin
        kept = OFFSET;
      end else begin
        kept = relative[i];
      end
      if (start || (idle && exact_low_below)) begin
        kept_low = OFFSET;
      end else begin
        kept_low = exact_low;
      end
      if (start || (idle && exact_high_below)) begin
        kept_high = OFFSET;
      end else begin
        kept_high = exact_high;
      end
    end

    // with an accept
    always_comb begin
      if (start) begin
        moved = OFFSET;
      end else if (grant_target[i]) begin
        moved = stand_in_tag;
      end else if (idle && moved_below) begin
        moved = OFFSET;
      end else if (behind) begin
        moved = '0;
      end else begin
        moved = difference[RELATIVE_WIDTH-1:0];
      end
    end

    always_ff @(posedge clock) begin
      if (accepted) begin
        relative[i] <= moved;
      end else if (!pending_here) begin
        relative[i] <= kept;
      end else if (carry) begin
        relative[i] <= kept_high;
      end else begin
        relative[i] <= kept_low;
      end
    end

    always_ff @(posedge clock) begin
      if (start) begin
        remainder[i] <= '0;
      end else if (pending_here) begin
        remainder[i] <= remainder_next;
      end
    end

    assign relative_tag[RELATIVE_WIDTH*i +: RELATIVE_WIDTH] = relative[i];
  end

endmodule
