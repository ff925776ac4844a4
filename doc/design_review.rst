Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second set of cases was found later by
reading the plan and the requirements. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers
it. Bench runs are named by their plusargs (for example ``test=workload``).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - After a 52,000-cycle fly-back the reference with ``ref_sob`` arrives
       long after the window load, the centre is not reset to c0 and the
       window comes from stale staging. After reset the centre is arbitrary.
     - serious
     - The window is loaded at the later of the step being known and the
       staging being complete. A reference with ``ref_sob``, or the first
       after reset, sets the centre to clamp(c0) and staging is taken
       around it.
     - ``test=workload`` (three B-scans from reset, c0, fly-backs)
   * - DR-2
     - The upper limit is written as 0 while c = 20; clamping the position
       needs window offsets that were never staged.
     - serious
     - The clamp acts on the step, so the centre walks back by at most H a
       line. Limits and c0 are sampled at fixed boundaries.
     - ``test=limits``
   * - DR-3
     - A toggle-qualified settings crossing gives defaults or a mixed word
       after one reset alone.
     - serious
     - Whole-file copies with a four-phase handshake, aborted on both sides
       by either reset. The held data is never reset and loads only while
       its sending side is out of reset and no copy is in flight.
     - ``test=resets``, ``test=sweep_reg``, ``test=sweep_pix``, ``test=minreset``
   * - DR-4
     - A clock tree built to 1.2 ns cannot meet revision B's 0.8 ns, which
       may not touch the tree.
     - serious
     - The tree is built to 0.8 ns at ss (0.5 ns at macros), data nets get a
       slew margin.
     - B's limits on A's routed database, in the ECO's own report: 3 clock
       and 2,535 data nets over 0.8 ns on full-4 (no repair after
       routing), 2 clock and 768 data nets on full-5 (after A's repair
       stage). The clock nets stay open.
   * - DR-5
     - The macro view limits ``addr0`` and ``addr1`` to 0.04 ns.
     - serious
     - Run-time copy of the view without that figure, strong buffers at the
       pins, the pins listed under ``[[timing.macro_pin]]``.
     - electrical check of the first routed run (pending)
   * - DR-6
     - The outline of the plan could not hold its own floorplan.
     - serious
     - Length from the macro row, height from the measured cell area at 45%
       utilization. Replaced by FR-1.
     - floorplan script report and the CI floorplan check
   * - DR-7
     - A compander with a multiplier pushes the loop to 13 or 14 cycles.
     - serious
     - Multiplier-free compander (max + min/2, leading-one log) in two
       stages.
     - RTL assertion on the window load, exercised by ``test=workload``;
       placed timing at ss
   * - DR-8
     - Port 0 is shared across the period boundary; a reset leaves a
       partial reference that would still be emitted.
     - serious
     - Per-macro rule with the read lag and centre range bounded, framing
       errors drop their A-line, an A-line without a complete reference
       produces no results.
     - ``test=framing``, ``test=resets``, RTL assertion on port 0
   * - DR-9
     - Staging and the correlator need two companded words a cycle.
     - minor
     - Staging has its own port-1 path and compander.
     - ``test=workload`` and ``test=corners``
   * - DR-10
     - LAGS = 15 gives 14 lags for 15 accumulators.
     - minor
     - LAGS is even, 12 to 20, checked at elaboration.
     - the elaboration check in the RTL
   * - DR-11
     - End lags, blank A-lines and first-index ties walk the centre.
     - minor
     - Ties go to the lag nearest zero, the fraction is 0 at an end lag or
       without negative curvature.
     - ``test=corners`` (blank pairs, ties, end lags +6 and -7)
   * - DR-12
     - Staging addresses below 0 wrap to an older A-line.
     - minor
     - Positions outside 0 to 1,023 read as 0 and never reach a macro.
     - ``test=corners`` (centre at 255 and -256)
   * - DR-13
     - The throughput figure across fly-backs reads 1,045.8 on a correct
       design.
     - minor
     - The figure is the mean spacing within B-scans.
     - ``test=workload`` (prints ``FIGURE cycles_per_aline``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - A shift of +300 with a long read lag makes the warp read ``lo`` while
       the A-line two periods later writes it.
     - serious
     - The centre limits and c0 are 9-bit signed fields, so the shift stays
       within 266 pixels, and the launch comes at a fixed 1,048 cycles. The
       last ``lo`` read then ends 238 cycles before the writes.
     - ``test=corners`` (centre at 255 and -256), RTL assertion on port 0
   * - SR-2
     - c0 is sampled at ``cur_sol``, so a c0 written before the first
       B-scan is not used by its first staging.
     - serious
     - c0 and the limits are sampled at the ``ref_sol`` of a reference with
       ``ref_sob`` or the first after reset, and references are ignored
       after a pixel reset until the first settings copy arrived.
     - ``test=registers`` (c0 written with ``clk_pix`` stopped), ``test=resets``
   * - SR-3
     - A broken reference leaves the window load waiting and lets a
       meaningless peak move the centre.
     - serious
     - A broken reference, or a new ``ref_sol``, cancels its staging and
       pending load; the current A-line without a reference does not move
       the centre.
     - ``test=framing``
   * - SR-4
     - When the clamp limits the step, the fit around the clamped lag gives
       a fraction of 19.5 pixels.
     - minor
     - The fraction is 0 whenever the clamp changed the step; the warp and
       the shift word use the clamped step.
     - ``test=limits``
   * - SR-5
     - A good A-line after a short one is written into the buffer that the
       warp still reads.
     - serious
     - A ``cur_sol`` less than 1,040 cycles after the last accepted one is
       a framing error and is not written; references likewise at 1,032.
     - ``test=framing``

Floorplan review
----------------

The outline was derived again after the first full pass, and the changed
floorplan, clock and power sections of the plan were reviewed the same way,
from the requirements and the plan alone. FR-7 was found by run full-2,
FR-8 by run place-6, FR-9 by run place-8 and FR-10 by run place-13,
rather than by reading the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - FR-1
     - Utilization counted over the core less the macros gave a 4.6 x 0.83
       mm strip with bands of 56 and 85 um. Its horizontal layers needed
       112% of their capacity, and sign-off read 87% utilization.
     - serious
     - Starting utilization is counted as sign-off counts it (cells, taps
       and macros over the core). At 45% and 5:1 the die is 6,102 x 1,224
       um. The bands and channels of the single row were superseded by the
       two rows of FR-7.
     - floorplan script report, CI floorplan check, global route of the
       next run
   * - FR-2
     - The drop estimate needs the chip top to feed the met5 straps at the
       east edge too, where the block has no pins. Fed from the west alone,
       the drop is about 6.8%.
     - serious
     - The integration notes ask for the core ring at both ends. The east
       edge keeps no signal pins, and sign-off's IR check takes its feed
       points at both ends of each strap.
     - sign-off IR check (``[power]`` sources at both ends)
   * - FR-3
     - A clock tree built exactly to 0.8 ns leaves revision B no margin
       when its incremental route moves clock wires.
     - serious
     - The tree is built far under the limit (0.117 ns at the clock pins at
       the slow corner in run cts-2).
     - sign-off clocks and electrical checks of B
   * - FR-4
     - A trunk running from the west edge to the east end puts several
       nanoseconds of insertion between the ends of a 6.1 mm strip.
     - minor
     - The trunk ends at the middle of the tree's roots, and the tree is
       built from there.
     - sign-off port-skew check, setup and hold at every corner
   * - FR-5
     - The met5 share left to the chip top was counted from the strap
       widths alone, without spacing.
     - minor
     - Counted in tracks, about 85% is left (87% in the superseded grid of
       the single row).
     - plan, Power
   * - FR-6
     - The outline's cell area did not name the netlist that gave it, and
       the plan also quoted 55,617 cells for the same RTL.
     - minor
     - The plan names run place-4 for 399,566 um2 and explains both counts.
     - plan, Units and Outline
   * - FR-7
     - Rotated by 90 degrees, every met4 pin of a macro lies across the
       met4 tracks and every met3 pin across the met3 tracks. The detailed
       route of run full-2 kept about 1,250 violations on the macros' long
       edges.
     - serious
     - The macros stand unrotated in two rows. The first such floorplan
       (run place-6) had the reference macros north as drawn and the
       current macros south flipped about the horizontal axis, and was
       replaced by FR-8.
     - CI floorplan check (orientation, rows, gaps, middle-gap pins),
       detailed route of the first full run on this floorplan (pending)
   * - FR-8
     - With the reference row north, port 1 of the reference macros faced
       the north band, and the placer put the correlator and staging partly
       in the middle band. The quick global route of run place-6 (two
       congestion iterations) left 15,442 tracks of overflow. Of these,
       7,717 were vertical over the reference row, where port-1 read data
       crossed between the north and middle bands, and 3,685 horizontal in
       the middle band near x = 2,000 to 2,500 um and 3,500 to 4,000 um.
     - serious
     - The current row stands north and the reference row south, both as
       drawn, so each band holds the port sides that its units use. Every
       wire between the middle and south bands crosses the reference row in
       a gap, so that row opens 300 um at its middle, under the reference
       and result pins, and 120 um between its other macros. The current
       row keeps 60 um.
     - global route of runs place-7, place-8, place-11, place-12 and
       place-13 (8,381, 6,223, 3,680, 2,669 and 1,900 tracks over), CI
       floorplan check. Run place-13 is still above the flow's gate of 500,
       so FR-8 stays open. A detailed route
       of place-8 with the overflow left to the router was stopped, not
       converging.
   * - FR-9
     - The placer sees a macro row as ordinary wire and splits a unit
       across it. In run place-8, 2,642 tracks of vertical overflow stood
       over the reference row, from port-1 read data, addresses and unnamed
       nets of the correlator and the differential unit.
     - serious
     - Fences drawn from register names in the flat netlist (runs place-9
       and place-10) left -3.664 and -8.885 ns of placed slack and were
       dropped. The proposed fix is a synthesis that keeps each unit as
       hierarchy, so that a fence follows the unit's logic, with a lower
       placement density.
     - global route under 500 tracks of overflow (met by place-14 through
       FR-10, with the units still unfenced)
   * - FR-10
     - A met4 strap pair every 27.6 um in the bands takes about three met3
       tracks a gcell at each pair's via stacks, and every bus along a band
       crosses every such column. Of place-13's 834 horizontal overflows,
       758 lay in strap columns, and the detailed router did not converge
       on its 1,900 tracks of overflow (run drt-13).
     - serious
     - Between the current row's ends the bands keep no straps of their
       own. One pair stands in each gap of either row and the open areas
       keep the 27.6 um pitch, so the bands' rails are fed 150 to 900 um
       apart. The global route then overflowed by 410 tracks (place-14).
       The flow's drop analysis on the placed block put the grid about 0.4
       points above the old one.
     - global route of place-14, sign-off IR check on the routed block

Closure review
--------------

After run full-6 and the trial rc-1 the repository was read again for the
causes of each class of violation. Each row gives the finding, the change
that answers it and the run or test that shows the result.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - CR-1
     - The clock enters at the west edge and reaches the registers after
       8 to 10 ns at ss. The register tree and the correlator's gated tree
       part right after the trunk, so about 4.8 ns of each pays the 5%
       OCV, and the port registers spread 0.6 to 1.3 ns. The tree was the
       stock builder with patches.
     - serious
     - A tree built from queries: a trunk to a root in the reference
       row's middle opening, groups of equal count with the same number of
       stages, the clock gates cloned at the leaves, a buffer at each macro
       clock pin, and balance stages for early leaves.
     - runs cts-3 (tree stage) and full-7 (routed, sign-off)
   * - CR-2
     - With the fitted capacitance, paths into the correlator left less
       than 10% of the period: the amplitude spread to 14 multipliers, the
       window load from the framing counter and the peak tracker, and the
       compander inside each port-1 reader.
     - serious
     - Amplitude copies per lag pair, the window load decided a cycle
       early and registered, the port-1 readers' sums formed beside the
       compare, and the differential unit's Booth selects recoded ahead of
       the register.
     - run rtl-1 (placed setup +0.007 to +1.233 ns), bench 16 of 16 with
       the 12-cycle loop assertion (DR-7)
   * - CR-3
     - The repair stage destroyed the wires of 57,000 to 60,000 data nets
       and routed them again from a new global route, which overflowed,
       undid its own diodes and lost the estimate's slack.
     - serious
     - Setup, hold and transitions are repaired at the global route; the
       detailed route runs once; the repair after it routes only the nets
       that it changed, incrementally, and places antenna diodes after the
       final detailed route in rounds until none is left.
     - run eco-1 (276 cells, 709 nets routed again on rc-1's database),
       run full-7
   * - CR-4
     - Global-route overflow at two macro corners, while the open areas
       beyond the current row stayed nearly empty.
     - serious
     - Soft blockages at both corners, and each unit starts in a region
       that follows the data flow.
     - run place-15 (291 to 90 tracks), run full-7
   * - CR-5
     - B's ECO cannot touch the clock tree and has 1,500 cells, while A
       left clock nets over 0.8 ns and 1,600 data nets between 0.8 and
       1.2 ns.
     - serious
     - Data nets are repaired to 0.79 ns at the global route and after
       the detailed route, and every stage counts the nets in the 0.8 to
       1.2 ns band. The tree limits each stage's wire.
     - run full-7 (band count at each stage, B's ECO)
   * - CR-6
     - The ``rtl`` check failed on registers behind 8 registers with a
       constant 1 at D, and 207 more had a constant 0.
     - minor
     - The registers with a constant input are removed from the RTL.
     - run rtl-1 (the check passes on the synthesized netlist), run
       full-7
   * - CR-7
     - Six mutants survive the bench (24 of 30 against 26).
     - serious
     - Better tests: the settings bound at its edge, consecutive A-lines
       with ``sob``, references at the shortest spacing, and idle and
       post-reset values of the outputs where the specification states
       them.
     - runs tb-1 and tb-2
   * - CR-8
     - CI took 40 minutes, most of it in placement.
     - minor
     - Placement without the timing-driven reweighting and with the two
       largest nets split before its repair; the function checks run
       beside the flow.
     - run place-15 (1,545 to 299 s), CI of the landing commit
   * - CR-9
     - The global route still overflowed by 118 tracks, all in the gcell
       row just above the reference macros, because their obstruction
       reached 0.18 um into it and the router then took every vertical
       track of that row.
     - serious
     - Each macro's top edge 0.6 um above a multiple of the 6.9 um gcell,
       so the obstruction ends just below a gcell boundary.
     - run grt-3 (120 and 118 to 0 and 0 tracks), run full-9
   * - CR-10
     - After the repair rounds, nets routed far around their span (615 um
       repeaters along the north row's pin edge at four times that) stayed
       over the transition limit, because the repairs time the nets they
       change on placement estimates. Two nets kept a met1 run into a gate
       over the antenna ratio whatever diode went beside it.
     - serious
     - A fix stage after the repair rounds splits every data net still
       over the limit or an antenna ratio at the middle of its span; B's
       ECO splits its slow nets the same way, and B's stage ends with the
       same step at 0.8 ns on its own extraction.
     - run fix-1 (11 pins to 0 on full-8's database), run full-9; for B,
       run b-fix-2 (4 pins to 0 at sign-off on full-9's B)

Clock plan review
-----------------

The new clock paragraph of the plan was read by one reader with only the
requirements and the plan. The rows are its findings, most serious first,
with what the flow does about each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - CK-1
     - A stage may reach about 0.3 ns on placement estimates, and routed
       clock nets carry more wire than estimated, so a frozen clock net
       can land near B's 0.8 ns with nothing in B to repair it.
     - serious
     - Each stage drives at most 1,200 um, and every stage of the flow
       counts the clock nets over 0.8 ns. Open: a check on A's routed block
       that splits or upsizes any clock stage over 0.65 ns at ss while A
       can still change its tree.
     - run full-7 (clock nets over 0.8 ns at global route and at
       sign-off)
   * - CK-2
     - The port registers are balanced on estimates only. The current
       stream's and the reference stream's port registers lie on opposite
       sides of the root's first split, and the global route of the same
       tree reopened the register arrivals to 0.96 ns.
     - serious
     - Open: the port registers as one branch of their own off the root,
       padded once to the tree's latency, and balance from a global route
       of the clock nets.
     - sign-off port skew at ss and tt (run full-7)
   * - CK-3
     - The repair stage still put full-4's fixed delay cell in front of a
       correlator port register, which the new tree no longer clocks early.
     - serious
     - The cell is gone.
     - run full-7
   * - CK-4
     - The netlist carries a few hundred clones of the three clock gates
       that the RTL has, which the equivalence and RTL checks must match.
     - serious
     - Sign-off's equivalence handles cloned registers and clock gates
       (proved as enables); to be shown on the routed block.
     - sign-off ``equiv`` and ``rtl`` of run full-7
   * - CK-5
     - A small clone driving its registers over a long wire could exceed
       0.8 ns once routed; splitting a gated net with a plain buffer fed
       from the clone's input would leave registers ungated.
     - serious
     - Each clone keeps the gate's own cell and drives one ``clkbuf_16``
       leaf beside its group, and gated nets are never split from the
       clone's input.
     - tree-stage log of run full-7, sign-off ``equiv``
   * - CK-6
     - About 1,900 clock cells, many of them balance stages near the root
       in the middle of the strip, add switching current where the bands
       keep no met4 straps, and congestion.
     - serious (estimate)
     - Open: one balance stage at the highest node whose subtree is early,
       with delay cells, instead of stages at every leaf. Tried in run
       place-18 (258 delay cells for 1,392, spread 0.359 ns for 0.520 on
       estimates), not yet routed.
     - sign-off IR check of run full-7
   * - CK-7
     - The clock gates' enables reach a few hundred clones along a band,
       and their setup is checked at the clones, one stage earlier than
       the registers.
     - minor
     - Timed by sign-off; a local enable register per band if it fails.
     - sign-off setup of run full-7
   * - CK-8
     - The plan gave ``clk_reg`` no tree of its own.
     - minor
     - The script builds ``clk_reg``'s tree from the clock's own fanout
       at the west end (13 leaves, 0.10 ns of skew on estimates).
     - run cts-3, sign-off of run full-7
   * - CK-9
     - The current macros' unused port-1 clock pins are clocked too.
     - minor
     - Closed by PA-1: every macro port is clocked through a gate enabled
       by its chip select, and the unused port 1 follows port 0's gated
       clock, so it no longer runs in every cycle.
     - breakdown of run bd-1, sign-off power of the next full run

Power and area review
---------------------

The block was built again for power and cell area, at the same clock,
outline, pins, macros and power grid, on the locked bench. The breakdown
of release 1.1 (run bd-1) named the causes: the macro clock pins (46 mW
of 173), the delay-oriented technology mapping (234,500 um2 of logic),
placement's repeaters on the long buses (62,400 um2 with upsizing) and
the clock tree (27 mW, 32,000 um2). Each row is a change made or a
candidate dropped, with the figure that decided it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - case
     - result
     - change or reason
     - figures from
   * - PA-1
     - Both ports of all ten macros are clocked in every cycle, and the
       macro's Liberty charges 13.8 pJ at each edge whether or not the
       port is selected; the ports are selected 0 to 38% of the time.
     - made
     - A clock gate per macro port, enabled by the port's registered chip
       select (RTL, ``octa_sram``). 16 gates; setup at the global route
       +0.191 ns against +0.049 ns.
     - runs bd-1, place-16
   * - PA-2
     - Synthesis maps all logic for 6 ns with ``map -D``; moving the
       target to 8 to 12 ns changed the area by 0.3%.
     - made
     - The arithmetic arrays and register files are mapped with ``amap``
       and sized to 9 ns; 22,500 um2 less at synthesis, setup +0.066 ns
       at the global route. Mapping the whole design so saved 31,600 um2
       but missed by 1.06 ns, and adding the correlator's readers and
       queue missed by 1.04 ns.
     - runs place-16, place-17
   * - PA-3
     - Placement's repair puts 1,108 buf_12 repeaters on the buses along
       the macro rows.
     - made
     - buf_8 at most in placement's repair_design: 7,200 um2 less at the
       same 0.8 ns, setup +0.026 ns at the global route.
     - run place-17
   * - PA-4
     - The wire capacitance is fitted to an old routed block, and the
       global route reads setup 0.5 ns worse than the routed extraction.
     - dropped
     - A new fit to full-11's routed nets came within 5% of the figures
       in use on every layer, so the estimates are not the cause.
     - run place-16
   * - PA-5
     - clkbuf_16 leaves of 16 registers take 13 mW and 14,600 um2.
     - dropped
     - With clkbuf_8 leaves the clock-pin slew at tt came to 141 ps on
       placement estimates, where release 1.1's leaves read 92 ps and
       routed to 99 ps, against the 150 ps limit.
     - run place-16
   * - PA-6
     - Each gate clone drives one leaf; one clone for four leaves would
       save about 4,700 um2.
     - dropped
     - The clone's net reached a leaf 1.0 ns late at ss, over the 0.8 ns
       clock limit, and the balance needed 2,314 delay stages.
     - run place-17
   * - PA-7
     - Cells with slack could be downsized after the route.
     - dropped
     - ``repair_timing -recover_power`` took 15,700 um2 off full-11's
       routed block but left 3,248 transition misses and cut setup from
       +0.692 to +0.347 ns.
     - run place-16
   * - PA-8
     - The ``clk_pix`` tree: a shorter trunk and fewer levels from the
       west port, the port registers on a branch off the root (CK-1), a
       balance from a global route of the clock nets (CK-6).
     - not tried
     - Above the leaves the tree holds 7.8 mW and 5,600 um2 (trunk
       0.2 mW, repeaters 2.4 mW, nodes 5.2 mW), so these serve skew and
       insertion rather than the goals, and they stay open under CK-1
       and CK-6.
     - run bd-1
   * - PA-9
     - Antenna repair at the global route could shorten the repair
       stage, whose incremental route with six antenna rounds took 76 of
       its 85 minutes in run full-11.
     - done for AN-1
     - Run ant-1's figures were judged with the diode's gate area (AN-1)
       and do not stand. With the diode as diffusion only, the repair is
       what meets the rule, and it is in the flow: 521 jumpers and 7,313
       diodes on the guides of run full-17, about 18,300 um2, which works
       against the area goal.
     - runs ant-1, full-11, full-17


Registration and crossing review
--------------------------------

Four faults were found in the laid-out RTL by working cases through the
specification and the RTL. Each was mended in the RTL, the model and the
specification together, and the block was laid out again from synthesis.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - RX-1
     - LAGS 14, c0 = 30, limits -256 to 255: a B-scan of 14 back-to-back
       A-lines of fresh speckle tissue moved by +30.3 pixels gave shift
       words of 30.0 for three A-lines, then 23.0, 16.0, 9.0, 2.0 and
       about 0 for the rest. With zero fill outside the A-line, lag i
       summed 1024 - \|c + i - H\| products, and the mean amplitude made
       the lag nearest zero offset win. The vector pairs at 251.5 and
       -250.25 read 242.0 and -241.0 at LAGS 20. Misregistered static
       tissue reads as flow.
     - serious
     - Every lag sums over the same current pixels, those whose LAGS
       reference positions lie inside 0..1023 (a counter of lag 0's
       position, set at the window load, gates the products). The model
       follows, and its self-check covers every pair at every LAGS.
     - ``test=corners`` (B-scans at +30.3 and -120.6 pixels, probes of
       both ends of the summed pixels), the model self-check in every
       run, run full-14
   * - RX-2
     - CENTRE_LO written and its copy launched at ``clk_reg`` edge E,
       ``rst_reg_n`` falling 25 ns later: the copy's held data was loaded
       again with the defaults at E + 40 ns, while the pixel side could
       still capture the aborted request up to E + 44 ns, so 32 flops
       that are not synchronizers could miss setup or take the defaults
       during the reset. The status copy did the same during the pixel
       reset. ``launch`` and ``status_launch`` were built from flops that
       the reset forces and from synchronizer outputs that it does not.
     - serious
     - A flop that the sending side's reset clears, and that sets in the
       first cycle after the release, qualifies each launch (and the
       status request). RTL assertions check that held data loads only
       out of reset and with no copy in flight.
     - ``test=sweep_reg`` and ``test=sweep_pix`` (resets 1 to 66 ns into
       a copy in each direction), ``test=resets``, ``test=minreset``,
       run full-14
   * - RX-3
     - LAGS 14, MODE 3, limits -256 to 255, c0 = -2: a B-scan of 16
       back-to-back A-lines of fresh tissue that fills the A-line from
       pixel 0 and fades with depth, moved by -1.5 pixels, gave about -1.6
       for eight A-lines, then -9.0 (the shallow end lag), -9.75, -17.0
       and on to -48.0. With the same pixels in every lag, a lag one pixel
       shallower gained the current amplitudes times the slope of the mean
       profile, which outweighed the speckle peak. Before RX-1's fix the
       pull towards zero offset hid this for small shifts.
     - serious
     - The current amplitude less M, the mean amplitude of the last
       complete current A-line, enters the products, so the lag scores
       follow the covariance of the two A-lines. The sums grow to 27 bits,
       kept offset by 2^26. The model follows, and its self-check covers
       fading tissue at small and far shifts at every LAGS.
     - ``test=corners`` (a B-scan of fading tissue at -1.5 pixels), the
       model self-check in every run, runs tb-7 and full-15
   * - RX-4
     - LAGS 14, MODE 3, limits -256 to 255: a B-scan of fading tissue at
       -19.5 pixels from c0 = -23, right after two dark A-lines of noise
       alone, gave -30.0 (the shallow end lag), -31.44, -30.06, -35.06,
       -29.0 and -25.25, and only the seventh A-line read -19.5. M came
       from the previous current A-line, so after a dark one it lay far
       under the tissue's mean and the mean profile led the sums again,
       as in RX-3.
     - serious
     - M is the mean amplitude of the A-line's own reference, which is
       the same tissue. A compander on the reference stream feeds an
       18-bit total that is copied into an M register per reference buffer
       with pixel 1023, and the pairing ``cur_sol`` takes the window
       buffer's M. The model follows, and its self-check covers tissue
       right after blank and noise A-lines from either side at every LAGS.
     - ``test=boundaries`` (32 B-scans at -6.5 pixels from c0 = -10, each
       right after blank A-lines), ``test=limits`` (twelve B-scans after
       dark A-lines, back to back), the model self-check in every run,
       runs tb-9 and full-16


Antenna review
--------------

A measurement of the GDS of both levels at commit 8e9fff4 (run full-16's
layout), outside this repository, found about 70 nets over the technology
LEF's antenna limits where the flow's check_antennas and sign-off's found
none.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - evidence
   * - AN-1
     - The kit's LEF gives the antenna diode's pin a gate area equal to
       its diffusion area. check_antennas counted each diode that the
       repair rounds placed as gate area too, so one diode cut a net's
       ratio about fourfold and the rounds stopped with nets still two to
       four times over the limit: on full-16's layout, with the diode as
       diffusion only, 77 nets, among them the first register of four
       scan chains (16,068 against 4,191 on met3), long repeater spans
       into one gate (8,242 against 2,774) and the test-enable tie that
       the tree stage's clock-gate clones shared (6,666 against 2,774).
     - serious
     - A run-time copy of the cell LEF without the diode's gate area
       (``flow/lib/antenna_lef.py``), read by every stage, so the flow
       and sign-off judge a diode as diffusion only. ``repair_antennas``
       on the global route (jumpers, else diodes); the rounds of diodes
       after the detailed route and the fix stage's split as before; a
       tie of its own for each clock-gate clone.
     - the flow's check with the copy on full-16's final DEF (the
       measurement's twelve worst nets within 1.4% of its figures); run
       full-17

