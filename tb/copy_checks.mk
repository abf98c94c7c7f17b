# Register copy checks

ifndef BENCH_VERILATE
include tb/tb.mk
endif

COPY_DIR := build/copy_checks
COPY_CHECKS := tb/pbuf_copy_checks.sv
COPY_LOGS = $(foreach run,$(BENCH_RUNS),$(COPY_DIR)/$(subst :,$(copy_comma),$(subst +,,$(run))).log)
copy_comma := ,

# Each run prints four lines for the allocator's copies and one for each port
COPY_COUNT_LINES := 8

# Build the locked bench with the checks bound in: 1 object folder, 2 RTL files
define copy_build
@mkdir -p $(1)
@echo "copy-checks: building pbuf_tb in $(1)"
$(BENCH_VERILATE) --top-module pbuf_tb --Mdir $(1) -o pbuf_tb $(BENCH_MODELS) $(2) $(BENCH_FILES) $(COPY_CHECKS) \
  > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

# Tabulate the counts of each run and fail on a check that no run exercised
# A cell is the least count over the copies of one kind, so a copy left out
# shows as 0.
define copy_counts
@awk -v expected=$(COPY_COUNT_LINES) ' \
  FNR == 1 { run = FILENAME; sub(/.*\//, "", run); sub(/\.log$$/, "", run); runs[++run_count] = run; lines[run] = 0 } \
  /^- copy checks / { \
    lines[run]++; copy = $$4 " " $$5; \
    for (i = 6; i <= NF; i++) { \
      split($$i, pair, "="); key = pair[1]; \
      if (!(key in seen)) { seen[key] = 1; keys[++key_count] = key } \
      cell = run SUBSEP key; \
      if (!(cell in least) || pair[2] + 0 < least[cell]) least[cell] = pair[2] + 0; \
      total[copy SUBSEP key] += pair[2]; kind[copy SUBSEP key] = key } } \
  END { \
    status = 0; \
    printf "%-36s", "run"; for (k = 1; k <= key_count; k++) printf " %11s", keys[k]; printf "\n"; \
    for (r = 1; r <= run_count; r++) { \
      printf "%-36s", runs[r]; for (k = 1; k <= key_count; k++) printf " %11d", least[runs[r] SUBSEP keys[k]]; printf "\n"; \
      if (lines[runs[r]] != expected) { \
        printf "copy-checks: %s has %d count lines, expected %d\n", runs[r], lines[runs[r]], expected; status = 1 } } \
    for (c in total) { \
      key = kind[c]; if (!(key in least_total) || total[c] < least_total[key]) least_total[key] = total[c]; \
      if (total[c] == 0) { split(c, part, SUBSEP); printf "copy-checks: %s %s never checked\n", part[1], key; status = 1 } } \
    printf "%-36s", "all runs"; for (k = 1; k <= key_count; k++) printf " %11d", least_total[keys[k]]; printf "\n"; \
    exit status }' $(1)
endef

$(COPY_DIR)/obj/pbuf_tb: $(BENCH_FILES) $(BENCH_MODELS) $(BENCH_RTL) $(COPY_CHECKS) design.json
	$(call copy_build,$(COPY_DIR)/obj,$(BENCH_RTL))

# Run every entry of the bench with the checks bound in
.PHONY: copy-checks
copy-checks: BENCH_DIR = $(COPY_DIR)
copy-checks: $(COPY_DIR)/obj/pbuf_tb
	@echo "copy-checks: $(words $(BENCH_RUNS)) runs of pbuf_tb"
	$(call run_bench,$(COPY_DIR)/obj/pbuf_tb,$(BENCH_RUNS),)
	@! grep -H 'copy check:' $(COPY_LOGS)
	@echo "copy-checks: checks with the compared condition true (flag, head: after reset; flag_set: u_shoot set;"
	@echo "copy-checks: page_set: copy flag set; page_loaded: after the first load; head_moved: after a pop)"
	$(call copy_counts,$(COPY_LOGS))
	@echo "copy-checks: every copy equals its original in every run"

# Broken copies
# One scratch build holds four wrong copies, and each is switched on by its own
# plusarg, to avoid a build per copy. No plusarg name may begin another,
# because a plusarg test matches on the beginning of the name.
COPY_BROKEN_DIR := $(COPY_DIR)/broken
COPY_BROKEN_RTL = $(patsubst rtl/%,$(COPY_BROKEN_DIR)/rtl/%,$(BENCH_RTL))

