Peel-CFO specification
======================

Peel-CFO resolves carrier offsets for the band scanner of a 5G handset modem.
The scanner's wideband FFT hands it up to 128 coarse peaks found in one capture
of 2,048 samples at 122.88 Msps. For each peak the block mixes the capture down
to the peak with a numerically controlled oscillator (NCO) and a rotation-mode
CORDIC, decimates by 32 into 64 zoom samples, evaluates eight fine bins at one
eighth of the coarse spacing, and interpolates the peak. The refined frequency is snapped
to the nearest synchronization raster point (GSCN) of the band, and the
residual is kept. A magnitude-weighted least-squares line through the
residuals, against frequency, gives the common reference-clock error and a
fixed offset. The clock error leaves the block as a retune word and corrects
every NCO word for an optional second pass.

The block is one flat ASAP7 level, ``peel_cfo``, clocked by ``core_clk`` and
by ``ring_clk`` at 100 MHz for its register ring. ``core_clk`` runs at one of
two speed grades of the same layout: 1,105.92 MHz (grade 1v0, nine times the
sample rate, period 904.2 ps) or 1,228.80 MHz (grade 1v1, ten times the
sample rate, period 813.8 ps). The schedule counts in ``core_clk`` cycles and
is the same at both, so a pass of 128 candidates, from its first bank read to
its last table write, takes at most 66.7 us at 1v0 and 60.0 us at 1v1 (576
cycles a candidate). Everything seen at the ports and registers is in the
interface description. This document fixes the
arithmetic, the schedule, the floorplan and the clocking.

The CORDIC iterations follow *VHDL - CORDIC Verfahren* (Reichenbach and
Schmidt, slides "Iterationsformeln" and "Vektormodus" for the rotation and
vectoring modes, and "Verallgemeinerte Iterationsformeln" for the linear mode)
and *Diseño de un motor de rotación gráfico 3D basado en el algoritmo CORDIC*
(section 2, "Introducción teórica", for the gain). The gain is left in every
result and the model carries it.

Number formats
--------------

All numbers are two's complement. A right shift ``>>>`` is arithmetic and takes
the floor. CORDIC x and y are 18 bits, and CORDIC phase is 18 bits with 2^18
units to a full turn. Sums are sized so that they never wrap, and every result
is bit-exact to the reference model (``model/peel_cfo_model.py``).

Frequencies are in NCO steps of fs/2^32 (0.0286 Hz). A baseband frequency is
32 bits and wraps modulo 2^32. A carrier frequency is 40 bits unsigned, which
reaches 31.4 GHz. The coarse spacing fs/2,048 is 2^21 steps and a fine bin is
2^18 steps.

.. list-table:: Constants
   :header-rows: 1

   * - Name
     - Value
   * - Samples per capture
     - 2,048
   * - Decimation
     - 32, so 64 zoom samples per candidate
   * - Fine bins
     - 8, at offsets o = -5 to +2 eighths (side bit 0) or -2 to +5 (side bit 1)
   * - CORDIC iterations
     - 16 in every mode
   * - Arctangent table A(i), i = 0 to 15
     - 32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1
   * - CORDIC gain K
     - 1.64676 after 16 iterations
   * - Table size
     - 128 candidates

A(i) is atan(2^-i) in phase units, rounded to the nearest integer.

Rotation CORDIC
---------------

The mixer lanes and the fine-bin rotator use the same rotation CORDIC. It takes
x, y and a phase z, all 18 bits, and rotates (x, y) counter-clockwise by z.

Quadrant pre-rotation. Let q = ((z + 2^15) mod 2^18) >> 16 and
z0 = z - q * 2^16, taken as an 18-bit signed number in [-2^15, 2^15). The
vector is turned by q quarter turns:

.. list-table::
   :header-rows: 1

   * - q
     - x0
     - y0
   * - 0
     - x
     - y
   * - 1
     - -y
     - x
   * - 2
     - -x
     - -y
   * - 3
     - y
     - -x

Iterations i = 0 to 15. If z(i) >= 0:
x(i+1) = x(i) - (y(i) >>> i), y(i+1) = y(i) + (x(i) >>> i),
z(i+1) = z(i) - A(i). Otherwise:
x(i+1) = x(i) + (y(i) >>> i), y(i+1) = y(i) - (x(i) >>> i),
z(i+1) = z(i) + A(i). The result is (x(16), y(16)).

Range. A mixer input has a magnitude of at most sqrt(2) * 2^15 = 46,341, and
its output at most 1.6468 * 46,341 = 76,314. A rotator input (below) is at
most 76,316. Growth is at most K, so every stage stays below
1.6468 * 76,316 + 16 = 125,694 < 2^17. No stage overflows, and the negations in
the pre-rotation cannot overflow either.

Mixer lane
----------

The sample s of the capture (0 to 2,047) has in-phase part I(s) and quadrature
part Q(s), 16 bits each. For a candidate with NCO word W (32 bits), the phase
accumulator holds acc(s) = s * W mod 2^32. The CORDIC phase is the top 18 bits
of the accumulator (floor), and the mixer rotates by its negative:

  z(s) = (-(acc(s) >> 14)) mod 2^18

The CORDIC takes x = I(s), y = Q(s) (sign-extended to 18 bits) and z(s). Its
output is (u(s), v(s)).

Lane k of ``LANES`` handles samples k * 2,048 / ``LANES`` onwards, so its NCO
starts at acc = k * (2,048 / ``LANES``) * W, a shift and add of W. The phase is
therefore continuous across lanes.

Decimator. Zoom sample t (0 to 63) is the integrate-and-dump sum of the
samples 32t to 32t + 31:

  ZI(t) = sum of u(s), ZQ(t) = sum of v(s)

each 23 bits (32 * 2^17 = 2^22 in magnitude, plus the sign). Lane k writes the
zoom samples t = k * 64 / ``LANES`` onwards.

Zoom buffer word. Bits 22:0 hold ZI(t), bits 54:32 hold ZQ(t), and the other
bits are 0. Zoom sample t is at address t of the buffer selected by the
candidate's parity.

Fine-bin engine
---------------

Bins. For the candidate's side bit b, bin j (0 to 7) has the offset
o(j) = j - 5 when b = 0 and o(j) = j - 2 when b = 1, in eighths of a coarse
bin. Its phase step is o(j) * 512 units per zoom sample, exactly.

Rotator. For each zoom sample t and bin j, the rotation CORDIC takes
x = ZI(t) >>> 5, y = ZQ(t) >>> 5 and z = (-(o(j) * 512 * t)) mod 2^18, and
gives (p(t, j), r(t, j)). A zoom sample is at most 32 * 76,316 in magnitude,
so the shift of 5 keeps the gain-grown magnitude, 1.6468 * 76,316 = 125,678,
inside 18 bits.

Accumulators. BI(j) = sum over t of p(t, j) and BQ(j) = sum over t of r(t, j),
24 bits each (64 * 2^17 = 2^23).

Magnitudes. The vectoring CORDIC takes x = BI(j) >>> 7 and y = BQ(j) >>> 7.
The accumulated magnitude is at most 64 * 125,678, so the shifted input is
below 62,840 and the result below 1.6468 * 62,840 + 16 = 103,500. It fits 17
bits unsigned.

Vectoring CORDIC. If x < 0, (x, y) becomes (-x, -y). Then for i = 0 to 15: if
y(i) < 0: x(i+1) = x(i) - (y(i) >>> i), y(i+1) = y(i) + (x(i) >>> i);
otherwise x(i+1) = x(i) + (y(i) >>> i), y(i+1) = y(i) - (x(i) >>> i).
M(j) = x(16), which is never negative. No phase is kept.

Peak pick. p is the index among the six interior bins, 1 to 6, with the
largest M(j), and the lowest such index on a tie. Let a = M(p-1), c = M(p),
e = M(p+1), and D = 2c - a - e (19 bits signed).

No peak. If D <= 0 (a flat or zero window, or an edge bin so far above the
peak that a + e >= 2c), the candidate has no peak: the fine offset is 0, the weight is 0, and the
result carries the no-peak flag.

Interpolation. Otherwise the linear CORDIC takes X = D >>> 1 and
Y = (e - a) >>> 1, both 18 bits, and Z(0) = 0. For i = 0 to 15: if Y(i) >= 0:
Y(i+1) = Y(i) - (X >>> i), Z(i+1) = Z(i) + 2^(15-i); otherwise
Y(i+1) = Y(i) + (X >>> i), Z(i+1) = Z(i) - 2^(15-i). Z(16) is the
three-point offset (e - a) / (2D) in units of 2^-16 of a fine bin, to within
1 + 2^19 / X units, and it saturates near +-1 fine bin where the quotient lies
beyond that. An edge bin above the interior peak with D > 0 therefore gives a
saturated offset, not the no-peak flag.

Fine offset and weight. phi = o(p) * 2^16 + Z(16) (21 bits signed, in units of
4 NCO steps) and w = c (17 bits). The observed baseband frequency of the
candidate is f = (W + 4 * phi) mod 2^32, taken as signed.

Raster snap
-----------

The carrier frequency is F = (LO + f) mod 2^40, with f sign-extended and LO
the capture's centre frequency from the configuration. The band's raster has
ORIGIN (40 bits), STEP (30 bits) and RECIP = floor(2^48 / STEP) (32 bits),
all from the configuration, and software sets them so that the raster index
stays below 2^16.

1. D = (F - ORIGIN) mod 2^40, unsigned.
2. n0 = ((D * RECIP + 2^47) >> 48) mod 2^16.
3. r0 = D - n0 * STEP, as a 48-bit signed number.
4. If 2 * r0 >= STEP: n = n0 + 1 and r = r0 - STEP. If 2 * r0 < -STEP:
   n = n0 - 1 and r = r0 + STEP. Otherwise n = n0 and r = r0.
5. n is kept modulo 2^16 and r as 30 bits signed.

The residual therefore lies in [-STEP/2, STEP/2), and a carrier exactly half
way between two raster points goes to the upper one.

Regression
----------

Each candidate adds its weight w, its frequency x = f >>> 10 (22 bits signed,
units of 1,024 steps) and its residual y = r (30 bits signed) to five sums:

.. list-table::
   :header-rows: 1

   * - Sum
     - Term
     - Width
   * - S0
     - w
     - 24
   * - S1
     - w * x
     - 46
   * - S2
     - w * x * x
     - 68
   * - T0
     - w * y
     - 54
   * - T1
     - w * x * y
     - 76

At the end of a pass the solve computes, exactly:

  det = S0 * S2 - S1 * S1, an = S0 * T1 - S1 * T0, bn = S2 * T0 - S1 * T1

The three cases, with floor division throughout:

.. list-table::
   :header-rows: 1

   * - Case
     - Slope word A
     - Offset B
     - Flags
   * - S0 = 0 (no weight)
     - 0
     - 0
     - no fit
   * - det < S0 * S0 (one frequency, or a spread under 1,024 steps)
     - 0
     - floor(T0 / S0)
     - offset only
   * - otherwise
     - floor(an * 2^30 / det)
     - floor(bn / det)
     -

A saturates to 30 bits signed and B to 32 bits signed. A is the slope of the
residual against baseband frequency in units of 2^-40, which is the negative
of the reference clock's fractional error. B is the fitted residual at the
capture's centre frequency LO, in NCO steps.

Saturated flag (new in release 1.3). The solve reports a clamped slope: the
flag is 1 when floor(an * 2^30 / det) lies outside [-2^29, 2^29 - 1], and 0
after a solve with no fit or with the offset alone. STATUS shows it as
``saturated`` beside the no-fit and offset-only flags, with the same rules.
A saturated first solve still starts the second pass, and its correction
uses the clamped A.

B has no flag of its own, because it cannot clamp unless A does. The exact
slope a = an / det and offset b = bn / det satisfy S0 * b + S1 * a = T0, so b
is the weighted mean residual T0 / S0 less a times the weighted mean
frequency S1 / S0. The residuals lie in [-2^29, 2^29) and the frequencies in
[-2^21, 2^21). When A is not clamped, a lies in [-1/2, 1/2) residual steps per
unit of x, so the magnitude of B is at most 2^29 + 2^20, under 2^30 and far inside 32 bits.
The offset-only B, floor(T0 / S0), is a mean residual and stays within 2^29.
The flag is therefore A's clamp alone.

Second pass
-----------

A run with two passes set, and a first solve without the no-fit flag (an
offset-only fit included), runs every candidate again with a corrected NCO
word. The second pass uses each peak word's own side bit. For candidate i with first-pass
frequency f1, residual r1 and x1 = f1 >>> 10:

  c = floor(A * x1 / 2^30) + B
  W2 = (f1 - r1 + c) mod 2^32

f1 - r1 is the raster point's baseband frequency, so W2 is the frequency that
the first fit predicts for the carrier. The second pass computes f from W2, so
its residuals, and the retune word that its solve gives, are totals against
the uncorrected reference clock and not the remainder after the first
correction. A first pass with no fit skips the second pass.

In the first pass the NCO word is the coarse bin's centre, W1 = k * 2^21, with
k the signed 11-bit bin of the peak word.

A candidate without a peak is still snapped at f = W and reports that n and r.
It adds nothing to the sums, since its weight is 0, and in a second pass its
word is corrected like any other. A run with no peaks has one pass, over no
entries, whose solve gives no fit.

Schedule
--------

The mixer pipeline has a fixed depth from the bank address to the decimator
input. Cycle 0 is the edge that loads the bank address register beside the
bank. The bank samples that address at edge 1. The half select sits between
the bank output and the read register, which loads at edge 2. The transport
register at the lane's west end also performs the quadrant pre-rotation
(edge 3), the sixteen iterations load at edges 4 to 19, and the decimator
input register loads at edge 20. The depth is 20 cycles against the limit of
21, and the sequencer's schedule is built on it, so a stage added for timing
must replace another.

A candidate slot is 2,048 / ``LANES`` read cycles plus 32: 544 cycles at four
lanes and 1,056 at two. Slot s reads candidate s from the banks while the
fine-bin engine rotates candidate s - 1 from the other zoom buffer. The
engine's 512 rotations fit in the slot, and the tail of a candidate
(magnitudes, peak pick, interpolation, snap, regression sums and the table
write) overlaps the next candidate's rotations. A pass of N candidates takes
N slots plus 829 cycles, 812 when its last candidate has no peak. The
schedule never stalls inside a pass.

Throughput is measured as ``candidate_cycles``: the pass's cycles, from its
first bank read to the table write of its last candidate, divided by its
candidate count, so the fill is included. The core counts those cycles for the
first pass of every run and returns them in the status (register
``PASS_CYCLES``).

The solve waits for the last candidate's regression sums and then runs a
fixed program. From the end of the pass, as ``PASS_CYCLES`` counts it, to
the edge that raises ``retune_valid`` or starts the fetch of the second
pass, it takes 3,621 cycles with a fit, 1,787 with the offset alone and 284
with no fit, so 3,621 at most. The first bank read of a run comes 8 cycles
after START reaches the core, or 9 when the peak port takes a peak at the
edge at which ``peak_ready`` falls, and a run with no peaks raises
``retune_valid`` 10 cycles after START reaches the core. The first bank read
of a second pass comes 72 cycles after its fetch starts.

Run sequence
------------

1. Configure the ring registers.
2. Issue CAPTURE. The next 512 beats on ``s_axis_`` are stored.
3. Load up to 128 coarse peaks on ``peak_``.
4. Issue START. Pass 1 runs every candidate, then the solve.
5. If two passes are set and the first solve found a fit, pass 2 runs every
   candidate with its corrected word, then the solve again.
6. The retune word goes out once on ``retune_``, then the table streams out on
   ``cand_``, one result per candidate in the order of the peaks.
7. The run ends when the last result is accepted. The table is then empty and
   ``peak_ready`` rises again.

Backpressure on ``cand_ready`` and ``retune_ready`` stalls only this output
stage, never a pass.

New in release 1.3, the core accepts START only when a full capture is
stored (``STATUS.captured`` is 1), besides no capture and no run being in
progress. Otherwise START is rejected like any other refused command. After
power-up, after a core reset and after a capture that a core reset cut short,
``captured`` is 0, so a START needs a new capture first and a run never uses
the banks' old or power-up contents.

Resets
------

Each reset pin is asynchronous at the boundary and passes a two-flop
synchronizer in its own domain. Every flop that needs a reset takes it
synchronously. The datapath pipelines have no reset, only their valid bits.
Each domain's synchronized reset also crosses into the other domain through a
synchronizer, so that the far side abandons its half of a handshake.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - A capture, a run and the output stream stop. The table is emptied,
       the status flags clear, and RETUNE, OFFSET, PASS_CYCLES and
       ``STATUS.passes`` return to 0. ``s_axis_tready``, ``peak_ready``,
       ``cand_valid`` and ``retune_valid`` are low while it is asserted and
       for the synchronizer's cycles after. The ring keeps its registers. A
       command in transfer is abandoned and lost, and ``STATUS.core_reset``
       reads 1 until the core is back. A command written during the reset
       waits (``STATUS.pending`` reads 1) and goes to the core when the
       reset ends.
   * - ``ring_rst_n`` alone
     - The ring registers take their reset values and ``ring_out_valid`` is
       low. Words that arrive meanwhile are dropped. A capture or run in the
       core goes on with the configuration it took at its command. Status
       transfers pause and resume after the reset. RETUNE, OFFSET,
       PASS_CYCLES and every field of STATUS but ``pending`` and
       ``core_reset`` read 0 until the next snapshot, at most 10
       ``ring_clk`` cycles after the reset ends.
   * - Both
     - Both of the above.

The minimum length of either reset is 48 ns: four ``ring_clk`` periods for
the ring synchronizers and the far side's abandon, and eight ``core_clk``
periods for the core synchronizers and the pipelines that the reset clears
(4 * 10 + 8 * 0.9042 = 47.2 ns). A shorter reset may leave a handshake half
done.

Clock gates
-----------

Clock gates are ICG cells behind a wrapper (``peel_clock_gate``), and their
test enable is ``scan_en``. They are of two kinds:

- Nine unit gates, one for each mixer lane, the rotator, each CORDIC of the
  back end, the regression and the table. Each is enabled while its unit has
  work or while its domain's reset is asserted, so that every gated flop
  sees the synchronous reset.
- Seventeen data gates, on registers that load on a few edges: the
  sequencer's data words, the capture writer's beat and bank words, the
  status handshake's held word, the peak interpolation's data, the raster
  snap, the solver, the candidate word and dumped sums of each lane, the
  high sample of each capture channel, the zoom buffers' write registers,
  the fine-bin engine's candidate and read address registers, and the back
  end's tail word and side. Each enable is the OR of the load conditions of
  the registers behind the gate. Only the gates of the raster snap and the
  solver, whose registers include cleared ones, also take the reset.

Test
----

Full scan. The flow replaces the flops with scan flops and stitches the chains
by placement, since the stock scan insertion does not work on ASAP7. Chain 0
holds the ``ring_clk`` flops and chains 1 to 7 the ``core_clk`` flops,
balanced among themselves. No chain mixes clocks, and no chain ends on a
synchronizer's first stage. In the functional mode ``scan_en`` and
``test_mode`` are 0. In shift mode ``test_mode`` is 1 and ``scan_en`` is a
timed input, so that its transitions are timed at both corners.

Floorplan
---------

The block is a rectangle of 1.6:1, long east-west, at 52% utilization counted
as standard cells plus macros over the core area. The floorplan script sizes
it from the netlist after the scan swap. The RTL is frozen, and the frozen
netlist gives 8,139 um2 of cells and 4,254 um2 of macros, so a core of
195.264 x 122.040 um (23,830 um2) inside a die of 199.584 x 126.360 um, with
eight rows of margin. This outline is fixed. An RTL change from here on needs
a reason from a report, a review or a failing test.

.. code-block:: text

    north: core_clk (NW corner)  core_rst_n  ring_*
   +---------+-------------------------------------+-------------+
   | peak_*  |  candidate table (2 macros, north)  |  regression | retune_*
   |         |  sequencer, ring node, handshakes   |  raster snap| cand_*
   +---------+-------------------------------------+  vectoring, |
   | capture |  lane 0: NCO | 17 sliced stages     |  linear     |
   | banks   |  lane 1                             +-------------+
   | 2 x 2,  |  lane 2                             |  rotator    |
   | facing  |  lane 3                             |  (south to  |
   | channel |                     zoom buffers    |   north)    |
   +---------+-------------------------------------+-------------+
    south: scan_*           s_axis_* on the west edge, south half

- The four capture banks (16.72 x 42 um each) form a 2 x 2 block flush with
  the west and south core edges. The west column is mirrored (MY) and the east
  column unmirrored (R0), so both face a 12 um channel that holds the capture
  writer, the ``s_axis_`` registers and the read registers. Bank k sits level
  with lane k.
- Over the bank columns M1 to M4 are blocked, so stream and read data cross
  them on M6, the only horizontal layer above. The ``s_axis_`` pins are on
  M6.
- The lanes run west to east as bit-sliced arrays from the channel, bits
  north-south and stages west-east. The stage registers of every lane and of
  the rotator (4,524 flops) are placed from the committed site map
  (``flow/slice_map.txt``) and fixed, and each ends within 1 um of its site.
- The zoom buffers sit back to back on the south edge where the lanes end.
  The back end takes the east 23.4% of the core: the rotator runs south to
  north from the zoom buffers, then the accumulators, the vectoring and linear
  CORDICs, the snap, the regression and the east output registers.
- The two table macros sit back to back on the north edge in the middle,
  under the ring pins, beside the sequencer and the ring node.
- Every macro has a 2 um halo, sits on the manufacturing grid and is never
  turned by 90 degrees.

Pins are grouped by interface: ``core_clk`` at the west end of the north
edge on M7, the reset and the ring on the north edge on M5, the sample stream
on the south half of the west edge on M6, the peaks on its north part on M4,
the results and the retune word on the east edge on M4, and scan on the south
edge on M5.

Power grid. M1 and M2 followpins, M5 and M6 straps over cells and macros at a
5.4 um pitch, M7 straps at 21.6 um, and M8 and M9 straps at 21.6 um that carry
the block's supply pins. One more M5 pair runs along the row ends of the bank
channel beside the east column. Over the 128x64 SRAMs the M7 straps run at
the M6 pitch, and over the banks M5 meets M8 through via stacks where M8
crosses. The grid stage adds M8 straps of each net over each SRAM where its
M7 straps or via stacks are more than 5 um from a crossing of that net, each
joined to the M9 straps of its net on both sides, and the router keeps the
signal wires clear of their stacks. The stacks under these added straps have
no M6 landing in releases 1.2 to 1.5, so their V5 and V6 pads cross, which
the kit's rule M6.AUX.3 (M6 may not bend) forbids. Release 1.6 adds one M6
rectangle over both pads at each of them. Signals use M1 to M7. Taps stand
at most 25 um apart, against the kit's 30 um.

Clocking
--------

``core_clk`` enters at the northwest corner, farthest from the lanes and the
back end. Its tree is a trunk from the pin to the centre of the sinks, an
H-tree from there to equal-delay taps over the lane, east and north bands,
and leaf trees below the taps, each starting with the same head cell (its
clock gate, or a matched buffer on ungated leaves). The SRAM clock pins join
the register tree rather than a separate macro tree, each through a buffer of
its own at the depth of a leaf buffer. The budget at SS is
200 ps from the pin to every tap and 150 ps of leaf, so insertion stays at or
under 350 ps and skew at or under 80 ps, SRAM clock pins included. Registers
on port paths sit within 30 ps of the mean arrival.

``ring_clk`` has its own small tree over the ring node and its half of the
handshakes.

Synthesis maps every flop to LVT. The flow's ECO stage then moves a flop to
RVT, which draws less clock power, where its paths from QN keep 70 ps and
its path into D 25 ps of setup at SS on the extracted wires. The 16
synchronizer stages (both flops of each ``peel_sync_bit`` and
``peel_reset_sync``) must stay LVT and out of any resize that slows them,
because a faster flop settles from a metastable sample sooner, and the
setup slack that the ECO stage reads says nothing of that. In the layout of
release 1.5 they are LVT and ``dont_touch``, and every other flop of the
design but one is RVT. Clock
buffers may be SLVT where the insertion budget needs them, and other logic
takes SLVT only where a path needs it, at most 35% of all cells.

Spare cells
-----------

Release 1.4 adds spare cells to the final layout of release 1.3, so that a
fix found after its tape-out can be made in the metal layers alone. The
function, the placement of every cell of 1.3, the abstract and the scan
chains stay as they are.

The spares come in clusters. Each cluster holds the cells of one change the
size of the status flag of 1.3 (11 gates, four scan flops and three hold
buffers), with the kinds that such a change takes and some more:

.. list-table::
   :header-rows: 1
   :widths: 30 40 10

   * - Kind
     - Master
     - Count
   * - inverter
     - INVx1_ASAP7_75t_L
     - 2
   * - NAND2, NOR2
     - NAND2x1_ASAP7_75t_L, NOR2x1_ASAP7_75t_L
     - 1 each
   * - AND2, OR2
     - AND2x2_ASAP7_75t_L, OR2x2_ASAP7_75t_L
     - 1 each
   * - NAND3, NOR3
     - NAND3x1_ASAP7_75t_L, NOR3x1_ASAP7_75t_L
     - 1 each
   * - AND3, OR3
     - AND3x1_ASAP7_75t_L, OR3x1_ASAP7_75t_L
     - 1 each
   * - AOI21
     - AOI21x1_ASAP7_75t_L
     - 2
   * - OAI21
     - OAI21x1_ASAP7_75t_L
     - 1
   * - AOI22, OAI22
     - AOI22x1_ASAP7_75t_L, OAI22x1_ASAP7_75t_L
     - 1 each
   * - AO21
     - AO21x1_ASAP7_75t_L
     - 2
   * - AO31
     - AO31x2_ASAP7_75t_L
     - 1
   * - 2:1 multiplexer
     - AO22x1_ASAP7_75t_L
     - 1
   * - XOR2
     - XOR2x1_ASAP7_75t_L
     - 1
   * - hold buffer
     - BUFx2_ASAP7_75t_L (the hold repair's buffer)
     - 2
   * - drive buffer
     - BUFx4_ASAP7_75t_L
     - 2
   * - scan flop
     - SDFHx1_ASAP7_75t_R (the design's own flop)
     - 4
   * - tie
     - TIELOx1_ASAP7_75t_L, one for each seven spares
     - 4

The kit has no 2:1 multiplexer cell, so the AO22 serves as one, with a spare
inverter for the complement of the select. A cluster therefore has 20 logic
gates, four buffers, four scan flops and four ties: 32 cells on 15.82 um of
row, 4.27 um2. The change of 1.3 used two inverters, two AOI21, two AO21 and
one each of AND2, OR2, OR3, AOI22 and AO31. A change the size of the flag is
taken as 12 logic gates with at least those kinds and counts, four scan flops
and four buffers, and every placed cell of 1.3 must have that many unused
spares within 25 um (Manhattan, centre to centre).

Placement. The cluster centres stand on a lattice turned by 45 degrees with
a pitch of 20 um, so that every point of the core lies within 20 um
(Manhattan) of a centre, and 5 um of the 25 um are left for the spread of a
cluster's cells around its centre. A centre on a macro or within 3 um of one
moves to the nearest point outside, and a centre with no cell of 1.3 within
25 um is dropped. Any cell of 1.3 that is then still more than 20 um from
every centre gets a centre at its own place, farthest first. The lattice
gives 39 clusters on the final layout of 1.3 and this rule adds 10 along the
macros and the core's edges: 49 clusters, 1,372 spares and 196 ties, 1,568
cells in all against the budget of 3% of the 57,668 placed cells of 1.3
(1,730). The cells of a cluster are legalized on free sites around its
centre, with every cell of 1.3 locked and one free site kept on each side
of every spare, so that its pins stay clear of the wires at its neighbours'
pins. They take 209 um2, 0.9% of the core.

Ties. Every spare input goes to a TIELO cell of its cluster, never to a rail,
and every spare output is open. A spare flop has D, SI and SE tied low and
its clock pin on a leaf of ``core_clk``: the leaf of a nearby register whose
clock comes from the ``core_clk`` port through the tree (and any clock
gate), never a port-head leaf, with at most four spares on a leaf. A flop with
a tied clock would be an unclocked register in the sign-off's timing. The
spares and ties are ``dont_touch``, so that no later repair removes or
resizes them, and their names start with ``spare_`` and the cluster number.
Spare flops stay out of the scan chains, and the chain check takes them as a
named list.

Cost. Area 209 um2 (2.5% of the cell area of 1.3). Leakage from the kit's
Liberty (mean over input states) is 16 nW a cluster at TT and 161 nW at SS,
0.8 uW and 7.9 uW for the 49 clusters. The 196 spare flops add clock pin
load to 1.3's leaves and switch only internally, since D is tied. The
power of 1.4 less that of 1.3 in the sign-off's own workload is given in
the record of 1.4, and the standard-cell power limit of 1.2 holds with it.

A metal-only fix. ``spare/select_fix.tcl`` takes the cells that a fix needs
(kind and the nets of each pin) or the cells that it moves, picks the
nearest free spare of the same master or kind, and writes the edit:
``spare/metal_fix.tcl`` then cuts each chosen spare's inputs from its tie
net, joins its pins, cuts the output of each cell that the fix leaves
unused and ties its inputs to the nearest spare tie, and routes the touched
nets with every cell in its place. A spare flop that takes a register's
place takes its clock leaf (and so its clock gate), its scan input and
enable, and the net of its QN, which holds the next flop's scan input, so
that the chain keeps its order and length. It also takes the register's
name, which the retired flop gives up for ``retired_`` and the old name.
The retired flop keeps its clock pin on its leaf, for the reason above, and
joins the chain check's list of flops off the chains. A fix that needs a
register in another clock-gating group joins the spare's clock pin to a
leaf of that group's gate in the same way. The skew that the new leaf
brings is judged by the fix's own timing run.

The edit of 1.4 routes the tie nets and the leaves that took a spare flop,
and the router moves some wires of 1.3 beside them. An edit of one cluster
(cluster 20, beside the lanes) rerouted 140 nets: its four tie nets, its two
leaves and 134 nets that the router moved, 48 of them within 50 um of the
cluster and 86 farther, mostly clock nets upstream of the two leaves and
data nets along their paths (``runs/spares_1.rst``). A cluster thus costs
about 50 nets and a leaf up to about 40 more, part of them shared between
leaves of one branch. With 49 clusters on 56 leaves the estimate is
49 x 54 + 56 x 40, about 4,900 nets, above the goal of 3,000 (about 5% of
the nets of 1.3) unless most of the far nets are shared. The whole edit
rerouted 608 nets (``runs/spares_2.rst``), so most of them were. The edit
keeps the leaves few for that reason: a leaf takes up to four spare flops, and a leaf
that already took one is preferred when its register lies within 5 um more
than the nearest.
