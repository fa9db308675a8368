# SIDE-BY-SIDE SIMULATION OF RELEASE 1.1 AND THE LOW-POWER BUILD
# Release 1.1's RTL (ECO 1's copy) and the build's RTL run in one simulation of the build's bench, unchanged, from the
# same reset and stimulus. lp/rename_modules.py writes a copy of each with its modules and package renamed (rel11_,
# lp_), and lp/compare_top.sv takes the place of hayward_bru: it drives both, gives the build's outputs to the bench
# and compares every output with !== just before each edge of its clock. A run passes when the simulator exits 0, no
# port differed, the bench's last BENCH line is BENCH PASS and the counts of compared clk and ring_clk cycles are
# above zero. The runs are the bench's runs from the build's design description and LP_COMPARE_MORE, with new seeds,
# LP_COMPARE_JOBS at a time, each with LP_COMPARE_THREADS threads.
LP_COMPARE_DIR ?= $(LP_DIR)/compare
LP_COMPARE_BAD_DIR ?= $(LP_DIR)/compare_bad
LP_COMPARE_TOP = lp/compare_top.sv
LP_COMPARE_RENAME = lp/rename_modules.py
LP_COMPARE_MORE ?= '+test=workload +seed=101' '+test=stalls +seed=102' '+test=resets +seed=103' \
  '+test=ring +seed=104' '+test=lockstep +seed=105' '+test=tile_start +seed=106'
LP_COMPARE_JOBS ?= 4
LP_COMPARE_THREADS ?= 2
LP_COMPARE_PERIOD = +period_ns=0.909
LP_COMPARE_FLAGS = --timescale 1ns/1ps --threads $(LP_COMPARE_THREADS) --build-threads $(LP_COMPARE_THREADS)
# The RTL files, the bench's files or its top from a design description: $(LP_COMPARE_READ) DESIGN KEY.
LP_COMPARE_READ = python3 -c "import json, sys; design = json.load(open(sys.argv[1])); \
  value = {'files': design['files'], 'bench': design['bench']['files'], 'top': design['bench']['top']}[sys.argv[2]]; \
  print(value if isinstance(value, str) else ' '.join(value))"

# $(call lp_compare_prepare,DIR,BUILD_RTL): the renamed copies of release 1.1's RTL and of BUILD_RTL under DIR, and
# the simulator's file list DIR/sim.f with the models, both copies, the wrapper and the build's bench.
define lp_compare_prepare
rm -rf $(1)/rel11 $(1)/lp $(1)/run*.log $(1)/run*.rc && \
python3 $(LP_COMPARE_RENAME) rel11_ $(1)/rel11 $$($(LP_COMPARE_READ) $(ECO1_DESIGN) files) > $(1)/rename.log && \
python3 $(LP_COMPARE_RENAME) lp_ $(1)/lp $(2) >> $(1)/rename.log && \
printf '%s\n' $(SIM_MODELS) > $(1)/sim.f && \
cat $(1)/rel11/files.f $(1)/lp/files.f >> $(1)/sim.f && \
printf '%s\n' $(LP_COMPARE_TOP) $$($(LP_COMPARE_READ) $(LP_DESIGN) bench) >> $(1)/sim.f
endef

# $(call lp_compare_run,DIR): every line of DIR/runs.txt on DIR/sim.f, LP_COMPARE_JOBS at a time, each run's log in
# DIR/runN.log and its exit status in DIR/runN.rc.
define lp_compare_run
top=$$($(LP_COMPARE_READ) $(LP_DESIGN) top); \
seq 1 $$(wc -l < $(1)/runs.txt) | xargs -P $(LP_COMPARE_JOBS) -I@ sh -c \
  'run=$$(sed -n @p $(1)/runs.txt); seed=$$(echo "$$run" | sed -n "s/.*+seed=\([0-9]*\).*/\1/p"); \
   $(SIM) -f $(1)/sim.f --top '"$$top"' --seed $${seed:-1} $(LP_COMPARE_FLAGS) $$run $(LP_COMPARE_PERIOD) \
     > $(1)/run@.log 2>&1; echo $$? > $(1)/run@.rc'
endef

.PHONY: lp-compare lp-compare-fails

