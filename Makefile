include tools/tools.mk

LEVELS := nst_slice nst_top
OPENROAD ?= openroad
SIGNOFF ?= signoff
flow_lib := $(sort $(wildcard flow/lib/*.tcl))
slice_views := build/nst_slice/abstract/nst_slice.lef $(foreach process,SS TT FF,build/nst_slice/abstract/nst_slice_$(process).lib)

.PHONY: all synth slice top place clock check-floorplan early model bench ci signoff images clean-flow
.DELETE_ON_ERROR:

all: place

synth: build/nst_slice/synth/synth.v build/nst_top/synth/synth.v
slice: build/nst_slice/place/done build/nst_slice/abstract/done
top: build/nst_top/place/done
place: slice top
clock: build/nst_slice/clock/done build/nst_top/clock/done

# stage inputs
# a stage reruns when the digest of its inputs changes, not their dates
inputs_floorplan = build/$(1)/synth/synth.v constraints/$(1)_func.sdc $(flow_lib) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(if $(filter nst_top,$(1)),$(slice_views))
inputs_pdn = build/$(1)/floorplan/$(1).odb $(flow_lib) flow/$(1)/setup.tcl flow/$(1)/pdn.tcl
inputs_gplace = build/$(1)/pdn/$(1).odb constraints/$(1)_func.sdc $(flow_lib) flow/$(1)/setup.tcl flow/$(1)/place.tcl
inputs_place = build/$(1)/gplace/$(1).odb constraints/$(1)_func.sdc $(flow_lib) flow/$(1)/setup.tcl flow/$(1)/place.tcl
inputs_clock = build/$(1)/place/$(1).odb constraints/$(1)_func.sdc $(flow_lib) flow/$(1)/setup.tcl flow/$(1)/clock.tcl
inputs_abstract = build/$(1)/place/$(1).odb constraints/$(1)_func.sdc $(flow_lib) flow/$(1)/setup.tcl flow/$(1)/abstract.tcl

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
$(eval $(call stage_digest,nst_slice,abstract,build/nst_slice/place/done))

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

# slice views for the top, one corner a session
build/nst_slice/abstract/done: build/nst_slice/abstract/inputs.sha256
	CORNER=slow $(PNR_RUN) flow/nst_slice/abstract.tcl > $(@D)/slow.log 2>&1 || { tail -40 $(@D)/slow.log; exit 1; }
	CORNER=typical $(PNR_RUN) flow/nst_slice/abstract.tcl > $(@D)/typical.log 2>&1 || { tail -40 $(@D)/typical.log; exit 1; }
	CORNER=fast $(PNR_RUN) flow/nst_slice/abstract.tcl > $(@D)/fast.log 2>&1 || { tail -40 $(@D)/fast.log; exit 1; }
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

early: build/nst_slice/place/done build/nst_top/place/done
	$(SIGNOFF) run signoff/nst_slice.toml --early build/nst_slice/place/nst_slice.def
	$(SIGNOFF) run signoff/nst_top.toml --early build/nst_top/place/nst_top.def

model:
	$(MAKE) -C model

bench:
	$(SIGNOFF) run signoff/nst_slice.toml --only lock,design,bench
	$(SIGNOFF) run signoff/nst_top.toml --only lock,design,bench

# every part runs, so that the flow goes as far as it can when the bench fails,
# and the top is synthesized in a make of its own, after the slice views exist
ci:
	@passed=0; failed=0; \
	for target in bench slice top early check-floorplan; do \
	  if $(MAKE) $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$target failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff:
	$(SIGNOFF) run signoff/nst_slice.toml
	$(SIGNOFF) run signoff/nst_top.toml

# pictures of the placed levels
images: build/nst_slice/place/done build/nst_top/place/done
	mkdir -p doc/images
	for level in $(LEVELS); do \
	  LEVEL=$$level STAGE=place IMAGE=doc/images/$${level}_placed.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit flow/image.tcl > build/$$level/place/image.log 2>&1 || { tail -20 build/$$level/place/image.log; exit 1; }; \
	  convert doc/images/$${level}_placed.png -colors 16 doc/images/$${level}_placed.png; \
	done

clean-flow:
	rm -rf $(foreach level,$(LEVELS),$(foreach stage,floorplan pdn gplace place clock,build/$(level)/$(stage))) build/nst_slice/abstract build/check
