Castlegar-DFE interface
=======================

This is what is seen at the ports and in the registers of ``castlegar_dfe``.
The long-reach derivative ``castlegar_dfe_lr`` (release 4.0 on) differs
only in ``ID`` and in the range of the echo delays (section *The long-reach
derivative*). The arithmetic behind the video and timing-error outputs is in
*Castlegar-DFE specification*.

``core_clk`` runs at 120 MHz or, in the 150 MHz grade of the same layout
(release 3.0 on), at 150 MHz. Everything on this page holds at both. The
ports see the same cycles at either clock: one result every four
``core_clk`` cycles, the latencies of 5 and 9 cycles, and the same freeze.
Release 3.0 keeps release 2.0's register map, reset values and ``ID``, since
software sees no change, and release 4.0 builds ``castlegar_dfe`` as
release 3.0 did.

Ports
-----

===================  ===  =====  =========  ============================================
port                 dir  width  clock      function
===================  ===  =====  =========  ============================================
``core_clk``         in   1                 core clock, 120 or 150 MHz
``core_rst_n``       in   1                 core reset, active low, asynchronous assert
``in_sample``        in   10     core_clk   sample from the resampler, two's complement
``in_valid``         in   1      core_clk   ``in_sample`` holds a sample this cycle
``vid_data``         out  10     core_clk   equalized sample y(n), held between strobes
``vid_valid``        out  1      core_clk   one-cycle strobe per new ``vid_data``
``te_data``          out  12     core_clk   timing error for one sync edge
``te_valid``         out  1      core_clk   one-cycle strobe per new ``te_data``
``hclk``             in   1                 fabric clock, 50 MHz, asynchronous to core_clk
``hresetn``          in   1                 fabric reset, active low, asynchronous assert
``hsel``             in   1      hclk       AHB-Lite slave select
``haddr``            in   12     hclk       byte address
``htrans``           in   2      hclk       transfer type (IDLE, BUSY, NONSEQ, SEQ)
``hwrite``           in   1      hclk       write when high
``hsize``            in   3      hclk       must be 2 (word)
``hwdata``           in   32     hclk       write data
``hready``           in   1      hclk       bus ready
``hrdata``           out  32     hclk       read data
``hreadyout``        out  1      hclk       low to insert a wait state
``hresp``            out  1      hclk       high for ERROR
``scan_mode``        in   1                 test mode: reset bypass, clock gates follow scan_en
``scan_en``          in   1                 scan shift enable
``scan_in``          in   9                 chain inputs (0 to 7 core_clk, 8 hclk)
``scan_out``         out  9                 chain outputs
===================  ===  =====  =========  ============================================

No port is on a divided clock. Every clocked port is registered at the pins, except that ``hreadyout`` and ``hresp`` pass one gate after their registers, through which an assertion of ``hresetn`` forces OKAY without waiting for an hclk edge.
The resampler must present at most one valid sample in any two consecutive
cycles. ``scan_out`` is driven low until the chains are stitched in the layout.

Core data ports
---------------

The engine takes a sample from ``in_sample`` in each cycle in which it expects
one (phase 0 or 2) and the valid is high. A valid sample in the cycle after an
accepted one is dropped and sets ``STATUS.OVERRUN``. The engine ignores
``in_valid`` during a core reset and afterwards until the configuration has
been delivered again. ``vid_valid`` and ``te_valid`` are high for one cycle per
result. They are low in a frozen cycle and in reset, when ``vid_data`` and
``te_data`` are zero.

AHB-Lite slave
--------------

The slave answers word accesses (``hsize`` = 2, ``haddr[1:0]`` = 0) to the
addresses below. Any other size, an unaligned address or an address that is
not listed gets a two-cycle ERROR response. A write to a read-only register is
ignored with OKAY. Accesses take no wait states, except in these cases:

- a write to a configuration register or to ``COMMIT`` while a configuration
  transfer is in flight, or while a ``COMMIT`` waits to send its set, waits
  until the core has acknowledged that set, so every set lands exactly as it
  was at its ``COMMIT``;
- a coefficient access waits until the core has served it;
- an access in the first cycles after ``hresetn`` ends waits until the fabric
  registers have been loaded with their defaults (about 12 hclk cycles).

While ``CORE_READY`` is low, configuration writes and ``COMMIT`` complete at
once, and the set sent when the core becomes ready is the fabric copy at that
time.

