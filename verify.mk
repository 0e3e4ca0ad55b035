# Verification targets of the stpw build

# Protocol models, run outside CI
.PHONY: model bench
model:
	bash $(ROOT)/model/murphi/run.sh $(ROOT)/build/murphi

# Testbench as sign-off runs it
bench:
	$(SIGNOFF) run signoff/stpw.toml --only lock,design,bench

# Equivalence of the flow's last netlist with the RTL
include $(ROOT)/tools/equiv.mk

# One testbench run in the simulator, chosen by BENCH_ARGS
include $(ROOT)/tools/bench.mk
