THREADS ?= 8
PYTHON_EXE ?= python3
export THREADS

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := build/flow/lib
OPENROAD := openroad -exit -no_init
YOSYS := yosys -q -c

design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
PORT_RTL := $(call design_files,port)
TILE_RTL := $(call design_files,tile)
PORT_SDC := constraints/port_func.sdc constraints/port_crossings.sdc constraints/port_shift.sdc
TILE_SDC := constraints/tile_func.sdc constraints/tile_shift.sdc
# the tile's layout stages read the func mode's constraints alone; the shift
# mode's are read by the placement checks, the ECO's shift step and the views
TILE_FUNC_SDC := constraints/tile_func.sdc
FLOW_LIB := $(wildcard flow/lib/*.tcl)
PORT_SETUP := flow/port/setup.tcl $(FLOW_LIB)
TILE_SETUP := flow/tile/setup.tcl $(FLOW_LIB)
PORT_LEF := build/port/port_partition.lef
PORT_LIBS := $(foreach corner,ss tt ff,build/port/port_partition_$(corner).lib)
PORT_PLACE_LIBS := $(foreach corner,ss ff,build/port/place_views/port_partition_$(corner).lib)
PORT_GRT_LIBS := $(foreach corner,ss ff,build/port/grt_views/port_partition_$(corner).lib)
PORT_VIEWS := $(PORT_LEF) $(PORT_LIBS)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PICTURE_LEFS_port := $(KIT_LEFS)
DESIGN_port := port_partition
DESIGN_tile := switch_tile
PICTURE_LEFS_tile := $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
  $(abspath build/port/port_partition.lef)

# stage databases are kept, also where a pattern rule made them
.SECONDARY:

.PHONY: flow-setup port-synth port-floorplan port-place port-views tile-synth tile-floorplan tile-place \
  views check-views ci-port-views port-cts port-route port-eco port-final tile-views tile-cts tile-route tile-eco tile-final tile-clock-compare tile-clock-route ci-place ci-tile-floorplan check-floorplan pictures final-pictures tile-congestion

# setup
# The kit's clock gates put a condition on their falling-edge arc. With the
# test enable held high in shift, that condition also disables the default
# arc, no rising edge passes a gate, and the flow would leave every gated
# register untimed in shift (port-signoff-4: -22.0 ps hold at FF that the flow
# read as +8.0 ps), so the copies drop it, as the flat timing script does.
flow-setup: $(LIB_DIR)/done

$(LIB_DIR)/done:
	mkdir -p $(LIB_DIR)
	for vt in LVT RVT SLVT; do \
	  for corner in SS TT FF; do \
	    for family in AO_$${vt}_$${corner}_nldm_211120 INVBUF_$${vt}_$${corner}_nldm_220122 \
	                  OA_$${vt}_$${corner}_nldm_211120 SIMPLE_$${vt}_$${corner}_nldm_211120; do \
	      gzip -dc $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$$family.lib.gz > $(LIB_DIR)/asap7sc7p5t_$$family.lib; \
	    done; \
	    perl -0e '$$_ = <STDIN>; $$n = s/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g; \
	      die "flow-setup: no clock-gate condition in $$ARGV[0]\n" unless $$n; print' SEQ_$${vt}_$${corner} \
	      < $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$${vt}_$${corner}_nldm_220123.lib \
	      > $(LIB_DIR)/asap7sc7p5t_SEQ_$${vt}_$${corner}_nldm_220123.lib || exit 1; \
	  done; \
	done
	cp $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(LIB_DIR)/
	touch $@

# partition
port-synth: build/port/1_synth.v
port-floorplan: build/port/2_floorplan.odb
port-place: build/port/3_place.checked

build/port/1_synth.v: $(LIB_DIR)/done designs/port.json $(PORT_RTL) flow/synth.tcl
	mkdir -p build/port
	LEVEL=port $(YOSYS) flow/synth.tcl -l build/port/1_synth.log

build/port/2_floorplan.odb: build/port/1_synth.v flow/port/floorplan.tcl $(PORT_SETUP)
	$(OPENROAD) -log build/port/2_floorplan.log flow/port/floorplan.tcl

build/port/2_pdn.odb: build/port/2_floorplan.odb flow/port/pdn.tcl $(PORT_SETUP)
	$(OPENROAD) -log build/port/2_pdn.log flow/port/pdn.tcl

build/port/2_scan.odb: build/port/2_pdn.odb flow/scan.tcl $(PORT_SETUP)
	LEVEL=port $(OPENROAD) -log build/port/2_scan.log flow/scan.tcl

build/port/3_1_gpl.odb: build/port/2_scan.odb flow/port/place.tcl $(PORT_SETUP) $(PORT_SDC)
	$(OPENROAD) -log build/port/3_1_gpl.log flow/port/place.tcl

build/port/3_2_stitch.odb: build/port/3_1_gpl.odb flow/stitch.tcl $(PORT_SETUP) $(PORT_SDC)
	LEVEL=port $(OPENROAD) -log build/port/3_2_stitch.log flow/stitch.tcl

build/port/3_place.odb: build/port/3_2_stitch.odb flow/legalize.tcl $(PORT_SETUP) $(PORT_SDC)
	LEVEL=port $(OPENROAD) -log build/port/3_place.log flow/legalize.tcl

build/port/3_place.checked: build/port/3_place.odb flow/check.tcl $(PORT_SDC)
	LEVEL=port MODE=func $(OPENROAD) -log build/port/3_check_func.log flow/check.tcl
	LEVEL=port MODE=shift $(OPENROAD) -log build/port/3_check_shift.log flow/check.tcl
	touch $@

# The abstract is written from the placed partition and blocks all its layers.
# The tile is placed against the placed partition's timing views, and timed
# from its clock tree on against the routed partition's.
$(PORT_LEF): build/port/3_place.checked flow/port/abstract.tcl
	$(OPENROAD) -log build/port/abstract.log flow/port/abstract.tcl

$(PORT_LIBS) &: build/port/6_final.odb flow/port/views.tcl flow/forwarded_clock.tcl flow/derated_checks.tcl flow/view_limits.tcl \
  constraints/port_func.sdc constraints/port_crossings.sdc
	for corner in ss tt ff; do \
	  CORNER=$$corner $(OPENROAD) -log build/port/views_$$corner.log flow/port/views.tcl || exit 1; \
	done

$(PORT_PLACE_LIBS) &: build/port/3_place.checked flow/port/views.tcl flow/derated_checks.tcl flow/view_limits.tcl constraints/port_func.sdc constraints/port_crossings.sdc
	for corner in ss ff; do \
	  CORNER=$$corner VIEWS_STAGE=3_place VIEWS_DIR=build/port/place_views \
	    $(OPENROAD) -log build/port/place_views_$$corner.log flow/port/views.tcl || exit 1; \
	done

# The tile's clock tree and routing time the partitions by the globally routed
# partition's views and balance against its latency, so that they can start
# while the partition is detail-routed.
$(PORT_GRT_LIBS) build/port/clock_latency.tsv &: build/port/5_1_grt.odb flow/port/views.tcl flow/derated_checks.tcl flow/view_limits.tcl \
  flow/port/latency.tcl constraints/port_func.sdc constraints/port_crossings.sdc
	for corner in ss ff; do \
	  CORNER=$$corner VIEWS_STAGE=5_1_grt VIEWS_DIR=build/port/grt_views \
	    $(OPENROAD) -log build/port/grt_views_$$corner.log flow/port/views.tcl || exit 1; \
	done
	$(OPENROAD) -log build/port/latency.log flow/port/latency.tcl

# partition: clock tree, routing and final views
port-cts: build/port/4_cts.odb
port-route: build/port/5_2_route.odb
port-final: build/port/6_final.gds

build/port/4_1_tree.odb: build/port/3_place.checked flow/port/cts.tcl $(PORT_SETUP)
	$(OPENROAD) -log build/port/4_1_tree.log flow/port/cts.tcl

build/port/4_2_shift.odb: build/port/4_1_tree.odb flow/port/shift.tcl $(PORT_SETUP) $(PORT_SDC)
	$(OPENROAD) -log build/port/4_2_shift.log flow/port/shift.tcl

build/port/4_cts.odb: build/port/4_2_shift.odb flow/repair.tcl $(PORT_SETUP) $(PORT_SDC)
	LEVEL=port $(OPENROAD) -log build/port/4_cts.log flow/repair.tcl

PORT_LIBS_DIR_tile := build/port/grt_views
GRT_INPUT_port := 4_cts
GRT_INPUT_tile := 4_3_clock
build/%/5_1_grt.odb: build/%/4_cts.odb flow/grt.tcl flow/lib/merge_spef.py
	GRT_INPUT=$(GRT_INPUT_$*) PORT_LIBS_DIR=$(PORT_LIBS_DIR_$*) LEVEL=$* $(OPENROAD) -log build/$*/5_1_grt.log flow/grt.tcl

# The tile's clock nets are routed in detail on the skew stage's global route
# before any signal net, held through the routing stages, and their
# extracted arrivals are set against the skew stage's; the comparison's
# corrections (build/tile/4_3_clock.clock_compare.corrections.tsv) are
# committed as constraints/clock_corrections.tsv when adopted.
build/tile/5_1_grt.odb: build/tile/4_3_clock.odb
build/tile/4_3_clock.odb build/tile/4_3_clock.spef &: build/tile/4_cts.odb flow/tile/clock_route.tcl $(TILE_SETUP)
	LEVEL=tile THREADS=$(DRT_THREADS) $(OPENROAD) -log build/tile/4_3_clock.log flow/tile/clock_route.tcl
tile-clock-route: build/tile/4_3_clock.clock_compare.rpt
build/tile/4_3_clock.clock_compare.rpt: build/tile/4_3_clock.odb build/tile/4_2_skew.odb flow/tile/clock_compare.tcl
	COMPARE_ODB=build/tile/4_3_clock.odb COMPARE_SPEF=build/tile/4_3_clock.spef COMPARE_REPORT=$@ \
	  PORT_LIBS_DIR=build/port/grt_views $(OPENROAD) -log build/tile/4_3_clock.clock_compare.log flow/tile/clock_compare.tcl

# detailed routing runs alone, so it gets most of the cores
DRT_THREADS ?= 14
# the tile's clock layers and routing adjustments are in its setup
build/tile/5_1_grt.odb build/tile/5_2_route.odb: $(TILE_SETUP)

build/%/5_2_route.odb: build/%/5_1_grt.odb flow/drt.tcl
	LEVEL=$* THREADS=$(DRT_THREADS) $(OPENROAD) -log build/$*/5_2_route.log flow/drt.tcl

# the ECO stage repairs the routed database against its own extraction
build/%/5_2_route.spef: build/%/5_2_route.odb flow/extract.tcl flow/lib/database.tcl
	LEVEL=$* $(OPENROAD) -log build/$*/5_2_extract.log flow/extract.tcl

# The tile's ECO repairs shift-mode hold in a session of its own first.
tile-eco: build/tile/5_4_eco.odb
build/tile/5_3_eco_shift.odb: build/tile/5_2_route.odb build/tile/5_2_route.spef flow/tile/eco_shift.tcl constraints/tile_shift.sdc
	LEVEL=tile $(OPENROAD) -log build/tile/5_3_eco_shift.log flow/tile/eco_shift.tcl
# Its functional ECO runs in two rounds, the second on the first's routed
# database and extraction.
# The link outputs' hold against the forwarded clocks is repaired with the
# fast corner alone, since two loaded corners leave the forwarded clocks out.
build/tile/5_3_eco_link.odb: build/tile/5_3_eco_shift.odb build/tile/5_2_route.spef flow/tile/eco_link.tcl
	LEVEL=tile $(OPENROAD) -log build/tile/5_3_eco_link.log flow/tile/eco_link.tcl
build/tile/5_3_eco.odb build/tile/5_3_eco.spef &: build/tile/5_3_eco_link.odb build/tile/5_2_route.spef flow/tile/eco.tcl
	ECO_ROUND=1 LEVEL=tile THREADS=$(DRT_THREADS) $(OPENROAD) -log build/tile/5_3_eco.log flow/tile/eco.tcl
build/tile/5_4_eco.odb: build/tile/5_3_eco.odb build/tile/5_3_eco.spef flow/tile/eco.tcl
	ECO_ROUND=2 LEVEL=tile THREADS=$(DRT_THREADS) $(OPENROAD) -log build/tile/5_4_eco.log flow/tile/eco.tcl

# The partition's ECO reads one mode's constraints and one corner a session:
# clock-pin slew, shift-mode hold, functional hold, then functional setup and
# the routing.
port-eco: build/port/5_3_eco.odb
build/port/5_3_eco.odb: build/port/5_2_route.odb build/port/5_2_route.spef flow/port/eco.tcl flow/lib/database.tcl $(PORT_SETUP) $(PORT_SDC)
	STEP=clock $(OPENROAD) -log build/port/5_3_eco_clock.log flow/port/eco.tcl
	STEP=shift $(OPENROAD) -log build/port/5_3_eco_shift.log flow/port/eco.tcl
	STEP=hold $(OPENROAD) -log build/port/5_3_eco_hold.log flow/port/eco.tcl
	STEP=setup THREADS=$(DRT_THREADS) $(OPENROAD) -log build/port/5_3_eco.log flow/port/eco.tcl

# both levels' final stages start from the ECO's last database
FINAL_INPUT_port := 5_3_eco
FINAL_INPUT_tile := 5_4_eco
build/port/6_final.odb: build/port/5_3_eco.odb
build/tile/6_final.odb: build/tile/5_4_eco.odb
build/%/6_final.odb: flow/final.tcl flow/lib/database.tcl
	FINAL_INPUT=$(FINAL_INPUT_$*) LEVEL=$* $(OPENROAD) -log build/$*/6_final.log flow/final.tcl

# GDS: the kit's cell layouts, and at the tile the partition's, merged under the routed DEF
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_port := $(GDS_CELLS)
GDS_tile := $(GDS_CELLS) build/port/6_final.gds
build/tile/6_final.gds: build/port/6_final.gds

build/%/klayout.lyt: build/%/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(PICTURE_LEFS_$*) --reference-dir build/$*

build/%/6_final.gds: build/%/6_final.odb build/%/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN_$*) -rd in_def=build/$*/6_final.def \
	  -rd in_files="$(GDS_$*)" -rd seal_file="" -rd out_file=$@ -rd tech_file=build/$*/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > build/$*/6_gds.log 2>&1 || (tail build/$*/6_gds.log; exit 1)

