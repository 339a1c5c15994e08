# sign-off of both levels
# Every step runs even after a failure. The sign-off runs write the run table (--record) and leave
# their reports in build/signoff/NAME, where the top's levels check reads the slice's verdict.
SIGNOFF_LOGS := $(BUILD)/signoff-steps
SIGNOFF_JOBS ?= 4
SIGNOFF_BUILD := gds-slice views-slice views-built gds-top
SIGNOFF_RUNS := signoff-run-scc_slice signoff-run-scc
SIGNOFF_OWN := flat-timing flat-timing-bad-case outline-utilization-slice \
  final-utilization-slice final-utilization-top final-vt-share-slice final-vt-share-top \
  final-floorplan-slice final-floorplan-top \
  scan-flush-slice scan-flush-top scan-flush-bad-case \
  xprop-rtl-slice xprop-rtl xprop-slice xprop-top xprop-bad-cases bench-bad-case \
  power-sources-current power-sources-bad-case clock-latency clock-latency-bad-case cell-origin \
  copy-timing copy-timing-bad-case
SIGNOFF_STEPS := $(SIGNOFF_BUILD) $(SIGNOFF_RUNS) $(SIGNOFF_OWN) $(DROP_SIGNOFF_STEPS)

# the top's folder as mk/top.mk sets it, since this file is read first
TOP ?= $(BUILD)/scc

# The drop's layouts are built beside the base's sign-off runs, which leave cores free, and the steps
# that read them wait for that build.
SIGNOFF_AFTER_BUILD := $(SIGNOFF_RUNS) $(SIGNOFF_OWN) $(filter-out $(DROP_SIGNOFF_BUILD),$(DROP_SIGNOFF_STEPS))

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS); : > $(SIGNOFF_LOGS)/steps.txt; : > $(SIGNOFF_LOGS)/drop-build-steps.txt; \
	begin=$$(date +%s); \
	run_step() { \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$1 > $(SIGNOFF_LOGS)/$$1.log 2>&1; then result=PASS; else result=FAIL; fi; \
	  echo "== $$1"; tail -n 15 $(SIGNOFF_LOGS)/$$1.log; \
	  printf '%s  %-32s %6d s\n' $$result $$1 $$(( $$(date +%s) - start )) >> $$2; \
	}; \
	for step in $(SIGNOFF_BUILD); do run_step $$step $(SIGNOFF_LOGS)/steps.txt; done; \
	( for step in $(DROP_SIGNOFF_BUILD); do run_step $$step $(SIGNOFF_LOGS)/drop-build-steps.txt; done ) & drop_build=$$!; \
	for step in $(SIGNOFF_AFTER_BUILD); do \
	  case "$$step" in drop-*) \
	    if [ -n "$$drop_build" ]; then wait $$drop_build; drop_build=; cat $(SIGNOFF_LOGS)/drop-build-steps.txt >> $(SIGNOFF_LOGS)/steps.txt; fi;; \
	  esac; \
	  run_step $$step $(SIGNOFF_LOGS)/steps.txt; \
	done; \
	if [ -n "$$drop_build" ]; then wait $$drop_build; cat $(SIGNOFF_LOGS)/drop-build-steps.txt >> $(SIGNOFF_LOGS)/steps.txt; fi; \
	echo "== summary"; \
	cat $(SIGNOFF_LOGS)/steps.txt; \
	echo "total $$(( $$(date +%s) - begin )) s, logs in $(SIGNOFF_LOGS)"; \
	[ $$(wc -l < $(SIGNOFF_LOGS)/steps.txt) -eq $(words $(SIGNOFF_STEPS)) ] || { echo "signoff: steps missing from the summary"; exit 1; }; \
	! grep -q '^FAIL' $(SIGNOFF_LOGS)/steps.txt

# sign-off runs, each passing only with SIGNOFF PASS
# The top's configuration names build/ itself, so only the slice's run follows BUILD.
signoff_verdict = $(1) 2>&1 | tee $(SIGNOFF_LOGS)/$(2).out; \
  last="$$(tail -n 1 $(SIGNOFF_LOGS)/$(2).out)"; \
  case "$$last" in "SIGNOFF PASS"*) ;; *) echo "signoff: $(2) ended with '$$last'"; exit 1;; esac

