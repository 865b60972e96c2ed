Interface
=========

.. default-role:: literal

This is what you see at the pins and registers of the embedding gather-reduce
engine (`nmp_top`) and of its rank partition (`nmp_rank`). It is complete
enough to verify the block from. The internal design is in the Specification.

All times are in core clock (`clk`) cycles unless a unit is given. A transfer
on a valid/ready interface happens at a rising `clk` edge at which both valid
and ready are high.

Top-level ports
---------------

Host index stream
~~~~~~~~~~~~~~~~~

============== ===== ======= ================================================
Port           Dir   Width   Description
============== ===== ======= ================================================
`idx_valid`    in    1       A beat of four index packets is offered
`idx_ready`    out   1       The engine takes the beat
`idx_data`     in    256     Packet slot s in bits [64s+63:64s], slot 0 first
============== ===== ======= ================================================

`idx_ready` is low while the core is in reset, until a configuration has been
applied after the core reset, while an apply is pending, and once the staging
FIFO holds 254 of its 256 beats. Because `idx_ready` is registered, up to two
beats taken before it falls still enter the FIFO after that. Slots are taken
in order 0 to 3, and beats in arrival order. A slot whose valid bit is 0 is
empty and all its other bits are ignored.

Index packet
~~~~~~~~~~~~

========= ========= ===========================================================
Bits      Field     Description
========= ========= ===========================================================
63:60     `bag`     Bag ID, 0 to 15
59        `last`    Last row of the bag; closes the bag
58        `valid`   The slot holds a row
57:42     `weight`  BF16 weight that scales every element of the row
41:29               Reserved, ignored
28:27     `rank`    DRAM rank, and so the partition that reads the row
26:24     `bg`      Bank group
23:22     `ba`      Bank
21:6      `row`     DRAM row
5:0       `col`     First 64-byte burst of the row in the 4 KB page
========= ========= ===========================================================

An embedding row has the length set in `ROW_LEN` (128 to 256 BF16 elements
in steps of 32, one BL16 burst of 64 bytes each). Element j of the row is at
burst `col + j/32` of the page, bytes `2*(j mod 32)` and up, little-endian. A
row must not cross the page. If it does, the burst address wraps to the start
of the same page (the column field counts modulo 64).

A bag is the set of rows with one bag ID up to and including the row with
`last` set. Its result is the element-wise sum of `weight * row` over its
rows. The rows of one bag may be in any ranks, and the same row address may
appear more than once in a bag (it is then added as often as it appears).

While `ROW_LEN` is above 128, only bag IDs 0 to 7 are valid. A packet with a
higher ID is dropped, with its `last` flag, and `ERR.BAG_ID` is set. No result
is returned for such a bag.

Result stream
~~~~~~~~~~~~~

============== ===== ======= ================================================
Port           Dir   Width   Description
============== ===== ======= ================================================
`res_valid`    out   1       A result beat is offered
`res_ready`    in    1       The host takes it
`res_data`     out   256     FP32 elements 8k to 8k+7 of the row in beat k;
                             element 8k+i in bits [32i+31:32i]
`res_last`     out   1       Last beat of the row
`res_bag`      out   4       Bag ID of the row, constant over its beats
============== ===== ======= ================================================

Each closed bag gives exactly one result row of `ROW_LEN` elements: 16 beats
at 128 elements, 32 beats at 256. Rows leave in the order in which their bags
were closed (the order of the packets with `last` set). The beats of one row
are contiguous. `res_valid` is low while the core is in reset.

DFI ports
~~~~~~~~~

Each partition k drives the DFI 5.0 port `dfik_` of one DRAM rank at a
frequency ratio of 1:4. Phase N (p0 to p3) is DRAM clock N of the core cycle.
Only the read path exists. `dfik_` stands for the `dfi_` port of partition k
in the table below.

========================== ===== ====== =====================================
Port                       Dir   Width  Description
========================== ===== ====== =====================================
`dfi_address_p0..p3`       out   14     CA bus per phase
`dfi_cs_p0..p3`            out   1      CS_n per phase; low selects
`dfi_rddata_en_p0..p3`     out   1      Read data expected; all four equal
`dfi_rddata_w0..w3`        in    64     Read data, bytes 8N to 8N+7 of the
                                        32-byte beat on word N
