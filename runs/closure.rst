Closing run
===========

R7 is the closing run: one ``make signoff SIGNOFF_FLAGS=--record THREADS=8``
at commit d58c8c0, from a fresh clone with ``build/`` linked to an empty
folder under ``/var/cache``. The flow at d58c8c0 is that of da2986e, since
the commits between them change records and documents only. R7 rebuilt the
design from synthesis to GDS in 2 h, ran the scan shift simulation on the
final database (passed, 8 chains, 12,150 registers) and the sign-off command,
whose run S8 took 17 minutes. The detailed router peaked at 29.8 GB and the
ECO routing session at 29.0 GB. S8 ended with::

    SIGNOFF PASS vam: 29 passed; not applicable: frozen, antenna, levels, faults, record

The outline goal ``die_area_um2`` passed (71,155 um2 against 71,160). R7's
final DEF and SPEF equal R6's apart from the header date, and its GDS differs
from R6's only in the library and structure dates (13,879,019 records
compared). S8's 22 recorded figures equal S6's, so ``runs/signoff.csv`` did
not change, and every item of S8's report reads as S6's apart from the folder
names. Every figure of the design below that names R6 or S6 holds for R7 and
S8 as well (run times and memory aside), and ``runs/final.png`` drawn again
from R7's database is the same file.
The command went on to build the hand-off views and read them back, with no
failure: every one of the 1,156 LEF pins in place, the 3,404 port figures of
each model within 0.001 ps of the flat timing at SS, TT and FF, and the
hand-off SDC giving the worst setup and hold of the mode's own in both modes
at every corner. R7 took 2 h 51 min in all.

The runs that led to it follow.

