# ============================================================================
# flow.mk  Tool commands of the synthesis and layout steps
# ============================================================================

# The Makefile calls these macros and names no tool itself. A step's inputs
# come as arguments, its settings as environment variables of the scripts.

SYNTH_VERSION  := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)
SYNTH_EFFORT   ?= medium

# ============================================================================
# Synthesis
# ============================================================================

# run_synth TOP, OUT_DIR, FILES, SDC, BLACKBOXES, MACRO_LIBS, PARAMETERS
define run_synth
	@mkdir -p $2
	env SYNTH_TOP=$1 SYNTH_OUT=$2 SYNTH_FILES="$3" SYNTH_SDC=$4 \
	  SYNTH_BLACKBOXES="$5" MACRO_LIBS="$6" SYNTH_PARAMETERS="$7" \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) THREADS=$(THREADS) \
	  gatesyn tools/synth.tcl > $2/$1.log 2>&1 || { tail -20 $2/$1.log; exit 1; }
	@grep -E 'FLOW-04[0-6]' $2/$1.log || true
endef

# ============================================================================
# Layout
# ============================================================================

# run_layout SCRIPT, LOG, with the stage's variables in the environment
define run_layout
	laypnr -exit $1 > $2 2>&1 || { tail -20 $2; exit 1; }
endef
