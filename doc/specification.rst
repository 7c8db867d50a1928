Castlegar-DFE specification
===========================

Castlegar-DFE equalizes one coax channel of a four-input HD-analog DVR
receiver. It is a fractionally spaced decision feedback equalizer with a
four-window echo canceller, adapted by sign-data LMS on the sync regions of
each video line, and it is hardened once as the macro ``castlegar_dfe`` on IHP
SG13G2. The receiver places four copies, each in an L around its channel's AFE
and ADC macro. From release 4.0 the same sources also build a second macro,
the long-reach derivative ``castlegar_dfe_lr``, whose echo windows reach
twice as far (section *The long-reach derivative*).

The block takes 10-bit samples at 60 Msps from the resampler and returns one
equalized 10-bit sample every four cycles of the 120 MHz core clock (30 Msps).
The same layout also runs at 150 MHz, for receivers whose resampler delivers
75 Msps, and then returns 37.5 Msps (section *The 150 MHz grade*).
It also sends a 12-bit timing error to the line-lock loop once per sync edge.
Software sets it up and watches it through a 32-bit AHB-Lite slave on the
50 MHz fabric clock, which is asynchronous to the core clock.

The ports and registers are listed in the interface description
(*Castlegar-DFE interface*). This document gives the function exactly enough
for the Python model (``model/``) to be bit-exact with the RTL, and then the
pipeline, clocking, floorplan and budgets.

Number formats
--------------

=========================  ==============================  =====================
quantity                   format                          range
=========================  ==============================  =====================
input sample x             10-bit two's complement         -512 .. 511 (value/512)
coefficient c              24-bit Q2.22                    -2^23 .. 2^23-1
multiplier coefficient     bits 23 to 10 of c (truncated)  14-bit signed
product                    x times the 14-bit coefficient  24-bit signed, exact
sums                       full precision                  fits 31 bits signed
output y                   10-bit two's complement         -512 .. 511
feedback and echo data d   10-bit two's complement         -512 .. 511
LMS error e                reference minus y               -1023 .. 1023
timing error               12-bit two's complement         -2048 .. 2047
=========================  ==============================  =====================

The sum S(n) of all products that make output n is rounded half up and
saturated::

    y(n) = sat10((S(n) + 2048) >>> 12)

where ``>>>`` is an arithmetic shift (floor) and ``sat10`` clamps to
-512 .. 511. Because a product is x times c[23:10], a coefficient of 1.0
(0x400000) passes a sample through unchanged.

The slicer rounds y to a grid of 2^g codes (g from 0 to 7, field
``SLICER_SHIFT``) and saturates to the largest grid point inside the range::

    slice(y) = y                                             if g = 0
    slice(y) = clamp(((y + 2^(g-1)) >>> g) << g, -512, 512 - 2^g)   otherwise

The data of the feedback filter and the echo windows is d(n) = y(n) in blind
mode (y is already clipped to 10 bits by the saturation) and d(n) = slice(y(n))
in decision-directed mode.

Output periods
--------------

The core works in output periods of four ``core_clk`` cycles, numbered by the
phase register 0 to 3. The engine takes x(2m) in phase 0 and x(2m+1) in
phase 2 of period m. It advances on every cycle except one in which it expects
a sample (phase 0 or 2) and the registered ``in_valid`` is low. Such a frozen
cycle holds every pipeline register, delay line, SRAM pointer, phase, counter
and coefficient of the engine. A sample that arrives while the engine is in
phase 1 or 3, that is in the cycle after an accepted sample, is dropped and
sets the sticky overrun flag. Because the engine waits in phase 0 or 2 for as
long as the valid stays low, it realigns itself to the resampler after every
slip.

The boundary between period m-1 and period m is the edge on which the engine
leaves phase 3. Coefficients and the active configuration change only on a
boundary, or while the engine waits in phase 0 (see *Changes from the fabric
side*). The periods are counted from 0 after each core reset; the count is
called the period number.

Each quantity below is computed in one engine period, with the coefficients
and the configuration in force in that period. All functions of the model are
defined by this table.

=================================================  ======================
computed in period m                               uses
=================================================  ======================
feedforward products of x(2m) and x(2m+1)          c(m)
feedback product of tap 1 with d(m-1)              b_1(m)
feedback products of taps 2 to 16 with d(m-2)      b_k(m)
echo products of r_w(m)                            e_w,k(m)
SRAM read of r_w(m+1)                              delay D_w of period m
y(m-1), count, region, d, e and adapt of m-1       configuration of period m
line end at sample m-1, lock decision              thresholds of period m
scaled error v(m-2)                                steps of period m, mode(m-2)
timing error for an edge whose last sample is m-2  c_7(m), c_9(m), shift of period m
coefficient update on the boundary into m+1        v(m-2), adapt(m-2)
=================================================  ======================

Feedforward filter
------------------

The feedforward filter has 24 taps at T/2 and runs as two 12-tap polyphase
chains in transposed form (reference paper, section IV.A). Even taps act on
x(2m+1) and odd taps on x(2m). Each of the six multipliers serves two taps of
each chain in each period. Tap k contributes its product of x(2m+1-k) to
output m, formed in the period in which that sample arrived::

    FF(n) = sum over j = 0..11 of  c_2j(n-j) x(2n+1-2j)  +  c_2j+1(n-j) x(2n-2j)

Tap 8 is the main tap. It is never adapted, so the energy of the channel stays
centred on it and the line-lock loop, not the filter, takes out a timing
offset. Its reset value is 1.0 and every other coefficient resets to 0. The
requirements ask for an updater on all 72 coefficients. The main tap is fixed
instead and has none, by finding R5 of the design review.

Feedback filter
---------------

