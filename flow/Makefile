# ide_tx physical flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DESIGN := ide_tx
export FLOW_HOME ?= /opt/orfs/flow
BUILD ?= $(ROOT)/build/flow/$(DESIGN)
NUM_CORES ?= 8
HOLD_DEPTH ?= 12
RTL_DIR ?= $(ROOT)/rtl
IDE_TX_RTL ?= $(wildcard $(RTL_DIR)/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard $(RTL_DIR)/*.sv))
OPENROAD ?= openroad
RESULTS := $(BUILD)/results

# The platform overwrites DONT_USE_CELLS, so it is passed on the command line.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(BUILD) \
	RESULTS_DIR=$(RESULTS) LOG_DIR=$(BUILD)/logs REPORTS_DIR=$(BUILD)/reports OBJECTS_DIR=$(BUILD)/objects \
	NUM_CORES=$(NUM_CORES) HOLD_DEPTH=$(HOLD_DEPTH) IDE_TX_RTL="$(IDE_TX_RTL)" DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place cts grt route final gds ci-place check-floorplan pictures gds-picture map bumps area-split regions clean
.PHONY: redo-floorplan redo-place redo-cts redo-route redo-final

synth: $(RESULTS)/1_synth.v

$(RESULTS)/1_synth.v: $(IDE_TX_RTL)
	@test -n "$(IDE_TX_RTL)" || { echo "error: no RTL in $(RTL_DIR)"; exit 1; }
	$(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $@
	ODB=$(RESULTS)/1_synth.odb $(OPENROAD) -no_init -exit $(ROOT)/flow/lib/cell_count.tcl 2>&1 | tee $(BUILD)/reports/cell_count.txt

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

grt: cts
	$(ORFS) grt

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

gds: final

# Restart one stage from the database of the one before
redo-floorplan:
	$(ORFS) do-floorplan
redo-place:
	$(ORFS) do-place
redo-cts:
	$(ORFS) do-cts
redo-route:
	$(ORFS) do-route
redo-final:
	$(ORFS) do-finish

# Global placement with the checks that CI needs
ci-place: synth
	$(ORFS) floorplan
	$(ORFS) 3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/lib/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks ODB=$(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan ODB=$(RESULTS)/3_3_place_gp.odb

# Floorplan and scan check of the newest database, or of ODB=
check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		ODB=$(or $(ODB),$(lastword $(sort $(wildcard $(RESULTS)/[2-6]_*.odb))))

# Layout and routing-demand pictures of the newest database, or of ODB=
PICTURE_ODB = $(or $(ODB),$(lastword $(sort $(wildcard $(RESULTS)/[2-6]_*.odb))))
PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(foreach m,fakeram7_128x64 fakeregfile_128x64 fakeram_256x64 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
pictures:
	ODB=$(PICTURE_ODB) PICTURE_DIR=$(BUILD)/pictures $(OPENROAD) -no_init -exit $(ROOT)/flow/lib/pictures.tcl
	$(PYTHON_EXE) $(ROOT)/flow/lib/pictures.py $(BUILD)/pictures $(basename $(notdir $(PICTURE_ODB))) $(PICTURE_LEFS)

# Routing picture of the final GDS, or of GDS=
gds-picture:
	mkdir -p $(BUILD)/pictures
	$(PYTHON_EXE) $(ROOT)/flow/lib/gds_picture.py $(or $(GDS),$(RESULTS)/6_final.gds) $(BUILD)/pictures/6_final_gds.png 1000

# Cell density, macros, pins and global-route use of the newest database, or of ODB=
map:
	ODB=$(PICTURE_ODB) PICTURE_DIR=$(BUILD)/pictures $(OPENROAD) -no_init -exit $(ROOT)/flow/lib/layout_map.tcl
	$(PYTHON_EXE) $(ROOT)/flow/lib/layout_map.py $(BUILD)/pictures $(basename $(notdir $(PICTURE_ODB)))

# Micro-bump source points for the [power] table of the sign-off configuration
bumps:
	ODB=$(or $(ODB),$(RESULTS)/2_floorplan.odb) BUMP_FILE=$(BUILD)/bump_sources.toml \
		$(OPENROAD) -no_init -exit $(ROOT)/flow/lib/bump_sources.tcl

# Unit areas for sizing the floorplan regions
area-split:
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(ORFS) run-yosys RUN_YOSYS_ARGS="-c $(ROOT)/flow/lib/area_split.tcl" > $(BUILD)/logs/area_split.log 2>&1
	grep -A3 "=== \|Chip area" $(BUILD)/reports/area_split.txt

# Cell density in the plan's regions of the newest database, or of ODB=
regions:
	ODB=$(PICTURE_ODB) $(OPENROAD) -no_init -exit $(ROOT)/flow/lib/region_density.tcl

clean:
	rm -rf $(BUILD)

# Trial figures of a globally routed database, or of ODB=: track use by layer
# and the GHASH region's density
.PHONY: trial
trial:
	mkdir -p $(BUILD)/pictures
	ODB=$(PICTURE_ODB) TRACK_FILE=$(BUILD)/pictures/$(basename $(notdir $(PICTURE_ODB))).tracks \
	  $(OPENROAD) -no_init -exit -threads 1 $(ROOT)/flow/lib/track_use.tcl
	ODB=$(PICTURE_ODB) PICTURE_DIR=$(BUILD)/pictures $(OPENROAD) -no_init -exit -threads 1 $(ROOT)/flow/lib/unit_map.tcl \
	  | grep '^unit map'
	$(PYTHON_EXE) $(ROOT)/flow/lib/ghash_region.py $(BUILD)/pictures/$(basename $(notdir $(PICTURE_ODB))).units
