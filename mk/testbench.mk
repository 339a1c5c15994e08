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
