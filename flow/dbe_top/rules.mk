# ============================================================================
# rules.mk : stages of the engine top
# ============================================================================
# Stages and their databases under build/dbe_top:
#   1_synth (.v), 2_floorplan, 3_macros, 4_pins, 5_tapcell, 6_pdn, 7_scan,
#   8_gplace, 9_dplace
# A stage reruns when the hash of its scripts, constraints or settings
# changes, or when the stage before it was rebuilt. The tile enters through
# its abstract views, which are hashed with the RTL, so a new tile view
# reruns the top from synthesis.

TOP            := $(BUILD)/dbe_top
TOP_TILE_VIEWS ?= $(BUILD)/dbe_tile/views
TOP_VIEWS      := $(addprefix $(TOP_TILE_VIEWS)/,dbe_tile.lef dbe_tile_ss.lib dbe_tile_ff.lib)
TOP_RTL        := rtl/dbe_pkg.sv $(filter-out rtl/dbe_pkg.sv,$(sort $(wildcard rtl/dbe_*.sv)))
TOP_SDC        := constraints/dbe_top_func.sdc constraints/dbe_top_ring_chain.tcl
TOP_COMMON     := flow/common/kit.tcl flow/dbe_top/views.tcl
TOP_ENV         = TOP_DIR=$(TOP) TILE_VIEWS=$(TOP_TILE_VIEWS) NUM_CORES=$(TOP_CORES)

.PHONY: top-synth top-floorplan top-place top-bumps top-image top-early top-clean
top-synth:     $(TOP)/1_synth.v
top-floorplan: $(TOP)/7_scan.odb
top-place:     $(TOP)/9_dplace.odb
top-image:     runs/dbe_top_floorplan.png runs/dbe_top_place.png

# Stage stamps
$(TOP)/stamps/1_synth.sha: FORCE
	$(call stamp,$@,$(TOP_RTL) $(TOP_VIEWS) flow/dbe_top/config.mk flow/common/rules.mk $(TOP_SDC),$(SYNTH_DONT_USE))
$(TOP)/stamps/2_floorplan.sha: FORCE
	$(call stamp,$@,flow/dbe_top/floorplan.tcl flow/common/scan.tcl $(TOP_COMMON))
$(TOP)/stamps/3_macros.sha: FORCE
	$(call stamp,$@,flow/dbe_top/macros.tcl $(TOP_COMMON))
$(TOP)/stamps/4_pins.sha: FORCE
	$(call stamp,$@,flow/dbe_top/pins.tcl $(TOP_COMMON))
$(TOP)/stamps/5_tapcell.sha: FORCE
	$(call stamp,$@,flow/dbe_top/tapcell.tcl $(TOP_COMMON))
$(TOP)/stamps/6_pdn.sha: FORCE
	$(call stamp,$@,flow/dbe_top/pdn.tcl $(TOP_COMMON))
$(TOP)/stamps/7_scan.sha: FORCE
	$(call stamp,$@,flow/dbe_top/scan.tcl flow/common/scan.tcl flow/common/cell_report.tcl $(TOP_COMMON))
$(TOP)/stamps/8_gplace.sha: FORCE
	$(call stamp,$@,flow/dbe_top/gplace.tcl flow/dbe_top/tile_guard.tcl flow/dbe_top/advance.tcl flow/common/place.tcl $(TOP_SDC) $(TOP_COMMON))
$(TOP)/stamps/9_dplace.sha: FORCE
	$(call stamp,$@,flow/dbe_top/dplace.tcl flow/dbe_top/tile_guard.tcl flow/dbe_top/regions.tcl flow/dbe_top/advance.tcl flow/common/place.tcl flow/common/cell_report.tcl $(TOP_SDC) $(TOP_COMMON))

# Synthesis, with the tile and the SRAM as black boxes
$(TOP)/1_synth.v: $(TOP)/stamps/1_synth.sha $(TOP_VIEWS) $(KIT)/.done
	$(call orfs_synth,dbe_top,$(TOP),TOP_TILE_VIEWS=$(TOP_TILE_VIEWS))

# Floorplan to placement
$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(TOP)/stamps/2_floorplan.sha
	$(call openroad,flow/dbe_top/floorplan.tcl,$(TOP)/logs/2_floorplan.log,$(TOP_ENV))
$(TOP)/3_macros.odb: $(TOP)/2_floorplan.odb $(TOP)/stamps/3_macros.sha
	$(call openroad,flow/dbe_top/macros.tcl,$(TOP)/logs/3_macros.log,$(TOP_ENV))
$(TOP)/4_pins.odb: $(TOP)/3_macros.odb $(TOP)/stamps/4_pins.sha
	$(call openroad,flow/dbe_top/pins.tcl,$(TOP)/logs/4_pins.log,$(TOP_ENV))
$(TOP)/5_tapcell.odb: $(TOP)/4_pins.odb $(TOP)/stamps/5_tapcell.sha
	$(call openroad,flow/dbe_top/tapcell.tcl,$(TOP)/logs/5_tapcell.log,$(TOP_ENV))
