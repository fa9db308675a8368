# SIMULATION
# The runs and files come from design.json, so the simulator sees the same bench as sign-off.
SIM_DIR ?= build/sim
SIM_MODELS = $(sort $(wildcard tb/macros/*.sv)) tb/cells/ICGx1_ASAP7_75t_R.sv
SIM_DESIGN ?= design.json
XCHECK_BENCH ?= tb/bru_xcheck_tb.sv
SIM_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(SIM_DESIGN)'))['files']))")
SIM_BENCH = tb/bru_model_pkg.sv tb/bru_bench_pkg.sv tb/bru_tb.sv
SIM_PERIOD ?= +period_ns=0.909
SIM_FLAGS = --timescale 1ns/1ps --threads 4

.PHONY: sim xcheck

$(SIM_DIR)/bench.f: design.json $(SIM_MODELS) $(SIM_BENCH)
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $@

$(SIM_DIR)/xcheck.f: $(SIM_DESIGN) $(SIM_MODELS) $(XCHECK_BENCH)
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_MODELS) $(SIM_RTL) $(XCHECK_BENCH) > $@

# Every run of the bench, each with its own seed; a run passes when its last line is BENCH PASS.
sim: $(SIM_DIR)/bench.f
	@python3 -c "import json; [print(r) for r in json.load(open('design.json'))['bench']['plusargs']]" > $(SIM_DIR)/runs.txt
	@failed=0; number=0; \
	while read -r run; do \
	  number=$$((number + 1)); \
	  seed=$$(echo "$$run" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	  log=$(SIM_DIR)/run$$number.log; \
	  $(SIM) -f $(SIM_DIR)/bench.f --top bru_tb --seed $${seed:-1} $(SIM_FLAGS) $$run $(SIM_PERIOD) > $$log 2>&1; \
	  if [ "$$(grep '^BENCH' $$log | tail -1)" = "BENCH PASS" ]; then echo "PASS $$run"; \
	  else echo "FAIL $$run ($$log)"; failed=$$((failed + 1)); fi; \
	done < $(SIM_DIR)/runs.txt; \
	test $$failed -eq 0

# Four-state run: no handshake output, out_tlast or ring_out_valid may be unknown once the resets have acted.
xcheck: $(SIM_DIR)/xcheck.f
	@$(SIM) -f $(SIM_DIR)/xcheck.f --top bru_xcheck_tb --seed 1 $(SIM_FLAGS) +seed=1 $(SIM_PERIOD) > $(SIM_DIR)/xcheck.log 2>&1; \
	  status=$$?; grep -E '^(ERROR|BENCH)' $(SIM_DIR)/xcheck.log; \
	  test $$status -eq 0 && test "$$(grep '^BENCH' $(SIM_DIR)/xcheck.log | tail -1)" = "BENCH PASS"
