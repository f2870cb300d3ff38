ECO_NAME := force_scheme2
ECO_DIR ?= build/$(ECO_NAME)

ECO_SOURCES := rtl model tb tests

# the patches in name order, then an optional stand-in that lives outside eco/
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch)) $(ECO_STANDIN)
ECO_INPUTS = $(shell find $(ECO_SOURCES) -type f ! -path '*/__pycache__/*' | LC_ALL=C sort)

ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: eco-copy eco-synth eco-changes eco-bounds eco-image

# the cases are written from the model, so a patch of either the generator or the model
# regenerates them in the copy.
eco-copy:
	@$(STAGE) copy $(ECO_DIR) $(ECO_INPUTS) $(ECO_PATCHES) -- sh -ec '\
		rm -rf $(ECO_DIR)/src; \
		mkdir -p $(ECO_DIR)/src; \
		cp -a $(ECO_SOURCES) $(ECO_DIR)/src/; \
		find $(ECO_DIR)/src -name __pycache__ -prune -exec rm -rf {} +; \
		for patch in $(abspath $(ECO_PATCHES)); do \
			echo "applying $$patch"; \
			patch -p1 -N -f --no-backup-if-mismatch --fuzz=0 -r - -d $(ECO_DIR)/src -i $$patch < /dev/null; \
		done; \
		if cat $(ECO_PATCHES) /dev/null | grep -q "^+++ b/\(tests/gen_cases\.py\|model/sldc\.py\)"; then \
			cd $(ECO_DIR)/src && python3 tests/gen_cases.py; \
		fi'

# the Makefile's FLOW_ENV is expanded once with the frozen folder in it, so the synthesis
# environment is spelled out here with the ECO's own folder.
ECO_RTL_FILES = $(addprefix $(ECO_DIR)/src/,$(RTL_FILES))
ECO_SYNTH_ENV = BLOCK_DIR=flow/$(BLOCK) STAGE_DIR=$(ECO_DIR)/synth FLOW_SCRIPTS=flow NUM_CORES=$(NUM_CORES) \
	SDC_FILES="$(SDC_FILES)" NETLIST=$(ECO_DIR)/synth/synth.v

eco-synth: eco-copy
	@$(STAGE) synth $(ECO_DIR)/synth $(ECO_RTL_FILES) flow/synth.tcl flow/abc.script flow/$(BLOCK)/setup.tcl -- \
		env TMPDIR=/tmp $(ECO_SYNTH_ENV) RTL_FILES="$(ECO_RTL_FILES)" yosys -c flow/synth.tcl

# ECO_REUSE_FROZEN=1 takes nets that match a frozen gate's output from that gate, as
# "frozen:" sources, which the layout ECO must then support.
ECO_CONES_OPTIONS := $(if $(filter 1,$(ECO_REUSE_FROZEN)),--reuse-frozen)

# instances of the modules that the RTL patch changes, for the count of differences elsewhere
ECO_CHANGED ?= u_unpacker u_ctl_regs u_core_back.guard u_scheme2_encoder

eco-changes: eco-synth
	@$(STAGE) changes $(ECO_DIR) eco/$(ECO_NAME)/cones.py build/flow/synth.v $(ECO_DIR)/synth/synth.v \
		build/flow/final.v $(ECO_LIBERTY) -- \
		python3 eco/$(ECO_NAME)/cones.py --frozen build/flow/synth.v --new $(ECO_DIR)/synth/synth.v \
		--final build/flow/final.v --equiv $(ECO_DIR)/equiv $(ECO_CONES_OPTIONS) \
		$(addprefix --changed ,$(ECO_CHANGED)) $(addprefix --liberty ,$(ECO_LIBERTY)) --out $(ECO_DIR)/changes.json
	@cat $(ECO_DIR)/changes.log

# bounds of the frozen figures, which the ECO's goals repeat
eco-bounds: eco-changes
	python3 eco/$(ECO_NAME)/bounds.py --changes $(ECO_DIR)/changes.json --synth build/flow/synth.v --final build/flow/final.v \
		| tee $(ECO_DIR)/bounds.txt

# the ECO's cells over the layout, for the run record
ECO_IMAGE_DIR ?= $(ECO_DIR)/layout
eco-image:
	$(PYTHON_EXE) eco/$(ECO_NAME)/eco_image.py $(ECO_IMAGE_DIR)/final.def $(ECO_IMAGE_DIR)/final_cells.txt \
		$(ECO_IMAGE_DIR)/final_eco.png $(LEFS)
