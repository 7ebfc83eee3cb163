Release runs
============

``signoff run signoff/<level>.toml --release`` runs each level with the
release bars, which fail any item that a sign-off run leaves open, so the rows
of ``signoff/pending`` change only the wording of the verdict.

Release 1.2
-----------

The runs ran at 5be0dd8 (README wording only after it) on the layouts of
``closure5.rst``: the base's ECO stage of 180b455, which 634da95 repeats byte
for byte, and the final's of 634da95. Each ran with ``-j 4``, side by side
with a CI trial. Both ended with every check passed, the record check among
them (the figures of ``signoff.csv`` that the two sign-off runs wrote)::

  SIGNOFF PASS rtx_base: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS rtx_final: 30 passed; not applicable: frozen, rebuilt, levels, faults

As at 1.1, the runs noted that the kit's extra DRC rules and the density
rules were not run, since the block has over 10,000 cells. This is the first
release in which both levels pass.

Release 1.1
-----------

The runs ran at da2d889 on the layouts of ``closure2.rst`` (ECO stage of
b1f380c), with ``-j 4`` each and side by side with a CI trial.

``rtx_final`` ended::

  SIGNOFF PASS rtx_final: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed, the record check among them (the figures of
``signoff.csv``). The run noted that the kit's extra DRC rules and the density
rules were not run, since the block has over 10,000 cells.

``rtx_base`` ended::

  SIGNOFF FAIL rtx_base (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults

The failed check is the open item of ``signoff_base.rst`` (setup -0.617 ns,
259 of 15,844 endpoints, TNS -41.24 ns), with the same figures. Everything
else passed, the record check among them.

Release 1.0
-----------

The runs ran with ``-j 8`` on each level's routed database and GDS of the
rebuild (``closure.rst``, flow ddf5feb).

``rtx_base`` ended::

  SIGNOFF FAIL rtx_base (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The failed checks were the three open items of that layout's sign-off run
(setup -0.648 ns, two clock pins at 221.7 ps, two slew pins at 2.537 ns, the
ddf5feb column of ``signoff_base.rst``), with the same figures. The run noted
that the kit's extra DRC rules were not run, since the block has over 10,000
cells. Everything else passed, the record check among them (18 figures
matching ``signoff.csv``).

``rtx_final`` ended::

  SIGNOFF FAIL rtx_final (not signed off): 27 passed; failed: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults

The failed checks were the open items of that layout's sign-off run (setup
-0.123 ns on two endpoints, 20 slew and 20 capacitance pins at slow, 3 antenna
nets, the ddf5feb column of ``signoff_final.rst``), with the same figures.
Everything else passed, the record check among them.
