.. ===========================================================================
.. spec.rst : Nanay-DBE engine specification
.. ===========================================================================

######################################
Nanay-DBE Density Bias Engine
######################################

1. Description
==============

Nanay-DBE is the spacing-aware density bias engine of one optical head of a
laser direct imager. It receives the rendered 1-bit bitmap of a swath, 32
pixels a cycle in raster order, and returns a 5-bit dose code for every pixel.
A pixel near an edge between closely spaced features receives a sub-pixel bias
that depends on the width of the feature it belongs to and on the gap to its
neighbour, so that fine lines and spaces print at drawn size.

The engine is one hard macro, ``dbe_top``, in ASAP7 at 1.125 GHz (889 ps) at
the SS corner, 0.63 V and 100 C. It holds four 64 x 256 single-port SRAMs that
keep the last 16 lines of the swath, the control and the configuration ring,
and 16 copies of one hardened partition, ``dbe_tile``, each of which computes
the doses of two pixels per cycle.

The reference model in ``model/dbe_model.py`` implements sections 3 to 6 bit
for bit. The interface and register description is given in the Nanay-DBE
Interface document.

2. Terms and parameters
=======================

The following parameters fix the size of the engine.

.. table:: Parameters

   ==============  =======  ==================================================
   Name            Value    Meaning
   ==============  =======  ==================================================
   ``SWATH_PX``    4,096    pixels in one line of a swath
   ``SEG_PX``      32       pixels in one segment (one beat)
   ``SEGMENTS``    128      segments in one line
   ``LINES``       16       lines kept in the SRAMs
   ``ROWS``        15       lines of the window (L-15 to L-1)
   ``REACH``       7        pixels scanned each way from a center pixel
   ``WIN_COLS``    46       window columns (7 + 32 + 7)
   ``TILES``       16       tiles, two output pixels each
   ``BINS``        7        width and gap bins of each bias table
   ==============  =======  ==================================================

A *line* is one row of the swath, 4,096 pixels, sent as 128 beats. A *segment*
is the group of 32 pixels of one beat, numbered 0 to 127 from the start of
the line. Line L is the line whose beats are entering the engine. A pixel value
of 1 is *line* (exposed feature) and 0 is *space*. The *center line* of input
line L is line L-8, which is the line whose doses the beats of line L produce.

3. Window
=========

3.1 Line window
---------------

For every beat, segment s of input line L, the engine forms a window of 46
columns by 15 rows. Row j (0 to 14) holds line L-15+j, so row 0 is the oldest
line, row 14 the newest and row 7 the center line L-8. Column c (0 to 45) holds
swath pixel 32s - 7 + c, so columns 7 to 38 are segment s, columns 0 to 6 the
last seven pixels of segment s-1 and columns 39 to 45 the first seven pixels of
segment s+1. Line L itself is stored but not read, because a scan from row 7
reaches rows 0 to 14 only. This is the reading of the 46 by 16 line window of
the requirements that the design implements. Of the 690 window pixels, the
window register holds only the 606 that lie on a ray of some tile (section
3.4), and of the outside mask only the flags that can be set.

3.2 Outside columns
-------------------

A column is *outside* when its swath pixel lies before pixel 0 or after pixel
4,095: columns 0 to 6 of segment 0 and columns 39 to 45 of segment 127. The
window carries a 46-bit outside mask with these columns set. The data bits of
outside columns are not defined, and no result depends on them.

3.3 Row masking
---------------

A window row reads as space (all zero) unless its line is *visible*. A line is
visible when it is a line of a swath, has not been cancelled (section 5.4),
and belongs to the same swath as the center line. Blank lines of a flush,
lines before the first swath after a core reset, and lines of any other swath
are never visible. The center row itself is visible exactly when the center
line is a swath line; otherwise the beat produces no output (section 5.3).
Because the SRAM contents are never reset or cleared, this masking alone makes
the output independent of stale memory.

3.4 Tile slices
---------------

Tile k (0 to 15) owns segment pixels 2k and 2k+1, which sit in window columns
2k+7 and 2k+8. Its *slice* is window columns 2k to 2k+15 of all 15 rows, in
which the two output pixels are at slice columns 7 and 8 of row 7. Of the 240
slice pixels, only the 96 that lie on a ray of either output pixel (section
4.1) can affect the tile's doses. A slice pixel at row j and column c lies on
a ray when any of the following holds:

::

   j = 7,   c = 7,   c = 8,   |j - 7| = |c - 7|,   |j - 7| = |c - 8|