# tile
tile-synth: build/tile/1_synth.v
tile-floorplan: build/tile/2_floorplan.odb
tile-place: build/tile/3_place.checked

build/tile/1_synth.v: $(LIB_DIR)/done designs/tile.json $(TILE_RTL) flow/synth.tcl
	mkdir -p build/tile
	LEVEL=tile $(YOSYS) flow/synth.tcl -l build/tile/1_synth.log

build/tile/2_floorplan.odb: build/tile/1_synth.v $(PORT_LEF) $(PORT_PLACE_LIBS) flow/tile/floorplan.tcl $(TILE_SETUP)
	PORT_LIBS_DIR=build/port/place_views $(OPENROAD) -log build/tile/2_floorplan.log flow/tile/floorplan.tcl

build/tile/2_pdn.odb: build/tile/2_floorplan.odb flow/tile/pdn.tcl $(TILE_SETUP)
	$(OPENROAD) -log build/tile/2_pdn.log flow/tile/pdn.tcl

build/tile/2_scan.odb: build/tile/2_pdn.odb flow/scan.tcl $(TILE_SETUP)
	LEVEL=tile $(OPENROAD) -log build/tile/2_scan.log flow/scan.tcl

build/tile/3_1_gpl.odb: build/tile/2_scan.odb flow/tile/place.tcl $(TILE_SETUP) $(TILE_FUNC_SDC)
	PORT_LIBS_DIR=build/port/place_views $(OPENROAD) -log build/tile/3_1_gpl.log flow/tile/place.tcl

