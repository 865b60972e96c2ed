Specification
=============

The engine gathers embedding rows from DDR5 memory and reduces them per bag,
next to the memory on a buffer chip. The host sends index packets, each of
which names a bag, a DRAM row address and a BF16 weight. Each of four rank
partitions (``nmp_rank``) reads the rows of one DRAM rank over its own DFI
port, scales every BF16 element by the packet's weight and accumulates the
products per bag in FP32. The top (``nmp_top``) adds the four partial sums of
a bag and returns one FP32 row per bag on the result stream.

At 16 lanes a partition retires one 32-byte beat of row data per 952 ps
cycle, a 128-element row every 8 cycles. Four partitions give the module a
peak of 134.45 GB/s.

What you see at the ports and registers, the reset lengths, the outcome
where requests meet and the arithmetic tolerance are given in the Interface
document and are not repeated here.

Levels, clocks and modes
------------------------

The design has two levels. You harden ``nmp_rank`` once and place it four
times inside ``nmp_top`` as ``u_rank0`` to ``u_rank3``, west to east. Each
level has its own sign-off configuration and locked limits in ``signoff/``.

=========== ============== ======== ==========================================
SDC clock   Port           Period   Source
=========== ============== ======== ==========================================
``clk``     ``clk``        952 ps   Core and DFI clock, DDR5-8400 at 1:4
``axi_clk`` ``s_axi_aclk`` 1904 ps  ``clk`` divided by two outside the block,
                                    rising with every other ``clk`` rise
=========== ============== ======== ==========================================

The two clocks are synchronous, so paths between them are timed as ordinary
paths and need no synchronizer. The AXI side samples core signals only on its
own edges, which is why every event from the core (an error, and later the
NaN or infinity status) is held until the AXI side has taken it. The partition
has only ``clk``, because the AXI domain lies entirely in the top, and no
partition port is on ``axi_clk``.

The modes are ``func`` and ``scan_shift``. In ``scan_shift`` both clocks run
at 10 ns and ``scan_en`` and ``test_mode`` are held at 1.

The lane count is a build parameter (``LANES`` in ``nmp_pkg``), 16 by default
and 8 when the build defines ``NMP_LANES=8``. A beat is 16 elements and a
partial-sum word holds 16 sums, so 8 lanes take two cycles a beat and halve
the rate, and a count between 8 and 16 would gain nothing over 8. Both levels
read the same constant, and ``PARAM.LANES`` reports it.

Data flow
---------

A packet enters on the host index stream, waits in the top's staging FIFO and
is sent by ``dispatch`` to the partition of its rank. There it waits in the
index queue until the scheduler takes it into its window and issues the ACT
and READ commands for the row. Read data comes back on the DFI port into the
return buffer, and the lanes scale each beat and add it into the bag's
partial-sum words. When a bag is finished in all four partitions, the top
pulls the four partials, adds them in a result slot and sends the row out.

Units of the top, in data order:

================ ==================================================== ====================
Unit             Job                                                  Memories
================ ==================================================== ====================
``idx_ingress``  Host index stream, four packets a beat
``idx_stage``    Staging FIFO, one packet lane per macro              4 x 256x64
``dispatch``     Splits packets by rank, sends bag-end markers,
                 holds reused bag IDs and packets during an apply
``reduce``       Adds the four partials of a bag in a result slot     4 x 128x64 1R1W
``res_egress``   FP32 rows on the result stream, with ``res_bag``
``axi_regs``     AXI4-Lite registers on ``axi_clk``, shadow copy on
                 ``clk``, interrupt
================ ==================================================== ====================

Units of the partition, in data order:

================ ==================================================== ====================
Unit             Job                                                  Memories
================ ==================================================== ====================
``index_queue``  FIFO of packets and bag-end markers                  2 x 256x64
``sched``        16-entry window, bank table of 32 banks, timing
                 counters, refresh, one command a cycle
``dfi_cmd``      Encodes the command on the four DFI phases
``read_return``  Tags read data in command order, return buffer       4 x 64x64 1R1W
``lane_feed``    Hands beats to the lanes in arrival order
``lane``         BF16 x BF16 product, FP32 add (``LANES`` copies)
``psum``         Read, add and write back of 512-bit words            8 x 128x64 1R1W
``drain``        Bag tracking and the partial-sum stream to the top
================ ==================================================== ====================

Every partition port is registered inside the partition. Between the top's
stream logic in the north band and a partition more than about 250 um away,
the top adds a pipeline register on each hop. The ``ix_`` and ``ps_`` ready
signals are permissions to send at least 8 more transfers, which covers up to
three registers each way.

Top units
---------

Ingress and staging
~~~~~~~~~~~~~~~~~~~

``idx_ingress`` registers the host stream next to its pins. ``idx_stage``
keeps one packet slot in each of its four single-port macros. It writes a
whole host beat across the four macros at one address and, in the other
cycles, reads four packets at one address into a small register buffer.
Writes take priority, so the host stream can deliver a beat every cycle until
staging is full.

Dispatch
~~~~~~~~

``dispatch`` takes packets from the staging buffer in order and sends each
row to the partition that its rank field selects. On a bag's last packet it
sends the row, with ``last`` set, to its own rank and a bag-end marker to the
other three, so that every partition sees the bag close. It keeps the order
in which bags close, which is the order of the results.

A packet whose bag ID is still in flight waits until the earlier bag with that
ID has been released and ``ps_done`` for it is low in all four partitions.
While ``ROW_LEN`` is above 128 elements, a packet with bag ID 8 or higher is
dropped with ``ERR.BAG_ID``. From a write of ``CTRL.APPLY`` until the apply is
done or rejected, no packet leaves staging.

