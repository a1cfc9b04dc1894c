# Views of the final layout for chip integration (GDS, LEF abstract, Liberty
# models, netlists, SPEF and SDC), written by laypnr and read back as the chip
# would read them

# An ECO's layout gives its build folder (VIEWS_BUILD=build/pqi_NAME)
VIEWS_BUILD ?= $(LAYOUT_BUILD)
VIEWS_DIR = $(VIEWS_BUILD)/views
VIEWS_CHECK = $(VIEWS_DIR)/check
VIEWS_DEF = $(VIEWS_BUILD)/final/$(OUTLINE).def
VIEWS_CELL = $(DESIGN_TOP)
VIEWS_MODES = func shift
VIEWS_CORNERS = SS TT FF
VIEWS_THREADS ?= 4
VIEWS_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

VIEWS_SCRIPTS = flow/views/libraries.tcl flow/views/load.tcl tools/views.mk
VIEWS_SESSIONS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS_LIBS = $(foreach session,$(VIEWS_SESSIONS),$(VIEWS_DIR)/$(OUTLINE)_$(session).lib)
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(OUTLINE)_$(corner).spef)
VIEWS_SDCS = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(OUTLINE)_$(mode).sdc)
VIEWS_FILES = $(VIEWS_DIR)/$(OUTLINE).gds $(VIEWS_DIR)/$(OUTLINE).lef $(VIEWS_DIR)/$(OUTLINE).v \
  $(VIEWS_DIR)/$(OUTLINE)_physical.v $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_LIBS)

# The final database lives in the flow's work folder, which a new floorplan
# clears, so the views are written from the final DEF. The database is a
# prerequisite only while it exists.
VIEWS_LAYOUT = $(VIEWS_DEF) $(if $(filter $(LAYOUT_BUILD),$(VIEWS_BUILD)),$(wildcard $(LAYOUT_RESULTS)/6_final.odb))

# Pins and size of release 1.1's LEF abstract, which every later layout keeps
VIEWS_LEF_PINS = flow/views/lef_pins_$(OUTLINE).txt

# $(call views_laypnr,SCRIPT,LOG,SETTINGS)
define views_laypnr
@mkdir -p $(VIEWS_CHECK)
@echo "views: $(notdir $(1)), log $(2)"
@if env FLOW_HOME=$(FLOW_HOME) VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_DEF=$(abspath $(VIEWS_DEF)) VIEWS_CELL=$(VIEWS_CELL) $(3) \
    $(LAYPNR) -no_init -no_splash -exit $(1) > $(2) 2>&1; then :; \
  else tail -n 5 $(2); echo "views: $(notdir $(1)) failed, see $(2)"; exit 1; fi
endef

.PHONY: views views-check views-selftest

views: $(VIEWS_FILES)
	$(views_checks)

# GDS of the final stage
$(VIEWS_DIR)/$(OUTLINE).gds: $(VIEWS_BUILD)/final/$(OUTLINE).gds
	@mkdir -p $(@D)
	cp $< $@

# One extraction, since the platform's rules hold a single model. Each
# corner gets a copy under its own name.
$(VIEWS_DIR)/$(OUTLINE)_SS.spef: $(VIEWS_LAYOUT) $(VIEWS_SCRIPTS) flow/views/extract.tcl $(VIEWS_RULES)
	$(call views_laypnr,flow/views/extract.tcl,$(VIEWS_CHECK)/extract.log,VIEWS_CORNER=SS VIEWS_RULES=$(VIEWS_RULES) VIEWS_SPEF=$(abspath $@))

$(VIEWS_DIR)/$(OUTLINE)_TT.spef $(VIEWS_DIR)/$(OUTLINE)_FF.spef: $(VIEWS_DIR)/$(OUTLINE)_SS.spef
	cp $< $@

$(VIEWS_DIR)/$(OUTLINE).lef $(VIEWS_DIR)/$(OUTLINE).v $(VIEWS_DIR)/$(OUTLINE)_physical.v &: \
  $(VIEWS_LAYOUT) $(VIEWS_SCRIPTS) flow/views/abstract.tcl
	$(call views_laypnr,flow/views/abstract.tcl,$(VIEWS_CHECK)/abstract.log,VIEWS_CORNER=SS \
	  VIEWS_LEF=$(abspath $(VIEWS_DIR)/$(OUTLINE).lef) VIEWS_NETLIST=$(abspath $(VIEWS_DIR)/$(OUTLINE).v) \
	  VIEWS_PHYSICAL=$(abspath $(VIEWS_DIR)/$(OUTLINE)_physical.v))

