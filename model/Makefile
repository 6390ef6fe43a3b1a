RUMUR ?= rumur
CC ?= cc
THREADS ?= 8
TIME_LIMIT ?= 300
BUILD ?= ../build/model

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --scalarset-schedules off
CFLAGS_MODEL := -O2 -mcx16

# pipe sizes: groups lines window bank_slots burst_slots staging_lines l1_busy ports_ready
pipe_banks := 1 1 5 8 1 1 true true
pipe_window := 4 1 4 5 1 1 false false
pipe_lines := 2 2 4 5 2 2 true true
pipe_span := 1 3 4 5 1 2 true true
pipe_age := 4 1 6 5 1 1 true true
pipe_backpressure := 2 1 4 5 2 2 false false
PIPE_CONFIGS := banks window lines span age backpressure

# message sizes: lines prefetch_groups prefetch_enable
messages_prefetch := 2 2 true
messages_span := 3 1 false
MESSAGE_CONFIGS := prefetch span

pipe_sed = sed -e 's/^  GROUPS: .*/  GROUPS: $(word 1,$(1));/' \
  -e 's/^  LINES: .*/  LINES: $(word 2,$(1));/' \
  -e 's/^  WINDOW_DEPTH: .*/  WINDOW_DEPTH: $(word 3,$(1));/' \
  -e 's/^  BANK_SLOTS: .*/  BANK_SLOTS: $(word 4,$(1));/' \
  -e 's/^  BURST_SLOTS: .*/  BURST_SLOTS: $(word 5,$(1));/' \
  -e 's/^  STAGING_LINES: .*/  STAGING_LINES: $(word 6,$(1));/' \
  -e 's/^  L1_BUSY: .*/  L1_BUSY: $(word 7,$(1));/' \
  -e 's/^  PORTS_READY: .*/  PORTS_READY: $(word 8,$(1));/'

messages_sed = sed -e 's/^  LINES: .*/  LINES: $(word 1,$(1));/' \
  -e 's/^  PREFETCH_GROUPS: .*/  PREFETCH_GROUPS: $(word 2,$(1));/' \
  -e 's/^  PREFETCH_ENABLE: .*/  PREFETCH_ENABLE: $(word 3,$(1));/'

revision_b := -e 's/^  REVISION_B: .*/  REVISION_B: true;/'
no_reset := -e 's/^  CORE_RESET: .*/  CORE_RESET: false;/'

PIPE_RUNS := $(foreach c,$(PIPE_CONFIGS),pipe-$(c)-a pipe-$(c)-b)
MESSAGE_RUNS := $(foreach c,$(MESSAGE_CONFIGS),messages-$(c) messages-$(c)-noreset)
REACH_RUNS := reach-bank-empty reach-window-full

# mutations: the model and sizes they run at, and the broken rule
margin3 := pipe banks
margin3_sed := -e 's/^  WAITER_MARGIN: .*/  WAITER_MARGIN: 3;/'
window3 := pipe window
window3_sed := -e 's/^  GROUPS: .*/  GROUPS: 5;/' -e 's/^  WINDOW_MARGIN: .*/  WINDOW_MARGIN: 3;/'
merge_popping := pipe lines
merge_popping_sed := -e 's/ & !(pop & i = 0) then/ then/'
unsorted := pipe window
unsorted_sed := -e 's/if window\[i\].valid & window\[i\].group > arriving.group & i < position then/if false then/'
tag_line := pipe lines
tag_line_sed := -e 's/^    fill_in.tag.line := fill % LINES;/    fill_in.tag.line := burst[fill \/ LINES].first = burst[fill \/ LINES].last ? fill % LINES : (fill + 1) % LINES;/'
no_age_drain := pipe age
no_age_drain_sed := -e 's/^          age_drain := true;/          age_drain := false;/'
nodata_keeps_staging := pipe span
nodata_keeps_staging_sed := -e 's/if record_queue.entry\[0\].last | record_queue.entry\[0\].nodata then/if record_queue.entry[0].last \& !record_queue.entry[0].nodata then/'
stage_early := messages span
stage_early_sed := -e '/^rule "record out"/,/^end;/s/^  if entry.last then$$/  if false then/' \
  -e '/^rule "walk step"/,/^end;/s/^  if entry.last then$$/  if entry.last then undefine staging[entry.stage]; staging[entry.stage].valid := false;/'
