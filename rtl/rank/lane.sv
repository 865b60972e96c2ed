// Multiply-accumulate lane

module lane (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        multiply_enable,
  input  logic        add_enable,
  input  logic [15:0] element,
  input  logic [15:0] weight,
  input  logic [31:0] addend,
  output logic [31:0] sum
);

  // Gate the product register and the adder
  logic multiply_clk;
  logic add_clk;

  clock_gate u_multiply_gate (
    .clk      (clk),
    .enable   (multiply_enable),
    .test_mode(test_mode),
    .gated_clk(multiply_clk)
  );

  clock_gate u_add_gate (
    .clk      (clk),
    .enable   (add_enable),
    .test_mode(test_mode),
    .gated_clk(add_clk)
  );

  // Scale the element
  logic [31:0] product;
  logic [31:0] product_q;

  bf16_mul u_multiply (
    .a      (element),
    .b      (weight),
    .product(product)
  );

  always_ff @(posedge multiply_clk) begin
    product_q <= product;
  end

  // Accumulate
  fp32_add u_add (
    .clk(add_clk),
    .a  (addend),
    .b  (product_q),
    .sum(sum)
  );

endmodule
