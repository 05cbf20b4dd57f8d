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

Release 1.0 is the commit tagged `v1.0`, the one that last changed this
paragraph. Its figures come from sign-off run 6, a whole `make signoff` of
the flow of commit d149de6 from a clean build (`runs/signoff_3.rst`), in
which the sign-off command ended in SIGNOFF PASS with the pending list
empty, and from the project's own checks on the same layout. The release
run (`signoff run --release`) on that layout also ended in SIGNOFF PASS,
with nothing open and nothing left unrun.

The RTL and constraints of the release are those of commit d149de6, and so
is the flow but for one later change: the ECO stage's fallback to a full
route became a run of its own (`ECO_FULL_ROUTE=1`), since a second detailed
route in the same session kept the first one's markers (`runs/eco_2.rst`).
Run 6 did not take the fallback, and on its path both versions run the same
commands. The other commits after d149de6 change only records and
documents. The `make signoff` of run 6 stopped at its views target, because
a second session was writing two of the Liberty views at the same time;
`make check_views` then wrote every view again by itself, byte for byte the
same, and passed.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode and corner | WNS >= 0 | +63.8 ps | sign-off run 6 |
| Hold, every mode and corner | WNS >= 0 | +5.3 ps | sign-off run 6 |
| Clock checks (port skew, clock-pin slew) | per the limits | pass | sign-off run 6 |
| `core_clk` insertion at SS | <= 350 ps | 295.6 ps (SRAM clock pins included) | `make check_clock`, run 6 |
| `core_clk` skew | <= 80 ps at every corner | 64.0 ps SS, 50.8 TT, 43.6 FF | `make check_clock`, run 6 |
| Static IR drop | <= 2% per rail | 1.89% (13.2 mV, VSS); VDD 1.40% worst rail | sign-off run 6 |
| DRC, LVS, routing | no marker | pass (DRC on 52 of 260 windows) | sign-off run 6 |
| Throughput | <= 576 cycles per candidate | 550.48 | sign-off run 6, bench run `workload` |
| Mixer latency | <= 21 cycles | 20 | `make latency`, run 6 |
| Outline | die area <= 25,220 um2, 1.6:1 at 52% | die 199.584 x 126.360 um (25,219.4 um2), core 195.264 x 122.040 um | sign-off run 6, `make check_floorplan` |
| Cells | about 50,000 planned, 100,000 ceiling | 54,284 synthesized, 56,579 in the final layout (64,753 in run 5) | sign-off run 6, `make vt_mix` |
| Hold buffers | | 1,949 (1,891 after the tree, 36 at global route, 22 in the ECO stage), against 10,160 in run 5 | run flow-6 (`runs/hold_1.rst`) |
| SLVT share | <= 35% of cells | 1.0% (558 of 56,579) | `make vt_mix`, run 6 |
| Sliced registers on their sites | within 1 um | 4,524 of 4,524, placed and final | `make check_floorplan` (placed), `make check_slices` (final), run 6 |
| Scan chains | shift through every chain | 8 of 8 | `make scan`, run 6 |
| Power | | 70.8 mW (workload, TT) | sign-off run 6 |
| Coverage | 90% lines and branches | pass | sign-off run 6 |
| Mutants | 85% of 30, 70% of 20 | pass, 28 of 30 and 20 of 20 | sign-off run 6 |

Before this release, sign-off run 5 (flow of commit a632893) passed with
10,160 hold buffers, setup +98.4 ps, hold +4.2 ps and a skew of 78.4 ps at
SS (`runs/signoff_2.rst`). `runs/signoff_3.rst` compares the two.

## Status

The RTL is frozen, and its outline is fixed (`runs/outline.rst`).

