Twite-LDC specification
=======================

Twite-LDC corrects lens distortion in the luma plane of fisheye camera frames.
Source lines arrive from a NoC read DMA on a 128-bit AXI4-Stream and are held in a
32-line circular window of eight SRAM banks. For every output sample a bilinear
mesh gives a source coordinate with 1/16-pixel precision. The engine gathers a
VERTICAL_TAPS x 4 neighbourhood around that coordinate, filters it with a separable
16-phase polyphase filter and streams the result to a NoC write DMA.

One engine serves four 3-megapixel cameras at 60 fps, one frame at a time, which is
0.71 Gsamples/s. At the 1.0 GHz core clock the engine must sustain 0.71 output
samples per cycle, and it is built for about 0.99.

The block is one flat level, ``twite_ldc``, in ASAP7. Synthesis runs in
OpenROAD-flow-scripts, and every stage after it is a Tcl script of our own.

VERTICAL_TAPS
-------------

VERTICAL_TAPS (V below) sets the number of source rows in the neighbourhood. It is
a parameter of the RTL, legal from 2 to 6, and it sets most of the datapath area.
The chosen value and the cell counts that decided it are recorded in the section
on sizes and margins.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - ``func``
     - ``shift``
     - Serves
   * - ``clk``
     - core clock
     - 1.0 ns
     - 10 ns
     - everything behind the FIFOs
   * - ``noc_clk``
     - NoC clock, asynchronous to ``clk``
     - 1.25 ns
     - 10 ns
     - stream ports and the NoC half of each FIFO
   * - ``rst_n``
     - core reset, active low, synchronous to ``clk``
     -
     - held inactive
     -
   * - ``noc_rst_n``
     - NoC reset, active low, synchronous to ``noc_clk``
     -
     - held inactive
     -

Both resets are synchronous. ``rst_n`` is registered at the pin and again where it
joins the synchronized ``noc_rst_n``, so the core registers see it two ``clk``
cycles after the pin samples it. ``noc_rst_n`` is used directly in the NoC domain
and reaches the core through a two-flop synchronizer. The core reset is asserted
while either the registered ``rst_n`` or the synchronized ``noc_rst_n`` is asserted.
Every clock gate is open while its domain's reset is asserted, so that gated
registers see the reset edge.

What a reset of one domain does:

* ``noc_rst_n`` resets the NoC half of each FIFO and, through the synchronizer, the
  core half of each FIFO pointer and the whole core. The frame in progress is
  dropped. ``pix_in_tready``, ``mesh_in_tready`` and ``pix_out_tvalid`` are 0 while
  ``noc_rst_n`` is asserted and until the FIFOs are empty and both halves are out
  of reset.
* ``rst_n`` resets the core and no FIFO. The input FIFOs keep their contents and
  keep accepting beats until they are full. After the reset the decoder drops pixel
  beats up to the next beat with ``pix_in_tuser[0]`` set, and the mesh loader drops
  mesh beats up to the next beat with ``mesh_in_tuser`` set. The output side keeps
  ``pix_out_tvalid`` asserted on a beat until its handshake. It sends the beats
  already in its FIFO and, if the reset cut a line, completes that line with beats
  of the border value, the last of them with ``pix_out_tlast``. The count of free
  output FIFO entries, the position in the line and the cut frame's W and border
  value are reset only by ``noc_rst_n``, like the FIFO. The closing beats
  therefore use the cut frame's W and border value even when the next frame has
  other values, and later back-pressure loses no beat. The abort is reported in
  ``status`` with the next ``irq``.

Stream formats
--------------

Pixel input
~~~~~~~~~~~

A frame on ``pix_in`` is one configuration packet followed by H lines of W samples.
A line is W/16 beats, with sample 16k+n of the line in bits 8n+7:8n of beat k.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``pix_in_tuser[0]``
     - first beat of a frame (beat 0 of the configuration packet)
   * - ``pix_in_tuser[1]``
     - every beat of the configuration packet
   * - ``pix_in_tlast``
     - last beat of the configuration packet and of every line

The decoder counts beats and lines from the configuration. It does not check
``pix_in_tlast``.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