`dfi_rddata_valid_w0..w3`  in    1      Word N of read data is valid
`dfi_init_start`           out   1      Requests PHY initialisation
`dfi_init_complete`        in    1      PHY and DRAM are ready
`dfi_ctrlupd_req`          out   1      Controller-initiated update window
`dfi_ctrlupd_ack`          in    1      PHY is updating
`dfi_phyupd_req`           in    1      PHY requests an update
`dfi_phyupd_ack`           out   1      Update granted; command bus idle
========================== ===== ====== =====================================

Commands. The engine issues at most one command per core cycle. A command
starts on phase 0. A two-cycle command takes phases 0 and 1, with CS_n low on
phase 0 only. Phases 2 and 3 always carry a deselect (CS_n high, CA zero).
When no command is issued, all phases carry a deselect.

=========== ======= ======================================== =====================
Command     Cycles  Phase 0 CA[13:0]                         Phase 1 CA[13:0]
=========== ======= ======================================== =====================
ACT         2       R[3:0], BG[2:0], BA[1:0], 5'b00000       R[17:4]
READ (BL16) 2       4'b0000, BG, BA, 5'b11101                8'b0, C[5:0]
PREpb       1       4'b0000, BG, BA, 5'b01011                zero (deselect)
PREab       1       4'b0000, 3'b0, 2'b0, 5'b11011            zero (deselect)
REFab       1       4'b0000, 3'b0, 2'b0, 5'b10011            zero (deselect)
=========== ======= ======================================== =====================

The fields are packed from bit 13 down: in phase 0, CA[13:10] is R[3:0] or
zero, CA[9:7] is BG, CA[6:5] is BA and CA[4:0] the command code. `R[17:16]`
is always zero. `C` is the 64-byte burst within the page. This is the
engine's own encoding of the DDR5 commands; a PHY that needs the JEDEC CA
layout translates it.

Read data. A READ issued in cycle t is expected as two beats in cycles
t + tRL and t + tRL + 1, all four `dfi_rddata_valid_wN` high together. Beat 0
holds elements 0 to 15 of the burst, element i in bits [16i+15:16i] of
`{w3, w2, w1, w0}`. The engine tags READs in issue order, and read data
returns in that order. The engine asserts `dfi_rddata_en_p0..p3` in cycles
t + tRDEN and t + tRDEN + 1. Read data that arrives when no READ is
outstanding is dropped and counted in `RANKk_DROPPED`.

Timing rules that the engine keeps, in core cycles from the command cycle of
one command to that of the next:

=========== =================================================================
Rule        Meaning
=========== =================================================================
tRCD        ACT to READ, same bank
tRP         PREpb to ACT, same bank; PREab to ACT or REFab, any bank
tRAS        ACT to PREpb or PREab, same bank
tRTP        READ to PREpb or PREab, same bank
tCCD_S      READ to READ, different bank group
tCCD_L      READ to READ, same bank group
tRRD_S      ACT to ACT, different bank group
tRRD_L      ACT to ACT, same bank group
tFAW        at most four ACTs in any tFAW consecutive cycles
tRFC        REFab to any command
tRL + 1     Last READ to REFab, so that no read data is due once
            `dfi_ctrlupd_req` rises
refresh     REFab only with all banks precharged. Refresh falls due every
            tREFI cycles; at most four refreshes are owed at any time.
            An apply changes tREFI from the next interval
=========== =================================================================

A READ goes only to a bank whose open row is the row to be read. ACT goes
only to a precharged bank. The bus is one READ per two cycles at most, since a
BL16 burst takes two core cycles (tCCD_S is at least 2).

Initialisation and updates. After each core reset the engine raises
`dfi_init_start` and holds it for at least 8 cycles and until it then sees
`dfi_init_complete` high; it issues no command while `dfi_init_complete` is
low. In each refresh window the engine raises `dfi_ctrlupd_req` in the cycle
after REFab and lowers it when tRFC ends, with the tRFC in force when REFab
was issued; it then issues no command until `dfi_ctrlupd_ack` is low. REFab
goes out tRL + 1 or more cycles after the last READ, so the request never
overlaps read data. When the refresh waits for nothing else (no PHY update
requested or granted, no controller update open, `dfi_init_complete` high),
REFab is issued in the later of two cycles: tRP after the last PRE or PREab,
and tRL + 1 after the last READ. When the PHY raises `dfi_phyupd_req`, the
engine stops issuing commands, waits until no read data is outstanding, raises
`dfi_phyupd_ack`, holds it while the request stays high, and issues commands
again once both are low. `dfi_init_complete` and `dfi_phyupd_req` pass through
registers, so a command already picked can still reach the bus. If
`dfi_init_complete` falls or `dfi_phyupd_req` rises in cycle t, a command can
still go out in cycles t to t + 3, and none goes out from cycle t + 4 while
the input stays so. The PHY must have no update in progress when the core
reset is asserted.

