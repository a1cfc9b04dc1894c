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

# The test command. The steps common to every level run first, then the
# nine-tap base outline and the derivative side by side, each with four
# threads and its own log, then the early check of the second outline.
# Every step runs, even after an earlier one failed, and the last line
# counts them.
CI_STEPS := cases macro-libs revision fourstate levels early-pqi_rev2
CI_LEVELS := pqi pqi7
CI_LEVEL_STEPS := function synth place equiv early floorplan
CI_THREADS := 4
CI_LOGS := build/ci
.PHONY: $(addprefix ci-,$(CI_STEPS)) ci-level $(addprefix ci-level-,$(CI_LEVEL_STEPS))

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

# The committed cases equal what the model writes now, at both lengths
ci-cases:
	python3 model/make_cases.py --check

ci-macro-libs: macro-libs macro-libs-selftest

ci-revision: revision-test

ci-fourstate: fourstate

# Both levels at once; each one's log is printed when both have ended
ci-levels: macro-libs
	@mkdir -p $(CI_LOGS)
	@for level in $(CI_LEVELS); do \
	  { $(MAKE) --no-print-directory ci-level OUTLINE=$$level > $(CI_LOGS)/$$level.log 2>&1; \
	    echo $$? > $(CI_LOGS)/$$level.status; } & \
	done; wait
	@failed=0; for level in $(CI_LEVELS); do \
	  echo "ci: level $$level, log $(CI_LOGS)/$$level.log"; grep -E '^ci $$level: ' $(CI_LOGS)/$$level.log; \
	  [ "$$(cat $(CI_LOGS)/$$level.status)" = 0 ] || failed=1; \
	done; exit $$failed

ci-level:
	@start=$$(date +%s); passed=0; failed=0; \
	for step in $(CI_LEVEL_STEPS); do \
	  if $(MAKE) --no-print-directory ci-level-$$step NUM_CORES=$(CI_THREADS); then \
	    passed=$$((passed + 1)); echo "ci $(OUTLINE): $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci $(OUTLINE): $$step FAILED"; \
	  fi; \
	done; \
	echo "ci $(OUTLINE): $$passed passed, $$failed failed in $$(($$(date +%s) - start)) s"; \
	test $$failed -eq 0

# Sign-off's checks of the sources: bench, coverage and mutants
ci-level-function:
	signoff run signoff/$(OUTLINE).toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) \
	  --out build/signoff/ci-function-$(OUTLINE)

ci-level-synth: synth

ci-level-place: place

# The placed netlist, with scan chains and repair, against the RTL
ci-level-equiv:
	$(MAKE) --no-print-directory equiv NETLIST=build/$(OUTLINE)/place/$(DESIGN_TOP).v EQUIV_BUDGET=900

ci-level-early:
	signoff run signoff/$(OUTLINE).toml --early build/$(OUTLINE)/place/$(DESIGN_TOP).def --out build/signoff/ci-early-$(OUTLINE)

ci-level-floorplan: check-floorplan check-floorplan-case

# The second outline shares the base outline's netlist, which CI does not
# place again
ci-early-pqi_rev2: macro-libs
	signoff run signoff/pqi_rev2.toml --early build/pqi/synth/pqi.v --out build/signoff/ci-early-pqi_rev2

# A stamp holds a hash of its stage's inputs and is rewritten only when that
# hash changes, so stages follow content rather than dates.
#   $(call stamp,STAMP,INPUT FILES,SETTINGS)
define stamp
@mkdir -p $(dir $(1))
@new=$(1).new.$$$$; { sha256sum $(2); echo '$(3)'; } | sha256sum | cut -d ' ' -f 1 > $$new; \
  if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); fi
endef

# A functional change is kept as patches to copies of the design's sources
# in eco/NAME/, and named on the command line, as in make eco-sim
# ECO_NAME=NAME. Its change.mk may set ECO_MODE: all for new cells in every
# layer, metal for a change on the spare cells alone.
ECO_NAME ?=
ECO_CHANGE = build/eco/$(ECO_NAME)
ECO_SRC = $(ECO_CHANGE)/src
ifneq ($(ECO_NAME),)
-include eco/$(ECO_NAME)/change.mk
endif
ECO_MODE ?= all

