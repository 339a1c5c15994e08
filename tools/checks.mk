# equivalence of the placed slice with its rtl
EQUIV_SLICE = $(SLICE)/equiv
EQUIV_BUDGET_S ?= 900
EQUIV_THREADS ?= 4
EQUIV_LIBS = $(shell echo 'source flow/lib/platform.tcl; puts [concat [cell_libs SS] [macro_libs]]' | tclsh)

# placed netlist, without taps, as the router holds it
$(EQUIV_SLICE)/place.v: export EQUIV_DB = $(SLICE)/place.odb
$(EQUIV_SLICE)/place.v: export EQUIV_NETLIST = $(EQUIV_SLICE)/place.v
$(EQUIV_SLICE)/place.v: $(SLICE)/place.odb tools/equiv/netlist.tcl
	$(call layout,tools/equiv/netlist.tcl,$(EQUIV_SLICE)/logs/netlist.log)

# scan outputs leave both designs, since the rtl ties them off and the netlist drives them from its chains
$(EQUIV_SLICE)/inputs/scc_slice.v: $(EQUIV_SLICE)/place.v tools/equiv/remove_ports.tcl
	@mkdir -p $(@D)
	tclsh tools/equiv/remove_ports.tcl $< $@ scan_out

$(EQUIV_SLICE)/inputs/ref.v: $(SLICE_RTL) flow/lib/platform.tcl
	@mkdir -p $(@D) $(EQUIV_SLICE)/logs
	$(SYNTH) ref --top scc_slice $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_SLICE)/findings.txt -o $@ $(SLICE_RTL) > $(EQUIV_SLICE)/logs/ref.log 2>&1 \
	  || { tail -n 20 $(EQUIV_SLICE)/logs/ref.log; exit 1; }

# The checker refuses paths through a link and inputs beside its job, so it runs in the real folder
# with every input one folder below. Only exit 0 is a proof: 2 is no answer, which can hide a fault.
.PHONY: equiv-slice
equiv-slice: $(EQUIV_SLICE)/inputs/scc_slice.v $(EQUIV_SLICE)/inputs/ref.v $(SLICE)/synth/scc_slice.v tools/equiv/job.yaml
	rm -rf $(EQUIV_SLICE)/inputs/stages
	cp -r $(SLICE)/synth/stages $(EQUIV_SLICE)/inputs/stages
	libs=$$(printf "'%s', " $(EQUIV_LIBS)); \
	sed -e 's|@TOP@|scc_slice|g' -e "s|@LIBERTY@|$${libs%, }|" -e "s|@CLOCKS@|'clk'|" \
	  -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' tools/equiv/job.yaml > $(EQUIV_SLICE)/job.yaml
	cd "$$(realpath $(EQUIV_SLICE))" && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E 'Verdict|\[(error|critical)\]' eqcheck.out | cut -c 1-400; \
	  echo "equivalence: $(EQCHECK) exited $$status in $$(realpath .)"; exit $$status; }