The tile receives exactly these 96 pixels, in row-major order (row 0 first,
and within a row by increasing column), and the 16 outside bits of its slice
columns. The other 144 slice pixels are not sent, because a tile input that
nothing reads is logic without a function.

4. Run scan and lookup
======================

4.1 Rays
--------

For each output pixel P, with value v, the engine looks along eight rays, two
on each of four axes. The axes and the step of each ray are given below, in
window rows and columns.

.. table:: Axes and rays

   ==========  ========  =========  =========  ============
   Axis        Kind      Ray +      Ray -      Table kind
   ==========  ========  =========  =========  ============
   H           orth      (0, +1)    (0, -1)    orthogonal
   V           orth      (+1, 0)    (-1, 0)    orthogonal
   D1          diag      (+1, +1)   (-1, -1)   diagonal
   D2          diag      (+1, -1)   (-1, +1)   diagonal
   ==========  ========  =========  =========  ============

Sample i of a ray (i = 1 to 7) is the window pixel i steps from P. Sample 0 is
P itself. A sample in an outside column takes the value of sample i-1 of the
same ray. As the outside columns lie at the window's ends, a ray that enters
them stays in them, and the run in progress at that point continues to the end
of the ray. Vertical rays never meet an outside column. Note that a ray whose
first sample is outside copies P itself, even where the row it would read is
masked. On a swath of one line, a line pixel at swath pixel 0 therefore has a
diagonal width of 8:
its D rays toward the outside side copy P, and those toward the inside read
masked rows.

4.2 Run and gap
---------------

On each ray the *run* a is the number of consecutive samples, from sample 1,
that equal v (0 to 7). When a is 7 the ray holds no edge. When a is less than
7, sample a+1 differs from v and the ray holds an *edge*. The *gap* g of that
edge is the number of consecutive samples from sample a+1 onwards that differ
from v, up to sample 7 (1 to 7-a).

The *width* of an axis is w = a(+) + a(-) + 1, where a(+) and a(-) are the runs
of its two rays (1 to 15). A run of 7 counts as saturated, so the width of an
axis that reaches the end of a ray, or an outside column, is a lower bound.

4.3 Binning
-----------

Each edge is binned by the width of its axis and by its own gap:

::

   width_bin = min(w, BINS) - 1
   gap_bin   = min(g, BINS) - 1

An edge of a run a has a gap of at most 7-a, and the run a = 0 allows every
width from 1 to 8 together with every gap from 1 to 7. Every pair of bins is
therefore reachable when BINS is 6 or 7. For BINS of 8 or more the gap bins
from 7 upwards could never be addressed, and are not allowed. The value is 7;
section 10 records the choice.

4.4 Bias tables
---------------

Four tables of BINS x BINS signed 6-bit entries give the bias of an edge in
1/32 pixel (-32 to +31). The table is chosen by the kind of the axis and by v.

.. table:: Tables

   ======  ==================  ===========================================
   Index   Name                Used for
   ======  ==================  ===========================================
   0       ``orth_line``       H and V edges of a line pixel (v = 1)
   1       ``orth_space``      H and V edges of a space pixel (v = 0)
   2       ``diag_line``       D1 and D2 edges of a line pixel
   3       ``diag_space``      D1 and D2 edges of a space pixel
   ======  ==================  ===========================================

Entry [width_bin][gap_bin] of the chosen table is the edge's bias. A ray
without an edge contributes 0. A positive bias raises the dose of P, so that
a positive ``orth_line`` entry widens a line and a positive ``orth_space``
entry narrows a space.

4.5 Gray synthesis
------------------

The dose code of P is formed in integer arithmetic, in this order:

::

   S_orth  = sum of the four orthogonal biases      (0 if cfg orth_enable = 0)
   S_diag  = sum of the four diagonal biases        (0 if cfg diag_enable = 0)
   D_diag  = floor(3 * S_diag / 4)
   base    = base_line if v = 1, else base_space
   dose    = min(max(base + S_orth + D_diag, 0), 31)

S_orth and S_diag lie in -128 to +124. The division by 4 rounds toward minus
infinity, which is an arithmetic shift right by two bits of the two's
complement product. For example, S_diag = -3 gives D_diag = -3 and S_diag = 5
gives D_diag = 3. The sum before saturation lies in -224 to +248. ``base_line``, ``base_space``, ``orth_enable`` and
``diag_enable`` are the configuration register of the interface document.

5. Stream processing
====================

5.1 Input stream
----------------

A beat is transferred on ``s_pix`` when ``s_pix_tvalid`` and ``s_pix_tready``
are both high at a rising edge of ``clk``. ``s_pix_tdata[k]`` is pixel k of
the segment. ``tlast`` marks segment 127 of every line, ``tuser[0]`` the first
beat of a swath (segment 0 of its first line) and ``tuser[1]`` its last beat
(segment 127 of its last line, with ``tlast``). A swath has one or more lines.

