# Functional ECO on a routed database, on laypnr, with the layout scripts in
# flow/eco/ and the stock flow's final report and GDS merge

OUTLINE ?= pqi

# The ECO builds in a folder of its own, so the release's outputs stay as
# they are
ECO_BUILD ?= build/$(OUTLINE)_$(or $(ECO_NAME),eco)
ECO_START ?= build/$(OUTLINE)/orfs/results/asap7/$(OUTLINE)/base/6_final.odb
ECO_START_DIR = $(dir $(ECO_START))
ECO_START_SDC ?= $(ECO_START_DIR)6_final.sdc
ECO_START_SPEF ?= $(ECO_START_DIR)6_final.spef
ECO_EDITS ?= $(ECO_BUILD)/patch/edits.json

ECO_DIR = $(ECO_BUILD)/eco
ECO_FINAL = $(ECO_BUILD)/final
ECO_RESULTS = $(abspath $(ECO_BUILD))/orfs/results/asap7/$(OUTLINE)/eco

# laypnr's repair may otherwise move cells after its changes or place a
# crowded die again; every start cell is locked around it as well
ECO_REPAIR_ARGS = -skip_cell_moves -skip_placing_again

# $(call eco_flow,WORK,STEPS)
eco_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/eco/config.mk) \
  WORK_HOME=$(abspath $(1))/orfs \
  FLOW_VARIANT=eco \
  OUTLINE=$(OUTLINE) \
  OPENROAD_EXE=$(LAYPNR) \
  ECO_DIR=$(abspath $(1))/eco \
  ECO_REPAIR_ARGS='$(ECO_REPAIR_ARGS)' \
  $(2)
ECO_FLOW = $(call eco_flow,$(ECO_BUILD))

# A command with its output and, at the end, its wall time in LOG
#   $(call eco_timed,COMMAND,LOG)
define eco_timed
start=$$(date +%s); $(1) > $(2) 2>&1; status=$$?; echo "wall $$(($$(date +%s) - start)) s" >> $(2); exit $$status
endef

# One laypnr session of flow/eco/
#   $(call eco_step,SCRIPT,LOG,SETTINGS)
eco_step = $(call eco_timed,$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/eco/$(1)) \
  RUN_LOG_NAME_STEM=eco_$(basename $(notdir $(2))) $(3),$(2))

