Scheduler model checking
========================

Two Murphi models check the rank scheduler before and beside its RTL. Both use
two bank groups of two banks and two rows per bank, and the timing values are
scaled down to a few cycles, so the checks cover orderings, not figures.

``model/murphi/protocol.m`` is the command protocol. A nondeterministic
scheduler that keeps the scheduler's rules (bank belief, PRE lock, refresh
drain, post-reset sequence, PHY and controller update handshakes, tag FIFO)
talks to a DRAM through the one-cycle DFI command register, and read data
returns through a pipeline of tRL cycles to a tag FIFO. The DRAM treats every
command that its bank state or timing does not expect as an error. A core
reset clears the scheduler, its tags and the DFI register but not the DRAM or
the data in flight. The PHY raises and ends updates on its own.

``model/murphi/pick.m`` is the pick pipeline cycle by cycle, as the RTL builds
it: registered ready bits per entry and command, the pick (oldest ready READ,
then ACT, then PRE, then the close of a bank that no entry wants), the kill of
next-cycle ready bits by this cycle's command, the bank table with its
counters, bank-group and four-activate timers, the bag and offset history,
the choice of a row's first offset, and the refresh sequencer. A reference
DRAM beside it checks every command against the rules in cycles.

Both check ownership (a READ goes to a bank open to its row, ACT only to a
closed bank, a started row stays open), data (every burst of every row is read
exactly once, and read data is matched only to its own tag), order (tRCD, tRP,
tRAS, tRTP, tCCD_S/L, tRRD_S/L, four ACTs per tFAW, REFab only with every bank
closed and tRP after PREab, nothing inside tRFC, at most four refreshes owed,
and READs of one bag and offset at least three READ slots apart) and deadlock
(with work pending, a READ or REFab follows within a bound, and a refresh drain
ends within a bounded number of commands).

Results
-------

Runs on this machine with two verifier threads, from the commands under
*Running the models*.

============ ======================= ========== ========== ========
Model        Configuration           States     Time       Result
============ ======================= ========== ========== ========
pick.m       as written              3,009,032  225 s      pass
pick.m       without the close and   1,218,985  48 s       pass
             the first-offset choice
protocol.m   as written (2 rows in   5,612,158  103 s      pass
             the window)
protocol.m   3 rows in the window    >14 M      >275 s     cut
============ ======================= ========== ========== ========

Variants, each a one-line change to a constant, give the counterexamples
below. With two verifier threads the state count at the first error varies
from run to run.

=================================== ==================================== =========
Variant                             First error                          States
=================================== ==================================== =========
pick.m, ``SEP_BY_COMMANDS`` true    no READ or REFab for 16 cycles       111,045
pick.m, ``LOCK_STARTED`` false      a started row stays open (invariant) 5,878
pick.m, ``DRAIN_HOLDS_UNSTARTED``   entry ready in the PREab cycle       45,384
false
protocol.m, ``RESET_IN_UPDATE``     none                                 5,615,703
true
pick.m, close a bank that an entry  tRTP                                 3,449
wants
pick.m, close the same bank twice   PRE to a closed bank                 10,980
in a row
pick.m, first offset without the    bag and offset separation            237,656
history
=================================== ==================================== =========

The last three are edits of one line of ``pick.m`` that remove part of a rule
added with the close and the first-offset choice.

What the models found
---------------------

1. Bag and offset separation counted in READ commands deadlocks. A row of bag
   b reads offsets 0 and 1 and retires, and a second row of bag b enters. Its
   READ at offset 0 must wait for two more READs, and no other row exists to
   issue them, so nothing is ever issued. The separation is therefore counted
   in cycles: a READ of bag b and offset o is ready only when the last READ of
   the same bag and offset was issued at least 6 cycles before (three READ
   slots of two cycles, the length of the partial-sum loop). With the bus busy
   this is the same as three READ commands apart. The specification should
   state the rule in cycles.

2. A PRE must not close a row that a started entry still reads (confirms the
   PRE lock). Without it, entry A opens row 1 and reads burst 0, entry B for
   row 0 of the same bank precharges it once tRAS has passed, and A is left
   half read. Under refresh A could then never be reactivated.

