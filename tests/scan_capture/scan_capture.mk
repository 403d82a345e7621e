.PHONY: scan-capture scan-capture-fault

# one capture in every scan chain of the final database, against the
# synthesized netlist; the shift check's VAM_SCAN_DB default is the placed
# database, so only a value given on the command line or in the environment is
# taken here
SCAN_CAPTURE_DIR = build/scan_capture
SCAN_CAPTURE_DB = $(if $(filter command line environment,$(origin VAM_SCAN_DB)),$(VAM_SCAN_DB),$(or $(FLOW_DIR),build/flow)/final.odb)
SCAN_CAPTURE_RUN = VAM_SCAN_DB=$(abspath $(SCAN_CAPTURE_DB)) tests/scan_capture/run.sh

scan-capture:
	VAM_CAPTURE_BUILD=$(abspath $(SCAN_CAPTURE_DIR)) $(SCAN_CAPTURE_RUN)

# the capture must also fail once the gate in front of u_regs/hosts[0] is
# complemented; one seed is enough, since every pattern sees it
scan-capture-fault: scan-capture
	@mkdir -p $(SCAN_CAPTURE_DIR)/fault
	! VAM_CAPTURE_BUILD=$(abspath $(SCAN_CAPTURE_DIR))/fault VAM_CAPTURE_EDIT=tests/cases/scan_capture_gate.tcl \
		VAM_CAPTURE_RUNS=1 $(SCAN_CAPTURE_RUN) > $(SCAN_CAPTURE_DIR)/fault.log 2>&1
	cat $(SCAN_CAPTURE_DIR)/fault.log
	grep -q '^pattern 0: chain [0-7] register [0-9]* u_regs/hosts\[0\]\$$_SDFF_PP0_ captured ' $(SCAN_CAPTURE_DIR)/fault.log
	grep -q '^8 passed, 1 failed$$' $(SCAN_CAPTURE_DIR)/fault.log
	grep -q '^FAIL scan capture in 1 of 1 simulations$$' $(SCAN_CAPTURE_DIR)/fault.log
