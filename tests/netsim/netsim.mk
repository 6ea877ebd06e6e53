# Netlist and four-state simulations, included by the project Makefile

NETSIM_BUILD ?= build/netsim
NETSIM_FINAL = build/flow/results/ihp-sg13g2/teide_sgw/base/6_final.v
SCAN_NETLIST ?= $(NETSIM_FINAL)
MBIST_NETLIST ?= $(NETSIM_FINAL)
RESET_NETLIST ?= build/flow/results/ihp-sg13g2/teide_sgw/base/1_2_yosys.v

# Bad cases: the chain, the register and the macro that each one damages
SCAN_BAD_CHAIN = 3
RESET_BAD_PATCH = tests/cases/netsim_reset_ing_tready.sed
RESET_BAD_FILE = rtl/ingress_port.v
RESET_BAD_OUTPUT = ing_tready
MBIST_BAD_FAULT = tests/fault/faulty_sram_1p_512x64.sv +stuck_512x64=21 +stuck_path=bank[3]
MBIST_BAD_BIT = 3
MBIST_SKIP_MACRO = u_ring_sram.u_macro
MBIST_SKIP_BIT = 11

.PHONY: netsim netsim-netlist netsim-race scan-sim scan-sim-bad reset-sim reset-sim-bad mbist-sim mbist-sim-bad mbist-sim-skip

netsim: netsim-race scan-sim scan-sim-bad reset-sim reset-sim-bad mbist-sim mbist-sim-bad mbist-sim-skip

# Netlist of a database that has no written netlist yet, such as the placement
NETSIM_ODB ?= build/flow/results/ihp-sg13g2/teide_sgw/base/3_4_place_resized.odb

netsim-netlist:
	@mkdir -p $(NETSIM_BUILD)
	NETSIM_ODB=$(NETSIM_ODB) NETSIM_VERILOG=$(NETSIM_BUILD)/placed.v \
	  openroad -no_init -exit tests/netsim/write_netlist.tcl > $(NETSIM_BUILD)/write_netlist.log 2>&1 || \
	  { cat $(NETSIM_BUILD)/write_netlist.log; exit 1; }
	python3 tests/netsim/netlist.py cells $(NETSIM_BUILD)/placed.v > $(NETSIM_BUILD)/placed_cells.txt
	@tail -1 $(NETSIM_BUILD)/placed_cells.txt

# The delayed flop models must shift one flop per clock behind a buffered
# clock, where the bare kit models are seen to shift two
NETSIM_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

netsim-race:
	@mkdir -p $(NETSIM_BUILD)/race
	@for models in delayed kit; do \
	  define=; [ $$models = kit ] && define=-DNETSIM_KIT_FLOPS; \
	  iverilog -g2012 $$define -o $(NETSIM_BUILD)/race/$$models.vvp tests/netsim/race_tb.v tests/netsim/cells.v \
	    $(NETSIM_CELLS)/sg13g2_stdcell.v $(NETSIM_CELLS)/sg13g2_udp.v > $(NETSIM_BUILD)/race/$$models.log 2>&1 || \
	    { echo "race: iverilog failed, see $(NETSIM_BUILD)/race/$$models.log"; exit 1; }; \
	  vvp -n $(NETSIM_BUILD)/race/$$models.vvp > $(NETSIM_BUILD)/race/$$models.out 2>&1; \
	  echo "$$models models: $$(grep '^race: ' $(NETSIM_BUILD)/race/$$models.out)"; \
	done; \
	if ! grep -q '^race: one flop per shift, PASS$$' $(NETSIM_BUILD)/race/delayed.out; then \
	  echo "race: the delayed models do not shift one flop per clock"; exit 1; \
	elif ! grep -q '^race: first 1 second 1 after one shift, FAIL$$' $(NETSIM_BUILD)/race/kit.out; then \
	  echo "race: the bare kit models did not show the race"; exit 1; \
	fi

# Scan shift
scan-sim:
	bash tests/netsim/scan_sim.sh $(SCAN_NETLIST) $(NETSIM_BUILD)/scan

# A copy of the netlist whose chain skips one flop must fail on that chain alone
scan-sim-bad:
	@mkdir -p $(NETSIM_BUILD)/scan_bad
	@python3 tests/netsim/netlist.py break $(SCAN_NETLIST) $(NETSIM_BUILD)/scan_bad/broken.v --chain $(SCAN_BAD_CHAIN)
	@log=$(NETSIM_BUILD)/scan_bad.log; \
	if bash tests/netsim/scan_sim.sh $(NETSIM_BUILD)/scan_bad/broken.v $(NETSIM_BUILD)/scan_bad > $$log 2>&1; then \
	  echo "scan-sim passed a netlist with chain $(SCAN_BAD_CHAIN) broken (see $$log)"; exit 1; \
	elif ! grep -q "^chain $(SCAN_BAD_CHAIN): .*FAIL.*shifts for .* flops" $$log || \
	     [ "$$(grep -c '^chain [0-7]: .* flops in the netlist.*FAIL' $$log)" != 1 ] || ! grep -q '^SCAN FAIL' $$log; then \
	  echo "scan-sim failed without reporting chain $(SCAN_BAD_CHAIN) alone (see $$log)"; exit 1; \
	else \
	  echo "scan-sim rejected the broken chain: $$(grep "^chain $(SCAN_BAD_CHAIN): .*FAIL" $$log)"; \
	fi

