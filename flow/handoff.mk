.PHONY: handoff check-views check-views-selftest handoff-source

# hand-off views of the final database, for chip integration
FLOW_DIR ?= build/flow
THREADS ?= 8
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_FLOW_FILES = final.odb final.def final.spef final.gds
HANDOFF_SCRIPTS = flow/settings.tcl flow/config.mk flow/handoff_libs.tcl
HANDOFF_COMMIT := $(shell git rev-parse HEAD 2>/dev/null || echo unknown)$(shell git status --porcelain --untracked-files=no 2>/dev/null | grep -q . && echo -dirty)
HANDOFF_ENV = VAM_FLOW_DIR=$(abspath $(FLOW_DIR)) VAM_VIEW_DIR=$(abspath $(HANDOFF_DIR)) VAM_THREADS=$(THREADS)
HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)

HANDOFF_FILES = final.gds final.v final_physical.v final.spef vam.lef \
	$(foreach corner,$(HANDOFF_CORNERS),vam_$(corner).lib vam_shift_$(corner).lib) \
	$(foreach corner,$(HANDOFF_CORNERS),vam_early_$(corner).lib vam_shift_early_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),vam_$(mode)_$(corner).sdc))

handoff: $(HANDOFF_DIR)/MANIFEST

# The flow's final files are read, never rebuilt: the Makefile's rule for
# final.odb must not fire from here. Their sizes and dates stand in for them.
$(HANDOFF_LOGS)/flow.stamp: handoff-source
	@for file in $(HANDOFF_FLOW_FILES); do \
		test -f $(FLOW_DIR)/$$file || { echo "$(FLOW_DIR)/$$file is missing; make final gds first"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_LOGS)
	@cd $(FLOW_DIR) && stat -c '%n %s %Y' $(HANDOFF_FLOW_FILES) > $(abspath $@).new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# file, stage; the manifest takes the last line of each file
define handoff_record
@printf '%s\t%s\t%s\t%s\n' $(notdir $(1)) "$(2)" $(HANDOFF_COMMIT) $$(date -u +%Y-%m-%dT%H:%M:%SZ) >> $(HANDOFF_LOGS)/made.tsv
endef

$(HANDOFF_DIR)/final.gds: $(HANDOFF_LOGS)/flow.stamp
	cp $(FLOW_DIR)/final.gds $@
	$(call handoff_record,$@,gds: the flow's final.gds, copied (written by flow/gds.py))

$(HANDOFF_DIR)/final.spef: $(HANDOFF_LOGS)/flow.stamp
	cp $(FLOW_DIR)/final.spef $@
	$(call handoff_record,$@,final: the flow's final.spef, copied (written by flow/final.tcl))

$(HANDOFF_DIR)/final.v: $(HANDOFF_LOGS)/flow.stamp flow/handoff_netlist.tcl $(HANDOFF_SCRIPTS)
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/netlist.log flow/handoff_netlist.tcl
	$(call handoff_record,$@,netlist: final.odb without taps and fill (flow/handoff_netlist.tcl))
	$(call handoff_record,$(HANDOFF_DIR)/final_physical.v,netlist: final.odb with every cell (flow/handoff_netlist.tcl))

$(HANDOFF_DIR)/final_physical.v: $(HANDOFF_DIR)/final.v
	test -f $@

# one mode and one corner a session; the slow function session writes the abstract too
HANDOFF_FUNC_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vam_$(corner).lib)
HANDOFF_SHIFT_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vam_shift_$(corner).lib)

$(HANDOFF_FUNC_MODELS): $(HANDOFF_DIR)/vam_%.lib: $(HANDOFF_LOGS)/flow.stamp flow/views.tcl flow/output_arrivals.tcl \
		constraints/func.sdc $(HANDOFF_SCRIPTS)
	$(HANDOFF_ENV) VAM_VIEW_CORNER=$* VAM_VIEW_MODE=func VAM_SDC=$(abspath constraints/func.sdc) \
		$(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/views_$*.log flow/views.tcl
	$(call handoff_record,$@,views: function timing model at the $* corner (flow/views.tcl))
	$(if $(filter slow,$*),$(call handoff_record,$(HANDOFF_DIR)/vam.lef,views: abstract (flow/views.tcl)))

$(HANDOFF_SHIFT_MODELS): $(HANDOFF_DIR)/vam_shift_%.lib: $(HANDOFF_LOGS)/flow.stamp flow/views.tcl flow/output_arrivals.tcl \
		constraints/shift.sdc $(HANDOFF_SCRIPTS)
	$(HANDOFF_ENV) VAM_VIEW_CORNER=$* VAM_VIEW_MODE=shift VAM_SDC=$(abspath constraints/shift.sdc) \
		$(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/views_shift_$*.log flow/views.tcl
	$(call handoff_record,$@,views: shift timing model at the $* corner (flow/views.tcl))

$(HANDOFF_DIR)/vam.lef: $(HANDOFF_DIR)/vam_slow.lib
	test -f $@

# early models, from the late model and the output arrivals of its session
HANDOFF_EARLY_FUNC_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vam_early_$(corner).lib)
HANDOFF_EARLY_SHIFT_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vam_shift_early_$(corner).lib)

