SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := place

include flow/config.mk

BUILD := build/flow
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
LIB_CELL_FILES := $(foreach group,$(LIB_CELL_GROUPS),$(BUILD)/lib/asap7sc7p5t_$(group).lib)

export DESIGN DESIGN_JSON CAM_DEPTH FLOW_HOME PLATFORM_DIR THREADS FUNC_SDC FLOW_SDC RTL_FILES
export $(filter LIB_% SYNTH_% FLOORPLAN_% MACRO_% PIN_% PDN_% SCAN_% PLACE_% SPARE_% ROUTE_%,$(.VARIABLES))

COMMON_SETTINGS := DESIGN CAM_DEPTH PLATFORM_DIR THREADS LIB_%

# Stage runner: $(1) stage, $(2) its inputs, $(3) its setting patterns, $(4) the command.
# The stage runs again only when the hash of its inputs' contents and its settings changes.
define run_stage
	@mkdir -p $(BUILD)/$(1)
	@key=$$( { sha256sum $(2); \
	  printf '%s\n' $(foreach v,$(sort $(filter $(COMMON_SETTINGS) $(3),$(.VARIABLES))),'$(v)=$($(v))'); } \
	  | sha256sum | cut -d ' ' -f 1 ); \
	if [ -f $(BUILD)/$(1)/key ] && [ "$$(cat $(BUILD)/$(1)/key)" = "$$key" ]; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(BUILD)/$(1)/key; \
	  start=$$(date +%s); \
	  echo "$(1): running, log in $(BUILD)/$(1)/$(1).log"; \
	  $(4) > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -n 40 $(BUILD)/$(1)/$(1).log; grep -m 5 -E '^(ERROR|\[ERROR)' $(BUILD)/$(1)/$(1).log || true; echo "$(1): FAILED"; exit 1; }; \
	  echo $$(( $$(date +%s) - start )) > $(BUILD)/$(1)/seconds; \
	  echo $$key > $(BUILD)/$(1)/key; \
	  echo "$(1): done in $$(cat $(BUILD)/$(1)/seconds) s"; \
	fi
endef

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: ci model picture synth floorplan macros pins pdn scan place flow-ci check-floorplan early cts route eco fill final gds views clean-flow

# Run-time copies of the kit's cell Liberty
$(BUILD)/lib/%.lib:
	@mkdir -p $(@D)
	@if [ -f $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz ]; then zcat $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz > $@.part; \
	else cp $(PLATFORM_DIR)/lib/NLDM/$*.lib $@.part; fi
	@mv $@.part $@

synth: $(LIB_CELL_FILES)
	$(call run_stage,synth,$(RTL_FILES) $(DESIGN_JSON) flow/synth.tcl $(LIB_CELL_FILES) $(LIB_MACRO_FILES),SYNTH_%,\
	  yosys -c flow/synth.tcl)

floorplan: synth
	$(call run_stage,floorplan,$(BUILD)/synth/$(DESIGN).v flow/floorplan.tcl $(LIB_MACRO_LEFS),FLOORPLAN_%,\
	  $(OPENROAD) flow/floorplan.tcl)

macros: floorplan
	$(call run_stage,macros,$(BUILD)/floorplan/$(DESIGN).odb flow/macros.tcl,MACRO_% FLOORPLAN_%,\
	  $(OPENROAD) flow/macros.tcl)

pins: macros
	$(call run_stage,pins,$(BUILD)/macros/$(DESIGN).odb flow/pins.tcl,PIN_%,\
	  $(OPENROAD) flow/pins.tcl)

pdn: pins
	$(call run_stage,pdn,$(BUILD)/pins/$(DESIGN).odb flow/pdn.tcl,PDN_%,\
	  $(OPENROAD) flow/pdn.tcl)

scan: pdn
	$(call run_stage,scan,$(BUILD)/pdn/$(DESIGN).odb flow/scan.tcl,SCAN_%,\
	  $(OPENROAD) flow/scan.tcl)

