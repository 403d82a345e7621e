Mutants after the bench was sharpened
=====================================

B3 ran ``signoff run signoff/vam.toml --only bench,mutants,coverage`` on the
bench of commit b38139f (RTL of 9df37bb). Bench 16 of 16 items;
mutants 27 of 30 caught over all modules (26 needed) and 16 of 20 in
control logic (14 needed); coverage 99.9% of lines and 99.4% of branches.

The checks added for B2's survivors caught three of them: the running
minimum of the victim picker (``victim 2766 count 22, expected segment
2762``), the AXI write address taken at the wrong time (SLVERR in every
run), and the count bank's open-entry condition. Seven survive:

============================= ===================================================
mutant                        why it survives
============================= ===================================================
relocation take during the    a relocation accepted at the first reset edge is
reset entry (vam_intake)      discarded by the reset in both designs; no port
                              shows a difference
sensor clock mux select       only test mode uses that input; with test_mode
(vam_clock_mux)               high readings still come every 16 cycles
bus clock gate test enable    only scan_en drives it, and scan_en high also
(vam_clock_gate)              shifts the chains in the scan-inserted netlist
count bank age counter        no difference found in any case where the
(vam_count_bank)              specification fixes the order
stale-answer block            the stale answer always arrives before a new
(vam_regs)                    access can, even with the count store busy
flush start empty test        the register transfer takes longer than the one
(vam_front)                   cycle that the intake stage holds a write
completion room in the bank   the 16-relocation limit keeps the completion
(vam_bank)                    buffer from filling; not confirmed by a proof
============================= ===================================================

The bench's bound on the wait for a victim (4,096 cycles, the bench's own
figure and not the specification's) catches the open-entry mutant at 4,336
cycles while the design reaches 3,873. That margin is thin: with another
random stream the design itself has reached 5,831 cycles. The check is
listed as a weakness.

Mutants after the directed south-port run
-----------------------------------------

B4 ran ``signoff run signoff/vam.toml --only design,bench,coverage`` and then
``--only mutants`` on the bench of commit 4722423, with the scan ports held by
``[[inserted]]``. Bench 16 of 16 items; mutants 28 of 30 over all modules and
16 of 20 in control logic; coverage 99.9% of lines and 99.4% of branches.

The victim-wait bound is now derived from the segment length (16,192 cycles)
instead of the bench's 4,096. The gc run therefore no longer catches the count
bank's open-entry mutant, but ``test=south`` preloads its first LBAs in
segment 0 and catches it as a wrong count (``segment 0 count 18``). The bus
clock gate's test-enable mutant is set aside by the command, since
``[[inserted]]`` holds ``scan_en`` at 0. The other six survivors of the table
above remain.

Mutants after the directed survivor cases
-----------------------------------------

The bench of this change was run on the RTL of 9df37bb with
``signoff run signoff/vam.toml --only design,bench,coverage`` and then
``signoff run signoff/vam.toml --only mutants -j 4``. Bench 16 of 16 items,
coverage 99.9% of lines and 99.4% of branches, ``updates_per_kcycle`` 991.
Mutants 29 of 30 caught over all modules and 18 of 20 in control logic. The
bus clock gate's test-enable mutant is set aside as before.

Three survivors are caught by new directed phases. Each check was first seen
to fail on a copy of the RTL with the mutation applied, with the same message
as in the sign-off run.

The bank's completion room is caught by ``test=reloc``. Relocation hits are
streamed with every other one for one map bank, while held releases of
relocations that missed are let go, so the completions outnumber the
arbiter's grants. The busy bank then compares its next relocation while its
last completion still waits for a grant. With ``cpl_room`` stuck at 1 the
bank reads the next word anyway and overwrites the stalled relocation, which
never completes (``relocation tag 2e to 0050151 completed with kind 1,
expected 2``). The earlier reason did not hold, because the relocation limit
bounds the completion buffer and not the bank's own completion register,
which waits in a round robin of four banks and the release path.

The sensor clock mux select is caught by ``test=bus,sensor``, which raises
``test_mode`` with SENSE set and expects readings to go on arriving, because
the sensor registers then run on ``clk``. With the select inverted at the
mux's test input the sensor clock stays low in test mode (``0 sensor readings
in 100 cycles with test_mode high``). In function mode the same mutant adds
``clk`` to the sensor clock while ``divider[3]`` is low. Readings still leave
every 16 cycles with the same data and only arrive sooner after SENSE is set,
which the specification does not bound.

