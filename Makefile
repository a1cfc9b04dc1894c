# redcurrant-pqi build entry points; the rules for each tool are in tools/*.mk

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all synth equiv early sim layout signoff ci clean FORCE

all: synth

# Filled by the includes
synth:
equiv:
sim:
layout:
signoff:

# The test command. Every step runs, even after an earlier one failed, and
# the last line counts them.
CI_STEPS := cases macro-libs function eco-function synth place equiv early floorplan fourstate
.PHONY: $(addprefix ci-,$(CI_STEPS))

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory ci-$$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The committed cases equal what the model writes now
ci-cases:
	python3 model/make_cases.py --check

ci-macro-libs: macro-libs macro-libs-selftest

# Sign-off's checks of the sources: bench, coverage and mutants
ci-function: macro-libs
	signoff run signoff/pqi.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function

# The ECO's patched copies: the patches apply, and the patched bench passes
# on the patched RTL
ci-eco-function: eco-sources macro-libs
	signoff run signoff/pqi_eco.toml --only lock,design,bench -j 4 --out build/signoff/ci-eco-function

ci-synth: synth

ci-place: place

# The placed netlist, with scan chains and repair, against the RTL
ci-equiv:
	$(MAKE) --no-print-directory equiv NETLIST=build/pqi/place/pqi.v EQUIV_BUDGET=900

ci-early: macro-libs
	signoff run signoff/pqi.toml --early build/pqi/place/pqi.def --out build/signoff/ci-early

ci-floorplan: check-floorplan check-floorplan-case

ci-fourstate: fourstate

# A stamp holds a hash of its stage's inputs and is rewritten only when that
# hash changes, so stages follow content rather than dates.
#   $(call stamp,STAMP,INPUT FILES,SETTINGS)
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(3)'; } | sha256sum | cut -d ' ' -f 1 > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

