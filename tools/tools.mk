# tools
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
TOOL_THREADS ?= 8

# command prefixes
PNR_RUN ?= $(PNR) -exit -no_splash -threads $(TOOL_THREADS)
# repair rounds on routed wires, for the levels that ask for them
export ROUTED_REPAIR := $(abspath tools/hooks/routed_repair.tcl)
SIM_RUN ?= $(SIM) sim

# synthesis inputs
# the RTL list follows the design file of each level, and the memory models are left out because the macros come from Liberty
design_rtl = $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("rtl/macros/")))' designs/$(1).json 2>/dev/null)
SYNTH_FILES_nst_slice = $(or $(call design_rtl,nst_slice),$(wildcard rtl/*.sv))
SYNTH_FILES_nst_top = $(or $(call design_rtl,nst_top),$(wildcard rtl/*.sv))

# the top takes the slice's slow timing view once layout has written one, else the slice is a plain black box
SLICE_VIEW ?= $(firstword $(wildcard build/nst_slice/abstract/nst_slice_*SS*.lib build/nst_slice/abstract/nst_slice_*slow*.lib))
SYNTH_OPTIONS_nst_slice ?=
SYNTH_OPTIONS_nst_top ?= -blackbox nst_slice $(if $(SLICE_VIEW),-liberty $(SLICE_VIEW))
SYNTH_VIEWS_nst_top = $(SLICE_VIEW)

.PHONY: FORCE synth-slice synth-top
.PRECIOUS: build/%/synth/inputs.sha256
FORCE:

synth-slice: build/nst_slice/synth/synth.v
synth-top: build/nst_top/synth/synth.v

# the stamp changes only when the content of an input does, so synthesis does not rerun on a fresh checkout
build/%/synth/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(SYNTH_FILES_$*) > $(@D)/files.f
	@{ $(SYNTH) --version; echo "options $(SYNTH_OPTIONS_$*)"; sha256sum tools/synth.tcl constraints/$*_func.sdc $(SYNTH_FILES_$*) $(SYNTH_VIEWS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/%/synth/synth.v: build/%/synth/inputs.sha256
	@rm -f $@
	/usr/bin/time -v -o $(@D)/time.txt $(SYNTH) tools/synth.tcl $* $(@D) constraints/$*_func.sdc $(@D)/files.f $(SYNTH_OPTIONS_$*) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@cat $(@D)/counts.txt

# every tool that the flow calls must be installed
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed" >&2; exit 1; }; \
	done
