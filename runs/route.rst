Clock tree, routing and GDS of rtx_base
=======================================

The runs continue the last placement of ``place.rst`` (six QPs, 1015.2 x
4060.8 um, RTL of commit b22e2a7, flow scripts as committed in 9c0f735) with ``make -f flow/flow.mk route gds`` on 8 threads: ``5_cts``
(``flow/cts.tcl``), ``6_1_grt`` (``flow/global_route.tcl``), ``6_final``
(``flow/route.tcl``: global and detailed route, timing repair on extracted
parasitics in the same session, antenna rounds) and the GDS
(``flow/stream.py``). Synthesis to GDS took about 43 minutes, 34 of them in
``6_final``.

Global routing
--------------

The first global route overflowed. FastRoute with layer adjustments of 0.80,
0.65, 0.50, 0.15 and 0.15 on Metal1 to Metal5 ended at 5,155 overflowing gcells
(Metal4 5,045, Metal2 107) and still overflowed after 54 of 100 rounds. 165
nets had Metal2 or Metal4 guides over the SRAMs, where the capacity is 0::

  capacity:0 usage:1 overflow:1   u_replay.chain[117] at (907, 3139), inside bank 3

They were gather-chain and pair-OR nets, repair buffers, ``fifo_data`` into the
replay write registers and seven clock nets. The maze search stayed near each
net's box and never took the detour through the band mouths and the spine
(``route_fastroute_congestion.png``). We moved to CUGR, which gave 146 and then
14 with adjustments of 0.80, 0.50, 0.30, 0.10 and 0, the bottleneck being Metal5
at the west mouth of the second replay band.

A band of 140 um gave 327, with the bottleneck on Metal2 under the pin edge of
bank 2. That edge lay exactly on a global-route tile line (y = 3326.40 um, 462
tiles of 7.2 um), so the pins' tile was wholly under the macro and 1,001 pins
were reported hard to access. The floorplan now moves each pin edge down by
rows until most of its tile lies in the band. The overflow was then 0. Mean and
highest use of the CUGR map (``route_congestion.png``):

=========  =====  =======
region     mean   highest
=========  =====  =======
spine      28.8%  71.5%
mouth 1    27.9%  69.8%
mouth 2    41.4%  66.6%
mouth 3    51.6%  75.8%
mouth 4    57.2%  75.7%
=========  =====  =======

Detailed routing and timing
---------------------------

The router ended with 0 violations after five iterations (15,573 at the
first). Antenna repair inserted 364 diodes over four rounds and left none. The
first extracted timing was -1.103 ns on clk_core (TNS -11.1 ns, 27 endpoints)
and -0.203 ns of hold at the fast corner. An ECO on the routed database in a
fresh session failed: the router read 52 nets that end in a macro pin with an
extension as slanted (DRT-1010), and rerouting all 2,891 such nets started at
530,984 violations, so it was stopped. The repair then went into the routing
session itself, with this result (extracted parasitics, 5% derate,
propagated clocks):

=====  ======  ========  =========  =========  ========
mode   corner  clock     setup WNS  setup TNS  hold WNS
=====  ======  ========  =========  =========  ========
func   slow    clk_core  -0.232     -0.778     +0.207
func   slow    clk_ing   +4.238     0          +0.320
func   slow    clk_axi   +4.204     0          +0.283
func   fast    clk_core  +2.872     0          +0.016
func   fast    clk_ing   +5.624     0          +0.131
func   fast    clk_axi   +5.990     0          +0.095
shift  slow    all       +27.5      0          +0.207
shift  fast    all       +29.3      0          +0.016
=====  ======  ========  =========  =========  ========

The worst path runs from ``u_segmenter.out_slot[10]`` through a mux2 driving a
2 mm net from the FIFO mouth to the ICRC, into ``u_icrc.state[9]`` after seven
XOR levels. Its launch clock arrives 0.58 ns after its capture clock::

   2.35  clock network delay, u_segmenter.out_slot[10]/CLK
   5.39  place22503/X (buf_2, 0.40 pF)
   6.85  _75317_/Y (a22oi_1, 1.46 ns from the slow edge)
   9.76  u_icrc.state[9]/D, required 9.53 with the capture clock at 1.77

The next fix is to place the data-select mux beside the ICRC or to limit slew
on that net, and to balance the ICRC and segmenter leaves.

Clock trees
-----------

Mean register arrival after the tree (slow / fast): clk_core 2.076 / 1.133 ns,
clk_ing 1.448 / 0.921 ns, clk_axi 2.052 / 0.948 ns. clk_axi is built to
clk_core's insertion by eleven buf_4 at its root and comes out 0.185 ns short at
the fast corner. Macro clock advance against the register mean (slow / fast):

====================  ===============
macro pin             advance, ns
====================  ===============
bank 0, bank 1        0.478 / 0.185, 0.526 / 0.231
bank 2, bank 3        1.013 / 0.416, 1.071 / 0.471
bank 4, bank 5        0.947 / 0.496, 0.979 / 0.525
FIFO read (clk_core)  1.058 / 0.589
FIFO write (clk_ing)  0.467 / 0.305
====================  ===============

Banks 0 and 1 and the FIFO write clock fall short of the planned 1.0 ns,
because no tree point near them arrives early enough. The north trunk of the
tree runs at x = 527 um across the FIFO pair rather than in the west spine.

Not met or not run here: setup at the slow corner (-0.232 ns), the trunk in the
spine, the 1.0 ns advance at banks 0 and 1 and on clk_ing, and the stricter
antenna deck of the kit. ``route_final.png`` is the routed layout.
