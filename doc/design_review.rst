Design review findings
======================

The plan was reviewed twice before design work, and the plan of release 1.1
once before that release, by reading the requirements and the plan and
working concrete cases through them. The table keeps each
failing case that held for the plan, its severity, the fix now in the
specification, and the test or run that covers it. Bench runs are named by
their plusargs (``test=...``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Room in "the target bank queue" needs the hash of the incoming
       command, so ``host_ready`` would depend on ``host_cmd`` with about
       80 ps left between two north ports.
     - serious
     - Every ready is registered. Intake needs room in every bank queue for
       the requests in the hash and dispatch stages plus one.
     - own timing check (no north input to north output path);
       ``test=workload`` peak figure
   * - DR2
     - A relocation miss and a later host write miss of one LBA: the host
       write's release returns first and decrements a segment at zero, which
       is clamped, and the relocation's increment comes later, so one count
       is lost for good.
     - serious
     - Every increment is made at acceptance, a relocation's too. A dropped
       relocation takes it back. Updates of one segment apply in order.
     - message model; ``test=reloc`` (the sequence with its releases
       reversed)
   * - DR3
     - Segments filled by garbage collection through ``rel_new`` never close,
       so they are never scanned as victims and the free pool drains.
     - serious
     - A relocation whose new page is 16,383 closes that segment at
       acceptance. The CLOSE register closes an abandoned one.
     - ``test=gc``
   * - DR4
     - A victim accepted at edge t has its closed flag cleared at t+2 or
       later, while the next scan starts at t+1 and offers it again.
     - serious
     - The next scan starts only after the clear is written to the count
       macro.
     - ``test=gc`` (first-scanned victim not offered again)
   * - DR5
     - If the core reset holds the divider, ``sns_clk`` stops and the sensor
       registers are never reset. If nothing resets it, it stays unknown.
     - serious
     - The divider is cleared only in the first reset cycle and then runs.
       The minimum ``rst_n`` length is 48 cycles.
     - four-state reset simulation; ``test=bus,sensor``
   * - DR6
     - An AXI reset in the middle of an indirect count read lets the stale
       answer complete the next access, and a core reset in mid-transfer
       leaves the AXI side waiting.
     - serious
     - ``axi_rst_n`` also clears the ``clk`` side of the transfer. An access
       passed to the core when its reset begins gets SLVERR.
     - ``test=reset`` runs
   * - DR7
     - A core reset loses the counts, the open and buffered segments, and
       the free pool drains.
     - serious
     - Intake stays disabled after reset, counts and closed flags can be
       restored by COUNT_DAT writes, status shows open and buffered segments,
       and the interface gives the quiescent sequence before a core reset.
     - ``test=flush``
   * - DR8
     - The platform's map macro model ORs written data into the array, and
       its regfile model has one port.
     - serious
     - The project's own models of both macros, to their LEF and Liberty
       pin lists.
     - macro-model unit test; every bench run
   * - DR9
     - With the valid register behind the data clock gate, ``bus_out_valid``
       stays high after a single beat.
     - serious
     - Only the data registers are gated.
     - ``test=bus,sensor``
   * - DR10
     - A relocation decided in the bank cannot complete within 4 cycles.
     - minor
     - The 4-cycle bound is for host writes. Relocation completion timing is
       given separately.
     - ``test=reloc`` latency check
   * - DR11
     - Taps, scan flops and hold buffers put the placed design above the
       planned 52%.
     - minor
     - 52% is measured on the placed design after scan insertion, before the
       clock tree.
     - floorplan check in CI
   * - DR12
     - Readies fall only after the reset tree, so a transfer can be accepted
       in the cycles after reset is sampled.
     - minor
     - Every ready is ANDed with the port-registered reset.
     - ``test=reset`` runs
   * - DR13
     - The macro output turns unknown while the compare stage is stalled.
     - minor
     - The compare stage works from the registered read word.
     - ``test=stall``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2.1
     - A flush that starts while a host write waits in a bank queue cleans
       the set before the write installs its dirty entry, and the core reset
       that follows discards it.
     - serious
     - The flush starts only when intake is disabled and the hash,
       dispatch, bank queue and bank pipeline stages are empty. STATUS shows
       FLUSH_DONE.
     - ``test=flush``
   * - R2.2
     - A core reset clears the bus valid register and drops beats of the
       pass-through bus.
     - serious
     - The bus stage has no reset.
     - ``test=bus,sensor``
   * - R2.3
     - At full write rate some count bank reads in nearly every cycle, so a
       picker that reads all eight banks together never finishes a scan.
     - serious
     - Each count bank scans in its own idle read slots with its own running
       minimum.
     - ``test=gc``
   * - R2.4
     - Readies rise with the port register while the logic behind them is
       still in reset, and a segment supplied then is lost.
     - serious
     - Every ready is also ANDed with the last stage of the reset tree.
     - ``test=reset`` runs
   * - R2.5
     - After an AXI reset, the count store's late answer to a lost indirect
       read completes the next read of another segment.
     - serious
     - A core-access-pending flag that only ``rst_n`` or the answer clears.
       The stale answer is discarded before another access is passed on.
     - ``test=reset`` runs

Protocol models
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The writeback of an evicted way waits on the south port while the LBA
       is written again, so the map-paging block receives a location already
       replaced.
     - minor
     - The interface lets the map-paging block accept it. DRAM is compared
       only after a flush at quiescence.
     - message model; ``test=south`` (a writeback held while its LBA is
       written again, then DRAM after a flush at quiescence)
   * - M2
     - A writeback presented ahead of an older lookup of its LBA retires the
       LBA's current location.
     - serious
     - The order rule of the south ports holds in both directions.
     - message model; ``test=south`` (writebacks behind an older lookup,
       through a flush and through an eviction); order check in every run
   * - M3
     - A writeback held in a bank output register is overtaken by a later
       relocate of its LBA, which is then dropped wrongly.
     - serious
     - The miss and writeback of one update enter the south queue together.
     - message model; ``test=south`` (a relocate behind a writeback)
   * - M4
     - A read at R+2 while the previous compare stalls finds the read word
       register full.
     - serious
     - A read slot is used only when the compare stage is empty or sure to
       finish, judged from registered state.
     - pipeline model; ``test=stall``; bank-level bench
   * - M5
     - Without forwarding, or with the forwarded word dropped at its write, a
       hit after a miss of the same LBA installs the LBA twice.
     - serious
     - The forwarded word stays until the next compare replaces it.
     - pipeline model; ``test=sameset``; bank-level bench

Release 1.1 plan review
-----------------------

The plan of release 1.1 (spare cells, early and late timing models, the
flow's own stops, a scan capture check) was read once more against the
released project before work on it. Each of its five cases changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR14
     - A spare scan flop with its clock, D, SE and SI tied is an
       unconstrained endpoint, which stops the flow's constraint check and
       fails sign-off's ``constrained`` item. Wiring its clock in a later ECO
       makes a long clock branch.
     - serious
     - Each spare flop is clocked by the tree from the start, with SE on
       ``scan_en`` and D tied, and chained after its nearest ``clk``
       register. An ECO rewires only D and Q.
     - sign-off of the release run (``constrained``, ``clock_tree``);
       the scan shift simulation with the new register count;
       ``make check-fanout-fault``; ``make spares``
   * - DR15
     - Shift models with ``scan_en`` held at 1 drop the figures that time
       ``scan_en`` at its scan pins, which both mode files hold constant.
     - serious
     - The shipped shift models keep ``scan_en`` free. A model with it held
       is written only for comparison.
     - ``make check-views`` (held models compared at SS, TT and FF);
       ``make check-views-selftest`` (a held model that lacks an arc fails)
   * - DR16
     - A capture check whose expected bits come from the final netlist's
       own next state misses a fault in a logic cone, and an X behind a
       macro read matches an X.
     - serious
     - Expected bits come from the synthesized netlist before scan, loaded
       by register name; any X captured fails; the macros' read data are
       forced to known words.
     - ``make scan-capture``, run by ``make signoff``;
       ``make scan-capture-fault`` (one complemented gate in a logic cone)
   * - DR17
     - A two-sided window of 2% or 5 ps lets an early arrival be up to 5 ps
       later than flat timing, as large as the block's hold margin.
     - serious
     - The read-back is one-sided: no early figure later, and no late figure
       earlier, than flat timing by more than 0.5 ps.
     - ``make check-views``; ``make check-views-selftest`` (an early arc
       2 ps later, and an early model with the late figures, both fail)
   * - DR18
     - Once the ECO stage stops on router markers, a run with markers writes
       no final database, so sign-off cannot measure the miss.
     - minor
     - The stop is the default; ``make eco ECO_KEEP_MARKERS=1`` writes the
       database and GDS anyway, and ``final.rpt`` then reads
       ``router_check FAIL`` with the count.
     - ``make check-eco-markers-fault``; run R9 (the stop on 156 markers)
