Evenlode-RVD interface
======================

``evenlode_rvd`` decodes DCT-coded Bayer video, tile by tile, from a 64-bit
AXI4-Stream and sends a full-resolution RGB preview on a 128-bit AXI4-Stream.
Every coded tile holds 64 x 16 photosites of one frame. The block decodes it
to 16-bit photosites, interpolates the two missing colours of every photosite
and sends the result in tile order, four 30-bit pixels per beat. The frame
geometry, the Bayer phase and two quantization matrices are written over the
chip's register ring, which runs on its own clock.

This manual specifies everything seen at the ports and in the registers. The
reference model (``model/rvd_model.py``) implements it bit for bit at
transaction level.

Parameters
----------

========== ========= =========================================================
Parameter  Default   Meaning
========== ========= =========================================================
LANES      5         Number of decode lanes, 3 to 6. Only throughput depends
                     on it.
RING_BASE  16'h4000  The node answers messages with ``addr[15:12]`` equal to
                     ``RING_BASE[15:12]`` (a 4 KiB window).
========== ========= =========================================================

Ports
-----

The block has 338 pins.

======================= ====== ===== =========== ================================================
Port                    Dir    Width Clock       Function
======================= ====== ===== =========== ================================================
``clk``                 in     1                 Core clock, 0.952 ns
``rst_n``               in     1     async       Core reset, active low
``ring_clk``            in     1                 Ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n``          in     1     async       Ring reset, active low
``s_axis_tdata``        in     64    clk         Coded stream data
``s_axis_tvalid``       in     1     clk         Coded stream valid
``s_axis_tlast``        in     1     clk         Last beat of a packet
``s_axis_tready``       out    1     clk         Coded stream ready
``m_axis_tdata``        out    128   clk         Preview data, four pixels
``m_axis_tvalid``       out    1     clk         Preview valid
``m_axis_tlast``        out    1     clk         Last beat of an output tile
``m_axis_tuser``        out    1     clk         First beat of a frame
``m_axis_tready``       in     1     clk         Preview ready
``ring_in_valid``       in     1     ring_clk    Message valid
``ring_in_write``       in     1     ring_clk    Write (1) or read (0)
``ring_in_ack``         in     1     ring_clk    Message already taken by a node
``ring_in_addr``        in     16    ring_clk    Byte address
``ring_in_data``        in     32    ring_clk    Write data, or read data on the way back
``ring_out_valid``      out    1     ring_clk    Message to the next node
``ring_out_write``      out    1     ring_clk
``ring_out_ack``        out    1     ring_clk
``ring_out_addr``       out    16    ring_clk
``ring_out_data``       out    32    ring_clk
``scan_en``             in     1                 Scan shift enable, also the clock gates' test enable
``scan_in``             in     16                Scan chain inputs
``scan_out``            out    16                Scan chain outputs, low in the RTL
======================= ====== ===== =========== ================================================

Every bound given in cycles of ``clk`` or ``ring_clk`` holds with both clocks
at these periods.


Both streams follow AXI4-Stream: a beat is transferred at a rising ``clk``
edge with valid and ready both high, and a source holds its data stable while
valid is high and ready is low. Every stream port starts or ends at a flop,
and ``m_axis_tready`` drives one flop stage only. The ring ports are flops on
``ring_clk``.

Coded stream
------------

Packets
~~~~~~~

A packet is one header beat followed by its payload words, up to and
including the beat with ``s_axis_tlast``. A header beat with ``s_axis_tlast``
carries no payload. The payload is one bit string, read from word 0 onwards
and from bit 63 of each word down to bit 0.

======== ========== ==============================================================
Bits     Field      Meaning
======== ========== ==============================================================
15:0     sync       16'hB7E5
16       sof        First tile of a frame
19:17    qshift     Quantizer shift, 0 to 7
28:20    length     Payload length in 64-bit words, 0 to 256
31:29               Reserved, ignored
38:32    col        Tile column, checked only
39                  Reserved, ignored
49:40    row        Tile row, checked only
63:50               Reserved, ignored
======== ========== ==============================================================

