# ----------------------------------------------------------------------------
# Makefile  Synthesis, layout, views and sign-off of both levels
# ----------------------------------------------------------------------------

include tools/tools.mk

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.NOTINTERMEDIATE:

BUILD        := build
PYTHON       := python3
SIGNOFF      := signoff
STAMP        := $(PYTHON) scripts/stamp.py

TILE         := mlse_tile
TOP          := mlse_top
VIEWS        := $(BUILD)/$(TILE)/views
VIEW_CORNERS := SS TT FF

# The tile's views come from its final layout. CI, which stops after
# placement, takes them from the placed tile instead.
TILE_VIEWS_FROM ?= final

.PHONY: all cases bench bench-tile bench-top design-files ci ci-steps \
        early early-tile early-top check-floorplan own-checks signoff clean FORCE
all: views-tile final-top

# Runs of a step fail with the end of their log
define run_logged
$(1) > $(2) 2>&1 || { tail -40 $(2); echo "failed, log in $(2)"; exit 1; }
endef

# ============================================================================
# Model cases and design files
# ============================================================================
cases:
	$(PYTHON) model/gen_cases.py

design-files:
	$(PYTHON) scripts/design_files.py

# ============================================================================
# Testbench
# ============================================================================
bench: bench-tile bench-top

bench-tile:
	$(SIGNOFF) run signoff/$(TILE).toml --only lock,design,bench

bench-top:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench

# ============================================================================
# Synthesis
# ============================================================================
# $(1) level, $(2) short name
define synthesis_rules
$(BUILD)/$(1)/synth/inputs.sha256: FORCE
	$(STAMP) $$@ --text "$$(SYNTH_VERSION)" --text "threads $(THREADS)" \
	    --list rtl/files_$(2).f $(SYNTH_SCRIPT) constraints/$(1).func.sdc constraints/$(1).sdc

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha256
	@mkdir -p $(BUILD)/$(1)/logs
	$$(call run_logged,$$(call synthesize,$(1),rtl/files_$(2).f,$(BUILD)/$(1)/synth,constraints/$(1).func.sdc),$(BUILD)/$(1)/logs/1_synth.log)
	$(PYTHON) scripts/netlist_cells.py $$@ > $(BUILD)/$(1)/synth/cells_by_unit.txt
	tail -6 $(BUILD)/$(1)/synth/cells_by_unit.txt

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/synth/$(1).v
	cp $$< $$@

.PHONY: synth-$(2)
synth-$(2): $(BUILD)/$(1)/1_synth.v
endef

$(eval $(call synthesis_rules,$(TILE),tile))
$(eval $(call synthesis_rules,$(TOP),top))

# ============================================================================
# Layout stages
# ============================================================================
# Each stage is flow/STAGE.tcl. It reads the previous stage's output and
# writes build/LEVEL/N_STAGE.odb. A stage is redone when the content of one
# of its inputs changes: the previous output, its own script, the flow's
# shared scripts and settings, the level's constraints and the tile's views.
STAGES       := floorplan place cts route final
FLOW_SHARED   = $(filter-out $(STAGES:%=flow/%.tcl),$(sort $(shell find flow -type f 2>/dev/null)))

number_floorplan   := 2
number_place       := 3
number_cts         := 4
number_route       := 5
number_final       := 6
previous_floorplan := 1_synth.v
previous_place     := 2_floorplan.odb
previous_cts       := 3_place.odb
previous_route     := 4_cts.odb
previous_final     := 5_route.odb

stage_env        = FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_THREADS=$(THREADS)

# Every stage of the top reads the tile's views, and its final stage merges
# the tile's GDS
TILE_VIEW_FILES := $(VIEWS)/$(TILE).lef $(VIEW_CORNERS:%=$(VIEWS)/$(TILE)_%.lib)
extra_$(TOP)     = $(TILE_VIEW_FILES)
extra_$(TOP)_final = $(TILE_VIEW_FILES) $(VIEWS)/$(TILE).gds