Reduce and egress
~~~~~~~~~~~~~~~~~

``reduce`` serves closed bags oldest first. When all four partitions report
the oldest bag finished, it allocates a result slot and pulls the partial of
every partition that is not empty over that partition's ``ps_data``. Empty
partitions are skipped. The partials are added in arrival order, so only the
rounding of a result depends on the order. The first partial is written into
the slot without a read, each middle one is read, added and written back, and
the sum of the last one goes straight to ``res_egress`` without a write-back.
The first partial of the next bag is copied into its slot through the write
port while the last partial of the current bag uses the read port, so the two
bags overlap and a bag of four 128-element partials takes 48 cycles in steady
state. Each ``ps_ready`` cycle grants exactly one beat, which arrives a fixed
round trip later, so ``reduce`` reserves the buffer port and the output
position of every beat when it grants it.
When every partial of the bag has been taken, ``reduce`` sends
``ps_release`` for the bag to all four partitions.
The head of the close order is held in a register of its own, loaded with
the next entry on a take, so that starting a bag does not wait for two
16-way selects in a row.

``res_egress`` sends each row as contiguous beats with ``res_bag`` and
``res_last``, in the order in which bags were closed.

Registers and shadow
~~~~~~~~~~~~~~~~~~~~

``axi_regs`` holds the register map on ``axi_clk``. The core runs from a
shadow copy on ``clk``, which loads only on an accepted apply. An apply is
accepted only while no bag is open or in flight, and then loads all fields at
once. Otherwise it is rejected with ``ERR.APPLY_REJECT`` and the shadow is
left as it was. This keeps the row length and timing constant over every bag,
and an apply can never wait on a bag that itself waits on the apply.

A core reset returns the shadow to the register defaults, which are safe for
every supported DRAM. Recovery and refresh run with them, and no packet is
taken until firmware applies a configuration. An apply during the recovery is
accepted, and the steps after it use its values. An AXI reset never touches
the shadow.

Partition units
---------------

Index queue
~~~~~~~~~~~

``index_queue`` is a FIFO of packets and bag-end markers in two single-port
macros, even entries in one and odd entries in the other. A read and a write
in the same cycle normally go to different macros. When they meet on one
macro, the write waits one cycle. The head of the queue is shown ahead to the
scheduler, which can take one entry every cycle.

Scheduler
~~~~~~~~~

``sched`` issues at most one command a cycle. Its window holds 16 rows. Each
entry keeps its packet, the bursts issued so far, the command it needs next
(ACT, READ or PRE), whether it has started, and a registered ready bit per
command. The bank table has an entry for each of the 32 banks (8 bank groups
of 4) with its open row and timers, and the rank keeps the bank-group and
four-activate timers. Every timing parameter comes from the shadow, in core
cycles.

The ready bits are registered and already include the effect of the command
picked in the same cycle on the bank, bank-group and four-activate timers.
The pick is oldest first among ready READs to open rows, then ACTs, then PREs.
This loop is the partition's critical path, and the pick logic sits in a
module of its own, where the starvation cap will go.

A row's READs go to one bank, tCCD_L apart, while a full bus needs a READ
every two cycles. The window therefore interleaves at least tCCD_L / 2 rows
in different bank groups, four at the default tCCD_L. A row holds its entry
from ACT to its last READ, about 44 cycles at 128 elements with the default
timing, and a row retires every 8 cycles, so about six entries are busy at
full rate. The rest let the pick work around bank conflicts. READs take at
most every other cycle, which leaves the cycles between them for ACT and PRE.

Two READs of one bag and burst offset are kept at least 6 cycles (three
READ slots) apart. Their beats then reach the lanes no closer than the
partial-sum loop allows. A row that has not read yet starts at the first of
offsets 0, 1 and 2 that the last two READs leave free and reads its bursts
round from there, so rows of one bag queued back to back do not all wait for
offset 0. The order of a row's bursts does not matter downstream, since a
beat's partial-sum word follows from its offset alone.

Pages are closed when they are no longer needed. Once no window entry and no
row waiting to enter uses a bank's open row, the bank is precharged as soon
as tRAS and tRTP allow, in a cycle in which no READ, ACT or PRE is ready. The
next row's ACT to that bank then does not wait for a PRE and tRP.

An entry has started on its bank's open row once it has issued the ACT that
opened the row or a READ to it. A PRE to a bank is blocked while any started
entry on the bank's open row still has READs left. Without this rule a PRE
could close a half-read row, which refresh would then wait for without end,
since it allows no ACT for a row that has not started.

Refresh
~~~~~~~

Refresh is all-bank and stalls the rank. It starts as soon as it falls due:

1. No ACT and no READ of a row that has not started is issued.
2. Started rows finish their READs.
3. PREab is issued as soon as tRAS and tRTP of every open bank allow.
4. REFab follows tRP later, but not before the last READ's data has
   arrived, and the rank waits tRFC.

The wait in step 4 is what TIMING2.tRL is for once a configuration has been
applied. The DRAM takes REFab tRP after PREab even while the last READ's data
is still on its way, but the PHY's controller update opens in the cycle after
REFab and must not meet read data. ``sched_refresh`` therefore loads a
counter with tRL on each READ and lets REFab out no earlier than tRL + 1
cycles after that READ, when its second beat is at the pins. With the
default timing, PREab and REFab can follow a READ by tRTP + tRP (30 cycles)
while its data is due 63 and 64 cycles after it, so without the wait the
update window opened with both beats still to come. The wait adds about 34
cycles to a refresh stall with the default timing and nothing at the
DDR5-8400 timing (tRL 24, tRTP 8, tRP 17), where REFab already follows the
last READ by 25 cycles.

