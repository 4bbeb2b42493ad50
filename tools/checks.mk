# PROJECT CHECKS
# Every target fails when one of its inputs is missing.

CHECKS ?= build/checks
CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_ENGINE = $(or $(ENGINE),build/ktp_engine)
CHECK_TOP = $(or $(TOP),build/ktp_top)
CHECK_THREADS = $(or $(THREADS),2)
CHECK_TOP_SDC = $(or $(TOP_SDC),constraints/ktp_top_func.sdc)
CHECK_SHIFT_SDC ?= constraints/ktp_top_shift.sdc

.PHONY: checks check-xprop check-xprop-rtl check-xprop-netlist check-scan check-holdarea
.PHONY: check-floorplan-top check-insertion check-port-view check-spares check-paths

checks: check-xprop check-scan check-holdarea check-floorplan-top check-insertion check-port-view check-spares check-paths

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
	python3 scripts/xcheck/scan_shift.py $(addprefix --netlist ,$^) --liberty $(CHECK_CELL_LIBERTY) --balance 0.05 \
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
# One timer session a corner and mode on the routed netlists and their extracted
# parasitics, then the table of both corners. Every session runs even after
# another failed, so that one run shows every miss.
INSERTION_STAGE ?= final
INSERTION_INPUTS = $(CHECK_TOP)/$(INSERTION_STAGE).v $(CHECK_ENGINE)/$(INSERTION_STAGE).v \
  $(foreach corner,slow fast,$(CHECK_TOP)/$(INSERTION_STAGE)_$(corner).spef $(CHECK_ENGINE)/$(INSERTION_STAGE)_$(corner).spef)
CHECK_TIMER = $(or $(PNR),laypnr) -no_splash -threads $(CHECK_THREADS) -exit

# $(call flat_session,CORNER,SDC,SCRIPT,LOG,ENVIRONMENT)
define flat_session
INSERTION_CORNER=$(1) INSERTION_TOP_SDC=$(2) \
	  INSERTION_OFFSET_SHARE=$(OFFSET_SHARE) INSERTION_SRAM_SHARE=$(SRAM_EARLY_SHARE) \
	  INSERTION_TOP_NETLIST=$(CHECK_TOP)/$(INSERTION_STAGE).v INSERTION_ENGINE_NETLIST=$(CHECK_ENGINE)/$(INSERTION_STAGE).v \
	  INSERTION_TOP_SPEF=$(CHECK_TOP)/$(INSERTION_STAGE)_$(1).spef \
	  INSERTION_ENGINE_SPEF=$(CHECK_ENGINE)/$(INSERTION_STAGE)_$(1).spef \
	  $(5) $(CHECK_TIMER) $(3) > $(4) 2>&1
endef

check-insertion: $(INSERTION_INPUTS) $(CHECK_TOP_SDC) constraints/ktp_top_shift.sdc
	mkdir -p $(CHECKS)/insertion
	failed=0; \
	for corner in slow fast; do \
	  rm -f $(CHECKS)/insertion/$$corner.txt $(CHECKS)/insertion/$${corner}_timing.txt $(CHECKS)/insertion/$${corner}_shift.txt $(CHECKS)/insertion/$${corner}_sinks.txt; \
	  if $(call flat_session,$$corner,$(CHECK_TOP_SDC),scripts/xcheck/insertion.tcl,$(CHECKS)/insertion/$$corner.log,\
	    INSERTION_MODE=func INSERTION_OUTPUT=$(CHECKS)/insertion/$$corner.txt); \
	  then tail -n 2 $(CHECKS)/insertion/$$corner.log; \
	  else tail -n 20 $(CHECKS)/insertion/$$corner.log; failed=$$((failed + 1)); fi; \
	  if $(call flat_session,$$corner,constraints/ktp_top_shift.sdc,scripts/xcheck/insertion.tcl,$(CHECKS)/insertion/$${corner}_shift.log,\
	    INSERTION_MODE=shift INSERTION_OUTPUT=$(CHECKS)/insertion/$${corner}_shift.txt); \
	  then tail -n 3 $(CHECKS)/insertion/$${corner}_shift.log; \
	  else tail -n 20 $(CHECKS)/insertion/$${corner}_shift.log; failed=$$((failed + 1)); fi; \
	done; \
	python3 scripts/xcheck/insertion_table.py $(CHECKS)/insertion/slow.txt $(CHECKS)/insertion/fast.txt \
	  --table $(CHECKS)/insertion/insertion.rst || failed=$$((failed + 1)); \
	test $$failed -eq 0 || { echo "FAIL: $$failed of 5 insertion steps failed"; exit 1; }

