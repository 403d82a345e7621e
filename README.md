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

The picture is the routed design of run R18, release 1.3's database, drawn
by `flow/picture.tcl` and `flow/picture.py` (`make picture PICTURE_STAGE=final`):
map macros dark grey, count macros lighter grey, the sensor red, and each
unit's cells in a color of its own. Fill and decap cells are left out.

## Release 1.3

**Status: signed off.** Release 1.3 is the commit that adds
`runs/release_run_r18.rst`, with the RTL of b97ad75 and the flow of
729f949. From 729f949 to the release commit only documents, run records
and the recorded figures of `runs/signoff.csv` changed. Its database comes from R18, one `make signoff
SIGNOFF_FLAGS=--record THREADS=8` from a fresh clone of 729f949 with an
empty build folder, which ran from 2026-12-27 23:36 to 02:45 the next day
(3 h 9 min) and passed every step: the flow to GDS, the project's own target checks, both
scan simulations, sign-off S16 (SIGNOFF PASS vam: 29 passed, the outline
goal included), the hand-off and its read-back. The release sign-off
(`signoff run --release`) on the same database passed as S17, at 729f949
with S16's figures recorded (`runs/release_run_r18.rst`).
`runs/release_1_3.rst` sets its figures beside release 1.2's. Release 1.3
mends one fault of release 1.2's RTL:

| change | reason | record |
| --- | --- | --- |
| a COUNT_DAT read or write, or a CLOSE, waits in the count store for every decrement made before it, wherever that decrement waits, and the decrements made after it wait behind the access | a COUNT_DAT write passed release decrements made before its W beat, which were then applied on top of the written count | interface, Registers; bench `test=countwrite`; `make count-order` |
| the ECO stage's routing stops after six rounds, not four | R16's ECO routing needed all four rounds (44, 4, 2 and 0 markers) | `runs/release_run_r16.rst` |

The bench's `test=countwrite` fails on release 1.2's RTL in every run of
the case (200 of 200 seeds, 1 to 3 decrements too many), and so does the
count store bench on release 1.2's count store in rounds of every map bank
and of the release path (`tests/cases/count_skid_only.sv`). Both pass on
release 1.3's RTL. The RTL changed at f3e2203 and b97ad75, and the layout
was built anew from it, not mended by an ECO. R16, the first layout of the
mend, stopped in the four-state reset simulation, which could not elaborate
one line of f3e2203 (`runs/release_run_r16.rst`). No ECO or metal-change
script was applied to a signed-off database of release 1.2, so none is kept
for it.

After release 1.3 the bench's `test=reset` gained a case that moves each map
bank's round-robin pointer off way 0, resets the core, and then expects the
first eviction from a full dirty set to take way 0. It fails on the RTL with
the pointer's reset removed, which the bench of b6fad1e passed (B8),
and passes on release 1.3's RTL (B6, B7 and `runs/mutants.rst`). The RTL and
the flow are unchanged since release 1.3.

## Release 1.2

**Status: signed off, replaced by release 1.3.** Its RTL holds the
count store fault above. Release 1.2 is commit e4ad6e8, which adds
`runs/release_run_r14.rst`, with the RTL of 98fd07e and the flow of
2e726d0. Its database comes from R14, one `make signoff
SIGNOFF_FLAGS=--record THREADS=8` from a fresh clone of 2e726d0 with an
empty build folder, which ran on 2026-12-27 from 17:07 to 19:57 (2 h 49 min)
and passed every step: the flow to GDS, the project's own target checks,
both scan simulations, sign-off S12 (SIGNOFF PASS vam: 29 passed, the
outline goal included), the hand-off and its read-back. The release
sign-off (`signoff run --release`) on the same database passed as S13 at
2e726d0 and as S14 at e4ad6e8 (`runs/release_run_r14.rst`).
`runs/release_1_2.rst` sets its figures beside release 1.1's. Release 1.2 mends two faults of release 1.1's RTL, `make signoff`
runs the project's own target checks as well, and the ECO stage's net split
and routing are changed:

| change | reason | record |
| --- | --- | --- |
| the miss port offers no new lookup or relocate request while 65,535 releases are outstanding | the count of releases outstanding wrapped at 65,536, so STATUS.OUTSTANDING cleared while releases were still to come | interface, PENDING and the contract of the map-paging block; bench `test=south` |
| `axi_bvalid` and `axi_rvalid` are low from the edge that first samples `axi_rst_n` low | both stayed high one edge into an AXI reset, against the AXI4-Lite reset rule | interface, Resets; bench `test=regs` and a check in every run |
| `make signoff` runs the four-state reset simulation, the bank bench's set write latency and the SLVT share of the final database | these targets were checked in CI only, or on the placed database | `Makefile`, target `signoff` |
| the ECO stage splits slow nets after the incremental global route has started | R12 stopped in the ECO stage on a copy's net without a global route | `runs/release_run_r12.rst` |
| the ECO stage routes its nets in a window session that holds every other net fixed, writes their wires back by name, and checks the layout around them, in rounds | R13's whole-die ECO routing broke bus input nets that it was not asked to route (DRT-0206, then 8 markers); R14's window routing routed the same 58 nets with no marker in two rounds (13 min) | `runs/release_run_r12.rst`, `runs/release_run_r14.rst` |

The RTL changed at 98fd07e, and the layout was built anew from it, not
mended by an ECO. Two earlier runs at release 1.2's RTL stopped in the ECO
stage (R12 on a split net without a global route, R13 on bus inputs that the
whole-die routing left broken or marked, `runs/release_run_r12.rst`); the
two ECO changes above are their mends, and R14 ran with both. No ECO or
metal-change script was applied to a signed-off database of release 1.1, so
none is kept for it; the ECO stage's whole-die routing loop that R13 ran is
`flow/eco.tcl` at 665756e.

## Release 1.1

**Status: signed off, replaced by release 1.2.** Its RTL holds the two
faults above. Release 1.1 is the commit that adds `runs/release_1_1.rst`,
with the RTL of 9df37bb and the flow of b964c5c. It added spare cells, early
and late timing models, a scan capture simulation, the ECO stage's stop on
router markers and its split of slow nets. Its database comes from R10, one
`make signoff` from an empty folder, and R11, which make rebuilt from the
ECO stage in the same folder; R11's sign-off S10 and the release run S11
ended with SIGNOFF PASS (`runs/release_run_r10.rst`). `runs/release_1_1.rst`
sets its figures beside release 1.0's.

## Release 1.0

**Status: signed off, replaced by release 1.1.** Release 1.0 is commit
6c1c0da. Its database was signed off as run R6 (sign-off S6) and rebuilt
exactly by the closing run R7 from a fresh clone and an empty folder in
2 h 51 min, whose sign-off S8 ended with SIGNOFF PASS vam: 29 passed, with
the outline goal included. The release run S7 (`--release`) passed too. It
holds no spare cells, and its hand-off has late timing models only.
`runs/closure.rst` records R5 to R7 and S5 to S8, and its figures stand
beside release 1.1's in `runs/release_1_1.rst`.

## Targets and results

The figures are those of sign-off S16 on release 1.3's database (run R18)
unless the row names another run.

| target | specification | result | run |
| --- | --- | --- | --- |
| sustained updates on uniform LBAs | at least 700 per 1,000 cycles | 991 | S16, bench `test=workload` |
| peak updates | 1,000 per 1,000 cycles | 1,000 | S16 |
| host completion latency | at most 4 cycles | 3 | S16 |
| map set write latency | at most 7 cycles | 7 | `tests/bank/run.sh` in R18's `make signoff` |
| setup at SS, 1.176 ns | no negative slack | +28.3 ps | S16, extracted, both modes |
| hold at SS, TT and FF | no negative slack | +5.3 ps worst (FF, function) | S16 |
| static IR drop, VDD | at most 2% | VDD 1.92% (13.4 mV), VSS 1.33% (9.34 mV) | S16 |
| sensor rail static IR drop | at most 2% on VDDS, 0.4 mA from two bumps | 0.49% (3.45 mV) | S16 |
| a sensor reading reaches its register in simulation | shown in simulation | passes on the RTL and on the synthesized and final netlists | S16, bench `test=bus,sensor` (bench and gatesim) |
| power | | 155.1 mW (workload, TT), 126.8 mW of it in the macros | S16 |
| clock-pin slew at TT | at most 60 ps | 52.0 ps | S16 |
| utilization | 52% | 50.14% at the floorplan, 53.37% routed | R18 floorplan.rpt, S16 |
| outline | 1.5:1, long side east-west, die at most 71,160 um2 | 326.16 x 218.16 um, 71,155 um2 | S16, goal `die_area_um2` |
| SLVT share | at most 32% of cells | 28.11% | R18 final.rpt, and `make vt-share` on R18's final database in `make signoff` |
| signal layers | M1 to M7 | M2 to M7, nothing on M8 or M9 | S16 |
| cells | the synthesized count by unit in the plan; the command allows 150,000 | 76,772 synthesized (69,782 without buffers and ties), 82,661 routed, 828 of them spare cells | S16 |
| size | 24 SRAM macros and about 50,000 cells, about 31,700 um2 | 24 macros at 8 ways, 36,422 um2 of macros and cells (+15%); 4 ways about 23,400 um2 | S16, W1 |
| coverage | 90% of lines and branches | 99.9%, 99.4% | S16 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | S16 |

