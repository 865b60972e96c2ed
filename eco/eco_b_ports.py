"""Ports of ECO b's patch: where each one meets the routed top"""

TOP = "nmp_top"
PATCH = "eco_b_patch"
PREFIX = "eco_b_"
HELD = {"scan_en": 0, "test_mode": 0}

# Where the new registers belong in the RTL, and the chains they join
REGISTERS = {
    "result_nonfinite": "u_reduce.result_nonfinite",
    "event_pending": "u_axi_regs.event_pending[2]",
    "event_taken": "u_axi_regs.event_taken[2]",
}
CHAINS = [
    (["u_reduce.result_nonfinite"], "u_reduce.stage5_valid"),
    (["u_axi_regs.event_pending[2]"], "u_axi_regs.event_pending[0]"),
    (["u_axi_regs.event_taken[2]"], "u_axi_regs.event_taken[0]"),
]
PERIODS = {"clk": "952", "clk_regs": "952", "s_axi_aclk": "1904"}
PORT_CLOCKS = {
    "core_reset_n": "clk_regs",
    "axi_reset_n": "s_axi_aclk",
    "err_write": "s_axi_aclk",
    "low_write": "s_axi_aclk",
    "word_group": "s_axi_aclk",
    "word_offset": "s_axi_aclk",
    "write_strobe": "s_axi_aclk",
    "write_data": "s_axi_aclk",
    "err_bit": "s_axi_aclk",
    "irq_enable_bit": "s_axi_aclk",
    "err_next": "s_axi_aclk",
    "irq_enable_next": "s_axi_aclk",
}

# The anchors: the register block, and reduce for the exponent check
ANCHOR = ["u_axi_regs.err[2]", "u_axi_regs.irq_enable[2]",
          "u_axi_regs.event_pending[0]", "u_axi_regs.event_taken[0]"]
SUM_EXPONENT = ["u_reduce.gen_lane[%d].u_add.sum[%d]" % (lane, 23 + bit) for lane in range(8) for bit in range(8)]
REDUCE = ["u_reduce.stage5_valid", "u_reduce.stage5_writes"] + SUM_EXPONENT
ANCHORS = {"reduce_reset_n": REDUCE, "exponent": REDUCE, "result_valid": REDUCE}


def result_valid(state, mask):
    return [state("u_reduce.stage5_valid") & (mask ^ state("u_reduce.stage5_writes"))]


def _word(state, mask, low, high, word):
    match = mask
    for bit in range(low, high + 1):
        value = state("u_axi_regs.write_address[%d]" % bit)
        match &= value if (word >> (bit - 2)) & 1 else mask ^ value
    return match


def err_write(state, mask):
    """A write taken to ERR."""
    return [state("u_axi_regs.write_taken") & _word(state, mask, 2, 11, 0x004)]


def low_write(state, mask):
    """A write taken to words 0 to 15, out of AXI reset."""
    return [state("u_axi_reset.stage2_n") & state("u_axi_regs.write_taken") & _word(state, mask, 6, 11, 0)]


def word_group(state, mask):
    """Words 4 to 7 of a group of 16."""
    return [_word(state, mask, 4, 5, 0x004)]


# Inputs: (port, width, kind, source), as for ECO a. A buffered input is the
# state of a register, or its inverse, taken only from the register's output
# or the buffers and inverters after it: the reset nets share their signature
# with logic of the register block that is rarely different.
INPUTS = [
    ("clk", 1, "clock", "u_reduce.stage5_valid"),
    ("clk_regs", 1, "clock", "u_axi_regs.event_pending[0]"),
    ("s_axi_aclk", 1, "clock", "u_axi_regs.event_taken[0]"),
    ("reduce_reset_n", 1, "buffered", "u_core_reset.stage2_n"),
    ("core_reset_n", 1, "buffered", "u_core_reset.stage2_n"),
    ("axi_reset_n", 1, "buffered", "u_axi_reset.stage2_n"),
    ("exponent", 64, "buffered", SUM_EXPONENT),
    ("result_valid", 1, "function", result_valid),
    ("err_write", 1, "function", err_write),
    ("low_write", 1, "function", low_write),
    ("word_group", 1, "function", word_group),
    ("word_offset", 2, "buffered", ["u_axi_regs.write_address[2]", "u_axi_regs.write_address[3]"]),
    ("write_strobe", 1, "buffered", "u_axi_regs.write_strobe[0]"),
    ("write_data", 1, "buffered", "u_axi_regs.write_data[2]"),
    ("err_bit", 1, "buffered", "u_axi_regs.err[2]"),
    ("irq_enable_bit", 1, "buffered", "u_axi_regs.irq_enable[2]"),
]

# Outputs: the register pins that each output takes over
OUTPUTS = [
    ("err_next", 1, ("u_axi_regs.err[2]", "D")),
    ("irq_enable_next", 1, ("u_axi_regs.irq_enable[2]", "D")),
]

# Input arrival for the patch's synthesis, in ps after the clock edge
ARRIVAL = {"result_valid": 150, "err_write": 200, "low_write": 200, "word_group": 150}


def _case(prefix, word):
    case = {"u_axi_regs.%s_address[%d]" % (prefix, bit): (word >> (bit - 2)) & 1 for bit in range(2, 12)}
    case["u_axi_regs.%s_taken" % prefix] = 1
    case["u_axi_reset.stage2_n"] = 1
    return case


# Registers that the check holds, case by case, where a random state would
# almost never reach them: a write or a read of ERR and of IRQ_EN
CASES = [_case(prefix, word) for prefix in ("write", "read") for word in (0x004, 0x005)]
