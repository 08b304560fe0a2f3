.. ----------------------------------------------------------------------------
.. interface.rst  Allspice-MLSE ports and registers
.. ----------------------------------------------------------------------------

=========================
Allspice-MLSE interface
=========================

1. Streams
==========

1.1 Sample streams
------------------

Each tile has its own sample stream with ``sample_valid``, ``sample_last``,
``sample_data`` and ``sample_ready``. A beat is accepted at a rising edge of
``clk`` where ``sample_valid`` and ``sample_ready`` are both high. The sender
may raise or drop ``sample_valid`` at any cycle, and ``sample_data`` is read
only in the accepting cycle. The segment format is given in section 4 of the
Allspice-MLSE block specification.

``sample_ready`` is low in the following cases.

* The tile's own reset stage is asserted (section 2.3 of the block
  specification). ``sample_ready`` is low from at most 12 ``clk`` cycles after
  ``rst_n`` falls at the pin until the record that follows the reset starts. A
  beat accepted before that is discarded by the reset, because the tile's
  logic enters reset only at its own stage.
* No record is running, or the tile has no further segment in this record.
* The tile is at a segment boundary and its next seed, or the levels of its
  next round, have not arrived.

Within a segment ``sample_ready`` stays high, so a beat offered in every cycle
is accepted in every cycle.

1.2 Error events
----------------

``event_valid``, ``event_data`` and ``event_ready`` follow the same rule. Once
``event_valid`` is high, ``event_data`` holds until the word is accepted. The
word is the tile event word of section 8.3 of the block specification with the
tile number in bits [31:28].

2. AXI4-Lite slave
==================

2.1 Protocol
------------

The slave has 32-bit data and a 12-bit byte address, of which bits [1:0] are
ignored. It serves one write and one read at a time.

* A write is accepted at an ``axi_clk`` edge where ``s_axi_awvalid``,
  ``s_axi_wvalid``, ``s_axi_awready`` and ``s_axi_wready`` are all high. The
  slave raises both ready outputs together and never takes an address without
  its data.
* A read is accepted at an edge where ``s_axi_arvalid`` and ``s_axi_arready``
  are high.
* The response (``s_axi_bvalid`` or ``s_axi_rvalid``) follows within 8
  ``axi_clk`` cycles and holds until ``s_axi_bready`` or ``s_axi_rready`` is
  high. A new request of the same kind is accepted only after the response.
* Byte lanes whose ``s_axi_wstrb`` bit is 0 are left unchanged. A command bit
  in ``CTRL`` or ``STATUS`` acts only when its byte lane is written.
* The response is OKAY (00) for a mapped address and SLVERR (10) for an
  unmapped address or a write to a read-only register. Such a write changes
  nothing, and such a read returns 0.

The write response of a write to ``CTRL`` or ``STATUS`` is returned only after
its command has taken effect in the ``clk`` domain. A read that is accepted
after that response therefore sees the command's result.

2.2 Ready outputs during reset
------------------------------

``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low while
``axi_rst_n`` is asserted in its domain, and while the ``clk`` reset is
asserted at its synchronizer output or at any later stage. They are low from
the third ``axi_clk`` edge after ``rst_n`` falls, which is before the top's
``clk`` logic enters reset, so no transfer is accepted that the reset could
lose. They rise again at most 24 ``clk`` cycles after both resets have risen
at the pins. An access that is offered in the first cycle after a reset ends
waits for the ready outputs and is then served normally.

3. Registers
============

3.1 Map
-------

The registers are listed below. Settings (``PATTERN`` to ``COEF4``) may be
written at any time. They are copied into the ``clk`` domain by START, so a
write during a record takes effect at the next record.

.. table:: Register map

   ======  ====================  ======  ==========  ====================================================
   Offset  Name                  Access  Reset       Fields
   ======  ====================  ======  ==========  ====================================================
   0x000   ``CONFIG``            RO      T           [3:0] number of tiles
   0x004   ``CTRL``              WO      0           [0] START, [1] CLEAR, [2] SNAPSHOT, read as 0
   0x008   ``STATUS``            RO/W1C  0           [0] BUSY (RO), [1] DONE (write 1 to clear),
                                                     [2] DROPPED (RO)
   0x00C   ``IRQ_ENABLE``        RW      0           [0] DONE, [1] DROPPED
   0x010   ``PATTERN``           RW      0           [0] 0 for PRBS13Q, 1 for PRBS31Q
   0x014   ``SEED``              RW      0x7FFFFFFF  [30:0] generator state before bit 0 of the record
   0x018   ``SEG_BEATS``         RW      1024        [11:0] body beats of every segment but the last
   0x01C   ``SEG_COUNT``         RW      12          [15:0] segments in the record
   0x020   ``ALPHA``             RW      0x120       [5:0] INIT, initial α in 1/64, [8] LMS_EN
   0x024   ``ALPHA_STATUS``      RO      0           [5:0] α of the broadcast, [23:8] its round
   0x030   ``COEF0``             RW      0           [7:0] c0, signed Q1.6
   0x034   ``COEF1``             RW      0x40        [7:0] c1, signed Q1.6 (main cursor)
   0x038   ``COEF2``             RW      0           [7:0] c2
   0x03C   ``COEF3``             RW      0           [7:0] c3
   0x040   ``COEF4``             RW      0           [7:0] c4
   0x080   ``SNAP_SYMBOLS_LO``   RO      0           [31:0] snapshot of ``SYMBOLS``, bits 31:0
   0x084   ``SNAP_SYMBOLS_HI``   RO      0           [15:0] bits 47:32
   0x088   ``SNAP_ERRORS_LO``    RO      0           [31:0]
   0x08C   ``SNAP_ERRORS_HI``    RO      0           [15:0]
   0x090   ``SNAP_DROPS``        RO      0           [31:0]
   0x0C0   ``SNAP_CONF_LO``      RO      0           ``CONF[e][d]`` bits 31:0 at 0x0C0 + 8(4e+d)
   0x0C4   ``SNAP_CONF_HI``      RO      0           bits 47:32 at 0x0C4 + 8(4e+d)
   ======  ====================  ======  ==========  ====================================================

