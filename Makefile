# Teide-SGW build and checks

SIGNOFF_CONFIG := signoff/teide_sgw.toml
PYTHON ?= python3

.PHONY: all ci ci-function ci-flow bench bench-seeds bench-seeds-bad signoff-function early model model-test unit signoff signoff-run signoff-scripts check-floorplan-final release clean

all: bench

# function checks of sign-off (testbench, mutants, coverage) on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-function

# The testbench at more seeds than sign-off's seed 1, on the bench binary
# that signoff-function builds
BENCH_SEEDS ?= 2-11

bench-seeds:
	$(PYTHON) scripts/bench_seeds.py build/signoff-function/bench/obj/bench --seeds $(BENCH_SEEDS)

# The sweep must fail on a stand-in bench that fails every run at seed 3 and
# gives no verdict in the ratio run at seed 4
bench-seeds-bad:
	@log=build/bench-seeds-bad.log; mkdir -p build; \
	if $(PYTHON) scripts/bench_seeds.py tests/cases/bench_seeds_bad.sh --seeds 2-4 \
	    --logs build/bench-seeds-bad > $$log 2>&1; then \
	  echo "bench_seeds passed the stand-in bench (see $$log)"; exit 1; \
	elif [ "$$(tail -n1 $$log)" != "BENCH_SEEDS FAIL" ] || [ "$$(grep -c '^FAIL  seed 3 ' $$log)" != 12 ] \
	    || ! grep -q '^FAIL  seed 4 +test=ratio +pcie_ns=9.5: no BENCH line' $$log \
	    || ! grep -q '^bench_seeds: 23 of 36 runs pass' $$log; then \
	  echo "bench_seeds failed the stand-in bench without the 13 expected misses (see $$log)"; exit 1; \
	else \
	  echo "bench_seeds rejected the stand-in bench: $$(grep '^bench_seeds:' $$log)"; \
	fi

# reference model tests
model-test:
	$(PYTHON) -m pytest -q tests/model

# Murphi models, outside CI
model:
	bash model/run_models.sh

# unit benches of the RTL
unit:
	bash tests/unit/run_all.sh

-include flow/flow.mk
-include tests/netsim/netsim.mk
-include scripts/layout_checks.mk
-include scripts/fill.mk

# sign-off's early check of constraints and taps on the CI placement
early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_4_place_resized.odb --out build/signoff-early

# everything CI runs on a landing: the function checks and the flow through
# placement side by side, each in its own order
ci:
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-function ci-flow

ci-function:
	$(MAKE) --no-print-directory -j1 model-test unit signoff-function bench-seeds bench-seeds-bad

ci-flow:
	$(MAKE) --no-print-directory -j1 place place-checks-bad check-floorplan check-floorplan-bad early

# Full sign-off: the layout from a clean build folder, the sign-off command in
# every mode and corner, and the project's own scripts. It takes hours. A
# sign-off build stops on global-route overflow and on router violations
# (flow/config.mk, Routing).
signoff:
	$(MAKE) --no-print-directory layout TEIDE_SIGNOFF_BUILD=1
	$(MAKE) --no-print-directory -k -j2 signoff-run signoff-scripts

# The full run writes its figures to runs/signoff.csv, which the next run's
# record check compares with; commit the file after a run that moved them.
SIGNOFF_CORES ?= 12

signoff-run:
	signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_CORES)

# Release bars on the build of make signoff, where an open item fails. It has
# its own folder, since each run empties its folder and the full run's
# reports must stay. The last line is the verdict, and make fails with it.
release:
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_CORES) --out build/signoff-release

SIGNOFF_SCRIPTS = scan-sim scan-sim-bad reset-sim reset-sim-bad mbist-sim mbist-sim-bad mbist-sim-skip \
	check-decap-spares check-decap-spares-bad check-tm2 check-tm2-bad fill-gds-bad \
	views check-views check-views-bad check-antenna-strict-bad check-antenna-strict

# Every script runs even when one fails (r10 stopped at the first), one at a
# time beside the sign-off run, since views must exist before check-views
signoff-scripts:
	$(MAKE) --no-print-directory -k -j1 check-floorplan-final $(SIGNOFF_SCRIPTS)

check-floorplan-final:
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=6_final.odb CHECK_LEGAL=1
