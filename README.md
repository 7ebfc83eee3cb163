# Pozzallo-RTX fragment sender

`rtx_sender` sends event fragments from the readout concentrator's fragment
aggregator to the event builder as RoCEv2 RDMA WRITE Only packets over one
5 Gb/s uplink. It serves six reliable-connection queue pairs with go-back-N
retransmission from a replay store of one 512x64 SRAM per QP, takes fragments
at 80 MHz through a 4 KB clock-crossing FIFO, and sends one 64-bit word per
120 MHz cycle with a 64-bit-parallel ICRC. It is hardened flat in IHP SG13G2
as the level `rtx_base`, in a 1:4 outline of 1034.4 x 4137.6 um with the SRAM
stack on the east edge.

<img src="runs/balance_final.png" alt="rtx_base routed, north up: the SRAM stack on the east edge, main logic in the south" width="120">

**Status: not signed off.** The last full sign-off run of `rtx_base`
(runs/signoff_balance.rst, RTL ecdc75a) ended `SIGNOFF OPEN` with every miss
listed as pending: setup at slow -0.175 ns on 11 endpoints, one clock pin over
the slew limit, 17 slew and 11 capacitance pins, and 237 antenna nets. LVS,
DRC, routing rules, equivalence, gate-level simulation, crossings, hold,
bench, coverage, mutants, goals, power and static drop passed.

Since then the flow has an ECO stage after detailed routing (runs/eco.rst):
rounds of repair on the routed block's extracted parasitics, each routing only
the nets that it touched. A rebuild of the current base RTL through three
rounds (RTL eaa46cd, flow a2a883a) reads, in the stage's own extraction, setup
-0.130 ns on two endpoints (from -1.082 ns after routing), hold +0.075 ns, no
slew miss, one SRAM output pin 0.01 pF over its capacitance limit, the worst
clock pin at 0.107 ns at slow, and 3 antenna nets (from 224). That layout has
not been through a sign-off run.

RTL freeze is declared at commit 0f10ec5. From there on an RTL change needs a
reason from a report, a review finding or a failing test, written in its
commit. Five changes followed (see *Fragment sender specification*, RTL
freeze): the grant order for a registered NAK, the connection-field clock gate
enables, the priority flag rule (two forms) and the registered credit limit.
The outline and the pin list are frozen with it (see *Fragment sender
specification*, Outline).

The final drop (`rtx_final`) adds transmit pacing (`rtl/rtx_pacer.sv`) under
the top parameter `PACING`, which `designs/rtx_final.json` sets through the
define `RTX_PACING`. Its specification was reviewed (doc/design_review.rst,
rows 17 to 23), its RTL passes the base's twelve bench runs with pacing at its
reset values, and `make base-equivalence` proves the base built from the shared
sources equivalent to the RTL before pacing. Seven of the final's twelve bench
runs add a pacing phase (runs/pacing_bench.rst), and all twelve pass on both
levels. The final has no layout beyond global placement.

## Targets and results

