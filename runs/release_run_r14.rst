Run R14: release 1.2
====================

R14 was ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a fresh clone
of 2e726d0, the commit that makes the window routing of trials X10, X11 and
X15 the ECO stage's routing, with ``build/`` linked to an empty folder
(``/var/cache/vam-rel4``). The RTL is that of 98fd07e. It ran on 2026-12-27
from 17:07:56 to 19:57:16 (2 h 49 min 19 s; GNU time's peak resident set 29,976,984 kB, in the
detailed route), and every step of ``make signoff`` passed: the flow to
GDS, the four-state reset simulation, the bank bench's set write latency,
the SLVT share of the final database, the spare cell table, both scan
simulations, sign-off S12 (SIGNOFF PASS vam: 29 passed), the hand-off and
its read-back. The release sign-off ran on the same database as S13 and
S14.

Stages
------

R15 (below) shared the machine from 17:10 to 17:59: its ECO stage, final
stage, scan simulations and the start of its sign-off ran beside R14's
synthesis, placement, tree, global route and the first half hour of its
detailed route. A clock-figure reading of R15's database ran from 18:25 to
18:35, and the release sign-off S13 from 19:11 beside R14's hand-off.

========================= ========== ============================================
stage                     ended      figures
========================= ========== ============================================
synthesis to scan         17:11:41   84 spare groups, 70 spare flops chained (14
                                     removed)
placement                 17:18:15   77,172 cells, +20.6 ps setup at SS
tree and hold             17:26:12   30 far registers moved, 4,096 and 50 hold
                                     buffers (func, shift)
global route              17:32:38   82,113 cells, +6.3 ps setup at SS, 360 and
                                     5 hold buffers
detailed route            18:17:48   45 min, 0 violations, 29.3 GB peak
ECO repair                18:21:27   19 hold buffers (FF, func), four nets split
                                     in the slow session, 58 nets to route
ECO routing               18:34:30   two rounds, 3 then 0 markers, 13 min,
                                     12.2 GB peak (window session)
final stage and GDS       18:36:32   82,504 cells, SLVT 28.06%, router check
                                     PASS, +23.8 ps setup at SS (flow)
own target checks         18:36:55   four-state 18 passed; bank 37,968 passed,
                                     set write latency 7; SLVT 28.1%; spare
                                     table 826 cells, 70 flops
scan shift                18:43:36   8 chains, 12,220 registers, passed
                                     (simulation 359 s)
scan capture              18:52      four patterns, 12,220 bits each, 0 wrong,
                                     0 unknown, passed (475 s)
sign-off S12              19:08      SIGNOFF PASS, 29 passed, 947 s
hand-off and read-back    19:57      ``make handoff`` and ``make check-views``
                                     passed, 0 failures
========================= ========== ============================================

Up to the ECO stage R14 repeated R12 (98fd07e) exactly: the same cell counts
and slacks at each stage, and a byte-identical ``route.odb`` and
``eco_slow_func.odb`` beside R15's copies of R12's and R13's. Its detailed
route took 45 min where R12's took 1 h 8 min beside a CI run and other jobs.

ECO routing
-----------

The window session routed the 58 nets with every other net held fixed, and
the check session ran the router's checker around them::

    nets to route: 58
    eco_window.tcl: 291 s
    eco_check.tcl: 186 s
    round 1: 58 nets routed, 3 markers on them
      {Corner Spacing} M3 55.1340 128.7790 55.1520 128.7790 {net:u_bank0/_0790_ net:clknet_leaf_156_clk_regs}
      {Corner Spacing} M3 94.4460 88.4590 94.4640 88.4590 {net:south_set\[17\] net:u_bank2/_0452_}
      {Corner Spacing} M3 148.9860 119.9750 149.0040 119.9780 {net:net12269 net:u_count/bank\[1\].u_bank/_0020_}
    eco_window.tcl: 107 s
    eco_check.tcl: 186 s
    round 2: 58 nets routed, 0 markers on them
    router markers: 0

These are the rounds of trial X15 on the same inputs at 4 threads (557, 294,
178 and 282 s there). No bus net was broken or marked, where R13's
whole-die routing of the same nets had broken ``bus_in_data[180]``,
``[276]`` and ``[178]`` and ended with 8 markers.

Sign-off S12
------------

S12 is the ``signoff run signoff/vam.toml -j 8 --record`` that
``make signoff`` starts; its report is ``runs/reports/S12_report.json`` and
its figures are in ``runs/signoff.csv``::

    SIGNOFF PASS vam: 29 passed; not applicable: frozen, antenna, levels, faults, record

