Whydah-OCTA specification
=========================

Whydah-OCTA is the angiography engine of the swept-source OCT processor. It
takes the current A-line from the spectral block on the north edge and the
matching A-line of the previous repeated B-scan from the frame-store
controller on the south edge, one A-line period early. For every A-line we
measure the axial shift between the two with a bank of amplitude
correlators, resample the current A-line onto the reference at that shift,
and emit the decorrelation and amplitude of every pixel on the south edge.
The block is hardened flat on sky130hd at 83.2 MHz as the level ``octa``
(revision A). Revision B (level ``octa_b``) is a hold and transition ECO on
the routed database of A.

The ports, registers, resets and every ordering rule that a user can see are
in the interface specification. This document gives the
algorithm, the pipeline, the memories, the clocking and the floorplan.

Cycle convention
----------------

All cycle numbers count rising edges of ``clk_pix``. A signal is "in cycle
j" when the register that reads it samples it at edge j. A port input in
cycle j is sampled by the input register at edge j. A register output loaded
at edge j is in cycle j+1.

A-line timing
-------------

The pixel clock runs at 83.2 MHz (12.019 ns). An A-line is 1,024 complex
pixels on 1,024 consecutive cycles with ``cur_valid`` high, ``cur_sol`` on
pixel 0 only. The A-line period is 1,040 cycles, so at least 16 idle cycles
separate two A-lines. Longer gaps are legal, for example the B-scan
fly-back.

We number the A-lines of the current stream m = 0, 1, 2, ... and write k(m)
for the cycle in which ``cur_sol`` of A-line m is at the north port. The
reference for A-line m is the reference A-line whose ``ref_sol`` is at the
south port in a cycle between k(m) - 1,044 and k(m) - 1,036. In back-to-back
operation this is a window of four cycles either way around ``cur_sol`` of
A-line m-1. After a fly-back it is one period before its own current
A-line.

During period m the engine works on three A-lines at once:

=========================================================  =================  ==========================================
work in period m                                           A-line             memory
=========================================================  =================  ==========================================
write current pixels, correlate them against the           current m,         current buffer m mod 2 (port 0 write),
reference                                                  reference m        its reference buffer (port 1 read)
write the incoming reference, stage its first window       reference m+1      next reference buffer (port 0 write,
                                                                              port 1 read)
warp and difference the previous A-line, emit its results  current m-1,       current buffer (m-1) mod 2 (port 0 read),
                                                           reference m-1      its reference buffer (port 0 read)
=========================================================  =================  ==========================================

Current buffers alternate on every accepted ``cur_sol``. Reference buffers
rotate 0, 1, 2 on every accepted ``ref_sol``.

Result latency
~~~~~~~~~~~~~~

The first result pixel of A-line m is at the south port in cycle
k(m) + 1,088, with ``res_sol`` high. Pixel x follows in cycle
k(m) + 1,088 + x. The 16-bit shift word of A-line m is at the port in cycle
k(m) + 1,088 + 1,024, with ``res_shift`` high and ``res_valid`` low. An
A-line that produces no results (framing error, no complete reference)
leaves no trace on the result port.

Units and pipeline
------------------

``LAGS`` (top parameter, even values 12 to 20, checked at elaboration) is
the number of correlator lags. Lags run from -LAGS/2 to LAGS/2-1, and we
write H = LAGS/2. The first synthesis of the full design (flow settings of
that run, scan flops included) gave 36,676 cells at LAGS 12, 38,232 at 14,
39,937 at 16 and 42,281 at 18, so LAGS is 14, the nearest to the planned
38,000 cells, and the search range is -7 to +6 pixels around the centre.
By unit, that synthesis (hierarchy kept, 10 macros in the memories) gave:

=====================  ======  ========
unit                   cells   planned
=====================  ======  ========
differential unit      14,375  12,700
correlator bank        10,297  9,300
warp interpolator      6,187   9,000
peak tracker           4,361   2,500
memories and glue      1,966   1,500
input stage            546     1,500
register port and      600     1,500
settings receiver
=====================  ======  ========

The delay-mapped synthesis with Kogge-Stone carries (run place-3) gave
55,617 cells for the same RTL, because ABC trades area for the 6 ns
target. With Han-Carlson carries, the synthesis of the flow since run
place-4, it gives 52,654 cells and 399,566 um2.

============================  =======================  =================================================================
unit                          module                   work
============================  =======================  =================================================================
input stage                   ``octa_input``           port registers on both streams, framing checks, buffer writes,
                                                       companders on both streams
compander                     ``octa_compander``       magnitude and 8-bit log code of each input stream, two stages
correlator bank               ``octa_correlator``,     reference window, LAGS multiply-accumulates in groups of two lags,
                              ``octa_lag_products``,   staging of the next window, slide-in reads on port 1 with their own
                              ``octa_port_reader``     compander stages
peak tracker                  ``octa_peak``            arg-max, centre and clamp, parabolic fit, shift word, launch of the
                                                       result pipeline
warp interpolator             ``octa_warp``            current-buffer reads on port 0, four-tap kernel, 16 phases,
                                                       complex, eight multipliers
differential unit             ``octa_differential``    reference reads on port 0, product with the conjugate reference,
                                                       powers, five-pixel sums, decorrelation and amplitude, result port
register port                 ``octa_regs``            request/acknowledge port on ``clk_reg``, register file, settings
                                                       and status crossings (reg side)
settings receiver             ``octa_settings``        settings and status crossings (pixel side)
memories                      ``octa_sram``,           macro wrappers, MSB split, port routing
                              ``octa_aline_buffer``,
                              ``octa_memories``
clock gates, synchronizers    ``octa_clock_gate``,     kit cells and two-flop chains behind wrappers
                              ``octa_sync``,
                              ``octa_reset_sync``
============================  =======================  =================================================================

Compander
~~~~~~~~~

The compander turns a complex pixel (I, Q as 16-bit two's complement) into
an 8-bit log amplitude without a multiplier:

1. a = max(\|I\|, \|Q\|), b = min(\|I\|, \|Q\|), M = a + (b >> 1). M fits in
   16 bits (at most 49,152).
2. The code is the leading-one log LG(M) = 16 e + f, where e is the position
   of the leading one of M and f the four bits below it (the bits below
   bit 0 are 0, so LG(3) = 24). LG(0) = 0. The code is at most 255.

Stage 1 (absolute values, compare and select) and stage 2 (the add, the
leading-one detect and the shift) are registered. With the add in stage 1
the first stage measured 9.8 ns of logic at the slow corner. A pixel entering in cycle j gives its code in cycle
j+2. The same LG function, widened, serves the differential unit.

The two port-1 readers of the correlator apply the same law with the work
split differently. Their transport register after the buffer select takes
\|I\| and \|Q\|, stage 1 forms both a + (b >> 1) candidates beside the
compare and selects one, and stage 2 takes LG. The add then runs beside the
compare instead of after it. The stage 2 of the plain split was the worst
setup path of run rc-1 after routing, and had 1.59 ns of slack on rc-1's
placed database, where the readers' transport stage had several ns to spare.
The read latency stays the same.

Correlator bank
~~~~~~~~~~~~~~~

For a correlated A-line with centre c, the sums are

    S[i] = sum over x in X(c) of (A_cur[x] - M) * A_ref[x + c + i - H],  i = 0..LAGS-1,

where A_cur and A_ref are companded amplitudes and X(c) holds the current
pixels whose LAGS reference positions x + c - H to x + c + H - 1 all lie
inside 0..1023, that is H - c <= x <= 1024 - c - H, intersected with
0..1023. M is the mean amplitude of the A-line's own reference,
floor(sum of its 1,024 companded amplitudes / 1,024). It is formed while
the reference is written and kept with its reference buffer. A correlated
A-line's reference was received completely at least 13 cycles before its
``cur_sol`` (age 1,036 or more), so M is known before the first product.

Both terms matter because the companded amplitudes have a mean about ten
times their speckle deviation. With raw amplitudes, a lag with more
products than its neighbours would win on the mean alone, so every lag sums
the same number of products. Tissue is also brightest near its surface and
fades with depth. A lag whose reference positions lie one pixel shallower
then gains about the sum of A_cur times the slope of the mean profile,
which across the window outweighs the speckle peak, and the arg-max would
run to the shallow end lag. With M taken off the current amplitude the
score follows the covariance of the two A-lines instead. The reference is
the same tissue as the current A-line, so its mean is close to the current
A-line's own, which is known only after the sums have run. A mean taken
from another A-line would not do. After a dark A-line (noise alone, or a
blanked sweep) it is far below the tissue's mean, and the first tissue
A-line would again run to the shallow end lag.

Each S lies within +-1,024 * 255 * 255 and fits 27 bits signed. The bank
keeps S + 2^26 (offset binary), so the peak tracker compares and subtracts
unsigned values, and its differences are those of S.

We use the direct form. The window W is a LAGS-entry shift register of
reference amplitudes. While current pixel x is multiplied, W[i] holds
A_ref[x + c + i - H]. After each pixel the window shifts by one and takes
A_ref[x + c + H] at the top (the slide-in). Each group of two lags
(``octa_lag_products``) registers its own copy of the current amplitude less
M, a 9-bit signed value, and the window shifts in the cycle after the
amplitude arrives. The broadcast of one amplitude register to all LAGS
multipliers and the multiply left 7 ps of setup slack on rc-1's placed
database at the slow corner (11.16 ns of data, 3.5 ns of it in the fanout
buffers), so each now has its own cycle. The
copies sit in separate instances so that synthesis does not merge them. The
products are registered and then accumulated, so the accumulators hold the
last pixel three cycles after its amplitude. A counter set to c - H at the
window load and stepped with the window gives the position of lag 0, and a
product whose pixel lies outside X(c) adds 0. A second compander in the
input stage turns each reference pixel into its amplitude as it is written.
An 18-bit total restarts with pixel 0 of every reference and is copied,
shifted down by 10, into the M register of that reference buffer with
pixel 1023. A broken reference leaves its buffer's M unchanged, since its
A-line is never correlated. The pairing ``cur_sol`` copies the M of the
window's buffer into the register that the lag groups subtract.

The slide-in values come from port 1 of the reference buffer through a
prefetch queue of 8 entries: a reader issues the reads for positions
c + H + x (x = 0..1022) as soon as the window is loaded, and the queue is
popped once per current pixel. A read takes 6 cycles from request to code
(3 in the memory, one transport register after the buffer select, two in
the compander), so 8 entries sustain one read per cycle. Positions outside
0..1023 enter the queue as 0 with the same latency and are never sent to a
macro.

Staging
~~~~~~~

The window of A-line m must be in place before pixel 0 of A-line m, and in
back-to-back operation the centre of A-line m is known only 11 cycles after
the last pixel of A-line m-1. We cannot read LAGS values in that time, so
while reference m is being written we read its 2 LAGS amplitudes around a
base b, positions b - LAGS to b + LAGS - 1, into a staging register. Each
window that the next step p can select, positions b + p - H to
b + p + H - 1 for p in -H..H-1, lies inside it.

Staging reads a location only when the reference write of that location was
requested at least two cycles earlier, so port 1 never reads the word that
port 0 writes. It has its own port-1 read path and compander, because in the
same cycles the correlator reads another reference buffer. Positions
outside 0..1023 stage as 0 with the same latency.

The base b of reference j is sampled at its ``ref_sol`` (in the input
register's cycle):

- b = clamp(c0, lo, hi) when reference j carries ``ref_sob`` or is the first
  reference accepted since the pixel reset ended. The centre limits and c0
  are sampled in the same cycle.
- otherwise b = C, the centre register.

clamp(v, lo, hi) = min(max(v, lo), hi), taken in that order, so hi wins when
lo > hi.

A new ``ref_sol`` cancels a staging that is still running or whose window
has not been loaded. A reference that breaks (framing error) cancels its
own staging. Its A-line then has no reference.

Centre, window load and step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The centre register C holds the centre of the A-line that is correlating or
about to correlate. It changes only at a window load. The window load of
staged reference j happens in the first cycle in which its staging is
complete and one of these holds:

- reference j carries ``ref_sob`` or is the first since reset: then C := b,
  offset 0, and any step still pending is discarded,
- the last window loaded was never used by a current A-line: C := b = C,
  offset 0,
- the A-line that used the last window has ended and its step p is known:
  C := C + p, offset p (p = 0 for an A-line that broke).

At the load the window takes W[i] = staged[offset + H + i], the reader is
restarted at position C + H, and the loaded window is tagged with the
reference buffer and the age of its ``ref_sol``.

A load never happens while an A-line is correlating. A reference with
``ref_sob`` that arrives during the last A-line of the previous B-scan
therefore waits for that A-line's step (L+10), and then sets C := b and
drops the step. In the cycle of a pairing ``cur_sol`` the pairing wins and
the load waits a cycle. C resets to 0. The first accepted reference after
reset clears the "first" flag even if it breaks, so the next reference
without ``ref_sob`` is staged around C. A reference that breaks after its
window was loaded keeps the load, but its A-line has no complete reference
and sets ``NO_REF``.

A current A-line m is correlated when, at its accepted ``cur_sol``, a loaded
and unused window is tagged with a reference whose ``ref_sol`` age is in the
window of the A-line timing (1,036 to 1,044 cycles) and which was received
completely. Otherwise A-line m has no reference: it produces no results, C
does not move, and it sets ``NO_REF`` if it ends well.

The 12-cycle loop, counted from the cycle L in which pixel 1023 of A-line
m-1 is at the north port, in back-to-back operation:

=========  ==========================================================
cycle      step
=========  ==========================================================
L+1        port register
L+2, L+3   compander
L+4        amplitude copy in each lag group
L+5        last product
L+6        last accumulation
L+7-L+9    arg-max over the LAGS sums, three stages
L+10       step clamped to the lag range and the centre limits
L+11       centre, window tag and load register
L+12       window and reader start
=========  ==========================================================

Pixel 0 of A-line m is at the port in cycle L+17 at the earliest and
reaches the multipliers in cycle L+21. The first slide-in is needed at the
end of cycle L+21, and the reader, started in cycle L+13, delivers it in
cycle L+19. The arg-max had two stages at first, but two
compare-and-select levels in one stage missed the slow corner by 2.2 ns
after placement (run place-2), so it has three.

The load is decided in the peak tracker and reaches the correlator through
a register, because on rc-1's placed database the decision and its fanout
of some 170 flops (the LAGS x 8 window bits, the reader restart and the
centre) left 1.25 ns of the period. The centre, the window tag and the
staging flag change with the decision, and the window and the reader a
cycle later, from the offset and reader position registered with it. The
loop has no spare cycle left. An RTL assertion checks that the load strobe
is raised by L+10, so that the window is in place by L+12, whenever the
staging was complete by L. With the limit set to L+9 the assertion fails in
ten of the twelve bench runs.

Peak tracker
~~~~~~~~~~~~

Arg-max. The best lag i* is the one with the largest S. On a tie the lag
nearest zero wins, and of two lags at equal distance the negative one. The
rank order is p = 0, -1, 1, -2, 2, ..., so with all sums equal p = 0. The
arg-max is taken over all lags, p_arg = i* - H.

Step. With the centre limits lo and hi sampled at the ``cur_sol`` of the
A-line,

    p_min = max(-H, min(lo - C, H-1)),  p_max = min(H-1, max(hi - C, -H)),
    p = min(max(p_arg, p_min), p_max).

The clamp acts on the step, never on the position, so a centre outside new
limits walks back by at most H per A-line and always stays inside the
staged span. When ``MODE.TRACK`` is 0, p = 0.

Fraction. The fraction d is in 1/16 pixel. It is 0 when ``MODE.TRACK`` or
``MODE.FRACTION`` is 0, when the clamp changed the step (p /= p_arg), when
i* is an end lag (0 or LAGS-1), or when the curvature
D = 2 S[i*] - S[i*-1] - S[i*+1] is not positive. Otherwise, with
N = S[i*+1] - S[i*-1],

::

    d = sign(N) * floor(8 |N| / D),

which lies in -8..8 because S[i*] is the maximum. A restoring divider
computes it in four steps after L+10. It is off the loop and finishes long
before the launch.

Shift word. The shift of A-line m is s = C + p + d/16 pixels, sent as the
16-bit two's complement value 16 (C + p) + d. The centre limits keep s
within -266 and +266 pixels.

Launch. For a correlated A-line that ended well, the peak tracker issues
the launch of the result pipeline in cycle k(m) + 1,048, with the current
buffer, the reference buffer, the shift word and the ``cur_sob`` flag of
A-line m. Launches are at least 1,040 cycles apart.

Warp interpolator
~~~~~~~~~~~~~~~~~

The warp resamples the current A-line onto the reference grid. With shift
word S, the phase is phi = (-S) mod 16 and the integer offset
K = floor(-S / 16). Output pixel x is

    w[x] = sat16((sum over j = -1..2 of h_j(phi) * cur[x + K + j] + 128) >> 8)

for I and Q separately, with an arithmetic shift and saturation to 16 bits.
Positions outside 0..1023 read as 0. The taps are the Catmull-Rom cubic
(a = -1/2), scaled by 256 and rounded to the nearest integer, halves away
from zero:

=====  =====  =====  =====  =====
phase  h(-1)  h(0)   h(1)   h(2)
=====  =====  =====  =====  =====
0      0      256    0      0
1      -7     254    10     0
2      -12    247    23     -2
3      -16    236    39     -4
4      -18    222    58     -6
5      -19    205    78     -9
6      -19    186    100    -11
7      -18    166    122    -14
8      -16    144    144    -16
9      -14    122    166    -18
10     -11    100    186    -19
11     -9     78     205    -19
12     -6     58     222    -18
13     -4     39     236    -16
14     -2     23     247    -12
15     0      10     254    -7
=====  =====  =====  =====  =====

The warp reads positions K-1 to K+1026 in order, one per cycle, into a
four-entry tap register, and forms each output with eight 16 x 10
multipliers (four taps, I and Q).

Differential unit
~~~~~~~~~~~~~~~~~

For each output pixel x, over the five-pixel axial window x-2..x+2 (terms
outside 0..1023 are 0), with w the warped current and r the reference:

    Cre = sum(wI rI + wQ rQ),   Cim = sum(wQ rI - wI rQ),
    P1 = sum(wI^2 + wQ^2),      P2 = sum(rI^2 + rQ^2).

These are exact (35 bits signed, 34 bits unsigned). Then:

- Mag = max(\|Cre\|, \|Cim\|) + (min(\|Cre\|, \|Cim\|) >> 1)
- if P1 = 0 or P2 = 0, the decorrelation is 0
- otherwise, with LG as in the compander (e up to 34),
  delta = max(0, ((LG(P1) + LG(P2)) >> 1) - LG(Mag)), a = delta >> 4,
  b = delta mod 16, and the decorrelation is 255 when a >= 13 and
  255 - ((255 (32 - b)) >> (a + 5)) otherwise
- the amplitude is min(255, LG(P1 + P2) >> 1)

The decorrelation approximates 255 (1 - \|C\| / sqrt(P1 P2)) in the log
domain, with the linear approximation of 2^-f on each octave. A fully
correlated pixel gives 0.

Long arithmetic is pipelined in the RTL. At the slow corner a full adder
takes about 1.2 ns, so a 16 x 16 product needs three stages.

Memories
--------

Ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros (683.1 x 416.54 um each,
2.845 mm2 together) form five A-line buffers. Each buffer is two macros,
split on the pixel index MSB (``lo`` holds pixels 0 to 511). A word is
16-bit I in [31:16] and 16-bit Q in [15:0].

========================  ========  ===================================  ===================================
buffer                    macros    port 0 (RW)                          port 1 (R)
========================  ========  ===================================  ===================================
reference 0, 1, 2         REFnL,    reference writes, then differential  staging read while written, then
                          REFnH     reads                                correlator slide-in reads
current 0, 1              CURnL,    current writes, then warp reads      unused, deselected
                          CURnH
========================  ========  ===================================  ===================================

Every access goes through ``octa_sram``, which registers the chip select,
write enable, address and data in front of the macro and the read data
behind it. A read requested in cycle j returns its data in cycle j+3. A
write requested in cycle j is done in cycle j+2. ``wmask0`` is tied high
because every write is a full word. ``scan_mode`` deselects every macro.

Port rule. Port 0 takes one read or one write in a cycle, and the rule is
per macro: the reads of an A-line on a macro end before the next writes
reach it. For the current buffers, the warp of A-line m reads ``lo``
positions up to 511 by cycle k(m) + 1,048 + 512 - K + 16, and A-line m+2
writes ``lo`` from cycle k(m) + 2,081. With K >= -267 the reads end at
k(m) + 1,843, 238 cycles early. For the reference buffers, the differential
reads reference m by k(m) + 1,048 + 1,023 + 22, and reference m+3 reaches
the same ``lo`` macro at k(m) + 2,052 at the earliest and ``hi`` 512 cycles
later. An RTL assertion checks that no port-0 read and write meet in a
cycle.

Timing figures of the macros rest on their only Liberty view (typical), so
every SRAM timing figure is an estimate with a 10% derate. The read data
appear after the falling edge, which leaves half a cycle (about 4.8 ns at
the slow corner) from the macro pin to the read register, and ``dout`` may
drive only about 130 um of wire, so that register is placed at the pin.
The view limits the transition on ``addr0`` and ``addr1`` to 0.04 ns,
which no cell meets at the slow corner. The flow uses a run-time copy of
the view without that figure, drives the address pins from strong buffers
at the pin, and holds them to the SDC's limit.

Clocks, resets and modes
------------------------

===========  =======  ==========  ===========================================================
clock        port     period      use
===========  =======  ==========  ===========================================================
``clk_pix``  clk_pix  12.019 ns   pixel clock, 83.2 MHz from the 80 kHz sweep, all datapath
                                  logic and all ten macros
``clk_reg``  clk_reg  40 ns       register port, 25 MHz, asynchronous to ``clk_pix``
shift        both     50 ns       scan shift, 20 MHz, in mode ``shift``
===========  =======  ==========  ===========================================================

There are two modes, ``func`` and ``shift``. Full scan uses mux-D flops in
8 chains, 7 on ``clk_pix`` and 1 on ``clk_reg``, so no chain changes clock.
Integrated clock gates (``sky130_fd_sc_hd__sdlclkp``) stop the correlator,
warp and differential registers while they have no work, with ``scan_en``
as their test enable. Each macro port has a gate of its own, enabled by the
port's registered chip select, so a macro is clocked only in the cycles
that access it. The macro's Liberty charges the same 13.8 pJ at every clock
edge whether the port is selected or not, and the ports are selected 0 to
38% of the time in the workload. The current macros' port 1 is never read
and follows port 0's gated clock. The macro gates have no test enable.
``scan_mode`` holds the asynchronous resets inactive and deselects the
macros during shift, so their clocks stop then.

Each domain has its own reset (``rst_pix_n``, ``rst_reg_n``), asserted
asynchronously and released through a two-flop synchronizer in its domain.
The register file lives on ``clk_reg`` and the register port depends only
on ``rst_reg_n``, so it can be programmed while the sweep is stopped.

Settings cross to the pixel domain as a whole copy of the file, sent as
held data with a four-phase request and acknowledge through two-flop
synchronizers. A copy is sent after every write, when ``rst_reg_n`` ends
(the defaults), and when the pixel side asks for one as its own reset ends.
The pixel side keeps the last copy as its shadow, and each unit samples the
shadow at the A-line boundary that the interface specification names.
Status crosses back the same way, with a new copy as soon as the last one
is acknowledged. A reset on either side aborts a handshake in progress on
both sides: each reset reaches the other domain through a synchronizer, and
the held data is loaded only while its sending side is out of reset and
no copy is in flight, and is never reset. A flop that the sending side's
reset clears, and that sets in the first cycle after the release, qualifies
the load, because the synchronized handshake lines are not reset. The held
data then stays still from its launch until the far side can no longer
capture it, and the far side keeps its previous value or takes the aborted
copy whole.
The outcome therefore never depends on how many writes came before.

Floorplan
---------

The block is a strip of about 5:1 with the long axis east-west, between the
spectral block (north) and the frame-store controller (south).

Macro rows. The ten macros keep the kit's orientation and stand in two rows.
As drawn (R0), a macro has port 0's data and most address pins as upright
met4 stubs on its lower edge, and port 0's clock, select and upper address
pins as met3 stubs on its left edge. Port 1 has its read data, ``clk1`` and
part of ``addr1`` on the upper edge and ``csb1`` with the rest of ``addr1``
on the right edge.

=====  ===================================  =============  =================================  ===============================
row    macros, west to east                 orientation    port 0 faces                       port 1 faces
=====  ===================================  =============  =================================  ===============================
north  CUR0L CUR0H CUR1L CUR1H              as drawn (R0)  middle band (current writes,       north band (unused, tied off)
                                                           warp reads)
south  REF0L REF0H REF1L REF1H REF2L REF2H  as drawn (R0)  south band (reference writes,      middle band (staging,
                                                           differential reads)                correlator slide-in reads)
=====  ===================================  =============  =================================  ===============================

The middle band therefore carries port 0 of the current macros and port 1
of the reference macros, and the south band carries port 0 of the
reference macros. Unrotated, a macro is 683.1 um wide, and the ten would
need 6,831 um plus gaps in one row against a core of 6,092 um (5:1 at 45%
starting utilization), which is why they stand in two rows.

The current macros are 60 um apart, which leaves room for the met3 pins on
their side edges (port-0 control and part of ``addr1``). The reference row
needs wider gaps, because every wire between the middle and south bands
crosses it in one of them. Its macros are 120 um apart, and it opens 300 um
at its middle, between REF1L and REF1H, under the reference and result
pins. Each row is centred on the core, so the middle gaps of the two rows
line up, at x = 3,050.95 um in the current row and 3,051.41 um in the
reference row. Every macro's x is on the 0.92 um met4 pitch, which moves
each gap by less than 1 um. Every macro's top edge is 0.6 um above a
multiple of 6.9 um, the global router's gcell. The macro's obstruction stops
0.62 um under its top edge, so it then ends just below a gcell boundary, and
the gcell row above keeps its vertical tracks for the port-1 pins (run
grt-3; at 0.8 um it lost them, and the global route overflowed by 118
tracks along the reference row).

=====================  ===========  ================================================  ==============================
row                    y (um)       x of the macros, west to east (um)                gaps (um)
=====================  ===========  ================================================  ==============================
north (current)        777.76       1,595.28, 2,337.72, 3,081.08, 3,824.44            59.34 to 60.26
south (reference)      184.36       611.80, 1,414.96, 2,218.12, 3,201.60,             119.14 to 120.06, and 300.38
                                    4,003.84, 4,807.00                                between REF1L and REF1H
=====================  ===========  ================================================  ==============================

Soft placement blockages cover every gap, but the wrapper flops at the side
pins and the repair and hold buffers may still be placed there.

Outline. Starting utilization is counted as sign-off counts utilization:
standard cells, taps and macros over the core. At RTL freeze the
synthesized netlist (run place-4) has 52,654 cells and 399,566 um2 of
standard-cell area, scan flops included, and the macros take 2,845,385 um2.
Taps take one site in every 28 um of row (1.6% of the rows). At 45% the core
is then 7.37 mm2, or 6,092 x 1,213 um at about 5:1. The two macro rows take
833.08 um of that height and leave 380.04 um for three bands. The north band
holds only the tie cells of the current macros' port 1 and the current
stream on its way to the middle band, so it is kept at about 20 um. Of the
rest, the middle and south bands get half each. The middle band carries
two port sides against one and more of the logic, but the south band
carries the six reference macros' write and read buses along the strip, and
with 60% of the height to the middle band it overflowed beside the opening
(run place-12). Moving each row's top edge onto the 6.9 um rule
(the north row's downward) then gives this outline:

=========================  ============================================
figure                     value
=========================  ============================================
die                        6,102.30 x 1,223.56 um (4.99:1)
die area                   7,466,530 um2
core                       6,092.24 x 1,213.12 um
starting utilization       44.92%
north band                 24.26 um
north row (current)        416.54 um high, 2,912.26 um long
middle band                176.86 um
south row (reference)      416.54 um high, 4,878.30 um long
south band                 178.92 um
=========================  ============================================

Bands. The middle band holds the current input stage, the correlator, the
staging, the peak tracker and the warp, between the ports that they use.
The south band holds the reference input stage, the differential unit and
the result registers, next to the reference and result pins. Few signals
cross a macro row: the warp's output to the differential unit, the peak
tracker's shift word, and the settings from the register port. The north
band holds the tie cells of the current macros' port 1. The register port
and the synchronizers sit at the west end by their pins. The ends of the
strip beyond the rows (1,590 um on each side of the current row, 607 um on
each side of the reference row) are free for logic too. The wrapper
registers that drive or take a macro pin are placed beside that pin before
global placement, because read data has only half a cycle from the pin.

Pins. The current stream is on the north edge, within 30 um of the centre
of the current row's middle gap, and reaches the middle band through that
gap. Its 35 pins stand two met2 tracks apart, so all of them fit across the
gap. The reference stream is on the south edge within 80 um west of the
reference row's middle gap (x = 3,051.41 um), and the results are within
50 um east of it. The south band lies directly behind these pins, so they
need no gap. The register port, clocks, resets and scan ports are on the
west edge. Nothing is on the east edge.

Placement. Global placement runs at a density of 0.4, so that each unit
gathers near its pins and macros instead of spreading along the strip. At
0.6 and 0.5 the clusters by the reference pins and at the current macros'
port 0 overflowed their met1 and met3 tracks. The flow's global route (15
congestion iterations) leaves at most 500 tracks of overflow to the
detailed router. The floorplan met that only once the bands lost their own
met4 straps (place-14, see Power):

=========  =========================  =======  ==================  ===================  ==============
run        reference row gaps (um)    density  overflow (tracks)   of it, vertical      placed WNS at
                                                                   over the reference   ss (ns)
                                                                   row
=========  =========================  =======  ==================  ===================  ==============
place-7    60                         0.6      8,381               3,132                +0.853
place-8    60, 300 at the middle      0.5      6,223               2,642                +0.704
place-11   120, 300 at the middle     0.5      3,680               958                  +0.801
place-12   120, 300 at the middle     0.4      2,669               471                  +0.410
place-13   as place-12, taller south  0.4      1,900               269                  +0.515
place-14   as place-13, no band       0.4      410                 not counted          +0.055 after
           straps                                                                       the tree
=========  =========================  =======  ==================  ===================  ==============

The placer sees the reference row as ordinary wire, so it splits units (the
correlator's readers, the differential unit) across the row, and their
internal wires then crowd its gaps. Fences drawn from register names in the
flat netlist left the placed slack at -3.7 and -8.9 ns (runs place-9 and
place-10) and were dropped. At density 0.4 the south band overflowed beside
the opening, where the six reference macros' port-0 buses (192 bits of read
data and 192 of write data) meet the reference input stage and the
differential unit with only met1 and met3 running east-west, so the height
beside the north band is now split evenly between the middle and south
bands (place-13). The next steps are a read-data select chained beside
the wrappers so that one 32-bit bus runs along the band, and a synthesis
that keeps each unit as hierarchy, so that a fence can follow the unit's
logic (design review, Floorplan review, FR-8 and FR-9).

Earlier floorplans. The first two hardened floorplans stood the ten macros
rotated by 90 degrees in one row, 4,165 um long. The first counted
utilization over the core less the macros and came to 4,644.56 x 834.60 um.
Its global route needed about 112% of the horizontal capacity (runs place-4
and full-1), and sign-off put its utilization at 87%. The second was counted
at 45% as above (6,102.30 x 1,226.28 um). Rotated, however, every met4 pin of
a macro lies across the met4 tracks and every met3 pin across the met3
tracks, and the detailed route of run full-2 kept about 1,250 violations on
the macros' long edges. The third (run place-6) had the same die and two
rows, but with the reference row north as drawn and the current row
south, flipped about the horizontal axis, so that port 0 of every macro
faced the middle band. Port 1 of the reference macros then faced the north
band, the placer put the correlator and staging partly in the middle band,
and more read data crossed the reference row than its global route could
carry (design review, Floorplan review, FR-8).

Clock. ``clk_pix`` enters at the west edge, and a trunk of ``clkbuf_16``
buffers, one about every 1,000 um, carries it along the middle band to a
root in the reference row's middle opening, near x = 3,000 um. From the
root the sinks are split into groups of equal count, two ways at the upper
levels and four ways near the bottom, and a split always parts the sinks at
a macro row first, so no branch below it crosses that row. Every path from
the root passes the same number of tree stages, ahead of any balance
stages. A stage drives at most 1,200 um
of wire, about 0.3 ns of slew at ss on placement estimates, which leaves
room under B's 0.8 ns for routed clock nets, which carry about twice their
estimated wire capacitance. Leaves hold at most 16 registers.

The three clock gates (``sdlclkp``) are cloned once for every group of up to
16 of their registers, and each clone drives a leaf beside its group. Gated
and free-running registers then share every stage down to the last two,
so the non-common part of a path between them, which pays the 5% OCV, is
short. Each of the 20 macro clock pins gets a ``clkbuf_8`` beside it at
the leaf level, behind its port's gate, so a macro sees the latency of the
registers around it that capture its read data. Leaves that come out early get ``clkbuf_2``
stages ahead of them, one for each 0.25 ns, up to the latest leaf. The
tree is built from queries on the netlist (registers, gates and macro pins
are told apart by cell type), so the script names no instance.

At the tree stage on placement estimates the tree gives 6.6 to 7.0 ns of
insertion at ss (7.5 to 8.6 ns before), 0.43 ns of skew (1.15 ns), 0.29 ns
of spread over the ``clk_pix`` port registers (0.87 ns) and 4.5 ns of
non-common delay, launch plus capture, over the 100 worst setup paths
(9.5 ns), all in run cts-3. The balance is set on placement estimates, and
a global route of the same tree reopened the register arrivals to 0.96 ns
(1.67 ns before). On run full-7's routed and extracted block they spread
1.05 ns at ss, with 7.3 to 8.4 ns of insertion, which is the next thing
to fix (design review, Clock plan review).
``make clock_report`` prints these figures for the tree stage or, with
``CLOCK_DB`` and ``CLOCK_SPEF``, for a routed block.

Power. The grid uses met1 rails, met4 straps (1.6 um pairs) and eight
pairs of 8 um met5 straps along the strip. The met4 pairs stand at a
27.6 um pitch in the open areas beyond both ends of the current row, and
one pair in each gap of either row. The bands between the current row's
ends keep none of their own, because each pair's via stacks down to the
rails take about three met3 tracks from every gcell of its column, and
every bus along a band crosses every column. With a pair every 27.6 um the
global route overflowed by 1,900 tracks, nearly all in those columns
(place-13), and without them by 410 (place-14). The rails of the bands are
then fed from pairs 150 to 900 um apart. The met5 straps are evenly spaced
over the height at one eighth of the core height (151.64 um). Three pairs cross each macro row. A macro carries its
``vccd1`` and ``vssd1`` as upright 1.74 um met4 bars up both side edges,
and the macro grid joins them to the met5 straps above with met4-met5 vias.
Each rail has 64 um of met5 along the strip, against 51.5 um in the grid of
the single row. Signals use met1 to met4.

The rest of met5 is left to the chip top. Counted in 3.4 um met5 tracks, a
strap takes its width plus the 1.6 um minimum spacing on either side, so an
8 um strap takes 11.2 um or 3.3 tracks. The 16 straps take about 53 of the
357 tracks over the core height, which leaves about 85% of met5 to the chip
top. The macro grid also adds two short 4 um met5 pieces in the north band,
along the current row's upper edge from x = 1,587 to 4,518 um. They take
about four more tracks there (84% left), and the chip top does not feed
them.

The chip top feeds every met5 strap at both ends, at the block's west and
east edges, where its core ring runs. The east edge has no signal pins, but
it needs the ring. For a load spread along a strap fed from both ends, the
drop is set by the current that flows along the strip and grows with the
length over the width. The grid of the single row read 2.60% in run full-2
with 51.5 um of met5 per rail. The strip is as long as before, so scaled to
64 um the same current gives about 2.1%, against a limit of 3% per rail with
each macro at 5 mW. The longer rail runs in the bands add to that. The
flow's own drop analysis on the placed block (place-14, fed at the met5
ends) read 1.80% for this grid, 1.38% with straps every 27.6 um and 2.02%
for the grid of the single row, so scaled to full-2's sign-off the grid
should come to about 2.3%. Both are estimates until the sign-off IR check
reads the routed block. Fed from the west alone, the drop would be
four times as large, about 8.4%, and meeting 3% that way would take about
180 um of met5 per rail.

Repair after routing. The placer's and the global router's wire
estimates missed the routed block by 2.7 ns of setup in runs full-4 to
full-6, most of it the capacitance per micron: the extraction rules'
isolated-wire figure is 0.113 to 0.118 fF/um, and routed nets extracted
at 0.17 to 0.22 fF/um. Every stage now estimates with figures fitted per
layer and corner to a routed block's extraction (``flow/lib/wire_cap.tcl``,
written by ``scripts/fit_wire_cap.py``). Those figures came from full-5's
crowded route, and on run full-7's placement they are pessimistic: its
global route read -0.417 ns at ss and its first extraction +0.400 ns.