Because the sequence starts at once and started rows always finish, a stream
of row hits can't hold refresh off. A counter of owed refreshes also forces
the sequence at four, the DDR5 limit. The DFI update handshakes around
refresh are given in the Interface document (section DFI ports).

Post-reset recovery
~~~~~~~~~~~~~~~~~~~

After a core reset the DRAM may still have open rows, may be inside tRFC, and
may still return data for READs issued before the reset. Each partition
therefore recovers before it takes packets:

1. Raise ``dfi_init_start`` and issue nothing until ``dfi_init_complete`` is
   high.
2. Wait for the longest of tRFC, tRAS and tRL of the default timing, from
   the end of the reset, beside step 1, and drop any read data that has no
   tag. Dropped beats are counted.
3. Issue PREab, then REFab tRP later, and wait tRFC.
4. Raise ``ready_for_packets``. The top takes packets once firmware has
   applied a configuration, and packets taken during the recovery wait in
   staging until this step.

DFI command encoding
~~~~~~~~~~~~~~~~~~~~

``dfi_cmd`` puts the picked command on phases 0 and 1 of the core cycle and
a deselect on the other phases, and raises ``dfi_rddata_en`` tRDEN cycles
after each READ. The encoding is in the Interface document.

Read return
~~~~~~~~~~~

Read data returns in command order. ``read_return`` keeps a FIFO of 32 tags
in flops, one per READ, with the bag, burst offset and weight. It writes the
two beats of each READ into the return buffer at slot (tag, half), so a tag
is also the reservation of two beats of buffer space. The scheduler issues a
READ only while at least three tags are free, counting every tag pushed so
far, because DFI read data can't be held back. That margin covers the
registered loop between ``read_return`` and ``sched``, given that READs are
never issued in consecutive cycles. A tag is freed when ``lane_feed`` has
taken both of its beats. Data that arrives with no READ outstanding is
dropped and counted.

Lane feed and lanes
~~~~~~~~~~~~~~~~~~~

``lane_feed`` hands beats to the lanes in arrival order, one beat a cycle at
16 lanes. It holds a beat while that beat's partial-sum word is still in the
read-add-write loop. Because of the scheduler's READ spacing, the hold occurs
only after the lanes have stalled and beats arrive bunched. It also gives one
cycle to the drain when the drain asks after its wait (see Drain).

Each lane forms the BF16 x BF16 product of one element and the weight, which
is exact in FP32, and adds it to the partial sum in FP32.

Partial-sum loop
~~~~~~~~~~~~~~~~

``psum`` holds 128 words of 512 bits (16 FP32 sums) in eight macros. The word
of a beat is ``bag * 8 + 2 * offset + half`` at 128 elements, and
``bag * 16 + 2 * offset + half`` at longer rows, where offset is the burst
within the row and half the beat within the burst. A word's read, add and
write-back take at most 6 cycles, SRAM read included, so a bag's next row
never waits for the previous one:

===== ==================================================================
Cycle Step
===== ==================================================================
0     Word address to the macro, products formed in the lanes
1     Macro output registered before it fans out across the lanes
2-4   FP32 add
5     Write back
===== ==================================================================

The loop has no bypass. A second beat for a word waits in ``lane_feed`` until
the first has been written back.

Each word has a written bit. A beat into an unwritten word writes its
products without a read, which happens for the first row of a bag in the
partition. The drain clears the bits as it reads a finished bag.

Drain
~~~~~

The drain sends a finished bag's partial to the top when it is pulled, two
``ps_data`` beats per word, ``4 * cfg_row_bursts`` beats in all. Lane reads
go first. The drain reads in cycles in which the lanes do not read, which are
the first row of a bag and idle cycles. When it has waited 8 cycles for such
a cycle, it takes the next one and ``lane_feed`` holds the lanes for that
cycle. This bounds the wait, so a drain can never be starved, even with all
16 bags finished.

The cost falls on a busy partition. At full lane load the drain usually finds
no free cycle, because the free cycles of the next bag's first row pass right
after a bag finishes, before its pull can arrive. Each read then waits the
full 8 cycles and takes one lane cycle. A 128-element partial needs 8 reads,
so it takes up to 72 cycles and costs the lanes 8 cycles. At 256 elements
both figures double. The effect on the module rate is given under
Throughput.

Bag completion and release
~~~~~~~~~~~~~~~~~~~~~~~~~~

The drain tracks every bag: rows accepted into the window, rows whose beats
have all been added, and whether its bag-end marker has left the index queue.
A bag is finished in the partition once its marker has passed and no row of
it is pending. ``ps_done`` then rises, with ``ps_empty`` if the partition had
no row of the bag.

After the top has taken every partial of a bag, it sends ``ps_release`` to all
four partitions, the empty ones included. The release clears ``ps_done`` and
``ps_empty``, and the top frees the bag ID only after it has seen ``ps_done``
low in all four. Without the release to empty partitions, a skipped rank kept
its done flag, and a later bag with the same ID could be reported finished
before its rows there were added.

Sizes
-----

=================== ============ ================ ==============================
Memory              Macros       Holds            Follows from
=================== ============ ================ ==============================
Staging (top)       4 x 256x64   256 beats,       2,048 cycles of the module's
                                 1,024 packets    work at 128 elements
Result buffer (top) 4 x 128x64   8 slots of 128   1,024 FP32 sums in 128 words
                                 elements, or 4   of 256 bits
                                 of longer rows
