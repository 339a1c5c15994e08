# top level, which reads the slice's views
TOP := $(BUILD)/scc
$(TOP)/%: export BUILD_DIR = $(TOP)
$(TOP)/%: export SLICE_VIEWS = $(SLICE)/views
TOP_RTL := rtl/scc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) rtl/slice/scc_slice.sv $(sort $(wildcard rtl/top/*.sv))
SLICE_VIEW_FILES := $(SLICE)/views/scc_slice.lef $(foreach corner,slow fast,$(SLICE)/views/scc_slice_$(corner).lib)

# the slice stands as a black box in the top's synthesis
$(TOP)/synth.sum: $(TOP_RTL) tools/synth.tcl flow/lib/platform.tcl $(wildcard flow/scc/*.sdc)
$(TOP)/synth/scc.v: export SYNTH_BLACKBOX = scc_slice
$(TOP)/synth/scc.v: $(TOP)/synth.sum
	$(call synthesize,scc,$@,flow/scc/func.sdc,$(TOP_RTL))

$(eval $(call layout_stage,scc,floorplan,$(TOP)/synth/scc.v $(SLICE_VIEW_FILES),flow/scc/pdn.tcl flow/scc/bumps.tcl flow/scan/swap.tcl))
$(eval $(call layout_stage,scc,place,$(TOP)/floorplan.odb,flow/scan/stitch.tcl))

$(TOP)/%.png: $(TOP)/%.odb flow/lib/picture.tcl flow/lib/platform.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/$*.def IMAGE=$@ HEAT_IMAGE=$(TOP)/$*_demand.png \
	  openroad -exit -no_splash flow/lib/picture.tcl > $(TOP)/logs/$*_picture.log 2>&1

.PHONY: synth-top floorplan-top place-top
synth-top: $(TOP)/synth/scc.v
floorplan-top: $(TOP)/floorplan.odb $(TOP)/floorplan.png
place-top: $(TOP)/place.odb $(TOP)/place.png
