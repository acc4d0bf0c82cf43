# ------------------------------------------------------------------
# Makefile
# Build, flow and test targets of the tae block
# ------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD  := build
FLOW   := $(BUILD)/flow
LOGS   := $(FLOW)/logs
STAMPS := $(BUILD)/stamps
ORFS   := $(BUILD)/orfs
CI     := $(BUILD)/ci

ifndef FLOW_HOME
$(error FLOW_HOME must name the ORFS flow folder)
endif

THREADS  := 4
OPENROAD := openroad -exit -no_init -threads $(THREADS)
SIGNOFF  := signoff run signoff/tae.toml -j $(THREADS)

RTL_FILES        := $(shell jq -r '.files[]' design.json)
VERSION_openroad  = openroad $(shell openroad -version 2>/dev/null | tail -1)

# Scripts that every physical stage sources
STAGE_COMMON := flow/scripts/setup.tcl flow/scripts/settings.tcl constraints/tae_func.sdc

.PHONY: all synth floorplan place cts route final signoff signoff_run scan_shift four_state \
  clock_tree congestion final_targets eco_margin size_by_unit hold_report test bench timing early targets \
  clean FORCE

all: final

# ------------------------------------------------------------------
# Input stamps
# ------------------------------------------------------------------

# A stage is redone when the hash of its input files and settings (tool
# versions, file lists) changes, or when the stage before it has been
# redone. Source dates are not used, because every checkout gives them
# new dates. A stamp is rewritten only when its hash differs, so its date
# moves only then.
$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(INPUTS_$*)); echo "$(SETTINGS_$*)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage $* has new inputs"; fi

