Twite-LDC interface
===================

Twite-LDC is seen from outside as three AXI4-Stream ports on the NoC clock, a core
clock, one reset for each clock, a status word with an interrupt on the core clock,
and the scan ports. Source frames enter on ``pix_in``, their meshes on ``mesh_in``,
and the corrected frames leave on ``pix_out``. The stream formats, the frame
sequencing, the coordinate and filter arithmetic and the meaning of the status bits
are given in the Twite-LDC specification, and this document refers to its sections
by name. Here we specify what is seen at the pins, including every place where two
requests can meet.

Ports
-----

All 374 pins are on the south edge. The tables list them from west to east, and
every bus runs LSB first from the west. The pin order is generated from this list
at build time. A clock of "none" marks a pin that is static in functional operation.

Pixel input, 133 pins
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``pix_in_tdata``
     - in
     - 128
     - ``noc_clk``
     - 16 samples of a line, or a configuration beat
   * - ``pix_in_tuser``
     - in
     - 2
     - ``noc_clk``
     - bit 0 marks the first beat of a frame, bit 1 every configuration beat
   * - ``pix_in_tlast``
     - in
     - 1
     - ``noc_clk``
     - last beat of the configuration packet and of every line
   * - ``pix_in_tvalid``
     - in
     - 1
     - ``noc_clk``
     - the master offers a beat
   * - ``pix_in_tready``
     - out
     - 1
     - ``noc_clk``
     - the block takes the beat

Mesh input, 68 pins
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``mesh_in_tdata``
     - in
     - 64
     - ``noc_clk``
     - header, two grid points, or a schedule beat
   * - ``mesh_in_tuser``
     - in
     - 1
     - ``noc_clk``
     - the header beat, which starts a mesh
   * - ``mesh_in_tlast``
     - in
     - 1
     - ``noc_clk``
     - second schedule beat of every grid row
   * - ``mesh_in_tvalid``
     - in
     - 1
     - ``noc_clk``
     - the master offers a beat
   * - ``mesh_in_tready``
     - out
     - 1
     - ``noc_clk``
     - the block takes the beat

Clocks and resets, 4 pins
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``noc_clk``
     - in
     - 1
     -
     - NoC clock, 800 MHz, asynchronous to ``clk``
   * - ``noc_rst_n``
     - in
     - 1
     - ``noc_clk``
     - NoC reset, active low, synchronous
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, synchronous

The two clocks may have any ratio and phase. Timing and the throughput figures hold
at the rated frequencies.

Pixel output, 132 pins
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``pix_out_tdata``
     - out
     - 128
     - ``noc_clk``
     - 16 output samples of a line
   * - ``pix_out_tuser``
     - out
     - 1
     - ``noc_clk``
     - first beat of a frame
   * - ``pix_out_tlast``
     - out
     - 1
     - ``noc_clk``
     - last beat of a line
   * - ``pix_out_tvalid``
     - out
     - 1
     - ``noc_clk``
     - the block offers a beat
   * - ``pix_out_tready``
     - in
     - 1
     - ``noc_clk``
     - the slave takes the beat

Status, 17 pins
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``irq``
     - out
     - 1
     - ``clk``
     - one-cycle pulse at the completion of a frame
   * - ``status``
     - out
     - 16
     - ``clk``
     - frame status, updated with ``irq``

Test, 20 pins
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``test_mode``
     - in
     - 1
     - none
     - test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - none
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 9
     - ``clk`` for bits 7:0, ``noc_clk`` for bit 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - ``clk`` for bits 7:0, ``noc_clk`` for bit 8
     - scan chain outputs

The chains are described in the specification, section Test.

Port timing
~~~~~~~~~~~

Every port of a clock is timed against that clock with the budgets below, which
leave the rest of the period to the block. In ``shift`` every port has 2.5 ns in
and out.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``pix_in_*``, ``mesh_in_*``, ``pix_out_*``
     - 0.5 ns
     - 0.45 ns
   * - ``irq``, ``status``
     -
     - 0.55 ns
   * - ``rst_n``, ``noc_rst_n``
     - 0.5 ns
     -

``irq`` and ``status`` are registered outputs. Note that ``pix_in_tready``,
``mesh_in_tready`` and ``pix_out_tvalid`` also depend on ``noc_rst_n`` through
gates only, so that they fall in the cycle in which the reset is asserted. This
port-to-port path has the NoC budgets at both ends.

Handshakes
----------

Every stream port follows AXI4-Stream. A beat is transferred at a rising edge of
``noc_clk`` at which both ``tvalid`` and ``tready`` are 1. There is no ``tkeep`` or
``tstrb``, so every beat is full.

* On ``pix_in`` and ``mesh_in`` the master must hold ``tvalid`` and the beat
  stable until the transfer. The block can hold ``tready`` at 0 for any number of
  cycles, and ``tready`` does not depend on ``tvalid``.
* On ``pix_out`` the block holds ``pix_out_tvalid`` and the beat stable from the
  cycle in which it offers the beat until the transfer. This holds across a core
  reset. Only ``noc_rst_n`` withdraws a beat. The slave can hold ``pix_out_tready``
  at 0 for any number of cycles, and no sample is lost.
* ``pix_out_tdata``, ``pix_out_tuser`` and ``pix_out_tlast`` carry meaning only
  while ``pix_out_tvalid`` is 1.

Frames at the ports
-------------------

The formats are those of the specification's sections Pixel input, Configuration
packet, Mesh input and Pixel output, and the pairing of the two input streams is
that of its section Frame sequencing. A few points concern the masters directly.

* The configuration packet is 9 + 2V beats long, where V is VERTICAL_TAPS, so a
  producer must be built for the block's V.
* A master must send every one of the H lines of a frame, with W/16 beats each. The
  decoder counts beats and does not check ``pix_in_tlast``. Lines that the frame
  does not need are taken and discarded, as described under Where requests meet.
* A frame that is shorter than its configuration says is an error of the master,
  and its output is not specified. The engine can then wait for a source line that
  never comes, and a core reset recovers.
* An output frame has H lines of W/16 beats, unless a core reset cuts it.

Throughput and latency
----------------------

The figures below are requirements on the design and bounds that a user may rely
on. The frame rate that they must support is derived in the specification, section
Sizes and margins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Output samples within a line, while every tap row of the line is resident
     - one per ``clk`` cycle
   * - Cycles lost at the start of each output line
     - 3, or 4 when the taps of the line's first sample span two 32-sample words
       of a row, and none when no tap row of the line lies inside the frame
   * - Sustained output over a frame (``FIGURE output_samples_per_kcycle``)
     - at least 710 per 1,000 ``clk`` cycles
   * - Output beat rate at full speed
     - one beat per 16 ``clk`` cycles, about one per 12.8 ``noc_clk`` cycles
   * - Input acceptance
     - up to one beat per ``noc_clk`` cycle on each input, into a FIFO of 8 beats
   * - Output FIFO
     - 8 beats

The output figure counts the ``clk`` cycles from the first to the last output
sample of the frames of a run. Other stalls within a line come from a jump of the
tap rows by more than the spare rows of the gather allow, from a source row that is
not yet written, and from a full output FIFO.

The next frame's first output needs its first source lines, so each frame starts
with a window fill whose length is set by the input rate and by F. The first-output
latency is not bounded by this specification, and a test must not depend on it. No
sample of a frame is written to the output FIFO before every sample of the previous
frame.

Status and interrupt
--------------------

``irq`` is a one-cycle pulse on ``clk``, and ``status`` takes its new value in the
same cycle. The bits are defined in the specification, section Status and
interrupt.

* ``irq`` marks the cycle after the last sample of a frame was written into the
  output FIFO. Up to 8 beats of that frame can still be waiting on ``pix_out``, so
  ``irq`` does not tell that the frame has left the block.
* Exactly one ``irq`` is given for every frame that completes. A dropped frame
  and a cut frame give none.
* ``status`` and ``irq`` are 0 while the core is in reset. A core reset clears every
  bit of ``status``.
* Bit 5 (busy) rises within two ``clk`` cycles of the frame's start and falls in
  the cycle of its ``irq``. The other bits change only with ``irq``.

Where requests meet
-------------------

Shared resources inside the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - A window write and a slice read on the same bank in one cycle
     - The slice read wins. The write waits for a cycle in which that bank has no
       slice read. Seen at the ports, it can only hold ``pix_in_tready`` at 0 for
       longer.
   * - Two slice reads on one bank
     - Cannot happen, because every bank serves exactly one slice.
   * - A window write to line L at the retired base plus 32 or above
     - The write waits until a line retires, which can hold ``pix_in_tready`` at 0.
       No beat is lost.
   * - Three mesh grid rows in the three mesh macros
     - Two rows are read while the third loads. A grid row that is not loaded
       holds the coordinates, and a full mesh FIFO holds ``mesh_in_tready`` at 0.
   * - A tap row below the base
     - The taps of that row take the border value, the sample issues without
       waiting, and status bit 0 is set at the frame's ``irq``.
   * - A tap row at the base plus 32 or above
     - The taps of that row take the border value, the sample issues without
       waiting, and status bit 1 is set at the frame's ``irq``.
   * - A tap row from the top to the base plus 31
     - The sample waits until the row is written.
   * - A tap row outside 0 to H-1, or a tap column outside 0 to W-1
     - The tap takes the border value. A row outside the frame sets no flag and
       is not waited for. A row inside it sets a flag only as in the rows above,
       even when all four tap columns lie outside the frame.

A window error never changes the number of output beats of a frame.

Configuration and frames
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - A configuration packet arrives while a frame is in flight
     - It is parsed into the shadow registers and does not affect the frame in
       flight. It takes effect, and its frame starts, when the last sample of
       the frame in flight has been written into the output FIFO. Every sample of
       a frame uses that frame's own border value and tables.
   * - The pixel head and the mesh head carry the same tag
     - The frame starts. Which of the two heads arrives first is free.
   * - The tags differ
     - The stream whose tag is behind is dropped up to its next frame start, as
       defined in the specification, section Frame sequencing. A dropped pixel
       frame sets status bit 3 and a dropped mesh sets bit 4, each at the
       ``irq`` of the next frame that starts. Its beats are taken at the input rate and discarded.
   * - Source lines below F
     - They are taken and discarded.
   * - Source lines after the frame's last output line
     - Once the last sample of the frame has been written into the output FIFO,
       the remaining lines of the frame are taken and discarded. Until then they
       are written into the window as space allows, or held.
   * - A frame completes in the same cycle as a core reset reaches the core
     - Which comes first is free. Either the frame completes with its ``irq`` or
       its ``irq`` is lost and status bit 2 may be set at the next one. In both
       cases every beat of the frame reaches ``pix_out`` and no border beat is
       added.
   * - A frame would start in the cycle in which a core reset reaches the core
     - Which comes first is free. Either the frame starts and is cut (bit 2 at the
       next frame), or it does not start and its mesh is dropped after the reset
       (bit 4). Never both.

Resets
~~~~~~

Each reset must be held for at least 8 cycles of each clock, with both clocks
running. At power-up both resets are asserted together.

The core registers see ``rst_n`` two ``clk`` cycles after the edge that samples it
at the pin, at assertion and at release alike. ``noc_rst_n`` acts on the NoC side at the first rising edge of
``noc_clk`` that samples it, and it also resets the core through a two-flop
synchronizer. The core is in reset while either reset is asserted.

The logic behind the two input ports is each input FIFO, which only ``noc_rst_n``
resets. The logic behind ``pix_out`` is the output FIFO, which only ``noc_rst_n``
resets, and the line closer, which the synchronized ``noc_rst_n`` resets.

.. list-table::
   :header-rows: 1

   * - Port or state
     - ``rst_n`` alone
     - ``noc_rst_n`` alone, or both resets
   * - ``pix_in_tready``, ``mesh_in_tready`` during the reset
     - Each input FIFO takes beats into its free entries, at most 8, and then holds
       ``tready`` at 0 until the core leaves reset and reads again.
     - 0 in every cycle in which ``noc_rst_n`` is 0, so no beat is taken at an edge
       that samples the reset.
   * - Input beats already in the block
     - Kept in the FIFOs. After the reset the decoder discards pixel beats up to
       the next beat with ``pix_in_tuser[0]`` set, and the mesh loader discards
       mesh beats up to the next header.
     - Dropped, together with every beat in the window. After the reset, as after
       ``rst_n``, the decoder discards pixel beats up to the next frame start and
       the mesh loader discards mesh beats up to the next header, so a master may
       restart at a frame start or go on with its frame.
   * - ``pix_out_tvalid`` during the reset
     - A beat that is offered stays offered until its transfer. Beats already in
       the output FIFO are sent, followed by the closing beats.
     - 0 in every cycle in which ``noc_rst_n`` is 0. Every beat in the output FIFO
       is dropped, including one that was offered.
   * - The output line that the reset cut
     - Completed. The samples already packed keep their values, every other sample
       of the line takes the frame's border value, and the line's last beat
       carries ``pix_out_tlast``. The frame's remaining lines are not sent.
     - Not completed. The slave sees a short line and must be reset with the
       block.
   * - ``irq`` and ``status``
     - 0 during the reset. Status bit 2 is set at the ``irq`` of the next frame
       that starts if the reset cut a frame.
     - 0 during the reset. No bit reports the cut frame.
   * - First cycle after the reset ends
     - An input beat offered in that cycle is taken as FIFO space allows. The
       first beat with ``pix_in_tuser[0]`` set that the decoder reads after the
       reset is paired by the tag rule, even if it arrives in that cycle.
     - ``pix_in_tready`` and ``mesh_in_tready`` stay 0 for up to 4 ``clk`` cycles
       and 3 ``noc_clk`` cycles after the ``noc_clk`` edge that samples the
       release, while both halves of each FIFO leave reset. A beat offered in the
       first cycle must be held until ``tready``, and it is taken. The first frame
       start that follows is paired by the tag rule.

A line is open when at least one of its samples has been packed and its last beat
has not been written into the output FIFO. If no line is open when a core reset
arrives, the closer adds nothing. The closing beats follow the usual rules, so a
closed first line still carries ``pix_out_tuser`` on its first beat. The closing
beats wait for space in the output FIFO like any others. If the reset ends first,
the next frame's beats follow the closing beats.

Which frame survives a core reset depends on how far each input stream had come.
The first frame whose configuration start and mesh header are read after the reset
is paired by the tag rule. If the pixel stream had already passed the next frame's
start, the mesh side drops a mesh and status bit 4 reports it.

During a core reset the input FIFOs keep taking beats, although the core behind
them is in reset. This is intended. The FIFOs are the logic behind the ports, and
they are not in reset. A master therefore sees at most 8 more transfers on each
input after the core has entered reset, and these beats are then discarded by the
rules above.
