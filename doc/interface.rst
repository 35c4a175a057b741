MEMC interface and function
===========================

The block takes tiles of three frames and its configuration on one 256-bit stream, estimates a backward and a
forward vector field on 8x8 luma blocks, and builds the midway frame between the current and the next frame.
This page gives everything that can be seen at the ports, bit for bit, so that a testbench and a reference model
can be written from it alone. The reference model follows it exactly.

Frames are counted in blocks. A frame is ``W`` blocks wide and ``H`` blocks high (720p is 160 x 90), so it has
``8W`` x ``8H`` pixels. Block ``(e, r)`` is column ``e`` and row ``r`` of a frame, and covers pixels
``x = 8e .. 8e+7`` and ``y = 8r .. 8r+7``. Blocks are processed in raster order, and every stream below follows
that order.

Ports
-----

======================  =====  =====  ======  ====================================================================
port                    dir    width  clock   function
======================  =====  =====  ======  ====================================================================
``clk``                 in     1              core clock, 120 MHz
``pclk``                in     1              panel clock, 74.25 MHz, asynchronous to ``clk``
``rst_n``               in     1              reset, active low, asserted asynchronously, released per clock domain
``s_tile_tdata``        in     256    clk     tile and configuration stream (AXI4-Stream)
``s_tile_tvalid``       in     1      clk
``s_tile_tlast``        in     1      clk     last beat of a packet
``s_tile_tready``       out    1      clk     driven from a flop
``vin_data``            in     64     clk     previous vector field, from DRAM
``vin_valid``           in     1      clk
``vin_ready``           out    1      clk
``vout_data``           out    64     clk     vector field of the current frame, to DRAM
``vout_valid``          out    1      clk
``vout_ready``          in     1      clk
``pix_data``            out    32     pclk    midway frame, two 4:2:2 pixels a beat
``pix_valid``           out    1      pclk
``pix_ready``           in     1      pclk
``scan_en``             in     1              scan shift enable, 0 in functional operation
``scan_mode``           in     1              test mode, 0 in functional operation
``scan_in``             in     8              scan chain inputs
``scan_out``            out    8              scan chain outputs
======================  =====  =====  ======  ====================================================================

Every stream follows the AXI4-Stream rules: a beat moves on a rising clock edge where valid and ready are both
high, and valid, once high, stays high with its data unchanged until the beat moves. Every output comes from a
flop. Bytes are numbered from the least significant end: byte ``i`` of a word is bits ``8i+7 .. 8i``, and word
``j`` of a 256-bit beat is bits ``64j+63 .. 64j``.

Pixel formats
-------------

A luma word holds 8 pixels of one row, pixel ``x = 8c + i`` in byte ``i`` of word column ``c``.

A 4:2:2 word holds 4 pixels of one row as two pairs, bytes ``Y0 Cb0 Y1 Cr0 Y2 Cb1 Y3 Cr1``. Pixel ``x = 4c + i``
of word column ``c`` has its luma in byte ``2i``. Chroma sample ``m`` belongs to pixels ``2m`` and ``2m+1``, and
lies in word ``m div 2``: ``Cb`` in byte ``1 + 4 (m mod 2)`` and ``Cr`` in byte ``3 + 4 (m mod 2)``.

A ``pix_data`` beat holds one pair: ``Y0`` in bits 7..0, ``Cb`` in 15..8, ``Y1`` in 23..16 and ``Cr`` in 31..24.

Tile stream
-----------

The stream is a sequence of packets. A packet is a header beat followed by its payload beats, and its last beat
has ``s_tile_tlast`` set. The header's bits 3..0 give the type. Its other bits are ignored, but for the fields
of a configuration header.

=====  ==================  ==============  =======================================================================
type   packet              payload beats   payload
=====  ==================  ==============  =======================================================================
1      configuration       0               fields in the header beat (below)
2      luma column         16              previous- and next-frame luma column, beats alternating
3      current block       2               the current frame's 8x8 luma block
4      4:2:2 column        24              current- and next-frame 4:2:2 column, beats alternating
other  ignored             any             discarded up to ``s_tile_tlast``
=====  ==================  ==============  =======================================================================

The unpacker keeps its framing on ``s_tile_tlast``. A packet of type 2, 3 or 4 with another length is a protocol
error: the unpacker passes on exactly the packet's length, completing a short packet with beats of zeros and
discarding the beats of a long one beyond its length, so the next packet is still read correctly, and every block
still gives its word on ``vout_`` and its 32 ``pix_`` beats, but their contents are unspecified until the next
reset.