Tiles, planes and blocks
~~~~~~~~~~~~~~~~~~~~~~~~

A tile covers photosites (x, y) with x from 0 to 63 and y from 0 to 15. It is
split into four Bayer planes of 32 x 8 photosites, and each plane into four
8 x 8 blocks:

* plane = 2 (y & 1) + (x & 1)
* plane row r = y >> 1, plane column pc = x >> 1
* block b = pc >> 3, block column c = pc & 7, block row r

The 16 blocks are coded in the order k = 4 plane + b, that is, blocks 0 to 3
of plane 0, then of plane 1, 2 and 3.

Symbol code
~~~~~~~~~~~

Each block is a list of run-level symbols. The first 4 bits of a symbol are
its header h, which alone sets the symbol length. All fields are sent MSB
first and levels are two's complement.

===== ================================= ================================== ======
h     Meaning                           Fields after h                     Bits
===== ================================= ================================== ======
0     End of block (EOB)                none                               4
1-10  Run 0, (h+1)-bit level            level[h:0]                         5 + h
11    6-bit run, 4-bit level            run[5:0], level[3:0]               14
12    6-bit run, 8-bit level            run[5:0], level[7:0]               18
13    6-bit run, 16-bit level           run[5:0], level[15:0]              26
14    6-bit run, 16-bit level, escape   run[5:0], level[15:0], ext[21:0]   48
15    6-bit run, 32-bit level           run[5:0], level[31:0]              42
===== ================================= ================================== ======

The decoder ignores ``ext`` of h = 14, which is reserved for a later
extension. A 32-bit level of h = 15 saturates to 16-bit signed before inverse
quantization.

Within a block a scan position p starts at 0. The run is the number of zero
coefficients skipped, so a coefficient symbol writes position p + run and
then sets p to p + run + 1. A block ends after EOB or after the symbol that
writes position 63, in which case no EOB follows and the next symbol belongs
to the next block. Positions that no symbol writes are zero. Once all 16
blocks have ended, the rest of the payload is ignored. A tile with no payload
words stored is an empty tile, with all coefficients zero.

Scan position p addresses the coefficient X[u][v] through the JPEG zig-zag
order, where u is the vertical frequency (the block row) and v the horizontal
one. Positions 0 to 5 are (u, v) = (0, 0), (0, 1), (1, 0), (2, 0), (1, 1) and
(0, 2).

Inverse quantization
~~~~~~~~~~~~~~~~~~~~

Two matrices of 64 unsigned 8-bit entries are indexed by scan position p.
Matrix 0 applies to the green planes and matrix 1 to the red and blue planes.
A coefficient is::

    coef = sat16((level * Q[p]) << qshift)

where level has been saturated to 16-bit signed and sat16 saturates to the
range -32768 to 32767. An entry of 0 gives a zero coefficient.

The Bayer phase {py, px} = BAYER[1:0] gives the colour of frame photosite
(X, Y) from cx = (X + px) & 1 and cy = (Y + py) & 1: red for (0, 0), blue for
(1, 1) and green otherwise.

===== =========
Phase Pattern
===== =========
0     RGGB
1     GRBG
2     GBRG
3     BGGR
===== =========

Tiles start at even X and Y, so plane p of every tile is green when
(p & 1) ^ (p >> 1) ^ px ^ py is 1.

Inverse DCT
~~~~~~~~~~~

The 2-D inverse DCT is exact to the bit. Its 12-bit signed constants are, for
k and n from 0 to 7::

    C[k][n] = round_half_away(4096 c(k) cos((2n + 1) k pi / 16))
    c(0) = sqrt(1/8), c(k) = 1/2 otherwise

computed in double precision. C[k][0] for k = 0 to 7 is 1448, 2009, 1892,
1703, 1448, 1138, 784 and 400, and every other entry equals one of these in
magnitude. The column pass and the row pass are::

    t[n][v] = (sum over u of C[u][n] X[u][v] + 256) >>> 9
    s[n][m] = sum over v of C[v][m] t[n][v]
    photosite[n][m] = clamp((s[n][m] + 1024) >>> 11, 0, 65535)

