Verification
============

The bench and the reference model were written from the specification, apart
from the RTL. The model (``model/octa_model_pkg.sv``) computes every
result of an A-line pair bit-exactly and follows the centre, staging,
window-load and pairing rules as a small state machine driven by A-line
events. It takes M of every correlated A-line from that A-line's own
reference. The bench (``tb/octa_tb.sv``) drives both streams and the register
port, and checks every result pixel, every shift word, the result framing
and latencies, and every register read against it.

Bench runs
----------

==================  =============================================================================
run                 what it covers
==================  =============================================================================
``workload``        three B-scans from reset with c0, fly-backs, references at ages 1,036 and
                    1,044, status reads; prints ``FIGURE cycles_per_aline`` (seeds 1 and 10)
``resets``          each reset alone in mid-traffic after one and two writes, a register reset
                    while ``reg_ack`` is up with read data, an access and an A-line start in the
                    first cycle after each reset ends
``minreset``        160 ns resets, register, pixel and both, at random points (seeds 3 and 11)
``sweep_reg``       ``rst_reg_n`` at 12 points across one settings copy, then 1 to 38 ns after
                    the launch of 12 more, then a copy of two fields met by a reference with sob,
                    with ``rst_reg_n`` at 8 points and without it at 10 (see below)
``sweep_pix``       ``rst_pix_n`` at 12 points across one settings copy, then 2 to 66 ns after
                    the register side first samples each of 12 status copies (see below)
``framing``         short A-line, second sol, short gap, early sol, extra valid, broken,
                    missing and late references, with their status bits, and three references at
                    the shortest spacing after a paired one
``limits``          limits moved around the centre, clamped step, c0 during a B-scan, MODE,
                    lo above hi, the twelve after-dark B-scans back to back (see below)
``corners``         a back-to-back B-scan of fading tissue at -1.5 pixels, compander probes,
                    blank pairs, ties, end lags, fractions of -8, -5, -1, -4 and +1 sixteenths
                    (warp phases 8, 5, 1, 4 and 15), centre at 255 and -256, back-to-back
                    B-scans of tissue at +30.3, -120.6 and +60.4 pixels, both ends of the
                    summed pixels, M probes of level references (see below), window load probes
                    at offsets from -7 to 6
``registers``       ID, read-back, unmapped addresses, W1C, fast host, c0 with ``clk_pix``
                    stopped, the 1 us bound of a settings write and the bound of a write to a
                    quiet port (see below)
``boundaries``      32 B-scans of one tissue A-line at -6.5 pixels and two blank A-lines,
                    B-scans back to back without fly-back, two consecutive A-lines with sob,
                    double writes during a copy, a pixel reset in the cycle of a launch
==================  =============================================================================

The twelve runs take 16.4 s together in sign-off's bench check
(``rtl_simulation_s``, run tb-9, with other jobs running on the same
machine), against the 40 s that sign-off allows for all of them, and the
boundaries, corners and limits runs are the longest at 2.8 to 3.0 s.

Every output is checked in every cycle, not only while something is present.
The result port is compared with the model at each falling edge of
``clk_pix`` from the first one after the reset has acted, and must be 0
whenever no pixel or shift word is due, through both resets and the cycles
after them. ``reg_ack`` follows the handshake model and ``reg_rdata`` must
be 0 whenever ``reg_ack`` is low, at each falling edge of ``clk_reg``.
Because both resets act asynchronously, the bench also looks at both ports
0.2 ns after every reset edge that it makes, before any clock edge could
clear them. ``scan_out`` is not checked, because the chains are stitched
after placement and the specification gives no functional value for it.

The compander probes cover the law of the current stream's compander bit by
bit. For each bit k of min(\|I\|, \|Q\|) >> 1 (k = 0 to 14) a one-line
B-scan carries a probe pixel with \|I\| = \|Q\| = 2^(k+1) at pixel 520
and a ruler pixel one code step below it at pixel 500. The reference
matches the ruler at lag 0 and the probe at lag +2, so the shift word is
+2 pixels (32) only while the probe's code is exact. A probe that loses bit
k falls to or below the ruler's code, and lag 0 wins (a tie goes to the lag
nearest 0). The model is checked to give 32 on every probe before the run
starts. The speckle vectors alone did not catch bit 4 stuck at 0 (run
tb-2).

