==========================
sussex-dmc specification
==========================

Design
======

sussex-dmc is a DDR2 memory controller for an automotive domain-controller SoC,
built in IHP SG13G2 at 137 MHz. The system cache reads and writes whole 64-byte
lines through an AXI4 slave port. The controller posts writes, serves reads
first and drains the posted writes to the DRAM in batches of 8 lines. Every
32-bit word is protected by a (39,32) SEC-DED code, and the DRAM is reached
through a 40-bit DDR2 PHY at 274 MHz over a 1:2 DFI. Software programs the DRAM
timing, runs the DRAM initialization and reads the error counters through an
AXI4-Lite port on a half-rate control clock.

The block is one flat level with 11 two-port SRAM macros. The first estimate
was about 31,000 standard cells. The planned size is now the measured one, about
57,000 cells at the chosen read queue depth of 2 (56,763 from synthesis, see the
section on size). The RTL is frozen (see RTL freeze). Ports and registers are specified in
the *sussex-dmc interface* document, and what chip integration must provide is
in the *sussex-dmc integration notes*.

Memory system
-------------

Behind the PHY sit two ranks of five x8 DDR2 devices of 1 Gbit (8 banks, 14 row
bits, 10 column bits). Four devices hold data and one holds the check bits, so
the DRAM holds 1 GiB behind a 30-bit AXI address.

One core cycle of 7.299 ns is two DRAM clocks and carries four DRAM beats of 40
bits, which is 160 bits on the DFI. One AXI beat of 128 bits is four 32-bit
words, and with 7 check bits per word it is exactly those four DRAM beats. So
an AXI beat, a row of the data buffers and a DFI data cycle are the same 160
bits, and a line is four of them. A line is written or read as two BL8 bursts,
and the second burst's CAS follows the first by exactly 2 cycles (tCCD of 4
DRAM clocks), so a line's four data cycles are contiguous. Peak rate is one line
every 4 cycles, 2.19 GB/s, on both sides.

Address map
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - AXI address bits
     - field
     - DRAM use
   * - [5:0]
     - byte in line
     - always 0 for a line request
   * - [8:6]
     - bank
     - bank address
   * - [14:9]
     - line in row
     - column [9:4]
   * - [28:15]
     - row
     - row address
   * - [29]
     - rank
     - chip select