$(HANDOFF_EARLY_FUNC_MODELS): $(HANDOFF_DIR)/vam_early_%.lib: $(HANDOFF_DIR)/vam_%.lib flow/early_model.py
	python3 flow/early_model.py --late $< --arrivals $(HANDOFF_LOGS)/vam_$*_arrivals.tsv \
		--library vam_early_$* --output $@
	$(call handoff_record,$@,views: early function model at the $* corner (flow/early_model.py from vam_$*.lib))

$(HANDOFF_EARLY_SHIFT_MODELS): $(HANDOFF_DIR)/vam_shift_early_%.lib: $(HANDOFF_DIR)/vam_shift_%.lib flow/early_model.py
	python3 flow/early_model.py --late $< --arrivals $(HANDOFF_LOGS)/vam_shift_$*_arrivals.tsv \
		--library vam_shift_early_$* --output $@
	$(call handoff_record,$@,views: early shift model at the $* corner (flow/early_model.py from vam_shift_$*.lib))

# vam_MODE_CORNER.sdc
$(HANDOFF_DIR)/vam_%.sdc: $(HANDOFF_LOGS)/flow.stamp flow/handoff_sdc.tcl constraints/func.sdc constraints/shift.sdc $(HANDOFF_SCRIPTS)
	$(HANDOFF_ENV) VAM_HANDOFF_MODE=$(word 1,$(subst _, ,$*)) VAM_VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
		$(HANDOFF_OPENROAD) -log $(HANDOFF_LOGS)/sdc_$*.log flow/handoff_sdc.tcl
	$(call handoff_record,$@,constraints: constraints/$(word 1,$(subst _, ,$*)).sdc as read at the $(word 2,$(subst _, ,$*)) corner (flow/handoff_sdc.tcl))

$(HANDOFF_DIR)/MANIFEST: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) flow/handoff_manifest.py
	python3 flow/handoff_manifest.py --folder $(HANDOFF_DIR) --flow $(FLOW_DIR) $(HANDOFF_FILES)

# read-back of the views against the routed layout and flat timing, one session at a time
VIEWS_CHECK_DIR ?= $(HANDOFF_DIR)_check
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/asap7

# Shift models with scan_en held at 1, only to be compared with the hand-off's,
# which leave it free. They stay in the check folder.
VIEWS_HELD_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_CHECK_DIR)/vam_shift_held_$(corner).lib)
VIEWS_HELD_EARLY_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_CHECK_DIR)/vam_shift_held_early_$(corner).lib)

$(VIEWS_HELD_MODELS): $(VIEWS_CHECK_DIR)/vam_shift_held_%.lib: $(HANDOFF_LOGS)/flow.stamp flow/views.tcl \
		flow/output_arrivals.tcl constraints/shift.sdc $(HANDOFF_SCRIPTS)
	mkdir -p $(VIEWS_CHECK_DIR)/logs
	$(HANDOFF_ENV) VAM_VIEW_DIR=$(abspath $(VIEWS_CHECK_DIR)) VAM_VIEW_CORNER=$* VAM_VIEW_MODE=shift VAM_VIEW_SCAN_EN=held \
		VAM_SDC=$(abspath constraints/shift.sdc) \
		$(HANDOFF_OPENROAD) -log $(VIEWS_CHECK_DIR)/logs/views_shift_held_$*.log flow/views.tcl

$(VIEWS_HELD_EARLY_MODELS): $(VIEWS_CHECK_DIR)/vam_shift_held_early_%.lib: $(VIEWS_CHECK_DIR)/vam_shift_held_%.lib \
		flow/early_model.py
	python3 flow/early_model.py --late $< --arrivals $(VIEWS_CHECK_DIR)/logs/vam_shift_held_$*_arrivals.tsv \
		--library vam_shift_held_early_$* --output $@

check-views: $(VIEWS_HELD_MODELS) $(VIEWS_HELD_EARLY_MODELS)
	VAM_FLOW_DIR=$(abspath $(FLOW_DIR)) VAM_THREADS=$(THREADS) tests/views/run.sh \
		$(abspath $(HANDOFF_DIR)) $(abspath $(FLOW_DIR)) $(abspath $(VIEWS_CHECK_DIR))