The settings bound is checked where it is tightest. A CENTRE_INIT write is
followed by a reference with sob in the second cycle after 1 us from its
``reg_ack``, and that reference's A-line must show the new centre. The
first pass has the write alone. Each of nine more passes puts a first write
to CENTRE_INIT with the other value 0 to 8 register cycles ahead of it, so
that the second write is acknowledged in another phase of the first one's
copy and must wait for it. Eight last passes do the same from the fast host
of ``reg_burst``, so that the second write can be taken in the cycle after
the first one's copy was launched, the longest wait the RTL allows. In hand
runs of a copy of the bench with the bound as a plusarg (run tb-5), the RTL
passes from 140 ns on the first ten passes and from 220 ns on the fast
host's. Eight more passes write to a quiet port, each a register cycle
later in phase, and hold the write to two cycles of ``clk_reg`` and four of
``clk_pix`` (128 ns), with the reference planned in the cycle the write is
taken.

The window load probes check that each window is taken from the right
staged positions. They form one B-scan of 16 A-lines from c0 = 30 whose
steps reach -7 and +6, so that windows are loaded at offsets from -7 to 6.
Each reference is bright (code 228) everywhere except the window span, which
is 0 apart from one weak marker (code 175) at a chosen lag, and its M is
225. The current A-line has a pixel of code 248 at x = 0 and every other
pixel at code 225, so only pixel 0 adds to the sums and it meets only the
window as loaded. A window entry
taken from a staged position outside the span then wins the arg-max, and an
entry that loses the marker leaves all sums at 0 and the step at 0. Over
the B-scan the marker lies on 16 of the 27 staged positions that a window
can use. Each shift word must equal the next centre, 16 (C + p), besides
the usual comparison with the model.

The two-field copy checks that the pixel side takes a settings copy whole.
With CENTRE_INIT 10 and CENTRE_HI 63 in force, a rewrite of CENTRE_INIT
launches a copy, and CENTRE_HI 30 and CENTRE_INIT 40 are written while it is
in flight, so that both leave in the next copy. A reference with sob then
sees 10 (the old settings) or clamp(40, -64, 30) = 30 (the new copy), and a
mixed word would give 40. In ``sweep_reg`` the reference comes inside a
``rst_reg_n`` placed 0.5 ns after each of 8 ``clk_reg`` edges from 80 ns
after the last write is taken, which aborts the copy before, at and after
its launch, so the interface specification's rule for a copy aborted by a
register reset is checked. Ten more passes have no reset and put the
reference's sol in each pixel cycle from the seventh after that write,
across the launch and the capture. Each pass starts where the next pixel
edge comes 6.5 to 7.2 ns after a ``clk_reg`` edge, so that every reset
edge of the sweep lies between a ``clk_reg`` edge and the next pixel edge.

The references at the shortest spacing put the fourth one's first write
472 cycles after the differential unit's last read of that half of the same
buffer, which is the least that legal framing allows (497 in the workload).
The RTL assertion on port 0 watches it. The margin was read by a monitor
bound into a copy of the bench, since the bench itself must not look inside
the design.

The two sweeps also put a reset inside the window in which a copy is in
flight. A settings copy is launched at the ``clk_reg`` edge after its write
is taken, so ``sweep_reg`` can place ``rst_reg_n`` 1 to 38 ns after the
launch. A reference with sob inside that reset must then see the old
CENTRE_INIT or the aborted copy's, and the current A-line after it the
default MODE. Status copies follow each other every six ``clk_reg`` cycles,
so ``sweep_pix`` releases each pixel reset 16 ns before a ``clk_reg`` edge
and places the next one 2 to 66 ns after the register side first samples a
request (14 to 80 ns after its launch). ``ALINES``, at 1 for over a
microsecond, is read inside that reset and must not be 0, because the zero
status may arrive only after the release. The 12 settings points read it
the same way. Only the aim depends on the synchronizer timing. A monitor in
a copy of the bench showed all 12 aimed resets landing in the window, and
the register side taking the aborted status copy whole in each.

In both directions the RTL's launch guards assert that the held data is
never loaded while the sending side is in reset or a copy is in flight. In
the register direction only the guard can see that fault, because without
delays the pixel side takes a copy at most 36 ns after its launch, before
the first ``clk_reg`` edge of the reset (40 ns after the launch) could
reload the held data. Run tb-6 records the guards and the ``ALINES``
reads failing on RTL whose launches ignore the local reset.

