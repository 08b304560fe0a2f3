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

# Folder of the RTL file lists
RTL_LISTS    ?= rtl
VIEWS        := $(BUILD)/$(TILE)/views
VIEW_CORNERS := SS TT FF

# The layout closes at the period of design.json and also serves a slower
# part at 952 ps, whose workload power must stay within release 1.0.2's
# figure from the same power script
SLOW_GRADE_NS     := 0.952
SLOW_GRADE_MAX_MW := 153.97

# The tile's views come from its final layout. An earlier stage may stand in
# while the top's layout is tried out (TILE_VIEWS_FROM=place).
TILE_VIEWS_FROM ?= final

.PHONY: all cases bench bench-tile bench-top counter-limits gating-check proof-mutants design-files ci ci-steps \
        early early-tile early-top check-floorplan own-checks signoff views clean FORCE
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

# Partial runs keep out folders of their own, so that they can run side by
# side with each other and with a whole run
bench-tile:
	$(SIGNOFF) run signoff/$(TILE).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(TILE).bench

bench-top:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(TOP).bench

# Proofs that the surviving mutants change no output
proof-mutants:
	$(PYTHON) scripts/mutant_proofs.py --out $(BUILD)/proofs

# Counter limits, reached by deposits in a bench of their own
counter-limits:
	@mkdir -p $(BUILD)/$(TOP)/reports
	$(PYTHON) scripts/counter_limits_check.py > $(BUILD)/$(TOP)/reports/counter_limits.txt \
	    || { tail -5 $(BUILD)/$(TOP)/reports/counter_limits.txt; exit 1; }
	tail -1 $(BUILD)/$(TOP)/reports/counter_limits.txt

# Clock gates closed in the idle stretches of the bench's runs, read from
# inside the design
gating-check:
	@mkdir -p $(BUILD)/$(TOP)/reports
	$(PYTHON) scripts/gating_check.py > $(BUILD)/$(TOP)/reports/gating.txt \
	    || { tail -8 $(BUILD)/$(TOP)/reports/gating.txt; exit 1; }
	tail -1 $(BUILD)/$(TOP)/reports/gating.txt

# ============================================================================
# Synthesis
# ============================================================================
# $(1) level, $(2) short name
define synthesis_rules
$(BUILD)/$(1)/synth/inputs.sha256: FORCE
	$(STAMP) $$@ --text "$$(SYNTH_VERSION)" --text "threads $(THREADS)" \
	    --list $(RTL_LISTS)/files_$(2).f $(SYNTH_SCRIPT) constraints/$(1).func.sdc constraints/$(1).sdc \
	    $$(wildcard constraints/$(1).reference.tcl)

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/inputs.sha256
	@mkdir -p $(BUILD)/$(1)/logs
	$$(call run_logged,$$(call synthesize,$(1),$(RTL_LISTS)/files_$(2).f,$(BUILD)/$(1)/synth,constraints/$(1).func.sdc),$(BUILD)/$(1)/logs/1_synth.log)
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
# Layout steps
# ============================================================================
# Each step is a script flow/SCRIPT.tcl that reads the previous step's
# database and writes build/LEVEL/STEP.odb. The stages floorplan, place, cts,
# route and final end at the steps 2_floorplan, 3_place, 4_cts, 5_route and
# 6_final. A step is redone when the content of one of its inputs changes:
# the previous database, its scripts, the flow's shared scripts and settings,
# the layout tool's own options, the level's constraints and, at the top, the
# tile's views.
STEPS_$(TILE) := 2_1_floorplan 2_2_power_grid 2_floorplan \
                 3_1_bitslice 3_2_spare_cells 3_3_global_place 3_4_scan_stitch 3_place \
                 4_1_clock_tree 4_cts 5_1_global_route 5_route 5_2_route_repair 6_1_fill 6_final
