# =====================================================================
# tools.mk
# Tool commands and options of the flow
# =====================================================================

# ---------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------
SYNTH          := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_THREADS  ?= 4
SYNTH_EFFORT   ?= medium
SYNTH_RUN       = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_VERSION  := $(shell $(SYNTH) --version 2>/dev/null)

export SYNTH_THREADS SYNTH_EFFORT

# ---------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------
PNR            := laypnr
PNR_THREADS    ?= 4
PNR_RUN         = $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit
PNR_VERSION    := $(shell $(PNR) -version 2>/dev/null)

# Detailed routing may take twice the threads of the other steps
ROUTE_THREADS  ?= 8
PNR_ROUTE_RUN   = $(PNR) -no_init -no_splash -threads $(ROUTE_THREADS) -exit

# Hooks hold the router's own commands, which the flow sources by step
export PNR_HOOK_DIR := $(CURDIR)/tools/hooks

# The scan enable is under case analysis in every mode, and the router
# leaves such a port's net unbuffered unless told
export REPAIR_DESIGN_ARGS := -case_ports

# The router's warning that pins held constant on a block instance may
# make gates inside its timing view switch as one; the landing checks
# accept it only for the pins that TIED_MODEL_PINS names
export TIED_PINS_WARNING := STA-3793

# The tree builder's own limits: clock-pin slew aimed under the limit at
# the slow corner, and skew held so that port registers stay near the
# mean arrival that the port budgets count from
export CTS_ARGS := -max_slew 48 -max_skew 25

# ---------------------------------------------------------------------
# Simulation and equivalence
# ---------------------------------------------------------------------
SIM            := poppy
EQUIV          := eqcheck
