Mutants after the bench was sharpened
=====================================

B3 ran ``signoff run signoff/vam.toml --only bench,mutants,coverage`` on the
bench of commit b38139f (RTL of 9df37bb). Bench 16 of 16 items;
mutants 27 of 30 caught over all modules (26 needed) and 16 of 20 in
control logic (14 needed); coverage 99.9% of lines and 99.4% of branches.

The checks added for B2's survivors caught three of them: the running
minimum of the victim picker (``victim 2766 count 22, expected segment
2762``), the AXI write address taken at the wrong time (SLVERR in every
run), and the count bank's open-entry condition. Seven survive:

============================= ===================================================
mutant                        why it survives
============================= ===================================================
relocation take during the    a relocation accepted at the first reset edge is
reset entry (vam_intake)      discarded by the reset in both designs; no port
                              shows a difference
sensor clock mux select       only test mode uses that input; with test_mode
(vam_clock_mux)               high readings still come every 16 cycles
bus clock gate test enable    only scan_en drives it, and scan_en high also
(vam_clock_gate)              shifts the chains in the scan-inserted netlist
count bank age counter        no difference found in any case where the
(vam_count_bank)              specification fixes the order
stale-answer block            the stale answer always arrives before a new
(vam_regs)                    access can, even with the count store busy
flush start empty test        the register transfer takes longer than the one
(vam_front)                   cycle that the intake stage holds a write
completion room in the bank   the 16-relocation limit keeps the completion
(vam_bank)                    buffer from filling; not confirmed by a proof
============================= ===================================================

The bench's bound on the wait for a victim (4,096 cycles, the bench's own
figure and not the specification's) catches the open-entry mutant at 4,336
cycles while the design reaches 3,873. That margin is thin: with another
random stream the design itself has reached 5,831 cycles. The check is
listed as a weakness.

Mutants after the directed south-port run
-----------------------------------------

B4 ran ``signoff run signoff/vam.toml --only design,bench,coverage`` and then
``--only mutants`` on the bench of commit 4722423, with the scan ports held by
``[[inserted]]``. Bench 16 of 16 items; mutants 28 of 30 over all modules and
16 of 20 in control logic; coverage 99.9% of lines and 99.4% of branches.

The victim-wait bound is now derived from the segment length (16,192 cycles)
instead of the bench's 4,096. The gc run therefore no longer catches the count
bank's open-entry mutant, but ``test=south`` preloads its first LBAs in
segment 0 and catches it as a wrong count (``segment 0 count 18``). The bus
clock gate's test-enable mutant is set aside by the command, since
``[[inserted]]`` holds ``scan_en`` at 0. The other six survivors of the table
above remain.
