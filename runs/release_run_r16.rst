Runs R16 and R17: the count store mend
======================================

The count store mend of f3e2203 makes a register access wait for every
decrement made before it, wherever that decrement waits (release path's
buffer and decrement register, a map bank's decrement register, the skids),
where the access had waited only for the decrements in the skids at its
arrival. R16 was the first layout of that RTL. It reached GDS and then
stopped in ``make signoff``'s four-state reset simulation. R17 was its
repeat at the mended commit, stopped in placement to take a change of the
ECO stage. Release 1.3's run is R18 (:doc:`release_run_r18`).

Bench checks of the mend
------------------------

The bench's ``test=countwrite`` runs the fault's case: host writes and
relocations alternate into two segments of the written segment's count
bank, the map-paging block answers each lookup 0 to 3 cycles later with a
release of that segment, and 4 to 8 COUNT_DAT writes each follow a release
that left ``rls_ready`` low. Built with the sign-off command's Verilator
line, it failed on the RTL before f3e2203 for each of seeds 1 to 200 (1 to
3 decrements more than the releases at or after the W beat), for seed 1::

    BENCH FAIL cycle 553: COUNT_DAT of segment 347 reads count 6084 closed 1 after a write of 6120, so 36 decrements applied on top of it, expected 31 to 34: 34 releases of the segment transferred at or after the W beat (edge 409), 31 at or after the response was first offered (edge 429)

and passed on f3e2203 for the same 200 seeds (1,222 writes). The twelve
earlier bench runs gave the same output with and without the new test's
hooks. The count store bench (``make count-order``) passed on f3e2203 for
seeds 1 to 200 and failed on the store before it
(``tests/cases/count_skid_only.sv``) for seeds 1 to 50. Seed 1 gave 1,993
failures of writes, reads and closes, in rounds of each map bank, of the
release path and of all five sources, for example::

    FAIL cycle 546: round 0, decrements of S from bank 0: write of 8338 closed 0 to segment 3001 at edge 539, then count 8335 closed 0 after the drain, expected 8338 - 2 = 8336, ...

On b97ad75 the thirteen bench runs passed, and so did ``make fourstate``
(18 passed), ``make count-order`` and ``make count-order-fault``.

R16
---

R16 was ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a fresh clone
of f3e2203 with ``build/`` linked to an empty folder (``/var/cache/vam-r16``),
on 2026-12-27 from 21:49:00 to 23:25:03 (1 h 36 min, exit status 2, GNU
time's peak resident set 30,571,020 kB in the detailed route). The flow ran
to GDS:

========================= ========== ============================================
stage                     ended      figures
========================= ========== ============================================
synthesis to scan         21:52:47   12,161 flops (R14 12,150), 50.14% at the
                                     floorplan; 84 spare groups, 72 spare flops
                                     chained (12 removed)
placement                 22:00:08   77,449 cells, +102.0 ps setup at SS
tree and hold             22:08:40   78,241 cells, +22.8 ps; 30 far registers
                                     moved; 3,837 and 59 hold buffers (func,
                                     shift)
global route              22:15:26   82,139 cells, +8.1 ps; 275 and 8 hold
                                     buffers
detailed route            23:02:58   44 min, 0 violations, 29.9 GB peak
ECO repair                23:06:47   13 hold buffers (FF, func), three nets
                                     split in the fast session and one in the
                                     slow, 37 nets to route
ECO routing               23:22:57   four rounds, 44, 4, 2 and 0 markers
final stage and GDS       23:25:03   82,439 cells, SLVT 28.19%, router check
                                     PASS, +8.8 ps setup at SS (flow)
========================= ========== ============================================

The four-state reset simulation, the first of the project's own checks in
``make signoff``, then stopped::

    rtl/vam_south_release.sv:76: assert: ../elab_expr.cc:2677: failed assertion base_index.size()+1 == net->packed_dimensions()
    Aborted
    fourstate: iverilog could not elaborate vam
    make: *** [Makefile:178: signoff] Error 2

Line 76 counted the decrements in the release unit's buffer with a member
select on an element of the buffer array (``entry[read_pointer].kind``) in a
continuous assignment, which Icarus Verilog 13 cannot elaborate. Verilator,
which the bench, the lint and the count store bench use, and Yosys read it.
Before the run was started the RTL had been linted and simulated, but
``make fourstate`` had not been run on it. b97ad75 reads the second entry
through a struct of its own (``behind``), as the head entry already was, and
``make fourstate`` then passed (18 passed, 0 failed). Nothing after the
four-state check ran in R16: no scan simulation, no sign-off inside ``make
signoff``, no hand-off.

The ECO routing needed all four of the stage's rounds. Round 1 left 44
markers, among them end-of-line keep-outs on M5 between the pins of
``bus_in_data[240]`` and ``[242]`` and of ``[248]`` and ``[250]`` at the west
edge (x = 0.048 to 0.072 um), where hold repair had put buffers on those
inputs. The later rounds routed 13, 3 and 1 nets and left 4, 2 and 0
markers. With a limit of four, a fifth round would not have run, so 729f949
raises the limit to six.

Sign-off S15 on R16's database
------------------------------

S15 was ``signoff run signoff/vam.toml -j 4`` in a fresh clone of b97ad75
with ``build/`` linked to R16's folder, from 23:34, while R18 ran its first
stages, until 00:04:22 (28 min 34 s). R16's synthesized netlist is that of f3e2203, so its equivalence
item compares b97ad75's RTL with f3e2203's netlist. S15 made no release
figure and is recorded only as a check of R16's layout.

Every item passed but the record's::

    FAIL  record       21 of 24 items passed, 0 s
            fail bench_register_transfer_cycles_max: 22, recorded as 20 (within 0.4)
            fail bench_victim_wait_max: 4126, recorded as 3873 (within 77.5)
            fail bench_victims_taken: 49, recorded as 53 (within 1.06)
    SIGNOFF FAIL vam (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The recorded figures are release 1.2's (S12). All three come from the
bench, not from the layout, and follow from the mend. The longest register
transfer (``test=reset``, seeds 1 and 2) rose from 20 to 22 and 24 cycles,
because every count store access now takes at least one cycle more (the
store counts the sources in the cycle after the arrival), and one that
arrives with decrements waiting waits for all of them. ``test=gc`` makes no
count store access during its traffic. Its COUNT_DAT writes before the
traffic each take that cycle more, so the traffic starts later and every
later random offer falls on another cycle. It then took 49 victims where it
had taken 53, with a longest wait of 4,126 cycles where it had been 3,873.
That was not traced further. No bench check bounds the transfer time, and
``test=gc`` allows 16,192 cycles of wait. With S15's
figures, setup was +8.8 ps (function, SS), hold +5.16 ps (shift, SS), the
VDD drop 1.55% (10.88 mV) and the power 155.0 mW, on 82,439 cells and
76,777 synthesized cells.

R17
---

R17 was the same command from a fresh clone of b97ad75 and an empty folder,
started at 23:30:30. Its synthesized netlist was not R16's (sha256
``5069538509e6...`` against ``d4c87529e2a0...``, 5,556 lines of ``diff``
between the two), so R16's layout is not b97ad75's, and a new layout was
needed. R17 was stopped in placement at 23:36 to take 729f949's round limit,
and R18 started from 729f949 with an empty folder at 23:36:48.