3. Unstarted rows must not issue READs while refresh drains (confirms the
   decision). Without the hold, a row that hits the open row of a started one
   keeps issuing READs, and the sequencer's PREab meets an entry ready in the
   same cycle.

4. The grant of a PHY update raced a committed refresh command. After the
   post-reset wait the sequencer committed PREab for the next cycle in the same
   cycle in which the update logic saw no command and granted
   ``dfi_phyupd_ack``, so PREab reached the DRAM during the update. Fixed: the
   sequencer commits PREab or REFab only while no PHY update is requested or
   granted and no controller update is open, and the grant waits until no
   command is committed, in the command register or in the DFI register.

5. ``dfi_ctrlupd_req`` raised in the cycle after the scheduler issues REFab
   rises before REFab is on the DFI bus, because ``dfi_cmd`` adds a register.
   A PHY that acknowledges at once then updates while REFab is still to come.
   Fixed: ``sched`` raises ``dfi_ctrlupd_req`` two cycles after its REFab
   (``cmd_valid``), one cycle after REFab is on the bus, and holds it until
   tRFC has passed on the bus. ``nmp_rank`` must add equal register stages to
   both paths.

6. A core reset during a controller update let the post-reset PREab go out
   while ``dfi_ctrlupd_ack`` was still high. Fixed: the post-reset sequence,
   like every refresh command, waits for ``dfi_ctrlupd_ack`` low. The
   specification's reset rule names PHY updates only and should name this too.

7. The refresh bound needs bounded PHY updates. A PHY that keeps
   ``dfi_ctrlupd_ack`` or ``dfi_phyupd_req`` high for long holds every command,
   and more than four refreshes become owed. With tREFI at 2047 cycles, a
   refresh drain of at most about 300 cycles, tRP and tRFC, an update must end
   within about 3 x tREFI (6,000 cycles) minus 800 cycles. The specification
   should state this limit for the PHY.

8. When tRFC ends with another refresh owed, the sequencer went to normal
   operation for one cycle and an unstarted row issued an ACT before the next
   drain. Fixed: it goes straight back to the drain.

9. A core reset while a PHY update is granted issues no command into the
   update, because the scheduler reads ``dfi_phyupd_req`` again after release
   and waits for it. It does drop ``dfi_phyupd_ack`` while the request is high,
   which breaks the DFI handshake, so the specification's rule (no update in
   progress at a core reset) stays.

What had to be decided
----------------------

============================================== ===============================================
Question                                       Decision
============================================== ===============================================
PREpb while refresh drains                     Held, like ACT; it would only serve an unstarted
                                               row, and PREab closes the bank anyway
Ready bits after this cycle's command          A command makes every command to its bank
                                               unready in the next cycle, a READ every READ and
                                               an ACT every ACT. Timing values below 2 cycles
                                               for tRCD, tRP, tRAS, tRTP, tCCD_S/L and
                                               tRRD_S/L therefore act as 2
Separation of one bag and offset               6 cycles from READ to READ (item 1)
Sequencer and entries in one cycle             The drain commits PREab or REFab for the next
                                               cycle only in a cycle in which no entry is ready
                                               and no started row is left, so no entry is ready
                                               in the cycle of the refresh command
PREab with no bank open                        Skipped; REFab follows once tRP of every bank
                                               has passed
After tRFC                                     One idle cycle before the first entry command,
                                               and straight to the drain if a refresh is owed
Closing an unused bank                         A bank is precharged once no entry and no row in
                                               the intake register is on it and tRAS and tRTP
                                               allow. The bank is chosen a cycle ahead (the
                                               lowest such bank) and the PRE goes out only in a
                                               cycle with no READ, ACT or PRE ready, so no kill
                                               of ready bits is needed. Not while refresh
                                               drains
First offset of a row                          A row that has not read yet starts at offset 0,
                                               1 or 2, the first that the last two READs leave
                                               free for its bag, and reads round to the offset
                                               before it. Rows of one bag then need not wait
                                               for offset 0 in turn
