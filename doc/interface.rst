Whydah-OCTA interface
=====================

This is what a user of the block sees at its ports and registers. The
cycle convention is that of the plan, the design specification: a signal is
in cycle j when it is sampled at rising edge j of its clock.

Ports
-----

================  =====  =====  =========  ================================================================
port              dir    width  clock      meaning
================  =====  =====  =========  ================================================================
``cur_data``      in     32     clk_pix    current pixel, I in [31:16], Q in [15:0], two's complement
``cur_valid``     in     1      clk_pix    pixel present
``cur_sol``       in     1      clk_pix    start of A-line, with pixel 0
``cur_sob``       in     1      clk_pix    start of B-scan, with ``cur_sol`` of its first A-line
``ref_data``      in     32     clk_pix    reference pixel, same format
``ref_valid``     in     1      clk_pix    pixel present
``ref_sol``       in     1      clk_pix    start of reference A-line, with pixel 0
``ref_sob``       in     1      clk_pix    start of B-scan, with ``ref_sol`` of its first reference
``res_data``      out    16     clk_pix    decorrelation in [15:8], amplitude in [7:0]; the shift word when
                                           ``res_shift`` is high
``res_valid``     out    1      clk_pix    result pixel present
``res_sol``       out    1      clk_pix    with result pixel 0
``res_sob``       out    1      clk_pix    with result pixel 0 of an A-line that had ``cur_sob``
``res_shift``     out    1      clk_pix    shift word present
``reg_req``       in     1      clk_reg    register request
``reg_we``        in     1      clk_reg    write when high, read when low
``reg_addr``      in     8      clk_reg    register address
``reg_wdata``     in     16     clk_reg    write data
``reg_ack``       out    1      clk_reg    acknowledge
``reg_rdata``     out    16     clk_reg    read data, valid while ``reg_ack`` is high
``clk_pix``       in     1      -          pixel clock, 83.2 MHz
``clk_reg``       in     1      -          register clock, 25 MHz, asynchronous to ``clk_pix``
``rst_pix_n``     in     1      async      pixel-domain reset, active low
``rst_reg_n``     in     1      async      register-domain reset, active low
``scan_en``       in     1      -          scan shift enable, test enable of the clock gates
``scan_mode``     in     1      -          test mode: resets held inactive, macros deselected
``scan_in``       in     8      -          scan chain inputs (chain 7 on ``clk_reg``)
``scan_out``      out    8      -          scan chain outputs
================  =====  =====  =========  ================================================================

The current stream is on the north edge, the reference stream and the
results on the south edge, and the register port, clocks, resets and scan
ports on the west edge. In functional mode ``scan_en`` and ``scan_mode``
are 0.

Streams
-------

Both streams are valid-only, because the sweep never stalls. An A-line is
1,024 pixels on consecutive cycles with ``valid`` high, and ``sol`` high
with pixel 0 only. ``sol`` counts only with ``valid`` high, and ``sob`` is
read only with ``sol``.

Current stream framing. A ``cur_sol`` is accepted when it comes at least
1,040 cycles after the last accepted ``cur_sol``, or is the first since the
pixel reset ended. An accepted A-line breaks when ``cur_valid`` is low, or
``cur_sol`` is high, in any of its pixels 1 to 1,023. Each of these sets
``STATUS.CUR_FRAME``:

- a ``cur_sol`` that is not accepted (its pixels are not written),
- an accepted A-line that breaks (no results, the centre does not move,
  and the next A-line is paired as usual),
- a cycle with ``cur_valid`` high outside an accepted A-line (ignored).

Reference stream framing is the same with ``ref_*`` and ``STATUS.REF_FRAME``,
except that a ``ref_sol`` is accepted at least 1,032 cycles after the last
accepted one. References are ignored, without an error, from the start of a
pixel reset until the first settings copy after it has arrived. The
remaining pixels of a reference that was running when that copy arrived
set ``STATUS.REF_FRAME``, as the current stream's pixels do after a pixel
reset.

Pairing. The reference of current A-line m is the accepted reference whose
``ref_sol`` came 1,036 to 1,044 cycles before the ``cur_sol`` of m, was
received completely, and whose window was loaded and not used by another
A-line (see the specification). A well-framed A-line without such a
reference sets ``STATUS.NO_REF`` and produces no results. In back-to-back
operation the reference of A-line m+1 therefore starts within four cycles
of ``cur_sol`` of A-line m, and after a fly-back one period (1,040 cycles,
plus or minus 4) before ``cur_sol`` of its own A-line.

Centre range. The centre limits and the initial centre are 9-bit signed
values (-256 to 255). With the step limited to -H..H-1 and the fraction
to half a pixel either way, the shift stays within -266 and +266 pixels.
That bound keeps the warp's reads of an A-line ahead of the writes of the
A-line two periods later (specification, Memories), and keeps the staged
span inside pixels -282 to 290, whose staging ends long before the window
is needed.

Results. The first result pixel of A-line m is at the port in cycle
k + 1,088, where k is the cycle of its ``cur_sol``. Pixels follow on
consecutive cycles with ``res_valid`` high and ``res_sol`` (and ``res_sob``
when the A-line had ``cur_sob``) on pixel 0. In cycle k + 2,112 the shift
word is at the port with ``res_shift`` high and ``res_valid`` low. All
result outputs are 0 when nothing is present.

=============  ============================================================
``res_data``   meaning
=============  ============================================================
[15:8]         decorrelation, 0 for fully correlated, 255 for none
[7:0]          amplitude, min(255, LG(P1 + P2) / 2)
shift word     16 (C + p) + d, two's complement, in 1/16 pixel; positive
               when the reference is the current A-line moved to higher
               pixel indices
=============  ============================================================

Register port
-------------

The port is synchronous to ``clk_reg`` and uses a four-phase handshake. The
host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
stable, and holds them until ``reg_ack`` rises. The block samples the
request, does the access, and raises ``reg_ack`` in the next cycle, with
``reg_rdata`` valid for a read. The host then drops ``reg_req``, and the
block drops ``reg_ack`` in the cycle after it sees ``reg_req`` low. A new
request is taken only once ``reg_ack`` is low again. ``reg_rdata`` is 0
while ``reg_ack`` is low and while a write is acknowledged.

=======  ===============  ======  =======  ====================================================
address  name             access  reset    fields
=======  ===============  ======  =======  ====================================================
0x00     ``ID``           R       0x0C7A   block identifier
0x01     ``MODE``         RW      0x0003   [0] ``TRACK``: the centre follows the peak;
                                           [1] ``FRACTION``: the shift has its 1/16 fraction
0x02     ``CENTRE_LO``    RW      -64      [8:0] lower centre limit, two's complement
0x03     ``CENTRE_HI``    RW      63       [8:0] upper centre limit
0x04     ``CENTRE_INIT``  RW      0        [8:0] initial centre c0
0x08     ``STATUS``       R/W1C   0        [0] ``CUR_FRAME``, [1] ``REF_FRAME``, [2] ``NO_REF``;
                                           a 1 written clears the bit
0x09     ``ALINES``       R       0        A-lines that produced results, modulo 2^16
0x0A     ``SHIFT``        R       0        shift word of the last A-line that produced results
=======  ===============  ======  =======  ====================================================

Bits that the table does not list read 0, and writes to them are ignored.
Signed fields read back sign-extended to 16 bits. Other addresses read 0,
and writes to them or to read-only registers change nothing. Every write
that is acknowledged, to any address, sends a settings copy.

Settings in force. A write is in force on the pixel side at the latest
1 us after its ``reg_ack`` rises, provided that neither reset is asserted
in that time. A write to a quiet port, one that is acknowledged at least
1 us after the previous acknowledged write and after the end of both
resets, is in force within two cycles of ``clk_reg`` and four of
``clk_pix`` after its ``reg_ack`` rises (128 ns at the nominal clocks).
Its copy is then launched in the cycle after ``reg_ack`` and needs only the
pixel side's synchronizer, so a host can set up the next B-scan that
late. Otherwise the copy may wait for one still under way. ``MODE`` and the centre limits are sampled at each accepted
``cur_sol``, and the centre limits and ``CENTRE_INIT`` also at each
accepted ``ref_sol`` that carries ``ref_sob`` or is the first since the
pixel reset. A write that lands in the same cycle as such a boundary is
not yet seen by it. Writes that reach the pixel side between two boundaries
take effect together at the next one, so only the last value of each
register counts.

