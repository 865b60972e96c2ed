// Bag sum reference model

package nmp_model_pkg;

  // Fixed point of the exact sums: bit 0 weighs 2^-FRACTION_BITS. The
  // smallest FP32 subnormal is 2^-149, and the largest difference scaled by
  // 2^24 in the tolerance check stays below 2^170, so 384 bits hold every
  // value with room for the sign.
  localparam int FRACTION_BITS = 160;
  localparam int SUM_BITS = 384;

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;
  localparam logic [31:0] POSITIVE_INFINITY = 32'h7F80_0000;
  localparam logic [31:0] NEGATIVE_INFINITY = 32'hFF80_0000;

  typedef logic signed [SUM_BITS-1:0] exact_t;

  typedef struct packed {
    exact_t      sum;
    exact_t      magnitude;
    logic [15:0] terms;
    logic        nan;
    logic        positive_infinity;
    logic        negative_infinity;
  } element_sum_t;

  function automatic element_sum_t empty_sum();
    element_sum_t result;
    result.sum = '0;
    result.magnitude = '0;
    result.terms = '0;
    result.nan = 1'b0;
    result.positive_infinity = 1'b0;
    result.negative_infinity = 1'b0;
    return result;
  endfunction

  function automatic bit fp32_is_nan(logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != '0;
  endfunction

  function automatic bit fp32_is_infinite(logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] == '0;
  endfunction

  // Exact BF16 product as FP32, with subnormals flushed and overflow to infinity
  function automatic logic [31:0] bf16_product(logic [15:0] a, logic [15:0] b);
    logic        sign;
    logic        a_nan;
    logic        b_nan;
    logic        a_infinite;
    logic        b_infinite;
    logic        a_zero;
    logic        b_zero;
    logic [15:0] significand;
    logic [22:0] fraction;
    int          exponent;

    sign = a[15] ^ b[15];
    a_nan = a[14:7] == 8'hFF && a[6:0] != '0;
    b_nan = b[14:7] == 8'hFF && b[6:0] != '0;
    a_infinite = a[14:7] == 8'hFF && a[6:0] == '0;
    b_infinite = b[14:7] == 8'hFF && b[6:0] == '0;
    a_zero = a[14:7] == 8'h00;
    b_zero = b[14:7] == 8'h00;

    // classify special operands
    if (a_nan || b_nan || (a_infinite && b_zero) || (a_zero && b_infinite)) begin
      return QUIET_NAN;
    end
    if (a_infinite || b_infinite) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (a_zero || b_zero) begin
      return {sign, 31'd0};
    end

    // multiply the significands
    significand = 16'({1'b1, a[6:0]}) * 16'({1'b1, b[6:0]});
    exponent = int'(a[14:7]) + int'(b[14:7]) - 127 + int'(significand[15]);
    if (exponent >= 255) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (exponent <= 0) begin
      return {sign, 31'd0};
    end
    if (significand[15]) begin
      fraction = {significand[14:0], 8'd0};
    end else begin
      fraction = {significand[13:0], 9'd0};
    end
    return {sign, exponent[7:0], fraction};
  endfunction

  // Finite FP32 value in the fixed point of the sums
  function automatic exact_t fp32_to_exact(logic [31:0] value);
    logic [SUM_BITS-1:0] magnitude;
    int                  shift;

    if (value[30:23] == 8'h00) begin
      magnitude = SUM_BITS'(value[22:0]);
      shift = FRACTION_BITS - 149;
    end else begin
      magnitude = SUM_BITS'({1'b1, value[22:0]});
      shift = int'(value[30:23]) - 150 + FRACTION_BITS;
    end
    magnitude = magnitude << shift;
    if (value[31]) begin
      return -$signed(magnitude);
    end
    return $signed(magnitude);
  endfunction

  function automatic exact_t absolute(exact_t value);
    return value < 0 ? -value : value;
  endfunction

  // Add one row's term weight * value to an element's sum
  function automatic element_sum_t add_term(element_sum_t sum, logic [15:0] weight, logic [15:0] value);
    logic [31:0]  product;
    exact_t       exact;
    element_sum_t result;

    result = sum;
    result.terms = sum.terms + 16'd1;
    product = bf16_product(weight, value);
    if (fp32_is_nan(product)) begin
      result.nan = 1'b1;
    end else if (fp32_is_infinite(product)) begin
      if (product[31]) begin
        result.negative_infinity = 1'b1;
      end else begin
        result.positive_infinity = 1'b1;
      end
    end else if (product[30:0] != '0) begin
      exact = fp32_to_exact(product);
      result.sum = sum.sum + exact;
      if (product[31]) begin
        result.magnitude = sum.magnitude - exact;
      end else begin
        result.magnitude = sum.magnitude + exact;
      end
    end
    return result;
  endfunction

  // Round an exact sum once to FP32, to nearest even, subnormals flushed
  function automatic logic [31:0] round_to_fp32(exact_t value);
    logic                sign;
    logic [SUM_BITS-1:0] magnitude;
    logic [SUM_BITS-1:0] remainder;
    logic [SUM_BITS-1:0] half;
    logic [24:0]         significand;
    int                  top;
    int                  shift;
    int                  exponent;

    if (value == '0) begin
      return 32'd0;
    end
    sign = value[SUM_BITS-1];
    magnitude = sign ? -value : value;

    // find the leading one
    top = 0;
    for (int bit_index = SUM_BITS - 1; bit_index >= 0; bit_index--) begin
      if (magnitude[bit_index]) begin
        top = bit_index;
        break;
      end
    end
    exponent = top - FRACTION_BITS + 127;

    // keep 24 bits and round the rest
    if (top >= 24) begin
      shift = top - 23;
      significand = 25'(magnitude >> shift);
      remainder = magnitude & ((SUM_BITS'(1) << shift) - 1);
      half = SUM_BITS'(1) << (shift - 1);
      if (remainder > half || (remainder == half && significand[0])) begin
        significand = significand + 25'd1;
      end
      if (significand[24]) begin
        significand = significand >> 1;
        exponent = exponent + 1;
      end
    end else begin
      significand = 25'(magnitude << (23 - top));
    end

    if (exponent >= 255) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (exponent <= 0) begin
      return {sign, 31'd0};
    end
    return {sign, exponent[7:0], significand[22:0]};
  endfunction

  // Value that the model rounds the element to, for reports
  function automatic logic [31:0] expected_value(element_sum_t sum);
    if (sum.nan || (sum.positive_infinity && sum.negative_infinity)) begin
      return QUIET_NAN;
    end
    if (sum.positive_infinity) begin
      return POSITIVE_INFINITY;
    end
    if (sum.negative_infinity) begin
      return NEGATIVE_INFINITY;
    end
    return round_to_fp32(sum.sum);
  endfunction

  // Whether a partial sum of the positive (or negative) terms alone can
  // round to infinity: their total, grown by the rounding allowance, reaches
  // 2^128 - 2^103, the first value that rounds past the largest FP32 value
  function automatic bit can_overflow(exact_t part, exact_t count);
    exact_t limit;
    limit = $signed(SUM_BITS'(25'h1FF_FFFF) << (103 + FRACTION_BITS));
    return part + ((count * part) >>> 24) >= limit;
  endfunction

  // Tolerance check of one result element against its exact sum. Where a
  // partial sum can overflow, the order of the additions decides between
  // infinity and NaN, so every outcome that some order gives is accepted.
  function automatic bit result_matches(element_sum_t sum, logic [31:0] result);
    exact_t largest;
    exact_t difference;
    exact_t bound;
    exact_t count;
    exact_t positive;
    exact_t negative;
    bit     positive_reachable;
    bit     negative_reachable;

    count = exact_t'(sum.terms) + 3;
    positive = (sum.magnitude + sum.sum) >>> 1;
    negative = (sum.magnitude - sum.sum) >>> 1;
    positive_reachable = sum.positive_infinity || can_overflow(positive, count);
    negative_reachable = sum.negative_infinity || can_overflow(negative, count);

    // take special values first
    if (sum.nan || (sum.positive_infinity && sum.negative_infinity)) begin
      return result == QUIET_NAN;
    end
    if (result == QUIET_NAN && positive_reachable && negative_reachable) begin
      return 1'b1;
    end
    if (sum.positive_infinity) begin
      return result == POSITIVE_INFINITY;
    end
    if (sum.negative_infinity) begin
      return result == NEGATIVE_INFINITY;
    end
    if (result == POSITIVE_INFINITY && positive_reachable) begin
      return 1'b1;
    end
    if (result == NEGATIVE_INFINITY && negative_reachable) begin
      return 1'b1;
    end
    if (fp32_is_nan(result) || fp32_is_infinite(result)) begin
      return 1'b0;
    end

    // a finite result must lie within the bound, scaled by 2^24 on both sides
    largest = $signed(SUM_BITS'(24'hFF_FFFF) << (104 + FRACTION_BITS));
    if (absolute(sum.sum) > largest && !positive_reachable && !negative_reachable) begin
      return 1'b0;
    end
    difference = absolute(fp32_to_exact(result) - sum.sum) <<< 24;
    bound = count * sum.magnitude + (count <<< (FRACTION_BITS + 24 - 126));
    return difference <= bound;
  endfunction

  // FP32 bits as a real, for reports
  function automatic real fp32_to_real(logic [31:0] value);
    logic [63:0] bits;
    real         scale;
    if (value[30:23] == 8'hFF) begin
      bits = {value[31], 11'h7FF, value[22:0], 29'd0};
      return $bitstoreal(bits);
    end
    if (value[30:23] == 8'h00) begin
      scale = real'(value[22:0]) * (2.0 ** -149);
      return value[31] ? -scale : scale;
    end
    bits = {value[31], 11'(int'(value[30:23]) + 896), value[22:0], 29'd0};
    return $bitstoreal(bits);
  endfunction

endpackage