Index queue         2 x 256x64   512 packets      4,096 cycles of a partition's
                                                  work at 128 elements
Return buffer       4 x 64x64    64 beats         32 tags of two beats
Partial sums        8 x 128x64   16 bags of 128   2,048 FP32 sums in 128 words
                                 elements, or 8   of 512 bits
                                 of up to 256
=================== ============ ================ ==============================

Staging lets the host stream go on while ``dispatch`` waits on a reused bag
ID. The index queue lets a partition fall behind the others by hundreds of
rows, through its own refresh stalls and uneven runs of packets, before
``dispatch`` stalls for all four. At rows above 128 elements a bag needs 16
words, so only bag IDs 0 to 7 fit. A result slot is held from allocation until
the last partial has passed to ``res_egress``, so several slots let
``reduce`` start the next bag while the host takes the current row.

The 32 tags limit the READs in flight. With three tags kept free, about 29
READs at one every two cycles cover 58 cycles, so the full rate holds while
the PHY's read latency plus the lanes' pickup stays below that.

Throughput
----------

========================== ================ ======================================
Figure                     Value            Derivation
========================== ================ ======================================
Partition rate, 16 lanes   33.6 GB/s        32 bytes per cycle
Module rate, 8 lanes       67.2 GB/s        Two cycles a beat
Target, 16 lanes           134 GB/s         The requirement, scaled with lanes
Target, 8 lanes            67 GB/s          Half the 16-lane target
Refresh stall              about 8%         tRP and tRFC once per tREFI of 4,096
                                            cycles (3.9 us)
Average with refresh       about 123.7 GB/s The peak less the refresh stall
========================== ================ ======================================

The target is bound to the rate between two refreshes, which the workload run
measures over 2,000 cycles in each rank and reports with the lane count. The
window starts 1,200 cycles after every rank has returned its first read data,
and it ends at least 200 cycles before a refresh. If a refresh falls inside,
the window moves to 1,200 cycles after that refresh's tRFC has passed. For
about 1,000 cycles after a rank starts reading, and again after each refresh,
the rate stays near one beat a cycle, because the partitions work through the
bags that queued up during the stall ahead of their drains. A window there
reads about 2% above the settled rate. The target leaves 0.3% of the peak, so
in the window the lanes can lose almost no cycle.

Refresh. A REFab stalls the rank for about 327 cycles with a part's tRFC of
295 ns. Refresh stays all-bank as the requirements ask,
so the average over whole refresh intervals is lower than the target. The
workload run reports it separately. With the default timing, which refreshes
twice as often with the longest tRFC, the stall is about 22%.

Bag size. With the four ranks at full rate, the module retires one index every
2 cycles at 128 elements, so a bag of N indices spread evenly over the ranks
takes 2N cycles. For a 128-element bag of four partials, ``reduce`` uses the
result buffer's read port for 48 cycles (none for the first partial, 16 for
each of the others), so the module rate holds from 24 indices. The result
stream alone sends 16 beats a row and holds the rate from 8 indices. At 256
elements every term doubles and the bounds stay the same.

Drain cost. These bounds assume that partials reach ``reduce`` at one beat a
cycle. At full lane load a partial drains as slowly as the Drain section
gives, so pulling the four partitions one after another can take up to 288
cycles a 128-element bag. The drain, not the result buffer, then sets the
bound, at 144 indices. The lane cycles that the drain takes cost up to 4/N of
the rate for bags of N indices spread evenly, 6.25% at the workload's 64
indices, which is more than the target leaves.

Measured. With the workload's host and result handshake (see Verification),
the rate between refreshes in the settled window is 125 to 130 GB/s, 3.0 to
6.7% short of the target, and 115 to 119 GB/s over whole refresh intervals.
These are whole GB/s around every run of ``make throughput-seeds`` (seeds 1
to 1,200 with tRL 24 and 1 to 100 with tRL 40) and five standard deviations
either side of each read latency's mean, so that a further run is expected
within them. The runs' own extremes are in the run record (Runs,
throughput-seeds). tRL 40 gives the same spread as tRL 24. Another handshake
that the Interface allows gives another spread, which these figures do not
state. The sign-off command's workload run reads 127.24 GB/s. At
full lane load most read-free cycles of the partial-sum memory come before a
partition reports the bag finished, so neither a longer drain wait nor an
earlier pull recovers them, and a change that captures each word's final sum
at stage 5 was probed but not built (Runs, bench-workload). The module rate
therefore does not hold from 24 indices in this design. Over steady windows
the small_bags run reaches about 63% of the module rate at 24 indices,
limited by the drain, which keeps bag IDs busy, and about 29% at 8, limited
by the result buffer's read port (N / 24 of the module rate below 24
indices). With a drain that takes no lane cycle the rate would hold from 24
indices between refreshes.

At 8 lanes the same runs, stated the same way, give 61 to 65 GB/s between
refreshes (7.62 to 8.12 a lane), 3.0 to 9.0% short of the 67 GB/s target,
and ``make bench-lanes8`` holds seeds 1 to 4 to it. Two causes cost about the
same. In a probe at seeds 1 to 4, the drain takes 34 to 59 lane cycles in
2,000 a partition, as at 16 lanes, and the partial-sum loop holds the lanes
for another 39 to 108, because the bag and offset separation is counted in
cycles (6, three READ slots at 16 lanes). At 8 lanes a READ's two beats take
four lane cycles, and with the return buffer full READs go out at most one in
four cycles as tag room frees. The separation then lapses after a single READ
slot, and two READs of one partial-sum word can reach the lanes back to back.
The second waits two cycles for the first's write-back.

