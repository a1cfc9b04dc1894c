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
CI_STEPS := cases function synth place equiv early floorplan fourstate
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

# Sign-off's checks of the sources: bench, coverage and mutants
ci-function:
	signoff run signoff/pqi.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function

ci-synth: synth

ci-place: place

# The placed netlist, with scan chains and repair, against the RTL
ci-equiv:
	$(MAKE) --no-print-directory equiv NETLIST=build/pqi/place/pqi.v EQUIV_BUDGET=900

ci-early:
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

# Constraints and taps before routing, on a DEF or the synthesized netlist.
# EARLY_OUT gives the run its own folder while another one is going.
EARLY ?= build/pqi/synth/pqi.v
early: $(EARLY)
	signoff run signoff/pqi.toml --early $(EARLY) $(if $(EARLY_OUT),--out $(EARLY_OUT))

clean:
	rm -rf build/pqi
