# equivalence of the routed netlists with the RTL
# eqcheck refuses a path through a symbolic link, so it runs in the real build folder
EQUIV_DIR = $(or $(realpath build),$(error build is missing, so the equivalence check cannot run))/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1800
EQUIV_BUDGET_GB ?= 16
EQUIV_CONSTANTS ?= scan_en=0 test_mode=0
EQUIV_REMOVED_PORTS ?= scan_out
EQUIV_BLOCKS_nst_top = nst_slice=$(SLICE_VIEW)
EQUIV_GOLDEN_X_nst_slice ?= free
EQUIV_GOLDEN_X_nst_top ?= dont_care
# on the top every ladder through cells.v or adders.v spends its share of the budget without an
# answer, so the top's job keeps the mapped stage of the hints alone, through which the ladder serves
EQUIV_HINT_STAGES_nst_top ?= mapped

.PHONY: equiv equiv-slice equiv-top

# job, run and verdict: name, level, netlist, expected exit and job options
# the thread count goes into the job, because eqcheck takes no --threads beside --config,
# and the exit is read back from the report, so that a run that never started cannot pass for a verdict
define equiv_prove
	python3 tools/hooks/equiv_job.py $(2) --netlist $(3) \
	  --out $(EQUIV_DIR)/$(1) --synth "$(SYNTH)" --threads $(EQUIV_THREADS) \
	  --budget-s $(EQUIV_BUDGET_S) --budget-gb $(EQUIV_BUDGET_GB) \
	  $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) \
	  $(foreach constant,$(EQUIV_CONSTANTS),--constant $(constant)) \
	  $(foreach block,$(EQUIV_BLOCKS_$(2)),--block $(block)) $(5)
	@cd $(EQUIV_DIR)/$(1) && { /usr/bin/time -v -o time.txt $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > status; }; \
	status=$$(cat status); \
	reported=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["exit_code"])' report.json 2>/dev/null || echo none); \
	echo "$(1): exit $$status: $$(sed -n 's/.*Verdict: //p' run.log | tail -1 | cut -c1-400)"; \
	sed -n 's/.*Elapsed (wall clock) time (h:mm:ss or m:ss): /$(1): wall time /p; s/.*Maximum resident set size (kbytes): /$(1): peak kB /p' time.txt; \
	test "$$status" = "$(4)" -a "$$reported" = "$(4)" || { echo "$(1): expected exit $(4), got $$status (report: $$reported)"; tail -5 run.log; exit 1; }
endef

# the RTL against a netlist, by the synthesis hints, with free registers
equiv_rtl = --hints build/$(1)/synth/hints --golden-x $(EQUIV_GOLDEN_X_$(1)) \
  $(foreach stage,$(EQUIV_HINT_STAGES_$(1)),--hint-stage $(stage))
# the synthesized netlist against the routed one, register by register
equiv_layout = --golden build/$(1)/synth/synth.v

# the bad case must be found unequal before the real netlist counts
equiv-slice:
	$(call equiv_prove,slice_and_or,nst_slice,build/nst_slice/final/nst_slice.v,1,$(call equiv_rtl,nst_slice) --case tests/cases/equiv_slice_and_or.txt)
	$(call equiv_prove,nst_slice,nst_slice,build/nst_slice/final/nst_slice.v,0,$(call equiv_rtl,nst_slice))

# the top is proved in two steps: layout kept the synthesized logic register by register, and
# synthesis kept the RTL; each step has its own bad case
equiv-top:
	$(call equiv_prove,top_layout_and_or,nst_top,build/nst_top/final/nst_top.v,1,$(call equiv_layout,nst_top) --case tests/cases/equiv_top_and_or.txt)
	$(call equiv_prove,nst_top_layout,nst_top,build/nst_top/final/nst_top.v,0,$(call equiv_layout,nst_top))
	$(call equiv_prove,top_rtl_and_or,nst_top,build/nst_top/synth/synth.v,1,$(call equiv_rtl,nst_top) --case tests/cases/equiv_top_rtl_and_or.txt)
	$(call equiv_prove,nst_top,nst_top,build/nst_top/synth/synth.v,0,$(call equiv_rtl,nst_top))

equiv:
	@status=0; for target in equiv-slice equiv-top; do \
	  $(MAKE) --no-print-directory $$target || { status=1; echo "equiv: $$target failed"; }; \
	done; \
	exit $$status
