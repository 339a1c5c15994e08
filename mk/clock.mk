# clock insertion delay, skew and their parts, on the routed layouts of both levels
# The sessions read the final databases and parasitics as they stand, so no stage is rebuilt for
# them; an input that is missing fails its session.
CLOCK_OUT ?= $(BUILD)/clock
CLOCK_THREADS ?= 1
CLOCK_SLICE_DB ?= $(BUILD)/scc_slice/final.odb
CLOCK_SLICE_SPEF ?= $(BUILD)/scc_slice/final.spef
CLOCK_TOP_DB ?= $(BUILD)/scc/final.odb
CLOCK_TOP_SPEF ?= $(BUILD)/scc/final.spef
CLOCK_SLICE_VIEWS ?= $(BUILD)/scc_slice/views
CLOCK_LEVELS := slice top
CLOCK_CORNERS := slow fast
CLOCK_SESSIONS := $(foreach level,$(CLOCK_LEVELS),$(foreach corner,$(CLOCK_CORNERS),$(level)_$(corner)))

# one session a level and corner
clock-latency-slice_%: export CLOCK_LEVEL = slice
clock-latency-slice_%: export CLOCK_DB = $(CLOCK_SLICE_DB)
clock-latency-slice_%: export CLOCK_SPEF = $(CLOCK_SLICE_SPEF)
clock-latency-slice_%: export CLOCK_SDC = flow/scc_slice/func.sdc
clock-latency-top_%: export CLOCK_LEVEL = top
clock-latency-top_%: export CLOCK_DB = $(CLOCK_TOP_DB)
clock-latency-top_%: export CLOCK_SPEF = $(CLOCK_TOP_SPEF)
clock-latency-top_%: export CLOCK_SDC = flow/scc/func.sdc
clock-latency-top_%: export SLICE_VIEWS = $(CLOCK_SLICE_VIEWS)
clock-latency-%_slow: export CLOCK_CORNER = slow
clock-latency-%_fast: export CLOCK_CORNER = fast
clock-latency-%: export CLOCK_REPORT = $(CLOCK_OUT)/$(CLOCK_LEVEL)_$(CLOCK_CORNER).rpt
clock-latency-%: PNR_THREADS = $(CLOCK_THREADS)

.PHONY: $(addprefix clock-latency-,$(CLOCK_SESSIONS))
$(addprefix clock-latency-,$(CLOCK_SESSIONS)): clock-latency-%:
	$(call layout,scripts/clock_latency.tcl,$(CLOCK_OUT)/logs/$*.log)

# Every session runs even after a failure, and the table holds the four reports in turn. A session
# that leaves no report counts as failed. make -j 2 runs two sessions side by side.
.PHONY: clock-latency
clock-latency:
	@mkdir -p $(CLOCK_OUT)
	@rm -f $(CLOCK_OUT)/clock_latency.txt $(foreach session,$(CLOCK_SESSIONS),$(CLOCK_OUT)/$(session).rpt)
	-@$(MAKE) --no-print-directory -k $(addprefix clock-latency-,$(CLOCK_SESSIONS))
	@{ for session in $(CLOCK_SESSIONS); do \
	    if [ -s $(CLOCK_OUT)/$$session.rpt ]; then cat $(CLOCK_OUT)/$$session.rpt; \
	    else echo "FAIL clock latency $${session%_*} $${session#*_}: no report"; fi; echo; \
	  done; \
	  failed=$$(for session in $(CLOCK_SESSIONS); do tail -n 1 $(CLOCK_OUT)/$$session.rpt 2>/dev/null | grep -q '^PASS' || echo $$session; done | wc -l); \
	  if [ $$failed -eq 0 ]; then echo "PASS clock latency: $(words $(CLOCK_SESSIONS)) sessions"; \
	  else echo "FAIL clock latency: $$failed of $(words $(CLOCK_SESSIONS)) sessions failed"; fi; \
	} > $(CLOCK_OUT)/clock_latency.txt
	@grep -E '^(PASS|FAIL) clock latency' $(CLOCK_OUT)/clock_latency.txt
	@tail -n 1 $(CLOCK_OUT)/clock_latency.txt | grep -q '^PASS'

# bad cases under tests/cases/clock: the small layout with its faults, a corner that the flow does
# not have, and a database that does not exist; each must fail with the lines that its README lists
CLOCK_CASE := tests/cases/clock
CLOCK_CASE_OUT := $(BUILD)/clock-case
CLOCK_CASES := faults corner database

clock-latency-case-%: export CLOCK_LEVEL = slice
clock-latency-case-%: export CLOCK_CORNER = slow
clock-latency-case-%: export CLOCK_DB = $(CLOCK_CASE)/case.def
clock-latency-case-%: export CLOCK_SPEF = $(CLOCK_CASE)/case.spef
clock-latency-case-%: export CLOCK_SDC = $(CLOCK_CASE)/case.sdc
clock-latency-case-%: export CLOCK_REPORT = $(CLOCK_CASE_OUT)/$*.rpt
clock-latency-case-%: PNR_THREADS = 1
clock-latency-case-corner: export CLOCK_CORNER = typical
clock-latency-case-database: export CLOCK_DB = $(CLOCK_CASE)/missing.def

.PHONY: $(addprefix clock-latency-case-,$(CLOCK_CASES))
$(addprefix clock-latency-case-,$(CLOCK_CASES)): clock-latency-case-%:
	$(call layout,scripts/clock_latency.tcl,$(CLOCK_CASE_OUT)/logs/$*.log)

CLOCK_CASE_faults := FAIL clock latency slice slow: 3 faults
CLOCK_CASE_corner := FAIL clock latency slice typical: 1 fault
CLOCK_CASE_database := FAIL clock latency slice slow: 1 fault

.PHONY: clock-latency-bad-case
clock-latency-bad-case:
	@rm -f $(foreach case,$(CLOCK_CASES),$(CLOCK_CASE_OUT)/$(case).rpt)
	@failed=0; \
	$(foreach case,$(CLOCK_CASES), \
	  if $(MAKE) --no-print-directory clock-latency-case-$(case) > /dev/null 2>&1; then \
	    echo "clock-latency-bad-case: $(case) passed"; failed=1; \
	  else \
	    grep '^fault:' $(CLOCK_CASE_OUT)/$(case).rpt; \
	    last="$$(tail -n 1 $(CLOCK_CASE_OUT)/$(case).rpt 2>/dev/null)"; \
	    if [ "$$last" = "$(CLOCK_CASE_$(case))" ]; then echo "clock-latency-bad-case: $(case) failed as expected"; \
	    else echo "clock-latency-bad-case: $(case) ended with '$$last', expected '$(CLOCK_CASE_$(case))'"; failed=1; fi; \
	  fi;) \
	exit $$failed

# placed cells by origin, from the final databases of both levels
CELL_OUT ?= $(BUILD)/cells

cell-origin-slice: export CELL_DB = $(CLOCK_SLICE_DB)
cell-origin-top: export CELL_DB = $(CLOCK_TOP_DB)
cell-origin-%: export CELL_LEVEL = $*
cell-origin-%: export CELL_REPORT = $(CELL_OUT)/$*.rpt
cell-origin-%: PNR_THREADS = 1

.PHONY: cell-origin-slice cell-origin-top
cell-origin-slice cell-origin-top: cell-origin-%:
	$(call layout,scripts/cell_origin.tcl,$(CELL_OUT)/logs/$*.log)

.PHONY: cell-origin
cell-origin: cell-origin-slice cell-origin-top
	@cat $(CELL_OUT)/slice.rpt $(CELL_OUT)/top.rpt