The feedback filter has 16 taps on d. Tap 1 closes the loop of one output
period: y(n-1) is registered, sliced, multiplied by b_1 and added into y(n)
within four cycles. The other taps are formed one period later than tap 1 and
wait in their transposed partial sums, so they are off that loop::

    FB(n) = b_1(n) d(n-1)  +  sum over k = 2..16 of  b_k(n-k+2) d(n-k)

Echo canceller
--------------

Each of the four windows has ECHO_TAPS taps (6 in this build, from 6 to 10 by
the parameter) on a delayed copy of d. Window w stores d in its own 512 x 16
SRAM and reads back the sample D_w periods old, with D_w from 16 to 512::

    r_w(n) = d(n - D)   where D is the window's delay in force in period n-1
    r_w(n) = 0          if n - D < 0 (a word never written since core reset)
    EC_w(n) = sum over k = 0..ECHO_TAPS-1 of  e_w,k(n-k) r_w(n-k)

A window writes d(n) to address n mod 512 in period n+1 and reads r_w(n+1)
from address (n+1-D) mod 512 in period n, at fixed phases, so one period never
reads and writes one address. The low ten bits of a word hold d, and the top
six are written as zero. A window has ceil(ECHO_TAPS/4) multipliers.

The delay register clamps a written value into 16 .. 512 and reads back the
clamped value. The forced zero applies to sample indices below zero, so no
delay setting reads a word that was not written since the last core reset.
In the long-reach derivative 1024 takes the place of 512 throughout this
section.

Output
------

The output is::

    S(n) = FF(n) + FB(n) + EC_0(n) + EC_1(n) + EC_2(n) + EC_3(n)
    y(n) = sat10((S(n) + 2048) >>> 12)

y(n) is formed in period n+1 and driven on ``vid_data`` with a one-cycle
``vid_valid`` strobe.

Line timing and training regions
--------------------------------

The error unit follows the line with a sample counter that is aligned to the
falling edge of horizontal sync. Sync is detected when the output crosses the
sync threshold going down::

    detect(n) = y(n) < SYNC_THRESHOLD  and  y(n-1) >= SYNC_THRESHOLD
    count(n)  = SYNC_OFFSET                 if detect(n)
              = 0                           if count(n-1) + 1 >= LINE_LENGTH
              = count(n-1) + 1              otherwise
    line_end(n) = count(n) != count(n-1) + 1

y(-1) and count(-1) are 0 after reset. SYNC_OFFSET is the position of the
first sample below the threshold within the line, so that the falling edge
region can start before it. It must be below LINE_LENGTH.

The count is aligned by a detected sync. It stops being aligned where it
reaches SYNC_OFFSET by counting, which is where the sync of its line did not
come::

    aligned(n) = 1                 if detect(n)
               = 0                 if count(n) = SYNC_OFFSET
               = aligned(n-1)      otherwise

The test takes the count after its wrap, so a SYNC_OFFSET of 0 is reached
where the count wraps to 0. aligned(-1) is 0 after reset, so nothing trains
before the first detected sync, and a camera that is unplugged stops the
training at the sync position of its first line without a sync. Samples of
that line below SYNC_OFFSET still train, because the sync is not yet known to
be missing.

A sample with an aligned count is in a training region if its count lies in
one of these ranges, checked in this order:

=============  ===============================  ========================================
region         counts                            reference
=============  ===============================  ========================================
falling edge   FALL_START .. FALL_START+7        TEMPLATE[count - FALL_START]
rising edge    RISE_START .. RISE_START+7        TEMPLATE[7 - (count - RISE_START)]
sync tip       TIP_START .. TIP_END-1            TIP_LEVEL (blind), slice(y(n)) (decision-directed)
back porch     PORCH_START .. PORCH_END-1        BLANK_LEVEL (blind), slice(y(n)) (decision-directed)
=============  ===============================  ========================================

The rising edge uses the falling-edge template in reverse order. Two errors are
formed for each training sample, both as the reference minus the output, as in
the reference paper's decision-directed error (section IV.C)::

    e(n)       = ref(n) - y(n)          the reference of the mode, for the updates
    e_fixed(n) = ref_fixed(n) - y(n)    always TEMPLATE, TIP_LEVEL or BLANK_LEVEL

The lock detector and the timing error use e_fixed, so that a decision error
on a flat region cannot hide a wrong output level after lock.
adapt(n) is high when ``ADAPT_ENABLE`` is set and sample n lies in a training
region, which needs an aligned count.

Sign-data LMS
-------------

Every coefficient but the main tap moves by the error times the sign of the
data that it multiplied (zero counts as +1), scaled by a power-of-two step.
This is the DS-LMS update of the reference paper (section IV.B).
The error of sample n reaches the coefficients on the boundary into period
n+3. For the filter group G (feedforward, feedback or echo)::

    v_G(n) = (e(n) << 13) >>> STEP_G        STEP of the mode of sample n
    c(n+3) = sat24(c(n+2) + v_G(n))          if adapt(n) and sign(u(n)) = +1
    c(n+3) = sat24(c(n+2) - v_G(n))          if adapt(n) and sign(u(n)) = -1

u(n) is the data that the tap contributed to output n: x(2n+1-k) for
feedforward tap k, d(n-k) for feedback tap k and r_w(n-k) for echo tap k.
x(j) and d(j) with j below zero are 0 after core reset, so their sign is +1.
With e = reference - output, a coefficient moves toward a smaller error
(finding R1 of the design review). An echo tap does not move while its data
r_w(n-k) is a forced zero, because no product of such data can reduce the
error. A coefficient that receives a preload on a boundary takes the preload
in place of that boundary's update. Updates before period 3 are skipped,
because no error of a sample exists yet.

Timing error
------------

