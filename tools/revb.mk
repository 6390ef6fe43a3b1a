# revision B of the slice: synthesis of the patched RTL, as for revision A, and its equivalence proof
# the rules take REVB_DIR and the copy of the RTL from mk/revb.mk
REVB_DESIGN := designs/nst_slice_revb.json
REVB_SYNTH_DIR = $(REVB_DIR)/nst_slice/synth
revb_rtl = $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if "/macros/" not in f))' $(REVB_DESIGN))

.PHONY: synth-revb-slice equiv-revb-slice

synth-revb-slice: $(REVB_SYNTH_DIR)/synth.v

$(REVB_SYNTH_DIR)/inputs.sha256: $(REVB_DIR)/rtl.done FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(revb_rtl) > $(@D)/files.f
	@{ $(SYNTH) --version; echo "options $(SYNTH_OPTIONS_nst_slice)"; sha256sum tools/synth.tcl constraints/nst_slice_func.sdc $(revb_rtl); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REVB_SYNTH_DIR)/synth.v: $(REVB_SYNTH_DIR)/inputs.sha256
	@rm -f $@
	/usr/bin/time -v -o $(@D)/time.txt $(SYNTH) tools/synth.tcl nst_slice $(@D) constraints/nst_slice_func.sdc $(@D)/files.f $(SYNTH_OPTIONS_nst_slice) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@cat $(@D)/counts.txt

# equiv_rtl of equiv.mk takes the hints of the level it is given, here revision B's synthesis
EQUIV_GOLDEN_X_revb/nst_slice = $(EQUIV_GOLDEN_X_nst_slice)
revb_equiv = $(call equiv_rtl,revb/nst_slice) --design $(REVB_DESIGN)

# revision A's routed slice is the bad case: it lacks the change, so it must be found unequal first
equiv-revb-slice: EQUIV_DIR = $(or $(realpath $(REVB_DIR)),$(error $(REVB_DIR) is missing, so the equivalence check cannot run))/equiv
equiv-revb-slice: $(REVB_DIR)/nst_slice/eco/done $(REVB_SYNTH_DIR)/synth.v
	$(call equiv_prove,revb_reva_netlist,nst_slice,build/nst_slice/final/nst_slice.v,1,$(revb_equiv))
	$(call equiv_prove,revb_nst_slice,nst_slice,$(REVB_DIR)/nst_slice/final/nst_slice.v,0,$(revb_equiv))
