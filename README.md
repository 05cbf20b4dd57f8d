# Peel-CFO

Peel-CFO is the carrier-offset resolver of a 5G handset modem's band scanner.
It takes a 2,048-sample capture and up to 128 coarse FFT peaks, refines each
peak with a zoom mixer (four NCO and rotation-CORDIC lanes, decimation by 32)
and an eight-bin fine search with three-point interpolation, snaps it to the
band's synchronization raster, and fits the residuals against frequency to
find the reference-clock error. The error leaves as a retune word and corrects
the NCO words for an optional second pass. The block is one flat ASAP7 macro
at 1,105.92 MHz (`core_clk`), with a 100 MHz register ring (`ring_clk`) and
eight SRAM macros.

![Routed layout](runs/routed.png)

## Targets and results

Figures are from the flow of commit 704145e and the sign-off runs recorded in
`runs/signoff_1.rst`. Rows marked (flow) are the flow's own estimates, not
sign-off figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| `core_clk` setup at SS | WNS >= 0 at 904.2 ps | +88.5 ps placed, +8.7 ps after the tree | runs place-3, cts-2 (flow) |
| Setup at SS, sign-off | WNS >= 0 | +54.8 ps | sign-off run 1 |
| Hold, sign-off | WNS >= 0 | -10.5 ps (shift, FF), -4.9 ps (func, FF) | sign-off run 1, open |
| Throughput | <= 576 cycles per candidate | 550.48 | bench run `workload` |
| Mixer latency | <= 21 cycles | 20 | `make latency` |
| Outline | 1.6:1 at 52% | 1.600, 52.0% (core 195.21 x 122.04 um) | `make check_floorplan` |
| Placed cells | about 50,000 planned, 100,000 ceiling | 53,955 placed, 59,107 after the tree | runs place-3, cts-1 |
| SLVT share | <= 35% of cells | 0.9% after the tree | `make vt_mix` on cts-2 |
| Sliced registers on their sites | within 1 um | 4,524 of 4,524 after placement | `make check_floorplan` |
| `core_clk` insertion | <= 350 ps | 350 to 404 ps (mean 370) | run cts-2 (flow), open |
| `core_clk` skew | <= 80 ps | 53.5 ps | run cts-2 (flow) |
| Routing layers | M1 to M7 signals | M1 to M7 at placement | `make check_floorplan` |
| Static IR drop | <= 2% per rail | 2.62% VDD, 2.52% VSS | sign-off run 2, open |
| Coverage | 90% lines and branches | 99.9% lines, 99.4% branches | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | `signoff --only mutants` |

## Status

Closed: the specification, the reference model and its check, the full RTL
at four lanes, the self-checking testbench (all twelve runs pass), coverage
and mutants at their bars, the four-state and mixer-latency checks, the
constraints of both modes, and the flow through placement with the designed
floorplan, power grid, scan chains and sliced registers. CI runs all of this
(`make test`, about 15 minutes) and passes.

Open (each miss stands in `signoff/pending`):
- The first whole sign-off runs on the routed layout (`runs/signoff_1.rst`)
  pass lock, design, bench, coverage, mutants, gate-level simulation,
  equivalence, structure, crossings, size, placement, grid, macros, routing,
  LVS, parasitics, electrical, power, corners, SDC, constraints, exceptions
  and goals. They fail hold slack (by up to 10.5 ps at FF), the clock check
  (port skew and clock-pin slew), DRC (six markers at supply vias beside a
  bank), static IR drop (2.62% against 2%) and the RTL comparison. The
  design is not signed off.
- The clock tree misses the 350 ps insertion limit in the flow's estimate
  (404 ps, run cts-2), and no hold repair or ECO stage runs after routing.
- The `cand_valid`, `retune_valid`, `peak_ready` and `s_axis_tready` outputs
  pass through a reset mask after their registers, and `cand_ready` and
  `retune_ready` reach the sequencer through logic, so those ports are not
  registered right at the pin as the plan states.
- `test_mode` is read by no logic (listed with its reason).
- Two mutants of the general draw survive: the regression's clock-gate
  enable during reset (no state it leaves stale is ever read) and a clock
  gate's test enable, although the scan enable is held at 0.
- The RTL is not frozen, so the outline above is the trial netlist's.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file, top `peel_cfo` |
| `model/` | bit-exact reference model, case generator and the model's own check |
| `tb/` | self-checking top-level testbench and the model of the 128x64 SRAM |
| `tests/` | generated cases (`tests/cases/`), four-state and latency benches |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with the slice site map |
| `scripts/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, layout picture and report excerpts |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 with NumPy, GNU
make and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only
`signoff run signoff/peel_cfo.toml` ending in SIGNOFF PASS means signed off.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command of CI: sign-off checks `lock,design,bench`, mutants and coverage, the model's check, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make model` | the model's check against the committed cases |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/flow/` |
| `make route` | clock tree and routing after placement |
| `make signoff` | the whole flow and the complete sign-off run |

`build/` is scratch and never committed.