ECO_COMMON = flow/config.mk flow/eco/config.mk flow/eco/places.tcl flow/eco/nets.tcl tools/eco.mk \
  $(wildcard constraints/*.sdc)

# In metal mode the edit step takes spares and nothing is placed, the hold
# repair takes spare buffers, and no fill step follows
ECO_SPARES ?= $(SPARE_TABLE_FILE)
ifeq ($(ECO_MODE),metal)
ECO_EDIT_SCRIPT = spares.tcl
ECO_EDIT_INPUTS = flow/eco/spares.tcl flow/eco/spare_cells.tcl $(ECO_SPARES)
ECO_LAST = $(ECO_DIR)/4_hold_shift.odb
else
ECO_EDIT_SCRIPT = edit.tcl
ECO_EDIT_INPUTS = flow/eco/edit.tcl
ECO_LAST = $(ECO_DIR)/5_fill.odb
endif
ECO_VERSION = $(OUTLINE) $(shell $(LAYPNR) -version)
ECO_TIMING_SESSIONS = func_SS func_FF shift_SS shift_FF

.PHONY: eco-layout eco-start eco-edit eco-grt eco-route eco-repair eco-fill eco-final eco-gds eco-timing \
  eco-start-timing eco-report eco-selftest eco-inputs

eco-layout: eco-report
eco-start: $(ECO_BUILD)/start/$(OUTLINE).def
eco-edit eco-grt: $(ECO_DIR)/1_edit.odb
eco-route: $(ECO_DIR)/2_route.odb
eco-repair: $(if $(filter metal,$(ECO_MODE)),$(ECO_DIR)/4_hold_shift.odb,$(ECO_DIR)/4_repair_shift.odb)
eco-fill: $(ECO_DIR)/5_fill.odb
eco-final: $(ECO_FINAL)/$(OUTLINE).def $(if $(filter metal,$(ECO_MODE)),$(ECO_FINAL)/spares_used.csv)
eco-gds: $(ECO_FINAL)/$(OUTLINE).gds
eco-timing: $(ECO_TIMING_SESSIONS:%=$(ECO_FINAL)/timing_%.tsv)
eco-start-timing: $(ECO_TIMING_SESSIONS:%=$(ECO_BUILD)/start/timing_%.tsv)
eco-report: $(ECO_FINAL)/$(OUTLINE)_eco.rpt

eco-inputs: $(ECO_EDITS)
	@test -n "$(ECO_EDITS)" || { echo "eco: ECO_EDITS names no edit list"; exit 1; }
	@test -f "$(ECO_EDITS)" || { echo "eco: no edit list $(ECO_EDITS)"; exit 1; }
	@test -f "$(ECO_START)" || { echo "eco: no start database $(ECO_START) (make final OUTLINE=$(OUTLINE) builds it)"; exit 1; }
	@test "$(abspath $(ECO_BUILD))" != "$(abspath build/$(OUTLINE))" || { echo "eco: $(ECO_BUILD) holds the release's own layout"; exit 1; }

# The start as DEF, kept aside before anything else: the open tools cannot
# read laypnr's database, and sign-off compares the ECO with it
$(ECO_BUILD)/start/inputs.sha256: FORCE | eco-inputs
	$(call stamp,$@,$(ECO_START) $(wildcard $(ECO_START_DIR)6_final.def),$(ECO_VERSION))

$(ECO_BUILD)/start/$(OUTLINE).def: $(ECO_BUILD)/start/inputs.sha256
	if [ -f $(ECO_START_DIR)6_final.def ]; then cp $(ECO_START_DIR)6_final.def $@; else \
	  ECO_START=$(abspath $(ECO_START)) ECO_START_DEF_OUT=$(abspath $@) $(LAYPNR) -exit -no_init -no_splash \
	    flow/eco/start.tcl > $(@D)/start.log 2>&1; fi

# Edits, legal places and the incremental global route, judged by the
# timing on the global routes before any detailed routing
$(ECO_DIR)/edit.sha256: FORCE | eco-inputs
	$(call stamp,$@,$(ECO_EDITS) $(ECO_START) $(ECO_EDIT_INPUTS) flow/eco/trees.tcl scripts/eco_edits.py $(ECO_COMMON),$(ECO_VERSION) $(ECO_MODE))

$(ECO_DIR)/edits.tsv: $(ECO_DIR)/edit.sha256
	python3 scripts/eco_edits.py $(ECO_EDITS) --outline $(OUTLINE) --out $@

$(ECO_DIR)/1_edit.odb: $(ECO_DIR)/edits.tsv $(ECO_BUILD)/start/$(OUTLINE).def
	$(call eco_step,$(ECO_EDIT_SCRIPT),$(ECO_DIR)/1_edit.log,ECO_START=$(abspath $(ECO_START)) \
	  ECO_EDITS_TSV=$(abspath $<) ECO_SPARES=$(abspath $(ECO_SPARES)))
	@grep -h '^eco edit:\|^eco spares:\|^global route:' $(ECO_DIR)/1_edit.log $(ECO_DIR)/1_edit.rpt

# Detailed routing, and the nets whose wires changed against the start
$(ECO_DIR)/route.sha256: FORCE
	$(call stamp,$@,flow/eco/route.tcl scripts/eco_compare.py $(ECO_COMMON),$(ECO_VERSION))

$(ECO_DIR)/2_route.odb: $(ECO_DIR)/1_edit.odb $(ECO_DIR)/route.sha256
	$(call eco_step,route.tcl,$(ECO_DIR)/2_route.log,ECO_ROUTE_FROM=1_edit ECO_ROUTE_TO=2_route)
	python3 scripts/eco_compare.py $(ECO_BUILD)/start/$(OUTLINE).def $(ECO_DIR)/2_route.def \
	  --out $(ECO_DIR)/2_route_compare.json --rerouted $(ECO_DIR)/2_route_rerouted.txt >> $(ECO_DIR)/2_route.log
	@grep -h '^eco route:\|^eco compare:' $(ECO_DIR)/2_route.log

# Repair on extracted wires, first in mission mode, then hold in scan shift
$(ECO_DIR)/repair.sha256: FORCE
	$(call stamp,$@,flow/eco/repair.tcl $(ECO_COMMON),$(ECO_VERSION) $(ECO_REPAIR_ARGS) \
	  $(ECO_RESIZE) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_REPAIR_ROUNDS))

$(ECO_DIR)/3_repair_func.odb: $(ECO_DIR)/2_route.odb $(ECO_DIR)/repair.sha256
	$(call eco_step,repair.tcl,$(ECO_DIR)/3_repair_func.log,ECO_REPAIR_MODE=func ECO_REPAIR_FROM=2_route \
	  ECO_REPAIR_TO=3_repair_func ECO_REPAIR_SDC=$(abspath constraints/pqi_func.sdc) \
	  ECO_REPAIR_CELLS=$(abspath $(ECO_DIR)/1_edit_cells.txt) \
	  ECO_REPAIR_NETS='$(abspath $(ECO_DIR)/1_edit_nets.txt $(ECO_DIR)/2_route_rerouted.txt)')
	@grep -h '^eco repair' $(ECO_DIR)/3_repair_func.log

$(ECO_DIR)/4_repair_shift.odb: $(ECO_DIR)/3_repair_func.odb
	$(call eco_step,repair.tcl,$(ECO_DIR)/4_repair_shift.log,ECO_REPAIR_MODE=shift ECO_REPAIR_FROM=3_repair_func \
	  ECO_REPAIR_TO=4_repair_shift ECO_REPAIR_SDC=$(abspath constraints/pqi_shift.sdc) \
	  ECO_REPAIR_CELLS=$(abspath $(ECO_DIR)/3_repair_func_cells.txt) \
	  ECO_REPAIR_NETS=$(abspath $(ECO_DIR)/3_repair_func_nets.txt))
	@grep -h '^eco repair' $(ECO_DIR)/4_repair_shift.log

# Hold repair with spare buffers in metal mode, first in mission mode, then
# in scan shift
$(ECO_DIR)/hold.sha256: FORCE
	$(call stamp,$@,flow/eco/spare_hold.tcl flow/eco/spare_cells.tcl $(ECO_SPARES) $(ECO_COMMON),$(ECO_VERSION) \
	  $(ECO_HOLD_MARGIN) $(ECO_REPAIR_ROUNDS))

# $(call eco_hold,MODE,FROM,TO)
eco_hold = $(call eco_step,spare_hold.tcl,$(ECO_DIR)/$(3).log,ECO_HOLD_MODE=$(1) ECO_HOLD_FROM=$(2) \
  ECO_HOLD_TO=$(3) ECO_HOLD_SDC=$(abspath constraints/pqi_$(1).sdc) ECO_SPARES=$(abspath $(ECO_SPARES)))

$(ECO_DIR)/3_hold_func.odb: $(ECO_DIR)/2_route.odb $(ECO_DIR)/hold.sha256
	$(call eco_hold,func,2_route,3_hold_func)
	@grep -h '^eco hold' $(ECO_DIR)/3_hold_func.log

$(ECO_DIR)/4_hold_shift.odb: $(ECO_DIR)/3_hold_func.odb
	$(call eco_hold,shift,3_hold_func,4_hold_shift)
	@grep -h '^eco hold' $(ECO_DIR)/4_hold_shift.log

# Fill in the gaps, then the stock final report (database, DEF, netlist,
# SPEF) and GDS merge in a flow variant of the ECO's own
$(ECO_DIR)/fill.sha256: FORCE
	$(call stamp,$@,flow/eco/fill.tcl $(ECO_COMMON),$(ECO_VERSION))

$(ECO_DIR)/5_fill.odb: $(ECO_DIR)/4_repair_shift.odb $(ECO_DIR)/fill.sha256
	$(call eco_step,fill.tcl,$(ECO_DIR)/5_fill.log,ECO_FILL_FROM=4_repair_shift ECO_FILL_TO=5_fill)
	@grep -h '^eco fill:' $(ECO_DIR)/5_fill.log

$(ECO_FINAL)/$(OUTLINE).def: $(ECO_LAST)
	mkdir -p $(@D) $(ECO_RESULTS)
	cp $(ECO_LAST) $(ECO_RESULTS)/6_1_fill.odb
	for name in 5_route 6_1_fill; do cp $(ECO_START_SDC) $(ECO_RESULTS)/$$name.sdc; done
	$(call eco_timed,$(ECO_FLOW) do-6_final.sdc do-6_report,$(@D)/flow.log)
	for kind in v spef; do cp $(ECO_RESULTS)/6_final.$$kind $(@D)/$(OUTLINE).$$kind; done
	cp $(ECO_RESULTS)/6_final.def $@

# The spares that the change and its hold repair took, for the floorplan
# check and the run record
$(ECO_FINAL)/spares_used.csv: $(ECO_LAST)
	mkdir -p $(@D)
	{ head -n 1 $(ECO_DIR)/1_edit_spares.csv; \
	  for stem in 1_edit 3_hold_func 4_hold_shift; do tail -n +2 $(ECO_DIR)/$${stem}_spares.csv; done; } > $@

$(ECO_FINAL)/$(OUTLINE).gds: $(ECO_FINAL)/$(OUTLINE).def
	$(call eco_timed,$(ECO_FLOW) do-gds,$(@D)/gds.log)
	cp $(ECO_RESULTS)/6_final.gds $@

# Timing of the ECO and of its start by the same extraction, one mode and
# one corner to a session
ECO_CORNER_SS = slow
ECO_CORNER_FF = fast

# $(call eco_timing,ODB,SPEF,SESSION,OUT)
define eco_timing
$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/eco/timing.tcl) RUN_LOG_NAME_STEM=eco_timing_$(3) \
  CORNERS=$(ECO_CORNER_$(word 2,$(subst _, ,$(3)))) ECO_TIMING_MODE=$(word 1,$(subst _, ,$(3))) \
  ECO_TIMING_CORNER=$(word 2,$(subst _, ,$(3))) ECO_TIMING_ODB=$(abspath $(1)) ECO_TIMING_SPEF=$(abspath $(2)) \
  ECO_TIMING_SDC=$(abspath constraints/pqi_$(word 1,$(subst _, ,$(3))).sdc) ECO_TIMING_OUT=$(abspath $(4)) \
  > $(4).log 2>&1
endef

$(ECO_FINAL)/timing_%.tsv: $(ECO_FINAL)/$(OUTLINE).def flow/eco/timing.tcl
	$(call eco_timing,$(ECO_RESULTS)/6_final.odb,$(ECO_FINAL)/$(OUTLINE).spef,$*,$(ECO_FINAL)/timing_$*)

$(ECO_BUILD)/start/timing_%.tsv: $(ECO_BUILD)/start/inputs.sha256 flow/eco/timing.tcl
	$(call eco_timing,$(ECO_START),$(ECO_START_SPEF),$*,$(ECO_BUILD)/start/timing_$*)

# The ECO's report, which fails where the router left violations or a slack
# is negative. Moved and resized start cells are left to sign-off's frozen
# check.
$(ECO_FINAL)/$(OUTLINE)_eco.rpt: $(ECO_FINAL)/$(OUTLINE).gds scripts/eco_report.py \
  $(if $(filter metal,$(ECO_MODE)),$(ECO_FINAL)/spares_used.csv) \
  $(ECO_TIMING_SESSIONS:%=$(ECO_FINAL)/timing_%.tsv) $(ECO_TIMING_SESSIONS:%=$(ECO_BUILD)/start/timing_%.tsv)
	python3 scripts/eco_compare.py $(ECO_BUILD)/start/$(OUTLINE).def $(ECO_FINAL)/$(OUTLINE).def --out $(ECO_FINAL)/compare.json
	@if python3 scripts/eco_report.py --outline $(OUTLINE) --mode $(ECO_MODE) --compare $(ECO_FINAL)/compare.json --eco $(ECO_DIR) \
	    --timing $(ECO_FINAL) --start-timing $(ECO_BUILD)/start --out $@.new; then \
	  mv $@.new $@; cat $@; else cat $@.new; exit 1; fi

# Self-test: each check of the stage must fail on a bad input, and on the
# fault planted in it. The edit lists in tests/eco are for pqi; the layout
# cases run the edit step on the pqi start database, and the report cases
# change a copy of a finished ECO's comparison and timing. The empty case
# gives the report an empty edit list and a comparison with one more
# rerouted net.
ECO_SELFTEST = build/eco-selftest

# $(call eco_expect,NAME,COMMAND,PATTERN)
define eco_expect
@if ( $(2) ) > $(ECO_SELFTEST)/$(1).log 2>&1; then \
  echo "eco selftest $(1): passed a bad input"; echo $(1) >> $(ECO_SELFTEST)/missed; \
elif grep -q -e '$(3)' $(ECO_SELFTEST)/$(1).log; then \
  echo "eco selftest $(1): fails as it should"; grep -m 1 -e '$(3)' $(ECO_SELFTEST)/$(1).log | sed 's/^/  /'; \
else \
  echo "eco selftest $(1): failed, but not on the planted fault"; tail -n 3 $(ECO_SELFTEST)/$(1).log; \
  echo $(1) >> $(ECO_SELFTEST)/missed; \
fi
endef

# $(call eco_bad_edit,NAME)
eco_bad_edit = python3 scripts/eco_edits.py tests/eco/$(1).json --outline pqi --out $(ECO_SELFTEST)/$(1)/eco/edits.tsv \
  && $(call eco_flow,$(ECO_SELFTEST)/$(1),run RUN_SCRIPT=$(abspath flow/eco/edit.tcl) RUN_LOG_NAME_STEM=eco_1_edit \
  ECO_START=$(abspath $(ECO_START)) ECO_EDITS_TSV=$(abspath $(ECO_SELFTEST)/$(1)/eco/edits.tsv))

# $(call eco_bad_spares,NAME): a metal-only list through the spares step
eco_bad_spares = python3 scripts/eco_edits.py tests/eco/$(1).json --outline pqi --out $(ECO_SELFTEST)/$(1)/eco/edits.tsv \
  && $(call eco_flow,$(ECO_SELFTEST)/$(1),run RUN_SCRIPT=$(abspath flow/eco/spares.tcl) RUN_LOG_NAME_STEM=eco_1_edit \
  ECO_START=$(abspath $(ECO_START)) ECO_EDITS_TSV=$(abspath $(ECO_SELFTEST)/$(1)/eco/edits.tsv) \
  ECO_SPARES=$(abspath $(ECO_SPARES)))

eco-selftest: $(ECO_FINAL)/$(OUTLINE)_eco.rpt
	@test "$(OUTLINE)" = pqi || { echo "eco selftest: the bad edit lists are for pqi"; exit 1; }
	@rm -rf $(ECO_SELFTEST)
	@mkdir -p $(addprefix $(ECO_SELFTEST)/,bad_reference wrong_chain/eco open_input/eco two_drivers/eco no_spare/eco spare_open/eco \
	  late/timing not_frozen)
	$(call eco_expect,bad_reference,python3 scripts/eco_edits.py tests/eco/bad_reference.json --outline pqi \
	  --out $(ECO_SELFTEST)/bad_reference/edits.tsv,is not net:NAME)
	$(call eco_expect,scan_not_new,python3 scripts/eco_edits.py tests/eco/scan_not_new.json --outline pqi \
	  --out $(ECO_SELFTEST)/scan_not_new.tsv,is not a new cell)
	$(call eco_expect,wrong_outline,python3 scripts/eco_edits.py tests/eco/scan_not_new.json --outline pqi_rev2 \
	  --out $(ECO_SELFTEST)/wrong_outline.tsv,is for outline .pqi.. not .pqi_rev2.)
	$(call eco_expect,wrong_chain,$(call eco_bad_edit,wrong_chain),is clocked by .axil_clk.. chain 0 by clk)
	$(call eco_expect,open_input,$(call eco_bad_edit,open_input),input u_csr.selftest_nand/B is left open)
	$(call eco_expect,two_drivers,$(call eco_bad_edit,two_drivers),is left with 2 drivers)
	$(call eco_expect,metal_remove,python3 scripts/eco_edits.py tests/eco/metal_remove.json --outline pqi \
	  --out $(ECO_SELFTEST)/metal_remove.tsv,a metal-only edit list removes cells)
	$(call eco_expect,no_spare,$(call eco_bad_spares,no_spare),no free spare of AND3x1_ASAP7_75t_L for u_csr.selftest_and3)
	$(call eco_expect,spare_open,$(call eco_bad_spares,spare_open),/B for u_csr.selftest_nand has no net in the edit list)
	@cp $(ECO_FINAL)/timing_*.tsv $(ECO_FINAL)/flow.log $(ECO_FINAL)/gds.log $(ECO_SELFTEST)/late/timing/
	@awk -F '\t' -v OFS='\t' 'NR == 2 { $$5 = -1.0 } { print }' $(ECO_FINAL)/timing_func_FF.tsv \
	  > $(ECO_SELFTEST)/late/timing/timing_func_FF.tsv
	$(call eco_expect,late,python3 scripts/eco_report.py --outline $(OUTLINE) --mode $(ECO_MODE) --compare $(ECO_FINAL)/compare.json \
	  --eco $(ECO_DIR) --timing $(ECO_SELFTEST)/late/timing --start-timing $(ECO_BUILD)/start \
	  --out $(ECO_SELFTEST)/late/report.txt; status=$$?; cat $(ECO_SELFTEST)/late/report.txt; exit $$status,func FF misses timing)
	@head -n 2 $(ECO_DIR)/edits.tsv > $(ECO_SELFTEST)/not_frozen/edits.tsv
	@python3 -c "import json, sys; c = json.load(open(sys.argv[1])); c['nets']['rerouted'].append('selftest_net'); \
	  json.dump(c, open(sys.argv[2], 'w'))" $(ECO_FINAL)/compare.json $(ECO_SELFTEST)/not_frozen/compare.json
	$(call eco_expect,not_frozen,python3 scripts/eco_report.py --outline $(OUTLINE) --mode $(ECO_MODE) \
	  --compare $(ECO_SELFTEST)/not_frozen/compare.json --eco $(ECO_DIR) --edits $(ECO_SELFTEST)/not_frozen/edits.tsv \
	  --timing $(ECO_FINAL) --start-timing $(ECO_BUILD)/start --out $(ECO_SELFTEST)/not_frozen/report.txt; \
	  status=$$?; cat $(ECO_SELFTEST)/not_frozen/report.txt; exit $$status,the edit list is empty. but the layout changed)
	@test ! -s $(ECO_SELFTEST)/missed

# Picture of the ECO layout, drawn by OpenROAD as the release's is
.PHONY: eco-picture

eco-picture: $(ECO_FINAL)/$(OUTLINE)_final.png

$(ECO_FINAL)/$(OUTLINE)_final.png: $(ECO_FINAL)/$(OUTLINE).def flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_HEIGHT=900 \
	  $(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/final_picture.tcl) RUN_LOG_NAME_STEM=eco_picture \
	  OPENROAD_EXE=$(OPENROAD) > $(ECO_FINAL)/picture.log 2>&1
