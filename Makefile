# GRADE
# GRADE names a speed grade of the same RTL, outline and pins: GRADE=130 builds the
# 130 MHz levels ktp_engine_130 and ktp_top_130 in their own build folders from their
# own functional constraints. Left empty, make builds the 115 MHz levels. The flow
# scripts read the grade from FLOW_GRADE, and the checks write under their own folder.
GRADE ?=
GRADES := 130
LEVEL_SUFFIX := $(if $(GRADE),_$(GRADE))
ENGINE_LEVEL := ktp_engine$(LEVEL_SUFFIX)
TOP_LEVEL := ktp_top$(LEVEL_SUFFIX)
ENGINE := build/$(ENGINE_LEVEL)
TOP := build/$(TOP_LEVEL)
ENGINE_SDC := constraints/$(ENGINE_LEVEL)_func.sdc
TOP_SDC := constraints/$(TOP_LEVEL)_func.sdc
CHECKS := build/checks$(LEVEL_SUFFIX)

# Shares of the flat skew limit that the flat check holds: the engine-to-top offset
# either way, and how early an SRAM clock pin may be against its level's flops.
OFFSET_SHARE_ := 0.03
OFFSET_SHARE_130 := 0.03
SRAM_EARLY_SHARE_ := 0.20
SRAM_EARLY_SHARE_130 := 0.20
OFFSET_SHARE := $(OFFSET_SHARE_$(GRADE))
SRAM_EARLY_SHARE := $(SRAM_EARLY_SHARE_$(GRADE))
export FLOW_GRADE := $(GRADE)

# A grade's sign-off reads design files written from the 115 MHz ones, with its core
# period and constraints, so that the bench and the power run at its clock.
ENGINE_DESIGN := $(if $(GRADE),build/designs/$(ENGINE_LEVEL).json,designs/ktp_engine.json)
TOP_DESIGN := $(if $(GRADE),build/designs/$(TOP_LEVEL).json,design.json)

