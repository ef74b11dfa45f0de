RAW encoder specification
=========================

The RAW encoder compresses the Bayer stream of a cinema camera SoC. It takes
haloed slices of 12-bit RGGB pixels from a fabric read port, reconstructs
green, transforms and codes 8 x 8 blocks in eight identical lane tiles, and
sends one variable-length coded slice every 300 cycles to a write DMA. A rate
controller holds the output near a configured bit rate. The block runs at
1.125 GHz (889 ps) at the SS corner, which covers 8K DCI raw at 100 frames
per second (34,560 slices a frame, 1.04 G cycles a second).

The design has two levels. ``rawenc_lane`` is hardened once and placed eight
times. ``rawenc`` is the top, which holds staging, reconstruction, the row
bus, the ten SRAMs, the rate controller, the merger and the configuration
ring. Ports and registers are given in the RAW encoder interface. The reference
model follows this text and fixes every rounding, so the output is
bit-exact.

Data flow
---------

Slices
~~~~~~

A slice is 16 rows by 64 columns of RGGB pixels, red at interior row 0,
column 0. It arrives with a one-pixel halo as 18 x 66 = 1,188 pixels in
raster order, four pixels to a 64-bit beat (pixel ``p`` of a beat in bits
``16p+11`` to ``16p``). The upper four bits of each pixel field are ignored.
A slice is exactly 297 beats, and the 297th carries ``in_last``.

Framing is checked beat by beat. An ``in_last`` before beat 297 drops the
partial slice. A 297th beat without ``in_last`` drops that beat and every
following beat up to and including the next ``in_last``. Either case sets
the sticky framing error in the status, and the next beat starts a clean
slice. A dropped slice produces no output and does not move the rate
controller.

We write ``X(i, j)`` for the pixel at interior row ``i`` and column ``j``,
with ``i`` from -1 to 16 and ``j`` from -1 to 64, so that haloed row
``i + 1`` and haloed column ``j + 1`` hold it. A site is red where ``i`` and
``j`` are both even, blue where both are odd, and green elsewhere.

Staging
~~~~~~~

Two fakeram_256x128 SRAMs hold one slice each, in ping-pong. Each haloed row
takes nine 128-bit words of eight 16-bit pixel fields (pixel ``c`` of the
row in word ``c / 8``, field ``c mod 8``, bits ``16f+11`` to ``16f``), so a
slice fills addresses 0 to 161 (row ``r`` at ``9r`` to ``9r + 8``). Because
66 is not a multiple of four, a beat can hold the end of one row and the
start of the next. The last word of a row holds two pixels, and its other
fields are written as zero. A slice is handed to reconstruction when its
297th beat is written, and the other buffer then takes the next slice.
``in_ready`` is low only while both buffers hold slices that reconstruction
has not finished reading.

Green reconstruction
~~~~~~~~~~~~~~~~~~~~

Green at a green site is the pixel. At a red or blue site the two gradients
are

* ``dH = |X(i, j-1) - X(i, j+1)|``
* ``dV = |X(i-1, j) - X(i+1, j)|``

and green is interpolated along the smaller one:

* ``dH < dV``: ``G = (X(i, j-1) + X(i, j+1) + 1) >> 1``
* ``dV < dH``: ``G = (X(i-1, j) + X(i+1, j) + 1) >> 1``
* equal: ``G = (X(i, j-1) + X(i, j+1) + X(i-1, j) + X(i+1, j) + 2) >> 2``

All four neighbours of a red or blue site are green sites, including halo
pixels.

Planes
~~~~~~

Three planes go to the lanes as signed 13-bit samples:

=========  =======  =====================================  ===========
Plane      Code     Sample                                 Range
=========  =======  =====================================  ===========
Green      0        ``G(i, j) - 2048``, 16 x 64            -2048..2047
R-G        1        ``X(2a, 2b) - G(2a, 2b)``, 8 x 32      -4095..4095
B-G        2        ``X(2a+1, 2b+1) - G(2a+1, 2b+1)``      -4095..4095
=========  =======  =====================================  ===========

Plane code 3 is never sent. The green plane has 16 blocks of 8 x 8 (block
row 0 or 1, block column 0 to 7), and each chroma plane has four (block
column 0 to 3).

Distribution
~~~~~~~~~~~~