lp-compare: $(LP_DESIGN) $(ECO1_DESIGN) $(LP_COMPARE_TOP) $(LP_COMPARE_RENAME)
	@mkdir -p $(LP_COMPARE_DIR)
	@$(call lp_compare_prepare,$(LP_COMPARE_DIR),$$($(LP_COMPARE_READ) $(LP_DESIGN) files))
	@{ python3 -c "import json; [print(r) for r in json.load(open('$(LP_DESIGN)'))['bench']['plusargs']]"; \
	  printf '%s\n' $(LP_COMPARE_MORE); } | sed '/^ *$$/d' > $(LP_COMPARE_DIR)/runs.txt
	@start=$$(date +%s); $(call lp_compare_run,$(LP_COMPARE_DIR)); \
	  failed=0; number=0; clk_total=0; ring_total=0; \
	  while read -r run; do \
	    number=$$((number + 1)); log=$(LP_COMPARE_DIR)/run$$number.log; \
	    difference=$$(grep -m1 '^COMPARE DIFFERENCE' $$log); \
	    counts=$$(sed -n 's/^COMPARE PASS \([0-9]*\) clk cycles and \([0-9]*\) ring_clk cycles compared.*/\1 \2/p' $$log); \
	    clk=$${counts% *}; ring=$${counts#* }; \
	    if [ -n "$$difference" ]; then echo "FAIL $$run: $$difference ($$log)"; failed=$$((failed + 1)); \
	    elif [ "$$(cat $(LP_COMPARE_DIR)/run$$number.rc)" != 0 ] \
	      || [ "$$(grep '^BENCH' $$log | tail -1)" != "BENCH PASS" ]; then \
	      echo "FAIL $$run: the bench did not pass ($$log)"; failed=$$((failed + 1)); \
	    elif [ -z "$$counts" ] || [ "$$clk" -eq 0 ] || [ "$$ring" -eq 0 ]; then \
	      echo "FAIL $$run: no cycle compared ($$log)"; failed=$$((failed + 1)); \
	    else echo "PASS $$run: $$clk clk and $$ring ring_clk cycles compared"; \
	      clk_total=$$((clk_total + clk)); ring_total=$$((ring_total + ring)); fi; \
	  done < $(LP_COMPARE_DIR)/runs.txt; \
	  echo "lp-compare: $$number runs, $$((number - failed)) the same, $$clk_total clk and $$ring_total ring_clk" \
	    "cycles compared in $$(( $$(date +%s) - start )) s"; \
	  test $$number -gt 0 && test $$failed -eq 0

# A DIFFERENCE MUST SHOW
# A scratch copy of the build's RTL with one line of the requantizer's stage gating changed by the patch in
# tests/cases/requant_gate_difference/ goes through the same comparison on short runs, each of which must end on a
# port difference. A patch that does not apply, a copy that does not build or a run that ends otherwise fails.
LP_COMPARE_BAD_PATCH = tests/cases/requant_gate_difference/requant_gate_difference.patch
LP_COMPARE_BAD_RUNS ?= '+test=weights +seed=8' '+test=extremes +seed=9'

lp-compare-fails: $(LP_DESIGN) $(ECO1_DESIGN) $(LP_COMPARE_TOP) $(LP_COMPARE_RENAME) $(LP_COMPARE_BAD_PATCH)
	@rm -rf $(LP_COMPARE_BAD_DIR)/src && mkdir -p $(LP_COMPARE_BAD_DIR)/src
	@cp -r $(LP_SRC)/rtl $(LP_COMPARE_BAD_DIR)/src/
	@patch -s -p1 -d $(LP_COMPARE_BAD_DIR)/src < $(LP_COMPARE_BAD_PATCH) \
	  || { echo "FAIL lp-compare-fails: $(LP_COMPARE_BAD_PATCH) does not apply"; exit 1; }
	@$(call lp_compare_prepare,$(LP_COMPARE_BAD_DIR),$$($(LP_COMPARE_READ) $(LP_DESIGN) files \
	  | sed 's|$(LP_SRC)/|$(LP_COMPARE_BAD_DIR)/src/|g'))
	@printf '%s\n' $(LP_COMPARE_BAD_RUNS) | sed '/^ *$$/d' > $(LP_COMPARE_BAD_DIR)/runs.txt
	@start=$$(date +%s); $(call lp_compare_run,$(LP_COMPARE_BAD_DIR)); \
	  missed=0; number=0; \
	  while read -r run; do \
	    number=$$((number + 1)); log=$(LP_COMPARE_BAD_DIR)/run$$number.log; \
	    difference=$$(grep -m1 '^COMPARE DIFFERENCE port [a-z_]*,' $$log); \
	    if [ -n "$$difference" ]; then echo "$$run: $$difference"; \
	    else echo "FAIL lp-compare-fails: $$run ended without a port difference ($$log: $$(tail -1 $$log))"; \
	      missed=$$((missed + 1)); fi; \
	  done < $(LP_COMPARE_BAD_DIR)/runs.txt; \
	  echo "lp-compare-fails: $$((number - missed)) of $$number runs found the difference in" \
	    "$$(( $$(date +%s) - start )) s"; \
	  test $$number -gt 0 && test $$missed -eq 0

# SIDE-BY-SIDE SIMULATION OF THE COMPACT DERIVATIVE AND ECO 2
# The derivative's RTL (the build's copy, as the derivative's design description lists it) and ECO 2's patched copy
# run in one simulation of ECO 2's bench, from the same reset and stimulus. eco/compare_top_eco2.sv takes the place of
# hayward_bru with both renamed copies (compact_, eco2_), gives ECO 2's outputs to the bench and compares every other
# output, and out_tdata but for bit 31, which ECO 2 defines and the derivative drives low. The runs are the bench's
# runs from ECO 2's design description and ECO2_COMPARE_MORE, judged as in lp-compare.
ECO2_COMPARE_DIR ?= $(ECO2_DIR)/compare
ECO2_COMPARE_BAD_DIR ?= $(ECO2_DIR)/compare_bad
ECO2_COMPARE_TOP = eco/compare_top_eco2.sv
ECO2_COMPARE_MORE ?= '+test=tile_parity +seed=201' '+test=tile_start +seed=202' '+test=stalls +seed=203' \
  '+test=resets +seed=204' '+test=framing +seed=205' '+test=lead +seed=206'

# $(call eco2_compare_prepare,DIR,ECO2_RTL): the renamed copies of the derivative's RTL and of ECO2_RTL under DIR, and
# the simulator's file list DIR/sim.f with the models, both copies, the wrapper and ECO 2's bench.
define eco2_compare_prepare
rm -rf $(1)/compact $(1)/eco2 $(1)/run*.log $(1)/run*.rc && \
python3 $(LP_COMPARE_RENAME) compact_ $(1)/compact $$($(LP_COMPARE_READ) $(COMPACT_DESIGN) files) > $(1)/rename.log && \
python3 $(LP_COMPARE_RENAME) eco2_ $(1)/eco2 $(2) >> $(1)/rename.log && \
printf '%s\n' $(SIM_MODELS) > $(1)/sim.f && \
cat $(1)/compact/files.f $(1)/eco2/files.f >> $(1)/sim.f && \
printf '%s\n' $(ECO2_COMPARE_TOP) $$($(LP_COMPARE_READ) $(ECO2_DESIGN) bench) >> $(1)/sim.f
endef

# $(call eco2_compare_run,DIR): every line of DIR/runs.txt on DIR/sim.f, LP_COMPARE_JOBS at a time with
# LP_COMPARE_THREADS threads each, each run's log in DIR/runN.log and its exit status in DIR/runN.rc.
define eco2_compare_run
top=$$($(LP_COMPARE_READ) $(ECO2_DESIGN) top); \
seq 1 $$(wc -l < $(1)/runs.txt) | xargs -P $(LP_COMPARE_JOBS) -I@ sh -c \
  'run=$$(sed -n @p $(1)/runs.txt); seed=$$(echo "$$run" | sed -n "s/.*+seed=\([0-9]*\).*/\1/p"); \
   $(SIM) -f $(1)/sim.f --top '"$$top"' --seed $${seed:-1} $(LP_COMPARE_FLAGS) $$run $(LP_COMPARE_PERIOD) \
     > $(1)/run@.log 2>&1; echo $$? > $(1)/run@.rc'
endef

.PHONY: eco2-compare eco2-compare-fails

eco2-compare: $(COMPACT_DESIGN) $(ECO2_DESIGN) $(ECO2_COMPARE_TOP) $(LP_COMPARE_RENAME)
	@mkdir -p $(ECO2_COMPARE_DIR)
	@$(call eco2_compare_prepare,$(ECO2_COMPARE_DIR),$$($(LP_COMPARE_READ) $(ECO2_DESIGN) files))
	@{ python3 -c "import json; [print(r) for r in json.load(open('$(ECO2_DESIGN)'))['bench']['plusargs']]"; \
	  printf '%s\n' $(ECO2_COMPARE_MORE); } | sed '/^ *$$/d' > $(ECO2_COMPARE_DIR)/runs.txt
	@start=$$(date +%s); $(call eco2_compare_run,$(ECO2_COMPARE_DIR)); \
	  failed=0; number=0; clk_total=0; ring_total=0; \
	  while read -r run; do \
	    number=$$((number + 1)); log=$(ECO2_COMPARE_DIR)/run$$number.log; \
	    difference=$$(grep -m1 '^COMPARE DIFFERENCE' $$log); \
	    counts=$$(sed -n 's/^COMPARE PASS \([0-9]*\) clk cycles and \([0-9]*\) ring_clk cycles compared.*/\1 \2/p' $$log); \
	    clk=$${counts% *}; ring=$${counts#* }; \
	    if [ -n "$$difference" ]; then echo "FAIL $$run: $$difference ($$log)"; failed=$$((failed + 1)); \
	    elif [ "$$(cat $(ECO2_COMPARE_DIR)/run$$number.rc)" != 0 ] \
	      || [ "$$(grep '^BENCH' $$log | tail -1)" != "BENCH PASS" ]; then \
	      echo "FAIL $$run: the bench did not pass ($$log)"; failed=$$((failed + 1)); \
	    elif [ -z "$$counts" ] || [ "$$clk" -eq 0 ] || [ "$$ring" -eq 0 ]; then \
	      echo "FAIL $$run: no cycle compared ($$log)"; failed=$$((failed + 1)); \
	    else echo "PASS $$run: $$clk clk and $$ring ring_clk cycles compared"; \
	      clk_total=$$((clk_total + clk)); ring_total=$$((ring_total + ring)); fi; \
	  done < $(ECO2_COMPARE_DIR)/runs.txt; \
	  echo "eco2-compare: $$number runs, $$((number - failed)) the same, $$clk_total clk and $$ring_total ring_clk" \
	    "cycles compared in $$(( $$(date +%s) - start )) s"; \
	  test $$number -gt 0 && test $$failed -eq 0

# A DIFFERENCE NEXT TO THE PARITY MUST SHOW
# A scratch copy of ECO 2's RTL in which out_tdata[30] carries the parity's term in place of the start-of-tile flag
# goes through the same comparison on short runs, each of which must end on a port difference, so the comparison is
# seen to leave out no more than bit 31. A copy in which the line is not found, or a run that ends otherwise, fails.
ECO2_COMPARE_BAD_LINE = s/start_q & out_tvalid, out_data_q}/tile_parity_q \& out_tvalid, out_data_q}/
ECO2_COMPARE_BAD_RUNS ?= '+test=weights +seed=8' '+test=tile_parity +seed=13'

