# Synthesis (gatesyn) of a change's patched RTL, with the release's script
# and constraints and the registers that eco/NAME/kept_registers.txt holds:
# the netlist that the changed layout must equal. The
# change is named by ECO_NAME, and its copies come from make eco-sources.
ECO_SYNTH_DIR = $(ECO_CHANGE)/synth
ECO_SYNTH_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_SYNTH_OUTPUTS = $(addprefix $(ECO_SYNTH_DIR)/,pqi.v pqi.sdc libraries.txt cells.txt)

.PHONY: eco-synth

ifneq ($(ECO_NAME),)
ECO_SYNTH_KEEP = $(wildcard eco/$(ECO_NAME)/kept_registers.txt)

$(ECO_SYNTH_DIR)/inputs.sha256: FORCE | $(ECO_SRC)/applied
	$(call stamp,$@,$(ECO_SYNTH_RTL) $(wildcard constraints/*.sdc) tools/synth.tcl tools/eco_synth.tcl tools/eco_synth.mk \
	  $(ECO_SYNTH_KEEP),$(SYNTH_SETTINGS))

$(ECO_SYNTH_OUTPUTS) &: $(ECO_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO_SYNTH_DIR)/stages
	ECO_SYNTH_KEEP=$(ECO_SYNTH_KEEP) $(GATESYN) tools/eco_synth.tcl $(ECO_SYNTH_DIR) $(SYNTH_SDC) $(ECO_SYNTH_RTL) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/cells.txt
endif

eco-synth: eco-name $(if $(ECO_NAME),$(ECO_SYNTH_OUTPUTS))

# The change's synthesis against its patched RTL, by eqcheck with that
# synthesis's hints. Sign-off's equiv proves the ECO's final netlist equal
# to the same synthesis, so the two proofs join the layout to the RTL. The
# final netlist against the RTL directly ended with no answer (no relation
# between the registers found, with the release's hints or the change's).
.PHONY: eco-equiv

eco-equiv: eco-name $(if $(ECO_NAME),$(ECO_SYNTH_OUTPUTS))
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) NETLIST=$(ECO_SYNTH_DIR)/pqi.v STAGES=$(ECO_SYNTH_DIR)/stages \
	  LIBRARIES=$(ECO_SYNTH_DIR)/libraries.txt BUDGET=$(EQUIV_BUDGET) tools/equiv.sh $(ECO_CHANGE)/equiv $(ECO_SYNTH_RTL)
