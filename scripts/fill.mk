# Fill of the block: the flow's metal fill rules, and Activ and GatPoly fill of the GDS

FLOW_WORK ?= $(CURDIR)/build/flow
PYTHON ?= python3
KLAYOUT ?= klayout

FILL_IN_GDS ?= $(FLOW_WORK)/results/ihp-sg13g2/teide_sgw/base/6_final.gds
FILL_OUT_GDS ?= $(FLOW_WORK)/results/ihp-sg13g2/teide_sgw/base/6_filled.gds
FILL_BAD_WORK ?= $(CURDIR)/build/fill_bad

.PHONY: fill-rules fill-gds fill-gds-bad

# The platform's metal fill rules without TopMetal2, which is left to the chip
fill-rules:
	$(PYTHON) scripts/fill_rules.py $(FLOW_WORK)/fill.json

fill-gds:
	$(KLAYOUT) -b -r scripts/fill_active.py -rd input=$(FILL_IN_GDS) -rd output=$(FILL_OUT_GDS) -rd topcell=teide_sgw

# The fill must give up, and write nothing, on a block with too little free area
fill-gds-bad:
	@mkdir -p $(FILL_BAD_WORK)
	@$(KLAYOUT) -b -r tests/cases/layout_fill_bad.py -rd output=$(FILL_BAD_WORK)/layout_fill_bad.gds
	@log=$(FILL_BAD_WORK)/fill_bad.log; out=$(FILL_BAD_WORK)/layout_fill_bad_filled.gds; rm -f $$out; \
	if $(KLAYOUT) -b -r scripts/fill_active.py -rd input=$(FILL_BAD_WORK)/layout_fill_bad.gds \
	    -rd output=$$out -rd topcell=teide_sgw > $$log 2>&1; then \
	  echo "fill_active passed tests/cases/layout_fill_bad.py"; exit 1; \
	elif ! grep -q "^FAIL  AFil.g " $$log; then \
	  echo "fill_active failed without missing AFil.g (see $$log)"; exit 1; \
	elif [ -e $$out ]; then \
	  echo "fill_active wrote $$out although it failed"; exit 1; \
	else \
	  echo "fill_active rejected tests/cases/layout_fill_bad.py: $$(grep -m1 '^FAIL  AFil.g ' $$log)"; \
	fi