For each edge region the error unit sums e_fixed over the eight edge samples.
After the last one it sends::

    te = sat12(P * E + C)
    P  = +1 for the falling edge, -1 for the rising edge
    C  = 0                                   if CENTRING_SHIFT = 0
       = (c_7 - c_9) >>> CENTRING_SHIFT      otherwise

The centring term C is the difference of the feedforward taps either side of
the main tap. When the signal arrives late, the edge sum P * E goes negative and,
on lines with a front porch at the blanking level before the falling edge, as
every video standard has, the filter starts to move energy from tap 7 to tap 9,
so c_7 - c_9 goes negative too. Without a front porch the centring term can
work against the edge term. With a porch, C adds to the edge term, and the line-lock loop takes
out the offset that the filter would otherwise build up, so the two loops do
not share one timing offset (finding R5). The model study ``phase_ramp`` shows
the opposite sign driving the loop away. A result is sent only after the eighth
sample of an edge region. E is cleared only after a result, so a region cut
short by a re-alignment carries its partial sum into the next result. A sample
whose count is not aligned clears E, so no result follows from a line whose
sync is missing.

Lock detector
-------------

The lock detector sums e_fixed(n)^2 over the training samples of a line, and
counts those samples. The sum cannot overflow 32 bits, because a line holds at
most 4096 samples. On a line end it clears the sum and the count (the sample at
the line end starts the new line), and a sample whose count is not aligned
clears them too. If the line that ended held at least 32 training samples, it
first compares the sum:

============================  =====================================
state                         change on a line end
============================  =====================================
blind                         to decision-directed if LOCK_ENABLE and sum < LOCK_ENTER
decision-directed             to blind if sum > LOCK_EXIT, or if LOCK_ENABLE is clear
============================  =====================================

A line end after fewer than 32 training samples comes from a re-alignment of
the counter, or ends samples whose count was not aligned (the first sync after
reset, or a sync that returns). Such a short line would have a small sum and
could pass LOCK_ENTER, so it changes neither the state nor ``LINE_ERROR``.
The state changes on the boundary that ends the period in which its line end
is decided, the edge on which a set lands.

The requirements ask for the switch on the mean-square error over a line. A
full line holds a fixed number of training samples, so there the sum is that
number times the mean square. A line that a re-alignment cuts short is judged
on its own sum once it holds 32 training samples, so it can enter
decision-directed mode at a higher mean-square error than a full line.

The mode of sample n is the state after the line ends of samples up to n-1. It
chooses d(n), the flat-region reference of e(n) and the step set of v(n). The
sum of the last line that held 32 training samples or more is visible in
``LINE_ERROR``.

Software sees the state as ``STATUS.LOCKED``, a copy that the status
handshake renews every few hundred nanoseconds, and it polls that register
every few milliseconds. A drop out of decision-directed mode that re-locks
within a few lines (a line is about 53 us) is therefore never seen, although
the picture is disturbed while the filter retrains. From release 1.2
(revision 01) on, ``STATUS.LOCK_LOST`` keeps such a drop, as ``OVERRUN``
keeps a dropped sample. A copy of the state on the free-running ``core_clk``
sets it in the cycle after the state goes from decision-directed to blind,
for any cause, so no gate is added to the comparison in front of the state
register. A set that lands with ``CLEAR_OVERRUN`` clears it, a loss in the
cycle of that landing leaves it set, and core reset clears it.

Changes from the fabric side
----------------------------

A committed configuration set or a coefficient preload reaches the core through
a handshake. It lands on the next boundary, or in the same cycle if the engine
is waiting in phase 0 (frozen there, or not yet started after reset). Either
way it is in force from the start of a whole period, so the model only needs
the period number at which it landed. The core latches that number in
``CONFIG_LANDED`` or ``COEF_LANDED``.

A preload waits for a boundary at most 256 core cycles, counted from the cycle
in which the core sees the request. If the engine is frozen in phase 2 for
longer, the preload is cancelled and the AHB access ends with an
ERROR response. A readback returns the coefficient as it is in the cycle in
which the core serves it.

Timing of the ports
-------------------

The latency from the edge that registers a sample at the port to the edge that
drives its result must be at most 12 core cycles, with no frozen cycle between,
because the line-lock loop's stability margin was set on it.

=====================  ==================================  =======
result                 last sample it needs                cycles
=====================  ==================================  =======
``vid_data`` y(n)      x(2n+1), registered in phase 2      5
``te_data``            x(2n+1) of the edge's last sample   9
=====================  ==================================  =======

Freeze and adapt broadcast
--------------------------

The registered ``in_valid`` and the phase decide in one cycle whether the whole
engine advances on the next edge. That decision reaches thousands of flops, so
it is applied through clock gates, one per register bank, and the gates' enables
are driven from local copies. The ``in_valid`` port register and the phase
register are replicated together, one copy of each for the input and
feedforward region, the centre (combiner, feedback filter, error unit) and the
two echo pairs. The copies take the same inputs, so they stay equal. The
clock arrival at every register on a port path must stay within the
port-register window of the sign-off (300 ps of the mean arrival), which the
clock tree meets with a spread of 72 ps (sign-off run 2).

Each multiplier chooses its operands without the region's phase copy. It has
its own one-hot select register, which chooses the coefficient, the data
operand and the partial sum that its adder reads. It resets to the phase
register's value and turns on the multiplier's own gated clock, which is
enabled exactly when the phase advances, so it equals the phase in every
cycle by construction and holds the next cycle's choice one cycle ahead.
A first form with two select registers per multiplier cost 1.9 mW at
120 MHz, more than the power budget left. From release 4.0 an assertion in
every multiplier of both macros checks on each advancing edge that the
select register equals the phase that it copies. Synthesis ignores the
assertion, so the base's netlist is unchanged by it.

The scaled errors and the adapt enable are registered once in the error unit
and broadcast to all 63 updaters (71 at 8 echo taps), which use them on the next boundary. A
pending preload opens its bank's clock gate even while the engine is frozen, so
that a preload with no camera connected still completes.

