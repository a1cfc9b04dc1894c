# Synthesis (gatesyn) of an ECO's patched RTL, with the release's script and
# constraints: the netlist that the ECO layout must equal
ECO_SYNTH_DIR := build/eco/min_area/synth
ECO_SYNTH_RTL = $(patsubst rtl/%,build/eco/min_area/src/rtl/%,$(RTL))
ECO_SYNTH_OUTPUTS := $(addprefix $(ECO_SYNTH_DIR)/,pqi.v pqi.sdc libraries.txt cells.txt)

.PHONY: eco-synth

$(ECO_SYNTH_DIR)/inputs.sha256: FORCE | build/eco/min_area/src/applied
	$(call stamp,$@,$(ECO_SYNTH_RTL) $(wildcard constraints/*.sdc) tools/synth.tcl tools/eco_synth.mk,$(SYNTH_SETTINGS))

$(ECO_SYNTH_OUTPUTS) &: $(ECO_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO_SYNTH_DIR)/stages
	$(GATESYN) tools/synth.tcl $(ECO_SYNTH_DIR) $(SYNTH_SDC) $(ECO_SYNTH_RTL) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/cells.txt

eco-synth: $(ECO_SYNTH_OUTPUTS)
