# Layout by OpenROAD-flow-scripts on laypnr, with pictures from OpenROAD

FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
OUTLINE ?= pqi

LAYOUT_BUILD ?= build/$(OUTLINE)
LAYOUT_NETLIST ?= build/$(DESIGN_TOP)/synth/$(DESIGN_TOP).v
LAYOUT_WORK = $(abspath $(LAYOUT_BUILD))/orfs
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/$(OUTLINE)/base
CTS_INPUTS = flow/cts.tcl flow/post_cts.tcl flow/shift_hold.tcl
ROUTE_INPUTS = flow/global_route.tcl
FINAL_INPUTS = flow/final_picture.tcl flow/congestion_picture.tcl
LAYOUT_INPUTS = $(LAYOUT_NETLIST) flow/config.mk $(SPARE_TABLE_FILE) \
  $(filter-out $(CTS_INPUTS) $(ROUTE_INPUTS) $(FINAL_INPUTS),$(wildcard flow/*.tcl)) \
  $(wildcard constraints/*.sdc) tools/layout.mk

# laypnr's tree builder trades skew for slack unless -max_skew bounds it.
# The port registers must stay within 46 ps of the mean arrival. A bound of
# 30 ps made the builder delay the whole clk tree of the release 2.0 netlist
# by about 90 ps to balance it (496 to 509 ps at the tree step, over the
# insertion target), where 45 ps or no bound left it at 409 to 435 ps, so
# 45 ps it is. The buffer list comes from flow/config.mk.
# The builder aims only the leaves at the clock-path slew limit, and left
# wires of up to 95 um between its inner cells, which read up to 63.9 ps at
# SS once routed (run 009). No wire between two tree cells may exceed 50 um.
LAYOUT_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$$(CTS_BUF_LIST)} -max_skew 45 \
  -distance_between_buffers 50

# After detailed routing, laypnr's own repair_routed_timing mends setup and
# hold on extracted wires, rerouting what it changes
LAYOUT_POST_ROUTE = $(abspath tools/post_route.tcl)

LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(LAYOUT_WORK) \
  OUTLINE=$(OUTLINE) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  OPENROAD_EXE=$(LAYPNR) \
  CTS_ARGS='$(LAYOUT_CTS_ARGS)' \
  POST_DETAIL_ROUTE_TCL=$(LAYOUT_POST_ROUTE)

.PHONY: floorplan place place-picture place-congestion cts grt route final gds final-picture congestion-picture \
  power-sources check-power-sources check-floorplan check-floorplan-case spare-table clean-layout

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
# Both outlines place their pins from the pin table of the base placement
$(LAYOUT_BUILD)/floorplan/$(OUTLINE).def: $(LAYOUT_BUILD)/floorplan/inputs.sha256 \
  $(PIN_TABLE_FILE)
	rm -rf $(LAYOUT_WORK)
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	echo "source $(abspath constraints/pqi_layout_func.sdc)" > $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth > $(LAYOUT_BUILD)/floorplan/flow.log 2>&1
	$(LAYOUT_FLOW) do-floorplan >> $(LAYOUT_BUILD)/floorplan/flow.log 2>&1
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/export.tcl) RUN_LOG_NAME_STEM=2_export \
	  EXPORT_STAGE=2_floorplan EXPORT_DIR=$(abspath $(@D)) >> $(@D)/flow.log 2>&1
	@grep -h -E '^(floorplan|macros|pins|scan swap|spares):' $(@D)/flow.log

# The spare table comes from a floorplan of the base outline of its own, in
# which flow/spares.tcl writes the table in place of reading it back
SPARE_TABLE_BUILD = build/spare-table$(if $(filter pqi7,$(BASE_OUTLINE)),-pqi7)

spare-table:
	rm -rf $(SPARE_TABLE_BUILD)
	$(MAKE) --no-print-directory OUTLINE=$(BASE_OUTLINE) LAYOUT_BUILD=$(SPARE_TABLE_BUILD) \
	  SPARE_TABLE_OUT=$(abspath $(SPARE_TABLE_FILE)) $(SPARE_TABLE_BUILD)/floorplan/$(BASE_OUTLINE).def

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

# Clock tree, with hold repaired in mission mode and then in scan shift
cts: $(LAYOUT_BUILD)/cts/$(OUTLINE).def

$(LAYOUT_BUILD)/cts/inputs.sha256: FORCE
	$(call stamp,$@,$(CTS_INPUTS),$(LAYOUT_CTS_ARGS))

$(LAYOUT_BUILD)/cts/$(OUTLINE).def: $(LAYOUT_BUILD)/place/$(OUTLINE).def $(LAYOUT_BUILD)/cts/inputs.sha256
	mkdir -p $(@D)
	echo "source $(abspath constraints/pqi_shift.sdc)" > $(LAYOUT_RESULTS)/shift.sdc
	$(LAYOUT_FLOW) do-4_1_cts > $(@D)/flow.log 2>&1
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/shift_hold.tcl) RUN_LOG_NAME_STEM=4_2_shift_hold >> $(@D)/flow.log 2>&1
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/export.tcl) RUN_LOG_NAME_STEM=4_export \
	  EXPORT_STAGE=4_cts EXPORT_DIR=$(abspath $(@D)) >> $(@D)/flow.log 2>&1
	@grep -h -E '^(cts|post cts|shift hold):' $(@D)/flow.log
	@cat $(@D)/timing.rpt

# Global route with repair. It stops on overflow, so that a layout is
# judged here before any detailed routing.
grt: $(LAYOUT_BUILD)/grt/timing.rpt

$(LAYOUT_BUILD)/route/inputs.sha256: FORCE
	$(call stamp,$@,$(ROUTE_INPUTS) $(LAYOUT_POST_ROUTE),)

$(LAYOUT_BUILD)/grt/timing.rpt: $(LAYOUT_BUILD)/cts/$(OUTLINE).def $(LAYOUT_BUILD)/route/inputs.sha256
	mkdir -p $(@D)
	$(LAYOUT_FLOW) do-5_1_grt > $(@D)/flow.log 2>&1
	cp $(LAYOUT_WORK)/reports/asap7/$(OUTLINE)/base/5_1_grt_paths.rpt $(@D)/paths.rpt
	@grep -h -A12 'Final congestion report' $(@D)/flow.log | tail -13
	@grep -h '^global route:' $(@D)/flow.log | tee $@

# Detailed routing and fill
route: $(LAYOUT_BUILD)/route/$(OUTLINE).def

$(LAYOUT_BUILD)/route/$(OUTLINE).def: $(LAYOUT_BUILD)/grt/timing.rpt
	mkdir -p $(@D)
	$(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(@D)/flow.log 2>&1
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/export.tcl) RUN_LOG_NAME_STEM=5_export \
	  EXPORT_STAGE=5_route EXPORT_DIR=$(abspath $(@D)) >> $(@D)/flow.log 2>&1
	@grep -h -E 'violations|Total wire length' $(@D)/flow.log | tail -4
	@cat $(@D)/timing.rpt

# Final database, DEF and netlist, then the GDS streamed by KLayout with the
# platform's layer map and the cells kept as instances
final: $(LAYOUT_BUILD)/final/$(OUTLINE).def
gds: $(LAYOUT_BUILD)/final/$(OUTLINE).gds
final-picture: $(LAYOUT_BUILD)/final/$(OUTLINE)_final.png

$(LAYOUT_BUILD)/final/$(OUTLINE).def: $(LAYOUT_BUILD)/route/$(OUTLINE).def
	mkdir -p $(@D)
	$(LAYOUT_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(@D)/flow.log 2>&1
	cp $(LAYOUT_RESULTS)/6_final.v $(@D)/$(OUTLINE).v
	cp $(LAYOUT_RESULTS)/6_final.def $@

$(LAYOUT_BUILD)/final/$(OUTLINE).gds: $(LAYOUT_BUILD)/final/$(OUTLINE).def
	$(LAYOUT_FLOW) do-gds > $(@D)/gds.log 2>&1
	cp $(LAYOUT_RESULTS)/6_final.gds $@

$(LAYOUT_BUILD)/final/$(OUTLINE)_final.png: $(LAYOUT_BUILD)/final/$(OUTLINE).def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_HEIGHT=900 \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/final_picture.tcl) RUN_LOG_NAME_STEM=6_picture \
	  OPENROAD_EXE=$(OPENROAD) > $(@D)/picture.log 2>&1

# Congestion map of a global route of the clock-tree DEF. laypnr keeps no
# map, so OpenROAD routes the same DEF with the platform's settings.
congestion-picture: $(LAYOUT_BUILD)/grt/$(OUTLINE)_congestion.png

$(LAYOUT_BUILD)/grt/$(OUTLINE)_congestion.png: $(LAYOUT_BUILD)/cts/$(OUTLINE).def flow/congestion_picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_HEIGHT=900 \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/congestion_picture.tcl) RUN_LOG_NAME_STEM=5_congestion_picture \
	  OPENROAD_EXE=$(OPENROAD) OR_ARGS=-gui > $(@D)/congestion_picture.log 2>&1
	@grep -h -A11 'Final congestion report' $(@D)/congestion_picture.log

# IR-drop sources from the final DEF's M7 straps. The fragment is committed,
# so the check only compares it with the current layout.
power-sources: $(LAYOUT_BUILD)/final/$(OUTLINE).def
	python3 scripts/power_sources.py --def $< --out signoff/$(OUTLINE).power.toml

check-power-sources: $(LAYOUT_BUILD)/final/$(OUTLINE).def
	python3 scripts/power_sources.py --def $< --out signoff/$(OUTLINE).power.toml --check

# The whole sign-off run of one level, recorded in runs/signoff.csv, beside
# the project's own checks, which then time the layout on the run's
# extracted parasitics, the equivalence check of the final netlist with the
# RTL, and the views with their read-back.
# Every step runs even after one has failed, and the target fails if any
# did. The run takes over 20 minutes and up to 36 GB, so only one goes at a
# time.
SIGNOFF_JOBS ?= 8

# SIGNOFF_RELEASE=1 follows each level's recorded whole run with its release
# run (--release: the release bars, with nothing open, against the record
# just written). The command takes --record and --release only in separate
# runs.
SIGNOFF_RELEASE ?=

signoff-level: $(LAYOUT_BUILD)/final/$(OUTLINE).gds $(LAYOUT_BUILD)/final/$(OUTLINE)_final.png macro-libs
	@failed=""; \
	$(MAKE) --no-print-directory check-floorplan check-floorplan-case || failed="$$failed floorplan"; \
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_STAGE=final || failed="$$failed floorplan-final"; \
	$(MAKE) --no-print-directory check-power-sources || failed="$$failed power-sources"; \
	if [ $(OUTLINE) = pqi ]; then $(MAKE) --no-print-directory eco-engine-check || failed="$$failed eco-engine"; fi; \
	scripts/signoff_slot.sh acquire $(SIGNOFF_SLOT); \
	signoff run signoff/$(OUTLINE).toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$(OUTLINE)-full \
	  || failed="$$failed signoff"; \
	$(if $(SIGNOFF_RELEASE),signoff run signoff/$(OUTLINE).toml -j $(SIGNOFF_JOBS) --release \
	  --out build/signoff/$(OUTLINE)-release || failed="$$failed release";) \
	scripts/signoff_slot.sh release $(SIGNOFF_SLOT); \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	$(MAKE) --no-print-directory checks-selftest || failed="$$failed checks-selftest"; \
	$(MAKE) --no-print-directory equiv NETLIST=$(LAYOUT_BUILD)/final/$(OUTLINE).v || failed="$$failed equiv"; \
	$(MAKE) --no-print-directory views views-selftest || failed="$$failed views"; \
	if [ -n "$$failed" ]; then echo "signoff $(OUTLINE): failed:$$failed"; exit 1; fi; \
	echo "signoff $(OUTLINE): every step passed"

# The placed DEF by default. FLOORPLAN_STAGE=final checks the final DEF,
# where every spare flop must hang on an ungated leaf of the built tree.
FLOORPLAN_STAGE ?= place

check-floorplan: $(LAYOUT_BUILD)/$(FLOORPLAN_STAGE)/$(OUTLINE).def
	python3 scripts/check_floorplan.py --def $< --config flow/config.mk --outline $(OUTLINE) --netlist $(LAYOUT_NETLIST) \
	  --pins $(PIN_TABLE_FILE) --spares $(SPARE_TABLE_FILE) $(if $(filter floorplan place,$(FLOORPLAN_STAGE)),,--tree)

# The check must reject floorplans that break its rules, each case on at
# least the items that its .fail file lists. A run that stops before its
# summary line counts as a failure of the self-test, not as a rejection.
# A case is its path under tests/ and its outline, with :tree for a DEF
# whose clock tree is built. Each case is checked against the pin and spare
# tables of its outline's level. The spare cells' case stays out of
# tests/cases, which holds the design's cases and the first outline cases.
FLOORPLAN_CASES = cases/floorplan_bad/pqi_bad:pqi cases/floorplan_bad/pqi_rev2_bad:pqi_rev2 floorplan/spares_bad:pqi:tree cases/floorplan_bad/pqi7_bad:pqi7

check-floorplan-case:
	@mkdir -p build/pqi
	@for case in $(FLOORPLAN_CASES); do \
	  path=tests/$${case%%:*}; name=$$(basename $$path); outline=$${case#*:}; tree=""; \
	  case $$outline in *:tree) outline=$${outline%:tree}; tree=--tree;; esac; \
	  log=build/pqi/check_floorplan_$$name.log; fail=$$path.fail; \
	  [ -s $$fail ] || { echo "floorplan case $$name has no $$fail"; exit 1; }; \
	  tables=$$($(MAKE) -s --no-print-directory OUTLINE=$$outline floorplan-case-tables) && [ -n "$$tables" ] \
	    || { echo "floorplan case $$name: no tables for outline $$outline"; exit 1; }; \
	  if python3 scripts/check_floorplan.py --def $$path.def --outline $$outline $$tree \
	      --config tests/cases/floorplan_bad/config.mk $$tables > $$log 2>&1; then \
	    echo "floorplan check passed the bad case $$name"; exit 1; \
	  fi; \
	  tail -1 $$log | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' || { echo "floorplan check stopped on $$name, see $$log"; exit 1; }; \
	  missed=$$(while read -r item; do grep -qF "FAIL $$item:" $$log || echo "$$item;"; done < $$fail); \
	  [ -z "$$missed" ] || { echo "floorplan check lets $$name through on: $$missed"; exit 1; }; \
	  echo "floorplan check rejects $$name: $$(grep -c '^FAIL' $$log) items fail"; \
	  grep '^FAIL' $$log | cut -d: -f1 | sed 's/^FAIL /  /'; \
	done

.PHONY: floorplan-case-tables

floorplan-case-tables:
	@echo --pins $(PIN_TABLE_FILE) --spares $(SPARE_TABLE_FILE)

clean-layout:
	rm -rf $(LAYOUT_BUILD)/orfs $(LAYOUT_BUILD)/floorplan $(LAYOUT_BUILD)/place
