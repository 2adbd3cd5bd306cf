# ============================================================================
# handoff.mk : hand-off views of both levels, and their check
# ============================================================================
# The views are written from the final databases that exist, which this file
# never builds: make tile-final, tile-views and top-gds come first. A level's
# views are written again when the hash of its final database, or of the
# scripts and constraints that they come from, changes. Each view is
# recorded with its own hash and that of the database it was written from,
# in build/handoff/LEVEL/MANIFEST.

HANDOFF          := $(BUILD)/handoff
HANDOFF_LEVELS   := dbe_tile dbe_top
HANDOFF_MANIFEST := python3 flow/handoff/manifest.py
HANDOFF_CHECK    := python3 flow/checks/handoff_check.py

.PHONY: handoff handoff-check handoff-check-faults $(addprefix handoff-,$(HANDOFF_LEVELS))

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))
	$(HANDOFF_CHECK) --handoff $(HANDOFF) --build $(BUILD)

handoff-check:
	$(HANDOFF_CHECK) --handoff $(HANDOFF) --build $(BUILD)

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------
# Level, its final folder, extra environment of its sessions, extra files of
# its stamp. The Liberty is written one corner a session. The slow session
# also writes the abstract LEF and both netlists.

define handoff_level
handoff-$(1): $(HANDOFF)/$(1)/MANIFEST

$(HANDOFF)/$(1)/database.sha: FORCE
	@test -s $(2)/final.odb || { echo "$(2)/final.odb not found: build the level's final database first"; exit 1; }
	$$(call stamp,$$@,$(2)/final.odb)
$(HANDOFF)/$(1)/views.sha: FORCE
	$$(call stamp,$$@,flow/handoff/views.tcl flow/common/kit.tcl flow/common/timing_model.tcl constraints/dbe_top_func.sdc constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(4))

$(1)_HANDOFF_ENV = LEVEL=$(1) HANDOFF_DIR=$(HANDOFF)/$(1) DATABASE=$(2)/final.odb SPEF=$(2)/final.spef $(3)
$(1)_RECORD      = $$(HANDOFF_MANIFEST) record --folder $(HANDOFF)/$(1) --database-stamp $(HANDOFF)/$(1)/database.sha

$(HANDOFF)/$(1)/$(1)_ss.lib $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_pg.v &: \
  $(HANDOFF)/$(1)/database.sha $(HANDOFF)/$(1)/views.sha | $(KIT)/.done
	$$(call openroad,flow/handoff/views.tcl,$(HANDOFF)/$(1)/logs/views_ss.log,$$($(1)_HANDOFF_ENV) CORNER=SS)
	$$($(1)_RECORD) --view $(1)_ss.lib --kind liberty --corner SS --note "$(5)"
	$$($(1)_RECORD) --view $(1).lef --kind lef
	$$($(1)_RECORD) --view $(1).v --kind verilog
	$$($(1)_RECORD) --view $(1)_pg.v --kind verilog --note "with supply ports"
$(HANDOFF)/$(1)/$(1)_tt.lib: $(HANDOFF)/$(1)/database.sha $(HANDOFF)/$(1)/views.sha | $(KIT)/.done
	$$(call openroad,flow/handoff/views.tcl,$(HANDOFF)/$(1)/logs/views_tt.log,$$($(1)_HANDOFF_ENV) CORNER=TT)
	$$($(1)_RECORD) --view $(1)_tt.lib --kind liberty --corner TT --note "$(5)"
$(HANDOFF)/$(1)/$(1)_ff.lib: $(HANDOFF)/$(1)/database.sha $(HANDOFF)/$(1)/views.sha | $(KIT)/.done
	$$(call openroad,flow/handoff/views.tcl,$(HANDOFF)/$(1)/logs/views_ff.log,$$($(1)_HANDOFF_ENV) CORNER=FF)
	$$($(1)_RECORD) --view $(1)_ff.lib --kind liberty --corner FF --note "$(5)"

# Layout and parasitics as the flow wrote them
# The kit has one set of extraction rules, so one SPEF serves every corner.
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF)/$(1)/database.sha
	cp $(2)/final.gds $$@
	$$($(1)_RECORD) --view $(1).gds --kind gds --source $(2)/final.gds --note "$(6)"
