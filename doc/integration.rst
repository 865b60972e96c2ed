Integration notes
=================

.. default-role:: literal

These notes are for the team that places `nmp_top` in the buffer chip. The
ports, registers and resets are in the Interface document, and the
floorplan and budgets are derived in the Specification.

Views
-----

`make route-top` builds the top from the RTL, and `make abstract-rank`
writes the partition's views that the top is built with:

====================================== ======================================
File                                   Contents
====================================== ======================================
`build/nmp_rank/views/nmp_rank.lef`    Partition abstract, pins on M3 at the
                                       north and south edges, supply pins on
                                       M6
`build/nmp_rank/views/nmp_rank_WC.lib` Partition timing at SS, 0.63 V, 100 C
`build/nmp_rank/views/nmp_rank_TC.lib` Partition timing at TT, 0.70 V, 25 C
`build/nmp_rank/views/nmp_rank_BC.lib` Partition timing at FF, 0.77 V, 25 C
`build/nmp_top/synth/nmp_top.v`        Synthesized netlist of the top
====================================== ======================================

Each Liberty view is written in a session of its own corner, from the
final constraints without `set_driving_cell`, and from the SPEF that the
sign-off command extracts from the partition's final layout
(`build/nmp_rank/parasitics/`). The layout tool's own extraction has no
via resistance and put the partition's clock tree about 60 ps short, so
views written from it would make a top balanced against them miss flat
timing between the levels.

The GDS, final netlist, SPEF and SDC of each level are written by the sign-off
run under `build/signoff/<level>/`. None of them is committed. Each is
rebuilt from a clean checkout by the make targets above.

Partition pin order
-------------------

`flow/nmp_rank/pin_order.tcl` fixes the order of the partition's pins, the
same in all four copies. DFI pins lie on the south edge, west to east:
commands under the scheduler, then read data under the return buffer. All
other pins lie on the north edge. The top's DFI pins for partition k lie
straight under that partition's DFI pins, so the PHY of rank k abuts the
south edge there.

Clocks and resets
-----------------

`s_axi_aclk` must be `clk` divided by two, rising with every other rising
edge of `clk`, because the register paths between the two domains are timed
as synchronous. The constraints make the same assumption. Both resets are
taken through plain-flop synchronizers, so both clocks must run while a
reset is held for its minimum length.

Hold `scan_en` and `test_mode` at 0 in functional use. In scan shift both
are 1 and both clocks run at 10 ns. The 17 chains start at `scan_in[16:0]`
and end at `scan_out[16:0]`. Chains 0 to 15 pass through the top's `clk`
flops and then through the same chain of each partition, with a lockup latch
after each partition. Each partition's scan inputs are gated by `scan_en`.
Chain 16 holds the `s_axi_aclk` flops.

The partitions' registers sit about 280 ps behind their clock pins at the
slow corner. The top's tree reaches the partitions' pins first, and its
own register branches are delayed until the mean arrival at the top's
registers meets the partitions' (518 against 521 ps on the final layout).
A chip-level tree that drives `clk` must keep the pin's arrival as the
top's flow assumed: an ideal clock at the pin.

Power
-----

The top's supply is a mesh up to M9, fed from bumps 50 um apart per rail,
with VDD and VSS offset by 25 um. Each column of bumps lands on four 1.8 um
M9 straps of its rail running north to south; M8 carries 1.5 um straps every 5 um and
M7 a pair every 5.4 um, which also lands on the partitions' M6 supply pins.
The bump positions are printed by the floorplan (`Power grid: bump`) and
are the power sources of the top's sign-off configuration. The static drop budget is 2.5% in the top
and 0.5% inside a partition, so 3% per rail in all. Macro power for the drop
analysis is 2 mW per 256x64 SRAM and 1.5 mW per register file.
