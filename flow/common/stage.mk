# ------------------------------------------------------------------
# stage.mk
# Content-stamped stages and checks
# ------------------------------------------------------------------
# A stage runs only when the content of an input, a setting or its
# command line changed since it last succeeded, or when one of its
# outputs no longer holds what it wrote (flow/common/stage.py). Words
# '&&' in a command separate commands run in turn.
#
# STAGE_MODE=seed stamps outputs copied from a run of the same commit
# without running anything; STAGE_MODE=status lists what would run.

ifndef STAGE_MK
STAGE_MK    := 1
STAGE_MODE  ?= run
STAGE_TOOLS  = $(shell openroad -version 2>/dev/null) / $(shell yosys -V 2>/dev/null)

# Command-line variables that no stage or check reads, and
# TOP_FIX_ROUTE, which only changes the post-route ECO's command lines,
# which that stage's stamp holds
STAGE_FREE   = STAGE_MODE JOBS SIGNOFF_ARGS RELEASE_SIGNOFF RELEASE_DRY TOP_FIX_ROUTE

# $(call stage,STAMP,INPUTS,OUTPUTS,SETTINGS,COMMAND)
stage = STAGE_FREE='$(STAGE_FREE)' python3 -B flow/common/stage.py $(STAGE_MODE) --stamp $(1) --in $(2) --out $(3) \
  $(if $(strip $(4)),--set $(4)) -- $(5)
endif