build/tile/3_2_stitch.odb: build/tile/3_1_gpl.odb flow/stitch.tcl $(TILE_SETUP) $(TILE_FUNC_SDC)
	PORT_LIBS_DIR=build/port/place_views LEVEL=tile $(OPENROAD) -log build/tile/3_2_stitch.log flow/stitch.tcl

build/tile/3_place.odb: build/tile/3_2_stitch.odb flow/legalize.tcl $(TILE_SETUP) $(TILE_FUNC_SDC)
	PORT_LIBS_DIR=build/port/place_views LEVEL=tile $(OPENROAD) -log build/tile/3_place.log flow/legalize.tcl

build/tile/3_place.checked: build/tile/3_place.odb flow/check.tcl $(TILE_SDC)
	PORT_LIBS_DIR=build/port/place_views LEVEL=tile MODE=func $(OPENROAD) -log build/tile/3_check_func.log flow/check.tcl
	PORT_LIBS_DIR=build/port/place_views LEVEL=tile MODE=shift $(OPENROAD) -log build/tile/3_check_shift.log flow/check.tcl
	touch $@

# global-routing probe of the placed tile, with its congestion map
tile-congestion: build/tile/3_place.congestion.png
build/tile/3_place.congestion.png: build/tile/3_place.checked flow/tile/grt_probe.tcl flow/lib/congestion_map.py
	PROBE_STAGE=3_place PROBE_OUT=build/tile/3_place.congestion.rpt PORT_LIBS_DIR=build/port/place_views \
	  $(OPENROAD) -log build/tile/3_place.congestion.log flow/tile/grt_probe.tcl
	python3 flow/lib/congestion_map.py build/tile/3_place.congestion.rpt build/tile/3_place.congestion.boxes.tsv $@ \
	  | tee build/tile/3_place.congestion.txt

