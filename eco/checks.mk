# RELEASE 1.3 ECO: CHECKS OF THE PATCHED RTL
# The project's own checks of the RTL run on the patched copies under
# $(ECO_BUILD)/src, benches included, each into a folder of its own. The
# scripts default to rtl/ and the checkout's benches, which make xprop,
# latency, reset_edges and gates keep for release 1.2.
ECO_SOURCES = $(ECO_BUILD)/src
ECO_VERIF = $(ECO_BUILD)/verif
ECO_CHECK_ENV = RTL_DIR=$(ECO_SOURCES)/rtl BENCH_SOURCES=$(ECO_SOURCES)

.PHONY: eco_checks eco_xprop eco_latency eco_reset_edges eco_gates eco_ports eco_bench eco_mutants_coverage

eco_checks: eco_xprop eco_latency eco_reset_edges eco_gates eco_ports eco_clamp_edge

eco_xprop: eco_sources
	$(ECO_CHECK_ENV) bash scripts/check_xprop.sh -o $(ECO_VERIF)/xprop

eco_latency: eco_sources
	$(ECO_CHECK_ENV) bash scripts/check_latency.sh 21 $(ECO_VERIF)/latency

eco_reset_edges: eco_sources
	$(ECO_CHECK_ENV) bash scripts/check_reset_edges.sh -o $(ECO_VERIF)/reset_edges

eco_gates: eco_sources
	$(ECO_CHECK_ENV) bash scripts/check_clock_gates.sh -o $(ECO_VERIF)/clock_gates

# Every output port in every cycle of each locked bench run, at both periods,
# on rtl/ and on the patched RTL. A difference must be explained by one of the
# two changes of 1.3: make eco_ports [ECO_PORTS_OPTIONS="-r rtl_folder -m cand_valid"]
eco_ports: eco_sources
	ECO_SOURCES=$(ECO_SOURCES) bash scripts/check_eco_ports.sh -o $(ECO_VERIF)/ports $(ECO_PORTS_OPTIONS)

# Sign-off checks of the patched bench and RTL, as CI runs them
eco_bench: eco_sources
	signoff run signoff/peel_cfo_eco.toml -D grade=$(GRADE) --only lock,design,bench --out build/signoff/eco_bench

eco_mutants_coverage: eco_sources
	signoff run signoff/peel_cfo_eco.toml -D grade=$(GRADE) --only mutants,coverage -j 6 --out build/signoff/eco_mutants

# A slope clamped below 2^30, which only bit 29 of the solve's quotient flags
# (case saturate_edge), through the bench's clamped-slope test
.PHONY: eco_clamp_edge
eco_clamp_edge: eco_sources
	$(ECO_CHECK_ENV) bash scripts/check_clamp_edge.sh -o $(ECO_VERIF)/clamp_edge