STEPS_$(TOP)  := 2_1_floorplan 2_2_power_grid 2_floorplan \
                 3_2_spare_cells 3_3_global_place 3_4_scan_stitch 3_place \
                 4_1_clock_tree 4_2_scan_gate 4_cts 5_1_global_route 5_route 5_2_route_repair 6_1_fill 6_final

script_2_1_floorplan    := floorplan
script_2_2_power_grid   := power_grid
script_2_floorplan      := scan_swap
script_3_1_bitslice     := bitslice
script_3_2_spare_cells  := spare_cells
script_3_3_global_place := global_place
script_3_4_scan_stitch  := scan_stitch
script_3_place          := detail_place
script_4_1_clock_tree   := clock_tree
script_4_2_scan_gate    := scan_gate
script_4_cts            := repair_timing
script_5_1_global_route := global_route
script_5_route          := detail_route
script_5_2_route_repair := route_repair
script_6_1_fill         := fill
script_6_final          := final

STEP_SCRIPTS := $(sort $(foreach step,$(STEPS_$(TILE)) $(STEPS_$(TOP)),$(script_$(step))))
FLOW_FILES    = $(sort $(shell find flow -type f 2>/dev/null))
FLOW_SHARED   = $(filter-out flow/picture.tcl $(foreach script,$(STEP_SCRIPTS),flow/$(script).tcl flow/$(script)_%.tcl),$(FLOW_FILES))
stage_env     = FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_THREADS=$(THREADS)

other_settings_$(TILE) := flow/settings/$(TOP).tcl
other_settings_$(TOP)  := flow/settings/$(TILE).tcl

# Every step of the top reads the tile's views
TILE_VIEW_FILES := $(VIEWS)/$(TILE).lef $(VIEW_CORNERS:%=$(VIEWS)/$(TILE)_%.lib)
views_of_$(TOP)  = $(TILE_VIEW_FILES)

# $(1) level, $(2) step, $(3) previous output
define step_rules
$(BUILD)/$(1)/$(2).inputs: $(BUILD)/$(1)/$(3) $$(views_of_$(1)) FORCE
	$(STAMP) $$@ --text "$$(LAYOUT_VERSION)" --text "threads $(THREADS)" \
	    $(BUILD)/$(1)/$(3) flow/$(script_$(2)).tcl $$(wildcard flow/$(script_$(2))_$(1).tcl) \
	    $$(filter-out $$(other_settings_$(1)),$$(FLOW_SHARED)) $(LAYOUT_OPTIONS) \
	    $$(wildcard constraints/$(1).*) $$(views_of_$(1))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).inputs
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$$(call run_logged,$$(call stage_env,$(1)) $$(call layout,flow/$(script_$(2)).tcl),$(BUILD)/$(1)/logs/$(2).log)
endef

# $(1) level: each step follows the one before it, the first follows synthesis
define level_steps
$(foreach index,$(shell seq 1 $(words $(STEPS_$(1)))),$(eval $(call step_rules,$(1),$(word $(index),$(STEPS_$(1))),$(if $(filter 1,$(index)),1_synth.v,$(word $(shell expr $(index) - 1),$(STEPS_$(1))).odb))))
endef

$(eval $(call level_steps,$(TILE)))
$(eval $(call level_steps,$(TOP)))

# Stage targets
.PHONY: floorplan-tile floorplan-top place-tile place-top cts-tile cts-top route-tile route-top
floorplan-tile: $(BUILD)/$(TILE)/2_floorplan.odb
floorplan-top:  $(BUILD)/$(TOP)/2_floorplan.odb
place-tile:     $(BUILD)/$(TILE)/3_place.odb
place-top:      $(BUILD)/$(TOP)/3_place.odb
cts-tile:       $(BUILD)/$(TILE)/4_cts.odb
cts-top:        $(BUILD)/$(TOP)/4_cts.odb
route-tile:     $(BUILD)/$(TILE)/5_route.odb
route-top:      $(BUILD)/$(TOP)/5_route.odb

