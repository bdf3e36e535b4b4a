009: mutants met after better tests
===================================

Run 006 caught 23 of 30 mutants drawn over all modules. New bench checks, each written
from the specification, raised that to 26 of 30 on RTL commit 874a096 with the bench of
commit 80524a8; the control group caught 15 of 20 (14 needed). The sign-off command's
mutants check passes, in the CI run of commit e935e38::

    PASS  mutants      2 of 2 items passed, 277 s

The new checks are in the runs ``+test=writes`` (all 64 write slots take their W beats
while BREADY is low) and ``+test=queues``, a new run that holds the command bus with a PHY
update so that requests build up in every queue, then releases it. It checks that a normal
read passed over 16 times goes first, that a critical row hit to the other rank is not
starved by normal row hits, that a read held by a write to a line whose write-queue entry
was reused is issued promptly, and that a lone write waits for a batch while reads keep
coming.

Nine mutants still survive, and stay listed here:

=========  ==================================================  ===========================================
Mutant     Place                                               Why no bench run fails
=========  ==================================================  ===========================================
17         scheduler, order within a class (``goes_before``)   no check written for the fallback order
20         read queue, a held read made eligible               the turnaround rule blocks the held read
                                                               whenever its write is a row-hit head
27         AXI slave, write tag bit 5 (write QoS)              the write QoS is stored in the tag only and
                                                               reaches no output
28         scheduler, precharge guard between a line's CAS     no stimulus made the scheduler pick that
                                                               PRECHARGE, even with t_rtp of 1
97, 103    write queue, the flag that holds a younger write    age order already keeps writes to one line
           to a line behind an older one                       in order
98, 101,   scheduler, turnaround rule for one pair of heads    checks of the rule over all heads pass
104                                                            on the mutants
=========  ==================================================  ===========================================

Mutant 27 points at a field that serves no function: the plan's tag layout keeps the write
QoS, and nothing reads it. Mutants 97 and 103 point at logic that may be redundant with the
age order. Both are left for the next RTL review rather than changed to remove a mutant.