Resets
------

Reset lengths and what each reset alone does are in the Interface document
(section Resets). Both resets pass through synchronizers of plain flops, so
assertion and release both act on a clock edge and no synchronous-reset flop
sees the reset change inside its setup window. The synchronizer's latency and
the registered distribution of the core reset to the partitions are part of
the minimum lengths.

A core reset clears all traffic and returns the shadow to its defaults, while
the registers keep their values. An AXI reset returns the registers to their
defaults and leaves the shadow and the traffic alone. After a core reset,
each partition runs the recovery under Post-reset recovery.

A core reset of at most 10,000 cycles keeps the DRAM's contents, although the
DRAM is not refreshed during it. The DRAM tolerates four owed refreshes, so
two REFabs may be up to five intervals apart. The engine refreshes at most
tREFI plus the longest drain of started rows apart, and a reset adds its own
length and the recovery wait up to its REFab:

=============================================================== ============
Term                                                            Cycles
=============================================================== ============
Five DRAM refresh intervals                                     20,480
Last REFab before the reset, at most tREFI plus the drain of    5,150
16 started rows of 8 READs at the default tCCD_L, tRTP and tRP
Recovery up to REFab: synchronizer and reset pipeline, tRFC,    about 460
tRP
Longest reset                                                   about 14,870
=============================================================== ============

The stated bound leaves about 4,900 cycles for the PHY's answer to
``dfi_init_start`` and for update handshakes. Until firmware applies, the
default tREFI refreshes twice as often as the DRAM needs, which repays the
owed refreshes. The bound assumes the DRAM's normal refresh interval. A DRAM
that needs refresh every 1.95 us, above 85 C, allows only about 6,700 cycles
by the same sum.

The PHY must have no update in progress when the core reset is asserted.

Floorplan
---------

The top is a rectangle of width L and height L / 2.5. The four partitions sit
along the south edge, at most 10 um apart, with their DFI pins facing the
south edge and the top's DFI pins under each partition. The north band above
them holds the top's logic and its eight macros.

The chip's fuse bank and process monitor take a keep-out on the north edge,
L / 8 wide and a fifth of the height deep, between 0.55 L and 0.675 L. It
blocks cells and every routing layer. The ``idx_`` pins lie west of it with
``idx_stage`` and ``dispatch`` below them, and the ``res_`` pins east of it
with ``reduce`` and the result buffer below them. ``clk`` and ``rst_n`` are
on the north edge near the centre. The AXI4-Lite, interrupt, scan and test
pins and ``axi_regs`` are on the west edge.

The partition's outline follows from its synthesized area at 56% utilization
(cells and macros over the core), about 25,000 um2 of core, and from two
conditions. Four widths w and three channels of 10 um must fit L, so L is
about 4w + 40 um with 5 um at each end. The north band must be at least the keep-out's depth plus 8 um,
so a partition of height h needs 0.8 L / 2.5 >= h + 8 um, or
h <= 1.28 w + 4.8 um. At 25,000 um2 this needs w of at least 138 um, and a
wider partition only lengthens the die.

========================= ======================= ==============================
Item                      Size                    From
========================= ======================= ==============================
Partition                 about 140 x 180 um      25,200 um2 of core
Top                       about 600 x 240 um      4 x 140 + 3 x 10 um, 2.5:1
Keep-out                  75 x 48 um, x = 330 to  L / 8, height / 5
                          405 um
North band                60 um                   At least 48 + 8 um
========================= ======================= ==============================

Note that the keep-out lies above ``u_rank2``. That partition's north pins,
and every wire between the west and east halves of the band, pass through
the 12 um strip below the keep-out or over the partitions.

Macro placement follows the data flow, and every macro's pin edge faces the
logic that it talks to, with room for hold buffers:

- In the partition, the return buffer sits at the south edge above the DFI
  read-data pins. The lanes are in the middle, with the eight partial-sum
  macros in two columns of four on either side (each column about 134 um of
  the 180 um height). The index queue is at the north edge near the ``ix_``
  pins, and the scheduler on the west side between the index queue and the
  DFI command pins.
- In the top, the four staging macros are under the ``idx_`` pins and the four
  result-buffer macros under the ``res_`` pins.

Macros take about 4,600 um2 of a partition's core and about 3,900 um2 in the
top.

The partition's DFI pins are on its south edge and all its other pins on the
north edge, in the same order in every copy.

================ ============================ ================================
Level            Signal routing               Power
================ ============================ ================================
Partition        M1 to M5                     Straps on M5 and M6, supply
                                              pins on M6
Top              M1 to M7, over the           M8 and M9 from the bumps down
                 partitions on M6 and M7      to the partitions' M6 pins
================ ============================ ================================

M6 is horizontal in the kit and carries the partition's own straps, so the
top's horizontal wires over a partition use the M6 tracks between those
straps. M7 carries its vertical wires.

Clocking
--------

The ``clk`` tree starts at the pin in the middle of the north edge. The
SRAMs' clock pins hang on the register tree like flop clock pins. The tree
builder gives each partition's clock pin a short branch of its own, about
150 ps from the pin at the slow corner, and a partition's registers sit
about 280 ps further in. After the tree is built, the top's register
branches are delayed by strong buffers until the mean clock arrival at the
top's registers meets the partitions' (clock pin arrival plus the internal
latency of the timing view), so paths between the levels see the tree's
own skew and no offset. The ``axi_clk`` tree is then balanced to ``clk`` at
the AXI-domain registers, so the crossings between the two clocks see
little skew.

