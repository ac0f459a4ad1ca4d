.. ============================================================================
.. mutants_10.rst
.. The top's mutant check tried again
.. ============================================================================

======================
Mutant check, run 10
======================

The top's pending row for its mutant check has a reason that starts with
``tool:``, so the check was run again with the sign-off command as it
stands on this machine: ``signoff run signoff/shp_top.toml --only mutants
-j 4`` at commit 8107ee1 (RTL and benches of 612a3ef, patience 6), in a
folder of its own. It took 2,403 s of the check's own time (40 minutes in
all).

::

   OPEN  mutants      1 of 2 items passed, 2403 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others
         proved equivalent)

The draw and its survivors are those of run mutants_9: 3, 16, 27, 28 and
30 in the draw over all modules. Survivors 27 and 28 (SRAM read enables
stuck at 1 in cycles whose read data no logic takes) and 30 (a register
that the reset's own cycles clear left without its reset) are again
neither set aside nor replaced by proof, so the command's analysis of
these kinds still does not decide on this design. The control draw
passes. The pending row stays, with ``make mutant-standin`` standing in.
