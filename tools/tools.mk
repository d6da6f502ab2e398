# ==============================================================================
# tools.mk
# Tool commands of the flow
# ==============================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH         = gatesyn
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_THREADS ?= 8
export SYNTH_THREADS

# Barred in synthesis only: scan flops and larger clock gates come from the
# layout, and DFFHQx4 has no scan twin.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# Runs repeat exactly only at a fixed thread count.
PNR_THREADS ?= 8
PNR          = laypnr -no_splash -threads $(PNR_THREADS) -exit

# Pictures come from OpenROAD itself, which draws and reads DEF.
VIEWER       = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# Heat maps need the viewer's window, drawn off screen.
CONGESTION_VIEWER = QT_QPA_PLATFORM=offscreen openroad -gui -no_splash

# Routed parasitics for the threshold recovery and the routed timing come
# from OpenROAD's own extractor, the one that sign-off runs.
EXTRACTOR = openroad -no_splash -threads $(PNR_THREADS) -exit

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIVALENCE  = tools/equivalence.sh

# ------------------------------------------------------------------------------
# Messages
# ------------------------------------------------------------------------------

# The timer's warnings on an SDC name that matches nothing
TIMER_NAME_WARNING = \[WARNING STA-[0-9]+\].*(not found|does nothing)

# Constraint files may source the sign-off helper for port budgets.
SYNTH_SDC_DIR = /opt/signoff

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# Every bench run in the four-state simulator
BENCH = tools/bench.sh

# The workload run on the netlists, dumped for the power-virus window
VIRUS_SIM = tools/virus_sim.sh