# tile: clock trees with the skew schedule, routing and final views
# tile: clock trunks and tree, skew schedule, routing and final views
tile-cts: build/tile/4_cts.odb
tile-route: build/tile/5_2_route.odb
tile-final: build/tile/6_final.gds

# the tile's final reports and views use the routed partition's views
build/tile/6_final.odb: $(PORT_LIBS)

# timing views and abstract of the tile
TILE_VIEWS := build/tile/switch_tile.lef $(foreach corner,ss tt ff,build/tile/switch_tile_$(corner).lib)
$(TILE_VIEWS) &: build/tile/6_final.odb $(PORT_LIBS) flow/tile/views.tcl flow/forwarded_clock.tcl flow/derated_checks.tcl flow/view_limits.tcl \
  constraints/tile_func.sdc
	for corner in ss tt ff; do \
	  CORNER=$$corner $(OPENROAD) -log build/tile/views_$$corner.log flow/tile/views.tcl || exit 1; \
	done

# hand-off views
# Each level's set lands in build/views/LEVEL under the design's name. The kit
# has one set of extraction rules, so the three SPEF files hold the one
# extraction of the routed layout. Each mode's SDC is written as the routed
# layout resolves it, with the mean-arrival references as register pins.
HANDOFF_FILES = $(addprefix build/views/$(1)/$(DESIGN_$(1)),.gds .lef .v _pg.v \
  $(foreach corner,ss tt ff,_$(corner).lib _$(corner).spef) _func.sdc _shift.sdc)