# The final step also writes DEF, netlist and parasitics
$(foreach level,$(TILE) $(TOP),$(eval \
  $(BUILD)/$(level)/6_final.def $(BUILD)/$(level)/6_final.v $(BUILD)/$(level)/6_final.spef: $(BUILD)/$(level)/6_final.odb ;))

# ============================================================================
# GDS
# ============================================================================
PLATFORM     := $(FLOW_HOME)/platforms/asap7
GDS_TECH     := $(PLATFORM)/KLayout/asap7.lyt
GDS_LEFS     := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef
GDS_CELLS    := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds \
                $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds
gds_lefs_$(TILE)  := $(GDS_LEFS)
gds_cells_$(TILE) := $(GDS_CELLS)
gds_lefs_$(TOP)   := $(GDS_LEFS) $(VIEWS)/$(TILE).lef
gds_cells_$(TOP)  := $(GDS_CELLS) $(VIEWS)/$(TILE).gds

# $(1) level
define gds_rules
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.def $(gds_lefs_$(1)) $(gds_cells_$(1)) scripts/write_gds.py
	$$(call run_logged,$(PYTHON) scripts/write_gds.py --def $$< --tech $(GDS_TECH) \
	    $(addprefix --lef ,$(gds_lefs_$(1))) $(addprefix --gds ,$(gds_cells_$(1))) --out $$@,$(BUILD)/$(1)/logs/6_final_gds.log)
endef

$(eval $(call gds_rules,$(TILE)))
$(eval $(call gds_rules,$(TOP)))

.PHONY: final-tile final-top
final-tile: $(BUILD)/$(TILE)/6_final.def $(BUILD)/$(TILE)/6_final.gds $(BUILD)/$(TILE)/6_final.v
final-top:  $(BUILD)/$(TOP)/6_final.def $(BUILD)/$(TOP)/6_final.gds $(BUILD)/$(TOP)/6_final.v

# ============================================================================
# Pictures
# ============================================================================
PICTURE_STAGE ?= 6_final

.PHONY: picture-tile picture-top
picture-tile: $(BUILD)/$(TILE)/$(PICTURE_STAGE).def
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(PICTURE_STAGE) $(call stage_env,$(TILE)) openroad -no_init -exit flow/picture.tcl

picture-top: $(BUILD)/$(TOP)/$(PICTURE_STAGE).def $(VIEWS)/$(TILE).lef
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(PICTURE_STAGE) $(call stage_env,$(TOP)) openroad -no_init -exit flow/picture.tcl

# Placed layouts as DEF and netlist, for the early sign-off run and the
# equivalence proof
$(BUILD)/%/3_place.def $(BUILD)/%/3_place.v: $(BUILD)/%/3_place.odb
	$(call run_logged,EXPORT_FROM=$< EXPORT_DEF=$(BUILD)/$*/3_place.def EXPORT_VERILOG=$(BUILD)/$*/3_place.v \
	    $(call layout,scripts/odb_export.tcl),$(BUILD)/$*/logs/3_place_export.log)

# ============================================================================
# Tile views
# ============================================================================
views_stage  := $(filter %_$(TILE_VIEWS_FROM),2_floorplan 3_place 4_cts 5_route 6_final)
views_db     := $(BUILD)/$(TILE)/$(views_stage).odb
# Only the final layout has extracted parasitics; earlier stages' views take
# placed estimates
views_routed := $(if $(filter final,$(TILE_VIEWS_FROM)),1,0)
views_spef   := $(if $(filter 1,$(views_routed)),$(VIEWS)/$(TILE).spef)
views_final_spef := $(if $(filter 1,$(views_routed)),$(BUILD)/$(TILE)/6_final.spef)
views_env     = FLOW_LEVEL=$(TILE) VIEWS_DB=$(views_db) VIEWS_DIR=$(VIEWS) VIEWS_ROUTED=$(views_routed) \
                VIEWS_SPEF=$(views_final_spef)

