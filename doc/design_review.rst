Design review
=============

The architecture was reviewed before any design work by working concrete
cases through it. Findings R1 to R14 come from that review. S1 to S6 come from
a second reading of the fixed architecture. Each row gives the failing case,
its severity, the fix now in the specification or the reason for none, and
the bench run or check that covers it. Where nothing covers a case yet, the
row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 256-element row is whole in the return buffer only about 75 cycles
       after its first READ. Feeding whole rows would need about 6.6 row slots
       where 64 beats give 4, so a partition reaches about 0.6 beat a cycle.
     - Serious
     - Beats go to the lanes in arrival order. Buffer space is reserved before
       each READ, READs of one bag and burst offset are kept three READs
       apart, and ``lane_feed`` holds a beat whose word is still in the loop.
     - stream256, and in every run the two assertions in ``psum`` that no
       word is read or drained while an older write to it is pending (a
       copy without the loop hold fails stream256 on them).
   * - R2
     - At full rate the only read-free cycles of the partial-sum memory pass
       before the top's pull arrives, so finished bags pile up until all 16
       IDs are held.
     - Serious
     - A written bit per word, drain reads in read-free and idle cycles, and
       a wait of at most 8 cycles after which the drain takes a lane cycle.
     - drain, small_bags. The drain still takes lane cycles at full rate: the
       workload misses the throughput goal (``signoff/pending``).
   * - R3
     - Four read-add-write passes and the output reads keep the 1R1W result
       buffer busy 80 cycles a bag, which limits small bags.
     - Moderate
     - The first partial is written without a read and the last one's sum
       goes straight to the result stream, 48 cycles a bag. The bag-size
       bounds are in the specification.
     - small_bags, which measures 80% of the module rate at 24 indices and
       29% at 8: the bound is not met yet (drain cost, see R2)
   * - R4
     - Row lengths that are odd multiples of 16 elements waste half a burst.
     - Minor
     - Row lengths in steps of 32 elements. Other values of ``ROW_LEN`` are
       ignored.
     - registers
   * - R5
     - A lane count between 9 and 15 still takes two cycles a beat.
     - Minor
     - ``LANES`` is 8 or 16.
     - ``make bench-lanes8`` (workload, stream256 and small_bags at 8 lanes)
       and the default build
   * - R6
     - After a core reset the first ACT can reach an open bank or fall inside
       tRFC, and a read still in the PHY is matched to a new tag.
     - Serious
     - Recovery waits, drops untagged data, issues PREab and REFab, then takes
       packets. The longest reset that keeps DRAM data is stated, and no PHY
       update may be in progress at reset.
     - core_reset, reset_sweep
   * - R7
     - Two hot rows read every few cycles never allow a PRE, so refresh is
       held off past the DDR5 limit.
     - Serious
     - When refresh is due, no READ of an unstarted row, PREab as soon as
       tRTP and tRAS allow, and a counter that forces refresh at four owed.
     - refresh
   * - R8
     - An AXI reset, or a half-written update, changed the running
       configuration.
     - Serious
     - The shadow loads only on apply, ``dispatch`` holds packets until it has
       loaded, and an AXI reset never touches it.
     - axi_reset, registers, reset_sweep
   * - R9
     - A one-cycle event from the core, launched between two ``axi_clk``
       edges, is never sampled.
     - Moderate
     - Every event into ``axi_regs`` is held until the AXI side takes it.
     - events, reset_sweep. The NaN event exists only with the second ECO.
   * - R10
     - With a point source per bump the top's drop alone is above its share of
       the 3% limit.
     - Moderate
     - 2.5% for the top and 0.5% for the partition, bumps modelled as pad
       footprints.
     - ir, at both levels
   * - R11
     - All-bank refresh stalls the rank about 8% of the time, so the average
       rate is below the target.
     - Moderate
     - None in the design, since the requirements ask for all-bank refresh.
       The target binds the rate between refreshes, and the average is
       reported beside it.
     - workload, goals
   * - R12
     - The port budgets ignored derates, the SRAMs' typical-only views and
       skew at the port registers.
     - Minor
     - About 470 ps inside the block for DFI paths and 380 ps for host paths.
     - slack, sdc, clocks
   * - R13
     - No scan ports were left for the ``axi_clk`` chain.
     - Minor
     - ``scan_in[16]`` and ``scan_out[16]``.
     - ``make scan-shift-top``: chain 16 shifts through its 239 flops
   * - R14
     - A partition at 30% SLVT leaves the top too little of the module's 28%.
     - Minor
     - 28% at each level, checked by a project script.
     - ``make vt-share-rank`` and ``vt-share-top``
   * - S1
     - A partition that had no row of a bag kept its done flag, so a later bag
       with the same ID could be taken before its rows there were added.
     - Serious
     - ``ps_release`` for each bag to all four partitions clears ``ps_done``
       and ``ps_empty``. The ID is reused only after all four done flags are
       low.
     - drain, events
   * - S2
     - A PRE closed a row that was half read. Refresh then waited for that row
       without end, since it allows no ACT for unstarted rows.
     - Serious
     - A PRE to a bank waits while an entry that started on its open row still
       has READs left.
     - refresh, and the pick-pipeline model of ``make model``
   * - S3
     - An apply during an open bag could deadlock, or change the row length in
       the middle of a bag.
     - Serious
     - An apply is accepted only with no bag open or in flight, and then loads
       at once. Otherwise ``ERR.APPLY_REJECT`` is set.
     - registers
   * - S4
     - The shadow had no defined state after a core reset.
     - Serious
     - It returns to defaults that are safe for every supported DRAM. Recovery
       and refresh run with them, and no packet is taken until firmware
       applies.
     - core_reset, reset_sweep
   * - S5
     - A reset asserted asynchronously reached synchronous-reset flops inside
       their setup window.
     - Moderate
     - Both reset synchronizers are plain flops, so assertion and release act
       on a clock edge. Their latency is part of the minimum reset lengths.
     - reset_sweep, crossings, slack
   * - S6
     - The pick loop had free area for the starvation cap but no reserved
       slack.
     - Moderate
     - Before RTL freeze a trial of the cap is made, and the base pick loop
       must close with at least the slack that the trial uses.
     - The trial was made after the freeze on a copy with the cap
       (``runs/starvation-trial.rst``). The cap puts no gate between the
       ready registers and the grant, and the routed base must keep 20 ps
       in the loop: ``make pick-loop-rank`` (``make pick-loop-bad`` fails).

