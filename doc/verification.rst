===============================
sussex-dmc verification notes
===============================

The RTL of sussex-dmc is simulated with one testbench, tb_sussex_dmc, in twelve
runs that design.json selects with ``+test`` and ``+seed``. A scoreboard checks
every AXI4 response against the reference model (tb/dmc_model.sv), and the
DDR2 model behind the DFI checks every command against the programmed timing.

Directed scenarios
==================

The critical run (``+test=critical +seed=5``) ends with seven directed scenarios.
After its own checks it drains, resets the core for 16 cycles and brings it up
again at the reset values of the timing registers, and then runs the scenarios
in turn, each after a new load of the timing registers. Each one also runs alone
under its own name (for example ``+test=long_return``), after a bring-up at the
reset values, and ``+test=directed`` runs all seven that way.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - scenario
     - input
     - check
   * - ``long_return``
     - line reads to an open row in every bank of rank 0, banks in turn, up to
       16 outstanding, 192 at rd_lat 3 with a PHY read delay of 30 cycles and
       192 at rd_lat 15 with a delay of 13
     - every R beat carries its own line's data, and every read gets its beats
   * - ``critical_drain``
     - QOS.threshold 0, so every read is critical. Line reads to the open rows
       of the 8 banks of rank 0 and line writes to other lines of those rows in
       banks 0 to 6, offered at 7 and 3 lines in 40 cycles with up to 8 ARs and
       8 AWs outstanding, for 15,000 cycles
     - every write has its B within 3,200 cycles of its AW handshake, at least
       240 lines reach the DRAM, and at least 20 critical reads are measured,
       each within the bound of 40 cycles
   * - ``critical_idle_bank``
     - row 600 of bank 2 and row 601 of bank 5 open in rank 0, normal reads to
       rank 1 outside banks 2 and 5, seven line writes to one line X of bank 2
       taken and answered, a critical read B of X and, a few cycles after its
       handshake, a critical read A of line 9 of bank 5 (0x012C_9340)
     - A's first read CAS on the DFI no more than 40 cycles after its AR
       handshake, with A's handshake 1 to 6 cycles after B's in turn
   * - ``critical_first``
     - QOS.threshold 8, an error read of 256 beats (ID 1), then a normal line
       read (ID 2) and two cycles later a critical one (ID 3), both to open rows
     - the critical line's first R beat goes before the normal line's. Both
       lines must have had their read CAS 40 cycles before the long read ends
   * - ``critical_at_port``
     - t_refi 100, RREADY low, 64 normal line reads issued, a critical line read
       held at the AR port by the full read slots, ten line writes answered
     - within the next 3,000 cycles all ten lines reach the DRAM, each rank
       gets the refreshes that fall due less at most 2, and owes at most 2 at
       the end
   * - ``critical_other_rank``
     - QOS.threshold 8 and t_refi 4095, loaded again for each of 30 cases.
       Row 700 of rank 0 bank 4 open, 48 line writes to rank 1 that start a
       drain, six per bank and those of bank 4 in row 300, then a critical read
       B of row 701 of rank 1 bank 4 and, 4 or 5 cycles after its handshake, a
       critical read A of line 9 of row 700 of rank 0 bank 4 (0x015E_1300).
       B's AR goes 0 to 19 cycles after the last write's B response. Ten more
       cases do the same in bank 1 (A at 0x015E_1240), with t_rp and t_rcd at
       15 and every row closed at the load. There a critical read X of line 8
       of row 700 opens the row, its AR 0 to 9 cycles after the last B
       response, and B's AR is queued 17 cycles after X's handshake
     - A's first read CAS on the DFI no more than 40 cycles after its AR
       handshake in every case
   * - ``read_rate_round_trip``
     - line reads to an open row in every bank of rank 0, banks in turn, up to
       16 outstanding, at rd_lat 3 with PHY read delays of 18 to 24, so that
       the first data cycle of a burst comes 21 to 27 cycles after its read CAS
       on the pins
     - at each round trip, at least 968 lines have their read CAS in 4,000
       cycles after 1,500 of warm-up, and every R beat carries its own line's
       data

The PHY read delay of ``long_return`` and ``read_rate_round_trip`` is set in the
DDR2 model, which keeps its delay of 2 to 4 cycles for every other scenario and
run. The first data cycle of a burst comes rd_lat plus the PHY read delay after
its read CAS on the pins, so at rd_lat 15 a delay of 13 puts it 28 cycles after.

The bounds of ``critical_drain`` follow from the write slots and the peak of one
line per 4 cycles. A write has its B once its line enters its bank's write
queue, so at worst it waits for the 63 other lines that the write slots can
hold. Each of those 64 write lines is allowed the 8 read lines that the
outstanding ARs can hold beside it, and one read-to-write and one write-to-read
turnaround (t_rtw 4, t_wtr 6). That is 64 times 46 cycles, or 2,944 cycles.
Refresh of both ranks adds 24 cycles per rank in every 1,068 (t_rp, t_rfc and
t_rcd), which gives about 3,100 cycles, and the bound is 3,200. At one write line
in 46 cycles, 15,000 cycles less 672 cycles of refresh carry 311 write lines, of
which up to 64 may still wait in the write buffer at the end. The floor of 240
lies below the remaining 247. The critical reads are measured as in the
workload run, and only bank 7 takes no writes, so the measured reads come mostly
from there.

In ``critical_other_rank`` reads A and B share bank queue 4 but not their DRAM
bank, and the *sussex-dmc specification* (section Critical read bound) leaves
requests of the other rank in the same bank queue out of the bound, so B must
not hold A back. B's row is closed while the drain writes row 300 of its bank,
so B waits for those writes and for its own precharge and activate. A's wait
depends on where the write CAS commands stand when B arrives, and the cases move
B's AR across the drain. The load before each case restarts the refresh
interval, so no refresh falls in a case.

The cases in bank 1 reverse the entries of the bank queue. B finds X in entry 0,
and the cap on critical reads holds A at the AR port until X's first CAS, so in
most cases A takes entry 0 and B entry 1, where bank 4 has B in entry 0. At 15
cycles each, B's own precharge and activate outlast A's bound, which the larger
values lengthen only behind a refresh, so A keeps its bound only if the queue
presents A while B's bank cannot go on.

