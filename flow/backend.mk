# ULBP clock tree, routing and final views

.PHONY: cts global-route route eco slew swap finish views check-views clock-report wire-correlation measure-trunk

# The final views come from the ECO stage's database, or with ECO=0 from the detailed router's.
# The ECO stage repairs the timing, slew and capacitance misses that extraction of the routed
# database shows, and routes the nets that it touched. In run route-4 it took setup from -17.5 to
# +7.6 ps and hold from -6.4 to +5.0 ps on its own estimate, and its routing left only the 8
# violations at the stacked banks.
# A second ECO round repairs the slew that extraction of the first round's routing shows. With
# SWAP=1 (the default) the threshold-voltage swap on that round's extracted routing comes after it.
ECO ?= 1
SWAP ?= 1
ROUTED_DB := $(if $(filter 1,$(ECO)),$(if $(filter 1,$(SWAP)),5_swap,5_slew),5_route)

cts: $(RESULTS)/4_cts.odb
global-route: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
eco: $(RESULTS)/5_eco.odb
slew: $(RESULTS)/5_slew.odb
swap: $(RESULTS)/5_swap.odb
finish: $(RESULTS)/6_final.gds $(RESULTS)/ulbp_WC.lib $(RESULTS)/ulbp_BC.lib $(RESULTS)/ulbp.lef

$(RESULTS)/4_cts.inputs: $(RESULTS)/4_place.odb flow/cts.tcl flow/wire_rc.tcl flow/corners.tcl flow/release_scan_en.tcl constraints/ulbp_func.sdc FORCE
	$(fingerprint)
$(RESULTS)/5_1_grt.inputs: $(RESULTS)/4_cts.odb flow/global_route.tcl flow/wire_rc.tcl flow/corners.tcl flow/release_scan_en.tcl constraints/ulbp_func.sdc FORCE
	$(fingerprint)
$(RESULTS)/5_route.inputs: $(RESULTS)/5_1_grt.odb flow/detail_route.tcl flow/corners.tcl FORCE
	$(fingerprint)
$(RESULTS)/5_eco.inputs: $(RESULTS)/5_route.odb flow/eco.tcl flow/corners.tcl flow/release_scan_en.tcl constraints/ulbp_func.sdc FORCE
	$(fingerprint)
$(RESULTS)/5_slew.inputs: $(RESULTS)/5_eco.odb flow/eco.tcl flow/corners.tcl flow/release_scan_en.tcl constraints/ulbp_func.sdc FORCE
	$(fingerprint)
$(RESULTS)/5_swap.inputs: $(RESULTS)/5_slew.odb flow/vt_swap.tcl flow/corners.tcl constraints/ulbp_func.sdc FORCE
	$(fingerprint)
$(RESULTS)/6_final.inputs: $(RESULTS)/$(ROUTED_DB).odb flow/finish.tcl flow/corners.tcl FORCE
	$(fingerprint)

# Build the clock tree and repair timing on both corners, then at FF alone and at SS alone
$(RESULTS)/4_cts.odb: $(RESULTS)/4_cts.inputs
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(RESULTS)/logs/4_1_cts.log
	REPAIR_CORNER=BC $(OPENROAD) flow/cts.tcl 2>&1 | tee $(RESULTS)/logs/4_2_cts.log
	REPAIR_CORNER=WC $(OPENROAD) flow/cts.tcl 2>&1 | tee $(RESULTS)/logs/4_cts.log

# Route
$(RESULTS)/5_1_grt.odb: $(RESULTS)/5_1_grt.inputs
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(RESULTS)/logs/5_1_grt.log
$(RESULTS)/5_route.odb: $(RESULTS)/5_route.inputs
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(RESULTS)/logs/5_route.log