Refresh interval counter                       Starts at the post-reset REFab
PHY update grant                               At least 6 cycles after commands stop, then once
                                               ``reads_outstanding`` is low, and never with a
                                               refresh command committed
End of a controller update                     Commands resume 3 cycles after
                                               ``dfi_ctrlupd_req`` falls and once
                                               ``dfi_ctrlupd_ack`` is low, to cover the ack's
                                               register delay
Window order                                   Rows enter the window in arrival order through a
                                               one-row intake register; bag-end markers pass
                                               the same register, so ``marker_seen`` never
                                               overtakes the ``row_accept`` of an earlier row
============================================== ===============================================

Starvation remains by design until the starvation-cap ECO: a row whose bank
is held open by a stream of started row hits waits until the next refresh
closes every bank, which bounds its wait at about one tREFI.

What the models leave out
-------------------------

``pick.m`` has one bag, ``tag_room`` always high, no PHY or controller
updates, and refresh falling due at any cycle with at most one owed (any
interval, so shorter than the real one). It lets the scheduler choose any
qualifying bank to close, or none, but only in cycles in which no row
arrives, to keep the run under five minutes, so a close chosen in the cycle
in which a row enters for the same bank is covered by the unit testbench
alone. ``protocol.m`` holds two rows in its
window because three ran past five minutes (over 14 million states, unfinished),
abstracts tCCD, tRRD and tFAW away (``pick.m`` has them), allows one core reset
and one PHY update per run, lets the scheduler choose any legal command, and
does not count refresh time lost during a core reset and its recovery (the
specification bounds the reset length instead). Neither model has the
starvation cap. The DRAM of ``protocol.m`` does not check a controller update
against read data in flight, so it passed while the update window could open
before the last READ's data had arrived. REFab's wait for that data
(Specification, section Refresh) is left to the testbench. ``pick.m`` has no
read latency and leaves the wait out too, so there the RTL can issue REFab
later than the model. The wait can't hold refresh off, because no READ is
issued once the drain has no started row.

Scenarios for the testbench
---------------------------

Each counterexample and fix above becomes a directed test. Default timing
unless stated. The DFI model checks every timing rule in each of them.

========================= ==================================================== =====================================================
Test                      Stimulus                                             Expected at the DFI port
========================= ==================================================== =====================================================
Separation, lone bag      One bag, two packets for the same row address,       Both rows are read. The second row's first READ
                          nothing else queued                                  comes at least 6 cycles after the first row's READ
                                                                               of offset 0, and no stall follows the first row
Separation, busy bus      Four bags, rows spread over all bank groups, each    Between two READs of one bag and burst offset at
                          bag's rows on several banks                          least 6 cycles, in every pair of the run
Half-read row             Row A to bank (0,0), then row B to another row of    No PREpb to bank (0,0) between A's ACT and A's
                          the same bank right behind it, with tRAS at 2        last READ; B's ACT follows after A's last READ,
                                                                               tRTP and tRP
Refresh under row hits    Two hot rows in different bank groups, repeated,     REFab within tREFI plus the drain of each due
                          for 20,000 cycles                                    point; after refresh falls due no READ of a row
                                                                               whose ACT or first READ came after it
PHY update at drain end   Raise ``dfi_phyupd_req`` in each cycle from 3        No command while ``dfi_phyupd_ack`` is high and
                          before to 3 after the PREab of a refresh and of      none between the ack and the request's fall;
                          the post-reset sequence                              PREab and REFab come before the ack or after the
                                                                               update, never between
Controller update timing  PHY model that raises ``dfi_ctrlupd_ack`` in the     ``dfi_ctrlupd_req`` rises in the cycle after
                          first cycle of ``dfi_ctrlupd_req``                   REFab on the bus, falls tRFC after it, and no
                                                                               command comes until ``dfi_ctrlupd_ack`` is low
Reset in ctrl update      Core reset while ``dfi_ctrlupd_ack`` is high, PHY    Post-reset PREab only after ``dfi_ctrlupd_ack``
                          keeps the ack high 200 cycles past the reset         is low, then tRP, REFab, tRFC
Refresh owed twice        Hold ``dfi_phyupd_req`` for 2.5 x tREFI in           After the update, refreshes follow back to back
                          mid-traffic, then release                            with no ACT between them; at most four owed
