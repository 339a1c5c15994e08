include tools/checks.mk

# continuous integration
# Every step runs even after a failure, so that one run shows all that is wrong. Steps that read the
# placed slice are counted as failed, not run, when its placement failed.
CI_STEPS := model-tests signoff-scc signoff-scc_slice place-slice equiv-slice \
  early-scc_slice early-scc floorplan-slice utilization-slice vt-share-slice flat-bad-case \
  bench-bad-case power-sources-bad-case clock-latency-bad-case macro-places-bad-case drop-bench-bad-case \
  copy-timing copy-timing-bad-case
CI_AFTER_PLACE := equiv-slice early-scc_slice floorplan-slice utilization-slice vt-share-slice
CI_LOGS := build/ci
CI_JOBS ?= 4
CI_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci
ci:
	@mkdir -p $(CI_LOGS)
	@rm -f $(CI_LOGS)/result.txt
	@passed=0; failed=0; place_failed=; begin=$$(date +%s); : > $(CI_LOGS)/steps.txt; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  start=$$(date +%s); \
	  case " $(CI_AFTER_PLACE) " in \
	    *" $$step "*) blocked=$$place_failed;; \
	    *) blocked=;; \
	  esac; \
	  if [ -n "$$blocked" ]; then \
	    echo "ci: $$step not run, since place-slice failed"; status=1; \
	  else \
	    $(MAKE) --no-print-directory ci-$$step; status=$$?; \
	  fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ]; then result=PASS; passed=$$((passed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); [ $$step = place-slice ] && place_failed=1; fi; \
	  printf '%s  %-18s %6d s\n' $$result $$step $$seconds | tee -a $(CI_LOGS)/steps.txt; \
	done; \
	echo "== summary"; \
	cat $(CI_LOGS)/steps.txt; \
	echo "total $$(( $$(date +%s) - begin )) s"; \
	echo "$$passed passed, $$failed failed" | tee $(CI_LOGS)/result.txt; \
	[ $$failed -eq 0 ]

# platform views for the checks that read a DEF
CI_LEFS = $(shell echo 'source flow/lib/platform.tcl; puts [concat [list $$tech_lef] [cell_lefs] [macro_lefs]]' | tclsh)

# sign-off run that must end in SIGNOFF PARTIAL: configuration, output folder, options
define signoff_partial
	@mkdir -p $(CI_LOGS)
	set -o pipefail; signoff run $(1) -j $(CI_JOBS) --out $(2) $(3) 2>&1 | tee $(CI_LOGS)/$(notdir $(2)).log
	@last="$$(tail -n 1 $(CI_LOGS)/$(notdir $(2)).log)"; case "$$last" in "SIGNOFF PARTIAL "*) ;; \
	  *) echo "ci: $(1) did not end with SIGNOFF PARTIAL"; exit 1;; esac
endef

# A check of the project passes only with the exit status and the last line expected of it. Its bad
# case runs beside the real one in every step, to show that the check can still fail.
# arguments: log name, exit status, start of the last line, command
check_case = { $(4) > $(CI_LOGS)/$(1).log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL) ' $(CI_LOGS)/$(1).log; last="$$(tail -n 1 $(CI_LOGS)/$(1).log)"; \
  case "$$last" in "$(3)"*) [ $$status -eq $(2) ];; *) false;; esac \
  && echo "$(1): exit $$status, as expected" \
  || { echo "ci: $(1) exited $$status with '$$last', expected $(2) with '$(3)'"; false; }; }

.PHONY: ci-model-tests
ci-model-tests:
	@mkdir -p $(CI_LOGS)
	set -o pipefail; python3 -m unittest discover -s tests -p 'test_model.py' 2>&1 | tee $(CI_LOGS)/model-tests.log
	@grep -q '^Ran [1-9]' $(CI_LOGS)/model-tests.log || { echo "ci: no model test ran"; exit 1; }

.PHONY: ci-signoff-scc ci-signoff-scc_slice
ci-signoff-scc:
	$(call signoff_partial,signoff/scc.toml,build/signoff/ci-scc,--only $(CI_CHECKS))

ci-signoff-scc_slice:
	$(call signoff_partial,signoff/scc_slice.toml,build/signoff/ci-scc_slice,--only $(CI_CHECKS))

