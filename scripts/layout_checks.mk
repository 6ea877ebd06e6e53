# Own layout checks on the final GDS and database, included by the project Makefile

LAYOUT_WORK ?= build/layout_checks
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
TM2_GDS ?= build/flow/results/ihp-sg13g2/teide_sgw/base/6_filled.gds
TM2_TOP ?= teide_sgw
LAYOUT_ODB ?= build/flow/results/ihp-sg13g2/teide_sgw/base/6_final.odb
LAYOUT_DAMAGE ?=
LAYOUT_OPENROAD = LAYOUT_ODB=$(LAYOUT_ODB) openroad -no_init -exit -threads 1

.PHONY: check-tm2 check-tm2-bad check-decap-spares check-decap-spares-bad

# TopMetal2 rule TM2.bR
check-tm2:
	$(LAYOUT_PYTHON) scripts/check_tm2.py $(TM2_GDS) --top "$(TM2_TOP)"

# The check must fail on the 4 um pair of tests/cases/layout_tm2_bad.py and on
# nothing else in that file
TM2_BAD_PAIR = lines (100.000,200.000;106.000,260.000) and (110.000,200.000;116.000,260.000) space 4.000 um

check-tm2-bad:
	@mkdir -p $(LAYOUT_WORK); \
	gds=$(LAYOUT_WORK)/layout_tm2_bad.gds; log=$(LAYOUT_WORK)/check_tm2_bad.log; \
	$(LAYOUT_PYTHON) tests/cases/layout_tm2_bad.py $$gds || exit 1; \
	if $(LAYOUT_PYTHON) scripts/check_tm2.py $$gds --top layout_tm2_bad > $$log 2>&1; then \
	  echo "check_tm2 passed $$gds"; exit 1; \
	elif [ "$$(tail -n1 $$log)" != "TM2.bR FAIL" ] || ! grep -q "^line pairs .*: 1 (" $$log \
	    || ! grep -q "^violation 1: $(TM2_BAD_PAIR)" $$log; then \
	  echo "check_tm2 failed $$gds without finding exactly the 4 um pair (see $$log)"; exit 1; \
	else \
	  echo "check_tm2 rejected $$gds: $$(grep -m1 '^violation 1' $$log)"; \
	fi

# Decap coverage and spare cells
check-decap-spares:
	LAYOUT_DAMAGE="$(LAYOUT_DAMAGE)" $(LAYOUT_OPENROAD) scripts/check_decap_spares.tcl

# The check must report both the decap and the spare reach as failed once
# tests/cases/layout_decap_spares_bad.tcl has removed decap and a spare group
check-decap-spares-bad:
	@mkdir -p $(LAYOUT_WORK); \
	log=$(LAYOUT_WORK)/check_decap_spares_bad.log; \
	if LAYOUT_DAMAGE="$(LAYOUT_DAMAGE) tests/cases/layout_decap_spares_bad.tcl" \
	    $(LAYOUT_OPENROAD) scripts/check_decap_spares.tcl > $$log 2>&1; then \
	  echo "check_decap_spares passed the damaged database"; exit 1; \
	elif ! grep -q "^FAIL  decap covers" $$log || ! grep -q "^FAIL  farthest core point" $$log \
	    || [ "$$(tail -n1 $$log)" != "DECAP_SPARES FAIL" ]; then \
	  echo "check_decap_spares failed the damaged database without both decap and reach (see $$log)"; exit 1; \
	else \
	  grep "^FAIL  decap covers\|^FAIL  farthest core point" $$log | sed 's/^/check_decap_spares rejected the damaged database: /'; \
	fi

# Antenna rules with the diode counted at each layer (scripts/check_antenna_strict.py)
.PHONY: check-antenna-strict check-antenna-strict-bad
ANTENNA_THREADS ?= 4

check-antenna-strict:
	$(PYTHON) scripts/check_antenna_strict.py $(TM2_GDS) --top "$(TM2_TOP)" \
	  --work $(LAYOUT_WORK)/antenna_strict --threads $(ANTENNA_THREADS)

# The check must pass the small layout whose Metal1 covers only its contact,
# and fail the one with a 20 x 20 um Metal1 plate on the same gate at Ant.b
check-antenna-strict-bad:
	@mkdir -p $(LAYOUT_WORK)/antenna_cases; \
	dir=$(LAYOUT_WORK)/antenna_cases; \
	$(LAYOUT_PYTHON) tests/cases/layout_antenna_strict.py $$dir > /dev/null || exit 1; \
	if ! $(PYTHON) scripts/check_antenna_strict.py $$dir/layout_antenna_good.gds --top layout_antenna_good \
	    --work $$dir/good --threads 1 > $$dir/good.log 2>&1; then \
	  echo "check_antenna_strict failed the good layout (see $$dir/good.log)"; exit 1; \
	fi; \
	if $(PYTHON) scripts/check_antenna_strict.py $$dir/layout_antenna_bad.gds --top layout_antenna_bad \
	    --work $$dir/bad --threads 1 > $$dir/bad.log 2>&1; then \
	  echo "check_antenna_strict passed the 20 x 20 um plate"; exit 1; \
	elif [ "$$(tail -n1 $$dir/bad.log)" != "ANTENNA_STRICT FAIL" ] || ! grep -q "^FAIL .*Ant.b_Metal1 1" $$dir/bad.log; then \
	  echo "check_antenna_strict failed the plate without Ant.b_Metal1 (see $$dir/bad.log)"; exit 1; \
	else \
	  echo "check_antenna_strict passed the good layout and rejected the plate: $$(grep -m1 '^FAIL' $$dir/bad.log)"; \
	fi
