# ECO settings on top of the block's own

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../config.mk

# Repair after routing (ps), on the router's own extraction, with the
# margins of the release's post-route repair. That extraction read setup
# 8.7 ps under sign-off's on release 1.1 of pqi, so setup repair starts only
# where the slack nears zero, and the worst hold at FF up to 2.5 ps over it
# on the ECO trials (run 018), which the hold margin covers.
export ECO_SETUP_MARGIN  ?= 10
export ECO_HOLD_MARGIN   ?= 10
export ECO_REPAIR_ROUNDS ?= 3

# Start cells that repair may resize, by name
export ECO_RESIZE ?=