The sensor row rests on the bench run `test=bus,sensor`: the project's model
of the sensor drives a 12-bit code 600 ps after each `sns_clk` edge, every
`sns_valid` pulse must carry the code of the selected mode on `sns_data`, and
the SENSOR register read over AXI4-Lite must return it. The bench checks the
port and the register, not the internal capture register, and the gate-level
runs are at zero delay; the capture on `sns_clk` is covered by STA.

The DRC deck ran on 146 of the die's 726 windows, as the command draws them,
and the 128,892 markers of the 18 rules that stock blocks break too are not
judged (S16). `runs/release_run_r18.rst` records release 1.3's run,
`runs/release_run_r16.rst` the two runs before it, `runs/release_run_r14.rst` release 1.2's,
`runs/release_run_r12.rst` the two runs before it, `runs/release_run_r10.rst`
the causes and fixes of release 1.1's last changes, `runs/closure.rst` those
of release 1.0, `runs/runs.rst` every run, and `runs/signoff.csv` the
figures of S16.

## RTL freeze

The RTL was frozen at 9df37bb for releases 1.0 and 1.1. Two faults that
bench checks written for them show (releases outstanding wrapping at 65,536,
AXI response valids high one edge into an AXI reset) changed it at 98fd07e
for release 1.2, and a third (a COUNT_DAT write passing decrements made
before it) at f3e2203 and b97ad75 for release 1.3. b97ad75 is the last
commit that changed `rtl/`, and each time the layout was rebuilt from the
RTL rather than mended by an ECO. The one RTL finding of S1, fourteen unread
page bits of `rls_old`, is the design's intent and is listed under
`[[allow]]`. An RTL change needs a reason from a report, a review or a
failing test.

| outline figure | value |
|---|---|
| die, width x height | 326.16 x 218.16 um |
| die area | 71,155 um2 |
| core, width x height | 321.84 x 213.84 um (2.16 um margin) |
| core area | 68,822 um2 |
| utilization at the floorplan (cells before scan, taps, macros) | 50.14% |
| utilization at the end (cells, taps, macros, no fill) | 53.37% |

The figures come from the floorplan stage's report and from sign-off S16 on
run R18; the outline has not changed since run R2.

## Open

- Hold repair still puts its buffers on bus inputs beside their input
  buffers at the west edge. R18's final database has 33 hold buffers on
  the `bus_in_data` port nets themselves, against 16 in R14 counted the same
  way, and the first round of R16's and R18's ECO routing left end-of-line
  markers between neighbouring bus pins there, which later rounds cleared.
  A hold repair that keeps its buffers off the port column has not been
  tried.
- The ECO stage's net split copies buffers only, and inverter copies have not
  been run since the split moved behind the start of the incremental global
  route. Its clock thresholds (50 ps at FF, 68 ps at SS) are the TT limit
  scaled with the ratios of R10's bus registers, not a TT session of their
  own.
- The count store's side lane, which carries the decrements and the
  register accesses, waits while its bank's queue takes an increment of
  another segment in every cycle (host writes and relocations alternating
  into two segments of one count bank). That wait has no bound, and the
  interface states it. The bench's `test=countwrite` and the count store
  bench (`make count-order`) drive that pattern, but neither measures how
  long a decrement waits in it.
- `test=countwrite` gives the releases of the written segment only, so at
  the block's ports a COUNT_DAT write is not raced against a map bank's
  decrement, and COUNT_DAT reads and CLOSE are not raced at all. Its bound
  on the count leaves the 4 to 7 releases between the W beat and the first
  offer of the response either way, and its write always follows a release
  on an `axi_clk` edge. The count store bench covers the map bank sources,
  reads and CLOSE at the store's own ports, but its release path is a copy
  of the release unit's logic, its map bank sources may load a decrement in
  the cycle that they hand the last one over, which a map bank never does,
  and it drives no victim clear, which goes ahead of a waiting access.