Bits outside the listed fields are not stored and read as 0.
``STATUS.DROPPED`` and ``IRQ_ENABLE.DROPPED`` are described in section 3.4.
Both read 0 before release 1.4.

3.2 Commands
------------

The commands below are given by writing 1 to their bit. Bits written as 0 do
nothing.

.. table:: Commands

   =============  ===============================================================================
   Command        Effect
   =============  ===============================================================================
   START          If ``BUSY`` is 0: copies the settings, clears the counters, ``DONE`` and
                  ``DROPPED``, sets ``BUSY`` and starts the record. If ``BUSY`` is 1 it is
                  ignored and the running record continues. With ``SEG_COUNT`` of 0 the record
                  is done at once: ``DONE`` is set and ``BUSY`` clear from the 9th ``clk``
                  cycle after the edge that accepts the START write.
   CLEAR          Clears ``SYMBOLS``, ``ERRORS``, ``CONF`` and ``DROPS``, and with ``DROPS`` the
                  ``DROPPED`` flag. A running record continues.
   SNAPSHOT       Copies every counter into the snapshot registers in one ``clk`` cycle.
   DONE clear     Writing 1 to ``STATUS.DONE`` clears the record-done flag.
   =============  ===============================================================================

When one write carries several commands, they act in one ``clk`` cycle. The
snapshot then holds the counters as they were before the clear of CLEAR or
START in that cycle.

START and CLEAR zero the counters, ``DROPS`` and ``DROPPED`` at the end of the
3rd ``clk`` cycle after the edge that accepts the write, and SNAPSHOT copies
the counters as they stand in that cycle.

3.3 Snapshot
------------

The 48-bit counters are read through the snapshot registers, which change
only on SNAPSHOT and at record end (section 8.2 of the block specification).
The low and high words of one snapshot therefore always belong together,
whatever the order and spacing of the two reads. A snapshot is taken
automatically before ``DONE`` is set, so the final counts of a record are read
without a command. The automatic snapshot copies the counters as they stand in
the 37th ``clk`` cycle after the edge that accepts the record's last guard
beat.

A read of ``ALPHA_STATUS`` returns it as it stood before the accepting edge,
as for ``STATUS``. A read of a snapshot register returns the snapshot as it
stands in the 3rd ``clk`` cycle after the accepting edge, so a read accepted at
a later ``axi_clk`` edge than a SNAPSHOT write returns that write's snapshot.

3.4 Dropped events and interrupt
--------------------------------

``DROPS`` is read only through ``SNAP_DROPS``, which changes at SNAPSHOT and
at record end. ``STATUS.DROPPED`` shows while a capture runs that it is
losing events, and ``IRQ_ENABLE.DROPPED`` makes it a cause of ``irq``. The
two fields and the interrupt are defined below.

.. table:: Dropped-event fields and the interrupt

   ==========================  ======  =====  ======================================================
   Field                       Access  Reset  Behaviour
   ==========================  ======  =====  ======================================================
   ``STATUS[2]`` DROPPED       RO      0      1 while the live ``DROPS`` counter is not 0. It rises on
                                              the ``clk`` edge on which ``DROPS`` first counts, and
                                              falls on the edge on which ``DROPS`` is cleared (an
                                              accepted START, CLEAR or ``rst_n``). Writing bit 2
                                              does nothing.
   ``IRQ_ENABLE[1]`` DROPPED   RW      0      Written together with bit 0, from ``s_axi_wdata[1]``,
                                              when byte lane 0 is written. Cleared by ``axi_rst_n``.
   ``irq``                     out     0      (DONE and ``IRQ_ENABLE[0]``) or (DROPPED and
                                              ``IRQ_ENABLE[1]``), registered at ``axi_clk``. A
                                              new ``IRQ_ENABLE`` value takes effect in ``irq``
                                              from the ``axi_clk`` edge after the one that
                                              accepts its write.
   ==========================  ======  =====  ======================================================

