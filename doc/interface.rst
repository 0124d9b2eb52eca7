.. ===========================================================================
.. interface.rst : ports, registers and port behaviour
.. ===========================================================================

==========================
Match engine interface
==========================

1. Top-level ports
==================

The following table lists the ports of ``match_engine``. Every output is
driven from a register.

=========================  ===  =====  ======  ===============================
Port                       Dir  Width  Clock   Function
=========================  ===  =====  ======  ===============================
``clk``                    in   1      \-      compute clock, 900 MHz
``rst_n``                  in   1      async   compute reset, active low
``pclk``                   in   1      \-      APB clock, 200 MHz
``presetn``                in   1      async   APB reset, active low
``s_axis_tdata``           in   128    clk     input beat
``s_axis_tvalid``          in   1      clk     input beat valid
``s_axis_tready``          out  1      clk     input beat accepted
``s_axis_tlast``           in   1      clk     last beat of a pass
``m_axis_tdata``           out  128    clk     four results
``m_axis_tvalid``          out  1      clk     output beat valid
``m_axis_tready``          in   1      clk     output beat accepted
``m_axis_tlast``           out  1      clk     last beat of the frame
``apb_psel``               in   1      pclk    APB select
``apb_penable``            in   1      pclk    APB access phase
``apb_pwrite``             in   1      pclk    APB write
``apb_paddr``              in   12     pclk    byte address
``apb_pwdata``             in   32     pclk    write data
``apb_prdata``             out  32     pclk    read data
``apb_pready``             out  1      pclk    transfer complete
``apb_pslverr``            out  1      pclk    transfer refused
``scan_en``                in   1      \-      scan shift enable
``scan_mode``              in   1      \-      test mode, reset bypass
``scan_in``                in   37     \-      chain inputs
``scan_out``               out  37     \-      chain outputs
=========================  ===  =====  ======  ===============================

In functional use ``scan_en`` and ``scan_mode`` are 0.

2. Tile ports
=============

The following table lists the ports of ``match_tile``. The stall and every
key input are sampled by the tile input register or the clock gates in the
same cycle.

=========================  ===  =====  ==================================
Port                       Dir  Width  Function
=========================  ===  =====  ==================================
``clk``                    in   1      compute clock
``rst_n``                  in   1      synchronous reset, active low
``stall``                  in   1      freezes every pipeline flop
``key_data``               in   256    broadcast key vector
``key_x``                  in   8      key x
``key_y``                  in   8      key y
``key_valid``              in   1      key present
``key_first``              in   1      group marker
``key_state``              in   2      state command with the marker
``query_data``             in   16     query serial bus (shared)
``query_valid``            in   1      query strobe of this tile
``state_in_data``          in   16     state-in serial bus (shared)
``state_in_valid``         in   1      state-in strobe of this tile
``state_out_data``         out  16     state-out serial bus of this tile
``state_out_ready``        in   1      state-out strobe of this tile
``cfg_scale``              in   16     logit scale, static in a frame
``scan_en``                in   1      scan shift enable
``scan_in``                in   4      chain inputs
``scan_out``               out  4      chain outputs
=========================  ===  =====  ==================================

The tile's behaviour per cycle:

- When ``stall`` is 1, every pipeline flop (stages 4 to 14) holds, including
  the maximum and sum loops and the swaps. When it is 0, the pipeline
  advances one stage.
- When ``query_valid`` is 1, the query shadow chain shifts in
  ``query_data``; when ``state_in_valid`` is 1, the state-in chain shifts in
  ``state_in_data``; when ``state_out_ready`` is 1, the state-out chain
  shifts by 16 bits and the top samples ``state_out_data`` in that cycle.
  None of these depend on ``stall``.
- A marker (``key_first``) entering stage 5 copies the query shadow into the
  working query. Entering stage 11 and stage 14 it moves the working state to
  the state-out shadow and takes the state named by ``key_state`` (0: the
  state-in shadow, 1: empty, 2: keep the working state, and leave the
  state-out shadow alone).
- The top never strobes a shadow in a cycle in which the marker can reach it:
  the query shadow only after stage 5, the state shadows only after stage 14.

3. Registers
============

The registers sit on APB at byte addresses below. Reads and writes are 32
bits, and every field lies in bits 15 to 0, so bits 31 to 16 read as 0 and
are ignored on writes. The following table gives the map.

=======  ==========  ====  ===============================================
Offset   Name        Type  Fields
=======  ==========  ====  ===============================================
0x000    CTRL        W     0 START, 1 ABORT, 2 FLUSH_DONE (reads 0)
0x004    STATUS      R     0 BUSY, 1 DONE, 2 ERROR, 3 ABORTED, 4 FLUSHING
0x008    FRAME       RW    7:0 WIDTH - 1, 15:8 HEIGHT - 1
0x00C    SCALE       RW    15:0 logit scale
0x010    CONFIG      R     7:0 ``LANES``, 15:8 tiles (8)
=======  ==========  ====  ===============================================

Unused bits read 0 and are ignored on writes. FRAME and SCALE reset to 0.

3.1 CTRL
--------

Each CTRL write must set exactly one of bits 0 to 2. The following table gives
the outcome of each write.

================  =============================  ===========  ==============
Write             Condition                      Effect       PSLVERR
================  =============================  ===========  ==============
START             idle, W x H <= 16,384,         starts       0
                  compute domain out of reset
START             BUSY, compute reset seen, or   none         1
                  W x H > 16,384
ABORT             BUSY and not FLUSHING          flush state  0
ABORT             otherwise                      none         0
FLUSH_DONE        FLUSHING                       idle after   0
                                                 the drain