$(VIEWS)/abstract.inputs: $(views_db) $(views_final_spef) FORCE
	$(STAMP) $@ --text "$(LAYOUT_VERSION)" --text "from $(views_stage)" \
	    $(views_db) $(views_final_spef) scripts/write_views.tcl constraints/$(TILE).func.sdc constraints/$(TILE).sdc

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
# Hand-off views
# ============================================================================
# Views of both levels for chip integration, one folder a level, written from
# each level's final layout. The top's timing views read the tile's Liberty
# views, as its layout and sign-off do. The spare-cell list gives each spare
# cell's instance, cell, site and orientation.
HANDOFF_MODES := func shift

handoff_dir    = $(BUILD)/$(1)/handoff
handoff_final  = $(addprefix $(BUILD)/$(1)/6_final.,odb def v spef gds)
handoff_files  = $(addprefix $(call handoff_dir,$(1))/$(1),.gds .lef .v .physical.v .spef .spare_cells.tsv \
                   $(VIEW_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=.%.sdc))

handoff_blocks_$(TILE)     :=
handoff_blocks_$(TOP)      := $(VIEWS)/$(TILE)
handoff_block_libs_$(TILE) :=
handoff_block_libs_$(TOP)  := $(VIEW_CORNERS:%=$(VIEWS)/$(TILE)_%.lib)

# Layers of the supply pins: the tile's M5 straps, the top's M9 mesh
supply_layers_$(TILE) := M5
supply_layers_$(TOP)  := M9

handoff_env    = FLOW_LEVEL=$(1) HANDOFF_FINAL=$(BUILD)/$(1)/6_final HANDOFF_DIR=$(call handoff_dir,$(1)) \
                 HANDOFF_BLOCKS="$(handoff_blocks_$(1))" HANDOFF_SUPPLY_LAYERS="$(supply_layers_$(1))"

# A run that leaves a view missing or empty fails
check_written  = for file in $(1); do test -s $$file || { echo "$$file is missing or empty"; exit 1; }; done

# $(1) level, $(2) its hand-off folder
define handoff_rules
$(BUILD)/$(1)/handoff.inputs: $(call handoff_final,$(1)) $(handoff_block_libs_$(1)) FORCE
	$(STAMP) $$@ --text "$$(LAYOUT_VERSION)" $(call handoff_final,$(1)) scripts/write_handoff.tcl \
	    $$(wildcard constraints/$(1).*) $(handoff_block_libs_$(1)) flow/settings/platform.tcl flow/settings/$(1).tcl

$(2)/$(1).lef: $(BUILD)/$(1)/handoff.inputs
	@mkdir -p $(2) $(BUILD)/$(1)/logs
	$$(call run_logged,$(call handoff_env,$(1)) HANDOFF_PART=abstract $$(call layout,scripts/write_handoff.tcl),$(BUILD)/$(1)/logs/handoff_abstract.log)
	$$(call check_written,$(2)/$(1).lef $(2)/$(1).v $(2)/$(1).physical.v)

$(2)/$(1).v $(2)/$(1).physical.v: $(2)/$(1).lef ;

# The writer fails unless the list holds every island of the settings' grids
$(2)/$(1).spare_cells.tsv: $(BUILD)/$(1)/handoff.inputs
	@mkdir -p $(2) $(BUILD)/$(1)/logs
	$$(call run_logged,$(call handoff_env,$(1)) HANDOFF_PART=spare $$(call layout,scripts/write_handoff.tcl),$(BUILD)/$(1)/logs/handoff_spare.log)
	$$(call check_written,$$@)

$(2)/$(1).%.sdc: $(BUILD)/$(1)/handoff.inputs
	@mkdir -p $(2) $(BUILD)/$(1)/logs
	$$(call run_logged,$(call handoff_env,$(1)) HANDOFF_PART=$$* $$(call layout,scripts/write_handoff.tcl),$(BUILD)/$(1)/logs/handoff_$$*.log)
	$$(call check_written,$$@)

