Bus clock gate in shift mode
============================

The 288 pass-through bus registers are clocked through the kit's clock gate
``u_bus/u_gate/u_icg`` (ICGx1), whose ENA is ``bus_in_valid`` and whose SE
is ``scan_en``. In shift mode ``constraints/shift.sdc`` holds ``scan_en`` at 1,
and the flow's own sessions (``flow/hold.tcl``, ``flow/eco_repair.tcl``) then
find no rising clock edge behind the gate. Their D and SI pins (576 endpoints)
read as unconstrained, so the shift hold repair never sees them. Sign-off S6
times them with a copy of the kit's sequential Liberty.

Cause
-----

The kit's ICG cells have three arcs from CLK to GCLK. Only one carries a rise,
and it has no ``when``. The two falling arcs are conditional, one on
``(ENA) + (!ENA * SE)`` and one on ``(!ENA * !SE)``. OpenSTA disables an arc
without a condition whenever another arc between the same pins has a condition
that the constants make 1 (``Sim::isDisabledCond`` in its source). With SE at 1,
or ENA at 1, the first condition is 1, so the only rising arc is disabled and
GCLK passes the falling edge alone. The case analysis itself is right. The
problem is in how the cell's arcs are written, and the order in which the
libraries and the database are loaded makes no difference.

