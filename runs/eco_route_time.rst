ECO routing time
================

The ECO stage's routing session routes the nets that the repair sessions left
without wires. In run R7 these were 36 nets, 16 of them new, and the session
took 30 minutes at a peak of 29.0 GB, as much memory as the whole detailed
route. A metal-only ECO would pay the same for a handful of nets. The session
now also stops on any router marker; that part is described in the README's
build section and is not measured here.

Cause
-----

On a database that already holds wires, the router keeps every routed net in
its first three passes and routes only the nets without wires. It still
visits every tile of the die that holds a net, and in the first two passes it
visits each of them in full, since a tile is skipped only from the third pass
on and only when it holds no marker. Run Q1 repeated R7's session with a
marker report after each pass::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 171.
    [INFO DRT-0267] cpu time = 01:40:44, elapsed time = 00:13:53, memory = 26792.22 (MB), peak = 28970.70 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 131.
    [INFO DRT-0267] cpu time = 01:34:04, elapsed time = 00:12:34, memory = 26868.29 (MB), peak = 29086.36 (MB)

Most of those markers have nothing to do with the 36 nets. Of the 131 left
after the second pass, 115 lie outside the six areas that hold the changed
nets' guides widened by 10 um, and only 9 name a changed net. Most are M1
and M2 spacing markers between untouched clock nets and the supply rails or
the cells they feed, in two places: the ``axi_clk`` delay chain at the west edge (x 2 um,
y 118 to 121 um) and the clock root near the die's center. The router's
checker (``drt::check_drc`` over the whole die) does not find them on the
same layout: it gives the same 1,116 markers, most of them at its own tile
edges, on the routed database and on the ECO's database with its fill before
routing, and none of them lies within 50 nm of a marker of Q1's second pass.
They come from the router's reading of routed nets. In R7 it cleared them in
its fourth pass, the first that may rip up a routed net, by rerouting 54 nets
that no repair touched (R7's ECO input and ``eco.odb`` differ in 90 nets).

The fill is not the cause. The stage's fill differs from the routing stage's
in 94 cells, all in the gaps beside the 16 new cells.

Trials
------

Each trial started from R7's ECO inputs (``eco_slow_func.odb``, the three
``eco_*_nets.txt`` and ``reports/route_drc.rpt``, copied from
``/var/cache/vam-close3/flow``), with 8 threads on the same machine, at
commit b9388f7 with the changes named below. The logs and the scripts of each
trial are in ``/var/cache/vam-eco/runs``, under the run's name.

===== ============================= ==============================================================
run   folder                        change to the routing session
===== ============================= ==============================================================
Q1    ``/var/cache/vam-eco/flow0``  none, a marker report after each pass
Q2    ``/var/cache/vam-eco/flow``   nets more than 10 um from the nets to route made special,
                                    wire detached, guides set aside; nets nearer kept whole
Q3    ``/var/cache/vam-eco/flow``   every routed net made special as in Q2; its shapes within
                                    the 10 um window copied as special wires for the router
Q4    ``/var/cache/vam-eco/flow``   as Q3, cell pins and ports disconnected from those nets
Q5    ``/var/cache/vam-eco/flow``   as Q3, cell pins disconnected
Q6    ``/var/cache/vam-eco/flow``   as Q5, then ``drt::check_drc`` in the window
Q7    ``/var/cache/vam-eco/flow``   as Q6, the check in a session of its own, and a net in a
                                    marker with a routed net freed for a second attempt
Q8    ``/var/cache/vam-eco/flow0``  Q1's session in single steps: the first pass, an empty
                                    second pass, then the marker passes of the fourth on
===== ============================= ==============================================================

Q2 hid 62,354 routed nets and kept the 22,618 that reach the window, whose
guides cover 2,993 of the die's 4,510 tiles of 7 by 7 gcells. Its first pass
went at Q1's pace (half of it in 5 min 23 s, at 21 GB) and it was stopped.
Q3 routed the 36 nets to no marker in 1 min 57 s, then crashed while writing
access points back (signal 11 in ``updateDbAccessPoints``). Q4 crashed while
reading the design, on a port without a net. Q5 ran through in 2 min 23 s:

=============================== =============== =============== ===============
figure                          R7              Q1              Q5
=============================== =============== =============== ===============
nets routed                     36              36              36
session, wall time              30 min          32 min 11 s     2 min 23 s
peak memory                     29.0 GB         29.8 GB         7.0 GB
pin access                      3 min 35 s      3 min 49 s      7 s
pass 0: time, markers           11:58, 171      13:53, 171      0:34, 66
pass 1: time, markers           12:49, 131      12:34, 131      0:44, 35
pass 2: time, markers           0:46, 123       0:39, 123       0:02, 34
later passes to 0 markers       1 (0:33)        1 (0:33)        3 (0:08)
router markers at the end       0               0               0
untouched nets with new wires   54              not compared    0
=============================== =============== =============== ===============

Q5's ``eco.odb`` differs from its input in exactly the 36 routed nets (the DEF
of every other net is the same, byte for byte), and the final stage on it
gave ``router_markers 0``. Sign-off's routing check on that final database
(``signoff run signoff/vam.toml --only routing``, folder
``/var/cache/vam-eco/signoff/Q5_routing``) failed, however::

    FAIL  routing      4 of 6 items passed, 520 s
            fail rules/Corner_Spacing/M3: 3 in .../violations.txt: clknet_leaf_269_clk_regs and u_bank1/_1051_ at 270.819 130.344 um, u_count/read_data[477] and u_south/net20139 at 196.695 60.414 um, u_south/held[465] and u_south/net20139 at 150.975 61.121 um
            fail rules/Lef58EolKeepOut/M5: 9 in .../violations.txt: bus_in_data[118] and bus_in_data[120] at 0.048 98.591 um, ...

Each item lies between a new wire and a copied one. The router holds special
wires to fewer rules than routed nets, and with the copies it passed an
end-of-line keep-out and a corner spacing that it would have repaired between
two routed nets. ``drt::check_drc`` on the written database, in six areas
around the window, finds exactly these 12 items and nothing else between a
changed net and another net (74 s, 6.1 GB). Q6 ran that check inside the
routing session and found nothing, since there it reads the router's own copy
of the design, with the special wires. Q7 ran it in a session of its own,
found the 12, and freed the four other nets in them for a second attempt,
which stopped at once::

    [WARNING DRT-0216] Pin PIN/bus_in_data[94] not covered by guide.
    [ERROR DRT-0218] Guide is not connected to design for net bus_in_data[94]

The router writes back access points only for the pins it handled. In Q5's
final database 300,536 of the 300,647 signal pins have no stored access point,
against 5,967 in R7's ``eco.odb``. The freed nets then got new access points,
which their guides miss, and the next routing run on such a final database
would meet the same.

Q8 kept the whole die and skipped the second pass, the one whose tiles the
router may not skip. Its first pass took 13 min 37 s (171 markers, as in
Q1), the empty pass no time, and the first marker pass 49 s (22 markers).
The next pass, which the router runs in tiles around the markers' nets,
stopped the session::

    Error: bus_in_data[126] 1 pin not visited #guides = 7
    Error: checkConnectivity break, net bus_in_data[128]
    Error: eco.tcl, 91 DRT-0206

Result
------

A window cuts the session from 30 minutes to under three, but the stage does
not use it: a router that holds the nets outside the window as fixed shapes
misses rules that sign-off checks, and the database loses the pins' access
points. Skipping the second pass saves about 12 minutes but broke two nets.
The routing session is therefore unchanged apart from the stop on markers.
The window's scripts are kept with the runs (``/var/cache/vam-eco/runs``,
``eco_window_final.tcl`` and ``eco_check_window_final.tcl``), not in the flow.

Not done
--------

- Keeping the access points of the fixed nets' pins (saving and restoring
  them, or a pin access of the window alone) and freeing nets for a second
  attempt, so that the window can pass sign-off's routing check.
