ECO b: sticky non-finite status on the routed top
=================================================

.. default-role:: literal

ECO b (Specification, ECOs designed in; Interface, ECO revision) goes on the
top of the second stepping, which holds ECO a: the routed top of ECO a
(`runs/eco-a.rst`), which is the base top of commit 6ac7625 with ECO a's
partition in all four places and 8 hold buffers (10 in release 1.0, whose
ECO a partition was routed anew).
`make eco-layout-b` runs it as a flow variant of the base top, finished
with ECO a's partition views and GDS.

How the script works
--------------------

The base already reads ERR bit 2 and IRQ_EN bit 2 back and ORs their
product into `irq`, with both registers held at 0. The patch,
`eco/eco_b_patch.sv`, adds the event path: `u_reduce.result_nonfinite` (an
exponent of all ones in any lane of a result beat), `event_pending[2]` in
the core clock domain and `event_taken[2]` in the AXI domain, as for the
other core events, and it takes over the D pins of `err[2]` (set by the
event, cleared by writing 1) and `irq_enable[2]` (the write path).

Its inputs are found in the routed netlist as for ECO a
(`eco/eco_b_ports.py`): the 64 exponent bits, the resets, the write address,
strobe and data bits from their registers' own outputs or the buffers and
inverters behind them, and the write decodes of ERR and IRQ_EN and the
result-valid term by random simulation. A register's state alone was not
enough for the AXI reset: a gate of the row-burst logic has the same
signature on random states, and `scripts/eco_check.py` caught the wrong
binding at its second seed, so resets and data bits are taken only from
their registers' own outputs. The check's own cases hold the registers for
a write or read of ERR and IRQ_EN, which random states almost never reach
(the clear of ERR bit 2 came up 0 times in 4,096).

Synthesis maps the patch to 42 cells, 3 of them registers. Each new flop
joins a chain ahead of a frozen flop of its own clock and block
(`u_reduce.stage5_valid`, `u_axi_regs.event_pending[0]`,
`u_axi_regs.event_taken[0]`), with an inverter after it so that each chain
keeps its polarity, and takes the ungated leaf of the nearest flop of its
block and clock. The repair of the patch with every other cell and net held
adds 4 buffers for slew and 2 for hold, to 10 ps at the placement
estimate, since the first whole run failed hold by 2.2 ps on the patch's
own path from `event_taken[2]` to `event_pending[2]`. Only the 134 nets that the patch touches lose their wires,
and the router closes them with no marker.

Instances and checks
--------------------

================================ ==========
Figure                           ECO b
================================ ==========
Cells added                      51 (42 patch, 3 chain inverters, 6 buffers)
Cells moved                      0
Nets routed again                134 (sign-off's frozen check: 148
                                 nets with changed wiring in
                                 release 1.1, 150 in release 1.0)
================================ ==========

The flow's own timing of the top (slow corner setup, fast corner hold, on
its extracted wires and ECO a's partition views): setup +28.6 ps, hold
+10.9 ps, against +28.5 ps and +11.0 ps on the ECO a top it goes on
(+28.5 ps and +4.5 ps on the base top). These are the same on release
1.0's layouts and on release 1.1's (`make timing-top STAGE=6_final` with
`FLOW_VARIANT=eco_a` and `eco_b` and ECO a's partition views, rerun on the
latter). The worst setup path is a frozen
one in `reduce`; the new paths into `result_nonfinite` have more slack.

Equivalence: the equivalence checker proves the revision's netlist equal to the patched RTL
(`make equivalence-top REV=eco_b`: EQUIVALENT, exit 0). Before layout,
`scripts/eco_check.py` found 0 differences at four seeds with five runs
each, and fails on a patch broken on purpose (a NAND made an AND on the
ERR clear: 5 differences).

Sign-off
--------

The first whole runs of both tops (with `--record`, five threads each)
started while the ECO a partition's own run was under way, and that run
empties its folder first; the ECO a top's run ended SIGNOFF FAIL on power,
ir and levels alone, each an error on the missing partition report.

In release 1.1's `make signoff` (commit 496f621, `runs/release.rst`),
from a clean checkout, the ECO b top's whole run (23:43 UTC on 2026-12-25
to 01:43 UTC on 2026-12-26, started once the base top's run had ended)
says SIGNOFF OPEN on the throughput goal alone, 28 checks passed, drc,
equiv, ir, levels, gatesim and mutants among them. Over every corner of
the functional mode:

=============================== ============ ============ ============ ============
Figure                          Base top     ECO a top    ECO b top    ECO b top,
                                                                       release 1.0
=============================== ============ ============ ============ ============
Setup (SS)                      +36.4 ps     +36.4 ps     +36.5 ps     +36.5 ps
Hold (FF)                       +10.0 ps     +10.0 ps     +10.0 ps     +4.0 ps
Cells added, moved              --           8, 0         51, 0        51, 0
Nets rerouted (frozen check)    --           18           148          150
Clock slew                      31.3 ps      31.3 ps      35.1 ps      35.1 ps
Sign-off verdict                OPEN (goal)  OPEN (goal)  OPEN (goal)  OPEN (goal)
=============================== ============ ============ ============ ============

ECO b's own figures are those of release 1.0; the hold gain is ECO a's
(its top's hold buffers, `runs/eco-a.rst`). From
`build/logs/signoff_nmp_top_eco_b.log` of that run::

    PASS  frozen       7 of 7 items passed, 132 s
    PASS  slack        36 of 36 items passed, 365 s
    PASS  equiv        6 of 6 items passed, 1579 s
    PASS  ir           2 of 2 items passed, 4968 s
    PASS  mutants      2 of 2 items passed, 6534 s
    PASS  drc          3 of 3 items passed, 7151 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail gbps_per_lane: 7.9525 (at least 8.375) [open: the same miss as nmp_top's row ...]
    SIGNOFF OPEN nmp_top_eco_b (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, faults, record

The frozen check counts 148 nets with changed wiring where the script
freed 134: the router also moved the wires of 14 nets beside them (16 in
release 1.0, where the same run said SIGNOFF OPEN on the goal alone, 18:05
to 19:59 UTC on 2026-12-25; an earlier release run, at commit 643eb57,
lost this run when three top runs side by side ran the machine's memory
out).

The first whole runs of both tops, on the base top's database, had failed
only hold: by 0.03 ps at ECO a's top and by 2.2 ps on ECO b's own
handshake path, which the hold buffers of both tops now cover.

The project's own checks on both tops pass in the same `make signoff`:
scan shift of every chain, four-state, the equivalence checker
(EQUIVALENT), flat timing (setup +17.9 ps at both, hold +10.0 ps at the
ECO a top and +9.9 ps at the ECO b top, at the fast corner; +18.7 ps and
+4.0 ps at both in release 1.0), SLVT share, clock figures and the M4
check with the SRAMs' pins drawn.

What is not met or not checked
------------------------------

- The ECO b top is not signed off: like the base and ECO a tops, it says
  SIGNOFF OPEN on the throughput goal of `signoff/pending`, with every
  other check passed.
- 14 nets that the patch does not touch got new wiring from the router
  (148 rerouted by the frozen check, 134 freed by the script). A held
  route as ECO a's would keep them, but would free the nets whose M1 or M2
  wires lie over the new cells; it was not tried here.

- The gate that drove `irq_enable[2]`'s old D input and the tie cell that
  held `err[2]` now drive nothing. They are left in place.
- The patch's synthesis takes the three clocks as asynchronous, so paths
  between them inside the patch are timed only by sign-off.