The engine is *in a swath* from the transfer of a beat with ``tuser[0]`` to the
transfer of the beat with ``tuser[1]``, and *between swaths* otherwise. After a
core reset it is between swaths.

5.2 Beats between swaths
------------------------

Between swaths, a beat without ``tuser[0]`` is accepted and discarded, with no
other effect. A beat with ``tuser[0]`` starts a swath. It is held in the input
register until the segment counter is at 0, and is then taken as segment 0 of
the swath's first line. While it is held, the pin register and its skid take
the next two beats, and ``s_pix_tready`` is then low.

5.3 Flush and output
--------------------

The engine advances one segment at a time, either on an input beat or on an
internal *blank* beat, whose pixels are space and whose line is not a swath
line. Each advance produces one output beat for the same segment of the center
line, and that output beat is presented on ``m_dose`` only when the center line
is a visible swath line.

Between swaths, the engine issues blank beats whenever doses are still owed or
the segment counter is not 0, and no held swath start can be taken. Doses are
owed while any of the last nine lines (L-8 to L) is a swath line or any
presented beat is still inside the pipeline. Once the first beat of a following
swath has been taken, no more blank beats are issued, and the rest of the
earlier swath's doses are pushed out by the new swath's beats. If the new
swath's input pauses, the engine simply stalls. The new swath's own
``tuser[1]`` starts a flush that covers every dose still owed.

A swath of N lines therefore gives exactly N x 128 output beats. The output
beat of segment 0 of the swath's first line carries ``tuser[0]``, that of
segment 127 of its last line carries ``tuser[1]``, and every output beat of
segment 127 carries ``tlast``.

5.4 Framing errors
------------------

Inside a swath, the beat of segment s is well framed when it carries no
``tuser[0]``, carries ``tlast`` exactly when s is 127, and carries ``tuser[1]``
only when s is 127. A swath start beat must carry neither ``tlast`` nor
``tuser[1]``. Any other beat is a framing error, which:

- sets the sticky ``framing_error`` status bit,
- aborts the open swath: every line of that swath, including the line in
  progress, is cancelled, and every beat of that swath that has not yet
  reached the output register is dropped,
- leaves the engine between swaths, so that blank beats complete the line in
  progress and any dose still owed to an earlier swath is delivered.

The error is seen while the misframed beat is in the input register, before
it could be taken. While ``expose_en`` is low the error waits with the beat,
as a discard does.

A misframed beat that carries ``tuser[0]``, and neither ``tlast`` nor
``tuser[1]``, starts the next swath under the rule of section 5.2. Any other
misframed beat is discarded and starts nothing. The beats of the aborted swath
that are dropped are those of its last nine advances, which occupy the
registers of edges 2 to 10. The output beat on ``m_dose`` when the error is
seen, and the one in the skid, are delivered as usual. A swath aborted after T
well-framed beats therefore delivers max(0, T - 9 - 8 x 128) output beats, and
its dose stream ends without ``tuser[1]``, possibly inside a line. Beats of an
earlier swath are not dropped.

5.5 Advance and stall
---------------------

One signal, ``advance``, moves the whole pipeline, the SRAM accesses and every
clock gate. It is the AND of three registered sources, which stand together at
the spine center:

::

   room_q       <= m_dose_tready | (output register and skid empty after this edge)
   step_q       <= the engine will take the held beat or issue a blank beat
   advance       = room_q & expose_q & step_q
   accept        = !in_reset & (!in_valid | take | drop)
   s_pix_tready  = !in_reset & (pin skid empty)

``expose_q`` is ``expose_en`` registered. ``step_q`` is decided one cycle
ahead from the state after each edge, so that no logic beyond one gate lies
between the source flops and the fan-out of ``advance``. ``take`` is an
advance on the beat in the input register, ``blank`` an advance on a blank
beat and ``drop`` the discard of a beat between swaths or of a misframed one.
``in_valid`` marks a beat held in the input register. The output register and
the one-beat skid are updated from the raw ``m_dose_tready``. Because
``room_q`` lags the port by one cycle, at most one beat arrives that the
formatter has not taken, and the skid holds it. ``m_dose_tdata`` and the
markers are held while ``m_dose_tvalid`` is high and ``m_dose_tready`` is low.

``m_dose_tready`` reaches no clock gate, since a gate is clocked ahead of the
mean arrival from which the port's budget counts. The output register's gate
opens whenever a beat is due, and a stalled beat is held by the register's
data multiplexer. The skid's gate opens on every beat that the pipeline
delivers, and the skid is read only while it holds a beat.