Memories
--------

Each echo window owns one RM_IHPSG13_1P_512x16_c2_bm_bist (236.8 x 191.34 um)
behind ``echo_sram``, which ties the BIST pins off and A_DLY high. A window
accesses its SRAM twice per period, on edges in which the engine always
advances:

==========  ============================================================
edge        access
==========  ============================================================
phase 0     read address (m+1-D) mod 512 registered, with the delay D in
            force in period m
phase 1     read of r(m+1)
phase 2     none (a frozen phase 2 only adds cycles)
phase 3     capture of r(m+1) at the SRAM pins, and write of d(m-2) to
            (m-2) mod 512, on the boundary
==========  ============================================================

The SRAM's clock-to-output is 6.25 ns at the slow corner (6.62 ns into its
load), which leaves no room in one 150 MHz cycle, so the read takes two
cycles. Its output goes straight into a register placed at its pins, and the
constraints give that capture a multicycle path of two cycles for setup and
one for hold from the SRAM clock pin. An assertion in ``echo_window`` holds in
every simulation that each capture comes two or more edges after its read
with no access between. The read address is formed in phase 0 because a
committed delay lands on the boundary or in a frozen phase 0. A read started
in the period before would use the old delay (design review finding G1). Its address and data inputs need 0.85 ns of hold at the slow corner and
0.34 ns at the fast one, which the flow buffers. The kit gives this memory a
fast view at 1.32 V and -55 C only, which stands in for the fast corner.

Clocks and crossings
--------------------

=============  ========  ==============================================
clock          period    domain
=============  ========  ==============================================
``core_clk``   8.333 ns  engine, core side of the crossings (mode ``func``)
``core_clk``   6.667 ns  the same at the 150 MHz grade (mode ``func150``)
``hclk``       20 ns     AHB slave, configuration registers
both, shift    40 ns     scan shift (mode ``shift``)
=============  ========  ==============================================

``core_clk`` and ``hclk`` are asynchronous. Three four-phase handshakes
(request, acknowledge, both back to zero) cross between them, each with held
data that the other side captures:

================  ==============  ===============================================
handshake         direction       held data
================  ==============  ===============================================
configuration     fabric to core  the configuration registers themselves
coefficient       fabric to core  index, write flag and preload value, and back
                                  the readback value and error flag
status            core to fabric  lock state, loss of lock, overrun, line error,
                                  landed periods
================  ==============  ===============================================

Every crossing is either a level through a two-stage synchronizer
(``sync_cell``) or held data whose capture is enabled by such a level of the
same handshake. The core also sends two levels to the fabric. ``CORE_READY`` is
cleared by core reset and rises only after the core has seen every request low.
``NEEDED`` is set by core reset and cleared when a configuration set lands. The
fabric sends its current set by itself whenever it sees both levels high and no
transfer is in flight, so it does not matter which reset ends first. The
configuration registers are the held data of their handshake, so a bus write
or ``COMMIT`` waits while the request is high and while a ``COMMIT`` waits to
raise it (with the core ready), and every set lands as it was at its
``COMMIT``. The fabric's reset holds the status acknowledge low, so the core's
request can stay high through it with a status captured before or during the
reset. The fabric therefore acknowledges the first status round after its
reset without copying it.

Timing constraints bound every crossing path with a maximum delay of 8 ns,
shorter than the two capturing cycles of the synchronizer that qualifies the
held data (13.3 ns at 150 MHz), and remove its hold check. The only other
exception in the functional modes is the two-cycle capture of the SRAM read
(section Memories).

Held data
---------

Release 2.0 must draw at most 28.0 mW at the typical corner in the
testbench's ``workload`` run, against 34.65 mW for release 1.2, with the
same function. Held data changes only when a handshake or a bus access
loads it, so on a free-running clock, behind a multiplexer that feeds its
output back, it would be clocked in every cycle for nothing.

Held data therefore loads through a clock gate at its load term, and no
multiplexer feeds it back. Each gate is a ``clock_gate`` (the kit's
sg13g2_slgcp_1) with ``scan_en`` as its test enable, and between loads the
registers behind it see no clock edge. There are 30 such gates:

.. list-table::
   :header-rows: 1
   :widths: 18 30 10 6 20 16

   * - unit
     - registers
     - clock
     - gates
     - enable
     - reset
   * - ``config_transfer``
     - ``received_config``
     - core_clk
     - 1
     - ``capture``
     - none
   * - ``config_transfer``
     - ``core_config``
     - core_clk
     - 1
     - ``land``
     - the defaults, asynchronous by the core reset
   * - ``ahb_registers``
     - ``fabric_config``, one gate per bus register
     - hclk
     - 19
     - the defaults load, or a write to that register
     - none
   * - ``ahb_registers``
     - ``hrdata``
     - hclk
     - 1
     - a read load, or the fabric reset
     - cleared synchronously by the fabric reset
   * - ``status_transfer``
     - ``held_status``
     - core_clk
     - 1
     - ``start``
     - none
   * - ``status_transfer``
     - ``fabric_status``
     - hclk
     - 1
     - ``capture``
     - asynchronous, fabric reset
   * - ``coefficient_access``
     - ``held_write``, ``held_index``, ``held_wdata``
     - hclk
     - 1
     - ``coef_start``
     - none
   * - ``coefficient_access``
     - ``coef_write``, ``coef_index``, ``coef_wdata``
     - core_clk
     - 1
     - ``take``
     - none
   * - ``coefficient_access``
     - ``held_error``, ``held_rdata``
     - core_clk
     - 1
     - ``answer``
     - none
   * - ``coefficient_access``
     - ``response_error``, ``coef_response``
     - hclk
     - 1
     - ``answered``
     - asynchronous, fabric reset
   * - ``coefficient_port``
     - ``coef_rdata``
     - core_clk
     - 1
     - a readback being served
     - asynchronous, core reset
   * - ``coefficient_port``
     - ``coef_landed``
     - core_clk
     - 1
     - ``landed``
     - asynchronous, core reset

