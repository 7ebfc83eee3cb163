Trial synthesis and the choice of NUM_QP
========================================

We synthesized the full RTL of commit 67ead02 with the flow's synthesis settings
(ORFS, ``SYNTH_HDL_FRONTEND = slang``, ``ABC_AREA = 1``, slow corner) at each
accepted value of ``NUM_QP``, in separate work folders with
``VERILOG_TOP_PARAMS``. Logic cells leave out buffers, tie cells and macros
(``scripts/count_cells.py`` on ``synth_stat.txt``).

======  =======  =======  ======  ============
NUM_QP  cells    buffers  flops   logic cells
======  =======  =======  ======  ============
8       56,627   13,475   8,915   43,140
7       52,663   12,387   8,333   40,265
6       47,701   11,357   7,422   36,334
======  =======  =======  ======  ============

The 29,000-cell estimate is missed at every value. Six comes nearest, so
``NUM_QP`` is 6 and the block holds eight macros. The count is still 25% over
the estimate. Per unit, at 8 QPs before scan: ``rtx_retransmit`` about 12,000
cells (per-QP window comparators and slot metadata for the one-cycle rewind),
``rtx_qp_context`` 4,800, ``rtx_tx_output`` 3,600 (a 12-word skid buffer),
``rtx_header_gen`` 3,500 and ``rtx_segmenter`` 2,000 (with a five-stage delay
line of fresh words). These are figures of the synthesis log, not of a layout.

Not run: a layout at 7 or 8 QPs beyond the placement record ``place.rst``.
