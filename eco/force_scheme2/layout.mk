ECO_DIR ?= build/force_scheme2
ECO_LAYOUT_DIR ?= $(ECO_DIR)/layout
ECO_CHANGES ?= $(ECO_DIR)/changes.json
ECO_START ?= build/flow/final.odb
# the detailed router's result depends on its thread count, so the count is fixed here
ECO_CORES ?= 8
# The last setup round (eco_final) and the hold rounds after it are left out: in run 025 its antenna
# round could not legalize a diode inside an exclusive region, and every session after that failure
# stopped (a database that read_db crashed on, then a failed placement of the diode).
ECO_ROUNDS ?= eco_setup eco_fast eco_slow_hold eco_shift eco_shift_slow

ECO_LAYOUT_ENV = BLOCK_DIR=flow/$(BLOCK) STAGE_DIR=$(ECO_LAYOUT_DIR) FLOW_SCRIPTS=flow NUM_CORES=$(ECO_CORES) \
	SDC_FILES="$(SDC_FILES)" SHIFT_SDC_FILES="$(SHIFT_SDC_FILES)" ECO_START=$(ECO_START) ECO_CHANGES=$(ECO_CHANGES) \
	ECO_ROUNDS="$(ECO_ROUNDS)"

.PHONY: eco-layout eco-layout-gds eco-layout-clocks eco-layout-trunks eco-layout-floorplan eco-layout-repeat

eco-layout:
	@$(STAGE) eco_layout $(ECO_LAYOUT_DIR) $(ECO_START) $(ECO_CHANGES) eco/force_scheme2/eco.tcl flow/lib/eco.tcl \
		$(FLOW_LIB) $(SDC_FILES) $(SHIFT_SDC_FILES) -- \
		env $(ECO_LAYOUT_ENV) $(OPENROAD) eco/force_scheme2/eco.tcl

eco-layout-gds: eco-layout
	@$(STAGE) eco_gds $(ECO_LAYOUT_DIR) $(ECO_LAYOUT_DIR)/final.def flow/lib/gds.py -- \
		$(PYTHON_EXE) flow/lib/gds.py $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.gds $(LEFS) $(GDS_LIBRARIES)
	@$(STAGE) eco_image $(ECO_LAYOUT_DIR) $(ECO_LAYOUT_DIR)/final.def flow/lib/image.py flow/$(BLOCK)/setup.tcl -- \
		$(PYTHON_EXE) flow/lib/image.py $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.png $(LEFS)

# insertion delay and skew, and the trunks' spacing against the frozen layout's trunks
eco-layout-clocks: eco-layout
	CHECK_CLOCKS_OUT=$(ECO_LAYOUT_DIR)/check_clocks scripts/check_clocks.sh $(ECO_LAYOUT_DIR)/final.odb

eco-layout-trunks: eco-layout
	python3 scripts/trunk_spacing.py $(ECO_LAYOUT_DIR)/final.def --trunks-from $(FLOW_DIR)/final.def

eco-layout-floorplan: eco-layout
	FLOORPLAN_ODB=$(FLOW_DIR)/floorplan.odb PLACED_ODB=$(ECO_LAYOUT_DIR)/final.odb FLOW_SETUP=flow/$(BLOCK)/setup.tcl \
		$(OPENROAD) scripts/check_floorplan.tcl

# a second build in a folder of its own must give the same database
ECO_REPEAT_DIR ?= $(ECO_DIR)/layout_repeat
eco-layout-repeat: eco-layout
	$(MAKE) eco-layout ECO_LAYOUT_DIR=$(ECO_REPEAT_DIR)
	sha256sum $(ECO_LAYOUT_DIR)/final.odb $(ECO_REPEAT_DIR)/final.odb
	cmp $(ECO_LAYOUT_DIR)/final.odb $(ECO_REPEAT_DIR)/final.odb