Reset in PHY update       Core reset while an update is granted (outside the   No command until the request falls and the engine
                          specification, as a robustness check)                has granted and released it again
Reset mid-traffic         Core reset with rows open and READs in flight, and   Post-reset PREab no earlier than the longest of
                          one right after a REFab                              tRFC, tRAS and tRL after release; untagged data
                                                                               dropped and counted; first ACT after REFab + tRFC
========================= ==================================================== =====================================================

Scheduler RTL
-------------

The RTL follows ``pick.m`` cycle for cycle. It closes the lowest bank that
qualifies, where the model lets the scheduler choose any such bank or none. ``sched`` holds these modules:

===================== =========================================================
Module                Contents
===================== =========================================================
``sched_window``      Intake register, 16 entries (fields behind one clock gate
                      each), class (hit, miss, closed), started and reading
                      flags, burst offset and first offset per entry, and the
                      age, same-bank and same-row relation of every pair of
                      entries (120 bits each)
``sched_bank_table``  Open flag, row (behind one clock gate per bank) and two
                      counters per bank: tRCD or tRP, and tRAS or tRTP; the
                      bank to close next
``sched_timers``      tCCD_S, tCCD_L and tRRD per bank group, four tFAW slots,
                      and the last two READs' bag and offset
``sched_ready``       Ready bits per entry and command, registered, with the
                      kill by this cycle's command; first offset of rows that
                      have not read
``sched_pick``        Oldest ready READ, then ACT, then PRE, then the close (the
                      place for the starvation cap)
``sched_refresh``     Reset recovery, refresh drain and sequence, owed count,
                      and the init, controller-update and PHY-update handshakes
===================== =========================================================

Notes for integration and for the testbench:

- ``sched`` has a ``test_mode`` input for its clock gates.
  ``cfg_t_rden`` enters ``sched`` unused and is used by ``dfi_cmd``.
- ``iq_take`` is a register. It is high only when the packet taken in that
  cycle can leave the intake register in the next one.
- ``row_accept`` and ``marker_seen`` pulse when a row or marker leaves the
  intake register, two cycles after it was taken at the earliest, in packet
  order. ``window_empty`` counts the intake register.
- Timing fields are registered inside ``sched``, so a change takes effect one
  cycle later.
- ``dfi_cmd`` adds one register. ``dfi_ctrlupd_req`` leaves ``sched`` aligned
  to the DFI bus, so ``nmp_rank`` must give the command path and the
  ``dfi_*`` handshake outputs equal register stages.
- A core reset clears the ``dfi_rddata_en`` delay line, so READs issued just
  before the reset get no read enable.

Checks run:

=============================================== ===================================
Check                                           Result
=============================================== ===================================
``verilator --lint-only -Wall`` on the whole    no warning from the RTL (the
partition with the kit's ICG model              remaining ones come from the kit
                                                model and the package read twice)
Yosys ``read_slang``, ``synth``                 sched 24,827 generic cells,
                                                dfi_cmd 396
Synthesis on ASAP7 SS, RVT and LVT cells,       15,607 cells, 2,640 registers,
952 ps                                          1,825 um2; pick to bank-table
                                                counters 120 ps of slack (113 ps
                                                before the close and the first
                                                offset); ready loop 225 ps; worst
                                                slack 98 ps, from the ``rst_n``
                                                port with its 150 ps input delay;
                                                layout estimate 684 ps
Unit testbench, 7 scenarios, seeds 1 to 8,      all pass
default timing and DDR5-8400 timing
Same with short timing (seeds 11 to 13), with   all pass
every timing field zero, and with bags of 16
consecutive rows at DDR5-8400 timing (seeds 1
to 4)
Same in four-state simulation, seed 1, and a    all pass, no unknown control
four-state reset check                          output after reset
=============================================== ===================================

The unit testbench (kept outside the repository) checks on the DFI bus every
timing rule of the interface, the encoding, read enable timing, that every
burst of every row is read exactly once, the refresh interval, the controller
update window, no command during an update, bag and offset separation from the
tags, and that the sequencer and an entry never issue in one cycle. Its
scenarios are random rows, a lone bag, two hot rows across several refreshes,
conflicts on one bank with 8-burst rows, PHY and controller updates under
traffic, streaming rows, and a core reset in mid-traffic.