Every ``s_pix_`` input is registered at the west pins in a pin register with a
one-beat skid, and ``s_pix_tready`` is registered there too: it is high while
the skid is empty. The pin register hands its beat to the input register
whenever ``accept`` is high. No port path therefore crosses the die to the
framing logic and the advance sources at the spine center. ``accept`` is
formed from two registered terms (``!in_valid | drop`` and
``expose_q & take_q``, each loaded from the next state of the registers that
it copies) and ``room_q``, so that it is two gates from its registers.

``expose_en`` low stops every advance and every discard one cycle later. The
pin register, its skid and the input register can still take three beats
while they are empty, and beats already in
the output stage are still delivered.

5.6 Latency
-----------

Counted from the edge at which a beat is transferred on ``s_pix`` (edge 0),
the pipeline without stalls is as follows.

.. table:: Pipeline

   ======  ==================================================  ===========
   Edge    Register                                            Place
   ======  ==================================================  ===========
   0       pin register (and skid)                             west pins
   1       input register                                      spine
   2       SRAM write back and read, segment register          spine
   3       previous segment and left halo registers            spine
   4       window register with row and outside masks          spine
   5       tile input register                                 tile
   6-9     run scan, width and gap, lookup, gray synthesis     tile
   10      tile dose register                                  tile
   11      output register (and skid)                          spine east
   12      transfer to the formatter with ready high           port
   ======  ==================================================  ===========

The dose of a pixel of line L-8 is produced by the beat of line L at the same
segment. Without stalls, it is transferred 8 x 128 + 12 = 1,036 cycles after
that pixel's own beat was transferred, against the limit of 8 lines plus 17
cycles. Every stall cycle adds one cycle, and so does every cycle for which a
swath start is held in the input register (section 5.2). Every tile has the
same latency.

5.7 SRAM schedule
-----------------

SRAMs A and B hold the even segments and C and D the odd ones, at word s/2
(rounded down). A and C hold segment columns 0 to 15, B and D columns 16 to
31. Bit 16a + c of a word holds column c of the line of age a (age 0 is the
newest stored line). At the advance that takes segment s, its bank is written
with the word read one advance earlier, shifted by one line with the new
pixels at age 0, while the other bank is read for segment s+1 (segment 0 after
127). Each single-port SRAM is therefore accessed at most once per cycle, and
no SRAM is accessed in a cycle without an advance, so its read data is held
through a stall.

6. Configuration and tables
===========================

The configuration register and the four bias tables are written over the
configuration ring (interface document). Neither is cleared by a reset, and
both must be written before exposure starts. A table write is applied by a
registered broadcast that reaches all 16 tiles at the same edge. A lookup uses
the table contents at the edge at which its bias is registered (edge 8), so a
write that lands at that edge is seen by later lookups only. The tiles
register the configuration once more at their inputs, so a change of the
configuration register takes effect for every pixel whose dose register loads
after the tiles' copy has changed, one edge after the register itself. Each pixel sees either the whole old or the whole new entry or
register, never a mixture.

7. Resets
=========

Both resets are asynchronous, active low, and each is synchronized into its
own domain by a two-stage ``dbe_sync`` followed by one distribution register.
The logic behind each then resets synchronously.

.. table:: Resets

   ===============  ==========  ===========  ==========================================
   Reset            Latency     Minimum      Clears
   ===============  ==========  ===========  ==========================================
   ``rst_n``        3 ``clk``   8 ``clk``    pin register and skid, input register,
                                             counters, line tags,
                                             pipeline valid flags, output register and
                                             skid, swath state, framing error, core
                                             side of the ring handshake
   ``ring_rst_n``   3 ring      4 ring       ring shift register, request, refused
                    cycles      cycles       bit
   ===============  ==========  ===========  ==========================================

*Latency* is the number of rising edges of the domain's clock from the reset
pin falling to the logic being held in reset. ``s_pix_tready`` and
``m_dose_tvalid`` are low from the third edge after ``rst_n`` falls until the
reset ends, so no input is accepted and no output is offered. A beat
transferred before the third edge is lost, and one advance may still take
place at that edge, which touches only masked data. After ``rst_n`` rises, the
first beat can be transferred at the fourth edge of ``clk``, and not before.

At power-up both resets are asserted, and ``rst_n`` must rise no earlier than
the fourth rising edge of ``ring_clk`` after ``ring_rst_n`` has fallen, so that
the ring's request is cleared before the core can act on it.