Proposed drain change
---------------------

The workload misses the throughput goal because the partial-sum drain
takes lane cycles (Runs, bench-workload). A third attempt proposed taking
the final sum of each word from stage 5 of the read-add-write loop to the
top (last-beat capture and word push), with read-back only for words that
were not captured. Its partition side was probed on the bench with the top
modelled, not built. A review that worked the cases below through the
Specification and Interface as edited for the change found D1 to D10. The
change was not built, and the Specification describes the design without
it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The 64-index workload needs a drain slot free about 4 cycles after
       capture. The top's grants follow offer order, a word in the add loop
       is not granted again until written back, and a bag's 48 add beats
       arrive in a tail of 30 to 40 cycles, so slots stay full and words go
       to read-back.
     - Serious
     - None. The top's side must be designed and built before any rate is
       claimed.
     - Not covered. Needs the built ``reduce`` and a workload run that logs
       offer-to-grant times at the ``ps_`` pins.
   * - D2
     - The goal held at seed 1 only. Seeds 2 to 4 gave 133.34 to 133.98 GB/s
       even with a drain of its own read port, limited by index supply.
     - Serious
     - None yet. The limit outside the drain is open.
     - workload at four seeds (``runs/bench-workload.rst``)
   * - D3
     - Bags of 24 indices: the probe gave 79.4% against 87.8% with a free
       drain, so the bound of 24 indices does not follow.
     - Serious
     - The Specification states the measured rate at 24 indices and its
       cause.
     - small_bags
   * - D4
     - A partition without hop registers gets its grant 2 cycles after the
       offer, before the capture, so a word is lost and its bag ID stays busy.
     - Serious
     - None. The Interface would need the offer-to-grant delay and the
       registers that give it.
     - Not covered. Needs an assertion at the ``ps_`` pins.
   * - D5
     - Read-back has no slot or offer reservation: with both slots full and
       four offers out, a read-back word is lost or a fifth offer is made.
     - Serious
     - None.
     - Not covered. Needs a run that holds ``ps_ready`` low with four offers
       outstanding.
   * - D6
     - At 8 lanes the two parts of a marked beat reach stage 5 a cycle apart,
       so half a word could be captured.
     - Minor
     - The slot would be chosen at the first part.
     - Not covered.
   * - D7
     - Bags of 8 indices finish before their pull, so almost no word is
       captured. It costs no rate.
     - Minor
     - None.
     - Not covered.
   * - D8
     - 256-element rows book the top's read port for 112 to 128 of 128
       cycles, and the probe's 1.000 beats a cycle came from today's top.
     - Minor
     - None.
     - Not covered.
   * - D9
     - About 3,000 new top cells would use the free area kept in ``reduce``'s
       region for ECO b.
     - Minor
     - None.
     - Not covered.
   * - D10
     - The Interface leaves the grant-to-beat delay, a grant with no offer
       and a retry behind a failed offer undefined, and ``st_idle`` ignores
       words held in the drain.
     - Minor
     - None.
     - Not covered.