The stale-answer block is caught by ``test=reset``. Host writes to the open
segment and relocations to a destination in the same count bank alternate
every cycle, so that bank's queue never has the free slot that admits the
side lane, and a CLOSE waits there for as long as the 16 relocations last
(about 32 cycles). An AXI reset then loses the CLOSE, and the first access
after it, a COUNT_DAT read of another segment, must return that segment's
word. Without the block the read is passed to the store and is answered by
the CLOSE (``response 0 data 000083fe, expected 03fe``). Sixteen reset offsets
are tried, and offsets 4 to 15 catch the mutant. At offsets 0 to 3 the reset
comes before the CLOSE reaches the store.

Three survivors show no difference at any port within the specification.

The relocation take during the reset entry changes nothing at the ports.
``ready_hold`` rises on the first edge that samples ``rst_n`` low (E0), and
the unit resets take effect on E3, after the port register and the reset tree.
The intake readies inside the front end are registered, so the mutant can
count takes only on E1, E2 and E3. Those takes reach the intake register, the
relocation counter, the hash stage and the increment register of the count
store, and all of these are reset on E3, before anything is written to a bank
queue or a count word. At the end of the reset ``ready_hold`` falls on the
edge on which the front-end reset ends, when the intake readies are already
low.

The count bank age counter is cleared while the queue head is empty. With
that term stuck the counter keeps running after an issue, so a lone update
that reaches an empty queue 15 or more cycles after the last issue is issued
at once instead of after 15 cycles. Only the time of the count write and the
merging of updates change. The specification lets the block merge updates or
not, a COUNT_DAT access is queued behind the updates and forces them out,
STATUS.QUEUED shows the pending update in both designs, and neither the scan
time nor the age of ``vic_count`` is bounded.

The flush start empty test, when stuck, lets the flush leave DRAIN with a
write in the intake register. That needs a take on edge k, with the intake
ready computed on edge k-1 from INTAKE set and no flush pending, and with
INTAKE clear and the flush in DRAIN after edge k. The CTRL write that clears
INTAKE and the COMMAND write that starts the flush would then take effect
within two edges of each other. Two register writes take effect at least 8
``clk`` edges apart, since the answer, the write response, the next address
and data, and the request toggle each take one ``axi_clk`` period. The least
spacing seen over all runs is 8 edges. A core reset clears INTAKE and the flush
state on the same edge.

============================= ==================== ==========================
mutant                        before               after
============================= ==================== ==========================
relocation take during the    survived             survives, no difference
reset entry (vam_intake)                           at a port
sensor clock mux select       survived             caught, ``test=bus,sensor``
(vam_clock_mux)
count bank age counter        survived             survives, write time and
(vam_count_bank)                                   merging only
stale-answer block            survived             caught, ``test=reset``
(vam_regs)
flush start empty test        survived             survives, register writes
(vam_front)                                        8 edges apart
completion room in the bank   survived             caught, ``test=reloc``
(vam_bank)
============================= ==================== ==========================

============================= ==================== ==========================
figure                        before               after
============================= ==================== ==========================
mutants, all modules          28 of 30             29 of 30
mutants, control logic        16 of 20             18 of 20
line coverage                 99.9%                99.9%
branch coverage               99.4%                99.4%
``updates_per_kcycle``        991                  991
============================= ==================== ==========================

``signoff run signoff/vam.toml --only gatesim -j 4`` then passed 24 of 24
items with this bench, on the synthesized netlist and on the final netlist of
run R2, so the new phases, the one with ``test_mode`` high included, also
pass on both netlists.

The count bank age counter
--------------------------

The survivor is number 91 of the draw of S4: in ``u_count.bank[6].u_bank``
the term ``~slot[0].valid`` of the clear of ``age`` is stuck at 0. Its effect
was followed on the RTL and on a copy of the RTL with this one change (bank 6
alone, as drawn). Both ran the 12 runs of the bench in Verilator 5.046, built
by hand outside the command, and every output port was compared in every
cycle. All 24 runs pass.