$(TOP)/6_pdn.odb $(TOP)/dbe_top.bumps.toml &: $(TOP)/5_tapcell.odb $(TOP)/stamps/6_pdn.sha
	$(call openroad,flow/dbe_top/pdn.tcl,$(TOP)/logs/6_pdn.log,$(TOP_ENV))
$(TOP)/7_scan.odb: $(TOP)/6_pdn.odb $(TOP)/stamps/7_scan.sha
	$(call openroad,flow/dbe_top/scan.tcl,$(TOP)/logs/7_scan.log,$(TOP_ENV))
$(TOP)/8_gplace.odb: $(TOP)/7_scan.odb $(TOP)/stamps/8_gplace.sha $(TOP)/stamps/bumps.ok
	$(call openroad,flow/dbe_top/gplace.tcl,$(TOP)/logs/8_gplace.log,$(TOP_ENV))
$(TOP)/9_dplace.odb: $(TOP)/8_gplace.odb $(TOP)/stamps/9_dplace.sha
	$(call openroad,flow/dbe_top/dplace.tcl,$(TOP)/logs/9_dplace.log,$(TOP_ENV))

# Bump map
# Sign-off reads the committed map, which must be the one that the grid
# gives. 'make top-bumps' copies a new one in after a change of outline.
# The check runs every time; its stamp holds the map's hash and changes only
# with the map's content, so that a new checkout's file dates rebuild
# nothing.
$(TOP)/stamps/bumps.ok: $(TOP)/dbe_top.bumps.toml FORCE
	@cmp -s $< signoff/dbe_top.bumps.toml || { echo "signoff/dbe_top.bumps.toml is not the grid's map: run make top-bumps"; exit 1; }
	$(call stamp,$@,signoff/dbe_top.bumps.toml)
top-bumps: $(TOP)/dbe_top.bumps.toml
	cp $< signoff/dbe_top.bumps.toml

# Layout pictures
$(TOP)/image/%.shapes: $(TOP)/%.odb flow/dbe_top/image.tcl
	@mkdir -p $(@D)
	$(call openroad,flow/dbe_top/image.tcl,$(TOP)/logs/image_$*.log,$(TOP_ENV) STAGE=$* SHAPES=$@)
runs/dbe_top_floorplan.png: $(TOP)/image/6_pdn.shapes flow/dbe_top/image.py
	klayout -zz -r flow/dbe_top/image.py -rd shapes=$< -rd png=$@ -rd width_px=800 -rd height_px=410
runs/dbe_top_place.png: $(TOP)/image/9_dplace.shapes flow/dbe_top/image.py
	klayout -zz -r flow/dbe_top/image.py -rd shapes=$< -rd png=$@ -rd width_px=800 -rd height_px=410

# Tile views from the placed tile
# Early runs of the top build on these (TOP_TILE_VIEWS=$(TILE_VIEWS_PLACED)),
# so that they need not wait for the routed tile.
TILE_VIEWS_PLACED := $(TILE)/views_placed
TILE_VIEWS_ENV     = $(TILE_ENV) VIEWS_DIR=$(TILE_VIEWS_PLACED)

.PHONY: tile-views-placed
tile-views-placed: $(addprefix $(TILE_VIEWS_PLACED)/,dbe_tile.lef dbe_tile_ss.lib dbe_tile_tt.lib dbe_tile_ff.lib)

$(TILE)/stamps/views_placed.sha: FORCE
	$(call stamp,$@,flow/dbe_top/placed_tile_views.tcl flow/common/timing_model.tcl constraints/dbe_top_func.sdc flow/common/place.tcl $(TILE_SDC) $(TILE_COMMON))

$(TILE_VIEWS_PLACED)/dbe_tile.lef $(TILE_VIEWS_PLACED)/dbe_tile_ss.lib &: $(TILE)/7_dplace.odb $(TILE)/stamps/views_placed.sha
	$(call openroad,flow/dbe_top/placed_tile_views.tcl,$(TILE)/logs/views_placed_ss.log,$(TILE_VIEWS_ENV) CORNER=SS)
$(TILE_VIEWS_PLACED)/dbe_tile_tt.lib: $(TILE)/7_dplace.odb $(TILE)/stamps/views_placed.sha
	$(call openroad,flow/dbe_top/placed_tile_views.tcl,$(TILE)/logs/views_placed_tt.log,$(TILE_VIEWS_ENV) CORNER=TT)
$(TILE_VIEWS_PLACED)/dbe_tile_ff.lib: $(TILE)/7_dplace.odb $(TILE)/stamps/views_placed.sha
	$(call openroad,flow/dbe_top/placed_tile_views.tcl,$(TILE)/logs/views_placed_ff.log,$(TILE_VIEWS_ENV) CORNER=FF)

# Early sign-off of the placed top, in its own output folder
top-early: $(TOP)/9_dplace.odb
	signoff run signoff/dbe_top.toml --early $< --out $(TOP)/signoff_early -j $(NUM_CORES)

top-clean:
	rm -rf $(TOP)/[0-9]_* $(TOP)/stamps $(TOP)/orfs $(TOP)/logs $(TOP)/reports $(TOP)/image \
	  $(TOP)/dbe_top.bumps.toml $(TOP)/signoff_early

# Scan chains, clock tree, route and GDS
include flow/dbe_top/backend.mk