Sign-off's copy removes that one ``when`` line and nothing else. In each of the
nine SEQ files (LVT, RVT and SLVT at SS, TT and FF) the difference is the same
line in the ten ICG cells. ``sdf_cond``, the power groups and the statetable
are left as they are. Here is the ICGx1 group at SS RVT, with the kit's file
against S6's copy::

       timing () {
         related_pin : "CLK";
         sdf_cond : "(ENA) | (~ENA & SE)";
         timing_sense : positive_unate;
         timing_type : combinational_fall;
    -    when : "(ENA) + (!ENA * SE)";
    +
         cell_fall (delay_template_7x7) {

That falling arc then has no condition, the other one (``!ENA*!SE``) reads 0,
and no enabled condition is left to disable the rising arc.

Test case
---------

``tests/cases/icg_shift.v`` holds one ICGx1 and one SDFHx1 behind it.
``tests/cases/icg_shift.tcl`` times it three times in one OpenSTA session: with
both gate inputs free, with ``bus_in_valid`` at 1, and with ``scan_en`` at 1.
Run it from the project's root::

    sta -no_init -exit tests/cases/icg_shift.tcl
    ICG_SHIFT_LIBERTY=build/signoff/vam/liberty/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
        sta -no_init -exit tests/cases/icg_shift.tcl

The first command reads the kit's SEQ RVT FF file. The second reads the copy
that a sign-off run writes under ``build/signoff/vam/liberty`` (S6's copy for
the figures below). With the kit's file and ``scan_en`` at 1 the
case prints::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 7.52:7.85
      v -> v 7.02:7.31
    CLK -> GCLK combinational
      Disabled by constant
      Condition: !ENA*!SE
      v -> v 7.06:7.35
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 7.02:7.31
    u_icg CLK GCLK constant SE=1
    data_clk rise arrival: -INF
    u_reg/D (SDFHx1_ASAP7_75t_R)            -INF    0.00     INF (MET)

With S6's copy the rising arc stays enabled::

    CLK -> GCLK combinational
      ^ -> ^ 7.52:7.85
      v -> v 7.02:7.31
    data_clk rise arrival: 7.847707
    u_reg/SI (SDFHx1_ASAP7_75t_R)          14.28    0.00  -14.28 (VIOLATED)

============================ ======================= =======================
Gate inputs                  Kit's file, GCLK rise   S6's copy, GCLK rise
============================ ======================= =======================
both free                    7.85 ps                 7.85 ps
``bus_in_valid`` at 1        none                    7.85 ps
``scan_en`` at 1             none                    7.85 ps
============================ ======================= =======================

The slack in the case has no meaning, since the test case has neither a clock
tree nor a wire.

Effect on R6
------------

Run K1 is a set of single-threaded OpenROAD sessions (1.6 GB each) on R6's
final database, using the steps of ``flow/eco_repair.tcl`` for the fast corner
in shift mode. They read the kit's FF libraries, ``setRC.tcl``, R6's
``final.spef``, the 5% derates and ``constraints/shift.sdc``. The first
session reads the database and then the libraries, as the flow does. The
second reads the libraries first, as sign-off does. The third reads the SEQ
files with the sign-off edit made at run time. The 288 registers were found by
tracing the gate's output through the clock buffers. The build folder is
``/var/cache/vam-shiftgate``.

=================================== ========== ========== ========== ========
Figure                              K1 flow    K1 libs    K1 edited  S6
                                    order      first      SEQ
=================================== ========== ========== ========== ========
GCLK rising arrival, late           none       none       128.6 ps   
unconstrained endpoints (design)    576        576        0          
bus endpoints timed                 0 of 576   0 of 576   576        576
bus endpoints under 0 ps            0          0          0          0
bus endpoints under 5 ps            0          0          0          0
bus endpoints under 10 ps           0          0          16         16
bus endpoints under 15 ps           0          0          50         50
worst bus hold                      none       none       +5.52 ps   +5.52 ps
worst hold, whole design            +5.49 ps   +5.49 ps   +5.49 ps   +5.49 ps
=================================== ========== ========== ========== ========

With the edited files the flow's view of the bus registers is the same as S6's
endpoint for endpoint. The worst of them is
``u_bus/bus_out_data[48]$_DFF_P_/D`` from ``bus_in_data[48]`` at +5.52 ps, and
the overall shift FF figure stays at S6's +5.5 ps (an SRAM write-data pin). In
function mode the same two views give the same figures on R6 (GCLK rising at
128.6 ps, worst bus hold +5.50 ps, no unconstrained endpoint), because there
the condition follows ENA and is never 1.

Options
-------

============================================ ===========================================
Option                                       Effect
============================================ ===========================================
SEQ views edited at run time (recommended)   Bus registers are timed as in S6. On R6 the
                                             ECO shift session (5 ps margin) would add no
                                             buffer. The tree and global-route shift
                                             sessions (15 and 10 ps) would now see the
                                             registers, with 50 and 16 endpoints under
                                             those margins on R6's final database.
Libraries read before the database           No change (576 unconstrained).
``sta::set_cond_default_arcs_enabled 0``     Makes it worse. The unconditioned rising
                                             arc is disabled in every mode, with both
                                             gate inputs free as well.
Generated clock on GCLK in the flow          The clock gets no source latency across
                                             the disabled arc (0.00 in the test case
                                             against 7.85 ps), so about 128 ps of
                                             capture insertion would be lost on R6. It
                                             also adds a clock that sign-off does not
                                             have. Rejected.
Reading S6's copy from the sign-off folder   Ties the flow to an earlier sign-off run
                                             and to a folder that the flow does not
                                             build. Rejected.
============================================ ===========================================

Dropping the case analysis on ``scan_en``, or disabling arcs with
``set_disable_timing``, would weaken the constraints. Neither was tried.

For the recommended fix, a proc in ``flow/settings.tcl`` reads each kit SEQ
file named in ``slow_libs`` and ``fast_libs`` and removes the ``when`` line
that follows ``timing_type : combinational_fall;`` in the ICG cells. It stops
unless exactly 10 lines per file are removed, then writes the result to
``$build_dir/liberty`` and puts that path in the list. The TT file has to be
written as well, because ``flow/handoff_libs.tcl`` finds the typical views by
renaming the slow ones. The settings stamp in the ``Makefile`` would cover the
proc. K1 tried this edit as a Tcl ``regsub``. For LVT, RVT and SLVT at FF and
SS its output equals S6's copy except for blank space.

Not checked
-----------

- No flow stage was run with the edited views. The buffers that the tree and
  global-route shift sessions would add, and their effect on function-mode
  setup and hold, are unknown.
- The estimate covers the FF corner and shift mode only. The SS shift sessions
  and the hold of the bus registers at SS were not compared.
- The hand-off views were not rebuilt with the edited files, and no TT file was
  generated.
- Only ICGx1 is used in the design. The other nine ICG cells were compared as
  text only.
