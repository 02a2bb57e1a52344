# ============================================================================
# tools.mk : tool names, options and thread counts
# ============================================================================

# Threads for each run, pinned so that runs side by side share the machine
THREADS ?= 4

# Synthesis
SYNTH        ?= gatesyn
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route; stage scripts are OpenROAD Tcl
PNR     ?= laypnr
PNR_RUN  = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

# GDS merge and layout picture in KLayout's Python
PYTHON_EXE ?= python3
GDS_RUN     = $(PYTHON_EXE)
IMAGE_RUN   = $(PYTHON_EXE)

# Sign-off of the base design
SIGNOFF     ?= signoff
SIGNOFF_RUN  = $(SIGNOFF) run

# Simulation and equivalence, used by later stages
SIM   ?= poppy
EQUIV ?= eqcheck

# Log lines that fail the flow in CI: a constraint that matches nothing or
# does nothing, a constraint line that synthesis could not run, any error
CI_LOG_FAILURES = STA-036[0-9]|STA-0471|SDC-002\] constraints/|^Error|^ERROR|\[ERROR