Vectors and model self-check
----------------------------

The vectors in ``tests/cases/`` are written by ``tests/cases/make_alines.py``
from fixed seeds:

- twelve speckle A-line pairs with known shifts from -250.25 to +251.5 pixels,
  one of them an identical copy (``alines_*.hex``),
- three B-scans of 14 A-lines (``scans*.hex``). Every A-line is fresh layered
  speckle with grains about 2.5 pixels long, and its reference is the same
  window moved by +30.3, -120.6 or +60.4 pixels with cubic interpolation.
- six B-scans of fading tissue (``tissue*.hex``), 16 A-lines at -1.5 pixels
  and 12 each at +0.75, +3.3, -6.2, +45.6 and -150.3. The tissue fills the
  A-line from pixel 0 and is brightest near the top. Pixel x is white complex
  speckle with deviation A (0.05 + 0.4 exp(-x/300) + the sum over 2 to 5
  layers l of exp(-((x - l)/40)^2) exp(-x/900)), where A is 1,000 to 7,000
  per A-line. The reference is the same A-line moved by the shift with cubic
  interpolation and zero outside it, plus noise of deviation 30 on I and Q.
- twelve B-scans after dark A-lines (``dark*.hex``, seed 4160). Each has two
  dark A-lines, current and reference alike, ahead of eight A-lines of the
  fading tissue above. The dark A-lines are blank, or noise alone of
  deviation 3 on I and Q. For each of the shifts -6.5, +3.4 and -44.7 and
  each kind of dark A-line, one B-scan has CENTRE_INIT at the shift rounded
  half away from zero plus 3 and one at minus 3.
- a fraction sweep (``sweep*.hex``). For each of the centres 0, 17 and -90,
  one A-line of the same tissue with grains about 2.5 pixels long is moved by
  the centre plus k/16 pixels, k = -16 to 16.

Before every run the bench checks the model on all of them, because the
model's correlator and peak tracker take the lag count as an argument. The
pairs, the speckle B-scans and the fading-tissue B-scans are checked at each
legal lag count (12, 14, 16, 18 and 20), and the sweep at 12, 14 and 20.
Every correlation takes M from its own reference. Each pair is correlated
around its shift rounded to a whole pixel. Each B-scan starts from its
rounded shift and carries the centre by every A-line's step, as the engine
does. Each sweep reference is correlated around its centre.

The after-dark B-scans are checked twice at every lag count. A host sends
them with ``cur_sob`` and ``ref_sob`` on the first tissue A-line, so the
dark A-lines end the B-scan before and the window load of the first tissue
A-line sets the centre to CENTRE_INIT clamped to the limits, whatever the
dark A-lines did to it. First each B-scan therefore starts from its
CENTRE_INIT at the first tissue A-line and runs its eight tissue A-lines,
each held to the bound. Then each of the 96 tissue A-lines is taken as the
first after blank A-lines, from the rounded shift plus and minus 3. That is
the case in which M from the previous current A-line would be 0.

=================================  ==========================  =====================================
vectors                            bound                       worst error (pixel)
=================================  ==========================  =====================================
pairs and speckle B-scans          4/16 of the true shift      0.1750 at every lag count
fading-tissue B-scans              1 pixel, for the shift      0.3375 at 12 lags, 0.4000 at 14 to 20,
                                   word and the next centre    the next centre 0.5
after-dark B-scans, from the sob   1 pixel, for the shift      0.4000 at every lag count, the next
                                   word and the next centre    centre 0.5
after-dark tissue A-lines, each    1 pixel, for the shift      0.4000 at every lag count, the next
first after blank ones             word and the next centre    centre 0.5
fraction sweep                     4/16 of the true shift      0.1875 at 12, 14 and 20 lags
=================================  ==========================  =====================================

The identical pair must also give shift 0 and no decorrelation at any pixel. The self-check prints the worst error of each speckle B-scan
by lag count. It is 0.175 pixel for +30.3 and 0.15 for -120.6 and +60.4, the
same at every lag count. The fading-tissue B-scans start from the shift
rounded half away from zero (-2 for -1.5). Their worst error is in the +45.6
B-scan (45.94 and 46.0). On white speckle the correlation peak is about one
pixel wide, so the parabolic fit finds little fraction, and +0.75, +3.3 and
-6.2 read as 1.0, 3.0 and -6.0 at every lag count. The sweep therefore uses
tissue with grains, whose peak spans its neighbours.

