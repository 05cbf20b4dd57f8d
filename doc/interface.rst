Peel-CFO interface
==================

Peel-CFO takes a 2,048-sample capture on an AXI4-Stream port and a list of up
to 128 coarse peaks on a valid/ready port. It returns one result for each peak
and one retune word. A register ring on its own clock configures it and reads
its status. This note gives everything that is seen at the ports and
registers. The arithmetic behind the results is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - north, west corner
     - core clock, 1,105.92 MHz (grade 1v0) or 1,228.80 MHz (grade 1v1)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - ring reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - core
     - west, south half
     - four samples
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     - west, south half
     -
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - west, south half
     -
   * - ``peak_data``
     - in
     - 32
     - core
     - west, north half
     - coarse peak word
   * - ``peak_valid``
     - in
     - 1
     - core
     - west, north half
     -
   * - ``peak_ready``
     - out
     - 1
     - core
     - west, north half
     -
   * - ``cand_data``
     - out
     - 96
     - core
     - east
     - candidate result
   * - ``cand_valid``
     - out
     - 1
     - core
     - east
     -
   * - ``cand_ready``
     - in
     - 1
     - core
     - east
     -
   * - ``retune_word``
     - out
     - 32
     - core
     - east
     - retune word
   * - ``retune_valid``
     - out
     - 1
     - core
     - east
     -
   * - ``retune_ready``
     - in
     - 1
     - core
     - east
     -
   * - ``ring_in_data``
     - in
     - 48
     - ring
     - north
     - ring word from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - north
     -
   * - ``ring_out_data``
     - out
     - 48
     - ring
     - north
     - ring word to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - north
     -
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - test mode, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     -
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - south
     - scan chain outputs

Every data port is registered next to its pin, and the ``s_axis_`` registers
sit in the capture channel, about 19 um in. The handshake outputs
``s_axis_tready``, ``peak_ready``, ``cand_valid``, ``retune_valid`` and
``ring_out_valid`` are each a register ANDed with the synchronized reset of
its domain. The valid and ready inputs (``cand_ready`` and ``retune_ready``
among them) reach their registers through a few gates of the handshake
logic. ``scan_in`` and ``scan_out`` are the ends of the scan chains,
``scan_en`` drives the scan flops and clock gates directly, and
``test_mode`` is read by no logic.

Every valid/ready port follows the AXI4-Stream rules. A transfer happens on a
``core_clk`` edge where valid and ready are both high. A source holds its data
and valid until the transfer. Ready may rise and fall freely.

Sample stream
-------------

A beat carries four consecutive samples: bits 32m+31 to 32m hold sample 4n+m
of beat n, with Q in the upper and I in the lower 16 bits.

``s_axis_tready`` is high whenever ``core_rst_n`` is released (after its
synchronizer), except on the cycle after a stored beat. Outside a capture
every beat is accepted and discarded, so that a source that runs continuously
never presents an old beat to the next capture. A CAPTURE command stores the
512 beats accepted after it, beat n as samples 4n to 4n+3, and then the stream
is discarded again. A stored beat takes two cycles, so ``s_axis_tready`` is
low on the cycle after each stored beat. At the line rate a beat comes every
36 cycles.

Coarse peaks
------------

.. list-table:: Peak word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - bin
     - coarse FFT bin k, signed: baseband frequency k * fs / 2,048
   * - 11
     - side
     - 1 when the upper neighbour bin is larger than the lower one
   * - 31:12
     - magnitude
     - coarse magnitude, for software; the block ignores it

While no run is in progress (and the core is out of reset), ``peak_ready`` is
high and every peak is accepted. The first 128 peaks after a CLEAR, a core reset or
the end of a run enter the table in order. Later peaks are accepted and
discarded, and set ``STATUS.overflow``, which stays set until the table is
emptied again (a CLEAR, a core reset or the end of the run). So a scanner that offers more than 128
peaks never blocks, and no surplus peak enters the next run's table. During a
run ``peak_ready`` is low. It rises at the edge after the one that accepts
the run's last output, which is the last result, or the retune word of a run
with no peaks.

Results
-------

.. list-table:: Candidate result (``cand_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - gscn
     - raster index n, counted from ORIGIN
   * - 45:16
     - residual
     - r, signed, NCO steps
   * - 62:46
     - weight
     - peak magnitude w, 0 without a peak
   * - 73:63
     - bin
     - the coarse bin of the peak word
   * - 94:74
     - offset
     - fine offset phi, signed, units of 4 NCO steps
   * - 95
     - no_peak
     - the fine window had no peak

.. list-table:: Retune word (``retune_word``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 29:0
     - slope
     - A, signed, units of 2^-40
   * - 30
     - offset_only
     - the candidates' frequencies were too close for a slope; A is 0
   * - 31
     - no_fit
     - no candidate had weight; A is 0

The results of a run come from its last pass. The retune word goes out first,
once per run, then one result per table entry in table order. The output
waits on ``retune_ready`` and ``cand_ready`` as long as needed, and nothing
else waits for it. A run with no peaks sends only the retune word, with the
no-fit flag.

Register ring
-------------

The ring carries 48-bit words on ``ring_clk``. Every word that arrives with
``ring_in_valid`` leaves on ``ring_out_data`` exactly two ``ring_clk`` cycles
later, with ``ring_out_valid``. A word for another node, or one already
served, passes unchanged. A word for this node (node 1) is served on its way:
a write updates the register, a read replaces the data field with the
register's value, and both set the served bit.

.. list-table:: Ring word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - data
   * - 39:32
     - register address (byte address, multiple of 4)
   * - 40
     - write (1) or read (0)
   * - 41
     - served, set by the node that executed the word
   * - 43:42
     - reserved, passed unchanged
   * - 47:44
     - node number

A read of an unmapped address or of ``COMMAND`` returns 0. A write to a
read-only or unmapped address changes nothing. Both are still served. While
``ring_rst_n`` is asserted, ``ring_out_valid`` is low and arriving words are
dropped.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - COMMAND
     - W
     -
     - bit 0 CAPTURE, bit 1 START, bit 2 CLEAR; exactly one bit set, else ignored
   * - 0x04
     - CONFIG
     - RW
     - 0
     - bit 0 TWO_PASS
   * - 0x08
     - LO_LOW
     - RW
     - 0
     - capture centre frequency LO, bits 31:0 (NCO steps)
   * - 0x0C
     - LO_HIGH
     - RW
     - 0
     - LO bits 39:32 in bits 7:0
   * - 0x10
     - ORIGIN_LOW
     - RW
     - 0
     - raster origin, bits 31:0
   * - 0x14
     - ORIGIN_HIGH
     - RW
     - 0
     - raster origin bits 39:32 in bits 7:0
   * - 0x18
     - STEP
     - RW
     - 0
     - raster step, bits 29:0
   * - 0x1C
     - RECIP
     - RW
     - 0
     - floor(2^48 / STEP)
   * - 0x20
     - STATUS
     - R
     - 0
     - see below
   * - 0x24
     - RETUNE
     - R
     - 0
     - the last solve's retune word
   * - 0x28
     - OFFSET
     - R
     - 0
     - the last solve's offset B, signed NCO steps
   * - 0x2C
     - PASS_CYCLES
     - R
     - 0
     - cycles of the last run's first pass, first bank read to last table
       write, and 0 after a run with no peaks

Unused bits of a register read 0 and ignore writes.

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - capturing
     - a capture is in progress, from the cycle after its CAPTURE is
       accepted until the cycle before ``captured`` sets
   * - 1
     - running
     - a run is in progress, its output stream included
   * - 2
     - captured
     - a full capture is stored
   * - 3
     - overflow
     - a peak beyond the 128th was discarded since the table was last emptied
   * - 4
     - no_fit
     - the last solve had no weight
   * - 5
     - offset_only
     - the last solve fitted the offset alone
   * - 6
     - rejected
     - the last command was rejected
   * - 7
     - core_reset
     - the core is in reset
   * - 15:8
     - peaks
     - entries in the table, 0 to 128
   * - 17:16
     - passes
     - passes started in the current run, or in the last run while none
       runs (0 to 2)
   * - 18
     - pending
     - a command waits for, or is in, its transfer to the core
   * - 19
     - saturated
     - the last solve clamped the slope A to 30 bits (new in release 1.3)

The no_fit, offset_only and saturated bits are those of the last solve. In a
two-pass run these bits, RETUNE and OFFSET show the first solve's values from
the first solve until the second one. A core reset clears them, and a ring
reset does not change the core's flags. A clamped A leaves in the retune word
as -2^29 or 2^29 - 1 like any other slope, and only ``saturated`` tells it
apart. B cannot clamp unless A does (see the specification, section
Regression), so it has no flag.

Commands
--------

Writing COMMAND queues the command in the ring node. The node sends it to the
core with the configuration registers as they stand when the transfer starts,
over a four-phase request and acknowledge handshake. A command written while
another waits replaces it, so of two writes in quick succession only the
last is carried out. ``STATUS.pending`` reads 1 until the core has the
command. A command that is not replaced reaches the core at most 8
``ring_clk`` cycles after its word arrives, while the core is out of reset,
and ``pending`` reads 0 at most 3 ``ring_clk`` cycles after that. These
bounds count two cycles for each synchronizer, and a synchronizer that
resolves a metastable sample late adds one cycle of its clock.

.. list-table:: Command outcomes in the core
   :header-rows: 1

   * - Command
     - Accepted when
     - Effect
   * - CAPTURE
     - no capture and no run
     - the next 512 beats are stored; ``captured`` clears until the last
   * - START
     - no capture, no run, and a full capture stored (``captured`` is 1, new
       in release 1.3)
     - a run over the table's entries, with the configuration sent with it
   * - CLEAR
     - no run
     - the table is emptied and ``overflow`` clears

A rejected command changes nothing and sets ``rejected``, which the next
accepted command clears. The core loads the configuration in the cycle in
which it accepts a START, so a START that arrives as the previous run
delivers its last output still runs on its own configuration. In every
cycle after a CAPTURE is accepted, STATUS shows ``capturing`` or
``captured``, and the command decode reads the same state. These two rules
are those of release 1.5. Release 1.4 loaded the configuration as the
command arrived, which ran such a START on the previous configuration, and
showed neither flag for one cycle at each end of a capture.

New in release 1.3, a START without a full capture is rejected. This is the
case after power-up, after a core reset and after a capture that a core reset
cut short, so software issues CAPTURE first. Nothing runs, and the table,
RETUNE, OFFSET and the flags of the last solve keep their values. Release 1.2
ran such a START on whatever the banks held. ``captured`` stays 1 after a run,
so a later START runs again on the same capture.

Status reaches the ring by the same handshake in the other direction. The core
sends a new snapshot of STATUS, RETUNE, OFFSET and PASS_CYCLES as soon as the
previous one is taken. Every field of STATUS but ``pending`` and
``core_reset``, which the ring node keeps itself, comes from the snapshot. A
read therefore shows the core's state of at most 10 ``ring_clk`` cycles
before, and STATUS shows a command's outcome from 10 ``ring_clk`` cycles
after ``pending`` reads 0. The four registers of one read come from
snapshots that may differ.

Resets
------

Each reset may be asserted at any time, alone or with the other, and must
last at least 48 ns. The specification lists what each one does. No port
accepts a transfer while the logic behind it is in reset: ``s_axis_tready``,
``peak_ready``, ``cand_valid`` and ``retune_valid`` are low from the first
``core_clk`` edge that sees ``core_rst_n`` low through the synchronizer until
two edges after it rises, and ``ring_out_valid`` likewise on ``ring_clk``. The
first edge after that accepts a transfer.