Luma column (type 2)
  Column ``g`` of a block row ``r`` is eight pixels wide (``x = 8g .. 8g+7``) and 32 rows high, pixel rows
  ``8r-12 .. 8r+19``. Payload beat ``2k`` goes to the previous-frame window and beat ``2k+1`` to the next-frame
  window (``k = 0 .. 7``). Word ``j`` of that beat is column row ``4k + j``. Rows outside the frame carry zero.

Current block (type 3)
  Beat ``b`` holds block rows ``4b .. 4b+3``, one luma word a row, in words 0 to 3.

4:2:2 column (type 4)
  Column ``g`` of block row ``r`` is eight pixels wide and 21 rows high, pixel rows ``8r-6 .. 8r+14``.
  Payload beat ``2k`` goes to the current-frame window and beat ``2k+1`` to the next-frame window
  (``k = 0 .. 11``). Beat ``k`` of a window holds column rows ``2k`` and ``2k+1``: words 0 and 1 are the left and
  right four pixels of row ``2k``, words 2 and 3 those of row ``2k+1``. Rows 21 to 23 (words 2 and 3 of beat 10,
  and beat 11) are padding and are discarded. Rows outside the frame carry zero.

Configuration (type 1)
  The header beat alone, with ``s_tile_tlast`` set. Payload beats after it are discarded up to ``s_tile_tlast``;
  the header still applies. It sets the configuration of the frames that follow
  (see Configuration and frame starts below).

  ===========  ======================  =============================================================
  bits         field                   meaning
  ===========  ======================  =============================================================
  15..8        ``width``               ``W``, frame width in blocks, 2 to 160
  23..16       ``height``              ``H``, frame height in blocks, 2 to 90
  24           ``first``               first frame of a sequence: no previous frame or field
  39..32       ``penalty_temporal``    added to the cost of the two temporal candidates
  47..40       ``penalty_update``      added to the cost of the three update candidates
  63..48       ``class_sad``           SAD margin of the classifier
  71..64       ``class_vector``        vector difference at which the classifier looks for an edge
  ===========  ======================  =============================================================

  A width below 2 is taken as 2 and one above 160 as 160; the height likewise within 2 to 90. Other bits are
  reserved and ignored. A change of frame size from one frame to the next must come with ``first`` set, since the
  previous field then no longer fits the frame. The first frame after reset has no frame before it: its size may
  differ from the one that reset leaves pending whether ``first`` is set or not, and without ``first`` the field
  that the source supplies has the frame's own size (First frame after reset without first).

Order of the stream
~~~~~~~~~~~~~~~~~~~

Luma columns, current blocks and 4:2:2 columns are numbered by one global index ``n`` that counts blocks over all
frames since reset in raster order, so column ``n`` and block ``n`` belong to the same frame, row and column. The
source sends, for each block ``n`` in turn:

1. the configuration packet of the frame, if ``n`` is the frame's first block and the configuration is new;
2. every luma column up to ``n + 5`` that has not been sent and exists;
3. every 4:2:2 column up to ``n + 2`` that has not been sent and exists;
4. the current block ``n``;
5. every 4:2:2 column up to ``n + 3`` that has not been sent and exists.

After reset this sends luma columns 0 to 5 and 4:2:2 columns 0 to 2 ahead of block 0 and 4:2:2 column 3 after it,
and from then on one luma column, the current block and one 4:2:2 column for every block. The start-up columns come
ahead of block 0, so that the first blocks of a stream follow each other as closely as all later ones. Columns of
the next frame follow the blocks of the current frame's last row. When the last frame of the stream ends, no further
column is sent. A configuration packet may also come earlier, anywhere after the first current block of the frame
before, and it may be left out for a frame that keeps the configuration of the frame before. Packets of other types
may come anywhere between packets. The block never makes a source that keeps this order wait on a later packet for
want of buffer space, so the source can hold this order without looking at ``s_tile_tready`` beyond the rules of the
stream.

First frame after reset without first
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The set that reset leaves pending has ``first`` set, and a stream normally keeps it for its first frame. A
configuration packet ahead of block 0 may clear it. From release 1.1 the block takes such a frame as any frame
without ``first``: its estimators wait for the frame's previous field on ``vin_`` and read it, so the source has to
supply that field, which no frame of the stream gave: one word a block of the frame's size, in block order, as
``vout_`` would have given it. ``vin_`` accepts rows 0 and 1 of the field once the unpacker has taken the header of
the frame's first current block, and later rows as for any frame (Flow control and ordering). The frame's words and
midway frame follow from that field as for any frame without ``first``, and no block is lost however late the field
comes.