# the check must pass a clean fixture and name a moved pin, a dropped arc, an
# arc changed in the model that a top-level run reads, a changed port budget, an
# early arc moved later, an early model that carries the late figures, and a
# model with scan_en held that lacks an arc
VIEWS_SELFTEST_DIR ?= build/checks/views
VIEWS_TINY = tests/views/tiny
VIEWS_TINY_ENV = VAM_FLOW_DIR=$(abspath $(VIEWS_SELFTEST_DIR)) VIEWS_TOP=tiny VIEWS_CORNER=slow \
	VIEWS_NETLIST=$(VIEWS_TINY)/tiny.v VIEWS_SPEF=$(VIEWS_TINY)/tiny.spef VIEWS_SDC=$(VIEWS_TINY)/tiny.sdc
VIEWS_TINY_LATE = $(VIEWS_SELFTEST_DIR)/tiny_slow.lib
VIEWS_TINY_EARLY = $(VIEWS_SELFTEST_DIR)/tiny_early_slow.lib
VIEWS_TINY_CHECK = python3 tests/views/check_views.py --top tiny --def $(VIEWS_TINY)/tiny.def \
	--supply VDD --supply VSS --flat func_slow=$(VIEWS_SELFTEST_DIR)/flat_ports_slow.tsv

VIEWS_TINY_TOP_ENV = $(VIEWS_TINY_ENV) VIEWS_TOP_NETLIST=$(VIEWS_SELFTEST_DIR)/top.v VIEWS_PATHS=$(VIEWS_SELFTEST_DIR)/top_paths.tsv
VIEWS_TINY_TOP_CHECK = python3 tests/views/check_views.py --top tiny --flat func_slow=$(VIEWS_SELFTEST_DIR)/flat_ports_slow.tsv \
	--early func_slow=$(VIEWS_TINY_EARLY) --top-level func_slow