discard_replace := messages prefetch
discard_replace_sed := -e 's/buffer\[e\].state\[l\] != IN_FLIGHT & buffer\[e\].state\[l\] != DISCARD/buffer[e].state[l] != IN_FLIGHT/'
no_discard := messages prefetch
no_discard_sed := -e 's/^        buffer\[e\].state\[l\] := DISCARD;/        buffer[e].state[l] := INVALID;/'
no_l1_reset := messages span
no_l1_reset_sed := -e 's/^  L1_RESET: .*/  L1_RESET: false;/'
park_no_hold := messages span
park_no_hold_sed := -e 's/^  !(park.valid & park.line_open & !record_queue.entry\[0\].nodata & record_queue.entry\[0\].last)$$/  true/'
MUTATIONS := margin3 window3 merge_popping unsorted tag_line no_age_drain nodata_keeps_staging \
  stage_early discard_replace no_discard no_l1_reset park_no_hold

.PHONY: all pipe messages reach mutation mutations clean
.SECONDARY:

all: pipe messages reach

pipe: $(PIPE_RUNS:%=$(BUILD)/%.pass)

messages: $(MESSAGE_RUNS:%=$(BUILD)/%.pass)

reach: $(REACH_RUNS:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

# model sources for each run
$(BUILD)/pipe-%-a.m: nst_slice_pipe.m | $(BUILD)
	$(call pipe_sed,$(pipe_$*)) $< > $@

$(BUILD)/pipe-%-b.m: nst_slice_pipe.m | $(BUILD)
	$(call pipe_sed,$(pipe_$*)) $(revision_b) $< > $@

$(BUILD)/messages-%-noreset.m: nst_messages.m | $(BUILD)
	$(call messages_sed,$(messages_$*)) $(no_reset) $< > $@

$(BUILD)/messages-%.m: nst_messages.m | $(BUILD)
	$(call messages_sed,$(messages_$*)) $< > $@

# a bank that runs empty and a full window must be reachable, so these
# runs pass only when the verifier reports the stated invariant as failed
$(BUILD)/reach-bank-empty.m: nst_slice_pipe.m | $(BUILD)
	$(call pipe_sed,$(pipe_banks)) \
	  -e 's/^invariant "window sorted and packed"/invariant "no bank runs empty" free_list[0].count > 0 \& free_list[1].count > 0;\ninvariant "window sorted and packed"/' \
	  $< > $@

$(BUILD)/reach-window-full.m: nst_slice_pipe.m | $(BUILD)
	$(call pipe_sed,$(pipe_window)) \
	  -e 's/^invariant "window sorted and packed"/invariant "window never full" window_count() < WINDOW_DEPTH;\ninvariant "window sorted and packed"/' \
	  $< > $@

mutation_source = $(if $(filter pipe,$(word 1,$($(1)))),nst_slice_pipe.m,nst_messages.m)
mutation_sizes = $(if $(filter pipe,$(word 1,$($(1)))),$(call pipe_sed,$(pipe_$(word 2,$($(1))))),$(call messages_sed,$(messages_$(word 2,$($(1))))))

$(BUILD)/mutation-%.m: nst_slice_pipe.m nst_messages.m | $(BUILD)
	@test -n "$($*)" || { echo "unknown mutation $*"; exit 1; }
	$(call mutation_sizes,$*) $($*_sed) $(call mutation_source,$*) > $@
	@$(call mutation_sizes,$*) $(call mutation_source,$*) | cmp -s - $@ && { echo "mutation $* changed nothing"; exit 1; } || true

# verifier
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS_MODEL) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	@echo "checking $*"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	echo "$$(( $$(date +%s) - start )) s" >> $(BUILD)/$*.log; \
	case $* in \
	  reach-*) grep -q '^	invariant ".*" failed' $(BUILD)/$*.log ;; \
	  *) test $$status -eq 0 && grep -q 'No error found' $(BUILD)/$*.log ;; \
	esac || { echo "FAIL $* (exit $$status), see $(BUILD)/$*.log"; tail -5 $(BUILD)/$*.log; exit 1; }
	@grep -E 'states, .* rules fired' $(BUILD)/$*.log | sed 's/^[[:space:]]*/  /'
	@touch $@

# make mutation NAME=margin3 passes when the broken rule is caught
mutation:
	@test -n "$(NAME)" || { echo "usage: make mutation NAME=one of $(MUTATIONS)"; exit 1; }
	$(MAKE) $(BUILD)/mutation-$(NAME).bin
	@timeout $(TIME_LIMIT) $(BUILD)/mutation-$(NAME).bin > $(BUILD)/mutation-$(NAME).log 2>&1; status=$$?; \
	test $$status -ne 124 && grep -q 'error(s) found' $(BUILD)/mutation-$(NAME).log || \
	  { echo "mutation $(NAME) was not caught (exit $$status)"; exit 1; }
	@sed -n '/^The following is the error trace/{n;n;p;}' $(BUILD)/mutation-$(NAME).log
	@echo "trace in $(BUILD)/mutation-$(NAME).log"

mutations:
	@for name in $(MUTATIONS); do $(MAKE) --no-print-directory mutation NAME=$$name || exit 1; done

clean:
	rm -rf $(BUILD)