The corners run begins with the fading-tissue B-scan at -1.5 pixels as the
first A-lines after the start-up reset. MODE 3, CENTRE_LO -256, CENTRE_HI 255 and CENTRE_INIT -2 are written 1.5 us
before it. The 16 A-lines run back to back, ``cur_sol`` of A-line m in cycle
k + 1,040 m with ``cur_sob`` and ``ref_sob`` on the first, and each reference
starts exactly 1,040 cycles before its A-line. Besides the usual comparison
with the model, every shift word must lie within one pixel of -1.5. The
engine gives -1.44 to -1.63.

The corners run also sends the three speckle B-scans to the engine in the
same way, with CENTRE_INIT at the rounded shift, and every shift word must lie
within one pixel of the true shift. The engine gives 30.13 to 30.19, -120.75
to -120.69 and 60.25 to 60.31. Two one-line B-scans then probe both ends
of the summed pixels, the current pixels whose lag positions all lie inside
the A-line. The current A-line has a weak pixel just inside the low end
(centre -10) or the high end (centre 20) and a strong one just outside it,
against a single reference pixel, so the shift word must be exactly two
pixels below the centre. The reference has a single pixel, so its M is 0
and the zero pixels of the probe add nothing to the sums. Each probe follows
a blank current A-line without a reference.

The M probes check at the ports that M is the mean of the paired reference
and of nothing else. A probe A-line has one current pixel of code a = 175 at
the low end of the summed pixels for its centre c. Its reference is at a
level of code l at every pixel but one marker (code 228), which lag -2 sees
there, so M is l. Every lag takes the same level term. The lags from -1 up
see the marker outside the summed pixels, and the lags from -3 down see it
against zero pixels and add -M times its excess over the level. The shift
word is then 16 (c - 2) + floor(8 M / (2 a - M)).

=======================================================  ==================  ======================
sequence                                                 M of the probes     shift words (1/16)
=======================================================  ==================  ======================
a bright current A-line (code 227) without a reference,  130, 110, 146, 94   -92, -125, -155, -190
then four probes back to back from c = -4
a blank current A-line without a reference and a bright  130                 -188
reference broken after 600 pixels, then a probe at -10
a pixel reset of 160 ns, then the same probe             130                 -188
=======================================================  ==================  ======================

In the back-to-back probes each reference after the first starts 4 cycles
ahead of the ``cur_sol`` before its own, so at each pairing the next
reference is already being written into another buffer. A mean taken from
the buffer being written, or from the previous current A-line, gives other
words. These probes replace those of the earlier rule, which read M after a
level current A-line without a reference, a broken current A-line and a
pixel reset (150).

The limits run ends with the twelve after-dark B-scans back to back, 120
A-lines with ``cur_sol`` of A-line m in cycle k + 1,040 m and its reference
exactly 1,040 cycles earlier, with MODE 3, CENTRE_LO -256 and CENTRE_HI 255.
The first tissue A-line of each B-scan carries the sob, and the two dark
A-lines ahead of it end the B-scan before (those of the first B-scan carry
a sob of their own). CENTRE_INIT of each B-scan is written during the
third tissue A-line of the one before, seven A-lines ahead of the
reference that samples it. Every tissue shift word must lie within one
pixel of the true shift. The engine gives -6.75 to -6.31, 3.00 to 3.06 and
-45.00 for the B-scans at -6.5, +3.4 and -44.7 (run tb-9).

On these vectors that test does not show the earlier rule's fault by its
own bound, because only the first tissue A-line of a B-scan sees M of a
dark A-line and none of the twelve runs away. The boundaries run therefore
begins with 32 B-scans back to back at -6.5 pixels from CENTRE_INIT -10,
each of one tissue A-line with the sob and two blank A-lines, and every
tissue A-line of the after-dark vectors at -6.5 comes once, as the first
after blank A-lines. Every tissue shift word must lie within one pixel of
-6.5, and the blank A-lines must give whole-pixel words within one pixel of
-6.5 (the centre stays on the tissue), except the first two, which follow
the pixel reset and must give -160. The engine gives -6.69 to -6.31 (run
tb-9).

