# -----------------------------------------------------------------------------
# simulation.mk    Simulator command lines of the scan and reset checks
# -----------------------------------------------------------------------------

POPPY ?= poppy

# $(call simulate,TOP,DEFINES,FILES) runs at once in four states and exits
# non-zero on an error or a failed assertion.
simulate = $(POPPY) sim --threads $(THREADS) --top $(1) $(addprefix -D,$(2)) $(3)

# Netlists run from unknown flop states, with the cells' timing blocks off.
simulate_gates = $(call simulate,$(1),$(2),$(3)) -nospecify

# $(call simulate_timed,TOP,DEFINES,FILES) runs a netlist on one thread with
# the delays of the SDF that the bench annotates, the late values of each
# triple. Timing checks report their failures, but notifiers stay at rest, so
# a flop that samples a changing input takes the value that its own path
# brings to the edge instead of going unknown.
simulate_timed = $(POPPY) sim --threads 1 --top $(1) $(addprefix -D,$(2)) $(3) -sdf_mtm max +no_notifier

# Message of an SDF whose entries did not all find their cells
SDF_UNAPPLIED = entries were not applied
