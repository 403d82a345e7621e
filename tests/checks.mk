.PHONY: fourstate north-paths vt-share checks-selftest fourstate-selftest north-paths-selftest vt-share-selftest \
	count-order count-order-fault

CHECKS_DIR = build/checks
CHECKS_FLOW_DIR = $(or $(FLOW_DIR),build/flow)
CHECKS_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECKS_RESULTS = $(CHECKS_FLOW_DIR)/results/asap7/vam/base
CHECKS_NETLIST = $(firstword $(wildcard $(CHECKS_RESULTS)/1_2_yosys.v $(CHECKS_RESULTS)/1_synth.v) $(CHECKS_RESULTS)/1_2_yosys.v)
CHECKS_MACRO_LIBERTY = $(CHECKS_PLATFORM)/lib/NLDM/fakeram_256x128.lib \
	$(CHECKS_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib \
	views/thermal_droop_sensor_slow.lib
CHECKS_MACRO_LEF = $(CHECKS_PLATFORM)/lef/fakeram_256x128.lef \
	$(CHECKS_PLATFORM)/lef/fakeregfile_128x64.lef \
	views/thermal_droop_sensor.lef
CHECKS_STA = sta -no_init -no_splash -exit
CHECKS_OPENROAD = openroad -no_init -no_splash -exit -threads 2
CHECKS_FOURSTATE = tclsh tests/fourstate/fourstate.tcl

# four-state run of the block after minimum-length resets
FOURSTATE_RTL = $(filter %_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FOURSTATE_MODELS = $(sort $(wildcard tb/models/*.sv)) tb/vam_sensor_pkg.sv tb/thermal_droop_sensor_model.sv \
	$(sort $(wildcard $(CHECKS_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
FOURSTATE_OUTPUTS = host_ready rel_ready seg_ready cpl_valid cpl_kind vic_valid sns_valid \
	miss_valid miss_kind wb_valid rls_ready bus_out_valid scan_out \
	axi_awready axi_wready axi_arready axi_bvalid axi_rvalid
FOURSTATE_CLOCKS = -clock clk=1.176 -clock axi_clk=2.352 -reset rst_n=clk:48 -reset axi_rst_n=axi_clk:4

fourstate:
	$(CHECKS_FOURSTATE) -top vam -build $(CHECKS_DIR)/fourstate $(FOURSTATE_CLOCKS) -cycles 600 \
		-outputs "$(FOURSTATE_OUTPUTS)" $(addprefix -model ,$(FOURSTATE_MODELS)) $(FOURSTATE_RTL)

# no combinational path between north ports in the synthesized netlist
north-paths:
	NETLIST=$(CHECKS_NETLIST) TOP=vam MACRO_LIBERTY="$(CHECKS_MACRO_LIBERTY)" \
		$(CHECKS_STA) tests/north_paths/north_paths.tcl

# SLVT share of the placed design, or of the synthesized design before placement;
# make signoff gives the final database
VT_SHARE_DESIGN ?= $(firstword $(wildcard $(CHECKS_FLOW_DIR)/place.odb $(CHECKS_RESULTS)/1_synth.odb) $(CHECKS_NETLIST))
vt-share:
	DESIGN=$(VT_SHARE_DESIGN) TOP=vam MACRO_LEF="$(CHECKS_MACRO_LEF)" $(CHECKS_OPENROAD) tests/vt_share/vt_share.tcl

# each check passes its clean case and fails its faulty one, naming the fault
CHECKS_SELFTEST = $(CHECKS_DIR)/selftest
CHECKS_CASE_CLOCKS = -clock clk=1.176 -reset rst_n=clk:48 -cycles 50 -outputs "in_ready out_valid"
CHECKS_CASE_LEF = $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

define checks_expect_failure
	@echo "$(1): must fail"
	@$(2) > $(CHECKS_SELFTEST)/$(1).log 2>&1; status=$$?; cat $(CHECKS_SELFTEST)/$(1).log; \
	if [ $$status -eq 0 ]; then echo "$(1): passed a faulty input"; exit 1; fi; \
	if ! grep -q -e '$(3)' $(CHECKS_SELFTEST)/$(1).log; then echo "$(1): failed without the line '$(3)'"; exit 1; fi; \
	echo "$(1): failed as expected"
endef

fourstate-selftest:
	@mkdir -p $(CHECKS_SELFTEST)
	$(CHECKS_FOURSTATE) -top fourstate_reset_valid -build $(CHECKS_SELFTEST)/fourstate_reset_valid \
		$(CHECKS_CASE_CLOCKS) tests/cases/fourstate_reset_valid.sv
	$(call checks_expect_failure,fourstate_unreset_valid,$(CHECKS_FOURSTATE) -top fourstate_unreset_valid \
		-build $(CHECKS_SELFTEST)/fourstate_unreset_valid $(CHECKS_CASE_CLOCKS) tests/cases/fourstate_unreset_valid.sv,^FAIL out_valid is x)

north-paths-selftest:
	@mkdir -p $(CHECKS_SELFTEST)
	NETLIST=tests/cases/north_path_registered.v TOP=north_path_registered NORTH_PORTS="host_* cpl_*" \
		$(CHECKS_STA) tests/north_paths/north_paths.tcl
	$(call checks_expect_failure,north_path_comb,NETLIST=tests/cases/north_path_comb.v TOP=north_path_comb \
		NORTH_PORTS="host_* cpl_*" $(CHECKS_STA) tests/north_paths/north_paths.tcl,^path host_valid -> host_ready$$)

# the faulty netlist is also checked as a database, the form of the placed design
vt-share-selftest:
	@mkdir -p $(CHECKS_SELFTEST)
	DESIGN=tests/cases/vt_share_slvt_light.v TOP=vt_share_slvt_light $(CHECKS_OPENROAD) tests/vt_share/vt_share.tcl
	$(call checks_expect_failure,vt_share_slvt_heavy,DESIGN=tests/cases/vt_share_slvt_heavy.v TOP=vt_share_slvt_heavy \
		$(CHECKS_OPENROAD) tests/vt_share/vt_share.tcl,SLVT share 40.0% is over the limit)
	printf '%s\n' $(foreach lef,$(CHECKS_CASE_LEF),"read_lef $(lef)") "read_verilog tests/cases/vt_share_slvt_heavy.v" \
		"link_design vt_share_slvt_heavy" "write_db $(CHECKS_SELFTEST)/vt_share_slvt_heavy.odb" \
		| openroad -no_init -no_splash -threads 2 > $(CHECKS_SELFTEST)/vt_share_slvt_heavy_db.log 2>&1
	$(call checks_expect_failure,vt_share_slvt_heavy_db,DESIGN=$(CHECKS_SELFTEST)/vt_share_slvt_heavy.odb \
		$(CHECKS_OPENROAD) tests/vt_share/vt_share.tcl,SLVT share 40.0% is over the limit)

checks-selftest: fourstate-selftest north-paths-selftest vt-share-selftest
	@echo "checks-selftest: every faulty case failed as expected"

# count store accesses against decrements from all five sources; the store that waits only
# for its skids must fail in a round of a map bank and in a round of the release path
COUNT_ORDER_SEED ?= 1
count-order:
	tests/count/run.sh +seed=$(COUNT_ORDER_SEED)

count-order-fault:
	@mkdir -p $(CHECKS_SELFTEST)
	$(call checks_expect_failure,count_skid_only,COUNT_STORE=tests/cases/count_skid_only.sv \
		tests/count/run.sh +seed=$(COUNT_ORDER_SEED),^FAIL .*decrements of S from bank [0-3]: write of)
	@grep -q '^FAIL .*decrements of S from the release path: write of' $(CHECKS_SELFTEST)/count_skid_only.log \
		|| { echo "count_skid_only: failed without a release path round"; exit 1; }