.PHONY: $(SIGNOFF_RUNS)
signoff-run-scc_slice:
	@mkdir -p $(SIGNOFF_LOGS)
	@$(call signoff_verdict,signoff run signoff/scc_slice.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --record,scc_slice)

signoff-run-scc:
	@mkdir -p $(SIGNOFF_LOGS)
	@$(call signoff_verdict,signoff run signoff/scc.toml -j $(SIGNOFF_JOBS) --record,scc)

# A check passes with the exit status and a line expected of it, and a bad case expects its own
# failure, so a crash or a missing tool counts as a failure in both.
# arguments: log, exit status, line as an extended regular expression, command
expect_run = { mkdir -p $(dir $(1)); $(4) > $(1) 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|XPROP|SCAN FLUSH)' $(1) | grep -v '^PASS chain' | head -n 30; \
  if [ $$status -eq $(2) ] && grep -qE '$(3)' $(1); then echo "$(notdir $(1)): exit $$status, as expected"; \
  else echo "$(notdir $(1)): exit $$status, expected $(2) and a line '$(3)'"; false; fi; }

# layout checks on the final DEF of each level
TOP_LEFS = $(CI_LEFS) $(SLICE)/views/scc_slice.lef
FINAL_CHECKS := $(foreach level,slice top,final-utilization-$(level) final-vt-share-$(level) final-floorplan-$(level))
.PHONY: $(FINAL_CHECKS)

# layout check: level, DEF, LEFs, settings
define final_checks
final-utilization-$(1): $(2)
	@$$(call expect_run,$(SIGNOFF_LOGS)/utilization-$(1).log,0,^PASS utilization: ,\
	  LAYOUT_DEF=$(2) LAYOUT_LEFS="$(3)" LAYOUT_SETTINGS=$(4) openroad -exit -no_splash scripts/utilization.tcl)

final-vt-share-$(1): $(2)
	@$$(call expect_run,$(SIGNOFF_LOGS)/vt-share-$(1).log,0,^PASS vt_share: ,\
	  LAYOUT_DEF=$(2) LAYOUT_LEFS="$(3)" openroad -exit -no_splash scripts/vt_share.tcl)

final-floorplan-$(1): $(2)
	@$$(call expect_run,$(SIGNOFF_LOGS)/floorplan-$(1).log,0,^floorplan check: all passed,\
	  FLOORPLAN_DEF=$(2) FLOORPLAN_LEFS="$(3)" FLOORPLAN_SETTINGS=$(4) openroad -exit -no_splash scripts/check_floorplan.tcl)
endef
$(eval $(call final_checks,slice,$(SLICE)/final.def,$$(CI_LEFS),flow/scc_slice/setup.tcl))

# the slice outline against the specification's utilization, on the floorplan
.PHONY: outline-utilization-slice
outline-utilization-slice: $(SLICE)/floorplan.odb
	@$(call expect_run,$(SIGNOFF_LOGS)/outline-utilization-slice.log,0,^PASS utilization: ,\
	  LAYOUT_DEF=$(SLICE)/floorplan.def LAYOUT_LEFS="$(CI_LEFS)" LAYOUT_SETTINGS=flow/scc_slice/outline_target.tcl \
	  openroad -exit -no_splash scripts/utilization.tcl)
$(eval $(call final_checks,top,$(TOP)/final.def,$$(TOP_LEFS),flow/scc/setup.tcl))

# models for the netlist simulations
SIM_MODELS := $(BUILD)/sim-models
KIT_VERILOG = $(call platform,file join $$platform_dir verilog)

# The kit has cell models for RVT only. The LVT and SLVT cells have the same functions, so the models
# are renamed for each flavour, leaving out the kit's ICGx1, which sim/ replaces.
$(SIM_MODELS)/cells_%.v:
	@mkdir -p $(@D)
	cat $(KIT_VERILOG)/stdcell/asap7sc7p5t_*_RVT_TT_*.v $(KIT_VERILOG)/stdcell/empty.v \
	  | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e '/^module ICGx1_ASAP7_75t_L /,/^endmodule/d' > $@.new
	mv $@.new $@

