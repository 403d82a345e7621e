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

The picture is the routed design of run R3 after its ECO stage, drawn by
`flow/picture.tcl` and `flow/picture.py` (`make picture PICTURE_STAGE=final`):
map macros dark grey, count macros lighter grey, the sensor red, and each
unit's cells in a color of its own. Fill and decap cells are left out.

**Status: signed off.** The whole run S4 of `make signoff` at commit 264f193
(the database of run R3 after its ECO stage) ended with SIGNOFF PASS: 29 checks passed in both modes at SS, TT
and FF, and frozen, antenna, levels, faults and record were not applicable.
The project's scan shift simulation passed on the same database (8 chains,
12,150 registers). `signoff/pending` is empty and has been removed.

## Targets and results

| target | specification | result | run |
| --- | --- | --- | --- |
| sustained updates on uniform LBAs | at least 700 per 1,000 cycles | 991 | S4, bench `test=workload` |
| peak updates | 1,000 per 1,000 cycles | 1,000 | S4 |
| host completion latency | at most 4 cycles | 3 | S4 |
| map set write latency | at most 7 cycles | 7 | `tests/bank/run.sh`, 9df37bb |
| setup at SS, 1.176 ns | no negative slack | +44.8 ps | S4, extracted, both modes |
| hold at SS, TT and FF | no negative slack | +6.2 ps worst (shift, FF) | S4 |
| static IR drop, VDD and VDDS | at most 2% | VDD 1.39% (9.75 mV), VSS 1.25%, VDDS 0.49% | S4 |
| power | | 154.6 mW (workload, TT), 126.8 mW of it in the macros | S4 |
| clock-pin slew at TT | at most 60 ps | 44.6 ps | S4 |
| utilization | 52% | 50.15% at the floorplan, 52.16% placed, 52.83% routed | floorplan.rpt, P5, S4 |
| outline | 1.5:1, long side east-west | see the RTL freeze below | |
| SLVT share | at most 32% of cells | 28.08% | R3 final.rpt |
| signal layers | M1 to M7 | M2 to M7, nothing on M8 or M9 | S4 |
| cells | about 50,000 planned; the command allows 150,000 | 69,735 without buffers and ties, 76,622 synthesized, 80,661 routed | S4 |
| coverage | 90% of lines and branches | 99.9%, 99.4% | S4 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | S4 |

In S4 every check of the command passed: lock, rebuilt, placement, size,
structure, design, equiv, coverage, bench, crossings, grid, parasitics,
electrical, slack, corners, lvs, power, macros, gatesim (synthesized and final
netlists), ir, exceptions, clocks, constrained, sdc, mutants, routing, drc
and goals. The DRC deck ran on 146 of the die's 726 windows, as the command
draws them; the 128,988 markers of the 17 rules that stock blocks break too
are not judged. Of the rtl check's 40,337 compare points, two (`axi_bresp[0]`
and `axi_rresp[0]`) rest on 20,000 random cycles rather than a proof.
`runs/grid_and_eco.rst` gives the causes and fixes of the last misses,
`runs/runs.rst` every run, and `runs/signoff.csv` the figures of S4.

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

The figures come from the floorplan stage's report and from sign-off S4 on
run R3; the outline has not changed since run R2.

## Open

- Three mutants survive the bench (29 of 30 and 18 of 20 caught). Each is
  followed cycle by cycle in `runs/mutants.rst`: what they change is either
  invisible at the ports or a time that the specification does not bound.
- In the flow's own OpenROAD sessions in shift mode, the 288 bus registers
  behind the kit's clock gate get no rising clock edge (`scan_en` at 1 leaves
  the gate only its falling-edge arcs), so 576 endpoints read as
  unconstrained there and the flow's shift hold sessions do not see those
  registers. Sign-off's shift reports do time them (its worst shift hold paths
  end at them). The cause in the clock gate's arcs has not been analysed.
- The hand-off models are read back against the block's own flat timing,
  not in a top-level run, and there is no timing model of shift mode.
- The DRC deck runs on the windows that the command draws (not the whole
  die), as the command does for every block.
- The bank logic does not sit in the channels between facing macros, and
  the bus registers are spread between x = 51 and 285 um instead of beside the
  sensor halo; a placement region for them made global placement diverge.
- The scan shift simulation takes about 9 minutes a run and checks the
  chains' connection at zero delay, not a capture cycle.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | `plan.rst` (the design plan), `interface.rst` (ports and registers), `integration.rst` (integration notes and hand-off), `design_review.rst` |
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
floorplan and scan check, the north-path check, the SLVT share, the fault
cases of the floorplan check, of the hand-off read-back, of the placement
stage's fanout check and of the supply check, the scan shift simulation with
its fault case and `signoff run --early` on the placed database, and ends
with a line `N passed, N failed`.

The whole sign-off, from a clean checkout to GDS, then the project's scan
shift simulation, the command on the final database, the hand-off views and
their read-back (about three and a half hours on 8 threads, and 30 GB of
memory in detailed routing):

    make signoff

`make signoff SIGNOFF_FLAGS=--record` also writes the run's figures to
`runs/signoff.csv`. `make handoff` writes the hand-off views of the final
database to `build/handoff/`, and `make check-views` reads them back; both
are listed in `doc/integration.rst`. `make clock-figures` reads the clock
trees' insertion delay, skew and phase on the final database.

Stages one at a time: `make synth`, `floorplan`, `pdn`, `scan`, `place`,
`cts`, `grt`, `route`, `eco`, `final` and `gds`, each in `build/flow/`
(`FLOW_DIR=` and `THREADS=` to change; `make signoff` needs `build/flow`).
A stage is rebuilt when the content of its scripts or inputs changes. The
flow and sign-off read the same mode files. Hold is repaired at the fast
corner alone, one mode a session, after the tree, at global route and in the
ECO stage, which then repairs the slow corner and routes the changed nets.
