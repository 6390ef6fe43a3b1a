# the top's synthesis times the slice with ideal clocks, so it takes the view of the placed slice
SLICE_VIEW = $(wildcard build/nst_slice/abstract/ideal/nst_slice_SS.lib)

# make alone rebuilds every level through GDS and the hand-off views
.DEFAULT_GOAL := all

include tools/tools.mk
include tools/equiv.mk
include tools/power.mk
include tools/netsim.mk
include mk/handoff.mk
include mk/revb.mk

LEVELS := nst_slice nst_top
OPENROAD ?= openroad
SIGNOFF ?= signoff
KLAYOUT ?= klayout
# the top's layout takes views of the slice from this stage (clock or route)
SLICE_VIEW_STAGE ?= route
flow_lib := $(sort $(wildcard flow/lib/*.tcl))
slice_views := build/nst_slice/abstract/nst_slice.lef build/nst_slice/abstract/insertion_SS.txt $(foreach process,SS TT FF,build/nst_slice/abstract/nst_slice_$(process).lib)
kit_gds := $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds)
kit_lefs := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
macro_lefs_nst_slice := $(foreach macro,fakeram_256x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
macro_lefs_nst_top := $(foreach macro,fakeram7_64x256 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) build/nst_slice/abstract/nst_slice.lef
block_gds_nst_slice :=
block_gds_nst_top := build/nst_slice/final/nst_slice.gds

.PHONY: all synth slice top place clock groute route gds check-guard check-floorplan check-route check-constraints check-supplies check-targets early model bench ci signoff images power-sources clean-flow
.DELETE_ON_ERROR:

all: gds views

synth: build/nst_slice/synth/synth.v build/nst_top/synth/synth.v

# the top's synthesis reads the slice's view, so on a clean checkout it waits for the slice
build/nst_top/synth/inputs.sha256: build/nst_slice/abstract/done
slice: build/nst_slice/place/done build/nst_slice/abstract/done
top: build/nst_top/place/done
place: slice top
clock: build/nst_slice/clock/done build/nst_top/clock/done
groute: build/nst_slice/groute/done build/nst_top/groute/done
route: build/nst_slice/route/done build/nst_top/route/done
gds: build/nst_slice/final/nst_slice.gds build/nst_top/final/nst_top.gds

# stage inputs
# a stage reruns when the digest of its inputs changes, not their dates
inputs_floorplan = build/$(1)/synth/synth.v constraints/$(1)_func.sdc $(flow_lib) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(if $(filter nst_top,$(1)),$(slice_views))
inputs_pdn = build/$(1)/floorplan/$(1).odb $(flow_lib) flow/$(1)/setup.tcl flow/$(1)/pdn.tcl
inputs_gplace = build/$(1)/pdn/$(1).odb constraints/$(1)_func.sdc $(flow_lib) flow/$(1)/setup.tcl flow/$(1)/place.tcl
inputs_place = build/$(1)/gplace/$(1).odb constraints/$(1)_func.sdc $(flow_lib) flow/$(1)/setup.tcl flow/$(1)/place.tcl
inputs_clock = build/$(1)/place/$(1).odb constraints/$(1)_func.sdc $(flow_lib) flow/$(1)/setup.tcl flow/$(1)/clock.tcl
inputs_groute = build/$(1)/clock/$(1).odb constraints/$(1)_func.sdc $(flow_lib) flow/$(1)/setup.tcl flow/$(1)/route.tcl
inputs_route = build/$(1)/groute/$(1).odb constraints/$(1)_func.sdc $(flow_lib) flow/$(1)/setup.tcl flow/$(1)/route.tcl $(wildcard flow/$(1)/input_eco.tcl flow/$(1)/clock_eco.tcl)
inputs_abstract = build/$(1)/$(SLICE_VIEW_STAGE)/$(1).odb build/$(1)/place/$(1).odb constraints/$(1)_func.sdc $(flow_lib) flow/$(1)/setup.tcl flow/$(1)/abstract.tcl

define stage_digest
build/$(1)/$(2)/inputs.sha256: $(3) FORCE
	@mkdir -p $$(@D)
	@{ $$(PNR) -version; sha256sum $$(call inputs_$(2),$(1)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(foreach level,$(LEVELS),$(eval $(call stage_digest,$(level),floorplan,build/$(level)/synth/synth.v $(if $(filter nst_top,$(level)),build/nst_slice/abstract/done))))
$(foreach level,$(LEVELS),$(eval $(call stage_digest,$(level),pdn,build/$(level)/floorplan/done)))
$(foreach level,$(LEVELS),$(eval $(call stage_digest,$(level),gplace,build/$(level)/pdn/done)))
$(foreach level,$(LEVELS),$(eval $(call stage_digest,$(level),place,build/$(level)/gplace/done)))
$(foreach level,$(LEVELS),$(eval $(call stage_digest,$(level),clock,build/$(level)/place/done)))
$(foreach level,$(LEVELS),$(eval $(call stage_digest,$(level),groute,build/$(level)/clock/done)))
$(foreach level,$(LEVELS),$(eval $(call stage_digest,$(level),route,build/$(level)/groute/done)))
$(eval $(call stage_digest,nst_slice,abstract,build/nst_slice/place/done build/nst_slice/$(SLICE_VIEW_STAGE)/done))

# stages
build/%/floorplan/done: build/%/floorplan/inputs.sha256
	/usr/bin/time -v -o $(@D)/time.txt $(PNR_RUN) flow/$*/floorplan.tcl > $(@D)/run.log 2>&1 || { tail -40 $(@D)/run.log; exit 1; }
	touch $@

build/%/pdn/done: build/%/pdn/inputs.sha256
	/usr/bin/time -v -o $(@D)/time.txt $(PNR_RUN) flow/$*/pdn.tcl > $(@D)/run.log 2>&1 || { tail -40 $(@D)/run.log; exit 1; }
	touch $@

build/%/gplace/done: build/%/gplace/inputs.sha256
	PLACE_STEP=global /usr/bin/time -v -o $(@D)/time.txt $(PNR_RUN) flow/$*/place.tcl > $(@D)/run.log 2>&1 || { tail -40 $(@D)/run.log; exit 1; }
	touch $@

build/%/place/done: build/%/place/inputs.sha256
	PLACE_STEP=detail /usr/bin/time -v -o $(@D)/time.txt $(PNR_RUN) flow/$*/place.tcl > $(@D)/run.log 2>&1 || { tail -40 $(@D)/run.log; exit 1; }
	@cat $(@D)/summary.txt
	touch $@

build/%/clock/done: build/%/clock/inputs.sha256
	/usr/bin/time -v -o $(@D)/time.txt $(PNR_RUN) flow/$*/clock.tcl > $(@D)/run.log 2>&1 || { tail -40 $(@D)/run.log; exit 1; }
	@cat $(@D)/summary.txt
	touch $@

build/%/groute/done: build/%/groute/inputs.sha256
	ROUTE_STEP=global /usr/bin/time -v -o $(@D)/time.txt $(PNR_RUN) flow/$*/route.tcl > $(@D)/run.log 2>&1 || { tail -40 $(@D)/run.log; exit 1; }
	python3 scripts/congestion_map.py $(@D)/congestion.rpt > $(@D)/congestion_map.txt
	@cat $(@D)/overflow.txt $(@D)/summary.txt
	touch $@

build/%/route/done: build/%/route/inputs.sha256
	ROUTE_STEP=detail /usr/bin/time -v -o $(@D)/time.txt $(PNR_RUN) flow/$*/route.tcl > $(@D)/run.log 2>&1 || { tail -40 $(@D)/run.log; exit 1; }
	@cat $(@D)/unrouted.txt | head -1; cat $(@D)/summary.txt
	touch $@

# layout with the drawn cells, the memories having none
define merge_gds
build/$(1)/final/$(1).gds: build/$(1)/route/done $(block_gds_$(1))
	$$(KLAYOUT) -zz -rd in_def=build/$(1)/final/$(1).def -rd top=$(1) -rd tech=$$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd lefs="$$(kit_lefs) $$(macro_lefs_$(1))" -rd gds="$$(kit_gds) $(block_gds_$(1))" -rd allow_empty='fake.*' \
	  -rd out=$$@ -r scripts/merge_gds.py > build/$(1)/final/merge.log 2>&1 || { tail -20 build/$(1)/final/merge.log; exit 1; }
	@tail -1 build/$(1)/final/merge.log
endef
$(foreach level,$(LEVELS),$(eval $(call merge_gds,$(level))))

# slice views for the top, one corner a session
build/nst_slice/abstract/done: build/nst_slice/abstract/inputs.sha256
	for corner in slow typical fast; do \
	  CORNER=$$corner VIEW_STAGE=$(SLICE_VIEW_STAGE) $(PNR_RUN) flow/nst_slice/abstract.tcl > $(@D)/$$corner.log 2>&1 || { tail -40 $(@D)/$$corner.log; exit 1; }; \
	done
	CORNER=ideal $(PNR_RUN) flow/nst_slice/abstract.tcl > $(@D)/ideal.log 2>&1 || { tail -40 $(@D)/ideal.log; exit 1; }
	@cat $(@D)/insertion_SS.txt
	touch $@

$(slice_views): build/nst_slice/abstract/done ;

# checks
check-floorplan: build/nst_slice/place/done build/nst_top/place/done
	mkdir -p build/check
	for level in $(LEVELS); do \
	  LEVEL=$$level $(PNR_RUN) scripts/check_floorplan.tcl > build/check/$$level.log 2>&1 || { cat build/check/$$level.log; exit 1; }; \
	  grep -E "^(pass|FAIL)" build/check/$$level.log; \
	done
	for case in tests/cases/floorplan_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  level=$$(sed -n 's/^# level //p' $$case); \
	  if LEVEL=$$level MUTATION=$$case $(PNR_RUN) scripts/check_floorplan.tcl > build/check/$$name.log 2>&1; then \
	    echo "$$name: the check passed a bad floorplan"; exit 1; \
	  fi; \
	  grep -q "^FAIL" build/check/$$name.log || { echo "$$name: the check ended without a verdict"; cat build/check/$$name.log; exit 1; }; \
	  echo "$$name: rejected as it should be"; \
	done

# the routed levels against the router's and timer's reports, and once against a bad copy
check-route: build/nst_slice/route/done
	status=0; for level in $(LEVELS); do \
	  if test -f build/$$level/route/done; then python3 scripts/check_route.py $$level || status=1; \
	  else echo "FAIL $$level: not routed"; status=1; fi; \
	done; \
	rm -rf build/check/route_bad; mkdir -p build/check/route_bad; \
	cp build/nst_slice/route/summary.txt build/nst_slice/route/unrouted.txt build/nst_slice/route/drc.rpt build/check/route_bad/; \
	printf 'violation type: Short\n\tsrcs: net_a net_b\n' >> build/check/route_bad/drc.rpt; \
	sed -i 's/^setup slow: wns [-0-9.]* ps/setup slow: wns -5.0 ps/' build/check/route_bad/summary.txt; \
	if python3 scripts/check_route.py nst_slice --dir build/check/route_bad --pending /dev/null > build/check/route_bad.log; then \
	  echo "check-route: a bad route passed"; status=1; \
	else echo "check-route: the bad route was rejected as it should be"; fi; \
	exit $$status

# each mode's constraints on the routed levels: none matching nothing, no untimed endpoint, and once against bad copies
check-constraints: build/nst_slice/route/done build/nst_top/route/done
	mkdir -p build/check
	status=0; for level in $(LEVELS); do for mode in func shift; do \
	  log=build/check/constraints_$${level}_$$mode; \
	  LEVEL=$$level SDC_FILE=constraints/$${level}_$$mode.sdc SETUP_REPORT=$$log.setup.rpt $(PNR_RUN) scripts/check_constraints.tcl > $$log.log 2>&1 || { tail -20 $$log.log; exit 1; }; \
	  python3 scripts/check_constraints.py $$level $$mode $$log.log $$log.setup.rpt || status=1; \
	done; done; \
	for case in tests/cases/constraints_*.sdc; do \
	  name=$$(basename $$case .sdc); \
	  level=$$(sed -n 's/^# level //p' $$case); \
	  LEVEL=$$level SDC_FILE=$$case SETUP_REPORT=build/check/$$name.setup.rpt $(PNR_RUN) scripts/check_constraints.tcl > build/check/$$name.log 2>&1; \
	  if python3 scripts/check_constraints.py $$level func build/check/$$name.log build/check/$$name.setup.rpt --pending /dev/null > build/check/$$name.verdict; then \
	    echo "$$name: the check passed bad constraints"; status=1; \
	  elif grep -q "^FAIL" build/check/$$name.verdict; then echo "$$name: rejected as it should be"; \
	  else echo "$$name: the check ended without a verdict"; status=1; fi; \
	done; \
	exit $$status

# supply pins and grid shapes of the routed levels, and once against a bad copy
check-supplies: build/nst_slice/route/done build/nst_top/route/done
	mkdir -p build/check
	status=0; for level in $(LEVELS); do \
	  LEVEL=$$level $(PNR_RUN) scripts/check_supplies.tcl > build/check/supplies_$$level.log 2>&1 || status=1; \
	  grep -E "^(pass|FAIL) " build/check/supplies_$$level.log || { tail -20 build/check/supplies_$$level.log; status=1; }; \
	done; \
	for case in tests/cases/supplies_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  level=$$(sed -n 's/^# level //p' $$case); \
	  if LEVEL=$$level MUTATION=$$case $(PNR_RUN) scripts/check_supplies.tcl > build/check/$$name.log 2>&1; then \
	    echo "$$name: the check passed a bad layout"; status=1; \
	  elif grep -q "^FAIL" build/check/$$name.log; then echo "$$name: rejected as it should be"; \
	  else echo "$$name: the check ended without a verdict"; status=1; fi; \
	done; \
	exit $$status

# the specification's sizing, outline and threshold voltage targets on the routed levels, and once against bad copies
check-targets: build/nst_slice/route/done build/nst_top/route/done
	mkdir -p build/check
	status=0; for level in $(LEVELS); do \
	  LEVEL=$$level STEP=start $(PNR_RUN) scripts/check_targets.tcl > build/check/targets_$$level.log 2>&1 || { tail -20 build/check/targets_$$level.log; exit 1; }; \
	  LEVEL=$$level STEP=final $(PNR_RUN) scripts/check_targets.tcl >> build/check/targets_$$level.log 2>&1 || status=1; \
	  grep -E "^(pass|open|FAIL|info) " build/check/targets_$$level.log; \
	done; \
	for case in tests/cases/targets_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  level=$$(sed -n 's/^# level //p' $$case); \
	  if LEVEL=$$level STEP=final MUTATION=$$case $(PNR_RUN) scripts/check_targets.tcl > build/check/$$name.log 2>&1; then \
	    echo "$$name: the check passed a bad layout"; status=1; \
	  elif grep -q "^FAIL" build/check/$$name.log; then echo "$$name: rejected as it should be"; \
	  else echo "$$name: the check ended without a verdict"; status=1; fi; \
	done; \
	exit $$status

# the slice's checks start only after a reset from the pin: the burst table's credit check stays quiet
# after the two low edges that a power-up state can give, and fires after a reset of the minimum length
GUARD_FILES := rtl/macros/fakeregfile_128x64.sv rtl/nst_sram_128x64_2p.sv rtl/nst_slice_first_free.sv rtl/nst_burst_table.sv \
  tb/nst_reset_guard_tb.sv
check-guard: $(GUARD_FILES)
	@mkdir -p build/check
	@$(SIM_RUN) $(GUARD_FILES) --top nst_reset_guard_tb +low_edges=2 > build/check/guard_powerup.log 2>&1 \
	  && grep -q "^GUARD low_edges 2 checks_on 0" build/check/guard_powerup.log \
	  || { tail -20 build/check/guard_powerup.log; echo "FAIL check-guard: a check ran after a power-up reset of two edges"; exit 1; }
	@if $(SIM_RUN) $(GUARD_FILES) --top nst_reset_guard_tb +low_edges=16 > build/check/guard_pin_reset.log 2>&1; then \
	  echo "FAIL check-guard: an extra credit after a reset from the pin passed"; exit 1; fi
	@grep -q "nst_burst_table.sv:[0-9]*:.*assertion failed" build/check/guard_pin_reset.log \
	  && grep -q "^GUARD low_edges 16 checks_on 1" build/check/guard_pin_reset.log \
	  || { tail -20 build/check/guard_pin_reset.log; echo "FAIL check-guard: the run after a reset from the pin ended without the credit check"; exit 1; }
	@echo "PASS check-guard: quiet after a two-edge power-up reset, the credit check fired after a 16-cycle reset"

early: build/nst_slice/place/done build/nst_top/place/done
	$(SIGNOFF) run signoff/nst_slice.toml --early build/nst_slice/place/nst_slice.def
	$(SIGNOFF) run signoff/nst_top.toml --early build/nst_top/place/nst_top.def

model:
	$(MAKE) -C model

# both benches pass and the RTL is frozen, so mutants and coverage run at both levels
# the top's two mutant proofs take up to 29 GB each, and side by side they ran out of memory, so they run one at a time
bench:
	$(SIGNOFF) run signoff/nst_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench_nst_slice
	$(SIGNOFF) run signoff/nst_top.toml --only lock,design,bench,coverage,mutants -j 1 --out build/signoff/bench_nst_top

# every part runs, so that the flow goes as far as it can when the bench fails,
# and the top is synthesized in a make of its own, after the slice views exist.
# The bench runs beside the flow, since it is mostly single-threaded simulation.
CI_TARGETS := check-guard slice top early check-floorplan route check-route check-constraints check-supplies check-targets gds scan-shift reset-x reset-x-rtl flat-timing equiv

ci:
	@mkdir -p build/ci
	@passed=0; failed=0; \
	$(MAKE) bench > build/ci/bench.log 2>&1 & bench=$$!; \
	for target in $(CI_TARGETS); do \
	  if $(MAKE) $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$target failed"; fi; \
	done; \
	if wait $$bench; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: bench failed"; fi; \
	grep -E "^(PASS|FAIL|OPEN|SIGNOFF|figures)" build/ci/bench.log; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the command at both levels of both revisions, then the project's own checks; every part runs and each failure counts
# One configuration runs at a time, since a whole run of the slice takes up to 34 GB, and each on SIGNOFF_JOBS cores.
SIGNOFF_JOBS ?= 2
SIGNOFF_CONFIGS := nst_slice nst_top nst_slice_revb nst_top_revb
SIGNOFF_SCRIPTS := check-route check-constraints check-supplies check-targets scan-shift reset-x reset-x-rtl flat-timing idle-power ir-drop equiv \
  revb-checks equiv-revb-slice handoff-reports

signoff: gds views revb-slice revb-slice-views revb-top revb-views
	@echo "signoff: started $$(date -u '+%Y-%m-%d %H:%M:%S') UTC"
	@passed=0; failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  if $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_JOBS); then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: $$config failed"; fi; \
	done; \
	for target in $(SIGNOFF_SCRIPTS); do \
	  if $(MAKE) $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: $$target failed"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed, ended $$(date -u '+%Y-%m-%d %H:%M:%S') UTC"; \
	test $$failed -eq 0

# pictures of the placed levels, and of the routed ones from their GDS
images: build/nst_slice/place/done build/nst_top/place/done
	mkdir -p doc/images
	for level in $(LEVELS); do \
	  LEVEL=$$level STAGE=place IMAGE=doc/images/$${level}_placed.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit flow/image.tcl > build/$$level/place/image.log 2>&1 || { tail -20 build/$$level/place/image.log; exit 1; }; \
	  convert doc/images/$${level}_placed.png -colors 16 doc/images/$${level}_placed.png; \
	  test -f build/$$level/final/$$level.gds || continue; \
	  $(KLAYOUT) -zz -rd gds=build/$$level/final/$$level.gds -rd out=doc/images/$${level}_routed.png -r scripts/layout_image.py \
	    > build/$$level/final/image.log 2>&1 || { tail -20 build/$$level/final/image.log; exit 1; }; \
	  convert doc/images/$${level}_routed.png -colors 16 doc/images/$${level}_routed.png; \
	done
	$(KLAYOUT) -zz -rd in_def=build/nst_top/place/nst_top.def -rd lefs="$(kit_lefs) $(macro_lefs_nst_top)" \
	  -rd out=doc/images/nst_top_floorplan.png -r scripts/unit_map.py > build/nst_top/place/floorplan_image.log 2>&1 \
	  || { tail -20 build/nst_top/place/floorplan_image.log; exit 1; }
	convert doc/images/nst_top_floorplan.png -colors 32 doc/images/nst_top_floorplan.png

# the top's feed points follow its routed M7 straps
power-sources: build/nst_top/route/done
	python3 scripts/power_sources.py build/nst_top/final/nst_top.def signoff/nst_top.toml

clean-flow:
	rm -rf $(foreach level,$(LEVELS),$(foreach stage,floorplan pdn gplace place clock groute route final,build/$(level)/$(stage))) build/nst_slice/abstract build/check