A gated register that takes a reset value takes it asynchronously, because a
synchronous reset needs a clock edge that a closed gate would withhold.
``hrdata`` is the one exception. The fabric reset clears it synchronously, so
its gate opens for the reset as well as for a read.

A read right behind a write to the same register must return the written
word, but the register takes that word only on the edge that also loads
``hrdata``. In that case ``hrdata`` loads ``read_word`` of the written word
directly, which bypasses the register, to avoid a multiplexer in front of
every bit of it.

Bus state, counters, pulses and handshake levels stay on the free-running
clocks. They change on ordinary cycles or must see edges during a reset, so a
gate would save little and could hold them when they have to move. For
example, with the bus state of ``ahb_registers`` gated, a fabric reset during
a waiting write would leave ``hreadyout`` low, and with the coefficient
port's ``wait_count`` gated, a preload against a frozen engine would never
end with ERROR (finding P3 of the design review).

The crossings keep their schemes. A load on the receiving side still
follows the synchronized level of its handshake, which is now the gate's
enable instead of a multiplexer's select, so the held data is stable
whenever the other side captures it. In scan shift ``scan_en`` opens every
gate, so the gated registers shift like all the others, and the nine chains
stay as they were (chains 0 to 7 on ``core_clk``, chain 8 on ``hclk``).

Resets and test mode
--------------------

Each reset is asserted asynchronously and released through a two-stage
synchronizer (``reset_sync``) in its own domain. With ``scan_mode`` high the
resets come straight from their ports and every clock gate is open while
``scan_en`` is high. The flip-flops are replaced by scan flip-flops in the
layout and stitched into nine chains, chains 0 to 7 on ``core_clk`` and chain 8
on ``hclk``, so that no chain crosses a clock and no lockup latch is needed.
The effect of each reset alone is given in *Castlegar-DFE interface*, section
Resets.

Floorplan
---------

The die is an L. Its bounding box is W x H, and a notch of W/3 by 2H/5 at
the northwest corner is left to the channel's AFE and ADC, with no rows,
routing or power of ours. Samples enter on the notch's east edge and the
timing error leaves on its south edge, next to the AFE. The video leaves on
the east edge of the die, at the height of the L's centroid. The AHB-Lite and
scan pins take the south edge between the two SRAM pairs.

Data flows from the notch's inner corner towards the east edge, so that band
holds no SRAM. The four SRAMs stand in two mirrored pairs along the south edge
with their pins facing north into their windows' logic. Windows 0 and 1 take
the west pair and windows 2 and 3 the east pair. The pins and the SRAMs are
placed by script, and the standard cells are left to the placer, with no
regions. Its target density follows the measured utilization, so the logic
covers the whole L. The placer keeps each filter beside its coefficient bank
and the echo windows round their shared bank between the SRAM pairs. A region
that held the feedback loop and the combiner east of the centroid pushed the
outer echo windows away from their SRAMs and cost more than it gained, so it
was not kept (run record of the frozen outline).

The plan counted on about 32,000 placed cells. On this kit, which has no full
adder and limits every net to a fanout of 8, the frozen RTL synthesizes to
45,890 cells at ECHO_TAPS 6, the tap count nearest to the plan, so the planned
size is corrected to 46,000 synthesized cells, or about 53,000 placed.

The outline was fixed at the RTL freeze from that synthesis at 54% starting
utilization over the L's core, not over its bounding box. Starting
utilization counts the synthesized cells, what the scan twins add to each
flip-flop, and the SRAMs. The clock trees, buffering and repair come on top of
it later and are not part of it:

=========================================  =============
synthesized cells (45,890 cells)           688,342 um2
scan twins (6,119 flip-flops)              89,464 um2
four SRAMs                                 181,237 um2
starting area                              959,043 um2
L core needed at 54%                       1,776,006 um2
=========================================  =============

With the core inset of 10.08 um in x and 11.34 um in y on every edge, the
notch's edges too, the L's core area is (W - 20.16)(H - 22.68) - 2WH/15. The
aspect of the plan (H = 0.831 W), with W on a grid of six sites (2.88 um) and
H on a grid of five rows (18.9 um), then gives the smallest outline that
holds the needed area:

=========================  ==========================================
die bounding box W x H     1592.64 x 1341.9 um (2,137,164 um2)
notch                      x 0 to 530.88 um, y 805.14 to 1341.9 um
L core                     1,789,492 um2
starting utilization       53.6% at the freeze
=========================  ==========================================

These figures are pinned in the flow's settings, so that the outline no
longer follows the netlist. The floorplan check reports the starting and the
placed utilization over the L. It fails when the die or the notch differs
from the frozen outline, or when the starting figure is above 55%.

Release 2.0 drops the multiplexers of the held data, so its netlist starts
at 51.9% of the same L, against 53.5% for release 1.1. Release 3.0 is
synthesized at 6.667 ns and adds 72 select registers, and starts at 53.5%.
Nothing is added to fill the area, and the free sites take decap as in
release 1.1.

The RTL was frozen at commit 0813a4e, and the outline is fixed with it. After
the freeze an RTL change needs a reason from a report, a review or a failing
test. Five changes have been made since. The first made the clock gates'
test enable ``scan_en`` alone (commit aba4577). Before it, the raw core reset
port also opened every gate while it was low, only so that a two-state
simulation, in which a reset held low from time zero has no falling edge,
reset the registers behind closed gates. Every such register has an
asynchronous reset, so the path served no function in hardware, and it was an
unverified crossing of the reset port. The testbenches now drive each reset
high and then low at their start. The second change is revision 01
(``LOCK_LOST`` and ``REVISION``), which release 1.2 made on spare cells and
release 2.0 carries in the RTL exactly as release 1.2's patch had it (commit
88d3bb3). The third gates the held data for release 2.0's power goal (commit
aaebf38, section Held data). The fourth and fifth are release 3.0's for the
150 MHz grade: the SRAM read over two cycles (commit 3e06563, section
Memories) and one select register per multiplier (commit 864de01, section
*Freeze and adapt broadcast*). Each was judged by its path class at
placement (section *The 150 MHz grade*). The outline stayed pinned through
all five. Release 4.0 adds the echo depth by a define and the select
registers' assertion (commit dbc5023, section *The long-reach derivative*).
Neither changes the base's netlist, so the base's outline and figures stay
as they are.

The grid has Metal1 rails, Metal5 straps over the SRAMs that cross their
Metal4 supply pins, and TopMetal1 straps that are the block's VDD and VSS
pins. Nothing of ours is on TopMetal2, which belongs to the chip's grid. IR
drop is judged with feeds only where the chip's TopMetal2 straps cross our
TopMetal1 pins, at a VDD and VSS pair every 150 um, against 2% per rail.

Release 1.1 made the base layers and the fill of the block ready for
tape-out on the same RTL and outline. The TopMetal1 straps are 10.5 um wide,
since 42 straps of 1,143.5 um on average need 9.64 um to cover 25% of the L.
The vias from the rails to a strap keep the 12 columns of a 5 um strap, so
the wider straps take no more routing tracks. Every free site of the rows
holds decap, placed before detailed routing, where the kit's rule M1.b stays
clean, and plain fill only where a gap is shorter than four sites. One decap
in twenty is held back as plain fill until the ECO, whose buffers take what
they need of it, and the rest becomes decap again before the ECO's last
route. Metal2 to Metal5 get fill shapes in the database after the ECO, at
0.42 um from supply and ordinary signal wires and 1 um from clock nets and
from nets within 0.7 ns of setup slack. The distance follows from the timing:
fill at 0.42 um from every net cost about 0.22 ns of setup on the longest
paths, and sparing the late nets keeps the slack with fill above the repair
margin. In the density deck's window at the notch, which counts the notch as
empty, Metal3 fill keeps only 0.42 um from clock wires, because the leaf nets
of both trees would otherwise leave the layer under 25% there. Spare cells
stand in 48 clusters over the L (integration notes, Spare cells).

Release 1.2 is revision 01, a metal-only change of release 1.1's layout that
adds ``LOCK_LOST`` and the revision field of ``ID``. At its commit the RTL
change was a patch on a copy of the RTL, so that release 1.1 still built
from the sources as they were. Four spare flops became the copy of the
state, ``lock_lost``, bit 98 of the status hold register and its fabric
copy, and 14 spare gates made their logic and the two new read bits. The new
member of the status word stands first, at bit 98, so that no register of
release 1.1 changes its name. Only Metal1 to Metal3, Via1 and Via2 changed,
and every cell stayed where it was. The run record *Release 1.2* gives the
cells, wires and figures.

Release 2.0 is a new set of base layers in the same outline, with the
function, pins, pin order and clock insertion delay of release 1.2, so that
it takes release 1.2's place in the chip. Its RTL carries revision 01 and
the gated held data, its clock tree is planned for power, and all 534 spare
cells are free again. The run record *Release 2.0* gives its figures.

Clock tree
----------

``core_clk`` enters beside the samples on the notch's east edge, about
0.5 mm from the L's centroid. A trunk with one repeater takes it to a root
buffer at the centroid, from which the tree drives about 6,100 registers
through the clock gates of the register banks and of the held data.
``hclk`` enters on the south edge and drives only the fabric registers.

The tree is planned for power. A cluster holds at most eight sinks, because
the kit limits every net to a fanout of 8, clock nets included. The clock
gates are placed at the centre of their register groups, so that the branch
behind a closed gate is short. Behind each ``core_clk`` gate with more than
eight registers, the flow's own script places one inverter beside the gate
and inverting leaves of at most eight registers, as for ``hclk`` below. The
tree builder then balances the rest of the tree around them, without
looking at the data paths and without copying cells. It aims at a slew of
0.2 ns at the registers, which gives small leaf buffers (sg13g2_buf_4 where
a cluster needs a buffer of its own), and sizes the levels above them from
sg13g2_buf_16 down to their wire. Skew must stay within 0.6 ns, and the
builder aims at half of it. At 6.667 ns the builder, left to itself, put
almost one more level between the root and the gates than at 8.333 ns, and
the inverters behind the gates take about 0.39 ns at slow against its
three buffer levels' 0.47 ns.

Nearly every ``hclk`` register sits behind one of its 23 clock gates, whose
cell has a single drive strength. The builder put three levels of buffers
in front of the gates and two behind them, and the mean arrival came out
0.3 ns later than release 1.2's. The ``hclk`` tree is therefore built by
the flow's own script. An inverting root at the pin drives one level of
inverting branches, each serving at most eight gates. Behind each gate a
small inverter drives inverting leaves of at most eight registers, so the
gate drives a single small load. A gate with more registers than two levels
of eight can serve (the status copy, 99 registers) is copied, with one copy
beside each share. The registers without a gate take the same two
inverters behind a small buffer that stands in for the gate, so that their
arrival stays close to the rest. Every path from the pin to a register
passes an even number of inverters, so every register is clocked on the
rising edge of ``hclk``.