# CLOCK TERMS
# Late and middle arrivals along both branches of the top's tree in flat timing:
# taps, leaf roots, each half's flops, engine pins and each engine's flops. The
# top's wires come from the clock step's placement estimate (clock), the router's
# estimate of the routed design (route), the flow's extraction (flow) or the
# sign-off's (signoff). TERMS_BUILD may name another build folder, such as a
# release's, which is only read.
TERMS_BUILD ?= build
TERMS_SOURCES ?= clock route flow signoff
TERMS ?= $(CHECKS)/terms
TERMS_TOP = $(TERMS_BUILD)/$(notdir $(CHECK_TOP))
TERMS_ENGINE = $(TERMS_BUILD)/$(notdir $(CHECK_ENGINE))
TERMS_SIGNOFF_TOP ?= $(TERMS_BUILD)/signoff/$(notdir $(CHECK_TOP))/parasitics
TERMS_SIGNOFF_ENGINE ?= $(TERMS_BUILD)/signoff/$(notdir $(CHECK_ENGINE))/parasitics
TERMS_SIGNOFF_slow := slow_1p08V_125C
TERMS_SIGNOFF_fast := fast_1p32V_m40C
terms_top_netlist = $(if $(filter clock route,$(1)),$(TERMS)/top_$(1)_$(2).v,$(TERMS_TOP)/final.v)
terms_top_spef = $(if $(filter clock route,$(1)),$(TERMS)/top_$(1)_$(2).spef,$(if $(filter signoff,$(1)),$(TERMS_SIGNOFF_TOP)/$(TERMS_SIGNOFF_$(2)).spef,$(TERMS_TOP)/final_$(2).spef))
terms_engine_spef = $(if $(filter signoff,$(1)),$(TERMS_SIGNOFF_ENGINE)/$(TERMS_SIGNOFF_$(2)).spef,$(TERMS_ENGINE)/final_$(2).spef)
.PHONY: clock-terms

define terms_newline


endef

clock-terms:
	rm -rf $(TERMS) && mkdir -p $(TERMS)
	$(foreach corner,slow fast,$(foreach stage,$(filter clock route,$(TERMS_SOURCES)),$(call layout_estimate,\
	  scripts/xcheck/top_estimate.tcl,$(TERMS)/estimate_$(stage)_$(corner).log,ESTIMATE_BUILD=$(TERMS_TOP) \
	  ESTIMATE_STAGE=$(stage) ESTIMATE_CORNER=$(corner) ESTIMATE_OUT=$(TERMS)/top_$(stage)_$(corner).spef)$(terms_newline)))
	$(foreach corner,slow fast,$(foreach source,$(TERMS_SOURCES),$(call flat_session,$(corner),$(CHECK_TOP_SDC),\
	  scripts/xcheck/clock_terms.tcl,$(TERMS)/$(source)_$(corner).log,INSERTION_TOP_NETLIST=$(call terms_top_netlist,$(source),$(corner)) \
	  INSERTION_TOP_SPEF=$(call terms_top_spef,$(source),$(corner)) INSERTION_ENGINE_NETLIST=$(TERMS_ENGINE)/final.v \
	  INSERTION_ENGINE_SPEF=$(call terms_engine_spef,$(source),$(corner)) TERMS_OUTPUT=$(TERMS)/$(source)_$(corner).txt) \
	  || { tail -n 20 $(TERMS)/$(source)_$(corner).log; exit 1; }$(terms_newline)))
	python3 scripts/xcheck/clock_terms_table.py $(TERMS) --sources $(TERMS_SOURCES) --table $(TERMS)/terms.rst

# PATH CLASSES
# Flat setup and hold of both levels by path class, one timer session a corner and
# mode, then the table of all four. The constraints of the grade come from
# CHECK_TOP_SDC, and scan shift has its own classes.
check-paths: $(INSERTION_INPUTS) $(CHECK_TOP_SDC) $(CHECK_SHIFT_SDC)
	mkdir -p $(CHECKS)/paths
	failed=0; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    session=$(CHECKS)/paths/$${corner}_$$mode; \
	    constraints=$(CHECK_TOP_SDC); \
	    test $$mode = func || constraints=$(CHECK_SHIFT_SDC); \
	    rm -rf $$session.txt $$session; \
	    if $(call flat_session,$$corner,$$constraints,scripts/xcheck/path_classes.tcl,$$session.log,\
	      PATHS_MODE=$$mode PATHS_OUTPUT=$$session.txt); \
	    then grep -E "timed endpoints" $$session.log; \
	    else grep -vE "^(read|wrote) " $$session.log | tail -n 20; failed=$$((failed + 1)); fi; \
	  done; \
	done; \
	python3 scripts/xcheck/path_table.py $(foreach corner,slow fast,$(foreach mode,func shift,$(CHECKS)/paths/$(corner)_$(mode).txt)) \
	  --table $(CHECKS)/paths/paths.rst || failed=$$((failed + 1)); \
	test $$failed -eq 0 || { echo "FAIL: $$failed of 5 path class steps failed"; exit 1; }

