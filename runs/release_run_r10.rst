Runs R10 and R11: release 1.1
=============================

R10 was the second ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` of
release 1.1, from a fresh clone of 25fd0eb with ``build/`` linked to an
empty folder (``/var/cache/vam-rel2``). Its flow differs from R9's only in
the ECO stage, which now takes the tree's non-default rule off the clock
nets before it routes. It ran from 19:22 to 21:45 (2 h 23 min), and its
sign-off S9 ended with SIGNOFF FAIL on two items. R11 ran the same command
in the same clone and folder once the ECO stage had been changed (1c9733e),
so make rebuilt the design from the ECO stage on.

R10
---

Every database up to the ECO stage's repair sessions equals R9's byte for
byte (``place.odb``, ``cts.odb``, ``grt.odb``, ``route.odb`` and
``eco_slow_func.odb`` compared), so the flow repeats exactly at 8 threads.
The ECO routing then did what trial N1 had shown::

    nets to route: 15
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 0.

========================= ========== ============================================
stage                     ended      figures
========================= ========== ============================================
synthesis to scan         19:26      84 spare groups, 72 spare flops chained
placement                 19:34      77,280 cells, +103.6 ps setup at SS
tree and hold             19:44      32 far registers moved
global route              19:51      82,226 cells, +18.1 ps setup at SS
detailed route            20:39      48 min, 0 violations, 29.5 GB peak
ECO repair                20:43      one far register moved, 15 nets to route
ECO routing               21:07      one attempt, 34 then 0 markers, 29.0 GB
final stage and GDS       21:09      82,462 cells, +25.7 ps setup at SS
spare table               21:10      828 cells, 0.90% of the cell area
scan shift, scan capture  21:29      8 chains, 12,222 registers, both passed
sign-off S9               21:45      SIGNOFF FAIL, 27 passed, 2 failed
========================= ========== ============================================

S9 failed two items, each in both modes::

    FAIL  electrical   11 of 13 items passed, 176 s
            fail slew/func/FF: 14 pins over; worst u_south/u_release/_1141_/A2 0.324 ns (at most 0.32), ...
    FAIL  clocks       14 of 16 items passed, 684 s
            fail slew/func/TT: 64.932 ps (at most 60), u_bus/bus_out_data[280]$_DFF_P_/CLK; 5 of 12222 pins over

Both are slow edges at the far end of a routed net, caused by the wire
rather than by the driver.

- The 14 data pins are loads of one net in ``u_south/u_release`` with 92
  loads (the decoded release valid) over 18 x 10 um. After routing, the
  slow corner read 355 ps at its far loads, and the ECO stage's slow session
  put a ``BUFx24`` in front of all 92 (``wire19941``). Its output pin then
  switched in 11 ps, but the far loads still saw 324 ps at FF, where the
  kit's input pins are larger. The net's extracted wire holds 8.6 kOhm in
  268 pieces.
- The five clock pins are bus data registers on one leaf of the bus clock
  gate's tree (``clkbuf_leaf_7_u_bus/data_clk``, a ``BUFx8`` with 22
  registers spread over x = 190 to 250 um). The buffer's output switched in
  37 ps at TT and the farthest register, 49 um away, saw 64.9 ps. Only bus
  registers read more than 50 ps, because the bus registers alone are spread
  along a channel rather than clustered. S8 read 55.4 ps on release 1.0's
  tree.

A larger driver cannot mend either. The ECO stage now splits such a net:
its loads are cut in two halves along the longer side of their box, and a
copy of the driving buffer, placed at the far half's center and fed from the
same net, takes that half (``split_slow_nets`` in ``flow/eco_repair.tcl``).
The depth of the path stays the same. A net qualifies when a buffer drives
it, it still carries its routed wires, and a load reads more than 288 ps
(90% of the kit's 320 ps limit) at the session's corner, or, for a leaf of
the clock tree, more than 50 ps at FF or 68 ps at SS. Those two figures are
the 60 ps TT limit, scaled with the FF/TT and SS/TT ratios that R10's bus
registers gave (0.92 and 1.20), less 5 ps.

The first version (1c9733e) also copied inverters. R11's first start at that
commit stopped in the ECO stage after 3 min 39 s, because the copies of two
inverters (``u_south/u_miss/_3089_`` and ``u_front/u_hash/_0639_``) got no
global route in their session::

    Error: eco.tcl, 29 u_south/miss_move_index\[1\]_split has neither wires nor a global route

Why the global router left those two nets out was not found. At 340637b
the stage copies buffers only. Its three sessions on R10's routed database
(trial folder ``/var/cache/vam-split``, 8 threads) split four nets, and all
54 nets to route carried a global route::

    u_south/u_release/net11188 split: 371.5 ps at its farthest load, 46 of 92 loads to u_south/u_release/place11197_split
    u_bank1/net10511 split: 319.4 ps at its farthest load, 17 of 34 loads to u_bank1/place10520_split
    u_bank1/net10856 split: 301.6 ps at its farthest load, 18 of 36 loads to u_bank1/place10865_split
    clknet_leaf_7_u_bus\/data_clk split: 59.8 ps at its farthest load, 11 of 22 loads to clkbuf_leaf_7_u_bus_data_clk_split
    [INFO RSZ-0032] Inserted 19 hold buffers.

The clock split moves the 11 western registers of the leaf to the copy. With
the four splits the fast session added 19 hold buffers where R10's added 4.
Which endpoints took them was not analysed.

R11
---

R11 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in R10's clone and
folder, pulled to b964c5c. Make found every stage up to the detailed route
unchanged by content and started from the ECO stage. Two earlier starts
stopped on the split itself: the first at 1c9733e (above), and the second at
340637b in the scan shift simulation, because the copy's net carried the
copy's own name and the final netlist then declared one name twice::

    vam.v:262938: error: 'clkbuf_leaf_7_u_bus_data_clk_split' has already been declared in this scope.

At b964c5c the copy's net is named ``COPY_net``. The third start ran from
23:18 to 01:37 (2 h 18 min, 29.9 GB peak):

========================= ========== ============================================
stage                     ended      figures
========================= ========== ============================================
ECO repair                23:22      four nets split, one far register moved,
                                     20 hold buffers, 54 nets to route
ECO routing               23:58      one attempt, 284, 6, 5, then 0 markers,
                                     29 min 34 s, 29.2 GB
final stage and GDS       00:01      82,479 cells, +25.6 ps setup at SS
spare table               00:01      828 cells, 0.90% of the cell area, the
                                     same distances as R10
scan shift                00:13      8 chains, 12,222 registers, passed
scan capture              00:27      four patterns, 12,222 bits each, 0 wrong,
                                     0 unknown, passed
sign-off S10              00:47      SIGNOFF PASS, 29 passed, 19 min 37 s
hand-off and read-back    01:37      every check passed (details below)
========================= ========== ============================================

S10 passed every item that S9 failed::

    PASS  electrical   13 of 13 items passed, 272 s
    PASS  clocks       16 of 16 items passed, 917 s
    SIGNOFF PASS vam: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst clock pin at TT is now ``u_bus/bus_out_data[284]`` at 47.7 ps (0
of 12,222 pins over 60 ps). The worst data slew is 0.311 ns at SS
(``u_south/_523_/A1``) and 0.295 ns at FF (``u_south/u_miss/_4133_/C``, on
the inverter-driven net that the split now leaves alone), against 0.32 ns.

=============================== ============ ============ ============
figure                          S8 (R7)      S9 (R10)     S10 (R11)
=============================== ============ ============ ============
setup, SS, worst of both modes  +20.4 ps     +25.7 ps     +25.6 ps
hold, worst of all corners      +5.5 ps      +5.3 ps      +5.4 ps
clock-pin slew, TT              55.4 ps      64.9 ps      47.7 ps
data slew, FF                   0.304 ns     0.324 ns     0.295 ns
drop on VDD                     1.51%        1.34%        1.34%
power                           154.9 mW     155.0 mW     155.0 mW
cells                           81,818       82,462       82,479
=============================== ============ ============ ============

The scan capture simulation loaded each of four random patterns into the
12,222 registers, compared the 12,150 captured logic bits with the
synthesized netlist and the 72 spare flops' with their tied D (832 s for the
four simulations).

S11 ran ``signoff run signoff/vam.toml --release -j 4 --out
/var/cache/s11_release`` on R11's database beside the hand-off, in 39 min
45 s at 9.9 GB::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS vam: 30 passed; not applicable: frozen, antenna, levels, faults

Hand-off and read-back
----------------------

``make handoff`` and ``make check-views`` ran at the end of R11 (8 threads)
and passed with no failure::

    PASS: 0 failures, 0 notes; checked lef, liberty func_fast late and early, ...

The LEF's 1,156 signal pins matched the DEF. Every port figure of the late
and the early models, 3,404 in function mode and 3,412 in shift mode at SS,
TT and FF, lay within 0.001 ps of the flat timing. The top-level runs
compared 576 paths, and the top's register load added 0.7 to 1.7 ps at the
outputs. With it, no path was optimistic by more than 0.03 ps. The shift
models with ``scan_en`` held at 1 gave 3,404 figures at each corner. At SS
and TT each lay within 0.001 ps of the shipped model's, and at FF two hold
figures lay 0.011 ps below it (``rel_new[1]``, the shipped model the more
pessimistic). The hand-off SDC gave the worst setup and hold slack of the
mode's own SDC in both modes at every corner, within 0.001 ps. The
read-back's sessions took 1,923 s.