The chip balances its own clocks against the block's insertion delay, the
mean arrival at the registers, so a new tree must keep it. At every corner
the mean arrival must stay within 50 ps of release 1.2's for ``core_clk``
and within 100 ps for ``hclk``. Release 1.2's figures are given in
*Castlegar-DFE chip integration*, section Clocks. Smaller leaves and the
extra gate stage in front of the gated registers make the tree slower, so
the delay is kept by the choice of the held root and trunk cells and of the
cells of the ``hclk`` tree, not at the leaves. The tree stage times each
tree after it is built and, where one comes out early, tries every smaller
size of its held cells, and for ``core_clk`` of the builder's first level
behind the root as one group, and keeps the combination nearest the target.

Latency and throughput
----------------------

The engine produces one output per period of four cycles, so it delivers
30 Msps at 120 MHz and 37.5 Msps at 150 MHz whatever ECHO_TAPS is. The latency from the edge that
registers x(2n+1) at the port to the edge that drives y(n) is 5 cycles, and to
the timing error of an edge that ends with sample n it is 9 cycles, against
the limit of 12.

The 150 MHz grade
-----------------

One layout serves two speed grades. The chip chooses ``core_clk`` per
channel: 120 MHz (mode ``func``) or 150 MHz (mode ``func150``, 6.667 ns with
the same 0.25 ns setup and 0.05 ns hold uncertainty). ``hclk`` stays at
50 MHz, and the port budgets are the neighbours' delays in nanoseconds, so
they are the same in both modes. The arithmetic per output period, the
register map and every cycle at the ports are those of the 120 MHz design.
The layout is synthesized and repaired at 6.667 ns, so the 120 MHz grade
meets its timing with about 1.7 ns to spare.

A trial of the 120 MHz RTL through placement at 6.667 ns (slow corner,
placement wires, ideal clocks) sorted the setup endpoints by path class
(``make path-classes``):

=============================  =========  ===================  ==================
path class                     endpoints  trial worst (ns)     this RTL (ns)
=============================  =========  ===================  ==================
SRAM read                      40         -0.504 (40 failing)  +4.950
multipliers                    912        +0.166               +0.608
coefficient updaters           3,072      +0.194               +0.652
feedback loop and output sum   454        +0.218               +0.633
scan enable                    12,634     +0.597               +22.136
ports                          558        +0.818               +0.812
reset release                  10,385     +0.959               +0.713
clock-gate enables             150        +1.417               +1.868
=============================  =========  ===================  ==================

Three changes followed, each at the cause of its class:

- The SRAM read takes two cycles (section Memories). Its clock-to-output at
  slow leaves no room in one 150 MHz cycle, so no repair could close it.
- Each multiplier selects its operands with its own select register
  (section *Freeze and adapt broadcast*). The worst multiplier path started
  at the region's phase register and reached the coefficient multiplexers
  through its buffer tree.
- The layout times the scan enable against the shift clock, where it
  switches, over the 40 ns shift period with the tester's 10 ns budget.
  Both functional modes hold it at 0, as sign-off does. Against the core
  period its tree had been timed as if it switched in every cycle.

Synthesis builds each product as it rates best under the clock. At
6.667 ns all 18 are radix-4 digits summed in one tree with a carry network
shaped to the arrival of their inputs, which is the structure that we keep.
A product held in carry-save form (two registered halves, resolved in the
accumulate cycle) took the multiply cycle's carry network away, but it added
140 registers and about 2,000 cells, and it gained nothing at placement once
the SRAM read was met. The reset release and the freeze and adapt-enable
broadcasts into the clock gates' enables are timed at 6.667 ns like any
path, and they keep more than 0.7 ns at placement with no change.

The clock tree keeps release 2.0's structure with one addition. At 6.667 ns
the builder put almost one more level between the root and the gates, and
the mean arrival came 84 ps later than release 1.2's at slow, so the
branches behind the ``core_clk`` gates are now built by the flow's own
script (section Clock tree). The flow repairs hold 20 ps past the 0.1 ns
margin, since sign-off's extraction read release 2.0's worst hold 2 ps
under it.

The long-reach derivative
-------------------------

On long coax runs a channel can carry echoes later than the 512 output
samples (17.1 us at 30 Msps) that the base's windows reach. Release 4.0
therefore adds a second macro, ``castlegar_dfe_lr``, whose windows reach
1024 output samples: 34.1 us at 30 Msps and 27.3 us at 37.5 Msps. It is
built from the same sources. Its ports, clocks, modes, ECHO_TAPS (6),
arithmetic, register map and every cycle at the ports are the base's, and
only the echo depth differs:

==========================  ===================================  ===================================
item                        ``castlegar_dfe``                    ``castlegar_dfe_lr``
==========================  ===================================  ===================================
echo SRAM                   RM_IHPSG13_1P_512x16_c2_bm_bist      RM_IHPSG13_1P_1024x16_c2_bm_bist
SRAM size                   236.8 x 191.34 um                    236.8 x 336.46 um
delay D_w                   16 .. 512 output samples             16 .. 1024 output samples
write pointer, address      9 bits                               10 bits
``ECHO_DELAYn`` field       [9:0], clamped to 16 .. 512          [10:0], clamped to 16 .. 1024
delay after reset           512                                  1024
forced-zero period count    saturates at 512                     saturates at 1024
``ID``                      0xCA5D0106                           0xCA5E0106
SRAM clock                  free-running                         gated to the two access edges
==========================  ===================================  ===================================

The echo canceller's functions hold with 1024 in place of 512. A window
writes d(n) to address n mod 1024 and reads r_w(n+1) from address
(n+1-D) mod 1024, and a window's read data is forced to zero until it has
written D_w samples since the last core reset. The 1024x16 has its pins on
the same edge at the same places as the 512x16, with one more address bit.

The delay field holds the depth itself, so it is one bit wider than the
address. It reaches the windows through the configuration crossing like
every other field of the set, so the fabric copy, the received copy and
the core copy of the set (``fabric_config``, ``received_config`` and
``core_config``) each hold 4 more bits, one per window.