# PORT TIMING AGAINST THE TOP'S VIEW
# The same port figures from the routed design and from the top's Liberty view of
# each corner, and the table of their differences.
TOP_VIEWS ?= $(CHECK_TOP)/views
PORT_VIEWS = $(TOP_VIEWS)/ktp_top.lef $(foreach corner,slow fast,$(TOP_VIEWS)/ktp_top_$(corner).lib)

check-port-view: $(INSERTION_INPUTS) $(PORT_VIEWS) $(CHECK_TOP_SDC)
	mkdir -p $(CHECKS)/ports
	failed=0; \
	for corner in slow fast; do \
	  rm -f $(CHECKS)/ports/routed_$$corner.txt $(CHECKS)/ports/view_$$corner.txt; \
	  for source in routed view; do \
	    if $(call flat_session,$$corner,$(CHECK_TOP_SDC),scripts/xcheck/port_timing.tcl,$(CHECKS)/ports/$${source}_$$corner.log,\
	      PORT_SOURCE=$$source PORT_VIEW=$(TOP_VIEWS)/ktp_top_$$corner.lib PORT_VIEW_LEF=$(TOP_VIEWS)/ktp_top.lef PORT_OUTPUT=$(CHECKS)/ports/$${source}_$$corner.txt); \
	    then tail -n 1 $(CHECKS)/ports/$${source}_$$corner.log; \
	    else tail -n 20 $(CHECKS)/ports/$${source}_$$corner.log; failed=$$((failed + 1)); fi; \
	  done; \
	done; \
	python3 scripts/xcheck/port_table.py --routed $(CHECKS)/ports/routed_slow.txt $(CHECKS)/ports/routed_fast.txt \
	  --view $(CHECKS)/ports/view_slow.txt $(CHECKS)/ports/view_fast.txt --table $(CHECKS)/ports/ports.rst \
	  || failed=$$((failed + 1)); \
	test $$failed -eq 0 || { echo "FAIL: $$failed of 5 port timing steps failed"; exit 1; }

# SPARE CELLS
# Each level's spares in its final layout and netlist against the specification,
# and against the placed DEF, where the flow created them. The ECO'd top has no
# placement of its own, so the top's is read from the released top. SPARES_USED
# names the list of spares that an ECO of the top used, which are exempt from the
# tie and open-output rules.
SPARES_STAGE ?= final
SPARES_USED ?=
SPARES_PLACED_TOP ?= $(or $(TOP),build/ktp_top)/place.def
CHECK_CELL_LEF = $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# $(call spare_check,FINAL PREFIX,PLACED DEF,REPORT,OPTIONS)
define spare_check
python3 scripts/xcheck/spares.py --def $(1).def --netlist $(1).v --placed $(2) --spec doc/spec.rst \
	    --liberty $(CHECK_CELL_LIBERTY) --lef $(CHECK_CELL_LEF) $(4) > $(3) 2>&1
endef

check-spares: $(CHECK_ENGINE)/$(SPARES_STAGE).def $(CHECK_ENGINE)/$(SPARES_STAGE).v $(CHECK_ENGINE)/place.def \
  $(CHECK_TOP)/$(SPARES_STAGE).def $(CHECK_TOP)/$(SPARES_STAGE).v $(SPARES_PLACED_TOP) doc/spec.rst $(SPARES_USED)
	mkdir -p $(CHECKS)/spares
	failed=0; \
	if $(call spare_check,$(CHECK_ENGINE)/$(SPARES_STAGE),$(CHECK_ENGINE)/place.def,$(CHECKS)/spares/ktp_engine.txt); \
	then tail -n 1 $(CHECKS)/spares/ktp_engine.txt; else grep -E "^FAIL" $(CHECKS)/spares/ktp_engine.txt || tail -n 20 $(CHECKS)/spares/ktp_engine.txt; failed=$$((failed + 1)); fi; \
	if $(call spare_check,$(CHECK_TOP)/$(SPARES_STAGE),$(SPARES_PLACED_TOP),$(CHECKS)/spares/ktp_top.txt,$(if $(SPARES_USED),--used $(SPARES_USED))); \
	then tail -n 1 $(CHECKS)/spares/ktp_top.txt; else grep -E "^FAIL" $(CHECKS)/spares/ktp_top.txt || tail -n 20 $(CHECKS)/spares/ktp_top.txt; failed=$$((failed + 1)); fi; \
	test $$failed -eq 0 || { echo "FAIL: spares of $$failed of 2 levels off the specification"; exit 1; }
