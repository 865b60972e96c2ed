Partition floorplan: routing gaps in the partial-sum columns
============================================================

Runs of the partition flow at full size (about 45,600 synthesized cells,
LANES = 16), on the RTL of commit 2b1fb19 and the layout hooks of 3251093
and 769ecb0. Each run went as far as detailed routing.

The first floorplans placed each column of four partial-sum macros as one
full-height wall on either side of the lanes. The macros block M1 to M4, so
every east-west route between the scheduler (west) and the lanes had to
cross a wall on M5 alone. Global routing was congested at the north edge, and
detailed routing left 8 and then 35 router violations in the gaps and along
the south edge.

The columns now leave two gaps of 17 rows and channels of 12 and 8 rows at
the north and south edges. At the plan's 56% the core was 2.9 um too short
for that, so the outline grew to 140.40 x 151.20 um and the netlist fills
55.0% of the core. Four widths and three 9.94 um channels still fit the
top's 601.92 um.

The SRAM clock pins first hung on the nearest leaf nets of the register
tree. That overloaded those leaves and clocked the SRAMs about 300 ps late.
Each SRAM now has its own clock buffer beside the nearest leaf buffer.

=================== ================ =============== ==================
Figure              Placed           After the tree  Routed, extracted
=================== ================ =============== ==================
Setup WNS (WC)      -28.2 ps         +26.7 ps        +51.4 ps
Hold WNS (BC)       (ideal clocks)   +6.5 ps         -28.2 ps
Cells               49,279           54,314          54,497
SLVT share          8.9%             5.0%            3.0%
Utilization         59.8%            62.0%           62.1%
Router violations                                    0
=================== ================ =============== ==================

The placed miss is the FP32 adder's align stage fed by a long wire from the
west column (``u_psum.read_data_q[58]`` to
``g_lane[1].u_lane.u_add.shift_1``, 21 levels); repair after the clock tree
removed it. The routed hold misses all end at SRAM inputs at the fast corner,
for example ``rddata_valid_q[1]`` to ``u_read_return.g_macro[2]``: after
extraction the SRAM clock pins arrive later than the launching registers and
the SRAMs need about 50 ps of hold. See the record of the hold margin.

The floorplan and scan check passes on the placed and the routed design
(pin sides and order, macro orientation, 16 chains of 639 to 640 flops
covering all 10,231, nothing routed above M5). On the floorplan database
before stitching it fails with 17 misses.
