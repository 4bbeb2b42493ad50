# PROJECT CHECKS
# Every target fails when one of its inputs is missing.

CHECKS := build/checks
CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_ENGINE = $(or $(ENGINE),build/ktp_engine)
CHECK_TOP = $(or $(TOP),build/ktp_top)
CHECK_THREADS = $(or $(THREADS),2)

.PHONY: checks check-xprop check-xprop-rtl check-xprop-netlist check-scan check-holdarea
.PHONY: check-floorplan-top check-insertion

checks: check-xprop check-scan check-holdarea check-floorplan-top check-insertion

# SIMULATOR
# Four states from an all-unknown start, cells and SRAM models without timing.
# The scripts add the file list after the last option, then the plusargs.
CHECK_SIMULATOR = $(or $(SIM),poppy) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
  -nospecify -DFUNCTIONAL --top xcheck_tb -f
CHECK_CELL_MODELS = $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECK_CELL_LIBERTY = $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The netlists of both levels that the gate-level runs read: the stitched ones by
# default, synthesis or routing by override.
XCHECK_RTL = $(or $(TOP_RTL),$(wildcard rtl/*.sv))
XCHECK_NETLISTS ?= $(CHECK_TOP)/place.v $(CHECK_ENGINE)/place.v

# UNKNOWN OUTPUTS AFTER RESET
check-xprop: check-xprop-rtl check-xprop-netlist

check-xprop-rtl:
	python3 scripts/xcheck/xprop.py --name rtl $(addprefix --design ,$(XCHECK_RTL)) \
	  $(addprefix --models ,$(CHECK_CELL_MODELS)) --out $(CHECKS)/xprop --simulator '$(CHECK_SIMULATOR)'

check-xprop-netlist: $(XCHECK_NETLISTS)
	python3 scripts/xcheck/xprop.py --name netlist $(addprefix --design ,$^) \
	  $(addprefix --models ,$(CHECK_CELL_MODELS)) --out $(CHECKS)/xprop --simulator '$(CHECK_SIMULATOR)'

# SCAN SHIFT
check-scan: $(XCHECK_NETLISTS)
	python3 scripts/xcheck/scan_shift.py $(addprefix --netlist ,$^) --liberty $(CHECK_CELL_LIBERTY) \
	  $(addprefix --models ,$(CHECK_CELL_MODELS)) --out $(CHECKS)/scan --simulator '$(CHECK_SIMULATOR)'

# HOLD BUFFER AREA
# Both levels after hold repair.
HOLDAREA_STAGE ?= route
CHECK_LEFS = $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(CHECK_KIT)/sg13g2_sram/lef/$(macro).lef) \
  $(CHECK_ENGINE)/views/ktp_engine.lef

check-holdarea: $(CHECK_ENGINE)/$(HOLDAREA_STAGE).def $(CHECK_TOP)/$(HOLDAREA_STAGE).def $(CHECK_ENGINE)/views/ktp_engine.lef
	python3 scripts/xcheck/hold_area.py $(CHECK_ENGINE)/$(HOLDAREA_STAGE).def $(CHECK_TOP)/$(HOLDAREA_STAGE).def \
	  $(addprefix --lef ,$(CHECK_LEFS))

# TOP OUTLINE
FLOORPLAN_STAGE ?= place

check-floorplan-top: $(CHECK_TOP)/$(FLOORPLAN_STAGE).def $(CHECK_ENGINE)/$(FLOORPLAN_STAGE).def $(CHECK_ENGINE)/views/ktp_engine.lef
	python3 scripts/xcheck/floorplan_top.py --top $(CHECK_TOP)/$(FLOORPLAN_STAGE).def \
	  --engine $(CHECK_ENGINE)/$(FLOORPLAN_STAGE).def --lef $(CHECK_ENGINE)/views/ktp_engine.lef

# INSERTION DELAY
# One timer session a corner on the routed netlists and their extracted
# parasitics, then the table of both corners.
INSERTION_STAGE ?= final
INSERTION_INPUTS = $(CHECK_TOP)/$(INSERTION_STAGE).v $(CHECK_ENGINE)/$(INSERTION_STAGE).v \
  $(foreach corner,slow fast,$(CHECK_TOP)/$(INSERTION_STAGE)_$(corner).spef $(CHECK_ENGINE)/$(INSERTION_STAGE)_$(corner).spef)
CHECK_TIMER = $(or $(PNR),laypnr) -no_splash -threads $(CHECK_THREADS) -exit

check-insertion: $(INSERTION_INPUTS) constraints/ktp_top_func.sdc
	mkdir -p $(CHECKS)/insertion
	for corner in slow fast; do \
	  rm -f $(CHECKS)/insertion/$$corner.txt; \
	  INSERTION_CORNER=$$corner INSERTION_TOP_SDC=constraints/ktp_top_func.sdc \
	  INSERTION_TOP_NETLIST=$(CHECK_TOP)/$(INSERTION_STAGE).v INSERTION_ENGINE_NETLIST=$(CHECK_ENGINE)/$(INSERTION_STAGE).v \
	  INSERTION_TOP_SPEF=$(CHECK_TOP)/$(INSERTION_STAGE)_$$corner.spef \
	  INSERTION_ENGINE_SPEF=$(CHECK_ENGINE)/$(INSERTION_STAGE)_$$corner.spef \
	  INSERTION_OUTPUT=$(CHECKS)/insertion/$$corner.txt \
	  $(CHECK_TIMER) scripts/xcheck/insertion.tcl > $(CHECKS)/insertion/$$corner.log 2>&1 \
	    || { tail -n 20 $(CHECKS)/insertion/$$corner.log; exit 1; }; \
	  tail -n 2 $(CHECKS)/insertion/$$corner.log; \
	done
	python3 scripts/xcheck/insertion_table.py $(CHECKS)/insertion/slow.txt $(CHECKS)/insertion/fast.txt \
	  --table $(CHECKS)/insertion/insertion.rst
