# the testbench's template sequences on a slice whose template store takes word 2 alone
BENCH_CASE := $(BUILD)/bench-case
BENCH_FILES := $(filter-out rtl/slice/scc_slice_templates.sv,$(SLICE_RTL)) $(BENCH_CASE)/scc_slice_templates.sv \
  $(sort $(wildcard rtl/top/*.sv)) $(SIM_SRAMS) sim/ICGx1_ASAP7_75t_L.v tb/scc_tb_pkg.sv tb/scc_tb_model.sv tb/scc_tb.sv

$(BENCH_CASE)/scc_slice_templates.sv: rtl/slice/scc_slice_templates.sv tests/cases/mutants/second_seen_stuck.patch
	@mkdir -p $(@D)
	patch -s -o - -r - $^ > $@.new
	mv $@.new $@

.PHONY: bench-bad-case
bench-bad-case: $(BENCH_FILES)
	@printf '%s\n' $(BENCH_FILES) > $(BENCH_CASE)/files.f
	@$(call expect_run,$(BENCH_CASE)/tables.log,1,after write sequence [0-9]+: slice template,\
	  $(call simulate,scc_tb,$(BENCH_CASE)/files.f) +test=tables +unit=1)