.PHONY: eco-name

eco-name:
	@test -n "$(ECO_NAME)" || { echo "eco: ECO_NAME names no change, such as ECO_NAME=NAME for eco/NAME/"; exit 1; }
	@test -d eco/$(ECO_NAME) || { echo "eco: no change folder eco/$(ECO_NAME)"; exit 1; }
	@case "$(ECO_MODE)" in all|metal) ;; *) echo "eco: ECO_MODE is $(ECO_MODE), not all or metal"; exit 1;; esac

# make signoff builds and signs off every level, one after the other, then
# compares the nine-tap timing models for clock insertion. OUTLINE=NAME on
# the command line signs off that level alone.
SIGNOFF_LEVELS := pqi pqi_rev2 pqi7
.PHONY: signoff-level

ifneq ($(filter command line environment,$(origin OUTLINE)),)
signoff: signoff-level
else
signoff:
	@failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) --no-print-directory signoff-level OUTLINE=$$level || failed="$$failed $$level"; \
	done; \
	$(MAKE) --no-print-directory views-insertion views-insertion-selftest || failed="$$failed views-insertion"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level passed"
endif

# Levels. Both nine-tap outlines are laid out from one netlist of pqi; the
# derivative pqi7 is built from the same RTL at seven taps.
OUTLINE ?= pqi
DESIGN_TOP = $(if $(filter pqi7,$(OUTLINE)),pqi7,pqi)
RTL_DEFINES = $(if $(filter pqi7,$(OUTLINE)),PQI_KERNEL_TAPS=7 PQI7)
# The derivative has its own outline, pin table and spare table; the second
# nine-tap outline takes the base outline's
BASE_OUTLINE = $(if $(filter pqi7,$(OUTLINE)),pqi7,pqi)
PIN_TABLE_FILE = flow/$(if $(filter pqi7,$(OUTLINE)),pins_pqi7.csv,pins.csv)
SPARE_TABLE_FILE = flow/$(if $(filter pqi7,$(OUTLINE)),spares_pqi7.csv,spares.csv)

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
# An ECO's models with INSERTION_SUFFIX=_NAME
INSERTION_SUFFIX ?=
INSERTION_MODEL = --model $(2)=build/$(2)$(INSERTION_SUFFIX)/views/$(2)_func_$(1).lib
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

# The layout's netlist is written beside its final DEF, by the same stage
build/$(OUTLINE)/final/$(OUTLINE).v: build/$(OUTLINE)/final/$(OUTLINE).def ;

