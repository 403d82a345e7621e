# Yotei-VAM

Yotei-VAM is one slice of the volume append mapper of a flash-array storage
controller. It gives each 4 KiB host write the next page of the open
segment, caches the logical-to-physical map in four SRAM banks in front of
the full map in DRAM, counts the valid pages of 4,096 segments, reports the
least-valid closed segment to garbage collection, and passes the DMA
write-data bus through one register stage. It is built in ASAP7 at 850 MHz
as one flat level, `vam`, with 16 map macros, 8 count macros and a thermal
and droop sensor at its center.

![routed layout](runs/final.png)

The picture is the routed design of run R2 (commit 7747729), drawn by
`flow/picture.tcl` and `flow/picture.py` (`make picture PICTURE_STAGE=final`):
map macros dark grey, count macros lighter grey, the sensor red, and each
unit's cells in a color of its own. Fill and decap cells are left out.

**Status: not signed off.** The design is routed and streamed to GDS, and a
whole run of the sign-off command (S2) has a result for every check in both
modes: SIGNOFF OPEN, 25 checks passed, with ir, slack, clocks and electrical
open. Hold misses of up to 24 ps, one slew pin, clock-pin slew on six bus
registers and the static IR drop (4.7% against 2%) are open and listed in
`signoff/pending`.

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| sustained updates on uniform LBAs | at least 700 per 1,000 cycles | 991 | S1, bench `test=workload` |
| peak updates | 1,000 per 1,000 cycles | 1,000 | S1 |
| host completion latency | at most 4 cycles | 3 | S1 |
| map set write latency | at most 7 cycles | 7 | `tests/bank/run.sh`, 9df37bb |
| setup at SS, 1.176 ns | no negative slack | +41.0 ps | S1, extracted, both modes |
| hold at SS, TT and FF | no negative slack | -24.2 ps worst (shift, FF), 0.5 to 7 ps elsewhere | S1 |
| static IR drop, VDD and VDDS | at most 2% | VDD 4.69%, VSS 4.75%, VDDS passes | S1 |
| power | | 154.7 mW (workload, TT) | S1 |
| utilization | 52% | 50.15% at the floorplan, 52.16% placed, 52.83% routed | floorplan.rpt, P5, S2 |
| outline | 1.5:1, long side east-west | see the RTL freeze below | |
| SLVT share | at most 32% of cells | 28.10% | R2 final.rpt |
| signal layers | M1 to M7 | M2 to M7, nothing on M8 or M9 | R2 |
| cells | about 50,000 planned, at most 150,000 synthesized | 76,622 synthesized, 80,599 routed | S1 |
| coverage | 90% of lines and branches | 99.9%, 99.4% | S1 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | B4 |

In S1, lock, design, bench, coverage, mutants, gatesim (synthesized and final
netlists), size, equiv, rtl, crossings, placement, macros, grid, routing,
antenna, power, drc, lvs, corners, parasitics, sdc, constrained, exceptions
and goals passed; structure, electrical, slack, clocks and ir were left
open. `runs/routing.rst` gives the items and their causes, `runs/runs.rst`
every run. The project's scan shift simulation passed on the routed database
(8 chains, 12,150 registers).

## RTL freeze

The RTL is frozen at commit 9df37bb, the last commit that changed `rtl/`.
The clock tree, routing and sign-off runs called for no RTL change: the one
RTL finding of S1, fourteen unread page bits of `rls_old`, is the design's
intent and is listed under `[[allow]]`. From this commit on, an RTL change
needs a reason from a report, a review or a failing test.

| outline figure | value |
|---|---|
| die, width x height | 326.16 x 218.16 um |
| die area | 71,155 um2 |
| core, width x height | 321.84 x 213.84 um (2.16 um margin) |
| core area | 68,822 um2 |
| utilization at the floorplan (cells before scan, taps, macros) | 50.15% |
| utilization at the end (cells, taps, macros, no fill) | 52.83% |

The figures come from the floorplan stage's report and the final stage's
report of run R2.

## Open

- Hold misses at every corner in both modes (S1): the ECO stage repairs only
  function mode at FF, and in R2 its detailed route stopped with DRT-1231, so
  S1 judged the routed database without an ECO. The retry that the ECO stage
  now makes on DRT-1231 has not been run.
- One pin over the slew limit at SS and clock-pin slew of 98 ps at TT on six
  bus output registers (limit 60 ps).
- Static IR drop of 4.7% on VDD and VSS against 2%: the grid and feed points
  above M6 need to be denser near the edge macros.
- Electrical, timing and drop figures of S1 are on the database before any
  ECO; the DRC deck ran on 146 of 726 windows, as the command draws them.
- The size rule: no associativity comes near 50,000 cells (68,056 at 4 ways,
  79,236 at 8). WAYS stays at 8; see `runs/ways.rst`.
- Six mutants survive the bench (28 of 30 and 16 of 20 caught); each is
  explained in `runs/mutants.rst`.
- The bank logic does not sit in the channels between facing macros, and
  the bus registers are spread between x = 51 and 285 um instead of beside the
  sensor halo; a placement region for them made global placement diverge.
- One VSS strap on M5 overlaps the edge of `u_bank0/u_ram0` by 0.04 um
  (PDN-0110 warnings in the power grid stage).
- The scan shift simulation takes about 9 minutes a run and checks the
  chains' connection at zero delay, not a capture cycle.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | `plan.rst` (the design plan), `interface.rst` (ports and registers), `design_review.rst` |
| `rtl/` | the RTL, one module per file, with wrappers for the SRAMs, the clock gate and the test clock mux |
| `model/` | the reference model (`vam_model_pkg.sv`) and the Murphi models (`murphi/`) |
| `tb/` | the bench `vam_tb`, the project's SRAM models and the sensor model |
| `views/` | the sensor's LEF and Liberty at slow, typical and fast |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `signoff/` | the sign-off configuration and the locked limits |
| `tests/` | the project's own checks, with their bad inputs in `tests/cases/` |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

Tools that the project needs, all installed on the build machine:
OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, Verilator 5,
Icarus Verilog 13, KLayout's Python module (`$PYTHON_EXE`), and the
`signoff` command, which is the project's sign-off. Only SIGNOFF PASS from
`signoff` signs the design off. `make model` also needs Debian's `rumur`
and runs outside CI.

The test command, which CI runs:

    make ci

It runs `signoff run signoff/vam.toml --only lock,design,bench,coverage,mutants`,
the macro-model test, the bank-level bench, the four-state reset simulation
and the checks' self-tests, then the flow through placement with the
floorplan and scan check, the north-path check, the SLVT share, the
floorplan check's own fault case, the scan shift simulation with its fault
case and `signoff run --early` on the placed database, and ends with a line
`N passed, N failed`.

The whole sign-off, from a clean checkout to GDS and then the project's scan
shift simulation and the command on the final database (about two and a half
hours on 8 threads, and 40 GB of memory in detailed routing):

    make signoff

Stages one at a time: `make synth`, `floorplan`, `pdn`, `scan`, `place`,
`cts`, `grt`, `route`, `eco`, `final` and `gds`, each in `build/flow/`
(`FLOW_DIR=` and `THREADS=` to change; `make signoff` needs `build/flow`).
A stage is rebuilt when the content of its scripts or inputs changes.
`constraints/flow_test.sdc` is read by the flow alone, from the clock tree
on, and never by the sign-off command.
