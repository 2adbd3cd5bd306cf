.. ===========================================================================
.. interface.rst : ports, ring commands and status of Nanay-DBE
.. ===========================================================================

######################################
Nanay-DBE Interface
######################################

1. Ports
========

The engine's ports are grouped by interface. Each group sits on one edge of
the macro. Directions are seen from the engine.

.. table:: Ports of ``dbe_top``

   ======================  =====  =====  ======  ==========================================
   Port                    Dir    Bits   Edge    Function
   ======================  =====  =====  ======  ==========================================
   ``clk``                 in     1      south   core clock, 1.125 GHz
   ``rst_n``               in     1      south   core reset, asynchronous, active low
   ``s_pix_tdata``         in     32     west    pixels of one segment, bit k = pixel k
   ``s_pix_tvalid``        in     1      west    beat valid
   ``s_pix_tready``        out    1      west    beat accepted
   ``s_pix_tlast``         in     1      west    last beat of a line
   ``s_pix_tuser``         in     2      west    [0] first beat of swath, [1] last
   ``m_dose_tdata``        out    160    east    dose code k in bits 5k+4 to 5k
   ``m_dose_tvalid``       out    1      east    dose beat valid
   ``m_dose_tready``       in     1      east    formatter ready
   ``m_dose_tlast``        out    1      east    last beat of a line
   ``m_dose_tuser``        out    2      east    [0] first beat of swath, [1] last
   ``expose_en``           in     1      south   exposure enable, stalls when low
   ``ring_clk``            in     1      south   ring clock, 100 MHz
   ``ring_rst_n``          in     1      south   ring reset, asynchronous, active low
   ``ring_sdi``            in     1      south   ring data from the previous engine
   ``ring_sdo``            out    1      south   ring data to the next engine
   ``ring_shift``          in     1      south   shift one bit per ``ring_clk`` cycle
   ``ring_update``         in     1      south   apply the ring register
   ``scan_en``             in     1      south   scan shift enable
   ``scan_in``             in     N      south   scan chain inputs
   ``scan_out``            out    N      south   scan chain outputs
   ======================  =====  =====  ======  ==========================================

N is 16 x ``TILE_CHAINS`` + ``TOP_CHAINS``. The tile's chains come first:
chain i of tile k is bit ``TILE_CHAINS`` x k + i. Every input is sampled on
the rising edge of its clock. ``scan_en`` is held low in functional mode.

2. Streams
==========

Both streams follow AXI4-Stream. The formatter may hold ``m_dose_tready`` low
until ``m_dose_tvalid`` is high. The rasterizer may drop ``s_pix_tvalid`` at
any beat. Section 5 of the specification gives the framing rules, the flush,
the latency and the behaviour at a framing error.

3. Configuration ring
=====================

3.1 Shift and update
--------------------

The ring register has 24 bits and runs on ``ring_clk``. The signals are
sampled at the rising edge of ``ring_clk``, and act as follows.

.. table:: Ring cycle

   ===============  ==============  =========================================================
   ``ring_update``  ``ring_shift``  Action at the edge
   ===============  ==============  =========================================================
   0                0               none
   0                1               ring <= {ring_sdi, ring[23:1]}
   1                x               update (section 3.3), then ring <= status word
   ===============  ==============  =========================================================

``ring_sdo`` is ``ring[0]``, driven from the register. Bits are therefore
shifted in and out least significant first, and a command is shifted in 24
cycles. Each cycle with ``ring_update`` high counts as one update, so it is
raised for one cycle.

3.2 Commands
------------

Bits 23 and 22 of the ring register hold the command, and the other fields
depend on it.

