# Tools of the flow. The Makefile calls only the variables and macros defined here.

THREADS ?= 4

# SYNTHESIS
# $(call synthesize,TOP,RTL,SDC,LIBERTY,LEF,BLACKBOX,OUT[,CELLS])
SYNTH := gatesyn
define synthesize
	mkdir -p $(7)
	SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_LIBS='$(4)' \
	SYNTH_TECH_LEF='$(TECH_LEF)' SYNTH_LEFS='$(5)' SYNTH_BLACKBOX='$(6)' \
	SYNTH_OUT='$(7)' SYNTH_THREADS=$(THREADS) SYNTH_CELLS='$(8)' \
	$(SYNTH) --run-record $(7)/record.json tools/synth.tcl > $(7)/synth.log 2>&1 \
	  || { tail -n 30 $(7)/synth.log; exit 1; }
endef

# LAYOUT
# $(call layout,SCRIPT,LOG[,ENVIRONMENT])
# --no-guess stops a run at a constraint that matches nothing, and the hooks name
# the checks that end each step. Scene warnings are allowed because every report
# names its corner.
PNR := laypnr
define layout
	mkdir -p $(dir $(2))
	$(3) FLOW_HOOKS=tools/hooks $(PNR) --no-guess --allow STA-1556 -threads $(THREADS) -no_splash \
	  -exit $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }
endef

# $(call layout_estimate,SCRIPT,LOG[,ENVIRONMENT])
# For a script that only times a routed design on the router's estimates, to set
# them against an extraction. It builds nothing, so it runs without --no-guess and
# the checks that end a step, which refuse estimates on routed wires.
define layout_estimate
	mkdir -p $(dir $(2))
	$(3) $(PNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }
endef

# EQUIVALENCE
# $(call reference,TOP,RTL,LIBERTY,BLACKBOX,REMOVED_PORTS,OUT)
define reference
	mkdir -p $(dir $(6))
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(3)) $(addprefix --blackbox ,$(4)) \
	  $(addprefix --remove-port ,$(5)) --threads $(THREADS) \
	  --findings $(6).findings -o $(6) $(2) > $(6).log 2>&1 \
	  || { tail -n 30 $(6).log; exit 1; }
endef

# $(call equivalence_job,TOP,CLOCKS,CONSTANTS,LIBERTY,WALL_SECONDS,FILE)
# Paths in the job count from the job's folder. The scan outputs are off both
# designs, and the scan enable is held low, so the comparison is the functional one.
# Reads past the end of a thread array are x in the RTL, so an x may take any value.
define equivalence_job
	{ echo "input_paths:"; \
	  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(4)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $(2)))]"; \
	  echo "constants: {$(3)}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(5)"; \
	  echo "report_json: report.json"; } > $(6)
endef
comma := ,
empty :=
space := $(empty) $(empty)

# $(call prove,FOLDER,JOB)
# The checker refuses inputs reached through a symbolic link, so it runs in the
# real folder with the job's inputs one level below.
EQUIV := eqcheck
define prove
	cd $$(realpath $(1)) && $(EQUIV) --config $(2) > prove.log 2>&1 \
	  || { tail -n 30 prove.log; exit 1; }
endef

# SIMULATION
SIM := poppy

# ECO POINTS
# $(call eco_points,PATCHED,ROUTED,LIBERTY,CONSTANTS,IGNORED,FOLDER[,TOP[,CLOCKS[,OPTIONS]]])
# The equivalence checker compares the routed netlist with the patched one,
# register by register in functional mode, and every point that differs is written
# to FOLDER/changed.txt. A verdict other than equal or not equal stops the step.
# TOP defaults to ktp_top and CLOCKS to clk and pclk. OPTIONS go to eco_points.py,
# where --paired fails on any unpaired register and on any point that differs.
define eco_points
	rm -rf $(6) && mkdir -p $(6)/inputs
	cp $(1) $(6)/inputs/patched.v && cp $(2) $(6)/inputs/routed.v && cp $(3) $(6)/inputs/
	{ echo "input_paths: ['inputs/patched.v', 'inputs/routed.v']"; \
	  echo "verilog_design1_top: '$(or $(7),ktp_top)'"; \
	  echo "verilog_design2_top: '$(or $(7),ktp_top)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(addprefix inputs/,$(notdir $(3))))]"; \
	  echo "registers: paired"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $(or $(8),clk pclk)))]"; \
	  echo "constants: {$(4)}"; \
	  echo "control_rule: off"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "max_reported_differences: 100000"; \
	  echo "report_json: report.json"; } > $(6)/job.yaml
	cd $$(realpath $(6)) && { $(EQUIV) --config job.yaml > prove.log 2>&1; status=$$?; \
	  test $$status -le 1 || { tail -n 30 prove.log; \
	  echo "FAIL: the checker found the netlists neither equal nor unequal (exit $$status, $(6)/prove.log)"; exit 1; }; }
	python3 tools/eco_points.py $(6)/report.json $(addprefix --ignore ,$(5)) $(9) --out $(6)/changed.txt
endef
