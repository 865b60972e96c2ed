Partition hold at the SRAM inputs
=================================

Runs of the partition flow through detailed routing on the RTL of commit
4d4c8ac (hooks as in 769ecb0), timed with the sign-off constraints
(``constraints/nmp_rank/func.sdc``) on extracted wires by
``make timing-rank STAGE=5_route``.

With a hold margin of 6 ps in repair, the routed partition missed hold at
the fast corner at SRAM inputs only, by up to 28.2 ps::

   Startpoint: u_read_return.drain_pointer[1]$_SDFF_PP0_
   Endpoint: u_read_return.g_macro[0].u_buffer.u_macro
    94.8   94.8   clock network delay (propagated)
   120.2  120.2   clock network delay (propagated)     (SRAM clock pin)
    50.0  209.1   library hold time

The SRAM's clock pin sits behind its own buffer and arrives about 25 ps after
the launching flop's, and the SRAM asks 50 ps of hold. Repair after global
routing read these paths about 35 ps better than the extracted layout.

A margin of 45 ps on every endpoint met hold (+27.8 ps) but added about
19,000 hold buffers (73,376 cells, 69.6% of the core) and left setup at
+7.3 ps. The layout constraints (``flow/nmp_rank/flow.sdc``) instead give the
SRAM clock pins alone more hold uncertainty, and repair keeps 15 ps in hand
elsewhere, since the port paths move by up to 10 ps when the sign-off
constraints take their budgets from the built tree. Sign-off times every
path with the specification's 8 ps.

=========================== ============ ============ ============ ===========
Run                         Setup WNS    Hold WNS     Cells        Utilization
=========================== ============ ============ ============ ===========
Margin 6 ps                 +51.4 ps     -28.2 ps     54,497       62.1%
Margin 45 ps                +7.3 ps      +27.8 ps     73,376       69.6%
SRAM +40 ps, margin 6 ps    +53.9 ps     -4.3 ps      57,637       63.5%
SRAM +60 ps, margin 6 ps    +71.6 ps     -9.3 ps      59,119       64.3%
SRAM +60 ps, margin 15 ps   +22.7 ps     +13.8 ps     59,768       64.5%
=========================== ============ ============ ============ ===========

In the third and fourth runs the remaining misses were port inputs
(``cfg_t_rden`` to ``t_rden_q``) and one scan link, which the 15 ps margin
covers. Every run routed with no router violation. The last run is at commit
6691f56; its figures come from the flow's own timing, not yet from a whole
sign-off run.
