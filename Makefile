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

# BUILD moves every database out of build/, for a study beside the main run
BUILD ?= build

# layout stage: design, stage, previous database or netlist, further inputs
define layout_stage
$(BUILD)/$(1)/$(2).sum: $(3) flow/$(1)/$(2).tcl flow/$(1)/setup.tcl $(FLOW_LIB) $(wildcard flow/$(1)/*.sdc) $(4)
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	$$(call layout,flow/$(1)/$(2).tcl,$(BUILD)/$(1)/logs/$(2).log)
endef

# platform files, as flow/lib/platform.tcl names them
platform = $(shell echo 'source flow/lib/platform.tcl; puts [$(1)]' | tclsh)

# mask slice
SLICE := $(BUILD)/scc_slice
$(SLICE)/%: export BUILD_DIR = $(SLICE)
SLICE_RTL := rtl/scc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))

$(SLICE)/synth.sum: $(SLICE_RTL) tools/synth.tcl flow/lib/platform.tcl $(wildcard flow/scc_slice/*.sdc)
$(SLICE)/synth/scc_slice.v: $(SLICE)/synth.sum
	$(call synthesize,scc_slice,$@,flow/scc_slice/func.sdc,$(SLICE_RTL))

$(eval $(call layout_stage,scc_slice,floorplan,$(SLICE)/synth/scc_slice.v,flow/scc_slice/pdn.tcl $(wildcard flow/scan/swap.tcl)))
$(eval $(call layout_stage,scc_slice,place,$(SLICE)/floorplan.odb,flow/scc_slice/regions.tcl $(wildcard flow/scan/stitch.tcl)))
$(eval $(call layout_stage,scc_slice,cts,$(SLICE)/place.odb,flow/scan/reorder.tcl tools/net_layers.tcl))
$(eval $(call layout_stage,scc_slice,route,$(SLICE)/cts.odb,))
# contacts of the kit's cells, which the slice's ECO stage keeps the router's M1 off
CONTACTS_FILE := $(BUILD)/cell_contacts.tcl
$(CONTACTS_FILE): flow/lib/contacts.py flow/lib/platform.tcl
	@mkdir -p $(@D)
	klayout -zz -r flow/lib/contacts.py -rd "cell_gds=$(call platform,cell_gds)" -rd out_file=$@ \
	  > $(@D)/cell_contacts.log 2>&1 || { tail -n 20 $(@D)/cell_contacts.log; exit 1; }
$(SLICE)/%: export CELL_CONTACTS = $(abspath $(CONTACTS_FILE))

$(eval $(call layout_stage,scc_slice,eco,$(SLICE)/route.odb,flow/eco/common.tcl $(CONTACTS_FILE)))
$(eval $(call layout_stage,scc_slice,final,$(SLICE)/eco.odb,))

# gds: cell layouts merged under the final def; the sram macros stay as abstracts
$(SLICE)/scc_slice.gds: $(SLICE)/final.odb flow/lib/stream.py flow/lib/platform.tcl
	klayout -zz -r flow/lib/stream.py -rd def_file=$(SLICE)/final.def -rd gds_out=$@ -rd top=scc_slice \
	  -rd "lef_files=$(call platform,concat [list $$tech_lef] [cell_lefs] [macro_lefs])" \
	  -rd "cell_gds=$(call platform,cell_gds)" -rd "layer_tech=$(call platform,set layer_tech)" \
	  > $(SLICE)/logs/stream.log 2>&1 || { tail -n 20 $(SLICE)/logs/stream.log; exit 1; }

# views for the top, one corner a session; the abstract comes with the slow view
SLICE_VIEW_CORNERS := slow fast typical
# the same corners for the top's views, which mk/top.mk builds and the hand-off reads
TOP_VIEW_CORNERS := $(SLICE_VIEW_CORNERS)
$(SLICE)/views.sum: $(SLICE)/final.odb flow/scc_slice/views.tcl flow/scc_slice/setup.tcl $(FLOW_LIB) $(wildcard flow/scc_slice/*.sdc)

define slice_view
$(SLICE)/views/scc_slice_$(1).lib: export VIEW_CORNER = $(1)
$(SLICE)/views/scc_slice_$(1).lib: $(SLICE)/views.sum
	$$(call layout,flow/scc_slice/views.tcl,$(SLICE)/logs/views_$(1).log)
endef
$(foreach corner,$(SLICE_VIEW_CORNERS),$(eval $(call slice_view,$(corner))))
$(SLICE)/views/scc_slice.lef: $(SLICE)/views/scc_slice_slow.lib

# pictures from the stage's def, a layout and a wire demand map
$(SLICE)/%.png: $(SLICE)/%.odb flow/lib/picture.tcl flow/lib/platform.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(SLICE)/$*.def IMAGE=$@ HEAT_IMAGE=$(SLICE)/$*_demand.png \
	  openroad -exit -no_splash flow/lib/picture.tcl > $(SLICE)/logs/$*_picture.log 2>&1

.PHONY: synth-slice floorplan-slice place-slice cts-slice route-slice gds-slice views-slice slice
synth-slice: $(SLICE)/synth/scc_slice.v
floorplan-slice: $(SLICE)/floorplan.odb $(SLICE)/floorplan.png
place-slice: $(SLICE)/place.odb $(SLICE)/place.png
cts-slice: $(SLICE)/cts.odb
route-slice: $(SLICE)/final.odb $(SLICE)/route.png
gds-slice: $(SLICE)/scc_slice.gds
views-slice: $(SLICE)/views/scc_slice.lef $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE)/views/scc_slice_$(corner).lib)
slice: place-slice

# The slice's views as committed under views/REVISION, built again by every run so that sign-off
# holds the committed ones equal to them; make views-commit renews the committed copies.
VIEWS_REVISION ?= base
VIEW_FILES := scc_slice.lef $(foreach corner,$(SLICE_VIEW_CORNERS),scc_slice_$(corner).lib)
VIEWS_BUILT := $(SLICE)/views_committed
$(VIEWS_BUILT)/%: $(SLICE)/views/% tools/flow.mk
	$(call view_copy,$<,$@)

.PHONY: views-built views-commit
views-built: $(addprefix $(VIEWS_BUILT)/,$(VIEW_FILES))
views-commit: views-built
	mkdir -p views/$(VIEWS_REVISION)
	cp $(addprefix $(VIEWS_BUILT)/,$(VIEW_FILES)) views/$(VIEWS_REVISION)/

# the pictures in doc/images, reduced copies of the routed slice's and top's
.PHONY: readme-picture
readme-picture: $(SLICE)/route.png $(BUILD)/scc/route.png
	convert $(SLICE)/route.png -resize 760x doc/images/scc_slice_route.png
	convert $(BUILD)/scc/route.png -resize 1000x doc/images/scc_route.png

# top, which reads the slice's views
.PHONY: top
top: views-slice

.PHONY: clean-slice
clean-slice:
	rm -rf $(SLICE)

# top level and checks
include $(sort $(wildcard mk/*.mk))