place: scan
	$(call run_stage,place,$(BUILD)/scan/$(DESIGN).odb flow/place.tcl flow/spares.tcl $(SPARE_KINDS) flow/report.tcl $(FUNC_SDC),PLACE_% ROUTE_% SPARE_%,\
	  $(OPENROAD) flow/place.tcl)

check-floorplan: place
	openroad -python scripts/check_floorplan.py --odb $(BUILD)/place/$(DESIGN).odb \
	  --floorplan $(BUILD)/floorplan/$(DESIGN).odb --config flow/config.mk

# Reach of the spare cells, on the placed database (check-spares) or on the
# final one (check-spares-final). SPARE_ODB falls under the place stage's
# SPARE_% settings and so counts in that stage's key: set on make's command
# line, it would place the block again. Give the final database its own
# target instead.
SPARE_ODB ?= $(BUILD)/place/$(DESIGN).odb

define spare_reach
	@mkdir -p $(BUILD)/spares
	openroad -python scripts/check_spare_reach.py --odb $(1) --kinds $(SPARE_KINDS) \
	  --limit-um $(SPARE_REACH_UM) --limit-p95-um $(SPARE_REACH_P95_UM) \
	  --register-end '$(SPARE_REGISTER_END)' --gate-end '$(SPARE_GATE_END)' \
	  --report $(BUILD)/spares/reach_$(2).txt
endef

.PHONY: check-spares check-spares-final
check-spares: place
	$(call spare_reach,$(SPARE_ODB),place)

check-spares-final: final
	$(call spare_reach,$(BUILD)/final/$(DESIGN).odb,final)

flow-ci: check-floorplan check-spares

early: place
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).odb --out build/signoff/$(DESIGN).early

export $(filter STITCH_%,$(.VARIABLES))

.PHONY: stitch
stitch: place
	$(call run_stage,stitch,$(BUILD)/place/$(DESIGN).odb flow/stitch.tcl $(FUNC_SDC),STITCH_% SCAN_% ROUTE_%,\
	  $(OPENROAD) flow/stitch.tcl)

CTS_INPUT_ODB ?= $(BUILD)/stitch/$(DESIGN).odb
CTS_FAST_CELL_FILES := $(foreach group,$(CTS_FAST_CELL_GROUPS),$(BUILD)/lib/asap7sc7p5t_$(group).lib)
REPAIR_SLVT_SLOW_FILES := $(foreach group,$(REPAIR_SLVT_GROUPS),$(BUILD)/lib/asap7sc7p5t_$(group).lib)
REPAIR_SLVT_FAST_FILES := $(foreach group,$(subst _SS_,_FF_,$(REPAIR_SLVT_GROUPS)),$(BUILD)/lib/asap7sc7p5t_$(group).lib)
CORNER_FILES := flow/corners.tcl $(CTS_FAST_CELL_FILES) $(CTS_FAST_MACRO_FILES) \
  $(REPAIR_SLVT_SLOW_FILES) $(REPAIR_SLVT_FAST_FILES)
export CTS_FAST_CELL_FILES REPAIR_SLVT_SLOW_FILES REPAIR_SLVT_FAST_FILES
export $(filter CTS_% GROUTE_% REPAIR_% GDS_%,$(.VARIABLES))

cts: stitch $(CORNER_FILES)
	$(call run_stage,cts,$(CTS_INPUT_ODB) flow/cts.tcl flow/corner_report.tcl $(FUNC_SDC) $(CORNER_FILES),CTS_% REPAIR_% ROUTE_%,\
	  $(OPENROAD) flow/cts.tcl)

.PHONY: groute
groute: cts
	$(call run_stage,groute,$(BUILD)/cts/$(DESIGN).odb flow/groute.tcl flow/corner_report.tcl $(FUNC_SDC) $(CORNER_FILES),GROUTE_% REPAIR_% ROUTE_%,\
	  $(OPENROAD) flow/groute.tcl)

export $(filter SKEW_%,$(.VARIABLES))

.PHONY: skew
skew: groute
	$(call run_stage,skew,$(BUILD)/groute/$(DESIGN).odb flow/skew.tcl $(FUNC_SDC) $(CORNER_FILES),GROUTE_% SKEW_% ROUTE_%,\
	  $(OPENROAD) flow/skew.tcl)