A core reset alone keeps the tables, the configuration and the ring's state.
An update in progress completes after the reset, and its word is applied once
more if the core had applied it before, which changes nothing. A ring reset
alone keeps the update register, which has no reset, so the core can only ever
apply a word that was written. A transfer that was open when the ring reset
began stays open, and updates are refused, until the core's acknowledge has
fallen. The minimum length is the time each synchronizer and distribution
register needs to settle, with margin, and holds for the resets alone and
together.

8. Floorplan
============

8.1 Tile
--------

The tile is a rectangle with every signal pin on its north edge, which faces
the spine when the tile is placed at R0 in the south row and at MX in the
north row. The 164 pins (96 window pixels, 16 outside flags, table and
configuration buses, advance, doses, scan and clock) stand at a pitch of six
M5 tracks (0.288 um), in window column order, with ``clk`` at the middle of
the edge. The pin edge sets the core width. The height then gives the tile's
utilization of 58%, counted over the synthesized cell area plus the growth of
the scan flop swap.

.. table:: Tile outline (run ``tile_place``)

   ==============================  ======================
   Figure                          Value
   ==============================  ======================
   Synthesized cell area           1,804.2 um2
   Scan growth                     120.1 um2
   Core                            48.708 x 68.310 um
   Die                             50.868 x 70.470 um
   Utilization at floorplan        57.8%
   ==============================  ======================

The tile routes signals on M2 to M5. Its grid has M1 rails and M5 straps, which
are its supply pins, joined by an M4 ring along the north and south core
edges.

8.2 Top
-------

The die is twice as wide as it is tall. Sixteen tiles stand in two rows of
eight, north and south of a horizontal spine, with tiles 2j and 2j+1 at column
position j so that each window column is wired only over the tiles that read
it. The south row is placed at R0 and the north row at MX, so that every tile
pin faces the spine. Plain channels between tiles are 4.86 um wide. The rows
are moved west until the north row ends 30 um short of the east edge, which
clears the 25 x 25 um keep-out at the northeast corner by one channel. The
keep-out carries a placement blockage and routing blockages on M1 to M4.

The four SRAMs form a 2 x 2 block at the middle of the spine. A and C stand in
the west column with their pins facing west, and B and D in the east column
with their pins facing east. The upper row is mirrored, so that the address
and control pins of each column meet at the middle of its pin edge. The two
columns are 16.2 um apart. This central channel holds the advance gate, its
source flops (``in_valid``, ``step_q``, ``expose_q`` and ``room_q``), the
core reset synchronizer and the root of the clock tree, all within 38.1 um of
the spine center. The SRAMs obstruct M1 to M4 only, so the window buses of
tiles 6 to 9, which face the block, cross it on M5 to M7.

The ports stand on the edges that the interface document gives: the pixel
stream on the west edge, the dose stream on the east edge, and ``clk``, the
resets, ``expose_en``, the ring and scan on the south edge, with ``clk`` at
its middle. The pin register of the pixel stream and its skid stand in a
region at the west pins. The output register, its skid and the buffer tree of
``m_dose_tready`` stand in a region at the east pins. The window logic and the
line-store shift logic are placed freely in the spine west and east of the
block, and every SRAM output pin drives a buffer placed beside it, so that
the long wires to the window logic are driven by a cell rather than by the
SRAM.

.. table:: Top floorplan

   ==============================  ============================
   Figure                          Value
   ==============================  ============================
   Die                             496.800 x 248.400 um
   Core (2.16 um margin)           492.480 x 244.080 um
   Spine between the tile rows     103.14 um
   SRAM block                      82.7 x 94.1 um
   Bands above and below block     4.5 um (16 rows)
   Central channel                 16.2 um
   Tile channels                   4.86 um
   North row to east edge          30 um
   ==============================  ============================

8.3 Outline at RTL freeze
-------------------------

The RTL is frozen with the outline below, which stands as a goal on die area
in the sign-off limits of each level. It is derived from the measured cell
areas of the frozen RTL (run ``top_place`` of the final tile).

The tile's core is as wide as its pin edge (164 pins at 0.288 um and the
margins), and as tall as 58% utilization of the synthesized cells and their
scan growth requires, in whole rows.

.. table:: Tile outline derivation

   ==============================  ======================
   Figure                          Value
   ==============================  ======================
   Synthesized cell area           1,804.2 um2
   Scan growth                     120.1 um2
   Core area at 58%                3,317.8 um2
   Core width (pin edge)           48.708 um
   Core height, 253 rows           68.310 um
   Die                             50.868 x 70.470 um
   Die area (goal, at most)        3,585.0 um2
   ==============================  ======================