- A whole ``make signoff`` with any of these trials; Q5's database went
  through the final stage and sign-off's routing check only.
- The rerouted untouched nets of Q1 were not compared with R7's. Q8 ran in
  Q1's folder and removed Q1's ``eco.odb`` and pass reports; the figures from
  those reports above were taken before.

Window routing with the wires written back
------------------------------------------

Runs X1 to X14 took up the first item above (their logs are in
``/var/cache/vam-ecowin/runs`` under the names W1 to W14). The stage works in rounds of
two sessions, each started from the stage's own database:

1. The window session (``eco_window.tcl``) fixes the other nets as in Q5 and
   routes the changed nets, but writes no database. It writes each routed
   net's wire and guides by name to a text file, and the stage writes them
   into its own database with odb's wire encoder (``eco_wires.tcl``), so no
   other net and no stored access point is touched.
2. The check session (``eco_check.tcl``) runs ``drt::check_drc`` on the
   merged layout in pieces of 24 um around the routed nets' guides, since
   one large box held 9.2 GB.
3. A routed net in a marker with another net is routed again in the next
   round. The other net stays a routed net in that window, with its wire
   written again as FIXED, so that the router holds the new wire to the full
   rules against it and cannot move it. At most four rounds run, and the
   stage still stops on any marker left.

Every run's first round left corner spacing markers between new and copied
wires, on R7's inputs exactly Q5's 12 sign-off items, and the second round
cleared them. The runs used copies of R9's or R7's ECO inputs, 4 threads and
a memory limit of 10 GB, and called the trial ``eco.tcl`` directly, not
through make. Their scripts, as run for X14 and X15, are the ECO stage's
routing from release 1.2 on (``flow/eco.tcl``, ``flow/eco_window.tcl``,
``flow/eco_wires.tcl``, ``flow/eco_check.tcl`` and ``flow/router_markers.tcl``,
which also returns each marker's sources).

=============================== ================ ============ ================ ============
figure                          N1 (R9, whole    X11 (R9)     R7 (whole die)   X10 (R7)
                                die)
=============================== ================ ============ ================ ============
nets to route                   15               15           36               36
threads                         8                4            8                4
stage's routing, wall time      25 min 36 s      5 min 51 s   30 min           7 min 49 s
largest process                 29.7 GB          5.3 GB       29.0 GB          5.9 GB
rounds, markers at the end      1, 0             2, 0         1, 0             2, 0
nets with new wires (untouched) 50 (35)          15 (0)       90 (54)          36 (0)
signal pins without a stored    5,967            5,981        5,967            5,999
access point (input 5,981 on
R9, 5,999 on R7)
sign-off's routing check        not run          5 of 5       passed (S8)      5 of 5
=============================== ================ ============ ================ ============

``signoff run signoff/vam.toml --only routing`` passed on the final
databases of both window runs (X10 in 734 s; X11 in 1,012 s at 9.8 GB,
outside the memory limit, since within it the rule part was killed twice)::

    PASS  routing      5 of 5 items passed, 1012 s

The other runs (X1 to X9, X12 to X14) found the steps above: X6's keep-out
obstructions shorted a pin, a marker's other net kept as an ordinary routed
net was moved by the router (X7, X8) or left open at two ports (X9), and
``detailed_route -no_pin_access`` aborted in a window (X12), since the new
cells' pins have no stored access point. On the whole die that option skips
only the pin access step, 3 min 30 s of N1's 25 min 36 s. X13 and X14 equal
X11 wire for wire.

The time is still not in proportion to the nets alone: each window session
spends about 40 s reading and writing, and each check session 45 to 70 s,
so two rounds cost about 4 minutes before any routing. The new cells' pins
keep no stored access point, as in the input, and a marker between a routed
net and a cell pin, an obstruction or a supply names no other net to hold
fixed, which none of the runs met. Neither window run went through a whole
sign-off, and the window stage was not run through make. Release 1.1's run
R11 routed its ECO with the whole-die session.
