# Aabenraa-ALU implementation

NUM_THREADS ?= 4
export NUM_THREADS

TILE := build/alu_tile
TOP := build/alu_top
CORNERS := SS TT FF
TILE_VIEWS_SOURCE ?= 6_final
OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE tile-synth tile-floorplan tile-place tile-views tile-checks tile-early \
	top-synth top-floorplan top-place ci-flow

FORCE:

# Run one stage of a block: block, log name, command. Each stage logs its
# run time and peak memory beside its log.
define stage
	@mkdir -p build/$(1)/logs
	@echo "$(1): $(2)"
	@BLOCK=$(1) /usr/bin/time -f '$(2) %e s %M kB' -o build/$(1)/logs/$(2).time \
		$(3) > build/$(1)/logs/$(2).log 2>&1 || { tail -30 build/$(1)/logs/$(2).log; exit 1; }
	@cat build/$(1)/logs/$(2).time
endef

# Stage stamps, rewritten only when the content of a stage's inputs changes
build/%/stamps/synth: FORCE
	@BLOCK=$* tclsh flow/common/stamp.tcl synth $@

build/%/stamps/floorplan: build/%/1_synth.v FORCE
	@BLOCK=$* tclsh flow/common/stamp.tcl floorplan $@

build/%/stamps/place: build/%/2_floorplan.odb FORCE
	@BLOCK=$* tclsh flow/common/stamp.tcl place $@

build/%/stamps/views: build/%/$(TILE_VIEWS_SOURCE).odb FORCE
	@BLOCK=$* VIEWS_SOURCE=$(TILE_VIEWS_SOURCE) tclsh flow/common/stamp.tcl views $@

# Stages of any level
build/%/1_synth.v: build/%/stamps/synth
	$(call stage,$*,1_synth,yosys -c flow/common/synth.tcl)

build/%/2_floorplan.odb: build/%/stamps/floorplan
	$(call stage,$*,2_floorplan,$(OPENROAD) flow/common/floorplan.tcl)

build/%/3_place.odb: build/%/stamps/place
	$(call stage,$*,3_place,$(OPENROAD) flow/common/place.tcl)

# Tile
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-place: $(TILE)/3_place.odb

# Tile views for the top, each corner in its own session
tile-views: $(TILE)/views/alu_tile.lef $(foreach corner,$(CORNERS),$(TILE)/views/alu_tile_$(corner).lib)

$(TILE)/views/alu_tile.lef: $(TILE)/stamps/views
	$(call stage,alu_tile,7_views_lef,env VIEW=lef VIEWS_SOURCE=$(TILE_VIEWS_SOURCE) $(OPENROAD) flow/common/views.tcl)

$(TILE)/views/alu_tile_%.lib: $(TILE)/stamps/views
	$(call stage,alu_tile,7_views_$*,env VIEW=$* VIEWS_SOURCE=$(TILE_VIEWS_SOURCE) $(OPENROAD) flow/common/views.tcl)

# Tile checks: flow logs and reports, floorplan and scan targets
tile-checks: $(TILE)/3_place.odb
	$(call stage,alu_tile,3_checks,$(OPENROAD) flow/common/checks.tcl)
	python3 scripts/check_flow.py $(TILE)
	openroad -python -no_splash -exit -threads $(NUM_THREADS) scripts/check_floorplan.py alu_tile $(TILE)/3_place.odb

tile-early: $(TILE)/3_place.odb
	signoff run signoff/alu_tile.toml --early $(TILE)/3_place.odb

# Top
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb

# CI: the tile through placement, and its checks
ci-flow: tile-checks

# Every landing: function checks of both levels, the tile through placement,
# early sign-off of both levels, and the own checks on damaged copies
.PHONY: ci
ci:
	NUM_THREADS=$(NUM_THREADS) bash scripts/run_ci.sh

# Stages after placement: clock tree, routing with fill, and the final
# database with its DEF, GDS, netlist and parasitics
.PHONY: tile-cts tile-route tile-final tile-power-sources

