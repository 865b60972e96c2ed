Offset between the two clock pins
=================================

.. default-role:: literal

`s_axi_aclk` is `clk` divided by two outside the block, and the constraints
time the paths between the two clocks as synchronous with both clocks ideal
at their pins. `make clock-offset REV=...` reads the worst setup and hold
slack of those paths each way from the inputs of the sign-off command's
timing of each top (`--only parasitics,slack`), at SS and FF. The layouts
are those of release 1.1, rebuilt on this machine at commit f3864f0 with
the top's grid comment changed (the top's DEF is byte for byte the earlier
build's); sign-off read +36.4 ps setup and +10.0 ps hold at the base top, as
in release 1.1.

========== ====== ============== ============== ============== ==============
Revision   Corner clk to axi_clk clk to axi_clk axi_clk to clk axi_clk to clk
                  setup          hold           setup          hold
========== ====== ============== ============== ============== ==============
Base       SS     +332.0 ps      +83.9 ps       +66.3 ps       +167.2 ps
Base       FF     +578.9 ps      +51.9 ps       +504.7 ps      +75.6 ps
ECO a      SS     +332.0 ps      +83.9 ps       +66.3 ps       +167.2 ps
ECO a      FF     +578.9 ps      +51.9 ps       +504.7 ps      +75.6 ps
ECO b      SS     +335.3 ps      +85.7 ps       +62.6 ps       +116.9 ps
ECO b      FF     +580.8 ps      +51.4 ps       +503.1 ps      +25.0 ps
========== ====== ============== ============== ============== ==============

A lag of `s_axi_aclk` behind `clk` at the pins takes from the hold of the
clk to axi_clk paths and the setup of the paths back, and a lead from the
other two, so the tops allow a lag of 51.9 ps (ECO b 51.4 ps) and a lead of
75.6 ps (ECO b 25.0 ps), both bound by FF hold. The lag's path runs from
`u_axi_regs.event_pending[1]` to `u_axi_regs.err[1]`. The base's lead runs
from `u_axi_regs.timing[51]` into the shadow (`cfg_t_rrd_s[0]`), and ECO b's
from its new `u_axi_regs.event_taken[2]` to `u_axi_regs.event_pending[2]`.
The figures include the 30 ps setup and 8 ps hold uncertainty of the
constraints. The partitions' internal paths are not part of it, since both
clocks of the partition interface are `clk`. TT was not read.