# The kit's SRAM models OR a write into the stored word, so that a word written over unknown contents
# stays unknown. The copies store the written word, as the sign-off simulation does.
$(SIM_MODELS)/fakeram_%.v:
	@mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $(KIT_VERILOG)/fakeram_$*.v > $@.new
	@grep -q 'mem\[addr_in\] <= wd_in;' $@.new || { echo "no write found in $(KIT_VERILOG)/fakeram_$*.v"; exit 1; }
	mv $@.new $@

SIM_SRAMS := sim/fakeram7_64x256.sv $(SIM_MODELS)/fakeram_256x128.v $(SIM_MODELS)/fakeram_256x64.v
SIM_CELLS := $(SIM_MODELS)/cells_L.v $(SIM_MODELS)/cells_SL.v sim/ICGx1_ASAP7_75t_L.v

# netlists; a study can point these at another build
SLICE_NETLIST ?= $(SLICE)/final.v
TOP_NETLIST ?= $(TOP)/final.v

# scan flush of every chain, in cell models from the slow Liberty
SCAN := $(BUILD)/scan
SCAN_LIBS = $(call platform,cell_libs SS)
# the bad case takes the typical LVT Liberty that its README names
SCAN_CASE_LIBS = $(call platform,lrange [cell_libs TT] 0 4)
chain_range = $(shell echo 'source flow/$(1)/setup.tcl; set last 0; \
  foreach {clock range} $$scan_chain_ports { set last [expr {max($$last, [lindex $$range 1])}] }; puts 0-$$last' | tclsh)

$(SCAN)/slice/files.f: $(SLICE_NETLIST) scripts/scan_flush.tcl $(SIM_SRAMS)
	tclsh scripts/scan_flush.tcl -top scc_slice -chains $(call chain_range,scc_slice) -out $(@D) \
	  -liberty "$(SCAN_LIBS)" -models "$(SIM_SRAMS)" $(SLICE_NETLIST)

# The top's chains 0 to 63 pass through the slices, so the slice netlist is read with the top's.
$(SCAN)/top/files.f: $(TOP_NETLIST) $(SLICE_NETLIST) scripts/scan_flush.tcl $(SIM_SRAMS)
	tclsh scripts/scan_flush.tcl -top scc -chains $(call chain_range,scc) -out $(@D) \
	  -liberty "$(SCAN_LIBS)" -models "$(SIM_SRAMS)" $(SLICE_NETLIST) $(TOP_NETLIST)

$(SCAN)/case/files.f: tests/cases/scan/broken_chain.v scripts/scan_flush.tcl
	tclsh scripts/scan_flush.tcl -top scan_case -chains 0-1 -out $(@D) -liberty "$(SCAN_CASE_LIBS)" $<

.PHONY: scan-flush-slice scan-flush-top scan-flush-bad-case scan-flush
scan-flush-slice: $(SCAN)/slice/files.f
	@$(call expect_run,$(SCAN)/slice.log,0,^SCAN FLUSH PASS$$,$(call simulate,scan_flush_tb,$<))

scan-flush-top: $(SCAN)/top/files.f
	@$(call expect_run,$(SCAN)/top.log,0,^SCAN FLUSH PASS$$,$(call simulate,scan_flush_tb,$<))

scan-flush-bad-case: $(SCAN)/case/files.f
	@$(call expect_run,$(SCAN)/case.log,1,^SCAN FLUSH FAIL: 1 chains$$,$(call simulate,scan_flush_tb,$<))

scan-flush: scan-flush-slice scan-flush-top scan-flush-bad-case

