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

Figures are from sign-off run 5 (`runs/signoff_2.rst`), which ended in
SIGNOFF PASS, and the project's own checks on the same layout, built by the
flow of commit a632893 from the frozen RTL.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, every mode and corner | WNS >= 0 | +98.4 ps | sign-off run 5 |
| Hold, every mode and corner | WNS >= 0 | +4.2 ps | sign-off run 5 |
| Clock checks (port skew, clock-pin slew) | per the limits | pass | sign-off run 5 |
| `core_clk` insertion at SS | <= 350 ps | 324.4 ps (SRAM clock pins included) | `make check_clock` |
| `core_clk` skew | <= 80 ps at every corner | 78.4 ps SS, 59.0 TT, 47.5 FF | `make check_clock` |
| Static IR drop | <= 2% per rail | 1.89% (13.2 mV) worst rail | sign-off run 5 |
| DRC, LVS, routing | no marker | pass (DRC on 52 of 260 windows) | sign-off run 5 |
| Throughput | <= 576 cycles per candidate | 550.48 | sign-off run 5, bench run `workload` |
| Mixer latency | <= 21 cycles | 20 | `make latency` |
| Outline | 1.6:1 at 52% | core 195.264 x 122.040 um, die 199.584 x 126.360 um | `runs/outline.rst`, `make check_floorplan` |
| Cells | about 50,000 planned, 100,000 ceiling | 54,284 synthesized, 57,085 placed | sign-off run 5, run place-4 |
| SLVT share | <= 35% of cells | 0.8% (536 of 64,753) | `make vt_mix` |
| Sliced registers on their sites | within 1 um | all, fixed at their sites | `make check_floorplan` |
| Scan chains | shift through every chain | 8 of 8 | `make scan` |
| Power | | 71.5 mW (workload, TT) | sign-off run 5 |
| Coverage | 90% lines and branches | pass | sign-off run 5 |
| Mutants | 85% of 30, 70% of 20 | pass | sign-off run 5 |

## Status

The RTL is frozen, and its outline is fixed (`runs/outline.rst`).

Closed: the specification, the reference model and its check, the RTL at
four lanes, the self-checking testbench, coverage and mutants, the
constraints of both modes, and the flow from synthesis to GDS with its ECO
stage (`make eco`) and the hand-off views (`make views`). Sign-off run 5
passes every check (SIGNOFF PASS, pending list empty), and the project's
clock, scan, Vt, floorplan, four-state and latency checks pass on the same
layout. CI (`make test`) runs the testbench, mutants, coverage, the model's
check, the four-state and latency checks, the flow through placement with
`signoff run --early`, and the floorplan and scan checks.

Open:
- The DRC deck ran on 52 of the die's 260 windows; the others were not
  checked.
- Route-4 took 5,621 hold buffers after global route at a 20 ps margin, most
  on scan paths between flops whose clocks arrive apart. Stitching the chains
  by clock arrival would need far fewer; not tried.
- The ECO stage routes the whole block again when it changes anything, since
  the detailed router did not take a partly routed database (`runs/eco_1.rst`).
  The recorded layout (eco-3) extracted inside its functional pass, before
  extraction moved to a session of its own.
- The handshake outputs `cand_valid`, `retune_valid`, `peak_ready`,
  `s_axis_tready` and `ring_out_valid` pass a reset mask after their
  registers, and `cand_ready` and `retune_ready` reach their registers
  through a few gates (`doc/integration.rst`).
- `test_mode` is read by no logic (listed with its reason).
- Two mutants of the general draw survive: the regression's clock-gate
  enable during reset and a clock gate's test enable.
- The Liberty views leave out the 5% derates, so their input setup and hold
  read 12 to 24 ps better than flat timing; the LEF obstructs M8 and M9 over
  the whole block.
- File dates drive make, so after a checkout every stage runs again.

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
| `make eco` | extraction, SRAM clock buffers and hold repair on the routed database, routed again if changed |
| `make finish` | fill, DEF, netlist, GDS and SPEF |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode |
| `make check_clock`, `make scan` | `core_clk` insertion and skew, and the scan shift through every chain |
| `make signoff` | the whole flow, the complete sign-off run and the project's own checks |

`build/` is scratch and never committed.
