# final rtl drop, built from a patched copy of the checkout in its own build folder
# The copy holds this file as well but no .git, so its own make defines none of these targets.
ifneq ($(wildcard .git),)

DROP := $(abspath $(BUILD)/drop)
DROP_SRC := $(DROP)/src
DROP_PATCHES := $(sort $(wildcard eco/symmetric-*.patch))
DROP_FILES := $(sort $(filter-out eco/%,$(wildcard $(shell git ls-files --cached --others --exclude-standard))))

# The copy is made again only when the sum of its files and patches changes. Files whose content
# is unchanged keep their dates in the copy, so the stages behind them are not rerun.
$(DROP)/src.sum: $(DROP_FILES) $(DROP_PATCHES)

$(DROP)/src.copied: $(DROP)/src.sum
	@test -n "$(DROP_PATCHES)" || { echo "drop: no eco/symmetric-*.patch to apply"; exit 1; }
	rm -rf $(DROP)/src.new
	mkdir -p $(DROP)/src.new $(DROP_SRC)
	@echo "drop: copying $(words $(DROP_FILES)) files"
	@cp -p --parents $(DROP_FILES) $(DROP)/src.new
	@for patch in $(abspath $(DROP_PATCHES)); do \
	  echo "drop: applying $$patch"; \
	  patch -d $(DROP)/src.new -p1 -s -N -r - --no-backup-if-mismatch < $$patch || exit 1; \
	done
	rsync -rcpi --delete $(DROP)/src.new/ $(DROP_SRC)/
	rm -rf $(DROP)/src.new
	touch $@

# stages of the base's own make, run in the copy
DROP_MAKE = $(MAKE) -C $(DROP_SRC) BUILD=$(DROP) BASE_PINS_DEF=$(abspath $(BUILD))/scc/floorplan.def
DROP_STAGES := synth-slice floorplan-slice place-slice cts-slice route-slice gds-slice views-slice \
  views-built synth-top floorplan-top place-top cts-top route-top gds-top views-top equiv-slice handoff

define drop_stage
.PHONY: drop-$(1)
drop-$(1): $(DROP)/src.copied
	$$(DROP_MAKE) $(1)
endef
$(foreach stage,$(DROP_STAGES),$(eval $(call drop_stage,$(stage))))

.PHONY: drop-src
drop-src: $(DROP)/src.copied

# the drop's slice views, committed under views/drop
.PHONY: drop-views-commit
drop-views-commit: drop-views-built
	mkdir -p views/drop
	cp $(addprefix $(DROP)/scc_slice/views_committed/,$(VIEW_FILES)) views/drop/

# every run of the copy's testbench, on the rtl of the drop; passes only with SIGNOFF PARTIAL
DROP_BENCH := $(DROP)/signoff/bench

.PHONY: drop-bench
drop-bench: $(DROP)/src.copied
	@mkdir -p $(DROP)/logs
	cd $(DROP_SRC) && signoff run signoff/scc.toml --only design,bench -j $(SIGNOFF_JOBS) \
	  --out $(DROP_BENCH) > $(DROP)/logs/bench.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)|test=' $(DROP)/logs/bench.log | head -n 40; \
	last="$$(tail -n 1 $(DROP)/logs/bench.log)"; \
	case "$$last" in "SIGNOFF PARTIAL"*) [ $$status -eq 0 ];; *) echo "drop-bench: ended with '$$last'"; false;; esac

.PHONY: clean-drop
clean-drop:
	rm -rf $(DROP)

endif
