.PHONY: scan-shift scan-shift-fault

# shift through every scan chain of a database in gate-level simulation
SCAN_SHIFT_DIR = build/scan_shift
VAM_SCAN_DB ?= $(or $(FLOW_DIR),build/flow)/place.odb
SCAN_SHIFT_RUN = VAM_SCAN_DB=$(abspath $(VAM_SCAN_DB)) tests/scan_shift/run.sh

scan-shift:
	VAM_SCAN_BUILD=$(abspath $(SCAN_SHIFT_DIR)) $(SCAN_SHIFT_RUN)

# the shift must also fail once chain 3 loses 400 registers to a ring
scan-shift-fault: scan-shift
	@mkdir -p $(SCAN_SHIFT_DIR)/fault
	! VAM_SCAN_BUILD=$(abspath $(SCAN_SHIFT_DIR))/fault VAM_SCAN_EDIT=tests/cases/scan_shift_swap.tcl \
		$(SCAN_SHIFT_RUN) > $(SCAN_SHIFT_DIR)/fault.log 2>&1
	cat $(SCAN_SHIFT_DIR)/fault.log
	grep -q '^chain 3: .* FAIL$$' $(SCAN_SHIFT_DIR)/fault.log
	grep -q '^7 passed, 1 failed$$' $(SCAN_SHIFT_DIR)/fault.log
