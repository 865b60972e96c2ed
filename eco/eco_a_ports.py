"""Ports of ECO a's patch: where each one meets the routed partition"""

TOP = "nmp_rank"
PATCH = "eco_a_patch"
PREFIX = "eco_a_"
HELD = {"scan_en": 0, "test_mode": 0}

# Where the new registers belong in the RTL, and the chain they join
REGISTERS = {"hit_count": "u_sched.u_pick.hit_count", "oldest_served": "u_sched.u_pick.oldest_served"}
CHAINS = [(["u_sched.u_pick."], "u_sched.tag_push")]
CLOCK_FROM = "u_sched.tag_push"
PERIODS = {"clk": "952"}
PORT_CLOCKS = {}

# The anchor of the patch: new cells go near these registers
ANCHOR = ["u_sched.u_ready.ready_read[%d]" % entry for entry in range(16)]


def _pair(i, j):
    return 15 * i - (i * (i - 1)) // 2 + (j - i - 1)


def grant(state, mask):
    """The pick's grant of the frozen RTL, from the ready and age registers."""
    older = {}
    for i in range(16):
        for j in range(16):
            if i < j:
                older[i, j] = state("u_sched.u_window.pair_older[%d]" % _pair(i, j))
            elif i > j:
                older[i, j] = mask ^ state("u_sched.u_window.pair_older[%d]" % _pair(j, i))
            else:
                older[i, j] = 0
    oldest = {}
    any_ready = {}
    for command in ("read", "act", "pre"):
        ready = [state("u_sched.u_ready.ready_%s[%d]" % (command, entry)) for entry in range(16)]
        any_ready[command] = 0
        for entry in range(16):
            any_ready[command] |= ready[entry]
        for i in range(16):
            blocked = 0
            for j in range(16):
                blocked |= ready[j] & older[j, i]
            oldest[command, i] = ready[i] & (mask ^ blocked)
    result = []
    for i in range(16):
        read_first = any_ready["read"] & oldest["read", i]
        act_next = (mask ^ any_ready["read"]) & any_ready["act"] & oldest["act", i]
        pre_last = (mask ^ any_ready["read"]) & (mask ^ any_ready["act"]) & oldest["pre", i]
        result.append(read_first | act_next | pre_last)
    return result


# Inputs: (port, width, kind, source). A register gives its state, a
# complement the inverse of a register's state, a pin
# the net on that pin of a register, a function a signal of the frozen
# RTL that the netlist must already hold.
INPUTS = [
    ("clk", 1, "clock", CLOCK_FROM),
    ("rst_n", 1, "register", "reset_n"),
    ("valid", 16, "register", "u_sched.u_window.valid[%d]"),
    ("pair_older", 120, "register", "u_sched.u_window.pair_older[%d]"),
    ("pair_newer", 120, "complement", "u_sched.u_window.pair_older[%d]"),
    ("started", 16, "register", "u_sched.u_window.started[%d]"),
    ("grant", 16, "function", grant),
    ("read_issued", 1, "register", "u_sched.tag_push"),
    ("read_next", 16, "pin", ("u_sched.u_ready.ready_read[%d]", "D")),
    ("act_next", 16, "pin", ("u_sched.u_ready.ready_act[%d]", "D")),
    ("pre_next", 16, "pin", ("u_sched.u_ready.ready_pre[%d]", "D")),
]

# Outputs: the register pins that each output takes over
OUTPUTS = [
    ("read_capped", 16, ("u_sched.u_ready.ready_read[%d]", "D")),
    ("act_capped", 16, ("u_sched.u_ready.ready_act[%d]", "D")),
    ("pre_capped", 16, ("u_sched.u_ready.ready_pre[%d]", "D")),
]

# Input arrival for the patch's synthesis, in ps after the clock edge
ARRIVAL = {"read_next": 700, "act_next": 700, "pre_next": 700, "grant": 450}