with arithmetic shifts. The intermediate t fits in 21 bits signed. Any
structure that gives exactly these integer sums is correct. The photosite at
block row n and column m is a 16-bit unsigned value, a 12-bit sample with 4
fraction bits, and goes to plane row n, block column m of its block.

Preview stream
--------------

Frames
~~~~~~

A frame is cols x rows tiles, W = 64 cols photosites wide and H = 16 rows
photosites high, with cols from 1 to 128 and rows from 1 to 1023. Its tiles
arrive row by row, left to right. Frame position n = row cols + col counts
them.

Demosaic
~~~~~~~~

Every photosite gets the two missing colours by bilinear interpolation at
16-bit precision. v is the photosite itself, N, S, E and W its neighbours one
photosite away, and the diagonals those one photosite away in both
directions. A red row is a photosite row that holds red sites.

===================== =================== =================== ===================
Site                  R                   G                   B
===================== =================== =================== ===================
Red                   v                   (N+S+E+W+2) >> 2    (diagonals+2) >> 2
Blue                  (diagonals+2) >> 2  (N+S+E+W+2) >> 2    v
Green in a red row    (E+W+1) >> 1        v                   (N+S+1) >> 1
Green in a blue row   (N+S+1) >> 1        v                   (E+W+1) >> 1
===================== =================== =================== ===================

At the frame edges the photosites are mirrored by two: value(-1) = value(1)
and value(W) = value(W - 2), and the same for rows. This keeps the Bayer
phase at every edge.

