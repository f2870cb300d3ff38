BLOCK ?= peahen_cmp
FLOW_DIR ?= build/flow
NUM_CORES ?= 8

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
SDC_FILES ?= constraints/$(BLOCK).func.sdc
SHIFT_SDC_FILES ?= constraints/$(BLOCK).shift.sdc

STAGE := flow/lib/stage.sh
FLOW_LIB := flow/lib/flow.tcl flow/lib/scan.tcl flow/$(BLOCK)/setup.tcl
FLOW_ENV := BLOCK_DIR=flow/$(BLOCK) STAGE_DIR=$(FLOW_DIR) FLOW_SCRIPTS=flow NUM_CORES=$(NUM_CORES) \
	SDC_FILES="$(SDC_FILES)" NETLIST=$(FLOW_DIR)/synth.v
OPENROAD := openroad -no_init -exit
LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
GDS_LIBRARIES := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds

.PHONY: synth floorplan place cts route eco gds reports congestion check-floorplan delay-cells slack-compare

synth:
	@$(STAGE) synth $(FLOW_DIR) $(RTL_FILES) flow/synth.tcl flow/abc.script flow/$(BLOCK)/setup.tcl -- \
		env TMPDIR=/tmp $(FLOW_ENV) RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl

floorplan: synth
	@$(STAGE) floorplan $(FLOW_DIR) $(FLOW_DIR)/synth.v flow/floorplan.tcl $(FLOW_LIB) \
		flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/pdn.tcl $(SDC_FILES) -- \
		env $(FLOW_ENV) $(OPENROAD) flow/floorplan.tcl

place: floorplan
	@$(STAGE) place $(FLOW_DIR) $(FLOW_DIR)/floorplan.odb flow/place.tcl $(FLOW_LIB) $(SDC_FILES) -- \
		env $(FLOW_ENV) $(OPENROAD) flow/place.tcl
	@$(STAGE) place_shift $(FLOW_DIR) $(FLOW_DIR)/place.odb flow/report.tcl $(FLOW_LIB) constraints/$(BLOCK).shift.sdc -- \
		env $(FLOW_ENV) REPORT_STAGE=place REPORT_MODE=shift REPORT_SDC=constraints/$(BLOCK).shift.sdc FLOW_CORNER=slow \
		$(OPENROAD) flow/report.tcl
	@$(STAGE) place_image $(FLOW_DIR) $(FLOW_DIR)/place.def flow/lib/image.py flow/$(BLOCK)/setup.tcl -- \
		$(PYTHON_EXE) flow/lib/image.py $(FLOW_DIR)/place.def $(FLOW_DIR)/place.png $(LEFS)