.. table:: Commands

   ======  ==================  ================================================================
   Code    Command             Fields
   ======  ==================  ================================================================
   0       no operation        none; no transfer is started and nothing is refused
   1       configuration       [4:0] base_space, [9:5] base_line, [10] orth_enable,
                               [11] diag_enable
   2       table write         [5:0] bias (two's complement), [15:12] gap_bin,
                               [19:16] width_bin, [21:20] table
   3       clear status        clears ``framing_error`` and ``update_refused``
   ======  ==================  ================================================================

A table write whose width_bin or gap_bin is BINS or more writes no entry.
Unused bits are ignored.

3.3 Transfer into the core
--------------------------

An update copies the ring register into the update register and opens a
transfer, unless the command is 0 or a transfer is already open. A transfer is
open from the update until the core's acknowledge has been seen to fall. The
update register has no reset and is held for the whole transfer.

The transfer is a four-phase handshake. The ring side raises ``req``; the core
sees it through a two-stage ``dbe_sync``, applies the word and raises ``ack``;
the ring side sees ``ack`` through its own ``dbe_sync`` and drops ``req``; the
core drops ``ack`` when it sees ``req`` low. An update that arrives while a
transfer is open is refused: nothing is applied and ``update_refused`` is set.
A clear status command clears ``update_refused`` at its update and the core's
``framing_error`` when it is applied.

A configuration write loads the configuration register when applied, and
the tiles register it once more at their inputs. A table write is broadcast to
the tiles one cycle after it is applied, registered at the tile's inputs, and
the entry changes at the edge after that. A refused clear status command sets
``update_refused`` like any other refused update.

The phases of a transfer are given below. U is the ``ring_clk`` edge at which
the update is accepted, and C the first ``clk`` edge at which the request
synchronizer captures the request (the first or second ``clk`` edge after U,
or one later after metastability).

.. table:: Transfer timing

   ==============================================  ============  =========
   Event                                           Clock         Edge
   ==============================================  ============  =========
   update register loaded, request rises           ``ring_clk``  U
   word applied, acknowledge rises                 ``clk``       C+2
   configuration register loaded                   ``clk``       C+2
   ``tbl_write`` high, framing error cleared       ``clk``       C+3
   configuration copy in every tile loaded         ``clk``       C+3
   first dose register using a new configuration   ``clk``       C+4
   table entry changes in every tile               ``clk``       C+5
   request falls                                   ``ring_clk``  U+3
   transfer closed                                 ``ring_clk``  U+5
   first update that is not refused                ``ring_clk``  U+6
   ==============================================  ============  =========

These counts hold while four ``clk`` periods and the 889 ps crossing bound fit
in one ``ring_clk`` period. One command per 30 ``ring_clk`` cycles (24 shifts,
the update and margin) is therefore never refused, unless a core reset meets
the transfer.

3.4 Status word
---------------

At every update, the ring register is loaded with the status word, as it was
before that update. It is shifted out while the next command is shifted in.

.. table:: Status word

   ======  ==================  ================================================
   Bits    Name                Meaning
   ======  ==================  ================================================
   0       ``framing_error``   a framing error was seen (core, sticky)
   1       ``update_refused``  an update arrived while a transfer was open
   2       ``transfer_open``   a transfer is open
   3       (zero)
   7:4     ``bins``            the value of BINS
   23:8    (zero)
   ======  ==================  ================================================

``framing_error`` crosses into the ring domain through a two-stage ``dbe_sync``
and lags the core by up to three ``ring_clk`` cycles. Because the status is
captured before each update, the refusal of update n first appears in the
word shifted out after update n+1.

4. Where requests meet
======================

The table below gives the outcome of every case in which two requests meet
on one register, entry or handshake, and the bench run or assertion that
covers it. Bench runs are named by their ``+test=`` argument. Edges C and U
are those of section 3.3, and T is the number of well-framed beats of a
swath before its framing error.

.. list-table:: Concurrent requests
   :header-rows: 1
   :widths: 30 46 24

   * - Case
     - Outcome
     - Covered by
   * - Table entry written at the edge at which a lookup of that entry is
       registered
     - The entry changes at C+5. The lookup registered at C+5 sees the old
       value and every later one the new value, in all 16 tiles. A pixel
       never sees part of an entry.
     - ``ring`` (one write to every row of every table, at a known edge)
   * - Configuration written during traffic
     - The tiles' copy loads at C+3, and every dose register that loads from
       C+4 on uses the new register. Each pixel uses the whole old or the
       whole new register.
     - ``ring`` (two writes at a known edge, writes at random edges)
   * - ``ring_update`` while a transfer is open
     - Refused: nothing is applied and ``update_refused`` is set. A
       no-operation update is neither started nor refused.
     - ``ring``
   * - Clear status while a transfer is open
     - Refused like any other update, so ``update_refused`` is set and
       ``framing_error`` is kept.
     - ``ring``
   * - Clear status applied at the edge at which a framing error is set
     - The error is kept. A clear that lands one edge later clears it.
     - ``framing`` (clear one edge before, at and after the error)
   * - ``ring_update`` and ``ring_shift`` together
     - The update acts and the ring register loads the status word. Nothing
       is shifted.
     - ``ring``
   * - Status captured at an update
     - The word as it was before that update, so the refusal of update n
       first shows in the word shifted out after update n+1.
     - ``ring``
   * - Swath start arriving during a flush
     - Held in the input register until the segment counter is at 0, while
       blank beats complete the line. It is then taken as segment 0.
     - ``flush``
   * - Swath start while the earlier swath still owes doses
     - No blank beat is issued once the new swath's first beat is taken. The
       new swath's beats push the owed doses out, and a pause in its input
       stalls the engine.
     - ``flush``, ``latency``
   * - Misframed beat that carries ``tuser[0]``
     - The open swath is aborted and the beat starts the next swath.
     - ``framing``
   * - Framing error while the output register and its skid hold beats
     - Both beats are delivered. The beats of the last nine advances are
       dropped, so exactly max(0, T - 9 - 1,024) dose beats of the swath
       leave.
     - ``framing`` (ready low for the two edges after the misframed beat)
   * - ``expose_en`` low, or ``m_dose_tready`` low, with a beat on ``m_dose``
     - The beat, its data and its markers are held until it is taken.
     - ``stalls``, ``dose_held`` assertion
   * - ``m_dose_tready`` held low
     - The engine stops at the advance that fills the output register while
       the skid is empty (specification, section 5.5). The pin register, its
       skid and the input register then take three beats more, and
       ``s_pix_tready`` stays low. From a swath start that is 1,037 beats
       (the ten advances from the one that takes segment 0 of the ninth line
       bring its first dose to the output register); in an input pause with
       doses in flight, 4 beats. When ready rises, the next dose is loaded at
       the edge after the transfer, so ``m_dose_tvalid`` is low for one
       cycle between the first two transfers. Where ready falls while doses
       stream, one more advance fills the skid, and the first three
       transfers after ready rises come at consecutive edges.
     - ``held_ready`` (ready low from a swath start, in an input pause and
       while doses stream)
   * - Write-back of segment s and read for segment s+1 at one advance
     - They always use different SRAMs (specification, section 5.7). An SRAM
       is accessed at most once a cycle, and its read data is held through a
       stall.
     - every run, ``stalls``
   * - Core reset during traffic
     - ``s_pix_tready`` and ``m_dose_tvalid`` are low from the third edge
       after ``rst_n`` falls until the reset ends. Beats are then discarded
       until the next ``tuser[0]``. The first beat after the reset is transferred at the
       fourth edge after ``rst_n`` rises, and not before.
     - ``core_reset`` (mid-line, mid-traffic, during a flush), and a check
       in every run
   * - Core reset during an open transfer
     - The core drops its acknowledge. The held word is applied once more
       after the reset, which changes nothing. The transfer may close earlier
       or later than the counts of section 3.3 give, so whether an update in
       that time is refused is free. An accepted update is always applied.
     - ``core_reset``
   * - Ring reset during an open transfer
     - ``req`` falls. The transfer stays open, and updates are refused, until
       ``ack`` has fallen. The update register keeps its word.
     - ``ring_reset``
   * - Ring reset in any phase of a transfer, core in reset
     - No cleared or partial word is ever applied. The held word is applied
       at most once, and not at all if the core is still in reset when the
       request falls.
     - ``ring_reset`` (reset in each ring cycle of a transfer, ``rst_n`` low
       and high)
   * - Ring access in the first cycles after ``ring_rst_n`` rises
     - ``ring_shift`` and ``ring_update`` have no effect up to the third
       ``ring_clk`` edge after ``ring_rst_n`` rises. The fourth edge is the
       first that acts.
     - ``ring_reset`` (a word shifted from the first edge and one from the
       fourth)
   * - Both resets together during traffic, with an update open
     - As for each reset alone.
     - ``ring_reset``

5. Tile ports
=============

Each tile, ``dbe_tile``, has the ports below. It has no reset, and its
pipeline carries data only: valid flags and markers travel in the top.

.. table:: Ports of ``dbe_tile``

   ======================  =====  ========  ====================================================
   Port                    Dir    Bits      Function
   ======================  =====  ========  ====================================================
   ``clk``                 in     1         core clock
   ``ctl_advance``         in     1         pipeline advance
   ``win_pixels``          in     96        slice pixels on a ray, row-major
   ``win_outside``         in     16        bit c: slice column c is outside
   ``tbl_write``           in     1         write one entry at this edge
   ``tbl_table``           in     2         table index
   ``tbl_width``           in     4         width bin
   ``tbl_gap``             in     4         gap bin
   ``tbl_bias``            in     6         entry value
   ``cfg_base_line``       in     5         base level of a line pixel
   ``cfg_base_space``      in     5         base level of a space pixel
   ``cfg_orth_enable``     in     1         use orthogonal biases
   ``cfg_diag_enable``     in     1         use diagonal biases
   ``dose_codes``          out    10        [4:0] pixel 2k, [9:5] pixel 2k+1
   ``scan_en``             in     1         scan shift enable
   ``scan_in``             in     T         chain inputs, T = ``TILE_CHAINS``
   ``scan_out``            out    T         chain outputs
   ======================  =====  ========  ====================================================

The tile registers ``win_`` at the advance of edge 5 and ``dose_codes`` at the
advance of edge 10, five advances later.

6. Test
=======

While ``scan_en`` is high, every clock gate is open and every flop of the
engine shifts, the bias tables and the configuration register included. The
tables and the configuration must therefore be written again after a scan
test, before exposure.
