Starvation cap: trial on the base
=================================

The starvation cap of ECO a (after 16 consecutive row-hit READs the oldest
pending row takes the next slot) goes into the pick loop of ``sched``. Case
S6 of the design review asks for a trial of the cap before the netlist is
frozen again, so that the base keeps the slack the cap needs.

The trial took the sources of commit 2a6e0d0 with ``eco/eco_a_rtl.patch``
applied in a scratch copy, and synthesized and placed the partition with the
project's flow (one thread). The pick loop is timed by
``flow/scripts/pick_loop_slack.tcl``: every path from the 48 registered
ready bits of ``sched_ready`` (``u_sched.u_ready.ready_*``), which feed the
pick and whose grant updates the window, the bank table and the timers.
At placement both copies were timed the same way, with ideal clocks under
the sign-off constraints at the slow corner:

=============================== ============== ============== ===========
Figure                          Base           With the cap   Change
=============================== ============== ============== ===========
Synthesized cells               46,213         46,991         +778
Registers                       10,281         10,287         +6
Pick loop, worst setup slack    +42.7 ps       +120.2 ps      within the
at placement                    (base layout   (trial)        spread of
                                of 8685b1a)                   placements
=============================== ============== ============== ===========

The cap registers its decision (``hit_count[4]``) and counts the registered
READ grant, so no gate is added between the ready registers and the grant.
Its logic joins the ready bits' D cones beside the existing drain hold, and
it adds loads: one AND input on each grant bit and about 16 on each
window-valid bit. The two placements differ by more than the cap can
cost, so the trial bounds the cap's cost by those loads, about one fan-out
step (under 10 ps at the slow corner), and the bar adds as much again.

The bar is 20 ps of setup slack in the pick loop of the routed base, with
sign-off's extracted wires at the slow corner. ``make pick-loop-rank`` checks
it, and ``make pick-loop-bad`` cuts the clock by 100 ps and must fail.

Synthesis of the patched sources gives 778 more cells than the base, far
more than the cap's own logic (about 220 cells in an open-tool mapping of
the pick module alone), because synthesis maps the scheduler afresh. The
ECO script must copy only the changed cones into the routed database to
stay within 300 instances; that count is open until the script runs.

ECO b's reserved bits were checked in the base: ``ERR`` bit 2 and
``IRQ_EN`` bit 2 are reserved and read as 0, both registers exist in the
routed top as scan flops (``err[2]`` with D tied low, ``irq_enable[2]``
held at 0), and both already feed the ``irq`` register's OR and
``s_axi_rdata[2]``, so the interrupt enable path exists as the
Specification says.
