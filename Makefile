# ============================================================================
# Makefile : builds of the tile and the engine top
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := tile-place

include flow/common/rules.mk

# ============================================================================
# Tile
# ============================================================================
# Stages and their databases under build/dbe_tile:
#   1_synth (.v and .odb), 2_floorplan, 3_tapcell, 4_pdn, 5_scan,
#   6_gplace, 7_dplace (with the scan chains), 8_cts, 9_groute, 10_droute,
#   final (.odb, .def, .spef and .gds)
# A stage reruns when the hash of its scripts, constraints or settings
# changes, or when the stage before it was rebuilt.

# Trial size
# 'make tile-synth BINS=6' synthesizes a copy of the package with another
# BINS in its own folder, and leaves the committed package alone.
ifdef BINS
TILE     := $(BUILD)/dbe_tile_bins$(BINS)
TILE_PKG := $(TILE)/rtl/dbe_pkg.sv
$(TILE_PKG): rtl/dbe_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(localparam int BINS +=) *[0-9]+;/\1 $(BINS);/' $< > $@
	grep -Eq 'localparam int BINS += $(BINS);' $@
else
TILE     := $(BUILD)/dbe_tile
TILE_PKG := rtl/dbe_pkg.sv
endif

TILE_RTL    := $(TILE_PKG) rtl/dbe_clock_gate.sv $(sort $(wildcard rtl/dbe_tile*.sv))
TILE_SDC    := constraints/dbe_tile_func.sdc
TILE_COMMON := flow/common/kit.tcl

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-views
.PHONY: tile-image tile-early tile-signoff tile-clean
tile-synth:     $(TILE)/1_synth.odb
tile-floorplan: $(TILE)/5_scan.odb
tile-place:     $(TILE)/7_dplace.odb
tile-cts:       $(TILE)/8_cts.odb
tile-route:     $(TILE)/10_droute.odb
tile-final:     $(TILE)/final.gds
tile-views:     $(TILE)/views/dbe_tile.lef $(TILE)/views/dbe_tile_ss.lib $(TILE)/views/dbe_tile_tt.lib $(TILE)/views/dbe_tile_ff.lib
tile-image:     runs/dbe_tile_place.png runs/dbe_tile_final.png

# Stage stamps
$(TILE)/stamps/1_synth.sha: FORCE $(TILE_PKG)
	$(call stamp,$@,$(TILE_RTL) flow/dbe_tile/config.mk flow/common/read_netlist.tcl flow/common/cell_report.tcl $(TILE_SDC),$(SYNTH_DONT_USE))
$(TILE)/stamps/2_floorplan.sha: FORCE
	$(call stamp,$@,flow/dbe_tile/floorplan.tcl flow/common/scan.tcl $(TILE_COMMON))
$(TILE)/stamps/3_tapcell.sha: FORCE
	$(call stamp,$@,flow/dbe_tile/tapcell.tcl $(TILE_COMMON))
$(TILE)/stamps/4_pdn.sha: FORCE
	$(call stamp,$@,flow/dbe_tile/pdn.tcl $(TILE_COMMON))
$(TILE)/stamps/5_scan.sha: FORCE
	$(call stamp,$@,flow/dbe_tile/scan.tcl flow/common/scan.tcl flow/common/cell_report.tcl $(TILE_COMMON))
$(TILE)/stamps/6_gplace.sha: FORCE
	$(call stamp,$@,flow/dbe_tile/gplace.tcl flow/common/place.tcl $(TILE_SDC) $(TILE_COMMON))
$(TILE)/stamps/7_dplace.sha: FORCE
	$(call stamp,$@,flow/dbe_tile/dplace.tcl flow/common/stitch.tcl flow/common/place.tcl flow/common/cell_report.tcl $(TILE_SDC) $(TILE_COMMON))
$(TILE)/stamps/8_cts.sha: FORCE
	$(call stamp,$@,flow/dbe_tile/cts.tcl flow/common/corners.tcl flow/common/place.tcl flow/common/cell_report.tcl $(TILE_SDC))
$(TILE)/stamps/9_groute.sha: FORCE
	$(call stamp,$@,flow/dbe_tile/groute.tcl flow/common/corners.tcl flow/common/place.tcl $(TILE_SDC))
