mut-11: the quiet-port bound and sign-off's mutant analysis
==========================================================

Inputs: the bench of commit b09f950 on the RTL of release 1.0, from
``/work`` checkouts with the build folder of run full-10. Three runs of
``signoff run``, each into its own folder: ``--only mutants`` on
``signoff/octa.toml`` (mut-11), ``--only mutants`` on a scratch copy of
that configuration with ``patience = 40`` instead of 4 (mut-11p), and
``--only gatesim`` on full-10's netlists.

The copy_pending mutant had survived three attempts because the
specification's 1 us covers the extra round trip that it adds to a write.
The interface specification now bounds a write to a quiet port at two
cycles of ``clk_reg`` and four of ``clk_pix``, and the settings bound check
holds eight quiet writes, one register cycle apart in phase, to that bound.
The first try of the new passes did not build in sign-off's mutant bench
(``before`` is a SystemVerilog keyword), which the plain Verilator build
had accepted. The variable was renamed before the runs below.

::

    OPEN  mutants      1 of 2 items passed, 252 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    0,all,caught,"test=registers,seed=9","rtl/octa_regs.sv:142: 'copy_pending & ~launch' inverted, ..."
    PASS  gatesim      24 of 24 items passed, 216 s

    spread12.log.cmd (mut-11p, patience = 40):
    prlimit --cpu=15 --core=0 yosys-abc -c 'read_blif spread12.blif; ...; pdr'

===================================  ==============  ==============
mutants                              full-10         mut-11
===================================  ==============  ==============
all modules (bar 26 of 30)           24              25
control logic (bar 14 of 20)         19              19
survivors                            0, 12, 20, 23,  12, 20, 23,
                                     26, 27          26, 27
===================================  ==============  ==============

With ``patience = 40`` the set-aside analysis ran under the same
``prlimit --cpu=15`` and stopped on the same five survivors after 7 to
12 s of wall time, so that limit does not follow patience. The bench's
twelve runs passed on the RTL, and the mutant failed only the registers
run. In copies of the bench outside the repository, a bound of 240 ns let
the mutant pass, and bounds of 88 and 76 ns could not be tested, since the
reference was then planned after its cycle.
