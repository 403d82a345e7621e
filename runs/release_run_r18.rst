Run R18: release 1.3
====================

R18 was ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a fresh clone
of 729f949 with ``build/`` linked to an empty folder
(``/var/cache/vam-r18``). The RTL is that of b97ad75, with the count store
mend of f3e2203, and the ECO stage routes in up to six rounds. It ran from
2026-12-27 23:36:47 to 2026-12-28 02:45:41 (3 h 8 min 53 s; GNU time's
peak resident set 30,570,260 kB, in the detailed route), and every step of ``make signoff``
passed: the flow to GDS, the four-state reset simulation, the bank bench's
set write latency, the SLVT share of the final database, the spare cell
table, both scan simulations, sign-off S16 (SIGNOFF PASS vam: 29
passed), the hand-off and its read-back. R16 and R17 before it are recorded
in :doc:`release_run_r16`.

Stages
------

S15 (on R16's database) shared the machine with R18's first 28 minutes,
and a clock figure reading of R18's final database ran beside its scan
simulations. The release sign-off S17 ran beside the hand-off.

========================= ========== ============================================
stage                     ended      figures
========================= ========== ============================================
synthesis to scan         23:40:31   12,161 flops, 50.14% at the floorplan; 84
                                     spare groups, 72 spare flops chained (12
                                     removed)
placement                 23:47:29   77,439 cells, +108.0 ps setup at SS
tree and hold             23:56:11   78,231 cells, +17.1 ps; 22 far registers
                                     moved; 4,023 and 56 hold buffers (func,
                                     shift)
global route              00:03:16   82,315 cells, +5.1 ps; 300 and 8 hold
                                     buffers
detailed route            00:51:41   45 min, 0 violations, 29.9 GB peak
ECO repair                00:55:24   5 far registers moved, 34 hold buffers
                                     (FF, 32 func and 2 shift), two nets split
                                     in the fast session and two in the slow,
                                     87 nets to route
ECO routing               01:20:31   three rounds, 14, 1 and 0 markers,
                                     25 min, 7.3 GB peak (window sessions)
final stage and GDS       01:22:39   82,661 cells, SLVT 28.11%, router check
                                     PASS, +35.9 ps setup at SS (flow)
own target checks         01:23      four-state 18 passed; bank 37,968 passed,
                                     set write latency 7; SLVT 28.1%; spare
                                     table 828 cells, 72 flops
scan shift                01:30      8 chains, 12,233 registers, passed
                                     (simulation 396 s)
scan capture              01:40      four patterns, 12,233 bits each, 0 wrong,
                                     0 unknown, passed (530 s)
sign-off S16              01:56:55   SIGNOFF PASS, 29 passed, 17 min 3 s
hand-off and read-back    02:45:41   ``make handoff`` and ``make check-views``
                                     passed, 0 failures
========================= ========== ============================================

Round 1 of the ECO routing left end-of-line keep-outs on M5 between the pins
of ``bus_in_data[248]`` and ``[250]`` at the west edge, as in R16, and round
2 one corner spacing marker in ``u_bank3``. Each round's check session took
about 5 minutes (R14's 3).

Sign-off S16
------------

S16 is the ``signoff run signoff/vam.toml -j 8 --record`` that
``make signoff`` starts; its report is ``runs/reports/S16_report.json`` and
its figures are in ``runs/signoff.csv``::

    SIGNOFF PASS vam: 29 passed; not applicable: frozen, antenna, levels, faults, record

====================================== ==========================================
figure                                 S16
====================================== ==========================================
setup, function, SS / TT / FF          +28.3 / +159.7 / +218.1 ps
setup, shift, SS / TT / FF             +6,322 / +6,499 / +6,583 ps
hold, function, SS / TT / FF           +7.6 / +8.8 / +5.3 ps
hold, shift, SS / TT / FF              +8.0 / +9.0 / +5.4 ps
static drop, VDD / VSS / VDDS          1.92% (13.4 mV) / 1.33% (9.34 mV) /
                                       0.49% (3.45 mV)
power (workload, TT)                   155.1 mW, 126.8 mW of it in the macros
clock-pin slew, TT                     52.05 ps, ``u_bus/bus_out_data[70]``
cells                                  76,772 synthesized (69,782 without
                                       buffers and ties), 82,661 placed
cell and macro area                    11,605 + 24,817 um2, utilization 53.37%
routing                                0 opens, 0 shorts, 0 router violations
drc                                    0 judged markers; 128,892 markers in
                                       the 18 rules that stock blocks break,
                                       not judged; 146 of 726 windows
coverage, mutants                      99.9% lines, 99.4% branches; 29 of 30
                                       and 18 of 20 mutants killed
====================================== ==========================================

The worst VDD point lies where ``clkbuf_macro_23`` and
``clkbuf_leaf_495_clk_regs`` sit together at a row end, at (185.4, 82.9)
um; the worst VSS point is at ``clkbuf_macro_19`` (184.8, 165.8 um).
R14's were both at ``clkbuf_macro_20``. The VDD figure leaves the top 0.08%
of the 2% limit. Because ``--record`` writes the figures, S16's record item
compared nothing; the three bench figures that the mend moved are explained
in :doc:`release_run_r16` (S15).

Release sign-off S17
--------------------

S17 was ``signoff run signoff/vam.toml --release -j 4`` in R18's clone at
729f949, whose ``runs/signoff.csv`` S16 had just rewritten, from 01:58:59 to
02:26:50 (27 min 51 s) beside the hand-off::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS vam: 30 passed; not applicable: frozen, antenna, levels, faults

Every recorded figure equalled the measured one. The release commit adds
S16's figures in ``runs/signoff.csv`` and changes no file that the flow,
the bench or sign-off reads besides it, so S17 was not repeated there.

Hand-off and read-back
----------------------

``make handoff`` wrote the views of the final database and ``make
check-views`` read them back from 01:57 to 02:45 with no failure::

    lef: 1156 signal pins, outline 326.16 x 218.16, supplies VDD VSS VDDS, 3 obstructed macro kinds
    top level func_typical: early_clock_to_output    24 figures, model minus flat from -0.001 ps (miss_lba[20] fall) to +0.030 ps (bus_out_data[156] rise)
    held shift_fast: 3404 figures with scan_en held, 3404 of them within 0.001 ps of the scan_en free model's; 8 figures with scan_en free alone (8 at scan_en)
    sdc func_fast: worst hold 5.327 ps (constraints), 5.327 ps (hand-off)
    PASS: 0 failures, 0 notes; checked lef, liberty func_fast late and early, ...

Every late and early model figure lay within 0.001 ps of the flat timing,
and the largest optimism at the top level was 0.030 ps. The integration
notes give the figures in full.

Not run
-------

No ECO or metal-change script was applied to R18's database. The release
sign-off was not repeated at the release commit (see S17). The VDD drop's
worst point was not analysed beyond its location.