$(2)/$(1)_%.lib: $(BUILD)/$(1)/handoff.inputs
	@mkdir -p $(2) $(BUILD)/$(1)/logs
	$$(call run_logged,$(call handoff_env,$(1)) HANDOFF_PART=$$* $$(call layout,scripts/write_handoff.tcl),$(BUILD)/$(1)/logs/handoff_$$*.log)
	$$(call check_written,$$@)

# The top's GDS already holds the tiles' layout
$(2)/$(1).gds: $(BUILD)/$(1)/handoff.inputs
	@mkdir -p $(2)
	cp $(BUILD)/$(1)/6_final.gds $$@
	$$(call check_written,$$@)

$(2)/$(1).spef: $(BUILD)/$(1)/handoff.inputs
	@mkdir -p $(2)
	cp $(BUILD)/$(1)/6_final.spef $$@
	$$(call check_written,$$@)
endef

$(foreach level,$(TILE) $(TOP),$(eval $(call handoff_rules,$(level),$(call handoff_dir,$(level)))))

views: $(foreach level,$(TILE) $(TOP),$(call handoff_files,$(level)))

# ============================================================================
# Equivalence
# ============================================================================
# The last netlist of the flow is proved equal to the RTL in functional mode,
# with scan_en held at 0 and the scan outputs left out. The reference is read
# from the sources as they are, so the proof first makes sure that they have
# not changed since synthesis.
EQUIV_NETLIST ?= 1_synth.v

.PHONY: equiv-tile equiv-top
equiv-tile: $(BUILD)/$(TILE)/$(EQUIV_NETLIST) $(BUILD)/$(TILE)/1_synth.v
	$(STAMP) --verify $(BUILD)/$(TILE)/synth/inputs.sha256
	$(call run_logged,$(call equivalence,$(TILE),$(RTL_LISTS)/files_tile.f,$<,$(BUILD)/$(TILE)/synth,$(BUILD)/$(TILE)/equiv),$(BUILD)/$(TILE)/logs/equiv.log)

equiv-top: $(BUILD)/$(TOP)/$(EQUIV_NETLIST) $(BUILD)/$(TOP)/1_synth.v
	$(STAMP) --verify $(BUILD)/$(TOP)/synth/inputs.sha256
	$(call run_logged,$(call equivalence,$(TOP),$(RTL_LISTS)/files_top.f,$<,$(BUILD)/$(TOP)/synth,$(BUILD)/$(TOP)/equiv),$(BUILD)/$(TOP)/logs/equiv.log)

# ============================================================================
# Early sign-off and floorplan checks
# ============================================================================
early: early-tile early-top

early-tile: $(BUILD)/$(TILE)/3_place.def
	$(SIGNOFF) run signoff/$(TILE).toml --early $<

early-top: $(BUILD)/$(TOP)/3_place.def
	$(SIGNOFF) run signoff/$(TOP).toml --early $<

# The tile's free-clock spare flops come with its clock tree, and the top's
# scan output gates in the step behind it
check-floorplan: $(BUILD)/$(TILE)/4_1_clock_tree.odb $(BUILD)/$(TOP)/4_2_scan_gate.odb
	$(PYTHON) scripts/check_floorplan.py --level $(TILE) --def $(BUILD)/$(TILE)/4_1_clock_tree.def
	$(PYTHON) scripts/check_floorplan.py --level $(TOP) --def $(BUILD)/$(TOP)/4_2_scan_gate.def

# The scan reorder run again on the gated top must leave every gate between
# its chain's end and its port
REORDER_GATE := $(BUILD)/scratch_checks/reorder_gate