# $(1) level, $(2) short name, $(3) stage
define stage_rules
$(BUILD)/$(1)/$(number_$(3))_$(3).inputs: $(BUILD)/$(1)/$(previous_$(3)) $$(or $$(extra_$(1)_$(3)),$$(extra_$(1))) FORCE
	$(STAMP) $$@ --text "$$(LAYOUT_VERSION)" --text "threads $(THREADS)" \
	    $(BUILD)/$(1)/$(previous_$(3)) flow/$(3).tcl $$(FLOW_SHARED) \
	    $$(wildcard constraints/$(1).*) $$(or $$(extra_$(1)_$(3)),$$(extra_$(1)))

$(BUILD)/$(1)/$(number_$(3))_$(3).odb: $(BUILD)/$(1)/$(number_$(3))_$(3).inputs
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$$(call run_logged,$$(call stage_env,$(1)) $$(call layout,flow/$(3).tcl),$(BUILD)/$(1)/logs/$(number_$(3))_$(3).log)

.PHONY: $(3)-$(2)
$(3)-$(2): $(BUILD)/$(1)/$(number_$(3))_$(3).odb
endef

$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(TILE),tile,$(stage))))
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(TOP),top,$(stage))))

# The final stage also writes DEF, GDS and netlist
$(foreach level,$(TILE) $(TOP),$(eval \
  $(BUILD)/$(level)/6_final.def $(BUILD)/$(level)/6_final.gds $(BUILD)/$(level)/6_final.v: $(BUILD)/$(level)/6_final.odb ;))

final-tile: $(BUILD)/$(TILE)/6_final.def $(BUILD)/$(TILE)/6_final.gds $(BUILD)/$(TILE)/6_final.v
final-top:  $(BUILD)/$(TOP)/6_final.def $(BUILD)/$(TOP)/6_final.gds $(BUILD)/$(TOP)/6_final.v

# Placed layouts as DEF and netlist, for the early sign-off run and the
# equivalence proof
$(BUILD)/%/3_place.def $(BUILD)/%/3_place.v: $(BUILD)/%/3_place.odb
	$(call run_logged,EXPORT_FROM=$< EXPORT_DEF=$(BUILD)/$*/3_place.def EXPORT_VERILOG=$(BUILD)/$*/3_place.v \
	    $(call layout,scripts/odb_export.tcl),$(BUILD)/$*/logs/3_place_export.log)

# ============================================================================
# Tile views
# ============================================================================
views_stage  := $(number_$(TILE_VIEWS_FROM))_$(TILE_VIEWS_FROM)
views_db     := $(BUILD)/$(TILE)/$(views_stage).odb
views_routed := $(if $(filter route final,$(TILE_VIEWS_FROM)),1,0)
views_spef   := $(if $(filter 1,$(views_routed)),$(VIEWS)/$(TILE).spef)
views_env     = FLOW_LEVEL=$(TILE) VIEWS_DB=$(views_db) VIEWS_DIR=$(VIEWS) VIEWS_ROUTED=$(views_routed)

$(VIEWS)/abstract.inputs: $(views_db) FORCE
	$(STAMP) $@ --text "$(LAYOUT_VERSION)" --text "from $(views_stage)" \
	    $(views_db) scripts/write_views.tcl constraints/$(TILE).func.sdc constraints/$(TILE).sdc

$(VIEWS)/$(TILE).lef: $(VIEWS)/abstract.inputs
	$(call run_logged,$(views_env) VIEWS_PART=abstract $(call layout,scripts/write_views.tcl),$(VIEWS)/abstract.log)

$(VIEWS)/$(TILE).v $(VIEWS)/$(TILE).sdc $(views_spef): $(VIEWS)/$(TILE).lef ;

$(VIEWS)/liberty_%.inputs: $(VIEWS)/$(TILE).v $(views_spef) FORCE
	$(STAMP) $@ --text "$(LAYOUT_VERSION)" --text "from $(views_stage)" \
	    $(views_db) $(VIEWS)/$(TILE).v $(views_spef) scripts/write_views.tcl \
	    constraints/$(TILE).views.sdc constraints/$(TILE).sdc