DROPPED is a level of the ``clk`` domain and is read as BUSY and DONE are. A
read of ``STATUS`` accepted at an ``axi_clk`` edge returns DROPPED as it
stood before that edge, so a read accepted at the first ``axi_clk`` edge
after the ``clk`` edge on which ``DROPS`` first counts returns 1. With
``IRQ_ENABLE[1]`` at 1, ``irq`` is high from that same ``axi_clk`` edge.

DROPPED has no clear of its own. Software ends an interrupt for drops with
CLEAR, which also clears the counters, or masks it with ``IRQ_ENABLE[1]``.
Because one write of byte lane 0 sets both bits of ``IRQ_ENABLE``, a write
that enables one cause sets the other to its bit of the data.

CLEAR and an accepted START clear DROPPED with ``DROPS`` (section 3.2).
SNAPSHOT, a DONE clear and record end leave it unchanged. What each reset
does to the fields is listed below.

.. table:: Resets and the dropped-event fields

   ====================  ===============  ====================  ==========================================
   Reset                 DROPPED          ``IRQ_ENABLE[1]``     ``irq``
   ====================  ===============  ====================  ==========================================
   ``rst_n`` alone       cleared          kept                  low after the reset, since DONE and
                                                                DROPPED are 0
   ``axi_rst_n`` alone   kept             cleared               cleared
   both                  cleared          cleared               cleared
   ====================  ===============  ====================  ==========================================

4. Requests that meet
=====================

The outcome of every case in which two requests meet on one register or
resource is listed below.

.. table:: Outcomes where requests meet

   ====================================================  =====================================================
   Case                                                  Outcome
   ====================================================  =====================================================
   A write and a read of one register accepted in the    The read returns the value before the write.
   same ``axi_clk`` cycle
   A read of an RW register accepted after the edge      Returns the written value, which the register takes
   that accepts a write to it, before the write's        at the accepting edge.
   response
   START while ``BUSY``                                  Ignored. The running record and its settings are
                                                         unchanged.
   START in the cycle in which the record completes (a   Ignored, as while ``BUSY``. ``DONE`` is set.
   write accepted 36 ``clk`` cycles after the last
   guard beat)
   CLEAR while counting                                  The counters are zero after the clearing cycle. A
                                                         result that reaches the counters in the same cycle
                                                         is lost, and later results count.
   SNAPSHOT while counting                               The snapshot holds the counters of one ``clk``
                                                         cycle. Results after it count in the live counters.
   Snapshot read of a 48-bit counter                     Low and high words come from the same snapshot.
   DONE clear in the cycle the record completes          The flag is set. Completion wins over the clear.
   An event arriving at a full queue                     The event is dropped and ``DROPS`` counts it, even
                                                         if the queue sends a word in the same cycle.
   Events of several tiles in one cycle                  Each enters its own queue. The order of the stream
                                                         between tiles is free.
   Settings written while ``BUSY``                       Stored, used by the next START.
   An AXI access in the first cycle after a reset ends   Waits for the ready outputs, then served.
   ``axi_rst_n`` during a record                         The record completes. ``DONE`` is pending after the
                                                         reset, and ``irq`` follows once ``IRQ_ENABLE`` is
                                                         written again.
   ``rst_n`` during a record                             The record is abandoned. ``BUSY`` and ``DONE`` are
                                                         0 after the reset.
   A drop and a CLEAR in one ``clk`` cycle               DROPPED is 0 after the clearing edge, as ``DROPS``
                                                         is. The drop is not counted.
   A drop and an accepted START in one ``clk`` cycle     DROPPED is 0 after the clearing edge, as ``DROPS``
                                                         is. The drop is not counted.
   START while ``BUSY`` with DROPPED at 1                DROPPED stays 1.
   A drop while ``DROPS`` is saturated                   ``DROPS`` stays at 0xFFFFFFFF and DROPPED at 1.
   ``axi_rst_n`` alone while DROPPED and                 DROPPED stays 1 and ``irq`` is low after the
   ``IRQ_ENABLE[1]`` are 1                               reset. ``irq`` follows DROPPED again once
                                                         ``IRQ_ENABLE[1]`` is written with 1.
   ``rst_n`` alone while DROPPED and ``IRQ_ENABLE[1]``   DROPPED is 0 and ``irq`` low after the reset.
   are 1                                                 ``IRQ_ENABLE[1]`` stays 1, so the next drop raises
                                                         ``irq`` again.
   DONE clear while DROPPED and ``IRQ_ENABLE[1]`` are 1  ``DONE`` is cleared and ``irq`` stays high.
   A write of 1 to bit 2 of ``STATUS``                   Bit 2 is ignored. The other bits of the write act
                                                         as they would alone.
   A read of ``STATUS`` after the write response of      DROPPED reads 0 unless a drop was counted after the
   CLEAR or of an accepted START                         clearing edge.
   ====================================================  =====================================================
