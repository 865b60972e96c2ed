Integration notes
=================

.. default-role:: literal

These notes are for the team that places `nmp_top` in the buffer chip. The
ports, registers and resets are in the Interface document, and the
floorplan and budgets are derived in the Specification.

Outline and pins
----------------

The top's die is 601.92 x 240.57 um (144,803.9 um2), the outline frozen at
RTL freeze, with the core the same size but for 0.04 um at the east edge.
The four partitions (140.40 x 151.20 um each) stand along the south edge,
3.84 um above it, 9.94 um apart. The top's 1,988 signal ports lie on
three edges, as the floorplan script places them:

=========== ====== =========================================================
Edge        Layer  Ports
=========== ====== =========================================================
North       M5     The index stream (`idx_*`, 258 ports, 1.112 um apart)
                   west of the die's centre; `clk` and `rst_n` at the
                   centre, 2 um apart; the result stream (`res_*`, 263
                   ports, 0.691 um apart) east of the keep-out
West        M4     AXI4-Lite, `irq`, `test_mode`, `scan_en`, `scan_in`
                   and `scan_out` (146 ports, 0.384 um apart), from the
                   north-west corner down
South       M3     The four DFI ports (330 a rank), each pin straight under
                   the partition pin that it feeds, as wide as its wire
=========== ====== =========================================================

The PHY of rank k abuts the south edge under partition k. Nothing is
placed on the east edge.

Keep-out
--------

The chip's fuse bank and process monitor sit in a keep-out in the top's
north edge, from x = 331.06 to 406.30 um and from y = 192.46 um to the die's
edge. The top places no cell there and draws no wire on any layer in it;
the chip may place its own cells there and route into it from the north.
The top's rows are also kept free of cells in a passage under the
keep-out, down to the partitions, where the top's wires to the partitions
run.

Timing budgets
--------------

The top's constraints (`constraints/nmp_top/func.sdc`) give each port a
budget that counts from the mean clock arrival at the top's registers,
which is what the chip's clock must present at `clk`: an ideal edge at
the pin. The inputs are driven by a `BUFx4` and the outputs load 10 fF.

=============================== ============ ================================
Ports                           Clock        Outside the block (max / min)
=============================== ============ ================================
DFI, both directions            `clk`        380 ps / 0 ps
Index stream, result stream     `clk`        475 ps / 0 ps
AXI4-Lite, `irq`                `s_axi_aclk` 950 ps / 0 ps
`rst_n`                         asynchronous at most 952 ps of wire to the
                                             first synchronizer stage
Scan ports                      `clk`,       timed in the scan_shift mode
                                `s_axi_aclk` at 10 ns
=============================== ============ ================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both clocks, with
a derate of 0.95 / 1.05 on cells and wires (0.90 / 1.10 on the SRAMs,
which have a typical view only). The chip's timing of the block's ports
holds where its own paths outside the block keep within these figures.

Hand-off views
--------------

`make handoff REV=base` (or `eco_a`, `eco_b`; `make handoff-all` for the
three) writes the views of one revision into `build/handoff/REV/`, one
folder a level, and lists them with sizes and SHA-256 sums in
`MANIFEST.txt`; the list fails on a missing or empty file
(`make handoff-bad` shows it):

=============================== =============================================
File                            Contents
=============================== =============================================
`<level>.gds`                   Final layout; the top's holds the partitions
`<level>.lef`                   Abstract: pins, supply pins, obstructions up
                                to the top signal layer
`<level>.v`                     Final netlist, with fill, taps and decap
`<level>_SS.lib`, `_TT.lib`,    Timing view at SS 0.63 V 100 C, TT 0.70 V
`_FF.lib`                       25 C and FF 0.77 V 0 C
`<level>_SS.spef`, `_TT.spef`,  Parasitics that the sign-off command
`_FF.spef`                      extracts; its rules give the same RC at the
                                three corners, so the three files are equal
`<level>_func.sdc`,             Constraints of each mode, written out whole
`<level>_scan_shift.sdc`        against the final netlist
=============================== =============================================

Each Liberty view is written in a session of its own corner, from the
final constraints without `set_driving_cell`, and from the SPEF that the
sign-off command extracts from the final layout. With several corners
loaded, a fast view takes the slow corner's clock-to-output and hides hold
misses at the next level; the layout tool's own extraction has no via
resistance and put the partition's clock tree about 60 ps short. The
partition's views are the ones the top is built and signed off with
(`make abstract-rank`, `make eco-views-a`). None of these files is
committed; each is rebuilt from a clean checkout.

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
reset is held for its minimum length: `rst_n` low for at least 16 `clk`
cycles, `s_axi_aresetn` for at least 8 `s_axi_aclk` cycles (Interface,
Resets). Each acts two cycles after its pin. A core reset of at most
10,000 `clk` cycles keeps the DRAM's contents, since the partitions do not
refresh during it.

The constraints make both clocks ideal at their pins, so the divider must
keep the rising edge of `s_axi_aclk` close to the rising edge of `clk` that
it follows. The table gives how far it may lag or lead at the pins. Each
figure is the smaller of two worst slacks of the paths between the clocks,
in the sign-off timing of the final layouts at SS and FF, with the 30 ps
setup and 8 ps hold uncertainty already taken (`make clock-offset`). A lag
is bounded by the hold of `clk` to `s_axi_aclk` paths and the setup of the
paths back, a lead by the other two.

========== ============================= ==============================
Revision   `s_axi_aclk` after `clk`      `s_axi_aclk` before `clk`
========== ============================= ==============================
Base       51.9 ps (FF hold, into `ERR`) 75.6 ps (FF hold, into the
                                         shadow)
ECO a      51.9 ps, as the base          75.6 ps, as the base
ECO b      51.4 ps (FF hold, into `ERR`) 25.0 ps (FF hold, into the
                                         event flag of `NONFINITE`)
========== ============================= ==============================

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

The top's supply is a mesh up to M9, fed from bumps 50 um apart per rail, with
VDD and VSS offset by 25 um. Each column of bumps lands on two 1.8 um M9
straps of its rail, 7.6 um apart, running north to south; M8 carries 1.5 um
straps every 5 um and M7 a pair every 5.4 um, which also lands on the
partitions' M6 supply pins. The bump positions are printed by the floorplan
(`Power grid: bump`) and are the power sources of the top's sign-off
configuration. The static drop budget is 2.5% in the top and 0.5% inside a
partition, so 3% per rail in all. Macro power for the drop analysis is 2 mW
per 256x64 SRAM and 1.5 mW per register file.

ECO revisions
-------------

The second stepping holds two ECOs on the frozen base (Specification,
ECOs designed in; Interface, for their registers and behaviour). The
outline, pins, keep-out, budgets and supply above are the same in every
revision, and the partition's pin order does not change.

=========== ================================ ================================
Revision    Partition                        Top
=========== ================================ ================================
`base`      base                             base
`eco_a`     ECO a: the starvation cap in the base, with the ECO a partition
            scheduler's pick loop; new       in all four places and 8 hold
            timing views                     buffers at its inputs
`eco_b`     as in `eco_a`                    ECO a's top with the sticky
                                             non-finite status bit and its
                                             enable on `irq`
=========== ================================ ================================

Use the views of one revision together: the ECO a partition's views
ask more hold at some inputs than the base's, which the ECO a top's hold
buffers answer. `runs/eco-a.rst` and `runs/eco-b.rst` give what each ECO
added and the slack before and after.
