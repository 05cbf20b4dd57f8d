# Peel-CFO

Peel-CFO is the carrier-offset resolver of a 5G handset modem's band scanner.
It takes a 2,048-sample capture and up to 128 coarse FFT peaks, refines each
peak with a zoom mixer (four NCO and rotation-CORDIC lanes, decimation by 32)
and an eight-bin fine search with three-point interpolation, snaps it to the
band's synchronization raster, and fits the residuals against frequency to
find the reference-clock error. The error leaves as a retune word and corrects
the NCO words for an optional second pass. The block is one flat ASAP7 macro
with a 100 MHz register ring (`ring_clk`) and eight SRAM macros. Its core
clock (`core_clk`) comes in two speed grades of one layout: 1,105.92 MHz
(grade 1v0) and 1,228.80 MHz (grade 1v1), nine and ten times the sample rate.
A pass of 128 candidates, from its first bank read to its last table write,
takes at most 66.7 us at 1v0 and 60.0 us at 1v1 by the specification. In the
sign-off bench's workload it takes 70,461 cycles (550.48 a candidate), 63.7 us
at 1v0 and 57.3 us at 1v1 (sign-off runs spares-1v0-1 and spares-1v1-1).
Release 1.3 accepts START only with a stored capture and flags a clamped
slope in STATUS, as an ECO on the layout of release 1.2, and release 1.4 adds
spare cells to the layout of 1.3, so that a later fix can be made in the
metal layers alone. Release 1.5 runs a START that arrives as a run ends on
its own configuration, shows a capture flag in STATUS in every cycle of a
capture, and puts the synchronizer flops back on LVT, as an ECO on the
layout of 1.4 that uses its spares. Release 1.6 adds an M6 landing at each
of the 68 supply via stacks over the banks whose V5 and V6 pads cross and
break the kit's rule M6.AUX.3 in the layouts of 1.2 to 1.5, as a
metal-only ECO on the layout of 1.5. It keeps every figure of 1.5, passes the bend
check over the whole die, and is signed off at both grades (sign-off runs
landing-1v1-1 and landing-1v0-1).

![Placement of release 1.4, with the 49 clusters of spare cells highlighted](runs/spares.png)

## Releases

| Release | Commit | Signed off by | Record |
|---|---|---|---|
| 1.0 | e9b05ec (flow of d149de6) | run 6 | `runs/signoff_3.rst` |
| 1.1 | 5082366 | runs 1v1-7, 1v0-7 | `runs/signoff_4.rst` |
| 1.2 | aee7c39 | runs 1v1-8, 1v0-8 | `runs/signoff_5.rst` |
| 1.3 | adf0a32 | runs eco-1v1-1, eco-1v0-1 | `runs/signoff_6.rst` |
| 1.4 | 87864c3 | runs spares-1v1-1, spares-1v0-1 | `runs/spares_2.rst` |
| 1.5 | ad50b9d | runs fix-1v1-1, fix-1v0-1 | `runs/fix_2.rst` |
| 1.6 | 190d74d | runs landing-1v1-1, landing-1v0-1 | `runs/landing_1.rst` |

Release 1.6 keeps every cell, signal wire and via of 1.5 and adds supply
metal on M6 alone. The grid stage of 1.2 (`flow/sram_straps.tcl`) stands
the M8 straps that it adds over the banks on stacks of three vias with no
M6 landing, so at each of the 68 stacks the V5 pad (0.046 x 0.522 um) and
the V6 pad (0.054 x 0.500 um) cross, and the kit's rule M6.AUX.3 (M6 may
not bend) marks the four inner corners. The sign-off command's deck reads
52 of the die's 260 windows, and none of its runs drew one of these stacks.
`make bends` runs the deck's bend rules of M4 to M7 over the whole final
GDS, and finds the 272 markers in each layout of 1.2 to 1.5 rebuilt with
its recorded digest (`signoff/pending`). The grid script is frozen with 1.2, so
the fix is a script on the final database of 1.5 (`landing/1_landings.tcl`,
`landing/landing.mk`), with its own configuration,
`signoff/peel_cfo_landing.toml`, which freezes every layer but M6 and the
netlist, placement, pins, outline and clock tree against 1.5, allows no
cell change, and allows the two supply nets alone to be rerouted. Make
rebuilt 1.2 to 1.5 from an empty build folder, each with its recorded
digest, and built 1.6 on 1.5: 68 rectangles of 0.054 x 0.522 um added on
M6, and no bend marker on M4 to M7 over the whole die. Sign-off runs landing-1v1-1
and landing-1v0-1 passed with 29 checks each, the frozen table and goals
included (no cell added, removed, moved or resized; two nets rerouted, VDD
and VSS), and their 16 recorded figures equal 1.5's at each grade; the
release runs passed with 30 checks and nothing open, every project
check of the layout passes, and its views equal 1.5's but for the GDS,
a comment line of each Liberty view and the SPEF's date line
(`runs/landing_1.rst`). Its flow is commit
190d74d, and its records are in the commits up to the one that last
changed this paragraph. No whole `make signoff` from a clean checkout has
run for 1.6.

![The supply via stack at (2.46, 17.96) um in the final GDS of 1.5 (left) and 1.6 (right): M6 outline in white over the V5 cuts; in 1.5 the two pads step at four inner corners, in 1.6 one rectangle covers both (`make landing_picture`)](runs/landing.png)