cts: place
	@$(STAGE) cts_func $(FLOW_DIR) $(FLOW_DIR)/place.odb flow/cts.tcl flow/$(BLOCK)/clock.tcl $(FLOW_LIB) $(SDC_FILES) -- \
		env $(FLOW_ENV) FLOW_CORNER=slow $(OPENROAD) flow/cts.tcl
	@$(STAGE) cts_hold $(FLOW_DIR) $(FLOW_DIR)/cts_func.odb flow/hold.tcl $(FLOW_LIB) $(SDC_FILES) -- \
		env $(FLOW_ENV) HOLD_FROM=cts_func HOLD_TO=cts_hold HOLD_SDC_FILES="$(SDC_FILES)" HOLD_SCOPE=registers FLOW_CORNER="slow fast" \
		$(OPENROAD) flow/hold.tcl
	@$(STAGE) cts_fast $(FLOW_DIR) $(FLOW_DIR)/cts_hold.odb flow/hold.tcl $(FLOW_LIB) $(SDC_FILES) -- \
		env $(FLOW_ENV) HOLD_FROM=cts_hold HOLD_TO=cts_fast HOLD_SDC_FILES="$(SDC_FILES)" HOLD_SCOPE=all FLOW_CORNER=fast \
		$(OPENROAD) flow/hold.tcl
	@$(STAGE) cts_slow $(FLOW_DIR) $(FLOW_DIR)/cts_fast.odb flow/hold.tcl $(FLOW_LIB) $(SDC_FILES) -- \
		env $(FLOW_ENV) HOLD_FROM=cts_fast HOLD_TO=cts_slow HOLD_SDC_FILES="$(SDC_FILES)" HOLD_SCOPE=all FLOW_CORNER=slow \
		$(OPENROAD) flow/hold.tcl
	@$(STAGE) cts_shift_fast $(FLOW_DIR) $(FLOW_DIR)/cts_slow.odb flow/hold.tcl $(FLOW_LIB) $(SHIFT_SDC_FILES) -- \
		env $(FLOW_ENV) HOLD_FROM=cts_slow HOLD_TO=cts_shift_fast HOLD_SDC_FILES="$(SHIFT_SDC_FILES)" HOLD_SCOPE=all FLOW_CORNER=fast \
		$(OPENROAD) flow/hold.tcl
	@$(STAGE) cts $(FLOW_DIR) $(FLOW_DIR)/cts_shift_fast.odb flow/hold.tcl $(FLOW_LIB) $(SHIFT_SDC_FILES) -- \
		env $(FLOW_ENV) HOLD_FROM=cts_shift_fast HOLD_TO=cts HOLD_SDC_FILES="$(SHIFT_SDC_FILES)" HOLD_SCOPE=all FLOW_CORNER=slow \
		$(OPENROAD) flow/hold.tcl

route: cts
	@$(STAGE) route $(FLOW_DIR) $(FLOW_DIR)/cts.odb flow/route.tcl flow/lib/eco.tcl $(FLOW_LIB) $(SDC_FILES) -- \
		env $(FLOW_ENV) FLOW_CORNER="slow fast" $(OPENROAD) flow/route.tcl

eco: route
	@$(STAGE) eco $(FLOW_DIR) $(FLOW_DIR)/routed.odb flow/eco.tcl flow/lib/eco.tcl $(FLOW_LIB) $(SDC_FILES) $(SHIFT_SDC_FILES) -- \
		env $(FLOW_ENV) SHIFT_SDC_FILES="$(SHIFT_SDC_FILES)" $(OPENROAD) flow/eco.tcl

gds: eco
	@$(STAGE) gds $(FLOW_DIR) $(FLOW_DIR)/final.def flow/lib/gds.py -- \
		$(PYTHON_EXE) flow/lib/gds.py $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds $(LEFS) $(GDS_LIBRARIES)
	@$(STAGE) final_image $(FLOW_DIR) $(FLOW_DIR)/final.def flow/lib/image.py flow/$(BLOCK)/setup.tcl -- \
		$(PYTHON_EXE) flow/lib/image.py $(FLOW_DIR)/final.def $(FLOW_DIR)/final.png $(LEFS)

# timing by mode and clock, one corner a session as sign-off reads it, with congestion from a global route
REPORT_STAGE ?= place
reports: $(REPORT_STAGE)
	@for mode in func shift; do for corner in slow fast; do \
		$(STAGE) report_$(REPORT_STAGE)_$${mode}_$$corner $(FLOW_DIR) $(FLOW_DIR)/$(REPORT_STAGE).odb flow/report.tcl \
			$(FLOW_LIB) constraints/$(BLOCK).$$mode.sdc -- \
			env $(FLOW_ENV) REPORT_STAGE=$(REPORT_STAGE) REPORT_MODE=$$mode REPORT_SDC=constraints/$(BLOCK).$$mode.sdc \
			FLOW_CORNER=$$corner REPORT_CONGESTION=$$([ $$mode$$corner = funcslow ] && echo 1 || echo 0) \
			$(OPENROAD) flow/report.tcl || exit 1; \
	done; done

