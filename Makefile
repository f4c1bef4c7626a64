SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

LEVEL ?= stereo_slice
VARIANT ?= base
THREADS ?= 8
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit

ifeq ($(shell command -v jq),)
$(error the flow reads design.json with jq, which is not installed)
endif

# sources: the level's own design file, else the top's, else every RTL file
DESIGN_JSON := $(firstword $(wildcard designs/$(LEVEL).json) $(if $(filter $(LEVEL),$(shell jq -r .top design.json 2>/dev/null)),design.json))
SOURCES := $(if $(DESIGN_JSON),$(shell jq -r '.files[]' $(DESIGN_JSON)),$(wildcard rtl/*.v))
INCLUDES := $(if $(DESIGN_JSON),$(shell jq -r '.inc[]?' $(DESIGN_JSON)),rtl)

# settings by level
ifeq ($(LEVEL),stereo_slice)
BUILD := build/stereo_slice
FLOORPLAN_SCRIPT := flow/slice_floorplan.tcl
CTS_SCRIPTS := flow/cts.tcl
ECO_SCRIPTS := flow/eco.tcl
FINAL_FROM := eco_hold
PDN_SCRIPT := flow/slice_pdn.tcl
LEVEL_SCRIPTS := flow/slice_settings.tcl flow/slice_pins.tcl flow/engine_settings.tcl
SIGNAL_LAYERS := M2-M5
CLOCK_LAYERS := M4-M5
SCAN_CHAINS := clk_core 4
UTILIZATION_RANGE := 53 70
PORT_REGISTER_UM :=
PAIR_COPIES :=
BLOCKS :=
BLOCK_DIR :=
else
BUILD := build/stereo_engine$(if $(filter revb,$(VARIANT)),-revb)
FLOORPLAN_SCRIPT := flow/engine_floorplan.tcl
CTS_SCRIPTS := flow/engine_cts.tcl flow/clock_balance.tcl flow/clock_report.tcl
ECO_SCRIPTS := flow/eco.tcl flow/clock_balance.tcl flow/gate_feeds.tcl
# Revision B's passes stop on DRT-1231 and route every net again, so their last repairs
# land on wires that they have not seen; a slew-only pass on the second pass's extraction
# follows (revb-route-2 left two broadcast inverters at 340 and 323 ps at SS).
ROUTE_FROM := $(if $(filter revb,$(VARIANT)),eco_slew,eco_fix2)
# The nets of the routing violations that the last pass left are routed again on their own
# (flow/eco_route.tcl). The slice's routing has ended without a violation in every run so
# far, so the stage is at the top only.
ROUTE_STAGES := global_route detail_route eco eco_hold $(if $(filter revb,$(VARIANT)),eco_clock )eco_fix $(if $(filter revb,$(VARIANT)),,eco_trunk )eco_fix2 $(if $(filter revb,$(VARIANT)),eco_slew)
# Revision B's slices' clock is matched again on the second round's extraction before the
# last fixes (flow/eco_clock.tcl), since its rounds' reroutes left the slices up to 125 ps
# early at SS (revb-route-9).
FIX_FROM := $(if $(filter revb,$(VARIANT)),eco_clock,eco_hold)
# The base's slices' clock trunk is split where a load of it sees more than the slew bound
# (flow/eco_trunk.tcl) before the second pass: its rounds' reroutes left slice_clock_west's
# input at 345 ps at SS (top-route-17); revision B's came out at 174 ps (revb-route-9), and
# its chain of stages stays as it ran.
FIX2_FROM := $(if $(filter revb,$(VARIANT)),eco_fix,eco_trunk)
FINAL_FROM := eco_route
PDN_SCRIPT := flow/engine_pdn.tcl
LEVEL_SCRIPTS := flow/engine_settings.tcl
SIGNAL_LAYERS := M2-M7
CLOCK_LAYERS := M4-M7
SCAN_CHAINS := clk_core 2 cfg_clk 1
UTILIZATION_RANGE := 70 85
PORT_REGISTER_UM := 40
PAIR_COPIES := u_broadcast.copy
BLOCKS := stereo_slice
BLOCK_DIR := build/stereo_slice
endif
BLOCK_LEF := $(foreach block,$(BLOCKS),$(BLOCK_DIR)/views/$(block).lef)
BLOCK_VIEWS := $(foreach block,$(BLOCKS),slow $(BLOCK_DIR)/views/$(block)_slow.lib fast $(BLOCK_DIR)/views/$(block)_fast.lib)
BLOCK_LIBS := $(filter-out slow fast,$(BLOCK_VIEWS))
# each block's chain report, which the level's scan stitching and checks read
BLOCK_CHAINS := $(foreach block,$(BLOCKS),$(block) $(BLOCK_DIR)/reports/scan_chains.txt)
BLOCK_CHAIN_REPORTS := $(filter-out $(BLOCKS),$(BLOCK_CHAINS))
BLOCK_INSERTION := $(foreach block,$(BLOCKS),$(foreach corner,fast slow,$(BLOCK_DIR)/views/$(block)_$(corner).insertion))

PERIOD_PS := 943
SYNTH_VT := L
SYNC_MODULES := synchronizer
UTILIZATION := 0.54
PLACE_DENSITY := 0.62
# Revision B's core is 6% narrower around the same slices, which alone cover 76.5% of it,
# so its repairs may fill up to 85%, the top's upper floorplan bound.
MAX_UTILIZATION := $(if $(filter revb,$(VARIANT)),85,75)
SLVT_SHARE := 0.25
CHAIN_LIMIT := 1500
FLOW_SDC := constraints/$(LEVEL).sdc
CHECK_STAGE ?= global_place

export FLOW_DIR := flow
export DESIGN := $(LEVEL)
export OUT := $(BUILD)
export PLATFORM_DIR THREADS VARIANT SOURCES INCLUDES PERIOD_PS SYNTH_VT SYNC_MODULES BLOCKS BLOCK_LEF BLOCK_VIEWS BLOCK_INSERTION BLOCK_CHAINS
export FLOW_SDC UTILIZATION UTILIZATION_RANGE PLACE_DENSITY PORT_REGISTER_UM PAIR_COPIES MAX_UTILIZATION SLVT_SHARE CHAIN_LIMIT
export SIGNAL_LAYERS CLOCK_LAYERS SCAN_CHAINS CHECK_STAGE

COMMON := flow/asap7.tcl flow/open.tcl $(FLOW_SDC)

# A stage reruns when the content of its inputs or settings changes: its hash file is
# rewritten only then, and the stage depends on the hash file alone. Every stage that times
# the design counts a hardened block's timing views among its inputs.
define hash
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan pdn scan global_place detail_place cts global_route detail_route eco eco_hold eco_clock eco_fix eco_trunk eco_fix2 eco_slew eco_route final views picture check_floorplan check_scan_shift check_xstate flow_ci ci ci_bench ci_early_slice ci_early_engine signoff check_copies_final check_floorplan_final check_scan_shift_final check_xstate_final flat_timing_final ir_spread_final clean_level FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
global_place: $(BUILD)/global_place.odb
detail_place: $(BUILD)/detail_place.odb
cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
detail_route: $(BUILD)/detail_route.odb
eco: $(BUILD)/eco.odb
eco_hold: $(BUILD)/eco_hold.odb
eco_clock: $(BUILD)/eco_clock.odb
eco_fix: $(BUILD)/eco_fix.odb
eco_fix2: $(BUILD)/eco_fix2.odb
eco_trunk: $(BUILD)/eco_trunk.odb
eco_slew: $(BUILD)/eco_slew.odb
eco_route: $(BUILD)/eco_route.odb
final: $(BUILD)/final.odb $(BUILD)/final.gds
views: $(BUILD)/views/$(LEVEL).lef

# synthesis
$(BUILD)/hash/synth: $(SOURCES) flow/synth.tcl flow/asap7.tcl FORCE
	$(call hash,$(PERIOD_PS) $(SYNTH_VT) $(SYNC_MODULES) $(BLOCKS) $(INCLUDES))

$(BUILD)/synth.v: $(BUILD)/hash/synth
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	$(YOSYS) -q -l $(BUILD)/logs/synth.log -c flow/synth.tcl > /dev/null 2>&1 || { grep -m5 -i error $(BUILD)/logs/synth.log; false; }
	@grep -A3 "Chip area" $(BUILD)/reports/synth_stat.txt
ifeq ($(LEVEL),stereo_engine)
	python3 flow/check_copies.py $(BUILD)/synth.v > $(BUILD)/logs/check_copies_synth.log || { grep -E "^FAIL|: FAIL" $(BUILD)/logs/check_copies_synth.log; false; }
	@tail -1 $(BUILD)/logs/check_copies_synth.log
endif

# floorplan, macros and pins
$(BUILD)/hash/floorplan: $(BUILD)/synth.v $(FLOORPLAN_SCRIPT) $(LEVEL_SCRIPTS) $(COMMON) $(BLOCK_LEF) $(BLOCK_LIBS) FORCE
	$(call hash,$(UTILIZATION) $(VARIANT))

$(BUILD)/floorplan.odb: $(BUILD)/hash/floorplan
	$(OPENROAD) $(FLOORPLAN_SCRIPT) 2>&1 | tee $(BUILD)/logs/floorplan.log > /dev/null

# power grid
$(BUILD)/hash/pdn: $(BUILD)/floorplan.odb $(PDN_SCRIPT) $(LEVEL_SCRIPTS) $(COMMON) FORCE
	$(call hash,)

$(BUILD)/pdn.odb: $(BUILD)/hash/pdn
	$(OPENROAD) $(PDN_SCRIPT) 2>&1 | tee $(BUILD)/logs/pdn.log > /dev/null

# scan flops
$(BUILD)/hash/scan: $(BUILD)/pdn.odb flow/scan_swap.tcl $(COMMON) FORCE
	$(call hash,)

$(BUILD)/scan.odb: $(BUILD)/hash/scan
	$(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(BUILD)/logs/scan.log > /dev/null

# global placement, chains, port buffers and electrical repair
$(BUILD)/hash/global_place: $(BUILD)/scan.odb flow/place.tcl flow/scan_stitch.tcl $(COMMON) $(BLOCK_LIBS) $(BLOCK_CHAIN_REPORTS) FORCE
	$(call hash,$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(PLACE_DENSITY) $(SCAN_CHAINS) $(PORT_REGISTER_UM) $(PAIR_COPIES))

$(BUILD)/global_place.odb: $(BUILD)/hash/global_place
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/global_place.log > /dev/null

# legalization and setup repair
$(BUILD)/hash/detail_place: $(BUILD)/global_place.odb flow/detail_place.tcl $(COMMON) $(BLOCK_LIBS) FORCE
	$(call hash,$(MAX_UTILIZATION) $(SLVT_SHARE))

$(BUILD)/detail_place.odb: $(BUILD)/hash/detail_place
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(BUILD)/logs/detail_place.log > /dev/null

# clock tree, then setup and hold repair against the built tree
$(BUILD)/hash/cts: $(BUILD)/detail_place.odb $(CTS_SCRIPTS) $(COMMON) $(BLOCK_INSERTION) $(BLOCK_LIBS) FORCE
	$(call hash,$(MAX_UTILIZATION) $(SLVT_SHARE) $(SIGNAL_LAYERS) $(CLOCK_LAYERS))

$(BUILD)/cts.odb: $(BUILD)/hash/cts
	$(OPENROAD) $(firstword $(CTS_SCRIPTS)) 2>&1 | tee $(BUILD)/logs/cts.log > /dev/null

# global route with repair on its parasitics
$(BUILD)/hash/global_route: $(BUILD)/cts.odb flow/global_route.tcl flow/clock_report.tcl $(COMMON) $(BLOCK_LIBS) FORCE
	$(call hash,$(MAX_UTILIZATION) $(SIGNAL_LAYERS) $(CLOCK_LAYERS))

$(BUILD)/global_route.odb: $(BUILD)/hash/global_route
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/logs/global_route.log > /dev/null

# detailed route and antenna check
$(BUILD)/hash/detail_route: $(BUILD)/global_route.odb flow/detail_route.tcl $(COMMON) FORCE
	$(call hash,$(SIGNAL_LAYERS))

$(BUILD)/detail_route.odb: $(BUILD)/hash/detail_route
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BUILD)/logs/detail_route.log > /dev/null

# last setup and hold repairs on extracted parasitics, with the touched nets routed again
$(BUILD)/hash/eco: $(BUILD)/detail_route.odb $(ECO_SCRIPTS) $(COMMON) $(BLOCK_INSERTION) $(BLOCK_LIBS) FORCE
	$(call hash,$(MAX_UTILIZATION) $(SIGNAL_LAYERS) $(CLOCK_LAYERS))

$(BUILD)/eco.odb: $(BUILD)/hash/eco
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/eco.log > /dev/null

# a second round on the extraction of the first round's routed result, since the first
# round's clock edits leave the nets that they touch without parasitics
$(BUILD)/hash/eco_hold: $(BUILD)/eco.odb flow/eco_hold.tcl flow/clock_balance.tcl flow/gate_feeds.tcl $(COMMON) $(BLOCK_LIBS) FORCE
	$(call hash,$(MAX_UTILIZATION) $(SIGNAL_LAYERS) $(CLOCK_LAYERS))

$(BUILD)/eco_hold.odb: $(BUILD)/hash/eco_hold
	$(OPENROAD) flow/eco_hold.tcl 2>&1 | tee $(BUILD)/logs/eco_hold.log > /dev/null

# One pass of the last fixes. The router can stop on a pin without an access point
# (DRT-1231) on a net that the pass kept; the pass then runs once more and routes every
# signal net again.
define eco_fix_run
	ECO_FROM=$(1) ECO_TO=$(2) ECO_HOLD=$(3) ECO_REROUTE_ALL=0 $(OPENROAD) flow/eco_fix.tcl 2>&1 | tee $(BUILD)/logs/$(2).log > /dev/null || { \
	    cp $(BUILD)/logs/$(2).log $(BUILD)/logs/$(2).attempt1.log; \
	    grep -q '^\[ERROR DRT-1231\]' $(BUILD)/logs/$(2).log || exit 1; \
	    ECO_FROM=$(1) ECO_TO=$(2) ECO_HOLD=$(3) ECO_REROUTE_ALL=1 $(OPENROAD) flow/eco_fix.tcl 2>&1 | tee $(BUILD)/logs/$(2).log > /dev/null; }
endef

# At the top, fixes on the routed database that move no old cell and route again only the
# nets that they change, on the extraction of the result before them, in two passes: the
# second sees the first pass's changed nets extracted
$(BUILD)/hash/eco_clock: $(BUILD)/eco_hold.odb flow/eco_clock.tcl flow/extract_spef.tcl flow/extract.tcl flow/clock_balance.tcl $(COMMON) $(BLOCK_INSERTION) $(BLOCK_LIBS) FORCE
	$(call hash,$(SIGNAL_LAYERS) $(CLOCK_LAYERS))

$(BUILD)/eco_clock.odb: $(BUILD)/hash/eco_clock
	SPEF_STAGE=eco_hold $(OPENROAD) flow/extract_spef.tcl 2>&1 | tee $(BUILD)/logs/eco_hold_extract.log > /dev/null
	ECO_FROM=eco_hold ECO_TO=eco_clock ECO_REROUTE_SIGNALS=0 $(OPENROAD) flow/eco_clock.tcl 2>&1 | tee $(BUILD)/logs/eco_clock.log > /dev/null || { \
	    cp $(BUILD)/logs/eco_clock.log $(BUILD)/logs/eco_clock.attempt1.log; \
	    grep -q '^\[ERROR DRT-1231\]' $(BUILD)/logs/eco_clock.log || exit 1; \
	    ECO_FROM=eco_hold ECO_TO=eco_clock ECO_REROUTE_SIGNALS=1 $(OPENROAD) flow/eco_clock.tcl 2>&1 | tee $(BUILD)/logs/eco_clock.log > /dev/null; }

$(BUILD)/hash/eco_fix: $(BUILD)/$(FIX_FROM).odb flow/eco_fix.tcl flow/extract_spef.tcl flow/extract.tcl flow/clock_balance.tcl $(COMMON) $(BLOCK_LIBS) FORCE
	$(call hash,$(SIGNAL_LAYERS) $(CLOCK_LAYERS))

$(BUILD)/eco_fix.odb: $(BUILD)/hash/eco_fix
	SPEF_STAGE=$(FIX_FROM) $(OPENROAD) flow/extract_spef.tcl 2>&1 | tee $(BUILD)/logs/$(FIX_FROM)_extract.log > /dev/null
	$(call eco_fix_run,$(FIX_FROM),eco_fix,1)

$(BUILD)/hash/eco_trunk: $(BUILD)/eco_fix.odb flow/eco_trunk.tcl flow/split_spef.py flow/extract_spef.tcl flow/extract.tcl flow/clock_balance.tcl $(COMMON) $(BLOCK_INSERTION) $(BLOCK_LIBS) FORCE
	$(call hash,$(SIGNAL_LAYERS) $(CLOCK_LAYERS))

$(BUILD)/eco_trunk.odb: $(BUILD)/hash/eco_trunk
	SPEF_STAGE=eco_fix $(OPENROAD) flow/extract_spef.tcl 2>&1 | tee $(BUILD)/logs/eco_fix_extract.log > /dev/null
	ECO_FROM=eco_fix ECO_TO=eco_trunk ECO_REROUTE_SIGNALS=0 $(OPENROAD) flow/eco_trunk.tcl 2>&1 | tee $(BUILD)/logs/eco_trunk.log > /dev/null || { \
	    cp $(BUILD)/logs/eco_trunk.log $(BUILD)/logs/eco_trunk.attempt1.log; \
	    grep -q '^\[ERROR DRT-1231\]' $(BUILD)/logs/eco_trunk.log || exit 1; \
	    ECO_FROM=eco_fix ECO_TO=eco_trunk ECO_REROUTE_SIGNALS=1 $(OPENROAD) flow/eco_trunk.tcl 2>&1 | tee $(BUILD)/logs/eco_trunk.log > /dev/null; }

$(BUILD)/hash/eco_fix2: $(BUILD)/$(FIX2_FROM).odb flow/eco_fix.tcl flow/extract_spef.tcl flow/extract.tcl flow/clock_balance.tcl $(COMMON) $(BLOCK_LIBS) FORCE
	$(call hash,$(SIGNAL_LAYERS) $(CLOCK_LAYERS))

$(BUILD)/eco_fix2.odb: $(BUILD)/hash/eco_fix2
	SPEF_STAGE=$(FIX2_FROM) $(OPENROAD) flow/extract_spef.tcl 2>&1 | tee $(BUILD)/logs/$(FIX2_FROM)_extract.log > /dev/null
	$(call eco_fix_run,$(FIX2_FROM),eco_fix2,1)

$(BUILD)/hash/eco_slew: $(BUILD)/eco_fix2.odb flow/eco_fix.tcl flow/extract_spef.tcl flow/extract.tcl flow/clock_balance.tcl $(COMMON) $(BLOCK_LIBS) FORCE
	$(call hash,$(SIGNAL_LAYERS) $(CLOCK_LAYERS))

$(BUILD)/eco_slew.odb: $(BUILD)/hash/eco_slew
	SPEF_STAGE=eco_fix2 $(OPENROAD) flow/extract_spef.tcl 2>&1 | tee $(BUILD)/logs/eco_fix2_extract.log > /dev/null
	$(call eco_fix_run,eco_fix2,eco_slew,0)

# the nets of the last routing violations, routed again (top only)
ifneq ($(ROUTE_FROM),)
$(BUILD)/hash/eco_route: $(BUILD)/$(ROUTE_FROM).odb flow/eco_route.tcl $(COMMON) $(BLOCK_LIBS) FORCE
	$(call hash,$(ROUTE_STAGES) $(SIGNAL_LAYERS) $(CLOCK_LAYERS))

$(BUILD)/eco_route.odb: $(BUILD)/hash/eco_route
	ROUTE_FROM=$(ROUTE_FROM) ROUTE_STAGES="$(ROUTE_STAGES)" $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(BUILD)/logs/eco_route.log > /dev/null
	ROUTE_FROM=$(ROUTE_FROM) ROUTE_PHASE=check ROUTE_CHECK=$(ROUTE_FROM) $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(BUILD)/logs/eco_route_check_before.log > /dev/null
	ROUTE_FROM=$(ROUTE_FROM) ROUTE_PHASE=check ROUTE_CHECK=eco_route $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(BUILD)/logs/eco_route_check.log > /dev/null
	@grep "^eco_route:" $(BUILD)/logs/eco_route.log $(BUILD)/logs/eco_route_check.log
endif

# fill, then the final database, DEF and netlist
$(BUILD)/hash/final: $(BUILD)/$(FINAL_FROM).odb flow/finish.tcl flow/extract_spef.tcl flow/extract.tcl flow/clock_report.tcl $(COMMON) $(BLOCK_LIBS) FORCE
	$(call hash,)

$(BUILD)/final.odb: $(BUILD)/hash/final
	SPEF_STAGE=$(FINAL_FROM) $(OPENROAD) flow/extract_spef.tcl 2>&1 | tee $(BUILD)/logs/$(FINAL_FROM)_extract.log > /dev/null
	FINAL_FROM=$(FINAL_FROM) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/logs/final.log > /dev/null

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb

# GDS from the DEF through a run-time copy of the kit's KLayout technology, whose LEF paths
# count from the DEF's folder; the SRAM has no layout of its own
FLOW_HOME ?= /opt/orfs/flow
KLAYOUT ?= klayout
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(BLOCK_LEF)
STREAM_GDS := $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(foreach block,$(BLOCKS),$(BLOCK_DIR)/final.gds)

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(STREAM_LEFS),<lef-files>$(shell realpath -m --relative-to=$(BUILD) $(lef))</lef-files>)|' $< > $@

$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/klayout.lyt $(STREAM_GDS)
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(LEVEL) -rd in_def=$(BUILD)/final.def \
	    -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/gds.log > /dev/null

# a hardened block's abstract and timing views come from its own build
ifneq ($(BLOCKS),)
# The slice has one revision: a top's VARIANT would reach the sub-make from the command
# line, enter the slice's stage settings and rebuild it.
$(BLOCK_LEF): FORCE
	$(MAKE) LEVEL=stereo_slice VARIANT=base views

$(BLOCK_LIBS) $(BLOCK_INSERTION) $(BLOCK_CHAIN_REPORTS): $(BLOCK_LEF) ;
endif

# abstract, one Liberty view and the registers' mean clock insertion a corner from the routed
# level, each corner in a session of its own, because a session with several corners gives the
# fast view the slow delays
$(BUILD)/hash/views: $(BUILD)/final.odb flow/views.tcl $(COMMON) FORCE
	$(call hash,)

$(BUILD)/views/$(LEVEL).lef: $(BUILD)/hash/views
	@mkdir -p $(@D)
	for corner in slow fast typical; do \
	    VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_$$corner.log > /dev/null || exit 1; \
	done

# floorplan and scan targets on a placed database
check_floorplan: $(BUILD)/$(CHECK_STAGE).odb
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log | grep -E "^(ok|FAIL|skip|floorplan check| {5})"

# the slice through global placement, then its checks
flow_ci:
	$(MAKE) LEVEL=stereo_slice CHECK_STAGE=global_place check_floorplan

# CI: the bench and mutants at both levels beside the slice's flow through global
# placement, then the early sign-off of both levels and the floorplan check
SIGNOFF ?= signoff
CI_OUT := build/ci

ci_bench:
	$(SIGNOFF) run signoff/stereo_engine.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/stereo_engine.bench
	$(SIGNOFF) run signoff/stereo_slice.toml --only lock,design,bench,coverage --out $(CI_OUT)/stereo_slice.bench

ci_early_slice: flow_ci
	$(SIGNOFF) run signoff/stereo_slice.toml --early build/stereo_slice/global_place.odb --out $(CI_OUT)/stereo_slice.early

ci_early_engine:
	$(MAKE) LEVEL=stereo_engine synth
	$(SIGNOFF) run signoff/stereo_engine.toml --early build/stereo_engine/synth.v --out $(CI_OUT)/stereo_engine.early

ci:
	$(MAKE) -j3 --output-sync=target ci_bench ci_early_slice ci_early_engine

# Full sign-off from the committed files: each level to GDS, the sign-off command on each
# (reports in build/signoff/NAME, where the top's levels check finds the slice's), then the
# project's own scripts. Every step runs, and the target fails at the end if any failed.
OWN_CHECKS := check_copies_final check_floorplan_final check_scan_shift_final check_xstate_final check_metrics_final flat_timing_final ir_spread_final check_revisions

# The two revisions of the top build side by side on the slice's views, each with THREADS
# threads, and their sign-off runs follow the slice's (the top's levels check reads it) side
# by side too, each with SIGNOFF_JOBS jobs.
SIGNOFF_JOBS ?= 7
SLICE_LEF := build/stereo_slice/views/stereo_slice.lef

.PHONY: top_base top_revb signoff_base signoff_revb
top_base:
	$(MAKE) LEVEL=stereo_engine -o $(SLICE_LEF) final
top_revb:
	$(MAKE) LEVEL=stereo_engine VARIANT=revb -o $(SLICE_LEF) final
signoff_base:
	$(SIGNOFF) run signoff/stereo_engine.toml -j $(SIGNOFF_JOBS)
signoff_revb:
	$(SIGNOFF) run signoff/stereo_engine.toml -D variant=revb -D suffix=-revb -j $(SIGNOFF_JOBS)

signoff:
	$(MAKE) LEVEL=stereo_slice final views
	$(MAKE) -j2 top_base top_revb
	status=0; \
	$(SIGNOFF) run signoff/stereo_slice.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -j2 -k signoff_base signoff_revb || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || { echo "FAIL $$check"; status=1; }; done; \
	exit $$status

# the broadcast's per-pair register copies, on the routed netlists of both tops
check_copies_final:
	python3 flow/check_copies.py build/stereo_engine/final.v
	python3 flow/check_copies.py build/stereo_engine-revb/final.v

check_floorplan_final:
	$(MAKE) LEVEL=stereo_slice CHECK_STAGE=final check_floorplan
	$(MAKE) LEVEL=stereo_engine CHECK_STAGE=final check_floorplan
	$(MAKE) LEVEL=stereo_engine VARIANT=revb CHECK_STAGE=final check_floorplan

check_scan_shift_final:
	$(MAKE) LEVEL=stereo_slice check_scan_shift
	$(MAKE) LEVEL=stereo_engine check_scan_shift
	$(MAKE) LEVEL=stereo_engine VARIANT=revb check_scan_shift

check_xstate_final:
	$(MAKE) check_xstate
	$(MAKE) VARIANT=revb check_xstate

flat_timing_final:
	$(MAKE) flat_timing
	$(MAKE) VARIANT=revb flat_timing

ir_spread_final:
	$(MAKE) ir_spread
	$(MAKE) VARIANT=revb ir_spread

check_metrics_final:
	$(MAKE) LEVEL=stereo_slice check_metrics
	$(MAKE) LEVEL=stereo_engine check_metrics
	$(MAKE) LEVEL=stereo_engine VARIANT=revb check_metrics

clean_level:
	rm -rf $(BUILD)

# layout picture of the level for runs/, routed by default
PICTURE_STAGE ?= final
picture: $(BUILD)/$(PICTURE_STAGE).odb flow/picture.tcl flow/picture.py
	PICTURE_ODB=$< PICTURE_BOXES=$(BUILD)/picture.boxes $(OPENROAD) flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	python3 flow/picture.py $(BUILD)/picture.boxes runs/$(LEVEL)$(if $(filter revb,$(VARIANT)),-revb)_$(if $(filter final,$(PICTURE_STAGE)),routed,placed).png $(if $(filter stereo_slice,$(LEVEL)),150,720)

# own checks on the routed netlists (NETLIST_STAGE=detail_place for the placed ones), with the
# slice netlists of the same stage inside the top
NETLIST_STAGE ?= final

# scan shift through every chain
check_scan_shift: $(BUILD)/$(NETLIST_STAGE).odb
	python3 flow/check_scan_shift.py $(LEVEL) --build $(BUILD) --stage $(NETLIST_STAGE) --threads $(THREADS) 2>&1 | tee $(BUILD)/logs/check_scan_shift.log

# four-state simulation of the top's control outputs through both resets
check_xstate: build/stereo_engine$(if $(filter revb,$(VARIANT)),-revb)/$(NETLIST_STAGE).odb
	python3 flow/check_xstate.py --build $(<D) --stage $(NETLIST_STAGE) 2>&1 | tee $(<D)/logs/check_xstate.log

# own sign-off scripts
METRICS_STAGE ?= final
STARTING_UTILIZATION_RANGE := $(if $(filter stereo_slice,$(LEVEL)),53 56,$(UTILIZATION_RANGE))
TOP_OUT ?= build/signoff/stereo_engine$(if $(filter revb,$(VARIANT)),-revb)
SLICE_OUT ?= build/signoff/stereo_slice
OWN_LOGS ?= build/signoff_own
STA ?= sta -no_init -exit
export METRICS_STAGE STARTING_UTILIZATION_RANGE TOP_OUT SLICE_OUT

.PHONY: check_metrics check_metrics_final flat_timing ir_spread check_revisions

# Each session prints its ok, FAIL, skip and figure lines, and fails unless its log ends in a
# pass line, so that a crash fails too.
define own_session
$(1) > $(2) 2>&1; grep -E "^(ok|FAIL|skip) |^ {5}[^ ]" $(2); tail -1 $(2) | grep -q ": pass$$" || { failed=1; grep -q "^FAIL" $(2) || echo "FAIL $(2) ends early"; };
endef

# Utilization at the floorplan, then the level's own database at METRICS_STAGE. Nothing is
# timed, so one corner's Liberty is enough.
check_metrics:
	@mkdir -p $(OWN_LOGS)
	@failed=0; \
	$(call own_session,METRICS_STAGE=floorplan VIEW_CORNER=slow $(OPENROAD) flow/check_metrics.tcl,$(OWN_LOGS)/check_metrics.$(notdir $(BUILD)).floorplan.log) \
	$(call own_session,VIEW_CORNER=slow $(OPENROAD) flow/check_metrics.tcl,$(OWN_LOGS)/check_metrics.$(notdir $(BUILD)).$(METRICS_STAGE).log) \
	exit $$failed

# Revision B against the base on the databases of REVISION_STAGE: outline, pins and slices.
# A missing database fails the check.
REVISION_STAGE ?= final
check_revisions:
	@mkdir -p $(OWN_LOGS)
	@failed=0; \
	$(call own_session,BASE_DB=build/stereo_engine/$(REVISION_STAGE).odb REVB_DB=build/stereo_engine-revb/$(REVISION_STAGE).odb $(OPENROAD) flow/check_revisions.tcl,$(OWN_LOGS)/check_revisions.$(REVISION_STAGE).log) \
	exit $$failed

# the top with each slice's netlist and parasitics inside, a session for each mode and corner
flat_timing:
	@mkdir -p $(OWN_LOGS)
	@failed=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call own_session,MODE=$(mode) CORNER=$(corner) $(STA) flow/flat_timing.tcl,$(OWN_LOGS)/flat_timing.$(notdir $(TOP_OUT)).$(mode).$(corner).log))) \
	exit $$failed

# Static drop at the top with each slice's current spread along its supply straps, from the
# sign-off's power figures. It stands in for the sign-off's drop check, which puts a slice's
# whole current on the centre and the ends of each of its supply pin shapes.
IR_LIMIT_PCT := $(shell sed -n 's/^ir_drop_pct = //p' signoff/stereo_engine.limits.toml)
ir_spread:
	@mkdir -p $(OWN_LOGS)/ir_spread.$(notdir $(TOP_OUT))
	@failed=0; \
	$(call own_session,IR_PHASE=prepare ODB=$(TOP_OUT)/layout/final.odb REPORT_DIR=$(OWN_LOGS)/ir_spread.$(notdir $(TOP_OUT)) $(OPENROAD) flow/check_ir_spread.tcl,$(OWN_LOGS)/ir_spread.$(notdir $(TOP_OUT)).prepare.log) \
	$(call own_session,IR_PHASE=analyze REPORT_DIR=$(OWN_LOGS)/ir_spread.$(notdir $(TOP_OUT)) POWER_TSV=$(TOP_OUT)/power/instances.tsv SLICE_MW=$$(jq .figures.power_mw $(SLICE_OUT)/report.json) IR_LIMIT_PCT=$(IR_LIMIT_PCT) $(OPENROAD) flow/check_ir_spread.tcl,$(OWN_LOGS)/ir_spread.$(notdir $(TOP_OUT)).log) \
	exit $$failed
# end of own sign-off scripts