# Each mode's constraints, with the port budgets' reference registers
# chosen at SS
$(VIEWS_DIR)/$(OUTLINE)_%.sdc: $(VIEWS_DIR)/$(OUTLINE)_SS.spef $(wildcard constraints/*.sdc) $(VIEWS_SCRIPTS) flow/views/sdc.tcl
	$(call views_laypnr,flow/views/sdc.tcl,$(VIEWS_CHECK)/sdc_$*.log,VIEWS_CORNER=SS \
	  VIEWS_SPEF=$(abspath $<) VIEWS_SDC=$(abspath constraints/pqi_$*.sdc) VIEWS_OUT=$(abspath $@))

# One session for each mode and corner: with several corners loaded, the
# fast model took the slow clock-to-output
$(VIEWS_LIBS): $(VIEWS_DIR)/$(OUTLINE)_%.lib: $(VIEWS_SPEFS) $(wildcard constraints/*.sdc) $(VIEWS_SCRIPTS) flow/views/model.tcl
	$(call views_laypnr,flow/views/model.tcl,$(VIEWS_CHECK)/liberty_$*.log,VIEWS_CORNER=$(lastword $(subst _, ,$*)) \
	  VIEWS_SPEF=$(abspath $(VIEWS_DIR)/$(OUTLINE)_$(lastword $(subst _, ,$*)).spef) \
	  VIEWS_SDC=$(abspath constraints/pqi_$(firstword $(subst _, ,$*)).sdc) \
	  VIEWS_LIBRARY=$(OUTLINE)_$* VIEWS_OUT=$(abspath $@))

# Read-back, as the chip would read the views
#   $(call views_port_slack,MODE,CORNER)
define views_port_slack
$(call views_laypnr,scripts/views_port_slack.tcl,$(VIEWS_CHECK)/block_$(1)_$(2).log,VIEWS_CORNER=$(2) VIEWS_MODEL= \
  VIEWS_NETLIST=$(abspath $(VIEWS_DIR)/$(OUTLINE).v) VIEWS_TOP=$(VIEWS_CELL) VIEWS_SPEF=$(abspath $(VIEWS_DIR)/$(OUTLINE)_$(2).spef) \
  VIEWS_SDC=$(abspath $(VIEWS_CHECK)/ports_$(1).sdc) VIEWS_REPORT=$(abspath $(VIEWS_CHECK)/block_$(1)_$(2).tsv) \
  VIEWS_CLOCKS=$(abspath $(VIEWS_CHECK)/clocks_$(1)_$(2).tsv))
$(call views_laypnr,scripts/views_port_slack.tcl,$(VIEWS_CHECK)/model_$(1)_$(2).log,VIEWS_CORNER=$(2) \
  VIEWS_MODEL=$(abspath $(VIEWS_DIR)/$(OUTLINE)_$(1)_$(2).lib) VIEWS_LEF=$(abspath $(VIEWS_DIR)/$(OUTLINE).lef) \
  VIEWS_NETLIST=$(abspath $(VIEWS_CHECK)/top.v) VIEWS_TOP=$(VIEWS_CELL)_top \
  VIEWS_SDC=$(abspath $(VIEWS_CHECK)/ports_$(1)_model.sdc) VIEWS_REPORT=$(abspath $(VIEWS_CHECK)/model_$(1)_$(2).tsv))
@python3 scripts/views_compare.py --block $(VIEWS_CHECK)/block_$(1)_$(2).tsv --model $(VIEWS_CHECK)/model_$(1)_$(2).tsv \
  --sdc $(VIEWS_DIR)/$(OUTLINE)_$(1).sdc --label "model against block, $(1) $(2)"

endef

# The block from its netlist, SPEF and written SDC, then the SDCs with every
# port delay at 0 for the comparison
#   $(call views_block,MODE)
define views_block
$(call views_laypnr,scripts/views_port_slack.tcl,$(VIEWS_CHECK)/block_$(1).log,VIEWS_CORNER=SS VIEWS_MODEL= \
  VIEWS_NETLIST=$(abspath $(VIEWS_DIR)/$(OUTLINE).v) VIEWS_TOP=$(VIEWS_CELL) VIEWS_SPEF=$(abspath $(VIEWS_DIR)/$(OUTLINE)_SS.spef) \
  VIEWS_SDC=$(abspath $(VIEWS_DIR)/$(OUTLINE)_$(1).sdc) VIEWS_REPORT=$(abspath $(VIEWS_CHECK)/block_$(1).tsv) \
  VIEWS_CLOCKS=$(abspath $(VIEWS_CHECK)/clocks_$(1).tsv))
@echo "block $(1) SS from the netlist, SPEF and SDC views: $$(grep -h '^worst slack' $(VIEWS_CHECK)/block_$(1).log | tr '\n' ' ')"
@python3 scripts/views_port_sdc.py $(VIEWS_DIR)/$(OUTLINE)_$(1).sdc $(VIEWS_CHECK)/ports_$(1).sdc
@python3 scripts/views_port_sdc.py --model $(VIEWS_DIR)/$(OUTLINE)_$(1).sdc $(VIEWS_CHECK)/ports_$(1)_model.sdc

endef

# The block's own reports at SS, and the Liberty of the buffers that
# drive the inputs
#   $(call views_port_inputs,MODE)
views_port_inputs = --block $(VIEWS_CHECK)/block_$(1)_SS.tsv --top $(VIEWS_CHECK)/model_$(1)_SS.tsv \
  --clocks $(VIEWS_CHECK)/clocks_$(1)_SS.tsv --signoff $(VIEWS_CHECK)/block_$(1).tsv \
  --cells $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_SS_nldm_*.lib*)

# Every port against its budget at SS
#   $(call views_port_timing,MODE)
define views_port_timing
@python3 scripts/views_port_timing.py --liberty $(VIEWS_DIR)/$(OUTLINE)_$(1)_SS.lib --sdc $(VIEWS_DIR)/$(OUTLINE)_$(1).sdc \
  $(call views_port_inputs,$(1)) --table $(VIEWS_DIR)/$(OUTLINE)_ports_$(1)_SS.tsv --label "port timing, $(1) SS"

endef

define views_checks
@python3 scripts/views_check_gds.py --gds $(VIEWS_DIR)/$(OUTLINE).gds --def $(VIEWS_DEF) --cell $(VIEWS_CELL)
$(call views_laypnr,scripts/views_netlist.tcl,$(VIEWS_CHECK)/netlist.log,VIEWS_CORNER=SS \
  VIEWS_PHYSICAL=$(abspath $(VIEWS_DIR)/$(OUTLINE)_physical.v) VIEWS_NETLIST=$(abspath $(VIEWS_DIR)/$(OUTLINE).v))
@grep -h '^views netlist:' $(VIEWS_CHECK)/netlist.log
@if grep -n -E '^ *source|/opt/' $(VIEWS_SDCS); then echo "FAIL SDC views: they read files from outside"; exit 1; fi
@echo "PASS SDC views: $(notdir $(VIEWS_SDCS)) stand alone"
@python3 scripts/views_check_lef.py --lef $(VIEWS_DIR)/$(OUTLINE).lef --def $(VIEWS_DEF) --cell $(VIEWS_CELL)
@python3 scripts/views_lef_pins.py --lef $(VIEWS_DIR)/$(OUTLINE).lef --reference $(VIEWS_LEF_PINS) --cell $(VIEWS_CELL)
@python3 scripts/views_top.py --lef $(VIEWS_DIR)/$(OUTLINE).lef --cell $(VIEWS_CELL) --top $(VIEWS_CELL)_top \
  --out $(VIEWS_CHECK)/top.v
$(call views_laypnr,flow/views/top.tcl,$(VIEWS_CHECK)/top.log,VIEWS_LEF=$(abspath $(VIEWS_DIR)/$(OUTLINE).lef) \
  VIEWS_NETLIST=$(abspath $(VIEWS_CHECK)/top.v) VIEWS_TOP=$(VIEWS_CELL)_top VIEWS_DRC=$(abspath $(VIEWS_CHECK)/top_drc.rpt))
@grep -h '^views top:' $(VIEWS_CHECK)/top.log | sort -u
$(foreach mode,$(VIEWS_MODES),$(call views_block,$(mode)))
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_port_slack,$(mode),$(corner))))
$(foreach mode,$(VIEWS_MODES),$(call views_port_timing,$(mode)))
endef

# The checks alone, on views that are already written
views-check:
	$(views_checks)

# Self-test on the written views: each check gets a bad input and must fail
# on it
VIEWS_SELFTEST = $(VIEWS_DIR)/selftest

# $(call views_expect_failure,NAME,COMMAND,PATTERN)
define views_expect_failure
@if $(2) > $(VIEWS_SELFTEST)/$(1).log 2>&1; then \
  echo "views selftest $(1): passed a bad input"; echo $(1) >> $(VIEWS_SELFTEST)/missed; \
elif grep -q -e '$(3)' $(VIEWS_SELFTEST)/$(1).log; then \
  echo "views selftest $(1): fails as it should"; grep -m 2 -e '$(3)' $(VIEWS_SELFTEST)/$(1).log | sed 's/^/  /'; \
else \
  echo "views selftest $(1): failed, but not on the planted fault"; tail -n 5 $(VIEWS_SELFTEST)/$(1).log; \
  echo $(1) >> $(VIEWS_SELFTEST)/missed; \
fi
endef

views-selftest:
	@rm -rf $(VIEWS_SELFTEST)
	@mkdir -p $(VIEWS_SELFTEST)

	@# ref_ready's clock-to-output 300 ps slower in the SS model
	@python3 scripts/views_bad_model.py $(VIEWS_DIR)/$(OUTLINE)_func_SS.lib $(VIEWS_SELFTEST)/slow_output.lib \
	  --pin ref_ready --add 300
	$(call views_expect_failure,slow_output,python3 scripts/views_port_timing.py --liberty $(VIEWS_SELFTEST)/slow_output.lib \
	  --sdc $(VIEWS_DIR)/$(OUTLINE)_func.sdc $(call views_port_inputs,func) --table $(VIEWS_SELFTEST)/slow_output.tsv --label "slow ref_ready",^  ref_ready does not fit)

	@# A model cut short cannot be read
	@head -c 400000 $(VIEWS_DIR)/$(OUTLINE)_func_SS.lib > $(VIEWS_SELFTEST)/truncated.lib
	$(call views_expect_failure,truncated_model,python3 scripts/views_port_timing.py --liberty $(VIEWS_SELFTEST)/truncated.lib \
	  --sdc $(VIEWS_DIR)/$(OUTLINE)_func.sdc $(call views_port_inputs,func) --table $(VIEWS_SELFTEST)/truncated.tsv --label "truncated model",^FAIL truncated model: .*ends)

	@# The slow model's arcs against the block at FF, as a fast model that
	@# took the slow clock-to-output would read
	$(call views_expect_failure,slow_model_at_FF,python3 scripts/views_compare.py --block $(VIEWS_CHECK)/block_func_FF.tsv \
	  --model $(VIEWS_CHECK)/model_func_SS.tsv --sdc $(VIEWS_DIR)/$(OUTLINE)_func.sdc --label "SS model at FF",^FAIL SS model at FF)

	@# An obstruction on M8, which belongs to the chip
	@sed 's/^    LAYER M7 ;$$/    LAYER M8 ;\n     RECT  0 0 10 10 ;\n&/' $(VIEWS_DIR)/$(OUTLINE).lef > $(VIEWS_SELFTEST)/m8.lef
	@! cmp -s $(VIEWS_DIR)/$(OUTLINE).lef $(VIEWS_SELFTEST)/m8.lef
	$(call views_expect_failure,obstruction_on_M8,python3 scripts/views_check_lef.py --lef $(VIEWS_SELFTEST)/m8.lef \
	  --def $(VIEWS_DEF) --cell $(VIEWS_CELL),obstruction on M8)

	@# One pin shape of the LEF moved by a grid step
	@python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  start = text.index('PIN ref_data[0]'); found = re.compile(r'RECT\s+(\S+)').search(text, start); \
	  moved = f'{float(found.group(1)) + 0.001:.3f}'; \
	  open(sys.argv[2], 'w').write(text[:found.start(1)] + moved + text[found.end(1):])" \
	  $(VIEWS_DIR)/$(OUTLINE).lef $(VIEWS_SELFTEST)/moved_pin.lef
	@! cmp -s $(VIEWS_DIR)/$(OUTLINE).lef $(VIEWS_SELFTEST)/moved_pin.lef
	$(call views_expect_failure,moved_pin,python3 scripts/views_lef_pins.py --lef $(VIEWS_SELFTEST)/moved_pin.lef \
	  --reference $(VIEWS_LEF_PINS) --cell $(VIEWS_CELL),^FAIL LEF pins: .*ref_data\[0\] differs)

	@if [ -f $(VIEWS_SELFTEST)/missed ]; then echo "views-selftest: $$(wc -l < $(VIEWS_SELFTEST)/missed) bad inputs passed or failed for another reason"; exit 1; fi
	@echo "views-selftest: every bad input was caught"