FORCE:

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# The file list, not all of design.json, so a bench setting leaves the
# netlist alone
INPUTS_1_synth   = flow/config.mk constraints/tae_func.sdc $(RTL_FILES) $(wildcard flow/synth/*)
SETTINGS_1_synth = $(RTL_FILES) $(shell yosys -V) $(VERSION_openroad)

ORFS_RESULTS := $(ORFS)/results/asap7/tae/base

synth: $(FLOW)/1_synth.odb

# ORFS decides by dates, so it always starts from an empty folder. Its
# steps share files, so it runs one job at a time whatever -j says here.
$(FLOW)/1_synth.odb: $(STAMPS)/1_synth.hash
	rm -rf $(ORFS)
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS) synth
	mkdir -p $(FLOW)
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.sdc $(FLOW)/1_synth.sdc
	cp $(ORFS)/reports/asap7/tae/base/synth_stat.txt $(FLOW)/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

$(FLOW)/1_synth.v $(FLOW)/1_synth.sdc: $(FLOW)/1_synth.odb ;

# ------------------------------------------------------------------
# Floorplan, scan, taps and power grid
# ------------------------------------------------------------------

INPUTS_2_1_floorplan = $(STAGE_COMMON) flow/scripts/floorplan.tcl flow/scripts/pins.tcl \
  flow/probe_pins.txt
INPUTS_2_2_scan      = $(STAGE_COMMON) flow/scripts/scan.tcl
INPUTS_2_3_tapcell   = $(STAGE_COMMON) flow/scripts/tapcell.tcl
INPUTS_2_4_pdn       = $(STAGE_COMMON) flow/scripts/pdn.tcl
SETTINGS_2_1_floorplan = $(VERSION_openroad)
SETTINGS_2_2_scan      = $(VERSION_openroad)
SETTINGS_2_3_tapcell   = $(VERSION_openroad)
SETTINGS_2_4_pdn       = $(VERSION_openroad)

floorplan: $(FLOW)/2_4_pdn.odb

$(FLOW)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan.hash $(FLOW)/1_synth.v | $(LOGS)
	$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log

$(FLOW)/2_2_scan.odb: $(STAMPS)/2_2_scan.hash $(FLOW)/2_1_floorplan.odb | $(LOGS)
	$(OPENROAD) flow/scripts/scan.tcl 2>&1 | tee $(LOGS)/2_2_scan.log

$(FLOW)/2_3_tapcell.odb: $(STAMPS)/2_3_tapcell.hash $(FLOW)/2_2_scan.odb | $(LOGS)
	$(OPENROAD) flow/scripts/tapcell.tcl 2>&1 | tee $(LOGS)/2_3_tapcell.log

$(FLOW)/2_4_pdn.odb: $(STAMPS)/2_4_pdn.hash $(FLOW)/2_3_tapcell.odb | $(LOGS)
	$(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(LOGS)/2_4_pdn.log

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

INPUTS_3_place   = $(STAGE_COMMON) flow/scripts/place.tcl
SETTINGS_3_place = $(VERSION_openroad)

PLACED := $(FLOW)/3_place.odb

place: $(PLACED)

$(PLACED): $(STAMPS)/3_place.hash $(FLOW)/2_4_pdn.odb | $(LOGS)
	$(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(LOGS)/3_place.log

# ------------------------------------------------------------------
# Clock tree, routing and finish
# ------------------------------------------------------------------

BACKEND_COMMON := $(STAGE_COMMON) flow/scripts/settings_backend.tcl

INPUTS_4_1_tree   = $(BACKEND_COMMON) flow/scripts/cts.tcl
INPUTS_4_2_scan   = $(BACKEND_COMMON) flow/scripts/scan_order.tcl scripts/views.tcl constraints/tae_shift.sdc
INPUTS_4_cts      = $(BACKEND_COMMON) flow/scripts/cts_repair.tcl
INPUTS_5_1_grt    = $(BACKEND_COMMON) flow/scripts/route_global.tcl
INPUTS_5_1_hold   = $(BACKEND_COMMON) flow/scripts/repair_corner.tcl scripts/views.tcl
INPUTS_5_1_setup  = $(INPUTS_5_1_hold)
INPUTS_5_1_repair = $(INPUTS_5_1_hold)
INPUTS_5_2_route  = $(BACKEND_COMMON) flow/scripts/route_detail.tcl
INPUTS_5_2_extract  = flow/scripts/extract.tcl scripts/views.tcl
INPUTS_5_2_slew     = $(BACKEND_COMMON) flow/scripts/eco_route.tcl scripts/views.tcl
INPUTS_5_2_slew_extract = $(INPUTS_5_2_extract)
INPUTS_5_3_vt_setup = $(BACKEND_COMMON) flow/scripts/vt_swap.tcl scripts/views.tcl
INPUTS_5_3_vt_hold  = $(INPUTS_5_3_vt_setup)
INPUTS_5_4_hold     = $(INPUTS_5_2_slew)
INPUTS_6_final    = $(BACKEND_COMMON) flow/scripts/finish.tcl
SETTINGS_4_1_tree  = $(VERSION_openroad)
SETTINGS_4_2_scan  = $(VERSION_openroad)
SETTINGS_4_cts     = $(VERSION_openroad)
SETTINGS_5_1_grt   = $(VERSION_openroad)
SETTINGS_5_1_hold  = $(VERSION_openroad)
SETTINGS_5_1_setup = $(VERSION_openroad)
SETTINGS_5_1_repair = $(VERSION_openroad)
SETTINGS_5_2_route = $(VERSION_openroad)
SETTINGS_5_2_extract  = $(VERSION_openroad)
SETTINGS_5_2_slew     = $(VERSION_openroad)
SETTINGS_5_2_slew_extract = $(VERSION_openroad)
SETTINGS_5_3_vt_setup = $(VERSION_openroad)
SETTINGS_5_3_vt_hold  = $(VERSION_openroad)
SETTINGS_5_4_hold     = $(VERSION_openroad)
SETTINGS_6_final   = $(VERSION_openroad)

FINAL := $(FLOW)/6_final.odb
GDS   := $(FLOW)/6_final.gds

cts: $(FLOW)/4_cts.odb
route: $(FLOW)/5_2_route.odb
final: $(GDS)

$(FLOW)/4_1_tree.odb: $(STAMPS)/4_1_tree.hash $(PLACED) | $(LOGS)
	$(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(LOGS)/4_1_tree.log

# The chains are stitched again by clock leaf, with the fast corner alone
$(FLOW)/4_2_scan.odb: $(STAMPS)/4_2_scan.hash $(FLOW)/4_1_tree.odb | $(LOGS)
	TAE_ORDER_FROM=$(FLOW)/4_1_tree.odb TAE_ORDER_TO=$@ \
	  $(OPENROAD) flow/scripts/scan_order.tcl 2>&1 | tee $(LOGS)/4_2_scan.log

$(FLOW)/4_cts.odb: $(STAMPS)/4_cts.hash $(FLOW)/4_2_scan.odb | $(LOGS)
	$(OPENROAD) flow/scripts/cts_repair.tcl 2>&1 | tee $(LOGS)/4_cts.log

$(FLOW)/5_1_grt.odb: $(STAMPS)/5_1_grt.hash $(FLOW)/4_cts.odb | $(LOGS)
	$(OPENROAD) flow/scripts/route_global.tcl 2>&1 | tee $(LOGS)/5_1_grt.log

# Repair rounds with one corner loaded: hold at FF, setup at SS, hold again
$(FLOW)/5_1_hold.odb: $(STAMPS)/5_1_hold.hash $(FLOW)/5_1_grt.odb | $(LOGS)
	TAE_REPAIR=hold TAE_REPAIR_FROM=$(FLOW)/5_1_grt.odb TAE_REPAIR_TO=$@ \
	  $(OPENROAD) flow/scripts/repair_corner.tcl 2>&1 | tee $(LOGS)/5_1_hold.log

$(FLOW)/5_1_setup.odb: $(STAMPS)/5_1_setup.hash $(FLOW)/5_1_hold.odb | $(LOGS)
	TAE_REPAIR=setup TAE_REPAIR_FROM=$(FLOW)/5_1_hold.odb TAE_REPAIR_TO=$@ \
	  $(OPENROAD) flow/scripts/repair_corner.tcl 2>&1 | tee $(LOGS)/5_1_setup.log

# The setup round can speed up paths that the first hold round fixed
$(FLOW)/5_1_repair.odb: $(STAMPS)/5_1_repair.hash $(FLOW)/5_1_setup.odb | $(LOGS)
	TAE_REPAIR=hold TAE_REPAIR_FROM=$(FLOW)/5_1_setup.odb TAE_REPAIR_TO=$@ \
	  $(OPENROAD) flow/scripts/repair_corner.tcl 2>&1 | tee $(LOGS)/5_1_repair.log

$(FLOW)/5_2_route.odb: $(STAMPS)/5_2_route.hash $(FLOW)/5_1_repair.odb | $(LOGS)
	$(OPENROAD) flow/scripts/route_detail.tcl 2>&1 | tee $(LOGS)/5_2_route.log

# Electrical repair at SS on the extracted wires of the routed database,
# routed incrementally, then threshold swaps on the wires of its result:
# setup at SS, then hold at FF
ROUTE_SPEF := $(FLOW)/5_2_route.spef
SLEW_SPEF  := $(FLOW)/5_2_slew.spef

$(ROUTE_SPEF): $(STAMPS)/5_2_extract.hash $(FLOW)/5_2_route.odb | $(LOGS)
	TAE_EXTRACT_FROM=$(FLOW)/5_2_route.odb TAE_EXTRACT_TO=$@ \
	  $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(LOGS)/5_2_extract.log

$(FLOW)/5_2_slew.odb: $(STAMPS)/5_2_slew.hash $(FLOW)/5_2_route.odb $(ROUTE_SPEF) | $(LOGS)
	TAE_ECO=slew TAE_ECO_FROM=$(FLOW)/5_2_route.odb TAE_ECO_TO=$@ TAE_ECO_SPEF=$(ROUTE_SPEF) \
	  $(OPENROAD) flow/scripts/eco_route.tcl 2>&1 | tee $(LOGS)/5_2_slew.log

$(SLEW_SPEF): $(STAMPS)/5_2_slew_extract.hash $(FLOW)/5_2_slew.odb | $(LOGS)
	TAE_EXTRACT_FROM=$(FLOW)/5_2_slew.odb TAE_EXTRACT_TO=$@ \
	  $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(LOGS)/5_2_slew_extract.log

$(FLOW)/5_3_vt_setup.odb: $(STAMPS)/5_3_vt_setup.hash $(FLOW)/5_2_slew.odb $(SLEW_SPEF) | $(LOGS)
	TAE_SWAP=setup TAE_SWAP_FROM=$(FLOW)/5_2_slew.odb TAE_SWAP_TO=$@ TAE_SWAP_SPEF=$(SLEW_SPEF) \
	  $(OPENROAD) flow/scripts/vt_swap.tcl 2>&1 | tee $(LOGS)/5_3_vt_setup.log

$(FLOW)/5_3_vt_hold.odb: $(STAMPS)/5_3_vt_hold.hash $(FLOW)/5_3_vt_setup.odb $(SLEW_SPEF) | $(LOGS)
	TAE_SWAP=hold TAE_SWAP_FROM=$(FLOW)/5_3_vt_setup.odb TAE_SWAP_TO=$@ TAE_SWAP_SPEF=$(SLEW_SPEF) \
	  $(OPENROAD) flow/scripts/vt_swap.tcl 2>&1 | tee $(LOGS)/5_3_vt_hold.log

# Hold misses that the swaps and the repair at global route left, mended
# on the routed database at FF. The swaps change no wire, so the wires
# extracted after the slew round serve.
$(FLOW)/5_4_hold.odb: $(STAMPS)/5_4_hold.hash $(FLOW)/5_3_vt_hold.odb $(SLEW_SPEF) | $(LOGS)
	TAE_ECO=hold TAE_ECO_FROM=$(FLOW)/5_3_vt_hold.odb TAE_ECO_TO=$@ TAE_ECO_SPEF=$(SLEW_SPEF) \
	  $(OPENROAD) flow/scripts/eco_route.tcl 2>&1 | tee $(LOGS)/5_4_hold.log

$(FINAL): $(STAMPS)/6_final.hash $(FLOW)/5_4_hold.odb | $(LOGS)
	$(OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(LOGS)/6_final.log

$(FLOW)/6_final.def $(FLOW)/6_final.v $(FLOW)/6_final.spef: $(FINAL) ;

# The layer properties file names its LEFs relative to the DEF's folder,
# so it is written beside the DEF. The fake macros have no layout.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON       ?= $(or $(PYTHON_EXE),python3)
VIEW_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS     := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# Streams the DEF beside the target, $(1) naming the DEF
define stream_gds
$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(@D)/klayout.lyt \
  --lef-files $(VIEW_LEFS) --reference-dir $(@D)
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=tae -rd in_def=$(1) \
  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
  -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" \
  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(basename $@)_gds.log
endef

$(GDS): $(FINAL) $(FLOW)/6_final.def
	$(call stream_gds,$(FLOW)/6_final.def)

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# What CI runs. The bench comes first because it needs no layout.
test: bench place timing early targets

bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CI)/signoff

# Placed timing of both modes, each in an openroad run of its own
timing: $(PLACED) | $(CI)
	TAE_MODE=func TAE_DB=$(PLACED) $(OPENROAD) scripts/timing_report.tcl 2>&1 | tee $(CI)/timing_func.log
	TAE_MODE=shift TAE_DB=$(PLACED) $(OPENROAD) scripts/timing_report.tcl 2>&1 | tee $(CI)/timing_shift.log

early: $(PLACED)
	$(SIGNOFF) --early $(PLACED) --out $(CI)/early

targets: $(PLACED) | $(CI)
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(CI)/check_floorplan.log

# The full sign-off: the command on the final layout, then the
# project's own checks. Run it as 'make -k signoff' so that one miss
# does not stop the checks after it.
SIGNOFF_OUT := $(BUILD)/signoff
CHECKS      := $(BUILD)/checks
SPEF        := $(FLOW)/6_final.spef

# The release run: both databases, the release bars of sign-off, every
# project check and the hand-off views
SIGNOFF_FLAGS ?= --release

signoff: signoff_run scan_shift four_state clock_tree congestion final_targets eco_margin \
  size_by_unit eco_signoff eco_checks views

# The fault of the port check reads the frozen views
signoff_run: $(GDS) views_frozen
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

scan_shift: $(FINAL) | $(CHECKS)
	SCAN_WORK=$(CHECKS)/scan scripts/scan_shift.sh $(FINAL) 2>&1 | tee $(CHECKS)/scan_shift.log

four_state: | $(CHECKS)
	scripts/four_state.sh 2>&1 | tee $(CHECKS)/four_state.log

# Insertion and skew at each corner on the extracted final layout
clock_tree: $(FINAL) | $(CHECKS)
	for corner in SS TT FF; do \
	  TAE_DB=$(FINAL) TAE_SPEF=$(SPEF) TAE_CORNER=$$corner \
	    $(OPENROAD) scripts/clock_tree_report.tcl 2>&1 | tee $(CHECKS)/clock_tree_$$corner.log || status=1; \
	done; exit $${status:-0}

# Loss of setup, hold, insertion and skew with 10% more wire capacitance
eco_margin: $(FINAL) | $(CHECKS)
	ECO_MARGIN_WORK=$(CHECKS)/eco_margin scripts/eco_margin.sh $(FINAL) $(SPEF) 2>&1 | tee $(CHECKS)/eco_margin.log

# Track use of the north corners at global route
congestion: $(FLOW)/5_1_grt.odb | $(CHECKS)
	TAE_DB=$(FLOW)/5_1_grt.odb $(OPENROAD) scripts/congestion_report.tcl 2>&1 | tee $(CHECKS)/congestion.log

# Cells and area of each unit and of what the flow added
size_by_unit: $(FINAL) | $(CHECKS)
	TAE_DB=$(FINAL) $(OPENROAD) scripts/size_by_unit.tcl 2>&1 | tee $(CHECKS)/size_by_unit.log

# Hold endpoints under 5 ps at FF by class, a report without a verdict
hold_report: $(FINAL) | $(CHECKS)
	TAE_DB=$(FINAL) TAE_SPEF=$(SPEF) $(OPENROAD) scripts/hold_report.tcl 2>&1 | tee $(CHECKS)/hold_report.log

final_targets: $(FINAL) | $(CHECKS)
	TAE_DB=$(FINAL) $(OPENROAD) scripts/check_final.tcl 2>&1 | tee $(CHECKS)/check_final.log
	CHECK_DB=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS)/check_floorplan.log

$(LOGS) $(CI) $(CHECKS):
	mkdir -p $@

# ------------------------------------------------------------------
# Kit update ECO
# ------------------------------------------------------------------

include mk/kit.mk
include mk/eco.mk

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

include mk/views.mk

# ------------------------------------------------------------------
# Clean
# ------------------------------------------------------------------

clean:
	rm -rf $(FLOW) $(ORFS) $(STAMPS) $(CI) $(CHECKS) $(SIGNOFF_OUT) $(ECO) $(KIT) $(ECO_SIGNOFF_OUT) $(VIEWS)
