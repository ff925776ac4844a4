place-10: band fences with the memories' registers
===================================================

Inputs: as run place-9, with the memories' registers given a band (the
reference macros' port-0 registers south, their port-1 registers and
everything of the current macros in the middle band). The fence script of
runs place-9 and place-10 was not kept in the flow; its last form is
described here. Placement at 4 threads took 1,491 s.

What the tools said
-------------------

::

    fences: 5942 registers and 51785 cells in front of them, 33060 in the middle band and 23681 in the south band
    place clk_pix setup: WNS -8.885 ns, TNS -778.433 ns
    u_input.ref_sol_q -> ... 24 buffers, most of them wire buffers ... (VIOLATED)

Diagnosis
---------

Labelling each cell with the band of the registers that it feeds splits the
reference stream's control logic (start of line, buffer rotation, the
memories' selects) between the two bands and the free ends, so that one
path crosses the strip several times. Fences drawn from register names in a
flat netlist do not follow the logic's own structure, and a working version
needs the units kept as hierarchy in synthesis, which is a larger change
than this session allows.

The flow keeps the floorplan and placement of run place-8, without fences,
and takes it through routing with the overflow left to the detailed router
(run full-3). Wider gaps in the reference row (120 um instead of 60) are
tried at placement in a separate run.