Closed: the specification, the reference model and its check, the RTL at
four lanes, the self-checking testbench, coverage and mutants, the
constraints of both modes, and the flow from synthesis to GDS, with scan
chains stitched again by clock leaf after the tree (`runs/hold_1.rst`), the
SRAM clock buffers built in the tree, and an ECO stage that routes only the
nets it touched (`runs/eco_2.rst`). Make rebuilds a stage when the content
of its inputs changes (`runs/rebuild_1.rst`). The hand-off views carry the
sign-off derates and are held to the layout and to flat timing by
`make check_views` (`runs/views_1.rst`, `doc/integration.rst`). Each of the
project's own checks was seen to fail on a bad input (`runs/checks_1.rst`).

Open:
- The DRC deck of the sign-off command examines 52 of the die's 260
  windows; the others were not checked.
- The port and scan-enable hold classes and the SRAM inputs still take most
  of the 1,949 hold buffers: their budgets count from the
  registers' mean clock arrival with the 5% derate on the whole clock path,
  and the SRAM model asks 50 ps of hold (`runs/hold_1.rst`).
- The detailed router of the ECO stage still works over the whole block
  (about 20 minutes), although it changes only the touched nets and a few
  neighbours (`runs/eco_2.rst`). When it stops or leaves violations, the
  stage fails and the full route must be asked for by `ECO_FULL_ROUTE=1`;
  that path ran once on the inputs of trial eco-4 and ended clean, but not
  in a sign-off run.
- The handshake outputs `cand_valid`, `retune_valid`, `peak_ready`,
  `s_axis_tready` and `ring_out_valid` pass a reset mask after their
  registers, and `cand_ready` and `retune_ready` reach their registers
  through a few gates (`doc/integration.rst`).
- `test_mode` is read by no logic (listed with its reason).
- Two mutants of the sign-off command's draw survive (the regression's
  clock-gate enable during reset, and a clock gate's test enable). Neither
  changes a port of the block, so no test of the sign-off bench can see
  them. `make gates` catches both changes on the RTL, but it is the
  project's own bench and not part of the command's mutant count.
- The SRAM views are typical only, and paths through them are estimates.
  The SRAM cells are empty in the GDS.
- The shift mode has no Liberty model.
- The clock check extracts the database again to hold the SPEF to it; a
  change to the finish stage's extraction must be made in the check too.

## Release 1.0

Release 1.0 contains the frozen RTL and its testbench, the constraints of
the functional and shift modes, the flow that rebuilds the layout from a
clean checkout (`make signoff`), and the hand-off views that `make views`
writes from it: GDS, LEF, Liberty at SS, TT and FF with early libraries,
netlist, SPEF, SDC of each mode, the scan chain order, the slice placement
script with its site map, and the sign-off figures. Chip integration reads
`doc/integration.rst`. The known limits are the open items above.

The reproduction of sign-off run 5's figures by `make signoff` from a clean
checkout of commit 3470be9 is compared in `runs/signoff_3.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file, top `peel_cfo` |
| `model/` | bit-exact reference model, case generator and the model's own check |
| `tb/` | self-checking top-level testbench and the model of the 128x64 SRAM |
| `tests/` | generated cases (`tests/cases/`), four-state, latency and clock-gate benches |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with the slice site map |
| `scripts/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, layout picture and report excerpts |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module,
Python 3 with NumPy, GNU make and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Only `signoff run
signoff/peel_cfo.toml` ending in SIGNOFF PASS means signed off.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command of CI: sign-off checks `lock,design,bench`, mutants and coverage, the model's check, the four-state, latency and clock-gate benches, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make model` | the model's check against the committed cases |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/flow/` |
| `make route` | clock tree (with the scan chains stitched again) and routing after placement |
| `make eco` | extraction, hold repair in both modes on the routed database, and routing of the touched nets |
| `make finish` | fill, DEF, netlist, GDS and SPEF |
| `make views`, `make check_views` | hand-off views in `build/views/`, and their check against the layout and flat timing |
| `make check_clock`, `make scan`, `make check_slices` | `core_clk` insertion and skew, the scan shift through every chain, and the sliced registers on the final layout |
| `make signoff` | the whole flow, the complete sign-off run and the project's own checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |

A stage runs again when the content of its inputs changes, so a new
checkout over a kept `build/` runs nothing. `build/` is scratch and never
committed.
