# ============================================================================
# signoff.mk : make signoff, every level to GDS and judged
# ============================================================================
# Builds both levels from the committed files to GDS, runs the sign-off
# command on each and the project's own checks on the final layouts. Steps
# and their logs stand under $(SIGNOFF_ALL), as make check's do.

SIGNOFF_ALL   := $(BUILD)/signoff_all
SIGNOFF_STEPS := tile-final tile-views tile-signoff top-final top-signoff \
                 floorplan reset-x scan-tile scan-top flat

signoff-step-%: STEPS = $(SIGNOFF_ALL)

.PHONY: signoff $(addprefix signoff-step-,$(SIGNOFF_STEPS))

# Tile
signoff-step-tile-final:
	$(call check_step,tile-final,,$(MAKE) --no-print-directory tile-final)
signoff-step-tile-views: signoff-step-tile-final
	$(call check_step,tile-views,tile-final,$(MAKE) --no-print-directory tile-views)
signoff-step-tile-signoff: signoff-step-tile-final
	$(call check_step,tile-signoff,tile-final,$(MAKE) --no-print-directory tile-signoff)

# Top on the final tile's views
# The top's check of levels reads the tile's own sign-off run, so it waits
# for that run whatever its verdict.
signoff-step-top-final: signoff-step-tile-views
	$(call check_step,top-final,tile-views,$(MAKE) --no-print-directory top-gds)
signoff-step-top-signoff: signoff-step-top-final signoff-step-tile-signoff
	$(call check_step,top-signoff,top-final,$(MAKE) --no-print-directory top-signoff)

# Own checks on the final layouts
signoff-step-floorplan: signoff-step-top-final
	$(call check_step,floorplan,tile-final top-final,env PENDING=signoff/pending \
	  TILE_ODB=$(TILE)/final.odb TOP_ODB=$(TOP)/final.odb $(OPENROAD) flow/checks/floorplan_check.tcl)
signoff-step-reset-x:
	$(call check_step,reset-x,,python3 flow/checks/reset_x.py)
signoff-step-scan-tile: signoff-step-tile-final
	$(call check_step,scan-tile,tile-final,python3 flow/checks/scan_shift.py dbe_tile)
signoff-step-scan-top: signoff-step-top-final
	$(call check_step,scan-top,top-final,python3 flow/checks/scan_shift.py dbe_top)
signoff-step-flat: signoff-step-top-final
	$(call check_step,flat,tile-final top-final,$(MAKE) --no-print-directory check-flat)

signoff:
	@rm -rf $(SIGNOFF_ALL)/steps $(SIGNOFF_ALL)/summary
	@$(MAKE) --no-print-directory -j 2 $(addprefix signoff-step-,$(SIGNOFF_STEPS))
	$(call step_summary,$(SIGNOFF_ALL),$(SIGNOFF_STEPS),signoff)