Run tb-6 records the self-check, the speckle B-scans and the end probes
failing on a correlator and model that sum over all 1,024 pixels with zero
fill, or that move either end of the summed pixels by one. Run tb-7 records
the self-check, the fading-tissue B-scan and the M probes failing on raw
amplitude products. Run tb-9 records the boundaries run's after-dark test
and the new M probes failing on the RTL with M from the previous current
A-line, the back-to-back after-dark B-scans failing there only in the
comparison with the model, and the self-check failing with M at 0 for the
tissue A-lines after blank ones.

Reset and scan simulations
--------------------------

Two short Icarus simulations cover what sign-off does not measure: that no
output is unknown after reset, and that every scan chain shifts. Both use
the PDK's functional cell models and the SRAM model in ``model/``. A check
that cannot run (a missing netlist or chain list, a compile error) fails.

The reset check (``scripts/reset_xcheck.sh``) starts with every register
unknown, runs both clocks at their functional periods with ``scan_en`` and
``scan_mode`` low and every input idle, and holds both resets for 169 ns,
above the 160 ns minimum.

=====================================  ==================================================================
check                                  passes when
=====================================  ==================================================================
outputs at 0 during reset              every output but ``scan_out`` is 0 before the first clock edge
                                       and at every falling edge until release
outputs known and at 0 after reset     the same holds for 1,000 ``clk_pix`` cycles, starting 10 cycles
                                       of each clock after release
ID read                                ``reg_ack`` rises within 8 cycles with ``reg_rdata`` at 0x0C7A,
                                       and both are back at 0 after ``reg_req`` falls
outputs known and at 0 after the read  the same holds for 50 more ``clk_reg`` cycles
=====================================  ==================================================================

It runs on the RTL, or on a netlist given with ``--netlist``. The netlist
run is the one that counts, because in RTL an ``if`` on an unknown
condition still picks a branch. ``--self-test`` removes the reset of the
``res_valid`` register in a copy of the differential unit and passes only
if the check reports ``res_valid`` unknown.

The scan check (``scripts/scan_shift.sh``) writes a netlist from the
stitched database and shifts with ``scan_mode`` and ``scan_en`` high and
both clocks at 50 ns, with both resets asserted, because ``scan_mode`` must
keep them inactive. Each chain gets 16 alternating bits, a walking one, a
walking zero and a pseudo-random tail. Chain i of length N passes when
``scan_out[i]`` after t shifts equals bit t - N of its sequence and every
flop ends with the bit its place predicts. ``--self-test`` swaps two flops
of one chain, drops one from another and ties one scan input low, and
passes only if exactly those chains fail. ``make scan_shift`` runs it and
its self-test on the final netlist.

On the RTL of commit 438a64a the reset check passes 4 of 4 and its
self-test sees ``res_valid`` unknown (run tb-9). Both checks ran on the final netlists of A and B in run full-17: the scan
check shifted all 8 chains (one of 898, six of 897 and 129 flops) and the
reset check passed 4 of 4 on each.

Mutants
-------

Sign-off's mutants check catches 26 of 30 mutants over all modules on this
bench, against a bar of 26, and 16 of 20 in control logic (bar 14), on the
RTL of commit 438a64a (``signoff run --only mutants``, record
``runs/tb-9.rst``). The survivors are numbered as the draw of run tb-7
numbers them: 13, 21, 27, 28, 100, 107, 108 and 109. The draw of run tb-9
calls 21 survivor 20, and none of its mutants lies in the logic of M.
Survivor 109 is the one that runs proof-2 and tb-6 call 108. Survivor 108 is new with the mean-subtracted
correlator, and the proof below shows that no input can reveal it. The
window load probes and the two-field settings copy catch two mutants that
the RTL of commit 0ca393e added to the draw (a window entry loaded from the
wrong staged place, and the CENTRE_INIT shadow taken without a capture). In
release 1.1 the bench caught 25 of 30 and 19 of 20 (run mut-11). The mutant runs simulate
the design as Yosys writes it, without the RTL assertions, start every
register at 1 (``+verilator+rand+reset+1``) and stop a run after 17 s of
CPU time.

