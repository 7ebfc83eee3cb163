Release runs
============

``signoff run signoff/<level>.toml --release -j 8`` ran on each level's
routed database and GDS of the rebuild (``closure.rst``, flow ddf5feb). The
release bars fail any item that a sign-off run leaves open, so the rows of
``signoff/pending`` do not change the verdict, only its wording.

rtx_base
--------

The run ended::

  SIGNOFF FAIL rtx_base (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The failed checks are the three open items of ``signoff_base.rst`` (setup
-0.648 ns, two clock pins at 221.7 ps, two slew pins at 2.537 ns), with the
same figures. The run noted that the kit's extra DRC rules were not run,
since the block has over 10,000 cells. Everything else passed, the record
check among them (18 figures matching ``signoff.csv``).

rtx_final
---------

The run ended::

  SIGNOFF FAIL rtx_final (not signed off): 27 passed; failed: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults

The failed checks are the open items of ``signoff_final.rst`` (setup -0.123
ns on two endpoints, 20 slew and 20 capacitance pins at slow, 3 antenna nets),
with the same figures. Everything else passed, the record check among them.

