# Fill of the block: density_fill's metal rules for the flow, then Activ,
# GatPoly, Metal2 and Metal3 fill of the GDS

FLOW_WORK ?= $(CURDIR)/build/flow
PYTHON ?= python3
KLAYOUT ?= klayout

FILL_IN_GDS ?= $(FLOW_WORK)/results/ihp-sg13g2/teide_sgw/base/6_final.gds
FILL_OUT_GDS ?= $(FLOW_WORK)/results/ihp-sg13g2/teide_sgw/base/6_filled.gds
FILL_BAD_WORK ?= $(CURDIR)/build/fill_bad

.PHONY: fill-rules fill-gds fill-gds-bad

# The platform's metal fill rules without TopMetal2, which is left to the
# chip, and without Metal2 and Metal3, which fill-gds fills
fill-rules:
	$(PYTHON) scripts/fill_rules.py $(FLOW_WORK)/fill.json

fill-gds:
	$(KLAYOUT) -b -r scripts/fill_active.py -rd input=$(FILL_IN_GDS) -rd output=$(FILL_OUT_GDS) -rd topcell=teide_sgw

# The fill must give up, and write nothing, on a block with too little free
# area: Activ and Metal2 stay under their minimum and Metal4 over its maximum
FILL_BAD_FAILS = AFil.g M2.j M2Fil.h M4.k M4Fil.k

fill-gds-bad:
	@mkdir -p $(FILL_BAD_WORK)
	@$(KLAYOUT) -b -r tests/cases/layout_fill_bad.py -rd output=$(FILL_BAD_WORK)/layout_fill_bad.gds
	@log=$(FILL_BAD_WORK)/fill_bad.log; out=$(FILL_BAD_WORK)/layout_fill_bad_filled.gds; rm -f $$out; \
	if $(KLAYOUT) -b -r scripts/fill_active.py -rd input=$(FILL_BAD_WORK)/layout_fill_bad.gds \
	    -rd output=$$out -rd topcell=teide_sgw > $$log 2>&1; then \
	  echo "fill_active passed tests/cases/layout_fill_bad.py"; exit 1; \
	elif [ -e $$out ]; then \
	  echo "fill_active wrote $$out although it failed"; exit 1; \
	fi; \
	for rule in $(FILL_BAD_FAILS); do \
	  if ! grep -q "^FAIL  $$rule " $$log; then \
	    echo "fill_active failed without missing $$rule (see $$log)"; exit 1; \
	  fi; \
	  echo "fill_active rejected tests/cases/layout_fill_bad.py: $$(grep -m1 "^FAIL  $$rule " $$log)"; \
	done