The floor of ``read_rate_round_trip`` allows for refresh. Rank 0 falls due every
1,068 cycles at the reset value of t_refi, so the window holds at most 4 of its
refreshes. Each stops the reads for at most t_rtp, t_rp, t_rfc and t_rcd, which
is 27 cycles and is taken as 8 lines. The peak of one line per 4 cycles, 1,000
lines in the window, less 32 gives the floor. The scenario then measures round
trips of 28, 31, 39, 47, 55, 56 and 60 cycles with up to 32 reads outstanding,
over 2,000 cycles after 500 of warm-up, and prints their rates without a bound.

``critical_at_port`` counts refreshes from the DDR2 model's record, from the
enable on, and each rank falls due as the *sussex-dmc specification* gives in
section Refresh. A rank may owe the refresh that has just fallen due
and one more postponed behind a batch of the ten writes, hence the margin of 2.

Critical reads in one bank queue
================================

The queues run (``+test=queues +seed=10``) ends with two scenarios of two critical
reads to one DRAM bank, two of a stream of critical reads that shares its bank
queue with a read of the other rank, one of a batch of one bank under a stream
of critical reads of that bank, a third stream beside a read of the other rank
at slow row timing, and one of a late critical read behind a held read of the other
rank. Two more scenarios run at RQ_DEPTH 6, each in a run of its own.
Each one also runs alone under its own name (for example ``+test=critical_held_bank``),
after a bring-up at the reset values. Every case loads the timing registers again
after a PRECHARGE ALL, with QOS.threshold 8 and t_refi 4095, so that every row is closed
and no refresh falls in the case. The queues run then loads its own timing again. A case
whose reads get no data ends with a core reset, so that the next case starts clean, and
the scoreboard checks the data of every read.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - scenario
     - input
     - check
   * - ``critical_held_bank``
     - timing at the reset values. While a PHY update holds the command bus, 4 to 8
       line writes to line 12 of row 103 of rank 0 bank 2 (line X) are taken and
       answered. No read is queued, so a batch opens row 103 once the bus is free. A
       critical read C of X has its AR handshake 1 to 4 cycles after that ACTIVATE on
       the DFI, and a critical read L of row 303 of the same bank 3 cycles after C's,
       20 cases in all
     - C and L both have their R data within 3,000 cycles, and C returns the line
       of the last write
   * - ``critical_short_ras``
     - t_rcd 8, t_ras 2, t_rp 3 and t_rc 5, the other fields at the reset values.
       Critical reads R1 and R2 to rows 100 and 400 of one closed bank, R2's AR
       handshake in the cycle after R1's, in both orders of the rows and in banks 5
       and 2 of each rank, 8 cases in all
     - R1 and R2 both have their R data within 300 cycles
   * - ``critical_stream_normal``
     - timing at the reset values. A normal read N of line 0 of row 5 of rank 1
       bank 3, and right behind it 40 critical reads of rank 0 bank 3 that alternate
       between rows 100 and 400
     - N has its R data within 300 cycles of its AR handshake, and at most 17
       reads of the stream have their first read CAS on the DFI before N's
   * - ``critical_stream_late``
     - t_rcd 8, t_ras 2, t_rp 3 and t_rc 5, the other fields at the reset values.
       Nine line writes to row 400 of rank 0 bank 5, then a critical read A of
       line 9 of row 100 of that bank, queued 4 to 22 cycles after the ACTIVATE
       of row 400 for their batch, 19 cases in all. Right behind A come 24
       critical reads of rank 1 bank 5 that alternate between rows 200 and 500
     - A has its R data within 500 cycles of its AR handshake, and at most 17
       reads of the stream have their first read CAS on the DFI before A's
   * - ``critical_batch_head``
     - timing at the reset values. Normal reads of rank 0 to row 0x702 of every
       bank but 3 run throughout. Eight line writes to rows 200 to 207 of bank 3
       of one rank are taken and answered, then a normal read N of line 0 of row
       50 of rank 0 bank 3, and right behind it 40 critical reads of rank 0 bank 3
       that alternate between rows 100 and 400. A ninth write, to row 208, is
       queued once 5, 8, 11 or 14 reads of the stream have their first read CAS on
       the DFI, with the writes in rank 1 and then in rank 0, 8 cases in all
     - N and every read of the stream have their R data, and the ninth write its
       B, within 800 cycles of N's AR handshake
   * - ``critical_stream_slow``
     - t_rcd 8, t_rp 8, t_ras 8 and t_rc 16, the other fields at the reset values.
       A normal read N of line 0 of row 5 of rank 1 bank 3, and right behind it 40
       critical reads of rank 0 bank 3 that alternate between rows 100 and 400
     - N has its R data within 680 cycles of its AR handshake, and at most 25
       reads of the stream have their first read CAS on the DFI before N's
   * - ``critical_held_passed``
     - timing at the reset values, row 800 of rank 0 bank 3 open. While a PHY update
       holds the command bus, a line write W to line 2 of row 5 of rank 1 bank 3
       (line L) is taken and answered, then a normal read N of L, 8 line writes to
       rank 1 bank 4 and 24 critical row hits to row 800 of rank 0 bank 3. Once the
       last row hit's first read CAS is on the DFI, a ninth write to rank 1 bank 4
       and a critical read A of line 40 of row 800 are queued, with the eight writes
       in one row or over eight rows. A third case has no ninth write. There 8 line
       writes to line 9 of row 700 of rank 1 bank 5 are taken with the others, and a
       critical read B of that line is queued just behind A, 3 cases in all
     - all 24 row hits have their first read CAS on the DFI before N's, A's first
       read CAS comes no more than 40 cycles after its AR handshake, and every read
       has its R data within 400 cycles of that handshake
   * - ``critical_passed_over``
     - RQ_DEPTH 6, timing at the reset values, row 800 of rank 0 bank 3 open. While a
       PHY update holds the command bus, a normal read X of row 900 of rank 1 bank 3,
       16 normal row hits to row 800 of rank 0 bank 3 and 8 line writes that fill the
       write queue of rank 1 bank 4 are taken. A ninth write to rank 1 bank 4 is
       queued 28 to 59 cycles after the first row hit's read CAS on the DFI, 32 cases
       in all, and a critical read A of line 20 of row 800 (0x0190_28C0) once the
       last row hit's first read CAS is on the DFI
     - A's first read CAS on the DFI no more than 40 cycles after its AR handshake
       in every case, with no row hit of rank 0 bank 3 left at that handshake
   * - ``critical_held_stream``
     - RQ_DEPTH 6, timing at the reset values, row 800 of rank 0 bank 3 and of rank 1
       bank 3 open. Normal reads of rank 1 to row 0x702 of every bank but 3 run
       until C is queued. Eight line writes to line 2 of row 800 of rank 0 bank 3
       (line X) are taken and answered, then a critical read C of X and right
       behind it 60 normal reads to lines 3 to 62 of row 800 of bank 3, of rank 0
       in one case and of rank 1 in the other
     - at most 1 read of the stream has its first read CAS on the DFI before C's,
       C's comes no more than 72 cycles after its AR handshake, and C and the
       stream have their R data and the writes are in the DRAM within 560 cycles
       of that handshake
   * - ``critical_rank_switch``
     - t_rank 6, then 9, the other fields at the reset values. Row 700 of rank 1 is
       open in every bank but 6, row 800 of rank 0 bank 6 is open. Critical reads to
       row 700 of rank 1 in random banks other than 6 follow each other at the AR
       port, and a critical read A of row 800 of rank 0 bank 6 is queued 60, 65, 70,
       75 and 80 cycles into that stream, 10 cases in all
     - A's first read CAS on the DFI no more than 40 cycles after its AR handshake
       plus twice the rise of t_rank over 3, that is 46 and 52 cycles
   * - ``critical_full_queue``
     - timing at the reset values, row 800 of rank 0 bank 0 open. While a PHY update
       holds the command bus, 8 or 7 line writes to line Y of row 5 of rank 1 bank 0
       are taken and answered, then RQ_DEPTH - 1 normal reads of rank 1 bank 0 (rows
       6 on) and a critical read B of Y. A critical read A of row 800 of rank 0 bank
       0 has its AR handshake 0 to 7 cycles after the update ends, 16 cases in all
     - A's first read CAS on the DFI no more than 40 cycles after its AR handshake,
       and B, the normal reads and the writes answered within 600 cycles
   * - ``critical_passed_head``
     - timing at the reset values. A normal read N of row 900 of rank 0 bank 1 is
       passed over by 16 or more normal row hits of rank 1 in banks 2, 3, 5, 6 and 7,
       a batch of rank 0 bank 4 starts before N's CAS, a critical read A of the open
       row 800 of rank 0 bank 0 is queued 4, 6 or 8 cycles after the batch's first
       write CAS, and a critical read P of the open row 901 of rank 1 bank 1 10 or 14
       cycles after A, 6 cases in all
     - A's first read CAS on the DFI no more than 40 cycles after its AR handshake,
       and N, P, A, the row hits and the writes answered within 300 cycles of P's
       handshake
   * - ``critical_held_banks``
     - timing at the reset values. In each bank 0 to 7, the rank alternating, while a
       PHY update holds the command bus, 8 line writes with distinct data to one line
       are taken and answered, then a critical read of that line, with the line's row
       closed and then open, and a third time with the row open behind a normal read of
       the other rank taken first, 24 cases in all
     - the read returns the data of the last write and is answered within 3,000 cycles
   * - ``critical_stream_banks``
     - t_rcd 8, t_rp 8, t_ras 8 and t_rc 16. In each bank 0 to 7, the rank alternating,
       for 1,400 cycles the stream of ``critical_stream_writes`` with 40 line writes to
       the other banks offered at its start and about one every 33 cycles after
     - from cycle 200 of each stream, the lines written reach the lines waiting then
       and offered since, less 56, and every write has its B once the stream ends
   * - ``critical_stream_writes``
     - t_rcd 8, t_rp 8, t_ras 8 and t_rc 16, t_refi 4095. For 15,000 cycles critical
       reads of rank 1 bank 0 that alternate between rows 100 and 400 follow each
       other at the AR port, and line writes to rows 50 and 51 of the other seven
       banks of both ranks come at random, about one every 33 cycles
     - every write has its B within 2,900 cycles of its AW handshake, each window of
       5,000 cycles writes at least the lines offered in it less 56 to the DRAM, and
       issues at least 80 reads
   * - ``critical_passed_writes``
     - RQ_DEPTH 6, timing at the reset values, row 800 of rank 0 bank 3 open. While a
       PHY update holds the command bus, a write W and a normal read N of its line
       (rank 1 bank 3 row 5), 1 to 4 writes to line X of row 600 of that bank, 8 writes
       to rank 1 bank 4 and 24 critical row hits to row 800 are taken, and the hits
       pass N over 24 times. Then a normal read of X and a ninth write to bank 4 that
       starts a batch, and a critical read A of row 800 after 4 times the writes to X
       less 2 cycles or after 15 cycles, 8 cases in all
     - no write line begins on the DFI from 25 clock edges after A's handshake until
       A's first read CAS, and every request is answered within 300 cycles of A's
       handshake