R5 is one ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` at commit
6b88784, started from a fresh clone with ``build/`` linked to an empty folder
under ``/var/cache``. It rebuilt the design from synthesis to GDS in 1 h 51
min, ran the scan shift simulation on the final database (passed, 8 chains,
12,150 registers) and the sign-off command, whose run S5 took 16 minutes:
2 h 16 min in all. The detailed router peaked at 29.7 GB and the ECO routing
session at 29.2 GB. S5 ended with SIGNOFF FAIL, 28 checks passed and one
failed::

    FAIL  clocks       14 of 16 items passed, 662 s
            fail slew/func/TT: 68.117 ps (at most 60), u_bank2/word[89]$_DFFE_PP_/CLK; 1 of 12150 pins over
            fail slew/shift/TT: 68.117 ps (at most 60), u_bank2/word[89]$_DFFE_PP_/CLK; 1 of 12150 pins over

That register hung on a branch net of the clk tree, ``clknet_6_1__leaf_clk_regs``,
84.9 um from its buffer. The tree stage moves registers more than 30 um from
their buffer only on the leaf nets, whose names it matches. The ECO stage
(commit da2986e) now does the same for every net of the tree on the routed
database, before its hold repair. On R5's routed database it moved two
registers::

    u_bank1/word\[138\]$_DFFE_PP_ moves from clknet_leaf_269_clk_regs (30.1 um) to clknet_leaf_268_clk_regs (3.1 um)
    u_bank2/word\[89\]$_DFFE_PP_ moves from clknet_6_1__leaf_clk_regs (84.9 um) to clknet_leaf_1_clk_regs (2.1 um)

R6 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` at da2986e in R5's
clone and build folder, so it rebuilt the ECO, final and GDS stages only,
then ran the scan shift simulation, the sign-off command (S6), the hand-off
views and their read-back. R6 took 57 minutes up to the end of S6 and 1 h 23 min with the hand-off
views and their read-back, which passed (3,404 port figures of each model
within 0.001 ps of the flat timing, every LEF pin in place, the hand-off SDC
giving the mode's worst slack). The hand-off manifest marks the commit
"-dirty" because the run's ``--record`` had rewritten ``runs/signoff.csv``. S6 ended with SIGNOFF PASS vam: 29
passed, with frozen, antenna, levels, faults and record not applicable; the
clock-pin slew at TT is 55.4 ps, and the goal ``die_area_um2`` passed
(71,155 um2). ``runs/signoff.csv`` holds S6's figures. The release run S7,
``signoff run signoff/vam.toml --release`` on the same database, ended with
SIGNOFF PASS vam: 30 passed, with frozen, antenna, levels and faults not
applicable. The earlier stages did not change.

Commits a89affe and 6b88784 fixed each workaround of R3 in the stage that
caused it. The sections below give the cause, the fix and the figures before
and after.

The first attempt, R4
---------------------

R4 was the same kind of run at a89affe. It routed to no marker, but its final
stage did not end: the antenna check spent 35 minutes on one net and was
stopped. That net was ``scan_en``, which reached 12,151 pins from its port
buffer. Once ``func.sdc`` held ``scan_en`` and ``test_mode`` at 0 everywhere,
both modes read them as constants, and the placement stage's electrical
repair leaves a constant net as it is (in R3 the same net had a buffer tree,
no net over 114 data pins). The placement stage now lifts the case analysis
for the repair and stops on any net over 200 data pins.
``make check-fanout-fault`` (in CI) hangs every scan enable pin on the port's
net again and expects the stage's check to stop::

    net scan_en drives 12151 data pins
    Error: unbuffered_scan_en.tcl, 16 1 nets over 200 data pins

R4's figures up to the ECO stage stand in the sections below where they show
the effect of a fix. Its routing was not affected by the fault, apart from
one long net.

Power grid
----------

The power grid stage turned the M6-M7 vias under the M7 strap over the sensor
into VDDS wherever a via touched the sensor's VDDS pins grown by the 1 um
window margin. One core VDD strap on M6 passes 0.3 um from those pins, so its
via array joined VDD to VDDS, and in R3 the ECO stage took it out again. Now
only a via that overlaps a VDDS pin itself joins the rail. The other vias
under the strap are removed, as before.

The power grid, ECO and final stages check that no VDD or VSS shape touches
a VDDS shape on the same layer, and stop if one does. The ECO stage no longer
removes anything. ``make check-supply-fault`` (in CI) puts the old matching's
via back on the power grid database and expects the check to stop::

    short: VDD wire on M6 at (2.700, 110.529) - (322.625, 110.817) touches VDDS
    Error: supply_short.tcl, 39 1 supply shapes touch the sensor rail

The check stops in the same way on R3's repaired database, where that via was
still in place before the ECO routing session.

The PDN-0110 warnings came from a core VSS strap on M5 at x = 18.792 to
18.912 um. It crossed the ends of the M4 supply pins of ``u_bank0/u_ram0`` and
``u_bank2/u_ram0`` at 18.832 um, so no via fitted. The M5 pattern moved 0.3 um
east, the offset at which every M5 strap clears the pin ends of all 24 macros,
by at least 36 nm.

============================== ============== ==============
figure                         S4 (R3)        S5 (R5)
============================== ============== ==============
PDN-0110 warnings              220            0
vias joining VDD and VDDS      1, ECO took    0
                               it out
static drop VDD                1.39%          1.51% (10.6 mV)
static drop VSS                1.25%          1.13%
static drop VDDS               0.49%          0.49%
============================== ============== ==============

The VDD drop rose from 1.39% to 1.51%, with its worst point at the count
macros' clock buffer ``clkbuf_macro_23`` (185.1, 85.6 um). The sparser V1
cuts, the shifted M5 pattern and the new placement all changed in the same
run. :doc:`drift` estimates their shares from the sign-off's voltage maps
(the V1 cuts about +1.2 mV on VDD), without a rerun for each change.

Hold repair in the flow's sessions
----------------------------------

With both corners loaded, the sensor clock takes the slow corner's latency up
to its divider at the fast corner too. In R3's clock tree session the sns_clk
registers' mean arrival read 438.8 ps at FF against 222.5 ps for clk. The
hold repair there started at -405.7 ps on the scan data of
``u_sensor/reading[6]``, stopped with RSZ-0064 at -368.5 ps, and did the same
at global route (-377.4 to -240.4 ps). Read at FF alone, the same tree
(R3's ``cts_balanced.odb``) gave -146.5 ps, and -121.4 ps at the sensor
registers.

The hold repair after the tree and at global route now runs in sessions of
its own at the fast corner alone, one mode a session (``flow/hold.tcl``), as
the ECO stage already did. Both modes come from the files that sign-off
reads. The environment-dependent case analysis in ``func.sdc`` and the flow's
own ``flow_test.sdc`` are retired, and function mode holds ``test_mode`` and
``scan_en`` at 0 everywhere. At global route the hold session runs the global
route again first, because an incremental route started from the guides in
the database ended in congestion (GRT-0116) on R3's database.

Figures at FF, read at the fast corner alone (``flow/hold.tcl`` and the ECO
sessions of R5):

================================= ============ ============ =============
R5 session                        function     shift        hold buffers
================================= ============ ============ =============
tree, before repair               -154.3 ps    -19.4 ps
tree, after repair                +8.2 ps      +15.0 ps     3,833 + 466
sensor registers after the tree   +16.4 ps     +16.4 ps
global route, before repair       -20.1 ps     -3.4 ps
global route, after repair        +9.6 ps      +10.3 ps     373 + 12
ECO, before repair                -4.3 ps      +5.5 ps      13 + 0
S5, sign-off                      +5.4 ps      +5.5 ps
S6, sign-off                      +5.5 ps      +5.5 ps
================================= ============ ============ =============

The shift figure before repair is read after the function session's
buffers. R4 gave 4,222 + 68 buffers after the tree and 359 + 22 at global
route, with ``scan_en`` left without buffers.

The sensor registers still need hold buffers at FF. Their clock comes
through the divider's register and the clock mux, about 100 ps after the clk
registers' clock, and data into them from clk registers misses hold by up to
154 ps before repair. What the two-corner sessions added was padding for the
slow corner's latency on top of that. ``flow/sensor_hold.tcl`` counts the
hold buffers on the final database (instances named ``hold``):

============================================ ========== ==========
figure                                       R3         R5
============================================ ========== ==========
hold buffers at the 19 sensor registers      227        178
hold buffers in the design                   3,375      3,534
cells (final stage count)                    80,661     81,818
sensor registers' hold at FF, global route   +15.9 ps   +16.9 ps
============================================ ========== ==========

The last row is the function mode read at the fast corner alone. The
padding in front of the sensor registers fell by 49 buffers. The design as a
whole has 159 more, most of them from the shift session after the tree
(466), which in R3 ran in the same session as the function mode.

The flow's reports of the two-corner sessions (``cts.rpt``, ``grt.rpt``,
``final.rpt``) now give the slow corner alone. Their hold figure at SS is
not meaningful either: ``grt.rpt`` read -44.7 ps at SS in the two-corner
session on the trial run of the same commit, while the tree database read
alone at SS gave +17.4 ps.

Detailed routing memory
-----------------------

The router's first pass on R3 ended with 29,498 markers, nearly all on M2 to
M4::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0      0    247      0    194      0
    EOL                  0      0   1550      0    335      0    193      0     22
    Metal Spacing      311      0    681      0   1379      0    543      0     36
    Recheck             11      0   5156      0   3367      0    825      0     96
    Short                0      1   2550     97    611     11    245      5     62
    eolKeepOut           0      0   8802      0   1082      0    732      0    174

Those are the usual pin-access conflicts of a first pass in the standard-cell
rows, and R2, before the power grid of R3, had as many (28,922). They do not
explain the memory. The router's region query did: it held 4,550,398 shapes
on V1, from the default cut arrays that join the M1 and M2 rails along their
whole length, against 87,007 on V2 and 2,559,678 on M1. A trial on R3's
global-route database with those arrays taken out (E1) gave the same markers
at the same points of the first pass and a third less memory:

======================== ============== ==============
first pass               R3             E1, no V1 rail
                                        cuts
======================== ============== ==============
memory at 10%            14.1 GB        9.3 GB
memory at 20%            29.9 GB        18.6 GB
memory at 60%            34.9 GB        22.6 GB
memory at 80%            36.9 GB        25.0 GB
markers at 30%, 50%      7,604, 13,579  7,603, 13,595
======================== ============== ==============

The power grid now places a V1 cut every 0.54 um along the rails
(``-cut_pitch 0.54``), 291,938 cuts in 4,148 arrays. The bump pads, the M8
and M9 via stacks and the count macros' M5 straps were left as they were,
since the trial showed the memory without touching them.

============================ ============== ============== ==============
detailed routing             R3             R4             R5
============================ ============== ============== ==============
first pass                   21.5 min,      19.7 min,      15.5 min,
                             29,498 markers 29,030 markers 28,147 markers
second pass                  23.2 min,      20.0 min,      16.7 min,
                             4,081 markers  4,180 markers  4,088 markers
passes to no marker          10             8              10
whole detailed route         63 min         58 min         46 min
peak memory                  41.4 GB        29.5 GB        29.7 GB
ECO routing session          28 min,        28 min,        25 min,
                             42.8 GB        29.4 GB        29.2 GB
============================ ============== ============== ==============

The pass times depend on what else ran on the machine (R4 and R5 shared it
with CI runs for part of their routing).

The markers after R5's second pass, by ``flow/markers.py`` on
``route_drc.rpt-1.rpt`` (the router writes no report after its first pass),
show no single place or source behind them. Of 4,088, 2,916 are between
signal nets alone and 509 between a signal net and the supply grid, and 513
touch the bus ports. The busiest 20 um squares are the east and west bus pin
fields (x = 320 and 0 um, y = 80 to 120 um, 448 markers) and the standard
cell areas beside the map macros (60 to 100 um and 240 um, y = 120 um); no
square holds more than 5%. By rule and layer::

    rule                         M1     M2     M3     M4     M5     M6
    Lef58EolKeepOut               0   1398    168    258     18      6
    Lef58SpacingEndOfLine         0    305     40     40      3      2
    Metal Spacing                93     60    343    224      4      3
    Recheck                       3    329    247     32      0      0
    Short                         0    154    108     39      0      0

The count macros' M5 straps (every 1.35 um) and the M8 and M9 via stacks
give no cluster of markers, and the bus pins on M4 account for about one
marker in eight; none of them was changed.

Worst paths in S6
-----------------

The three worst paths of each mode at SS and FF, read from the sign-off
command's reports by ``flow/worst_paths.py``::

    func SS setup
         +20.4 ps  u_count/side_valid$_SDFF_PP0_  ->  u_bank0/dec_seg[9]$_DFFE_PP_
         +21.6 ps  u_count/side_valid$_SDFF_PP0_  ->  u_bank0/dec_seg[6]$_DFFE_PP_
         +22.0 ps  u_count/side_valid$_SDFF_PP0_  ->  u_bank0/dec_seg[1]$_DFFE_PP_
    func SS hold
          +6.1 ps  bus_in_data[48] (input port clocked by clk)  ->  u_bus/bus_out_data[48]$_DFF_P_
          +7.0 ps  bus_in_data[115] (input port clocked by clk)  ->  u_bus/bus_out_data[115]$_DFF_P_
          +8.0 ps  bus_in_data[273] (input port clocked by clk)  ->  u_bus/bus_out_data[273]$_DFF_P_
    func FF setup
        +223.4 ps  bus_in_valid (input port clocked by clk)  ->  u_bus/u_gate/u_icg
        +235.6 ps  bus_in_data[98] (input port clocked by clk)  ->  u_bus/bus_out_data[98]$_DFF_P_
        +261.8 ps  u_bus/bus_out_data[29]$_DFF_P_  ->  bus_out_data[29] (output port clocked by clk)
    func FF hold
          +5.5 ps  bus_in_data[48] (input port clocked by clk)  ->  u_bus/bus_out_data[48]$_DFF_P_
          +5.5 ps  u_bank2/ram_write_data[84]$_DFFE_PP_  ->  u_bank2/fourth_pair.u_ram3/u_macro
          +6.3 ps  u_bank1/word[399]$_DFFE_PP_  ->  u_bank1/word[82]$_DFFE_PP_
    shift SS setup
       +6390.8 ps  miss_ready (input port clocked by clk)  ->  u_south/u_miss/out_lba[4]$_DFFE_PP_
       +6393.1 ps  miss_ready (input port clocked by clk)  ->  u_south/u_miss/out_lba[6]$_DFFE_PP_
       +6397.9 ps  miss_ready (input port clocked by clk)  ->  u_south/u_miss/out_lba[13]$_DFFE_PP_
    shift SS hold
          +5.9 ps  bus_in_data[48] (input port clocked by clk)  ->  u_bus/bus_out_data[48]$_DFF_P_
          +6.8 ps  bus_in_data[115] (input port clocked by clk)  ->  u_bus/bus_out_data[115]$_DFF_P_
          +7.8 ps  bus_in_data[273] (input port clocked by clk)  ->  u_bus/bus_out_data[273]$_DFF_P_
    shift FF setup
       +6654.1 ps  miss_ready (input port clocked by clk)  ->  u_south/u_miss/out_lba[4]$_DFFE_PP_
       +6655.4 ps  wb_ready (input port clocked by clk)  ->  u_south/u_wb/out_lba[11]$_DFFE_PP_
       +6655.5 ps  wb_ready (input port clocked by clk)  ->  u_south/u_wb/out_lba[7]$_DFFE_PP_
    shift FF hold
          +5.5 ps  bus_in_data[48] (input port clocked by clk)  ->  u_bus/bus_out_data[48]$_DFF_P_
          +5.5 ps  u_bank2/ram_write_data[84]$_DFFE_PP_  ->  u_bank2/fourth_pair.u_ram3/u_macro
          +6.3 ps  u_bank1/word[399]$_DFFE_PP_  ->  u_bank1/word[82]$_DFFE_PP_

The worst setup path runs from the count store's side-lane valid register to
the decrement segment register of bank 0, and its report ends::

    Startpoint: u_count/side_valid$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_bank0/dec_seg[9]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
                                            0.0204   slack (MET)

The worst hold paths are the pass-through bus, from an input port straight
to its register (0.2387 ns arrival against 0.2332 ns required at FF), as in
S4, and a map macro's write data at FF. R3 had +44.8 ps of setup; R5 and R6
have +20.4 ps on a different path. :doc:`drift` traces the change to one AND3
gate that R3's global-route repair had made SLVT for a neighbouring path
(about 41 ps) and to one more tree level in R6 (14.5 ps of skew).

What was not checked
--------------------

- The first pass of the router writes no marker report, so the markers by
  place are those after the second pass.
- The memory trial E1 took the V1 rail cuts out altogether. The value of
  0.54 um for their pitch was not varied, and its effect on the static drop
  was not separated from the other changes of R5 by a rerun (:doc:`drift`
  estimates it from the voltage maps).
- The fast-corner hold of the two-corner sessions was found misleading at SS
  too (-44.7 ps against +17.4 ps read alone), and those sessions' setup at
  SS was not compared with a session of the slow corner alone.
- In the flow's shift sessions the 288 bus registers behind the clock gate
  get no rising clock edge (576 unconstrained endpoints), so the flow's
  shift hold repair does not see them. Sign-off times them. The cause is in
  the kit's clock gate arcs (:doc:`shift_clock_gate`).
- The clock tree stage still moves far registers from leaf nets only; the
  ECO stage moves the rest.