# The change's copies: rtl/, tb/, model/ and tests/cases/ under
# build/eco/NAME/src with the patches applied in this order, and the cases
# that the patched model writes there
ECO_PATCHES = $(wildcard $(addprefix eco/$(ECO_NAME)/,rtl.patch model.patch tb.patch))
ECO_RELEASED = $(wildcard rtl/*.sv tb/*.sv tb/macros/*.sv tests/cases/*.hex model/*.py) design.json

.PHONY: eco-sources

ifneq ($(ECO_NAME),)
$(ECO_SRC)/inputs.sha256: FORCE | eco-name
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
endif

eco-sources: eco-name $(if $(ECO_NAME),$(ECO_SRC)/applied)

# The change's edit list for one outline: the patched synthesis's changed
# cones and added registers, cut at the layout's nets of equal function and
# proved equal to the patched synthesis before it is written. In metal mode
# every new cell is of a spare master, and the added flops keep the chains
# of the spares that they take, so the change has no chain table.
ECO_CHAINS = $(if $(filter all,$(ECO_MODE)),eco/$(ECO_NAME)/chains.csv)
ECO_PATCH_INPUTS = build/$(OUTLINE)/final/$(OUTLINE).v $(ECO_CHANGE)/synth/pqi.v $(ECO_CHANGE)/synth/libraries.txt \
  $(ECO_CHAINS) scripts/eco_patch.py
ECO_PATCH_ARGS = --patched $(ECO_CHANGE)/synth/pqi.v --layout build/$(OUTLINE)/final/$(OUTLINE).v \
  --liberty $(ECO_CHANGE)/synth/libraries.txt --outline $(OUTLINE) --mode $(ECO_MODE) \
  $(if $(ECO_CHAINS),--chains $(ECO_CHAINS))

.PHONY: eco-patch eco-patch-check

ifneq ($(ECO_NAME),)
$(ECO_BUILD)/patch/inputs.sha256: FORCE | eco-name build/$(OUTLINE)/final/$(OUTLINE).v $(ECO_CHANGE)/synth/pqi.v
	$(call stamp,$@,$(ECO_PATCH_INPUTS),$(OUTLINE) $(ECO_MODE))

$(ECO_BUILD)/patch/edits.json: $(ECO_BUILD)/patch/inputs.sha256
	python3 scripts/eco_patch.py $(ECO_PATCH_ARGS) --out $@.new > $(@D)/patch.log 2>&1 \
	  || { tail -n 5 $(@D)/patch.log; exit 1; }
	mv $@.new $@
	@grep -v '^  ' $(@D)/patch.log
endif

eco-patch: eco-name $(if $(ECO_NAME),$(ECO_EDITS))

# The proof must fail on an edit list that leaves one changed point on its
# old cone, and name that point. An empty list has no rewire to drop, so its
# bad copy ties the data input of a register of the layout low instead.
ECO_PATCH_BAD_POINT = u_csr.u_slave.pin_wdata[10]$$_DFF_P_/D
ECO_PATCH_SELFTEST = $(ECO_BUILD)/patch/selftest

eco-patch-check: eco-patch
	@mkdir -p $(ECO_PATCH_SELFTEST)
	@python3 -c "import json, sys; e = json.load(open(sys.argv[1])); inst, pin = sys.argv[3].rsplit('/', 1); \
	  planted = e['rewire'][0] if e['rewire'] else {'inst': inst, 'pin': pin, 'net': 'tie:low'}; \
	  e['rewire'] = e['rewire'][1:] if e['rewire'] else [planted]; json.dump(e, open(sys.argv[2], 'w')); \
	  print(planted['inst'] + '/' + planted['pin'])" \
	  $(ECO_EDITS) $(ECO_PATCH_SELFTEST)/edits.json '$(ECO_PATCH_BAD_POINT)' > $(ECO_PATCH_SELFTEST)/point.txt
	@if python3 scripts/eco_patch.py --check $(ECO_PATCH_ARGS) --out $(ECO_PATCH_SELFTEST)/edits.json \
	    > $(ECO_PATCH_SELFTEST)/check.log 2>&1; then \
	  echo "eco patch proof passed an edit list with one rewire dropped or one register tied low"; exit 1; \
	fi
	@grep '^FAIL eco patch' $(ECO_PATCH_SELFTEST)/check.log \
	  || { echo "eco patch proof stopped without its verdict"; tail -n 3 $(ECO_PATCH_SELFTEST)/check.log; exit 1; }
	@grep '^FAIL eco patch' $(ECO_PATCH_SELFTEST)/check.log | grep -q -F "$$(cat $(ECO_PATCH_SELFTEST)/point.txt)" \
	  || { echo "eco patch proof fails the bad list, but not at $$(cat $(ECO_PATCH_SELFTEST)/point.txt)"; exit 1; }
	python3 scripts/eco_patch.py --check $(ECO_PATCH_ARGS) --out $(ECO_EDITS) > $(ECO_BUILD)/patch/check.log; \
	  status=$$?; cat $(ECO_BUILD)/patch/check.log; exit $$status

# Floorplan, scan and spares of a metal-only ECO layout, with the stage's
# list of used spares. Each bad case must fail the check on the items that
# it breaks. A copy of the list that names a free inverter spare as the tie
# of revision bit 0 must fail on that spare, which is still free, and on the
# revision. A copy short of the first used spare must fail on that spare,
# and a copy of the DEF with the read mux back on the old revision tie's
# stub net must fail on the revision. The last two need a change that took
# spares, so a change that took none is judged by the first case alone.
ECO_USED = $(ECO_BUILD)/final/spares_used.csv
ECO_USED_ANY = $(shell sed -n 2p $(ECO_USED))
ECO_FLOORPLAN_CASES = $(ECO_BUILD)/floorplan
ECO_CLAIMED_TIE = u_csr.u_revision.g_bit[0].g_one.u_tie

.PHONY: eco-check-floorplan eco-check-floorplan-case

# $(call eco_floorplan,DEF,USED)
eco_floorplan = python3 scripts/check_floorplan.py --def $(1) --config flow/config.mk --outline $(OUTLINE) \
  --pins $(PIN_TABLE_FILE) --tree --used-spares $(2)

# $(call eco_floorplan_case,NAME,DEF,USED,WHAT): the check must fail on the
# case, with every pattern of NAME.expect among its lines
define eco_floorplan_case
@log=$(ECO_FLOORPLAN_CASES)/$(1).log; \
if $(call eco_floorplan,$(2),$(3)) > $$log 2>&1; then echo "floorplan check passed $(4)"; exit 1; fi; \
tail -n 1 $$log | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' \
  || { echo "floorplan check stopped on $(4), see $$log"; exit 1; }; \
while read -r pattern; do \
  grep -Eq -e "$$pattern" $$log || { echo "floorplan check fails $(4), but not on $$pattern"; grep '^FAIL' $$log; exit 1; }; \
done < $(ECO_FLOORPLAN_CASES)/$(1).expect; \
echo "floorplan check rejects $(4):"; grep '^FAIL' $$log | cut -c1-200
endef

define eco_floorplan_taken
@sed 2d $(ECO_USED) > $(ECO_FLOORPLAN_CASES)/short.csv
@spare=$$(sed -n '2s/,.*//p' $(ECO_USED)); cluster=$$(sed -n '2p' $(ECO_USED) | cut -d, -f2); \
echo "^FAIL spares/$$cluster: .*$$spare .*not on the list of used spares" > $(ECO_FLOORPLAN_CASES)/short.expect
$(call eco_floorplan_case,short,$(ECO_BUILD)/final/$(OUTLINE).def,$(ECO_FLOORPLAN_CASES)/short.csv,the list without its first spare)
@python3 scripts/eco_revision_case.py --def $(ECO_BUILD)/final/$(OUTLINE).def --out $(ECO_FLOORPLAN_CASES)/old_tie.def
@echo '^FAIL revision tie cells: bit [0-7]: the old tie .* still reaches ' > $(ECO_FLOORPLAN_CASES)/old_tie.expect
$(call eco_floorplan_case,old_tie,$(ECO_FLOORPLAN_CASES)/old_tie.def,$(ECO_USED),the old revision tie on the read mux)
endef

eco-check-floorplan: eco-name $(ECO_BUILD)/final/$(OUTLINE).def $(ECO_USED)
	$(call eco_floorplan,$(ECO_BUILD)/final/$(OUTLINE).def,$(ECO_USED))

eco-check-floorplan-case: eco-name $(ECO_BUILD)/final/$(OUTLINE).def $(ECO_USED)
	@mkdir -p $(ECO_FLOORPLAN_CASES)
	@awk -F, -v OFS=, -v tie='$(ECO_CLAIMED_TIE)' 'FNR == NR { print; used[$$1] = 1; next } \
	  FNR > 2 && $$3 ~ /^INVx/ && !($$1 in used) { print $$1, $$2, $$3, tie; exit }' $(ECO_USED) $(SPARE_TABLE_FILE) \
	  > $(ECO_FLOORPLAN_CASES)/claim.csv
	@claim=$$(tail -n 1 $(ECO_FLOORPLAN_CASES)/claim.csv); spare=$${claim%%,*}; cluster=$$(echo $$claim | cut -d, -f2); \
	test "$${claim##*,}" = '$(ECO_CLAIMED_TIE)' || { echo "floorplan case claim: no free inverter spare"; exit 1; }; \
	printf '%s\n' "^FAIL spares/$$cluster: .*$$spare is on the list of used spares for .*, but it is still free" \
	  "^FAIL revision tie cells: bit 0: $$spare for the one tie does not drive " > $(ECO_FLOORPLAN_CASES)/claim.expect
	$(call eco_floorplan_case,claim,$(ECO_BUILD)/final/$(OUTLINE).def,$(ECO_FLOORPLAN_CASES)/claim.csv,a list that claims a free spare for revision bit 0)
	$(if $(ECO_USED_ANY),$(eco_floorplan_taken),@echo "floorplan cases short and old_tie: the change took no spare")

# The engine's own checks on the current layout of pqi, with the empty
# change eco/identity, whose report must find an empty edit list and the
# layout as it started. Every step runs, even after an earlier one failed.
ECO_ENGINE_CHANGE ?= identity
ECO_ENGINE_STEPS = eco-patch-check eco-layout eco-selftest eco-check-floorplan eco-check-floorplan-case
ECO_ENGINE_REPORT = build/pqi_$(ECO_ENGINE_CHANGE)/final/pqi_eco.rpt

.PHONY: eco-engine-check

eco-engine-check:
	@test "$(OUTLINE)" = pqi || { echo "eco engine check: the bad edit lists are for pqi, not $(OUTLINE)"; exit 1; }
	@failed=""; \
	for step in $(ECO_ENGINE_STEPS); do \
	  $(MAKE) --no-print-directory $$step ECO_NAME=$(ECO_ENGINE_CHANGE) || failed="$$failed $$step"; \
	done; \
	grep -qx 'Edit list: empty, so the layout must stay as the start' $(ECO_ENGINE_REPORT) \
	  || { echo "eco engine check: $(ECO_ENGINE_REPORT) finds no empty edit list"; failed="$$failed empty"; }; \
	if [ -n "$$failed" ]; then echo "eco engine check: failed:$$failed"; exit 1; fi; \
	echo "eco engine check: every step passed on $(ECO_ENGINE_CHANGE)"

# The change's need by spare master against the free spares near the record
# FIFO's write-data pins, and the timing from a spare flop of the nearest
# south-band clusters straight to one of those pins, on wires estimated from
# the placement. Both are for the plan before any layout run.
ECO_SUPPLY_MACRO ?= u_recout.u_fifo.u_macro
ECO_SUPPLY_PINS ?= wd_in[56:63]
ECO_SUPPLY_PIN ?= wd_in[56]
ECO_SUPPLY_CLUSTERS ?= south_5 south_4 south_3
ECO_SUPPLY_HOLD_BUFFERS ?= 8
ECO_SUPPLY = $(ECO_BUILD)/patch/supply.txt

.PHONY: eco-supply

eco-supply: eco-name $(if $(ECO_NAME),$(ECO_EDITS))
	python3 scripts/eco_supply.py --edits $(ECO_EDITS) --def build/$(OUTLINE)/final/$(OUTLINE).def --spares $(SPARE_TABLE_FILE) \
	  --macro $(ECO_SUPPLY_MACRO) --pins '$(ECO_SUPPLY_PINS)' --hold-buffers $(ECO_SUPPLY_HOLD_BUFFERS) > $(ECO_SUPPLY)
	@for corner in SS FF; do \
	  log=$(ECO_BUILD)/patch/supply_timing_$$corner.log; \
	  CHECK_DEF=build/$(OUTLINE)/final/$(OUTLINE).def CHECK_SPEF= CHECK_SDC=constraints/pqi_func.sdc CHECK_MODE=func \
	    CHECK_CORNER=$$corner ECO_SUPPLY_PIN='$(ECO_SUPPLY_MACRO)/$(ECO_SUPPLY_PIN)' ECO_SUPPLY_CLUSTERS='$(ECO_SUPPLY_CLUSTERS)' \
	    openroad -no_init -no_splash -exit scripts/eco_supply_timing.tcl > $$log 2>&1; \
	  grep -q '^REPORT eco supply timing' $$log || { tail -n 5 $$log; echo "eco supply timing $$corner: the session stopped"; exit 1; }; \
	  grep '^eco supply timing' $$log >> $(ECO_SUPPLY); \
	done
	@cat $(ECO_SUPPLY)

# Whole runs take the build folder's sign-off slot, so that the two
# outlines' `make signoff` may go side by side with one sign-off run at a
# time (scripts/signoff_slot.sh)
SIGNOFF_SLOT = build/signoff/slot
