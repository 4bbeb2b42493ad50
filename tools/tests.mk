# Simulator of the unit benches. The Makefile calls only the macro below.

UNIT_SIM := poppy

# $(call unit_sim,FILE_LIST,TOP,PLUSARGS,LOG[,EXTRA_SOURCES])
define unit_sim
	mkdir -p $(dir $(4))
	$(UNIT_SIM) sim -f $(1) $(5) --top $(2) --seed 1 $(3) > $(4) 2>&1 || { tail -n 20 $(4); exit 1; }
	! grep -q 'FAIL' $(4)
	grep -E 'PASS|passed' $(4) | tail -n 1
endef
