# gate-level activity, idle power and static IR drop
POWER_DIR ?= build/power
POWER_THREADS ?= 4
POWER_HOOK := tools/hooks/gate_activity.sh
# routed levels under POWER_BUILD, the top bench from POWER_TB and the top's feed points from POWER_FEEDS
POWER_BUILD ?= build
POWER_TB ?= tb
POWER_FEEDS ?= signoff/nst_top.toml
POWER_PNR_RUN = env POWER_DIR=$(POWER_DIR) BUILD_DIR=$(POWER_BUILD) FEED_CONFIG=$(POWER_FEEDS) $(PNR) -exit -no_splash -threads $(POWER_THREADS)
power_kit := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
power_levels := nst_slice nst_top
power_netlists := $(foreach level,$(power_levels),$(POWER_DIR)/netlist/$(level).v)
power_bench := $(sort $(wildcard rtl/macros/*.sv)) $(POWER_TB)/nst_ref_pkg.sv $(POWER_TB)/nst_tb_ring_host.sv $(POWER_TB)/nst_top_tb.sv
POWER_CASES ?= $(sort $(wildcard tests/cases/power_*.tcl))
IR_CASES ?= $(sort $(wildcard tests/cases/ir_*.tcl))

.PHONY: idle-power ir-drop

# run time and peak memory of one run
define power_time
awk '/Elapsed/ {wall = $$NF} /Maximum resident/ {memory = $$NF} END {printf "  run time %s, peak memory %.2f GB\n", wall, memory / 1048576}' $(1)
endef

# a bad case must fail with the line that its own comment expects
define power_case
name=$$(basename $$case .tcl); \
	  expect=$$(sed -n 's/^# expect //p' $$case); \
	  if test -z "$$expect"; then echo "$$name: the case names no expected line"; status=1; continue; fi; \
	  if $(1) > $(POWER_DIR)/check/$$name.log 2>&1; then \
	    echo "$$name: the check passed a bad input"; status=1; continue; \
	  fi; \
	  grep -qF -- "$$expect" $(POWER_DIR)/check/$$name.log || { echo "$$name: no line with '$$expect'"; tail -20 $(POWER_DIR)/check/$$name.log; status=1; continue; }; \
	  echo "$$name: rejected as it should be"
endef
.PRECIOUS: $(POWER_DIR)/sim/%.saif $(POWER_DIR)/activity/%.saif

# the kit models the RVT cells only, so the LVT and SLVT cells get the same models under their own names
$(POWER_DIR)/models/done: $(power_kit)
	@test -n "$(power_kit)" || { echo "FAIL power: no cell models in $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for vt in R L SL; do \
	  for model in $(power_kit); do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model .v)_$$vt.v || exit 1; \
	  done; \
	done
	@touch $@

# fillers and taps have no function and no model, so the simulated copies leave them out
$(foreach level,$(power_levels),$(eval $(POWER_DIR)/netlist/$(level).v: $(POWER_BUILD)/$(level)/final/$(level).v))
$(power_netlists):
	@mkdir -p $(@D)
	grep -vE '^ (FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [A-Za-z0-9_]+ \(\);$$' $< > $@

$(POWER_DIR)/sim/%.saif: $(POWER_DIR)/models/done $(power_netlists) $(power_bench) $(POWER_HOOK)
	SIM_RUN='$(SIM_RUN)' POWER_THREADS=$(POWER_THREADS) $(POWER_HOOK) $* $(@D) \
	  $(POWER_DIR)/models/*.v $(power_netlists) $(power_bench)

$(POWER_DIR)/activity/%.saif: $(POWER_DIR)/sim/%.saif scripts/saif_pins.py
	@mkdir -p $(@D)
	python3 scripts/saif_pins.py $< nst_top_tb/dut nst_top $@ $(power_netlists)

# both runs on the same netlists and parasitics, then each bad case, which must fail
idle-power: $(POWER_DIR)/activity/idle.saif $(POWER_DIR)/activity/workload.saif
	@mkdir -p $(POWER_DIR)/check
	@status=0; \
	/usr/bin/time -v -o $(POWER_DIR)/idle_power.time $(POWER_PNR_RUN) scripts/idle_power.tcl > $(POWER_DIR)/idle_power.log 2>&1 || status=1; \
	grep -E '^(corner|power|pass|open|FAIL)' $(POWER_DIR)/idle_power.log; \
	grep -qE '^(pass|open) idle_power_ratio' $(POWER_DIR)/idle_power.log || status=1; \
	grep -qE '^(pass|open|FAIL) idle_power_ratio' $(POWER_DIR)/idle_power.log || tail -20 $(POWER_DIR)/idle_power.log; \
	$(call power_time,$(POWER_DIR)/idle_power.time); \
	for case in $(POWER_CASES); do \
	  $(call power_case,MUTATION=$$case PENDING=/dev/null $(POWER_PNR_RUN) scripts/idle_power.tcl); \
	done; \
	exit $$status

# copies of the routed databases, so that nothing is written beside the layout's own
power_databases := $(foreach level,$(power_levels),$(POWER_DIR)/ir/$(level).odb)
$(foreach level,$(power_levels),$(eval $(POWER_DIR)/ir/$(level).odb: $(POWER_BUILD)/$(level)/route/$(level).odb))
$(power_databases):
	@mkdir -p $(@D)
	cp $< $@

# the slices' feed points come from the top's grid, and the top takes the slices' power from their own runs
ir-drop: $(POWER_DIR)/activity/workload.saif $(power_databases)
	@mkdir -p $(POWER_DIR)/check
	@status=0; \
	rm -f $(POWER_DIR)/ir/slice_results.txt; \
	$(POWER_PNR_RUN) scripts/slice_feeds.tcl > $(POWER_DIR)/ir/feeds.log 2>&1 || status=1; \
	grep -E '^(feeds|FAIL)' $(POWER_DIR)/ir/feeds.log; \
	for level in $(power_levels); do \
	  LEVEL=$$level /usr/bin/time -v -o $(POWER_DIR)/ir/$$level.time $(POWER_PNR_RUN) scripts/ir_drop.tcl > $(POWER_DIR)/ir/$$level.log 2>&1 || status=1; \
	  grep -E '^(corner|power|feeds|drop|sum|pass|open|FAIL)' $(POWER_DIR)/ir/$$level.log; \
	  key=$$(echo $$level | sed 's/^nst_//')_ir_drop; \
	  grep -qE "^(pass|open) $$key" $(POWER_DIR)/ir/$$level.log || status=1; \
	  grep -qE "^(pass|open|FAIL) $$key" $(POWER_DIR)/ir/$$level.log || tail -20 $(POWER_DIR)/ir/$$level.log; \
	  $(call power_time,$(POWER_DIR)/ir/$$level.time); \
	done; \
	for case in $(IR_CASES); do \
	  level=$$(sed -n 's/^# level //p' $$case); \
	  $(call power_case,POWER_CASE=$$(basename $$case .tcl) LEVEL=$$level MUTATION=$$case PENDING=/dev/null $(POWER_PNR_RUN) scripts/ir_drop.tcl); \
	done; \
	exit $$status
