# Project checks beside the sign-off run: scan shift, clock slew and skew, SLVT share

OPENROAD ?= openroad
OUTLINE ?= pqi
CHECK_DIR ?= build/checks/$(OUTLINE)

# The layout under check; the placed one serves before routing
# (make checks CHECK_DEF=build/pqi/place/pqi.def). Parasitics are the ones
# that the whole sign-off run extracted at each corner; without them the
# wires are estimated.
CHECK_DEF ?= build/$(OUTLINE)/final/$(OUTLINE).def
CHECK_NETLIST ?= $(wildcard $(basename $(CHECK_DEF)).v)
CHECK_SPEF_DIR ?= build/signoff/$(OUTLINE)-full/parasitics
CHECK_SPEF_SS ?= $(wildcard $(CHECK_SPEF_DIR)/SS.spef)
CHECK_SPEF_TT ?= $(wildcard $(CHECK_SPEF_DIR)/TT.spef)
CHECK_SPEF_FF ?= $(wildcard $(CHECK_SPEF_DIR)/FF.spef)
CHECK_SPEF ?= $(CHECK_SPEF_SS)
CHECK_SDC_func ?= constraints/pqi_func.sdc
CHECK_SDC_shift ?= constraints/pqi_shift.sdc
CHECK_CORNERS ?= SS TT FF
SLEW_MODES ?= func shift
SKEW_MODES ?= func
DRIVER_CORNERS ?= SS FF
CHECK_JOBS ?= 4

SLEW_SESSIONS := $(foreach mode,$(SLEW_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)_$(corner)))
SKEW_SESSIONS := $(foreach mode,$(SKEW_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)_$(corner)))
SLEW_RUNS := $(addprefix clock-slew-,$(SLEW_SESSIONS))
SKEW_RUNS := $(addprefix clock-skew-,$(SKEW_SESSIONS))
SCAN_ENABLE_RUNS := $(addprefix scan-enable-,$(SLEW_SESSIONS))
DRIVER_SESSIONS := $(addprefix func_,$(DRIVER_CORNERS))
DRIVER_RUNS := $(addprefix clock-driver-,$(DRIVER_SESSIONS))

.PHONY: eco-paths checks scan-shift clock-slew clock-skew scan-enable vt-share input-hold clock-driver checks-selftest \
  $(SLEW_RUNS) $(SKEW_RUNS) $(SCAN_ENABLE_RUNS) $(DRIVER_RUNS)

# Every check runs, and the target fails if any of them does. Only this
# target asks for the layout to be brought up to date first.
checks: $(CHECK_DEF)
	@$(MAKE) --no-print-directory -k scan-shift clock-slew clock-skew scan-enable vt-share input-hold

scan-shift:
	python3 scripts/scan_shift.py $(if $(CHECK_NETLIST),--netlist $(CHECK_NETLIST),--def $(CHECK_DEF)) \
	  --top $(DESIGN_TOP) --work $(CHECK_DIR)/scan_shift --jobs $(CHECK_JOBS)

vt-share:
	python3 scripts/vt_share.py --def $(CHECK_DEF)

# One timing session for each mode and corner. A session leaves its exit
# status beside its log, and the summary decides, so that every session runs.
#   $(call timing_session,SCRIPT,MODE,CORNER)
define timing_session
@mkdir -p $(CHECK_DIR)/$(1)
@CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF_$(3)) CHECK_SDC=$(CHECK_SDC_$(2)) CHECK_MODE=$(2) CHECK_CORNER=$(3) \
  CHECK_REPORT=$(CHECK_DIR)/$(1)/$(2)_$(3).tsv \
  $(OPENROAD) -no_init -no_splash -exit scripts/$(1).tcl > $(CHECK_DIR)/$(1)/$(2)_$(3).log 2>&1; \
  echo $$? > $(CHECK_DIR)/$(1)/$(2)_$(3).status
endef

# Prints each session's report; a session passes only with exit 0 and its PASS line
#   $(call timing_summary,SCRIPT,RUNS,ALWAYS_SHOW)
define timing_summary
@failed=0; \
for run in $(2); do \
  log=$(CHECK_DIR)/$(1)/$$run.log; \
  if [ "$$(cat $(CHECK_DIR)/$(1)/$$run.status)" = 0 ] && grep -q '^PASS ' $$log; then \
    if [ -n "$(3)" ]; then sed -n '/^\(clock\|scan enable\) /,$$p' $$log; else grep '^PASS ' $$log; fi; \
  elif grep -q '^FAIL ' $$log; then \
    if grep -q '^\(clock\|scan enable\) ' $$log; then sed -n '/^\(clock\|scan enable\) /,$$p' $$log; \
    else grep '^FAIL ' $$log; fi; failed=1; \
  else \
    tail -n 5 $$log; echo "FAIL $(1) $$run: the session stopped, see $$log"; failed=1; \
  fi; \