While ``hresetn`` is low the master drives IDLE, as AMBA requires, and the
slave answers with ``hreadyout`` high and OKAY. AMBA releases ``hresetn``
just after an hclk edge, and a master may present a transfer in the cycle
that follows, so the slave takes an access from the first edge after the
release. It waits until the registers are loaded, and an access taken on the
first edge then behaves as one taken on the second, with one wait state more.
Every assertion of ``hresetn`` forces OKAY at once, also in a wait state,
except in the cycle that follows an access taken on the first edge after a
release: the synchronizer shows an assertion there only from the next edge,
and OKAY follows from that edge. An access presented while ``hresetn`` is low,
against the AMBA rule, gets one wait state and then OKAY, and has no effect.
Outside a data phase the slave also drives ``hreadyout`` high and ``hresp``
low. Wait states are the cycles with ``hreadyout`` low before the response,
so the first cycle of an ERROR is not one. ``ECHO_DELAYn`` takes the
whole written word as an unsigned number and clamps it to 16 .. 512
(16 .. 1024 in the derivative).

Registers
---------

=========  ===================  ======  ===========  ==========================================
address    name                 access  reset        contents
=========  ===================  ======  ===========  ==========================================
0x000      ``ID``               RO      0xCA5DRRTT   RR = REVISION, TT = ECHO_TAPS in binary (0x0A at 10)
0x004      ``CONTROL``          RW      0x00000000   see below
0x008      ``STEP_BLIND``       RW      0x000B0B0B   [4:0] feedforward, [12:8] feedback, [20:16] echo
0x00C      ``STEP_DD``          RW      0x000D0D0D   as ``STEP_BLIND``, decision-directed mode
0x010      ``LOCK_ENTER``       RW      0x00010000   enter threshold on the line's error sum
0x014      ``LOCK_EXIT``        RW      0x00040000   exit threshold on the line's error sum
0x018      ``LINE``             RW      0x00040640   [11:0] LINE_LENGTH, [27:16] SYNC_OFFSET
0x01C      ``LEVELS``           RW      0x000002CD   [9:0] TIP_LEVEL, [25:16] BLANK_LEVEL
0x020      ``SYNC_THRESHOLD``   RW      0x00000366   [9:0] signed threshold
0x024      ``TIP_REGION``       RW      0x0050000C   [11:0] TIP_START, [27:16] TIP_END
0x028      ``PORCH_REGION``     RW      0x00C80078   [11:0] PORCH_START, [27:16] PORCH_END
0x02C      ``EDGES``            RW      0x005A0000   [11:0] FALL_START, [27:16] RISE_START
0x030      ``TEMPLATE01``       RW      0x03EC0000   [9:0] TEMPLATE[0], [25:16] TEMPLATE[1]
0x034      ``TEMPLATE23``       RW      0x038803C4   [9:0] TEMPLATE[2], [25:16] TEMPLATE[3]
0x038      ``TEMPLATE45``       RW      0x03060342   [9:0] TEMPLATE[4], [25:16] TEMPLATE[5]
0x03C      ``TEMPLATE67``       RW      0x02CF02DE   [9:0] TEMPLATE[6], [25:16] TEMPLATE[7]
0x040      ``ECHO_DELAY0``      RW      0x00000200   [9:0] delay of window 0, clamped to 16 .. 512
0x044      ``ECHO_DELAY1``      RW      0x00000200   window 1
0x048      ``ECHO_DELAY2``      RW      0x00000200   window 2
0x04C      ``ECHO_DELAY3``      RW      0x00000200   window 3
0x060      ``COMMIT``           WO      0            any write sends the set 0x004 .. 0x04C, reads 0
0x064      ``STATUS``           RO      see below    flags
0x068      ``LINE_ERROR``       RO      0            error sum of the last complete line
0x06C      ``CONFIG_LANDED``    RO      0            period number at which the last set landed
0x070      ``COEF_LANDED``      RO      0            period number at which the last preload landed
0x400+4i   ``COEF[i]``          RW      see below    coefficient i, 24 bits sign-extended
=========  ===================  ======  ===========  ==========================================

Bits outside the listed fields read as zero. ``LOCK_ENTER`` and ``LOCK_EXIT``
are 32-bit unsigned.

``CONTROL``:

======  ==================  =================================================
bits    name                function
======  ==================  =================================================
0       ADAPT_ENABLE        coefficients adapt on training samples
1       LOCK_ENABLE         the lock detector may enter decision-directed mode
2       CLEAR_OVERRUN       a set that lands with this bit clears ``STATUS.OVERRUN`` and ``LOCK_LOST``
6:4     SLICER_SHIFT        g: the slicer grid is 2^g codes
12:8    CENTRING_SHIFT      shift of the centring term, 0 turns it off
======  ==================  =================================================