# Four-state reset on the RTL and the synthesized netlist
reset-sim:
	bash tests/netsim/reset_sim.sh $(NETSIM_BUILD)/reset $(RESET_NETLIST)

# A copy of the RTL with the reset of a control register removed must leave
# that output unknown
reset-sim-bad:
	@log=$(NETSIM_BUILD)/reset_bad.log; \
	if NETSIM_PATCH="$(RESET_BAD_FILE):$(RESET_BAD_PATCH)" bash tests/netsim/reset_sim.sh $(NETSIM_BUILD)/reset_bad > $$log 2>&1; then \
	  echo "reset-sim passed the RTL without the reset of $(RESET_BAD_OUTPUT) (see $$log)"; exit 1; \
	elif ! grep -q "^rtl: $(RESET_BAD_OUTPUT) .*unknown" $$log || ! grep -q '^RESET FAIL' $$log; then \
	  echo "reset-sim failed without reporting $(RESET_BAD_OUTPUT) (see $$log)"; exit 1; \
	else \
	  echo "reset-sim rejected the patched RTL: $$(grep -m1 "^rtl: $(RESET_BAD_OUTPUT) .*unknown" $$log)"; \
	fi

# MBIST on the netlist with the kit's SRAM models
mbist-sim:
	bash tests/netsim/mbist_sim.sh $(MBIST_NETLIST) $(NETSIM_BUILD)/mbist

# Packet bank 3 alone with a stuck data bit must set exactly its fail bit.
# The whole word is compared, since the port list also names a bit that is
# unknown rather than set.
mbist-sim-bad:
	@log=$(NETSIM_BUILD)/mbist_bad.log; \
	expected=$$(python3 -c 'import sys; print(format(1 << int(sys.argv[1]), "016b"))' $(MBIST_BAD_BIT)) || exit 1; \
	if NETSIM_FAULT="$(MBIST_BAD_FAULT)" bash tests/netsim/mbist_sim.sh $(MBIST_NETLIST) $(NETSIM_BUILD)/mbist_bad > $$log 2>&1; then \
	  echo "mbist-sim passed with a faulty packet bank (see $$log)"; exit 1; \
	elif [ "$$(grep -c '^fault: .* stuck at 1' $$log)" != 1 ] || \
	     ! grep -q "^mbist: mbist_fail $$expected$$" $$log || ! grep -q '^MBIST FAIL' $$log; then \
	  echo "mbist-sim failed without reporting bit $(MBIST_BAD_BIT) alone, mbist_fail $$expected (see $$log)"; exit 1; \
	else \
	  echo "mbist-sim rejected the faulty macro: $$(grep -m1 '^mbist: mbist_fail' $$log), $$(grep -m1 '^mbist: failing macro ports' $$log)"; \
	fi

# The ring SRAM held off through its BIST memory enable, with its fail bit
# cleared as by a controller that skips the macro and its compare, must be the
# one macro that the run leaves unexercised while the fail bits read clean
mbist-sim-skip:
	@log=$(NETSIM_BUILD)/mbist_skip.log; \
	if NETSIM_SKIP="$(MBIST_SKIP_MACRO) $(MBIST_SKIP_BIT)" bash tests/netsim/mbist_sim.sh $(MBIST_NETLIST) $(NETSIM_BUILD)/mbist_skip > $$log 2>&1; then \
	  echo "mbist-sim passed with $(MBIST_SKIP_MACRO) held off (see $$log)"; exit 1; \
	elif ! grep -qF "watch: $(MBIST_SKIP_MACRO) held off" $$log || \
	     [ "$$(grep -c '^mbist: .* not exercised in full' $$log)" != 1 ] || \
	     ! grep -qF "mbist: $(MBIST_SKIP_MACRO) port A not exercised in full" $$log || \
	     ! grep -q '^mbist: mbist_fail 0000000000000000$$' $$log || ! grep -q '^MBIST FAIL' $$log; then \
	  echo "mbist-sim failed without reporting $(MBIST_SKIP_MACRO) alone behind clean fail bits (see $$log)"; exit 1; \
	else \
	  echo "mbist-sim rejected the skipped macro: $$(grep -m1 '^mbist: .* not exercised in full' $$log)"; \
	fi
