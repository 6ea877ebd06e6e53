# OpenROAD-flow-scripts for teide_sgw, included by the project Makefile

FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RTL ?= $(sort $(wildcard $(CURDIR)/rtl/*.v))
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/teide_sgw/base
FLOW_MODES = func shift mbist

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	FLOW_RTL="$(FLOW_RTL)"

.PHONY: synth floorplan floorplan-size place place-checks place-checks-bad detail-place place-congestion flow-all \
	check-floorplan check-floorplan-bad floorplan-check flow-clean cts grt route eco finish gds layout \
	views check-views check-views-bad

# Synthesis
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RTL) flow/config.mk constraints/func.sdc
	$(ORFS) synth

synth: $(FLOW_RESULTS)/1_synth.odb

# Floorplan: the frozen outline of flow/config.mk, then macros, pins, scan
# flops, rows and the power grid. floorplan-size prints the outline that the
# current netlist would ask for at the starting utilization (information
# only: it writes build/flow/core_area.mk, which the flow does not read).
floorplan-size: $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/size_floorplan.tcl RUN_LOG_NAME_STEM=size_floorplan

floorplan: $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) floorplan

# Placement for CI: global placement, scan stitching, port buffers, design
# and setup repair, then the checks that stop a landing
place: floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized
	$(MAKE) --no-print-directory place-checks

place-checks:
	@for mode in $(FLOW_MODES); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_checks.tcl RUN_LOG_NAME_STEM=place_checks_$$mode \
	    CHECK_MODE=$$mode CHECK_ODB=3_4_place_resized.odb || exit 1; \
	done

# Each damaged input must make the landing checks fail with its own message
PLACE_BAD_CASES = \
	unmatched:CHECK_EXTRA_SDC=tests/cases/place_unmatched.sdc:"reading the SDC warned" \
	unclocked:CHECK_DAMAGE=tests/cases/place_unclocked_flop.tcl:"unconstrained endpoint" \
	off_grid:CHECK_DAMAGE=tests/cases/place_macro_off_grid.tcl:"off the placement grid" \
	open_supply:CHECK_DAMAGE=tests/cases/place_open_supply.tcl:"is not on VDD"

place-checks-bad:
	@for case in $(PLACE_BAD_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; setting=$${rest%%:*}; expected=$${rest#*:}; \
	  log=$(FLOW_WORK)/place_checks_bad_$$name.log; \
	  if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_checks.tcl RUN_LOG_NAME_STEM=place_checks_bad_$$name \
	      CHECK_MODE=func CHECK_ODB=3_4_place_resized.odb $${setting%%=*}=$(CURDIR)/$${setting#*=} > $$log 2>&1; then \
	    echo "place checks passed the $$name case"; exit 1; \
	  elif ! grep -q "FAIL.*$$expected" $$log; then \
	    echo "place checks failed the $$name case without '$$expected' (see $$log)"; exit 1; \
	  else \
	    echo "place checks rejected the $$name case: $$(grep -m1 "FAIL.*$$expected" $$log)"; \
	  fi; \
	done

# Detailed placement and its timing
detail-place: place
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=place_report

# Congestion at a global route estimate, which takes half an hour at this size
place-congestion:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_congestion.tcl RUN_LOG_NAME_STEM=place_congestion

# Clock tree, routing, fill and GDS, each from the database of the stage before
cts:
	$(ORFS) do-cts

grt:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

# Detailed routing takes most of the run and runs on more threads than the
# other stages; the count is pinned, since the router's result follows it.
ROUTE_CORES = 10

route:
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Timing ECO on the routed and filled database, with extracted parasitics and
# an incremental route of what it changed. It writes 5_route.odb and
# 5_route.sdc over route's copies, which finish then takes. Its detailed
# route also goes on with the violations that the router's eleven iterations
# left (r21: 194 after nine). It runs on the router's thread count.
eco:
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# Metal fill of Metal1, Metal4, Metal5 and TopMetal1 by the platform's rules
# (scripts/fill.mk). The platform sets FILL_CONFIG over the design's, so it
# goes on the command line.
finish:
	$(MAKE) --no-print-directory fill-rules
	$(ORFS) FILL_CONFIG=$(FLOW_WORK)/fill.json do-finish

# The GDS of the routed, metal-filled database, then Activ, GatPoly, Metal2
# and Metal3 fill into 6_filled.gds, the GDS that sign-off reads
gds:
	$(ORFS) FILL_CONFIG=$(FLOW_WORK)/fill.json do-gds
	$(MAKE) --no-print-directory fill-gds

# The whole layout from a clean build folder
layout: detail-place
	$(MAKE) --no-print-directory cts grt route eco finish gds

flow-all: detail-place
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=3_place.odb CHECK_LEGAL=1
	$(MAKE) --no-print-directory place-congestion

# Floorplan and scan targets, on the CI placement unless told otherwise
CHECK_ODB ?= 3_4_place_resized.odb
CHECK_LEGAL ?= 0

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(CHECK_ODB) CHECK_LEGAL=$(CHECK_LEGAL)

floorplan-check: check-floorplan

# The check must reject a pin order with two pins swapped, a capture flop
# moved away from its SRAM pin and a die grown past the frozen outline, each
# for its own reason
FLOORPLAN_BAD_CASES = \
	pin_order:TEIDE_PIN_ORDER=tests/cases/pin_order_swapped.txt:"FAIL  north pin" \
	capture_far:CHECK_DAMAGE=tests/cases/floorplan_capture_far.tcl:"FAIL  capture flop within" \
	die_grown:CHECK_DAMAGE=tests/cases/floorplan_die_grown.tcl:"FAIL  die outline"

check-floorplan-bad:
	@for case in $(FLOORPLAN_BAD_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; setting=$${rest%%:*}; expected=$${rest#*:}; \
	  log=$(FLOW_WORK)/check_floorplan_bad_$$name.log; \
	  if $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad_$$name \
	      CHECK_ODB=$(CHECK_ODB) CHECK_LEGAL=0 $${setting%%=*}=$(CURDIR)/$${setting#*=} > $$log 2>&1; then \
	    echo "check_floorplan passed the $$name case"; exit 1; \
	  elif ! grep -q "$$expected" $$log; then \
	    echo "check_floorplan failed the $$name case without '$$expected' (see $$log)"; exit 1; \
	  else \
	    echo "check_floorplan rejected the $$name case: $$(grep -m1 "$$expected" $$log)"; \
	  fi; \
	done

# Abstract views for chip integration, from the final database: the LEF
# abstract and a Liberty timing model per corner, each corner in a session of
# its own (doc/integration.rst, Views)
VIEWS_DIR = $(FLOW_WORK)/views
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

views:
	@lef=1; for corner in $(VIEWS_CORNERS); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEWS_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) VIEWS_LEF=$$lef || exit 1; \
	  lef=0; \
	done

VIEWS_CHECK = $(PYTHON) scripts/check_views.py --def $(FLOW_RESULTS)/6_final.def --corners $(VIEWS_CORNERS)

check-views:
	$(VIEWS_CHECK) --views $(VIEWS_DIR)

# Each damaged copy of the views must fail the check with its own message:
# name:file:sed expression:expected
VIEWS_BAD_CASES = \
	lef_pin:teide_sgw.lef:'/^  PIN cr_ready$$/,/^  END cr_ready$$/d':"FAIL  ports missing from the LEF (1): cr_ready" \
	lef_size:teide_sgw.lef:'s/^  SIZE [0-9.]* BY/  SIZE 2700 BY/':"FAIL  LEF size 2700.000 x 1806.840 um differs from the die" \
	lib_dir:teide_sgw_typ_1p20V_25C.lib:'/pin("vd_valid")/,/direction/s/output;/input;/':"FAIL  typ_1p20V_25C: Liberty pin direction differs (1): vd_valid" \
	lib_arc:teide_sgw_fast_1p32V_m40C.lib:'/pin("ing_tvalid")/,/^    }/{/related_pin/s/core_clk/pcie_clk/}':"FAIL  fast_1p32V_m40C: ports without a timing arc to their clock (2): ing_tvalid" \
	lib_cut:teide_sgw_slow_1p08V_125C.lib:'/bus("pw_data")/,$$d':"FAIL  slow_1p08V_125C: Liberty .* does not parse"

check-views-bad:
	@for case in $(VIEWS_BAD_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; file=$${rest%%:*}; rest=$${rest#*:}; \
	  expression=$${rest%%:*}; expected=$${rest#*:}; \
	  dir=$(FLOW_WORK)/views_bad/$$name; log=$(FLOW_WORK)/views_bad/$$name.log; \
	  rm -rf $$dir; mkdir -p $$dir; cp $(VIEWS_DIR)/* $$dir/ || exit 1; \
	  sed -i "$$expression" $$dir/$$file; \
	  if cmp -s $(VIEWS_DIR)/$$file $$dir/$$file; then \
	    echo "check_views: the $$name case left $$file as it was"; exit 1; \
	  elif $(VIEWS_CHECK) --views $$dir > $$log 2>&1; then \
	    echo "check_views passed the $$name case"; exit 1; \
	  elif ! grep -q "$$expected" $$log || ! tail -n1 $$log | grep -q '^check_views: [0-9]* failed$$'; then \
	    echo "check_views failed the $$name case without '$$expected' (see $$log)"; exit 1; \
	  else \
	    echo "check_views rejected the $$name case: $$(grep -m1 "$$expected" $$log)"; \
	  fi; \
	done

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_WORK)/core_area.mk