``REVISION`` names the programming model, that is the register map and the
behaviour that software sees. It reads 0x00 in releases 1.0 and 1.1 and 0x01
from release 1.2 (revision 01) on, so ``ID`` reads 0xCA5D0106 at ECHO_TAPS 6
in releases 1.2 and 2.0. Release 2.0 is a new set of base layers with the
programming model of release 1.2, so it keeps 0x01, and the chip's own
identification tells the two mask sets apart. Releases 4.1 and 4.2 mend
faults of the earlier releases and keep 0x01 too. A later
change to the programming model takes the next value.

Template defaults, as signed values: 0, -20, -60, -120, -190, -250, -290,
-305. Fields of the register set that hold signed values (levels, threshold,
template) are 10-bit two's complement, and the bits above each field read as
zero.

``STATUS``:

=====  ================  ==========================================================
bit    name              meaning
=====  ================  ==========================================================
0      CORE_READY        the core is out of reset and its crossings are idle-aligned
1      BUSY              a configuration transfer is in flight or a ``COMMIT`` waits to send
2      DIFFERS           set only by ``hresetn`` (a configuration write does not set it), cleared when a transfer completes
3      NEEDED            the core has no configuration since its reset
4      LOCKED            the lock detector is in decision-directed mode
5      OVERRUN           a sample was dropped (sticky)
6      LOCK_LOST         the lock detector left decision-directed mode (sticky, from release 1.2)
=====  ================  ==========================================================

A ``STATUS`` read right behind a ``COMMIT`` reads ``BUSY`` 1.

Bits 4 to 6 and the ``LINE_ERROR``, ``CONFIG_LANDED`` and ``COEF_LANDED``
registers are copies from the core, renewed by the status handshake while
``CORE_READY`` is high. A copy is at most 9 hclk and 6 core cycles old (230 ns
at 120 MHz, 220 ns at 150 MHz): each of the four steps of the handshake waits
for a two-stage synchronizer and the next edge, and the copy shown was
captured one round before the one being sent. ``LOCK_LOST`` is set in the cycle after the lock
detector goes from decision-directed to blind mode, whatever the cause, a
cleared ``LOCK_ENABLE`` included. A configuration set that lands with
``CLEAR_OVERRUN`` clears it together with ``OVERRUN``, and ``core_rst_n``
clears it. Releases 1.0 and 1.1 read bit 6 as zero.

Coefficient indices ``i``:

=====================  ===========================  ==========
index                  coefficient                  reset
=====================  ===========================  ==========
0 .. 23                feedforward tap i            0, tap 8 = 0x400000
32 .. 47               feedback tap i - 31 (1..16)  0
64 + 16w + k           echo window w, tap k         0
=====================  ===========================  ==========

with k below ECHO_TAPS. A write preloads the coefficient with hwdata[23:0]; a
read returns it sign-extended to 32 bits. Any other index gets ERROR.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - A preload and the LMS update of one coefficient on one boundary
     - The preload wins, and the update of that coefficient on that boundary is dropped.
   * - A preload while the engine waits in phase 0
     - It lands at once, for the period that is waiting.
   * - A preload while the engine is frozen in phase 2
     - It lands on the next boundary, or ends with ERROR after 256 core cycles without one.
   * - A configuration write or ``COMMIT`` during a transfer, or behind a ``COMMIT`` that waits to send
     - It waits for the acknowledge of that transfer or of the waiting set, then completes.
   * - Two commits before the first lands
     - The newer set lands, and the older never does.
   * - A readback during traffic
     - It returns the value in the cycle in which the core serves it.
   * - A readback while the engine is frozen
     - It is served at once.
   * - Any coefficient access while ``CORE_READY`` is low
     - ERROR.
   * - ``COMMIT`` while ``CORE_READY`` is low
     - It completes at once. The set is sent when the core becomes ready, because ``NEEDED`` is then high.
   * - SRAM read and write of one address
     - Never in one cycle. A period reads before it writes, and no period reads the address that it writes.
   * - ``hresetn`` during a coefficient access
     - The access ends with the reset. A preload that the core has already taken may still land.
   * - ``COMMIT`` while a set waits for the core to become ready
     - ``BUSY`` stays high until that set has been sent.
   * - A sample in the cycle after an accepted one
     - It is dropped, and ``OVERRUN`` is set.
   * - A loss of lock in the cycle in which a set with ``CLEAR_OVERRUN`` lands
     - ``LOCK_LOST`` stays set, and ``OVERRUN`` is cleared.
   * - A sample dropped on the edge on which a set with ``CLEAR_OVERRUN`` lands
     - ``OVERRUN`` is cleared with the flag, so that drop is not kept.

Response times
--------------

