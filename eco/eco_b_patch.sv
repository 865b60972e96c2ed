// Non-finite status, as a patch of the routed top

// The base already reads ERR bit 2 and IRQ_EN bit 2 back and ORs their
// product into irq, so the patch only adds the event path and gives the two
// bit-2 registers their set, clear and write terms. The core clock comes in
// twice, from a leaf in reduce and one in the register block, because the
// two groups lie far apart.
module eco_b_patch (
  input  logic        clk,
  input  logic        clk_regs,
  input  logic        s_axi_aclk,
  input  logic        reduce_reset_n,
  input  logic        core_reset_n,
  input  logic        axi_reset_n,
  input  logic [63:0] exponent,
  input  logic        result_valid,
  input  logic        err_write,
  input  logic        low_write,
  input  logic        word_group,
  input  logic [1:0]  word_offset,
  input  logic        write_strobe,
  input  logic        write_data,
  input  logic        err_bit,
  input  logic        irq_enable_bit,
  output logic        err_next,
  output logic        irq_enable_next
);

  // Flag a result beat with an infinity or NaN in any lane
  logic [7:0] lane_nonfinite;
  logic       result_nonfinite;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_nonfinite[lane] = &exponent[8*lane +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!reduce_reset_n)
      result_nonfinite <= 1'b0;
    else
      result_nonfinite <= result_valid && (lane_nonfinite != 8'd0);
  end

  // Hold the event until the AXI side has taken it
  logic event_pending;
  logic event_taken;

  always_ff @(posedge clk_regs) begin
    if (!core_reset_n)
      event_pending <= 1'b0;
    else
      event_pending <= (event_pending && !event_taken) || result_nonfinite;
  end

  always_ff @(posedge s_axi_aclk) begin
    if (!axi_reset_n)
      event_taken <= 1'b0;
    else
      event_taken <= event_pending;
  end

  // Set ERR bit 2 from the event, which wins over a clearing write
  logic err_clear;

  assign err_clear = err_write && write_strobe && write_data;
  assign err_next = axi_reset_n && ((err_bit && !err_clear) || event_pending);

  // Write IRQ_EN bit 2 (low_write is low in reset)
  logic irq_enable_write;

  assign irq_enable_write = low_write && word_group && word_offset == 2'b01;
  assign irq_enable_next = irq_enable_write ? (write_strobe ? write_data : irq_enable_bit) : axi_reset_n && irq_enable_bit;

endmodule