# congestion heat map per layer from a global route of a stage's database
congestion: $(REPORT_STAGE)
	mkdir -p $(FLOW_DIR)/reports
	env $(FLOW_ENV) REPORT_STAGE=$(REPORT_STAGE) xvfb-run -a openroad -no_init -gui flow/congestion.tcl
	for layer in Metal2 Metal3 Metal4 Metal5; do \
		python3 flow/lib/congestion.py $(FLOW_DIR)/reports/$(REPORT_STAGE)_congestion_$$layer.csv \
			$(FLOW_DIR)/reports/$(REPORT_STAGE)_congestion_$$layer.png || exit 1; \
	done

# delay cells and hold buffers of the final netlist by inserting stage and path class
delay-cells: eco
	env $(FLOW_ENV) FLOW_CORNER=slow $(OPENROAD) scripts/delay_cells.tcl

# the flow's final slack against sign-off's, endpoint by endpoint, one mode and corner a session
SLACK_DIR ?= build/slack_compare
slack-compare:
	mkdir -p $(SLACK_DIR)
	for mode in func shift; do for corner in slow fast; do \
		log=$(SLACK_DIR)/$${mode}_$$corner.log; \
		env $(FLOW_ENV) FLOW_CORNER=$$corner SLACK_MODE=$$mode SLACK_SDC=constraints/$(BLOCK).$$mode.sdc \
			SLACK_TSV=$(SLACK_DIR)/$${mode}_$$corner.tsv $(OPENROAD) scripts/slack_compare.tcl > $$log 2>&1 \
			|| { tail -20 $$log; exit 1; }; \
	done; done
	python3 scripts/slack_compare.py --flow $(SLACK_DIR) --signoff $(SIGNOFF_DIR)

# the worst hold slack at each signal port, one mode and corner a session, and the worst of each
PORT_HOLD_DIR ?= build/port_hold
.PHONY: port-hold
port-hold:
	mkdir -p $(PORT_HOLD_DIR)
	for mode in func shift; do for corner in slow fast; do \
		log=$(PORT_HOLD_DIR)/$${mode}_$$corner.log; \
		env $(FLOW_ENV) FLOW_CORNER=$$corner PORT_MODE=$$mode PORT_SDC=constraints/$(BLOCK).$$mode.sdc \
			PORT_TSV=$(PORT_HOLD_DIR)/$${mode}_$$corner.tsv $(OPENROAD) scripts/port_hold.tcl > $$log 2>&1 \
			|| { tail -20 $$log; exit 1; }; \
		sort -t '	' -k3 -g $(PORT_HOLD_DIR)/$${mode}_$$corner.tsv | grep -v '^#\|^port\|untimed' | head -1 \
			| sed "s/^/$$mode $$corner worst: /"; \
	done; done

check-floorplan: place
	FLOORPLAN_ODB=$(FLOW_DIR)/floorplan.odb PLACED_ODB=$(FLOW_DIR)/place.odb FLOW_SETUP=flow/$(BLOCK)/setup.tcl \
		$(OPENROAD) scripts/check_floorplan.tcl

# verification and project checks
SIGNOFF_CONFIG := signoff/$(BLOCK).toml
SIGNOFF_JOBS ?= 6

.PHONY: ci bench model model-test fourstate scan-flush early signoff handoff

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff-function

model-test:
	python3 -m unittest model.test_sldc

fourstate:
	scripts/fourstate.sh

scan-flush: place
	scripts/scan_flush.sh $(FLOW_DIR)/place.v

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.odb -j $(SIGNOFF_JOBS) --out build/signoff-early

include formal/model.mk

ci:
	scripts/ci.sh

# hand-off views: GDS, LEF abstract, netlists, Liberty and SPEF per corner, SDC per mode, regression result
HANDOFF_DIR ?= build/handoff
HANDOFF_RUN ?= unrecorded
HANDOFF_COMMIT := $(shell git rev-parse --short HEAD)
SIGNOFF_DIR ?= build/signoff/$(BLOCK)
HANDOFF_PIN_ORDER ?=
HANDOFF_ENV := $(FLOW_ENV) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_COMMIT=$(HANDOFF_COMMIT) HANDOFF_RUN=$(HANDOFF_RUN) \
	HANDOFF_PIN_ORDER=$(HANDOFF_PIN_ORDER)