# Extract the routed design, and repair the timing misses that it shows by an ECO
# Three sessions: extraction and timing, repair on a copy without wires, and the edits on the
# routed database with the routing of the nets that they touch. If that routing stops with
# DRT-1231 (a pin without an access point, on a net that the edits did not touch), the edits are
# made again with that pin's net rerouted too, up to three times; in run route-6 one such stop
# sent the ECO to the whole design's routing, which took about 45 minutes. Any other stop, or a
# fourth, makes the edits again and routes the whole design anew.
# The output is touched at the end, since a round without a miss copies its input with the input's
# date. In run route-16 both slew rounds kept the database, 5_slew.odb was then older than its
# fingerprint, and a later make in the same folder began the rounds again.
# $(1) is the input database, $(2) the output, $(3) the log prefix and $(4) more settings.
define eco_round
	ECO_STEP=measure ECO_INPUT=$(1) ECO_OUTPUT=$(2) $(4) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(RESULTS)/logs/$(3)_measure.log
	ECO_STEP=repair ECO_INPUT=$(1) ECO_OUTPUT=$(2) $(4) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(RESULTS)/logs/$(3)_repair.log
	@pins=""; \
	for attempt in 1 2 3 4; do \
	  log=$(RESULTS)/logs/$(3)_apply_$$attempt.log; \
	  if ECO_STEP=apply ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_RETRY_PINS="$$pins" $(OPENROAD) flow/eco.tcl 2>&1 | tee $$log; then exit 0; fi; \
	  pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | tail -1); \
	  if [ -z "$$pin" ] || [ $$attempt -eq 4 ]; then break; fi; \
	  echo "ECO: $$pin has no access point, routed again with its net"; \
	  pins="$$pins $$pin"; \
	done; \
	ECO_STEP=apply ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_REROUTE_ALL=1 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(RESULTS)/logs/$(3)_apply_all.log
	touch $(RESULTS)/$(2).odb
endef

$(RESULTS)/5_eco.odb: $(RESULTS)/5_eco.inputs
	$(call eco_round,5_route,5_eco,5_2_eco,)

# Repair the slew and capacitance that extraction of the ECO's routing shows, in a second round
# The first round judges the nets that it reroutes on placement estimates. In run route-14 two of
# engine 1's bank write-data nets, rerouted 60 um from their INVx4 drivers, read up to 372.2 ps of
# slew at SS after it, against 320 ps, and no stage measured them again.
# The round's own routing can reroute nets that it did not touch: in run route-15 it gave
# u_engine0/net52301 28.7 fF of wire in place of 22.3 fF, and its loads 340.2 ps at SS in place of
# 188.3 ps, and no later stage measured slew. A second round therefore extracts the first one's
# routing and repairs what that shows; without a miss it keeps the database as it is. On route-15's
# database its measurement and repair found exactly the 7 pins that sign-off found and buffered
# their net; its routing has not run yet.
$(RESULTS)/5_slew.odb: $(RESULTS)/5_slew.inputs
	$(call eco_round,5_eco,5_slew_1,5_2_slew,ECO_ELECTRICAL=1)
	$(call eco_round,5_slew_1,5_slew,5_2_slew2,ECO_ELECTRICAL=1)

# Extract the ECO's routing and swap the cells of failing setup paths to SLVT
# On route-7's final database and parasitics the swap of logic cells alone took setup at SS from
# -185.9 to -85.7 ps with 46 cells, and left hold at FF as it was.
$(RESULTS)/5_swap.odb: $(RESULTS)/5_swap.inputs
	SWAP_STEP=measure $(OPENROAD) flow/vt_swap.tcl 2>&1 | tee $(RESULTS)/logs/5_3_swap_measure.log
	SWAP_STEP=swap $(OPENROAD) flow/vt_swap.tcl 2>&1 | tee $(RESULTS)/logs/5_3_swap.log

# Fill and write the layout, netlist, abstract and parasitics
$(RESULTS)/6_final.odb: $(RESULTS)/6_final.inputs
	ROUTED_DB=$(ROUTED_DB) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(RESULTS)/logs/6_final.log

