# Synthesis (gatesyn) and equivalence check (eqcheck)

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

RTL := rtl/pqi_pkg.sv $(filter-out rtl/pqi_pkg.sv,$(sort $(wildcard rtl/pqi*.sv)))
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Synthesis, one netlist a top: pqi for both nine-tap outlines, pqi7 at
# seven taps (DESIGN_TOP and RTL_DEFINES from the Makefile)
DESIGN_TOP ?= pqi
RTL_DEFINES ?=
SYNTH_DIR := build/$(DESIGN_TOP)/synth
SYNTH_SDC ?= constraints/pqi_func.sdc
SYNTH_OUTPUTS := $(addprefix $(SYNTH_DIR)/,$(DESIGN_TOP).v $(DESIGN_TOP).sdc libraries.txt cells.txt)

SYNTH_INPUTS = $(RTL) $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl tools/synth.tcl tools/synth.mk \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SS_nldm_2*.lib*) $(wildcard $(LIB_DIR)/fakeram7_*.lib)
SYNTH_SETTINGS = $(SYNTH_SDC) $(DESIGN_TOP) $(RTL_DEFINES) $(shell $(GATESYN) --version)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_OUTPUTS) &: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_TOP=$(DESIGN_TOP) SYNTH_DEFINES='$(RTL_DEFINES)' $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL) \
	  > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cells.txt

synth: $(SYNTH_OUTPUTS)

# Equivalence of NETLIST with the RTL, in a folder named after the
# netlist's own (build/pqi_rev2/final/pqi_rev2.v in build/pqi/equiv/pqi_rev2_final)
NETLIST ?= $(SYNTH_DIR)/$(DESIGN_TOP).v
EQUIV_BUDGET ?= 3600
EQUIV_DIR = build/$(DESIGN_TOP)/equiv/$(subst /,_,$(patsubst build/%/,%,$(dir $(NETLIST))))

EQUIV_INPUTS = $(NETLIST) $(RTL) $(SYNTH_DIR)/libraries.txt tools/equiv.sh tools/eqcheck.job tools/synth.mk
EQUIV_SETTINGS = $(EQUIV_BUDGET) $(DESIGN_TOP) $(RTL_DEFINES) $(shell $(GATESYN) --version) $(shell $(EQCHECK) --version)

# The netlist comes first, so that the stamp hashes the one just built
$(EQUIV_DIR)/inputs.sha256: FORCE | $(NETLIST) $(SYNTH_OUTPUTS)
	$(call stamp,$@,$(EQUIV_INPUTS),$(EQUIV_SETTINGS))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256
	rm -f $@
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) NETLIST=$(NETLIST) STAGES=$(SYNTH_DIR)/stages TOP=$(DESIGN_TOP) \
	  DEFINES='$(RTL_DEFINES)' LIBRARIES=$(SYNTH_DIR)/libraries.txt BUDGET=$(EQUIV_BUDGET) tools/equiv.sh $(EQUIV_DIR)/run $(RTL)
	cp $(EQUIV_DIR)/inputs.sha256 $@

equiv: $(EQUIV_DIR)/passed