route: skew
	$(call run_stage,route,$(BUILD)/skew/$(DESIGN).odb flow/route.tcl flow/hold.tcl $(FUNC_SDC) $(FLOW_SDC) $(CORNER_FILES),GROUTE_% REPAIR_% ROUTE_% DROUTE_THREADS,\
	  openroad -no_init -no_splash -exit -threads $(DROUTE_THREADS) flow/route.tcl)

# Misses on the routed database's own extraction; with ECO_REROUTE = 1 their
# repair and a second detailed route, which also routes port registers moved
# from above the clock tree's leaves and clock drivers of slow clock pins made
# larger (flow/eco_clock.tcl)
export $(filter ECO_% SWAP_%,$(.VARIABLES))

.PHONY: eco swap
eco: route
	$(call run_stage,eco,$(BUILD)/route/$(DESIGN).odb flow/eco.tcl flow/hold.tcl flow/eco_clock.tcl $(FUNC_SDC) $(FLOW_SDC) $(CORNER_FILES),GROUTE_% REPAIR_% ROUTE_% DROUTE_% ECO_% CTS_GATE_SIZES CTS_BUFFERS,\
	  openroad -no_init -no_splash -exit -threads $(DROUTE_ECO_THREADS) flow/eco.tcl)

# Threshold swaps on the final wires
swap: eco
	$(call run_stage,swap,$(BUILD)/eco/$(DESIGN).odb flow/swap.tcl flow/hold.tcl $(FLOW_SDC) $(CORNER_FILES),SWAP_%,\
	  $(OPENROAD) flow/swap.tcl)

export FILL_OTHER_VT_CELLS

fill: swap
	$(call run_stage,fill,$(BUILD)/swap/$(DESIGN).odb flow/fill.tcl,ROUTE_FILL_CELLS FILL_OTHER_VT_CELLS,\
	  $(OPENROAD) flow/fill.tcl)

final: fill
	$(call run_stage,final,$(BUILD)/fill/$(DESIGN).odb flow/final.tcl flow/corner_report.tcl $(FUNC_SDC) $(CORNER_FILES),REPAIR_%,\
	  $(OPENROAD) flow/final.tcl)

# Hold on ts_clk at the fast corner alone, one session for each mode
export $(filter TS_HOLD_%,$(.VARIABLES))

.PHONY: ts-hold
ts-hold: final
	$(call run_stage,ts_hold,$(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).spef flow/ts_hold.tcl $(FUNC_SDC) constraints/shift.sdc \
	  $(CTS_FAST_CELL_FILES) $(CTS_FAST_MACRO_FILES) $(REPAIR_SLVT_FAST_FILES),TS_HOLD_%,\
	  ( rm -f $(BUILD)/ts_hold/report.txt $(BUILD)/ts_hold/paths_*.txt && TS_HOLD_SDC=$(FUNC_SDC) $(OPENROAD) flow/ts_hold.tcl && \
	  TS_HOLD_SDC=constraints/shift.sdc $(OPENROAD) flow/ts_hold.tcl ))

gds: final ts-hold
	$(call run_stage,gds,$(BUILD)/final/$(DESIGN).def flow/gds.sh $(GDS_CELL_FILES) $(LIB_CELL_LEFS) $(LIB_MACRO_LEFS),GDS_%,\
	  bash flow/gds.sh)

# Hand-off views: timing models at both corners, abstract LEF, netlist,
# parasitics, constraints of both modes, GDS, the sensor's views and the pin order
views: gds pin-order
	$(call run_stage,views,$(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).spef flow/views.tcl $(FUNC_SDC) constraints/shift.sdc $(CORNER_FILES),REPAIR_%,\
	  ( VIEW_CORNER=slow $(OPENROAD) flow/views.tcl && VIEW_CORNER=fast $(OPENROAD) flow/views.tcl && \
	  VIEW_CORNER=slow VIEW_SDC=$(FUNC_SDC) $(OPENROAD) flow/views.tcl && \
	  VIEW_CORNER=slow VIEW_SDC=constraints/shift.sdc $(OPENROAD) flow/views.tcl && \
	  cp $(BUILD)/final/$(DESIGN).v $(BUILD)/final/$(DESIGN).spef $(BUILD)/gds/$(DESIGN).gds $(BUILD)/views/ ))
	cp $(VIEW_SENSOR_FILES) $(VIEW_PIN_ORDER) $(BUILD)/views/