Release 1.5 changes the sequencer through `fix/rtl.patch`, applied after
1.3's patches: the configuration registers load in the cycle that accepts a
START, from the held command word, so a START that arrives as the previous
run delivers its last output runs on its own configuration, and STATUS bit 0
and the CAPTURE and START decode read one capture-busy term, so STATUS shows
`capturing` or `captured` in every cycle after a CAPTURE is accepted. The
ECO stage of the flow had moved the 16 synchronizer flops to RVT with the
other flops, and 1.5 puts them back on LVT and marks them `dont_touch`. The
bench of 1.5 (`fix/tb.patch`, `fix/tests.patch`) adds the tests
`late_start` and `capture_flags`, which fail on the RTL of 1.4 and pass on
1.5's at both grades, and a bound check of the held command word (`make
fix_commands`, `runs/fix_1.rst`). Releases 1.2 to 1.4 stay as they are, so
that make rebuilds 1.4's final database and checks it against
`fix/digests.txt` before the edit `fix/1_edit.tcl`, which takes a NAND3, an
inverter and an OR2 of the spares, swaps the 16 flops and routes the
touched nets, followed by the flow's extraction, a hold pass of its own and
the flow's ECO and finish stages (`fix/layout.mk`). Its sign-off
configuration, `signoff/peel_cfo_fix.toml`, has the locked limits, the
synthesized netlist of 1.5 as the equivalence reference, a frozen table
against 1.4 (base layers, ports, placement, pins, pin order, outline and
clock tree, the 16 flops excepted) and goals of no cell added, removed or
moved, 16 resized and at most 100 nets rerouted. The edit took
`spare_35_nand3_1`, `spare_35_inv_2` and `spare_47_or2_1`, touched 12
nets, and 65 nets were rerouted; no hold buffer was needed, and every
target of 1.4 holds at both grades (sign-off runs fix-1v1-1 and fix-1v0-1,
SIGNOFF PASS with 29 checks, every project check of the layout passing,
`runs/fix_2.rst`). Make rebuilt 1.2, 1.3 and 1.4 for it from an empty build
folder in 3 h 18 min, each final database with its recorded digest. Its
flow is commit ad50b9d, and its records are in the commits up to
the one that last changed this paragraph. No whole `make signoff` from a
clean checkout has run for 1.5.

    git checkout ad50b9d && make signoff GRADE=1v1 SIGNOFF_FLAGS=--record

This rebuilds release 1.2 from a clean checkout and signs it off, then 1.3,
1.4 and 1.5, each on the one before and each with its own sign-off run.
The scripts of the metal-only trial on 1.4 (`spare/select_fix.tcl`,
`spare/metal_fix.tcl`, `spare/trial_fix.txt` and
`signoff/peel_cfo_spares_trial.toml`) are not part of the layout of 1.5 nor
of CI; `make spare_trial` runs them at commit 15693c5 (`runs/spares_3.rst`).

Release 1.4 is the function and the layout of release 1.3 with 1,568 spare
cells: 1,372 gates, buffers and scan flops in 49 clusters, each within 25 um
of every placed cell of 1.3, and 196 tie cells (the plan is in
the specification, section Spare cells). Release 1.3's RTL, flow, patches, ECO
scripts and sign-off configurations stay as they are, so that make rebuilds
1.3's final database (1.2's, then the ECO of 1.3), and checks it against
the recorded digest (`spare/digests.txt`) before the spare edit
`spare/1_spares.tcl` runs on it, followed by the flow's extraction, a hold
pass of its own and the flow's ECO and finish stages (`spare/spare.mk`).
Release 1.4 has its own sign-off configuration per grade,
`signoff/peel_cfo_spares.toml`, with 1.3's RTL, bench and netlist, the
locked limits, a frozen table against 1.3's database (ports, logic,
netlist, clock tree, placement, pins, pin order, outline, with only the
spares and ties excepted) and goals on the added, removed, moved and
resized cells and the rerouted nets. It added 1,568 cells and moved,
removed and resized none, no hold buffer was needed, 608 nets were rerouted, and every target of 1.3
holds at both grades (sign-off runs spares-1v1-1 and spares-1v0-1, SIGNOFF
PASS with 29 checks, every project check of the layout passing, the view
check after a fix of its own for open output pins, `runs/spares_2.rst`).
Its flow is commit 87864c3, and its records are in the commits up to the one that last changed this paragraph. The database
of 1.3 that it started from was make's rebuild from a kept build of 1.2,
with the recorded digest, and was signed off again with 1.3's own
configuration (`runs/spares_1.rst`). Each grade's release run of 1.4's
configuration on that layout (`--release`) passed 30 checks with nothing
open. No whole `make signoff` from a clean checkout has run for 1.4.

    git checkout 87864c3 && make signoff GRADE=1v1 SIGNOFF_FLAGS=--record
    git checkout 87864c3 && make signoff GRADE=1v0 SIGNOFF_FLAGS=--record

Each of these rebuilds release 1.2 from a clean checkout, signs it off,
builds the ECO of 1.3 and signs it off, then adds the spares and signs
1.4 off.

Release 1.3 changes two rules of the function as an ECO on the final
layout of 1.2: a START is accepted only when a full capture is stored, and
STATUS bit 19 (`saturated`) shows that the last solve clamped the slope.
The RTL, flow scripts and constraints of 1.2 stay as they are, so that make
rebuilds 1.2's final database; the change is a set of patches in `eco/`
that make applies to a copy under `build/eco/src`, and the layout change is
the ECO script `eco/1_edit.tcl` on that database, followed by the flow's
own extraction, a hold pass of its own, the flow's ECO routing and finish
(`eco/eco.mk`). The ECO has its own sign-off configuration per grade,
`signoff/peel_cfo_eco.toml`, with the same locked limits, a frozen table
against 1.2's database and the ECO's goals. It added 18 cells and moved,
removed and resized none, and the LEF is 1.2's shape for shape. Its flow
is commit adf0a32, and its records, the CI change and two test additions
made after it (commits 69404fc and 8b309f9) are in the commits up to the
one that last changed this paragraph. Its figures come from two whole
`make signoff` runs, one per grade, each started from a clean build of commit adf0a32 in a clone of its
own: each rebuilt the final database of 1.2 byte for byte as run 8 had it,
signed it off again (runs 1v1-9 and 1v0-9, SIGNOFF PASS, the rows of
`runs/signoff.csv` unchanged), built the ECO on it and signed the ECO off
(runs eco-1v1-1 and eco-1v0-1, SIGNOFF PASS with 29 checks), and each
grade's release run of the ECO configuration on that layout passed 30
checks with nothing open (`runs/signoff_6.rst`). Two clean builds of
commit 8b309f9, which holds the test additions, rebuilt 1.2 byte for byte
and signed it off again (runs 1v1-10 and 1v0-10, SIGNOFF PASS, every
project check of 1.2 passing), and were stopped during the ECO's routing
stage, before the ECO's sign-off, since they could not end within the
working time (`runs/signoff_7.rst`).

    git checkout adf0a32 && make signoff GRADE=1v1 SIGNOFF_FLAGS=--record
    git checkout adf0a32 && make signoff GRADE=1v0 SIGNOFF_FLAGS=--record

Each of these rebuilds release 1.2 from a clean checkout, signs it off,
then builds the ECO on its final database and signs that off.

Release 1.2 recovers standard-cell power at both grades as a drop-in for
1.1: the same LEF, ports, function and cycle behaviour, with new timing and
power views. Its flow is commit aee7c39; its records and documents, one
check added to the clock-gate bench and one measuring script are in the
commits after it, up to the one that last changed this paragraph. Its figures come from two whole `make signoff`
runs, one per grade, each started from a clean build of commit aee7c39 in
a clone of its own (sign-off runs 1v1-8 and 1v0-8, `runs/signoff_5.rst`),
and from each grade's release run on that layout. A first pair of clean
builds, of commit df90ec0, missed one hold endpoint by 1.6 ps and failed
two of the project's checks; the fixes are in aee7c39, and both builds were
started again from clean (`runs/signoff_5.rst`).

    git checkout aee7c39 && make signoff GRADE=1v1 SIGNOFF_FLAGS=--record
    git checkout aee7c39 && make signoff GRADE=1v0 SIGNOFF_FLAGS=--record

Release 1.1 is the flow of commit 5082366, with its records up to commit
4f9df81, signed off by runs 1v1-7 and 1v0-7 (`runs/signoff_4.rst`). It
stays buildable from its own commit:

    git checkout 5082366 && make signoff GRADE=1v1 SIGNOFF_FLAGS=--record

Release 1.0 is commit e9b05ec, signed off at 1,105.92 MHz by sign-off run 6
(flow of commit d149de6, `runs/signoff_3.rst`):

    git checkout e9b05ec && make signoff SIGNOFF_FLAGS=--record


### One layout for both grades

The flow builds one layout at the 1v1 period (813.8 ps), and each grade is
signed off on it by its own run, with its own design file
(`design.json`, `design_1v1.json`), SDC period and power. A grade is then a
speed bin of the same macro: GDS, LEF, netlist, SPEF and Liberty are the
same for both (GDS and SPEF but for their time stamps, Liberty within
0.001 ps), only the SDC and the sign-off figures that depend on the period
differ, and a chip can take either grade without a new abstract.
It also takes one flow run, not two, and the slower grade keeps the whole
90.4 ps of the faster period as margin. The cost is that grade 1v0 carries
the repair and the power of a layout closed at 813.8 ps.

`GRADE` (1v0 by default) selects the sign-off variant
(`signoff run signoff/peel_cfo.toml -D grade=1v1`), the views folder
(`build/views/1v1/`) and the period that the checks on the final layout read.
No flow stage reads it: the stages are the same for both grades by design,
and what depends on the grade (views, sign-off output, the views' stamp) has
a folder and stamp of its own, so changing the grade never reuses a result
built for the other one.

## Targets and results

Figures of release 1.6 come from the sign-off runs landing-1v1-1 and
landing-1v0-1 (flow of commit 190d74d, `runs/landing_1.rst`), those of
release 1.5 from the sign-off runs fix-1v1-1 and fix-1v0-1
(flow of commit ad50b9d, `runs/fix_2.rst`), those of release 1.4 from the sign-off runs spares-1v1-1 and
spares-1v0-1 (flow of commit 87864c3, `runs/spares_2.rst`), those of
release 1.3 from the ECO's sign-off runs eco-1v1-1 and
eco-1v0-1 (flow of commit adf0a32, `runs/signoff_6.rst`), those of release
1.2 from sign-off runs 1v1-8 and 1v0-8 (flow of
commit aee7c39, `runs/signoff_5.rst`, `runs/power_2.rst`), those of release
1.1 from runs 1v1-7 and 1v0-7 (flow of 5082366, `runs/signoff_4.rst`) and
those of release 1.0 from run 6 (flow of d149de6, `runs/signoff_3.rst`).
Checks on the layout alone (clock tree, scan, slices, floorplan, Vt mix)
give one figure for both grades of a release.

| Target | Limit | 1.0 (run 6) | 1.1, 1v0 (run 1v0-7) | 1.1, 1v1 (run 1v1-7) | 1.2, 1v0 (run 1v0-8) | 1.2, 1v1 (run 1v1-8) | 1.3, 1v0 (run eco-1v0-1) | 1.3, 1v1 (run eco-1v1-1) | 1.4, 1v0 (run spares-1v0-1) | 1.4, 1v1 (run spares-1v1-1) | 1.5, 1v0 (run fix-1v0-1) | 1.5, 1v1 (run fix-1v1-1) | 1.6, 1v0 (run landing-1v0-1) | 1.6, 1v1 (run landing-1v1-1) |
|---|---|---|---|---|---|---|---|---| --- | --- | --- | --- | --- | --- |
| `core_clk` period | 904.2 ps (1v0), 813.8 ps (1v1) | 904.2 ps | 904.2 ps | 813.8 ps | 904.2 ps | 813.8 ps | 904.2 ps | 813.8 ps | 904.2 ps | 813.8 ps | 904.2 ps | 813.8 ps | 904.2 ps | 813.8 ps |
| Sign-off verdict | SIGNOFF PASS | PASS, 28 checks | PASS, 27 checks | PASS, 27 checks | PASS, 28 checks | PASS, 28 checks | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks |
| Release run | SIGNOFF PASS, nothing open | | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks | PASS, 30 checks | PASS, 30 checks | PASS, 30 checks | PASS, 30 checks | PASS, 30 checks | PASS, 30 checks |
| Setup, every mode and corner | WNS >= 0 | +63.8 ps | +113.1 ps | +22.7 ps | +118.3 ps | +27.9 ps | +118.2 ps | +27.8 ps | +118.1 ps | +27.7 ps | +117.5 ps | +27.1 ps | +117.5 ps | +27.1 ps |
| Hold, every mode and corner | WNS >= 0 | +5.3 ps | +5.9 ps | +5.9 ps | +8.0 ps | +8.0 ps | +7.9 ps | +7.9 ps | +8.3 ps | +8.3 ps | +8.1 ps | +8.1 ps | +8.1 ps | +8.1 ps |
| Standard-cell power (workload, TT) | 1.2 to 1.4: <= 90% of 1.1 (28.82 mW at 1v0, 31.76 mW at 1v1) | | 32.02 mW | 35.29 mW | 27.56 mW | 30.35 mW | 27.56 mW | 30.35 mW | 27.74 mW | 30.55 mW | 27.74 mW | 30.55 mW | 27.74 mW | 30.55 mW |
| Power (workload, TT) | | 70.8 mW | 71.1 mW | 76.3 mW | 66.6 mW | 71.4 mW | 66.6 mW | 71.4 mW | 66.8 mW | 71.6 mW | 66.8 mW | 71.6 mW | 66.8 mW | 71.6 mW |
| Static IR drop | <= 2% per rail | VSS 1.89%, VDD 1.40% | VSS 1.35%, VDD 1.33% | VSS 1.43%, VDD 1.41% | VSS 1.35%, VDD 1.33% | VSS 1.43%, VDD 1.41% | VSS 1.35%, VDD 1.33% | VSS 1.43%, VDD 1.41% | VSS 1.35%, VDD 1.33% | VSS 1.43%, VDD 1.41% | VSS 1.35%, VDD 1.33% | VSS 1.43%, VDD 1.41% | VSS 1.35%, VDD 1.33% | VSS 1.43%, VDD 1.41% |
| `core_clk` insertion, SS / TT / FF | <= 350 ps at every corner | 295.6 / 238.8 / 208.9 ps | 297.5 / 241.5 / 211.9 ps | same layout | 328.0 / 256.0 / 217.1 ps | same layout | 328.5 / 256.3 / 217.4 ps | same layout | 330.3 / 256.8 / 217.5 ps | same layout | 330.4 / 256.8 / 217.6 ps | same layout | 330.4 / 256.8 / 217.6 ps | same layout |
| `core_clk` skew, SS / TT / FF | <= 80 ps at every corner | 64.0 / 50.8 / 43.6 ps | 49.0 / 46.2 / 45.4 ps | same layout | 57.2 / 42.0 / 36.3 ps | same layout | 57.6 / 42.3 / 36.6 ps | same layout | 59.1 / 42.6 / 36.8 ps | same layout | 59.1 / 42.5 / 36.7 ps | same layout | 59.1 / 42.5 / 36.7 ps | same layout |
| Throughput | <= 576 cycles per candidate | 550.48 | 550.48 | 550.48 | 550.48 | 550.48 | 550.48 | 550.48 | 550.48 | 550.48 | 550.48 | 550.48 | 550.48 | 550.48 |
| Outline | die <= 25,220 um2 | 25,219.4 um2 | 25,219.4 um2 | 25,219.4 um2 | 25,219.4 um2 | 25,219.4 um2 | 25,219.4 um2 | 25,219.4 um2 | 25,219.4 um2 | 25,219.4 um2 | 25,219.4 um2 | 25,219.4 um2 | 25,219.4 um2 | 25,219.4 um2 |
| Cells in the final layout | 100,000 ceiling | 56,579 (54,284 synthesized) | 56,940 (54,313 synthesized) | same layout | 57,650 (54,472 synthesized) | same layout | 57,668 (18 added by the ECO) | same layout | 59,236 (1,568 spares and ties) | same layout | 59,236 (3 spares taken, 16 flops swapped to LVT) | same layout | 59,236 (none added; 68 M6 landings on the supply nets) | same layout |
| SLVT share | <= 35% of cells | 1.0% (558) | 1.0% (575 of 56,940) | same layout | 0.1% (63 of 57,650; 9,923 RVT flops) | same layout | 0.1% (63 of 57,668) | same layout | 0.1% (63 of 59,236) | same layout | 0.1% (63 of 59,236; synchronizer stages LVT) | same layout | 0.1% (63 of 59,236) | same layout |
| Hold buffers | | 1,949 | 2,177 (2,109 after the tree, 49 at global route, 19 in the ECO stage) | same layout | 2,559 (2,363, 149, 47) | same layout | 2,562 (3 added by the ECO) | same layout | 2,562 (none added) | same layout | 2,562 (none added) | same layout | 2,562 (none added) | same layout |
| Sliced registers on their sites | within 1 um | 4,524 of 4,524 | 4,524 of 4,524 | same layout | 4,524 of 4,524 | same layout | 4,524 of 4,524 | same layout | 4,524 of 4,524 | same layout | 4,524 of 4,524 | same layout | 4,524 of 4,524 | same layout |
| Scan chains | shift through every chain | 8 of 8 | 8 of 8 | same layout | 8 of 8 | same layout | 8 of 8 (chains 0, 2, 5 and 6 one flop longer) | same layout | 8 of 8 (1.3's chains; 196 spare flops off them) | same layout | 8 of 8 (1.3's chains) | same layout | 8 of 8 (1.3's chains) | same layout |
| Handshake ports around each reset | the interface's edges | not checked | 17 of 17 cases | same RTL | 17 of 17 cases | same RTL | 17 of 17 cases (patched RTL) | same RTL | 1.3's RTL | same RTL | 17 of 17 cases (RTL of 1.5) | same RTL | 1.5's RTL | same RTL |
| Ports against 1.1 | every port in every cycle | | | | 24 of 24 bench runs equal | same RTL | against 1.2: 24 of 24 runs, every difference explained | same RTL | 1.3's RTL | same RTL | against 1.2: 24 of 24 runs, every difference explained | same RTL | 1.5's RTL | same RTL |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | pass, 28 of 30, 20 of 20 | pass, 28 of 30, 20 of 20 | pass, 28 of 30, 20 of 20 | pass, 28 of 30, 19 of 20 | pass, 28 of 30, 19 of 20 | pass, 28 of 30, 19 of 20 | pass, 28 of 30, 19 of 20 | pass, 28 of 30, 19 of 20 | pass, 28 of 30, 19 of 20 | pass, 28 of 30, 19 of 20 | pass, 28 of 30, 19 of 20 | pass, 28 of 30, 19 of 20 | pass, 28 of 30, 19 of 20 |
| M4 to M7 bends over the whole die (`make bends`) | none | not checked | not checked | same layout | 272 on M6, at 68 stacks | same layout | 272 on M6, at 68 stacks | same layout | 272 on M6, at 68 stacks | same layout | 272 on M6, at 68 stacks | same layout | none | same layout |
| Supply pins and LEF | unchanged | | 418 of 418 LEF pins equal to 1.0's | same layout | LEF equal to 1.1's, shape for shape | same layout | LEF equal to 1.2's, shape for shape | same layout | LEF equal to 1.3's, shape for shape | same layout | LEF equal to 1.4's, shape for shape | same layout | LEF equal to 1.5's, shape for shape | same layout |

Insertion and skew come from `make check_clock`, the Vt share from
`make vt_mix`, sliced registers from `make check_slices`, the scan shift
from `make scan`, the reset edges from `make reset_edges`, the ports from
`make ports` and the standard-cell power from `make power_limit`, each run
by the grade's `make signoff`. The bends come from `make bends` and its
kin on the layouts rebuilt at commit 4ce4596, each with its recorded
digest (`runs/landing_1.rst`). Power and IR drop are estimates, since the
SRAMs have typical views only and 2.5 mW each. In release 1.2 the worst
setup path is `s_axis_tvalid` into the capture writer's beat count (+27.9
ps at 1v1), and the worst hold path `retune_ready` into its register at FF
(+8.0 ps).

## Status

The RTL is frozen but for two changes. Release 1.1 made the capture
writer's ready register reset to 1, so that `s_axis_tready` opens at the
edge that the interface gives, as the other handshake ports do (found by
the reset-edge check, `runs/reset_edges_1.rst`). Release 1.2 adds 17 clock
gates on data registers that the power report of 1.1 showed clocked while
they had nothing to load (`runs/power_1.rst`): the sequencer's data words,
the capture writer's beat and bank words, the status handshake's held
word, the peak interpolation's data, the raster snap, the solver (off the
regression's gate), the lanes' candidate word and dumped sums, the
channels' high samples, the zoom buffers' write registers, the fine bin's
candidate registers and the back end's tail registers. Each enable is the
OR of its registers' load conditions, with the reset where a register
behind it is cleared, and `scan_en` opens it. Every output port behaves as
in 1.1 in every cycle of every locked bench run at both periods (`make
ports`, `runs/ports_1.rst`). The outline is fixed (`runs/outline.rst`), and
since release 1.1 the floorplan sets it rather than deriving it from the
netlist's area.

Release 1.3 changes the function through `eco/rtl.patch` on a copy of the
frozen RTL: `accept_start` also needs `captured`, the solver keeps the
clamp of its slope step, and STATUS carries it as bit 19 through the
status handshake (`runs/eco_3.rst`). The specification and the interface
description state both rules as new in 1.3, the model and two new cases
follow them (`eco/model.patch`, `eco/tests.patch`), and the patched bench
tests them (`eco/tb.patch`, `runs/eco_bench_1.rst`). Every output port of
the patched RTL behaves as 1.2's in every cycle of every locked bench run
but where one of the two rules explains the difference (`make eco_ports`).

Release 1.5 changes the sequencer through `fix/rtl.patch` on the copy of
1.3: the configuration loads on `accept_start`, and STATUS bit 0 and the
CAPTURE and START decode read `capture_start | capturing | capturing_last`.
The interface description states both rules as those of 1.5, the bench
tests them (`fix/tb.patch`, `runs/fix_1.rst`), and every output port of
its RTL behaves as 1.2's in every cycle of every locked bench run but where
a rule of 1.3 or the capturing flag of 1.5 explains the difference (`make
fix_ports`).

Closed: the specification, the reference model and its check, the RTL at
four lanes, the self-checking testbench, coverage and mutants, the
constraints of both modes at both grades, and the flow from synthesis to
GDS. The clock tree puts the registers of the port paths on early heads,
inputs with little setup margin excepted, and writes the setup endpoints by
cause (`runs/grade_1.rst`). The power grid has supply straps over every SRAM
(`runs/pdn_3.rst`). The ECO stage repairs slew and hold on the extracted
wires and routes only the nets it touched. Make rebuilds a stage when the
content of its inputs changes (`runs/rebuild_1.rst`). The hand-off views
carry the sign-off derates and are held to the layout and to flat timing by
`make check_views` (integration notes). The standard-cell power of
release 1.2 is under 90% of 1.1's at both grades (`runs/power_2.rst`), and
the split of 1.1's power by unit that led to the changes is in
`runs/power_1.rst`. The ECO stage moves the flops with setup margin to RVT.
Each of the project's own checks was seen to fail on a bad input
(`runs/checks_1.rst`, `runs/reset_edges_1.rst`, `runs/ports_1.rst`,
`runs/power_limit_1.rst`, `runs/power_estimate_1.rst`, and the clock-gate
bench on RTL copies that lose an enable term, `runs/signoff_5.rst`).
Release 1.3 is signed off at both grades as an ECO: 18 cells added and none
moved, removed or resized, 170 nets rerouted, every target of 1.2 held on
the ECO layout, the LEF equal to 1.2's, and the start database the
rebuild of 1.2's, byte for byte (`runs/signoff_6.rst`). Its own checks were
each seen to fail on a bad input: the port comparison with 1.2 on an RTL
copy with a third change, the chain check of the ECO layout on a cut
chain, and the clamp check on an RTL copy that flags only slopes of 2^30
and more and on copies that take bit 29 for one sign only
(`runs/eco_bench_1.rst`, `runs/eco_3.rst`, `runs/eco_clamp_1.rst`,
`runs/eco_clamp_2.rst`).
Release 1.4 is signed off at both grades as an ECO on 1.3's final
database: 1,568 spare and tie cells added and none moved, removed or
resized, the frozen table (ports, logic, netlist, clock tree, placement,
pins, pin order, outline) unchanged outside the spares, 608 nets rerouted
against a goal of 3,000, no hold buffer, every target of 1.3 held, and
every placed cell of 1.3 with a change's spares within 25 um
(`runs/spares_2.rst`). The spare check, the chain check's list of flops
off the chains and the digest check were each seen to fail on a bad input
(`runs/spares_1.rst`, `runs/spares_2.rst`). A recorded trial on a copy of
the layout of 1.4 moved
a gate, a hold buffer and a scan flop of 1.3's ECO onto spares in metal
alone, with the project's selection and metal-edit scripts, and passed the
frozen base layers, equivalence, timing at both grades, routing, DRC, LVS
and a scan shift through the moved flop's chain (`runs/spares_3.rst`).
Release 1.5 is signed off at both grades as an ECO on 1.4's final
database: three spares connected in the metal layers and the 16
synchronizer stages swapped to LVT, no cell added, removed or moved, the
frozen table (base layers outside the 16 flops, ports, placement, pins, pin
order, outline, clock tree) unchanged, 65 nets rerouted against a goal of
100, no hold buffer and every target of 1.4 held (`runs/fix_2.rst`). Its
two new bench tests fail on the RTL of 1.4 and pass on 1.5's, and the
bound command check, the port judge's rule for the capturing flag and the
synchronizer flavour check were each seen to fail on a bad input
(`runs/fix_1.rst`, `runs/fix_2.rst`). The layouts of 1.2, 1.3 and 1.4 were
rebuilt for it from an empty build folder, each with its recorded digest.
Release 1.6 is signed off at both grades as a metal-only ECO on 1.5's final
database: 68 M6 landings on VDD and VSS, no cell added, removed, moved or
resized, every layer but M6 and the netlist, placement, pins, outline and
clock tree unchanged, every recorded figure equal to 1.5's, and no bend
marker on M4 to M7 over the whole die (`runs/landing_1.rst`). The bend
check was seen to fail on crossed pads, a width step and a deck without
the rules (`make test_bends`), and finds the 272 markers in each layout of
1.2 to 1.5.
CI (`.ci/run` on a clean clone) passed 22 of 22 steps, the bend check's
self-test among them, at commit d09f475 in 51 minutes (3,032 s) and at
commit add14b2, which reads the design part of 1.5's configuration from its
own file, in 51 minutes (3,051 s), each beside a layout build at the lowest
priority. It passed 22 of 22 at commit 9803fe0, with the records of release
1.6, in 53 minutes (3,161 s), at the lowest priority and beside a drc run of
the sign-off command for its first 12 minutes.
CI (`.ci/run` on a clean clone) passed 21 of 21 steps at commit 98fcfdb in
54 minutes beside the rebuild, at the lowest priority, and at commit
10694cc in 48 minutes with no other heavy job on the machine.
CI (`.ci/run` on a clean clone) passed 16 of 16 steps at commit 04fc073 in
50 minutes beside the two final builds, at the lowest priority; its run
alone on a clean clone of 92ad388, the commit of the 1.3 records, passed
17 of 17 steps in 17 minutes (1,029 s). On a clean clone of fbffd5e,
whose code is that of 8b309f9, it passed 17 of 17 steps in 43 minutes
(2,575 s) beside the builds of `runs/signoff_7.rst`, at the lowest
priority; it was not timed alone at that commit.

Open:
- The layouts of releases 1.2 to 1.5 break the kit's rule M6.AUX.3 at the
  68 supply via stacks over the banks whose V5 and V6 pads cross, 272
  markers in each GDS measured (`signoff/pending`, `runs/landing_1.rst`).
  They are frozen releases and keep the fault; release 1.6, which adds the
  landings on 1.5's layout, is signed off and replaces 1.5 in a chip.
- Release 1.6 has had no whole `make signoff` from a clean checkout: its
  sign-off runs and project checks ran on layouts of 1.2 to 1.5 rebuilt
  from an empty build folder with their recorded digests, whose own
  sign-off runs did not run again (`runs/landing_1.rst`).
- The DRC deck of the sign-off command examines 52 of the die's 260
  windows in a run. On the layout of 1.6, the draw of landing-1v1-1 and
  fifteen more draws (`--only drc --seed 1` to `15`) passed, with 0
  violations, and read at least 176 distinct windows
  (`landing/drc_windows.py`, `runs/landing_1.rst`). In the other windows,
  84 or fewer, only the deck's bend rules of M4 to M7 ran (`make bends`,
  over the whole die). The layouts of 1.2 to 1.5 had the one draw of each
  sign-off run.
- Releases 1.4 and 1.5 have had no whole `make signoff` from a clean
  checkout. Make rebuilt the layouts of 1.2, 1.3 and 1.4 from an empty build
  folder in 3 h 18 min, each with its recorded digest, and built 1.5 on
  them, but the sign-off runs of 1.2, 1.3 and 1.4 and their project checks
  did not run on that rebuild; the whole chain with its checks does not fit
  one working session (`runs/fix_2.rst`).
- The spare edit's detailed router works over the whole block (44 minutes)
  and stopped once on a pin of an untouched net (DRT-1231,
  `runs/spares_1.rst`). The script now routes that net again from its
  guide; another build could stop on another pin in the same way.
- The estimate of rerouted nets from one cluster (about 4,900) was far
  above the 608 of the whole edit, and the effect of the padding and of
  the shared leaves on that figure was not measured apart.
- CI runs the bench, mutants and coverage of 1.5's RTL and the lock,
  design and bench checks of 1.3's, but no layout of 1.3, 1.4, 1.5 or 1.6.
  It took 48 minutes at 10694cc, 51 at add14b2 (beside a layout build) and
  53 at 9803fe0, over its 20-minute aim, most of it in the Verilator builds of the
  benches, each compiled on its own.
- The picture at the top shows the placement of 1.4 with the spares
  highlighted and without the wires. The routed picture of 1.5 around its
  edit is `runs/fix.png`, that of 1.3 with its ECO cells marked is
  `runs/routed_eco.png`, and one supply via stack of 1.5 and 1.6 is
  `runs/landing.png`.
- The bench cannot reach the cycle after a CAPTURE is accepted with a
  status snapshot, since snapshots start two core edges after a ring edge
  and that cycle falls four after one, so `capture_flags` tests the end of
  a capture alone (`runs/fix_1.rst`). The fix covers both ends by
  construction.
- The edit of 1.5 routes with the whole-block detailed router (18
  minutes), which moved 53 nets beside the 12 that it edited, and has no
  fallback for a router stop on an untouched pin (DRT-1231), which the
  spare edit met once.
- The make rules of 1.3 and 1.4 (`eco/eco.mk`, `spare/spare.mk`) are read
  before the Makefile sets its stage inputs, so their stamps leave out
  `flow/settings.tcl`, `flow/libraries.tcl`, `flow/config.mk`, the kit's
  files and the timing files. A change of those alone does not rebuild the
  ECO stages of 1.3 and 1.4; 1.5's rules are read after them and list them.
- `fix/3_hold.tcl` and parts of `fix/1_edit.tcl` (net signatures, spare
  search, route) repeat code of the hold, spare and metal-edit scripts of
  1.3 and 1.4, which stay as they are so that make rebuilds those releases
  byte for byte.
- Release 1.3 is signed off by runs eco-1v1-1 and eco-1v0-1 of commit
  adf0a32. The tests added after it, `make eco_clamp_edge` and the cases
  `saturate_edge` and `saturate_edge_low` with the bench test
  `saturation_edge` in the sign-off run `few_peaks,saturation`, pass on
  the released sources at both grades (sign-off bench, mutants and coverage
  of the ECO configuration, `runs/eco_clamp_2.rst`) and in CI, but ran in
  no whole `make signoff` of the ECO: the clean builds of 8b309f9 were
  stopped before the ECO's sign-off (`runs/signoff_7.rst`).
- The port comparison with 1.2 puts the rest of a run down to a refused
  START, so `both_resets` at 1v1 is compared only up to that START
  (`runs/eco_bench_1.rst`).
- The ECO's frozen table keeps the ports, placement, pins, pin order and
  outline; the clock tree and the wires outside the 170 rerouted nets are
  not held by it, though the 1.2 clock figures moved by less than 0.5 ps.
- Grade 1v1's setup margin is 27.1 ps in 1.5 (27.9 ps in 1.2), at
  `s_axis_tvalid` into the capture writer's beat count.
- The layout has 2,559 hold buffers, 382 more than release 1.1, in every
  class (`runs/power_2.rst`). The gated leaves arrive later than the free
  leaves and the port heads, and the capture writer's beat registers left
  the early port heads for its gate; the classes were not traced to single
  buffers. The tree of release 1.1 had needed 188 more than trial 1v1-b,
  also untraced.
- The detailed router of the ECO stage still works over the whole block
  (about 19 minutes) although it changes only the touched nets
  (`runs/eco_2.rst`); the full-route fallback (`ECO_FULL_ROUTE=1`) ran in
  no sign-off run.
- The handshake outputs pass a reset mask after their registers, and
  `cand_ready` and `retune_ready` reach their registers through a few gates
  (integration notes).
- `test_mode` is read by no logic (listed with its reason).
- Three mutants of the sign-off command's draw survive in releases 1.2,
  1.3 and 1.5, the same three (`runs/signoff_5.rst`, `runs/eco_bench_1.rst`): a clock gate's test enable, which `make gates`
  catches; the lanes' dumped sums loading at every edge of their gate, which
  `make gates` catches since commit 9ca7d47, after the final builds' commit;
  and the lost reset of the peak interpolation's `done`, which no port and
  no test of the project can see, since its next value in reset is 0 from
  the second edge on.
- No SRAM clock gate was added; the SRAM model's clock-pin energy stays in
  the total power.
- The project's power estimate (`make power_estimate`) was calibrated at
  1v1 only, and neither it nor the sign-off figure counts glitches.
- The SRAM views are typical only, and paths through them are estimates.
  The SRAM cells are empty in the GDS.
- The shift mode has no Liberty model.
- The clock check extracts the database again to hold the SPEF to it; a
  change to the finish stage's extraction must be made in the check too.

## Release 1.5

Release 1.5 is release 1.4 with the fix: `fix/` holds the patches of the
RTL, bench and cases, the design files, the edit and hold scripts, the make
rules and checks, the recorded digests of 1.2 to 1.4, the path report and
the picture, and `signoff/peel_cfo_fix.toml` signs it off. `make fix_views
GRADE=...` writes the views of each grade from the layout of 1.5 into
`build/views/fix_GRADE/`. For software, a START written as a run ends runs
on its own configuration, and STATUS shows a capture flag in every cycle of
a capture. For the chip, the LEF, ports, pins and scan chain file are
1.4's, and the netlist, GDS, SPEF and timing views are new
(integration notes).

## Release 1.4

Release 1.4 is release 1.3 with the spare cells: `spare/` holds the edit,
the hold pass, the make rules, the recorded digests of 1.2 and 1.3, the
selection and metal-edit scripts for a later fix and the fix of the trial;
`signoff/peel_cfo_spares.toml` signs it off and
`signoff/peel_cfo_spares_trial.toml` judges the trial. `make spare_views
GRADE=...` writes the views of each grade from the layout of 1.4 into
`build/views/spare_GRADE/`. For software nothing changes. For the chip, the
LEF, ports, pins and scan chain file are 1.3's, and the netlist, GDS, SPEF
and timing views are new (integration notes).

## Release 1.3

Release 1.3 is release 1.2 with the functional ECO: the patched RTL,
bench, cases and model (`eco/*.patch`, copied and patched into
`build/eco/src` by make), the ECO's scripts and make rules, its sign-off
configuration per grade, and the views of each grade that `make eco_views
GRADE=...` writes from the ECO layout into `build/views/eco_GRADE/`. For
software, START needs a stored capture and STATUS bit 19 flags a clamped
slope. For the chip, the LEF is 1.2's, and the netlist, GDS, SPEF, timing
views and scan chain file are new; four chains are one flop longer, with
their `scan_out` polarity turned. The standard cells draw 30.35 mW at 1v1
and 27.56 mW at 1v0, 0.002 mW more than 1.2 (integration notes).

## Release 1.2

Release 1.2 contains the RTL with its clock gates, the testbench of 1.1,
the constraints of both modes, the flow that rebuilds the one layout from a
clean checkout, and the views of each grade that `make views GRADE=...`
writes into `build/views/GRADE/`. Its LEF equals 1.1's shape for shape, so
a chip that holds 1.1 takes 1.2 with new timing and power views: the
standard cells draw 30.3 mW at 1v1 and 27.6 mW at 1v0, 14% less than in
1.1, and the total is 71.4 and 66.6 mW (integration notes). The scan
chains keep their lengths and polarity, with a new order within them.

## Release 1.1

Release 1.1 contains the RTL with the capture writer's change, the
testbench, the constraints of both modes with the period of each grade, the
flow that rebuilds the one layout from a clean checkout, and the hand-off
views of each grade that `make views GRADE=...` writes into
`build/views/GRADE/`: GDS, LEF, Liberty at SS, TT and FF with early
libraries, netlist, SPEF, SDC of each mode at the grade's period, the scan
chain order, the slice placement script with its site map, and the grade's
sign-off figures. All but the SDC and the figures are the same for both
grades, the Liberty views within 0.001 ps. Chip integration reads the integration notes, which give power,
supply current and IR share for each grade. Each grade is rebuilt and signed
off from committed files by one command:

    make signoff GRADE=1v1 SIGNOFF_FLAGS=--record
    make signoff GRADE=1v0 SIGNOFF_FLAGS=--record

## Release 1.0

Release 1.0 signed off `core_clk` at 1,105.92 MHz on its own layout (run 6).
Its views differ from those of release 1.1 in the layout inside the macro;
its outline, pins and supply pins are the same. The known limits of release
1.0 are listed in `runs/signoff_3.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file, top `peel_cfo` |
| `model/` | bit-exact reference model, case generator and the model's own check |
| `tb/` | self-checking top-level testbench and the model of the 128x64 SRAM |
| `tests/` | generated cases (`tests/cases/`), four-state, latency, clock-gate and reset-edge benches |
| `constraints/` | SDC of the functional and scan-shift modes, with the grade's period from `CORE_PERIOD_PS` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with the slice site map |
| `eco/` | release 1.3: patches of the RTL, bench, cases and model, the ECO's edit and hold scripts, its make rules and checks, the path report and the marked picture |
| `spare/` | release 1.4: the spare edit and hold scripts, make rules, the recorded digests of 1.2 and 1.3, the selection and metal-edit scripts of a later fix, the trial's fix, the count of rerouted nets and the picture |
| `fix/` | release 1.5: patches of the RTL, bench and cases, its design files, the edit and hold scripts on 1.4's layout, the recorded digests of 1.2 to 1.4, its make rules and checks |
| `landing/` | release 1.6: the M6 landing script on 1.5's layout, its make rules, the recorded digests of 1.2 to 1.5, the picture script of one stack and the count of DRC windows read |
| `scripts/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configurations of release 1.2 (`peel_cfo.toml`), of the ECO of 1.3 (`peel_cfo_eco.toml`) of the spares of 1.4 (`peel_cfo_spares.toml`) of the fix of 1.5 (`peel_cfo_fix.toml`, with the design part in `fix_design.toml`) and of the landings of 1.6 (`peel_cfo_landing.toml`), each with one variant per grade, of the metal-only trial on 1.4 (`peel_cfo_spares_trial.toml`), locked limits and open items |
| `runs/` | run table, run records, layout picture and report excerpts |
| `design.json`, `design_1v1.json` | design files of grades 1v0 and 1v1, equal but for `core_clk`'s period (those of the ECO are `eco/design_1v0.json` and `eco/design_1v1.json`) |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module,
Python 3 with NumPy, GNU make and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Only `signoff run
signoff/peel_cfo.toml -D grade=GRADE` (release 1.2), `signoff run
signoff/peel_cfo_eco.toml -D grade=GRADE` (release 1.3), `signoff run
signoff/peel_cfo_spares.toml -D grade=GRADE` (release 1.4) or `signoff run
signoff/peel_cfo_fix.toml -D grade=GRADE` (release 1.5) or `signoff run
signoff/peel_cfo_landing.toml -D grade=GRADE` (release 1.6) ending in
SIGNOFF PASS means signed off.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command of CI: sign-off checks `lock,design,bench` of both grades of releases 1.2, 1.3 and 1.5, mutants and coverage of 1.5, the model checks of 1.2, 1.3 and 1.5, the four-state, latency, clock-gate and reset-edge benches, the clamp check and the command check on the RTL of 1.5, the flow through placement, `signoff run --early` of both grades on the placed database, the floorplan and scan check, and the bend check's self-test |
| `make bends`, `eco_bends`, `spare_bends`, `fix_bends`, `landing_bends` | the kit's bend rules of M4 to M7 (M6.AUX.3 and its kin) over the whole final GDS of 1.2, 1.3, 1.4, 1.5 or 1.6 |
| `make landing_layout`, `make landing_signoff`, `make landing_views`, `make landing_picture` | release 1.6: the M6 landings on the final database of 1.5 into `build/landing/flow/`, its sign-off and layout checks, its views in `build/views/landing_GRADE/`, and `runs/landing.png` |
| `make -j3 landing_drc_seeds GRADE=1v1` | release 1.6, after `make landing_signoff`: fifteen more draws of the sign-off command's drc check (`--seed 1` to `15`) and the count of distinct windows read |
| `make model` | the model's check against the committed cases |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/flow/` |
| `make route` | clock tree (with the scan chains stitched again) and routing after placement |
| `make eco` | extraction, slew and hold repair on the routed database, and routing of the touched nets |
| `make finish` | fill, DEF, netlist, GDS and SPEF |
| `make views`, `make check_views` | hand-off views of `GRADE` in `build/views/GRADE/`, and their check against the layout and flat timing |
| `make check_clock`, `make scan`, `make check_slices`, `make reset_edges` | `core_clk` insertion and skew, the scan shift through every chain, the sliced registers on the final layout, and the handshake ports around each reset |
| `make setup_classes DATABASE=...` | setup endpoints of a saved stage by cause |
| `make ports` | every output port in every cycle of each locked bench run at both periods, against the RTL of release 1.1 (commit 5082366) |
| `make power_limit [REPORT=...]` | the standard-cell power of a sign-off report against 90% of release 1.1's (`flow/power_limits.txt`) |
| `make power_estimate [DATABASE=...]` | the project's own estimate of the standard-cell power of a placed or tree-stage database on the workload |
| `make gate_duty`, `make flavour_power` | the share of the workload's edges that each clock gate passes, and a sign-off run's power with its RVT flops and LVT tree buffers set back |
| `make eco_sources`, `make eco_synth`, `make eco_model` | the patched copy of the sources in `build/eco/src`, its synthesis (the reference for equivalence) and the patched model's check |
| `make eco_layout` | the ECO of release 1.3 on the final database of 1.2, into `build/eco/flow/` |
| `make eco_xprop`, `eco_latency`, `eco_reset_edges`, `eco_gates`, `eco_ports` | the four-state, latency, reset-edge and clock-gate benches on the patched sources, and every output port of each locked bench run against the RTL of 1.2, each difference explained by one of the two rules |
| `make eco_clamp_edge` | the cases `saturate_edge` and `saturate_edge_low`, whose slopes clamp from bit 29 of the solve's quotient alone, checked in the patched model and run through the patched bench's `saturation_edge` test |
| `make eco_scan`, `eco_check_floorplan`, `eco_check_clock`, `eco_check_views`, `eco_lef`, `eco_vt_mix` | the project's checks of the ECO layout: scan shift, chain balance and slice sites, insertion and skew, views, the LEF against 1.2's, the Vt mix |
| `make eco_paths`, `make eco_picture` | the worst paths through the added cells in each mode and corner, and the routed picture with them marked |
| `make spare_layout` | the spares of release 1.4 on the final database of 1.3, into `build/spare/flow/`, after `make spare_digests` has held the rebuilt databases of 1.2 and 1.3 to `spare/digests.txt` |
| `make spare_check_spares`, `spare_check_floorplan`, `spare_scan`, `spare_check_clock`, `spare_check_views`, `spare_lef`, `spare_vt_mix`, `spare_power_limit` | the project's checks of the layout of 1.4: spares within 25 um of every cell (`SPARE_CHECK_OPTIONS="--radius 20"` or `--leave-out spare_37_` to see it fail), chains with the spare flops as the only flops off them, slice sites, scan shift, insertion and skew, views, the LEF against 1.3's, the Vt mix and the power limit |
| `make spare_trial` | the metal-only fix of `spare/trial_fix.txt` on a copy of the layout of 1.4 (`build/spare/trial/`), its checks with `signoff run --only` at both grades and a scan shift |
| `make spare_picture` | the placement picture of 1.4 with the spares highlighted |
| `make spare_rerouted_slack GRADE=...` | the worst setup and hold slack at the pins of each rerouted net of 1.3, in 1.3 and in 1.4 |
| `make fix_sources`, `make fix_synth`, `make fix_model` | the sources of release 1.5 in `build/fix/src` (1.3's patched copy with `fix/*.patch`), their synthesis (the reference for equivalence) and the model's check |
| `make fix_xprop`, `fix_latency`, `fix_reset_edges`, `fix_gates`, `fix_clamp_edge`, `fix_ports` | the checks of 1.3's patched RTL on the RTL of 1.5; the port comparison with 1.2 also explains the capturing flag of 1.5 |
| `make fix_commands` | the bench of 1.5 with a check bound into the sequencer, on every run of both grades: the held command word is stable from the take to the decode, and an accepted START has the configuration sent with it (`FIX_COMMANDS_RTL=build/eco/src/rtl` runs it on the RTL of 1.4) |
| `make fix_layout` | the fix of release 1.5 on the final database of 1.4, into `build/fix/flow/`, after `make fix_digests` has held the rebuilt databases of 1.2 to 1.4 to `fix/digests.txt` |
| `make fix_check_floorplan`, `fix_scan`, `fix_check_clock`, `fix_check_views`, `fix_lef`, `fix_vt_mix`, `fix_sync_flavour`, `fix_power_limit` | the project's checks of the layout of 1.5: chains with the spare flops off them, slice sites, scan shift, insertion and skew, views, the LEF against 1.4's, the Vt mix, both stages of every synchronizer on LVT and `dont_touch`, and the power limit |
| `make signoff` | the whole flow, the complete sign-off run of `GRADE` (1v0 by default) and the project's own checks, the power limit and the port comparison with 1.1 among them, then the ECO of release 1.3, the spares of release 1.4 and the fix of release 1.5, each with its own sign-off run and checks (`SIGNOFF_FLAGS=--record` writes the grade's rows of `runs/signoff.csv` for all four) |

A stage runs again when the content of its inputs changes, so a new
checkout over a kept `build/` runs nothing. `build/` is scratch and never
committed.
