# flat timing and hand-off views of the routed levels
# both read the routed levels as they are and name no stage target, so neither starts the layout

.PHONY: flat-timing views

# flat timing, one mode and corner a session
FLAT_RUNS := func_slow func_fast shift_slow shift_fast

# both levels are read under FLAT_BUILD, and the level columns of the comparison from its route summaries
FLAT_BUILD ?= build
FLAT_DIR ?= build/flat
FLAT_CASES ?= $(sort $(wildcard tests/cases/flat_timing_*.tcl))
FLAT_COMPARE_OPTIONS ?=

# the bad cases must fail with the verdict that their first line names
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for run in $(FLAT_RUNS); do \
	  MODE=$${run%_*} CORNER=$${run#*_} BUILD_DIR=$(FLAT_BUILD) OUT_DIR=$(FLAT_DIR)/$$run /usr/bin/time -v -o $(FLAT_DIR)/$$run.time \
	    $(PNR_RUN) scripts/flat_timing.tcl > $(FLAT_DIR)/$$run.log 2>&1 || status=1; \
	  grep -E "^(pass|open|FAIL) " $(FLAT_DIR)/$$run.log || { echo "$$run: no verdict"; tail -5 $(FLAT_DIR)/$$run.log; status=1; }; \
	done; \
	for case in $(FLAT_CASES); do \
	  name=$$(basename $$case .tcl); \
	  expect=$$(sed -n 's/^# expect //p' $$case); \
	  if MODE=func CORNER=slow OUT_DIR=$(FLAT_DIR)/$$name MUTATION=$$case PENDING=/dev/null \
	    $(PNR_RUN) scripts/flat_timing.tcl > $(FLAT_DIR)/$$name.log 2>&1; then \
	    echo "$$name: the check passed a bad input"; status=1; \
	  elif test -n "$$expect" && grep -q "^FAIL $${expect}_" $(FLAT_DIR)/$$name.log; then \
	    echo "$$name: rejected as it should be"; \
	  else \
	    echo "$$name: the check ended without the verdict $$expect"; tail -5 $(FLAT_DIR)/$$name.log; status=1; \
	  fi; \
	done; \
	python3 scripts/flat_compare.py $(FLAT_DIR) $(FLAT_COMPARE_OPTIONS) > $(FLAT_DIR)/comparison.txt || status=1; \
	cat $(FLAT_DIR)/comparison.txt; \
	exit $$status

# hand-off views
# the slice's LEF and Liberty are those of its abstract stage, which the top was built with
view_files_nst_slice = build/nst_slice/abstract/nst_slice.lef $(foreach process,SS TT FF,build/nst_slice/abstract/nst_slice_$(process).lib)
view_inputs_nst_slice = $(view_files_nst_slice)
view_inputs_nst_top = build/nst_top/final/nst_top.odb flow/nst_top/setup.tcl flow/nst_top/abstract.tcl $(flow_lib) \
  $(view_files_nst_slice) build/views/nst_slice/nst_slice.gds

views: build/views/nst_slice/done build/views/nst_top/done

.PRECIOUS: build/views/%/inputs.sha256

build/views/%/inputs.sha256: FORCE
	@mkdir -p $(@D)/logs
	@{ $(PNR) -version; sha256sum build/$*/final/$*.def build/$*/final/$*.v build/$*/route/$*.spef scripts/merge_gds.py \
	    constraints/$*_func.sdc constraints/$*_shift.sdc $(view_inputs_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/views/nst_top/inputs.sha256: build/views/nst_slice/done

build/views/nst_slice/done: build/views/nst_slice/inputs.sha256
	cp $(view_files_nst_slice) $(@D)/
	$(call view_gds,nst_slice,)
	$(call copy_views,nst_slice)

# one corner a session, since with several loaded every view takes the slow clock-to-output
build/views/nst_top/done: build/views/nst_top/inputs.sha256
	for corner in slow typical fast; do \
	  CORNER=$$corner VIEW_DIR=$(@D) /usr/bin/time -v -o $(@D)/logs/$$corner.time \
	    $(PNR_RUN) flow/nst_top/abstract.tcl > $(@D)/logs/$$corner.log 2>&1 || { tail -40 $(@D)/logs/$$corner.log; exit 1; }; \
	done
	$(call view_gds,nst_top,build/views/nst_slice/nst_slice.gds)
	$(call copy_views,nst_top)

# each layout is merged here from its final DEF, so that a view never takes a GDS older than the route
define view_gds
$(KLAYOUT) -zz -rd in_def=build/$(1)/final/$(1).def -rd top=$(1) -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
  -rd lefs="$(kit_lefs) $(macro_lefs_$(1))" -rd gds="$(kit_gds) $(2)" -rd allow_empty='fake.*' \
  -rd out=$(@D)/$(1).gds -r scripts/merge_gds.py > $(@D)/logs/merge.log 2>&1 || { tail -20 $(@D)/logs/merge.log; exit 1; }
@tail -1 $(@D)/logs/merge.log
endef

define copy_views
cp build/$(1)/final/$(1).odb build/$(1)/final/$(1).v build/$(1)/route/$(1).spef $(@D)/
cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(@D)/
cd $(@D) && sha256sum $(1).odb $(1).gds $(1).lef $(foreach process,SS TT FF,$(1)_$(process).lib) $(1).v $(1).spef $(1)_func.sdc $(1)_shift.sdc > MANIFEST
@cat $(@D)/MANIFEST
touch $@
endef

# the sign-off command's timing, power and IR reports, as the last run of each configuration left them
# A configuration without a report fails, so that a hand-off never goes out without its reports.
HANDOFF_CONFIGS ?= nst_slice nst_top nst_slice_revb nst_top_revb

.PHONY: handoff-reports
handoff-reports:
	@status=0; \
	for config in $(HANDOFF_CONFIGS); do \
	  source=build/signoff/$$config; target=build/views/reports/$$config; \
	  if ! test -f $$source/report.json; then echo "FAIL handoff-reports: no sign-off report in $$source"; status=1; continue; fi; \
	  rm -rf $$target && mkdir -p $$target && cp $$source/report.json $$target/; \
	  for group in timing power ir; do \
	    test -d $$source/$$group || { echo "FAIL handoff-reports: $$config has no $$group reports"; status=1; continue; }; \
	    (cd $$source && find $$group -type f \( -name '*.rpt' -o -name '*.tsv' -o -name '*.csv' -o -name '*.txt' \) \
	      -exec cp --parents {} $(CURDIR)/$$target/ \;); \
	  done; \
	  echo "$$config: $$(find $$target -type f | wc -l) files in $$target"; \
	done; \
	exit $$status
