place-9: band fences, first try
===============================

Inputs: as run place-8, with ``flow/octa/band_fences.tcl`` in a first
form: during global placement the correlator, peak tracker, warp and the
current side of the input stage are fenced into the middle band, the
differential unit and the reference side of the input stage into the south
band, each with the cells in front of their registers' inputs. The fences
are removed before repair and legalization. Placement at 4 threads took
1,736 s.

What the tools said
-------------------

::

    fences: 4881 registers and 50656 cells in front of them, 32514 in the middle band and 23023 in the south band
    place clk_pix setup: WNS -3.664 ns, TNS -166.489 ns
    u_input.ref_sol_q ... wire12481 ... wire12475 (seven wire buffers)
        u_mem.u_ref2.port0_read_q[1]/D    -3.664 slack (VIOLATED)

Diagnosis
---------

The memories' own registers (buffer-select delays such as
``port0_read_q`` and ``port1_read_q``, and ``stage_owner_q``) belonged to
no unit, so they and the logic in front of them had to stay outside both
fences and were pushed to the ends of the strip, two millimetres from the
macros they select. The fix gives them a band: the reference macros' port-0
registers the south band, their port-1 registers and everything of the
current macros the middle band (run place-10). A south fence narrowed to
the four inner reference macros failed at once (``GPL-0301``, 122%
utilization of the region), so both fences keep the reference row's width.

Not run: the clock tree and the global route.
