# MACRO AND REGISTER LOAD DUTIES
# The workload run in the simulator with the duty monitor bound into the RTL of a design description. It fails
# unless the bench passes and every item of the monitor prints its line, and then writes the table.
DUTY_DESIGN ?= build/eco1/design.json
DUTY_DIR ?= build/lp/duty
DUTY_MONITOR = lp/duty_monitor.sv
DUTY_SEED = 1
DUTY_RUN = +test=workload +seed=$(DUTY_SEED) +period_ns=0.909
DUTY_LOG = $(DUTY_DIR)/workload.log
# The bench's top, its timescale, or the files of RTL and bench, from the design description.
DUTY_BENCH = python3 -c "import json, sys; design = json.load(open('$(DUTY_DESIGN)')); \
  files = design['files'] + design['bench']['files']; \
  print('\n'.join(files) if sys.argv[1] == 'files' else design['bench'][sys.argv[1]])"

.PHONY: lp-duty
lp-duty: $(DUTY_DESIGN) $(DUTY_MONITOR) lp/duty_table.py
	@mkdir -p $(DUTY_DIR)
	@{ printf '%s\n' $(SIM_MODELS); $(DUTY_BENCH) files; echo $(DUTY_MONITOR); } > $(DUTY_DIR)/duty.f
	@$(SIM) -f $(DUTY_DIR)/duty.f --top $$($(DUTY_BENCH) top) --seed $(DUTY_SEED) \
	  --timescale $$($(DUTY_BENCH) timescale) --threads 4 $(DUTY_RUN) > $(DUTY_LOG) 2>&1; status=$$?; \
	  grep -E '^(ERROR|FIGURE|BENCH)' $(DUTY_LOG); \
	  if [ $$status -ne 0 ] || [ "$$(grep '^BENCH' $(DUTY_LOG) | tail -1)" != "BENCH PASS" ]; then \
	    echo "FAIL lp-duty: the bench did not pass, see $(DUTY_LOG)"; exit 1; fi
	@tr '\n' ' ' < $(DUTY_MONITOR) | grep -o 'item([A-Z]*, *"[a-z]*", *"[^"]*"' \
	  | sed 's/item([A-Z]*, *"\([a-z]*\)", *"\([^"]*\)"/\1 \2/' | sort > $(DUTY_DIR)/items.txt
	@awk -F'\t' '$$1 == "DUTY" {print $$3 " " $$4}' $(DUTY_LOG) | sort > $(DUTY_DIR)/printed.txt
	@missing=$$(comm -23 $(DUTY_DIR)/items.txt $(DUTY_DIR)/printed.txt); \
	  if [ ! -s $(DUTY_DIR)/items.txt ] || [ -n "$$missing" ]; then \
	    echo "FAIL lp-duty: items without a line:"; echo "$$missing"; exit 1; fi
	@python3 lp/duty_table.py $(DUTY_LOG) $(DUTY_DIR)/duty.rst
	@echo "lp-duty: $$(wc -l < $(DUTY_DIR)/printed.txt) items, table in $(DUTY_DIR)/duty.rst"