The top's core area at 54% follows from its own cells with their scan growth
and the 16 tiles and four SRAMs. With a 2.16 um margin on every side, a die
of width 2h and height h has (2h - 4.32)(h - 4.32) um2 of core. The core
height is rounded down to whole row pairs, so that the die stays within the
goal and the utilization is at least 54%.

.. table:: Top outline derivation

   ==============================  ======================
   Figure                          Value
   ==============================  ======================
   Own cells                       8,864
   Own cell area                   1,175.3 um2
   Scan growth                     167.6 um2
   Tiles and SRAMs                 63,579.1 um2
   Core area at 54%                120,225.8 um2
   Die height from 54%             248.42 um
   Core height, 452 row pairs      244.08 um
   Die                             496.800 x 248.400 um
   Die area (goal, at most)        123,500 um2
   Utilization at floorplan        54.0%
   ==============================  ======================

The spine that remains between the two tile rows is 103.14 um. It holds the
94.14 um SRAM block with a band of 4.5 um above and below it. The earlier
outline kept a spine of 120 um for buffers in front of the centre tiles and
started at 47.9%. That room is now found in the central channel and over the
SRAMs on M5 to M7.

.. table:: SRAM arrangements in the 103 um spine

   ==========================  ==============  =====================================
   Arrangement                 Free height     Pin escape
   ==========================  ==============  =====================================
   2 x 2 block, pins outward   4.5 um bands    1,042 pins each side into the open
                                               spine, 180 um wide
   Row of four, pins paired    28 um bands     2,084 pins into two channels of
   into two channels                           about 15 um
   ==========================  ==============  =====================================

The 2 x 2 block is chosen. Its pins escape into the open spine, where the
line-store logic stands, while a row of four would bring twice as many pins
into each of two narrow channels between the SRAMs. The block's bands are
thin, but the centre tiles are reached over the SRAMs, and the central
channel holds the advance logic at the spine center.

9. Clocks, power and test
=========================

9.1 Clock tree
--------------

``clk`` enters at the middle of the south edge, in the channel between tiles
6 and 8. A root buffer at the south edge of the spine drives two subtrees from
the spine center, which diverge there.

The tile subtree drives the 16 tile clock pins and nothing else. It is an H
tree of BUFx16f buffers on M6 and M7 under a non-default rule of double
spacing at the layers' minimum width: from the center to two nodes two
column pitches west and east, to four nodes between the columns of each
pair, and from each node to a buffer 2 um in front of each of its four tile
pins. Every tile pin is thus at the same wire length from the center (246.6
um), and the tile subtree is
about 180 ps long at SS on that wire by estimate. On the routed top of run
``top_f`` it takes 210 ps from the center buffer to a tile pin, beside the
85 ps of two buffers that align the two subtrees. The kit allows only the widths 0.032,
0.16, 0.288, 0.416 and 0.544 um on M6 and M7, so a double-width rule would
break the width rules.

The register subtree drives the top's own clock gates, free registers and
SRAM clock pins. From a root buffer at the spine center the tree builder
builds the tree to the clock gates and to buffers that stand in the place of
a gate for the free registers, in groups of at most 48 within 150 um. It
cloned the root buffer for the four stand-ins of the west input stage, and
feeds that clone from the spine center on about 146 um of wire. Below each
gate or stand-in the flow builds one level of leaf buffers, each for at most
16 registers within 60 um. Each SRAM's clock pin (about 25 fF) has a buffer
of its own on the register leaf nearest to it. The tree is built with clock
wires estimated on M5.

The plan was to hold all of the delay that brings the top's registers to the
tiles' mean arrival in one chain at the root, common to every top register.
As built, the branches themselves differ by more than that delay. Estimated
at SS before any balancing (run ``top_h``), the leaves arrive from 319 to
725 ps: the west input stage's at 319 to 334 ps, most at 450 to 550 ps, the
window gates' west of the SRAM block at 625 to 650 ps, and the 12 leaves of
one window column's gate, which span 66 um, at 670 to 725 ps, against 574 ps
for the tiles' registers. The branches are therefore balanced to the latest
branch's mean, at the gates and stand-ins and then at each leaf, by chains
of 4 to 18 buffers, and the tile subtree is then delayed to the register
subtree's mean by buffers ahead of its two halves; the chain at the root is
built only where the register subtree is the earlier one. The balancing is
done on placement and again on global-route parasitics. The top's registers
and tiles thus arrive at about 690 ps at SS, and paths between top registers
keep common-path credit only up to the tree builder's third level (about
260 ps at SS). Their divergent latency is about 430 ps, whose 10% of
on-chip variation is the larger part of the hold margin that the scan
inputs are given (section 9.3).