eco2-compare-fails: $(COMPACT_DESIGN) $(ECO2_DESIGN) $(ECO2_COMPARE_TOP) $(LP_COMPARE_RENAME)
	@rm -rf $(ECO2_COMPARE_BAD_DIR)/src && mkdir -p $(ECO2_COMPARE_BAD_DIR)/src
	@cp -r $(ECO2_SRC)/rtl $(ECO2_COMPARE_BAD_DIR)/src/
	@sed -i '$(ECO2_COMPARE_BAD_LINE)' $(ECO2_COMPARE_BAD_DIR)/src/rtl/bru_out_fifo.sv
	@changed=$$(diff $(ECO2_SRC)/rtl/bru_out_fifo.sv $(ECO2_COMPARE_BAD_DIR)/src/rtl/bru_out_fifo.sv | grep -c '^>'); \
	  test "$$changed" -eq 1 || { echo "FAIL eco2-compare-fails: $$changed lines of bru_out_fifo.sv changed, not one"; \
	  exit 1; }
	@$(call eco2_compare_prepare,$(ECO2_COMPARE_BAD_DIR),$$($(LP_COMPARE_READ) $(ECO2_DESIGN) files \
	  | sed 's|$(ECO2_SRC)/|$(ECO2_COMPARE_BAD_DIR)/src/|g'))
	@printf '%s\n' $(ECO2_COMPARE_BAD_RUNS) | sed '/^ *$$/d' > $(ECO2_COMPARE_BAD_DIR)/runs.txt
	@start=$$(date +%s); $(call eco2_compare_run,$(ECO2_COMPARE_BAD_DIR)); \
	  missed=0; number=0; \
	  while read -r run; do \
	    number=$$((number + 1)); log=$(ECO2_COMPARE_BAD_DIR)/run$$number.log; \
	    difference=$$(grep -m1 '^COMPARE DIFFERENCE port [a-z_]*[][0-9:]*,' $$log); \
	    if [ -n "$$difference" ]; then echo "$$run: $$difference"; \
	    else echo "FAIL eco2-compare-fails: $$run ended without a port difference ($$log: $$(tail -1 $$log))"; \
	      missed=$$((missed + 1)); fi; \
	  done < $(ECO2_COMPARE_BAD_DIR)/runs.txt; \
	  echo "eco2-compare-fails: $$((number - missed)) of $$number runs found the difference in" \
	    "$$(( $$(date +%s) - start )) s"; \
	  test $$number -gt 0 && test $$missed -eq 0

