# =============================================================================
#  Makefile   Bridge protocol models and their fault variants
# =============================================================================
# Run from the top of the tree: make -C verif/murphi model
TOP       := $(abspath ../..)
MODEL_OUT ?= $(TOP)/build/bridge/murphi
export MODEL_OUT

CHECK := ./check.sh
PIPE  := bridge_pipe.m
MSG   := bridge_msg.m

.PHONY: all model models faults

all: model

model: models faults

# -----------------------------------------------------------------------------
#  Models, which must pass
# -----------------------------------------------------------------------------
models:
	@$(CHECK) pipe $(PIPE) pass
	@$(CHECK) msg  $(MSG)  pass

# -----------------------------------------------------------------------------
#  Fault variants, each of which must be caught
# -----------------------------------------------------------------------------
# The plan's threshold (pipeline words only, FLAGA tested every word) stalls
# mid-report, and the bridge reset and register traffic wait behind it.
faults:
	@$(CHECK) pipe_plan_threshold $(PIPE) \
	    "register access completes while reports are stalled" \
	    's/^  THRESHOLD     : 8;/  THRESHOLD     : 7;/' \
	    's/^  PER_WORD      : false;/  PER_WORD      : true;/'
	@$(CHECK) pipe_threshold_short $(PIPE) \
	    "word written to a full report socket" \
	    's/^  THRESHOLD     : 8;/  THRESHOLD     : 7;/'
	@$(CHECK) pipe_capture_early $(PIPE) \
	    "command word 0 not on DQ" \
	    's/cwait = 4 then/cwait = 3 then/'
	@$(CHECK) pipe_turnaround $(PIPE) \
	    "DQ driven by both sides" \
	    's/^      o_sloe := false;/      o_sloe := false; o_oe := true;/'
	@$(CHECK) msg_plan_threshold $(MSG) \
	    "deadlock" \
	    's/^  START_CHECK  : true;/  START_CHECK  : false;/'
	@$(CHECK) msg_reset_anytime $(MSG) \
	    "expected" \
	    's/^  AT_BOUNDARY  : true;/  AT_BOUNDARY  : false;/'
	@$(CHECK) msg_flush_uncounted $(MSG) \
	    "gap not counted as a drop" \
	    '/^  while ob_n > 0 do/,/^  end;/s/S_DROPPED/S_NONE/' \
	    '/^  while ob_n > 0 do/,/^  end;/s/^    drops := drops + 1;//'