.PHONY: reorder-gate
reorder-gate: $(BUILD)/$(TOP)/4_2_scan_gate.odb $(TILE_VIEW_FILES)
	rm -rf $(REORDER_GATE)
	mkdir -p $(REORDER_GATE)/$(TOP)/reports $(REORDER_GATE)/$(TILE)
	cp $< $(REORDER_GATE)/$(TOP)/
	cp $(BUILD)/$(TOP)/reports/scan_chains.tsv $(REORDER_GATE)/$(TOP)/reports/
	ln -s $(abspath $(VIEWS)) $(REORDER_GATE)/$(TILE)/views
	$(call run_logged,$(call stage_env,$(TOP)) FLOW_BUILD=$(REORDER_GATE)/$(TOP) $(call layout,tests/scan_reorder_gate.tcl),$(REORDER_GATE)/reorder_gate.log)
	tail -1 $(REORDER_GATE)/reorder_gate.log

# ============================================================================
# Routed layouts
# ============================================================================
# Placement, macros, supply grid, router rules and slack of the final layout,
# as sign-off judges them
ROUTED_CHECKS := placement,macros,grid,routing,slack

.PHONY: routed-tile routed-top
routed-tile: final-tile
	$(SIGNOFF) run signoff/$(TILE).toml --only $(ROUTED_CHECKS) --out $(BUILD)/signoff/$(TILE).routed

routed-top: final-top views-tile
	$(SIGNOFF) run signoff/$(TOP).toml --only $(ROUTED_CHECKS) --out $(BUILD)/signoff/$(TOP).routed

# ============================================================================
# CI
# ============================================================================
# Both levels' steps run side by side, and every step runs even after
# another has failed. The top's floorplan waits for the tile's views, which
# come from its final layout.
ci:
	$(PYTHON) scripts/design_files.py --check
	$(MAKE) -k -j 6 --output-sync=target EQUIV_NETLIST=6_final.v ci-steps

ci-steps: bench-tile bench-top counter-limits gating-check proof-mutants synth-tile synth-top early-tile \
          early-top check-floorplan routed-tile routed-top equiv-tile equiv-top views

# ============================================================================
# Sign-off
# ============================================================================
# Every level is built again from the committed sources, tile first, and
# every check runs even after an earlier one failed. The hand-off views come
# last.
own-checks: $(BUILD)/$(TILE)/6_final.v $(BUILD)/$(TOP)/6_final.v \
            $(BUILD)/$(TILE)/6_final.spef $(BUILD)/$(TOP)/6_final.spef $(TILE_VIEW_FILES) \
            $(BUILD)/$(TILE)/6_final.odb $(BUILD)/$(TOP)/6_final.odb
	status=0; \
	for level in $(TILE) $(TOP); do \
	    $(PYTHON) scripts/netlist_cells.py --max-slvt-pct 25 $(BUILD)/$$level/6_final.v \
	        > $(BUILD)/$$level/reports/cells_by_unit.txt || status=1; \
	done; \
	$(PYTHON) scripts/check_bitslice.py --level $(TILE) || status=1; \
	$(PYTHON) scripts/check_floorplan.py --level $(TILE) --def $(BUILD)/$(TILE)/6_final.def || status=1; \
	$(PYTHON) scripts/check_floorplan.py --level $(TOP) --def $(BUILD)/$(TOP)/6_final.def || status=1; \
	for level in $(TILE) $(TOP); do \
	    $(PYTHON) scripts/scan_shift_check.py --level $$level > $(BUILD)/$$level/reports/scan_shift.txt \
	        || { tail -5 $(BUILD)/$$level/reports/scan_shift.txt; status=1; }; \
	done; \
	$(PYTHON) scripts/xprop_check.py > $(BUILD)/$(TOP)/reports/xprop.txt \
	    || { tail -5 $(BUILD)/$(TOP)/reports/xprop.txt; status=1; }; \
	$(MAKE) counter-limits || status=1; \
	$(MAKE) gating-check || status=1; \
	$(MAKE) proof-mutants || status=1; \
	$(PYTHON) scripts/power_ratio.py --whole-run > $(BUILD)/$(TOP)/reports/power_ratio.txt \
	    || { tail -8 $(BUILD)/$(TOP)/reports/power_ratio.txt; status=1; }; \
	$(PYTHON) scripts/power_ratio.py --period-ns $(SLOW_GRADE_NS) --max-block-mw $(SLOW_GRADE_MAX_MW) \
	    --work build/scratch_checks/power_slow_grade > $(BUILD)/$(TOP)/reports/power_ratio_slow_grade.txt \
	    || { tail -8 $(BUILD)/$(TOP)/reports/power_ratio_slow_grade.txt; status=1; }; \
	$(PYTHON) scripts/power_ratio.py --spare-cost --work build/scratch_checks/power_spare_cost \
	    | tee $(BUILD)/$(TILE)/reports/power_spare_cost.txt > $(BUILD)/$(TOP)/reports/power_spare_cost.txt \
	    || { tail -8 $(BUILD)/$(TOP)/reports/power_spare_cost.txt; status=1; }; \
	$(PYTHON) scripts/flat_timing.py --tool "$(call layout,)" || status=1; \
	$(PYTHON) scripts/clock_skew_check.py --tool "$(call layout,)" || status=1; \
	$(MAKE) far-gates || status=1; \
	$(MAKE) reorder-gate || status=1; \
	$(MAKE) scan-unload || status=1; \
	exit $$status