# Stream the GDS
# KLayout reads the DEF with the platform's layer map and takes the cells from the kit's GDS as
# instances. Its technology file names the LEFs relative to the DEF's folder, so it is written
# there. The SRAM macros have no GDS and stay empty.
ASAP7 := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_128x64 fakeram7_64x256,$(ASAP7)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	  --output $(RESULTS)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(RESULTS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ulbp -rd in_def=$(RESULTS)/6_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(RESULTS)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(RESULTS)/logs/6_gds.log

# Report the clock tree at SS and at FF
# CLOCK_STAGE names the database, and a tighter limit can be given as MAX_INSERTION_PS,
# MAX_DIVIDED_INSERTION_PS, MAX_SKEW_PS, MAX_HOLD_AREA_PCT or MAX_SLVT_PCT.
CLOCK_STAGE ?= 6_final
CLOCK_PARASITICS = $(if $(filter 4_%,$(CLOCK_STAGE)),placement,$(if $(filter 5_1_%,$(CLOCK_STAGE)),global_routing,$(RESULTS)/6_final.spef))

# The report reads a database that a stage has written and never builds one.
clock-report:
	@test -f $(RESULTS)/$(CLOCK_STAGE).odb || { echo "no $(RESULTS)/$(CLOCK_STAGE).odb"; exit 1; }
	@status=0; \
	for corner in WC BC; do \
	  CORNER=$$corner CLOCK_DB=$(RESULTS)/$(CLOCK_STAGE).odb PARASITICS=$(CLOCK_PARASITICS) $(OPENROAD) flow/report_clocks.tcl \
	    2>&1 | tee $(RESULTS)/reports/$(CLOCK_STAGE)_clocks_$$corner.rpt || status=1; \
	done; \
	exit $$status

# Report functional timing at SS and at FF, one corner a session, on a database that a stage wrote
TIMING_STAGE ?= $(CLOCK_STAGE)
TIMING_PARASITICS = $(if $(filter 4_%,$(TIMING_STAGE)),placement,$(if $(filter 5_1_%,$(TIMING_STAGE)),global_routing,$(RESULTS)/6_final.spef))

timing-report:
	@test -f $(RESULTS)/$(TIMING_STAGE).odb || { echo "no $(RESULTS)/$(TIMING_STAGE).odb"; exit 1; }
	for corner in WC BC; do \
	  CORNER=$$corner TIMING_DB=$(RESULTS)/$(TIMING_STAGE).odb PARASITICS=$(TIMING_PARASITICS) $(OPENROAD) flow/report_timing.tcl \
	    2>&1 | tee $(RESULTS)/logs/$(TIMING_STAGE)_timing_$$corner.log; \
	done

.PHONY: timing-report

# Compare the global-route estimate of wires with extraction of the routed design
# Samples the same nets on 5_1_grt.odb (global-route estimate with the layer values of
# flow/wire_rc.tcl, or the platform's with WIRE_RC=platform) and on 5_route.odb with the ECO stage's
# extraction, 5_route.spef.
WIRE_RC ?= project
wire-correlation:
	@test -f $(RESULTS)/5_route.spef || { echo "no $(RESULTS)/5_route.spef: run make eco first"; exit 1; }
	SAMPLE_DB=$(RESULTS)/5_1_grt.odb SAMPLE_PARASITICS=global_routing SAMPLE_RC=$(WIRE_RC) \
	  $(OPENROAD) flow/sample_wires.tcl > $(RESULTS)/reports/wires_5_1_grt_$(WIRE_RC).log
	SAMPLE_DB=$(RESULTS)/5_route.odb SAMPLE_PARASITICS=$(RESULTS)/5_route.spef \
	  $(OPENROAD) flow/sample_wires.tcl > $(RESULTS)/reports/wires_5_route.log
	python3 flow/compare_wires.py $(RESULTS)/reports/wires_5_1_grt_$(WIRE_RC).log \
	  $(RESULTS)/reports/wires_5_route.log | tee $(RESULTS)/reports/wires_$(WIRE_RC).rpt

# Measure the clock trunk, the clock gates and balanced trees at SS on the floorplan
# MEASURE_STAGE names the database, 2_floorplan unless given.
MEASURE_STAGE ?= 2_floorplan

measure-trunk:
	@test -f $(RESULTS)/$(MEASURE_STAGE).odb || { echo "no $(RESULTS)/$(MEASURE_STAGE).odb"; exit 1; }
	MEASURE_DB=$(RESULTS)/$(MEASURE_STAGE).odb $(OPENROAD) flow/measure_trunk.tcl 2>&1 | \
	  tee $(RESULTS)/reports/measure_trunk_$(MEASURE_STAGE).log

# Hand-off views
# VIEW_STAGE names the database, 6_final unless given. The views of an earlier stage go to a
# folder of their own and rest on estimated wires, placement or global_routing by the stage.
VIEW_STAGE ?= 6_final
VIEW_DIR = $(if $(filter 6_final,$(VIEW_STAGE)),$(RESULTS),$(RESULTS)/views_$(VIEW_STAGE))
VIEW_PARASITICS = $(if $(filter 4_%,$(VIEW_STAGE)),placement,$(if $(filter 5_1_%,$(VIEW_STAGE)),global_routing,extract))
VIEW_CORNERS := WC TC BC
VIEW_OPENROAD = VIEW_DB=$(RESULTS)/$(VIEW_STAGE).odb VIEW_DIR=$(VIEW_DIR) VIEW_PARASITICS=$(VIEW_PARASITICS) \
  VIEW_SDC=$(CURDIR)/constraints/ulbp_boundary.sdc $(OPENROAD)

VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/ulbp_$(corner).lib $(VIEW_DIR)/ulbp_$(corner)_early.lib \
  $(VIEW_DIR)/ulbp_$(corner).spef) \
  $(foreach mode,func shift boundary,$(VIEW_DIR)/ulbp_$(mode).sdc) \
  $(VIEW_DIR)/ulbp.v $(VIEW_DIR)/ulbp_physical.v $(VIEW_DIR)/ulbp.lef \
  $(if $(filter 6_final,$(VIEW_STAGE)),$(RESULTS)/6_final.gds)