After routing, the ECO stage swaps clock buffers between Vt flavors, which
changes no wire. While the tiles' registers arrive more than 10 ps after
the top's at SS, the 16 tile pin buffers go one flavor faster, at most
twice; on the release layout (run ``clean_c``) this took them to SLVT and
the tiles' lag from 30.1 to 10.6 ps. The buffer that drives the clock of a
register that still misses hold goes one flavor faster where every register
on its net keeps 40 ps of setup; five leaves of the west input stage took
LVT so.

The tile's tree has four levels below its clock pin: a buffer at the pin, a
branch buffer for each group of at most eight clock gates, the gate, and one
leaf buffer for about 12 registers. The tile's flow sizes each gate to the
leaves that it drives (``ICGx8DC`` for three or four, ``ICGx4`` for two). The
registers that no gate serves hang on a buffer in the place of a gate. Every
output port is driven by a buffer or inverter at its pin. The tile's clock
figures are given below, from its views (clock tree path, rise, with 5%
derates) and from sign-off.

.. table:: Tile clock (run ``tile_signoff_f``)

   ==============================  ==========  ==========  ==========
   Figure                          SS          TT          FF
   ==============================  ==========  ==========  ==========
   Clock tree path, min            155.8 ps    111.0 ps    86.3 ps
   Clock tree path, max            208.7 ps    159.2 ps    131.1 ps
   Mean register latency           188.0 ps    138.1 ps    110.1 ps
   ==============================  ==========  ==========  ==========

The skew among the tile's registers is 35.0 ps in sign-off (run
``tile_signoff_f``), above its 25 ps share of the budget below.

The skew across the hierarchy is budgeted as follows and checked at SS and FF
by the flat timing report.

.. table:: Skew budget across the hierarchy

   ===================================  =================
   Term                                 Budget
   ===================================  =================
   Top subtree skew                     at most 30 ps
   Tile internal skew                   at most 25 ps
   0.10 x divergent latency             at most 35 ps
   Balance of the two subtrees' means   at most 10 ps
   Total                                at most 100 ps
   ===================================  =================

The divergent latency is the delay from the spine center to a register, the
tile's insertion included, about 180 ps of tile subtree and 120 to 170 ps
inside the tile. The 5% derate of each side of a path on it is 10% in all.
The balance term covers the error of bringing the register subtree's mean to
the tiles' mean, which rests on the tile's view. The port
registers (the west pin register, the east output stage, ``expose_q`` and
the ring ports) are clocked within the port-skew limit of the mean arrival,
from which every port budget counts. The constraints count it from the
register nearest that mean, picked as they are read, so the flow's stages
read them again, before their repairs, once the wires are estimated or
extracted: read on ideal wires, the pick put the flow's port budgets 10.5
ps away from sign-off's at the output register behind ``m_dose_tready``
(run ``top_m``). Clock-pin slew is at most 60 ps at TT, as sign-off judges
it. The constraints set no clock-path slew limit. An ICGx1
gate meets 60 ps up to about 13 flop clock pins, so the leaf level below
each gate carries its group, and a gate that drives two leaves is sized to
ICGx4 and one that drives more to ICGx8DC. The gate's clock leads its registers by the
gate and that buffer, and this lead is counted in the ``ctl_advance`` and
advance budgets.

``ring_clk`` has its own small tree in the ring logic.

9.2 Power
---------

The supplies are fed at bumps on M9, about 40 um apart and closer over the
SRAM block, as listed in the bump map of the sign-off configuration. The top
has M1 and M2 rails and M5 straps in the spine, M5 straps over the SRAMs' M4
supply stripes, and a mesh of M6, M7, M8 and M9 straps over the whole core
that drops to the tiles' M5 pins and to the SRAMs' straps. Every via stack
then lands on a strap of each layer, so no M6 or M7 pad is wider than its
layer's width rule. Each SRAM draws 10 mW.

.. table:: Top grid

   =======  ==========  =========  =========  ========================
   Layer    Direction   Width      Pitch      Vias to the layer below
   =======  ==========  =========  =========  ========================
   M1, M2   rails       0.018 um   0.54 um    M1 to M2
   M5       vertical    0.12 um    2.16 um    M2 to M5 stacks
   M6       horizontal  0.288 um   8.0 um     cut pitch 0.078 um
   M7       vertical    0.544 um   8.0 um     cut pitch 0.078 um
   M8       horizontal  1.6 um     8.0 um     cut pitch 0.078 um
   M9       vertical    1.6 um     8.0 um     cut pitch 0.114 um
   =======  ==========  =========  =========  ========================