build/%/stamps/cts: build/%/3_place.odb FORCE
	@BLOCK=$* tclsh flow/common/stamp.tcl cts $@

build/%/stamps/route: build/%/4_cts.odb FORCE
	@BLOCK=$* tclsh flow/common/stamp.tcl route $@

build/%/stamps/eco: build/%/5_route.odb FORCE
	@BLOCK=$* tclsh flow/common/stamp.tcl eco $@

build/%/stamps/finish: build/%/5_eco.odb FORCE
	@BLOCK=$* tclsh flow/common/stamp.tcl finish $@

build/%/4_cts.odb: build/%/stamps/cts
	$(call stage,$*,4_cts,$(OPENROAD) flow/common/cts.tcl)

build/%/5_route.odb: build/%/stamps/route
	$(call stage,$*,5_route,$(OPENROAD) flow/common/route.tcl)

build/%/5_eco.odb: build/%/stamps/eco
	$(call stage,$*,5_eco,$(OPENROAD) flow/common/eco.tcl)

build/%/6_final.odb: build/%/stamps/finish
	$(call stage,$*,6_final,$(OPENROAD) flow/common/finish.tcl)

tile-cts: $(TILE)/4_cts.odb
tile-route: $(TILE)/5_route.odb
tile-final: $(TILE)/6_final.odb

.PHONY: top-cts top-route top-final
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_route.odb
top-final: $(TOP)/6_final.odb

# Hand-off views of the top from its final database: the abstract, a timing
# model for each corner and the constraints of each mode, beside the netlist,
# parasitics and GDS that the final stage writes
MODES := func shift capture mbist
HANDOFF := $(TOP)/views/alu_top.lef \
	$(foreach corner,$(CORNERS),$(TOP)/views/alu_top_$(corner).lib) \
	$(foreach mode,$(MODES),$(TOP)/views/alu_top_$(mode).sdc)
.PHONY: handoff
handoff: $(HANDOFF)
	@for view in $(HANDOFF) $(TOP)/6_final.v $(TOP)/6_final.spef $(TOP)/6_final.gds; do \
		test -s $$view || { echo "handoff: $$view is missing"; exit 1; }; echo "handoff: $$view"; done

$(TOP)/views/alu_top.lef: $(TOP)/stamps/views
	$(call stage,alu_top,7_views_lef,env VIEW=lef $(OPENROAD) flow/common/views.tcl)

$(TOP)/views/alu_top_%.lib: $(TOP)/stamps/views
	$(call stage,alu_top,7_views_$*,env VIEW=$* VIEW_MODE=func $(OPENROAD) flow/common/views.tcl)

$(TOP)/views/alu_top_%.sdc: $(TOP)/stamps/views
	$(call stage,alu_top,7_views_$*,env VIEW=sdc VIEW_MODE=$* $(OPENROAD) flow/common/views.tcl)

# Feed points of the tile's IR run where the top's M7 straps cross its M6
# straps, written into the tile's sign-off configuration
tile-power-sources: $(TILE)/6_final.odb
	openroad -python -no_splash -exit -threads $(NUM_THREADS) scripts/tile_power_sources.py \
		$(TILE)/6_final.odb $(TOP)/tile_m7_offsets.txt signoff/alu_tile.toml

# Every level from a clean checkout to GDS, the tile's views from its final
# database, then the sign-off command and the project's own checks. The
# sign-off runs go on after a failure, and the target fails at the end if any
# step failed. Placement and routing depend on the thread count, so each
# level is built at the count of its recorded runs: the tile at 6 threads
# (runs/018), its views at 8, the top at 12 from its tenth pass on.
TILE_THREADS ?= 6
TILE_VIEWS_THREADS ?= 8
TOP_THREADS ?= 12
.PHONY: signoff
signoff:
	$(MAKE) tile-final NUM_THREADS=$(TILE_THREADS)
	$(MAKE) tile-views TILE_VIEWS_SOURCE=6_final NUM_THREADS=$(TILE_VIEWS_THREADS)
	$(MAKE) top-final NUM_THREADS=$(TOP_THREADS)
	bash scripts/run_signoff.sh