The ``copy_pending`` mutant, a survivor up to release 1.0, is caught by the
registers run. With its hold term ``copy_pending & ~launch`` inverted,
``copy_pending`` is set again at every launch and toggles while a copy is
under way, so copies follow each other without a break and every write
waits for the copy under way, up to one round trip of the handshake (six to
seven cycles of ``clk_reg``). The interface specification's 1 us covers
that wait. It now also bounds a write to a quiet port, at two cycles of
``clk_reg`` and four of ``clk_pix`` after its ``reg_ack`` rises, because a
host can then set up a B-scan that late. The settings bound check ends with
eight such writes, each one register cycle later in phase than the last and
seen by a reference with sob two pixel cycles past the bound. The mutant
fails the third of them (A-line 22 of the registers run), and the RTL passes
all twelve runs, also on both netlists (sign-off's gatesim, 24 of 24, on
run full-17's netlists). In a copy of the bench with the
bound at 240 ns the mutant passes, and a bound under 128 ns cannot be
tested, because the bench then plans the reference too late.

Sign-off's own analysis of survivors runs ``pdr`` under a fixed
``prlimit --cpu=15`` that ``patience`` does not scale (runs full-10,
mut-11 and mut-11p), so it cannot decide them. With the bar now met this
no longer opens the check, but every survivor still needs an answer.

``tests/mutants/prove.sh`` (``make mutant_proofs``) gives it. It applies
each survivor's mutation to a copy of the RTL as a patch and proves with
ABC's ``dprove`` that the outputs of a scope never differ from the
original's, with both copies on the same free inputs, the reset asserted in
the first cycle and free after that, and every register but the mutated one
starting from a common free state. No input is constrained, so a proof at a
scope holds at the top. Each proof runs under a time limit and 4 GB. Its
self-test runs the ``copy_pending`` mutation at the register file's scope
and passes only on a counterexample, which comes in frame 3.

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - survivor, as drawn
     - what it changes
     - why no test at the ports sees it
     - own proof (run tb-7)
   * - 13: REF0L, ``port0_write`` stuck at 0 in ``~port0_write``
     - A port-0 read of REF0L in the cycle of a write to it is no longer
       suppressed. The write mask is not involved (``wmask0`` is tied high).
     - A read and a write of one macro never meet, for any input. The
       differential unit reads reference pixel x in cycle k + 1,070 + x,
       where k is the cycle of the A-line's ``cur_sol``. The next reference
       in that buffer is the third one accepted after the paired one, so
       with 1,032 cycles between accepted references and the paired one at
       most 1,044 cycles before k, each half is written at least 472 cycles
       after its last read. The framing run sends a reference at exactly
       that spacing.
     - Fails at the A-line buffers' scope in 1 s: with free inputs a read
       and a write meet in the first cycle after reset. The claim rests on
       the framing and the read schedule, which would need the input stage,
       the peak tracker and the differential unit over about 1,000 cycles.
       Listed miss.
   * - 21: ``u_input.ref_sob_q`` without reset
     - The register keeps loading ``ref_sob`` while the pixel domain is in
       reset.
     - The framing reads it only together with ``ref_sol_q``, which is
       reset. Both load at the same edges, so they differ only inside the
       reset, while ``ref_sol_q`` is 0.
     - Proved at the input stage's scope in 2 s.
   * - 27: ``u_peak.pending_sob``, hold path inverted
     - The register toggles in every cycle in which it is not loaded.
     - It is loaded at ``cur_done`` and read by the launch 22 edges later,
       with no load between (accepted A-lines are at least 1,040 cycles
       apart), so it has toggled an even number of times.
     - Proved at the peak tracker's scope in 20 s.
   * - 28: ``u_peak.launch`` without reset
     - ``launch`` falls at the first edge inside a pixel reset, not at once.
     - Its readers (warp, differential unit and A-line count) are held by
       the same synchronized reset, which lasts two edges beyond
       ``rst_pix_n``, and ``launch`` has loaded 0 at the first edge inside
       the reset.
     - Undecided after 924 s (limit 900 s) at the scope of the peak tracker
       and every reader of ``launch`` (18,199 latches with one step per
       clock phase), and after 1,838 s in run proof-2. Listed miss.
   * - 100: ``slide_allowed``, range term inverted
     - While the window's reference is still being written, the slide-in
       reader no longer waits for the write progress at positions 0 to
       1,023, and at positions outside them it waits until ``written``
       passes their low ten bits.
     - A window is loaded only after staging has read the top of its span,
       which waits on the same write progress, and the reader runs at most
       eight positions ahead of the first shift, so it never reaches an
       unwritten word of a complete reference. After a fly-back with a
       centre below -LAGS/2 the mutant holds the first, negative positions
       until near the end of the reference instead of queueing zero codes
       at once. By a count of the latencies the queue still holds its first
       code before the first shift, by a few cycles at the earliest pairing.
     - Fails at the correlator's scope (774 s in run tb-9): a window loaded in the first
       cycle after reset, before any reference write, lets the mutant read
       position 0. Every scope with the read requests as outputs also sees
       the later reads after a fly-back. Listed miss.
   * - 107: CUR1L, ``macro_csb0`` stuck at 0 in ``~macro_csb0`` (port-0
       clock gate)
     - The gate of CUR1L's port-0 clock is always open, so the macro sees
       every rising edge, as in release 1.1. Port 1 of a current macro
       follows port 0's gated clock, so it runs too.
     - A deselected port ignores its clock edge. Its outputs, unknown after
       every edge in the kit's simulation model, are used only in the cycle
       that ``port0_read_q`` marks, three cycles after the read request,
       and then hold the data of that read. Only the clock power of the
       macro changes.
     - Fails at one A-line buffer's scope at the first rising edge, on the
       macro's clock pin. The macros are cut out of every scope, so no
       scope can decide a change that only reaches a macro pin. Listed
       miss.
   * - 108: ``u_peak.phase[4]`` inverted as the condition of
       ``slope_negative <= slope[27]``
     - The sign of N is loaded in every cycle except the divider's start,
       so it keeps the previous A-line's sign for one cycle after the start
       and takes the new one at the next edge.
     - The sign is read only with the quotient, which the divider gives
       four cycles after its start, and ``slope`` holds from one A-line's
       fit to the next, at least 1,040 cycles apart.
     - Proved at the peak tracker's scope in 44 s.
   * - 109: REF1H, ``macro_csb1`` stuck at 0 in ``~macro_csb1`` (port-1
       clock gate)
     - The gate of REF1H's port-1 clock is always open.
     - As for 107, with ``port1_read_q``.
     - Fails at one A-line buffer's scope at the first rising edge, on the
       macro's clock pin. Listed miss.

Survivors 28, 100, 107 and 109 run at scopes with clock steps, which
release the reset only at a rising edge after at least one edge in reset,
as the reset synchronizer does. In these scopes a register without reset
keeps the shared start value until its own first edge (run proof-2
corrects a start state that was shared in the first step only). Constants
that the RTL leaves unknown (out-of-range selects) are taken as 0 in both
copies. Proof-2 ran on the RTL of commit 08d49f1 with 1,800 s limits, and
run tb-7 on that of commit 1ea3f60 with 900 s limits.

For 107, a copy of the script with a formal rewrite of the kit's
simulation model in place of CUR1L found one difference at the ports of
the buffer. When ``scan_mode`` rises for the cycle in which a read request
reaches the macro, the macro is deselected, and in the cycle that
``port0_read_q`` marks the RTL returns the word held from before and the
mutant an unknown word. Scan mode is outside functional operation. With
``scan_mode`` tied to 0 that model had no verdict after 1,856 s.

A plain simulation of the bench with the RTL assertions, started from all
ones, used to stop at 5 ns on the correlator's slide-in assertion. The
bench held both resets low from their declarations, which makes no edge,
so the reset synchronizers started released and the first rising edge of
each clock ran its domain once from the all-ones state. The assertion is
right for every state after a reset. Gated by the reset it still fails,
because the synchronized reset is itself 1 at that edge. The bench now
starts both resets high and lowers them at time 0, and all twelve runs
pass from all ones and from random starts with the assertions in.

The reset-edge checks were seen to fail on two copies of the RTL edited by
hand outside the repository, because no drawn mutant touches those resets.
With ``res_valid`` reset synchronously instead of asynchronously, the
resets, minreset (both seeds) and boundaries runs fail with "result outputs
0000/1000 just after rst_pix_n fell". With ``reg_ack`` reset
synchronously, the resets and sweep_reg runs fail with "reg_ack 1, reg_rdata
0000 just after rst_reg_n fell". Both copies pass the other runs, and the
RTL passes all twelve. A third copy, with the reset of ``res_valid``
removed, fails every run from an all-ones start (as in the mutant runs, and
built without RTL assertions like them) with "cycle 2: valid/sol/sob/shift
1000, expected 0000" at 11 ns, also on the bench of run tb-5. That is the
first falling edge after the reset has acted, which the result check
includes.

The listed misses (13, 28, 100, 107 and 109) stand in the README, with the
reasons above.