views: $(VIEWS)

$(VIEW_DIR)/views.inputs: $(RESULTS)/$(VIEW_STAGE).odb flow/views_parasitics.tcl flow/corners.tcl flow/wire_rc.tcl FORCE
	$(fingerprint)

# Extract or estimate the wires, then write the timing view, each corner in sessions of its own
# With several corners loaded the fast view would take the slow corner's clock-to-output.
$(VIEW_DIR)/ulbp_%.spef: $(VIEW_DIR)/views.inputs
	VIEW_CORNER=$* $(VIEW_OPENROAD) flow/views_parasitics.tcl 2>&1 | tee $(VIEW_DIR)/logs/views_spef_$*.log
$(VIEW_DIR)/ulbp_%.lib $(VIEW_DIR)/ulbp_%_early.lib: $(VIEW_DIR)/ulbp_%.spef flow/views_liberty.tcl \
  constraints/ulbp_boundary.sdc
	VIEW_CORNER=$* $(VIEW_OPENROAD) flow/views_liberty.tcl 2>&1 | tee $(VIEW_DIR)/logs/views_lib_$*.log

# Write the abstract and the netlists with and without physical-only cells
$(VIEW_DIR)/ulbp.lef $(VIEW_DIR)/ulbp.v $(VIEW_DIR)/ulbp_physical.v &: $(VIEW_DIR)/views.inputs flow/views_abstract.tcl
	$(VIEW_OPENROAD) flow/views_abstract.tcl 2>&1 | tee $(VIEW_DIR)/logs/views_abstract.log

# Copy the constraints of each mode and the boundary constraints for the chip
# The mode files source the sign-off command's own clock arrival script, which the chip must have
# to read them. The boundary file reads without it.
$(VIEW_DIR)/ulbp_%.sdc: constraints/ulbp_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Check the views against the database
# Port timing of each corner in OpenSTA against its Liberty view, and the abstract's pins against
# the database. Every check runs, and the target fails if one of them fails.
$(VIEW_DIR)/reports/ulbp_%_ports.txt: $(VIEW_DIR)/ulbp_%.spef flow/views_ports.tcl constraints/ulbp_boundary.sdc
	VIEW_CORNER=$* $(VIEW_OPENROAD) flow/views_ports.tcl 2>&1 | tee $(VIEW_DIR)/logs/views_ports_$*.log

check-views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/ulbp_$(corner).lib $(VIEW_DIR)/ulbp_$(corner)_early.lib \
  $(VIEW_DIR)/reports/ulbp_$(corner)_ports.txt) $(VIEW_DIR)/ulbp.lef
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  python3 flow/check_liberty.py $(VIEW_DIR)/ulbp_$$corner.lib $(VIEW_DIR)/reports/ulbp_$${corner}_ports.txt \
	    2>&1 | tee $(VIEW_DIR)/reports/check_liberty_$$corner.rpt || status=1; \
	  python3 flow/check_liberty.py --early $(VIEW_DIR)/ulbp_$${corner}_early.lib $(VIEW_DIR)/reports/ulbp_$${corner}_ports.txt \
	    2>&1 | tee $(VIEW_DIR)/reports/check_liberty_$${corner}_early.rpt || status=1; \
	done; \
	openroad -python -exit flow/check_lef.py $(RESULTS)/$(VIEW_STAGE).odb $(VIEW_DIR)/ulbp.lef \
	  2>&1 | tee $(VIEW_DIR)/reports/check_lef.rpt || status=1; \
	exit $$status
