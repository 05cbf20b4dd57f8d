# RELEASE 1.5 FIX: CHECKS OF THE PATCHED RTL
# The project's own checks of the RTL run on the patched copies under
# $(FIX_SOURCES), benches, cases and model included, each into a folder of
# its own.
FIX_VERIF = $(FIX_BUILD)/verif
FIX_CHECK_ENV = RTL_DIR=$(FIX_SOURCES)/rtl BENCH_SOURCES=$(FIX_SOURCES)

.PHONY: fix_checks fix_xprop fix_latency fix_reset_edges fix_gates fix_ports fix_clamp_edge fix_model fix_commands \
        fix_bench fix_mutants_coverage

fix_checks: fix_xprop fix_latency fix_reset_edges fix_gates fix_ports fix_clamp_edge fix_model fix_commands

fix_xprop: fix_sources
	$(FIX_CHECK_ENV) bash scripts/check_xprop.sh -o $(FIX_VERIF)/xprop

fix_latency: fix_sources
	$(FIX_CHECK_ENV) bash scripts/check_latency.sh 21 $(FIX_VERIF)/latency

fix_reset_edges: fix_sources
	$(FIX_CHECK_ENV) bash scripts/check_reset_edges.sh -o $(FIX_VERIF)/reset_edges

fix_gates: fix_sources
	$(FIX_CHECK_ENV) bash scripts/check_clock_gates.sh -o $(FIX_VERIF)/clock_gates

# Every output port in every cycle of each locked bench run, at both periods,
# on rtl/ and on the RTL of 1.5. The judge explains the two changes of 1.3
# and the capturing flag of 1.5 in a read where 1.2 shows neither capture
# flag: make fix_ports [FIX_PORTS_OPTIONS="-m cand_valid"]
fix_ports: fix_sources
	ECO_SOURCES=$(FIX_SOURCES) PORTS_JUDGE_OPTIONS=--capture-busy bash scripts/check_eco_ports.sh -r $(FIX_SOURCES)/rtl -o $(FIX_VERIF)/ports \
	  $(FIX_PORTS_OPTIONS)

fix_clamp_edge: fix_sources
	$(FIX_CHECK_ENV) bash scripts/check_clamp_edge.sh -o $(FIX_VERIF)/clamp_edge

# Cases regenerated and replayed, and the model's own checks, on the copy
fix_model: fix_sources
	python3 $(FIX_SOURCES)/model/check_model.py

# HELD COMMAND WORD
# The bench with a check bound into the sequencer, on every run of both
# grades' design files: the held command word stays as taken until its
# decode, and an accepted START leaves the configuration that was sent with
# it. FIX_COMMANDS_RTL=build/eco/src/rtl runs it on the RTL of 1.4.
FIX_COMMANDS = $(FIX_VERIF)/commands
FIX_COMMANDS_RTL ?= $(FIX_SOURCES)/rtl
FIX_BENCH_FILES = peel_tb_ring_master.sv peel_tb_stream_source.sv peel_tb_peak_source.sv peel_tb_result_sink.sv \
                  peel_cfo_tb.sv

fix_commands: fix_sources
	rm -rf $(FIX_COMMANDS) && mkdir -p $(FIX_COMMANDS)
	sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
	  $(PLATFORM_DIR)/verilog/fakeram_256x64.v > $(FIX_COMMANDS)/fakeram_256x64.v
	verilator --binary --timing -j 4 --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style --top-module peel_cfo_tb --Mdir $(FIX_COMMANDS)/obj -o bench \
	  $(FIX_SOURCES)/tests/xprop/ICGx1_ASAP7_75t_L.sv $(FIX_COMMANDS)/fakeram_256x64.v \
	  $(FIX_SOURCES)/tb/macros/fakeram7_128x64.sv $(FIX_COMMANDS_RTL)/*.sv \
	  $(addprefix $(FIX_SOURCES)/tb/,$(FIX_BENCH_FILES)) $(FIX_SOURCES)/tests/commands/peel_command_check.sv \
	  > $(FIX_COMMANDS)/build.log 2>&1 || (tail -20 $(FIX_COMMANDS)/build.log; false)
	python3 -c 'import json, sys; [print(d["clocks"][0]["period_ns"], p) for d in map(json.load, map(open, sys.argv[1:])) for p in d["bench"]["plusargs"]]' \
	  fix/design_1v0.json fix/design_1v1.json > $(FIX_COMMANDS)/runs.txt
	index=0; failed=0; \
	while read -r period plusargs; do \
	  index=$$((index + 1)); log=$(FIX_COMMANDS)/run_$$index.log; \
	  timeout 300 $(FIX_COMMANDS)/obj/bench $$plusargs +period_ns=$$period > $$log 2>&1; \
	  echo "$$period $$plusargs: $$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1), $$(grep '^COMMAND CHECK' $$log)"; \
	  grep -q '%Error' $$log && grep -m 1 '%Error' $$log; \
	  [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '%Error' $$log \
	    && grep -q '^COMMAND CHECK .* 0 errors$$' $$log || failed=$$((failed + 1)); \
	done < $(FIX_COMMANDS)/runs.txt; \
	taken=$$(sed -n 's/^COMMAND CHECK \([0-9]*\) commands.*/\1/p' $(FIX_COMMANDS)/run_*.log | awk '{s += $$1} END {print s + 0}'); \
	starts=$$(sed -n 's/^COMMAND CHECK .* \([0-9]*\) STARTs.*/\1/p' $(FIX_COMMANDS)/run_*.log | awk '{s += $$1} END {print s + 0}'); \
	if [ $$index -gt 0 ] && [ $$failed -eq 0 ] && [ "$${starts:-0}" -gt 0 ]; then \
	  echo "check_commands: PASS $$index runs, $$taken commands taken, $$starts STARTs accepted"; \
	else \
	  echo "check_commands: FAIL $$failed of $$index runs, see $(FIX_COMMANDS)"; false; \
	fi

# Sign-off checks of the patched bench and RTL, as CI runs them
fix_bench: fix_sources
	signoff run signoff/peel_cfo_fix.toml -D grade=$(GRADE) --only lock,design,bench --out build/signoff/fix_bench

fix_mutants_coverage: fix_sources
	signoff run signoff/peel_cfo_fix.toml -D grade=$(GRADE) --only mutants,coverage -j 6 --out build/signoff/fix_mutants