Block 0 begins once the words of the field that it reads are in: row 0, which is discarded, and words 0 and 1 of
row 1. Until then the block waits, without a time limit: the current block of block 1 waits until block 0 has begun
(Flow control and ordering), so the tile port takes the stream up to that current block and at most the header of
the packet after it, then holds ``s_tile_tready`` low; ``vin_ready`` stays high, and no beat leaves on ``vout_`` or
``pix_``. When the words arrive, the frame goes on with nothing lost. If they never come, the block stays so until
the next reset.

Release 1.0 has a known fault here (Design review, row R17). Its current-block buffer takes block 1 while block 0
waits for the field, and the start of block 0 then drops block 1: block 1 is lost, block 0's word is the only one
to leave on ``vout_``, and the block stops until the next reset, with ``s_tile_tready``, ``vin_ready``,
``vout_valid`` and ``pix_valid`` low. This happens whenever block 1's current block comes in before the words that
block 0 reads, as in the bench's case ``nofirst`` (a 160 x 2 frame whose field is sent without gaps). A frame
narrow enough for those words to come first goes through, but that depends on the timing of both sources, so a
source for release 1.0 keeps ``first`` set in the first frame after reset.

Vector streams
--------------

One 64-bit vector word belongs to each block. ``vout_`` carries the word of every block of every frame, in block
order. ``vin_`` carries the previous frame's field, that is the words that ``vout_`` gave for the frame before,
in the same order. A frame with ``first`` set takes no ``vin_`` words, and the frame after it takes the field of
that first frame. A first frame after reset without ``first`` takes a field that the source supplies (Tile stream,
First frame after reset without first).

=========  ==============  ==========================================================
bits       field           meaning
=========  ==============  ==========================================================
6..0       ``bwd_dx``      backward vector, horizontal, two's complement, -32 to 32
11..7      ``bwd_dy``      backward vector, vertical, -12 to 12
25..12     ``bwd_sad``     SAD of the backward vector, without penalty
32..26     ``fwd_dx``      forward vector, horizontal
37..33     ``fwd_dy``      forward vector, vertical
51..38     ``fwd_sad``     SAD of the forward vector, without penalty
63..52                     zero
=========  ==============  ==========================================================

A vector ``(dx, dy)`` of block ``(e, r)`` points from the block at pixel ``(8e, 8r)`` of the current frame to
pixel ``(8e+dx, 8r+dy)`` of the other frame: the previous one for the backward field, the next one for the
forward field. Only the vectors of ``vin_`` are read, and its SAD fields are ignored. Row 0 of each ``vin_``
field is accepted and discarded, because no candidate reads it.

Motion estimation
-----------------

Two estimators run on each block: the backward one matches the current block against the previous frame, and the
forward one against the next frame. Each evaluates eight candidate vectors, in this order:

=====  ==================  =====================================================  ======================
index  candidate           vector before clamping                                  penalty
=====  ==================  =====================================================  ======================
0      left                best vector of block ``(e-1, r)``                        0
1      upper               vector of block ``(e, r-1)``                             0
2      temporal 1          previous field, block ``(e, r+1)``                       ``penalty_temporal``
3      temporal 2          previous field, block ``(e+1, r+1)``                     ``penalty_temporal``
4      update 1            left + ``u0``                                            ``penalty_update``
5      update 2            upper + ``u1``                                           ``penalty_update``
6      update 3            left + ``u2``                                            ``penalty_update``
7      zero                (0, 0)                                                  0
=====  ==================  =====================================================  ======================

Each estimator uses its own field: the backward estimator takes its left, upper and temporal vectors from the
backward fields, the forward estimator from the forward fields. A neighbour that does not exist gives the vector
(0, 0) and keeps its penalty: left in column 0, upper in row 0, both temporal candidates in a frame with ``first``
set and in the last row, and temporal 2 in the last column.

Updates
  A 16-bit shift register ``s`` is set to ``0xACE1`` by reset and steps three times for every block, giving
  ``s1``, ``s2`` and ``s3``, of which ``s3`` is kept for the next block. A step is
  ``s' = {s[14:0], s[15] ^ s[13] ^ s[12] ^ s[10]}``. Update ``u_k`` is entry ``s_{k+1}[3:0]`` of this table, and
  both estimators use the same three updates for a block. Updates are added to the neighbour's vector as stored,
  before it is clamped for this block.

  =====  ======  =====  ======  =====  =======  =====  ======
  entry  vector  entry  vector  entry  vector   entry  vector
  =====  ======  =====  ======  =====  =======  =====  ======
  0      (1,0)   4      (2,0)   8      (3,0)    12     (1,-1)
  1      (-1,0)  5      (-2,0)  9      (-3,0)   13     (-1,1)
  2      (0,1)   6      (0,2)   10     (1,1)    14     (4,0)
  3      (0,-1)  7      (0,-2)  11     (-1,-1)  15     (-4,0)
  =====  ======  =====  ======  =====  =======  =====  ======

