Run B5: victim scan wait under three loads
==========================================

The victim picker reads the count words in the idle read slots of each count
bank, so a scan has no bound in time while a bank reads in every cycle. B5
measured how long the block went without offering a victim under three
loads. It ran the bench's victim measurement (``+test=victim``, which none of
the twelve sign-off runs selects) with the bench of the commit that adds
this record and the RTL of 98fd07e, built by
``signoff run signoff/vam.toml --only design,bench`` and then started once
for each load and seed::

    build/signoff/vam/bench/obj/bench +verilator+seed+1 +test=victim +victim_load=hits +seed=1 +period_ns=1.176

Segments 1,024 to 1,423 are closed through CLOSE first, so a closed segment
exists throughout, every ready is high and ``vic_ready`` stays high. Each
window is 50,000 cycles. The wait runs from the edge at which a victim is
taken (or the last edge without a closed segment) to the next edge with
``vic_valid`` high. The hit load writes 192 LBAs once and then rewrites them
at random at full rate, and the bench fails on any miss. The uniform load
writes random LBAs as the workload run does.

======= ==== ========= ================ ============= ===================
load    seed victims   longest wait     host writes   writes whose
                       (cycles)                       decrement meets the
                                                      increment's bank
======= ==== ========= ================ ============= ===================
hits    1    5         16,452           49,780        49,206
hits    2    5         16,458           49,827        49,254
hits    3    5         16,462           49,826        49,250
hits    4    4         16,469           49,889        49,314
idle    1-4  338       148              0             0
uniform 1-4  320       157              49,668-49,759 0 (seed 1)
======= ==== ========= ================ ============= ===================

Under the hit load nearly every write puts an increment and a decrement into
the open segment's count bank, which then issues a read in nearly every
cycle. The read slots themselves are inside the block and were not counted.
The longest wait is about one segment's life and ends soon after the open
segment closes, because the supply hands out consecutive segment numbers and
the next open segment lies in another count bank. A supply whose segments
share one count bank would make the wait longer, which was not run. The
figure is above the 16,192 cycles that ``test=gc`` allows when it supplies
host segments from victims alone at full write rate; that run's wider
address pool gives 3,873. Each window took about 0.5 s of simulation, and
every run ended with BENCH PASS after the bench's final checks.