In ``critical_held_bank`` the writes to X hold C, so they go ahead of the reads as
writes that hold a critical read, while L needs another row of their bank. The writes
are taken while the bus is held, so that all of them wait in the bank's write queue
when their batch starts. The first write CAS comes 2 cycles after C's handshake at the
earliest and each line takes 4 cycles, so with 7 or 8 writes some of them still wait
when L has waited 20 cycles and is late. L's DRAM bank has C and the writes waiting at
L's handshake, so the bound of the *sussex-dmc specification* (section Critical read
bound) does not apply to L. The scenario therefore checks that the writes, C and L are
all served and prints the first read CAS of C and L.

In ``critical_stream_normal`` N and the stream share bank queue 3 but not their DRAM
bank. The cap on critical reads lets one read of the stream at a time into the queue
beside N, and each one goes ahead of N as a critical read. The *sussex-dmc
specification* (section Queue heads) presents an entry passed over 16 times first, so
N waits for 16 reads of the stream and the line in progress at most. Each of them is
a row miss of its bank, 11 cycles at the reset values (t_rcd, the second CAS, t_rtp
and t_rp). N's R data therefore comes about 230 cycles after its handshake at the
latest, with its rank switch, its own activate and the return path. The run prints
N's first read CAS and the number of reads of the stream that went before it.