$(VIEWS)/$(TILE)_%.lib: $(VIEWS)/liberty_%.inputs
	$(call run_logged,$(views_env) VIEWS_PART=$* $(call layout,scripts/write_views.tcl),$(VIEWS)/liberty_$*.log)

$(VIEWS)/$(TILE).gds: $(BUILD)/$(TILE)/6_final.gds
	cp $< $@

.PHONY: views-tile
views-tile: $(TILE_VIEW_FILES) $(VIEWS)/$(TILE).v $(VIEWS)/$(TILE).sdc $(views_spef) \
            $(if $(filter final,$(TILE_VIEWS_FROM)),$(VIEWS)/$(TILE).gds)

# ============================================================================
# Equivalence
# ============================================================================
# The last netlist of the flow is proved equal to the RTL in functional mode,
# with scan_en held at 0 and the scan outputs left out
EQUIV_NETLIST ?= 1_synth.v

.PHONY: equiv-tile equiv-top
equiv-tile: $(BUILD)/$(TILE)/$(EQUIV_NETLIST) $(BUILD)/$(TILE)/1_synth.v
	$(call run_logged,$(call equivalence,$(TILE),rtl/files_tile.f,$<,$(BUILD)/$(TILE)/synth,$(BUILD)/$(TILE)/equiv),$(BUILD)/$(TILE)/logs/equiv.log)

equiv-top: $(BUILD)/$(TOP)/$(EQUIV_NETLIST) $(BUILD)/$(TOP)/1_synth.v
	$(call run_logged,$(call equivalence,$(TOP),rtl/files_top.f,$<,$(BUILD)/$(TOP)/synth,$(BUILD)/$(TOP)/equiv),$(BUILD)/$(TOP)/logs/equiv.log)

# ============================================================================
# Early sign-off and floorplan checks
# ============================================================================
early: early-tile early-top

early-tile: $(BUILD)/$(TILE)/3_place.def
	$(SIGNOFF) run signoff/$(TILE).toml --early $<

early-top: $(BUILD)/$(TOP)/3_place.def
	$(SIGNOFF) run signoff/$(TOP).toml --early $<

check-floorplan: $(BUILD)/$(TILE)/3_place.odb $(BUILD)/$(TOP)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py

# ============================================================================
# CI
# ============================================================================
# Both levels' steps run side by side. The top's floorplan waits for the
# placed tile's views.
ci:
	$(PYTHON) scripts/design_files.py --check
	$(MAKE) -j 6 --output-sync=target TILE_VIEWS_FROM=place EQUIV_NETLIST=3_place.v ci-steps

ci-steps: bench-tile bench-top synth-tile synth-top early-tile early-top check-floorplan equiv-tile equiv-top

# ============================================================================
# Sign-off
# ============================================================================
# Every level is built again from the committed sources, tile first, and
# every check runs even after an earlier one failed.
own-checks: $(BUILD)/$(TILE)/6_final.v $(BUILD)/$(TOP)/6_final.v
	status=0; \
	for level in $(TILE) $(TOP); do \
	    $(PYTHON) scripts/netlist_cells.py --max-slvt-pct 25 $(BUILD)/$$level/6_final.v \
	        > $(BUILD)/$$level/reports/cells_by_unit.txt || status=1; \
	done; \
	exit $$status

signoff:
	@test -z "$$(git status --porcelain)" || { git status --short; echo "make signoff needs a clean checkout"; exit 1; }
	rm -rf $(BUILD)/$(TILE) $(BUILD)/$(TOP)
	status=0; \
	$(MAKE) final-tile views-tile && $(SIGNOFF) run signoff/$(TILE).toml || status=1; \
	$(MAKE) final-top && $(SIGNOFF) run signoff/$(TOP).toml || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/$(TILE) $(BUILD)/$(TOP)

FORCE:
