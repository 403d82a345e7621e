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

The picture is the routed design of run R7, the closing run, whose database
equals R6's (the picture too), drawn by
`flow/picture.tcl` and `flow/picture.py` (`make picture PICTURE_STAGE=final`):
map macros dark grey, count macros lighter grey, the sensor red, and each
unit's cells in a color of its own. Fill and decap cells are left out.

## Release 1.1, in progress

**Status: not signed off.** Release 1.0 below is the signed-off release. The
flow of release 1.1 (commit 1371adb) adds spare cells, early and late timing
models, a scan capture simulation, the ECO stage's stop on router markers,
clock gate views that let the flow time the bus registers in shift mode, and
three fixes to the tree stage and the hold sessions. The RTL stays frozen at
9df37bb, and the outline, pins, macro places, power grid and limits are as
released.

Its first run from an empty folder, R9 (`runs/release_run_r9.rst`), reached
the ECO stage in 1 h 24 min and stopped there after 2 h 54 min: the ECO
routing left 156 router markers, M1 and M2 spacing at pins of clock nets that
carry the tree's non-default rule, beside the supply rails. The new stop
wrote no final database or GDS, so there is no sign-off of release 1.1 yet,
and the figures of release 1.0 still stand. Routed again without that rule
(run N1), R9's ECO ended clean, and the ECO stage now takes the rule off
before it routes.

| change | reason | record |
| --- | --- | --- |
| 84 spare groups of ten RVT cells on a 26 um grid, 72 spare scan flops on the chains | a late function change costs metal layers only | design plan, spare cells; `make spares` |
| early models `vam_early_CORNER.lib` and `vam_shift_early_CORNER.lib` beside the late ones, read back one-sided | the top can check hold on paths from the block | integration notes, hand-off files; run V2 |
| the ECO stage stops on router markers (`ECO_KEEP_MARKERS=1` goes on) | no final database or GDS from a routing with markers | `runs/eco_route_time.rst`, run R9 |
| clock gate views with the rising arc kept at `scan_en` = 1 | the shift sessions time the 288 bus registers | `runs/shift_clock_gate.rst` |
| far registers moved off branch nets too, the `axi_clk` delay chain placed between its root and the port, the port reference picked after the parasitics | no late move in the ECO stage, no cell cluster at the core edge, hold repair on the right reference | `runs/tree_and_hold.rst`, run T1 |
| scan capture simulation against the synthesized netlist | the chains capture, not only shift | design plan, scan capture |

## Release 1.0

**Status: signed off.** Release 1.0 is the commit that adds this section,
6c1c0da. Its database was first signed off as run R6 at da2986e (R5's folder,
rebuilt from the ECO stage; sign-off S6). The closing run R7 then rebuilt it
at d58c8c0, whose flow is that of da2986e, with one
`make signoff SIGNOFF_FLAGS=--record THREADS=8` from a fresh clone and an
empty build folder in 2 h 26 min up to the end of sign-off. Its sign-off S8
ended with SIGNOFF PASS vam: 29 passed, with frozen, antenna, levels, faults
and record not applicable, and the outline goal included. The project's scan
shift simulation passed on the same database (8 chains, 12,150 registers).
R7's final DEF and SPEF equal R6's apart from the header date, its GDS differs
only in the library and structure dates, and S8's recorded figures equal
S6's, so `runs/signoff.csv` is unchanged. Every item of S8's report reads
as S6's apart from the folder names. The release run S7,
`signoff run signoff/vam.toml --release` on R6's database, ended with SIGNOFF
PASS vam: 30 passed, with frozen, antenna, levels and faults not applicable.
`runs/closure.rst` records R5 to R7 and S5 to S8.

Closed in this release: every check of the command in both modes at SS, TT
and FF; the power grid without any via between supplies and without PDN-0110;
hold repaired at the fast corner alone, one mode a session, with the same mode
files as sign-off; the detailed router at 30 GB instead of 41 GB; the size
(WAYS 8, the plan's count by unit); the hand-off views and their read-back;
the integration notes. What stays open is listed under Open below.

The hand-off views are built from the final database with

    make handoff        # build/handoff: GDS, LEF, function and shift Liberty (late and early), netlists, SPEF, SDC, MANIFEST
    make check-views    # reads them back against the routed DEF, the flat timing and a top-level run

and `doc/integration.rst` describes them with the outline, pins, power,
clocks, resets, scan and port budgets. R7's `make signoff` built the function
models and read them back with no failure. The shift models and the
top-level read-back came after R7. On R6's database, which R7 rebuilt
unchanged, `make handoff` and `make check-views` at 4 threads passed with no
failure: the LEF pins matched the DEF, the 3,404 port figures of each function
model and the 3,412 of each shift model lay within 0.001 ps of the flat
timing at SS, TT and FF, the 360 top-level paths lay within 0.002 ps of the
flat figures at the inputs and within 1.7 ps at the outputs, and the hand-off
SDC gave the same worst setup and hold slack as the mode's own in both modes
at every corner.

## Targets and results

| target | specification | result | run |
| --- | --- | --- | --- |
| sustained updates on uniform LBAs | at least 700 per 1,000 cycles | 991 | S8, bench `test=workload` |
| peak updates | 1,000 per 1,000 cycles | 1,000 | S8 |
| host completion latency | at most 4 cycles | 3 | S8 |
| map set write latency | at most 7 cycles | 7 | `tests/bank/run.sh`, 9df37bb |
| setup at SS, 1.176 ns | no negative slack | +20.4 ps | S8, extracted, both modes |
| hold at SS, TT and FF | no negative slack | +5.5 ps worst (FF, both modes) | S8 |
| static IR drop, VDD | at most 2% | VDD 1.51% (10.6 mV), VSS 1.13% | S8 |
| sensor rail static IR drop | at most 2% on VDDS, 0.4 mA from two bumps | 0.49% (3.45 mV) | S8 |
| a sensor reading reaches its register in simulation | shown in simulation | passes on the RTL and on the synthesized and final netlists | S8, bench `test=bus,sensor` (bench and gatesim) |
| power | | 154.9 mW (workload, TT), 126.8 mW of it in the macros | S8 |
| clock-pin slew at TT | at most 60 ps | 55.4 ps | S8 (68.1 ps in S5) |
| utilization | 52% | 50.15% at the floorplan, 53.22% routed | floorplan.rpt, S8 |
| outline | 1.5:1, long side east-west, die at most 71,160 um2 | 326.16 x 218.16 um, 71,155 um2 | S8, goal `die_area_um2` |
| SLVT share | at most 32% of cells | 27.99% | R7 final.rpt |
| signal layers | M1 to M7 | M2 to M7, nothing on M8 or M9 | S8 |
| cells | the synthesized count by unit in the plan; the command allows 150,000 | 76,622 synthesized (69,735 without buffers and ties), 81,818 routed | S8 |
| size | 24 SRAM macros and about 50,000 cells, about 31,700 um2 | 24 macros at 8 ways, 36,222 um2 of macros and cells (+14%); 4 ways about 23,400 um2 | S8, W1 |
| coverage | 90% of lines and branches | 99.9%, 99.4% | S8 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | S8 |

The sensor row rests on the bench run `test=bus,sensor`: the project's model
of the sensor drives a 12-bit code 600 ps after each `sns_clk` edge, every
`sns_valid` pulse must carry the code of the selected mode on `sns_data`, and
the SENSOR register read over AXI4-Lite must return it. The bench checks the
port and the register, not the internal capture register, and the gate-level
runs are at zero delay; the capture on `sns_clk` is covered by STA.

The DRC deck ran on 146 of the die's 726 windows, as the command draws them;
the 128,720 markers of the 18 rules that stock blocks break too are not
judged. `runs/closure.rst` gives the causes and fixes of this release's
changes, `runs/runs.rst` every run, and `runs/signoff.csv` the figures of S6, which S8 gave again.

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
| utilization at the end (cells, taps, macros, no fill) | 53.22% |

The figures come from the floorplan stage's report and from sign-off S8 on
run R7; the outline has not changed since run R2.

## Open

- Release 1.1 is not signed off. Run R9 stopped in the ECO stage on 156
  router markers, M1 and M2 spacing between supply rails and clock nets that
  carry the tree's non-default rule, none of them changed by the ECO
  (`runs/release_run_r9.rst`). With the rule taken off those nets, the same
  ECO routing ended with no marker in one attempt (run N1, 25 min), and the
  ECO stage now does that. A new run from an empty folder is the next step.
- The ECO stage's routing session covers the whole die in its first two
  passes, so it takes as long for a few nets as for many: 30 minutes and
  29 GB for R7's 36 nets, and 1 h 30 min in three attempts for R9's 15
  nets, twice restarted on a pin that had lost its access point (DRT-1231).
  A session that sees only a
  window around the changed nets took under three minutes, but failed
  sign-off's routing check on 12 items and lost the pins' stored access
  points, so the stage does not use it (`runs/eco_route_time.rst`).
- The tree stage moves registers more than 30 um from their clock buffer, but
  hold buffers and legalization after it can push one just past the limit.
  In R9 the ECO stage moved one such register (`u_bank3/ram_write_data[74]`,
  30.7 um).
- Twelve of the 84 spare groups have no flop, because no `clk` register lies
  within 25 um of them (north bank channels and both ends of the bus
  channel), so the nearest spare flop can be up to 68.7 um from a logic
  cell.
- Setup at SS fell from +44.8 ps (S4) to +20.4 ps (S6) on a different path,
  and the VDD drop rose from 1.39% to 1.51%. `runs/drift.rst` traces both
  from the kept databases, but the drop shares are estimates, not reruns with
  one change at a time.
- Three mutants survive the bench (29 of 30 and 18 of 20 caught). Each is
  followed cycle by cycle in `runs/mutants.rst`: what they change is either
  invisible at the ports or a time that the specification does not bound.
- The early hand-off models are generated from the late ones, because
  `write_timing_model` writes the latest clock-to-output arrival only. Each
  early table keeps the late model's slope over the load and its slews. The
  top-level runs place the models among kit registers on 12 inputs and 12
  outputs per mode and corner, not in the chip's own top.
- The DRC deck runs on the windows that the command draws (not the whole
  die), as the command does for every block.
- The bank logic does not sit in the channels between facing macros, and
  the bus registers are spread between x = 51 and 285 um instead of beside the
  sensor halo; a placement region for them made global placement diverge.
- The scan simulations run at zero delay. The shift check (about 9 minutes)
  checks the chains' connection, and the capture check (about 12 minutes,
  four random patterns) one capture cycle against the synthesized netlist,
  with the macros' read data forced. Neither measures fault coverage, and the
  capture cycle's timing rests on STA.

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
stage's fanout check, of the supply check, of the spare cell table and of
the ECO stage's marker check, the scan shift simulation with its fault case
and `signoff run --early` on the placed database, and ends with a line
`N passed, N failed`.

The whole sign-off, from a clean checkout to GDS, then the spare cell
table, the project's scan shift and scan capture simulations, the command on
the final database, the hand-off views and their read-back, on 8 threads and
with 30 GB of memory in detailed routing. Release 1.0's run R7 took 2 h 51 min
from an empty folder to the end of the read-back, and the same commit took
5 h 50 min on another build machine. Release 1.1's run R9 reached the ECO
stage in 1 h 24 min, and its ECO routing took 1 h 30 min in three attempts
before it stopped, so a run is planned to end within a session's six hours:

    make signoff

`make signoff SIGNOFF_FLAGS=--record` also writes the run's figures to
`runs/signoff.csv`. `make handoff` writes the hand-off views of the final
database to `build/handoff/`, and `make check-views` reads them back; both
are listed in `doc/integration.rst`. `make clock-figures` reads the clock
trees' insertion delay, skew and phase on the final database, and
`make spares` lists its spare cells in `build/flow/reports/spares.tsv`.

Stages one at a time: `make synth`, `floorplan`, `pdn`, `scan`, `place`,
`cts`, `grt`, `route`, `eco`, `final` and `gds`, each in `build/flow/`
(`FLOW_DIR=` and `THREADS=` to change; `make signoff` needs `build/flow`).
A stage is rebuilt when the content of its scripts or inputs changes. The
flow and sign-off read the same mode files. Hold is repaired at the fast
corner alone, one mode a session, after the tree, at global route and in the
ECO stage, which then repairs the slow corner and routes the changed nets.
The ECO stage stops when its routing leaves a router marker, and writes no
database. `make eco ECO_KEEP_MARKERS=1` writes it all the same, and the final
stage then reports `router_check FAIL` with the count in `final.rpt`.