include $(sort $(wildcard tools/*.mk))

# SRAM Liberty for sign-off, with internal power and leakage removed. The
# run adds each macro's power from the specification (power.macro_mw), so
# the kit's own figures would count it twice. Timing stays the kit's.
FLOW_HOME ?= /opt/orfs/flow
MACRO_NAMES := fakeram7_2048x39 fakeram7_256x32 fakeram7_128x64
MACRO_LIB_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIB_DIR := build/macros
MACRO_LIBS := $(MACRO_NAMES:%=$(MACRO_LIB_DIR)/%.lib)
MACRO_LIB_INPUTS = $(MACRO_NAMES:%=$(MACRO_LIB_KIT)/%.lib) scripts/macro_liberty.py

.PHONY: macro-libs macro-libs-selftest

$(MACRO_LIB_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,$(MACRO_LIB_INPUTS),$(MACRO_NAMES))

$(MACRO_LIBS) &: $(MACRO_LIB_DIR)/inputs.sha256
	python3 scripts/macro_liberty.py --kit $(MACRO_LIB_KIT) --out $(MACRO_LIB_DIR) $(MACRO_NAMES)

macro-libs: $(MACRO_LIBS)

# The comparison must reject a copy with one clock-to-output delay 1 ps
# longer, a copy with a line that does not parse, and the kit's file with
# its power still in. The bad copies are made here from the built one.
MACRO_LIB_SELFTEST := build/macros-selftest

macro-libs-selftest: $(MACRO_LIBS)
	@rm -rf $(MACRO_LIB_SELFTEST)
	@mkdir -p $(addprefix $(MACRO_LIB_SELFTEST)/,delay syntax power)
	@sed '0,/"0.218, 0.218"/s//"0.219, 0.218"/' $(MACRO_LIB_DIR)/fakeram7_256x32.lib \
	  > $(MACRO_LIB_SELFTEST)/delay/fakeram7_256x32.lib
	@! cmp -s $(MACRO_LIB_DIR)/fakeram7_256x32.lib $(MACRO_LIB_SELFTEST)/delay/fakeram7_256x32.lib
	@sed '0,/capacitance : /s//capacitance = /' $(MACRO_LIB_DIR)/fakeram7_256x32.lib \
	  > $(MACRO_LIB_SELFTEST)/syntax/fakeram7_256x32.lib
	@! cmp -s $(MACRO_LIB_DIR)/fakeram7_256x32.lib $(MACRO_LIB_SELFTEST)/syntax/fakeram7_256x32.lib
	@cp $(MACRO_LIB_KIT)/fakeram7_256x32.lib $(MACRO_LIB_SELFTEST)/power/
	@missed=0; \
	for case in 'delay:/values: kit ' 'syntax:expected .:. or .(. after capacitance' 'power:still holds 6 internal_power'; do \
	  name=$${case%%:*}; log=$(MACRO_LIB_SELFTEST)/$$name.log; \
	  if python3 scripts/macro_liberty.py --check --kit $(MACRO_LIB_KIT) --out $(MACRO_LIB_SELFTEST)/$$name \
	      fakeram7_256x32 > $$log 2>&1; then \
	    echo "macro Liberty check passed the bad copy $$name"; missed=1; \
	  elif grep -q -e "$${case#*:}" $$log; then \
	    echo "macro Liberty check rejects $$name:"; grep -m 1 '^FAIL' $$log | sed 's/^/  /'; \
	  else \
	    echo "macro Liberty check failed on $$name, but not on the planted fault"; tail -n 3 $$log; missed=1; \
	  fi; \
	done; \
	exit $$missed

# Both outlines' timing models give the chip one clock insertion at SS and
# FF. Run after `make views` for each outline. The self-test makes one
# model's clk 20 ps later and expects the comparison to fail.
INSERTION_CELLS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
INSERTION_MODEL = --model $(2)=build/$(2)/views/$(2)_func_$(1).lib
INSERTION_SELFTEST := build/views-insertion-selftest

.PHONY: views-insertion views-insertion-selftest

views-insertion:
	@failed=0; \
	for corner in SS FF; do \
	  python3 scripts/views_insertion.py --corner $$corner --cells $(call INSERTION_CELLS,$${corner}) \
	    $(call INSERTION_MODEL,$${corner},pqi) $(call INSERTION_MODEL,$${corner},pqi_rev2) || failed=1; \
	done; \
	exit $$failed

views-insertion-selftest:
	@mkdir -p $(INSERTION_SELFTEST)
	@python3 scripts/views_bad_model.py build/pqi/views/pqi_func_SS.lib $(INSERTION_SELFTEST)/late_clk.lib --pin clk --add 20
	@if python3 scripts/views_insertion.py --corner SS --cells $(call INSERTION_CELLS,SS) $(call INSERTION_MODEL,SS,pqi) \
	    --model late_clk=$(INSERTION_SELFTEST)/late_clk.lib > $(INSERTION_SELFTEST)/late_clk.log 2>&1; then \
	  echo "clock insertion comparison passed a model with clk 20 ps late"; exit 1; \
	fi
	@grep -q '^FAIL clock insertion SS: clk min, clk max$$' $(INSERTION_SELFTEST)/late_clk.log \
	  || { echo "clock insertion comparison failed, but not on clk alone"; tail -n 3 $(INSERTION_SELFTEST)/late_clk.log; exit 1; }
	@echo "clock insertion comparison rejects a model with clk 20 ps late"

# Constraints and taps before routing, on a DEF or the synthesized netlist.
# EARLY_OUT gives the run its own folder while another one is going.
EARLY ?= build/pqi/synth/pqi.v
early: $(EARLY) macro-libs
	signoff run signoff/pqi.toml --early $(EARLY) $(if $(EARLY_OUT),--out $(EARLY_OUT))

clean:
	rm -rf build/pqi

# Release 1.2 adds MIN_AREA as an ECO on the release 1.1 layouts. The change
# is kept as patches to copies of the released sources, so rtl/, tb/,
# tests/cases/ and model/ stay as frozen. Patches apply in this order, and
# the patched model writes the patched cases.
ECO_NAME := min_area
ECO_CHANGE := build/eco/$(ECO_NAME)
ECO_SRC := $(ECO_CHANGE)/src
ECO_PATCHES := $(wildcard $(addprefix eco/$(ECO_NAME)/,rtl.patch model.patch tb.patch))
ECO_RELEASED = $(wildcard rtl/*.sv tb/*.sv tb/macros/*.sv tests/cases/*.hex model/*.py) design.json

.PHONY: eco-sources

$(ECO_SRC)/inputs.sha256: FORCE
	$(call stamp,$@,$(ECO_RELEASED) $(ECO_PATCHES) eco/$(ECO_NAME)/design.json,$(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_SRC)/model
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: $$patch"; patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	if [ -f eco/$(ECO_NAME)/model.patch ]; then python3 $(ECO_SRC)/model/make_cases.py; fi
	cp $< $@

eco-sources: $(ECO_SRC)/applied

# The ECO's edit list for one outline: the patched synthesis's changed cones
# and added registers, cut at the release layout's nets of equal function,
# proved equal to the patched synthesis before it is written
ECO_PATCH_INPUTS = build/$(OUTLINE)/final/$(OUTLINE).v $(ECO_CHANGE)/synth/pqi.v $(ECO_CHANGE)/synth/libraries.txt \
  eco/$(ECO_NAME)/chains.csv scripts/eco_patch.py

.PHONY: eco-patch eco-patch-check

# The release layout's netlist is written beside its final DEF. Without
# this rule an ECO target asked for alone in an empty build found no way
# to make it; make signoff built it first only through the order of its
# prerequisites.
build/$(OUTLINE)/final/$(OUTLINE).v: build/$(OUTLINE)/final/$(OUTLINE).def ;

$(ECO_BUILD)/patch/inputs.sha256: FORCE | build/$(OUTLINE)/final/$(OUTLINE).v $(ECO_CHANGE)/synth/pqi.v
	$(call stamp,$@,$(ECO_PATCH_INPUTS),$(OUTLINE))

$(ECO_BUILD)/patch/edits.json: $(ECO_BUILD)/patch/inputs.sha256
	python3 scripts/eco_patch.py --patched $(ECO_CHANGE)/synth/pqi.v --layout build/$(OUTLINE)/final/$(OUTLINE).v \
	  --liberty $(ECO_CHANGE)/synth/libraries.txt --chains eco/$(ECO_NAME)/chains.csv --outline $(OUTLINE) \
	  --out $@.new > $(@D)/patch.log 2>&1 || { tail -n 5 $(@D)/patch.log; exit 1; }
	mv $@.new $@
	@grep -v '^  ' $(@D)/patch.log

eco-patch: $(ECO_EDITS)

# The proof must fail on an edit list that leaves one changed register on
# its old cone
eco-patch-check: $(ECO_EDITS)
	@mkdir -p $(ECO_BUILD)/patch/selftest
	@python3 -c "import json, sys; e = json.load(open(sys.argv[1])); e['rewire'] = e['rewire'][1:]; \
	  json.dump(e, open(sys.argv[2], 'w'))" $(ECO_EDITS) $(ECO_BUILD)/patch/selftest/edits.json
	@if python3 scripts/eco_patch.py --check --patched $(ECO_CHANGE)/synth/pqi.v --layout build/$(OUTLINE)/final/$(OUTLINE).v \
	    --liberty $(ECO_CHANGE)/synth/libraries.txt --chains eco/$(ECO_NAME)/chains.csv --outline $(OUTLINE) \
	    --out $(ECO_BUILD)/patch/selftest/edits.json > $(ECO_BUILD)/patch/selftest/check.log 2>&1; then \
	  echo "eco patch proof passed an edit list with one rewire dropped"; exit 1; \
	fi
	@grep '^FAIL eco patch' $(ECO_BUILD)/patch/selftest/check.log \
	  || { echo "eco patch proof stopped without its verdict"; tail -n 3 $(ECO_BUILD)/patch/selftest/check.log; exit 1; }
	@python3 scripts/eco_patch.py --check --patched $(ECO_CHANGE)/synth/pqi.v --layout build/$(OUTLINE)/final/$(OUTLINE).v \
	  --liberty $(ECO_CHANGE)/synth/libraries.txt --chains eco/$(ECO_NAME)/chains.csv --outline $(OUTLINE) --out $(ECO_EDITS)

# The ECO level's [frozen] table lists the cells that the edit list removes.
# It is committed, so the check only compares it with the current edit list.
ECO_FROZEN = signoff/$(OUTLINE)_eco.frozen.toml
ECO_FROZEN_ARGS = --edits $(ECO_EDITS) --start $(ECO_BUILD)/start/$(OUTLINE).def --out $(ECO_FROZEN)

.PHONY: eco-frozen check-eco-frozen

eco-frozen: $(ECO_EDITS)
	python3 scripts/eco_frozen.py $(ECO_FROZEN_ARGS)

check-eco-frozen: $(ECO_EDITS)
	python3 scripts/eco_frozen.py $(ECO_FROZEN_ARGS) --check

# Floorplan and scan of the ECO layout, with the chain lengths that the ECO
# chain table gives. The bad case moves one added flop to the next chain of
# its domain in a copy of the table, which the check must see in both
# outlines.
ECO_CHAINS = eco/$(ECO_NAME)/chains.csv
ECO_BAD_CHAINS = $(ECO_BUILD)/floorplan/bad_chains.csv

.PHONY: eco-check-floorplan eco-check-floorplan-case eco-check-power-sources eco-signoff

# The ECO leaves the grid as it is, so its DEF gives the release's power
# sources: all but the fragment's first line, which names its DEF
eco-check-power-sources: $(ECO_BUILD)/final/$(OUTLINE).def
	@mkdir -p $(ECO_BUILD)/power
	python3 scripts/power_sources.py --def $< --out $(ECO_BUILD)/power/$(OUTLINE).power.toml
	@tail -n +2 $(ECO_BUILD)/power/$(OUTLINE).power.toml > $(ECO_BUILD)/power/eco.body
	@tail -n +2 signoff/$(OUTLINE).power.toml > $(ECO_BUILD)/power/release.body
	@cmp -s $(ECO_BUILD)/power/eco.body $(ECO_BUILD)/power/release.body \
	  || { echo "power sources: the ECO layout's straps differ from signoff/$(OUTLINE).power.toml"; exit 1; }
	@echo "power sources: the ECO layout gives the sources of signoff/$(OUTLINE).power.toml"

eco-check-floorplan: $(ECO_BUILD)/final/$(OUTLINE).def
	python3 scripts/check_floorplan.py --def $< --config flow/config.mk --outline $(OUTLINE) --pins flow/pins.csv \
	  --eco-chains $(ECO_CHAINS)

eco-check-floorplan-case: $(ECO_BUILD)/final/$(OUTLINE).def
	@mkdir -p $(dir $(ECO_BAD_CHAINS))
	@python3 -c "import csv, sys; lines = open(sys.argv[1]).read().splitlines(); \
	  rows = [line.split(',') for line in lines[2:]]; domain = rows[0][1]; \
	  chains = sorted({int(row[2]) for row in rows if row[1] == domain}); \
	  rows[0][2] = str(chains[(chains.index(int(rows[0][2])) + 1) % len(chains)]); \
	  open(sys.argv[2], 'w').write('\n'.join(lines[:2] + [','.join(row) for row in rows]) + '\n')" \
	  $(ECO_CHAINS) $(ECO_BAD_CHAINS)
	@if python3 scripts/check_floorplan.py --def $< --config flow/config.mk --outline $(OUTLINE) --pins flow/pins.csv \
	    --eco-chains $(ECO_BAD_CHAINS) > $(ECO_BUILD)/floorplan/bad_chains.log 2>&1; then \
	  echo "floorplan check passed an ECO chain table with one flop on the wrong chain"; exit 1; \
	fi
	@tail -1 $(ECO_BUILD)/floorplan/bad_chains.log | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' \
	  || { echo "floorplan check stopped on the bad chain table, see $(ECO_BUILD)/floorplan/bad_chains.log"; exit 1; }
	@grep -q '^FAIL scan/eco chain table:' $(ECO_BUILD)/floorplan/bad_chains.log \
	  || { echo "floorplan check lets the bad chain table through"; exit 1; }
	@echo "floorplan check rejects a chain table with one flop moved:"; grep '^FAIL' $(ECO_BUILD)/floorplan/bad_chains.log | cut -c1-160

# The ECO level's whole sign-off run, recorded, beside every own check on
# the ECO layout, which then times it on the run's parasitics. Every step
# runs even after one has failed. make signoff runs it ahead of the release
# level's own steps.
ECO_SIGNOFF_OUT = build/signoff/$(OUTLINE)_eco-full
ECO_CHECK_ARGS = CHECK_DEF=$(ECO_BUILD)/final/$(OUTLINE).def CHECK_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics \
  CHECK_DIR=build/checks/$(OUTLINE)_eco

eco-signoff: $(ECO_BUILD)/final/$(OUTLINE).gds macro-libs eco-sources
	@failed=""; \
	$(MAKE) --no-print-directory eco-patch-check || failed="$$failed patch"; \
	$(MAKE) --no-print-directory check-eco-frozen || failed="$$failed frozen-table"; \
	$(MAKE) --no-print-directory eco-check-floorplan eco-check-floorplan-case || failed="$$failed floorplan"; \
	$(MAKE) --no-print-directory eco-check-power-sources || failed="$$failed power-sources"; \
	signoff run signoff/$(OUTLINE)_eco.toml -j $(SIGNOFF_JOBS) --record --out $(ECO_SIGNOFF_OUT) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory checks $(ECO_CHECK_ARGS) || failed="$$failed checks"; \
	$(MAKE) --no-print-directory checks-selftest $(ECO_CHECK_ARGS) || failed="$$failed checks-selftest"; \
	$(MAKE) --no-print-directory input-hold $(ECO_CHECK_ARGS) || failed="$$failed input-hold"; \
	$(MAKE) --no-print-directory eco-fourstate || failed="$$failed fourstate"; \
	if [ -n "$$failed" ]; then echo "eco-signoff $(OUTLINE): failed:$$failed"; exit 1; fi; \
	echo "eco-signoff $(OUTLINE): every step passed"

signoff: eco-signoff

# Views of the ECO layout, written and read back by the views targets with
# the ECO's folder as the layout build. Its final DEF and GDS come from the
# ECO stage, so the views make takes them as they are, and the folder is
# cleared whenever they change. The LEF's pins must equal release 1.1's.
ECO_VIEWS = $(ECO_BUILD)/views
RELEASE_LEF = build/$(OUTLINE)/views/$(OUTLINE).lef

.PHONY: eco-views eco-views-insertion eco-views-selftest

$(ECO_VIEWS)/written: $(ECO_BUILD)/final/$(OUTLINE).def $(ECO_BUILD)/final/$(OUTLINE).gds
	rm -rf $(ECO_VIEWS)
	$(MAKE) --no-print-directory views LAYOUT_BUILD=$(ECO_BUILD) \
	  -o $(ECO_BUILD)/final/$(OUTLINE).def -o $(ECO_BUILD)/final/$(OUTLINE).gds
	touch $@

# The release's LEF is only read here, so that this target never remakes
# the release layout (make views builds it)
eco-views: $(ECO_VIEWS)/written
	@test -f $(RELEASE_LEF) || { echo "eco-views: no release LEF $(RELEASE_LEF); make views OUTLINE=$(OUTLINE) writes it"; exit 1; }
	python3 scripts/views_lef_pins.py --lef $(ECO_VIEWS)/$(OUTLINE).lef --reference $(RELEASE_LEF)

# The pin comparison must fail on a copy of the release LEF with one pin
# shape moved by one grid step
eco-views-selftest:
	@test -f $(RELEASE_LEF) || { echo "eco-views-selftest: no release LEF $(RELEASE_LEF)"; exit 1; }
	@mkdir -p $(ECO_VIEWS)/selftest
	@python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  start = text.index('PIN ref_data[0]'); found = re.compile(r'RECT\s+(\S+)').search(text, start); \
	  moved = f'{float(found.group(1)) + 0.001:.3f}'; \
	  open(sys.argv[2], 'w').write(text[:found.start(1)] + moved + text[found.end(1):])" \
	  $(RELEASE_LEF) $(ECO_VIEWS)/selftest/moved_pin.lef
	@! cmp -s $(RELEASE_LEF) $(ECO_VIEWS)/selftest/moved_pin.lef
	@if python3 scripts/views_lef_pins.py --lef $(ECO_VIEWS)/selftest/moved_pin.lef --reference $(RELEASE_LEF) \
	    > $(ECO_VIEWS)/selftest/moved_pin.log; then echo "LEF pin comparison passed a moved pin"; exit 1; fi
	@grep '^FAIL LEF pins: .*ref_data\[0\] differs' $(ECO_VIEWS)/selftest/moved_pin.log \
	  || { echo "LEF pin comparison failed, but not on the moved pin"; cat $(ECO_VIEWS)/selftest/moved_pin.log; exit 1; }

# Both ECO layouts' timing models give the chip one clock insertion
eco-views-insertion:
	@failed=0; \
	for corner in SS FF; do \
	  python3 scripts/views_insertion.py --corner $$corner --cells $(call INSERTION_CELLS,$${corner}) \
	    --model pqi=build/pqi_eco/views/pqi_func_$${corner}.lib \
	    --model pqi_rev2=build/pqi_rev2_eco/views/pqi_rev2_func_$${corner}.lib || failed=1; \
	done; \
	exit $$failed
