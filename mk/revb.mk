# revision B of the slice: the frozen RTL with the patches of eco/, and one ECO on revision A's routed slice
REVB_DIR := build/revb

# a patch goes to the copy of the one folder that all its targets lie in (patch -p1 names)
eco_patches = $(foreach patch,$(sort $(wildcard eco/*.patch)),$(if $(call patch_folders,$(patch)),$(if $(filter-out $(1),$(call patch_folders,$(patch))),,$(patch))))
patch_folders = $(sort $(shell sed -n 's|^+++ [^/]*/\([^/]*\)/.*|\1|p' $(1)))
REVB_RTL_PATCHES := $(call eco_patches,rtl)
REVB_TB_PATCHES := $(call eco_patches,tb)

.PHONY: revb-rtl revb-tb revb-slice revb-eco-bad clean-revb

revb-rtl: $(REVB_DIR)/rtl.done
revb-tb: $(REVB_DIR)/tb.done
revb-slice: revb-eco-bad $(REVB_DIR)/nst_slice/final/nst_slice.gds $(REVB_DIR)/nst_slice/timing.txt $(REVB_DIR)/nst_slice/synth/synth.v
	@cat $(REVB_DIR)/nst_slice/eco/summary.txt $(REVB_DIR)/nst_slice/timing.txt

# copies of rtl/ and tb/, made again when a source or a patch changes in content
define revb_copy
$(REVB_DIR)/$(1).sha256: FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(sort $$(shell find $(1) -type f)) $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(REVB_DIR)/$(1).done: $(REVB_DIR)/$(1).sha256
	rm -rf $(REVB_DIR)/$(1) $$@
	cp -r $(1) $(REVB_DIR)/$(1)
	for patch in $(2); do \
	  patch -d $(REVB_DIR) -p1 --batch --forward --no-backup-if-mismatch < $$$$patch || exit 1; \
	done
	touch $$@
endef
$(eval $(call revb_copy,rtl,$(REVB_RTL_PATCHES)))
$(eval $(call revb_copy,tb,$(REVB_TB_PATCHES)))

# the ECO on revision A's routed slice, which make builds first
revb_eco_inputs = build/nst_slice/final/nst_slice.odb build/nst_slice/route/nst_slice.spef constraints/nst_slice_func.sdc \
  $(flow_lib) flow/nst_slice/setup.tcl flow/nst_slice/revb_eco.tcl

$(REVB_DIR)/nst_slice/eco/inputs.sha256: build/nst_slice/route/done FORCE
	@mkdir -p $(@D)
	@sha256sum $(revb_eco_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REVB_DIR)/nst_slice/eco/done: $(REVB_DIR)/nst_slice/eco/inputs.sha256
	@rm -f $@
	REVB_DIR=$(REVB_DIR) /usr/bin/time -v -o $(@D)/time.txt $(PNR_RUN) flow/nst_slice/revb_eco.tcl > $(@D)/run.log 2>&1 || { tail -40 $(@D)/run.log; exit 1; }
	touch $@

# the change count must stop the ECO once, on a limit below the change
revb-eco-bad: build/nst_slice/route/done
	@rm -rf $(REVB_DIR)/eco_bad && mkdir -p $(REVB_DIR)/eco_bad
	@if REVB_DIR=$(REVB_DIR)/eco_bad REVB_MAX_CHANGED=10 $(PNR_RUN) flow/nst_slice/revb_eco.tcl > $(REVB_DIR)/eco_bad/run.log 2>&1; then \
	  echo "revb-eco-bad: the ECO passed a limit of 10 cells"; exit 1; \
	fi
	@grep -q "cells, more than 10" $(REVB_DIR)/eco_bad/run.log || { echo "revb-eco-bad: the ECO stopped without the count verdict"; tail -5 $(REVB_DIR)/eco_bad/run.log; exit 1; }
	@echo "revb-eco-bad: the ECO stopped at a limit of 10 cells as it should"

$(REVB_DIR)/nst_slice/final/nst_slice.gds: $(REVB_DIR)/nst_slice/eco/done
	$(KLAYOUT) -zz -rd in_def=$(@D)/nst_slice.def -rd top=nst_slice -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd lefs="$(kit_lefs) $(macro_lefs_nst_slice)" -rd gds="$(kit_gds)" -rd allow_empty='fake.*' \
	  -rd out=$@ -r scripts/merge_gds.py > $(@D)/merge.log 2>&1 || { tail -20 $(@D)/merge.log; exit 1; }
	@tail -1 $(@D)/merge.log

# setup and hold of both revisions in both modes, one mode and layout a session
revb_odb_reva = build/nst_slice/final/nst_slice.odb
revb_spef_reva = build/nst_slice/route/nst_slice.spef
revb_odb_revb = $(REVB_DIR)/nst_slice/final/nst_slice.odb
revb_spef_revb = $(REVB_DIR)/nst_slice/final/nst_slice.spef
revb_timing = TIMING_ODB=$(revb_odb_$(1)) TIMING_SPEF=$(revb_spef_$(1)) TIMING_NAME=$(1) \
  TIMING_OUT=$(REVB_DIR)/nst_slice/timing/$(1)_$(2).txt SDC_FILE=constraints/nst_slice_$(2).sdc \
  $(PNR_RUN) flow/nst_slice/revb_timing.tcl > $(REVB_DIR)/nst_slice/timing/$(1)_$(2).log 2>&1 \
  || { tail -20 $(REVB_DIR)/nst_slice/timing/$(1)_$(2).log; exit 1; }

$(REVB_DIR)/nst_slice/timing.txt: $(REVB_DIR)/nst_slice/eco/done constraints/nst_slice_func.sdc constraints/nst_slice_shift.sdc \
  flow/nst_slice/revb_timing.tcl
	@mkdir -p $(REVB_DIR)/nst_slice/timing
	$(call revb_timing,reva,func)
	$(call revb_timing,reva,shift)
	$(call revb_timing,revb,func)
	$(call revb_timing,revb,shift)
	cat $(foreach name,reva revb,$(foreach mode,func shift,$(REVB_DIR)/nst_slice/timing/$(name)_$(mode).txt)) > $@

# revision B's slice views, written by the abstract stage of revision A from revision B's routed slice
# The stage reads its database from the route folder and writes its SPEF there, so revision B's routed
# slice is copied into a route folder of its own, and the final folder stays as the ECO left it.
REVB_VIEWS := $(REVB_DIR)/nst_slice/abstract
revb_slice_views := $(REVB_VIEWS)/nst_slice.lef $(foreach process,SS TT FF,$(REVB_VIEWS)/nst_slice_$(process).lib $(REVB_VIEWS)/insertion_$(process).txt)

.PHONY: revb-slice-views
.PRECIOUS: $(REVB_VIEWS)/inputs.sha256

revb-slice-views: $(REVB_VIEWS)/done
	@cat $(REVB_VIEWS)/comparison.txt

$(REVB_VIEWS)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ $(PNR) -version; sha256sum $(REVB_DIR)/nst_slice/final/nst_slice.odb constraints/nst_slice_func.sdc $(flow_lib) \
	    flow/nst_slice/setup.tcl flow/nst_slice/abstract.tcl scripts/compare_views.py; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REVB_VIEWS)/done: $(REVB_VIEWS)/inputs.sha256
	@rm -f $@
	mkdir -p $(REVB_DIR)/nst_slice/route
	cp $(REVB_DIR)/nst_slice/final/nst_slice.odb $(REVB_DIR)/nst_slice/route/nst_slice.odb
	for corner in slow typical fast; do \
	  BUILD_DIR=$(REVB_DIR) CORNER=$$corner VIEW_STAGE=route $(PNR_RUN) flow/nst_slice/abstract.tcl > $(@D)/$$corner.log 2>&1 \
	    || { tail -40 $(@D)/$$corner.log; exit 1; }; \
	done
	python3 scripts/compare_views.py build/nst_slice/abstract $(@D) > $(@D)/comparison.txt || { cat $(@D)/comparison.txt; exit 1; }
	touch $@

$(revb_slice_views): $(REVB_VIEWS)/done ;

# revision B's top: revision A's routed top as it is, with revision B's slice views and layout
# The copies keep revision A's folders, so that the scripts of the checks read them under REVB_DIR.
REVB_TOP := $(REVB_DIR)/nst_top
revb_top_files := final/nst_top.def final/nst_top.odb final/nst_top.v route/nst_top.odb route/nst_top.spef synth/synth.v

.PHONY: revb-top
.PRECIOUS: $(REVB_TOP)/inputs.sha256 $(REVB_TOP)/final/gds.sha256

revb-top: $(REVB_TOP)/final/nst_top.gds $(REVB_TOP)/timing.txt
	@cat $(REVB_TOP)/timing.txt

$(REVB_TOP)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(addprefix build/nst_top/,$(revb_top_files)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REVB_TOP)/copy.done: $(REVB_TOP)/inputs.sha256
	@rm -f $@
	for file in $(revb_top_files); do \
	  mkdir -p $(REVB_TOP)/$$(dirname $$file) && cp build/nst_top/$$file $(REVB_TOP)/$$file || exit 1; \
	done
	sed 's| build/nst_top/| |' $< | (cd $(REVB_TOP) && sha256sum --check --quiet)
	touch $@

$(REVB_TOP)/final/gds.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(REVB_DIR)/nst_slice/final/nst_slice.gds scripts/merge_gds.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

revb_top_lefs = $(filter-out build/nst_slice/abstract/nst_slice.lef,$(macro_lefs_nst_top)) $(REVB_VIEWS)/nst_slice.lef

$(REVB_TOP)/final/nst_top.gds: $(REVB_TOP)/copy.done $(REVB_TOP)/final/gds.sha256 $(REVB_VIEWS)/done
	$(KLAYOUT) -zz -rd in_def=$(@D)/nst_top.def -rd top=nst_top -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd lefs="$(kit_lefs) $(revb_top_lefs)" -rd gds="$(kit_gds) $(REVB_DIR)/nst_slice/final/nst_slice.gds" -rd allow_empty='fake.*' \
	  -rd out=$@ -r scripts/merge_gds.py > $(@D)/merge.log 2>&1 || { tail -20 $(@D)/merge.log; exit 1; }
	@tail -1 $(@D)/merge.log

# setup and hold of the top alone, on each revision's slice views, and the paths from the slices' stall pins
revb_top_timing = BUILD_DIR=$(3) TIMING_ODB=$(3)/nst_top/final/nst_top.odb TIMING_SPEF=$(3)/nst_top/route/nst_top.spef \
  TIMING_NAME=$(1) TIMING_OUT=$(REVB_TOP)/timing/$(1)_$(2).txt SDC_FILE=constraints/nst_top_$(2).sdc \
  $(PNR_RUN) flow/nst_top/revb_timing.tcl > $(REVB_TOP)/timing/$(1)_$(2).log 2>&1 \
  || { tail -20 $(REVB_TOP)/timing/$(1)_$(2).log; exit 1; }

$(REVB_TOP)/timing.txt: $(REVB_TOP)/copy.done $(REVB_VIEWS)/done constraints/nst_top_func.sdc constraints/nst_top_shift.sdc \
  flow/nst_top/revb_timing.tcl
	@mkdir -p $(REVB_TOP)/timing
	$(call revb_top_timing,reva,func,build)
	$(call revb_top_timing,reva,shift,build)
	$(call revb_top_timing,revb,func,$(REVB_DIR))
	$(call revb_top_timing,revb,shift,$(REVB_DIR))
	cat $(foreach name,reva revb,$(foreach mode,func shift,$(REVB_TOP)/timing/$(name)_$(mode).txt)) > $@

# revision B's checks: the rules and scripts of revision A's checks on the files under REVB_DIR
# A bad case tests a script, not a layout, so each check's bad cases run with revision A's checks only.
REVB_CHECKS := $(REVB_DIR)/checks
REVB_CHECK_TARGETS := revb-flat-timing revb-scan-shift revb-reset-x revb-idle-power revb-ir-drop revb-check-targets
revb_inputs := $(REVB_TOP)/copy.done $(REVB_VIEWS)/done

.PHONY: revb-checks $(REVB_CHECK_TARGETS)

# every check runs and each failure counts
revb-checks:
	@passed=0; failed=0; \
	for target in $(REVB_CHECK_TARGETS); do \
	  if $(MAKE) $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "revb-checks: $$target failed"; fi; \
	done; \
	echo "revb-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the comparison's level columns read route summaries, which only revision A's levels have
revb-flat-timing: $(revb_inputs)
	$(MAKE) flat-timing FLAT_BUILD=$(REVB_DIR) FLAT_DIR=$(REVB_CHECKS)/flat FLAT_CASES= FLAT_COMPARE_OPTIONS=--flat-only

revb-scan-shift: $(revb_inputs)
	$(MAKE) scan-shift NETSIM_BUILD=$(REVB_DIR) NETSIM_DIR=$(REVB_CHECKS)/netsim SCAN_CASES=

revb-reset-x: $(revb_inputs)
	$(MAKE) reset-x NETSIM_BUILD=$(REVB_DIR) NETSIM_DIR=$(REVB_CHECKS)/netsim RESET_CASES=

# the top bench runs with revision B's reference model
revb_power = POWER_BUILD=$(REVB_DIR) POWER_DIR=$(REVB_CHECKS)/power POWER_TB=$(REVB_DIR)/tb \
  POWER_FEEDS=signoff/nst_top_revb.toml POWER_CASES= IR_CASES=

revb-idle-power: $(revb_inputs) $(REVB_DIR)/tb.done
	$(MAKE) idle-power $(revb_power)

revb-ir-drop: $(revb_inputs) $(REVB_DIR)/tb.done
	$(MAKE) ir-drop $(revb_power)

# revision B's layout started from revision A's, so the start figures come from revision A's synthesized netlists
revb-check-targets: $(revb_inputs)
	@mkdir -p $(REVB_CHECKS)
	@status=0; for level in $(LEVELS); do \
	  log=$(REVB_CHECKS)/targets_$$level.log; \
	  LEVEL=$$level STEP=start CHECK_DIR=$(REVB_CHECKS) $(PNR_RUN) scripts/check_targets.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  LEVEL=$$level STEP=final CHECK_DIR=$(REVB_CHECKS) BUILD_DIR=$(REVB_DIR) $(PNR_RUN) scripts/check_targets.tcl >> $$log 2>&1 || status=1; \
	  grep -E "^(pass|open|FAIL|info) " $$log; \
	done; \
	exit $$status

# revision B's hand-off views: the ECO slice, and the frozen top with its timing views written again on revision B's slice views
REVB_HANDOFF := build/views/revb
.PHONY: revb-views
revb-views: $(REVB_HANDOFF)/nst_slice/done $(REVB_HANDOFF)/nst_top/done

$(REVB_HANDOFF)/nst_slice/done: $(REVB_VIEWS)/done $(REVB_DIR)/nst_slice/final/nst_slice.gds
	@rm -rf $(@D) && mkdir -p $(@D)
	cp $(revb_slice_views) $(REVB_DIR)/nst_slice/final/nst_slice.odb $(REVB_DIR)/nst_slice/final/nst_slice.gds \
	  $(REVB_DIR)/nst_slice/final/nst_slice.v $(REVB_DIR)/nst_slice/final/nst_slice.spef $(@D)/
	cp constraints/nst_slice_func.sdc constraints/nst_slice_shift.sdc $(@D)/
	cd $(@D) && sha256sum * > MANIFEST
	@cat $(@D)/MANIFEST
	touch $@

# one corner a session, as for revision A
$(REVB_HANDOFF)/nst_top/done: $(REVB_TOP)/final/nst_top.gds $(REVB_VIEWS)/done flow/nst_top/abstract.tcl
	@rm -rf $(@D) && mkdir -p $(@D)/logs
	for corner in slow typical fast; do \
	  BUILD_DIR=$(REVB_DIR) CORNER=$$corner VIEW_DIR=$(@D) $(PNR_RUN) flow/nst_top/abstract.tcl > $(@D)/logs/$$corner.log 2>&1 \
	    || { tail -40 $(@D)/logs/$$corner.log; exit 1; }; \
	done
	rm -rf $(@D)/work
	cp $(REVB_TOP)/final/nst_top.odb $(REVB_TOP)/final/nst_top.gds $(REVB_TOP)/final/nst_top.v $(REVB_TOP)/route/nst_top.spef $(@D)/
	cp constraints/nst_top_func.sdc constraints/nst_top_shift.sdc $(@D)/
	cd $(@D) && sha256sum nst_top.* nst_top_* > MANIFEST
	@cat $(@D)/MANIFEST
	touch $@

clean-revb:
	rm -rf $(REVB_DIR)

include tools/revb.mk