$(TILE)/stamps/10_droute.sha: FORCE
	$(call stamp,$@,flow/dbe_tile/droute.tcl $(TILE_COMMON))
$(TILE)/stamps/final.sha: FORCE
	$(call stamp,$@,flow/dbe_tile/final.tcl flow/common/extract.tcl flow/common/corners.tcl flow/common/cell_report.tcl $(TILE_SDC))
$(TILE)/stamps/gds.sha: FORCE
	$(call stamp,$@,$(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt)
$(TILE)/stamps/views.sha: FORCE
	$(call stamp,$@,flow/dbe_tile/views.tcl flow/common/timing_model.tcl constraints/dbe_top_func.sdc $(TILE_SDC) $(TILE_COMMON))

# Synthesis
# The package is hashed in the stamp. It is only an order-only prerequisite
# here, so that a fresh checkout, whose files are all new, reruns nothing.
$(TILE)/1_synth.v: $(TILE)/stamps/1_synth.sha $(KIT)/.done | $(TILE_PKG)
	$(call orfs_synth,dbe_tile,$(TILE),TILE_PKG=$(TILE_PKG))

$(TILE)/1_synth.odb: $(TILE)/1_synth.v
	$(call openroad,flow/common/read_netlist.tcl,$(TILE)/logs/1_synth_odb.log,DESIGN=dbe_tile NETLIST=$< ODB=$@)

# Floorplan to placement
TILE_ENV = TILE_DIR=$(TILE) NUM_CORES=$(TILE_CORES)

$(TILE)/2_floorplan.odb: $(TILE)/1_synth.odb $(TILE)/stamps/2_floorplan.sha
	$(call openroad,flow/dbe_tile/floorplan.tcl,$(TILE)/logs/2_floorplan.log,$(TILE_ENV))
$(TILE)/3_tapcell.odb: $(TILE)/2_floorplan.odb $(TILE)/stamps/3_tapcell.sha
	$(call openroad,flow/dbe_tile/tapcell.tcl,$(TILE)/logs/3_tapcell.log,$(TILE_ENV))
$(TILE)/4_pdn.odb: $(TILE)/3_tapcell.odb $(TILE)/stamps/4_pdn.sha
	$(call openroad,flow/dbe_tile/pdn.tcl,$(TILE)/logs/4_pdn.log,$(TILE_ENV))
$(TILE)/5_scan.odb: $(TILE)/4_pdn.odb $(TILE)/stamps/5_scan.sha
	$(call openroad,flow/dbe_tile/scan.tcl,$(TILE)/logs/5_scan.log,$(TILE_ENV))
$(TILE)/6_gplace.odb: $(TILE)/5_scan.odb $(TILE)/stamps/6_gplace.sha
	$(call openroad,flow/dbe_tile/gplace.tcl,$(TILE)/logs/6_gplace.log,$(TILE_ENV))
$(TILE)/7_dplace.odb: $(TILE)/6_gplace.odb $(TILE)/stamps/7_dplace.sha
	$(call openroad,flow/dbe_tile/dplace.tcl,$(TILE)/logs/7_dplace.log,$(TILE_ENV))

# Clock tree to layout
$(TILE)/8_cts.odb: $(TILE)/7_dplace.odb $(TILE)/stamps/8_cts.sha
	$(call openroad,flow/dbe_tile/cts.tcl,$(TILE)/logs/8_cts.log,$(TILE_ENV))
$(TILE)/9_groute.odb: $(TILE)/8_cts.odb $(TILE)/stamps/9_groute.sha
	$(call openroad,flow/dbe_tile/groute.tcl,$(TILE)/logs/9_groute.log,$(TILE_ENV))
$(TILE)/10_droute.odb: $(TILE)/9_groute.odb $(TILE)/stamps/10_droute.sha
	$(call openroad,flow/dbe_tile/droute.tcl,$(TILE)/logs/10_droute.log,$(TILE_ENV))
$(TILE)/final.odb $(TILE)/final.def $(TILE)/final.spef &: $(TILE)/10_droute.odb $(TILE)/stamps/final.sha
	$(call openroad,flow/dbe_tile/final.tcl,$(TILE)/logs/11_final.log,$(TILE_ENV))

# GDS, streamed by KLayout with the platform's layer map
# The technology file names its LEFs relative to the DEF's folder, or the
# signal vias are lost with warnings only, so it is made beside the DEF.
$(TILE)/final.gds: $(TILE)/final.def $(TILE)/stamps/gds.sha
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(TILE)/klayout.lyt --reference-dir $(TILE) \
	  --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
	@echo "klayout def2stream.py > $(TILE)/logs/12_gds.log"
	@klayout -zz -rd design_name=dbe_tile -rd in_def=$(TILE)/final.def \
	  -rd in_files="$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(TILE)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE)/logs/12_gds.log 2>&1 \
	  || { tail -30 $(TILE)/logs/12_gds.log; exit 1; }

# Abstract views for the top, one corner a session, from the final tile
$(TILE)/views/dbe_tile.lef $(TILE)/views/dbe_tile_ss.lib &: $(TILE)/final.odb $(TILE)/final.spef $(TILE)/stamps/views.sha
	$(call openroad,flow/dbe_tile/views.tcl,$(TILE)/logs/13_views_ss.log,$(TILE_ENV) CORNER=SS)
$(TILE)/views/dbe_tile_ff.lib: $(TILE)/final.odb $(TILE)/final.spef $(TILE)/stamps/views.sha
	$(call openroad,flow/dbe_tile/views.tcl,$(TILE)/logs/13_views_ff.log,$(TILE_ENV) CORNER=FF)
# The typical view serves only the sign-off's power and typical-corner runs.
$(TILE)/views/dbe_tile_tt.lib: $(TILE)/final.odb $(TILE)/final.spef $(TILE)/stamps/views.sha
	$(call openroad,flow/dbe_tile/views.tcl,$(TILE)/logs/13_views_tt.log,$(TILE_ENV) CORNER=TT)

# Layout pictures, reduced to 64 colours to stay small
runs/dbe_tile_place.png: $(TILE)/7_dplace.odb flow/common/image.tcl
	$(call openroad,flow/common/image.tcl,$(TILE)/logs/8_image.log,ODB=$< PNG=$(TILE)/image/place.png WIDTH=480 QT_QPA_PLATFORM=offscreen)
	convert $(TILE)/image/place.png -colors 64 \
	  -set comment "Generated by make tile-image from the placed tile" PNG8:$@
runs/dbe_tile_final.png: $(TILE)/final.odb flow/common/image.tcl
	$(call openroad,flow/common/image.tcl,$(TILE)/logs/14_image.log,ODB=$< PNG=$(TILE)/image/final.png WIDTH=480 QT_QPA_PLATFORM=offscreen)
	convert $(TILE)/image/final.png -colors 64 \
	  -set comment "Generated by make tile-image from the routed tile" PNG8:$@

# Early sign-off of the placed tile
tile-early: $(TILE)/7_dplace.odb
	signoff run signoff/dbe_tile.toml --early $<

# Sign-off of the final tile
# TILE_SIGNOFF_ARGS passes more options, such as --release.
tile-signoff: $(TILE)/final.odb $(TILE)/final.gds
	signoff run signoff/dbe_tile.toml -j $(NUM_CORES) $(TILE_SIGNOFF_ARGS)

tile-clean:
	rm -rf $(TILE)

# ============================================================================
# Engine top
# ============================================================================
# The top's stages stand in their own file. They build on the tile's views
# ($(TILE)/views: dbe_tile.lef, dbe_tile_ss.lib, dbe_tile_ff.lib) and use the
# stamp, openroad and orfs_synth macros of flow/common/rules.mk.

-include flow/dbe_top/rules.mk

# Floorplan and scan target checks
include flow/checks/rules.mk

# Test command of the repository
include flow/check.mk

# Reset and scan shift simulations
include flow/checks/sim.mk

# Flat timing across the hierarchy
include flow/checks/flat.mk

# Every level to GDS with its sign-off and the own checks
include flow/signoff.mk

# Hand-off views and their check
include flow/handoff.mk