# Spare cell map for metal-only changes, from the final database
.PHONY: spare-map patch-slack
spare-map: final
	openroad -python scripts/gen_spare_map.py --odb $(BUILD)/final/$(DESIGN).odb --out $(VIEW_SPARE_MAP)

# Slack where the worked patch's gate can go, at SS for setup and at FF for hold
patch-slack: final $(CORNER_FILES)
	PATCH_CORNER=slow $(OPENROAD) scripts/patch_slack.tcl > $(BUILD)/patch_slack_slow.log 2>&1 \
	  || { tail -n 20 $(BUILD)/patch_slack_slow.log; exit 1; }
	PATCH_CORNER=fast $(OPENROAD) scripts/patch_slack.tcl > $(BUILD)/patch_slack_fast.log 2>&1 \
	  || { tail -n 20 $(BUILD)/patch_slack_fast.log; exit 1; }
	cat $(BUILD)/patch/stages_slow.txt $(BUILD)/patch/stages_fast.txt

# Pin order for the neighbours and the crossbar, from the pin placement database
.PHONY: pin-order check-views
pin-order: pins
	openroad -python scripts/gen_pin_order.py --odb $(BUILD)/pins/$(DESIGN).odb --out $(VIEW_PIN_ORDER)

# The views as the chip reads them
check-views: views
	python3 scripts/check_sensor_views.py --lef $(BUILD)/views/thermal_monitor.lef --slow $(BUILD)/views/thermal_monitor_ss.lib \
	  --typical $(BUILD)/views/thermal_monitor_tt.lib --fast $(BUILD)/views/thermal_monitor_ff.lib --stub $(BUILD)/views/thermal_monitor.v
	openroad -python scripts/check_views.py --views $(BUILD)/views --design $(DESIGN) --pin-order $(BUILD)/views/$(notdir $(VIEW_PIN_ORDER)) \
	  --tech-lef $(LIB_TECH_LEF) --lef "$(LIB_CELL_LEFS) $(filter-out $(SENSOR_LEF),$(LIB_MACRO_LEFS))"

clean-flow:
	rm -rf $(BUILD)

# Rebuild to GDS, the whole sign-off run and the own checks (hours, outside CI)
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# Checks of every landing (the README's test command)
ci:
	bash scripts/ci.sh

# Murphi models of the table protocol (outside CI)
model:
	$(MAKE) -C model/murphi

# Placement picture (runs/place_layout.png) of the placed database
picture: place
	PICTURE_ODB=$(BUILD)/place/$(DESIGN).odb PICTURE_PNG=runs/place_layout.png PICTURE_ROUTING=0 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

# Layout picture (runs/final_layout.png) of the routed database
.PHONY: picture-final
picture-final: final
	PICTURE_ODB=$(BUILD)/final/$(DESIGN).odb PICTURE_PNG=runs/final_layout.png PICTURE_ROUTING=1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

# Synthesis cells by unit instance (runs/synth_units.txt), each unit mapped as its own module
.PHONY: synth-units
synth-units: synth
	@mkdir -p $(BUILD)/synth_units
	yosys -c flow/synth_units.tcl > $(BUILD)/synth_units/synth_units.log 2>&1 \
	  || { tail -n 40 $(BUILD)/synth_units/synth_units.log; echo "synth-units: FAILED"; exit 1; }

# Power of the half-load bench (tests/fdb_load_tb.sv) on the final database,
# with sign-off's power check, and its split by unit (build/power/)
.PHONY: power-load
power-load:
	bash scripts/power_load.sh
