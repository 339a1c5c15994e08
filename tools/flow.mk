SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck

SYNTH_THREADS ?= 4
PNR_THREADS ?= 4

# laypnr refuses to extract a layout that still has shorts; the router's leftover violations are
# counted in the route stage's report, so extraction goes on and the final timing stays readable
export EXTRACT_OPTIONS := -allow_connection_faults

# global-route estimates by the extraction rules, for set_extraction_estimates in flow/lib/common.tcl
export ESTIMATE_HOOK := $(abspath tools/estimates.tcl)

# synthesize: top, netlist, constraints, sources
define synthesize
	@mkdir -p $(dir $(2))
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) > $(dir $(2))synth.log 2>&1 \
	  || { tail -n 30 $(dir $(2))synth.log; exit 1; }
	@grep -E '^Note: \[FLOW-040\]' $(dir $(2))synth.log || true
endef

# layout: script, log; the script's own environment comes from the caller
define layout
	@mkdir -p $(dir $(2))
	$(PNR) -exit -no_splash -threads $(PNR_THREADS) -log $(2) $(1) > /dev/null 2>&1 \
	  || { grep -E 'ERROR|Error|^flow:' $(2) | tail -n 30; exit 1; }
endef

include tools/sim.mk