Each 16-bit colour x becomes min(1023, (x + 32) >> 6). A pixel is
{2'b00, R[9:0], G[9:0], B[9:0]}, and a beat holds four neighbouring pixels of
one row with the leftmost in ``tdata[31:0]``.

Output tiles
~~~~~~~~~~~~

The bottom row of a tile can only be finished with the tile below it, so the
preview is one photosite row behind the coded tiles. Each coded tile (col,
row) gives one output tile, in the same order, with these frame rows of the
tile's 64 columns:

=========================== ===================================================== =====
Tile row                    Photosite rows                                        Rows
=========================== ===================================================== =====
0, frame of one tile row    0 to 15 of the tile                                   16
0, rows > 1                 0 to 14 of the tile                                   15
0 < row < rows - 1          15 of the tile above, 0 to 14 of the tile             16
rows - 1, rows > 1          15 of the tile above, 0 to 14, 15 of the tile         17
=========================== ===================================================== =====

Each row is sent as 16 beats from left to right. ``m_axis_tlast`` is high on
the last beat of every output tile and ``m_axis_tuser`` on the first beat of
output tile (0, 0) of every frame.

Dispatcher
----------

Normal operation
~~~~~~~~~~~~~~~~

The dispatcher counts frame positions from the active geometry. A packet with
the right sync and sof set starts a frame at position 0, and every later
packet of the frame, with sof clear, is the tile at the next position. After
the last position the dispatcher is between frames, and the next packet is
again at position 0. Each packet that the dispatcher decodes yields exactly
one output tile, whatever its content.

While the dispatcher hunts, it drops beats up to and including the next
``s_axis_tlast`` and then whole packets until one has the right sync and sof
set, which starts a frame. It hunts after every core reset and after any
packet at frame position 0 that lacks sof or has a bad sync. After a core
reset the first step (dropping to the next ``s_axis_tlast``) always happens
even if the first beat looks like a header, and it sets no error bit. Every
dropped packet counts once in DROPPED, including the part of a packet dropped
after a reset.

Errors
~~~~~~

Errors never change the number or the shape of output tiles. Each sets a
sticky bit of STATUS.

==== ============================== ==============================================================
Bit  Case                           Outcome
==== ============================== ==============================================================
8    Bad sync at frame position 0   Packet dropped and counted in DROPPED, the dispatcher hunts.
     or while hunting               The sof bit is ignored.
8    Bad sync in mid-frame          The packet is discarded and yields one empty tile, counted in
                                    EMPTY. The frame continues. No other header check applies.
9    length over 256                The payload is the first 256 words. Later beats are dropped up
                                    to ``s_axis_tlast``.
10   ``s_axis_tlast`` early         The payload is the words received.
10   ``s_axis_tlast`` late          The words after ``length`` are dropped.
11   col or row differs from the    Flagged only, the data are decoded at the counted position.
     counted position
12   Symbol past position 63        p + run > 63. Decoding of the tile stops at that symbol, which
                                    is not written. All positions not yet written, in this and
                                    later blocks, are zero.
13   Symbol past end of payload     A symbol ends beyond bit 64 L of the payload stored (L words),
                                    or fewer than 4 bits remain while blocks are still open.
                                    Decoding stops as for bit 12.
\-   Packet at frame position 0     Dropped and counted in DROPPED, the dispatcher hunts.
     without sof
\-   Good sync and sof in           The dispatcher inserts empty tiles, counted in EMPTY, for the
     mid-frame                      missing positions of the frame, then starts a new frame with
                                    this packet.
==== ============================== ==============================================================

Bit 10 compares the number of payload beats with the length field as sent,
also when it is over 256. The words stored are the smallest of the words
received, length and 256. A tile with no words stored (length 0, or
``s_axis_tlast`` on the header) is empty and sets neither bit 12 nor bit 13.
At most one of bits 12 and 13 is set by one tile. A symbol past both sets bit
13. A dropped packet has no other check.

Register ring
-------------

A ring message is ``valid``, ``write``, ``ack``, ``addr[15:0]`` and
``data[31:0]``. The node registers every message and passes it to
``ring_out_*`` one ``ring_clk`` cycle later. A message with valid high, ack
clear and ``addr[15:12]`` equal to ``RING_BASE[15:12]`` is for this node:

* A read returns the register in ``data`` with ack set. Unmapped offsets read
  as 0.
* A write is taken when no commit transfer is in flight. The register is
  written, ack is set and the data pass unchanged. Writes to read-only
  registers and unmapped offsets are taken and have no effect.
* A write during a transfer is not taken. The message passes with ack clear
  and the ring master retries it.

Every other message passes unchanged, including one with ack already set by
another node. While valid is low the other fields are undefined. The register
is selected by ``addr[11:2]``, so ``addr[1:0]`` are ignored. Register bits
outside the fields below read as 0 and ignore writes.

Register map
~~~~~~~~~~~~

=============== ========= ====== ============ ===================================================
Offset          Name      Access Reset        Fields
=============== ========= ====== ============ ===================================================
0x000           ID        RO     0x52564401
0x004           CTRL      RW     0            [0] commit. Writing 1 requests a transfer. Reads 1
                                              while a transfer is in flight.
0x008           GEOMETRY  RW     0x010D007F   [6:0] tile columns - 1. [25:16] tile rows - 1,
                                              a write of 1023 stores 1022.
0x00C           BAYER     RW     0            [1:0] phase
0x010           STATUS    RO     0            [0] core idle, [1] commit pending in the core,
                                              [13:8] sticky errors
0x014           TILES     RO     0            [15:0] output tiles
0x018           FRAMES    RO     0            [15:0] frames started
0x01C           DROPPED   RO     0            [15:0] dropped packets
0x020           EMPTY     RO     0            [15:0] empty tiles inserted
0x100 to 0x13C  QMAT0     RW     0x01010101   Entry p in word p/4, bits 8 (p%4) + 7 to 8 (p%4)
0x140 to 0x17C  QMAT1     RW     0x01010101   As QMAT0
=============== ========= ====== ============ ===================================================

The reset geometry is 128 x 270 tiles (8192 x 4320 photosites).

GEOMETRY, BAYER, QMAT0 and QMAT1 are the shadow set. The core works on an
active copy, which a commit transfer loads. Reads return the shadow set.

STATUS, TILES, FRAMES, DROPPED and EMPTY are a snapshot that the core sends to
the ring domain by a handshake, again and again. A read returns the latest
snapshot, which is at most 16 ``ring_clk`` cycles old. Until the first
snapshot after a ring reset they read 0, so the idle bit reads 0. That
snapshot is taken within 5 ``ring_clk`` cycles after the internal ring reset
rises, from values that the core holds after that rise. The core is
idle when no tile is in the block. A tile is in the block from the moment the
dispatcher takes its header from the input register until the last beat of
its output tile. The
commit-pending bit is set from the core seeing a request until the load. A
counter counts modulo 2^16. TILES counts output tiles at their last beat, and
EMPTY the empty tiles inserted for a bad sync in mid-frame or for the positions
a mid-frame sof leaves out. The other counters and the sticky errors change
when the dispatcher handles the beat that decides them, and bits 12 and 13
when the lane decodes the tile. The dispatcher handles the beats in order,
and a header that yields a tile waits for a free lane and reorder slot, at
the latest until the output tile before it has left the block. The sticky
errors and the four counters are
cleared by a core reset and by every load of the active set.

Release 1.3.1
~~~~~~~~~~~~~

Release 1.3.1 is a change made on the metal layers of release 1.3. It differs
from the register map above in two points only; everything else, including
TILES and FRAMES counting modulo 2^16, stays as above.

* DROPPED and EMPTY stop at 0xFFFF instead of wrapping: an event that finds the
  counter at 0xFFFF leaves it there. They are cleared, as before, by a core
  reset and by every load of the active set, and then count again from 0.
* ID reads 0x52564402, so that software can tell the metal revision from the
  base, which reads 0x52564401.

Firmware that reads the counters only when it services the stream, possibly
many frames apart, then reads a saturated counter as "at least 65,535" rather
than as a small wrapped count.

Commit transfer
---------------

Writing 1 to CTRL.commit sets the ring-domain request. The core synchronizes
it, loads the whole active set in one ``clk`` cycle when the load condition
holds, and raises its echo. The ring drops the request when it sees the echo,
the core drops the echo when it sees the request low, and the transfer is
over when the ring sees the echo low. The shadow set changes, by a write or
the ring reset, only while the request and the synchronized echo are both
low, so the active set always takes the shadow values as they were when the
commit was written.

The load condition is that the dispatcher is between frames or hunting, and no
tile is in the block. While the core sees a request, the dispatcher does not
take a start-of-frame header transferred after the core saw it. The header
waits in the dispatcher's input register, which takes at most two later beats,
and the stream then stalls until the load. A commit written before the sof
header of a frame is sent therefore takes effect from that frame, and every
tile of the frame before it uses the old settings. A frame whose sof header
was transferred before the commit was written keeps the old settings to its
end, and the load waits until that frame has left the block. The order is that
of the ports, with a window of 4 ``clk`` cycles: a sof header transferred
within 4 ``clk`` cycles after the ``ring_clk`` edge that takes the commit may
start its frame with either set, and one transferred later starts it with the
new set. A mid-frame sof that meets a pending commit first completes the old
frame with empty tiles, and the load then clears the counters, those empty
tiles included.

With the dispatcher between frames and the block empty, the load follows the
write at once, within 16 ``clk`` cycles of the write being taken, and the
whole transfer takes at most 12 ``ring_clk`` cycles. Draining a full block
before the load takes about 1,700 ``clk`` cycles. While a transfer is in
flight the ring sees CTRL read 1, writes returned with ack clear, and
ordinary reads. Note that a ring master that retries a write while a commit
waits for the end of a frame must keep the stream going, or the frame never
ends.

Resets
------

Each reset pin is synchronized to its own clock and then delayed by two more
flops. The internal reset falls at the second clock edge after the pin, or at
the third when the pin falls within the setup window of the first, and rises
four clock edges after the pin. ``s_axis_tready`` and ``m_axis_tvalid`` are low while
``rst_n`` or the internal core reset is low, and ``ring_out_valid`` while
``ring_rst_n`` or the internal ring reset is low, so no port completes a
transfer while its logic is in reset, even with the clock stopped.

================ ====== ======================================================================
Reset            Min    Effect of the reset alone
================ ====== ======================================================================
``rst_n``        40 ns  Every tile in the block is lost, and an output tile being sent stops
                        without its last beat. The dispatcher hunts, the counters and sticky
                        errors are cleared. At the end of the reset the core requests a
                        transfer itself and accepts no stream beat until the active set is
                        loaded from the shadow set. The ring keeps working, and status reads
                        return the last snapshot until a new one arrives.
``ring_rst_n``   40 ns  Messages arriving during the reset are lost. A write taken at the
                        last ``ring_clk`` edge before the pin falls, or at any later edge up
                        to the one at which the internal reset falls, still takes effect,
                        although its message is lost. The shadow set and CTRL
                        take their reset values, and the status snapshot reads 0. If a
                        transfer is in flight when the reset is asserted, it completes with
                        the old shadow values and the reset values are applied when it ends,
                        even if the pin has risen by then. The core keeps running on its
                        active set, which stays as it was until the next commit.
================ ====== ======================================================================

This minimum is 4 ``ring_clk`` and 42 ``clk`` periods, and both clocks must
run during a reset of minimum length.

Each domain sees the other's internal reset through a two-flop synchronizer of
its own, two or three of its own clock cycles late, and each side acts on its
own view. In every cycle of its internal reset in which the ring side sees the
core reset, it drops the commit request and marks that a transfer is due. In
every cycle of its internal reset in which the core side sees the ring reset,
it drops its echo. Either drop abandons a transfer in flight. The core may
have loaded the active set before, from the unchanged shadow set, or it loads
nothing for that transfer. Once the ring side has left its reset and the
synchronized echo is low, it raises the marked transfer itself, so that the
active set takes the shadow set as it then stands. The ring side applies the
shadow reset values before that, once the request and the synchronized echo
are both low. After both resets the active set therefore holds the reset
values, unless the ring master wrote the shadow set between the end of the
ring reset and the load.

The handshake comes out of the resets idle and known even from an unknown
start when both sides see both resets early enough. At minimum length that is
the case when the ring pin falls at most 40 ns before or 10 ns after the core
pin. With the ring pin up to 30 ns later the core leaves its reset before the
dropped request has reached it, and the handshake becomes known with the ring
side's own transfer.

The core loads the active set only while it sees the request, and stops
seeing it at most four ``clk`` cycles after the ring side drops it. The ring
side changes the shadow set no earlier than one ``ring_clk`` cycle after it
drops the request, so a load never meets a shadow set that is changing. A
transfer that the core's reload request raises can start in the ``ring_clk``
cycle of a shadow write. The core then loads at least two ``clk`` cycles after
the write, and the constraints bound every path from ``ring_clk`` to ``clk``
to one ``clk`` period.

Release 1.0 differs only where the resets meet. Neither side sees the other's
reset, so a transfer in flight completes through both resets as through each
alone, no transfer is marked, and from an unknown start the request and the
echo can keep each other unknown.

The internal reset rises after the fourth rising clock edge that follows the
rise of the pin, or after the fifth when the pin changes within the setup
window of the first. The logic runs from the next edge, so the ring node
handles a message presented at that edge. ``s_axis_tready`` rises one cycle
later at the earliest, and only after the load that ends a core reset.

A commit transfer that is in flight during a core reset alone still completes.
The core's echo is not reset: it keeps following the synchronized request, and a
request that the core has not yet answered is echoed without a load, during the
reset or after it. The core's own reload request then starts a second transfer,
which loads the active set from the shadow set as it then stands. A ring read of CTRL
during a core reset therefore shows the transfer finishing.

Requests that meet
------------------

=============================================== =====================================================
Requests                                        Outcome
=============================================== =====================================================
Ring write, including a commit, during a        Not taken, passes with ack clear. The ring master
transfer                                        retries.
Pending commit and a start-of-frame header      Header held in the input register, with at most
                                                two later beats, until the load.
Commit and a start-of-frame header transferred  The frame keeps the old set, and the load waits
before the commit                               until the frame has left the block.
Commit with the dispatcher between frames and   The transfer completes at once.
the block empty
Demosaic read and lane write on one reorder     The read goes first and the write waits. Not
bank                                            visible at the ports, so the order is free.
Shadow write and active-set load                Cannot meet, since the shadow changes only while
                                                request and echo are low.
Ring reset alone and a transfer in flight       The transfer completes, then the reset values
                                                apply.
Core reset alone and a transfer in flight       The transfer completes during the reset or after it.
Both resets and a transfer in flight            The transfer is abandoned. The ring side raises a
                                                transfer of its own after its reset.
Core reload request and a commit                One load serves both. A second transfer with the
                                                same shadow values may follow.
=============================================== =====================================================

Throughput
----------

A lane loads a tile of L payload words into its coded-tile memory at one word
per cycle and then decodes one symbol and one photosite per cycle, so it
needs about L + S cycles for a tile of S symbols. With every coefficient
coded (S = 1024) N lanes supply N x 1024 / (L + 1024) photosites per cycle,
so the default five lanes give 4.4 at L = 150 and 4.0 at L = 256. The coded
stream delivers a tile in L + 1 cycles, which is at least four photosites per
cycle up to L = 255. The preview stream carries one beat, four pixels, per
cycle, and this limit binds for payloads up to about 230 words. The sustained
workload, whose payload lengths are given with its test case, must reach at
least 3.8 pixels per cycle with five lanes, measured from the first to the
last output beat. With N lanes the goal is 0.95 x min(4, N x 1024 / (L + 1024)).

Test cases
----------

``model/make_cases.py`` writes the cases in ``tests/cases/NAME/`` from the
reference model, and ``--check`` compares the committed files with a fresh
run. Every file begins with the line ``// generated by model/make_cases.py``.
``model/rvd_model.py STIM [EXPECT]`` replays a stimulus file, checks its ring
reads and writes the output beats it expects. ``model/test_model.py`` checks
the model against facts that do not depend on it.

``stim.hex`` holds one step per line as 18 hex digits, {cmd[3:0], 3'b0,
tlast, data[63:0]}:

=== ====================================================================================
cmd Step
=== ====================================================================================
0   A stream beat with tlast and data.
1   A ring write of data[31:0] to address data[47:32]. The testbench retries it while
    the ack comes back clear, before any later beat, and then waits 64 ``clk`` cycles.
2   A ring read of address data[47:32], checked against data[31:0].
3   Wait until the first data[31:0] lines of ``expect.hex`` have arrived at the preview
    port, with no stream beat sent meanwhile.
=== ====================================================================================

``expect.hex`` holds one output beat per line as 33 hex digits, {2'b0, tuser,
tlast, tdata[127:0]}, and ``counts.hex`` the number of stim lines and then of
expect lines, in hex. Every case starts after both resets. Its first steps
program the registers and commit, and its first packet is a single beat that
the dispatcher drops. Status reads follow a step 3, and the testbench must
allow for the snapshot age before it reads.

======================= ===================================================================
Case                    Content
======================= ===================================================================
``workload``            16 x 3 tiles, phase 0, every coefficient coded, smooth content.
                        ``summary.txt`` gives the payload lengths.
``random``              5 x 3 tiles, random phase, matrices, qshift and content, mixed
                        symbol lengths and levels that saturate.
``long_symbols``        4 x 3 tiles: back-to-back 48-bit symbols, mixes of 48, 15, 42
                        and 26-bit symbols, and a row of full-scale tiles whose levels
                        saturate and drive the IDCT sums towards their bounds.
``errors``              2 x 2 frames, one error case per frame, each followed by status
                        reads and an idle commit, and a commit inside a bad-sync packet
                        that is dropped while the block is empty.
``geometry``            Frames of 1 x 1, 2 x 1, 1 x 3 and 128 x 3 tiles in phases 0 to 3,
                        committed between frames.
``commit``              A commit in mid-frame under traffic, and writes during a transfer.
``contention``          12 frames of 3 x 3 tiles from an empty block, each opening with
                        three empty tiles, so that the lanes behind them write to one
                        reorder bank pair in step and wait for packer credits.
``core_reset``          Three core resets in traffic, the last while a commit is pending.
``commit_order``        Eight commits, each written right after a packet, with new BAYER
                        and QMAT values. The bench of release 1.5 places each against a
                        sof header, and a frame whose header comes first keeps the old set.
======================= ===================================================================