include tools/tools.mk
include tools/tests.mk
include tools/checks.mk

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
# The ECO steps (flow/common/eco.tcl) are sourced by the ECO alone, which names them.
FLOW_COMMON := $(filter-out flow/common/eco.tcl,$(wildcard flow/common/*.tcl))


.PHONY: all synth floorplan place views ci check-floorplan equivalence early clean
.PHONY: synth-engine floorplan-engine place-engine synth-top floorplan-top place-top
.PHONY: clock-engine route-engine finish-engine

all: place

synth: synth-engine synth-top
floorplan: floorplan-engine floorplan-top
place: place-engine place-top
views: views-engine views-top

# ENGINE
synth-engine: $(ENGINE)/synth/ktp_engine.v
floorplan-engine: $(ENGINE)/floorplan.odb
place-engine: $(ENGINE)/place.odb

$(ENGINE)/synth/ktp_engine.v: $(ENGINE_RTL) $(ENGINE_SDC) tools/synth.tcl designs/ktp_engine.json
	$(call synthesize,ktp_engine,$(ENGINE_RTL),$(ENGINE_SDC),$(CELL_SLOW) $(foreach macro,$(ENGINE_MACROS),$(call sram_slow,$(macro))),$(CELL_LEF) $(foreach macro,$(ENGINE_MACROS),$(call sram_lef,$(macro))),,$(ENGINE)/synth)

$(ENGINE)/floorplan.odb: $(ENGINE)/synth/ktp_engine.v $(FLOW_COMMON) flow/ktp_engine/setup.tcl flow/ktp_engine/floorplan.tcl flow/ktp_engine/pdn.tcl
	$(call layout,flow/ktp_engine/floorplan.tcl,$(ENGINE)/logs/floorplan.log)

$(ENGINE)/place.odb: $(ENGINE)/floorplan.odb flow/ktp_engine/place.tcl
	$(call layout,flow/ktp_engine/place.tcl,$(ENGINE)/logs/place.log)

clock-engine: $(ENGINE)/clock.odb
route-engine: $(ENGINE)/route.odb
finish-engine: $(ENGINE)/final.odb

$(ENGINE)/clock.odb: $(ENGINE)/place.odb flow/ktp_engine/clock.tcl flow/ktp_engine/arrivals.tcl
	$(call layout,flow/ktp_engine/clock.tcl,$(ENGINE)/logs/clock.log)

$(ENGINE)/route.odb: $(ENGINE)/clock.odb flow/ktp_engine/route.tcl
	$(call layout,flow/ktp_engine/route.tcl,$(ENGINE)/logs/route.log)

# Database, layout, netlist, constraints and the parasitics of each corner.
$(ENGINE)/final.odb $(ENGINE)/final.def $(ENGINE)/final.gds $(ENGINE)/final.v $(ENGINE)/final.sdc \
  $(ENGINE)/final_slow.spef $(ENGINE)/final_typ.spef $(ENGINE)/final_fast.spef &: $(ENGINE)/route.odb flow/ktp_engine/finish.tcl
	$(call layout,flow/ktp_engine/finish.tcl,$(ENGINE)/logs/finish.log)

# Each corner's timing view comes from a session of its own.
$(ENGINE)/views/ktp_engine.lef $(ENGINE)/views/ktp_engine_slow.lib &: $(ENGINE)/final.odb flow/ktp_engine/views.tcl
	$(call layout,flow/ktp_engine/views.tcl,$(ENGINE)/logs/views_slow.log,VIEW_CORNER=slow)

$(ENGINE)/views/ktp_engine_fast.lib: $(ENGINE)/final.odb flow/ktp_engine/views.tcl
	$(call layout,flow/ktp_engine/views.tcl,$(ENGINE)/logs/views_fast.log,VIEW_CORNER=fast)

$(ENGINE)/views/ktp_engine_typ.lib: $(ENGINE)/final.odb flow/ktp_engine/views.tcl
	$(call layout,flow/ktp_engine/views.tcl,$(ENGINE)/logs/views_typ.log,VIEW_CORNER=typ)

# TOP
# The engine enters the top as a hardened block: its placed abstract and timing view.
synth-top: $(TOP)/synth/ktp_top.v
floorplan-top: $(TOP)/floorplan.odb
place-top: $(TOP)/place.odb

$(TOP)/synth/ktp_top.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl design.json $(ENGINE)/views/ktp_engine_slow.lib
	$(call synthesize,ktp_top,$(TOP_RTL),$(TOP_SDC),$(CELL_SLOW) $(foreach macro,$(TOP_MACROS),$(call sram_slow,$(macro))) $(ENGINE)/views/ktp_engine_slow.lib,$(CELL_LEF) $(foreach macro,$(TOP_MACROS),$(call sram_lef,$(macro))) $(ENGINE)/views/ktp_engine.lef,ktp_engine,$(TOP)/synth)

$(TOP)/floorplan.odb: $(TOP)/synth/ktp_top.v $(FLOW_COMMON) flow/ktp_top/setup.tcl flow/ktp_top/floorplan.tcl flow/ktp_top/pdn.tcl $(ENGINE)/views/ktp_engine_fast.lib
	$(call layout,flow/ktp_top/floorplan.tcl,$(TOP)/logs/floorplan.log)

# The top's segments behind the engine chains are sized from the engine's own chains.
$(TOP)/place.odb: $(TOP)/floorplan.odb flow/ktp_top/place.tcl flow/ktp_top/scan.tcl $(ENGINE)/scan_chains.txt
	$(call layout,flow/ktp_top/place.tcl,$(TOP)/logs/place.log)

$(ENGINE)/scan_chains.txt: $(ENGINE)/final.v scripts/xcheck/scan_shift.py scripts/xcheck/netlist.py
	python3 scripts/xcheck/scan_shift.py --top ktp_engine --netlist $< --liberty $(CELL_SLOW) \
	  --out $(ENGINE)/scan_trace --trace-only --lengths $@

.PHONY: clock-top route-top finish-top images
clock-top: $(TOP)/clock.odb
route-top: $(TOP)/route.odb
finish-top: $(TOP)/final.gds

# The engine pins are clocked from the engine's mean latency at each corner, read
# from its netlist and extraction, one corner a session.
ENGINE_LATENCY := $(TOP)/engine_latency_slow.tcl $(TOP)/engine_latency_fast.tcl
$(ENGINE_LATENCY): $(TOP)/engine_latency_%.tcl: $(ENGINE)/final.v $(ENGINE)/final_%.spef $(ENGINE_SDC) flow/ktp_top/engine_latency.tcl
	$(call layout,flow/ktp_top/engine_latency.tcl,$(TOP)/logs/engine_latency_$*.log,LATENCY_CORNER=$*)

CLOCK_INPUTS := $(TOP)/place.odb flow/ktp_top/clock.tcl flow/ktp_top/arrivals.tcl $(ENGINE)/views/ktp_engine_fast.lib $(ENGINE_LATENCY)

# TRIAL PASS
# The leaf trees grow from the clock step's estimate to the extraction by an amount
# that moves with the placement. A trial pass of the clock, route and finish steps
# in its own folder, timed flat like check-insertion, gives each half's engines the
# offset that the estimate missed, and the clock step then balances with it.
TRIAL := $(TOP)/trial
$(TRIAL)/clock.odb: $(CLOCK_INPUTS)
	mkdir -p $(TRIAL) && ln -sf ../place.odb $(patsubst $(TOP)/%,../%,$(ENGINE_LATENCY)) $(TRIAL)/
	$(call layout,flow/ktp_top/clock.tcl,$(TRIAL)/logs/clock.log,TOP_BUILD=$(TRIAL))

$(TRIAL)/route.odb: $(TRIAL)/clock.odb flow/ktp_top/route.tcl
	$(call layout,flow/ktp_top/route.tcl,$(TRIAL)/logs/route.log,TOP_BUILD=$(TRIAL))

$(TRIAL)/final.v $(TRIAL)/final_slow.spef $(TRIAL)/final_fast.spef &: $(TRIAL)/route.odb flow/ktp_top/finish.tcl
	$(call layout,flow/ktp_top/finish.tcl,$(TRIAL)/logs/finish.log,TOP_BUILD=$(TRIAL))

# The offset window is opened wide, because the trial only measures.
$(TRIAL)/insertion_slow.txt $(TRIAL)/insertion_fast.txt: $(TRIAL)/insertion_%.txt: $(TRIAL)/final.v $(TRIAL)/final_%.spef \
  $(ENGINE)/final.v $(ENGINE)/final_%.spef $(TOP_SDC) scripts/xcheck/insertion.tcl
	$(call flat_session,$*,$(TOP_SDC),scripts/xcheck/insertion.tcl,$(TRIAL)/logs/insertion_$*.log,\
	  INSERTION_MODE=func INSERTION_OUTPUT=$@ INSERTION_TOP_NETLIST=$(TRIAL)/final.v \
	  INSERTION_TOP_SPEF=$(TRIAL)/final_$*.spef INSERTION_OFFSET_SHARE=1.0 INSERTION_SRAM_SHARE=1.0) \
	  || { tail -n 20 $(TRIAL)/logs/insertion_$*.log; exit 1; }

$(TOP)/offset_correction.tcl: $(TRIAL)/insertion_slow.txt $(TRIAL)/insertion_fast.txt scripts/clock/offset_correction.py
	python3 scripts/clock/offset_correction.py --estimate $(TRIAL)/reports/balance_offsets.txt \
	  --flat slow=$(TRIAL)/insertion_slow_timing.txt --flat fast=$(TRIAL)/insertion_fast_timing.txt --out $@

$(TOP)/clock.odb: $(CLOCK_INPUTS) $(TOP)/offset_correction.tcl
	$(call layout,flow/ktp_top/clock.tcl,$(TOP)/logs/clock.log,CLOCK_CORRECTION=$(TOP)/offset_correction.tcl)

$(TOP)/route.odb: $(TOP)/clock.odb flow/ktp_top/route.tcl
	$(call layout,flow/ktp_top/route.tcl,$(TOP)/logs/route.log)

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.sdc \
  $(TOP)/final_slow.spef $(TOP)/final_typ.spef $(TOP)/final_fast.spef &: $(TOP)/route.odb flow/ktp_top/finish.tcl
	$(call layout,flow/ktp_top/finish.tcl,$(TOP)/logs/finish.log)

# The top's layout with the drawn cells, memories and engine merged in, by KLayout
# with the kit's technology file.
KIT_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(TOP_MACROS) $(ENGINE_MACROS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)
$(TOP)/final.gds: $(TOP)/final.def $(ENGINE)/final.gds flow/ktp_top/gds.py
	klayout -zz -r flow/ktp_top/gds.py -rd def=$(TOP)/final.def -rd out=$@ \
	  -rd tech=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt \
	  -rd lefs="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(foreach macro,$(TOP_MACROS),$(call sram_lef,$(macro))) $(ENGINE)/views/ktp_engine.lef" \
	  -rd layouts="$(KIT_GDS) $(ENGINE)/final.gds" > $(TOP)/logs/gds.log 2>&1 || { tail -n 20 $(TOP)/logs/gds.log; exit 1; }

# HAND-OFF VIEWS
# Each level's views sit in its own views folder: layout, abstract, timing models
# at three corners, netlist with scan, parasitics at two corners and constraints of
# both modes.
.PHONY: views-engine views-top
views-engine: $(addprefix $(ENGINE)/views/ktp_engine,.gds .lef _slow.lib _typ.lib _fast.lib .v _slow.spef _fast.spef _func.sdc _shift.sdc)
views-top: $(addprefix $(TOP)/views/ktp_top,.gds .lef _slow.lib _typ.lib _fast.lib .v _slow.spef _fast.spef _func.sdc _shift.sdc)

# The finish stage's layout, netlist, parasitics and written functional constraints
# are copied.
$(ENGINE)/views/ktp_engine.gds $(ENGINE)/views/ktp_engine.v: $(ENGINE)/views/ktp_engine.%: $(ENGINE)/final.%
	mkdir -p $(@D) && cp $< $@

$(ENGINE)/views/ktp_engine_slow.spef $(ENGINE)/views/ktp_engine_fast.spef: $(ENGINE)/views/ktp_engine_%.spef: $(ENGINE)/final_%.spef
	mkdir -p $(@D) && cp $< $@

$(ENGINE)/views/ktp_engine_func.sdc: $(ENGINE)/final.sdc
	mkdir -p $(@D) && cp $< $@

$(ENGINE)/views/ktp_engine_shift.sdc: $(ENGINE)/final.odb flow/ktp_engine/views.tcl constraints/ktp_engine_shift.sdc
	$(call layout,flow/ktp_engine/views.tcl,$(ENGINE)/logs/views_shift.log,VIEW_CORNER=slow VIEW_MODE=shift)

$(TOP)/views/ktp_top.gds $(TOP)/views/ktp_top.v: $(TOP)/views/ktp_top.%: $(TOP)/final.%
	mkdir -p $(@D) && cp $< $@

$(TOP)/views/ktp_top_slow.spef $(TOP)/views/ktp_top_fast.spef: $(TOP)/views/ktp_top_%.spef: $(TOP)/final_%.spef
	mkdir -p $(@D) && cp $< $@

$(TOP)/views/ktp_top_func.sdc: $(TOP)/final.sdc
	mkdir -p $(@D) && cp $< $@

# The top's timing models, one corner a session, each reading the engine's view and
# the SRAMs' view of its own corner. The slow session also writes the abstract and
# checks it against the final DEF. The typical and fast models are compared with
# the slow one.
TOP_VIEW_INPUTS := $(TOP)/final.odb flow/ktp_top/views.tcl $(TOP_SDC) $(ENGINE)/views/ktp_engine.lef

$(TOP)/views/ktp_top.lef $(TOP)/views/ktp_top_slow.lib &: $(TOP_VIEW_INPUTS) $(TOP)/final.def $(ENGINE)/views/ktp_engine_slow.lib
	$(call layout,flow/ktp_top/views.tcl,$(TOP)/logs/views_slow.log,VIEW_CORNER=slow)

$(TOP)/views/ktp_top_typ.lib: $(TOP_VIEW_INPUTS) $(ENGINE)/views/ktp_engine_typ.lib $(TOP)/views/ktp_top_slow.lib
	$(call layout,flow/ktp_top/views.tcl,$(TOP)/logs/views_typ.log,VIEW_CORNER=typ)

$(TOP)/views/ktp_top_fast.lib: $(TOP_VIEW_INPUTS) $(ENGINE)/views/ktp_engine_fast.lib $(TOP)/views/ktp_top_slow.lib
	$(call layout,flow/ktp_top/views.tcl,$(TOP)/logs/views_fast.log,VIEW_CORNER=fast)

# The shift constraints are written out in a session of their own.
$(TOP)/views/ktp_top_shift.sdc: $(TOP_VIEW_INPUTS) constraints/ktp_top_shift.sdc $(ENGINE)/views/ktp_engine_slow.lib
	$(call layout,flow/ktp_top/views.tcl,$(TOP)/logs/views_shift.log,VIEW_CORNER=slow VIEW_MODE=shift)

# STRICT ANTENNA DECK
# The kit's deck takes a gate as protected when a diode sits anywhere on its
# finished net, so a diode that only a higher metal joins hides the lower layers'
# ratios. The copy made here counts a diode only on the layers that already join
# it, which is how the wafer is built. It reads the merged top and takes about half
# an hour.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA := $(TOP)/antenna
.PHONY: antenna-strict
antenna-strict: $(TOP)/final.gds scripts/antenna/count.py
	rm -rf $(ANTENNA) && mkdir -p $(ANTENNA)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA)/strict.drc
	klayout -b -r $(ANTENNA)/strict.drc -rd input=$(abspath $(TOP)/final.gds) -rd topcell=ktp_top -rd threads=$(THREADS) \
	  -rd report=$(abspath $(ANTENNA)/strict.lyrdb) > $(ANTENNA)/strict.log 2>&1 || { tail -n 20 $(ANTENNA)/strict.log; exit 1; }
	python3 scripts/antenna/count.py $(ANTENNA)/strict.lyrdb > $(ANTENNA)/count.txt; status=$$?; cat $(ANTENNA)/count.txt; exit $$status

# Pictures of the placed top and of both levels' spare groups for the documents.
# The congestion picture marks the global router's last overflow in the strip.
images: $(TOP)/final.def
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/ktp_top/images.tcl > $(TOP)/logs/images.log 2>&1
	$(if $(GRADE),,$(MAKE) --no-print-directory images-routing)

# The congestion and spare pictures, of the 115 MHz levels.
.PHONY: images-routing
images-routing: $(TOP)/final.def
	QT_QPA_PLATFORM=offscreen openroad -no_splash -gui scripts/draw_congestion.tcl > $(TOP)/logs/congestion_image.log 2>&1
	grep "overflow markers" $(TOP)/logs/congestion_image.log
	for level in ktp_engine ktp_top; do \
	  SPARE_LEVEL=$$level QT_QPA_PLATFORM=offscreen openroad -no_splash -gui scripts/draw_spares.tcl \
	    > $(TOP)/logs/spares_image_$$level.log 2>&1 || exit 1; \
	  grep highlighted $(TOP)/logs/spares_image_$$level.log || exit 1; \
	done

# ECO
# The metal-only ECO procedure, rehearsed on the released top. The patches of eco/
# are applied to a copy of the sources, the copy is synthesized onto the spare
# cells' functions, and the gates that the copy adds are mapped onto free spares of
# the released top's routed database. The start stays as make builds it. A grade
# rehearses on its own top, in its own folder and under its own configuration.
ECO_LEVEL := $(TOP_LEVEL)_eco
ECO := build/$(ECO_LEVEL)
ECO_CHECKS := $(CHECKS)_eco
ECO_SOURCE := $(ECO)/source
ECO_TREE := $(ECO)/tree
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb tests model doc designs design.json
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))
ECO_LIBERTY := $(CELL_SLOW) $(foreach macro,$(TOP_MACROS),$(call sram_slow,$(macro))) $(ENGINE)/views/ktp_engine_slow.lib
.PHONY: eco-source synth-eco eco-top finish-eco views-eco

eco-source: $(ECO)/design.json
synth-eco: $(ECO)/synth/ktp_top.v
eco-top: $(ECO)/route.odb
finish-eco: $(ECO)/final.gds

$(ECO)/design.json: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f) scripts/eco_design.py $(if $(GRADE),$(TOP_SDC) scripts/grade_design.py)
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_SOURCE)/design.json --source $(ECO_SOURCE) --out $@
	$(if $(GRADE),python3 scripts/grade_design.py $@ --sdc $(TOP_SDC) --out $@)

$(ECO_RTL): $(ECO)/design.json

# The patched registers' unit bench, with its file list pointed at the copy.
UNIT_ECO := $(ECO)/unit
.PHONY: unit-eco
unit-eco: $(ECO)/design.json
	mkdir -p $(UNIT_ECO)
	sed -e 's#^rtl/#$(ECO_SOURCE)/rtl/#' -e 's#^tests/#$(ECO_SOURCE)/tests/#' $(ECO_SOURCE)/tests/unit/ktp_apb_tb.f \
	  > $(UNIT_ECO)/ktp_apb_tb.f
	$(call unit_sim,$(UNIT_ECO)/ktp_apb_tb.f,ktp_apb_tb,,$(UNIT_ECO)/apb.log,$(UNIT_GATE_SOURCES))

# The spare groups' functions, and the flop that a spare flop can stand for.
ECO_CELLS := sg13g2_inv_* sg13g2_nand2_* sg13g2_nor2_* sg13g2_a21oi_* sg13g2_o21ai_* sg13g2_mux2_* \
  sg13g2_xnor2_* sg13g2_buf_* sg13g2_dfrbpq_* sg13g2_tiehi sg13g2_tielo

$(ECO)/synth/ktp_top.v: $(ECO)/design.json $(TOP_SDC) tools/synth.tcl $(ENGINE)/views/ktp_engine_slow.lib
	$(call synthesize,ktp_top,$(ECO_RTL),$(TOP_SDC),$(ECO_LIBERTY),$(CELL_LEF) $(foreach macro,$(TOP_MACROS),$(call sram_lef,$(macro))) $(ENGINE)/views/ktp_engine.lef,ktp_engine,$(ECO)/synth,$(ECO_CELLS))

# The points that differ in functional mode. The top's scan outputs differ only
# because the copy's netlist has no chains.
$(ECO)/eco/changed.txt: $(ECO)/synth/ktp_top.v $(TOP)/final.v tools/eco_points.py
	$(call eco_points,$(ECO)/synth/ktp_top.v,$(TOP)/final.v,$(ECO_LIBERTY),scan_en: 0$(comma) test_mode: 0,scan_out*,$(ECO)/eco)

$(ECO)/eco/edits.tcl: $(ECO)/eco/changed.txt scripts/eco_cones.py
	python3 scripts/eco_cones.py --routed $(TOP)/final.v --patched $(ECO)/synth/ktp_top.v --changed $< \
	  --top ktp_top $(addprefix --liberty ,$(ECO_LIBERTY)) --out $@ --report $(ECO)/eco/edits.txt

$(ECO)/route.odb: $(ECO)/eco/edits.tcl $(TOP)/final.odb flow/ktp_top/eco.tcl flow/common/eco.tcl flow/common/scan.tcl
	$(call layout,flow/ktp_top/eco.tcl,$(ECO)/logs/eco.log)

# The released finish and view scripts run unchanged in a folder whose top build
# folder of the grade is the ECO's folder.
# The finish step's arrival report reads the engine's latency tables from the top's
# folder, which is the ECO's folder in this tree.
$(ECO_TREE)/.tree: $(ECO)/route.odb $(ENGINE_LATENCY)
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)/build
	ln -s $(CURDIR)/flow $(CURDIR)/tools $(CURDIR)/constraints $(ECO_TREE)/
	ln -s $(abspath $(ECO)) $(ECO_TREE)/$(TOP)
	ln -s $(abspath $(ENGINE)) $(ECO_TREE)/$(ENGINE)
	ln -sf $(abspath $(ENGINE_LATENCY)) $(ECO)/
	touch $@

$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v $(ECO)/final.sdc \
  $(ECO)/final_slow.spef $(ECO)/final_typ.spef $(ECO)/final_fast.spef &: $(ECO)/route.odb $(ECO_TREE)/.tree flow/ktp_top/finish.tcl
	$(call layout,flow/ktp_top/finish.tcl,$(abspath $(ECO))/logs/finish.log,cd $(ECO_TREE) &&)

$(ECO)/final.gds: $(ECO)/final.def $(ENGINE)/final.gds flow/ktp_top/gds.py
	klayout -zz -r flow/ktp_top/gds.py -rd def=$(ECO)/final.def -rd out=$@ \
	  -rd tech=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt \
	  -rd lefs="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(foreach macro,$(TOP_MACROS),$(call sram_lef,$(macro))) $(ENGINE)/views/ktp_engine.lef" \
	  -rd layouts="$(KIT_GDS) $(ENGINE)/final.gds" > $(ECO)/logs/gds.log 2>&1 || { tail -n 20 $(ECO)/logs/gds.log; exit 1; }

# Pictures of the change: new cells, and the clock nets whose wires moved.
.PHONY: images-eco
images-eco: $(ECO)/final.def $(ECO)/route.odb
	ECO_IMAGE_LEVEL=$(TOP_LEVEL) ECO_IMAGE_ENGINE=$(ENGINE_LEVEL) QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/ktp_top/eco_images.tcl > $(ECO)/logs/images.log 2>&1 || { tail -n 20 $(ECO)/logs/images.log; exit 1; }
	grep -E "^area|highlighted" $(ECO)/logs/images.log

views-eco: $(addprefix $(ECO)/views/ktp_top,.gds .lef _slow.lib _typ.lib _fast.lib .v _slow.spef _fast.spef _func.sdc _shift.sdc)

$(ECO)/views/ktp_top.gds $(ECO)/views/ktp_top.v: $(ECO)/views/ktp_top.%: $(ECO)/final.%
	mkdir -p $(@D) && cp $< $@

$(ECO)/views/ktp_top_slow.spef $(ECO)/views/ktp_top_fast.spef: $(ECO)/views/ktp_top_%.spef: $(ECO)/final_%.spef
	mkdir -p $(@D) && cp $< $@

$(ECO)/views/ktp_top_func.sdc: $(ECO)/final.sdc
	mkdir -p $(@D) && cp $< $@

ECO_VIEW_INPUTS := $(ECO)/final.odb $(ECO_TREE)/.tree flow/ktp_top/views.tcl $(TOP_SDC) $(ENGINE)/views/ktp_engine.lef

$(ECO)/views/ktp_top.lef $(ECO)/views/ktp_top_slow.lib &: $(ECO_VIEW_INPUTS) $(ECO)/final.def $(ENGINE)/views/ktp_engine_slow.lib
	$(call layout,flow/ktp_top/views.tcl,$(abspath $(ECO))/logs/views_slow.log,cd $(ECO_TREE) && VIEW_CORNER=slow)

$(ECO)/views/ktp_top_typ.lib: $(ECO_VIEW_INPUTS) $(ENGINE)/views/ktp_engine_typ.lib $(ECO)/views/ktp_top_slow.lib
	$(call layout,flow/ktp_top/views.tcl,$(abspath $(ECO))/logs/views_typ.log,cd $(ECO_TREE) && VIEW_CORNER=typ)

$(ECO)/views/ktp_top_fast.lib: $(ECO_VIEW_INPUTS) $(ENGINE)/views/ktp_engine_fast.lib $(ECO)/views/ktp_top_slow.lib
	$(call layout,flow/ktp_top/views.tcl,$(abspath $(ECO))/logs/views_fast.log,cd $(ECO_TREE) && VIEW_CORNER=fast)

$(ECO)/views/ktp_top_shift.sdc: $(ECO_VIEW_INPUTS) constraints/ktp_top_shift.sdc $(ENGINE)/views/ktp_engine_slow.lib
	$(call layout,flow/ktp_top/views.tcl,$(abspath $(ECO))/logs/views_shift.log,cd $(ECO_TREE) && VIEW_CORNER=slow VIEW_MODE=shift)

# RELEASE COMPARISON
# The final netlists against another release's in functional mode: the top against
# RELEASE_NETLIST, the engine against RELEASE_ENGINE_NETLIST. Both sides lose their
# scan outputs, because the chains are stitched anew, and their antenna diodes and
# spare cells, which drive no compared point. A spare flop's output to the next scan
# input is then tied low, which scan_en at 0 hides. Every register must be paired
# and every point agree.
RELEASE_NETLIST ?=
RELEASE_ENGINE_NETLIST ?=
COMPARE ?= build/compare$(LEVEL_SUFFIX)
COMPARE_ENGINE ?= build/compare_engine$(LEVEL_SUFFIX)
RELEASE_LEFT_OUT := --port scan_out --cell sg13g2_antennanp --instances spare_
.PHONY: compare-release compare-release-engine

# $(call compare_release,LEVEL,NETLIST,RELEASE NETLIST,VARIABLE,LIBERTY,CLOCKS,FOLDER)
define compare_release
	test -f "$(3)" || { echo "FAIL: $(4) names no netlist"; exit 1; }
	rm -rf $(7) && mkdir -p $(7)
	python3 scripts/drop_ports.py $(RELEASE_LEFT_OUT) $(3) $(7)/release.v
	python3 scripts/drop_ports.py $(RELEASE_LEFT_OUT) $(2) $(7)/$(1).v
	$(call eco_points,$(7)/release.v,$(7)/$(1).v,$(5),scan_en: 0$(comma) test_mode: 0,,$(7)/proof,$(1),$(6),--paired)
	@echo "every register of $(2) paired and every point equal to $(3)"
endef

# The top reads the engine's timing view, so the four engines are black boxes that
# are compared only at their pins. The engine's own comparison covers them.
compare-release: $(TOP)/final.v $(ENGINE)/views/ktp_engine_slow.lib scripts/drop_ports.py
	$(call compare_release,ktp_top,$(TOP)/final.v,$(RELEASE_NETLIST),RELEASE_NETLIST,$(ECO_LIBERTY),clk pclk,$(COMPARE))
	@echo "the four engines are black boxes in this comparison: make compare-release-engine compares the engine"

compare-release-engine: $(ENGINE)/final.v scripts/drop_ports.py
	$(call compare_release,ktp_engine,$(ENGINE)/final.v,$(RELEASE_ENGINE_NETLIST),RELEASE_ENGINE_NETLIST,$(CELL_SLOW) $(call sram_slow,$(ENGINE_MACROS)),clk,$(COMPARE_ENGINE))

# WIRE MODEL
# The flow's wire values (flow/common/wire_rc.tcl) are fitted to the sign-off's
# extraction of both 130 MHz levels of a routed build, WIRE_RC_BUILD, which holds
# the levels' folders and the sign-off's own beside them in signoff/.
WIRE_RC_BUILD ?= build
WIRE_RC_LEVELS := ktp_top_130 ktp_engine_130
SIGNOFF_SPEF_slow := slow_1p08V_125C
SIGNOFF_SPEF_fast := fast_1p32V_m40C
SIGNOFF_SPEF_typ := typ_1p20V_25C
.PHONY: wire-rc wire-rc-report

wire-rc:
	python3 scripts/wire_rc/wire_rc.py model $(foreach corner,slow fast typ,$(foreach level,$(WIRE_RC_LEVELS),--corner $(corner) \
	  --reference $(WIRE_RC_BUILD)/signoff/$(level)/parasitics/$(SIGNOFF_SPEF_$(corner)).spef \
	  --routed-def $(WIRE_RC_BUILD)/$(level)/final.def)) --out flow/common/wire_rc.tcl

# The router's estimate of both levels of the grade in WIRE_RC_BUILD, and the flow's
# own extraction, against the sign-off's slow extraction, net by net and by layer.
WIRE_RC_REPORTS := build/wire_rc$(LEVEL_SUFFIX)

# $(call wire_rc_level,BLOCK)
define wire_rc_level
	$(call layout_estimate,scripts/wire_rc/estimate.tcl,$(WIRE_RC_REPORTS)/$(1)$(LEVEL_SUFFIX).log,RC_BUILD=$(WIRE_RC_BUILD)/$(1)$(LEVEL_SUFFIX) \
	  RC_BLOCK=$(1) RC_PROBE=1 RC_OUT=$(WIRE_RC_REPORTS)/$(1)$(LEVEL_SUFFIX))
	python3 scripts/wire_rc/wire_rc.py report --routed-def $(WIRE_RC_BUILD)/$(1)$(LEVEL_SUFFIX)/final.def \
	  --reference $(WIRE_RC_BUILD)/signoff/$(1)$(LEVEL_SUFFIX)/parasitics/$(SIGNOFF_SPEF_slow).spef \
	  --probes $(WIRE_RC_REPORTS)/$(1)$(LEVEL_SUFFIX) --compare $(WIRE_RC_BUILD)/$(1)$(LEVEL_SUFFIX)/final_slow.spef \
	  --label extraction --compare $(WIRE_RC_REPORTS)/$(1)$(LEVEL_SUFFIX)/estimate_slow.spef --label estimate \
	  > $(WIRE_RC_REPORTS)/$(1)$(LEVEL_SUFFIX).txt
	grep "estimate slow_wns" $(WIRE_RC_REPORTS)/$(1)$(LEVEL_SUFFIX).log
	cat $(WIRE_RC_REPORTS)/$(1)$(LEVEL_SUFFIX).txt
endef

wire-rc-report:
	$(call wire_rc_level,ktp_top)
	$(call wire_rc_level,ktp_engine)

# CHECKS
check-floorplan: $(ENGINE)/place.def
	python3 scripts/check_floorplan.py --level ktp_engine --def $(ENGINE)/place.def
	$(if $(wildcard $(TOP)/place.def),python3 scripts/check_floorplan.py --level ktp_top --def $(TOP)/place.def \
	  --lef $(ENGINE)/views/ktp_engine.lef)

$(ENGINE)/place.def: $(ENGINE)/place.odb

# Both levels' abstracts against a reference build's, pin by pin. At a grade the
# reference defaults to the 115 MHz levels; at 115 MHz it must be given.
PINS_REFERENCE_ENGINE ?= $(if $(GRADE),build/ktp_engine/views/ktp_engine.lef)
PINS_REFERENCE_TOP ?= $(if $(GRADE),build/ktp_top/views/ktp_top.lef)
.PHONY: check-pins
check-pins: $(ENGINE)/views/ktp_engine.lef $(TOP)/views/ktp_top.lef
	@test -n "$(PINS_REFERENCE_ENGINE)" -a -n "$(PINS_REFERENCE_TOP)" || { echo "FAIL: check-pins needs PINS_REFERENCE_ENGINE and PINS_REFERENCE_TOP at 115 MHz"; exit 1; }
	failed=0; \
	python3 scripts/xcheck/pins.py $(ENGINE)/views/ktp_engine.lef $(PINS_REFERENCE_ENGINE) || failed=1; \
	python3 scripts/xcheck/pins.py $(TOP)/views/ktp_top.lef $(PINS_REFERENCE_TOP) || failed=1; \
	test $$failed -eq 0

# POWER WINDOWS
# The power check of each level over the workload's frame and idle windows, each run
# into its own folder. The top's run adds every engine at the figure of the engine's
# whole sign-off run, so the whole runs of both levels come first. The block's
# figure of a window is the top's own cells plus four engines of the same window,
# which power-breakdown sums.
WINDOWS := build/windows
WINDOW_RUNS := $(foreach level,$(ENGINE_LEVEL) $(TOP_LEVEL),$(level)_frame $(level)_idle)
.PHONY: power-windows power-loads power-breakdown

power-windows: $(ENGINE_DESIGN) $(TOP_DESIGN)
	failed=0; \
	for run in $(WINDOW_RUNS); do \
	  signoff run signoff/$$run.toml --only power -j $(THREADS) --out $(WINDOWS)/$$run || failed=1; \
	done; \
	test $$failed -eq 0

# Share of the clock edges at which the clock gate of each register group passes
# the clock, over the whole workload and over its frame window, at the grade's
# period. The breakdown's load columns are these shares.
window_ns = $(shell python3 -c "import tomllib; print(tomllib.load(open('signoff/$(1).toml', 'rb'))['power']['$(2)'])")
core_period_ns = $(shell python3 -c "import json; print(json.load(open('$(1)'))['clocks'][0]['period_ns'])")
power-loads: $(ENGINE_DESIGN)
	$(call load_sim,tests/power/ktp_load_tb.f,ktp_tb,+test=workload +period_ns=$(call core_period_ns,$(ENGINE_DESIGN)) \
	  +load_from_ns=$(call window_ns,$(ENGINE_LEVEL)_frame,from_ns) +load_to_ns=$(call window_ns,$(ENGINE_LEVEL)_frame,to_ns),$(WINDOWS)/loads$(LEVEL_SUFFIX).log)

power-breakdown: power-loads
	python3 scripts/power_breakdown.py --netlist $(ENGINE)/final.v --fold-below 8 --title "$(ENGINE_LEVEL)" \
	  --run whole=build/signoff/$(ENGINE_LEVEL) --run frame=$(WINDOWS)/$(ENGINE_LEVEL)_frame --run idle=$(WINDOWS)/$(ENGINE_LEVEL)_idle \
	  --loads $(WINDOWS)/loads$(LEVEL_SUFFIX).log --scope ktp_tb.dut.u_engine0 --out $(WINDOWS)/$(ENGINE_LEVEL).rst
	python3 scripts/power_breakdown.py --netlist $(TOP)/final.v --fold-below 8 --title "$(TOP_LEVEL)" \
	  --run whole=build/signoff/$(TOP_LEVEL) --run frame=$(WINDOWS)/$(TOP_LEVEL)_frame --run idle=$(WINDOWS)/$(TOP_LEVEL)_idle \
	  --engine whole=build/signoff/$(ENGINE_LEVEL) --engine frame=$(WINDOWS)/$(ENGINE_LEVEL)_frame \
	  --engine idle=$(WINDOWS)/$(ENGINE_LEVEL)_idle \
	  --loads $(WINDOWS)/loads$(LEVEL_SUFFIX).log --scope ktp_tb.dut --out $(WINDOWS)/$(TOP_LEVEL).rst

# The placed engine, scan chains included, against its RTL in functional mode.
EQUIVALENCE := $(ENGINE)/equivalence
equivalence: $(ENGINE)/place.odb
	rm -rf $(EQUIVALENCE) && mkdir -p $(EQUIVALENCE)/inputs
	$(call reference,ktp_engine,$(ENGINE_RTL),$(CELL_SLOW) $(call sram_slow,$(ENGINE_MACROS)),,scan_out,$(EQUIVALENCE)/inputs/ref.v)
	python3 scripts/drop_ports.py --port scan_out $(ENGINE)/place.v $(EQUIVALENCE)/inputs/netlist.v
	cp -r $(ENGINE)/synth/stages $(EQUIVALENCE)/inputs/stages
	$(call equivalence_job,ktp_engine,clk,scan_en: 0$(comma) test_mode: 0,$(CELL_SLOW) $(call sram_slow,$(ENGINE_MACROS)),900,$(EQUIVALENCE)/job.yaml)
	$(call prove,$(EQUIVALENCE),job.yaml)

build/designs/$(ENGINE_LEVEL).json: designs/ktp_engine.json $(ENGINE_SDC) scripts/grade_design.py
	mkdir -p $(@D) && python3 scripts/grade_design.py $< --sdc $(ENGINE_SDC) --out $@

build/designs/$(TOP_LEVEL).json: design.json $(TOP_SDC) scripts/grade_design.py
	mkdir -p $(@D) && python3 scripts/grade_design.py $< --sdc $(TOP_SDC) --out $@

# The engine at its placed database, the top at its synthesized netlist.
early: $(ENGINE)/place.def $(TOP)/synth/ktp_top.v views-engine $(ENGINE_DESIGN) $(TOP_DESIGN)
	signoff run signoff/$(ENGINE_LEVEL).toml --early $(ENGINE)/place.def
	signoff run signoff/$(TOP_LEVEL).toml --early $(TOP)/synth/ktp_top.v

# Each step runs even after another failed, so that one run shows every miss.
# A step written STEP@GRADE runs with GRADE set: the 130 MHz grade's engine through
# placement and the early sign-off of both grade levels check the grade's constraints.
CI_STEPS := unit bench-outputs bench-apb-map unit-eco rtl-signoff place-engine check-floorplan equivalence early place-engine@130 early@130
ci:
	@$(call run_steps,$(CI_STEPS))

# UNIT BENCHES AND MODEL
# Vectors are made by the reference model at test time and never committed.
UNIT := build/unit
.PHONY: unit rtl-signoff

# Units with clock gates need the gate wrapper and the kit's model of its cell,
# which only the engine's file list names.
UNIT_GATE_SOURCES := rtl/ktp_clock_gate.sv $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

$(UNIT)/fma_vectors: tests/unit/fma_vectors.c model/ktp_fp.c model/ktp_fp.h
	mkdir -p $(UNIT)
	cc -std=c99 -O2 -ffp-contract=off -Imodel -o $@ tests/unit/fma_vectors.c model/ktp_fp.c -lm

$(UNIT)/divsqrt_vectors: tests/unit/divsqrt_vectors.c model/ktp_fp.c model/ktp_fp.h
	mkdir -p $(UNIT)
	cc -std=c99 -O2 -ffp-contract=off -Imodel -o $@ tests/unit/divsqrt_vectors.c model/ktp_fp.c -lm

unit: $(UNIT)/fma_vectors $(UNIT)/divsqrt_vectors
	$(MAKE) -C model test
	$(UNIT)/fma_vectors $(UNIT)/fma_vectors.txt 250000 1
	$(UNIT)/divsqrt_vectors $(UNIT)/divsqrt_vectors.txt
	$(call unit_sim,tests/unit/ktp_fma_tb.f,ktp_fma_tb,+vectors=$(UNIT)/fma_vectors.txt,$(UNIT)/fma.log,$(UNIT_GATE_SOURCES))
	$(call unit_sim,tests/unit/ktp_divsqrt_tb.f,ktp_divsqrt_tb,+vectors=$(UNIT)/divsqrt_vectors.txt,$(UNIT)/divsqrt.log,$(UNIT_GATE_SOURCES))
	$(call unit_sim,tests/unit/ktp_dist_tb.f,ktp_dist_tb,,$(UNIT)/dist.log,$(UNIT_GATE_SOURCES))
	$(call unit_sim,tests/unit/ktp_apb_tb.f,ktp_apb_tb,,$(UNIT)/apb.log,$(UNIT_GATE_SOURCES))
	$(call unit_sim,tests/unit/ktp_bridge_tb.f,ktp_bridge_tb,,$(UNIT)/bridge.log,$(UNIT_GATE_SOURCES))
	$(call unit_sim,tests/unit/ktp_collect_tb.f,ktp_collect_tb,,$(UNIT)/collect.log,$(UNIT_GATE_SOURCES))
	$(call unit_sim,tests/unit/ktp_engine_tb.f,ktp_engine_tb,+case=tests/cases/workload +stall=3,$(UNIT)/engine_workload.log,model/ktp_fp.c)
	$(call unit_sim,tests/unit/ktp_engine_tb.f,ktp_engine_tb,+case=tests/cases/init_drop +not_yet=2,$(UNIT)/engine_init_drop.log,model/ktp_fp.c)
	$(call unit_sim,tests/unit/ktp_engine_tb.f,ktp_engine_tb,+case=tests/cases/gate_zero_class,$(UNIT)/engine_gate_zero_class.log,model/ktp_fp.c)

# APB ADDRESS MAP
# The top's own bench of every APB word address, also an extra bench of both top
# configurations.
.PHONY: bench-apb-map
bench-apb-map:
	$(call unit_sim,tests/outputs/ktp_apb_map_tb.f,ktp_apb_map_tb,,$(UNIT)/apb_map.log)

# FIRST GATED UNIT
# The collector, the first unit whose registers sit behind clock gates, in both
# simulators, synthesized alone and proved equal to its RTL.
UNIT_GATED := $(UNIT)/gated_collect
COLLECT_RTL := rtl/ktp_clock_gate.sv rtl/ktp_chan_recv.sv rtl/ktp_chan_send.sv rtl/ktp_round_robin.sv rtl/ktp_collect.sv
.PHONY: unit-gated
unit-gated:
	$(call unit_sim,tests/unit/ktp_collect_tb.f,ktp_collect_tb,,$(UNIT_GATED)/simulator.log,$(UNIT_GATE_SOURCES))
	$(call unit_verilate,tests/unit/ktp_collect_tb.f,ktp_collect_tb,$(UNIT_GATED)/verilator,$(UNIT_GATE_SOURCES))
	$(call synthesize,ktp_collect,$(COLLECT_RTL),constraints/ktp_unit.sdc,$(CELL_SLOW),$(CELL_LEF),,$(UNIT_GATED)/synth)
	grep -c sg13g2_slgcp_1 $(UNIT_GATED)/synth/ktp_collect.v
	rm -rf $(UNIT_GATED)/equivalence && mkdir -p $(UNIT_GATED)/equivalence/inputs
	$(call reference,ktp_collect,$(COLLECT_RTL),$(CELL_SLOW),,,$(UNIT_GATED)/equivalence/inputs/ref.v)
	cp $(UNIT_GATED)/synth/ktp_collect.v $(UNIT_GATED)/equivalence/inputs/netlist.v
	cp -r $(UNIT_GATED)/synth/stages $(UNIT_GATED)/equivalence/inputs/stages
	$(call equivalence_job,ktp_collect,clk,test_enable: 0,$(CELL_SLOW),600,$(UNIT_GATED)/equivalence/job.yaml)
	$(call prove,$(UNIT_GATED)/equivalence,job.yaml)
	grep -iE "equivalent|verdict" $(UNIT_GATED)/equivalence/prove.log | tail -n 2

# OUTPUT BENCH
# The runs of the top's extra sign-off bench, in the simulator at the grade's clock.
OUTPUTS := build/bench_outputs$(LEVEL_SUFFIX)
OUTPUTS_LIST := tests/outputs/ktp_top_outputs_tb.f
OUTPUTS_PERIOD = +period_ns=$(call core_period_ns,$(TOP_DESIGN))
.PHONY: bench-outputs
bench-outputs: $(TOP_DESIGN)
	$(call bench_sim,$(OUTPUTS_LIST),ktp_top_outputs_tb,+test=traffic +seed=1 $(OUTPUTS_PERIOD),$(OUTPUTS)/traffic_1.log)
	$(call bench_sim,$(OUTPUTS_LIST),ktp_top_outputs_tb,+test=traffic +seed=3 $(OUTPUTS_PERIOD),$(OUTPUTS)/traffic_3.log)
	$(call bench_sim,$(OUTPUTS_LIST),ktp_top_outputs_tb,+test=apb_reset +seed=2 $(OUTPUTS_PERIOD),$(OUTPUTS)/apb_reset_2.log)
	$(call bench_sim,$(OUTPUTS_LIST),ktp_top_outputs_tb,+test=apb_reset +seed=4 +step_ns=1.7 $(OUTPUTS_PERIOD),$(OUTPUTS)/apb_reset_4.log)

# Testbench, mutants and coverage of each level on its RTL. Each run has its own
# output folder, because a run empties the folder it writes.
# The ECO's configuration runs the patched bench on the patched RTL.
rtl-signoff: $(ECO)/design.json
	signoff run signoff/ktp_engine.toml --only lock,design,bench,mutants,coverage --out build/signoff/rtl_ktp_engine
	signoff run signoff/ktp_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/rtl_ktp_top
	signoff run signoff/ktp_top_eco.toml --only lock,design,bench,mutants,coverage --out build/signoff/rtl_ktp_top_eco

clean:
	rm -rf $(ENGINE) $(TOP) $(ECO)

# SIGN-OFF
# Both levels to GDS, the whole sign-off run of each level (the engine first,
# because the top's levels check reads it), then the project's own checks on the
# final netlists. Every step runs even after another failed.
# SIGNOFF_FLAGS=--record writes the run's figures to the runs table, and
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_STEPS := views finish-top signoff-engine signoff-top final-checks
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-engine signoff-top final-checks signoff-eco final-checks-eco rehearsal

signoff-engine: views-engine $(ENGINE_DESIGN)
	signoff run signoff/$(ENGINE_LEVEL).toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top: finish-top $(TOP_DESIGN)
	signoff run signoff/$(TOP_LEVEL).toml -j $(THREADS) $(SIGNOFF_FLAGS)

# A grade's levels are also compared pin by pin with the 115 MHz levels.
final-checks: views finish-top
	$(MAKE) --no-print-directory checks $(if $(GRADE),check-pins) XCHECK_NETLISTS="$(TOP)/final.v $(ENGINE)/final.v" \
	  HOLDAREA_STAGE=final FLOORPLAN_STAGE=final INSERTION_STAGE=final

signoff-eco: finish-eco views-engine
	signoff run signoff/$(ECO_LEVEL).toml -j $(THREADS) $(SIGNOFF_FLAGS)

# The checks of the ECO'd top write their own folder, the spare check exempts the
# spares that the ECO used, and the four-state run on RTL reads the patched copy.
# Its clock arrivals are then compared with the released top's, which final-checks
# of the same grade wrote. ECO_START_RELEASE names the release of that top in the
# comparison table.
ECO_START_RELEASE ?= 3.1
final-checks-eco: views-eco finish-eco views-engine
	$(MAKE) --no-print-directory unit-eco
	$(MAKE) --no-print-directory checks CHECK_TOP=$(ECO) CHECKS=$(ECO_CHECKS) \
	  XCHECK_NETLISTS="$(ECO)/final.v $(ENGINE)/final.v" XCHECK_RTL="$(ECO_RTL)" \
	  SPARES_USED=$(ECO)/reports/spares_used.txt \
	  HOLDAREA_STAGE=final FLOORPLAN_STAGE=final INSERTION_STAGE=final
	python3 scripts/xcheck/insertion_diff.py --start $(CHECKS)/insertion --eco $(ECO_CHECKS)/insertion \
	  --release $(ECO_START_RELEASE) --table $(ECO_CHECKS)/insertion/difference.rst

# make signoff runs the 115 MHz levels' steps and then each grade's, so that every
# level that ships is signed off; with GRADE set it runs that grade's steps alone, as
# make grade-130 does. GRADE_SIGNOFF_FLAGS are the grades' flags, so that a release
# run can record the grades' rows and compare the 115 MHz levels with theirs.
GRADE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_RUNS := $(SIGNOFF_STEPS) $(if $(GRADE),,$(foreach grade,$(GRADES),$(addsuffix @$(grade),$(SIGNOFF_STEPS))))
signoff:
	@$(call run_steps,$(SIGNOFF_RUNS),SIGNOFF_FLAGS='$(GRADE_SIGNOFF_FLAGS)')

.PHONY: $(addprefix grade-,$(GRADES))
$(addprefix grade-,$(GRADES)): grade-%:
	@$(MAKE) --no-print-directory signoff GRADE=$*

# $(call run_steps,STEPS[,GRADE VARIABLES])
# Each step runs even after another failed, so that one run shows every miss. A step
# written STEP@GRADE runs with GRADE set and the variables given.
define run_steps
passed=0; failed=0; \
	for run in $(1); do \
	  step=$${run%@*}; args=; \
	  case $$run in *@*) args="GRADE=$${run#*@} $(2)";; esac; \
	  echo "=== make $$step $$args"; \
	  if eval '$(MAKE) --no-print-directory $$step '"$$args"; then passed=$$((passed + 1)); \
	  else echo "=== make $$step $$args failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# The metal-only ECO rehearsal on the signed-off top of the grade, after make signoff.
REHEARSAL_STEPS := views-eco signoff-eco final-checks-eco
rehearsal:
	@$(call run_steps,$(REHEARSAL_STEPS))
