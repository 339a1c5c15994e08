# flat timing across the hierarchy
# The sessions only read the final netlists and parasitics, so no stage is rebuilt for them; an
# input that is missing fails its session.
FLAT_OUT ?= $(BUILD)/flat
FLAT_TOP_NETLIST ?= $(BUILD)/scc/final.v
FLAT_TOP_SPEF ?= $(BUILD)/scc/final.spef
FLAT_SLICE_NETLIST ?= $(BUILD)/scc_slice/final.v
FLAT_SLICE_SPEF ?= $(BUILD)/scc_slice/final.spef
FLAT_THREADS ?= 1
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# one session a mode and corner
define flat_session
.PHONY: flat-timing-$(1)_$(2)
flat-timing-$(1)_$(2): export FLAT_MODE = $(1)
flat-timing-$(1)_$(2): export FLAT_CORNER = $(2)
flat-timing-$(1)_$(2): export FLAT_SDC = flow/scc/$(1).sdc
flat-timing-$(1)_$(2): export FLAT_SLICE_SDC = flow/scc_slice/$(1).sdc flow/scc_slice/interface.sdc
flat-timing-$(1)_$(2): export FLAT_REPORT = $(FLAT_OUT)/$(1)_$(2).rpt
flat-timing-$(1)_$(2): export FLAT_LOG = $(FLAT_OUT)/logs/$(1)_$(2).log
flat-timing-$(1)_$(2):
	$$(call layout,scripts/flat_timing.tcl,$(FLAT_OUT)/logs/$(1)_$(2).log)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

flat-timing-%: export FLAT_TOP_NETLIST := $(FLAT_TOP_NETLIST)
flat-timing-%: export FLAT_TOP_SPEF := $(FLAT_TOP_SPEF)
flat-timing-%: export FLAT_SLICE_NETLIST := $(FLAT_SLICE_NETLIST)
flat-timing-%: export FLAT_SLICE_SPEF := $(FLAT_SLICE_SPEF)
flat-timing-%: export FLAT_DEVELOPMENT = 0
flat-timing-%: PNR_THREADS = $(FLAT_THREADS)

# Every session runs even after a failure, and a session that leaves no summary counts as failed.
# make -j 2 runs two sessions side by side.
FLAT_HEADER := $(shell printf '%-6s %-6s %10s %10s %10s %10s %10s %10s  %s' mode corner 'setup WNS' 'setup TNS' failing 'hold WNS' 'hold TNS' failing result)

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/summary.txt $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(session).summary)
	-@$(MAKE) --no-print-directory -k $(addprefix flat-timing-,$(FLAT_SESSIONS))
	@{ echo "Flat timing across the hierarchy, slack in ps"; echo; echo "$(FLAT_HEADER)"; \
	  for session in $(FLAT_SESSIONS); do \
	    if [ -s $(FLAT_OUT)/$$session.summary ]; then head -n 1 $(FLAT_OUT)/$$session.summary; \
	    else printf '%-6s %-6s %10s %10s %10s %10s %10s %10s  FAIL (no result)\n' $${session%_*} $${session#*_} - - - - - -; fi; \
	  done; echo; echo "Worst paths"; \
	  for session in $(FLAT_SESSIONS); do tail -n +2 $(FLAT_OUT)/$$session.summary 2>/dev/null; done; echo; \
	  failed=$$(for session in $(FLAT_SESSIONS); do head -n 1 $(FLAT_OUT)/$$session.summary 2>/dev/null | grep -q '  PASS' || echo $$session; done | wc -l); \
	  if [ $$failed -eq 0 ]; then echo "PASS flat timing: $(words $(FLAT_SESSIONS)) sessions"; \
	  else echo "FAIL flat timing: $$failed of $(words $(FLAT_SESSIONS)) sessions failed"; fi; \
	} > $(FLAT_OUT)/summary.txt
	@cat $(FLAT_OUT)/summary.txt
	@tail -n 1 $(FLAT_OUT)/summary.txt | grep -q '^PASS'

# bad case: one session on the small design under tests/cases/flat, which must fail with the
# faults that its README lists
FLAT_CASE := tests/cases/flat
FLAT_CASE_OUT := $(BUILD)/flat-case
FLAT_CASE_VERDICT := FAIL flat timing func slow: 10 faults

.PHONY: flat-timing-case
flat-timing-case: export FLAT_MODE = func
flat-timing-case: export FLAT_CORNER = slow
flat-timing-case: export FLAT_TOP = flat_case
flat-timing-case: export FLAT_SLICE = flat_block
flat-timing-case: export FLAT_SDC = $(FLAT_CASE)/top.sdc
flat-timing-case: export FLAT_SLICE_SDC = $(FLAT_CASE)/block.sdc
flat-timing-case: export FLAT_TOP_NETLIST = $(FLAT_CASE)/top.v
flat-timing-case: export FLAT_TOP_SPEF = $(FLAT_CASE)/top.spef
flat-timing-case: export FLAT_SLICE_NETLIST = $(FLAT_CASE)/block.v
flat-timing-case: export FLAT_SLICE_SPEF = $(FLAT_CASE)/block.spef
flat-timing-case: export FLAT_REPORT = $(FLAT_CASE_OUT)/func_slow.rpt
flat-timing-case: export FLAT_LOG = $(FLAT_CASE_OUT)/logs/func_slow.log
flat-timing-case: export FLAT_DEVELOPMENT = 0
flat-timing-case: PNR_THREADS = 1
flat-timing-case:
	$(call layout,scripts/flat_timing.tcl,$(FLAT_CASE_OUT)/logs/func_slow.log)

.PHONY: flat-timing-bad-case
flat-timing-bad-case:
	@rm -f $(FLAT_CASE_OUT)/func_slow.rpt
	@if $(MAKE) --no-print-directory flat-timing-case > /dev/null 2>&1; then \
	  echo "flat-timing-bad-case: the session passed on the bad case"; exit 1; fi
	@grep '^fault:' $(FLAT_CASE_OUT)/func_slow.rpt
	@last="$$(tail -n 1 $(FLAT_CASE_OUT)/func_slow.rpt)"; \
	  if [ "$$last" = "$(FLAT_CASE_VERDICT)" ]; then echo "flat-timing-bad-case: failed as expected"; \
	  else echo "flat-timing-bad-case: ended with '$$last', expected '$(FLAT_CASE_VERDICT)'"; exit 1; fi