Burst h (h = 0, 1) of a line uses column {line, h, 3'b000}, and burst 0 carries
AXI beats 0 and 1. The bank bits lie below the line bits, so eight consecutive
lines go to eight banks. A sequential stream then keeps one row open in each
bank, and queue occupancy spreads evenly over the banks.

For example, AXI address 0x0000_9240 is rank 0, row 1, line 9, bank 1, and its
bursts use columns 0x090 and 0x098.

A request is a line request when its address bits [5:0] are 0, its length is 3
(4 beats), its size is 4 (16 bytes) and its burst type is INCR. Anything else is
answered with SLVERR and never reaches the DRAM.

Units and pipelines
===================

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - unit
     - module
     - holds and does
   * - AXI4 slave
     - dmc_axi_slave
     - AW and W skid buffers, the AR skid buffer and a 4-entry AR parking
       buffer, the line check, read and write slot allocation, ECC encode of W
       beats, B responses in acceptance order, the cap on critical reads
   * - read queues
     - dmc_read_queue (8)
     - RQ_DEPTH entries per bank (rank, row, column, slot, class, age, held
       flag), the last one kept for a critical read
   * - write queues
     - dmc_write_queue (8)
     - 8 entries per bank (rank, row, column, slot, age)
   * - timing unit
     - dmc_timing
     - per-bank state for 2 ranks of 8 banks (open row, tRCD, tRP, tRAS, tRC,
       tWR, tRTP), per-rank tRRD and tFAW, refresh, bus turnarounds
   * - scheduler
     - dmc_scheduler
     - picks one command a cycle from the 16 queue heads, refresh or a software
       command, and updates the timing unit in the same cycle
   * - DFI command
     - dmc_dfi_cmd
     - registered command and address on phase 0, deselect on phase 1, data
       enables at the programmed latencies
   * - write data path
     - dmc_wdata_path
     - reads a burst's rows from the write buffer and registers them onto
       dfi_wrdata
   * - ECC encode and decode
     - dmc_ecc_encode, dmc_ecc_decode
     - the code of the section on ECC
   * - return path
     - dmc_return
     - DFI read data register, decode and correction, read buffer, per-ID
       order, R sender, error counters
   * - control registers
     - dmc_csr
     - AXI4-Lite slave on clk_ctl, the core's copies of the timing registers,
       software command and load handshakes
   * - wrappers
     - dmc_sram_2p, dmc_clock_gate, dmc_reset_sync
     - the only modules that instantiate kit cells or macros

Write path
----------

AW and W are registered at the port and queued in skid buffers. Every AW takes a
write slot (64 slots, one line each) in AW order. Each W beat is encoded, four
words of 39 bits, and written as one row {slot, beat} into u_wbuf_lane0..4. The
burst ends at WLAST, and on that beat the AWID, QoS class and error flag go into
the slot's last u_wtag row. A line is complete once its fourth beat is in. It
waits in a 4-entry completion queue until its bank's write queue has room, and
then enters it while its B response joins the B queue (one entry per slot, AW
order). The B response therefore does not wait for the DRAM, but it never
overtakes the write's entry into its queue. BREADY held low stops nothing but
the B responses, so complete lines still reach the DRAM and the port takes AWs
until all 64 slots are in use. AWREADY is given only while every AW already
accepted, and one more, will find a free slot. A write that is not a
line request, has a strobe clear or has WLAST on the wrong beat is answered
SLVERR and never enters a queue.

A slot is freed when its last row has been read out of the buffer for the DFI
(at completion for an error write) and its B response has been taken, because
the B sender reads the AWID from the slot's last u_wtag row.

When the scheduler issues a write CAS, the write data path reads the burst's two
rows from the write buffer so that they are on dfi_wrdata, with dfi_wrdata_en,
wr_lat cycles after the CAS.

Read path
---------

AR is registered at the port and queued in a skid buffer. In AR order, each read
takes a read slot in the return path, where its ID, length and class are
recorded, and a read that passes the line check then enters the 4-entry parking
buffer. An error read takes a slot but never parks. The parking buffer
dispatches one read per cycle to its bank's read queue, critical reads first,
then the oldest. A normal read may not take a queue's last entry, which is kept
for a critical read whose DRAM bank (rank and bank) has no read in the queue. A
critical read of a rank that already has a read there waits for an entry below
the last, as a normal read does, so it never takes the last entry from a
critical read of the other rank to an idle bank. ARREADY is given only while every read already accepted,
and one more, will find both a read slot and a parking entry, so an accepted
read never waits for either behind a stalled R channel or full bank queues.

At most 2 critical reads may be accepted and not yet issued. ARREADY comes from
a register and cannot look at ARQOS, so it drops for every read in a cycle in
which one more handshake could break the cap.

The scheduler issues a line as two read CAS, and each one is reported to the
return path in command order. The PHY's read delay is not known to the core, so
the return path pairs incoming data cycles with issued lines in order, in a
queue of 16 lines. The second CAS of a line always follows the first by 2
cycles, so the two bursts of a line are next to each other in command order and
share one entry. A line holds its entry from the cycle after its first CAS is
picked until its fourth data cycle is in the DFI input register. The first read
CAS of a line is held while that queue, counting every line already picked, has
no free entry, so the queue never overflows and the two CAS of a line are never
split. The scheduler takes this room from a register loaded a cycle ahead, which
leaves out entries freed in the cycle of the pick. At one line every 4 cycles a
line holds its entry for the round trip plus 7 cycles, so the hold costs nothing
while the first data cycle of a burst comes at most 55 cycles after its read CAS
on the pins (rd_lat plus the PHY's delay). A longer delay lowers the read rate
but never pairs data with the wrong burst.

The R sender streams one line at a time, critical lines first and the others in
turn by slot, and starts a line as soon as its first row is in the read buffer.

A line is ready to start once its first row is in the read buffer (an error
read at once) and no earlier read of its ID is still ahead of it. Its class is
the one recorded in its slot, so a line read is critical when its ARQOS was at
least QOS.threshold at acceptance. An error read is never critical here, as
toward the cap, and goes in turn with the normal lines. When no line is being sent, the sender starts a
ready critical line if there is one, and otherwise a ready normal line. Within
each class it takes the first ready slot above the slot of the last line that it
started, of either class, and wraps round to slot 0. A line in progress is never cut short,
so a critical line that becomes ready meanwhile starts after that line's last
beat. A normal line waits for as long as critical lines are ready.

Scheduling
==========

The scheduler issues at most one command per cycle, on phase 0, picked from the
heads of the 8 read queues and 8 write queues, refresh and the software command
port. A pick both chooses the command and updates the bank and rank counters in
the same cycle, so every pick sees the one before it. The heads are registered a
cycle ahead, and the pick checks each head's row against the bank's current
open row. The timing unit presents registered ready flags for each bank and
rank, so the pick only selects.

Each cycle the sources are taken in this order: the second CAS of the line in
progress, the software command (only while enable is 0), the PRECHARGE ALL or
REFRESH of a rank that needs refresh, then the queue heads. The command reaches
dfi_*_p0 4 cycles after its pick (scheduler register, two pipeline stages,
output register). All commands are delayed alike, so the DRAM timing is the
same at the pins, and the delay lets the write buffer be read in time for a
write latency of 1.

Queue heads
-----------

Each read queue presents, in this order: an entry passed over 16 times, a
critical entry whose DRAM bank can take that entry's next command, its oldest
critical entry, its oldest row hit, its oldest entry. Both ranks share a bank's
queue, and the requests of one rank must not hold up a critical read of the
other. A normal entry passed over 16 times therefore waits while a critical
read of its bank is late (section Critical read bound) and a critical entry of
the other rank is queued, for up to 8 more reads that pass it. After 24 it goes
first whatever waits, so a stream of late critical reads cannot hold it back for
good. A critical entry goes ahead for its bank's readiness
only as the oldest critical entry of its rank, and the oldest of those goes
first. Whether the bank can take the command (PRE, ACT or CAS) is judged by the
bank's own counters, the rank's wait after a refresh or mode register set and a
refresh that the rank needs, and not by bus turnarounds. Two critical entries of
one rank keep their age order because they share the DRAM bank. The younger
one's PRE would close the row that the older one waits on for its CAS, and with
t_ras below t_rcd the two would open it in turn for good. While a critical read
waits for its own bank, the queue may present a critical read of the other rank,
and a write of the first read's bank may then close its row. Such a read goes
first once 16 younger reads have passed it over. A read held by a write (see
the section on ordering) is not presented until its writes are issued.

Each write queue presents, in this order: a write that holds a critical read, a
write that holds a normal read, an entry passed over 16 times, its oldest row
hit, its oldest entry. A write waits for every older write to its line, so
writes to one line keep their order.

Read-first policy
-----------------

Reads go first, critical before normal, row hits before misses, then by age. A
read is critical when its ARQOS is at least QOS.threshold. Each head gets a
class, and the pick takes the highest class among the heads whose next command
(PRE, ACT or CAS) is allowed in that cycle:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - class
     - heads
     - when
   * - 7
     - writes that hold a critical read
     - always
   * - 6
     - critical reads, and a normal read at the head of a bank queue with a
       critical read queued behind it, while a critical read of that bank is
       late (has waited 20 cycles)
     - outside a batch, and during a batch only the read at the head of a bank
       queue with a late critical read
   * - 5
     - writes that hold only normal reads
     - always
   * - 4
     - writes of the batch in progress
     - during a batch
   * - 3
     - normal reads
     - outside a batch
   * - 2
     - ACT for a read whose bank is closed
     - during a batch
   * - 1
     - PRE and ACT for the rows of queued writes in banks with no read
     - outside a batch

Within a class, a CAS goes before a PRE or ACT, then a command to the rank of the
last CAS, then the banks in turn after the last one served. A head that is not
ready does not block a ready one of a lower class, with one exception for bus
turnarounds. A row-hit head of class 5 or higher stops the CAS commands of lower
classes that go the other way (reads against writes) or to the other rank.
Otherwise a stream of lower-class CAS commands could keep its turnaround or rank
switch from ever ending. When the read and write heads of one bank want different
rows, only the higher class may open or close the row. While a critical read of a
bank is late, the read at the head of its bank queue, if it is critical or has a
critical read queued behind it, is a late head. While its row is open it stops
every write CAS, those of class 7 included, and the read CAS of heads of the other
rank that are not late, and no head that is not late stops its CAS. Without the
read rule, each read of the other rank would start its rank switch again. The
pass-over count belongs to a queue's position, so a critical read can take over
the count of the normal read that headed its queue before it, and without the
exemption it would stop the late read in turn until it was late too. While its row is
closed it stops nothing, so its own PRE and ACT leave the writes their command
cycles even where late reads follow each other for as long as a stream lasts. The
one exception is a late head with a critical read of the other rank behind it in
its queue whose row is open. That read waits for the head's PRE and ACT, so the
head stops the writes then too, as long as no write of its own DRAM bank outranks
it for the row. Such a write must go first, and stopping it would hold both for
good. A normal head with no critical read
queued behind it, for example while writes hold the late read, stops nothing,
because those writes must go first. The second CAS of a
line takes the cycle 2 after the first ahead of everything, and no other CAS goes
in between. From the cycle after the first CAS to the cycle after the second, the
line's bank takes no PRE either, even where its read-to-precharge time would allow
one. The ACT and PRE of a row miss use the free command cycles between CAS
commands.

The rank preference alone would let a stream of row hits to one rank hold off a
normal read to the other rank for hundreds of cycles, so every queue head also
counts the first CAS commands of other heads of its own or a lower class that
are picked while it waits. Once it has been passed over 16 times it goes first
within its class (a CAS still before a PRE or ACT), and while its row is open it
stops the CAS commands of the heads of its own and lower classes that go the
other way or to the other rank. A normal read at the head of its queue with its
row open therefore waits for at most 16 lines of its own class that pass it
over and the line in progress, 17 lines of 4 cycles, and one rank switch or
turnaround, beyond the commands of higher classes, a refresh of its rank and its
own bank timing. Critical reads that join its bank queue go ahead of it until
16 of them have passed it over, and up to 8 more late ones of the other rank
after that. With the 6 cycles from the AR handshake to the queue head and
the 4 cycles from the pick to the pins, that is 81 cycles at the reset value of
t_rank (3). The bound holds while the PHY's delay lets the full read rate
through (section Read path), for a read that finds no other read in its bank
queue, which both ranks share. Each read ahead of it there adds its own wait.
The ``+test=queues`` run checks this bound against a stream of row hits to the
other rank in the seven other banks, and its longest wait was 79 cycles. Before
the rule, a probe of the same case outside the bench measured 584 to 700 cycles.

Write batches
-------------

Writes are drained in batches of 8 lines. A batch starts in each of these cases:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - trigger
     - batch
   * - 48 lines queued in the write queues
     - 8 lines from any bank. Batches go on, one after the other, until 16
       lines or fewer remain
   * - a bank's write queue (8 entries) is full and a completed write waits to
       enter it
     - up to 8 lines of that bank
   * - no read in the queues, the parking buffer or the AR path for 16 cycles
       while writes are queued. The AR path counts from the AR input register
       on, and a read waiting at the port before its handshake does not count
     - one batch of up to 8 lines from any bank

A batch ends after its 8th write line or when no write of its kind is left.
Every write line issued during the batch counts toward the 8, including writes
that hold a read. A batch may start while critical reads wait. When a batch
ends, the critical reads that are accepted and not yet issued at that point are
issued before the next batch starts, and so is the oldest read of each bank that
has a read in the parking buffer. The first rule keeps a critical read behind at
most one batch, and the second keeps the AR port moving during a long drain.
Reads that arrive after the end of a batch do not hold the next one back, so
the batches of the 48-line and full-bank triggers go on under a steady stream
of critical reads. A late read stops the writes only while its row is open
(section Read-first policy), so a stream that keeps its bank late still leaves
the writes the command cycles of its precharges and activates. Two critical
reads at a time to one bank that alternate rows at t_rcd, t_rp and t_ras 8 keep
one of them late throughout, and the writes still drain at 96 to 192 lines in
5,000 cycles beside about 236 reads (``critical_stream_writes`` in the bench).

The rows that the next batch needs are opened outside the batch, in command
cycles that the reads leave free (class 1), so a batch mostly finds its rows
open. During a batch, row hits go first and the batch stays in the rank of the
last CAS while it has row hits there, so its write CAS commands mostly go out
every 2 cycles. A batch line whose row is closed gets its PRE and ACT inside
the batch, which lengthens it, and the late rule of the section on the
critical read bound covers that case too. The reads' closed banks are opened
meanwhile (class 2).

Refresh
-------

Each rank is refreshed once every t_refi cycles. The interval restarts whenever
the core is enabled, so a newly loaded t_refi takes effect at once. Rank 0 falls
due a whole interval after the enable. Rank 1 falls due floor(t_refi/2) cycles
before rank 0, that is half an interval rounded up after the enable. A
refresh that falls due goes ahead of the reads and writes of its rank, but is
postponed while a critical read is accepted and not yet issued or a batch runs,
its REFRESH also after its PRECHARGE ALL, unless the rank owes 8.
A read that is only offered at the AR port, with ARREADY low, is not accepted and
postpones nothing.
At most 8 may be owed per rank, and a rank that owes 8 is refreshed before
anything else but the second CAS of a line. Before a REFRESH every bank of the
rank is precharged, and the rank then takes no command for t_rfc cycles. Every
REFRESH, software ones included, pays off one owed refresh. No refresh falls due
while enable is 0.

PHY update
----------

When dfi_phyupd_req rises, the scheduler stops issuing commands and waits until
no command is in the pipeline to the pins, no line is half issued, no write
data or read burst is outstanding and ODT is low. It then asserts
dfi_phyupd_ack and holds it until the request falls. No command issues while
dfi_phyupd_ack is high. Read bursts are counted as two data cycles each,
against the cycles with every dfi_rddata_valid bit high.

Software commands
-----------------

While CTRL.enable is 0, software can issue one DRAM command at a time through
the COMMAND register. The scheduler issues no command from the queues and no
automatic refresh while enable is 0, and issues the software command as soon
as the core's timing allows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - waits for
   * - PRECHARGE ALL
     - tRAS, tWR and tRTP of every bank of the selected ranks, and the rank's
       own timers
   * - REFRESH, MODE REGISTER SET
     - every bank of the selected ranks closed with tRP and tRC met, and tRFC
       and tMRD (2 cycles) of earlier commands over
   * - CKE HIGH, CKE LOW
     - nothing. They change dfi_cke at once
   * - NOP
     - nothing. It completes at once and puts nothing on the bus

The core takes the command at the first clk edge after the request toggle and
copies it then, so COMMAND_ADDR may be written again while the command waits
for its timing. The core knows only the banks that it opened itself since its
last reset, so after a core reset it takes every bank as closed.

DRAM timing
-----------

The timing unit counts every rule in core cycles of two DRAM clocks. The reset
values of the TIMING registers suit the DRAM of this design at 274 MHz (tCK
3.65 ns) with CAS latency 5, write latency 4 and burst length 8, and each is the
DRAM figure rounded up to whole DRAM clocks and then to whole core cycles,
except t_refi, which is rounded down.

.. list-table::
   :header-rows: 1
   :widths: 14 50 18 18

   * - field
     - DRAM rule
     - DRAM clocks
     - core cycles
   * - t_rcd, t_rp
     - 15 ns
     - 5
     - 3
   * - t_ras
     - 45 ns
     - 13
     - 7
   * - t_rc
     - 60 ns
     - 17
     - 9
   * - t_wr
     - WL + BL/2 + tWR (15 ns) = 4 + 4 + 5
     - 13
     - 7
   * - t_rtp
     - BL/2 - 2 + tRTP (7.5 ns) = 4 - 2 + 3
     - 5
     - 3
   * - t_rrd
     - 7.5 ns
     - 3
     - 2
   * - t_faw
     - 37.5 ns
     - 11
     - 6
   * - t_wtr
     - WL + BL/2 + tWTR (7.5 ns) = 4 + 4 + 3
     - 11
     - 6
   * - t_rtw
     - RL + BL/2 + 2 - WL = 5 + 4 + 2 - 4
     - 7
     - 4
   * - t_rank
     - BL/2 + 2
     - 6
     - 3
   * - t_rfc
     - 127.5 ns
     - 35
     - 18
   * - t_refi
     - 7.8 us
     -
     - 1068

Ordering
========

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - read after write, same line
     - The read returns the data of every write whose B handshake completed
       before the read's AR handshake, or of a later write.
   * - read and write to one line with overlapping handshakes
     - Order is free. The read returns either the old or the new line, never a
       mix within the line.
   * - write after write, same line
     - Issued to the DRAM in AW order, so the DRAM holds the last accepted
       line.
   * - two reads of one ID
     - R data returns in AR order. An error response takes a slot and keeps
       its place in that order.
   * - reads of different IDs
     - Order is free.
   * - B responses
     - In AW acceptance order, once the line is complete and has entered its
       bank write queue, without waiting for the DRAM (posted).

Read after write is resolved when a read is dispatched to its bank queue. The
read compares its line with that bank's queued writes. On a match it is held on
those writes, and they are issued next, oldest first, ahead of any batch (class
7 or 5). The held read is presented once the last of them has issued. Writes
to the line that arrive after the dispatch do not extend the hold, so a stream
of writes cannot starve the read. A write that issues in the cycle of the
dispatch is not matched, since its data is already on its way to the DRAM
ahead of the read. A complete write enters its bank queue before its B
response is queued, so the comparison sees every write whose B handshake came
before the read's AR handshake. A B handshake in the same cycle as the AR
handshake counts as overlapping.

Per-ID order uses a waiting flag per read slot. When a read is accepted it looks
over the 64 slots for the tail of its ID, the youngest read of that ID whose
slot number has not yet been broadcast. If there is one, it records that slot
and sets its own flag, and it becomes the tail itself. When the sender puts a
slot's last beat into the R pipeline, which keeps order, the slot number is
broadcast and clears the flag of the slot that waits on it. The slot itself is
freed at the R handshake of that beat. The recorded number is never compared
again after the flag clears, so a freed and reused slot cannot be mistaken for
the predecessor. A slot whose last beat enters the pipeline in the same cycle as
a new read of its ID is allocated is not recorded, and the new read does not
wait. A line may go out on R once its first row is in the read buffer and its
flag is clear.

Ordering models
===============

The ordering rules above were model-checked in two Murphi models, run by ``make
model`` outside CI. The messages model takes one AXI or DRAM message per step,
and a message that a state does not expect is an error. The pipeline model
takes one core cycle per step, with the slot tables, the B order queue, the
completion queue, the bank queues, the parking buffer and the pipeline
registers of the read path. Both check ownership (a slot has one owner and a
free slot is in no queue), data (every R line is at least as new as the last
write whose B handshake came before its AR handshake, and never mixes two
writes), order (R in AR order per ID, B in AW order) and deadlock.

.. list-table::
   :header-rows: 1
   :widths: 22 44 14 10 10

   * - model
     - size
     - states
     - time
     - result
   * - messages
     - 2 IDs, 2 lines, 2 write and 2 read slots, 3 writes, 3 reads
     - 7,027,438
     - 65 s
     - no error
   * - pipeline
     - 2 IDs, 2 lines, 2 write and 2 read slots, read queue of 2, 2 writes,
       3 reads
     - 2,182,275
     - 152 s
     - no error
   * - pipeline
     - 1 ID, 2 lines, 2 write and 2 read slots, read queue of 2, 3 writes,
       3 reads
     - 678,712
     - 33 s
     - no error

The whole target took 7 min 18 s on 2 threads, and no single run took more
than 152 s. The models carry eleven seeded faults, off by default, and ``make
model`` requires a counterexample for each, two of them also with the table
invariants off so that the error shows at the B or R port. Among them are the
DR2 and DR8 faults of the design review, a B response queued before its write
enters its bank queue, a CAS between the two CAS of a line, held writes that
wait for a batch and an R sender that ignores the ID order. A few checks were
not seen to fail: a wrong BID (the DR2 fault trips the B sender's own check
first), an unexpected R or B, and the message checks on W and read data.

The models have one bank, a 1-entry bank write queue and batch thresholds
scaled to 2 lines to start, 0 to stop and 1 line per batch. The bank read queue
has 2 entries in the pipeline model, so that reads can return out of AR order,
and 1 in the messages model, whose parking buffer also has 1 entry. A line is
one W and one R transfer. The models leave out QoS classes and the cap on
critical reads, the row-hit, age and passed-over choices (the scheduler may pick
any command), DRAM timing, refresh and PHY updates, streaming a line from its
first row, a full parking buffer, resets and the registers. The pipeline model
offers at most one AR or AW per cycle and takes W only after its AW, and its
error requests are in the messages model only. With 2 IDs and 3 writes the
pipeline model ran past five minutes, so it runs in the two smaller forms
above.

The models settled these rules, which the sections above state: the B response
is queued only once the write has entered its bank queue, held writes never
wait for a batch, a held read is released by the last write to its line
that was queued at its dispatch, the dispatch compare misses a write that
issues in the same cycle, the tail of an ID excludes a slot whose number has
been broadcast, the ID compare misses a slot broadcast in the same cycle, and
the recorded predecessor is read only while the waiting flag is set. Each
counterexample is a directed case of the testbench's ordering run.

Critical read bound
===================

No critical read waits more than 40 cycles from its AR handshake to its first
CAS on the DFI, beyond the time its own bank needs (precharge, activate and the
bank's own timing counters) and beyond a refresh of its rank that could not be
postponed any more. The bound is stated for a read whose DRAM bank (rank and
bank) has no other request waiting from its AR handshake to its first CAS.
Requests of the other rank in the same bank queue do not count. Such a read
always finds an entry of its bank queue, because the last entry is kept for a
critical read whose DRAM bank has no read in the queue (section Read path). In a
busy bank, the requests of that bank that go first add their own time: an entry
passed over 16 times, writes to the read's own line, and, where only the queue's
last entry is free, the reads of its DRAM bank in the queue. The read then waits
in the parking buffer until one of them goes, behind a batch in progress too. A request to its bank that arrives
while it waits adds its own time and the bank's, for example a batch write to
another row that closes the read's row.
The bound is derived for the reset values of the TIMING registers.
Larger programmed values lengthen the wait by the difference (t_wtr behind a
batch, t_rp, t_rfc and t_rcd behind a refresh, t_rank once for each rank
switch). Critical reads of the other rank that keep arriving in other banks
would each start the read's rank switch again, because within class 6 the pick
prefers the rank of the last CAS. A late read with its row open therefore stops
the read CAS of the other rank's heads that are not late, and at t_rank 6 and 9
its first CAS comes 30 and 33 cycles after its handshake behind such a stream
(``critical_rank_switch``).

Four parts of the design lie between the handshake and the pins. A read counts
as accepted from the AR input register, the cycle after its handshake. It
reaches its queue head about 6 cycles after the handshake (input register, skid
buffer and slot, parking buffer, dispatch register, queue, head register). The
scheduler picks it, and the command is on dfi_*_p0 4 cycles after the pick
(scheduler register, two pipeline stages, output register).

Waiting for a whole batch does not fit. A batch of 8 lines is 16 write CAS
commands 2 cycles apart, so its last CAS comes 30 cycles after its first, and a
read CAS in the same rank may follow t_wtr (6 cycles) later. A batch may start
while the read waits, so a read that waited for the whole batch would reach the
pins more than 40 cycles after its handshake.

These rules therefore bound the wait:

* At most 2 critical reads are accepted and not yet issued.
* Outside a batch, critical reads go before everything but writes that hold a
  critical read, and a critical read at a queue head with its row open stops every
  lower-class write CAS so that its write-to-read turnaround can end.
* Each critical read counts its wait from the AR input register, whatever the
  scheduler does. Once it has waited 20 cycles it is late, and until its first CAS
  the read at the head of its bank's queue takes class 6 during a batch too, if it
  is critical or has a critical read queued behind it. While its row is open it
  then stops every write CAS, those of the batch and those of writes that hold
  another critical read (class 7) alike, and the read CAS of heads of the other
  rank that are not late. While its row is closed it stops the writes only if a
  critical read of the other rank behind it in its queue has its row open and no
  write of its own DRAM bank outranks it for the row. The batch goes on once no
  critical read is late, and still takes 8 lines in all. A read that is not late
  waits, so each critical read pauses a batch at most once.
* A bank queue presents the critical read of one rank whose DRAM bank can take its
  next command ahead of an older critical read of the other rank whose bank
  cannot. While a critical read of the bank is late, it presents no normal read of
  the other rank that fewer than 24 reads have passed over. A normal read at the
  head then takes class 6 and goes at once. So a request of the other rank in the
  same bank queue never holds a late critical read to an open row back beyond what
  the table below allows.

The worst case is a critical read A and the other critical read B that the cap
allows, with B's handshake up to 7 cycles after A's. Cycle n below is the cycle
that follows the n-th clock edge after A's handshake, and commands are given in
the cycle of their pick.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - event
   * - 0
     - A in the AR input register, counted, and waiting from now on. Write CAS
       of a batch or of writes that hold B may go from any cycle before or
       after.
   * - 19
     - latest first CAS of a write line, since A is late at 20
   * - 21
     - its second CAS
   * - 27
     - first read CAS, t_wtr after the last write CAS. B, late by then, may take
       it ahead of A by the order within the class, with its second CAS at 29.
   * - 31
     - A's first CAS
   * - 35
     - A's first CAS on the DFI pins, sampled at the edge that ends the cycle

A's command is sampled 36 clock edges after A's handshake, which leaves 4 cycles
to spare. When B is older than A, it is late by cycle 19, the writes stop a cycle
earlier and A's first CAS goes at 30 at the latest. This holds whatever B needs,
also where B shares A's bank queue in the other rank. While B's own bank cannot
take B's next command (write recovery after the batch's writes to it, its
precharge and activate, or a refresh of its rank that could not be postponed any
more), the queue presents A, and A as a late head stops the writes. While the
queue presents B for its own PRE or ACT, B stops the writes because A's row is
open. Each PRE or
ACT that B's bank takes puts B at the head for the cycle of its pick and the next,
so A's CAS waits 2 cycles at most for it, and that is no more than B's two CAS
take in the table above. When A's own row is closed or open to another row, A
takes its PRE and ACT as class 6 once it is late, and the writes go on until its
row is open. During a batch that is cycle 26 at the latest (PRE at 20, ACT at 23,
t_rcd), the last write line's second CAS comes at 27 and A's first CAS at 33, 38
clock edges after the handshake and 32 beyond the 6 cycles of its own PRE and ACT.
Outside a batch A is class 6 from the start and opens its row before it is late. A normal read of the other rank in A's bank queue, for
example one that 16 row hits have passed over, may head the queue until A is late.
The queue then presents A in the next cycle, so the writes stop a cycle later than
in the table, and A's first CAS goes at 32 at the latest, 37 clock edges after its
handshake. Until A is late, the writes go on anyway. A normal read that 24 reads
have passed over stays at the head, takes class 6 and stops the writes from cycle
20, and takes the place of B in the table. When A is older and its bank is ready,
the queue presents A and B never goes first. B may instead be held by writes to
its own line. These go ahead of A until A is late and then stop as above, so they
add nothing to A's bound however many there are. While they wait, B is not at a
queue head and takes no CAS before A, and a PRE or ACT of theirs can take at most
one of the cycles from 27 on. A read to the other rank follows a write after
t_rank (3 cycles) instead of t_wtr, which is shorter. A third critical AR waits at
the AR port, and its wait starts only with its handshake. Writes that hold only
normal reads rank below critical reads, so they never add to the bound. A critical
read that matches queued writes to its own line waits for them too. They go at
once, as the highest class, 4 cycles a line, and the other critical read can break
into them once when it becomes late, which adds its two CAS and both turnarounds,
about 10 cycles. Where the other read is in the same DRAM bank and needs another
row, it cannot break in, because the writes outrank it for the row. It then waits
for them, and they are requests of its own bank, outside its bound. The hold of a
read CAS on the return path's queue of issued lines (section Read path) never acts
while the PHY's delay lets the full read rate through. Beyond that the hold adds
its own wait, and the bound is not given.

A due refresh is postponed while a critical read is counted, its REFRESH also
after its PRECHARGE ALL, unless the rank owes 8. A REFRESH that was picked before
the read was counted goes on, and the read waits for it. Such a command can reach
the pins up to 4 cycles after the handshake. With the REFRESH picked in the cycle
that ends with the handshake, the rank is free t_rfc (18) after it, the read's
ACT goes then and its CAS t_rcd (3) later, at cycle 20. On the pins that is 25
cycles after the handshake, within the bound.

The testbench measures the bound on every critical read whose row is open and
whose DRAM bank (rank and bank) has no other request waiting at its AR
handshake, less the time its bank alone would need from the handshake and less
the amount by which the programmed t_wtr, and behind a refresh of its rank t_rp,
t_rfc and t_rcd, exceed their reset values. It counts from the clock edge that
completes the AR handshake to the clock edge at which the read command is
sampled on dfi_*_p0. Reads of a rank that was refreshed with 7 or more
refreshes owed are left out. The workload run prints the largest wait as
``FIGURE critical_wait_max`` and fails above 40. Its latest figure is in the
*sussex-dmc design review*, section Status of the covering runs.

Sustained rate
==============

The sustained workload has two reads per write, mostly to open rows. One batch
of 8 writes goes with 16 reads, which is 24 lines or 96 cycles of data. Each
batch costs one read-to-write turnaround (t_rtw, 4 cycles) and one
write-to-read turnaround (t_wtr, 6 cycles), so the bus is busy 96 of every 106
cycles, about 90.5%. Refresh takes t_rfc plus a precharge, about 21 of every
1068 cycles per rank, which leaves about 88%. Row misses cost nothing while
their ACT and PRE fit into the free command cycles. Each critical read that
stops a batch costs one more pair of turnarounds. The target is 80% of one
line per 4 cycles, measured by the workload run as ``FIGURE sustained_pct``
over a steady window.

Return path
===========

Read data is registered at the DFI input, and that register is cycle 0. The
first R beat of a line is on the R channel at cycle 6 at the latest when nothing
of its ID is ahead, no other line is being sent and RREADY is high.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - stage
   * - 0
     - DFI input register holds the data cycle (all ten dfi_rddata_valid bits
       high)
   * - 1
     - syndromes and overall parity of the four words registered
   * - 2
     - corrected 128 bits with their error flags registered
   * - 3
     - row {slot, beat} written into u_rbuf_word0..3 and u_rtag through port A
   * - 4
     - the same row read through port B, as soon as the sender picks the line
   * - 5
     - B_DOUT captured in the register at the macro
   * - 6
     - beat in the R output register, RVALID high

The SRAM's clock-to-output of up to 5.6 ns leaves room for nothing but a
register at B_DOUT, and the R outputs come from a register because of the 3.3 ns
port budget. No stage may be added, because the 6 cycles have no spare. A line
may start on R before its last row is written, one row behind the writes.

ECC
===

Each 32-bit word is coded as an extended Hamming (39,32) code. Positions 1 to 38
of the codeword hold a Hamming code. Check bit j (j = 0 to 5) sits at position
2^j. Data bit i (i = 0 to 31) sits at the i-th position, in increasing order,
that is not a power of two, so data bit 0 is at position 3, bit 1 at 5, bit 2 at
6, bit 3 at 7, bit 4 at 9 and bit 31 at 38. Check bit j is the XOR of the data
bits whose position has bit j set. Check bit 6 is the XOR of all 32 data bits
and check bits 0 to 5. The stored check byte is {1'b0, c6, c5, c4, c3, c2, c1,
c0}.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - check bit
     - data mask
     - data bits
   * - c0
     - 0x56AA_AD5B
     - 0 1 3 4 6 8 10 11 13 15 17 19 21 23 25 26 28 30
   * - c1
     - 0x9B33_366D
     - 0 2 3 5 6 9 10 12 13 16 17 20 21 24 25 27 28 31
   * - c2
     - 0xE3C3_C78E
     - 1 2 3 7 8 9 10 14 15 16 17 22 23 24 25 29 30 31
   * - c3
     - 0x03FC_07F0
     - 4 5 6 7 8 9 10 18 19 20 21 22 23 24 25
   * - c4
     - 0x03FF_F800
     - 11 to 25
   * - c5
     - 0xFC00_0000
     - 26 to 31
   * - c6
     - all
     - all data bits and c0 to c5

Decoding recomputes c0 to c5 from the data read and XORs them with the stored
ones into the syndrome s. The overall parity p is the XOR of all 39 bits read.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - p
     - s
     - result
   * - 0
     - 0
     - no error
   * - 1
     - 0
     - c6 in error, data unchanged, counted as corrected
   * - 1
     - a power of two
     - that check bit in error, data unchanged, counted as corrected
   * - 1
     - a data position (3 to 38)
     - that data bit flipped back, counted as corrected
   * - 1
     - 39 to 63
     - uncorrectable
   * - 0
     - not 0
     - double error, uncorrectable

Examples of stored check bytes: data 0x0000_0001 gives 0x43, 0x1234_5678 gives
0x6D and 0xDEAD_BEEF gives 0x63. With bit 5 of 0x1234_5678 flipped, s is 10
(position of data bit 5) and p is 1.

Bit 7 of the stored check byte is written as 0 and ignored on reading. Errors
are counted per 32-bit word, so a data cycle can add up to 4 to a counter. A
beat whose words are all correct or corrected is returned with RRESP OKAY and
the corrected data. A beat with an uncorrectable word is returned with RRESP
SLVERR, its uncorrectable words as read and its other words corrected. Both
kinds are counted in saturating 16-bit counters, and ECC_ADDRESS keeps the line
address of an error as the *sussex-dmc interface* gives in section ECC error
address. Counters and address live in the clk domain and are read as held
values. A clear from software wins over errors in the same clk cycle, which are
lost.

Memories
========

All 11 memories are RM_IHPSG13_2P macros behind dmc_sram_2p, with port A for
writes and port B for reads. BIST inputs are tied inactive, A_DLY and B_DLY are
tied to 1 and the bit masks are all ones. Every B_DOUT goes straight into a
register with no logic between. Each memory has 256 rows, and a row is {slot,
beat}, so 64 slots of 4 beats.

.. list-table::
   :header-rows: 1
   :widths: 22 14 34 15 15

   * - instance
     - macro
     - holds
     - port A
     - port B
   * - u_wbuf_lane0..3
     - 256x32
     - data byte lane k of the 4 DRAM beats of one AXI beat
     - AXI slave
     - write data path
   * - u_wbuf_lane4
     - 256x32
     - 7 check bits and a zero bit for each of the 4 DRAM beats
     - AXI slave
     - write data path
   * - u_wtag
     - 256x16
     - AWID, QoS class, beat, error and last flags
     - AXI slave
     - B sender
   * - u_rbuf_word0..3
     - 256x32
     - corrected word j of the R beat
     - return path
     - R sender
   * - u_rtag
     - 256x16
     - RID, beat, last flag, response
     - return path
     - R sender

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 15 45 20 20

   * - clock
     - source
     - functional and capture
     - shift
   * - clk
     - clk port
     - 7.299 ns (137 MHz)
     - 40 ns
   * - clk_ctl
     - clk_ctl port, a divide-by-2 of clk made outside the block, rising edges
       aligned with every second clk rising edge
     - 14.598 ns
     - 40 ns

The two clocks are synchronous, so the paths between them are timed and there
are no synchronizers on them. The constraints define clk_ctl as a clock
generated from clk on its own port. Single-cycle events never cross between the
clocks as pulses. The timing registers reach the core through a load handshake,
software commands and ECC clears through toggles with acknowledges, and
CTRL.enable and CTRL.init_start as levels. The counters and the error address
stay in the clk domain and are read as held values.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - mode
     - scan_en
     - test_mode
     - clocks
   * - func
     - 0
     - 0
     - functional
   * - shift
     - 1
     - 1
     - 25 MHz on both clock ports
   * - capture
     - 0
     - 1
     - functional (at speed)

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 14 30 40

   * - reset
     - domain
     - scheme
     - minimum length
   * - rst_n
     - clk
     - active low, asserted asynchronously, released through dmc_reset_sync
     - see Minimum lengths
   * - rst_ctl_n
     - clk_ctl
     - the same, in its own domain
     - 4 clk_ctl cycles (8 clk cycles)

dmc_reset_sync has two flops, so a domain leaves reset on the second rising edge
of its clock after the port is released. While test_mode is 1 the synchronized
reset follows the port, so scan controls the resets. The two resets may be
asserted together or apart, in any order, and each may be asserted alone in
mid-traffic. No port accepts a transfer while the logic behind it is in reset.

Core reset alone
----------------

rst_n alone clears the whole clk domain: queues, slots, timing state, the
buffers' bookkeeping and the core's copies of the timing registers. Queued
requests and their responses are lost. dfi_cke goes low for both ranks, and the
timing unit takes every bank as closed afterwards, but the DRAM is not reset
and its rows may still be open. The AXI4 ports give no ready while in reset,
and after it they stay closed until software has loaded the timing copies, run
the DRAM commands again from CKE HIGH and PRECHARGE ALL, and set enable.

The control side sees the core reset through a synchronizer into clk_ctl and a
register behind it. It clears CTRL.enable and CTRL.init_start and drops a
pending command or load. STATUS.core_reset_seen is set, and it is kept in the
clk domain, so it also records a core reset that a control reset overlapped and
reads 1 after power-on. The crossing stays unlinked while the core is in reset,
and load_busy and command_busy read 1 until the core has aligned its side of
every handshake to the control side, so nothing is replayed.

The core reset clears the core's side of the crossing at any instant, also
inside the setup window of a clk_ctl edge. The AXI4-Lite write channel
therefore decides only on clk_ctl copies of that state: the register behind the
synchronizer, and registers that take link_ready, the acknowledges of load,
command and clear, core_config_valid and the core's enable at every clk_ctl
edge. A core reset then reaches each write decision as one registered value,
and every write stays whole, either taken and answered OKAY or answered SLVERR
with nothing of it taken. A write decided before the register has taken the
reset, at most 2 clk_ctl edges after rst_n falls, still sees the core as it was,
and a load or command that it starts is dropped like any other pending one. The same copies feed
STATUS.core_config_valid, load_busy and command_busy, which therefore follow
the core one clk_ctl cycle later.

Control reset alone
-------------------

rst_ctl_n alone clears only the clk_ctl side: the registers return to their
reset values, AXI4-Lite handshakes are dropped and the port gives no ready while
in reset. The core keeps running on its copies, and keeps its own enable and
init_start until software writes CTRL again. The core takes CTRL through one
register, ctrl_accept, which reads the link, and enable and init_start both load
from it a cycle later, so a control reset at any instant leaves a CTRL write
taken whole or not at all. AXI4 traffic goes on. CTRL then
reads 0 while STATUS.core_enabled reads 1, so software writes CTRL with enable
set (or clears it on purpose) before anything else.

The clk domain sees the control reset first through a flag that the raw
rst_ctl_n port sets asynchronously, which unlinks the crossing at once. dmc_csr
clears its request toggles and payloads synchronously from the second clk_ctl
edge in reset, so no false request reaches the core, whatever the number of
transfers before. After the release the core aligns to the cleared toggles
before it links again. A software command that the core had already taken is
still issued, once, and command_busy reads 1 until it is. Which command or
load the reset drops is given in the *sussex-dmc interface*, section Resets at
the ports.

Minimum lengths
---------------

Each minimum covers every clock, pipeline and handshake that the reset must
clear, the clock crossings with a factor of two:

* rst_n resets every clk register asynchronously, and the control side must
  see it on clk_ctl to clear CTRL and set the busy flags, which needs two
  clk_ctl cycles (4 clk cycles), one for the register behind the synchronizer
  and one for CTRL. The PHY is not reset. The minimum is at least 8 clk
  cycles, and at least rd_lat plus the PHY's delay from dfi_rddata_en to
  dfi_rddata_valid plus 2 clk cycles, so that every read data cycle still due
  arrives while rst_n is low.
* rst_ctl_n must last until the crossing registers on clk_ctl are cleared,
  from the second clk_ctl edge in reset, so 2 clk_ctl cycles. The minimum is 4
  clk_ctl cycles (8 clk cycles).

After the release the core runs from the second clk edge after rst_n rises. The
crossing links again at the third clk edge after the later of rst_n and
rst_ctl_n rises, or later if a software command is still being issued. AWREADY,
WREADY and ARREADY rise at the third clk_ctl edge after rst_ctl_n rises, so the
first transfer is taken at the fourth. Until the control side has seen the end
of a core reset (up to 3 clk_ctl edges after rst_n rises) a CTRL write answers
SLVERR and the busy flags read 1.

Reset release
-------------

The synchronized core reset leaves u_core_reset through the test_mode bypass
and reaches the RESET_B pins of 8,562 clk registers, and one gate that reads it
as data, through a buffer tree built as the scan_en tree is (see Scan and clock
gating). Every register's recovery
check times its release, so the release must reach each RESET_B pin within one
period of the synchronizer's clock edge, less what that check takes:

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - item
     - core (clk), ns
     - control (clk_ctl), ns
   * - period
     - 7.299
     - 14.598
   * - setup uncertainty
     - -0.22
     - -0.22
   * - recovery time of sg13g2_sdfrbpq at a 0.75 ns transition
     - -0.49
     - -0.49
   * - skew of the registers (Clock trees)
     - -0.25
     - -0.25
   * - 5% derates on the unshared clock paths
     - -0.25
     - -0.25
   * - release time from the synchronizer's clock edge, rounded down
     - 6.0
     - 13.3

The release time counts the synchronizer flop's clock to output, the bypass
gate and the tree. The control reset leaves u_ctl_reset the same way and
reaches 45 clk_ctl registers. Removal, the early side of the same release, is
timed by sign-off at the fast corner, where a short tree leaves the least
margin. On sign-off's extraction of run 016 the core reset is released at every
register 2.287 ns after the synchronizer's clock edge, through 8 cells, and the
control reset 1.127 ns after its own.

Floorplan
=========

The flow is flat with one sign-off level, sussex_dmc.

Outline
-------

The outline is a 2:1 rectangle, taller than wide, because every AXI4 and DFI
pin sits on the west long edge. It is sized for 52% utilization of cells and
macros over the core. The first estimate gave this outline:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - item
     - area
   * - 9 macros RM_IHPSG13_2P_256x32, 702.83 x 136.97 um
     - 866,400 um2
   * - 2 macros RM_IHPSG13_2P_256x16, 419.95 x 136.97 um
     - 115,040 um2
   * - about 8,600 scan flops at about 65 um2
     - 559,000 um2
   * - about 22,000 other cells at about 10 um2
     - 220,000 um2
   * - total
     - 1.76 mm2
   * - core at 52%
     - 3.39 mm2, 1.30 x 2.60 mm

The macros take 981,000 um2, about half of the placed area, so the utilization
of the standard-cell area alone is lower. The floorplan script computed the
outline from the synthesized netlist's area, with the scan flops counted at
their own size, until the RTL froze. The outline is now frozen with the RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - die
     - 1,463 x 2,926 um, 4,280,738 um2
   * - core
     - (10.08, 11.34) to (1,452.96, 2,914.38) um, 1,442.88 x 2,903.04 um
   * - cells and macros at the floorplan
     - 2,176,024 um2, 52% of the core (52.4% once the tie cells are in)

The cells came to 1.8 times the first estimate (see the section on size), so
the die is about 13% wider and taller than the estimate's.

Macro column
------------

The macros form one column beside the east core edge. Their signal pins are
all on one long edge (375 pins on a 256x32 macro). They lie flat and unmirrored,
so each pin edge faces south onto its own channel that opens west to the
logic. From south to north the column is u_wbuf_lane0 to u_wbuf_lane4, u_wtag,
u_rtag, then u_rbuf_word0 to u_rbuf_word3. Each write-buffer lane then sits
beside its DFI byte lane pins and the read buffer beside the AXI read pins.

The column starts above a south band of 450 um and ends below a north band of
100 um, and the height between them is shared out evenly among the 11
channels, which must be 50 um at least. On the frozen outline each channel is
75.6 um. A channel of 75 um gives about 180 horizontal tracks on each of
Metal3 and Metal5 for the roughly 90 signals that a macro uses. A hard halo of
40 um keeps cells off the west and north sides of each macro, while the strip
of the channel south of it stays open for the tie cells and registers at the
macro pins.

No layer runs north and south over a macro, so a wire between two channels
must pass the column at one of its ends. A corridor of 25 um between the column
and the east core edge is kept free of cells for the wires that pass at the
east end. Without it, and with a taller free band at the north end, global
routing overflowed by 739 to 1,341 tracks at the east edge (run 011).

The south band holds the queues, timing unit, scheduler and DFI command
registers, next to the DFI command pins. The strip between the west pins and
the column, about 675 um wide up to the macros' halo, holds the AXI slave, ECC, the return
path and the two vertical data buses (160 bits south for writes, 144 bits north
for reads). The north band holds dmc_csr, the clock entry, the reset
synchronizers and the scan ports. Macros and pins are placed by script, found by
query, and fixed before the power grid.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - edge
     - groups, from the south on the west edge
     - pins
   * - west
     - DFI status, DFI command and address, byte lanes 0 to 4 (each lane's
       wrdata, wrdata_mask, rddata and enables), AXI write channels (AW, W, B),
       AXI read channels (AR, R)
     - 845
   * - north
     - AXI4-Lite, clocks, resets, scan
     - 119

The west order follows the abutting PHY and cache bridge. Within a byte lane
the pins run wrdata, wrdata_mask, rddata, then the enable and valid bits of
that lane. The pin order file (flow/pin_order.txt) is the hand-off copy, and
the pin script reads it. 845 pins on a 2,900 um edge leave about 3.4 um a
pin.

Timing budgets
==============

All figures are at the slow corner (1.08 V, 125 C), with 5% derates on cells and
nets. Hold is also checked at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - path
     - budget
   * - register to register, clk
     - 7.299 ns less 0.22 ns setup uncertainty, 7.08 ns for clock to output,
       logic and setup
   * - AXI4 ports
     - 3.3 ns outside, so 3.78 ns inside with the uncertainty. Every input is
       registered first and every output comes from a register, except that
       RREADY and BREADY also steer the advance of the R and B output
       registers in their own cycle, as a valid and ready handshake needs.
       Those short paths are timed against the same 3.78 ns.
   * - DFI ports
     - 2.9 ns outside, 4.18 ns inside, same rule
   * - AXI4-Lite ports
     - 7.3 ns outside of the 14.598 ns period, 7.08 ns inside
   * - between clk and clk_ctl
     - the uncertainty plus 0.05 ns for the allowed arrival difference at the
       clock ports, in both directions (0.27 ns setup, 0.09 ns hold)
   * - SRAM read
     - clock to B_DOUT 5.26 to 5.57 ns. With the derate, 7.299 - 0.22 - 5.85
       leaves about 1.2 ns for the wire and the capture register's setup.
   * - hold
     - 0.04 ns uncertainty at slow and fast
   * - transition
     - 1.0 ns on core nets

The scheduler loop (queue heads, timing counters, pick, counter update) is the
hardest path. The heads are registered a cycle ahead so that the pick only
compares and selects.

The SRAM inputs need a long hold. A_DIN needs up to about 1.0 ns at slow and
0.46 ns at fast with sharp slews, and the address 0.85 ns and 0.34 ns. The SRAM
clock pins are therefore taken from an early point of the clock tree, which
eases that hold and adds margin to the read path (see Clock trees). Slews at
SRAM inputs are kept near 0.2 ns. Hold at SRAM inputs is repaired to 20 ps
beyond the 40 ps uncertainty, so the B stepping's 60 ps costs few cells there.
The flow keeps another 30 ps there for the gap between its own parasitics and
the sign-off extraction, so it repairs to a hold uncertainty of 90 ps at the
SRAM clock pins. Elsewhere it repairs to 30 ps beyond the uncertainty. Hold
buffers must stay under 6% of the cell area.

Clock trees
===========

The clk tree is built by the flow's tree builder with at most 8 sinks on a
buffer, as the Liberty fanout limit asks, and a bound of 150 ps on the skew
that it may spend on timing. clk_ctl gets its own tree, which is far smaller,
so buffers are put between the clk_ctl port and its tree until the mean
register arrivals of the two clocks lie within 0.05 ns of each other at the
slow corner. The paths between the domains are timed as synchronous, and a gap
between the trees would turn into hold buffers on them.

The tree builder sizes each cell by its load from buf_4, buf_8 and buf_16, and the
leaves keep the library's slew aim of 94 ps at the registers. buf_2 leaves were tried
(run 024). With a slew aim of 130 ps they saved 1.2 mW, but the flow's estimates, which
are nominal at both corners, read them about 0.09 ns early at the slow corner. The clk
skew then came out 0.24 to 0.26 ns against the 0.25 ns target below, clk_ctl 0.093 ns
ahead of clk, and the pick loop up to 0.3 ns slower on extraction than the flow saw.
With the library's aim, buf_2 saved nothing. A leaf drives at most 8 sinks, the fanout
limit, so the count of leaves is set by the sinks and the gates. Every clock gate drives
a subtree of its own, whose leaf buffers stop with the gate. The skew bound stays at
150 ps, since the balance is what keeps every port register within 300 ps of the mean
arrival that the port budgets count from.

The clk_ctl balance is judged on the mean of the slow and fast corners, so that one
corner that reads worse on extraction cannot take the other out of the 0.1 ns target.

A clock gate drives every register behind its enable, and the write-data capture gate
clocks the 160 capture registers of all five lanes, so its subtree spans the SRAM
column. Its trunks go round the SRAMs, which block Metal1 to Metal4, while the tree
builder prices them as straight wires. On the spare base two of its leaves came 0.14 ns
after the clk mean and the skew reached 0.253 ns (run 032). After global routing, each
clk leaf buffer whose latest register arrives more than 0.1 ns after the mean, on the
global routes priced with the extraction rules, is therefore sized up a step (buf_4,
buf_8, buf_16) and its nets are routed again. On release 1.3's base this sizes those two
leaves to buf_8, and the skew is 0.197 ns. A leaf that is already buf_16 passes the step
to the nearest tree buffer above it with a size left, once a round. On the RTL of
release 1.5 the leaves under the R output queue's first clock gate, whose registers
spread over 650 um, stayed 0.155 ns late at buf_16 and the skew read 0.253 ns. Sizing
the buffer above them to buf_16 brought it to 0.202 ns.

Placement puts a clock gate by its enable logic, and its registers can lie far from it.
Before the tree is built, each gate whose registers' median lies more than 150 um away
(Manhattan) is moved there and legalized, so that its subtree starts among its
registers. On release 1.6's layout this moves 205 of the gates. Without it the write-data
capture gate stood about 600 um west of its registers, its leaves came up to 0.22 ns
after the clk mean at buf_16 already, and the skew read 0.306 ns. With it the clk mean
falls from 2.21 to 1.87 ns at the slow corner, no leaf needs sizing up, and the skew is
0.183 ns.

Every clock net whose loads are all tree buffers, from the ports down to the leaf
buffers, routes with twice the layers' spacing, so that neighbouring signals couple
little into the trunks. A net that reaches a register, a clock gate or an SRAM clock pin
keeps the default rule, since those nets are many and short. On release 1.2's layout the
rule covers 865 nets, and the trunks' coupling share of sign-off's extraction is 0.6%,
against 4.4% without it (run 026).

.. list-table:: clk and clk_ctl trees, release 1.0 (run 022) and release 1.1 (run 025)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0
     - release 1.1
   * - clock-tree cells
     - 1,560 buf_4, 503 buf_8, 108 buf_16, 7 buf_2 (balance)
     - 1,445 buf_4, 823 buf_8, 136 buf_16, 10 buf_2 (balance)
   * - leaf buffers of clk
     - 1,692
     - 1,854
   * - clk tree wire
     - 379 mm
     - 443 mm
   * - clock-tree power, typical corner
     - 15.7 mW
     - 10.2 mW

The new tree has more leaves and wire, because 350 gates each get a subtree, but those
behind quiet gates hardly switch, and 5.6 mW of the tree's power is gone.

The tree holds almost no balance delay to take out. A cell that drives only one other
tree cell is a repeater or a delay, and ``make power-breakdown`` counts 50 of them in
release 1.1 (0.26 mW, of which 0.02 mW are the 10 buf_2 of the clk_ctl balance) against
46 in release 1.0 (0.49 mW). Every other tree cell drives 2 to 8 loads. The insertion
(1.99 ns at the latest register, of 2.5) and the SRAM lead (0.52 ns at slow, in 0.3 to
0.8) have room, but the skew of 0.19 ns, of 0.25, leaves little for a looser skew bound,
and at most 0.26 mW could be gained, so no layout was run for it.

Both trees and the balance are judged on wire estimates made from the
extraction rules with which sign-off extracts, so the balance needs no lead.
The layer values with which the rest of the flow estimates put up to 80 ps too
much on each long trunk of the trees, and clk crosses more of those trunks than
clk_ctl, so they read clk about 0.16 ns later against clk_ctl than extraction
does (run 015). The estimates from the rules are nominal at both corners. The
12% that sign-off adds to the wire capacitance at the slow corner, and takes
off at the fast one, moves the balance by less than 0.03 ns.

The SRAM clock pins are taken off the register tree before it is built. A
branch of their own starts at the output of the tree's root buffer and runs
through a repeater and a trunk buffer to two middle buffers and one leaf buffer
under each macro's two clock pins. The SRAMs are then clocked ahead of the
registers around them. This gives back part of the 1.0 ns hold that A_DIN needs
at the slow corner, and adds the same time to the read path. The branch is as short as
the column allows, so its lead grows with the register tree's insertion. Buffers are
put between the root buffer and the branch until the SRAM clock pins lead the mean clk
register by at most 0.6 ns at the slow corner, on the flow's estimates from the
extraction rules. On release 1.5's layout the register tree came 0.17 ns later than on
release 1.4's, and three buffers took the lead from 0.918 ns to 0.543 ns on sign-off's
extraction.

The project's own check (``make check-clocks``) measures each register's clock
arrival, midway between its early and late edge, on extracted parasitics. It
holds these targets at the slow and the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - target
     - limit
     - reason
   * - skew of each clock's registers
     - 0.25 ns
     - keeps every port register within 300 ps of the mean, as the port
       budgets need, with room to spare
   * - insertion delay, latest register
     - 2.5 ns
     - the 5% derates on the unshared part of the tree cost at most about
       0.25 ns a path
   * - SRAM clock lead on the mean clk register arrival
     - 0.3 to 0.8 ns at slow, 0 to 0.8 ns at fast
     - at least a third of the A_DIN hold at slow, never late at fast, and no
       more than the address and data paths into the macros can give up
   * - clk_ctl mean arrival against clk
     - 0.1 ns
     - twice the 50 ps that the constraints already allow between the ports

On sign-off's extraction of run 015 the check measured, at the slow corner, a
skew of 0.184 ns (clk) and 0.026 ns (clk_ctl), a latest clk register at
1.835 ns, an SRAM lead of 0.378 ns and clk_ctl 0.036 ns before clk; at the fast
corner an SRAM lead of 0.091 ns and clk_ctl 0.028 ns before clk. Every target
holds.

Power grid
==========

The standard cells take their supplies on Metal1 followpins, which join the
TopMetal1 vertical straps directly (2.2 um wide every 75.6 um). The macros take
theirs on upright Metal4 pins (VDD!, VDDARRAY!, VSS!), which Metal5 horizontal
straps cross over the full macro height (2.0 um every 20 um) and join to
TopMetal1. Metal5 straps across the rest of the core were left out, because
they run parallel to the Metal1 rails and would have joined nothing between the
TopMetal1 straps. The block's supply pins are its TopMetal1 straps, and
TopMetal2 is left to the chip.

The static IR budget is 3% of 1.2 V, 36 mV, on each of VDD and VSS, at the power
of the workload run. In a hierarchy the IR-drop limit is shared out between the
levels, since their drops add, and this is the block's share: it is measured from
the crossings of the chip's TopMetal2 straps with the block's TopMetal1 straps,
and the chip's own grid and package drop come on top of it. The chip grid that
the block assumes is derived in the *sussex-dmc integration notes*, section Power. Fed at those crossings, the
sign-off run of run 017 measured 0.92 mV (0.08%) on VDD and 1.09 mV (0.09%) on
VSS at 75.9 mW, so the grid was left as it is. Fed over the whole TopMetal1 pin
shapes, run 013 had measured 0.90 mV and 1.08 mV.

The grid's worst current densities in the same analysis stay below a third of the
technology LEF's limits: 0.050 mA per cut on Via1 to Via4 (limit 0.4 mA), 0.050
mA on TopVia1 (limit 1.4 mA) and 0.32 mA/um on Metal1 (limit 1 mA/um). These
bounds take every via of the analysis as one cut and every wire at its layer's
minimum width.

Size and RQ_DEPTH
=================

RQ_DEPTH, the number of entries in each bank's read queue, was expected to move
the size most. It was planned at 4 and may be set from 2 to 6 after synthesis,
to come nearest 31,000 cells. It is now set to 2, the depth nearest that
figure, where a normal read can use one entry of its bank queue and a critical
read the second. The 80% sustained rate is measured at the chosen depth. Run
006 (*006: placement at RQ_DEPTH 2 after the critical read changes*) records
83% for the workload run at depth 2, and 80 to 81% with three other seeds, so
the margin to the target is small.

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 12 18 28

   * - RQ_DEPTH
     - cells
     - without buffers
     - flops
     - cell area (um2)
     - note
   * - 2
     - 56,763
     - 54,233
     - 11,940
     - 1,020,933
     - chosen, placed in run 010
   * - 3
     - 58,698
     - 55,713
     - 12,300
     - 1,052,456
     -
   * - 4
     - 59,887
     - 56,979
     - 12,668
     - 1,080,485
     - first planned
   * - 5
     - 60,927
     - 58,174
     - 13,044
     - 1,106,211
     -
   * - 6
     - 63,271
     - 60,325
     - 13,428
     - 1,142,101
     -

The figures count standard cells alone, from synthesis at the slow corner of RTL
commit eb4f02b with every depth passed as a parameter and every RTL register
kept as its own flop. The 11 SRAMs add 981,441 um2. The passed-over counters
between queue heads added about 3,200 cells at every depth; before them the
counts were 53,581 at depth 2 and 59,817 at depth 6 (RTL commit 874a096). Every depth is far above the
first estimate of 31,000 cells and 8,600 flops. The sign-off limits now take the
measured size as the plan, with a size setting of 62,000 cells and a ceiling of 1.5
times that (93,000 cells), which every depth meets.
Going from depth 2 to depth 6 adds about 6,500 cells, so the depth is not what
makes the difference to the estimate. The 8 write queues alone take about
19,000 cells and the return path about 13,000, which the first estimate did
not foresee. The depth stays at 2 with the RTL freeze, and the outline was
frozen with it.

Scan and clock gating
=====================

The design has full scan in 8 chains of about equal length, 1,492 or 1,493
flops each and 11,940 in all (run 011). Scan flops are swapped in after the
floorplan and stitched by location after global placement. No chain mixes
clocks without a lockup latch (7 in run 011), and no chain ends on a
synchronizer's first stage or on a flop without a reset, so every scan output
is known after reset in functional mode. One chain load at 25 MHz takes about
60 us.

Clock gates (dmc_clock_gate, which wraps sg13g2_slgcp_1) sit on the queue
entries and state, the slot state, the buffer address and data registers, the
timing unit's bank state and the control registers (see Clock gating). scan_en
drives the test enable of every clock gate, so every flop is clocked during
shift.

scan_en reaches the SCE pins of the 11,972 scan flops and the 350 clock gates
(11,940 and 197 in release 1.0) through a buffer tree, and each synchronized reset reaches its registers
through another (see Resets). The flow builds the trees just before global
routing, once every load has its final place, because the clock tree moves each
clock gate towards the registers that it clocks, by up to a millimetre. Each
net of a tree drives at most 8 loads, which are grouped by place and never
across a macro. Wires longer than 800 um get repeaters, and the buffers are
sized for a transition of 0.3 ns on the flow's estimates. Repair leaves the
trees alone. The clock gates' scan enables have a branch of their own, joined
at the root and two levels shorter than that of the flops.

A tree may be 12 cells deep at most. Five levels of fanout serve up to 32,768
loads, and the farthest flops lie about 4.2 mm from the scan_en port in the
north-west corner, which takes five repeaters. Two more are allowed on a way
where nets with several far loads still miss the transition aim and get a
repeater halfway to those loads. The transition on a tree stays within the B
stepping's 0.75 ns.

Sign-off holds scan_en by case analysis in every mode and so never times it.
The tester changes scan_en at most 25% of a clk period after a clk edge, as it
drives every scan port, and may give the first capture pulse at the next clk
edge. scan_en must settle at every SCE pin in the rest of that period, less
what the clock gates need:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - clk period
     - 7.299
   * - tester's share, 25%
     - -1.825
   * - setup uncertainty
     - -0.22
   * - SCE setup of sg13g2_slgcp_1 at a 0.75 ns transition
     - -0.40
   * - clock gates' lead on the mean register clock arrival
     - -1.3
   * - settle time from the scan_en port, rounded down
     - 3.5

The clock gates sit high in the clock tree and take their clock before the
registers, 1.04 ns at most on sign-off's extraction of run 016, so 1.3 ns is
allowed. The scan flops need more setup at SCE (0.54 ns) but no lead, so the
clock gates set the figure. The tester must therefore leave at least three
quarters of a clk period, 5.47 ns, between a change of scan_en at the port and
the first capture edge, and the tree may take 3.5 ns of it. Rising into shift,
scan_en has a whole 40 ns shift period.

The project's own check (``make check-trees``) measures the scan_en tree and
both reset trees on sign-off's extraction at the slow corner, with the
constraints of the func mode and scan_en free of its case analysis. It fails
when the latest arrival at a load exceeds the budget, the transition 0.75 ns,
the depth 12 cells or the fanout 8, and when the setup or recovery slack at a
load is negative. The slack holds the clock gates' lead to what the table
allows. On run 016 scan_en settles in 2.402 ns through 11 cells, with a
transition of 0.283 ns and at least 2.281 ns of setup slack at every SCE pin.

Clock gating
============

Release 1.0 clocked 4,953 of its 11,940 flops straight from the tree, and they drew
27.9 mW of the workload's 76.3 mW at the typical corner, although most of them hold
queue and slot state that changes on under 2% of cycles (run 023). Release 1.1 gates
them where the load condition allows, and the function does not change. Every bench
run logs exactly what it logged in release 1.0, cycle counts included, in both
simulators (``make bench-logs``, ``make sim-logs``).

A group of registers goes behind a gate when it has at least 8 flops and its enable is
on in under 30% of the workload's cycles. An ungated flop costs about 5.6 uW and a
gated one about 1.2 uW, while a gate costs 2 to 4 uW whatever its enable, and a gate
over at least 8 flops also stops the leaf buffer under it. The enable must be true in
every cycle in which any register of the group would change, and the register's own
D logic stays as it was, so the gate only removes edges in which nothing would load.
Two groups that loaded every cycle only to be read under a valid flag (the write data
path's issue taps) now load when a burst enters them, and no output or other register
can see the difference.

A gate's clock leads its registers, by up to 1.3 ns (see Scan and clock gating), so
its enable must come from registers or short logic. No enable uses the scheduler's
pick of the same cycle. Groups that the pick loads (the queue heads, the open rows and
the bank counters) are gated by a registered enable that covers every cycle in which
the pick could load them, with the exact load select kept on D. For example, an
activate to bank b of rank r can be picked only while a read or write head of that
bank and rank is valid and the bank may take an activate, and both are registers. A
queue head is a function of its entries and the bank's open rows alone, which change
only after a push, probe, pop or row command in the cycle before, so a register of
those events covers every new head. The head's valid flag also drops on this cycle's
pop and stays on the free clock.

.. list-table:: Groups gated in release 1.1 (duty from the workload of run 024)
   :header-rows: 1
   :widths: 32 10 10 36 12

   * - group
     - gates
     - flops
     - enable
     - duty
   * - AXI4 slave B FIFO
     - 8
     - 384
     - a push into the gate's 8 entries
     - 0.8%
   * - AXI4 slave completion FIFO
     - 4
     - 124
     - a push into the entry
     - 1.7%
   * - AXI4 slave current line
     - 1
     - 51
     - a line allocation
     - 6.7%
   * - write queue holds, pass counts, pair order
     - 8
     - 896
     - a registered push or probe, a pop of the cycle before, a set hold
     - 3.6%
   * - write queue head, all but valid
     - 8
     - 264
     - a registered state event or row command, a pop of the cycle before
     - 6.1%
   * - read queue hold, pass counts, pair order
     - 8
     - 216
     - a registered push, a pop of the cycle before, a set hold
     - 3.6%
   * - read queue head, all but valid
     - 8
     - 256
     - as the write queue head
     - 7.0%
   * - return path slot flags
     - 64
     - 512
     - an event of the slot (allocation, broadcast, release, row write, a
       last beat in the R output register)
     - 3.7%
   * - return path ECC counters and error address
     - 1
     - 57
     - a counter clear or an error
     - 0%
   * - write data path issue taps
     - 4
     - 105
     - a burst entering the gate's taps
     - 19.5%
   * - write data path dfi_wrdata_en
     - 1
     - 10
     - a change of the enable
     - 4.5%
   * - timing unit open rows
     - 16
     - 224
     - a valid head of the bank and rank, and the bank ready to activate
     - 1.2%
   * - timing unit CAS and activate counts, bank state
     - 16
     - 208
     - an activate, precharge or rank command possible, or a count not zero
     - 10.7%
   * - timing unit activate spacing (tRRD, tFAW)
     - 2
     - 50
     - an activate possible in the rank, or a count not zero
     - 20.6%
   * - timing unit rank wait and refresh state
     - 1
     - 22
     - a rank command possible, refresh due, or a wait not zero
     - 5.2%
   * - scheduler passed-over counts
     - 2
     - 80
     - a first CAS of the cycle before, and a head of that half with a class
     - 17.1%
   * - DFI command dfi_rddata_en
     - 1
     - 10
     - a change of the enable
     - 2.4%

These registers stay on the free clock:

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - group
     - flops
     - reason
   * - return path DFI input register (codewords)
     - 156
     - loaded under dfi_rddata_valid from the pins on 54% of cycles, and a port input
       must go straight into a register
   * - AXI4 input registers (W data, AW and AR fields)
     - 255
     - the enable would be a valid input, which puts a gate latch, clocked ahead of the
       registers, on a port path that the port budget times from their mean arrival
   * - queue valid and popped flags, head valid
     - 176
     - loaded by this cycle's pop, and the registered cover (a valid head) is on 58 to
       77% of cycles
   * - timing unit precharge counts and flags
     - 96
     - every CAS loads them, and the best cover is on 30 to 45% of cycles
   * - scheduler command, issue, class and second-CAS state, DFI command stages
     - 278
     - they change on 30 to 90% of cycles, or their best cover is on 37 to 57%
   * - write data path delay valid bits
     - 15
     - they shift on every cycle
   * - groups under 8 flops
     - 
     - a gate would cost more than it saves

Gating coverage rises from 6,987 of 11,940 flops behind 197 gates (58.5%) in release 1.0
to 10,456 of 11,972 behind 350 gates (87.3%) in run 024. The 32 new flops are the queue
heads' registered events.

RTL freeze
==========

The RTL is frozen at commit eb4f02b, with RQ_DEPTH 2, and the freeze was
declared once the first routed layout had been through the full sign-off run
(run 012). The outline froze with it. From then on an RTL change needs a reason
from a sign-off report, a review row or a failing test, and its commit message
names that reason. A change of the B stepping goes into eco/ as a patch, so the
frozen RTL still rebuilds the base.

Release 1.1 lifted the freeze for the clock gating alone (see Clock gating), and
every commit of that change names the power report line that called for it. The RTL is
frozen again at commit 3fe7929, before the closing runs of release 1.1. Its eleven
bench logs equal release 1.0's in both simulators, so the function is that of eb4f02b.
Release 1.0 stays buildable from its own commit, 379bda9.

B stepping ECO
==============

The A stepping ships the base limits. The B stepping is qualified for a longer
mission profile with aging and changes these targets:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - base (A)
     - ECO (B)
   * - hold uncertainty
     - 40 ps
     - 60 ps
   * - core max transition
     - 1.0 ns
     - 0.75 ns
   * - hold buffers, share of cell area
     - at most 6%
     - at most 8%

The ECO is a script on the routed base database. It adds or resizes at most
1,500 cells and moves at most 300, leaves the clock tree, macros and pins as
they are, keeps setup met, and is proved equivalent to the unchanged RTL. The
base is built for it: repair aims at 0.75 ns on most nets, and rows near the
SRAM inputs and the west port registers keep room for delay cells.

Constraints
-----------

The ECO's constraints (``constraints/sussex_dmc_eco.sdc``) read the base
constraints unchanged in every mode and then tighten them. Everything else,
setup uncertainty and budgets included, is the base's.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - constraint
     - base
     - ECO
     - reason
   * - hold uncertainty, each clock
     - 40 ps
     - 60 ps
     - aging over the longer mission profile
   * - hold uncertainty between clk and clk_ctl
     - 90 ps
     - 110 ps
     - the 50 ps allowed between the clock ports stays on top of the 60 ps
   * - hold uncertainty at the SRAM clock pins, flow only
     - 90 ps
     - 60 ps
     - the base's margin is for its estimated wires, and the ECO times the
       unchanged nets on sign-off's extraction
   * - max transition
     - 1.0 ns
     - 0.75 ns
     - the B stepping's limit, which the base flow already repairs to

Procedure
---------

``make eco`` runs on the base's ``6_final.odb`` and on sign-off's extraction
of that same layout (``ECO_BASE_SIGNOFF``, by default the sign-off run that
``make signoff`` writes, or ``make eco-extraction``). It stops when the SPEF
files are missing or when the run's copy of the layout is not the base's DEF.
The cells and nets of the clock trees and the registers are kept as they are.

The ECO times one corner a session, as sign-off does, with the ECO's
constraints in the flow's mode, in which scan_en is free so that shift paths
are timed too. Each session reads the extraction before the constraints,
because the port budgets take their reference registers from the clock arrivals
at the moment the constraints are read. With both corners loaded and the
constraints read first, as in release 1.2, the ECO read hold at the fast corner
34 ps under sign-off at the worst input, and with a former 50 ps more at the
SRAM clock pins it changed 513 cells where one resize was needed (run 028). A
first session at the slow corner repairs transition, a second at the fast
corner repairs hold, and a third at the slow corner checks that setup and
transition still pass. Each session reads sign-off's extraction without the
nets that the sessions before it changed, which are estimated on their global
routes.

Transition repair runs only where a slew, capacitance or fanout limit fails,
and then keeps 5% of each limit in hand. Hold repair runs only where the worst
hold slack is under 20 ps, and then repairs to 20 ps. Both margins are for the
nets that repair changes, which are timed on their global routes until they
are routed and extracted again. New and resized cells are legalized with every
other cell locked. Each net whose pins changed, or whose cells changed or
moved, loses its wires and is routed again, with antenna repair until clean;
every other wire stays. The rows are filled again, and the database, DEF and
GDS are written under ``build/flow/results/ihp-sg13g2/sussex_dmc/eco``.

No RTL or test change is needed for the B stepping. A change that turns out to
be needed goes into eco/ as a patch that make applies to a copy.

Sign-off and checks
-------------------

``signoff/sussex_dmc_eco.toml`` includes the same locked limits, times every
mode with the ECO's constraints and holds both clocks to a 60 ps hold
uncertainty. Its frozen table starts from the base's DEF and keeps ports,
logic (sizes and buffers may differ), clock tree, pins, pin order and outline.
The macros are fixed in the base, and the script stops if a fixed cell moves.
Its goals bound cells added and resized to 1,500 and cells moved to 300.

The project's own checks run on the ECO database as on the base: hold buffers
against the 8% share (``make eco-check-hold-buffers``), the clock targets of
Clock trees (``make eco-check-clocks``), the scan shift through every chain
(``make eco-scan-shift``), the four-state reset check (``make eco-reset-x``)
and equivalence with the RTL (``make eco-equivalence``).

On the base of run 013, which meets every B-stepping limit (run 019), the first
ECO changed nothing, and its layout equals the base's (run 020).


Spare cells
===========

From release 1.3 the base carries spare cells, so that a functional change
found after the masks are made costs only metal and via masks. Spares stand in
groups, each of 17 cells and 5 tie cells. The mix follows the netlist's own use
of functions, counted on the placed netlist of release 1.3 with drive strength
left out (``flow/spares.tcl`` prints the count):

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - function
     - cells
     - in each group
   * - inverter
     - 13,575
     - 2 (sg13g2_inv_1)
   * - scan flop with reset
     - 11,972
     - 2 (sg13g2_sdfrbpq_1)
   * - buffer
     - 9,338
     - 1 (sg13g2_buf_4)
   * - AOI22
     - 8,704
     - 1
   * - OAI21
     - 3,651
     - 1
   * - NAND2
     - 3,394
     - 1
   * - XNOR2, XOR2
     - 3,125 and 1,216
     - 1 XOR2
   * - NOR2
     - 2,666
     - 1
   * - AOI21
     - 1,893
     - 1
   * - 2:1 mux
     - 4
     - 2
   * - delay cell, antenna diode
     - 0
     - 2 each (sg13g2_dlygate4sd3_1, sg13g2_antennanp)

Wider gates (NAND3, NAND4, AOI221 and the like) are left out, because a change
can build them from two-input gates. The mux stays in although synthesis uses
few, since a changed register most often needs a select, and a change most often
touches several registers of one unit. With one mux a group, the first change
(see ECC error address in the *sussex-dmc interface*) had to take its fourth mux
from a group 450 um from its driver, whose net then read 1.14 ns of transition
before routing (run 030), so each group holds two. The delay cells mend
hold on new short paths, and the diodes mend antennas without a new cell.
Every input is tied by the group's own tie cells (four tie-low cells with at
most 8 loads each, and a tie-high cell on the delay cells), and every output is
open.

There are 41 groups, 902 cells or 1.09% of the base's 82,478 (run 030). They
lie on a grid of 200 um tiles over the standard-cell area. Each group goes to
the tile with the most cells per group already given, so the grid is denser
where the logic is (the scheduler, timing unit, return path and control
registers). Groups keep 30 um clear of the west pin field, and clear of each
macro with its 40 um halo and of the 50 um channel in front of its pin edge.
The two groups nearest the centre of the clk_ctl registers hold clk_ctl flops,
the others clk flops. The farthest register from a group is
u_return.macro_data[127], 1,046 um away in the channel of u_rbuf_word3, and the
mean distance is 195 um.

The spares are placed after global placement, before the scan chains are
stitched and the clock tree is built, and fixed where the legalizer puts them.
Spare flops are sinks of their domain's clock tree and reset tree and stand in
the scan chains, which stay balanced (1,506 or 1,507 flops each, 12,054 in all), so that using
one changes no tree and keeps it scanned. Spare gates and ties are dont_touch.
The tree builder and the reset tree must reconnect the flops, which a dont_touch
cell refuses, so the flops are dont_touch only while repair runs after the tree
and from the signal trees on. ``flow/check_spares.tcl`` compares the spares of
every saved stage, and of the B stepping, with their list and fails on any
one missing, moved or resized.
