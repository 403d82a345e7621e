Runs
====

One row for each run that decided something. Stage is the last stage the run
reached. WNS and TNS are setup figures at the slow corner (SS, 0.63 V,
100 C) with 5% derates and 35 ps uncertainty from the flow's own session:
estimated from placement up to P4, and with the built tree and placement or
global-route parasitics from C1 on. Hold is the slow corner's in the flow's
session (see :doc:`clock_tree` for the fast corner).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - utilization
     - cells
     - record
   * - P1
     - c3d24de, flow scripts before 2ff22b2
     - placement
     - +7.6
     - 0
     - not run
     - not run
     - not run
     - 51.73%
     - 77,561
     - :doc:`threshold_mix`
   * - P2
     - c3d24de, SLVT left out
     - placement
     - -106.3
     - -970.1
     - not run
     - not run
     - not run
     - 52.13%
     - 77,310
     - :doc:`threshold_mix`
   * - P4
     - 2ff22b2
     - placement
     - +73.3
     - 0
     - not run
     - not run
     - not run
     - 52.17%
     - 75,520
     - :doc:`placement`
   * - S1
     - c3d24de with WAYS 8, 6, 4
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - 79,236 / 71,921 / 68,056
     - :doc:`ways`
   * - B1
     - c3d24de
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`yosys_view`
   * - B2
     - 372d758
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`yosys_view`
   * - B3
     - b38139f
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`mutants`
   * - B4
     - 4722423
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`mutants`
   * - B5
     - bench of the commit that adds its record, RTL of 98fd07e
     - bench victim measurement, three loads, seeds 1 to 4
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`victim_wait`
   * - B6
     - ce4da0b
     - bench, PASS (16 of 16 items)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`mutants`
   * - B7
     - ce4da0b's bench, RTL with the bank pointer reset removed
     - bench, FAIL (both test=reset runs)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`mutants`
   * - B8
     - b6fad1e's bench, RTL with the bank pointer reset removed
     - bench, PASS (16 of 16 items)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`mutants`
   * - C1
     - 491d325 (clock tree trial from P4)
     - clock tree
     - +20.1
     - 0
     - +14.9
     - 
     - 
     - 
     - 80,175
     - :doc:`clock_tree`
   * - G1
     - 491d325 (global route trial from C1)
     - global route
     - +4.6
     - 0
     - +10.3
     - 0
     - 
     - 
     - 80,542
     - :doc:`clock_tree`
   * - R1
     - b8d1fda
     - detailed route, stopped
     - +14.1 (global route)
     - 0
     - +11.0
     - 0
     - 1,034 markers after 11 passes
     - 
     - 80,869
     - :doc:`clock_tree`
   * - R2
     - 7747729 (final stage on the routed database, ECO stopped)
     - GDS
     - +41.0 (extracted)
     - 0
     - +2.7
     - 0
     - 0 markers after 13 passes
     - 52.83%
     - 80,599
     - :doc:`routing`
   * - S1
     - 7747729, sign-off of R2
     - whole sign-off
     - +41.0
     - 0
     - -24.2 (shift, FF)
     - 
     - drc pass
     - 
     - 80,599
     - :doc:`routing`
   * - S2
     - a8f623b, sign-off of R2
     - whole sign-off, OPEN
     - +41.0
     - 0
     - -24.2 (shift, FF)
     - 
     - drc pass
     - 52.83%
     - 80,599
     - :doc:`routing`
   * - R3
     - c99875c (power grid, clock tree), ECO of 2199bad
     - GDS
     - +44.9 (extracted)
     - 0
     - +1.9
     - 0
     - 0 markers after 10 passes
     - 52.83%
     - 80,661
     - :doc:`grid_and_eco`
   * - S3
     - 2199bad, sign-off of R3
     - whole sign-off, FAIL
     - +44.9
     - 0
     - +6.2 (shift, FF)
     - 
     - drc pass; 1 open, 1 VDD-VDDS short
     - 52.83%
     - 80,661
     - :doc:`grid_and_eco`
   * - S4
     - 264f193, ECO stage again on R3's routed database, then sign-off
     - whole sign-off, PASS
     - +44.8
     - 0
     - +6.2 (shift, FF)
     - 
     - drc pass; 0 router markers
     - 52.83%
     - 80,661
     - :doc:`grid_and_eco`
   * - W1
     - 9df37bb with WAYS 4, a copy of the RTL
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - 67,450
     - :doc:`ways`
   * - W2
     - 9df37bb, flat synthesis (SYNTH_HIERARCHICAL 0)
     - synthesis, stopped at the SDC read
     - 
     - 
     - 
     - 
     - 
     - 
     - 67,354
     - :doc:`ways`
   * - T1
     - a89affe, trial from R3's floorplan
     - global route
     - +6.2
     - 0
     - +9.9 (FF alone, func)
     - 0
     - not run
     - 
     - 80,228
     - :doc:`closure`
   * - E1
     - R3's global route, V1 rail cuts taken out
     - detailed route, first pass, stopped
     - 
     - 
     - 
     - 
     - 17,721 at 80% of pass 1
     - 
     - 
     - :doc:`closure`
   * - R4
     - a89affe, from an empty build folder
     - final stage, stopped in the antenna check
     - 
     - 
     - +5.9 (FF alone, func, ECO)
     - 0
     - 0 markers after 8 passes
     - 
     - 
     - :doc:`closure`
   * - R5
     - 6b88784, from an empty build folder
     - GDS
     - +20.4 (extracted)
     - 0
     - +5.4 (func, FF)
     - 0
     - 0 markers after 10 passes
     - 53.22%
     - 81,818
     - :doc:`closure`
   * - S5
     - 6b88784, sign-off of R5
     - whole sign-off, FAIL
     - +20.4
     - 0
     - +5.4 (func, FF)
     - 
     - drc pass; clock-pin slew 68.1 ps at TT on one pin
     - 53.22%
     - 81,818
     - :doc:`closure`
   * - R6
     - da2986e, R5's folder, rebuilt from the ECO stage
     - GDS
     - +20.4 (extracted)
     - 0
     - +5.5 (FF, both modes)
     - 0
     - 0 markers (ECO routing)
     - 53.22%
     - 81,818
     - :doc:`closure`
   * - S6
     - da2986e, sign-off of R6
     - whole sign-off, PASS
     - +20.4 (extracted)
     - 0
     - +5.5 (FF, both modes)
     - 
     - drc pass; 0 router markers
     - 53.22%
     - 81,818
     - :doc:`closure`
   * - S7
     - da2986e, release run on R6's database
     - whole sign-off with the release bars, PASS
     - +20.4
     - 0
     - +5.5 (FF, both modes)
     - 
     - drc pass; 0 router markers
     - 53.22%
     - 81,818
     - :doc:`closure`
   * - R7
     - d58c8c0 (flow of da2986e), fresh clone, empty folder, the closing run
     - GDS
     - +20.4 (extracted)
     - 0
     - +5.5 (FF, both modes)
     - 0
     - 0 markers (ECO routing)
     - 53.22%
     - 81,818
     - :doc:`closure`
   * - S8
     - d58c8c0, sign-off of R7
     - whole sign-off, PASS
     - +20.4 (extracted)
     - 0
     - +5.5 (FF, both modes)
     - 
     - drc pass; 0 router markers
     - 53.22%
     - 81,818
     - :doc:`closure`
   * - K1
     - 0d7d26a, timing sessions on R6's final database
     - shift-mode hold at FF with the kit's and the edited clock gate views
     - 
     - 
     - +5.5 (FF, shift, both views); bus endpoints timed 0 and 576
     - 
     - 
     - 
     - 
     - :doc:`shift_clock_gate`
   * - V1
     - b0cbb46 hand-off scripts, on R6's final database
     - make handoff and make check-views with shift models and the top-level read-back, PASS
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - integration notes, hand-off section
   * - V2
     - b9388f7 with the early models' hand-off scripts, on R7's final database
     - make handoff and make check-views with early models, the one-sided read-back and shift models with scan_en held, PASS
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - integration notes, hand-off section
   * - T1
     - 978fdbe tree and hold scripts, on R7's placed database
     - global route with hold repair (tree stage replayed, no routing)
     - +11.8
     - 
     - func +9.8, shift +10.1 (FF, flow's sessions)
     - 
     - not run
     - 
     - 81,374
     - :doc:`tree_and_hold`
   * - Q1
     - b9388f7, R7's ECO routing session on a copy of its inputs
     - ECO routing, 32 min, 29.8 GB
     - 
     - 
     - 
     - 
     - 171 markers after pass 0, 131 after pass 1, 0 after pass 3
     - 
     - 
     - :doc:`eco_route_time`
   * - Q5
     - b9388f7, routing in a window with the other nets fixed, trial
     - ECO routing, 2 min 23 s, 7.0 GB, then final stage
     - +20.2 (final stage)
     - 
     - 
     - 
     - 0 router markers; sign-off routing check: 12 items
     - 
     - 81,818
     - :doc:`eco_route_time`
   * - Q7
     - b9388f7, Q5 with a check of the window and a second attempt, trial
     - ECO routing, stopped in the second attempt (DRT-0218)
     - 
     - 
     - 
     - 
     - 12 markers in the window check
     - 
     - 
     - :doc:`eco_route_time`
   * - Q8
     - b9388f7, R7's ECO routing session in single steps without its second pass, trial
     - ECO routing, stopped after 18 min (DRT-0206)
     - 
     - 
     - 
     - 
     - 171 markers after pass 0, 22 after the first marker pass
     - 
     - 
     - :doc:`eco_route_time`
   * - R9
     - 1371adb, make signoff from a fresh clone and an empty folder
     - ECO stage, stopped on 156 router markers (no final database)
     - +18.1 (global route)
     - 
     - 
     - 
     - route 0; ECO 156 (78 M1, 78 M2 spacing)
     - 
     - 82,226 (global route)
     - :doc:`release_run_r9`
   * - N1
     - 1371adb ECO routing with the clock nets' non-default rule taken off, on R9's ECO inputs
     - ECO routing, 25 min 36 s, 29.7 GB
     - 
     - 
     - 
     - 
     - 34 markers after pass 0, 0 after pass 1
     - 
     - 
     - :doc:`release_run_r9`
   * - T2
     - 0ca1c09 spare cells, on R7's synthesis and floorplan
     - tree stage with hold repair
     - +18.4
     - 
     - func +12.4, shift +15.0 (FF, flow's sessions)
     - 
     - not run
     - 
     - 
     - design plan, spare cells
   * - R10
     - 25fd0eb, make signoff from a fresh clone and an empty folder
     - whole sign-off (S9), FAIL
     - +25.7
     - 
     - 
     - 
     - route 0; ECO 34, then 0 markers
     - 53.36%
     - 82,462
     - :doc:`release_run_r10`
   * - S9
     - 25fd0eb, sign-off of R10
     - whole sign-off, FAIL on clock-pin slew at TT (64.9 ps, 5 pins) and data slew at FF (0.324 ns, 14 pins)
     - +25.7 (extracted)
     - 0
     - +5.3 (FF, function)
     - 
     - drc pass; 0 router markers
     - 53.36%
     - 82,462
     - :doc:`release_run_r10`
   * - R11
     - b964c5c, make signoff in R10's clone and folder, rebuilt from the ECO stage (two earlier starts at 1c9733e and 340637b stopped)
     - whole sign-off (S10), hand-off and read-back
     - +25.6
     - 
     - 
     - 
     - ECO 284, 6, 5, then 0 markers
     - 53.36%
     - 82,479
     - :doc:`release_run_r10`
   * - S10
     - b964c5c, sign-off of R11
     - whole sign-off, PASS
     - +25.6 (extracted)
     - 0
     - +5.4 (FF, shift)
     - 
     - drc pass; 0 router markers
     - 53.36%
     - 82,479
     - :doc:`release_run_r10`
   * - S11
     - b964c5c, signoff run --release on R11's database
     - release sign-off, PASS (30 passed, 40 min at 4 jobs)
     - +25.6 (extracted)
     - 0
     - +5.4 (FF, shift)
     - 
     - 
     - 53.36%
     - 82,479
     - :doc:`release_run_r10`
   * - R12
     - 98fd07e, make signoff from an empty folder
     - ECO stage, stopped on a split net without a global route
     - +6.3 (global route)
     - 0
     - 
     - 
     - 0 after detailed route (1 h 8 min)
     - 
     - 82,113 (global route)
     - :doc:`release_run_r12`
   * - R13
     - 8473d47 and 665756e, make signoff in R12's clone and folder, rebuilt from the ECO stage
     - ECO routing, stopped twice (DRT-0206, then 8 router markers after three attempts)
     - 
     - 
     - 
     - 
     - ECO 248, 34, 20; 19, 19, 18; 27 to 8 markers
     - 
     - 
     - :doc:`release_run_r12`
   * - X15
     - e0670af with window routing scripts, on R13's ECO inputs, trial
     - ECO routing in a window, 22 min 4 s, 11.6 GB, then final stage
     - +23.8 (final stage)
     - 
     - 
     - 
     - 0 router markers
     - 
     - 82,504
     - :doc:`release_run_r12`
   * - X10
     - b4ee6ad with window routing scripts, on R7's ECO inputs, trial
     - ECO routing in a window, 7 min 49 s, 5.9 GB, then final stage
     - +20.2 (final stage)
     - 
     - 
     - 
     - 0 router markers; sign-off routing check passed
     - 
     - 
     - :doc:`eco_route_time`
   * - X11
     - b4ee6ad with window routing scripts, on R9's ECO inputs, trial
     - ECO routing in a window, 5 min 51 s, 5.3 GB, then final stage
     - +25.7 (final stage)
     - 
     - 
     - 
     - 0 router markers; sign-off routing check passed
     - 
     - 
     - :doc:`eco_route_time`
   * - R14
     - 2e726d0, make signoff SIGNOFF_FLAGS=--record THREADS=8 from a fresh clone and an empty folder (release 1.2)
     - whole sign-off (S12), scan simulations, hand-off and read-back
     - +23.8 (final stage)
     - 0
     - 
     - 
     - route 0 (45 min); ECO window routing 3, then 0 markers (13 min)
     - 53.33%
     - 82,504
     - :doc:`release_run_r14`
   * - R15
     - 2e726d0, make signoff in a copy of R13's folder, rebuilt from the ECO stage
     - final database equal to R14's; sign-off stopped twice by a memory guard beside R14's detailed route
     - +23.8 (final stage)
     - 
     - 
     - 
     - ECO window routing 3, then 0 markers
     - 
     - 82,504
     - :doc:`release_run_r14`
   * - S12
     - 2e726d0, sign-off of R14
     - whole sign-off, PASS (29 passed, 947 s at 8 jobs)
     - +23.8 (extracted)
     - 0
     - +5.5 (FF, function)
     - 
     - drc pass; 0 router markers
     - 53.33%
     - 82,504
     - :doc:`release_run_r14`
   * - S13
     - 2e726d0, signoff run --release on R14's database
     - release sign-off, PASS (30 passed, 28 min at 4 jobs); its record item compared with S10's recorded figures, all within tolerance
     - +23.8 (extracted)
     - 0
     - +5.5 (FF, function)
     - 
     - 
     - 53.33%
     - 82,504
     - :doc:`release_run_r14`
   * - S14
     - e4ad6e8 (release 1.2), signoff run --release on R14's database, with S12's figures recorded
     - release sign-off, PASS (30 passed, 15 min 41 s at 8 jobs)
     - +23.8 (extracted)
     - 0
     - +5.5 (FF, function)
     - 
     - 
     - 53.33%
     - 82,504
     - :doc:`release_run_r14`
   * - R16
     - f3e2203, make signoff SIGNOFF_FLAGS=--record THREADS=8 from a fresh clone and an empty folder
     - GDS in 1 h 36 min, then stopped in the four-state reset simulation (Icarus could not elaborate the release unit)
     - +8.8 (final stage)
     - 0
     - 
     - 
     - route 0 (44 min); ECO window routing 44, 4, 2, then 0 markers
     - 53.34%
     - 82,439
     - :doc:`release_run_r16`
   * - S15
     - b97ad75, sign-off of R16's database (f3e2203's netlist)
     - whole sign-off, FAIL on the record alone (29 passed, 28 min at 4 jobs): three bench figures moved by the count store mend
     - +8.8 (extracted)
     - 0
     - +5.2 (SS, shift)
     - 
     - drc pass; 0 router markers
     - 53.34%
     - 82,439
     - :doc:`release_run_r16`
   * - R17
     - b97ad75, make signoff from a fresh clone and an empty folder
     - stopped in placement after 6 min to take 729f949; its synthesized netlist differed from R16's
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_run_r16`
   * - R18
     - 729f949, make signoff SIGNOFF_FLAGS=--record THREADS=8 from a fresh clone and an empty folder (release 1.3)
     - whole sign-off (S16), scan simulations, hand-off and read-back
     - +35.9 (final stage)
     - 0
     - 
     - 
     - route 0 (45 min); ECO window routing 14, 1, then 0 markers (25 min)
     - 53.37%
     - 82,661
     - :doc:`release_run_r18`
   * - S16
     - 729f949, sign-off of R18
     - whole sign-off, PASS (29 passed, 1,023 s at 8 jobs)
     - +28.3 (extracted)
     - 0
     - +5.3 (FF, function)
     - 
     - drc pass; 0 router markers
     - 53.37%
     - 82,661
     - :doc:`release_run_r18`
   * - S17
     - 729f949 with S16's figures recorded, signoff run --release on R18's database
     - release sign-off, PASS (30 passed, 27 min 51 s at 4 jobs, beside R18's hand-off)
     - +28.3 (extracted)
     - 0
     - +5.3 (FF, function)
     - 
     - 
     - 53.37%
     - 82,661
     - :doc:`release_run_r18`
