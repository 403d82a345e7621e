.PHONY: clock-figures clock-figures-fault

# insertion delay, skew and the clk to axi_clk phase of a routed database
CLOCK_FIGURES_DB ?= $(or $(FLOW_DIR),build/flow)/final.odb
CLOCK_FIGURES_REPORT ?= $(dir $(CLOCK_FIGURES_DB))reports/clock_figures.rpt
CLOCK_FIGURES_BUILD ?= build/clock_figures
CLOCK_FIGURES_FAULT = $(abspath $(CLOCK_FIGURES_BUILD))/fault
CLOCK_FIGURES_RUN = VAM_CLOCK_DB=$(abspath $(CLOCK_FIGURES_DB)) tests/clock_figures/run.sh

clock-figures:
	VAM_CLOCK_REPORT=$(abspath $(CLOCK_FIGURES_REPORT)) VAM_CLOCK_BUILD=$(abspath $(CLOCK_FIGURES_BUILD)) \
		$(CLOCK_FIGURES_RUN)

# it must fail on a database that is not there, and on a mode whose axi_clk reaches nothing
clock-figures-fault:
	@mkdir -p $(CLOCK_FIGURES_FAULT)
	! VAM_CLOCK_DB=$(CLOCK_FIGURES_FAULT)/none.odb VAM_CLOCK_BUILD=$(CLOCK_FIGURES_FAULT) \
		tests/clock_figures/run.sh > $(CLOCK_FIGURES_BUILD)/fault_missing.log 2>&1
	cat $(CLOCK_FIGURES_BUILD)/fault_missing.log
	grep -q '^FAIL no file .*/none.odb$$' $(CLOCK_FIGURES_BUILD)/fault_missing.log
	! VAM_CLOCK_BUILD=$(CLOCK_FIGURES_FAULT) VAM_CLOCK_REPORT=$(CLOCK_FIGURES_FAULT)/clock_figures.rpt \
		VAM_CLOCK_FUNC_SDC=tests/cases/clock_figures_virtual_axi.sdc \
		$(CLOCK_FIGURES_RUN) > $(CLOCK_FIGURES_BUILD)/fault_virtual_axi.log 2>&1
	cat $(CLOCK_FIGURES_BUILD)/fault_virtual_axi.log
	grep -q '^FAIL func slow: axi_clk has no sinks$$' $(CLOCK_FIGURES_BUILD)/fault_virtual_axi.log
