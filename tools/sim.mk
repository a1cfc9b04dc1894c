# Testbench runs in the simulator (poppy)

POPPY ?= poppy
FLOW_HOME ?= /opt/orfs/flow

# LEVEL=pqi7 builds the RTL and testbench at seven taps and runs them on the
# seven-tap cases, in a folder of its own
LEVEL ?= pqi
ifeq ($(filter $(LEVEL),pqi pqi7),)
$(error LEVEL is $(LEVEL); the simulator runs pqi or pqi7)
endif
SIM_DIR_pqi := build/sim
SIM_DIR_pqi7 := build/pqi7/sim
SIM_LEVEL_pqi7 := -DPQI_KERNEL_TAPS=7 -DPQI7 +cases=tests/cases7
SIM_DIR := $(SIM_DIR_$(LEVEL))

# The clock gate and revision wrappers instantiate kit cells, whose models
# come from the platform
SIM_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS := $(SIM_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(SIM_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
SIM_FILES = rtl/pqi_pkg.sv $(filter-out rtl/pqi_pkg.sv,$(sort $(wildcard rtl/pqi*.sv))) \
  $(sort $(wildcard tb/macros/*.sv)) tb/axil_checker.sv tb/axis_checker.sv tb/ref_checker.sv tb/pqi_tb.sv \
  tb/area_preload.sv
SIM_FLAGS = -v $(SIM_CELLS) --timescale 1ns/1ps --top pqi_tb --cache $(SIM_DIR)/cache $(SIM_LEVEL_$(LEVEL))

# Runs as the sign-off bench lists them, then the area run, which needs the
# preload module and is left out of the sign-off bench; random_N stands for
# +test=random +seed=N
SIM_RUNS := workload gaps blobs close128 commit resets overflow frames refalign shortline random_1 sequence \
  scoresum rowcount clears random_2 rowwrap align_release align_inside align_ahead align_third refstall area
RUN ?= $(SIM_RUNS)
FOURSTATE_RUN ?= gaps
sim_plusargs = $(if $(filter random_%,$(1)),+test=random +seed=$(patsubst random_%,%,$(1)),+test=$(1)) +period_ns=0.926

.PHONY: fourstate

$(SIM_DIR)/files.f: FORCE
	@mkdir -p $(SIM_DIR)
	@new=$@.new.$$$$; printf '%s\n' $(SIM_FILES) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# A run passes when the simulator exits cleanly and the last line is BENCH PASS.
#   $(call sim_runs,FILE LIST,LOG FOLDER,FLAGS,RUNS)
define sim_runs
@failed=""; \
for run in $(4); do \
  case $$run in random_*) args="+test=random +seed=$${run#random_}";; *) args="+test=$$run";; esac; \
  start=$$(date +%s.%N); \
  $(POPPY) sim -f $(1) $(3) $$args +period_ns=0.926 > $(2)/$$run.log 2>&1; \
  status=$$?; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2)/$$run.log)" = "BENCH PASS" ]; then \
    printf '%-10s pass  %6.1f s\n' $$run $$seconds; \
  else \
    printf '%-10s FAIL  %6.1f s  (%s)\n' $$run $$seconds $(2)/$$run.log; \
    failed="$$failed $$run"; \
  fi; \
done; \
if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
endef

sim: $(SIM_DIR)/files.f
	$(call sim_runs,$(SIM_DIR)/files.f,$(SIM_DIR),$(SIM_FLAGS),$(RUN))

# Four states from power-up: no control output may be unknown once reset has acted
fourstate: $(SIM_DIR)/files.f
	$(POPPY) sim -f $(SIM_DIR)/files.f $(SIM_FLAGS) $(call sim_plusargs,$(FOURSTATE_RUN)) \
	  > $(SIM_DIR)/fourstate.log 2>&1 || { tail -n 20 $(SIM_DIR)/fourstate.log; exit 1; }
	@test "$$(tail -n 1 $(SIM_DIR)/fourstate.log)" = "BENCH PASS" || { tail -n 20 $(SIM_DIR)/fourstate.log; exit 1; }
	@echo "fourstate: $(FOURSTATE_RUN) passed with no unknown control output"

# The same runs on a change's patched copies (make eco-sources ECO_NAME=NAME),
# whose testbench reads the cases that the patched model writes. A change
# adds runs of its own in its change.mk (ECO_SIM_RUNS), and RUN given to make
# picks runs as for make sim.
ECO_SIM_DIR = $(ECO_CHANGE)/sim
ECO_RUN = $(if $(filter file,$(origin RUN)),$(SIM_RUNS) $(ECO_SIM_RUNS),$(RUN))
ECO_SIM_FILES = $(addprefix $(ECO_SRC)/,$(SIM_FILES))
ECO_SIM_FLAGS = -v $(SIM_CELLS) --timescale 1ns/1ps --top pqi_tb --cache $(ECO_SIM_DIR)/cache

.PHONY: eco-sim eco-fourstate

$(ECO_SIM_DIR)/files.f: FORCE | eco-name
	@mkdir -p $(ECO_SIM_DIR)
	@new=$@.new.$$$$; printf '%s\n' $(ECO_SIM_FILES) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

eco-sim: eco-sources $(ECO_SIM_DIR)/files.f
	$(call sim_runs,$(ECO_SIM_DIR)/files.f,$(ECO_SIM_DIR),$(ECO_SIM_FLAGS),$(ECO_RUN))

eco-fourstate: eco-sources $(ECO_SIM_DIR)/files.f
	$(POPPY) sim -f $(ECO_SIM_DIR)/files.f $(ECO_SIM_FLAGS) $(call sim_plusargs,$(FOURSTATE_RUN)) \
	  > $(ECO_SIM_DIR)/fourstate.log 2>&1 || { tail -n 20 $(ECO_SIM_DIR)/fourstate.log; exit 1; }
	@test "$$(tail -n 1 $(ECO_SIM_DIR)/fourstate.log)" = "BENCH PASS" || { tail -n 20 $(ECO_SIM_DIR)/fourstate.log; exit 1; }
	@echo "eco-fourstate: $(FOURSTATE_RUN) passed on the patched copies of $(ECO_NAME) with no unknown control output"

# Self-test of a change's testbench: the change's run ECO_SELFTEST_RUN must
# fail on the released RTL and on each mutant of the patched RTL
# (eco/NAME/mutant_CASE.patch), and for the reason that change.mk gives in
# ECO_SELFTEST_EXPECT_CASE. That is a line of the testbench's log, or
# "assertion LABEL" for the RTL assertion of that label, which poppy reports
# by the line of its assert.
ECO_SELFTEST_DIR = $(ECO_CHANGE)/sim-selftest
ECO_SELFTEST_CASES = released \
  $(patsubst eco/$(ECO_NAME)/mutant_%.patch,%,$(wildcard eco/$(ECO_NAME)/mutant_*.patch))
ECO_SELFTEST_RESULTS = $(ECO_SELFTEST_CASES:%=$(ECO_SELFTEST_DIR)/%/result)
ECO_SELFTEST_FLAGS = -v $(SIM_CELLS) --timescale 1ns/1ps --top pqi_tb --cache $(ECO_SELFTEST_DIR)/cache
ECO_SELFTEST_RTL = $(filter rtl/%,$(SIM_FILES))
ECO_SELFTEST_TB = $(addprefix $(ECO_SRC)/,$(filter-out rtl/%,$(SIM_FILES)))

.PHONY: eco-sim-selftest

ifneq ($(ECO_NAME),)
$(ECO_SELFTEST_DIR)/%/result: FORCE | eco-sources
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r $(if $(filter released,$*),rtl,$(ECO_SRC)/rtl) $(@D)/rtl
	@if [ -f eco/$(ECO_NAME)/mutant_$*.patch ]; then \
	  patch -s -p1 -d $(@D) --no-backup-if-mismatch < eco/$(ECO_NAME)/mutant_$*.patch || exit 1; fi
	@printf '%s\n' $(addprefix $(@D)/,$(ECO_SELFTEST_RTL)) $(ECO_SELFTEST_TB) > $(@D)/files.f
	@expect='$(ECO_SELFTEST_EXPECT_$*)'; log=$(@D)/$(ECO_SELFTEST_RUN).log; \
	case "$$expect" in \
	  "") echo "eco-sim-selftest $*: eco/$(ECO_NAME)/change.mk gives no ECO_SELFTEST_EXPECT_$*"; \
	      echo missed > $@; exit 0;; \
	  assertion\ *) \
	    where=$$(grep -rn "^ *$${expect#assertion }:" $(@D)/rtl | head -n 1); \
	    line=$$(echo "$$where" | cut -d: -f2); \
	    pattern="$$(basename "$${where%%:*}"):($$line|$$((line + 1))): \[ProcAssertFail\]"; mode=-E;; \
	  *) pattern=$$expect; mode=-F;; \
	esac; \
	if $(POPPY) sim -f $(@D)/files.f $(ECO_SELFTEST_FLAGS) $(call sim_plusargs,$(ECO_SELFTEST_RUN)) > $$log 2>&1 \
	    && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	  echo "eco-sim-selftest $*: $(ECO_SELFTEST_RUN) passed a wrong design"; echo missed > $@; \
	elif grep -q $$mode -e "$$pattern" $$log; then \
	  echo "eco-sim-selftest $*: fails as it should"; grep -m 1 $$mode -e "$$pattern" $$log | sed 's/^/  /'; \
	  echo failed > $@; \
	else \
	  echo "eco-sim-selftest $*: failed, but not on the planted fault"; \
	  grep -m 3 -e 'BENCH FAIL' -e 'ERROR' $$log | sed 's/^/  /'; echo missed > $@; \
	fi
endif

eco-sim-selftest: eco-name $(if $(ECO_NAME),$(ECO_SELFTEST_RESULTS))
	@test -n "$(ECO_SELFTEST_RUN)" || { echo "eco-sim-selftest: eco/$(ECO_NAME)/change.mk names no ECO_SELFTEST_RUN"; exit 1; }
	@! grep -l missed $(ECO_SELFTEST_RESULTS) > /dev/null

# The revision wrapper alone, built for several revisions
REVISION_TB_FILES = rtl/pqi_revision.sv tb/pqi_revision_tb.sv

.PHONY: revision-test

revision-test:
	@mkdir -p $(SIM_DIR)
	$(POPPY) sim $(REVISION_TB_FILES) -v $(SIM_CELLS) --timescale 1ns/1ps --top pqi_revision_tb \
	  > $(SIM_DIR)/revision.log 2>&1 || { tail -n 20 $(SIM_DIR)/revision.log; exit 1; }
	@test "$$(tail -n 1 $(SIM_DIR)/revision.log)" = "BENCH PASS" || { tail -n 20 $(SIM_DIR)/revision.log; exit 1; }
	@echo "revision-test: the wrapper gives each of its revisions"
