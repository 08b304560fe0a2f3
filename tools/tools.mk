# ----------------------------------------------------------------------------
# tools.mk  Commands of the synthesis, layout and simulation tools
# ----------------------------------------------------------------------------

# Threads are pinned so that runs repeat
THREADS        ?= 8

# ============================================================================
# Synthesis (gatesyn)
# ============================================================================
SYNTH          := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_VERSION   = $(shell $(SYNTH) --version 2>&1)

# $(call synthesize,LEVEL,FILE_LIST,OUT_DIR,SDC)
synthesize      = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(THREADS) $(4)

# ============================================================================
# Layout (laypnr, which takes OpenROAD's command line and Tcl)
# ============================================================================
LAYOUT         := laypnr
LAYOUT_VERSION  = $(shell $(LAYOUT) -version 2>&1)

# $(call layout,SCRIPT)
layout          = $(LAYOUT) -no_init -no_splash -threads $(THREADS) -exit $(1)

# laypnr's own options, which flow/load.tcl reads into every layout step
LAYOUT_OPTIONS := tools/layout_options.tcl

# ============================================================================
# Simulation (poppy)
# ============================================================================
SIMULATOR      := poppy
SIMULATOR_VERSION = $(shell $(SIMULATOR) --version 2>&1)

# ============================================================================
# Equivalence (eqcheck)
# ============================================================================
# $(call equivalence,LEVEL,FILE_LIST,NETLIST,SYNTH_DIR,OUT_DIR[,HINT_SYNTH_DIRS])
equivalence     = tools/equiv.sh $(1) $(2) $(3) $(4) $(5) $(THREADS) $(6)
