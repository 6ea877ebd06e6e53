# OpenROAD-flow-scripts for teide_sgw, included by the project Makefile

FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RTL ?= $(sort $(wildcard $(CURDIR)/rtl/*.v))
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/teide_sgw/base
FLOW_MODES = func shift mbist

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	FLOW_RTL="$(FLOW_RTL)"

.PHONY: synth floorplan floorplan-size place place-checks place-checks-bad detail-place place-congestion flow-all \
	check-floorplan check-floorplan-bad floorplan-check flow-clean cts grt route eco eco-electrical finish gds layout fit-parasitics \
	views check-views check-views-bad timing-report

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
# other stages. The count is pinned: r44 on fourteen threads repeated every
# figure of r43 on ten to the end of the ECO, but that is one reading, not a
# proof that the router's result is free of it. Fourteen of the machine's
# fifteen cores: routing took 2 h 43 min instead of 3 h 5 min, and the ECO
# 1 h 12 min instead of 1 h 15 min (runs/r44-signoff.rst).
ROUTE_CORES = 14

route:
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Timing ECO on the routed and filled database, with extracted parasitics and
# an incremental route of what it changed (5_4_eco.odb), then the electrical
# pass on the ECO's own extraction (flow/eco_electrical.tcl), which writes
# 5_route.odb and 5_route.sdc over route's copies; finish then takes them.
# Both run on the router's thread count.
eco:
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(MAKE) --no-print-directory eco-electrical

eco-electrical:
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_electrical.tcl RUN_LOG_NAME_STEM=5_5_eco_electrical

# Worst setup and hold of every mode at every corner, each in an openroad
# session of its own on the extracted parasitics of TIMING_ODB, as sign-off
# times them. TIMING_SPEF_STEM names an existing extraction (STEM.slow.spef,
# STEM.typ.spef, STEM.fast.spef) in place of a fresh one.
TIMING_ODB ?= 6_final.odb
TIMING_DIR = $(FLOW_WORK)/timing
TIMING_CORNERS = slow typ fast
TIMING_STEM = $(or $(TIMING_SPEF_STEM),$(TIMING_DIR)/$(basename $(notdir $(TIMING_ODB))))

timing-report:
	@mkdir -p $(TIMING_DIR)
	@rm -f $(foreach mode,$(FLOW_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/$(mode).$(corner).*))
	$(if $(TIMING_SPEF_STEM),,$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract_spef.tcl RUN_LOG_NAME_STEM=timing_extract \
	  EXTRACT_ODB=$(TIMING_ODB) EXTRACT_SPEF_STEM=$(TIMING_STEM))
	@for mode in $(FLOW_MODES); do for corner in $(TIMING_CORNERS); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=timing_$${mode}_$$corner \
	    TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_ODB=$(TIMING_ODB) \
	    TIMING_SPEF=$(TIMING_STEM).$$corner.spef TIMING_OUT=$(TIMING_DIR)/$$mode.$$corner.tsv || exit 1; \
	done; done
	@printf 'mode\tcorner\tcheck\tslack_ns\tstartpoint\tendpoint\n' > $(TIMING_DIR)/timing.tsv
	@cat $(foreach mode,$(FLOW_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/$(mode).$(corner).tsv)) \
	  >> $(TIMING_DIR)/timing.tsv
	@cat $(TIMING_DIR)/timing.tsv

# Wire estimates before routing (flow/parasitics.tcl), fitted on the routed
# database of this build and its slow extraction; FIT_RUN names the run in
# the file's header.
fit-parasitics:
	@test -n "$(FIT_RUN)" || { echo "fit-parasitics: set FIT_RUN to the run's name"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/estimate_spef.tcl RUN_LOG_NAME_STEM=fit_estimate \
	  FIT_ODB=6_final.odb FIT_SDC=6_final.sdc FIT_ESTIMATE_STEM=$(FLOW_WORK)/fit_estimate
	$(PYTHON) scripts/fit_parasitics.py $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/5_5_electrical.slow.spef \
	  $(FLOW_WORK)/fit_estimate_slow.spef flow/parasitics.tcl "$(FIT_RUN)"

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

# Hand-off views for chip integration, from the final database, into
# $(VIEWS_DIR) (doc/integration.rst, Views): the filled GDS, the SPEF of each
# corner from sign-off's extraction, a Liberty model per corner, the LEF
# abstract and the netlists, and the SDC of each mode. Every openroad session
# loads one corner, or for a mode's SDC the slow and the fast one.
VIEWS_DIR = $(FLOW_WORK)/views
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_CORES = 4
VIEWS_RUN = $(ORFS) NUM_CORES=$(VIEWS_CORES) run VIEWS_DIR=$(VIEWS_DIR)

views:
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_RESULTS)/6_filled.gds $(VIEWS_DIR)/teide_sgw.gds
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/extract_spef.tcl RUN_LOG_NAME_STEM=views_extract \
	  EXTRACT_ODB=6_final.odb EXTRACT_SPEF_STEM=$(VIEWS_DIR)/extract
	@for corner in $(VIEWS_CORNERS); do \
	  mv $(VIEWS_DIR)/extract.$${corner%%_*}.spef $(VIEWS_DIR)/teide_sgw_$$corner.spef || exit 1; \
	done
	@layout=1; for corner in $(VIEWS_CORNERS); do \
	  $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEWS_CORNER=$$corner VIEWS_LAYOUT=$$layout || exit 1; \
	  layout=0; \
	done
	@for mode in $(FLOW_MODES); do \
	  $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode \
	    VIEWS_MODE=$$mode || exit 1; \
	done

# The GDS check reads the layout with klayout's Python module
VIEWS_PYTHON = $(or $(PYTHON_EXE),$(PYTHON))
VIEWS_CELL_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*.lef)
VIEWS_CHECK = $(VIEWS_PYTHON) scripts/check_views.py --def $(FLOW_RESULTS)/6_final.def \
	--corners $(VIEWS_CORNERS) --modes $(FLOW_MODES) --pin-order flow/pin_order.txt \
	--constraints constraints --cell-lefs $(VIEWS_CELL_LEFS)

check-views:
	$(VIEWS_CHECK) --views $(VIEWS_DIR)

# Each damaged copy of the views must fail the check with its own message:
# name:file:sed expression:expected. The other views are linked, not copied.
VIEWS_BAD_CASES = \
	lef_pin:teide_sgw.lef:'/^  PIN cr_ready$$/,/^  END cr_ready$$/d':"FAIL  ports missing from the LEF (1): cr_ready" \
	lef_size:teide_sgw.lef:'s/^  SIZE [0-9.]* BY/  SIZE 2700 BY/':"FAIL  LEF size 2700.000 x 1806.840 um differs from the die" \
	lib_dir:teide_sgw_typ_1p20V_25C.lib:'/pin("vd_valid")/,/direction/s/output;/input;/':"FAIL  typ_1p20V_25C: Liberty pin direction differs (1): vd_valid" \
	lib_arc:teide_sgw_fast_1p32V_m40C.lib:'/pin("ing_tvalid")/,/^    }/{/related_pin/s/core_clk/pcie_clk/}':"FAIL  fast_1p32V_m40C: ports without a timing arc to their clock (2): ing_tvalid" \
	lib_cut:teide_sgw_slow_1p08V_125C.lib:'/bus("pw_data")/,$$d':"FAIL  slow_1p08V_125C: Liberty .* does not parse" \
	lef_order:teide_sgw.lef:'s/^  \(PIN\|END\) ing_tdata\[0\]$$/  \1 SWAP/; s/^  \(PIN\|END\) ing_tdata\[1\]$$/  \1 ing_tdata[0]/; s/^  \(PIN\|END\) SWAP$$/  \1 ing_tdata[1]/':"FAIL  north pins out of the order of the pin order file (2 places differ" \
	lef_south:teide_sgw.lef:'/^  PIN mbist_done$$/,/^  END mbist_done$$/s/RECT  \([0-9.]*\) 0 \([0-9.]*\) 1 ;/RECT  \1 1805.84 \2 1806.84 ;/':"FAIL  test and MBIST pins off the south edge (1): mbist_done" \
	lef_supply:teide_sgw.lef:'/^  PIN VDD$$/,/^  END VDD$$/s/LAYER TopMetal1/LAYER Metal5/':"FAIL  supply pin shapes off TopMetal1 (1): VDD on Metal5" \
	lef_tm2:teide_sgw.lef:'/^  OBS$$/,/^  END$$/s/LAYER TopMetal1/LAYER TopMetal2/':"FAIL  LEF draws on TopMetal2: obstruction" \
	lef_antenna:teide_sgw.lef:'/^  PIN cr_valid$$/,/^  END cr_valid$$/{/ANTENNAGATEAREA/d}':"FAIL  signal pins without antenna figures (1): cr_valid" \
	gds_top:teide_sgw.gds:'s/teide_sgw/teide_sgx/g':"FAIL  GDS has no top cell teide_sgw" \
	netlist:teide_sgw.v:'/^ RM_IHPSG13_1P_64x64_c2_bm_bist \\u_conf_sram\.u_macro /,/;$$/d':"FAIL  the netlists differ apart from supply pins (1): instance u_conf_sram.u_macro" \
	netlist_pg:teide_sgw_pg.v:'/^ RM_IHPSG13_1P_64x64_c2_bm_bist \\u_conf_sram\.u_macro /,/;$$/s/\.A_DLY([^)]*)/.A_DLY(VDD)/':"FAIL  the netlists differ apart from supply pins (1): u_conf_sram.u_macro" \
	spef_net:teide_sgw_slow_1p08V_125C.spef:'0,/^\*END$$/{/^\*D_NET /,/^\*END$$/d}':"FAIL  slow_1p08V_125C: loaded nets of the netlist without a D_NET (1)" \
	spef_name:teide_sgw_fast_1p32V_m40C.spef:'0,/^\*D_NET /s/^\*D_NET [^ ]*/*D_NET _nonet_/':"FAIL  fast_1p32V_m40C: SPEF nets not in the netlist (1): _nonet_" \
	spef_scale:teide_sgw_slow_1p08V_125C.spef:'s/^\*C_UNIT .*/*C_UNIT 1 FF/':"FAIL  slow_1p08V_125C: total capacitance .* times typical, not 1.12" \
	sdc_clock:teide_sgw_shift.sdc:'/^create_clock -name pcie_clk /d':"FAIL  shift: clocks core_clk 40 ns on core_clk, not those of" \
	sdc_delay:teide_sgw_func.sdc:'/^set_output_delay .*\[get_ports {vd_valid}\]$$/d':"FAIL  func: ports without their -max and -min delays (1): vd_valid" \
	sdc_arrival:teide_sgw_mbist.sdc:'/^set_input_delay .* -max .*\[get_ports {ing_tvalid}\]$$/s/^set_input_delay [0-9.]*/set_input_delay 9.0/':"FAIL  mbist: port delays off the mean arrival of their clock (1): ing_tvalid"

check-views-bad:
	@for case in $(VIEWS_BAD_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; file=$${rest%%:*}; rest=$${rest#*:}; \
	  expression=$${rest%%:*}; expected=$${rest#*:}; \
	  dir=$(FLOW_WORK)/views_bad/$$name; log=$(FLOW_WORK)/views_bad/$$name.log; \
	  rm -rf $$dir; mkdir -p $$dir; ln -s $(VIEWS_DIR)/* $$dir/ || exit 1; \
	  rm $$dir/$$file; cp $(VIEWS_DIR)/$$file $$dir/$$file || exit 1; \
	  LC_ALL=C sed -i "$$expression" $$dir/$$file; \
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