HANDOFF_port := $(call HANDOFF_FILES,port)
HANDOFF_tile := $(call HANDOFF_FILES,tile) build/views/tile/skew_schedule.tsv

$(filter-out %.sdc,$(HANDOFF_port)) &: build/port/6_final.gds $(PORT_VIEWS)
	mkdir -p build/views/port
	cp build/port/6_final.gds build/views/port/port_partition.gds
	cp $(PORT_LEF) $(PORT_LIBS) build/views/port/
	cp build/port/6_final.v build/views/port/port_partition.v
	cp build/port/6_final_pg.v build/views/port/port_partition_pg.v
	for corner in ss tt ff; do cp build/port/6_final.spef build/views/port/port_partition_$$corner.spef; done

$(filter-out %.sdc,$(HANDOFF_tile)) &: build/tile/6_final.gds $(TILE_VIEWS) constraints/skew_schedule.tsv
	mkdir -p build/views/tile
	cp build/tile/6_final.gds build/views/tile/switch_tile.gds
	cp $(TILE_VIEWS) constraints/skew_schedule.tsv build/views/tile/
	cp build/tile/6_final.v build/views/tile/switch_tile.v
	cp build/tile/6_final_pg.v build/views/tile/switch_tile_pg.v
	for corner in ss tt ff; do cp build/tile/6_final.spef build/views/tile/switch_tile_$$corner.spef; done

build/views/port/port_partition_%.sdc: build/port/6_final.odb flow/handoff_sdc.tcl constraints/port_%.sdc constraints/port_crossings.sdc $(PORT_SETUP)
	mkdir -p build/views/port
	LEVEL=port MODE=$* $(OPENROAD) -log build/views/port/sdc_$*.log flow/handoff_sdc.tcl