REGRESSION_DESIGN ?= design.json

.PHONY: handoff-views

handoff: gds
	$(MAKE) handoff-views

# the views of the database already in FLOW_DIR, without rebuilding it
handoff-views:
	mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/*
	cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/$(BLOCK).gds
	for corner in slow typ fast; do \
		env $(HANDOFF_ENV) FLOW_CORNER=$$corner $(OPENROAD) flow/handoff.tcl || exit 1; \
	done
	for mode in func shift; do \
		sdc=constraints/$(BLOCK).$$mode.sdc; \
		log=$(FLOW_DIR)/handoff_check_$$mode.log; \
		for corner in slow fast; do \
			env $(HANDOFF_ENV) FLOW_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_SDC=$$sdc \
				$(OPENROAD) flow/handoff_arrivals.tcl || exit 1; \
		done; \
		env $(HANDOFF_ENV) HANDOFF_MODE=$$mode HANDOFF_SDC=$$sdc $(OPENROAD) flow/handoff_sdc.tcl || exit 1; \
		env $(HANDOFF_ENV) FLOW_CORNER=slow HANDOFF_SDC=$(HANDOFF_DIR)/$(BLOCK).$$mode.sdc \
			sta -no_init -exit flow/handoff_check.tcl > $$log 2>&1 || { cat $$log; exit 1; }; \
		if sed -n '/^reading /,$$p' $$log | grep -i 'warning\|error'; then exit 1; fi; \
		grep -q '^read clean' $$log || { cat $$log; exit 1; }; \
	done
	python3 scripts/regression_report.py --signoff $(SIGNOFF_DIR) --netlist $(FLOW_DIR)/final.v \
		--design $(REGRESSION_DESIGN) --out $(HANDOFF_DIR)/regression.rst
	python3 scripts/handoff_manifest.py --views $(HANDOFF_DIR) --block $(BLOCK) \
		--commit $(HANDOFF_COMMIT) --run $(HANDOFF_RUN)

# the Liberty model of each corner read back against the hand-off netlist with its SPEF
READBACK_DIR ?= build/readback
.PHONY: model-readback
model-readback:
	mkdir -p $(READBACK_DIR)
	for corner in slow typ fast; do \
		for view in netlist model; do \
			log=$(READBACK_DIR)/$${view}_$$corner.log; \
			env BLOCK_DIR=flow/$(BLOCK) SDC_FILES="$(SDC_FILES)" HANDOFF_DIR=$(HANDOFF_DIR) READBACK_DIR=$(READBACK_DIR) \
				FLOW_CORNER=$$corner READBACK_VIEW=$$view sta -no_init -exit scripts/model_readback.tcl > $$log 2>&1 \
				|| { tail -20 $$log; exit 1; }; \
		done; \
		python3 scripts/model_readback.py --corner $$corner --dir $(READBACK_DIR) --known scripts/model_readback.known || exit 1; \
	done

# the whole sign-off from a clean checkout: the flow to GDS, the command, then the project's own checks
signoff: gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/$(BLOCK); \
		status=$$?; \
		scripts/scan_flush.sh $(FLOW_DIR)/final.v || status=1; \
		scripts/check_clocks.sh $(FLOW_DIR)/final.odb || status=1; \
		scripts/fourstate.sh $(FLOW_DIR)/final.v || status=1; \
		python3 scripts/trunk_spacing.py $(FLOW_DIR)/final.def || status=1; \
		FLOORPLAN_ODB=$(FLOW_DIR)/floorplan.odb PLACED_ODB=$(FLOW_DIR)/place.odb ROUTED_ODB=$(FLOW_DIR)/final.odb \
			FLOW_SETUP=flow/$(BLOCK)/setup.tcl $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
		exit $$status