# SIDE-BY-SIDE SIMULATION OF RELEASE 2.3 AND THE TWO-BANK DERIVATIVE
# Release 2.3's RTL (ECO 2's patched copy) and the derivative's RTL run in one simulation of the derivative's bench,
# from the same reset and stimulus. The weight memories differ in shape, so each copy is renamed (rel23_, wbank_)
# together with the macro and clock gate models of its own tb/. wbank/compare_top_wbank.sv takes the place of
# hayward_bru, gives the derivative's outputs to the bench and compares every output, out_tdata with bit 31, at every
# edge of its clock. It also ends a run with COMPARE EXCLUDED at the first ring word that sets address bit 7 of a
# weight or parameter write, sets CTRL.WBANK or opens a status read with N of 2 or more, because the two designs may
# differ by specification from there on. Runs are judged as in eco2-compare, and an excluded run fails.
WBANK_COMPARE_DIR ?= $(WBANK_DIR)/compare
WBANK_COMPARE_BAD_DIR ?= $(WBANK_DIR)/compare_bad
WBANK_COMPARE_TOP = wbank/compare_top_wbank.sv
WBANK_COMPARE_JOBS ?= 2
WBANK_COMPARE_THREADS ?= 2
WBANK_COMPARE_FLAGS = --timescale 1ns/1ps --threads $(WBANK_COMPARE_THREADS) --build-threads $(WBANK_COMPARE_THREADS)

