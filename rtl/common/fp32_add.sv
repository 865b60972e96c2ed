// FP32 adder

module fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  localparam logic [31:0] QUIET_NAN = 32'h7fc0_0000;

  // Unpack, flushing subnormal inputs to zero
  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic        nan_a;
  logic        nan_b;
  logic        infinite_a;
  logic        infinite_b;

  assign sign_a = a[31];
  assign sign_b = b[31];
  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign significand_a = (exponent_a == 8'd0) ? 24'd0 : {1'b1, a[22:0]};
  assign significand_b = (exponent_b == 8'd0) ? 24'd0 : {1'b1, b[22:0]};
  assign nan_a = (exponent_a == 8'hff) && (a[22:0] != 23'd0);
  assign nan_b = (exponent_b == 8'hff) && (b[22:0] != 23'd0);
  assign infinite_a = (exponent_a == 8'hff) && (a[22:0] == 23'd0);
  assign infinite_b = (exponent_b == 8'hff) && (b[22:0] == 23'd0);

  // Order by magnitude and find the alignment shift. The magnitude compare
  // is split by field so that it stays shallow, and the shift and the
  // larger exponent follow the exponent compare alone, which keeps them
  // off the magnitude compare's long fan-out.
  logic       exponent_greater;
  logic       exponent_equal;
  logic       exponent_a_larger;
  logic       fraction_a_larger;
  logic       a_larger;
  logic [7:0] difference_ab;
  logic [7:0] difference_ba;
  logic [4:0] shift_ab;
  logic [4:0] shift_ba;
  logic [4:0] shift;

  assign exponent_greater = exponent_a > exponent_b;
  assign exponent_equal = exponent_a == exponent_b;
  assign exponent_a_larger = exponent_greater || exponent_equal;
  assign a_larger = exponent_greater || (exponent_equal && fraction_a_larger);

  // Compare the fractions in three parts side by side
  logic [2:0] part_greater;
  logic [2:1] part_equal;

  assign part_greater[2] = a[22:16] > b[22:16];
  assign part_equal[2] = a[22:16] == b[22:16];
  assign part_greater[1] = a[15:8] > b[15:8];
  assign part_equal[1] = a[15:8] == b[15:8];
  assign part_greater[0] = a[7:0] >= b[7:0];
  assign fraction_a_larger = part_greater[2] || (part_equal[2] && (part_greater[1] ||
                             (part_equal[1] && part_greater[0])));
  assign difference_ab = exponent_a - exponent_b;
  assign difference_ba = exponent_b - exponent_a;

  // Clamp the shift at 26, which already moves the whole smaller
  // significand into the sticky bit
  assign shift_ab = (difference_ab > 8'd26) ? 5'd26 : difference_ab[4:0];
  assign shift_ba = (difference_ba > 8'd26) ? 5'd26 : difference_ba[4:0];
  assign shift = exponent_a_larger ? shift_ab : shift_ba;

  // Register stage 1
  logic        sign_1;
  logic        subtract_1;
  logic        both_negative_1;
  logic [7:0]  exponent_1;
  logic [23:0] big_1;
  logic [23:0] small_1;
  logic [4:0]  shift_1;
  logic        nan_1;
  logic        infinite_1;
  logic        infinite_sign_1;

  always_ff @(posedge clk) begin
    sign_1 <= a_larger ? sign_a : sign_b;
    subtract_1 <= sign_a ^ sign_b;
    both_negative_1 <= sign_a & sign_b;
    exponent_1 <= exponent_a_larger ? exponent_a : exponent_b;
    big_1 <= a_larger ? significand_a : significand_b;
    small_1 <= a_larger ? significand_b : significand_a;
    shift_1 <= shift;
    nan_1 <= nan_a | nan_b | (infinite_a & infinite_b & (sign_a ^ sign_b));
    infinite_1 <= infinite_a | infinite_b;
    infinite_sign_1 <= infinite_a ? sign_a : sign_b;
  end

  // Align the smaller operand with guard, round and sticky bits
  logic [49:0] aligned;
  logic        sticky;
  logic [26:0] small_extended;
  logic [26:0] big_extended;
  logic [27:0] total;

  assign aligned = {small_1, 26'd0} >> shift_1;
  assign sticky = |aligned[23:0];
  assign small_extended = {aligned[49:24], sticky};
  assign big_extended = {big_1, 3'd0};

  // Add or subtract magnitudes. The larger operand comes first, so a
  // difference is never negative.
  assign total = subtract_1 ? ({1'b0, big_extended} - {1'b0, small_extended})
                            : ({1'b0, big_extended} + {1'b0, small_extended});

  // Register stage 2
  logic        sign_2;
  logic        both_negative_2;
  logic [7:0]  exponent_2;
  logic [27:0] total_2;
  logic        nan_2;
  logic        infinite_2;
  logic        infinite_sign_2;

  always_ff @(posedge clk) begin
    sign_2 <= sign_1;
    both_negative_2 <= both_negative_1;
    exponent_2 <= exponent_1;
    total_2 <= total;
    nan_2 <= nan_1;
    infinite_2 <= infinite_1;
    infinite_sign_2 <= infinite_sign_1;
  end

  // Count leading zeros of the raw sum
  logic [4:0] leading_zeros;

  always_comb begin
    leading_zeros = 5'd28;
    for (int i = 0; i < 28; i++) begin
      if (total_2[i]) begin
        leading_zeros = 5'(27 - i);
      end
    end
  end

  // Normalize so that the leading one leaves through the top
  logic [26:0] normalized;
  logic [22:0] fraction;
  logic        guard;
  logic        round_sticky;

  assign normalized = 27'(total_2 << leading_zeros);
  assign fraction = normalized[26:4];
  assign guard = normalized[3];
  assign round_sticky = |normalized[2:0];

  // Round to nearest even
  logic        round_up;
  logic [23:0] rounded;

  assign round_up = guard & (round_sticky | fraction[0]);
  assign rounded = {1'b0, fraction} + {23'd0, round_up};

  // Find the result exponent. A sum below the smallest normal is always
  // exact, so rounding never lifts it out of the flushed range.
  logic signed [9:0] exponent_unrounded;
  logic signed [9:0] exponent_rounded;
  logic              zero_total;
  logic              underflow;
  logic              overflow;

  assign exponent_unrounded = $signed({2'b00, exponent_2}) + 10'sd1 - $signed({5'd0, leading_zeros});
  assign exponent_rounded = exponent_unrounded + $signed({9'd0, rounded[23]});
  assign zero_total = (leading_zeros == 5'd28);
  assign underflow = (exponent_unrounded <= 10'sd0);
  assign overflow = (exponent_rounded >= 10'sd255);

  // Pack the result
  always_ff @(posedge clk) begin
    if (nan_2) begin
      sum <= QUIET_NAN;
    end else if (infinite_2) begin
      sum <= {infinite_sign_2, 8'hff, 23'd0};
    end else if (zero_total) begin
      sum <= {both_negative_2, 31'd0};
    end else if (underflow) begin
      sum <= {sign_2, 31'd0};
    end else if (overflow) begin
      sum <= {sign_2, 8'hff, 23'd0};
    end else begin
      sum <= {sign_2, exponent_rounded[7:0], rounded[22:0]};
    end
  end

endmodule