The partition's timing views are written from the parasitics that the
sign-off command extracts, with via resistance. Views from the layout
tool's own extraction put the partition's internal latency about 60 ps
short, and the top balanced against them missed flat timing between the
levels by 60 ps of setup and 29 ps of hold.

Clock gates use the ``clock_gate`` wrapper on the kit's ICG, with its test
enable tied to ``test_mode`` so that every gate is open in scan. They gate the
lane pipeline, the window entries, the bank table rows and the result
buffer's registers.

Scan
----

Full scan uses the kit's scan flops, swapped in after floorplan and stitched
by location. The kit's scan flops have only an inverted output, so the data
inverts at every flop of a chain. No chain ends on the first stage of a
synchronizer.

Each partition has 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``). At the
top:

- Chain k, for k from 0 to 15, runs from ``scan_in[k]`` through its share of
  the top's ``clk`` flops and then through chain k of ``u_rank0`` to
  ``u_rank3``, with a lockup latch at each partition's ``scan_out``.
- Chain 16 holds the ``axi_clk`` flops alone.

The lockup latches take up the difference between the clock arrival inside a
partition and in the next one. Each partition's scan input passes an AND
gate with ``scan_en``, written in the RTL and kept by the stitch at the
partition's pin, so that the partitions' scan inputs stay low in
functional mode whatever drives them in the chain.

Power
-----

Static IR drop is limited to 3% per rail for the module. Drops of the two
levels add, so the limit is shared out:

============ ======== ==========================================================
Level        Limit    Path
============ ======== ==========================================================
Partition    0.5%     Its M6 supply pins down through its M5 and M6 straps
Top          2.5%     The module's whole current from the bumps through M8 and
                      M9 to the partitions' M6 pins
============ ======== ==========================================================

The partition's grid has M5 straps 0.216 um wide and M6 straps 0.288 um
wide, a VDD and VSS pair of each every 2.7 um, and its M6 straps are its
supply pins. The top's grid runs up to M9. The deck allows M9 at most
2 um wide, so each column of bumps lands on two 1.8 um straps of its rail,
7.6 um apart, with their centres 5.7 um west and 1.9 um east of the column.
Beside the keep-out at the north edge, from y = 191.75 um up, the VSS
column at x = 413.46 um has its two straps 1.9 um west and 5.7 um east of
it instead.
The columns of VDD and VSS alternate every 25 um.

The top's sources are supply bumps in a 50 um array per rail, VDD and VSS
offset by 25 um, leaving out the keep-out. Each bump is modelled as its
pad's footprint on the M9 straps, since a point source per bump overstates
the drop: a 16 um pad gives five feed points 4 um apart along each strap
under it. ``scripts/bump_sources.py`` writes them into the top's sign-off
configuration from the floorplan log and the final DEF. At about
1.9 W/mm2 an estimate gives the top 1.6% with footprints against 3.2% with
point sources, and the partition about 0.15% (Design review, R10).

For IR analysis each macro draws its full-load power:

================ ======= ============ ============
Macro            Power   Partition    Top
================ ======= ============ ============
256x64           2 mW    2 (4 mW)     4 (8 mW)
64x64, 128x64    1.5 mW  12 (18 mW)   4 (6 mW)
================ ======= ============ ============

SLVT cells are at most 28% of instances across the module. The four
partitions hold about 90% of the instances, so each level is held to 28% on
its own by a project script.

Port budgets
------------

Port delays are counted from the mean clock arrival at the port registers.
Uncertainty, derates and up to 30 ps of skew at those registers come off the
rest of the period. Derates are 5% on cells and nets, and 10% on the SRAMs,
which have only a typical view (clock to output 218 ps becomes 240 ps).

============= =========== ============ ============ ========= ==============
Path          Port delay  Uncertainty  Port skew    Derates   Inside
============= =========== ============ ============ ========= ==============
DFI           380 ps      30 ps        30 ps        about 40  about 470 ps
Host streams  475 ps      30 ps        30 ps        about 40  about 380 ps
============= =========== ============ ============ ========= ==============

Each such port has a register within a few cells of its pin. The AXI4-Lite
ports have 950 ps against ``axi_clk`` and are not critical.

The partition's ``ix_``, ``ps_``, ``cfg_`` and ``st_`` ports have their own
budget, 550 ps outside and about 400 ps from pin to register inside. The
outside part covers the top's side of a hop, its register's clock to output
and a buffered wire of up to about 250 um, since the top registers every
longer hop. The partition's DFI ports keep the top's DFI budget.

Verification
------------

The specification and the reference model come before the RTL. The model
(``model/``) forms each bag's terms as exact BF16 x BF16 products, sums them
per element in exact arithmetic, rounds once to FP32, and checks each result
against the tolerance of the Interface document (section Arithmetic).

The DDR5 command protocol and the scheduler's pick pipeline are model-checked
in Murphi before ``sched`` is written, at two bank groups of two banks and a
window of three entries. One model exchanges commands between the scheduler
and the DRAM as messages, and a command that a bank's state does not expect
is an error. The other steps the pick pipeline cycle by cycle with its window
and bank tables and only the stalls and bypasses stated here. Both check
ownership (a READ goes to its bank's open row), data (every burst of every row
is read exactly once), order (refresh interval and activate rules) and
deadlock. ``make model`` runs them outside CI, and each must finish in five
minutes.

The self-checking testbench drives the host streams and AXI4-Lite, models
four DRAM ranks and their PHY behind the DFI ports with every timing rule
checked, and compares each result row with the model in closing order. Its
runs:

============== ============================================================
Run            Case
============== ============================================================
workload       64-index bags of 128-element rows spread over ranks, bank
               groups and banks. The host offers a beat in 95% of cycles
               with 5% of its index slots empty, ``res_ready`` is high in
               90% of cycles, and each index's rank is drawn at random;
               the rate depends on this handshake. Prints ``FIGURE lanes``,
               ``FIGURE module_gbps`` over 2,000 settled cycles between two
               refreshes (see Throughput) and ``FIGURE module_gbps_avg``
               over at least two whole refresh intervals
rows256        256-element rows streaming, beats per cycle
bags16         All 16 bags finished at once
reducerate     16 finished bags of four partials return 48 cycles apart
smallbags      8- and 24-index bags, with the rate
rowlen         ``ROW_LEN`` rejects values outside 4 to 8
hotrows        Repeated hot rows against refresh
lonerows       One row at a time at tCCD_L of 15 and 7, each READ in the
               first cycle that tRCD and tCCD_L allow
rowlock        A started row in window entry 14 with a row of another
               address in its bank behind it. No PRE closes a row that has
               bursts left
reset_core     Core reset in mid-traffic with rows open and reads in flight,
               and right after a REFab, then an access in the first cycle
reset_axi      AXI reset in mid-traffic, then an access in the first cycle
reset_min      Resets at their minimum lengths, alone and together, from a
               random state and in each cycle of a transfer between clocks
apply          Split register updates, apply rejected while a bag is open
axi_phase      Events on each phase of ``axi_clk``
bagreuse       Reused bag IDs with a rank that has no row of the bag
phyupd         PHY updates during traffic
lanes8         The bench built at 8 lanes
============== ============================================================

The sign-off command runs at most twelve runs, so some of these cases share a
run. The project's own scripts cover what the sign-off command does not
measure: a scan shift simulation through every chain, a short four-state
simulation in which no control output is unknown after reset, flat timing
across the hierarchy, the SLVT share of each level, and the floorplan and
scan targets.

Scheduler model-checking results
--------------------------------

Two Murphi models, one of the DDR5 command protocol and one of the pick
pipeline cycle by cycle, were run before the scheduler's RTL at two bank
groups of two banks and a window of two and three entries. They confirmed
that the precharge lock and the hold on unstarted rows during a refresh drain
are both needed, found four handshake races around PHY updates, controller
updates and reset that the RTL now avoids, and showed that the bag and offset
separation must be counted in cycles (6, three READ slots) rather than in READ
commands, which deadlocks a lone bag. The document Scheduler model checking
gives the runs, the decisions, what the models leave out and the bench
scenarios taken from them.

ECOs designed in
----------------

Two ECOs follow netlist freeze for the second stepping. The base ships
without them. Each adds or moves at most 300 instances per level on the
routed database, with netlists, floorplans and clock trees frozen. New flops
join existing clock leaves and scan chains, and each ECO is proved equivalent
to its changed RTL and signed off again. Their RTL changes are patches in
``eco/`` that apply to a copy of the base, ECO a first.

======================== ========================================================
ECO                      Design
======================== ========================================================
Starvation cap (a)       After 16 READs of other rows have passed the oldest
                         pending row, only that row and rows already started
                         may issue, until the oldest row has issued its next
                         command. A 5-bit counter and the oldest-row select go
                         into ``sched_pick``, and the hold acts on the ready
                         registers in ``sched_ready``.
Sticky NaN or            ``ERR.NONFINITE`` (bit 2) is set when a cross-rank sum
infinity status (b)      in ``reduce`` gives infinity or NaN, cleared by writing
                         1, and drives ``irq`` when ``IRQ_EN`` bit 2 is set. The
                         event is held until the AXI side takes it.
======================== ========================================================

Both regions, the pick loop in the partition and ``reduce`` and ``axi_regs``
in the top, keep about 5% more free area than the rest of their level, so that
300 new cells can be placed without moving frozen ones.

Space alone does not make room in the pick loop's timing. Before RTL freeze,
a trial of the starvation cap is made on the base design, and the base's pick
loop must close with at least the slack that the trial uses, which
``make pick-loop-rank`` checks on the routed base.

The rules that you see at the pins of the ECO revision are in the Interface
document (section ECO revision).

Starvation cap (ECO a)
~~~~~~~~~~~~~~~~~~~~~~

This applies to the ECO revision only.

In the base, a row whose bank is held open by a stream of started row hits
waits until the next refresh closes every bank (Scheduler model checking,
section What had to be decided). READs are picked oldest first, but a row
that must precharge its bank is blocked by the PRE lock for as long as
younger rows keep starting on the open row, and PRE ranks below READ and
ACT.

Every READ is a row hit, since a READ only goes to a bank whose open row it
reads. The cap therefore counts READs, and only those of rows other than the
oldest pending row, which is the oldest valid window entry. A command of the
oldest row clears the count. ACT and PRE of other rows do not end the run,
because a stream of hits mixed with other rows' ACTs would otherwise hold the
oldest row off as before.

``sched_pick`` adds three things:

- ``oldest_row``, the entry that no valid entry is older than, from the
  registered valid bits and age relation.
- ``oldest_served``, a register that is set when the previous cycle's grant
  went to ``oldest_row``.
- ``hit_count``, 5 bits, cleared by ``oldest_served`` and otherwise counting
  ``tag_push`` (the READ granted in the previous cycle) up to 16. Its top
  bit is the cap decision.

