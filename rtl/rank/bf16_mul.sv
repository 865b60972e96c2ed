// BF16 product in FP32

module bf16_mul (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  localparam logic [31:0] QUIET_NAN = 32'h7fc0_0000;

  // Unpack, flushing subnormal inputs to zero
  logic       sign;
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic       zero_a;
  logic       zero_b;
  logic       nan_a;
  logic       nan_b;
  logic       infinite_a;
  logic       infinite_b;

  assign sign = a[15] ^ b[15];
  assign exponent_a = a[14:7];
  assign exponent_b = b[14:7];
  assign zero_a = (exponent_a == 8'd0);
  assign zero_b = (exponent_b == 8'd0);
  assign nan_a = (exponent_a == 8'hff) && (a[6:0] != 7'd0);
  assign nan_b = (exponent_b == 8'hff) && (b[6:0] != 7'd0);
  assign infinite_a = (exponent_a == 8'hff) && (a[6:0] == 7'd0);
  assign infinite_b = (exponent_b == 8'hff) && (b[6:0] == 7'd0);

  // Multiply the significands, whose 16-bit product always fits the fraction
  logic [15:0] significand_product;
  logic [22:0] fraction;

  assign significand_product = {1'b1, a[6:0]} * {1'b1, b[6:0]};
  assign fraction = significand_product[15] ? {significand_product[14:0], 8'd0}
                                            : {significand_product[13:0], 9'd0};

  // Add the exponents
  logic signed [9:0] exponent;

  assign exponent = $signed({2'b00, exponent_a}) + $signed({2'b00, exponent_b}) - 10'sd127
                  + $signed({9'd0, significand_product[15]});

  // Pack the result, special operands first
  always_comb begin
    if (nan_a || nan_b || (infinite_a && zero_b) || (infinite_b && zero_a)) begin
      product = QUIET_NAN;
    end else if (infinite_a || infinite_b) begin
      product = {sign, 8'hff, 23'd0};
    end else if (zero_a || zero_b || exponent <= 10'sd0) begin
      product = {sign, 31'd0};
    end else if (exponent >= 10'sd255) begin
      product = {sign, 8'hff, 23'd0};
    end else begin
      product = {sign, exponent[7:0], fraction};
    end
  end

endmodule