$(COPY_BROKEN_DIR)/rtl/.patched: $(BENCH_RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(BENCH_RTL) $(@D)/
	sed -i -e 's/^        flag <= shoot_next;$$/        flag <= (k == 1 \&\& $$test$$plusargs("break_flag_copy")) ? u_shoot : shoot_next;/' \
	  -e 's/^      page <= update_page;$$/      page <= update_page ^ ((k == 2 \&\& $$test$$plusargs("break_page_copy")) || (k == 3 \&\& shoot_next \&\& $$test$$plusargs("break_page_at_shoot")));/' \
	  $(@D)/pbuf_alloc.sv
	sed -i -e 's/^      tag_head <= queue_head_next;$$/      tag_head <= (PORT == 1 \&\& $$test$$plusargs("break_tag_head")) ? queue_head : queue_head_next;/' \
	  $(@D)/pbuf_port.sv
	@[ $$(grep -c 'break_flag_copy\|break_page_copy\|break_page_at_shoot' $(@D)/pbuf_alloc.sv) = 2 ] \
	  && [ $$(grep -c 'break_tag_head' $(@D)/pbuf_port.sv) = 1 ] \
	  || { echo "copy-checks-broken: the copy patch did not apply"; exit 1; }
	@diff -u rtl/pbuf_alloc.sv $(@D)/pbuf_alloc.sv | grep '^[-+] ' || true
	@diff -u rtl/pbuf_port.sv $(@D)/pbuf_port.sv | grep '^[-+] ' || true
	touch $@

$(COPY_BROKEN_DIR)/obj/pbuf_tb: $(COPY_BROKEN_DIR)/rtl/.patched $(BENCH_FILES) $(BENCH_MODELS) $(COPY_CHECKS)
	$(call copy_build,$(COPY_BROKEN_DIR)/obj,$(COPY_BROKEN_RTL))

# Run the broken bench and demand a failure whose first error is the check's own: 1 name, 2 plusargs, 3 pattern
define copy_broken_run
@log=$(COPY_BROKEN_DIR)/$(1).log; \
$(COPY_BROKEN_DIR)/obj/pbuf_tb $(2) $(BENCH_PERIOD) $(BENCH_START) +verilator+quiet > $$log 2>&1 && status=0 || status=$$?; \
first=$$(grep -m 1 -E '%Error|^ERROR|^BENCH ' $$log || true); \
if [ $$status -ne 0 ] && printf '%s\n' "$$first" | grep -qE '$(3)'; then \
  printf '%-22s %-36s fails as expected (exit %d)\n    %s\n' "$(1)" "$(2)" $$status "$$first"; \
else \
  printf '%-22s %-36s exit %d, expected a failure with "%s"\n    %s\n' "$(1)" "$(2)" $$status '$(3)' "$${first:-no error line}"; \
  exit 1; \
fi
endef

# Each wrong copy must stop its run with the check's own message
.PHONY: copy-checks-broken
copy-checks-broken: $(COPY_BROKEN_DIR)/obj/pbuf_tb
	@echo "copy-checks-broken: the scratch bench with no copy broken must pass"
	@$(COPY_BROKEN_DIR)/obj/pbuf_tb +test=free_race $(BENCH_PERIOD) $(BENCH_START) +verilator+quiet \
	  > $(COPY_BROKEN_DIR)/unbroken.log 2>&1 || true
	@verdict=$$(grep -v '^- ' $(COPY_BROKEN_DIR)/unbroken.log | tail -1); \
	  printf '%-22s %-36s %s\n' unbroken +test=free_race "$$verdict"; [ "$$verdict" = "BENCH PASS" ]
	$(call copy_broken_run,flag_copy,+break_flag_copy +test=free_race,u_alloc\.u_copy_checks.*copy check: gen_shoot\[1\]\.flag)
	$(call copy_broken_run,page_copy,+break_page_copy +test=latency,copy check: gen_shoot\[2\]\.page .* after the first load)
	$(call copy_broken_run,page_at_shoot,+break_page_at_shoot +test=free_race,copy check: gen_shoot\[3\]\.page .* while set)
	$(call copy_broken_run,tag_head,+break_tag_head +test=latency,gen_port\[1\]\.u_port\.u_copy_checks: copy check: tag_head)
	@echo "copy-checks-broken: every wrong copy was caught by its check"
