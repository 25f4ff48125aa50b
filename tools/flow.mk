# ===========================================================================
# flow.mk      command lines of the synthesis and layout tools
# ===========================================================================

# ---------------------------------------------------------------------------
# Threads
# ---------------------------------------------------------------------------

# Pinned so that runs repeat and the shared machine keeps cores free.
SYNTH_THREADS := 4
PNR_THREADS   := 8

# ---------------------------------------------------------------------------
# Synthesis (gatesyn)
# ---------------------------------------------------------------------------

SYNTH_SCRIPT  := tools/synth.tcl
MODULE_REPORT := tools/module_report.py

# $(call synthesize,LOG)
synthesize = gatesyn $(SYNTH_SCRIPT) > $(1) 2>&1

# ---------------------------------------------------------------------------
# Place and route (laypnr)
# ---------------------------------------------------------------------------

# $(call place_and_route,SCRIPT,LOG)
place_and_route = laypnr -threads $(PNR_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null

# Options and commands of laypnr's own, which the layout scripts source
TOOL_HOOKS := tools/laypnr
export TOOL_HOOKS

# ---------------------------------------------------------------------------
# Tool inputs that the stage checksums follow
# ---------------------------------------------------------------------------

TOOL_INPUTS := tools/flow.mk
