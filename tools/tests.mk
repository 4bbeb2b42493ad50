# Simulator of the unit benches. The Makefile calls only the macro below.

UNIT_SIM := poppy

# $(call unit_sim,FILE_LIST,TOP,PLUSARGS,LOG[,EXTRA_SOURCES])
define unit_sim
	mkdir -p $(dir $(4))
	$(UNIT_SIM) sim -f $(1) $(5) --top $(2) --seed 1 $(3) > $(4) 2>&1 || { tail -n 20 $(4); exit 1; }
	! grep -q 'FAIL' $(4)
	grep -E 'PASS|passed' $(4) | tail -n 1
endef

# $(call unit_verilate,FILE_LIST,TOP,FOLDER[,EXTRA_SOURCES])
# The second simulator builds the same bench with the kit's cell models.
UNIT_VERILATOR := verilator
define unit_verilate
	rm -rf $(3) && mkdir -p $(3)
	$(UNIT_VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --Mdir $(3) \
	  -f $(1) $(4) --top-module $(2) -o bench > $(3)/build.log 2>&1 || { tail -n 20 $(3)/build.log; exit 1; }
	$(3)/bench > $(3)/run.log 2>&1 || { tail -n 20 $(3)/run.log; exit 1; }
	! grep -q 'FAIL' $(3)/run.log
	grep -E 'PASS|passed' $(3)/run.log | tail -n 1
endef

# $(call load_sim,FILE_LIST,TOP,PLUSARGS,LOG)
# The top-level bench with the load monitor bound in; the log keeps its LOAD lines.
define load_sim
	mkdir -p $(dir $(4))
	$(UNIT_SIM) sim -f $(1) --top $(2) --seed 1 $(3) > $(4) 2>&1 || { tail -n 20 $(4); exit 1; }
	grep -q '^BENCH PASS' $(4)
	grep -c '^LOAD ' $(4)
endef

# $(call bench_sim,FILE_LIST,TOP,PLUSARGS,LOG)
# A top-level bench run passes only when its last line is BENCH PASS.
define bench_sim
	mkdir -p $(dir $(4))
	$(UNIT_SIM) sim -f $(1) --top $(2) --seed 1 $(3) > $(4) 2>&1 || { tail -n 20 $(4); exit 1; }
	! grep -m 5 -E 'ERROR|BENCH FAIL' $(4)
	test "$$(grep -v '^ *$$' $(4) | tail -n 1)" = "BENCH PASS" || { tail -n 5 $(4); exit 1; }
	tail -n 6 $(4)
endef