- The victim measurement B5 gave a longest wait of 16,452 to 16,469 cycles
  with hits at full rate, above the 16,192 cycles that `test=gc` allows in
  its own load, and a segment supply within one count bank, which would make
  the wait longer, was not run (`runs/victim_wait.rst`).
- The bench reaches the release limit with lookups alone and `miss_ready`
  high. Relocate requests at the limit and a toggling `miss_ready` there are
  not driven.
- The ECO stage's window routing has run through make three times: R14 (58
  nets, two rounds, 13 min at 8 threads, 12.2 GB), R16 (37 nets, four rounds)
  and R18 (87 nets, three rounds, 25 min, 7.3 GB). Every round costs its
  check session 3 to 5 minutes whatever the count of nets, and the stage
  stops after six rounds with markers left. The router's
  checker reports false markers on single nets at its tiles' edges, so the
  stage counts a checker marker only where it names a routed net and another
  object; a true marker between a routed net and nothing else would be
  missed by that filter, though sign-off's routing and DRC items still judge
  the final layout.
- The tree stage moves registers more than 30 um from their clock buffer, but
  hold buffers and legalization after it can push one just past the limit.
  In R9, R10 and R11 the ECO stage moved one such register
  (`u_bank3/ram_write_data[74]`, 30.7 um), and in R14 two
  (`u_bank0/word[38]` and `word[138]`, 36.4 and 36.9 um), each to a leaf
  that is hardly nearer (36.2 and 36.8 um). In R18 it moved four registers
  from about 30.4 um to 3.8 to 12.6 um, and the spare flop
  `spare_11_5_flop` from 50.3 to 49.8 um.
- Twelve of the 84 spare groups have no flop, because no `clk` register
  lies within 25 um of them (north bank channels and both ends of the bus
  channel, R18), so the nearest spare flop can be up to 66.7 um from a logic
  cell.
- The static drop on VDD is 1.92% (13.4 mV, S16) against the limit of 2%,
  which leaves the top 0.08% (0.57 mV). The worst point is a single spot
  where `clkbuf_macro_23` and `clkbuf_leaf_495_clk_regs` sit together at a
  row end (185.4, 82.9 um); the average drop is 1.8 mV, as in R14, whose
  worst point read 1.37%. A placement that keeps the two buffers apart has
  not been tried.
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
the macro-model test, the bank-level bench, the count store bench with its
fault case, the four-state reset simulation
and the checks' self-tests, then the flow through placement with the
floorplan and scan check, the north-path check, the SLVT share, the fault
cases of the floorplan check, of the hand-off read-back, of the placement
stage's fanout check, of the supply check, of the spare cell table and of
the ECO stage's marker check, the scan shift simulation with its fault case
and `signoff run --early` on the placed database, and ends with a line
`N passed, N failed`.

The whole sign-off, from a clean checkout to GDS, then the four-state reset
simulation, the bank bench's set write latency, the SLVT share of the final
database, the spare cell table, the project's scan shift and scan capture
simulations, the command on the final database, the hand-off views and their
read-back, on 8 threads and with 30 GB of memory in detailed routing. It
stops at the first of these that fails. Release 1.3's run R18 took
3 h 9 min from an empty folder to the end of the read-back (detailed route
45 min, ECO routing 25 min, scan simulations 17 min, the command 17 min, the
hand-off and read-back 48 min), with the release sign-off S17 beside the
hand-off for 28 minutes. Release 1.2's run R14 took 2 h 49 min. Release 1.0's run R7 took 2 h 51 min, and the same commit took
5 h 50 min on another build machine. Release 1.1 took 3 h 36 min in two
parts (R10 and R11). A run is planned
to end within a session's six hours:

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
ECO stage, which then repairs the slow corner and routes the changed nets:
a window session routes them with every other net fixed (`flow/eco_window.tcl`),
their wires are written back by name (`flow/eco_wires.tcl`), the router's
checker runs around them (`flow/eco_check.tcl`), and a net in a marker with
another net is routed again in the next round, at most six.
The ECO stage stops when its routing leaves a router marker, and writes no
database. `make eco ECO_KEEP_MARKERS=1` writes it all the same, and the final
stage then reports `router_check FAIL` with the count in `final.rpt`.