While ``hit_count`` is 16, ``cap_hold`` marks every entry but the oldest, and
``sched_ready`` treats those entries as a refresh drain does: no ACT, no PRE
and no READ unless the entry has started. The oldest row and the started rows
go on as before, READs first and oldest first, and the close of an unused
bank is unchanged. Started rows must be allowed to finish, because the oldest
row may need to precharge a bank that they still read, and the PRE lock holds
that PRE until they are done.

The pick loop (ready registers, oldest-first select, grant, kill of the next
ready bits) gains no logic. The counter takes its inputs from registers, the
hold enters the ready registers' inputs beside the existing drain term, and
the only new load on the grant is the 16-input AND-OR into
``oldest_served``. The price is latency. The hold acts on the commands from
the third cycle after the 16th READ, so one more READ and ACT or PRE of other
rows can go in the two cycles between, and it lasts two cycles past the
oldest row's command.

Refresh keeps its precedence. While a refresh drains, every row that has not
started waits, the oldest row included, and the count keeps counting READs of
started rows. If it is full when the rank comes out of tRFC, the hold is
still in force and the oldest row goes first.

Bound. The cap matters for a PRE of the oldest pending row R, which ranks
below every READ and ACT and can be held by the PRE lock. R's ACT and READs
are picked oldest first among their kind and lose at most one cycle to a
READ of another row. Take R from the cycle in which it becomes the oldest
pending row, needing PRE, ACT and n READs, with no refresh due, no PHY or
controller update, tags free and the timing fixed. Let G be the longest gap
between two READs of other rows while R waits, max(tCCD_L, 6) + 1, where 6
cycles is the bag and offset separation. The terms add up to the longest wait
until R's last data arrives:

============================================= ======================= ===== =====
Term                                          Cycles                  n = 4 n = 8
============================================= ======================= ===== =====
READs of other rows before the hold acts (16, 17 G + 2                 121   121
one more in its latency)
READs left in rows that started on R's bank's 15 n G                   420   840
open row, if R must precharge it
R's PRE: tRAS or tRTP, one cycle lost to a    max(tRAS, tRTP) + 1     35    35
READ
R's ACT: tRP, tFAW of ACTs made during tRP,   tRP + tFAW + 1          28    28
one cycle lost to a READ
R's READs                                     tRCD + (n - 1) G        38    66
Data of the last READ                         tRL + 1                 25    25
Total                                                                 667   1115
============================================= ======================= ===== =====

The values are for the DDR5-8400 timing (tRCD and tRP 17, tRAS 34, tRTP 8,
tCCD_L 6, tFAW 10, tRL 24), so G is 7. The oldest pending row's data arrives
at most 667 cycles (635 ns) after it became the oldest at 128 elements, and
1,115 cycles (1.06 us) at 256. The second term is the worst case of 15 rows
started on one open row. Where R's bank is not held open by started rows,
the bound is 247 cycles (235 ns) at 128 elements. A refresh that falls due
in the wait adds its stall, tRTP + tRP + tRFC + 4 cycles (339 cycles), once
for each REFab. The READs of R can't be passed by other rows' READs in its
bank group, because both wait for the same tCCD_L and R wins as the oldest.

A row that is not yet the oldest waits in addition for the rows ahead of it.
At most 15 are ahead, and each of them is bounded in the same way once it is
the oldest, so 16 times the figures above bounds any row's wait, loosely.

Non-finite status (ECO b)
~~~~~~~~~~~~~~~~~~~~~~~~~

This applies to the ECO revision only.

``reduce`` flags a result beat in which any of the eight FP32 sums has the
exponent field 0xFF, which is infinity or NaN. The check is made on the adder
output of the last partial, the beat that goes to ``res_egress``, and its
result is registered (``result_nonfinite``). A bag with one partial passes
that partial through the adder (added to -0), so an infinity or NaN that one
rank formed alone is flagged too. An infinity in a middle partial can't
become finite again in FP32, so checking the last sum loses no event.

``axi_regs`` takes ``result_nonfinite`` as core event bit 2, beside
``BAG_ID`` and ``DROPPED``. It is held in ``event_pending`` on ``clk`` until
``event_taken`` shows that an ``s_axi_aclk`` edge has seen it, then sets
``ERR`` bit 2, which ``irq`` reads through ``IRQ_EN`` bit 2 like every other
source. The ECO changes the masks of implemented ``ERR`` and core event bits
and adds no other logic to ``axi_regs``.

In the base, the reserved bits are present as follows in the routed top
netlist. Synthesis keeps every register, so the two bit-2 flops stay, and
their outputs are not known to be constant there:

==================== ==========================================================
Base register        As built
==================== ==========================================================
``err[2]``           A scan flop on an ``s_axi_aclk`` leaf, in a scan chain,
                     with its D tied low by a tie cell. Its output feeds the
                     ``irq`` register and ``s_axi_rdata[2]``.
``irq_enable[2]``    A scan flop on an ``s_axi_aclk`` leaf, in a scan chain.
                     A write loads 0 and other cycles keep the value, so it
                     stays 0. Its output feeds ``irq`` and ``s_axi_rdata[2]``.
``irq``              A register of the OR over all four bits of
                     ``err & irq_enable``, bit 2 included
``event_pending[2]`` Absent
``event_taken[2]``   Absent
==================== ==========================================================

The interrupt path for bit 2 is therefore complete in the base, and only the
set, clear and write paths are missing. The ECO adds three flops
(``result_nonfinite`` in ``reduce``, ``event_pending[2]`` on ``clk`` and
``event_taken[2]`` on ``s_axi_aclk``) with the exponent check, and
reconnects the D inputs of ``err[2]`` and ``irq_enable[2]``.
