# the final drop's testbench on the drop's rtl with one change from tests/cases/mutants-drop
# The copy holds this file as well but no .git, so its own make defines none of these targets.
ifneq ($(wildcard .git),)

DROP_CASE := $(abspath $(BUILD)/drop/bench-case)
DROP_COPY := $(abspath $(BUILD)/drop/src)
DROP_COPIED := $(abspath $(BUILD)/drop/src.copied)
DROP_CASE_RTL := rtl/scc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv))
DROP_CASE_MODELS := $(abspath sim/fakeram7_64x256.sv $(BUILD)/sim-models/fakeram_256x128.v \
  $(BUILD)/sim-models/fakeram_256x64.v sim/ICGx1_ASAP7_75t_L.v)
DROP_CASE_BENCH := $(addprefix $(DROP_COPY)/,tb/scc_tb_pkg.sv tb/scc_tb_model.sv tb/scc_tb.sv)

# The run starts in the copy, whose bench reads its vectors from tests/cases/symmetric there. The
# changed file keeps its place in the list, because the package must come first.
# arguments: patch name, file that it changes, plusargs of the run, line that the run must fail with (no comma)
define drop_bench_case
$(DROP_CASE)/$(1)/$(notdir $(2)): $(DROP_COPIED) tests/cases/mutants-drop/$(1).patch
	@mkdir -p $$(@D)
	patch -s -o - -r - $(DROP_COPY)/$(2) tests/cases/mutants-drop/$(1).patch > $$@.new
	mv $$@.new $$@

.PHONY: drop-bench-case-$(1)
drop-bench-case-$(1): $(DROP_CASE)/$(1)/$(notdir $(2)) $(DROP_CASE_MODELS)
	@printf '%s\n' $(DROP_CASE_MODELS) $(foreach file,$(DROP_CASE_RTL),$(if $(filter $(2),$(file)),$(DROP_CASE)/$(1)/$(notdir $(2)),$(DROP_COPY)/$(file))) \
	  $(DROP_CASE_BENCH) > $(DROP_CASE)/$(1)/files.f
	@cd $(DROP_COPY) && $$(call expect_run,$(DROP_CASE)/$(1).log,1,$(4),\
	  $$(call simulate,scc_tb,$(DROP_CASE)/$(1)/files.f) $(3))
endef

$(eval $(call drop_bench_case,id_revision_one,rtl/top/scc_apb.sv,+test=symmetric_cases,ID reads 5cc001))
$(eval $(call drop_bench_case,reverse_valid_ignored,rtl/slice/scc_slice_way.sv,+test=symmetric_cases,reverse direction of a rule with zero spare bits: ))
$(eval $(call drop_bench_case,orientation_ignored,rtl/slice/scc_slice_way.sv,+test=symmetric_cases,forward hit at way 1: ))
$(eval $(call drop_bench_case,reverse_si_kept,rtl/slice/scc_slice_way.sv,+test=symmetric_cases,SI [0-9]+ in the header. expected [0-9a-f]+ and 255))
$(eval $(call drop_bench_case,tie_exchanged,rtl/scc_pkg.sv,+test=symmetric_cases,tie. orientation 0: ))
$(eval $(call drop_bench_case,hash_keeps_ingress,rtl/top/scc_delay_line.sv,+test=symmetric_cases,UDP source port [0-9a-f]+. the other direction left with))
$(eval $(call drop_bench_case,hash_constant_twice,rtl/top/scc_delay_line.sv,+test=symmetric_cases,key 0 leaves with UDP source port c000. expected F6B8))
$(eval $(call drop_bench_case,flags_reverse_stuck,rtl/slice/scc_slice.sv,+test=tables +unit=1,reverse hit: slice cand_flags.1. 0. expected 1))
$(eval $(call drop_bench_case,spare_uncorrected,rtl/slice/scc_slice_way.sv,+test=spare_ecc,winner slice 3))

DROP_BENCH_CASES := id_revision_one reverse_valid_ignored orientation_ignored reverse_si_kept tie_exchanged \
  hash_keeps_ingress hash_constant_twice flags_reverse_stuck spare_uncorrected

.PHONY: drop-bench-bad-case
drop-bench-bad-case: $(addprefix drop-bench-case-,$(DROP_BENCH_CASES))

endif