AXI4-Lite
~~~~~~~~~

=================== ===== ====== ==============================================
Port                Dir   Width  Description
=================== ===== ====== ==============================================
`s_axi_aclk`        in    1      Register clock, `clk` divided by 2, rising
                                 with every other rising edge of `clk`
`s_axi_aresetn`     in    1      Register reset, low active
`s_axi_awvalid`     in    1
`s_axi_awready`     out   1
`s_axi_awaddr`      in    12     Byte address; bits [1:0] are ignored
`s_axi_wvalid`      in    1
`s_axi_wready`      out   1
`s_axi_wdata`       in    32
`s_axi_wstrb`       in    4      Byte enables
`s_axi_bvalid`      out   1
`s_axi_bready`      in    1
`s_axi_bresp`       out   2      Always OKAY (2'b00)
`s_axi_arvalid`     in    1
`s_axi_arready`     out   1
`s_axi_araddr`      in    12
`s_axi_rvalid`      out   1
`s_axi_rready`      in    1
`s_axi_rdata`       out   32
`s_axi_rresp`       out   2      Always OKAY (2'b00)
`irq`               out   1      Level interrupt: any bit set in both
                                 `ERR` and `IRQ_EN`
=================== ===== ====== ==============================================

The AXI protection signals are not implemented. A write is taken when both
its address and its data are valid, in one cycle; one write and one read can
be outstanding. A read of an unmapped address returns zero, and a write to one
is ignored; both answer OKAY. From the edge at which the reset acts, at most
three `s_axi_aclk` cycles after `s_axi_aresetn` falls, until its release has
passed the synchronizer, every ready and valid output of the port is low.

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

============== ===== ======= ================================================
Port           Dir   Width   Description
============== ===== ======= ================================================
`clk`          in    1       Core and DFI clock, 952 ps
`rst_n`        in    1       Core reset, low active, asynchronous at the pin
`scan_en`      in    1       Scan shift enable
`test_mode`    in    1       Test mode: clock gates open, held 1 in scan
`scan_in`      in    17      Chain inputs; chain 16 is the `s_axi_aclk` chain
`scan_out`     out   17      Chain outputs
============== ===== ======= ================================================

In functional use, hold `scan_en` and `test_mode` at 0.

Registers
---------

The registers are in the `s_axi_aclk` domain. Offsets are bytes. Reserved
bits read 0 and ignore writes.

========= =============== ====== =============================================
Offset    Name            Access Fields
========= =============== ====== =============================================
0x000     `ID`            RO     [31:0] 0x4E4D5001
0x004     `CTRL`          RW     [0] `APPLY`: write 1 to load the
                                 configuration into the core; reads 1 until
                                 the load is done or rejected
0x008     `STATUS`        RO     [0] `CONFIGURED`: a configuration has been
                                 applied since the last core reset;
                                 [1] `IDLE`: no bag open or in flight and
                                 every partition idle
0x00C     `PARAM`         RO     [4:0] `LANES`, the lanes per partition
0x010     `ERR`           W1C    [0] `BAG_ID`; [1] `APPLY_REJECT`;
                                 [2] reserved; [3] `DROPPED`
0x014     `IRQ_EN`        RW     Enables, bit for bit as `ERR`; [2] reserved
0x020     `ROW_LEN`       RW     [3:0] row length in bursts of 32 elements,
                                 4 to 8; default 4
0x024     `TIMING0`       RW     [5:0] tRCD, [13:8] tRP, [22:16] tRAS,
                                 [29:24] tRTP
0x028     `TIMING1`       RW     [3:0] tCCD_S, [11:8] tCCD_L, [19:16] tRRD_S,
                                 [27:24] tRRD_L
0x02C     `TIMING2`       RW     [5:0] tFAW, [13:8] tRL, [21:16] tRDEN
0x030     `TIMING3`       RW     [9:0] tRFC, [28:16] tREFI
0x040+4k  `RANKk_DROPPED` RO     [15:0] untagged read beats dropped by
                                 partition k, saturating
========= =============== ====== =============================================

Defaults after `s_axi_aresetn`, which are also the core's shadow values after
a core reset. They are safe for every DDR5-8400 part at the 952 ps clock.

========== ======= ========== ======= ========== =======
Field      Default Field      Default Field      Default
========== ======= ========== ======= ========== =======
ROW_LEN    4       tCCD_S     2       tFAW       16
tRCD       20      tCCD_L     8       tRL        63
tRP        20      tRRD_S     2       tRDEN      61
tRAS       40      tRRD_L     8       tRFC       431
tRTP       10                         tREFI      2047
========== ======= ========== ======= ========== =======

`ERR` bits are set by events and cleared by writing 1. An event in the same
cycle as the clearing write leaves the bit set. For `DROPPED`, let H be the
cycle at whose end the clearing write is taken (`s_axi_awvalid`,
`s_axi_awready`, `s_axi_wvalid` and `s_axi_wready` high at a rising edge of
`s_axi_aclk`). A dropped read beat at the DFI pins in cycle H - 4 or later
leaves the bit set, and one in cycle H - 5 or earlier is cleared.

============== ================================================================
`ERR` bit      Event
============== ================================================================
`BAG_ID`       A packet with bag ID 8 or higher while `ROW_LEN` is above 4
`APPLY_REJECT` An apply while a bag was open or in flight
`DROPPED`      Any partition dropped read data that had no tag
============== ================================================================

A write to `ROW_LEN` with a value outside 4 to 8 is ignored, and the register
keeps its value. Timing fields read back as written. The engine uses a zero
as one, and a value below 2 of tRCD, tRP, tRAS, tRTP, tCCD_S, tCCD_L, tRRD_S
or tRRD_L as 2.

Configuration and apply
~~~~~~~~~~~~~~~~~~~~~~~

`ROW_LEN` and the timing registers do not act on the engine directly. The
core runs from a shadow copy in the `clk` domain, which loads only when you
write 1 to `CTRL.APPLY`:

1. From that write, the engine takes no new packet (`idx_ready` low).
2. If no bag is open or in flight, the shadow loads all fields in one cycle,
   `STATUS.CONFIGURED` is set and `APPLY` clears.
3. Otherwise the shadow is left as it was, `ERR.APPLY_REJECT` is set and
   `APPLY` clears.

A bag is open from its first packet until its `last` packet, and in flight
until its result row has been pulled from every partition. Apply with the
engine idle (`STATUS.IDLE`), and check `ERR.APPLY_REJECT`.

Resets
------

=============== ============ ==================================================
Reset           Minimum      Effect of this reset alone
=============== ============ ==================================================
`rst_n`         16 `clk`     Clears all traffic state: staged packets, queued
                cycles       rows, partial and result sums. `idx_ready` and
                             `res_valid` go low, the DFI command bus goes to
                             deselect. The shadow returns to its defaults and
                             `STATUS.CONFIGURED` clears. Registers keep their
                             values. `RANKk_DROPPED` clears.
`s_axi_aresetn` 8            Registers return to their defaults, a pending
                `s_axi_aclk` apply is abandoned, and the AXI outputs go idle.
                cycles       The shadow and all traffic are untouched.
                             `STATUS` and `RANKk_DROPPED` keep showing the
                             core's state.
=============== ============ ==================================================

Both resets are taken through two-stage synchronizers built of plain flops in
their own clock, so both their assertion and their release act on a clock
edge, two cycles after the pin. The partitions, with their DFI ports and
the counting of dropped read beats in `RANKk_DROPPED`, follow the core reset
three cycles later. The clock must run during reset.

After a core reset ends, each partition waits for the longest of tRFC, tRAS
and tRL of the default timing, drops read data that has no tag, issues PREab
and, tRP later, REFab, and waits tRFC. The engine takes packets once a
configuration has been applied, and packets taken during the recovery wait in
staging until it is done. The DRAM is not refreshed during the reset. A core
reset of at most 10,000 `clk` cycles keeps the DRAM's contents; a longer one
needs the DRAM to be initialised again.

Partition ports
---------------

`nmp_rank` is placed four times. Every input is registered inside the
partition and every output comes from a register, so every path through a
partition port has one register at each end inside the partition.

================== ===== ====== ==============================================
Port               Dir   Width  Description
================== ===== ====== ==============================================
`clk`              in    1
`rst_n`            in    1      Synchronous core reset, low active
`ix_valid`         in    1      Packet or bag-end marker
`ix_ready`         out   1      Room for the next 8 transfers
`ix_data`          in    64     Index packet; `valid` 0 with `last` 1 is a
                                bag-end marker alone
`ps_done`          out   16     Bag b is finished in this partition
`ps_empty`         out   16     Bag b is finished and had no row here
`ps_pull_valid`    in    1      Pull request, one cycle
`ps_pull_bag`      in    4      Bag to pull
`ps_release_valid` in    1      Release request, one cycle
`ps_release_bag`   in    4      Bag to release
`ps_valid`         out   1      Partial-sum beat
`ps_ready`         in    1      Room for the next 8 beats
`ps_data`          out   256    FP32 partials, elements 8k to 8k+7 in beat k
`ps_last`          out   1      Last beat of the partial
`cfg_row_bursts`   in    4      Row length in bursts, 4 to 8
`cfg_t_rcd`        in    6
`cfg_t_rp`         in    6
`cfg_t_ras`        in    7
`cfg_t_rtp`        in    6
`cfg_t_ccd_s`      in    4
`cfg_t_ccd_l`      in    4
`cfg_t_rrd_s`      in    4
`cfg_t_rrd_l`      in    4
`cfg_t_faw`        in    6
`cfg_t_rl`         in    6
`cfg_t_rden`       in    6
`cfg_t_rfc`        in    10
`cfg_t_refi`       in    13
`st_idle`          out   1      No row queued, in the window, outstanding or
                                in the lanes
`st_dropped`       out   16     Untagged read beats dropped, saturating
`dfi_*`                         As the top's `dfik_` ports
`scan_en`          in    1
`test_mode`        in    1
`scan_in`          in    16
`scan_out`         out   16
================== ===== ====== ==============================================

Flow control on `ix_`. `ix_ready` crosses several register stages, so it
is a permission, not a handshake. The top may send in any cycle in which it
sees `ix_ready` high, and the partition takes every transfer that arrives
with `ix_valid` high. The partition lowers `ix_ready` while it has room for
fewer than 8 more transfers, which covers the round trip of up to three
pipeline registers each way.

Flow control on `ps_`. `ps_ready` is a grant of one beat. The partition sends
a beat only as the answer to a cycle in which it sees `ps_ready` high, at
most one beat for each such cycle, and always with the same delay from the
grant at its pin. The top reserves room, and a place in the result order,
for every beat that it grants.

Bag completion. A bag is finished in a partition once its bag-end marker has
left the index queue and every beat of its rows has been added into the
partial-sum memory. `ps_done[b]` then rises, with `ps_empty[b]` if the
partition received no row of bag b. The top pulls each non-empty partial once
with `ps_pull_valid`; the partition sends `4 * cfg_row_bursts` beats, the
last with `ps_last`, and clears the bag's partial-sum words as it reads them.
When the top has taken every partial of the bag, it sends `ps_release_valid`
for the bag to all four partitions, including those that were empty. This
clears `ps_done[b]` and `ps_empty[b]`. The top reuses bag ID b only after it
has seen `ps_done[b]` low from all four partitions.

The `cfg_` inputs change only while the partition is idle, on an accepted
apply, and after a core reset.

ECO revision
------------

The second stepping adds two ECOs to the base. Everything in this section
applies to the ECO revision only. The base ships without them, and there
`ERR` bit 2 and `IRQ_EN` bit 2 are reserved.

Starvation cap (ECO a)
~~~~~~~~~~~~~~~~~~~~~~

The cap works in each partition on its own. Its rules are stated as you see
them on the partition's DFI command bus, in `clk` cycles. The bound on the
oldest row's wait that follows from them is derived in the Specification
(section Starvation cap).

A row is pending from the cycle in which the engine takes its packet on the
host index stream until its last READ is on the bus. A packet dropped for
its bag ID is not a row. The oldest pending row
of a partition is the pending row of its rank that the engine took first.
Rows of one rank enter the scheduler in the order in which they arrive, so
this is also the oldest row in the scheduler's window. A row has started
once its ACT or one of its READs has been on the bus. Where two pending rows
have the same bank and row, an ACT counts for the older of the two. A READ
of a burst that two pending rows need may count for either.

Every READ is a row-hit command, since a READ only goes to a bank whose open
row it reads. The count is kept as follows:

- It is 0 after a core reset.
- Each READ of a row other than the oldest pending row adds one, up to 16.
- Each command of the oldest pending row (its PRE, its ACT or any of its
  READs, the last included) sets it to 0. The oldest pending row is taken as
  it was before that command.
- ACT and PRE of other rows, a PRE of a bank that is neither the oldest
  pending row's nor a started row's (the close of a bank that no row in the
  window wants, Specification, Scheduler), PREab, REFab and cycles without a
  command leave it unchanged. It also keeps its value while no row is
  pending.

Let the count after cycle Y be the count once the command of cycle Y has been
taken into account. When the count after cycle Y - 3 is 16, the command in
cycle Y is one of these, or there is none:

- a command of the oldest pending row,
- a READ of a row that has started,
- a PRE of a bank that is neither the oldest pending row's nor a started
  row's,
- PREab or REFab.

So after the READ that makes the count 16, in cycle P, the next two cycles
can still carry commands of other rows (a READ only in cycle P + 2), and the
hold starts in cycle P + 3. It lasts up to and including cycle Q + 2, where Q
is the cycle of the next command of the oldest pending row.

The cases that the hold does not settle in one rule:

============================================ ====================================
Case                                         Outcome
============================================ ====================================
The oldest pending row is blocked by timing  The cycles stay empty, apart from
(tRP, tRCD, tRAS, tRTP, tRRD, tFAW, tCCD)    READs of started rows and the close
                                             of an unused bank. Its command goes
                                             in the first cycle that its timing
                                             allows, unless a READ of a started
                                             row is ready in that cycle, which
                                             goes first
The oldest pending row must precharge a      The PRE waits until those rows have
bank whose open row started rows still read  read all their bursts, as in the
                                             base. They go on reading under the
                                             hold
Refresh falls due                            The refresh drain goes first, and
                                             the oldest pending row waits with
                                             every row that has not started.
                                             READs of started rows still count.
                                             A count of 16 holds after tRFC, and
                                             the oldest pending row then takes
                                             the first slot that its timing
                                             allows
The READs come from the oldest pending row   They set the count to 0, so a row
itself                                       that is being read never triggers
                                             the hold
No row is pending                            The count keeps its value. If it is
                                             16, the first row to arrive is the
                                             oldest pending row, and every later
                                             row is held until it has issued its
                                             first command
============================================ ====================================

The timing rules, the order of READs within a row and the bag and offset
separation are those of the base.

Non-finite status (ECO b)
~~~~~~~~~~~~~~~~~~~~~~~~~

`ERR` bit 2 is `NONFINITE`, and `IRQ_EN` bit 2 is its enable. The other bits
of both registers are unchanged.

========= ========= ====== ================================================
Register  Bit       Access Meaning
========= ========= ====== ================================================
`ERR`     [2]       W1C    `NONFINITE`: a result element was infinity or NaN
`IRQ_EN`  [2]       RW     Enables `NONFINITE` onto `irq`
========= ========= ====== ================================================

Set. The bit is set when the engine forms a result beat in which any of the
eight elements has the exponent field 0xFF, that is, infinity or NaN. This
covers every result row that returns such an element, including a bag whose
only non-empty partial already held one. The sum is formed at least 2 `clk`
cycles before its beat is first offered on `res_data` (`res_valid` high),
and exactly 2 cycles before when `res_ready` is high and no earlier beat is
waiting. The bit is set whether or not the host takes the beat.

Latency. Let x be the first cycle in which such a beat is offered. A read of
`ERR` whose address is taken (`s_axi_arvalid` and `s_axi_arready` high at a
rising edge of `s_axi_aclk`) at the end of cycle x or later returns
`NONFINITE` set, unless a clearing write has removed it since. When
`IRQ_EN` bit 2 is set, `irq` is high from cycle x + 4 at the latest.

Clear. The bit is cleared by a write to `ERR` with bit 2 of `s_axi_wdata` at
1 and `s_axi_wstrb[0]` at 1. A write with bit 2 at 0, or with byte lane 0 not
enabled, leaves it as it is. Let H be the cycle at whose end the write is
taken (`s_axi_awvalid`, `s_axi_awready`, `s_axi_wvalid` and `s_axi_wready`
high at a rising edge of `s_axi_aclk`). The write takes effect at the end of
cycle H + 2. The bit stays set if a sum with infinity or NaN was formed in
cycle H or later, and is cleared if every such sum was formed in cycle H - 2
or earlier. A sum formed in cycle H - 1 may leave it either way, because it
can join an earlier event that the AXI side took at the end of cycle H. With
each beat offered exactly 2 cycles after its sum, a beat first offered in
cycle H or earlier is cleared by the write, one first offered in cycle H + 2
or later leaves the bit set, and one first offered in cycle H + 1 may do
either. Writing 1 to `ERR` bit 2 while it is clear has no effect.

Interrupt. `irq` is a register on `s_axi_aclk` that is high when any `ERR`
bit is set together with its `IRQ_EN` bit. `NONFINITE` is one more source beside
`BAG_ID`, `APPLY_REJECT` and `DROPPED`, with no priority among them. `irq`
follows a change of `ERR` or `IRQ_EN` one `s_axi_aclk` cycle later, and stays
high while any enabled bit is set.

Resets:

=============== ===============================================================
Reset           Effect on `NONFINITE`
=============== ===============================================================
`s_axi_aresetn` `ERR` bit 2 and `IRQ_EN` bit 2 return to 0 and `irq` goes low.
                A sum with infinity or NaN formed while the AXI side is in
                reset is kept in the `clk` domain and sets the bit once the
                reset has ended.
`rst_n`         `ERR` and `IRQ_EN` keep their values. An event not yet taken
                by the AXI side is cleared, so a row that the core reset cuts
                off may or may not set the bit. A beat offered on `res_data`
                before `rst_n` is asserted at the pin always sets it.
=============== ===============================================================

Where requests meet
-------------------

============================================ ====================================
Case                                         Outcome
============================================ ====================================
Two rows of one bag in one or several ranks  Both are added; the order of the
                                             additions is free, and the result
                                             is within the FP32 tolerance
The same row twice in one bag                Added twice
A packet reuses a bag ID whose earlier bag   The packet waits in staging until
is closed but not yet released               the earlier bag is released; results
                                             keep the order of closing
Register write during traffic                Takes effect only at an accepted
                                             apply
Apply while a bag is open or in flight       Rejected, `ERR.APPLY_REJECT` set,
                                             shadow unchanged
Write 1 to `APPLY` while an apply is pending No further effect
AXI read and write of one register taken in  The read returns the value before
the same cycle                               the write
`ERR` event and its clearing write in one    The bit stays set
cycle
`NONFINITE` sum and its clearing write (ECO  The bit stays set if the sum was
revision)                                    formed in cycle H or later, and
                                             either outcome is allowed for
                                             cycle H - 1 (section Non-finite
                                             status)
Refresh due while rows are pending           Rows that have issued a READ or
                                             whose ACT opened their row finish;
                                             other rows wait until after REFab
PRE to a bank whose open row a started row   Never issued; the PRE waits until
still needs                                  that row has read all its bursts
Partial-sum drain against lane reads         Lane reads go first; the drain
                                             reads in free cycles, and after
                                             waiting 8 cycles takes the next one,
                                             holding the lanes for that cycle
Two beats for one partial-sum word less than The second waits until the first
six cycles apart                             has been written back
============================================ ====================================

Arithmetic
----------

Each element is scaled as an exact BF16 by BF16 product, which fits FP32, and
accumulated by FP32 additions rounded to nearest even. Subnormal inputs and
results are flushed to zero of the same sign, an overflowing product or sum
gives infinity, and any NaN, or infinities of opposite signs, give the
quiet NaN 0x7FC00000. The order of the additions follows the DRAM schedule
and is not specified.

Tolerance. For a bag of n rows and an element whose terms are
p_i = weight_i * x_i, let S be the sum of abs(p_i) and E the exact sum of
the p_i. The result r is correct when no p_i is infinite or NaN, S is below
the largest FP32 value, and::

   abs(r - E) <= (n + 3) * 2^-24 * S + (n + 3) * 2^-126

The first term covers one rounding in each of at most n + 2 additions (n - 1
within the ranks and 3 across them) and the final rounding; the second covers
flushed subnormals.