In ``critical_stream_late`` eight of the writes fill the write queue of rank 0 bank 5,
and the ninth, waiting for room, starts a batch of that bank. A's DRAM bank has these
writes waiting at A's handshake, so the bound of the *sussex-dmc specification*
(section Critical read bound) does not apply to A. The writes go ahead of A until A
is late, and with t_ras below t_rcd the batch's write head may close A's row soon
after A's ACTIVATE. The delays move A's handshake over the batch's first write CAS.
A is older than every read of the stream, and the rule of the pass-over count
(section Queue heads) puts it first once 16 of them have passed it over, so 17 reads
of the stream may go first with the line in progress. The specification gives no
tighter rule for a read whose bank has writes waiting. Each read of the stream takes
about 22 cycles here (the cap on critical reads, the 6 cycles to the queue head, its
own precharge and activate and t_rcd), so 17 of them take about 370 cycles, and the
batch, A's own row and the return path fit in the rest of the data bound. Each case
line prints A's handshake against the ACTIVATE, A's first read CAS and the number of
reads of the stream that went before it.

In ``critical_batch_head`` the reads of the other banks keep the idle trigger off, so
the eight writes wait in the full write queue of bank 3 until the ninth arrives and
starts a batch of that bank alone. N is older than every read of the stream and heads
bank queue 3 once 16 of them have passed it over. During a batch a normal read has a class
only for the activate of a closed bank (*sussex-dmc specification*, section Read-first
policy), so once N's row is open only the batch's own writes can move bank 3 on. Each of them needs its precharge and
activate while reads of the stream wait and become late, and the batch must end for N
and the rest of the stream to go. The placements of the ninth write start the batch
before N has been passed over 16 times, and in every case bank 3 must go on until all
its requests are answered. At worst bank 3 serves N, the 40 reads of the stream and the
eight writes of the batch one after the other. At the reset values each read is a row
miss of 11 cycles (t_rcd, the second CAS, t_rtp and t_rp) and each write one of 15
cycles (t_rcd, the second CAS, t_wr and t_rp), 571 cycles in all. A turnaround each way
for every write (t_wtr and t_rtw) and the return path add about 100 cycles, which gives
the bound of 800. Writes to rank 1 use another DRAM bank than the stream and overlap
its reads. Each case line prints N's first read CAS and the last answer, counted from
N's handshake. A case that misses the bound names the requests without an answer and
counts the CAS and ACTIVATE commands on the DFI in its last 400 cycles.

``critical_stream_slow`` has the input of ``critical_stream_normal`` with slower row
misses. Each read of the stream now holds its DRAM bank for 21 cycles (t_rcd, the
second CAS, t_rtp and t_rp). The cap on critical reads accepts two of them at a
time, and the one beside N waits out the row miss of the one before it, so bank 3 of
rank 0 has a late critical read for most of the stream. The *sussex-dmc specification* (section Queue
heads) lets a late critical read of the other rank pass an entry that has been passed
over 16 times, for up to 8 more reads. With the line in progress, at most 25 reads
of the stream may therefore go before N. N waits about 6 cycles to the queue head and
525 cycles for those 25 row misses. Its rank switch, its own activate, the 4 cycles to
the pins and the return path bring its R data to about 570 cycles, which gives the
bound of 680. A read queue without the limit of 8 keeps N waiting behind the whole
stream, and the 40 reads take longer than the bound. The run prints N's first read
CAS and R data, counted from its handshake, and the number of reads of the stream
that went before it.

In ``critical_held_passed`` W holds N, and N is older than every row hit in bank
queue 3, so each row hit that goes passes N over. The read queue counts these passes
while W holds N, and with all 24 row hits before N's first read CAS, N has reached the
count at which it goes first whatever waits (*sussex-dmc specification*, section Queue
heads). It heads the bank queue when A arrives. The ninth write starts a batch of rank 1 bank 4,
while in the third case the writes to B's line hold a critical read and go as class 7.
A's row is open and its DRAM bank has no other request waiting at A's handshake, so A
is held to the bound of 40 cycles, counted as in ``critical_passed_over``. The head of
a bank queue with a late critical read takes class 6 and stops those writes, whatever
read it is (section Read-first policy), so N goes and A follows. A scheduler that gives
that class and the stop only to a critical head lets the batch go on with A's bank
idle, and outside a batch the writes that hold B. A then waits 54 cycles with the batch in one row, 120 with it over eight rows and 56 behind
the writes that hold B, against 34, 30 and 36 cycles on the current RTL. The data bound
allows for the batch over eight rows, W and the writes to B's line going first as row
misses of 15 cycles each (t_rcd, the second CAS, t_wr and t_rp), 255 cycles, with the
turnaround, the rows of N, A and B and the return path in the rest. Each case line
prints the cycles that the row hits took, how many of them went before N, the first
read CAS of A (and of B) and the last answer, counted from A's handshake.

The *sussex-dmc interface* supports t_ras from 2 and t_rcd from 1, with t_rc at least
t_ras plus t_rp, and ties t_ras to no other field. In ``critical_short_ras`` R1's CAS may
go only t_rcd (8 cycles) after its ACTIVATE, while the bank may take the PRECHARGE that
R2 needs t_ras (2 cycles) after it. Both reads are critical and to the same DRAM bank,
and both must get their data.

In ``critical_passed_over`` X and A share bank queue 3 but not their DRAM bank, as A and
B do in ``critical_other_rank``, and the *sussex-dmc specification* (section Critical read
bound) leaves requests of the other rank in the same bank queue out of A's bound. A
normal read may take every entry of its bank queue but the last, so at RQ_DEPTH 6 the row
hits enter the queue beside X, go first as row hits and pass X over 16 times. The ninth
write waits for room in the full write queue of rank 1 bank 4, which starts a batch of
that bank, and its 32 placements move the start of the batch over the last row hits and
past them. A's AR is queued once the last row hit's first read CAS is on the DFI, so that
no other request of rank 0 bank 3 waits at A's handshake, and A's wait is counted as the
workload run counts it, from the clock edge that completes the handshake to the edge at
which the read command is sampled on dfi_*_p0.