build/views/tile/switch_tile_%.sdc: build/tile/6_final.odb $(PORT_LIBS) flow/handoff_sdc.tcl constraints/tile_%.sdc $(TILE_SETUP)
	mkdir -p build/views/tile
	LEVEL=tile MODE=$* $(OPENROAD) -log build/views/tile/sdc_$*.log flow/handoff_sdc.tcl

port-views: $(HANDOFF_port)
tile-views: $(HANDOFF_tile)
views: port-views tile-views

# each level's Liberty against flat timing of its routed layout, at SS and FF
check-views: views
	bash tests/check_views.sh

# the placement checks gate the clock stage; they write nothing that it reads
build/tile/4_1_tree.odb: build/tile/3_place.odb $(PORT_GRT_LIBS) flow/tile/cts.tcl flow/lib/clock.tcl constraints/skew_schedule.tsv $(TILE_SETUP) | build/tile/3_place.checked
	PORT_LIBS_DIR=build/port/grt_views $(OPENROAD) -log build/tile/4_1_tree.log flow/tile/cts.tcl

build/tile/4_2_skew.odb: build/tile/4_1_tree.odb build/port/clock_latency.tsv flow/tile/skew.tcl flow/lib/clock.tcl \
  constraints/skew_schedule.tsv $(wildcard constraints/clock_corrections.tsv) $(TILE_SETUP)
	PORT_LIBS_DIR=build/port/grt_views $(OPENROAD) -log build/tile/4_2_skew.log flow/tile/skew.tcl

build/tile/4_cts.odb: build/tile/4_2_skew.odb flow/repair.tcl $(TILE_SETUP) $(TILE_FUNC_SDC)
	PORT_LIBS_DIR=build/port/grt_views LEVEL=tile $(OPENROAD) -log build/tile/4_cts.log flow/repair.tcl

# Clock arrivals of the extracted tile against the skew stage's global route.
# It writes build/tile/clock_corrections.tsv; copied to
# constraints/clock_corrections.tsv and committed, it is read by the skew
# stage when that is run again.
tile-clock-compare: build/tile/6_final.clock_compare.rpt
build/tile/6_final.clock_compare.rpt: build/tile/6_final.odb build/tile/4_2_skew.odb flow/tile/clock_compare.tcl
	$(OPENROAD) -log build/tile/6_final.clock_compare.log flow/tile/clock_compare.tcl

# checks
ci-place: port-place
	LEVELS=port $(OPENROAD) -log build/flow/check_floorplan_port.log scripts/check_floorplan.tcl

check-floorplan: build/port/3_place.checked build/tile/3_place.checked
	$(OPENROAD) -log build/flow/check_floorplan.log scripts/check_floorplan.tcl

# CI routes no partition, so the early check of the tile reads the placed
# partition's timing views under the routed views' names
ci-port-views: build/port/3_place.checked $(PORT_LEF) $(PORT_PLACE_LIBS)
	for corner in ss tt ff; do \
	  CORNER=$$corner VIEWS_STAGE=3_place $(OPENROAD) -log build/port/views_$$corner.log flow/port/views.tcl || exit 1; \
	done

# the tile before placement, for CI: its scan-swapped floorplan against the placed partition
ci-tile-floorplan: build/tile/2_scan.odb build/port/3_place.checked
	TILE_ODB=build/tile/2_scan.odb $(OPENROAD) -log build/flow/check_floorplan_ci.log scripts/check_floorplan.tcl

# layout pictures
pictures: build/port/3_place.png build/tile/3_place.png
final-pictures: build/port/6_final.png build/tile/6_final.png

build/%/6_final.png: build/%/6_final.odb flow/lib/picture.py
	klayout -zz -r flow/lib/picture.py -rd def_file=build/$*/6_final.def -rd png_file=$@ \
	  -rd width=1000 -rd height=800 -rd lefs="$(PICTURE_LEFS_$*)"

build/%/3_place.png: build/%/3_place.checked flow/lib/picture.py
	klayout -zz -r flow/lib/picture.py -rd def_file=build/$*/3_place.def -rd png_file=$@ \
	  -rd width=1000 -rd height=800 -rd lefs="$(PICTURE_LEFS_$*)"