In the design a lone update that enters an empty queue on edge E0 finds
``age`` at 0, because the clear acts on E0 while the head is still empty.
``age`` reaches 15 on E15, the head is issued in the cycle after E15, the
word is read on E16 and the lane is written on E19. An update of the same
segment that arrives before E16 is merged into the entry. A second entry, a
sealed entry, and the side lane waiting for the bank (CLOSE, COUNT_DAT, a
victim's clear) all issue the head at once.

In the mutant ``age`` is not cleared while the queue is empty. It keeps
counting from the last issue and stops at 15, so an update that enters a
queue that has issued nothing for 15 cycles is read on E1 and written on
E4, 15 edges early. After a shorter gap it waits for the rest of the 15
cycles. An update that the design would have merged into the entry arrives
after the entry has left and forms an entry of its own. When nothing else
issues it, that entry is written on E20, one edge after the design's merged
entry. The order of each segment's updates is the same, and only the write
edges, the merging, and the read slots left to the victim scan change.

The ports see those edges in three places, and the specification bounds
none of them:

- Victim count. In ``test=gc`` a decrement of segment 118 (bank 6, word 14)
  reached the bank's queue 8 cycles before the scan read that word. The design read the word before its write and later
  offered segment 118 with ``vic_count`` 4. The mutant had written it 5
  cycles before the read and offered 3. The next decrement, 400 cycles after
  the read, is shown by neither. Yotei-VAM interface, Victim, defines
  ``vic_count`` as the count read during the scan and excludes only
  decrements that arrive after that read. Its Counts section fixes the order
  of a segment's updates but gives no time by which an update takes effect,
  so both values are allowed. The bench's check that ``vic_count`` is not
  below the segment's count holds for both.
- STATUS. In ``test=regs`` a decrement of segment 6 at count zero entered
  bank 6 in cycle c. The STATUS read answered at c + 10 returned 0x248
  (QUEUED) from the design and 0x260 (COUNT_ERROR, no QUEUED) from the
  mutant. The design wrote the word at c + 19, and its poll ended 16 cycles
  after the mutant's. The Registers section defines QUEUED as a count update
  pending and gives no time for it to clear.
- Merging. An increment and a decrement of one segment at a limit, less
  than 16 cycles apart, are one sum of zero in the design and two updates in
  the mutant, one of them refused with COUNT_ERROR. The Counts section lets
  the block merge updates of one segment or not, so both outcomes are
  allowed. This follows from the RTL and did not occur in the runs. Bank 6
  issued 470 entries in ``test=gc`` in both designs.

An indirect count read does not see the mutant. CLOSE and COUNT_DAT reach
the bank through the side lane, whose waiting flag issues the head at once
in both designs, and the access is admitted only as the queue empties, so
the word returned and the edge of the answer are the same. In ``test=regs``
the COUNT_DAT write of segment 6 just before the decrement was issued on the
same edge in both designs, although the mutant's ``age`` stood at 15. The
ten runs other than ``test=gc`` and ``test=regs`` were identical at every
port in every cycle.

A check could catch the mutant only through a time by which an update must,
or must not, take effect, or through the merge. The specification gives
neither, so the bench is unchanged and the mutant stays a survivor. ``signoff run signoff/vam.toml --only design,bench``
passed on this checkout (bench 16 of 16 items, ``updates_per_kcycle`` 991),
and the mutation figures stay at 29 of 30 and 18 of 20 from S4. The mutants
check was not run again.

The bank pointer reset
----------------------

This fault is not in the command's draw. With the reset assignment of
``pointer`` removed from ``vam_bank``, each bank's round-robin pointer keeps
its value through a core reset. The interface says that the pointer is 0
after a core reset, so the first miss after the reset to a set whose ways are
all valid and dirty must evict way 0. At b6fad1e the fault passed every run
of the bench (B8, 16 of 16 items), because no run moves a pointer before a
core reset and then fills a set after it. In ``test=reset`` the pool of 600
LBAs holds at most eight in a set, and the four-state reset simulation
drives no traffic.

``test=reset`` now ends with that case. Misses to one set of each bank move
bank b's pointer to way 1 + b mod 7, a core reset follows, one set of each
bank is then filled with eight dirty ways, and the next miss to it must write
back the LBA in way 0. B7 ran the bench on a copy of the RTL with the fault
and both ``test=reset`` runs fail:

.. code-block:: text

   fail run/test=reset,seed=1: BENCH FAIL cycle 32150: writeback lba d1d65d74 loc 0240001 expected by no eviction or flush
   fail run/test=reset,seed=2: BENCH FAIL cycle 34884: writeback lba dd3198c2 loc 0260001 expected by no eviction or flush

B6 ran the same bench on the RTL: 16 of 16 items passed, with the same bench
figures as S16 (``updates_per_kcycle`` 991, ``register_transfer_cycles_max``
22). Its ``test=reset`` runs took 38,069 and 40,991 cycles, against 36,171
and 39,105 for the earlier bench in B8. All three runs were ``signoff run
signoff/vam.toml --only bench`` at 6 or 8 jobs. The mutants check was not run
on them.

The mutants check then ran in CI at ce4da0b, on a clean checkout with R19's
synthesis beside it at 8 threads: 29 of 30 over all modules
and 17 of 20 in control logic, against 18 of 20 in S16 on the same RTL. The
extra survivor is number 101, bit 2 of ``owed[i] - 3'(take[i] & owing[i])``
in ``vam_count`` stuck at 0. Its proof reached ABC's limit of eight time
frames with no output failed, so the command counted it as undecided. S16
reported one control mutant proved equivalent and replaced, and its
``mutants.csv`` was not kept, so whether that was number 101 is not known. The bit is 0 in every
reachable state, because ``made`` is at most 3, so ``owed`` is at most 3 and
the difference never reaches 4. No bench check can catch it.