The packet has 9 + 2V beats. Coefficients are signed 10-bit values with 8 fraction
bits, one per 16-bit lane, in the low 10 bits of the lane (the upper 6 bits are
ignored). Lane l of a beat is bits 16l+15:16l.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 7:0
     - frame tag
   * - 0
     - 15:8
     - border value
   * - 0
     - 26:16
     - width W, 64 to 1920, a multiple of 16
   * - 0
     - 42:32
     - height H, 16 to 2047
   * - 0
     - 58:48
     - first window line F, 0 to 2047
   * - 0
     - 66:64
     - log2 of the mesh spacing S, 3 to 6
   * - 1 to 8
     - lane l of beat 1+b
     - horizontal coefficient 8b+l, which is phase (8b+l)/4, tap (8b+l) mod 4
   * - 9 to 8+2V
     - lane l of beat 9+b
     - vertical coefficient 8b+l, which is phase (8b+l)/V, tap (8b+l) mod V

All other bits of beat 0 are ignored. Beats after beat 8+2V, up to
``pix_in_tlast``, are ignored. If ``pix_in_tlast`` ends the packet early, the
coefficients not sent keep the values last parsed, even from a packet whose frame
was dropped. Neither reset changes them. After power-up they are undefined until a
complete packet has been read.

Mesh input
~~~~~~~~~~

A mesh on ``mesh_in`` starts with a header beat, marked by ``mesh_in_tuser``, that
carries the frame tag in bits 7:0. It is followed by ceil(H/S) + 1 grid rows. Grid
row j holds the displacements of grid points (i S, j S) for i = 0 to ceil(W/S),
which is at most 241 points. A point is a pair of signed 16-bit values with 4
fraction bits, dx in bits 15:0 and dy in bits 31:16. Point 2k is in bits 31:0 of
the row's beat k and point 2k+1 in bits 63:32. The point beats are followed by two
schedule beats. The second schedule beat carries ``mesh_in_tlast``.

The schedule field of output line v of grid row j (v = 0 to S-1, output line
jS + v) is bits 2v+1:2v of the 128-bit value formed by the two schedule beats, the
first beat in bits 63:0. It gives the number of lines, 0 to 3, by which the window
base advances before that output line starts. This is the line-postponing schedule
of Adaptive Memory Architecture for Real-Time Image Warping (section III.D) in
absolute form. It is prepared offline together with the mesh. The fields of the last
grid row and of lines at H and beyond are ignored. Bits 63:8 of the header, the
high half of a row's last point beat when it carries one point, and schedule bits
above field S-1 are ignored.

The offline tool must find the tap rows of each output line with the rule of section
Coordinates, its rounding included. Where the tool's rounding puts a row one line
higher than the engine's, the schedule can retire a row that the engine still
reads. Those taps then take the border value and set the underflow flag.

Pixel output
~~~~~~~~~~~~

An output frame has the input's size. Each line is W/16 beats in the input's layout,
with ``pix_out_tlast`` on the last beat of every line and ``pix_out_tuser`` on the
first beat of a frame. The output carries no configuration packet.

Frame sequencing
----------------

Frames are processed one at a time. A frame starts only when the head of the pixel
stream is a configuration packet and the head of the mesh stream is a header, and
both carry the same tag. If the tags differ, the stream whose tag is behind is
dropped up to its next frame start. The pixel tag is behind when
(mesh tag - pixel tag) mod 256 is 1 to 127, and otherwise the mesh tag is behind.
Each drop is reported in ``status``.

Tags are consecutive on both streams, one more per frame modulo 256, so the frame
after tag 255 has tag 0. The rule above finds the side that is behind while the two
heads are fewer than 128 frames apart, which covers any loss from a reset. A
master that skips a tag has lost that frame, and the other stream's frame with
that tag is dropped. At 128 or more frames apart the rule can pick the stream that
is ahead. That stream is then dropped until its tag comes round, and each later
frame is paired with the other stream's frame 256 frames away.

The configuration is parsed into shadow registers as soon as the packet arrives. It
is copied into the active registers, and the frame starts, when the last sample of
the previous frame has been written into the output FIFO. At the frame start the
window base and top are set to F, every slice tag is cleared, the statistics of the
frame are cleared, and the mesh loader starts on the grid rows.

The decoder drops source lines below F. Once the last output sample of a frame has
been written into the output FIFO, the decoder drops every remaining line of that
frame. A line at F + 32 or above is held until the window has retired a line.

Coordinates
-----------

For output sample (x, y), with s = log2 S:

* i = x >> s, fx = x mod S, j = y >> s, fy = y mod S;
* for each component (dx, then dy) with P00 = P(i, j), P10 = P(i+1, j),
  P01 = P(i, j+1), P11 = P(i+1, j+1):

  acc = (S - fx)(S - fy) P00 + fx (S - fy) P10 + (S - fx) fy P01 + fx fy P11

  d = (acc + 2^(2s-1)) >> 2s, an arithmetic shift, so halves round up;
* the source coordinate in 1/16 pixel is sx = 16x + d(dx) and sy = 16y + d(dy);
* xi = sx >> 4 and yi = sy >> 4 (arithmetic), with phases px = sx mod 16 and
  py = sy mod 16.

The neighbourhood is tap rows r_k = yi - floor((V-1)/2) + k for k = 0 to V-1 and
tap columns c_m = xi - 1 + m for m = 0 to 3.

Neighbourhood and window
------------------------

A source line L is held in bank L mod 8 at address {(L >> 3) mod 4, w} for word
w = 0 to W/32 rounded up, minus one. Word w holds samples 32w to 32w+31, sample
32w+n in bits 8n+7:8n. It is built from beats 2w (low half) and 2w+1 (high half)
of the line. When W/16 is odd the high half of the last word is 0.

The window has a base and a top. Both start at F. Top is one more than the last
line written completely. Before output line v starts, base advances by the line's
schedule field. A line may be written only while it lies below the retired base
plus 32, where the retired base follows the base once every sample issued before the
advance has passed the gather and no bank read of a retired line is still in
flight.

Each tap sample takes the border value when its row is outside 0 to H-1 or its
column is outside 0 to W-1. A tap row inside the frame is treated as follows,
whatever its columns.

.. list-table::
   :header-rows: 1

   * - Tap row r
     - Outcome
   * - r < base
     - border value, and the underflow flag is set
   * - r >= base + 32
     - border value, and the overflow flag is set
   * - base <= r < top
     - the stored sample
   * - top <= r < base + 32
     - the sample waits until line r is written

Filter
------

Coefficients are taken from the active configuration. Vertical first, for each tap
column m:

  vsum_m = sum over k of cv[py][k] x p(r_k, c_m)

  v_m = (vsum_m + 128) >> 8, arithmetic

Then horizontal:

  hsum = sum over m of ch[px][m] x v_m

  out = clamp((hsum + 128) >> 8, 0, 255), arithmetic shift

Samples p are unsigned 8-bit. vsum fits 21 signed bits, v_m fits 13 and hsum fits
26, so no intermediate value is ever clipped. In particular v_m is not clamped to
8 bits, and each horizontal multiply takes the 13-bit signed v_m.

Status and interrupt
--------------------

``irq`` is asserted for one ``clk`` cycle when the last sample of a frame has been
written into the output FIFO. ``status`` is a register updated in that cycle.

.. list-table::
   :header-rows: 1

   * - Bits
     - Meaning
   * - 0
     - underflow: a tap row below the window base was needed in the frame
   * - 1
     - overflow: a tap row at base + 32 or above was needed in the frame
   * - 2
     - abort: a core reset cut a frame before this frame started. A core reset cuts
       a frame when it reaches the core between the frame's start and its
       completion, even before any of its samples is packed.
   * - 3
     - a pixel frame was dropped for its tag before this frame started
   * - 4
     - a mesh frame was dropped for its tag before this frame started
   * - 5
     - busy: a frame is in progress (live, not held)
   * - 7:6
     - 0
   * - 15:8
     - tag of the frame that completed

Bits 4:0 and 15:8 hold from one ``irq`` to the next. Bit 5 is updated every cycle.
Bits 2 to 4 report the events between the start of the previous frame and the start
of this one. A drop or an abort always comes before the start of the frame that
follows it, so each event is reported with exactly one ``irq`` whatever the timing
of the two streams. A core reset discards drops not yet reported. The abort that it
causes is reported at the next frame that starts, even after further core resets.
``noc_rst_n`` discards every event not yet reported.

No flag needs to be cleared. At every ``irq``, bits 4:0 and 15:8 are replaced by
the values of the frame that completed, so a flag is never carried into the status
of a later frame. A core reset clears ``status``.

``irq`` and ``status`` come from registers on ``clk`` and are timed against
``clk`` with the 0.55 ns output budget of the interface specification (section
Port timing), so the controller must capture them with a register on ``clk``. A
controller on another clock captures the pulse on ``clk`` first, for example in a
toggle register, and crosses into its own clock from there. ``irq`` needs no
acknowledge. Consecutive pulses are at least W x H ``clk`` cycles apart, with W and
H of the later frame, because the engine writes at most one sample a cycle into the
output FIFO. The controller therefore has at least 1,024 cycles to read ``status``
after an ``irq``.

Floorplan
---------

The outline is a 1.2:1 rectangle whose long south edge faces the NoC adapter. Its
size is set by 46% utilization, counted as standard-cell plus macro area over core
area, which is how OpenROAD's ``-utilization`` and the sign-off utilisation figure
count it. The outline below comes from the planned cell area and is fixed from the
first synthesis at RTL freeze.

The data flow runs from the pins in the south, through the banks, to the spine and
back south to the packer. We stack the block in four bands, from south to north.

.. list-table::
   :header-rows: 1

   * - Band
     - Height
     - Contents
   * - South band
     - about 47 um
     - NoC half of each FIFO under its own pins, the input decoder on the west,
       the mesh interpolator with its three ``fakeram7_256x32`` in the middle
       (pin edges facing its logic), the output packer on the east
   * - Bank row S
     - 84 um
     - four ``fakeram7_256x256`` in two face-to-face pairs
   * - Spine
     - about 20 um
     - issue stage with its copy of the slice tags, credit counter, row select,
       filter and coefficient tables
   * - Bank row N
     - 84 um
     - as bank row S, flush with the north core edge

In each pair the west bank is mirrored (MY), so its pins face east, and a 30 um
channel separates it from its partner. The channel holds both banks' S1 registers,
their gather slices, their hold delay cells and the pair's write register. The two
pairs of a row abut on their pinless edges. The bank array is centred, so every
channel is within about 90 um of the spine. The side strips hold the configuration
registers and overflow logic. The channels carry no placement blockage, so the
gather slices are placed in them.

Every pin is on the south edge on M5, in the pin order given by the port tables of
the interface specification. The pin order is generated from the top-level port
list at build time.

Clocking
--------

``clk`` enters near the centre of the south edge and runs north on M7 to the spine,
where a balanced tree starts. Each macro's clock pin hangs on the leaf buffer that
drives its own S1 and write registers, which keeps the skew between them small.
Skew at the registers of ``clk`` is held to 80 ps at every corner. ``noc_clk``
serves only the south band.

The tree builder left 134 to 157 ps of skew at the slow corner on trials, since it
balances gated branches of different depth only coarsely and leaves a few pins far
from their leaf driver. The clock stage therefore has three steps, each reading the
database afresh:

* the tree, after which a clock pin over 75 ps of slew at the slow corner moves to a
  nearer leaf under the same gate, or gets a buffer next to it (behind a second
  buffer at the leaf's driver where a macro is among the pins);
* the balance, which gives each leaf whose earliest register comes more than 50 ps
  before the arrival that 99.5% of the ``clk`` registers meet a chain of buffers of
  about 15 ps each at its driver;
* the trunk rule and timing repair.

Leaves are routed on M2 to M5, where the tree's M6 and M7 wire figures don't hold,
so the ECO repairs clock slew once more on the routed extraction. Clock slew is
judged at TT against 60 ps, and on a wire-bound leaf SS reads only about 6% more,
so every clock pin over 55 ps at SS is repaired. Far registers move to a nearer
leaf of their gate. Other slow pins get a buffer fed from the leaf driver's input
net, next to the driver in the tree, so that they keep the arrival of their
neighbours. A second ECO then repairs hold on the extraction of the first one's
routing, since the first repaired hold before its new clock buffers had wires.

The detailed router treats its guides as a preference, so trunk nets routed with
the rest pick up M5 jogs and lower-layer detours. A stage after the hold ECO
(``make trunk``) routes again only the trunk nets that break the trunk rule, with
every other net held as fixed metal and M2 to M5 closed except within 0.95 um of
each of their pins. Holes of different nets are cut apart, and V5 is open only at
one cut site over each pin, so that a net can't drop into another net's hole and
climb out again. Routing every trunk net through shared holes left more lower-layer
trunk wire than the full route (run record ``10_trunk_route.rst``); the cut holes
cut the offending shapes by four fifths, but left router markers where trunk pads
sit between the M6 supply straps of the south rows (run record
``11_trunk_holes.rst``). Routing every trunk net first, with the signal wires set
aside and M5 open only at one window a pin (``make trunks-first``), left the fewest
offending shapes, but router markers where the FIFO entries' clock buffers stand
packed under those straps (run record ``12_trunks_first.rst``). Moving the cells on
trunk nets out of the rows under the M6 strap pairs and apart from each other first
(``make trunk-spread``), and closing M5 by a fence of minimum-width wires, which the
router does not count as wide metal, left 60 router markers, almost all against
the temporary covers, and 101 offending shapes in the audit, but the signal route
around the held trunks stalled at about 1,400 markers, most against the spacing
obstructions around the trunks, and stopped on scan inputs without an access point;
with a ring of minimum-width wires in place of the obstructions it stalled at 286
(run record ``13_trunk_spread.rst``). Cutting apart the holes of pins of the same net too left 29
offending shapes, all M5 jogs through other nets' windows, and holding the trunk metal on a special
net of its own, with the trunk pins disconnected, let the signal route end with a database; but
that database has 311 router markers, which a repair route with every net free did not clear,
and its new trunks put the skew at SS at 95.6 ps and hold at FF 25.7 ps short (run record
``14_same_net_cuts.rst``). Routing again only the offending trunk nets on the hold ECO's database,
with the compliant trunks held and the signal wires set aside (``make trunk-local``), left 11
offending shapes on 3 nets, and a second pass on those 3 left none, but the signal route around the new trunks and the repair after it
stalled at 1,055 and 85 markers, and the skew at SS rose to 83.9 ps (run record
``15_local_trunks.rst``). Routing the signal nets that those markers name again without the ring
(``make trunk-settle``) cleared every marker, and the hold step after it, with two clock buffers
swapped to SLVT, brought the skew at SS to 69.2 ps; but without the ring the router placed signal
wires on the track next to a trunk. ``make trunk-space`` routes those nets again with the ring
around the nearby trunk metal only, routes again in two more local sessions the trunk nets that
stand too near each other or that the first session's markers name (an M5 short with VSS and an
M6 short between two trunk nets, which the sessions that hold the trunks could not report), and
swaps the driver of the one net over the slew limit to SLVT (``flow/eco_slew.tcl``). Its last
database routes with no router marker and passes the routed audit and sign-off's LVS, but
sign-off's routing and DRC checks find 174 spacing items and 49 markers below M6 between the
trunks' pin access and their neighbours, which the router does not judge against held metal (run
record ``16_settle_and_space.rst``). ``make trunk-fixed`` (``flow/trunk_fixed.tcl``) then keeps
every trunk net an ordinary net, with its pins, whose wire is FIXED, so that the router judges
every rule against it but does not route it again, and routes again the nets that the router's
own check names beside the trunks, with guides and their wires kept. Its database passes the
routed audit and the whole sign-off (run record ``17_fixed_trunks.rst``), and the final views
come from it.

Clock wires above the leaf level stay at minimum width (0.032 um) with double
spacing, because M6 and M7 accept only 0.032, 0.16 and 0.288 um and a 0.16 um wire
does not fit between reserved M7 tracks. M7 trunks use tracks of index 2 mod 4, so
both neighbours are free.

Port registers sit next to their pins. Their clock arrivals stay within the
sign-off window around the mean arrival, which on ASAP7 is 5% of the period or
30 ps.

About 90% of flip-flops sit behind an ``ldc_clock_gate``: pipeline stages, slice
words, coefficient tables, FIFO entries and the write queue. ``test_mode`` and
``scan_en`` drive the test enable of every gate.

Power
-----

The grid is built as follows.

* M1 and M2 followpin rails.
* M5 and M6 straps across the core and over the banks, down to the banks' M4 rails.
* M7 straps on unreserved tracks only.
* An M8 and M9 mesh. The M9 straps are the block's supply pins.

Via arrays between M6 and M7 and between M8 and M9 use the cut pitches that the
kit's DRC deck accepts. Both macro types have their supply rails on M4 and
obstructions on M1 to M4.

Manufacturability rules
-----------------------

The SoC's three rules are applied by flow scripts to the installed kit at build
time. They only add constraints, and the kit's files stay as installed.

.. list-table::
   :header-rows: 1

   * - Rule
     - How it is applied
   * - Clock trunks
     - every ``clk`` and ``noc_clk`` net above the leaf level is routed on M6 and
       M7 only, apart from pin access
   * - Padding
     - a script reads the cell LEFs, lists every master with at least one signal
       pin per site of width, and gives those masters one site of padding on each
       side before every legalization
   * - Reserved tracks
     - every fourth M7 track, index 0 mod 4 from the first track of the M7 grid,
       carries a routing obstruction over the whole die

Counted literally, no standard-cell master of the installed kit reaches the padding
rule. The densest, AOI333xp33 and OAI333xp33, have 10 signal pins in 11 sites. The
padding list is therefore empty, and the script, the padding step and the audit
still run at every build. Signal routing uses M2 to M7. M8 and M9 carry only power.
An audit of the routed database checks all three rules.

Test
----

Functional flip-flops are replaced by scan flip-flops with an odb script after the
floorplan, because ``scan_replace`` fails on ASAP7. The chains are stitched by
location after global placement.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
   * - 0 to 7, lengths within 10% of each other
     - ``clk``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - 8
     - ``noc_clk``
     - ``scan_in[8]``, ``scan_out[8]``

Shift runs at 100 MHz on both clocks, with ``test_mode`` and ``scan_en`` at 1. The
SDFH scan flops have only a QN output, so a chain inverts at every cell, and the
shift simulation accounts for it. No chain ends on the first stage of a
synchronizer. The scan ports stand in the RTL with ``scan_out`` tied low until
stitching.

There are two timing modes. ``func`` holds ``test_mode`` and ``scan_en`` at 0, and
``shift`` holds both at 1. Capture is not a separate mode, because every capture
path is a functional path timed at 1.0 GHz in ``func``. The flow's own constraints
leave both pins free. OpenSTA passes no clock edge through a clock gate whose test
enable is held at 1, so hold repair would otherwise miss the gated flip-flops in
shift.

Sizes and margins
-----------------

The figures in this section are the plan's estimates until synthesis, except where
a figure is read from the kit. The macro figures rest on the kit's ``fakeram``
models, which have one typical corner only, so every timing figure of a macro is an
estimate.

Outline
~~~~~~~

* The 8 banks of 33.25 x 84 um and the 3 mesh macros of 8.36 x 42 um take
  23,400 um2.
* About 50,000 cells at an average of about ten sites (0.146 um2) take about
  7,500 um2.
* At 46% the core is (23,400 + 7,500) / 0.46 = 67,200 um2, which at 1.2:1 is about
  284 x 237 um.
* The four bands add up to 235 um of the 237 um core height.
* A pair is 33.25 + 30 + 33.25 = 96.5 um wide, so a bank row is 193 um, which
  leaves side strips of about 45 um.

Pins
~~~~

The 374 pins sit at a pitch of 0.576 um, which is 12 M5 tracks of 0.048 um. They
span 215 um of the 284 um south edge, or 76%. With the span centred, ``clk`` (the
204th pin from the west) lands about 9 um east of the edge's centre.

Issue stage
~~~~~~~~~~~

The stall decision and its enable to every pipeline stage take one cycle. The
logic budget follows from the period at SS.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
     - Basis
   * - Period
     - 1,000
     -
   * - Setup uncertainty
     - -30
     - requirement
   * - Clock to Q
     - about -70
     - ``DFFHQNx1_ASAP7_75t_L`` at SS, moderate load
   * - Clock gate enable setup
     - about -50
     - ``ICGx1_ASAP7_75t_L`` at SS
   * - 5% OCV
     - about -50
     - on a path of about one period
   * - Wire to far sinks
     - -110 to -160
     - spine to the farthest channel
   * - Logic
     - about 600
     - the remainder, less 40 to 90 ps kept for local skew

The tags and credits that the decision reads are kept in the spine to hold the
wire term.

Bank read and gather
~~~~~~~~~~~~~~~~~~~~

A bank read is captured in the channel registers of its slice. The macro's clock to
output is 218 ps in its model, so the read takes about 0.24 ns with the wire. G1 is
a 32:1 select of 8 bits per tap and is budgeted under 0.6 ns. The filter has four
stages. The vertical products are 8 x 10 and the horizontal products 13 x 10, since
they take the unclamped v_m, and each is followed by its adder tree. The neighbourhood is
registered at e2, three cycles inside the 5-cycle limit.

Hold at the macro inputs
~~~~~~~~~~~~~~~~~~~~~~~~

The macro model's hold is 50 ps. With the 8 ps hold uncertainty and the derate,
each macro input needs about 58 ps at FF. The inputs are driven from registers on
the same leaf, so the remainder is made up with delay cells. The HB delay cells are
taken off the platform's don't-use list for it. There are 2,254 macro inputs
(266 per bank, 42 per mesh macro), so at 2 to 3 delay cells each the hold repair
adds 4,500 to 6,800 cells. The cell count above allows about 6,000.

IR drop
~~~~~~~

The static drop is held to 2.5% of the supply on each rail, measured from the M9
supply pins. The block is one flat level, so the whole allowance belongs to it.
The load is 8 x 6 mW for the banks, 3 x 1.5 mW for the mesh macros and about 40 mW
of logic, 92.5 mW in all. At 0.7 V that is about 0.14 A with margin, spread over
0.067 mm2 of core.

Throughput
~~~~~~~~~~

Four 3-megapixel cameras at 60 fps need 240 frames of 1920 x 1536 samples a second,
0.71 Gsamples/s, which is 0.71 output samples per core cycle. The engine is planned
at one sample per cycle within a line, with the line-start loss given in the
interface specification (section Throughput and latency), 1920 / 1923 = 0.998 for a
full-width line. The window fill at each frame start is at most 32 lines of 120
beats at 1.25 ns, 4.8 us, against 2.95 ms of output per frame (0.16%). That gives
about 0.99 samples per cycle, a margin of about 40% over the requirement.

Synthesis results
~~~~~~~~~~~~~~~~~

The first syntheses of the full RTL gave 48,947 cells at VERTICAL_TAPS = 2,
55,582 at 3 and 55,613 at 4. A placement at 4 held 56,782 cells before the clock
tree and hold repair, and hold repair at the macro inputs adds several thousand
more, so VERTICAL_TAPS = 2 comes nearest the 50,000 cells as placed. The measured
column is from the flow run recorded in the run table, at VERTICAL_TAPS = 2.

.. list-table::
   :header-rows: 1

   * - Item
     - Planned
     - Measured
   * - VERTICAL_TAPS
     - 4 (2 to 6 accepted)
     - 2
   * - Cells at synthesis
     - about 44,000
     - 47,863
   * - Cells as placed, before the clock tree
     - 
     - 48,367
   * - Instances after the clock tree and hold repair
     - about 50,000
     - 60,439, with taps, 3,246 tree cells and 2,293 hold buffers
   * - Standard-cell area at synthesis
     - about 7,500 um2
     - 6,819 um2
   * - Die and core
     - about 284 x 237 um core
     - die 292.032 x 244.080 um, core 287.712 x 239.760 um at (2.16, 2.16)
   * - Utilization at the floorplan
     - 46%
     - 45.69%, in steps of the 2.16 um core height grid

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``f32ece4``, the last change to ``rtl/``. The directed
runs and the flow runs since then called for no RTL change. At the frozen RTL, 46%
utilization gives a die of 292.032 x 244.080 um and a core of 287.712 x 239.760 um
at (2.16, 2.16), which is 45.69% utilization in steps of the core height grid. A
later RTL change needs a reason from a report, a review or a failing test, and is
listed here with that reason.

The RTL change since then is an ECO. Five bench scenarios failed on the frozen RTL,
each at a port and with legal input: a frame that starts as a cut line's last
closing beat is written was never closed, a frame start in the cycle in which a
core reset reaches the core was reported as cut and as dropped, an abort was lost
to a second core reset, a closing beat carried ``pix_out_tuser``, and the window
base wrapped past 4095. The mends are ``eco/rtl.patch`` and the scenarios
``eco/tb.patch``, both frozen at commit ``f5582bd``. The frozen RTL still builds the
signed-off database, and the ECO puts the mends on it (``eco/eco.mk``). The
ECO's scripts are those of commit ``b1b910c``, whose final database passed
sign-off (run record ``21_rtl_eco_signoff.rst``).
