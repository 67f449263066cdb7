# ULBP build

BUILD ?= build
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

RESULTS := $(abspath $(BUILD))/ulbp
ORFS_WORK := $(abspath $(BUILD))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/ulbp/base
RTL := $(sort $(wildcard rtl/*.sv))

OPENROAD := FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RESULTS_DIR=$(RESULTS) \
  REPORTS_DIR=$(RESULTS)/reports SDC_FILE=$(CURDIR)/constraints/ulbp_func.sdc NUM_CORES=$(NUM_CORES) \
  openroad -no_init -exit

.PHONY: synth floorplan pdn place ci-flow check-flow check-floorplan FORCE

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
pdn: $(RESULTS)/3_pdn.odb
place: $(RESULTS)/4_place.odb

# Fingerprint a stage's inputs
# The file is rewritten only when the content of an input changes, so a fresh checkout with new
# dates rebuilds nothing that was built from the same sources, wherever the build folder lies.
define fingerprint
	@mkdir -p $(@D)/logs $(@D)/reports
	@sha256sum $(filter-out FORCE,$^) | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(RESULTS)/1_synth.inputs: $(RTL) flow/config.mk flow/canonicalize.tcl flow/array_names.tcl flow/unpacked_arrays.py FORCE
	$(fingerprint)
$(RESULTS)/2_floorplan.inputs: $(RESULTS)/1_synth.v flow/floorplan.tcl flow/platform.tcl constraints/ulbp_func.sdc FORCE
	$(fingerprint)
$(RESULTS)/3_pdn.inputs: $(RESULTS)/2_floorplan.odb flow/pdn.tcl flow/platform.tcl FORCE
	$(fingerprint)
$(RESULTS)/4_1_global.inputs: $(RESULTS)/3_pdn.odb flow/global_place.tcl flow/scan_chains.tcl flow/platform.tcl flow/release_scan_en.tcl constraints/ulbp_func.sdc FORCE
	$(fingerprint)
$(RESULTS)/4_place.inputs: $(RESULTS)/4_1_global.odb flow/place.tcl flow/tie_constants.tcl flow/platform.tcl flow/release_scan_en.tcl constraints/ulbp_func.sdc FORCE
	$(fingerprint)

# Synthesize
# The platform sets its own list of cells to avoid, so the list is given on the command line.
$(RESULTS)/1_synth.v: $(RESULTS)/1_synth.inputs
	rm -rf $(ORFS_WORK)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	  NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
	  $(ORFS_RESULTS)/1_2_yosys.v > $(RESULTS)/logs/1_synth.log 2>&1
	cp $(ORFS_WORK)/reports/asap7/ulbp/base/synth_stat.txt $(RESULTS)/reports/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# Floorplan, power grid and placement
$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_floorplan.inputs
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(RESULTS)/logs/2_floorplan.log
$(RESULTS)/3_pdn.odb: $(RESULTS)/3_pdn.inputs
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(RESULTS)/logs/3_pdn.log
$(RESULTS)/4_1_global.odb: $(RESULTS)/4_1_global.inputs
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(RESULTS)/logs/4_1_global.log
$(RESULTS)/4_place.odb: $(RESULTS)/4_place.inputs
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(RESULTS)/logs/4_place.log

# Check constraints, macros and supplies on the placed design
check-flow: $(RESULTS)/4_place.odb
	CHECK_DB=$< CHECK_MODE=func CHECK_SDC=constraints/ulbp_func.sdc $(OPENROAD) flow/check_flow.tcl
	CHECK_DB=$< CHECK_MODE=shift CHECK_SDC=constraints/ulbp_shift.sdc $(OPENROAD) flow/check_flow.tcl

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(RESULTS)/4_place.odb
	openroad -python -exit flow/check_floorplan.py $<

ci-flow: check-flow check-floorplan check-names

FORCE:

# Clock tree, routing, final views, tests and sign-off
include flow/backend.mk
include tests/tests.mk

# Draw the placed design for the README
# The GUI renders only inside its own event loop, so the picture script runs through gui::show
# under a virtual display.
picture: $(RESULTS)/4_place.odb
	mkdir -p doc/images
	echo 'read_db $<; gui::show "source flow/picture.tcl" false' > $(RESULTS)/picture.tcl
	PICTURE=doc/images/ulbp_placed.png xvfb-run -a openroad -exit $(RESULTS)/picture.tcl

# Draw the routed design: signal and clock wires on M2 to M7, power nets hidden
picture-routed: $(RESULTS)/6_final.odb
	mkdir -p doc/images
	echo 'read_db $<; gui::show "source flow/picture.tcl" false' > $(RESULTS)/picture_routed.tcl
	PICTURE_ROUTED=1 PICTURE=doc/images/ulbp_routed.png xvfb-run -a openroad -exit $(RESULTS)/picture_routed.tcl

.PHONY: picture picture-routed

# Tabulate cells and flops per unit from a synthesis that keeps every module
# The flow's own netlist is flat, so this measure runs apart from it and counts the units before
# the optimizations across their boundaries.
UNIT_WORK := $(abspath $(BUILD))/unit_table
$(UNIT_WORK)/synth_stat.txt: $(RESULTS)/1_synth.inputs
	rm -rf $(UNIT_WORK)
	mkdir -p $(UNIT_WORK)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(UNIT_WORK) \
	  NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
	  SYNTH_HIERARCHICAL=1 \
	  $(UNIT_WORK)/results/asap7/ulbp/base/1_2_yosys.v > $(UNIT_WORK)/synth.log 2>&1
	cp $(UNIT_WORK)/reports/asap7/ulbp/base/synth_stat.txt $@

unit-table: $(UNIT_WORK)/synth_stat.txt
	mkdir -p $(RESULTS)/reports
	python3 flow/unit_table.py $< | tee $(RESULTS)/reports/unit_table.txt

.PHONY: unit-table

# Check the element names of unpacked-array flops in the synthesized netlist
# The frontend reads the RTL with the synthesis settings of flow/config.mk. NAMES_NETLIST and
# NAMES_CANONICAL can point at another build's netlist and canonicalized design.
NAMES_NETLIST ?= $(RESULTS)/1_synth.v
NAMES_CANONICAL ?= $(ORFS_RESULTS)/1_1_yosys_canonicalize.rtlil
NAMES_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(foreach macro,fakeram_256x128 fakeram7_128x64 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
SLANG_ARGS = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f flow/config.mk --eval 'slang-args: ; @echo $$(SYNTH_SLANG_ARGS)' slang-args)

check-names: $(NAMES_NETLIST)
	@test -n '$(SLANG_ARGS)' || { echo 'check-names: SYNTH_SLANG_ARGS not read from flow/config.mk'; exit 1; }
	python3 flow/check_names.py --netlist $(NAMES_NETLIST) --canonical $(NAMES_CANONICAL) --top ulbp \
	  $(foreach lib,$(NAMES_LIBS),--liberty $(lib)) -- $(SLANG_ARGS) $(RTL)

.PHONY: check-names
