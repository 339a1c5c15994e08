# sign-off of the final drop at both levels, against the base's final databases
# The copy holds this file as well but no .git, so its own make defines none of these targets. This
# file is read before drop.mk and signoff.mk, so their variables are used in recipes only.
ifneq ($(wildcard .git),)

DROP_SIGNOFF_OUT = $(abspath $(BUILD))/signoff
DROP_SIGNOFF_BUILD := drop-gds-slice drop-views-slice drop-views-built drop-gds-top
DROP_SIGNOFF_RUNS := drop-signoff-run-scc_slice drop-signoff-run-scc

# the project's own checks, run by the copy's make on the drop's layouts
DROP_OWN_CHECKS := final-utilization-slice final-utilization-top final-vt-share-slice final-vt-share-top \
  final-floorplan-slice final-floorplan-top scan-flush-slice scan-flush-top \
  xprop-rtl-slice xprop-rtl xprop-slice xprop-top flat-timing clock-latency power-sources-current copy-timing
DROP_PLACES := drop-macro-places-slice drop-macro-places-top macro-places-bad-case
DROP_SIGNOFF_STEPS := $(DROP_SIGNOFF_BUILD) $(DROP_SIGNOFF_RUNS) $(addprefix drop-,$(DROP_OWN_CHECKS)) $(DROP_PLACES)

.PHONY: drop-signoff
drop-signoff:
	@mkdir -p $(SIGNOFF_LOGS); : > $(SIGNOFF_LOGS)/drop-steps.txt; begin=$$(date +%s); \
	for step in $(DROP_SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; then result=PASS; else result=FAIL; fi; \
	  tail -n 15 $(SIGNOFF_LOGS)/$$step.log; \
	  printf '%s  %-32s %6d s\n' $$result $$step $$(( $$(date +%s) - start )) >> $(SIGNOFF_LOGS)/drop-steps.txt; \
	done; \
	echo "== summary"; \
	cat $(SIGNOFF_LOGS)/drop-steps.txt; \
	echo "total $$(( $$(date +%s) - begin )) s, logs in $(SIGNOFF_LOGS)"; \
	! grep -q '^FAIL' $(SIGNOFF_LOGS)/drop-steps.txt

# sign-off runs in the copy, each passing only with SIGNOFF PASS
# The copy's run table is the checkout's, renewed by --record, so it is copied back after the run.
# The drop's build folder is named through a link inside the copy, so that each run records its
# layout files by a path inside the project: the top's levels check finds the slice's run by the
# GDS that it judged, and with the folder named by its absolute path that run had recorded none.
# arguments: level, further options
drop_signoff_run = mkdir -p $(SIGNOFF_LOGS); ln -sfn $(DROP) $(DROP_SRC)/build; \
  ( cd $(DROP_SRC) && signoff run signoff/drop/$(1).toml -D build=build -D base=$(abspath $(BUILD)) $(2) \
    -j $(SIGNOFF_JOBS) --record --out $(DROP_SIGNOFF_OUT)/drop-$(1) ) 2>&1 | tee $(SIGNOFF_LOGS)/drop-$(1).out; \
  cmp -s $(DROP_SRC)/runs/signoff.csv runs/signoff.csv || cp $(DROP_SRC)/runs/signoff.csv runs/signoff.csv; \
  last="$$(tail -n 1 $(SIGNOFF_LOGS)/drop-$(1).out)"; \
  case "$$last" in "SIGNOFF PASS"*) ;; *) echo "signoff: drop $(1) ended with '$$last'"; exit 1;; esac

.PHONY: $(DROP_SIGNOFF_RUNS)
drop-signoff-run-scc_slice: drop-src
	@$(call drop_signoff_run,scc_slice,)

drop-signoff-run-scc: drop-src
	@$(call drop_signoff_run,scc,-D slice_report=$(DROP_SIGNOFF_OUT)/drop-scc_slice/report.json)

.PHONY: $(addprefix drop-,$(DROP_OWN_CHECKS))
$(addprefix drop-,$(DROP_OWN_CHECKS)): drop-%: drop-src
	$(DROP_MAKE) --no-print-directory $*

# every slice instance and SRAM macro where the base's final layout has it
DROP_TOP_LEFS = $(CI_LEFS) $(DROP)/scc_slice/views/scc_slice.lef

.PHONY: $(DROP_PLACES)
drop-macro-places-slice: drop-src
	@$(call expect_run,$(SIGNOFF_LOGS)/places-drop-slice.log,0,^macro places: all 9 held,\
	  PLACES_DEF=$(DROP)/scc_slice/final.def PLACES_BASE_DEF=$(SLICE)/final.def PLACES_LEFS="$(CI_LEFS)" \
	  openroad -exit -no_splash scripts/check_macro_places.tcl)

drop-macro-places-top: drop-src
	@$(call expect_run,$(SIGNOFF_LOGS)/places-drop-top.log,0,^macro places: all 8 held,\
	  PLACES_DEF=$(DROP)/scc/final.def PLACES_BASE_DEF=$(TOP)/final.def PLACES_LEFS="$(DROP_TOP_LEFS)" \
	  openroad -exit -no_splash scripts/check_macro_places.tcl)

macro-places-bad-case:
	@$(call expect_run,$(SIGNOFF_LOGS)/places-bad-case.log,1,^macro places: 5 failed against 6 macros,\
	  PLACES_DEF=tests/cases/macro_places/layout.def PLACES_BASE_DEF=tests/cases/macro_places/base.def \
	  PLACES_LEFS="$(CI_LEFS)" openroad -exit -no_splash scripts/check_macro_places.tcl)

endif
