views-1: hand-off views of both revisions, read back by their tools
===================================================================

Inputs: ``flow/octa/views.tcl``, the ``views`` and ``views_check`` targets
and ``scripts/check_views.sh`` of commit 20b1a93, view sessions at 2
threads and read-back sessions at 1. Run full-8 had not finished when the
views were made, so A's views come from a copy of full-8's detailed-routed
database (``route.odb``, before the repair stage) in place of its final
database, and B's from run full-7's B database. A's GDS is full-7's; its
outline and pins are those of full-8.

``make views`` now writes both revisions, each in four OpenROAD sessions:
one per corner for SPEF and Liberty, with the functional SDC, abstract LEF
and netlist in the slow one, and a fourth that writes the shift SDC on the
slow corner's SPEF. The constraints are read after the parasitics, so the
port budgets take their reference register from the extracted tree. B's
sessions run with ``OCTA_REVISION=B``. Four sessions took 6 min 14 s for B
(1 min 38 s for the slow corner of A). A later ``make views_check`` with
both databases and GDS held (``-o``) made A's views again, because their
stage key was new, left B's alone, whose key had not changed, wrote the
same A figures as before, and ended in 11 min 8 s with ``make: ***
[Makefile:232: views_check] Error 1`` from B's read-back.

What the tools said
-------------------

Revision A, ``scripts/check_views.sh build/octa A``::

    views: octa.lef macro octa 6102.300 x 1223.560 um, 157 pins
    views: ss_100C_1v60 clk_pix insertion 6.649 to 7.783 ns
    views: ff_n40C_1v95 clk_pix insertion 2.560 to 2.917 ns
    views: chip top with 155 ports on u_octa, 0 left open
    views: ss_100C_1v60 clk_pix to output 8.672 ns
    views: ff_n40C_1v95 clk_pix to output 3.203 ns
    views: abstract and Liberty read-back, 0 faults
    views: ss_100C_1v60 func setup WNS 0.561 TNS 0.000, hold WNS 0.122 (ns), 0 loaded nets unannotated, 0 partly
    views: tt_025C_1v80 func setup WNS 2.710 TNS 0.000, hold WNS -0.013 (ns), 0 loaded nets unannotated, 0 partly
    views: ff_n40C_1v95 shift setup WNS 9.072 TNS 0.000, hold WNS 0.000 (ns), 0 loaded nets unannotated, 0 partly
    views: build/octa/final.gds top cell octa, 0.000 0.000 6102.300 1223.560 um, 334 cells
    views: build/octa (revision A), 0 faults

Revision B, full-7's database::

    views: abstract and Liberty read-back, 0 faults
    views: FAULT build/octa_b/views_check_func_ss_100C_1v60.log: Warning 1652: build/octa_b/views/octa_ss_100C_1v60.spef line 690896, pin clk_pix_leaf_267:180 not found.
    views: FAULT 7933 pins are partially annotated: clk_pix_delay_174/X, clk_pix_delay_175/A, ...
    views: ss_100C_1v60 func setup WNS 0.672 TNS 0.000, hold WNS 0.197 (ns), 0 loaded nets unannotated, 7933 partly
    views: build/octa_b (revision B), 12 faults

Read back
---------

=========================  ==================================  ===========================================
view                       tool and reading                    A (full-8 routed) / B (full-7)
=========================  ==================================  ===========================================
LEF                        OpenROAD, in a chip top             pass / pass, 155 signal pins, 2 supplies
Liberty, 3 corners         OpenROAD, same session              pass / pass
netlist, SPEF, func SDC    OpenSTA, kit Liberty, 3 corners     pass / fail, 7,864 to 7,933 pins partial
netlist, SPEF, shift SDC   OpenSTA, kit Liberty, 3 corners     pass / fail, the same pins
GDS                        KLayout, top cell and size          pass / pass
=========================  ==================================  ===========================================

The A figures of OpenSTA on the views repeat those of the flow's own
extraction of the same database (``route:extracted ss_100C_1v60 setup WNS
0.561 TNS 0.000, hold WNS 0.122``), so the SPEF, netlist and SDC carry the
design as the flow timed it.

B fails as it should. Full-7's tree gave clock nets the names of their
buffers, SPEF writes an inner node of such a net as ``NET:N``, and the timer
reads that as pin N of the buffer (STA-1652), so about 7,900 clock pins are
timed with part of their wire. The tree script no longer does this (full-8
has no such warning), and B's views must be made again from full-8's B.

Two more faults were put in on purpose, each into a copy of A's views:

- ``octa.lef`` cut after 12,000 bytes, inside a ``PORT``. OpenROAD stops
  with ``LEFPARS-1 ... at line 624, on token PORT`` and ``ODB-0292 LEF data
  ... is discarded due to errors``, and the check exits with 1.
- the ss Liberty renamed to ``octa_ff_n40C_1v95`` and put in the ff file.
  The check reports ``made at 1.60 V and 100.0 C, not at ff_n40C_1v95``
  and ``clk_pix insertion does not fall from ss to tt to ff: 7.783 4.441
  7.783``, and exits with 1.

A GDS cut at 5 MB stops KLayout with ``Unexpected end-of-file`` and exit 1.

OpenSTA and ideal clocks
------------------------

The first chip-top trial timed the block with ideal clocks and read a
clock-to-output of 0.889 ns at ss and -4.580 ns at ff for ``res_valid``,
against Liberty arcs of 8.672 and 3.203 ns. With ideal clocks OpenSTA takes
the block's insertion delay off the output arc, and it takes the slow
Liberty's 7.783 ns at every corner, the first one read. With propagated
clocks the arcs come through as written. The read-back propagates its
clocks, and the integration notes tell the chip top to do the same.

Before and after
----------------

==============================================  ========================  ========================
figure                                          full-7's views            views-1
==============================================  ========================  ========================
revisions with views                            A                         A and B
SDC files                                       functional                functional and shift
B's hold uncertainty and transition in its SDC  no SDC                    0.06 ns, 0.8 ns
clk_pix insertion at ss (Liberty)               3.575 to 4.712 ns         6.649 to 7.783 ns
clk_pix to ``res_*`` at ff (Liberty)            1.795 ns                  3.203 ns
loaded nets partly annotated at ss (OpenSTA)    not read                  0
views read back                                 none                      all, both revisions
==============================================  ========================  ========================

full-7's clock figures lack most of the clock wire (the net-name fault
above), which is why its insertion is half of full-8's.

Not checked
-----------

A's views were not made from full-8's final database, nor B's from
full-8's B, because full-8 was still in its third repair round when this
run ended, and A's GDS is full-7's, so the LEF size check compares
full-8's LEF with full-7's layout (the outline is the same). Full-8's
final database adds the repair cells, antenna diodes and fillers, which
change neither the outline nor the pins. The chip-top trial places
one block and no other cell, so it reads the arcs and pins but times no
path through chip-top logic. Neither tool judges the content of the views
against the limits, which is sign-off's work.