Clamping
  Every candidate ``(dx, dy)`` is clamped so that it lies within the vector range and the block it points to
  lies within the frame:
  ``dx`` to ``[max(-32, -8e), min(32, 8(W-1-e))]`` and ``dy`` to ``[max(-12, -8r), min(12, 8(H-1-r))]``.

Cost and selection
  The SAD of a clamped candidate is the sum over the 64 pixels of ``|cur(8e+j, 8r+i) - ref(8e+j+dx, 8r+i+dy)|``,
  ``i, j = 0 .. 7``, where ``cur`` is the current block and ``ref`` the previous or next frame's luma. The cost is
  the SAD plus the candidate's penalty. The candidate with the lowest cost is the block's best vector; on equal
  cost the earlier candidate in the order wins. The word of the block carries the best vector of each estimator
  and its SAD without penalty.

Classification and interpolation
--------------------------------

The midway frame between the current frame ``C`` and the next frame ``N`` is built block by block from the
forward field. Block ``(e, r)`` is classified from the words of blocks ``e-1``, ``e`` and ``e+1`` of its own row,
where ``e-1`` is taken as ``e`` in column 0 and ``e+1`` as ``e`` in the last column. With ``f`` the forward and
``b`` the backward fields:

1. The block lies on a motion edge if ``|f(e-1).dx - f(e+1).dx| + |f(e-1).dy - f(e+1).dy| > class_vector``.
2. Off an edge the block is *normal*.
3. On an edge it is *covering* if ``fwd_sad(e) > bwd_sad(e) + class_sad``: its content is lost in the next frame.
4. Otherwise on an edge it is *uncovering* if ``bwd_sad(e) > fwd_sad(e) + class_sad``: its content is new.
5. Otherwise it is *normal*.

Every pixel of block ``(e, r)`` uses the block's forward vector ``(dx, dy)``. Positions are counted in half
pixels, and ``>>`` is an arithmetic shift (a floor). For pixel ``(x, y)`` the current-side luma sample lies at
``(2x - dx, 2y - dy)`` and the next-side sample at ``(2x + dx, 2y + dy)``. For the chroma sample ``m`` of a pair
(``x = 2m``), with ``sx = dx >> 1``, the current side lies at ``(2m - sx, 2y - dy)`` and the next side at
``(2m + sx, 2y + dy)``, in chroma half samples horizontally and half rows vertically.

A sample at half position ``(X, Y)`` of a plane with ``P`` samples a row and ``8H`` rows is computed from
``x0 = X >> 1``, ``fx = X & 1``, ``y0 = Y >> 1`` and ``fy = Y & 1``. With every index clamped to the plane
(``0 .. P-1`` and ``0 .. 8H-1``) the four neighbours are ``A`` at ``(x0, y0)``, ``B`` at ``(x0+1, y0)``,
``C`` at ``(x0, y0+1)`` and ``D`` at ``(x0+1, y0+1)``, and the value is

=======  =======  ============================
``fx``   ``fy``   value
=======  =======  ============================
0        0        ``A``
1        0        ``(A + B + 1) >> 1``
0        1        ``(A + C + 1) >> 1``
1        1        ``(A + B + C + D + 2) >> 2``
=======  =======  ============================

``P`` is ``8W`` for luma and ``4W`` for each chroma plane. Each of ``Y0``, ``Y1``, ``Cb`` and ``Cr`` of an output
pair is then, from its current-side value ``c`` and next-side value ``n``: ``(c + n + 1) >> 1`` for a normal
block, ``c`` for a covering block and ``n`` for an uncovering block.

The midway frame leaves on ``pix_`` in block order: for each block, its eight rows top to bottom, and in each row
its four pairs left to right. One midway frame leaves for every input frame, 32 beats a block.

Configuration and frame starts
------------------------------

A configuration packet writes the pending set whenever it comes, and never waits for a side to take the set. A frame
begins with its first current block: when the unpacker takes that block's header, the frame takes the pending set as
it stands, and the first bit of the pending set is cleared. So a packet applies to the frame whose first current
block is the next to follow it in the stream, a later packet before that block replaces an earlier one, and a frame
that no packet precedes keeps the configuration of the frame before, with ``first`` clear. Reset sets the pending
set to 160 x 90 blocks with ``first`` set and every other field zero. For example, a packet that arrives during the
first block row of frame ``N`` applies to frame ``N+1``, and frame ``N`` keeps its own configuration throughout.