# Runs of the derivative's bench that use no bank. Every weight and parameter packet of the bench addresses word 0
# to 127 or entry 0 to 36, control words are 0 to 3, status reads have N of 1, and packets for other blocks or
# commands that the block ignores never carry block 0xB with command 1 to 4. The wrapper checks this on every run.
WBANK_COMPARE_RUNS = '+test=workload +seed=1' '+test=stalls +seed=2' '+test=ring +seed=3' '+test=resets +seed=4' \
  '+test=framing +seed=5' '+test=lead +seed=6' '+test=lockstep +seed=7' '+test=weights +seed=8' \
  '+test=extremes +seed=9' '+test=tile_start +seed=12' '+test=tile_parity +seed=13'

# New seeds of the runs that load weights and parameters in mid-traffic or across resets, and of the halt and
# framing runs, and the second stalls run of release 2.3's bench, whose place the bank run took.
WBANK_COMPARE_RUNS += '+test=weights +seed=301' '+test=ring +seed=302' '+test=resets +seed=303' \
  '+test=extremes +seed=304' '+test=tile_parity +seed=305' '+test=framing +seed=306' '+test=stalls +seed=10'

# Runs of the bench left out, each with its reason. A run of the bench in neither list fails the target.
# test=banks writes both banks (address bit 7), switches CTRL.WBANK and reads STATUS1 (N of 2 and 3), where the
# derivative differs from release 2.3 by its specification.
WBANK_COMPARE_EXCLUDED = '+test=banks +seed=11'