Lane ``k`` codes green blocks ``(0, k)`` and ``(1, k)`` and one chroma
block: R-G block ``k`` for ``k < 4``, B-G block ``k - 4`` for ``k >= 4``. A
transfer on the row bus is eight samples of one block row with its plane
code, and a valid for one lane. For each interior row ``i`` from 0 to 15,
reconstruction makes twelve transfers in this order:

#. green row ``i``, columns ``8k`` to ``8k + 7``, to lane ``k``, for ``k``
   from 0 to 7;
#. for even ``i``, R-G row ``i / 2``, columns ``8m`` to ``8m + 7``, to lane
   ``m``, for ``m`` from 0 to 3;
#. for odd ``i``, B-G row ``(i - 1) / 2``, columns ``8m`` to ``8m + 7``, to
   lane ``m + 4``, for ``m`` from 0 to 3.

That is 192 transfers a slice at one a cycle, and every lane receives 24 rows
(16 green, 8 chroma), one green row every 12 cycles. The distributor starts a
slice only when every lane shows room for a whole slice (``row_room``), and
the 192 transfers of a slice then go out without a stall.

Lane
----

A lane receives rows, transforms each block, and codes it once it holds the
slice's scale. It codes the blocks of a slice in the order green block row
0, green block row 1, chroma, and every block the same way.

Rows go through the row pass into one of two transpose stores (green and
chroma). The column pass moves a completed block into a coefficient store of
three block slots, from which the coder reads in zigzag order. ``row_room``
is high while both transpose stores are empty and at least one coefficient
slot is free. The green block of block row 0, which has to leave its
transpose store before the next green row arrives, then always finds a free
slot, and the other two blocks wait in their transpose stores for slots if
they must. The third slot lets a lane that the merger stalls while it drains
a long lane of the previous slice still keep one slice a 300 cycles.

Transform
~~~~~~~~~

The 8-point DCT-II uses the integer matrix ``A`` below (row ``u``, column
``x``).

====  ====  ====  ====  ====  ====  ====  ====  ====
u     x=0   1     2     3     4     5     6     7
====  ====  ====  ====  ====  ====  ====  ====  ====
0     64    64    64    64    64    64    64    64
1     89    75    50    18    -18   -50   -75   -89
2     83    36    -36   -83   -83   -36   36    83
3     75    -18   -89   -50   50    89    18    -75
4     64    -64   -64   64    64    -64   -64   64
5     50    -89   18    75    -75   -18   89    -50
6     36    -83   83    -36   -36   83    -83   36
7     18    -50   75    -89   89    -75   50    -18
====  ====  ====  ====  ====  ====  ====  ====  ====

For a block ``s[y][x]`` (``y`` the row within the block) the row pass gives
``h[y][u] = (sum_x A[u][x] * s[y][x] + 32) >> 6`` and the column pass gives
``c[v][u] = (sum_y A[v][y] * h[y][u] + 256) >> 9``. Shifts are arithmetic
(floor). Every ``h`` and ``c`` lies in -32760..32760 and is kept in 16 bits.
The row pass handles one row a cycle as it arrives. The column pass reads
one column ``u`` of a completed block a cycle, so a green block leaves its
transpose store in 8 of the 12 cycles before the lane's next green row
arrives.

Quantization
~~~~~~~~~~~~

Each plane has a fixed weight matrix, by ``d = u + v``:

=========  =========================  ===========
Plane      ``w[v][u]``                Range
=========  =========================  ===========
Green      ``32 - 2d``                32..4
R-G        ``24 - (3d >> 1)``         24..3
B-G        ``20 - d``                 20..6
=========  =========================  ===========

With the slice's scale value ``sv`` (12 bits, from the scale table), a
coefficient ``c`` quantizes to

* ``f = (w[v][u] * sv) >> 3``
* ``a = min((|c| * f + 8192) >> 14, 4095)``
* ``q = a`` for ``c >= 0``, ``q = -a`` for ``c < 0``

A larger ``sv`` gives a finer step. With ``w = 32`` and ``sv = 4095`` the
step is about 1. The clamp at 4095 keeps the mapped value within the
escape's 13-bit field, and it only acts at the finest steps (a white slice
has a green DC coefficient of 16,376, which clamps). Note that the code
bounds below (1,344 bits a block, 63 words a lane) are not reached by pixel
data. The transform keeps the samples' energy, so the largest lane that
full-scale noise gives at index 0 is about 49 words, and the largest slice
about 391 words.

Scan and code
~~~~~~~~~~~~~

Coefficients are coded in the JPEG zigzag order over ``(v, u)``, 64 a block.
Each quantized value is mapped to ``m = 2q`` for ``q >= 0`` and
``m = -2q - 1`` otherwise (``m <= 8190``, 13 bits), and coded with the
current Rice parameter ``k`` (0 to 7). With ``t = m >> k``:

=================  ===============================================  ==============
Case               Code, first bit first                            Length
=================  ===============================================  ==============
Rice, ``t < 3``    ``t`` ones, a zero, the ``k`` low bits of ``m``  ``t + 1 + k``
Exp-Golomb         ``111``, ``z`` zeros, ``e + 2^k`` in             ``4 + k + 2z``
                   ``k + z + 1`` bits
Escape             ``11100000``, ``m`` in 13 bits                   21
=================  ===============================================  ==============

Binary fields are sent most significant bit first. For ``t >= 3`` the code
uses ``e = m - 3 * 2^k`` and ``z`` such that ``e + 2^k`` has ``k + z + 1``
significant bits. It is the exp-Golomb code of
order ``k`` when ``z <= 4``, and the escape otherwise. No code is longer than
21 bits, so a block takes at most 1,344 bits and a lane's slice at most 63
words.

The Rice parameter starts each block at 7 for the first (DC) coefficient and
is 2 for the second. From the second coefficient on, after coding ``m``:

* ``k`` falls by one when ``t = 0`` and ``k > 0``;
* ``k`` rises by one when ``t >= 2`` and ``k < 7``;
* otherwise it stays.

Packing
~~~~~~~

A lane's codes form one bit stream a slice, which is packed into 64-bit words
first bit into bit 63. The last word of a slice is padded with zeros, and a
slice's data therefore starts on a word boundary. The lane's bit count for
the slice is the sum of its code lengths, before padding.

Estimators
~~~~~~~~~~

A lane has ``E`` estimators (``E = 6``, set at the first synthesis, see
Size). Estimator ``j`` quantizes and codes the same coefficients as the coder
with the candidate scale value ``cv_j`` that came with the slice's scale, and
counts the bits. The count is exact for the current slice at that scale and
serves as the estimate for the next. The candidates are the table entries at
the current index plus ``-3``, ``-2``, ``-1``, ``+1``, ``+2`` and ``+3``,
clamped to 0..31 (for another even ``E``, offsets ``-E/2`` to ``-1`` and
``+1`` to ``+E/2``). In constant-quality mode the estimators are clock-gated
and report zero.

Lane buffers and merger
-----------------------

Each lane writes its words into its own fakeram7_128x64 at the top, in two
slots of 64 words, slice by slice. The merger reads first at the single port,
and the lane's words wait in a four-word write queue. While the queue holds
two words or more, the lane stalls its coder and estimators (``word_stall``),
which the coder's 108 idle cycles a slice absorb. A lane starts coding a
slice only when the slot it will write is free.

For each slice the merger sends a two-word header and then the data of lanes
0 to 7, one word a cycle, with ``out_last`` on the final word.

=====  ===========  ==========================================
Word   Bits         Field
=====  ===========  ==========================================
0      6k+5:6k      words of lane ``k`` (1 to 63), ``k`` = 0..7
0      52:48        scale index of the slice
0      63:53        zero
1      23:0         fullness ``F`` after the slice
1      35:24        scale value of the slice
1      39:36        slice number (revision B1, zero before)
1      63:40        zero
=====  ===========  ==========================================

A slice takes 2 + the sum of lane words, at most 506 words. Every slice of up
to 300 words keeps up at one slice per 300 cycles. Larger ones back up
through the lane buffers, the lanes, the distributor and staging to
``in_ready``. The smallest slice is 34 words, because a block with no
nonzero AC coefficient still codes in at least 74 bits (at least 8 for the
DC value, then 3, 2 and 61 single bits as the Rice parameter falls), so a
lane's three blocks need at least four words.

Slice number
~~~~~~~~~~~~

Revision B1 (release 1.4) puts a slice number into bits 39:36 of header
word 1, so that the write DMA and the decoder can tell when a slice was
lost on its way to them, or the encoder was reset, between two slices they
receive. Releases 1.0 to 1.3 leave those bits at zero, and the rest of this
specification holds for every release. The reference model gives the field
only when it is asked to, so its output for the earlier releases is
unchanged.

The merger keeps the number in a four-bit register. It is 0 for the first
slice after a core reset, then 1 to 15, and after 15 it goes on from 1, so a
0 in the field always marks the first slice after a core reset. The register
advances in the cycle in which header word 1 passes the merger's back stage
(``back_valid`` with ``back_kind`` at header word 1), and that word carries
the value from before the advance. Because the field is taken at the same
point where the count moves, the two cannot drift apart whatever the
queue's depth or the slice's length. The core reset clears the register. A
ring reset alone leaves it, and scan shift may leave it at any value, as it
does every other register. A slice dropped by framing never reaches the
merger and takes no number. A slice abandoned by a core reset may already
have advanced the count, but the reset clears it, so the next slice carries
0. The interface description gives the field as the receiver sees it and
what a 0 or a step other than one tells it.

The bits are zero in every header word 1 before the change, so the field is
ORed onto the merger's ``back_data`` for header word 1 alone. That and the
register are the whole change, made from the top's spare cells by a change
of metal alone on release 1.3's routed top. The testbench of revision B1 is
release 1.3's with a patch that checks the number of every slice against
the model, on cases whose expected words the model writes with the field.
Its ``slice_number`` run plays the core reset run and then the smallest
slices through the wrap from 15 to 1, ring resets alone between them, a
core reset with a slice partly sent, and 17 more slices from 0 through the
wrap again. ``make revb1-bench-bad`` runs the same bench on release 1.1's
RTL, on which every run must stop at the first slice whose number is not 0,
and on three broken copies of the counter (a wrap to 0, a count kept
through the core reset, and an advance one word early), each of which must
fail the ``slice_number`` run.

Rate control
------------

Configuration
~~~~~~~~~~~~~

The working configuration holds the mode (constant bitrate or constant
quality), an index (initial in constant bitrate, held in constant quality),
the drain ``D`` in bits a slice (16 bits), the thresholds ``TL`` and ``TH``
(24 bits each) and the scale table of 32 entries of 12 bits. The default
table is ``min(4095, floor(4096 * 2^(-e/4)))``:

4095, 3444, 2896, 2435, 2048, 1722, 1448, 1217, 1024, 861, 724, 608, 512,
430, 362, 304, 256, 215, 181, 152, 128, 107, 90, 76, 64, 53, 45, 38, 32, 26,
22, 19.

Decision
~~~~~~~~

The controller makes one decision for each slice. The decision for slice
``n + 1`` starts once all eight lanes have reported slice ``n``, and goes
through these steps:

#. A configuration that has arrived over the ring since the last decision
   becomes the working configuration.
#. The slice's size counts whole words and the header,
   ``S = 64 * sum_k ceil(b_k / 64) + 128``, from the lane bit counts ``b_k``.
   Each candidate's estimate ``S_j`` is formed the same way.
#. The net count ``N = S - D`` (25-bit signed) is registered, and
   ``F = min(max(F + N, 0), 2^24 - 1)``.
#. The budget is ``B = D - (D >> 3)`` when ``F > TH``, ``B = D + (D >> 3)``
   when ``F < TL``, and ``B = D`` otherwise (``F`` as just updated). If both
   hold, the first applies.
#. In constant-quality mode the next index is the configured one. In
   constant-bitrate mode it is the configured one when the previous decision
   was in constant-quality mode. Otherwise the current index ``i`` with size
   ``S`` and each candidate index ``clamp(i + d_j)`` with ``S_j`` are
   compared with ``B``. The next index is the smallest of those whose size is
   at most ``B``. If none is, it is ``clamp(i + E/2 + 1)``, one past the
   largest candidate, so that the largest candidate's estimate decides too
   and the controller steps past its window when even that one is too big.
#. The scale value ``table[index]`` and the candidate values
   ``table[clamp(index + d_j)]`` go to every lane with the slice tag.

After a core reset, the first decision is made when the configuration has
been reloaded over the ring. It takes the configured index, and ``F`` is
zero. A configuration that arrives before the decision for slice ``n + 1``
governs slice ``n + 1`` and the net count of slice ``n``. One that arrives
later governs slice ``n + 2``.

Because the lane counts include padding and the header, ``F`` tracks the
real output buffer, and a drain of ``D`` bits holds the output at ``D``
bits a slice on average.

The scale round trip
~~~~~~~~~~~~~~~~~~~~

The loop from a lane's last code to the new scale in force in every lane is
at most 10 cycles.

=======  =====================================================
Cycle    Step
=======  =====================================================
0        last lane's final code leaves its coder
1        lane count and estimates final in the lane's outputs
2        captured at the band centre
3 to 4   word rounding and adder trees, net count registered
5        fullness accumulator (single-cycle loop)
6        scale decision
7        scale table read, values registered
8        captured in every lane, in force
=======  =====================================================

A lane quantizes a slice only once it holds that slice's scale, which it
tells by the tag. A lane that catches up after backpressure therefore never
codes with the previous slice's scale.

Header latency
~~~~~~~~~~~~~~

The header leaves within 450 cycles of the slice's last input beat whenever
slices fit the output rate: since the encoder was last idle, ``out_ready``
has been 1 and no slice has had more than 300 words, or more words than the
cycles from its last input beat to the next slice's.

==============================================  ======  =======
Step from the last input beat                   Cycles  Ends at
==============================================  ======  =======
Buffer swap and first reads                     3       3
Row window fill and reconstruction pipeline     22      25
192 transfers                                   192     217
Row bus to the far column, lane input register  5       222
Row and column passes of the last two blocks    20      242
Quantize, zigzag and code the last two blocks   132     374
Packer flush, lane length                       4       378
Coder stall behind merger reads, at most        51      429
Header out                                      4       433
==============================================  ======  =======

The previous slice's data must have drained first. At 300 words a slice it
drains at about cycle 400, so the stall row sets the bound.

Clocks, resets and modes
------------------------

======== ======== ================================= ==========================
Clock    Port     Period                            Domain
======== ======== ================================= ==========================
clk      clk      0.889 ns (func), 10 ns (shift)    everything but the ring
ring_clk ring_clk 10 ns                             register ring, asynchronous
======== ======== ================================= ==========================

Release 1.2 is a speed grade of the same design: ``clk`` runs at 0.833 ns
(1.2 GHz) in func, and everything else in this section stays as it is,
the ring at 10 ns, shift at 100 MHz and the port budgets of the interface
included. The crossings between the clocks are then bounded to 833 ps.
Each tile signal is registered at both ends, so the boundary's 833 ps are
split between top and tile. The tile takes 409 ps, half the period less
the 7 ps by which the top's timing through the tile's model read the
paths into a tile kinder than flat timing (run grade-1). At 833 ps one
slice every 300 cycles is 115.8 frames a second of 8K DCI raw.

``rst_n`` is asynchronous. It passes a two-flop synchronizer, and the
internal core reset lasts four cycles more. All registers reset
synchronously, because the kit's scan flops have no reset pin, and the core
reset opens every clock gate so that gated registers see it. The
synchronized reset forces ``in_ready`` and ``out_valid`` low in the same
cycle. A core reset alone abandons slices in flight, including a partly sent
output slice, so the write DMA's stream must be reset with ``rst_n``. Beats
taken in the synchronizer's two cycles are dropped with the slice. ``F`` goes
to zero, and the core raises a reload request that holds until a
configuration has arrived. The first slice after the reset is coded only
after the reload, at the configured index. In revisions B1 and B2 the
reset also returns the slice number to 0. In revision B2 and the grade's
second top a core reset that spans a rising edge of ``ring_clk`` also
clears the ring's copy of the status, which it reaches through a two-flop
synchronizer on ``ring_clk``.

``ring_rst_n`` is synchronous to ``ring_clk`` and timed like the other ring
ports, so a strobe in the first cycle after it is taken. A ring reset alone
returns the chain and the ring registers to their defaults and can only
withdraw a pending request. When the handshake is busy, the registers hold
what the core may still be copying until it is idle, and a capture shows
the defaults meanwhile. The status keeps its value. The core keeps its
working configuration and, in revisions B1 and B2, its slice number, and
traffic is not disturbed.

The modes are ``func`` and ``shift``. In shift, ``test_mode`` and
``scan_en`` are 1 and both clocks run at 100 MHz. Every flop is a scan flop.
Chains hold one clock each, none is longer than 2,000 flops, and none ends
on a synchronizer's first stage. Each lane has four chains, the top's 9,000
or so ``clk`` flops five more, and the ring one, which makes 38. In test mode the core reset comes
straight from ``rst_n``. Each lane clock-gates its transform, coder and
estimators by activity and mode through a gate whose test enable is
``test_mode``.

From release 1.1 each SRAM wrapper also passes the clock to its SRAM
through a clock gate, enabled in exactly the cycles of an access (the
wrapper's ``ce_in``, which the SRAM keeps as well), with ``test_mode`` as
the test enable like the top's other gates. The SRAM then sees a rising
edge only in a cycle that reads or writes it, so its contents and read data
behave as in release 1.0. In scan shift ``test_mode`` opens every gate.
Release 1.0 has no such gates, and the change is a patch to the RTL that
the build applies to a copy.

An idle edge changes no output, so a gate stuck open would pass every
functional run. Release 1.1's SRAM models therefore check their clock in
every simulation of the release (RTL, coverage, mutants and netlists),
under the bench's define ``SRAM_CLOCK_CHECK``. A rising edge of ``clk`` is
judged on ``ce_in`` and ``test_mode`` as they were at the falling edge
before it:

====================================================  ===========================================
Rule                                                  Error printed
====================================================  ===========================================
``ce_in`` is 0 or 1                                   ``ce_in x at a checked clock edge``
the SRAM clock rises only after ``ce_in`` was high,   ``macro clock edge without an access``
and at most once a cycle
every cycle with ``ce_in`` high has an SRAM clock     ``access without a macro clock edge``
edge
====================================================  ===========================================

The check arms four ``clk`` edges after the first edge that samples
``rst_n`` low, when the core reset has acted, stays armed through later
resets, and holds off while ``test_mode`` is 1, since in scan shift that
opens every gate. With three edges the four-state simulator stops on an
unknown ``ce_in``. ``make eco-check-bad`` runs two broken copies of the
patched RTL, with the gate enable tied high and one register late, and
passes only if each fails on its rule. ``make eco-check-test-mode`` arms
the check in reset and then holds ``test_mode`` at 1 for 200 cycles with
no SRAM accessed, which must pass, while a copy of the models without the
hold-off must fail.

Timing
------

Two single-cycle loops set the clock. The fullness accumulator adds the
registered 25-bit net count to the 24-bit ``F`` and saturates. Each lane's
packer adds a code length of at most 21 to its 6-bit bit pointer and shifts
the code into the 64-bit word by that pointer, whose bits fan out across the
shifter. Both are reported at SS, timed flat across the hierarchy. Other long
paths (the quantizer and estimator multipliers, the transform, the adder
trees, the row bus) are pipelined in the RTL.

Every port and tile signal is registered at both ends. At the tile boundary
each side has half the period, 444 ps. The top's port budgets are 355 ps
outside at the input stream and 310 ps at the output stream, each way, and
5 ns for the ring and test ports, all counted from the mean clock arrival at
the registers. Uncertainty is 27 ps for setup and 8 ps for hold, with 5% OCV
on cells and nets and 10% on the SRAMs, whose views are typical only. Every
figure through an SRAM is therefore an estimate. LVT is the base flavour,
and SLVT stays under 32% of the cells at each level.

Floorplan
---------

The die is a 2:1 rectangle with data flowing west to east. The tiles stand in
two rows of four, north row unmirrored with pins south, south row mirrored
(MX) with pins north, so that every tile pin faces a horizontal band between
the rows and all top logic lies on one west-to-east line.

::

   west                                                         east
   +--------+---------+--+---------+--+---------+--+---------+--+
   | stage0 | lane 0  |ch| lane 1  |ch| lane 2  |ch| lane 3  |  |
   +--------+---------+--+---------+--+---------+--+---------+--+
   in ->  staging, recon | band: row bus, code SRAMs, ring     -> out
   +--------+---------+--+---------+--+---------+--+---------+--+
   | stage1 | lane 4  |ch| lane 5  |ch| lane 6  |ch| lane 7  |  |
   +--------+---------+--+---------+--+---------+--+---------+--+
                clk, rst_n, ring and test pins (south, centre)

The two staging SRAMs stand at the west edge, mirrored so that their pins
face east, one above and one below the band, and the input pins enter
between them. The band carries the row bus east, with a register stage at
each tile column, and holds the lane SRAMs of each column between its two
tiles. The rate controller and the ring sit at the band's centre, within
about 150 um of every tile, and the merger at the band's east end beside the
output pins. Channels between tile columns are plain and at most 12 um wide.

Sizes
~~~~~

The plan's first estimate was a tile of about 3,950 um2 of cells at 58%,
83 x 82 um. The first synthesis (run lane-syn-1) gave 26,056 cells and
4,395 um2, and with every flop counted at its scan twin's size the lane
holds 4,954 um2 of cells. At 58% starting utilization that needs 8,541 um2
of core, so the tile is kept square at a 92.502 x 92.340 um core (342 rows,
an even count so that a mirrored copy keeps its rails) inside a
93.582 x 93.420 um die.

The die height is then two tiles and the band, 2 x 93.42 + 42.12 = 228.96
um. The band must hold a 21.6 um code SRAM with rows of top logic and the
row bus on both sides. The width is twice that, 457.92 um, made of the
48 um west region for the staging SRAMs and reconstruction, four tiles of
93.58 um, channels of 8, 12 and 8 um, and a 7.59 um strip at the east edge
for the output pins and the merger's port registers. The staging SRAMs
(16.72 x 84 um) stand one above and one below the band, which leaves the
band's 42 um between them for the input pins.

Clocks and power
~~~~~~~~~~~~~~~~

The clock enters at the south edge through the central channel and spreads
from the band's centre, east and west, to the tiles' clock pins, the SRAMs
and the top's flops, so that the port registers at both edges stay within
30 ps of the mean arrival.

Tiles route on M1 to M6 with supply pins on M6. The top routes signals up to
M7, with power straps on M7 over the tiles to reach their M6 pins and on M8
and M9 above. The 3% static drop is shared as 2% for the top and 1% inside a
tile, with each 256x128 SRAM counted at 6 mW and each 128x64 at 3 mW. In
the top's analysis each tile counts with the power of its own sign-off run
under the sustained workload, applied at its supply pins, so that the top's
grid carries the tiles' current as well as its own.

The SoC feeds the block from a microbump array over it. Its sites are
21.6 um apart along a row, one over every second M9 strap pair, in five
rows 45.79 um apart, so that the middle row lies on the band's line. VDD and
VSS alternate along each row and from row to row, which gives 53 VDD and
52 VSS bumps. Each bump's 12 um pad lands on 12 um of its own rail's M9
strap, and the top's IR analysis feeds each rail at points 2 um apart along
those pieces (``scripts/feed_points.py`` writes them).

The SRAMs' views charge their clock energy, 1.345 pJ on each edge, whether
the SRAM is enabled or not, so in release 1.0 the ten SRAMs drew 31.7 mW of
the top's 153.6 mW on the sign-off workload, where a lane's SRAM is
accessed in 11% of the cycles and a staging SRAM in 29%. Release 1.1 gates
each SRAM's clock with its own enable. Each gate takes its clock from the SRAM's
clock path of release 1.0, on the input net of the buffer that drove the
SRAM, and takes that buffer's place where it drove the SRAM alone. Its drive
(ICGx3 to ICGx6p67DC) is chosen so that the SRAM's clock still arrives
within a few ps of its release 1.0 arrival at SS and FF. The SRAMs were tapped early to save hold
buffers on their inputs, and a gate simply put in front of the pin would
have added about 65 ps at FF. The gate's enable is timed at the gate's
clock pin, which lies above the leaves.

The top's grid is set by that drop. M5 and M6 run at a 4.32 um pitch as in
the tiles. M7 straps (0.544 um, the layer's widest) run every 5.4 um, and
M8 and M9 straps (2 um, their widest) every 10.8 um. M7 carries 4% of the
top's signal routing, and M8 and M9 none. The earlier grid (M7 every 10.8 um,
M8 and M9 1.6 um wide every 21.6 um) dropped 2.47% at the code SRAMs in
the band, fed by four rows of bumps (run top-ir-1).

Size
----

The plan gave each unit a cell count before the RTL was written. The tables
below set those estimates beside the counts of the synthesized netlists of
the frozen RTL, run lane-syn-1 for the lane and the top synthesis of the
frozen RTL (the netlist that top-route-3 signed off) for the top. Counts are
standard cells after synthesis, before the one-for-one scan swap, repair and
the clock tree. The top's count leaves out the eight tiles and ten SRAMs.
The number of estimators (2 to 6, planned 4) was set at the first synthesis
to bring a lane nearest 26,000 cells, which gave six.

The flat netlists keep the hierarchy only in register names, so the units
were counted in a second synthesis of the same RTL with the same script and
settings, in which each module's cells are kept together after the logic has
been optimized across module borders. It gives the same cells, type for type,
as the recorded netlists. Some cells stay in a level's own module. At the
lane, those in the input cones of the lane's own registers are counted with
those registers. The rest, and all such cells at the top, lie on nets
between units and are listed as not attributed. The lane's ``row_room``
and slot-free registers count with control. A cell in the cones of
registers of more than one row, as in the core reset's inverter tree, is
counted with the row that has the most of those registers.

``make unit-sizes`` repeats the second synthesis at both levels and prints
the measured column. It fails unless that synthesis holds the recorded
netlist's cells, type for type, and every cell falls in a row.

================================  ===============================  ==================  ==================
Lane unit                         Instances                        Estimate            Measured
================================  ===============================  ==================  ==================
Row input, two transpose stores   row input registers,             4,500               2,445
                                  ``u_green``, ``u_chroma``
DCT-II, row and column passes     ``u_rowpass``, ``u_colpass``     6,500               7,540
Coefficient store, zigzag read    ``u_coefstore``, ``u_zigzag``    3,000               3,890
Quantizer                         ``u_coder.u_quant``              1,500               956
Coder and packer                  rest of ``u_coder``,             2,500               2,618
                                  ``u_packer``
Estimators                        ``g_estimator[0..5]``            6,400 (4 x 1,600)   6,813 (6 x 1,136)
Control, clock gates              ``u_control``, three gates,      1,600               109
                                  reset and stall registers
Scale, word and count registers   lane level                       none                1,109
Not attributed                    between units                    none                576
Lane                                                               26,000              26,056
================================  ===============================  ==================  ==================

The lane meets its estimate as a whole but not unit by unit. The transform
and the coefficient store came out larger than planned, and the row input,
the transpose stores, the quantizer and control smaller. The registers that
hold the scale and its candidates and those that send the words and counts
had no row in the estimate. The six estimators measure 1,121 to 1,151 cells
each. The figure of about 1,240 cells an estimator in lane-syn-1 also counts
the candidate and count registers that each one adds at the lane level.

================================  ===============================  ==================  ==================
Top unit                          Instances                        Estimate            Measured
================================  ===============================  ==================  ==================
Staging                           ``u_writer``,                    1,500               1,048
                                  ``stage[0..1].u_sram``
Reconstruction                    ``u_recon``                      5,500               6,054
Distributor, row bus              ``u_distributor``,               1,500               1,431
                                  ``u_row_bus``
Lane buffers                      ``lane[0..7].u_buffer``          2,000 (8 buffers)   5,821 (8 x 728)
Rate controller                   ``u_rate``                       2,000               4,818
Merger                            ``u_merger``                     1,500               1,270
Ring, synchronizers               ``u_config_ring``,               3,000               4,122
                                  ``u_config_core``, ``u_reset``
Not attributed                    between units                    none                1,506
Top                                                                17,000              26,070
================================  ===============================  ==================  ==================

The top is 9,070 cells above its estimate. Most of the excess comes from
registers that hold data and from the inverters behind them. Every flop is a
DFFHQNx1, whose only output is inverted, so a register whose value is passed
on as it is needs an inverter behind it. The top has 10,061 flops and 5,180
such inverters, 2,069 of them behind reconstruction's 2,420 flops, most of
which form its 19-word row window. The units that grew are these:

* The lane buffers (+3,821). Each holds 384 flops, a four-word write queue
  of 65 bits an entry and the 64-bit read-data register that top-place-2
  put beside each code SRAM, where the estimate allowed 250 cells a buffer.
* The rate controller (+2,818). Its report registers (392 flops), word-sum
  trees and budget comparisons are built once for each of seven sizes, the
  slice and its six estimates, and the table read selects seven 12-bit
  values from the padded table. The estimate was made when four estimators
  were planned.
* The ring and synchronizers (+1,122). The 454-bit configuration is held
  four times, in the ring's shift chain and ring registers and in the core's
  shadow and working copies, and the two units hold 1,933 flops in all.
* The cells between units (1,506), which no estimate covered. Most of them
  (1,303) are inverters on nets that leave a unit.

Reconstruction is 554 cells above its estimate, and staging, the merger and
the distributor with the row bus are 751 below theirs together.