$(HANDOFF)/$(1)/$(1).spef: $(HANDOFF)/$(1)/database.sha
	cp $(2)/final.spef $$@
	$$($(1)_RECORD) --view $(1).spef --kind spef --corner SS,TT,FF --source $(2)/final.spef \
	  --note "one set of extraction rules"

$(HANDOFF)/$(1)/MANIFEST: $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef _ss.lib _tt.lib _ff.lib .v _pg.v .spef _func.sdc _shift.sdc)
	$$(HANDOFF_MANIFEST) write --folder $(HANDOFF)/$(1) --level $(1) --database $(2)/final.odb
endef

# What the views rest on, for the manifest
HANDOFF_TILE_LIB := extracted tile
HANDOFF_TOP_LIB  := tile views of the corner, SRAM typical view derated 10%
HANDOFF_TOP_GDS  := tile GDS merged, SRAM cells empty
HANDOFF_TOP_DEPS := constraints/dbe_top_ring_chain.tcl \
                    $(addprefix $(TOP_TILE_VIEWS)/,dbe_tile_ss.lib dbe_tile_tt.lib dbe_tile_ff.lib)

$(eval $(call handoff_level,dbe_tile,$(TILE),,,$(HANDOFF_TILE_LIB),))
$(eval $(call handoff_level,dbe_top,$(TOP),TILE_VIEWS=$(TOP_TILE_VIEWS),$(HANDOFF_TOP_DEPS),$(HANDOFF_TOP_LIB),$(HANDOFF_TOP_GDS)))

# ----------------------------------------------------------------------------
# Constraints by mode, as sign-off reads them
# ----------------------------------------------------------------------------
# The tile's are copied. In the top's, the ring chain's lookup is replaced by
# the ports that it finds on the final layout, which the slow session writes.
# Both still source the sign-off's sdc.tcl for at_mean_arrival.

$(HANDOFF)/dbe_tile/dbe_tile_%.sdc: constraints/dbe_tile_%.sdc $(HANDOFF)/dbe_tile/database.sha
	cp $< $@
	$(dbe_tile_RECORD) --view $(notdir $@) --kind sdc --corner $*

$(HANDOFF)/dbe_top/dbe_top_%.sdc: constraints/dbe_top_%.sdc $(HANDOFF)/dbe_top/dbe_top_ss.lib
	sed -e '\|^source constraints/dbe_top_ring_chain.tcl$$|{r $(HANDOFF)/dbe_top/work/ring_chain.sdc' -e 'd}' $< > $@
	@if grep -q dbe_top_ring_chain.tcl $@; then echo "$@: ring chain lookup left in"; exit 1; fi
	$(dbe_top_RECORD) --view $(notdir $@) --kind sdc --corner $* --note "ring chain ports resolved"

# ----------------------------------------------------------------------------
# Bad inputs of the check
# ----------------------------------------------------------------------------
# Each sed script edits the manifest in a copy of the tile's views, whose
# files are hard links, and the check must fail with its '# expect:' line
# (expect_failure of sim.mk).

HANDOFF_FAULTS := $(basename $(notdir $(wildcard tests/faults/handoff_*.sed)))

handoff-check-faults: $(addprefix handoff-fault-,$(HANDOFF_FAULTS))

$(addprefix handoff-fault-,$(HANDOFF_FAULTS)): handoff-fault-%:
	@test -s $(HANDOFF)/dbe_tile/MANIFEST || { echo "no tile views: run make handoff first"; exit 1; }
	rm -rf $(HANDOFF)/faults/$* && mkdir -p $(HANDOFF)/faults/$*
	cp -al $(HANDOFF)/dbe_tile $(HANDOFF)/faults/$*/dbe_tile
	rm $(HANDOFF)/faults/$*/dbe_tile/MANIFEST
	sed -f tests/faults/$*.sed $(HANDOFF)/dbe_tile/MANIFEST > $(HANDOFF)/faults/$*/dbe_tile/MANIFEST
	@if cmp -s $(HANDOFF)/dbe_tile/MANIFEST $(HANDOFF)/faults/$*/dbe_tile/MANIFEST; then \
	  echo "tests/faults/$*.sed changed nothing"; exit 1; fi
	$(call expect_failure,tests/faults/$*.sed,$(HANDOFF)/faults/$*/check.log,\
	  $(HANDOFF_CHECK) --handoff $(HANDOFF)/faults/$* --build $(BUILD) --level dbe_tile)