One set of sources
~~~~~~~~~~~~~~~~~~

The define ``CASTLEGAR_LONG_REACH`` chooses the macro. Each level's design
file sets its defines: ``designs/castlegar_dfe_lr.json`` sets this one and
``design.json`` sets none. With the define the top module is
``castlegar_dfe_lr``, and ``castlegar_pkg`` sets ECHO_DEPTH to 1024, from
which ECHO_ADDRESS_WIDTH (10) and ECHO_DELAY_WIDTH (11) follow. The define
also chooses the SRAM in ``echo_sram``, the top half of ``ID`` and the SRAM
clock gate below. The wrapper ``echo_sram`` names either SRAM ``macro``, so
the constraints' ``*store.macro/A_CLK`` finds the SRAM clock pins in both
macros. Without the define the sources compile to release 3.0's netlist
byte for byte.

A top-level parameter would have been the usual way, but it cannot leave
the base unchanged. The delay's width sits in the package's configuration
record, which a parameter of the top cannot reach, and a generate block
around the SRAM would rename ``*store.macro`` (design review finding H4).

SRAM clock
~~~~~~~~~~

The 1024x16's clock-to-output at slow is 7.07 to 7.19 ns by its datasheet,
and its slow Liberty gives up to 7.4 ns into a heavy load. On a
free-running clock at 150 MHz, the idle phase 2 edge would reach the macro
6.667 ns after the read, while its output is still changing. The datasheet
gives a one-cycle access and says nothing of an edge inside it, so we do
not give it one. Each SRAM of the derivative is clocked through a
``clock_gate`` of its own (``sram_gate`` in ``echo_window``), whose enable
is the access enable ``phase[1] | phase[3]``. The macro then sees an edge
only for the read (phase 1) and for the capture and write (phase 3), and
13.33 ns lie between the read and its capture at 150 MHz. The multicycle
path of two cycles for setup and one for hold from ``*store.macro/A_CLK``
to the capture registers carries over as it is. The window's assertion on
the schedule (section Memories) also holds in the derivative that the SRAM
clock has no edge between a read and its capture.

The base keeps its free-running SRAM clock, because its netlist must stay
release 3.0's. By the slowest entry of its slow Liberty, before the
timing's 5% OCV derate, the 512x16 read ends by 6.56 ns, 0.1 ns before the
idle phase 2 edge at 150 MHz. That 0.1 ns is a listed margin of the base,
which no check holds (design review finding H5).

Outline
~~~~~~~

The AFE in the notch is the base's, so the derivative keeps the base's
notch (530.88 x 536.76 um at the northwest corner) and width (1592.64 um).
Only the height grows, and it is derived as the base's outline was, from
54% starting utilization over the L's core, rounded up to whole rows. The
derivative's synthesis gives:

=========================================  =============
synthesized cells (44,911 cells)           687,240 um2
scan twins (6,218 flip-flops)              91,402 um2
four 1024x16 SRAMs                         318,695 um2
starting area                              1,097,337 um2
L core needed at 54%                       2,032,106 um2
=========================================  =============

With the same inset and the fixed notch, the L's core area is
(1592.64 - 20.16)(H - 22.68) - 530.88 x 536.76, so H must be at least
1496.2 um. On the row grid of 3.78 um that is 396 rows:

=========================  ==========================================
die bounding box W x H     1592.64 x 1496.88 um (2,383,991 um2)
notch                      x 0 to 530.88 um, y 960.12 to 1496.88 um
L core                     2,033,195 um2
starting utilization       54.0%
=========================  ==========================================

The limits allow a bounding box of at most 2,402,000 um2, which is 398
rows. The outline is pinned in the level's own settings
(``flow/settings_lr.tcl``), and the floorplan check holds it as it holds
the base's. It fails on a die one row taller, on a notch of another size
or place, and on a bounding box over the limit.

The SRAMs stand on the south edge in the base's slots, order and
mirroring. The notch pins keep their offsets from the notch's inner corner,
so the AFE sees the base's pin order, and the video pins stand at the
height of the derivative's own centroid (683.27 um). The spare grid (51
clusters on 9 x 8 grid points), the fill window at the notch and the IR
feed points are derived from the level's outline, not taken from the
base's die (design review finding H3). The derivative is a new macro, not
a drop-in, so its clock trees keep the insertion delay that they are built
with and are not trimmed to release 1.2's mean arrival.

Power
~~~~~

The derivative's power goals are the base's plus what the larger SRAMs
add. In the base's workload the four SRAMs draw 2.35 mW at 120 MHz (run
record *Release 2.0*, section *Where the power went*). By the kit's
typical Liberty a 1024x16 write takes 32.92 pJ against 23.47 pJ, and a read
26.49 pJ against 19.57 pJ, so a period's read and write take about 38% more.
That is about 0.9 mW more at 120 MHz and 1.1 mW more at 150 MHz (design
review finding H2). Power is measured on the long-reach workload, whose
echoes lie beyond 512 samples:

=======================================  =================  ====================
goal                                     ``castlegar_dfe``  ``castlegar_dfe_lr``
=======================================  =================  ====================
workload power, typical, 120 MHz         28.0 mW            29.0 mW
workload power, typical, 150 MHz         35.0 mW            36.0 mW
static IR drop at each grade's current   2% per rail        2% per rail
=======================================  =================  ====================

References
----------

The reference paper is *Proposal of Optimum Equalizer Hardware Architecture for
Cable Modem and Analysis of various LMS Algorithms* (in Korean, with an English
abstract). Its section IV.A gives the time-shared transposed filters, IV.B the
sign-data LMS update with power-of-two steps, and IV.C the error generation and
the switch from blind to decision-directed adaptation by a lock detector.
