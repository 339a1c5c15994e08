# the tables run and its slice of its own, on slice RTL with one change from tests/cases/mutants
BENCH_CASE := $(BUILD)/bench-case
BENCH_COMMON := $(sort $(wildcard rtl/top/*.sv)) $(SIM_SRAMS) sim/ICGx1_ASAP7_75t_L.v \
  tb/scc_tb_pkg.sv tb/scc_tb_model.sv tb/scc_tb.sv

# arguments: patch name, file that it changes, line that the run must fail with (no comma)
define bench_case
$(BENCH_CASE)/$(1)/$(notdir $(2)): $(2) tests/cases/mutants/$(1).patch
	@mkdir -p $$(@D)
	patch -s -o - -r - $$^ > $$@.new
	mv $$@.new $$@

.PHONY: bench-case-$(1)
bench-case-$(1): $(filter-out $(2),$(SLICE_RTL)) $(BENCH_CASE)/$(1)/$(notdir $(2)) $(BENCH_COMMON)
	@printf '%s\n' $$^ > $(BENCH_CASE)/$(1)/files.f
	@$$(call expect_run,$(BENCH_CASE)/$(1).log,1,$(3),\
	  $$(call simulate,scc_tb,$(BENCH_CASE)/$(1)/files.f) +test=tables +unit=1)
endef

$(eval $(call bench_case,second_seen_stuck,rtl/slice/scc_slice_templates.sv,after write sequence [0-9]+: slice template))
$(eval $(call bench_case,payload_gate_stuck,rtl/slice/scc_slice.sv,after one cycle of test mode: slice cand_valid 1. cand_hit [0x]))

.PHONY: bench-bad-case
bench-bad-case: bench-case-second_seen_stuck bench-case-payload_gate_stuck

# The copy timing check of the reset_core run reaches inside scc_apb, which the sign-off bench may
# not do, so it runs here on the RTL with its bind added to the bench.
COPY_TIMING := $(BUILD)/copy-timing
COPY_TIMING_FILES := $(SLICE_RTL) $(BENCH_COMMON) tb/scc_tb_copy_timing_bind.sv

.PHONY: copy-timing copy-timing-bad-case
copy-timing: $(COPY_TIMING_FILES)
	@mkdir -p $(COPY_TIMING)/rtl
	@printf '%s\n' $^ > $(COPY_TIMING)/rtl/files.f
	@$(call expect_run,$(COPY_TIMING)/rtl.log,0,^reset_core: [1-9][0-9]* reads of the copies judged,\
	  $(call simulate,scc_tb,$(COPY_TIMING)/rtl/files.f) +test=reset_core)
	@grep -q '^BENCH PASS' $(COPY_TIMING)/rtl.log || { echo "copy-timing: no BENCH PASS"; false; }

$(COPY_TIMING)/bad/scc_counters.sv: rtl/top/scc_counters.sv tests/cases/copy_timing/clear_at_reset_start.patch
	@mkdir -p $(@D)
	patch -s -o - -r - $^ > $@.new
	mv $@.new $@

copy-timing-bad-case: $(filter-out rtl/top/scc_counters.sv,$(COPY_TIMING_FILES)) $(COPY_TIMING)/bad/scc_counters.sv
	@printf '%s\n' $^ > $(COPY_TIMING)/bad/files.f
	@$(call expect_run,$(COPY_TIMING)/bad.log,1,changed [0-9.]+ ns before the apb_pclk edge that loads it,\
	  $(call simulate,scc_tb,$(COPY_TIMING)/bad/files.f) +test=reset_core)