check-views-selftest:
	mkdir -p $(VIEWS_SELFTEST_DIR)
	$(VIEWS_TINY_ENV) VIEWS_OUT=$(VIEWS_TINY_LATE) VIEWS_ARRIVALS=$(VIEWS_SELFTEST_DIR)/tiny_arrivals.tsv \
		sta -no_init -no_splash -exit tests/views/tiny_model.tcl > $(VIEWS_SELFTEST_DIR)/tiny_model.log 2>&1
	python3 flow/early_model.py --late $(VIEWS_TINY_LATE) --arrivals $(VIEWS_SELFTEST_DIR)/tiny_arrivals.tsv \
		--library tiny_early_slow --output $(VIEWS_TINY_EARLY)
	$(VIEWS_TINY_ENV) VIEWS_OUT=$(VIEWS_SELFTEST_DIR)/flat_ports_slow.tsv sta -no_init -no_splash -exit tests/views/flat_ports.tcl \
		> $(VIEWS_SELFTEST_DIR)/flat_ports.log 2>&1
	$(VIEWS_TINY_CHECK) --lef $(VIEWS_TINY)/tiny.lef --liberty func_slow=$(VIEWS_TINY_LATE) --early func_slow=$(VIEWS_TINY_EARLY)
	! $(VIEWS_TINY_CHECK) --lef tests/cases/views_moved_pin.lef --liberty func_slow=$(VIEWS_TINY_LATE) \
		--early func_slow=$(VIEWS_TINY_EARLY) > $(VIEWS_SELFTEST_DIR)/moved_pin.log
	grep -q "^FAIL lef pin din at M4 0 2.5 0.096 2.532; the layout has M4 0 2 0.096 2.032" $(VIEWS_SELFTEST_DIR)/moved_pin.log
	python3 tests/cases/views_dropped_arc.py $(VIEWS_TINY_LATE) > $(VIEWS_SELFTEST_DIR)/dropped_arc.lib
	! $(VIEWS_TINY_CHECK) --lef $(VIEWS_TINY)/tiny.lef --liberty func_slow=$(VIEWS_SELFTEST_DIR)/dropped_arc.lib \
		--early func_slow=$(VIEWS_TINY_EARLY) > $(VIEWS_SELFTEST_DIR)/dropped_arc.log
	grep -q "^FAIL liberty func_slow: no hold arc for en from clk (rise)" $(VIEWS_SELFTEST_DIR)/dropped_arc.log
	python3 tests/views/check_views.py --top tiny --held func_slow=$(VIEWS_TINY_LATE),$(VIEWS_TINY_LATE)
	! python3 tests/views/check_views.py --top tiny --held func_slow=$(VIEWS_SELFTEST_DIR)/dropped_arc.lib,$(VIEWS_TINY_LATE) \
		> $(VIEWS_SELFTEST_DIR)/held_dropped_arc.log
	grep -q "^FAIL held func_slow: hold arc for en from clk (rise) is missing with scan_en held" \
		$(VIEWS_SELFTEST_DIR)/held_dropped_arc.log
	python3 tests/cases/views_later_early_arc.py $(VIEWS_TINY_EARLY) > $(VIEWS_SELFTEST_DIR)/later_early_arc.lib
	! $(VIEWS_TINY_CHECK) --lef $(VIEWS_TINY)/tiny.lef --liberty func_slow=$(VIEWS_TINY_LATE) \
		--early func_slow=$(VIEWS_SELFTEST_DIR)/later_early_arc.lib > $(VIEWS_SELFTEST_DIR)/later_early_arc.log
	grep -q "^FAIL liberty func_slow early: early_clock_to_output dout from clk (rise) is .* optimistic by more than 0.5 ps" \
		$(VIEWS_SELFTEST_DIR)/later_early_arc.log
	! $(VIEWS_TINY_CHECK) --lef $(VIEWS_TINY)/tiny.lef --liberty func_slow=$(VIEWS_TINY_LATE) \
		--early func_slow=$(VIEWS_TINY_LATE) > $(VIEWS_SELFTEST_DIR)/late_as_early.log
	grep -q "^FAIL liberty func_slow early: early_clock_to_output flag from clk (rise) is .* optimistic by more than 0.5 ps" \
		$(VIEWS_SELFTEST_DIR)/late_as_early.log
	python3 tests/views/top_netlist.py --cell tiny --liberty $(VIEWS_TINY_LATE) \
		--flat $(VIEWS_SELFTEST_DIR)/flat_ports_slow.tsv --label func_slow \
		--netlist $(VIEWS_SELFTEST_DIR)/top.v --paths $(VIEWS_SELFTEST_DIR)/top_paths.tsv
	$(VIEWS_TINY_TOP_ENV) VIEWS_MODEL=$(VIEWS_TINY_LATE) VIEWS_EARLY_MODEL=$(VIEWS_TINY_EARLY) VIEWS_OUT=$(VIEWS_SELFTEST_DIR)/top.tsv \
		sta -no_init -no_splash -exit tests/views/top_paths.tcl > $(VIEWS_SELFTEST_DIR)/top.log 2>&1
	$(VIEWS_TINY_TOP_CHECK)=$(VIEWS_SELFTEST_DIR)/top.tsv --liberty func_slow=$(VIEWS_TINY_LATE)
	python3 tests/cases/views_changed_arc.py $(VIEWS_TINY_LATE) > $(VIEWS_SELFTEST_DIR)/changed_arc.lib
	$(VIEWS_TINY_TOP_ENV) VIEWS_MODEL=$(VIEWS_SELFTEST_DIR)/changed_arc.lib VIEWS_EARLY_MODEL=$(VIEWS_TINY_EARLY) \
		VIEWS_OUT=$(VIEWS_SELFTEST_DIR)/top_changed_arc.tsv \
		sta -no_init -no_splash -exit tests/views/top_paths.tcl > $(VIEWS_SELFTEST_DIR)/top_changed_arc.log 2>&1
	! $(VIEWS_TINY_TOP_CHECK)=$(VIEWS_SELFTEST_DIR)/top_changed_arc.tsv --liberty func_slow=$(VIEWS_TINY_LATE) \
		> $(VIEWS_SELFTEST_DIR)/changed_arc.log
	grep -q "^FAIL top level func_slow: setup slack at din from clk (rise) is" $(VIEWS_SELFTEST_DIR)/changed_arc.log
	$(VIEWS_TINY_ENV) VIEWS_OUT=$(VIEWS_SELFTEST_DIR)/sdc_constraints.tsv sta -no_init -no_splash -exit tests/views/sdc_slack.tcl \
		> $(VIEWS_SELFTEST_DIR)/sdc_constraints.log 2>&1
	$(VIEWS_TINY_ENV) VIEWS_SDC=tests/cases/views_budget.sdc VIEWS_OUT=$(VIEWS_SELFTEST_DIR)/sdc_budget.tsv \
		sta -no_init -no_splash -exit tests/views/sdc_slack.tcl > $(VIEWS_SELFTEST_DIR)/sdc_budget.log 2>&1
	python3 tests/views/check_views.py --sdc tiny=$(VIEWS_SELFTEST_DIR)/sdc_constraints.tsv,$(VIEWS_SELFTEST_DIR)/sdc_constraints.tsv
	! python3 tests/views/check_views.py --sdc tiny=$(VIEWS_SELFTEST_DIR)/sdc_constraints.tsv,$(VIEWS_SELFTEST_DIR)/sdc_budget.tsv \
		> $(VIEWS_SELFTEST_DIR)/budget.log
	grep -q "^FAIL sdc tiny: setup slack at dout is" $(VIEWS_SELFTEST_DIR)/budget.log
	@echo "check-views-selftest: the clean fixture passed; the moved pin, the dropped arc, the early arc moved later," \
		"the late figures in the early model, the arc missing with scan_en held, the changed arc and the changed budget failed"