# $(call wbank_compare_prepare,DIR,DERIVATIVE_RTL): the renamed copies of release 2.3's RTL and of DERIVATIVE_RTL,
# each with its own models, under DIR, and the simulator's file list DIR/sim.f with both copies, the wrapper and the
# derivative's bench.
define wbank_compare_prepare
rm -rf $(1)/rel23 $(1)/wbank $(1)/run*.log $(1)/run*.rc && \
python3 $(LP_COMPARE_RENAME) rel23_ $(1)/rel23 $(ECO2_SRC)/tb/macros/*.sv $(ECO2_SRC)/tb/cells/*.sv \
  $$($(LP_COMPARE_READ) $(ECO2_DESIGN) files) > $(1)/rename.log && \
python3 $(LP_COMPARE_RENAME) wbank_ $(1)/wbank $(WBANK_SRC)/tb/macros/*.sv $(WBANK_SRC)/tb/cells/*.sv \
  $(2) >> $(1)/rename.log && \
cat $(1)/rel23/files.f $(1)/wbank/files.f > $(1)/sim.f && \
printf '%s\n' $(WBANK_COMPARE_TOP) $$($(LP_COMPARE_READ) $(WBANK_DESIGN) bench) >> $(1)/sim.f
endef

# $(call wbank_compare_run,DIR): every line of DIR/runs.txt on DIR/sim.f, WBANK_COMPARE_JOBS at a time with
# WBANK_COMPARE_THREADS threads each, each run's log in DIR/runN.log and its exit status in DIR/runN.rc.
define wbank_compare_run
top=$$($(LP_COMPARE_READ) $(WBANK_DESIGN) top); \
seq 1 $$(wc -l < $(1)/runs.txt) | xargs -P $(WBANK_COMPARE_JOBS) -I@ sh -c \
  'run=$$(sed -n @p $(1)/runs.txt); seed=$$(echo "$$run" | sed -n "s/.*+seed=\([0-9]*\).*/\1/p"); \
   $(SIM) -f $(1)/sim.f --top '"$$top"' --seed $${seed:-1} $(WBANK_COMPARE_FLAGS) $$run $(LP_COMPARE_PERIOD) \
     > $(1)/run@.log 2>&1; echo $$? > $(1)/run@.rc'
endef

.PHONY: wbank-compare wbank-compare-fails

