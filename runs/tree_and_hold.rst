Tree stage and hold repair for release 1.1
==========================================

Three changes to the tree stage and the hold sessions came out of run R8, the
trial of the clock gate views in the flow. Trial T1 replayed the tree stage
and its two hold sessions on R7's placed database (``place.odb`` of R7) with
the changed scripts, at 4 threads. T1 is a replay, not a full run. Its
figures are those of the tree stage only, and routing and sign-off were not
run on it.

Registers on branch nets
------------------------

The tree builder hangs a few registers on branch nets. In R5 one of them,
``u_bank2/word[89]``, sat 85 um from its buffer on ``clknet_6_1__leaf_clk_regs``
and read 68 ps of clock-pin slew at TT in S5 (60 allowed). The released tree
stage moved far registers on leaf nets only, and the ECO stage caught this
one. Both stages now call one procedure in ``flow/settings.tcl`` that takes
every ``clknet_*`` net of a tree, leaf or branch, and moves each register
more than 30 um from its buffer to the nearest leaf net of the same root.
Roots are compared as name suffixes, because the bus tree's nets carry an
escaped slash (``clknet_leaf_5_u_bus\/data_clk``), which the ECO stage's
pattern match had missed. In T1 the tree stage moved 37 registers, the
36 of R7 and ``u_bank2/word[89]``::

    u_bank2/word\[89\]$_DFFE_PP_ moves from clknet_6_1__leaf_clk_regs (85.0 um) to clknet_leaf_1_clk_regs (2.2 um)
    registers moved to a nearer leaf: 37

axi_clk delay chain
-------------------

The tree stage delays the ``axi_clk`` root with a chain of BUFx4 cells until
the AXI registers see their clock with the ``clk`` registers (14 stages in R7,
R8 and T1). ``insert_buffer`` without a location puts each new cell at the
driver, here the ``axi_clk`` port, so all 14 stood in one cluster at the west
core edge (x from 2.27 to 3.02 um, y from 118.3 to 120.4 um in R7 and R8).
Their pins crowd M1 there. R7's ECO routing passed, but R8's left 226 M1
spacing markers on the ``clknet_axi_delay_*`` nets at x about 2.3 um. Each
stage is now placed on the line from the tree's root buffer
(``clkbuf_0_axi_clk``, x = 16.8 um) towards the port, 0.8 um apart, so the
chain runs from x = 16.0 um to 5.7 um in T1. The gap between the two clocks
came out the same (5.4 ps after 14 stages).

Function hold buffers from R7 to R8
-----------------------------------

The tree stage's function-mode hold session inserted 3,833 buffers for 2,799
endpoints in R7 and 4,223 for 2,980 in R8, while its shift-mode session fell
from 466 buffers (257 endpoints) to 85 (86). The clock gate views are not the
cause. Timed at FF with the kit's and with the edited views, each database
gave the same function endpoints under the 15 ps margin (R7: 2,799 and 2,799;
R8: 2,980 and 2,980). The trees of R7 and R8 differ in one register and the
mean clock arrival at FF was the same (238.0 and 237.9 ps).

The cause is the port budget reference. The mode files give every input and
output delay from the register clock pin nearest the mean arrival, picked when
the SDC is read. The hold session read the SDC before it estimated the
parasitics, so the pick was made without wires. With wires that register's
arrival was 252.5 ps in R7 (14.5 ps above the mean) and 219.7 ps in R8
(18.3 ps below). An earlier reference makes every input's hold 33 ps harder
in R8 than in R7. Of the 212 endpoints that R8 added, 96 are in the release
intake (``u_south/u_release/entry``), 77 in the host intake
(``u_front/u_intake``) and 25 are bus registers, all fed from ports.

The hold session and the global-route stage now read the SDC again once the
parasitics are estimated, and estimate them once more, since the slack read
at once after the second read was stale (-1,450.9 ps of setup where the paths
held +195.9 ps). Both hold sessions now also stop on an unconstrained
endpoint, shift mode included, which the clock gate views allow.

.. list-table::
   :header-rows: 1

   * - run
     - reference arrival at FF
     - function endpoints
     - function buffers
     - shift endpoints
     - shift buffers
   * - R7
     - 252.5 ps (+14.5)
     - 2,799
     - 3,833
     - 257
     - 466
   * - R8
     - 219.7 ps (-18.3)
     - 2,980
     - 4,223
     - 86
     - 85
   * - T1
     - picked with wires
     - 2,941
     - 4,168
     - 89
     - 88

Both hold sessions of T1 ended as R7's did (function 8.2 ps, shift 15.0 ps at
FF in the flow's sessions). The shift session saw 0 unconstrained endpoints
with the edited views and 576 with the kit's (one check on T1's ``cts.odb``).
The shift session repairs what the function session left. With more input
paths padded in function mode, R8 and T1 left it about 88 misses against
R7's 257, and the cause of that fall was not separated further. T1 went on through global route with its two hold sessions. The stage read
+11.8 ps of setup at SS after its repair (R7 +14.0 ps), and its hold sessions
placed 360 buffers in function mode and 13 in shift mode (R7 373 and 12).
Not checked: the router and the ECO stage with these scripts, which the
release run covers.
