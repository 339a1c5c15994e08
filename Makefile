include tools/flow.mk

.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))

# A stage reruns only when the content of its inputs changes: each stage depends on a sum of its
# inputs, and the sum file is rewritten only when the sum differs.
%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# layout stage: design, stage, previous database or netlist, further inputs
define layout_stage
build/$(1)/$(2).sum: $(3) flow/$(1)/$(2).tcl flow/$(1)/setup.tcl $(FLOW_LIB) $(wildcard flow/$(1)/*.sdc) $(4)
build/$(1)/$(2).odb: build/$(1)/$(2).sum
	$$(call layout,flow/$(1)/$(2).tcl,build/$(1)/logs/$(2).log)
endef

# mask slice
SLICE := build/scc_slice
SLICE_RTL := rtl/scc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))

$(SLICE)/synth.sum: $(SLICE_RTL) tools/synth.tcl flow/lib/platform.tcl $(wildcard flow/scc_slice/*.sdc)
$(SLICE)/synth/scc_slice.v: $(SLICE)/synth.sum
	$(call synthesize,scc_slice,$@,flow/scc_slice/func.sdc,$(SLICE_RTL))

$(eval $(call layout_stage,scc_slice,floorplan,$(SLICE)/synth/scc_slice.v,flow/scc_slice/pdn.tcl $(wildcard flow/scan/swap.tcl)))
$(eval $(call layout_stage,scc_slice,place,$(SLICE)/floorplan.odb,$(wildcard flow/scan/stitch.tcl)))
$(eval $(call layout_stage,scc_slice,cts,$(SLICE)/place.odb,))
$(eval $(call layout_stage,scc_slice,route,$(SLICE)/cts.odb,))

# pictures from the stage's def, a layout and a wire demand map
$(SLICE)/%.png: $(SLICE)/%.odb flow/lib/picture.tcl flow/lib/platform.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(SLICE)/$*.def IMAGE=$@ HEAT_IMAGE=$(SLICE)/$*_demand.png \
	  openroad -exit -no_splash flow/lib/picture.tcl > $(SLICE)/logs/$*_picture.log 2>&1

.PHONY: synth-slice floorplan-slice place-slice cts-slice route-slice gds-slice views-slice slice
synth-slice: $(SLICE)/synth/scc_slice.v
floorplan-slice: $(SLICE)/floorplan.odb $(SLICE)/floorplan.png
place-slice: $(SLICE)/place.odb $(SLICE)/place.png
cts-slice: $(SLICE)/cts.odb
route-slice: $(SLICE)/route.odb
gds-slice: $(SLICE)/scc_slice.gds
views-slice: $(SLICE)/views/scc_slice.lef $(SLICE)/views/scc_slice_slow.lib $(SLICE)/views/scc_slice_fast.lib
slice: place-slice

# top, which reads the slice's views
.PHONY: top
top: views-slice

.PHONY: clean-slice
clean-slice:
	rm -rf $(SLICE)
