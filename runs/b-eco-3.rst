b-eco-3: a wider transition margin for revision B's ECO, a probe
=================================================================

Inputs: B's ECO script of commit 750257b with ``repair_design -slew_margin
20`` in place of 5, run by hand on a copy of run full-9's A databases and
views (``BUILD_DIR`` of a scratch folder, 8 threads). The ECO session was
run to its end; its detailed route was stopped, and the change was not
kept.

Why
---

Full-9's B ended with 4 pins over 0.8 ns at ss (worst 0.877 ns), on nets
that the ECO had changed and timed on placement estimates, which it
repairs to only 5% under the limit. A margin of 20% (0.64 ns) would cover
the 10% that the route added.

What the tools said
-------------------

::

    eco: wires of 3872 nets destroyed and routed again globally
    eco: 1337 cells added or resized (bar 1,500), 0 flops added, hold buffers 0.00% of cell area (bar 8%)

=======================================  ==============  ==============
figure (the ECO's own count)             full-9          b-eco-3
=======================================  ==============  ==============
slew margin of the transition repair     5%              20%
cells added or resized (of 1,500)        166             1,337
nets routed again                        501             3,872
data nets over 0.8 ns after the ECO      0               0
=======================================  ==============  ==============

Result
------

A wider margin reaches every net between 0.64 and 0.8 ns, and there are
more than a thousand of them, because A's flow repairs its data nets to
0.79 ns. It would spend 89% of B's budget to mend 4 pins, so it was not
kept. The next step is a check on B's own extraction after its route,
which splits the few nets still over, as A's fix stage does. Nothing after
the ECO session was run.