done; \
exit $$failed
endef

$(SLEW_RUNS): clock-slew-%:
	$(call timing_session,clock_slew,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

$(SKEW_RUNS): clock-skew-%:
	$(call timing_session,clock_skew,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

$(SCAN_ENABLE_RUNS): scan-enable-%:
	$(call timing_session,scan_enable,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

$(DRIVER_RUNS): clock-driver-%:
	$(call timing_session,clock_driver,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

clock-slew: $(SLEW_RUNS)
	$(call timing_summary,clock_slew,$(SLEW_SESSIONS),)

clock-skew: $(SKEW_RUNS)
	$(call timing_summary,clock_skew,$(SKEW_SESSIONS),all)

# Group spans, slew and load of the scan_en tree
scan-enable: $(SCAN_ENABLE_RUNS)
	$(call timing_summary,scan_enable,$(SLEW_SESSIONS),all)

# Input hold at FF with ideal port drivers: every timed input must meet it
input-hold:
	$(call timing_session,input_hold,func,FF)
	@log=$(CHECK_DIR)/input_hold/func_FF.log; \
	if [ "$$(cat $(CHECK_DIR)/input_hold/func_FF.status)" = 0 ] && grep -q '^PASS input hold' $$log; then \
	  sed -n '/^input hold /,$$p' $$log; \
	elif grep -q '^FAIL input hold' $$log; then \
	  sed -n '/^input hold /,$$p' $$log; exit 1; \
	else tail -n 5 $$log; echo "FAIL input_hold func_FF: the session stopped, see $$log"; exit 1; fi

# Delay of the clock ports' BUFx2 at SS and FF, for the integration notes.
# It fails only when a figure cannot be computed, the parasitics included.
clock-driver: $(DRIVER_RUNS)
	$(call timing_summary,clock_driver,$(DRIVER_SESSIONS),all)

# Self-test: each check is given a bad input and must fail on it. The bad
# netlists start from the flow's netlist, or from one written from the DEF.
SELFTEST_DIR := $(CHECK_DIR)/selftest
SELFTEST_NETLIST = $(or $(CHECK_NETLIST),$(SELFTEST_DIR)/netlist/$(DESIGN_TOP).v)
SELFTEST_SPEF = $(or $(CHECK_SPEF),$(CHECK_SPEF_DIR)/SS.spef)

# $(call expect_failure,NAME,COMMAND,PATTERN): the command must exit non-zero
# and print the pattern, which shows that it failed for the planted fault
define expect_failure
@if $(2) > $(SELFTEST_DIR)/$(1).log 2>&1; then \
  echo "selftest $(1): passed a bad input"; echo 1 >> $(SELFTEST_DIR)/missed; \
elif grep -q -e '$(3)' $(SELFTEST_DIR)/$(1).log; then \
  echo "selftest $(1): fails as it should"; grep -m 3 -e '$(3)' $(SELFTEST_DIR)/$(1).log | sed 's/^/  /'; \
else \
  echo "selftest $(1): failed, but not on the planted fault"; tail -n 5 $(SELFTEST_DIR)/$(1).log; echo 1 >> $(SELFTEST_DIR)/missed; \
fi
endef

checks-selftest:
	@rm -rf $(SELFTEST_DIR)
	@mkdir -p $(SELFTEST_DIR)
	$(if $(CHECK_NETLIST),,python3 scripts/scan_shift.py --def $(CHECK_DEF) --top $(DESIGN_TOP) --work $(SELFTEST_DIR)/netlist --netlist-only)

	@# A chain link cut: one scan input tied low
	@sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(SELFTEST_NETLIST) > $(SELFTEST_DIR)/cut_link.v
	@! cmp -s $(SELFTEST_NETLIST) $(SELFTEST_DIR)/cut_link.v
	$(call expect_failure,scan_cut_link,python3 scripts/scan_shift.py --netlist $(SELFTEST_DIR)/cut_link.v \
	  --top $(DESIGN_TOP) --work $(SELFTEST_DIR)/scan_cut_link --jobs $(CHECK_JOBS),wiring tied to)

	@# Wiring intact, but one flop loses scan_en and captures its functional input
	@sed "0,/\.SE(scan_en[^)]*)/s//.SE(1'b0)/" $(SELFTEST_NETLIST) > $(SELFTEST_DIR)/scan_enable_cut.v
	@! cmp -s $(SELFTEST_NETLIST) $(SELFTEST_DIR)/scan_enable_cut.v
	$(call expect_failure,scan_enable_cut,python3 scripts/scan_shift.py --netlist $(SELFTEST_DIR)/scan_enable_cut.v \
	  --top $(DESIGN_TOP) --work $(SELFTEST_DIR)/scan_enable_cut --jobs $(CHECK_JOBS),pattern)

	@# A 20 ps clock-path limit
	@printf '%s\n' 'source $(abspath $(CHECK_SDC_func))' 'set_max_transition -clock_path 20 [all_clocks]' \
	  > $(SELFTEST_DIR)/limit_20ps.sdc
	$(call expect_failure,clock_slew_20ps,env CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) \
	  CHECK_SDC=$(SELFTEST_DIR)/limit_20ps.sdc CHECK_MODE=func CHECK_CORNER=SS CHECK_REPORT=$(SELFTEST_DIR)/clock_slew_20ps.tsv \
	  $(OPENROAD) -no_init -no_splash -exit scripts/clock_slew.tcl,^  [a-z]* *[0-9.]* *20.0  )

	@# An SDC with no clock-path limit cannot be checked
	@printf '%s\n' 'create_clock -name clk -period 926 [get_ports clk]' > $(SELFTEST_DIR)/no_limit.sdc
	$(call expect_failure,clock_slew_no_limit,env CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) \
	  CHECK_SDC=$(SELFTEST_DIR)/no_limit.sdc CHECK_MODE=func CHECK_CORNER=SS CHECK_REPORT=$(SELFTEST_DIR)/clock_slew_no_limit.tsv \
	  $(OPENROAD) -no_init -no_splash -exit scripts/clock_slew.tcl,sets no clock-path transition limit)

	@# A 50 ps slew limit on every pin, which the scan_en tree cannot meet
	@printf '%s\n' 'source $(abspath $(CHECK_SDC_shift))' 'set_max_transition 50 [current_design]' \
	  > $(SELFTEST_DIR)/limit_50ps.sdc
	$(call expect_failure,scan_enable_50ps,env CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) \
	  CHECK_SDC=$(SELFTEST_DIR)/limit_50ps.sdc CHECK_MODE=shift CHECK_CORNER=SS CHECK_REPORT=$(SELFTEST_DIR)/scan_enable_50ps.tsv \
	  $(OPENROAD) -no_init -no_splash -exit scripts/scan_enable.tcl,^FAIL scan enable shift SS: slew [0-9.]* ps over 50.0 ps)

	@# The register behind ref_ready moved to the far corner of the core. Its
	@# parasitics are estimated afresh, since a SPEF would hide the move.
	@sed '/^ *- u_input\.ref_ready_q/s/PLACED ( [0-9]* [0-9]* )/PLACED ( 2700 45900 )/' $(CHECK_DEF) \
	  > $(SELFTEST_DIR)/moved_register.def
	@! cmp -s $(CHECK_DEF) $(SELFTEST_DIR)/moved_register.def
	$(call expect_failure,clock_skew_moved_register,env CHECK_DEF=$(SELFTEST_DIR)/moved_register.def CHECK_SPEF= \
	  CHECK_SDC=$(CHECK_SDC_func) CHECK_MODE=func CHECK_CORNER=SS CHECK_REPORT=$(SELFTEST_DIR)/clock_skew_moved.tsv \
	  $(OPENROAD) -no_init -no_splash -exit scripts/clock_skew.tcl,ref_ready_q[^ ]*/CLK$$)

	@# Input hold with the camera's valid arriving 100 ps before the clock
	@printf '%s\n' 'source $(abspath $(CHECK_SDC_func))' \
	  'set_input_delay {*}[at_mean_arrival clk] -min -100 [get_ports cam_valid]' > $(SELFTEST_DIR)/early_input.sdc
	$(call expect_failure,input_hold_early_input,env CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF_FF) \
	  CHECK_SDC=$(SELFTEST_DIR)/early_input.sdc CHECK_MODE=func CHECK_CORNER=FF CHECK_REPORT=$(SELFTEST_DIR)/early_input.tsv \
	  $(OPENROAD) -no_init -no_splash -exit scripts/input_hold.tcl,^FAIL input hold func FF: .* at cam_valid)

	@# The clock driver sessions stop without parasitics
	$(call expect_failure,clock_driver_no_spef,env CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(SELFTEST_DIR)/missing.spef \
	  CHECK_SDC=$(CHECK_SDC_func) CHECK_MODE=func CHECK_CORNER=SS CHECK_REPORT=$(SELFTEST_DIR)/clock_driver_no_spef.tsv \
	  $(OPENROAD) -no_init -no_splash -exit scripts/clock_driver.tcl,^FAIL clock driver func SS: parasitics .* not found)

	@# The clk port renamed in the DEF
	@sed -e 's/^\( *\)- clk + NET clk /\1- clk_renamed + NET clk /' -e 's/( PIN clk )/( PIN clk_renamed )/' $(CHECK_DEF) \
	  > $(SELFTEST_DIR)/renamed_clock.def
	@! cmp -s $(CHECK_DEF) $(SELFTEST_DIR)/renamed_clock.def
	$(call expect_failure,clock_driver_renamed_port,env CHECK_DEF=$(SELFTEST_DIR)/renamed_clock.def CHECK_SPEF=$(SELFTEST_SPEF) \
	  CHECK_SDC=$(CHECK_SDC_func) CHECK_MODE=func CHECK_CORNER=SS CHECK_REPORT=$(SELFTEST_DIR)/clock_driver_renamed.tsv \
	  $(OPENROAD) -no_init -no_splash -exit scripts/clock_driver.tcl,port .clk. not found)

	@# The clk net dropped from the SPEF
	@awk '/^\*[0-9]+ clk$$/ {net = $$1} /^\*D_NET / {skip = ($$2 == net)} !skip {print} /^\*END/ {skip = 0}' \
	  $(SELFTEST_SPEF) > $(SELFTEST_DIR)/no_clock_net.spef
	@! cmp -s $(SELFTEST_SPEF) $(SELFTEST_DIR)/no_clock_net.spef
	$(call expect_failure,clock_driver_no_clock_net,env CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(SELFTEST_DIR)/no_clock_net.spef \
	  CHECK_SDC=$(CHECK_SDC_func) CHECK_MODE=func CHECK_CORNER=SS CHECK_REPORT=$(SELFTEST_DIR)/clock_driver_no_net.tsv \
	  $(OPENROAD) -no_init -no_splash -exit scripts/clock_driver.tcl,^FAIL clock driver func SS: no parasitics for 1 drivers of the clock network .* the first at clk$$)

	@# A clock on scan_en, which reaches no register clock pin
	@printf '%s\n' 'source $(abspath $(CHECK_SDC_func))' 'create_clock -name stray -period 926 [get_ports scan_en]' \
	  > $(SELFTEST_DIR)/stray_clock.sdc
	$(call expect_failure,clock_driver_stray_clock,env CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(SELFTEST_SPEF) \
	  CHECK_SDC=$(SELFTEST_DIR)/stray_clock.sdc CHECK_MODE=func CHECK_CORNER=SS CHECK_REPORT=$(SELFTEST_DIR)/clock_driver_stray.tsv \
	  $(OPENROAD) -no_init -no_splash -exit scripts/clock_driver.tcl,^FAIL clock driver func SS: stray$$)

	@# Both filters and the score unit swapped from LVT to SLVT. At seven taps
	@# the filters alone leave the share under the limit.
	@sed '/^ *- u_\([hv]filter\|score\)\./s/_ASAP7_75t_L /_ASAP7_75t_SL /' $(CHECK_DEF) > $(SELFTEST_DIR)/slvt.def
	$(call expect_failure,vt_share_slvt,python3 scripts/vt_share.py --def $(SELFTEST_DIR)/slvt.def,FAIL SLVT share: [0-9.]*% of cells)

	@# A DEF cut short cannot be read
	@sed '/^END COMPONENTS/,$$d' $(CHECK_DEF) > $(SELFTEST_DIR)/truncated.def
	$(call expect_failure,vt_share_truncated,python3 scripts/vt_share.py --def $(SELFTEST_DIR)/truncated.def,FAIL SLVT share)

	@if [ -f $(SELFTEST_DIR)/missed ]; then echo "checks-selftest: $$(wc -l < $(SELFTEST_DIR)/missed) bad inputs passed or failed for another reason"; exit 1; fi
	@echo "checks-selftest: every bad input was caught"

# Worst setup at SS and hold at FF through the cells that an ECO added, for
# its run record (make eco-paths CHECK_DEF=... CHECK_SPEF_DIR=...)
ECO_PATH_CELLS ?= *eco_cell_* *min_area*

eco-paths:
	@for corner in SS FF; do \
	  mkdir -p $(CHECK_DIR)/eco_paths; log=$(CHECK_DIR)/eco_paths/func_$$corner.log; \
	  spef=$(CHECK_SPEF_DIR)/$$corner.spef; \
	  CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$$spef CHECK_SDC=$(CHECK_SDC_func) CHECK_MODE=func CHECK_CORNER=$$corner \
	    ECO_CELLS='$(ECO_PATH_CELLS)' $(OPENROAD) -no_init -no_splash -exit scripts/eco_paths.tcl > $$log 2>&1; \
	  if grep -q '^REPORT eco paths' $$log; then sed -n '/^eco paths /,/^Startpoint/p' $$log | grep -v '^Startpoint'; \
	  else tail -n 5 $$log; echo "FAIL eco paths func $$corner: the session stopped, see $$log"; exit 1; fi; \
	done
