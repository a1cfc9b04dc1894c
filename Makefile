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
ci:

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
