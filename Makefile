.PHONY: synth floorplan pdn scan place cts grt route eco final gds views flow-ci check-floorplan-fault check-supply-fault check-fanout-fault check-clock-gate-fault spares check-spares-fault check-eco-markers-fault

# implementation flow
FLOW_DIR ?= build/flow
THREADS ?= 8
SDC ?= constraints/func.sdc
RTL ?= $(sort $(wildcard rtl/*.sv))
# 1 lets the ECO stage write its database with router markers left, which the
# final report then marks as failing
ECO_KEEP_MARKERS ?= 0

FLOW_ENV = VAM_FLOW_DIR=$(abspath $(FLOW_DIR)) VAM_SDC=$(abspath $(SDC)) VAM_THREADS=$(THREADS)
OPENROAD = $(FLOW_ENV) openroad -no_init -no_splash -exit -threads $(THREADS)

# the platform overwrites DONT_USE_CELLS, so the list is given here. DFFHQx4 has no scan twin.
ORFS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_DIR)) NUM_CORES=$(THREADS) \
	VERILOG_FILES="$(abspath $(RTL))" SDC_FILE=$(abspath $(SDC)) \
	DONT_USE_CELLS="$(ORFS_DONT_USE)"

SYNTH_NETLIST = $(FLOW_DIR)/results/asap7/vam/base/1_2_yosys.v
FLOW_SETTINGS = flow/settings.tcl flow/config.mk
STAMPS = $(FLOW_DIR)/stamps

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
grt: $(FLOW_DIR)/grt.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
views: $(FLOW_DIR)/views/vam_slow.lib $(FLOW_DIR)/views/vam_fast.lib

# a stage reruns when the content of its inputs changes, not their dates, so
# that a fresh checkout reuses a kept build folder; each stamp holds a digest
# and is rewritten only when the digest changes
.PHONY: stamp-always
define content_stamp
$(STAMPS)/$(1).sha: stamp-always
	@mkdir -p $(STAMPS)
	@{ cat $(2); $(if $(3),echo '$(3)';) } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call content_stamp,synth,$(RTL) $(SDC) flow/config.mk views/thermal_droop_sensor.lef views/thermal_droop_sensor_slow.lib))
$(eval $(call content_stamp,floorplan,flow/floorplan.tcl $(FLOW_SETTINGS)))
$(eval $(call content_stamp,pdn,flow/pdn.tcl $(FLOW_SETTINGS)))
$(eval $(call content_stamp,scan,flow/scan.tcl flow/spares.tcl $(SDC) $(FLOW_SETTINGS)))
$(eval $(call content_stamp,place,flow/place.tcl flow/vt.tcl $(SDC) $(FLOW_SETTINGS)))
$(eval $(call content_stamp,cts,flow/cts.tcl flow/hold.tcl flow/vt.tcl $(SDC) constraints/shift.sdc $(FLOW_SETTINGS)))
$(eval $(call content_stamp,grt,flow/grt.tcl flow/hold.tcl flow/vt.tcl $(SDC) constraints/shift.sdc $(FLOW_SETTINGS)))
$(eval $(call content_stamp,route,flow/route.tcl $(FLOW_SETTINGS)))
$(eval $(call content_stamp,eco,flow/eco.tcl flow/eco_repair.tcl flow/eco_window.tcl flow/eco_check.tcl flow/eco_wires.tcl flow/router_markers.tcl flow/vt.tcl $(SDC) constraints/shift.sdc $(FLOW_SETTINGS),ECO_KEEP_MARKERS=$(ECO_KEEP_MARKERS)))
$(eval $(call content_stamp,final,flow/final.tcl flow/router_markers.tcl $(SDC) $(FLOW_SETTINGS)))
$(eval $(call content_stamp,gds,flow/gds.py))
$(eval $(call content_stamp,views,flow/views.tcl $(SDC) $(FLOW_SETTINGS)))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth

$(FLOW_DIR)/floorplan.odb: $(SYNTH_NETLIST) $(STAMPS)/floorplan.sha
	$(OPENROAD) -log $(FLOW_DIR)/floorplan.log flow/floorplan.tcl

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/floorplan.odb $(STAMPS)/pdn.sha flow/power_sources.py
	$(OPENROAD) -log $(FLOW_DIR)/pdn.log flow/pdn.tcl
	python3 flow/power_sources.py $(FLOW_DIR)/reports/pdn_sources.rpt $(FLOW_DIR)/vam.power.toml

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/pdn.odb $(STAMPS)/scan.sha
	$(OPENROAD) -log $(FLOW_DIR)/scan.log flow/scan.tcl

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/scan.odb $(STAMPS)/place.sha
	$(OPENROAD) -log $(FLOW_DIR)/place.log flow/place.tcl

# after the tree and at global route, hold repair at the fast corner alone,
# one mode a session
HOLD = VAM_HOLD_STAGE=$(1) VAM_HOLD_MODE=$(2) VAM_HOLD_INPUT=$(abspath $(FLOW_DIR))/$(3).odb \
	VAM_HOLD_OUTPUT=$(abspath $(FLOW_DIR))/$(4).odb $(OPENROAD) -log $(FLOW_DIR)/$(1)_hold_$(2).log flow/hold.tcl

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/place.odb $(STAMPS)/cts.sha
	$(OPENROAD) -log $(FLOW_DIR)/cts.log flow/cts.tcl
	$(call HOLD,cts,func,cts_setup,cts_func)
	$(call HOLD,cts,shift,cts_func,cts)

$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/cts.odb $(STAMPS)/grt.sha
	$(OPENROAD) -log $(FLOW_DIR)/grt.log flow/grt.tcl
	$(call HOLD,grt,func,grt_setup,grt_func)
	$(call HOLD,grt,shift,grt_func,grt)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/grt.odb $(STAMPS)/route.sha
	$(OPENROAD) -log $(FLOW_DIR)/route.log flow/route.tcl

# hold repair one corner and mode a session, fast first, then one routing session
ECO_REPAIR = VAM_ECO_CORNER=$(1) VAM_ECO_MODE=$(2) VAM_ECO_INPUT=$(abspath $(FLOW_DIR))/$(3).odb \
	$(OPENROAD) -log $(FLOW_DIR)/eco_$(1)_$(2).log flow/eco_repair.tcl

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/route.odb $(STAMPS)/eco.sha
	$(call ECO_REPAIR,fast,func,route)
	$(call ECO_REPAIR,fast,shift,eco_fast_func)
	$(call ECO_REPAIR,slow,func,eco_fast_shift)
	VAM_ECO_KEEP_MARKERS=$(ECO_KEEP_MARKERS) $(OPENROAD) -log $(FLOW_DIR)/eco.log flow/eco.tcl \
		> $(FLOW_DIR)/eco_console.log 2>&1; status=$$?; tail -n 60 $(FLOW_DIR)/eco_console.log; exit $$status

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/eco.odb $(STAMPS)/final.sha
	$(OPENROAD) -log $(FLOW_DIR)/final.log flow/final.tcl

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(STAMPS)/gds.sha
	$(PYTHON_EXE) flow/gds.py $(FLOW_DIR)/final.def $@

# hand-off abstract and timing models; the abstract comes with the slow model
$(FLOW_DIR)/views/vam_%.lib: $(FLOW_DIR)/final.odb $(STAMPS)/views.sha
	VAM_VIEW_CORNER=$* $(OPENROAD) -log $(FLOW_DIR)/views_$*.log flow/views.tcl

flow-ci: $(FLOW_DIR)/place.odb tests/check_floorplan.tcl
	$(OPENROAD) -log $(FLOW_DIR)/check_floorplan.log tests/check_floorplan.tcl

# the floorplan check must reject a flipped macro and a moved pin
check-floorplan-fault: $(FLOW_DIR)/place.odb tests/check_floorplan.tcl tests/cases/floorplan_fault.tcl
	$(OPENROAD) tests/cases/floorplan_fault.tcl
	! VAM_CHECK_DB=$(abspath $(FLOW_DIR))/floorplan_fault.odb $(OPENROAD) tests/check_floorplan.tcl > $(FLOW_DIR)/floorplan_fault.log
	grep -q "FAIL u_bank0/u_ram0/u_macro and u_bank0/u_ram1/u_macro are R0 and R0" $(FLOW_DIR)/floorplan_fault.log
	grep -q "FAIL 1 ports off their edge or the bus channel: {bus_in_data\[0\] (west)}" $(FLOW_DIR)/floorplan_fault.log

# the supply check of the power grid, ECO and final stages must stop on a via
# that joins the sensor rail to VDD
check-supply-fault: $(FLOW_DIR)/pdn.odb flow/settings.tcl tests/cases/supply_short.tcl
	! $(OPENROAD) tests/cases/supply_short.tcl > $(FLOW_DIR)/supply_short.log 2>&1
	grep -q "^short: VDD wire on M6 at .* touches VDDS" $(FLOW_DIR)/supply_short.log
	grep -q "1 supply shapes touch the sensor rail" $(FLOW_DIR)/supply_short.log

# the placement stage must stop on a net that reaches thousands of pins unbuffered
check-fanout-fault: $(FLOW_DIR)/place.odb flow/settings.tcl tests/cases/unbuffered_scan_en.tcl
	! $(OPENROAD) tests/cases/unbuffered_scan_en.tcl > $(FLOW_DIR)/unbuffered_scan_en.log 2>&1
	grep -q "^net scan_en drives 122[0-9][0-9] data pins" $(FLOW_DIR)/unbuffered_scan_en.log
	grep -q "1 nets over 200 data pins" $(FLOW_DIR)/unbuffered_scan_en.log

# the flow's clock gate views must stop on a kit view whose arcs differ from
# the ten expected
check-clock-gate-fault: flow/settings.tcl tests/cases/clock_gate_view.tcl
	@mkdir -p $(FLOW_DIR)
	! $(OPENROAD) tests/cases/clock_gate_view.tcl > $(FLOW_DIR)/clock_gate_view.log 2>&1
	grep -q "^stopped: .*asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib: 9 clock gate arcs found, 10 expected" $(FLOW_DIR)/clock_gate_view.log

# spare cells of the final layout by kind, name and place
spares: $(FLOW_DIR)/final.odb flow/spare_table.tcl
	$(OPENROAD) -log $(FLOW_DIR)/spares.log flow/spare_table.tcl

# the spare table must stop on a spare gate that drives a net and a spare flop
# that placement may move
check-spares-fault: $(FLOW_DIR)/place.odb flow/spare_table.tcl tests/cases/spare_touched.tcl
	$(OPENROAD) tests/cases/spare_touched.tcl
	! VAM_SPARES_DB=$(abspath $(FLOW_DIR))/spare_touched.odb VAM_SPARES_TABLE=$(abspath $(FLOW_DIR))/spare_touched.tsv \
		$(OPENROAD) flow/spare_table.tcl > $(FLOW_DIR)/spare_touched.log 2>&1
	grep -q "^FAIL spare_[0-9]*_[0-9]*_nand2 is not marked do-not-touch" $(FLOW_DIR)/spare_touched.log
	grep -q "^FAIL spare_[0-9]*_[0-9]*_nand2 drives net spare_fault_net" $(FLOW_DIR)/spare_touched.log
	grep -q "^FAIL spare_[0-9]*_[0-9]*_flop is PLACED, not FIRM" $(FLOW_DIR)/spare_touched.log
	test "$$(grep -c '^FAIL' $(FLOW_DIR)/spare_touched.log)" -eq 3

# the ECO stage must stop on a router report with markers, and go on with
# ECO_KEEP_MARKERS=1
check-eco-markers-fault: flow/router_markers.tcl tests/cases/eco_markers.tcl tests/cases/eco_drc_markers.rpt
	@mkdir -p $(FLOW_DIR)
	! openroad -no_init -no_splash -exit tests/cases/eco_markers.tcl > $(FLOW_DIR)/eco_markers.log 2>&1
	grep -q "^stopped: 3 router markers left by the ECO routing" $(FLOW_DIR)/eco_markers.log
	VAM_ECO_KEEP_MARKERS=1 openroad -no_init -no_splash -exit tests/cases/eco_markers.tcl > $(FLOW_DIR)/eco_markers_kept.log 2>&1
	grep -q "^router markers: 3, kept" $(FLOW_DIR)/eco_markers_kept.log

# the whole sign-off: the design rebuilt to GDS, the project's own checks of the
# RTL and the final layout, the command itself, which reads build/flow, then the
# hand-off views and their read-back
.PHONY: signoff
signoff: $(FLOW_DIR)/final.gds
	test "$(abspath $(FLOW_DIR))" = "$(abspath build/flow)"
	$(MAKE) --no-print-directory fourstate
	tests/bank/run.sh
	$(MAKE) --no-print-directory vt-share VT_SHARE_DESIGN=$(abspath $(FLOW_DIR))/final.odb
	$(MAKE) --no-print-directory spares THREADS=$(THREADS)
	VAM_SCAN_DB=$(abspath $(FLOW_DIR))/final.odb VAM_SCAN_BUILD=$(abspath build/scan_shift_final) tests/scan_shift/run.sh
	VAM_SCAN_DB=$(abspath $(FLOW_DIR))/final.odb VAM_CAPTURE_BUILD=$(abspath build/scan_capture_final) tests/scan_capture/run.sh
	signoff run signoff/vam.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory handoff check-views THREADS=$(THREADS)

# layout picture of a stage's database for the README and the run records
.PHONY: picture
PICTURE_STAGE ?= place
picture: $(FLOW_DIR)/$(PICTURE_STAGE).odb flow/picture.tcl flow/picture.py
	PICTURE_DB=$(abspath $(FLOW_DIR))/$(PICTURE_STAGE).odb PICTURE_TSV=$(abspath $(FLOW_DIR))/$(PICTURE_STAGE).tsv \
		openroad -no_init -no_splash -exit flow/picture.tcl
	$(PYTHON_EXE) flow/picture.py $(FLOW_DIR)/$(PICTURE_STAGE).tsv runs/$(PICTURE_STAGE).png

# own checks and protocol models
include tests/checks.mk
include tests/scan_shift/scan_shift.mk
include tests/scan_capture/scan_capture.mk
include tests/clock_figures/clock_figures.mk
include flow/handoff.mk
include model/murphi/model.mk

# continuous integration, the README's test command
.PHONY: ci
ci:
	THREADS=$(THREADS) tests/ci.sh
