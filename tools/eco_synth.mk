# Synthesis (gatesyn) of a change's patched RTL, with the release's script
# and constraints: the netlist that the changed layout must equal. The
# change is named by ECO_NAME, and its copies come from make eco-sources.
ECO_SYNTH_DIR = $(ECO_CHANGE)/synth
ECO_SYNTH_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_SYNTH_OUTPUTS = $(addprefix $(ECO_SYNTH_DIR)/,pqi.v pqi.sdc libraries.txt cells.txt)

.PHONY: eco-synth

ifneq ($(ECO_NAME),)
$(ECO_SYNTH_DIR)/inputs.sha256: FORCE | $(ECO_SRC)/applied
	$(call stamp,$@,$(ECO_SYNTH_RTL) $(wildcard constraints/*.sdc) tools/synth.tcl tools/eco_synth.mk,$(SYNTH_SETTINGS))

$(ECO_SYNTH_OUTPUTS) &: $(ECO_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO_SYNTH_DIR)/stages
	$(GATESYN) tools/synth.tcl $(ECO_SYNTH_DIR) $(SYNTH_SDC) $(ECO_SYNTH_RTL) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/cells.txt
endif

eco-synth: eco-name $(if $(ECO_NAME),$(ECO_SYNTH_OUTPUTS))

# The ECO's final netlist against the patched RTL, by eqcheck, with the
# release synthesis's hints, since every cell but the spares comes from it
.PHONY: eco-equiv

eco-equiv: eco-name
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) NETLIST=$(ECO_BUILD)/final/$(OUTLINE).v STAGES=$(SYNTH_DIR)/stages \
	  LIBRARIES=$(SYNTH_DIR)/libraries.txt BUDGET=$(EQUIV_BUDGET) tools/equiv.sh $(ECO_BUILD)/equiv $(ECO_SYNTH_RTL)