The frame's set then passes down the pipeline in three copies: the stream set, taken by the unpacker as above;
the estimator set, which the estimators and the vector store take from the stream set when they start the frame;
and the interpolator set, which the classifier, the interpolator and the panel FIFO take from the estimator set
when they start the frame. Because the interpolator works a few blocks behind the estimators, and the estimators
a block or two behind the stream, the sides change frames at different times. A side waits at its frame start
until the side before has a set that it has not yet passed on, and the estimators start a frame only once the
interpolator has taken the set of the frame before. No side waits on a packet that comes later in the stream.

Once the unpacker has taken the next frame's set and its ``first`` bit is clear, ``vin_`` starts to accept that
frame's field (below). A frame with ``first`` set takes no ``vin_`` word, so a source that follows the bit never
has to guess it ahead of the frame.

Flow control and ordering
-------------------------

The tile port holds up to three beats that the unpacker has not taken, and ``s_tile_tready`` falls only while they
are held up behind a payload beat that waits for room, or behind a short packet while it is completed: a luma column
beat while its ring slot is still needed or the estimators read (the windows are written between reads, through
two-beat write buffers), a 4:2:2 column beat while its slot is still needed or the interpolator reads, and a current
block until the block before it has begun. Headers and the beats of other packets wait only behind such a beat.
Windows hold a ring of columns: 16 for each luma window and 12 for each 4:2:2 window. A column's slot is free for
writing once no later block needs the column it held.

The estimators start block ``n`` once luma columns up to ``n + 5`` (or the row's last column, if sooner) are
written, the current block is buffered, the words of the previous field that its temporal candidates read have
arrived (unless ``first`` is set or the row is the last), there is room for its word on ``vout_`` and towards the
interpolator, and, at a frame start, the stream set of the frame is there and the interpolator has taken the set of
the frame before. The interpolator starts block ``n`` once the words of the block and of its right neighbour are
there, 4:2:2 columns up to ``n + 3`` (or the row's last column, if sooner) are written, and the panel FIFO has room
for 32 beats.

``vin_`` accepts the words of a previous-field row ``p`` of frame ``F`` once the estimators have begun frame ``F``'s
row ``p - 2`` (for rows 0 and 1, the previous frame's last row, and only once the unpacker has taken the header of
frame ``F``'s first current block), so ``vin_`` runs up to two rows ahead of the estimators. Since only data is
compared, the exact cycle in which a beat moves is not specified; the order of beats on each port and their contents
are. Requests never meet on one address: window columns, current blocks, vector store slots and panel FIFO entries
are each written once and read after that, in the order above.

Stalls
  A stall on ``vout_`` stops the estimators after the current block and its output buffer, and then the tile
  stream and ``vin_``. A stall on ``pix_`` longer than the panel FIFO (256 beats, eight blocks) stops the
  interpolator, then the estimators and the streams. No beat is lost or repeated. With ``pclk`` stopped the block
  stops.

Reset
-----

``rst_n`` is asserted asynchronously and released through a two-flop synchronizer in each clock domain. Reset sets
the pending set as above and clears the sides' sets, the window rings, the block counters, the update register, the
vector store schedule and both sides of the panel FIFO; stored pixels and vectors are not cleared and are never read
before they are written again. While a domain is in reset, no port in it accepts or offers a beat:
``s_tile_tready``, ``vin_ready``, ``vout_valid`` and ``pix_valid`` are low. After reset the stream begins again,
normally with a configuration packet, and block 0 is the first block of a frame. The pending set that reset leaves
has ``first`` set; a first frame whose configuration packet clears it waits for its previous field on ``vin_``
(Tile stream, First frame after reset without first), and release 1.0 can lose block 1 of such a frame and then
stops until the next reset (Design review, row R17). Every reset of ``clk`` also resets the ``pclk`` domain,
because both come from ``rst_n``; with ``pclk`` stopped, its domain stays in reset until ``pclk`` runs. A reset is
needed after scan.

Scan
----

``scan_en`` and ``scan_mode`` are held low in functional operation. With ``scan_mode`` high the ``pclk`` domain
is clocked from ``clk``, the synchronized resets follow ``rst_n`` directly, and eight scan chains run from
``scan_in`` to ``scan_out`` while ``scan_en`` is high.
