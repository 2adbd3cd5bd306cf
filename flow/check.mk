# ============================================================================
# check.mk : make check, the test command of every landing
# ============================================================================
# Each step writes its output to STEPS/logs/STEP.log and its verdict and
# time to STEPS/steps/STEP, where STEPS is $(CHECK) for make check. A failing
# step stops only the steps that need it, and make check fails at the end
# with the count of both.

CHECK       := $(BUILD)/check
CHECK_TOP   := $(CHECK)/dbe_top.build
CHECK_JOBS  ?= 4
CHECK_VIEWS  = TOP=$(CHECK_TOP) TOP_TILE_VIEWS=$(TILE_VIEWS_PLACED)
SIGNOFF_RTL := --only lock,design,bench,mutants,coverage -j $(NUM_CORES)

# Key prefixes of the project's own checks in signoff/pending, as alternatives
OWN_CHECKS  := floorplan|flat

CHECK_STEPS := model reset-x signoff-tile signoff-top tile-place tile-early tile-views \
               top-synth top-floorplan top-early floorplan open-items

# Step: name, steps that must have passed, command
STEPS = $(CHECK)
define check_step
	@mkdir -p $(STEPS)/logs $(STEPS)/steps
	@rm -f $(STEPS)/steps/$(1)
	@echo "$(notdir $(STEPS)): $(1) started"
	@log=$(STEPS)/logs/$(1).log; start=$$(date +%s); verdict=PASS; : > $$log; \
	  for need in $(2); do \
	    if ! grep -qs '^PASS' $(STEPS)/steps/$$need; then verdict=FAIL; echo "not run: step $$need did not pass" >> $$log; fi; \
	  done; \
	  if [ $$verdict = PASS ] && ! ( $(3) ) < /dev/null > $$log 2>&1; then verdict=FAIL; fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$$verdict $$seconds" > $(STEPS)/steps/$(1); \
	  echo "$(notdir $(STEPS)): $(1) $$verdict in $$seconds s: $$(tail -n 1 $$log | cut -c 1-120)"; \
	  if [ $$verdict = FAIL ]; then tail -n 30 $$log | sed 's/^/    /'; fi
endef

# Verdicts of a list of steps, and the count of both: folder, steps, label
define step_summary
	@passed=0; failed=0; echo; \
	  for step in $(2); do \
	    read verdict seconds < $(1)/steps/$$step || { verdict=FAIL; seconds=-; }; \
	    printf '%-14s  %-4s  %6s s\n' $$step $$verdict $$seconds; \
	    if [ "$$verdict" = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  done; \
	  echo "$(3): $$passed passed, $$failed failed" | tee $(1)/summary; \
	  [ $$failed -eq 0 ]
endef

# ============================================================================
# Steps
# ============================================================================

.PHONY: check $(addprefix check-step-,$(CHECK_STEPS))

check-step-model:
	$(call check_step,model,,python3 -m pytest -q tests)

# Four-state simulation: no control output unknown after reset
check-step-reset-x:
	$(call check_step,reset-x,,python3 flow/checks/reset_x.py)

# Function checks of the RTL and the testbench
# signoff exits 1 on FAIL and 2 on ERROR, and 0 on PARTIAL.
check-step-signoff-tile:
	$(call check_step,signoff-tile,,signoff run signoff/dbe_tile.toml $(SIGNOFF_RTL) --out $(CHECK)/dbe_tile)
check-step-signoff-top:
	$(call check_step,signoff-top,,signoff run signoff/dbe_top.toml $(SIGNOFF_RTL) --out $(CHECK)/dbe_top)

# Tile through detailed placement, and its early sign-off
check-step-tile-place:
	$(call check_step,tile-place,,$(MAKE) --no-print-directory tile-place)
check-step-tile-early: check-step-tile-place
	$(call check_step,tile-early,tile-place,signoff run signoff/dbe_tile.toml --early $(TILE)/7_dplace.odb \
	  -j $(NUM_CORES) --out $(CHECK)/dbe_tile.early)

# Top through the floorplan on the placed tile's views, and its early sign-off
# The top is built in a folder of its own, which leaves a checkout's top on
# the final tile views as it is.
check-step-tile-views: check-step-tile-place
	$(call check_step,tile-views,tile-place,$(MAKE) --no-print-directory tile-views-placed)
check-step-top-synth: check-step-tile-views
	$(call check_step,top-synth,tile-views,$(MAKE) --no-print-directory top-synth $(CHECK_VIEWS))
check-step-top-floorplan: check-step-top-synth
	$(call check_step,top-floorplan,top-synth,$(MAKE) --no-print-directory top-floorplan $(CHECK_VIEWS))
check-step-top-early: check-step-top-floorplan
	$(call check_step,top-early,top-floorplan,signoff run signoff/dbe_top.toml --early $(CHECK_TOP)/7_scan.odb \
	  -D tile_views=$(TILE_VIEWS_PLACED) -j $(NUM_CORES) --out $(CHECK)/dbe_top.early)

# Floorplan and scan targets of the placed tile and of the top's floorplan
# Without a top floorplan the top is left out, and its own step has failed.
check-step-floorplan: check-step-tile-place check-step-top-floorplan
	$(call check_step,floorplan,tile-place,levels=dbe_tile; \
	  if grep -qs '^PASS' $(CHECK)/steps/top-floorplan; then levels="dbe_tile dbe_top"; fi; \
	  env PENDING=signoff/pending LEVELS="$$levels" TOP_DIR=$(CHECK_TOP) TOP_ODB=$(CHECK_TOP)/7_scan.odb \
	    $(OPENROAD) flow/checks/floorplan_check.tcl)

# Rows of signoff/pending without a colon belong to the own checks. A row
# that names none of them would never be found stale.
check-step-open-items:
	$(call check_step,open-items,,awk 'NF && $$1 !~ /:/ && $$1 !~ /^($(OWN_CHECKS))_/ \
	  { print "row of no own check: " $$1; bad = 1 } END { exit bad }' signoff/pending \
	  && echo "every own row of signoff/pending names an own check")

# ============================================================================
# Summary
# ============================================================================

check:
	@rm -rf $(CHECK)/steps $(CHECK)/summary
	@$(MAKE) --no-print-directory -j $(CHECK_JOBS) $(addprefix check-step-,$(CHECK_STEPS))
	$(call step_summary,$(CHECK),$(CHECK_STEPS),check)
