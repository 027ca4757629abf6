Equivalence of the placed partition
===================================

The first proof of the placed partition netlist against the RTL was one job from RTL to the placed netlist.
It ended undecided after 1,050 s, with no relation found between the registers, because the reset left
registers unset at the start.

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1050 s

The proof was split into two steps. The first proves the synthesized netlist equal to the RTL with all resets
held low at the start, and took 28 s. The second proves the placed netlist equal to the synthesized one,
register by register, and took 2 s. Both pass, and a netlist with one planted gate change fails the second
step. ``make equiv-raim_channel`` runs both, and CI runs it on every landing.