In ``critical_held_stream`` the reads of the other banks keep the idle trigger off, so the
writes to X wait in their write queue until C arrives. C matches them and is held, and
they go as writes that hold a critical read (class 7), 4 cycles a line, and stop the read
CAS commands of the lower classes. C then goes as a critical read ahead of the normal
reads (*sussex-dmc specification*, sections Queue heads and Read-first policy). No read
of the stream may therefore go first, and one is allowed as the line in progress in the
cycle in which C's hold ends. The writes are requests of C's own DRAM bank that go
first, and their 32 cycles on top of the bound of 40 (section Critical read bound) give
C's limit of 72. At most 39 reads of the other banks are taken before C, 5 in each of
their bank queues and 4 in the parking buffer. With the writes, C and the stream, 108
lines of 4 cycles share the bus, 432 cycles. Both turnarounds, a rank switch for every
16 lines at most and the return path bring the last answer to about 490 cycles, which
gives the data bound of 560. A scheduler that raises any read at the head of a bank
queue with a late critical read to class 6 lets each read of the stream stop the writes
that hold C. All 60 reads then go before C, which waits 297 cycles with the stream of
rank 0 and 291 with that of rank 1. The current RTL gives 51 and 48 cycles with no
read of the stream first, and the last answers 436 and 389 cycles after C's handshake.
At RQ_DEPTH 2 a normal read takes a queue entry only when the queue is empty, so the
stream cannot head bank queue 3 beside C, and both schedulers give 48 cycles. Each
case line prints C's first read CAS, the number of reads of the stream before it and
the last answer, counted from C's handshake.

In ``critical_rank_switch`` A's DRAM bank is idle and its row is open, so A is held to
the bound of the *sussex-dmc specification* (section Critical read bound), with the rise
of t_rank counted once for each rank switch. The cap on critical reads lets one read of
the stream at a time beside A, and each one is ready before A's rank switch ends. A
scheduler in which the late rule stops only the writes lets each read of the stream
start A's rank switch again, and A goes once 16 of them have passed it over, 142 cycles
after its handshake at t_rank 6 and 145 at 9. The current RTL gives 30 and 33 cycles.
Each t_rank prints A's first read CAS for each case and the number of reads of the
stream that went before it.

In ``critical_full_queue`` the writes to Y hold B, and the normal reads and B are of the
other rank than A, so A's DRAM bank is idle and A is held to the bound of 40 cycles. The
update holds the bus while the queue fills, so every request waits when it ends, and the
placements move A's handshake over the first commands after it. A read queue that gives
its last entry to B leaves A in the parking buffer until the writes and B are done, 44 to
51 cycles with 8 writes and 40 to 47 with 7 at both depths. The current RTL keeps that
entry for A and gives 10 to 14 cycles. B and the normal reads are requests of B's own
DRAM bank and have no bound of their own here, and B now waits for the normal read ahead
of it, about 60 to 70 cycles after A's handshake. The bench sees no parameter of the
design, so the run takes the depth from ``+rq_depth`` (2 unless given), and ``make
sim-depth`` runs it at 6 with ``+rq_depth=6``. Each case line prints the first read CAS of A,
of B and of the last normal read, counted from A's handshake.