# The top's far spare gates and flops in both modes at SS and FF, with the
# tiles by their views as sign-off times the top
FAR_GATES := $(BUILD)/$(TOP)/reports/far_gates.txt

.PHONY: far-gates
far-gates: $(BUILD)/$(TOP)/6_final.v $(BUILD)/$(TOP)/6_final.spef $(TILE_VIEW_FILES)
	@mkdir -p $(BUILD)/$(TOP)/reports $(BUILD)/$(TOP)/logs
	rm -f $(FAR_GATES)
	for mode in $(HANDOFF_MODES); do for corner in slow fast; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TILES=views FLAT_BUILD=$(BUILD) GATE_OUT=$(FAR_GATES) \
	        $(call layout,scripts/far_gate_timing.tcl) > $(BUILD)/$(TOP)/logs/far_gates_$${mode}_$$corner.log 2>&1 \
	        || { tail -5 $(BUILD)/$(TOP)/logs/far_gates_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(FAR_GATES)
	test "$$(grep -c ' misses 0$$' $(FAR_GATES))" = 4

# Delay from scan_en to every scan output at SS, which the tester waits
# after scan_en rises before it strobes the first unload bit
SCAN_UNLOAD := $(BUILD)/$(TOP)/reports/scan_unload.tsv

.PHONY: scan-unload
scan-unload: $(BUILD)/$(TOP)/6_final.v $(BUILD)/$(TOP)/6_final.spef $(TILE_VIEW_FILES)
	@mkdir -p $(BUILD)/$(TOP)/reports $(BUILD)/$(TOP)/logs
	$(call run_logged,FLAT_MODE=shift FLAT_CORNER=slow FLAT_TILES=views FLAT_BUILD=$(BUILD) \
	    FLAT_SDC=constraints/$(TOP).unload.sdc UNLOAD_OUT=$(SCAN_UNLOAD) \
	    $(call layout,scripts/scan_unload_delay.tcl),$(BUILD)/$(TOP)/logs/scan_unload.log)
	tail -1 $(SCAN_UNLOAD)

signoff:
	@test -z "$$(git status --porcelain)" || { git status --short; echo "make signoff needs a clean checkout"; exit 1; }
	rm -rf $(BUILD)/$(TILE) $(BUILD)/$(TOP)
	status=0; \
	$(MAKE) final-tile views-tile && $(SIGNOFF) run signoff/$(TILE).toml || status=1; \
	$(MAKE) final-top && $(SIGNOFF) run signoff/$(TOP).toml || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/$(TILE) $(BUILD)/$(TOP)

FORCE:
