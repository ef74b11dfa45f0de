RAW encoder interface
=====================

This is what the encoder shows at its ports and in its register ring. It is
written so that a testbench can be built from it alone. Algorithms and
roundings are in the RAW encoder specification.

Top-level ports
---------------

==================  =====  =====  ==========  ==========================================
Port                Dir    Width  Clock       Use
==================  =====  =====  ==========  ==========================================
clk                 in     1                  core clock
rst_n               in     1      async       core reset, active low
in_valid            in     1      clk         input beat valid
in_ready            out    1      clk         input beat taken when both are 1
in_data             in     64     clk         four pixels, pixel p in bits 16p+11:16p
in_last             in     1      clk         last beat of a slice
out_valid           out    1      clk         output word valid
out_ready           in     1      clk         output word taken when both are 1
out_data            out    64     clk         header or coded data
out_last            out    1      clk         last word of a slice
ring_clk            in     1                  ring clock
ring_rst_n          in     1      ring_clk    ring reset, active low, synchronous
ring_shift          in     1      ring_clk    shift the chain one bit
ring_update         in     1      ring_clk    copy the chain into the ring registers
ring_capture        in     1      ring_clk    load the chain from registers and status
ring_si             in     1      ring_clk    chain input
ring_so             out    1      ring_clk    chain output, chain bit 0
test_mode           in     1      static      1 in scan test
scan_en             in     1      clk         scan shift enable
scan_in             in     38     clk         chain inputs
scan_out            out    38     clk         chain outputs
==================  =====  =====  ==========  ==========================================

All inputs are sampled at the rising edge of their clock, and all outputs
change only after a rising edge. In functional mode ``test_mode`` and
``scan_en`` are 0.

Input stream
------------

A beat is taken in every cycle in which ``in_valid`` and ``in_ready`` are
both 1. ``in_ready`` does not depend on ``in_valid`` in the same cycle, and
``in_valid`` may be low for any number of cycles between beats. A beat holds
pixels ``4b`` to ``4b + 3`` of the slice's 1,188 haloed pixels in raster
order (18 rows of 66), pixel ``p`` of the beat in bits ``16p+11`` to
``16p``. Bits ``16p+15`` to ``16p+12`` are ignored.

A slice is 297 beats, and ``in_last`` is 1 on the 297th and on no other.

=====================================  ======================================
Case                                   Outcome
=====================================  ======================================
``in_last`` on beat 1 to 296           the partial slice is dropped and the
                                       next beat starts a new slice
beat 297 without ``in_last``           that beat and all beats up to and
                                       including the next ``in_last`` are
                                       dropped
=====================================  ======================================

Either case sets the framing error bit of the status, which stays set until a
core reset. A dropped slice gives no output and leaves the rate controller
unchanged.

Output stream
-------------

A word is taken in every cycle in which ``out_valid`` and ``out_ready`` are
both 1. While ``out_valid`` is 1 and ``out_ready`` is 0, ``out_valid``,
``out_data`` and ``out_last`` hold. ``out_ready`` may be low for any number
of cycles. Each slice is a header of two words followed by the data of lanes
0 to 7 in order, each lane's data a whole number of words. ``out_last`` is 1
on the slice's last data word.

=====  ===========  ================================================
Word   Bits         Field
=====  ===========  ================================================
0      47:0         lane ``k``'s data words (1 to 63) in bits 6k+5:6k
0      52:48        scale index of the slice
0      63:53        zero
1      23:0         fullness after the slice
1      35:24        scale value of the slice
1      39:36        slice number in revisions B1 and B2, zero in
                    releases 1.0 to 1.3 and the grade
1      63:40        zero
=====  ===========  ================================================

Slices come out in input order, without gaps: every slice that is not
dropped by framing or by a core reset gives exactly one output slice.

Slice number
~~~~~~~~~~~~

Revisions B1 (release 1.4) and B2 number the output slices in bits 39:36 of
header word 1. The first slice after a core reset carries 0, the slices
after it carry 1 to 15, and after 15 the number goes on from 1. It returns to 0 only
through a core reset. Slice ``n`` after a reset, counted from 0, carries 0
for ``n = 0`` and ``(n - 1) mod 15 + 1`` otherwise.

==========================  ====  ====  ====  =====  ====  ====  =====
Slice after the core reset  0     1     2     ...    15    16    17
==========================  ====  ====  ====  =====  ====  ====  =====
Number                      0     1     2     ...    15    1     2
==========================  ====  ====  ====  =====  ====  ====  =====

The number counts slices as the encoder sends them. A slice dropped by
framing never appears and takes no number. A core reset clears the count, so
the first slice after it carries 0 even when an abandoned slice had already
shown its number. A ring reset alone leaves the count as it is. Scan shift
can leave it at any value, and the next core reset clears it.

The write DMA and the decoder can compare each number with the one before
it. With ``a`` the previous number, the next slice in order carries
``a mod 15 + 1``.

==============================  ===============================================
Number ``b`` received after     Meaning
``a``
==============================  ===============================================
``b = a mod 15 + 1``            The next slice. None was lost, or a multiple of
                                15 were.
``b = 0``                       The first slice after a core reset of the
                                encoder. A slice that had not ended before it
                                was abandoned and will never be completed.
any other ``b`` from 1 to 15    ``(b - a - 1) mod 15`` slices were lost between
                                the encoder and the receiver, or that many
                                and a multiple of 15. For example 14 then 2
                                means that the slices numbered 15 and 1 were
                                lost.
==============================  ===============================================

A receiver that starts after the encoder can take any number as its first.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

With ``out_ready`` held at 1 and slices of at most 300 words, the encoder
takes a slice every 300 cycles or faster. The header's first word is taken
within 450 cycles of the slice's last input beat as long as, since the
encoder was last idle, ``out_ready`` has been 1 and no slice has had more
than 300 words, or more words than the cycles from its last input beat to
the next slice's. At one slice every 300 cycles, every slice of at most 300
words meets this.

Register ring
-------------

The ring is a chain of 486 bits on ``ring_clk``. Bits 0 to 31 are status,
which is only read, and bits 32 to 485 are configuration. The Default
column gives what a ring reset leaves in the chain.

Strobes
~~~~~~~

At a rising edge of ``ring_clk``:

* ``ring_shift`` moves chain bit ``i + 1`` into bit ``i`` and ``ring_si``
  into bit 485. ``ring_so`` is chain bit 0, so the first bit shifted out is
  bit 0, and a configuration is shifted in bit 0 first.
* ``ring_capture`` loads bits 0 to 31 from the status and bits 32 to 485 from
  the ring registers. It wins over ``ring_shift`` in the same cycle.
* ``ring_update`` takes bits 32 to 485 of the chain as they stood before the
  edge. If no request is pending, it copies them into the ring registers and
  raises a request to the core. If one is pending, the ring registers stay as
  they are and the refused bit is set.

Chain map
~~~~~~~~~

=========  =====  ===============================  =============
Bits       Width  Field                            Default
=========  =====  ===============================  =============
23:0       24     fullness ``F``                   0
28:24      5      scale index last decided         0
29         1      framing error                    0
30         1      update pending                   0
31         1      update refused                   0
32         1      mode, 0 constant bitrate,        0
                  1 constant quality
37:33      5      index, initial or held           12
53:38      16     drain ``D``, bits a slice        16000
77:54      24     threshold ``TL``                 65536
101:78     24     threshold ``TH``                 262144
485:102    384    scale table, entry ``e`` at      see the
                  bits ``113+12e:102+12e``         specification
=========  =====  ===============================  =============

Status
~~~~~~

The fullness, the index and the framing error come from a status copy that
the core updates after each decision and after a framing error, and passes to
the ring under a handshake of its own. A capture therefore never sees a
fullness in the middle of a change, and the fullness and index that it shows
belong to the same decision. After a decision or a framing error, the status
reaches the ring within 12 ring cycles. Until 12 ring cycles after the first
decision that follows a core reset, the status may still show what it showed
before the reset, or F 0, index 0 and no framing error. A ring reset leaves
the status as it is. The pending bit is 1 from an accepted update, or a
reload request, until the core has taken the configuration and the
handshake has returned to idle. The refused bit stays set until a ring
reset.

Handshake
~~~~~~~~~

The ring and the core exchange a four-phase request and acknowledge, both
idle at 0. The ring raises the request with its registers stable. The core
copies the registers into a shadow and raises the acknowledge. The ring
drops the request, and the core drops the acknowledge. The ring registers do
not change while the handshake is busy. The core applies the shadow at its
next scale decision. A configuration that the core has taken before the
decision for slice ``n + 1`` governs slice ``n + 1``, and a later one governs
slice ``n + 2``.

A testbench can rely on this: after the header of slice ``n - 1`` has been
taken at the output, an update whose pending bit has cleared before the last
beat of slice ``n`` is sent governs slice ``n + 1`` and later.

Resets
------

==================================  ============================================
Reset                               Effect
==================================  ============================================
``rst_n`` alone                     The internal core reset starts two cycles
                                    after ``rst_n`` falls and ends four cycles
                                    after the synchronizer releases it.
                                    ``in_ready`` and ``out_valid`` are 0 from
                                    its first cycle. Slices in flight,
                                    including a partly sent output slice, are
                                    abandoned. ``F`` becomes 0 and the
                                    framing error clears. The core asks the
                                    ring for its configuration and codes
                                    nothing until it arrives. The first slice
                                    then uses the configured index. In
                                    revisions B1 and B2 the slice number
                                    returns to 0.
``ring_rst_n`` alone                The chain and the ring registers return to
                                    their defaults, a request not yet
                                    acknowledged is withdrawn, and the refused
                                    bit clears. The status keeps its value.
                                    The core keeps its working configuration,
                                    and traffic goes on. The slice number goes
                                    on as well. Strobes are ignored while
                                    ``ring_rst_n`` is 0.
==================================  ============================================

``in_ready`` may be 1 in the first cycle after the internal core reset ends,
and a beat taken then is beat 1 of a slice. A ring strobe in the first cycle
after ``ring_rst_n`` rises is taken. The write DMA's stream must be reset
with ``rst_n``, because an abandoned output slice is never completed.

Where requests meet
-------------------

==========================================  ==================================
Case                                        Outcome
==========================================  ==================================
Merger read and a queued lane write at one  The merger reads. The write waits
lane SRAM in the same cycle                 in the four-word queue, and the
                                            lane stalls while two or more wait.
                                            No word is lost or reordered.
Merger reaches a lane word not yet written  The merger waits, with
                                            ``out_valid`` low.
``ring_update`` while a request is pending  Refused, refused bit set, ring
                                            registers unchanged.
``ring_capture`` on the edge where a new    The capture takes the status as it
status arrives at the ring                  stood before the edge.
``ring_capture`` and ``ring_shift``         Capture wins.
together
``ring_update`` and ``ring_capture``        The update takes the old chain,
together                                    and the capture loads the ring
                                            registers as they stood before the
                                            edge.
Reload after a core reset and an update     One request serves both: if the
                                            update was accepted first, the
                                            reload takes its values; if the
                                            reload request was raised first,
                                            the update is refused.
Ring reset during a reload                  The request is withdrawn, the ring
                                            registers return to defaults, and
                                            the reload is raised again with the
                                            defaults.
Core reset during a handshake               The acknowledge drops, the ring
                                            finishes its side, and the reload
                                            follows.
Configuration and the scale decision        Taken before the decision for
                                            slice ``n + 1``: governs ``n + 1``.
                                            Later: governs ``n + 2``.
==========================================  ==================================

Lane tile ports
---------------

Every signal is registered at both ends. ``E`` is the number of estimators
(6).

=================  =====  ======  ================================================
Port               Dir    Width   Use
=================  =====  ======  ================================================
clk                in     1       core clock
rst_n              in     1       synchronous reset from the top, active low
test_mode          in     1       scan test, opens the clock gates
scan_en            in     1       scan shift enable
scan_in            in     4       chain inputs
scan_out           out    4       chain outputs
row_valid          in     1       a row transfer for this lane
row_plane          in     2       plane code, 0 green, 1 R-G, 2 B-G
row_data           in     104     sample ``s`` (column ``8k+s``) in bits 13s+12:13s
row_room           out    1       room for all 24 rows of a slice
scale_valid        in     1       one-cycle pulse, new scale
scale_tag          in     1       parity of the slice it is for
scale_estimate     in     1       estimators run (constant bitrate)
scale_value        in     12      scale value
scale_candidates   in     12E     candidate ``j`` in bits 12j+11:12j
word_valid         out    1       a coded word
word_last          out    1       the lane's last word of the slice
word_data          out    64      coded word, first bit in bit 63
word_stall         in     1       write queue holds two words or more
word_slot_free     in     2       bit ``s``: buffer slot ``s`` holds no data
count_valid        out    1       one-cycle pulse, slice counts
count_bits         out    12      code bits of the slice, before padding
count_estimates    out    12E     bits at candidate ``j`` in bits 12j+11:12j
=================  =====  ======  ================================================

The lane registers ``rst_n`` once more, so it takes a transfer from the
second rising edge after ``rst_n`` rises, and ``row_room`` stays 0 until
then. The first slice after a reset has tag 0 and writes slot 0, and slices
alternate from there. A lane codes a slice only when it holds a scale of the
slice's tag and ``word_slot_free`` shows the slice's slot free. Its
``count_valid`` pulse comes one cycle after the slice's last code leaves the
coder. In constant-quality mode (``scale_estimate`` 0) the estimates are
zero.

Scan chains
-----------

Top chain ``4k + c`` (``c`` from 0 to 3) runs through lane ``k``'s chain
``c``. Chains 32 to 36 hold the top's ``clk`` flops and chain 37 the ring's
``ring_clk`` flops. Each chain shifts on the rising edge of its clock while
``scan_en`` is 1, and no chain is longer than 2,000 flops. The scan flops'
outputs invert, so a chain may hold the complement of what was shifted in.