.PHONY: ci-place-slice ci-equiv-slice
ci-place-slice: place-slice

ci-equiv-slice: equiv-slice

.PHONY: ci-early-scc_slice ci-early-scc
ci-early-scc_slice: $(SLICE)/place.odb
	$(call signoff_partial,signoff/scc_slice.toml,build/signoff/ci-scc_slice.early,--early $(SLICE)/place.def)

ci-early-scc: synth-top
	$(call signoff_partial,signoff/scc.toml,build/signoff/ci-scc.early,--early $(TOP)/synth/scc.v)

.PHONY: ci-floorplan-slice ci-utilization-slice ci-vt-share-slice
ci-floorplan-slice: $(SLICE)/place.odb
	@mkdir -p $(CI_LOGS)
	@$(call check_case,floorplan-slice,0,floorplan check: all passed,\
	  FLOORPLAN_DEF=$(SLICE)/place.def FLOORPLAN_LEFS="$(CI_LEFS)" FLOORPLAN_SETTINGS=flow/scc_slice/setup.tcl \
	  openroad -exit -no_splash scripts/check_floorplan.tcl); good=$$?; \
	$(call check_case,floorplan-bad-case,1,floorplan check: 6 failed,\
	  FLOORPLAN_DEF=tests/cases/floorplan/bad_floorplan.def \
	  FLOORPLAN_LEFS="$(CI_LEFS) tests/cases/floorplan/scc_slice.lef" \
	  FLOORPLAN_SETTINGS=tests/cases/floorplan/settings.tcl \
	  openroad -exit -no_splash scripts/check_floorplan.tcl); bad=$$?; \
	[ $$good -eq 0 ] && [ $$bad -eq 0 ]

ci-utilization-slice: $(SLICE)/place.odb
	@mkdir -p $(CI_LOGS)
	@$(call check_case,utilization-slice,0,PASS utilization: ,\
	  LAYOUT_DEF=$(SLICE)/place.def LAYOUT_LEFS="$(CI_LEFS)" LAYOUT_SETTINGS=flow/scc_slice/setup.tcl \
	  openroad -exit -no_splash scripts/utilization.tcl); good=$$?; \
	$(call check_case,utilization-bad-case,1,FAIL utilization: 66.45% ,\
	  LAYOUT_DEF=tests/cases/ci/crowded.def LAYOUT_LEFS="$(CI_LEFS)" LAYOUT_SETTINGS=tests/cases/ci/settings.tcl \
	  openroad -exit -no_splash scripts/utilization.tcl); bad=$$?; \
	[ $$good -eq 0 ] && [ $$bad -eq 0 ]

# the flat timing script on its bad case; the real run needs both levels routed, so it is part of
# make signoff
.PHONY: ci-flat-bad-case ci-bench-bad-case ci-power-sources-bad-case ci-clock-latency-bad-case ci-macro-places-bad-case ci-drop-bench-bad-case
ci-flat-bad-case: flat-timing-bad-case
ci-bench-bad-case: bench-bad-case
ci-power-sources-bad-case: power-sources-bad-case
ci-clock-latency-bad-case: clock-latency-bad-case
ci-macro-places-bad-case: macro-places-bad-case
ci-drop-bench-bad-case: drop-bench-bad-case

.PHONY: ci-copy-timing ci-copy-timing-bad-case
ci-copy-timing: copy-timing
ci-copy-timing-bad-case: copy-timing-bad-case

ci-vt-share-slice: $(SLICE)/place.odb
	@mkdir -p $(CI_LOGS)
	@$(call check_case,vt-share-slice,0,PASS vt_share: ,\
	  LAYOUT_DEF=$(SLICE)/place.def LAYOUT_LEFS="$(CI_LEFS)" \
	  openroad -exit -no_splash scripts/vt_share.tcl); good=$$?; \
	$(call check_case,vt-share-bad-case,1,FAIL vt_share: SLVT 40.00% ,\
	  LAYOUT_DEF=tests/cases/ci/slvt_heavy.def LAYOUT_LEFS="$(CI_LEFS)" \
	  openroad -exit -no_splash scripts/vt_share.tcl); bad=$$?; \
	[ $$good -eq 0 ] && [ $$bad -eq 0 ]