Throughput
----------

The target is 0.5 READs a cycle (one 32-byte beat a cycle) between refreshes.
The figures below come from the ``streaming`` scenario of the unit testbench
with DDR5-8400 timing (tRCD 17, tRP 17, tRAS 34, tRTP 8, tCCD_S 2, tCCD_L 6,
tRRD_S 2, tRRD_L 6, tFAW 10, tRL 24, tRDEN 22, tRFC 310, tREFI 4,095 cycles).
The stream is rows of 4 bursts (128 elements), each to a random DRAM row,
with 29 usable tags (three of the 32 kept free), each freed tRL + 2 to
tRL + 14 cycles after its READ. READs are counted over 2,000 cycles that start
tRFC + 200 cycles after a REFab on the bus, so no refresh falls inside.
Rows rotate evenly over bank groups and banks (rotating) or take both at
random (random), and either consecutive rows take the 16 bags in turn or runs
of 16 consecutive rows share one bag, which is close to the workload's bags of
64 indices spread over four ranks. Each figure is the mean over seeds 1 to 8,
with the range where the seeds differ.

==================== ==================== ==================== ====================
Stream               First RTL            Closing unused banks Closing and first
                                                               offset
==================== ==================== ==================== ====================
Rotating             0.500                0.500                0.500
Random               0.499 (0.498 to      0.500                0.500 (0.499 to
                     0.500)                                    0.500)
Rotating, 16-row     0.500                0.500                0.500
bags
Random, 16-row bags  0.487 (0.481 to      0.489 (0.485 to      0.499 (0.498 to
                     0.490)               0.492)               0.500)
==================== ==================== ==================== ====================

At this timing tags never run short, because a tag is held about 26 to 38
cycles, about 16 tags at full rate. Two losses remained in the first RTL:

- Random banks. A row whose bank is still open to an earlier, finished row
  waits for that row's tRAS and tRTP, its PRE and tRP before its own ACT.
  The scheduler now precharges a bank as soon as no entry and no row in the
  intake register is on it, in a cycle in which no READ, ACT or PRE is ready,
  and the random stream holds 0.500 on every seed.
- Bag and offset separation. With most of the window in one bag, every row
  that has not read yet wants offset 0 of that bag, which is free only once in
  three READ slots, while the started rows are held by tCCD_L. On average 2.6%
  of the READ slots went unused, 3.8% on the worst seed. A row that has not
  read yet now starts at offset 0, 1 or 2, the first that the last two READs
  leave free, and reads round to the offset before it. The loss falls to 0.2%
  on average and 0.4% on the worst seed. The
  partial-sum word of a beat depends on its offset alone, so the order of the
  bursts within a row does not matter to the lanes.

Giving PRE priority over ACT in the cycles between READs changed no figure by
more than 0.002, so ACT stays first.

Counted from the end of tRFC instead, the rate is 0.490 in all three versions.
The first READ after a refresh waits for the controller-update guard, an ACT
and tRCD, about 20 READ slots in all. The workload run leaves 200 cycles after
every refresh out of its steady window, so this loss counts only in the
average over whole refresh intervals.

The earlier shortfall of this section was measured with the default timing
(tRL 63, tRFC 431, tREFI 2,047). There a tag is held at least 65 cycles, so
29 tags cap the rate near 0.41, and no 2,000-cycle window avoids a refresh,
so those figures (0.28 with 29 tags, 0.36 with tags unlimited) included one
refresh. The same runs give 0.28 and 0.37 before and after the two changes.
Full rate at the default timing still needs more tags or return-buffer space,
which is a decision above the scheduler.

Running the models
------------------

``make model`` writes both verifiers with rumur (Debian's ``rumur``
package), compiles them with ``-O2 -mcx16`` and runs them, outside CI. Each
verifier exits 1 on an error or a deadlock and prints the trace. The thread
count is given to rumur when it writes the verifier, since the verifier has no
thread option.