Setup, hold and transitions are closed at the global route, at all three
corners, with data nets repaired to 0.79 ns (B's limit less 1%) so that B
is left few nets between 0.8 and 1.2 ns. The detailed route then runs
once. The repair stage after it extracts each corner, repairs what is
left with few cells, and routes again only the nets that gained or lost a
pin or reach a changed cell, from an incremental global route started
ahead of every edit (run full-7: 166 cells, 553 nets).

Antennas are judged by the technology LEF's rules on a run-time copy of
the cell LEF in which the antenna diode has no gate area (the kit gives
its pin a gate area equal to its diffusion area, and a diode has no
gate), so that a diode counts as diffusion only and raises the allowed
ratio by about 170 for each one, as the layout's own devices do; each
SRAM input pin has a gate area of 0.06 um2 in the macro's run-time LEF.
The SRAM's LEF states no metal inside the macro, so what the macro's own
wiring adds to a net into its pins is not judged. Each clock-gate clone
that the tree stage makes gets a test-enable tie of its own. The global route gets
``repair_antennas`` at a 30% margin: a jumper to the layer above beside a
gate where it can, else diodes (run full-17: 521 jumpers and 7,313
diodes, 6 nets left on the guides). After the detailed route, diodes go
in beside each gate pin that check_antennas still finds over a ratio, in
rounds with their own incremental routes until none is left or six rounds
have run (full-17: 83 nets after the detailed route, 87 after the repair
round's edits, then 9, 4, 2, 1 and 1; the fix stage split the last). The
route sessions close the macro outlines on met1 and
met2, where the macros' own obstructions stop short of the outline. The
antenna rounds reroute their nets and leave new transition misses, so the
repair runs up to three rounds and stops at the first that finds nothing
to do (run full-8: 63 pins over 1.2 ns after round 1, 11 after round 2).

A last fix stage handles what the repairs cannot see. They time the nets
that they change on placement estimates, so a net that the router takes
far around its span looks met to them (full-8: repeaters routed along the
north row's pin edge at four times their 615 um span, 1.7 ns). The stage
splits every data net that the extraction still shows over the limit, and
every net still over an antenna ratio, with a buffer halfway between the
driver and its loads, and routes the changed nets again (run fix-1).

Revision B
----------

B starts from the routed ``octa`` database. Macros, pins, the power grid
and the clock tree do not move. At most 1,500 cells are added or resized,
no flop is added, setup at the slow corner stays non-negative, and B is
proved equivalent to A's netlist. The ECO script adds hold buffers for the
60 ps hold uncertainty and resizes drivers for the 0.8 ns transition limit,
legalizes only the changed cells, and routes only the nets that it
changed, incrementally, as A's repair stage does. Hold buffers stay under 8% of cell area.
The ECO times the nets that it changes on placement estimates, and the
routed nets came out up to 10% slower (run full-9: 4 pins at 0.877 ns), so
B's stage ends with A's fix step at B's 0.8 ns limit on B's own
extraction: each data net still over is split at the middle of its span
and routed again (run b-fix-2: 2 nets, no pin over 0.8 ns at sign-off). Because
fast-corner hold buffers land beside the macro pins, on the half-cycle SRAM
paths, A leaves room in the middle and south bands and in the gaps between
the macros, and A repairs its data nets with a slew margin that leaves well
under 1,000 nets between 0.8 and 1.2 ns.
