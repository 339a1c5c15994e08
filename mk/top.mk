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
$(eval $(call layout_stage,scc,cts,$(TOP)/place.odb,))
$(eval $(call layout_stage,scc,route,$(TOP)/cts.odb,))
$(eval $(call layout_stage,scc,eco,$(TOP)/route.odb,flow/eco/common.tcl))
$(eval $(call layout_stage,scc,final,$(TOP)/eco.odb,))
# the scan chains are reordered in the clock tree stage
$(TOP)/cts.sum: flow/scan/reorder.tcl tools/net_layers.tcl
$(TOP)/place.sum: tools/repair.tcl

# gds: cell layouts and the slices' own layouts merged under the final def
$(TOP)/scc.gds: $(TOP)/final.odb $(SLICE)/scc_slice.gds $(SLICE)/views/scc_slice.lef flow/lib/stream.py flow/lib/platform.tcl
	klayout -zz -r flow/lib/stream.py -rd def_file=$(TOP)/final.def -rd gds_out=$@ -rd top=scc \
	  -rd "lef_files=$(call platform,concat [list $$tech_lef] [cell_lefs]) $(abspath $(SLICE)/views/scc_slice.lef)" \
	  -rd "cell_gds=$(call platform,cell_gds)" -rd "block_gds=$(abspath $(SLICE)/scc_slice.gds)" \
	  -rd "layer_tech=$(call platform,set layer_tech)" \
	  > $(TOP)/logs/stream.log 2>&1 || { tail -n 20 $(TOP)/logs/stream.log; exit 1; }

# views of the block for the chip, one corner a session; the abstract comes with the slow view
$(TOP)/views.sum: $(TOP)/final.odb flow/scc/views.tcl flow/scc/setup.tcl $(FLOW_LIB) $(wildcard flow/scc/*.sdc) \
  $(SLICE)/views/scc_slice.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(SLICE)/views/scc_slice_$(corner).lib)

define top_view
$(TOP)/views/scc_$(1).lib: export VIEW_CORNER = $(1)
$(TOP)/views/scc_$(1).lib: $(TOP)/views.sum
	$$(call layout,flow/scc/views.tcl,$(TOP)/logs/views_$(1).log)
endef
$(foreach corner,$(TOP_VIEW_CORNERS),$(eval $(call top_view,$(corner))))
$(TOP)/views/scc.lef: $(TOP)/views/scc_slow.lib

$(TOP)/%.png: $(TOP)/%.odb flow/lib/picture.tcl flow/lib/platform.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/$*.def IMAGE=$@ HEAT_IMAGE=$(TOP)/$*_demand.png \
	  BLOCK_LEFS=$(abspath $(SLICE)/views/scc_slice.lef) \
	  openroad -exit -no_splash flow/lib/picture.tcl > $(TOP)/logs/$*_picture.log 2>&1

.PHONY: synth-top floorplan-top place-top cts-top route-top gds-top views-top
synth-top: $(TOP)/synth/scc.v
floorplan-top: $(TOP)/floorplan.odb $(TOP)/floorplan.png
place-top: $(TOP)/place.odb $(TOP)/place.png
cts-top: $(TOP)/cts.odb
route-top: $(TOP)/final.odb $(TOP)/route.png
gds-top: $(TOP)/scc.gds
views-top: $(TOP)/views/scc.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP)/views/scc_$(corner).lib)