FLUSH_DONE        otherwise                      none         1
none or several   any                            none         1
================  =============================  ===========  ==============

START clears DONE, ERROR and ABORTED once the compute domain has taken it.
ABORT acts within 5 ``clk`` cycles after its access phase. A frame whose last
output beat is accepted before then ends DONE.

3.2 STATUS
----------

STATUS is a snapshot of the compute domain (doc/specification.rst section
7.3), taken a few cycles late but always consistent. BUSY reads 1 from the
cycle after a START write until the frame has ended, including the flush
state. DONE means that the last frame ended with its last output beat
accepted. ERROR means that it ended on a ``s_axis_tlast`` mismatch, and
ABORTED that it ended on ABORT. FLUSHING means the engine is in the flush
state of doc/specification.rst section 2.6.

3.3 Writes while busy
---------------------

A write to FRAME or SCALE while BUSY is 1 is refused with PSLVERR and changes
nothing. A write to STATUS or CONFIG, and any access to an unmapped address,
is refused with PSLVERR, and a refused read returns 0. Every address other
than the five offsets, unaligned ones included, is unmapped.

4. APB timing
=============

The slave has no wait states once out of reset. The read data and PSLVERR are
prepared in the setup phase and registered, so they are valid in the access
phase. A write takes effect at the end of the access phase. While the APB
logic is in reset, ``apb_pready`` is 0, so no transfer completes. Two
transfers can't meet on one register, since APB has one master. A START and a
status change that cross in the same cycle are ordered by the snapshot: BUSY
stays 1 throughout.

5. Stream timing
================

5.1 Input
---------

``s_axis_tready`` is registered. A beat is taken in every cycle in which
``s_axis_tvalid`` and ``s_axis_tready`` are both 1. While idle or in reset,
``s_axis_tready`` is 0. While a frame runs, it is 1 when the input queue has
room and the next record's storage and chunk are free. In the flush state it
is 1, and beats are discarded. In the cycle after the last beat of a frame,
it is 0.

Each input lands in a register beside its pin (the input slice), and the
queue takes the beat from there one cycle later. ``s_axis_tvalid`` and
``s_axis_tlast`` also reach the ``s_axis_tready`` register through a gate or
two, and nothing else. The slice and the queue together hold at most four
beats, as the queue alone did before, and the sustained rate is one beat a
cycle.

In the first cycle after the flush state ends, ``s_axis_tready`` can still
be 1. A beat taken then is discarded. The software sequence (section 7)
stops the input DMA before it writes FLUSH_DONE, so no beat is offered then.

5.2 Output
----------

``m_axis_tvalid``, ``m_axis_tdata`` and ``m_axis_tlast`` are registered and
hold while ``m_axis_tready`` is 0. A result beat is never withdrawn, also not
by ABORT or a ``s_axis_tlast`` error: it stays offered until taken. Only
``rst_n`` withdraws it. ``m_axis_tready`` reaches the output registers'
enables through one gate. While ``m_axis_tvalid`` is 0, ``m_axis_tlast`` is 0
and ``m_axis_tdata`` is not defined.

6. Resets
=========

The following table states what each reset does alone. Both need at least
20 ns low with both clocks running.

==============  ============================================================
Reset           Effect
==============  ============================================================
``rst_n``       The compute domain and the tiles return to idle and the
                frame in progress is lost. ``rst_n`` is the ARESETn of
                both streams. ``s_axis_tready`` and ``m_axis_tvalid``
                are 0 from the third ``clk`` edge after ``rst_n`` falls
                until the next START. The pclk ends of the crossings are
                cleared, so STATUS reads 0 afterwards. FRAME and SCALE
                keep their values. While the compute reset is seen,
                START is refused with PSLVERR.
``presetn``     The APB registers return to their reset values and
                ``apb_pready`` is 0 until a fresh status snapshot has
                arrived from the compute domain, about five ``pclk``
                cycles after ``presetn`` rises, or until the compute
                domain is seen in reset. The compute ends of the crossings are
                cleared. A running frame goes on with the configuration it
                copied at START, and STATUS shows BUSY until it ends. A START
                in transit when ``presetn`` falls may or may not start a
                frame, and STATUS shows which. The same holds for an
                ABORT or FLUSH_DONE in transit. While an output beat
                is still offered in the flush state, STATUS can't show
                whether FLUSH_DONE was taken, so software writes it
                again if FLUSHING reads 1 after ``presetn``. A second
                FLUSH_DONE is ignored.
both            Everything is idle, registers at reset values.
==============  ============================================================

In the first cycle after a reset ends, the logic behind it is still in its
synchronizer: an APB transfer waits on ``apb_pready`` and an input beat waits
on ``s_axis_tready``. No port accepts a transfer while the logic behind it is
in reset.

7. Software sequence
====================

#. Write FRAME and SCALE.
#. Write CTRL.START, and start both DMAs, the input one with the sequence of
   doc/specification.rst section 3. Both streams must run together, because
   a held output stream holds the input.
#. Poll STATUS until BUSY is 0 or FLUSHING is 1.
#. If FLUSHING is 1, or after writing CTRL.ABORT: poll STATUS until
   FLUSHING is 1 or BUSY is 0. With BUSY 0 and DONE set, the frame ended
   before the ABORT acted and nothing more is needed. Otherwise stop the
   input DMA, and let the output DMA accept and discard any beat that is
   offered. Then write CTRL.FLUSH_DONE and poll STATUS until BUSY is 0.