The handshakes add fixed steps to a request: two synchronizer stages in the
other domain, one edge to act, and the same on the way back. The largest
counts below hold with the engine running, or waiting in phase 0 with no
sample. A preload into an engine frozen in phase 2 waits up to 256 core
cycles for a boundary, and then ends with ERROR.

=========================================  ===========================  ============================
from                                       to                           at most
=========================================  ===========================  ============================
hclk edge that completes a ``COMMIT``      the edge on which it lands   7 core cycles
the same, with the last acknowledge high   the edge on which it lands   2 hclk and 10 core cycles
address phase of a coefficient readback    the edge that ends it        6 hclk and 5 core cycles
address phase of a preload                 the edge that ends it        6 hclk and 8 core cycles
either, right behind a coefficient access  the edge that ends it        one hclk cycle more
release of ``core_rst_n``                  ``CORE_READY`` reads 1       6 core and 2 hclk cycles
=========================================  ===========================  ============================

The counts come from the steps of the handshakes, with each crossing taken at
its worst phase. A preload lands before its access ends. A coefficient access
whose address phase is taken on the edge that ends another one waits until
the core has dropped that access's acknowledge, up to 3 core cycles after its
request fell, and for the fabric's synchronizer to see it. The last row holds
for a core reset of 4 hclk cycles or more, long enough for the fabric to
drop its requests. A readback thus ends after at most 7 wait states at
120 MHz and 6 at 150 MHz, and a preload after at most 8 and 7. Right behind
another coefficient access, a readback ends after at most 8 and 7 wait
states, and a preload after 9 and 8.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. No port accepts a transfer while the logic
behind it is in reset.

``core_rst_n`` alone
    The datapath, coefficients, SRAM pointers, lock state and period number
    reset, ``CORE_READY`` goes low and ``NEEDED`` goes high. Coefficient
    accesses get ERROR while the core is not ready. When the core has seen
    every request low, ``CORE_READY`` rises, and because ``NEEDED`` is high the
    fabric sends its current set by itself. The engine ignores ``in_valid``
    until that set has landed. ``LOCK_LOST`` clears, and bits 4 to 6 of
    ``STATUS`` keep their last copies until the first renewal after the core
    is ready again.

``hresetn`` alone
    The AHB slave and the handshakes reset. The configuration registers keep
    their contents through the reset and are loaded with their defaults once
    the old request has drained, so the core never loads a half-reset set.
    The core keeps running on its own configuration and coefficients, and
    ``DIFFERS`` stays high until the next commit. A configuration write only
    changes the fabric copy until software commits. A set that the core has
    already acknowledged still lands. The core keeps ``OVERRUN`` and
    ``LOCK_LOST``. The fabric's copies are cleared by the reset. The first
    status round after the release may carry a status captured before or
    during the reset, so the fabric acknowledges it without a copy, and the
    copies show the core's state again from the second round, at most
    11 hclk and 6 core cycles after the release (270 ns at 120 MHz, 260 ns at
    150 MHz).

``scan_mode`` high
    Resets come straight from their ports, and the clock gates are open while
    ``scan_en`` is high.

The long-reach derivative
-------------------------

``castlegar_dfe_lr`` cancels echoes up to 1024 output samples late, where
``castlegar_dfe`` reaches 512. Software sees it differ in ``ID`` and in the
four delay registers, and nowhere else:

==============  =========================  =================  ====================
address         register                   ``castlegar_dfe``  ``castlegar_dfe_lr``
==============  =========================  =================  ====================
0x000           ``ID``                     0xCA5D0106         0xCA5E0106
0x040 .. 0x04C  ``ECHO_DELAYn`` field      [9:0]              [10:0]
0x040 .. 0x04C  ``ECHO_DELAYn`` clamp      16 .. 512          16 .. 1024
0x040 .. 0x04C  ``ECHO_DELAYn`` reset      0x00000200         0x00000400
==============  =========================  =================  ====================

``ID[31:16]`` tells the macro, and so the range of the delays: 0xCA5D is the
base and 0xCA5E the long reach. ``REVISION`` (0x01) and ``ECHO_TAPS`` (6)
are the same in both. A driver tells the two apart by ``ID[31:16]`` and
takes the largest delay from it.

Each macro resets every window to its full reach, as the base always has.
Software that never programs a delay therefore sees the deepest window,
512 samples on the base and 1024 on the derivative. A driver that wants
the base's reach on the derivative must write it.

The clamp works as in the base, on the whole word. For example, a write of
0x00000300 (768) reads back 0x00000200 on the base and 0x00000300 on the
derivative, and a write of 0xFFFFFFFF reads back 0x00000400 on the
derivative. Every other register, reset value, access rule and cycle at
the ports is the base's.
