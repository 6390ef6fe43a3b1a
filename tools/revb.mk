# revision B of the slice: synthesis of the patched RTL, as for revision A
# the rules take REVB_DIR and the copy of the RTL from mk/revb.mk
REVB_DESIGN := designs/nst_slice_revb.json
REVB_SYNTH_DIR = $(REVB_DIR)/nst_slice/synth
revb_rtl = $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if "/macros/" not in f))' $(REVB_DESIGN))

.PHONY: synth-revb-slice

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