# four-state runs from X through reset, on RTL and netlists
XPROP := $(BUILD)/xprop
XPROP_TOP_RTL := $(SLICE_RTL) $(sort $(wildcard rtl/top/*.sv))
XPROP_SLICE_BENCH := tb/xprop/scc_xprop_monitor.sv tb/xprop/scc_slice_xprop_tb.sv
XPROP_TOP_BENCH := tb/xprop/scc_xprop_monitor.sv tb/xprop/scc_xprop_tb.sv

# four-state run: name, bench top, files, exit status, expected line
define xprop_run
	@mkdir -p $(XPROP)
	@printf '%s\n' $(3) > $(XPROP)/$(1).f
	@$(call expect_run,$(XPROP)/$(1).log,$(4),$(5),$(call simulate,$(2),$(XPROP)/$(1).f))
endef

.PHONY: xprop-rtl-slice xprop-rtl xprop-slice xprop-top xprop-bad-cases xprop
xprop-rtl-slice: $(SIM_SRAMS)
	$(call xprop_run,rtl-slice,scc_slice_xprop_tb,$(SLICE_RTL) $(SIM_SRAMS) sim/ICGx1_ASAP7_75t_L.v \
	  $(XPROP_SLICE_BENCH),0,^XPROP PASS$$)

xprop-rtl: $(SIM_SRAMS)
	$(call xprop_run,rtl,scc_xprop_tb,$(XPROP_TOP_RTL) $(SIM_SRAMS) sim/ICGx1_ASAP7_75t_L.v $(XPROP_TOP_BENCH),0,^XPROP PASS$$)

xprop-slice: $(SLICE_NETLIST) $(SIM_CELLS) $(SIM_SRAMS)
	$(call xprop_run,slice,scc_slice_xprop_tb,$(SIM_CELLS) $(SIM_SRAMS) $(SLICE_NETLIST) $(XPROP_SLICE_BENCH),0,^XPROP PASS$$)

xprop-top: $(TOP_NETLIST) $(SLICE_NETLIST) $(SIM_CELLS) $(SIM_SRAMS)
	$(call xprop_run,top,scc_xprop_tb,$(SIM_CELLS) $(SIM_SRAMS) $(SLICE_NETLIST) $(TOP_NETLIST) $(XPROP_TOP_BENCH),0,^XPROP PASS$$)

# bad cases: the RTL with one control output left out of its reset
$(XPROP)/cases/scc_apb.sv: rtl/top/scc_apb.sv tests/cases/xprop/apb_pslverr_unreset.patch
$(XPROP)/cases/scc_slice.sv: rtl/slice/scc_slice.sv tests/cases/xprop/cand_valid_unreset.patch
$(XPROP)/cases/%.sv:
	@mkdir -p $(@D)
	patch -s -o - -r - $^ > $@.new
	mv $@.new $@

xprop-bad-cases: $(XPROP)/cases/scc_apb.sv $(XPROP)/cases/scc_slice.sv $(SIM_SRAMS)
	$(call xprop_run,case-top,scc_xprop_tb,$(filter-out rtl/top/scc_apb.sv,$(XPROP_TOP_RTL)) $(XPROP)/cases/scc_apb.sv \
	  $(SIM_SRAMS) sim/ICGx1_ASAP7_75t_L.v $(XPROP_TOP_BENCH),1,^XPROP apb_pslverr: unknown in [1-9])
	$(call xprop_run,case-slice,scc_slice_xprop_tb,$(filter-out rtl/slice/scc_slice.sv,$(SLICE_RTL)) \
	  $(XPROP)/cases/scc_slice.sv $(SIM_SRAMS) sim/ICGx1_ASAP7_75t_L.v $(XPROP_SLICE_BENCH),1,^XPROP cand_valid: unknown in [1-9])

xprop: xprop-rtl-slice xprop-rtl xprop-slice xprop-top xprop-bad-cases

# hand-off views of both levels
HANDOFF := $(BUILD)/handoff
HANDOFF_SDC_SCRIPT ?= scripts/mode_sdc.tcl
HANDOFF_MODES := func shift
HANDOFF_FILES := $(SLICE)/scc_slice.gds $(SLICE)/views/scc_slice.lef \
  $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE)/views/scc_slice_$(corner).lib) \
  $(SLICE)/final.v $(SLICE)/final.spef $(TOP)/scc.gds $(TOP)/views/scc.lef \
  $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP)/views/scc_$(corner).lib) $(TOP)/final.v $(TOP)/final.spef

# constraints per mode, written from the final database with every computed delay resolved
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2).sdc: export BUILD_DIR = $(3)
$(HANDOFF)/$(1)/$(1)_$(2).sdc: export SLICE_VIEWS = $(SLICE)/views
$(HANDOFF)/$(1)/$(1)_$(2).sdc: export HANDOFF_DESIGN = $(1)
$(HANDOFF)/$(1)/$(1)_$(2).sdc: export HANDOFF_MODE = $(2)
$(HANDOFF)/$(1)/$(1)_$(2).sdc: export HANDOFF_SDC = $(HANDOFF)/$(1)/$(1)_$(2).sdc
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(HANDOFF_SDC_SCRIPT) flow/$(1)/$(2).sdc
	@mkdir -p $$(@D)
	$$(call layout,$(HANDOFF_SDC_SCRIPT),$(HANDOFF)/logs/$(1)_$(2).log)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,scc_slice,$(mode),$(SLICE))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,scc,$(mode),$(TOP))))
HANDOFF_SDCS := $(foreach design,scc_slice scc,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(design)/$(design)_$(mode).sdc))

.PHONY: handoff handoff-collect
handoff: gds-slice views-slice gds-top views-top
	@$(MAKE) --no-print-directory handoff-collect

# Every input is looked for before any view is written, so that one run names all that is missing.
handoff-collect:
	@missing=0; for file in $(HANDOFF_FILES) $(SLICE)/final.odb $(TOP)/final.odb; do \
	  [ -s $$file ] || { echo "handoff: $$file is missing or empty"; missing=$$((missing + 1)); }; \
	done; [ $$missing -eq 0 ] || { echo "handoff: $$missing files missing"; exit 1; }
	@$(MAKE) --no-print-directory $(HANDOFF_SDCS)
	cp $(SLICE)/scc_slice.gds $(SLICE)/views/scc_slice.lef $(HANDOFF)/scc_slice/
	cp $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE)/views/scc_slice_$(corner).lib) $(HANDOFF)/scc_slice/
	cp $(SLICE)/final.v $(HANDOFF)/scc_slice/scc_slice.v
	cp $(SLICE)/final.spef $(HANDOFF)/scc_slice/scc_slice.spef
	cp $(TOP)/scc.gds $(TOP)/views/scc.lef $(HANDOFF)/scc/
	cp $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP)/views/scc_$(corner).lib) $(HANDOFF)/scc/
	cp $(TOP)/final.v $(HANDOFF)/scc/scc.v
	cp $(TOP)/final.spef $(HANDOFF)/scc/scc.spef
	cd $(HANDOFF) && find scc_slice scc -type f | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(wc -l < $(HANDOFF)/SHA256SUMS) views in $(HANDOFF)"

# The top's bump feed points for sign-off, committed as signoff/scc_power.toml, are written by the
# floorplan (flow/scc/bumps.tcl); the committed copy must match the current floorplan's.
POWER_SOURCES_HEADER := \# bump feed points of the top, written by flow/scc/bumps.tcl at the floorplan; make power-sources copies them here
.PHONY: power-sources power-sources-current power-sources-bad-case
power-sources: $(TOP)/floorplan.odb
	{ echo '$(POWER_SOURCES_HEADER)'; cat $(TOP)/power_sources.toml; } > signoff/scc_power.toml

# arguments: committed copy, floorplan's file
power_sources_match = { if tail -n +2 $(1) | cmp -s - $(2); then echo "PASS power sources: $(1) matches $(2)"; \
  else echo "FAIL power sources: $(1) differs from $(2); run make power-sources"; false; fi; }

power-sources-current: $(TOP)/floorplan.odb
	@$(call expect_run,$(SIGNOFF_LOGS)/power-sources.log,0,^PASS power sources,$(call power_sources_match,signoff/scc_power.toml,$(TOP)/power_sources.toml))

power-sources-bad-case:
	@$(call expect_run,$(SIGNOFF_LOGS)/power-sources-case.log,1,^FAIL power sources,\
	  $(call power_sources_match,tests/cases/power/scc_power.toml,tests/cases/power/power_sources.toml))
