# Layout by OpenROAD-flow-scripts on laypnr, with pictures from OpenROAD

FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
OUTLINE ?= pqi

LAYOUT_BUILD ?= build/$(OUTLINE)
LAYOUT_NETLIST ?= build/pqi/synth/pqi.v
LAYOUT_WORK = $(abspath $(LAYOUT_BUILD))/orfs
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/$(OUTLINE)/base
LAYOUT_INPUTS = $(LAYOUT_NETLIST) flow/config.mk $(wildcard flow/*.tcl) $(wildcard constraints/*.sdc) tools/layout.mk

LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(LAYOUT_WORK) \
  OUTLINE=$(OUTLINE) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  OPENROAD_EXE=$(LAYPNR)

.PHONY: floorplan place place-picture place-congestion check-floorplan check-floorplan-case clean-layout

layout: place-picture


floorplan: $(LAYOUT_BUILD)/floorplan/$(OUTLINE).def
place: $(LAYOUT_BUILD)/place/$(OUTLINE).def
place-picture: $(LAYOUT_BUILD)/place/$(OUTLINE)_place.png

$(LAYOUT_BUILD)/floorplan/inputs.sha256: FORCE | $(LAYOUT_NETLIST)
	$(call stamp,$@,$(LAYOUT_INPUTS),$(OUTLINE) $(shell $(LAYPNR) -version))

# The netlist comes from synthesis, so the flow's own synthesis is skipped
# and its first step only reads the netlist. The constraints source their
# parts from their own folder, so the flow gets a file that sources them in
# place.
$(LAYOUT_BUILD)/floorplan/$(OUTLINE).def: $(LAYOUT_BUILD)/floorplan/inputs.sha256
	rm -rf $(LAYOUT_WORK)
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	echo "source $(abspath constraints/pqi_func.sdc)" > $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth > $(LAYOUT_BUILD)/floorplan/flow.log 2>&1
	$(LAYOUT_FLOW) do-floorplan >> $(LAYOUT_BUILD)/floorplan/flow.log 2>&1
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/export.tcl) RUN_LOG_NAME_STEM=2_export \
	  EXPORT_STAGE=2_floorplan EXPORT_DIR=$(abspath $(@D)) >> $(@D)/flow.log 2>&1
	@grep -h -E '^(floorplan|macros|pins|scan swap):' $(@D)/flow.log

$(LAYOUT_BUILD)/place/$(OUTLINE).def: $(LAYOUT_BUILD)/floorplan/$(OUTLINE).def
	mkdir -p $(@D)
	$(LAYOUT_FLOW) do-place > $(@D)/flow.log 2>&1
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/export.tcl) RUN_LOG_NAME_STEM=3_export \
	  EXPORT_STAGE=3_place EXPORT_DIR=$(abspath $(@D)) >> $(@D)/flow.log 2>&1
	@grep -h -E '^scan stitch:' $(@D)/flow.log
	@cat $(@D)/timing.rpt

$(LAYOUT_BUILD)/place/$(OUTLINE)_place.png: $(LAYOUT_BUILD)/place/$(OUTLINE).def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_HEIGHT=600 \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=3_picture \
	  OPENROAD_EXE=$(OPENROAD) > $(@D)/picture.log 2>&1

# A global route that is not kept, to see where the placement is crowded
place-congestion: $(LAYOUT_BUILD)/place/$(OUTLINE).def
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/congestion.tcl) RUN_LOG_NAME_STEM=3_congestion \
	  EXPORT_DIR=$(abspath $(LAYOUT_BUILD)/place) > $(LAYOUT_BUILD)/place/congestion.log 2>&1
	@grep -h -A12 'Final congestion report' $(LAYOUT_BUILD)/place/congestion.log
	@grep -h -E 'Tightest|worst slack|tns' $(LAYOUT_BUILD)/place/congestion.log

check-floorplan: $(LAYOUT_BUILD)/place/$(OUTLINE).def
	python3 scripts/check_floorplan.py --def $< --config flow/config.mk --outline $(OUTLINE) --netlist $(LAYOUT_NETLIST)

# The check must reject a floorplan that breaks its rules
check-floorplan-case:
	@mkdir -p build/pqi
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/pqi_bad.def \
	    --config tests/cases/floorplan_bad/config.mk > build/pqi/check_floorplan_case.log 2>&1; then \
	  echo "floorplan check passed a bad floorplan"; exit 1; \
	else \
	  echo "floorplan check rejects the bad case: $$(grep -c '^FAIL' build/pqi/check_floorplan_case.log) items fail"; \
	fi

clean-layout:
	rm -rf $(LAYOUT_BUILD)/orfs $(LAYOUT_BUILD)/floorplan $(LAYOUT_BUILD)/place
