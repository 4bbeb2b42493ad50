include tools/tools.mk

# KIT
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELL_SLOW := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lef = $(KIT_REF)/sg13g2_sram/lef/$(1).lef
sram_slow = $(KIT_REF)/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib

# DESIGNS
ENGINE_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
ENGINE_RTL := $(shell python3 scripts/design_files.py designs/ktp_engine.json)
TOP_RTL := $(shell python3 scripts/design_files.py design.json)
FLOW_COMMON := $(wildcard flow/common/*.tcl)

ENGINE := build/ktp_engine
TOP := build/ktp_top

.PHONY: all synth floorplan place views ci check-floorplan equivalence early clean
.PHONY: synth-engine floorplan-engine place-engine synth-top floorplan-top place-top

all: place

synth: synth-engine synth-top
floorplan: floorplan-engine floorplan-top
place: place-engine place-top
views: $(ENGINE)/views/ktp_engine.lef $(ENGINE)/views/ktp_engine_fast.lib $(ENGINE)/views/ktp_engine_typ.lib

# ENGINE
synth-engine: $(ENGINE)/synth/ktp_engine.v
floorplan-engine: $(ENGINE)/floorplan.odb
place-engine: $(ENGINE)/place.odb

$(ENGINE)/synth/ktp_engine.v: $(ENGINE_RTL) constraints/ktp_engine_func.sdc tools/synth.tcl designs/ktp_engine.json
	$(call synthesize,ktp_engine,$(ENGINE_RTL),constraints/ktp_engine_func.sdc,$(CELL_SLOW) $(foreach macro,$(ENGINE_MACROS),$(call sram_slow,$(macro))),$(CELL_LEF) $(foreach macro,$(ENGINE_MACROS),$(call sram_lef,$(macro))),,$(ENGINE)/synth)

$(ENGINE)/floorplan.odb: $(ENGINE)/synth/ktp_engine.v $(FLOW_COMMON) flow/ktp_engine/setup.tcl flow/ktp_engine/floorplan.tcl flow/ktp_engine/pdn.tcl
	$(call layout,flow/ktp_engine/floorplan.tcl,$(ENGINE)/logs/floorplan.log)

$(ENGINE)/place.odb: $(ENGINE)/floorplan.odb flow/ktp_engine/place.tcl
	$(call layout,flow/ktp_engine/place.tcl,$(ENGINE)/logs/place.log)

# Each corner's timing view comes from a session of its own.
$(ENGINE)/views/ktp_engine.lef $(ENGINE)/views/ktp_engine_slow.lib &: $(ENGINE)/place.odb flow/ktp_engine/views.tcl
	$(call layout,flow/ktp_engine/views.tcl,$(ENGINE)/logs/views_slow.log,VIEW_CORNER=slow)

$(ENGINE)/views/ktp_engine_fast.lib: $(ENGINE)/place.odb flow/ktp_engine/views.tcl
	$(call layout,flow/ktp_engine/views.tcl,$(ENGINE)/logs/views_fast.log,VIEW_CORNER=fast)

$(ENGINE)/views/ktp_engine_typ.lib: $(ENGINE)/place.odb flow/ktp_engine/views.tcl
	$(call layout,flow/ktp_engine/views.tcl,$(ENGINE)/logs/views_typ.log,VIEW_CORNER=typ)

# TOP
# The engine enters the top as a hardened block: its placed abstract and timing view.
synth-top: $(TOP)/synth/ktp_top.v
floorplan-top: $(TOP)/floorplan.odb
place-top: $(TOP)/place.odb

$(TOP)/synth/ktp_top.v: $(TOP_RTL) constraints/ktp_top_func.sdc tools/synth.tcl design.json $(ENGINE)/views/ktp_engine_slow.lib
	$(call synthesize,ktp_top,$(TOP_RTL),constraints/ktp_top_func.sdc,$(CELL_SLOW) $(foreach macro,$(TOP_MACROS),$(call sram_slow,$(macro))) $(ENGINE)/views/ktp_engine_slow.lib,$(CELL_LEF) $(foreach macro,$(TOP_MACROS),$(call sram_lef,$(macro))) $(ENGINE)/views/ktp_engine.lef,ktp_engine,$(TOP)/synth)

$(TOP)/floorplan.odb: $(TOP)/synth/ktp_top.v $(FLOW_COMMON) flow/ktp_top/setup.tcl flow/ktp_top/floorplan.tcl flow/ktp_top/pdn.tcl $(ENGINE)/views/ktp_engine_fast.lib
	$(call layout,flow/ktp_top/floorplan.tcl,$(TOP)/logs/floorplan.log)

$(TOP)/place.odb: $(TOP)/floorplan.odb flow/ktp_top/place.tcl
	$(call layout,flow/ktp_top/place.tcl,$(TOP)/logs/place.log)

# CHECKS
check-floorplan: $(ENGINE)/place.def
	python3 scripts/check_floorplan.py --level ktp_engine --def $(ENGINE)/place.def
	$(if $(wildcard $(TOP)/place.def),python3 scripts/check_floorplan.py --level ktp_top --def $(TOP)/place.def \
	  --lef $(ENGINE)/views/ktp_engine.lef)

$(ENGINE)/place.def: $(ENGINE)/place.odb

# The placed engine, scan chains included, against its RTL in functional mode.
EQUIVALENCE := $(ENGINE)/equivalence
equivalence: $(ENGINE)/place.odb
	rm -rf $(EQUIVALENCE) && mkdir -p $(EQUIVALENCE)/inputs
	$(call reference,ktp_engine,$(ENGINE_RTL),$(CELL_SLOW) $(call sram_slow,$(ENGINE_MACROS)),,scan_out,$(EQUIVALENCE)/inputs/ref.v)
	python3 scripts/drop_ports.py --port scan_out $(ENGINE)/place.v $(EQUIVALENCE)/inputs/netlist.v
	cp -r $(ENGINE)/synth/stages $(EQUIVALENCE)/inputs/stages
	$(call equivalence_job,ktp_engine,clk,scan_en: 0$(comma) test_mode: 0,$(CELL_SLOW) $(call sram_slow,$(ENGINE_MACROS)),900,$(EQUIVALENCE)/job.yaml)
	$(call prove,$(EQUIVALENCE),job.yaml)

# The engine at its placed database, the top at its synthesized netlist.
early: $(ENGINE)/place.def $(TOP)/synth/ktp_top.v views
	signoff run signoff/ktp_engine.toml --early $(ENGINE)/place.def
	signoff run signoff/ktp_top.toml --early $(TOP)/synth/ktp_top.v

ci: place-engine check-floorplan equivalence early

clean:
	rm -rf $(ENGINE) $(TOP)