wbank-compare: $(ECO2_DESIGN) $(WBANK_DESIGN) $(WBANK_COMPARE_TOP) $(LP_COMPARE_RENAME)
	@mkdir -p $(WBANK_COMPARE_DIR)
	@$(call wbank_compare_prepare,$(WBANK_COMPARE_DIR),$$($(LP_COMPARE_READ) $(WBANK_DESIGN) files))
	@printf '%s\n' $(WBANK_COMPARE_RUNS) | sed '/^ *$$/d' > $(WBANK_COMPARE_DIR)/runs.txt
	@printf '%s\n' $(WBANK_COMPARE_EXCLUDED) | sed '/^ *$$/d' > $(WBANK_COMPARE_DIR)/excluded.txt
	@python3 -c "import json; [print(r) for r in json.load(open('$(WBANK_DESIGN)'))['bench']['plusargs']]" \
	  > $(WBANK_COMPARE_DIR)/bench_runs.txt
	@start=$$(date +%s); $(call wbank_compare_run,$(WBANK_COMPARE_DIR)); \
	  failed=0; number=0; clk_total=0; ring_total=0; \
	  while read -r run; do \
	    number=$$((number + 1)); log=$(WBANK_COMPARE_DIR)/run$$number.log; \
	    difference=$$(grep -m1 '^COMPARE DIFFERENCE' $$log); \
	    excluded=$$(grep -m1 '^COMPARE EXCLUDED' $$log); \
	    counts=$$(sed -n 's/^COMPARE PASS \([0-9]*\) clk cycles and \([0-9]*\) ring_clk cycles compared.*/\1 \2/p' $$log); \
	    clk=$${counts% *}; ring=$${counts#* }; \
	    if [ -n "$$difference" ]; then echo "FAIL $$run: $$difference ($$log)"; failed=$$((failed + 1)); \
	    elif [ -n "$$excluded" ]; then echo "FAIL $$run: $$excluded ($$log)"; failed=$$((failed + 1)); \
	    elif [ "$$(cat $(WBANK_COMPARE_DIR)/run$$number.rc)" != 0 ] \
	      || [ "$$(grep '^BENCH' $$log | tail -1)" != "BENCH PASS" ]; then \
	      echo "FAIL $$run: the bench did not pass ($$log)"; failed=$$((failed + 1)); \
	    elif [ -z "$$counts" ] || [ "$$clk" -eq 0 ] || [ "$$ring" -eq 0 ]; then \
	      echo "FAIL $$run: no cycle compared ($$log)"; failed=$$((failed + 1)); \
	    else echo "PASS $$run: $$clk clk and $$ring ring_clk cycles compared"; \
	      clk_total=$$((clk_total + clk)); ring_total=$$((ring_total + ring)); fi; \
	  done < $(WBANK_COMPARE_DIR)/runs.txt; \
	  unlisted=0; \
	  while read -r run; do \
	    if ! grep -qxF -- "$$run" $(WBANK_COMPARE_DIR)/runs.txt $(WBANK_COMPARE_DIR)/excluded.txt; then \
	      echo "FAIL $$run: a run of the derivative's bench that is neither compared nor excluded"; \
	      unlisted=$$((unlisted + 1)); fi; \
	  done < $(WBANK_COMPARE_DIR)/bench_runs.txt; \
	  echo "wbank-compare: $$number runs, $$((number - failed)) the same, $$clk_total clk and $$ring_total ring_clk" \
	    "cycles compared in $$(( $$(date +%s) - start )) s; $$(wc -l < $(WBANK_COMPARE_DIR)/excluded.txt) runs of" \
	    "the bench excluded, $$unlisted unlisted"; \
	  test $$number -gt 0 && test $$failed -eq 0 && test $$unlisted -eq 0

# A DIFFERENCE IN THE TILE PARITY MUST SHOW
# A scratch copy of the derivative's RTL in which the tile parity moves on a tile's first taken beat in place of its
# last goes through the same comparison on short runs, each of which must end on a port difference, so bit 31 is seen
# to be compared. out_tdata[31] then differs from the second beat of the first output tile on. A copy in which the
# line is not found, or a run that ends otherwise, fails.
WBANK_COMPARE_BAD_LINE = s/(taken & out_last_q)/(taken \& start_q)/
WBANK_COMPARE_BAD_RUNS ?= '+test=weights +seed=8' '+test=ring +seed=3'

wbank-compare-fails: $(ECO2_DESIGN) $(WBANK_DESIGN) $(WBANK_COMPARE_TOP) $(LP_COMPARE_RENAME)
	@rm -rf $(WBANK_COMPARE_BAD_DIR)/src && mkdir -p $(WBANK_COMPARE_BAD_DIR)/src
	@cp -r $(WBANK_SRC)/rtl $(WBANK_COMPARE_BAD_DIR)/src/
	@sed -i '$(WBANK_COMPARE_BAD_LINE)' $(WBANK_COMPARE_BAD_DIR)/src/rtl/bru_out_fifo.sv
	@changed=$$(diff $(WBANK_SRC)/rtl/bru_out_fifo.sv $(WBANK_COMPARE_BAD_DIR)/src/rtl/bru_out_fifo.sv | grep -c '^>'); \
	  test "$$changed" -eq 1 || { echo "FAIL wbank-compare-fails: $$changed lines of bru_out_fifo.sv changed, not one"; \
	  exit 1; }
	@$(call wbank_compare_prepare,$(WBANK_COMPARE_BAD_DIR),$$($(LP_COMPARE_READ) $(WBANK_DESIGN) files \
	  | sed 's|$(WBANK_SRC)/|$(WBANK_COMPARE_BAD_DIR)/src/|g'))
	@printf '%s\n' $(WBANK_COMPARE_BAD_RUNS) | sed '/^ *$$/d' > $(WBANK_COMPARE_BAD_DIR)/runs.txt
	@start=$$(date +%s); $(call wbank_compare_run,$(WBANK_COMPARE_BAD_DIR)); \
	  missed=0; number=0; \
	  while read -r run; do \
	    number=$$((number + 1)); log=$(WBANK_COMPARE_BAD_DIR)/run$$number.log; \
	    difference=$$(grep -m1 '^COMPARE DIFFERENCE port [a-z_]*[][0-9:]*,' $$log); \
	    if [ -n "$$difference" ]; then echo "$$run: $$difference"; \
	    else echo "FAIL wbank-compare-fails: $$run ended without a port difference ($$log: $$(tail -1 $$log))"; \
	      missed=$$((missed + 1)); fi; \
	  done < $(WBANK_COMPARE_BAD_DIR)/runs.txt; \
	  echo "wbank-compare-fails: $$((number - missed)) of $$number runs found the difference in" \
	    "$$(( $$(date +%s) - start )) s"; \
	  test $$number -gt 0 && test $$missed -eq 0