Status. ``STATUS``, ``ALINES`` and ``SHIFT`` are copies of pixel-side
values and follow them within 1 us. A W1C write travels with the next
settings copy, and an error that happens in the same pixel cycle as the
clear leaves its bit set. ``ALINES`` counts, and ``SHIFT`` takes the
A-line's shift word, at the launch of each A-line's result pipeline, 40
cycles before its first result pixel.

Resets
------

Both resets are asserted asynchronously and released synchronously, each
through a two-flop synchronizer in its own clock domain. Both clocks must
run while either reset is asserted. ``clk_pix`` may stop while no A-line
arrives, but not during a reset. The pixel side then resumes where it
stopped, and a write made meanwhile is in force within 1 us after the
clock restarts. Either clock may run up to 2% (``clk_pix``) or 5%
(``clk_reg``) below its nominal frequency. Bounds given in cycles then hold
in cycles. The minimum length of each reset,
alone or together, is 4 cycles of ``clk_reg`` (160 ns). That covers the
synchronizer of the reset into the other domain (3 cycles of the slower
clock) and the abort of a handshake in progress on both sides.

``rst_pix_n`` alone resets the whole pixel domain: the input stage, the
correlator, the peak tracker, the warp, the differential unit, the pixel
side of both crossings and the pixel-side status. Result outputs go to 0
at once. The centre register restarts at clamp(c0) with the first
reference after the copy. If that reference breaks, the next one without
``ref_sob`` is staged around 0. The register file, ``reg_ack`` and read
access are not affected. As the reset ends, the pixel side asks for a
settings copy, which arrives within 1 us unless ``rst_reg_n`` is asserted
meanwhile. Until that copy arrives, references are ignored, so the first
A-line with results is the first whose reference arrived after the copy.
``STATUS``, ``ALINES`` and ``SHIFT`` read 0 within 1 us after the reset
ends.

``rst_reg_n`` alone resets the register file to its reset values,
``reg_ack`` to 0, and the register side of both crossings. No request is
taken while it is asserted or during the two cycles of its synchronizer.
The pixel side keeps its shadow settings and goes on working with them.
When the reset ends, the register side sends the defaults, which take
effect at the next boundaries as for a write. A copy that was in flight is
aborted on both sides. Until the defaults arrive, the pixel side keeps its
previous shadow settings or takes the aborted copy whole.

No port accepts a transfer while the logic behind it is in reset: the
streams are ignored while ``rst_pix_n`` or its synchronizer holds the pixel
domain, and requests are ignored while ``rst_reg_n`` or its synchronizer
holds the register domain. The first cycle after the synchronizer releases
is a normal cycle, and an access or a pixel in it is taken.

Order of events on one resource
-------------------------------

=========================================  ==================================================================
events                                     outcome
=========================================  ==================================================================
two writes to one register                 the later wins; the pixel side may see only the later; two W1C
                                           writes to ``STATUS`` each clear their bits
register write and an A-line boundary      the boundary sees the write only if the copy arrived at least one
                                           cycle earlier; otherwise the next boundary does
W1C clear and a new error in one cycle     the bit stays set
port-0 write and read of one macro         cannot happen with legal framing; the write wins and an RTL
                                           assertion reports it
port-1 read of a word being written        cannot happen; staging waits two cycles after the write request
a reset during a settings copy             the copy is aborted on both sides and sent again after the reset
a reset during an A-line                   the A-line and any A-line in the pipeline produce no more results
read of ``STATUS`` while an error occurs   either value; the error shows in the next copy
=========================================  ==================================================================
