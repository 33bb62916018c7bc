# Tool command lines, included by the project's Makefile

THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS PLATFORM_DIR

# Synthesis: TOP OUT_DIR SDC RTL..
SYNTHESIZE = gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1

# Layout stage: LEVEL OUT_DIR SCRIPT LOG
# The thread count comes from the environment, so that it stays out of the stage hashes:
# the router's results were seen not to depend on it.
LAYOUT = LEVEL=$(1) FLOW_OUT=$(2) ROUTED_REPAIR=tools/routed_repair.tcl CLOCK_TREE=tools/clock_tree.tcl laypnr -threads $$THREADS -no_init -no_splash -exit $(3) > $(2)/$(4).log 2>&1

# Pictures: DEF-reading script, in the open GUI build without a display
PICTURE = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1

# Content hash of files, for stages that rerun only when their inputs change
HASH = sha256sum

# Extraction of a routed stage by the stock build, from its DEF: LEVEL OUT_DIR SCRIPT LOG
STOCK_EXTRACT = LEVEL=$(1) FLOW_OUT=$(2) openroad -threads $(THREADS) -no_init -no_splash -exit $(3) > $(2)/$(4).log 2>&1