The cut pitches keep the via arrays at the cut spacing that the kit's rules
ask (45 nm on V6 and V7, 57 nm on V8). Rows and the SRAM grid keep a halo of
1 um around every macro, so each band keeps 3.5 um of rows and the central
channel 14.2 um. The keep-out holds no rows. The static IR drop limit of 2% per rail is shared as
0.4% inside the tile and 1.6% in the top.

9.3 Test
--------

Every flop is an ``SDFH`` scan flop after the floorplan. Chains are stitched by
location after placement, hold at most 400 flops, never mix ``clk`` and
``ring_clk``, and never end on a synchronizer's first stage. The tile has 5
chains and the top 8 of its own, so ``scan_in`` and ``scan_out`` are 88 bits
wide. Flops and clock cells are RVT, logic may use LVT and SLVT, and SLVT is
kept to at most 28% of cells. The ECO stage on the routed top is the one
exception: it may take the 16 tile pin buffers up to SLVT and a register
leaf's buffer to LVT (section 9.1), and, after the data-path rounds, a
register whose data input is still under the ECO's setup margin up to SLVT,
one flavor a step, where that input and the register's outputs keep 15 ps
of hold (its other data input is not guarded).

Every scan input, a register's ``SI`` or a tile's ``scan_in`` pin, is
padded after the tree to 50 ps of estimated hold slack at SS and FF, or 75
ps where the path starts at a ``scan_in`` port, whose budget counts from the
mean clock arrival and so takes the whole shift of the capture branch. On
the routed tops of runs ``top_g`` and ``top_h`` every hold miss was at a scan
input, where routing moved the capture branch's arrival by up to 59 ps
against the estimate that the repair had met with 30 ps to spare. The pads
are buffers on the scan input's own branch of the net, so no functional path
is slowed; an input takes no more buffers than keep its setup slack in the
functional mode above 40 ps, at 40 ps a buffer, and a register's ``SI`` from
a ``scan_in`` port above 0 at 30 ps a buffer.

The tile's views give each input pin its setup and hold times as tables
over the pin's transition, from ideal to 320 ps, the top's slew limit, which
each data input carries as its ``max_transition``. The model writer gives
scalar checks taken at one transition, so the view is written five times
(0, 40, 80, 160 and 320 ps) and the runs are merged. Views taken at an ideal
transition alone read 68 ps more setup slack into two tiles' inputs than
the flat timing of run ``clean_c`` did, at a ``scan_in`` pin reached at 273
ps of slew and a ``cfg_base_space`` pin at 285 ps, where the tile's first
buffer slowed by about that much; views taken at 320 ps alone would be up to
61 ps pessimistic at a pin driven fast. With the tables, the two pins read 13.4
and 11.9 ps better than flat timing, since the view takes the tile's
internal capture clock (208.7 ps at SS) at one value that the early derate
does not reach. The flow times every check at a tile's clock pin with 14 ps
more setup uncertainty for that, and 18 ps more hold uncertainty: flat
timing read a scan path from a ``scan_in`` port into tile 6 13.5 ps (run
``clean_d``) and 18 ps (trial ``top_n``) worse than the flow without a
guard, where 8.5 ps, 5% of the FF view's 131.1 ps scaled as the setup side
measured, had left +0.9 and -3.8 ps of flat hold. Part of that gap is the
input budgets' reference: the constraints count them from the register
nearest the mean clock arrival, which flat timing picks among every
register, the tiles' own included, and which arrived 1.5 to 6.8 ps earlier
at FF there than the one that the flow and sign-off pick. The flow
therefore also times the inputs on ``clk`` with a minimum input delay 10
ps below the constraints' own, -10 ps in place of 0, taking the inputs and
their values from the constraints' lines (closure record, sections 15 and
18). Sign-off reads the
constraints as they are, and the flat timing check judges these paths.

10. Size
========

The tile was synthesized with BINS of 6 and 7, the two values whose bins are
all reachable (section 4.3).

.. table:: Trial synthesis of the tile (runs ``tile_synth_bins7``, ``tile_synth_bins6``)

   ======  ========  =======  ==========
   BINS    Cells     Flops    Area
   ======  ========  =======  ==========
   7       15,338    1,618    1,794 um2
   6       11,903    1,306    1,390 um2
   ======  ========  =======  ==========

BINS is 7, the value nearest the planned 21,000 cells. Neither value comes
near it, so the planned tile size is corrected to about 15,300 cells, and the
engine to about 253,000 cells in all. The top's own logic is about 8,200 cells
against the planned 14,000, because the window register holds only the
pixels that some tile reads.