In ``critical_stream_writes`` each read of the stream is a row miss of 21 cycles (t_rcd,
the second CAS, t_rtp and t_rp), the cap on critical reads accepts two at a time, and the
one that waits behind the other is late for the whole stream. The writes trigger batches
of 48 lines, so at most the 48 of the trigger and one batch of 8 may wait at a window's
end, which gives the floor of lines written. A write's B waits only for its line to enter
its bank's write queue, behind the 4 older lines of the completion queue. Each of those
waits at most a batch of 8 row misses under the stream and the 2 critical reads between
batches, about 580 cycles, which gives the B bound of 2,900. A scheduler whose late head
stops the writes while its row is closed writes no line once the stream runs, and the B
responses stop once the 64 write slots are full (the oldest write without its B 13,637
cycles after its handshake on release 1.6's RTL). The current RTL writes 96 to 192 lines
a window beside about 236 reads. The run prints the lines written and the reads of each
window and the longest B wait.

In ``critical_passed_head`` the pass-over count of bank queue 1 comes from N, and P heads
that queue once N has gone, with that count, as the *sussex-dmc specification* (section
Read-first policy) allows, since the count belongs to the queue's position. A's DRAM bank
is idle and its row open, so A is held to the bound of 40 cycles. A scheduler in which a
head that is not late may stop a late head lets P stop A while A stops P, and no CAS goes
until P is late too. A then waits 41 to 45 cycles in 5 of the 6 cases (RTL ac35773). The
current RTL gives 27 to 31. The run checks that the row hits pass N over and that N
waits for the batch, so that the scenario holds, and prints A's wait for each case.

``critical_held_banks`` and ``critical_stream_banks`` repeat in every bank index the
scenarios of ``critical_held_bank`` and ``critical_stream_writes``, which use one bank.
A fault in the logic of one bank queue or of one bank's late rule shows only in that
bank, and sign-off's mutants are drawn in one instance each. With the hold of one read
queue ignored (a read held by writes to its line eligible at once), the read takes its
CAS between two of the writes and returns older data. The third case puts the held read
into the queue's second entry, since the first holds the normal read, so that the hold of
either entry is tried. With the late rule of one bank
stopping the writes while its head takes its own PRE and ACT, no line is written during
that bank's stream. Both fail on such copies of the RTL, with the fault in every bank and
in one bank alone. Each stream of ``critical_stream_banks`` offers 40 lines at its start,
since its own rate would bring fewer than the 48 that start a batch. The batch rules
then leave at most 48 lines waiting and the few that arrive while the first batch
goes, which gives the floor of 56 below the lines waiting and offered.

In ``critical_passed_writes`` N heads bank queue 3 with A behind it, takes class 6 once
A is late and stops the writes from cycle 20 (section Critical read bound, the place of
B in the table), also while its own row is closed. A command picked in cycle n is
sampled at the edge n + 5 after the handshake, so the last write line may begin at edge
24 and only the line in progress may finish after it. A scheduler that gives that stop
only to a critical head lets the batch and the writes to X go on, each write to X adding
write recovery before N's PRE: on RTL d0c4b48 one or two write lines begin after A is
late in every case, and A waits up to 46 cycles in these cases (66 with 7 writes to X).
The current RTL gives 37 to 40 cycles here. With fewer cycles between the ninth write and
A, A waits 41 to 44 cycles on the current RTL and on release 1.6's alike, since N takes
its own PRE and ACT ahead of A (*sussex-dmc design review*, RF24), so those placements are
left out, and the bench's own check of the bound would fail them.

The design uses RQ_DEPTH 2 (*sussex-dmc specification*, section Size and RQ_DEPTH),
where a normal read takes only the first entry of its bank queue and the row hits cannot
pass X. The sign-off bench runs the top with its default parameters, so ``make
sim-depth`` copies rtl/ and tb/ to build/sim_depth, sets the copy's default of RQ_DEPTH
to 6 and runs ``+test=critical_passed_over +seed=12``, ``+test=critical_held_stream
+seed=13``, ``+test=critical_full_queue +seed=14 +rq_depth=6`` and
``+test=critical_passed_writes +seed=15 +rq_depth=6`` there in the four-state simulator.
The step fails when the top's line ``parameter int RQ_DEPTH = 2`` is not found.

Code coverage
=============

Coverage is measured by the sign-off coverage check, which builds the bench
with Verilator's line coverage and merges all runs. A line point is a block of
statements, and every arm of an ``if``, of a conditional operator and of a
``case`` counts as a branch. The bar is 90% of each.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - testbench
     - lines
     - branches
   * - 0398a77
     - 1716 of 1716 (100%)
     - 615 of 616 (99.8%)
   * - 864977b
     - 1716 of 1716 (100%)
     - 616 of 616 (100%)

The branch that the earlier bench missed is the limit of the postponed
refresh count in dmc_timing, where a rank that already owes 8 refreshes drops
the next one that falls due. No refresh can issue while a PHY update holds the
command bus, so the critical run now holds one for 10 intervals at t_refi =
600. It then checks that each rank gets exactly 8 refreshes before its next
due, where a count without the limit would give 10.

On release 1.7's RTL the bench of run 040 reaches 99.9% of lines and 99.6% of branches.
The branches left are the two ECC arms named under Mutants, which scan_en low cannot
reach, and the age order between two critical entries of one rank in a read queue
(dmc_read_queue, rank_first_critical). At RQ_DEPTH 2 the second critical read of a DRAM
bank now waits for an entry below the last, so the queue never holds two of one rank.

No code is excluded from coverage and no pragma switches it off. The check
leaves out 5 points that lie in constant functions or in code that parameters
switch off.

Mutants
=======

The sign-off mutants check draws 30 mutants from all modules and 20 more from
the control logic. Each one inverts or sticks a single bit of an operator,
condition, constant or register, and it is caught when a bench run fails or
hangs. The bars are 26 of 30 and 14 of 20. The draw depends only on the RTL,
so both runs below judge the same mutants.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - testbench
     - all modules
     - control logic
   * - 864977b
     - 26 of 30
     - 17 of 20
   * - 454317b
     - 27 of 30
     - 17 of 20

We found the exact instance behind each survivor in the mutated netlist of the
sign-off run (the draw names a line, and a loop can make many instances of it),
and then applied the change by hand to a copy of the RTL to see what it does at
the ports.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - mutant
     - change
     - outcome
   * - 20
     - entry 1 of the bank 4 read queue is presented while a queued write
       holds it
     - caught by ``+test=queues``, the held read in the second entry of its
       queue
   * - 17
     - in the pick, one write head never goes before one read head of the
       same class
     - survivor, no effect at the ports
   * - 27
     - bit 1 of the write's AWQOS is stored as 0 in the write tag memory
     - survivor, no effect at the ports
   * - 28
     - the read head of bank 2 ignores the lock of a line in progress on its
       bank
     - survivor, moves one legal PRE a cycle earlier
   * - 97
     - entry 4 of the bank 6 write queue does not wait for an older write to
       its line
     - survivor, no effect at the ports
   * - 101
     - entry 5 of the bank 5 write queue does not see an older write to its
       line in entry 7
     - survivor, no effect at the ports
   * - 107
     - the timing unit is not told of the first write CAS of a line on bank 7
       of rank 0
     - survivor, no effect at the ports

Mutant 20 was missed because a normal read only ever takes the first entry of
a bank queue, since the last entry is kept for a critical read. The queues run
already held a read in the first entry behind a write to its line and checked
that it does not go in the cycle after the write's ACT. In that cycle the
write's row-hit flag is still a cycle old and does not yet stop the read's CAS,
while t_rcd = 1 makes the read ready and the long t_rtw after a read of the
next bank keeps the write waiting. The case now runs a second time in each
bank, with a normal read of the same row queued first and the held read
critical, so that the held read sits in entry 1 and would be presented first.
With the mutant the read returns the line's old data and the scoreboard
reports it.

The other six are left as known survivors, for these reasons.

* Mutant 17 sits in the order between one write head and one read head of
  the same class. Reads take classes 6, 3 and 2 and writes 7, 5, 4 and 1. The
  two heads can only share class 0, and a head of class 0 is never ready, which
  leaves the term without effect on any pick.
* Mutant 27 changes a QoS bit of the write tag row. The B sender reads only
  the ID and error bits of that row, and nothing else reads the write tag
  memory. The bit reaches no port.
* Mutant 28 lets the read head of bank 2 send a PRE to its bank in the three
  cycles after the first CAS of a line there. In the first cycle that head is
  never valid after a read line, because the pop marks the head invalid for a
  cycle, and after a write line the PRE waits for t_wr, which is at least 2.
  The second cycle belongs to the line's second CAS. Only the third cycle
  remains, after a read line with t_rtp = 1 and a critical read of another
  row queued behind the line's read. A probe of that case outside the bench
  showed the PRE 1 cycle after the second CAS on the pins instead of 2. That
  PRE meets every timing rule, and the specification does not fix its cycle,
  so a check for it would test the RTL rather than the specification.
* Mutants 97 and 101 remove the wait of one write for an older write to its
  line, and the head choice already keeps that order. Every read that probes
  the queue while the younger write is queued also finds the older one, so the
  older write holds every read that the younger one holds. It counts every pop
  that the younger one counts as a pass, from an earlier start, and it is a
  row hit whenever the younger one is. Each group of the head choice that
  contains the younger write therefore contains the older one, and the choice
  takes the oldest of its group.
* Mutant 107 drops the timing loads of the first write CAS of a line, but the
  second CAS follows exactly 2 cycles later to the same bank and rank and
  loads the same values. The counters only grow to the larger of their
  remaining and new value, and they agree again from the second CAS on. In
  the two cycles between, no CAS other than the second may go, the bank's own
  PRE is locked and a refresh of the rank waits for the line. No pick reads the
  flags that differ.

Release 1.1
-----------

The clock gating of release 1.1 changed the RTL, and the draw changed with it. On the
locked testbench alone, the frozen RTL of release 1.1 (commit 3fe7929) catches 28 of 30
mutants over all modules and 16 of 20 in control logic, against bars of 26 and 14, and
covers 100% of lines and 99.7% of branches. Four survivors are the release 1.0
survivors under new numbers: 20 (17 above), 98 (97), 103 (101) and 109 (107). The two
new ones are a lost reset on the gated part of a queue head.

* Mutants 4 and 96 take the reset off the head fields of one write queue and one read
  queue (index, request, hit and the hold or critical flags), which since release 1.1
  sit behind the head gate. After reset the head's valid flag is 0 and its gate stays
  shut until the first push into the queue. That push enables the gate in the cycle
  after it, in which the head fields load from the new entry, and the valid flag rises
  at the same edge. The fields are read only while the valid flag is set, by the pick,
  by the read queue's write-pop select and by the timing unit's gates, so their value
  after reset reaches no port. The gate-level runs of sign-off, from random starts,
  exercise the same case.

Release 1.4
-----------

The RTL of release 1.4 (commit 8a76371) gives a new draw. With the bench of commit
fdae602 it catches 27 of 30 mutants over all modules and 16 of 20 in control logic,
after 8 set aside by sign-off's rule and drawn again. Six survivors are known ones. 4
and 96 are the lost resets of the queue heads above, and 98, 103 and 109 are release
1.1's mutants of the same numbers and lines. Mutant 22 sits on the same term as
release 1.0's mutant 17, and the mutated netlist shows its instance comparing the class
of a write head with that of a read head, which can only be equal at class 0.

Mutant 19 is new. It keeps bit 4 of the R sender's normal candidates at the slot's
ready flag, so a critical line in slot 4 also counts as normal. The sender takes a
normal line only while no critical line is ready, and then slot 4, if ready, is normal
anyway, so the pick and the start slot are the same with and without the mutant.

The two release 1.1 branch points that the bench does not reach are the implicit else
arms of the ECC counters, whose block is clocked only on a clear or an error since
release 1.1, so with scan_en low those arms cannot be reached.

RTL with ctrl_accept and the line queue
---------------------------------------

Survivor 7 of this RTL's draw inverts the readiness flag of entry 0 (bank_ready[0])
in the read queue of bank 1 alone. The flag only takes part in the queue's choice
among its critical entries, which the bench of commit e71ff6d checked in bank 4
alone. Applied by hand to a copy of the RTL, the mutant passed all twelve runs of
that bench in both simulators. With B in entry 0 the inverted flag holds A back only
while B's bank cannot go on, and in a trial of the bank 1 case at the reset timing
A stayed within its bound at 30 positions in the drain. With A in entry 0 the queue
presents B until B's first CAS, so A waits out B's precharge and activate. The bank 1
cases of ``critical_other_rank`` set up that order, and the critical run now fails
on the mutant in 6 of those 10 cases in each simulator, with A's first read CAS 50
to 54 cycles after its handshake. On the RTL it passes, with A at 22 cycles at most
in bank 1. The RTL of release 1.4 (commit 5e44f66) fails all 10 bank 1 cases and 2
or 3 of the 20 in bank 4. Sign-off's mutants check of run 036 on this bench caught 27
of 30 and 17 of 20, survivor 7 among them. The survivors left are 4 (a write queue's
head register without reset), 19 (the R sender's normal candidates), 23 (an order term of
the pick) and, of the control logic, 97 (a read queue's head_critical without reset), 99
and 104 (the write queue's wait for an older write to its line).

Release 1.6
-----------

The mends of release 1.6 give a new draw. CI's sign-off run on commit f8b421f caught
27 of 30 mutants over all modules and 17 of 20 in control logic, and covered 100% of
lines and 99.7% of branches, the two ECC arms above being the points left. The
survivors are of the same kinds as before: 4 (a write queue's head register without
reset), 19 (the R sender's normal candidates), 23 (an order term of the pick) and, of
the control logic, 97 (a read queue's head_critical without reset), 99 and 103 (the
write queue's wait for an older write to its line, in banks 6 and 5).

Release 1.7
-----------

The mends of release 1.7 give a new draw. The full sign-off runs on the new layout, with
the bench before ``critical_held_banks`` and ``critical_stream_banks``, caught 25 of 30
mutants over all modules, below the bar of 26. Two survivors were new and sat in one
bank each: the closed-row write stop inverted in one bank's late rule (mutant 0), and the
hold of one entry of bank queue 4 ignored (mutant 29). The tests of one bank could not
reach them, so both scenarios now run in every bank index. The clean run of commit
d3f34b2 (run 040) caught 26 of 30 and 17 of 20. Mutant 0 is caught, and mutant 29
survived, since it ignores the hold of the queue's second entry only, where the held
read never sat. The third case of ``critical_held_banks`` puts it there, and fails on
copies of the RTL with that entry's hold ignored in every bank and in bank 4 alone.
On the release commit c58eb4f, CI's sign-off run and the ``--release`` run of A caught 27 of 30 and 17 of 20, mutant 29 among them. The survivors left are of the same kinds as before: 4 (a write queue's
head register without reset), 20 (the R sender's normal candidates), 25 (an order term
of the pick) and, of the control logic, 97 (a read queue's head_critical without reset),
99 and 103 (the write queue's wait for an older write to its line).

ECC error address
=================

ECC_ADDRESS holds the address of the first uncorrectable error as the *sussex-dmc
interface* describes in section ECC error address, and the run ``+test=ecc_address
+seed=11`` checks it.

The reference model keeps ECC_ADDRESS by that rule. The DDR2 model reports every data
cycle that it sends with an error, with the clk cycle in which the DFI input register
takes it, and the model decodes its four words as the specification's code does. Every
ECC check of the bench compares ECC_ADDRESS with the model under the mask 0x3FFF_FFC3,
so bit 1 is read as well.

The run covers each row of the interface's table in turn.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - outcome in the interface's table
     - step of ``+test=ecc_address``
   * - corrected error, nothing held
     - one line with a corrected word, then one with two corrected words
   * - corrected and uncorrectable words in one data cycle
     - one beat with a corrected and an uncorrectable word, both counters checked
   * - any error while an address is held
     - an uncorrectable line, a corrected line and the two-word line again
   * - ECC_CLEAR while an address is held
     - the clear, then a corrected line and an uncorrectable one are taken
   * - control reset alone, in mid-traffic
     - rst_ctl_n with error reads on their way, then the first ECC_ADDRESS read
       (held value with bit 1) and the counters after the traffic
   * - core reset alone, in mid-traffic
     - rst_n with error reads on their way, then the first ECC_ADDRESS read (0)
       and the counters, and errors taken again after bring-up
   * - error in the same clk cycle as the clear reaches the core
     - the clear sweep below

The clear reaches the core a fixed number of cycles after its AXI4-Lite handshake,
and that number is not part of the specification. The sweep therefore tries every
latency from -16 to +47 cycles, and one latency must explain all three registers in
every trial. Each of its 40 trials reads six lines of one row, whose data cycles all
hold errors, and starts the clear one cycle later than the trial before. The lines are
built so that the cycle after each of their two uncorrectable words belongs to another
line, and one uncorrectable word falls on an odd and one on an even cycle, because the
handshake and the stream both keep to a grid of two clk cycles. With seed 11 one latency
fits (1 cycle after the handshake), and in the four-state simulator the clear meets an
error cycle in 23 trials and an uncorrectable one in 2. The sweep fails when no trial
puts an uncorrectable cycle under the clear.

Four faults of the hold logic are kept in tests/cases as patches of dmc_return, each
with the check that must catch it, and ``make ecc-address-cases`` runs them.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - caught by
   * - bit 1 not cleared by ECC_CLEAR
     - ECC_ADDRESS read after the clear (also by ``+test=errors``)
   * - no hold, every error writes the address
     - the uncorrectable error while held (also by ``+test=errors``)
   * - an uncorrectable error in the clear's cycle is taken
     - the clear sweep only
   * - bit 1 without reset
     - the first check in four states, which reads X, and the first read after
       rst_n alone in Verilator

Proofs
======

Two proofs run as steps of ``scripts/signoff.sh`` among the base's own checks. Each has a
bad case in tests/cases that must fail, so a step that passes on anything is caught.

Routed netlist against the RTL
------------------------------

Sign-off's own rtl check pairs the routed base's registers with the RTL by name and proves
most compare points, but it leaves a few to 20,000 random cycles, and which ones depends on
the netlist. On the layout of run 040 they are the next states of the ECC decoder's parity
registers of words 0 to 3 and its syndrome bit 1 of word 1 (u_return.u_ecc_decode), and of
bits 2 to 5 of u_scheduler.write_total.

``make base-equivalence`` proves the netlist of 6_final against the RTL with the
equivalence tool, with scan_en held low as in CI's own proof after global placement. The
tool leaves registers free and compares the outputs and the SRAM pins over every reachable
state, so we make each listed register an output of both designs (listed in
signoff/random_points.txt, which ``make random-points`` holds to sign-off's list) to have
it proved as a compare point of its own. The step fails unless the tool's report shows
every compare point compared and proved, none open, one-sided or skipped, every output
among them, and no budget spent. It then names each listed register as proved. The ECO's
equivalence step is judged on the same report fields.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run 040, routed base
     - result
   * - compare points
     - 4641 of 4641 proved (459 outputs, 3132 SRAM pins)
   * - the 9 registers of sign-off's random cycles
     - all 9 proved
   * - run time on 6 threads
     - 32 s in the tool
   * - bad case (``make base-equivalence-cases``)
     - fails on u_return.u_ecc_decode.g_word[0].parity

The bad case turns the xnor2 in front of word 0's parity register into a nor2 before the
netlist is written, and the tool shows the register differing from the RTL.

R output queue
--------------

The R output queue of dmc_return holds three entries and is read as
``queue_entry[queue_read_pointer]`` with a 2-bit pointer, so synthesis warns that the read
can pass the last entry. Both pointers wrap from 2 to 0, which keeps the read in range,
and ``make prove-queue`` proves it. A checker bound into dmc_return (formal/) asserts
that the write and read pointers stay at or below 2 and the count at or below 3 in every
cycle after a reset in the first cycle, with every input of dmc_return free. Its clock
gates and SRAMs are cut, so their outputs are free as well. The proof is unbounded (PDR),
and the step fails unless the run ends in PASS with all three assertions proved. The
RTL's own assertions in dmc_return assume its surroundings and are left out of this
proof. The count has two bits, so its bound follows from its width.

On the frozen RTL of release 1.1 the three assertions are proved in 5 s. The bad case
(``make prove-queue-cases``) lets the read pointer wrap at 3 instead of 2, and the read
pointer assertion fails at step 15 in about a minute.

Reset crossings
===============

The control reset enters the clk domain through the synchronizer
u_csr.u_control_reset_core, whose output clears u_csr.link_ready asynchronously. The
link can therefore fall inside the setup and hold window of a clk edge, and two
registers that read it for one decision can resolve it differently. Each request (CTRL,
load, command and ECC clear) is taken from the link by one accept register, and the rest
of the request follows that register. The other registers that read the link are the
link itself, its copy on clk_ctl, the clear of the core reset flag and those that align
a request toggle while the crossing is down. Sign-off's crossing check does not judge
reset-domain crossings, so ``make reset-crossings`` checks this rule on the structure of
the RTL.

The check reads the whole RTL flattened, with each clock gate and synchronizer kept as a
cell of its own. It finds the registers of the synchronizer's clock that the
synchronizer's output resets, and lists every register whose next state reads one of
them through logic alone, with its clock. The enable of a clock gate (dmc_clock_gate)
counts as an input of every register behind that gate, because the gate's latch lies
inside a kit cell and the registers behind it carry the decision. The list must equal
scripts/reset_crossings.tsv, which gives each allowed register with its clock and
reason, and the step fails on a register missing from that file or a listed register
that reads no link. It runs in CI and in ``scripts/signoff.sh``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - result
   * - commit c16aba9, CTRL taken by ctrl_accept
     - PASS, 11 registers read u_csr.link_ready, 10 on clk and link_ready_control on clk_ctl
   * - the commit before, CTRL taken from the link
     - fails on enable_core and dfi_init_start, and ctrl_accept is not found
   * - bad case (``make reset-crossings-cases``)
     - fails on enable_core and dfi_init_start, which take a CTRL write from the link again
   * - run time
     - 6 to 7 s on one thread, 4 to 5 s of it in Yosys
