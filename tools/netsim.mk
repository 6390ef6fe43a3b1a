# gate-level simulation of the routed netlists
NETSIM_DIR ?= build/netsim
NETSIM_THREADS ?= 4
NETSIM_HOOK := tools/hooks/netsim.sh
netsim_kit := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
netsim_tb := tb/netlist/netsim_pkg.sv tb/netlist/netsim_dut.sv
netsim_macros := $(sort $(wildcard rtl/macros/*.sv))

# netlists under NETSIM_BUILD, testbench define and chain numbering of each level, the numbering as the interface manual gives it
NETSIM_BUILD ?= build
netsim_netlists_nst_slice := $(NETSIM_BUILD)/nst_slice/final/nst_slice.v
netsim_netlists_nst_top := $(NETSIM_BUILD)/nst_slice/final/nst_slice.v $(NETSIM_BUILD)/nst_top/final/nst_top.v
netsim_define_nst_slice :=
netsim_define_nst_top := NETSIM_TOP
netsim_trace_nst_slice := --ring-chains 15
netsim_trace_nst_top := --ring-chains 15,31,47,63,89 --block nst_slice=$(NETSIM_DIR)/nst_slice/scan/chains.json \
  --block-base u_slice0=0 --block-base u_slice1=16 --block-base u_slice2=32 --block-base u_slice3=48

# the bad cases edit the netlists of build/ alone
SCAN_CASES ?= $(sort $(wildcard tests/cases/scan_*.txt))
RESET_CASES ?= $(sort $(wildcard tests/cases/reset_*.txt))

.PHONY: scan-shift reset-x reset-x-rtl

# the kit models the RVT cells only, so the LVT and SLVT cells get the same models under their own names
$(NETSIM_DIR)/cells/done: $(netsim_kit)
	@test -n "$(netsim_kit)" || { echo "FAIL netsim: no cell models in $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "cell models for R, L and SL in $(@D)"
	@for vt in R L SL; do \
	  for model in $(netsim_kit); do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model .v)_$$vt.v || exit 1; \
	  done; \
	  for cell in FILLER FILLERxp5 TAPCELL DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do \
	    echo "module $${cell}_ASAP7_75t_$$vt; endmodule"; \
	  done >> $(@D)/physical.v; \
	done
	@touch $@

netsim_cells = $(sort $(wildcard $(NETSIM_DIR)/cells/*.v))

# RTL of each level, memory models included, from its design file
NETSIM_DESIGN_nst_slice ?= designs/nst_slice.json
NETSIM_DESIGN_nst_top ?= designs/nst_top.json
netsim_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

# one simulation of a testbench, with its exit code left in code
define netsim_run
SIM_RUN='$(SIM_RUN)' NETSIM_THREADS=$(NETSIM_THREADS) $(NETSIM_HOOK) $(1) $(2) "$(3)" $(netsim_cells) $(netsim_macros) $(4) $(netsim_tb) tb/netlist/$(1).sv; \
  code=$$?
endef

# an RTL run takes the kit's RVT models, which hold the clock gate cell of nst_icg
define netsim_run_rtl
SIM_RUN='$(SIM_RUN)' NETSIM_THREADS=$(NETSIM_THREADS) $(NETSIM_HOOK) $(1) $(2) "$(3)" $(netsim_kit) $(4) $(netsim_tb) tb/netlist/$(1).sv; \
  code=$$?
endef

# verdict lines, run time and peak memory
define netsim_show
grep -E '^(pass|FAIL|PASS|start|traffic|  chain)' $(1)/sim.log; \
  awk '/Elapsed/ {wall = $$NF} /Maximum resident/ {memory = $$NF} END {printf "  run time %s, peak memory %.2f GB\n", wall, memory / 1048576}' $(1)/time.txt
endef

# a level passes on exit 0 with its verdict line, and each bad case must fail at its own stage with its own lines
scan-shift: $(NETSIM_DIR)/cells/done
	@status=0; \
	for level in nst_slice nst_top; do \
	  folder=$(NETSIM_DIR)/$$level/scan; \
	  mkdir -p $$folder; \
	  echo "scan shift of $$level"; \
	  if test $$level = nst_slice; then trace="$(netsim_trace_nst_slice)"; netlists="$(netsim_netlists_nst_slice)"; define="$(netsim_define_nst_slice)"; \
	  else trace="$(netsim_trace_nst_top)"; netlists="$(netsim_netlists_nst_top)"; define="$(netsim_define_nst_top)"; fi; \
	  python3 scripts/scan_chains.py $(NETSIM_BUILD)/$$level/final/$$level.v --out $$folder $$trace > $$folder/trace.log 2>&1; \
	  code=$$?; cat $$folder/trace.log; \
	  if test $$code -ne 0; then echo "FAIL $$level: the chains could not be traced"; status=1; continue; fi; \
	  $(call netsim_run,scan_shift_tb,$$folder,$$define,$$netlists); \
	  $(call netsim_show,$$folder); \
	  if test $$code -ne 0 || ! grep -q '^PASS scan shift' $$folder/sim.log; then \
	    echo "FAIL $$level: scan shift, exit code $$code"; grep -vE '^(pass|FAIL|PASS|start|  chain)' $$folder/sim.log | tail -20; status=1; \
	  fi; \
	done; \
	for case in $(SCAN_CASES); do \
	  name=$$(basename $$case .txt); \
	  folder=$(NETSIM_DIR)/cases/$$name; \
	  level=$$(sed -n 's/^level //p' $$case); \
	  stage=$$(sed -n 's/^stage //p' $$case); \
	  rm -rf $$folder; mkdir -p $$folder; \
	  if test "$$level" != nst_slice; then echo "FAIL $$name: cases are run on nst_slice only"; status=1; continue; fi; \
	  failed=; \
	  if python3 scripts/scan_chains.py build/$$level/final/$$level.v --out $$folder --case $$case $(netsim_trace_nst_slice) > $$folder/trace.log 2>&1; then \
	    $(call netsim_run,scan_shift_tb,$$folder,,$$folder/netlist.v); \
	    if test $$code -ne 0 && grep -q '^FAIL scan shift' $$folder/sim.log; then failed=shift; fi; \
	  elif grep -q '^FAIL' $$folder/trace.log && test -f $$folder/netlist.v; then failed=trace; fi; \
	  if test "$$failed" != "$$stage"; then \
	    echo "FAIL $$name: the check should fail at stage $$stage, it gave '$${failed:-pass or no verdict}'"; cat $$folder/trace.log; status=1; continue; \
	  fi; \
	  missing=$$(sed -n 's/^expect //p' $$case | while read -r line; do grep -qF -- "$$line" $$folder/trace.log $$folder/sim.log 2>/dev/null || echo "$$line"; done); \
	  if test -n "$$missing"; then echo "FAIL $$name: no line with '$$missing'"; status=1; continue; fi; \
	  echo "$$name: rejected at stage $$stage as it should be"; \
	done; \
	if test $$status -eq 0; then echo "scan-shift: PASS"; else echo "scan-shift: FAIL"; fi; \
	exit $$status

reset-x: $(NETSIM_DIR)/cells/done
	@status=0; \
	for level in nst_slice nst_top; do \
	  folder=$(NETSIM_DIR)/$$level/reset; \
	  mkdir -p $$folder; \
	  echo "reset from unknown of $$level"; \
	  if test $$level = nst_slice; then netlists="$(netsim_netlists_nst_slice)"; define="$(netsim_define_nst_slice)"; \
	  else netlists="$(netsim_netlists_nst_top)"; define="$(netsim_define_nst_top)"; fi; \
	  $(call netsim_run,reset_x_tb,$$folder,$$define,$$netlists); \
	  $(call netsim_show,$$folder); \
	  if test $$code -ne 0 || ! grep -q '^PASS reset from unknown' $$folder/sim.log; then \
	    echo "FAIL $$level: reset from unknown, exit code $$code"; grep -vE '^(pass|FAIL|PASS|start|traffic)' $$folder/sim.log | tail -20; status=1; \
	  fi; \
	done; \
	for case in $(RESET_CASES); do \
	  name=$$(basename $$case .txt); \
	  folder=$(NETSIM_DIR)/cases/$$name; \
	  level=$$(sed -n 's/^level //p' $$case); \
	  rm -rf $$folder; mkdir -p $$folder; \
	  if test "$$level" != nst_slice; then echo "FAIL $$name: cases are run on nst_slice only"; status=1; continue; fi; \
	  if ! python3 scripts/netlist.py build/$$level/final/$$level.v --case $$case --write $$folder/netlist.v > $$folder/edit.log 2>&1; then \
	    echo "FAIL $$name: the edit could not be applied"; cat $$folder/edit.log; status=1; continue; \
	  fi; \
	  $(call netsim_run,reset_x_tb,$$folder,,$$folder/netlist.v); \
	  if test $$code -eq 0 || ! grep -q '^FAIL reset from unknown' $$folder/sim.log; then \
	    echo "FAIL $$name: the check passed a bad netlist or gave no verdict"; tail -20 $$folder/sim.log; status=1; continue; \
	  fi; \
	  missing=$$(sed -n 's/^expect //p' $$case | while read -r line; do grep -qF -- "$$line" $$folder/sim.log || echo "$$line"; done); \
	  if test -n "$$missing"; then echo "FAIL $$name: no line with '$$missing'"; status=1; continue; fi; \
	  echo "$$name: rejected as it should be"; \
	done; \
	if test $$status -eq 0; then echo "reset-x: PASS"; else echo "reset-x: FAIL"; fi; \
	exit $$status

# the same testbench on the RTL of both levels, with no netlist and no bad case
reset-x-rtl:
	@test -n "$(netsim_kit)" || { echo "FAIL netsim: no cell models in $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	@status=0; \
	for level in nst_slice nst_top; do \
	  folder=$(NETSIM_DIR)/$$level/reset_rtl; \
	  mkdir -p $$folder; \
	  echo "reset from unknown of the $$level RTL"; \
	  if test $$level = nst_slice; then design=$(NETSIM_DESIGN_nst_slice); files="$(call netsim_rtl,$(NETSIM_DESIGN_nst_slice))"; define="$(netsim_define_nst_slice)"; \
	  else design=$(NETSIM_DESIGN_nst_top); files="$(call netsim_rtl,$(NETSIM_DESIGN_nst_top))"; define="$(netsim_define_nst_top)"; fi; \
	  if test -z "$$files"; then echo "FAIL $$level: no RTL files in $$design"; status=1; continue; fi; \
	  missing=$$(for file in $$files; do test -f $$file || echo $$file; done); \
	  if test -n "$$missing"; then echo "FAIL $$level: missing RTL files:" $$missing; status=1; continue; fi; \
	  $(call netsim_run_rtl,reset_x_tb,$$folder,$$define,$$files); \
	  $(call netsim_show,$$folder); \
	  if test $$code -ne 0 || ! grep -q '^PASS reset from unknown' $$folder/sim.log; then \
	    echo "FAIL $$level: reset from unknown of the RTL, exit code $$code, $$(grep -c '^ERROR' $$folder/sim.log) error lines, the first:"; \
	    grep -vE '^(pass|FAIL|PASS|start|traffic)' $$folder/sim.log | head -6; status=1; \
	  fi; \
	done; \
	if test $$status -eq 0; then echo "reset-x-rtl: PASS"; else echo "reset-x-rtl: FAIL"; fi; \
	exit $$status