====================================== ==========================================
figure                                 S12
====================================== ==========================================
setup, function, SS / TT / FF          +23.8 / +192.9 / +244.1 ps
setup, shift, SS / TT / FF             +6,383 / +6,557 / +6,643 ps
hold, function, SS / TT / FF           +5.7 / +9.2 / +5.5 ps
hold, shift, SS / TT / FF              +5.7 / +9.2 / +5.6 ps
static drop, VDD / VSS / VDDS          1.37% (9.56 mV) / 1.35% (9.48 mV) /
                                       0.49% (3.45 mV)
power (workload, TT)                   155.1 mW, 126.8 mW of it in the macros
clock-pin slew, TT                     48.07 ps, ``u_bus/bus_out_data[286]``
cells                                  76,466 synthesized (69,573 without
                                       buffers and ties), 82,504 placed
cell and macro area                    11,580 + 24,817 um2, utilization 53.33%
routing                                0 opens, 0 shorts, 0 router violations
drc                                    0 judged markers; 128,349 markers in
                                       the 19 rules that stock blocks break,
                                       not judged; 146 of 726 windows
coverage, mutants                      99.9% lines, 99.4% branches; 29 of 30
                                       and 18 of 20 mutants killed
====================================== ==========================================

The worst VDD and VSS points lie at ``clkbuf_macro_20`` (140.6, 81.5 um);
release 1.1's were at ``clkbuf_macro_23`` and ``clkbuf_macro_19``.

Hand-off and read-back
----------------------

``make handoff`` wrote the views of the final database and ``make
check-views`` read them back from 19:08 to 19:57 with no failure::

    lef: 1156 signal pins, outline 326.16 x 218.16, supplies VDD VSS VDDS, 3 obstructed macro kinds
    liberty func_slow: 3404 flat figures, 3404 model figures
    liberty shift_slow: 3412 flat figures, 3412 model figures
    top level func_slow: the top's load adds 1.138 to 1.663 ps at the outputs
    top level func_slow: 96 paths
    held shift_fast: 3404 figures with scan_en held, 3403 of them within 0.001 ps of the scan_en free model's; 8 figures with scan_en free alone (8 at scan_en)
    sdc func_fast: worst hold 5.497 ps (constraints), 5.497 ps (hand-off)
    PASS: 0 failures, 0 notes; checked lef, liberty func_fast late and early, ...

Every late and early model figure lay within 0.001 ps of the flat timing,
the largest optimism at the top level was 0.028 ps (an early clock-to-output
figure of ``miss_valid`` at SS), and the one held-model figure outside
0.001 ps is a hold figure of ``host_valid`` at FF, 0.008 ps below the
hand-off model's. The integration notes give the figures in full.

Release sign-offs S13 and S14
-----------------------------

S13 was ``signoff run signoff/vam.toml --release -j 4`` in R14's clone at
2e726d0, from 19:11 to 19:39 (28 min 6 s, 9.6 GB peak resident set) beside
the hand-off::

    SIGNOFF PASS vam: 30 passed; not applicable: frozen, antenna, levels, faults

Before it started, the clone's ``runs/signoff.csv``, which S12's
``--record`` had rewritten, was put back to the commit's, so S13's record
item compared R14's figures with release 1.1's (S10): all 24 lay within the
record's tolerance (setup 23.8 against 25.6 ps, within 23.5 ps). S14 is the
same command at the release commit, whose ``runs/signoff.csv`` holds S12's
figures. It ran in R14's clone, pulled to e4ad6e8, from 19:59 to 20:14
(15 min 41 s at 8 jobs, 9.6 GB peak resident set), and every recorded
figure equalled the measured one::

    SIGNOFF PASS vam: 30 passed; not applicable: frozen, antenna, levels, faults

Run R15: the same back end in a copy of R13's folder
----------------------------------------------------

R15 was ``make signoff THREADS=8`` in a worktree at 2e726d0 with a copy of
R13's folder (R12's stages up to the detailed route), started at 17:10 so
that its sign-off would come before R14's. Its ECO stage gave the same
``final.odb`` as R14's, byte for byte, and its four-state, bank, SLVT, spare
table and both scan simulations passed with R14's figures. Its sign-off
was stopped twice by a memory guard that ends R15 when less than 6 GB is
free, at 17:45 (``-j 8``) and at 17:59 (``-j 2``), while R14's detailed route
held 28 GB; the items that had ended by then had passed. R15 made no figure
that R14 did not, and the clock figures of the integration notes were read
on R14's database.

What was not run
----------------

- No ECO script beyond the flow's own ran on R14, and no trial of the
  window routing with inverter copies in the split.
- The gate-level runs of S12 are at zero delay, as in every sign-off.