| target | specification | result | run | commit |
|---|---|---|---|---|
| core clock 120 MHz, routed, slow corner, 5% OCV | no negative slack | setup -0.175 ns (11 endpoints, TNS -0.90 ns) | runs/signoff_balance.rst | RTL ecdc75a, flow 5f5682e |
| hold, fast corner | no negative slack | +0.011 ns | runs/signoff_balance.rst | RTL ecdc75a, flow 5f5682e |
| core clock and hold after the ECO stage (stage's own extraction, no sign-off run) | no negative slack | setup -0.130 ns (2 endpoints, TNS -0.153 ns), hold +0.075 ns | runs/eco.rst | RTL eaa46cd, flow a2a883a |
| antennas after the ECO stage (flow's check) | clean | 3 nets | runs/eco.rst | RTL eaa46cd, flow a2a883a |
| base from the shared sources | same logic as before pacing | equivalent to eaa46cd (26,759 cells proven) | make base-equivalence | aaab628 |
| ingress clock 80 MHz, AXI clock 60 MHz | no negative slack | met in both modes at all corners | runs/signoff_balance.rst | RTL ecdc75a, flow 5f5682e |
| output hold on `pkt_*`, port register skew | no negative slack, 0.5 ns | both met (port skew 0.458 ns) | runs/signoff_balance.rst | RTL ecdc75a, flow 5f5682e |
| utilization, base | 51% at RTL freeze | 51.7% routed (0.986 mm2 of cells, 1.202 mm2 of macros, core 4.230 mm2) | runs/signoff_balance.rst | RTL ecdc75a, flow 5f5682e |
| outline | 1:4, set at RTL freeze | 1034.4 x 4137.6 um, 4,279,933 um2 | *Fragment sender specification*, Outline | ca4bf77 |
| final drop | at most 55% | 53.6% (estimate: this run's cell area plus 8%) | runs/signoff_balance.rst | 5f5682e |
| size | about 29,000 cells | 36,188 logic cells at 6 QPs | runs/signoff_balance.rst | ecdc75a |
| throughput | 100% | 100% | runs/signoff_balance.rst | ecdc75a |
| NAK to first replayed word | at most 6 cycles | 5 cycles, worst of all bench runs | runs/signoff_balance.rst | ecdc75a |
| static IR drop | 3% per rail | 0.198% (2.4 mV) at 70.7 mW | runs/signoff_balance.rst | RTL ecdc75a, flow 5f5682e |
| LVS, DRC, routing rules | clean | clean | runs/signoff_balance.rst | RTL ecdc75a, flow 5f5682e |
| antennas | clean | 237 nets over the ratio | runs/signoff_balance.rst | RTL ecdc75a, flow 5f5682e |
| coverage | 90% of lines and branches | 99.8% lines, 99.1% branches | runs/signoff_balance.rst | ecdc75a |
| mutants | 85% and 70% | 96.7% (29 of 30), 90% (18 of 20) | runs/signoff_balance.rst | ba01c2b |
| pacing bench, `rtx_final` | the rules of Transmit pacing in rtx_final | twelve runs pass, seven with a pacing phase; each of 18 RTL faults fails a run, two checks never fired | runs/pacing_bench.rst | 6da5c10 |
| mutants, `rtx_final` | 85% and 70% | 96.7% (29 of 30), 90% (18 of 20) | runs/pacing_bench.rst | 6da5c10 |
| scan flush, reset to known outputs | every chain, every control output | pass on the routed netlist | runs/signoff_balance.rst | 5f5682e |

## Known weaknesses

* The ECO stage closes timing and electrical misses by sizing, and in the
  committed version by buffering too, which has not run yet. Three antenna
  nets stayed after its last round.
* The pacing bench cannot see the core cycle in which a pacing write lands,
  so it accepts every landing between the write's handshake and its response
  (*Fragment sender specification*, Rules seen at the ports). A pacer that
  lands a write a few cycles late within that window passes.
* A second mutant draw (`--seed 2`) catches 29 of 30 on both levels. Its two
  survivors have no test, with the reasons in runs/mutants.rst.
* The shared sources give `rtx_base` the same logic as before pacing, but the
  flow maps it to a different netlist (36,713 logic cells instead of 36,361),
  so a rebuild of the base from them needs its own sign-off run.
* The kit's stricter antenna deck, run by hand once, reports 3,131 markers
  (runs/signoff_balance.rst), which were not examined one by one.

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with OpenROAD and Yosys, the ihp-sg13g2 PDK, Verilator,
Icarus Verilog and KLayout. `make model` also needs the Debian package
`rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design rules, bench, mutants and coverage through `signoff`, the flow to global placement with its checks, `signoff run --early` on the placed database, placement, the floorplan and scan checks, and the scan flush and reset checks on the placed netlist, each of which must also fail on its bad inputs |
| `make bench` | every bench run on the RTL through `signoff` |
| `make -f flow/flow.mk place` | synthesis, floorplan, grid and placement in `build/rtx_base/` |
| `make -f flow/flow.mk gds` | the same, then clock tree, routing and the GDS (about 50 minutes on 8 threads) |
| `make -f flow/flow.mk handoff` | GDS, netlists, abstract LEF, a Liberty timing model per corner, SPEF per corner and SDC in `build/rtx_base/handoff/` |
| `make checks` | the project's own checks on the routed netlist and layout: scan flush, reset with four-state values, outline, utilization, pins and chains |
| `make signoff` | `make checks`, their bad-input cases, then the full `signoff run signoff/rtx_base.toml --record` (about half an hour) |
| `make model` | the Murphi models of the retransmit protocol (outside CI) |
| `make lint` | Verilator lint of the RTL (`DESIGN=designs/rtx_final.json` for the final) |
| `make base-equivalence` | formal equivalence of `rtx_base` from the current sources with commit 6442aa8, the last before pacing, and its broken copy that must fail (about 20 minutes) |

Only `SIGNOFF PASS` from `signoff run` signs the block off. The project's own
checks cover what that command does not judge (*Fragment sender
specification*, Project checks); they do not repeat its checks. The block is
flat, so there is no separate flat-timing check, and the SDC sets no slew
limit, so there is no clock slew script.

`build/` may be a link to a cache folder. Each flow stage reruns when the
content of its inputs changes. The sign-off command keeps one list of open
items, so failing bench runs are listed in `signoff/pending` too.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench and its reference model |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | synthesis settings, the floorplan, grid, placement, clock tree, routing, GDS and hand-off stages, the pin list |
| `model/` | Murphi models of the retransmit protocol |
| `designs/` | the design file of `rtx_final`, which adds the pacer and its define to the base's |
| `signoff/` | sign-off configuration and `signoff/pending`, the open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks, the CI driver, the cell count and the equivalence of the base with its sources before pacing |
| `tests/` | gate-level testbenches of the scan and reset checks and the bad inputs of the checks |
